# Standard-cell power of one activity run

# Run as: openroad -exit -no_init -no_splash power.tcl for the slice, with
# IDLE_POWER_LABEL, _DATABASE, _SPEF, _SDC, _CONFIG, _SAIF, _SCOPE and
# _FIGURES in the environment. For the top, run it in sta with _NETLIST,
# _SLICE_NETLIST and _SLICE_SPEF instead of _DATABASE.
set script_label idle_power

proc progress {text} {
  puts "-- $text"
  flush stdout
}

proc give_up {text} {
  global script_label
  puts "FAIL cannot run: $text"
  puts "$script_label: FAILED (could not run)"
  flush stdout
  exit 1
}

proc required {names} {
  foreach name $names {
    if {![info exists ::env(IDLE_POWER_$name)] || $::env(IDLE_POWER_$name) eq ""} {
      give_up "IDLE_POWER_$name is not set"
    }
  }
}

proc required_files {names} {
  required $names
  foreach name $names {
    if {![file readable $::env(IDLE_POWER_$name)]} {
      give_up "no file $::env(IDLE_POWER_$name)"
    }
  }
}

if {[catch {

# Inputs
required {LABEL SCOPE FIGURES}
required_files {SPEF SDC CONFIG SAIF}
set label $::env(IDLE_POWER_LABEL)
set script_label "idle_power $label"
set flat [info exists ::env(IDLE_POWER_SLICE_NETLIST)]
if {$flat} {
  required_files {NETLIST SLICE_NETLIST SLICE_SPEF}
} else {
  required_files {DATABASE}
}

# Find the flow's threshold voltages in its configuration
set channel [open $::env(IDLE_POWER_CONFIG)]
set config [read $channel]
close $channel
if {![regexp -line {^\s*export\s+ASAP7_USE_VT\s*\??=\s*(.+)$} $config -> vts]} {
  give_up "no ASAP7_USE_VT in $::env(IDLE_POWER_CONFIG)"
}

# Read the typical Liberty of every Vt, the corner of the sign-off power check
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
} else {
  suppress_msg 1212
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $vts {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]
    if {[llength $found] != 1} {
      give_up "[llength $found] files for $group $vt TT in $lib_dir"
    }
    read_liberty [lindex $found 0]
  }
}
progress "read the TT Liberty of $vts"

# Read the slice's layout, or the top's netlist with the slice netlist in
# every slice instance
if {$flat} {
  foreach sram {fakeram_256x64 fakeram_256x128} {
    if {![file readable $lib_dir/$sram.lib]} {
      give_up "no Liberty file $lib_dir/$sram.lib"
    }
    read_liberty $lib_dir/$sram.lib
  }
  read_verilog $::env(IDLE_POWER_SLICE_NETLIST)
  read_verilog $::env(IDLE_POWER_NETLIST)
  link_design peacock_bae
  set slices [get_cells * -filter "ref_name == lane_slice"]
  if {[llength $slices] != 8} {
    give_up "expected 8 lane_slice instances, found [llength $slices]"
  }
  foreach slice $slices {
    if {[llength [get_cells [get_full_name $slice]/*]] < 1000} {
      give_up "[get_full_name $slice] is not linked to the slice netlist"
    }
  }
  progress "linked $::env(IDLE_POWER_NETLIST) with $::env(IDLE_POWER_SLICE_NETLIST) in [llength $slices] slices"
} else {
  read_db $::env(IDLE_POWER_DATABASE)
  progress "read $::env(IDLE_POWER_DATABASE)"
}

# Constraints as after the tree, then parasitics
set ::clock_tree_built 1
read_sdc $::env(IDLE_POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(IDLE_POWER_SPEF)
progress "read $::env(IDLE_POWER_SPEF)"
if {$flat} {
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(IDLE_POWER_SLICE_SPEF)
  }
  progress "read $::env(IDLE_POWER_SLICE_SPEF) for each slice"
}

# Require parasitics on every driven net that has a load
# The tree builder's dummy loads (clkload*) drive no net, so they are listed
# as unannotated and are skipped here. A net whose only pin is its driver
# has no wire to extract; each one is named, and counted apart.
set parasitics $::env(IDLE_POWER_FIGURES).parasitics
report_parasitic_annotation -report_unannotated > $parasitics
set channel [open $parasitics]
set reports 0
set unannotated 0
set unconnected 0
set unloaded 0
while {[gets $channel line] >= 0} {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line]} {
    incr reports
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      give_up "the parasitic annotation report names $name, which is not in the design"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      incr unconnected
    } elseif {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1} {
      incr unloaded
      puts "no load on the net of $name, so no parasitics"
    } else {
      incr unannotated
      if {$unannotated <= 10} {
        puts "no parasitics on the net of $name"
      }
    }
  } elseif {[string trim $line] ne ""} {
    give_up "unread line in the parasitic annotation report: $line"
  }
}
close $channel
if {$reports != 2} {
  give_up "the parasitic annotation report gave $reports of its 2 counts"
}
if {$unannotated > 0} {
  give_up "$unannotated driven nets without parasitics from $::env(IDLE_POWER_SPEF)"
}
progress "parasitics on every driven net with a load ($unconnected drivers with no net, $unloaded nets with no load)"

# Annotate the simulated activity
read_saif -scope $::env(IDLE_POWER_SCOPE) $::env(IDLE_POWER_SAIF)
progress "read $::env(IDLE_POWER_SAIF) under $::env(IDLE_POWER_SCOPE)"

# Count the pins that the simulation annotated
set annotation $::env(IDLE_POWER_FIGURES).annotation
report_activity_annotation > $annotation
set channel [open $annotation]
set counts {}
while {[gets $channel line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
    give_up "unread line in the activity annotation report: $line"
  }
  dict set counts $origin $count
}
close $channel
set pins 0
dict for {origin count} $counts {
  incr pins $count
}
set annotated 0
if {[dict exists $counts saif]} {
  set annotated [dict get $counts saif]
}
if {$pins == 0} {
  give_up "the activity annotation report counts no pins"
}
set annotated_pct [expr {100.0 * $annotated / $pins}]

# Total power and its groups, in watts: internal, switching, leakage, total
set groups {total sequential combinational clock macro pad}
set values [sta::design_power [sta::cmd_scene]]
if {[llength $values] != 4 * [llength $groups]} {
  give_up "design_power gave [llength $values] values"
}
set figures {}
set cell_leakage 0.0
foreach group $groups {
  lassign [lrange $values 0 3] internal switching leakage total
  set values [lrange $values 4 end]
  dict set figures ${group}_mw [expr {1000.0 * $total}]
  if {$group eq "total"} {
    dict set figures internal_mw [expr {1000.0 * $internal}]
    dict set figures switching_mw [expr {1000.0 * $switching}]
  }
  if {$group in {sequential combinational clock}} {
    set cell_leakage [expr {$cell_leakage + $leakage}]
  }
}
dict set figures cells_mw [expr {[dict get $figures total_mw] - [dict get $figures macro_mw] - [dict get $figures pad_mw]}]
dict set figures leakage_mw [expr {1000.0 * $cell_leakage}]
dict set figures pins $pins
dict set figures annotated_pins $annotated
dict set figures annotated_pct $annotated_pct

report_power
puts [format "%s: standard cells %.3f mW (clock %.3f, sequential %.3f, combinational %.3f)" $label \
  [dict get $figures cells_mw] [dict get $figures clock_mw] [dict get $figures sequential_mw] \
  [dict get $figures combinational_mw]]
puts [format "%s: all cells and macros %.3f mW (internal %.3f, switching %.3f), standard-cell leakage %.4f mW" \
  $label [dict get $figures total_mw] [dict get $figures internal_mw] [dict get $figures switching_mw] \
  [dict get $figures leakage_mw]]
if {[dict get $figures macro_mw] > 0.0} {
  puts [format "%s: SRAM macros %.3f mW, an estimate from their typical-only Liberty" $label [dict get $figures macro_mw]]
}
dict for {origin count} $counts {
  puts [format "%s: %-12s %7d pins" $label $origin $count]
}

# Write the figures for the comparison
set channel [open $::env(IDLE_POWER_FIGURES) w]
puts $channel "# Generated by scripts/idle_power/power.tcl"
dict for {key value} $figures {
  puts $channel "$key $value"
}
close $channel

# Judge the share of pins with simulated activity
set coverage_min_pct 90.0
if {$annotated_pct >= $coverage_min_pct} {
  puts [format "PASS %s activity on %.1f%% of %d pins (at least %.0f%%)" $label $annotated_pct $pins $coverage_min_pct]
  puts "$script_label: passed"
} else {
  puts [format "FAIL %s activity on %.1f%% of %d pins (at least %.0f%%)" $label $annotated_pct $pins $coverage_min_pct]
  puts "$script_label: FAILED"
  exit 1
}

} message]} {
  give_up "error: $message"
}
exit 0
