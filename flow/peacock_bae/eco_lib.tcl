# Peacock-BAE procedures of the closing ECO, sourced by eco_fix.tcl and by
# the clock tree step (clock.tcl). Names of new cells begin with ::eco_prefix.

set ::eco_prefix eco_


# Worst slew at a pin, slow corner
proc eco_pin_slew {pin} {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# Split each clock leaf whose far sinks see too slow an edge: a second leaf
# buffer takes the half of the sinks farther from the first
proc eco_repair_clock_slew {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach inst [$block getInsts] {
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [$clk getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {$pin eq "" || [eco_pin_slew $pin] <= $limit} {
      continue
    }
    dict set nets [[$clk getNet] getName] 1
  }
  set split 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [llength $sinks] < 2 || [eco_trunk_net $net]} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set keyed {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      lappend keyed [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set far [lrange $keyed [expr {[llength $keyed] / 2}] end]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach item $far {
      lassign $item distance iterm x y
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [expr {double($sum_x) / [llength $far] / $dbu}] [expr {double($sum_y) / [llength $far] / $dbu}]]
    set cell [[$driver getMaster] getName]
    if {![regexp {^BUF} $cell]} {
      set cell BUFx16f_ASAP7_75t_SL
    }
    insert_buffer -buffer_cell $cell -net [get_nets $name] -load_pins $pins \
      -location $location -buffer_name ${::eco_prefix}leaf_split_$split -net_name ${::eco_prefix}leaf_net
    incr split
  }
  utl::info FLW 60 "eco: split $split clock leaves with a sink edge over $limit ps"
}

# Clock nets that the rest of the flow keeps as they are: the trunk, its
# taps and the local taps' input nets
proc eco_trunk_net {net} {
  return [expr {[$net isDoNotTouch] || [regexp {^clock_(trunk|tap_net|local_net)} [$net getName]]}]
}

# Give every clock leaf a short reach. The tree builder left single memory
# clocks 100 to 173 um from their gates and a few leaves 80 to 140 um from
# their drivers in the delay-line column, whose clock pins then saw edges of
# 110 to 290 ps after routing. The sinks of each leaf whose farthest sink lies
# more than reach um from its driver are grouped in squares of cluster um;
# each group more than half a reach away gets a buffer at its centre, and a
# buffer farther than a reach from the driver gets repeaters in between.
proc eco_clock_reach {reach cluster cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  foreach inst [$block getInsts] {
    foreach name {CLK clk} {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDFH|DFF|DLL)} $master] || [string match fakeram* $master]} {
        dict set leaves [[$iterm getNet] getName] 1
      }
    }
  }
  set buffers 0
  set repeaters 0
  foreach name [dict keys $leaves] {
    set net [$block findNet $name]
    if {[eco_trunk_net $net]} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend sinks $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [eco_pin_xy $driver] driver_x driver_y
    set far 0.0
    set groups {}
    foreach iterm $sinks {
      lassign [eco_pin_xy $iterm] x y
      set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
      dict lappend groups "[expr {int(floor($x / $cluster))}] [expr {int(floor($y / $cluster))}]" [list $iterm $x $y]
    }
    if {$far <= $reach} {
      continue
    }
    dict for {key members} $groups {
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach member $members {
        lassign $member iterm x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      set x [expr {$sum_x / [llength $members]}]
      set y [expr {$sum_y / [llength $members]}]
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance <= $reach / 2.0} {
        continue
      }
      # The group's buffer, then repeaters back towards the driver
      set steps [expr {int(ceil($distance / $reach))}]
      for {set step 1} {$step <= $steps} {incr step} {
        set fraction [expr {double($steps - $step + 1) / $steps}]
        set at_x [expr {$driver_x + ($x - $driver_x) * $fraction}]
        set at_y [expr {$driver_y + ($y - $driver_y) * $fraction}]
        set buffer_name "${::eco_prefix}reach_[incr ::eco_reach_count]"
        insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pins \
          -location [list $at_x $at_y] -buffer_name $buffer_name -net_name ${buffer_name}_net
        # insert_buffer appends a number to the name that it is given
        set added ""
        foreach inst [$block getInsts] {
          if {[string match "${buffer_name}*" [$inst getName]]} {
            set added [$inst getName]
          }
        }
        if {$added eq ""} {
          utl::error FLW 58 "eco: buffer $buffer_name was not inserted"
        }
        set pins [get_pins "$added/A"]
        if {$step == 1} {
          incr buffers
        } else {
          incr repeaters
        }
      }
    }
  }
  utl::info FLW 59 "eco: clock reach of $reach um: $buffers group buffers, $repeaters repeaters"
}
set ::eco_reach_count 0

# Registers that a non-scan port reaches on one clock, through logic only.
# The paths are traced in the database: the timer's fanout search stopped
# this session with a segmentation fault.
proc eco_port_registers {clock} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match scan_* $name] || [string match *clk* $name] || [string match *rst* $name] ||
        $name eq "test_mode" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set frontier [list [$bterm getNet]]
    set seen {}
    for {set depth 0} {$depth < 12 && [llength $frontier] > 0} {incr depth} {
      set next {}
      foreach net $frontier {
        if {[dict exists $seen [$net getName]]} {
          continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          set pin [[$iterm getMTerm] getName]
          if {[$master isBlock]} {
            continue
          }
          if {[string match SDFH* [$master getName]]} {
            if {([$bterm getIoType] eq "INPUT" && $pin eq "D") ||
                ([$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal])} {
              if {[clock_port_of [$inst findITerm CLK]] eq $clock} {
                dict set registers [$inst getName] 1
              }
            }
            continue
          }
          # Follow logic away from the port
          if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
            foreach other [$inst getITerms] {
              if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                lappend next [$other getNet]
              }
            }
          }
          if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
            foreach other [$inst getITerms] {
              if {[$other isInputSignal] && [$other getNet] ne "NULL" &&
                  [[$other getNet] getSigType] ni {POWER GROUND}} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set frontier $next
    }
  }
  return [dict keys $registers]
}

# Delay the leaves of port registers that arrive early against their mean
proc eco_balance_port_registers {clock limit cell} {
  set registers [eco_port_registers $clock]
  if {[llength $registers] == 0} {
    utl::error FLW 61 "eco: no port registers on $clock"
  }
  set sum 0.0
  foreach name $registers {
    dict set arrival $name [get_property [get_pins "$name/CLK"] arrival_max_rise]
    set sum [expr {$sum + [dict get $arrival $name]}]
  }
  set mean [expr {$sum / [llength $registers]}]

  # Early registers, by the net that clocks them
  set block [ord::get_db_block]
  set groups {}
  foreach name $registers {
    if {[dict get $arrival $name] < $mean - $limit} {
      set net [[[$block findInst $name] findITerm CLK] getNet]
      dict lappend groups [$net getName] $name
    }
  }
  set added 0
  dict for {net names} $groups {
    set pins [lmap name $names {get_pins "$name/CLK"}]
    set inst [$block findInst [lindex $names 0]]
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set count 0
    while {$count < 8} {
      set late 0.0
      foreach pin $pins {
        set late [expr {$late + [get_property $pin arrival_max_rise]}]
      }
      set late [expr {$late / [llength $pins]}]
      if {$late >= $mean - 5.0} {
        break
      }
      set driver_net [[[$block findInst [lindex $names 0]] findITerm CLK] getNet]
      insert_buffer -buffer_cell $cell -net [get_nets [$driver_net getName]] -load_pins $pins \
        -location $location -buffer_name ${::eco_prefix}port_delay_$added -net_name ${::eco_prefix}port_clock
      incr count
      incr added
    }
  }
  utl::info FLW 62 [format "eco: %d port registers on %s, mean %.1f ps, %d early groups, %d delay buffers" \
    [llength $registers] $clock $mean [dict size $groups] $added]
}

# Centre of an instance pin, in microns
proc eco_pin_xy {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Buffer a long net as a spine of repeaters running east from its driver.
# The sinks are binned by their distance in x from the driver; from the far
# end inwards, each bin gets a repeater that drives the bin's sinks and the
# next repeater out, so that no wire runs much more than one bin. The sinks
# of the first bin stay on the driver's net.
proc eco_spine {net_name spacing cell} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 63 "eco: no net $net_name to buffer"
  }
  set driver_xy ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set dbu [$block getDbUnitsPerMicron]
      set box [$bterm getBBox]
      set driver_xy [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_xy [eco_pin_xy $iterm]
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver_xy eq ""} {
    utl::error FLW 64 "eco: net $net_name has no driver"
  }
  lassign $driver_xy driver_x driver_y
  set bins {}
  set last 0
  foreach iterm $sinks {
    lassign [eco_pin_xy $iterm] x y
    set bin [expr {int(abs($x - $driver_x) / $spacing)}]
    dict lappend bins $bin [list $iterm $x $y]
    if {$bin > $last} {
      set last $bin
    }
  }
  set sum_x 0.0
  foreach iterm $sinks {
    set sum_x [expr {$sum_x + [lindex [eco_pin_xy $iterm] 0]}]
  }
  set direction [expr {$sum_x / max(1, [llength $sinks]) >= $driver_x ? 1 : -1}]
  set previous ""
  set previous_y $driver_y
  set added 0
  for {set bin $last} {$bin >= 1} {incr bin -1} {
    set pins {}
    set sum_y 0.0
    set count 0
    if {[dict exists $bins $bin]} {
      foreach item [dict get $bins $bin] {
        lassign $item iterm x y
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$previous ne ""} {
      lappend pins [get_pins "$previous/A"]
    }
    if {$count > 0} {
      set y [expr {$sum_y / $count}]
    } else {
      set y $previous_y
    }
    set x [expr {$driver_x + $direction * ($bin + 0.5) * $spacing}]
    set name "${::eco_prefix}spine_${net_name}_$bin"
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pins \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    # insert_buffer appends a number to the name that it is given
    set previous ""
    foreach inst [$block getInsts] {
      if {[string match "${name}*" [$inst getName]]} {
        set previous [$inst getName]
      }
    }
    if {$previous eq ""} {
      utl::error FLW 65 "eco: repeater $name was not inserted"
    }
    set previous_y $y
    incr added
  }
  utl::info FLW 66 "eco: $net_name buffered by $added repeaters every $spacing um"
}

# Resize every port-delay buffer of an earlier round to a strong cell: the
# last buffer of each chain drives a whole group of output registers, and a
# weak one gave their clock pins a 179 ps edge
proc eco_strengthen_port_delays {pattern cell} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] getName] ne $cell} {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $cell] 0]
      incr count
    }
  }
  utl::info FLW 67 "eco: $count port-delay buffers resized to $cell"
}

# Destroy the detailed wires of every signal net, keeping the global route's
# guides, so that the detailed router routes the whole block again along them
proc eco_destroy_signal_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  utl::info FLW 68 "eco: wires of $count signal nets destroyed"
}
