# Spare cells' share of a level's power
#
# SPARE_DB       the routed database
# SPARE_SPEF     its parasitics at the typical corner
# SPARE_SDC      its functional constraints
# SPARE_LIBS     Liberty files of the typical corner, the level's macros included
# Power at the typical corner with the timer's default activity (0.1 on data, the clock toggling every cycle), for
# the level, its spare cells and their registers; the share is of this session's own total.
foreach lib $::env(SPARE_LIBS) {
    read_liberty $lib
}
read_db $::env(SPARE_DB)
read_spef $::env(SPARE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SPARE_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set spares {}
set registers {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend spares [$inst getName]
        if {[string match spare_*_reg_* [$inst getName]]} {
            lappend registers [$inst getName]
        }
    }
}
if {[llength $spares] == 0} {
    error "spare power: no spare_* cell in $::env(SPARE_DB)"
}

# Total, then the spare cells and their registers alone
proc spare_power_of {cells} {
    set total 0.0
    foreach cell $cells {
        set power [sta::instance_power [get_cells $cell] [sta::cmd_corner]]
        set total [expr {$total + [lindex $power 3]}]
    }
    return $total
}
set design [lindex [sta::design_power [sta::cmd_corner]] 3]
set spare [spare_power_of $spares]
set spare_registers [spare_power_of $registers]
puts [format "spare power: level %.3f mW, %d spare cells %.4f mW (%.3f%%), of which %d registers %.4f mW" \
          [expr {$design * 1e3}] [llength $spares] [expr {$spare * 1e3}] [expr {100 * $spare / $design}] \
          [llength $registers] [expr {$spare_registers * 1e3}]]
