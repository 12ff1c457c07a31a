# Peacock-BAE last timing round on the routed top

source $::env(LEVEL_DIR)/eco_lib.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
# The top's budgets on the reset paths into the slices, which flat timing
# of the earlier rounds found over their 800 ps bound (ring_rst_n into
# slice 7 through the global-route ECO's wire repeaters)
read_sdc $::env(PROJECT_ROOT)/constraints/peacock_bae.budget.sdc
set block [ord::get_db_block]
source $::env(LEVEL_DIR)/fastroute.tcl

# Read the extracted wires at both corners
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_start.spef
}
report_worst_slack -max
report_worst_slack -min
set reset_pins [get_pins -quiet {u_slice*/core_rst_n u_slice*/rx_rst_n u_slice*/ring_rst_n}]
if {[llength $reset_pins] != 24} {
  utl::error FLW 78 "eco: expected 24 slice reset pins, found [llength $reset_pins]"
}
report_checks -path_delay max -to $reset_pins -format end -group_path_count 24

# Note where every cell stands
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair slew and capacitance, then setup, then hold. The setup margin
# covers the new and rerouted nets, which are estimated here: the clock
# round before this one met setup by 11.9 ps on its estimate and missed it
# by 13.6 ps once routed, and a trial of this round with the reset budgets
# met it by 25.2 ps on its estimate and missed it by 3.8 ps once routed, on
# a combiner path behind a buffer with 77 loads, whose slew also rose from
# within the limit (the clock round's sign-off passed every slew) to
# 321.7 ps against 320 ps. Slew and capacitance are therefore repaired on
# the extracted wires with the margins of the clock round. That repair goes
# first: it builds each net's tree from its global route, which a resized
# cell's new pins no longer meet (RSZ-0074 in a trial with it after setup).
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 40 -verbose
repair_timing -hold -hold_margin 10 -setup_margin 10 -max_buffer_percent 2 -verbose
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -to $reset_pins -format end -group_path_count 24

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $before [$inst getName]] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute the nets of new, moved or resized cells
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 77 "eco: wires of [dict size $touched] nets taken off for rerouting"
global_route -end_incremental -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/eco_final_drc.rpt -droute_end_iter 64 -verbose 1 \
  -drc_report_iter_step 5
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
