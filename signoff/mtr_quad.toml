# -----------------------------------------------------------------------------
# mtr_quad.toml
# Partition sign-off configuration
# -----------------------------------------------------------------------------

include  = "signoff/mtr_quad.limits.toml"
design   = "designs/mtr_quad.json"
patience = 4

# The three clocks come from one divider in the spine, and every clk_half and
# clk_qtr edge is a clk_smp edge.
related_clocks = [["clk_smp", "clk_half", "clk_qtr"]]

[files]
synth = "build/flow/mtr_quad/results/ihp-sg13g2/mtr_quad/base/1_2_yosys.v"
odb   = "build/flow/mtr_quad/results/ihp-sg13g2/mtr_quad/base/6_final.odb"
gds   = "build/flow/mtr_quad/results/ihp-sg13g2/mtr_quad/base/6_final.gds"

[sim]
models = ["rtl/sim/sg13g2_dlygate4sd1_1.v"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mtr_quad_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mtr_quad_shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets from the top's plan
# -----------------------------------------------------------------------------

[[timing.port]]
name       = "*"
input_pct  = [0, 25]
output_pct = [0, 25]
driver     = "sg13g2_buf_4"
load_ff    = 20

[[timing.port]]
name       = ["smp_data*", "loop_phase*", "off_apply", "off_data*", "cfg_*", "dsk_start", "dsk_pos*", "dsk_cadence", "dsk_window"]
modes      = ["func"]
input_pct  = [0, 70]

[[timing.port]]
name       = ["det_ready"]
modes      = ["func"]
input_pct  = [0, 50]

[[timing.port]]
name       = ["loop_err*", "loop_act*", "det_data*", "det_valid", "dsk_mark*", "dsk_have*", "dsk_found*", "dsk_aligned*", "blk_*", "sts_*"]
modes      = ["func"]
output_pct = [0, 70]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted in the physical flow"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["loop_phase[14]", "loop_phase[15]", "off_data[14]", "off_data[15]", "off_data[30]", "off_data[31]",
          "off_data[46]", "off_data[47]", "off_data[62]", "off_data[63]"]
reason = "phase and offsets are 14-bit values modulo one symbol period; the ports carry the spine's 16-bit words"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no clock mux or reset bypass; the spine holds its domain resets in test mode"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "test controls, constant in each mode"

# -----------------------------------------------------------------------------
# Second bench
# -----------------------------------------------------------------------------

# The partition stands in the top, as in the design's bench. PARTITION_PINS
# adds the checks of blk_err and blk_done, which read these nets of mtr_top.
[[extra_bench]]
top      = "blk_err_tb"
files    = ["rtl/mtr_top.sv", "rtl/clk_ctrl.sv", "rtl/clk_mux2.sv", "rtl/clk_buf.sv", "rtl/clk_dly.sv",
            "rtl/rst_ctrl.sv", "rtl/rst_sync.sv", "rtl/sync_2ff.sv", "rtl/vloop.sv", "rtl/solver.sv",
            "rtl/solver_div.sv", "rtl/apply.sv", "rtl/dsk_ctrl.sv", "rtl/regs.sv", "rtl/srv_out.sv",
            "rtl/wbus_pipe.sv", "tb/mtr_tape_pkg.sv", "tests/bench/blk_err_tb.sv"]
defines  = ["PARTITION_PINS"]
plusargs = ["+test=pins", "+test=fit"]

# The deskew bench, built the same way around the top's RTL
[[extra_bench]]
top      = "dsk_tb"
files    = ["rtl/mtr_top.sv", "rtl/clk_ctrl.sv", "rtl/clk_mux2.sv", "rtl/clk_buf.sv", "rtl/clk_dly.sv",
            "rtl/rst_ctrl.sv", "rtl/rst_sync.sv", "rtl/sync_2ff.sv", "rtl/vloop.sv", "rtl/solver.sv",
            "rtl/solver_div.sv", "rtl/apply.sv", "rtl/dsk_ctrl.sv", "rtl/regs.sv", "rtl/srv_out.sv",
            "rtl/wbus_pipe.sv", "tb/mtr_tape_pkg.sv", "tests/bench/dsk_tb.sv"]
defines  = ["PARTITION_PINS"]
plusargs = ["+test=earlymiss", "+test=falsemark", "+test=falsefirst", "+test=firstlate", "+test=reenable",
            "+test=latemark", "+test=period1024", "+test=drops", "+test=stall", "+test=moveback", "+test=movewest",
            "+test=resetlate", "+test=latejoin", "+test=alldrop", "+test=dropsodd", "+test=oldmark",
            "+test=fadeslip", "+test=enablejoin", "+test=windowheld", "+test=stallahead",
            "+test=falseahead", "+test=oldflag"]
