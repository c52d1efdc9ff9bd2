Run P4: the revised RTL on the P2 outline
=========================================

The RTL was revised after run P3 and synthesized to 18,714 cells, of which
1,142 are ABC buffers, against 32,582 before. Run P4 placed it
(``make part-place``, timing-driven) on the outline of runs P2 and P3.

The flow's own lines::

   [INFO RSZ-0042] Inserted 3867 tie sg13g2_tiehi instances.
   [INFO RSZ-0026] Removed 1142 buffers.
   check: utilization 47.7% (1001272 um2 of 2098925 um2)
   worst slack max 0.615

Cause and fix
-------------

The cell area fell from 509,238 to 400,862 um2, so the outline left the
partition at 47.7%. The core height for 53% is
(400,862 + 600,410) / (0.53 x 1,869.60) = 1,010.5 um, which rounds up to
268 rows (1,013.04 um). ``PART_HEIGHT`` is now 1,020.60 um (run P5).

.. list-table::
   :header-rows: 1

   * - Figure
     - P3
     - P4
   * - Synthesized cells (without ABC buffers)
     - 26,027
     - 17,572
   * - Placed cell area
     - 513,994 um2
     - 400,862 um2
   * - Utilization
     - 53.1%
     - 47.7%
   * - WNS, slow corner, mode ``func``
     - +0.146 ns
     - +0.615 ns
