# Trunk wires of the H-tree

# Each trunk is drawn whole, from pin to pin, in place of its global route, so that the detailed router takes it
# as routed and leaves it in place. The vertical runs lie on the first of TRUNK_ROUTING_LAYERS in the centre
# channel and the horizontal runs on the second, between the grid's straps. A pin is reached by a via stack up to
# Metal5 and a short Metal5 jog, and on the horizontal runs by a stub on the vertical layer as well.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign [lmap name [split $::env(TRUNK_ROUTING_LAYERS) -] {$tech findLayer $name}] vertical horizontal
if {[$vertical getDirection] ne "VERTICAL" || [$horizontal getDirection] ne "HORIZONTAL"} {
    error "trunk routes: TRUNK_ROUTING_LAYERS must name a vertical and then a horizontal layer"
}
set ::trunk_vertical $vertical
set ::trunk_stack [lmap name {Via4_YX_s Via3_XY_s Via2_YX_s} {$tech findVia $name}]
set ::trunk_top_vias [dict create $vertical [$tech findVia TopVia1EWNS] $horizontal [$tech findVia TopVia2EWNS]]

# Boxes of a layer that a trunk keeps clear of: the grid's straps and vias, routing obstructions, and the blocks
# and macros that have shapes on the layer
proc ::trunk_blockages {layer} {
    set block [ord::get_db_block]
    set boxes {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    if {$layer ni [list [$via getBottomLayer] [$via getTopLayer]]} {
                        continue
                    }
                } elseif {[$box getTechLayer] ne $layer} {
                    continue
                }
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set layers [lmap box [$master getObstructions] {$box getTechLayer}]
        foreach mterm [$master getMTerms] {
            foreach pin [$mterm getMPins] {
                foreach box [$pin getGeometry] {
                    lappend layers [$box getTechLayer]
                }
            }
        }
        if {$layer in $layers} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Whether a box, grown by a clearance, stays off every box given
proc ::trunk_free {box clearance boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$a0 < $x1 + $clearance && $a1 > $x0 - $clearance && $b0 < $y1 + $clearance && $b1 > $y0 - $clearance} {
            return 0
        }
    }
    return 1
}

# Tracks of a layer, nearest to a target first
proc ::trunk_tracks {layer target} {
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set tracks [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
    lsort -integer -command [list apply {{target a b} {expr {abs($a - $target) - abs($b - $target)}}} $target] $tracks
}

# Box of a wire of a given half width along a layer's direction, at a track from low to high
proc ::trunk_box {layer track low high half} {
    if {[$layer getDirection] eq "VERTICAL"} {
        list [expr {$track - $half}] [expr {$low - $half}] [expr {$track + $half}] [expr {$high + $half}]
    } else {
        list [expr {$low - $half}] [expr {$track - $half}] [expr {$high + $half}] [expr {$track + $half}]
    }
}

# Point on a pin's Metal1 where the first via of the stack fits, nearest to a target x. A via on an output pin
# keeps 0.7 um from the input pin's height, so that the Metal5 jogs of both pins pass each other.
proc ::trunk_access {iterm target_x} {
    set tech [[ord::get_db] getTech]
    set inst [$iterm getInst]
    set avoid {}
    if {[$iterm isOutputSignal]} {
        set input [[$inst getFirstInput] getBBox]
        set avoid [expr {([$input yMin] + [$input yMax]) / 2}]
    }
    set best {}
    foreach geometry [$iterm getGeometries] {
        lassign $geometry layer box
        if {[$layer getName] ne "Metal1"} {
            continue
        }
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        foreach {name half_x half_y} {Via1_XY_s 145 105 Via1_YY_s 105 145} {
            if {$width < 2 * $half_x || $height < 2 * $half_y} {
                continue
            }
            set low_x [expr {[$box xMin] + $half_x}]
            set high_x [expr {[$box xMax] - $half_x}]
            set x [expr {min(max($target_x, $low_x), $high_x) / 5 * 5}]
            if {$x < $low_x} {
                incr x 5
            }
            set low_y [expr {([$box yMin] + $half_y + 4) / 5 * 5}]
            set high_y [expr {([$box yMax] - $half_y) / 5 * 5}]
            if {$avoid eq ""} {
                set y [expr {($low_y + $high_y) / 10 * 5}]
            } else {
                set y [expr {abs($low_y - $avoid) > abs($high_y - $avoid) ? $low_y : $high_y}]
                if {abs($y - $avoid) < 700} {
                    continue
                }
            }
            set cost [expr {abs($x - $target_x)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $x $y [$tech findVia $name]]
            }
        }
    }
    if {$best eq ""} {
        error "trunk routes: no room for a via on [$inst getName]/[[$iterm getMTerm] getName]"
    }
    lrange $best 1 end
}

# Draw one net: the run on its track, then from each junction down to its pin
proc ::trunk_draw {net layer track pins} {
    $net clearGuides
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    set along [expr {[$layer getDirection] eq "VERTICAL" ? 1 : 0}]
    set junctions {}
    foreach pin [lsort -integer -index $along $pins] {
        set coordinate [lindex $pin $along]
        if {[dict exists $junctions $coordinate]} {
            continue
        }
        if {$along} {
            dict set junctions $coordinate [$encoder addPoint $track $coordinate]
        } else {
            dict set junctions $coordinate [$encoder addPoint $coordinate $track]
        }
    }
    foreach pin $pins {
        lassign $pin stub_x stub_y access_x access_y first_via
        $encoder newPath [dict get $junctions [lindex $pin $along]] ROUTED
        $encoder addTechVia [dict get $::trunk_top_vias $layer]
        if {$layer ne $::trunk_vertical} {
            $encoder addPoint $stub_x $access_y
            $encoder addTechVia [dict get $::trunk_top_vias $::trunk_vertical]
        }
        if {$access_x != $stub_x} {
            $encoder addPoint $access_x $access_y
        }
        foreach via $::trunk_stack {
            $encoder addTechVia $via
        }
        $encoder addTechVia $first_via
    }
    $encoder end
}

# Wire a net along a layer's direction over the pins given, on the free track nearest their mean. Vertical runs
# reach each pin by a Metal5 jog under the track. Horizontal runs reach each pin by a stub on the free vertical
# track nearest the pin, and a Metal5 jog to it.
proc ::trunk_run {net_name layer pin_names} {
    upvar #0 ::trunk_boxes boxes
    set block [ord::get_db_block]
    set stub_layer $::trunk_vertical
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set iterms [lmap pin $pin_names {[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]}]
    set centres [lmap iterm $iterms {
        set box [$iterm getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }]

    # Track of the run, clear of the grid and the other trunks by twice the layer's spacing, over the pins' span
    # and a margin for the stubs
    set along [expr {$vertical ? 1 : 0}]
    set coordinates [lmap centre $centres {lindex $centre $along}]
    set across [lmap centre $centres {lindex $centre [expr {1 - $along}]}]
    set margin [expr {10 * [$layer getPitch]}]
    set low [expr {[tcl::mathfunc::min {*}$coordinates] - $margin}]
    set high [expr {[tcl::mathfunc::max {*}$coordinates] + $margin}]
    set target [expr {round(double([::tcl::mathop::+ {*}$across]) / [llength $across])}]
    set half [expr {[$layer getWidth] / 2}]
    set clearance [expr {2 * [$layer getSpacing]}]
    set track {}
    foreach candidate [::trunk_tracks $layer $target] {
        if {[::trunk_free [::trunk_box $layer $candidate $low $high $half] $clearance [dict get $boxes $layer]]} {
            set track $candidate
            break
        }
    }
    if {$track eq ""} {
        error "trunk routes: no free track on [$layer getName] for $net_name"
    }

    # Way down to each pin
    set pins {}
    set stub_half [expr {[[[dict get $::trunk_top_vias $layer] getBBox] dx] / 2}]
    foreach iterm $iterms centre $centres {
        if {$vertical} {
            lassign [::trunk_access $iterm $track] access_x access_y first_via
            lappend pins [list $track $access_y $access_x $access_y $first_via]
            continue
        }
        set stub {}
        foreach candidate [::trunk_tracks $stub_layer [lindex $centre 0]] {
            lassign [::trunk_access $iterm $candidate] access_x access_y first_via
            set stub_low [expr {min($access_y, $track)}]
            set stub_high [expr {max($access_y, $track)}]
            set box [::trunk_box $stub_layer $candidate $stub_low $stub_high $stub_half]
            if {[::trunk_free $box [$stub_layer getSpacing] [dict get $boxes $stub_layer]]} {
                set stub $candidate
                dict lappend boxes $stub_layer $box
                break
            }
        }
        if {$stub eq ""} {
            error "trunk routes: no free [$stub_layer getName] stub for $net_name"
        }
        lappend pins [list $stub $track $access_x $access_y $first_via]
    }

    # Draw the net and keep the next trunks off it
    set net [$block findNet $net_name]
    ::trunk_draw $net $layer $track $pins
    dict set ::trunk_drawn $net_name [list $layer $track $pins]
    set ends [lmap pin $pins {lindex $pin [expr {$vertical ? 1 : 0}]}]
    set low [tcl::mathfunc::min {*}$ends]
    set high [tcl::mathfunc::max {*}$ends]
    dict lappend boxes $layer [::trunk_box $layer $track $low $high $half]
    set dbu [$block getDbUnitsPerMicron]
    puts [format "trunk routes: %-18s on %-9s at %8.2f um, %7.2f um long, %d pins" $net_name [$layer getName] \
              [expr {double($track) / $dbu}] [expr {double($high - $low) / $dbu}] [llength $pins]]
}

# Make the drawn trunks special nets, their shapes special wires. The detailed router leaves a special net's
# shapes in place and routes the other nets round them, where it may rip up an ordinary net's wires and route them
# on other layers, as it did to both vertical runs in r21.
proc ::trunk_freeze {} {
    set block [ord::get_db_block]
    dict for {name drawn} $::trunk_drawn {
        set net [$block findNet $name]
        set swire [odb::dbSWire_create $net ROUTED]
        set iterator [odb::dbWireShapeItr]
        $iterator begin [$net getWire]
        set shape [odb::dbShape]
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy [$net getWire]
        $net setSpecial
    }
    puts "trunk routes: [dict size $::trunk_drawn] trunks special"
}

# Make the trunks ordinary routed nets again, drawn as before, so that extraction and timing see their wires
proc ::trunk_release {} {
    set block [ord::get_db_block]
    dict for {name drawn} $::trunk_drawn {
        set net [$block findNet $name]
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        ::trunk_draw $net {*}$drawn
    }
    puts "trunk routes: [dict size $::trunk_drawn] trunks ordinary"
}

# Blockages of both layers
set ::trunk_drawn [dict create]
set ::trunk_boxes [dict create $vertical [::trunk_blockages $vertical] $horizontal [::trunk_blockages $horizontal]]

# Vertical runs down the centre channel: the root to the centre point, and the centre point to both branch points
::trunk_run clk_trunk $vertical {{htree_root X} {htree_centre A}}
::trunk_run clk_centre $vertical {{htree_centre X} {htree_north A} {htree_south A}}

# Horizontal runs, the repeaters' runs to the taps first, so that the four share one track in each row and the
# branch nets take the next one
set partitions {}
foreach inst [$block getInsts] {
    if {[$block findInst htree_tap_[$inst getName]] ne "NULL"} {
        lappend partitions [$inst getName]
    }
}
foreach name [lsort $partitions] {
    ::trunk_run clk_run_$name $horizontal [list [list htree_run_$name X] [list htree_tap_$name A]]
}
foreach branch {north south} {
    set pins [list [list htree_$branch X]]
    foreach iterm [[$block findNet clk_$branch] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
    }
    ::trunk_run clk_$branch $horizontal $pins
}

# Keep the trunks in place through detailed routing and its antenna rounds; route_branches.tcl releases them
::trunk_freeze

# Hold the detailed router to these layers with the tool's own settings, where it needs them
if {[info exists ::env(TRUNK_TOOL_TCL)] && $::env(TRUNK_TOOL_TCL) ne ""} {
    source $::env(TRUNK_TOOL_TCL)
}
