# Extraction of a routed level in OpenROAD

# Used for the top's branch delays and hold repair on the routes and for each level's timing views. The layout
# comes as DEF, and the cut layers get the technology LEF's resistance.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
source flow/via_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
