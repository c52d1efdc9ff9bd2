Run P3: timing-driven global placement
======================================

The same RTL and outline as run P2, in a separate flow variant
(``make part-place-repair FLOW_VARIANT=td GPL_TIMING_DRIVEN=1``). The scan
chains are stitched after the first global placement, so the timing-driven
placement already sees them. Scan flows on this kit are usually run with
timing-driven placement switched off. Here it ran to the end without a
fault.

The flow's own lines::

   [INFO GPL-0107] Timing-driven: repair_design delta area: 33716.734 um^2 (+6.43%)
   [INFO GPL-1013] Total timing-driven delta area: 22279.84 (+4.25%)
   [INFO RSZ-0098] No setup violations found
   check: utilization 53.1% (1114404 um2 of 2098925 um2)
   worst slack max 0.146

Cause and fix
-------------

Timing-driven placement runs ``repair_design`` inside the placer and
weights the critical nets, and the placed partition met setup in mode
``func`` with +0.146 ns, where P2 had -3.788 ns. The trial repair that
followed found no setup violation and only repaired hold. The flow now sets
``GPL_TIMING_DRIVEN = 1``.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, mode ``func``)
     - P2
     - P3
   * - Placed WNS
     - -3.788 ns
     - +0.146 ns
   * - Placed TNS
     - -570.6 ns
     - 0
   * - WNS after the trial repair
     - -0.190 ns
     - +0.113 ns
   * - Hold, fast corner, placed
     - -0.655 ns
     - -0.639 ns
   * - Utilization
     - 52.9%
     - 53.1%
   * - Global placement time
     - 0:55
     - 1:39

The placer's own timing pass reported a worst slack of -4.255 ns, which is
the port budget. Its endpoint was not read, and the placed slack that
``make part-check-place`` reads does not show it.
