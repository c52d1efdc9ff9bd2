# Timing repair on the built clock tree

# Split every clock buffer load of more than eight pins, the kit's fanout
# limit, into groups of eight by location. The tree builder leaves the root
# of some gated branches with sixteen.
proc split_clock_net {net limit} {
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    list $x $y [$iterm getName]
  }]
  set loads [lsort -integer -index 0 $loads]
  set group 0
  for {set first 0} {$first < [llength $loads]} {incr first $limit} {
    set members [lrange $loads $first [expr {$first + $limit - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 0}]] / [llength $members] / 1000.0}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 1}]] / [llength $members] / 1000.0}]
    set name [$net getName]_split_$group
    insert_buffer -net [$net getName] -load_pins [lmap load $members {lindex $load 2}] -buffer_cell sg13g2_buf_4 \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    [[[ord::get_db_block] findITerm [lindex $members 0 2]] getNet] setSigType CLOCK
    incr group
  }
  puts "clock tree: [$net getName] split into $group groups of at most $limit"
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 8} {
    split_clock_net $net 8
  }
}

# give the leaves of the tree buf_4
source [file join [file dirname [info script]] .. common clock_leaves.tcl]
puts "clock tree: [size_clock_leaves sg13g2_buf_8 sg13g2_buf_4] leaf buffers sized to sg13g2_buf_4"

# Read the constraints again with the tree marked as built, so that the
# port budgets count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(PART_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Return the mean late arrival of a list of pins.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Return the output iterm that drives a net, or an empty string.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Return the registers whose pins a net reaches through buffers.
proc reached_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend registers {*}[reached_registers [[$inst findITerm X] getNet]]
    } elseif {[string match sg13g2_sdf* $master]} {
      lappend registers $inst
    }
  }
  return $registers
}

# Return the registers that drive a net through buffers alone.
proc launching_registers {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return {}
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
    return [launching_registers [[$inst findITerm A] getNet]]
  } elseif {[string match sg13g2_sdf* $master]} {
    return [list $inst]
  }
  return {}
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Clock each SRAM ahead of its registers. The macro's hold time at the pins
# (0.38 to 1.06 ns) far exceeds a flop's clock-to-output, so every input
# pin needs delay cells when the macro is clocked with the registers that
# launch its inputs, and its read data gains the same lead. The tree
# builder pads the SRAM branches with chains of delay buffers, so the clock
# pins move up their chain to the net whose arrival lies nearest the target,
# on a net with room under the fanout limit. The target is sram_read_lead
# before the mean of the flops that capture the read data and
# sram_write_lead before the mean of the flops that launch its inputs,
# whichever is earlier, but never more than sram_max_lead before the last
# capture flop. The leads are derived in the floorplan chapter, section
# "SRAM clock lead".
set sram_read_lead 0.10
set sram_write_lead 0.45
set sram_max_lead 0.25
set block [ord::get_db_block]
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  set name [$sram getName]
  set clock_pins [list [$sram findITerm A_CLK] [$sram findITerm A_BIST_CLK]]
  set capture {}
  foreach iterm [$sram getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      foreach flop [reached_registers [$iterm getNet]] {
        lappend capture [get_pins [$flop getName]/CLK]
      }
    }
  }
  set launch {}
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
    foreach flop [launching_registers [$iterm getNet]] {
      lappend launch [get_pins [$flop getName]/CLK]
    }
  }
  set launch [lsort -unique $launch]
  set read_target [expr {[mean_arrival $capture] - $sram_read_lead}]
  set write_target [expr {[llength $launch] ? [mean_arrival $launch] - $sram_write_lead : $read_target}]
  set last_capture [tcl::mathfunc::max {*}[lmap pin $capture {get_property $pin arrival_max_rise}]]
  set target [expr {max(min($read_target, $write_target), $last_capture - $sram_max_lead)}]
  set old [[lindex $clock_pins 0] getNet]
  set best $old
  set best_error [expr {abs([get_property [get_pins $name/A_CLK] arrival_max_rise] - $target)}]
  set net $old
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    set upstream [net_driver $net]
    if {$upstream eq ""} break
    set error [expr {abs([get_property [get_pins [[$upstream getInst] getName]/X] arrival_max_rise] - $target)}]
    if {$error < $best_error && [net_loads $net] + [llength $clock_pins] <= 8} {
      set best $net
      set best_error $error
    }
  }
  foreach iterm $clock_pins {
    $iterm disconnect
    $iterm connect $best
  }

  # remove the delay buffers that now drive nothing
  set removed 0
  while {$old ne $best && [net_loads $old] == 0} {
    set buffer [[net_driver $old] getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old
    incr removed
    set old $input
  }
  estimate_parasitics -placement
  puts [format "clock tree: %s clock pins on %s at %.3f ns, target %.3f ns (read %.3f, write %.3f from %d registers), %d delay buffers removed" \
    $name [$best getName] [get_property [get_pins $name/A_CLK] arrival_max_rise] $target $read_target $write_target [llength $launch] $removed]
}

# Hold margins by class. The flow's estimate reads hold at the SRAM inputs
# up to 0.19 ns, and at the registers behind the input ports up to 0.08 ns,
# better than the extraction at sign-off; at other registers up to 0.06 ns
# (runs P13 and P18). HOLD_SLACK_MARGIN covers the last class, and these
# capture clock pins get the difference as hold uncertainty, which the
# written SDC carries into global routing. At an SRAM input the estimate's
# wire is slower than the extraction's, and its slower edge also lowers the
# macro's hold time.
set sram_clock_pins [get_pins -of_objects [get_cells -of_objects [get_pins */A_CLK]] -filter "is_clock==1"]
set_clock_uncertainty -hold 0.20 $sram_clock_pins
set port_registers {}
foreach port [get_ports -filter "direction==input" {bc_* ctl_* part_id* vo_tready bist_* scan_in*}] {
  foreach flop [reached_registers [[$block findBTerm [get_full_name $port]] getNet]] {
    lappend port_registers [get_pins [$flop getName]/CLK]
  }
}
set_clock_uncertainty -hold 0.08 $port_registers
puts "clock tree: hold uncertainty 0.20 ns on [llength $sram_clock_pins] SRAM clock pins, 0.08 ns on [llength $port_registers] port registers"

# Buffer the enable of each clock gate at its driver. Each gate now stands
# among its flops, up to 750 um from the logic that drives its enable, and
# repair_timing only resizes the single driver of such a wire.
set dbu [$block getDbUnitsPerMicron]
set enable_buffers 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set enable [$gate findITerm GATE]
  set net [$enable getNet]
  set driver [net_driver $net]
  if {$driver eq ""} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$enable getAvgXY] found gate_x gate_y
  if {abs($driver_x - $gate_x) + abs($driver_y - $gate_y) < 300 * $dbu} continue
  insert_buffer -net [$net getName] -load_pins [list [$gate getName]/GATE] -buffer_cell sg13g2_buf_4 \
    -location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]] \
    -buffer_name [$gate getName]_enable -net_name [$gate getName]_enable_net
  incr enable_buffers
}
puts "clock tree: $enable_buffers clock gate enables buffered"

# repair slew and load to the margins of SLEW_MARGIN and CAP_MARGIN, then
# setup, then hold
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# connect the supplies of the clock, repair and hold buffers
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
