# Top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set midline [expr {$die_width / 2.0}]

# Place one macro by its lower left corner, and fix it
proc place_fixed {inst x y orientation} {
    set x [expr {round($x / 0.005) * 0.005}]
    set y [expr {round($y / 0.005) * 0.005}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "placed %-40s %-3s at %9.3f %9.3f" [$inst getName] $orientation $x $y]
}

# Partition array on the midline, two by two, above the south strip
set channel 40.0
set south_strip 330.0
set partitions {}
set tables {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        msf_group { dict set partitions [$inst getName] $inst }
        RM_IHPSG13_1P_512x32_c2_bm_bist { lappend tables $inst }
    }
}
if {[lsort [dict keys $partitions]] ne {u_group0 u_group1 u_group2 u_group3} || [llength $tables] != 2} {
    error "expected u_group0 to u_group3 and 2 table SRAMs, found [dict keys $partitions] and [llength $tables]"
}
set master [[dict get $partitions u_group0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set west [expr {$midline - $channel / 2.0 - $width}]
set east [expr {$midline + $channel / 2.0}]
set south $south_strip
set north [expr {$south + $height + $channel}]

# Mirror the east column so that its egress pins face the east edge
place_fixed [dict get $partitions u_group0] $west $north R0
place_fixed [dict get $partitions u_group1] $east $north MY
place_fixed [dict get $partitions u_group2] $west $south R0
place_fixed [dict get $partitions u_group3] $east $south MY

# Table SRAMs either side of the centre channel's line, pins down toward the lookup logic and the band registers
set tables [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tables]
set table_width [expr {[[[lindex $tables 0] getMaster] getWidth] / double($dbu)}]
set table_height [expr {[[[lindex $tables 0] getMaster] getHeight] / double($dbu)}]
set gap 40.0
set y [expr {$die_height - 103.78 - $table_height}]
place_fixed [lindex $tables 0] [expr {$midline - $gap - $table_width}] $y R0
place_fixed [lindex $tables 1] [expr {$midline + $gap}] $y R0

# Keep cells 20 um from the table SRAMs
foreach inst $tables {
    set box [$inst getBBox]
    set region [list [expr {[$box xMin] / double($dbu) - 20}] [expr {[$box yMin] / double($dbu) - 20}] \
                    [expr {[$box xMax] / double($dbu) + 20}] [expr {[$box yMax] / double($dbu) + 20}]]
    create_blockage -region $region
}

# Keep-out for the process and temperature monitor, in um. Only the top's TopMetal2 grid may cross it, so every lower
# layer gets a routing obstruction.
if {![info exists ::env(MONITOR_KEEPOUT)] || [llength $::env(MONITOR_KEEPOUT)] != 4} {
    error "MONITOR_KEEPOUT must hold the keep-out as x1 y1 x2 y2 in um"
}
set ::keepout $::env(MONITOR_KEEPOUT)
create_blockage -region $::keepout
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    lassign [lmap value $::keepout {expr {round($value * $dbu)}}] x1 y1 x2 y2
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
}
puts "keep-out [join $::keepout { }]"

# Pins, once the partitions are in place
source flow/msf_top/pins.tcl
