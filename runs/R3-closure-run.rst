Run R3: the closure run of record
=================================

R3 is ``make signoff`` as one command from a fresh clone of commit
0d3844f, with ``build/`` linked to a new, empty folder under /var/cache,
at the thread counts that the Makefile fixes (8 for the partition's flow,
7 for the block's, ``-j 6`` for each level's whole sign-off run), on this
machine's 15 cores. It started at 03:48 and ended at 07:03 (3 hours 15
minutes): the partition was at GDS and views at 04:03, its whole sign-off
run ended at 04:18 beside the block's flow, the block's views were written
at 04:51, its whole sign-off run ended at 06:50 (the kit's extra DRC rules
7,111 s of it), and the project's scripts took the last 13 minutes.

Its commit differs from R2's (3192e30) only in the floorplan check
``supply_taps``, the pending rows that R2 settled, and records and
documents. No build input of the layout changed.

Verdicts
--------

The tool's own lines, from the run's log::

   SIGNOFF PASS ubp_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 1599 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 7111 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN laredo_ubp (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   make signoff: no step failed; each level's verdict is the last line of its signoff run

The partition is signed off. The block is open on one row only, its mutant
figure of the whole draw (25 of 30 against 26), which signoff/pending lists
with four attempts and the cause of each survivor. Every other check of the
block passed, ``levels`` included, now that the stale row of R1 and R2 is
gone. The control draw caught 17 of 20 at the block (bar 14) and the
partition 26 of 30 and 19 of 20.

The block's control draw differs from R2's in one mutant (R2 drew
``u_part2.u_setup.index_q``, caught; R3 draws a condition of
``u_regs.origin_x_q``, caught by ``test=regs``), so the survivor of the
voxel bank read enable is numbered 98 here and 97 in R2. The RTL and the
tool (signoff 1.6d) are the same; the cause was not traced.

Project scripts
---------------

make signoff ran every target of ``SIGNOFF_SCRIPTS`` of that commit after
the block's sign-off, on R3's final netlists, and each passed; each
doctored input failed::

   netlist simulations passed
   check func/slow insertion: PASS 3.772 ns, at most 5.1 ns
   check func/slow spread: PASS 0.526 ns, at most 0.8 ns
   check func/slow sram_balance: PASS 0.276 ns, at most 0.3 ns
   check func/slow setup: PASS 0.285 ns, at least 0.0 ns, TNS 0.000 ns
   check func/fast hold: PASS 0.007 ns, at least 0.0 ns, TNS 0.000 ns
   FLAT TIMING PASS
   UPF CHECK PASS
   VDD     sum     5.874   0.489  limit 24.0 mV: PASS
   VDD_BP  sum     5.439   0.453  limit 24.0 mV: PASS
   VSS     sum     6.712   0.559  limit 24.0 mV: PASS
   IR BUDGET PASS
   ir-budget-bad: the doctored case fails as it must
   VIEWS CHECK part PASS
   VIEWS CHECK top PASS
   sram-model-check: PASS
   sram-model-check-bad: the comparison fails on the stuck cell as it must
   FLOORPLAN CHECK PASS
   FLOORPLAN CHECK PASS

``make sram-read-load`` and ``sram-read-load-bad`` came after R3's commit.
They were run from the next commit on R3's build (``TOP_ECO_SPEF`` and
``PART_RESULTS`` pointed at it) and read sign-off's extraction of the
routed base, the ECO's input::

   sram read load: PASS, 256 A_DOUT pins, 0 over 51.2 fF (80% of 64.0), worst u_stage0.u_macro/A_DOUT[60] 13.4 fF (20.9% of the limit)
   sram-read-load-bad: the check failed on a 16 fF limit, as it must

So every SRAM read-data net of the top is within 21% of the macro's limit
before the ECO, which the ECO therefore does not touch.

Repeat of R2
------------

R3 built R2's layout again. Equal checksums (md5) with R2's files:
the partition's ``1_2_yosys.v``, ``3_place.odb``, ``4_cts.odb``,
``5_2_route.odb`` and ``6_final.odb``; the block's ``1_2_yosys.v``,
``3_place.odb``, ``4_cts.odb``, ``5_2_route.odb``, base ``6_final.odb``,
and in the ECO variant ``6_final.odb``, ``6_final.v``, ``6_final.def``,
``laredo_ubp.lef`` and ``laredo_ubp_slow.lib``. The partition's
``5_1_grt.odb`` is 28 bytes shorter than R1's and R2's (which equal each
other) while every later stage is equal; that was not traced. The GDS
files differ, as the files hold the date of writing. The ECO printed the
same lines as in R1 and R2::

   eco: hold18447 (sg13g2_dlygate4sd3_1) moved 83 um by legalization, nets net18439 {u_result.u_fifo.entry_q\[12\]\[17\]}
   eco: 24 cells changed, 48 nets to route again

Every figure that R3 recorded equals R2's, so runs/signoff.csv did not
change. The block's sign-off figures: setup +0.559 ns, hold +0.076 ns,
147.54 mW, IR drop VDD 0.392%, VDD_BP 0.236%, VSS 0.323% (at the workload's
peak window, not scaled); the partition's: setup +0.258 ns, hold
+0.005 ns, 30.71 mW, VDD_BP 0.127%, VSS 0.124%. The cell census of R2
(24,978 placed cells a partition and 26,204 in the top, 126,116 in all,
without fill and antenna diodes) holds for R3, whose databases are equal.
The IR maps of the top in runs/ now come from R3's recorded run; they equal
R2's but for the run's name under the scale. The strict antenna probe of
R2 was not repeated, since the layout is the same.

The SRAM's off-grid pins
------------------------

An uncounted release run of R2's layout had checked inside the partitions
and reported 16,384 ``metal1_pin_Offgrid`` markers. ``$PYTHON_EXE
scripts/sram_pin_grid.py`` reads the kit's layout of
RM_IHPSG13_1P_512x64_c2_bm_bist::

   Metal1 pin (8/2): 11995 shapes, 256 with a vertex off the 5 nm grid
     RM_IHPSG13_1P_BLDRV: 256, first at (423.351, 33.600) um in the macro
   Metal1 (8/0): 854033 shapes, 0 with a vertex off the 5 nm grid
   Metal2 pin (10/2): 370644 shapes, 0 with a vertex off the 5 nm grid
   Metal2 (10/0): 378002 shapes, 0 with a vertex off the 5 nm grid

The off-grid shapes are 0.6 x 0.6 um pin boxes of the kit's bit-line driver
cell, with x edges at odd nanometres. The first marker of that run,
(3,716.69, 2,355.96) um, is the corner of one of them: the box at
(726.209, 33.600) um of ``u_part3.u_voxel1.u_macro`` (partition at
(1,903.44, 1,496.88) FS, macro at (1,087.04, 3.78) FS). The R2 record named
``u_trace1`` for it; ``u_voxel1`` is right. The 16 SRAMs of the partitions
hold 4,096 such boxes, four corners each, which gives the 16,384 markers.
They belong to the kit's layout, which every counted sign-off run treats as
a black box.

Mutants: a fourth attempt
-------------------------

Commit 5efc326 bound a stand-in for the state that the partitions lose
while VDD_BP is off into ``ubp_part`` from the bench
(``tb/ubp_tb_supply_loss.svh``): when ``pwr_en`` rose after ``pwr_good``
had fallen, outside test mode, it forced eight control flops of the
partition until the partition's first clock edge. On the RTL, all twelve
runs passed with unchanged figures; a copy of the sequencer that keeps the
array reset released in the clamp stage failed ``test=power`` with result
beats that no pass expected. Sign-off rejected it:
``signoff run signoff/laredo_ubp.toml --only lock,design,bench,coverage,mutants -j 4``
gave ``FAIL design ... fail bench/inside: 1 places where the bench reaches
inside the design: tb/ubp_tb_supply_loss.svh:56 bind ubp_part``, and its
mutant runs, which flatten the partitions into the mutated netlist, kept
the mutant alive (25 of 30 again). Commit 60bcff9 reverted it.

Antenna figures in the block's LEF
----------------------------------

Commit 09e9731 makes ``make top-views`` add each signal pin's antenna
figures to ``laredo_ubp.lef`` and ``make views-check`` require them. It was
applied to R3's block by running its last step,
``openroad -no_init -python -exit scripts/lef_antenna.py`` on R3's
``6_final.odb`` and LEF, and then ``make views-check views-check-bad`` in
R3's checkout at that commit::

   lef antenna: 223 signal pins, 140 with ANTENNAGATEAREA, 155 with ANTENNADIFFAREA, written to build/flow_top/results/ihp-sg13g2/laredo_ubp/eco/laredo_ubp.lef; with neither: htrans[0]
   check top lef antenna: PASS 223 signal pins, 140 with ANTENNAGATEAREA, 155 with ANTENNADIFFAREA
   VIEWS CHECK part PASS
   VIEWS CHECK top PASS
   views check fails on the truncated LEF, the Liberty view without bc_valid, the missing netlist and the block LEF without antenna figures, as expected

On the LEF as R3 wrote it, the new check reads ``FAIL 223 signal pins, 0
with ANTENNAGATEAREA, 0 with ANTENNADIFFAREA; 140 inputs without
ANTENNAGATEAREA, such as clk; 82 outputs without ANTENNADIFFAREA, such as
hrdata[0]``. The partition's LEF, which the top's flow and sign-off read,
is unchanged, so sign-off's antenna check still notes that it cannot judge
the partitions' inputs for want of ANTENNAGATEAREA.

Release bars
------------

After R3's recorded runs, ``make part-signoff-release RELEASE_JOBS=6`` and
``make top-signoff-release RELEASE_JOBS=8`` ran side by side in R3's
checkout at commit 1b49bc6 (no build input of the layout changed since
0d3844f) on R3's layout. The tool's lines::

   SIGNOFF PASS ubp_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 866 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL laredo_ubp (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

Under the release bars an open row fails, so the block fails on its mutant
figure alone, as R2's release run did.
