# Remove chains of repair buffers that repair_timing strings on one net.
#
# The setup repair of run T11 put 43 sg13g2_buf_1 named rebuffer* in a row
# between two gates 22 um apart (u_ingest lane 0, pipe_index_q to
# product_q), about 4.8 ns of delay, and then reported the path as its
# worst. A buffer in such a chain drives exactly one pin, of another buffer
# of the chain or of the chain's end. This procedure finds each run of at
# least min_len such buffers (names starting with prefix), and removes them
# with remove_buffers, named one by one, except its first and its last
# buffer. The last one drives the chain's real load, which may be large: in
# run T12, removing whole chains after global route left an xnor2_1 driving
# 0.35 pF (-3.84 ns). With an empty argument remove_buffers strips every
# buffer of the design, the clock tree too, so it is called only with a
# non-empty list. Returns the number of buffers removed.

proc rebuffer_chain_single_load {inst} {
  # the output net's only sink pin, or "" when it has none or several
  set out ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
  }
  if {$out eq "" || $out eq "NULL"} { return "" }
  if {[llength [$out getBTerms]] > 0} { return "" }
  set sinks {}
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {[llength $sinks] != 1} { return "" }
  return [lindex $sinks 0]
}

proc rebuffer_chain_is_buffer {inst prefix} {
  if {![string match "${prefix}*" [$inst getName]]} { return 0 }
  set master [$inst getMaster]
  return [string match "sg13g2_buf_*" [$master getName]]
}

proc remove_rebuffer_chains {{prefix rebuffer} {min_len 3}} {
  set block [ord::get_db_block]
  # next: buffer -> the buffer of the chain that it alone drives
  set next [dict create]
  set has_prev [dict create]
  set buffers {}
  foreach inst [$block getInsts] {
    if {![rebuffer_chain_is_buffer $inst $prefix]} { continue }
    if {[$inst isDoNotTouch]} { continue }
    lappend buffers $inst
  }
  foreach inst $buffers {
    set sink [rebuffer_chain_single_load $inst]
    if {$sink eq ""} { continue }
    set load [$sink getInst]
    if {[rebuffer_chain_is_buffer $load $prefix] && ![$load isDoNotTouch]} {
      dict set next [$inst getName] $load
      dict set has_prev [$load getName] 1
    }
  }
  set names {}
  set chains 0
  set longest 0
  foreach inst $buffers {
    set name [$inst getName]
    if {[dict exists $has_prev $name]} { continue }
    if {![dict exists $next $name]} { continue }
    # walk the chain from its head
    set chain [list $name]
    set cur $name
    while {[dict exists $next $cur]} {
      set cur [[dict get $next $cur] getName]
      lappend chain $cur
    }
    if {[llength $chain] >= $min_len} {
      incr chains
      if {[llength $chain] > $longest} { set longest [llength $chain] }
      # keep the head, which isolates the driver, and the tail, which drives
      # the chain's real load
      lappend names {*}[lrange $chain 1 end-1]
    }
  }
  puts "rebuffer chains: $chains chains of $min_len or more ${prefix}* buffers, longest $longest, [llength $names] buffers between their ends removed"
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  return [llength $names]
}
