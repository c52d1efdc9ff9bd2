# SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc sram_named {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${name}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one SRAM whose name contains $name, found [llength $found]"
  }
  return [lindex $found 0]
}

proc place_sram {name x y orientation} {
  set inst [sram_named $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] at ($x, $y) $orientation"
}

set sram_width [expr {[[[sram_named u_trace0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[sram_named u_trace0] getMaster] getHeight] / double($dbu)}]
set west [expr {[$core xMin] / double($dbu)}]
set east [expr {[$core xMax] / double($dbu) - $sram_width}]
set north [expr {[$core yMax] / double($dbu) - $sram_height}]
set south [expr {[$core yMin] / double($dbu)}]

# trace banks on the north edge, pins facing south, the port gap between them
place_sram u_trace0 $west $north R0
place_sram u_trace1 $east $north R0

# voxel banks on the south edge, flipped so that their pins face north
place_sram u_voxel0 $west $south MX
place_sram u_voxel1 $east $south MX

puts "floorplan: port gap between the trace banks [expr {$east - $west - $sram_width}] um"
