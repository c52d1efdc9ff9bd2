Run E13: the block's ECO with a slew buffer, on R4's routed base
===============================================================

R4's block failed sign-off's electrical check on one net
(runs/R4-release-1.1.rst): an ``sg13g2_a221oi_1`` (``_22768_``), which has
no larger size in the kit, drives one pin 262 um east with a 2.648 ns edge
at the slow corner against 2.507 ns, and the ECO's ``repair_design`` left
it. Since commit 1739f8a the ECO puts a ``sg13g2_buf_4`` beside any driver
that is still over its slew limit on the sign-off extraction, for all its
loads, before legalization and rerouting.

E13 ran that ECO in a clone of the commit on a copy of R4's routed base
(``base`` variant, ``6_final.odb`` and earlier) and of R4's sign-off
extraction for the ECO, in a build folder of its own, at 4 threads: the
commands of ``make top-eco`` (``eco.tcl``, then the flow's
``do-6_report do-gds`` of variant ``eco``), without the make rules, so that
nothing upstream was rebuilt. It wrote no views.

The ECO's lines::

   eco: before repair
   worst slack max 0.310
   worst slack min 0.042
   eco: slew at _22768_/Y, sg13g2_buf_4 inserted for 1 loads of _04644_
   eco: 1 slew buffers inserted
   eco: 20 cells changed, 38 nets to route again

Sign-off on E13's layout, first the checks that the change touches
(``--only electrical,slack,clocks,routing,antenna,placement,equiv -j 4``)::

   PASS  electrical   28 of 28 items passed, 227 s
   PASS  slack        60 of 60 items passed, 227 s
   PASS  clocks       24 of 24 items passed, 316 s
   figures: cell_area_um2=4.1194e+05 setup_slack_ns=0.37133 hold_slack_ns=0.080752

Setup and hold are R4's within a picosecond.

Then the block's whole sign-off run on E13's layout (``-j 6``, without
``--record``, with a copy of R4's recorded partition run in the clone's
``build/signoff`` for the power and levels checks)::

   PASS  electrical   28 of 28 items passed, 206 s
   PASS  slack        60 of 60 items passed, 207 s
   PASS  lvs          11 of 11 items passed, 774 s
   PASS  ir           3 of 3 items passed, 808 s
   OPEN  mutants      1 of 2 items passed, 1744 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2301 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       15 of 21 items passed, 0 s
         fail cell_area_um2: 4.1194e+05, recorded as 4.5852e+05 (within 9.17e+03)
         fail power_mw: 120.15, recorded as 147.54 (within 2.95)
         fail setup_slack_ns: 0.37133, recorded as 0.55915 (within 0.17)
   SIGNOFF FAIL laredo_ubp (not signed off): 29 passed; failed: record; open: mutants; not applicable: frozen, rebuilt, faults

Every check passed but two. ``record`` compares the figures with the
clone's runs/signoff.csv, which at commit 1739f8a still held release 1.0's
block figures; it fails on the recovered area, power and wire length and on
a setup slack that moved by more than its band, as a run without
``--record`` does after any such change. ``mutants`` is the block's open
row, as in 1.0 and R4. E13 is a trial on a copy of R4's base, not a
release run: the block of 1.1 still needs ``make signoff`` with this ECO
and its release bars.
