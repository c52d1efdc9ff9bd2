# Partition pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# find the port gap between the trace banks
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[string match "*u_trace0*" [$inst getName]]} {
    set gap_west [expr {[[$inst getBBox] xMax] / double($dbu)}]
  }
  if {[string match "*u_trace1*" [$inst getName]]} {
    set gap_east [expr {[[$inst getBBox] xMin] / double($dbu)}]
  }
}
if {![info exists gap_west] || ![info exists gap_east] || $gap_east - $gap_west < 100.0} {
  error "no port gap found between u_trace0 and u_trace1"
}
set centre [expr {($gap_west + $gap_east) / 2.0}]

# Name the block pins that match any of the patterns.
proc pins_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Share a span of the north edge among interfaces, in proportion to their
# pin counts, west to east.
proc share_north_edge {from to groups} {
  set total 0
  foreach {name patterns} $groups {
    set pins($name) [pins_matching $patterns]
    if {[llength $pins($name)] == 0} {
      error "no pins match the $name interface ($patterns)"
    }
    incr total [llength $pins($name)]
  }
  set start $from
  foreach {name patterns} $groups {
    set end [expr {$start + ($to - $start) * [llength $pins($name)] / double($total)}]
    set_io_pin_constraint -region top:[format %.2f $start]-[format %.2f $end] -pin_names $pins($name)
    puts "pins: $name, [llength $pins($name)] pins, x $start to $end um"
    set total [expr {$total - [llength $pins($name)]}]
    set start $end
  }
}

# Put the clock pin in the middle of the gap, the broadcast bus west of it
# and the other interfaces east of it, each 10 um clear of the SRAMs.
set_io_pin_constraint -region top:[format %.2f [expr {$centre - 1.0}]]-[format %.2f [expr {$centre + 1.0}]] -pin_names clk
share_north_edge [expr {$gap_west + 10.0}] [expr {$centre - 4.0}] {
  broadcast {bc_*}
}
share_north_edge [expr {$centre + 4.0}] [expr {$gap_east - 10.0}] {
  results {vo_*}
  control {rst_n part_id* ctl_* st_*}
  test {test_mode scan_en scan_in* scan_out*}
  bist {bist_*}
}

# check that every signal pin has its place
set grouped [pins_matching {clk bc_* vo_* rst_n part_id* ctl_* st_* test_mode scan_en scan_in* scan_out* bist_*}]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $grouped} {
    error "pin [$bterm getName] belongs to no pin group"
  }
}
