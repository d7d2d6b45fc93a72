# Spare-cell report of a level's layout, every cell found by query of its database
#
# SPARE_DB      the routed database
# SPARE_REPORT  the CSV to write: name, type, group, place in um, orientation, placement status, dont_touch and
#               the net on each signal pin
# Fails when the database has no spare cell.
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend spares [list [$inst getName] $inst]
    }
}
if {[llength $spares] == 0} {
    error "spare report: no spare_* cell in $::env(SPARE_DB)"
}

set stream [open $::env(SPARE_REPORT) w]
puts $stream "name,type,group,x_um,y_um,orient,placement,dont_touch,pins"
set types [dict create]
set groups [dict create]
set area 0.0
foreach entry [lsort -index 0 $spares] {
    lassign $entry name inst
    set master [$inst getMaster]
    regexp {^spare_(\d+)_} $name -> group
    dict set groups $group 1
    dict incr types [$master getName]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lassign [$inst getLocation] x y
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        lappend pins "[$mterm getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
    puts $stream [format "%s,%s,%s,%.3f,%.3f,%s,%s,%d,%s" $name [$master getName] $group \
                      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] \
                      [$inst getPlacementStatus] [$inst isDoNotTouch] [join $pins " "]]
}
close $stream

dict for {type count} $types {
    puts "spare report: $count $type"
}
puts [format "spare report: %d cells in %d groups, %.0f um2, written to %s" [llength $spares] [dict size $groups] \
          $area $::env(SPARE_REPORT)]
