# Wire capacitance of the flow's corners

# Give the estimates sign-off's spread, so that hold repair at the fast corner
# and slew repair at the slow corner see the wires as sign-off will
source flow/corner_scale.tcl

proc ::corner_rc_apply {} {
    set file [open $::env(PLATFORM_DIR)/setRC.tcl]
    set lines [split [read $file] "\n"]
    close $file
    set layers 0
    foreach line $lines {
        if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line \
                 -> layer resistance capacitance]} {
            foreach {corner factor} $::corner_rc_scale {
                set_layer_rc -layer $layer -resistance $resistance \
                    -capacitance [expr {$capacitance * $factor}] -corner $corner
            }
            incr layers
        } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line \
                       -> kind resistance capacitance]} {
            foreach {corner factor} $::corner_rc_scale {
                set_wire_rc $kind -resistance $resistance -capacitance [expr {$capacitance * $factor}] -corner $corner
            }
        }
    }
    if {$layers == 0} {
        error "corner_rc: no layer values found in the platform's setRC.tcl"
    }
    puts "corner_rc: $layers layers scaled by [join [lmap {corner factor} $::corner_rc_scale {format {%s %.2f} $corner $factor}] {, }]"
}

::corner_rc_apply
