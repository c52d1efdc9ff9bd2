# Placed partition checks

set failures 0
proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}

# read the slow and fast corners and the placed database
set sram_libs build/flow/lib
set cell_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
define_corners slow fast
read_liberty -corner slow $cell_libs/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_libs/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $cell_libs/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_libs/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(PART_RESULTS)/3_place.odb"}]
read_db $odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Read each mode's constraints, and fail on any warning, such as a name
# that matches nothing.
set mode $::env(CHECK_MODE)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/ubp_part_$mode.sdc"}]
puts "check: mode $mode, $sdc, $odb"
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc} message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$read_error} {
  fail "$sdc did not read: $message"
}
foreach line [split $sdc_log \n] {
  if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
    fail "constraints: $line"
  }
}

# every endpoint constrained, no loop, every register clocked
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [string trim [sta::redirect_string_end]]
if {$setup_log ne ""} {
  puts $setup_log
  fail "check_setup found unconstrained or unclocked points in mode $mode"
}

# SRAMs: four, fixed, inside the core, on the grid, apart, as planned
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
if {[llength $srams] != 4} {
  fail "expected 4 SRAMs, found [llength $srams]"
}
set planned {u_trace0 R0 north u_trace1 R0 north u_voxel0 MX south u_voxel1 MX south}
foreach {name orientation edge} $planned {
  set matches [lsearch -all -inline -glob [lmap inst $srams {$inst getName}] "*${name}*"]
  if {[llength $matches] != 1} {
    fail "expected one SRAM named *${name}*, found [llength $matches]"
    continue
  }
  set inst [$block findInst [lindex $matches 0]]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ne $orientation} {
    fail "[$inst getName] is oriented [$inst getOrient], planned $orientation"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
  if {($edge eq "north" && [$box yMax] != [$core yMax]) || ($edge eq "south" && [$box yMin] != [$core yMin])} {
    fail "[$inst getName] is not on the $edge edge of the core"
  }
  lassign [$inst getLocation] x y
  if {$x % 5 || $y % 5} {
    fail "[$inst getName] is off the 5 nm manufacturing grid"
  }
}
for {set i 0} {$i < [llength $srams]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $srams]} {incr j} {
    set a [[lindex $srams $i] getBBox]
    set b [[lindex $srams $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[[lindex $srams $i] getName] overlaps [[lindex $srams $j] getName]"
    }
  }
}

# keep-outs: no row within 20 um of an SRAM
foreach row [$block getRows] {
  set rbox [$row getBBox]
  foreach inst $srams {
    set box [$inst getBBox]
    set halo [expr {20 * $dbu}]
    if {[$rbox xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$rbox xMax] && [$rbox yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$rbox yMax]} {
      fail "row [$row getName] enters the keep-out of [$inst getName]"
      break
    }
  }
}

# supplies: every supply pin on VDD_BP or VSS, both nets with pins on TopMetal1
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD_BP" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach name {VDD_BP VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    fail "supply net $name is missing"
    continue
  }
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $layers] ne "TopMetal1"} {
    fail "supply net $name has pins on '[lsort -unique $layers]', not TopMetal1 alone"
  }
  if {[catch {check_power_grid -net $name} message]} {
    fail "check_power_grid -net $name: $message"
  }
}

# pins: every signal pin on the north edge, in the port gap, on Metal4
set gap_west [expr {[[[$block findInst [lindex [lsearch -all -inline -glob [lmap inst $srams {$inst getName}] *u_trace0*] 0]] getBBox] xMax]}]
set gap_east [expr {[[[$block findInst [lindex [lsearch -all -inline -glob [lmap inst $srams {$inst getName}] *u_trace1*] 0]] getBBox] xMin]}]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[$shape yMax] != [$die yMax] || [$shape xMin] < $gap_west || [$shape xMax] > $gap_east} {
        fail "pin [$bterm getName] is not on the north edge inside the port gap"
      }
      if {[[$shape getTechLayer] getName] ne "Metal4"} {
        fail "pin [$bterm getName] is on [[$shape getTechLayer] getName], not Metal4"
      }
    }
  }
}

# Follow a net through buffers and delay cells to the scan inputs and ports that it reaches.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend loads $inst
    } elseif {[regexp {^sg13g2_(buf|dlygate4sd[123])_} [[$inst getMaster] getName]]} {
      lappend loads {*}[scan_loads [[$inst findITerm X] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      lappend loads [$bterm getName]
    }
  }
  return $loads
}

# scan: two chains from scan_in to scan_out through every scan flop
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set chained 0
foreach chain {0 1} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {1} {
    set loads [lsearch -all -inline -not -glob [scan_loads $net] {*scan_out*}]
    set ports [lsearch -all -inline -glob [scan_loads $net] "scan_out*"]
    if {$last ne "" && [llength $ports] == 1 && [lindex $ports 0] eq "scan_out\[$chain\]" && [llength $loads] == 0} {
      break
    }
    if {[llength $loads] != 1} {
      fail "chain $chain breaks after [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]: [llength $loads] scan loads"
      break
    }
    set last [lindex $loads 0]
    incr length
    set net [[$last findITerm Q] getNet]
  }
  if {$last ne "" && [string match "*_meta_q*" [$last getName]]} {
    fail "chain $chain ends on the synchronizer stage [$last getName]"
  }
  puts "check: chain $chain, $length flops"
  incr chained $length
}
if {$chained != $scan_flops} {
  fail "chains hold $chained of $scan_flops scan flops"
}

# utilization: cells and macros over the core
set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr used [expr {[$master getWidth] * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "check: utilization %.1f%% (%.0f um2 of %.0f um2)" [expr {100.0 * $used / $core_area}] [expr {$used / double($dbu) / $dbu}] [expr {$core_area / $dbu / $dbu}]]

# placed timing, slow setup and fast hold
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $::env(PART_REPORTS)/check_[file rootname [file tail $odb]]_${mode}_max.rpt

if {$failures} {
  error "check: $failures failures in mode $mode"
}
puts "check: mode $mode passed"
