Run T11: the block on the re-derived outline
============================================

T11 took the block from synthesis to its ECO and views in ``build/flow_top``
at 7 threads on run P20's partition views (``make top-views
PART_VIEWS=<P20's results> TOP_THREADS=7``, started at commit cf34690). It
is the first block with release 1.1's changes: shared tie cells, inverters
folded into ``Q_N``, a tree of ``sg13g2_buf_8`` with ``sg13g2_buf_4``
leaves and no dummy loads, the macro gap taken from the partition's pins,
and the die that follows from the narrower partition::

   laredo_ubp die: partition 1853.76 x 1016.82 um, spine 457.38 um, die 3737.52 x 2491.02 um (1.500:1)
   partition pins span 796.70 to 1056.10 um, macro gap 279.84 um
   tie cells: sg13g2_tiehi, 2837 cells for single loads now 477 and 0 on ports, at most 8 loads within 60.0 um
   flop outputs: 476 inverters folded into the Q_N of their flops
   clock balance: 484 delay cells inserted

The 15 supply taps came out where the sign-off configuration now puts the
IR sources (x = 374, 1,121, 1,869, 2,616 and 3,364 um for VDD, 40 and
80 um east of each for VDD_BP and VSS). The fill and partition GDS changes
of commit 2838d3a came while T11 ran, and its ECO step still refilled with
``sg13g2_fill_1`` and ``sg13g2_fill_2`` only, so T11's GDS does not show
them.

Cells (``make census`` on P20 and T11's databases)
---------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Placed cells, fill and diodes apart
     - Release 1.0 (runs B1, R3)
     - P20 and T11
   * - Partition
     - 24,978
     - 21,198
   * - Top
     - 26,204
     - 23,388
   * - Block (4 x partition + top)
     - 126,116
     - 108,180
   * - Top tie cells
     - 2,844
     - 482
   * - Top clock tree, balance and trunk cells
     - 1,963 (959 tree, 997 balance, 7 trunk)
     - 1,877 (955, 915, 7)
   * - Top placement repair buffers (``place*``)
     - 4,266
     - 4,315
   * - Top hold delay cells
     - 639
     - 715

The block is 8% over the goal of 100,000 cells. The classes left are
mostly needed by the kit's fanout limit of 8 (placement repair buffers,
11,631 in the block) and by the SRAM inputs' hold (539 delay cells a
partition at ``A_DIN``).

Sign-off timing
---------------

``signoff run signoff/laredo_ubp.toml -D part=<P20's results> --only
timing,placement,routing,antenna,grid,macros,structure,equiv -j 5``::

   FAIL  slack        58 of 60 items passed, 184 s
         fail setup/func/slow_1p08V_125C: -0.24536 ns (at least 0), u_ingest.pipe_index_q[0][3]$_DFF_P_/Q to u_ingest.g_lane[0].u_term.product_q[6]$_DFF_P_/D; 1 of 7285 endpoints miss, by 0.2454 ns in all
   FAIL  clocks       21 of 24 items passed, 318 s
         fail slew/func/typ_1p20V_25C: 172.33 ps (at most 150), u_ingest.left_q[0]$_DFFE_PP_/CLK; 16 of 3051 pins over
   figures: die_area_um2=9.3102e+06 cell_area_um2=4.1523e+05 setup_slack_ns=-0.24536 hold_slack_ns=0.079258

Every other check of the list passed, equivalence, antennas, the grid and
the macros among them. Hold is +0.079 ns.

The setup miss is a path of the ingest lane through 41 ``rebuffer*``
cells (``sg13g2_buf_1`` and ``_2``) in a row, about 5 ns of delay, which
the setup repair strung on it. The closing notes of the sign-off tool
describe the same fault of ``repair_timing``, and removing the chains is
the next fix. The clock slew misses are two leaves of ``sg13g2_buf_4``
whose pins span up to 1,279 um at the top, against at most 311 um in the
partition. ``flow/common/clock_leaves.tcl`` now keeps the tree builder's
cell on a leaf that spans more than 300 um.

Not run on T11: the block's DRC and LVS, mutants and netlist simulations,
flat timing, the UPF and IR budget scripts. T11 was built on P20's views,
and the partition of record is now run P22.
