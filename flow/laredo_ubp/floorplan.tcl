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
set gap_centre [expr {($pin_xmin + $pin_xmax) / 2.0}]
set gap 300.0
puts [format "partition pins span %.2f to %.2f um, macro gap %.2f um" $pin_xmin $pin_xmax $gap]
if {$pin_xmax - $pin_xmin > $gap} {
  error "partition pins span more than the $gap um macro gap"
}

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
# partitions' own TopMetal1 supply straps, and reach the spine on TopMetal1.
# Collect the strap edges of both south partitions.
set slot_pitch 4.56
set clearance 3.0
set straps {}
foreach name {u_part0 u_part1} {
  set inst [$block findInst $name]
  set origin_x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
  foreach mterm [$part_master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
        lappend straps [list [expr {$origin_x + [$box xMin] / double($dbu)}] [expr {$origin_x + [$box xMax] / double($dbu)}]]
      }
    }
  }
}

# Offer every TopMetal1 slot clear of the straps, nearest the channel first.
set channel_centre [expr {$part_width + $channel / 2.0}]
set west_slots {}
set east_slots {}
for {set x [expr {1.46 + 2 * $slot_pitch}]} {$x < $die_width - 2 * $slot_pitch} {set x [expr {$x + $slot_pitch}]} {
  set clear 1
  foreach strap $straps {
    if {$x > [lindex $strap 0] - $clearance && $x < [lindex $strap 1] + $clearance} {
      set clear 0
      break
    }
  }
  if {!$clear} continue
  if {$x < $channel_centre - $slot_pitch / 2.0} {
    lappend west_slots $x
  } elseif {$x > $channel_centre + $slot_pitch / 2.0} {
    lappend east_slots $x
  } else {
    set clock_slot $x
  }
}
set west_slots [lreverse $west_slots]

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

# fabric clock, reset and AHB-Lite west of the channel, outward
set west_pins [concat hresetn hclk hsel [bits htrans 2] hwrite [bits hsize 3] hready \
  [bits haddr 16] [bits hwdata 32] hreadyout hresp [bits hrdata 32] irq]
foreach name $west_pins x [lrange $west_slots 0 [expr {[llength $west_pins] - 1}]] {
  place_edge_pin $name TopMetal1 $x 1.64 {1.64 3.28}
}

# core reset, power control and test east of the channel, outward
set east_pins [concat rst_n pwr_good pwr_en test_mode scan_en [bits scan_in 11] [bits scan_out 11]]
foreach name $east_pins x [lrange $east_slots 0 [expr {[llength $east_pins] - 1}]] {
  place_edge_pin $name TopMetal1 $x 1.64 {1.64 3.28}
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
