# Netlist and placement-estimated parasitics of a placed level, which stand
# in for the routed views until they exist
source flow/common/util.tcl

set out $::env(VIEWS_OUT)
file mkdir $out

open_stage 4_place
estimate_parasitics -placement -spef_file $out/$level.spef
write_verilog $out/$level.v
if {![file exists $out/$level.spef]} {
    error "no parasitics written for $level"
}
