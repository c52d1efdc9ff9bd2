# Timing and electrical ECO on the routed block

# Repairs the routed database against the sign-off extraction of the same
# layout (ECO_SPEF_DIR, one SPEF a corner), reroutes the nets that changed
# and writes the result as the fill stage of another flow variant, from which
# the flow's final report and GDS steps run.
set results $::env(TOP_RESULTS)
set eco_results $::env(ECO_RESULTS)
set spef_dir $::env(ECO_SPEF_DIR)
set part $::env(PART_VIEWS)
set threads $::env(ECO_THREADS)
set cell_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram build/flow/lib/RM_IHPSG13_1P_512x64_c2_bm_bist
set_thread_count $threads

# read both corners, the database and the sign-off parasitics
define_corners slow fast
foreach lib [list $cell_libs/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib $part/ubp_part_slow.lib] {
  read_liberty -corner slow $lib
}
foreach lib [list $cell_libs/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib $part/ubp_part_fast.lib] {
  read_liberty -corner fast $lib
}
read_db $results/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner slow $spef_dir/slow_1p08V_125C.spef
read_spef -corner fast $spef_dir/fast_1p32V_m40C.spef

set block [ord::get_db_block]

proc report_state {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state "before repair"

# note each cell's master and place, to find what the repair changed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# note each signal net's pins, to find the nets that the repair touched
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# take the fill out
remove_fillers

# Start the global router's incremental mode ahead of the edits, so that it
# reroutes only the nets that they touch and keeps the other nets' guides.
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal5-TopMetal1
global_route -start_incremental

# Give every signal port a buffer of its own, so that no port meets logic.
source $::env(TOP_FLOW_DIR)/port_buffer.tcl
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk hclk}} continue
  set logic 0
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "CORE_ANTENNACELL" || [$iterm isOutputSignal] == $input} continue
    if {![string match {sg13g2_buf_*} [$master getName]] && ![string match {sg13g2_dlygate*} [$master getName]]} {
      set logic 1
    }
  }
  if {!$logic} continue
  buffer_port $bterm
  puts "eco: buffer at port [$bterm getName]"
  incr port_buffers
}
puts "eco: $port_buffers port buffers inserted"

# Delay each hclk leaf whose flops come more than 0.25 ns before the mean
# of all hclk flops. The tree builder hangs the ungated flops about 0.5 ns
# ahead of the flops behind the clock gates, and the bus's port registers
# are held to the specification's port skew (run T7).
set hclk_flops {}
foreach pin [get_pins -hierarchical */CLK] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_full_name $clocks] ne "hclk"} continue
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_slgcp_1"} continue
  lappend hclk_flops $pin
}
set hclk_mean [expr {[tcl::mathop::+ {*}[lmap pin $hclk_flops {get_property $pin arrival_max_rise}]] / double([llength $hclk_flops])}]
set hclk_leaves [dict create]
foreach pin $hclk_flops {
  dict lappend hclk_leaves [get_full_name [get_nets -of_objects $pin]] $pin
}
dict for {net pins} $hclk_leaves {
  set leaf_mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] / double([llength $pins])}]
  set gap [expr {$hclk_mean - 0.1 - $leaf_mean}]
  if {$gap < 0.15} continue
  set cell [expr {$gap > 0.5 ? "sg13g2_dlygate4sd3_1" : $gap > 0.3 ? "sg13g2_dlygate4sd2_1" : "sg13g2_dlygate4sd1_1"}]
  set inst [sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]]
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $cell -load_pins $pins -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_hclk_delay -net_name eco_hclk_delay_net
  puts [format "eco: hclk leaf %s, %d flops %.3f ns before the mean of %.3f ns, %s inserted" $net [llength $pins] [expr {$hclk_mean - $leaf_mean}] $hclk_mean $cell]
}

# split clock nets that the base flow left over the fanout limit
source $::env(TOP_FLOW_DIR)/clock_split.tcl
split_clock_fanout eco

# Give the flops at the far end of a clock leaf a buffer of their own, at
# their centre. The tree can leave a leaf buffer far from its flops: in run
# R5 an sg13g2_buf_8 drove six u_ingest flops 600 um away, with a 164 ps
# edge at typical against the specification's 150 ps. Sign-off holds the
# flops' clock pins to that limit at typical, and their slow edges were
# 1.38 times the typical ones (226 against 164 ps), so 0.165 ns at slow
# keeps the typical edge near 120 ps, 20% inside the limit. Clock gates on
# the trunks are left as they are. In R5 the flops that this selects were
# the earliest sinks of the block, so the buffer's delay does not widen the
# spread.
set clock_pin_slew 0.165
set far_flops [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[llength [get_property $pin clocks]] == 0} continue
  if {[string match sg13g2_slgcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {[get_property $pin slew_max] <= $clock_pin_slew} continue
  dict lappend far_flops [get_full_name [get_nets -of_objects $pin]] $pin
}
set dbu [$block getDbUnitsPerMicron]
dict for {net pins} $far_flops {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] flop_x flop_y
    set x [expr {$x + $flop_x}]
    set y [expr {$y + $flop_y}]
  }
  set count [llength $pins]
  set location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
    -buffer_name eco_clock_leaf -net_name eco_clock_leaf_net
  puts [format "eco: clock leaf %s, %d flops over %.3f ns, sg13g2_buf_8 inserted at (%.1f, %.1f)" $net $count $clock_pin_slew {*}$location]
}
puts "eco: [dict size $far_flops] clock leaf buffers inserted"

# Repair slew, load and setup on the sign-off parasitics, then hold. The
# margins are small, since the parasitics are the sign-off ones.
repair_design -slew_margin 20 -cap_margin 15 -verbose
repair_timing -setup -setup_margin 0.25 -repair_tns 100 -verbose
# remove the chains of rebuffer* cells that the repair may string on side
# branches (post_cts.tcl, run T11)
source [file join $::env(TOP_FLOW_DIR) .. common rebuffer_chains.tcl]
remove_rebuffer_chains
# Hold the nets of the signal ports while hold is repaired. The south ports
# reach the spine over the partitions on TopMetal1 alone, and a hold buffer
# that the repair put on scan_in[9] there was legalized 638 um away, so that
# its new wire shorted scan_in[8] (run T9). The repair then works behind
# the port buffers, in the spine.
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend port_nets $net
  }
}
repair_timing -hold -hold_margin 0.08 -verbose
foreach net $port_nets {
  $net setDoNotTouch 0
}

# A driver that is still over its slew limit on the sign-off parasitics
# after repair_design gets a buffer beside it for all its loads. In the
# release run R4 an sg13g2_a221oi_1, which has no larger size, drove 262 um
# to one load with a 2.65 ns edge against 2.51 ns, and repair_design left
# it. Ports are left to the port buffers.
proc eco_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+/\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
set slew_buffers 0
set seen [dict create]
foreach name [eco_slew_violators] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1 || [get_property $pin direction] ne "output"} continue
  set net [get_nets -of_objects $pin]
  set net_name [get_full_name $net]
  if {[dict exists $seen $net_name]} continue
  dict set seen $net_name 1
  set loads {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    lappend loads $load
  }
  if {[llength $loads] == 0} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_slew -net_name eco_slew_net
  incr slew_buffers
  puts "eco: slew at $name, sg13g2_buf_4 inserted for [llength $loads] loads of $net_name"
}
puts "eco: $slew_buffers slew buffers inserted"

# The nets that the repair made have no sign-off parasitics, and a wire
# buffer of run T8 drove 0.18 pF to an SRAM input with a 1.5 ns edge. Repair
# slew and load once more on the flow's raised estimate, for those nets
# only. The estimate replaces the sign-off parasitics of every net, so the
# nets that were there before the ECO are held as they are: on the estimate the
# repair put wire buffers on the south port nets over the partitions, which
# pass on the extraction, and legalization took them up to 1 mm away (run
# T9).
source $::env(TOP_FLOW_DIR)/wire_rc.tcl
estimate_parasitics -placement
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch] && [dict exists $pins_before [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_design -slew_margin 20 -cap_margin 15 -verbose
foreach net $held {
  $net setDoNotTouch 0
}

# Legalize the new and resized cells only.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set dbu [$block getDbUnitsPerMicron]
set wanted [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    dict set wanted [$inst getName] [$inst getLocation]
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# List every new or resized cell that legalization took more than 50 um
# from where the repair put it, such as a buffer that the repair placed over
# a partition, where there are no rows (run T9 moved one by 1 mm).
dict for {name location} $wanted {
  set inst [$block findInst $name]
  lassign $location x0 y0
  lassign [$inst getLocation] x1 y1
  set moved [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  if {$moved > 50.0} {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    puts [format "eco: %s (%s) moved %.0f um by legalization, nets %s" $name [[$inst getMaster] getName] $moved [lsort -unique $nets]]
  }
}

# Route again only the nets whose pins changed or moved: take their wires
# out and let the incremental global route give them new guides. Every other
# net keeps its wires.
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  lappend changed_cells $inst
}
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: [llength $changed_cells] cells changed, $rerouted nets to route again"
# The incremental route counts every kept wire against the layers' reduced
# capacity, and stopped on congestion for 232 nets in run T9 (GRT-0232).
# It may end with overflow here, which the detailed router resolves on the
# real tracks; the sign-off routing check reads the result.
global_route -end_incremental -allow_congestion -verbose
check_placement

# route, then repair the antennas that remain
set route_args [list -verbose 1]
detailed_route {*}$route_args -output_drc $eco_results/eco_route_drc.rpt
for {set round 0} {$round < 3} {incr round} {
  if {[check_antennas] == 0} break
  # Diodes only, and allowed over the global route's overflow: jumpers and
  # a strict reroute stopped the detailed router on congested guides
  # (DRT-0352, run T9).
  repair_antennas -diode_only -allow_congestion
  detailed_route {*}$route_args -output_drc $eco_results/eco_route_drc.rpt
}

# fill the rows again and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time the repaired layout on the old extraction of the unchanged nets; the
# final report extracts it again.
report_state "after repair, before extraction"
write_db $eco_results/6_1_fill.odb
file copy -force $results/6_final.sdc $eco_results/6_1_fill.sdc
puts "eco: wrote $eco_results/6_1_fill.odb"
