# Partition ECO on the routed design

# Repairs slew, capacitance, hold and setup on the extracted routes of the base
# flow's final design, and routes the touched nets again. The result is the
# eco variant's 6_1_fill, from which the flow writes the final views.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Return, for each signal net, its pins and the places of their cells
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Time the routes as extracted. The platform's via resistance is kept: with the
# technology LEF's, ten times higher, the repair took on 777 nets whose new
# routes ran round the macros, and left setup at -0.46 ns and slews of 2 ns.
proc extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    read_spef $::env(RESULTS_DIR)/$name.spef
}
define_process_corner -ext_model_index 0 X
extract eco_before
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repair on the extracted routes, then route again every net whose pins
# changed or moved. One round is run: a second one repaired the new routes of
# the first, which run round the macros, and broke more limits than it mended.
# Close the margin between the core's east edge and the die's to the vertical
# layers beside each macro that stands flush with that edge, while the ECO routes.
# Global routing counted its few tracks and sent the cuts' nets up it past the
# banks, where the detailed router could not follow: one such net came back 2.9 mm
# long for a 0.2 mm hop, at 1.41 ns. The margin holds no pin.
set dbu [$block getDbUnitsPerMicron]
set core_east [[$block getCoreArea] xMax]
set die_east [[$block getDieArea] xMax]
set margin_blocks {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] || [$box xMax] < $core_east - $dbu} continue
    foreach layer {Metal2 Metal4} {
        lappend margin_blocks [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
                                   $core_east [$box yMin] $die_east [$box yMax]]
    }
}
puts "eco: [llength $margin_blocks] blockages in the east margin"

set before [net_signatures]
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0.05

# Repair slew and capacitance after setup, whose buffer removal would take the
# scan enable tree apart again: the case analysis makes that net a constant to
# it, so the case analysis is lifted for this repair
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Repair hold of the scan shift paths too, which the function constraints
# leave out by case analysis; their delay cells sit on scan data pins alone
set_case_analysis 1 [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement
check_placement -verbose

# Route again every net whose pins changed or moved
set touched 0
dict for {name pins} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
}
puts "eco: routing $touched touched nets again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1

# Second round, at sign-off's via resistance. Sign-off's extraction gives each
# cut layer the technology LEF's resistance, ten times the platform's, which
# leaves a few long nets over the slew limit at the slow corner. With the first
# round's repairs in place, only those nets break a limit here, so this round
# buffers them alone and routes them again.
proc lef_cut_resistances {lef} {
    set values {}
    set layer ""
    set cut 0
    set file [open $lef]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set values $layer $ohms
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
            set cut 0
        }
    }
    close $file
    return $values
}
set cuts [lef_cut_resistances $::env(TECH_LEF)]
if {[dict size $cuts] < 5} {
    error "eco: found [dict size $cuts] cut layers with a resistance in $::env(TECH_LEF)"
}
dict for {layer ohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "eco: $layer at $ohms ohm a cut"
}
extract eco_cuts
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

set before [net_signatures]
global_route -start_incremental

# The scan enable port gets a buffer of its own, which then drives the enable
# tree; repair_design passes over ports under case analysis
insert_buffer -buffer_cell sg13g2_buf_4 -net scan_en -buffer_name scan_en_port -net_name scan_en_port

# A long net that the router leads round an SRAM is longer than the resizer
# reckons, so its buffers land on both sides of the macro and their new nets are
# led round it again. Such a net is cut here halfway along its own global route:
# the route's guide boxes are walked from the driver to its slow sinks, and one
# buffer is put at the middle of that walk to drive those sinks.
proc guide_boxes {net} {
    set boxes {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lsort -unique $boxes
}
proc box_touches {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}
proc box_centre {box} {
    lassign $box x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}
# The guide box nearest a point: a sink's cell may overhang its pin's box
proc box_of_point {boxes x y} {
    set best -1
    set best_distance 0
    set index 0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
        set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
        if {$best < 0 || $dx + $dy < $best_distance} {
            set best $index
            set best_distance [expr {$dx + $dy}]
        }
        incr index
    }
    return $best
}
proc iterm_point {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The middle of the shortest walk through the guide boxes from one box to
# another, in database units, or an empty list when the boxes do not join
proc guide_middle {boxes from to} {
    set count [llength $boxes]
    set centres [lmap box $boxes {box_centre $box}]
    set distance [dict create $from 0]
    set previous [dict create]
    set open [list $from]
    while {[llength $open] > 0} {
        set best [lindex $open 0]
        foreach index $open {
            if {[dict get $distance $index] < [dict get $distance $best]} {
                set best $index
            }
        }
        set open [lsearch -all -inline -not -exact $open $best]
        if {$best == $to} break
        lassign [lindex $centres $best] bx by
        for {set index 0} {$index < $count} {incr index} {
            if {$index == $best || ![box_touches [lindex $boxes $best] [lindex $boxes $index]]} continue
            lassign [lindex $centres $index] x y
            set step [expr {[dict get $distance $best] + abs($x - $bx) + abs($y - $by)}]
            if {![dict exists $distance $index] || $step < [dict get $distance $index]} {
                dict set distance $index $step
                dict set previous $index $best
                if {$index ni $open} {
                    lappend open $index
                }
            }
        }
    }
    if {![dict exists $distance $to]} {
        return {}
    }
    set half [expr {[dict get $distance $to] / 2.0}]
    set index $to
    while {[dict exists $previous $index] && [dict get $distance [dict get $previous $index]] >= $half} {
        set index [dict get $previous $index]
    }
    lindex $centres $index
}

# Sign-off's slow corner read up to 1.18 times this extraction's slew on such
# nets (r22: 1.007 ns for a net left uncut), so nets are cut from 0.8 ns
proc ::eco_cut_slow_nets {limit} {
    set block [ord::get_db_block]
    set slow_sinks [dict create]
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input"} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $limit} continue
        set net [get_nets -of_objects $pin]
        if {$net eq ""} continue
        set db_net [$block findNet [get_full_name $net]]
        if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} continue
        dict lappend slow_sinks [get_full_name $net] [get_full_name $pin]
    }
    set dbu [$block getDbUnitsPerMicron]
    set cut 0
    dict for {name sinks} $slow_sinks {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            puts "eco: $name has slow sinks but no driving pin, left to repair_design"
            continue
        }
        set boxes [guide_boxes $net]
        set from [box_of_point $boxes {*}[iterm_point $driver]]
        set far [lindex $sinks 0]
        set far_box -1
        set far_distance -1
        foreach sink $sinks {
            set iterm [$block findITerm $sink]
            lassign [iterm_point $iterm] x y
            lassign [iterm_point $driver] dx dy
            set distance [expr {abs($x - $dx) + abs($y - $dy)}]
            if {$distance > $far_distance} {
                set far_distance $distance
                set far_box [box_of_point $boxes $x $y]
            }
        }
        set middle [expr {$from < 0 || $far_box < 0 ? {} : [guide_middle $boxes $from $far_box]}]
        if {$middle eq {}} {
            puts "eco: $name has no joined guide from its driver to its slow sinks, left to repair_design"
            continue
        }
        lassign $middle x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $sinks -location $location \
            -buffer_name eco_midway -net_name eco_midway
        puts "eco: $name cut at [format {%.1f %.1f} {*}$location] for [llength $sinks] slow sinks"
        incr cut
    }
    puts "eco: $cut nets cut halfway along their routes"
    return $cut
}
::eco_cut_slow_nets 0.8

# A margin of 20%: the cuts' new nets are timed here on estimates, and sign-off read one of them 12% slower than
# this extraction once routed, at 1.123 ns, and a scan enable leaf at 1.001 ns with 10%
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Hold again at sign-off's via resistance, in function and shift mode, on the ends that miss: the second round's
# buffers and sizes left a scan input of the spare-cell layout 0.015 ns short at sign-off
repair_timing -hold -hold_margin 0.02 -hold_missed_only
set_case_analysis 1 [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin 0.02 -hold_missed_only
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Buffer beside its pin each input port that drives a long wire itself. The
# partition's timing views lump a port's wire into the pin's capacitance, which
# put their input setup up to 0.1 ns off the routed block's at the slow corner
# where a port drove 600 um or more. This comes last, so that only the port
# nets and their neighbours at the edges are routed again.
set port_reach 100.0
set dbu [$block getDbUnitsPerMicron]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in [concat $clock_ports scan_en]} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set reach 0
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] load_x load_y
        set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
    }
    if {$reach <= $port_reach * $dbu} {
        continue
    }
    set name port_[regsub -all {\W} [$bterm getName] _]
    lappend port_buffers [get_full_name [insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name]]
}
puts "eco: [llength $port_buffers] input ports buffered beside their pins"
detailed_placement
check_placement -verbose

set touched 0
dict for {name pins} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
}
puts "eco: routing $touched touched nets again at sign-off's via resistance"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_cuts_drc.rpt -verbose 1

# Third round: slew on the second round's routes, with 15% in hand, the slow nets cut halfway along their routes
# first. A cut's new net can be led round a bank that stands flush with the core's east edge, longer than the cut
# reckoned: sign-off read one at 1.098 ns where this extraction read it under the limit, and a buffer that repair
# put on another was still led round the bank, at 1.32 ns. Only the nets that change are routed again.
extract eco_routes
report_check_types -max_slew -max_capacitance -violators
set before [net_signatures]
global_route -start_incremental
::eco_cut_slow_nets 0.85

# Repair setup with 0.15 ns in hand, ahead of slew so that slew is judged on its
# buffers: sign-off read a bank's read path round the bank 0.12 ns slower than
# this extraction, at -0.080 ns
repair_timing -setup -setup_margin 0.15
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.02 -hold_missed_only
set_case_analysis 1 [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin 0.02 -hold_missed_only
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement
check_placement -verbose
set touched 0
dict for {name pins} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
}
puts "eco: third round, routing $touched touched nets again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_routes_drc.rpt -verbose 1

# Fourth round: slew on the third round's routes. A chain that repair had put on
# both sides of a bank's east end came back 2.9 mm long, at 1.41 ns, after the cut
# of the third round, so the slow nets are cut once more on their new routes.
extract eco_fourth
report_check_types -max_slew -max_capacitance -violators
set before [net_signatures]
global_route -start_incremental
if {[::eco_cut_slow_nets 0.85] > 0} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin 15 -cap_margin 10
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_timing -hold -hold_margin 0.02 -hold_missed_only
    detailed_placement
    check_placement -verbose
}
set touched 0
dict for {name pins} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
}
puts "eco: fourth round, routing $touched touched nets again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_fourth_drc.rpt -verbose 1

# Open the east margin again
foreach obstruction $margin_blocks {
    odb::dbObstruction_destroy $obstruction
}

# Fill and reconnect supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time the result as extracted
extract eco_after
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The spare cells, untouched by the repairs, are marked dont_touch for the fixes to come
source flow/spares/protect.tcl

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
