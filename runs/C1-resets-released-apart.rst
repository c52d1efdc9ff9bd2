Run C1: a write answered with ERROR that still took effect, both resets released apart
=======================================================================================

The testbench's ``test=resets`` holds the case ``resets_release_apart``: both
resets low for the minimum length, ``hresetn`` released first and ``rst_n``
0 to 27 ns later at 16 points, and a SOUND write whose address phase is on
the third ``hclk`` edge after ``hresetn`` rises. After ERROR, SOUND must read
its reset value, and after OKAY the written value.

Before the fix
--------------

``signoff run signoff/laredo_ubp.toml --only lock,design,bench -j 8`` at
commit 7d0e992, with the run listed in signoff/pending::

   OPEN  bench        15 of 16 items passed, 46 s
           fail run/test=resets,seed=1: BENCH FAIL, after: ERROR at 1360984.545 ns:
           resets, rst_n released 12.86 ns after hresetn: the SOUND write on the
           third edge ended ERROR and SOUND reads 0x00001234, expected 0x00002aab

Cause
-----

``ubp_ahb`` decides on ``core_ready``, a two-flop copy of the ``hclk`` reset
synchronizer of ``rst_n``. That copy was reset to 1 by ``hresetn``. With
``rst_n`` released after the first ``hclk`` edge that follows ``hresetn``
(E1) and before E2, the slave came out of reset at E2 with ``core_ready``
held at 1, while the core reset was still asserted in ``hclk``:

* E3: the address phase is taken (``core_ready`` still 1). The ``hclk``
  reset synchronizer of ``rst_n`` releases the request register at this
  edge, and ``core_ready``'s first flop samples it low.
* E4: DATA to WAIT, the request rises.
* E5: ``core_ready`` is low for this one cycle, and WAIT goes to FAULT with
  the request raised. The request falls, and the master gets ERROR.

The ``clk`` half had left its reset two ``clk`` edges after ``rst_n`` rose,
saw the one-cycle request and wrote SOUND.

Fix (commit b90179c)
--------------------

``u_core_sync`` has no reset. It copies the ``hclk`` reset synchronizer of
``rst_n`` two edges late whatever ``hresetn`` does. A transfer passes IDLE
and DATA only if that synchronizer was released two edges before each of
them, and it can then fall again only on a new assertion of ``rst_n``, which
also clears the request at once. So WAIT goes to FAULT only when the request
has been cleared by the core reset. With ``rst_n`` alone or ``hresetn`` alone
nothing changes, since ``rst_n`` alone never reset the copy and ``hresetn``
alone finds the core reset high. With both, a transfer before the fifth
``hclk`` edge after ``rst_n`` rises now ends with ERROR and no effect.

After the fix
-------------

The same command at commit b90179c, without the pending row::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 53 s
   figures: bench_throughput_pct=99.13 bench_cycles=66111 bench_peak_from_ns=31883 ...

.. list-table::
   :header-rows: 1

   * - Run
     - ``test=resets``
     - Bench items
   * - Before (7d0e992)
     - BENCH FAIL at 12.86 ns: ERROR, SOUND written
     - 15 of 16
   * - After (b90179c)
     - BENCH PASS
     - 16 of 16

Not checked here: the case was run only as the testbench's 16 release points
at seed 1, not swept at finer steps or other phases of ``clk``. The argument
above that WAIT can no longer abandon a raised request covers every phase,
but it is an argument, not a proof run. The layout that carries the change
is run R5.
