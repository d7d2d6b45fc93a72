# Output-group partition constraints

# Clock, with the period of the mode file
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Design rules
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.01 [all_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Band from the top band registers, north edge
set band [get_ports {band_data[*] band_valid[*] band_soc[*] band_map[*] band_prio[*]}]
set_input_delay {*}$outside -max 2.6 $band
set_input_delay {*}$outside -min 0.1 $band

# Forwarded band to the partition below, south edge. The south partition takes it
# on its band inputs, timed from 0.1 ns, and its tap may trail this one by 0.1 ns,
# so the forward data must not reach the pins before 0.2 ns.
set forward [get_ports {fwd_data[*] fwd_valid[*] fwd_soc[*] fwd_map[*] fwd_prio[*]}]
set_output_delay {*}$outside -max 5.6 $forward
set_output_delay {*}$outside -min -0.2 $forward

# Egress links and ready, west edge
set egress [get_ports {out_data[*] out_valid[*] out_soc[*]}]
set_output_delay {*}$outside -max 3.8 $egress
set_output_delay {*}$outside -min 0.0 $egress
set_input_delay {*}$outside -max 3.8 [get_ports {out_ready[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {out_ready[*]}]

# Queue limit from the registers and drop pulses to the counters, south strip of the top
set_input_delay {*}$outside -max 3.0 [get_ports {queue_limit[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {queue_limit[*]}]
set_output_delay {*}$outside -max 3.0 [get_ports {drop_pulse[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {drop_pulse[*]}]

# Scan enable and test mode from the top's south pins
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 6.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs

# Scan links between levels start and end at lockup latches, which pass data on the falling edge
set_input_delay {*}$outside -clock_fall -max 1.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -clock_fall -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
