# Clock tree leaves

# Give every leaf of the tree, a clock buffer that drives clock pins alone,
# a smaller cell. A leaf drives at most eight clock pins, the kit's fanout
# limit, and their short wire, about 30 fF, for which buf_4 gives an edge
# of about 50 ps at the typical corner (floorplan chapter, section
# "Partition clock tree"). The levels above keep the tree builder's cell,
# and every leaf slows by about the same amount, so the balance holds.
proc size_clock_leaves {from to} {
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
    if {![$driver swapMaster $master]} {
      error "clock tree: [$driver getName] could not be given $to"
    }
    incr leaves
  }
  return $leaves
}
