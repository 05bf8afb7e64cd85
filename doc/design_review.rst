Design review
=============

The plan was reviewed before design work by working concrete cases through it: pin and area counts against the floorplan, timing budgets across the boundaries, the clock and power plans, and the design's own hazards. Each row gives the failing case that was shown, its severity, the fix now in :doc:`spec`, and the bench run or flow step that covers it. Bench runs are named by their plusargs. Rows R10 to R14 come from a second reading of the plan after the RTL freeze. Each case was run on the design as it stood, and those that the RTL already handled are marked so. The flush that R12 added was then reviewed in the same way, which gave R15.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - With ``chd_ready`` registered before use, a beat on the pins at edge e with ready high is still on the pins at e + 1 and is taken twice, and moving on early loses it when ready was low. The only safe pattern is one beat in two cycles, which is exactly the demand at LANES = 4 and too little at 5.
     - serious
     - ``chd_ready`` from the pin is the load enable of the south output registers (520 ps budget), and the arbiter picks the next beat a cycle ahead.
     - ``test=backpressure`` (random ``chd_ready``, each beat once and in range order), ``test=workload`` (throughput with ``chd_ready`` high)
   * - R2
     - R0 = P0 = 1024, d_A = -200, d_B = +200, cosine 0.8: the parent indices at k = 0 are -152 and 166, a constant gap of 318. At k = 90 the lane needs B beat 32, which waits behind A beat 32, which waits until k = 161, and the engine hangs. Cosines of +1 and -1 in one group do the same between lanes.
     - serious
     - Each descriptor gives the window starts S_A and S_B, with the first needed sample within 16 samples of the start. The stage check requires R0 > abs(d) and d^2 <= 400 (R0 - abs(d)), which bounds the drift to 200 samples. A first need outside the allowance flags WINDOW_ERROR, and a deadlocked stage is aborted with STALL_ERROR.
     - ``test=drift`` (largest legal d at a small R0, cosines of +1, 0 and -1 in one group), ``test=errors`` (refused stage, bad window start, stall abort)
   * - R3
     - 39 um lane columns leave 22.3 x 33.6 = 749 um^2 between side-by-side macros, against about 1,270 flip-flops (463 um^2 as scan flops) and 470 um^2 of logic for the staging register, range generator, square root, ring read and interpolator: over 100% before buffers at 54% starting utilization.
     - serious
     - The macros of a lane stand in a stack on the column's west side, E mirrored above O turned, both with pins facing east. The slice region east of the stack is about 31 x 67 um, with bit position down the rows and stage across.
     - slice placement report on the placed and routed database, with each lane's slice region utilization
   * - R4
     - base 0, count 256, n_oldest 1: the rule count < base + n_oldest + 256 admits the beat, and samples 256 to 263 overwrite slots 0 to 7 while samples 5 to 7 are still needed. The rings run full in normal operation.
     - serious
     - A beat is accepted only when count + 8 <= base + n_oldest + 256.
     - ``test=workload`` and ``test=partial`` (parent port always valid, rings full, bit-exact), the lane's assertion that no read meets a write
   * - R5
     - LANES = 4, six descriptors, N = 512, P = 1024, n = k: lanes 2 and 3 have no beam in the last group, so their A beat 95 of group 0 is never accepted and every later beat waits behind it. With a full last group the stage ends with 264 beats unaccepted, which the next stage would take as its own.
     - serious
     - When a beam's last child sample passes the read stage, the lane's windows move to base + P, so the rest of each parent window is accepted and dropped.
     - ``test=partial`` (last groups of one and LANES - 1 lanes, P well above the span read, every offered beat accepted and the stage ends)
   * - R6
     - With a reset tree in the register domain, fab_rst_n sampled high at e0 and the first address phase in the next cycle: one more reset stage still holds the slave at e1, and a write of CTRL.ENABLE completes OKAY with no effect.
     - serious
     - The register domain uses the pin-registered reset directly, and its address phase the pin itself (R14). The core domain keeps its tree, and ``par_ready`` and ``dsc_ready`` stay low until its last stage has released.
     - ``test=core_reset`` and ``test=fab_reset`` (each reset alone in mid-traffic, then a transfer on every port in the first cycle after it ends)
   * - R7
     - A present check at the read stage is registered after the macro has already taken the address, so a beat counted a cycle later leaves a stale word that the interpolator takes on release.
     - minor
     - The check is made in the last square-root stage against a registered threshold, so the hold stops the edge at which the macro reads.
     - ``test=starved`` (lanes wait on each sample, bit-exact), the lane's assertion
   * - R8
     - ``cells = 104000`` in the sign-off limits lets a netlist of up to 156,000 cells pass the size check.
     - not adopted
     - The value is a ceiling, twice the planned 52,000, because synthesis settings alone move the count by half. Release 1.x took the LANES nearest 52,000 at the first synthesis (three lanes, six macros). The configuration that goes into the chip has eight macros and so four lanes, and it misses the planned size: 82,795 routed cells without its spare cells, 59% over. The README reports each configuration's count against 52,000 and lists the miss.
     - cell count of each synthesis in runs/, and the README's size row
   * - R9
     - LANES = 3, 64 beams: the last group is beam 63 alone on lane 0, with its A and B beats two cycles apart. Beat A43 is admitted at its limit and counted only after its second write at e + 3, so the check for A44 at e + 2 still sees the old count, admits it, and A44 overwrites samples 96 to 103 while the lane reads 101 to 103.
     - serious
     - The loader keeps an accepted count, advanced at pin capture, for admission, and the written count, advanced after the second write, for presence.
     - ``test=partial`` (partial last groups of one and two lanes with full rings, bit-exact), the lane's assertion
   * - R10
     - P = N = 1024, base 0, start offset 15, no drift, a fast parent stream: at k = 1017 the read index is 1032, so the rule admits a beat up to 1288, whose samples 256 to 263 of the next beam land on that beam's unread samples 0 to 7.
     - serious
     - n_oldest is limited to 0 to P in the admission rule, so an index beyond the window counts as the next beam's base. A sample pair outside the window reads as zero and does not wait. The RTL already did both, and the rule is now in :doc:`spec`.
     - ``test=ring_edge`` (bit-exact), the lane's assertion that nothing at or beyond the read count plus 256 is in the ring, shown to fire on a planted fault (``make check-assertion-bad``)
   * - R11
     - A receiver that raises ``chd_ready`` only after it sees ``chd_valid``: with ``chd_ready`` as the only load enable of the output registers, ``chd_valid`` never rises, the lanes fill and the parent port stops with no error.
     - serious
     - The output registers and the arbiter load when ``chd_ready`` is high or ``chd_valid`` is low. The RTL already did so.
     - ``test=ready_after_valid`` (a receiver that raises ready a cycle after it sees valid, one and three lanes)
   * - R12
     - A stage ends by abort, stall or core reset while the bridge offers beat 37, which it must keep offering. The next stage takes it as beat 0 of lane 0, parent A, and every later beat goes one place late, with no error. A leftover descriptor does the same.
     - serious
     - CTRL.FLUSH with ENABLE 0 takes and discards every parent beat and descriptor, shown by STATUS.FLUSHING. :doc:`interface` gives the procedure after an abort: stop the sources, flush, then set ENABLE.
     - ``test=flush_enable``, ``test=flush_stall`` and ``test=flush_reset`` (a beat and a descriptor held on their ports through each kind of abort, the flush, then a bit-exact stage)
   * - R13
     - Base 0, eight samples written on each side, child sample 0 needs n = 7 in A and n = 0 in B. The hold set for A is released by B's present check one stage behind, and the macro reads A's sample 8 before it is written. The next beam's first sample checked against the old base looks present too.
     - serious
     - While a lane holds, the present condition is evaluated on the sample waiting at the read stage itself, and every sample's count comes from its own beam's base. The RTL already did both, and the rule is now in :doc:`spec`.
     - ``test=hold_order`` (A beat 1 withheld in the first group and again at a beam boundary, bit-exact), the lane's assertion that both samples of every read are written, shown to fire on a planted fault (``make check-assertion-bad``)
   * - R14
     - ``fab_rst_n`` is sampled low at e0 and high at e1, and a write's address phase is on the bus at e1. The pin-registered reset still holds the address-phase registers at e1, so the write is dropped and completes OKAY.
     - serious
     - The AHB address-phase registers are reset by the pin itself (1.5 ns of the 2.5 ns cycle are left after the input budget). The rest of the register domain keeps the pin register.
     - ``test=fab_reset_edge`` (address phases at the first edge that samples the pin low and the first that samples it high)
   * - R15
     - The flush of R12 as first built: CTRL.FLUSH and CTRL.ENABLE crossed on two synchronizers. After a DONE stage, with the next stage's first descriptor and beat already offered, a write of CTRL from 0 to 3 whose ENABLE resolved a cycle after FLUSH opened both ports for one cycle as a flush, which took and dropped them. A flush that was running when ``core_rst_n`` went low also took a second beat.
     - serious
     - The flush crosses as one request, set by a write of FLUSH 1 and ENABLE 0, so a write of both bits never moves it. The flush's ``par_ready`` drops with the reset pin, as the stage's does.
     - ``test=sync_skew`` under the top ``skew_tb``, which makes each synchronizer in turn resolve a cycle late (writes 0 to 3, 3 to 0, 1 to 2 and 2 to 1) and fails on the first build. It reaches inside the design, so it runs in tb/run.sh and not in the sign-off bench.

ECO 1 (release 1.1)
-------------------

The plan of ECO 1, which adds STATUS.SATURATED to the routed database of release 1.0, was reviewed in the same way before the change was made. The boundaries of the saturation test were computed from the gain stage's formula: an input of 863,362 gives 32,768 and saturates while 863,361 gives 32,767, and -863,389 gives -32,769 while -863,388 gives -32,768. The plan's example of a rounding tie at a boundary was wrong, because the gain 39,797 is odd and no tie falls there, and the plan now gives the two constants (:doc:`spec`, Saturation flag). No serious fault was shown.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1
     - The route stage fills every free site, and neither the post-route ECO stage (which passed the database through) nor the finish stage removes the fill. With every frozen cell locked, the ECO's new cells find no free site, and placement fails or overlaps a filler.
     - minor
     - The ECO stage (``flow/eco1.tcl``) removes the fill before it places and lays it again after the reroute. The frozen check ignores fill and taps.
     - the ECO stage's placement check, and the sign-off placement and frozen checks on the ECO's database (runs/eco1.rst)
   * - E2
     - About 180 frozen nets gain a pin (132 x and y register nets, valid, hold and clear nets, read selects, six clock leaves, scan hops and scan enable leaves) besides about 250 new nets, and the router moves neighbours too. A bound on nets_rerouted written from "about 250 cells" fails on the first run, and a goal can't be loosened after it.
     - minor
     - Each goal is derived from the counts that the change implies, with an allowance for rerouted neighbours. cells_removed is the old fan-in of ``ahb_hrdata[7]``, and cells_added includes hold buffers on the new scan hops.
     - the frozen check's figures against the goals in the ECO's sign-off run, and the derivation in runs/eco1.rst
   * - E3
     - The bench reads the expected status of each stage from the committed case data, which the case generator writes from the model with bits 5:0 only. A patched bench then never compares SATURATED with the model, or fails on every case that clips, and its checks after an abort or a fab reset expect STATUS 0 where bit 7 can now read 1.
     - minor
     - The ECO's patch covers the case generator and the case data as well as the model and the bench. The patched cases carry the model's flag, and the bench compares bits 7 to 0, after an abort and a fab reset too. Cases include a stage that clips in every lane, one that does not, and contributions on both sides of each boundary.
     - the patched bench in the ECO's sign-off and in CI (``test=saturation``, ``test=saturation_edges``, ``test=saturation_lanes``, ``test=saturation_flush``, ``test=saturation_core_reset``, ``test=saturation_fab_reset``), and mutants of the patched RTL

Four-lane derivative
--------------------

The plan of the four-lane derivative, release 1.1's function at LANES = 4 on an outline of its own (:doc:`spec`, Derivative: four lanes), was reviewed in the same way before its layout. The die, the lane columns, the slice regions, the north pin pitch, the tracks for the 256-bit broadcast and the IR drop were recomputed and found sound. Three faults were serious.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - D1
     - The derivative dropped out of CI, so a change to the shared Makefile, scripts or flow settings could break it unseen.
     - serious
     - CI runs the derivative's model, the check of its case data, its sign-off lock, design and bench checks, its flow through detailed placement with the floorplan check, the early sign-off run and the equivalence proof, as steps named ``four-lanes-*`` in scripts/ci.sh.
     - the ``four-lanes-*`` steps of CI, each shown failing on a bad input in runs/ci-four-lanes.rst
   * - D2
     - An outline taken from an outdated synthesis is wrong for good, because the outline does not grow: run lanes' 12,582 um^2 of cells, from before the long-path fixes, would give a die about 13% larger and a starting utilization of 48%.
     - serious
     - The outline is derived once, by the floorplan stage with a die width of 0, from the synthesis of the derivative's own sources with release 1.0's settings, and fixed in flow/four_lanes.tcl.
     - runs/four-lanes-synth.rst and the derivation in :doc:`spec`, and the goals check of the derivative's sign-off against ``die_area_um2`` at most 25,113 in the locked limits (run four-lanes-route-2; closed)
   * - D3
     - A draft of the derivative's limits relaxed the cell ceiling to 142,000, against the specification's 104,000.
     - serious
     - The locked limits keep cells at 104,000, as release 1.0's do.
     - the size check of the derivative's sign-off against cells = 104,000
   * - D4
     - At four lanes the north hop from the pin register at the east end of the edge to lane 0's staging register is about 230 um, not 210 um. It still fits one cycle.
     - minor
     - The budget table gives the hop at four lanes one cycle for up to about 230 um of wire. The routed hop is 216.5 um with +406.6 ps of slack, which is also the worst pin-register-to-staging path (run four-lanes-route-2; 212.1 um, +382 ps and +371.8 ps in run four-lanes-route-1).
     - the placed and signed-off timing of the north hop (runs four-lanes-route-1 and four-lanes-route-2), and the budget table in :doc:`spec`
   * - D5
     - The parent demand depends on P / N. It is LANES x P / (8 N) beats a cycle, so four lanes fill the parent port at P = 2N.
     - minor
     - :doc:`spec` gives the demand in P and N, and the workload case's N = 256 and P = 272, for which four lanes need 0.53 parent beats a cycle.
     - the goals check on the workload at four lanes (``child_per_lane_kcycle`` at least 490, ``bench_lanes`` 4), and the P and N given in :doc:`spec`
   * - D6
     - The views of releases 1.x and of the derivative both define the cell ``ffbp_engine``, at different sizes, so a chip that takes views of both carries two cells of one name.
     - minor
     - :doc:`integration` lists the files of each configuration and requires that the views of releases 1.x and of the derivative are never mixed in one chip. The derivative's files carry ``_four_lanes`` in their names and lie in their own build folder.
     - the view report of each configuration (abstract SIZE against its own routed die), and :doc:`integration`

Spare cells
-----------

The plan for spare cells in the derivative's base (release 2.1) and for a later metal-only change on it (ECO 2, release 2.2) was read in the same way, for faults in operation, at limits and mode changes, and against the budgets (:doc:`spec`, Spare cells). Five faults were shown. S2 and S3 concern ECO 2, and its frozen check closed them (run eco2).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - A status condition like ECO 1's does not fit the spares. ECO 1's saturation flag took 209 cells at three lanes, about 80 gates a lane at four with four lane flops and a flag, while groups at a 20 um pitch gave a lane column 10 to 11 groups (about 63 two-input gates) spread over the whole column, and the plan promised a status change of one or two flops with a few gates.
     - serious
     - A status change is stated as up to four ``core_clk`` flops and about 40 gates in a lane or the sequencer, with two ``fab_clk`` flops as a synchronizer. Groups stand on a 14 um lattice, about 120 in all and 2% of the cell area. A change that needs wide constant compares in every lane, as ECO 1 did, or datapath arithmetic needs a new base.
     - the spare report's counts by region and kind on the routed DEF of release 2.1 (run four-lanes-spares: 121 groups, 19 to 27 in each lane)
   * - S2
     - ECO 2 takes a spare NAND2, clears its ``dont_touch`` to connect it, and a timing repair upsizes it. A frozen table that keeps ``base_layers`` but lists taken spares as exceptions passes the new master, and release 2.2 is called metal-only on a base that differs from 2.1's.
     - serious
     - A taken spare keeps its master and place, so ``base_layers`` is kept with no exception. ECO 2 runs no resizing or buffering repair, closes slew and timing with spare buffers, sets ``dont_touch`` and the lock again on the spares it takes, and has goals of no cell added, removed, resized or moved.
     - ECO 2's frozen check and goals in run eco2: base layers unchanged with no exception, and no cell added, removed, resized or moved
   * - S3
     - ECO 2 connects a new flop in lane 2 to the sequencer in the west strip. The incremental global and detailed route, as ECO 1 used it, also moves neighbouring wires and the ``core_clk`` trunk on M5 and M6, whatever FIXED or ``dont_touch`` say, so the clock latency moves under the block's setup margin and the upper masks change. The net must also cross the stacks on M6.
     - serious
     - ECO 2 routes only the changed nets with every other net held, keeps the clock tree in its frozen table, and names the layers above those that the change needs as frozen layers.
     - ECO 2's frozen check in run eco2: clock tree and M5 to M9 with V4 to V8 unchanged, the 43 changed nets routed on M2 to M4 with every other net held
   * - S4
     - Detailed placement runs again after the clock tree, after hold repair and after the repair on the global routes. The legalizer moves and flips any cell that is only placed, and ``dont_touch`` binds the resizer alone, so spares among the inserted hold buffers shift by a few sites and a check of unmoved spares fails on the routed DEF.
     - serious
     - Every spare cell is set FIRM as it is placed, on a legal site. The spare report compares each spare's master, origin and orientation with the record written by the spares stage.
     - the spare report on the placed DEF in CI and on the routed DEF in ``make signoff`` (run four-lanes-spares), shown failing on a DEF with one spare moved and one tie cell removed in ``make check-own-bad``
   * - S5
     - Two gates in front of a lane register with the nearest group 20 um away add about 40 um of wire and two loaded gate delays, about 60 ps at SS, against the block's worst slack of +44.2 ps, and a metal-only change can neither resize nor buffer.
     - minor
     - A path changed by an ECO keeps the slack of that path, not the block's worst. The 14 um lattice, with groups added where it leaves a register farther away, keeps every register within 15 um of a spare flop on its clock. The run record gives the worst setup slack at the registers that status and condition changes touch.
     - the slack table of ``make four-lanes-register-slack`` in run four-lanes-spares, and the spare report's largest register distance

ECO 2
-----

The plan for ECO 2 (release 2.2, :doc:`spec`, ECO 2: child held and revision) was read against the sources of release 2.1 in the same way, for faults in operation, at limits and mode changes, and against the budgets. Five faults were shown, and the plan was fixed for each before the change was made.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E4
     - CHILD_HELD first taken as ``chd_valid`` high and ``chd_ready`` low at an edge. Each lane fills a beat in 8 cycles, so with the sink mostly ready each lane's two-beat buffer holds 0 or 1 beat, and a sink that pauses one cycle in a stage sets the bit in every stage although no lane ever held. Software then never gets a stage time it can trust.
     - serious
     - The packer's new register ``held`` takes "some lane's ``room`` is low", a lane that holds for the child port. No input pin feeds the new logic.
     - the patched bench's tests with the sink always ready (0), with short refusals that fill no buffer (0) and with a held sink (1), and the planted fault ``eco2_set_by_refusal``
   * - E5
     - ECO 1's patches are every ``eco/*.patch``, and the derivative's are those and ``four_lanes/*.patch``. A new ``eco/eco2.patch`` sorts before ``eco/rtl.patch`` and fails on the three-lane copy, whose ``core_status`` is 7 bits, so ``make signoff`` stops at release 1.1. A patch that does apply puts CHILD_HELD into releases 1.1 and 2.1, release 2.1 is synthesized again and ECO 2's frozen start moves.
     - serious
     - ECO 2's patches stand in ``eco/eco2``, outside that wildcard, and go on after the derivative's patches. The final databases of releases 1.0, 1.1 and 2.1 stay unchanged.
     - the checksums of the three final DEFs in run eco2 and in the release 2.2 run
   * - E6
     - All 242 spare flops have one master, and in the west strip ``core_clk`` groups stand between the four ``fab_clk`` groups. Taking the nearest free flop of the same master, the first synchronizer stage lands on a ``core_clk`` flop beside the flag, so the crossing falls on the second stage alone, and the crossing and equivalence checks fail. The frozen clock tree cannot move the flop to ``fab_clk``.
     - serious
     - A mapped flop takes a free spare of its master and of its register's clock, from the spare record. The spare report checks each taken flop's clock against the clock of the register that it implements.
     - the spare report on ECO 2's routed DEF (shown failing on a taken record with the flag on a ``fab_clk`` flop, ``make eco2-spare-report-bad``), and sign-off's crossing and equivalence checks
   * - E7
     - As first planned, the path from the ``chd_ready`` pin through its input buffer and one NOR2 to the new register is about 30 ps at FF, against an input minimum delay of 0, 8 ps of hold uncertainty and about 5 ps of flop hold. A spare flop whose clock lags the mean by 17 ps fails hold, and a metal-only change has no hold buffer.
     - serious
     - E4 removes the pin from the new logic. Every new path is timed for setup at SS and hold at FF on release 2.1's database before the change is routed, and a path under the stage's margins gets delay from spare cells. The run record gives each new path's slacks.
     - the new-path table of ``flow/eco2.tcl`` in run eco2, and sign-off's setup and hold checks on ECO 2's database
   * - E8
     - The bench reads STATUS at every poll while a stage runs. Bit 9 reaches ``ahb_hrdata`` two ``core_clk`` cycles after a lane first holds, plus up to 4 ``fab_clk`` cycles, about 12 ns, so a poll 5 ns after the first hold reads 0 while the bench's record holds 1.
     - minor
     - Bit 9 is compared exactly at the end of a stage. While a stage runs the bench accepts 0 until 2 ``core_clk`` and 4 ``fab_clk`` cycles after the first hold, as for SATURATED.
     - the patched bench's backpressure tests
