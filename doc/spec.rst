Merge engine specification
==========================

``ffbp_engine`` performs one merge stage of fast factorized backprojection for a SAR image processor. A child beam is formed from two parent beams (A and B), and the child's phase centre lies at d_A and d_B along the track from those of parents A and B. For every range sample k of the child, each lane computes the range into each parent by the law of cosines, interpolates the parent beam at that range, rotates the result by the phase of the range difference and averages the two contributions (Hast and Johansson, *Fast Factorized Back-Projection in an FPGA*, sections 2.6 and 3.1). Range is computed for every sample, so there are no index tables.

The engine is a flat hard macro on ASAP7. The core runs on ``core_clk`` at 1.0 GHz, and the AHB-Lite register slave on ``fab_clk`` at 400 MHz. The chip carries two engines, each merging half of the swath. The pins, registers and transfer rules are given in :doc:`interface`.

Function
--------

For a child sample k of a beam whose angle to the track direction has cosine c, and a parent with offset d and window start S:

.. math::

   r = R_0 + k, \qquad
   r_p = \sqrt{r^2 + 2\,r\,(d\,c) + d^2}, \qquad
   n = \lfloor r_p \rfloor - S, \qquad
   f = r_p - \lfloor r_p \rfloor

The parent contribution is the window sample interpolated at n + f and rotated by the phase (r_p - r) times the phase scale, counter-clockwise. A sample whose n or n + 1 lies outside 0 to P - 1 contributes zero. The child sample is the mean of the two contributions.

Formats
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - raw bits
   * - complex sample
     - I and Q, two's complement 16-bit integers
     - 32
   * - ranges R0, r, r_p
     - unsigned 14.8, in samples
     - 22
   * - offsets d_A, d_B
     - two's complement, 14.8 magnitude
     - 23
   * - beam cosine
     - two's complement 2.16
     - 18
   * - d c
     - two's complement 14.8
     - 23
   * - d squared, radicand
     - unsigned 28.16
     - 44
   * - phase
     - unsigned, 2^-16 turn
     - 16
   * - phase scale
     - unsigned 8.16, turns per sample of range difference
     - 24
   * - window start S_A, S_B, index n
     - whole samples
     - 14

Arithmetic
----------

The reference model (``model/ffbp_model.py``) defines every operation on raw integers, and the RTL matches it bit for bit. Every narrowing rounds to nearest with ties to even, and saturates. The phase is taken modulo one turn, so it wraps. The steps are:

1. d c is the full product of the offset and the cosine, rounded by 16 bits to 14.8 and saturated to 23 bits. d squared is exact. Both are computed once for each descriptor (d c) or stage (d squared) in the descriptor sequencer.
2. The radicand r^2 + 2 r (d c) + d^2 is summed exactly in 2^-16 units. A negative sum gives zero and sets NEGATIVE_RADICAND. A sum of 2^44 or more saturates.
3. The square root computes q = floor(sqrt(4 x)), one bit more than the result, and returns (q + 1) / 2 rounded down, saturated to 22 bits. This is the root rounded to nearest, because an exact tie cannot occur: (m + 1/2)^2 is never a whole number of 2^-16 units.
4. The interpolator forms 256 s[n] + f (s[n+1] - s[n]) for I and Q and rounds it by 8 bits.
5. The phase is (r_p - r) times the scale, rounded by 8 bits, modulo 2^16.
6. The rotator folds the phase to the nearest quarter turn, q = (phase + 2000h) / 4000h modulo 4, and rotates the sample by q quarter turns exactly. The residual angle, within one eighth of a turn, is removed by 16 micro-rotations on values with 4 guard bits and an angle in 2^-20 turn. Micro-rotation i shifts by i bits and uses the constant atan(2^-i) in 2^-20 turn, rounded. The result is multiplied by 39797 (2^16 divided by the gain of 16 micro-rotations, rounded), rounded by 20 bits and saturated. In release 1.1 a saturation of the I or the Q part sets SATURATED (see Saturation flag).
7. The pair accumulator adds the two rotated contributions and rounds the sum by one bit.

Saturation flag
---------------

Release 1.1 adds STATUS.SATURATED (:doc:`interface`). The flag is raised by the gain stage of the rotator alone, because the interpolator's result lies between two samples and the pair accumulator halves its sum, so neither can leave the sample range.

The gain stage computes round(39797 x / 2^20), ties to even, from the last micro-rotation value x of each part (22 bits), so its result rises with x. Saturation is therefore decided on x itself, without the multiplier:

.. list-table::
   :header-rows: 1

   * - x
     - 39797 x / 2^20
     - rounded
     - saturates
   * - 863,361
     - 32,767.47
     - 32,767
     - no
   * - 863,362
     - 32,767.50
     - 32,768
     - yes
   * - -863,388
     - -32,768.49
     - -32,768
     - no
   * - -863,389
     - -32,768.53
     - -32,769
     - yes

So a part saturates when x >= 863,362 or x <= -863,389. No rounding tie falls on either boundary. A tie needs 39797 x to be an odd multiple of 2^19, and because 39797 is odd, x must then be an odd multiple of 2^19 (a magnitude of 524,288 or 1,572,864).

Each lane registers a saturation event in the cycle after a valid contribution leaves the last micro-rotation stage with either part past its constant, as it registers NEGATIVE_RADICAND and WINDOW_ERROR. A bubble or a held slot never raises it. The descriptor sequencer keeps a sticky flag beside DONE and the error flags, set while the stage runs when any lane's event is 1, and cleared by a core reset and at the start of a stage. The flag reaches STATUS bit 7 through its own two-flop synchronizer.

Stage check
-----------

At the rising edge of ENABLE the engine refuses the stage and sets CONFIG_ERROR unless, for each of d_A and d_B, R0 > |d| and d^2 <= 400 (R0 - |d|) (in samples), N and P are nonzero multiples of 8, and R0 + N is below 2^14 samples.

Within a beam the parent index falls behind the child index by at most d^2 / (2 (R0 - |d|)) samples, because r_p - r grows from at least R0 - |d| - R0 towards |d| c as r grows. The check bounds this drift to 200 samples. With the start allowance of 16 samples and one beat of 8, a lane needs at most 224 samples of each parent in its ring at once, which fits the 256-sample window. The range law also makes r_p non-decreasing in k when R0 >= |d|, so a lane never reads behind its oldest sample.

Lanes
-----

Descriptor i goes to lane i mod LANES. A lane holds the descriptor of the beam that it is issuing and one more, whose beam it starts as soon as the last sample of the one before has been issued, so beams follow each other with no gap. A started beam keeps its number in a four-entry FIFO until its last child sample leaves the lane, and with N = 8 the pipeline can hold four started beams. Each lane produces one child sample every two cycles. In even cycles it processes the parent A contribution of sample k, and in odd cycles the parent B contribution, on one shared pipeline:

.. list-table::
   :header-rows: 1

   * - stage group
     - work
     - cycles
   * - range generator
     - r = R0 + k, then r^2, 2 r (d c) and d^2 summed into the radicand
     - 4
   * - square root
     - two result bits a stage, then rounding
     - 12
   * - ring read
     - index n and bank addresses, then macro access and bank select
     - 2
   * - interpolator
     - s[n] + f (s[n+1] - s[n]) for I and Q
     - 3
   * - phase multiply
     - (r_p - r) times the scale, beside the ring read and interpolator
     - 3
   * - rotator
     - quadrant fold, 16 micro-rotations two a stage, gain compensation
     - 10
   * - pair accumulator
     - (A + B) / 2
     - 2

From issue to pair sum a sample takes about 36 cycles. The widest carry chains are the radicand sum and the square root's remainder (about 30 bits), and no stage holds more than one of them.

A lane holds all its pipeline registers for a cycle when the sample entering its read stage is not yet present in the ring, or when its output buffer has no room for the samples in flight. Both conditions are evaluated one stage early and registered. While the lane holds, the present condition is evaluated again on the sample that waits at the read stage itself, so the hold is released only by that sample's own data, whatever the stage behind it holds. The hold drives the enables of the lane's clock gates. Ring writes go on while a lane holds.

Ring buffer
-----------

Each lane has two ``fakeregfile_128x64`` macros (128 words of 64 bits, one read and one write port) behind the wrapper ``ring_ram``. A word holds two samples, sample 2w in bits 31:0 and sample 2w + 1 in bits 63:32. Bank E holds the even words and bank O the odd words. Each parent side has a window of 256 samples (128 words), and the macro address is {side, word[6:1]}, where word is the sample count divided by two, modulo 128. Samples n and n + 1 lie in one word or in two neighbouring words of different banks, so one read of each bank gives both, and a 4:1 choice of 32-bit halves follows the read.

The loader keeps two counts for each lane and side. The accepted count advances when a beat is captured at the pin, and the written count advances after the beat's second write. The lane keeps the beam base (the count at which its current parent window starts) and n_oldest (the index at its read stage, held at 0 until the beam's first read). The rules are:

- present: sample n is present when base + n + 1 < written, where base is that of the sample's own beam, carried with the beam from the issue stage. The check is made in the last square-root stage against a registered threshold, so that the registered hold stops the edge at which the macro would read. A sample whose pair n, n + 1 lies outside the window (n < 0 or n > P - 2) reads as zero and never waits, because in a beam's last group its data never arrives.
- admission: a beat for a lane and side is accepted only when accepted + 8 <= base + n_oldest + 256, with n_oldest limited to 0 to P. An index whose pair lies beyond the window (n > P - 2) counts as P, the start of the next beam's window, and one below it counts as 0, so a beat of the next beam never lands on that beam's unread first samples. No sample of the beat can land on a slot that is still needed, even when beats for one lane and side follow each other closely.
- tail release: when a beam's last child sample passes the read stage, the lane's windows of both sides move to base + P. The unread end of every parent window is then accepted and dropped whether or not another beam follows.

A read and a write of one macro address in the same cycle give undefined read data. The admission and present rules keep them apart. Assertions in the lane check that no read meets a write, that both samples of every read have been written, and that no sample at or beyond the read count plus 256 has been written or is being written on that side. The macro's read data holds while its read enable is low.

A lane whose first needed index at k = 0 lies outside 0 to 15 sets WINDOW_ERROR and continues, unless the ring cannot hold a sample that it needs (:doc:`interface`, Descriptor port). When every lane with a beam holds on a missing sample while the parent port refuses an offered beat of a group whose descriptors have all been taken, for 16 consecutive cycles with no ring write in flight, nothing can move again. The loader then aborts the stage and sets STALL_ERROR.

Flow control
------------

Parent write path. The parent pins are registered in a bank along the north edge (edge t). The beat then moves to the staging register of its lane (t + 1), and its four words are written two at a time, one in each bank (t + 2 and t + 3). The beat counts as present after the second write, within the four cycles that the specification allows from acceptance at the pin. ``par_ready`` is a register, set for a cycle only when the next beat in the order has ring space and its lane's staging register will be free. Two consecutive beats for one lane therefore take two cycles each.

Child output. ``chd_valid``, ``chd_data``, ``chd_beam`` and ``chd_last`` come from registers at the south edge. ``chd_ready`` from the pin is the load enable of those registers, and the arbiter chooses the next beat a cycle ahead, so the port moves a beat in every cycle that ``chd_ready`` is high, and never repeats or drops one. Each lane assembles four samples into a beat and has a two-beat buffer. The arbiter serves the lanes round-robin.

Throughput. LANES lanes deliver LANES / 2 child samples a cycle, which is LANES / 8 beats a cycle on a port that carries one. The parent demand depends on the window length, because a lane takes P samples of each parent for every N child samples. At full rate LANES lanes need LANES x P / (8 N) parent beats a cycle on a port that carries one, which is LANES / 8 at P = N and fills the port at P = 2N with four lanes. Where the demand exceeds one beat a cycle, the parent port sets the rate, at most 4 N / P child samples a cycle.

Clocks, resets and test
-----------------------

``core_clk`` drives everything but the AHB-Lite slave and its registers, which run on ``fab_clk``. The clocks are asynchronous.

.. list-table:: Crossings
   :header-rows: 1

   * - signal
     - direction
     - scheme
   * - CTRL.ENABLE, CTRL.FLUSH
     - fab to core
     - two-flop synchronizer on ENABLE and on a flush request, which a CTRL write sets to FLUSH and not ENABLE. A write of both bits at once then never shows the core a FLUSH without ENABLE when the two synchronizers resolve a cycle apart.
   * - stage registers R0 to SCALE
     - fab to core
     - held data, copied at the synchronized rising edge of ENABLE; writes are refused while ENABLE is 1
   * - STATUS bits 0 to 6, bit 7 from release 1.1, and bit 9 from release 2.2
     - core to fab
     - two-flop synchronizer on each level
   * - BEAMS_DONE
     - core to fab
     - Gray-coded count, two-flop synchronizer on each bit

Both resets are synchronous, active low and registered at the pin. The AHB address-phase registers are reset by the pin itself and the rest of the register domain by the pin register, so an address phase at the first ``fab_clk`` edge that samples the pin high is taken, and one at an edge that samples it low is not. The core domain distributes its reset through a short pipelined tree, and ``par_ready`` and ``dsc_ready`` stay low until the last stage of the tree has released. Only control registers are reset. A core reset ends the stage, and the engine starts again only at the next rising edge of ENABLE. A register reset returns the registers to their defaults, and the falling ENABLE aborts the stage.

Clock gates are the kit's integrated clock gates behind the wrapper ``clock_gate``, with the test enable on ``scan_en``. Each lane unit has its own gate, enabled by the lane's registered hold.

Scan is full. Flip-flops are replaced by the kit's scan flip-flops after the floorplan and stitched by location after global placement into eight chains. Chain 0 holds the ``fab_clk`` registers and chains 1 to 7 the ``core_clk`` registers, so no chain mixes clocks, and no chain ends on the first stage of a synchronizer. In ``shift`` mode both clocks run at 10 ns with ``scan_en`` high.

Floorplan
---------

The outline is a rectangle 1.6 times as wide as high, and it does not grow. The die is what the chip places (the abstract's SIZE), so the ratio holds for the die. The first synthesis counted 70,895 cells with four lanes and 54,438 with three, so LANES is 3, the count nearest the planned 52,000.

At RTL freeze (run route-2 in runs/) the outline came from 54% starting utilization: with 8,327.5 um^2 of synthesized cells and 6 x 8.36 x 33.6 = 1,685.4 um^2 of macros, the core was (8,327.5 + 1,685.4) / 0.54 = 18,542 um^2, 172.152 x 107.73 um once snapped to whole rows, and the die, 1.35 um larger on each side, 174.852 x 110.43 um = 19,309 um^2. That die is 1.583:1, because the ratio had been applied to the core. The specification's limits keep 19,309 um^2 as the most the die may take.

The die is now derived once, here, and fixed in the flow's settings:

- Its height is the tallest whole number of rows (0.27 um) for which a die 1.6 times as wide stays within 19,309 um^2: 1.6 h^2 <= 19,309 gives h <= 109.855 um, so 406 rows, h = 109.62 um.
- Its width is 1.6 x 109.62 = 175.392 um, exactly 3,248 sites of 0.054 um, so the die is 1.6:1 exactly, 175.392 x 109.62 um = 19,226.5 um^2.
- The core is the die less a margin of 1.35 um (25 sites, 5 rows) on each side: 172.692 x 106.92 um = 18,464.2 um^2, 3,198 sites by 396 rows. It starts at 54.2% utilization with the cell area frozen at RTL freeze, and at 54.5% with the 8,372.1 um^2 that synthesis gives for the RTL of befddad (run route-5).

The floorplan script checks that the die and core are whole sites and rows and that the die is 1.6:1 to within one site, and the floorplan check holds the DEF's die to 1.6:1 within one site or one row. Pins, straps, macro stacks, slices, scan bands and the clock trunk are placed from the core and die that the database gives, not from coordinates.

- A band about 6 um deep along the north edge holds the parent pin registers (256 data bits and valid) and the ``par_ready`` logic, under the 258 north pins, which are spread over the width of the lanes. The north input has 320 ps for buffer, wire and setup, so these registers sit at their pins.
- Lane l occupies a column of (172.692 - 16.2) / 3 = 52.164 um, beside a west strip of 16.2 um. Its two macros stand in a stack on the column's west side below the north band: bank E on top, mirrored (MY) so that its pins face east, and bank O below it, turned (R180) so that its pins also face east. The stack is 2 x 33.6 = 67.2 um tall. The macros' read data pins lie at the ends of their pin edges that meet in the middle of the stack, and their write data and address pins within 19 um of that line, so all the lane's ring traffic gathers at the middle of the stack, where the bank select and the interpolator sit.
- The slice region lies east of the stack, from the stack's halo to the column's east edge. Beside the stack, top to bottom, it holds the range generator, the staging register of bank E beside its write data pins, the ring read registers centred on the middle of the stack, the interpolator and the staging register of bank O. The square root, which does not fit beside the stack as well, and the rotator (phase multiply, rotation and pair accumulator) follow below the stack in the same column.
- A strip about 16 um wide along the west edge holds the AHB-Lite registers, the crossings, the descriptor sequencer and the reset and scan control, under the west pins.
- A band along the south edge holds the output packer and the child pin registers.

Slice placement
~~~~~~~~~~~~~~~

``flow/slices.tcl`` runs after the scan swap and before global placement. For each lane it takes the registers of the range generator (``u_range``), the square root (``u_sqrt``), the interpolator (``u_interp``), the rotator (``u_rotator``), the ring read (the lane's ``rd_`` registers) and the lane's staging words in the parent loader, which it splits by the macro whose write data each word feeds. Each register vector becomes a column with bit 0 in the top row and bit i i rows down; the columns of a unit are ordered by pipeline depth, counted from the slice registers in each vector's fan-in, and spaced so that the flops fill 55% of the sites (``slices(density)``); a vector of more than 32 bits (``slices(max_rows)``) is cut into columns of at most 32. The units are laid east of the stack in the order above, and below the stack where they do not fit beside it. Each register goes to the nearest free site, and the script fails if more than 5% find none. It writes every register's site to ``slice_sites.txt`` in the build folder, and the clock tree stage sets those registers FIRM, so that tree and repair cells fit around them.

``scripts/slice_report.py`` measures a placed or routed DEF against that file: a register counts as placed if it lies within two rows (0.54 um) of its site, by the larger of its x and y distance, and at least 95% must. ``make place`` runs it on the placed design and ``make signoff`` on the routed one. In run route-5 the script placed all 5,766 registers at their sites (33 rows beside the stack for each unit there, 33 rows for the square root and 56 for the rotator below it), and in the routed database 5,706 (99.0%) lay within two rows: 1,907 of 1,922 in lane 0 (99.2%), 1,900 in lane 1 (98.9%) and 1,899 in lane 2 (98.8%), with a median shift of one site (0.054 um). The lowest unit is the range generator of lane 1, at 95.8%. runs/slices-route-5.txt holds the routed report.

Power grid
----------

Rails run on M1 and M2 along the rows. Straps run on M5, M6 and M7 over the core and over the macros, whose supply pins are on M4, and on M8 and M9 over the whole core. M8 and M9 carry power only, and the block's supply pins are its M9 straps.

Signal wires run on M2 to M7; clock nets on M4 to M7, the ``core_clk`` trunk on M5 and M6. M1 holds the cells' pins and, with M2, the rails: a signal reaches M1 only through the via onto a cell pin, and no signal wire runs on M1. The floorplan check holds every net of the routed DEF to this, counting the layers of its wire segments apart from its vias. Static IR drop is at most 3% of each rail, counting 2 mW for each macro (an estimate, since the macro views are abstract).

Clock
-----

``core_clk`` enters on the west edge and is carried to the centre of the lane area on a trunk on M5 and M6, then balanced to the registers. The macros' clock pins, at the outer ends of each stack, are tapped about 50 ps ahead of the lane registers, because the macros need 50 ps of hold on their inputs and their read data has several hundred picoseconds of slack. ``fab_clk`` has its own small tree in the west strip.

Timing budgets
--------------

.. list-table:: Budgets at SS, 0.63 V, 100 C
   :header-rows: 1

   * - path
     - budget
   * - north input to pin register
     - 1000 - 650 - 30 = 320 ps for buffer, wire and setup
   * - north pin register to staging register
     - one cycle, up to about 160 um of wire
   * - north pin register to staging register, four-lane derivative
     - one cycle, up to about 230 um of wire
   * - macro read to register
     - 218 ps access (typical view, 10% derate) plus the 4:1 select
   * - south register to output
     - 1000 - 450 - 30 = 520 ps from clock to pin
   * - ``chd_ready`` to the output registers' load enable
     - 1000 - 450 - 30 = 520 ps
   * - west core inputs and outputs
     - 1000 - 500 - 30 = 470 ps
   * - AHB-Lite inputs and outputs
     - 2500 - 1000 - 75 = 1425 ps
   * - square root and rotator stages
     - one 30-bit carry chain and a select each

SLVT cells are at most 32% of all cells, and LVT is free. Port registers are placed at their pins.

Derivative: four lanes
----------------------

The four-lane derivative is release 1.1's function (release 1.0 with ECO 1, which adds STATUS bit 7 SATURATED) built at LANES = 4, with eight ``fakeregfile_128x64`` macros, on an outline of its own. Its top module is still ``ffbp_engine``. The ports, clocks, modes, constraints (``constraints/*.sdc``, unchanged) and port budgets are those of release 1.0, and so is every target of this specification except the die area, which the derivative takes from its own synthesis by the same 54% rule. At the pins and registers only INFO.LANES tells it apart from release 1.1 (:doc:`interface`).

Configuration
~~~~~~~~~~~~~

``make four-lanes-src`` writes the derivative's sources to ``build/four_lanes/src``. It copies the locked RTL, testbench, model and case generator, applies ECO 1's patches from ``eco/``, and then applies ``four_lanes/rtl.patch`` and ``four_lanes/cases.patch``. The RTL patch sets the top's default LANES to 4, because the sign-off bench instantiates the top without parameters. The case patch holds the case data at four lanes as the patched generator writes it (``make four-lanes-cases-patch``), and ``make four-lanes-cases-check`` compares the two.

The flow is the same Makefile and scripts, run in ``build/four_lanes`` with ``flow/four_lanes.tcl`` read on top of ``flow/settings.tcl``. Every target of the flow has a counterpart named ``four-lanes-<target>``, for example ``make four-lanes-place`` and ``make four-lanes-views``. The derivative's settings hold its outline and turn on setup repair at placement (``place(setup_repair)`` 1 with a margin of 10 ps), which is off for release 1.x.

Sign-off is configured by ``signoff/ffbp_engine_four_lanes.toml`` (level ``ffbp_engine_four_lanes``). It includes the locked limits ``signoff/ffbp_engine_four_lanes.limits.toml``, which are release 1.0's limits, cells at 104,000 among them, with the bench required to run at exactly four lanes (``bench_lanes``). They hold no die area yet. The die derived below is added to them as a goal, and it does not grow.

Outline
~~~~~~~

The outline was derived once, by the floorplan stage with a die width of 0, from the synthesis of the derivative's sources with release 1.0's synthesis settings (run four-lanes-synth). That netlist has 74,281 cells, 14,393 of them registers, with 10,848.2 um^2 of standard cells by LEF area, against 8,372.1 um^2 for release 1.0 at freeze, and 8 x 8.36 x 33.6 = 2,247.2 um^2 of macros. SLVT cells are 10.6% of its standard cells. The derivation is that of release 1.0's first outline (Floorplan), except that the ratio of 1.6 applies to the die:

- The core needs (10,848.2 + 2,247.2) / 0.54 = 24,250.7 um^2.
- A die 1.6 times as wide as high whose core, 1.35 um smaller on each side, has that area takes 25,122.3 um^2. Its height is rounded down to whole rows of 0.27 um, 464 rows or 125.28 um, and its width is 1.6 x 125.28 = 200.448 um, exactly 3,712 sites of 0.054 um.
- The die is then 200.448 x 125.280 um = 25,112.1 um^2, exactly 1.6:1, and the core is 197.748 x 122.580 um (3,662 sites by 454 rows), which starts at 54.0% utilization.

The outline is fixed in ``flow/four_lanes.tcl``, and the floorplan script and check hold it to whole sites and rows and to 1.6:1 as for release 1.x. The die is 31% larger than release 1.x's die of 175.392 x 109.62 um.

Floorplan
~~~~~~~~~

The floorplan is release 1.0's at four columns, placed by the same scripts from the core and die:

- Four lane columns of (197.748 - 16.2) / 4 = 45.387 um lie beside the 16.2 um west strip. Each lane's stack stands on its column's west side below the 6 um north band, bank E over bank O as in release 1.0.
- The slice region beside a stack runs from the stack's halo to the column's east edge, about 32 um against about 39 um at three lanes, so more of each lane's slices are placed below the stack.
- The 258 north pins are spread from the lanes' west edge to 2 um short of the core's east edge, 179.5 um, at a step of 0.696 um.
- The ``core_clk`` trunk runs to the centre of the lane area, as in release 1.0.
- The power grid has the same layers and pitch over the eight macros, and the IR drop analysis counts 2 mW for each of them.
- Scan is stitched into eight chains, chain 0 on ``fab_clk`` and chains 1 to 7 on ``core_clk``.
- The slices beside each stack are those of release 1.0, in the same order, except that the staging words stand in columns of 64 rows and the range generator's in columns of 48 rows at a flop density of 0.4, and full adders keep a site free on each side in placement (run four-lanes-route-2). The 256-bit parent sample is dealt to all four lanes, so each inner stack is crossed by that many wires on M6, the only horizontal layer over a macro; taller staging columns spread them over 35 um of the stack's height, and the range generator's band leaves room for its adders. With them, and the macros' clock below, the global route that detailed routing starts from leaves 13 gcell edges over capacity, each by one track and all on M6 over the stacks (51 before); the route stage stops the derivative at more than 13. In release 2.1 the spare cells came with 16 such edges, and the route after the repair on the global routes runs without slack weighting, so that the nets crossing a stack can leave its full M6 rows; it leaves none (run four-lanes-spares).
- The macros' clock pins are tapped from the tap net through a root buffer of their own at the middle of the stacks and a ``BUFx6f`` at each macro, not from the register tree's root as in release 1.0, so that the top macro of each stack leads the registers by as much as the bottom one (run four-lanes-route-2).

Placement with ideal clocks missed setup at SS by 79.8 ps without repair (run four-lanes-place). The failing paths are chains of full adders in regular-Vt cells, as synthesis left them, in lane 0's range generator and lane 3's rotator. Setup repair at placement closes them, and the derivative's settings turn it on for that reason.

.. list-table:: Layout of the four-lane derivative
   :header-rows: 1

   * - figure
     - result
     - run
   * - setup at SS, ideal clocks, placed without repair
     - -79.8 ps
     - four-lanes-place
   * - setup at SS, ideal clocks, placed with setup repair
     - +16.1 ps
     - four-lanes-place
   * - slice registers within two rows of their sites, placed
     - 99.0% of 7,688 (lanes 0 to 3: 99.0%, 99.0%, 99.5%, 98.5%)
     - four-lanes-place
   * - gcell edges over capacity, first global route and the route that detailed routing starts from
     - 33, 0 (release 2.0: 38, 13)
     - four-lanes-spares
   * - setup at SS, routed
     - +27.2 ps
     - four-lanes-spares
   * - hold at FF, routed, func and shift
     - +13.4 ps, +13.4 ps
     - four-lanes-spares
   * - cells, cell area, utilization, routed
     - 82,292 and 1,694 spare, 12,285.5 and 218.8 um^2, 61.4%
     - four-lanes-spares
   * - ``core_clk`` insertion at SS
     - 300.1 ps
     - four-lanes-spares
   * - router markers
     - 0
     - four-lanes-spares
   * - scan chain lengths, spare flops included
     - 217 in chain 0, 2,060 in each of chains 1 to 6, 2,058 in chain 7
     - four-lanes-spares
   * - faults in the view report
     - 0
     - four-lanes-spares
   * - sign-off setup at SS (func, shift) and hold (worst, FF)
     - +39.3 ps, +6.34 ns, +13.8 ps
     - four-lanes-spares
   * - sign-off static IR drop (VDD, VSS), 2 mW a macro
     - 1.40%, 1.53%
     - four-lanes-spares

The routed figures above the sign-off rows are those of the flow's own final reports.

North hop
~~~~~~~~~

The north pins spread over a wider edge at four lanes, so the hop from a pin register to the staging register of a far lane is longer. The budget table gives it one cycle for up to about 230 um of wire. The longest hop in the routed database runs from the pin register ``u_loader.pin_data[253]`` (x 191.1 um, y 109.9 um) to lane 0's staging register ``u_loader.stage_data[0][253]`` (x 32.1 um, y 52.4 um).

.. list-table:: North paths at SS in func mode, routed (run four-lanes-spares, the flow's extracted wires, one corner loaded)
   :header-rows: 1

   * - path
     - length
     - slack
   * - ``par_data`` to pin register, worst
     -
     - +43.5 ps
   * - pin register to staging register, worst
     -
     - +404.0 ps
   * - ``u_loader.pin_data[253]`` to ``u_loader.stage_data[0][253]``, longest
     - 216.5 um (Manhattan)
     - +404.0 ps

Throughput
~~~~~~~~~~

Four lanes deliver two child samples a cycle, half a beat a cycle on the child port. The parent demand, 4 P / (8 N) beats a cycle (Flow control), depends on the stage. The workload case at four lanes has N = 256 and P = 272 (its ``stage.hex``), so it needs 4 x 272 / 2048 = 0.53 parent beats a cycle, and a stage with P = 2N would fill the parent port. In the sign-off bench's run ``test=workload`` at four lanes the engine delivered 1,998 child samples per 1000 cycles, which is 499.5 a lane against the goal of 490 (``child_per_lane_kcycle``, with ``bench_lanes`` at 4).

Spare cells
~~~~~~~~~~~

From release 2.1 the derivative's base holds spare cells, so that a later functional change can be made in the metal layers alone. Releases 1.0 and 1.1 hold none, and their layouts are unchanged.

Three kinds of change are expected once the base is fixed, and the spare mix is chosen for them:

- a new or changed status condition built from signals that already exist: up to four ``core_clk`` flops and about 40 gates in a lane or the sequencer, two ``fab_clk`` flops as a synchronizer, and a gate into the read data of the register slave;
- a changed condition or limit in a lane or the sequencer: a comparator term or an extra AND or OR term, two to six gates near the registers concerned;
- a changed register default or constant: the swap of a tie or of one gate.

A change that needs wide constant compares in every lane, as ECO 1's saturation flag did (209 cells at three lanes), or a change of the datapath arithmetic needs a new base.

Spares come in groups of 14 cells, all of the L flavour, because a metal-only change cannot resize them and their leakage is negligible. Each instance is named ``spare_<group>_<kind>_<n>``.

.. list-table:: Spare group
   :header-rows: 1

   * - kind
     - cell
     - per group
     - inputs held by
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - tie-low (D)
   * - ``nand2``, ``inv``, ``xor2``, ``buf``
     - ``NAND2x1``, ``INVx1``, ``XOR2x1``, ``BUFx4f``
     - 2, 2, 1, 1
     - tie-low
   * - ``nor2``, ``aoi22``, ``oai21``
     - ``NOR2x1``, ``AOI22x1``, ``OAI21x1``
     - 2, 1, 1
     - tie-high
   * - ``tielo``, ``tiehi``
     - ``TIELOx1``, ``TIEHIx1``
     - 1, 1
     -

The two ties of a group hold eleven inputs each and connect to nothing else. Spare outputs are open. A spare flop is a sink of its clock's tree and a link of its domain's scan chain, with its SE on ``scan_en``, so a change that takes it adds no clock sink and no chain link.

The spares stage (``flow/spares.tcl``) runs after global placement and before the scan chains are stitched. It sets out groups on a 14 um lattice over the core, leaves out the points that fall on a stack or its halo, and puts each cell of a group on the nearest free legal site in two rows around its point, clear of fixed cells, slice sites and the macros' halos. In a slice band a flop is wider than the gaps between slice columns and takes the nearest row above or below with room. The four lattice groups nearest the register slave's registers have ``fab_clk`` flops, and all others ``core_clk`` flops. Where the lattice leaves a register more than 13 um from a spare flop of its clock (beside the stacks, and between the ``fab_clk`` groups of the west strip), a group is added at that register. Every spare is set FIRM as it is placed, so that the legalizations after the clock tree, the hold repair and the repair on the global routes never move or flip it, and the stage writes the record ``spares.txt`` of each spare's master, origin, orientation, group, region and clock. Spare gates, ties and tie nets are ``dont_touch``, so no repair sizes, removes or uses them. Spare flops are not, because the tree builder must connect them.

The spare report (``scripts/spare_report.py``) runs on the placed DEF in CI (``make four-lanes-ci-flow``) and on the routed DEF in ``make signoff``. It counts groups and cells by region, kind and clock, and it fails unless every spare matches its record in master, origin and orientation, every spare input is on a tie of its own group, every spare flop is on the clock of its record and on a scan chain of that clock, no spare output drives a functional net, and every register of the design lies within 15 um of a spare flop of its own clock. The project's cell figures count spares apart from the design's cells (``spare_cells`` in the stage summaries).

.. list-table:: Spares as built (run four-lanes-spares)
   :header-rows: 1

   * - region
     - groups
     - ``core_clk`` / ``fab_clk``
     - cells
     - area (um^2)
   * - lane 0 to lane 3 (east of and below each stack)
     - 23, 27, 24, 19
     - all ``core_clk``
     - 1,302
     - 168.1
   * - south band (bottom 16.2 um, beside the packer)
     - 13
     - 13 / 0
     - 182
     - 23.5
   * - west strip (register slave and sequencer)
     - 15
     - 11 / 4
     - 210
     - 27.1
   * - all
     - 121
     - 117 / 4
     - 1,694
     - 218.8

The spares take 1.8% of the design's cell area and raise the utilization at global placement from 59.0% to 59.9% of the core. A change made with spares must keep every taken spare's master and place and the clock tree, and route only its own nets. The register slack table of the run record (``make four-lanes-register-slack``) bounds the gates and wire that a change can add in front of the control and status registers.

ECO 2: child held and revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 is release 2.1 (commit b716870) with STATUS.CHILD_HELD and INFO.REVISION (:doc:`interface`), made on release 2.1's final layout with its spare cells and in the metal layers M1 to M4 and their vias alone. Nothing else in the design changes, and the outline, pins, clock tree and constraints are release 2.1's.

The output packer registers ``held`` every ``core_clk`` cycle as "some lane's ``room`` is low", from the lanes' buffer counts in the south band, so no input pin feeds the new logic. The descriptor sequencer keeps the sticky flag ``child_held`` beside the other flags, set when ``held`` is 1 and cleared by the same core reset and stage start term. The register slave has a ninth status synchronizer and puts the flag on bit 9 of STATUS, and INFO gets the constant REVISION = 1 in bits 7:4. That is four flip-flops (two on ``core_clk``, two on ``fab_clk``) and a handful of gates, one long ``core_clk`` hop from the south band to the west strip, and no new port.

The RTL, model, case and testbench change is a set of patches in ``eco/eco2``, applied after the derivative's patches to a copy in ``build/eco2/src``, so releases 1.0, 1.1 and 2.1 build as before. The change reaches the layout in five steps (``make eco2-views``):

#. ``scripts/eco2_terms.py`` finds the nets of release 2.1's final netlist that already compute the change's input terms: each lane's ``room``, or failing that its two buffer count bits, the sequencer's clear term (core reset or stage start), and the two read selects of STATUS and INFO. A net is a candidate when its simulated value over 512 random register states equals the term or its complement, and it is taken when an exhaustive evaluation over its whole cone, which may reach only the term's registers, agrees, its driver lies within 15 um of the term's registers, and its wires reach no layer above M4, so that it can be routed again without a frozen mask. The read data leaves through the output buffers of ``ahb_hrdata[4]`` and ``ahb_hrdata[9]``, whose outputs the change takes over. The script writes the change as a module over these terms.
#. Synthesis maps that module onto the spare kinds alone (NAND2x1, NOR2x1, INVx1, AOI22x1, OAI21x1, XOR2x1 and BUFx4f of the L flavour, with DFFHQNx1 standing in for the spare scan flop), keeping each register's polarity.
#. ``scripts/eco2_map.py`` gives each mapped cell a free spare of its master and, for a flop, of its register's clock from the spare record. Cells are taken in order of their logic distance from the existing nets (breadth first through the change, flops included, ties by name), and each takes the nearest free spare to the centre of the pins already placed on the nets that it connects. A net that then runs more than 40 um from its driver gets the free BUFx4f nearest its driver, and so does each of the two outputs, because every port of the block has a buffer between its pin and any logic. A taken flop keeps its clock, its scan enable and its scan link, which also carries its output to the change, so the change adds no clock sink and no chain link.
#. ``flow/eco2.tcl`` reads release 2.1's final database, moves the taken spares' inputs from their ties onto the change's nets, sets them ``dont_touch`` and checks that no cell was added, removed, resized or moved. It then times every new path on the frozen database, setup at SS and hold at FF with placement estimates on the changed nets, and stops if a path is under 100 ps of setup or 15 ps of hold, since such a path needs delay from spare cells (an inverter pair or a buffer) before the change is routed. No repair runs.
#. The changed nets are routed on M2 to M4, with cell pins reached on M1, in a session of their own (``flow/eco2_route.tcl``) that reads every other net as special wiring, which the router leaves as it is. ``scripts/eco2_route_def.py`` writes that input and splices the new wires into release 2.1's DEF, and ``flow/eco2_load.tcl`` reads the result, sets the spares FIRM and their gates ``dont_touch`` again and checks placement and grid. The finish stage, GDS and views follow on this database in ``build/eco2/flow``.

Sign-off's frozen check holds the result to release 2.1's final DEF: base layers, ports, pins, pin order, outline and clock tree unchanged with no exception, and M5 to M9 with the vias V4 to V8 unchanged. Its goals allow no cell added, removed, resized or moved, and at most 50 nets rerouted. That ceiling was set from the change as first mapped, with 41 changed nets and an allowance of 9, before the first sign-off run. That run found the two outputs driving their ports from logic, and the buffers that the mapping then gave them add two nets, which the ceiling still holds:

.. list-table:: Nets of ECO 2
   :header-rows: 1

   * - nets
     - count
   * - new nets between taken spares, the two old output buffers and the two new ones
     - 17
   * - existing nets that gain a spare input (seven buffer count or room nets, the clear term, two read selects)
     - 10
   * - port nets ``ahb_hrdata[4]`` and ``ahb_hrdata[9]``, now driven by a spare buffer
     - 2
   * - scan links of the four taken flops, which gain a functional load
     - 4
   * - tie nets that lose a pin
     - 10
   * - changed nets
     - 43
   * - allowance for neighbours, which the router holds and so should not move
     - 7
   * - ceiling
     - 50

ECO 3: group queue, stall count and ENABLE at release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.3 is release 2.2 (commit 9da1081) with three mends of its logic, made on release 2.2's final layout with its spare cells and in the metal layers M1 to M4 and their vias alone. The outline, pins, clock tree, constraints and INFO are release 2.2's.

#. ``dsc_ready`` is low in the cycle of a ``group_push``. A descriptor that closes a group reaches the group count two edges after its transfer, and a last group of one beam can follow the group before it by three cycles, so without this term its push could meet a full group queue and overwrite the waiting group.
#. The stall count advances only while the beat order holds the beat at the parent pin (``queue_valid[0]``). A refused beat that the order does not hold yet belongs to a group whose descriptors are still to come, and the next descriptor can free it. No beat is accepted while the count runs, so a beat that the order holds stays held until the stall.
#. ``enable_previous`` is set while the pin register of the core reset shows reset, and in the reset tree's last two cycles a low ENABLE clears it. A rise written just after the release then starts a stage once the tree has let go, and ENABLE held at 1 through the reset still does not restart the engine.

Each mend gates the next value of existing registers with terms that the design already computes: ``dsc_ready`` with ``group_push``, the four stall count bits with the two queue count bits, and ``enable_previous`` with the pin register, the sequencer's reset leaf, the synchronized ENABLE and itself. The RTL, case and testbench change is a set of patches in ``eco/eco3``, applied after ECO 2's to a copy in ``build/eco3/src``. The change reaches the layout as ECO 2's does (``make eco3-views``), with these differences:

#. ``scripts/eco3_terms.py`` finds the terms on release 2.2's final netlist by the rules of ``scripts/eco2_terms.py``, except that a term's driver may lie up to 40 um from its register, because ``group_push`` reaches M6 on its way to the loader and its one copy on M4 or below is an inverter 38 um away. It also names the next-value net of each gated register, which must reach no layer above M4, and the register's D pin, which the change takes over.
#. Synthesis maps the change onto 15 spare gates: seven INVx1, five NAND2x1, one NOR2x1 and two OAI21x1 of the L flavour.
#. ``scripts/eco2_map.py --at-register`` puts a gate that drives a taken-over D pin at that register, since its other input is the old next value, whose path already ends there. The side inputs come from registers with time to spare. A frozen net whose new branch then runs more than 20 um from its driver gets a spare BUFx4f at the driver, because that driver was sized for the net's old loads. ``group_push`` is the one such net.
#. ``flow/eco2.tcl`` moves the D pins that the boundary names, and nothing else outside the spares, and times the six gated registers before routing against margins of 60 ps of setup and 15 ps of hold. The setup margin covers the difference between placement estimates and routed wires on ECO 2's new paths (13.3 ps at most) and between the flow's worst slack and sign-off's on release 2.2 (5.9 ps), with room for the wires that an estimate cannot see.

Sign-off's frozen check holds the result to release 2.2's final DEF with the same table as ECO 2. Its goals allow no cell added, removed, resized or moved, and at most 42 nets rerouted. That ceiling was set from the change as first mapped, with 35 changed nets and the allowance of 7 that ECO 2 kept. The buffer that the slew check of the first layout called for on ``group_push`` adds two nets, which the ceiling still holds:

.. list-table:: Nets of ECO 3
   :header-rows: 1

   * - nets
     - count
   * - new nets between taken spares, with the six taken-over D pins and the buffered ``group_push``
     - 16
   * - existing nets that gain a spare input (seven terms, the six old next values)
     - 13
   * - tie nets that lose a pin
     - 8
   * - changed nets
     - 37
   * - allowance for neighbours
     - 5
   * - ceiling
     - 42
