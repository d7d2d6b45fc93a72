# Top constraints, scan shift mode
set clock_period 20.0

# Hold every chain in shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Time the reset from the pin, as a port budget
set reset_budget 1

source constraints/msf_top.sdc
