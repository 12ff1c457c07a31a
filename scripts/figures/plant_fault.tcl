# Bad inputs for the layout figures

set kind $::env(FAULT_KIND)
set output $::env(FAULT_OUTPUT)
file mkdir [file dirname $output]
puts "-- planting fault $kind into $output"

# Scale every capacitance of a SPEF, for flat timing
if {$kind eq "spef"} {
  set scale 20.0
  set source [open $::env(FAULT_SPEF)]
  set target [open $output w]
  set section ""
  set scaled 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*(CAP|RES|CONN|END|D_NET)} $line -> section]} {
      puts $target $line
      continue
    }
    # Scale the last field as text, because names hold escapes
    set cut [string last " " [string trimright $line]]
    set value [string range [string trimright $line] [expr {$cut + 1}] end]
    if {$section eq "CAP" && $cut > 0 && [string is double -strict $value]} {
      set line "[string range $line 0 $cut][expr {$value * $scale}]"
      incr scaled
    }
    puts $target $line
  }
  close $source
  close $target
  if {$scaled == 0} {
    puts "no capacitance found to scale"
    exit 1
  }
  puts "-- $scaled capacitances multiplied by $scale"
  exit 0
}

# Load one net of a SPEF with many times its wire capacitance, to delay one
# bit of a Gray pointer bus. The net is named as in the database, without
# escapes.
if {$kind eq "gray"} {
  set scale 1000.0
  set wanted $::env(FAULT_NET)
  set source [open $::env(FAULT_SPEF)]
  set target [open $output w]
  set section ""
  set handle ""
  set inside 0
  set scaled 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*(NAME_MAP|PORTS|D_NET|CONN|CAP|RES|END)\M} $line -> section]} {
      if {$section eq "D_NET"} {
        if {![regexp {^(\*D_NET\s+(\S+)\s+)(\S+)} $line -> lead net total]} {
          puts "unparsed line in $::env(FAULT_SPEF): $line"
          exit 1
        }
        set inside [expr {$net eq $handle || [string map {\\ {}} $net] eq $wanted}]
        if {$inside} {
          set line "$lead[format %.6g [expr {$total * $scale}]]"
        }
      } elseif {$section eq "END"} {
        set inside 0
      }
      puts $target $line
      continue
    }

    # Find the net's handle in the name map
    if {$section eq "NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
      if {[string map {\\ {}} $name] eq $wanted} {
        set handle $index
      }
    }

    # Scale the last field as text, because names hold escapes
    set cut [string last " " [string trimright $line]]
    set value [string range [string trimright $line] [expr {$cut + 1}] end]
    if {$inside && $section eq "CAP" && $cut > 0 && [string is double -strict $value]} {
      set line "[string range $line 0 $cut][format %.6g [expr {$value * $scale}]]"
      incr scaled
    }
    puts $target $line
  }
  close $source
  close $target
  if {$scaled == 0} {
    puts "no capacitance of net $wanted found in $::env(FAULT_SPEF)"
    exit 1
  }
  puts "-- $scaled capacitances of $wanted multiplied by $scale"
  exit 0
}

read_db $::env(FAULT_DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]

switch $kind {
  slvt {
    # Swap every RVT cell to its SLVT twin
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[regsub {_R$} $name _SL twin]} {
        set master [$db findMaster $twin]
        if {$master ne "NULL" && [$inst swapMaster $master]} {
          incr swapped
        }
      }
    }
    puts "-- $swapped RVT cells swapped to SLVT"
  }
  clock {
    # Swap the core clock's fullest leaf buffer for the weakest buffer
    set fullest ""
    set most 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_leaf_* [$inst getName]] || [regexp {rx_clk|ring_clk} [$inst getName]]} {
        continue
      }
      set sinks [llength [[[$inst findITerm Y] getNet] getITerms]]
      if {$sinks > $most} {
        set most $sinks
        set fullest $inst
      }
    }
    if {$fullest eq ""} {
      puts "no core clock leaf buffer found"
      exit 1
    }
    $fullest swapMaster [$db findMaster HB1xp67_ASAP7_75t_L]
    puts "-- [$fullest getName] with [expr {$most - 1}] sinks is now an HB1xp67"
  }
  default {
    puts "unknown fault $kind"
    exit 1
  }
}

write_db $output
