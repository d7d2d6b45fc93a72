# Top level flow settings

export DESIGN_NAME = msf_top
export PLATFORM = ihp-sg13g2
export SDC_FILE = constraints/msf_top_func.sdc

# The hooks after the tree read the constraints again under this name, since SDC_FILE is unset by then
export TOP_SDC = constraints/msf_top_func.sdc

# Table SRAM views and the partition's abstract, LEF, Liberty for each corner and GDS
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTER = RM_IHPSG13_1P_512x32_c2_bm_bist
PARTITION ?= build/msf_group/results/ihp-sg13g2/msf_group/eco/msf_group
PARTITION_GDS ?= build/msf_group/results/ihp-sg13g2/msf_group/eco/6_final.gds
export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM_MASTER).lef $(PARTITION).lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM_MASTER).gds $(wildcard $(PARTITION_GDS))
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib $(PARTITION)_typ.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib $(PARTITION)_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib $(PARTITION)_fast.lib
export PARTITION_SLOW_LIB = $(PARTITION)_slow.lib
export PARTITION_FAST_LIB = $(PARTITION)_fast.lib

# Timing corners
export CORNERS = slow fast

# Floorplan: die 2,258.88 x 3,636.36 um, core inset ten sites and one row from the die edge
export DIE_AREA = 0 0 2258.88 3636.36
export CORE_AREA = 4.8 3.78 2254.08 3632.58
include flow/msf_top/keepout.mk
export MAKE_TRACKS = flow/tracks.tcl
export FOOTPRINT_TCL = flow/msf_top/floorplan.tcl
export TAPCELL_TCL = flow/msf_top/rows.tcl
export PDN_TCL = flow/msf_top/pdn.tcl
export FASTROUTE_TCL = flow/fastroute.tcl

# Scan: swap flops before the grid, stitch once global placement has settled
export POST_FLOORPLAN_TCL = flow/scan/swap_flops.tcl
export PRE_RESIZE_TCL = flow/scan/stitch_chains.tcl
export SCAN_CHAINS = 8
export SCAN_LEVEL = top

# Placement
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = flow/msf_top/strip_region.tcl
export POST_GLOBAL_PLACE_TCL = flow/msf_top/global_place.tcl

# Spare-cell groups (flow/spares/cells.mk): over the top band, the south strip, the centre channel and the channel
# between the partition rows a register group where registers stand and a logic group elsewhere; in the west and
# east margins, which hold the egress port buffers, a register group only where registers stand. Regions: name,
# kind and x1 y1 x2 y2 in um.
include flow/spares/cells.mk
export SPARE_REGIONS = {band area 4.8 3174.76 2254.08 3632.58} \
	{strip area 4.8 3.78 2254.08 330.0} \
	{centre_channel area 1109.44 330.0 1149.44 3174.76} \
	{row_channel area 30.4 1732.38 2228.48 1772.38} \
	{west_margin margin 4.8 330.0 30.4 3174.76} \
	{east_margin margin 2228.48 330.0 2254.08 3174.76}
# Kept for the H-tree's buffers, which the tree stage places at planned sites after the spare cells: 20 um either
# side of each buffer and two rows above and below, x1 y1 x2 y2 in um (root, centre, the branch and side buffers,
# then the runs' repeaters and the taps in the north and south tap channels)
export SPARE_KEEPOUT = 1103.20 3621.24 1155.20 3632.58  1103.20 2464.56 1155.20 2483.46 \
	1103.20 3186.54 1168.16 3205.44  1103.20 1742.58 1168.16 1761.48 \
	823.36 3186.54 875.36 3205.44  823.36 1742.58 875.36 1761.48 \
	1383.04 3186.54 1435.04 3205.44  1383.04 1742.58 1435.04 1761.48 \
	546.40 3186.54 592.64 3205.44  546.40 1742.58 592.64 1761.48 \
	1665.76 3186.54 1712.00 3205.44  1665.76 1742.58 1712.00 1761.48
export POST_RESIZE_TCL = flow/msf_top/port_buffers.tcl

# Clock tree: the H-tree to the taps, then trees on the top's own branches; timing repair after the constraints
# are read again
export PRE_CTS_TCL = flow/msf_top/htree.tcl
export POST_CTS_TCL = flow/msf_top/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_CLUSTER_SIZE = 8
# The band's and the strip's registers 0.1 to 0.3 ns after the partitions' registers of their row, the
# architecture's window, at both corners. Their delay stages slow about 2.4 times from the fast to the slow corner,
# so a lag of 0.1 ns at the fast corner is near 0.25 ns at the slow one: the plan's narrower 0.2 ns could not be
# held at both corners. The tree stage aims at 0.1 to 0.2 ns: the trunks, drawn just before detailed routing, make
# the taps earlier and raise the lags by 0.05 to 0.1 ns, and the stage on the routes (route_branches.tcl) then brings
# them into the window. Aimed at the whole window, the tree stage left lags that made the hold repair after global
# routing pad every egress port (1,206 hold buffers, 3.2% of the cell area with those on the routes).
export HTREE_LAG_MIN = 0.1
export HTREE_LAG_MAX = 0.3
export HTREE_TREE_LAG_MAX = 0.2
export HTREE_TABLE_LEAD = 0.4

# Repair. Sign-off's slow corner has 12% more wire capacitance than the flow's extraction, and 20% of room on slew
# left five pins over the limit there. The estimates get sign-off's spread of capacitance by corner
# (flow/corner_rc.tcl), and hold is repaired once, after global routing, with a margin of 0.02 ns: a margin of
# 0.05 ns with repairs at both the tree and global routing gave 2.74% of the cell area to hold buffers, most of
# them a delay cell at each port.
export HOLD_SLACK_MARGIN = 0.02
# Margins of the repairs on the routes (flow/msf_top/route_branches.tcl), which time sign-off's own extraction and
# capacitance spread, so that less is kept in hand: with the margins above there, and the repair's padding of ends
# that met, the hold buffers took 2.31% of the cell area
export ROUTE_HOLD_MARGIN = 0.01
# Capture mode, with scan_en and rst_n timed from the mean clock arrival as sign-off times them, keeps 0.03 ns in
# hand, as release 1.2's ECO did on the paths into the reset synchronizer (doc/design_review.rst, E6)
export ROUTE_CAPTURE_HOLD_MARGIN = 0.03
# Slew keeps 20% in hand: sign-off read a band-to-strip net down the centre channel at 1.139 ns with 10%
export ROUTE_SLEW_MARGIN = 20
export ROUTE_CAP_MARGIN = 10
export SLEW_MARGIN = 40
export CAP_MARGIN = 20

# Routing: signals and the clock on Metal2 to TopMetal1. The H-tree's trunks are drawn on TopMetal1 (vertical) and
# TopMetal2 (horizontal), which is otherwise left to the grid, just ahead of detailed routing, which keeps them
# there. Drawn before global routing, they cost the global router its last way out of the top's congestion.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export TRUNK_ROUTING_LAYERS = TopMetal1-TopMetal2
export PRE_GLOBAL_ROUTE_TCL = flow/msf_top/pre_grt.tcl
# The centre channel carries every net between band and strip, about 150 with the table check in the RTL against
# 121 in release 1.1. Global routing's estimate of its tracks leaves it a few short in every round, where the
# detailed router, as release 1.2's ECO showed, finds them: the global routes may stand with congestion, and the
# detailed router's result is what counts (run record r30).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export POST_GLOBAL_ROUTE_TCL = flow/msf_top/post_grt.tcl
export PRE_DETAIL_ROUTE_TCL = flow/msf_top/trunk_routes.tcl
export POST_DETAIL_ROUTE_TCL = flow/msf_top/route_branches.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Finishing: fill without decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
