Run P17: inverters folded into Q_N, and a tree of buf_4
=======================================================

P17 restarted the partition from the floorplan in ``build/flow`` at 4
threads (``make part-clean-floorplan part-clean-cts part-cts``, then
``make part-finish``), with run P16's changes and three more:

* ``flow/common/flop_qn.tcl`` after scan replacement gives every flop
  whose ``Q`` drives an inverter its twin with ``Q_N`` and moves the
  inverter's loads there (``flop outputs: 634 inverters folded into the
  Q_N of their flops``);
* the tree builder given ``sg13g2_buf_4`` alone and ``-dont_use_dummy_load``;
* the SRAM lead bounded at 0.25 ns before the last capture flop.

The routed partition, against release 1.0's (census of ``6_final.odb``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R3)
     - P17
   * - Cells without fill and diodes
     - 24,978
     - 21,088
   * - Tie cells
     - 3,479
     - 551
   * - Inverters
     - 2,082
     - 1,249
   * - Buffers and delay cells
     - 4,098
     - 3,969
   * - Antenna diodes
     - 455
     - 557
   * - Cell area, diodes included
     - 440,738 um2
     - 386,436 um2
   * - Power at the peak window (sign-off)
     - 30.71 mW
     - 24.90 mW
   * - Setup, sign-off ``func`` slow
     - +0.258 ns
     - -0.139 ns
   * - Hold, sign-off
     - +0.005 ns
     - +0.027 ns

Sign-off's timing and power groups ran on the routed database
(``signoff run signoff/ubp_part.toml -D part=build/flow/results/ihp-sg13g2/ubp_part/base --only timing,power -j 2``)::

   FAIL  slack        41 of 42 items passed, 287 s
         fail setup/func/slow_1p08V_125C: -0.13899 ns (at least 0), u_bcrx.read_ptr_q[0]$_DFFE_PN0P_/Q to u_setup.offset[43]$_DFFE_PP_/D; 3 of 7088 endpoints miss, by 0.2803 ns in all
   PASS  power        3 of 3 items passed, 410 s
   figures: power_mw=24.901 period_ns=8.51 setup_slack_ns=-0.13899 hold_slack_ns=0.027484

A tree of ``buf_4`` alone spread the flops over 0.45 ns at the clock
tree, against 0.25 ns for release 1.0's tree, and put chains of up to
eight ``buf_4`` delay buffers on the trunk and the gated branches. The
flow's own estimate read +0.156 ns after repair, so the three misses come
from the wider spread that the extraction sees. Four trees were then
compared on this placement at the clock tree stage (floorplan chapter,
"Partition clock tree"), and the kept tree has ``sg13g2_buf_8`` above the
leaves and ``sg13g2_buf_4`` at every leaf. P17's routed cell area set the
height of the outline of run P18.
