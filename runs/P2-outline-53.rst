Run P2: outline for 53% and a trial timing repair
=================================================

The RTL of run P1 on a core of 1,869.60 x 1,122.66 um (297 rows), sized from
P1's placed cell area for 53% utilization, with the supply connection of
added cells. Placement was not timing-driven. After ``make part-place`` the
run went on with ``make part-place-repair``, which repairs setup and hold on
the placed database, to see the slack that the clock tree stage would start
from.

The flow's own lines::

   Design area 1109648 um^2 53% utilization.
   [INFO RSZ-0094] Found 2926 endpoints with setup violations.
         0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -3.788 |     -137.5 |    -2717.1 |   2926 | u_setup.offset\[20\]$_DFFE_PP_/D
       final |      13 |     190 |       89 |      0 |    55 |    +0.2% |   -0.097 |       -4.4 |       -0.4 |      8 | u_vacc.mem_wdata\[98\]$_DFFE_PP_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 312 hold buffers.

Cause and fix
-------------

Before repair the partition missed setup by 3.79 ns on 2,926 endpoints.
Most of the miss was weak fanout buffering: ``repair_design`` had split the
large nets with ``sg13g2_buf_1`` chains, which repair then sized up. After
190 resized cells and 89 buffers the worst path in mode ``func`` was -0.190
ns, from ``u_vacc.add_count_q`` to ``u_vacc.mem_wdata``, the addition of the
accumulation loop. That is inside the target of -0.43 ns, but it rests on a
repair at placement that the flow's stages do not include. The next run
tried timing-driven global placement, so that the placed database meets
timing by itself.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, mode ``func``)
     - P2 placed
     - P2 placed and repaired
   * - WNS
     - -3.788 ns
     - -0.190 ns
   * - TNS
     - -570.6 ns
     - -2.3 ns
   * - Hold, fast corner
     - -0.655 ns
     - -0.003 ns
   * - Utilization
     - 52.9%
     - 53.2%

Mode ``flow`` (test controls free) read -0.097 ns after repair. Global
routing was not run on this placement.
