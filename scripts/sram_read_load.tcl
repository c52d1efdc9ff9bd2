# SRAM read-data loads of the block's routed base, before the ECO
#
#   RDLOAD_NETLIST=... RDLOAD_SPEF=... RDLOAD_PART_LIB=... [RDLOAD_LIMIT_FF=64] \
#     sta -no_init -exit scripts/sram_read_load.tcl
#
# Reads the slow corner's Liberty, the netlist and SPEF of sign-off's
# extraction of the routed base (the ECO's input, build/signoff/
# laredo_ubp.eco_spef), and holds the total load of every A_DOUT pin of the
# top's SRAMs to 80% of the macro's max_capacitance (64 fF at the slow
# corner). It prints each pin over that and the worst one, and fails when a
# pin is over, when no pin is found, or when a net's load can't be read.

source flow/common/corner_libs.tcl
read_corner_libs slow
read_liberty $::env(RDLOAD_PART_LIB)
read_verilog $::env(RDLOAD_NETLIST)
link_design laredo_ubp
read_spef $::env(RDLOAD_SPEF)

set limit_ff 64.0
if {[info exists ::env(RDLOAD_LIMIT_FF)]} {
  set limit_ff $::env(RDLOAD_LIMIT_FF)
}
set bound_ff [expr {0.8 * $limit_ff}]
set worst -1
set pins 0
set over 0
foreach inst [get_cells *u_macro] {
  foreach pin [get_pins -of_objects $inst] {
    set name [get_full_name $pin]
    if {![string match *A_DOUT* $name]} continue
    set net [get_nets -of_objects $pin]
    sta::redirect_string_begin
    report_net -digits 5 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance:\s+[0-9.]+-([0-9.]+)} $text -> total_pf]} {
      puts "sram read load: FAIL, no total capacitance for $name"
      exit 1
    }
    set total_ff [expr {1000.0 * $total_pf}]
    incr pins
    if {$total_ff > $worst} {
      set worst $total_ff
      set worst_pin $name
    }
    if {$total_ff > $bound_ff} {
      incr over
      puts [format "sram read load: over, %s %.1f fF" $name $total_ff]
    }
  }
}
if {$pins == 0} {
  puts "sram read load: FAIL, no SRAM read-data pin found"
  exit 1
}
set verdict [expr {$over == 0 ? "PASS" : "FAIL"}]
puts [format "sram read load: %s, %d A_DOUT pins, %d over %.1f fF (80%% of %.1f), worst %s %.1f fF (%.1f%% of the limit)" \
        $verdict $pins $over $bound_ff $limit_ff $worst_pin $worst [expr {100.0 * $worst / $limit_ff}]]
exit [expr {$over == 0 ? 0 : 1}]
