Run R5: both levels laid out again with the register crossing fix
=================================================================

R5 is ``make signoff`` in a fresh clone of commit 0e4e01f, with ``build/``
linked to a new, empty folder under /var/cache, at the thread counts that
the Makefile fixes (8 for the partition's flow, 7 for the block's, ``-j 6``
for each level's whole sign-off run). The commit holds the register
crossing fix of run C1 (``u_core_sync`` without a reset, in ``ubp_ahb``),
so the block's layout had to be made again. The partition's RTL and flow
inputs are those of run R4.

The block's sign-off failed in start 1 on the clock-pin slew of six flops.
The ECO got a step for it (commit 1a40d75), which was pulled into the same
clone; start 2 ran the block's ECO, views and whole sign-off again on start
1's routed base (``make top-views``, then ``make top-signoff-run``),
without rebuilding anything before the ECO, and then every target of
``SIGNOFF_SCRIPTS``. Then the release bars were applied to both levels
(``make part-signoff-release RELEASE_JOBS=4`` after start 1's recorded
partition run, ``make top-signoff-release RELEASE_JOBS=8`` after start 2's
recorded block run).

Partition
---------

The partition was built from the empty build in start 1 and is the same
layout as R4's, with equal figures: 390,530 um2 of cells, 25.594 mW,
setup +0.237 ns, hold +0.051 ns, 18,308 synthesized cells. Its whole
sign-off run (recorded) and its release run gave::

   SIGNOFF PASS ubp_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ubp_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

The recorded run's DRC took 1,139 s and its mutant check 1,042 s; the
release run's 530 s and 962 s.

Block, start 1
--------------

The block's flow ran from synthesis (16,101 cells, against 16,186 before
the fix) to the ECO in one go, with no stop at global route. The ECO read
the sign-off extraction at setup +0.248 ns and hold -0.126 ns before its
repair, inserted 3 buffers for slew and fanout and 73 hold cells, and found
no rebuffer chain and no driver over its slew limit. Sign-off's lines::

   FAIL  clocks       21 of 24 items passed, 380 s
         fail slew/func/typ_1p20V_25C: 164.28 ps (at most 150), u_ingest.win_buf_q$_DFFE_PP_/CLK; 6 of 3051 pins over
   PASS  slack        60 of 60 items passed
   PASS  electrical   28 of 28 items passed
   OPEN  mutants      1 of 2 items passed, 1204 s
   PASS  drc          3 of 3 items passed, 1462 s
   SIGNOFF FAIL laredo_ubp (not signed off): 28 passed; failed: clocks; open: mutants; not applicable: frozen, rebuilt, faults, record

The six flops (``u_ingest.win_buf_q``, ``win_index_q[2,3,5]`` and
``win_shift_q[2,3]``) sit at x = 1,255 to 1,397 um and hang on the leaf
``clknet_4_10_0__12514_``, whose ``sg13g2_buf_8`` the tree builder left at
x = 680 um, about 600 um away. Their edges were 226 ps at slow and 133 ps
at fast. The leaf beside it (``clknet_4_11_0__12514_``, six more window
flops) and ``clk_leaf_drive_97`` (two) were at 178 to 190 ps at slow, under
the limit at typical. These flops were the earliest sinks of the block
(3.07 to 3.10 ns at slow against 3.66 ns for the latest).

Fix
---

The ECO gives every flop whose clock pin is over 0.165 ns at slow on the
sign-off extraction a ``sg13g2_buf_8`` at the centre of those flops, one a
leaf net. The slow edges were 1.38 times the typical ones, so 0.165 ns at
slow keeps the typical edge near 120 ps, 20% inside the limit. Clock gates
are left out: 19 ``sg13g2_slgcp_1`` on the trunks have clock edges of up to
0.32 ns at slow, which sign-off's clock check does not count.

Block, start 2
--------------

The ECO's lines::

   eco: before repair
   worst slack max 0.248
   worst slack min -0.126
   eco: clock leaf clknet_4_10_0__12514_, 6 flops over 0.165 ns, sg13g2_buf_8 inserted at (1312.2, 1304.7)
   eco: clock leaf clknet_4_11_0__12514_, 6 flops over 0.165 ns, sg13g2_buf_8 inserted at (1286.0, 1323.6)
   eco: clock leaf clk_leaf_drive_97_net16114, 2 flops over 0.165 ns, sg13g2_buf_8 inserted at (1239.8, 1336.2)
   eco: 3 clock leaf buffers inserted
   eco: 0 slew buffers inserted
   eco: 80 cells changed, 155 nets to route again
   eco: after repair, before extraction
   worst slack max -0.993
   worst slack min 0.068

The estimate after the repair (-0.993 ns) times the changed nets without
their extraction and was the same in start 1, where sign-off then read
+0.399 ns. The path behind it was not read. The block's whole sign-off run
(recorded)::

   PASS  slack        60 of 60 items passed, 137 s
   PASS  electrical   28 of 28 items passed, 137 s
   PASS  clocks       24 of 24 items passed, 311 s
   PASS  lvs          11 of 11 items passed, 541 s
   PASS  ir           3 of 3 items passed, 561 s
   PASS  gatesim      24 of 24 items passed, 640 s
   OPEN  mutants      1 of 2 items passed, 1140 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1426 s
   SIGNOFF OPEN laredo_ubp (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (block sign-off; start 1 as its figures line printed them)
     - R4
     - R5 start 1
     - R5 start 2
   * - Verdict
     - FAIL: electrical; open: mutants
     - FAIL: clocks; open: mutants
     - OPEN: mutants
   * - Setup, slow (ns)
     - +0.371
     - +0.399
     - +0.399
   * - Hold, fast (ns)
     - +0.080
     - +0.080
     - +0.081
   * - Worst flop clock-pin slew, typical (ps)
     - 121
     - 164.3
     - 109.7
   * - Power at the peak window (mW)
     - 120.15
     - 120.87
     - 120.88
   * - Top cell area (um2)
     - 411,925
     - 4.1116e+05
     - 411,227
   * - Wire (um)
     - 2,243,294
     - 2.2386e+06
     - 2,238,660
   * - DRC time (s)
     - 2,600
     - 1,462
     - 1,426

The clock pins of two SRAMs are over 150 ps at typical in start 2 as in
start 1: ``u_stage1.u_macro/A_CLK`` 158 ps and ``u_wgt.u_macro/A_CLK``
153 ps, each driven by its ``clk_sram_drive`` buffer behind a delay cell
that sets the SRAM's clock lead. Sign-off's clock check does not count
macro clock pins, and these were not changed. Whether R4 had the same was
not read.

runs/signoff.csv holds the figures of the partition's recorded run (equal
to R4's) and of start 2's recorded block run.

Project scripts
---------------

Start 2 then ran every target of ``SIGNOFF_SCRIPTS`` on the final
netlists::

   netlist simulations passed
   check func/slow insertion: PASS 3.840 ns, at most 5.1 ns, u_bcast.origin_q[154]$_DFFE_PP_/CLK
   check func/slow spread: PASS 0.732 ns, at most 0.8 ns
   check func/slow sram_balance: PASS 0.286 ns, at most 0.3 ns
   check func/slow setup: PASS 0.261 ns, at least 0.0 ns, TNS 0.000 ns
   check func/fast hold: PASS 0.052 ns, at least 0.0 ns, TNS 0.000 ns
   FLAT TIMING PASS
   flat timing fails on build/flat/final/bad/top_bad.spef as expected
   UPF CHECK PASS
   UPF check fails on tests/cases/upf_bad/laredo_ubp.upf as expected
   VDD     sum     2.600   0.217  limit 24.0 mV: PASS
   VDD_BP  sum     4.422   0.368  limit 24.0 mV: PASS
   VSS     sum     5.118   0.426  limit 24.0 mV: PASS
   IR BUDGET PASS
   VIEWS CHECK part PASS
   VIEWS CHECK top PASS
   sram read load: PASS, 256 A_DOUT pins, 0 over 51.2 fF (80% of 64.0), worst u_stage1.u_macro/A_DOUT[61] 9.9 fF (15.5% of the limit)
   sram-read-load-bad: the check failed on a 4 fF limit, as it must
   FLOORPLAN CHECK PASS
   census classes: block: 108370 placed cells, 0 in class other
   POWER GROUPS PASS laredo_ubp
   mutant proof: PASS, the proof fails on the bad mutant as it must
   mutant assert: FAIL, mutant 22 passed the assertion in every run (12 of 12 runs passed)
   scripts: failed: mutant-assert

Every doctored input failed as it must. ``mutant-assert`` is the listed
miss of the block's mutant row. The first census put the three new clock
buffers in class ``other``; the census now counts them as clock network
(commit c94ff58), and ``make census``, ``make power-groups`` and ``make
power-groups-bad`` ran again from that commit on the same build, with 0
cells in class ``other``. The flat spread is 0.732 ns, against 0.691 ns
in R4; its latest sink is ``u_bcast.origin_q[154]`` at 3.840 ns. Where
the earliest sink lies was not read.

Census and power by group of the block (4 partitions and the top):

.. list-table::
   :header-rows: 1

   * - Figure
     - R4
     - R5
   * - Placed cells, partition / top / block
     - 21,328 / 23,258 / 108,570
     - 21,328 / 23,058 / 108,370
   * - Tie cells, top
     - 493
     - 477
   * - Hold delay cells, top
     - 728
     - 825 (621 at the clock tree, 131 at global route, 73 in the ECO)
   * - Placement repair buffers, top
     - 4,452
     - 4,181
   * - Power: clock network, registers, logic, SRAM, leakage (mW)
     - 28.16, 45.82, 20.74, 25.39, 0.03
     - 28.87, 45.83, 20.75, 25.39, 0.03

Release bars
------------

Both release runs ran on R5's final layouts, after each level's recorded
run, and compared their figures with runs/signoff.csv::

   SIGNOFF PASS ubp_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 552 s
   FAIL  mutants      1 of 2 items passed, 734 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL laredo_ubp (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The release bars turn the open mutant row into a failure, as in release
1.0's run R2. Not run in R5: a chip-level connection to the supply taps
or a route over the block.
