Run P20: the kept outline, 1,853.76 x 1,016.82 um
================================================

P20 built the partition from synthesis to its views in ``build/flow_p20``
at 6 threads (``make part-views PART_WORK=...``) on the outline that
release 1.1 keeps, with run P18's two fixes: the flops that capture SRAM
read data keep their inverter (``flop outputs: 514 inverters folded into
the Q_N of their flops``), and the SRAM clock pins carry 0.20 ns of hold
uncertainty in the repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R3)
     - P18
     - P20
   * - Cells without fill and diodes
     - 24,978
     - 21,023
     - 21,198
   * - Hold delay cells (``flow/ubp_part/buffer_census.py``)
     - 778
     - not read
     - 706, of which 539 at SRAM ``A_DIN``
   * - Cell area, diodes included
     - 440,738 um2
     - 388,654 um2
     - 390,461 um2
   * - Utilization, routed
     - 55.0%
     - 53.0%
     - 53.1%
   * - Power at the peak window (sign-off)
     - 30.71 mW
     - 25.88 mW
     - 25.47 mW
   * - Setup, sign-off ``func`` slow
     - +0.258 ns
     - +0.036 ns
     - -0.005 ns
   * - Hold, sign-off, fast
     - +0.005 ns
     - -0.034 ns
     - +0.037 ns

Sign-off's timing and power groups
(``signoff run signoff/ubp_part.toml -D part=... --only timing,power -j 3``)::

   FAIL  slack        41 of 42 items passed, 110 s
         fail setup/func/slow_1p08V_125C: -0.004896 ns (at least 0), u_voxel0.rdata_q[34]$_DFFE_PP_/Q to u_vacc.mem_wdata[126]$_DFFE_PP_/D; 1 of 7088 endpoints miss, by 0.004896 ns in all
   figures: power_mw=25.465 period_ns=8.51 setup_slack_ns=-0.004896 hold_slack_ns=0.036695

Hold now meets the aim of +0.03 ns with 72 fewer delay cells than release
1.0. The one setup miss is again a capture flop at an SRAM pin:
``u_voxel0.rdata_q[34]`` (``sg13g2_sdfrbpq_1``) drives its five loads in the
accumulator over 204 fF of wire with a 1.28 ns edge and 1.23 ns of delay.
The flow's placement estimate of the same net is 150 fF, 0.95 ns and
0.98 ns, and it read the whole path +0.66 ns. The moved capture flops now
take the twin of twice the drive (``flow/common/sram_capture.tcl``), which
run P21 builds from P20's placement.

Not run: DRC, LVS and antenna checks of P20's GDS, and the rest of
sign-off. The block trial of run T11 uses P20's views.
