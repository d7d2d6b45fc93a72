# Function checks: reference model, bench, coverage and mutants at both levels

SIGNOFF_OUT = $(BUILD)/signoff

.PHONY: test model-test bench-group bench-top function-group function-top

# The test command of the README, with the ECO's patched copy (flow/eco.mk)
test: model-test function-group function-top scan-traffic-small model-test-eco function-eco ahb-power-up-eco

model-test:
	python3 model/msf_model.py --selftest

bench-group:
	signoff run signoff/msf_group.toml --only lock,design,bench --out $(SIGNOFF_OUT)/msf_group.bench

bench-top:
	signoff run signoff/msf_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/msf_top.bench

function-group:
	signoff run signoff/msf_group.toml --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/msf_group.function

function-top:
	signoff run signoff/msf_top.toml --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/msf_top.function

# Scan shift through every chain of the final netlists, and its failing case
.PHONY: scan-shift scan-shift-group scan-shift-top scan-shift-fails

scan-shift: scan-shift-group scan-shift-top

scan-shift-group:
	python3 scripts/scan_shift.py --level msf_group --simulate "$(SCAN_SIMULATE)"

scan-shift-top:
	python3 scripts/scan_shift.py --level msf_top --netlist $(TOP_RESULTS)/6_final.v --report $(TOP_REPORTS)/scan_chains.tsv \
		--work $(BUILD)/scan_shift/$(TOP_WORK_NAME) --simulate "$(SCAN_SIMULATE)"

scan-shift-fails:
	python3 tests/cases/cut_scan.py $(BUILD)/msf_group/results/ihp-sg13g2/msf_group/base/6_final.v \
		$(BUILD)/msf_group/reports/ihp-sg13g2/msf_group/base/scan_chains.tsv 1 $(BUILD)/scan_cut/msf_group.v
	python3 scripts/scan_shift.py --level msf_group --netlist $(BUILD)/scan_cut/msf_group.v --work $(BUILD)/scan_cut/sim \
		--simulate "$(SCAN_SIMULATE)"; \
		test $$? -eq 1

# Scan shift entered with cells in flight, on a copy of the RTL at the smallest
# concentrator; the sign-off benches run it at the planned size
.PHONY: scan-traffic-small

SMALL_CONC = 4
SCAN_SMALL = $(BUILD)/scan_conc$(SMALL_CONC)
SCAN_SMALL_SOURCE = rtl
SCAN_SMALL_RTL = $(addprefix $(SCAN_SMALL)/rtl/,$(filter-out msf_pkg.sv,$(notdir $(wildcard $(SCAN_SMALL_SOURCE)/*.sv))))
KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_SMALL_MODELS = tb/msf_upset_pkg.sv tb/msf_table_sram.sv \
	$(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v

scan-traffic-small:
	rm -rf $(SCAN_SMALL)
	mkdir -p $(SCAN_SMALL)/rtl
	cp $(SCAN_SMALL_SOURCE)/*.sv $(SCAN_SMALL)/rtl/
	sed -i 's/\(localparam int CONC_OUTPUTS = \)[0-9]*;/\1$(SMALL_CONC);/' $(SCAN_SMALL)/rtl/msf_pkg.sv
	grep -q "localparam int CONC_OUTPUTS = $(SMALL_CONC);" $(SCAN_SMALL)/rtl/msf_pkg.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
		--x-initial unique --x-assign unique -j 4 --Mdir $(SCAN_SMALL)/obj --top-module msf_tb -o bench -Itb \
		$(SCAN_SMALL)/rtl/msf_pkg.sv $(SCAN_SMALL_MODELS) $(SCAN_SMALL_RTL) \
		tb/msf_tb.sv >$(SCAN_SMALL)/build.log 2>&1 || (tail -20 $(SCAN_SMALL)/build.log; exit 1)
	$(SCAN_SMALL)/obj/bench +test=scan_traffic +period_ns=8 2>&1 | tee $(SCAN_SMALL)/scan_traffic.log
	grep -q "^BENCH PASS" $(SCAN_SMALL)/scan_traffic.log
