Interface
=========

This chapter gives everything that can be seen at the ports of ``laredo_ubp``
and of its partition ``ubp_part``: the signals, the protocols, the register
map and the outcome wherever two requests meet on one address or resource.
The arithmetic that produces the results is given in the specification,
section "Arithmetic".

Block ports
-----------

All ports of ``laredo_ubp`` are listed below. Budgets count from the mean
clock arrival at the registers, with a ``sg13g2_buf_2`` driver and a 15 fF
load on every port.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - south
     - Core clock, 117.5 MHz (8.51 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - south
     - Fabric clock, 75 MHz (13.33 ns), asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - south
     - Fabric reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - clk
     - west
     - Raw samples, four a beat, sample 4j in bits 15:0
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - west
     - Beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - west
     - Beat accepted when high with ``s_axis_tvalid``
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - west
     - Last beat of a channel
   * - ``m_axis_tdata``
     - out
     - 32
     - clk
     - east
     - Voxel sum, two's complement
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - east
     - Beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - east
     - Beat taken when high with ``m_axis_tvalid``
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - east
     - Last voxel of a brick
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - south
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - hclk
     - south
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - hclk
     - south
     - Interrupt, active high, level
   * - ``pwr_en``
     - out
     - 1
     - clk
     - south
     - Request to the board to switch VDD_BP on
   * - ``pwr_good``
     - in
     - 1
     - async
     - south
     - VDD_BP is within its limits (board supervisor)
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - Test mode: clamps open, array reset released, reset synchronizers bypassed
   * - ``scan_en``
     - in
     - 1
     - 25 MHz
     - south
     - Scan shift enable
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - in, out
     - 11
     - 25 MHz
     - south
     - Scan chains: 0 to 7 the partitions' (chains 2p and 2p+1 of ``u_part<p>``), 8 and 9 the top's ``clk`` chains, 10 the ``hclk`` chain

``scan_out`` is defined only while ``test_mode`` is high. In functional mode
it shows the last flop of each chain, and chains 8 and 9 end on read-data
registers without a reset, so those bits can be unknown after reset.

Input budgets are 3.8 ns for ``s_axis_*``, 4.3 ns for ``m_axis_tready`` and
``pwr_good``, and 5.3 ns for the AHB-Lite inputs. Output budgets are the same
per interface. In scan shift every port has 12 ns at 25 MHz.

Reset behaviour at the ports
----------------------------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. No port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Ports while asserted
     - After release
   * - ``rst_n`` alone
     - 16 ``clk`` cycles and 10 ``hclk`` cycles (136.2 ns)
     - ``s_axis_tready``, ``m_axis_tvalid`` and ``pwr_en`` low. An AHB access
       that is waiting for the core ends with an ERROR response; one that
       starts ends with ERROR too, with no effect.
     - All ``clk`` registers at their reset values, the array off, stage
       buffers empty. AHB accesses complete normally from the third ``hclk``
       edge after the release is seen in the ``hclk`` domain.
   * - ``hresetn`` alone
     - 10 ``hclk`` cycles and 16 ``clk`` cycles (136.2 ns)
     - ``hreadyout`` high, ``hresp`` OKAY, ``irq`` low. A register or memory
       access already handed to the core either completes exactly as issued
       or has no effect; no other register or memory word changes.
     - The reset ends at the third ``hclk`` edge after ``hresetn`` rises,
       when its synchronized release takes effect. An access whose address
       phase is at that edge is served normally. The core keeps running
       through an ``hresetn`` and loses no data.
   * - Both
     - as above
     - as above
     - As above. An AHB access whose address phase is at or after the third
       ``hclk`` edge after ``hresetn`` rises, but before the fifth after
       ``rst_n`` rises, is either served or ends with ERROR. An ERROR has no
       effect.

``u_pos`` and ``u_wgt`` keep their contents through ``rst_n`` and ``hresetn``,
so you need not write positions and weights again after a reset.

The minimum length covers the two-flop synchronizers in both directions and
the request and acknowledge round trip of the register crossing (section
"Register crossing"). A reset ends for a port when its synchronized release
takes effect in that port's domain, two edges after the reset pin rises. The
AHB-Lite master is reset by ``hresetn`` too and must start no transfer before
then; a transfer that does so sees OKAY and has no effect.

Ingest stream
-------------

A channel is 2,048 samples in 512 beats. Sample 4j is in ``s_axis_tdata[15:0]``,
4j+1 in bits 31:16, 4j+2 in bits 47:32 and 4j+3 in bits 63:48, all signed
16-bit. Channels arrive in detector order and fill the stage buffers
alternately (``u_stage0`` first after reset).

A channel closes on the first of two events:

* ``s_axis_tlast`` on a beat before beat 511. The channel is short: the rest
  of its samples are taken as 0, and ERROR.SHORT_CHAN is set.
* Beat 511. If that beat has ``s_axis_tlast`` the channel is complete.
  Otherwise the channel is long: it keeps its first 512 beats, the following
  beats are accepted and dropped up to and including the next beat with
  ``s_axis_tlast``, and ERROR.LONG_CHAN is set.

``s_axis_tready`` is low between channels while the next channel's stage
buffer is full, while the missing samples of a short channel are filled,
while memory BIST runs and during ``rst_n``. The dropped tail of a long
channel is accepted in any case, also while both stage buffers are full. A
channel is fully staged when its last term word is written; the stage buffer
is then full until its last word has been broadcast.

Result stream
-------------

After the last channel of a pass, the four bricks leave in a fixed order:
partition 0 to 3, and inside each brick voxels 0 to 2,047 in voxel order
(x fastest, then y, then z). One beat carries one voxel sum.
``m_axis_tlast`` is high on voxel 2,047 of each brick, so a pass produces
four packets of 2,048 beats. ``m_axis_tvalid`` stays high until the beat is
taken, and ``m_axis_tdata`` and ``m_axis_tlast`` are stable meanwhile.

Power control
-------------

``pwr_en`` is a request to the board; ``pwr_good`` is the board's answer and
is synchronized by two flops. The sequence is given in the specification,
section "Power sequence". ``pwr_en`` is never raised again after it fell
until the synchronized ``pwr_good`` has been seen low.

Register map
------------

Every register is 32 bits wide and lives on ``clk``. Only word accesses
(``hsize`` = 2, ``haddr[1:0]`` = 0) are served. Any other size, an unmapped
address and a memory access during BIST end with an ERROR response and have
no effect. Writes to read-only registers and read-only fields are ignored.
Reserved bits read 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x55425001
     - Block identification
   * - 0x004
     - CTRL
     - WO
     - 0
     - [0] PASS_START, [1] PWR_ON, [2] PWR_OFF, [3] BIST_START. Each bit is a
       command; a write with more than one bit set is refused. Reads 0.
   * - 0x008
     - STATUS
     - RO
     - 0x00000200
     - Engine, power, BIST and ingest state (table below)
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - 0
     - [0] PASS_DONE, [1] BIST_DONE, [2] PWR_DONE
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0xF
     - [0] PASS_DONE, [1] BIST_DONE, [2] PWR_DONE, [3] ERROR (any bit)
   * - 0x014
     - ERROR
     - W1C
     - 0
     - [0] SHORT_CHAN, [1] LONG_CHAN, [2] PWR_FAULT, [3] REFUSED
   * - 0x018
     - NCHAN
     - RW
     - 512
     - [9:0] channels in a pass, 1 to 512
   * - 0x01C
     - SOUND
     - RW
     - 0x2AAB
     - [15:0] samples per voxel pitch, unsigned, 12 fraction bits
   * - 0x020
     - TERM_SHIFT
     - RW
     - 1
     - [3:0] right shift of the doubled back-projection term
   * - 0x024
     - SETTLE
     - RW
     - 256
     - [15:0] ``clk`` cycles from ``pwr_good`` to the array clock start
   * - 0x030 + 8b
     - ORIGIN_XY(b)
     - RW
     - 0
     - Brick b (0 to 3): [12:0] ox, [28:16] oy, signed voxels
   * - 0x034 + 8b
     - ORIGIN_Z(b)
     - RW
     - 0
     - Brick b: [12:0] oz, signed voxels
   * - 0x050
     - BCAST_CHAN
     - RO
     - 0
     - [9:0] channels of the current pass broadcast completely
   * - 0x054
     - BIST_FAIL
     - RO
     - 0
     - [19:0] one bit a macro, see "Memory BIST"
   * - 0x1000 + 8w + 4h
     - POS(w)
     - RW
     - undefined
     - ``u_pos`` entry w (0 to 511), half h: h = 0 bits 31:0, h = 1 bits 63:32
   * - 0x2000 + 8w + 4h
     - WGT(w)
     - RW
     - undefined
     - ``u_wgt`` entry w, half h

STATUS fields:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - PASS_BUSY
     - From an accepted PASS_START until the last trace word of the pass is broadcast
   * - 1
     - ENGINE_BUSY
     - PASS_BUSY, DRAIN_BUSY, or any partition busy
   * - 2
     - DRAIN_BUSY
     - From the first partition's brick becoming ready until the last beat of partition 3's brick is taken
   * - 3
     - ARRAY_ON
     - The power sequencer is in its on state
   * - 4
     - PWR_BUSY
     - A power-up or power-down sequence is running
   * - 5
     - BIST_BUSY
     - Memory BIST is running
   * - 6
     - BIST_PASS
     - The last BIST finished and no macro failed
   * - 7, 8
     - STAGE0_FULL, STAGE1_FULL
     - The stage buffer holds a channel that is not yet broadcast completely
   * - 9
     - INGEST_IDLE
     - Ingest is between channels (no beat of a channel accepted yet)

A partition is busy while it holds broadcast words or has a pass under way.
Nothing is broadcast before the first accepted PASS_START after ``rst_n``,
so until then ENGINE_BUSY reads 0, through any power-up included.

``irq`` is high while (IRQ_STATUS & IRQ_ENABLE[2:0]) is not zero, or while
ERROR is not zero and IRQ_ENABLE[3] is set. It is computed on ``clk`` and
reaches the port through a two-flop synchronizer in the ``hclk`` domain.

``u_pos`` entry w holds detector w: bits 20:0 px, 41:21 py, 62:42 pz (signed,
1/256 voxel pitch). Bit 63 has no function but is stored and read back like
the others. ``u_wgt`` entry w holds detector w's four brick weights: bits
16b+15:16b for brick b, unsigned fractions with 16 fraction bits. Both memories power up undefined and are overwritten by BIST.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Accepted when
     - Effect
   * - PASS_START
     - ARRAY_ON, not PASS_BUSY, not BIST_BUSY, NCHAN in 1 to 512
     - Broadcasts the pass configuration, then channels 0 to NCHAN-1
   * - PWR_ON
     - The array is off and no sequence runs
     - Runs the power-up sequence; PWR_DONE at its end
   * - PWR_OFF
     - ARRAY_ON, not ENGINE_BUSY, not BIST_BUSY
     - Runs the power-down sequence; PWR_DONE at its end
   * - BIST_START
     - ARRAY_ON, not BIST_BUSY, not ENGINE_BUSY, no AHB memory access in
       progress, ingest idle and both stage buffers empty
     - Runs March C- on all 20 macros; BIST_DONE at its end

A command that is not accepted has no effect and sets ERROR.REFUSED.

Pass and weights
----------------

A pass is started by PASS_START and uses NCHAN, SOUND and the four ORIGIN
registers as they are at that moment. The broadcast reads ``u_pos`` entry c
and ``u_wgt`` entry c for channel c. The host may rewrite ``u_wgt`` entry w
for the next pass once BCAST_CHAN is greater than w; the broadcast of the
current pass then no longer reads it. A new PASS_START is accepted as soon as
PASS_BUSY is low, while the previous pass is still being processed and
drained. The new pass's results follow the previous pass's on ``m_axis``.

Meeting points
--------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AHB write and broadcast read of one ``u_pos`` or ``u_wgt`` entry in
       the same cycle
     - The broadcast read goes first and sees the old word; the AHB write
       is done in the next free cycle. An AHB access waits at most 2 cycles
       for the memory port.
   * - AHB accesses to ``u_pos`` or ``u_wgt`` while BIST runs
     - ERROR, no effect
   * - Broadcast trace write and lane read of a trace bank
     - Never on one address: a channel's words are written into the half of
       the bank that no voxel in flight reads (see the partition chapter,
       "Trace banks"). Order free.
   * - AHB access during ``rst_n`` or ``hresetn``
     - See "Reset behaviour at the ports"
   * - BIST and the functional ports
     - BIST is accepted only when the engine, the drain, the AHB memory path
       and ingest are idle and both stage buffers are empty. While it runs,
       ``s_axis_tready`` is low, PASS_START and PWR_OFF are refused, and
       memory accesses end with ERROR. Register accesses are served.
   * - Result order
     - Fixed: pass by pass, brick 0 to 3, voxel 0 to 2,047
   * - Power fault (synchronized ``pwr_good`` falls while the array is on or
       powering up)
     - The sequencer closes the clamps, resets the array, forces its inputs
       low and drops ``pwr_en`` at once; ERROR.PWR_FAULT. The pass and the
       drain in progress are abandoned: PASS_BUSY and DRAIN_BUSY clear, and
       beats not yet sent are lost. Stage buffers and ingest keep their state.
       A power fault during BIST ends it with every BIST_FAIL bit set,
       BIST_PASS low and BIST_DONE set, and PWR_DONE stays clear. The top
       chapter gives the remaining cases.

Register crossing
-----------------

``ubp_ahb`` on ``hclk`` takes the address phase, holds the transfer with
``hreadyout`` low, and passes it to ``ubp_regs`` on ``clk`` by a four-phase
request and acknowledge handshake. Address, write data, direction and the
read data are held in registers that have no reset and change only while
their handshake half is idle, so no access is torn by a reset. The clk side
performs a transfer exactly once for each rising request. Either reset clears
both halves: ``rst_n`` reaches the ``hclk`` side and ``hresetn`` the ``clk``
side through reset synchronizers that assert at once and release after two
edges of the receiving clock.

Memory BIST
-----------

March C- on all 20 macros at once, at the functional clock in mode ``func``:
up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0), with
solid data backgrounds. BIST_FAIL bit order:

.. list-table::
   :header-rows: 1

   * - Bits
     - Macros
   * - 0, 1, 2, 3
     - ``u_stage0``, ``u_stage1``, ``u_pos``, ``u_wgt``
   * - 4p + 4 to 4p + 7
     - ``u_part<p>``: ``u_trace0``, ``u_trace1``, ``u_voxel0``, ``u_voxel1``

Partition ports
---------------

Every port of ``ubp_part`` is on its north edge and registered inside the
partition. Every input is launched by a top register (forced low while the
array is off) and every output passes a ``ubp_clamp`` and is then captured by
a top register, except ``scan_out``, which goes through its clamp to the
block pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, gated off by the top while the array is off
   * - ``rst_n``
     - in
     - 1
     - Partition reset from the power sequencer, synchronous to ``clk``
   * - ``part_id``
     - in
     - 2
     - Partition index, tied by the top (low while the array is off)
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - Two scan chains
   * - ``bc_valid``, ``bc_kind``, ``bc_addr``, ``bc_data``
     - in
     - 1, 2, 9, 64
     - Broadcast word
   * - ``bc_ready``
     - out
     - 1
     - Credit: room for the round trip
   * - ``ctl_hold``
     - in
     - 1
     - Pause: take no broadcast word from the queue and start no voxel
   * - ``st_busy``
     - out
     - 1
     - Queue not empty, or a pass or its drain in progress
   * - ``st_done``
     - out
     - 1
     - The brick of the pass is complete and waits for or is in its drain
   * - ``vo_tdata``, ``vo_tvalid``, ``vo_tlast``
     - out
     - 32, 1, 1
     - Voxel results, pushed
   * - ``vo_tready``
     - in
     - 1
     - Credit for the result pushes
   * - ``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - 1 each
     - BIST mode request and the BIST port's enables, to all four macros
   * - ``bist_addr``
     - in
     - 9
     - BIST address
   * - ``bist_wdata``
     - in
     - 1
     - BIST write data, replicated to 64 bits
   * - ``bist_cmp``, ``bist_exp``
     - in
     - 1, 1
     - Compare the read issued in this cycle against ``bist_exp`` replicated
   * - ``bist_clr``
     - in
     - 1
     - Clear the fail flags
   * - ``bist_fail``
     - out
     - 4
     - Sticky fail flags: ``u_trace0``, ``u_trace1``, ``u_voxel0``, ``u_voxel1``

Broadcast bus
~~~~~~~~~~~~~

One word a cycle at most, the same word to all four partitions. ``bc_kind``
selects the word's meaning:

.. list-table::
   :header-rows: 1

   * - ``bc_kind``
     - Name
     - ``bc_addr``
     - ``bc_data``
   * - 0
     - TRACE
     - word index w, 0 to 511
     - terms b[4w+3], b[4w+2], b[4w+1], b[4w] in bits 63:48 down to 15:0
   * - 1
     - POS
     - channel index c in the pass
     - ``u_pos`` entry c (pz, py, px)
   * - 2
     - WGT
     - channel index c
     - ``u_wgt`` entry c; the partition uses bits 16p+15:16p
   * - 3
     - CFG
     - 0 SOUND, 1 to 4 ORIGIN of brick addr-1, 5 PASS
     - SOUND: [15:0]. ORIGIN: [12:0] ox, [28:16] oy, [44:32] oz. PASS: [9:0] NCHAN, 1 to 512 (the top sends no other value)

A pass is sent as CFG SOUND, CFG ORIGIN 1 to 4, CFG PASS, then for each
channel c: POS, WGT and TRACE words 0 to 511 in order. The partition takes
the words from its queue in this order. It takes a CFG word only when no pass
is in progress and the previous brick has been drained, a POS or WGT word
only when the parameter slot of channel parity c mod 2 is free, and a TRACE
word only when trace-bank half c mod 2 is free.

Flow control is by credit. The partition registers the word at its boundary
and queues it. ``bc_ready`` is a register that is high when the queue has room
for at least four more words. The top launches a word only in a cycle in
which its registered copy of every partition's ``bc_ready`` is high. A word
counts as delivered when it is launched: the partition never refuses one, so
all four partitions receive the same words.

Result pushes
~~~~~~~~~~~~~

``vo_tvalid`` high for one cycle pushes one beat (``vo_tdata``, ``vo_tlast``).
There is no per-beat handshake. The partition launches a read of its brick
only while its registered copy of ``vo_tready`` is high, and pushes at most six
beats after that copy falls. The top raises ``vo_tready`` only for the
partition whose brick it is draining, and only while its result queue has room
for twelve more beats. ``vo_tlast`` marks voxel 2,047.

BIST port
~~~~~~~~~

``bist_en`` high puts the partition's four macros in BIST mode. Each SRAM
wrapper holds ``A_MEN`` and ``A_BIST_MEN`` low at the clock edge before and
the clock edge after its own ``A_BIST_EN`` changes, so the controller issues
no operation in the two cycles after it changes ``bist_en``. A read issued
with ``bist_cmp`` high is compared, when its data arrives, with ``bist_exp``
replicated to 64 bits; a mismatch sets that macro's ``bist_fail`` bit until
``bist_clr``. The fail flags reach the port five cycles after the read is
issued at the port.
