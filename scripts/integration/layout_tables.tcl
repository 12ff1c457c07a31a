# Integration tables from a routed database

set level [expr {[info exists ::env(INTEGRATION_LEVEL)] ? $::env(INTEGRATION_LEVEL) : ""}]
set database [expr {[info exists ::env(INTEGRATION_DATABASE)] ? $::env(INTEGRATION_DATABASE) : ""}]
set chain_file [expr {[info exists ::env(INTEGRATION_SLICE_CHAINS)] ? $::env(INTEGRATION_SLICE_CHAINS) : ""}]
set caption_note [expr {[info exists ::env(INTEGRATION_NOTE)] ? $::env(INTEGRATION_NOTE) : ""}]

proc progress {text} {
  puts "-- $text"
  flush stdout
}

# Stop on anything that cannot be read, so that no table comes out short
proc give_up {text} {
  puts "FAIL integration tables: $text"
  flush stdout
  exit 1
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc fixed {value {places 1}} {
  return [format "%.${places}f" $value]
}

# Print one reST list-table: title, header row, then the rows
proc list_table {title header rows} {
  if {$::caption_note ne ""} {
    set title "$title $::caption_note"
  }
  puts ""
  puts ".. list-table:: $title"
  puts "   :header-rows: 1"
  puts ""
  foreach row [concat [list $header] $rows] {
    set first 1
    foreach cell $row {
      puts [format "   %s %s" [expr {$first ? "* -" : "  -"}] $cell]
      set first 0
    }
  }
  puts ""
}

if {$level ni {lane_slice peacock_bae}} {
  give_up "INTEGRATION_LEVEL must be lane_slice or peacock_bae, not '$level'"
}
if {$database eq "" || ![file exists $database]} {
  give_up "INTEGRATION_DATABASE names no database: '$database'"
}
if {$level eq "peacock_bae" && ($chain_file eq "" || ![file exists $chain_file])} {
  give_up "INTEGRATION_SLICE_CHAINS names no slice chain file: '$chain_file'"
}

progress "reading $database"
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  give_up "$database holds [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

# Outline
puts ""
puts "$level outline: die [fixed $die_x1 3] x [fixed $die_y1 3] um,\
  core ([fixed [um [$core xMin]] 3], [fixed [um [$core yMin]] 3]) to\
  ([fixed [um [$core xMax]] 3], [fixed [um [$core yMax]] 3]) um"

# Macros of the top, west to east
if {$level eq "peacock_bae"} {
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend macros [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
      [$inst getName] [$master getName] [$inst getOrient]]
  }
  if {[llength $macros] != 19} {
    give_up "expected 19 macros (8 slices, 11 SRAMs), found [llength $macros]"
  }
  set rows {}
  set slice_boxes {}
  foreach master_name {lane_slice fakeram_256x64 fakeram_256x128} {
    foreach macro [lsort -real -index 0 $macros] {
      lassign $macro x0 y0 x1 y1 name master orient
      if {$master ne $master_name} {
        continue
      }
      lappend rows [list "``[string map {\\ {}} $name]``" "``$master``" $orient \
        "[fixed $x0] to [fixed $x1]" "[fixed $y0] to [fixed $y1]"]
      if {$master eq "lane_slice"} {
        lappend slice_boxes [list $x0 $y0 $x1 $y1]
      }
    }
  }
  list_table "Macros of the top, in um from the die's lower left corner" \
    {Instance Master Orientation x y} $rows

  # Channels and the strip follow from the slice row
  set channels {}
  for {set lane 0} {$lane < 7} {incr lane} {
    lappend channels [expr {[lindex $slice_boxes $lane+1 0] - [lindex $slice_boxes $lane 2]}]
  }
  set slice_top [lindex $slice_boxes 0 3]
  puts "channels between slices: [fixed [tcl::mathfunc::min {*}$channels] 3] to [fixed [tcl::mathfunc::max {*}$channels] 3] um"
  puts "south band: core bottom [fixed [um [$core yMin]] 3] to slice bottom [fixed [lindex $slice_boxes 0 1] 3] um"
  puts "north strip: slice top [fixed $slice_top 3] to core top [fixed [um [$core yMax]] 3] um,\
    [fixed [expr {[um [$core yMax]] - $slice_top}] 2] um high"
  puts "east of the slice row: [fixed [lindex $slice_boxes 7 2] 3] to core edge [fixed [um [$core xMax]] 3] um"
}

# Signal pins, bus bits gathered by name
progress "collecting pins"
set groups {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] == 0} {
    give_up "port $name has no pin shape"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set supplies $name $boxes
    continue
  }
  if {[llength $boxes] != 1} {
    give_up "port $name has [llength $boxes] pin shapes, expected one"
  }
  set box [lindex $boxes 0]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  if {$y0 <= 0.0} {
    set side south
    set along [expr {($x0 + $x1) / 2}]
  } elseif {$y1 >= $die_y1} {
    set side north
    set along [expr {($x0 + $x1) / 2}]
  } elseif {$x0 <= 0.0} {
    set side west
    set along [expr {($y0 + $y1) / 2}]
  } elseif {$x1 >= $die_x1} {
    set side east
    set along [expr {($y0 + $y1) / 2}]
  } else {
    give_up "port $name is not on the die's edge"
  }
  set base $name
  regexp {^(.*)\[\d+\]$} $name -> base
  set key [list $base [string tolower [$bterm getIoType]] $side [[$box getTechLayer] getName]]
  dict lappend groups $key $along
}

# Lane pins of the top get one row per lane, the rest one row per bus
set side_order {north 0 east 1 south 2 west 3}
set rows {}
set lanes {}
dict for {key positions} $groups {
  lassign $key base direction side layer
  set low [tcl::mathfunc::min {*}$positions]
  set high [tcl::mathfunc::max {*}$positions]
  set count [llength $positions]
  set span [expr {$count > 1 ? "[fixed $low] to [fixed $high]" : [fixed $low]}]
  if {$level eq "peacock_bae" && [regexp {^(?:lane(\d)_word|rx_clk(\d)|rx_rst(\d)_n)$} $base -> a b c]} {
    set lane "$a$b$c"
    set field [expr {$a ne "" ? "word" : ($b ne "" ? "clock" : "reset")}]
    dict set lanes $lane $field $span
    dict set lanes $lane layer "$side, $layer"
    continue
  }
  set port [expr {$count > 1 ? "``$base\[[expr {$count - 1}]:0\]``" : "``$base``"}]
  lappend rows [list [dict get $side_order $side] $low $port $direction $side $layer $span]
}
set table {}
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
  lappend table [lrange $row 2 end]
}
if {[dict size $lanes]} {
  if {[dict size $lanes] != 8} {
    give_up "found lane pins of [dict size $lanes] lanes, expected 8"
  }
  set lane_rows {}
  foreach lane [lsort -integer [dict keys $lanes]] {
    foreach field {word clock reset} {
      if {![dict exists $lanes $lane $field]} {
        give_up "lane $lane has no $field pin"
      }
    }
    set pins [dict get $lanes $lane]
    lappend lane_rows [list $lane [dict get $pins layer] [dict get $pins word] [dict get $pins clock] [dict get $pins reset]]
  }
  list_table "Lane pins of the top, x of the pin centres in um" \
    {Lane {Side, layer} {``laneN_word[19:0]``} {``rx_clkN``} {``rx_rstN_n``}} $lane_rows
}
list_table "[expr {$level eq "peacock_bae" ? "Other signal pins of the top" : "Signal pins of the slice"}], position along the edge in um (x on the north and south edges, y on the east and west edges)" \
  {Port Direction Side Layer Position} $table
progress "[dict size $groups] pin groups"

# Supply pins: straps by net, layer and direction
set rows {}
dict for {name boxes} $supplies {
  set by_layer {}
  foreach box $boxes {
    dict lappend by_layer [[$box getTechLayer] getName] $box
  }
  dict for {layer layer_boxes} $by_layer {
    set xs {}
    set widths {}
    set y0 Inf
    set y1 -Inf
    foreach box $layer_boxes {
      if {[$box getDY] <= [$box getDX]} {
        give_up "$name has a horizontal pin shape on $layer; the table expects vertical straps"
      }
      lappend xs [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
      lappend widths [um [$box getDX]]
      set y0 [expr {min($y0, [um [$box yMin]])}]
      set y1 [expr {max($y1, [um [$box yMax]])}]
    }
    set xs [lsort -real $xs]
    set steps {}
    for {set i 1} {$i < [llength $xs]} {incr i} {
      lappend steps [fixed [expr {[lindex $xs $i] - [lindex $xs $i-1]}] 2]
    }
    set counts {}
    foreach step $steps {
      dict incr counts $step
    }
    set pitch [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    set width [lsort -unique [lmap w $widths {fixed $w 3}]]
    lappend rows [list "``$name``" $layer [llength $layer_boxes] [join $width ", "] $pitch \
      "[fixed [lindex $xs 0] 2] to [fixed [lindex $xs end] 2]" "[fixed $y0 2] to [fixed $y1 2]"]
  }
}
if {[llength $rows] == 0} {
  give_up "no supply pins"
}
list_table "Supply pins of the [expr {$level eq "peacock_bae" ? "top" : "slice"}], vertical straps in um" \
  {Net Layer Straps Width {Usual pitch} {Centres, x} {Extent, y}} [lsort -index 0 $rows]

# Scan chains
# Follow a chain from a net to the next scan input, scan port or slice scan
# pin, through buffers, inverters and hold cells. A flop's output also feeds
# its function, which may end on other ports, so only scan ports count.
# Returns {kind object inverted}.
proc pass_through {master} {
  return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

proc next_link {net} {
  set found {}
  set frontier [list [list $net 0]]
  set seen {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier item]
    lassign $item current parity
    if {[dict exists $seen [$current getId]]} {
      continue
    }
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $parity]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list slice $iterm $parity]
      } elseif {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {[pass_through $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          set flip [string match *INV* [$master getName]]
          lappend frontier [list $out [expr {$parity ^ $flip}]]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    give_up "chain net [$net getName] leads to [llength $found] scan inputs or ports"
  }
  return [lindex $found 0]
}

# Slice chain lengths and their inversion, from the slice's own run
set slice_chains {}
if {$chain_file ne ""} {
  set channel [open $chain_file]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} {
      continue
    }
    if {[llength $line] != 3} {
      give_up "unparsed line in $chain_file: $line"
    }
    lassign $line port flops inverted
    dict set slice_chains $port [list $flops $inverted]
  }
  close $channel
}

progress "tracing scan chains"
set chain_rows {}
set chain_lines {}
set inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend inputs [list $index $bterm]
  }
}
if {[llength $inputs] == 0} {
  give_up "no scan_in ports"
}
foreach entry [lsort -integer -index 0 $inputs] {
  lassign $entry index bterm
  set net [$bterm getNet]
  set own 0
  set total 0
  set inverted 0
  set slices {}
  set steps 0
  while {1} {
    lassign [next_link $net] kind object parity
    set inverted [expr {$inverted ^ $parity}]
    if {$kind eq "port"} {
      set out [$object getName]
      break
    } elseif {$kind eq "flop"} {
      incr own
      incr total
      set inverted [expr {$inverted ^ 1}]
      set net [[$object findITerm QN] getNet]
    } else {
      set slice_pin [[$object getMTerm] getName]
      if {![dict exists $slice_chains $slice_pin]} {
        give_up "no slice chain length for $slice_pin"
      }
      lassign [dict get $slice_chains $slice_pin] flops flip
      incr total $flops
      set inverted [expr {$inverted ^ $flip}]
      set slice_inst [$object getInst]
      regsub {^.*\[(\d+)\]$} $slice_pin {\1} slice_index
      lappend slices "``[string map {\\ {}} [$slice_inst getName]]``"
      set net [[$slice_inst findITerm "scan_out\[$slice_index\]"] getNet]
    }
    if {$net eq "NULL"} {
      give_up "chain from [$bterm getName] ends on an unconnected output"
    }
    if {[incr steps] > 100000} {
      give_up "chain from [$bterm getName] does not end"
    }
  }
  lappend chain_lines [list [$bterm getName] $total $inverted]
  set through [expr {[llength $slices] ? "[llength $slices] ([lindex $slices 0] to [lindex $slices end])" : "none"}]
  if {[llength $slices] == 1} {
    set through [lindex $slices 0]
  }
  lappend chain_rows [list "``[$bterm getName]``" "``$out``" $through $own $total [expr {$inverted ? "yes" : "no"}]]
  progress "[$bterm getName] -> $out: $total flops"
}
list_table "Scan chains of the [expr {$level eq "peacock_bae" ? "top" : "slice"}]" \
  {Input Output {Slices passed} {Flops of this level} {Flops in all} {Output inverted}} $chain_rows

# Slice chain file for the top's run
if {[info exists ::env(INTEGRATION_CHAINS_OUT)] && $::env(INTEGRATION_CHAINS_OUT) ne ""} {
  set channel [open $::env(INTEGRATION_CHAINS_OUT) w]
  puts $channel "# Written by scripts/integration/layout_tables.tcl from $database"
  foreach line $chain_lines {
    puts $channel $line
  }
  close $channel
  progress "chain lengths written to $::env(INTEGRATION_CHAINS_OUT)"
}

puts "integration tables: done"
