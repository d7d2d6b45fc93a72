# Branch delays again on the routed top

# The tree stage sets the branch delays on placement estimates, and the routes then move the lags by up to 0.2 ns,
# most on the south strip's long root wire, and the trunks drawn on the top metals make the taps earlier. In rounds:
# measure on extracted parasitics; where a branch's lags lie outside the window, shift its targets by what the
# estimates missed, choose its delay stages (again from none in the first round, from those in place in the later
# ones, whose estimates then differ from the routes by little), and route them; measure again. A round costs one
# incremental detailed route.
source flow/msf_top/branch_delay.tcl
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_2_route_branches.spef

# Release the trunks for extraction, and hold them again as special nets around each detailed route below
::trunk_release

# Extract the routes and read them back for timing. The extraction runs in OpenROAD on the layout as DEF, with the
# technology LEF's cut resistance, and each corner reads it with the capacitance spread of flow/corner_rc.tcl, as
# sign-off's parasitics come: the place-and-route tool's own extraction, read alike at both corners, put the band's
# and the strip's lags 0.02 to 0.07 ns away from sign-off's, against a window of which 0.03 ns holds both corners.
# The estimates get the same spread.
source flow/corner_rc.tcl
proc ::route_extract {spef} {
    set def [file rootname $spef].def
    write_def $def
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    set log [exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit flow/extract.tcl 2>@1]
    puts [join [lrange [split $log "\n"] end-2 end] "\n"]
    file delete $def
    set stream [open $spef]
    set text [read $stream]
    close $stream
    foreach {corner factor} $::corner_rc_scale {
        if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $factor PF\n" scaled]} {
            error "route branches: $spef has no capacitance unit of 1 PF to scale"
        }
        set corner_spef [file rootname $spef]_$corner.spef
        set stream [open $corner_spef w]
        puts -nonewline $stream $scaled
        close $stream
        read_spef -corner $corner $corner_spef
    }
}

# Mean arrivals of each branch's registers, and the targets of its row
proc ::route_lags {} {
    set block [ord::get_db_block]
    set targets [::branch_targets]
    set lags {}
    foreach {branch row} {band north strip south} {
        set sinks [::branch_sinks [[[$block findInst htree_$branch] findITerm X] getNet]]
        foreach corner $::env(CORNERS) {
            dict set lags $branch $corner [expr {[::branch_mean $sinks $corner] - [dict get $targets $row $corner]}]
        }
    }
    list $targets $lags
}

# Take a branch's delay stages out, so that its stages are chosen again from none: once the trunks are drawn, the
# routes can call for fewer stages than the estimates did as well as for more. Returns the count and the branch
# buffer's net, whose wire then leads to where the last stage stood.
proc ::route_strip_stages {branch} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {[string match htree_${branch}_delay* [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    foreach name $names {
        unset_dont_touch $name
        ::branch_remove [get_cells $name] htree_$branch
    }
    list [llength $names] [[[[$block findInst htree_$branch] findITerm X] getNet] getName]
}

# Lags of one branch for the log, and whether they lie in the window at every corner
proc ::route_format {lags} {
    join [lmap {corner lag} $lags {format "%s %.3f" $corner $lag}] {, }
}
proc ::route_inside {lags} {
    dict for {corner lag} $lags {
        if {$lag < $::env(HTREE_LAG_MIN) || $lag > $::env(HTREE_LAG_MAX)} {
            return 0
        }
    }
    return 1
}

set rounds 4
for {set round 1} {1} {incr round} {
    ::route_extract $spef
    lassign [::route_lags] routed_targets routed_lags
    set outside {}
    foreach {branch row} {band north strip south} {
        puts "route branches: round $round, $branch lag routed [::route_format [dict get $routed_lags $branch]]"
        if {![::route_inside [dict get $routed_lags $branch]]} {
            lappend outside $branch $row
        }
    }
    # The repairs below time the extraction, so the loop ends before the estimates
    if {![llength $outside] || $round > $rounds} {
        break
    }
    estimate_parasitics -placement
    lassign [::route_lags] estimated_targets estimated_lags
    foreach {branch row} $outside {
        puts "route branches: round $round, $branch lag estimated [::route_format [dict get $estimated_lags $branch]]"
    }

    # Targets shifted so that the estimated lag plus what the estimates missed lands in the window
    set ::branch_new_stages {}
    set ::branch_stale_nets {}
    set stripped_nets {}
    global_route -start_incremental
    foreach {branch row} $outside {
        if {$round == 1} {
            lassign [::route_strip_stages $branch] count net
            lappend stripped_nets $net
            puts "route branches: round $round, $branch delay stages taken out: $count"
        }
        estimate_parasitics -placement
        set targets {}
        foreach corner $::env(CORNERS) {
            set missed [expr {[dict get $routed_lags $branch $corner] - [dict get $estimated_lags $branch $corner]}]
            dict set targets $corner [expr {[dict get $estimated_targets $row $corner] - $missed}]
        }
        ::branch_delay $branch $targets
    }

    # The branch buffers' nets lost their stages, and the nets ahead of a dropped stage lead to where it stood:
    # route them again
    foreach name [concat $stripped_nets $::branch_stale_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    # Legalize the new stages alone, and route the nets that they touch
    if {[llength $::branch_new_stages]} {
        set held {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $::branch_new_stages} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        }
        detailed_placement
        foreach inst $held {
            $inst setPlacementStatus PLACED
        }
        foreach name $::branch_new_stages {
            foreach iterm [[$block findInst $name] getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
    }
    global_route -end_incremental
    ::trunk_freeze
    detailed_route {*}$::all_args
    ::trunk_release
    puts "route branches: round $round, [llength $::branch_new_stages] new delay stages"
}

# Slew, load and hold again on the routes: the hold repair after global routing saw the branches' stages as the
# tree stage left them, and the stages chosen here clock the band's and the strip's registers up to 0.25 ns later.
# Every mode is repaired, on the extraction above. Only the new cells are legalized, and every net whose pins changed
# is routed again.
proc ::route_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}
# Port budgets again, against the mean clock arrival as routed now: the flow's constraints keep the reference pin
# chosen when they were read after the tree, and with the stages moved since, the ingress ports' hold read 0.03 ns
# better here than at sign-off
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
unset_input_delay -clock clk [all_inputs -no_clocks]
unset_output_delay -clock clk [all_outputs]
source constraints/msf_top_ports.sdc
report_worst_slack -min -digits 3
set before [::route_signatures]
set old_insts [dict create]
foreach inst [$block getInsts] {
    dict set old_insts [$inst getName] 1
}
global_route -start_incremental

# Slew and load first, with the scan enable and test mode trees included (post_grt.tcl says why), as on the routes
# the rerouted nets and sign-off's capacitance at the slow corner put a few pins over the slew limit
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -hold_missed_only

# The test modes time the reset input like the other inputs, from the mean clock arrival, where the function mode
# leaves its hold out: the reset synchronizer sits in the strip, whose later clock makes it a hold path there.
# Capture mode first, with the scan enable free and timed from the mean clock arrival as sign-off times it (its
# path into the reset synchronizer's first stage is a hold path there), to ROUTE_CAPTURE_HOLD_MARGIN; then shift
# mode. The function mode's constraints are put back afterwards.
set_case_analysis 1 [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports {rst_n scan_en}]

# Repair capture mode's setup on scan_en, which the function mode holds constant. This session keeps the function
# mode's 8 ns period, and capture's 20 ns leave 12 ns more, so a margin of -11.7 ns aims at 0.3 ns of capture
# slack: sign-off read the enable's repeater chain up to the band 0.55 ns late.
repair_timing -setup -setup_margin -11.7
repair_timing -hold -hold_margin $::env(ROUTE_CAPTURE_HOLD_MARGIN) -hold_missed_only
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -hold_missed_only
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_false_path -hold -from [get_ports rst_n]
set held {}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $old_insts [$inst getName]]} {
        incr added
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set touched 0
dict for {name pins} [::route_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
}
puts "route branches: hold repair, $added new cells, $touched nets routed again"
global_route -end_incremental
::trunk_freeze
detailed_route {*}$::all_args
::trunk_release
::route_extract $spef
report_worst_slack -min -digits 3

# Route again the nets that carry a Metal5 patch under 20 nm. The router closes notches with such patches and
# passes them, but read back from the DEF one of them stood as a 10 nm step that sign-off's check of the routes
# flagged as Metal5 spacing (run record r31). Their wires are taken up and routed anew, the trunks held.
set patch_def $::env(RESULTS_DIR)/5_2_route_patches.def
write_def $patch_def
exec python3 scripts/thin_patches.py $patch_def $::env(RESULTS_DIR)/5_2_route_patches.txt --layer Metal5 >@ stdout
set patched {}
set stream [open $::env(RESULTS_DIR)/5_2_route_patches.txt]
foreach name [split [read $stream] "\n"] {
    set net [$block findNet [string map [list \\ {}] $name]]
    if {$name ne "" && $net ne "NULL" && [$net getWire] ne "NULL"} {
        lappend patched $net
    }
}
close $stream
file delete $patch_def
if {[llength $patched] > 0} {
    global_route -start_incremental
    foreach net $patched {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    ::trunk_freeze
    detailed_route {*}$::all_args
    ::trunk_release
}
puts "route branches: [llength $patched] nets with thin Metal5 patches routed again"

# Repair slew once more on the final routes, since a net routed again can come back longer than it was timed:
# sign-off read two nets of the lookup at up to 1.31 ns after the rounds above
::route_extract $spef
set before [::route_signatures]
set old_insts [dict create]
foreach inst [$block getInsts] {
    dict set old_insts [$inst getName] 1
}
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $old_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set touched 0
dict for {name pins} [::route_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
}
global_route -end_incremental
if {$touched > 0} {
    ::trunk_freeze
    detailed_route {*}$::all_args
    ::trunk_release
}
puts "route branches: final slew repair, $touched nets routed again"

# The spare cells, untouched by the repairs, are marked dont_touch for the fixes to come
source flow/spares/protect.tcl
