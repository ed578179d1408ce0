// ============================================================================
// scan_tb.sv
// Shift flush through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

  localparam real PERIOD  = 40.0;
  localparam int  MARKER  = 32;
  localparam int  PATTERN = 1024;
  localparam int  LONGEST = 8192;

  logic        clk       = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en   = 1'b1;
  logic [19:0] scan_in   = '0;
  logic [19:0] scan_out;

  scan_dut dut (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // ==========================================================================
  // Stream of each chain
  // ==========================================================================

  // The marker names its chain, so a chain fed from another input shows the
  // wrong name. It holds 101, which the 0011 pattern never does, so it is
  // found only where it really begins.
  function automatic logic [31:0] marker(input int chain);
    return {16'hB5A3, 8'(chain), 8'h5A};
  endfunction

  function automatic logic stream(input int chain, input int index);
    logic [31:0] word;
    word = marker(chain);
    if (index < 0)
      return 1'b0;
    if (index < MARKER)
      return word[MARKER - 1 - index];
    if (index < MARKER + PATTERN)
      return ((index - MARKER) % 4) >= 2;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Shift and judge
  // ==========================================================================

  int          chains     = 4;
  int          scan_cells = 0;
  int          quad_chain [4];
  int          length     [20];
  int          wrong      [20];
  int          unknown    [20];
  logic [31:0] window     [20];
  int          errors     = 0;
  int          total      = 0;
  int          cycle;
  int          value;
  bit          done;

  // Top chains 0 to 15 run through the partitions, 16 and 17 through the
  // spine's synchronous logic and 18 and 19 through the write bus
  function automatic string chain_name(input int chain);
    if (chains != 20)
      return $sformatf("chain %0d", chain);
    if (chain < 16)
      return $sformatf("chain %2d (u_quad%0d chain %0d)", chain, chain / 4, chain % 4);
    if (chain < 18)
      return $sformatf("chain %2d (spine)", chain);
    return $sformatf("chain %2d (write bus)", chain);
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 40)
      $display("SCAN FAIL %s", text);
  endtask

  initial begin
    if (!$value$plusargs("chains=%d", chains))
      chains = 4;
    if (!$value$plusargs("scan_cells=%d", scan_cells))
      scan_cells = 0;
    quad_chain = '{0, 0, 0, 0};
    if ($value$plusargs("quad_chain0=%d", value))
      quad_chain[0] = value;
    if ($value$plusargs("quad_chain1=%d", value))
      quad_chain[1] = value;
    if ($value$plusargs("quad_chain2=%d", value))
      quad_chain[2] = value;
    if ($value$plusargs("quad_chain3=%d", value))
      quad_chain[3] = value;
    for (int c = 0; c < 20; c++) begin
      length[c] = -1;
      wrong[c] = 0;
      unknown[c] = 0;
      window[c] = '0;
    end

    // The stream starts after two clock cycles in shift. The model of the
    // matched delay drives no clock until its first input edge, and a clock
    // gate whose latch has not yet seen the clock low passes no first edge,
    // so a chain that begins on a gated flip-flop lost the marker's first
    // bit when the stream began at time zero.
    repeat (2) @(negedge clk);

    // Bit n is driven on the falling edge before rising edge n, and the
    // outputs are read 1 ns later, so a chain of length L shows bit n - L
    // and a chain without any flip-flop shows bit n itself.
    cycle = 0;
    done = 1'b0;
    while (!done && cycle < LONGEST + MARKER + PATTERN) begin
      if (cycle > 0)
        @(negedge clk);
      for (int c = 0; c < chains; c++)
        scan_in[c] = stream(c, cycle);
      #1;
      done = 1'b1;
      for (int c = 0; c < chains; c++) begin
        if (length[c] < 0) begin
          window[c] = {window[c][30:0], scan_out[c]};
          for (int other = 0; other < chains; other++)
            if (window[c] === marker(other) && other != c)
              fail($sformatf("chain %0d carries the marker of chain %0d", c, other));
          if (window[c] === marker(c))
            length[c] = cycle - MARKER + 1;
          done = 1'b0;
        end else if (cycle - length[c] < MARKER + PATTERN) begin
          if ($isunknown(scan_out[c]))
            unknown[c]++;
          else if (scan_out[c] !== stream(c, cycle - length[c]))
            wrong[c]++;
          done = 1'b0;
        end
      end
      cycle++;
    end

    // Lengths and result
    for (int c = 0; c < chains; c++) begin
      if (length[c] < 0) begin
        fail($sformatf("chain %0d: no marker after %0d shifts", c, cycle));
        continue;
      end
      $display("%s: %5d flip-flops, %0d wrong and %0d unknown of %0d bits", chain_name(c), length[c],
               wrong[c], unknown[c], PATTERN);
      total += length[c];
      if (length[c] == 0)
        fail($sformatf("chain %0d has no flip-flop", c));
      if (wrong[c] != 0 || unknown[c] != 0)
        fail($sformatf("chain %0d: %0d wrong and %0d unknown bits", c, wrong[c], unknown[c]));
      if (chains == 20 && c < 16 && quad_chain[c % 4] != 0 && length[c] != quad_chain[c % 4])
        fail($sformatf("chain %0d: %0d flip-flops, partition chain %0d alone has %0d", c, length[c], c % 4,
                       quad_chain[c % 4]));
    end
    $display("%0d chains, %0d flip-flops on chains, %0d scan flip-flops in the netlists, %0d shifts",
             chains, total, scan_cells, cycle);
    if (scan_cells != 0 && total != scan_cells)
      fail($sformatf("%0d flip-flops on chains, %0d scan flip-flops in the netlists", total, scan_cells));
    if (errors == 0)
      $display("SCAN PASS");
    $finish;
  end

endmodule
