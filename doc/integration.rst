Integration
===========

``laredo_ubp`` is a hard block for the reconstruction chip. It contains four
hardened partitions ``ubp_part`` on the switched rail VDD_BP, four SRAM
macros and the top logic on VDD, and it is delivered as GDS, LEF, Liberty,
netlist, parasitics, constraints and UPF. The layout of record is release
1.0, built by ``make signoff`` as one command in run R2 and built again,
equal at every stage, by run R3, the closure run of record. The partition is
signed off. The block is not, because the testbench catches 25 of 30 of
its mutants against a bar of 26 (section "Open items"). Release 1.0
predates the register crossing mend (top chapter, "Register crossing"):
when ``rst_n`` rises between the first and the second ``hclk`` edge after
``hresetn`` rises, an AHB transfer whose address phase is on the third
``hclk`` edge after ``hresetn`` rises can end with ERROR and still take
effect. The interface chapter's "Both" row therefore does not hold for
release 1.0, and the testbench's ``test=resets`` fails on its RTL. Every
other check of its sign-off, and every project check of its own commit,
passed on it in run R3. Of the checks added since, besides
``test=resets``, ``make mutant-assert`` fails, a listed miss on the current
checkout as well (README). The block's TopMetal2 straps lie 4 um apart,
against the 5 um of the kit's recommended rule TM2.bR, which sign-off's DRC
deck leaves out (README, "Known issues"). Section "Figures" holds every
measured figure.

The ports, the protocols and the register map are given in the interface
chapter. The power sequence and the reset rules are the specification's
(specification, sections "Clocks, resets and modes" and "Power sequence"),
and they are repeated here only as far as the chip and the board must act
on them.

Outline
-------

The block is a rectangle of 3,776.88 x 2,517.48 um (1.500:1, 9.508 mm2)
with its origin at the lower left corner (LEF ``FOREIGN laredo_ubp 0 0``,
``CLASS BLOCK``). The core is the whole die. Every coordinate, edge and
orientation in this chapter holds for the block placed R0 and is read from
the abstract of run R2. The geometry changes only if the partition outline
is derived again (floorplan chapter, "Derivation of the die").

The layout that ``make signoff`` builds from the current checkout (run R7)
is not release 1.0's. Its outline is derived again: a block of 3,737.52 x
2,491.02 um (9.310 mm2) with partitions of 1,853.76 x 1,016.82 um, and taps
at x = 374, 1,121, 1,869, 2,616 and 3,364 um for VDD (VDD_BP and VSS 40 and
80 um east of each) on the north edge. Its TopMetal2 straps are 6 um apart.
It is not released, and every other figure in this chapter is release
1.0's and was not read again on R7's layout. Build release 1.0 from its
commit (README) to integrate the layout of record, which lacks the register
crossing mend (first paragraph of this chapter).

.. list-table::
   :header-rows: 1

   * - Object
     - Lower left (um)
     - Orientation
   * - ``u_part0`` (south-west), ``u_part1`` (south-east)
     - (0, 0), (1,903.44, 0)
     - R0
   * - ``u_part2`` (north-west), ``u_part3`` (north-east)
     - (0, 1,496.88), (1,903.44, 1,496.88)
     - MX
   * - ``u_stage0``, ``u_stage1``, ``u_pos``, ``u_wgt``
     - (1.92, 1,031.94), (1,086.72, 1,031.94), (1,905.60, 1,031.94),
       (2,989.92, 1,031.94)
     - MX
   * - Spine (top logic and macro row)
     - y = 1,020.60 to 1,496.88
     -
   * - Channels between the partitions
     - x = 1,873.44 to 1,903.44
     -

Each partition is 1,873.44 x 1,020.60 um. The partitions reach the block
edge, and the spine's Metal1 cell rails end at the west edge, where the
abstract lists them as VDD and VSS pins on Metal1 (y = 1,235.84 to
1,485.76 um). They are the ends of the cell rails and not supply entries.
Keep your own rows off the block edge with the halo that your floorplan
rules require.

Pins
----

Signal pins sit on three edges. The abstract of run R2 gives the spans
below. No pin is on the north edge, which carries only the supply taps.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge
     - Layer, pin size
     - Span (um)
     - Pitch
   * - Ingest ``s_axis_*``
     - 67
     - west
     - Metal3, 1.0 x 0.2 um
     - y = 1,303.68 to 1,414.56
     - 1.68 um
   * - Results ``m_axis_*``
     - 35
     - east
     - Metal3, 1.0 x 0.2 um
     - y = 1,330.56 to 1,387.68
     - 1.68 um
   * - ``hwdata``, ``haddr``, ``hready``, ``hsize``, ``hwrite``,
       ``htrans``, ``hsel``, ``hclk``, ``hresetn`` (west to east)
     - 58
     - south
     - TopMetal1, 1.64 x 3.28 um
     - x = 206.66 to 1,820.90
     - 9.12 um or more
   * - ``clk``
     - 1
     - south
     - TopMetal1, 1.64 x 3.28 um
     - x = 1,884.74
     -
   * - ``rst_n``, ``pwr_good``, ``pwr_en``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``, ``hreadyout``, ``hresp``, ``irq``,
       ``hrdata`` (west to east)
     - 62
     - south
     - TopMetal1, 1.64 x 3.28 um
     - x = 1,902.98 to 3,601.58
     - 9.12 um or more

The stream pins face the logic band of the spine above the macro row. The
south pins lie over the south partitions, each on a TopMetal1 track of its
own between the supply straps (floorplan chapter, "Pins"), and ``clk`` is in
the mouth of the channel between ``u_part0`` and ``u_part1``. A south pin
is reached from outside the south edge only, because TopMetal1 is blocked
from y = 2.0 um inwards.

Note that the abstract marks ``clk`` and ``hclk`` as ``USE SIGNAL``. The
Liberty views mark both as clocks. Tell your clock tree tool about both pins
if it reads the clock from the LEF.

Abstract and obstructions
-------------------------

The abstract is written from the routed database, and its obstructions
cover the block's own shapes on every layer. In practice no layer is free
for chip wiring over the block, apart from the strips and gaps named
below.

.. list-table::
   :header-rows: 1

   * - Layer
     - Blocked
     - Open
   * - Metal1
     - The partitions, the macros and the rows of the spine (98.5% of the
       die)
     - Narrow gaps in the spine
   * - Metal2 to Metal5
     - The partitions and channels whole, and the top's own wiring in the
       spine (92.8% to 97.0% of the die)
     - Gaps between the top's wires in the spine, not reserved for chip
       routing
   * - TopMetal1
     - From y = 2.0 um to y = 1,482.39 um (south partitions and spine)
       over the whole width but strips of at most 46 um at the west and
       east ends, and over the north partitions the supply straps in bands
       of 53.74 um at 100 um pitch
     - Gaps of 46.26 um between the strap bands over the north partitions,
       68.44 um over the north channel, up to the north edge
   * - TopMetal2
     - y = 59.48 to 2,515.48 um over the whole width (the block's supply
       straps)
     - A strip of 59.48 um along the south edge and of 2 um along the north
       edge

Over the north partitions a TopMetal1 gap lies above partition logic, whose
own TopMetal1 is limited to its straps. Chip wires there must keep the
TopMetal1 spacing to the block's straps. No chip route over the block has
been tried.

Antenna figures
~~~~~~~~~~~~~~~

Every signal pin of the block's abstract, and of the partition's, carries
the antenna figures of what its net reaches inside that level. ``make
top-views`` and ``make part-views`` add them to the LEF that OpenROAD
writes (``scripts/lef_antenna.py``), from the routed database, and write
the figures of every pin as a table beside the reports
(``lef_antenna.tsv``).

.. list-table::
   :header-rows: 1

   * - Statement
     - Contents
   * - ``ANTENNAPARTIALMETALAREA`` with ``LAYER``
     - Area of the net's routed metal on that layer: segments, via pads and
       the router's patches, merged. The pin's own shapes are in its
       ``PORT`` and are not counted.
   * - ``ANTENNAPARTIALCUTAREA`` with ``LAYER``
     - Area of the net's cuts on that via layer
   * - ``ANTENNADIFFAREA``
     - Diffusion of every driver and antenna diode on the net
   * - ``ANTENNAGATEAREA`` (``ANTENNAMODEL OXIDE1``)
     - Gate area of every cell input on the net, as the kit's LEF gives it

Run V1 gave these counts on the layout of release 1.0, rebuilt at the
commit that records its release bars. The block's figures are the same on
its database before and after the ECO.

.. list-table::
   :header-rows: 1

   * - Pins
     - Partition
     - Block
   * - Signal pins (inputs, outputs)
     - 146 (103, 43)
     - 223 (141, 82)
   * - With ``ANTENNAGATEAREA``
     - 102
     - 140
   * - With ``ANTENNADIFFAREA``
     - 145
     - 155
   * - With ``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALCUTAREA``
     - 145
     - 222
   * - With no figure (an unread input, whose net has no wire)
     - ``test_mode``
     - ``htrans[0]``

Every input that the partition reads reaches an antenna diode beside its
first gate, and so does every input of the block on the south edge
(AHB-Lite, clocks, resets, ``pwr_good`` and the test inputs). The 67
stream inputs of the block (``s_axis_*`` and ``m_axis_tready``) have no
diode and reach a gate alone. The south pins on TopMetal1 carry the most
metal, up to 2,061 um2 of TopMetal1 (``hwdata[20]``), because their wires
run about 1,100 um north over the south partitions to the spine.

Each figure counts the whole net and carries no information on the layer
at which each part joins the pin. Note that a chip-level check which adds
the metal of every layer up to the one being made therefore counts block
metal that is not yet joined to the gate, and errs on the safe side. On
``s_axis_tlast`` the block's metal alone then gives 210.5 against the
ratio of 200 (152.7 um2 over a gate of 0.7254 um2), while the block's own
check, which follows the joins layer by layer, passes the net. The gate
and diffusion areas apply from the pin's own layer on. The merged GDS
remains the full check.

Supplies
--------

The block has three supplies. VDD feeds the top, VDD_BP the four partitions
and VSS is shared. VDD and VDD_BP are both 1.2 V. The board switches VDD_BP
between studies, so the block contains no power switch. The partitions'
cells and the SRAM pins ``VDD!`` and ``VDDARRAY!`` in the partitions are on
VDD_BP, the top's cells and its four SRAMs on VDD.

Each rail enters at five TopMetal2 taps, 16 um wide, on the north edge. The
block's TopMetal2 straps run east to west over the whole width in groups of
three (VSS, VDD_BP, VDD from south to north) at 100 um pitch, and the
northmost group ends 2 um inside the north edge. A VDD tap is a pin on the
northmost VDD strap. A VDD_BP or VSS tap is a stub of its own net that rises
from its strap to the same height as the VDD strap, 40 or 80 um east of the
VDD tap, through a gap cut in each strap above it. Each gap leaves 4 um to
the stub on both sides. The straps and the stubs of release 1.0 are 4 um
apart, less than the 5 um that the kit's recommended rule TM2.bR asks
beside lines wider than 5 um over more than 50 um. The flow now draws them
6 um apart, with the taps at the same x and the northmost strap still
ending 2 um inside the north edge (floorplan chapter, "Block power grid").

.. list-table::
   :header-rows: 1

   * - Net
     - Tap centres x (um)
     - Tap y (um)
   * - VDD
     - 378, 1,133, 1,888, 2,644, 3,399
     - 2,499.48 to 2,515.48
   * - VDD_BP
     - 418, 1,173, 1,928, 2,684, 3,439
     - 2,479.48 to 2,515.48
   * - VSS
     - 458, 1,213, 1,968, 2,724, 3,479
     - 2,459.48 to 2,515.48

Every tap reaches to 2 um from the north edge, and the abstract has no
TopMetal2 shape north of it, so your TopMetal2 reaches all fifteen taps
from outside the block. Keep your wires 2 um from the block's straps beside
each tap. No chip-level connection to the taps has been tried.

The sign-off takes a point on each of these fifteen taps, at y = 2,507.48
um, as an ideal source for its static IR analysis (``power.sources`` in
``signoff/laredo_ubp.toml``). The drop of your grid up to the taps is not in
the block's figures, and the figures assume all five taps of each rail. The
block's share of the specification's limit is 1.1% at the top and 0.5% in
the partition at 1.25 times the peak workload's power. The measured drops
and the current that each rail draws are in section "Figures".

Connect VDD_BP to the rail that the board switches, and keep VDD on whenever
the chip runs. The top holds every partition output at 0 by its own clamps
while VDD_BP is off (section "Power intent"), so the block needs nothing
from the chip on that side.

Clocks
------

``clk`` (117.5 MHz, 8.51 ns) enters at the south edge in the mouth of the
channel and runs up the channel on TopMetal1 to the root buffer
``clk_root`` where the channel meets the spine. From there a trunk, two
column branches and the leaf trees reach 15,883 sinks: every flop on
``clk`` and both clock pins of each of the 20 SRAMs. Each partition's clock
passes its own clock gate in the top, next to the partition's clock pin,
which stops it while the array is off. ``hclk`` (75 MHz, 13.33 ns) takes a
track west of the channel and has its own root buffer at the spine. It
reaches 96 flops and is asynchronous to ``clk``. The floorplan chapter,
section "Clock tree plan", describes the tree.

The specification allows at most 5.1 ns from the ``clk`` port to every flop
and macro clock pin, and a spread of 0.8 ns over all of them. The project
plans 4.6 ns. Flat timing reads both levels with their extracted parasitics
in one session and gives the figures that count. Rows F1 to F4 of section
"Figures" hold the latest and earliest sink, the spread and the partition
clock pins at the slow and fast corners. Each is the late arrival of the
rising edge counted from the ``clk`` port, with the 5% late derate of the
constraints. The typical corner has not been timed flat. Every arrival in
rows F1 to F8 is counted with a ``sg13g2_buf_2`` driving the port, so your
own driver changes it by the difference in its delay into the port
capacitance (row F12).

Balancing with the acquisition buffer and DMA
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The acquisition buffer (on ``s_axis``) and the DMA (on ``m_axis``) share the
root with the block. The block's port budgets count from the mean arrival of
``clk`` at the block's registers (section "Port budgets"), so they assume
that your registers at the other end of each stream are clocked at that
arrival. The mean, as the block's sign-off measures it from the ``clk``
port, is row F5 for each corner, and the block's port registers lie within
row F6 of it.

To balance, give the clock of those registers the delay from the shared
root to the block's ``clk`` port plus row F5. Because the block's tree
cannot be shortened from outside, you add the delay on the branch to the
acquisition buffer and the DMA, not on the branch to the block. If one of
your registers is clocked an amount d earlier than that arrival, a path
into the block gains d for setup and loses d of hold, and a path out of the
block loses d for setup and gains d of hold. A later clock does the
opposite. The ratio of slow to fast insertion of the block's tree (2.3 to
2.4 in rows F1 and F5) will differ from that of your branch, so a balance
made at one corner leaves a difference at the other. Time the stream paths
at both corners with the block's Liberty views or, better, flat with the
block's netlist and parasitics.

``hclk`` is balanced the same way for the AHB-Lite master, with its mean
arrival in row F7 and its port register spread in row F8.

Resets
------

``rst_n`` resets the core (``clk``) and ``hresetn`` the AHB-Lite slave
(``hclk``). Both are asynchronous and active low. Each is asserted at once
and released through a two-flop synchronizer in each clock domain, so you
need not synchronize either of them. The constraints bound each reset pin to
its synchronizers with ``set_max_delay 8.51`` and no hold check.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - After release
   * - ``rst_n``
     - 136.2 ns, which is 16 ``clk`` cycles and covers 10 ``hclk`` cycles
     - The array is off and ``pwr_en`` is low. An AHB-Lite transfer whose
       address phase is sampled at the fifth ``hclk`` edge after ``rst_n``
       rises or later is served. An earlier one ends with ERROR.
   * - ``hresetn``
     - 136.2 ns, as for ``rst_n``
     - Your AHB-Lite master must start no transfer before the third
       ``hclk`` edge after ``hresetn`` rises. An earlier transfer sees OKAY
       and has no effect.
   * - Both
     - 136.2 ns
     - As above. A transfer whose address phase is at or after the third
       ``hclk`` edge after ``hresetn`` rises, but before the fifth after
       ``rst_n`` rises, is either served or ends with ERROR. An ERROR has
       no effect.

The lengths are counted in cycles of both clocks, so both clocks must run
while a reset is asserted. Note that ``rst_n`` also switches the array off
at once, without the power-down sequence. It closes the clamps, asserts the
array reset, stops the array clock and drops ``pwr_en`` asynchronously, and
the board then removes VDD_BP.

Power sequence
--------------

The host starts each sequence by a write to CTRL (PWR_ON or PWR_OFF), and
the sequencer ``u_pwrseq`` steps four controls and talks to the board over
two pins. ``pwr_en`` is a register output on ``clk`` and asks the board to
switch VDD_BP on. ``pwr_good`` is the answer of the board's supervisor and
says that VDD_BP is within its limits. It is asynchronous and passes a
two-flop synchronizer in ``clk``.

Power-up
~~~~~~~~

PWR_ON is accepted only while the array is off and no sequence runs.

.. list-table::
   :header-rows: 1

   * - Step
     - Block
     - Board
   * - 1
     - Waits until the synchronized ``pwr_good`` is low
     - Keeps ``pwr_good`` low while VDD_BP is off
   * - 2
     - Raises ``pwr_en``
     - Switches VDD_BP on and raises ``pwr_good`` once the rail is within
       its limits
   * - 3
     - Waits for the synchronized ``pwr_good``, then counts SETTLE cycles
       (256 after reset, 2.18 us)
     - Holds ``pwr_good`` high from now on
   * - 4
     - Drives the partition inputs and starts the array clock
     -
   * - 5
     - After 16 cycles releases the array reset
     -
   * - 6
     - After 4 more cycles opens the clamps and sets PWR_DONE
       (STATUS.ARRAY_ON high)
     -

Set SETTLE (at least 1) to the time that VDD_BP needs after ``pwr_good``
rises before the array can be clocked. If ``pwr_good`` never rises, the
sequencer waits in step 3 with PWR_BUSY high, and only ``rst_n`` ends the
wait.

Power-down
~~~~~~~~~~

PWR_OFF is accepted only while ARRAY_ON is high and neither the engine nor
BIST is busy, so the host must let the last pass drain first.

.. list-table::
   :header-rows: 1

   * - Cycle after PWR_OFF is accepted
     - Block
   * - 0
     - Closes the clamps
   * - 2
     - Asserts the array reset
   * - 4
     - Drives every partition input low, ``clk`` and ``part_id`` included,
       and stops the array clock
   * - 6
     - Drops ``pwr_en`` and sets PWR_DONE

After ``pwr_en`` falls, the board switches VDD_BP off and must let
``pwr_good`` fall. The sequencer raises ``pwr_en`` again only after it has
seen the synchronized ``pwr_good`` low. A supervisor that keeps ``pwr_good``
high after a power-down therefore holds the next power-up in step 1, with
PWR_ON and PWR_OFF refused, until ``pwr_good`` falls or ``rst_n`` is
asserted. The contents of the partitions' SRAMs are lost while VDD_BP is
off. Ingest, the stage buffers and the parameter memories are on VDD and
keep theirs.

What the board must do
~~~~~~~~~~~~~~~~~~~~~~

* Switch VDD_BP on while ``pwr_en`` is high and off while it is low.
  ``pwr_en`` can fall at any time, through ``rst_n`` or a power fault.
* Raise ``pwr_good`` only while VDD_BP is within its limits, and lower it
  once VDD_BP is off.
* Keep ``pwr_good`` free of glitches while ``pwr_en`` is high. The block has
  no filter. A low level that the synchronizer samples from the start of
  the SETTLE count until ``pwr_en`` falls is a fault. In the next cycle all
  four controls go to their off values, ``pwr_en`` falls, ERROR.PWR_FAULT
  is set, and the pass and drain in progress are abandoned (interface
  chapter, "Meeting points").
* Keep VDD_BP on while ``test_mode`` is high, because ``pwr_en`` is then
  forced high.

Test
----

``test_mode`` is static. Hold it low in functional operation, and the
tester drives it high for scan. While it is high, the clamps are open, the
array reset is released, the partition inputs are on, the array clock runs
and ``pwr_en`` is high, each forced by a gate after its sequencer register.
The four reset synchronizers are bypassed, so ``rst_n`` and ``hresetn``
reach the flops directly and must stay high while you shift.

Scan
~~~~

Every flop is a scan flop on one of 11 chains. No chain crosses a power or
clock domain, and none ends on the first stage of a synchronizer. Shift runs
at 25 MHz (40 ns) on both clocks with ``test_mode`` and ``scan_en`` high.
Capture is timed at the functional period in mode ``func``. ``scan_out`` is
defined only while ``test_mode`` is high. The chain lengths of the final
netlists are row F15 of section "Figures".

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Clock
   * - 0 and 1, 2 and 3, 4 and 5, 6 and 7
     - Chains 0 and 1 of ``u_part0``, ``u_part1``, ``u_part2`` and
       ``u_part3``
     - ``clk`` through the partition's clock gate
   * - 8 and 9
     - The top's ``clk`` flops
     - ``clk``
   * - 10
     - The top's ``hclk`` flops
     - ``hclk``

``scan_en`` is also the test enable of every clock gate that synthesis
added, so all gated flops shift. ``make sim-scan`` shifts a pattern through
all 11 chains of the final netlists and measures each length. It applies no
capture cycle and no ATPG pattern, and none has been generated for the
block.

Memory BIST
~~~~~~~~~~~

The controller ``u_mbist`` runs March C- with solid backgrounds on all 20
macros at once, at the functional clock. You run it over AHB-Lite:

#. Power the array up (PWR_ON), since BIST needs ARRAY_ON.
#. Make sure that no pass runs or drains, ingest is between channels and
   both stage buffers are empty (STATUS.ENGINE_BUSY, STAGE0_FULL and
   STAGE1_FULL low, INGEST_IDLE high).
#. Write CTRL with BIST_START (bit 3). A refused request sets ERROR.REFUSED.
#. Wait for BIST_DONE in IRQ_STATUS, or poll STATUS.BIST_BUSY until it
   falls. The run takes 5,152 ``clk`` cycles (43.8 us), of which 5,120 are
   the march and 32 the entry, settling and exit.
#. Read STATUS.BIST_PASS and BIST_FAIL. Each BIST_FAIL bit names one macro
   (interface chapter, "Memory BIST").

While BIST runs, ``s_axis_tready`` is low, POS and WGT accesses end with
ERROR and register accesses are served. BIST leaves every macro written
with zeros, so you must write the detector positions and weights again
afterwards. A power fault during BIST ends it with every BIST_FAIL bit set.

Port budgets
------------

The block was signed off with the budgets below, in the modes ``func``,
``func_off`` and ``shift`` (specification, "Clocks, resets and modes"). The
limits are the specification's and stand in ``signoff/laredo_ubp.limits.toml``,
and the constraints are in ``constraints/laredo_ubp_common.sdc`` and the
file of each mode. Each input and output delay counts from the clock at
the block register nearest the mean arrival of that clock at the block's
registers (``at_mean_arrival``), with a minimum of 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tready``
     - ``clk``
     - 3.8 ns
     - 3.8 ns
   * - ``m_axis_tready``, ``m_axis_tdata``, ``m_axis_tvalid``,
       ``m_axis_tlast``
     - ``clk``
     - 4.3 ns
     - 4.3 ns
   * - AHB-Lite inputs, ``hreadyout``, ``hresp``, ``hrdata``, ``irq``
     - ``hclk``
     - 5.3 ns
     - 5.3 ns
   * - ``pwr_en``
     - ``clk``
     -
     - 4.3 ns
   * - ``test_mode``, ``scan_en``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - ``clk``
     - 4.3 ns
     - 4.3 ns
   * - ``scan_in[10]``, ``scan_out[10]``
     - ``hclk``
     - 4.3 ns
     - 4.3 ns
   * - Every port in ``shift``
     - its clock at 40 ns
     - 12 ns
     - 12 ns
   * - ``rst_n``, ``hresetn``, ``pwr_good``
     - asynchronous
     - ``set_max_delay 8.51`` from the pin, no hold check
     -

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - ``clk``
     - 8.51 ns, setup uncertainty 0.256 ns, hold uncertainty 0.05 ns
   * - ``hclk``
     - 13.33 ns, setup uncertainty 0.4 ns, hold uncertainty 0.05 ns,
       asynchronous to ``clk``
   * - Scan shift
     - 40 ns on both clocks, setup uncertainty 1.2 ns, hold uncertainty
       0.05 ns
   * - On-chip variation
     - derate 0.95 early and 1.05 late on cells and nets
   * - Driver of every input
     - ``sg13g2_buf_2``
   * - Load of every output
     - 15 fF
   * - Crossings between ``clk`` and ``hclk``
     - ``set_max_delay 8.51 -ignore_clock_latency`` and no hold check, in
       both directions

Note that the interface chapter gives ``pwr_good`` an input budget of
4.3 ns, while the constraints time it as an asynchronous input and the
sign-off notes it as timed by ``set_max_delay`` alone. Drive it from the
board as an asynchronous level. A minimum delay of 0 means that your side
must hold each input at least until the reference clock edge at the block.
If your drivers are weaker than ``sg13g2_buf_2`` or your loads heavier than
15 fF, the block's own share of each budget is no longer covered.

Power intent
------------

``upf/laredo_ubp.upf`` describes the block with ``laredo_ubp`` as its top.
Load it in your chip's UPF at the block's instance.

.. list-table::
   :header-rows: 1

   * - Object
     - Contents
   * - Power domains
     - ``PD_TOP`` (the whole block, supply set ``SS_TOP`` of VDD and VSS)
       and ``PD_BP`` (``u_part0`` to ``u_part3``, supply set ``SS_BP`` of
       VDD_BP and VSS)
   * - Supply ports
     - VDD (ON 1.20 V), VDD_BP (ON 1.20 V or OFF), VSS (0 V)
   * - Power states
     - ``ARRAY_ON`` (VDD on, VDD_BP on) and ``ARRAY_OFF`` (VDD on, VDD_BP
       off)
   * - Isolation ``ISO_BP``
     - Outputs of ``PD_BP``, clamp value 0, supply ``SS_TOP``, signal
       ``u_pwrseq/clamp_enable`` active low, in the parent, on the existing
       instances ``g_port[p]/u_port/g_clamp[i]/u_clamp`` (43 for each
       partition, 172 in all)
   * - Level shifting
     - None (``-no_shift``), since both domains run at 1.2 V
   * - Power switch
     - None. VDD_BP is a supply port with an off state.

The kit has no isolation cell, so each clamp is an ``sg13g2_and2_1`` inside
the wrapper ``ubp_clamp``, powered by VDD. The UPF names these instances
and inserts nothing. The inputs of ``PD_BP`` need no strategy, because the
top drives every partition input low while the array is off, and no
retention is used. Every block port is in ``PD_TOP``, so your chip needs no
isolation at the block boundary as long as VDD is on. Add the two power
states to your chip's state table, with VDD_BP on the board's switched
supply.

Hand-off views
--------------

The views land in the build folders of each level, as the README gives them
(section "Hand-off views"). ``make part-views`` and ``make top-views``
write them.

.. list-table::
   :header-rows: 1

   * - View
     - Partition (``build/flow/results/ihp-sg13g2/ubp_part/base``)
     - Block (``build/flow_top/results/ihp-sg13g2/laredo_ubp/eco``)
   * - GDS
     - ``6_final.gds``
     - ``6_final.gds`` (partitions and SRAMs merged)
   * - LEF
     - ``ubp_part.lef``
     - ``laredo_ubp.lef``
   * - Liberty
     - ``ubp_part_{slow,typ,fast}.lib``
     - ``laredo_ubp_{slow,typ,fast}.lib``
   * - Netlist
     - ``ubp_part.v`` (``6_final.v``)
     - ``6_final.v``
   * - SPEF
     - ``ubp_part_{slow,typ,fast}.spef``
     - ``6_final.spef``
   * - SDC
     - ``ubp_part_func.sdc``, ``ubp_part_shift.sdc``
     - ``6_final.sdc``, and constraints/ by mode
   * - UPF
     -
     - ``upf/laredo_ubp.upf``
   * - IR maps
     - ``build/signoff/ubp_part/ir``
     - ``build/signoff/laredo_ubp/ir``

Both LEFs carry the antenna figures of section "Antenna figures". The top's
flow and the block's sign-off read the partition through a copy of its LEF
without the Metal5 obstructions (``build/flow_top/part_lef/ubp_part.lef``,
``make top-part-lef``), which keeps every antenna line of the partition's
LEF. ``make views-check`` requires the figures in the partition's LEF, in
that copy and in the block's LEF, and ``make views-check-bad`` shows it
failing on each of the three without them.

For a chip netlist you read ``6_final.v`` of the block and ``ubp_part.v``
for its four ``ubp_part`` instances (``laredo_ubp.v`` and ``ubp_part.v``
also list the antenna diodes). The block's Liberty views were written in
mode ``func`` with the tree built, one corner a session, from the
partition's Liberty views. Their clock paths were not compared with flat
timing, so use rows F1 to F5 for the insertion.

The partition's Liberty views were compared with flat timing of the same
run at every partition port (``make views-compare``, 2,264 arcs on the four
instances). With the mode's derates, flat timing asks up to 0.388 ns more
setup (mean 0.180 ns) and up to 0.205 ns more hold (mean 0.117 ns) at the
slow corner than the views give, and up to 0.134 ns more setup and 0.079 ns
more hold at the fast corner. With the derates removed the means fall to
0.032 ns and 0.009 ns, so most of the difference is the 5% derate, which a
Liberty view cannot carry. Clock-to-output agrees within 0.2 ns at slow and
0.08 ns at fast. The block's own sign-off times the partitions by these
views, so its hold slack (row F11) can read up to 0.08 ns better at the
fast corner than flat timing (row F10), which is the figure to trust.

Figures
-------

Every figure below was measured on release 1.0 (run R2); run R3 gave the
same figures on the same layout. ``flat`` is
``make flat-timing`` on the final netlists and parasitics of both levels,
``sims`` is ``make sims`` on the same netlists, and the others are the
level's ``signoff run`` (build/signoff/ubp_part and laredo_ubp).

.. list-table::
   :header-rows: 1
   :widths: 6 34 16 14 16 14

   * - Row
     - Figure
     - Slow
     - Typical
     - Fast
     - Source
   * - F1
     - Latest sink from the ``clk`` port (limit 5.1 ns, plan 4.6 ns)
     - 3.772 ns
     - not measured
     - 1.609 ns
     - flat
   * - F2
     - Earliest sink from the ``clk`` port
     - 3.247 ns
     - not measured
     - 1.367 ns
     - flat
   * - F3
     - Spread over all 15,883 sinks (limit 0.8 ns)
     - 0.526 ns
     - not measured
     - 0.241 ns
     - flat
   * - F4
     - Partition clock pins from the ``clk`` port (plan 1.6 ns)
     - 1.497 to 1.538 ns
     - not measured
     - not measured
     - flat
   * - F5
     - Mean ``clk`` arrival at the registers as the block's sign-off
       measures it, the reference of the port budgets
     - 3.350 ns
     - 2.121 ns
     - 1.424 ns
     - block
   * - F6
     - ``clk`` port registers, largest distance from the mean (limit
       0.5 ns)
     - 0.144 ns
     - 0.108 ns
     - 0.079 ns
     - block
   * - F7
     - Mean ``hclk`` arrival at the registers as the block's sign-off
       measures it
     - 1.766 ns
     - 1.085 ns
     - 0.695 ns
     - block
   * - F8
     - ``hclk`` port registers, largest distance from the mean (limit
       0.5 ns)
     - 0.159 ns
     - 0.107 ns
     - 0.079 ns
     - block
   * - F9
     - Worst setup slack, ``func``
     - +0.285 ns flat, +0.559 ns block, +0.258 ns partition
     - +2.015 ns block, +2.788 ns partition
     - +2.624 ns flat, +2.701 ns block, +3.252 ns partition
     - flat, block, partition
   * - F10
     - Worst hold slack, ``func``
     - +0.171 ns flat, +0.171 ns block, +0.188 ns partition
     - +0.117 ns block, +0.081 ns partition
     - +0.007 ns flat, +0.076 ns block, +0.005 ns partition
     - flat, block, partition
   * - F11
     - Worst hold slack of the block over every mode and corner
     - +0.076 ns
     -
     -
     - block
   * - F12
     - Input capacitance of ``clk`` and ``hclk`` (Liberty view)
     - 0.163 pF, 0.174 pF
     - 0.147 pF, 0.157 pF
     - 0.131 pF, 0.140 pF
     - block views

.. list-table::
   :header-rows: 1
   :widths: 6 80 14

   * - Row
     - Figure
     - Source
   * - F13
     - Power in the peak window of the workload run (``test=workload``,
       31.9 to 529.0 us, full-rate gather while the next trace loads) at
       the typical corner: block 147.5 mW, of which the four partitions
       122.8 mW on VDD_BP (30.7 mW each, from the partition's own run) and
       the top 24.7 mW on VDD. At 1.2 V that is about 102 mA on VDD_BP and
       21 mA on VDD.
     - block, partition
   * - F14
     - Static IR drop at 1.25 times the power of F13, both levels added
       (``make ir-budget``): VDD 0.489% (5.87 mV, at a clock buffer of the
       top's west column), VDD_BP 0.453% (of which 0.295% in the top, worst
       at ``u_part0``'s straps, and 0.159% in the partition), VSS 0.559%,
       against 2%. The maps are runs/ir_top_vdd.png,
       runs/ir_top_vdd_bp.png and runs/ir_part_vdd_bp.png.
     - block, partition
   * - F15
     - Scan chain lengths: 1,608 on chains 0, 2, 4 and 6, 1,609 on chains
       1, 3, 5 and 7, 1,477 on chain 8, 1,478 on chain 9 and 96 on chain 10.
       Every one of the 3,051 top flops and the 3,217 flops of each
       partition is on a chain.
     - sims
   * - F16
     - Netlist simulations of scan shift, four-state reset, array off with
       every partition output forced unknown (runs/R2-isolation.rst), and
       memory BIST on all 20 macros (runs/R2-bist.rst). Each passes, and
       each fails on its bad input as it must.
     - sims

The block's own sign-off (F9 to F11) times each partition as its Liberty
view, so for hold at the fast corner use the flat figure. Flat timing reads
the sign-off extraction of each level at each corner. The power and IR
figures use activity from a simulation without cell delays, so glitch power
is left out.

Open items
----------

The block is not signed off. What stands open, and what was found while
this chapter was written:

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - Block mutants
     - The testbench catches 25 of 30 mutants of the block (83%) against a
       bar of 85% (26 of 30), after four attempts. ``signoff/pending``
       gives for each of the five survivors why no run within the
       interface chapter's rules can fail on it. The block therefore ends
       SIGNOFF OPEN, and FAIL under the release bars. The partition
       catches 26 of 30 and is signed off.
   * - Hold margin
     - Flat timing gives +0.007 ns of hold at the fast corner and the
       partition's own sign-off +0.005 ns, both at SRAM write-data inputs.
       The target is met, with almost no margin for a different
       extraction or a chip-level clock that arrives early.
   * - Antenna data
     - Both LEFs give each pin's gate, diffusion, metal and cut areas
       (section "Antenna figures"), as whole-net figures without the layer
       at which each part joins. The layout of release 1.0 was built with
       the partition's LEF without figures, so the block's antenna check
       on it notes that it cannot judge the partitions' inputs. With the
       figures of run V1 on the partition's pins of that database it finds
       no violation. 19 of the 404 partition inputs that it judges exceed
       200 on their gate area alone (up to 1,426 at ``u_part1/scan_in[1]``,
       on Metal5) and pass on the diffusion of the partition's port diodes.
       The block has not been built again with the new LEF. The stricter
       antenna probe of the block's GDS lists one net in the spine with a
       ratio of 200.7 against 200, which the sign-off tool's notes allow
       (again in run V1), and no net into a partition input.
   * - Cell count
     - 126,116 placed cells against the specification's estimate of about
       86,000 (README).
   * - Not checked
     - Metal density (the sign-off DRC leaves it out), the typical corner in
       flat timing, a capture cycle or ATPG pattern in scan, a chip-level
       connection to the supply taps, and any chip-level route over the
       block.
