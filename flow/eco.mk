# Release 1.5: the AHB port's power-up fix, as an ECO of release 1.4's routed top

ECO = $(BUILD)/eco
ECO_SOURCES = $(ECO)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_RESULTS = $(call results,$(TOP),msf_top,eco)
ECO_REPORTS = $(TOP)/reports/$(PLATFORM)/msf_top/eco
ECO_LOGS = $(TOP)/logs/$(PLATFORM)/msf_top/eco
ECO_SIGNOFF = $(SIGNOFF_OUT)/eco
ECO_SPARES = $(ECO)/spares
ECO_HANDOFF = $(BUILD)/handoff_eco

# The top's checks again on the ECO'd layout, with its own sign-off results and hand-off folder
ECO_TOP_VARS = TOP_VARIANT=eco SIGNOFF_OUT=$(ECO_SIGNOFF) SPARES=$(ECO_SPARES) HANDOFF=$(ECO_HANDOFF)

# Link the partition's sign-off results and spare report from make signoff, since the ECO leaves the partition alone
define eco_partition
mkdir -p $(ECO_SIGNOFF) $(ECO_SPARES)
ln -sfn $(abspath $(SIGNOFF_OUT))/msf_group $(ECO_SIGNOFF)/msf_group
ln -sf $(abspath $(SPARES))/msf_group_spares.csv $(ECO_SPARES)/msf_group_spares.csv
endef

# The checks of the RTL again on the patched copy, with the benches of the copy
ECO_RTL_VARS = RTL_DIR=$(ECO_SOURCES)/rtl XCHECK_DIR=$(ECO)/xcheck \
	XCHECK_BUSES="tied alone" XCHECK_BENCH=$(ECO_SOURCES)/tests/cases/reset_xcheck_tb.sv \
	AHB_POWER_UP_DIR=$(ECO)/ahb_power_up AHB_POWER_UP_BENCH=$(ECO_SOURCES)/tests/cases/ahb_power_up_tb.sv \
	EQUIV_DIR=$(shell readlink -f $(BUILD))/eco/equiv

.PHONY: eco-sources eco-synth eco-top model-test-eco bench-eco function-eco xcheck-rtl-eco xcheck-netlist-eco \
	ahb-power-up-eco ahb-power-up-eco-fails equiv-eco signoff-eco release-eco handoff-eco

# Patched copy of the RTL, bench, model and test cases
eco-sources: $(ECO_SOURCES)/.patched

# The list of patches, renewed only when it changes, so that a patch taken out of eco/ also renews the copy
$(ECO)/patches.txt: FORCE
	mkdir -p $(@D)
	new=$@.$$$$; echo $(ECO_PATCHES) >$$new; cmp -s $$new $@ || mv $$new $@; rm -f $$new

$(ECO_SOURCES)/.patched: $(shell find rtl tb model tests -type f ! -path '*/__pycache__/*') $(ECO_PATCHES) $(ECO)/patches.txt
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb model tests $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -s -p1 -d $(ECO_SOURCES) <$$patch || exit 1; \
	done
	ln -s $(CURDIR)/constraints $(ECO_SOURCES)/constraints
	touch $@

# Synthesis of the patched RTL as release 1.4's was, the reference of the ECO's equivalence
eco-synth: $(ECO)/synth.v

$(ECO)/synth.v: $(ECO_SOURCES)/.patched constraints/msf_top_func.sdc constraints/msf_top.sdc tools/synth.tcl
	cd $(ECO_SOURCES) && NUM_CORES=$(NUM_CORES) $(SYNTHESIS) $(CURDIR)/tools/synth.tcl msf_top $(abspath $@) \
		$(abspath $(ECO))/reports >$(abspath $(ECO))/synth.log 2>&1 || { tail -30 $(abspath $(ECO))/synth.log; exit 1; }
	grep -E "^(cells|registers|area|worst slack|total negative slack) " $(ECO)/synth.log

# The ECO on release 1.4's routed top, then the flow's final report and GDS
eco-top: $(ECO_RESULTS)/6_final.gds

ECO_SCRIPTS = flow/msf_top/eco.tcl flow/corner_rc.tcl flow/corner_scale.tcl flow/extract.tcl flow/via_resistance.tcl \
	flow/msf_top/trunk_routes.tcl $(TRUNK_TOOL_TCL) $(wildcard flow/spares/*.tcl)

$(ECO_RESULTS)/6_1_fill.odb: $(TOP_BASE)/6_final.gds $(ECO_SCRIPTS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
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

# Reset X-check of the patched RTL and of the ECO's netlist, on a bus with ahb_hready tied high and on one with
# this slave alone
xcheck-rtl-eco: $(ECO_SOURCES)/.patched
	$(MAKE) --no-print-directory $(ECO_RTL_VARS) xcheck-rtl-top

xcheck-netlist-eco: $(ECO_SOURCES)/.patched
	$(MAKE) --no-print-directory $(ECO_RTL_VARS) xcheck-netlist-top XCHECK_NETLIST_msf_top=$(ECO_RESULTS)/6_final.v \
		XCHECK_NETLIST_msf_group=$(GROUP_FINAL)/6_final.v

# AHB port power-up of the patched RTL, and the check's failing case planted in it
ahb-power-up-eco: $(ECO_SOURCES)/.patched
	$(MAKE) --no-print-directory $(ECO_RTL_VARS) ahb-power-up

ahb-power-up-eco-fails: $(ECO_SOURCES)/.patched
	$(MAKE) --no-print-directory $(ECO_RTL_VARS) ahb-power-up-fails

# Equivalence of the ECO's netlist, scan chains included, with the patched RTL
equiv-eco: $(ECO_SOURCES)/.patched
	$(MAKE) --no-print-directory $(ECO_RTL_VARS) equiv-top EQUIV_NETLIST_msf_top=$(ECO_RESULTS)/6_final.v \
		EQUIV_SCAN_msf_top=1

# Sign-off of the ECO'd top, then the top's own checks on it. The partition is release 1.4's, signed off by make
# signoff, whose results and spare report the checks share. Checks of the partition alone, and the failing cases
# of checks whose scripts the ECO leaves as they are, are not run again.
ECO_TOP_STEPS = spares-top spare-power hold-area-top current-top tap-report flat-timing scan-shift-top keepout-top \
	trunk-layers top-views handoff-views handoff-readback
ECO_RTL_STEPS = xcheck-rtl-eco xcheck-netlist-eco ahb-power-up-eco ahb-power-up-eco-fails equiv-eco

signoff-eco: eco-top $(ECO)/synth.v
	$(eco_partition)
	failed=""; \
	signoff run signoff/msf_top_eco.toml --record --out $(ECO_SIGNOFF)/msf_top || failed="$$failed signoff:msf_top_eco"; \
	for step in $(ECO_TOP_STEPS); do \
		$(MAKE) --no-print-directory $(ECO_TOP_VARS) $$step || failed="$$failed eco:$$step"; \
	done; \
	for step in $(ECO_RTL_STEPS); do \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff-eco: failed:$$failed"; exit 1; fi; \
	echo "make signoff-eco: the ECO'd top and every check passed"

release-eco:
	signoff run signoff/msf_top_eco.toml --release --out $(ECO_SIGNOFF)/msf_top.release

# Hand-off of both levels with the ECO'd top, after make signoff-eco, whose parasitics, tap reports and flat timing
# it takes
handoff-eco: eco-top
	$(eco_partition)
	$(MAKE) --no-print-directory $(ECO_TOP_VARS) top-views
	$(MAKE) --no-print-directory $(ECO_TOP_VARS) handoff-views
	$(MAKE) --no-print-directory $(ECO_TOP_VARS) handoff-readback
