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
       apart across a register write, a u_pos write and a register read, and
       four resets of random kind at random times of a pass.
     - Port levels during each reset, ERROR for an access started in
       ``rst_n``, the access in flight done as issued or not at all, an
       access in the first ``hclk`` cycle after release, every register and
       four memory words after each reset, the pass through ``hresetn``
       exact, and recovery after ``rst_n``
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
     - Two full March C- runs. Requests during BIST, in the drain, with
       ingest mid-channel and with a channel staged.
     - BIST_DONE, BIST_PASS and BIST_FAIL = 0. No ingest beat is taken while
       BIST runs, PASS_START and PWR_OFF are refused, memory accesses end
       with ERROR and change nothing, and register accesses are served.
       u_pos and u_wgt read 0 after BIST. BIST_START is refused with the
       array off, in the drain, with ingest mid-channel and with a channel
       staged. A pass after each BIST is exact.
     - R7, S3 and the BIST requirement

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
   * - ``boundary_cycles``
     - ``test=boundary``
     - ``clk`` cycles between the first result of pass 0 and the first
       result of pass 1, less NCHAN x 2,048 (the peak at one lane): what the drain, the weight
       reload and the restart add to a pass

Results
-------

The verdicts and figures below come from
``signoff run signoff/laredo_ubp.toml --only lock,design,bench`` (signoff
1.6d, Verilator 5.046) on the RTL of this checkout, with ``LANES`` = 1. The
lock and design checks pass, and all eleven runs pass. ``signoff run
signoff/ubp_part.toml --only design,bench`` gives the same runs and
figures, with the partition found as ``u_part0`` to ``u_part3``. Coverage
passes at the block level. The mutant check does not: 24 of 30 mutants of
the block's draw and 22 of 30 of the partition's are caught (bar 26), and
the survivors stand in signoff/pending with their causes.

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
   * - ``test=boundary``
     - BENCH PASS
     - ``boundary_cycles`` 8,766
   * - ``test=power``
     - BENCH PASS
     -
   * - ``test=bist``
     - BENCH PASS
     -

``test=resets`` fails, and stays in the list of runs. An access whose address
phase comes in the first ``hclk`` cycle after ``hresetn`` is released ends
OKAY with no effect: the first read of NCHAN after ``hresetn`` alone returns
0 (at 12,095 ns with seed 1), and the first write of TERM_SHIFT after
``hresetn`` alone, or after both resets, is lost. The interface chapter
requires that the first access after the release of ``hresetn`` is served
normally, and that an access after ``rst_n`` either ends with ERROR and no
effect or completes. Every other check of the run passes, including all
accesses met by ``rst_n`` alone and every in-flight access met by
``hresetn``.

The checks were seen to fail on bad input as well as on the RTL. With one
word of ``expect0.hex`` of the case ``range`` changed in a copy (read through
``+cases``), ``test=range`` reports that voxel and ends with BENCH FAIL.

The coverage and mutants checks need every run to pass, so they have not
judged this RTL yet.

Rules the bench reads a certain way
-----------------------------------

Where the interface chapter leaves a point open, the bench takes the reading
below and checks nothing beyond it.

* The minimum reset length is taken as 136.16 ns, the longer of its two
  stated parts, since the 134 ns given beside them is shorter than 16
  ``clk`` cycles.
* u_pos and u_wgt keep their words through ``rst_n``, because a reset
  changes registers and an interrupted access only.
* A read of CTRL must complete OKAY. Its data is not checked.
* Bit 63 of a u_pos entry is written as the case gives it and never compared
  on read-back.
* PWR_DONE after a power fault, and BIST_START while BIST runs, are not
  checked.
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
* A change to the quiet cycles around ``A_BIST_EN``, which only the assertion
  in ``ubp_sram512x64`` sees, since the macro's model ignores them.
* A change to the trace-bank arbitration that costs stall cycles but leaves
  every sum exact, which shows only as a lower ``throughput_pct``.
* Extra SRAM reads, and the array reset left released through a power-down
  of an idle array, since the bench cannot remove the partition's supply.

Beyond these, the bench leaves the following out:

* Verilator simulates two states, so the unknown-output checker can fail
  only in a four-state simulator. The array-off simulation of the final
  netlist with the partition outputs forced unknown is a separate script.
* Scan shift is held off throughout. ``test_mode`` is raised once, at the end
  of ``test=power``, to check that it forces ``pwr_en`` high and keeps the
  register crossing out of reset.
* BIST with a faulty macro, so BIST_FAIL and a failing BIST_PASS are never
  seen. That needs a fault model in the netlist simulation.
* AHB memory accesses that meet the broadcast's read of the same entry are
  reached only as often as the boundary runs make them. The bench does not
  see the port arbitration.
* A BIST request with an AHB memory access in progress cannot be made,
  since the bench has a single AHB master.
* The bench runs at the nominal periods only. It does not vary the clock
  ratio beyond the seeded ``hclk`` phase.
