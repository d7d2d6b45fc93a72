# Delay stages of the top's own branches

source flow/msf_top/arrivals.tcl

# Arrival of a branch's registers at each corner: the mean over a sample of its registers, every one of them spread
# evenly over the tree, plus the difference between the sample and every register, taken once. The delay stages sit
# above the whole tree, so that difference stays; the first level alone does not serve, since the stages change the
# slew into it.
proc ::branch_arrivals {branch corners} {
    upvar #0 ::branch_state($branch) state
    set found {}
    foreach corner $corners {
        set now [::branch_mean [dict get $state sample] $corner]
        if {![dict exists $state offset $corner]} {
            dict set state offset $corner [expr {[::branch_mean [dict get $state sinks] $corner] - $now}]
        }
        dict set found $corner [expr {$now + [dict get $state offset $corner]}]
    }
    return $found
}

# Put one delay stage in front of the first level of a branch's tree, near it, so that the branch's own buffer
# still drives the wire to the tree
proc ::branch_stage {branch cell {location ""}} {
    upvar #0 ::branch_state($branch) state
    if {$location eq ""} {
        set location [dict get $state location]
    }
    set first [dict get $state first]
    set net [[lindex $first 0] getNet]
    set insts [lsort -unique [lmap iterm $first {[$iterm getInst] getName}]]
    set loads [lmap iterm $first {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    unset_dont_touch $insts
    set stage [insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $loads -location $location \
                   -buffer_name htree_${branch}_delay -net_name clk_${branch}_delay]
    set_dont_touch [lsearch -all -inline -glob $insts htree_*]
    return $stage
}

# Whether one miss is smaller than another: outside the window first, then the nearer edge of the window
proc ::branch_better {miss than} {
    lassign $miss outside edge
    lassign $than than_outside than_edge
    expr {$outside < $than_outside - 1e-4 || (abs($outside - $than_outside) <= 1e-4 && $edge > $than_edge + 1e-4)}
}

# How far the lags lie outside the window at their worst corner, then how far inside it the lag nearest an edge
# lies. The lags of the slow and the fast corner differ by a factor near 2.3, so the window holds both only near its
# lower edge at the fast corner and its upper edge at the slow one, and the middle of the window is no aim.
proc ::branch_miss {arrivals targets} {
    set outside 0.0
    set edge 1e9
    dict for {corner arrival} $arrivals {
        set lag [expr {$arrival - [dict get $targets $corner]}]
        set outside [expr {max($outside, $::env(HTREE_LAG_MIN) - $lag, $lag - $::env(HTREE_LAG_MAX))}]
        set edge [expr {min($edge, $lag - $::env(HTREE_LAG_MIN), $::env(HTREE_LAG_MAX) - $lag)}]
    }
    list [expr {max($outside, 0.0)}] $edge
}

# Add delay between a branch's own buffer and its tree until its registers lag the partitions' registers of
# their row by the window at both corners: whole stages first, then the cell of the last stage and one more. Stages
# already in place stay, and the new ones follow them. The stages added or changed are listed in
# ::branch_new_stages.
proc ::branch_delay {branch targets} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set root [[[$block findInst htree_$branch] findITerm X] getNet]
    set corners [dict keys $targets]

    # Delay stages already in place, from the branch buffer down, and the first level of the tree below them
    set stages {}
    set net $root
    while 1 {
        set first [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set inst [[lindex $first 0] getInst]
        if {[llength $first] != 1 || ![string match htree_${branch}_delay* [$inst getName]]} {
            break
        }
        lappend stages [$inst getName]
        set net [[$inst findITerm X] getNet]
    }
    if {[llength $stages]} {
        unset_dont_touch $stages
    }
    set x 0
    set y 0
    foreach iterm $first {
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    set location [list [expr {$x / double($dbu) / [llength $first]}] [expr {$y / double($dbu) / [llength $first]}]]
    set sinks [::branch_sinks $root]
    set step [expr {max(1, [llength $sinks] / 200)}]
    set sample {}
    for {set i 0} {$i < [llength $sinks]} {incr i $step} {
        lappend sample [lindex $sinks $i]
    }
    set ::branch_state($branch) [dict create first $first sinks $sinks sample $sample offset {} location $location]
    set arrivals [::branch_arrivals $branch $corners]
    set miss [::branch_miss $arrivals $targets]
    puts "branches: $branch registers with [llength $stages] stages at [::branch_format $arrivals $targets]"

    # Whole stages while the lags come nearer the window
    set changed {}
    set cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
        sg13g2_dlygate4sd3_1}
    while {[lindex $miss 0] > 0 && [llength $stages] < 40} {
        set stage [::branch_stage $branch sg13g2_buf_4]
        estimate_parasitics -placement
        set trial [::branch_arrivals $branch $corners]
        set trial_miss [::branch_miss $trial $targets]
        if {![::branch_better $trial_miss $miss]} {
            ::branch_remove $stage htree_$branch
            break
        }
        lappend stages [get_full_name $stage]
        lappend changed [get_full_name $stage]
        set arrivals $trial
        set miss $trial_miss
        puts "branches: $branch with [llength $stages] stages at [::branch_format $arrivals $targets]"
    }

    # Then the best cells for the last stage and for one more: one more stage of any cell, the last stage's cell
    # swapped for any other, or both, which gives steps of a few picoseconds
    set best [list $miss {{} {}}]
    set swaps [list {}]
    if {[llength $stages]} {
        lappend swaps {*}$cells
    }

    # With stages in place, the last one may also go, alone or for one of another cell. It is taken out for the
    # trials and put back where it stood, as a new cell whose nets are routed again.
    if {[llength $stages]} {
        set last [lindex $stages end]
        set last_inst [$block findInst $last]
        set last_master [[$last_inst getMaster] getName]
        lassign [$last_inst getLocation] last_x last_y
        ::branch_remove [get_cells $last] htree_$branch
        foreach add [concat [list {}] $cells] {
            if {$add ne ""} {
                set stage [::branch_stage $branch $add]
            }
            estimate_parasitics -placement
            set trial_miss [::branch_miss [::branch_arrivals $branch $corners] $targets]
            if {[::branch_better $trial_miss [lindex $best 0]]} {
                set best [list $trial_miss [list drop $add]]
            }
            if {$add ne ""} {
                ::branch_remove $stage htree_$branch
            }
        }
        set back [get_full_name [::branch_stage $branch $last_master \
                                     [list [expr {$last_x / double($dbu)}] [expr {$last_y / double($dbu)}]]]]
        set stages [lreplace $stages end end $back]
        set changed [lsearch -all -inline -not -exact $changed $last]
        lappend changed $back
    }
    foreach swap $swaps {
        if {$swap ne ""} {
            set last [lindex $stages end]
            set old [[[$block findInst $last] getMaster] getName]
            unset_dont_touch $last
            replace_cell $last $swap
        }
        foreach add [concat [list {}] $cells] {
            if {$swap eq "" && $add eq ""} {
                continue
            }
            if {$add ne ""} {
                set stage [::branch_stage $branch $add]
            }
            estimate_parasitics -placement
            set trial_miss [::branch_miss [::branch_arrivals $branch $corners] $targets]
            if {[::branch_better $trial_miss [lindex $best 0]]} {
                set best [list $trial_miss [list $swap $add]]
            }
            if {$add ne ""} {
                ::branch_remove $stage htree_$branch
            }
        }
        if {$swap ne ""} {
            replace_cell $last $old
        }
    }
    lassign [lindex $best 1] swap add
    if {$swap eq "drop"} {
        # The cell ahead of the dropped stage now drives the tree: its net is routed again
        set gone [lindex $stages end]
        set stages [lrange $stages 0 end-1]
        set changed [lsearch -all -inline -not -exact $changed $gone]
        ::branch_remove [get_cells $gone] htree_$branch
        lappend ::branch_stale_nets [[[lindex [dict get $::branch_state($branch) first] 0] getNet] getName]
    } elseif {$swap ne ""} {
        unset_dont_touch [lindex $stages end]
        replace_cell [lindex $stages end] $swap
        lappend changed [lindex $stages end]
    }
    if {$add ne ""} {
        set stage [get_full_name [::branch_stage $branch $add]]
        lappend stages $stage
        lappend changed $stage
    }
    estimate_parasitics -placement
    if {[llength $stages]} {
        set_dont_touch $stages
    }
    lappend ::branch_new_stages {*}[lsort -unique $changed]

    # Measure over every register once more
    set arrivals {}
    foreach corner $corners {
        dict set arrivals $corner [::branch_mean [dict get $::branch_state($branch) sinks] $corner]
    }
    puts "branches: $branch with [llength $stages] stages, last [expr {$swap eq "" ? "kept" : $swap eq "drop" ? "dropped" : "swapped to $swap"}],\
          added [expr {$add eq "" ? "none" : $add}], at [::branch_format $arrivals $targets]"
    return $arrivals
}

# Take a delay stage out again: its input net's other pins move to its output net, which keeps its name and loads
proc ::branch_remove {stage branch_buffer} {
    set inst [[ord::get_db_block] findInst [get_full_name $stage]]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    unset_dont_touch $branch_buffer
    odb::dbInst_destroy $inst
    foreach iterm [$input getITerms] {
        $iterm disconnect
        $iterm connect $output
    }
    odb::dbNet_destroy $input
    set_dont_touch $branch_buffer
}

# Arrivals and lags for the log
proc ::branch_format {arrivals targets} {
    join [lmap {corner arrival} $arrivals {
        format "%s %.3f ns (lag %.3f)" $corner $arrival [expr {$arrival - [dict get $targets $corner]}]
    }] ", "
}

# Partition registers of a row at each corner: the tap's arrival plus the partition's own tree, which its timing
# view gives
proc ::branch_row_targets {pins corners} {
    set targets {}
    foreach corner $corners {
        set total 0.0
        foreach pin $pins {
            set slew [::branch_slew $pin $corner]
            set latency [::branch_partition_latency $::env(PARTITION_[string toupper $corner]_LIB) $slew]
            set total [expr {$total + [::branch_arrival $pin $corner] + $latency}]
        }
        dict set targets $corner [expr {$total / [llength $pins]}]
    }
    return $targets
}
# Targets of the band's and the south strip's branches: the partitions' registers of the north and of the south row
proc ::branch_targets {} {
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "msf_group"} {
            dict lappend rows [[$inst getBBox] yMin] [get_pins [$inst getName]/clk]
        }
    }
    set row_keys [lsort -integer [dict keys $rows]]
    dict create south [::branch_row_targets [dict get $rows [lindex $row_keys 0]] $::env(CORNERS)] \
        north [::branch_row_targets [dict get $rows [lindex $row_keys end]] $::env(CORNERS)]
}
