Run V1: antenna figures in the partition's LEF and metal in both LEFs
=====================================================================

The partition's LEF, as ``write_abstract_lef`` gives it, has no antenna
figures, and neither had the copy that the top's flow and the block's
sign-off read (``build/flow_top/part_lef/ubp_part.lef``). The block's
antenna check therefore noted that it could not judge the partitions'
inputs. ``scripts/lef_antenna.py`` now serves both levels: ``make
part-views`` and ``make top-views`` run it with ``--metal``, which adds to
each signal pin the gate and diffusion areas that its net reaches and the
net's routed metal and cuts by layer (``ANTENNAPARTIALMETALAREA`` and
``ANTENNAPARTIALCUTAREA``). ``part_lef.py`` keeps the antenna lines in the
top's copy, and ``make views-check`` requires the figures in all three
LEFs.

V1 applied the scripts to the layout of release 1.0, rebuilt at commit
af8a881, in a build folder of its own. The partition's views and the
block's routed databases before and after the ECO (flow variants ``base``
and ``eco``) were copied in. The block's LEF was written from each
``6_final.odb`` with ``write_abstract_lef``, as ``flow/laredo_ubp/views.tcl``
writes it, before the rebuild's own views were ready. Once they were, the
rebuild's ``laredo_ubp.lef`` without its antenna lines equalled the one
written here, and its other views were copied in. Commands, from the
checkout's root, with ``$BASE`` the block's ``base`` folder (the same on
``eco``)::

   openroad -no_init -python -exit scripts/lef_antenna.py $PART/6_final.odb $PART/ubp_part.lef --metal --report .../lef_antenna.tsv
   make top-part-lef
   openroad -no_init -python -exit scripts/lef_antenna.py $BASE/6_final.odb $BASE/laredo_ubp.lef --metal --report ...
   $PYTHON_EXE scripts/check_views.py read part --lef-copy build/flow_top/part_lef/ubp_part.lef --jobs 1
   $PYTHON_EXE scripts/check_views.py read top --lef-copy build/flow_top/part_lef/ubp_part.lef --jobs 1
   make views-check-bad
   signoff run signoff/laredo_ubp.toml -D part=$PART -D base=$BASE -D top=$BASE --only antenna -j 2 --out build/signoff/top_antenna_base
   signoff run signoff/laredo_ubp.toml -D part=$PART -D base=$BASE -D top=<BASE with figures> --only antenna -j 2 --out build/signoff/top_antenna

The tool's lines::

   lef antenna: 146 signal pins, 102 with ANTENNAGATEAREA, 145 with ANTENNADIFFAREA, 145 with ANTENNAPARTIALMETALAREA, 145 with ANTENNAPARTIALCUTAREA, written to build/flow/results/ihp-sg13g2/ubp_part/base/ubp_part.lef; with neither gate nor diffusion: test_mode
   part_lef: build/flow_top/part_lef/ubp_part.lef without 887 Metal5 obstructions, with 1400 antenna lines
   lef antenna: 223 signal pins, 140 with ANTENNAGATEAREA, 155 with ANTENNADIFFAREA, 222 with ANTENNAPARTIALMETALAREA, 222 with ANTENNAPARTIALCUTAREA, written to build/flow_top/results/ihp-sg13g2/laredo_ubp/base/laredo_ubp.lef; with neither gate nor diffusion: htrans[0]
   check part lef antenna: PASS 146 signal pins, 102 with ANTENNAGATEAREA, 145 with ANTENNADIFFAREA, 145 with ANTENNAPARTIALMETALAREA
   check part lef copy: PASS build/flow_top/part_lef/ubp_part.lef, 148 pins, 1400 antenna lines, equal to the partition LEF's
   VIEWS CHECK part PASS
   check top lef antenna: PASS 223 signal pins, 140 with ANTENNAGATEAREA, 155 with ANTENNADIFFAREA, 222 with ANTENNAPARTIALMETALAREA
   VIEWS CHECK top PASS

Both levels' views pass every step of the check on ``eco`` (LEF, GDS,
Liberty, SPEF and SDC). It ran as the ``views-check`` target runs it, but
one session at a time, to stay within two threads. OpenROAD reads both
LEFs and the copy with no warning. The block's gate and diffusion counts
equal those that run R3's block gave. On ``eco`` the script gives every
pin of the block the same figures as on ``base``.

Bad inputs
----------

``make views-check-bad`` passed, on ``base`` and again on ``eco``. Each LEF
stripped of its antenna lines fails the check that reads it::

   check part lef antenna: FAIL 146 signal pins, 0 with ANTENNAGATEAREA, 0 with ANTENNADIFFAREA, 0 with ANTENNAPARTIALMETALAREA; 102 inputs without ANTENNAGATEAREA, such as bc_addr[0]; 43 outputs without ANTENNADIFFAREA, such as bc_ready; 145 pins without ANTENNAPARTIALMETALAREA, such as bc_addr[0]
   check part lef copy: FAIL build/views/bad/part_lef_bare.lef, 148 pins, 0 antenna lines; 145 pins with other antenna lines than build/flow/results/ihp-sg13g2/ubp_part/base/ubp_part.lef, such as bc_addr[0]; ...
   check top lef antenna: FAIL 223 signal pins, 0 with ANTENNAGATEAREA, 0 with ANTENNADIFFAREA, 0 with ANTENNAPARTIALMETALAREA; 140 inputs without ANTENNAGATEAREA, such as clk; 82 outputs without ANTENNADIFFAREA, such as hrdata[0]; 222 pins without ANTENNAPARTIALMETALAREA, such as clk

The first run of the metal figures missed the router's patches, because
OpenROAD's wire path iterator does not return them. On ``scan_out[1]`` of
the partition it gave 0.0609 um2 of Metal2 and Metal3, the via pads alone,
where the database also holds a patch of 0.2 x 0.57 um on each. The script
now reads the patches from the wire's encoding.

Figures checked by hand
-----------------------

Each figure below was recomputed from the wire's segments (length times
the layer's width of 0.2 um, or 1.64 um on TopMetal1) and the via pads of
the kit's technology LEF, and equals the script's figure.

.. list-table::
   :header-rows: 1

   * - Pin, layer
     - Wires and pads
     - By hand
     - Script
   * - ``ubp_part`` ``scan_out[1]``, Metal4
     - 223.54 um segment, and 0.045 um of the Via3 pad below its end
     - 44.708 + 0.009 = 44.717 um2
     - 44.7170
   * - ``ubp_part`` ``scan_out[1]``, Metal2
     - Via2 pad 0.21 x 0.29 um (covers the Via1 pad), patch 0.2 x 0.57 um
       overlapping it by 0.145 um
     - 0.0609 + 0.2 x 0.425 = 0.1459 um2
     - 0.1459
   * - ``ubp_part`` ``bc_valid``, Metal4
     - 19.74 um segment, and 0.145 um of the Via3 pad below it
     - 3.948 + 0.029 = 3.977 um2
     - 3.9770
   * - ``ubp_part`` ``bc_data[12]``, Metal5
     - 151.68 um segment, Via4 pads reaching 0.145 um past both ends
     - 30.336 + 0.058 = 30.394 um2
     - 30.3940
   * - ``laredo_ubp`` ``hrdata[0]``, TopMetal1
     - 1,091.26 um segment from the pin to a TopVia1, with the wire's
       extension of 0.82 um past the via
     - 1.64 x 1,092.08 = 1,791.01 um2
     - 1791.0112
   * - ``laredo_ubp`` ``s_axis_tdata[0]``, Metal3
     - 12.00 um segment, and 0.145 um of the Via2 pad past its end
     - 2.400 + 0.029 = 2.429 um2
     - 2.4290

Cuts are 0.19 x 0.19 um (0.0361 um2) on Via1 to Via4, as the script gives.

The block's antenna check with the new copy
-------------------------------------------

The sign-off tool's antenna check reads the block's database as it
stands, and its partition master comes from the LEF that the top's flow
read. That was the copy without figures, so the check on ``base`` and on
``eco`` still notes the partitions' inputs::

   PASS  antenna      1 of 1 items passed, 43 s
           note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of ubp_part

To judge the wires of this layout with the new copy, the copy's antenna
lines were put on the pins of the ``ubp_part`` master in a copy of each
``6_final.odb`` with OpenROAD's database calls (``addDiffAreaEntry``,
``addGateAreaEntry`` and the partial area entries, 1,298 entries in all).
No wire or instance changed. The check then passes with no note on both,
here on ``eco``::

   PASS  antenna      1 of 1 items passed, 40 s
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

``check_antennas -net NET -verbose`` on each of the 400 top nets that
reach a partition input gave the ratios of the 404 partition inputs that it
judges (``test_mode`` reaches no gate). 19 exceed 200 on their gate area
alone, all on Metal5, and pass only on the diffusion of the partition's
port diodes, against required ratios of 86,600 and more. The figures below
are those of ``base``. On ``eco`` the same 19 inputs exceed 200 with the
same ratios, and only two inputs far below 200 (``u_part1/bist_en`` and
``u_part1/ctl_hold``) read other ratios.

.. list-table::
   :header-rows: 1

   * - Net
     - Partition input
     - Cumulative ratio, Metal5
     - Required with the diode
   * - ``net13387``
     - ``u_part1/scan_in[1]``
     - 1,426.35
     - 137,160
   * - ``net15455``
     - ``u_part0/rst_n``, ``u_part2/rst_n``
     - 891.17, 646.72
     - 217,776
   * - ``net13379``
     - ``u_part1/rst_n``, ``u_part3/rst_n``
     - 852.01, 609.95
     - 175,368
   * - ``net13406``, ``net13405``
     - ``scan_en`` of all four partitions
     - 575.11 to 658.56
     - 189,504
   * - ``g_check[1].inputs[*]``
     - ``u_part1/bc_data[18]``, ``bc_addr[5]``, ``bc_data[53]``,
       ``bc_data[47]``, ``bc_data[50]``, ``bc_kind[0]``, ``bc_addr[7]``
     - 218.46 to 576.57
     - 93,264
   * - ``net13377``
     - ``u_part2/scan_in[1]``
     - 554.75
     - 137,160
   * - ``g_check[1].inputs[100]``, ``g_check[0].inputs[11]``
     - ``u_part2/part_id[1]``, ``u_part0/bist_addr[6]``
     - 439.59, 230.14
     - 108,888, 93,264

The diodes' credit holds only if each diode joins the pin no later than
its gate. For 18 of the 19 inputs the partition's net lies on Metal1 to
Metal4, so gate and diode are joined by the time the pin's layer (Metal4)
is made. On ``bist_addr[6]`` the pin reaches both through a 4.8 um Metal5
jog, below which the gate and the diode are joined, so both join at Metal5.

The sign-off check that compares each macro's LEF with the layout also
passes with the new copy on the unchanged database (``--only macros``,
``PASS  macros       11 of 11 items passed, 53 s``), so the copy can
stand before the block is built again.

The stricter antenna deck of the sign-off tool's notes, which counts only
diodes and reads the merged GDS flat, partitions included, ran on the
``eco`` GDS in 19 minutes. It lists one net, with two gates in the spine at
(2,924.3, 1,047.8) and (2,924.6, 1,049.5) um, at a cumulative ratio of
200.68 against 200 (Metal2 199.73, Metal1 0.95), which the tool's notes
allow up to 220. That is the net of 200.7 that the probe of release 1.0
found before. No net into a partition input is listed.

No fix at the top is needed for these nets, and none is proposed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (scripts of commit af8a881)
     - After (run V1)
   * - Partition LEF, pins with gate / diffusion / metal figures
     - 0 / 0 / 0 of 146
     - 102 / 145 / 145
   * - Top's copy, antenna lines
     - 0
     - 1,400, equal to the partition LEF's
   * - Block LEF, pins with gate / diffusion / metal figures
     - 140 / 155 / 0 of 223 (the rebuild's own top-views)
     - 140 / 155 / 222
   * - Block's antenna check
     - PASS with a note: inputs of ``ubp_part`` not checked
     - PASS, 0 violations, no note (partition master given the figures)

Limits and what was not run
---------------------------

Every figure counts the whole net, with no layer for the point at which
each part joins the pin. A chip-level check that adds the block's metal of
every layer up to the current one counts metal that is not yet joined to
the gate, and errs on the safe side. On ``s_axis_tlast``, one of the 67
stream inputs that have no diode, the block's metal alone then gives 210.5
(152.7 um2 over 0.7254 um2), though the block's own check passes it.

Not run: ``make part-views`` and ``make top-views`` as targets (their last
steps were run by hand on the copied views), the ``views-check`` target
itself (its four sessions at once exceed the thread count), the top's flow
with the new copy, which would let its antenna repair see the partition's
pins, and the stricter antenna deck on the partition's own GDS.
