# Shared tie cells

# The floorplan step gives every tied pin its own tie cell. After global
# placement, the loads of the tie cells of one kind that lie in one square
# of tie_bin um are shared out among as few tie cells as the fanout limit
# allows, each moved to the centre of its loads. The bin and the fanout are
# derived in the floorplan chapter, section "Tie cells".
proc share_tie_cells {master_name port_name tie_bin tie_fanout} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {round($tie_bin * $dbu)}]

  # collect each tie cell's loads by bin
  set bins [dict create]
  set ties 0
  set ports 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set net [[$inst findITerm $port_name] getNet]
    if {$net eq "NULL"} continue
    incr ties

    # a tie cell that drives a port stays as it is
    if {[llength [$net getBTerms]] > 0} {
      incr ports
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      set key [expr {$x / $bin}],[expr {$y / $bin}]
      dict lappend bins $key [list $x $y $inst $iterm]
    }
  }

  # keep one tie cell for each group of loads, in order of x within a bin
  set kept 0
  set removed {}
  dict for {key loads} $bins {
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $tie_fanout} {
      set group [lrange $loads $first [expr {$first + $tie_fanout - 1}]]
      set keeper [lindex $group 0 2]
      set keeper_net [[$keeper findITerm $port_name] getNet]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load x y inst iterm
        incr sum_x $x
        incr sum_y $y
        if {[$iterm getNet] ne $keeper_net} {
          $iterm disconnect
          $iterm connect $keeper_net
        }
        if {$inst ne $keeper} {
          dict set removed [$inst getName] $inst
        }
      }
      set count [llength $group]
      $keeper setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $keeper setPlacementStatus PLACED
      incr kept
    }
  }

  # remove the tie cells that now drive nothing
  set destroyed 0
  dict for {name inst} $removed {
    set net [[$inst findITerm $port_name] getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr destroyed
  }
  if {$kept + $destroyed + $ports != $ties} {
    error "tie cells: $master_name kept $kept and removed $destroyed of $ties"
  }
  puts "tie cells: $master_name, $ties cells for single loads now $kept and $ports on ports, at most $tie_fanout loads within $tie_bin um"
}

set tie_bin 60.0
set tie_fanout 8
share_tie_cells sg13g2_tiehi L_HI $tie_bin $tie_fanout
share_tie_cells sg13g2_tielo L_LO $tie_bin $tie_fanout
