# Top level back end: placement to GDS, tap report, flat timing, early sign-off and the CI flow

# Partition views that the top is built against, the routed hand-off by default
TOP_PARTITION ?= $(call results,$(GROUP),msf_group,eco)/msf_group
TOP_PARTITION_GDS ?= $(call results,$(GROUP),msf_group,eco)/6_final.gds
# The routed top that the checks below read: base, release 1.4's flow, or eco, its ECO (flow/eco.mk)
TOP_VARIANT ?= base
TOP_BASE = $(call results,$(TOP),msf_top)
TOP_RESULTS = $(call results,$(TOP),msf_top,$(TOP_VARIANT))
TOP_REPORTS = $(TOP)/reports/$(PLATFORM)/msf_top/$(TOP_VARIANT)
TOP_LOGS = $(TOP)/logs/$(PLATFORM)/msf_top/$(TOP_VARIANT)
# Work folders of the checks, named msf_top for the base and msf_top_VARIANT otherwise
TOP_WORK_NAME = msf_top$(filter-out _base,_$(TOP_VARIANT))
SIGNOFF_OUT ?= $(BUILD)/signoff

# Run stages of the stock flow on the top against the partition views
top_stage = $(call flow_stage,$(TOP),msf_top,PARTITION=$(TOP_PARTITION) PARTITION_GDS=$(TOP_PARTITION_GDS) $(1))

# Run one script in a session of the stock flow on the top's results
# $(1) script, $(2) log name, $(3) further variables
top_script = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/msf_top/config.mk WORK_HOME=$(TOP) \
	OPENROAD_EXE=$(PLACE_AND_ROUTE) NUM_CORES=$(NUM_CORES) \
	PARTITION=$(TOP_PARTITION) PARTITION_GDS=$(TOP_PARTITION_GDS) FLOW_VARIANT=$(TOP_VARIANT) \
	RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) $(3) run

TOP_FLOORPLAN = flow/msf_top/config.mk flow/msf_top/keepout.mk flow/msf_top/floorplan.tcl flow/msf_top/pins.tcl flow/msf_top/rows.tcl flow/msf_top/pdn.tcl \
	flow/msf_top/strip_region.tcl flow/msf_top/global_place.tcl flow/msf_top/port_buffers.tcl \
	flow/fastroute.tcl flow/tracks.tcl flow/scan/swap_flops.tcl flow/scan/stitch_chains.tcl flow/spares/cells.mk \
	flow/spares/insert.tcl
TOP_CLOCK = flow/msf_top/htree.tcl flow/msf_top/arrivals.tcl flow/msf_top/branch_delay.tcl flow/msf_top/post_cts.tcl flow/msf_top/branches.tcl scripts/tap_report.tcl \
	flow/corner_rc.tcl flow/corner_scale.tcl

.PHONY: top-place top-cts top-grt top-route top-final ci-top early-top tap-report tap-report-fails flat-timing flat-timing-fails \
	hold-area-top current-top trunk-layers check-trunk-layers-fails

top-place: $(TOP_BASE)/3_place.odb
top-cts: $(TOP_BASE)/4_cts.odb
top-grt: $(TOP_BASE)/5_1_grt.odb
top-route: $(TOP_BASE)/5_route.odb
top-final: $(TOP_BASE)/6_final.gds

# Checksums of the partition's views, renewed only when they change. The top follows the views by this file rather
# than by the views themselves, whose own rule would rebuild the partition's hand-off from here.
$(TOP)/partition_views.sum: FORCE
	mkdir -p $(@D)
	sha256sum $(TOP_PARTITION).lef $(TOP_PARTITION)_*.lib $(TOP_PARTITION_GDS) >$@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

FORCE:

# Floorplan and placement, with the floorplan check
$(TOP_BASE)/3_place.odb: $(TOP_BASE)/1_2_yosys.v $(TOP_FLOORPLAN) $(TOP)/partition_views.sum
	rm -f $(TOP_BASE)/2_1_floorplan.odb
	$(call top_stage,place)
	rm -f $(TOP_BASE)/3_place.odb.def
	$(call top_stage,3_place.odb.def)
	python3 scripts/check_floorplan.py --level msf_top --def $(TOP_BASE)/3_place.odb.def \
		--config flow/msf_top/config.mk --lef $(TOP_PARTITION).lef

# H-tree, the trees of the top's own branches and repair with the constraints read again
$(TOP_BASE)/4_cts.odb: $(TOP_BASE)/3_place.odb $(TOP_CLOCK)
	$(call top_stage,do-cts)

# Antenna cells at the partition boundary, global route and repair
$(TOP_BASE)/5_1_grt.odb: $(TOP_BASE)/4_cts.odb flow/msf_top/antennas.tcl flow/msf_top/pre_grt.tcl flow/msf_top/post_grt.tcl flow/corner_rc.tcl \
	flow/corner_scale.tcl
	$(call top_stage,do-grt)

# Detailed route, the branch delays again on the routes, and fill cells
$(TOP_BASE)/5_route.odb: $(TOP_BASE)/5_1_grt.odb flow/msf_top/route_branches.tcl flow/msf_top/branch_delay.tcl \
	flow/extract.tcl flow/via_resistance.tcl flow/corner_rc.tcl flow/corner_scale.tcl constraints/msf_top_ports.sdc \
	flow/msf_top/trunk_routes.tcl tools/trunk_layers.tcl flow/spares/protect.tcl
	$(call top_stage,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Metal fill, the final report and the GDS with the partitions' and the SRAMs' GDS merged
$(TOP_BASE)/6_final.gds: $(TOP_BASE)/5_route.odb
	$(call top_stage,do-finish)
	$(call top_stage,do-gds)

# Tap report of the routed top, one corner a session, with sign-off's parasitics where they exist
TOP_TAPS = $(TOP_REPORTS)/6_taps_slow.csv $(TOP_REPORTS)/6_taps_fast.csv
TOP_PARASITICS ?= $(SIGNOFF_OUT)/msf_top/parasitics

tap-report:
	for corner in slow fast; do \
		$(call top_script,flow/msf_top/report_taps.tcl,report_taps_$$corner,CORNERS=$$corner \
			TAP_REPORT=$(CURDIR)/$(TOP_REPORTS)/6_taps_$$corner.csv TAP_PARASITICS=$(CURDIR)/$(TOP_PARASITICS)) \
			| grep "^tap report" || exit 1; \
	done
	python3 scripts/check_taps.py $(TOP_TAPS)

# The tap check must fail on a report of the tree whose first tap arrives 0.15 ns late, and pass on the report
# itself, with the lag window opened so that only the spread is judged
tap-report-fails: $(TOP_BASE)/4_cts.odb
	python3 tests/cases/late_tap.py $(TOP_REPORTS)/4_taps.csv 0.15 $(BUILD)/late_tap.csv
	python3 scripts/check_taps.py --lag-min -1 --lag-max 1 $(TOP_REPORTS)/4_taps.csv
	! python3 scripts/check_taps.py --lag-min -1 --lag-max 1 $(BUILD)/late_tap.csv

# Flat timing of both levels from sign-off's final netlists and parasitics, one corner and mode a session
FLAT_TOP ?= $(SIGNOFF_OUT)/msf_top
FLAT_GROUP ?= $(SIGNOFF_OUT)/msf_group
FLAT_REPORT = $(TOP_REPORTS)/flat_timing.csv

flat-timing:
	mkdir -p $(TOP_REPORTS) $(TOP_LOGS)
	echo "mode,corner,reg_setup_wns_ns,reg_hold_wns_ns,input_setup_wns_ns,input_hold_wns_ns,output_setup_wns_ns,output_hold_wns_ns,setup_wns_ns,setup_tns_ns,hold_wns_ns,hold_tns_ns,reference_ns,insertion_ns,skew_ns,register_skew_ns,sinks,verdict" \
		>$(FLAT_REPORT)
	status=0; \
	for corner in slow fast; do \
		for mode in func capture shift; do \
			FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_TOP=$(FLAT_TOP) FLAT_GROUP=$(FLAT_GROUP) \
			FLAT_REPORT=$(FLAT_REPORT) PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM) \
			$(PLACE_AND_ROUTE) -exit -threads $(NUM_CORES) scripts/flat_timing.tcl \
				>$(TOP_LOGS)/flat_timing_$${mode}_$$corner.log 2>&1 || status=1; \
			grep "^flat timing" $(TOP_LOGS)/flat_timing_$${mode}_$$corner.log; \
		done; \
	done; \
	cat $(FLAT_REPORT); exit $$status

# The flat run must fail on the ingress setup budget raised from 3.6 to 7.9 ns in a copy of the port budgets
FLAT_TIGHT = $(BUILD)/flat_tight

flat-timing-fails:
	mkdir -p $(FLAT_TIGHT)
	sed 's/-max 3.6 $$ingress/-max 7.9 $$ingress/' constraints/msf_top_ports.sdc >$(FLAT_TIGHT)/msf_top_ports.sdc
	grep -q -- '-max 7.9 $$ingress' $(FLAT_TIGHT)/msf_top_ports.sdc
	echo "mode,corner,flat timing of the tightened budgets" >$(FLAT_TIGHT)/flat_timing.csv
	FLAT_CORNER=slow FLAT_MODE=func FLAT_TOP=$(FLAT_TOP) FLAT_GROUP=$(FLAT_GROUP) \
		FLAT_PORTS_SDC=$(FLAT_TIGHT)/msf_top_ports.sdc FLAT_REPORT=$(FLAT_TIGHT)/flat_timing.csv \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM) \
		$(PLACE_AND_ROUTE) -exit -threads $(NUM_CORES) scripts/flat_timing.tcl >$(FLAT_TIGHT)/flat_timing.log 2>&1; \
		status=$$?; grep "^flat timing" $(FLAT_TIGHT)/flat_timing.log; \
		test $$status -eq 1 && grep -q "^flat timing: FAIL func slow: setup WNS -" $(FLAT_TIGHT)/flat_timing.log

# Hold-buffer area of the routed top by path class, against the 2% limit
hold-area-top: $(TOP_RESULTS)/6_final.gds
	python3 scripts/hold_area.py --def $(TOP_RESULTS)/6_final.def \
		--lef $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef \
		--lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef --lef $(TOP_PARTITION).lef

# Current density of the top's grid against the technology LEF, from sign-off's per-segment currents
current-top:
	python3 scripts/current_density.py --lef $(TECH_LEF) --def $(TOP_RESULTS)/6_final.def \
		--macro-lef $(TOP_PARTITION).lef \
		--macro-lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
		$(SIGNOFF_OUT)/msf_top/ir/*.current.csv

# Early sign-off of the placed top: constraints and taps before routing
early-top: $(TOP_BASE)/3_place.odb
	signoff run signoff/msf_top.toml --early $(TOP_BASE)/3_place.odb.def --out $(SIGNOFF_OUT)/msf_top.early

# CI: the top's flow at full size through detailed routing to its GDS, then sign-off's checks of the constraints,
# macros, supplies, routes and slack, which fail on what signoff/pending does not list
ci-top: $(TOP_BASE)/6_final.gds
	signoff run signoff/msf_top.toml --only sdc,constrained,macros,grid,routing,slack --out $(SIGNOFF_OUT)/msf_top.ci

# The H-tree's trunks on their planned layers in the routed top's database, at least 95% of each net's length
TRUNK_NETS = clk_trunk clk_centre clk_run_* clk_north clk_south
TRUNK_CASE = $(BUILD)/trunk_on_metal4
trunk_check = TRUNK_DB=$(1) TRUNK_NETS="$(TRUNK_NETS)" TRUNK_LAYERS=TopMetal1-TopMetal2 \
	$(call run_script,scripts/check_trunks.tcl)

trunk-layers: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(TOP_REPORTS)
	$(call trunk_check,$(TOP_RESULTS)/6_final.odb) >$(TOP_REPORTS)/6_trunk_layers.txt 2>&1; \
		status=$$?; grep "^trunk layers" $(TOP_REPORTS)/6_trunk_layers.txt; exit $$status

# The trunk check must fail on a copy of the routed top with clk_trunk's run moved to Metal4, naming that net
check-trunk-layers-fails: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(TRUNK_CASE)
	DB=$(TOP_RESULTS)/6_final.odb NET=clk_trunk OUT=$(TRUNK_CASE)/moved.odb \
		$(call run_script,tests/cases/trunk_on_metal4.tcl) >$(TRUNK_CASE)/moved.log 2>&1 \
		|| { tail -3 $(TRUNK_CASE)/moved.log; exit 1; }
	$(call trunk_check,$(TRUNK_CASE)/moved.odb) >$(TRUNK_CASE)/moved.txt 2>&1; \
		status=$$?; grep "^trunk layers" $(TRUNK_CASE)/moved.txt; \
		test $$status -eq 1 && grep -q "^trunk layers: FAIL off the planned layers: clk_trunk$$" $(TRUNK_CASE)/moved.txt
