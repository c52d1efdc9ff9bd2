Run T4: the placed block with the one-lane partition
====================================================

Run T3 placed the top around the abstract of run P6, whose partition
netlist lacked the lanes' back end (run P7). This run repeats the top's
flow around the abstract of run P7, with the committed RTL. Commands, from
the project's root, eight threads: ``make top-clean``, ``make
top-place-repair top-check-floorplan top-early top-image``.

.. image:: top_place.png

The flow's and the checks' own lines::

   check aspect_ratio: PASS die 3776.88 x 2517.48 um, 1.500:1
   check channels: PASS 30.00 um, 30.00 um
   check scan_chains: PASS 3 chains (8: 1472, 9: 1472, 10: 96), 3040 scan flops
   FLOORPLAN CHECK PASS
   PASS  constrained  26 of 26 items passed, 20 s
   PASS  sdc          33 of 33 items passed, 20 s
   SIGNOFF PARTIAL laredo_ubp (not signed off): 4 passed; not applicable: placement; ...

.. list-table::
   :header-rows: 1

   * - Figure (flow's reports, slow corner, ideal clocks)
     - T3
     - T4
   * - Worst setup slack after detailed placement
     - +0.331 ns
     - +0.39 ns
   * - Worst setup slack after timing repair
     - +0.329 ns
     - +0.38 ns
   * - Synthesized top cells (4 macros and 4 partitions included)
     - 16,273
     - 16,273

The worst hold path before hold repair is the BIST write data into
``u_stage1`` (-0.47 ns), an SRAM input as expected; hold is repaired after
the clock tree, which has not been run. The top's own RTL did not change,
so its cell count is the same.
