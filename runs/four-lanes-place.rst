four-lanes-place: the derivative through detailed placement
===========================================================

The derivative's netlist (run :doc:`four-lanes-synth`) was placed on its derived outline, 200.448 x 125.280 um, with ``make four-lanes-place THREADS=8`` at commit fd40c84: floorplan with four lane columns of 45.387 um and eight macros, scan swap, slices, global placement, scan stitching into eight chains, and detailed placement, at SS with ideal clocks, 5% derates and 30 ps of setup uncertainty.

The first placement missed setup by 79.8 ps. Its 24 failing endpoints lie in three places, none of them on a wire: lane 0's range generator (``multiplicand[22]`` to ``sum_bits[23]``, -79.8 ps, depth 16), lane 3's rotator (``y_stage[3][18]`` to ``x_stage[4][21]``, -40.3 ps, depth 18) and the sequencer's product (-17.8 ps). Each is a carry chain of full adders, and in the worst one the first three adders are regular-Vt cells of 160 ps each that synthesis left there. The wires on the path add less than 10 ps.

::

   -79.8  g_lane[0].u_lane.u_range.multiplicand[22]  -> g_lane[0].u_lane.u_range.sum_bits[23]   depth 16
          SDFHx1_L BUFx3_SL OR2x2_R FAx1_R FAx1_R FAx1_R FAx1_R FAx1_R FAx1_R FAx1_SL ...
   -40.3  g_lane[3].u_lane.u_rotator.y_stage[3][18]  -> g_lane[3].u_lane.u_rotator.x_stage[4][21]  depth 18

The cause is the netlist, not the floorplan, so the fix went into the placement script: ``flow/detail_place.tcl`` can repair setup with ideal clocks after the electrical repair and before legalization (``place(setup_repair)``, with a margin of 10 ps in ``flow/four_lanes.tcl``). The setting is off in ``flow/settings.tcl``, so release 1.x places as before.

.. list-table::
   :header-rows: 1

   * - figure
     - without repair
     - with setup repair
   * - setup WNS, TNS (ps), failing endpoints
     - -79.8, -443.0, 24
     - +16.1, 0, 0
   * - placed cells, cell area (um^2)
     - 79,363, 12,288.5
     - 78,751, 11,927.2
   * - utilization of the core
     - 60.0%
     - 58.5%
   * - SLVT share
     - 10.5%
     - 6.9%
   * - slice registers within two rows
     - 98.7%
     - 99.0% (lanes 99.0, 99.0, 99.5, 98.5%)
   * - floorplan check
     - 0 faults
     - 0 faults

The worst placed paths are now the range generator of lane 2 (+16.1 ps), the rotator of lane 2 (+22.1 ps) and the phase multiply of lane 3 (+23.3 ps). The north input has +86.6 ps at ``par_ready`` and the inputs on the west edge +97.2 ps. The placed picture shows the four stacks on the west sides of their columns below the north band, the slices east of and below them, and the packer along the south edge.

Release 1.0 after the change
----------------------------

The change touched scripts that release 1.0 shares (``flow/load.tcl`` now reads a list of settings files, ``flow/detail_place.tcl`` and ``flow/settings.tcl`` gained the repair setting, ``flow/views.tcl`` names its views after the configuration). Their content changed, so ``make views THREADS=8`` redid every layout stage of release 1.0 in its build folder, from the floorplan to the views, in 10 minutes. Its final DEF and netlist are the same as before, by checksum:

::

   before  a87049a04b28f2365f03945345b9174d  build/flow/finish.def
   after   a87049a04b28f2365f03945345b9174d  build/flow/finish.def
   before  ed995c0fae3352794b3431d0a57263c4  build/flow/finish.v
   after   ed995c0fae3352794b3431d0a57263c4  build/flow/finish.v

ECO 1's stages read release 1.0's final DEF and netlist by content, so they were not redone. The GDS was written again from the same DEF and its checksum differs, because the stream holds its writing time: writing it once more from that DEF gave a file whose checksum differs from the first and agrees with it once the dates in the library and cell records are zeroed.
