# ----------------------------------------------------------------------------
# views_constraints.tcl : constraints of one mode after the clock tree
# ----------------------------------------------------------------------------

source [file dirname [info script]]/backend.tcl

set mode      $::env(MODE)
set views_dir $::env(VIEWS_DIR)

open_stage 6_final.odb

# The parasitics go in ahead of the constraints, because the port budgets
# take their reference register from the propagated clock arrivals.
read_spef -corner slow $views_dir/nvmc_slow_1p08V_125C.spef
read_spef -corner fast $views_dir/nvmc_fast_1p32V_m40C.spef

set ::clock_tree_built 1
read_checked_sdc constraints/nvmc_$mode.sdc

write_sdc -no_timestamp $views_dir/nvmc_$mode.sdc
