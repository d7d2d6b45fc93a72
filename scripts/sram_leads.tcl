# SRAM clock leads

# Run from the project root, with one corner in the session or both:
#   CORNER=slow|fast|both DB=final.odb SDC=constraints/msf_group_func.sdc [SPEF=final.spef] CSV=leads.csv \
#       PLACE_AND_ROUTE -exit scripts/sram_leads.tcl
# A macro's lead is the mean clock arrival at the registers that drive and
# capture it, less the arrival at its clock pin: late rising arrivals at the
# slow corner, early ones at the fast corner. Every session reads the arrivals
# twice, from the pin properties as the post-tree step does, and from
# report_arrival for the one corner.
set corner_names [dict create slow slow fast fast both {slow fast}]
if {![dict exists $corner_names $::env(CORNER)]} {
    error "sram leads: CORNER must be slow, fast or both, not $::env(CORNER)"
}
if {![info exists ::env(CSV)] || $::env(CSV) eq ""} {
    error "sram leads: CSV names no output file"
}
set corners [dict get $corner_names $::env(CORNER)]
set session [expr {[llength $corners] > 1 ? "two" : "one"}]
set suffixes {slow {1p08V_125C 1p08V_125C} fast {1p32V_m40C 1p32V_m55C}}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Load the design with the views of each corner
puts "sram leads: reading $::env(DB) with the $corners corner(s)"
read_db $::env(DB)
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set masters [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]]
if {$session eq "two"} {
    define_corners {*}$corners
}
foreach corner $corners {
    set scene_option [expr {$session eq "two" ? [list -corner $corner] : {}}]
    lassign [dict get $suffixes $corner] cell_suffix sram_suffix
    read_liberty {*}$scene_option $platform/lib/sg13g2_stdcell_${corner}_${cell_suffix}.lib
    foreach master $masters {
        read_liberty {*}$scene_option $sram_views/${master}_${corner}_${sram_suffix}.lib
    }
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Parasitics from extraction when given, else from the placement
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    puts "sram leads: parasitics from $::env(SPEF)"
    read_spef $::env(SPEF)
} else {
    puts "sram leads: parasitics estimated from the placement"
    estimate_parasitics -placement
}

# Take the neighbour search and the mean from the post-tree step itself, so
# that both count exactly the same registers
set stream [open flow/msf_group/cts_post.tcl]
set command ""
foreach line [split [read $stream] \n] {
    append command $line \n
    if {![info complete $command]} {
        continue
    }
    if {[regexp {^\s*proc\s+(across|registers_around|mean_arrival)\s} $command]} {
        eval $command
    }
    set command ""
}
close $stream
foreach name {across registers_around mean_arrival} {
    if {[info procs $name] eq ""} {
        error "sram leads: no proc $name in flow/msf_group/cts_post.tcl"
    }
}

# Return the rising arrival at a pin from report_arrival, the latest at the
# slow corner or the earliest at the fast one, over every clock edge
proc reported_arrival {pin corner scene_option} {
    with_output_to_variable text [list report_arrival {*}$scene_option -digits 6 $pin]
    set values {}
    foreach {entry early late} [regexp -all -inline {\) r (\S+):(\S+)} $text] {
        set value [expr {$corner eq "slow" ? $late : $early}]
        if {$value ne "---"} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        error "sram leads: no rising clock arrival at [get_full_name $pin] at the $corner corner"
    }
    if {$corner eq "slow"} {
        return [tcl::mathfunc::max {*}$values]
    }
    return [tcl::mathfunc::min {*}$values]
}

proc reported_mean {pins corner scene_option} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [reported_arrival $pin $corner $scene_option]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Read every lead both ways at each corner of the session
set csv [open $::env(CSV) w]
puts $csv "macro,corner,session,reading,neighbours,mean_ns,pin_ns,lead_ns"
foreach macro $macros {
    set name [$macro getName]
    set clock_pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock"]
    if {[llength $clock_pin] != 1} {
        error "sram leads: $name has [llength $clock_pin] clocked pins, not one"
    }

    # Find the registers that drive the macro's inputs and capture its outputs
    set neighbours {}
    foreach register [registers_around $macro] {
        foreach register_clock [get_pins -of_objects [get_cells [$register getName]] -filter "is_clock"] {
            lappend neighbours $register_clock
        }
    }
    if {![llength $neighbours]} {
        error "sram leads: no registers found around $name"
    }

    foreach corner $corners {
        set property [expr {$corner eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]
        set scene_option [expr {$session eq "two" ? [list -scene $corner] : {}}]
        set pin_arrival [get_property $clock_pin $property]
        if {$pin_arrival eq "" || abs($pin_arrival) > 1e10} {
            error "sram leads: no clock arrives at [get_full_name $clock_pin]"
        }
        set readings [list \
            property [mean_arrival $neighbours $property] $pin_arrival \
            report [reported_mean $neighbours $corner $scene_option] \
                [reported_arrival $clock_pin $corner $scene_option]]
        foreach {reading mean arrival} $readings {
            set lead [expr {$mean - $arrival}]
            puts $csv [format "%s,%s,%s,%s,%d,%.6f,%.6f,%.6f" \
                $name $corner $session $reading [llength $neighbours] $mean $arrival $lead]
            puts [format "sram leads: %-28s %s %s-corner %-8s %3d registers, mean %.4f ns, pin %.4f ns, lead %.4f ns" \
                $name $corner $session $reading [llength $neighbours] $mean $arrival $lead]
        }
    }
}
close $csv
puts "sram leads: wrote $::env(CSV)"
