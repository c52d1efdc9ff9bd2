Run R7: the block's TopMetal2 straps 6 um apart
===============================================

Cause
-----

The block's TopMetal2 supply straps were 16 um wide and 4 um apart, in
groups of three over the whole die width, and the gaps cut around the tap
stubs left 4 um as well. The kit's recommended rule TM2.bR asks for 5 um
beside a TopMetal2 line wider than 5 um over a parallel run of more than
50 um. Sign-off's DRC deck (the kit's ``sg13g2_maximal.drc``) does not
hold the rule, and the kit's own table for it (``run_drc.py
--table=topmetal2``, rule deck ``5_25_topmetal2.drc``) reported nothing on
a GDS of two 16 um straps 4 um apart over 200 um. That table takes the
pairs as a two-layer separation with shielding on, and in KLayout 0.30.8
the wide copy of a strap shields the strap's own edge. The same separation
with shielding off, in ``scripts/check_tm2_space.py``, finds the pair.

Before the fix, the TopMetal2 of the block's grid was drawn again from the
grid script of the previous commit (``flow/laredo_ubp/pdn.tcl`` of
4f2c00a) on R7's ``2_3_floorplan_tapcell.odb``, dumped to a GDS by a
one-off script outside the repository, and checked::

   tm2 space: 85 polygons wider than 5 um; places with less than 5 um beside them over more than 50 um: 60
     TM2.bR at (1868.76, 51.02), 3737.52 x 4.00 um
     TM2.bR at (1868.76, 71.02), 3737.52 x 4.00 um
     TM2.bR at (1868.76, 151.02), 3737.52 x 4.00 um
   tm2 space: FAIL

The same dump of the new script gave 0 places. The die, the taps and
every other input were those of R5, so R5's block has the same 60 places.
Release 1.0's grid was drawn by the same script on a die 26.46 um taller
and was not checked.

Fix
---

Commit da82e97 keeps the straps at 16 um and sets their spacing to 6 um
(a step of 22 um), and the gaps around the stubs leave 6 um too. The taps
keep their x, and the northmost strap still ends 2 um inside the north
edge, so the sign-off's ``power.sources`` stay on the taps. ``make
tm2-space`` runs the check on the block's GDS in ``make signoff``, and
``make tm2-space-bad`` shows that it fails on the 4 um pair and passes a
6 um pair beside it.

The run
-------

R7 is ``make signoff`` as one command in a fresh clone of commit 6036672,
with ``build/`` linked to a new, empty folder under /var/cache, at the
thread counts that the Makefile fixes. CI ran beside it for 13 minutes. It
took 2 hours 4 minutes and ended with ``make signoff: failed:
mutant-assert``, the listed miss. The partition's inputs are R5's, and its
figures are R5's. As far as the logs and figures show, the block was
placed and routed as in R5: the ECO printed R5's lines again, three clock
leaf buffers at the same places and 80 cells changed, and the census and
the power by group equal R5's. The databases were not compared with R5's,
which this machine does not hold. The figures that moved are those that
the extraction beside the straps and the grid itself reach::

   SIGNOFF PASS ubp_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  ir           3 of 3 items passed, 515 s
   OPEN  mutants      1 of 2 items passed, 1112 s
   PASS  drc          3 of 3 items passed, 1332 s
   SIGNOFF OPEN laredo_ubp (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   tm2 space: 85 polygons wider than 5 um; places with less than 5 um beside them over more than 50 um: 0
   tm2 space: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - R5
     - R7
   * - TM2.bR places (``make tm2-space``)
     - 60 (grid drawn again)
     - 0
   * - Block setup / hold (sign-off)
     - +0.399 / +0.081 ns
     - +0.398 / +0.081 ns
   * - Flat insertion / spread, slow
     - 3.840 / 0.732 ns
     - 3.841 / 0.733 ns
   * - Flat setup / hold
     - +0.261 / +0.052 ns
     - +0.261 / +0.052 ns
   * - Block static drop, sign-off: VDD / VDD_BP / VSS
     - worst 0.242% (VSS)
     - 0.173% / 0.182% / 0.239%
   * - Both levels added at 1.25 times the peak power (``make ir-budget``): VDD / VDD_BP / VSS
     - 0.217% / 0.368% / 0.426%
     - 0.216% / 0.346% / 0.423%
   * - Power at the peak window, block
     - 120.88 mW
     - 120.88 mW
   * - Placed cells, block (``make census``)
     - 108,370
     - 108,370
   * - Worst SRAM read-data load, top
     - 9.9 fF
     - 10.0 fF

The recorded runs wrote the two changed slacks into runs/signoff.csv
(block setup 0.398358 ns, hold 0.080513 ns).

Project checks
--------------

Every target of ``SIGNOFF_SCRIPTS`` passed and every bad input failed as
it must, except ``mutant-assert``, the listed miss of the block's mutant
row. This run was the first with ``make sim-powerup`` and ``make
sim-powerup-bad`` (commit 6036672) in it::

   [85061.63 ns] SIM PASS
   the power-up bench fails on the copy with tag_valid_q reset to ones, as it must
   mutant proof: PASS, the mutant changes no output of ubp_bcast under these rules

Release bars
------------

Both release runs ran on R7's final layouts after the recorded runs
(``make part-signoff-release RELEASE_JOBS=4`` and ``make
top-signoff-release RELEASE_JOBS=8``, side by side), and compared their
figures with the runs/signoff.csv that the recorded runs had written::

   SIGNOFF PASS ubp_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 480 s
   FAIL  mutants      1 of 2 items passed, 623 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL laredo_ubp (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

As in R5, the release bars turn the open mutant row into a failure. The
layout picture runs/top_route.png was drawn again from R7's database.

Not run
-------

No chip-level TopMetal2 connection to the taps was tried. The kit's other
recommended rules were not run on the block, since their tables cover
pads, MIM capacitors and bipolar devices, which the block does not hold.
