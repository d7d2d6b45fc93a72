# Output-group partition flow settings

export DESIGN_NAME = msf_group
export PLATFORM = ihp-sg13g2
export SDC_FILE = constraints/msf_group_func.sdc

# SRAM views
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/gds/$(m).gds)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib)

# Timing corners
export CORNERS = slow fast

# Floorplan: core 1,069.44 x 1,394.82 um, inset ten sites and one row from the die edge
export DIE_AREA = 0 0 1079.04 1402.38
export CORE_AREA = 4.8 3.78 1074.24 1398.6
export MAKE_TRACKS = flow/tracks.tcl
export FOOTPRINT_TCL = flow/msf_group/pins.tcl
export MACRO_PLACEMENT_TCL = flow/msf_group/floorplan.tcl
export TAPCELL_TCL = flow/msf_group/rows.tcl
export PDN_TCL = flow/msf_group/pdn.tcl

# Scan: swap flops before the grid, stitch once global placement has settled
export POST_FLOORPLAN_TCL = flow/scan/swap_flops.tcl
export PRE_RESIZE_TCL = flow/scan/stitch_chains.tcl
export POST_RESIZE_TCL = flow/msf_group/scan_ports.tcl
export SCAN_CHAINS = 4
export SCAN_LEVEL = partition

# Placement
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/msf_group/forward.tcl

# Spare-cell groups (flow/spares/cells.mk): over the core a register group where registers stand and a logic
# group elsewhere. The grid's lines (232.47 um apart) leave each pin channel between facing macros inside one
# line, so that the channels' grid cells get groups. Region: name, kind and x1 y1 x2 y2 in um.
include flow/spares/cells.mk
export SPARE_REGIONS = {core area 4.8 3.78 1074.24 1398.6}

# Clock tree: eight sinks a buffer at most, for the fanout limit of 8. The tool
# layer adds its own options in CTS_TOOL_ARGS.
export CTS_CLUSTER_SIZE = 8
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) $(CTS_TOOL_ARGS)
export PRE_CTS_TCL = flow/msf_group/cts_pre.tcl
export POST_CTS_TCL = flow/msf_group/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC = constraints/msf_group_func.sdc

# Repair of slew and capacitance with room for sign-off's extraction, whose
# slow corner takes 1.12 times the flow's capacitance: slews read up to 45%
# higher there than the flow's estimate of the routes
export SLEW_MARGIN = 40
export CAP_MARGIN = 20

# Repair at both corners. The SRAM inputs get a hold margin of 0.1 ns in the
# post-tree step. Elsewhere a margin costs more hold buffers than the 2% limit
# allows (short shift paths between gated branches), and a margin just under 0
# stops the repair from padding ends that already meet hold. The last misses are
# left to the ECO on the routed design.
export HOLD_SLACK_MARGIN = -0.001

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = flow/fastroute.tcl

# Finishing: filler cells alone, since the kit's decap cells break Metal1 spacing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
