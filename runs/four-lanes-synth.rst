four-lanes-synth: synthesis and outline of the four-lane derivative
===================================================================

The four-lane derivative is release 1.1's RTL (release 1.0's RTL with ECO 1's change) at LANES = 4. ``make four-lanes-src`` writes its sources to build/four_lanes/src, the locked RTL with the patches of eco/ and four_lanes/rtl.patch, which sets the top's default LANES to 4. ``make four-lanes-synth`` synthesized them with release 1.0's settings, that is the same tools/synth.tcl, libraries, dont-use list and margin, with only the lane count and the sources changed. The run is at commit 4cbdb42 with the derivative's sources uncommitted, and its outputs are in build/four_lanes/flow/synth.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * -
     - LANES = 4
     - release 1.0 (LANES = 3)
   * - cells
     - 74,281
     - 56,875
   * - registers
     - 14,393
     - 11,201
   * - macros (fakeregfile_128x64)
     - 8
     - 6
   * - area, macros included (um^2)
     - 13,049.753
     - 10,023.226
   * - worst slack, ideal clocks and fan-out wires (ps)
     - -138.6
     - -169.8
   * - total negative slack (ps)
     - -28,760.7
     - -17,417.1
   * - clock missed by the synthesis estimate of the layout (ps)
     - 27 (2.7%)
     - 22 (2.2%)
   * - SLVT share of the standard cells
     - 10.6% of 74,273
     - 11.4% of 56,869

Cells, registers, area and slacks are from synth.rpt, the macros from cells.rpt, the estimate from synth.log and the SLVT share from ``python3 scripts/slvt_share.py build/four_lanes/flow/synth/synth.v``. The estimate includes wires, the clock tree and the port buffers. Its latest path runs from the ``u_loader.par_ready`` register to the ``par_ready`` port, as at three lanes. The synthesis took 45 s of CPU and 844 MB.

Cells by unit
-------------

``scripts/unit_area.py`` counts the cells and their LEF area by unit. Registers and macros are assigned by their hierarchy, and combinational cells are traced back from register, macro and output-port inputs, so that shared logic goes to the nearest unit. The lane units are summed over all lanes. The lane's own control registers (next beam, issue, sample tracking, window check, beam-number FIFO, hold and events) are counted as issue, the read registers with the two macros as ring, and the phase delay registers as phase. The ports row holds the output inverters and buffers and the AHB read multiplexer, which feed ports and no register.

.. list-table::
   :header-rows: 1

   * - unit
     - cells, 4 lanes
     - area, 4 lanes (um^2)
     - cells, release 1.0
     - area, release 1.0 (um^2)
   * - issue
     - 10,293
     - 1,548.3
     - 7,395
     - 1,149.6
   * - range
     - 8,900
     - 1,278.0
     - 6,682
     - 956.9
   * - sqrt
     - 8,779
     - 1,284.5
     - 6,656
     - 968.5
   * - ring
     - 2,221
     - 2,603.1
     - 1,684
     - 1,954.8
   * - phase
     - 4,354
     - 623.1
     - 3,263
     - 466.9
   * - interp
     - 4,741
     - 692.3
     - 3,566
     - 519.4
   * - rotator
     - 19,689
     - 2,643.5
     - 15,000
     - 1,998.7
   * - pair
     - 826
     - 133.0
     - 624
     - 100.8
   * - clock gates
     - 45
     - 9.2
     - 33
     - 6.9
   * - loader
     - 4,321
     - 784.2
     - 3,373
     - 614.0
   * - sequencer
     - 4,402
     - 659.3
     - 4,374
     - 657.2
   * - packer
     - 4,842
     - 722.7
     - 3,364
     - 550.3
   * - regs
     - 606
     - 92.3
     - 601
     - 91.6
   * - reset
     - 11
     - 3.0
     - 10
     - 2.7
   * - ports
     - 251
     - 19.0
     - 250
     - 19.2
   * - total
     - 74,281
     - 13,095.4
     - 56,875
     - 10,057.5

The lane is the same at both counts. It averages 14,962 cells and 2,703.7 um^2 at four lanes against 14,968 cells and 2,707.5 um^2 at three, and every lane unit is within 5% of its three-lane size per lane. The largest changes are issue, 4% larger per lane, and rotator, 2% smaller. Release 1.1's reference synthesis at three lanes (build/eco1/synth) splits the two as release 1.0 does within 1%, so the shift comes from this synthesis and not from ECO 1, and its cause was not looked into. The lane holds 2,558 registers at four lanes and 2,557 at three, the one more being ECO 1's event register.

Of the 17,406 added cells, 14,945 are the fourth lane and 2,461 are at the top. The loader (948 cells and 330 registers more) and the packer (1,478 cells and 295 registers more) keep state for each lane, and the reset gains one leaf register. The sequencer, the register slave and the port logic do not depend on the lane count, and together differ by 34 cells. The reference at three lanes has 57,190 cells, so about 315 of the added cells are ECO 1's.

The counts of the script equal synth.rpt's cells and registers for both netlists and for release 1.1's reference. Its area is 45.664 um^2 above synth.rpt's at four lanes and 34.248 um^2 above at three, which is 5.708 um^2 for each macro. The script takes the macro's LEF size (8.36 x 33.6 um, 280.896 um^2), and synth.rpt takes its library area of 275.188 um^2. The standard cells agree exactly (10,848.249 um^2 at four lanes and 8,372.098 um^2 at three). The script exits with 1 when a line of the netlist cannot be parsed, which was checked on a netlist with a truncated instance line::

   sed '200000s/_093098_ ($/_0930/' build/four_lanes/flow/synth/synth.v | python3 scripts/unit_area.py /dev/stdin

Outline
-------

The derivative's outline was derived from its own netlist by the floorplan stage with a die width of 0. The stage's report (build/four_lanes/flow/reports/floorplan.rpt) is now written from the fixed outline, and the derivation from the formula of flow/floorplan.tcl gives the same die:

.. code-block:: text

   die_width_um 200.448
   die_height_um 125.280
   core_width_um 197.748
   core_height_um 122.580
   cell_area_um2 10848.2
   macro_area_um2 2247.2
   start_utilization 0.5402
   lane_width_um 45.387

The cells (10,848.2 um^2) and the eight macros (2,247.2 um^2) at 54% utilization need a core of 24,251 um^2. The die adds the 1.35 um margins on every side and is set at 1.6:1, with its height rounded down to whole rows (464 rows of 0.27 um) and its width in whole sites (3,712 sites of 0.054 um). The core is the die less the margins, 197.748 x 122.580 um (3,662 sites and 454 rows), which starts at 54.0% utilization. The lane columns divide the core width less the 16.2 um west strip by four, 45.387 um each. The stage measures every instance by its LEF size, so its cell area is exactly the standard cells of synth.rpt's area (13,049.753 less 2,201.504 um^2 for the macros at their library area), and synth.rpt's area less the macros' LEF area (10,802.6 um^2) is 45.7 um^2 low because the LEF macro is larger than the library's.

The outline is fixed in flow/four_lanes.tcl. This run does not cover equivalence or timing after placement, and the estimated 27 ps miss is left to the layout, as at three lanes.
