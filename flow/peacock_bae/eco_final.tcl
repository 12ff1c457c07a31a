# Peacock-BAE last timing round on the routed top

source $::env(LEVEL_DIR)/eco_lib.tcl
source $::env(LEVEL_DIR)/eco_route.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
source $::env(LEVEL_DIR)/fastroute.tcl

# The extracted wires at both corners
proc read_extracted {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_start.spef
  }
}

# The constraints count the port budgets from the register nearest the mean
# clock arrival, which they choose when they are read. They are read here on
# the extracted wires, as sign-off reads them: read before the wires, they
# took u_spatial_dft.beam_second[0] in place of sign-off's choice, 13.1 ps
# earlier at SS, and the earlier rounds repaired rpt_ready against it. The
# wires are read again after the constraints' loads.
read_extracted
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
# The top's budgets on the reset paths into the slices, which flat timing
# of the earlier rounds found over their 800 ps bound (ring_rst_n into
# slice 7 through the global-route ECO's wire repeaters)
read_sdc $::env(PROJECT_ROOT)/constraints/peacock_bae.budget.sdc
read_extracted
report_worst_slack -max
report_worst_slack -min
set reset_pins [get_pins -quiet {u_slice*/core_rst_n u_slice*/rx_rst_n u_slice*/ring_rst_n}]
if {[llength $reset_pins] != 24} {
  utl::error FLW 78 "eco: expected 24 slice reset pins, found [llength $reset_pins]"
}
report_checks -path_delay max -to $reset_pins -format end -group_path_count 24

# Hold on the core_clk data inputs (rpt_ready, log_ready) is repaired on the
# branches that need it. The stock hold repair buffers the first net of a
# failing path whose loads fail, which for an input is the port's own net: on
# rpt_ready it put two buffers there (64 ps at SS in release_1), ahead of
# every register the input reaches, for the sake of the report stream's valid
# flags, and the setup-critical load of the skid register paid for them.
# The earlier rounds' hold buffers on the port nets are taken off here, the
# port nets are kept from the repairs, and each register that then misses
# hold from these inputs gets a buffer at the input pin of its last gate.
set ready_ports {rpt_ready log_ready}

# Names of the hold repair's buffers chained from a port
proc port_hold_buffers {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set names {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match hold* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend names [$inst getName]
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      break
    }
  }
  return $names
}

# Buffer the last gate input of each path from the ports that misses hold by
# the margin, until none does or the rounds run out
proc repair_port_hold {ports margin cell rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -from [get_ports $ports] -path_delay min \
      -slack_max $margin -group_path_count 10000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      break
    }
    foreach end $ends {
      set points [get_property $end points]
      set end_pin [get_property [lindex $points end] pin]
      # The input pin of the last gate, where that gate drives only this
      # register; else the register's own pin
      set load $end_pin
      if {[llength $points] >= 3} {
        set gate_out [get_property [lindex $points end-1] pin]
        set gate_in [get_property [lindex $points end-2] pin]
        set out_net [get_nets -of_objects $gate_out]
        if {[llength [get_pins -of_objects $out_net -filter "direction == input"]] == 1 &&
            [get_full_name [get_cells -of_objects $gate_in]] eq [get_full_name [get_cells -of_objects $gate_out]]} {
          set load $gate_in
        }
      }
      set iterm [$block findITerm [get_full_name $load]]
      lassign [[$iterm getInst] getLocation] x y
      insert_buffer -buffer_cell $cell -load_pins [list $load] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name port_hold_$inserted -net_name port_hold_net
      utl::info FLW 79 "eco: port hold buffer port_hold_$inserted before [get_full_name $load] (hold slack [get_property $end slack] ps)"
      incr inserted
    }
  }
  set left [llength [find_timing_paths -from [get_ports $ports] -path_delay min \
    -slack_max $margin -group_path_count 10000 -endpoint_path_count 1]]
  utl::info FLW 80 "eco: $inserted port hold buffers; $left registers from the ports within $margin ps of hold"
}

set removed {}
foreach port $ready_ports {
  set removed [concat $removed [port_hold_buffers $port]]
}
utl::info FLW 81 "eco: hold buffers on the ready ports' nets taken off: $removed"
# The nets of those buffers that stay are rerouted below: their wires still
# run to the removed cells (the router stopped on rpt_ready, a pin not
# visited, in the first trial of this round)
set rewired {}
foreach name $removed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend rewired [$net getName]
    }
  }
}
if {[llength $removed] > 0} {
  # remove_buffers with no names would take every buffer of the design
  remove_buffers [get_cells $removed]
}
foreach port $ready_ports {
  set_dont_touch [get_nets [[[$block findBTerm $port] getNet] getName]]
}
report_checks -from [get_ports $ready_ports] -path_delay max -format end -group_path_count 5
report_checks -from [get_ports $ready_ports] -path_delay min -format end -group_path_count 5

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
# the extracted wires with the margins of the clock round, ahead of setup.
remove_fillers
# The nets of the reset paths into the slices are routed globally afresh
# before the repairs, which work on those paths against their budgets. On
# run release_6's top, the setup repair stopped at its first move with
# RSZ-0074 on the reset path into slice 7: the route that the global
# router built from the wires of net14385 (driven by place14386) met 1 of
# its 43 loads. Repairs on placement estimates instead stopped with a
# segmentation fault at the same move. Each path is followed from the
# slice's pin back through buffers and inverters; the wires of its nets
# come off, the global router routes them, and they are rerouted in detail
# with the round's other changes.
proc final_reset_nets {pins} {
  set block [ord::get_db_block]
  set nets {}
  foreach pin $pins {
    set net [[$block findITerm [get_full_name $pin]] getNet]
    while {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
      dict set nets [$net getName] $net
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return $nets
}
set reset_nets [final_reset_nets $reset_pins]
foreach net [dict values $reset_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rewired [$net getName]
}
utl::info FLW 88 "eco: wires of [dict size $reset_nets] reset-path nets taken off for a new route"
global_route -verbose
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 40 -verbose
repair_port_hold $ready_ports 10 BUFx2_ASAP7_75t_R 3

# Hold on the ring inputs. Their budgets count from the ring_clk register
# nearest the mean arrival. Here, with the slices as timing views, that mean
# is over the top's own ring registers; in flat timing it is over every
# ring_clk register of the chip, 504 of 569 of them in the slices' ring
# nodes, whose clock arrives far earlier than the top's ring node's. Flat
# timing of run release_6 therefore found hold misses of -48.9 ps at SS and
# -65.9 ps at FF on the top's ring node (request_addr, request_wdata,
# state), all on paths from ring_in_valid and ring_in_data, while the top's
# own sign-off passed them. On eco_fix of run release_7 the mean arrival
# over all ring_clk registers was 302.5 ps at FF and 424.7 ps at SS, and
# over the top's own 549.8 ps and 796.0 ps; the worst path from the ring
# inputs had 232.6 ps (FF) and 355.7 ps (SS) more hold slack with the
# slices as views than flat. The ring has 20 ns cycles and these inputs a
# setup budget of 8 ns, so delay costs nothing there: each input gets a
# chain of buffers at its port buffer until every path from it meets hold
# here by those differences and about 25 ps more, at each corner.
set ring_inputs {ring_in_valid ring_in_data[0] ring_in_data[1] ring_in_data[2] ring_in_data[3]
  ring_in_data[4] ring_in_data[5] ring_in_data[6] ring_in_data[7]}
proc port_hold_slack {port corner} {
  set path [find_timing_paths -from [get_ports $port] -path_delay min -corner $corner \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $path] == 0} {
    utl::error FLW 94 "eco: no timed path from $port at $corner"
  }
  return [get_property [lindex $path 0] slack]
}
# margins: {corner ps ...}
proc delay_port_inputs {ports margins cell most} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach port $ports {
    # The net behind the port's buffer, where the port has one
    set net [[$block findBTerm $port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set place [[$block findBTerm $port] getBBox]
    set x [expr {([$place xMin] + [$place xMax]) / 2}]
    set y [expr {([$place yMin] + [$place yMax]) / 2}]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set port_buffer [[lindex $loads 0] getInst]
      lassign [$port_buffer getLocation] x y
      foreach iterm [$port_buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
    set head [$net getName]
    set added 0
    while {1} {
      set short {}
      dict for {corner margin} $margins {
        set slack [port_hold_slack $port $corner]
        dict set slacks $corner [format %.1f $slack]
        if {$slack < $margin} {
          lappend short $corner
        }
      }
      if {[llength $short] == 0} {
        break
      }
      if {$added >= $most} {
        utl::error FLW 95 "eco: $port misses hold by the margins $margins after $added delay buffers (slack $slacks)"
      }
      # The new buffer takes every load of the head net, so the chain grows
      # at its start
      insert_buffer -buffer_cell $cell -net [get_nets $head] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ring_delay_${count}_ -net_name ring_delay_net_${count}_
      incr added
      incr count
    }
    utl::info FLW 96 "eco: $port: $added delay buffers, hold slack $slacks ps"
  }
  utl::info FLW 97 "eco: $count delay buffers on the ports $ports"
}
delay_port_inputs $ring_inputs {slow 385 fast 260} BUFx2_ASAP7_75t_R 40
report_checks -from [get_ports $ring_inputs] -path_delay min -format end -group_path_count 10
report_checks -from [get_ports $ring_inputs] -path_delay max -format end -group_path_count 3
repair_timing -hold -hold_margin 10 -setup_margin 10 -max_buffer_percent 2 -verbose
foreach port $ready_ports {
  unset_dont_touch [get_nets [[[$block findBTerm $port] getNet] getName]]
}
report_checks -from [get_ports $ready_ports] -path_delay max -format end -group_path_count 5
report_checks -from [get_ports $ready_ports] -path_delay min -format end -group_path_count 5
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
foreach name $rewired {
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
global_route -end_incremental -verbose
eco_detailed_route
eco_route_finish
