# Top placement rows

# Cut rows just clear of the partitions, so that the 40 um channels keep rows for repeaters and tap buffers
cut_rows -halo_width_x 2 -halo_width_y 2

# Remove the rows from the keep-out, which then gets no Metal1 rails either
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $::env(MONITOR_KEEPOUT) {expr {round($value * $dbu)}}] \
    keepout_left keepout_bottom keepout_right keepout_top
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keepout_top || [$box yMax] <= $keepout_bottom || [$box xMax] <= $keepout_left ||
        [$box xMin] >= $keepout_right} {
        continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orientation [$row getOrient]
    lassign [$row getOrigin] x y
    set sites_left [expr {max(0, ($keepout_left - $x) / $step)}]
    set right_start [expr {$x + int(ceil(double($keepout_right - $x) / $step)) * $step}]
    set sites_right [expr {max(0, ([$box xMax] - $right_start) / $step)}]
    odb::dbRow_destroy $row
    if {$sites_left > 0} {
        odb::dbRow_create $block ${name}_west $site $x $y $orientation HORIZONTAL $sites_left $step
    }
    if {$sites_right > 0} {
        odb::dbRow_create $block ${name}_east $site $right_start $y $orientation HORIZONTAL $sites_right $step
    }
}
