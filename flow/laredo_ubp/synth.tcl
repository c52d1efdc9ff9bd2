# laredo_ubp synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Run the steps of Yosys's synth with -keepdc on every opt, which keeps
# flops without an initial value apart. Flat synthesis otherwise merges
# equal registers across units, such as the BIST enable stages of every
# SRAM wrapper, and the registers of the RTL lose their partners.
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# elaborate and flatten
yosys proc
check
flatten
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
fsm
opt -keepdc
wreduce
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean

# map to generic gates
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map $adder_map
opt -fast -keepdc
abc
opt -fast -keepdc
hierarchy -check
check
chformal -remove
delete {t:$print}
renames -wire
opt -purge -keepdc

# Gate every enable that holds eight or more flops. The test enable is tied
# low here and moved to scan_en when the chains are stitched.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 8

# map latches and flops
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt -keepdc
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
