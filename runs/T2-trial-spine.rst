Run T2: the block placed on a trial spine
=========================================

The top placed with the committed RTL and the partition abstract of
1,873.44 x 1,130.22 um on a spine of 340.2 um, set by
``make top-place-repair TOP_SPINE_HEIGHT=340.2`` (four threads, slow and
fast corners, ideal clocks). The die is 3,776.88 x 2,600.64 um, 1.452:1, so
this run misses the outline on purpose. It measured the spine that the top
needs after run T1.

The constraints first left ``test_mode`` and ``scan_en`` free in the flow,
to have the flow repair shift paths too. That timed a partition's
``scan_en`` pin, whose setup inside the partition is about 6 ns, and the
clamps' test override at the functional period::

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: scan_out[6] (output port clocked by clk)
                                    -9.120   slack (VIOLATED)

Both are paths of the shift mode only. The flow's constraints, which are
those of mode ``func``, now hold both pins at 0, and mode ``shift`` times
them at 40 ns.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - Placed
     - Placed and repaired
   * - Setup WNS (ns)
     - +0.208
     - +0.157
   * - Setup TNS (ns)
     - 0
     - 0
   * - Hold WNS, slow and fast (ns)
     - -0.571, -0.236
     - +0.013, +0.002
   * - Cells
     - 20,778
     - 20,860
   * - Cell area (um2)
     - 349,715
     - 351,054
   * - Rows used in the spine
     - 64.5%
     - 64.7%

Stage times (wall clock, seconds): synthesis 33, floorplan 16, global
placement 43, resizing 23, detailed placement 29, timing repair 22. The
floorplan check failed only ``aspect_ratio`` (1.452:1). The partition
outline of run P5 made this trial unnecessary, and nothing after placement
was run on it.
