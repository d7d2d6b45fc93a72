# Function checks: reference model, bench, coverage and mutants at both levels

SIGNOFF_OUT = $(BUILD)/signoff

.PHONY: test model-test bench-group bench-top function-group function-top

# The test command of the README
test: model-test function-group function-top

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
.PHONY: scan-shift scan-shift-fails

scan-shift:
	python3 scripts/scan_shift.py --level msf_group --simulate "$(SCAN_SIMULATE)"
	python3 scripts/scan_shift.py --level msf_top --netlist $(TOP_RESULTS)/6_final.v --report $(TOP_REPORTS)/scan_chains.tsv \
		--work $(BUILD)/scan_shift/msf_top --simulate "$(SCAN_SIMULATE)"

scan-shift-fails:
	python3 tests/cases/cut_scan.py $(BUILD)/msf_group/results/ihp-sg13g2/msf_group/base/6_final.v \
		$(BUILD)/msf_group/reports/ihp-sg13g2/msf_group/base/scan_chains.tsv 1 $(BUILD)/scan_cut/msf_group.v
	python3 scripts/scan_shift.py --level msf_group --netlist $(BUILD)/scan_cut/msf_group.v --work $(BUILD)/scan_cut/sim \
		--simulate "$(SCAN_SIMULATE)"; \
		test $$? -eq 1
