Run P7: one lane
================

Runs P1 to P6 placed a netlist in which the back end of the lanes was
missing. In ``ubp_part`` the nets ``step_valid`` and ``value_valid`` were
connected to the lane instances before they were declared, so Yosys read
them as undriven implicit nets inside ``gen_lane``, and every voxel sum was
constant 0 after synthesis. Verilator bound the names to the later
declaration, so the RTL bench passed. The first mutant run showed it (the
bench failed on the synthesized RTL before any mutant was drawn).

With the nets declared first, the flow's synthesis of the partition gave
32,642 cells at two lanes. That is 1.8 times the estimate of 18,000, while
one lane gives 18,312, so ``LANES`` is now 1. The partition then went
through the same flow on the outline of run P5. Commands, from the project's
root, six threads: ``make part-clean``, ``make part-place-repair``, ``make
part-check-place part-abstract part-image part-early`` and ``make
part-check-floorplan``.

.. image:: part_place.png

The flow's and the checks' own lines::

   clock gates inferred: 46
   scan: chain 0 holds 1608 flops, last u_vacc.mem_wdata\[8\]$_DFFE_PP_
   scan: chain 1 holds 1609 flops, last u_trace1.rdata_q\[57\]$_DFFE_PP_
   check: utilization 51.6% (976959 um2 of 1893980 um2)
   check: mode func passed
   worst slack max 0.436
   worst slack min -0.665
   check utilization: PASS 51.6% of the core, target 53%
   FLOORPLAN CHECK PASS
   SIGNOFF PARTIAL ubp_part (not signed off): 4 passed; not applicable: placement; ...

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - P6 (broken netlist, two lanes)
     - Two lanes, synthesis only
     - P7 (one lane)
   * - Synthesized cells, with ABC buffers
     - 18,773
     - 32,642
     - 18,312
   * - Synthesized cells, without ABC buffers
     - 17,628
     - 26,206
     - 17,208
   * - Flops (scan flops after placement)
     - 3,612
     - 4,086
     - 3,217
   * - Utilization (cells, taps and macros over the core)
     - 52.9%
     - not placed
     - 51.6%
   * - WNS, ``func``, slow corner, placed, ideal clocks
     - +0.336 ns
     - not placed
     - +0.436 ns
   * - Worst hold, fast corner, before hold repair
     - -0.675 ns
     - not placed
     - -0.665 ns

The utilization lies 1.4 points under the target of 53%, inside the check's
tolerance of 2 points; the outline was not re-derived for this run. The
testbench passes every run at one lane, with ``FIGURE throughput_pct``
99.13 against the peak of one voxel a cycle a partition.

Not checked here: hold after a clock tree, routing, and everything after
placement.
