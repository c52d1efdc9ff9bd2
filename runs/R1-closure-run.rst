Run R1: make signoff as one command
===================================

R1 is the first run of ``make signoff`` as one command, from a fresh clone
of commit 25e8627 with ``build/`` linked to an empty folder, on this
machine's 15 cores with the thread counts that the Makefile fixes (8 for
the partition's flow, 7 for the block's, ``-j 6`` for each level's whole
sign-off run). It took about four hours: 18 minutes for the partition to
GDS, 50 minutes for the block with its ECO and views, and 2 hours 40
minutes for the block's whole sign-off run, of which 2 hours 35 minutes
were one file of the kit's extra DRC rules (``extra4.drc``, flat, one
thread).

Results
-------

The tool's own lines, from the run's log::

   SIGNOFF PASS ubp_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 1775 s
   FAIL  levels       1 of 2 items passed, 0 s
         fail pending/*: nothing fails under the pending row laredo_ubp:levels: remove the row
   SIGNOFF FAIL laredo_ubp (not signed off): 28 passed; failed: levels; open: mutants; not applicable: frozen, rebuilt, faults, record
   netlist simulations passed
   FLAT TIMING PASS
   UPF CHECK PASS
   IR BUDGET PASS
   VIEWS CHECK part PASS
   VIEWS CHECK top PASS
   sram-model-check: PASS
   FLOORPLAN CHECK PASS
   make signoff: failed: laredo_ubp

The partition is signed off. Its release run (``--release``, after the
recorded run) also ended ``SIGNOFF PASS ubp_part: 30 passed``. The block
passed every check but two. ``mutants`` is the open row of the pending
list (25 of 30). ``levels`` failed only because the row
``laredo_ubp:levels`` in signoff/pending was stale: the partition now
passes its own run, so the level check passes, and a row under which
nothing fails must be removed. Every project script on the final netlists
passed, each with its doctored input failing.

Against the hand-run records
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - P15 / T10 (by hand)
     - R1 (make signoff)
   * - Partition setup / hold, sign-off
     - +0.218 / +0.058 ns
     - +0.258 / +0.005 ns
   * - Partition cells (without fill and diodes), routed utilization
     - 24,932, 54.8%
     - 24,978, 55.0%
   * - Partition hold / wire buffers (``buffer_census.py``)
     - 719 / 120
     - 778 / 118
   * - Block setup / hold, sign-off
     - +0.143 / +0.020 ns
     - +0.559 / +0.076 ns
   * - Block ECO
     - 22 cells, 77 nets routed again
     - 24 cells, 48 nets routed again, no router violation

Cause of the partition's difference: P15 was routed at 4 threads from the
clock tree of run P14 (also 4 threads), while make runs the partition's
flow at 8 threads. The placer's and router's results depend on the thread
count. Run R2, from another fresh clone at the same count, gave the same
database at every stage (equal checksums of ``1_2_yosys.v`` to
``5_1_grt.odb``), so the flow repeats exactly at a fixed count. The
block's setup rose because its partition views are those of R1, whose
port timing differs from P15's. Neither difference was traced further.

Next fixes
----------

- Remove the stale pending row ``laredo_ubp:levels``.
- The VDD_BP and VSS taps still lay behind the VDD strap (pending row
  ``supply_taps``). Run R2 carries the fix.
- The partition's hold slack of +0.005 ns at the fast corner
  (``u_vacc.mem_wdata[118]`` to ``u_voxel1.u_macro/A_DIN[54]``) meets the
  target with almost no margin. It was not worked on.

Not checked in this record: the block's strict antenna probe (run R2 has
it).
