# Layout figures: shared procedures

# Targets of the specification
# Utilization is a target rather than a ceiling. A level passes within 2
# points above it, and within 5 points below it once routed. Before routing
# the plan's 15% growth from the scan netlist is still to come, so the lower
# bound is then 15 points below.
array set target {
  slice_utilization_pct 58
  top_utilization_pct 53
  over_utilization_points 2
  under_utilization_points_routed 5
  under_utilization_points_placed 15
  channel_um 10
  slvt_pct 25
  core_insertion_ps 595
  core_skew_ps 100
  rx_insertion_ps 350
  rx_skew_ps 80
}

# Verdicts
set failures 0
set passes 0

proc progress {text} {
  puts "-- $text"
  flush stdout
}

proc note {text} {
  puts "note $text"
}

proc verdict {passed text} {
  global failures passes
  if {$passed} {
    puts "PASS $text"
    incr passes
  } else {
    puts "FAIL $text"
    incr failures
  }
  flush stdout
}

# Judge a figure against an upper limit
proc at_most {label value limit unit} {
  set space [expr {$unit eq "%" ? "" : " "}]
  verdict [expr {$value <= $limit}] [format "%s %.1f%s%s (limit %g%s%s)" $label $value $space $unit $limit $space $unit]
}

# Stop at once when a check cannot run
proc give_up {text} {
  puts "FAIL cannot run: $text"
  puts "$::script_label: FAILED (could not run)"
  flush stdout
  exit 1
}

set script_label figures

proc finish {name} {
  global failures passes
  if {$passes + $failures == 0} {
    give_up "no figure was measured"
  }
  if {$failures} {
    puts "$name: FAILED ($failures of [expr {$passes + $failures}] figures)"
    exit 1
  }
  puts "$name: passed ($passes figures)"
  exit 0
}

# Run a script body, so that any error fails the script
proc checked {name body} {
  set ::script_label $name
  if {[catch {uplevel #0 $body} message options]} {
    puts "FAIL cannot run: $message"
    puts [dict get $options -errorinfo]
    puts "$name: FAILED (could not run)"
    exit 1
  }
  finish $name
}

# Inputs
# A variable that is unset or empty asks for nothing. A file that is named
# must exist.
proc optional_input {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    return ""
  }
  set path [string trim $::env($name)]
  if {![file exists $path]} {
    give_up "$name names $path, which does not exist"
  }
  return $path
}

proc required_input {name} {
  set path [optional_input $name]
  if {$path eq ""} {
    give_up "$name is not set"
  }
  return $path
}

proc setting {name default} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

# Read an exported setting from a level's config.mk
proc flow_setting {level name} {
  set file [open flow/$level/config.mk]
  set text [read $file]
  close $file
  if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(\\S.*)$" $text -> value]} {
    give_up "flow/$level/config.mk sets no $name"
  }
  return [string trim $value]
}

# Read a number from a table of a level's locked limits
proc limits_number {level table key} {
  set file [open signoff/$level.limits.toml]
  set lines [split [read $file] \n]
  close $file
  set current ""
  foreach line $lines {
    if {[regexp {^\s*\[+([^\]]+)\]+\s*$} $line -> name]} {
      set current $name
    } elseif {$current eq $table && [regexp "^\\s*$key\\s*=\\s*(\\S+)" $line -> value]} {
      if {![string is double -strict $value]} {
        give_up "signoff/$level.limits.toml: $key is not a number: $value"
      }
      return $value
    }
  }
  give_up "signoff/$level.limits.toml has no $key under \[$table\]"
}

# Liberty of one corner: slow is SS, fast is FF. The file dates are those
# of the platform's own lists, because the kit holds more than one issue of
# some files.
proc kit_liberty {corner} {
  set directory [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
  set process [dict get {slow SS fast FF} $corner]
  set files {}
  foreach vt {L R SL} {
    foreach {group issue} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      set file $directory/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$issue
      if {![file exists $file]} {
        give_up "no Liberty file $file"
      }
      lappend files $file
    }
  }
  return $files
}

# The SRAMs have one view, used at every corner
proc sram_liberty {} {
  set directory [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
  return [list $directory/fakeram_256x64.lib $directory/fakeram_256x128.lib]
}

proc slice_liberty {corner} {
  set path [setting FIGURES_SLICE_VIEWS build/lane_slice/abstract]/lane_slice_$corner.lib
  if {![file exists $path]} {
    give_up "no slice view $path"
  }
  return $path
}

# Cells
# Fill, decap and tap cells are left out of cell counts. Decaps are counted
# with the fill because the flow inserts them as fill.
proc physical_only {master} {
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    return 1
  }
  return [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]
}

proc cell_vt {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} [$master getName] -> vt]} {
    return $vt
  }
  return other
}

# Slice instances of the top by lane, from the net on each rx_clk pin
proc slice_instances {block} {
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lane_slice"} {
      continue
    }
    set net [[$inst findITerm rx_clk] getNet]
    if {$net eq "NULL" || ![regexp {(\d+)$} [$net getName] -> lane]} {
      give_up "[$inst getName] has no numbered rx_clk net"
    }
    dict set slices $lane $inst
  }
  if {[dict size $slices] != 8} {
    give_up "expected 8 lane_slice instances, found [dict size $slices]"
  }
  return [lsort -integer -stride 2 -index 0 $slices]
}

# Timing session of one level at one corner
# The wire model is the level's own flow setup. Parasitics come from a SPEF
# when one is given, from extraction when the database is routed, and from
# the placement otherwise.
proc load_level {level database corner spef} {
  progress "loading $level from $database at $corner"
  foreach file [kit_liberty $corner] {
    read_liberty $file
  }
  if {$level eq "peacock_bae"} {
    foreach file [sram_liberty] {
      read_liberty $file
    }
    read_liberty [slice_liberty $corner]
  }
  read_db $database

  set ::env(PLATFORM_DIR) [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
  set ::env(PROJECT_ROOT) [pwd]
  source flow/$level/setup.tcl

  # Read the functional constraints as the flow does after the tree
  set ::clock_tree_built 1
  read_sdc constraints/$level.func.sdc
  set_propagated_clock [all_clocks]

  set block [ord::get_db_block]
  if {$spef ne ""} {
    progress "reading parasitics from $spef"
    read_spef $spef
    set source "SPEF $spef"
  } elseif {[routed $block]} {
    progress "extracting parasitics from the routed wires"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/rcx_patterns.rules

    # Pass the extraction to the timer through a SPEF, as the flow's final
    # report does
    set extracted [setting FIGURES_SCRATCH build/figures]/$level.extracted.spef
    file mkdir [file dirname $extracted]
    write_spef $extracted
    read_spef $extracted
    set source "extraction"
  } else {
    progress "estimating parasitics from the placement"
    estimate_parasitics -placement
    set source "placement estimate"
  }
  note "$level parasitics: $source"

  # Time the design once, so that arrivals exist
  sta::worst_slack_cmd max
  return $block
}

proc routed {block} {
  set wired 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      incr wired
      if {$wired > 100} {
        return 1
      }
    }
  }
  return 0
}

# Clock arrivals
# Arrivals are the late ones at the session's corner, with the constraints'
# 5% derate, in ps from the clock's edge at its source.
proc clock_arrival {pin clock_name edge} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
  if {$path eq "NULL" || $path eq ""} {
    give_up "no $clock_name arrival at [get_full_name $pin]"
  }
  if {[tag_clock $path] ne $clock_name} {
    give_up "[get_full_name $pin] is reached by another clock than $clock_name: [$path tag]"
  }
  set clock [sta::find_clock $clock_name]
  return [expr {([$path arrival] - [$clock time $edge]) * 1e12}]
}

# Clock pins of the standard-cell flops of one clock, with each one's active
# edge. ASAP7's DFFL cells take the falling edge.
proc register_clock_pins {clock_name} {
  set pins {}
  foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match fakeram* $cell] || $cell eq "lane_slice"} {
      continue
    }
    lappend pins $pin [expr {[string match DFFL* $cell] ? "fall" : "rise"}]
  }
  return $pins
}

# Smallest and largest arrival of a clock at its register clock pins
proc register_arrivals {clock_name} {
  set low Inf
  set high -Inf
  set count 0
  foreach {pin edge} [register_clock_pins $clock_name] {
    set arrival [clock_arrival $pin $clock_name $edge]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    incr count
  }
  return [list $count $low $high]
}

# Arrival of each clock of the slice at every slice instance's pin, as a dict
# lane -> slice clock port -> ps
proc slice_pin_arrivals {block ports} {
  set arrivals {}
  dict for {lane inst} [slice_instances $block] {
    foreach port $ports {
      set pin [get_pins [$inst getName]/$port]
      dict set arrivals $lane $port [clock_arrival $pin [clock_at $pin] rise]
    }
  }
  return $arrivals
}

# Name of the one clock that reaches a pin
proc clock_at {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    give_up "no clock reaches [get_full_name $pin]"
  }
  return [tag_clock $path]
}

# Clock named in a path's tag, which reads like "12 default ^max core_clk ^
# (clock prop) ..." at a clock pin and "26780 default ^max core_clk ^ clk_src
# ..." at a data pin
proc tag_clock {path} {
  if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) [v^] } [$path tag] -> name]} {
    give_up "unparsed path tag: [$path tag]"
  }
  return $name
}

# Figures passed from a slice session to a top session
proc write_figures {path figures} {
  file mkdir [file dirname $path]
  set file [open $path w]
  puts $file "# Written by scripts/figures for $::script_label"
  dict for {key value} $figures {
    puts $file [list $key $value]
  }
  close $file
  progress "slice figures written to $path"
}

proc read_figures {path} {
  set file [open $path]
  set figures {}
  foreach line [split [read $file] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    if {[catch {lassign $line key value}] || [llength $line] != 2} {
      close $file
      give_up "unparsed line in $path: $line"
    }
    dict set figures $key $value
  }
  close $file
  if {![dict size $figures]} {
    give_up "$path holds no figures"
  }
  return $figures
}
