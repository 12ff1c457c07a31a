# Clock reference of the top's port budgets

source [file join [file dirname [info script]] .. figures common.tcl]

checked integration-clocks {
  set database [required_input FIGURES_DATABASE]
  set spef [required_input FIGURES_SPEF]
  set corner [setting FIGURES_CORNER slow]
  if {$corner ni {slow fast}} {
    give_up "FIGURES_CORNER must be slow or fast, not $corner"
  }
  note "mean arrival is sign-off's port reference, midway between early and late latency, over the top's own registers"

  set block [load_level peacock_bae $database $corner $spef]

  # Mean arrival and range of each clock at the top's registers
  set clocks [list core_clk ring_clk]
  for {set lane 0} {$lane < 8} {incr lane} {
    lappend clocks rx_clk$lane
  }
  foreach clock_name $clocks {
    set mean [mean_clock_arrival $clock_name]
    lassign [register_arrivals $clock_name] count low high
    if {$count == 0} {
      puts [format "     %s at %s: no register of the top, budgets count from the port" $clock_name $corner]
      continue
    }
    puts [format "     %s at %s: %d registers of the top, late arrival %.1f to %.1f ps, mean arrival %.1f ps" \
      $clock_name $corner $count $low $high $mean]
    verdict [expr {$mean > 0.0}] "$clock_name mean arrival measured"
  }

  # Arrival at each slice's clock pins
  dict for {lane ports} [slice_pin_arrivals $block {core_clk rx_clk ring_clk}] {
    puts [format "     slice %d pins at %s: core_clk %.1f ps, rx_clk %.1f ps, ring_clk %.1f ps" $lane $corner \
      [dict get $ports core_clk] [dict get $ports rx_clk] [dict get $ports ring_clk]]
  }
}
