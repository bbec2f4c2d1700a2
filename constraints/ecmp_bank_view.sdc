# Bank partition, timing views for the top
# The views are written without a driving cell on the inputs, which would
# otherwise count into every arc, the clock's included.

set clock_period 900
source [file join [file dirname [info script]] ecmp_bank_clock.sdc]
source [file join [file dirname [info script]] ecmp_bank_ports.sdc]

# scan_en and test_mode change only while the chains shift at 10 ns.
set_false_path -setup -from [get_ports {scan_en test_mode}]
