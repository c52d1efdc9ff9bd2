# SRAM capture flops at their pins

# Follow a net through single-load buffers to the one flop D pin that it
# reaches, and return the flop and the buffers passed on the way.
proc capture_path {net} {
  set buffers {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
      return {}
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "D"} {
      return [list $inst $buffers]
    }
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      return {}
    }
    lappend buffers $inst
    set net [[$inst findITerm X] getNet]
  }
}

# Put the flop that captures each SRAM output at its pin, just outside the
# keep-out, and take out the buffers that placement strung along the old
# route. The pins lie on the macro's south edge, which MX turns north.
# Returns the number of flops moved.
proc place_capture_flops {label keepout_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set keepout [expr {round($keepout_um * $dbu)}]
  set moved_flops 0
  foreach sram [$block getInsts] {
    set master [$sram getMaster]
    if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} continue
    set box [$sram getBBox]
    foreach iterm [$sram getITerms] {
      if {![string match "A_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set path [capture_path $net]
      if {$path eq ""} {
        puts "$label: [$sram getName]/[[$iterm getMTerm] getName] has no single capture flop, left in place"
        continue
      }
      lassign $path flop buffers
      set d_pin [$flop findITerm D]
      $d_pin disconnect
      foreach buffer $buffers {
        set output_net [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output_net
      }
      $d_pin connect $net
      lassign [$iterm getAvgXY] found pin_x pin_y
      set height [[$flop getMaster] getHeight]
      if {[$sram getOrient] eq "R0"} {
        set y [expr {[$box yMin] - $keepout - $height}]
      } else {
        set y [expr {[$box yMax] + $keepout}]
      }
      $flop setLocation [expr {$pin_x - [[$flop getMaster] getWidth] / 2}] $y

      # Give the moved flop the twin of twice the drive, since its output
      # now crosses the block to the logic. Run P20's sg13g2_sdfrbpq_1 drove
      # 0.2 pF there with a 1.3 ns edge.
      set weaker [[$flop getMaster] getName]
      if {[string match *_1 $weaker]} {
        set stronger_master [[ord::get_db] findMaster [string range $weaker 0 end-2]_2]
        if {$stronger_master ne "NULL"} {
          $flop swapMaster $stronger_master
        }
      }
      incr moved_flops
    }
  }
  puts "$label: $moved_flops SRAM capture flops moved to their pins"
  return $moved_flops
}
