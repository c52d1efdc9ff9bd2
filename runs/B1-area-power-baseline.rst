Run B1: cells and power by class, release 1.0 baseline
======================================================

B1 counts the cells and the power of release 1.0's layout by what each cell
does and by the step that inserted it. The layout is that of runs R2 and R3,
built again from commit af8a881 by ``make signoff``'s flow steps in
/var/cache/laredo-ubp/base_build: the partition's ``base`` variant, and the
block's ``base`` variant with its ``eco`` variant on top. The counts are
taken from the final databases (``6_final.odb``, top cells only, partitions
counted as macros), and the power from sign-off's power check at the peak
window of the workload run (31,882.7 to 529,011 ns of 661,586 ns, typical
corner). The block is four copies of the partition and the top.

The totals equal R3's records: 24,978 placed cells a partition, 26,204 in
the top and 126,116 in the block (fill and antenna diodes apart), 30.71 mW a
partition and 147.54 mW for the block.

Commands
--------

From the root of a clone at commit c88e60e, with ``build/base_links/part``,
``top_base`` and ``top_eco`` linked to the three results folders of the
rebuilt layout::

   signoff run signoff/ubp_part.toml -D part=build/base_links/part --only power -j 2 --out build/signoff/base_part_power
   signoff run signoff/ubp_part.toml -D part=build/base_links/part --only power,lvs -j 2 --out build/signoff/base_part_power_lvs
   make top-part-lef PART_VIEWS=build/base_links/part
   signoff run signoff/laredo_ubp.toml -D part=build/base_links/part -D base=build/base_links/top_base \
     -D top=build/base_links/top_eco --only power -j 2 --out build/signoff/base_top_power
   make census CENSUS_PART=build/base_links/part CENSUS_TOP_BASE=build/base_links/top_base CENSUS_TOP=build/base_links/top_eco
   make power-groups CENSUS_PART=build/base_links/part CENSUS_TOP=build/base_links/top_eco \
     POWER_PART_RUN=build/signoff/base_part_power POWER_TOP_RUN=build/signoff/base_top_power
   make power-groups-bad CENSUS_PART=build/base_links/part POWER_PART_RUN=build/signoff/base_part_power

The block's power check counts each partition with the power of the
partition's own run. It finds that run by the checksum of the partition's
GDS among the reports in ``build/signoff``, and only a run that reads the
GDS records it, so a power check alone cannot stand for the partition. The
second partition run (power and LVS) is there for that reason. Its
``instances.tsv`` is identical to the first one's. Sign-off's lines::

   PASS  power        3 of 3 items passed, 339 s
   figures: power_mw=30.713
   PASS  lvs          10 of 10 items passed, 430 s
   PASS  power        4 of 4 items passed, 192 s
           note: each ubp_part counts with the 30.71 mW of its own run
   figures: power_mw=147.54

Cells by class
--------------

``scripts/cell_census.py`` gives each cell a class by its master and by the
nets that it drives (a clock buffer is one whose output is on a net that
the clock ports reach through buffers, inverters and clock gates). It then
names the reason by the instance name that the flow's command or the
project's script gives it, and the step by the earliest of the flow's
databases that holds the instance (``1_synth`` to ``5_1_grt``, then the
base ``6_final`` of the top). A cell that it cannot place in a class is
listed under ``other`` by name. In B1 no cell was. Areas are in um2.

.. list-table::
   :header-rows: 1

   * - Class
     - Partition
     - um2
     - Top
     - um2
     - Block
     - um2
   * - Tie cells on flop RESET_B
     - 2,963
     - 21,504
     - 2,445
     - 17,745
     - 14,297
     - 103,762
   * - Tie cells on SRAM pins
     - 516
     - 3,745
     - 388
     - 2,816
     - 2,452
     - 17,796
   * - Tie cells on other pins
     - 0
     - 0
     - 11
     - 80
     - 11
     - 80
   * - Clock trunk and H-tree (``clock_tree.tcl``)
     - 8
     - 363
     - 7
     - 274
     - 39
     - 1,725
   * - Clock tree buffers (``clkbuf_*``)
     - 894
     - 40,552
     - 959
     - 43,500
     - 4,535
     - 205,708
   * - Clock tree delay buffers (``delaybuf_*``)
     - 91
     - 4,128
     - 0
     - 0
     - 364
     - 16,511
   * - Clock dummy loads (``clkload*``)
     - 218
     - 1,577
     - 201
     - 2,390
     - 1,073
     - 8,696
   * - Clock fanout splits
     - 4
     - 181
     - 0
     - 0
     - 16
     - 726
   * - Clock balance and drive cells (``clock_balance.tcl``)
     - 0
     - 0
     - 997
     - 18,910
     - 997
     - 18,910
   * - Clock gates
     - 46
     - 1,419
     - 53
     - 1,635
     - 237
     - 7,310
   * - Scan flops
     - 3,217
     - 204,320
     - 3,051
     - 194,090
     - 15,919
     - 1,011,368
   * - Placement repair buffers (``place*``)
     - 1,953
     - 16,591
     - 4,266
     - 39,019
     - 12,078
     - 105,382
   * - Port buffers (``input*``, ``output*``, ``*_port_buffer``)
     - 144
     - 1,047
     - 152
     - 1,424
     - 728
     - 5,612
   * - Wire buffers (``wire*``, ``max_length*``)
     - 118
     - 2,137
     - 263
     - 5,585
     - 735
     - 14,134
   * - Fanout buffers (``fanout*``)
     - 35
     - 254
     - 560
     - 4,135
     - 700
     - 5,151
   * - Slew and load buffers (``load_slew*``, ``max_cap*``)
     - 35
     - 631
     - 31
     - 474
     - 171
     - 2,999
   * - Setup rebuffering (``rebuffer*``, ``split*``)
     - 7
     - 89
     - 210
     - 1,755
     - 238
     - 2,110
   * - Clock gate enable buffers
     - 12
     - 174
     - 0
     - 0
     - 48
     - 697
   * - Hold delay cells (``hold*``)
     - 778
     - 12,704
     - 639
     - 10,435
     - 3,751
     - 61,252
   * - Inverters
     - 1,883
     - 10,308
     - 1,383
     - 7,599
     - 8,915
     - 48,829
   * - Isolation clamps
     - 0
     - 0
     - 172
     - 1,579
     - 172
     - 1,579
   * - Logic
     - 12,056
     - 116,537
     - 10,416
     - 100,862
     - 58,640
     - 567,011
   * - Placed cells
     - 24,978
     - 438,261
     - 26,204
     - 454,304
     - 126,116
     - 2,207,348
   * - Antenna diodes
     - 455
     - 2,477
     - 774
     - 4,213
     - 2,594
     - 14,120
   * - Fill
     - 66,772
     - 772,073
     - 168,006
     - 597,584
     - 435,094
     - 3,685,874
   * - SRAM macros
     - 4
     - 600,410
     - 4
     - 600,410
     - 20
     - 3,002,048

The partition's clock tree comes from the tree builder, 894 ``sg13g2_buf_16``
at clusters of eight and 91 delay buffers, also ``sg13g2_buf_16``, behind the
eight trunk and H-tree buffers of ``flow/ubp_part/clock_tree.tcl``. The
top's balance and drive cells of ``flow/laredo_ubp/clock_balance.tcl`` are
485 ``sg13g2_buf_8`` leaf drivers, 4 SRAM drivers, 257 ``sg13g2_buf_4`` and
251 delay cells. Of the top's 4,266 ``place*`` buffers, 3,224 are
``sg13g2_buf_1``. The hold delay cells came at the clock tree stage (618 in
the partition, 515 in the top) and after global routing (160 and 102), and
the top's ECO added 22 more. The ECO also added 2 fanout buffers, one
antenna diode and 108 fill cells, and no other cell.

Power by group
--------------

``scripts/power_groups.py`` joins sign-off's ``power/instances.tsv`` with
these classes. The clock network is every clock buffer, delay cell and
dummy load on a clock net and every clock gate. Registers are the flops,
combinational power is the rest of the standard cells, and leakage is
summed over every group onto one line. The other groups show their
internal and switching power. The top counts each partition at the
30.7135 mW of the partition's run, as sign-off does, and the block is four
times the partition's groups plus the top's own. Figures are in mW.

.. list-table::
   :header-rows: 1

   * - Group
     - Partition
     - Top (own cells)
     - Block
   * - Clock network
     - 10.729
     - 13.656
     - 56.570
   * - Registers
     - 9.346
     - 7.203
     - 44.588
   * - Combinational
     - 4.649
     - 2.354
     - 20.951
   * - SRAM macros
     - 5.981
     - 1.468
     - 25.393
   * - Leakage
     - 0.008
     - 0.009
     - 0.041
   * - Total
     - 30.713
     - 24.689
     - 147.543

The script holds its sums to sign-off's figures within 0.1% and fails on
any line that it cannot read::

   power groups: ubp_part total: 30.7135 mW here, 30.7135 mW in sign-off, 0.000% apart: PASS
   power groups: laredo_ubp total: 147.5430 mW here, 147.5430 mW in sign-off, 0.000% apart: PASS
   power groups: block total: 147.5430 mW here, 147.5430 mW in sign-off, 0.000% apart: PASS

Internal, switching and leakage power agree to the same digits at both
levels. So do sign-off's own groups (clock 10.730 and 13.658 mW,
sequential 9.348 and 7.205 mW), which sort the cells by the timer's clock
pins rather than by name, and come out the same. ``make power-groups-bad``
gives the script the partition's table with one line cut short and with
one instance 1 mW higher, and it fails on both (``5 fields, not 6`` and
``total: 31.7135 mW here, 30.7135 mW in sign-off, 3.256% apart: FAIL``).

In the partition the clock network draws 35% of the power. Its 894 tree
buffers take 8.20 mW and the 91 delay buffers 1.93 mW, against 9.35 mW for
the 3,217 flops. In the top, the tree buffers take 8.34 mW and the balance
and drive cells 4.37 mW. Tie cells, fill and diodes draw no power but
leakage.

Differences from the earlier figures
------------------------------------

* The partition's 3,479 tie cells are not all on flop resets. 2,963 are on
  ``RESET_B`` of a flop without a reset, and 516 tie pins of the four SRAMs.
* The partition has 2,304 placement and repair buffers by these classes,
  not 2,239. The difference is not traced. The earlier figure may have left
  out the 35 fanout, 35 slew and load and 12 clock gate enable buffers.
* The partition's 2,082 inverters include 199 dummy loads of the tree
  builder (``clkload*``), which are counted with the clock network here. The
  other 1,883 are logic inverters.
* The partition's 894 tree buffers and 91 delay buffers draw 10.13 mW. The
  whole clock network draws 10.73 mW, with the trunk, the dummy loads, the
  fanout splits and the clock gates.
* The top has 5,482 placement, fanout, wire, port and repair buffers, not
  about 4,400: 4,266 ``place*``, 560 ``fanout*``, 263 ``wire*``, 210
  ``rebuffer*``, 152 port buffers and 31 slew and load buffers.
* The top has 639 hold delay cells, the 617 of its base flow and 22 from
  the ECO.

Not checked
-----------

The power of the flops' and SRAMs' clock pins was not split off into the
clock network. ``instances.tsv`` gives one internal power figure for each
instance, so that power stays with the registers (8.58 mW internal in the
partition) and the SRAM macros. Sign-off's activity comes from a simulation
without cell delays, so glitch power is left out. The block counts every
partition with the activity of ``u_part0``'s run. The length of the delay
buffer chains on the partition's clock was not measured. B1 did not compare
the rebuilt databases with R3's files, only its totals with R3's records.
