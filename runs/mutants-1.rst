Mutant check on the engine bench
================================

Run ``mutants-1`` takes sign-off's mutant check from a netlist that did not
build to a pass at the slice and 25 of 30 at the top. It covers the cause in
the RTL's read, the tests added for the survivors, and a sequencer hang that
the new tests found.

Cause
-----

Sign-off's mutant check reads the RTL with its own front end and writes the
mutated netlist from that read. Until commit 651f8dc the read printed, once per
slice copy::

    Warning: Driver-driver conflict for \u_transform.phase [1] between cell
    $driver$u_transform.phase.Q and constant 1'1 in mig_slice: Resolved using constant.

``pair_index`` in the transform was a static function, called with the
constants 0 and 1 from the issue block and with ``phase[1]`` from the operand
block. Its argument storage therefore had two drivers, and the read tied
``phase[1]`` to 1. The mutated netlist then assigned to a constant bit
(``assign { 1'h1, _1116_[0] } = ...``), which the simulator refuses, so no
mutant ran at either level. The crossbar also shared its loop variables ``t``
and ``m`` between combinational and clocked blocks.

Every function in the RTL is now ``automatic``, and each crossbar block has its
own loop variable. The crossbar's request and response valid registers take
next-state vectors, because a loop variable in a block with an asynchronous
reset drew an "asynchronous load value missing" warning.

With the netlist building, the unmutated run ``test=workload`` still failed on
the read's netlist at both levels (``image frame4: 4096 of 4096 beats differ``).
Replacing one slice unit at a time by its read showed the transform alone at
fault, and a test of the issue block on all 16,384 inputs narrowed it to the
slot addresses: the read wrote ``issue_slot_addr[9 * {second, bank} +: 9] = ...``
as shifts with negative offsets, which the simulator resolved differently, and
every slot but the first came out zero. The same block read by the simulator,
by Icarus Verilog and by Yosys's own Verilog front end gave the RTL's result.
The address is now written at constant offsets, one slot at a time, with the
same priority; the block's outputs are identical on all 16,384 inputs, and
sign-off's equivalence check passes on the slice rebuilt from it.

After the change the read logs show no warning at either level.

======================================  ===================  ==================
Check (signoff 1.6d)                    Before               After
======================================  ===================  ==================
Read warnings, slice / engine           1 / 4 (one a copy)   0 / 0
Mutated netlist builds                  no                   yes
Unmutated runs on the read              not run              pass
Slice mutants, all / control            not run              pass / pass
======================================  ===================  ==================

Survivors
---------

Before the bench change, ``signoff run signoff/engine.toml --only
bench,mutants`` (output folder ``build/tb-mut-engine``) caught 22 of the 30
mutants of the draw over all modules, with 26 needed. Each of the eight
survivors was traced from the RTL to the engine's ports. Three change what the
ports show and now have a test. The other five change nothing that a port can
show, so no test is written for them.

After the sequencer fix and its regression check (see Sequencer hang after an
abort), the run in ``build/tb2-engine`` draws the same 30 and 20 mutants. Four
of them lie in the sequencer and moved by a few lines only. The same five
survivors remain in the draw over all modules (3, 7, 11, 26 and 29), and the
same three in control logic (100, 102 and 103). The slice's run in
``build/tb2-slice`` draws exactly the mutants of its earlier run and leaves the
same survivors (24, 98 and 100). No new survivor appeared, so no new analysis
or test was needed.

Three checks were added to ``tb/mig_engine_tb.sv``, each at the end of an
existing run, so the bench keeps its twelve runs. They check behavior that the
Plane-wave migration engine specification (Test modes, and Clocks, resets and
modes) and the Interface document (Reset of one domain alone) require:

* ``test=core_reset``: a fourth frame1 is stopped in its image with
  ``img_ready`` held low. ``test_mode`` is set at a falling edge of
  ``clk_core`` with ``scan_en`` low, and ``rst_core_n`` is asserted between
  two ``clk_core`` edges. ``img_valid`` must be low before the next edge,
  because the reset pin reaches the flops directly in test mode. ``ID`` and
  ``STATUS`` are then read with the AXI handshake on ``clk_core``, which
  clocks the register file in test mode, and ``STATUS.ABORT`` must be set.
  Test mode is left inside a reset of all three domains, followed by a normal
  power-on reset.
* ``test=acq_reset``: ``rst_acq_n`` is asserted in mid-load of frame1, and no
  beat is offered after it. The abort must be recorded (``axi_irq``,
  ``IRQ_STATUS[1]``, ``STATUS.ABORT``), and the engine must then be idle with
  ``acq_ready`` high.

=====  =====================================================  ===========================  =====================================================
No.    Change                                                 Verdict                      Answer
=====  =====================================================  ===========================  =====================================================
13     ``test_mode`` stuck at 0 at the core reset bypass      caught, ``test=core_reset``  ``img_valid`` must clear at once on ``rst_core_n``
                                                                                           in test mode
24     ``clk_core`` stuck at 0 at the AXI test clock mux      caught, ``test=core_reset``  register reads on ``clk_core`` in test mode
16     ``acq_down`` stuck at 0                                caught, ``test=acq_reset``   ``rst_acq_n`` with no beat after it must abort
3      every command reaches the transform of ``u_slice2``    survivor, no port effect     none
7      ``SCE`` inverted at ``u_slice2.u_engine_gate``         survivor, power only         none
11     hold value of ``wr_bank[0]`` forced to 1               survivor, no port effect     none
26     ``kind0[0]`` stuck at 0 in ``drained`` (``u_slice1``)  survivor, equivalent         none
29     ``issue_kind == KIND_IDLE`` stuck at 1 in ``finish``   survivor, equivalent         none
=====  =====================================================  ===========================  =====================================================

Before the bench change, the existing runs could not catch mutants 13 and 24
because no run set ``test_mode``. Mutant 16 passed every run because each run
sent a new frame right after the acquisition reset. That frame's first beat
broke the link rule of the frame that was still running, so the abort was
still recorded.

The five survivors change no port:

* 3: The transform starts only on ``LOAD_TT``, ``ELEM``, ``KZ_INV`` and
  ``X_INV``. The only new effect is a ``ctl_done`` from an idle ``u_slice2``
  when it receives ``ABORT``. The sequencer sends ``ABORT`` only after a load,
  and it keeps each slice's load strobe, so a slice that is already idle has
  its bit set and the extra strobe changes nothing.
* 7: With ``scan_en`` low, the transform clock of ``u_slice2`` is never gated.
  Every transform register that is not reset is written only while the engine
  runs or is qualified by a valid tag. The multiplier's lend path ignores the
  held mode. The change therefore costs power only. It would also stop these
  flops from shifting, but the scan chains are stitched in the layout, and
  ``scan_out`` is constant in the RTL.
* 11: The forced value is taken only in cycles where ``wr_valid`` is low
  (phase 2, and phase 0 without a FIFO beat). The crossbar uses ``wr_bank``
  only together with ``wr_valid``.
* 26: ``kind0`` is reset to ``KIND_IDLE`` and loads only ``KIND_IDLE``,
  ``KIND_LOAD`` or ``KIND_XFORM``. It is never 3, so comparing only bit 1 with
  ``KIND_XFORM`` gives the same result.
* 29: ``finish`` needs ``finished`` or ``stopping``. Both block a transform
  group. A load group after ``finished`` would need a load pair after all 512
  pairs of the slice have landed, and the distributor sends exactly 2,048 beats
  per angle. The term is redundant.

The prover that would set such mutants aside did not run on this design:

::

    note: survivors were not tried for equivalence: the design has a loop or a cell that the prover cannot model
    note: survivors were not tried for differences that no output uses: the design has a cell that cannot be modelled, $mem_v2
    Line 515327: Cannot find the model for subcircuit $mem_v2.

Scores
------

Each new check was run once on its mutant (``+signoff_mutant=N`` on the
mutated netlist) and once with no mutant, on the RTL and on the mutated
netlist. Every run passed with no mutant, and each mutant run failed with:

::

    13: BENCH FAIL: rst_core_n in test mode: img_valid 1 before the next clk_core edge, expected the reset to act at once
    24: BENCH FAIL: read of 014 on clk_core in test mode: address not accepted within 16 cycles
    16: BENCH FAIL: rst_acq_n with no beat after it: axi_irq not raised within 2000 core cycles

From the check after the change:

::

    PASS  bench        16 of 16 items passed, 28 s
    OPEN  mutants      1 of 2 items passed, 155 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

==========================  ==============  ==============  ==================  =======
Item                        Before          After           After the fix       Bar
==========================  ==============  ==============  ==================  =======
Draw over all modules       22 of 30 (73%)  25 of 30 (83%)  25 of 30 (83%)      26 (85%)
Control draw                17 of 20 (85%)  17 of 20 (85%)  17 of 20 (85%)      14
Slice, all modules          -               29 of 30 (97%)  29 of 30 (97%)      26 (85%)
Slice, control              -               18 of 20 (90%)  18 of 20 (90%)      14
Bench runs                  12, all pass    12, all pass    12, all pass        12
Simulation of all runs (s)  32.7            30.2            37.5                40
==========================  ==============  ==============  ==================  =======

The column "After the fix" comes from ``signoff run signoff/engine.toml --only
bench,coverage,mutants`` (``build/tb2-engine``) and ``signoff run
signoff/slice.toml --only bench,mutants`` (``build/tb2-slice``):

::

    PASS  bench        16 of 16 items passed, 40 s
    PASS  coverage     5 of 5 items passed, 45 s
    OPEN  mutants      1 of 2 items passed, 195 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    slice:
    PASS  bench        15 of 15 items passed, 27 s
    PASS  mutants      2 of 2 items passed, 188 s

The engine's coverage stays at 98.7% of lines and 98.6% of branches. The two
load-end sweeps add about 1.2 ms of simulated time to each of
``test=acq_reset`` and ``test=axi_reset`` (about 2 s each). The 37.5 s total
is the sum of the twelve runs' times in ``build/tb2-engine`` and was taken on a
loaded machine (load average about 9), so the margin to 40 s is small.

The extra frame adds 0.31 ms of simulated time to ``test=core_reset`` (1.64 ms
to 1.95 ms), about half a second. The two totals were measured under different
machine loads, so they do not show that change.

Sequencer hang after an abort
-----------------------------

A diagnostic copy of the bench, which probes the sequencer and is not part of
the project, found that the engine could stay busy for good after an abort. A
slice's ``LOAD_TT`` done strobe that arrived while the sequencer drained the
load words before ``ABORT`` (``S_DRAIN`` and ``S_ISSUE``) was not recorded in
``done_seen``. The slice was then idle and gave no strobe for ``ABORT``, so the
sequencer waited in ``S_WAIT`` with step ``T_ABORT`` and ``STATUS.BUSY`` stayed
set. In frame4 the hang was seen when ``rst_axi_n`` was asserted 3,388 to 3,393
core cycles after the first accepted ``acq_last``, which puts the done strobe
of ``u_slice2`` inside the drain. Note that mutant 3 would hide the hang for
``u_slice2``.

The sequencer now collects ``done_all`` into ``done_seen`` in ``S_DRAIN`` and in
the cycle that issues ``ABORT``.

The Interface document (Reset of one domain alone) requires that a reset of the
register-port or acquisition domain aborts a frame whose last ``acq_last`` has
not been accepted. The engine must then return to idle. Two checks were added at the
end of existing runs, so the bench keeps its twelve runs:

=====================  ==============================  =======================================================
Run                    Reset, offsets                  Check at each offset
=====================  ==============================  =======================================================
``test=axi_reset``     ``rst_axi_n``, 3,386 to 3,393   ``STATUS.BUSY`` clear within 2,000 core cycles of release
``test=acq_reset``     ``rst_acq_n``, 3,381 to 3,388   abort recorded, then ``STATUS.BUSY`` clear within 2,000
                                                       core cycles of release
=====================  ==============================  =======================================================

Each offset is counted in core cycles from the first accepted ``acq_last`` of
a new frame4, and the reset is held for 400 ns. After the last offset, frame1 is
programmed and must give its image. ``+load_end_first`` and
``+load_end_offsets`` move the sweep.

The bench was built twice, once on the RTL and once with the sequencer of the
commit before the fix in a scratch copy (``build/tb2-dev``). With the old sequencer, a single offset
in each run hangs at these offsets:

=============  ===================================
Reset          Offsets that hang (3,374 to 3,400)
=============  ===================================
``rst_axi_n``  3,388 to 3,391
``rst_acq_n``  3,383 to 3,388
=============  ===================================

The two runs as they stand fail on the old sequencer:

::

    BENCH FAIL: rst_axi_n 3389 core cycles after the first acq_last of frame4: STATUS.BUSY still set 2003 core cycles after release (STATUS 00000001)
    BENCH FAIL: rst_acq_n 3384 core cycles after the first acq_last of frame4: STATUS.BUSY still set 2008 core cycles after release (STATUS 00000301)

The sweeps were then cut from 11 offsets to 8 (the table gives the cut ones),
to keep the twelve runs well inside 40 s, and still cover both windows; the old
sequencer still fails both runs at 3,389 and 3,384. On the fixed RTL both pass, and ``STATUS.BUSY`` reads clear at the first read
after release at every offset (42 or 43 core cycles after ``rst_axi_n`` rises,
once ``axi_rst_n`` is high, and 56 or 57 after ``rst_acq_n`` rises, once the
abort has been read back). The window moves by a cycle or two with the history of the run,
because the offset is counted from the accepted beat on ``clk_acq``, and the
sweeps are wider than the window for that reason.

Open
----

The draw over all modules stays at 25 of 30, one short of its bar. The five
survivors above cannot be caught at the ports. They can only be set aside by
the prover, once it can model the design's memories.

The gate-level runs were not repeated, either for the test-mode checks or for
the sequencer fix and its load-end sweeps. The hang window was mapped on the
old sequencer for frame4 only, and no other frame or clock phase was tried.
The new test-mode phase keeps ``scan_en`` low, so that it also holds on a
netlist with scan chains.
