Run M2: the block's mutant row tried again
==========================================

M2 ran the block's mutant check alone once more, to see whether the
installed sign-off now settles the row that signoff/pending lists as a
tool row. Signoff 1.6d (the same version as in runs M1, R5 and R6), sources
of commit b352db4 (no RTL or bench change since commit b90179c), at 3
threads as in M1, with ``patience = 5`` in signoff/laredo_ubp.toml:

.. code-block:: sh

   signoff run signoff/laredo_ubp.toml --only mutants -j 3 --out build/signoff/mut_s10

It took 7 minutes 10 seconds (wall clock). Its verdict, as printed::

   OPEN  mutants      1 of 2 items passed, 429 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF PARTIAL laredo_ubp (not signed off): 0 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Proved equivalent
     - Survived
   * - all
     - 25 of 30
     - 1
     - 5 (numbers 2, 8, 13, 22, 26)
   * - control
     - 17 of 20
     - 1
     - 3 (numbers 93, 97, 103)

The five survivors of the draw "all" are the same five as in M1 and in
the whole sign-off runs R1 to R6. For the two that the tool treats further:

* Survivor 8 (``u_bcast.config_q``): the set-aside analysis runs under
  ``prlimit --cpu=21`` and its log ends at frame 17, 19.14 s, without a
  verdict; the proof runs under ``prlimit --cpu=20`` and its log is empty.
  Patience still does not raise either limit.
* Survivor 22 (``u_part3.u_trace0.quiet``): the set-aside analysis ends in
  a counterexample (frame 27 in this run, 55 in M1), so it is not set
  aside.

The row stays open, as a tool row in signoff/pending; the project's own
stand-ins for survivors 8 and 22 (``make mutant-proof``, ``make
mutant-proof-bad`` and ``make mutant-assert``) are unchanged and were not
run again here. The other sign-off checks were not run in M2.
