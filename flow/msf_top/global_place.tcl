# Top after global placement

# Drop the south strip's region once its members are placed. It keeps every other cell out as well, so the
# buffers that repair, the tree and hold fixing add to the strip's nets would otherwise land beyond the keep-out.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    if {[$region getName] eq "south_strip"} {
        puts "global place: south strip region released, [llength [$region getRegionInsts]] instances stay in place"
        odb::dbRegion_destroy $region
    }
}

# Move every register that global placement left in a channel or over a partition to its module's own area, above
# or below where it stood: the band's lower edge for the band's modules, the strip's upper edge for the strip's, the
# nearer of the two for the rest. The legalizer would put such a register into the channel's rows, where the band's
# or the strip's tree has to reach it across the die: with the table check in the RTL the lookup's first-error
# registers stood there, and the strip's tree reached them over 1,500 um. In the band, the lookup's interface to the
# registers crosses the centre channel once, as 11 nets.
set dbu [$block getDbUnitsPerMicron]
set partition_boxes [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "msf_group" ? [$inst getBBox] : [continue]}
}]
set west [tcl::mathfunc::min {*}[lmap box $partition_boxes {$box xMin}]]
set east [tcl::mathfunc::max {*}[lmap box $partition_boxes {$box xMax}]]
set south [tcl::mathfunc::min {*}[lmap box $partition_boxes {$box yMin}]]
set north [tcl::mathfunc::max {*}[lmap box $partition_boxes {$box yMax}]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$inst findITerm CLK] eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$x < $west || $x >= $east || $y < $south || $y >= $north} {
        continue
    }
    if {[regexp {^(u_lookup|u_band|u_ingress\d+)[./]} [$inst getName]]} {
        set to_band 1
    } elseif {[regexp {^(u_regs|u_ahb_port|u_reset_sync)[./]} [$inst getName]]} {
        set to_band 0
    } else {
        set to_band [expr {$north - $y < $y - $south}]
    }
    if {$to_band} {
        $inst setLocation $x [expr {$north + 2 * $row_height}]
    } else {
        $inst setLocation $x [expr {$south - 2 * $row_height - [$master getHeight]}]
    }
    incr moved
}
puts "global place: $moved registers moved out of the channels and off the partitions"

# Spare-cell groups in the band, the south strip and the channels
source flow/spares/insert.tcl
