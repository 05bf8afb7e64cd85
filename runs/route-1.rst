route-1: clock tree, routing and hand-off views
================================================

The stages after detailed placement were brought up on the place-3 netlist and then run on the place-4 netlist (commit d643d74) with 8 threads. core_clk is carried from its west pin on a trunk of three buffers (93 um) to a tap at 95.5, 55.4 um, the centre of the lane area. The trees behind the 24 clock gates are built first and the tree below the tap second, so that the tap's tree counts the gates' delay. The six macros are fed through a buffer at their clock pins from the output of the tree's root buffer, one level below the tap. fab_clk has its own tree of 12 buffers in the west strip. Every stage ran in under a minute, the GDS merge in 49 s.

Gated branches
--------------

The first tree built the gated and the free branches in one call. The gated registers then arrived up to 164 ps after the free ones at SS, and repair needed 2,287 hold buffers:

.. code-block:: text

   ss core_clk registers 10989  insertion  328.6 ps  earliest  251.9  latest  415.6  spread 163.6

With the trees behind the gates built first, the spread fell to 24 ps on the same netlist. On the routed place-4 layout it is 31 ps at SS and 33 ps at FF.

Shift mode and the scan buffers
-------------------------------

The timing groups of sign-off on the first routed layout failed in the shift mode and at the scan inputs:

.. code-block:: text

   fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], ...
   fail hold/shift/SS: -0.05631 ns (at least 0), scan_in[2] to g_lane[0].u_lane.u_pair.child[25]$_DFF_P_/SI

The flow repaired hold in the function mode only, where scan_in and scan_en are held constant, and setup repair had taken out the buffers at five scan inputs for the same reason. The scan buffers and the scan_en tree are now dont_touch, and both modes are timed as scenes at both corners from the clock tree on. The next timing run passed slack and electrical.

Slice registers
---------------

Timing repair after the tree, which added about 1,700 buffers, moved the slice registers: 74.6% stayed within two rows of their sites, against 99.3% after placement. They are FIRM from the clock tree on, and the routed database keeps 99.3%.

Repair also placed a clock inverter (CKINVDCx20) in a link of chain 3, which the scan trace does not follow, so the shift check failed on chain 3 although the simulation passed. Clock inverters are now kept off data in these stages.

Macro lead
----------

.. list-table:: Lead of the macro clock pins over the mean register arrival (ps)
   :header-rows: 1

   * - macro buffers fed from
     - SS
     - FF
   * - the tap
     - 89 to 105
     - 57 to 71
   * - the root buffer's output
     - 51 to 76
     - 37 to 61

The planned lead is about 50 ps. The second choice was kept. The top macros of each stack (bank E) see the least lead, since their pins lie furthest from the root buffer.

Results
-------

.. list-table:: place-4 netlist, SS for setup, extracted parasitics after routing
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold SS, FF (ps)
     - cells
     - cell area (um^2)
   * - detailed placement, ideal clocks
     - -24.7
     - -255.1
     -
     - 60,339
     - 9,149
   * - clock tree, estimated wires
     - +18.4
     - 0
     - +26.1, +15.0
     - 62,265
     - 9,378
   * - global route, before repair
     - +2.4
     - 0
     - -8.8, -10.0
     -
     -
   * - global route, after repair
     - +29.6
     - 0
     - +30.5, +15.0
     -
     -
   * - routed, extracted
     - +18.5
     - 0
     - +30.6, +14.1
     - 63,422
     - 9,492

Clock insertion at the registers is 312 ps at SS and 192 ps at FF for core_clk, and 86 and 50 ps for fab_clk. Global routing ended without overflow (54 gcell edges above the adjusted capacity, each with free tracks), and detailed routing reached 0 violations in its fifth pass (4,532 in the first), with 394 mm of wire. Utilization is 60.6% with taps and macros. SLVT is 13.9% of cells, and about 2,400 of the added cells are hold buffers.

Whole sign-off
--------------

``make signoff`` on this layout ran the sign-off command (40 minutes with 4 jobs) and the own checks. Sign-off passed 25 groups, timing, clocks, routing, DRC, LVS, equivalence and gate simulation among them, with 3.5 ps of setup slack and 12.8 ps of hold slack. It failed four:

.. code-block:: text

   FAIL  structure  fail constant_output: 8 constant outputs not listed under [[allow]]: ahb_hrdata[24], ... and 3 more
                    fail unread_input: 1 unread inputs not listed under [[allow]]: dsc_data[63]
   FAIL  rtl        fail registers: 7 of 11276 registers' next states differ from the RTL: u_packer.buffer_last[0][0], ...
   FAIL  ir         fail drop/VDD: 3.3174 % (at most 3), 23.2 mV at g_lane[0].u_lane.u_ring_odd.u_macro (23.62, 52.776)
                    fail drop/VSS: 3.3706 % (at most 3), 23.6 mV at g_lane[2].u_lane.u_ring_odd.u_macro (127.3, 53.16)
   ERROR record     runs/signoff.csv has no row for ffbp_engine

The equivalence of the routed netlist with the synthesized one passed, so the seven registers of the output packer differ from the RTL already in synthesis. The drop is worst over the lower macro (bank O) of the stacks. The worst setup path is the north input par_data[54] into its pin register, where the port buffer and three cells of hold repair take 237 ps. The scan shift check, the SLVT share (13.9%), the slice report (99.3%) and the reset check passed.

Open
----

The IR drop, the structure lists and the packer registers are the next work, and the sign-off run has to be recorded (``--record``). The router's checker marks one M4 spacing fault between the two macros of every stack, where the VSS pins of bank E and bank O face each other 24 nm apart. The router does not count them and sign-off's routing and DRC checks passed, but the stacks should be placed apart by a legal gap. scripts/check_floorplan.py reads the ``( * y )`` points of routed wires as pins and stops with a KeyError, so the floorplan targets were not checked on the routed DEF. The 3.5 ps of setup slack at the north port leave no room for the next change there.
