four-lanes-spares: spare cells in the derivative's base
=======================================================

The derivative's base now holds spare cells, so that a later change of the block can be made in the metal layers alone (doc/spec.rst, Spare cells). The spares stage (``flow/spares.tcl``) places them after global placement and before the scan stitch, holds them FIRM, and writes their record; the spare report checks them on the placed design in CI and on the routed DEF in ``make signoff``. Everything else of release 2.0 is kept: outline, floorplan, slices, clock structure, constraints and limits. With the spares the route after the repair on the global routes left 16 gcell edges over capacity, three more than the derivative's limit of 13, and that route now runs without slack weighting, which leaves none. A first whole sign-off of that layout passed with only +18.5 ps of setup on the parent input paths, so the derivative's post-route ECO now repairs setup below 45 ps instead of 25 ps. The layout of commit 6b96a99 passed its whole sign-off, run with ``--record`` to write its figures, and every own check; run release-2.1 then compared those figures in its record check.

Spares as built
---------------

The lattice of 14 um gave 111 groups off the stacks; 10 more were added where a register lay more than 13 um from a spare flop of its clock: six in the west strip, where the sequencer's ``core_clk`` registers stand between the four ``fab_clk`` groups of the register slave, and four at the east edge of lane 0, beside lane 1's stack, which takes the lattice column there. Each group's cells stand in two rows around its point; in the slice bands below the stacks (the rotator's columns leave gaps of 1.13 um, narrower than a 1.35 um scan flop) the flops moved to the nearest rows with room. The spare report on the routed DEF:

.. code-block:: text

   region   groups  cells  core_clk  fab_clk  area um2
   lane0        23    322        23        0     41.58
   lane1        27    378        27        0     48.81
   lane2        24    336        24        0     43.39
   lane3        19    266        19        0     34.35
   south        13    182        13        0     23.50
   west         15    210        11        4     27.12
   all         121   1694       117        4    218.76

   placement: 1694 spare cells in the record, 1694 in the DEF, 0 moved
   ties: 2662 spare inputs on their own group's 242 ties
   outputs: 1210 spare gates checked for open outputs

   chain  clock       flops  spares
   0      fab_clk       217       8
   1      core_clk     2060      30
   ...
   7      core_clk     2058      36
   all                14635     242

   clock      registers  spares  reach um  worst register (nearest spare)
   core_clk       14184     234     12.44  u_sequencer.operand_other[19]$_DFF_P_ (spare_112_flop_1)
   fab_clk          209       8      8.25  u_regs.r0[4]$_DFFE_PP_ (spare_64_flop_1)

   spare report: passed

The lane columns hold 19 to 27 groups each, because the lattice does not fall alike on the four columns. The spares take 218.8 um^2, 1.8% of the design's cell area at global placement (12,063.9 um^2), and raise the utilization at that point from 59.0% to 59.9%. The report gave the same lines on the placed DEF. On a copy of the placed DEF with ``spare_0_aoi22_0`` moved by three sites and ``spare_0_tiehi_0`` removed (``make check-own-bad``) it failed, naming both:

.. code-block:: text

   FAIL spare_0_aoi22_0 moved from (9.504, 8.370) N to (9.666, 8.370) N
   FAIL spare_0_tiehi_0 is missing from the DEF
   FAIL spare inputs of spare_0_aoi22_0, spare_0_nor2_0, spare_0_nor2_1, spare_0_oai21_0 (11 pins) are not on a tie of group 0: net spare_0_high, no driver
   spare report: FAILED (3 faults)

doc/images/four_lanes_spares.png shows the groups on the routed layout.

Equivalence
-----------

CI's equivalence proof of the placed netlist first ended inconclusive: the checker named the 242 spare flops as registers without a partner in the RTL. Nothing reads them but the next scan input, which ``scan_en`` held low hides. The checker's setting for unread registers was refused for this job, which pairs registers one to one. The netlist copy for the proof now has the spare cells taken out and each spare flop's link of its chain bridged (``scripts/remove_spares.py``, which refuses a spare tie that reaches any other cell, shown on ``tests/cases/spares_bad.v``). The proof then passed register by register in 64 s. That the spares touch no functional net is the spare report's finding, not the proof's.

Global route
------------

The first global route left 33 gcell edges over capacity, against 38 in release 2.0. The route after the repair on the global routes, which detailed routing starts from, left 16 (13 in release 2.0): 12 on M6 in one row over lane 0's stack (y 110.6 um), 3 over lane 1's stack, and 1 on M2 east of lane 2's stack. The nets over lane 0's stack run between lane 0's range generator and the west strip, where global placement had put 15 of the parent pin registers and part of the range generator's adders and multiplier terms (149 nets cross the stack's top 23 um on M6), as in release 2.0; every M6 row there was at its capacity of 6. The spare cells themselves take part in 13 of the 2,056 nets that cross the four stacks.

Each net that crosses a stack has its shortest path in the same few M6 rows, the only horizontal layer over a macro, and the router weighs each net by its slack, so the nets with the least slack could not move to a free row. Tries, all at 8 threads from the same clock-tree database, judged at global route and routed in a scratch folder where the limit would have stopped them:

.. list-table::
   :header-rows: 1

   * - try
     - first route
     - after repair
     - routed setup (ps)
     - routed hold, FF (ps)
     - kept
   * - release 2.0's route stage
     - 33
     - 16
     - +26.2
     - +12.4
     - no, over the limit
   * - no slack weighting in either route
     - 10
     - 0
     - +23.7 after the post-route ECO (+10.5 before)
     - +14.7
     - no, setup under the ECO margin of 25 ps
   * - slack weighting in the first route only
     - 33
     - 0
     - +27.2
     - +13.4
     - yes
   * - as before, hold repair keeping 25 ps of setup
     - 22
     - 0
     - +25.6 after the post-route ECO (+22.1 before)
     - +14.7
     - no

Without slack weighting in the first route the clock nets and the parent input paths took detours, and the routed clock spread grew from 28.4 ps after the tree to 37.0 ps. On release 2.0's clock-tree database the same change to both routes gave 17 edges and then 5, against 38 and 13. The kept setting (``route(repair_critical_nets) 0``, derivative only) leaves the first route timed and lets the route after the repair move the nets out of the full rows: detailed routing started from no edge over capacity and ended with no violation. doc/images/four_lanes_congestion.png shows the 33 edges of the first route; doc/images/four_lanes_congestion_release20.png those of release 2.0.

Setup margin
------------

The first whole sign-off of the kept route (``signoff run ... --record``, commit d7f2c3f, with the ECO margin at 25 ps) gave SIGNOFF PASS with 29 passed, but setup was only +18.5 ps, hold +13.0 ps, below the +25 ps that a metal-only change needs in hand. The worst paths were the parent input paths, ``par_data`` to the pin registers ``u_loader.pin_data`` (the rotator at +38.7 ps set release 2.0's worst routed path):

.. code-block:: text

   par_data[60] -> u_loader.pin_data[60]   +18.5 ps   (flow's extraction +27.2 ps)
   input external delay 650.0 ps after the registers' mean clock arrival (323.8 ps)
   input4218 HB1xp67 73.9 ps, hold7783 HB4xp67 118.8 ps, hold10221 HB1xp67 34.0 ps
   capture clock at u_loader.pin_data[60] 282.1 ps (early)

These paths are padded for hold at FF. The pin registers sit on an early branch of the tree, so the routed hold there is large (+43.4 ps on ``pin_data[60]``, against +24.1 ps in release 2.0), and the padding that the hold repair after the clock tree put in on placement parasitics costs setup that the routed clock no longer gives back. The flow's post-route ECO did nothing, because its own extraction read +27.2 ps, above its margin of 25 ps. Keeping 25 ps of setup in the hold repair itself did not help (last try of the table above). The ECO stage was run again on the routed database with higher setup margins, and each result was timed by the sign-off command alone (``--only slack``):

.. list-table::
   :header-rows: 1

   * - ECO setup margin
     - cells sized or added, nets rerouted
     - flow's setup / hold (FF)
     - sign-off setup / hold
   * - 25 ps
     - none
     - +27.2 / +13.4 ps
     - +18.5 / +13.0 ps
   * - 35 ps
     - 527, 1,070
     - +35.1 / +14.5 ps
     - +26.4 / +13.8 ps
   * - 45 ps (kept)
     - 605, 1,333
     - +45.2 / +14.5 ps
     - +39.3 / +13.8 ps

The router's checker found no violation after either. The flow's extraction still reads these paths about 6 to 9 ps above sign-off.

Figures
-------

.. list-table:: Release 2.0 against this layout
   :header-rows: 1

   * - figure
     - release 2.0 (four-lanes-route-2)
     - with spares
   * - gcell edges over capacity, first route / route after repair
     - 38 / 13
     - 33 / 0
   * - setup, placed (ideal clocks)
     - +19.0 ps
     - +19.1 ps
   * - setup / hold (FF), routed, flow's extraction
     - +38.7 / +14.4 ps
     - +45.2 / +14.5 ps
   * - setup / hold, sign-off
     - +44.2 / +14.3 ps
     - +39.3 / +13.8 ps
   * - setup in shift mode, sign-off
     - +6.33 ns
     - +6.34 ns
   * - static IR drop, VDD / VSS
     - 1.63% / 1.60%
     - 1.40% / 1.53%
   * - power on the workload
     - 112.8 mW
     - 113.2 mW
   * - cells, routed (own count)
     - 82,898
     - 82,795 and 1,694 spare
   * - cell area, routed
     - 12,359.9 um^2
     - 12,315.3 and 218.8 um^2 spare
   * - utilization, routed
     - 60.8%
     - 61.5%
   * - SLVT share (own check)
     - 6.3%
     - 6.9%
   * - ``core_clk`` insertion / spread at SS
     - 294.4 / 28.7 ps
     - 300.2 / 31.9 ps
   * - macros' clock lead at SS / FF
     - 52.8 to 56.7 / 34.7 to 38.4 ps
     - 56.9 to 61.7 / 37.8 to 42.5 ps
   * - router's violations after detailed routing and after the ECO
     - 0
     - 0

Slack at the registers that a change would touch
------------------------------------------------

An ECO path has the slack of the path that it changes. ``make four-lanes-register-slack`` gives the worst setup slack at SS in function mode at the data pins of the registers that a status or condition change touches (the flow's extraction of the routed database; the groups are listed in ``flow/four_lanes.tcl``):

.. code-block:: text

   group                registers   slack_ps  worst endpoint
   lane 0 control             119      295.8  g_lane[0].u_lane.number_count[2]$_DFF_P_/D
   lane 0 status                6       54.2  g_lane[0].u_lane.starving$_DFF_P_/D
   lane 1 control             119      138.3  g_lane[1].u_lane.number_count[2]$_DFF_P_/D
   lane 1 status                6       74.2  g_lane[1].u_lane.starving$_DFF_P_/D
   lane 2 control             119      205.9  g_lane[2].u_lane.number_count[2]$_DFF_P_/D
   lane 2 status                6       59.6  g_lane[2].u_lane.hold$_DFF_P_/D
   lane 3 control             119      194.3  g_lane[3].u_lane.number_count[2]$_DFF_P_/D
   lane 3 status                6       49.8  g_lane[3].u_lane.starving$_DFF_P_/D
   register_slave             209      814.4  u_regs.g_status_sync[0].u_sync.stage1_q$_DFF_P_/D
   sequencer                  121       58.6  u_sequencer.drift_a$_DFFE_PP_/D

The lanes' status registers (busy, starving, hold, negative radicand, window error, saturation) keep 49.8 to 74.2 ps, the sequencer's control and status registers 58.6 ps, the lanes' control registers at least 138.3 ps, and the register slave's 814.4 ps (its worst is a synchronizer's first stage, on the crossing's 1 ns bound). Two loaded gates and 20 um of wire take about 60 ps at SS, so a change of the second kind in front of a lane's status register can take one gate with the nearest spare group, and one in front of the control registers several.

Sign-off
--------

``signoff run signoff/ffbp_engine_four_lanes.toml --record -j 8`` on the layout of commit 6b96a99 took 33.7 minutes, and wrote the derivative's 16 rows of runs/signoff.csv anew:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 1960 of 44531 compare points rest on 20000 random cycles
   PASS  goals        4 of 4 items passed
   PASS  faults       3 of 3 items passed
   SIGNOFF PASS ffbp_engine_four_lanes: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   figures: ... cell_area_um2=12534 wire_length_um=5.0324e+05 power_mw=113.21 period_ns=1
            setup_slack_ns=0.039328 hold_slack_ns=0.013775 timed_endpoints=59508 ... child_per_lane_kcycle=499.5

The sign-off's equivalence and rtl checks passed with the spare cells in the netlist; the rtl check rests one compare point more on random cycles than in release 2.0 (1,960 of 44,531 against 1,959 of 44,417). Its goals check held the die area (25,112 um^2, at most 25,113 um^2). ``make four-lanes-own-checks`` then passed every own check:

.. code-block:: text

   scan_shift: 1 passed, 0 failed
   cells 82795 and 1694 spare  SLVT 5820  LVT 19372  RVT 59297  SLVT share 6.9% (limit 32%)
   slice registers 7688, within 2 rows (0.54 um) of their sites 7608 (99.0%, target 95%)
   xcheck: 2059 passed, 0 failed
   check_clock: 0 faults
   check_floorplan: build/four_lanes/flow/finish.def: 4 lanes, utilization 61.0%, 14635 flip-flops on chains, 0 faults
   spare report: passed
   own checks: all passed

``.ci/run`` passed on a clean checkout of 6b96a99 with an empty HOME beside the sign-off: 23 steps passed, 0 failed, 1,248 s. Release 1.0's final DEF and netlist and ECO 1's final DEF are unchanged by checksum after the shared scripts changed (a87049a0..., ed995c0f..., 2764fd6e...).

Not done here: ECO 2 (release 2.2), whose frozen check covers review rows S2 and S3. The spare report measures from a register to the nearest spare flop of its clock, centre to centre, not along the route that a change would take.
