# Netlist of the placed level for the equivalence check
# The scan outputs are taken off, as they are off the reference; scan_en is
# held at 0 by the check itself.
source flow/common/util.tcl

read_libraries
read_db $build/4_place.odb

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $build/4_place.equiv.v
