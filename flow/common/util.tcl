# Set-up common to every stage

set level $::env(FLOW_LEVEL)
set level_dir $::env(FLOW_LEVEL_DIR)
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)

# From the clock tree on, the stages load the slow and the fast corner, so
# that hold is repaired where it is tightest. Earlier stages load SS alone.
proc read_libraries {} {
    foreach lef $::env(FLOW_LEFS) {
        read_lef $lef
    }
    set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : ""}]
    if {$corners eq ""} {
        foreach lib [concat $::env(FLOW_LIBS) $::env(FLOW_MACRO_LIBS)] {
            read_liberty $lib
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat $::env(FLOW_LIBS_$corner) $::env(FLOW_MACRO_LIBS_$corner)] {
            read_liberty -corner $corner $lib
        }
    }
}

# wire values, constraints and cells barred, none of which the database keeps
proc read_timing_setup {} {
    source $::platform/setRC.tcl
    read_sdc $::env(FLOW_SDC)
    set_dont_use $::env(FLOW_DONT_USE)
}

proc open_stage {stage} {
    read_libraries
    read_db $::build/$stage.odb
    read_timing_setup
    uplevel #0 [list source $::level_dir/layers.tcl]
}

# A stage behind the clock tree. Port delays count from the tree's mean
# arrival, which the constraints find only with clock_tree_built set.
proc open_routed_stage {stage} {
    set ::clock_tree_built 1
    open_stage $stage
    set_propagated_clock [all_clocks]
}

# Port budgets count from the register nearest the mean clock arrival, and
# that register is chosen with the parasitics in use when the constraints are
# read. Read before extraction, they left the fast corner's port hold 4 to
# 8 ps better than sign-off's, so they are read again whenever the parasitics
# change.
proc read_port_budgets {} {
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
}

# Extracted parasitics at every corner in the session, then the budgets
proc read_parasitics {spef} {
    set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : ""}]
    if {$corners eq ""} {
        read_spef $spef
    } else {
        foreach corner $corners {
            read_spef -corner $corner $spef
        }
    }
    read_port_budgets
}

# Supply layer resistances of a level whose grid needs more than the
# platform's, for every step that analyses the grid
proc source_supply_rc {} {
    if {[file exists $::level_dir/supply_rc.tcl]} {
        uplevel #0 [list source $::level_dir/supply_rc.tcl]
    }
}

proc save_stage {stage} {
    write_db $::build/$stage.odb.tmp
    write_def $::build/$stage.def
    file rename -force $::build/$stage.odb.tmp $::build/$stage.odb
}

proc report_stage {stage} {
    set reports $::build/reports
    file mkdir $reports
    set summary $reports/$stage.summary.rpt
    set paths $reports/$stage.timing.rpt
    tee -file $summary {report_worst_slack -max -digits 1}
    tee -file $summary -append {report_tns -max -digits 1}
    tee -file $summary -append {report_worst_slack -min -digits 1}
    tee -file $summary -append {report_tns -min -digits 1}
    tee -file $summary -append {report_design_area}
    tee -file $paths -quiet {report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1}
    tee -file $paths -append -quiet {report_checks -path_delay min -group_path_count 5 -digits 1}
}

# Insertion delay and skew of every clock at every corner
proc report_clock_tree_summary {name} {
    set reports $::build/reports
    file mkdir $reports
    set file $reports/$name.rpt
    tee -file $file {report_clock_skew -digits 1}
    tee -file $file -append {report_clock_latency -digits 1}
}

# Hooks of the tools in use, where a step needs a command of their own
proc source_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} {
        error "FLOW_HOOKS is not set, so the hook $name cannot run"
    }
    uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
}

# Clock nets that drive a buffer, an inverter or a clock gate
proc clock_cell_nets {} {
    set clock_cells {}
    foreach cell [get_lib_cells -quiet -filter "is_buffer == 1 || is_inverter == 1 || is_clock_gate == 1" */*] {
        dict set clock_cells [get_name $cell] 1
    }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [dict exists $clock_cells [[[$iterm getInst] getMaster] getName]]} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}
