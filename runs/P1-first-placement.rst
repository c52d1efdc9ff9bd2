Run P1: first placement of the partition
========================================

The first run of the partition with its real RTL, through placement
(``make part-place``), on the planned outline of 1,873.44 x 1,084.86 um. The
RTL then synthesized to 32,582 cells, 6,555 of them ABC buffers. Placement
was not timing-driven. Six threads, the slow and fast corners, ideal
clocks.

The flow's own lines::

   [INFO RSZ-0042] Inserted 4243 tie sg13g2_tiehi instances.
   [INFO RSZ-0026] Removed 6556 buffers.
   scan: chain 0 holds 1993 flops, last u_setup.square\[137\]$_DFFE_PP_
   scan: chain 1 holds 1994 flops, last u_trace1.rdata_q\[56\]$_DFFE_PP_
   check: FAIL input4256/VDD is not on VDD_BP
   check: utilization 55.1% (1109626 um2 of 2014120 um2)
   worst slack max -3.542

Cause and fix
-------------

The buffers that placement adds at the ports and in ``repair_design`` had
no supply connection, because the flow applies the stored connection rules
only when it builds the grid. ``flow/ubp_part/supplies.tcl`` now runs
``global_connect`` after detailed placement and after the trial repair.

The utilization of 55.1% was above the target of 53%, so the core was made
taller (run P2).

The worst path (-3.54 ns, mode ``flow``) ran from the broadcast queue's
read pointer ``u_bcrx.read_ptr_q`` through the queue's read multiplexer and
chains of ``sg13g2_buf_1`` fanout buffers into ``u_setup.offset``. The
placement stage of the flow does no timing repair, so this figure is before
any sizing. A trial global route of this placement (Metal2 to Metal5, with
the flow's layer adjustments) had no overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - After the fixes (P2)
   * - Core
     - 1,869.60 x 1,077.30 um
     - 1,869.60 x 1,122.66 um
   * - Utilization
     - 55.1%
     - 52.9%
   * - Cells without a supply connection
     - 2,528 (counted as 5,056 supply pins)
     - 0

The run's checks of the chains first failed on two faults of the check
itself (an output port on a chain flop's net, and a Tcl list compared with a
name); both were corrected before run P2. Hold at the fast corner
(-0.669 ns) was not repaired, since the flow repairs hold after the clock
tree.
