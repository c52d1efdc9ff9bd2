Run P18: the kept tree on the first re-derived outline
======================================================

P18 took the partition from synthesis to GDS in ``build/flow_p18`` at 4
threads (``make part-finish PART_WORK=...``) with the tree kept from the
comparison of run P17 (``sg13g2_buf_8`` from the tree builder, every leaf
given ``sg13g2_buf_4`` by ``flow/common/clock_leaves.tcl``) and an outline
of 1,853.44 x 1,016.82 um, derived from P17's routed cell area (floorplan
chapter, "Size"). That width is not a whole number of sites, so the outline
that release 1.1 keeps is 1,853.76 um wide (run P20). P18 still reads the
tree, the lead and the cell classes at this size.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R3)
     - P18
   * - Cells without fill and diodes
     - 24,978
     - 21,023
   * - Cell area, diodes included
     - 440,738 um2
     - 388,654 um2
   * - Utilization, routed
     - 55.0%
     - 53.0%
   * - Power at the peak window (sign-off)
     - 30.71 mW
     - 25.88 mW
   * - Setup, sign-off ``func`` slow
     - +0.258 ns
     - +0.036 ns
   * - Hold, sign-off, fast
     - +0.005 ns
     - -0.034 ns

Sign-off's timing and power groups
(``signoff run signoff/ubp_part.toml -D part=... --only timing,power -j 2``)::

   FAIL  slack        40 of 42 items passed, 142 s
         fail hold/func/fast_1p32V_m40C: -0.03362 ns (at least 0), u_tbank.queue_data_q[0]$_DFFE_PP_/Q to u_trace0.u_macro/A_DIN[0]; 1 of 7088 endpoints miss, by 0.03362 ns in all
   figures: power_mw=25.875 period_ns=8.51 setup_slack_ns=0.035532 hold_slack_ns=-0.033645

Setup. Every one of the worst setup paths starts at
``u_voxel0.rdata_q[1]``, a flop that captures an SRAM's read data. Those
flops are moved to the macro's pins before the tree, and this one's ``Q_N``
now drove the 200 fF wire back to the accumulator itself, with a 1.03 ns
edge and 1.06 ns of delay. Before the fold its inverter stood in the logic
and was sized by the repair. ``flow/common/flop_qn.tcl`` now leaves the
flops that capture a macro's output alone (514 inverters folded instead of
634). The next paths had +0.23 ns.

Hold. On the one missing path the flow's estimate and the extraction
disagree by 0.19 ns (``report_checks`` on ``6_final.odb`` with the flow's
placement parasitics and again with sign-off's fast SPEF)::

   estimate:   data at A_DIN[0] 1.258 ns, slew 0.129 ns, A_CLK 0.792 ns, hold time 0.311 ns, slack +0.155
   extraction: data at A_DIN[0] 1.170 ns,                A_CLK 0.831 ns, hold time 0.372 ns, slack -0.034

The estimate's wire is 0.09 ns slower than the extraction's, and its slower
edge also lowers the macro's hold time by 0.06 ns. The hold uncertainty
that ``post_cts.tcl`` puts on the SRAM clock pins, 0.13 ns from run P13, is
therefore raised to 0.20 ns. The SRAM lead reached the 0.25 ns bound at
every macro, and the launching flop of this path is clocked 0.05 ns before
the macro at the fast corner, behind a clock gate, while the mean of the
launching flops lies after it.

Not run: P18's GDS went through no DRC, LVS or antenna check, since its
width is not the one kept.
