# Equivalence of each level's last netlist with its RTL

.PHONY: equiv-group equiv-top equiv-group-fails equiv-top-fails

# Netlists to prove, set to the flow's final netlists once it writes them
EQUIV_NETLIST_msf_group ?= $(GROUP)/synth.v
EQUIV_NETLIST_msf_top ?= $(TOP)/synth.v

# Set to 1 for a netlist with stitched scan chains
EQUIV_SCAN_msf_group ?= 0
EQUIV_SCAN_msf_top ?= 0

EQUIV_BUDGET_S ?= 900
EQUIV_THREADS ?= 4

# Work in the resolved build folder, since the checker refuses paths through a link
EQUIV_DIR ?= $(shell readlink -f $(BUILD))/equiv

CELL_LIBERTY = $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
equiv_macros_msf_group = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
equiv_macros_msf_top = RM_IHPSG13_1P_512x32_c2_bm_bist
equiv_boxes_msf_top = msf_group

# Scan handling of each level, used where EQUIV_SCAN_<level> is 1
# The partition's scan_out carries its chains in every mode, so it is taken off both sides.
equiv_held_msf_group = scan_en
equiv_removed_msf_group = scan_out

# The top's scan_out is gated by test_mode, so with test_mode held low it stays compared
# against the reference's tied-low outputs.
equiv_held_msf_top = scan_en test_mode
equiv_removed_msf_top =

# Tie the partitions' scan_in pins low in the netlist copy, as they are in the RTL. With
# scan_en low at both levels these pins reach only the scan data inputs inside the
# partition, whose own proof holds scan_en low.
equiv_tied_msf_top = u_group[0-3]/scan_in

equiv_liberty = $(CELL_LIBERTY) $(foreach macro,$(equiv_macros_$(1)),$(SRAM_LIBERTY)/$(macro)_slow_1p08V_125C.lib)
equiv_scan = $(filter 1,$(EQUIV_SCAN_$(1)))

equiv_comma := ,
equiv_list = [$(subst ' ','$(equiv_comma) ',$(patsubst %,'%',$(strip $(1))))]
equiv_low = {$(subst 0 ,0$(equiv_comma) ,$(patsubst %,%: 0,$(strip $(1))))}

# Job file of one level
# The kit has no flip-flop with only a set pin, so a register that resets to 1 stores
# its complement, and the checker's pulse rule finds no partner for it. The rule is
# therefore off, and glitches on clock and reset nets go unchecked here.
# $(1) level
define equiv_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: $(call equiv_list,$(call equiv_liberty,$(1)))
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
control_rule: off
$(if $(call equiv_scan,$(1)),constants: $(call equiv_low,$(equiv_held_$(1))),)
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_BUDGET_S)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

# Write the reference, the netlist copy and the job into a work folder
# With scan, the level's scan ports are removed, held or tied as set above.
# $(1) level, $(2) work folder, $(3) netlist
define equiv_inputs
	rm -rf $(2)/in/*
	$(SYNTHESIS) ref --top $(1) $(addprefix --lib ,$(call equiv_liberty,$(1))) \
		$(addprefix --blackbox ,$(equiv_boxes_$(1))) \
		$(if $(call equiv_scan,$(1)),$(addprefix --remove-port ,$(equiv_removed_$(1)))) \
		-o $(2)/in/ref.v --findings $(2)/in/ref.findings \
		$(RTL_DIR)/msf_pkg.sv $(filter-out $(RTL_DIR)/msf_pkg.sv,$(RTL_FILES)) >$(2)/ref.log 2>&1 \
		|| { tail -20 $(2)/ref.log; exit 1; }
	cp $(3) $(2)/in/net.v
	$(if $(call equiv_scan,$(1)),$(if $(equiv_removed_$(1)),python3 scripts/remove_ports.py $(2)/in/net.v $(2)/in/net.v \
		--top $(1) $(addprefix --port ,$(equiv_removed_$(1)))))
	$(if $(call equiv_scan,$(1)),$(if $(equiv_tied_$(1)),python3 scripts/tie_pins.py $(2)/in/net.v $(2)/in/net.v \
		--top $(1) $(addprefix --pin ,$(patsubst %,'%',$(equiv_tied_$(1))))))
	$(file >$(2)/job.yaml,$(call equiv_job,$(1)))
endef

# Run the checker in the work folder and keep its exit status
# $(1) level, $(2) work folder
define equiv_run
	cd $(2) || exit 1; start=$$(date +%s); status=0; \
	$(EQUIVALENCE) --config job.yaml >run.log 2>&1 || status=$$?; \
	echo $$status >run.status; \
	grep -h "Verdict" run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'; \
	echo "equivalence: $(1) exit $$status in $$(( $$(date +%s) - start )) s, log $(2)/run.log"
endef

$(EQUIV_DIR)/%/in:
	mkdir -p $@

# Prove one level; only exit 0 passes, and an open proof (2) fails
# $(1) level, $(2) make target
define equiv_level
$(2): $(EQUIV_NETLIST_$(1)) | $(EQUIV_DIR)/$(1)/in
	$$(call equiv_inputs,$(1),$(EQUIV_DIR)/$(1),$(EQUIV_NETLIST_$(1)))
	$$(call equiv_run,$(1),$(EQUIV_DIR)/$(1))
	test "$$$$(cat $(EQUIV_DIR)/$(1)/run.status)" = 0
endef

# Show that the check fails on a copy of the netlist with one AND gate made an OR gate
# Only a proven difference (exit 1) counts, not an open or refused job.
# $(1) level, $(2) make target
define equiv_level_fails
$(2): $(EQUIV_NETLIST_$(1)) | $(EQUIV_DIR)/$(1)_bad/in
	sed '0,/^\( *\)sg13g2_and2_1 /s//\1sg13g2_or2_1 /' $(EQUIV_NETLIST_$(1)) >$(EQUIV_DIR)/$(1)_bad/changed.v
	! cmp -s $(EQUIV_NETLIST_$(1)) $(EQUIV_DIR)/$(1)_bad/changed.v
	diff $(EQUIV_NETLIST_$(1)) $(EQUIV_DIR)/$(1)_bad/changed.v || true
	$$(call equiv_inputs,$(1),$(EQUIV_DIR)/$(1)_bad,$(EQUIV_DIR)/$(1)_bad/changed.v)
	$$(call equiv_run,$(1),$(EQUIV_DIR)/$(1)_bad)
	test "$$$$(cat $(EQUIV_DIR)/$(1)_bad/run.status)" = 1
endef

$(eval $(call equiv_level,msf_group,equiv-group))
$(eval $(call equiv_level,msf_top,equiv-top))
$(eval $(call equiv_level_fails,msf_group,equiv-group-fails))
$(eval $(call equiv_level_fails,msf_top,equiv-top-fails))
