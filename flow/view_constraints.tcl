# Constraints of a test mode for the timing views

# Write the mode's constraints as the timer holds them after the tree, with
# propagated clocks, as the final stage writes the functional ones. Each corner
# reads the parasitics that its view will be written from.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stem $::env(RESULTS_DIR)/$::env(VIEW_SOURCE)
set mode $::env(VIEW_MODE)
read_db $stem.odb
foreach corner $::env(CORNERS) {
    read_spef -corner $corner ${stem}_$corner.spef
}

# Read the mode's constraints as after the tree
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_NAME)_$mode.sdc
set_propagated_clock [all_clocks]

write_sdc ${stem}_$mode.sdc
puts "view constraints: $mode mode of $::env(DESIGN_NAME) written to [file tail $stem]_$mode.sdc"
