include = "signoff/regent_sfe.limits.toml"
design = "design.json"
patience = 4

# LAYOUT
# Built by make final in the flow's build folder
[files]
synth = "build/regent_sfe/1_synth.v"
odb = "build/regent_sfe/8_final.odb"
gds = "build/regent_sfe/8_final.gds"

# POWER
# Peak draw is the larger of the fitting workload and all-macro BIST with the
# event bus at full traffic, each in the window of its highest sustained
# draw (specification, Power). scripts/power_windows.py derives both windows
# from the testbench's schedule. The BIST window runs from the edge at which
# A_BIST_EN rises on the last macro to the last BIST access of the 64x64
# macros, 4,484 core cycles. Each macro's power is its datasheet's, not its
# Liberty model's: macro_mw adds to every macro of a type the difference
# that scripts/macro_power.py prints from a run's activity and instance
# power. The adders below are from the BIST window on run r14's routed
# database, where that run draws more than the fitting window, so it is
# sign-off's workload. Sign-off reads macro_mw only as a number, not from
# [vars], so scripts/check_ir_second.py runs the fitting window on a copy of
# this file with that run's workload, mode, window and adders, and holds it
# to the same drop. The sources are the supply taps that flow/pdn.tcl
# places and writes to build/regent_sfe/power_sources.toml: five per rail
# on TopMetal2 along the north and south edges, each at its stub's end on
# the die edge.
[power]
workload = "test=bist_power,seed=8"
mode = "bist"
from_ns = 808.301
to_ns = 38173.473
macro_mw.RM_IHPSG13_1P_512x16_c2_bm_bist = 0.9167
macro_mw.RM_IHPSG13_1P_64x64_c2_bm_bist = 1.3489
macro_mw.RM_IHPSG13_1P_256x16_c2_bm_bist = 0.7644
sources.VDD = [["TopMetal2", 254.160, 1273.640], ["TopMetal2", 1149.840, 1273.640], ["TopMetal2", 2045.520, 1273.640], ["TopMetal2", 702.000, 4.000], ["TopMetal2", 1597.680, 4.000]]
sources.VSS = [["TopMetal2", 702.000, 1273.640], ["TopMetal2", 1597.680, 1273.640], ["TopMetal2", 254.160, 4.000], ["TopMetal2", 1149.840, 4.000], ["TopMetal2", 2045.520, 4.000]]

# GOALS
# Release 1.2's timing goals, which release 2.0 keeps (README, targets):
# setup slack of at least +0.15 ns at the slow corner over every mode, no
# hold miss, and a port skew of at most 0.25 ns, release 1.2's goal on
# core_clk and bus_clk and stricter than its 1.2 ns on tck. Release 2.0's
# power goals outside the BIST window are judged by own checks: the whole
# fitting run (clock network 15.0 mW, 51.0 mW at the macros' Liberty power)
# by power_goals, the fitting window (63.0 mW) by ir_second, and the BIST
# logic's 0.5 mW of that window by power_breakdown.
[[goal]]
figure = "setup_slack_ns"
min = 0.15

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "port_skew_ns"
max = 0.25

# Release 2.0 adds a clock gate to every BIST collar and March sequencer,
# which stays open through a BIST run, so the BIST window keeps release
# 1.3's ceiling. The gates and the split buffers of their driver nets may
# add a little there.
[[goal]]
figure = "power_mw"
max = 108.6

# MACROS
# The testbench's SRAM models serve the bench, gate simulation and mutants.
# They act as the kit's and can invert a stored word when the testbench asks.
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
model = ["tb/sram_fault_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/sram_fault_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/sram_fault_models.sv"]

# MODES
# One SDC serves every mode and takes its case analysis from SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["flow/constraints/regent_sfe.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/regent_sfe.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/regent_sfe.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/regent_sfe.sdc"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["*bist_request*"]
reason = "BIST request, a level from BIST_CTRL, enters the core through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*bist_done*"]
reason = "BIST done, a level, enters the TCK domain through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_collar_*.fail*"]
reason = "fail bits and first-fail addresses are held while done is high, and the TAP captures them only while the synchronized done is high"

[[crossing]]
scheme = "static"
from = ["*test_mode*"]
reason = "test mode is written through SCAN_CTRL before a scan session and does not change while it is used"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "bus_rst_n"]
modes = ["func", "bist"]
reason = "each reset port enters its domain only through the first stage of its reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "bus_rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers so that the tester drives every scanned register's reset, and the tester changes the resets only with the clocks stopped"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "TRST resets the TAP asynchronously as IEEE 1149.1 requires and is released with TMS high, so the controller stays in Test-Logic-Reset and no other TCK register changes at the release edge"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "the tester reads scan_out only in shift, where every scanned register runs on tck; in the other modes scan_en is low and the last register of each chain drives scan_out with no one sampling it"

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the bare tck tree and the trees behind the core and bus clock muxes; they are open while the launching clock is low and carry data only in shift"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the registers by scan registers and stitches the chains after global placement"

# COVERAGE
[[coverage.exclude]]
module = "sfe_bist_ctrl"
text = ["default: begin"]
reason = "the state register resets to IDLE and every transition names one of the nine codes, so no input reaches the default"

[[coverage.exclude]]
module = "sfe_sequencer"
text = ["default: begin"]
reason = "the phase register resets to IDLE and every transition names one of the six codes, so no input reaches the default"

[[coverage.exclude]]
module = "sfe_ingest"
text = ["default: tready_d = 1'b1;"]
reason = "the packet state resets to RECOVER and every transition names one of the twelve codes, all of which the ready case lists"
