# laredo-ubp

laredo-ubp is the universal back-projection engine of a photoacoustic
tomography reconstruction chip, in IHP SG13G2 at 117.5 MHz. It takes raw
detector traces on a 64-bit AXI4-Stream, forms each channel's back-projection
term, broadcasts it to four identical hardened partitions (`ubp_part`, on the
switched rail VDD_BP) that each accumulate a brick of 2,048 voxels, and sends
the finished bricks out on a 32-bit AXI4-Stream. Detector positions and brick
weights are written over AHB-Lite. The block `laredo_ubp` (on VDD) holds the
partitions, 20 SRAM macros, the power sequencer and the memory BIST.

![Placed block, run T3](runs/top_place.png)

The design is **not signed off**. Both levels are placed at 8.51 ns; the clock
trees, routing, GDS and the sign-off checks after placement have not been run
yet. The table below gives each target with the best measured figure and the
run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, setup | 8.51 ns, WNS >= 0 | partition +0.436 ns, block +0.38 ns, placed with ideal clocks (target at placement: -0.43 ns) | P7, T4 |
| Hold, fast corner | >= 0 | not measured after a clock tree; placed partition -0.665 ns before hold repair | P7 |
| Throughput, sustained workload | >= 80% of peak | 99.13% (32 channels, pole and rim included, one lane a partition) | bench `test=workload` |
| Partition cells | about 18,000 (ceiling 36,000) | 18,312 with 4 macros, 17,208 without ABC buffers, `LANES` = 1 | P7 |
| Top cells | about 14,000 (ceiling 28,000) | 16,273 with 4 macros and 4 partitions, about 15,200 without ABC buffers | T4 |
| Outline | 1.5:1, partitions 2 x 2 | 3,776.88 x 2,517.48 um (1.500:1), 30 um channels | T4 |
| Partition utilization | 53% | 51.6% | P7 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | coverage passes; mutants 23 of 30 (open) | CI |
| Clock insertion, skew | <= 5.1 ns, <= 0.8 ns | not run (no clock tree yet) | |
| Static IR drop | <= 2% (0.5% partition, 1.1% top) | not run | |
| Array-off and BIST simulations of the final netlist | pass | not run (no final netlist yet) | |
| `signoff run` at both levels | SIGNOFF PASS | bench, coverage, mutants and early checks only | CI |

## Using the repository

The test command, which CI runs:

    make ci

It runs the model tests, `signoff run --only lock,design,bench` on both levels,
the partition flow through placement with its checks and early sign-off, the
floorplan check (including a doctored case that must fail), and the top's
synthesis with early sign-off. Other targets:

| Target | What it does |
|---|---|
| `make part-place`, `make part-place-repair` | Partition flow through placement (OpenROAD-flow-scripts, build/flow) |
| `make part-abstract` | Partition LEF and Liberty views, one corner a session |
| `make top-place`, `make top-place-repair` | Block flow through placement (build/flow_top) |
| `make part-check-floorplan`, `make top-check-floorplan` | Floorplan and scan targets of the placed levels |
| `python3 scripts/gen_cases.py` | Regenerates the testbench's expected data in tests/cases |

Tools needed: the `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator,
KLayout and the IHP SG13G2 kit (`$PDK_ROOT`), Python 3 with NumPy and pytest.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | Specification, interface, partition and top chapters, floorplan, model, verification, design review |
| rtl/ | SystemVerilog: common wrappers, partition, top |
| tb/ | Self-checking testbench of the block |
| model/, scripts/ | Bit-exact reference model, case generator, floorplan check |
| constraints/, flow/, upf/ | SDC by level and mode, flow scripts by level, UPF |
| signoff/ | Sign-off configuration and the specification's locked limits |
| runs/ | Run table and records |
| tests/ | Model tests, generated cases, the doctored floorplan case |

## Status

Open items are listed in doc/verification.rst and runs/. The scan shift
simulation, the four-state simulation after reset, the array-off and BIST
simulations of the final netlist and flat timing are not written yet, since
they need the routed levels.
