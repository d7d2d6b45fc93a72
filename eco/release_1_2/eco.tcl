# Table check ECO on the routed top

# The netlist change of release 1.2 is written here as edits of release 1.1's routed database: new gates and
# registers, and four reconnected pins. No placed cell is moved or removed: the new cells go to free sites near
# their logic, the changed nets are routed by the router, and timing is repaired on the extracted routes. The
# result is the eco variant's 6_1_fill, from which the flow writes the final views.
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

# Signatures of the signal nets, to find every net whose pins change
proc ::eco_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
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

# Loads of a net, through the buffers that repair put on it
proc ::eco_loads_through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
            set loads [concat $loads [::eco_loads_through_buffers [[[$iterm getInst] findITerm X] getNet]]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# Registers of the change take the names that synthesis of the patched RTL gives them. A register without a reset
# gets a tie cell of its own on the reset pin, as synthesis gives one.
proc ::eco_register {name clock data reset {q ""}} {
    if {$reset eq ""} {
        set reset [::eco_add sg13g2_tiehi ${name}_tie {}]
    }
    set q [::eco_add sg13g2_sdfrbpq_1 $name [list CLK $clock D $data RESET_B $reset] $q]
    lappend ::eco_endpoints [[::eco_inst $name] findITerm D]
    return $q
}

# Reconnect one input pin to another net
proc ::eco_reconnect {name pin net} {
    set iterm [[::eco_inst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    lappend ::eco_endpoints $iterm
    puts "eco: $name/$pin reconnected to [$net getName]"
}

# Balanced tree of two-input gates over a list of nets
proc ::eco_tree {master name nets} {
    set level 0
    while {[llength $nets] > 1} {
        set next {}
        set index 0
        foreach {a b} $nets {
            if {$b eq ""} {
                lappend next $a
            } else {
                lappend next [::eco_gate $master ${name}_${level}_$index [list A $a B $b]]
            }
            incr index
        }
        set nets $next
        incr level
    }
    lindex $nets 0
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

# Check bit of a table write, into both copies' write data registers
set wdata {}
foreach bit {31 29 28 27 26 25 24 23 22 21 20 19 18 17 16 15 14 13 12 11 10 9 8 7 6 5 4 3 2 1 0} {
    lappend wdata [::eco_net_of "u_lookup.g_copy\[0\].din_q\[$bit\]\$_DFF_P_" D]
}
set write_check [::eco_tree sg13g2_xor2_1 eco_write_check $wdata]
foreach copy {0 1} {
    ::eco_reconnect "u_lookup.g_copy\[$copy\].din_q\[30\]\$_DFF_P_" D $write_check
}

# Lookup check of each copy, on the captured entry: the SRAM's read leaves no time for it before the capture
set phase_tag [::eco_net_of {u_lookup.phase_tag$_DFF_PP0_} Q]
set lookup_clock [::eco_net_of {u_lookup.phase_tag$_DFF_PP0_} CLK]
set lookup_reset [::eco_net_of {u_lookup.phase_tag$_DFF_PP0_} RESET_B]
set locked [::eco_net_of {u_lookup.locked$_DFF_PP0_} Q]
set report_phase [::eco_register {u_lookup.report_phase$_DFF_PP0_} $lookup_clock $phase_tag $lookup_reset]
set found {}
set found_entry {}
foreach copy {0 1} {
    set prefix "u_lookup.g_copy\[$copy\]"
    set macro [::eco_inst u_lookup.u_table$copy.u_macro]

    # Copy 1 serves no table read, so release 1.1 captured none of its reserved bits: capture them now
    set captured {}
    set capture_clock [::eco_net_of "$prefix.capture_q\[0\]\$_DFF_P_" CLK]
    for {set bit 0} {$bit < 32} {incr bit} {
        set name "$prefix.capture_q\[$bit\]\$_DFF_P_"
        if {[[ord::get_db_block] findInst [::eco_name $name]] eq "NULL"} {
            lappend captured [::eco_register $name $capture_clock [[$macro findITerm "A_DOUT\[$bit\]"] getNet] ""]
        } else {
            lappend captured [::eco_net_of $name Q]
        }
    }

    # Parity of the captured entry
    set capture_error [::eco_tree sg13g2_xor2_1 eco_capture_check$copy $captured]

    # An entry in error is not valid: gate the valid bit where it meets the map's OR, ahead of the holding
    # registers and of slot 7's tag, and leave the table read's copy of it alone
    set valid [::eco_net_of "$prefix.capture_q\[31\]\$_DFF_P_" Q]
    set ok_gate ""
    foreach iterm [::eco_loads_through_buffers $valid] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_and2_1"} {
            lappend ok_gate $iterm
        }
    }
    if {[llength $ok_gate] != 1} {
        error "eco: copy $copy's valid bit reaches [llength $ok_gate] AND gates, not one"
    }
    set checked [::eco_gate sg13g2_nor2b_1 eco_valid_check$copy [list A $capture_error B_N [$ok_gate getNet]]]
    ::eco_reconnect [[$ok_gate getInst] getName] [[$ok_gate getMTerm] getName] $checked

    # A read that no table access issued is a lookup: copy 0 serves table reads too
    set read_done [::eco_net_of "$prefix.read_done\$_DFF_P_" Q]
    if {$copy == 0} {
        set lookup_done [::eco_gate sg13g2_nor2b_1 eco_lookup_done$copy \
                             [list A [::eco_net_of {u_lookup.table_stage[1]$_DFF_P_} Q] B_N $read_done]]
    } else {
        set lookup_done $read_done
    }
    set clock [::eco_net_of "$prefix.read_done\$_DFF_P_" CLK]
    set captured_lookup [::eco_register "$prefix.captured_lookup\$_DFF_P_" $clock $lookup_done ""]
    set hit [::eco_gate sg13g2_and3_1 eco_hit$copy [list A $captured_lookup B $capture_error C $locked]]

    # First lookup in error of the cell time, cleared once reported at tp = 11
    set found_net [odb::dbNet_create $block [::eco_name eco_found$copy]]
    set either [::eco_gate sg13g2_nor2_1 eco_found_either$copy [list A $found_net B $hit]]
    set next [::eco_gate sg13g2_nor2_1 eco_found_next$copy [list A $either B $report_phase]]
    ::eco_register "$prefix.found_q\$_DFFE_PP0P_" $clock $next $lookup_reset $found_net
    set load [::eco_gate sg13g2_nor2b_1 eco_found_load$copy [list A $found_net B_N $hit]]
    lappend found $found_net

    # Address of the read on the SRAM's output, then of the captured entry, and the entry of the first error
    set entry {}
    for {set bit 0} {$bit < 9} {incr bit} {
        set address [::eco_net_of "$prefix.addr_q\[$bit\]\$_DFFE_PP_" Q]
        set read_address [::eco_register "$prefix.addr_d\[$bit\]\$_DFF_P_" $clock $address ""]
        set captured_address [::eco_register "$prefix.captured_addr\[$bit\]\$_DFF_P_" $clock $read_address ""]
        set entry_net [odb::dbNet_create $block [::eco_name eco_found_entry${copy}_$bit]]
        set kept [::eco_gate sg13g2_mux2_1 eco_found_entry${copy}_mux$bit \
                      [list A0 $entry_net A1 $captured_address S $load]]
        ::eco_register "$prefix.found_entry_q\[$bit\]\$_DFFE_PP_" $clock $kept "" $entry_net
        lappend entry $entry_net
    }
    lappend found_entry $entry
}

# Errors of the cell time at tp = 11, toward the registers: copy 0 holds the lower links
set any [::eco_gate sg13g2_or2_1 eco_found_any [list A [lindex $found 0] B [lindex $found 1]]]
set table_error [::eco_gate sg13g2_and2_1 eco_table_error [list A $any B $report_phase]]
set error_copy [::eco_gate sg13g2_inv_1 eco_error_copy [list A [lindex $found 0]]]
set error_entry {}
for {set bit 0} {$bit < 9} {incr bit} {
    lappend error_entry [::eco_gate sg13g2_mux2_1 eco_error_entry$bit \
        [list A0 [lindex $found_entry 1 $bit] A1 [lindex $found_entry 0 $bit] S [lindex $found 0]]]
}

# Register TABLE_ERROR at word 3 of the register window: decode of the AHB port's captured address phase
set address {}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend address [::eco_net_of "u_ahb_port.capture_addr\[$bit\]\$_DFFE_PP_" Q]
}
set upper [::eco_gate sg13g2_nor4_1 eco_decode_upper [list A [lindex $address 9] B [lindex $address 8] \
                                                        C [lindex $address 7] D [lindex $address 6]]]
set middle [::eco_gate sg13g2_nor4_1 eco_decode_middle [list A [lindex $address 5] B [lindex $address 4] \
                                                          C [lindex $address 3] D [lindex $address 2]]]
set word3 [::eco_gate sg13g2_and4_1 eco_decode_word3 [list A [lindex $address 1] B [lindex $address 0] \
                                                        C $upper D $middle]]
set ready_low [::eco_gate sg13g2_inv_1 eco_ready_low [list A [::eco_net_of {u_ahb_port.ahb_hreadyout$_DFF_PP0_} Q]]]
set strobe [::eco_gate sg13g2_and4_1 eco_strobe_word3 \
                [list A [::eco_net_of {u_ahb_port.capture_valid$_SDFFE_PP0P_} Q] \
                      B [::eco_net_of {u_ahb_port.capture_size_ok$_DFFE_PP_} Q] C $word3 D $ready_low]]
set write [::eco_net_of {u_ahb_port.capture_write$_DFFE_PP_} Q]
set clear_low [::eco_gate sg13g2_nand2_1 eco_clear_low [list A $strobe B $write]]
set read [::eco_gate sg13g2_nor2b_1 eco_read_word3 [list A $write B_N $strobe]]

# Sticky flag and the first error's copy and entry; an error at the clear's edge is kept
set registers_clock [::eco_net_of {u_regs.enable$_DFFE_PP0P_} CLK]
set registers_reset [::eco_net_of {u_regs.enable$_DFFE_PP0P_} RESET_B]
set enable_tag [::eco_register {u_regs.enable_tag$_DFF_PP0_} $registers_clock \
                    [::eco_net_of {u_regs.enable$_DFFE_PP0P_} Q] $registers_reset]
set set_flag [::eco_gate sg13g2_and2_1 eco_error_set [list A $table_error B $enable_tag]]
set flag_net [odb::dbNet_create $block [::eco_name eco_error_flag]]
set flag_next [::eco_gate sg13g2_a21o_1 eco_flag_next [list A1 $flag_net A2 $clear_low B1 $set_flag]]
::eco_register {u_regs.error_flag$_DFF_PP0_} $registers_clock $flag_next $registers_reset $flag_net
set kept_low [::eco_gate sg13g2_nand2_1 eco_flag_kept [list A $flag_net B $clear_low]]
set record [::eco_gate sg13g2_and2_1 eco_record [list A $set_flag B $kept_low]]
set fields [dict create 0 $flag_net]
foreach {name bit source} [concat [list {u_regs.error_copy_q$_DFFE_PP0P_} 1 $error_copy] \
        [concat {*}[lmap index {0 1 2 3 4 5 6 7 8} {
            list "u_regs.error_entry_q\[$index\]\$_DFFE_PP0P_" [expr {16 + $index}] [lindex $error_entry $index]}]]] {
    set field [odb::dbNet_create $block [::eco_name eco_field$bit]]
    set next [::eco_gate sg13g2_mux2_1 eco_field_mux$bit [list A0 $field A1 $source S $record]]
    ::eco_register $name $registers_clock $next $registers_reset $field
    dict set fields $bit $field
}

# Read data: the word was unused and read zero, so each field is ORed into the read data register's input
dict for {bit field} $fields {
    set name "u_ahb_port.ahb_hrdata\[$bit\]\$_DFF_PP0_"
    set data [::eco_net_of $name D]
    set merged [::eco_gate sg13g2_a21o_1 eco_read_field$bit [list A1 $read A2 $field B1 $data]]
    ::eco_reconnect $name D $merged
}
puts "eco: [llength $::eco_cells] cells added by the netlist change"

# Place each new cell at the mean of the pins that share its data nets; a new cell joins the mean once it has a
# place. Clock, reset and scan pins do not pull, nor do nets of over 24 pins; a tie cell goes beside its register.
set new_names [dict create]
foreach inst $::eco_cells {
    dict set new_names [$inst getName] 1
}
set targets [dict create]

# The record's registers stand beside the other registers of u_regs: the means would put them halfway along their
# nets from the lookup in the top band to the AHB port in the south strip, far from any clock leaf
lassign [::eco_center [::eco_inst {u_regs.enable$_DFFE_PP0P_}]] x y
foreach inst $::eco_cells {
    if {[string match u_regs.* [$inst getName]]} {
        dict set targets [$inst getName] [list $x $y]
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
}
for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $::eco_cells {
        if {[string match u_regs.* [$inst getName]]} {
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
proc ::eco_legalize {names} {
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

# The clock and reset nets given above only name each new register's trees. A tree's root is the first driver
# that is no buffer, delay cell or inverter: the clock port, or a clock gate for a gated tree.
set ::eco_roots [dict create]
proc ::eco_root {net} {
    if {[dict exists $::eco_roots [$net getName]]} {
        return [dict get $::eco_roots [$net getName]]
    }
    set root [$net getName]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set root [$inst getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set root [::eco_root [[$inst findITerm A] getNet]]
        }
    }
    dict set ::eco_roots [$net getName] $root
    return $root
}
proc ::eco_sinks {net} {
    llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
}
proc ::eco_nearest {inst pin limit} {
    set net [[$inst findITerm $pin] getNet]
    set root [::eco_root $net]
    lassign [::eco_center $inst] x y
    set best $net
    set best_distance -1
    foreach other [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_sdf* [[$other getMaster] getName]] || [dict exists $::eco_new [$other getName]]} {
            continue
        }
        set candidate [[$other findITerm $pin] getNet]
        if {$candidate eq "NULL" || ($limit > 0 && [::eco_sinks $candidate] >= $limit) ||
            [::eco_root $candidate] ne $root} {
            continue
        }
        lassign [::eco_center $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best_distance < 0} {
        set same 0
        foreach other [[ord::get_db_block] getInsts] {
            if {[string match sg13g2_sdf* [[$other getMaster] getName]] &&
                [::eco_root [[$other findITerm $pin] getNet]] eq $root} {
                incr same
            }
        }
        error "eco: no $pin net of the tree $root near [$inst getName], which has $same registers"
    }
    return $best
}
set ::eco_new $new_names

# Reset of each new register with one from the nearest net of its reset tree that has room for one more load
set reset_roots {}
foreach inst $::eco_cells {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
        continue
    }
    set reset [[$inst findITerm RESET_B] getNet]
    set driver [lindex [lmap iterm [$reset getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {[[$driver getMTerm] getName] eq "L_HI"} {
        continue
    }
    set reset [::eco_nearest $inst RESET_B $::env(CTS_CLUSTER_SIZE)]
    [$inst findITerm RESET_B] disconnect
    [$inst findITerm RESET_B] connect $reset
    lappend reset_roots [::eco_root $reset]
}
puts "eco: new registers on the reset nets nearest them, of the trees [lsort -unique $reset_roots]"

# Every leaf of the clock tree near the new registers holds its limit of eight sinks, so the new registers get
# leaf buffers of their own, in groups of eight or fewer within 100 um of each other. A group's branch copies the
# branch of the nearest leaf from the lowest net on its way up that has room for one more load: each buffer below
# that net is copied, of the same cell and beside the original, and the new leaf stands among the group, so that
# the group's registers sit at the leaves' depth with the leaves' drive.
proc ::eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
set group_reach 100
set leaf_count 0
set registers [lmap inst $::eco_cells {expr {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" ? $inst : [continue]}}]
foreach clock_root [lsort -unique [lmap inst $registers {::eco_root [[$inst findITerm CLK] getNet]}]] {
    set pending [lmap inst $registers {
        expr {[::eco_root [[$inst findITerm CLK] getNet]] eq $clock_root ? $inst : [continue]}}]
    set leaves {}
    foreach net [$block getNets] {
        set clocked 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
                set clocked 1
                break
            }
        }
        set driver [expr {$clocked ? [::eco_driver $net] : ""}]
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] ||
            [dict exists $new_names [$driver getName]] || [::eco_root $net] ne $clock_root} {
            continue
        }
        lappend leaves $driver
    }
    while {[llength $pending]} {
        lassign [::eco_center [lindex $pending 0]] sx sy
        set ranked [lsort -real -index 0 [lmap inst $pending {
            lassign [::eco_center $inst] x y
            list [expr {abs($x - $sx) + abs($y - $sy)}] $inst}]]
        set group {}
        set pending {}
        foreach entry $ranked {
            if {[llength $group] < $::env(CTS_CLUSTER_SIZE) && [lindex $entry 0] <= $group_reach * $dbu} {
                lappend group [lindex $entry 1]
            } else {
                lappend pending [lindex $entry 1]
            }
        }
        set cx [expr {[tcl::mathop::+ {*}[lmap inst $group {lindex [::eco_center $inst] 0}]] / [llength $group]}]
        set cy [expr {[tcl::mathop::+ {*}[lmap inst $group {lindex [::eco_center $inst] 1}]] / [llength $group]}]

        # Nearest leaf, and the buffers above it up to the first net with room
        set model ""
        set model_distance -1
        foreach leaf $leaves {
            lassign [::eco_center $leaf] lx ly
            set distance [expr {abs($lx - $cx) + abs($ly - $cy)}]
            if {$model_distance < 0 || $distance < $model_distance} {
                set model $leaf
                set model_distance $distance
            }
        }
        set branch [list $model]
        while {[::eco_sinks [[[lindex $branch 0] findITerm A] getNet]] >= $::env(CTS_CLUSTER_SIZE)} {
            set above [::eco_driver [[[lindex $branch 0] findITerm A] getNet]]
            if {$above eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$above getMaster] getName]]} {
                error "eco: no net above [$model getName] has room for another load"
            }
            set branch [linsert $branch 0 $above]
        }

        # Copy the branch from that net down, the last copy a leaf among the group
        set net [[[lindex $branch 0] findITerm A] getNet]
        set names {}
        foreach original $branch {
            incr leaf_count
            set name eco_clock_buffer$leaf_count
            set net [::eco_add [[$original getMaster] getName] $name [list A $net]]
            $net setSigType CLOCK
            dict set ::eco_roots [$net getName] $clock_root
            set copy [$block findInst $name]
            lassign [expr {$original eq $model ? [list $cx $cy] : [::eco_center $original]}] x y
            $copy setLocation [expr {round($x) - [[$copy getMaster] getWidth] / 2}] \
                [expr {round($y) - [[$copy getMaster] getHeight] / 2}]
            $copy setPlacementStatus PLACED
            dict set new_names $name 1
            lappend names $name
        }
        foreach inst $group {
            [$inst findITerm CLK] disconnect
            [$inst findITerm CLK] connect $net
        }
        puts [format "eco: %s under %s copy the branch of %s, %.0f um away, for %d registers" [join $names {, }] \
                  $clock_root [$model getName] [expr {$model_distance / double($dbu)}] [llength $group]]
    }
}
::eco_legalize $new_names

# Scan: each new register joins the chain of the nearest register on its clock tree, just ahead of that
# register's successor in the chain, so that a chain's segment between two level boundaries only grows. The way
# to the successor may pass the buffers and inverter pairs of repair.
proc ::eco_scan_successors {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set found [concat $found [::eco_scan_successors [[$inst findITerm X] getNet] $inverted]]
        } elseif {[string match sg13g2_inv_* $master]} {
            set found [concat $found [::eco_scan_successors [[$inst findITerm Y] getNet] [expr {!$inverted}]]]
        } elseif {!$inverted && (($pin eq "SCD" && [string match sg13g2_sdf* $master]) ||
                  ($pin eq "D" && [string match scan_lockup_* [$inst getName]]) || [string match scan_in* $pin])} {
            lappend found $iterm
        }
    }
    return $found
}
set stitched 0
foreach inst $::eco_cells {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
        continue
    }
    lassign [::eco_center $inst] x y
    set root [::eco_root [[$inst findITerm CLK] getNet]]
    set best ""
    set best_distance 0
    foreach host [$block getInsts] {
        if {[dict exists $new_names [$host getName]] || ![string match sg13g2_sdf* [[$host getMaster] getName]] ||
            [::eco_root [[$host findITerm CLK] getNet]] ne $root} {
            continue
        }
        lassign [::eco_center $host] hx hy
        if {$best ne "" && abs($hx - $x) + abs($hy - $y) >= $best_distance} {
            continue
        }
        set successors [::eco_scan_successors [[$host findITerm Q] getNet]]
        if {[llength $successors] != 1} {
            continue
        }
        set distance [expr {abs($hx - $x) + abs($hy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $host
            set best_distance $distance
            set successor [lindex $successors 0]
        }
    }
    if {$best eq ""} {
        error "eco: no scan register on the clock tree of [$inst getName]"
    }
    set chain_net [$successor getNet]
    $successor disconnect
    [$inst findITerm SCD] connect $chain_net
    $successor connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
    incr stitched
}
puts "eco: $stitched new registers stitched into the scan chains"

# Walk every chain from its scan input to the last register of release 1.1's report, which no new register
# follows, through the partitions, and write the chain report
proc ::eco_walk {chain end} {
    set block [ord::get_db_block]
    set port [$block findBTerm [::eco_name "scan_in\[$chain\]"]]
    if {$port eq "NULL"} {
        set port [$block findBTerm "scan_in\[$chain\]"]
    }
    if {$port eq "NULL"} {
        error "eco: no port scan_in\[$chain\]"
    }
    set net [$port getNet]
    set count 0
    set first ""
    set last ""
    set through {}
    for {set steps 0} {$steps < 100000} {incr steps} {
        if {$last eq $end} {
            return [list $count $first $last $through]
        }
        set next [::eco_scan_successors $net]
        if {[llength $next] != 1} {
            error "eco: chain $chain branches or ends at [$net getName] after $count registers"
        }
        set iterm [lindex $next 0]
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[string match scan_in* $pin]} {
            regexp {\[(\d+)\]} $pin -> inner
            lappend through [$inst getName]:$inner
            set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
        } elseif {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            incr count
            if {$first eq ""} {
                set first [$inst getName]
            }
            set last [$inst getName]
            set net [[$inst findITerm Q] getNet]
        } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm X] getNet]
        } else {
            set net [[$inst findITerm Q] getNet]
        }
    }
    error "eco: chain $chain does not end"
}
set base_chains [dict create]
set stream [open $reports/../base/scan_chains.tsv]
gets $stream
while {[gets $stream line] >= 0} {
    lassign [split $line "\t"] chain length first last
    dict set base_chains $chain [list $length $last]
}
close $stream
set stream [open $reports/scan_chains.tsv w]
puts $stream "chain\tlength\tfirst\tlast\tthrough"
set total 0
dict for {chain base} $base_chains {
    lassign $base length end
    lassign [::eco_walk $chain $end] count first last through
    puts $stream [join [list $chain $count $first $last [join $through " "]] "\t"]
    puts "eco: scan chain $chain, $count registers at this level, [expr {$count - $length}] new"
    incr total [expr {$count - $length}]
}
close $stream
if {$total != $stitched} {
    error "eco: the chains gained $total registers, but $stitched were stitched"
}

# Route the changed nets: the trunks are drawn again as release 1.1 drew them and held as special nets, as in the
# flow's detailed routing, and compared with release 1.1's afterwards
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
    ::trunk_freeze
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_${step}_drc.rpt -droute_end_iter 64 -verbose 1
    ::trunk_release
    set rounds 0
    while {[check_antennas] && $rounds < 3} {
        repair_antennas
        ::trunk_freeze
        detailed_route -output_drc $::env(REPORTS_DIR)/eco_${step}_drc.rpt -droute_end_iter 64 -verbose 1
        ::trunk_release
        incr rounds
    }
    set ::eco_before [::eco_signatures]
}
set ::eco_before $before
set trunk_shapes [::eco_trunk_shapes]
global_route -start_incremental
source flow/msf_top/trunk_routes.tcl
::trunk_release
if {[::eco_trunk_shapes] ne $trunk_shapes} {
    error "eco: the trunks as drawn again differ from release 1.1's"
}
puts "eco: [llength $trunk_shapes] shapes of the trunks drawn again as in release 1.1"
::eco_route route
write_db $::env(RESULTS_DIR)/eco_routed.odb

# Repair on the extracted routes at both corners. Release 1.1's cells are held: only buffers on nets and the new
# cells' sizes may change, so that no placed cell moves and none is removed or resized.
::eco_extract eco_routed
::eco_timing routed
foreach inst [$block getInsts] {
    if {[dict exists $old_insts [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
global_route -start_incremental

# Slew and load on the nets that the change made or loaded, the rest held. Sign-off's slow corner read 10% more
# slew than this extraction on the long nets from the lookup to the registers (1.10 ns at a 1 ns limit, with the
# flow's margin of 10%), so these nets are repaired with 25% in hand.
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
# as sign-off does, then shift mode the shift paths, whose new links join registers on different branches of the
# tree. The stage on the routes left the scan enable constant in capture mode, and sign-off read its path into the
# reset synchronizer's first stage, in the south strip whose clock the new branches load, at -0.010 ns.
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
set repair_names [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $old_insts [$inst getName]]} {
        dict set repair_names [$inst getName] 1
    }
}
::eco_legalize $repair_names
::eco_route repair

# Fill, supplies, and the trunks against release 1.1's
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {[::eco_trunk_shapes] ne $trunk_shapes} {
    error "eco: the trunks differ from release 1.1's"
}

# Cells against release 1.1: added, and none moved or removed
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
                  "cells moved, fill aside $moved" "cells removed, fill aside $removed" \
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

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
