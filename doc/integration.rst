Integration notes
=================

``ffbp_engine`` is delivered as a flat hard macro. The chip instantiates two copies, one for each half of the swath, and each copy is integrated as described here. The pins and registers are specified in :doc:`interface` and the function in :doc:`spec`.

Views
-----

``make views`` builds the hand-off views from the routed database. They are not committed, so a clean checkout rebuilds them.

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
   * - constraints
     - ``build/flow/views/ffbp_engine.sdc``, and the committed ``constraints/ffbp_engine_func.sdc`` and ``constraints/ffbp_engine_shift.sdc``

Each timing view is written in a session of its own, from constraints without the port driving cells, so that the fast view carries the fast clock-to-output and the views do not count the top's drivers twice.

Placement and power
-------------------

The block is a rectangle 175.392 x 109.62 um, exactly 1.6 times as wide as high (the abstract's SIZE, and the die of the routed database), placed unrotated, so that the parent port faces north towards the memory bridge, the child port faces south onto the image writer, and the descriptor, register, clock, reset and scan pins face west. Signal wires run on M2 to M7. M1 holds the cells' pins and, with M2, the VDD and VSS rails along the rows; signals reach M1 only through the vias onto cell pins, and no signal wire runs on M1. M8 and M9 carry only the block's power grid, and its supply pins (VDD, VSS) are its M9 straps, which the chip grid joins from above. The top must not route signals over the block on M8 and M9.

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
