# Clock nets over the fanout limit

# Split every clock buffer that drives more than the kit's fanout of 8 into
# groups of 8, each behind a new buffer, so that every branch gains the same
# delay. The tree builder left 16 loads on the root of a gated tree (run T8).
proc split_clock_fanout {label} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set split 0
  foreach net [get_nets -hierarchical *] {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [llength [get_property $driver clocks]] == 0} continue
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] <= 8} continue
    set group 0
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
      set members [lrange $loads $first [expr {$first + 7}]]
      set inst [sta::sta_to_db_inst [get_cells -of_objects [lindex $members 0]]]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $members -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name ${label}_clock_split -net_name ${label}_clock_split_net
      incr group
    }
    puts "$label: clock net [get_full_name $net] with [llength $loads] loads split into $group groups"
    incr split
  }
  return $split
}
