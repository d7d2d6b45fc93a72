# Parasitics of a routed level for its timing views

# Extract in OpenROAD from the layout as DEF, with the technology LEF's via
# resistance, as sign-off does. The typical view takes the extraction as it is,
# and the slow and fast views take copies with sign-off's capacitance spread.
source flow/corner_scale.tcl
set stem $::env(RESULTS_DIR)/$::env(VIEW_SOURCE)
read_db $stem.odb
write_def ${stem}_extract.def
set ::env(EXTRACT_DEF) ${stem}_extract.def
set ::env(EXTRACT_SPEF) ${stem}_typ.spef
set log [exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit flow/extract.tcl 2>@1]
puts [join [lrange [split $log "\n"] end-2 end] "\n"]
file delete ${stem}_extract.def

# Scale the capacitance unit of each corner's copy
set stream [open ${stem}_typ.spef]
set text [read $stream]
close $stream
foreach {corner factor} $::corner_rc_scale {
    if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $factor PF\n" scaled]} {
        error "view parasitics: ${stem}_typ.spef has no capacitance unit of 1 PF to scale"
    }
    set stream [open ${stem}_$corner.spef w]
    puts -nonewline $stream $scaled
    close $stream
}
puts "view parasitics: [file tail $stem] extracted; typ as extracted, [join [lmap {corner factor} $::corner_rc_scale {format {%s with %.2f of its capacitance} $corner $factor}] {, }]"
