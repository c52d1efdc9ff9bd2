Verification
============

The testbench ``laredo_ubp_tb`` drives ``laredo_ubp`` at its ports only, as a
host, a trace source, a result sink and the board's power supervisor would.
It was written from the specification and the interface chapter, not from the
RTL. Every result beat is compared with the sums that the reference model
writes into ``tests/cases/`` (see the model chapter, "Case files"), and every
register, memory word and port rule that the interface chapter states is
checked where a run reaches it. The partition ``ubp_part`` is tested where it
stands, as ``dut.u_part0`` to ``dut.u_part3``.

Running the bench
-----------------

Sign-off builds the bench with Verilator and runs it once for each entry of
``bench.plusargs`` in ``design.json``. You run the same from the top of the
checkout:

.. code-block:: sh

   signoff run signoff/laredo_ubp.toml --only design,bench
   signoff run signoff/ubp_part.toml --only design,bench

The logs of each run are in ``build/signoff/<name>/bench/``. The bench prints
its progress as it goes, an ``ERROR`` line with the time for every failed
check, ``FIGURE`` lines for the measured figures, and ``BENCH PASS`` or
``BENCH FAIL`` as its last line.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - The run (table below). The default is ``workload``.
   * - ``+seed=N``
     - Seed of the bench's own random numbers (xorshift), which pick the
       ``hclk`` phase, stalls, reset times and data. A run is repeatable
       from its seed.
   * - ``+case=NAME``
     - The case folder used by ``test=backpressure`` (default ``small``)
   * - ``+period_ns=T``
     - The ``clk`` period, 8.51 ns. Sign-off adds it to every run.
   * - ``+cases=DIR``
     - Folder of the case files, ``tests/cases`` by default. You can point
       it at a changed copy to see a check fail.
   * - ``+max_errors=N``
     - Stop after N failed checks, 30 by default

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/laredo_ubp_tb.sv``
     - The bench module: clocks, the instance ``dut``, run selection
   * - ``tb/ubp_tb_ahb.svh``
     - AHB-Lite master, register access tasks, reset values of the register map
   * - ``tb/ubp_tb_stream.svh``
     - Case loading, ingest source, result scoreboard
   * - ``tb/ubp_tb_board.svh``
     - Board supply model and the reset drivers
   * - ``tb/ubp_tb_checks.svh``
     - Port checkers that run in every run
   * - ``tb/ubp_tb_flows.svh``
     - Host procedures: power-up, power-down, loading a case, running passes
   * - ``tb/ubp_tb_tests.svh``
     - One procedure per run

How the bench drives the block
------------------------------

``clk`` runs at the period given by ``+period_ns`` and ``hclk`` at 13.33 ns,
started at a phase between 1 and 12 ns that the seed picks, so the two clocks
meet at every relative phase over a run. Every interface is sampled 10 ps
before the rising edge of its clock and driven with nonblocking assignments
on the edge. This keeps the bench independent of the order in which the
simulator wakes processes at an edge, which differs between simulators.

The AHB-Lite master issues one transfer at a time through a single bus
process. It drives the address phase on an ``hclk`` edge, waits for
``hreadyout``, and abandons a transfer that ``hresetn`` meets, as a master in
the same reset would. The ``regs`` run also issues a pipelined sequence, in
which each address phase overlaps the previous data phase and an ERROR
response falls in the middle. ``hready`` is ``hreadyout``, since the block is
the only slave.

The ingest source offers the beats of ``stream.hex`` in order and holds a beat
until it is taken. With a stall rate set, it leaves ``s_axis_tvalid`` low in
random cycles between beats. The result sink raises ``m_axis_tready`` always,
never, or at random with bursts of a fixed level. The scoreboard keeps a list
of the passes that the host has started and compares each beat with
``expect0.hex`` or ``expect1.hex``, or with 0 for a pass whose weights are all
zero. It checks ``m_axis_tlast`` on voxel 2,047 of each brick and fails on a
beat that no pass accounts for.

The board model raises ``pwr_good`` 20 ``hclk`` cycles after ``pwr_en`` rises
and drops it 8 cycles after ``pwr_en`` falls. A run can make the fall late
(300 cycles, a stale ``pwr_good``) or force a fault (``pwr_good`` low while
``pwr_en`` is high). The model steps on ``hclk``, so ``pwr_good`` is
asynchronous to ``clk``.

Each reset is driven at its minimum length wherever the interface chapter's
rule is tested: 136.16 ns, the longer of 16 ``clk`` cycles (136.16 ns) and
10 ``hclk`` cycles (133.30 ns). The bench moves a reset edge 30 ps later when
it would fall inside the 10 ps sampling guard of either clock.

Runs
----

The last column names the design review's case (R and S numbers) or the
requirement that the run covers.

.. list-table::
   :header-rows: 1
   :widths: 18 30 34 18

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``test=workload``
     - Case ``workload``. Registers and memories are written over AHB, and
       the 32 channels are streamed back to back. PASS_START is written once
       both stage buffers are full.
     - All 8,192 sums, the idle state, PASS_DONE, BCAST_CHAN, ERROR and
       ``irq``
     - R1, the throughput requirement and the activity for power
   * - ``test=regs``
     - Every register and both memories over AHB, every command in every
       state that refuses it, and one pass of one channel with zero weights
     - Reset values, writable fields and reserved bits, ignored writes to
       read-only registers, ERROR without effect for every other ``hsize``
       and for misaligned and unmapped addresses, IDLE and unselected
       transfers, twelve pipelined transfers, u_pos and u_wgt read-back and
       half writes, W1C of IRQ_STATUS and ERROR, ``irq`` under every
       IRQ_ENABLE, and every refusal rule of the command table
     - The register map and the command table
   * - ``test=resets +seed=1``
     - Case ``small``. ``hresetn`` alone in a pass and ``rst_n`` alone in the
       drain, each with a write in flight, and both while a channel streams.
       Then a minimum-length reset of each kind started at 30 points 4.1 ns
       apart across a register write, a u_pos write and a register read,
       four resets of random kind at random times of a pass, and both resets
       released apart at 16 points (``rst_n`` 0 to 27 ns after ``hresetn``)
       with a SOUND write on the third ``hclk`` edge after ``hresetn``.
     - Port levels during each reset, ERROR for an access started in
       ``rst_n``, the access in flight done as issued or not at all, an
       access in the first ``hclk`` cycle after release, every register and
       four memory words after each reset, the pass through ``hresetn``
       exact, recovery after ``rst_n``, and SOUND written after OKAY and at
       its reset value after ERROR
     - R6 and S2, resets at their minimum length, alone and together
   * - ``test=channels``
     - Case ``channels`` (a short and a long channel). Then ``rst_n`` at beat
       200 of a channel while the source goes on with the rest of it.
     - All sums of the case with SHORT_CHAN and LONG_CHAN. After the reset,
       the rest of the channel must be staged as a short channel in
       ``u_stage0`` (STATUS 0x280, SHORT_CHAN), a pass of it with zero
       weights must give zeros, and the whole case again its sums.
     - R8
   * - ``test=range``
     - Case ``range``
     - All sums, with voxels at i_s = 2,046 and 2,047, indices up to 2,135,
       D = 0 and D = 2^40
     - R9
   * - ``test=backpressure +case=small +seed=2``
     - Case ``small`` with ``s_axis_tvalid`` low in 35% of cycles and
       ``m_axis_tready`` high in 55%, in bursts
     - All sums, ``m_axis`` beats held until taken, and DRAIN_BUSY with
       ENGINE_BUSY while a pass is part-way out
     - R4
   * - ``test=backpressure +case=boundary +seed=3``
     - Case ``boundary`` under the same stalls, with pass 1's weights written
       as BCAST_CHAN allows
     - Both passes' sums
     - R4 and R2
   * - ``test=backpressure +case=conflict +seed=4``
     - Case ``conflict`` (SOUND of 12 samples a voxel pitch, detectors 12 to
       17 mm away) under the same stalls, so that both trace banks are read
       in most cycles and broadcast writes queue and are forced
     - All sums
     - R1 and R4
   * - ``test=banks``
     - Case ``banks``: every step of channels 0 to 3 reads trace bank 0 and
       none reads bank 1, and channels 4 to 6 read only bank 1, so the
       broadcast writes into the bank that is read go only when they are
       forced. The last channel reads word 511 (samples 2,044 to 2,047).
       PASS_START is written once both stage buffers are full.
     - All 8,192 sums, and the cycles from PASS_START to the first result
       against the bound that the write-wait rule gives (see "Write-wait
       bound")
     - R1, and the wait limit of the partition chapter, "Trace banks"
   * - ``test=boundary``
     - Case ``boundary``. Pass 1's weights are written during pass 0 as soon
       as BCAST_CHAN passes each entry, and the second PASS_START as soon as
       PASS_BUSY is low.
     - Both passes' sums in order, and a refused PASS_START while PASS_BUSY
     - R2
   * - ``test=power``
     - Power-up, power-down, a refused power-down while busy, a stale
       ``pwr_good``, a power fault in the drain with ``m_axis_tready`` low, a
       fault in the SETTLE count, and recovery
     - PWR_DONE on ``irq`` between SETTLE + 20 and SETTLE + 28 ``clk``
       cycles after ``pwr_good`` (plus four ``hclk`` cycles for the ``irq``
       synchronizer). ``pwr_en`` falls at least 6 ``clk`` cycles after the
       PWR_OFF address phase, stays low until the stale ``pwr_good`` has
       fallen, and falls within 6 cycles of a fault. After a fault PWR_FAULT
       is set, the pass and drain are abandoned and no further beat leaves.
       Registers are read with the array off, and the next pass is exact.
     - S1 and array-off AHB reads
   * - ``test=bist``
     - Two full March C- runs, one cut short by a supply fault between
       1,500 and 2,500 cycles after BIST_START, and a fourth with one cell
       of one macro stuck (``+sram_fault``), which must set exactly that
       macro's BIST_FAIL bit. Requests during BIST, in the
       drain, with ingest mid-channel and with a channel staged.
     - BIST_DONE, BIST_PASS and BIST_FAIL = 0. No ingest beat is taken while
       BIST runs, PASS_START and PWR_OFF are refused, memory accesses end
       with ERROR and change nothing, and register accesses are served.
       u_pos and u_wgt read 0 after BIST. BIST_START is refused with the
       array off, in the drain, with ingest mid-channel and with a channel
       staged. After the fault, ``pwr_en`` falls within 6 cycles, BIST ends
       with BIST_FAIL = 0xFFFFF, BIST_PASS low, BIST_DONE and PWR_FAULT set
       and PWR_DONE clear. A pass after each complete BIST is exact.
     - R7, S3 and the BIST requirement

Write-wait bound
~~~~~~~~~~~~~~~~

In the case ``banks`` the detectors of channels 0 to 6 lie about 151 voxels
out along -x and SOUND is 8 samples a voxel pitch, so along each row a step
moves the sample index by two words of one parity. Every step of channels 0
to 3 reads a new word of bank 0 and none reads bank 1, and channels 4 to 6 do
the same with bank 1. A write into the bank that is read then goes only when
it is forced: it waits 8 cycles and the forced cycle writes it, so the 256
words of that bank take 9 x 256 = 2,304 cycles, and the walk of 2,049 cycles
gains one stall for each forced cycle. With about 20 cycles before the POS
word of the next channel may leave the queue, a channel takes at most 2,325
cycles. The partition chapter gives about 520 cycles for the load of channel 0
and about 26 for the end of the pass, and the last channel, which has no load
behind it, walks in 2,049 cycles. The pass therefore takes at most
520 + 7 x 2,325 + 2,049 + 26 = 18,870 cycles, and the run fails above 19,250,
2% more. A write queue that never forced its writes would hold the load of
each channel until the walk before it ends, which adds about 500 cycles a
channel.

Port checkers
-------------

These run in every run from the second edge of each clock in the first
reset. A flop that starts at its reset value sees no reset edge in
simulation and takes that value at its first clock edge, so the bench judges
no output before then.

.. list-table::
   :header-rows: 1

   * - Checker
     - Rule
   * - Ports in ``rst_n``
     - ``s_axis_tready``, ``m_axis_tvalid`` and ``pwr_en`` low at every
       ``clk`` sample while ``rst_n`` is low
   * - Ports in ``hresetn``
     - ``hreadyout`` high, ``hresp`` OKAY and ``irq`` low at every ``hclk``
       sample while ``hresetn`` is low
   * - ERROR response
     - Two cycles: ``hresp`` high with ``hreadyout`` low, then both high
   * - Result stream
     - A beat that is offered stays offered, with ``m_axis_tdata`` and
       ``m_axis_tlast`` unchanged, until it is taken
   * - ``pwr_en``
     - After ``pwr_en`` falls it rises again only once ``pwr_good`` has been
       low at two ``clk`` samples
   * - Unknown outputs
     - No output is X or Z once reset has acted (the ``power`` run turns it
       on from its first reset)

The assertions that need internal signals are in the RTL, and Verilator
checks them in every run: the quiet edges around each SRAM's ``A_BIST_EN``
(``ubp_sram512x64``), the accumulation loop (``ubp_vacc``), the broadcast and
trace-write queues (``ubp_bcrx``, ``ubp_tbank``), trace writes into the half
that the lanes read (``ubp_tbank``) and the partition inputs while the array
is off (``laredo_ubp``). A failed assertion stops the run as a failure.

Figures
-------

Sign-off records each ``FIGURE`` line as a figure named ``bench_`` and the
name, so the locked goal reads ``bench_throughput_pct``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Definition
   * - ``throughput_pct``
     - ``test=workload``
     - 100 x NCHAN x 2,048 / T, with T the ``clk`` cycles from the
       completion of the PASS_START write to the first ``m_axis_tvalid``
       (specification, "Throughput"). The goal is at least 80.
   * - ``cycles``
     - ``test=workload``
     - T itself
   * - ``peak_from_ns``, ``peak_to_ns``
     - ``test=workload``
     - The peak-power window: from the first ingest beat taken after
       PASS_START (a stage buffer freed by the broadcast, so the lanes are
       gathering) to the last beat of the stream. In between the lanes
       gather at full rate while the next trace loads.
   * - ``banks_cycles``
     - ``test=banks``
     - ``clk`` cycles from the completion of the PASS_START write to the
       first ``m_axis_tvalid``. The run fails above 19,250.
   * - ``boundary_cycles``
     - ``test=boundary``
     - ``clk`` cycles between the first result of pass 0 and the first
       result of pass 1, less NCHAN x 2,048 (the peak at one lane): what the drain, the weight
       reload and the restart add to a pass

Results
-------

The verdicts and figures below come from these commands, run on the RTL of
this checkout with ``LANES`` = 1 (signoff 1.6d, Verilator 5.046, three
threads):

.. code-block:: sh

   signoff run signoff/laredo_ubp.toml --only bench,coverage,mutants,gatesim -j 3
   signoff run signoff/ubp_part.toml --only bench,coverage,mutants,gatesim -j 3

All twelve runs pass at both levels, and the partition level gives the same
figures, with the partition found as ``u_part0`` to ``u_part3``. The twelve
runs take 5.7 s of simulation together.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - ``test=workload``
     - BENCH PASS
     - ``throughput_pct`` 99.13, ``cycles`` 66,111, ``peak_from_ns``
       31,883, ``peak_to_ns`` 529,010
   * - ``test=regs``
     - BENCH PASS
     -
   * - ``test=resets +seed=1``
     - BENCH PASS
     -
   * - ``test=channels``
     - BENCH PASS
     -
   * - ``test=range``
     - BENCH PASS
     -
   * - ``test=backpressure`` (all three)
     - BENCH PASS
     -
   * - ``test=banks``
     - BENCH PASS
     - ``banks_cycles`` 18,750 (bound 19,250)
   * - ``test=boundary``
     - BENCH PASS
     - ``boundary_cycles`` 8,766
   * - ``test=power``
     - BENCH PASS
     -
   * - ``test=bist``
     - BENCH PASS
     -

Coverage
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - ``laredo_ubp``
     - 99.22% (1,148 of 1,157)
     - 98.82% (501 of 507)
   * - ``ubp_part``
     - 99.64% (548 of 550)
     - 99.11% (222 of 224)

Both levels pass the bar of 90%. The points that no run reaches are the
conflict branch of ``ubp_tbank`` (lines 143 and 144), which only two lanes
can take, the branch of ``ubp_tbank`` that would hold an overdue write that
did not go (line 209), although a forced cycle always writes it, and the
default arms of the state machines in ``ubp_bcast``, ``ubp_ingest``,
``ubp_mbist`` and ``ubp_pwrseq``, which no input leads to. Before the run
``test=banks`` and the supply fault in ``test=bist`` were added, the block
level stood at 98.79% of lines and 98.62% of branches, since the BIST abort
on a fault was never taken. The partition figures did not change.

Mutants
~~~~~~~

The figures below come from these commands, with the SRAM model of the
next subsection given to sign-off as the macro's model:

.. code-block:: sh

   signoff run signoff/laredo_ubp.toml --only bench,mutants -j 3 --out build/signoff/h_mut_top
   signoff run signoff/ubp_part.toml --only bench,mutants -j 3 --out build/signoff/h_mut_part

Both benches passed all twelve runs (9.6 s of simulation at the block level,
7.9 s at the partition level).

Run M1 repeated the block's check alone (``--only mutants``), with
``patience`` unset and at 5, and gave the same figures and the same
survivors. Run M2 tried it once more at ``patience`` 5 with signoff 1.6d
on commit b352db4's sources, with the same figures and survivors.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Caught
     - Bar
   * - ``laredo_ubp``
     - all
     - 25 of 30 (83%)
     - 26 of 30
   * - ``laredo_ubp``
     - control
     - 17 of 20
     - 14 of 20
   * - ``ubp_part``
     - all
     - 26 of 30 (87%)
     - 26 of 30
   * - ``ubp_part``
     - control
     - 19 of 20
     - 14 of 20

The partition level reaches its bar. The block level misses it by one
mutant. Both levels gained the BIST compare, which the run
``test=bist +sram_fault=...`` now catches (mutant 4 at the block level, the
compare of ``u_part2``'s collar stuck at 0 for ``u_trace0``, and mutant 7 at
the partition level, ``u_bist_collar.cmp_q`` stuck at 0). Before the model,
the same draw gave 24 of 30 at the block level and 25 of 30 at the
partition level. The partition level had risen from 23 to 25 earlier with
the case ``banks``. With the walker's plane counter stepping while a forced
write stalls the step at the last voxel of a plane, the walk ends a plane
early and the sums of the first channel differ from voxel 0 on. With the
write queue of bank 0 never forcing its writes, the pass takes 19,755 cycles
and the run fails on its bound.

Stuck-cell SRAM model
^^^^^^^^^^^^^^^^^^^^^

Sign-off simulates every RM_IHPSG13_1P_512x64_c2_bm_bist with the project's
own model (``tb/sram_model/RM_IHPSG13_1P_512x64_c2_bm_bist.sv``) in place of
the kit's. The model follows the kit's functional model cycle for cycle on
both ports: ``A_BIST_EN`` selects the clock and every input of one port, the
bit mask merges the written word, and a write with the read enable high
drives the merged word out. It differs only when a run plants a stuck cell
with this plusarg:

.. code-block:: text

   +sram_fault=<instance>:<word>:<bit>:<value>[:<BIST entry>]

Every instance compares its own path (``%m``) with the instance name from the
end, so ``u_part2.u_trace0.u_macro`` names exactly one macro. From the BIST
entry given (the count of rises of its ``A_BIST_EN``, or from the start when
it is 0 or left out), that bit of that word reads and stores the value. The
instance prints the cell when it takes it and again when the cell becomes
stuck.

``test=bist`` carries the plusarg at both levels. The bench has twelve runs,
the most that sign-off allows, so the stuck cell rides on the existing run
instead of a run of its own. Its first three BIST starts (the first March
C-, the one cut by a supply fault and the second March C-) see sound
macros, and the passes between them are unchanged. Then a fourth March C-
runs with the cell stuck, and BIST_FAIL must read exactly the bit of the
named macro, with BIST_PASS low and BIST_DONE set.

.. list-table::
   :header-rows: 1

   * - Level
     - Plusarg
     - BIST_FAIL
   * - ``laredo_ubp``
     - ``u_part2.u_trace0.u_macro:300:17:1:4``
     - 0x00001000 (bit 12)
   * - ``ubp_part``
     - ``u_part0.u_trace0.u_macro:77:40:0:4``
     - 0x00000010 (bit 4)

``make sram-model-check`` (``tb/sram.mk``) runs the same random traffic on
the kit's model and on the own model, in Verilator and in Icarus, and
requires equal traces of ``A_DOUT``. The traffic covers 200,000 ns with one
clock on both ports and 200,000 ns with a BIST clock of 7 ns, random
``A_BIST_EN`` changes, masks and write-through, and ends with a read of
every word through each port. Icarus keeps unknowns, so words read before
any write are compared too. Both simulators agreed (15,936 changes of
``A_DOUT`` in Verilator, 15,935 in Icarus).

The gate-level runs take the model too. ``signoff run
signoff/laredo_ubp.toml --only gatesim -j 3 --out
build/signoff/h_mut_top_gates`` and the same for ``ubp_part`` (``--out
build/signoff/h_mut_part_gates``) passed all 24 items each, and the run
with the stuck cell found its macro in every netlist. The flattened
netlists of sign-off name the cells with a second ``u_`` in front
(``u_u_part2``, ``u_u_trace0``), which the model accepts.

These checks were seen to fail:

* ``make sram-model-check-bad`` plants word 137, bit 41 stuck at 1 in the
  own model, and the Verilator traces differ from 23,855 ns on.
* ``test=bist`` with the stuck cell from BIST entry 5 reads BIST_FAIL
  0x00000000 in the fourth March C-, and from entry 3 reads 0x00001000 in
  the second. Both runs end with BENCH FAIL, and so does the run on the
  kit's model, which ignores the plusarg.

Survivors
^^^^^^^^^

Every survivor but the BIST compare had been traced to the ports twice
before the model came in, and no run within the interface chapter's rules
can fail on any of them. As a probe outside sign-off, the bench was built on
the mutated design that the check writes, with a trace of every block output
at every sample of its clock. Each survivor went through the twelve runs and
one more sequence: power cycles after a pass, after a one-channel pass and
after BIST, ``rst_n`` in the drain of partitions 1 to 3, and supply faults in
a drain and in a walk. For every survivor but one (the write age of
``u_part2`` below), every output had the value of the unmutated design at
every sample, so no check at the ports, whatever it tested, could have
failed. The survivors of ``h_mut_top`` and ``h_mut_part`` are the same
mutants, and the probe was not repeated with the new model. A stuck cell
changes only what one macro returns, so it cannot reach any of them.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why no run fails
   * - ``laredo_ubp``
     - Lost reset of ``u_ingest.pipe_valid_q`` and of the output stage of
       the ``pwr_good`` synchronizer
     - Both are fed by registers that the reset clears, so the first three
       ``clk`` edges of a reset clear them too, far inside its minimum length
       of 16 cycles, while every register that reads them is still held in
       reset. The stage-buffer words written in those edges are rewritten by
       the next channel, which writes all 512 words, before the broadcast
       reads that buffer.
   * - ``laredo_ubp``
     - CONFIG case match of ``u_bcast.config_q`` stuck at 1
     - ``config_q`` then counts on in later states, but it is read only in
       CONFIG, and PASS_START clears it before CONFIG is entered again. The
       mutant is equivalent, which ``make mutant-proof`` proves (below). The
       tool's own analysis and proof stop on their CPU limits.
   * - ``laredo_ubp``
     - Array reset left released in the CLAMP step of a power-down
     - PWR_OFF is accepted only with the engine idle, so the partitions keep
       the idle state that follows a pass or BIST. The next pass sets up
       everything that it reads: the CFG word restarts the channel count,
       the first POS word sets the trace half, the trace writes invalidate
       the read skip of every bank, and the first channel overwrites the
       sums. Only removing VDD_BP, which a simulation does not do, would
       show the mutant.
   * - ``laredo_ubp``
     - Second quiet cycle of ``u_part3.u_trace0`` around ``A_BIST_EN``
     - Neither port issues an access in that cycle. The BIST controller
       issues its first operation four cycles after it raises ``bist_en``
       and its last 24 cycles before it drops it, and the trace banks are
       idle whenever BIST starts or ends. The assertion in
       ``ubp_sram512x64`` does not see it either, because it fails only on an
       access in that cycle. Every run passed with the assertion checked
       (``make mutant-assert``, below).
   * - ``ubp_part``
     - Lost reset of ``u_align_tags``, ``u_bist_collar.fail_q`` and
       ``u_drain.active_q``
     - The sequencer runs the partition clock for 16 cycles in reset before
       every release, which flushes ``u_align_tags``. BIST clears the fail
       flags in ENTER before any compare, and BIST_FAIL is loaded only at
       the end of SETTLE. A drain left active reads only once the top raises
       ``vo_tready``, which it does only after the brick completes, and
       completion restarts the drain from pair 0.
   * - ``ubp_part``
     - Tail pointer of a trace write queue toggled by the other bank's
       pushes (``ubp_tbank.sv`` line 200)
     - TRACE words arrive in word order, so pushes alternate between the
       banks and the pointer still toggles once between two pushes of its
       own bank. The mutant is equivalent under the broadcast order of the
       interface chapter.
   * - ``laredo_ubp``, control
     - Read enable of the BIST port stuck at 1 in ``u_part3``'s collar
     - Every BIST write then also reads through into the capture register.
       The compares take only the data of the reads, so BIST_FAIL does not
       change.
   * - ``laredo_ubp``, control
     - Read enable of voxel bank 1 of ``u_part1`` held high
     - Each write-back of bank 1 also loads the written word into the
       capture register, and the next read of that bank reloads it before
       the add uses it. The drain never meets a write-back.
   * - ``laredo_ubp``, control
     - Bit 1 of the write age of one trace bank of ``u_part2`` inverted
     - That bank forces its writes after 10 waiting cycles instead of 8.
       Every sum stays exact, and the run ``test=banks`` takes 18,939 cycles
       instead of 18,750, inside its bound of 19,250. This is the only
       survivor that changes an output, and only in its timing (section
       "What is not covered").
   * - ``ubp_part``, control
     - Voxel bank select of the drain stuck at 1
     - Each drain read then reads both voxel banks. ``vo_tdata`` takes the
       bank of the pair, and no walk meets the drain, because the partition
       takes the next pass's CFG word only after its brick is drained.

The block level stays one mutant short of its bar. Of its five survivors of
the whole draw, one is equivalent and four change no output under the
interface chapter's rules, so no test at the ports can catch them.

Stand-in checks
^^^^^^^^^^^^^^^

Two survivors fall under sign-off's rules for replacing a mutant, and the
tool settles neither of them (run M1). For the CONFIG match of
``u_bcast.config_q`` (mutant 8), the set-aside analysis and the proof both
stop on their CPU limits of 21 s and 20 s. For the second quiet cycle of
``u_part3.u_trace0`` (mutant 22), the set-aside analysis ends in a
counterexample at frame 55, so the mutant stays. Raising ``patience`` does
not change this. The two limits were the same with it unset, at 1, at 5 and
at 6, and every verdict was the same unset and at 5. You run the project's
own checks of the two mutants with:

.. code-block:: sh

   make mutant-proof mutant-proof-bad
   make mutant-assert

``make mutant-proof`` applies mutant 8 to a copy of ``ubp_bcast`` in
build/, as the equivalent source change (``config_q`` counts on every
issued word, in every state), builds a miter of the two copies with Yosys
and proves it with SymbiYosys and ABC's ``pdr``. The proof holds under these
rules:

* Both copies start with every register at zero, as sign-off's mutant
  proof does.
* Every input of ``ubp_bcast`` is free in every cycle, ``rst_n`` included.
  The asynchronous reset is modelled by ``async2sync``.
* Every output is compared in every cycle, valid or not.
* The cone is ``ubp_bcast`` with its FIFO. The rest of the block is the
  same in both designs and sees ``ubp_bcast`` only through its outputs, so
  equal outputs give equal block outputs. No partition or SRAM lies in the
  cone, so none is cut out.

That ``config_q`` is read only in CONFIG is not assumed, because the proof
shows it. ``make mutant-proof-bad`` also removes the clear of ``config_q``
at ``start``, on which the equivalence rests, and the proof must then fail.

``make mutant-assert`` builds the bench in Verilator on copies of the RTL
in build/, with three versions of the wrapper, each changed in
``u_part3.u_trace0`` alone. Verilator checks the wrapper's assertion
``assert_no_access_around_bist_enable`` in every build of the RTL, and the
bench never turns it off. Sign-off's mutant runs use a netlist without
assertions instead. A version with a BIST access planted in the second
quiet cycle shows that the assertion is live in this build.

.. list-table::
   :header-rows: 1

   * - Target
     - Design
     - Result
     - Time
   * - ``mutant-proof``
     - mutant 8
     - PASS, proved equivalent
     - 625 s
   * - ``mutant-proof-bad``
     - mutant 8 without the clear at ``start``
     - fails as it must, counterexample at step 9
     - 11 s
   * - ``mutant-assert``
     - RTL as written
     - all twelve runs pass
     - 344 s to build
   * - ``mutant-assert``
     - BIST access planted
     - ``test=bist`` fails on the assertion at 4,038 ns
     - 329 s to build
   * - ``mutant-assert``
     - mutant 22
     - all twelve runs pass, so the target fails
     - 307 s to build

Mutant 22 is therefore not caught by the assertion. The change reaches the
macro's enables only when a port issues an access one cycle after an
``A_BIST_EN`` edge, and no run issues one. The target stays failing and is
listed in signoff/pending with the block's mutant figure.

Gate-level runs
~~~~~~~~~~~~~~~

The check ``gatesim`` repeats the twelve runs on each netlist from three
random starts and from all ones.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Result
   * - ``laredo_ubp``
     - Synthesized
     - All twelve runs pass from every start
   * - ``laredo_ubp``
     - Final
     - Fails: the flow was rebuilding the block when the check ran, and its
       routed database was missing. The synthesized netlist of that rebuild
       passed as above.
   * - ``ubp_part``
     - Synthesized
     - All twelve runs pass from every start
   * - ``ubp_part``
     - Final (run P12)
     - All twelve runs pass from every start

No bench change was needed for the netlists: the port checkers already
judge nothing before the second edge of each clock in reset.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each check added here was seen to fail once:

* With word 999 of ``expect0.hex`` of the case ``range`` changed in a copy
  (read through ``+cases``), ``test=range`` reports that voxel and ends with
  BENCH FAIL.
* The bound of ``test=banks`` fails on the partition mutant whose bank-0
  write queue never forces a write (19,755 cycles against 19,250).
* In a copy of the bench that expects BIST_FAIL = 0x7FFFF after the supply
  fault, ``test=bist`` reports the register reading 0xFFFFF and ends with
  BENCH FAIL.

Rules the bench reads a certain way
-----------------------------------

Where the interface chapter leaves a point open, the bench takes the reading
below and checks nothing beyond it.

* The minimum reset length is taken as 136.16 ns (16 ``clk`` cycles), which
  the interface chapter rounds to 136.2 ns.
* u_pos and u_wgt keep their words through ``rst_n``, because a reset
  changes registers and an interrupted access only.
* A read of CTRL must complete OKAY. Its data is not checked.
* Bit 63 of a u_pos entry is written as the case gives it and never compared
  on read-back.
* PWR_DONE is checked to stay clear after a power fault only in
  ``test=bist``. BIST_START while BIST runs is not checked.
* A result beat that is already offered when a power fault comes must stay
  until taken, as the "Result stream" section says. Beats not yet offered
  may be lost.

What is not covered
-------------------

Some faults cannot be seen at the ports, and a mutant of that kind survives
every run:

* A lost reset on a register that the next write overwrites anyway, such as
  a pipeline valid bit in ``ubp_ingest`` or the output stage of a
  synchronizer whose first stage is reset.
* A change to the quiet cycles around ``A_BIST_EN``, since the macro's model
  ignores them. The assertion in ``ubp_sram512x64`` sees such a change only
  when an access falls into a quiet cycle, and removing the second quiet
  cycle of ``u_part3.u_trace0`` passed every run with it checked.
* A change to the trace-bank arbitration that costs a few stall cycles but
  leaves every sum exact. It shows as a lower ``throughput_pct`` or a higher
  ``banks_cycles``, and fails a run only when the case ``banks`` passes its
  bound. A write wait of 10 cycles instead of 8 in one bank of ``u_part2``
  adds 189 cycles (18,939 against the bound of 19,250).
* Extra SRAM reads, and the array reset left released through a power-down
  of an idle array, since the bench cannot remove the partition's supply.
  A stand-in was tried (commit 5efc326, reverted in 60bcff9): a module
  bound into ``ubp_part`` from the bench forced eight of the partition's
  control flops (pass active, weight slots, queued broadcast words, a drain
  under way, busy and done) whenever ``pwr_en`` rose after ``pwr_good`` had
  fallen, until the partition's first clock edge. All twelve runs passed on
  the RTL with unchanged figures, and a copy of the sequencer that keeps the
  array reset released in the clamp stage failed ``test=power`` (result
  beats with no pass expected). Sign-off's design check rejected it
  (``bench/inside``: the bench may not reach inside the design), and its
  mutant runs flatten the partitions into the mutated netlist, so the bind
  found no ``ubp_part`` there and the mutant survived that run as well.

Beyond these, the bench leaves the following out:

* Verilator simulates two states, so the unknown-output checker can fail
  only in a four-state simulator. The array-off simulation of the final
  netlist with the partition outputs forced unknown is a separate script.
* Scan shift is held off throughout. ``test_mode`` is raised once, at the end
  of ``test=power``, to check that it forces ``pwr_en`` high and keeps the
  register crossing out of reset.
* BIST with a faulty macro in any place but the one stuck cell of
  ``test=bist``. The netlist BIST simulation plants its own fault.
* AHB memory accesses that meet the broadcast's read of the same entry are
  reached only as often as the boundary runs make them. The bench does not
  see the port arbitration.
* A BIST request with an AHB memory access in progress cannot be made,
  since the bench has a single AHB master.
* The bench runs at the nominal periods only. It does not vary the clock
  ratio beyond the seeded ``hclk`` phase.

Power-up bench
--------------

The files of the testbench and its cases are held by sign-off's ``lock``
check, so a test that they lack is added as a bench of the project's own.
``sim/powerup_tb.sv`` drives the RTL at the ports with the host and board
model of the netlist benches (``sim/netsim_host.svh``) and runs in
Verilator with the PDK's cell models and the macro model of the testbench:

.. code-block:: sh

   make sim-powerup sim-powerup-bad

The bench applies ``rst_n`` alone at its minimum length 48 times. After
each reset it writes SETTLE (8 in the first round, one more in each round
after it), sends PWR_ON and reads STATUS back to back. Every read must be
exactly 0x00000210 (PWR_BUSY and INGEST_IDLE) until the array is on, and
then 0x00000208 (ARRAY_ON and INGEST_IDLE) for four reads, and IRQ_STATUS
must then read PWR_DONE alone. Nothing is broadcast before PASS_START, so
ENGINE_BUSY must stay low (interface chapter, "Register map"). With SETTLE
growing by one cycle a round, the reads of the 48 rounds fall in each of
the first 40 ``clk`` cycles after the sequencer reaches its on state. That
was measured once with a trace of the sequencer and of the register bank's
STATUS reads, added to a copy of the bench outside the repository.

``make sim-powerup-bad`` runs the same bench on a copy of the RTL in
``build/sim/powerup/bad_rtl`` whose ``u_bcast.tag_valid_q`` resets to ones
(``ubp_bcast.sv`` line 169). That copy leaves two CFG words in the
broadcast FIFO after every ``rst_n``. They reach the partitions when the
clamps open and hold ENGINE_BUSY high for three cycles from the fifth
cycle after the sequencer reaches its on state, and the bench fails::

   [15812.28 ns] ERROR: round 9, SETTLE 17: STATUS read 5 is 0x0000020a, expected 0x00000210 or 0x00000208

The testbench reads STATUS in a power-up until ARRAY_ON is set, and in
``test=power`` once more after PWR_DONE reaches ``irq``. None of those reads
falls in the three cycles, and all twelve runs pass on that copy (Verilator,
the plusargs of ``design.json``, Verilator seed 1). Both targets run in
``make ci``. The bench runs on the RTL only, not on the netlists.

Netlist simulations
-------------------

Four short simulations of the gate-level netlists stand beside sign-off.
Each runs the top netlist with the partition netlist as its four
``u_part<p>`` instances, in Icarus Verilog, with the PDK's cell models and
the behavioural model of RM_IHPSG13_1P_512x64_c2_bm_bist. The benches and
their driver are in ``sim/``. Each target runs the simulation and a bad
input side by side, and passes only when the simulation passes and the bad
input fails:

.. code-block:: sh

   make sims
   make sim-scan sim-xstate sim-array-off sim-bist

The netlists are make variables. By default they are the final netlists
``build/flow/results/ihp-sg13g2/ubp_part/base/6_final.v`` and
``build/flow_top/results/ihp-sg13g2/laredo_ubp/base/6_final.v``. Before
those exist, you can write netlists from copies of the placed databases and
run on them:

.. code-block:: sh

   make sim-place-netlists
   make sims SIM_TOP_NETLIST=build/sim/laredo_ubp_place.v SIM_PART_NETLIST=build/sim/ubp_part_place.v

The logs, the generated includes and the model copies are in
``build/sim/<simulation>/``. The driver prints its progress and ends with
``PASS`` or ``FAIL``. A missing netlist or tool, a parse or compile error,
a crash and a time-out (``SIM_TIMEOUT``, 900 s for each simulation) all
fail.

.. list-table::
   :header-rows: 1
   :widths: 14 40 28 18

   * - Target
     - Run and checks
     - Bad input
     - The bad input gives
   * - ``sim-scan``
     - ``test_mode`` and ``scan_en`` high, every clock at 40 ns, a
       pseudo-random pattern (a one in about eight bits) on each of the 11
       ``scan_in`` bits for the longest chain plus 128 cycles. The length
       of each chain is the delay at which ``scan_out`` repeats
       ``scan_in`` exactly. It must equal the chain traced in the netlists
       from ``scan_in[k]`` through the SCD pins to ``scan_out[k]``, and
       every flop of both netlists must be on a chain.
     - The top netlist with the SCD pin of the middle flop of chain 9 tied
       low, in a copy
     - Chain 9 never repeats its pattern, and the trace finds the cut
   * - ``sim-xstate``
     - Both resets for 137 ns from time 0, then idle inputs and reads of
       ID, STATUS, IRQ_ENABLE and NCHAN. From the second edge of each
       clock inside the reset, no control output (``s_axis_tready``,
       ``m_axis_tvalid``, ``m_axis_tlast``, ``hreadyout``, ``hresp``,
       ``irq``, ``pwr_en``) may be unknown at any falling clock edge, and
       the reads must return the reset values.
     - ``rst_n`` held unknown
     - Unknown control outputs
   * - ``sim-array-off``
     - The array off from reset, then powered up and down through CTRL.
       Every output net of every ``u_part<p>`` instance is forced unknown,
       once after reset and once as ``pwr_en`` falls. Through the register
       accesses that follow each force and 200 ``clk`` cycles after them,
       no top flop (every flop of the top netlist, by name) and no bit of a
       block output may turn unknown. Registers, an ORIGIN register and a
       ``u_pos`` entry are written and read back, and PASS_START and
       BIST_START must be refused.
     - The clamp enable nets forced high
     - Unknowns in the partition capture registers
   * - ``sim-bist``
     - Power-up with SETTLE = 8, then BIST_START. STATUS is polled until
       BIST_BUSY falls. BIST_DONE, BIST_PASS and BIST_FAIL = 0 are
       required, and ``u_pos`` and ``u_wgt`` must read 0 afterwards.
     - A copy of the SRAM model in which word 300, bit 17 always reads 1,
       used for ``u_part2.u_voxel1`` alone
     - BIST_PASS low and BIST_FAIL exactly 0x00008000 (bit 15)

The PDK's flop and latch models switch Q with no delay, so a flop behind
more clock buffers than its neighbour sees the neighbour's new value in the
same time step. The driver therefore compiles a copy of the cell models,
under ``build/sim/``, that gives Q and Q_N a delay of 100 ps. Without it,
the partition netlist after its clock tree (run P8) shifted chains of 1,575
and 1,561 flops, and with it the expected 1,608 and 1,609.

In the array-off run, the flops that have no reset (their RESET_B tied high
by a ``sg13g2_tiehi``) are cleared once inside the block reset by forcing
those ties low. Every top flop is then known before the forces start, so
any unknown that appears later can only have come from a partition.

Icarus skips 68 conditional timing paths of the cell models (``sorry:
ifnone with an edge-sensitive path``). The driver counts these notices and
prints every other compiler message.

Results on the final netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make sims`` with its default netlists (the flow's ``6_final.v`` of the
partition from run P12 and of the block from run T6) passed in about
3.5 minutes with two threads, and each bad input failed as it must. The same
run on the block netlist of run T5 gave the same results.

.. list-table::
   :header-rows: 1
   :widths: 14 50 22 14

   * - Target
     - Netlist run
     - Bad input
     - Time
   * - ``sim-scan``
     - PASS. All 11 chains measure what the netlist traces: 1,608 and 1,609
       flops in each partition, 1,472, 1,472 and 96 at the top. All 3,040
       top flops and 3,217 partition flops are on a chain.
     - FAIL (chain 9 cut, 736 flops on no chain)
     - 108 s
   * - ``sim-xstate``
     - PASS. No control output is unknown after reset.
     - FAIL (``rst_n`` held unknown)
     - 19 s
   * - ``sim-array-off``
     - PASS. No top flop or output turns unknown with the 172 partition
       output nets forced unknown, from reset and again as ``pwr_en``
       falls, and every AHB read returns what was written.
     - FAIL (clamps forced open)
     - 30 s
   * - ``sim-bist``
     - PASS. The March test on all 20 macros ends within 5,640 ``clk``
       cycles with BIST_FAIL 0.
     - FAIL (stuck cell in ``u_part2.u_voxel1``, BIST_FAIL 0x00008000)
     - 45 s

Results on the placed netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the final netlists existed, the figures below came from
``make sims`` on netlists written by ``make sim-place-netlists`` from the
placed databases of runs P7 (partition) and T4 (top), with two threads.

.. list-table::
   :header-rows: 1
   :widths: 14 38 34 14

   * - Target
     - Netlist run
     - Bad input
     - Time
   * - ``sim-scan``
     - PASS. Chains 0 to 7 measure 1,608 and 1,609 flops for each
       partition, chains 8, 9 and 10 measure 1,472, 1,472 and 96. Each
       equals its traced chain, and all 3,040 top flops and 3,217
       partition flops are on a chain.
     - FAIL. Chain 9 never repeats its pattern. The trace stops after 736
       flops and finds 736 flops on no chain.
     - 80 s
   * - ``sim-xstate``
     - PASS. No control output is unknown from 36 ns on, and the reads
       return ID 0x55425001 and STATUS 0x00000200.
     - FAIL. Unknown control outputs from 36 ns on.
     - 14 s
   * - ``sim-array-off``
     - PASS. None of the 3,040 top flops is unknown before either force
       or after it, no output bit turns unknown, and every read returns
       what was written. 172 output nets are forced.
     - FAIL. The capture registers of every partition port (``bc_ready``,
       ``st_busy``, ``st_done``, ``vo_tvalid``, ``vo_tlast``,
       ``bist_fail``) turn unknown after the first force.
     - 27 s
   * - ``sim-bist``
     - PASS. BIST ends within 5,640 ``clk`` cycles of BIST_START, with
       BIST_PASS set and BIST_FAIL 0.
     - FAIL. BIST_PASS low, BIST_FAIL 0x00008000.
     - 30 s

``make sims`` took 2 minutes 32 seconds. As a probe outside ``make sims``,
a stuck cell (word 77, bit 5) was planted once in each of the 20 macros
with ``python3 sim/netsim.py bist --fault-macro NAME --fault-word 77
--fault-bit 5`` and the same netlists. Every run set exactly the BIST_FAIL
bit of its macro, from 0x00000001 for ``u_stage0`` to 0x00080000 for
``u_part3.u_voxel1``.

After reset, ``scan_out[8]`` and ``scan_out[9]`` stay unknown in functional
mode, because chains 8 and 9 end on ``u_pos.rdata_q[4]`` and
``u_wgt.rdata_q[60]``, which have no reset. These are test outputs, so the
simulation reports them and does not judge them.

Limits of the netlist simulations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Every cell switches with no delay except the 100 ps on Q. No SDF is
  read, so the simulations check function and connection, not timing.
* The scan run shifts only. No capture cycle is simulated, and no ATPG
  pattern is applied. The trace follows buffers, delay cells and inverters,
  so the gates at the partition boundary (the ``scan_in`` gating and the
  clamps) are checked by the simulation alone, and chain 2p + c is compared
  with chain c of the partition netlist.
* The four-state run applies both resets together from time 0 with idle
  inputs. Each reset alone and resets in mid-traffic are left to the RTL
  bench.
* In the array-off run the partition netlist keeps its clock gated and its
  reset asserted as the sequencer leaves them, and only its outputs are
  forced. The partition inputs while the array is off are not judged here,
  since the assertion in ``laredo_ubp`` covers them in the RTL bench. The
  ingest and result streams stay idle.
* The faulty SRAM model changes the read of one cell only. Coupling,
  address-decoder and write faults are not modelled, and the SRAM model
  runs without its timing checks (``FUNCTIONAL``).
* The final netlists are the flow's ``6_final.v``, which leave out the
  antenna diodes. Diodes have no function, so the simulations do not miss
  them.
