# South strip region and centre channel blockage, for global placement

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

# Keep global placement out of the centre channel between the strip and the band, and out of the channel between
# the partition rows, with soft blockages, which repair, the tree and the spare cells may still use. The channels
# hold the H-tree's trunk and runs and the nets between band and strip: with the table check in the RTL the placer
# pulled 60 of the lookup's registers into the centre channel, and their clock branches overflowed its vertical
# tracks at global routing; with that channel blocked, it put 42 into the other, where the strip's tree then reached
# them through a 930 um wire.
set partition_boxes [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "msf_group" ? [$inst getBBox] : [continue]}
}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set west [tcl::mathfunc::min {*}[lmap box $partition_boxes {$box xMin}]]
set east [tcl::mathfunc::max {*}[lmap box $partition_boxes {$box xMax}]]
set south [tcl::mathfunc::min {*}[lmap box $partition_boxes {$box yMin}]]
set north [tcl::mathfunc::max {*}[lmap box $partition_boxes {$box yMax}]]
set centre_x1 [tcl::mathfunc::max {*}[lmap box $partition_boxes {expr {[$box xMax] < $middle_x ? [$box xMax] : [continue]}}]]
set centre_x2 [tcl::mathfunc::min {*}[lmap box $partition_boxes {expr {[$box xMin] > $middle_x ? [$box xMin] : [continue]}}]]
set row_y1 [tcl::mathfunc::min {*}[lmap box $partition_boxes {$box yMax}]]
set row_y2 [tcl::mathfunc::max {*}[lmap box $partition_boxes {$box yMin}]]
foreach {name x1 y1 x2 y2} [list centre $centre_x1 $south $centre_x2 $north row $west $row_y1 $east $row_y2] {
    set channel [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $channel setSoft
    puts [format "%s channel: soft placement blockage %.2f %.2f %.2f %.2f" $name [expr {$x1 / double($dbu)}] \
              [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}
