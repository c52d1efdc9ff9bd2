# ubp_part synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# elaborate and flatten
set adder_map [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$adder_map

# refuse memories built from flops
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# map to generic gates
synth -top $::env(DESIGN_NAME) -run fine: {*}$adder_map
chformal -remove
delete {t:$print}
renames -wire
opt -purge

# Gate every enable that holds eight or more flops. The gate's test enable
# goes to scan_en, so that every gated flop shifts while scan_en is high and
# the enable logic is still exercised in capture.
set gates_before [tee -q -s result.string select -list t:sg13g2_slgcp_1]
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size 8
set gates_after [tee -q -s result.string select -list t:sg13g2_slgcp_1]
yosys cd $::env(DESIGN_NAME)
set inferred 0
foreach gate $gates_after {
  if {$gate in $gates_before} continue
  connect -port [lindex [split $gate /] end] SCE scan_en
  incr inferred
}
yosys cd
puts "clock gates inferred: $inferred"

# map latches and flops
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# map logic
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)

# report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
