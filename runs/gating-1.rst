Register clock gates
====================

Run ``gating-1`` takes the register clock gates of the specification (Register
clock gates) from the first synthesis trial to layouts that meet their timing
targets, in trial build folders of the checkout (``build/slice-cg``,
``build/slice-g2``, ``build/engine-cg``, ``build/engine-g2`` and
``build/engine-g4``). Each was judged by sign-off's ``slack``, ``electrical``
and ``clocks`` checks on a copy of the level's configuration whose paths point
into the trial folder, and the flat checks by ``make flat-timing`` on those
sign-off runs.

Synthesis
---------

On the slice, synthesis gated 2,374 of the 2,422 register bits with an enable,
with 313 gates. A least width of four gave 496 gates for 2,391 bits, and eight
313 for 2,374, so eight was kept (specification, Register clock gates). Every
gate drives four to eight registers (232 of them eight).

On the top it gated nothing at first (no gate for any bit). A bisection over the
top's parts found the cause: each block synthesized by itself gated (the crossbar 72 gates for 576 bits), and the whole
top gated only once ``test_mode`` had an input delay. ``test_mode`` selects the
reset bypasses ahead of nearly every clear, and synthesis takes an input
without a delay as untimed, so no register whose clear it reached could take a
gate. ``constraints/engine_synth.sdc`` now times it to ``clk_core`` for
synthesis alone, and the top gets 111 gates for 871 bits, with the reset
controller excluded by name.

The equivalence proof of the gated slice (``make slice-equivalence``) passed
with the job that served before, the gated registers compared as registers with
an enable and ``scan_en`` held low.

Layout
------

Three faults showed in the first layouts, each with its fix:

* The scan swap left the gates' test enable tied low, as synthesis wrote it.
  It now joins every gate whose test enable is tied to ``scan_en`` and removes
  the tie cells left without loads (313 in the slice).
* The top's tree builder is given the nets to build on. The register gates'
  outputs were not among them, so each gate drove its registers unbuffered,
  with slews up to 4.4 ns at slow, and the band tree went 23 levels deep to
  balance them. The register gates now stay on the band tree and get a tree of
  their own, and the tree stage's balance samples registers behind nested
  gates. The band then needed no delay buffers ahead of the slices.
* With the enable multiplexers gone, the bank write data registers in the
  slice took their data straight from a small gate in the datapath over a
  100 fF wire. The routed repair kept 0.4 ns of setup in hand and stopped at
  +0.432 ns, which sign-off read as +0.299 ns. The slice now keeps 0.6 ns in
  hand, and the top the same, since sign-off read the register port's inputs
  0.39 ns below the flow there.

The top's hold in scan shift then read +0.023 ns at the FIFO's synchronizer
first stages, where the repair had kept 0.05 ns, so the top now keeps 0.1 ns of
hold in hand.

================================  ===========  ===========  ===========  ===========
Sign-off, ns                      slice-cg     slice-g2     engine-cg    engine-g4
================================  ===========  ===========  ===========  ===========
Setup, func, slow                 +0.299,      +0.681       +0.125       +0.208
                                  +0.525 (1)
Hold, worst mode and corner       +0.074       +0.078       +0.051       +0.101
================================  ===========  ===========  ===========  ===========

(1) with 0.6 ns of setup kept in hand by the routed repair.

``slice-g2`` and ``engine-g4`` also carry the pin plans, and ``engine-g4`` the
global-route and grid changes of ``engine-route-11``: its global route ends
with 29 edges short of tracks and sign-off's ``ir`` check reads 0.043% on
``VSS``.

Power
-----

``make power-ratio`` on ``slice-g2`` and ``engine-g2`` (the same netlists as
the trials above, before the top's pin and grid changes):

=============================  ===========  ===========
mW, typical corner             Release 1.1  Gated
=============================  ===========  ===========
Clock tree                     24.839       23.580
Registers                      68.674       45.682
of which behind a gate         0            15.868
of which with a multiplexer    40.420       1.303
Combinational logic            24.534       20.321
Standard cells, full load      118.047      89.583
Standard cells, idle           7.329        5.363
Idle share of full load        6.2%         6.0%
=============================  ===========  ===========

The registers lost 23.0 mW, most of it in the clock pins of registers that
hold. The 1,363 register gates draw 3.4 mW, and the clock tree grew from 3,735
to 6,858 cells, since each register gate has a small tree of its own, but it
draws 1.3 mW less, because most of those cells stop with their gate.

What failed or went unchecked
-----------------------------

* The slice's clock latency at slow, routed, is 1.67 to 1.99 ns on
  ``slice-g2`` by ``flow/scripts/tree_report.tcl`` with the flow's SPEF, above
  the 1.8 ns that release 1.1 met. The register gates add their own delay and
  that of the small tree behind them, and the tree is balanced to the latest
  branch. Four trials on the placement of ``slice-g2`` missed: trees built on
  the unit gates alone left the subtrees unbalanced (each tree was built by
  itself, 1.87 ns at the bank registers before routing) with slews of 0.87 ns
  behind the register gates; copies of the clock gates changed nothing (the
  same tree to the picosecond); a tree of buffers alone gave 1.61 to 1.93 ns
  and moved the SRAM clock's advance to 0.94 ns; sink clusters of at most
  100 um, against the 600 um leaf nets seen along the SRAM column, made the
  tree later (1.80 to 1.94 ns before routing, against 1.78 to 1.90). None was
  kept.
* The top's setup at slow is +0.208 ns on ``engine-g4``, short of +0.25. The
  worst paths are the register port's inputs, which cross the north channel on
  wires of about 1,300 um buffered by the smallest buffers, and which the flow
  reads about 0.4 ns better than sign-off.
* The whole sign-off was not run on these trial folders. It ran once, on the
  release's clean clone (``signoff-clean-3``).
