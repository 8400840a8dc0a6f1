Register file: axi_irq after an enable write, and a core reset after img_last
============================================================================

Two faults of the register file stood in releases 1.4 and 1.5. Both are mended
in the RTL of release 1.6, and the review bench holds a test of each, which
fails on the register file of commit c88fc08 (release 1.5's function) and
passes on the mended one.

axi_irq one edge late
---------------------

``axi_irq`` is registered on ``clk_axi_int`` and must equal
``IRQ_STATUS & IRQ_ENABLE`` not zero after every edge (Interface, Engine
ports). The status block took the next ``IRQ_STATUS`` but the old
``IRQ_ENABLE``, which the configuration block writes on the same edge, so the
line followed an ``IRQ_ENABLE`` write one edge late. An interrupt controller
could see it high after the disabling write's response. ``axi_irq`` now takes
the enable as the write leaves it. The worst setup path of the top was
already ``axi_wstrb[0]`` into ``axi_irq`` and is now ``axi_wvalid`` into it.

The test ``irq_enable`` ends a one-angle frame (``IRQ_STATUS`` 0x5), writes
``IRQ_ENABLE`` 16 times with 1 to 7 and 0, then mixes seven ``IRQ_STATUS``
clears and enables, and checks ``axi_irq`` before the accepting edge, after it
and through the response (26 checks). On the old register file::

   BENCH FAIL: IRQ_ENABLE write 010 accepted on clk_axi edge 19967: axi_irq 1
   after edge 19967, expected 0 (IRQ_STATUS 101, IRQ_ENABLE 010)

A done lost to a core reset
---------------------------

The sequencer copies ``done_toggle``, ``busy`` and the core's reset flag on the
same core edges. Where the done copy and the flag reached the register file on
one ``clk_axi_int`` edge, the done event was masked by the flag, and the
reset's abort took the busy of the edge before (1) instead of the busy that
came with the flag (0, since the frame had ended). The frame was then
recorded as aborted and not counted. The core is cleared 16 cycles after its
flag, so every copy that comes with the flag's first edge was made before the
clear. The register file now counts the events of that edge (done, abort,
angle and frame, which all cross on toggles) and takes the reset's abort from
the busy copied with the flag.

The test ``reset_after_done`` sends a one-angle frame, lets
``rst_core_n`` fall 0.5, 2.5, 4.5, 6.5, 8.5, 10.5 and 12.5 ns after the edge
that accepts beat 4095, each with ``img_last`` on a ``clk_axi`` rise and
between rises (14 frames), and expects ``IRQ_STATUS`` 0x5, ``FRAMES`` one
higher and ``ABORT`` clear. On the old register file four frames fail, all
with ``img_last`` on a rise::

   offset 0.5 ns (img_last on core cycle 39999, a clk_axi rise; fall 0.5 ns
   after a clk_axi rise): IRQ_STATUS 00000006, FRAMES 0 -> 0, ABORT 1, BUSY 0, WRONG
   offset 6.5 ns (...): IRQ_STATUS 00000006, FRAMES 3 -> 3, ABORT 1, BUSY 0, WRONG
   BENCH FAIL: 4 of 14 frames lost their done

Test mode
---------

The first mend failed the locked bench's ``core_reset`` run (seed 6), which
resets the core in test mode::

   BENCH FAIL: STATUS read on clk_core after rst_core_n in test mode reads
   01000400, expected 00000302 in the bits 00ffff03

In test mode the reset bypass clears the core together with the flag, so the
copies that come with the flag's first edge carry the cleared toggles and
busy: the register file counted a done that no frame gave and recorded no
abort. The first-edge rule is now kept out of test mode, where the abort takes
the busy seen before the flag as before (commit 0b0f210), and the run passes.

Results
-------

=====================================  ======================  ======================
Run (review bench, Verilator)          Register file of        Release 1.6
                                       c88fc08
=====================================  ======================  ======================
``irq_enable``                         FAIL at edge 19967      PASS, 26 checks
``reset_after_done``                   FAIL, 4 of 14 frames    PASS, 14 of 14
Locked bench ``core_reset`` seed 6     PASS                    PASS (FAIL before the
                                                               test-mode rule)
Planted ``irq_enable_late``            not run                 caught by ``irq_enable``
Planted ``done_lost_to_reset``         not run                 caught by
                                                               ``reset_after_done``
=====================================  ======================  ======================

The two review-bench runs took 34 s and 42 to 44 s each, the build included.
The old register file was run in a worktree of c88fc08 with the new bench.
Sign-off runs both tests at RTL as extra bench runs, and ``make signoff`` runs
them on both netlists (``signoff-clean-9``).
