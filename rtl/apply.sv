// ============================================================================
// apply.sv
// Offset apply strobe at divider phase 0
// ============================================================================

module apply (
  input  logic       clk_smp,
  input  logic       rst_smp_n,
  input  logic       apply_req,
  output logic [3:0] off_apply,
  output logic       apply_ack
);

  // ==========================================================================
  // Divider phase
  // ==========================================================================

  // The domain resets are released on a clk_smp edge at divider phase 0, so
  // this counter, cleared by the same reset, holds the phase of the last
  // clk_smp edge and reads 3 in the cycle before every phase-0 edge.
  logic [1:0] divider;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      divider <= '0;
    end else begin
      divider <= divider + 2'd1;
    end
  end

  // ==========================================================================
  // Request and strobe
  // ==========================================================================

  logic request;
  logic fire;

  assign fire = (divider == 2'd3) && (request != apply_ack);

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      request   <= 1'b0;
      apply_ack <= 1'b0;
    end else begin
      request   <= apply_req;
      apply_ack <= apply_ack ^ fire;
    end
  end

  // Strobe flops
  // Each partition gets its own flop, placed at its pins. The keep attribute
  // stops synthesis from merging the four into one.
  for (genvar part = 0; part < 4; part++) begin : g_strobe
    (* keep *) logic strobe;

    always_ff @(posedge clk_smp or negedge rst_smp_n) begin
      if (!rst_smp_n) begin
        strobe <= 1'b0;
      end else begin
        strobe <= fire;
      end
    end

    assign off_apply[part] = strobe;
  end

endmodule
