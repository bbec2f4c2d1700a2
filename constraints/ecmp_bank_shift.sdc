# Bank partition, scan shift mode

set clock_period 10000
source [file join [file dirname [info script]] ecmp_bank_clock.sdc]

# Shift holds the scan enable and opens every clock gate.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source [file join [file dirname [info script]] ecmp_bank_ports.sdc]
