# Flat timing of the top with its partitions

# One corner and one mode a session: FLAT_CORNER (slow or fast), FLAT_MODE (func, capture or shift), FLAT_TOP and
# FLAT_GROUP (each level's final netlist and parasitics folder), FLAT_REPORT (summary file)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set ports_sdc [expr {[info exists ::env(FLAT_PORTS_SDC)] ? $::env(FLAT_PORTS_SDC) : "constraints/msf_top_ports.sdc"}]
set insertion_limit 5.1
set skew_limit 0.8
puts "flat timing: $mode mode at the $corner corner"

# Libraries of the corner: standard cells and every SRAM of both levels
set views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cells sram_corner
read_liberty $::env(PLATFORM_DIR)/lib/$cells.lib
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_${sram_corner}.lib
}

# Both levels' final netlists, the top linked with the partition's netlist in place of its abstract
read_verilog $::env(FLAT_GROUP)/layout/final.v
read_verilog $::env(FLAT_TOP)/layout/final.v
link_design msf_top
set partitions [lsort [lmap cell [get_cells -filter "ref_name == msf_group" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
    puts "flat timing: FAIL expected four partitions, found [llength $partitions]"
    exit 1
}

# Extracted parasitics of each level at this corner, the partition's at each of its instances
proc spef_of {folder corner} {
    set found [glob -nocomplain $folder/parasitics/*${corner}*.spef]
    if {[llength $found] != 1} {
        puts "flat timing: FAIL no single $corner parasitics file in $folder/parasitics, found [llength $found]"
        exit 1
    }
    return [lindex $found 0]
}
read_spef [spef_of $::env(FLAT_TOP) $corner]
foreach partition $partitions {
    read_spef -path $partition [spef_of $::env(FLAT_GROUP) $corner]
}
puts "flat timing: linked msf_top with [llength $partitions] partitions, parasitics read"

# Constraints of the mode, timed as after the tree
set ::clock_tree_built 1
read_sdc constraints/msf_top_$mode.sdc
set_propagated_clock [all_clocks]

# Port budgets from the top's reference, as the top's own sign-off counts them: the register nearest the mean
# clock arrival at the top's own rising-edge registers, midway between early and late, at this corner. The SDC
# alone would take the mean over the partitions' registers too, which arrive later, so the ports are timed again
# from that register.
proc in_partition {name} {
    foreach partition $::partitions {
        if {[string first "$partition/" $name] == 0} {
            return 1
        }
    }
    return 0
}
set arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    set name [get_full_name $cell]
    if {[in_partition $name] || ![string match sg13g2_* [get_property $cell ref_name]]} {
        continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        continue
    }
    lappend arrivals [list [get_full_name $pin] [expr {($late + $early) / 2.0}]]
}
if {![llength $arrivals]} {
    puts "flat timing: FAIL no clocked register of the top found"
    exit 1
}
set total 0.0
foreach entry $arrivals {
    set total [expr {$total + [lindex $entry 1]}]
}
set top_mean [expr {$total / [llength $arrivals]}]
set nearest ""
set nearest_time inf
foreach entry [lsort -index 0 $arrivals] {
    lassign $entry pin time
    if {abs($time - $top_mean) < abs($nearest_time - $top_mean)} {
        set nearest $pin
        set nearest_time $time
    }
}
set flat_mean [mean_clock_arrival clk]
set ::port_reference $nearest
source $ports_sdc
puts [format "flat timing: port reference %s, %.3f ns, mean of %d top registers %.3f ns (flat mean %.3f ns)" \
          $nearest $nearest_time [llength $arrivals] $top_mean $flat_mean]

# Setup and hold over every path, ports included
proc figure {command pattern} {
    with_output_to_variable text $command
    if {![regexp $pattern $text -> value]} {
        puts "flat timing: FAIL no figure in '$text'"
        exit 1
    }
    return $value
}
set setup_wns [figure {report_worst_slack -max -digits 4} {worst slack max (\S+)}]
set hold_wns [figure {report_worst_slack -min -digits 4} {worst slack min (\S+)}]
set setup_tns [figure {report_tns -max -digits 4} {tns max (\S+)}]
set hold_tns [figure {report_tns -min -digits 4} {tns min (\S+)}]
puts [format "flat timing: all paths, setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" \
          $setup_wns $setup_tns $hold_wns $hold_tns]

# Worst slack of a class of paths, inf where it has none
proc class_slack {side args} {
    with_output_to_variable text [list report_checks -path_delay $side {*}$args -format slack_only -digits 4]
    set worst inf
    foreach {line slack} [regexp -all -inline -line {^\S.*?\s+(-?[0-9]+\.[0-9]+)\s*$} $text] {
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}
set internal_setup [class_slack max -from [all_registers] -to [all_registers]]
set internal_hold [class_slack min -from [all_registers] -to [all_registers]]
set input_setup [class_slack max -from [all_inputs -no_clocks]]
set input_hold [class_slack min -from [all_inputs -no_clocks]]
set output_setup [class_slack max -to [all_outputs]]
set output_hold [class_slack min -to [all_outputs]]
puts [format "flat timing: register to register, setup WNS %.3f ns, hold WNS %.3f ns" $internal_setup $internal_hold]
puts [format "flat timing: from inputs, setup WNS %.3f ns, hold WNS %.3f ns" $input_setup $input_hold]
puts [format "flat timing: to outputs, setup WNS %.3f ns, hold WNS %.3f ns" $output_setup $output_hold]

# Worst paths of each class
foreach side {max min} {
    report_checks -path_delay $side -from [all_registers] -to [all_registers] -group_path_count 10 \
        -endpoint_path_count 1 -format end -digits 3
    report_checks -path_delay $side -from [all_inputs -no_clocks] -group_path_count 10 -endpoint_path_count 1 \
        -format end -digits 3
    report_checks -path_delay $side -to [all_outputs] -group_path_count 10 -endpoint_path_count 1 -format end \
        -digits 3
    report_checks -path_delay $side -format full_clock_expanded -digits 3
}

# Insertion delay over every flop and latch of both levels, from the late arrival of the rising edge. Skew over
# every sink of the tree, SRAM clock pins included, from late arrivals at the slow corner and early ones at the
# fast corner, as the partition's check counts it.
set property [expr {$corner eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]
set latest 0.0
set latest_pin ""
set sinks {}
set registers {}
foreach pin [all_registers -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set arrival [get_property $pin $property]
    if {$late eq "" || $arrival eq "" || $arrival > 1e10} {
        puts "flat timing: FAIL no clock arrives at [get_full_name $pin]"
        exit 1
    }
    lappend sinks [list $arrival [get_full_name $pin]]
    if {![string match sg13g2_* [get_property [get_property $pin instance] ref_name]]} {
        continue
    }
    lappend registers [list $arrival [get_full_name $pin]]
    if {$late > $latest} {
        set latest $late
        set latest_pin [get_full_name $pin]
    }
}
set count [llength $sinks]
set sinks [lsort -real -index 0 $sinks]
set registers [lsort -real -index 0 $registers]
lassign [lindex $sinks 0] earliest earliest_pin
lassign [lindex $sinks end] last last_pin
set skew [expr {$last - $earliest}]
set register_skew [expr {[lindex $registers end 0] - [lindex $registers 0 0]}]
puts [format "flat timing: %d sinks, %d of them registers, insertion delay %.3f ns at %s" $count \
          [llength $registers] $latest $latest_pin]
puts [format "flat timing: skew over every sink %.3f ns, from %.3f ns at %s to %.3f ns at %s" $skew $earliest \
          $earliest_pin $last $last_pin]
puts [format "flat timing: skew over the registers alone %.3f ns" $register_skew]

# Summary line for the make target, and the verdict
set misses {}
if {$setup_wns < 0} {
    lappend misses "setup WNS [format %.3f $setup_wns] ns"
}
if {$hold_wns < 0} {
    lappend misses "hold WNS [format %.3f $hold_wns] ns"
}
if {$latest > $insertion_limit} {
    lappend misses "insertion delay [format %.3f $latest] ns over $insertion_limit"
}
if {$skew > $skew_limit} {
    lappend misses "skew [format %.3f $skew] ns over $skew_limit"
}
set stream [open $::env(FLAT_REPORT) a]
puts $stream [format "%s,%s,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f,%d,%s" $mode $corner \
                  $internal_setup $internal_hold $input_setup $input_hold $output_setup $output_hold \
                  $setup_wns $setup_tns $hold_wns $hold_tns $nearest_time $latest $skew $register_skew $count \
                  [expr {[llength $misses] ? "FAIL" : "PASS"}]]
close $stream
if {[llength $misses]} {
    puts "flat timing: FAIL $mode $corner: [join $misses {, }]"
    exit 1
}
puts "flat timing: PASS $mode $corner"
exit 0
