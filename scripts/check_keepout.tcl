# Monitor keep-out on the routed top

proc fail {message} {
    puts "keepout: FAIL $message"
    exit 1
}

foreach name {KEEPOUT_DB MONITOR_KEEPOUT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
if {![file exists $::env(KEEPOUT_DB)]} {
    fail "no database $::env(KEEPOUT_DB)"
}
set numbers [lmap value $::env(MONITOR_KEEPOUT) {expr {[string is double -strict $value] ? $value : [continue]}}]
if {[llength $numbers] != 4 || [llength $::env(MONITOR_KEEPOUT)] != 4} {
    fail "MONITOR_KEEPOUT '$::env(MONITOR_KEEPOUT)' is not x1 y1 x2 y2 in um"
}
read_db $::env(KEEPOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $::env(MONITOR_KEEPOUT) {expr {round($value * $dbu)}}] left bottom right top
if {$left >= $right || $bottom >= $top} {
    fail "MONITOR_KEEPOUT '$::env(MONITOR_KEEPOUT)' is empty"
}
puts "keepout: [join $::env(MONITOR_KEEPOUT) { }] um in $::env(KEEPOUT_DB)"

# The one layer that the top's supply may cross the square on
set supply_layer TopMetal2

# Whether a box reaches into the square; one that only touches an edge does not
proc inside {box} {
    expr {[$box xMin] < $::right && [$box xMax] > $::left && [$box yMin] < $::top && [$box yMax] > $::bottom}
}

proc um {value} {
    format %.2f [expr {double($value) / $::dbu}]
}

proc first {names} {
    set names [lsort -unique $names]
    expr {[llength $names] > 4 ? "[join [lrange $names 0 3] {, }] and [expr {[llength $names] - 4}] more" :
          [join $names {, }]}
}

proc count {number noun} {
    return "$number $noun[expr {$number == 1 ? "" : "s"}]"
}

proc via_layers {via} {
    if {$via eq "NULL"} {
        return "?"
    }
    return "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
}

set failures {}

# Count instances, fill and taps included
set cells {}
set kinds [dict create]
foreach inst [$block getInsts] {
    if {[inside [$inst getBBox]]} {
        lappend cells [$inst getName]
        dict incr kinds [[$inst getMaster] getType]
    }
}
set detail [expr {[llength $cells] ? " ([join [dict keys $kinds] {, }]): [first $cells]" : ""}]
puts "keepout: instances [llength $cells]$detail"
if {[llength $cells]} {
    lappend failures "[count [llength $cells] instance] ([first $cells])"
}

# Count rows
set rows [lmap row [$block getRows] {expr {[inside [$row getBBox]] ? [$row getName] : [continue]}}]
puts "keepout: rows [llength $rows][expr {[llength $rows] ? ": [first $rows]" : ""}]"
if {[llength $rows]} {
    lappend failures "[count [llength $rows] row] ([first $rows])"
}

# Count the routed shapes of regular nets, vias included
set wire_nets {}
set wire_shapes 0
set wire_layers {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    set hits 0
    while {[$iterator next $shape]} {
        if {![inside $shape]} {
            continue
        }
        incr hits
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            lappend wire_layers [via_layers [expr {$via ne "NULL" ? $via : [$shape getVia]}]]
        } else {
            lappend wire_layers [[$shape getTechLayer] getName]
        }
    }
    if {$hits} {
        lappend wire_nets [$net getName]
        incr wire_shapes $hits
    }
}
set wire_layers [lsort -unique $wire_layers]
puts "keepout: regular wires [count $wire_shapes shape] of [count [llength $wire_nets] net][expr {$wire_shapes ?
      " on [join $wire_layers {, }]: [first $wire_nets]" : ""}]"
if {$wire_shapes} {
    lappend failures "wires of [count [llength $wire_nets] net] on [join $wire_layers {, }] ([first $wire_nets])"
}

# Sort special shapes into the supply's straps on the top layer and everything else
set straps {}
set others {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![inside $box]} {
                continue
            }
            if {[$box isVia]} {
                set via [$box getTechVia]
                set layer [via_layers [expr {$via ne "NULL" ? $via : [$box getBlockVia]}]]
            } else {
                set layer [[$box getTechLayer] getName]
            }
            if {$supply && ![$box isVia] && $layer eq $supply_layer} {
                lappend straps [list [$net getName] [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
            } else {
                lappend others "[$net getName] $layer [um [$box xMin]] [um [$box yMin]]"
            }
        }
    }
}
puts "keepout: special wires [count [llength $straps] "supply shape"] on $supply_layer, [llength $others] others"
foreach strap [lsort -index 1 -integer $straps] {
    lassign $strap name y1 y2 x1 x2
    puts "keepout:   $name strap y [um $y1] to [um $y2] ([um [expr {$y2 - $y1}]] um), x [um $x1] to [um $x2]"
}
foreach other [lrange $others 0 9] {
    puts "keepout:   $other"
}
if {[llength $others]} {
    lappend failures "[count [llength $others] "special shape"] off the supply's $supply_layer ([first $others])"
}

# Count metal fill
set fills [lmap fill [$block getFills] {
    set box [$fill getRect]
    expr {[inside $box] ? "[[$fill getTechLayer] getName] [um [$box xMin]] [um [$box yMin]]" : [continue]}
}]
puts "keepout: metal fill [llength $fills][expr {[llength $fills] ? ": [first $fills]" : ""}]"
if {[llength $fills]} {
    lappend failures "[count [llength $fills] "fill shape"] ([first $fills])"
}

# Count pin shapes, leaving the supply pins on the top layer
set pins {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[inside $box] && !($supply && [[$box getTechLayer] getName] eq $supply_layer)} {
                lappend pins [$bterm getName]
            }
        }
    }
}
set pins [lsort -unique $pins]
puts "keepout: pins [llength $pins][expr {[llength $pins] ? ": [first $pins]" : ""}]"
if {[llength $pins]} {
    lappend failures "[count [llength $pins] pin] ([first $pins])"
}

# Report blockages and obstructions over the square
set blockages [lmap blockage [$block getBlockages] {
    expr {[inside [$blockage getBBox]] ? ([$blockage isSoft] ? "soft" : "hard") : [continue]}
}]
set obstructions [lmap obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    expr {[inside $box] ? [[$box getTechLayer] getName] : [continue]}
}]
puts "keepout: placement blockages [llength $blockages] ([join $blockages {, }]), routing obstructions on\
      [expr {[llength $obstructions] ? [join $obstructions {, }] : "no layer"}]"

if {[llength $failures]} {
    fail [join $failures "; "]
}
puts "keepout: PASS"
