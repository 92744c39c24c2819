# ----------------------------------------------------------------------------
# report.tcl : timing of one mode on a placed or routed database
# ----------------------------------------------------------------------------

source [file dirname [info script]]/backend.tcl

set mode  $::env(MODE)
set stage $::env(STAGE)

open_stage $::env(DATABASE)

# A routed database is extracted, a placed one estimated. The extraction
# goes in ahead of the constraints, because the port budgets take their
# reference register from the propagated clock arrivals (see eco.tcl).
if {[string match 6_* $::env(DATABASE)] || [string match final* $::env(DATABASE)]} {
  extract_routed $::env(OUT_DIR)/${stage}_$mode.spef
  read_routed_constraints constraints/nvmc_$mode.sdc
} else {
  read_routed_constraints constraints/nvmc_$mode.sdc
  estimate_parasitics -placement
}

set report_dir $::env(REPORT_DIR)
set file [open $report_dir/${stage}_$mode.rpt w]
puts $file [slack_line $mode]
report_port_registers $file [expr {$mode eq "shift" ? {D SCD} : {D}}]
close $file

foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $report_dir/${stage}_${mode}_${corner}_setup.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -digits 3 \
    > $report_dir/${stage}_${mode}_${corner}_hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_${mode}_electrical.rpt
