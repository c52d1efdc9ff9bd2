# Block clock trunk and taps

# The flow sources this inside a procedure, so the procedure below reads the
# database unit from a global.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_dbu $dbu

# Place a clock cell at x, y (um), driven by input_net, and return the net
# that it drives.
proc add_clock_cell {name master_name x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock tree: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $::clock_dbu)}] [expr {round($y * $::clock_dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  puts [format "clock tree: %-16s %-22s at (%7.1f, %7.1f)" $name $master_name $x $y]
  return $net
}

proc port_x {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::clock_dbu}]
}

# spine band between the macro row and the north partitions
set keepout 10.0
set band_bottom 0.0
set band_top 1e9
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  if {[$master getName] eq "ubp_part"} {
    if {[$inst getOrient] eq "MX"} {
      set band_top [expr {min($band_top, [$box yMin] / double($dbu) - $keepout)}]
    }
  } else {
    set band_bottom [expr {max($band_bottom, [$box yMax] / double($dbu) + $keepout)}]
  }
}
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {($band_bottom + $band_top) / 2.0}]
puts [format "clock tree: spine band from %.2f to %.2f um, centre at (%.2f, %.2f)" $band_bottom $band_top $centre_x $centre_y]

# Move the flops that capture the SRAMs' read data to their pins. Placement
# left u_stage0's A_DOUT[59] 86 fF of wire from its flop (run T8).
source $::env(TOP_FLOW_DIR)/../common/sram_capture.tcl
if {[place_capture_flops "clock tree" 10.0] == 0} {
  error "clock tree: no SRAM capture flop found at the top"
}

# Move the top's clock gates to their flops. The gate of u_bcast's 182
# configuration flops sat far from them, and its branch came 0.45 ns after
# the others (run T9). The partitions' gates are placed at their pins below.
source $::env(TOP_FLOW_DIR)/../common/clock_gates.tcl
puts "clock tree: [centre_clock_gates] clock gates moved to their flops"

# Find the clock gate of each partition, the only cell on the partition's
# clock net besides the partition itself.
set clk_net [[$block findBTerm clk] getNet]
set part_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ubp_part"} continue
  set gate ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || [[$gate findITerm CLK] getNet] ne $clk_net} {
    error "clock tree: the clock of [$inst getName] does not come from one clock gate on clk"
  }
  set side [expr {[[$inst getBBox] xMin] < [$die xMax] / 2 ? "west" : "east"}]
  dict lappend part_gates $side $gate

  # Put the gate in the row next to the partition's clock pin, so that the
  # gated net is a few microns long.
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set toward [expr {[$inst getOrient] eq "MX" ? -1 : 1}]
  set gate_y [expr {[$pin_box yMin] + $toward * round(12.0 * $dbu)}]
  $gate setLocation [expr {$pin_x - [[$gate getMaster] getWidth] / 2}] $gate_y
  puts "clock tree: [$inst getName] is clocked by [$gate getName] ($side)"
}

# Collect the top's own sinks before the trunk takes the port's net.
set gate_pins {}
foreach gates [dict values $part_gates] {
  foreach gate $gates {
    lappend gate_pins [$gate findITerm CLK]
  }
}
set top_sinks {}
foreach iterm [$clk_net getITerms] {
  if {[$iterm isInputSignal] && $iterm ni $gate_pins} {
    lappend top_sinks $iterm
  }
}

# The trunk comes up the channel on TopMetal1 to a root buffer where the
# channel meets the spine, and then to the centre of the spine.
set clk_x [port_x $block clk]
set net [add_clock_cell clk_root sg13g2_buf_8 $clk_x $band_bottom $clk_net]
set centre_net [add_clock_cell clk_centre sg13g2_buf_16 $clk_x $centre_y $net]

# Branch west and east to a tap in each column, midway between the clock
# gates of the south and north partitions, so that both partitions of a
# column see one delay.
set top_nets {}
dict for {side gates} $part_gates {
  set x 0.0
  set y 0.0
  foreach gate $gates {
    set box [$gate getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $gates]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $gates]}]
  }
  set tap_net [add_clock_cell clk_$side sg13g2_buf_16 $x $y $centre_net]
  foreach gate $gates {
    set pin [$gate findITerm CLK]
    $pin disconnect
    $pin connect $tap_net
  }

  # Each column's half of the top's own sinks hangs on the same tap behind a
  # buffer of its own, where the balance after the tree adds delay cells
  # to meet the partitions' internal latency.
  dict set top_nets $side [add_clock_cell clk_top_$side sg13g2_buf_16 $x [expr {$y + 7.56}] $tap_net]
}

# Hang every top sink on the tap of its column.
set moved [dict create]
foreach iterm $top_sinks {
  lassign [[$iterm getInst] getLocation] x
  set side [expr {$x < [$die xMax] / 2 ? "west" : "east"}]
  $iterm disconnect
  $iterm connect [dict get $top_nets $side]
  dict incr moved $side
}
dict for {side count} $moved {
  puts "clock tree: $count top sinks on the $side tap"
}

# hclk takes the next channel track and gets its own root buffer at the spine.
set hclk_net [[$block findBTerm hclk] getNet]
set hclk_sinks {}
foreach iterm [$hclk_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend hclk_sinks $iterm
  }
}
set hclk_top_net [add_clock_cell hclk_root sg13g2_buf_8 [port_x $block hclk] $band_bottom $hclk_net]
foreach iterm $hclk_sinks {
  $iterm disconnect
  $iterm connect $hclk_top_net
}
puts "clock tree: [llength $hclk_sinks] hclk sinks on [$hclk_top_net getName]"

# Legalize the new cells and keep them where they are from here on.
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_* [$inst getName]] || [$inst getName] eq "hclk_root"} {
    $inst setPlacementStatus FIRM
  }
}
foreach gates [dict values $part_gates] {
  foreach gate $gates {
    $gate setPlacementStatus FIRM
  }
}

# Estimate clock wires as Metal5, where the global router puts every clock
# net above the leaves. The platform's figure for clock wires is about four
# times Metal5's resistance and would overstate the trunk and the branches.
set_wire_rc -clock -layer Metal5

# The tree builder works on the tap nets and on every net behind a clock
# gate. Given nets, it follows no gate and leaves the trunk as it is. The
# partitions' gates drive one pin each and need no tree.
set cts_nets [list [$hclk_top_net getName]]
foreach net [dict values $top_nets] {
  lappend cts_nets [$net getName]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set gclk [[$inst findITerm GCLK] getNet]
  if {[$inst findITerm CLK] in $gate_pins} continue
  lappend cts_nets [$gclk getName]
}
puts "clock tree: [llength $cts_nets] nets for the tree builder"
# The global router takes the tree builder's non-default rules as hundreds
# of tracks a net on the thick metal, so the tree keeps the default rule and
# its upper levels get their layers from the routing layer range instead.
# Below the taps the tree is built of buf_8, without the tree builder's
# dummy loads, and post_cts.tcl gives its leaves buf_4 (floorplan chapter,
# section "Clock tree plan").
set ::env(CTS_ARGS) [list -clk_nets $cts_nets -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100 -apply_ndr none \
  -buf_list sg13g2_buf_8 -root_buf sg13g2_buf_8 -dont_use_dummy_load]
