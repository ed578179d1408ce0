// ============================================================================
// mtr_tape_pkg.sv
// Tape format, pulse shape and register map for the bench
// ============================================================================

package mtr_tape_pkg;

  // ==========================================================================
  // Block format
  // ==========================================================================

  localparam logic [31:0] SYNC_MARK     = 32'h1ACF_FC1D;
  localparam int          PREAMBLE_LEN  = 64;
  localparam int          MARK_LEN      = 32;
  localparam int          LEAD_LEN      = 1024;
  localparam int          SYMBOLS       = 65536;
  localparam int          BLOCKS        = 100;
  localparam int          RUN_MIN       = 2;
  localparam int          RUN_MAX       = 6;
  localparam int          TRACKS        = 16;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0] REG_ID         = 8'h00;
  localparam logic [7:0] REG_CTRL       = 8'h01;
  localparam logic [7:0] REG_TRACK_EN   = 8'h02;
  localparam logic [7:0] REG_KP         = 8'h03;
  localparam logic [7:0] REG_KI         = 8'h04;
  localparam logic [7:0] REG_DROP_THR   = 8'h05;
  localparam logic [7:0] REG_SYNC_TOL   = 8'h06;
  localparam logic [7:0] REG_SLOPE_THR  = 8'h07;
  localparam logic [7:0] REG_BLK_LEN    = 8'h08;
  localparam logic [7:0] REG_OFF_CLAMP  = 8'h09;
  localparam logic [7:0] REG_LOCK_THR   = 8'h0A;
  localparam logic [7:0] REG_LOCK       = 8'h10;
  localparam logic [7:0] REG_DROP       = 8'h11;
  localparam logic [7:0] REG_OVF        = 8'h12;
  localparam logic [7:0] REG_STUFF_OVF  = 8'h13;
  localparam logic [7:0] REG_NOMARK     = 8'h14;
  localparam logic [7:0] REG_SOLVE      = 8'h15;
  localparam logic [7:0] REG_FREQ       = 8'h16;
  localparam logic [7:0] REG_FIT_OFFSET = 8'h17;
  localparam logic [7:0] REG_FIT_SLOPE  = 8'h18;
  localparam logic [7:0] REG_OFFSET0    = 8'h20;

  // Reset value of every mapped address, zero elsewhere
  function automatic logic [15:0] reset_value(input logic [7:0] addr);
    case (addr)
      REG_ID:        return 16'h4D54;
      REG_CTRL:      return 16'h0003;
      REG_TRACK_EN:  return 16'hFFFF;
      REG_KP:        return 16'h0020;
      REG_KI:        return 16'h0010;
      REG_DROP_THR:  return 16'h0018;
      REG_SYNC_TOL:  return 16'h0002;
      REG_SLOPE_THR: return 16'h00A0;
      REG_BLK_LEN:   return 16'h0400;
      REG_OFF_CLAMP: return 16'h0800;
      REG_LOCK_THR:  return 16'h0030;
      default:       return 16'h0000;
    endcase
  endfunction

  // Writable bits of every read-write register
  function automatic logic [15:0] write_mask(input logic [7:0] addr);
    case (addr)
      REG_CTRL:      return 16'h0003;
      REG_TRACK_EN:  return 16'hFFFF;
      REG_KP:        return 16'h00FF;
      REG_KI:        return 16'h00FF;
      REG_DROP_THR:  return 16'h00FF;
      REG_SYNC_TOL:  return 16'h0007;
      REG_SLOPE_THR: return 16'hFFFF;
      REG_BLK_LEN:   return 16'h0FFF;
      REG_OFF_CLAMP: return 16'h0FFF;
      REG_LOCK_THR:  return 16'hFFFF;
      default:       return 16'h0000;
    endcase
  endfunction

  function automatic bit is_w1c(input logic [7:0] addr);
    return addr == REG_OVF || addr == REG_STUFF_OVF || addr == REG_NOMARK;
  endfunction

  // ==========================================================================
  // Pulse shape
  // ==========================================================================

  localparam real PI              = 3.14159265358979;
  localparam int  PULSE_STEPS     = 256;
  localparam int  PULSE_REACH_MAX = 24;
  localparam int  PULSE_POINTS    = 2 * PULSE_REACH_MAX * PULSE_STEPS + 1;

  function automatic real raised_cosine(input real x, input real roll_off);
    real sinc;
    real denominator;
    if (x > -1.0e-9 && x < 1.0e-9)
      return 1.0;
    sinc = $sin(PI * x) / (PI * x);
    denominator = 1.0 - (2.0 * roll_off * x) * (2.0 * roll_off * x);

    // The limit at |x| = 1 / (2 * roll-off) is pi / 4 times the sinc there
    if (denominator > -1.0e-6 && denominator < 1.0e-6)
      return sinc * PI / 4.0;
    return sinc * $cos(PI * roll_off * x) / denominator;
  endfunction

  // ==========================================================================
  // Pseudo-random data
  // ==========================================================================

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

endpackage
