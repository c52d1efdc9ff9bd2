Run P16: shared tie cells and a tree sized for its loads
========================================================

P16 is the first partition trial of release 1.1, on release 1.0's
synthesis and floorplan (rebuilt from commit af8a881, equal to run R3), in
``build/flow`` at 4 threads, taken to the clock tree with ``make part-cts``.
It changed three things:

* ``flow/common/tie_share.tcl`` after global placement, squares of 60 um
  and at most 8 loads a tie cell;
* the tree builder given ``-buf_list {sg13g2_buf_2 sg13g2_buf_4
  sg13g2_buf_8} -root_buf sg13g2_buf_8`` in place of its own choice;
* the SRAM clock lead aimed at the earlier of 0.10 ns before the capture
  flops and 0.45 ns before the flops that launch the macro's inputs.

The first attempt stopped in global placement's hook: the place stage of
the flow erases ``TIEHI_CELL_AND_PORT``, so the script names the kit's tie
cells itself. Squares of 40, 60 and 80 um, tried on the rebuilt 1.0
database ``3_3_place_gp.odb``, gave::

   tie cells: sg13g2_tiehi, 3479 cells for single loads now 642 and 0 on ports, at most 8 loads within 40.0 um
   tie cells: sg13g2_tiehi, 3479 cells for single loads now 554 and 0 on ports, at most 8 loads within 60.0 um
   tie cells: sg13g2_tiehi, 3479 cells for single loads now 503 and 0 on ports, at most 8 loads within 80.0 um

The floorplan chapter derives the 60 um square from the tie net's load.

Given a list, the tree builder built the whole tree of ``sg13g2_buf_8``.
The census at the tree (``scripts/cell_census.py`` on ``4_cts.odb``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (rebuilt)
     - P16
   * - Cells without fill and diodes
     - 24,767
     - 21,648
   * - Tie cells
     - 3,479
     - 554
   * - Tree buffers ``sg13g2_buf_16``
     - 894 and 91 delay buffers
     - none below the trunk
   * - Hold delay cells
     - 618
     - 440
   * - Cell area
     - 435,099 um2
     - 388,888 um2
   * - Largest insertion, slow
     - 2.024 ns
     - 2.180 ns
   * - Worst SRAM to capture skew
     - 0.153 ns
     - 0.442 ns (limit 0.3)

The write lead moved three of the four SRAMs 0.37 to 0.44 ns ahead of
their capture flops, past the clock chapter's 0.3 ns. That saved delay
cells but breaks the budget, so the lead got a bound of 0.25 ns before the
last capture flop (``sram_max_lead``) for run P17. The tree builder's 181
dummy loads (``clkload*``, ``sg13g2_inv_1``) and 599 inverters on the
``Q`` of flops without ``Q_N`` were the next classes to go.
