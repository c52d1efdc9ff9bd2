# laredo-ubp

laredo-ubp is the universal back-projection engine of a photoacoustic
tomography reconstruction chip, in IHP SG13G2 at 117.5 MHz. It takes raw
detector traces on a 64-bit AXI4-Stream, forms each channel's back-projection
term, broadcasts it to four identical hardened partitions (`ubp_part`, on the
switched rail VDD_BP) that each accumulate a brick of 2,048 voxels, and sends
the finished bricks out on a 32-bit AXI4-Stream. Detector positions and brick
weights are written over AHB-Lite. The block `laredo_ubp` (on VDD) holds the
partitions, 20 SRAM macros, the power sequencer and the memory BIST.

![Routed block, run T8](runs/top_route.png)

The design is **not signed off**. Both levels are routed to GDS with their
hand-off views written, and the whole `signoff run` has ended at both
levels. The partition's (run P12) ends SIGNOFF OPEN, with only the
testbench's mutant figure open. The block's (run T8, the base flow plus the
ECO stage on the sign-off extraction) ends SIGNOFF OPEN with 26 checks
passing, among them setup, hold, clocks, DRC with the kit's extra rules,
LVS, IR, gate-level simulation and equivalence. Open at the block: one SRAM
read data pin at 86.4 fF against its 64 fF, the RTL proof of 265 registers
behind one unpaired register of `u_bcast`, the mutant figure (24 of 30) and
the partition's own OPEN. The project's own scripts have run on the final
netlists of P12 and T8: the four netlist simulations pass, and flat timing
passes setup and hold but misses the spread of all sinks by 0.002 ns. Every
miss stands in signoff/pending with its figure and cause.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, slow corner | 8.51 ns, slack >= 0 | partition +0.218 ns (sign-off); block +0.362 ns (sign-off); flat +0.242 ns | P12, T8 |
| Hold, every corner | slack >= 0 | partition +0.060 ns (fast); block +0.029 ns; flat +0.026 ns (fast) | P12, T8 |
| Clock insertion, port to every sink | <= 5.1 ns (plan 4.6) | 3.971 ns slow, 1.833 ns fast (flat) | P12 + T8 |
| Spread of all sinks | <= 0.8 ns | 0.802 ns slow (miss), 0.401 ns fast (flat) | P12 + T8 |
| SRAM clock pin to its capture flops | <= 0.3 ns (plan) | 0.164 ns (flat) | P12 + T8 |
| Throughput, sustained workload | >= 80% of peak | 99.13% | bench `test=workload` |
| Static IR drop (sign-off, workload power) | <= 2% (0.5% partition, 1.1% top) | partition 0.14% (VDD_BP), 0.14% (VSS); block VDD 0.25%, VDD_BP 0.14%, VSS 0.19% | P12, T8 |
| Partition cells | about 18,000 | 18,308 synthesized (17,202 without buffers and ties) | P12 |
| Top cells | about 14,000 | 16,273 synthesized with 4 SRAMs and 4 partitions (15,181 without buffers and ties); 23,772 routed without fill in T6 | T6 |
| Outline | 1.5:1, partitions 2 x 2, channels <= 30 um | 3,776.88 x 2,517.48 um (1.500:1), 30 um channels | T6 |
| Partition utilization | 53% | 51.6% placed, 56.7% routed (miss) | P7, P12 |
| Coverage | 90% lines and branches | block 99.22% / 98.82%, partition 99.64% / 99.11% | `signoff run --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | block 24/30 and 17/20, partition 25/30 and 19/20 (open) | `signoff run --only mutants` |
| Scan shift, 11 chains | every chain its length | pass | `make sims` on P12 + T8 |
| Four-state reset, array off, memory BIST | pass on the final netlist | pass, pass, pass | `make sims` on P12 + T8 |
| `signoff run` at both levels | SIGNOFF PASS | partition OPEN (mutants); block OPEN (capacitance 1 pin, rtl registers, mutants, levels) | P12, T8 |

## Using the repository

The test command, which CI runs:

    make ci

It runs the model tests, `signoff run --only lock,design,bench,coverage,mutants`
on both levels, the partition flow through placement with its checks and
early sign-off, the floorplan check (including a doctored case that must
fail), and the top's synthesis on the placed partition's abstract with early
sign-off. A fresh clone ran it in 13 minutes 25 seconds.

    make signoff

rebuilds both levels from the checkout to GDS and their hand-off views, runs
`signoff run` whole on the partition and then on the block, and then the
netlist simulations and flat timing on the final netlists. It stays out of
CI. It has not yet run as one command. By the stage times of runs P12 and T6 it
takes about three hours. Other targets:

| Target | What it does |
|---|---|
| `make part-place`, `make part-cts`, `make part-finish` | Partition flow by stage (OpenROAD-flow-scripts, build/flow) |
| `make part-views` | Partition hand-off views: LEF, Liberty and SPEF a corner (each corner in its own session), netlist, SDC of each mode; the GDS is `6_final.gds` |
| `make part-clock-report-routed` | Insertion, spread and SRAM-to-capture skew of the routed partition tree |
| `make top-place`, `make top-cts`, `make top-finish` | Block flow by stage (build/flow_top) |
| `make top-eco` | ECO on the routed block from its sign-off extraction, routed again and finished as flow variant eco |
| `make top-views`, `make top-signoff` | Block hand-off views, and the block's whole sign-off run |
| `make sims` | Scan shift through all 11 chains, four-state reset, array off and memory BIST on the final netlists, each with a bad input that must fail |
| `make flat-timing`, `make flat-timing-bad` | Both levels flat in OpenSTA: insertion, spread, partition and SRAM clock budgets, slack per mode and corner; and its doctored input |
| `make part-check-floorplan`, `make top-check-floorplan`, `make top-check-route` | Floorplan and scan targets of the placed and routed levels |
| `python3 scripts/gen_cases.py` | Regenerates the testbench's expected data in tests/cases |

Tools needed: the `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 kit (`$PDK_ROOT`), Python 3 with
NumPy and pytest.

## Hand-off views

| View | Partition (build/flow/results/ihp-sg13g2/ubp_part/base) | Block (build/flow_top/results/ihp-sg13g2/laredo_ubp/eco) |
|---|---|---|
| GDS | `6_final.gds` | `6_final.gds` (partitions and SRAMs merged) |
| LEF | `ubp_part.lef` | `laredo_ubp.lef` |
| Liberty | `ubp_part_{slow,typ,fast}.lib` | `laredo_ubp_{slow,typ,fast}.lib` |
| Netlist | `ubp_part.v` (`6_final.v`) | `6_final.v` |
| SPEF | `ubp_part_{slow,typ,fast}.spef` | `6_final.spef` |
| SDC | `ubp_part_func.sdc`, `ubp_part_shift.sdc` | `6_final.sdc`; constraints/ by mode |
| UPF | | upf/laredo_ubp.upf |
| IR maps | build/signoff/ubp_part/ir | build/signoff/laredo_ubp/ir |

## RTL freeze

The RTL is frozen (doc/specification.rst, "RTL freeze"). An RTL change now
needs a reason from a sign-off report, a review or a failing test.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | Specification, interface, partition and top chapters, floorplan, model, verification, design review |
| rtl/ | SystemVerilog: common wrappers, partition, top |
| tb/ | Self-checking testbench of the block |
| sim/ | Netlist simulations: scan shift, four-state reset, array off, memory BIST |
| model/, scripts/ | Bit-exact reference model, case generator, floorplan check, flat timing |
| constraints/, flow/, upf/ | SDC by level and mode, flow scripts by level, UPF |
| signoff/ | Sign-off configuration, the specification's locked limits and the pending list |
| runs/ | Run table, records, sign-off figures and layout pictures |
| tests/ | Model tests, generated cases, the doctored floorplan case |
