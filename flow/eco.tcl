# ----------------------------------------------------------------------------
# eco.tcl : one round of antenna and timing repair after routing
# ----------------------------------------------------------------------------

source [file dirname [info script]]/backend.tcl
source [file dirname [info script]]/routed_repair.tcl

set input  $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set round  $::env(ECO_ROUND)

open_stage $input.odb

# Extraction before write_db would drop the router's patches from the
# database, so each round reads the extraction of the round before and
# extracts its own only after writing. The extraction goes in ahead of the
# constraints, because the port budgets take their reference register from
# the propagated clock arrivals (as the views' constraints do). Read in this
# order, run 16's first-round database times bank0_rdata[129] to
# cap_data[129] at -0.016 ns (fast), near sign-off's -0.012 ns; in the
# other order the flow had read +0.034 ns.
read_routed_parasitics $::env(OUT_DIR)/$input
read_routed_constraints
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock Metal3-Metal5
report_stage eco_${round}_before

# ============================================================================
# Repair
# ============================================================================

# The antenna diodes and the timing repair share one detailed route, since
# each route after a repair reruns the router's passes over the whole die.
# A clean database is passed on unchanged and ends the rounds.
#
# The router stops after its pass with index 4, the fifth (-droute_end_iter
# 4). In the two tries of run 16's first round, one router worker searched
# on one thread for over 45 minutes in the fifth pass (at 68 markers), where
# every trunk net was routed afresh, and for over 23 minutes in the sixth
# (at 87), where the trunks kept their wires as now; both tries were
# stopped. Run 15's round took 39 minutes for its fifth to ninth passes,
# which took its markers from 99 to 6.
set antenna_report $::env(REPORT_DIR)/${output}_antennas_before.rpt
set antennas [check_antennas -report_file $antenna_report]
set routed [routed_repair "eco round $round" $antennas $antenna_report 4 $::env(REPORT_DIR)/${output}_drc.rpt]

write_db $::env(OUT_DIR)/$output.odb
write_def $::env(OUT_DIR)/$output.def
if {$routed < 0} {
  foreach suffix {.spef _slow.spef _fast.spef} {
    file copy -force $::env(OUT_DIR)/$input$suffix $::env(OUT_DIR)/$output$suffix
  }
  set file [open $::env(OUT_DIR)/$output.clean w]
  close $file
  exit
}

check_antennas -report_file $::env(REPORT_DIR)/${output}_antennas.rpt
extract_routed $::env(OUT_DIR)/$output.spef
report_stage eco_$round
report_cells eco_$round
