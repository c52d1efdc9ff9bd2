# laredo_ubp power grid

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]

# supplies, with the partitions on the switched VDD_BP
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD_BP -inst_pattern {u_part[0-3]} -pin_pattern {^VDD_BP$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_BP

# partition straps and the spine straps' offset
source $::env(TOP_FLOW_DIR)/spine_straps.tcl
set part_straps [partition_straps]
set spine_offset [spine_strap_offset $block]
set pitch [expr {round(100.0 * $dbu)}]
puts "pdn: spine straps at an offset of $spine_offset um"

# Keep the spine's own straps off the partitions while pdngen runs.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ubp_part"} {
    lappend partitions $inst
  }
}
set blockages {}
foreach inst $partitions {
  set box [$inst getBBox]
  lappend blockages [odb::dbObstruction_create $block [$tech findLayer TopMetal1] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Metal1 rails and TopMetal1 straps in the spine, the straps in the gaps
# that the partitions' own straps leave in both columns
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
# pdngen places a strap's centre line at the offset, and the offset found
# above is the strap's west edge.
add_pdn_stripe -grid top -layer TopMetal1 -width 10 -spacing 10 -pitch 100 -offset [expr {$spine_offset + 5.0}] -nets {VDD VSS}
add_pdn_connect -grid top -layers {Metal1 TopMetal1}

# Metal5 across the macros' Metal4 supply pins
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -spacing 2.2 -pitch 17.6 -offset 4 -nets {VDD VSS}
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

proc draw_strap {net_name layer_name x_min x_max y_min y_max} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  if {$swire eq ""} {
    set swire [odb::dbSWire_create $net ROUTED]
  }
  odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer_name] $x_min $y_min $x_max $y_max STRIPE
}

# pdngen cuts VDD over the partitions, which have no VDD pin, so the
# TopMetal2 straps for the three supplies are drawn here over the whole die.
# The northmost group lies against the north edge, where the taps are.
# Straps wider than 5 um that run side by side for more than 50 um need
# 5 um between them (the kit's rule TM2.bR), so they are 6 um apart.
set strap_pitch [expr {round(100.0 * $dbu)}]
set rail_width [expr {round(16.0 * $dbu)}]
set rail_space [expr {round(6.0 * $dbu)}]
set rail_step [expr {$rail_width + $rail_space}]
set north_y [expr {[$die yMax] - round(2.0 * $dbu) - 2 * $rail_step - $rail_width}]

# Each tap group holds a VDD tap on its strap and stubs for VDD_BP and VSS
# that run north through gaps cut in the straps above them, so that a chip
# wire on TopMetal2 reaches every tap from the north edge. A gap leaves
# the same space to the stub as between the straps.
set tap_width $rail_width
set stub_step [expr {round(40.0 * $dbu)}]
set gap_side [expr {$tap_width / 2 + $rail_space}]
set tap_x {}
for {set tap 0} {$tap < 5} {incr tap} {
  # Put each tap's centre on a whole micron, which keeps its edges on the
  # drawing grid.
  lappend tap_x [expr {round(($tap + 0.5) * [$die xMax] / 5.0 / $dbu) * $dbu}]
}
set north_gaps [dict create VSS {} VDD_BP {} VDD {}]
foreach x $tap_x {
  dict lappend north_gaps VDD_BP [list [expr {$x + 2 * $stub_step - $gap_side}] [expr {$x + 2 * $stub_step + $gap_side}]]
  dict lappend north_gaps VDD [list [expr {$x + $stub_step - $gap_side}] [expr {$x + 2 * $stub_step + $gap_side}]]
}

set rail_groups 0
for {set y $north_y} {$y > 0} {set y [expr {$y - $strap_pitch}]} {
  foreach net {VSS VDD_BP VDD} offset {0 1 2} {
    set bottom [expr {$y + $offset * $rail_step}]
    set start [$die xMin]
    if {$y == $north_y} {
      foreach gap [dict get $north_gaps $net] {
        draw_strap $net TopMetal2 $start [lindex $gap 0] $bottom [expr {$bottom + $rail_width}]
        set start [lindex $gap 1]
      }
    }
    draw_strap $net TopMetal2 $start [$die xMax] $bottom [expr {$bottom + $rail_width}]
  }
  incr rail_groups
}
set north_top [expr {$north_y + 2 * $rail_step + $rail_width}]
foreach x $tap_x {
  foreach net {VDD_BP VSS} offset {1 0} step {1 2} {
    set stub_x [expr {$x + $step * $stub_step}]
    draw_strap $net TopMetal2 [expr {$stub_x - $tap_width / 2}] [expr {$stub_x + $tap_width / 2}] [expr {$north_y + $offset * $rail_step}] $north_top
  }
}
puts "pdn: $rail_groups groups of TopMetal2 straps for VDD, VDD_BP and VSS, stubs to the north edge at [llength $tap_x] taps"

# Keep TopMetal1 free for the south pins' corridors: find the span of the
# pins on the south edge.
set corridor_min [$die xMax]
set corridor_max [$die xMin]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] > [$die yMin]} continue
      set corridor_min [expr {min($corridor_min, [$box xMin])}]
      set corridor_max [expr {max($corridor_max, [$box xMax])}]
    }
  }
}
set corridor_min [expr {$corridor_min - round(10.0 * $dbu)}]
set corridor_max [expr {$corridor_max + round(10.0 * $dbu)}]

# Over each column of partitions, draw TopMetal1 on the partitions' straps
# and carry it across the spine, so that the top carries VDD_BP and VSS
# from the north taps to the south partitions. VDD runs on the spine's VDD
# straps, in the gaps between the partitions' strap pairs, from the north
# edge to the south edge. Over the south partitions it leaves out the pin
# corridors and stops at the spine there.
set vdd_width [expr {round(10.0 * $dbu)}]
set vdd_straps 0
foreach {south north} [list [$block findInst u_part0] [$block findInst u_part2] [$block findInst u_part1] [$block findInst u_part3]] {
  set origin_x [[$south getBBox] xMin]
  set south_y [[$south getBBox] yMin]
  set north_box [$north getBBox]
  foreach strap $part_straps {
    lassign $strap x_min x_max y_min y_max net
    draw_strap $net TopMetal1 [expr {$origin_x + $x_min}] [expr {$origin_x + $x_max}] [expr {$south_y + $y_min}] [expr {[$north_box yMax] - $y_min}]
  }
  set first [expr {round($spine_offset * $dbu)}]
  for {set x $first} {$x + $vdd_width <= [$north_box xMax]} {incr x $pitch} {
    if {$x < [$north_box xMin]} continue
    set bottom [$die yMin]
    if {$x + $vdd_width > $corridor_min && $x < $corridor_max} {
      set bottom [[$south getBBox] yMax]
    }
    draw_strap VDD TopMetal1 $x [expr {$x + $vdd_width}] $bottom [$north_box yMax]
    incr vdd_straps
  }
}
puts "pdn: $vdd_straps VDD straps of 10 um, pin corridors from [expr {$corridor_min / double($dbu)}] to [expr {$corridor_max / double($dbu)}] um"

# Connect the drawn straps to TopMetal2.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_BP
define_pdn_grid -name straps -existing
add_pdn_connect -grid straps -layers {TopMetal1 TopMetal2}
pdngen -skip_trim

# Five TopMetal2 taps a rail at the north edge: on the VDD strap, and on the
# VDD_BP and VSS stubs 40 and 80 um east of it
set tm2 [$tech findLayer TopMetal2]
foreach name {VDD VDD_BP VSS} step {0 1 2} offset {2 1 0} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set bottom [expr {$north_y + $offset * $rail_step}]
  foreach x $tap_x {
    set center [expr {$x + $step * $stub_step}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $tm2 [expr {$center - $tap_width / 2}] $bottom [expr {$center + $tap_width / 2}] $north_top
    $bpin setPlacementStatus FIRM
  }
  puts [format "pdn: %s taps on TopMetal2 from y %.3f to %.3f um, first at x %.3f um" $name \
    [expr {$bottom / double($dbu)}] [expr {$north_top / double($dbu)}] [expr {([lindex $tap_x 0] + $step * $stub_step) / double($dbu)}]]
}
