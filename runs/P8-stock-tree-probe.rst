Run P8: stock clock tree on the partition (probe)
=================================================

A probe of the next stage, not the designed tree: the stock ORFS clock-tree
step on the placed partition of run P7, with no CTS settings of the
project's own (no trunk or H-tree, no cluster size, no re-sourcing of the SDC
after the tree, so the port budgets are still counted against ideal
clocks). Command, from the project's root, eight threads: ``make -f
$FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/ubp_part/config.mk
WORK_HOME=$PWD/build/flow NUM_CORES=8 cts``. It took under 10 minutes.

The tool's own lines::

   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0037] Total number of delay buffers: 63
   [INFO RSZ-0046] Found 1160 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 480 hold buffers.
   cts final report_worst_slack: worst slack max 0.20
   cts final report_clock_skew: 1.92 source latency u_bcrx.queue_kind_q[15]/CLK, -0.90 target latency

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - P7, placed
     - P8, after the stock tree
   * - Setup WNS
     - +0.436 ns (func)
     - +0.20 ns (flow SDC)
   * - Hold, fast corner
     - -0.665 ns
     - +0.001 ns after 480 hold buffers, nearly all at SRAM data inputs and
       the boundary registers
   * - Largest latency from the clock pin
     - ideal
     - 1.92 ns (plan: at most 3.0 ns)

The stock tree spreads the arrivals by about 1 ns at the reported pair,
against the block's limit of 0.8 ns for all sinks, and the hold buffers
sit mostly on the SRAM inputs, as the plan expected (about 1 ns of hold at
the slow corner). The designed trunk and H-tree, the post-tree SDC and the
clock-pin balance of each SRAM against its capture flops are the next work;
nothing here was routed or extracted.
