# Bank partition, timing views for the top
# The views are written without a driving cell on the inputs, which would
# otherwise count into every arc, the clock's included.

set clock_period 900
source [file join [file dirname [info script]] ecmp_bank_clock.sdc]
source [file join [file dirname [info script]] ecmp_bank_ports.sdc]

# test_mode is static (0 in functional operation, 1 through a test), so it has
# no setup requirement. scan_en keeps its setup and hold arcs, which the top's
# shift mode checks at 10 ns.
set_false_path -setup -from [get_ports test_mode]
