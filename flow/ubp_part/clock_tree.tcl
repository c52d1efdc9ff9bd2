# Partition clock trunk and H-tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::trunk_cell sg13g2_buf_16

# Place a trunk buffer at x, y (um), driven by input_net, and return the
# clock net that it drives.
proc add_trunk_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::trunk_cell]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  puts "clock tree: $name at ([format %.1f $x], [format %.1f $y]) drives ${name}_net"
  return $output_net
}

# clock pin, partition centre and quadrant centres
set clk_bterm [$block findBTerm clk]
set clk_net [$clk_bterm getNet]
set pin_box [[lindex [$clk_bterm getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {[$pin_box yMin] / double($dbu)}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set quarter_x [expr {[$core dx] / 4.0 / $dbu}]
set quarter_y [expr {[$core dy] / 4.0 / $dbu}]
puts "clock tree: pin at ([format %.1f $pin_x], [format %.1f $pin_y]), centre at ([format %.1f $centre_x], [format %.1f $centre_y])"

# collect the sinks before the trunk takes the net
set sinks [$clk_net getITerms]

# trunk from the clock pin to the centre
set trunk_nets {}
set net [add_trunk_buffer clk_trunk_0 $centre_x [expr {$pin_y - 10.0}] $clk_net]
lappend trunk_nets $net
set centre_net [add_trunk_buffer clk_trunk_1 $centre_x $centre_y $net]
lappend trunk_nets $centre_net

# H-tree: west and east arms to the quadrant columns, then north and south
# to the quadrant centres, where each tap net starts
set tap_nets {}
foreach {side sign} {west -1 east 1} {
  set column_x [expr {$centre_x + $sign * $quarter_x}]
  set column_net [add_trunk_buffer clk_${side} $column_x $centre_y $centre_net]
  lappend trunk_nets $column_net
  foreach {row row_sign} {south -1 north 1} {
    set tap [add_trunk_buffer clk_tap_${row}_${side} $column_x [expr {$centre_y + $row_sign * $quarter_y}] $column_net]
    dict set tap_nets ${row}_${side} $tap
  }
}

# Put the flop that captures each SRAM output at its pin, just outside the
# keep-out, and each clock gate at the centre of its flops. Placement left
# the bits at the far ends of a macro up to 250 um from their flops, and
# gates up to 600 um from theirs.
set common_dir [file join [file dirname [info script]] .. common]
source [file join $common_dir sram_capture.tcl]
source [file join $common_dir clock_gates.tcl]
place_capture_flops "clock tree" 20.0
puts "clock tree: [centre_clock_gates] clock gates moved to their flops"

# Move every flop, SRAM and clock gate clock pin to the tap net of its
# quadrant, by the pin's location.
set moved [dict create]
foreach iterm $sinks {
  if {![$iterm isInputSignal]} continue
  set xy [$iterm getAvgXY]
  if {[lindex $xy 0]} {
    set x [expr {[lindex $xy 1] / double($dbu)}]
    set y [expr {[lindex $xy 2] / double($dbu)}]
  } else {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set quadrant [expr {$y < $centre_y ? "south" : "north"}]_[expr {$x < $centre_x ? "west" : "east"}]
  $iterm disconnect
  $iterm connect [dict get $tap_nets $quadrant]
  dict incr moved $quadrant
}
dict for {quadrant count} $moved {
  puts "clock tree: $count clock pins on the $quadrant tap"
}

# Build the leaf trees from the tap nets. The tree builder keeps the trunk
# and H-tree as drawn, follows every clock gate below the taps, and
# balances the gated branches against the rest from the clock pin. Given
# the tap nets with -clk_nets instead, it leaves the gated branches
# unbalanced (1.45 ns of spread in run P9).
# The tree below the taps is built of buf_8, and post_cts.tcl gives the
# leaves buf_4 (floorplan chapter, section "Partition clock tree"). The
# tree builder's dummy loads on short branches are left out.
set_cts_config -skip_nets [lmap net $trunk_nets {$net getName}]
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 200 -repair_clock_nets \
  -buf_list sg13g2_buf_8 -root_buf sg13g2_buf_8 -dont_use_dummy_load]

# Estimate clock wires with the RC of Metal5. The platform's clock RC put
# the latencies 0.12 to 0.26 ns above the extraction at the fast corner,
# unevenly by branch; with Metal5 the tree's spread matched it (run P13).
set_wire_rc -clock -layer Metal5
