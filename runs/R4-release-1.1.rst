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
