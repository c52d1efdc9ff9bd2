# laredo_ubp sign-off configuration
include = "signoff/laredo_ubp.limits.toml"
design = "design.json"
# Patience 3 stopped the kit's extra DRC rules (sg13g2_maximal.drc, flat on
# one thread) after 180 minutes on a loaded machine. The slowest complete
# run on the block took 9,300 s (run R1), so 5 gives them 300 minutes, about
# twice that. The mutant proofs keep fixed limits whatever the value (run M1).
patience = 5

# The block's layout is the ECO variant of the flow (eco); synthesis and
# the stages up to routing are in the base variant. A check on an earlier
# stage sets top and stage, and a trial on other partition views sets part
# (-D top=.../base -D stage=4_cts, -D part=...).
[vars]
part = "build/flow/results/ihp-sg13g2/ubp_part/base"
base = "build/flow_top/results/ihp-sg13g2/laredo_ubp/base"
top = "build/flow_top/results/ihp-sg13g2/laredo_ubp/eco"
stage = "6_final"

[files]
synth = "$base/1_2_yosys.v"
odb = "$top/$stage.odb"
gds = "$top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/laredo_ubp.sdc"]

[[mode]]
name = "func_off"
sdc = ["constraints/laredo_ubp_func_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/laredo_ubp_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_model/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

# The hardened partition, placed four times. The layout was made with the
# top's copy of its LEF, which leaves out the Metal5 obstructions
# (flow/laredo_ubp/part_lef.py); the top blocks Metal1 to Metal5 over every
# partition in their place.
[[macro]]
name = "ubp_part"
lef = "build/flow_top/part_lef/ubp_part.lef"
gds = "$part/6_final.gds"
lib = { slow = "$part/ubp_part_slow.lib", typical = "$part/ubp_part_typ.lib", fast = "$part/ubp_part_fast.lib" }

# Power and IR drop are taken over the peak window of the workload run, from
# the first ingest beat after PASS_START to the last one, where the lanes
# gather at full rate while the next trace loads. Each rail enters at five
# TopMetal2 taps on the north edge, VDD on its northmost strap, VDD_BP and
# VSS on stubs 40 and 80 um east of it that rise to the edge through gaps in
# the straps above them (flow/laredo_ubp/pdn.tcl).
[power]
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
sources.VDD = [["TopMetal2", 374.0, 2481.02], ["TopMetal2", 1121.0, 2481.02], ["TopMetal2", 1869.0, 2481.02], ["TopMetal2", 2616.0, 2481.02], ["TopMetal2", 3364.0, 2481.02]]
sources.VDD_BP = [["TopMetal2", 414.0, 2481.02], ["TopMetal2", 1161.0, 2481.02], ["TopMetal2", 1909.0, 2481.02], ["TopMetal2", 2656.0, 2481.02], ["TopMetal2", 3404.0, 2481.02]]
sources.VSS = [["TopMetal2", 454.0, 2481.02], ["TopMetal2", 1201.0, 2481.02], ["TopMetal2", 1949.0, 2481.02], ["TopMetal2", 2696.0, 2481.02], ["TopMetal2", 3444.0, 2481.02]]

# A transfer is taken when htrans[1] is set (NONSEQ or SEQ), and IDLE and
# BUSY get the same zero-wait OKAY, so htrans[0] is never read.
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ are served alike, and IDLE and BUSY alike, so only htrans[1] decides a transfer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out[8]", "scan_out[9]", "scan_out[10]"]
stage = "layout"
reason = "the top's flops become scan flops at the floorplan, chains 8 to 10 are stitched after global placement, and the clock gates that synthesis adds get scan_en on their test enable then"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func", "func_off"]
reason = "each reset is synchronized in both clock domains"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that scan controls the resets"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_good"]
reason = "board supervisor output, synchronized in the power sequencer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req", "u_regs.ack", "u_regs.irq"]
reason = "request and acknowledge of the register handshake, and the interrupt level"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.hold_addr*", "u_ahb.hold_write", "u_ahb.hold_wdata*", "u_regs.ack_rdata*", "u_regs.ack_error"]
reason = "held data of the register handshake, stable while the synchronized request or acknowledge that qualifies it is high"
