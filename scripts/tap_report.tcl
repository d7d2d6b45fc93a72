# Tap report of the top's H-tree

source flow/msf_top/arrivals.tcl
set block [ord::get_db_block]

# Partitions by master, north row first
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "msf_group"} {
        lappend partitions [list [$inst getName] [[$inst getBBox] yMin]]
    }
}
set partitions [lsort -integer -decreasing -index 1 $partitions]
set north_row [lindex $partitions 0 1]

# Arrivals at every corner of the session: taps, the top's branches, and the partitions' own tree delay
set stream [open $::env(TAP_REPORT) w]
puts $stream "corner,item,name,arrival_ns"
foreach corner $::env(CORNERS) {
    foreach partition $partitions {
        lassign $partition name row
        set pin [get_pins $name/clk]
        set arrival [::branch_arrival $pin $corner]
        set latency [::branch_partition_latency $::env(PARTITION_[string toupper $corner]_LIB) \
                         [::branch_slew $pin $corner]]
        set side [expr {$row == $north_row ? "north" : "south"}]
        puts $stream [format "%s,tap_%s,%s,%.4f" $corner $side $name $arrival]
        puts $stream [format "%s,partition_latency,%s,%.4f" $corner $name $latency]
        puts [format "tap report: %s %-9s %s tap %.4f ns, its registers %.4f ns later" $corner $name $side $arrival $latency]
    }
    foreach branch {band strip table} {
        set buffer [$block findInst htree_$branch]
        if {$buffer eq "NULL"} {
            continue
        }
        set sinks [::branch_sinks [[$buffer findITerm X] getNet]]
        set arrival [::branch_mean $sinks $corner]
        puts $stream [format "%s,branch_%s,%d,%.4f" $corner $branch [llength $sinks] $arrival]
        puts [format "tap report: %s %-6s branch, %d registers, mean %.4f ns" $corner $branch [llength $sinks] $arrival]
    }
}
close $stream
puts "tap report: wrote $::env(TAP_REPORT)"
