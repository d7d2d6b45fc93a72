# Layers of the H-tree's trunks on a routed database

proc fail {message} {
    puts "trunk layers: FAIL $message"
    exit 1
}

foreach name {TRUNK_DB TRUNK_NETS TRUNK_LAYERS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {![file exists $::env(TRUNK_DB)]} {
    fail "no database $::env(TRUNK_DB)"
}
read_db $::env(TRUNK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Planned layers, from the lowest to the highest named
lassign [split $::env(TRUNK_LAYERS) -] low_name high_name
set low [$tech findLayer $low_name]
set high [$tech findLayer $high_name]
if {$low eq "NULL" || $high eq "NULL"} {
    fail "TRUNK_LAYERS $::env(TRUNK_LAYERS) names no two layers"
}
set planned [lmap layer [$tech getLayers] {
    expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [$low getRoutingLevel]
          && [$layer getRoutingLevel] <= [$high getRoutingLevel] ? [$layer getName] : [continue]}
}]

# Trunk nets by name or pattern, each pattern matching at least one regular net
set nets {}
foreach pattern $::env(TRUNK_NETS) {
    set matched [lmap net [$block getNets] {
        expr {[string match $pattern [$net getName]] ? $net : [continue]}
    }]
    if {![llength $matched]} {
        fail "no net matches $pattern"
    }
    lappend nets {*}$matched
}
set minimum [expr {[info exists ::env(TRUNK_MINIMUM)] ? $::env(TRUNK_MINIMUM) : 0.95}]
puts "trunk layers: [llength $nets] nets of $::env(TRUNK_DB), at least [expr {$minimum * 100}]% on [join $planned {, }]"

# Sum each net's wire segments by layer, along their length
set failed {}
foreach net $nets {
    set name [$net getName]
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        lappend failed $name
        puts "trunk layers: $name has no regular wire"
        continue
    }
    set lengths [dict create]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set dx [$shape getDX]
        set dy [$shape getDY]
        dict incr lengths [[$shape getTechLayer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
    }
    set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
    set on_plan 0
    foreach layer $planned {
        if {[dict exists $lengths $layer]} {
            incr on_plan [dict get $lengths $layer]
        }
    }
    set share [expr {$total > 0 ? double($on_plan) / $total : 0.0}]
    set layers [join [lmap {layer length} [lsort -stride 2 -index 1 -integer -decreasing $lengths] {
        format "%s %.1f" $layer [expr {double($length) / $dbu}]
    }] ", "]
    set verdict [expr {$share >= $minimum ? "ok" : "OFF"}]
    puts [format "trunk layers: %-18s %7.1f um, %5.1f%% planned (%s) %s" $name [expr {double($total) / $dbu}] \
              [expr {$share * 100}] $layers $verdict]
    if {$share < $minimum} {
        lappend failed $name
    }
}
if {[llength $failed]} {
    fail "off the planned layers: [join $failed {, }]"
}
puts "trunk layers: PASS"
