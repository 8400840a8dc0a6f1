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

Review of release 1.4
---------------------

Release 1.4 adds clusters of spare cells at both levels and gives the top's
ungated port registers a clock branch of their own (specification, Spare cells
and Clock tree). Both change the clock and test plans, so these sections were
reviewed against the requirements alone, with concrete cases: a metal-only
change in the register file that adds one register and three gates, the clock,
reset and hold of a used spare flip-flop, the tie-offs, the 150 um rule, the
scan chains and the port branch. Cell figures come from the PDK's Liberty views
(typical, slow and fast) and its LEF. Clock latencies come from the Clock tree
sections of the specification and the floorplan guide and from the latency
table of the integration notes. The layout scripts, the RTL and the run records
were not read, and nothing was run.

The following cases showed no fault. A tie cell drives at most eight inputs,
which is the Liberty fanout limit, and the 24 and 26 tied inputs of the two
mixes give their three and four tie cells. Open outputs and the short tie nets
inside a cluster raise no DRC, LVS or antenna issue, because every tie net
carries the tie cell's diffusion. A tied spare flip-flop holds 0 in shift and
in capture, and in test mode its reset pin is reached directly. The cluster
areas (208.6 and 210.4 um2 from the typical Liberty) give shares of 2.78% and
2.60%, which stay within 1% to 3% on the larger routed areas too. A used top
spare in a ``clk_core`` change sees the clock about 0.21 ns ahead of the mean at
the fast corner, and its cluster's own delay cell closes the hold that this
costs. The port branch's registers gain hold towards the band's other ungated
registers. Paths into them from the band's leaves lose about 0.21 ns at the
fast corner, which ordinary hold repair closes. ``img_ready`` keeps its hold
margin, because its budget counts from the mean that the branch's registers
now meet.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A register-file change adds a one-bit configuration register at a new
       offset, with a multiplexer, an address decode gate and a read-data gate,
       and takes the spare flip-flop of a cluster in the center region. The
       plan keeps its clock and reset, so the new register runs on
       ``clk_core`` at 120 MHz instead of ``clk_axi_int`` and is cleared by the
       core reset. A core reset then clears it although the register file
       keeps its contents, and an AXI reset leaves it as it was although every
       register returns to its reset value (Interface, Reset of one domain
       alone). Sign-off's equivalence check, which compares each register's
       clock and reset, fails on the change. Hold fails as well. The spare sits
       on a band leaf at about 0.89 ns at the fast corner (the 1.096 ns mean
       less the 0.207 ns early register), and the read-data register at
       1.734 ns. With 0.17 ns from clock to ``Q`` and 0.07 ns in the
       ``sg13g2_a22oi_1``, the path is about 0.6 ns short, which takes four to
       seven ``sg13g2_dlygate4sd1_1`` (0.08 to 0.15 ns each) from as many
       clusters. The 1,064 ``clk_acq`` registers at the west end are in the
       same position, so the 150 um rule counts 2,169 of the top's 4,450
       registers as served by spares that they cannot use.
     - serious
     - Each top cluster carries a spare flip-flop for every clock domain among
       the registers within its reach. Clusters in the center region add one
       on ``clk_axi_int`` with the register file's reset, and clusters in the
       acquisition region one on ``clk_acq`` with the acquisition reset. Each
       is hung on its own domain's tree, so that the tree builder balances it,
       and costs 63.5 um2. The 150 um rule is measured from each register to
       the nearest spare of its own clock and reset.
     - Each top cluster takes a ``clk_core`` spare flip-flop where ``clk_core``
       registers lie within its reach, and the register file and the FIFO
       take the fewest spare flip-flops of their own domain and reset that
       reach their registers within 300 um, since they run at 60 and 40 MHz
       and a spare of each domain within 150 um took 3.25% of the top's area
       (``spares-2``, ``spares-3``). Covered by ``engine-floorplan-check``
       and ``engine-spares-routed`` in run ``signoff-clean-6`` (spare check
       items ``flop nets`` and ``reach`` in each domain, placed and routed)
       and by the bad input that puts a ``clk_acq`` register among the other
       domains' spares (``tests/floorplan/spares_bad_input.sh``). The
       ``clk_axi_int`` spares clear asynchronously and the register file
       synchronously (specification, Clock domains and resets).
   * - R2
     - The register of R1 is either left off every chain or linked into the
       nearest chain. Left off, it is a functional register outside scan,
       against full scan. Linked, its nearest chain in the center region can
       be 18 or 19 (``clk_core``) rather than 17, which breaks the top's
       rule of one clock domain to a chain. Any link also makes its chain one
       flop longer (chain 17 from 1,105 to 1,106), and the scan checks, which
       hold the stitched lengths, then fail. The two new links run from a
       flop's ``Q`` to the next ``SCD`` with no logic between, and the plan
       does not ask for their shift hold.
     - moderate
     - A change that uses a spare flip-flop links it in metal into a chain of
       its own clock domain, between two neighbouring flops of that chain. It
       cuts one ``Q`` to ``SCD`` link and joins ``SCE`` to the nearest
       ``scan_en`` net. The scan checks take each chain's length as the
       stitched length plus the flops that the change records, and the shift
       hold of both new links is checked at the fast corner.
     - Specification, Spare cells, Scan. ``scan-check`` of run ``spares-2``
       traces the chains in the netlist, so a linked spare shows in the
       lengths. No change has linked a spare, so neither the link nor its
       shift hold has been exercised.
   * - R3
     - A slice spare flip-flop lies ahead of the root clock gate, where only
       the ``ctl_*`` port-in branch is padded until its mean meets the root
       gate tree's (floorplan guide, Clock tree). A spare elsewhere in the
       slice hangs beside the root gate's own clock pin and sees the clock
       before the registers by the root gate tree's latency (1.672 to 1.993 ns
       at the slow corner, up to 0.79 ns at the fast one). Used as a pipeline
       register that feeds a bank register through one ``sg13g2_a22oi_1``, it
       is about 0.4 ns short of hold at the fast corner and takes two
       ``sg13g2_dlygate4sd3_1`` (0.24 to 0.32 ns each) from two clusters.
       Paths into it lose about 1.7 ns of setup at the slow corner. A change
       finds it balanced with the core registers only if the spares hang on
       the padded ``ctl_*`` branch, which the plan does not say.
     - moderate
     - The slice's spare flip-flops are sinks of the root gate's tree, balanced
       with the registers and stopped at idle like them. Only the clusters
       next to the ``ctl_*`` registers keep a spare on the padded ``ctl_*``
       branch, for a change that must run at idle. Once the tree is built, each
       spare's latency is compared with the registers' spread at both corners.
     - Run ``spares-2``: ``slice-floorplan-check`` (spare gates on the root
       gate's output) and ``slice-spares-routed`` (spare latency at slow and
       fast against the registers). No spare stays on the ``ctl_*`` branch
       (specification, Spare clock gates).
   * - R4
     - The slice's spare flip-flops are clocked at idle. With 21.5 fJ of
       internal energy a cycle while ``Q`` holds and a 2.94 fF clock pin
       (typical Liberty), a spare takes about 3.1 uW at 120 MHz, or 0.19 mW for
       the 60 of a slice. The ungated tree that reaches 60 clusters across the
       slice adds about 5 to 8 mm of clock wire at 0.145 fF/um, or 0.12 to
       0.2 mW, and its buffers about 0.05 mW. With the top's 50 spares this is
       about 1.6 to 2.0 mW for the engine at idle and at full load, an estimate.
       Against the measured 5.3 mW at idle and 89.8 mW at full load, idle
       power rises by 30% to 37% and the idle-to-full ratio from 6.0% to about
       7.5% to 8.0%. The 15% target still holds, but the plan neither states
       the cost nor asks for the ratio to be measured again, and a unit that
       waits on battery pays it for cells that do nothing.
     - minor
     - The fix of R3 stops the slice's spares at idle, which leaves about
       0.15 mW from the top's. Full-load and idle power are measured again on
       the layouts with spares, and the note gives both figures.
     - ``power-ratio`` in run ``signoff-clean-6``: 90.54 mW at full load and 5.57 mW (6.1%) at idle, against 89.96 mW and 6.1% in release 1.3. The spare
       gates and flip-flops draw about 0.015 mW a slice at full load
       (``spares-3``).
   * - R5
     - A metal change that adds a port register, for example one that retimes
       ``img_valid``, takes a spare flip-flop in the image region. The spare
       hangs on a band leaf, 0.4 to 0.6 ns ahead of the mean at the slow
       corner, which is the offset that ``clk_port_branch`` was built to
       remove (0.440 ns for the farthest port register of the ECO 1 top,
       against a 0.5 ns window). That a new port register joins the branch
       with no change to the scripts holds for a rebuild only. The branch's
       leaves hold up to eight registers, the fanout limit, so a metal change
       cannot hang the spare on a leaf either.
     - moderate
     - The clusters within reach of the image reader hang their spare
       flip-flop on a leaf of ``clk_port_branch``, where an unused spare sits
       at the mean and costs nothing. These spares count among the eight
       registers of a leaf. The specification says that a metal change builds
       a port register only from such a spare.
     - Specification, Using the spares, and the ``clk_core`` latency of
       ``engine-spares-routed`` in run ``spares-2``. The spares stay off
       ``clk_port_branch``.
   * - R6
     - The branch leaves out the scan ports, but in functional mode the ports
       of chains 18 and 19 are timed on ``clk_core`` with budgets of 1.667 ns
       (integration notes, Port budgets). The first and last flops of those
       chains are therefore registers on port paths for sign-off's clock
       check. A chain that starts or ends on an ungated register leaves it on a
       band leaf, 0.4 to 0.6 ns ahead of the mean at the slow corner, which at
       the far end is over the 0.5 ns window. The branch also aims at the mean
       of the band's registers, while the specification measures the limit
       against the mean of the top's registers and the integration notes give
       the window about the mean of the registers at the top's own ports.
       These means differ whenever the share of ungated registers differs
       between the sets.
     - minor
     - The branch takes every ungated ``clk_core`` register on a port path
       that is timed in any mode, the scan ports of chains 18 and 19
       included, or scan stitching starts and ends those chains on gated
       flops. The specification names one mean, the one that sign-off's clock
       check uses, and the branch aims at it.
     - Fixed in the tree script: the walk back now starts at every output but
       the forwarded clock, ``scan_out`` included. The scan inputs reach only
       ``SCD`` pins, which functional mode holds out by ``scan_en``. Chains 18
       and 19 end on gated image-reader flops, so the branch keeps its ten
       registers. The specification names the mean of the top's ``clk_core``
       registers, clock gates and slices left out, which the registers below
       the band head give but for the divider's two. Sign-off's figure is
       0.143 ns at slow (``engine-skew-1``, run ``skew-3``), and the clean
       sign-off run repeats it.
   * - R7
     - Three figures of the count are wrong. A free core of about 950,000 um2
       over 33,800 um2 a cluster is 28.1, so at least 29 clusters are needed,
       not 28. One cluster in the middle of the band reaches 130 um up and
       down, less than half of the band's 294 um of rows between the slice
       halos, so the figure of about 110 um a cluster holds only for two rows
       of clusters that each cover half the band (2 x (130 - 73.5) = 113 um).
       The floorplan guide's band regions place the image region up to
       2838 um, past the core's east edge at 2824.32 um on the 2829.12 um die.
       That is the figure of the earlier 2842.56 um outline, so the east end of
       the band that the last clusters must reach is misstated.
     - minor
     - The specification gives 29 and says that the band is covered in two
       rows of clusters. The band regions table gives the placed ends on the
       current outline.
     - Specification, Count and placement (29 clusters, two rows), and the
       floorplan guide's band regions from the placed database of run
       ``spares-2``.
   * - R8
     - The 150 um rule and its 20 um margin are checked on the placed database
       only, while a metal change is made on the routed one. The band's units
       stay in their regions, but the reset controller's registers and the
       divider's are free cells, which only the soft blockages of global
       placement keep out of the channels. From the clock tree on, the first
       120 um of each channel between the slices is a hard blockage. A
       register that placement leaves in a channel mouth then moves by up to
       120 um, six times the margin, and no check sees it.
     - minor
     - The floorplan check's reach test also runs on each level's routed
       database and fails there as on the placed one. It also fails on any
       register that stands in a channel.
     - ``slice-spares-routed`` and ``engine-spares-routed`` run the spare
       check on ``6_final.odb`` (run ``spares-2``). Registers in a channel
       mouth are not checked.
   * - R9
     - A tie cell feeds up to eight inputs, and the router lays such a net as a
       tree that can pass through one input pin on its way to the next.
       Cutting the connection of that input by hand, as the plan describes,
       leaves the inputs beyond it floating. LVS of the changed layout then
       shows the tie net split, and the floating gates can draw current
       between the rails.
     - minor
     - A change does not cut tie wires by hand. It moves the input to its new
       net in the database and lets the router route the new net and the rest
       of the tie net again. LVS of the changed layout then shows every spare
       input on a tie cell or a driver.
     - Specification, Using the spares. No changed layout has been through
       LVS.

Review of the ECO 2 plan
------------------------

The plan of ECO 2 (specification, Spare cells and Metal-only ECO 2, and the
interface's register and reset sections, as they stand at commit a7ce3de, where
the make targets below also run) was reviewed against the requirements
alone, and the reviewer worked each case through it cycle by cycle. The cases
that the plan handled as written are not listed: a read of ``STATUS`` on the
16th angle's edge returns 15 and the next read 16, ``rst_core_n`` and
``rst_acq_n`` keep a count of 16, ``rst_axi_n`` clears bit 4 through ``D``
while ``clear_n`` is low, the gate's enable meets its set-up and hold against
the gate's early clock, no hand cut touches a tie net, and an idle engine
keeps the gate shut.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Bit 4's data and the gate's enable come partly from the sequencer's
       ``clk_core`` copy registers, whose clock arrives about 1 ns before the
       spare's at the fast corner. The rule that picks among copies of a
       signal looks at held layers and distance, not hold, and the plan named
       no hold check of the changed pins.
     - major
     - ``make eco2-paths`` times every changed pin (bit 4's ``D`` and ``SCD``,
       the next flop's ``SCD``, the gate's ``GATE`` and the two read
       registers' ``D``), setup at slow and hold at fast in both modes, and
       fails under 0.25 or 0.05 ns. A shortfall takes the nearest spare delay
       cell.
     - ``make eco2-paths``, run record ``eco2-route-1``
   * - E2
     - The blockage that keeps branches off Metal5 left 1 um around the nets'
       own Metal5 wires along their whole length, so as written a new Via4
       under a trunk could be placed and the stage would stop although a
       route below Metal5 existed.
     - major
     - Via4 is left open only within 1 um of the nets' own Via4s, and Metal5
       only within 1 um of their Metal5 wires, as the route stage does; the
       plan's text said otherwise. The stage compares every held-layer shape
       of those nets with the start and stops on a difference.
     - ``eco/scripts/eco2_route.tcl``, ``make eco2-mask-list``
   * - E3
     - The plan named no bench patch and no sign-off configuration of its
       own, so the release 1.4 bench, which expects ``ID`` 0x4D494702 and a
       16-angle frame reading 0, would fail on the ECO netlist.
     - major
     - ``eco/tb.patch`` and ``eco/review_tb.patch`` patch copies of both
       benches, and ``signoff/engine_eco2.toml`` signs off the ECO top with the
       same limits and a ``[frozen]`` table.
     - ``signoff run signoff/engine_eco2.toml`` in CI and in ``make signoff``
   * - E4
     - The a22oi has four inputs and the table named two. With ``B2`` left on
       its tie cell the gate opens in every idle cycle, and a count of 16
       reads 0 one cycle later.
     - minor
     - ``hold`` drives both ``B1`` and ``B2``, and the table says so.
     - Equivalence check of the ECO top; bench ``frame16`` on both netlists
   * - E5
     - The distance to the nearest spare was defined three ways, and the
       spare check's figure could not confirm the patch's choice.
     - minor
     - One measure for the choice, the cell of each joined net nearest the
       register fed; the check's coarser figure is reported as such.
     - Specification, Metal-only ECO 2
   * - E6
     - The spare rules said a new register keeps its reset, and the
       ``clk_axi_int`` note offered only a ``D``-side clear or an exception,
       while the ECO moves ``RESET_B`` to a tie-high cell.
     - minor
     - Both paragraphs describe the tie-high method for a register that
       clears synchronously.
     - ``make eco2-spare-check`` (item ``flop clocks``)
   * - E7
     - The interface described a count of 17 to 31 that no port can reach,
       because a first beat lost to ``rst_core_n`` loses its frame too.
     - minor
     - The interface says that no port sequence takes the count past 16 and
       gives modulo 32 only as the logic's property.
     - Bench ``core_reset`` (resets at a count of 16)
   * - E8
     - The five other spare flops behind the opened gate are clocked in bit
       4's enable cycles, so a later change that opened the gate in other
       cycles would clear bit 4.
     - minor
     - The plan records them as spent for registers with their own enable.
     - Specification, Metal-only ECO 2; integration notes
   * - E9
     - The plan's spare figures disagreed with its own tables (twelve gates
       and 83 flops at the top, a ``clk_axi_int`` spare said to lie within its
       registers' spread).
     - minor
     - Corrected to nine gates and 63 flops, and the ``clk_axi_int`` spares
       are said to come up to 0.013 ns before that domain's earliest register.
     - Specification, Spare clock gates
