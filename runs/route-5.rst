route-5: the 1.6:1 die, with the post-route ECO stage
=====================================================

``make signoff`` at commit dc50229 rebuilt the design from synthesis to GDS and views (build/flow7, 8 threads) and ran the sign-off command (8 jobs, ``--record``) and the project's own checks, in 34 minutes. The RTL is that of befddad, unchanged since route-4. What changed:

- The die is 175.392 x 109.62 um, 1.6:1 exactly, and the core 172.692 x 106.92 um is the die less 1.35 um on each side (derivation in doc/spec.rst, Floorplan). Route-4's die was 174.852 x 110.43 um, 1.583:1, because the ratio had been applied to the core. The specification's limits now hold the die to at most 19,309 um^2 as a goal, and the goals check passes at 19,226 um^2.
- A post-route ECO stage (``flow/eco.tcl``) stands between route and finish. In this run it found nothing to repair and passed the routed database through unchanged (below).
- The floorplan check holds the die, not the core, to 1.6:1, and every signal net's wire segments to M2 to M7.

Nothing in the floorplan script, the slices, the scan bands or the clock trunk was edited for the new outline: each places from the core and die that the database gives. The pins spread over the new edges, the macro stacks stand 0.81 um lower under the north band, and each lane column is 52.164 um wide (51.984 before).

Floorplan and congestion, read before detailed routing
-------------------------------------------------------

The placed picture (``make pictures``) shows the same arrangement as route-4: three macro stacks on the west sides of their lane columns, the slices east of them, the north band under the parent pins and the output packer along the south edge. The first global route left 99 gcell edges over their adjusted capacity (the 0.25 reduction of every signal layer), each by one or two tracks and all horizontal, and the router reported free tracks at every one of them. ``doc/images/congestion.png`` draws them: they lie on the east sides of the stacks of lanes 0 and 1 around their mid-height, where each lane's ring traffic gathers, and over the stacks where only M5 to M7 pass. After the repair on the global routes 37 were left. Detailed routing then finished with no violation, and the router's checker marks none in the final database.

.. image:: ../doc/images/congestion.png
   :width: 480
   :alt: gcell edges over capacity after the first global route, beside the macro stacks

.. code-block:: text

   global route (ideal wires on the routes), SS:   setup WNS +18.0 ps, hold WNS +2.3 ps
   after repair on the global routes:              setup WNS +18.5 ps, hold WNS +15.0 ps

Sign-off
--------

.. code-block:: text

   PASS  goals        2 of 2 items passed
           child_per_lane_kcycle 501 (at least 490)
           die_area_um2 19226 (at most 19309)
   PASS  slack        36 of 36 items passed
           setup/func/SS 0.024138 ns (at least 0), par_data[58] to u_loader.pin_data[58]$_DFF_P_/D
           hold/func/FF 0.012865 ns (at least 0), u_loader.pin_data[91]$_DFF_P_/QN to u_loader.pin_data[90]$_DFF_P_/SI
           setup/shift/SS 6.3972 ns (at least 0), ahb_haddr[9] to u_regs.response_wait$_SDFF_PP0_/D
   PASS  ir           2 of 2 items passed
           drop/VDD 1.4029 % (at most 3), 9.82 mV at rebuffer2117 (29.592, 62.1)
           drop/VSS 1.3871 % (at most 3), 9.71 mV at _080109_ (173.502, 20.79)
   PASS  faults       3 of 3 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ffbp_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   signoff: all passed

The own checks in the same run: scan shift through all eight chains (0 mismatches), SLVT 10.6% of 63,727 cells, slice registers 99.0% within two rows (5,706 of 5,766), the four-state reset check (2,059 passed, 0 failed), the clock check against the plan (0 faults), the floorplan check of the routed DEF (0 faults) and the forced ECO (below).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-4 (c339b6c)
     - route-5 (dc50229)
   * - die, ratio
     - 174.852 x 110.43 um = 19,309 um^2, 1.583:1
     - 175.392 x 109.62 um = 19,226 um^2, 1.600:1
   * - core, starting utilization
     - 172.152 x 107.73 um = 18,546 um^2, 54.2%
     - 172.692 x 106.92 um = 18,464 um^2, 54.5%
   * - setup slack, SS (sign-off), func / shift
     - +33.4 ps / +6.4 ns
     - +24.1 ps / +6.40 ns
   * - hold slack, worst (sign-off)
     - +11.2 ps (FF)
     - +12.9 ps (FF)
   * - static IR drop VDD, VSS
     - 1.45%, 1.40%
     - 1.40%, 1.39%
   * - synthesized cells, routed cells, cell area
     - 56,869, 63,111, 9,668 um^2
     - 56,869, 63,727, 9,711 um^2
   * - utilization with macros
     - 61.7%
     - 62.2%
   * - wire length
     - 401,555 um
     - 397,026 um (0 on M1, M8 and M9)
   * - power on the workload (TT)
     - 86.2 mW
     - 86.2 mW
   * - SLVT share
     - 10.8%
     - 10.6%
   * - slice registers within two rows, routed
     - 98.8%
     - 99.0%
   * - clock skew, port skew, clock slew (sign-off)
     - 28, 13, 31 ps
     - 34, 18, 34 ps
   * - macro clock lead, SS and FF (flow)
     - 37 to 53 ps, 27 to 43 ps
     - 40 to 57 ps, 30 to 47 ps
   * - core_clk insertion SS, FF; spread (flow)
     - 294, 179 ps; 28 ps
     - 303, 185 ps; 32 ps
   * - router markers
     - 0
     - 0
   * - mutants caught
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The setup margin fell by 9 ps. The worst path is now the parent input ``par_data[58]`` into its pin register; the north pins spread over a wider lane area, and the core is 0.81 um lower. It still meets with 24 ps at SS. The flow read +26.9 ps on the same extracted wires.

Post-route ECO
--------------

The ECO stage read ``route.odb``, extracted it and timed both modes at SS and FF. Its report (``reports/eco.rpt``):

.. code-block:: text

   # margins: setup 10 ps, hold 5 ps
   before:
   setup_wns_func_ss_ps         26.9
   setup_wns_shift_ss_ps        6309.5
   setup_tns_func_ss_ps         0.0
   hold_wns_func_ss_ps          32.7
   hold_wns_func_ff_ps          13.2
   hold_wns_shift_ss_ps         19.6
   hold_wns_shift_ff_ps         7.6
   slew_violations              0
   capacitance_violations       0
   faults: none
   result: nothing to repair; the routed database passes through unchanged

So ``eco.odb`` is a copy of ``route.odb``, and the before figures equal the finish stage's. ``make eco-forced``, an own check in ``make signoff``, ran the same stage on a copy of the routed design with margins of 40 ps for setup and 20 ps for hold (``tests/cases/eco_forced.tcl``), to exercise the repair. It took about a minute at 8 threads:

.. code-block:: text

   faults:
     setup_wns_func_ss_ps 26.9 under 40
     hold_wns_func_ff_ps 13.2 under 20
     hold_wns_shift_ss_ps 19.6 under 20
     hold_wns_shift_ff_ps 7.6 under 20
   changes: 1583 cells added or resized, 0 removed, 3199 nets rerouted
   after:
   setup_wns_func_ss_ps         32.2
   hold_wns_func_ss_ps          37.9
   hold_wns_func_ff_ps          21.1
   hold_wns_shift_ss_ps         37.9
   hold_wns_shift_ff_ps         21.1
   slew_violations              0
   capacitance_violations       0
   result: faults left
     setup_wns_func_ss_ps 32.2 under 40

The repair resized 29 cells for setup, and 28 more and 1,526 buffers for hold. The repair had put the new cells on free sites, so the legalizer, with every other cell locked, moved none; the incremental route closed in five passes, and the router's checker marks no fault in the finish stage after it. Setup stopped 8 ps short of the forced 40 ps margin, because the last buffering pass was taken back. ``scripts/eco_check.py`` passes this report and refuses a planted bad one (``tests/cases/eco_bad``, in ``make check-own-bad``). The forced database went to no sign-off run: it shows that the repair works, and it is not the design that was signed off.

Open
----

As at route-4: the same two mutants survive (the saturation of d times the cosine, and the limit of a lane's beam-number queue, which no legal stage reaches); the rtl check proves 33,129 of 34,577 compare points and rests 1,448 (the lanes' present thresholds) on 20,000 random cycles; the macro power and the paths through the macros rest on typical-only views. Figures are in runs/signoff.csv.
