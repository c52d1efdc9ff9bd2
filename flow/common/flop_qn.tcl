# Inverters on flop outputs

# Synthesis maps most flops to the twin without Q_N and puts an inverter
# after Q where the logic wants the complement. Such a flop is replaced by
# the twin with Q_N, of the same name, place and connections, and Q_N takes
# the inverter's loads. The twins differ in area by exactly one inv_1. An
# inverter with more than three loads stays, since the repair sizes it for
# its net and a flop's Q_N cannot be sized so: the Q_N of u_bcrx.read_ptr_q
# drove a fanout tree of 99 fF at its root with a 0.63 ns edge (run P21).
# So do the flops that capture a macro's output, since they are moved to
# the macro's pins before the tree, and a Q_N there drove 200 fF of wire to
# the logic with a 1 ns edge (run P18).
proc macro_output {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      return 1
    }
    if {[string match sg13g2_buf_* [$master getName]]} {
      set input [[[$iterm getInst] findITerm A] getNet]
      return [expr {$input ne "NULL" && [macro_output $input]}]
    }
  }
  return 0
}

proc fold_flop_inverters {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set twins {sg13g2_sdfrbpq_1 sg13g2_sdfrbp_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbp_1}
  set folded 0
  set seen [dict create]
  set inverters {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      lappend inverters [$inst getName]
    }
  }
  foreach inverter_name $inverters {
    set inverter [$block findInst $inverter_name]
    set input [[$inverter findITerm A] getNet]
    set output [[$inverter findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL"} continue
    if {[$input isSpecial] || [$input isDoNotTouch] || [$output isDoNotTouch]} continue
    set loads [llength [$output getBTerms]]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 3} continue

    # find a flop of the first kind driving the inverter from Q
    set flop ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set flop [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "Q"} {
          set flop ""
        }
      }
    }
    if {$flop eq "" || [dict exists $seen [$flop getName]]} continue
    set master_name [[$flop getMaster] getName]
    if {![dict exists $twins $master_name]} continue
    set data [[$flop findITerm D] getNet]
    if {$data ne "NULL" && [macro_output $data]} continue

    # record the flop and put its twin in its place
    set name [$flop getName]
    set location [$flop getLocation]
    set orientation [$flop getOrient]
    set status [$flop getPlacementStatus]
    set connections {}
    foreach iterm [$flop getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $flop
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $name]
    $twin setOrient $orientation
    $twin setLocation {*}$location
    $twin setPlacementStatus $status
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }

    # move the inverter's loads to Q_N
    [$inverter findITerm Y] disconnect
    [$inverter findITerm A] disconnect
    odb::dbInst_destroy $inverter
    [$twin findITerm Q_N] connect $output
    dict set seen $name 1
    incr folded
  }
  puts "flop outputs: $folded inverters folded into the Q_N of their flops"
}

fold_flop_inverters
