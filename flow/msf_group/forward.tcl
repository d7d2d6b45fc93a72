# Forward register placement

# The forward copy of the band register drives the fwd_* ports on the south
# edge. Global placement leaves these registers and their output buffers spread
# along the west column, where they crowd its own logic, so after it each
# register is moved into a band of rows above its port and its buffers beside the
# port. The band input path has about 5 ns to spare for the long wire, and the
# output path keeps its 2.4 ns budget for the hop. Moving them before global
# placement, as fixed cells, changed the placement of everything else and
# crowded the column more.

set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Return the register behind an output port and the buffers on the way
proc register_behind {bterm} {
    set net [$bterm getNet]
    set buffers {}
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[[$driver getMaster] isSequential]} {
            return [list $driver $buffers]
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        lappend buffers $driver
        set net [lindex $inputs 0]
    }
    return ""
}

# Find the forward registers, ordered by the position of their ports
set forward {}
foreach bterm [$block getBTerms] {
    if {![string match "fwd_*" [$bterm getName]]} continue
    set path [register_behind $bterm]
    if {$path eq ""} {
        error "no register found behind port [$bterm getName]"
    }
    lassign [$bterm getFirstPinLocation] found x y
    lappend forward [list $x {*}$path]
}
set forward [lsort -integer -index 0 $forward]

# Deal the registers out over the rows in port order, and pack each row from
# the west so that no two overlap. The lowest row is left to the port buffers.
set rows 16
set bottom [expr {[$core yMin] + $row_height}]
foreach db_row [$block getRows] {
    set orient([lindex [$db_row getOrigin] 1]) [$db_row getOrient]
}
for {set row 0} {$row < $rows} {incr row} {
    set row_end($row) [$core xMin]
}
set index 0
foreach entry $forward {
    lassign $entry x register buffers
    foreach buffer $buffers {
        $buffer setOrient $orient([$core yMin])
        $buffer setLocation [expr {$x - $x % $site_width}] [$core yMin]
    }
    set row [expr {$index % $rows}]
    set width [[$register getMaster] getWidth]
    set left [expr {max($x - $width / 2, $row_end($row))}]
    set left [expr {$left - ($left - [$core xMin]) % $site_width}]
    if {$left < $row_end($row)} {
        incr left $site_width
    }
    set y [expr {$bottom + $row * $row_height}]
    $register setOrient $orient($y)
    $register setLocation $left $y
    set row_end($row) [expr {$left + $width}]
    incr index
}
puts [format "moved %d forward registers into %d rows above their ports" $index $rows]

# Spare-cell groups, once the forward registers stand in their rows
source flow/spares/insert.tcl
