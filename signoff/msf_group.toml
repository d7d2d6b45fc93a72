# Output-group partition
include = "signoff/msf_group.limits.toml"
design = "designs/msf_group.json"

# The stock flow's netlist, and the layout after the ECO on the routed design as DEF, since sign-off's tools cannot read the flow's database
[files]
synth = "build/msf_group/results/ihp-sg13g2/msf_group/base/1_2_yosys.v"
def = "build/msf_group/results/ihp-sg13g2/msf_group/eco/6_final.def"
gds = "build/msf_group/results/ihp-sg13g2/msf_group/eco/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The table SRAM of the top, for the bench, which tests the partition where it stands in the top
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/msf_group_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/msf_group_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msf_group_shift.sdc"]

# Port budgets, drivers and loads of the constraints; the budgets are derived in doc/floorplan.rst
[[timing.port]]
name = "band_*"
input_ns = [0.1, 2.6]

[[timing.port]]
name = "fwd_*"
output_ns = [-0.2, 5.6]

[[timing.port]]
name = "out_ready*"
input_ns = [0.0, 3.8]

[[timing.port]]
name = "out_*"
output_ns = [0.0, 3.8]

[[timing.port]]
name = "queue_limit*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "drop_pulse*"
output_ns = [0.0, 3.0]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "rst_n"
modes = ["capture", "shift"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 6.0]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 2.0]

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# The released reset is registered once at the boundary; in test mode every
# reset comes straight from the pin, so that scan controls it
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture", "shift"]
reason = "with test_mode high the reset bypass takes rst_n straight from the pin, which the scan tester drives"

# Power of the workload run, fed over the TopMetal1 supply pins
[power]
mode = "func"

# Scan chains stitched by the flow, four from the north edge to the south edge
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain ends in a lockup latch (sg13g2_dllrq_1) before scan_out, since the segment ends at a level boundary"
