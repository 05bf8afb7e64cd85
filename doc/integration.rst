Integration notes
=================

``ffbp_engine`` is delivered as a flat hard macro. The chip instantiates two copies, one for each half of the swath, and each copy is integrated as described here. The pins and registers are specified in :doc:`interface` and the function in :doc:`spec`.

Views
-----

``make views`` builds the hand-off views from the signed-off routed database. They are not committed, so a clean checkout rebuilds them; the release run (runs/release-1.0.rst) did so from an empty build folder.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``build/flow/ffbp_engine.gds``
   * - abstract
     - ``build/flow/views/ffbp_engine.lef``
   * - timing, slow and fast corners
     - ``build/flow/views/ffbp_engine_ss.lib``, ``build/flow/views/ffbp_engine_ff.lib``
   * - netlist
     - ``build/flow/views/ffbp_engine.v``
   * - parasitics
     - ``build/flow/views/ffbp_engine.spef``
   * - constraints, both modes
     - ``build/flow/views/ffbp_engine_func.sdc``, ``build/flow/views/ffbp_engine_shift.sdc``, written by the router's timer from the committed ``constraints/ffbp_engine_func.sdc`` and ``constraints/ffbp_engine_shift.sdc``
   * - what was read in the views
     - ``build/flow/views/report.txt``, written by ``scripts/view_report.py``

Each timing view is written in a session of its own, from constraints without the port driving cells, so that the fast view carries the fast clock-to-output and the views do not count the top's drivers twice.

``make views`` ends by reading the views as an integrator would (``scripts/view_report.py``), and fails where a view contradicts the design: a port missing from the abstract or a timing view, a pin off its edge or on M8 or M9, a size that is not the die or not 1.6:1, a clock pin that is not marked a clock, a functional port without an arc, or a mode whose constraints view differs from the committed file in its clocks, uncertainties, case analysis, derates or exceptions. It is shown failing on planted faults in ``make check-own-bad`` (``tests/cases/views_bad``). What follows was read by that script and by hand in the views of the release run.

Abstract. The SIZE is 175.392 x 109.62 um, 1.600:1, and equals the die of the routed database. Its 585 signal pins are the netlist's ports. The 257 parent inputs and ``par_ready`` lie on the north edge on M5, the 146 child outputs and ``chd_ready`` on the south edge on M5, and all others on the west edge on M4: the descriptor port and ``core_rst_n`` (66 inputs, ``dsc_ready``), the AHB-Lite port and ``fab_rst_n`` (60 inputs, 34 outputs), both clocks, and the scan ports (``scan_en`` and eight ``scan_in``, eight ``scan_out``), as doc/interface.rst gives. VDD and VSS are each 16 straps on M9 and nothing else. The obstruction covers the whole outline on M1 to M9 and on the threshold layers, so the top routes nothing over the block, and reaches the supplies only at the M9 pin shapes; M8 and M9 hold only these supply pins and the obstruction.

Layout. The GDS has one top cell, ``ffbp_engine``, whose extent is the die, with the kit's standard cells and six instances of ``fakeregfile_128x64``. That cell is empty: the kit ships the memory as an abstract (LEF and a typical Liberty view) with no layout, so the GDS holds no shapes for the macros, and the chip's GDS must take the memories' layout from wherever the real memory comes from. Everything else, the cells' layouts, the signal wiring on M2 to M7 and the grid up to M9, is in the block's GDS.

Timing views. Each Liberty view has all 585 ports, ``core_clk`` and ``fab_clk`` marked as clocks, the clock tree paths that give the insertion delay, the minimum period, and setup and hold arcs at every input and clock-to-output arcs at every output that the design reads or drives; the 34 ports without an arc are ``scan_en`` and the eight ``scan_in``, held by case analysis in the functional mode that the views are written in, and the 25 unread inputs and constant outputs that sign-off's configuration lists (``ahb_hburst``, ``ahb_hprot``, ``ahb_htrans[0]``, ``ahb_hwdata[31:24]``, ``dsc_data[63]`` and ``ahb_hrdata[31:24]``). The table reads each arc at 20 ps of slew at the clock and data pins and 10 fF of load, in ps from the edge at the block's clock pin, and takes the worst pin of each group. The left-outside column is what the view leaves to the top from the midpoint of its clock tree paths, which the top balances its own registers to: the period less the setup and that insertion for inputs, the period less the clock-to-output plus that insertion for outputs.

.. list-table:: Port arcs of the timing views of the release run
   :header-rows: 1

   * - port group (budget outside)
     - SS: setup / hold at the inputs, clock to output
     - SS: left outside, in, out
     - FF: setup / hold at the inputs, clock to output
     - FF: left outside, in, out
   * - parent (650 ps)
     - -16 / +215 ps, 485 to 522 ps
     - 736, 757 ps
     - -47 / +133 ps, 293 to 305 ps
     - 875, 867 ps
   * - child (450 ps)
     - +135 / +186 ps, 410 to 621 ps
     - 586, 658 ps
     - +53 / +122 ps, 238 to 338 ps
     - 775, 835 ps
   * - descriptors (500 ps)
     - +27 / +198 ps, 446 to 483 ps
     - 694, 796 ps
     - -27 / +134 ps, 268 to 279 ps
     - 854, 893 ps
   * - AHB-Lite (1.0 ns, 2.5 ns period)
     - +452 / +11 ps, 264 to 578 ps
     - 1,972, 1,998 ps
     - +225 / +14 ps, 140 to 286 ps
     - 2,229, 2,260 ps

.. list-table:: Clock insertion in the timing views (clock tree paths, least to latest)
   :header-rows: 1

   * - clock
     - SS
     - FF
   * - core_clk
     - 228 to 331 ps
     - 134 to 211 ps
   * - fab_clk
     - 71 to 81 ps
     - 43 to 49 ps

Every hold figure is smaller than the insertion, so no input needs any delay outside the block for hold. At SS the views leave every group more than its budget, the least being 86 ps more on the parent inputs. Sign-off judges the same budgets with the clock uncertainty (30 ps setup on core_clk, 75 ps on fab_clk), 5% on-chip variation, the BUFx2 driver and the mean arrival of the registers themselves, which the views do not carry, and found the least margin on the parent inputs: 24.1 ps of setup slack at SS from ``par_data[58]`` (run route-5). The model's minimum period is 973 ps for core_clk at SS and 560 ps at FF.

Constraints. In each mode the view written by the router's timer and the committed constraints hold the same two clocks and periods (1.0 and 2.5 ns in func, 10 ns each in shift), the same setup and hold uncertainties, the same case analysis (func: ``scan_en`` and every ``scan_in`` at 0; shift: ``scan_en`` at 1), the same derates (5% on cells and nets, 10% on the macro's typical view), and the same exceptions, each of which has its reason beside it in the committed file: a max delay of one core period (func) or one shift period (shift) with the clock latency ignored between the two clocks, whose crossings are synchronized, held or Gray-coded; no hold check between the two clocks, which have no fixed phase; and in func only, no timing to ``scan_out``, which nothing receives outside the shift mode. The port delays of the committed files are placed at the mean clock arrival of the registers by sign-off's helper, so the views hold them as numbers against a reference register pin, which the script does not compare.

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional change, STATUS bit 7 SATURATED (:doc:`interface`), made as an ECO on the routed database of 1.0 (runs/eco1.rst). Software that runs a stage reads it with DONE, and a stage whose input clipped in the rotator can be run again at a lower scale. Nothing else changes at the pins or in the register map, and in release 1.0 bit 7 of STATUS reads 0.

``make eco1-views`` writes the views of 1.1 under the same names into ``build/eco1/flow/views``, with the GDS at ``build/eco1/flow/ffbp_engine.gds``, and reads them as above into ``build/eco1/flow/views/report.txt``. Against the views of 1.0 (run eco1):

- The abstract is identical byte for byte: the same outline, pins, supply straps and obstruction.
- The timing views have the same ports, clocks and arcs. The worst arc of each port group moves by at most 8 ps (AHB-Lite clock-to-output at SS, 578 to 586 ps), the insertion by under 1 ps, and the core_clk minimum period in the model from 973 to 990 ps at SS, because the slowest register path is now the gain stage of a lane's rotator.
- The constraints of both modes are unchanged.
- The netlist and parasitics hold 209 more cells and 4 fewer. Scan chain 0 holds 209 ``fab_clk`` registers, and chains 2, 4 and 6 hold two, one and one more ``core_clk`` registers than in 1.0.

Four-lane derivative
--------------------

The four-lane derivative is release 1.1's function built with four lanes and eight macros on an outline of its own (:doc:`spec`, Derivative: four lanes). Its 585 ports lie on the same edges and layers as in release 1.x, its constraints of both modes are the committed files of release 1.x, and its port budgets are release 1.0's. In the registers only INFO.LANES differs, which reads 4.

``make four-lanes-views`` writes the derivative's views from its own routed database, reads them as above into ``build/four_lanes/flow/views/report.txt``, and found no fault there (runs four-lanes-route-1 and four-lanes-route-2). Release 2.0 is the derivative, signed off from a clean checkout together with releases 1.0 and 1.1.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``build/four_lanes/flow/ffbp_engine_four_lanes.gds``
   * - abstract
     - ``build/four_lanes/flow/views/ffbp_engine_four_lanes.lef``
   * - timing, slow and fast corners
     - ``build/four_lanes/flow/views/ffbp_engine_four_lanes_ss.lib``, ``build/four_lanes/flow/views/ffbp_engine_four_lanes_ff.lib``
   * - netlist
     - ``build/four_lanes/flow/views/ffbp_engine_four_lanes.v``
   * - parasitics
     - ``build/four_lanes/flow/views/ffbp_engine_four_lanes.spef``
   * - constraints, both modes
     - ``build/four_lanes/flow/views/ffbp_engine_four_lanes_func.sdc``, ``build/four_lanes/flow/views/ffbp_engine_four_lanes_shift.sdc``

The views differ from those of release 1.1 as follows (run four-lanes-route-1):

- The abstract's SIZE is 200.448 x 125.280 um (25,112 um^2), 1.6:1, and equals the die of the routed database. The pins keep their groups, edges and layers, and the 258 north pins and the 147 south pins are spread over the wider lane area. VDD and VSS are each 18 straps on M9.
- The GDS holds eight instances of the empty ``fakeregfile_128x64``.
- The timing views carry the derivative's own clock insertion and arcs, and the top must balance its clock to the pins with these and not with those of release 1.x.
- The scan chains of ``core_clk`` are longer. Chains 1 to 6 hold 2,027 registers each and chain 7 holds 2,022, while chain 0 holds the 209 ``fab_clk`` registers as in release 1.1.

Release 2.1 is the derivative with spare cells in its base, for a later change of the block made in the metal layers alone (:doc:`spec`, Spare cells). Its ports, pins, die, floorplan, constraints and port budgets are release 2.0's. It holds 1,694 spare cells in 121 groups, named ``spare_<group>_<kind>_<n>`` (for example ``spare_17_nand2_0`` or ``spare_64_flop_1``), which its netlist, DEF and GDS carry like any other cell. Their inputs are tied inside the block and their outputs are open, so they add no port and no arc, and the top sees them only as cells of the block. The 242 spare flops are sinks of the block's clock trees and links of its scan chains: chain 0 holds 217 ``fab_clk`` registers, chains 1 to 6 hold 2,060 ``core_clk`` registers each and chain 7 holds 2,058, so a test program of release 2.0 does not fit release 2.1. Release 2.1's views are the files listed above, built from tag ``v2.1``; they replace those of release 2.0, which tag ``v2.0`` still builds into the same folder, and the two sets must not be mixed. A later metal-only change on this base keeps the views' SIZE, pins and base layers and changes only the netlist, the parasitics, the timing views and the metal layers of the GDS.

Release 2.2 is release 2.1 with STATUS bit 9 CHILD_HELD and INFO.REVISION = 1 (:doc:`interface`), made by ECO 2 in the metal layers alone on release 2.1's final layout (runs/eco2.rst). Two spare buffers now drive ``ahb_hrdata[4]`` and ``ahb_hrdata[9]`` in place of the old output buffers, and the output arcs of those two bits change accordingly. Its views replace those of release 2.1 and carry the name ``ffbp_engine_four_lanes_eco2``. SIZE, pins, pin order, constraints and port budgets are unchanged, and so are the base layers, because the change took 21 spare cells where they stood and added, removed, resized and moved no cell. Only the masks of M1 to M4 and the vias V1 to V3 changed: M1 where new vias land on the taken spares' pins, and V1 to V3 and M2 to M4 along the 43 changed nets. The masks from V4 up to M9, the grid and the clock tree are release 2.1's. A test program of release 2.1 shifts through release 2.2 unchanged, because the chains keep their lengths and order, but four spare flops now capture functional data instead of the 0 of their tied input: in chain 0 the 4th and 117th flop from ``scan_in[0]`` (the synchronizer of CHILD_HELD), in chain 1 the 1,251st (the flag) and in chain 4 the 7th (the packer's ``held``). Their expected capture values, and the fault list of the 17 taken gates, must be generated again from release 2.2's netlist.

Release 2.3 is release 2.2 with three mends made by ECO 3 in the metal layers alone on release 2.2's final layout (runs/eco3.rst). A last group of one beam no longer overruns the group queue, a parent beat that waits for its group's descriptors no longer counts toward STALL_ERROR, and a rise of ENABLE written just after a core reset's release starts a stage (:doc:`interface`, Errors and Resets). Its views replace those of release 2.2 and carry the name ``ffbp_engine_four_lanes_eco3``. SIZE, pins, pin order, constraints, port budgets, base layers, grid and clock tree are release 2.2's, because the change took 16 spare gates where they stood and added, removed, resized and moved no cell, and only M1 to M4 and the vias V1 to V3 changed, along 37 nets. INFO reads 0x14 as in release 2.2, so the two are told apart by their tags and view names alone. The chains keep their lengths, order and flops, and no spare flop was taken, but the capture values of ``dsc_ready``, the four stall count bits and ``enable_previous`` and the fault list of the 16 taken gates must be generated again from release 2.3's netlist.

Releases 1.0 to 2.2 carry the three faults that ECO 3 mends, and their RTL stays as released. In them a stage whose last group holds one beam can lose a waiting group, so that parent beats stay on the port or child samples differ from the model, when that group's descriptor is taken three cycles after the group before closed. A parent beat that waits at the port for its group's descriptors for 16 cycles, while every lane with a beam waits for parent data, aborts the stage with STALL_ERROR, as a descriptor source that pauses 32 cycles between descriptors was seen to do. A rise of ENABLE that reaches the core in the first two ``core_clk`` cycles after the release of a core reset is dropped, and the engine waits for the next one.

The derivative needs a wider slot on the chip than release 1.x: a south edge of about 200.4 um instead of 175.4 um, and a height of about 125.3 um instead of 109.6 um. It is placed unrotated, with its ports facing the same neighbours. The memory bridge must order the parent beats for groups of four descriptors, because a group is LANES descriptors (:doc:`interface`, Parent port).

Releases and their files
------------------------

The views of releases 1.0 and 1.1 and those of the derivative all define the cell ``ffbp_engine``, with the same ports and different sizes, netlists, timing and layouts. A netlist instance of ``ffbp_engine`` does not say which one it is, and a tool given two definitions of one cell can take either. The views of releases 1.x and of the derivative must therefore never be mixed in one chip. Both copies of the engine come from one configuration, and the chip's abstracts, timing views, netlist, parasitics and GDS hold one definition of ``ffbp_engine``. The files are told apart by their folders and names, because the cell inside them is the same:

.. list-table::
   :header-rows: 1

   * - configuration
     - die (um)
     - views and layout
     - added to release 1.0's sources and flow
     - sign-off configuration
   * - release 1.0
     - 175.392 x 109.62
     - ``build/flow/views/ffbp_engine*``, ``build/flow/ffbp_engine.gds``
     - none
     - ``signoff/ffbp_engine.toml``
   * - release 1.1
     - 175.392 x 109.62
     - ``build/eco1/flow/views/ffbp_engine*``, ``build/eco1/flow/ffbp_engine.gds``
     - ``eco/*.patch``, ``flow/eco1.tcl``
     - ``signoff/ffbp_engine_eco1.toml``
   * - four-lane derivative (release 2.0, tag ``v2.0``)
     - 200.448 x 125.280
     - ``build/four_lanes/flow/views/ffbp_engine_four_lanes*``, ``build/four_lanes/flow/ffbp_engine_four_lanes.gds``
     - ``eco/*.patch``, ``four_lanes/*.patch``, ``flow/four_lanes.tcl``
     - ``signoff/ffbp_engine_four_lanes.toml``
   * - four-lane derivative with spare cells (release 2.1, tag ``v2.1``)
     - 200.448 x 125.280
     - the same files as release 2.0, built from tag ``v2.1``
     - as release 2.0, with ``flow/spares.tcl`` and the spare settings of ``flow/four_lanes.tcl``
     - ``signoff/ffbp_engine_four_lanes.toml``
   * - four-lane derivative after ECO 2 (release 2.2, tag ``v2.2``)
     - 200.448 x 125.280
     - ``build/eco2/flow/views/ffbp_engine_four_lanes_eco2*``, ``build/eco2/flow/ffbp_engine_four_lanes_eco2.gds``
     - release 2.1's final database, with ``eco/eco2/*``, ``flow/eco2*.tcl`` and ``flow/four_lanes_eco2.tcl``
     - ``signoff/ffbp_engine_four_lanes_eco2.toml``
   * - four-lane derivative after ECO 3 (release 2.3, tag ``v2.3``)
     - 200.448 x 125.280
     - ``build/eco3/flow/views/ffbp_engine_four_lanes_eco3*``, ``build/eco3/flow/ffbp_engine_four_lanes_eco3.gds``
     - release 2.2's final database, with ``eco/eco3/*``, ``flow/eco2*.tcl`` and ``flow/four_lanes_eco3.tcl``
     - ``signoff/ffbp_engine_four_lanes_eco3.toml``

The view report of each configuration fails when the abstract's SIZE differs from the die of that configuration's own routed database, and it records both, so a set of views can be matched to its configuration by its report. Releases 1.0 and 1.1 share the file names and the size, and their views are told apart by their folders alone. Releases 2.0 and 2.1 share folder, names and size, and are told apart by the tag they were built from and by the spare cells in the netlist. Releases 2.2 and 2.3 have the size of 2.1 and views of their own names, and INFO reads 0x14 in them against 0x4 in 2.0 and 2.1.

Placement and power
-------------------

The block of release 1.x is a rectangle 175.392 x 109.62 um, exactly 1.6 times as wide as high (the abstract's SIZE, and the die of the routed database), placed unrotated, so that the parent port faces north towards the memory bridge, the child port faces south onto the image writer, and the descriptor, register, clock, reset and scan pins face west. Signal wires run on M2 to M7. M1 holds the cells' pins and, with M2, the VDD and VSS rails along the rows; signals reach M1 only through the vias onto cell pins, and no signal wire runs on M1. M8 and M9 carry only the block's power grid, and its supply pins (VDD, VSS) are its M9 straps, which the chip grid joins from above. The top must not route signals over the block on M8 and M9.

Each lane's range, square-root, interpolator, ring read, staging and rotator registers are placed in bit-ordered slices beside and below the lane's macro stack by ``flow/slices.tcl``, and ``scripts/slice_report.py`` measures the routed database against their sites; doc/spec.rst (Slice placement) describes both. In run route-5, 99.0% of the 5,766 slice registers lay within two rows of their sites (lanes 0, 1 and 2: 99.2%, 98.9%, 98.8%; target 95%), as runs/slices-route-5.txt records.

The static IR drop limit of 3% is shared out between the levels, because the drops of the chip grid and of the block grid add. The block's own share is measured from its M9 pins with 2 mW counted for each SRAM macro, an estimate, since the macro views carry no power model of their own.

Clocks and resets
-----------------

``core_clk`` and ``fab_clk`` are asynchronous to each other and each has its own tree inside the block. At the routed design of run route-5, core_clk reaches the registers 303 ps after its pin at SS and 185 ps at FF, with a spread of 32 ps at SS, and fab_clk 83 ps and 48 ps. The top balances its clock to the block's pins with the insertion delays of the timing views. Both resets are synchronous and are registered at the pins, so each must come from its own clock's domain and meet the input budget of its port. ``fab_rst_n`` also resets the AHB address-phase registers without a register between, so that a transfer at the first edge after the reset is taken. It has the same 1.0 ns input budget as the bus signals.

Sources after an abort
----------------------

A stage that is aborted, by software, by STALL_ERROR or by a core reset, can leave a parent beat or a descriptor on its port, which the next stage would take as its own first one. The memory bridge and the descriptor source must therefore let software stop them from starting new transfers and tell it when they hold nothing, so that software can flush both ports with CTRL.FLUSH before the next stage as :doc:`interface` describes.

Port budgets
------------

The block meets the port budgets of :doc:`spec` from the mean clock arrival at its registers. The parent port has 650 ps outside the block on each side, because the memory bridge sits across the die, so the top must route ``par_data`` and ``par_valid`` with no pipeline flops and within that budget. ``chd_ready`` drives the load enable of the child output registers directly, so the image writer must deliver it within 450 ps of its clock edge.

Test
----

In functional mode ``scan_en`` is held low. In shift mode both clocks run at 10 ns with ``scan_en`` high. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Chain 0 holds the 207 ``fab_clk`` registers and chains 1 to 7 about 1,570 ``core_clk`` registers each (run route-5), and the chains do not invert between input and output except where their length is odd. ``scripts/scan_shift.sh`` lists the lengths and polarities of a given netlist.
