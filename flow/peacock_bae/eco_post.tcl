# Peacock-BAE clock and timing ECO on the routed top

source $::env(LEVEL_DIR)/eco_lib.tcl
source $::env(LEVEL_DIR)/eco_route.tcl
set ::eco_prefix post_

# Bring early clock leaves into the window of all core_clk flops. On the
# routed top, leaves of one tap arrive up to 110 ps apart, where the tree
# builder's leaves of a tall region differ in length. Each leaf whose
# earliest flop arrives before low gets delay buffers between its driver and
# its sinks, about step ps each, as many as keep its latest flop at or
# under high. A buffer's name ends in an underscore before the number that
# insert_buffer appends, so that no name is the start of another's: without
# it, buffer 15 was taken for buffer 152 and a leaf was wired through a
# buffer 300 um away.
proc post_balance_leaves {clock low high step cell} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF|DLL)} [[$inst getMaster] getName]]} {
      continue
    }
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [$clk getNet] eq "NULL" || [clock_port_of $clk] ne $clock} {
      continue
    }
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    dict lappend leaves [[$clk getNet] getName] $arrival
  }
  set added 0
  set moved 0
  dict for {name arrivals} $leaves {
    set net [$block findNet $name]
    if {[eco_trunk_net $net]} {
      continue
    }
    set arrivals [lsort -real $arrivals]
    set count [expr {min(int(ceil(($low - [lindex $arrivals 0]) / $step)),
                         int(floor(($high - [lindex $arrivals end]) / $step)))}]
    if {[lindex $arrivals 0] >= $low || $count <= 0} {
      continue
    }
    set driver ""
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set location [eco_pin_xy $driver]
    for {set index 0} {$index < $count} {incr index} {
      set buffer_name "post_leaf_delay_[incr ::post_leaf_count]_"
      insert_buffer -buffer_cell $cell -net [get_nets $name] -load_pins $pins \
        -location $location -buffer_name $buffer_name -net_name ${buffer_name}net
      set inserted {}
      foreach inst [$block getInsts] {
        if {[regexp "^${buffer_name}\\d*\$" [$inst getName]]} {
          lappend inserted [$inst getName]
        }
      }
      if {[llength $inserted] != 1} {
        utl::error FLW 56 "eco: delay buffer $buffer_name found [llength $inserted] times"
      }
      set pins [get_pins "[lindex $inserted 0]/A"]
      incr added
    }
    incr moved
  }
  utl::info FLW 57 [format "eco: %d leaves of %s before %.1f ps, %d delay buffers" $moved $clock $low $added]
}
set ::post_leaf_count 0

# Lift clock leaves that arrive after the window. The clock-reach step of the
# tree (eco_lib.tcl) feeds a far group of a leaf through a chain of buffers
# from the leaf's driver. On the routed top of run release_6, the groups of
# region 7 that lie in the strip, about 135 um from their leaf driver behind
# three such buffers, arrived at 594.6 to 600.0 ps, against the insertion
# limit of 595 ps. For each leaf whose latest flop arrives after high, the
# first buffer of the single-load chain that ends at the leaf takes its input
# from the net ahead of the buffer that drove it, which saves that buffer's
# stage (33 ps on the latest chain). The chains are all found before any
# input moves. Only a buffer of the local tree is
# skipped, never a trunk or tap net. The two nets of each move are noted in
# ::post_rewired for rerouting.
proc post_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc post_net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}
proc post_lift_late_leaves {clock high} {
  set block [ord::get_db_block]
  set late {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF|DLL)} [[$inst getMaster] getName]]} {
      continue
    }
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [$clk getNet] eq "NULL" || [clock_port_of $clk] ne $clock} {
      continue
    }
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    if {$arrival > $high} {
      set name [[$clk getNet] getName]
      if {![dict exists $late $name] || [dict get $late $name] < $arrival} {
        dict set late $name $arrival
      }
    }
  }
  set heads {}
  dict for {name arrival} $late {
    # Up the chain of single-load buffers to its first buffer
    set net [$block findNet $name]
    set head ""
    while {1} {
      set driver [post_net_driver $net]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set head [$driver getInst]
      set net [[$head findITerm A] getNet]
      if {[post_net_loads $net] != 1} {
        break
      }
    }
    if {$head eq "" || [dict exists $heads [$head getName]]} {
      continue
    }
    # $net is the branch net that feeds the head; its driver is skipped
    set branch_driver [post_net_driver $net]
    if {$branch_driver eq "" || [eco_trunk_net $net] ||
        ![string match BUF* [[[$branch_driver getInst] getMaster] getName]]} {
      utl::warn FLW 85 [format "eco: leaf %s at %.1f ps has no local buffer to skip" $name $arrival]
      continue
    }
    set up [[[$branch_driver getInst] findITerm A] getNet]
    if {[eco_trunk_net $up]} {
      utl::warn FLW 85 [format "eco: leaf %s at %.1f ps would join the trunk net %s" $name $arrival [$up getName]]
      continue
    }
    dict set heads [$head getName] [list $up $net]
    utl::info FLW 86 [format "eco: leaf %s at %.1f ps: %s to be fed from %s, ahead of %s" \
      $name $arrival [$head getName] [$up getName] [[$branch_driver getInst] getName]]
  }
  # Every chain is found on the tree as built before any input moves
  dict for {name nets} $heads {
    lassign $nets up net
    set pin [[$block findInst $name] findITerm A]
    $pin disconnect
    $pin connect $up
    lappend ::post_rewired [$net getName] [$up getName]
  }
  utl::info FLW 87 "eco: [dict size $heads] clock chains lifted past one buffer"
}
set ::post_rewired {}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set block [ord::get_db_block]
source $::env(LEVEL_DIR)/fastroute.tcl

# Read the routed wires' parasitics, extracted by extract.tcl, at both corners
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_start.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Note where every cell stands, so that only the nets of new, moved or
# resized cells lose their wires
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Bring every core_clk leaf into the window that the insertion limit
# (595 ps) and the skew limit (100 ps) leave, with 5 ps and 8 ps to spare:
# late leaves are lifted, early ones delayed. The window is fixed, not taken
# from the latest top flop, because the slices' flops (549 to 588 ps on the
# routed top of run release_6) lie in it too and may be the latest.
remove_fillers
global_route -start_incremental
post_lift_late_leaves core_clk 590.0
set latest 0.0
foreach inst [$block getInsts] {
  set clk [$inst findITerm CLK]
  if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] && $clk ne "NULL" && [$clk getNet] ne "NULL" &&
      [clock_port_of $clk] eq "core_clk"} {
    set latest [expr {max($latest, [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise])}]
  }
}
utl::info FLW 78 [format "eco: latest core_clk flop of the top at %.1f ps after the lift" $latest]
post_balance_leaves core_clk [expr {595.0 - 100.0 + 8.0}] 590.0 18.0 BUFx16f_ASAP7_75t_L

# Stop if a delay buffer landed away from the leaf it serves
foreach inst [$block getInsts] {
  if {![string match post_leaf_delay_* [$inst getName]]} {
    continue
  }
  lassign [eco_pin_xy [$inst findITerm Y]] x y
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    lassign [eco_pin_xy $iterm] sink_x sink_y
    if {abs($sink_x - $x) + abs($sink_y - $y) > 250.0} {
      utl::error FLW 79 "eco: [$inst getName] at ($x, $y) drives [[$iterm getInst] getName] at ($sink_x, $sink_y)"
    }
  }
}

# Repair slew, clock edges, setup and hold on the extracted wires
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10 -verbose
read_sdc $::env(LEVEL_SDC)
if {[catch {eco_repair_clock_slew 55} message]} {
  utl::warn FLW 76 "eco: eco_repair_clock_slew stopped: $message"
}
repair_timing -setup -setup_margin 10 -verbose
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 2 -verbose
report_worst_slack -max
report_worst_slack -min

# Legalize only the new and resized cells: the rest stay where they were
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

# Take the wires off every net that touches a new, moved or resized cell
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
foreach name $::post_rewired {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 77 "eco: wires of [dict size $touched] nets taken off for rerouting"

# Route the changed nets again
global_route -end_incremental -verbose
eco_detailed_route
eco_route_finish
