# Monitor site: the keep-out on the routed top and its opening in the top's LEF

MONITOR_CASE = $(BUILD)/monitor_site
KEEPOUT_DB ?= $(TOP_RESULTS)/6_final.odb
MONITOR_DEF ?= $(TOP_RESULTS)/6_final.def
MONITOR_LEF ?= $(TOP_RESULTS)/msf_top.lef

.PHONY: keepout-top check-keepout-fails check-lef-opening-fails

# Nothing in the keep-out of the routed top but the supply's TopMetal2 straps
keepout-top:
	KEEPOUT_DB=$(KEEPOUT_DB) $(call run_script,scripts/check_keepout.tcl)

# The keep-out check must fail on a copy of the routed top with a Metal3 wire of a signal net drawn into the square,
# naming that net
check-keepout-fails:
	mkdir -p $(MONITOR_CASE)
	CASE_DB=$(KEEPOUT_DB) CASE_OUT=$(MONITOR_CASE)/keepout_wire.odb $(call run_script,tests/cases/keepout_wire.tcl) \
		>$(MONITOR_CASE)/keepout_wire.log 2>&1 || { tail -3 $(MONITOR_CASE)/keepout_wire.log; exit 1; }
	grep "^keepout wire:" $(MONITOR_CASE)/keepout_wire.log
	net=$$(sed -n 's/^keepout wire: net \([^,]*\),.*/\1/p' $(MONITOR_CASE)/keepout_wire.log); \
		KEEPOUT_DB=$(MONITOR_CASE)/keepout_wire.odb $(call run_script,scripts/check_keepout.tcl) \
		>$(MONITOR_CASE)/keepout_wire.txt 2>&1; \
		status=$$?; grep "^keepout: [^ ]" $(MONITOR_CASE)/keepout_wire.txt; \
		test -n "$$net" -a $$status -eq 1 && \
		grep -qF "keepout: FAIL wires of 1 net on Metal3 ($$net)" $(MONITOR_CASE)/keepout_wire.txt

# The LEF check must pass on the top's LEF with the site opened, and fail on copies with a Metal3 obstruction over
# part of the site, with the opening 20 um wider on each side onto routed metal, and with the straps' obstructions
# dropped, each for that reason
check-lef-opening-fails:
	mkdir -p $(MONITOR_CASE)
	python3 scripts/open_monitor_site.py --lef $(MONITOR_LEF) --def $(MONITOR_DEF) --keepout "$(MONITOR_KEEPOUT)" \
		--output $(MONITOR_CASE)/opened.lef
	python3 scripts/check_lef.py --level msf_top --lef $(MONITOR_CASE)/opened.lef --def $(MONITOR_DEF) \
		--keepout "$(MONITOR_KEEPOUT)"
	python3 tests/cases/broken_lef.py $(MONITOR_CASE)/opened.lef $(MONITOR_CASE)/covered_site.lef \
		--keepout "$(MONITOR_KEEPOUT)" --cover-keepout Metal3
	python3 scripts/check_lef.py --level msf_top --lef $(MONITOR_CASE)/covered_site.lef --def $(MONITOR_DEF) \
		--keepout "$(MONITOR_KEEPOUT)" >$(MONITOR_CASE)/covered_site.txt; \
		status=$$?; cat $(MONITOR_CASE)/covered_site.txt; \
		test $$status -eq 1 && grep -q "obstruction on Metal3 covers .* of the monitor site" $(MONITOR_CASE)/covered_site.txt
	python3 tests/cases/broken_lef.py $(MONITOR_CASE)/opened.lef $(MONITOR_CASE)/wide_opening.lef \
		--keepout "$(MONITOR_KEEPOUT)" --widen-opening 20
	python3 scripts/check_lef.py --level msf_top --lef $(MONITOR_CASE)/wide_opening.lef --def $(MONITOR_DEF) \
		--keepout "$(MONITOR_KEEPOUT)" >$(MONITOR_CASE)/wide_opening.txt; \
		status=$$?; cat $(MONITOR_CASE)/wide_opening.txt; \
		test $$status -eq 1 && grep -q "routed metal on Metal2 outside the monitor site is not obstructed" \
			$(MONITOR_CASE)/wide_opening.txt
	python3 tests/cases/broken_lef.py $(MONITOR_CASE)/opened.lef $(MONITOR_CASE)/bare_straps.lef \
		--keepout "$(MONITOR_KEEPOUT)" --uncover-straps
	python3 scripts/check_lef.py --level msf_top --lef $(MONITOR_CASE)/bare_straps.lef --def $(MONITOR_DEF) \
		--keepout "$(MONITOR_KEEPOUT)" >$(MONITOR_CASE)/bare_straps.txt; \
		status=$$?; cat $(MONITOR_CASE)/bare_straps.txt; \
		test $$status -eq 1 && grep -q "routed metal on TopMetal2 inside the monitor site is not obstructed" \
			$(MONITOR_CASE)/bare_straps.txt
