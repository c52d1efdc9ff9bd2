Run T12: chains of repair buffers at the top
============================================

T11 missed the block's setup by 0.245 ns on one path of the ingest lane
(runs/T11-block-release-1.1-trial.rst): 41 ``rebuffer*`` cells in a row,
each ``sg13g2_buf_1`` or ``_2`` driving one pin, between an ``xor2`` and an
``xnor2`` that stand 22 um apart. T12 finds where the chains come from,
removes them in the flow, and runs the top again to global route on run
P22's partition views (``make top-grt PART_VIEWS=<P22's results>
TOP_THREADS=7``) to judge the change there.

Where the chains come from
--------------------------

The instance names of T11's databases date each cell: the 236
``rebuffer*`` cells of the tree stage are numbered 17,217 to 17,452, after
the balance cells and before the 600 hold cells, so the setup repair after
the tree made them. All 43 cells of the failing chain were in
``4_cts.odb``. The repair reported a worst slack of -0.109 ns when it
ended; after the hold repair and legalization the tree stage ended at
-1.15 ns, with the chain's path as the worst.

A probe on T11's ``4_cts.odb`` (flow estimate, slow corner, the flow's
constraints) read the chain's path at -1.160 ns. Removing every chain of
three or more such buffers (10 chains, 159 cells, the longest 41) took the
path to +4.211 ns and the worst slack of the design to -0.08 ns, at a
scan input of a partition. The chains stand on branches with about 4 ns of
slack, which the repair lengthened cell by cell until the branch became
the worst path. The partition's P22 database has 14 ``rebuffer*`` cells
and no chain, so only the top changes.

What the flow now does
----------------------

``flow/common/rebuffer_chains.tcl`` finds each run of at least three
``rebuffer*`` buffers in which each drives exactly one pin, of the next
buffer, and removes the buffers between the run's first and last with
``remove_buffers``, named one by one (with an empty argument that command
strips every buffer, the clock tree too). The top calls it after each of
two setup rounds after the tree (``post_cts.tcl``), after the flow's
repair at global route (``antennas.tcl``, with an incremental global
route of the changed nets) and after the ECO's setup repair
(``eco.tcl``).

The first version removed whole chains. In T12's first run, removing them
after global route left an ``xnor2_1`` driving the last buffer's load of
0.346 pF, with a 4.4 ns edge, and the worst slack fell to -3.84 ns. The
last buffer of a chain drives the chain's real load, so it stays, and so
does the first, which keeps the driver's load as the repair left it. On
T11's ``5_1_grt.odb`` that version took the worst estimated slack from
-1.08 to -0.19 ns (12 chains, 147 cells removed, the longest chain 41).

Run
---

T12 ran twice from the tree stage on P22's views, at commits 4b65f1d
(whole chains removed) and 6a00631 (the ends kept). The tree and its
balance are the same in both: 574 leaf buffers sized to ``sg13g2_buf_4``,
464 balance delay cells. Worst slack of the slow corner, on the flow's
estimates, from the flow's log::

   step                                   4b65f1d        6a00631
   after the tree, before repair          -1.18          -1.18
   setup repair 1, chains removed         113 cells      93 cells (10 chains, longest 34)
   after round 1                          -0.46          -0.46
   setup repair 2, chains removed         10 cells       8 cells (1 chain of 10)
   after hold repair, end of tree stage   -0.45          -0.45
   global route repair ended at           -0.168         -0.298
   chains removed after global route      80 cells       69 cells (6 chains, longest 35)
   end of global route                    -3.84          -0.48
   hold, end of global route              +0.09          +0.09

In T11 the tree stage had ended at -1.15 ns and global route at -1.81 ns,
both on the chain's path. In the second T12 run the worst path after
global route is an ingest lane's product, a 7.8 ns path of the
multiplier's adder tree with no chain on it
(``u_ingest.g_lane[2].u_term.product_q[25]``). The log does not show
whether removing the 69 cells cost part of the 0.18 ns between the end of
the repair and the end of the stage: the antenna repair put 91 jumpers and
118 diodes in between, and the flow's hold repair 104 cells. T11's chain
path read -1.81 ns at global route and -0.245 ns at sign-off after the
ECO.

A third run from the tree stage's database of the second (commit 7a1d78d)
repairs on the global route in the project's own hook
(``post_grt.tcl``) instead of the flow's step, and the antenna repair
follows it: the release run of 1.1 had stopped twice there (GRT-0232 on
one-track overflows in the flow's incremental route, then EST-0104 in
``repair_design`` after the flow's antenna repair; runs/R4-release-1.1.rst).
Its log::

   rebuffer chains: 6 chains of 3 or more rebuffer* buffers, longest 35, 69 buffers between their ends removed
   global route: 0 overflowed cells after repair_design
   global route: 0 overflowed cells after repair_timing
   worst slack max -0.34
   worst slack min 0.10

``make top-check-floorplan`` on T12's placed top (the same placement in
all three runs)::

   check aspect_ratio: PASS die 3737.52 x 2491.02 um, 1.500:1
   check channels: PASS 30.00 um, 30.00 um
   check supply_taps: PASS 15 taps of VDD, VDD_BP, VSS
   check scan_chains: PASS 3 chains (8: 1477, 9: 1478, 10: 96), 3051 scan flops
   FLOORPLAN CHECK PASS

Not run on T12: detailed routing, the ECO and sign-off. The next block is
built by the release run.
