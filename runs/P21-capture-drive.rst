Run P21: stronger capture flops, and the whole partition sign-off
================================================================

P21 rebuilt the partition from run P20's placement in ``build/flow_p21``
at 6 threads (``make part-views PART_WORK=...``), with the flops that
capture SRAM read data moved to the macro's pins as the twin of twice the
drive (``flow/common/sram_capture.tcl``). Sign-off then ran whole on it
(``signoff run signoff/ubp_part.toml -D part=... -j 5``, without
``--record``)::

   FAIL  slack        41 of 42 items passed, 1193 s
         fail setup/func/slow_1p08V_125C: -0.083396 ns (at least 0), u_bcrx.read_ptr_q[1]$_DFFE_PN0P_/Q_N to u_setup.offset[20]$_DFFE_PP_/D; 2 of 7088 endpoints miss, by 0.1522 ns in all
   PASS  equiv        6 of 6 items passed, 153 s
   PASS  lvs          10 of 10 items passed, 677 s
   PASS  drc          3 of 3 items passed, 2026 s
   PASS  mutants      2 of 2 items passed, 2108 s
   FAIL  record       16 of 20 items passed, 0 s
   figures: ... die_area_um2=1.8849e+06 cell_area_um2=3.9029e+05 power_mw=25.454 setup_slack_ns=-0.083396 hold_slack_ns=0.030627
   SIGNOFF FAIL ubp_part (not signed off): 28 passed; failed: slack, record; not applicable: frozen, rebuilt, levels, faults

Every other check passed, equivalence among them, so the folded inverters,
the shared tie cells and the resized leaves keep the function. ``record``
fails because the figures moved from release 1.0's in runs/signoff.csv
(cell area 440,738 to 390,290 um2, power 30.71 to 25.45 mW), as a new
release must. Hold is +0.031 ns.

The capture flops closed P20's path, and the worst path moved to the
broadcast receiver's read pointer. Its ``Q_N`` took the place of an
inverter that the repair had sized for a fanout tree of eight levels of
``sg13g2_buf_1``. ``Q_N`` drove 99 fF there with a 0.63 ns edge, and the
path missed by 0.083 ns. A flop's ``Q_N`` cannot be sized as an inverter
can, so ``flow/common/flop_qn.tcl`` now folds only inverters of at most
three loads (468 a partition), which run P22 builds from the floorplan.
