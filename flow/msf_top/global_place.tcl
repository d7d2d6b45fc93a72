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

# Spare-cell groups in the band, the south strip and the channels
source flow/spares/insert.tcl
