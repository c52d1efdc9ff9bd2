Run T7: repair margins and a first ECO
======================================

The block again from synthesis, on the partition views of run P12, with the
fixes for the sign-off findings of run T6, then a first timing ECO on the
routed database. Command, from the project's root, eight threads for the
flow and six for the ECO::

   make top-clean
   make top-finish TOP_THREADS=8
   make top-eco TOP_THREADS=6

The ECO's steps were run by hand with the same settings after the first
attempt of ``make top-eco`` stopped on ``detailed_route``, which no longer
takes ``-bottom_routing_layer`` (DRT-0509).

Changes from T6
---------------

.. list-table::
   :header-rows: 1

   * - Finding of T6
     - Change
   * - TM1.b at the spine straps, 0.3 um from the partition straps
     - pdngen takes ``-offset`` as a strap's centre line, so ``pdn.tcl``
       now passes the west edge plus half the width
   * - off-grid TopMetal2 supply taps
     - tap centres on whole microns (378, 1133, 1888, 2644, 3399 um), and
       ``power.sources`` with them
   * - 274 registers without a matching next state (``rtl``)
     - synthesis runs Yosys's steps with ``opt -keepdc``, which keeps
       flops without an initial value apart: 3,051 registers against 3,040
   * - ``scan_out[9]`` and ``scan_in[10]`` without a port buffer
     - ``scan_stitch.tcl`` buffers every scan port it stitches
   * - setup -0.889 ns, 23 slew and 16 capacitance misses
     - setup margin 0.4 ns, capacitance margin 30%, and a 1.2 ns transition
       limit for the flow's repair (``constraints/laredo_ubp_flow.sdc``)
   * - ``hclk`` port skew 0.535 ns
     - a balance step for ``hclk`` in ``clock_balance.tcl``

The ECO stage (``flow/laredo_ubp/eco.tcl``) reads the sign-off extraction of
the routed base (``signoff run ... --only parasitics``), buffers any port
that meets logic, repairs slew, load, setup and hold, legalizes only the new
and resized cells, routes every signal net again from a new global route,
repairs antennas and fills the rows. The flow's final report and GDS steps
then run on it as flow variant ``eco``. An incremental global route from the
old wires was tried first and stopped with GRT-0232 (every unchanged net was
taken as routed, with no room left for the changed ones).

Results
-------

The flow's final report on the base read +0.02 ns of setup (T6: -0.18 ns).
On the sign-off extraction of the same base, before the ECO, setup was
-0.484 ns (TNS -1.609 ns) and hold +0.026 ns, with 75 nets over the flow's
1.2 ns limit. ``signoff run --only slack,electrical,clocks`` on the ECO's
result (``build/signoff/t7_timing``):

.. list-table::
   :header-rows: 1

   * - Check
     - T6
     - T7 after the ECO
   * - setup, slow corner
     - -0.889 ns, 10 endpoints
     - -0.048 ns, 1 endpoint (``u_result.select_q[0]`` to a clock gate's
       ``GATE``)
   * - hold
     - +0.069 ns
     - +0.044 ns
   * - slew
     - 23 pins
     - 48 pins, all SRAM inputs (``u_pos.u_macro/A_DIN[62]`` 1.285 ns
       against 0.595 ns)
   * - capacitance
     - 16 pins
     - 2 pins (``u_wgt.u_macro/A_DOUT[28]`` 69.0 fF against 64 fF)
   * - port buffers
     - 2 ports
     - none
   * - ``hclk`` port skew
     - 0.535 ns
     - 0.570 ns

Two causes were found in these results. A design-wide
``set_max_transition`` replaces the library's own limits, so the flow's
repair held the SRAM inputs to 1.2 ns instead of their 0.595 ns. The
``hclk`` balance measured the ungated flops against their own mean, while
the tree builder hangs them about 0.5 ns ahead of the flops behind the clock
gates (1.35 ns against 1.9 to 2.2 ns at the slow corner), so it inserted
nothing. Both are handled in the ECO of run T8. The comparison of the flow's
placement estimate with the sign-off extraction on T6, which set up run T8,
is in that run's record.

Not run on T7: the block's other sign-off checks, the views and the project's
own scripts. T7 was not carried further, since run T8 started from a better
base.
