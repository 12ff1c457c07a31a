# Peacock-BAE timing after the clock tree

# Bring the top's registers to the slices' flops, then read the constraints
# again, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

# Short reach for every clock leaf, before the groups are balanced
source $::env(LEVEL_DIR)/eco_lib.tcl
set ::eco_prefix clock_
eco_clock_reach 60 30 BUFx12f_ASAP7_75t_SL

estimate_parasitics -placement
source $::env(LEVEL_DIR)/balance_taps.tcl

# Drive the slices' ring_clk pins by repeaters every 50 um along the row
set ::eco_prefix ring_
eco_spine ring_clk_slices 50 BUFx12f_ASAP7_75t_SL
estimate_parasitics -placement
source $::env(LEVEL_DIR)/tree_report.tcl
read_sdc $::env(LEVEL_SDC)

# Keep repair off the trunk
foreach name [list clock_trunk_root clock_trunk_split clock_trunk_repeat_0 clock_trunk_repeat_1 \
    clock_trunk_half_0 clock_trunk_half_1 clock_trunk_pair_0 clock_trunk_pair_1 clock_trunk_pair_2 \
    clock_trunk_pair_3 clock_tap_net_0 clock_tap_net_1 clock_tap_net_2 clock_tap_net_3 clock_tap_net_4 clock_tap_net_5 \
    clock_tap_net_6 clock_tap_net_7] {
  [[ord::get_db_block] findNet $name] setDoNotTouch 1
}

# Repair against the propagated clocks
estimate_parasitics -placement
repair_timing_helper

# Finish hold where setup has no slack left to give, letting setup fall to
# -30 ps, which the repair after global routing takes back
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin -30 \
  -max_buffer_percent 40 -verbose
source $::env(LEVEL_DIR)/lift.tcl
detailed_placement
global_connect
check_placement -verbose
