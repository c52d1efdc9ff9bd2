# Clock balance after the tree

# The tree builder puts the SRAMs and the clock gates on a shallow tree of
# their own beside the flops, and knows nothing of the partitions' internal
# latency. Delay cells ahead of the early clock pins close those gaps, in
# three steps: each clock gate's flops to the ungated flops of its column,
# each column's top sinks to its partitions, and each SRAM to the flops that
# capture its read data.
set ::balance_tolerance 0.1
set ::balance_count 0
set balance_block [ord::get_db_block]

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "clock balance: no arrival at [get_full_name $pin]"
  }
  return $value
}

proc is_clock_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_dlygate*} $master]}]
}

# Clock pins reached from a net through clock buffers: flops, SRAMs and
# clock gates, the search stopping at each gate.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst]} {
      # The tree builder's dummy loads drive nothing.
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        set sinks [concat $sinks [clock_sinks $output]]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc is_gate {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"}]
}

proc is_sram {iterm} {
  return [[[$iterm getInst] getMaster] isBlock]
}

# Insert delay cells ahead of pins (a list of iterms) until the mean arrival
# at the measured pins comes within the tolerance of the target. Each cell
# starts as the slowest and is swapped for a faster one while it overshoots.
set ::balance_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4}

proc gap_to {measured target} {
  return [expr {$target - [mean [lmap iterm $measured {arrival $iterm}]]}]
}

proc delay_pins {label pins measured target} {
  for {set round 0} {$round < 8} {incr round} {
    set gap [gap_to $measured $target]
    if {$gap < $::balance_tolerance} {
      break
    }
    set name clk_balance_$::balance_count
    incr ::balance_count
    lassign [[[lindex $pins 0] getInst] getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set load_pins [lmap iterm $pins {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    insert_buffer -buffer_cell [lindex $::balance_cells 0] -load_pins $load_pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net
    estimate_parasitics -placement

    # insert_buffer numbers the name, so find the cell by the net it drives
    set cell_inst ""
    foreach iterm [[[lindex $pins 0] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set cell_inst [$iterm getInst]
      }
    }
    foreach cell [lrange $::balance_cells 1 end] {
      if {[gap_to $measured $target] > -$::balance_tolerance} break
      replace_cell [$cell_inst getName] $cell
      estimate_parasitics -placement
    }
    puts [format "clock balance: %-40s %.3f ns early, %s %s inserted, %.3f ns left" $label $gap \
      [$cell_inst getName] [[$cell_inst getMaster] getName] [gap_to $measured $target]]
  }
}

# Each clock gate's flops against the ungated flops of its column. A late
# gate moves up the tree one buffer at a time, where the net above has room
# under the fanout limit of 8, and an early one gets delay cells.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc raise_gate {gate gated target} {
  for {set round 0} {$round < 4} {incr round} {
    set late [expr {-[gap_to $gated $target]}]
    if {$late < $::balance_tolerance} {
      return
    }
    set buffer [driver_of [$gate getNet]]
    if {$buffer eq "" || ![is_clock_buffer $buffer] || [string match clk_top_* [$buffer getName]]} {
      return
    }
    set upper [[$buffer findITerm A] getNet]
    if {[llength [$upper getITerms]] > 8} {
      return
    }
    $gate disconnect
    $gate connect $upper
    estimate_parasitics -placement
    puts [format "clock balance: %-40s %.3f ns late, moved above %s, %.3f ns left" \
      [[$gate getInst] getName] $late [$buffer getName] [expr {-[gap_to $gated $target]}]]
  }
}

foreach side {west east} {
  set tap_net [[[$balance_block findInst clk_top_$side] findITerm X] getNet]
  set ungated {}
  set gates {}
  foreach iterm [clock_sinks $tap_net] {
    if {[is_gate $iterm]} {
      lappend gates $iterm
    } elseif {![is_sram $iterm]} {
      lappend ungated $iterm
    }
  }
  set target [mean [lmap iterm $ungated {arrival $iterm}]]
  foreach gate $gates {
    set gated [clock_sinks [[[$gate getInst] findITerm GCLK] getNet]]
    raise_gate $gate $gated $target
    delay_pins [[$gate getInst] getName] [list $gate] $gated $target
  }

  # Delay each leaf of ungated flops that comes early, such as a few flops
  # that the tree builder hung on an upper buffer.
  set leaves [dict create]
  foreach iterm $ungated {
    dict lappend leaves [[driver_of [$iterm getNet]] getName] $iterm
  }
  dict for {buffer flops} $leaves {
    delay_pins "leaf $buffer" $flops $flops [expr {$target - $::balance_tolerance}]
  }
}

# each column's top sinks against the mid-range of its partitions' sinks
foreach lib_file $::env(SLOW_LIB_FILES) {
  if {[string match *ubp_part_slow.lib $lib_file]} {
    lassign [part_internal_latency $lib_file] internal_min internal_max
  }
}
foreach side {west east} {
  set tap [$balance_block findInst clk_top_$side]
  set parts {}
  foreach iterm [[[[$balance_block findInst clk_$side] findITerm X] getNet] getITerms] {
    if {[is_gate $iterm]} {
      foreach load [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
          lappend parts [expr {[arrival $load] + ($internal_min + $internal_max) / 2.0}]
        }
      }
    }
  }
  set flops {}
  foreach iterm [clock_sinks [[$tap findITerm X] getNet]] {
    if {[is_gate $iterm]} {
      set flops [concat $flops [clock_sinks [[[$iterm getInst] findITerm GCLK] getNet]]]
    } else {
      lappend flops $iterm
    }
  }
  delay_pins "top sinks, $side" [list [$tap findITerm A]] $flops [mean $parts]
}

# SRAMs against their capture flops, last, since the steps above move the
# capture flops
foreach inst [$balance_block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
  set capture [capture_flops $inst]
  if {[llength $capture] == 0} {
    error "clock balance: no capture flop on the read data of [$inst getName]"
  }
  # Aim the SRAM a little ahead of its capture flops, since its read data
  # gains setup slack and its write inputs gain hold slack that way.
  set target [expr {[mean [lmap iterm $capture {arrival $iterm}]] - $::balance_tolerance}]

  # The two clock pins share a net unless the tree builder split them.
  set groups [dict create]
  foreach pin_name {A_CLK A_BIST_CLK} {
    set pin [$inst findITerm $pin_name]
    dict lappend groups [[$pin getNet] getName] $pin
  }
  foreach pins [dict values $groups] {
    if {[gap_to $pins $target] < $::balance_tolerance} continue

    # Drive the clock pins from a strong buffer behind the delay cells. A
    # delay cell on the pins gives a 0.9 ns edge, which raises the macro's
    # hold time at its inputs by about 0.2 ns.
    set name clk_sram_drive_$::balance_count
    lassign [[[lindex $pins 0] getInst] getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set load_pins [lmap iterm $pins {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $load_pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net
    estimate_parasitics -placement
    set drive [driver_of [[lindex $pins 0] getNet]]
    delay_pins [$inst getName] [list [$drive findITerm A]] $pins $target
  }
}

# The hclk tree is the tree builder's own. Delay each of its leaves that
# comes early against the mean of all hclk flops, and each clock gate by
# its flops, since the port registers of the bus must lie within the
# specification's port skew.
set hclk_net [[$balance_block findBTerm hclk] getNet]
set hclk_gates {}
set hclk_flops {}
foreach iterm [clock_sinks $hclk_net] {
  if {[is_gate $iterm]} {
    lappend hclk_gates $iterm
  } else {
    lappend hclk_flops $iterm
  }
}
set hclk_target [mean [lmap iterm $hclk_flops {arrival $iterm}]]
foreach gate $hclk_gates {
  set gated [clock_sinks [[[$gate getInst] findITerm GCLK] getNet]]
  delay_pins [[$gate getInst] getName] [list $gate] $gated [expr {$hclk_target - $::balance_tolerance}]
}
set hclk_leaves [dict create]
foreach iterm $hclk_flops {
  set driver [driver_of [$iterm getNet]]
  dict lappend hclk_leaves [expr {$driver eq "" ? "hclk" : [$driver getName]}] $iterm
}
dict for {buffer flops} $hclk_leaves {
  delay_pins "hclk leaf $buffer" $flops $flops [expr {$hclk_target - $::balance_tolerance}]
}

detailed_placement
estimate_parasitics -placement
puts "clock balance: $::balance_count delay cells inserted"
