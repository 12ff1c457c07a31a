# Peacock-BAE closing ECO on the globally routed top
#
# The round starts from the flow's global route, builds the test_mode spine,
# routes globally again, mends slew, clock edges, port skew, setup and hold
# on the global route's parasitics, and routes in detail once.

source $::env(LEVEL_DIR)/eco_lib.tcl
set ::eco_prefix fix_

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

set block [ord::get_db_block]
source $::env(LEVEL_DIR)/fastroute.tcl

# Keep the trunk's rule off M1 to M5. Double-width M5 at the slices'
# core_clk pins left 33 RectOnly violations that detailed routing could not
# clear.
set rule [$block findNonDefaultRule clock_trunk]
foreach layer [[[ord::get_db] getTech] getLayers] {
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule ne "NULL" && [$layer getName] ni {M6 M7}} {
    $layer_rule setWidth [$layer getWidth]
    $layer_rule setSpacing [$layer getSpacing]
  }
}
# test_mode: buffer_ports passes it by under its case analysis, and it drove
# fourteen pins across the strip with a 6 ns slew. A port buffer drives it
# here. A buffer tree placed without regard to distance left 500 um
# wires with a 1.6 ns edge. Such a tree is taken out, and the port buffer's
# net gets a spine of repeaters instead, unless it has one. Removing buffers
# in incremental global routing stopped it (GRT-0703), so this comes first.
if {[$block findInst test_mode_port_buffer] eq "NULL"} {
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net test_mode -buffer_name test_mode_port_buffer
}
set test_buffer [[lindex [[[$block findBTerm test_mode] getNet] getITerms] 0] getInst]
set test_net [[$test_buffer findITerm Y] getNet]
set spined 0
set tree {}
foreach inst [$block getInsts] {
  if {[string match "*spine_[$test_net getName]_*" [$inst getName]]} {
    set spined 1
  }
  if {[string match "[$test_net getName]_tree*" [$inst getName]]} {
    lappend tree [$inst getName]
  }
}
# The tree is taken out in the database: remove_buffers with names that it
# did not match took out every buffer of the top.
if {[llength $tree] > 0} {
  set sinks {}
  foreach name $tree {
    set inst [$block findInst $name]
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal] && [lsearch -exact $tree [[$iterm getInst] getName]] < 0} {
        lappend sinks $iterm
      }
    }
  }
  foreach name $tree {
    set inst [$block findInst $name]
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$out ne "NULL" && $out ne $test_net} {
      odb::dbNet_destroy $out
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $test_net
  }
  utl::info FLW 69 "eco: [llength $tree] test_mode tree buffers removed, [llength $sinks] sinks on [$test_net getName]"
}
if {!$spined} {
  eco_spine [$test_net getName] 100 BUFx12f_ASAP7_75t_R
}

# Route globally afresh with the spine, and repair on that route
global_route -congestion_iterations 10 -allow_congestion -verbose
global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Slew and capacitance, with the scan enable and test mode trees included
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
# A margin of 10%: pins just under the limit here ended 8% over it after the
# trial route. Wires are split at 90 um: single inverters that drove 100 um
# of wire to the slices' beam bus pins along the trunk line passed here and
# ended at 0.33 to 0.44 ns after detailed routing (17 pins at SS).
repair_design -max_wire_length 90 -slew_margin 10 -cap_margin 10 -verbose
read_sdc $::env(LEVEL_SDC)

# Port registers: strong delay buffers, then balance against the mean again
# A failure here is reported and the round goes on to route.
foreach step {
  {eco_strengthen_port_delays eco_port_delay* BUFx24_ASAP7_75t_L}
  {eco_balance_port_registers core_clk 15 BUFx24_ASAP7_75t_L}
  {eco_repair_clock_slew 55}
} {
  if {[catch $step message]} {
    utl::warn FLW 71 "eco: [lindex $step 0] stopped: $message"
  }
}

# Setup and hold on the global route. The margins cover the difference to
# the detailed route: after a trial of this round routed afresh, setup stood
# at -47.6 ps (+10.1 here) and hold at -22.4 ps FF (+15.0 here); with a
# setup margin of 15 ps, one logger memory read path ended at -19.1 ps.
repair_timing -setup -setup_margin 25 -verbose
repair_timing -hold -hold_margin 20 -setup_margin 5 -max_buffer_percent 5 -verbose
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Legalize the new cells, update the guides of the changed nets, and route
# in detail
detailed_placement
check_placement -verbose
global_route -end_incremental -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/eco_fix_drc.rpt -droute_end_iter 64 -verbose 1 \
  -drc_report_iter_step 5
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
