# Peacock-BAE core clock H-tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set tree_master [$db findMaster BUFx24_ASAP7_75t_SL]
set tap_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set core [$block getCoreArea]
set ::tree_core_x0 [expr {double([$core xMin]) / $dbu}]
set ::tree_row_y0 [expr {double([$core yMin]) / $dbu}]
set ::tree_row_pitch 0.27
set ::tree_site_width 0.054

# Centre of a box in um
proc tree_centre {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Create a placed instance at x y (um), snapped to a site and a row
proc tree_instance {master name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {round(($x - [$master getWidth] / 2.0 / $dbu) / $::tree_site_width) * $::tree_site_width}]
  set y [expr {round(($y - $::tree_row_y0) / $::tree_row_pitch) * $::tree_row_pitch + $::tree_row_y0}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Buffer named name at x y, driven by net input, driving a new net output.
# A net must not share its buffer's name: the netlist then declares a wire
# and a cell of one name, and a SPEF node of the net reads as a pin of the
# cell.
proc tree_buffer {master name x y input output} {
  set inst [tree_instance $master $name $x $y]
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create [ord::get_db_block] $output]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# Find the slices by lane and their core_clk pins
set clock_net [$block findNet core_clk]
set slices {}
foreach inst [instances_of lane_slice] {
  regexp {^rx_clk(\d)$} [pin_net $inst rx_clk] -> lane
  dict set slices $lane $inst
}
set slice_pins {}
for {set lane 0} {$lane < 8} {incr lane} {
  set iterm [[dict get $slices $lane] findITerm core_clk]
  if {[$iterm getNet] ne $clock_net} {
    utl::error FLW 60 "slice $lane core_clk is not on the core_clk net"
  }
  dict set slice_pins $lane $iterm
}
set slice_top [expr {double([[[dict get $slices 0] getBBox] yMax]) / $dbu}]
set ::tree_slice_pitch [expr {double([lindex [[dict get $slices 1] getLocation] 0] - [lindex [[dict get $slices 0] getLocation] 0]) / $dbu}]

# Tree points: taps at the slice pins, then pairs, halves and the root
set trunk_y [expr {$slice_top + 2.0}]
set local_y [expr {$slice_top + 20.0}]
set tap_x {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend tap_x [lindex [tree_centre [[dict get $slice_pins $lane] getBBox]] 0]
}
set pair_x [lmap {a b} $tap_x {expr {($a + $b) / 2.0}}]
set half_x [lmap {a b} $pair_x {expr {($a + $b) / 2.0}}]
set root_x [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2.0}]
lassign [tree_centre [[lindex [$clock_net getBTerms] 0] getBBox]] port_x port_y

# Collect the top's own loads of core_clk before rewiring
set top_loads {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  lappend top_loads $iterm
}

# Region of a point: the slice column it lies over, the east column in the last
proc tree_region {x} {
  return [expr {max(0, min(7, int(floor(($x - $::tree_core_x0) / $::tree_slice_pitch))))}]
}
proc tree_inst_region {inst} {
  return [tree_region [lindex [tree_centre [$inst getBBox]] 0]]
}

# Port buffer, then the root on the trunk
set port_net [tree_buffer $tap_master clock_port_buffer $port_x [expr {$port_y - 1.5}] $clock_net clock_trunk_root]
set root_net [tree_buffer $tree_master clock_root $root_x $trunk_y $port_net clock_trunk_split]
set trunk_nets [list $port_net $root_net]

# Halves, with a repeater halfway, so that no trunk segment exceeds a pair pitch
set half_nets {}
foreach half {0 1} {
  set x [lindex $half_x $half]
  set repeat_net [tree_buffer $tree_master clock_repeat_$half [expr {($root_x + $x) / 2.0}] $trunk_y \
    $root_net clock_trunk_repeat_$half]
  lappend half_nets [tree_buffer $tree_master clock_half_$half $x $trunk_y $repeat_net clock_trunk_half_$half]
  lappend trunk_nets $repeat_net
}
set pair_nets {}
for {set pair 0} {$pair < 4} {incr pair} {
  lappend pair_nets [tree_buffer $tree_master clock_pair_$pair [lindex $pair_x $pair] $trunk_y \
    [lindex $half_nets [expr {$pair / 2}]] clock_trunk_pair_$pair]
}
lappend trunk_nets {*}$half_nets {*}$pair_nets

# Taps: each drives its slice's pin, the root clock gates of its region and
# a local tap for the free-running registers in the strip above the slice
set tap_nets {}
set local_nets {}
for {set lane 0} {$lane < 8} {incr lane} {
  set x [lindex $tap_x $lane]
  set tap_net [tree_buffer $tree_master clock_tap_$lane $x $trunk_y \
    [lindex $pair_nets [expr {$lane / 2}]] clock_tap_net_$lane]
  set pin [dict get $slice_pins $lane]
  $pin disconnect
  $pin connect $tap_net
  lappend trunk_nets $tap_net
  lappend tap_nets $tap_net
  lappend local_nets [tree_buffer $tap_master clock_local_$lane $x $local_y $tap_net clock_local_net_$lane]
}

# Move the top's registers to their local taps and the root gates to the
# taps themselves. A gate on a tree builder's net gets a cloned driver that
# the builder leaves at the die's corner.
set gates {}
foreach iterm $top_loads {
  set inst [$iterm getInst]
  set region [tree_inst_region $inst]
  $iterm disconnect
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $iterm connect [lindex $tap_nets $region]
    lappend gates $inst
  } else {
    $iterm connect [lindex $local_nets $region]
  }
}

# Place a root gate beside the tap of its region
proc tree_place_gate {gate region} {
  upvar #0 tree_gate_count count
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict incr count $region
  set tap [[ord::get_db_block] findInst clock_tap_$region]
  lassign [$tap getLocation] x y
  set x [expr {double($x) / $dbu + 2.0 * [dict get $count $region]}]
  set y [expr {double($y) / $dbu + 1.08}]
  $gate setLocation [expr {round($x / $::tree_site_width) * round($::tree_site_width * $dbu)}] \
    [expr {round($y * $dbu)}]
  $gate setPlacementStatus PLACED
}
set ::tree_gate_count {}

# Clone each root gate whose registers span several regions, one clone a
# region, so that every gated subtree stays under its own tap
set gated_nets {}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set by_region {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    dict lappend by_region [tree_inst_region [$iterm getInst]] $iterm
  }
  lappend gated_nets [$gated getName]

  # The original keeps its largest region
  set keep [lindex [lsort -integer -decreasing -stride 2 -index 1 \
    [dict map {region loads} $by_region {llength $loads}]] 0]
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [lindex $tap_nets $keep]
  tree_place_gate $gate $keep
  dict for {region loads} $by_region {
    if {$region == $keep} {
      continue
    }
    set clone [tree_instance [$gate getMaster] "[$gate getName]_region$region" 0 0]
    tree_place_gate $clone $region
    foreach pin {ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 63 "clock_tree: [$gate getName]/$pin is not connected"
      }
      [$clone findITerm $pin] connect $net
    }
    [$clone findITerm CLK] connect [lindex $tap_nets $region]
    set clone_net [odb::dbNet_create $block "[$gated getName]_region$region"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $clone_net
    }
    lappend gated_nets [$clone_net getName]
  }
  if {[dict size $by_region] > 1} {
    utl::info FLW 61 [format "clock_tree: %s split over %d regions" [$gate getName] [dict size $by_region]]
  }
}

# Gates behind the root gates (the logger memories) get trees too
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name [[[$inst findITerm GCLK] getNet] getName]
  if {$name ni $gated_nets} {
    lappend gated_nets $name
  }
}

# Take the slices' ring_clk pins off the tree builder's net. They lie across
# the whole row, and its macro tree left them with edges of 230 to 520 ps;
# a spine of repeaters drives them instead (clock.tcl).
set ring_net [$block findNet ring_clk]
lassign [tree_centre [[lindex [$ring_net getBTerms] 0] getBBox]] ring_x ring_y
set ring_slices [tree_buffer $tap_master ring_slice_buffer [expr {$ring_x + 2.0}] $ring_y $ring_net ring_clk_slices]
for {set lane 0} {$lane < 8} {incr lane} {
  set pin [[dict get $slices $lane] findITerm ring_clk]
  $pin disconnect
  $pin connect $ring_slices
}

# Route the trunk at three times the minimum width and twice the spacing on
# M6 and M7. A double width broke M6.W.3 at the wire ends (no even multiple
# of the minimum width), and the minimum width alone doubles the trunk's
# resistance against the double width that the routed tree was measured
# with. A wide M5 wire at the slices' pins broke RectOnly, so M1 to M5 keep
# the default. Every routing layer needs an entry: parasitic estimation
# stopped with a segmentation fault on a trunk segment on a layer that the
# rule did not name.
set rule [odb::dbTechNonDefaultRule_create $block clock_trunk]
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set layer_rule [odb::dbTechLayerRule_create $rule $layer]
  if {[$layer getName] in {M6 M7}} {
    $layer_rule setWidth [expr {3 * [$layer getWidth]}]
    $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
  } else {
    $layer_rule setWidth [$layer getWidth]
    $layer_rule setSpacing [$layer getSpacing]
  }
}
foreach net $trunk_nets {
  $net setNonDefaultRule $rule
}

# Build trees only below the local taps and the gates. Clock net repair is
# left out: it put repeaters on the trunk, and spent over 20 minutes on one
# net of the strip. The tree builder
# splits the net list at spaces and looks each name up as the database
# stores it, with its escapes, so the list goes as one plain string.
set ::env(CTS_ARGS) [list -sink_clustering_enable \
  -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -clk_nets [join [concat [lmap net $local_nets {$net getName}] $gated_nets ring_clk] " "]]
global_connect
utl::info FLW 62 [format "clock_tree: %d trunk nets, %d local taps, %d gated nets, trunk at y %.2f" \
  [llength $trunk_nets] [llength $local_nets] [llength $gated_nets] $trunk_y]
