# -----------------------------------------------------------------------------
# mtr_top.toml
# Top-level sign-off configuration
# -----------------------------------------------------------------------------

include  = "signoff/mtr_top.limits.toml"
design   = "designs/mtr_top.json"
patience = 6

# The final layout is that of the ECO on the routed base layout; the ECO
# reads this file's extraction of the base layout (-D variant=base).
[vars]
variant = "eco"

[files]
synth = "build/flow/mtr_top/results/ihp-sg13g2/mtr_top/base/1_2_yosys.v"
odb   = "build/flow/mtr_top/results/ihp-sg13g2/mtr_top/$variant/6_final.odb"
gds   = "build/flow/mtr_top/results/ihp-sg13g2/mtr_top/$variant/6_final.gds"

[sim]
models = ["rtl/sim/sg13g2_dlygate4sd1_1.v"]

# -----------------------------------------------------------------------------
# Macros and the hardened partition
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "mtr_quad"
lef  = "build/flow/mtr_quad/results/ihp-sg13g2/mtr_quad/base/mtr_quad.lef"
gds  = "build/flow/mtr_quad/results/ihp-sg13g2/mtr_quad/base/6_final.gds"
lib  = { slow = "build/flow/mtr_quad/results/ihp-sg13g2/mtr_quad/base/mtr_quad_slow.lib", typical = "build/flow/mtr_quad/results/ihp-sg13g2/mtr_quad/base/mtr_quad_typ.lib", fast = "build/flow/mtr_quad/results/ihp-sg13g2/mtr_quad/base/mtr_quad_fast.lib" }

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mtr_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mtr_top_shift.sdc"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted in the physical flow"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "bus_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each released through its synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["reg_req"]
reason = "request of the asynchronous register port"

[[crossing]]
scheme = "qualified"
from   = ["reg_write", "reg_addr", "reg_wdata"]
reason = "held stable while reg_req is high, used only after the synchronized request"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "test controls, constant in each mode"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

[power]
workload = "test=workload"

# -----------------------------------------------------------------------------
# Second bench
# -----------------------------------------------------------------------------

# Block errors formed from the detector streams against the solver's fit.
[[extra_bench]]
top      = "blk_err_tb"
files    = ["tb/mtr_tape_pkg.sv", "tests/bench/blk_err_tb.sv"]
plusargs = ["+test=pins", "+test=fit"]

# Deskew starts, missed, false and late marks, disable, stall and reset,
# judged by the lanes' symbol indices and the NOMARK and OVF registers, and
# the velocity loop lock at srv_loop_lock.
[[extra_bench]]
top      = "dsk_tb"
files    = ["tb/mtr_tape_pkg.sv", "tests/bench/dsk_tb.sv"]
plusargs = ["+test=earlymiss", "+test=falsemark", "+test=falsefirst", "+test=firstlate", "+test=reenable",
            "+test=latemark", "+test=period1024", "+test=drops", "+test=stall", "+test=moveback", "+test=movewest",
            "+test=resetlate", "+test=latejoin", "+test=alldrop", "+test=dropsodd", "+test=oldmark",
            "+test=fadeslip", "+test=enablejoin", "+test=looplock", "+test=windowheld",
            "+test=stallahead", "+test=falseahead", "+test=oldflag"]

# -----------------------------------------------------------------------------
# Project faults
# -----------------------------------------------------------------------------

# The loop lock set in the first cycle below the threshold, which the main
# bench passes and the deskew bench's run looplock fails.
[[fault]]
patch = "tests/faults/vloop_lock_count.patch"
fails = "bench"
