Run R2: isolation with the array off
====================================

This is the array-off simulation of the hand-off, on the final netlists of
release run R2 (commit 3192e30): ``make sim-array-off``, which runs
``sim/array_off_tb.sv`` in Icarus Verilog on the block's
``6_final.v`` of the ECO variant and the partition's ``6_final.v``, with
the kit's cell models (four-state, with a small clock-to-Q delay).

What is forced and checked
--------------------------

- Every partition output net at the top (172 nets, 43 outputs of each of
  the four partitions) is forced to X, once with the array held off from
  reset and once from the edge on which ``pwr_en`` falls in a power-down
  through the registers.
- From that moment every top flop (3,051) and every block output bit (82)
  that was known is watched on each edge of ``clk`` and ``hclk``. A flop or
  output that turns X is a failure, as is any X on a control output.
- While the array is off the host reads and writes registers and an entry
  of the position memory over AHB-Lite, and each access must complete with
  the expected data. PASS_START and BIST_START must be refused with the
  error code.

The simulator's own lines::

   netsim: 3051 top flops watched, 2445 of them without a reset cleared through 2445 tie nets, 172 partition output nets forced, 172 clamp cells on 29 enable nets
   [323.38 ns] partition outputs forced unknown, array off since reset
   [323.38 ns] off from reset: 0 of 3051 top flops unknown before the partition outputs go unknown
   [2855.52 ns] off from reset: register accesses done
   [6267.72 ns] partition outputs forced unknown as pwr_en falls
   [9107.29 ns] powered down: register accesses done
   [10807.70 ns] 0 top flops and 0 output bits turned unknown
   [10807.70 ns] SIM PASS
   netsim: array off: PASS on the netlist

Bad input
---------

The same netlists run again with the clamps' enable nets forced to 1
(``+open_clamps``). The run must fail with an unknown at a top flop, and it
did::

   [331.89 ns] ERROR: unknown reached top flop g_port[0].u_port.bc_ready$_DFF_PN0_
   [331.89 ns] ERROR: unknown reached top flop g_port[0].u_port.bist_fail[0]$_DFF_PN0_
   netsim: array off: bad input (clamp enable forced open) failed as it must

The run was made with the make target on R2's build while R2's block
sign-off was still in DRC. Not covered: analog behaviour of a rail that is
actually removed (leakage, a rail that floats between 0 and 1), which a
four-state logic simulation cannot show.
