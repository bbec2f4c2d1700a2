# Final stage: extraction, timing at both corners and the hand-off views
# (DEF, netlist, SPEF and SDC) of a routed level
source flow/common/util.tcl

open_routed_stage 6_eco

set final $build/final
file mkdir $final

# views
# Extraction drops the router's patches, so the layout is written first.
# Fill and tap cells have no function, so the netlist leaves them out.
write_def $final/$level.def
write_db $final/$level.odb
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $final/$level.v

# extraction
# Extraction in the session annotates one corner alone, so the timing below
# reads the SPEF back for each.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$level.spef
read_parasitics $final/$level.spef
report_stage 7_final
report_clock_tree_summary 7_final_tree
write_sdc -no_timestamp $final/$level.sdc

# abstract for the level above
write_abstract_lef -bloat_occupied_layers $final/$level.lef
