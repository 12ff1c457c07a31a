# Gray pointer bus skew and delay

source [file join [file dirname [info script]] common.tcl]

# Multi-bit sync_cell instances of the RTL, as {module instance width source}
proc rtl_buses {} {
  set buses {}
  foreach path [lsort [glob rtl/*/*.sv]] {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {\mmodule\s+(\w+)} $text -> module]} {
      continue
    }
    foreach {whole parameters instance connections} [regexp -all -inline {\msync_cell\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(([^;]*)\);} $text] {
      set width 1
      if {$parameters ne ""} {
        if {![regexp {\.WIDTH\s*\(\s*(\d+)\s*\)} $parameters -> width]} {
          give_up "unparsed sync_cell width in $path: $parameters"
        }
      }
      if {![regexp {\.d\s*\(\s*(\w+)\s*\)} $connections -> source]} {
        give_up "unparsed sync_cell input in $path: [string trim $whole]"
      }
      if {$width > 1} {
        lappend buses [list $module $instance $width $source]
      }
    }
  }
  return $buses
}

# Leaf instances by name without escapes
proc leaf_instances {} {
  set found {}
  foreach cell [get_cells *] {
    dict set found [string map {\\ {}} [get_full_name $cell]] $cell
  }
  return $found
}

# Bit-to-bit skew limit, which the plan states in its clocking section
proc plan_skew_limit {} {
  set file [open doc/plan.rst]
  set text [regsub -all {\s+} [read $file] " "]
  close $file
  if {![regexp {bits of one Gray pointer bus must reach their synchronizer within (\d+(?:\.\d+)?) ps of each other} $text -> limit]} {
    give_up "doc/plan.rst states no bit-to-bit skew limit for the Gray pointer buses"
  }
  return $limit
}

# Measure one bus: first-stage flops are the synchronizer's flops whose D
# input comes from outside it
proc measure_bus {leaves prefix instance width source corner} {
  set sync_name "$prefix$instance"
  set members [dict filter $leaves key "$sync_name.*"]
  set bits {}
  dict for {name cell} $members {
    set data [$cell find_pin D]
    if {$data eq "NULL" || $data eq ""} {
      continue
    }
    set starts [get_fanin -to $data -startpoints_only -flat]
    if {[llength $starts] != 1} {
      give_up "$name/D has [llength $starts] start points"
    }
    set start [lindex $starts 0]
    set start_name [string map {\\ {}} [get_full_name [$start instance]]]
    if {[string match "$sync_name.*" $start_name]} {
      continue
    }
    set pattern "^[string map {. \\.} $prefix$source]\\\[(\\d+)\\\]"
    if {![regexp $pattern $start_name -> bit]} {
      give_up "$name is fed by $start_name, not by $prefix$source"
    }
    dict set bits $bit [list $cell $data $start]
  }
  if {[dict size $bits] != $width} {
    give_up "$sync_name: found [dict size $bits] first-stage flops for $width bits"
  }

  # Latest arrival at each D pin, from the launch clock's source, and the
  # delay from the pointer register's clock pin
  set low Inf
  set high -Inf
  set longest -Inf
  set launch ""
  set measured {}
  foreach bit [lsort -integer [dict keys $bits]] {
    lassign [dict get $bits $bit] cell data start
    set vertex [lindex [$data vertices] 0]
    set arrival -Inf
    foreach edge {rise fall} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
      if {$path eq "NULL" || $path eq ""} {
        give_up "no arrival at [get_full_name $data]"
      }
      set clock_name [tag_clock $path]
      set arrival [expr {max($arrival, ([$path arrival] - [[sta::find_clock $clock_name] time rise]) * 1e12)}]
    }
    if {$launch ne "" && $clock_name ne $launch} {
      give_up "$sync_name: bits launched by $launch and $clock_name"
    }
    set launch $clock_name
    set delay [expr {$arrival - [clock_arrival $start $clock_name rise]}]
    dict set measured $bit [list arrival $arrival delay $delay]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    set longest [expr {max($longest, $delay)}]
  }
  return [list corner $corner launch $launch low $low high $high delay $longest bits $measured]
}

# Judge one bus in one placement, whose launch clock reaches the slice's
# pin at the given latency
proc judge_bus {label figures latency} {
  dict for {bit values} [dict get $figures bits] {
    puts [format "     %s bit %d: arrival %.1f ps, delay %.1f ps" $label $bit \
      [expr {[dict get $values arrival] + $latency}] [dict get $values delay]]
  }
  set low [expr {[dict get $figures low] + $latency}]
  set high [expr {[dict get $figures high] + $latency}]
  puts [format "     %s: launched by %s, pin latency %.1f ps, D arrivals %.1f to %.1f ps" \
    $label [dict get $figures launch] $latency $low $high]
  at_most "$label bit-to-bit skew" [expr {$high - $low}] $::gray_skew_limit ps
  at_most "$label pointer to synchronizer" [dict get $figures delay] $::gray_delay_limit ps
}

checked figures-gray {
  set level [setting FIGURES_LEVEL lane_slice]
  set corner [setting FIGURES_CORNER slow]
  if {$corner ni {slow fast}} {
    give_up "FIGURES_CORNER is $corner, not slow or fast"
  }
  set database [required_input FIGURES_DATABASE]
  set spef [optional_input FIGURES_SPEF]
  set figures_path [setting FIGURES_SLICE_FIGURES build/figures/gray_lane_slice_$corner.figures]

  # Limits
  set ::gray_delay_limit [expr {1000.0 * [limits_number $level timing max_delay_ns]}]
  note [format "limit delay %g ps from \[timing\] max_delay_ns in signoff/%s.limits.toml" $::gray_delay_limit $level]
  set ::gray_skew_limit [plan_skew_limit]
  note [format "limit skew %g ps from the Peacock-BAE design plan, Clocks and modes" $::gray_skew_limit]
  note "arrivals are the latest at $corner with the constraints' derate, in ps from the launch clock's source"
  note "delay is from the launching register's clock pin to the first-stage D pin"

  set buses [rtl_buses]
  if {![llength $buses]} {
    give_up "the RTL has no multi-bit sync_cell"
  }
  foreach bus $buses {
    lassign $bus module instance width source
    puts "     RTL bus: $module.$source into $instance ($width bits)"
  }

  set block [load_level $level $database $corner $spef]
  set leaves [leaf_instances]

  # Buses of this level's own logic
  set measured {}
  foreach bus $buses {
    lassign $bus module instance width source
    set prefixes {}
    dict for {name cell} $leaves {
      if {[regexp "^(.*\\.)?$instance\\." $name -> prefix]} {
        dict set prefixes $prefix 1
      }
    }
    foreach prefix [dict keys $prefixes] {
      progress "measuring $prefix$instance"
      dict set measured "$prefix$instance" [measure_bus $leaves $prefix $instance $width $source $corner]
    }
  }

  if {$level eq "lane_slice"} {
    if {![dict size $measured]} {
      give_up "no Gray bus of the RTL was found in the slice"
    }
    dict for {name figures} $measured {
      judge_bus "slice $name" $figures 0.0
    }
    write_figures $figures_path $measured
  } else {
    dict for {name figures} $measured {
      judge_bus "top $name" $figures 0.0
    }
    if {![dict size $measured]} {
      note "the top's own logic has no Gray bus"
    }
    note "slice timing view [slice_liberty $corner]"

    # Each slice's buses, shifted by the top's arrival at its clock pin
    if {![file exists $figures_path]} {
      give_up "no slice figures at $figures_path: run the slice first"
    }
    set slice [read_figures $figures_path]
    dict for {name figures} $slice {
      foreach key {corner launch low high delay bits} {
        if {![dict exists $figures $key]} {
          give_up "$figures_path: $name has no $key"
        }
      }
      if {[dict get $figures corner] ne $corner} {
        give_up "$figures_path holds $name at [dict get $figures corner], not at $corner"
      }
    }
    set ports [lsort -unique [lmap {name figures} $slice {dict get $figures launch}]]
    set pins [slice_pin_arrivals $block $ports]
    dict for {lane latencies} $pins {
      dict for {name figures} $slice {
        judge_bus "slice $lane $name" $figures [dict get $latencies [dict get $figures launch]]
      }
    }
    note "the top's latency to a slice's clock pin is added to every D arrival of that slice, so it moves a bus's arrivals together and changes neither its skew nor its delays"
  }
}
