# Four-state reset check of each level, and the AHB port's power-up

.PHONY: xcheck-rtl xcheck-netlist xcheck-rtl-group xcheck-rtl-top xcheck-netlist-group xcheck-netlist-top \
	xcheck-rtl-fails ahb-power-up ahb-power-up-fails

# Netlists to check, set to the flow's final netlists once it writes them
XCHECK_NETLIST_msf_group ?= $(GROUP)/synth.v
XCHECK_NETLIST_msf_top ?= $(TOP)/synth.v

XCHECK_DIR ?= $(BUILD)/xcheck

# Scan shift simulation, which scripts/scan_shift.py runs with its generated bench and models appended
SCAN_SIMULATE = $(SIMULATOR) sim --top scan_shift_tb
XCHECK_BENCH = tests/cases/reset_xcheck_tb.sv
XCHECK_SEED ?= 1
SIM_THREADS ?= 4

# Kit models: cells for the clock gates and the netlists, SRAMs in their functional form
KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
XCHECK_MODELS = -DFUNCTIONAL \
	$(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v

# RTL from a folder, rtl/ unless a patched copy is given, with the package first
RTL_DIR ?= rtl
SIM_RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
XCHECK_RTL = $(RTL_DIR)/msf_pkg.sv $(filter-out $(RTL_DIR)/msf_pkg.sv,$(SIM_RTL_FILES))
xcheck_define_msf_top = -DXCHECK_TOP

# Buses of the top's check: ahb_hready tied high, or taken from ahb_hreadyout as on a bus with this slave alone
XCHECK_BUSES ?= tied
xcheck_bus_tied =
xcheck_bus_alone = -DXCHECK_BUS_ALONE

# Run the reset check on one level; the bench exits 1 on an unknown output, and a log without its PASS line fails
# $(1) level, $(2) run name, $(3) design files and options
xcheck = ( $(SIMULATOR) sim --threads $(SIM_THREADS) $(xcheck_define_$(1)) $(XCHECK_MODELS) $(3) $(XCHECK_BENCH) \
		--top reset_xcheck_tb --seed $(XCHECK_SEED) >$(XCHECK_DIR)/$(2).log 2>&1; \
	status=$$?; grep -q "^reset_xcheck: PASS" $(XCHECK_DIR)/$(2).log || status=1; \
	grep "^reset_xcheck\|ERROR" $(XCHECK_DIR)/$(2).log | head -40; \
	echo "reset check: $(2) exit $$status, log $(XCHECK_DIR)/$(2).log"; exit $$status )

# Run the top's check once a bus of XCHECK_BUSES, every bus even after a failure
# $(1) run name, $(2) design files and options
xcheck_top = failed=""; \
	$(if $(strip $(XCHECK_BUSES)),,echo "reset check: XCHECK_BUSES is empty"; exit 1;) \
	for bus in $(XCHECK_BUSES); do \
		case $$bus in tied|alone) ;; *) echo "reset check: no bus $$bus, only tied and alone"; exit 1;; esac; \
	done; \
	$(foreach bus,$(XCHECK_BUSES),echo "reset check: $(1), bus $(bus)"; \
		$(call xcheck,msf_top,$(1)_$(bus),$(xcheck_bus_$(bus)) $(2)) || failed="$$failed $(bus)";) \
	if [ -n "$$failed" ]; then echo "reset check: $(1) FAIL on bus$$failed"; exit 1; fi; \
	echo "reset check: $(1) PASS on bus $(XCHECK_BUSES)"

$(XCHECK_DIR):
	mkdir -p $@

xcheck-rtl: xcheck-rtl-group xcheck-rtl-top
xcheck-netlist: xcheck-netlist-group xcheck-netlist-top

xcheck-rtl-group: | $(XCHECK_DIR)
	$(call xcheck,msf_group,msf_group_rtl,$(XCHECK_RTL))

xcheck-rtl-top: | $(XCHECK_DIR)
	@$(call xcheck_top,msf_top_rtl,$(XCHECK_RTL))

xcheck-netlist-group: $(XCHECK_NETLIST_msf_group) | $(XCHECK_DIR)
	$(call xcheck,msf_group,msf_group_netlist,-nospecify $(XCHECK_NETLIST_msf_group))

# The top's netlist holds the partition as a box, so the partition's netlist fills it
xcheck-netlist-top: $(XCHECK_NETLIST_msf_top) $(XCHECK_NETLIST_msf_group) | $(XCHECK_DIR)
	@$(call xcheck_top,msf_top_netlist,-nospecify $(XCHECK_NETLIST_msf_top) $(XCHECK_NETLIST_msf_group))

# Show that the check fails on a copy of the egress whose word counter keeps no reset
XCHECK_BAD = $(XCHECK_DIR)/no_counter_reset

xcheck-rtl-fails: | $(XCHECK_DIR)
	mkdir -p $(XCHECK_BAD)
	sed '0,/^\( *\)left <= .0;/s//\1left <= left;/' $(RTL_DIR)/msf_egress.sv >$(XCHECK_BAD)/msf_egress.sv
	! cmp -s $(RTL_DIR)/msf_egress.sv $(XCHECK_BAD)/msf_egress.sv
	diff $(RTL_DIR)/msf_egress.sv $(XCHECK_BAD)/msf_egress.sv || true
	! $(call xcheck,msf_group,msf_group_no_counter_reset,$(filter-out $(RTL_DIR)/msf_egress.sv,$(XCHECK_RTL)) $(XCHECK_BAD)/msf_egress.sv)
	grep -q "reset_xcheck: FAIL" $(XCHECK_DIR)/msf_group_no_counter_reset.log

# AHB port power-up from every state of its registers without reset, on a bus with this slave alone
AHB_POWER_UP_DIR ?= $(BUILD)/ahb_power_up
AHB_POWER_UP_BENCH = tests/cases/ahb_power_up_tb.sv

# $(1) run name, $(2) design files
# The ERROR response's first-cycle register, where the port has one, starts from either value too
ahb_power_up_define = $(if $(shell grep -l error_first $(RTL_DIR)/msf_ahb_port.sv 2>/dev/null),-DAHB_ERROR_FIRST)
ahb_power_up = ( $(SIMULATOR) sim --threads $(SIM_THREADS) $(ahb_power_up_define) $(XCHECK_MODELS) $(2) $(AHB_POWER_UP_BENCH) \
		--top ahb_power_up_tb --seed $(XCHECK_SEED) >$(AHB_POWER_UP_DIR)/$(1).log 2>&1; \
	status=$$?; grep -q "^ahb_power_up: PASS" $(AHB_POWER_UP_DIR)/$(1).log || status=1; \
	grep "^ahb_power_up\|ERROR" $(AHB_POWER_UP_DIR)/$(1).log | head -60; \
	echo "power-up check: $(1) exit $$status, log $(AHB_POWER_UP_DIR)/$(1).log"; exit $$status )

$(AHB_POWER_UP_DIR):
	mkdir -p $@

ahb-power-up: | $(AHB_POWER_UP_DIR)
	@echo "power-up check: RTL from $(RTL_DIR)"
	@$(call ahb_power_up,msf_top_rtl,$(XCHECK_RTL))

# Show that the check fails on a copy of the port that keeps its capture through the reset and answers it only
# after the release, as release 1.4 did: the capture's clear and the ERROR in reset both go.
AHB_POWER_UP_BAD = $(AHB_POWER_UP_DIR)/capture_held

ahb-power-up-fails: | $(AHB_POWER_UP_DIR)
	mkdir -p $(AHB_POWER_UP_BAD)
	sed -e 's/end else if (~capture_ok) begin/end else if (1'"'"'b0) begin/' \
		-e 's/assign error_start = waiting \& refused \& ~error_first;/assign error_start = waiting \& refused \& ~error_first \& rst_sync_n;/' \
		$(RTL_DIR)/msf_ahb_port.sv >$(AHB_POWER_UP_BAD)/msf_ahb_port.sv
	diff $(RTL_DIR)/msf_ahb_port.sv $(AHB_POWER_UP_BAD)/msf_ahb_port.sv || true
	@changed=$$(diff $(RTL_DIR)/msf_ahb_port.sv $(AHB_POWER_UP_BAD)/msf_ahb_port.sv | grep -c '^>'); \
	if [ "$$changed" -ne 2 ]; then \
		echo "power-up check: $(RTL_DIR)/msf_ahb_port.sv has $$changed of the 2 lines to change, no fault planted"; exit 1; \
	fi
	@! $(call ahb_power_up,msf_top_capture_held,$(filter-out $(RTL_DIR)/msf_ahb_port.sv,$(XCHECK_RTL)) \
		$(AHB_POWER_UP_BAD)/msf_ahb_port.sv)
	@grep -q "ahb_power_up: FAIL" $(AHB_POWER_UP_DIR)/msf_top_capture_held.log
	@echo "power-up check: fails on the planted fault, as it must"
