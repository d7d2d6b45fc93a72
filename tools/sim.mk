# Four-state reset check of each level

.PHONY: xcheck-rtl xcheck-netlist xcheck-rtl-group xcheck-rtl-top xcheck-netlist-group xcheck-netlist-top \
	xcheck-rtl-fails

# Netlists to check, set to the flow's final netlists once it writes them
XCHECK_NETLIST_msf_group ?= $(GROUP)/synth.v
XCHECK_NETLIST_msf_top ?= $(TOP)/synth.v

XCHECK_DIR = $(BUILD)/xcheck

# Scan shift simulation, which scripts/scan_shift.py runs with its generated bench and models appended
SCAN_SIMULATE = $(SIMULATOR) sim --top scan_shift_tb
XCHECK_BENCH = tests/cases/reset_xcheck_tb.sv
XCHECK_SEED ?= 1

# Kit models: cells for the clock gates and the netlists, SRAMs in their functional form
KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
XCHECK_MODELS = -DFUNCTIONAL \
	$(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v

XCHECK_RTL = rtl/msf_pkg.sv $(filter-out rtl/msf_pkg.sv,$(RTL_FILES))
xcheck_define_msf_top = -DXCHECK_TOP

# Run the reset check on one level; the bench exits 1 on an unknown output
# $(1) level, $(2) run name, $(3) design files and options
xcheck = ( $(SIMULATOR) sim $(xcheck_define_$(1)) $(XCHECK_MODELS) $(3) $(XCHECK_BENCH) \
		--top reset_xcheck_tb --seed $(XCHECK_SEED) >$(XCHECK_DIR)/$(2).log 2>&1; \
	status=$$?; grep "^reset_xcheck\|ERROR" $(XCHECK_DIR)/$(2).log | head -40; \
	echo "reset check: $(2) exit $$status, log $(XCHECK_DIR)/$(2).log"; exit $$status )

$(XCHECK_DIR):
	mkdir -p $@

xcheck-rtl: xcheck-rtl-group xcheck-rtl-top
xcheck-netlist: xcheck-netlist-group xcheck-netlist-top

xcheck-rtl-group: | $(XCHECK_DIR)
	$(call xcheck,msf_group,msf_group_rtl,$(XCHECK_RTL))

xcheck-rtl-top: | $(XCHECK_DIR)
	$(call xcheck,msf_top,msf_top_rtl,$(XCHECK_RTL))

xcheck-netlist-group: $(XCHECK_NETLIST_msf_group) | $(XCHECK_DIR)
	$(call xcheck,msf_group,msf_group_netlist,-nospecify $(XCHECK_NETLIST_msf_group))

# The top's netlist holds the partition as a box, so the partition's netlist fills it
xcheck-netlist-top: $(XCHECK_NETLIST_msf_top) $(XCHECK_NETLIST_msf_group) | $(XCHECK_DIR)
	$(call xcheck,msf_top,msf_top_netlist,-nospecify $(XCHECK_NETLIST_msf_top) $(XCHECK_NETLIST_msf_group))

# Show that the check fails on a copy of the egress whose word counter keeps no reset
XCHECK_BAD = $(XCHECK_DIR)/no_counter_reset

xcheck-rtl-fails: | $(XCHECK_DIR)
	mkdir -p $(XCHECK_BAD)
	sed '0,/^\( *\)left <= .0;/s//\1left <= left;/' rtl/msf_egress.sv >$(XCHECK_BAD)/msf_egress.sv
	! cmp -s rtl/msf_egress.sv $(XCHECK_BAD)/msf_egress.sv
	diff rtl/msf_egress.sv $(XCHECK_BAD)/msf_egress.sv || true
	! $(call xcheck,msf_group,msf_group_no_counter_reset,$(filter-out rtl/msf_egress.sv,$(XCHECK_RTL)) $(XCHECK_BAD)/msf_egress.sv)
	grep -q "reset_xcheck: FAIL" $(XCHECK_DIR)/msf_group_no_counter_reset.log
