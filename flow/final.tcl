# ----------------------------------------------------------------------------
# final.tcl : final database, netlist and parasitics
# ----------------------------------------------------------------------------

source [file dirname [info script]]/backend.tcl

open_stage 6_4_eco.odb
read_routed_constraints

set out_dir $::env(OUT_DIR)

# ============================================================================
# Views
# ============================================================================

write_db  $out_dir/6_final.odb
write_def $out_dir/6_final.def

# The netlist for simulation and equivalence keeps the spares and ties and
# leaves out cells without function.
set physical {}
foreach master_name {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8 sg13g2_antennanp} {
  lappend physical $master_name
}
write_verilog -remove_cells $physical $out_dir/6_final.v

extract_routed $out_dir/6_final.spef
report_stage final
report_cells final
