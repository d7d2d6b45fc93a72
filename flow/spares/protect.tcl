# Spare cells: dont_touch on every one, registers included, once the last repair of the level has run
#
# The insertion marks the gates dont_touch at once. The registers stay free until here: the clock tree builder
# connects their clock pins, and hold repair may buffer their scan inputs, which a dont_touch cell refuses. Every
# spare cell must still be fixed where the insertion put it.
set block [ord::get_db_block]
set marked 0
set loose {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend loose "[$inst getName] ([$inst getPlacementStatus])"
    }
    $inst setDoNotTouch 1
    incr marked
}
if {[llength $loose] > 0} {
    error "spare cells: [llength $loose] not fixed: [lrange $loose 0 9]"
}
puts "spare cells: $marked fixed and dont_touch"
