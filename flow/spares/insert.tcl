# Spare-cell groups, inserted after global placement (doc/floorplan.rst, Spare cells)
#
# Each region of SPARE_REGIONS ({name kind x0 y0 x1 y1}, in um) is cut into the regular grid with the fewest
# cells each of whose points lies within SPARE_GRID_REACH um of the cell's centre, measured along x and y. A grid
# cell whose free rows cover SPARE_MIN_ROWS of it gets one group, placed in two adjacent rows at the free sites
# nearest the middle of the spread of the cell's registers (a register group) or the centroid of its free rows
# (a logic group). Free means inside a row and clear of placement blockages, macros with their
# halos, every fixed cell, the boxes of SPARE_KEEPOUT and every group placed before; the movable cells of global
# placement are left to the legalizer. A register group holds SPARE_REGISTER_CELLS, a logic group
# SPARE_LOGIC_CELLS (masters, repeated for their counts; a register master is named MASTER:reset or
# MASTER:noreset). A region of kind area takes a register group in a grid cell where registers stand after
# global placement, within 50 um of the cell, and a logic group elsewhere; one of kind margin takes a register
# group where registers stand and none elsewhere. Every input is tied to a tie cell of its own group that takes at most SPARE_TIE_LOADS loads,
# and no output is connected. Spare registers go on the clock, the scan enable and, with :reset, the reset net
# of the nearest register on the reset tree; their data pin is tied low, RESET_B of :noreset tied high, and the
# chain stitching that follows puts them into the scan chains by location. The cells are named
# spare_<group>_<cell>_<n>, fixed, and set dont_touch, but for the registers, which the clock tree builder must
# still connect (flow/spares/protect.tcl marks them once the level's last repair has run).

# Hook scripts run inside a procedure, so what the procedures below share lives in the namespace spare
namespace eval ::spare {
    variable block [ord::get_db_block]
    variable db [ord::get_db]
    variable dbu [$block getDbUnitsPerMicron]
    variable tie_loads [expr {[info exists ::env(SPARE_TIE_LOADS)] ? $::env(SPARE_TIE_LOADS) : 7}]
    variable tielo [$db findMaster sg13g2_tielo]
    variable tiehi [$db findMaster sg13g2_tiehi]
    variable rows [dict create]
    variable blocked [dict create]
    variable row_height 0
}

proc spare_dbu {um} {
    return [expr {round($um * $::spare::dbu)}]
}

# Blocked spans of each row: hard placement blockages, macros with their halos, and fixed cells
proc spare_block {x0 y0 x1 y1} {
    dict for {y segments} $::spare::rows {
        set top [expr {$y + $::spare::row_height}]
        if {$y1 <= $y || $y0 >= $top} {
            continue
        }
        dict lappend ::spare::blocked $y [list $x0 $x1]
    }
}

# Free spans of the row at y, clipped to x0..x1, each a list {x0 x1}
proc spare_free {y x0 x1} {
    set rows $::spare::rows
    set blocked $::spare::blocked
    if {![dict exists $rows $y]} {
        return {}
    }
    set spans {}
    foreach segment [dict get $rows $y] {
        lassign $segment sx0 sx1
        set sx0 [expr {max($sx0, $x0)}]
        set sx1 [expr {min($sx1, $x1)}]
        if {$sx1 > $sx0} {
            lappend spans [list $sx0 $sx1]
        }
    }
    if {[dict exists $blocked $y]} {
        foreach cut [dict get $blocked $y] {
            lassign $cut cx0 cx1
            set next {}
            foreach span $spans {
                lassign $span a b
                if {$cx1 <= $a || $cx0 >= $b} {
                    lappend next $span
                    continue
                }
                if {$cx0 > $a} {
                    lappend next [list $a $cx0]
                }
                if {$cx1 < $b} {
                    lappend next [list $cx1 $b]
                }
            }
            set spans $next
        }
    }
    return $spans
}

# The segment of the row at y that holds x: origin, site width and orientation
proc spare_segment {y x} {
    foreach segment [dict get $::spare::rows $y] {
        lassign $segment sx0 sx1 orient step origin
        if {$x >= $sx0 && $x < $sx1} {
            return [list $origin $step $orient]
        }
    }
    return {}
}

# Intersection of two span lists
proc spare_intersect {first second} {
    set spans {}
    foreach a $first {
        foreach b $second {
            set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
            set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$x1 > $x0} {
                lappend spans [list $x0 $x1]
            }
        }
    }
    return $spans
}

# Columns and lines of the grid with the fewest cells over a region of width by height, every point of a cell
# within reach of its centre: (w + h) / 2 <= reach
proc spare_grid {width height reach} {
    set best {}
    for {set lines 1} {$lines <= 64} {incr lines} {
        set line_height [expr {double($height) / $lines}]
        set widest [expr {2.0 * $reach - $line_height}]
        if {$widest <= 0} {
            continue
        }
        set columns [expr {int(ceil(double($width) / $widest))}]
        if {$best eq {} || $columns * $lines < [lindex $best 0] * [lindex $best 1]} {
            set best [list $columns $lines]
        }
    }
    if {$best eq {}} {
        error "spare cells: no grid reaches every point of $width x $height um within $reach um"
    }
    return $best
}

# Masters of a group, with the register roles
proc spare_contents {list} {
    set cells {}
    foreach entry $list {
        lassign [split $entry :] name role
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "spare cells: no master $name"
        }
        lappend cells [list $master $role]
    }
    return $cells
}

proc spare_reset_net {x y} {
    set best NULL
    set best_distance inf
    foreach entry $::spare::reset_registers {
        lassign $entry rx ry net
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    return $best
}

# Place one group near (x, y) inside the box, in two adjacent rows, or in more where the free rows are narrow;
# returns the placed cells as {master role x y orient}, or {} where the box has no room
proc spare_place {cells x y box} {
    foreach count {2 3 4 6} {
        set placed [spare_place_rows $cells $x $y $box $count]
        if {$placed ne {}} {
            return $placed
        }
    }
    return {}
}

proc spare_place_rows {cells x y box count} {
    set rows $::spare::rows
    set row_height $::spare::row_height
    lassign $box bx0 by0 bx1 by1
    # Split the cells into rows of about equal width, the widest first
    set order [lsort -decreasing -integer -index 1 [lmap cell $cells {list $cell [[lindex $cell 0] getWidth]}]]
    set lines [lrepeat $count {}]
    set widths [lrepeat $count 0]
    foreach entry $order {
        set line [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
        lset lines $line [concat [lindex $lines $line] [list [lindex $entry 0]]]
        lset widths $line [expr {[lindex $widths $line] + [lindex $entry 1]}]
    }
    set width [tcl::mathfunc::max {*}$widths]
    set best {}
    set best_distance inf
    foreach lower [lsort -integer [dict keys $rows]] {
        set top [expr {$lower + $count * $row_height}]
        if {$lower < $by0 || $top > $by1} {
            continue
        }
        set dy [expr {abs(($lower + $top) / 2 - $y)}]
        if {$dy >= $best_distance} {
            continue
        }
        set spans [spare_free $lower $bx0 $bx1]
        for {set line 1} {$line < $count && $spans ne {}} {incr line} {
            set row_y [expr {$lower + $line * $row_height}]
            if {![dict exists $rows $row_y]} {
                set spans {}
                break
            }
            set spans [spare_intersect $spans [spare_free $row_y $bx0 $bx1]]
        }
        foreach span $spans {
            lassign $span x0 x1
            # Every row of the group must share the site grid of the lowest
            set grid {}
            set aligned 1
            for {set line 0} {$line < $count} {incr line} {
                set segment [spare_segment [expr {$lower + $line * $row_height}] $x0]
                if {$segment eq {}} {
                    set aligned 0
                    break
                }
                lassign $segment origin step
                if {$grid eq {}} {
                    set grid [list $origin $step]
                } elseif {$step != [lindex $grid 1] || ($origin - [lindex $grid 0]) % $step != 0} {
                    set aligned 0
                    break
                }
            }
            if {!$aligned} {
                continue
            }
            lassign $grid origin step
            # Leftmost site that keeps the group's centre nearest x
            set want [expr {$x - $width / 2}]
            set start [expr {max($x0, min($want, $x1 - $width))}]
            set start [expr {$origin + int(ceil(double($start - $origin) / $step)) * $step}]
            if {$start + $width > $x1} {
                set start [expr {$origin + int(floor(double($x1 - $width - $origin) / $step)) * $step}]
            }
            if {$start < $x0 || $start + $width > $x1} {
                continue
            }
            set distance [expr {abs($start + $width / 2 - $x) + $dy}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $lower $start]
            }
        }
    }
    if {$best eq {}} {
        return {}
    }
    lassign $best lower start
    set placed {}
    for {set line 0} {$line < $count} {incr line} {
        set row_y [expr {$lower + $line * $row_height}]
        set orient [lindex [spare_segment $row_y $start] 2]
        set cursor $start
        foreach cell [lindex $lines $line] {
            lappend placed [list {*}$cell $cursor $row_y $orient]
            incr cursor [[lindex $cell 0] getWidth]
        }
    }
    spare_block $start $lower [expr {$start + $width}] [expr {$lower + $count * $row_height}]
    return $placed
}

# Name of a cell within its group: its master's short name and a count
proc spare_name {group master role counts_name} {
    upvar $counts_name counts
    regsub {^sg13g2_} [$master getName] {} short
    if {![regsub {_1$} $short {} short]} {
        set short [string map {_ {}} $short]
    }
    if {$role ne ""} {
        set short "reg_$role"
    }
    dict incr counts $short 0
    set index [dict get $counts $short]
    dict incr counts $short
    return [format "spare_%03d_%s_%d" $group $short $index]
}

# Tie an input pin to the group's tie cell of that polarity, adding a tie cell when the last is full
proc spare_tie {group pin polarity ties_name names_name} {
    upvar $ties_name ties $names_name names
    set block $::spare::block
    set tie_loads $::spare::tie_loads
    set tielo $::spare::tielo
    set tiehi $::spare::tiehi
    if {![dict exists $ties $polarity] || [lindex [dict get $ties $polarity] 1] >= $tie_loads} {
        set master [expr {$polarity eq "lo" ? $tielo : $tiehi}]
        set count [expr {[dict exists $names tie$polarity] ? [dict get $names tie$polarity] : 0}]
        dict set names tie$polarity [expr {$count + 1}]
        set inst [odb::dbInst_create $block $master [format "spare_%03d_tie%s_%d" $group $polarity $count]]
        set net [odb::dbNet_create $block [format "spare_%03d_%s_%d" $group \
                                               [expr {$polarity eq "lo" ? "low" : "high"}] $count]]
        [$inst findITerm [expr {$polarity eq "lo" ? "L_LO" : "L_HI"}]] connect $net
        dict set ties $polarity [list $net 0 $inst]
    }
    lassign [dict get $ties $polarity] net loads inst
    $pin connect $net
    dict set ties $polarity [list $net [expr {$loads + 1}] $inst]
    return $inst
}

# The insertion runs in a procedure of its own, apart from the variables of the flow step that sources it
proc ::spare::insert {} {
    set block $::spare::block
    set db $::spare::db
    set dbu $::spare::dbu
    set min_rows [expr {[info exists ::env(SPARE_MIN_ROWS)] ? $::env(SPARE_MIN_ROWS) : 0.2}]

    # Rows by their lower edge: {x0 x1 orient site_width origin_x} in dbu
    foreach row [$block getRows] {
        set box [$row getBBox]
        set ::spare::row_height [expr {[$box yMax] - [$box yMin]}]
        lassign [$row getOrigin] ox oy
        dict lappend ::spare::rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing] $ox]
    }
    set row_height $::spare::row_height

    # Sites kept for cells that come later at planned places (the top's H-tree buffers), x1 y1 x2 y2 in um
    if {[info exists ::env(SPARE_KEEPOUT)]} {
        foreach {x0 y0 x1 y1} $::env(SPARE_KEEPOUT) {
            spare_block [spare_dbu $x0] [spare_dbu $y0] [spare_dbu $x1] [spare_dbu $y1]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set box [$blockage getBBox]
        spare_block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    set fixed_count 0
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            set halo [$inst getHalo]
            if {$halo ne "NULL"} {
                spare_block [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
            } else {
                spare_block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        } elseif {$status in {FIRM LOCKED FIXED COVER}} {
            spare_block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr fixed_count
        }
    }




    set contents [dict create register [spare_contents $::env(SPARE_REGISTER_CELLS)] \
                      logic [spare_contents $::env(SPARE_LOGIC_CELLS)]]

    # Nets the registers take: the clock port's net, the scan enable port's net and the reset net of the nearest
    # register on the level's reset tree. The raw reset, from the rst_n port through buffers and inverters alone,
    # feeds only the synchronizer and is left out, as are tie cells' nets.
    set clock_net [[$block findBTerm clk] getNet]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set raw_reset [dict create [[$block findBTerm rst_n] getNet] 1]
    set pending [dict keys $raw_reset]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set inputs 0
            set outputs {}
            foreach pin [$inst getITerms] {
                incr inputs [$pin isInputSignal]
                if {[$pin isOutputSignal]} {
                    lappend outputs $pin
                }
            }
            if {[$iterm isInputSignal] && ![[$inst getMaster] isSequential] && $inputs == 1 && [llength $outputs] == 1} {
                set output [[lindex $outputs 0] getNet]
                if {$output ne "NULL" && ![dict exists $raw_reset $output]} {
                    dict set raw_reset $output 1
                    lappend pending $output
                }
            }
        }
    }
    set reset_registers {}
    foreach inst [$block getInsts] {
        set pin [$inst findITerm RESET_B]
        if {$pin eq "NULL" || ![[$inst getMaster] isSequential] || [$pin getNet] eq "NULL"} {
            continue
        }
        set net [$pin getNet]
        set driver [$net getFirstOutput]
        if {[dict exists $raw_reset $net] || $driver eq "NULL" ||
            [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lappend reset_registers [list {*}[$inst getLocation] $net]
    }
    if {[llength $reset_registers] == 0} {
        error "spare cells: no register on a reset tree"
    }
    set ::spare::reset_registers $reset_registers
    puts "spare cells: registers take [$clock_net getName] and [$scan_enable getName], and the reset of the nearest of\
          [llength $reset_registers] registers on the reset tree"




    # Groups, region by region
    set group 0
    set summary [dict create]
    set area 0.0
    set report {}
    # Footprint of each kind of group, its tie cells included: one tie-low cell for every seven inputs, one
    # tie-high cell for every seven RESET_B pins of registers without reset
    set footprints [dict create]
    dict for {contents_kind cells} $contents {
        set inputs 0
        set highs 0
        foreach cell $cells {
            lassign $cell master role
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {$role ne "" && [$mterm getName] in {CLK SCE SCD}} {
                    continue
                }
                if {$role eq "reset" && [$mterm getName] eq "RESET_B"} {
                    continue
                }
                if {$role eq "noreset" && [$mterm getName] eq "RESET_B"} {
                    incr highs
                    continue
                }
                incr inputs
            }
        }
        set lows [expr {int(ceil(double($inputs) / $::spare::tie_loads))}]
        set highs [expr {int(ceil(double($highs) / $::spare::tie_loads))}]
        set ties [concat [lrepeat $lows [list $::spare::tielo tie]] [lrepeat $highs [list $::spare::tiehi tie]]]
        dict set footprints $contents_kind [concat $cells $ties]
    }

    # Places of the level's registers after global placement. Global placement leaves some over a macro, and
    # legalizing moves those to the nearest rows beyond its nearest edge, so they are counted there.
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set register_places {}
    set moved 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL" ||
            [string match spare_* [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] px py
        foreach box $macro_boxes {
            lassign $box mx0 my0 mx1 my1
            if {$px > $mx0 && $px < $mx1 && $py > $my0 && $py < $my1} {
                set edges [list [list [expr {$px - $mx0}] [expr {$mx0 - 1}] $py] [list [expr {$mx1 - $px}] [expr {$mx1 + 1}] $py] \
                               [list [expr {$py - $my0}] $px [expr {$my0 - 1}]] [list [expr {$my1 - $py}] $px [expr {$my1 + 1}]]]
                lassign [lindex [lsort -integer -index 0 $edges] 0] distance px py
                incr moved
                break
            }
        }
        lappend register_places [list $px $py]
    }
    puts "spare cells: [llength $register_places] registers, $moved of them over a macro, counted beyond its nearest edge"

    foreach region $::env(SPARE_REGIONS) {
        lassign $region name kind x0 y0 x1 y1
        if {$kind ni {area margin}} {
            error "spare cells: region $name has kind $kind, not area or margin"
        }
        set rx0 [spare_dbu $x0]
        set ry0 [spare_dbu $y0]
        set rx1 [spare_dbu $x1]
        set ry1 [spare_dbu $y1]
        lassign [spare_grid [expr {$x1 - $x0}] [expr {$y1 - $y0}] $::env(SPARE_GRID_REACH)] columns lines
        puts [format "spare cells: %s, %.2f x %.2f um, a grid of %d by %d cells" $name [expr {$x1 - $x0}] \
                  [expr {$y1 - $y0}] $columns $lines]
        set step_x [expr {double($rx1 - $rx0) / $columns}]
        set step_y [expr {double($ry1 - $ry0) / $lines}]
        for {set j 0} {$j < $lines} {incr j} {
            for {set i 0} {$i < $columns} {incr i} {
                set cx0 [expr {round($rx0 + $i * $step_x)}]
                set cx1 [expr {round($rx0 + ($i + 1) * $step_x)}]
                set cy0 [expr {round($ry0 + $j * $step_y)}]
                set cy1 [expr {round($ry0 + ($j + 1) * $step_y)}]
                # Free row area and its centroid within the grid cell
                set free 0.0
                set sum_x 0.0
                set sum_y 0.0
                dict for {y segments} $::spare::rows {
                    if {$y < $cy0 || $y + $row_height > $cy1} {
                        continue
                    }
                    foreach span [spare_free $y $cx0 $cx1] {
                        lassign $span a b
                        set length [expr {double($b - $a)}]
                        set free [expr {$free + $length * $row_height}]
                        set sum_x [expr {$sum_x + $length * $row_height * ($a + $b) / 2.0}]
                        set sum_y [expr {$sum_y + $length * $row_height * ($y + $row_height / 2.0)}]
                    }
                }
                set share [expr {$free / (double($cx1 - $cx0) * ($cy1 - $cy0))}]
                if {$share < $min_rows} {
                    puts [format "spare cells: %s cell %d,%d left without a group, %.0f%% free rows" $name $i $j \
                              [expr {100 * $share}]]
                    continue
                }
                # Registers within 50 um of the cell count as its own: global placement leaves some over a macro's
                # edge, and legalizing brings them into the nearest rows
                set near [spare_dbu 50]
                set held 0
                set spreads [dict create inside {} near {}]
                foreach place $register_places {
                    lassign $place px py
                    if {$px >= $cx0 - $near && $px < $cx1 + $near && $py >= $cy0 - $near && $py < $cy1 + $near} {
                        incr held
                        set where [expr {$px >= $cx0 && $px < $cx1 && $py >= $cy0 && $py < $cy1 ? "inside" : "near"}]
                        foreach key [lsort -unique [list $where near]] {
                            set spread [dict get $spreads $key]
                            if {$spread eq {}} {
                                set spread [list $px $py $px $py]
                            } else {
                                lassign $spread sx0 sy0 sx1 sy1
                                set spread [list [expr {min($sx0, $px)}] [expr {min($sy0, $py)}] \
                                                [expr {max($sx1, $px)}] [expr {max($sy1, $py)}]]
                            }
                            dict set spreads $key $spread
                        }
                    }
                }
                # The spread of the registers inside the cell, or of those near it where none stands inside
                set spread [dict get $spreads inside]
                if {$spread eq {}} {
                    set spread [dict get $spreads near]
                }
                if {$held > 0} {
                    set group_kind register
                } elseif {$kind eq "area"} {
                    set group_kind logic
                } else {
                    puts [format "spare cells: %s cell %d,%d left without a group, no register" $name $i $j]
                    continue
                }
                # A register group stands nearest the middle of those registers' spread, so that it shares their
                # clock branches and chains and reaches the outermost of them; a logic group nearest the centroid
                # of the free rows
                if {$group_kind eq "register"} {
                    lassign $spread sx0 sy0 sx1 sy1
                    set tx [expr {($sx0 + $sx1) / 2}]
                    set ty [expr {($sy0 + $sy1) / 2}]
                } else {
                    set tx [expr {round($sum_x / $free)}]
                    set ty [expr {round($sum_y / $free)}]
                }
                set placed [spare_place [dict get $footprints $group_kind] $tx $ty [list $cx0 $cy0 $cx1 $cy1]]
                if {$placed eq {}} {
                    error "spare cells: no room for a $group_kind group in $name cell $i,$j"
                }

                # Create the cells, then tie their inputs
                set counts [dict create]
                set tie_names [dict create]
                set tie_cells [dict create]
                set created {}
                set tie_places {}
                foreach entry $placed {
                    lassign $entry master role px py orient
                    if {[$master getName] in {sg13g2_tielo sg13g2_tiehi} && $role eq "tie"} {
                        lappend tie_places [list [$master getName] $px $py $orient]
                        continue
                    }
                    set inst [odb::dbInst_create $block $master [spare_name $group $master $role counts]]
                    $inst setOrient $orient
                    $inst setLocation $px $py
                    $inst setPlacementStatus FIRM
                    lappend created [list $inst $role]
                }
                set ties [dict create]
                foreach entry $created {
                    lassign $entry inst role
                    foreach iterm [$inst getITerms] {
                        set mterm [$iterm getMTerm]
                        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
                            continue
                        }
                        set pin [$mterm getName]
                        if {$role ne "" && $pin eq "CLK"} {
                            $iterm connect $clock_net
                        } elseif {$role ne "" && $pin eq "SCE"} {
                            $iterm connect $scan_enable
                        } elseif {$role ne "" && $pin eq "SCD"} {
                            # left for the chain stitching
                        } elseif {$role eq "reset" && $pin eq "RESET_B"} {
                            $iterm connect [spare_reset_net {*}[$inst getLocation]]
                        } elseif {$role eq "noreset" && $pin eq "RESET_B"} {
                            spare_tie $group $iterm hi ties tie_names
                        } else {
                            spare_tie $group $iterm lo ties tie_names
                        }
                    }
                }
                # Put the tie cells in the sites reserved for them, lows first, then highs
                set tie_insts {}
                foreach inst [$block getInsts] {
                    if {[string match [format "spare_%03d_tie*" $group] [$inst getName]]} {
                        lappend tie_insts $inst
                    }
                }
                set tie_insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tie_insts]
                set lo_places [lsearch -all -inline -index 0 $tie_places sg13g2_tielo]
                set hi_places [lsearch -all -inline -index 0 $tie_places sg13g2_tiehi]
                foreach inst $tie_insts {
                    if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
                        set lo_places [lassign $lo_places place]
                    } else {
                        set hi_places [lassign $hi_places place]
                    }
                    if {$place eq ""} {
                        error "spare cells: group $group needs more tie cells than were reserved"
                    }
                    lassign $place master_name px py orient
                    $inst setOrient $orient
                    $inst setLocation $px $py
                    $inst setPlacementStatus FIRM
                    lappend created [list $inst tie]
                }
                foreach entry $created {
                    lassign $entry inst role
                    set master [[$inst getMaster] getName]
                    dict incr summary $master
                    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
                    if {$role ni {reset noreset}} {
                        $inst setDoNotTouch 1
                    }
                }
                puts [format "spare cells: group %03d (%s, %s cell %d,%d) at %.2f %.2f um, %d cells, %.0f%% free rows" \
                          $group $group_kind $name $i $j [expr {double($tx) / $dbu}] [expr {double($ty) / $dbu}] \
                          [llength $created] [expr {100 * $share}]]
                incr group
            }
        }
    }
    global_connect

    # The insertion's own list, against which the routed level's spare cells are checked
    # (scripts/check_spares.py): every cell with its group, master and place
    if {[info exists ::env(REPORTS_DIR)]} {
        set stream [open $::env(REPORTS_DIR)/spares_inserted.csv w]
        puts $stream "name,type,x_um,y_um,orient"
        foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
            if {[string match spare_* [$inst getName]]} {
                lassign [$inst getLocation] x y
                puts $stream [format "%s,%s,%.3f,%.3f,%s" [$inst getName] [[$inst getMaster] getName] \
                                  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
            }
        }
        close $stream
    }

    set total 0
    dict for {master count} $summary {
        puts "spare cells: $count $master"
        incr total $count
    }
    puts [format "spare cells: %d groups, %d cells, %.0f um2, around %d fixed cells" $group $total $area $fixed_count]

}
::spare::insert
