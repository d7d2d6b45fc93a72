# Port timing of a handed-off level

# One level, corner, mode and source a session. VIEW_FOLDER is the level's hand-off folder, with its netlist,
# Liberty, parasitics and constraints/; VIEW_SOURCE is liberty (the level's timing view alone) or routed (the final
# netlist with the corner's extracted parasitics). The top's routed netlist takes the partition's view of the same
# mode from VIEW_PARTITION. Rows go to VIEW_OUT as CSV.
set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set source $::env(VIEW_SOURCE)
set folder [file normalize $::env(VIEW_FOLDER)]
set out [file normalize $::env(VIEW_OUT)]
puts "view timing: $level $source, $mode mode at the $corner corner"

# Views of a mode: the functional ones keep the plain names
proc view_name {level mode corner} {
    expr {$mode eq "func" ? "${level}_$corner.lib" : "${level}_${mode}_$corner.lib"}
}

proc fail {message} {
    puts "view timing: FAIL $message"
    exit 1
}

proc need {path} {
    if {![file exists $path]} {
        fail "missing $path"
    }
    return $path
}

# Libraries of the corner
set views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cells sram_corner
read_liberty [need $::env(PLATFORM_DIR)/lib/$cells.lib]

# Ports of the level, from the head of its final netlist
set netlist [need $folder/$level.v]
set stream [open $netlist]
set declarations {}
set names {}
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^\s;]+)\s*;} $line -> direction range name]} {
        lappend declarations "  $direction $range $name;"
        lappend names $name
    } elseif {[llength $names] && ![regexp {^\s*$} $line]} {
        break
    }
}
close $stream
if {![llength $names]} {
    fail "no port declarations at the head of $netlist"
}

if {$source eq "liberty"} {
    # The view alone, in a shell that wires each port straight to the instance
    read_liberty [need $folder/[view_name $level $mode $corner]]
    set shell [file rootname $out].shell.v
    set stream [open $shell w]
    puts $stream "module ${level}_shell ([join $names {, }]);"
    puts $stream [join $declarations "\n"]
    puts $stream "  $level view ([join [lmap name $names {format {.%s(%s)} $name $name}] {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $shell
    link_design ${level}_shell
} elseif {$source eq "routed"} {
    # The final netlist with the macros' views of the corner, and for the top the partition's
    set srams [dict get {
        msf_group {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
        msf_top {RM_IHPSG13_1P_512x32_c2_bm_bist}
    } $level]
    foreach sram $srams {
        read_liberty [need $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib]
    }
    if {$level eq "msf_top"} {
        read_liberty [need $::env(VIEW_PARTITION)/[view_name msf_group $mode $corner]]
    }
    read_verilog $netlist
    link_design $level

    # Parasitics of the corner, before the constraints so that the port budgets see the clock's real arrivals
    set spef [glob -nocomplain $folder/*${corner}*.spef]
    if {[llength $spef] != 1} {
        fail "no single $corner parasitics file in $folder, found [llength $spef]"
    }
    read_spef [lindex $spef 0]
    puts "view timing: parasitics from [lindex $spef 0]"
} else {
    fail "VIEW_SOURCE must be liberty or routed, not $source"
}

# Constraints of the mode and corner, read from the hand-off folder as the chip team will, timed as after the tree.
# They must stand alone, so the session must not hold the sign-off command's procedures before or after.
proc standalone {when} {
    foreach name {at_mean_arrival mean_clock_arrival} {
        if {[info procs $name] ne "" || [info procs ::$name] ne ""} {
            fail "$name is defined $when reading the constraints, which must stand alone"
        }
    }
    if {[namespace exists ::clock_arrival]} {
        fail "the namespace clock_arrival exists $when reading the constraints, which must stand alone"
    }
}
set sdc [need $folder/constraints/${level}_${mode}_$corner.sdc]
set stream [open $sdc]
set text [read $stream]
close $stream
if {$source eq "liberty"} {
    # A view has no inner pins, and its figures count from its clock pin, so the reference is left out
    regsub -all -- {\s-reference_pin \[get_pins \{[^\}]+\}\]} $text "" text
    set sdc [file rootname $out].sdc
    set stream [open $sdc w]
    puts -nonewline $stream $text
    close $stream
}
standalone before
read_sdc $sdc
standalone after
set_propagated_clock [all_clocks]
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
set clock_ports [lmap pin [get_property $clock sources] {get_full_name $pin}]

# A number of the timer, or empty where no path is timed
proc time_of {object property} {
    set value [get_property $object $property]
    if {![string is double -strict $value] || abs($value) > 1e9} {
        return ""
    }
    return $value
}

proc extreme {function args} {
    set values [lsearch -all -inline -not $args ""]
    if {![llength $values]} {
        return ""
    }
    return [tcl::mathfunc::$function {*}$values]
}

proc number {value} {
    expr {$value eq "" ? "" : [format %.4f $value]}
}

# Clock to output (latest and earliest arrival at each output), and at each input the setup and hold it asks,
# counted from the clock edge at the clock pin: setup is the period less the latest arrival that still meets, and
# hold the earliest arrival that still meets
set stream [open $out w]
puts $stream "port,direction,clock_to_output_max_ns,clock_to_output_min_ns,input_setup_ns,input_hold_ns"
set rows 0
foreach entry [lsort -index 0 [lmap port [get_ports *] {list [get_full_name $port] $port}]] {
    lassign $entry name port
    if {$name in $clock_ports} {
        continue
    }
    set direction [get_property $port direction]
    if {$source eq "liberty" && [get_pins -quiet view/$name] eq ""} {
        puts $stream "$name,missing,,,,"
        continue
    }
    set latest [extreme max [time_of $port arrival_max_rise] [time_of $port arrival_max_fall]]
    set earliest [extreme min [time_of $port arrival_min_rise] [time_of $port arrival_min_fall]]
    if {$direction eq "output"} {
        puts $stream "$name,output,[number $latest],[number $earliest],,"
    } else {
        set setup_slack [time_of $port slack_max]
        set hold_slack [time_of $port slack_min]
        set setup [expr {$latest eq "" || $setup_slack eq "" ? "" : $period - ($latest + $setup_slack)}]
        set hold [expr {$earliest eq "" || $hold_slack eq "" ? "" : $earliest - $hold_slack}]
        puts $stream "$name,$direction,,,[number $setup],[number $hold]"
    }
    incr rows
}
close $stream
puts "view timing: $rows ports of $level written to $out"
exit 0
