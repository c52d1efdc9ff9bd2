Run P5: outline of 1,873.44 x 1,020.60 um
=========================================

The RTL of run P4 on the core of 1,869.60 x 1,013.04 um that P4 derived,
restarted from the floorplan (``make part-clean-floorplan part-place``).

The flow's own lines::

   floorplan: u_trace0.u_macro at (1.92, 825.48) R0
   floorplan: port gap between the trace banks 300.6399999999999 um
   Design area 1002377 um^2 53% utilization.
   check: utilization 52.9% (1002377 um2 of 1893980 um2)
   worst slack max 0.647

Cause and fix
-------------

The smaller core kept the utilization at 52.9% and did not cost slack:
the worst path in mode ``func`` moved to the walker's squarer
(``u_walker.z_diff_q`` to ``u_walker.z_square_q``, +0.647 ns). In mode
``flow`` the worst path is ``scan_en`` into the scan flops' enables
(+0.141 ns), which sign-off does not time, since both modes hold
``scan_en`` constant.

.. list-table::
   :header-rows: 1

   * - Figure
     - P4
     - P5
   * - Die
     - 1,873.44 x 1,130.22 um
     - 1,873.44 x 1,020.60 um
   * - Utilization
     - 47.7%
     - 52.9%
   * - WNS, slow corner, ``func``
     - +0.615 ns
     - +0.647 ns
   * - Hold, fast corner
     - -0.650 ns
     - -0.654 ns
