Run R6: make signoff as one command rebuilds R5's layout
========================================================

Run R5 reached its block layout in two starts, the second from commit
1a40d75 on the first start's routed base. R6 is ``make signoff`` as one
command in a fresh clone of commit 3cb052c, with ``build/`` linked to a
new, empty folder under /var/cache, at the thread counts that the Makefile
fixes. The commit differs from R5's inputs only in the ECO step of 1a40d75
and in files that no flow step reads. For the first 20 minutes the run was
held to 9 of the 15 cores while CI ran beside it; the thread counts did not
change.

Both levels' routed databases are bit for bit those of R5: the sha1 of
every ``.odb`` of the partition and of the block's base and ``eco`` variants
is equal (the block's ``5_1_grt.odb`` aside), and so are the netlists. The
GDS files differ, since they carry the time of writing. The ECO printed
R5's lines again, three clock leaf buffers at the same places::

   eco: clock leaf clknet_4_10_0__12514_, 6 flops over 0.165 ns, sg13g2_buf_8 inserted at (1312.2, 1304.7)
   eco: clock leaf clknet_4_11_0__12514_, 6 flops over 0.165 ns, sg13g2_buf_8 inserted at (1286.0, 1323.6)
   eco: clock leaf clk_leaf_drive_97_net16114, 2 flops over 0.165 ns, sg13g2_buf_8 inserted at (1239.8, 1336.2)
   eco: 80 cells changed, 155 nets to route again

Verdicts::

   SIGNOFF PASS ubp_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ubp_part: 30 passed; not applicable: frozen, rebuilt, levels, faults      (release bars)
   PASS  clocks       24 of 24 items passed, 350 s
   OPEN  mutants      1 of 2 items passed, 1142 s
   PASS  drc          3 of 3 items passed, 1381 s
   SIGNOFF OPEN laredo_ubp (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   SIGNOFF FAIL laredo_ubp (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults      (release bars)

Both recorded runs wrote the same figures as R5's, so runs/signoff.csv did
not change. The block's verdict came 1 hour 30 minutes after the start.

The project's scripts gave R5's results: netlist simulations passed, flat
timing PASS (spread 0.732 ns, fast hold +0.052 ns), UPF, IR budget, views,
SRAM read load (worst 9.9 fF), floorplan, census (108,370 placed cells, 0
in class ``other``) and power groups passed, every doctored case failed as
it must, and ``make mutant-proof`` passed. The command ended::

   mutant assert: FAIL, mutant 22 passed the assertion in every run (12 of 12 runs passed)
   make signoff: failed: mutant-assert

``mutant-assert`` is the listed miss of the block's mutant row. The whole
command took 1 hour 54 minutes.
