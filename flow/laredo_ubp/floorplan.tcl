# laredo_ubp floorplan

# The flow sources this inside a procedure, so the procedures below read
# the database unit from a global.
set block [ord::get_db_block]
set ::floorplan_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set dbu $::floorplan_dbu
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set site_width 0.48
set row_height 3.78
set keepout 10.0

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc find_instance {block pattern master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc fix_instance {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::floorplan_dbu)}] [expr {round($y * $::floorplan_dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "placed %-24s %-4s at (%9.2f, %8.2f)" [$inst getName] $orient $x $y]
}

# partitions, ports facing the spine
set part_master [[ord::get_db] findMaster ubp_part]
set part_width [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]
set channel [expr {$die_width - 2 * $part_width}]
set east_x [expr {$part_width + $channel}]
set north_y [expr {$die_height - $part_height}]
fix_instance [find_instance $block u_part0 ubp_part] 0.0 0.0 R0
fix_instance [find_instance $block u_part1 ubp_part] $east_x 0.0 R0
fix_instance [find_instance $block u_part2 ubp_part] 0.0 $north_y MX
fix_instance [find_instance $block u_part3 ubp_part] $east_x $north_y MX

# Centre each macro gap on the signal pins of the south partition below it,
# so that the partition's ports meet the top logic through the gap.
set pin_xmin 1e9
set pin_xmax -1e9
foreach mterm [$part_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set box [$mterm getBBox]
  set pin_xmin [expr {min($pin_xmin, [$box xMin] / double($dbu))}]
  set pin_xmax [expr {max($pin_xmax, [$box xMax] / double($dbu))}]
}
# The gap is as wide as the partition's port gap, which is the pins' span
# and 10 um on each side.
set gap_centre [expr {($pin_xmin + $pin_xmax) / 2.0}]
set gap [expr {ceil(($pin_xmax - $pin_xmin + 2 * $keepout) / $site_width) * $site_width}]
puts [format "partition pins span %.2f to %.2f um, macro gap %.2f um" $pin_xmin $pin_xmax $gap]

# macro row along the south side of the spine, pins facing north
set sram_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set row_y [expr {ceil(($part_height + $keepout) / $row_height) * $row_height}]
set row [list \
  u_stage0 [expr {$gap_centre - $gap / 2.0 - $sram_width}] \
  u_stage1 [expr {$gap_centre + $gap / 2.0}] \
  u_pos [expr {$east_x + $gap_centre - $gap / 2.0 - $sram_width}] \
  u_wgt [expr {$east_x + $gap_centre + $gap / 2.0}]]
foreach {wrapper x} $row {
  if {$x < 0.0 || $x + $sram_width > $die_width} {
    error "$wrapper does not fit beside the macro gap"
  }
  set inst [find_instance $block "${wrapper}\[./\]*" RM_IHPSG13_1P_512x64_c2_bm_bist]
  fix_instance $inst [snap $x $site_width] $row_y MX
}

# South-edge pins sit on TopMetal1 over the south partitions, between the
# partitions' own TopMetal1 supply straps, and reach the spine on TopMetal1,
# between the spine's straps. Each pin takes every fourth TopMetal1 track
# (9.12 um), so that no two pins share a global routing cell (7.2 um). With
# two in one cell the global router overflowed over the partition, where no
# layer runs east-west. Collect the strap edges of both south partitions and
# of the spine.
source $::env(TOP_FLOW_DIR)/spine_straps.tcl
set slot_pitch 9.12
set clearance 3.0
set part_straps {}
foreach name {u_part0 u_part1} {
  set origin_x [expr {[lindex [[$block findInst $name] getLocation] 0] / double($dbu)}]
  foreach strap [partition_straps] {
    lappend part_straps [list [expr {$origin_x + [lindex $strap 0] / double($dbu)}] [expr {$origin_x + [lindex $strap 1] / double($dbu)}]]
  }
}
set straps $part_straps
for {set x [spine_strap_offset $block]} {$x < $die_width} {set x [expr {$x + 100.0}]} {
  lappend straps [list $x [expr {$x + 10.0}]] [list [expr {$x + 20.0}] [expr {$x + 30.0}]]
}

# A track is clear when it keeps the clearance from every strap, and the
# global router's cell that holds it stays a spacing and half a wire
# (2.46 um) away from the partitions' straps. The router gives a cell that
# comes nearer no capacity up the partition.
set ::floorplan_gcell 7.2
set ::floorplan_cell_margin 2.46
proc clear_of {x straps part_straps clearance} {
  set cell_min [expr {floor($x / $::floorplan_gcell) * $::floorplan_gcell - $::floorplan_cell_margin}]
  set cell_max [expr {$cell_min + $::floorplan_gcell + 2 * $::floorplan_cell_margin}]
  foreach strap $straps {
    if {$x > [lindex $strap 0] - $clearance && $x < [lindex $strap 1] + $clearance} {
      return 0
    }
  }
  foreach strap $part_straps {
    if {$cell_max > [lindex $strap 0] && $cell_min < [lindex $strap 1]} {
      return 0
    }
  }
  return 1
}

# The clock takes the clear TopMetal1 track nearest the middle of the
# channel. The other pins take clear tracks outward from it, at least one
# slot pitch apart.
set track_pitch 2.28
set channel_centre [expr {$part_width + $channel / 2.0}]
set clock_slot ""
set track [expr {round(($channel_centre - 1.46) / $track_pitch)}]
foreach step {0 1 -1 2 -2 3 -3 4 -4} {
  set x [expr {1.46 + ($track + $step) * $track_pitch}]
  if {[clear_of $x $straps $part_straps $clearance]} {
    set clock_slot $x
    break
  }
}
if {$clock_slot eq ""} {
  error "no clear TopMetal1 track for clk in the channel"
}
set west_slots {}
set east_slots {}
foreach direction {-1 1} {
  set last $clock_slot
  for {set x [expr {$clock_slot + $direction * $track_pitch}]} {$x > 2 * $slot_pitch && $x < $die_width - 2 * $slot_pitch} {set x [expr {$x + $direction * $track_pitch}]} {
    if {abs($x - $last) < $slot_pitch - 0.01 || ![clear_of $x $straps $part_straps $clearance]} continue
    if {$direction < 0} {
      lappend west_slots $x
    } else {
      lappend east_slots $x
    }
    set last $x
  }
}
puts [format "south slots: clk at %.2f um, %d west, %d east" $clock_slot [llength $west_slots] [llength $east_slots]]

proc bits {name width} {
  set names {}
  for {set index 0} {$index < $width} {incr index} {
    lappend names "$name\[$index\]"
  }
  return $names
}

# Place a pin by its centre, inside the die.
proc place_edge_pin {name layer x y size} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}

# clock in the channel mouth
place_edge_pin clk TopMetal1 $clock_slot 1.64 {1.64 3.28}

# The straps leave about a third of the tracks, so the pins are shared
# about equally between the two sides: the fabric clock, reset and AHB-Lite
# inputs west of the channel, the AHB-Lite outputs, the core reset, power
# control and test east of it, each side outward from the channel.
set west_pins [concat hresetn hclk hsel [bits htrans 2] hwrite [bits hsize 3] hready \
  [bits haddr 16] [bits hwdata 32]]
set east_pins [concat rst_n pwr_good pwr_en test_mode scan_en [bits scan_in 11] [bits scan_out 11] \
  hreadyout hresp irq [bits hrdata 32]]
foreach side {west east} {
  set names [set ${side}_pins]
  set slots [set ${side}_slots]
  if {[llength $names] > [llength $slots]} {
    error "[llength $names] $side pins for [llength $slots] clear TopMetal1 slots"
  }
  foreach name $names x [lrange $slots 0 [expr {[llength $names] - 1}]] {
    place_edge_pin $name TopMetal1 $x 1.64 {1.64 3.28}
  }
}
puts [format "south pins from %.2f to %.2f um" [lindex $west_slots [expr {[llength $west_pins] - 1}]] [lindex $east_slots [expr {[llength $east_pins] - 1}]]]

# Streams enter and leave in the spine's logic band, above the macro row.
set band_bottom [expr {$row_y + [$sram_master getHeight] / double($dbu) + $keepout}]
set band_top [expr {$north_y - $keepout}]
set band_centre [expr {($band_bottom + $band_top) / 2.0}]
set stream_pitch 1.68

set ingest_pins [concat [bits s_axis_tdata 64] s_axis_tvalid s_axis_tlast s_axis_tready]
set y [snap [expr {$band_centre - [llength $ingest_pins] * $stream_pitch / 2.0}] 0.42]
foreach name $ingest_pins {
  place_edge_pin $name Metal3 0.5 $y {1.0 0.2}
  set y [expr {$y + $stream_pitch}]
}

set result_pins [concat [bits m_axis_tdata 32] m_axis_tvalid m_axis_tlast m_axis_tready]
set y [snap [expr {$band_centre - [llength $result_pins] * $stream_pitch / 2.0}] 0.42]
foreach name $result_pins {
  place_edge_pin $name Metal3 [expr {$die_width - 0.5}] $y {1.0 0.2}
  set y [expr {$y + $stream_pitch}]
}
