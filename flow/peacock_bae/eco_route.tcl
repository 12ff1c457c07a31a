# Detailed routing of an ECO round on the routed top
#
# The detailed router can stop with DRT-1231 (a pin without an access
# point) at a pin whose net kept its wires, hemmed in by the wires around it:
# eco_post stopped so at a scan flop's SE pin, 4.5 minutes into the first
# pass. After such a stop, the wires of every signal net of that cell and of
# the cells within one micron of it are taken off (the global route's guides
# stay), the database is written as 6_eco_retry.odb and the session ends
# with an error; the make file then routes that database in a new session
# (eco_reroute.tcl), at most four times. The router does not start afresh
# within one session: a second try there ended with 339 spacing violations
# against the rails on nets far from the change, and left a net whose wires
# reached 1 of its 43 pins. Any other error ends the stage.

proc eco_route_free_cell {inst_name margin} {
  set block [ord::get_db_block]
  # The router prints a name with its brackets escaped, as the database may
  # hold it; try it so, then without the escapes
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 91 "eco: router named cell $inst_name, which the block does not hold"
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  set nets {}
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  set freed 0
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  return $freed
}

proc eco_detailed_route {} {
  set drc_report $::env(REPORTS_DIR)/$::env(FLOW_VARIANT)_drc.rpt
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {![regexp {Pin (\S+) does not have access point} $output -> pin]} {
    error $message
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set freed [eco_route_free_cell $inst_name [expr {1 * $dbu}]]
  write_db $::env(RESULTS_DIR)/6_eco_retry.odb
  utl::error FLW 93 "eco: routing stopped at $pin without access point; wires of $freed nets at its cell taken off, database written for a new session"
}

# Fill and write the routed round
proc eco_route_finish {} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
