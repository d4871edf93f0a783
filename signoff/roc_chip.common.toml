# ============================================================================
# roc_chip.common.toml -- what every sign-off configuration of the flat chip
# shares: files, corners, macros, modes, ports, crossings, scan and benches
# ============================================================================
design  = "design.json"

# Flow results; a trial run elsewhere is judged with -D results=FOLDER.
[vars]
results = "build/orfs/results/ihp-sg13g2/roc_chip/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/roc_chip_final.gds"

# ----------------------------------------------------------------------------
# Corners (pad cells need their own Liberty)
# ----------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/roc_chip_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/roc_chip_scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/roc_chip_mbist.sdc"]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

[[timing.port]]
name   = ["*"]
driver = "sg13g2_buf_4"

# The board load of 5 pF lies above the output pads' Liberty limit of
# 2.1 pF, and inside the 15 pF range of their delay tables.
[[timing.macro_pin]]
name   = ["g_pad_lnk_dout*/pad", "u_pad_lnk_clk/pad", "u_pad_lnk_valid/pad", "u_pad_pix_sclk/pad",
          "u_pad_pix_swap/pad", "u_pad_ring_dout/pad", "u_pad_tim_busy/pad", "u_pad_tim_error/pad",
          "u_pad_tim_init_ack/pad"]
reason = "output pads drive the 5 pF board load, inside their delay tables"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_ring_node.core_request", "u_core.u_regs.ring_ack",
          "u_core.u_ring_node.core_reset", "u_core.u_clocks.core_in_reset"]
reason = "handshake request and acknowledge, the ring core reset bit and core_in_reset, each into a roc_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ring_node.packet_q"]
reason = "request fields are held while the request is high and taken after its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_regs.ring_rdata", "u_core.u_regs.ring_error"]
reason = "answer fields are held while the acknowledge is high and taken after its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "asynchronous reset into the three reset synchronizers"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The flow stitches eight chains after placement, from pix_din[7:0] to
# lnk_dout[7:0] through test_mode muxes, and drives every scan enable from
# test_scan_en.
[[inserted]]
hold   = { test_scan_en = 0, test_mode = 0 }
ports  = ["test_scan_en", "test_mode"]
stage  = "layout"
reason = "scan chains and the scan output muxes are added by the flow after placement"

# ----------------------------------------------------------------------------
# Clock gating and macro select bench
# ----------------------------------------------------------------------------

# roc_tb again, with probes bound to the clock gate cells and the macros. The
# main bench may not reach inside the design, so it runs without them. The
# mutant check simulates a flat netlist, in which only cell and macro
# instances keep their names, so the probes read no other internal signal.
[[extra_bench]]
top       = "roc_tb"
files     = ["tb/roc_tb_pkg.sv", "tb/roc_tb_probes.sv", "tb/roc_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload +seed=1", "+test=throughput +seed=2", "+test=idle +seed=3", "+test=partial +seed=4",
             "+test=resets +seed=5", "+test=reset_sweep +seed=6", "+test=core_reset +seed=7",
             "+test=ring_tables,collision +seed=8", "+test=mbist +seed=9", "+test=errors,init_count +seed=10",
             "+test=test_mode,generation_wait +seed=11", "+test=error_mask,overflow_frames +seed=12"]

# ----------------------------------------------------------------------------
# Power workload
# ----------------------------------------------------------------------------

[power]
workload = "test=workload,seed=1"
from_ns  = "full_load_from_ns"
to_ns    = "full_load_to_ns"
