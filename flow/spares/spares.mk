# Spare cells of both levels: the report of each routed level's spare cells, found by query of its database, and
# the check of their ties, loads, clock, reset and scan connections, places and reach, with its failing case

include flow/spares/cells.mk

SPARES = $(BUILD)/spares
GROUP_SPARES_INSERTED = $(GROUP)/reports/$(PLATFORM)/msf_group/base/spares_inserted.csv
TOP_SPARES_INSERTED = $(TOP)/reports/$(PLATFORM)/msf_top/base/spares_inserted.csv
TOP_LEFS = $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(TOP_PARTITION).lef

.PHONY: spares-group spares-top check-spares-fails

# $(1) level, $(2) routed database, $(3) routed DEF, $(4) insertion list, $(5) LEF files
spare_check = mkdir -p $(SPARES) && \
	SPARE_DB=$(2) SPARE_REPORT=$(SPARES)/$(1)_spares.csv $(call run_script,scripts/spare_report.tcl) \
		>$(SPARES)/$(1)_report.log 2>&1 && grep "^spare report" $(SPARES)/$(1)_report.log \
		|| { tail -5 $(SPARES)/$(1)_report.log; false; } && \
	python3 scripts/check_spares.py --level $(1) --def $(3) $(addprefix --lef ,$(5)) --inserted $(4) \
		--report $(SPARES)/$(1)_spares.csv --reach $(SPARE_REACH) --tie-loads $(SPARE_TIE_LOADS) \
		--used flow/spares/used.txt

spares-group:
	$(call spare_check,msf_group,$(GROUP_FINAL)/6_final.odb,$(GROUP_FINAL)/6_final.def,$(GROUP_SPARES_INSERTED),$(GROUP_LEFS))

spares-top:
	$(call spare_check,msf_top,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.def,$(TOP_SPARES_INSERTED),$(TOP_LEFS))

# The check must fail on a copy of the routed partition in which one spare gate's input is moved from its tie cell
# onto a working net, a working cell's input onto that gate's open output, the gate is mirrored and a spare
# register's reset is moved onto the working net, naming all four
SPARE_CASE = $(BUILD)/spare_misuse

check-spares-fails: spares-group
	mkdir -p $(SPARE_CASE)
	python3 tests/cases/spare_misuse.py $(GROUP_FINAL)/6_final.def $(SPARE_CASE)/misuse.def >$(SPARE_CASE)/case.txt
	cat $(SPARE_CASE)/case.txt
	python3 scripts/check_spares.py --level msf_group --def $(SPARE_CASE)/misuse.def $(addprefix --lef ,$(GROUP_LEFS)) \
		--inserted $(GROUP_SPARES_INSERTED) --report $(SPARES)/msf_group_spares.csv --reach $(SPARE_REACH) \
		--tie-loads $(SPARE_TIE_LOADS) --used flow/spares/used.txt >$(SPARE_CASE)/check.txt; \
		status=$$?; cat $(SPARE_CASE)/check.txt; test $$status -eq 1
	sed -n 's/^expect: //p' $(SPARE_CASE)/case.txt >$(SPARE_CASE)/expected.txt
	test $$(wc -l <$(SPARE_CASE)/expected.txt) -eq 5
	while read -r line; do grep -qE "$$line" $(SPARE_CASE)/check.txt || { echo "missing: $$line"; exit 1; }; done \
		<$(SPARE_CASE)/expected.txt

# The spare cells' share of each level's power at the typical corner, on sign-off's typical parasitics
TYP_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_TYP = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(1)_c2_bm_bist_typ_1p20V_25C.lib

# $(1) level, $(2) routed database, $(3) Liberty files
spare_power = set -- $(SIGNOFF_OUT)/$(1)/parasitics/*typ*.spef; \
	test $$\# -eq 1 -a -f "$$1" || { echo "spare power: no single typical parasitics file of $(1), made by make signoff"; exit 1; }; \
	SPARE_DB=$(2) SPARE_SPEF=$$1 SPARE_SDC=constraints/$(1)_func.sdc SPARE_LIBS="$(3)" \
		$(call run_script,scripts/spare_power.tcl) >$(SPARES)/$(1)_power.log 2>&1; \
	status=$$?; grep "^spare power" $(SPARES)/$(1)_power.log || tail -5 $(SPARES)/$(1)_power.log; exit $$status

.PHONY: spare-power
spare-power:
	mkdir -p $(SPARES)
	$(call spare_power,msf_group,$(GROUP_FINAL)/6_final.odb,$(TYP_LIBS) $(call SRAM_TYP,256x64) $(call SRAM_TYP,256x32))
	$(call spare_power,msf_top,$(TOP_RESULTS)/6_final.odb,$(TYP_LIBS) $(call SRAM_TYP,512x32) $(TOP_PARTITION)_typ.lib)
