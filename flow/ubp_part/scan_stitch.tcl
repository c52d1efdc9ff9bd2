# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]

proc centre_of {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Order flops in strips 40 um wide, starting at the strip next to the port
# gap and moving outwards, down one strip and up the next.
proc serpentine {flops centre} {
  set keyed {}
  foreach inst $flops {
    lassign [centre_of $inst] x y
    set strip [expr {int(abs($x - $centre) / 40.0)}]
    set key [expr {$strip % 2 ? $y : -$y}]
    lappend keyed [list $strip $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# collect the scan flops, clock gates aside
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}
if {[llength $flops] == 0} {
  error "scan: no scan flops found; scan_replace must run at the floorplan"
}

# Split the flops at the median x: chain 0 west, chain 1 east.
set by_x [lsort -real -index 0 [lmap inst $flops {list [lindex [centre_of $inst] 0] $inst}]]
set half [expr {[llength $by_x] / 2}]
set chains [dict create]
dict set chains 0 [serpentine [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 1}] $centre]
dict set chains 1 [serpentine [lmap item [lrange $by_x $half end] {lindex $item 1}] $centre]

# connect the scan enable
set scan_en [[$block findBTerm scan_en] getNet]
foreach inst $flops {
  set pin [$inst findITerm SCE]
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $scan_en
}

# check that every clock gate's test enable is scan_en
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  if {[[$inst findITerm SCE] getNet] ne $scan_en} {
    error "scan: clock gate [$inst getName] has its test enable on [[[$inst findITerm SCE] getNet] getName], not scan_en"
  }
}

dict for {chain members} $chains {
  # End no chain on a synchronizer's first stage, whose output must feed
  # only the second stage.
  if {[string match "*_meta_q*" [[lindex $members end] getName]]} {
    set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
    puts "scan: chain $chain would end on a synchronizer, last two flops swapped"
  }

  # stitch from scan_in to scan_out
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    set pin [$inst findITerm SCD]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      error "scan: [$inst getName] has no net on Q"
    }
  }

  # Drop the tie that held the output before the chain takes it.
  set output [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$output getNet]
  foreach pin [$old_net getITerms] {
    set inst [$pin getInst]
    if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      odb::dbInst_destroy $inst
    } else {
      error "scan: scan_out\[$chain\] also drives [$inst getName]"
    }
  }
  $output disconnect
  $output connect $previous
  if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  puts "scan: chain $chain holds [llength $members] flops, last [[lindex $members end] getName]"
}
