Design review
=============

The architecture was reviewed twice against the requirements before any
design work, the specification once more before its RTL was written, and the
plan of the register clock gates before the gated layouts were judged. Each
row gives the failing case, its severity, the fix and the test or run that
covers it. A case that is still open says so in its row.

First review of the architecture
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A bank chosen by the low address bit puts time-transform partners two
       to 32 words apart in one bank, and the XOR of all address bits puts
       element-transform partners in one bank after the turn (words 0 and 48).
       Five of seven stages then run at half rate and an angle takes about
       33,200 cycles.
     - serious
     - The bank is ``q[0] ^ q[1] ^ q[2]``, and every stage runs in four-cycle
       groups of two butterfly pairs that read two words from each bank. The
       split step runs a fixed table of 17 groups. The specification fixes the
       bank function, the line and column layouts and the schedule together
       (Memory organisation, Transform schedule).
     - The model's schedule replay reports no bank conflict and no early read
       in any stage. The SRAM wrapper asserts one access per bank per cycle in
       every bench run. ``angle_cycles`` at most 24,000.
   * - R2
     - An angle figure averaged over several frames takes in the frame tail,
       and a single-frame run hides it; the mean fails for frames of seven
       angles or fewer.
     - serious
     - ``angle_cycles`` is the mean interval between consecutive angles of
       one frame, and the frame tail is its own figure
       (``frame_tail_cycles``). Frames hold 1 to 16 angles.
     - Bench workload run, which prints both figures; the sign-off goal on
       ``bench_angle_cycles``.
   * - R3
     - A reset of one side of the acquisition link loses the beats in the
       FIFO, and without an angle marker every later angle is shifted for
       good.
     - serious
     - ``acq_last`` marks the last beat of an angle and ``acq_first`` the first
       beat of a frame (see S1). A reset of either side alone aborts the frame,
       sets ``STATUS.ABORT`` and the abort interrupt, and the core drops beats
       until one carries ``acq_first``.
     - Bench runs with each reset alone in mid-load followed by a checked
       frame, and an access in the first cycle after each reset.
   * - R4
     - A divide-by-two flip-flop reset asynchronously by ``rst_core_n`` cuts a
       runt pulse into the register file and ``clk_axi`` and stops the AXI
       port for the whole core reset.
     - serious
     - The divider is reset only by ``rst_axi_n``, synchronized on
       ``clk_core``. ``clk_axi`` runs through a core reset, and the AXI domain
       leaves reset only once the divider runs.
     - Bench run with a core reset during AXI traffic and register read-back;
       the four-state reset simulation shows ``clk_axi`` known.
   * - R5
     - In the in-place turn a returned word is written six cycles after the
       remote read of its slot, in the bank that the remote read of slot
       ``k + 6`` uses in the same cycle. Stalls would make a turn about 1,570
       cycles.
     - minor
     - The returned word is written at ``k + 12`` and the remote read of slot
       ``k + 7`` meets it. The two slots differ only in ``q[2]`` among the bank
       bits, so they are always in different banks (Turn).
     - The model's replay of all three sub-phases in every slice; the SRAM
       wrapper assertion in the bench.
   * - R6
     - The accumulator is never cleared, so frame 2 adds onto frame 1 and the
       first frame after reset adds onto unknown SRAM contents.
     - minor
     - The first angle of a frame writes the accumulator without reading it.
     - Bench run with two frames back to back, each checked against the model;
       the gate-level runs at sign-off.
   * - R7
     - Two butterflies, as first described (four points in two words), can't
       halve the element transform, whose words hold two bins of one element.
     - minor
     - With two butterflies a pass would read four words over two cycles and
       run two radix-2 stages on two radix-4 groups. Only one butterfly is
       built, because the cycle budget closes with it (Cycle budget).
     - Cell count after synthesis of the one-butterfly slice, about 25,600
       (25,558 in ``slice-route-7``). The two-butterfly slice is not built,
       and its figure of about 32,000 cells is an estimate, not a synthesis.
   * - R8
     - The 52% utilization target never states the halo; with a 40 um halo the
       same outline reads 63%, and the layout's own figure (cells and SRAMs
       over the core) reads 68%.
     - serious
     - Utilization is standard-cell area over the core less the SRAM
       footprints alone, so it does not move with the halo. The planned halo is
       10 um, and the layout's own figure is reported beside it.
     - The project's utilization script on the placed and routed slice, with
       both figures in the run table.
   * - R9
     - The SRAM's hold on ``A_DIN`` (1.0 to 1.2 ns) and ``A_ADDR`` (0.85 to
       1.0 ns) at the slow corner leaves every data and address pin 0.1 to
       0.3 ns short with a 0.5 ns clock advance.
     - minor
     - One hold delay cell per pin is budgeted in the bank channels, unless a
       larger advance (about 1.1 ns at the slow corner) closes hold at both
       corners.
     - Sign-off hold at the slow and fast corners on the slice; the flat timing
       script.

Second review of the architecture
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With four-angle frames, a core reset in the middle of angle 1 drops
       beats through angle 1's ``acq_last``. The front end goes on with angles
       2 and 3, which the core takes as the start of a new frame, and every
       later image mixes two frames without any further error.
     - serious
     - ``acq_first`` marks the first beat of a frame. After an abort or any
       reset the core drops beats until one carries it, so the next image holds
       exactly one frame's angles.
     - Bench runs with a core or acquisition reset in mid-frame of a
       four-angle frame, then a checked frame.
   * - S2
     - Measured from first beat to first beat, the first interval is only the
       6,144-cycle load, because the FIFO is empty when angle 0 ends. An engine
       with a true period of 30,000 cycles prints 22,048 and passes.
     - serious
     - ``angle_cycles`` is measured between the accepted ``acq_last`` beats of
       consecutive angles, so each interval holds one full wait for the
       working banks.
     - Bench workload run.
   * - S3
     - ``rst_axi_n`` falling just before a ``clk_core`` edge clears the register
       file asynchronously, so the angle count changes inside the sequencer's
       setup window on a path without synchronizers; the same holds for
       ``rst_core_n`` and the status logic.
     - serious
     - Every reset is synchronized on its own clock in assertion and in
       release. Where a running domain must not see the change, the
       synchronized assertion first raises a flag to that domain and the
       domain is cleared some cycles later (Clocks, resets and modes).
     - The sign-off crossing check on the final netlist; bench runs with each
       reset alone. Simulation can't show metastability, so the structure is
       what is judged.
   * - S4
     - A master with a synchronous reset from ``rst_axi_n`` sees no
       ``clk_axi`` edge while its reset is low, because the divider is held,
       and starts from a random state.
     - serious
     - ``axi_rst_n`` is an output that rises 16 ``clk_axi`` cycles after the
       divider restarts. The register file accepts no transfer before it rises.
     - Bench, whose AXI master is reset synchronously by ``axi_rst_n``; the
       AXI reset run.
   * - S5
     - With the test clocks selected by ``test_mode`` and ``scan_en`` together,
       lowering ``scan_en`` for capture switches the AXI clock multiplexer and
       gives the AXI flip-flops an extra edge. Hold between the acquisition and
       core domains in capture is timed in neither mode.
     - serious
     - ``test_mode`` alone selects the test clocks and the reset bypasses.
     - The flat capture timing run (``test_mode`` high, ``scan_en`` low) at
       the slow, typical and fast corners, ``engine-flat-3``.

Review of the specification
---------------------------

The specification changed the architecture (the turn partner ``s ^ p``, the
three-bit bank function, synchronized reset assertion, ``acq_first``,
``axi_rst_n``), so it was reviewed again in the same way before its RTL was
written.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - With ``clk_axi`` stopped for the whole AXI reset, the register file's
       synchronizer on ``clk_axi`` sees at most one edge, so ``CTRL`` and the
       angle entries keep old values and the ready outputs hold their last
       state.
     - serious
     - The divider is held only while the core and AXI resets are both
       asserted, so it runs through an AXI reset alone and the register file
       is cleared on real edges. A hold that started only on the falling edge
       of the synchronized AXI reset left the divider unknown after power-up in
       a four-state simulation, so the hold follows both resets' levels.
     - Bench AXI reset run, which reads every register back after
       ``axi_rst_n`` rises.
   * - T2
     - A 400 ns ``rst_acq_n`` at image beat 2,000 leaves the outcome open: the
       frame store gets a partial image with or without ``img_last``.
     - serious
     - Acquisition and AXI resets abort a frame only until its last
       ``acq_last`` is accepted. A core reset ends an image without
       ``img_last``.
     - Bench reset runs in the load and in the image read-out.
   * - T3
     - The specification had no floorplan, port sides, channel widths, layers,
       drop split or clock plan, although the slice outline is fixed at RTL
       freeze.
     - serious
     - Floorplan and Clock tree sections added; the derived figures are in
       the floorplan guide.
     - The floorplan check script on the placed slice, and the top flow's
       grid check of the slice positions.
   * - T4
     - The pairing rule ``i ^ 1`` taken in the logical index of ``X_INV``
       puts all four reads of every group of stages 2 to 5 in one bank.
     - minor
     - ``X_INV`` stages 2 to 5 pair ``n`` with ``n ^ 16``.
     - The model's schedule replay.
   * - T5
     - The turn text said a sub-phase starts once the last write is done, but
       the writes of steps 253 to 255 run into the next sub-phase.
     - minor
     - The text gives the overlap and the real end (cycle 795).
     - The model's schedule replay of the sub-phase boundaries.
   * - T6
     - A beat without ``acq_first`` at the FIFO head while no frame runs had
       no defined outcome and could hold ``acq_ready`` low for good.
     - minor
     - Outside a frame the distributor drops beats until one carries
       ``acq_first`` while ``ENABLE`` is set.
     - Bench protocol-error run.
   * - T7
     - ``ABORT`` meeting the ``ctl_done`` of a finishing ``LOAD_TT`` gives a
       second done strobe; a load word can reach a slice before its
       ``LOAD_TT``; ``ctl_run`` had no lead.
     - minor
     - One ``ctl_done`` per command, none for ``ABORT``; ``LOAD_TT`` four
       cycles ahead of the first word and ``ABORT`` four after the last;
       ``ctl_run`` four cycles ahead.
     - Bench reset and protocol-error runs; the sequencer's assertions.
   * - T8
     - The FIFO depth was not given, so the fall of ``acq_ready`` could not be
       verified.
     - minor
     - Eight beats, stated in the interface.
     - Bench workload run.
   * - T9
     - An angle entry written in the cycle its angle starts, or between its
       two registers, gives a mixed parameter set; the read channel rule was
       missing.
     - minor
     - The sample sees the old value, and entries are written before their
       angle starts; ``axi_arready`` is low while ``axi_rvalid`` is high.
     - Bench run with AXI writes during a frame.
   * - T10
     - An AXI reset during ``ELEM`` let the aborted step run on with
       ``BUSY`` set and an abort record appearing after software had
       re-initialized.
     - minor
     - An AXI-reset abort is not recorded; ``BUSY`` stays set and no frame
       starts until the aborted step ends.
     - Bench AXI reset run.

Review of the register clock gates
----------------------------------

The register clock gates of release 1.2 changed the clock architecture, so the
specification's plan for them (Register clock gates) was reviewed against the
requirements in the same way, before the gated layouts were judged.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan said that the SRAM clock's advance on the gated bank
       registers (0.72 ns at slow, 0.30 ns at fast) closes the SRAM's hold on
       every input. It does not: at fast an address path needs 0.20 ns of its
       own (0.45 ns hold less the 0.30 ns advance, plus 0.05 ns), and a path
       sized at slow gives about 0.14 ns there.
     - moderate
     - The plan now says that the advance covers part of the hold and that
       the hold repair closes the rest at both corners with delay cells at
       the SRAM inputs, as before.
     - Sign-off hold at the fast and slow corners of ``signoff-clean-3``
       (+0.078 ns at fast, at bank 3's ``A_DIN[4]``).
   * - G2
     - The idle-to-full ratio was not stated for the gated design. At idle
       every register gate of a slice sits behind the closed root gate, so
       the gates lower full-load power alone and raise the ratio.
     - moderate
     - Full-load and idle power are measured on the gated layouts with the
       workload's activity, and the power split gives the gated registers and
       the gates apart.
     - ``power-ratio-6``: 89.8 mW at full load, 5.3 mW at idle (6.0%).
   * - G3
     - The exceptions rested on what synthesis decided, not on a stated rule.
       By the width rule alone the angle table (16 entries of four 16-bit
       fields) would take 128 gates, and a pointer pair or the reset
       controller could form a group of eight.
     - moderate
     - The plan lists every exception with its reason. The reset controller is
       excluded from gating by name, and the registers on ``clk_axi_int`` and
       the FIFO entries are behind gates of the RTL that open only on an
       access or a write. The power split counts the registers behind a
       register gate at each level, so a change in synthesis shows in it.
     - Synthesis log and power split of ``signoff-clean-3``.
   * - G4
     - The acquisition FIFO's entries (eight of 130 bits on ``clk_acq``) were
       missing from the register counts.
     - moderate
     - Listed: each entry is behind its own gate of the RTL, opened by its
       write, and has no multiplexer.
     - Specification, Register clock gates.
   * - G5
     - The plan did not say how the equivalence proof treats the gates that
       synthesis adds, which have no instance in the RTL.
     - moderate
     - The proof compares each gated register as a register with an enable,
       with ``scan_en`` held low, and passes with the job that served before.
     - ``make slice-equivalence`` on the gated slice, sign-off's equivalence
       checks.
   * - G6
     - A group of nine bits split eight and one gives a gate that costs more
       clock load than it saves.
     - minor
     - None needed: synthesis splits groups evenly, and in the gated slice
       every gate drives four to eight registers.
     - Netlist of the gated slice (run ``gating-1``).
   * - G7
     - A gate that is open in nearly every cycle of its unit (bank address
       registers during the transform) only adds its clock pin.
     - minor
     - Not changed. Groups are chosen by width, and the measured split shows
       the net gain at the workload's activity.
     - Power split of ``power-ratio-6``.

Review of ECO 1
---------------

The angle-taken interrupt and the angle count of ECO 1 changed the register
file's interface and its crossing from the core, so the changed specification
and interface were reviewed against the requirements alone, with concrete
cases: the phase of the half-rate capture, each reset alone, W1C against the
event and an abort in mid-angle. The reviewer also worked through the cases
below and found no fault in them: one event in either phase, one core period
of setup from the copy to the register file, a reset of the AXI port alone in
mid-frame, both resets together, a link error in an angle, a beat with
``acq_first`` in a frame, two frames back to back, the count modulo 16, and
the firmware's use of the interrupt in normal frames.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The interface said that the bit is set on the second or third
       ``clk_axi`` rise after the take. Walked through the described
       mechanism, a beat taken on a ``clk_axi_int`` rise is seen on the first
       rise after it and one taken between rises on the second.
     - high
     - Both documents now give the first or second rise, two or three core
       cycles, and say which core edges load the copy.
     - Bench: the ``frame16`` run alternates the phase of the ``acq_last``
       acceptance and checks one event per angle; every run bounds the rise
       of ``axi_irq`` from the accepted beat.
   * - E2
     - The take is inside the core, so no bench can check the latency from
       it at the ports.
     - medium
     - The interface ties the take to the first load word and gives the
       port-level figure seen in the bench with the FIFO empty.
     - Bench: the monitor of every run fails when ``axi_irq`` rises fewer
       than two ``clk_axi`` edges after the ``acq_last`` beat is accepted, or
       later than three edges after the eighth following beat.
   * - E3
     - A frame of 16 angles reads ``ANGLES_TAKEN`` 0 at its end, as before
       its first angle, and the advice to tell them apart by
       ``IRQ_STATUS[0]`` or ``STATUS.BUSY`` fails in the frame's tail.
     - medium
     - The field stays four bits, as specified. The interface drops the
       advice and says that firmware running 16 angles counts the events.
     - Bench: ``frame16`` checks the count through 16 and 0 at the end.
   * - E4
     - When the next frame's first beat waits in the FIFO, ``ANGLES_TAKEN``
       returns to zero a few cycles after the frame ends, before a handler
       can read it.
     - medium
     - The interface states that the count holds only until the next frame
       starts.
     - Review bench, ``test=next_frame``: every read of ``STATUS`` while
       the next frame's first beat waits in the FIFO and the frame is not yet
       done gives the frame's count, and the count then reads 0 and 1 in
       turn. Fault ``count_cleared_while_waiting``.
   * - E5
     - A first beat taken just before ``rst_core_n`` can lose its clear, and
       the count keeps the previous frame's value; the window was not given.
     - medium
     - The reset table gives the window (four core cycles before to three
       after the reset falls) and both outcomes.
     - Bench: ``core_reset`` checks the kept fields. Review bench,
       ``test=clear_window``: the fall of ``rst_core_n`` is stepped by one
       core cycle across the first beat's take, and every offset outside the
       window must keep or clear the count as the table says. Fault
       ``clear_in_reset``.
   * - E6
     - The reset rows said "accepted" for the last ``acq_last``, while the
       specification aborts a frame until the distributor has taken it. A
       beat accepted but not yet taken when ``rst_acq_n`` falls is lost.
     - medium
     - The rows say "taken by the core".
     - Bench: ``acq_reset`` steps eight resets around the end of the first
       load.
   * - E7
     - "The written 1 clears nothing" could mean that the whole write is
       void.
     - medium
     - Each bit is decided alone; the row says so.
     - Bench: ``registers`` clears bits 1:0 and bit 2 apart; ``frame16``
       lands W1C writes before, on and after the event's edge.
   * - E8
     - A read that meets an event on one edge was not in the table.
     - medium
     - New row: the read returns the value before the event.
     - Review bench, ``test=event_edge``: reads of ``STATUS`` and
       ``IRQ_STATUS`` accepted one edge before, on and one edge after the
       edge that raises ``axi_irq`` in one phase of ``clk_axi``, and on that
       edge in the other. Fault ``edge_read_after_event``.
   * - E9
     - If the register file stopped loading its sample while it ignores
       events, a core reset after an odd number of events would give a false
       event when the flag falls.
     - medium
     - The specification says that the sample loads on every rise, events
       ignored or not.
     - Bench: ``core_reset`` checks that ``axi_irq`` stays low after the
       reset.
   * - E10
     - One toggle for both events would make a frame's first beat count as
       an angle, and the events are 2,047 beats apart, not 2,048.
     - medium
     - Two toggles, one for each event; the figure is 2,047.
     - Bench: ``back_to_back`` checks the counts 1, then 0 to 4.
   * - E11
     - ``axi_irq`` could rise during ``rst_axi_n`` before the register file
       is cleared.
     - low
     - None needed: the top holds ``axi_irq`` low while ``axi_rst_n`` is low.
       The reset row now says so.
     - Bench: ``axi_reset``.
   * - E12
     - "Frame aborted in mid-angle" was ambiguous for an abort after the
       angle's ``acq_last`` was taken.
     - low
     - The row names an abort before the angle's ``acq_last`` is taken.
     - Bench: ``link_error`` with an early ``acq_last`` in angle 1.
   * - E13
     - "The FIFO never holds two angles" fails after an abort.
     - low
     - The claim is limited to frames that end normally, and the
       specification says why firing on the abort interrupt is safe.
     - By reasoning only.
