# Synthesis of one level, bank or top, by gatesyn
# The level's settings come from tools/tools.mk through the environment.

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

# libraries
# Standard cells come first because the first Liberty sets the units (ps, fF).
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
foreach lef $env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $env(SYNTH_DONT_USE)

# sources
set sources {}
set list [open $env(SYNTH_SOURCES)]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend sources $line
}
close $list

set options {}
foreach box $env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $box
}
foreach parameter $env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
}
read_rtl -top $top {*}$options $sources

# registers
# Registers keep their names and stay even where constant or equal, so that
# the sign-off RTL comparison can pair them, and none may hold its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir [file dirname $env(SYNTH_SDC)] -read_dir /opt/signoff $env(SYNTH_SDC)

# Instantiated clock gates stay, also those that are always enabled.
foreach gate_cell [get_lib_cells */ICG*] {
    set gates [get_cells -hierarchical -quiet -filter "ref_name == [get_name $gate_cell]"]
    if {[llength $gates]} {
        set_dont_touch $gates
    }
}

synthesize -stages $out/stages

report_results
report_cell_usage
write_netlist $out/1_synth.v
