eco1: STATUS.SATURATED as a functional ECO on release 1.0
=========================================================

ECO 1 adds STATUS bit 7, SATURATED (:doc:`../doc/interface`, and :doc:`../doc/spec`, Saturation flag), to the routed database of release 1.0 without touching its RTL, testbench or flow scripts. The change to the sources is a set of patches in eco/, which ``make`` applies to a copy in build/eco1/src. The copy is synthesized as the ECO's reference netlist, and ``scripts/eco_patch.py`` derives the edits from it and from release 1.0's final netlist and DEF. The ECO stage (``flow/eco1.tcl``) makes them on release 1.0's final database, and the post-route timing repair stage (``flow/eco.tcl``), the finish stage, the GDS and the views follow on the ECO's own database in build/eco1/flow. The figures below are from the ECO's sign-off run with ``--record`` at commit 9d97db7 (8 threads for the layout, 8 sign-off jobs), on a release 1.0 database rebuilt from its frozen sources in the same session, whose own sign-off gave SIGNOFF PASS with the record check against runs/signoff.csv (30 passed).

The patch
---------

The patched RTL adds the saturation test to the rotator, the event register to each lane, the sticky flag to the descriptor sequencer, and an eighth status synchronizer and bit 7 of the STATUS read word to the register slave. ``scripts/eco_patch.py`` finds the six registers that the reference netlist has and the frozen one lacks, and traces their inputs and ``ahb_hrdata[7]`` back in the reference netlist to registers that both netlists hold (matched by name), to the new registers themselves and to input ports. It writes these cones under new names, the new registers under their RTL names, the rewiring of the port's output buffer to the new cone, the old fan-in of that buffer that nothing else reads, a first place for each new cell beside its drivers, and for each new register the nearest frozen register clocked from the same net in the reference netlist, whose clock leaf and scan position it takes. Its summary (``build/eco1/patch_summary.txt``):

.. code-block:: text

   registers added      6
   cells copied         203
   cells removed        4
     _083889_ INVxp33_ASAP7_75t_R
     _083888_ OA211x2_ASAP7_75t_R
     _083886_ OA332x1_ASAP7_75t_R
     _083887_ OA332x1_ASAP7_75t_R
   nets added           209
   frozen nets read     156
   outputs rewired      1

Goals (review finding E2)
-------------------------

The goals of ``signoff/ffbp_engine_eco1.toml`` were derived from the patch summary above, which is computed from the two netlists before any layout step:

- cells_added at most 280: the 203 copied cells and 6 registers (209), hold buffers on the 12 new scan hops (into and out of each new register), at most 4 a hop (48), and about 10% more for setup or slew repair of the new cones.
- cells_removed at most 4: the old fan-in of ``ahb_hrdata[7]``, whose output buffer stays.
- cells_moved at most 0: every frozen cell is locked while the new ones are legalized.
- nets_rerouted at most 600: the 209 new nets, the 156 frozen nets that the new cones read (the 132 last micro-rotation registers of the three lanes, the valid, hold and clear nets, the stage state, the read selects and the bit 7 of each register word), up to 6 clock leaves, 6 scan hops and 6 scan enable leaves that gain a pin, and up to 21 nets that lose a pin to the removed gates, which is 404, plus 48 for the hold buffers' nets and about a third more for neighbours that the router rips up and routes again.

The goals were written after the first four runs of the ECO stage and before any sign-off run of the ECO. Two of those runs stopped at the stage's chain check (its clock domains were read before the new registers existed, and its trace did not yet pass the inverter pairs that timing repair had put on some scan hops), one at the writing of its own report, and the fourth finished and reported 386 nets rerouted by its own count.

The ECO stage
-------------

``flow/eco1.tcl`` read release 1.0's ``finish.odb``, removed the fill (review finding E1), made the edits, connected the supplies, and legalized the 209 new cells with every frozen cell locked. The legalizer reported 22 cells moved well away from their first places, the farthest the lane 2 event register by 6.6 um, because the rotator slices around those places are full. It destroyed the wires of every net that gained or lost a pin and of every net of a new cell (386 nets), routed them incrementally (four passes to no violation, a few seconds), laid the fill again, and checked placement, the grid, the supply pins and the scan chains. Chain 0 grew from 207 to 209 flip-flops with the two synchronizer stages, ahead of the status synchronizer of bit 0, and chains 2, 4 and 6 took the four core registers. No chain ends on a synchronizer's first stage.

The timing repair stage then read the ECO's routed database:

.. code-block:: text

   # margins: setup 10 ps, hold 5 ps
   setup_wns_func_ss_ps         10.3
   hold_wns_func_ff_ps          13.2
   hold_wns_shift_ff_ps         7.6
   slew_violations              0
   capacitance_violations       0
   faults: none
   result: nothing to repair; the routed database passes through unchanged

So no hold buffer was needed on the new scan hops. The finish stage's checker marks no router fault.

Where the new cells went
------------------------

.. image:: ../doc/images/eco1_cells.png
   :width: 560
   :alt: ECO cells in red over the layout, three rings below the lane stacks

The three rings at the bottom of the lane columns are the saturation tests beside each lane's last micro-rotation registers, laid on the free sites around their first places. The cells at the west edge are the new read multiplexer bit, beside the four removed gates (blue) and the AHB-Lite pins. The sequencer's flag and the two synchronizer stages sit between the first two macro stacks, beside the other status synchronizers. The scattered cells between are the lane event registers' valid and hold terms.

Sign-off
--------

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           ports, pins, pin_order, outline, placement, clock_tree: 0 changes
           note: placement: frozen.except allows 4 changes
           note: clock_tree: frozen.except allows 6 changes
   PASS  goals        6 of 6 items passed
           child_per_lane_kcycle 501 (at least 490)
           die_area_um2 19226 (at most 19309)
           cells_added 209 (at most 280)
           cells_removed 4 (at most 4)
           cells_moved 0 (at most 0)
           nets_rerouted 422 (at most 600)
   PASS  slack        36 of 36 items passed
           setup/func/SS 0.022039 ns, g_lane[2].u_lane.u_rotator.y_stage[8][5]$_DFF_P_/QN to g_lane[2].u_lane.u_rotator.rotated[30]$_DFF_P_/D
           hold/func/FF 0.012927 ns, u_loader.pin_data[91]$_DFF_P_/QN to u_loader.pin_data[90]$_DFF_P_/SI
           setup/shift/SS 6.3971 ns, ahb_haddr[9] to u_regs.response_wait$_SDFF_PP0_/D
   PASS  equiv        6 of 6 items passed          (against the ECO's reference netlist)
   PASS  crossings    6 of 6 items passed          (the new synchronizer among them)
   PASS  ir           2 of 2 items passed          VDD 1.4036 %, VSS 1.3877 % (at most 3)
   PASS  mutants      2 of 2 items passed          28 of 30, 20 of 20
   PASS  faults       2 of 2 items passed          both planted faults caught by test=saturation_edges
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ffbp_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (rebuilt)
     - ECO 1
   * - setup slack, SS, func (sign-off)
     - +24.1 ps, ``par_data[58]``
     - +22.0 ps, lane 2 rotator ``y_stage[8][5]`` to ``rotated[30]``
   * - setup slack, SS, shift
     - +6.40 ns
     - +6.40 ns
   * - hold slack, worst (FF)
     - +12.9 ps
     - +12.9 ps
   * - cells routed, cell area
     - 63,727, 9,711 um^2
     - 63,932, 9,729 um^2
   * - synthesized cells (reference netlist)
     - 56,869
     - 57,184
   * - nets rerouted, cells added, removed, moved
     -
     - 422, 209, 4, 0
   * - static IR drop VDD, VSS
     - 1.40%, 1.39%
     - 1.40%, 1.39%
   * - power on the workload (TT)
     - 86.2 mW
     - 86.3 mW
   * - SLVT share
     - 10.6%
     - 10.7%
   * - clock skew, port skew, clock slew
     - 34, 18, 34 ps
     - 33, 18, 34 ps
   * - slice registers within two rows
     - 99.0%
     - 99.0%
   * - mutants caught
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The worst setup path moved into lane 2's rotator. Its last micro-rotation registers now also drive the saturation test, and the extra pin and wire on each of them slowed the gain stage: the flow's worst setup slack fell from 26.9 to 10.3 ps, and at sign-off this path is now the worst at 22.0 ps, against the parent input's 24.1 ps in release 1.0.

Own checks
----------

On the ECO's database: scan shift through all eight chains (11,207 flip-flops, 0 outside a chain), SLVT 10.7% of 63,932 cells, slice registers 99.0% within two rows (5,706 of 5,766, lanes 0, 1 and 2 at 99.2%, 98.9% and 98.8%), the four-state reset check on the patched RTL (2,059 passed, 0 failed), the clock check (0 faults), the floorplan check of the final DEF (0 faults), the view report (0 faults), and the patched cases against the patched generator. The patched model's 140 tests pass in CI. The bench of the patched copy in both simulators (``tb/run.sh`` in build/eco1/src, with the synchronizer skew top) passed 28 of 28 runs at the same commit.

What failed or went unchecked
-----------------------------

- The two mutants of the sign-off draw that survive are those of release 1.0, in unchanged logic that no test at the pins reaches (the saturation of d times the cosine, and the limit of a lane's beam-number queue).
- Four hand mutants of the new logic, made while the tests were written, survive, and no test at the pins tells them apart: the lane event taken without the advance term (a held slot holds the same contribution, which sets the event anyway), the lane event register without its clear on a flush, and the sticky flag set outside the RUN state or in any state but idle. The sign-off mutant draw at its default seed drew no mutant in the new logic; a second draw (``--seed 2``) drew two there, both caught.
- After an abort, SATURATED depends on contributions that were still in a lane when the stage ended, which :doc:`../doc/interface` now states. The bench checks it only where the outcome is settled.
- The rtl check rests the same lane thresholds as in release 1.0 on random cycles, and the macro paths and power rest on typical-only views (estimates).
