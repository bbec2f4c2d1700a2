# Scan flop swap
# Every flop becomes its scan twin, found by name: DFFHQNxN to SDFHxN, both with
# QN only, so the chains that are stitched after placement invert at each stage.
# SE goes to scan_en now, and SI stays open until the chains are stitched.

set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $enable_port connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "no scan twin for $name"
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops"

# A flop that is left without a scan twin stops the flow here.
set plain {}
foreach cell [get_lib_cells -filter "is_sequential == 1 && is_clock_gate == 0 && is_macro == 0" */*] {
    dict set plain [get_name $cell] 1
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $plain [$master getName]] && [$master findMTerm SI] eq "NULL"} {
        error "[$inst getName] ([$master getName]) has no scan twin"
    }
}
