Block top
=========

The top ``laredo_ubp`` sits on VDD and holds everything that is not a
partition: the ingest stream and its term pipeline, the two stage buffers, the
parameter memories, the broadcast to the partitions, the register bank behind
the AHB-Lite slave, the result drain, the power sequencer and the memory BIST
controller. It also holds the boundary of each partition: the registers that
launch its inputs, the clamps on its outputs and the registers that capture
them. The ports and the register map are given in the interface chapter. This
chapter tells you how the units behave cycle by cycle and why their sizes are
what they are.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Job
   * - ``u_ahb``
     - ``ubp_ahb``
     - ``hclk``
     - AHB-Lite slave, ``hclk`` half of the register crossing
   * - ``u_regs``
     - ``ubp_regs``
     - ``clk``
     - ``clk`` half of the crossing, registers, memory access path
   * - ``u_ctrl``
     - ``ubp_ctrl``
     - ``clk``
     - Command acceptance
   * - ``u_ingest``
     - ``ubp_ingest`` with four ``ubp_term``
     - ``clk``
     - Ingest stream, term pipeline, stage buffer writes
   * - ``u_stage0``, ``u_stage1``
     - ``ubp_sram512x64``
     - ``clk``
     - Stage buffers
   * - ``u_pos``, ``u_wgt``
     - ``ubp_sram512x64``
     - ``clk``
     - Detector positions and brick weights
   * - ``u_bcast``
     - ``ubp_bcast`` with ``ubp_fifo``
     - ``clk``
     - Broadcast of a pass on the ``bc_*`` bus
   * - ``u_result``
     - ``ubp_result`` with ``ubp_fifo``
     - ``clk``
     - Result queue and ``m_axis``
   * - ``u_pwrseq``
     - ``ubp_pwrseq``
     - ``clk``
     - Power sequencer for VDD_BP
   * - ``u_mbist``
     - ``ubp_mbist`` with ``ubp_bist_collar``
     - ``clk``
     - March C- on all 20 macros
   * - ``g_port[p].u_port``
     - ``ubp_part_port``
     - ``clk``
     - Boundary of ``u_part<p>``: clock gate, launch registers, clamps,
       capture registers
   * - ``u_part0`` to ``u_part3``
     - ``ubp_part``
     - gated ``clk``
     - Partitions, ``part_id`` 0 to 3

Resets and clocks
-----------------

Four ``ubp_rst_sync`` instances synchronize the two resets. Each asserts at
once and releases after two edges of its clock, and each is bypassed by
``test_mode``.

.. list-table::
   :header-rows: 1

   * - Instance
     - Input
     - Clock
     - Resets
   * - ``u_rst_sync_core``
     - ``rst_n``
     - ``clk``
     - Every ``clk`` register, the SRAM wrappers and the ``clk`` half of the
       crossing
   * - ``u_rst_sync_ahb``
     - ``hresetn``
     - ``hclk``
     - The AHB slave, the ``hclk`` half of the crossing except
       ``core_ready``, and the ``irq`` synchronizer
   * - ``u_rst_sync_core_hclk``
     - ``rst_n``
     - ``hclk``
     - The request register of the crossing
   * - ``u_rst_sync_ahb_clk``
     - ``hresetn``
     - ``clk``
     - The request synchronizer and the acknowledge register of the crossing

The partitions run on ``clk`` through one ``ubp_clkgate`` each
(``g_port[p].u_port.u_clkgate``). Its enable is the sequencer's array clock
register and its test enable is ``test_mode``. No other clock is gated in the
RTL.

Ingest
------

Ingest accepts a channel as 512 beats on ``s_axis``, forms the 2,048 terms of
the specification, section "Back-projection term", and writes them four to a
word into the stage buffer that the channel was given. The term of sample k
needs samples k-1 and k+1, so the terms of beat j are formed when beat j+1
arrives, and those of beat 511 at once with s[2048] = s[2047].

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Work done before the register
   * - Input
     - ``in_*``
     - The beat (or a zero beat while filling), its index, buffer and shift
   * - Window
     - ``win_*``, ``left_q``
     - Beat j waits here for beat j+1; ``left_q`` keeps sample 4j-1
   * - Term 1
     - ``slope_q``, ``sample_q``
     - s[k+1] - s[k-1] in 17 bits, four lanes
   * - Term 2
     - ``product_q``
     - k times the slope, 11 by 17 bits, exact in 28 bits
   * - Term 3
     - ``term_q``
     - 2 s[k] minus the product, shifted right by TERM_SHIFT and saturated
       to 16 bits
   * - Write
     - SRAM pins
     - ``term_q`` and its address drive the stage buffer directly

A word is written into the stage buffer three cycles after its beat leaves
the window. The pipeline never stalls: a beat that is accepted always moves on,
and ``s_axis_tready`` is the only back-pressure. TERM_SHIFT is taken when the
first beat of a channel is accepted and applies to the whole channel, so a
write to TERM_SHIFT affects the next channel.

``s_axis_tready`` is a register. It is low during ``rst_n``, while the missing
beats of a short channel are filled, while BIST runs, and between channels
while the buffer for the next channel is still full. It is also low for two
cycles when a BIST_START write is decoded, so that no beat can be accepted
while the command is checked (see "Commands").

Short and long channels
~~~~~~~~~~~~~~~~~~~~~~~

A channel closes on ``s_axis_tlast`` or on beat 511, whichever comes first.

* ``s_axis_tlast`` on beat m before 511 sets ERROR.SHORT_CHAN. Ingest then
  holds ``s_axis_tready`` low and injects 511 - m zero beats, one a cycle, into
  the same pipeline, so the terms of the filled part follow the formula with
  zero samples (the first filled term depends on the last real sample).
* Beat 511 without ``s_axis_tlast`` sets ERROR.LONG_CHAN. The channel is
  complete with its first 512 beats. The following beats are accepted and
  dropped up to and including the next beat with ``s_axis_tlast``, and the
  next channel starts after it.

Stage buffer hand-over
~~~~~~~~~~~~~~~~~~~~~~

Channels go to ``u_stage0`` and ``u_stage1`` alternately in arrival order,
``u_stage0`` first after ``rst_n``. The buffer is chosen when the first beat of
a channel is accepted, and that beat is accepted only while the buffer is not
full. A buffer is full from the edge that writes its word 511 until the edge
that launches that word on the broadcast bus. Ingest writes only a buffer that
is not full and the broadcast reads only a full one, so the two never meet on
one macro. Ingest keeps going between passes and can fill both buffers before
PASS_START.

STATUS.INGEST_IDLE is high only when no channel is open and the term pipeline
is empty. It is therefore also low for the few cycles in which the last words
of a channel are still in the pipeline, and while the tail of a long channel
is dropped.

Broadcast
---------

PASS_START copies NCHAN, SOUND and the four ORIGIN registers into the
broadcast unit, clears BCAST_CHAN and sets PASS_BUSY. The unit then sends, in
this order:

#. CFG 0 (SOUND), CFG 1 to 4 (ORIGIN of bricks 0 to 3), CFG 5 (NCHAN).
#. For each channel c from 0 to NCHAN-1: POS c, WGT c, then TRACE 0 to 511
   from the next full stage buffer.

POS and WGT of channel c are read from ``u_pos`` and ``u_wgt`` in two
successive cycles right after TRACE 511 of channel c-1 has been issued, before
the stage buffer of channel c is full. The TRACE words of a channel wait until
its buffer is full.

Read pipeline and credit
~~~~~~~~~~~~~~~~~~~~~~~~

A word is issued in cycle t: the stage buffer or parameter memory is read at
the edge that ends t, and the wrapper's ``rdata_q`` holds the data in cycle
t+2. The word then enters a 4-entry FIFO at the end of t+2 and can be launched
at the end of t+3 at the earliest. A word is counted against the FIFO from its
issue, so it holds an entry for at least four cycles, and four entries are
what one word a cycle needs. A word is issued only while the FIFO entries plus
the reads in flight are fewer than four, so no read ever returns without an
entry.

The head of the FIFO is launched into the launch registers of all four
partitions in a cycle in which the registered copies of all four ``bc_ready``
are high. The copies are the top registers after the clamps, and the launch
decision uses them directly, with no further register, so that the round trip
stays the one the partition's credit of four words covers.

A launched word is delivered. BCAST_CHAN counts the launches of TRACE 511, and
the launch of TRACE 511 of channel NCHAN-1 clears PASS_BUSY. A new PASS_START
is accepted from then on, while the partitions still process and drain.

Parameter memory port
~~~~~~~~~~~~~~~~~~~~~

``u_pos`` and ``u_wgt`` each have one port. The broadcast's read takes it
first. An AHB access to the same macro waits, and because the broadcast reads
each macro for one cycle per channel, the wait is one cycle at most, within the
two cycles that the interface allows. An assertion in ``ubp_regs`` checks the
bound. AHB writes use the 64-bit mask so that only the addressed half changes.

Register crossing
-----------------

``ubp_ahb`` takes the address phase on ``hclk`` and hands the transfer to
``ubp_regs`` on ``clk`` with a four-phase request and acknowledge. The held
address, direction and write data are registers with no reset in the ``hclk``
half. The address and direction are loaded when an address phase is accepted,
the write data when the request rises, and neither changes while the request
is high. The read data and the error flag are registers with no reset in the
``clk`` half, loaded only while that half performs the transfer.

For a register write whose address phase is sampled at ``hclk`` edge H0:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - H0
     - Address and direction held, ``hreadyout`` goes low
   * - H1
     - Write data held, request rises (the previous acknowledge must be low)
   * - C1, C2
     - The request passes two ``clk`` flops
   * - C3
     - One ``clk`` cycle of decode starts (``access_q``)
   * - C4
     - The register is written or read, the acknowledge rises
   * - next two ``hclk`` edges
     - The acknowledge passes two ``hclk`` flops
   * - following ``hclk`` edge
     - ``hreadyout`` high with ``hrdata`` and ``hresp``, request falls

A memory read takes two more ``clk`` cycles between C3 and the acknowledge,
and one more if the broadcast holds the port. With the two clocks at their
rated periods a register access or a memory write gets 5 or 6 ``hclk`` wait states,
depending on the phase of the clocks, and a memory read 7. A memory access
gets one more when the broadcast holds the port. The return to zero of the
handshake runs after ``hreadyout`` has risen. A following transfer takes its
address phase at once but raises its request only after the acknowledge has
fallen.

The ``clk`` half starts exactly one transfer for each rising request. The
request synchronizer is cleared asynchronously by ``hresetn``. Only one flop
(``access_q``) samples its output, so a reset that lands next to an edge can
only start the transfer as a whole or not at all.

Responses
~~~~~~~~~

An ERROR response takes two cycles (``hreadyout`` low with ``hresp`` high,
then both high) and the transfer has no effect. It is given for:

* a size other than a word or an address with ``haddr[1:0]`` not zero,
  found in the address phase;
* an unmapped address, found by ``ubp_regs``;
* a POS or WGT access while BIST runs, found by ``ubp_regs``;
* a transfer that starts while the core is in reset, or that is waiting when
  the core reset arrives (see below).

The ``hclk`` half learns of the core reset from two sources. The reset
synchronizer of ``rst_n`` in ``hclk`` clears the request register at once. A
second two-flop copy of it (``core_ready``) is what the slave's state decides
on, because the first one falls asynchronously. This copy has no reset, so it
follows the core reset through ``hresetn`` too, and it never falls after a
request has been raised unless the core reset asserts again.

Resets during a transfer
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Phase of the transfer
     - ``rst_n`` alone
     - ``hresetn`` alone
   * - Address or data phase, request not raised
     - ERROR once ``core_ready`` falls, no effect
     - The slave returns to idle with ``hreadyout`` high, no effect
   * - Request high, not yet seen on ``clk``
     - Request cleared, ERROR, no effect
     - Request cleared on both sides, no effect
   * - ``clk`` half performing the transfer
     - Registers reset. A memory write may or may not have been done.
       ERROR
     - The transfer completes exactly as issued, from the held registers,
       and its acknowledge is dropped
   * - Acknowledge raised, not yet seen on ``hclk``
     - OKAY or ERROR, whichever the slave sees first. The transfer has
       been done, and the reset then clears the registers
     - Slave reset, the transfer has been done
   * - Return to zero
     - The acknowledge is cleared, the next request is not delayed
     - Both halves cleared

With both resets together the ``hresetn`` column applies to the slave and the
``rst_n`` column to the registers.

In what follows, the first edge after a reset rises is the first ``hclk``
edge that samples it high. After ``rst_n`` rises, its synchronizer in ``hclk``
releases at the second edge and ``core_ready`` rises two edges later. A
transfer whose address phase is sampled at the fifth edge or later is served
normally, and an earlier one ends with ERROR. This is the interface chapter's
third edge after the release is seen in the ``hclk`` domain. After ``hresetn``
rises, the slave's own synchronizer holds it in reset for two edges. A
transfer whose address phase falls on one of these two edges is not seen: the
slave still shows ``hreadyout`` high and OKAY, and the transfer has no effect.
From the third edge on, transfers are served normally. Your AHB master must
therefore wait three ``hclk`` edges after ``hresetn`` rises before its first
transfer. When both resets end close together, a transfer from the third edge
after ``hresetn`` rises that comes before the fifth edge after ``rst_n``
rises ends with ERROR and has no effect, because ``core_ready`` is still low.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Each reset clears its own domain at once, because every synchronizer asserts
asynchronously. What needs time is the other domain and the handshake.

* ``rst_n`` must reach the ``hclk`` half. Its synchronizer in ``hclk`` holds
  the request low until two ``hclk`` edges after release, so a pulse of any
  length is seen by ``core_ready`` for at least one edge. The partitions need
  nothing more, because the sequencer asserts the array reset, closes the
  clamps and stops the array clock asynchronously with ``rst_n``.
* ``hresetn`` must outlast a transfer that the ``clk`` half has already
  started, since that transfer reads the held registers and the slave must not
  reload them before it ends. The longest is a memory read that waits for the
  port: 1 decode cycle, 1 cycle in which the broadcast holds the port and the
  read is issued at its end, and 2 cycles until the data is held, 4 ``clk``
  cycles or 34.0 ns. The slave loads the held registers at the third ``hclk``
  edge after ``hresetn`` rises at the earliest, so ``hresetn`` needs
  34.0 - 2 x 13.33 = 7.4 ns.

The interface chapter's minimum of 16 ``clk`` and 10 ``hclk`` cycles covers
both with margin. Note that 16 ``clk`` cycles are 136.2 ns, a little more than
the 10 ``hclk`` cycles of 133.3 ns, so the 136.2 ns is the length to apply.

Commands
--------

A write to CTRL with exactly one of bits 3:0 set is a command. A write with
more than one of them set is refused, a write with none of them set does
nothing, and bits 31:4 are ignored. The command is checked in the ``clk`` cycle
after the write is decoded, against the state in that cycle, and its start or
refusal takes effect one cycle later. Because the AHB response comes at least
two ``hclk`` edges after the write, a STATUS or ERROR read that follows the
write sees the outcome.

.. list-table::
   :header-rows: 1

   * - Command
     - Accepted when
   * - PASS_START
     - ARRAY_ON, not PASS_BUSY, not BIST_BUSY, NCHAN from 1 to 512
   * - PWR_ON
     - The sequencer is in its off state
   * - PWR_OFF
     - ARRAY_ON, not ENGINE_BUSY, not BIST_BUSY
   * - BIST_START
     - ARRAY_ON, not ENGINE_BUSY, not BIST_BUSY, INGEST_IDLE, both stage
       buffers empty

A refused command sets ERROR.REFUSED. The AHB memory path is idle by
construction when a command is decoded, because the crossing carries one
transfer at a time.

ENGINE_BUSY is PASS_BUSY, DRAIN_BUSY, or the registered ``st_busy`` of any
partition. A pass that waits for channels that never arrive keeps ENGINE_BUSY
high, and only ``rst_n`` or a power fault ends it.

Events set IRQ_STATUS and ERROR bits in the cycle after they happen. A set
and a write-one-to-clear of the same bit in the same cycle leave the bit set,
so no event is lost. ``irq`` is computed into a ``clk`` register and reaches
the port through a two-flop synchronizer in ``hclk``.

Result drain
------------

``ubp_result`` drains partitions 0 to 3 in turn. It waits for the registered
``st_done`` of the partition in turn, then raises that partition's
``vo_tready`` while the queue has at least twelve free entries, and writes
each beat pushed by that partition into the queue. The beat with ``vo_tlast``
moves it on to the next partition. Pushes are taken only from the partition
being drained, which an assertion checks.

``m_axis`` is driven from an output register behind the queue.
``m_axis_tvalid`` stays high, with data and ``m_axis_tlast`` stable, until the
beat is taken. PASS_DONE is set when the last beat of partition 3 is taken.
DRAIN_BUSY is high from the cycle in which ``st_done`` of partition 0 is seen
until that beat is taken.

Queue size
~~~~~~~~~~

The queue has 16 entries, and ``vo_tready`` is launched high only while at
most 4 are used. Take cycle t as the last in which that holds. Then:

* the top's ``vo_tready`` register is high in t+1 and the partition's copy in
  t+2, so the copy has fallen from t+3;
* the partition pushes at most 6 beats from t+3 on (interface chapter, "Result
  pushes");
* a beat pushed in cycle u is in the top's capture register in u+1 and counted
  from u+2, so the pushes of cycles t-1 to t+2, at most 4, are not yet counted
  in cycle t.

At most 4 + 4 + 6 = 14 entries are therefore ever used, which leaves 2 in
hand. The output register is a seventeenth place and is not counted.

Power sequencer
---------------

``ubp_pwrseq`` holds four control registers, ``pwr_en``, the clamp enable, the
array reset and the array inputs (which also enable the array clock), and
steps them as the specification, section "Power sequence", requires.
``pwr_good`` passes a two-flop synchronizer first.

.. list-table::
   :header-rows: 1

   * - State
     - ``pwr_en``
     - Inputs and clock
     - Array reset
     - Clamps
     - Leaves
   * - OFF
     - low
     - off
     - asserted
     - closed
     - on PWR_ON
   * - WAIT_LOW
     - low
     - off
     - asserted
     - closed
     - when ``pwr_good`` is seen low, raising ``pwr_en``
   * - WAIT_GOOD
     - high
     - off
     - asserted
     - closed
     - when ``pwr_good`` is seen high
   * - SETTLE
     - high
     - off
     - asserted
     - closed
     - after SETTLE cycles (at least 1), turning the inputs and clock on
   * - CLOCK
     - high
     - on
     - asserted
     - closed
     - after 16 cycles, releasing the array reset
   * - RELEASE
     - high
     - on
     - released
     - closed
     - after 4 cycles, opening the clamps, PWR_DONE
   * - ON
     - high
     - on
     - released
     - open
     - on PWR_OFF, closing the clamps
   * - CLAMP
     - high
     - on
     - released
     - closed
     - after 2 cycles, asserting the array reset
   * - HALT
     - high
     - on
     - asserted
     - closed
     - after 2 cycles, turning the inputs and clock off
   * - ISOLATE
     - high
     - off
     - asserted
     - closed
     - after 2 cycles, dropping ``pwr_en``, PWR_DONE

Every power-up passes WAIT_LOW, also the first one after ``rst_n``, so
``pwr_en`` never rises unless the synchronized ``pwr_good`` has been seen low
since ``pwr_en`` last fell. An assertion in ``ubp_pwrseq`` checks this. If the
board keeps ``pwr_good`` high after a power-down, the power-up waits in
WAIT_LOW with PWR_BUSY high, and if ``pwr_good`` never rises it waits in
WAIT_GOOD. PWR_ON and PWR_OFF are both refused during these waits, so only
``rst_n`` ends them.

In the states from SETTLE to ISOLATE a low synchronized ``pwr_good`` is a
fault. In the next cycle all four controls are at their off values, the
sequencer is in OFF and ERROR.PWR_FAULT is set. PWR_DONE is not set. The same
pulse abandons the pass and the drain:

* the broadcast stops, its FIFO and reads in flight are dropped and PASS_BUSY
  clears. BCAST_CHAN keeps its value. The stage buffer that was being sent
  stays full and becomes channel 0 of the next pass.
* the result queue is emptied, ``vo_tready`` falls and DRAIN_BUSY clears. A
  beat already presented on ``m_axis`` stays until it is taken, as the
  protocol requires, but it no longer sets PASS_DONE.
* a running BIST ends as described under "Memory BIST".

Ingest and the stage buffers keep their state.

Memory BIST
-----------

``ubp_mbist`` runs March C- with solid backgrounds on all 20 macros at once:
the partitions' 16 through their ``bist_*`` ports and the top's four through
an instance of ``ubp_bist_collar``. It issues one operation a cycle on one
shared bus, so the march takes 512 + 4 x 1,024 + 512 = 5,120 cycles.

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
     - Bus
   * - ENTER
     - 4
     - ``bist_en`` high, ``bist_clr`` high, no operation
   * - MARCH
     - 5,120
     - up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0),
       every read with ``bist_cmp`` and ``bist_exp``
   * - SETTLE
     - 24
     - ``bist_en`` high, no operation, fail flags captured at the end
   * - LEAVE
     - 4
     - ``bist_en`` low, no operation, then BIST_DONE

Each SRAM wrapper drops any access at the edges next to its own change of
``A_BIST_EN``, so the controller leaves four idle cycles after raising
``bist_en`` and at least 24 before dropping it. The partitions see the bus one
cycle later, through their launch registers, which shifts every signal alike.
The fail flags of the last read reach the capture registers about eight
cycles after the read leaves the controller, so SETTLE leaves three times that.

BIST_FAIL takes bits 3:0 from the top's collar (``u_stage0``, ``u_stage1``,
``u_pos``, ``u_wgt``) and bits 4p+7:4p+4 from ``u_part<p>``. It and
BIST_PASS are loaded at the end of SETTLE and keep their values until the next
BIST ends. BIST_PASS clears when a BIST starts.

While BIST runs, ``s_axis_tready`` is low, ``ctl_hold`` of every partition is
high, PASS_START, PWR_OFF and BIST_START are refused, and POS and WGT
accesses end with ERROR. Register accesses are served. A power fault during
BIST ends it at once through LEAVE, with BIST_FAIL all ones and BIST_PASS low,
because macros that lost their supply were not tested.

Partition boundary
------------------

Each ``g_port[p].u_port`` holds the boundary of ``u_part<p>``.

* Every ``bc_*``, ``ctl_hold``, ``vo_tready`` and ``bist_*`` input is
  launched by its own register, cleared synchronously while the inputs are
  off. The four ports hold equal copies so that each can be placed next to
  its partition, and a ``keep`` attribute on their processes stops synthesis
  from merging them.
* ``part_id`` is the partition's index ANDed with the input enable.
  ``scan_en`` and ``scan_in`` are ANDed with it too. ``test_mode`` goes
  through as it is, since it is low whenever the inputs are off outside test
  mode.
* ``rst_n`` of every partition is the sequencer's array reset.
* Every output bit passes a ``ubp_clamp``, instance ``g_clamp[i].u_clamp``,
  and all but ``scan_out`` are then captured by a top register.

.. list-table::
   :header-rows: 1

   * - Clamp index i
     - Output
   * - 0
     - ``bc_ready``
   * - 1
     - ``st_busy``
   * - 2
     - ``st_done``
   * - 3 to 34
     - ``vo_tdata[31:0]``
   * - 35
     - ``vo_tvalid``
   * - 36
     - ``vo_tlast``
   * - 37 to 40
     - ``bist_fail[3:0]``
   * - 41, 42
     - ``scan_out[1:0]``, to block pins ``scan_out[2p+1:2p]``

An assertion in ``laredo_ubp`` checks that every partition input is low in
every cycle after the first one with the inputs off. It covers the clock
through the gate's enable.

Power intent
------------

``upf/laredo_ubp.upf`` gives the power intent in UPF 2.1, as plain commands
without Tcl variables or loops. Domain PD_TOP takes the top scope
on supply set SS_TOP (VDD, VSS). Domain PD_BP holds ``u_part0`` to
``u_part3`` on SS_BP (VDD_BP, VSS). The board switches VDD_BP, so the UPF has
no power switch and VDD_BP enters as a supply port with an off state. The
power state table has two states, ARRAY_ON with both rails at 1.20 V and
ARRAY_OFF with VDD_BP off. Both rails run at the same voltage, so the level
shifter strategy asks for no shifter.

The isolation strategy ISO_BP covers every output of PD_BP with clamp value
0, location parent, supply set SS_TOP and the enable net ``clamp_enable``
from ``u_pwrseq``, active low. The kit has no isolation cell, so nothing is
to be inserted. Instead, the ``-instance`` list pairs each of the 172
partition outputs (4 x 43) with the ``sg13g2_and2`` of its ``ubp_clamp``,
under its name in the flat final netlist. For example ``u_part2/vo_tdata[17]``
is isolated by ``g_port[2].u_port.g_clamp[20].u_clamp.u_cell``.
``upf/gen_upf.py`` writes the list in the clamp order of the table above, so
you run ``make upf`` after a change instead of editing the UPF.

``make upf-check`` first compares the committed UPF with its generator and
then runs ``scripts/check_upf.py``. The script reads the UPF, the final block
netlist, the partition's final netlist and, through OpenROAD, the routed
database beside the block netlist (``6_final.odb``), which gives the supply
connection of every instance and the pin directions of every cell. The
netlist has no supply connections of its own.

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - ``upf``
     - Every domain has a primary supply set and every supply net a port.
       PD_TOP and the clamp supply are on in every state and PD_BP is off
       in one. The clamp value and sense are those of an AND gate.
   * - ``domains``
     - The elements of PD_BP are exactly the ``ubp_part`` instances.
   * - ``partition_ports``
     - The partition netlist and the block database give ``ubp_part`` the
       same ports, and every port of every instance is connected.
   * - ``supplies``
     - Every instance of the database has its supply pins on the supply set
       of its domain, and the block's supply pins match the supply ports.
   * - ``isolation_signal``
     - ``clamp_enable`` is a net with one driver.
   * - ``crossings``
     - Each partition output has one load, the data input of its clamp.
   * - ``clamps``
     - Each partition output reaches an AND gate on SS_TOP whose other input
       comes from ``clamp_enable`` through buffers only, and these gates are
       exactly the ones that ISO_BP names.

``make upf-check-bad`` runs the script on
``tests/cases/upf_bad/laredo_ubp.upf``, which leaves out the clamp of
``u_part2/vo_tdata[17]``. It passes only if ``clamps`` fails and names that
output.

On the final netlist of run T8 every check passes except ``crossings``.
Timing-driven global placement put an ``sg13g2_buf_8`` between each of
``scan_out[1:0]`` of ``u_part2`` and its clamp (``place14827`` and
``place14828``), whose clamps sit about 580 um and 770 um from the pins.
The buffers are on VDD, so their inputs float while VDD_BP is off. The
clamps still force 0 behind them, so a logic simulation of the array off
does not show the fault. The antenna diodes of the database are not in the
netlist and are not counted as loads.

Test mode
---------

``test_mode`` forces each power control after the sequencer register that
drives it, and bypasses the four reset synchronizers, so that scan controls
every flop.

.. list-table::
   :header-rows: 1

   * - Control
     - Gate
     - Value in test mode
   * - ``pwr_en``
     - OR with ``test_mode``
     - high
   * - Clamp enable
     - OR with ``test_mode``
     - open
   * - Array reset
     - OR with ``test_mode``
     - released
   * - Input enable
     - OR with ``test_mode``
     - on
   * - Array clock
     - ``test_mode`` on the clock gate's test enable
     - running

Scan chains 8 to 10 are the top's own and are stitched after synthesis, so
``scan_in[10:8]`` has no load in the RTL and ``scan_out[10:8]`` is tied low.
