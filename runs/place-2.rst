place-2: adder chains miss setup after placement
================================================

At commit 773275e placed setup was -137.8 ps (TNS -750.3 ps, 19 endpoints), although synthesis had estimated the clock as met with 3 ps to spare. All failing paths were register to register on core_clk. Ports, macro reads and writes, clock gates and crossings met.

.. code-block:: text

   -137.8  g_lane[2].u_lane.u_phase.scale_held[2]  -> u_phase.sum_bits[17]     16 cells, 11 FAx1
    -65.1  u_sequencer.u_product.partial_low[12]   -> u_product.sum[45]        35 cells, FAx1 and MAJx2
    -38.2  g_lane[2].u_lane.u_range.multiplicand[2] -> u_range.sum_bits[16]    11 FAx1
    -15.7  g_lane[2].u_lane.u_rotator.y_stage[1][9] -> x_stage[2][20]          21 cells

The carry-save trees of the multipliers were mapped onto chains of the kit's one-bit full adder (FAx1), which is slow at the slow corner, and synthesis met the period only by its own estimate, with no room left for placement. Lanes 0 and 1 have the same logic and passed, so placement decided which lane failed.

Two fixes were tried from the same RTL:

.. list-table::
   :header-rows: 1

   * - synthesis
     - synthesized cells
     - placed WNS (ps)
     - placed cells
     - cell area (um^2)
   * - as in place-2
     - 55,528
     - -137.8
     - 59,419
     - 9,122
   * - FAx1 kept out
     - 69,492
     - +10.2
     - 73,501
     - 10,306
   * - FAx1 kept out, 100 ps margin
     -
     - +7.2
     - 73,988
     - 10,318
   * - 100 ps margin only
     - 57,223
     - -47.0
     - 60,792
     - 9,446

Keeping FAx1 out closes placed timing but adds 24% of cells and 13% of area. A setup margin of 100 ps in synthesis alone, with 2% more cells, leaves three paths in one range generator at -47 ps, which the repair after the clock tree is expected to recover. The margin was adopted (run place-3). If the range generator still misses after the tree, its second stage, which forms and compresses all partial products of the 22 x 25 multiply in one cycle, is the place to split.
