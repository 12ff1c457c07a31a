# Flat timing of the top with its eight slices

source [file join [file dirname [info script]] common.tcl]

# Capture what a report command prints
proc captured {body} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $body} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

proc slack_ps {side} {
  set slack [expr {[sta::worst_slack_cmd $side] * 1e12}]
  if {$slack > 1e20} {
    give_up "no constrained $side path"
  }
  return $slack
}

# Every driver with loads must have parasitics. Drivers without a load, such
# as the tree's dummy loads, are left out.
proc check_annotation {} {
  set report [captured {report_parasitic_annotation -report_unannotated}]
  set section ""
  set missing {}
  set partial {}
  foreach line [split $report \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line]} {
      set section missing
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line]} {
      set section partial
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      if {$section eq ""} {
        give_up "unparsed line of the annotation report: $line"
      }
      if {[has_load $name]} {
        lappend $section $name
      }
    } elseif {[regexp {^  \S+$} $line] || [string trim $line] eq ""} {
      continue
    } else {
      give_up "unparsed line of the annotation report: $line"
    }
  }
  if {$section eq ""} {
    give_up "no parasitic annotation report"
  }
  foreach name [lrange [concat $missing $partial] 0 9] {
    puts "     without full parasitics: $name"
  }
  verdict [expr {[llength $missing] + [llength $partial] == 0}] \
    "every driver with a load has parasitics ([llength $missing] without, [llength $partial] in part)"
}

proc has_load {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    give_up "annotation report names $name, which is no pin"
  }
  set pins [$pin connected_pin_iterator]
  set loads 0
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      incr loads
    }
  }
  $pins finish
  return $loads
}

# Parasitics of the top and its slices. They are read before the
# constraints: the port budgets count from the register nearest the mean clock
# arrival, which the constraints choose when they are read, and sign-off
# chooses it on the extracted wires. Read before the wires, the choice fell
# 4.1 ps later at SS on release_1's flat design (rpt_ready -8.7 ps against
# -4.6 ps) and 13.1 ps earlier on the top alone (+19.6 ps against sign-off's
# +6.5 ps). They are read again after the constraints' loads.
proc read_parasitics {top_spef slice_spef slices} {
  progress "reading $top_spef"
  read_spef $top_spef
  foreach slice $slices {
    progress "reading $slice_spef for [get_full_name $slice]"
    read_spef -path [get_full_name $slice] $slice_spef
  }
}

checked figures-flat {
  set mode [setting FLAT_MODE func]
  set corner [setting FLAT_CORNER slow]
  if {$mode ni {func shift} || $corner ni {slow fast}} {
    give_up "FLAT_MODE must be func or shift and FLAT_CORNER slow or fast"
  }
  set top_netlist [required_input FLAT_TOP_NETLIST]
  set slice_netlist [required_input FLAT_SLICE_NETLIST]
  set top_spef [required_input FLAT_TOP_SPEF]
  set slice_spef [required_input FLAT_SLICE_SPEF]
  set extra_sdc [optional_input FLAT_EXTRA_SDC]
  set sdc constraints/peacock_bae.$mode.sdc
  puts "     flat timing of peacock_bae, mode $mode, corner $corner"

  # Cells and netlists
  progress "reading Liberty of the $corner corner"
  foreach file [concat [kit_liberty $corner] [sram_liberty]] {
    read_liberty $file
  }
  progress "reading $slice_netlist and $top_netlist"
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design peacock_bae

  # Every slice must be linked to its netlist, not left a black box
  set slices [get_cells * -filter "ref_name == lane_slice"]
  if {[llength $slices] != 8} {
    give_up "expected 8 lane_slice instances, found [llength $slices]"
  }
  foreach slice $slices {
    if {[$slice is_leaf] || [llength [get_cells [get_full_name $slice]/*]] < 1000} {
      give_up "[get_full_name $slice] is not linked to the slice netlist"
    }
  }
  puts "     [llength [get_cells -hierarchical *]] instances, slices [join [lsort [lmap slice $slices {get_full_name $slice}]] {, }]"

  # Parasitics before the constraints, and again after their loads
  read_parasitics $top_spef $slice_spef $slices

  # Constraints after the tree, as in the flow
  progress "reading $sdc"
  set ::clock_tree_built 1
  read_sdc $sdc
  if {$extra_sdc ne ""} {
    progress "reading $extra_sdc"
    read_sdc $extra_sdc
  }
  set_propagated_clock [all_clocks]
  read_parasitics $top_spef $slice_spef $slices
  check_annotation

  # Worst slack of each check
  progress "timing"
  set setup [slack_ps max]
  set hold [slack_ps min]
  set failing_setup [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  set failing_hold [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  verdict [expr {$setup >= 0}] [format "setup slack %.1f ps, %d failing endpoints, %s %s (limit 0)" $setup $failing_setup $mode $corner]
  verdict [expr {$hold >= 0}] [format "hold slack %.1f ps, %d failing endpoints, %s %s (limit 0)" $hold $failing_hold $mode $corner]
  report_tns -digits 1

  # Worst endpoints and paths
  puts "== worst setup endpoints"
  report_checks -path_delay max -group_path_count 10 -format end -digits 1
  puts "== worst hold endpoints"
  report_checks -path_delay min -group_path_count 10 -format end -digits 1
  puts "== worst setup path"
  report_checks -path_delay max -sort_by_slack -fields {fanout cap slew} -digits 1
  puts "== worst hold path"
  report_checks -path_delay min -sort_by_slack -fields {fanout cap slew} -digits 1
}
