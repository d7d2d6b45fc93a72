# Signal wire into the monitor keep-out

foreach name {CASE_DB CASE_OUT MONITOR_KEEPOUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "keepout wire: $name is not set"
    }
}
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[[ord::get_db] getTech] findLayer Metal3]
lassign [lmap value $::env(MONITOR_KEEPOUT) {expr {round($value * $dbu)}}] left bottom right top
set centre_x [expr {($left + $right) / 2}]
set centre_y [expr {($bottom + $top) / 2}]

# Find the signal net whose Metal3 wire comes nearest the square
set best {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        if {[$shape isVia] || [$shape getTechLayer] ne $layer} {
            continue
        }
        set x [expr {[$shape xMax] - [$shape xMin] > [$shape yMax] - [$shape yMin] ?
                     min(max($centre_x, [$shape xMin]), [$shape xMax]) : ([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {[$shape yMax] - [$shape yMin] > [$shape xMax] - [$shape xMin] ?
                     min(max($centre_y, [$shape yMin]), [$shape yMax]) : ([$shape yMin] + [$shape yMax]) / 2}]
        set distance [expr {max($left - $x, $x - $right, 0) + max($bottom - $y, $y - $top, 0)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $net $x $y]
        }
    }
}
if {![llength $best]} {
    error "keepout wire: no signal net has a Metal3 wire"
}
lassign $best distance net x y

# Draw a Metal3 path from that wire to the centre of the square, added to the net's own wire
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
if {$x != $centre_x} {
    $encoder addPoint $centre_x $y
}
if {$y != $centre_y} {
    $encoder addPoint $centre_x $centre_y
}
$encoder end
puts [format "keepout wire: net %s, Metal3 from %.2f %.2f to %.2f %.2f, %.2f um from the square" [$net getName] \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($centre_x) / $dbu}] \
          [expr {double($centre_y) / $dbu}] [expr {double($distance) / $dbu}]]
write_db $::env(CASE_OUT)
