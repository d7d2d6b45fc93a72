# AHB port power-up ECO on the routed top

# The netlist change of the AHB port's power-up fix is written here as edits of release 1.4's routed database: the
# response and read data registers lose their reset, the response takes new next-state logic, the register of
# capture_in_reset holds error_first, and the capture's valid bit gets a new clear. No placed cell is moved: the
# new gates go to free sites near their logic, the gates that only the old logic used are removed, the changed
# nets are routed by the router, and timing is repaired on the extracted routes. The result is the eco variant's
# 6_1_fill, from which the flow writes the final views.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

# Names as the database holds them, with the brackets of bus bits escaped
proc ::eco_name {name} {
    string map {[ \\[ ] \\]} $name
}
proc ::eco_inst {name} {
    set inst [[ord::get_db_block] findInst [::eco_name $name]]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}
proc ::eco_net_of {name pin} {
    set iterm [[::eco_inst $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $name/$pin is not connected"
    }
    $iterm getNet
}
proc ::eco_net {name} {
    set net [[ord::get_db_block] findNet [::eco_name $name]]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

# Signatures of the signal nets, to find every net whose pins change. Cells go by their database id, so that the
# registers' new names leave their clock and scan nets alone.
proc ::eco_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getId]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Extract the routes in OpenROAD from the layout as DEF, with the technology LEF's cut resistance, and read them at
# each corner with sign-off's spread of capacitance, as the stage on the routes does (route_branches.tcl)
source flow/corner_rc.tcl
proc ::eco_extract {name} {
    set def $::env(RESULTS_DIR)/$name.def
    set spef $::env(RESULTS_DIR)/$name.spef
    write_def $def
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    set log [exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit flow/extract.tcl 2>@1]
    puts [join [lrange [split $log "\n"] end-1 end] "\n"]
    file delete $def
    set stream [open $spef]
    set text [read $stream]
    close $stream
    foreach {corner factor} $::corner_rc_scale {
        if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $factor PF\n" scaled]} {
            error "eco: $spef has no capacitance unit of 1 PF to scale"
        }
        set stream [open [file rootname $spef]_$corner.spef w]
        puts -nonewline $stream $scaled
        close $stream
        read_spef -corner $corner [file rootname $spef]_$corner.spef
    }
}

# Worst slack of each corner, and of the paths through the new and reconnected pins, into the log and a report
proc ::eco_timing {step} {
    set file $::env(REPORTS_DIR)/eco_$step.rpt
    file delete $file
    set pins [lmap iterm $::eco_endpoints {get_pins [::eco_pin_name $iterm]}]
    foreach corner $::env(CORNERS) {
        foreach kind {max min} {
            puts "eco: $step, worst $kind path at the $corner corner"
            report_checks -path_delay $kind -corner $corner -group_path_count 1 -format end -digits 4
            report_checks -path_delay $kind -corner $corner -group_path_count 1 -format end -digits 4 >> $file
            if {[llength $pins]} {
                report_checks -path_delay $kind -corner $corner -through $pins -group_path_count 1 -digits 4 \
                    -format end >> $file
            }
        }
    }
    puts "eco: timing of step $step in $file"
}
# Middle of a cell
proc ::eco_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc ::eco_pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# New cells are recorded with the nets whose other pins set their place
set ::eco_cells {}
set ::eco_endpoints {}
set ::eco_count 0
proc ::eco_add {master name pins {net ""}} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no cell $master"
    }
    set inst [odb::dbInst_create $block $cell [::eco_name $name]]
    foreach {pin input} $pins {
        [$inst findITerm $pin] connect $input
    }
    if {$net eq ""} {
        set net [odb::dbNet_create $block [::eco_name eco_net[incr ::eco_count]]]
    }
    foreach mterm [$cell getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            [$inst findITerm [$mterm getName]] connect $net
        }
    }
    lappend ::eco_cells $inst
    return $net
}
proc ::eco_gate {master name pins} {
    ::eco_add $master $name $pins
}


# Reconnect one input pin to another net
proc ::eco_reconnect {name pin net} {
    set iterm [[::eco_inst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    lappend ::eco_endpoints $iterm
    puts "eco: $name/$pin reconnected to [$net getName]"
}

# Nets and timing before the change
::eco_extract eco_before
set_case_analysis 0 [get_ports {scan_en test_mode}]
set ::eco_endpoints {}
::eco_timing before
set before [::eco_signatures]
set old_insts [dict create]
set old_locations [dict create]
set fillers 0
foreach inst [$block getInsts] {
    dict set old_insts [$inst getName] 1
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fillers
    } else {
        dict set old_locations [$inst getName] [$inst getLocation]
    }
}
remove_fillers
puts "eco: $fillers fill cells taken out"

# Cells held by dont_touch, the spare cells among them, which keep it
set touch_held {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend touch_held [$inst getName]
    }
}

# Check that a gate of the old logic is the one expected, and give the net on one of its pins
proc ::eco_gate_net {name master pin} {
    set inst [::eco_inst $name]
    if {[[$inst getMaster] getName] ne $master} {
        error "eco: $name is [[$inst getMaster] getName], not $master"
    }
    ::eco_net_of $name $pin
}

# Registers of the port, and the signals of the old logic that the new one shares
set ready_name {u_ahb_port.ahb_hreadyout$_DFF_PP0_}
set resp_name {u_ahb_port.ahb_hresp$_DFF_PP0_}
set ready [::eco_net_of $ready_name Q]
set resp [::eco_net_of $resp_name Q]
set valid_ok [::eco_net_of {u_ahb_port.capture_ok$_DFFE_PN0P_} Q]
set size_ok [::eco_net_of {u_ahb_port.capture_size_ok$_DFFE_PP_} Q]
set release [::eco_net_of $ready_name RESET_B]
set no_transfer [::eco_gate_net {u_ahb_port._2278_} sg13g2_nand3_1 Y]
set waiting [::eco_gate_net _4287_ sg13g2_nor2_2 Y]
set valid_low [::eco_gate_net _4287_ sg13g2_nor2_2 B]
set not_waiting [::eco_gate_net {u_ahb_port._1150_} sg13g2_inv_1 Y]
set bus_size_ok [::eco_gate_net {u_ahb_port._2275_} sg13g2_nor3_2 Y]
set access_done [::eco_gate_net {u_ahb_port._2280_} sg13g2_a22oi_1 B1]
set top_release [::eco_gate_net {u_ahb_port._2284_} sg13g2_a22oi_1 A2]
set old_ready_d [::eco_net_of $ready_name D]
set old_resp_d [::eco_net_of $resp_name D]
foreach {what net} [list "rst_sync_n" $release "rst_top_n" $top_release "ahb_hready" \
                        [::eco_gate_net {u_ahb_port._2278_} sg13g2_nand3_1 A]] {
    puts "eco: $what as [$net getName]"
}

# First cycle of an ERROR response: the register that held capture_in_reset, which the change leaves without a
# use, takes its place on the clock tree and in the scan chain
set first_old {u_ahb_port.capture_in_reset$_DFFE_PP_}
set first_name {u_ahb_port.error_first$_DFF_P_}
set error_first [::eco_net_of $first_old Q]
set old_first_d [::eco_net_of $first_old D]
set tie_master [[[[::eco_net_of $first_old RESET_B] getFirstOutput] getInst] getMaster]
if {[$tie_master getName] ne "sg13g2_tiehi"} {
    error "eco: $first_old has its reset on [$tie_master getName], not a tie cell"
}

# ERROR: a wrong size, or a transfer that rst_n has met; it starts unless its first cycle is on
set refused [::eco_gate sg13g2_nand2_1 eco_refused [list A $size_ok B $valid_ok]]
set first_low [::eco_gate sg13g2_inv_1 eco_first_low [list A $error_first]]
set error_start_low [::eco_gate sg13g2_nand3_1 eco_error_start_low [list A $waiting B $refused C $first_low]]
set error_start [::eco_gate sg13g2_inv_1 eco_error_start [list A $error_start_low]]

# A new transfer of the wrong size while released
set wrong_size [::eco_gate sg13g2_nor2_1 eco_wrong_size [list A $no_transfer B $bus_size_ok]]
set size_error [::eco_gate sg13g2_and4_1 eco_size_error [list A $release B $top_release C $not_waiting D $wrong_size]]
set first_next [::eco_gate sg13g2_or2_1 eco_first_next [list A $error_start B $size_error]]
::eco_reconnect $first_old D $first_next

# Ready: while released, done or no new transfer; in the last cycle of reset, nothing waiting
set ready_run [::eco_gate sg13g2_mux2_1 eco_ready_run [list A0 $no_transfer A1 $access_done S $waiting]]
set ready_idle [::eco_gate sg13g2_and2_1 eco_ready_idle [list A $valid_low B $no_transfer]]
set ready_open [::eco_gate sg13g2_mux2_1 eco_ready_open [list A0 $ready_idle A1 $ready_run S $top_release]]
set ready_held [::eco_gate sg13g2_and3_1 eco_ready_held [list A $release B $ready_open C $error_start_low]]
set ready_next [::eco_gate sg13g2_or2_1 eco_ready_next [list A $error_first B $ready_held]]

# Response: ERROR in both its cycles, or a wrong size
set resp_next [::eco_gate sg13g2_or3_1 eco_resp_next [list A $error_first B $error_start C $size_error]]

# The response and read data registers lose their reset, each with a tie cell of its own, and every changed
# register takes the name that synthesis of the patched RTL gives it
proc ::eco_rename {old new} {
    upvar old_locations old_locations old_insts old_insts
    set old [::eco_name $old]
    set new [::eco_name $new]
    [[ord::get_db_block] findInst $old] rename $new
    dict set old_locations $new [dict get $old_locations $old]
    dict unset old_locations $old
    dict set old_insts $new 1
    puts "eco: $old renamed $new"
}
::eco_reconnect $ready_name D $ready_next
::eco_reconnect $resp_name D $resp_next
set data_names {}
foreach inst [$block getInsts] {
    set name [string map {\\[ [ \\] ]} [$inst getName]]
    if {[string match {u_ahb_port.ahb_hrdata\[*\]$_DFF_PP0_} $name]} {
        lappend data_names $name
    }
}
if {[llength $data_names] != 32} {
    error "eco: [llength $data_names] read data registers, not 32"
}
set data_resets [dict create]
foreach old [concat [list $ready_name $resp_name] [lsort -dictionary $data_names]] {
    set new [string map {$_DFF_PP0_ $_DFF_P_} $old]
    dict set data_resets $new [::eco_net_of $old RESET_B]
    set tie [::eco_add sg13g2_tiehi ${new}_tie {}]
    ::eco_reconnect $old RESET_B $tie
    ::eco_rename $old $new
}
::eco_rename $first_old $first_name
$error_first rename [::eco_name u_ahb_port.error_first]

# The capture's valid bit is cleared at a low ahb_hready whenever capture_ok is low: the gate that held it
# for a transfer taken in reset now takes capture_ok on both inputs
::eco_reconnect {u_ahb_port._1149_} A1 $valid_ok

# Read data go out only once the fabric has left reset, now that no reset clears them: each read data register's
# next state takes rst_top_n as well, through a buffer of its own among the registers, so that the reset tree
# gains one load. Taken from the tree's nets beside each register instead, the recovery path into the lookup lost
# 8 ps; taken straight from one net of the tree, 0.8 ps.
set data_release [::eco_gate sg13g2_buf_4 eco_data_release [list A $top_release]]
foreach name $data_names {
    set new [string map {$_DFF_PP0_ $_DFF_P_} $name]
    set gated [::eco_gate sg13g2_and2_1 ${new}_released [list A [::eco_net_of $new D] B $data_release]]
    ::eco_reconnect $new D $gated
}
puts "eco: [llength $::eco_cells] cells added by the netlist change"

# Remove the gates that only the old logic used, from the old next-state nets back
set removed_gates {}
set candidates [list $old_ready_d $old_resp_d $old_first_d]
while {[llength $candidates]} {
    set net [lindex $candidates 0]
    set candidates [lrange $candidates 1 end]
    if {[$net isSpecial] || [llength [$net getBTerms]]} {
        continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || $driver eq "" || [$driver isDoNotTouch] || [[$driver getMaster] isSequential] ||
        [string match spare_* [$driver getName]]} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal]} {
            $iterm disconnect
            lappend candidates $input
        }
    }
    lappend removed_gates [$driver getName]
    dict unset old_locations [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
puts "eco: [llength $removed_gates] gates of the old logic removed: [lsort $removed_gates]"

# Place each new cell at the mean of the pins that share its data nets; a new cell joins the mean once it has a
# place. Clock, reset and scan pins do not pull, nor do nets of over 24 pins; a tie cell goes beside its register.
set new_names [dict create]
foreach inst $::eco_cells {
    dict set new_names [$inst getName] 1
}
set targets [dict create]

# The read data's release buffer stands amid the registers that it drives, since its input net is too large to
# pull it anywhere
set xs {}
set ys {}
foreach name $data_names {
    lassign [::eco_center [::eco_inst [string map {$_DFF_PP0_ $_DFF_P_} $name]]] x y
    lappend xs $x
    lappend ys $y
}
set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
set inst [::eco_inst eco_data_release]
dict set targets [$inst getName] [list $x $y]
$inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
$inst setPlacementStatus PLACED
for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $::eco_cells {
        if {[$inst getName] eq "eco_data_release"} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} ||
                [[$iterm getMTerm] getName] in {CLK RESET_B SCD SCE} || [llength [$net getITerms]] > 24} {
                continue
            }
            foreach other [$net getITerms] {
                set owner [$other getInst]
                if {$owner eq $inst || [[$other getMTerm] getName] in {CLK SCD SCE} ||
                    ([[$other getMTerm] getName] eq "RESET_B" && [[$inst getMaster] getName] ne "sg13g2_tiehi")} {
                    continue
                }
                if {[dict exists $new_names [$owner getName]] && ![dict exists $targets [$owner getName]]} {
                    continue
                }
                set box [$other getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs]} {
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            dict set targets [$inst getName] [list $x $y]
            $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $::eco_cells {
    if {![dict exists $targets [$inst getName]]} {
        error "eco: no place found for [$inst getName]"
    }
}

# Legalize the new cells alone, every placed cell held where it is
proc ::eco_place_alone {names} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $names [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# Wires of the clock tree below the trunks on Metal1 and Metal2 and their vias, within a box. The router holds
# these as they are, so a cell under them can find no access to its pins.
proc ::eco_clock_boxes {x1 y1 x2 y2} {
    set boxes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" ||
            [regexp {^clk_(trunk|centre|north|south|run_.*)$} [$net getName]]} {
            continue
        }
        set iterator [odb::dbWireShapeItr]
        $iterator begin [$net getWire]
        set shape [odb::dbShape]
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set low [[[$shape getTechVia] getBottomLayer] getName]
            } else {
                set low [[$shape getTechLayer] getName]
            }
            if {$low ni {Metal1 Metal2} || [$shape xMax] < $x1 || [$shape xMin] > $x2 || [$shape yMax] < $y1 ||
                [$shape yMin] > $y2} {
                continue
            }
            lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $boxes
}
proc ::eco_under_clock {inst boxes} {
    set box [$inst getBBox]
    foreach other $boxes {
        lassign $other x1 y1 x2 y2
        if {$x1 < [$box xMax] && $x2 > [$box xMin] && $y1 < [$box yMax] && $y2 > [$box yMin]} {
            return 1
        }
    }
    return 0
}

# Legalize, then move each new cell that stands under a clock wire again, with those wires as placement blockages
proc ::eco_legalize {names} {
    set block [ord::get_db_block]
    ::eco_place_alone $names
    set xs {}
    set ys {}
    dict for {name _} $names {
        set box [[$block findInst $name] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set margin [expr {50 * [$block getDbUnitsPerMicron]}]
    set boxes [::eco_clock_boxes [expr {[tcl::mathfunc::min {*}$xs] - $margin}] \
                   [expr {[tcl::mathfunc::min {*}$ys] - $margin}] [expr {[tcl::mathfunc::max {*}$xs] + $margin}] \
                   [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
    for {set round 0} {$round < 4} {incr round} {
        set under [dict create]
        dict for {name _} $names {
            if {[::eco_under_clock [$block findInst $name] $boxes]} {
                dict set under $name 1
            }
        }
        if {[dict size $under] == 0} {
            return
        }
        puts "eco: [dict size $under] new cells under clock wires, placed again"
        set blockages {}
        foreach box $boxes {
            lappend blockages [odb::dbBlockage_create $block {*}$box]
        }
        ::eco_place_alone $under
        foreach blockage $blockages {
            odb::dbBlockage_destroy $blockage
        }
    }
    error "eco: new cells still stand under clock wires after four rounds"
}
::eco_legalize $new_names
set farthest 0
dict for {name target} $targets {
    lassign [[$block findInst $name] getLocation] x y
    set inst [$block findInst $name]
    set moved [expr {(abs($x + [[$inst getMaster] getWidth] / 2 - [lindex $target 0]) +
                      abs($y + [[$inst getMaster] getHeight] / 2 - [lindex $target 1])) / double($dbu)}]
    set farthest [expr {max($farthest, $moved)}]
}
puts [format "eco: %d new cells legalized, at most %.1f um from their targets" [dict size $targets] $farthest]


# Route the changed nets: the trunks are drawn again as release 1.4 drew them and held as special nets, as in the
# flow's detailed routing, and compared with release 1.4's afterwards
proc ::eco_trunk_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        if {![regexp {^clk_(trunk|centre|north|south|run_.*)$} [$net getName]] || [$net getWire] eq "NULL"} {
            continue
        }
        set iterator [odb::dbWireShapeItr]
        $iterator begin [$net getWire]
        set shape [odb::dbShape]
        while {[$iterator next $shape]} {
            set layer [expr {[$shape isVia] ? [[$shape getTechVia] getName] : [[$shape getTechLayer] getName]}]
            lappend shapes [list [$net getName] $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    lsort $shapes
}
# Clock nets other than the trunks are held as special nets too while the router works, with their wires kept, so
# that no branch or leaf of the tree is routed again: in a first trial the router moved the table SRAMs' clock
# branch onto TopMetal2 and eight of the south strip's leaves
proc ::eco_clock_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && [$net getWire] ne "NULL" &&
            ![dict exists $::trunk_drawn [$net getName]]} {
            lappend nets $net
        }
    }
    return $nets
}
proc ::eco_wire_shapes {nets} {
    set shapes {}
    foreach net $nets {
        set iterator [odb::dbWireShapeItr]
        $iterator begin [$net getWire]
        set shape [odb::dbShape]
        while {[$iterator next $shape]} {
            set layer [expr {[$shape isVia] ? [[$shape getTechVia] getName] : [[$shape getTechLayer] getName]}]
            lappend shapes [list [$net getName] $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    lsort $shapes
}
proc ::eco_hold_clocks {nets} {
    foreach net $nets {
        set swire [odb::dbSWire_create $net ROUTED]
        set iterator [odb::dbWireShapeItr]
        $iterator begin [$net getWire]
        set shape [odb::dbShape]
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax] NONE
            }
        }
        $net setSpecial
    }
}
proc ::eco_release_clocks {nets} {
    foreach net $nets {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
    }
}

# One detailed route of the changed nets within the flow's routing layers, trunks and clock nets held
proc ::eco_detailed_route {step} {
    set clocks [::eco_clock_nets]
    set shapes [::eco_wire_shapes $clocks]
    ::trunk_freeze
    ::eco_hold_clocks $clocks
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_${step}_drc.rpt -droute_end_iter 64 -verbose 1 \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
    ::eco_release_clocks $clocks
    ::trunk_release
    if {[::eco_wire_shapes $clocks] ne $shapes} {
        error "eco: $step, the router changed the wires of clock nets that it was to leave alone"
    }
    puts "eco: $step, [llength $clocks] clock nets held as routed"
}
proc ::eco_route {step} {
    set block [ord::get_db_block]
    set touched 0
    dict for {name pins} [::eco_signatures] {
        if {![dict exists $::eco_before $name] || [dict get $::eco_before $name] ne $pins} {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr touched
        }
    }
    puts "eco: $step, $touched nets to route"
    global_route -end_incremental
    ::eco_detailed_route $step
    set rounds 0
    while {[check_antennas] && $rounds < 3} {
        repair_antennas
        ::eco_detailed_route $step
        incr rounds
    }
    set ::eco_before [::eco_signatures]
}
set ::eco_before $before
set trunk_shapes [::eco_trunk_shapes]
source $::env(FASTROUTE_TCL)
global_route -start_incremental
source flow/msf_top/trunk_routes.tcl
::trunk_release
if {[::eco_trunk_shapes] ne $trunk_shapes} {
    error "eco: the trunks as drawn again differ from release 1.4's"
}
puts "eco: [llength $trunk_shapes] shapes of the trunks drawn again as in release 1.4"
::eco_route route
write_db $::env(RESULTS_DIR)/eco_routed.odb

# Repair on the extracted routes at both corners. Release 1.4's cells are held: only buffers on nets and the new
# cells' sizes may change, so that no placed cell moves or is resized, and none is removed but the old logic's.
::eco_extract eco_routed
::eco_timing routed
foreach inst [$block getInsts] {
    if {[dict exists $old_insts [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
global_route -start_incremental

# Slew and load on the nets that the change made or loaded, the rest held. Sign-off's slow corner has read 10% more
# slew than this extraction on long nets (1.10 ns at a 1 ns limit in release 1.2's ECO), so these nets are
# repaired with 25% in hand.
set held_nets {}
set now [::eco_signatures]
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $now $name] && [dict exists $before $name] && [dict get $now $name] eq [dict get $before $name]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 25 -cap_margin 25
set_case_analysis 0 [get_ports {scan_en test_mode}]
foreach net $held_nets {
    $net setDoNotTouch 0
}
# The ECO repairs hold to 0.03 ns on its own extraction, where the stage on the routes aims at 0.01 ns: with
# 0.01 ns, sign-off read the reset synchronizer's scan enable 0.017 ns lower than this extraction, at -0.014 ns.
set ::eco_hold_repair [list -hold -hold_margin 0.03 -hold_missed_only -skip_cell_moves -skip_placing_again \
                          -skip_last_gasp]
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_remap -skip_buffer_removal \
    -skip_vt_swap -skip_cell_moves -skip_placing_again -skip_last_gasp
repair_timing {*}$::eco_hold_repair

# Hold in the test modes: capture mode times the reset input and the scan enable from the mean clock arrival,
# as sign-off does, then shift mode the shift paths. Release 1.2's ECO found sign-off's capture-mode hold on the
# scan enable into the reset synchronizer 0.010 ns short where only functional hold was repaired.
set_case_analysis 1 [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports rst_n]
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports {rst_n scan_en}]
repair_timing {*}$::eco_hold_repair
set_case_analysis 1 [get_ports scan_en]
repair_timing {*}$::eco_hold_repair
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_false_path -hold -from [get_ports rst_n]
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach name $touch_held {
    [$block findInst $name] setDoNotTouch 1
}
set repair_names [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $old_insts [$inst getName]]} {
        dict set repair_names [$inst getName] 1
    }
}
::eco_legalize $repair_names
::eco_route repair

# Fill, supplies, and the trunks against release 1.4's
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {[::eco_trunk_shapes] ne $trunk_shapes} {
    error "eco: the trunks differ from release 1.4's"
}

# Cells against release 1.4: added, none moved, and none removed but the old logic's gates
set moved 0
set removed 0
set current [dict create]
foreach inst [$block getInsts] {
    dict set current [$inst getName] [$inst getLocation]
}
dict for {name location} $old_locations {
    if {![dict exists $current $name]} {
        incr removed
    } elseif {[dict get $current $name] ne $location} {
        incr moved
    }
}
set added 0
set fill_now 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fill_now
    } elseif {![dict exists $old_insts [$inst getName]]} {
        incr added
    }
}
set report [open $reports/eco_cells.rpt w]
foreach line [list "cells added by the netlist change [llength $::eco_cells]" \
                  "cells added in all, fill aside $added" \
                  "cells added by repair [expr {$added - [llength $::eco_cells]}]" \
                  "cells moved, fill aside $moved" "cells removed, fill aside [llength $removed_gates]" \
                  "cells removed other than the old logic's gates $removed" \
                  "fill cells before $fillers, after $fill_now"] {
    puts $report $line
    puts "eco: $line"
}
close $report
set masters [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $old_insts [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict incr masters [[$inst getMaster] getName]
    }
}
puts "eco: new cells by master: $masters"
if {$moved || $removed} {
    dict for {name location} $old_locations {
        if {[dict exists $current $name] && [dict get $current $name] ne $location} {
            puts "eco: moved $name from $location to [dict get $current $name]"
        }
    }
    write_db $::env(RESULTS_DIR)/eco_failed.odb
    error "eco: $moved cells moved and $removed removed"
}

# Time the result as extracted
::eco_extract eco_after
::eco_timing after

# Chain, spare and tap reports of the base, whose registers and cells the change keeps
foreach file {scan_chains.tsv spares_inserted.csv 4_taps.csv} {
    file copy -force $reports/../base/$file $reports/$file
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
