# Top level, release 1.5: the AHB port's power-up fix as an ECO of release 1.4's routed top
include = "signoff/msf_top.limits.toml"
design = "designs/msf_top_eco.json"

# The partition's hand-off, release 1.4's, and the ECO's results
[vars]
partition = "build/msf_group/results/ihp-sg13g2/msf_group/eco"
top = "build/msf_top/results/ihp-sg13g2/msf_top/eco"

# The patched RTL's synthesis, and the ECO'd layout as DEF
[files]
synth = "build/eco/synth.v"
def = "$top/6_final.def"
gds = "$top/6_final.gds"

# Release 1.4's routed top, as make rebuilds it, is the ECO's start. Kept: ports, pins, their order, the outline,
# every placed cell and the clock tree, apart from the cells that the change must alter (below). Left out: logic
# and netlist (the port's response, read data and capture are rewired), base_layers (the new gates stand in sites
# that fill cells held, and their nets are routed).
[frozen]
start = "build/msf_top/results/ihp-sg13g2/msf_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ahb_port.ahb_hreadyout*", "u_ahb_port.ahb_hresp*", "u_ahb_port.ahb_hrdata*",
          "u_ahb_port.capture_in_reset*", "u_ahb_port.error_first*",
          "u_ahb_port._2279_", "u_ahb_port._2280_", "u_ahb_port._2281_", "u_ahb_port._2282_", "u_ahb_port._2283_",
          "u_ahb_port._2284_", "u_ahb_port._2285_", "u_ahb_port._2288_", "u_ahb_port._2289_", "u_ahb_port._2290_"]
reason = "the response and read data registers lose their reset and, with capture_in_reset's register, which now holds error_first, take the names that synthesis of the patched RTL gives them, in their places and on their clock nets; the ten gates are the old next-state logic that the change leaves without a load (flow/msf_top/eco.tcl removes them)"

# Targets of the ECO on the frozen figures: no release 1.4 cell moved or resized; removed, the 10 gates of the old
# logic and the 35 renamed registers; added, the 35 renamed registers, the change's 46 gates and 34 tie cells, and
# at most 10 buffers of repair
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 45

[[goal]]
figure = "cells_added"
max = 125

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The table SRAM with the bench's upset model, the same in the RTL and the netlists
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["build/eco/src/tb/msf_upset_pkg.sv", "build/eco/src/tb/msf_table_sram.sv"]

[[mode]]
name = "func"
sdc = ["constraints/msf_top_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/msf_top_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msf_top_shift.sdc"]

# Test-mode port budgets, drivers and loads of the constraints
[[timing.port]]
name = "in_*"
modes = ["capture", "shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "out_ready*"
modes = ["capture", "shift"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "out_*"
modes = ["capture", "shift"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "ahb_*"
modes = ["capture", "shift"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "rst_n"
modes = ["capture", "shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# The partition as a hardened block, from its routed abstract and GDS
[[macro]]
name = "msf_group"
lef = "$partition/msf_group.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/msf_group_slow.lib", typical = "$partition/msf_group_typ.lib", fast = "$partition/msf_group_fast.lib" }

# Scan flops, chains and lockup latches come with the layout; functional mode leaves them out. The partitions'
# scan inputs, tied low in the RTL, take the chains in the layout, so they are held low for the comparison.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_group*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains through the partitions by location"

# Lockup latches that end every chain segment at a level boundary
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a segment that ends at a partition or a port ends in a latch, so that the next segment holds at the fast corner whatever the taps' spread"

# AHB inputs that the slave never reads
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "the slave serves 32-bit transfers only, so the byte offset in the address is never read, and htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

# The AHB capture's flag that rst_n clears at once (doc/interface.rst, Reset)
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_ahb_port.capture_ok"]
modes = ["func"]
reason = "rst_n clears the flag asynchronously, so that a reset too short for any clock edge still cuts the transfer in flight; where rst_n rises near an edge the flag may settle either way, and both are whole outcomes (the transfer is carried out after the release, or gets the ERROR response); the registers and the table path that act on it are held in reset until three edges after the release"

# Reset, asynchronous in functional mode only; with test_mode high it comes straight from the pin and is timed
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-flop synchronizer u_reset_sync"

# Feed points: both ends of every TopMetal2 strap at the die's west and east edges,
# written by scripts/power_sources.py from the routed DEF
[power]
sources.VDD = [["TopMetal2", 2.00, 40.78], ["TopMetal2", 2256.88, 40.78], ["TopMetal2", 2.00, 90.78], ["TopMetal2", 2256.88, 90.78], ["TopMetal2", 2.00, 140.78], ["TopMetal2", 2256.88, 140.78], ["TopMetal2", 2.00, 190.78], ["TopMetal2", 2256.88, 190.78], ["TopMetal2", 2.00, 240.78], ["TopMetal2", 2256.88, 240.78], ["TopMetal2", 2.00, 290.78], ["TopMetal2", 2256.88, 290.78], ["TopMetal2", 2.00, 340.78], ["TopMetal2", 2256.88, 340.78], ["TopMetal2", 2.00, 390.78], ["TopMetal2", 2256.88, 390.78], ["TopMetal2", 2.00, 440.78], ["TopMetal2", 2256.88, 440.78], ["TopMetal2", 2.00, 490.78], ["TopMetal2", 2256.88, 490.78], ["TopMetal2", 2.00, 540.78], ["TopMetal2", 2256.88, 540.78], ["TopMetal2", 2.00, 590.78], ["TopMetal2", 2256.88, 590.78], ["TopMetal2", 2.00, 640.78], ["TopMetal2", 2256.88, 640.78], ["TopMetal2", 2.00, 690.78], ["TopMetal2", 2256.88, 690.78], ["TopMetal2", 2.00, 740.78], ["TopMetal2", 2256.88, 740.78], ["TopMetal2", 2.00, 790.78], ["TopMetal2", 2256.88, 790.78], ["TopMetal2", 2.00, 840.78], ["TopMetal2", 2256.88, 840.78], ["TopMetal2", 2.00, 890.78], ["TopMetal2", 2256.88, 890.78], ["TopMetal2", 2.00, 940.78], ["TopMetal2", 2256.88, 940.78], ["TopMetal2", 2.00, 990.78], ["TopMetal2", 2256.88, 990.78], ["TopMetal2", 2.00, 1040.78], ["TopMetal2", 2256.88, 1040.78], ["TopMetal2", 2.00, 1090.78], ["TopMetal2", 2256.88, 1090.78], ["TopMetal2", 2.00, 1140.78], ["TopMetal2", 2256.88, 1140.78], ["TopMetal2", 2.00, 1190.78], ["TopMetal2", 2256.88, 1190.78], ["TopMetal2", 2.00, 1240.78], ["TopMetal2", 2256.88, 1240.78], ["TopMetal2", 2.00, 1290.78], ["TopMetal2", 2256.88, 1290.78], ["TopMetal2", 2.00, 1340.78], ["TopMetal2", 2256.88, 1340.78], ["TopMetal2", 2.00, 1390.78], ["TopMetal2", 2256.88, 1390.78], ["TopMetal2", 2.00, 1440.78], ["TopMetal2", 2256.88, 1440.78], ["TopMetal2", 2.00, 1490.78], ["TopMetal2", 2256.88, 1490.78], ["TopMetal2", 2.00, 1540.78], ["TopMetal2", 2256.88, 1540.78], ["TopMetal2", 2.00, 1590.78], ["TopMetal2", 2256.88, 1590.78], ["TopMetal2", 2.00, 1640.78], ["TopMetal2", 2256.88, 1640.78], ["TopMetal2", 2.00, 1690.78], ["TopMetal2", 2256.88, 1690.78], ["TopMetal2", 2.00, 1740.78], ["TopMetal2", 2256.88, 1740.78], ["TopMetal2", 2.00, 1790.78], ["TopMetal2", 2256.88, 1790.78], ["TopMetal2", 2.00, 1840.78], ["TopMetal2", 2256.88, 1840.78], ["TopMetal2", 2.00, 1890.78], ["TopMetal2", 2256.88, 1890.78], ["TopMetal2", 2.00, 1940.78], ["TopMetal2", 2256.88, 1940.78], ["TopMetal2", 2.00, 1990.78], ["TopMetal2", 2256.88, 1990.78], ["TopMetal2", 2.00, 2040.78], ["TopMetal2", 2256.88, 2040.78], ["TopMetal2", 2.00, 2090.78], ["TopMetal2", 2256.88, 2090.78], ["TopMetal2", 2.00, 2140.78], ["TopMetal2", 2256.88, 2140.78], ["TopMetal2", 2.00, 2190.78], ["TopMetal2", 2256.88, 2190.78], ["TopMetal2", 2.00, 2240.78], ["TopMetal2", 2256.88, 2240.78], ["TopMetal2", 2.00, 2290.78], ["TopMetal2", 2256.88, 2290.78], ["TopMetal2", 2.00, 2340.78], ["TopMetal2", 2256.88, 2340.78], ["TopMetal2", 2.00, 2390.78], ["TopMetal2", 2256.88, 2390.78], ["TopMetal2", 2.00, 2440.78], ["TopMetal2", 2256.88, 2440.78], ["TopMetal2", 2.00, 2490.78], ["TopMetal2", 2256.88, 2490.78], ["TopMetal2", 2.00, 2540.78], ["TopMetal2", 2256.88, 2540.78], ["TopMetal2", 2.00, 2590.78], ["TopMetal2", 2256.88, 2590.78], ["TopMetal2", 2.00, 2640.78], ["TopMetal2", 2256.88, 2640.78], ["TopMetal2", 2.00, 2690.78], ["TopMetal2", 2256.88, 2690.78], ["TopMetal2", 2.00, 2740.78], ["TopMetal2", 2256.88, 2740.78], ["TopMetal2", 2.00, 2790.78], ["TopMetal2", 2256.88, 2790.78], ["TopMetal2", 2.00, 2840.78], ["TopMetal2", 2256.88, 2840.78], ["TopMetal2", 2.00, 2890.78], ["TopMetal2", 2256.88, 2890.78], ["TopMetal2", 2.00, 2940.78], ["TopMetal2", 2256.88, 2940.78], ["TopMetal2", 2.00, 2990.78], ["TopMetal2", 2256.88, 2990.78], ["TopMetal2", 2.00, 3040.78], ["TopMetal2", 2256.88, 3040.78], ["TopMetal2", 2.00, 3090.78], ["TopMetal2", 2256.88, 3090.78], ["TopMetal2", 2.00, 3140.78], ["TopMetal2", 2256.88, 3140.78], ["TopMetal2", 2.00, 3190.78], ["TopMetal2", 2256.88, 3190.78], ["TopMetal2", 2.00, 3240.78], ["TopMetal2", 2256.88, 3240.78], ["TopMetal2", 2.00, 3290.78], ["TopMetal2", 2256.88, 3290.78], ["TopMetal2", 2.00, 3340.78], ["TopMetal2", 2256.88, 3340.78], ["TopMetal2", 2.00, 3390.78], ["TopMetal2", 2256.88, 3390.78], ["TopMetal2", 2.00, 3440.78], ["TopMetal2", 2256.88, 3440.78], ["TopMetal2", 2.00, 3490.78], ["TopMetal2", 2256.88, 3490.78], ["TopMetal2", 2.00, 3540.78], ["TopMetal2", 2256.88, 3540.78], ["TopMetal2", 2.00, 3590.78], ["TopMetal2", 2256.88, 3590.78]]
sources.VSS = [["TopMetal2", 2.00, 15.78], ["TopMetal2", 2256.88, 15.78], ["TopMetal2", 2.00, 65.78], ["TopMetal2", 2256.88, 65.78], ["TopMetal2", 2.00, 115.78], ["TopMetal2", 2256.88, 115.78], ["TopMetal2", 2.00, 165.78], ["TopMetal2", 2256.88, 165.78], ["TopMetal2", 2.00, 215.78], ["TopMetal2", 2256.88, 215.78], ["TopMetal2", 2.00, 265.78], ["TopMetal2", 2256.88, 265.78], ["TopMetal2", 2.00, 315.78], ["TopMetal2", 2256.88, 315.78], ["TopMetal2", 2.00, 365.78], ["TopMetal2", 2256.88, 365.78], ["TopMetal2", 2.00, 415.78], ["TopMetal2", 2256.88, 415.78], ["TopMetal2", 2.00, 465.78], ["TopMetal2", 2256.88, 465.78], ["TopMetal2", 2.00, 515.78], ["TopMetal2", 2256.88, 515.78], ["TopMetal2", 2.00, 565.78], ["TopMetal2", 2256.88, 565.78], ["TopMetal2", 2.00, 615.78], ["TopMetal2", 2256.88, 615.78], ["TopMetal2", 2.00, 665.78], ["TopMetal2", 2256.88, 665.78], ["TopMetal2", 2.00, 715.78], ["TopMetal2", 2256.88, 715.78], ["TopMetal2", 2.00, 765.78], ["TopMetal2", 2256.88, 765.78], ["TopMetal2", 2.00, 815.78], ["TopMetal2", 2256.88, 815.78], ["TopMetal2", 2.00, 865.78], ["TopMetal2", 2256.88, 865.78], ["TopMetal2", 2.00, 915.78], ["TopMetal2", 2256.88, 915.78], ["TopMetal2", 2.00, 965.78], ["TopMetal2", 2256.88, 965.78], ["TopMetal2", 2.00, 1015.78], ["TopMetal2", 2256.88, 1015.78], ["TopMetal2", 2.00, 1065.78], ["TopMetal2", 2256.88, 1065.78], ["TopMetal2", 2.00, 1115.78], ["TopMetal2", 2256.88, 1115.78], ["TopMetal2", 2.00, 1165.78], ["TopMetal2", 2256.88, 1165.78], ["TopMetal2", 2.00, 1215.78], ["TopMetal2", 2256.88, 1215.78], ["TopMetal2", 2.00, 1265.78], ["TopMetal2", 2256.88, 1265.78], ["TopMetal2", 2.00, 1315.78], ["TopMetal2", 2256.88, 1315.78], ["TopMetal2", 2.00, 1365.78], ["TopMetal2", 2256.88, 1365.78], ["TopMetal2", 2.00, 1415.78], ["TopMetal2", 2256.88, 1415.78], ["TopMetal2", 2.00, 1465.78], ["TopMetal2", 2256.88, 1465.78], ["TopMetal2", 2.00, 1515.78], ["TopMetal2", 2256.88, 1515.78], ["TopMetal2", 2.00, 1565.78], ["TopMetal2", 2256.88, 1565.78], ["TopMetal2", 2.00, 1615.78], ["TopMetal2", 2256.88, 1615.78], ["TopMetal2", 2.00, 1665.78], ["TopMetal2", 2256.88, 1665.78], ["TopMetal2", 2.00, 1715.78], ["TopMetal2", 2256.88, 1715.78], ["TopMetal2", 2.00, 1765.78], ["TopMetal2", 2256.88, 1765.78], ["TopMetal2", 2.00, 1815.78], ["TopMetal2", 2256.88, 1815.78], ["TopMetal2", 2.00, 1865.78], ["TopMetal2", 2256.88, 1865.78], ["TopMetal2", 2.00, 1915.78], ["TopMetal2", 2256.88, 1915.78], ["TopMetal2", 2.00, 1965.78], ["TopMetal2", 2256.88, 1965.78], ["TopMetal2", 2.00, 2015.78], ["TopMetal2", 2256.88, 2015.78], ["TopMetal2", 2.00, 2065.78], ["TopMetal2", 2256.88, 2065.78], ["TopMetal2", 2.00, 2115.78], ["TopMetal2", 2256.88, 2115.78], ["TopMetal2", 2.00, 2165.78], ["TopMetal2", 2256.88, 2165.78], ["TopMetal2", 2.00, 2215.78], ["TopMetal2", 2256.88, 2215.78], ["TopMetal2", 2.00, 2265.78], ["TopMetal2", 2256.88, 2265.78], ["TopMetal2", 2.00, 2315.78], ["TopMetal2", 2256.88, 2315.78], ["TopMetal2", 2.00, 2365.78], ["TopMetal2", 2256.88, 2365.78], ["TopMetal2", 2.00, 2415.78], ["TopMetal2", 2256.88, 2415.78], ["TopMetal2", 2.00, 2465.78], ["TopMetal2", 2256.88, 2465.78], ["TopMetal2", 2.00, 2515.78], ["TopMetal2", 2256.88, 2515.78], ["TopMetal2", 2.00, 2565.78], ["TopMetal2", 2256.88, 2565.78], ["TopMetal2", 2.00, 2615.78], ["TopMetal2", 2256.88, 2615.78], ["TopMetal2", 2.00, 2665.78], ["TopMetal2", 2256.88, 2665.78], ["TopMetal2", 2.00, 2715.78], ["TopMetal2", 2256.88, 2715.78], ["TopMetal2", 2.00, 2765.78], ["TopMetal2", 2256.88, 2765.78], ["TopMetal2", 2.00, 2815.78], ["TopMetal2", 2256.88, 2815.78], ["TopMetal2", 2.00, 2865.78], ["TopMetal2", 2256.88, 2865.78], ["TopMetal2", 2.00, 2915.78], ["TopMetal2", 2256.88, 2915.78], ["TopMetal2", 2.00, 2965.78], ["TopMetal2", 2256.88, 2965.78], ["TopMetal2", 2.00, 3015.78], ["TopMetal2", 2256.88, 3015.78], ["TopMetal2", 2.00, 3065.78], ["TopMetal2", 2256.88, 3065.78], ["TopMetal2", 2.00, 3115.78], ["TopMetal2", 2256.88, 3115.78], ["TopMetal2", 2.00, 3165.78], ["TopMetal2", 2256.88, 3165.78], ["TopMetal2", 2.00, 3215.78], ["TopMetal2", 2256.88, 3215.78], ["TopMetal2", 2.00, 3265.78], ["TopMetal2", 2256.88, 3265.78], ["TopMetal2", 2.00, 3315.78], ["TopMetal2", 2256.88, 3315.78], ["TopMetal2", 2.00, 3365.78], ["TopMetal2", 2256.88, 3365.78], ["TopMetal2", 2.00, 3415.78], ["TopMetal2", 2256.88, 3415.78], ["TopMetal2", 2.00, 3465.78], ["TopMetal2", 2256.88, 3465.78], ["TopMetal2", 2.00, 3515.78], ["TopMetal2", 2256.88, 3515.78], ["TopMetal2", 2.00, 3565.78], ["TopMetal2", 2256.88, 3565.78], ["TopMetal2", 2.00, 3615.78], ["TopMetal2", 2256.88, 3615.78]]

# Design rule decks: the kit's main rules. The extra rules are left out, as a release run does for a level of over
# 10,000 cells; on the top's 8.2 mm2 they ran for over 55 minutes and had not ended (runs/r13).
[decks]
extra_rules = false
