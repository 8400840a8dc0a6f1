Review bench of the angle count (review-bench-1)
================================================

The review bench ``tests/bench/mig_engine_review_tb.sv`` is a second
testbench of ``mig_engine``, written from the Interface document and the
specification. It covers the three findings of the ECO 1 review that the
locked bench left open on their exact case (Design review, Review of ECO 1):
the count read while the next frame's first beat waits (E4), the window of the
count's clear around the fall of ``rst_core_n`` (E5) and a read on the angle
event's edge (E8). It is listed in ``signoff/engine.toml`` as an
``[[extra_bench]]`` with three runs. Sign-off counts an extra bench for
coverage and mutants but not at the release bars, and its bench check runs
only the design's own bench.

How the bench drives the top
----------------------------

The top is driven only at its ports, with the scan pins held low. ``clk_acq``
runs at exactly three core periods (24.999 ns, 2.0 ns after a core edge), so
its phase to ``clk_core`` and ``clk_axi`` never drifts and every point of a
sweep meets the same edges. A beat that must be taken a fixed time after
``acq_ready`` accepts it is held until the FIFO has been idle for eight
``clk_acq`` cycles and is then offered in a chosen ``clk_axi`` phase.
``IRQ_ENABLE`` holds only bit 2, so the rise of ``axi_irq`` marks the
``clk_axi`` edge that sets ``IRQ_STATUS[2]``. Frames of one angle are ended by
a core reset once their event has been seen, which leaves ``ANGLES_TAKEN`` at 1
and keeps every run under 1 ms of simulated time.

=====================  ======  ======================================================
Run                    Review  What it checks
=====================  ======  ======================================================
``test=next_frame``    E4      A frame of two angles is followed at once by the first
                               angle of the next frame, so the next first beat waits
                               in the FIFO through the whole tail. ``STATUS`` is read
                               back to back from that beat's acceptance on. Every read
                               taken before ``STATUS.FRAMES`` moves must give
                               ``ANGLES_TAKEN`` 2. After it the count may read 2, then
                               must read 0 and then 1, with no other value and no
                               return to 2, and the first 0 must come within 100 core
                               cycles of ``img_last``.
``test=clear_window``  E5      Four frames read ``STATUS`` back to back from shifted
                               edges after a steered first beat and give the edge that
                               clears the count. ``rst_core_n`` then falls 1.26 to
                               19.26 core cycles after such a beat, one cycle apart,
                               with the count at 1. A take more than four core cycles
                               before the fall must clear the count, a take more than
                               three after it cannot happen, and the take lies two or
                               three core cycles before the clear edge. Offsets outside
                               the window must keep (1) or clear (0) the count as that
                               rule says, offsets inside may do either. After every
                               clear a new frame must count its angle and keep it
                               through a core reset.
``test=event_edge``    E8      After a frame that times the event edge, reads of
                               ``STATUS`` and ``IRQ_STATUS`` are placed one edge before,
                               on and one edge after the edge where ``axi_irq`` rises,
                               in one ``clk_axi`` phase, and on that edge in the other.
                               A read accepted on or before the event edge must return
                               the value before the event (count 0, bit 2 clear), and a
                               later read the value after it. Every placement must
                               land.
=====================  ======  ======================================================

Results
-------

All three runs pass at RTL, in the sign-off runs below and with
``tests/bench/run.sh``:

::

    check 5602 reads while frame B's first beat waited in the FIFO all gave ANGLES_TAKEN 2: ok
    check of 1032 reads after frame A was done, 7 gave 2 (the last 43 core cycles after img_last),
      then 0 from 49 core cycles after img_last, then 1: ok
    check the count is cleared on the clk_axi edge 114.678 ns (13.76 core cycles) after the first beat is accepted: ok
    check 11 offsets outside the window kept or cleared the count as required; inside it 3 kept and 5 cleared: ok
    phase 0: the event edge is clk_axi edge 3 after the acq_last beat was accepted
    check reads of STATUS and IRQ_STATUS landed one edge before, on and one edge after the event edge: ok

In the sweep the count is kept while ``rst_core_n`` falls 3.5 core cycles or
more before the clear edge and cleared from 2.5 cycles before it on. Both
offsets lie inside the specification's window. The count of a finished frame
is still readable 43 core cycles after ``img_last`` when the next first beat
waits, and reads 0 by 49 cycles. The same runs also pass at gate level (see
Open points).

Planted faults
--------------

Each fault is a patch under ``tests/faults/``. The fault check's bench item
runs only the design's own bench, so in ``bench-2`` the two faults that only
the review bench catches failed the check (``no item of bench went from pass
to fail``). Their entries now run ``tests/bench/run.sh`` on the patched copy
and expect ``BENCH FAIL``. Run ``bench-faults-0`` put the same patches before
the locked bench alone.

===============================  ==========================================  ==============================  =============================================
Fault                            Change                                      Locked bench                    Review bench
===============================  ==========================================  ==============================  =============================================
``count_cleared_while_waiting``  a first beat clears the count when it       caught (``back_to_back``)       ``next_frame``: ANGLES_TAKEN 0 after its
                                 reaches the FIFO head                                                       second event, expected 2
``clear_in_reset``               the register file takes a frame event       not caught                      ``clear_window``: ANGLES_TAKEN 0 after the
                                 while the core's reset flag is raised                                       core reset, expected 1
``edge_read_after_event``        a read of ``IRQ_STATUS`` on an event's      not caught                      ``event_edge``: read accepted 0 edges from the
                                 edge returns the new value                                                  event edge gave bit 2 1, expected 0
===============================  ==========================================  ==============================  =============================================

Mutants
-------

``bench-mutants-1`` ran the locked bench alone, and ``bench-3`` and
``bench-4`` both benches. The draw is the same, and so are the survivors.

=============================  ===================  ===================  =====
Draw                           Locked bench         With review bench    Bar
=============================  ===================  ===================  =====
All modules                    26 of 30             26 of 30             26
Control logic                  17 of 20             17 of 20             14
=============================  ===================  ===================  =====

No survivor changes anything that a port can show, so no test was written for
them. The reasons come from the RTL at each place. The command's prover could
not try them, because it stops on the SRAM model (``$mem_v2``).

=====  ===================================================  ==========================================================
No.    Place and change                                     Why no port shows it
=====  ===================================================  ==========================================================
3      ``mig_slice.v:145``, ``ctl_op_q == OP_X_INV``        The transform of ``u_slice2`` now sees every command, but
       stuck at 1 in ``u_slice2.engine_command``            starts only on its own four. The one new output is a
                                                            ``ctl_done`` from an idle slice that receives ``ABORT``.
                                                            The sequencer sends ``ABORT`` with the load's strobes
                                                            already kept, goes to its quiet state and drops the
                                                            extra strobe there. The rest is the unit's clock gate.
7      ``mig_clock_gate.v:10``, test enable inverted at     With ``scan_en`` low the engine clock of ``u_slice2`` is
       ``u_slice2.u_engine_gate``                           never gated, which only power shows. In shift it would
                                                            stop the gate, but the chains exist only in the netlist
                                                            and ``[[inserted]]`` holds ``scan_en`` at 0.
11     ``mig_distributor.v:133``, hold value of             The forced value is taken only in cycles where
       ``wr_bank[0]`` stuck at 1                            ``wr_valid`` is low, and the slices use the bank only
                                                            with a valid word.
26     ``mig_transform.v:306``, ``kind0[0]`` stuck at 0     ``kind0`` only holds 0, 1 or 2, and the compare with
       in ``drained`` of ``u_slice1``                       ``KIND_XFORM`` gives the same result for all three.
100    ``mig_sram_bank.v:39``, ``req_valid`` stuck at 1     ``wdata_q`` of one bank loads in idle cycles too. It
       as the load of ``wdata_q``                           drives only the SRAM's data pins, which are written only
                                                            with a request.
102    ``mig_slice.v:62``, ``u_slice2.ctl_run_q`` stuck     It feeds only the root clock gate of ``u_slice2``, which
       at 1                                                 stays open. The free-running cycle parity there only sets
                                                            which cycle the slice's own accumulate writes in.
103    ``mig_sequencer.v:362``, ``ctl_run`` stuck at 1      ``ctl_run`` stays high after the first frame. It opens the
       after the quiet count                                slices' root gates and the crossbar's clock, which only
                                                            power shows.
=====  ===================================================  ==========================================================

Runs and times
--------------

All runs used ``-j 4``, one at a time, at the commits named.

====================  =======  ===============================================  ===================================
Output folder         Commit   Command (``signoff run signoff/engine.toml``)    Result
====================  =======  ===============================================  ===================================
``bench-mutants-1``   87bb94f  ``--only design,bench,mutants``                  pass, 294 s; bench 63 s, mutants
                                                                                292 s
``bench-faults-0``    277df78  ``--only faults``, the three new faults as       FAIL, 292 s: locked bench misses
                               ``fails = "bench"``, no extra bench              ``clear_in_reset`` and
                                                                                ``edge_read_after_event``
``bench-2``           91a216e  ``--only lock,design,bench,coverage,mutants,``   FAIL in faults (6 of 8), 539 s
                               ``faults``
``bench-faults-1``    0a56faf  ``--only faults``                                pass, 8 of 8, 255 s
``bench-3``           0a56faf  ``--only lock,design,bench,coverage,mutants,``   pass, 577 s
                               ``faults``
``bench-base-1``      87bb94f  the same on the configuration of 87bb94f         pass, 557 s
                               (copy in ``build/dev``), no review bench
``bench-4``           92b24f9  ``--only lock,design,bench,coverage,mutants,``   pass, 518 s
                               ``faults``
====================  =======  ===============================================  ===================================

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 67 s
    PASS  coverage     5 of 5 items passed, 114 s
            note: lines: 98.5% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 373 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
    PASS  faults       8 of 8 items passed, 203 s
    SIGNOFF PARTIAL engine (not signed off): 6 passed; not run: gatesim, ...

Coverage of both benches together is 98.5% of lines and of branches, as with
the locked bench alone.

The review bench's runs take 564, 752 and 523 us of simulated time and 0.6 to
1.3 s each on this machine, 2.2 to 3.4 s together, against the locked bench's
45 to 50 s. ``tests/bench/run.sh`` builds the bench on one thread in about
37 s and runs all three tests in about 3 s.

CI time
-------

CI runs the same ``--only lock,design,bench,coverage,mutants,faults`` step on
the top. With the configuration before the review bench it took 557 s
(``bench-base-1``), and with it 577 s (``bench-3``) and 518 s (``bench-4``).
The step moved by -39 to +20 s, which is the spread of single runs on a
shared machine (the bench check alone took 67 to 109 s with the same runs), so
the review bench's share cannot be told from them. From its work it is
estimated at up to about 20 s: three runs of about 1 s in coverage, its three
runs on each of the seven mutants that the locked bench leaves (about 7 s over
four slots), and four script runs that fill the fault check's second round.

================  ================  ===========  ===========  =========================
Check             ``bench-base-1``  ``bench-3``  ``bench-4``  Review bench's part
================  ================  ===========  ===========  =========================
bench             102 s             67 s         109 s        not run there
coverage          101 s             114 s        109 s        3 runs, its own build
mutants           373 s             373 s        346 s        3 runs on 7 mutants
faults            183 s             203 s        171 s        4 script runs
whole step        557 s             577 s        518 s
================  ================  ===========  ===========  =========================

The fault check runs ``tests/bench/run.sh`` once on the clean copy and once
for each of the three new faults, each a one-thread build of about 37 s and
one test. These share the fault check's four slots with the five bench faults,
which already needed a second round.

Open points
-----------

* Sign-off's gate-level check was not run, because this clone has no built
  netlists, and its help names only coverage and mutants as the checks that
  take an extra bench. The three runs were instead built by hand on the ECO
  top's synthesized and final netlists of ``signoff-clean-5`` (the flattened
  copies that its gate-level check made; its RTL equals ``rtl/`` here) and run
  from all ones and from three random starts. The first attempt failed 14 of
  the 24 runs, because the bench counted ``img_valid`` and ``axi_irq`` before
  the power-on reset had acted. With the monitors started after that reset
  (92b24f9) all 24 pass, the final netlist's runs in 18 to 27 s each.
* The clear's take is inside the core, so the sweep places it two or three
  core cycles before the measured clear edge, as the specification states. A
  design that delayed the clear by a fixed amount would move the measured edge
  with it and still pass.
* The sweep runs in one phase of ``clk_axi`` and one phase of ``clk_acq``, and
  only around the fall of ``rst_core_n``. A beat cannot be taken while the core
  is in reset, so the release side is checked only by the new frame that
  follows every clear.
* The Interface document says a waiting first beat is taken "a few core
  cycles" after the engine becomes idle. The count reads 0 about 45 to 49 core
  cycles after ``img_last``. The 100-cycle bound in ``test=next_frame`` is the
  bench's own, because the document gives no number.
* Reads one edge before and after the event edge are placed in one phase of
  ``clk_axi`` only.
* ``tests/bench/run.sh`` uses the kit's cell models, not sign-off's model
  file. On the clean copy both give the same results.
