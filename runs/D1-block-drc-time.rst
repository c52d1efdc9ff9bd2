Run D1: time of the kit's extra DRC rules on the block
======================================================

The block's sign-off DRC spends most of its time in the kit's extra rules,
which signoff 1.6d runs as one flat, single-thread KLayout job (7,111 s in
run R3, 9,300 s in run R1, and over 180 minutes on a loaded machine). Run
R1's record calls that job ``extra4.drc``. In signoff 1.6d it is the kit's
``sg13g2_maximal.drc``, logged as ``drc/extra.log``, and no file of that
other name is written. Its command line, from ``drc/extra.log.cmd`` of the
partition's run::

   klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc
     -rd input=.../drc/checked.gds -rd report=.../drc/extra.lyrdb -rd top_cell=ubp_part
     -rd topcell=ubp_part -rd thr=1 -rd threads=1 -rd run_mode=flat -rd log=/dev/null
     -rd no_recommended=false

D1 measures where that job spends its time, counts the shapes that it
reads, and times the deck on copies of the checked GDS with one class of
shapes changed at a time. The layouts are those of commit af8a881 (the
partition's ``6_final.gds`` of 15:19 and the block's ECO ``6_final.gds``
of 16:45). Every deck ran on one thread, at most two side by side, on
a machine whose load average stayed between 7 and 16 on its 15 cores, so
times of runs that did not run side by side differ by their load as well.

What the deck computes
----------------------

The deck reads 98 layers, derives 475 more and then checks its rules
(272 outputs). Nearly all of its time goes to front-end layers (Activ, GatPoly,
Cont, pSD, NWell). Several derivations grow a layer inside another in
small steps: ``ext_enlarge_inside`` sizes by 0.21 um and takes the AND
29 times for the tie rules LU.c, LU.c1, LU.d and LU.d1, and 200 times
(0.1 um up to 20 um inside NWell) for LU.a. Each step works on the whole
flat layer. In the kit's standard cells and fill cells the supply rails
carry Activ ties with a contact at every 0.48 um site, and each fill cell
adds an Activ stub that touches the ground rail, so the merged rail Activ
of a row is one long comb-shaped polygon.

The top-level statements of the deck were timed on the partition's checked
GDS with a Ruby line trace around the deck (wall clock at every statement
that starts in column one; the run took 3,484 s against 3,501 s in
sign-off's own run, so the trace costs little):

.. list-table:: Slowest statements on the partition's checked GDS
   :header-rows: 1

   * - Statement (deck line)
     - Used by
     - Time
   * - LU.a, LU.c, LU.c1, LU.d, LU.d1 (2836, one ``if`` block)
     - latch-up rules
     - 855 s
   * - ``GatPoly.ext_enclosed(Act_Nsram, 0.23.um, metric: projection)`` (2072)
     - Act.c
     - 700 s
   * - ``Abut_PWell_Tie_NAct = NAct.ext_interacting(Abut_PWell_Tie)`` (1993)
     - LU.c1
     - 461 s
   * - ``size_Cont = Cont.ext_enlarge_inside(Act_connect, 6.um, 0.21.um)`` (1657)
     - LU.d
     - 440 s
   * - M1.c1 (2317)
     - Metal1 endcap enclosure of Cont
     - 129 s
   * - every other statement
     -
     - 899 s
   * - whole deck
     -
     - 3,484 s

The latch-up rules and their two derived layers take half of the time and
Act.c a fifth. Every one of them works on Activ, Cont and GatPoly, whose
shapes come from the standard cells and the fill cells. The metal layers,
the partition's own wiring and the labels cost little.

Shape counts
------------

``scripts/gds_shapes.py`` counts the flat shapes of each layer, each cell's
own shapes times its placements, without flattening, and sorts them by the
class of the cell that holds them. Repeated shapes are those that equal
another shape of the same cell and layer::

   $PYTHON_EXE scripts/gds_shapes.py FILE.gds --by-class

.. list-table:: Flat shapes, in millions (repeated shapes in parentheses)
   :header-rows: 1

   * - Class
     - Partition GDS
     - Partition, checked
     - Block GDS
     - Block, checked
     - Block GDS, merged without repeats
   * - SRAM macros
     - 20.56 (0.26), 4
     - black box
     - 205.65 (103.9), 20
     - 164.52 (83.3), 16 inside partitions
     - 102.82 (1.32), 20
   * - standard cells
     - 2.25 (0.26), 24,978
     - 2.25
     - 22.64 (12.62), 126,092
     - 22.64 (12.62)
     - 11.33 (1.31)
   * - fill
     - 1.83 (0.04), 66,772
     - 1.83
     - 21.95 (11.79), 435,195
     - 21.95 (11.79)
     - 10.98 (0.82)
   * - partitions' own wiring
     - 0.87
     - 0.88
     - 5.39 (1.89)
     - 5.39 (1.89)
     - 3.49
   * - top's own wiring
     -
     -
     - 1.97 (0.56)
     - 1.98 (0.56)
     - 1.42
   * - antenna diodes
     - 0.02
     - 0.02
     - 0.20 (0.10)
     - 0.20 (0.10)
     - 0.10
   * - total
     - 25.53
     - 4.97
     - 257.79
     - 216.67
     - 130.14

The second number of a cell, where given, is the count of placements. The
block GDS column is the base variant's GDS (16:26), which differs from the
ECO variant's by 24 cells. The checked GDS of each level is the one that
sign-off writes in ``drc/checked.gds`` from the flow's GDS. On both levels
it replaces the kit's SRAM macros that the level places itself by boxes
on the SRAM layer.

Three findings follow from the table.

1. Every library cell that the block and the partition share holds its
   shapes twice in the block's GDS. The merge of ``def2stream.py`` reads
   the kit's standard-cell GDS, the SRAM GDS and then the partition's
   ``6_final.gds``, which holds its own copies of the same cells, and
   KLayout adds the shapes of a cell that is read again to the cell of the
   same name. 178 library cells hold exactly twice their shapes in the
   kit's GDS, and the via cells that both DEF files define under the same
   names repeat as well. Of the 216.7 million
   shapes of the block's checked GDS, 110.3 million repeat another one.
2. The top's fill is 168,006 cells of ``sg13g2_fill_1`` and
   ``sg13g2_fill_2`` (``FILL_CELLS`` of the block's flow), against 66,772
   cells of all four sizes in each partition. A ``sg13g2_fill_2`` holds 22
   shapes for two sites and a ``sg13g2_fill_8`` 30 shapes for eight, and
   each fill cell adds one Activ stub to the rail comb. The top's fill
   (3.67 million shapes without repeats) outnumbers the top's own
   standard cells (2.34 million), so it is the largest class that the
   block's deck reads at the top.
3. The block's checked GDS of this run holds the four partitions' layout
   and the full layout of their 16 SRAMs. Sign-off takes a partition as a
   black box only when it finds a passed partition run of drc and lvs on
   the same GDS under ``build/signoff`` ('signoff help decks'). The
   partition run of D1 was ``--only drc``, so the block run checked inside
   the partitions, as the release run of run R2 did that found no partition
   run. Runs R1 and R3 came after the partition's whole sign-off run in
   ``make signoff`` and had it.

Timings
-------

.. list-table:: Time of the extra deck, one thread
   :header-rows: 1

   * - GDS
     - Flat shapes
     - Measured
   * - partition, checked (sign-off's run ``--only drc``)
     - 4.97 M
     - 3,501 s whole deck (``completed in 3500.65 seconds``)
   * - the same, line trace
     - 4.97 M
     - 3,484 s whole deck, 1,336 s to deck line 1994
   * - partition, checked, every cell's shapes twice
     - 9.06 M
     - 1,459 s to deck line 1994 (+9%)
   * - partition, checked, without fill cells
     - 3.14 M
     - 88 s to deck line 1657 against 147 s (stopped there)
   * - top of the block alone, checked, as streamed
     - 14.03 M
     - 1,717 s to deck line 1993 (stopped in it)
   * - top of the block alone, without repeats, fill of all four sizes
     - 5.48 M
     - 977 s to deck line 1993 (-43%), 1,904 s to line 2072 (stopped in Act.c)

The partition's sign-off DRC took 3,629 s in all. On the partitions of
runs P12 and P15, of the same size, it took 924 s and 1,041 s, so the load
of the machine probably made the times of D1 about three times longer::

   PASS  drc          3 of 3 items passed, 3629 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)

For the top alone, the four partition instances were removed from the
block's checked GDS, which leaves what a block run with a passed partition
run checks, apart from the partitions' black boxes. The second copy also
holds every shape once, and its fill was placed again on the ECO database
with ``filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2
sg13g2_fill_1}`` (``[INFO DPL-0001] Placed 53300 filler instances.``
after removing 168,006), the other cells and wires unchanged. Both copies
ran side by side. Their fill fell from 7.34 to 1.40 million shapes and
their standard cells from 4.65 to 2.07 million. The top cell's own wiring
was left as sign-off wrote it. Wall clock at the start of some deck lines:

.. list-table:: Top of the block alone, seconds from the start
   :header-rows: 1

   * - Deck line
     - As streamed
     - Changed
     - Partition, for scale
   * - 1657 (before ``size_Cont``)
     - 352
     - 160
     - 147
   * - 1658 (after ``size_Cont``)
     - 885
     - 580
     - 587
   * - 1837
     - 1,140
     - 717
     - 694
   * - 1993 (before ``Abut_PWell_Tie_NAct``)
     - 1,717
     - 977
     - 876

Both runs were stopped at 17:55, before the latch-up rules and Act.c, so
the gain over the whole deck was not measured. Up to deck line 1993 the
changed top took 43% less time than the top as streamed.

Proposed change
---------------

The layout can do without the repeated shapes and without most of the
small fill cells at the top. It still needs fill in every empty site,
since the fill cells carry NWell, pSD and the rail ties across the gaps.

1. Merge the block's GDS from a copy of the partition's GDS whose library
   cells are empty and whose other cells are renamed. In
   ``flow/laredo_ubp/config.mk`` set ``PART_GDS ?=
   $(WORK_HOME)/part_gds/ubp_part.gds`` (it is now
   ``$(PART_VIEWS)/6_final.gds``), and add to
   ``flow/laredo_ubp/rules.mk`` a target ``top-part-gds``, a prerequisite
   of ``top-finish`` and ``top-eco`` as ``top-part-lef`` is, that writes
   it with this script (``flow/laredo_ubp/part_gds.py``)::

      layout = db.Layout()
      layout.read(source)
      top = layout.top_cell()
      for cell in layout.each_cell():
          if cell.cell_index() == top.cell_index():
              continue
          if cell.name.startswith(("sg13g2_", "RM_IHPSG13_")):
              cell.clear()
          else:
              cell.name = f"{top.name}_{cell.name}"
      layout.write(target)

   The kit's files in ``GDS_FILES`` then supply the library cells once,
   and the partition's via cells stay apart from the block's. A merge of
   the base variant's DEF this way (``def2stream.py`` as the flow runs it,
   ``[INFO] No orphan cells in the final layout``) gave 130.14 million flat
   shapes against 257.79 million. Every cell of it holds the same set of
   shapes as in the flow's GDS, and ``ubp_part`` and ``laredo_ubp`` place
   the same cells at the same places, compared cell by cell over all 224
   cells. The partition's own GDS for sign-off (``[[macro]] gds`` in
   ``signoff/laredo_ubp.toml``) stays ``$part/6_final.gds``.
2. Fill the top with all four fill cells, as the partition does. Set
   ``FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4
   sg13g2_fill_8`` in ``flow/laredo_ubp/config.mk`` and in the
   ``FILL_CELLS=`` of the ``top-eco`` recipe in ``flow/laredo_ubp/rules.mk``.
   No record gives a reason for leaving out the larger sizes. The
   configuration's comment concerns decap cells only, and the partition
   passes DRC with all four.
3. Run the block's DRC only after a passed partition run of drc and lvs on
   the same partition GDS, as ``make signoff`` does. A block run without
   one checks inside the four partitions and their 16 SRAMs (216.7 million
   shapes instead of 14.03 million at the top).

Not run or not finished
-----------------------

- The block's sign-off DRC (``signoff run signoff/laredo_ubp.toml ...
  --only drc --out build/signoff/top_drc``) was started at ``-j 1`` to keep
  to two threads beside the partition's trace, and stopped after 10
  minutes, once its checked GDS showed that it was checking inside the
  partitions. Its time is not comparable with R1 and R3 and was not
  measured.
- No whole run of the deck on the block's top was finished, so the block's
  time after the change is not known. The top-alone timings compare the
  statements that both copies reached.
- The partition without fill was stopped at deck line 1657. Removing fill
  is not a change that the layout can make, so that run only attributes.
- The effect of the two changes on the block was not separated. The
  partition with every shape twice gives the cost of the repeats there
  (+9% to deck line 1994, not side by side).
- The flow was not changed and the layout was not rebuilt with the change.
  Sign-off's DRC, LVS and the other checks were not run on the changed
  layout.
