# Top constraints, scan capture mode
set clock_period 20.0

# Select the test path of every reset and clock gate, and time scan_en
set_case_analysis 1 [get_ports test_mode]

# Time the reset from the pin, as a port budget
set reset_budget 1

source constraints/msf_top.sdc
