# Netlist of a placed level for the shift simulation

foreach lef $::env(SCAN_LEFS) {
    read_lef $lef
}
foreach lib $::env(SCAN_LIBS) {
    read_liberty $lib
}
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
