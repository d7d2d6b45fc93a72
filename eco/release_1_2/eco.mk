# Release 1.2: the table check, as an ECO of release 1.1's routed top

ECO = $(BUILD)/eco
ECO_SOURCES = $(ECO)/src
ECO_PATCHES = eco/rtl.patch eco/bench.patch eco/model.patch
ECO_RESULTS = $(call results,$(TOP),msf_top,eco)
ECO_REPORTS = $(TOP)/reports/$(PLATFORM)/msf_top/eco
ECO_SIGNOFF = $(SIGNOFF_OUT)/eco
ECO_HANDOFF = $(BUILD)/handoff_eco

# The checks of the top again on the ECO's layout, sign-off and patched RTL
eco_checks = $(MAKE) --no-print-directory TOP_VARIANT=eco SIGNOFF_OUT=$(ECO_SIGNOFF) HANDOFF=$(ECO_HANDOFF)
eco_rtl_checks = $(MAKE) --no-print-directory RTL_DIR=$(ECO_SOURCES)/rtl XCHECK_DIR=$(ECO)/xcheck EQUIV_DIR=$(shell readlink -f $(BUILD))/eco/equiv

.PHONY: eco-sources eco-synth eco-top model-test-eco function-eco bench-eco signoff-eco release-eco handoff-eco

# Patched copy of the RTL, the bench and the model
eco-sources: $(ECO_SOURCES)/.patched

$(ECO_SOURCES)/.patched: $(wildcard rtl/*.sv) tb/msf_tb.sv model/msf_model.py $(ECO_PATCHES)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb model $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCES) <$$patch || exit 1; done
	ln -s $(CURDIR)/constraints $(ECO_SOURCES)/constraints
	touch $@

# Synthesis of the patched RTL as release 1.1's was, the reference of the ECO's equivalence
eco-synth: $(ECO)/synth.v

$(ECO)/synth.v: $(ECO_SOURCES)/.patched constraints/msf_top_func.sdc constraints/msf_top.sdc tools/synth.tcl
	cd $(ECO_SOURCES) && NUM_CORES=$(NUM_CORES) $(SYNTHESIS) $(CURDIR)/tools/synth.tcl msf_top $(abspath $@) \
		$(abspath $(ECO))/reports >$(abspath $(ECO))/synth.log 2>&1 || { tail -30 $(ECO)/synth.log; exit 1; }
	grep -E "^(cells|registers|area|worst slack) " $(ECO)/synth.log

# The ECO on release 1.1's routed top, then the flow's final report and GDS
eco-top: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_1_fill.odb: $(TOP_BASE)/6_final.gds flow/msf_top/eco.tcl flow/msf_top/trunk_routes.tcl flow/corner_rc.tcl \
	flow/corner_scale.tcl flow/extract.tcl flow/via_resistance.tcl tools/trunk_layers.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(TOP)/logs/$(PLATFORM)/msf_top/eco
	$(call top_script,flow/msf_top/eco.tcl,eco,FLOW_VARIANT=eco TRUNK_TOOL_TCL=$(TRUNK_TOOL_TCL))

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(call top_stage,FLOW_VARIANT=eco do-6_report do-gds)

# Function checks of the patched copy: the model's self-test, and the bench, coverage and mutants
model-test-eco: $(ECO_SOURCES)/.patched
	python3 $(ECO_SOURCES)/model/msf_model.py --selftest

bench-eco: $(ECO_SOURCES)/.patched
	signoff run signoff/msf_top_eco.toml --only lock,design,bench --out $(SIGNOFF_OUT)/msf_top_eco.bench

function-eco: $(ECO_SOURCES)/.patched
	signoff run signoff/msf_top_eco.toml --only lock,design,bench,coverage,mutants -j 4 \
		--out $(SIGNOFF_OUT)/msf_top_eco.function

# Sign-off of the ECO'd top, then every own check of the top on it. The partition is release 1.1's, signed off
# by make signoff, whose results the checks share.
ECO_TOP_STEPS = hold-area-top current-top tap-report flat-timing scan-shift top-views handoff-views handoff-readback \
	keepout-top trunk-layers

signoff-eco: eco-top $(ECO)/synth.v
	mkdir -p $(ECO_SIGNOFF)
	ln -sfn $(abspath $(SIGNOFF_OUT))/msf_group $(ECO_SIGNOFF)/msf_group
	failed=""; \
	signoff run signoff/msf_top_eco.toml --record --out $(ECO_SIGNOFF)/msf_top || failed="$$failed signoff:msf_top_eco"; \
	for step in $(ECO_TOP_STEPS); do \
		$(eco_checks) $$step || failed="$$failed eco:$$step"; \
	done; \
	$(eco_rtl_checks) xcheck-rtl-top || failed="$$failed eco:xcheck-rtl-top"; \
	$(eco_rtl_checks) xcheck-netlist-top XCHECK_NETLIST_msf_top=$(ECO_RESULTS)/6_final.v \
		XCHECK_NETLIST_msf_group=$(GROUP_FINAL)/6_final.v || failed="$$failed eco:xcheck-netlist-top"; \
	$(eco_rtl_checks) equiv-top EQUIV_NETLIST_msf_top=$(ECO_RESULTS)/6_final.v EQUIV_SCAN_msf_top=1 \
		|| failed="$$failed eco:equiv-top"; \
	if [ -n "$$failed" ]; then echo "make signoff-eco: failed:$$failed"; exit 1; fi; \
	echo "make signoff-eco: the ECO'd top and every check passed"

release-eco:
	signoff run signoff/msf_top_eco.toml --release --out $(ECO_SIGNOFF)/msf_top.release

handoff-eco: eco-top
	$(eco_checks) top-views handoff-views handoff-readback
