route-3: the review cases, the port flush and a failed sign-off
================================================================

A second reading of the plan gave five cases (rows R10 to R14 of the design review). Each got a directed bench test, which was run on the frozen RTL of e348bda before anything was changed:

.. list-table::
   :header-rows: 1

   * - case
     - test on the frozen RTL
     - result
   * - R10, admission at the end of a window
     - ``test=ring_edge``
     - passed, the RTL already took an index beyond the window as P
   * - R11, a receiver that waits for valid
     - ``test=ready_after_valid``
     - passed, the output registers already loaded when ``chd_valid`` was low
   * - R12, a beat left on a port after an abort
     - ``test=flush_enable``, ``flush_stall``, ``flush_reset``
     - failed, the leftover beat became the next stage's beat 0 and every beam came out wrong
   * - R13, the hold released by the wrong sample
     - ``test=hold_order``
     - passed, a held lane already checked the sample at its read stage
   * - R14, an address phase at the first edge after fab reset
     - ``test=fab_reset_edge``
     - failed, the write was dropped and completed OKAY

The RTL change is therefore limited to R12 and R14. CTRL.FLUSH with ENABLE clear holds ``par_ready`` and ``dsc_ready`` high and drops what they take, STATUS.FLUSHING shows it, and the AHB address-phase registers are reset by ``fab_rst_n`` itself. Two lane assertions were added for R10 and R13. They state that both samples of a read are written and that nothing at or beyond the read count plus 256 is in the ring, and each is shown firing on a planted fault (``make check-assertion-bad``). The stacked macros were also moved 216 nm apart, so that their facing VSS pins no longer give the router's checker its three M4 spacing markers.

``make signoff`` at 94bd149 (build/flow) failed:

.. code-block:: text

   FAIL  bench        15 of 16 items passed
           fail run/test=registers: ... read of CTRL: hrdata 00000003, expected 00000001
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst scan_en_buffer_1_18/A 0.3204 ns (at most 0.32)
   FAIL  rtl          5 of 6 items passed
           fail registers: 1 of 11283 registers' next states differ from the RTL: u_regs.g_status_sync[6].u_sync.stage1_q
           note: 1 registers of the RTL have no partner: core_status[6]
   FAIL  record       16 of 18 items passed
           fail synth_cells: 57700, recorded as 56398 (within 1.13e+03)
   SIGNOFF FAIL ffbp_engine (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, rtl, electrical, record
   FAIL macro clock lead at ff is [24.7, 41.8] ps, outside (25.0, 80.0)

The register test still expected CTRL bit 1 to read 0, which the new bit changes, and coverage, mutants and gatesim failed on the same run. A level-2 buffer of the scan_en tree drove 16 level-1 buffers spread over half the die, so the upper levels of that tree now take eight loads each. The register that drove STATUS bit 6 (the drain flag, which also fed the loader) had no partner in sign-off's reading of the netlist. That bit is now its own register, FLUSHING, which also stays up a cycle past the drain because ``par_ready`` follows it a cycle late. The record and the clock lead at FF moved with the layout.

A review of the flush itself then found that FLUSH and ENABLE, on two synchronizers, could show the core a one-cycle flush when a write changed both bits (R15). The flush now crosses as one request set by FLUSH 1 with ENABLE 0, and ``test=sync_skew`` makes each synchronizer resolve a cycle late in turn. It fails on the first build of the flush and passes on the second. The flush's ``par_ready`` also drops with the core reset pin now.

.. list-table::
   :header-rows: 1

   * - figure (the flow's own report, SS unless marked)
     - route-2 (e348bda)
     - route-3 (94bd149)
     - 196f07d
     - befddad
   * - setup slack
     - +18.7 ps
     - +11.5 ps
     - +16.7 ps
     - +33.2 ps
   * - hold slack, worst
     - +13.0 ps
     - +12.6 ps (FF)
     - +8.8 ps (FF, shift)
     - +12.1 ps (FF, shift)
   * - macro clock lead at SS, at FF
     - 43 to 55, 32 to 44 ps
     - 33 to 50, 25 to 42 ps
     - 36 to 56, 27 to 46 ps
     - 39 to 55, 29 to 44 ps
   * - router markers
     - 3
     - 0
     - 0
     - 0
   * - placed cells, cell area
     - 62,447, 9,376 um^2
     - 63,754, 9,485 um^2
     - 63,097, 9,448 um^2
     - 63,404, 9,677 um^2

The runs at 196f07d (build/flow4) and befddad (build/flow5) went to GDS and views without the sign-off command. Sign-off's slack at 94bd149 was +4.1 ps at SS, tighter than the flow's +11.5 ps. The whole sign-off of the RTL at befddad is run route-4.
