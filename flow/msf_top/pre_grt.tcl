# Top before global routing

source flow/corner_rc.tcl
source flow/msf_top/antennas.tcl

# Keep less of Metal2 and Metal4 for pin access outside the band and the strip. The channels hold few cells but carry
# every net between band and strip: with the table check in the RTL about 150 nets cross the 40 um centre channel,
# against 121 in release 1.1, and at the platform script's shares its vertical tracks overflowed along its whole
# length at global routing (run record r30). The channels and margins keep 5% of Metal2 and none of Metal4; the band
# and the strip lose another 63% and 15% of the rest, which leaves them at 65% and 15%, as before.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition_boxes [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "msf_group" ? [$inst getBBox] : [continue]}
}]
set south [expr {[tcl::mathfunc::min {*}[lmap box $partition_boxes {$box yMin}]] / double($dbu)}]
set north [expr {[tcl::mathfunc::max {*}[lmap box $partition_boxes {$box yMax}]] / double($dbu)}]
set die [$block getDieArea]
set left [expr {[$die xMin] / double($dbu)}]
set right [expr {[$die xMax] / double($dbu)}]
set_global_routing_layer_adjustment Metal2 0.05
set_global_routing_layer_adjustment Metal4 0.0
foreach box [list [list $left [expr {[$die yMin] / double($dbu)}] $right $south] \
                 [list $left $north $right [expr {[$die yMax] / double($dbu)}]]] {
    set_global_routing_region_adjustment $box -layer Metal2 -adjustment 0.6316
    set_global_routing_region_adjustment $box -layer Metal4 -adjustment 0.15
}
puts [format "pre grt: Metal2 at 0.05 and Metal4 at 0 between %.2f and %.2f um, as before in the band and the strip" \
          $south $north]
