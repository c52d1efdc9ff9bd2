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
run R1, the closure run of ``make signoff``, unless another run is named.
The partition has one lane (``LANES`` = 1, run P7).

Size
~~~~

The width follows from the macros and the port gap. The height follows from
the utilization target of 53% (standard cells, tie cells and macros over the
core area), which the floorplan check holds to within 2 points on the placed
and on the routed partition. The tree, hold repair and diodes add a few
points between placement and routing, so the routed area sets the least
height.

The port gap between ``u_trace0`` and ``u_trace1`` holds the 146 signal
pins, at least 1.44 um apart (210 um), 10 um clear of each SRAM, with 8 um
around the clock pin, so it needs at least 238 um. It must also leave the
spine's strap pairs their place: the partition's TopMetal1 pairs lie at
30 um past every 100 um of the partition, so the east column's pairs fall
at (W + 60) mod 100 um across the spine, and the spine's 30 um pairs need a
window clear of both columns by 5 um. Release 1.0's gap of 300.64 um left
a window of 51.6 um. The die width must also stay a whole number of sites
and keep release 1.0's place on the tracks, so it can change only by whole
sites of 0.48 um. A gap of 270.88 um would leave 28.7 um, too little, and
280.96 um (41 sites less than release 1.0's) leaves 38.8 um, so release 1.1
takes 280.96 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - SRAM
     - 784.48 x 191.34 um, 150,102 um2
     - RM_IHPSG13_1P_512x64_c2_bm_bist
   * - Port gap
     - 280.96 um
     - between ``u_trace0`` and ``u_trace1``, as above
   * - Core margin
     - 1.92 um (4 sites) east and west, 3.78 um (1 row) north and south
     - keeps cells and macros off the partition edge
   * - Die width
     - 1,853.76 um (3,862 sites)
     - 2 x 784.48 + 280.96 + 2 x 1.92
   * - Cell area, routed
     - 388,836 um2
     - 386,436 um2 on run P17's ``6_final.odb`` (``scripts/cell_census.py``,
       diodes included), and 2,400 um2 for the ``sg13g2_buf_8`` levels of
       the kept tree, less its 53 fewer delay cells, measured at the tree
       on P17's placement
   * - Least core height
     - 1,009.0 um
     - (388,836 + 4 x 150,102) / (0.53 x 1,849.92)
   * - Core height
     - 1,009.26 um (267 rows)
     - the least height rounded up to whole rows of 3.78 um
   * - Die height
     - 1,016.82 um
     - core height + 2 x 3.78
   * - Band between the macro rows
     - 626.58 um
     - 1,009.26 - 2 x 191.34
   * - Utilization, routed
     - 53.1%
     - (390,461 + 600,410) / (1,849.92 x 1,009.26), run P20

Release 1.0's partition was 1,873.44 x 1,020.60 um, with a routed cell
area of 440,738 um2 at 55.0% (run R1). When the routed cell area changes
by more than about 7,000 um2 (one row), you must set ``PART_HEIGHT`` in
``flow/ubp_part/config.mk`` again and restart with ``make
part-clean-floorplan part-place``.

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

   * - Stage (run R1, ``scripts/cell_census.py``)
     - Cells
     - Of which
   * - Synthesis
     - 18,308
     - 1,104 ABC buffers, 46 clock gates, 3,217 flops (the 4 SRAMs apart)
   * - Synthesis without ABC buffers
     - 17,204
     - the figure to compare with the estimate of 18,000
   * - Floorplan
     - 20,683
     - 3,217 scan flops, 3,481 tie cells
   * - Placement
     - 23,013
     - 2,332 port and repair buffers
   * - Routing
     - 24,978
     - 4,098 buffers and delay cells, 2,082 inverters; 455 antenna diodes
       and the fill apart

Every flop of the kit has a reset pin, so each flop without a reset in the
RTL takes a ``sg13g2_tiehi`` on ``RESET_B``. In release 1.0 the floorplan
step gave each such pin a tie cell of its own, a sixth of the placed cells
and 7% of the cell area. Release 1.1 recovers the cells that no function
needs in three steps, each in ``flow/common`` and used by both levels.

Tie cells
   After global placement, ``tie_share.tcl`` sorts the loads of all tie
   cells of one kind into squares of 60 um and gives each group of at most
   8 loads in a square one tie cell, at the centre of its loads. The fanout
   of 8 is the kit's limit. A group's net then carries at most 8 ``RESET_B``
   pins of 5.1 fF and, within a 60 um square, at most about 240 um of wire
   (about 50 fF), about 90 fF in all against the tie cell's limit of 0.3 pF
   (0.18 pF with the flow's ``CAP_MARGIN``). The net is constant, so no
   transition limit applies, and the tie cell's diffusion on Metal1 guards
   its gates against the antenna rule on every layer above. Squares of 40,
   60 and 80 um gave 642, 554 and 503 tie cells for the partition's 3,479
   tied pins (run P16).
Inverters after flops
   Synthesis maps most flops to the twin without ``Q_N`` (``sg13g2_dfrbpq``)
   and adds an inverter where the logic wants the complement. After scan
   replacement, ``flop_qn.tcl`` gives each such flop its twin with ``Q_N``
   (``sg13g2_sdfrbp``), with the same name, place and connections, and
   moves the inverter's loads to ``Q_N``. The twins differ in area by
   exactly one ``sg13g2_inv_1``, so the area is unchanged. Two kinds of
   inverter stay, because a flop's ``Q_N`` cannot be sized for a heavy net
   as the repair sizes an inverter: one with more than three loads (run
   P21), and one after a flop that captures an SRAM's read data, which is
   moved to the macro's pin and drives its logic across the partition (run
   P18). Of the partition's 634 such inverters, 468 go (run P22).
Dummy loads
   The tree builder adds inverters as dummy loads to even out short
   branches (199 in the partition of release 1.0). Both levels build their
   trees with ``-dont_use_dummy_load``.
Chains of repair buffers
   The setup repair of the top strings ``rebuffer*`` buffers, each driving
   one pin of the next, on side branches of the paths that it repairs,
   until such a branch becomes the worst path: 41 in a row between two
   gates 22 um apart cost run T11 its setup. ``rebuffer_chains.tcl``
   removes the buffers between the first and the last of every such run of
   three or more, after each setup repair of the top (two rounds after the
   tree, after global route, in the ECO). The last buffer drives the
   chain's real load and the first keeps the driver's, so both stay (run
   T12). The partition's repair makes no such chains (14 ``rebuffer*``
   cells in P22, none in a run), so its flow does not call it.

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
chain that ends on one. In run R1 the chains hold 1,608 and 1,609 flops.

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
     - ``ubp_part.lef`` and ``ubp_part_{slow,fast,typ}.lib`` of the placed
       partition in ``build/flow/results/ihp-sg13g2/ubp_part/base``
   * - ``make part-image``
     - the picture in ``runs/part_place.png``
   * - ``make part-cts``
     - the clock tree and the timing repair after it (section "Partition
       clock tree")
   * - ``make part-clock-report``, ``make part-clock-report-routed``
     - insertion, spread and SRAM-to-capture skew of the tree after CTS, and
       of the routed tree at the slow and fast corners
   * - ``make part-finish``
     - routing, fill and ``6_final.gds``
   * - ``make part-views``
     - the hand-off views of the routed partition, listed below
   * - ``make part-route-image``
     - the picture in ``runs/part_route.png``
   * - ``openroad -no_init -python -exit flow/ubp_part/buffer_census.py ODB``
     - the hold and wire buffers of a database by endpoint class, net span,
       fanout, driving unit and routed layer

``make part-finish part-views`` takes the partition from its placed
database to GDS and views in one command, and ``make part-clean-cts``
restarts it from the clock tree. The placed abstract of ``make
part-abstract`` serves the top's floorplan before the partition is routed.
Its clock pin carries the load of every clock sink (0.97 pF) and its clock
tree delay is not meaningful. ``make part-views`` writes the routed views
under the same names, each file under a temporary name first, so that a
reader of the folder never sees part of a file.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/flow/results/ihp-sg13g2/ubp_part/base``
     - Written from
   * - Layout
     - ``6_final.gds``
     - the flow's final stage
   * - Abstract
     - ``ubp_part.lef``
     - the routed database, obstructions as drawn, TopMetal1 open between
       the supply straps
   * - Timing
     - ``ubp_part_slow.lib``, ``ubp_part_typ.lib``, ``ubp_part_fast.lib``
     - one session a corner with only that corner's Liberty, on that
       corner's extraction, from the ``flow`` constraints without the input
       driver, with the source latency set to 0
   * - Parasitics
     - ``ubp_part_slow.spef``, ``ubp_part_typ.spef``, ``ubp_part_fast.spef``
     - OpenRCX with the kit's rules, capacitance scaled by 1.11 (slow) and
       0.89 (fast)
   * - Netlist
     - ``ubp_part.v``
     - the flow's ``6_final.v``
   * - Constraints
     - ``ubp_part_func.sdc``, ``ubp_part_shift.sdc``
     - each mode read on the built tree and written out expanded

Antenna diodes
~~~~~~~~~~~~~~

The router's antenna check counts the diffusion of a net's driver even
where the driver joins the net only on a higher layer, and the kit's
antenna deck does much the same. The stricter copy of the deck that the
sign-off tool's notes give counts only diodes, and the flow protects the
gates that it finds:

.. list-table::
   :header-rows: 1

   * - Diodes
     - Beside
     - Placed by
   * - 102
     - the first gate behind each input port, where the top's long wires
       end
     - ``flow/ubp_part/antennas.tcl``, before global routing
   * - 245
     - each SRAM input whose net reaches 100 um or more from the pin, just
       outside the keep-out
     - ``flow/ubp_part/antennas.tcl``, before global routing
   * - 96
     - each delay cell whose input net reaches 100 um or more from it
     - ``flow/ubp_part/hold_diodes.tcl``, after the repair that follows
       global routing

A macro input's gate is 0.20 um2 and its LEF adds up to 11 um2 of Metal2
inside the macro, so about 150 um of Metal2 outside takes it to the
ratio of 200. The router adds its own diodes where its check fails (8 in
run P15). On the GDS of runs P15 and R1 the stricter deck lists no gate,
where it listed six over 200 on that of run P12.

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
following estimate takes 1.25 times the partition's power in the peak
window of the workload as sign-off gives it in run R1 (30.7 mW, so 38.4 mW),
counts all of it as drawn by the standard cells (440,738 um2), and packs the
cells at the placement density of 0.6.

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate
   * - Current of one rail segment (3.78 x 100 um of rows)
     - 16.5 uA
   * - Via stack Metal1 to TopMetal1 (4 cuts a layer, 21 Ohm)
     - 0.35 mV
   * - Metal1 rail, 100 um between VDD_BP straps, fed at both ends
     - 0.06 mV
   * - SRAM strap over ``VDD!``, 100 um segments, half the macro's 4.9 mA
     - 0.13 mV
   * - Worst total
     - about 0.54 mV (0.05%)

The partition therefore keeps most of its 0.5% in reserve. The strap width
of 15 um is set by the top, which carries VDD_BP north to south on TopMetal1
over these straps. The figures above are hand estimates of an average row.
Sign-off measured 0.127% (1.52 mV) on VDD_BP and 0.124% on VSS on the routed
partition of run R1, at its 30.7 mW, with the worst point at a clock buffer
near the partition's middle, where the current is several times that of an
average row. The flow's own final report uses its default activity and
feed points and is not the figure that is judged.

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
flops must lie within 0.3 ns (section "Partition clock tree").

On the routed partition of run R1, sign-off times both modes at three
corners on extracted parasitics. Every figure is met. The least hold slack
lies at the fast corner on a write data input of ``u_voxel1``
(``u_vacc.mem_wdata[118]`` to ``A_DIN[54]``).

.. list-table::
   :header-rows: 1

   * - Slack, run R1, routed
     - Slow
     - Typical
     - Fast
   * - Setup, ``func``
     - +0.258 ns
     - +2.788 ns
     - +3.252 ns
   * - Hold, ``func``
     - +0.188 ns
     - +0.081 ns
     - +0.005 ns
   * - Setup, ``shift``
     - +16.775 ns
     - +17.589 ns
     - +18.053 ns
   * - Hold, ``shift``
     - +0.188 ns
     - +0.081 ns
     - +0.005 ns

Partition clock tree
--------------------

The partition's clock tree is drawn by ``flow/ubp_part/clock_tree.tcl``
before the tree builder runs. A trunk of ``sg13g2_buf_16`` runs from the
``clk`` pin straight down to the partition centre, and an H-tree runs from
there to the centres of the four quadrants, where the tap nets start. The
script finds the pin, the core and the sinks by query, and places the
buffers from the core's size.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Place (um)
     - Drives
   * - ``clk_trunk_0``
     - (936.7, 1,009.9), under the pin
     - the trunk, 500 um
   * - ``clk_trunk_1``
     - (936.7, 510.3), the centre
     - the west and east arms, 467 um each
   * - ``clk_west``, ``clk_east``
     - (469.3, 510.3), (1,404.1, 510.3)
     - the north and south branches, 253 um each
   * - ``clk_tap_south_west`` and the three others
     - (469.3 or 1,404.1, 257.0 or 763.6)
     - one tap net each

Every clock pin on ``clk`` (240 flops, the 8 SRAM clock pins and the 46
clock gates) is moved to the tap net of its quadrant by the pin's
location. Two kinds of cell are moved first, and the placer legalizes them
after the tree:

* the flop that captures each ``A_DOUT`` bit goes under its pin, just
  outside the 20 um keep-out, and the repair buffers on the old route are
  removed, because the read access of 6.8 ns at the slow corner leaves no
  time for a long wire (run P11);
* each clock gate goes to the centre of the flops that it clocks, because
  the gated net behind it otherwise sets the latest branch (run P9).

The tree builder then builds the leaf trees below the taps, with the trunk
and H-tree nets skipped (``set_cts_config -skip_nets``), clusters of at
most 8 sinks (the kit's fanout limit) and a buffer every 200 um. It
follows every clock gate and balances all branches from the clock pin,
with 95 delay buffers in run P15.

Release 1.0 let the tree builder choose its cells, and it built the whole
tree of ``sg13g2_buf_16``, whose input alone is 15.9 fF. Release 1.1 sizes
the tree for its loads. A leaf drives at most 8 flop clock pins of 2.6 fF
and a short wire, about 30 fF, for which ``sg13g2_buf_4`` gives an edge of
about 50 ps at the typical corner, a third of the 150 ps that sign-off
allows at a clock pin. A level above a leaf drives 8 buffer inputs and up
to 200 um of wire, about 100 fF. The tree builder is given
``sg13g2_buf_8`` alone, and after the tree ``flow/common/clock_leaves.tcl``
gives every buffer that drives clock pins alone a ``sg13g2_buf_4``. Every
leaf then slows by about the same amount, so the balance holds. The trunk
and H-tree above the taps keep ``sg13g2_buf_16``. Judged at the clock tree
stage on the placement of run P17 (clock report at the slow corner, and
OpenROAD's ``report_power`` at the typical corner with an input activity
of 0.1, for comparison only):

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion (ns)
     - Spread of flops (ns)
     - Hold delay cells
     - Clock power, estimate (mW)
   * - release 1.0, ``buf_16`` (run R3's layout, rebuilt)
     - 2.02
     - 0.25
     - 618
     - 11.4
   * - ``buf_4`` throughout, 200 um (run P17)
     - 2.53
     - 0.45
     - 632
     - 4.6
   * - ``buf_4`` throughout, 100 um
     - 2.74
     - 0.47
     - 689
     - 5.0
   * - ``buf_8`` throughout
     - 2.01
     - 0.27
     - 535
     - 6.9
   * - ``buf_8``, ``buf_4`` for the leaves of ungated sinks only
     - 2.15
     - 0.35
     - 568
     - 6.4
   * - ``buf_8``, ``buf_4`` for every leaf (kept)
     - 2.10
     - 0.35
     - 579
     - 5.6

With ``buf_4`` throughout the tree is weakest where its wires are longest,
and its spread and hold repair grow. ``buf_8`` above the leaves keeps most
of the saving at the spread of release 1.0's tree and with fewer delay
cells. Given the tap nets with ``-clk_nets``
instead, it balanced none of the gated branches, and the flops behind them
arrived up to 1.1 ns after their SRAM clock pins (run P9).

The flow estimates clock wires with the resistance and capacitance of
Metal5. The platform's clock wire values put every latency 0.12 to
0.26 ns above the sign-off extraction at the fast corner, by 0.19 ns on
average and unevenly by branch, so the tree builder balanced a tree that
the extraction does not see and the hold repair worked on skews that were
wrong by up to 0.14 ns. With Metal5 the estimate reads 0.02 to 0.10 ns
below the extraction at every sink and gives the same spread (run P13).

SRAM clock lead
~~~~~~~~~~~~~~~

Each SRAM is clocked a little ahead of the registers that drive its
inputs. The macro's Liberty asks for a hold time of about 0.87 ns on
``A_ADDR`` and 1.06 ns on ``A_DIN`` at the slow corner (0.35 and 0.41 ns
at the fast one), while a scan flop's clock-to-output is about 0.13 ns at
the fast corner. An SRAM input that is clocked with its registers
therefore needs about 0.4 ns of delay at the fast corner, where the hold
check binds, which is about two delay cells on every address, data and
control pin. Any lead is taken off that delay.

The lead has two limits:

* each SRAM clock pin must lie within 0.3 ns of the flops that capture its
  read data, and the routed tree moved it by about 0.02 ns against the
  estimate (runs P13 and P14);
* every sink of the partition counts in the block's spread of all sinks,
  so the partition's own spread should stay within that of run P12
  (0.356 ns at the slow corner), on which the block's tree was balanced.

In release 1.0 the lead was set to 0.10 ns before the mean of the capture
flops, and the write side got no lead at all: the worst hold of the
partition's sign-off, +0.005 ns at the fast corner, was
``u_vacc.mem_wdata[118]`` into ``u_voxel1``'s ``A_DIN[54]``, launched at
0.817 ns and the macro clocked at 0.821 ns. Release 1.1 clocks each SRAM
ahead of both sides. The target is the earlier of 0.10 ns before the mean
of the capture flops (``sram_read_lead``) and 0.45 ns before the mean of
the flops that launch the macro's inputs (``sram_write_lead``), which
would remove most delay cells on the inputs at the fast corner, but never
more than 0.25 ns before the last capture flop (``sram_max_lead``), which
keeps 0.05 ns of the 0.3 ns budget for the routed tree. The read side gains
what the write side gives, since the read access binds setup and the
inputs bind hold. The tree builder pads each SRAM branch with a chain of
delay buffers, and the script moves both clock pins of each SRAM up its
chain to the net whose arrival lies nearest that target, then removes the
buffers that drive nothing. On the placement of run P17 with the kept
tree, every SRAM came to the budget's edge, 0.19 to 0.28 ns before its
capture flops, and the delay cells at SRAM inputs were still 467 of the
579 that the hold repair placed, since the budget leaves the write side
about 0.12 ns of lead at the fast corner. A lead of
0.20 ns (run P13) saved 120 of 640 hold buffers after the tree, but spread
the routed sinks over 0.467 ns. At the fast corner a lead is about 0.4 of
its slow value.

Repair after the tree
~~~~~~~~~~~~~~~~~~~~~

``flow/ubp_part/post_cts.tcl`` splits any clock net of more than eight
loads, reads the constraints again with ``::clock_tree_built`` set, so that
the port budgets count from the mean clock arrival, sets the SRAM lead,
buffers the enable of each moved clock gate at its driver, and repairs
slew and load, then setup, then hold. The clock gates are clocked about
1.1 ns before their flops, which the gating checks of their enables must
absorb.

The hold repair works to a margin by class of endpoint, each the largest
amount by which the flow's estimate read hold better than the sign-off
extraction on the routed partition of run P12, at the fast corner, with
the Metal5 clock estimate.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Estimate better than extraction, at most
     - Hold uncertainty in the repair
     - Margin
   * - Registers inside the partition
     - 0.063 ns
     - 0.05 ns
     - 0.07 ns (``HOLD_SLACK_MARGIN``)
   * - The 99 registers behind the input ports
     - 0.083 ns
     - 0.08 ns on their clock pins
     - 0.07 ns
   * - SRAM inputs
     - 0.115 ns
     - 0.13 ns on the SRAM clock pins
     - 0.07 ns

The two larger uncertainties are set on the capture clock pins, which the
written constraints of the clock tree stage carry into the repair after
global routing. The sign-off modes keep 0.05 ns everywhere. A single
margin of 0.15 ns (run P12) made the repair put a delay cell on most scan
links, whose flops launch and capture within a few picoseconds of each
other.

The repair keeps slew and load to 60% of their limits (``SLEW_MARGIN`` and
``CAP_MARGIN`` of 40), because long nets extracted up to 1.6 times the slew
that placement estimated (run P13). Setup is repaired to a margin of
0.2 ns.

You build the tree with ``make part-cts``, and ``make part-clock-report``
and ``make part-clock-report-routed`` print the figures below.

.. list-table::
   :header-rows: 1

   * - Figure, run P15
     - After CTS, slow
     - Routed, slow
     - Routed, fast
     - Target
   * - Latency from the clock pin, all 3,225 sinks
     - 1.746 to 2.009 ns
     - 1.849 to 2.205 ns
     - 0.817 to 0.975 ns
     - at most 3.0 ns at the slow corner
   * - Spread of all sinks
     - 0.264 ns
     - 0.356 ns
     - 0.157 ns
     - at most 0.356 ns (run P12)
   * - Spread of the flops
     - 0.181 ns
     - 0.231 ns
     - 0.109 ns
     - as small as possible
   * - Mean latency of the quadrants (SW, NW, SE, NE)
     - 1.921, 1.936, 1.933, 1.938 ns
     - 2.057, 2.097, 2.053, 2.081 ns
     - 0.902, 0.919, 0.903, 0.916 ns
     - balanced
   * - SRAM clock pin before its capture flops
     - 0.048 to 0.136 ns
     - 0.067 to 0.147 ns
     - 0.020 to 0.061 ns
     - within 0.3 ns

The figures after CTS use placement parasitics with the Metal5 clock
estimate. The routed ones use the extraction of the views (section "Flow
and checks"), and take every latency as the late arrival of the rising
edge, derates included. The SRAM clock pins are the earliest sinks, 1.849
to 1.952 ns at the slow corner. Sign-off reads a mean arrival at the port
registers of 1.983 ns (slow), 1.267 ns (typical) and 0.868 ns (fast),
0.083 ns, 0.052 ns and 0.035 ns earlier than in run P12, a clock skew of
0.221 ns, registers at the ports within 0.085 ns of the mean, and a
clock-pin slew of 54 ps at the typical corner. The top's tree must be
balanced again to these figures.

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

With release 1.0's partition of 1,873.44 x 1,020.60 um this gave a die
of 3,776.88 x 2,517.48 um (1.500:1, 9.508 mm2) and a spine of 476.28 um,
which left a band of 254.94 um above the macro row. In run R1 the placed top
held 376,867 um2 of cells (scan flops, tie cells, clamps and repair
buffers included, ``scripts/cell_census.py`` on ``3_place.odb``) in
1,056,101 um2 of rows, so it used 35.7% of them.

Release 1.1's partition of 1,853.76 x 1,016.82 um gives a die of
3,737.52 x 2,491.02 um (1.500:1, 9.310 mm2) and a spine of 457.38 um
(121 rows), with a band of 236.04 um above the macro row. The block's die
can shrink only with the partition's width, since the width sets the
height through the 1.5:1 outline, so a shorter partition alone would only
lengthen the spine.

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
the die corners. The two macro gaps are centred on the signal pins of the
south partition below them, so that the partition ports meet the top logic
through the gap, and the channel gap between ``u_stage1`` and ``u_pos``
lines up with the channel. Each gap is the span of the partition's signal
pins and 10 um on each side, rounded up to whole sites, which is the
partition's own port gap (300 um in release 1.0).

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Place (runs T3 to R1)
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
   * - ``hclk``, ``hresetn``, AHB-Lite inputs (58)
     - south
     - TopMetal1
     - west of the channel, outward
   * - ``rst_n``, ``pwr_good``, ``pwr_en``, test, AHB-Lite outputs and
       ``irq`` (62)
     - south
     - TopMetal1
     - east of the channel, outward

South pins lie over the south partitions, and each one reaches the spine on
a TopMetal1 track of its own. A pin's track is at least 3 um clear of the
partitions' supply straps and of the spine's VDD and VSS straps, which run
on through the macro row. The global router works on cells of 7.2 um, and
over a partition, where every layer below TopMetal1 is blocked, it has no
room east-west at all. It gives no capacity up the partition to a cell that
comes nearer a partition strap than a spacing and half a wire (2.46 um),
so a pin's track must lie in a cell that keeps that distance. Pins are at
least four tracks (9.12 um) apart, so that no two share a cell. In the
trial run T5, pins on every second track and then pins in cells next to a
strap each left the global route with overflow. The straps leave about a
third of the cells, so the pins are shared out about equally on both sides
of the channel, and they span most of the south edge (x = 207 to 3,602 um
in run T5). The clock takes the clear track nearest the middle of the
channel (x = 1,884.74 um).

Routing layers
~~~~~~~~~~~~~~

Top signals route on Metal2 to TopMetal1 (``MAX_ROUTING_LAYER``), and
TopMetal2 carries only supplies. Over a partition only TopMetal1 is open
to the top. ``flow/laredo_ubp/keepout.tcl`` blocks Metal1 to Metal5 over
every partition, all but the 0.72 um strip along its pin edge, because the
partition fills those layers with its own wiring. It blocks the two
channels between the partitions the same way, so that TopMetal1 is the only
layer there too. With the channel open, the global router pulled the nets
of the pins next to it sideways over the partitions and overflowed (run
T5).

The top reads a copy of the partition's LEF without its Metal5
obstructions (``make top-part-lef``, ``flow/laredo_ubp/part_lef.py``).
OpenROAD's global router takes a hard macro's Metal5 obstruction as a
blockage of TopMetal1 above it. With the partition's LEF as it is, it
found no TopMetal1 capacity in every row of global routing cells that
crosses a Metal5 strap of the partition, and the south pins could not
reach the spine. The top's own blockage keeps every top wire off Metal5
over the partition, so the copy changes no route that the partition's
wiring could meet. Sign-off reads the same copy as the partition's LEF.

Non-leaf clock nets (the trunk, the branches and the upper levels of
every tree) route on Metal5 across and TopMetal1 up and down
(``set_routing_layers -clock`` in ``flow/laredo_ubp/pre_route.tcl``).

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
   * - ``supply_taps``
     - five TopMetal2 taps of each of VDD, VDD_BP and VSS, each ending at
       most 2 um inside the north edge, with no other net's TopMetal2
       within 2 um of the column from the tap to the edge (top)
   * - ``routing_layers``
     - signals up to TopMetal1 (top) or Metal5 (partition), supplies up to
       TopMetal2 (top) or TopMetal1 (partition)
   * - ``scan_chains``
     - chains 8 and 9 on ``clk`` and 10 on ``hclk`` (top), 0 and 1
       (partition); each flop on one chain, of one clock, with its enable on
       ``scan_en``; no chain ends on a synchronizer's first stage

``make top-check-floorplan-bad`` runs the check on a doctored floorplan in
``tests/cases/floorplan_bad`` and passes only if eight of the checks fail.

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
     - 36 straps over the north partitions, and over the south ones only
       outside the south pins' corridor
   * - TopMetal2
     - 16 um straps, 6 um apart, groups of three at 100 um pitch
     - VDD, VDD_BP, VSS
     - whole die
   * - TopMetal2
     - five taps of 16 um a net: VDD on its northmost strap, VDD_BP and VSS
       on stubs 40 and 80 um east of it that rise to the north edge through
       gaps in the straps above them
     - VDD, VDD_BP, VSS
     - north edge, groups at 1/10, 3/10, 5/10, 7/10 and 9/10 of the width

``flow/laredo_ubp/pdn.tcl`` builds the grid in three steps. pdngen draws the
Metal1 rails, the spine's TopMetal1 straps and the macro straps, with the
partitions blocked on TopMetal1. The offset of the spine's straps is chosen
from the partition's pin shapes so that they clear the partition straps of
both columns, which lie 3.44 um apart in phase
(``flow/laredo_ubp/spine_straps.tcl``, which the floorplan also reads to
keep the south pins clear of these straps). pdngen leaves VDD out over a
partition, because the partition has no VDD pin, so the script then draws
the TopMetal2 straps and the TopMetal1 straps over the partitions from the
partition's own pin shapes. Over the south partitions the VDD straps leave
out the corridor of the south pins (x = 196 to 3,612 um in run T5), so
that their signals keep TopMetal1. The corridor now covers nearly the whole
south edge, so VDD reaches the spine from the north only, which is where
its taps are. Every VDD strap on TopMetal2 must cross
a VDD strap on TopMetal1, or it floats and the grid check fails. The
northmost group is drawn in pieces around the stubs of the taps. The VDD
strap has one gap across both stubs of a group, so that no short piece of
it is left without a via to TopMetal1. A last pdngen pass adds the vias between TopMetal1 and
TopMetal2. Before run R2 the taps of the three rails stood one above the
other on their straps, and a chip wire from the north could reach only the
VDD taps.

The straps are 6 um apart, and each gap around a stub leaves the stub 6 um
on both sides. The kit's recommended rule TM2.bR asks for 5 um beside a
TopMetal2 line wider than 5 um over a run of more than 50 um, and sign-off's
DRC deck leaves it out. The kit's own table for it (``run_drc.py
--table=topmetal2``) takes the pairs with shielding on, and in KLayout 0.30.8
the wide copy of a strap then shields the strap's own edge, so the table
reports nothing on two 16 um straps 4 um apart. ``make tm2-space``
(``scripts/check_tm2_space.py``) takes the same pairs with shielding off on
the block's GDS, and ``make tm2-space-bad`` shows that it finds that pair
and passes a pair 6 um apart beside it. Release 1.0 and run R5 have the
straps 4 um apart. The check counts 60 places on R5's grid, drawn again
from its script on the current floorplan, and release 1.0's grid was not
checked (README, "Known issues").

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
``u_part0`` and ``u_part1`` and runs up the channel on TopMetal1. The tree
is built in three parts.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Built by
   * - Trunk
     - ``clk_root`` (``sg13g2_buf_8``) where the channel meets the spine,
       ``clk_centre`` (``sg13g2_buf_16``) in the middle of the spine
     - ``flow/laredo_ubp/clock_tree.tcl``
   * - Branches
     - ``clk_west`` and ``clk_east`` (``sg13g2_buf_16``), one in each column
       midway between the clock gates of its south and north partitions,
       each driving those two gates and the column's top tap
       ``clk_top_west`` or ``clk_top_east``
     - ``flow/laredo_ubp/clock_tree.tcl``
   * - Leaf trees
     - below each top tap, below ``hclk_root`` and below every clock gate
       that synthesis added, in clusters of at most 8 sinks with a buffer
       every 100 um, of ``sg13g2_buf_8`` with ``sg13g2_buf_4`` at every
       leaf and no dummy loads (from release 1.1; release 1.0 let the tree
       builder choose, and it took ``sg13g2_buf_16`` for most of the tree)
     - the tree builder, given exactly these nets (``CTS_ARGS``), and
       ``flow/common/clock_leaves.tcl``
   * - Balance
     - delay cells and moves of clock gates up their trees
     - ``flow/laredo_ubp/clock_balance.tcl``, after the tree

Each partition's clock passes its own ``ubp_clkgate`` in ``ubp_part_port``,
which stops it while the array is off. The script puts that gate in the row
next to the partition's clock pin, in the middle of the port gap. The
trunk, the branches and the upper levels of every tree route on TopMetal1
up and down and on Metal5 across. ``hclk`` takes a clear track west of the
channel and gets its own root buffer at the spine.

Before the tree is built, ``clock_tree.tcl`` moves each clock gate that
synthesis added to the centre of the flops that it clocks, and each flop
that captures an SRAM's read data to its pin, just outside the macro's
10 um keep-out (``flow/common``). Placement had left the gate of
``u_bcast``'s 182 configuration flops far from them, and ``u_stage0``'s
``A_DOUT[59]`` with 86 fF of wire to its flop (run T8).

The partition's own tree adds its internal latency behind its clock pin,
which the flow reads from the minimum and maximum clock tree path of the
partition's slow Liberty view. After the tree, any clock buffer with more
than 8 loads is split into groups of 8, each behind a ``sg13g2_buf_8``
(``clock_split.tcl``), and the leaves get ``sg13g2_buf_4``. The balance
then works in four steps, on placement parasitics with Metal5 for every
clock wire:

#. A clock gate whose flops come later than the ungated flops of its column
   moves up its tree one buffer at a time, where the net above has room
   under the fanout limit of 8, or straight to the column's top tap where it
   has not. One whose flops come early gets delay cells ahead of it.
#. Every leaf of the column, gated or not, is brought to the latest leaf,
   at most 0.6 ns after the mean of the ungated flops. The leaves are
   delayed together, a cell at each early leaf chosen by its delay, with two
   rounds of correction.
#. Delay cells ahead of each column's top tap bring the mean of the top's
   sinks to the middle of the partitions' sink range. Where the top's sinks
   come late instead, the partitions' clock gates are delayed.
#. Delay cells ahead of each SRAM's clock pins bring them to 0.1 ns before
   the mean of the flops that capture its read data. An ``sg13g2_buf_8``
   behind the delay cells drives the clock pins, because a delay cell there
   gives the macro a 0.9 ns clock edge and raises its hold time.

``hclk`` is balanced the same way against the mean of all its flops, gated
or not, so that the bus's port registers stay within the specification's
port skew.

The tree builder can leave a leaf buffer far from its flops (about 600 um
in run R5). On the routed block the ECO therefore gives every flop whose
clock edge is over 0.165 ns at slow on the sign-off extraction a
``sg13g2_buf_8`` at the centre of those flops, one for each leaf, which
keeps their typical edge near 120 ps against the 150 ps limit.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count (run T5)
   * - top flops on ``clk``
     - 2,944
   * - top flops on ``hclk``
     - 96
   * - top SRAM clock pins (``A_CLK``, ``A_BIST_CLK``)
     - 8
   * - clock gates that synthesis adds
     - 49
   * - partition clock pins, behind their clock gates
     - 4

The budgets at the slow corner are 1.6 ns from the ``clk`` port to a
partition clock pin, 4.6 ns from the port to any sink, 0.8 ns of spread
over all sinks of the block at each corner, and 0.3 ns between each SRAM's
clock pin and its capture flops. ``clock_report.tcl`` prints these figures
in the flow's clock tree step, before and after the balance. The table
holds the figures of run T6, on the routed partition views. Each
partition's sinks are taken as its clock pin plus the 1.81 to 2.15 ns
(rising edge) of its slow Liberty view.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, run T6
     - Balanced, placement parasitics
     - Routed, flow's extraction
     - Target
   * - Port to partition clock pin
     - 1.673 to 1.674 ns
     - 1.384 to 1.422 ns
     - at most 1.6 ns
   * - Port to any sink
     - 3.974 ns
     - 3.955 ns
     - at most 4.6 ns
   * - Spread of all sinks of the block
     - 0.614 ns
     - 0.765 ns
     - at most 0.8 ns
   * - SRAM clock pin to its capture flops
     - 0.172 ns
     - 0.167 ns
     - at most 0.3 ns

The routed spread is larger than the balanced one, because the trunk and
branches come out about 0.3 ns faster than placement estimates them while
the top's own trees do not. The flat timing of both levels
(``make flat-timing``) gives the figures that count.

Block constraints
-----------------

The constraints are arranged by clock and interface. The clocks, port
budgets and exceptions of the functional modes stand in
``constraints/laredo_ubp_common.sdc``, which ``func`` and ``flow`` read.
Sign-off times ``func``, ``func_off`` and ``shift``. The flow reads
``flow``, which leaves the test controls free, so that placement and repair
also see the scan data into every flop and repair its hold at the
functional period.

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
   * - ``flow``
     - ``constraints/laredo_ubp_flow.sdc``
     - as ``func`` without the case analysis, no path timed from
       ``test_mode`` or ``scan_en``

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
clock in the sign-off modes. The flow's own mode has one more exception, a
false path from ``test_mode`` and ``scan_en``. Both are static in
functional operation and held by case analysis in every sign-off mode, and
timed at the functional period their 4.3 ns budget and the tree's 3 ns of
latency left the buffer tree of 3,091 scan enables 5.4 ns short (run T5),
which sign-off never times. A session that writes the block's timing views
sets ``VIEW_SESSION``, which leaves the input driver out, because
``write_timing_model`` would add its delay to every arc.

Flat timing
-----------

Sign-off times each level on its own. At the top, each partition is a
Liberty view, so the top's slack leaves out the paths inside the partitions
and its clock figures count only the top's own registers. Flat timing reads
the netlists and parasitics of both levels into one OpenSTA session, so that
the whole tree from the ``clk`` port to every flop and SRAM clock pin of the
block is timed, together with every path across a partition boundary. You
run it with ``make flat-timing`` once both levels have been through
``6_final`` and the partition's views (``make part-views``) are written. It
runs ``scripts/flat_timing.py``, which starts ``scripts/flat_timing.tcl`` in
``sta`` with one thread for each mode and corner, and writes to
``build/flat/final``.

The netlists are written again from each level's ``6_final.odb``, with only
the fill, decap and tap cells left out. The flow's ``6_final.v`` also leaves
out the antenna diodes, which its SPEF names, and OpenSTA then warns about
every one of them. Each session reads the Liberty of one corner only, both
netlists, links ``laredo_ubp``, and reads the top's SPEF and then the
partition's SPEF once for each of ``u_part0`` to ``u_part3`` (``read_spef
-path``). OpenSTA joins the top's part of each partition clock net to the
partition's part at the hierarchical pin. The session then sets
``::clock_tree_built``, reads the mode's SDC and propagates the clocks.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - SRAM
     - Partition SPEF
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C.lib``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib``
     - ``ubp_part_slow.spef`` (max RC)
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C.lib``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib``
     - ``ubp_part_fast.spef`` (min RC)

The SRAM views are the corrected copies in ``build/flow/lib``. The top has
one nominal extraction (``6_final.spef``), which is read at both corners. The
modes are ``func``, ``func_off`` and ``shift``, with the SDC files of section
"Block constraints". Every input is a make variable.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``FLAT_PART_ODB``, ``FLAT_TOP_ODB``
     - ``6_final.odb`` of each level
   * - ``FLAT_PART_SPEF_SLOW``, ``FLAT_PART_SPEF_FAST``
     - the partition's ``ubp_part_slow.spef`` and ``ubp_part_fast.spef``
   * - ``FLAT_TOP_SPEF_SLOW``, ``FLAT_TOP_SPEF_FAST``
     - the top's ``6_final.spef``
   * - ``FLAT_LIBS_SLOW``, ``FLAT_LIBS_FAST``
     - the cell and SRAM views above
   * - ``FLAT_MODES``
     - ``func``, ``func_off`` and ``shift``, each as ``MODE=SDC``

Clock sinks and arrivals
~~~~~~~~~~~~~~~~~~~~~~~~

The sinks are the clock pins of every register on ``clk`` and both clock
pins (``A_CLK``, ``A_BIST_CLK``) of each of the 20 SRAMs, 15,872 pins in all.
Clock gates are not sinks. ``hclk`` reaches only 96 top flops and is not part
of these figures. The arrival of a sink is the late arrival of the rising
edge at its pin, counted from the ``clk`` port, so it includes the port
driver (``sg13g2_buf_2``) and the 5% late derate of the SDC. The spread is
the latest minus the earliest of these arrivals, so it carries the derate
too. The script stops if a register takes the falling edge of ``clk``.

A partition clock pin's arrival is read at the cells that the pin drives,
which adds the short wire from the pin to the partition's trunk buffer. The
partition's tree is its latest sink minus that arrival. The capture
registers of an SRAM are the registers that its ``A_DOUT`` pins reach
through buffers and inverters alone.

Checks
~~~~~~

Every check is printed in every mode as ``check MODE/CORNER NAME:``
followed by ``PASS`` or ``FAIL`` and its figure.

.. list-table::
   :header-rows: 1

   * - Check
     - Bound
     - Corners
   * - ``log``
     - no warning or error from OpenSTA, so that a link, Liberty or SPEF
       fault fails
     - both
   * - ``parasitics``
     - every driver that has a load is annotated, and none partly
     - both
   * - ``insertion``
     - latest sink at most 5.1 ns
     - both
   * - ``spread``
     - at most 0.8 ns over all sinks of the block
     - both
   * - ``insertion_budget``
     - latest sink at most 4.6 ns
     - slow
   * - ``pin_budget``
     - each partition clock pin at most 1.6 ns
     - slow
   * - ``tree_budget``
     - each partition's tree at most 3.0 ns
     - slow
   * - ``sram_balance``
     - each SRAM clock pin within 0.3 ns of each of its capture registers
     - both
   * - ``sram_capture``
     - every used ``A_DOUT`` bit reaches a register through buffers alone
     - both
   * - ``setup``, ``hold``
     - worst slack at least 0, recovery and removal included
     - both

The last line is ``FLAT TIMING PASS`` only when every check passed with SPEF
of both levels. A session that cannot run, a missing file or an unreadable
figure ends with ``FLAT TIMING FAIL (could not complete ...)``. Every
failure gives a non-zero exit.

Note that the SDC places the port budgets against the register nearest the
mean clock arrival, and in a flat session that mean includes the partitions'
registers, which are clocked later than most of the top's. The top's port
paths can therefore read worse here than in the top's sign-off.

Results on the routed levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` on the routed partition of run P12 and the routed block
of run T6 gave the figures below, the same in the three modes. It ends with
``FLAT TIMING FAIL (3 checks missed)``: setup at the slow corner misses in
every mode on one path.

.. list-table::
   :header-rows: 1

   * - Figure (``func``)
     - Slow
     - Fast
     - Bound
   * - Latest sink
     - 3.955 ns
     - 1.810 ns
     - 5.1 ns (plan 4.6 ns)
   * - Spread over the block
     - 0.750 ns
     - 0.347 ns
     - 0.8 ns
   * - Partition clock pins
     - 1.385 to 1.423 ns
     -
     - 1.6 ns
   * - Partition trees
     - 2.343 to 2.345 ns
     -
     - 3.0 ns
   * - SRAM against its capture registers, worst
     - 0.167 ns (``u_stage1``)
     - 0.081 ns (``u_pos``)
     - 0.3 ns
   * - Worst setup slack
     - -0.177 ns (TNS -0.219 ns)
     - +2.369 ns
     - 0
   * - Worst hold slack
     - +0.131 ns
     - +0.061 ns
     - 0

The setup miss is the register crossing from ``u_ahb.hold_addr[2]`` (on
``hclk``) through the read-data mux of ``u_regs`` to
``u_regs.ack_rdata[6]``, which its ``set_max_delay`` of 8.51 ns bounds.
The first run on these inputs counted three antenna diodes on the read nets
of ``u_stage0`` as logic and failed ``sram_capture``. The script now skips
cells that drive nothing. ``make flat-timing-bad`` on the same inputs moved
the latest sink from 3.955 ns to 9.370 ns and failed the insertion check, as
it must.

Draft runs
~~~~~~~~~~

Before the routed databases exist, ``make flat-timing FLAT_STAGE=draft``
writes the netlists of both levels' ``4_cts.odb`` into ``build/flat/draft``
and has OpenROAD estimate their parasitics from placement. You can give one
level's final database and SPEF through the variables above. A run with
``FLAT_PARASITICS=none`` times without any SPEF. Either kind ends with
``FLAT TIMING NOT FINAL`` and never with a pass.

The figures below come from such a run on the routed partition (its
``6_final.odb`` and the corner views ``ubp_part_slow.spef`` and
``ubp_part_fast.spef``) and on the top after its clock tree, before routing,
with the top's parasitics estimated. The top's routing had not completed, so
no run on both final databases exists yet. The six sessions took 227 s.

.. list-table::
   :header-rows: 1

   * - Figure (draft, ``func``)
     - Slow
     - Fast
   * - Latest sink (``u_ingest.win_buf_q`` at slow)
     - 4.471 ns
     - 2.345 ns
   * - Earliest sink (``u_result.drain_active_q``)
     - 3.546 ns
     - 1.819 ns
   * - Spread over the block
     - 0.925 ns
     - 0.526 ns
   * - Partition sinks, all four
     - 4.016 to 4.299 ns
     - 1.979 to 2.128 ns
   * - Partition clock pin, latest of four
     - 2.019 ns
     - 1.123 ns
   * - Partition tree, worst of four
     - 2.280 ns
     - 1.005 ns
   * - SRAM against its capture registers, worst
     - 0.147 ns (``u_stage1``)
     - 0.097 ns
   * - Worst setup and hold slack
     - -0.067 ns, -0.172 ns
     - +2.1 ns, -0.172 ns

The insertion is within 4.6 ns, but the spread misses by 0.125 ns and the
partition clock pins by 0.42 ns. The top's own sinks range over 0.93 ns at
the slow corner, from 3.546 ns to 4.471 ns, while the partitions' sinks lie
within 0.28 ns. The setup miss is the read path of
``u_part0/u_trace0`` into its capture registers, on the partition's max-RC
extraction. The hold misses are at the data inputs of ``u_stage0`` and
``u_stage1``, before the top's hold repair after routing.

Failure on a bad input
~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing-bad`` copies the slow top SPEF with 2 pF added on the net
of the ``clk`` port (``flat_timing.py doctor``), runs ``func`` at the slow
corner on it, and passes only if the run fails, the parasitics check still
passes and the insertion check fails. On the draft inputs above, the latest
sink moved from 4.471 ns (pass) to 9.952 ns and the insertion check failed.
