Run R2: the release run, with supply tap stubs
==============================================

R2 is ``make signoff`` as one command from a fresh clone of commit
3192e30, with ``build/`` linked to an empty folder and the thread counts of
run R1. It differs from R1 only in the block's power grid: the VDD_BP and
VSS taps now stand on TopMetal2 stubs of their own that reach the north
edge (floorplan chapter, "Block power grid"), and the sign-off's IR
sources sit on the stubs. It is the build of release 1.0.

The partition's databases equal R1's at every stage (equal checksums), and
the block's signal routing does too: the ECO printed the same lines and
sign-off gives the same slack to the picosecond::

   eco: hold18447 (sg13g2_dlygate4sd3_1) moved 83 um by legalization, nets net18439 {u_result.u_fifo.entry_q\[12\]\[17\]}
   eco: 24 cells changed, 48 nets to route again

Sign-off
--------

The tool's own lines from the run's log, which took about four hours like
R1's::

   SIGNOFF PASS ubp_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 1573 s
   PASS  drc          3 of 3 items passed, 7384 s
   FAIL  levels       1 of 2 items passed, 0 s
         fail pending/*: nothing fails under the pending row laredo_ubp:levels: remove the row
   SIGNOFF FAIL laredo_ubp (not signed off): 28 passed; failed: levels; open: mutants; not applicable: frozen, rebuilt, faults, record
   make signoff: failed: laredo_ubp

As in R1, the block fails only on the stale row ``laredo_ubp:levels`` and
stays open on its mutants. The figures that R2 recorded equal those of R1
in runs/signoff.csv, so the file did not change.

The release bars were applied to R2's layout from commit e3ef381, which
removes the stale row and adds the records. Its build inputs equal those of
3192e30. The runs started after R2's recorded runs had ended (one earlier
block release run, started before the record was written, failed on the old
figures and the stale row, and is not counted)::

   SIGNOFF PASS ubp_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 725 s
   SIGNOFF FAIL laredo_ubp (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

Under the release bars an open item fails, so the block's one open row,
its mutant figure, makes it FAIL. Every other check passed, ``record``
and ``levels`` included.

Two release runs of the block are not counted. The first, from R2's own
clone at 3192e30, was started before the block's recorded run had ended
and failed on ``record`` (the figures of an older run) and on the stale
row. The second, from another clone of e3ef381 with the same build folder,
started while that clone's partition release run was still going. It found
no passed partition run for the partitions' GDS under its paths, so it
checked inside them, and its DRC reported 16,384 Metal1 pin off-grid
markers (``metal1_pin_Offgrid``, the first at (3,716.689, 2,355.96) um,
inside ``u_part3.u_voxel1``'s SRAM; this record first named ``u_trace1``, and
runs/R3-closure-run.rst traces the markers). It was stopped. Every counted run
treats the kit's SRAM as a black box, so the off-grid pins of the kit's
SRAM layout are not judged by sign-off. runs/R3-closure-run.rst traces
them to the kit's own layout.

The block's figures, from its sign-off run::

   slack: setup +0.559 ns (slow), hold +0.076 ns (fast), every mode
   clocks: insertion 3.350 ns mean at slow, port registers within 0.144 ns (clk) and 0.159 ns (hclk) of the mean, clock slew 135.1 ps
   ir drop/VDD 0.39158 %, 4.7 mV at clkbuf_5_5_0_clk_top_west_net_regs (802.8, 1190.19)
   ir drop/VDD_BP 0.23558 %, 2.83 mV at u_part0 (951.92, 510.3)
   ir drop/VSS 0.32308 %, 3.88 mV at place14951 (1069.88, 1224.51)
   power total 147.5 mW on the run test=workload, mode func, corner typ_1p20V_25C
   drc 0 violations, lvs 11 of 11, routing 0 router violations

The stubs raise the block's drop against R1 (VDD_BP 0.151%, VSS 0.232%),
since each rail is now fed at five 16 um stubs instead of five points on a
full-width strap. ``make ir-budget`` (1.25 times the peak power, both
levels added) gives VDD 0.489%, VDD_BP 0.453% and VSS 0.559% against 2%.

Project scripts
---------------

While the block's whole sign-off run was in the kit's extra DRC rules, the
project's scripts were run on R2's final netlists with the same make
targets (``make sims flat-timing flat-timing-bad upf-check upf-check-bad
views-check views-check-bad views-compare sram-model-check
sram-model-check-bad part-check-route top-check-route``, then ``make
ir-budget ir-budget-bad ir-maps IR_TOP=build/signoff/laredo_ubp.release``).
Each passed, and each doctored input failed::

   netsim: scan shift: PASS on the netlist
   netsim: four-state reset: PASS on the netlist
   netsim: array off: PASS on the netlist
   netsim: memory BIST: PASS on the netlist
   check func/slow insertion: PASS 3.772 ns, at most 5.1 ns
   check func/slow spread: PASS 0.526 ns, at most 0.8 ns
   check func/slow sram_balance: PASS 0.276 ns, at most 0.3 ns
   check func/slow setup: PASS 0.285 ns, at least 0.0 ns, TNS 0.000 ns
   check func/fast hold: PASS 0.007 ns, at least 0.0 ns, TNS 0.000 ns
   FLAT TIMING PASS
   UPF CHECK PASS
   IR BUDGET PASS
   FLOORPLAN CHECK PASS

The floorplan check of a later commit, with the new ``supply_taps``
check, passes on R2's routed block (``check supply_taps: PASS 15 taps of
VDD, VDD_BP, VSS``) and fails on R1's, whose VDD_BP and VSS taps end
22 and 42 um inside the edge behind the VDD strap.

R2's make signoff then ran the same scripts itself after the block's
sign-off, and each passed again (``netlist simulations passed``, ``FLAT
TIMING PASS``, ``UPF CHECK PASS``, ``IR BUDGET PASS``, ``VIEWS CHECK part
PASS``, ``VIEWS CHECK top PASS``, ``sram-model-check: PASS``, ``FLOORPLAN
CHECK PASS`` twice), each doctored input failing. The only step that make
reported as failed is the block's sign-off run.

Antenna probe
-------------

The stricter antenna deck of the sign-off tool's notes (diodes as the only
protection, ``klayout -b -r``, 30 minutes) lists one net of the block's
GDS, two gates at (2,924.4, 1,048.3) um with a cumulative ratio of 200.68
on Metal2, against the limit of 200. The notes allow up to 220. On the
partition's GDS it lists nothing. The pending row ``antenna_strict`` was
removed with this record.

Cells
-----

``scripts/cell_census.py`` on the final databases, without fill and
antenna diodes (IHP has no tap cells): the partition 24,978 (455 diodes),
the top 26,204 (774 diodes), so 4 x 24,978 + 26,204 = 126,116 placed cells
against the specification's about 86,000. The excess is the partition's
3,479 tie cells (every flop without a reset takes one), its 4,098 buffers
and delay cells (778 for hold) and the top's 8,127 buffers and delay cells.
The top's were not counted by class.

Not checked here: a chip-level connection to the taps, density, and the
typical corner in flat timing.
