Run R4: the release run of 1.1
==============================

R4 is ``make signoff`` in a fresh clone with ``build/`` linked to a new,
empty folder under /var/cache, at the thread counts that the Makefile fixes
(8 for the partition's flow, 7 for the block's, ``-j 6`` for each level's
whole sign-off run). It did not run as one command from start to end: the
block's flow stopped three times at global route, and each time the fix
was committed, pulled into the same clone, and ``make signoff`` was started
again on the same build folder. The partition's layout was built once, in
the first start; its flow inputs did not change afterwards (the fixes
touch ``flow/laredo_ubp`` and ``flow/common/rebuffer_chains.tcl``, which
only the block's flow reads).

Starts
------

.. list-table::
   :header-rows: 1

   * - Start
     - Commit
     - What happened
   * - 1
     - 6a00631
     - From the empty build. The partition went to GDS, views and its
       whole sign-off run: SIGNOFF PASS. The block's flow stopped in the
       flow's global-route step, in its incremental route after the setup
       and hold repair: ``[ERROR GRT-0232] Routing congestion too high``,
       on overflows of one track in a few spine cells near (2,066, 1,310)
       um, where the full route before the repair had none. Every later
       step that needs the block failed with it; the run was stopped.
   * - 2
     - 3172923
     - The repair at global route moved into the project's hook
       (``post_grt.tcl``), whose incremental routes may end with overflow.
       ``make signoff`` rewrote the partition's views from the same
       database, which made the block's flow start again from synthesis.
       The hook stopped in ``repair_design`` on ``[ERROR EST-0104]
       inconsistent parasitics state``, after the flow's own antenna
       repair. The run was stopped.
   * - 3
     - 7a1d78d
     - The flow's antenna repair at global route is skipped, and the
       hook's follows the repair. Global route ended, but its incremental
       route had left four overflowed spine cells (GRT-0115) and the
       detailed route refused the route (``Global routing failed``). The
       run was stopped.
   * - 4
     - a0c6268
     - The hook routes every net once more after the repair, which must end
       without overflow, before the antenna repair. The block's global
       route, detailed route and finishing stages were cleaned by hand
       (``clean_route clean_finish`` of the flow) so that the hook ran
       again; ``make signoff`` again rewrote the partition's views and the
       block's flow started from synthesis.

Partition
---------

The partition's whole sign-off runs of starts 1 and 3 (recorded, ``-j 6``)
and its release run (``make part-signoff-release RELEASE_JOBS=4``, after
start 3's recorded run) all passed::

   SIGNOFF PASS ubp_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ubp_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures (runs/signoff.csv): 390,531 um2 of cells, 1,884,940 um2 of
die, 25.594 mW at the peak window, setup +0.237 ns, hold +0.051 ns,
1,396,290 um of wire. The release run's DRC took 870 s and its mutant
check 1,163 s, with 26 of 30 caught as in 1.0.

Block, start 4
--------------

Start 4 ran the block's flow from synthesis to views, and the block's
whole sign-off run (recorded, ``-j 6``). At global route the hook's
incremental route again ended with overflow (GRT-0115, twice), and the
full route after the repair ended with none (Metal2 to TopMetal1, 0
overflow in every layer); the worst estimated slack was then -0.46 ns. The
ECO read the sign-off extraction at setup +0.310 ns and hold +0.042 ns
before its repair, inserted 3 buffers for slew and 15 hold cells, and
removed no rebuffer chain. Sign-off's lines::

   FAIL  electrical   25 of 28 items passed, 214 s
         fail slew/func/slow_1p08V_125C: 2 pins over; worst _22769_/B2 2.648 ns (at most 2.507), _22768_/Y 2.647 ns (at most 2.507)
   PASS  slack        60 of 60 items passed, 215 s
   PASS  clocks       24 of 24 items passed, 612 s
   PASS  lvs          11 of 11 items passed, 939 s
   PASS  ir           3 of 3 items passed, 1002 s
   OPEN  mutants      1 of 2 items passed, 1916 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2600 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL laredo_ubp (not signed off): 28 passed; failed: electrical; open: mutants; not applicable: frozen, rebuilt, faults, record

Figures (runs/signoff.csv of the clone): die 3,737.52 x 2,491.02 um
(9.310 mm2), 411,925 um2 of top cells, 120.15 mW at the peak window
(18.6% below 1.0's 147.54 mW), setup +0.371 ns, hold +0.080 ns (fast
corner), clock slew 121 ps at worst, IR drop 0.285%, 2,243,294 um of wire.

The one failing net is ``_04644_``: an ``sg13g2_a221oi_1`` at (2,109.6,
1,266.3) um drives one pin 262 um east; the kit has no larger
``a221oi``, and the ECO's ``repair_design`` left the net. The extra DRC
rules took 2,600 s, against 7,111 s in R3 and 9,300 s in R1, after the
partition GDS without the kit's cells and the fill of all four sizes (run
D1); the 300 minutes that ``patience = 5`` allows leave a margin of about
seven times. The mutant row is the same as in 1.0 and in run M1, with the
same tool limits: the ``tool:`` row was tried again here and stays.

runs/signoff.csv now holds the figures that R4's two recorded runs wrote:
the partition's of release 1.1, and the block's of R4's layout, which
failed its sign-off.

Project scripts
---------------

``make signoff`` then ran every target of ``SIGNOFF_SCRIPTS`` on R4's
final netlists::

   netlist simulations passed
   check func/slow insertion: PASS 3.829 ns, at most 5.1 ns
   check func/slow spread: PASS 0.691 ns, at most 0.8 ns
   check func/slow sram_balance: PASS 0.261 ns, at most 0.3 ns
   check func/slow setup: PASS 0.261 ns, at least 0.0 ns, TNS 0.000 ns
   check func/fast hold: PASS 0.052 ns, at least 0.0 ns, TNS 0.000 ns
   FLAT TIMING PASS
   flat timing fails on build/flat/final/bad/top_bad.spef as expected
   UPF CHECK PASS
   UPF check fails on tests/cases/upf_bad/laredo_ubp.upf as expected
   VDD     sum     2.812   0.234  limit 24.0 mV: PASS
   VDD_BP  sum     4.422   0.368  limit 24.0 mV: PASS
   IR BUDGET PASS
   VIEWS CHECK part PASS
   VIEWS CHECK top PASS
   sram read load: PASS, 256 A_DOUT pins, 0 over 51.2 fF (80% of 64.0), worst u_pos.u_macro/A_DOUT[16] 9.4 fF (14.8% of the limit)
   sram-read-load-bad: the check did not fail on a pin over a 16 fF limit
   FLOORPLAN CHECK PASS
   POWER GROUPS PASS ubp_part
   POWER GROUPS PASS laredo_ubp
   power groups fail on build/census/bad/short.tsv and raised.tsv as expected

``sram-read-load-bad`` failed: its doctored limit of 16 fF was set under
release 1.0's worst read-data net (13.4 fF), and 1.1's worst is 9.4 fF,
so the check passed where it must fail. The doctored limit is now 4 fF
(commit after R4); on R4's extraction the check then fails as it must
(``256 over 3.2 fF``).

Cells by class (``make census`` on R4's databases):

.. list-table::
   :header-rows: 1

   * - Placed cells, fill and diodes apart
     - Release 1.0 (runs B1, R3)
     - R4
   * - Partition / top / block
     - 24,978 / 26,204 / 126,116
     - 21,328 / 23,258 / 108,570
   * - Tie cells, partition / top
     - 3,479 / 2,844
     - 546 / 493
   * - Clock tree, balance, trunk and split cells, partition / top
     - 1,215 / 1,963
     - 1,006 / 1,656
   * - Placement repair buffers (``place*``), partition / top
     - 1,953 / 4,266
     - 1,939 / 4,452
   * - Hold delay cells, partition / top
     - 778 / 639
     - 774 / 728
   * - Setup rebuffering cells (``rebuffer*``), partition / top
     - not counted apart in B1
     - 11 / 299
   * - Inverters, partition / top
     - 2,082 / not counted apart in B1
     - 1,415 / 957

Block power by group at the peak window (``make power-groups``), mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0 (B1)
     - R4
   * - Clock network
     - 56.57
     - 28.16
   * - Registers
     - 44.59
     - 45.82
   * - Combinational
     - 20.95
     - 20.74
   * - SRAM macros
     - 25.39
     - 25.39
   * - Leakage
     - 0.04
     - 0.03
   * - Total
     - 147.54
     - 120.15

The last lines of start 4::

   mutant assert: FAIL, mutant 22 passed the assertion in every run (12 of 12 runs passed)
   make signoff: failed: laredo_ubp sram-read-load-bad mutant-assert

``mutant-assert`` is the listed miss of run M1. Start 4 began at 00:42
and ended at 03:44 UTC (the block's flow to views by about 02:20, its
sign-off run about 50 minutes). The block's release bars were not run: its
recorded run failed.
