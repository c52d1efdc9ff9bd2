Run R2: memory BIST on all 20 macros
====================================

This is the memory BIST result of the hand-off, on the final netlists of
release run R2 (commit 3192e30): ``make sim-bist``, which runs
``sim/bist_tb.sv`` in Icarus Verilog on the block's and the partition's
``6_final.v``, with the kit's SRAM model and cell models.

What is checked
---------------

The bench releases the resets, powers the array up through the registers
and starts March C- with CMD_BIST_START. BIST runs on all 20 macros at once
(16 in the partitions, 4 in the top). The bench polls STATUS until BIST_BUSY
falls, and then requires the BIST_DONE interrupt, BIST_PASS set, BIST_FAIL
equal to 0, and that two memory words read back 0, which March C- leaves in
every word.

The simulator's own lines::

   [bist] [1842.44 ns] BIST started
   [bist] [49843.77 ns] BIST ended within 5640 cycles
   [bist] [50083.71 ns] BIST_FAIL 0x00000000
   [bist] [50350.31 ns] SIM PASS
   netsim: memory BIST: PASS on the netlist

Bad input
---------

The second run plants one stuck cell (word 300, bit 17 reads 1) in the
SRAM model of ``u_part2.u_voxel1`` alone. It must fail and report exactly
that macro's BIST_FAIL bit (bit 15), and it did::

   netsim: stuck cell planted in u_part2.u_voxel1 (dut.u_part2.\u_voxel1.u_macro ), BIST_FAIL bit 15 expected
   [bist_stuck] [50083.71 ns] BIST_FAIL 0x00008000
   [bist_stuck] [50350.31 ns] SIM FAIL (2 errors)
   netsim: bist_stuck: BIST_FAIL reads 0x00008000, the faulty macro alone gives 0x00008000
   netsim: memory BIST: bad input (stuck cell in u_part2.u_voxel1) failed as it must

The run was made with the make target on R2's build while R2's block
sign-off was still in DRC. The simulation has no cell delays beyond the
cells' small clock-to-Q delay, so BIST at speed is covered by static timing,
not by this run.
