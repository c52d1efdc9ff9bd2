# laredo-ubp

laredo-ubp is the universal back-projection engine of a photoacoustic
tomography reconstruction chip, in IHP SG13G2 at 117.5 MHz. It takes raw
detector traces on a 64-bit AXI4-Stream, forms each channel's back-projection
term, broadcasts it to four identical hardened partitions (`ubp_part`, on the
switched rail VDD_BP) that each accumulate a brick of 2,048 voxels, and sends
the finished bricks out on a 32-bit AXI4-Stream. Detector positions and brick
weights are written over AHB-Lite. The block `laredo_ubp` (on VDD) holds the
partitions, 20 SRAM macros, the power sequencer and the memory BIST.

![Routed block, run R7](runs/top_route.png)

## Current layout: run R7

The layout of both levels is run R7 (runs/R7-topmetal2-spacing.rst):
`make signoff` as one command from an empty build in a fresh clone of
commit 6036672. It is the layout of run R5
(runs/R5-register-crossing-layout.rst), whose RTL carries the register
crossing fix of run C1 and whose ECO has the clock leaf step of commit
1a40d75, with one change: the block's TopMetal2 straps lie 6 um apart
instead of 4 um, for the kit's recommended rule TM2.bR (section "Known
issues"). Placement, routing and the ECO's changes are R5's, and so is
every figure but those that the extraction beside the straps moves. The
partition is signed off: SIGNOFF PASS, also under the release bars. The
block is **not signed off**: SIGNOFF OPEN on its mutant figure alone, 25
of 30 against a bar of 26 as in release 1.0, and under the release bars
SIGNOFF FAIL on that figure alone. Every other check of both levels
passes, and so do the project's own checks on the final netlists, but for
the listed miss `make mutant-assert`. R7's layout is not released: release
1.0 stays the layout of record, whose figures the integration chapter
gives. Release 1.0 lacks the register crossing mend, so with both resets
released apart an AHB transfer can end with ERROR and still take effect,
and the testbench's `test=resets` fails on it (integration chapter, first
paragraph). Its TopMetal2 straps are 4 um apart.

| Figure | Release 1.0 (runs R3, B1; commit 0d3844f) | Run R7 (commit 6036672) |
|---|---|---|
| Partition sign-off | SIGNOFF PASS, release bars PASS | SIGNOFF PASS (29 passed); release bars SIGNOFF PASS (30 passed) |
| Block sign-off | SIGNOFF OPEN on mutants (25 of 30) | SIGNOFF OPEN on mutants (25 of 30), 29 passed; release bars SIGNOFF FAIL on mutants alone, 30 passed |
| Placed cells, partition (`make census`) | 24,978 | 21,328 |
| Placed cells, top | 26,204 | 23,058 |
| Placed cells, block (goal at most 100,000) | 126,116 | 108,370 (miss) |
| Tie cells, partition / top | 3,479 / 2,844 | 546 / 477 |
| Placement repair buffers (`place*`), partition / top | 1,953 / 4,266 | 1,939 / 4,181 |
| Hold delay cells, partition / top | 778 / 639 | 774 / 825 |
| Cell area, partition / top | 440,738 / 458,517 um2 | 390,531 / 411,227 um2 |
| Die, partition | 1,873.44 x 1,020.60 um, 1.912 mm2 | 1,853.76 x 1,016.82 um, 1.885 mm2 |
| Die, block | 3,776.88 x 2,517.48 um, 9.508 mm2 | 3,737.52 x 2,491.02 um, 9.310 mm2 |
| Partition utilization, routed | 55.0% | 53.1% (P22; the same outline and flow) |
| Power at the peak window, partition | 30.71 mW | 25.59 mW (16.7% below) |
| Power at the peak window, block (goal 15% below) | 147.54 mW | 120.88 mW (18.1% below) |
| Block power by group: clock network, registers, logic, SRAM, leakage | 56.57, 44.59, 20.95, 25.39, 0.04 mW | 28.87, 45.83, 20.75, 25.39, 0.03 mW (`make power-groups`) |
| Setup, partition / block / flat (goal +0.2 ns) | +0.258 / +0.559 / +0.285 ns | +0.237 / +0.398 / +0.261 ns |
| Hold, partition / block / flat (aim +0.03 ns) | +0.005 / +0.076 / +0.007 ns | +0.051 / +0.081 / +0.052 ns |
| Clock insertion, flat slow corner (at most 5.1 ns) | 3.772 ns | 3.841 ns |
| Clock spread, flat slow corner (at most 0.8 ns) | 0.526 ns | 0.733 ns |
| Clock-pin slew of the block's flops, typical (at most 150 ps) | met | 110 ps |
| Static IR drop at the workload's power, block | 0.392% VDD | 0.239% worst rail (VSS, sign-off); `make ir-budget` PASS |
| Block DRC, the kit's extra rules | 7,111 s | 1,332 s |
| TopMetal2 places under 5 um beside a line wider than 5 um (rule TM2.bR, `make tm2-space`) | not checked (straps 4 um apart) | 0 |

What changed since 1.0, and why, is in the floorplan chapter ("Size",
"Cell count", "Partition clock tree", "SRAM clock lead", "Derivation of
the die") and in runs P16 to P22, T11, T12, B1 (the baseline census and
power by group), D1 (the block's DRC time), V1 (antenna figures in both
LEFs), R4, E13, C1, R5, R6 and R7. Open:

- The block's mutant row, with a `tool:` reason, tried again in R5 and
  alone in run M2 (runs/M2-block-mutants-retry.rst) with the same result: signoff 1.6d gives the mutant proofs fixed CPU limits
  that `patience` does not raise (run M1). `make mutant-proof` proves the
  `config_q` mutant equivalent. `make mutant-assert`, the SRAM wrapper's
  assertion run on the `A_BIST_EN` mutant, fails as a listed miss, since
  no run issues an access in that cycle.
- 108,370 placed cells against the goal of 100,000 (one attempt). Most of
  the rest are buffers that the kit's fanout limit of 8 needs (11,937
  placement repair buffers), and delay cells at the SRAM data inputs,
  whose 0.3 ns clock budget leaves the write side little lead.
- The top has more hold delay cells than in 1.0 (825 against 639).
- The flat clock spread grew from 0.526 to 0.733 ns (limit 0.8 ns).
- The clock pins of two SRAMs, `u_stage1` and `u_wgt`, have 158 and
  153 ps edges at typical, and 19 clock gates on the trunks up to 0.32 ns
  at slow (read in R5, on the same clock tree as R7's). Sign-off's clock
  check counts neither, and neither was changed.
- After its repair the ECO's own estimate reads -0.993 ns of setup slack,
  on the old extraction of the unchanged nets; sign-off then reads
  +0.398 ns on the new one (R7). The path behind the estimate was not
  read.

You can build release 1.0 again from its commit with `git checkout
3192e30` (or 0d3844f, whose build inputs are the same) and `make signoff`
in a fresh clone with an empty build/.

## Release 1.0: the closure run of record

The closure run of record is run R3 (runs/R3-closure-run.rst): `make
signoff` as one command from a fresh clone of commit 0d3844f with build/
linked to a new, empty folder, at fixed thread counts. It built the layout
of release 1.0 (run R2, commit 3192e30) again, equal at every stage. The
partition `ubp_part` is signed off: SIGNOFF PASS, also under the release
bars. The block `laredo_ubp` is **not signed off**: SIGNOFF OPEN on one row,
its mutant figure, 25 of 30 against a bar of 26, which four attempts have
not closed (signoff/pending). Every other check of the block's sign-off
passed in that run, and so did the project's own checks on the final
netlists (netlist simulations, flat timing, UPF, IR budget, views, SRAM
model, floorplan).

| Target | Limit | Measured in run R3 (equal to R2) |
|---|---|---|
| Core clock, setup, slow corner | 8.51 ns, slack >= 0 | partition +0.258 ns, block +0.559 ns (sign-off); flat +0.285 ns |
| Hold, every corner | slack >= 0 | partition +0.005 ns, block +0.076 ns (sign-off, fast); flat +0.007 ns (fast) |
| Clock insertion, port to every sink | <= 5.1 ns (plan 4.6) | 3.772 ns slow, 1.609 ns fast (flat) |
| Spread of all sinks | <= 0.8 ns (aim 0.7) | 0.526 ns slow, 0.241 ns fast (flat) |
| SRAM clock pin to its capture flops | <= 0.3 ns (plan) | 0.276 ns slow (flat) |
| Top SRAM read-data load before the ECO | <= 80% of 64 fF | 13.4 fF worst of 256 (20.9%; `make sram-read-load`, run on R3's build from a later commit) |
| Throughput, sustained workload | >= 80% of peak | 99.13% |
| Static IR drop at 1.25 times the peak power, both levels added | <= 2% | VDD 0.489%, VDD_BP 0.453%, VSS 0.559% (`make ir-budget`) |
| Partition cells | about 18,000 | 18,308 synthesized (17,204 without ABC buffers); 24,978 placed without fill and 455 diodes |
| Top cells | about 14,000 | 16,186 synthesized; 26,204 placed without fill and 774 diodes |
| Placed cells, block | about 86,000 | 126,116 (4 x 24,978 + 26,204; miss), without fill and 2,594 antenna diodes (census of R2's databases, which equal R3's); sign-off's own `all_levels_cells` reads 83,883 |
| Outline | 1.5:1, partitions 2 x 2, channels <= 30 um | 3,776.88 x 2,517.48 um (1.500:1, 9.508 mm2, goal 9.7), 30 um channels; partition 1,873.44 x 1,020.60 um (1.912 mm2, goal 1.95) |
| Partition utilization | 53% (the floorplan check allows 2 points) | 51.7% placed, 55.0% routed |
| Supply taps | five TopMetal2 taps a rail on the north edge | 15 taps, each reachable from the edge (`check supply_taps`) |
| Coverage | 90% lines and branches | block 99.22% / 98.82%, partition 99.64% / 99.11% |
| Mutants | 85% of 30, 70% of 20 in control | block 25/30 (miss) and 17/20, partition 26/30 and 19/20 |
| Scan shift, 11 chains | every chain its length | pass |
| Four-state reset, array off, memory BIST | pass on the final netlist | pass, pass (runs/R2-isolation.rst), pass (runs/R2-bist.rst) |
| UPF against the final netlist | every partition output clamped, domains and supplies as built | pass, 172 of 172 outputs clamped |
| `signoff run` at both levels | SIGNOFF PASS | partition SIGNOFF PASS; block SIGNOFF OPEN in R3 (29 passed; open: mutants). R2's release bars: partition PASS, block FAIL on mutants alone |

Every figure comes from R3's sign-off runs (build/signoff) or from the make
targets that R3's `make signoff` ran on its final netlists, named in
runs/R3-closure-run.rst; R2's runs gave the same figures. The isolation and
BIST records are R2's, on the same netlists.

### Verdicts and delivery of 1.0

Version 1.0 is the layout of run R2, built by `make signoff` from commit
3192e30. The release bars (`signoff run --release`) were applied to that
layout from commit e3ef381, whose build inputs equal 3192e30's; it adds the
floorplan check `supply_taps`, removes the pending rows that R2 settled and
holds the records of runs R1 and R2. Their verdicts, as they came:

    SIGNOFF PASS ubp_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL laredo_ubp (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

R2's own runs, with `--record`, gave `SIGNOFF PASS ubp_part` and `SIGNOFF
FAIL laredo_ubp (not signed off): 28 passed; failed: levels; open: mutants`.
The level check failed there only because signoff/pending still listed it
after the partition had passed. runs/R1-closure-run.rst and
runs/R2-release-run.rst give the details. Run R3 (commit 0d3844f, without
the stale row) then gave `SIGNOFF PASS ubp_part` and `SIGNOFF OPEN
laredo_ubp (not signed off): 29 passed; open: mutants` on the same layout,
and the release bars from commit 1b49bc6 gave the same two verdicts as
R2's (partition PASS, 30 passed; block FAIL on mutants alone, 30 passed).

Delivered, for both levels: GDS, LEF, Liberty at the slow, typical and
fast corners, the final netlists, SPEF at each corner and the SDC of each
mode (section "Hand-off views"), the UPF (upf/laredo_ubp.upf, checked
against the final netlist), the IR maps of VDD and VDD_BP at both levels
(runs/ir_*.png), the isolation and BIST results (runs/R2-isolation.rst,
runs/R2-bist.rst) and the integration notes (doc/integration.rst). The
views are built by make and are not committed.

Open in this release:

- The block's mutant figure, 25 of 30 against a bar of 26, after four
  attempts (signoff/pending gives each survivor and why no run within the
  interface chapter's rules fails on it; the fourth, a bench stand-in for
  the partitions' lost state, is one that sign-off's design check
  rejects). The block is therefore not signed off.
- Hold at the fast corner is met with almost no margin: +0.007 ns flat and
  +0.005 ns in the partition's own sign-off, both at SRAM write-data inputs.
- 126,116 placed cells against the specification's about 86,000.
- The block's LEF as run R3 wrote it carries no antenna figures. Later
  commits make `make part-views` and `make top-views` give both levels'
  LEFs each pin's gate and diffusion area and the metal and cut area of its
  net by layer (`scripts/lef_antenna.py`, checked by `make views-check`,
  run V1), and the top's copy of the partition LEF keeps them. No
  chip-level connection to the supply taps or route over the block has
  been tried.
- Sign-off treats the kit's SRAM as a black box. A release run that checked
  inside the partitions by mistake reported 16,384 Metal1 pin markers off
  the drawing grid. They are the 256 pin boxes of the kit's bit-line driver
  cell in each of the partitions' 16 SRAMs, whose edges lie at odd
  nanometres in the kit's own layout (`scripts/sram_pin_grid.py`,
  runs/R3-closure-run.rst).

## Known issues

These break a rule of the kit or a limit of the project that the sign-off
command does not check, so they are listed here and not in
signoff/pending.

| Name | Figure | State |
|---|---|---|
| `laredo_ubp:drc:rule/TM2.bR` | TopMetal2 straps 16 um wide and 4 um apart over the die, where the kit's recommended rule asks for 5 um beside a line wider than 5 um over more than 50 um: 60 places on R5's grid, drawn again from its script (runs/R7-topmetal2-spacing.rst) | Open in release 1.0, the layout of record, and in R5. The flow draws the straps 6 um apart since commit da82e97, and R7's block has 0 places (`make tm2-space`). Sign-off's DRC deck leaves the rule out, and the kit's own table for it reports nothing on such straps in KLayout 0.30.8 (floorplan chapter, "Block power grid") |

## Using the repository

The test command, which CI runs:

    make ci

It runs the model tests, `signoff run --only lock,design,bench,coverage,mutants`
on both levels, the power-up bench on the RTL and on its bad copy
(`make sim-powerup sim-powerup-bad`), the partition flow through placement with its checks and
early sign-off, the floorplan check (including a doctored case that must
fail), and the top's synthesis on the placed partition's abstract with early
sign-off. A fresh clone of commit a944b54 ran it through `.ci/run` in 13
minutes 14 seconds, beside run R7.

    make signoff

rebuilds both levels from the checkout to GDS and their hand-off views, runs
`signoff run` whole on the partition beside the block's flow and then on the
block, both with `--record`, and then the project's own checks on the final
netlists (`SIGNOFF_SCRIPTS` in the Makefile: netlist simulations, the
power-up bench on the RTL, flat timing, UPF, IR budget and maps, view
read-back, SRAM model, routed floorplan checks, SRAM read-data loads, the
TopMetal2 space rule, cell census and power by group, and the mutant
stand-ins). Since `make mutant-assert` fails as a listed
miss, `make signoff` ends with `make signoff: failed: mutant-assert` even
when every other step passes. It stays out of CI. Run R2 took
about four hours on 15 cores, of which about two and a half were one file
of the kit's extra DRC rules in the block's sign-off; run R3 took 3 hours
15 minutes, run R6 1 hour 54 minutes and run R7 2 hours 4 minutes. `make part-signoff-release` and `make top-signoff-release` then apply the release bars to the same layouts; each
must start after its level's recorded run. Other targets:

| Target | What it does |
|---|---|
| `make part-place`, `make part-cts`, `make part-finish` | Partition flow by stage (OpenROAD-flow-scripts, build/flow) |
| `make part-views` | Partition hand-off views: LEF, Liberty and SPEF a corner (each corner in its own session), netlist, SDC of each mode; the GDS is `6_final.gds` |
| `make part-clock-report-routed` | Insertion, spread and SRAM-to-capture skew of the routed partition tree |
| `make top-place`, `make top-cts`, `make top-finish` | Block flow by stage (build/flow_top) |
| `make top-eco` | ECO on the routed block from its sign-off extraction, routed again and finished as flow variant eco |
| `make top-views`, `make top-signoff` | Block hand-off views, and the block's whole sign-off run |
| `make sims` | Scan shift through all 11 chains, four-state reset, array off and memory BIST on the final netlists, each with a bad input that must fail |
| `make sim-powerup`, `make sim-powerup-bad` | STATUS read back to back through 48 power-ups after `rst_n` on the RTL, and on a copy of the RTL whose `u_bcast.tag_valid_q` resets to ones, which must fail (verification chapter, "Power-up bench") |
| `make tm2-space`, `make tm2-space-bad` | The kit's recommended rule TM2.bR, which sign-off's DRC deck leaves out, on the block's GDS, and two straps 4 um apart that must fail |
| `make flat-timing`, `make flat-timing-bad` | Both levels flat in OpenSTA: insertion, spread, partition and SRAM clock budgets, slack per mode and corner; and its doctored input |
| `make part-check-floorplan`, `make part-check-route`, `make top-check-floorplan`, `make top-check-route` | Floorplan and scan targets of the placed and routed levels |
| `make upf-check`, `make upf-check-bad` | The UPF against the final block netlist and database, and a UPF with one clamp left out |
| `make ir-budget`, `make ir-budget-bad`, `make ir-maps` | Both levels' static drop scaled to 1.25 times the peak power and added, a doctored case, and the maps in runs/ |
| `make views-check`, `make views-check-bad`, `make views-compare` | Every hand-off view read back by the tool that uses it, three broken views, and the partition's Liberty against flat timing at its ports |
| `make sram-read-load`, `make sram-read-load-bad` | Every SRAM read-data net of the top within 80% of its limit on the sign-off extraction of the routed base (before the ECO), and a lowered limit that must fail |
| `make sram-model-check`, `make sram-model-check-bad` | The project's SRAM model against the kit's on random traffic, and a planted difference |
| `make census`, `make power-groups`, `make power-groups-bad` | Placed cells of both levels by class and by the step that inserted them, and power by group at the peak window from each level's sign-off run, held to sign-off's totals, with a doctored case |
| `make mutant-proof`, `make mutant-proof-bad`, `make mutant-assert` | The project's stand-ins for two block mutants that sign-off leaves open (run M1); `mutant-assert` fails, as a listed miss |
| `make top-part-gds` | The partition's GDS for the block's merge, without its copies of the kit's cells (run D1) |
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
| Netlist | `ubp_part.v` (with antenna diodes) | `laredo_ubp.v` (with antenna diodes) |
| SPEF | `ubp_part_{slow,typ,fast}.spef` | `laredo_ubp_{slow,typ,fast}.spef` (sign-off extraction) |
| SDC | `ubp_part_func.sdc`, `ubp_part_shift.sdc` | `6_final.sdc`; constraints/ by mode |
| UPF | | upf/laredo_ubp.upf |
| IR maps | build/signoff/ubp_part/ir, runs/ir_part_vdd_bp.png | build/signoff/laredo_ubp/ir, runs/ir_top_vdd.png, runs/ir_top_vdd_bp.png |

## RTL freeze

The RTL is frozen (doc/specification.rst, "RTL freeze"). An RTL change now
needs a reason from a sign-off report, a review or a failing test.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | Specification, interface, partition and top chapters, floorplan, model, verification, design review |
| rtl/ | SystemVerilog: common wrappers, partition, top |
| tb/ | Self-checking testbench of the block |
| sim/ | Netlist simulations (scan shift, four-state reset, array off, memory BIST) and the power-up bench on the RTL |
| model/, scripts/ | Bit-exact reference model, case generator, floorplan check, flat timing |
| constraints/, flow/, upf/ | SDC by level and mode, flow scripts by level, UPF |
| signoff/ | Sign-off configuration, the specification's locked limits and the pending list |
| runs/ | Run table, records, sign-off figures and layout pictures |
| tests/ | Model tests, generated cases, the doctored inputs of the floorplan, IR and UPF checks |
