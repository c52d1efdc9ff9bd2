# Clock tree leaves

# Give every leaf of the tree, a clock buffer that drives clock pins alone,
# a smaller cell. A leaf drives at most eight clock pins, the kit's fanout
# limit, and their short wire, about 30 fF, for which buf_4 gives an edge
# of about 50 ps at the typical corner (floorplan chapter, section
# "Partition clock tree"). The levels above keep the tree builder's cell,
# and every leaf slows by about the same amount, so the balance holds. A
# leaf whose pins span more than max_span um keeps its cell: the
# partition's leaves of up to 311 um met the 150 ps limit at the clock pins
# with buf_4 (run P21), while top leaves of up to 1,279 um did not (run
# T11).
proc size_clock_leaves {from to {max_span 300.0}} {
  set master [[ord::get_db] findMaster $to]
  set leaves 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set sinks_only 0
      }
    }
    if {$driver eq "" || !$sinks_only || [[$driver getMaster] getName] ne $from} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} continue
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span > $max_span} continue
    if {![$driver swapMaster $master]} {
      error "clock tree: [$driver getName] could not be given $to"
    }
    incr leaves
  }
  return $leaves
}
