# Sign-off of every level from the sources, and the hand-off views

HANDOFF = $(BUILD)/handoff

.PHONY: signoff release handoff top-views handoff-views handoff-readback check-lef-fails check-view-timing-fails \
	check-handoff-sdc-fails check-handoff-paths-fails

# Every level to GDS, the sign-off command on each, then the project's own checks. The whole sign-off runs hold
# the bench, coverage and mutants of the test command, so it is not run first. The partition is signed off before
# the top, whose LVS takes the partition as clean only from that run. Every check runs even when an earlier one
# fails, and the target fails at the end, naming them. The ECO of the top and its checks come last.
SIGNOFF_STEPS = checks-group spares-group spares-top hold-area-top current-top tap-report flat-timing scan-shift xcheck-rtl xcheck-netlist \
	top-views handoff-views handoff-readback check-utilization-fails check-leads-fails flat-timing-fails check-lef-fails \
	check-view-timing-fails check-handoff-sdc-fails check-handoff-paths-fails keepout-top check-keepout-fails \
	check-lef-opening-fails trunk-layers check-trunk-layers-fails check-spares-fails spare-power

signoff:
	$(MAKE) --no-print-directory abstract-group
	$(MAKE) --no-print-directory top-final
	failed=""; \
	signoff run signoff/msf_group.toml --record --out $(SIGNOFF_OUT)/msf_group || failed="$$failed signoff:msf_group"; \
	signoff run signoff/msf_top.toml --record --out $(SIGNOFF_OUT)/msf_top || failed="$$failed signoff:msf_top"; \
	for step in $(SIGNOFF_STEPS); do \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	$(MAKE) --no-print-directory equiv-group EQUIV_NETLIST_msf_group=$(GROUP_FINAL)/6_final.v EQUIV_SCAN_msf_group=1 \
		|| failed="$$failed equiv-group"; \
	$(MAKE) --no-print-directory equiv-top EQUIV_NETLIST_msf_top=$(TOP_RESULTS)/6_final.v EQUIV_SCAN_msf_top=1 \
		|| failed="$$failed equiv-top"; \
	$(MAKE) --no-print-directory signoff-eco || failed="$$failed signoff-eco"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level and every check passed"

# The release bars at both levels and on the ECO'd top, after make signoff, whose record they compare against;
# nothing may be open
release:
	signoff run signoff/msf_group.toml --release --out $(SIGNOFF_OUT)/msf_group.release
	signoff run signoff/msf_top.toml --release --out $(SIGNOFF_OUT)/msf_top.release
	$(MAKE) --no-print-directory release-eco

# GDS, LEF, Liberty views of every mode, netlist, SPEF and SDC of both levels, from the routed layouts and
# sign-off's extraction, with the partition's port budgets and the top's H-tree script, tap reports and flat timing,
# then read back from the hand-off folder. Each mode and corner has an SDC of its own that names the register whose
# clock arrival the port budgets count from, as sign-off chose it at that corner, so that the folder needs nothing
# of the sign-off command. Sign-off's parasitics, tap reports and flat timing come from make signoff, and the
# layouts are taken as they stand, so that the partition's ECO is not run again.
# Release 1.4's hand-off goes to build/handoff, and the ECO'd top's to build/handoff_eco.
handoff: $(GROUP_VIEWS) top-final
	$(MAKE) --no-print-directory top-views
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-readback
	$(MAKE) --no-print-directory handoff-eco

# Inputs of the hand-off, each with the target that makes it
GROUP_ABSTRACT = $(GROUP_FINAL)/msf_group.lef $(foreach corner,slow typ fast,$(GROUP_FINAL)/msf_group_$(corner).lib) \
	$(foreach mode,$(TEST_MODES),$(foreach corner,slow typ fast,$(GROUP_FINAL)/test_views/msf_group_$(mode)_$(corner).lib))
HANDOFF_INPUTS = \
	$(GROUP_FINAL)/6_final.gds=abstract-group $(GROUP_ABSTRACT:%=%=abstract-group) \
	$(TOP_RESULTS)/6_final.gds=top-final $(TOP_VIEWS:%=%=top-views) \
	$(foreach level,msf_group msf_top,$(foreach netlist,final.v final.pg.v,$(SIGNOFF_OUT)/$(level)/layout/$(netlist)=signoff)) \
	$(TOP_TAPS:%=%=tap-report) $(FLAT_REPORT)=flat-timing \
	$(SPARES)/msf_group_spares.csv=spares-group $(SPARES)/msf_top_spares.csv=spares-top
HANDOFF_CORNERS = slow typ fast
TEST_MODES = capture shift
HANDOFF_LOGS = $(HANDOFF)_logs

# Sessions in the timer that sign-off uses, where its choices and figures must be reproduced exactly
signoff_timer = openroad -no_init -no_splash -threads 4 -exit $(1)

# Hand-off constraints of one level, mode and corner, with the port reference that sign-off chooses at that corner
# $(1) hand-off folder, $(2) level, $(3) mode, $(4) corner
handoff_sdc = SDC_LEVEL=$(2) SDC_MODE=$(3) SDC_CORNER=$(4) SDC_FOLDER=$(1)/$(2) SDC_PARTITION=$(1)/msf_group \
	SDC_OUT=$(1)/$(2)/constraints/$(2)_$(3)_$(4).sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM) \
	$(call signoff_timer,scripts/handoff_sdc.tcl) >$(HANDOFF_LOGS)/sdc_$(2)_$(3)_$(4).log 2>&1 \
	&& tail -1 $(HANDOFF_LOGS)/sdc_$(2)_$(3)_$(4).log || { tail -3 $(HANDOFF_LOGS)/sdc_$(2)_$(3)_$(4).log; false; }

handoff-views:
	missing=0; \
	for entry in $(HANDOFF_INPUTS); do \
		test -f $${entry%=*} || { echo "handoff: missing $${entry%=*}, made by make $${entry#*=}"; missing=1; }; \
	done; \
	test -f flow/msf_top/htree.tcl || { echo "handoff: missing the H-tree script flow/msf_top/htree.tcl"; missing=1; }; \
	for view in $(GROUP_ABSTRACT); do \
		test ! -f $$view -o $$view -nt $(GROUP_FINAL)/6_final.odb \
			|| { echo "handoff: $$view is older than the routed partition, made by make abstract-group"; missing=1; }; \
	done; \
	for view in $(TOP_VIEWS); do \
		test ! -f $$view -o $$view -nt $(TOP_RESULTS)/6_final.odb \
			|| { echo "handoff: $$view is older than the routed top, made by make top-views"; missing=1; }; \
	done; \
	for level in msf_group msf_top; do \
		for corner in $(HANDOFF_CORNERS); do \
			set -- $(SIGNOFF_OUT)/$$level/parasitics/*$${corner}*.spef; \
			test $$# -eq 1 -a -f "$$1" || { echo "handoff: no single $$corner parasitics file of $$level in" \
				"$(SIGNOFF_OUT)/$$level/parasitics, made by make signoff"; missing=1; }; \
		done; \
	done; \
	test $$missing -eq 0

	rm -rf $(HANDOFF)/msf_group $(HANDOFF)/msf_top
	mkdir -p $(HANDOFF)/msf_group/constraints $(HANDOFF)/msf_top/constraints
	cp $(GROUP_FINAL)/6_final.gds $(HANDOFF)/msf_group/msf_group.gds
	cp $(SIGNOFF_OUT)/msf_group/layout/final.v $(HANDOFF)/msf_group/msf_group.v
	cp $(SIGNOFF_OUT)/msf_group/layout/final.pg.v $(HANDOFF)/msf_group/msf_group.pg.v
	cp $(GROUP_ABSTRACT) $(HANDOFF)/msf_group/
	python3 scripts/port_budgets.py --level msf_group --netlist $(GROUP_FINAL)/6_final.v \
		--output $(HANDOFF)/msf_group/msf_group_budgets.txt
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/msf_top/msf_top.gds
	cp $(SIGNOFF_OUT)/msf_top/layout/final.v $(HANDOFF)/msf_top/msf_top.v
	cp $(SIGNOFF_OUT)/msf_top/layout/final.pg.v $(HANDOFF)/msf_top/msf_top.pg.v
	cp $(TOP_VIEWS) $(HANDOFF)/msf_top/
	cp flow/msf_top/htree.tcl $(TOP_TAPS) $(FLAT_REPORT) $(HANDOFF)/msf_top/
	cp $(SPARES)/msf_group_spares.csv $(HANDOFF)/msf_group/
	cp $(SPARES)/msf_top_spares.csv $(HANDOFF)/msf_top/
	for level in msf_group msf_top; do \
		for corner in $(HANDOFF_CORNERS); do \
			cp $(SIGNOFF_OUT)/$$level/parasitics/*$${corner}*.spef $(HANDOFF)/$$level/ || exit 1; \
		done; \
	done

	rm -rf $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_LOGS)
	for level in msf_group msf_top; do \
		for mode in $(VIEW_MODES); do \
			for corner in $(HANDOFF_CORNERS); do \
				$(call handoff_sdc,$(HANDOFF),$${level},$${mode},$${corner}) || exit 1; \
			done; \
		done; \
	done
	ls -l $(HANDOFF)/msf_group $(HANDOFF)/msf_top $(HANDOFF)/msf_group/constraints $(HANDOFF)/msf_top/constraints

# Timing views and LEF of the routed top, made as the partition's are. The views are written again when the routed
# top is newer than any of them, by their time stamps alone, so that this target never rebuilds a layout.
TOP_VIEWS = $(TOP_RESULTS)/msf_top.lef $(foreach corner,slow typ fast,$(TOP_RESULTS)/msf_top_$(corner).lib) \
	$(foreach mode,$(TEST_MODES),$(foreach corner,slow typ fast,$(TOP_RESULTS)/test_views/msf_top_$(mode)_$(corner).lib))

top-views:
	test -f $(TOP_RESULTS)/6_final.odb || { echo "top-views: no routed top in $(TOP_RESULTS); run make top-final"; exit 1; }
	for view in $(TOP_VIEWS); do \
		[ $$view -nt $(TOP_RESULTS)/6_final.odb ] || rm -f $(TOP_VIEWS); \
	done
	$(MAKE) --no-print-directory $(TOP_RESULTS)/msf_top.lef
	ls -l $(TOP_VIEWS)

# The top's test-mode views are written against the partition's views of the same mode, so that the top's scan
# enable and reset reach the partitions' registers as they do on the chip. $$mode is the shell's loop variable.
TOP_TEST_PARTITION = PARTITION=$(dir $(TOP_PARTITION))test_views/msf_group_$$mode

$(TOP_RESULTS)/msf_top.lef:
	$(call level_abstract,$(TOP),msf_top,$(TOP_VARIANT),6_final,6_views,PARTITION=$(TOP_PARTITION) PARTITION_GDS=$(TOP_PARTITION_GDS),$(TOP_TEST_PARTITION))
	python3 scripts/open_monitor_site.py --lef $@ --def $(TOP_RESULTS)/6_final.def --keepout "$(MONITOR_KEEPOUT)" \
		--output $@ || { rm -f $@; exit 1; }


# Port timing of one level, corner, mode and source (liberty or routed) of a hand-off folder, as CSV
# $(1) hand-off folder, $(2) level, $(3) corner, $(4) mode, $(5) source, $(6) output folder
view_timing = VIEW_LEVEL=$(2) VIEW_CORNER=$(3) VIEW_MODE=$(4) VIEW_SOURCE=$(5) VIEW_FOLDER=$(abspath $(1))/$(2) \
	VIEW_PARTITION=$(abspath $(1))/msf_group VIEW_OUT=$(abspath $(6))/$(2)_$(3)_$(4)_$(5).csv \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM) \
	$(call run_script,scripts/view_timing.tcl) >$(6)/$(2)_$(3)_$(4)_$(5).log 2>&1 \
	|| { tail -3 $(6)/$(2)_$(3)_$(4)_$(5).log; false; }

# Read-back of the hand-off: each level's LEF against its routed DEF, each Liberty view against the routed block
# at the same corner and mode, with sign-off's parasitics of that corner and the handed-off constraints, the port
# paths under those constraints against sign-off's own report, and every file for paths of the build machine.
# Sign-off writes a typical extraction beside the slow and fast ones, and the typical views are compared against it.
READBACK = $(HANDOFF)/readback
VIEW_CORNERS = slow typ fast
VIEW_MODES = func capture shift

# A port's figure may differ by the hold uncertainty, 0.05 ns: a larger difference would move a hold check at the
# next level by more than its whole margin. Timed with the parasitics that they were written from, the views came
# within 0.041 ns of their routed blocks.
VIEW_TOLERANCE = 0.05

# The top's reset assertion is bounded by set_max_delay -ignore_clock_latency in func, while a Liberty arc counts
# from the clock at the block's pin, so the two differ by the clock latency of the reset synchronizer
VIEW_SKIPS = "msf_top:func:rst_n:input_setup=set_max_delay -ignore_clock_latency bounds it, a Liberty arc counts from the clock"

# Under the hand-off constraints, the slack at every endpoint of a port path must be sign-off's within 0.01 ns. A
# reference register other than sign-off's moves those slacks by the difference of the two clock arrivals, and at
# an input timed from the falling edge by that of the falling arrivals, which reached 0.02 ns between two registers
# whose rising arrivals were 0.1 ps apart. The paths are timed in sign-off's timer, since the place-and-route
# tool's timer takes an output delay's reference pin at its early arrival for setup and its late one for hold,
# which put the top's outputs 0.23 ns from sign-off at the slow corner.
PORT_TOLERANCE = 0.01

# Port path slack of one level, corner and mode of a hand-off folder
# $(1) hand-off folder, $(2) level, $(3) corner, $(4) mode, $(5) output folder
port_slack = PORT_LEVEL=$(2) PORT_CORNER=$(3) PORT_MODE=$(4) PORT_FOLDER=$(abspath $(1))/$(2) \
	PORT_PARTITION=$(abspath $(1))/msf_group PORT_OUT=$(abspath $(5))/$(2)_$(3)_$(4) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM) \
	$(call signoff_timer,scripts/port_slack.tcl) >$(5)/$(2)_$(3)_$(4).log 2>&1 \
	|| { tail -3 $(5)/$(2)_$(3)_$(4).log; false; }

# Absolute paths of the build machine, beside the roots of a file system that the check knows
HANDOFF_PATHS = $(CURDIR) $(abspath $(BUILD)) $(realpath $(BUILD)) $(PDK_ROOT) $(FLOW_HOME)

handoff-readback:
	rm -rf $(READBACK)
	mkdir -p $(READBACK)/ports
	failed=""; \
	python3 scripts/check_lef.py --level msf_group --lef $(HANDOFF)/msf_group/msf_group.lef --def $(GROUP_FINAL)/6_final.def \
		|| failed="$$failed lef:msf_group"; \
	python3 scripts/check_lef.py --level msf_top --lef $(HANDOFF)/msf_top/msf_top.lef --def $(TOP_RESULTS)/6_final.def \
		--keepout "$(MONITOR_KEEPOUT)" || failed="$$failed lef:msf_top"; \
	for level in msf_group msf_top; do \
		for corner in $(VIEW_CORNERS); do \
			for mode in $(VIEW_MODES); do \
				for source in liberty routed; do \
					$(call view_timing,$(HANDOFF),$${level},$${corner},$${mode},$${source},$(READBACK)) \
						|| failed="$$failed timing:$$level:$$corner:$$mode:$$source"; \
				done; \
				$(call port_slack,$(HANDOFF),$${level},$${corner},$${mode},$(READBACK)/ports) \
					|| failed="$$failed ports:$$level:$$corner:$$mode"; \
			done; \
			grep -h "^view timing: parasitics" $(READBACK)/$${level}_$${corner}_func_routed.log; \
		done; \
	done; \
	python3 scripts/compare_view_timing.py $(READBACK) --tolerance $(VIEW_TOLERANCE) --corners "$(VIEW_CORNERS)" \
		--modes "$(VIEW_MODES)" --judge "$(VIEW_MODES)" --skip $(VIEW_SKIPS) --table $(READBACK)/view_timing.csv \
		>$(READBACK)/view_timing.txt || failed="$$failed view-timing"; \
	cat $(READBACK)/view_timing.txt; \
	python3 scripts/compare_port_slack.py $(READBACK)/ports --signoff $(SIGNOFF_OUT) --corners "$(VIEW_CORNERS)" \
		--modes "$(VIEW_MODES)" --tolerance $(PORT_TOLERANCE) --table $(READBACK)/port_slack.csv \
		>$(READBACK)/port_slack.txt || failed="$$failed port-slack"; \
	cat $(READBACK)/port_slack.txt; \
	python3 scripts/check_handoff_paths.py $(HANDOFF)/msf_group $(HANDOFF)/msf_top $(addprefix --prefix ,$(HANDOFF_PATHS)) \
		|| failed="$$failed paths"; \
	python3 scripts/check_spares.py --level msf_group --def $(GROUP_FINAL)/6_final.def $(addprefix --lef ,$(GROUP_LEFS)) \
		--inserted $(GROUP_SPARES_INSERTED) --report $(HANDOFF)/msf_group/msf_group_spares.csv --reach $(SPARE_REACH) \
		--tie-loads $(SPARE_TIE_LOADS) --used flow/spares/used.txt || failed="$$failed spares:msf_group"; \
	python3 scripts/check_spares.py --level msf_top --def $(TOP_RESULTS)/6_final.def $(addprefix --lef ,$(TOP_LEFS)) \
		--inserted $(TOP_SPARES_INSERTED) --report $(HANDOFF)/msf_top/msf_top_spares.csv --reach $(SPARE_REACH) \
		--tie-loads $(SPARE_TIE_LOADS) --used flow/spares/used.txt || failed="$$failed spares:msf_top"; \
	if [ -n "$$failed" ]; then echo "handoff readback: failed:$$failed"; exit 1; fi; \
	echo "handoff readback: every view read back"

# The LEF check must fail on the partition's LEF with band_data[0] moved by 2 um, and on one without obstructions
# on TopMetal1, and for those reasons
LEF_CASE = $(BUILD)/broken_lef

check-lef-fails:
	mkdir -p $(LEF_CASE)
	python3 tests/cases/broken_lef.py $(GROUP_FINAL)/msf_group.lef $(LEF_CASE)/moved_pin.lef --move-pin "band_data[0]" 2
	python3 scripts/check_lef.py --level msf_group --lef $(LEF_CASE)/moved_pin.lef --def $(GROUP_FINAL)/6_final.def \
		>$(LEF_CASE)/moved_pin.txt; \
		status=$$?; cat $(LEF_CASE)/moved_pin.txt; \
		test $$status -eq 1 && grep -q "pin band_data\[0\] differs" $(LEF_CASE)/moved_pin.txt
	python3 tests/cases/broken_lef.py $(GROUP_FINAL)/msf_group.lef $(LEF_CASE)/open_layer.lef --drop-obstruction TopMetal1
	python3 scripts/check_lef.py --level msf_group --lef $(LEF_CASE)/open_layer.lef --def $(GROUP_FINAL)/6_final.def \
		>$(LEF_CASE)/open_layer.txt; \
		status=$$?; cat $(LEF_CASE)/open_layer.txt; \
		test $$status -eq 1 && grep -q "routing layer TopMetal1 has no obstruction" $(LEF_CASE)/open_layer.txt

# The view check must pass on the partition's slow view against the parasitics that the view was written from,
# with the hand-off constraints, and fail on a copy whose clock-to-output tables of fwd_data[0] are half as long
# again, naming that port
VIEW_CASE = $(BUILD)/scaled_arc
VIEW_CASE_SPEF ?= $(GROUP_FINAL)/6_views_slow.spef

check-view-timing-fails:
	rm -rf $(VIEW_CASE)
	for case in views scaled; do \
		mkdir -p $(VIEW_CASE)/$$case/msf_group $(VIEW_CASE)/$$case/timing; \
		cp -r $(HANDOFF)/msf_group/constraints $(VIEW_CASE)/$$case/msf_group/; \
		ln -s $(abspath $(GROUP_FINAL))/6_final.v $(VIEW_CASE)/$$case/msf_group/msf_group.v; \
		ln -s $(abspath $(VIEW_CASE_SPEF)) $(VIEW_CASE)/$$case/msf_group/written_slow.spef; \
	done
	cp $(GROUP_FINAL)/msf_group_slow.lib $(VIEW_CASE)/views/msf_group/
	python3 tests/cases/scaled_arc.py $(GROUP_FINAL)/msf_group_slow.lib "fwd_data[0]" 1.5 \
		$(VIEW_CASE)/scaled/msf_group/msf_group_slow.lib
	$(call view_timing,$(VIEW_CASE)/views,msf_group,slow,func,routed,$(VIEW_CASE)/views/timing)
	cp $(VIEW_CASE)/views/timing/msf_group_slow_func_routed.csv $(VIEW_CASE)/scaled/timing/
	for case in views scaled; do \
		$(call view_timing,$(VIEW_CASE)/$${case},msf_group,slow,func,liberty,$(VIEW_CASE)/$${case}/timing) || exit 1; \
	done
	python3 scripts/compare_view_timing.py $(VIEW_CASE)/views/timing --levels msf_group --corners slow --modes func \
		--tolerance $(VIEW_TOLERANCE)
	python3 scripts/compare_view_timing.py $(VIEW_CASE)/scaled/timing --levels msf_group --corners slow --modes func \
		--tolerance $(VIEW_TOLERANCE) >$(VIEW_CASE)/scaled.txt; \
		status=$$?; cat $(VIEW_CASE)/scaled.txt; \
		test $$status -eq 1 && grep -q "fwd_data\[0\]: clock to output" $(VIEW_CASE)/scaled.txt

# The port slack check must fail on the top's slow functional constraints naming a register whose clock arrives
# 0.02 ns after sign-off's reference, naming the reference and the ports, and a read-back session must refuse
# constraints that load the sign-off command's procedures
SDC_CASE = $(BUILD)/other_reference

check-handoff-sdc-fails:
	rm -rf $(SDC_CASE)
	mkdir -p $(SDC_CASE)/moved/msf_top/constraints $(SDC_CASE)/moved/ports $(SDC_CASE)/helper/timing
	for file in $(HANDOFF)/msf_top/*; do \
		test -d $$file || ln -s $$(readlink -f $$file) $(SDC_CASE)/moved/msf_top/ || exit 1; \
	done
	ln -s $(abspath $(HANDOFF))/msf_group $(SDC_CASE)/moved/msf_group
	python3 tests/cases/other_reference.py $(HANDOFF)/msf_top/constraints/msf_top_func_slow.sdc \
		$(SIGNOFF_OUT)/msf_top/timing/func/slow_*/sta.tsv 0.02 $(SDC_CASE)/moved/msf_top/constraints/msf_top_func_slow.sdc
	$(call port_slack,$(SDC_CASE)/moved,msf_top,slow,func,$(SDC_CASE)/moved/ports)
	python3 scripts/compare_port_slack.py $(SDC_CASE)/moved/ports --signoff $(SIGNOFF_OUT) --levels msf_top --corners slow \
		--modes func --tolerance $(PORT_TOLERANCE) >$(SDC_CASE)/moved.txt; \
		status=$$?; cat $(SDC_CASE)/moved.txt; \
		test $$status -eq 1 && grep -q "msf_top slow func: reference .* arrives at" $(SDC_CASE)/moved.txt \
			&& grep -Eq "msf_top slow func: [a-z_]+\[[0-9]+\]: (setup|hold) slack" $(SDC_CASE)/moved.txt
	python3 tests/cases/planted_path.py $(HANDOFF)/msf_group $(SDC_CASE)/helper/msf_group \
		--sdc constraints/msf_group_func_slow.sdc --helper /opt/signoff/sdc.tcl --lef msf_group.lef --origin $(abspath $(GROUP_FINAL))
	$(call view_timing,$(SDC_CASE)/helper,msf_group,slow,func,routed,$(SDC_CASE)/helper/timing); \
		status=$$?; \
		test $$status -ne 0 && grep -q "FAIL at_mean_arrival is defined after reading the constraints" \
			$(SDC_CASE)/helper/timing/msf_group_slow_func_routed.log

# The path check must fail on the partition's hand-off with constraints that source the sign-off helper by its
# absolute path, and a LEF that names the routed partition's database, naming both
PATH_CASE = $(BUILD)/planted_path

check-handoff-paths-fails:
	rm -rf $(PATH_CASE)
	python3 tests/cases/planted_path.py $(HANDOFF)/msf_group $(PATH_CASE)/msf_group --sdc constraints/msf_group_func_slow.sdc \
		--helper /opt/signoff/sdc.tcl --lef msf_group.lef --origin $(abspath $(GROUP_FINAL))/6_final.odb
	python3 scripts/check_handoff_paths.py $(PATH_CASE)/msf_group $(addprefix --prefix ,$(HANDOFF_PATHS)) \
		>$(PATH_CASE)/report.txt; \
		status=$$?; cat $(PATH_CASE)/report.txt; \
		test $$status -eq 1 && grep -q "msf_group_func_slow.sdc, line [0-9]*: /opt/signoff/sdc.tcl" $(PATH_CASE)/report.txt \
			&& grep -q "msf_group.lef, line [0-9]*: $(abspath $(GROUP_FINAL))/6_final.odb" $(PATH_CASE)/report.txt
