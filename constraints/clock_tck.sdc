# ----------------------------------------------------------------------------
# clock_tck.sdc : test clock, asynchronous to the core clocks
# ----------------------------------------------------------------------------

create_clock -name tck -period 40.0 [get_ports tck]
set_clock_uncertainty -setup 0.26 [get_clocks tck]
set_clock_uncertainty -hold  0.05 [get_clocks tck]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks tck]
}
