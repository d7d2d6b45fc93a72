# South strip region, for global placement

# Hold the AHB port, the registers and the reset synchronizer in the south strip west of the keep-out. Without it
# the placer pulls the counters up to the band, where their pulses start. The region is made here, after the scan
# flops replace the plain ones, because new instances join no region. The lowest five rows stay outside it for the
# AHB pins' port buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set south [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "msf_group" ? [[$inst getBBox] yMin] : [continue]}
}]]
set keepout_west [lindex $::env(MONITOR_KEEPOUT) 0]
set strip_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu) + 5 * $row_height}] \
                   [expr {$keepout_west - 2.0}] [expr {$south / double($dbu) - 2.0}]]
set strip [odb::dbRegion_create $block south_strip]
lassign [lmap value $strip_box {expr {round($value * $dbu)}}] x1 y1 x2 y2
odb::dbBox_create $strip $x1 $y1 $x2 $y2
$strip setRegionType INCLUSIVE
set members 0
foreach inst [$block getInsts] {
    if {[regexp {^(u_ahb_port|u_regs|u_reset_sync)[./]} [$inst getName]]} {
        $strip addInst $inst
        incr members
    }
}
puts "strip region: [join [lmap value $strip_box {format %.2f $value}] { }] with $members instances"
