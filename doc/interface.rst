Interface of the merge engine
=============================

``ffbp_engine`` is seen from outside through four transfer ports, two clocks with their resets, and the scan ports. Everything on this page is observable at the pins and is what the testbench checks. The arithmetic behind the child samples is defined in :doc:`spec`.

The page holds for releases 1.0 and 1.1 and for the four-lane derivative, which is release 1.1 built with four lanes (:doc:`spec`, Derivative: four lanes). Its ports, registers and transfer rules are release 1.1's, and only INFO.LANES reads differently. Release 2.2, the derivative after ECO 2, adds STATUS.CHILD_HELD and INFO.REVISION and changes nothing else. Release 2.3, the configuration for the chip, is release 2.2 with ECO 3, with the same ports and registers. The STALL_ERROR row of Errors and the row for the release of ``core_rst_n`` in Resets hold from release 2.3, while releases 1.0 to 2.2 keep the behaviour that :doc:`integration` describes (Four-lane derivative). Note that a group is LANES descriptors, so the order of the parent beats of a stage follows that value (Parent port).

A transfer on a valid/ready port takes place at a rising edge of ``core_clk`` at which both valid and ready are high. Once valid is high, the sender holds valid and data until the transfer. A receiver may raise or lower ready at any time. Every output of the engine comes from a register.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - engine clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - synchronous reset of the core domain, active low
   * - ``fab_clk``
     - in
     - 1
     -
     - register bus clock, 400 MHz, asynchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     - 1
     - fab_clk
     - synchronous reset of the register domain, active low
   * - ``par_valid``, ``par_data``
     - in
     - 1, 256
     - core_clk
     - parent sample beats
   * - ``par_ready``
     - out
     - 1
     - core_clk
     -
   * - ``chd_valid``, ``chd_data``, ``chd_beam``, ``chd_last``
     - out
     - 1, 128, 16, 1
     - core_clk
     - child sample beats
   * - ``chd_ready``
     - in
     - 1
     - core_clk
     -
   * - ``dsc_valid``, ``dsc_data``
     - in
     - 1, 64
     - core_clk
     - beam descriptors
   * - ``dsc_ready``
     - out
     - 1
     - core_clk
     -
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 3, 4, 32, 1
     - fab_clk
     - AHB-Lite slave, address and write data
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - 1, 1, 32
     - fab_clk
     - AHB-Lite slave, response
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 8
     - both
     - scan shift enable and chain inputs; ``scan_en`` must be low in functional operation
   * - ``scan_out``
     - out
     - 8
     - both
     - chain outputs; low in the RTL, driven by the chains after scan insertion

Complex samples
---------------

A complex sample is 32 bits: I in bits 15:0 and Q in bits 31:16, each two's complement.

Operation
---------

Software writes the stage registers and then writes 1 to ``CTRL.ENABLE``. At the rising edge of ENABLE, as seen in the core domain, the engine copies the stage registers and checks them. A legal stage sets ``STATUS.BUSY`` and opens the descriptor port. A stage that fails the check sets ``STATUS.CONFIG_ERROR``, leaves BUSY low and accepts nothing. A new stage always needs a new rising edge of ENABLE, so software clears ENABLE between stages.

The core sees ENABLE through a two-flop synchronizer, 2 or 3 ``core_clk`` edges after the ``fab_clk`` edge that ends the data phase of the CTRL write. It takes a rise at the next edge, where it clears STATUS bits 1 to 5, 7 and 9, and sets BUSY or CONFIG_ERROR 9 cycles later. ``dsc_ready`` can rise one cycle after BUSY. A falling edge of ENABLE that the core sees within 9 ``core_clk`` cycles of the rise cancels the stage during its check. A legal stage then does not start, and a refused one may leave CONFIG_ERROR at 0. So that a refused stage always sets CONFIG_ERROR, software holds ENABLE high for at least 4 ``fab_clk`` cycles.

Each descriptor describes one child beam. Descriptor i of a stage goes to lane i mod LANES, where LANES is the lane count of the build (``INFO.LANES``). A group is LANES consecutive descriptors. The descriptor that carries the end-of-stage flag is the last of the stage and closes the last group, which can be partial. ``dsc_ready`` stays low after it until the next stage.

For each beam the engine reads a window of P consecutive samples of each of its two parents, A and B, from the parent port, and writes N child samples to the child port. When the last child beat of the last beam has been transferred and every parent beat of the stage has been accepted, the engine clears BUSY and sets ``STATUS.DONE``, at the second ``core_clk`` edge after the later of those two transfers. The unread ends of the last windows are therefore still taken after the last child beat, and a stage whose parent stream stops short never sets DONE.

Descriptor port
---------------

.. list-table:: Descriptor ``dsc_data``
   :header-rows: 1

   * - bits
     - field
     - format
   * - 17:0
     - beam cosine
     - signed 2.16
   * - 33:18
     - beam number, returned on ``chd_beam``
     - unsigned 16
   * - 47:34
     - S_A, first sample index of parent A's window
     - unsigned 14
   * - 61:48
     - S_B, first sample index of parent B's window
     - unsigned 14
   * - 62
     - end of stage
     - 1 on the last descriptor
   * - 63
     - reserved
     - write 0

``dsc_ready`` is high only while a stage is running, its end-of-stage descriptor has not been taken, and the lane of the next descriptor has room for it. A lane holds the descriptor of the beam that it is issuing and one more. A beam whose samples have all been issued no longer takes room, so a lane can hold several started beams and one more descriptor, up to four started beams with N = 8.

The cosine must lie in -1 to +1 (raw -65536 to 65536). A larger magnitude, which the field can hold, can make a parent index run ahead of the child index and is the only way to get a negative radicand, which sets ``STATUS.NEGATIVE_RADICAND``.

The window starts must be chosen so that, at child sample 0, each parent's sample index n (see :doc:`spec`) lies in 0 to 15. A beam that breaks this rule sets ``STATUS.WINDOW_ERROR``. It is still processed unless the ring cannot hold a sample that it reads inside its window (n up to P - 2). The ring of each side holds 256 samples from the oldest one that the lane still needs, the lane reads its two sides in step, and parent B's beats follow parent A's. A first index n of 255 or more therefore stalls the lane, and so does a smaller one when parent B's n lies 255 or more past the start of the parent A beat that holds A's n at the same child sample, which is 248 to 255 past A's n. The lane then holds at that sample, and the stage ends with STALL_ERROR as well.

Parent port
-----------

A parent beat carries eight consecutive samples of one parent window: sample j of the beat in bits 32j+31:32j. Beat b of a window holds window samples 8b to 8b+7, so a window is P/8 beats. Beats carry no tag. They must arrive in this order:

1. Groups in descriptor order.
2. Within a group, beat indices b = 0 to P/8 - 1 in turn.
3. For each b, beat b of parent A of every active lane of the group in lane order, then beat b of parent B of every active lane in lane order.

As an example with LANES = 4, P = 16 and six descriptors, the stream is: A0.0 A1.0 A2.0 A3.0 B0.0 B1.0 B2.0 B3.0 A0.1 A1.1 A2.1 A3.1 B0.1 B1.1 B2.1 B3.1 A4.0 A5.0 B4.0 B5.0 A4.1 A5.1 B4.1 B5.1, where A2.1 is beat 1 of parent A of descriptor 2.

The engine accepts every beat of the stage, including the ends of windows that no child sample reads. ``par_ready`` is high only while a stage is running, the group's descriptors are known, and the ring buffer of the next beat's lane and parent has room for the whole beat. It is low from the edge after the stage's last beat is accepted. Likewise ``dsc_ready`` is low from the edge after the end-of-stage descriptor is taken.

Child port
----------

A child beat carries four consecutive child samples of one beam: sample k+i in bits 32i+31:32i of ``chd_data``, with k a multiple of 4. ``chd_beam`` gives the beam number of the descriptor, and ``chd_last`` is high on the beat with samples N-4 to N-1.

Beats of one beam leave in range order. Beats of different beams interleave in any order. Every beat is delivered exactly once. The port can move one beat in every cycle in which ``chd_ready`` is high.

Throughput
----------

Each lane delivers one child sample every two cycles while its parent data is present and the child port takes its beats, so the three lanes of release 1.x deliver 1.5 samples a cycle and the four of the derivative deliver two. Beams of one lane follow each other without a gap when the next descriptor has arrived. The parent beats that this rate needs grow with P / N, and with four lanes a stage with P = 2N fills the parent port (:doc:`spec`, Flow control).

Errors
------

.. list-table::
   :header-rows: 1

   * - condition
     - flag
     - effect
   * - stage check fails at the rising edge of ENABLE (see :doc:`spec`)
     - CONFIG_ERROR
     - stage not started, no port opens
   * - a parent index at child sample 0 outside 0 to 15
     - WINDOW_ERROR
     - the beam is processed, unless the ring cannot hold a sample that it reads (Descriptor port)
   * - a radicand below zero
     - NEGATIVE_RADICAND
     - that parent range is zero
   * - every lane with a beam holds on a missing parent sample, while the parent port refuses an offered beat of a group whose descriptors have all been taken, for 16 consecutive cycles with no ring write in flight
     - STALL_ERROR
     - stage aborted

Abort
-----

An abort ends the stage at once. Lanes, ring buffers and output buffers are emptied, ``par_ready``, ``dsc_ready`` and ``chd_valid`` go low, BUSY clears and DONE is not set. Beats offered after an abort are not taken, and a beat of the aborted stage that was on the child port is withdrawn. Software clearing ENABLE while BUSY aborts the stage. ``par_ready``, ``dsc_ready`` and ``chd_valid`` are low no later than 6 ``core_clk`` cycles after the ``fab_clk`` edge that ends the data phase of the write. A write of 0 to ENABLE followed at once by a write of 1 aborts the stage and starts a new one, whose ports open only after those of the aborted stage have closed.

A parent beat or a descriptor that was offered when the stage ended stays on its port, as the valid/ready rules require, and beats carry no tag. A new stage would take it as its own first beat, and every later beat would then go to the wrong lane or parent. Before starting a stage after an abort or a core reset, software therefore flushes both ports:

1. Stop the parent and descriptor sources, so that they start no new transfer.
2. Write CTRL with FLUSH 1 and ENABLE 0. While FLUSH is 1, ENABLE is 0 and the core domain is out of reset, ``par_ready`` and ``dsc_ready`` are high, and every beat and descriptor offered is taken and discarded. STATUS.FLUSHING is 1 from the first cycle in which a port is held open for the flush until the cycle after the last one.
3. Wait until STATUS.FLUSHING reads 1 and both sources report that they hold nothing.
4. Write CTRL with FLUSH 0, and ENABLE 0 or 1.
5. Wait until STATUS.FLUSHING reads 0, and only then start the sources for the new stage, because a transfer offered before that can still be taken and discarded.

An ENABLE of 1 ends the flush, so a rising edge of ENABLE never meets it, and the ports open for the new stage only after the flush has closed them. FLUSH has no effect while ENABLE is 1, and a stage that ended with DONE needs no flush. STATUS bits 1 to 5, SATURATED from release 1.1 and CHILD_HELD from release 2.2 keep their values through a flush and clear at the start of the next stage. STATUS.FLUSHING follows a CTRL write within 6 ``core_clk`` and 4 ``fab_clk`` cycles of the edge that ends its data phase. The flush crosses to the core domain as one request, set by a write of FLUSH 1 and ENABLE 0, so a write that changes both bits never opens the ports for a flush that was not written.

Registers
---------

The register slave is on ``fab_clk``. Offsets are byte addresses on ``ahb_haddr``. Every register is 32 bits wide, and unused bits read 0.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - access
     - reset
     - function
   * - 0x000
     - CTRL
     - 0 ENABLE, 1 FLUSH
     - RW
     - 0
     - ENABLE: a rising edge starts a stage, a falling edge during its check cancels it (see Operation), and one while BUSY aborts it. FLUSH: with ENABLE 0, parent beats and descriptors are taken and discarded (see Abort)
   * - 0x004
     - STATUS
     - 0 BUSY, 1 DONE, 2 CONFIG_ERROR, 3 WINDOW_ERROR, 4 STALL_ERROR, 5 NEGATIVE_RADICAND, 6 FLUSHING, 7 SATURATED (release 1.1), 8 WRITE_IGNORED, 9 CHILD_HELD (from release 2.2)
     - RO, bit 8 W1C
     - 0
     - bits 0 to 7 and 9 come from the core domain. Bits 1 to 5, 7 and 9 are cleared at every rising edge of ENABLE, including one whose stage is refused, and bit 6 follows the flush. Bit 7 reads 0 in release 1.0, and bit 9 reads 0 before release 2.2
   * - 0x008
     - R0
     - 21:0
     - RW
     - 0
     - child range of sample 0, unsigned 14.8
   * - 0x00C
     - N
     - 13:0
     - RW
     - 0
     - child samples in a beam
   * - 0x010
     - P
     - 13:0
     - RW
     - 0
     - parent samples in a window
   * - 0x014
     - D_A
     - 22:0
     - RW
     - 0
     - offset of parent A, two's complement 14.8
   * - 0x018
     - D_B
     - 22:0
     - RW
     - 0
     - offset of parent B, two's complement 14.8
   * - 0x01C
     - SCALE
     - 23:0
     - RW
     - 0
     - phase scale, unsigned 8.16 turns per sample of range difference
   * - 0x020
     - BEAMS_DONE
     - 15:0
     - RO
     - 0
     - beams whose last child beat has left in this stage
   * - 0x024
     - INFO
     - 3:0 LANES, 7:4 REVISION
     - RO
     - LANES, REVISION
     - LANES: lane count of the build, 3 in releases 1.0 and 1.1 and 4 in the four-lane derivative. REVISION: metal revision of the build, 1 from release 2.2 and 0 before. INFO reads 0x3 in releases 1.0 and 1.1, 0x4 in releases 2.0 and 2.1, and 0x14 in releases 2.2 and 2.3

SATURATED is 1 when the rotator of any lane has saturated the I or the Q part of a contribution of the current stage (see :doc:`spec`, Arithmetic, step 6). A rotation can raise \|I\| or \|Q\| by up to a factor of sqrt(2), so a parent sample near full scale can clip. Software that chooses the scale of a stage's input can then scale it down and run the stage again. Like bits 1 to 5, SATURATED is cleared at every rising edge of ENABLE in the core domain, including one whose stage is refused, keeps its value after DONE, after an abort and through a flush, is cleared by a core reset and is kept through a register reset. It is set at least one ``core_clk`` cycle before DONE, so a read that returns DONE also returns the stage's final SATURATED. After an abort it holds what the contributions that had left the rotator set, so a saturated contribution that was still in a lane when the stage ended may or may not have set it. It is added in release 1.1, and in release 1.0 bit 7 reads 0.

CHILD_HELD is 1 when some lane held for the child port during the current stage, that is, when at a ``core_clk`` edge the two-beat child buffer of some lane was full, so that the lane could not hand on its next beat. A stage in which a lane held says nothing about the engine's own rate, so software that measures a stage's time discards it. A lane fills a beat in 8 cycles and the child port serves the lanes in turn at up to a beat a cycle, so with ``chd_ready`` always high no buffer fills and the bit stays 0. A single refused beat, or refusals that leave every buffer with room, leave it at 0 as well, and only a sink that refuses long enough for a buffer to fill sets it. Like bits 1 to 5 and 7, CHILD_HELD is cleared at every rising edge of ENABLE in the core domain, including one whose stage is refused, keeps its value after DONE, after an abort and through a flush, is cleared by a core reset and is kept through a register reset. The core registers the full buffer in one ``core_clk`` cycle and sets the flag in the next. A lane that holds still has a beat to send, so the flag is set at least one ``core_clk`` cycle before DONE, and a read that returns DONE also returns the stage's final CHILD_HELD. It is added in release 2.2, and in every earlier release bit 9 reads 0.

R0 to SCALE are the stage registers. A write to one of them while ENABLE is 1 is ignored, completes OKAY and sets WRITE_IGNORED. Writing 1 to STATUS bit 8 clears WRITE_IGNORED, and other STATUS bits ignore writes. Writes to BEAMS_DONE and INFO are ignored and complete OKAY. Core-domain STATUS bits and BEAMS_DONE reach the register domain through synchronizers. A read whose address phase is taken 4 ``fab_clk`` cycles or more after a change returns the new value. The bits cross one by one, so software waits for DONE or an error bit rather than for BUSY low. BEAMS_DONE follows the count of finished beams at most one step in 4 ``core_clk`` cycles. Four lanes at N = 8 finish beams at that same rate, so the count can stay behind by beams that ended together when the child port drained the lanes' buffers, up to 2 LANES + 1 = 9 at DONE. The core's count reaches the stage's final value within 36 ``core_clk`` cycles after DONE is set. BEAMS_DONE is cleared at every rising edge of ENABLE, including one whose stage is refused. The clear changes several bits of its Gray code at once, so a read within 4 ``fab_clk`` cycles of it can return any value.

Bus transfers
-------------

An address phase is taken at a ``fab_clk`` edge with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` high. IDLE and BUSY transfers complete OKAY with no effect. ``ahb_hburst`` and ``ahb_hprot`` are ignored, so a burst is a sequence of single transfers. Accesses with OKAY response have no wait state: read data is on ``ahb_hrdata`` in the data phase, and write data is taken at the end of the data phase. A read in the data phase right after a write to the same register returns the new value.

These accesses get an ERROR response and have no effect:

- ``ahb_hsize`` other than word (``3'b010``);
- ``ahb_haddr[1:0]`` not zero;
- an offset not in the register table.

The ERROR response takes two cycles: ``ahb_hreadyout`` low and ``ahb_hresp`` high, then both high.

Resets
------

Both resets are synchronous, active low, and registered at their pins. A reset is applied by holding its pin low for at least 4 cycles of its clock. A shorter low pulse on ``core_rst_n``, down to a single edge that samples it low, still closes the ports from that edge as a full reset does, and they open again as after a release (table). The testbench of release 2.2 checks this. What such a pulse leaves in STATUS and BEAMS_DONE is free. On the parent and descriptor ports, only the transfer at the edge where ``core_rst_n`` is first sampled low can still complete, and it is discarded.

.. list-table::
   :header-rows: 1

   * - event
     - core domain
     - register domain
   * - ``core_rst_n`` low
     - ``par_ready``, ``dsc_ready`` and ``chd_valid`` are low from the first edge at which the pin is sampled low. The stage ends, and lanes, rings and buffers are emptied. BUSY, DONE, the error flags, SATURATED and CHILD_HELD clear.
     - Registers keep their values. Bus accesses complete normally, STATUS reads show idle and BEAMS_DONE reads 0.
   * - ``core_rst_n`` released
     - The ports stay closed until the next rising edge of ENABLE, or, with FLUSH 1 and ENABLE 0, until the flush opens them (Abort). A rise that the core sees after the first ``core_clk`` edge that samples the pin high starts a stage once the reset tree has released, and one that it sees at or before that edge is dropped, so ENABLE held at 1 through the reset does not restart the engine.
     -
   * - ``fab_rst_n`` low
     - The falling ENABLE aborts a running stage, as in Abort, counted from the ``fab_clk`` edge after the one that first samples the pin low. BEAMS_DONE keeps the core's count.
     - Every register returns to its reset value, except STATUS bits 0 to 6 (0 to 7 from release 1.1, and 9 from release 2.2), which are the core's and keep their values. Address phases at edges that sample the pin low are ignored and answered OKAY, with ``ahb_hrdata`` 0.
   * - ``fab_rst_n`` released
     -
     - An address phase at the first ``fab_clk`` edge that samples the pin high is taken.

An address phase at the edge that first samples ``fab_rst_n`` low is ignored. A write whose address phase was taken at the edge before completes, and whether it takes effect is free.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - child beats of several lanes ready in one cycle
     - round-robin among the lanes, so the order between beams is free
   * - the last child beat of a stage and a falling ENABLE in the same cycle
     - either DONE is set or the stage is aborted, the order is free
   * - a loader write and a lane read on one ring address in one cycle
     - cannot occur, the admission and present rules keep them apart
   * - a stage register write while ENABLE is 1
     - ignored, WRITE_IGNORED set
   * - a read right after a write of the same register
     - returns the register's value after the write

Scan
----

In functional operation ``scan_en`` is low. With ``scan_en`` high both clocks run at 10 ns, and chain i shifts from ``scan_in[i]`` to ``scan_out[i]``. Chain 0 holds the ``fab_clk`` registers and chains 1 to 7 the ``core_clk`` registers. Each flip-flop of the kit's scan cell drives the chain from its inverted output, so a chain may invert its data, and the chain lengths and polarities are given by the scan report of the build.
