Run T3: the placed block
========================

The committed RTL and the partition abstract of run P6
(1,873.44 x 1,020.60 um) through placement and timing repair at 1.5:1.
Commands, each from the project's root, four threads: ``make
top-place-repair``, ``make top-check-floorplan``, ``signoff run
signoff/laredo_ubp.toml --early
build/flow_top/results/ihp-sg13g2/laredo_ubp/base/3_place.odb --out
build/signoff/laredo_ubp.early`` and ``make top-image``. The timing figures
come from OpenSTA on the placed database with the slow and fast corners,
estimated wire parasitics and ideal clocks.

.. image:: top_place.png

The picture shows the four partitions with their TopMetal1 supply pins, the
macro row along the south side of the spine and the pins on the west, east
and south edges. The supply straps of the top are hidden, and the cells are
too small to show at this scale.

The flow's and the checks' own lines::

   laredo_ubp die: partition 1873.44 x 1020.60 um, spine 476.28 um, die 3776.88 x 2517.48 um (1.500:1)
   south pins from 1177.94 to 2094.50 um
   scan: 49 clock gates enabled by scan_en
   pdn: 36 VDD straps of 10 um, pin corridors from 1167.12 to 2105.32 um
   scan: chain 8 holds 1472 flops
   scan: chain 10 holds 96 flops
   check scan_chains: PASS 3 chains (8: 1472, 9: 1472, 10: 96), 3040 scan flops
   FLOORPLAN CHECK PASS
   PASS  constrained  26 of 26 items passed, 10 s
   PASS  exceptions   3 of 3 items passed, 10 s
   PASS  sdc          33 of 33 items passed, 10 s
   SIGNOFF PARTIAL laredo_ubp (not signed off): 4 passed; not applicable: placement; ...

Worst paths at the slow corner after detailed placement::

   scan_in[6] -> u_part3/scan_in[0]                             clk         +0.33
   u_stage0.u_macro/A_DOUT -> u_stage0.rdata_q[1]               clk         +0.46
   u_ahb.hold_addr -> u_regs.ack_rdata[26]         hclk to clk, max_delay   +1.07

The first is a functional-mode budget on a test input: ``scan_in[6]``
enters at the south edge with 4.3 ns of input delay and crosses the die to
the north-east partition, whose ``scan_in`` pin needs 1.28 ns of setup. The
second is the SRAM read, 6.86 ns from the macro clock to ``A_DOUT``, into the capture flop
at the pins. The third is the register read in the ``clk`` domain from the
held AHB address.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - Placed
     - Placed and repaired
   * - Setup WNS (ns)
     - +0.331
     - +0.329
   * - Setup TNS (ns)
     - 0
     - 0
   * - Hold WNS, slow and fast (ns)
     - -0.390, -0.151
     - +0.095, +0.020
   * - Setup WNS, fast (ns)
     - +2.295
     - +2.295
   * - Cells
     - 20,899
     - 20,967
   * - Cell area (um2)
     - 350,105
     - 351,215
   * - Rows used in the spine
     - 33.1%
     - 33.2%

The cells include 3,040 scan flops, 2,890 buffers and the tie cells that
flops without a reset take. Stage times (wall clock, seconds): synthesis
38, floorplan 22, global placement 60, resizing 28, detailed placement 29,
timing repair 22, in all 199.

``check_power_grid`` finds VDD, VDD_BP and VSS connected on the placed
database. An earlier state of the grid left ten VDD straps on TopMetal2
over the south partitions with no VDD on TopMetal1 to join, and the check
failed on VDD (PSM-0069). The VDD straps on TopMetal1 now run over the south
partitions too, outside the pin corridor.

Not run: the clock tree, routing, IR drop, the modes ``func_off`` and
``shift`` on this database, and every sign-off check after placement. The
hold figures before repair are with ideal clocks and say nothing about the
tree.
