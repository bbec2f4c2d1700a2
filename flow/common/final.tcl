# Final stage: extraction, timing at both corners and the hand-off views
# (DEF, netlist, SPEF and SDC) of a routed level
source flow/common/util.tcl

open_routed_stage 6_eco

set final $build/final
file mkdir $final

# extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$level.spef

# Extraction in the session annotates one corner alone, so the timing below
# reads the SPEF back for both.
read_spef $final/$level.spef
report_stage 7_final
report_clock_tree_summary 7_final_tree

# views
# Fill and tap cells have no function, so the netlist leaves them out.
write_def $final/$level.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $final/$level.v
write_sdc -no_timestamp $final/$level.sdc

# abstract for the level above
write_abstract_lef -bloat_occupied_layers $final/$level.lef
