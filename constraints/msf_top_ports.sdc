# Akaroa-MSF top port budgets, sourced by constraints/msf_top.sdc

# Port budgets against the mean clock arrival at the top's own registers. Flat timing, where the partitions'
# registers would move the mean, finds that register itself and names it in port_reference.
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference]} {
    set outside [list -clock clk -reference_pin [get_pins $::port_reference]]
} else {
    set outside [at_mean_arrival clk]
}

# Ingress links, north edge
set ingress [get_ports {in_data[*] in_valid[*] in_soc[*]}]
set_input_delay {*}$outside -max 3.6 $ingress
set_input_delay {*}$outside -min 0.0 $ingress

# Egress links, west and east edges
set egress [get_ports {out_data[*] out_valid[*] out_soc[*]}]
set_output_delay {*}$outside -max 3.2 $egress
set_output_delay {*}$outside -min 0.0 $egress
set_input_delay {*}$outside -max 3.2 [get_ports {out_ready[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {out_ready[*]}]

# AHB-Lite slave, south edge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$outside -max 4.4 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max 4.4 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# Scan and test, north and south edges
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 4.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Reset, in the test modes; functional mode bounds it in its own file
if {[info exists reset_budget] && $reset_budget} {
    set_input_delay {*}$outside -max 4.0 [get_ports rst_n]
    set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
}
