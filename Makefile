# Akaroa-MSF build

BUILD = build
GROUP = $(BUILD)/msf_group
TOP = $(BUILD)/msf_top
STUDY = $(BUILD)/column_study

# Make the build folder, or the folder that a build link points to
$(shell mkdir -p "$$(readlink -f $(BUILD))")

include tools/tools.mk

# Monitor keep-out of the top, for the flow and the checks
include flow/msf_top/keepout.mk

.PHONY: flow synth-group synth-top place-group place-top groute-group route-group gds-group eco-group abstract-group \
	floorplan-study \
	check-floorplan-fails timing-group timing-top clock-group hold-area-group current-group checks-group \
	check-clock-fails check-hold-area-fails check-current-fails ci-group early-group leads-group check-leads-fails \
	floorplan-group-routed check-utilization-fails

flow: place-group place-top

# Synthesis
synth-group: $(GROUP)/synth.v
synth-top: $(TOP)/synth.v

$(eval $(call handoff,$(GROUP),msf_group,$(GROUP)/synth.v))
$(eval $(call handoff,$(TOP),msf_top,$(TOP)/synth.v))
$(eval $(call handoff,$(STUDY),msf_group,$(STUDY)/msf_group.v))

# Partition
place-group: $(call results,$(GROUP),msf_group)/1_2_yosys.v
	$(call flow_stage,$(GROUP),msf_group,place)
	rm -f $(call results,$(GROUP),msf_group)/3_place.odb.def
	$(call flow_stage,$(GROUP),msf_group,3_place.odb.def)
	python3 scripts/check_floorplan.py --level msf_group --def $(call results,$(GROUP),msf_group)/3_place.odb.def \
		--config flow/msf_group/config.mk

groute-group: place-group
	$(call flow_stage,$(GROUP),msf_group,grt)

route-group: groute-group
	$(call flow_stage,$(GROUP),msf_group,route)

gds-group: route-group
	$(call flow_stage,$(GROUP),msf_group,finish)

# ECO on the routed partition: repairs on the extracted routes, in the flow
# variant eco, whose final views are the partition's
GROUP_FINAL = $(call results,$(GROUP),msf_group,eco)

eco-group: gds-group
	$(call flow_script,$(GROUP),msf_group,eco,flow/msf_group/eco.tcl,eco)
	$(call flow_stage,$(GROUP),msf_group,FLOW_VARIANT=eco do-6_report do-gds)

# Partition abstract for the top, from the routed partition
GROUP_VIEWS = $(GROUP_FINAL)/msf_group.lef

$(GROUP_VIEWS): $(GROUP_FINAL)/6_final.odb flow/view_parasitics.tcl flow/extract.tcl flow/via_resistance.tcl flow/corner_scale.tcl
	$(call abstract,$(GROUP),eco,6_final,6_views)

abstract-group: eco-group
	$(MAKE) --no-print-directory $(GROUP_VIEWS)

# Top
place-top: $(call results,$(TOP),msf_top)/1_2_yosys.v abstract-group
	$(call flow_stage,$(TOP),msf_top,place)
	rm -f $(call results,$(TOP),msf_top)/3_place.odb.def
	$(call flow_stage,$(TOP),msf_top,3_place.odb.def)
	python3 scripts/check_floorplan.py --level msf_top --def $(call results,$(TOP),msf_top)/3_place.odb.def \
		--config flow/msf_top/config.mk --lef $(GROUP_VIEWS)

# Column study: the partition's macros with the forwarded band and the crossbar lanes, to global route
$(STUDY)/msf_group.v: scripts/column_study.py
	mkdir -p $(@D)
	python3 scripts/column_study.py netlist $@

floorplan-study: $(call results,$(STUDY),msf_group)/1_2_yosys.v
	$(call flow_stage,$(STUDY),msf_group,grt)
	sed -n '/Final congestion report/,/^Total /p' $(STUDY)/logs/$(PLATFORM)/msf_group/base/5_1_grt.log
	python3 scripts/column_study.py cut $(call results,$(STUDY),msf_group)/route.guide \
		--y 1000 --y 750 --y 450 --left 0 --right 289.76

# The floorplan check must fail on a placed partition whose clock pin was moved to the south edge
check-floorplan-fails:
	python3 tests/cases/moved_pin.py $(call results,$(GROUP),msf_group)/3_place.odb.def clk south \
		$(BUILD)/moved_pin.def
	! python3 scripts/check_floorplan.py --level msf_group --def $(BUILD)/moved_pin.def \
		--config flow/msf_group/config.mk

# The partition's utilization after routing, in the window of the placed one
floorplan-group-routed:
	python3 scripts/check_floorplan.py --level msf_group --def $(GROUP_FINAL)/6_final.def --config flow/msf_group/config.mk

# The floorplan check must fail on a placed partition whose rows are 9% wider, which leaves it 57% full
check-utilization-fails:
	python3 tests/cases/sparse_partition.py $(call results,$(GROUP),msf_group)/3_place.odb.def 1.09 $(BUILD)/sparse.def
	python3 scripts/check_floorplan.py --level msf_group --def $(BUILD)/sparse.def --config flow/msf_group/config.mk \
		>$(BUILD)/sparse.txt; \
		status=$$?; grep utilization $(BUILD)/sparse.txt; \
		test $$status -eq 1 && grep -q "^FAIL  partition utilization" $(BUILD)/sparse.txt

# Partition checks beside sign-off, on the final layout: insertion delay and
# skew at both corners, hold-buffer area by path class, and current density
# against the technology LEF from sign-off's per-segment currents
GROUP_SIGNOFF = $(BUILD)/signoff/msf_group
GROUP_MACRO_LEFS = $(foreach size,256x64 256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)
GROUP_LEFS = $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef $(GROUP_MACRO_LEFS)
TECH_LEF = $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef

clock-group:
	for corner in slow fast; do \
		CORNER=$$corner DB=$(GROUP_FINAL)/6_final.odb SDC=constraints/msf_group_func.sdc \
			$(call run_script,scripts/clock_tree.tcl) || exit 1; \
	done

hold-area-group:
	python3 scripts/hold_area.py --def $(GROUP_FINAL)/6_final.def $(addprefix --lef ,$(GROUP_LEFS))

current-group:
	python3 scripts/current_density.py --lef $(TECH_LEF) --def $(GROUP_FINAL)/6_final.def \
		$(addprefix --macro-lef ,$(GROUP_MACRO_LEFS)) $(GROUP_SIGNOFF)/ir/*.current.csv

# SRAM clock leads with one corner a session and both in one, on the routed
# partition and on the tree stage's database, which must read alike
LEADS = $(BUILD)/sram_leads
GROUP_TREE = $(call results,$(GROUP),msf_group)/4_cts.odb

leads-group:
	mkdir -p $(LEADS)
	for corner in slow fast both; do \
		CORNER=$$corner DB=$(GROUP_FINAL)/6_final.odb SPEF=$(GROUP_FINAL)/6_final.spef \
			SDC=constraints/msf_group_func.sdc CSV=$(LEADS)/final_$$corner.csv \
			$(call run_script,scripts/sram_leads.tcl) >$(LEADS)/final_$$corner.log || exit 1; \
		CORNER=$$corner DB=$(GROUP_TREE) SDC=constraints/msf_group_func.sdc CSV=$(LEADS)/tree_$$corner.csv \
			$(call run_script,scripts/sram_leads.tcl) >$(LEADS)/tree_$$corner.log || exit 1; \
	done
	python3 scripts/compare_leads.py $(foreach corner,slow fast both,$(LEADS)/final_$(corner).csv)
	python3 scripts/compare_leads.py $(foreach corner,slow fast both,$(LEADS)/tree_$(corner).csv)

checks-group: floorplan-group-routed clock-group hold-area-group current-group leads-group

# Each check must fail on a bad input made here, and for the reason it was made:
# a clock net thirty times slower, hold buffers that take a fifth of the cell
# area, and a strap carrying ten times its limit
check-clock-fails:
	python3 tests/cases/slow_clock_net.py $(GROUP_FINAL)/6_final.spef clknet_leaf_1_clk 30 $(BUILD)/slow_clock.spef
	CORNER=slow DB=$(GROUP_FINAL)/6_final.odb SDC=constraints/msf_group_func.sdc SPEF=$(BUILD)/slow_clock.spef \
		$(call run_script,scripts/clock_tree.tcl) >$(BUILD)/slow_clock.txt; \
		status=$$?; grep "clock tree:" $(BUILD)/slow_clock.txt; \
		test $$status -ne 0 && grep -q "FAIL, skew over" $(BUILD)/slow_clock.txt

# The lead comparison must fail on a two-corner lead moved by 5 ps
check-leads-fails: leads-group
	python3 tests/cases/shifted_lead.py $(LEADS)/final_both.csv 0.005 $(LEADS)/shifted_lead.csv
	python3 scripts/compare_leads.py $(LEADS)/final_slow.csv $(LEADS)/final_fast.csv $(LEADS)/shifted_lead.csv \
		>$(LEADS)/shifted_lead.txt; \
		status=$$?; cat $(LEADS)/shifted_lead.txt; \
		test $$status -eq 1 && grep -q "compare leads: FAIL, .* lead_ns" $(LEADS)/shifted_lead.txt

check-hold-area-fails:
	python3 tests/cases/hold_heavy.py $(BUILD)/hold_heavy.def
	python3 scripts/hold_area.py --def $(BUILD)/hold_heavy.def $(addprefix --lef ,$(GROUP_LEFS)) >$(BUILD)/hold_heavy.txt; \
		status=$$?; cat $(BUILD)/hold_heavy.txt; \
		test $$status -eq 1 && grep -q "hold area: FAIL" $(BUILD)/hold_heavy.txt

check-current-fails:
	python3 tests/cases/strap_overload.py --lef $(TECH_LEF) $(BUILD)/strap_overload
	python3 scripts/current_density.py --lef $(TECH_LEF) --def $(BUILD)/strap_overload/grid.def \
		$(BUILD)/strap_overload/VDD.current.csv >$(BUILD)/strap_overload/report.txt; \
		status=$$?; cat $(BUILD)/strap_overload/report.txt; \
		test $$status -eq 1 && grep -q "OVER Metal5" $(BUILD)/strap_overload/report.txt

# CI: the partition's flow at full size through detailed routing and its ECO,
# then sign-off's checks of the constraints, macros, supplies, routes and slack,
# which fail on what signoff/pending does not list; and the early checks of the
# placed partition
ci-group: eco-group
	signoff run signoff/msf_group.toml --only sdc,constrained,macros,grid,routing,slack \
		--out $(BUILD)/signoff/msf_group.ci

early-group: place-group
	signoff run signoff/msf_group.toml --early $(call results,$(GROUP),msf_group)/3_place.odb.def \
		--out $(BUILD)/signoff/msf_group.early

# Timing of the placed levels at both corners
timing-group:
	$(call timing_report,$(GROUP),msf_group,3_place)

timing-top:
	$(call timing_report,$(TOP),msf_top,3_place)

# Function checks
include tests/checks.mk

# Top-level layout targets
-include flow/msf_top/rules.mk
-include tools/equiv.mk
-include tools/sim.mk
-include flow/handoff.mk
-include flow/pictures.mk
-include flow/monitor_site.mk
include flow/spares/spares.mk

# ECO of the top for release 1.5
include flow/eco.mk
