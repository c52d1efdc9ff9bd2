Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and later read again for a second set of cases.
Each row gives the failing case that was shown, its severity, the fix taken
into the specification, and the test or run that covers it. Run names are
those of the testbench (``test=...``) and of the flow records in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A detector at the pole with the brick near the centre: in most z
       slices every pair reads one word of trace bank 0 for a whole row.
       With a read in every cycle, bank 0 never has a free cycle and the
       broadcast, which writes in word order, stalls about 250 cycles a
       channel (80.4% before any other cost).
     - high
     - A bank is read only when the window needs a word that its capture
       register does not hold. Writes wait in a queue of at least two words
       a bank and take every cycle that no read needs; the lanes stall only
       when a write has waited too long.
     - ``test=workload`` (32 channels over the array, pole and rim included,
       ``FIGURE throughput_pct`` against the goal of 80)
   * - R2
     - ``u_wgt`` is rewritten for every pass and the drain adds 8,192
       cycles, which a figure inside one pass never sees. Back-to-back
       passes can read the previous pass's weights.
     - medium
     - BCAST_CHAN tells the host which weights it may rewrite; each pass
       starts on PASS_START; the pass-boundary cost is measured.
     - ``test=boundary`` (weights rewritten during the pass, both passes
       checked against the model, ``FIGURE boundary_cycles``)
   * - R3
     - With one lane, voxels 0 and 1 share a word and the second write-back
       lands five cycles after its read. With two lanes no read meets a
       pending write-back, so a forwarding mux would never be used.
     - medium
     - The partition chapter derives the voxel-word schedule for one and two
       lanes. At one lane the even voxel's term waits a cycle and each pair
       takes one read, one add and one write-back, so at neither size does
       a read meet a pending write-back. No forwarding mux is built; an
       assertion holds that a read never meets a pending write-back and that
       every write-back lands at most four cycles after its read. The
       partition is built with one lane.
     - Assertion in ``ubp_vacc``, active in every bench run
   * - R4
     - A partition's registered ``bc_ready`` falls at edge N, but the top
       still launches in cycle N; that partition refuses the word while the
       others store it, and the trace banks differ. The result path loses
       beats the same way.
     - medium
     - Credit flow control on the broadcast bus (ready means room for the
       round trip, a launched word is delivered) and on the result pushes
       (a 16-entry queue, ready while twelve entries are free).
     - ``test=backpressure`` (random ``m_axis_tready`` and source stalls,
       results checked word for word); queue overflow assertion in the
       partition
   * - R5
     - With ``test_mode`` high the sequencer resets to array off, and its
       flops sit on top chains, so shifting toggles the partition reset and
       ``pwr_en`` at 25 MHz.
     - high
     - ``test_mode`` forces the clamps open, the array reset released, the
       inputs on, the array clock running and ``pwr_en`` high, each by a gate
       after its sequencer register.
     - ``make sim-scan``: scan shift through all 11 chains of the final
       netlists (release run R2) with ``test_mode`` high,
       every chain its traced length; a cut chain fails
   * - R6
     - A core reset while an AHB write's request is raised: no
       acknowledge, ``hreadyout`` low for the whole reset, then the stale
       request lands in the fresh core. A short ``hresetn`` clears the
       request while the core still holds the acknowledge.
     - high
     - Either reset clears both halves of the handshake; a waiting transfer
       ends with ERROR; each reset's minimum length covers the round trip.
     - ``test=resets`` (each reset alone and both, at minimum length, swept
       over every cycle of a crossing transfer, both released apart, an
       access in the first cycle after release)
   * - R7
     - BIST started during a drain reads ``u_voxel0`` in the cycle before
       ``A_BIST_EN`` rises, which the macro forbids and its model ignores.
       Power-down during BIST clamps ``bist_fail`` to 0, so sixteen macros
       pass unpowered.
     - high
     - BIST starts only with the array on and every functional user idle;
       power-down is refused while it runs; each SRAM wrapper holds both
       enables low at the edges around its ``A_BIST_EN`` change.
     - ``test=bist`` (requests mid-drain and power-down mid-BIST are
       refused); assertion in ``ubp_sram512x64``; ``make sim-bist``, the
       March test on all 20 macros of the final netlists (release run R2),
       which passes and reports exactly the faulty macro's BIST_FAIL bit
       with a stuck cell planted
   * - R8
     - A core reset at beat 200 of a channel: ingest then takes beats 200
       to 511 as a channel and every later channel is shifted, unflagged.
     - medium
     - A channel closes on ``s_axis_tlast`` or on beat 511; a short one is
       filled with zeros, a long one is dropped up to its ``s_axis_tlast``;
       both set a sticky error bit and ``irq``.
     - ``test=channels`` (short and long channels, a core reset in
       mid-channel)
   * - R9
     - Sample index 2047 needs sample 2048, which wraps to word 0 or into
       the other channel. Rim voxels reach index 2133.
     - medium
     - A voxel that needs a sample outside 0 to 2047 adds 0 and takes no
       part in the conflict logic; the model follows the same rule.
     - ``test=range``
   * - R10
     - VDD reaches the spine only through the 30 um north channel: 1.6 ohm
       at 15 mA drops 2.0% against the top's share of 1.1%.
     - high
     - VDD gets its own TopMetal1 straps over the north partitions; the
       partitions' VDD_BP and VSS straps are about 15 um at 100 um pitch.
     - ``signoff run`` ir at both levels with the north-edge taps as
       sources, at the peak workload's power: partition 0.127% on VDD_BP,
       block 0.392% on VDD, 0.236% on VDD_BP and 0.323% on VSS (release
       run R2); both levels added at 1.25 times that power, at most 0.559%
       (``make ir-budget``). On release 1.1's smaller outline, with the taps
       and sources moved with the die: block 0.285% at worst (release run
       R4, sign-off's ir check), and ``make ir-budget`` passed there

The reviewers also found three figures unset, now in the specification: the
shift from the weighted term to the 32-bit sum (specification, "Interpolation,
weight and sum"), a local skew budget of 0.3 ns between each SRAM clock pin and
its capture flops, and about 1 ns of hold on SRAM inputs at the slow corner
(floorplan chapter).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a power-down the board's supervisor keeps ``pwr_good`` high
       for a while. A power-up requested then sees the old ``pwr_good``,
       settles and releases the array on a collapsing rail.
     - high
     - The sequencer raises ``pwr_en`` again only after the synchronized
       ``pwr_good`` has been seen low. A fall of ``pwr_good`` while powered
       is a fault: all controls off at once, ERROR.PWR_FAULT.
     - ``test=power`` (stale ``pwr_good`` and a power fault)
   * - S2
     - ``hresetn`` falls while the core is about to use the held address
       and data of a register write. The ``hclk`` flops clear at once, the
       core's half two cycles later, and the core writes a cleared or torn
       word to an unrelated register.
     - high
     - The held address, data and direction registers have no reset and
       change only while their half of the handshake is idle, so an access
       completes as issued or has no effect; the reset lengths include it.
     - ``test=resets`` (every register and the touched memory words checked
       after each reset)
   * - S3
     - Channel 0 of the next pass waits in ``u_stage0`` when the host starts
       BIST, which overwrites it, and ingest keeps accepting beats into a
       disabled macro.
     - medium
     - BIST is accepted only with ingest between channels and both stage
       buffers empty; ``s_axis_tready`` is low until BIST ends.
     - ``test=bist`` (a request with a channel staged is refused)
   * - S4
     - With VDD_BP off, top registers that rest at 1, ``clk`` and the tied
       ``part_id`` feed the unpowered rail through the antenna diodes of
       the partition's inputs.
     - medium
     - While the array is off every partition input is driven low: the
       launching registers are cleared, the array clock is gated off and
       ``part_id`` is gated. This is applied after the clamps close and the
       array reset is asserted, before ``pwr_en`` falls, and released only
       after ``pwr_good``.
     - ``make sim-array-off`` on the final netlists (release run R2),
       which passes and fails with the clamps forced open; an assertion
       in ``laredo_ubp`` that every partition input is low while the inputs
       are off
