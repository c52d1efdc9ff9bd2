Floorplan
=========

The block is four hardened partitions, two by two, around a spine that runs
the full width of the die. The south partitions ``u_part0`` (west) and
``u_part1`` (east) are placed R0, the north partitions ``u_part2`` and
``u_part3`` are mirrored (MX), so that the ports on every partition's north
edge face the spine. The top's four macros stand in one row along the south
side of the spine, and the top logic fills the band above them, where the
north partitions' ports meet it.

Partition floorplan
-------------------

The partition ``ubp_part`` is a rectangle of 1,873.44 x 1,020.60 um. Its
four SRAMs sit in the corners: the trace banks along the north edge with
their pins facing south, the voxel banks along the south edge, flipped so
that their pins face north. The lanes fill the band between the two macro
rows, and the broadcast receiver fills the port gap between the trace banks,
where every port of the partition lies. You build the partition through
placement with ``make part-place``. The figures in this section come from
run P6 unless another run is named.

Note that the netlist of runs P6 and T3 lacked the back end of the lanes
(two nets of ``ubp_part`` were undriven after synthesis, see run P7). Runs P7
and T4 repeat both levels on the corrected netlist with ``LANES`` = 1 and the
same outlines: 18,312 synthesized partition cells, 3,217 scan flops, 51.6%
utilization, and a placed slack of +0.436 ns in the partition and +0.38 ns
in the top. The derivations below keep the figures of P6 and T3, which lie
within 2% of utilization of the corrected ones, until the outline is derived
again.

Size
~~~~

The width follows from the macros and the port gap, the height from the
utilization target of 53% (standard cells, tie cells and macros over the
core area).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - SRAM
     - 784.48 x 191.34 um, 150,102 um2
     - RM_IHPSG13_1P_512x64_c2_bm_bist
   * - Port gap
     - 300.64 um
     - between ``u_trace0`` and ``u_trace1``
   * - Core margin
     - 1.92 um (4 sites) east and west, 3.78 um (1 row) north and south
     - keeps cells and macros off the partition edge
   * - Die width
     - 1,873.44 um (3,903 sites)
     - 2 x 784.48 + 300.64 + 2 x 1.92
   * - Cell area
     - 401,575 um2
     - placed cells of run P6, scan flops, tie cells and repair buffers
       included
   * - Core height
     - 1,013.04 um (268 rows)
     - (401,575 + 4 x 150,102) / (0.53 x 1,869.60) = 1,011.2 um, rounded
       up to whole rows of 3.78 um
   * - Die height
     - 1,020.60 um
     - core height + 2 x 3.78
   * - Band between the macro rows
     - 630.36 um
     - 1,013.04 - 2 x 191.34
   * - Utilization
     - 52.9%
     - measured by ``make part-check-place`` in run P6

The height was set from the cell area of run P4 (401,000 um2) and still
gives 268 rows with the area of run P6. When the RTL changes the cell area
by more than about 7,000 um2 (one row), you must set ``PART_HEIGHT`` in
``flow/ubp_part/config.mk`` again and restart with
``make part-clean-floorplan part-place``.

Cell count
~~~~~~~~~~

Synthesis maps against the slow corner with ABC's area script
(``ABC_AREA = 1``) and infers a clock gate (``sg13g2_slgcp_1``) for every
enable that holds eight or more flops. The gate's test enable is
``scan_en``, so that every gated flop shifts, while in capture the
functional enable still acts and its logic is tested. With ``test_mode`` on
the test enable the gates would stay open through capture too. The
floorplan step removes the buffers that ABC inserts.

.. list-table::
   :header-rows: 1

   * - Stage (run P6)
     - Cells
     - Of which
   * - Synthesis
     - 18,773
     - 1,145 ABC buffers, 41 clock gates, 4 SRAMs
   * - Synthesis without ABC buffers
     - 17,628
     - the figure to compare with the estimate of 18,000
   * - Floorplan
     - 21,495
     - 3,612 scan flops, 3,869 tie cells
   * - Placement
     - 23,491
     - 1,998 port and repair buffers

Every flop of the kit has a reset pin, so each flop without a reset in the
RTL takes a ``sg13g2_tiehi`` on ``RESET_B``. These tie cells are a sixth of
the placed cells and 7% of the cell area.

SRAM placement
~~~~~~~~~~~~~~

``flow/ubp_part/macro_place.tcl`` finds each SRAM by the wrapper instance in
its name and places it flush with two core edges.

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower left (um)
     - Orientation
     - Pins face
   * - ``u_trace0``
     - (1.92, 825.48)
     - R0
     - south
   * - ``u_trace1``
     - (1,087.04, 825.48)
     - R0
     - south
   * - ``u_voxel0``
     - (1.92, 3.78)
     - MX
     - north
   * - ``u_voxel1``
     - (1,087.04, 3.78)
     - MX
     - north

No row lies within 20 um of an SRAM (``flow/ubp_part/keepout.tcl``). On the
pin edge this keeps a channel free for the 346 pins of each SRAM to escape
on Metal2 and Metal3. On the other edges it avoids slivers of rows that only
buffers would fill. The capture flops of ``A_DOUT`` are placed 20 to 40 um
from the pins (median 28 um for ``u_trace0``).

Pins
~~~~

Every signal pin lies on the north edge, inside the port gap and at least
10 um clear of the trace banks, on Metal4, at least 1.44 um apart. The clock
pin is in the middle of the gap, the broadcast bus west of it and the other
interfaces east of it. ``flow/ubp_part/pins.tcl`` shares each side among the
interfaces in proportion to their pin counts, and the pin placer then orders
the pins inside each span.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Span of x (um)
   * - ``bc_*``
     - 77
     - 796.40 to 932.72
   * - ``clk``
     - 1
     - 935.72 to 937.72
   * - ``vo_*``
     - 35
     - 940.72 to 1,010.88
   * - ``rst_n``, ``part_id``, ``ctl_*``, ``st_*``
     - 6
     - 1,010.88 to 1,022.91
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 6
     - 1,022.91 to 1,034.94
   * - ``bist_*``
     - 21
     - 1,034.94 to 1,077.04

The supply pins are the TopMetal1 straps (section "Partition power grid").
Signals route on Metal2 to Metal5. The abstract leaves TopMetal1 open
outside the straps, so that the top can route over the partition.

Scan chains
~~~~~~~~~~~

Every flop becomes a scan flop (``sg13g2_sdfrbpq_1``) at the floorplan,
before the power grid, because ``scan_replace`` crashes on IHP once the grid
exists. After the first global placement, ``flow/ubp_part/scan_stitch.tcl``
splits the flops at the median x into chain 0 (west) and chain 1 (east),
and orders each chain in strips 40 um wide from the port gap outwards, down
one strip and up the next. Each chain starts at ``scan_in[i]`` and ends at
``scan_out[i]``, and every scan flop and clock gate has its test enable on
``scan_en``. The partition has no synchronizer. The stitching script would
still move one off the end of a chain, and ``make part-check-place`` fails a
chain that ends on one. In run P6 each chain holds 1,806 flops.

Flow and checks
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make part-synth``, ``make part-floorplan``, ``make part-place``
     - the partition through each stage, in ``build/flow``
   * - ``make part-check-place``
     - holds the placed partition, in modes ``flow``, ``func`` and
       ``shift``, to its constraints (every name matched, every endpoint
       constrained), its SRAMs (fixed, inside the core, on their edges, in
       their orientation, apart, with keep-outs), its supplies, pins and
       chains, and prints utilization and slack
   * - ``make part-check-floorplan``
     - the floorplan and scan targets of the partition
   * - ``make part-early``
     - ``signoff run --early`` on the placed database
   * - ``make ci-part-place``
     - all three checks, for continuous integration
   * - ``make part-place-repair``
     - a trial timing repair of the placed partition, to read the slack that
       the clock tree stage starts from
   * - ``make part-abstract``
     - ``ubp_part.lef`` and ``ubp_part_{slow,fast,typ}.lib`` in
       ``build/flow/results/ihp-sg13g2/ubp_part/base``
   * - ``make part-image``
     - the picture in ``runs/part_place.png``

The abstract is written from the placed database, before the clock tree, so
its clock pin carries the load of every clock sink (0.97 pF) and its clock
tree delay is not meaningful. Use it for the top's floorplan only.

Partition power grid
--------------------

The kit cells' ``VDD`` pins and the SRAMs' ``VDD!`` and ``VDDARRAY!`` pins
connect to VDD_BP, every ground pin to VSS. The partition has no switch
cell, since the board switches VDD_BP.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Where
   * - Metal1
     - 0.44 um rails on every row
     - standard cell rows
   * - Metal5
     - straps 3.0 um wide in VSS and VDD_BP pairs 2.0 um apart, five
       pairs at 40 um pitch from 8.5 um above the macro's lower edge,
       each crossing of an SRAM's Metal4 supply pin joined by 36 cuts
     - over each SRAM
   * - TopMetal1
     - straps 15.0 um wide in VSS and VDD_BP pairs 5.0 um apart, pairs at
       100 um pitch, 19 pairs, the full height of the partition
     - whole partition; these straps are the supply pins

The Metal1 rails connect straight to the TopMetal1 straps. The stacked vias
are limited to four cuts a layer, because a full array under a 15 um strap
would close 15 um of Metal2 to Metal5 in every row. The SRAM straps pass a
VDD_BP strap over the short ``VDD!`` pins (the 38.8 um next to the pin edge)
in either orientation, and four over ``VDDARRAY!``. They take 15% of Metal5
over the SRAMs.

The partition's share of the static drop is 0.5% of 1.2 V, 6.0 mV, from its
pins to any cell. Because the straps themselves are the pins, the drop
inside the partition is that of the vias and rails under a strap. The
following estimate uses twice the power that ``report_power`` gives on the
placed partition of run P6 with an input activity of 0.2 (44.6 mW of cells,
11.8 mW of SRAMs, no clock tree), and cells packed at the placement density
of 0.6.

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate
   * - Current of one rail segment (3.78 x 100 um of rows)
     - 42 uA
   * - Via stack Metal1 to TopMetal1 (4 cuts a layer, 21 Ohm)
     - 0.9 mV
   * - Metal1 rail, 100 um between VDD_BP straps, fed at both ends
     - 0.16 mV
   * - SRAM strap over ``VDD!``, 100 um segments, half the macro's 4.9 mA
     - 0.13 mV
   * - Worst total
     - about 1.2 mV (0.1%)

The partition therefore keeps most of its 0.5% in reserve. The strap width
of 15 um is set by the top, which carries VDD_BP north to south on TopMetal1
over these straps. These are hand estimates; the drop is measured by
sign-off on the routed partition, which has not been run yet.

Partition constraints
---------------------

The constraints are arranged by clock and then by interface in
``constraints/ubp_part_common.sdc``, which each mode's file reads after
setting the period and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Mode
     - File
     - Period
     - Uncertainty (setup, hold)
     - Case analysis
   * - ``func``
     - ``constraints/ubp_part_func.sdc``
     - 8.51 ns
     - 0.256 ns, 0.05 ns
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - ``constraints/ubp_part_shift.sdc``
     - 40 ns
     - 1.2 ns, 0.05 ns
     - ``test_mode`` = 1, ``scan_en`` = 1
   * - ``flow``
     - ``constraints/ubp_part_flow.sdc``
     - 8.51 ns
     - 0.256 ns, 0.05 ns
     - none

Sign-off times ``func`` and ``shift``. The flow reads ``flow``, which leaves
the test controls free, so that placement and repair also see the shift
paths and the clock gates' test enables, at the functional period.

Every port is registered inside the partition and, on the other side, by a
top register. Each side therefore takes half of the period: every input and
output delay is 4.255 ns in ``func`` and ``flow`` and 20 ns in ``shift``,
with a minimum of 0, counted from the mean clock arrival at the registers
(``at_mean_arrival``). The ports are grouped by interface: identity and
reset, test, broadcast, control and status, voxel results and memory BIST.
Every input is driven by ``sg13g2_buf_2`` and every output loaded with
15 fF, the block's values. A session that writes the timing views sets
``VIEW_SESSION`` and leaves the driver out, because ``write_timing_model``
would add its delay to every arc.

All cells and nets carry 5% derates, early and late. There is no
exception other than the case analysis above: every port is synchronous to
``clk``, and the partition has no clock crossing and no multicycle path.
The port budgets, driver and load stand in ``signoff/ubp_part.toml``,
since the specification's limits leave the partition's budgets to the
project.

The clock pin is in the middle of the port gap (x = 936.72 um). The
partition's tree may take up to 3.0 ns from this pin to any flop or SRAM
clock pin at the slow corner, and each SRAM's clock pin and its capture
flops must lie within 0.3 ns. The tree has not been built yet.

.. list-table::
   :header-rows: 1

   * - Slack, run P6, placed, ideal clocks
     - ``func``
     - ``flow``
     - ``shift``
   * - Setup WNS, slow corner
     - +0.336 ns
     - +0.336 ns
     - +16.534 ns
   * - Setup TNS, slow corner
     - 0
     - 0
     - 0
   * - Hold WNS, fast corner, before any hold repair
     - -0.675 ns
     - -0.675 ns
     - -0.675 ns

The worst setup path runs from the broadcast queue's read pointer
(``u_bcrx.read_ptr_q``) through the queue's read multiplexer into the
subtraction of ``u_setup.offset``. Every hold miss in ``func`` (214
endpoints) is at an SRAM input, and they are left to the repair after the
clock tree.

Block floorplan
---------------

Derivation of the die
~~~~~~~~~~~~~~~~~~~~~

The flow derives the die from the partition abstract each time it runs
(``flow/laredo_ubp/die.tcl``). You get the die width from two partitions and
the channel between them, the height from the 1.5:1 outline, and the spine
from what the partitions leave of the height:

.. math::

   W_{die} = 2 W_p + c, \qquad H_{die} = W_{die} / 1.5, \qquad
   s = H_{die} - 2 H_p

with the channel c = 30 um, the widest that the specification allows. The
spine is rounded to whole rows of 3.78 um. The spine must hold the macro row
(191.34 um), a 10 um keep-out on each side of it, and the band of top logic.

With the partition abstract of 1,873.44 x 1,020.60 um this gives a die of
3,776.88 x 2,517.48 um (1.500:1) and a spine of 476.28 um, which leaves a
band of 254.94 um above the macro row. In run T3 the placed top holds
350,105 um2 of cells (scan flops, tie cells and repair buffers included) in
1,056,340 um2 of rows, so it uses 33% of them.

The spine bounds the partition's height. In run T1 a partition of
1,873.44 x 1,130.22 um left a spine of 257 um and a band of 36 um, about
253,000 um2 of rows for 270,000 um2 of synthesized cells, so the top did not
fit. Placed on a trial spine of 340.2 um in run T2, the top used 64% of the
rows. At the present partition width, a partition taller than about
1,088 um leaves less than that spine. A taller partition needs a wider one at the same area:
with W_p = 1.5 H_p + 240.15, a partition of 2.117 mm2 is about
1,906.56 x 1,111.32 um. For a trial floorplan you can set the spine on the
make command line (``TOP_SPINE_HEIGHT=340.2``), and the floorplan check then
reports the missed outline.

Placement of partitions and macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/laredo_ubp/floorplan.tcl`` finds every object by query: the
partitions by their master ``ubp_part`` and instance name, the macros by
their wrapper instance (``u_stage0`` and so on). The partitions sit against
the die corners. The two macro gaps of 300 um are centred on the signal pins
of the south partition below them, so that the partition ports meet the top
logic through the gap, and the channel gap between ``u_stage1`` and
``u_pos`` lines up with the channel.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Place (run T3)
   * - ``u_part0``, ``u_part1``
     - R0
     - (0, 0), (1,903.44, 0)
   * - ``u_part2``, ``u_part3``
     - MX
     - (0, 1,496.88), (1,903.44, 1,496.88)
   * - ``u_stage0``, ``u_stage1``
     - MX, pins north
     - (1.92, 1,031.94), (1,086.72, 1,031.94)
   * - ``u_pos``, ``u_wgt``
     - MX, pins north
     - (1,905.60, 1,031.94), (2,989.92, 1,031.94)

Every partition and macro has a keep-out of 10 um, in which no row is left
(``flow/laredo_ubp/keepout.tcl``). Rows narrower than 20 um, such as those
in the channels, are removed too, since no strap reaches them. The core is
the whole die, and the rows that are left lie in the spine.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Placement
   * - ``s_axis_*`` (67)
     - west
     - Metal3
     - centred on the logic band, 1.68 um apart
   * - ``m_axis_*`` (35)
     - east
     - Metal3
     - centred on the logic band, 1.68 um apart
   * - ``clk``
     - south
     - TopMetal1
     - in the mouth of the channel
   * - ``hclk``, ``hresetn``, AHB-Lite, ``irq`` (93)
     - south
     - TopMetal1
     - west of the channel, outward
   * - ``rst_n``, ``pwr_good``, ``pwr_en``, test (27)
     - south
     - TopMetal1
     - east of the channel, outward

South pins lie over the south partitions. The partition uses TopMetal1 only
for its supply straps, so each pin takes a slot on every second TopMetal1
track (4.56 um) that is at least 3 um clear of those straps, and its signal
reaches the spine on TopMetal1 between them. In run T3 the south
pins span x = 1,178 to 2,095 um.

Routing layers
~~~~~~~~~~~~~~

Top signals route on Metal2 to TopMetal1 (``MAX_ROUTING_LAYER``), and
TopMetal2 carries only supplies. Over a partition only TopMetal1 is open to
the top.

Checking the floorplan
~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_floorplan.py`` holds a placed level to these targets and to
the flow settings. Run ``make top-check-floorplan`` for the top and
``make part-check-floorplan`` for the partition. It reports each check and
exits non-zero on any miss or on anything it cannot read.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
   * - ``aspect_ratio``
     - die 1.5:1 within 0.005 (top)
   * - ``utilization``
     - cells and macros over the core, 53% within 2 points (partition)
   * - ``partition_orientation``, ``channels``
     - south R0, north MX, channels 0 to 30 um (top)
   * - ``macro_orientation``
     - top macros in one row in the spine with pins north; trace banks pins
       south, voxel banks pins north (partition)
   * - ``keepouts``
     - no cell within 10 um (top) or 20 um (partition) of a macro, every
       instance placed
   * - ``pin_edges``
     - the edges above; south pins over a partition on TopMetal1 (top); every
       port on the north edge (partition)
   * - ``routing_layers``
     - signals up to TopMetal1 (top) or Metal5 (partition), supplies up to
       TopMetal2 (top) or TopMetal1 (partition)
   * - ``scan_chains``
     - chains 8 and 9 on ``clk`` and 10 on ``hclk`` (top), 0 and 1
       (partition); each flop on one chain, of one clock, with its enable on
       ``scan_en``; no chain ends on a synchronizer's first stage

``make top-check-floorplan-bad`` runs the check on a doctored floorplan in
``tests/cases/floorplan_bad`` and passes only if seven of the checks fail.

Block power grid
----------------

VDD supplies the top, VDD_BP the four partitions, and VSS is shared. The
board switches VDD_BP, so the block has no switch cell. Each rail enters at
five taps on the north edge.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Nets
     - Where
   * - Metal1
     - 0.44 um rails on the rows
     - VDD, VSS
     - spine
   * - Metal5
     - 2.2 um straps, 17.6 um pitch, across the macros' Metal4 pins
     - VDD, VSS
     - top macros
   * - TopMetal1
     - 10 um straps, 10 um apart, 100 um pitch, 5 um clear of the partition
       straps of both columns
     - VDD, VSS
     - spine
   * - TopMetal1
     - on every partition strap (about 15 um, 100 um pitch), carried across
       the spine
     - VDD_BP, VSS
     - both partition columns
   * - TopMetal1
     - the spine's 10 um VDD straps carried to the north and south edges, one
       in each gap between strap pairs
     - VDD
     - 36 straps over the partitions, none over the south pins' corridor
   * - TopMetal2
     - 16 um straps, 4 um apart, groups of three at 100 um pitch
     - VDD, VDD_BP, VSS
     - whole die
   * - TopMetal2
     - five taps of 16 um on the northmost strap of each net
     - VDD, VDD_BP, VSS
     - north edge, at 1/10, 3/10, 5/10, 7/10 and 9/10 of the width

``flow/laredo_ubp/pdn.tcl`` builds the grid in three steps. pdngen draws the
Metal1 rails, the spine's TopMetal1 straps and the macro straps, with the
partitions blocked on TopMetal1. The offset of the spine's straps is chosen
from the partition's pin shapes so that they clear the partition straps of
both columns, which lie 3.44 um apart in phase. pdngen leaves VDD out over a
partition, because the partition has no VDD pin, so the script then draws
the TopMetal2 straps and the TopMetal1 straps over the partitions from the
partition's own pin shapes. Over the south partitions the VDD straps leave
out the corridor of the south pins (x = 1,167 to 2,105 um in run T3), so
that their signals keep TopMetal1. Every VDD strap on TopMetal2 must cross
a VDD strap on TopMetal1, or it floats and the grid check fails. A last
pdngen pass adds the vias between TopMetal1 and TopMetal2.

The TopMetal1 copies of the partition straps let the top's analysis carry
VDD_BP from the north edge to the south partitions. A 15 um TopMetal1 strap
has 1.4 mOhm/um (0.021 Ohm/sq), so one strap across a column (2,517 um) has
3.5 Ohm, and each column has 19 VDD_BP straps in parallel. VDD reaches the
spine on its 36 straps over the north partitions (2.1 Ohm each over
1,021 um, 60 mOhm together), so an estimated 15 mA for the spine drops about 1 mV on
them. A TopMetal2 strap of 16 um has 0.9 mOhm/um. The static drop against the
1.1% share of the top is measured by sign-off on the routed block. That has
not been run yet.

The five taps of each rail are the sign-off's ``power.sources`` in
``signoff/laredo_ubp.toml``. Their coordinates follow the die, so you must
update them when the partition outline changes.

Clock tree plan
---------------

``clk`` enters at the south edge in the mouth of the channel between
``u_part0`` and ``u_part1``. Its trunk runs up the channel on TopMetal1 to
the spine and splits there to the four partition clock pins and the top's
own sinks. Each partition clock pin lies in the middle of its partition's
port gap, which is also the middle of the macro gap (x = 936.5 um and
2,839.9 um in run T3). Each partition's clock passes its own
``ubp_clkgate`` in ``ubp_part_port``, which stops it while the array is off.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count (run T3)
   * - top flops on ``clk``
     - 2,944
   * - top flops on ``hclk``
     - 96
   * - top macro clock pins
     - 4
   * - clock gates that synthesis adds (enables of 8 flops or more)
     - 49
   * - partition clock pins, behind their clock gates
     - 4

The budgets at the slow corner are 1.6 ns from the ``clk`` port to a
partition clock pin, 4.6 ns from the port to any sink, and 0.8 ns of spread
over all sinks of the block at each corner. The partition's own tree takes
up to 3.0 ns from its clock pin, so the top's flops must be clocked about as
late as the partition's, near 4.6 ns. The clock tree has not been built yet.
The flow is set for it: ``CTS_CLUSTER_SIZE`` of 8 for the kit's fanout limit,
``CTS_BUF_DISTANCE`` of 100 um, and a repair after the tree that reads the
constraints again with ``::clock_tree_built`` set, so that the port budgets
count from the mean clock arrival.

``hclk`` enters just west of the channel, next to ``hresetn``, and reaches
only the AHB-Lite slave and its side of the register crossing.

Block constraints
-----------------

The constraints are arranged by clock and interface. The functional mode
``func`` is ``constraints/laredo_ubp.sdc``, which the flow also uses. The
other two modes read it or repeat its structure.

.. list-table::
   :header-rows: 1

   * - Mode
     - File
     - Conditions
   * - ``func``
     - ``constraints/laredo_ubp.sdc``
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``func_off``
     - ``constraints/laredo_ubp_func_off.sdc``
     - as ``func``, with the enable pin of every ``ubp_clamp`` cell held at 0
   * - ``shift``
     - ``constraints/laredo_ubp_shift.sdc``
     - ``test_mode`` = 1, ``scan_en`` = 1

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 8.51 ns (40 ns in shift)
     - 0.256 ns (1.2 ns in shift)
     - 0.05 ns
   * - ``hclk``
     - 13.33 ns (40 ns in shift)
     - 0.4 ns (1.2 ns in shift)
     - 0.05 ns

Every port is driven by ``sg13g2_buf_2`` and loaded with 15 fF. Delays count
from the mean clock arrival (``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``),
with a minimum of 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - ``s_axis_*``
     - ``clk``
     - 3.8 ns
   * - ``m_axis_*``
     - ``clk``
     - 4.3 ns
   * - AHB-Lite and ``irq``
     - ``hclk``
     - 5.3 ns
   * - ``pwr_en``, ``test_mode``, ``scan_en``, ``scan_in[9:0]``,
       ``scan_out[9:0]``
     - ``clk``
     - 4.3 ns
   * - ``scan_in[10]``, ``scan_out[10]``
     - ``hclk``
     - 4.3 ns
   * - every port in ``shift``
     - its domain's clock
     - 12 ns

The exceptions are these, each with its reason in the file:

* Between ``clk`` and ``hclk`` in both directions, ``set_max_delay 8.51
  -ignore_clock_latency`` with ``set_false_path -hold``. Every crossing
  passes a synchronizer or is held data behind a synchronized handshake.
* From ``rst_n``, ``hresetn`` and ``pwr_good``, ``set_max_delay 8.51`` with
  ``set_false_path -hold``. They are asynchronous and enter through
  synchronizers.
* Case analysis on ``test_mode`` and ``scan_en`` in every mode, and on the
  clamp enables in ``func_off``.

There is no multicycle path, no clock group and no false path inside one
clock. The flow times and repairs the functional mode only, so hold in
``shift`` is left to sign-off and is not repaired by the flow yet.
