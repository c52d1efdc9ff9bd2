Specification
=============

laredo-ubp is the universal back-projection engine of a photoacoustic
tomography chip, in IHP SG13G2 at 117.5 MHz. It takes raw detector traces on a
64-bit AXI4-Stream, forms each channel's back-projection term, broadcasts the
terms to four identical partitions that each accumulate a brick of 2,048
voxels, and sends the finished bricks out on a 32-bit AXI4-Stream. Detector
positions and brick weights are written over AHB-Lite.

The ports, the register map and the bus protocols are given in the interface
chapter. The partition's pipeline is given in the partition chapter, the top's
units in the top chapter, and the floorplan, clock tree and power grid in the
floorplan chapter.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Supply
     - Macros
   * - Block
     - ``laredo_ubp``
     - 1
     - VDD
     - ``u_stage0``, ``u_stage1``, ``u_pos``, ``u_wgt``
   * - Partition
     - ``ubp_part``
     - ``u_part0`` to ``u_part3``
     - VDD_BP
     - ``u_trace0``, ``u_trace1``, ``u_voxel0``, ``u_voxel1``

``u_part0`` and ``u_part1`` are the south-west and south-east partitions,
``u_part2`` and ``u_part3`` the north-west and north-east. Each partition
learns its index from ``part_id``. Every macro is an
RM_IHPSG13_1P_512x64_c2_bm_bist behind the wrapper ``ubp_sram512x64``, which
ties ``A_DLY`` to 1, puts ``A_CLK`` and ``A_BIST_CLK`` on one net and captures
``A_DOUT`` in a register at the pins.

The partition's size parameter ``LANES`` is 1. It was set from the first
synthesis of the partition, which came nearest the estimate of 18,000 cells
with one lane: 18,312 cells with one lane and 32,642 with two (both with the
flow's ABC buffers; 17,208 and 26,206 without them). One lane takes the two
voxels of a pair in consecutive cycles. The partition chapter gives the
schedule for both sizes.

Data flow
---------

1. ``ubp_ingest`` receives a channel of 2,048 samples, forms the terms and
   writes them, four to a word, into the free stage buffer.
2. ``ubp_ctrl`` and ``ubp_bcast`` send the pass configuration, then for each
   channel its detector position, its weights and its 512 term words to all
   four partitions.
3. In each partition the lane walks the brick, one voxel a cycle: the
   squared distance to the detector, its square root, the sample index,
   the two samples from the trace banks, the interpolation, the weight, and
   the addition into the voxel sum.
4. After the last channel of the pass, ``ubp_result`` drains the bricks of
   partitions 0 to 3 onto ``m_axis``.

Arithmetic
----------

Every quantity is an integer; the fixed-point units are stated with it. The
reference model computes exactly these steps.

Back-projection term
~~~~~~~~~~~~~~~~~~~~

For the samples s[0] to s[2047] of a channel, with s[-1] = s[0] and
s[2048] = s[2047], and the shift n = TERM_SHIFT:

.. math::

   b[k] = \mathrm{sat}_{16}\big((2 s[k] - k\,(s[k+1] - s[k-1])) \gg n\big)

The product is exact (29 bits signed), the shift is arithmetic (towards minus
infinity) and sat16 clamps to -32768 to 32767. With n = 1 this is the term
s - t ds/dt in sample units, rounded down. Note that s[-1] only ever meets
k = 0, so the end rule at sample 0 has no visible effect. TERM_SHIFT is
sampled at the first beat of each channel.

Geometry
~~~~~~~~

Positions are in units of 1/256 of the voxel pitch. Detector w has the signed
21-bit position (Px, Py, Pz) from ``u_pos``. Brick b has the signed 13-bit
voxel origin (ox, oy, oz) from ORIGIN(b). Voxel n = i + 16 j + 256 k
(i 0 to 15, j 0 to 15, k 0 to 7) of brick b lies at (ox + i, oy + j, oz + k)
voxels. The voxel coordinate ox + i reaches 4,110, so it needs 14 bits. With
ex = 256 (ox + i) - Px, and ey, ez alike, the squared distance

.. math::

   D = e_x^2 + e_y^2 + e_z^2

is exact, in units of 2^-16 voxel pitch squared. It is formed incrementally
by second differences along the walk and needs 44 bits.

Sample index
~~~~~~~~~~~~

If D is 2^40 or more the voxel is out of range. Otherwise

.. math::

   d = \lfloor \sqrt{D} \rfloor, \qquad
   q = \lfloor d \cdot \mathrm{SOUND} / 2^{14} \rfloor, \qquad
   i_s = \lfloor q / 64 \rfloor, \qquad f = q \bmod 64

d has 20 bits in units of 1/256 voxel pitch, SOUND is unsigned with 12 fraction
bits (samples per voxel pitch; 0x2AAB is 2.6667 for 0.1 mm, 40 MHz and
1.5 mm/us), and q is the sample index with 6 fraction bits. The voxel is out
of range if i_s is 2,047 or more, since interpolation reads samples i_s and
i_s + 1.

Interpolation, weight and sum
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. math::

   v = 64\,b[i_s] + f\,(b[i_s+1] - b[i_s]), \qquad
   t = \lfloor v \cdot w_b / 2^{15} \rfloor

v lies in -2^21 to 2^21 - 64 (22 bits signed). w_b is the detector's 16-bit
unsigned weight for brick b (16 fraction bits). t lies in -2^22 to 2^22 - 1.
An out-of-range voxel has t = 0.

For the first channel of a pass the voxel sum becomes S = t. For every later
channel S becomes S + t. The shift of 15 is chosen so that 512 channels at
full scale stay inside the 32-bit range: t lies in -4,194,240 to 4,194,112,
so 512 terms lie in -2,147,450,880 to 2,147,385,344. A pass has at most 512
channels, so the sum never overflows and needs no saturation.

Results are the 32-bit sums S, in units of 2^-7 of a term's least significant
bit.

Throughput
----------

The peak is one voxel update per lane per cycle: with one lane, 4 a cycle
for the block, so a channel takes 2,048 cycles at peak (1,024 with two
lanes). The requirement is 80% of the peak with trace loading included. The
testbench measures it at the ports as

.. math::

   \mathrm{throughput\_pct} = 100 \cdot \mathrm{NCHAN} \cdot 2048 / T

where T is the number of ``clk`` cycles from the completion of the AHB write of
PASS_START to the first ``m_axis_tvalid`` of the pass. T includes the pass
configuration, the broadcast of channel 0 before any voxel is processed, every
stall of the lanes, and the end of the last channel. The stage buffers may be
full when the pass starts.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 8.51 ns
     - Ingest, staging, broadcast, registers, control, result, power
       sequencer, BIST, the four partitions
   * - ``hclk``
     - 13.33 ns
     - AHB-Lite slave, its half of the register crossing, the ``irq`` output
       register

The clocks are asynchronous. Either clock may run slower than its rated
period, at any ratio to the other, and ``hclk`` may be stopped while no AHB
transfer is in progress and no reset is asserted. Every signal that crosses
between them passes a two-flop synchronizer, or is held data qualified by a
synchronized handshake signal (section "Register crossing" in the interface
chapter). ``pwr_good`` is asynchronous and synchronized in ``clk``.

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC name
     - Conditions
   * - Functional, array on
     - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - Functional, array off
     - ``func_off``
     - As ``func``, with the clamp enable held closed, so that no path from a
       partition into the top is timed
   * - Scan shift
     - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1, every clock at 40 ns

Capture runs at the functional period, in ``func``.

Power sequence
--------------

The partitions sit on VDD_BP, which the board switches; the top stays on VDD.
``ubp_pwrseq`` drives four controls, each from a register:

.. list-table::
   :header-rows: 1

   * - Control
     - Off value
     - Effect
   * - clamp enable
     - closed
     - Every partition output is forced to 0 by its ``ubp_clamp``
   * - array reset
     - asserted
     - The partitions' ``rst_n``
   * - input enable
     - off
     - Every partition input is driven low by the top, ``clk`` and
       ``part_id`` included
   * - ``pwr_en``
     - low
     - The board's switch

After ``rst_n`` all four are at their off values. Power-up (PWR_ON): if the
synchronized ``pwr_good`` is still high from an earlier power-down, wait for
it to fall; raise ``pwr_en``; wait for the synchronized ``pwr_good``; count
SETTLE cycles; turn the inputs on and start the array clock; after 16 cycles
release the array reset; after 4 more cycles open the clamps. Power-down
(PWR_OFF): close the clamps; after 2 cycles assert the array reset; after 2
more force the inputs low and stop the array clock; after 2 more drop
``pwr_en``. PWR_DONE is set at the end of each sequence.

If the synchronized ``pwr_good`` falls while ``pwr_en`` is high and the
sequencer is past its wait for ``pwr_good``, all four controls go to their
off values in the next cycle and ERROR.PWR_FAULT is set.

In test mode (``test_mode`` = 1) the clamps are open, the array reset is
released, the inputs are on, the array clock runs and ``pwr_en`` is high. Each
of these is forced by a gate after the sequencer register that drives it, and
the reset synchronizers are bypassed, so that every flop is controlled by scan.

Scan
----

Scan chains never cross a power or clock domain. Each partition has two
chains (``scan_in[1:0]`` to ``scan_out[1:0]``); the top has two chains of
``clk`` flops (block chains 8 and 9) and one of ``hclk`` flops (chain 10). The
partition chains reach the block pins as chains 2p and 2p+1. Chains are
stitched by location after placement; no chain ends on the first stage of a
synchronizer.

RTL freeze
----------

The RTL under rtl/ is frozen, and both levels have been taken through the
flow on it to GDS. An RTL change needs a reason from a sign-off report, a
review or a failing test, and the commit that makes it names that reason.
Changes to the testbench, the constraints and the flow scripts go on as
before.
