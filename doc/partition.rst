Partition
=========

``ubp_part`` accumulates one brick of 2,048 voxels. It takes the pass
configuration, the channel parameters and the trace words from the broadcast
bus, walks its brick with ``LANES`` lanes in lock step, reads each lane's two
samples from the trace banks, and adds the weighted, interpolated term into the
voxel sums. After the last channel of a pass it pushes the sums out on the
result port. The ports and their protocols are given in the interface chapter,
section "Partition ports", and the arithmetic in the specification, section
"Arithmetic". The partition is built with ``LANES`` = 1 (the specification,
"Levels", gives the reason). Both sizes are supported by the RTL, and this
chapter describes the design at ``LANES`` = 2 where the two differ and says
what changes at one lane. Note that the measured throughput and the
testbench's runs are at one lane.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - ``u_bcrx``
     - ``ubp_bcrx``
     - Boundary register of the broadcast bus, the 8-word queue, ``bc_ready``
       and the rule that lets the head word leave
   * - ``u_chanctl``
     - ``ubp_chanctl``
     - Pass configuration, the two parameter slots, the trace word counts,
       channel start, ``st_busy`` and ``st_done``
   * - ``u_setup``
     - ``ubp_setup``
     - Sequential squarer for the per-channel set-up
   * - ``u_walker``
     - ``ubp_walker``
     - Squared distance of every voxel by second differences
   * - ``gen_lane[l].u_lane``
     - ``ubp_lane``
     - Square root (``ubp_sqrt``), scale, sample alignment, interpolation and
       weight of lane ``l``
   * - ``u_tbank``
     - ``ubp_tbank``
     - Read schedule and write queues of the trace banks
   * - ``u_vacc``
     - ``ubp_vacc``
     - Read, add and write-back of the voxel sums
   * - ``u_drain``
     - ``ubp_drain``
     - Result pushes after the last channel
   * - ``u_bist_collar``
     - ``ubp_bist_collar``
     - BIST port of the four macros and their fail flags
   * - ``u_trace0``, ``u_trace1``, ``u_voxel0``, ``u_voxel1``
     - ``ubp_sram512x64``
     - The four macros
   * - ``u_front_tags`` and the stage tag registers
     - ``ubp_delay``
     - Valid bit and tags of each step alongside the lanes

Every input port is captured by a register at the boundary (``bc_*`` in
``u_bcrx``, ``ctl_hold`` and ``part_id`` in ``ubp_part``, ``vo_tready`` in
``u_drain``, ``bist_*`` in ``u_bist_collar``), and every output comes straight
from a register. ``scan_out`` is tied to 0 in the RTL and ``test_mode``,
``scan_en`` and ``scan_in`` are not read, because the two chains are inserted
and stitched by the layout flow. No unit needs ``test_mode``: the partition
makes no reset of its own and has no clock gate of its own, and synthesis
infers the clock gates from the register enables.

A step is the unit of work that enters the pipeline in one cycle: one voxel for
each lane. At ``LANES`` = 2 a step is the pair of voxels i and i + 1 (i even)
of one row, and the pair index p = i/2 + 8 j + 128 k runs from 0 to 1,023.
Every step carries a valid bit and four tags: the channel parity, the first
channel of the pass, the last step of a channel, and the last step of the pass.

Pipeline
--------

The front of the pipeline, from the walker to the trace request, advances only
when the trace request completes (the ``advance`` signal of ``u_tbank``). The
back of the pipeline never stalls. The table gives each register stage, with
the cycle in which a step holds it when it is not stalled. Cycle 0 is the cycle
in which the walker issues the step.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Registers
     - Contents
   * - W
     - 1
     - ``u_walker.distance``
     - Squared distance D of each lane (44 bits)
   * - R1 to R10
     - 2 to 11
     - ``u_sqrt.root_q``, ``rest_q``, ``bits_q``
     - Two result bits of floor(sqrt(D)) a stage; the range flag D >= 2^40
       follows in ``u_far_delay``
   * - S1
     - 12
     - ``scale_low_q``, ``scale_high_q``
     - d x SOUND[7:0] and d x SOUND[15:8]
   * - S2
     - 13
     - ``word``, ``sel_q``, ``frac_q``, ``skip``
     - First trace word, sample within the word, fraction f, out-of-range flag
   * - T0
     - 14
     - ``u_tbank.t0_*``
     - Words needed from each bank, conflict flag. The bank reads are issued
       from this stage, and the step may stay here for extra cycles.
   * - T1
     - 15
     - ``u_tbank.t1_*``, lane copies
     - The macros read
   * - T2
     - 16
     - ``u_tbank.t2_*``, lane copies
     - The two capture registers hold the window
   * - A
     - 17
     - ``near_sample_q``, ``next_sample_q``
     - b[i_s] and b[i_s + 1] of each lane, loaded only when the lane is served
   * - I
     - 18
     - ``step_q``, ``base_q``
     - f x (b[i_s + 1] - b[i_s]) and b[i_s]
   * - V
     - 19
     - ``value_q``, ``value_weight``
     - v, and the copy of the channel's brick weight. The voxel bank read is
       issued from this stage.
   * - M
     - 20
     - ``product_low_q``, ``product_high_q``
     - v x w[7:0] and v x w[15:8]
   * - P
     - 21
     - ``term``
     - t. The voxel word is in the bank's capture register, and the sum is
       formed in this cycle.
   * - B
     - 22 or 23
     - ``u_vacc.wb_*``
     - Sum waiting for its write-back

The square root is the restoring digit recurrence, two iterations a stage. The
partial remainder of iteration k never exceeds twice the partial root, so each
stage keeps only as many remainder and root bits as it can hold, and the
radicand bits still to be used move along with it. The scale multiplier is
split in two halves of SOUND so that each half and the final sum fit one cycle.
A voxel is out of range when D >= 2^40 or i_s >= 2,047. It then needs no trace
word, takes no part in the conflict test and adds t = 0.

The sample alignment is the only logic behind the trace capture registers. It
picks the lower and upper word of the lane by the parity of its first word and
then the two samples by i_s[1:0], so b[i_s + 1] comes from the upper word only
when i_s[1:0] = 3. Nothing sits between a macro's data pins and its capture
register, which is inside ``ubp_sram512x64``.

Broadcast queue
---------------

The broadcast word is captured in a register at the boundary and then written
into an 8-word queue. ``bc_ready`` is a register that is high when the queue
will hold at most four words after the current cycle, that is, when it has
room for at least four more. At most three words can arrive after ``bc_ready``
falls: the word in the boundary register, the word on the bus, and one word
that the top launches in the cycle before its copy of ``bc_ready`` falls. The
queue therefore never overflows, which an assertion in ``ubp_bcrx`` checks.

The head word leaves the queue when ``ctl_hold`` is low and its rule allows
it:

.. list-table::
   :header-rows: 1

   * - Kind
     - Leaves when
   * - CFG
     - No pass is in progress, which includes the drain of the previous brick
   * - POS
     - The parameter slot of parity ``bc_addr[0]`` is free and the set-up unit
       has handed its last result to the walker
   * - WGT
     - Always. It follows the POS word of its channel, which has already waited
       for the slot.
   * - TRACE
     - The write queue of bank ``bc_addr[0]`` has room

A parameter slot holds the brick weight of one channel parity. It is taken by
the WGT word and freed when the last step of that channel has copied the weight
in stage V. The trace half rule of the interface chapter follows from this
order. The TRACE words of channel c + 2 come after its POS word, which waits
until the last step of channel c has passed stage V, long after it has passed
the trace read in T0. An assertion in ``ubp_tbank`` checks that no write goes
into the half that the step in T0 reads.

Per-channel set-up
------------------

When the POS word of a channel leaves the queue, ``ubp_setup`` forms the
offsets of voxel 0 from the detector, e = 256 o - P on each axis, and squares
them with a shift-and-add multiplier, one bit a cycle. At ``LANES`` = 2 it forms
four squares (x for lanes 0 and 1, y, z) in 92 cycles, and at ``LANES`` = 1
three squares in 69 cycles. The result stays in ``u_setup`` until the walker
starts the channel, so the set-up of channel c + 1 runs while channel c is
walked.

Walk
----

The walker keeps, for each lane, the current x term e_x^2 and its first
difference, and for the brick the sum of the y and z terms with the first
difference of y. At ``LANES`` = 2 a step moves x by two voxels, so the first
difference is 1024 e_x + 2^18 and the second difference is 2^19. A new row
reloads the x terms from the row start and adds the y difference (second
difference 2^17). A new plane reloads the y terms and adds the z difference.
The sum of the y start and the next z term is formed ahead in a register,
because it is needed at the earliest 128 steps after the z term last changed.
All sums are exact in 44-bit arithmetic, and every D is the exact integer of the
specification.

A channel starts when no channel is being walked, the channel count of the pass
is not reached, the set-up result is ready, the weight of the channel's parity
is present and all 512 trace words of its half have been written. Starting
loads the walker from ``u_setup`` and clears the word count of the half. The
walker issues steps from the next cycle, one a cycle while the front advances
and ``ctl_hold`` is low, and stops after step 1,023. A channel therefore takes
at least 1,025 cycles, the one extra cycle being the start.

Trace banks
-----------

Word w of a channel (samples 4w to 4w + 3) is stored in bank w mod 2 at address
{c mod 2, w[8:1]}. Each cycle the two capture registers form a window of one
even and one odd word. A lane needs its first word and, when i_s[1:0] = 3, the
next word, so each lane needs at most one word of each bank.

Reads
~~~~~

In T0 the step proposes the lanes it serves in this cycle. For each bank the
words that those lanes need are compared with the address of the last read of
that bank. The bank is read only when it holds a different word or when its
last read was invalidated. A write to the address of the last read invalidates
it, because the capture register then holds an older word than the array.

If the two lanes need two different words of one bank, the step takes two
cycles. The first cycle serves lane 0 and the second lane 1, and lane 0's
samples wait in its A register. The conflict test is made in S2 and stored with
the step, so T0 does not repeat it.

Writes
~~~~~~

TRACE words wait in a write queue of two words for each bank. A write takes
every cycle in which its bank is not read. When the head of a queue has waited
``WRITE_WAIT`` = 8 cycles, the step in T0 stalls for one cycle: no bank is read
and both queues write.

The wait limit bounds how long a load can be held off. A bank is read only when
the window moves onto a new word of that bank, and along a row a step moves the
sample index by at most 2 x SOUND samples. At the reference SOUND of 2.667
samples a voxel pitch this is 5.33 samples, or 1.33 words, so a bank needs a new
word in at most two thirds of the steps of a row, plus one read at each row
start. Rows that run radially to the detector are the worst case. Averaged over
a hemisphere the x component of the direction is one half, so a bank is free in
more than half of the cycles. A channel needs 256 writes a bank in its 1,024
cycles, so at the reference workload writes find free cycles and the limit is
seldom reached. When reads do keep a bank busy, a write still goes every nine
cycles at least, and each forced cycle writes both banks.

Meeting points
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Read and write of one bank in one cycle
     - The read goes. The write waits, and after 8 cycles it stalls the step
       for one cycle.
   * - Write to the address of the last read
     - The read skip for that bank is invalidated, and the next step that needs
       the word reads it again
   * - Write and read of one address
     - Never: writes go into the half that no step between S2 and T0 uses
   * - Two lanes need two words of one bank
     - Lane 0 is served first, lane 1 one cycle later

Interpolation and weight
------------------------

Stage I forms f x (b[i_s + 1] - b[i_s]), stage V adds 64 b[i_s] and copies the
brick weight of the step's channel parity, and stages M and P form
t = floor(v x w / 2^15) from two half products. An out-of-range voxel has v = 0
and so t = 0.

Accumulation
------------

Pair p is held in bank p mod 2 at address p >> 1, lane 0's voxel in bits 31:0.
``u_vacc`` counts the steps in order to find p. It issues the read in stage V
(except in the first channel of a pass, which overwrites), and in stage P the
word is in the capture register and the sum is formed: the term itself in the
first channel, else the 32-bit sum, which cannot overflow (specification,
"Interpolation, weight and sum"). The result waits in a
write-back register of its bank and is written in the next cycle, unless that
bank is read then. The read and the add take one cycle, and
there is no forwarding mux.

Schedule at two lanes
~~~~~~~~~~~~~~~~~~~~~

Let r be the cycle in which pair p is read. Its sum is formed in r + 2 and
written in r + 3, or in r + 4 if the bank is read in r + 3. Without stalls the
pairs alternate between the banks:

.. list-table::
   :header-rows: 1

   * - Cycle
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Bank 0
     - read 0
     -
     - read 2
     - write 0
     - read 4
     - write 2
     - read 6
   * - Bank 1
     -
     - read 1
     -
     - read 3
     - write 1
     - read 5
     - write 3

With a bubble after pair 0 (pair 1 read in cycle 2, pair 2 in cycle 3), bank 0
is read in cycle 3, so the write of pair 0 moves to cycle 4. The following
holds for every sequence of bubbles:

* Consecutive pairs alternate banks and at most one pair is read a cycle, so
  reads of one bank are at least two cycles apart. A write that is moved to
  r + 4 therefore never meets a second read.
* The writes of one bank belong to reads at least two cycles apart, so the
  write-back of pair p + 2 is never due before that of pair p has landed.
* A word is read again only in the next channel, at least 1,024 cycles later.
  The first channel of a pass does not read. No read meets a pending
  write-back of its own word.

There is no sequence in which a read meets a pending write-back, so no
forwarding mux is built. Assertions in ``ubp_vacc`` check that no read meets a
pending write-back of its word, that every sum is formed two cycles after its
read and that no write-back waits more than one cycle, which together keep every
write-back within four cycles of its read.

Schedule at one lane
~~~~~~~~~~~~~~~~~~~~

At ``LANES`` = 1 the lane delivers one voxel a cycle, and voxels 2p and 2p + 1
share word p. If each voxel read and wrote the word, voxel 2p + 1 would be read
one cycle after voxel 2p and meet its pending write-back. Instead ``u_vacc``
holds the even voxel's term for a cycle and handles the pair with one read, one
add and one write-back. The read is issued when the odd voxel reaches V, so
pairs are read at most every second cycle and one bank at most every fourth
cycle. The write-back is always in r + 3 and never meets a read, and a word is
read again only in the next channel, 2,048 cycles later. There is no sequence
in which a read meets a pending write-back at one lane either.

Channel switch and pass start
-----------------------------

CFG PASS opens a pass and clears the channel count. The first channel can start
once its set-up is ready and all 512 trace words are written. The words arrive
at most one a cycle, so this is about 520 cycles after CFG PASS reaches the
partition. While channel c is walked, the queue delivers POS, WGT and TRACE of
channel c + 1 into the other half. POS of channel c + 2 waits until the last
step of channel c has copied its weight, which is about 20 cycles after
channel c + 1 has started, so the set-up (92 cycles) and the load (512 words)
of channel c + 2 have almost the whole walk of channel c + 1. Channel switches
then cost one cycle each.

The last step of the pass is tagged. When its write-back lands, the brick is
complete: ``st_done`` rises and the drain starts. The write-back of the pair
before it has landed by then, since it was read earlier.

Drain
-----

``u_drain`` reads pair 0 to 1,023 in order, one read every second cycle while
its copy of ``vo_tready`` is high, and pushes lane 0's voxel and then lane 1's
voxel, so the beats leave in voxel order. ``vo_tlast`` marks voxel 2,047. A read
issued in cycle n pushes its beats in cycles n + 3 and n + 4. When ``vo_tready``
falls at the port in cycle X, the copy falls in X + 1, the last read is issued
in X, and at most four beats follow the fall of the copy, within the six that
the interface chapter allows. The last beat clears ``st_done`` and ends the
pass, so the next CFG word can leave the queue.

The walk never overlaps the drain. The drain starts only after the last
write-back, and the next pass cannot start a channel before the drain ends. An
assertion in ``ubp_vacc`` checks that a drain read never meets a walk read or a
pending write-back of the same bank.

Memory BIST collar
------------------

``ubp_bist_collar`` registers the BIST inputs and drives the BIST ports of the
four wrappers, with ``bist_wdata`` repeated on all 64 bits. It compares each
wrapper's capture register with ``bist_exp`` repeated on 64 bits. The top uses
the same module with its own four macros.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - n
     - A read with ``bist_cmp`` high is at the collar inputs
   * - n + 1
     - The collar registers drive the macros' BIST pins
   * - n + 2
     - The macro has sampled the read
   * - n + 3
     - The data is in the wrapper's capture register and is compared
   * - n + 4
     - The mismatch register of each macro is set
   * - n + 5
     - The fail flag is set and reaches ``bist_fail``

The fail flag is at the port five cycles after the read is issued there, as
the interface chapter states. ``bist_clr`` clears the flags two cycles after it
is at the port, and a clear wins over a mismatch in the same cycle. The bit
order of ``bist_fail`` is ``u_trace0``, ``u_trace1``, ``u_voxel0``,
``u_voxel1`` from bit 0.

Reset
-----

``rst_n`` comes from the top's sequencer, already synchronous to ``clk``. It
clears every control register at once: the queue pointers and counts,
``bc_ready``, the pass and channel state, the parameter slots, the write
queues, the read skip, the valid bits of every stage, the drain and the BIST
flags. Data registers have no reset, because none is read before it is
written. While ``rst_n`` is low, ``bc_ready``, ``st_busy``, ``st_done``,
``vo_tvalid`` and ``bist_fail`` are low and no macro is enabled. ``bc_ready``
rises at the first clock edge after the release. The macros keep their contents
through a reset, but nothing of them is used: the next pass reloads both
trace halves and its first channel overwrites every voxel sum.

Throughput
----------

The peak is one step a cycle, 1,024 cycles a channel. The walker spends one
more cycle on each channel start.

.. list-table::
   :header-rows: 1

   * - Cost
     - Cycles
     - When
   * - Channel start
     - 1 a channel
     - Every channel
   * - Lane conflict
     - 1 a conflicting step
     - Only at ``LANES`` = 2, when neighbouring voxels can differ by 4 or
       more samples, that is with SOUND of about 3 samples a voxel pitch or
       more. At the reference SOUND of 2.667 they differ by at most 3, so the
       lanes' samples always lie in two adjacent words. A pass whose
       detectors lie within about 40 voxel pitches of the brick, at SOUND
       above about 3, can fall to about 70% of the peak. The built size,
       ``LANES`` = 1, has no lane conflicts and stays near 98% at high SOUND.
   * - Overdue write
     - 1 a forced cycle
     - Only when a bank is read for 8 cycles in a row while a write waits
   * - Pass start
     - about 520
     - Load of channel 0 before its walk
   * - Pass end
     - about 26
     - Pipeline from the last step to its write-back and the first beat
   * - Pass boundary
     - about 8,200 and the next pass start
     - The next CFG word waits until the partition's drain has ended, and the
       top drains the four partitions one after another

Near the pole a whole slice of pairs reads one word of one bank. The read skip
turns this case into the cheapest one: the window stays on the same words, no
read is issued, and both banks are free for writes, so the pole costs no stall.
The write queues of two words a bank let the broadcast stream one word a cycle
into alternate banks while the banks are free, so a load of 512 words needs
about 512 cycles when nothing reads.

Over a pass of N channels the partition needs about 1,025 N + 550 cycles at
two lanes. For the 32 channels of the workload run this is 98% of the peak,
and for a full pass of 512 channels 99.9%. With the pass boundary of about
8,700 cycles included, a full pass stays at 98%.

At the one lane that is built, a channel walks 2,048 steps and takes at least
2,049 cycles, so a pass of N channels needs about 2,049 N + 550 cycles. That is
99.1% of the peak for the 32 channels of the workload run and 99.1% for a full
pass of 512 channels with its boundary. These figures are derived from the schedule
above. The measured figure is ``throughput_pct`` of the block testbench's
workload run.

Assertions
----------

.. list-table::
   :header-rows: 1

   * - Module
     - Assertion
     - Holds that
   * - ``ubp_bcrx``
     - ``assert_no_queue_overflow``
     - No word arrives at a full queue
   * - ``ubp_tbank``
     - ``assert_no_write_queue_overflow``
     - No TRACE word arrives at a full write queue
   * - ``ubp_tbank``
     - ``assert_no_write_into_read_half``
     - No write goes into the half that the step in T0 reads
   * - ``ubp_vacc``
     - ``assert_no_read_meets_writeback``
     - No read meets a pending write-back of its own word
   * - ``ubp_vacc``
     - ``assert_sum_two_cycles_after_read``
     - Every read's sum is formed two cycles later in its bank
   * - ``ubp_vacc``
     - ``assert_writeback_waits_one_cycle_at_most``
     - A write-back waits at most one cycle
   * - ``ubp_vacc``
     - ``assert_no_drain_during_walk``
     - A drain read never meets a walk read or a pending write-back
