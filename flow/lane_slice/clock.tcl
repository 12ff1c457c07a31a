# Lane slice timing after the clock tree

# Read the constraints again, so that port budgets count from the tree's mean
# arrival
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

# Move each sink that lies far from its leaf buffer to the nearest leaf of
# the same branch. Clustering by diameter can leave a few flops 50 um from
# their buffer, and their clock pins then reached 67 ps of slew at TT
# against sign-off's 60 ps.
set block [ord::get_db_block]
set far_limit [expr {35 * [$block getDbUnitsPerMicron]}]
set leaves {}
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> branch]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend leaves [list $net $x $y $branch]
    }
  }
}
set moved 0
foreach leaf $leaves {
  lassign $leaf net x y branch
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$distance <= $far_limit} {
      continue
    }
    set nearest $net
    set nearest_distance $distance
    foreach other $leaves {
      lassign $other other_net other_x other_y other_branch
      set other_distance [expr {abs($sink_x - $other_x) + abs($sink_y - $other_y)}]
      if {$other_branch eq $branch && $other_distance < $nearest_distance} {
        set nearest $other_net
        set nearest_distance $other_distance
      }
    }
    if {$nearest ne $net} {
      $iterm disconnect
      $iterm connect $nearest
      incr moved
    }
  }
}
utl::info FLW 70 "clock leaves: $moved far sinks moved to a nearer leaf"

# Repair against the propagated clocks
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
