Run P6: the placed partition
============================

Note that the netlist of this run lacks the back end of the lanes: two nets
of ``ubp_part`` were read as undriven by synthesis, which run P7 describes
and corrects. Its cell count and slack are not those of the design.

The committed RTL (a revision of ``ubp_vacc`` after run P5) through
placement on the outline of run P5, then the partition's checks, the early
sign-off and the abstract. Commands, each from the project's root:
``make part-place``, ``make part-check-place``, ``make
part-check-floorplan``, ``signoff run signoff/ubp_part.toml --early
build/flow/results/ihp-sg13g2/ubp_part/base/3_place.odb --out
build/signoff/ubp_part.early``, ``make part-abstract`` and ``make
part-image``. Six threads.

.. image:: part_place.png

The picture shows the trace banks (north) and voxel banks (south) with
their Metal5 straps, the cells in the band between them and in the port
gap, and the pins at the top of the gap. Metal1 and TopMetal1 are hidden.

The flow's and the checks' own lines::

   clock gates inferred: 41
   scan: chain 0 holds 1806 flops, last u_trace0.rdata_q\[3\]$_DFFE_PP_
   check: utilization 52.9% (1001985 um2 of 1893980 um2)
   check: mode func passed
   worst slack max 0.336
   worst slack min -0.675
   FLOORPLAN CHECK PASS
   PASS  constrained  19 of 19 items passed, 12 s
   PASS  exceptions   3 of 3 items passed, 12 s
   PASS  sdc          20 of 20 items passed, 12 s
   SIGNOFF PARTIAL ubp_part (not signed off): 4 passed; not applicable: placement; ...

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (placed, ideal clocks)
     - ``func``
     - ``shift``
   * - WNS, slow corner
     - +0.336 ns
     - +16.534 ns
   * - TNS, slow corner
     - 0
     - 0
   * - Worst hold, fast corner, before hold repair
     - -0.675 ns
     - -0.675 ns

The worst setup path runs from ``u_bcrx.read_ptr_q[0]`` through the
broadcast queue's read multiplexer into ``u_setup.offset[42]``. The hold
misses (214 endpoints in func) are all at SRAM inputs and are left to the repair after the
clock tree.

The first early sign-off of this placement failed its ``sdc`` check on every
port (``no [[timing.port]] gives input_ns``), because the specification's
limits for the partition give no port budget. The budgets of the partition
constraints, 50% of the period on each side, and the block's driver and
load now stand in ``signoff/ubp_part.toml``, and the second run passed
``sdc``. The verdict PARTIAL is the best that an early run gives. It notes
that the design's ``flow.sdc`` names the shift constraints, which the main
mode does not list.

Wall time of each stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Synthesis
     - 0:16
   * - Floorplan, macros, keep-outs, grid
     - 0:18
   * - Global placement without pins, scan stitching
     - 0:06
   * - Pin placement
     - 0:01
   * - Global placement, timing-driven
     - 1:25
   * - Resize
     - 0:34
   * - Detailed placement
     - 0:32
   * - ``make part-check-place`` (three modes)
     - 0:38
   * - Early sign-off
     - 0:12
   * - ``make part-abstract`` (three corners, after placement)
     - 0:09

Checks seen to fail
-------------------

``flow/ubp_part/check_place.tcl`` was run in mode ``func`` on copies of the
placed database of run P3 and of the constraints, each with one fault, and
failed on each. The same check passes on the unchanged copy.

.. list-table::
   :header-rows: 1

   * - Fault
     - The check's line
   * - a false path from a port that does not exist
     - ``FAIL constraints: [WARNING STA-0366] port 'bc_nothing' not found.``
   * - the output budget of ``bist_fail`` left out
     - ``FAIL check_setup found unconstrained or unclocked points``
       (4 unconstrained endpoints)
   * - ``u_voxel1`` turned to R0 and moved 10 um north
     - ``FAIL u_voxel1.u_macro is oriented R0, planned MX`` and
       ``is not on the south edge of the core``, and rows in its keep-out
   * - one cell's ``VDD`` pin disconnected
     - ``FAIL _27973_/VDD is not on VDD_BP``
   * - one flop's scan input disconnected
     - ``FAIL chain 1 breaks after u_voxel0.read_issued_q$_DFF_PN0_``

Not checked
-----------

The run is not routed, so it has no overflow, DRC or antenna figure, and the
clock tree, extracted timing, the drop on the grid and LVS are not run. The
abstract's Liberty views come from the placed database before the clock
tree: the clock pin carries the load of every sink (0.97 pF) and a clock
tree delay of about 14 ns at the slow corner, which is not meaningful.
