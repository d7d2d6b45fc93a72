# Copy of a routed top with one trunk moved to Metal4

# Usage: DB=routed.odb NET=clk_trunk OUT=moved.odb, run in OpenROAD. Each segment of the net on TopMetal1 is drawn
# again on Metal4 along the same line; the vias are left out, as the layer check sums segments alone.
read_db $::env(DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set net [$block findNet $::env(NET)]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "trunk on Metal4: no routed net $::env(NET)"
}

# Collect the segments' centre lines
set segments {}
set iterator [odb::dbWireShapeItr]
$iterator begin [$net getWire]
set shape [odb::dbShape]
while {[$iterator next $shape]} {
    if {[$shape isVia]} {
        continue
    }
    set half [expr {min([$shape getDX], [$shape getDY]) / 2}]
    if {[$shape getDX] > [$shape getDY]} {
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set line [list [expr {[$shape xMin] + $half}] $y [expr {[$shape xMax] - $half}] $y]
    } else {
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set line [list $x [expr {[$shape yMin] + $half}] $x [expr {[$shape yMax] - $half}]]
    }
    set layer [$shape getTechLayer]
    if {[$layer getName] eq "TopMetal1"} {
        set layer [$tech findLayer Metal4]
    }
    lappend segments $layer $line
}

# Draw them again, one path each
odb::dbWire_destroy [$net getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
foreach {layer line} $segments {
    lassign $line x1 y1 x2 y2
    $encoder newPath $layer ROUTED
    $encoder addPoint $x1 $y1
    $encoder addPoint $x2 $y2
}
$encoder end
write_db $::env(OUT)
puts "trunk on Metal4: [expr {[llength $segments] / 2}] segments of $::env(NET) written to $::env(OUT)"
