Run M1: the block's mutant row and patience
============================================

M1 asked whether a longer time-out lets sign-off settle two of the block's
five surviving mutants, and put the project's own smallest checks in where
it does not. It ran the block's mutant check alone, twice, on the sources
of commit af8a881 (no RTL or bench change since run R3), at 3 threads:

.. code-block:: sh

   signoff run signoff/laredo_ubp.toml --only mutants -j 3 --out build/signoff/mut_p3
   signoff run signoff/laredo_ubp.toml --only mutants -j 3 --out build/signoff/mut_p5

The first run had no ``patience`` key in signoff/laredo_ubp.toml. The
second had ``patience = 5`` (commit 5a107f9). The check needs only the
sources, so ``--only mutants`` is the whole of it.

The two survivors
-----------------

Sign-off treats each surviving mutant in two steps: the set-aside
analysis (``proofs/spreadN.log``, ABC's ``pdr`` on a miter of what the
mutant may change) and the equivalence proof (``proofs/proofN.log``,
ABC's ``dprove``). Each runs under a CPU limit that the command line
states. The tool's lines for the two mutants, with patience unset::

   note: survivor 8 (all): rtl/top/ubp_bcast.sv:132: the case match for 'CONFIG: begin' stuck at 1 as the condition of 'CONFIG: begin', in the logic of u_bcast.config_q
   note: survivor 22 (all): rtl/common/ubp_sram512x64.sv:43: 'bist_en_q != bist_en_prev_q' stuck at 0, in the logic of u_part3.u_trace0.quiet

.. list-table::
   :header-rows: 1

   * - Mutant
     - Step
     - CPU limit
     - Last line of the log
     - Outcome
   * - 8, ``u_bcast.config_q``
     - set-aside analysis
     - ``prlimit --cpu=21``
     - ``25 : ... 24 657 14.33 sec`` (frame 25)
     - stopped on the limit, no verdict
   * - 8
     - proof
     - ``prlimit --cpu=20``
     - empty log
     - stopped on the limit, no verdict
   * - 22, ``u_part3.u_trace0.quiet``
     - set-aside analysis
     - ``prlimit --cpu=21``
     - ``Output 0 of miter "spread" was asserted in frame 55. Time = 11.20 sec``
     - decided: not set aside
   * - 22
     - proof
     - ``prlimit --cpu=20``
     - empty log
     - stopped on the limit, no verdict

The next step of mutant 8 started 21 s after its analysis did, so the
analysis ran to its limit. PDR was still opening frames (25 at 14 s) with
its clause count growing. Every empty proof log of the run (16 of them,
caught mutants among them) belongs to an ABC process that the limit
stopped before it wrote anything.

Mutant 22 differs in kind. Its analysis ended with a counterexample, so
by the tool's analysis the mutant changes more than the macro's pins while
idle. A longer time-out cannot set it aside.

Patience
--------

With ``patience = 5`` the run gave the same verdict for every one of the
52 mutants drawn (50 counted and 2 replaced as equivalent), and the same
limits: ``prlimit --cpu=21`` for the analysis and ``--cpu=20`` for the
proof. Mutant 8's analysis again stopped at frame 25 (13.47 s), and
mutant 22's again found its counterexample at frame 55
(11.61 s). Two further runs on copies of the configuration with
``patience = 1`` and ``patience = 6`` (build/probe/, stopped once the
first proofs had started) wrote the same two limits. The bench runs' own
CPU limits (``ulimit -S -t``, 11 to 29 s) follow each run's measured time
and did not grow with patience either. No run printed anything about
patience.

So patience does not reach the mutant check in signoff 1.6d, although
``signoff help`` says that it multiplies every tool's time-out, and the
mutant logs give no reason for any particular value. The value 5 is kept
for the DRC decks, because the kit's extra rules took 2 hours 35 minutes
in run R1 (``extra4.drc``) and 7,111 s in run R3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Patience unset
     - Patience 5
   * - Whole draw caught
     - 25 of 30 (83.3%, bar 85%)
     - 25 of 30 (83.3%, bar 85%)
   * - Control draw caught
     - 17 of 20 (85%, bar 70%)
     - 17 of 20 (85%, bar 70%)
   * - Proved equivalent and replaced
     - mutants 15 and 91
     - mutants 15 and 91
   * - Mutant check
     - 658 s
     - 663 s
   * - Mutant 8
     - survived, undecided
     - survived, undecided
   * - Mutant 22
     - survived, not set aside
     - survived, not set aside

Stand-in checks
---------------

Since the tool leaves mutant 8 undecided, ``make mutant-proof``
(scripts/mutant_proof.py) proves it on the smallest sound cone,
``ubp_bcast`` with its FIFO, with SymbiYosys and ABC's ``pdr``. The
verification chapter, section "Mutants", gives its rules::

   mutant proof: sby status PASS, exit 0, 624.6 s
   mutant proof: PASS, the mutant changes no output of ubp_bcast under these rules

``make mutant-proof-bad`` runs the same proof with the clear of
``config_q`` at ``start`` also removed, which the equivalence depends on::

   SBY 15:59:27 [config] summary:   failed assertion miter._witness_.assert_auto_miter_cc_273_create_miter_equiv_3157 at  step 9
   mutant proof: PASS, the proof fails on the bad mutant as it must

``make mutant-assert`` (scripts/mutant_assert.py) builds the bench in
Verilator on copies of the RTL in build/, where the assertions of
``ubp_sram512x64`` are checked, as in every Verilator build of the RTL
(sign-off's mutant runs use a netlist that has none). It has three
variants of the wrapper, each changed in ``u_part3.u_trace0`` alone:
the RTL as written, a BIST access planted in the second quiet cycle, and
mutant 22.

The planted access failed the assertion, and mutant 22 passed every run::

   mutant assert:   test=bist,sram_fault=u_part2.u_trace0.u_macro_300_17_1_4: FAIL (0.0 s), [4038000] %Error: ubp_sram512x64.sv:92: Assertion failed in laredo_ubp_tb.dut.u_part3.u_trace0.assert_no_access_around_bist_enable: 'assert' failed.
   mutant assert: planted access fails the assertion in test=bist,sram_fault=u_part2.u_trace0.u_macro_300_17_1_4
   mutant assert: FAIL, mutant 22 passed the assertion in every run (12 of 12 runs passed)

.. list-table::
   :header-rows: 1

   * - Variant of ``u_part3.u_trace0``
     - Runs passed
     - Assertion failed
   * - RTL as written
     - 12 of 12
     - never
   * - BIST access planted in the second quiet cycle
     - 11 of 12
     - ``test=bist``, at 4,038 ns
   * - Mutant 22
     - 12 of 12
     - never

Each run of the two changed variants printed that exactly one instance,
``laredo_ubp_tb.dut.u_part3.u_trace0``, took the change. The three builds
and their runs took 17 minutes. So the assertion does not catch mutant 22,
although the verification chapter had said that it sees the change. The assertion fails only
on an access in a quiet cycle, and in no run does either port of the bank
issue one there. The mutant changes the macro's enables in none of the
runs, and ``make mutant-assert`` stays failing. What the tool's
counterexample at frame 55 does was not traced, because the tool does not
write it out.

A third run of the same command on the recorded commit (``--out
build/signoff/mut_final``, 621 s) read the new pending row and ended
``OPEN  mutants`` with 25 of 30 again. Its control draw numbered the
voxel-bank survivor 98 instead of 97, as run R3 had also seen.

What was not done
-----------------

The other three survivors of the whole draw (the lost resets of
``u_ingest.pipe_valid_q`` and of the ``pwr_good`` synchronizer, and the
array reset left released in a power-down) were not worked on and stay as
signoff/pending lists them. The stand-in proof covers mutant 8 alone. It
does not replace the mutant in sign-off's draw, so the figure stays 25 of
30. The DRC time-out at patience 5 was not seen in a run.
