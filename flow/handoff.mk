# Sign-off of every level from the sources, and the hand-off views

HANDOFF = $(BUILD)/handoff

.PHONY: signoff release handoff top-views handoff-views handoff-readback check-lef-fails check-view-timing-fails

# Every level to GDS, the sign-off command on each, then the project's own checks. The whole sign-off runs hold
# the bench, coverage and mutants of the test command, so it is not run first. The partition is signed off before
# the top, whose LVS takes the partition as clean only from that run. Every check runs even when an earlier one
# fails, and the target fails at the end, naming them.
SIGNOFF_STEPS = checks-group hold-area-top current-top tap-report flat-timing scan-shift xcheck-rtl xcheck-netlist \
	top-views handoff-views handoff-readback check-utilization-fails check-leads-fails flat-timing-fails check-lef-fails \
	check-view-timing-fails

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
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level and every check passed"

# The release bars at both levels, after make signoff, whose record they compare against; nothing may be open
release:
	signoff run signoff/msf_group.toml --release --out $(SIGNOFF_OUT)/msf_group.release
	signoff run signoff/msf_top.toml --release --out $(SIGNOFF_OUT)/msf_top.release

# GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, from the routed layouts and sign-off's extraction, with
# the partition's port budgets and the top's H-tree script, tap reports and flat timing, then read back from the
# hand-off folder. Sign-off's parasitics, tap reports and flat timing come from make signoff, and the layouts are
# taken as they stand, so that the partition's ECO is not run again.
handoff: $(GROUP_VIEWS) top-final
	$(MAKE) --no-print-directory top-views
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-readback

# Inputs of the hand-off, each with the target that makes it
GROUP_ABSTRACT = $(GROUP_FINAL)/msf_group.lef $(foreach corner,slow typ fast,$(GROUP_FINAL)/msf_group_$(corner).lib)
HANDOFF_INPUTS = \
	$(GROUP_FINAL)/6_final.gds=abstract-group $(GROUP_ABSTRACT:%=%=abstract-group) \
	$(TOP_RESULTS)/6_final.gds=top-final $(TOP_VIEWS:%=%=top-views) \
	$(foreach level,msf_group msf_top,$(foreach netlist,final.v final.pg.v,$(SIGNOFF_OUT)/$(level)/layout/$(netlist)=signoff)) \
	$(TOP_TAPS:%=%=tap-report) $(FLAT_REPORT)=flat-timing
HANDOFF_CORNERS = slow typ fast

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
	cp constraints/msf_group*.sdc $(HANDOFF)/msf_group/constraints/
	python3 scripts/port_budgets.py --level msf_group --netlist $(GROUP_FINAL)/6_final.v \
		--output $(HANDOFF)/msf_group/msf_group_budgets.txt
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/msf_top/msf_top.gds
	cp $(SIGNOFF_OUT)/msf_top/layout/final.v $(HANDOFF)/msf_top/msf_top.v
	cp $(SIGNOFF_OUT)/msf_top/layout/final.pg.v $(HANDOFF)/msf_top/msf_top.pg.v
	cp $(TOP_VIEWS) $(HANDOFF)/msf_top/
	cp constraints/msf_top*.sdc $(HANDOFF)/msf_top/constraints/
	cp flow/msf_top/htree.tcl $(TOP_TAPS) $(FLAT_REPORT) $(HANDOFF)/msf_top/
	for level in msf_group msf_top; do \
		for corner in $(HANDOFF_CORNERS); do \
			cp $(SIGNOFF_OUT)/$$level/parasitics/*$${corner}*.spef $(HANDOFF)/$$level/ || exit 1; \
		done; \
	done
	ls -l $(HANDOFF)/msf_group $(HANDOFF)/msf_top

# Timing views and LEF of the routed top, made as the partition's are. The views are written again when the routed
# top is newer than any of them, by their time stamps alone, so that this target never rebuilds a layout.
TOP_VIEWS = $(TOP_RESULTS)/msf_top.lef $(foreach corner,slow typ fast,$(TOP_RESULTS)/msf_top_$(corner).lib)

top-views:
	test -f $(TOP_RESULTS)/6_final.odb || { echo "top-views: no routed top in $(TOP_RESULTS); run make top-final"; exit 1; }
	for view in $(TOP_VIEWS); do \
		[ $$view -nt $(TOP_RESULTS)/6_final.odb ] || rm -f $(TOP_VIEWS); \
	done
	$(MAKE) --no-print-directory $(TOP_RESULTS)/msf_top.lef
	ls -l $(TOP_VIEWS)

$(TOP_RESULTS)/msf_top.lef:
	$(call level_abstract,$(TOP),msf_top,base,6_final,6_views,PARTITION=$(TOP_PARTITION) PARTITION_GDS=$(TOP_PARTITION_GDS))


# Port timing of one level, corner, mode and source (liberty or routed) of a hand-off folder, as CSV
# $(1) hand-off folder, $(2) level, $(3) corner, $(4) mode, $(5) source, $(6) output folder
view_timing = VIEW_LEVEL=$(2) VIEW_CORNER=$(3) VIEW_MODE=$(4) VIEW_SOURCE=$(5) VIEW_FOLDER=$(abspath $(1))/$(2) \
	VIEW_PARTITION=$(abspath $(1))/msf_group VIEW_OUT=$(abspath $(6))/$(2)_$(3)_$(4)_$(5).csv \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM) \
	$(call run_script,scripts/view_timing.tcl) >$(6)/$(2)_$(3)_$(4)_$(5).log 2>&1 \
	|| { tail -3 $(6)/$(2)_$(3)_$(4)_$(5).log; false; }

# Read-back of the hand-off: each level's LEF against its routed DEF, and each Liberty view against the routed block
# at the same corner, with sign-off's parasitics of that corner and the handed-off constraints. Sign-off writes a
# typical extraction beside the slow and fast ones without timing it, and the typical views are compared against
# it. Every mode is timed, but only func is judged, since the views are written in that mode and lack the test
# paths (scan enable, the top's scan outputs).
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

handoff-readback:
	rm -rf $(READBACK)
	mkdir -p $(READBACK)
	failed=""; \
	python3 scripts/check_lef.py --level msf_group --lef $(HANDOFF)/msf_group/msf_group.lef --def $(GROUP_FINAL)/6_final.def \
		|| failed="$$failed lef:msf_group"; \
	python3 scripts/check_lef.py --level msf_top --lef $(HANDOFF)/msf_top/msf_top.lef --def $(TOP_RESULTS)/6_final.def \
		|| failed="$$failed lef:msf_top"; \
	for level in msf_group msf_top; do \
		for corner in $(VIEW_CORNERS); do \
			for mode in $(VIEW_MODES); do \
				for source in liberty routed; do \
					$(call view_timing,$(HANDOFF),$${level},$${corner},$${mode},$${source},$(READBACK)) \
						|| failed="$$failed timing:$$level:$$corner:$$mode:$$source"; \
				done; \
			done; \
			grep -h "^view timing: parasitics" $(READBACK)/$${level}_$${corner}_func_routed.log; \
		done; \
	done; \
	python3 scripts/compare_view_timing.py $(READBACK) --tolerance $(VIEW_TOLERANCE) --corners "$(VIEW_CORNERS)" \
		--modes "$(VIEW_MODES)" --judge func --skip $(VIEW_SKIPS) --table $(READBACK)/view_timing.csv \
		>$(READBACK)/view_timing.txt || failed="$$failed view-timing"; \
	cat $(READBACK)/view_timing.txt; \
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
# and fail on a copy whose clock-to-output tables of fwd_data[0] are half as long again, naming that port
VIEW_CASE = $(BUILD)/scaled_arc
VIEW_CASE_SPEF ?= $(GROUP_FINAL)/6_views_slow.spef

check-view-timing-fails:
	rm -rf $(VIEW_CASE)
	for case in views scaled; do \
		mkdir -p $(VIEW_CASE)/$$case/msf_group $(VIEW_CASE)/$$case/timing; \
		cp -r constraints $(VIEW_CASE)/$$case/msf_group/; \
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
