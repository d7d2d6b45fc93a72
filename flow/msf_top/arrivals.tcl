# Clock arrivals of the H-tree's taps and branches

# Clock tree delay inside the partition up to its latest registers, as its timing view gives it for a rising
# edge of the given slew at its clock pin
proc ::branch_partition_latency {liberty slew} {
    set stream [open $liberty]
    set text [read $stream]
    close $stream
    if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"} \
              $text -> template values]} {
        error "arrivals: no max_clock_tree_path in $liberty"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
        return [lindex $values 0]
    }
    set pattern [format {lu_table_template\(\s*%s\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]+)"} $template]
    if {![regexp $pattern $text -> index]} {
        error "arrivals: no template $template in $liberty"
    }
    set index [split $index ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index $i-1]
    set x1 [lindex $index $i]
    set y0 [lindex $values $i-1]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# Arrival of the rising clock edge at a pin, midway between early and late
proc ::branch_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 5 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "arrivals: no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# Greatest rising slew at a pin at one corner. A pin's slew properties take the worst over every corner of the
# session, so that with the slow and the fast corner loaded the fast corner would read the slow corner's slew.
proc ::branch_slew {pin corner} {
    with_output_to_variable text [list report_slews -scenes $corner -digits 5 $pin]
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> least greatest]} {
        error "arrivals: no rising slew at [get_full_name $pin] at the $corner corner"
    }
    return $greatest
}

# Whether a cell of the clock network passes the clock on: buffers, inverters and delay cells
proc ::branch_is_repeater {inst} {
    regexp {^sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_1)$} [[$inst getMaster] getName]
}

# Register clock pins of a branch, found by walking its buffers, inverters and clock gates
proc ::branch_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[::branch_is_repeater $inst] || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[::branch_sinks [$output getNet]]
                }
            }
        } else {
            lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $sinks
}

# Mean arrival over pins
proc ::branch_mean {pins corner} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [::branch_arrival $pin $corner]}]
    }
    expr {$total / [llength $pins]}
}

# Remove tree buffers left without a load, up the tree
proc ::branch_prune {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {![::branch_is_repeater $driver]} {
            return
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        if {$input ne "NULL"} {
            ::branch_prune $input
        }
        return
    }
}
