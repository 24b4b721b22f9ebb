# ============================================================================
# final.tcl                   Final layout, netlist, constraints, parasitics
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
load_design 9_eco
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- files
# The DEF is written ahead of extraction, which drops the router's patches.
set final $level_dir/final
file mkdir $final
write_def     $final/$level.def
exec python3 flow/explicit_vias.py $final/$level.def
write_verilog $final/$level.v
write_sdc     $final/$level.sdc
dict for {layer ohms} $via_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef    $final/$level.spef
