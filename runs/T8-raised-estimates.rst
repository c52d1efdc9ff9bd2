Run T8: raised parasitic estimates and the ECO on the sign-off extraction
=========================================================================

The block from synthesis on the partition views of run P12, with the flow of
run T7 and the top's wire capacitance estimate raised by half, then the ECO
stage on the sign-off extraction of the routed base. This is the block's
layout of record. Command, from the project's root::

   make top-clean
   make top-finish TOP_THREADS=5
   make top-eco TOP_THREADS=8

The base ran in ``build/flow_t8`` (``TOP_WORK``) beside run T7 and was then
moved to ``build/flow_top``; its stages took 38 minutes on five threads. The
ECO's steps were run by hand with the settings of ``make top-eco`` on eight
threads, since the rule was still being written, and took 28 minutes.

Raised estimates
----------------

On the routed layout of run T6, the slews that OpenROAD's placement
estimate gave each driver were compared with those of the sign-off
extraction (``signoff run --only parasitics``, slow corner), over the 1,694
drivers with a sign-off slew above 0.4 ns:

.. list-table::
   :header-rows: 1

   * - Sign-off slew
     - Drivers
     - Sign-off over estimate, platform values (median)
     - Same, capacitance 1.6 times
   * - 0.4 to 0.8 ns
     - 1,043
     - 1.17
     - 0.81
   * - 0.8 to 1.2 ns
     - 420
     - 1.39
     - 0.90
   * - over 1.2 ns
     - 231
     - 1.46
     - 0.93

``flow/laredo_ubp/wire_rc.tcl`` takes the platform's signal capacitance
1.5 times, on every layer and for placement, and ``LAYER_PARASITICS_FILE``
gives it to every stage. Clock wires keep the platform's values.

The flow's final report on the base read +0.32 ns of setup (T7: +0.02 ns).
On the sign-off extraction of the base, before the ECO, setup was
+0.283 ns and hold +0.014 ns (T7: -0.484 ns and +0.026 ns).

ECO
---

``flow/laredo_ubp/eco.tcl`` on the base, from the log
(``build/flow_top/results/ihp-sg13g2/laredo_ubp/eco/eco.log``):

- four ``hclk`` leaves of ungated flops, 0.575 to 0.579 ns before the mean
  of all ``hclk`` flops (1.819 ns), each got an ``sg13g2_dlygate4sd2_1``;
- the root buffer of a gated tree with 16 loads (``clknet_0__12711_``)
  was split into two groups of 8;
- on the sign-off extraction, 22 slew and 4 capacitance misses took 11
  buffers, setup had none, and hold took 14 buffers;
- on the raised estimate, which reaches the nets that the ECO made, 89 slew
  and 24 capacitance misses against 80% of each pin's limit took 102
  buffers and 14 resized cells;
- 143 cells changed, and the 26,093 signal nets were routed again, with
  antenna repair, in about 20 minutes.

A first version of the ECO, without the clock split and the second repair,
left the root buffer at 16 loads and five SRAM inputs over their 0.595 ns
limit (``u_stage0.u_macro/A_DIN[16]`` 1.517 ns), each behind an
``sg13g2_buf_1`` wire buffer that the repair had put on a net of 0.13 to
0.18 pF which had no parasitics in that session. Its setup was +0.247 ns
and hold +0.005 ns.

Sign-off
--------

``signoff run --only slack,electrical,clocks`` on the ECO's result
(``build/signoff/t8_spef.timing``), slow corner, mode ``func``:

.. list-table::
   :header-rows: 1

   * - Check
     - T6
     - T8
   * - setup
     - -0.889 ns, 10 endpoints
     - +0.362 ns (``u_stage0.u_macro/A_DOUT[19]`` to ``u_stage0.rdata_q[19]``)
   * - hold, every corner
     - +0.069 ns
     - +0.029 ns
   * - slew
     - 23 pins
     - none
   * - capacitance
     - 16 pins
     - 1 pin, ``u_stage0.u_macro/A_DOUT[59]`` 86.4 fF against the macro's
       64 fF (77.7 fF typical, 69.1 fF fast)
   * - fanout
     - none
     - none
   * - port buffers
     - 2 ports
     - none
   * - ``hclk`` port skew
     - 0.535 ns
     - 0.278 ns
   * - ``clk`` port skew
     - not read
     - 0.380 ns

The one capacitance miss was not traced further in this run.

The whole ``signoff run signoff/laredo_ubp.toml -j 10 --record`` on this
layout (``build/top_signoff_t8.log``) ended SIGNOFF OPEN: 26 checks pass,
among them slack, clocks, DRC with the kit's extra rules (113 minutes), LVS,
IR, gate-level simulation and equivalence. Open, each with its pending row:
electrical (the one capacitance pin), rtl (registers), mutants (24 of 30)
and levels (the partition's own OPEN). Power 133.2 mW. Its figures are in
``runs/signoff.csv``.

The project's own scripts on the final netlists of P12 and T8: ``make sims``
passes (scan shift, four-state reset, array off, memory BIST, each with its
bad input failing). ``make flat-timing`` passes setup (+0.242 ns slow) and
hold (+0.026 ns fast) and misses the spread of all sinks at the slow corner
by 0.002 ns (0.802 ns against 0.8 ns); ``make flat-timing-bad`` fails as it
must.

Known weaknesses
----------------

- The base flow still repairs against a design-wide 1.2 ns transition
  limit, which replaces the SRAM inputs' own 0.595 ns, and its ``hclk``
  balance measures the ungated flops against their own mean, so it inserts
  nothing. The ECO covers both. Neither fix has been made in the base flow.
- The ECO routes every signal net again, which costs a full detailed route
  (about 20 minutes here) and moves wires that the repair did not touch.
