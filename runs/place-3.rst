place-3: synthesis with a setup margin
======================================

Synthesis now aims 100 ps inside the period (SYNTH_MARGIN_PS in the Makefile), for the wire and clock tree that it cannot see. From the same RTL as place-2 the placed design has:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells, registers
     - 57,223, 11,192
   * - core
     - 172.7 x 108.0 um, 54.0% start (8,387 um^2 cells, 1,685 um^2 macros)
   * - placed cells, cell area
     - 60,792, 9,446 um^2 (58.6% with macros)
   * - setup at SS, ideal clocks
     - WNS -47.0 ps, TNS -80.1 ps, 3 endpoints
   * - SLVT share
     - 11.2% (limit 32%)
   * - slice registers within two rows
     - 5,722 of 5,766 (99.2%, target 95%)
   * - scan chains
     - chain 0: 203 fab_clk flops, chains 1 to 7: 1,569 to 1,570 core_clk flops

The three failing endpoints are in lane 2's range generator, from multiplicand[24] to sum_bits[24] and carry_bits[25] (depth 16) and from multiplier[19] to sum_bits[31]. The worst port path is par_ready at +83 ps, and chd_ready into the output registers' load enable has +98 ps.

Nothing was routed, so hold, overflow and DRC are not known yet. No clock tree exists, so the slack uses ideal clocks.
