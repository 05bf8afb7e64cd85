place-4: the netlist that the equivalence check can prove
=========================================================

The equivalence check of the placed netlist against a word-level reference with free registers ran for 13 minutes and stopped with no answer, naming no relation between the registers. Each unit alone (lane, sequencer, loader, packer, register slave) was proved in 3 to 17 s, so the whole design was the problem, not a unit. Synthesis now writes the design as read with the netlist's register names (``words.v``), with undefined values fixed as that reference needs, and the check pairs registers by name: the placed netlist with its scan chains, scan_en held at 0, is proved equal in 40 s.

The changed reading moved the netlist a little, and the placed figures with it:

.. list-table::
   :header-rows: 1

   * - figure
     - place-3
     - place-4
   * - synthesized cells
     - 57,223
     - 56,633
   * - placed cells, cell area (um^2)
     - 60,792, 9,446
     - 60,339, 9,149
   * - core (um)
     - 172.7 x 108.0
     - 172.1 x 108.0
   * - setup WNS, TNS (ps), endpoints
     - -47.0, -80.1, 3
     - -24.7, -255.1, 24
   * - SLVT share
     - 11.2%
     - 7.4%
   * - slice registers within two rows
     - 99.2%
     - 99.1%
   * - equivalence with the RTL
     - no answer
     - proved, 40 s

The worst paths are now in the phase multiply and range generator of lanes 0 and 2 (-24.7 and -23.7 ps, depth 14 to 18) and in lane 2's present-check threshold (-23.7 ps, depth 28, from check_fifo_read). The proof rests on synthesis's own reading of the RTL, the same reading that its reference command writes. No clock tree was built in this run.
