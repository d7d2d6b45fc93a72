# Port path slack of a handed-off level

# One level, corner and mode a session, in the timer that sign-off uses, on the level's hand-off folder
# PORT_FOLDER (final netlist, sign-off's parasitics and constraints/) with the partition's functional view from
# PORT_PARTITION, as sign-off times the top in every mode. Writes PORT_OUT_ends.csv and PORT_OUT_reference.csv.
set level $::env(PORT_LEVEL)
set corner $::env(PORT_CORNER)
set mode $::env(PORT_MODE)
set folder [file normalize $::env(PORT_FOLDER)]
set out [file normalize $::env(PORT_OUT)]
set started [clock seconds]
puts "port slack: $level, $mode mode at the $corner corner"

proc fail {message} {
    puts "port slack: FAIL $message"
    exit 1
}

proc need {path} {
    if {![file exists $path]} {
        fail "missing $path"
    }
    return $path
}

# Libraries and LEF masters of the corner
set views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cells sram_corner
read_liberty [need $::env(PLATFORM_DIR)/lib/$cells.lib]
read_lef [need $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
read_lef [need $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef]
set srams [dict get {
    msf_group {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
    msf_top {RM_IHPSG13_1P_512x32_c2_bm_bist}
} $level]
foreach sram $srams {
    read_liberty [need $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib]
    read_lef [need $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram.lef]
}
if {$level eq "msf_top"} {
    read_liberty [need $::env(PORT_PARTITION)/msf_group_$corner.lib]
    read_lef [need $::env(PORT_PARTITION)/msf_group.lef]
}

# Routed level with the corner's parasitics
read_verilog [need $folder/$level.v]
link_design $level
set spef [glob -nocomplain $folder/*${corner}*.spef]
if {[llength $spef] != 1} {
    fail "no single $corner parasitics file in $folder, found [llength $spef]"
}
read_spef [lindex $spef 0]

# Hand-off constraints of the mode and corner, in a session without the sign-off command's procedures
proc standalone {when} {
    foreach name {at_mean_arrival mean_clock_arrival} {
        if {[info procs ::$name] ne ""} {
            fail "$name is defined $when reading the constraints, which must stand alone"
        }
    }
    if {[namespace exists ::clock_arrival]} {
        fail "the namespace clock_arrival exists $when reading the constraints, which must stand alone"
    }
}
set sdc [need $folder/constraints/${level}_${mode}_$corner.sdc]
standalone before
read_sdc $sdc
standalone after
set_propagated_clock [all_clocks]

# Worst path to every endpoint from an input, and to every output
set stream [open ${out}_ends.csv w]
puts $stream "pin,setup_slack_ns,hold_slack_ns"
set slacks {}
foreach {side column} {max 0 min 1} {
    foreach group [list [list -from [all_inputs]] [list -to [all_outputs]]] {
        set ends [find_timing_paths -path_delay $side {*}$group -group_path_count 1000000 -endpoint_path_count 1]
        foreach end $ends {
            set name [get_full_name [get_property $end endpoint]]
            set slack [get_property $end slack]
            set key [list $name $column]
            if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
                dict set slacks $key $slack
            }
        }
    }
}
set pins [lsort -unique [lmap key [dict keys $slacks] {lindex $key 0}]]
foreach name $pins {
    set row [list $name]
    foreach column {0 1} {
        lappend row [expr {[dict exists $slacks [list $name $column]] ? [format %.4f [dict get $slacks [list $name $column]]] : ""}]
    }
    puts $stream [join $row ,]
}
close $stream

# Clock arrival at the reference register, midway between early and late as sign-off counts it
set stream [open $sdc]
set text [read $stream]
close $stream
set stream [open ${out}_reference.csv w]
puts $stream "pin,arrival_ns"
foreach name [lsort -unique [lmap {match pin} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {set pin}]] {
    set pin [get_pins $name]
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    puts $stream "$name,[format %.4f $arrival]"
    puts "port slack: reference $name, clock arrival [format %.4f $arrival] ns"
}
close $stream
puts "port slack: [llength $pins] endpoints of port paths written to [file tail $out]_ends.csv in [expr {[clock seconds] - $started}] s"
exit 0
