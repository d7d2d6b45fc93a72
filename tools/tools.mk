# Tools of the flow: synthesis, place and route, simulation and equivalence

SYNTHESIS = gatesyn
PLACE_AND_ROUTE = /usr/local/bin/laypnr
SIMULATOR = poppy
EQUIVALENCE = eqcheck

NUM_CORES ?= 8
PLATFORM = ihp-sg13g2

# RTL folder, rtl/ unless a patched copy is given
RTL_DIR ?= rtl
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))

# Results folder of the stock flow for a work folder, a level and a flow variant (base unless given)
results = $(1)/results/$(PLATFORM)/$(2)/$(if $(3),$(3),base)

# Synthesis of one level, with its cell report beside the netlist
$(BUILD)/%/synth.v: $(RTL_FILES) constraints/%_func.sdc constraints/%.sdc tools/synth.tcl
	mkdir -p $(@D)
	NUM_CORES=$(NUM_CORES) $(SYNTHESIS) tools/synth.tcl $* $@ $(@D)/reports >$(@D)/synth.log 2>&1 \
		|| { tail -30 $(@D)/synth.log; exit 1; }
	grep -E "^(cells|registers|area|worst slack|total negative slack) " $(@D)/synth.log

# Hand a netlist and its constraints to the stock flow, which then redoes every stage from the floorplan on.
# $(1) work folder, $(2) level, $(3) netlist
define handoff
$(call results,$(1),$(2))/1_2_yosys.v: $(3) constraints/$(2)_func.sdc constraints/$(2).sdc
	mkdir -p $$(@D)
	cp $(3) $$@
	cp constraints/$(2)_func.sdc $$(@D)/1_2_yosys.sdc
	rm -f $$(@D)/1_synth.odb
endef

# laypnr's tree builder spends skew on setup unless -max_skew bounds it, and
# repair_timing then reshapes the tree as well. With -max_skew 0 the tree is
# balanced with no skew on purpose, and repair leaves it alone.
CTS_TOOL_ARGS = -max_skew 0

# laypnr's detailed router routes again every wire above the top signal layer, unless its own per-net layer
# setting allows it. The top's trunk script sources this hook after it has drawn the H-tree's trunks.
TRUNK_TOOL_TCL = tools/trunk_layers.tcl

# Run stages of the stock flow on one level; 1_2_yosys.v counts as made
# $(1) work folder, $(2) level, $(3) targets of the stock flow
flow_stage = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(2)/config.mk WORK_HOME=$(1) \
	OPENROAD_EXE=$(PLACE_AND_ROUTE) NUM_CORES=$(NUM_CORES) CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" TRUNK_TOOL_TCL=$(TRUNK_TOOL_TCL) \
	-o $(call results,$(1),$(2))/1_2_yosys.v -o $(call results,$(1),$(2))/1_2_yosys.sdc $(3)

# Timing views and LEF of a level from a saved stage, one session a corner, from
# constraints without port drivers, each corner with its own parasitics from
# flow/view_parasitics.tcl; the copy keeps the stage's number, so the stock flow
# reads its parasitics from a routed stage. The test modes' constraints are
# written by flow/view_constraints.tcl, and their views are moved to test_views/
# as LEVEL_MODE_CORNER.lib. The functional views are written last, under the
# stock flow's names.
# $(1) work folder, $(2) level, $(3) flow variant, $(4) saved stage such as 6_final, $(5) name of the copy such as
# 6_views, $(6) further variables of the level's flow, $(7) further variables of the test modes' sessions, in which
# $$mode stands for the mode
define level_abstract
	cp $(call results,$(1),$(2),$(3))/$(4).odb $(call results,$(1),$(2),$(3))/$(5).odb
	sed '/set_driving_cell/d' $(call results,$(1),$(2),$(3))/$(4).sdc >$(call results,$(1),$(2),$(3))/$(5).sdc
	$(call flow_script,$(1),$(2),$(3),flow/view_parasitics.tcl,$(5)_parasitics,VIEW_SOURCE=$(5) $(6))
	rm -rf $(call results,$(1),$(2),$(3))/test_views
	mkdir -p $(call results,$(1),$(2),$(3))/test_views
	for mode in capture shift; do \
		$(call flow_script,$(1),$(2),$(3),flow/view_constraints.tcl,$(5)_$$mode,VIEW_SOURCE=$(5) VIEW_MODE=$$mode $(6) $(7)) \
			|| exit 1; \
		sed -i '/set_driving_cell/d' $(call results,$(1),$(2),$(3))/$(5)_$$mode.sdc; \
		ln -sf $(5).odb $(call results,$(1),$(2),$(3))/$(5)_$$mode.odb; \
		for corner in slow typ fast; do \
			ln -sf $(5)_$$corner.spef $(call results,$(1),$(2),$(3))/$(5)_$$mode.spef; \
			$(call flow_stage,$(1),$(2),FLOW_VARIANT=$(3) do-generate_abstract ABSTRACT_SOURCE=$(5)_$$mode CORNERS=$$corner $(6) $(7)) \
				|| exit 1; \
			mv $(call results,$(1),$(2),$(3))/$(2)_$$corner.lib $(call results,$(1),$(2),$(3))/test_views/$(2)_$${mode}_$$corner.lib \
				|| exit 1; \
		done; \
	done
	for corner in slow typ fast; do \
		cp $(call results,$(1),$(2),$(3))/$(5)_$$corner.spef $(call results,$(1),$(2),$(3))/$(5).spef || exit 1; \
		$(call flow_stage,$(1),$(2),FLOW_VARIANT=$(3) do-generate_abstract ABSTRACT_SOURCE=$(5) CORNERS=$$corner $(6)) \
			|| exit 1; \
	done
endef

# Partition timing views and LEF
# $(1) work folder, $(2) flow variant, $(3) saved stage, $(4) name of the copy
abstract = $(call level_abstract,$(1),msf_group,$(2),$(3),$(4))

# Timing of one saved stage at both corners, into the level's reports
# $(1) work folder, $(2) level, $(3) stage such as 3_place
timing_report = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(2)/config.mk WORK_HOME=$(1) \
	OPENROAD_EXE=$(PLACE_AND_ROUTE) NUM_CORES=$(NUM_CORES) TIMING_STAGE=$(3) \
	RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(3) run

# Run a script of the layout in a variant of a level's flow, with the flow's settings
# $(1) work folder, $(2) level, $(3) flow variant, $(4) script, $(5) log name, $(6) further variables
flow_script = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(2)/config.mk WORK_HOME=$(1) \
	OPENROAD_EXE=$(PLACE_AND_ROUTE) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(3) \
	RUN_SCRIPT=$(CURDIR)/$(4) RUN_LOG_NAME_STEM=$(5) $(6) run

# Run an own script of the layout in the place-and-route tool, with 4 threads
run_script = $(PLACE_AND_ROUTE) -threads 4 -exit $(1)
