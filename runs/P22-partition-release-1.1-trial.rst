Run P22: the partition of release 1.1, built from the floorplan
===============================================================

P22 built the partition from synthesis to its views in ``build/flow_p22``
at 6 threads (``make part-views PART_WORK=...``) with every change of
release 1.1 so far: shared tie cells, 468 inverters folded into ``Q_N``
(only those of at most three loads, run P21), a tree of ``sg13g2_buf_8``
with ``sg13g2_buf_4`` leaves and no dummy loads, the SRAM lead within its
0.3 ns budget, capture flops of twice the drive, 0.20 ns of hold
uncertainty at the SRAM clock pins, and the outline of 1,853.76 x
1,016.82 um.

Sign-off's timing and power groups (``signoff run signoff/ubp_part.toml
-D part=build/links/p22 --only timing,power -j 4``, with ``build/links/p22``
linked to the results) passed every item::

   figures: power_mw=25.565 period_ns=8.51 setup_slack_ns=0.26005 hold_slack_ns=0.036175

The routed clock report on the slow extraction (``flow/ubp_part/clock_report.tcl``)::

   clock report: all sinks               3225 sinks, latency 1.729 to 2.236 ns, mean 2.079, spread 0.507 ns
   clock report: kind flop               3217 sinks, latency 1.894 to 2.236 ns, mean 2.080, spread 0.342 ns
   clock report: worst SRAM to capture skew 0.266 ns (limit 0.3)
   clock report: largest insertion 2.236 ns (limit 3.0 at the slow corner)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (runs B1, R3)
     - P22
   * - Placed cells, fill and diodes apart
     - 24,978
     - 21,309
   * - Tie cells
     - 3,479
     - 546
   * - Inverters
     - 2,082
     - 1,415
   * - Buffers and delay cells
     - 4,098
     - 4,029
   * - Hold delay cells (``flow/ubp_part/buffer_census.py``)
     - 778
     - 748, of which 533 at SRAM ``A_DIN``
   * - Power at the peak window (sign-off)
     - 30.71 mW
     - 25.57 mW (-16.8%)
   * - Setup, sign-off
     - +0.258 ns
     - +0.260 ns
   * - Hold, sign-off
     - +0.005 ns
     - +0.036 ns
   * - Die
     - 1,873.44 x 1,020.60 um, 1.912 mm2
     - 1,853.76 x 1,016.82 um, 1.885 mm2
   * - Flop spread, slow, routed
     - 0.23 ns (run P15)
     - 0.342 ns

Whole sign-off run
------------------

``signoff run signoff/ubp_part.toml -D part=build/links/p22 -j 5``, without
``--record``, on the same layout::

   FAIL  record       17 of 20 items passed, 0 s
         fail cell_area_um2: 3.9013e+05, recorded as 4.4074e+05 (within 8.81e+03)
         fail power_mw: 25.565, recorded as 30.713 (within 0.614)
         fail wire_length_um: 1.397e+06, recorded as 1.4292e+06 (within 2.86e+04)
   SIGNOFF FAIL ubp_part (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check of the layout passed, DRC, LVS, equivalence, antennas, IR drop,
netlist simulations and mutants among them. ``record`` compares the figures
with release 1.0's in runs/signoff.csv, and the recovered area and power
are exactly what moved; the recorded run of release 1.1 (``make signoff``
with ``--record``) writes them anew. P22 is the partition on which the
block's next trial is to be built.
