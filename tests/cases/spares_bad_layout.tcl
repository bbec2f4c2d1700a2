# A routed level with two faults for the spare-cell check, made from the good
# DEF: the cluster spare_c01 is removed with its tie nets, and the first
# input of spare_c02_nand2 is taken off its tie net and left floating.

foreach lef $::env(TARGETS_LEFS) {
    read_lef $lef
}
read_def $::env(CASE_IN)
set block [ord::get_db_block]

set removed 0
foreach inst [$block getInsts] {
    if {[string match spare_c01_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
foreach net [$block getNets] {
    if {[string match spare_c01_* [$net getName]]} {
        odb::dbNet_destroy $net
    }
}
if {$removed == 0} {
    error "no cell of spare_c01 to remove"
}
puts "case: spare_c01 removed ($removed cells)"

set gate [$block findInst spare_c02_nand2]
if {$gate eq "NULL"} {
    error "no spare_c02_nand2"
}
set iterm [$gate findITerm A]
set net [$iterm getNet]
if {$net eq "NULL"} {
    error "spare_c02_nand2/A is on no net"
}
$net setDoNotTouch 0
$iterm disconnect
puts "case: spare_c02_nand2/A taken off [$net getName]"

write_def $::env(CASE_OUT)
