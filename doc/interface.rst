Interface
=========

``mig_engine`` takes acquisition beats on ``clk_acq``, sends the image on
``clk_core`` and is programmed through an AXI4-Lite register port on the
forwarded ``clk_axi``. Each of its four ``mig_slice`` copies is connected to
the center band through ports of its own, all on ``clk_core``. The tables
below give what you see at these ports and registers, and the outcome wherever
two requests can meet on one address or resource. The function behind them is
in the Plane-wave migration engine specification.

Engine ports
------------

=====================  ====  =========  ==============================================
Port                   Dir   Clock      Function
=====================  ====  =========  ==============================================
``clk_core``           in    -          core clock, 120 MHz
``clk_acq``            in    -          acquisition clock, 40 MHz, asynchronous
``rst_core_n``         in    async      core reset, active low
``rst_acq_n``          in    async      acquisition reset, active low
``rst_axi_n``          in    async      register-port reset, active low
``acq_valid``          in    clk_acq    beat valid
``acq_ready``          out   clk_acq    beat accepted when both are high
``acq_data[127:0]``    in    clk_acq    eight samples, sample ``8b + i`` in bits ``16i+15:16i``
``acq_first``          in    clk_acq    first beat of a frame
``acq_last``           in    clk_acq    last beat of an angle
``img_valid``          out   clk_core   image beat valid
``img_ready``          in    clk_core   image beat accepted when both are high
``img_data[63:0]``     out   clk_core   two pixels, word format of the specification
``img_last``           out   clk_core   last beat of the image
``clk_axi``            out   -          ``clk_core`` divided by two, forwarded
``axi_rst_n``          out   clk_axi    reset for the register-port master
``axi_awvalid``        in    clk_axi    AXI4-Lite write address channel
``axi_awready``        out   clk_axi
``axi_awaddr[11:0]``   in    clk_axi
``axi_wvalid``         in    clk_axi    write data channel
``axi_wready``         out   clk_axi
``axi_wdata[31:0]``    in    clk_axi
``axi_wstrb[3:0]``     in    clk_axi
``axi_bvalid``         out   clk_axi    write response channel
``axi_bready``         in    clk_axi
``axi_bresp[1:0]``     out   clk_axi
``axi_arvalid``        in    clk_axi    read address channel
``axi_arready``        out   clk_axi
``axi_araddr[11:0]``   in    clk_axi
``axi_rvalid``         out   clk_axi    read data channel
``axi_rready``         in    clk_axi
``axi_rdata[31:0]``    out   clk_axi
``axi_rresp[1:0]``     out   clk_axi
``axi_irq``            out   clk_axi    level, ``IRQ_STATUS & IRQ_ENABLE`` not zero
``scan_en``            in    -          scan shift enable
``test_mode``          in    -          test clocks and reset bypass
``scan_in[19:0]``      in    see below  chains 0 to 15 through the slices, 16 to 19 the top's
``scan_out[19:0]``     out   see below
=====================  ====  =========  ==============================================

In ``shift`` every scan port is timed on ``clk_core``. Each of the top's own
chains holds the flip-flops of one clock domain, so in ``func`` the ports of
chains 16 to 19 are timed on the clock of the flops at their ends
(``clk_acq`` for the acquisition chain, ``clk_axi_int`` for the register
chain, ``clk_core`` otherwise).

Slice ports
-----------

All slice ports are on ``clk_core``. Every output is driven by a register and
every input is captured by a register at the slice edge.

=========================  ====  ==================================================
Port                       Dir   Function
=========================  ====  ==================================================
``clk_core``               in    core clock
``rst_core_n``             in    synchronized core reset, active low
``scan_en``                in    scan shift enable
``test_mode``              in    test mode
``scan_in[3:0]``           in    four scan chains
``scan_out[3:0]``          out
``slice_id[1:0]``          in    quadrant number, tied at the top
``ctl_run``                in    frame in progress; opens the slice's root clock gate
``ctl_valid``              in    one-cycle command strobe
``ctl_op[2:0]``            in    command, table below
``ctl_first``              in    first angle of the frame (``LOAD_TT``, ``INTERP``)
``ctl_array``              in    ``TURN`` on the working (0) or accumulator (1) banks
``ctl_coef_a[15:0]``       in    Stolt coefficient ``coef_a``, Q8.8
``ctl_coef_b[15:0]``       in    Stolt coefficient ``coef_b``, Q8.8
``ctl_phase0[15:0]``       in    phase at source bin 0
``ctl_phase_step[15:0]``   in    phase step per source bin
``ctl_scale[6:0]``         in    stage scaling mask for ``KZ_INV`` (bits 6:0) or ``X_INV`` (bits 5:0)
``ctl_done``               out   one-cycle strobe when the command has finished
``xm_req_valid``           out   master request (reads only)
``xm_req_slice[1:0]``      out   target slice
``xm_req_bank[1:0]``       out   target bank ``{array, bank}``
``xm_req_addr[8:0]``       out   target SRAM address
``xm_rsp_valid``           in    read data returned
``xm_rsp_data[63:0]``      in
``xs_req_valid``           in    slave request
``xs_req_write``           in    write (load) or read
``xs_req_bank[1:0]``       in    ``{array, bank}``
``xs_req_addr[8:0]``       in    SRAM address
``xs_req_data[63:0]``      in    write data
``xs_rsp_valid``           out   read data valid, five cycles after ``xs_req_*`` at the port
``xs_rsp_data[63:0]``      out
=========================  ====  ==================================================

Commands
~~~~~~~~

=====  ===========  ===================================================================
Code   Command      Action
=====  ===========  ===================================================================
0      ``ABORT``    end a running ``LOAD_TT`` early (drop the load buffer, finish in-flight writes); nothing while idle
1      ``LOAD_TT``  take load writes and run the time transform as lines land
2      ``TURN``     turn the banks that ``ctl_array`` selects, all slices in one cycle
3      ``ELEM``     forward element transform on the working banks
4      ``INTERP``   interpolate the working banks into the accumulator
5      ``KZ_INV``   inverse transform of each accumulator line
6      ``X_INV``    inverse transform of each accumulator column
=====  ===========  ===================================================================

The sequencer sends a command to all four slices in the same cycle, and
waits for all four ``ctl_done`` strobes. Every command but ``ABORT`` is sent
only while the slice is idle. Each command gives exactly one ``ctl_done``; a
``LOAD_TT`` that ``ABORT`` ends gives its own, and ``ABORT`` gives none. The
parameters are valid with ``ctl_valid`` only, and the slice keeps its own copy.
The sequencer sends load words only during ``LOAD_TT``; a slice writes every
load word it receives. Code 7 is not used and is ignored.

Registers
---------

The register file is on ``clk_axi``. Addresses are byte addresses; only
aligned 32-bit accesses are defined. Unmapped addresses read as zero and
ignore writes. Every response is OKAY.

=============  ===============  ====  ==========  =================================================
Offset         Name             Type  Reset       Fields
=============  ===============  ====  ==========  =================================================
0x000          ``CTRL``         RW    0x00000000  ``[0]`` ENABLE, ``[7:4]`` ANGLES (angles per frame minus one)
0x004          ``SCALE``        RW    0x00001FFF  ``[6:0]`` KZ_INV stage scaling, ``[12:7]`` X_INV stage scaling
0x008          ``STATUS``       RO    0x00000000  ``[0]`` BUSY, set from a frame's start until its
                                                  ``img_last`` is accepted or, after an abort, until
                                                  the running step has ended; 0 while the core is in
                                                  reset, ``[1]`` ABORT reads ``IRQ_STATUS[1]``,
                                                  ``[23:8]`` FRAMES done, ``[28:24]`` ANGLES_TAKEN
0x00C          ``IRQ_STATUS``   W1C   0x00000000  ``[0]`` frame done, ``[1]`` frame aborted, ``[2]`` angle taken
0x010          ``IRQ_ENABLE``   RW    0x00000000  ``[2:0]``, one enable for each ``IRQ_STATUS`` bit
0x014          ``ID``           RO    0x4D494703  constant
0x100 + 8n     ``STOLT[n]``     RW    0x00000000  ``[15:0]`` coef_a, ``[31:16]`` coef_b, for angle ``n`` = 0 to 15
0x104 + 8n     ``PHASE[n]``     RW    0x00000000  ``[15:0]`` phase0, ``[31:16]`` phase_step
=============  ===============  ====  ==========  =================================================

Write strobes select bytes. Bits outside the fields read 0 and ignore writes.
``STATUS.FRAMES`` counts done frames modulo 65,536 and survives a core reset.
A write is accepted when address and data are both valid and no write response
is pending. A read is accepted only while no read response is pending, so
``axi_arready`` is low while ``axi_rvalid`` is high. The acquisition FIFO holds
eight beats.

Angle events
~~~~~~~~~~~~

The core takes a beat from the acquisition FIFO when the distributor accepts
it for a running frame and passes it to the slices. A beat that breaks the
link rule aborts the frame and is not taken, and beats that are dropped while
no frame runs are not taken either.

``IRQ_STATUS[2]`` (angle taken) is set when the core takes a beat that carries
``acq_last``. By then every record of that angle has entered the core, and its
FIFO entries are free. The core takes a beat on the ``clk_core`` edge that
registers its first load word for the slices. The bit is set on the first or
second ``clk_axi`` rising edge after that edge (two or three core cycles
later), and ``axi_irq`` rises on the same edge when ``IRQ_ENABLE[2]`` is set.
Seen at the ports, the FIFO's crossing comes on top: with the FIFO empty,
``axi_irq`` rose three to four ``clk_axi`` edges after the ``acq_last`` beat
was accepted at ``acq_ready`` in the testbench. Every angle of a frame sets
the bit once, the last angle included. An angle whose ``acq_last`` beat is
never taken sets nothing.

``STATUS.ANGLES_TAKEN`` counts the angles of the current frame whose
``acq_last`` beat has been taken. It returns to zero when the core takes the
first beat of a frame (the beat with ``acq_first``), counts up by one at each
``IRQ_STATUS[2]`` event, and then holds until the next frame's first beat is
taken, so it still reads the count after a frame is done or aborted, until
the next frame starts. Where the next frame's first beat already waits in the
FIFO, that is a few core cycles after the engine becomes idle. The clear and
the count change with the same latency as ``IRQ_STATUS[2]``. The field is five
bits wide and reads 0 to 16 in a frame, so a frame of 16 angles reads 16 once
all of them are taken.

A frame has at most 16 angles, so the count never passes 16. A first beat lost
to ``rst_core_n`` (see Reset of one domain alone) loses its frame too, and no
angle is counted until the next first beat clears the count, so no port
sequence takes it past 16. Were that rule broken, the field would count on
modulo 32, the 17th to 31st angles reading 17 to 31 and the 32nd 0.

``ID`` reads 0x4D494703 in this revision of the engine. Revisions lists the
earlier values.

Where requests meet
-------------------

===================================================================  ==========================================================
Case                                                                 Outcome
===================================================================  ==========================================================
AXI read and write of one register accepted together                 the read returns the value before the write
AXI read accepted on a later edge than a write to the same register  the read returns the written value
Write to ``IRQ_STATUS`` in the cycle an event sets it                each bit is decided alone: a bit whose event comes on the
                                                                     edge that accepts the write stays set, and the other bits
                                                                     written with 1 are cleared
Read of ``IRQ_STATUS`` or ``STATUS`` on an event edge                the read returns the value before the event
Write to ``IRQ_ENABLE`` or ``IRQ_STATUS``, or an event               ``axi_irq`` after that ``clk_axi`` edge is
                                                                     ``IRQ_STATUS & IRQ_ENABLE`` not zero, of the registers
                                                                     as the edge leaves them
Angle taken in either phase of ``clk_axi``                           the event reaches ``IRQ_STATUS[2]`` exactly once,
                                                                     whichever of the two ``clk_core`` cycles of a
                                                                     ``clk_axi`` period takes the beat
Last angle of a frame taken                                          ``IRQ_STATUS[2]`` is set for it some time before
                                                                     ``IRQ_STATUS[0]``, which waits for ``img_last``
Frame aborted before an angle's ``acq_last`` is taken                that angle sets no ``IRQ_STATUS[2]``; ``ANGLES_TAKEN``
                                                                     holds the number of angles taken before the abort
                                                                     until the next frame's first beat is taken
AXI write to ``CTRL`` or ``SCALE`` during a frame                    takes effect at the next frame start
AXI write to an angle entry during a frame                           takes effect at that entry's next angle start; an angle
                                                                     that starts in the cycle of the write samples the old
                                                                     value, so write an entry only before its angle starts
Write and address channels                                           a write is accepted when address and data are both valid,
                                                                     and only while no write response is pending
Two crossbar requests to one slave port in one cycle                 never scheduled; an assertion fails
A local and a remote access to one bank in one cycle                 never scheduled; the SRAM wrapper's assertion fails
FIFO full                                                            ``acq_ready`` low; the beat waits at the front end
FIFO empty                                                           the distributor waits; the slices idle or transform
Image back-pressure                                                  the image reader stops issuing reads while its 16-entry
                                                                     buffer could overflow; no beat is lost or repeated
Beat with ``acq_first`` while a frame runs                           before the frame's last ``acq_last`` is taken, the frame
                                                                     is aborted, and after it the frame completes; either way
                                                                     that beat starts the next frame once the engine is idle;
                                                                     ``ANGLES_TAKEN`` holds until that beat is taken, then
                                                                     returns to zero
===================================================================  ==========================================================

Reset of one domain alone
-------------------------

=================  ==================================================================================
Reset              Effect
=================  ==================================================================================
``rst_core_n``     the core stops at once: a frame in progress is lost and an image in progress ends
                   without ``img_last``; both FIFO pointers are cleared and ``acq_ready`` is low until
                   both FIFO sides are out of reset; the register file keeps its contents and sets
                   ``STATUS.ABORT`` if a frame was running; ``clk_axi`` keeps running.
                   Outside test mode, a frame whose ``img_last`` was accepted before ``rst_core_n``
                   falls is done: its done is counted and no abort is recorded.
                   ``IRQ_STATUS[2]``, ``IRQ_ENABLE[2]`` and ``ANGLES_TAKEN`` keep their values. An
                   ``acq_last`` or first beat that the core takes two to three core cycles after
                   ``rst_core_n`` falls may be lost, so ``ANGLES_TAKEN`` can miss that angle or keep
                   the previous frame's count; earlier events are counted once
``rst_acq_n``      both FIFO pointers are cleared; a frame whose last ``acq_last`` has not been
                   taken by the core is aborted and ``STATUS.ABORT`` is set; the core drops beats until one
                   carries ``acq_first``. ``IRQ_STATUS[2]``, ``IRQ_ENABLE[2]`` and ``ANGLES_TAKEN``
                   keep their values, so ``ANGLES_TAKEN`` gives the angles taken before the abort
``rst_axi_n``      every register returns to its reset value; ``clk_axi`` keeps running (it stops low
                   only while the core is reset too); a frame whose last ``acq_last`` has not been taken is aborted
                   without a record; ``axi_rst_n`` rises at the 16th to 20th ``clk_axi`` edge after the reset ends.
                   ``IRQ_STATUS[2]``, ``IRQ_ENABLE[2]`` and ``ANGLES_TAKEN`` read 0 afterwards, and the
                   aborted frame adds no angle event; ``axi_irq`` is held low while ``axi_rst_n`` is low
=================  ==================================================================================

``acq_ready`` falls a few cycles after ``rst_core_n`` or ``rst_acq_n``, once the
synchronizers have passed the reset on. Beats accepted in between are lost with
the rest of the FIFO or, if the core takes them first, count as taken before the
reset, so send a frame's first beat only after ``acq_ready`` has fallen and
risen again, or 400 ns after the reset ends.

Every reset must be held low for at least 400 ns and 16 ``clk_acq`` periods. No
port accepts a transfer while the logic behind it is in reset: ``acq_ready``,
``img_valid``, ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low.

Revisions
---------

==========  ==============  ===============================================
Release     ``ID``          Change at this interface
==========  ==============  ===============================================
1.0 to 1.2  0x4D494701      the ports, commands and registers above, without
                            angle events
1.3         0x4D494702      angle events (``IRQ_STATUS[2]``, ``IRQ_ENABLE[2]``,
                            ``STATUS.ANGLES_TAKEN``), made as ECO 1 on the
                            release 1.2 layout
1.4         0x4D494702      none: ECO 1 taken into the RTL, spare cells added
                            and the top's clock tree rebuilt
1.5         0x4D494703      ``STATUS.ANGLES_TAKEN`` widened to ``[28:24]``, 0 to
                            16, made as the metal-only ECO 2 on the release
                            1.4 layout
1.6         0x4D494703      ``axi_irq`` follows an ``IRQ_ENABLE`` write on
                            the edge that accepts it; outside test mode a
                            frame whose ``img_last`` was accepted before
                            ``rst_core_n`` falls counts as done; ECO 2
                            taken into the RTL and the top laid out again
==========  ==============  ===============================================

