# Scan chain stitching

# The flow sources this inside a procedure, so the procedures below read
# shared values from globals.
set block [ord::get_db_block]
set ::scan_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::scan_strip_width 40.0

# Trace a clock pin back through buffers, inverters and clock gates to the
# block port that drives it.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::scan_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::scan_dbu}]]
}

# Order flops in strips 40 um wide, west to east, up and down in turn.
proc serpentine {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set strip [expr {int($x / $::scan_strip_width)}]
    set key [expr {$strip % 2 ? -$y : $y}]
    lappend keyed [list $strip $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# sort the scan flops by clock
set clk_flops {}
set hclk_flops {}
foreach inst [$block getInsts] {
  set scan_enable [$inst findITerm SCE]
  if {$scan_enable eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
  set port [clock_port [$inst findITerm CLK]]
  switch -- $port {
    clk {lappend clk_flops $inst}
    hclk {lappend hclk_flops $inst}
    default {error "scan flop [$inst getName] is clocked from '$port', not clk or hclk"}
  }
}

# Split the clk flops at the median x into chains 8 and 9.
set by_x {}
foreach inst $clk_flops {
  lappend by_x [list [lindex [centre $inst] 0] $inst]
}
set by_x [lsort -real -index 0 $by_x]
set half [expr {[llength $by_x] / 2}]
set chains [dict create]
dict set chains 8 [serpentine [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 1}]]
dict set chains 9 [serpentine [lmap item [lrange $by_x $half end] {lindex $item 1}]]
dict set chains 10 [serpentine $hclk_flops]

# connect the scan enable
set scan_en [[$block findBTerm scan_en] getNet]
foreach inst [concat $clk_flops $hclk_flops] {
  [$inst findITerm SCE] connect $scan_en
}

# Move the test enable of every clock gate that synthesis tied low to
# scan_en, so that the gated flops shift.
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  set tie ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
      set tie [$iterm getInst]
    }
  }
  if {$tie eq ""} continue
  $test_enable disconnect
  $test_enable connect $scan_en
  incr gates

  # remove the tie once nothing else reads it
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "scan: $gates clock gates enabled by scan_en"

# The flow buffered the ports before the chains were stitched to them, so
# each scan port gets its buffer here.
source $::env(TOP_FLOW_DIR)/port_buffer.tcl

# stitch each chain from its scan_in port to its scan_out port
dict for {chain flops} $chains {
  # End no chain on a synchronizer's first stage, whose output may feed
  # only the next stage.
  if {[string match "*_meta_q*" [[lindex $flops end] getName]]} {
    set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $flops {
    set scan_data [$inst findITerm SCD]
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # Drop the tie that held the output port before it takes the chain.
  set output [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$output getNet]
  foreach iterm [$old_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      odb::dbInst_destroy $inst
    }
  }
  $output connect $previous
  if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  buffer_port [$block findBTerm "scan_in\[$chain\]"]
  buffer_port $output
  puts "scan: chain $chain holds [llength $flops] flops, ports buffered"
}
