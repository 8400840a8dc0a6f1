Clock-gate balancing at the top within its limit
================================================

Run ``engine-tree-1`` builds the top twice from the same netlist and the
hand-off views of ``slice-route-7``. The RTL is the frozen RTL with functions
declared automatic and the crossbar's loop variables changed, which synthesis
takes as before. The first build keeps the clock tree of ``engine-route-8`` and
stops after global routing (``build/engine-tree``). The second carries the new
gate hanging and balancing and runs to GDS (``build/engine-tree-b``). Both used
four threads.

Cause
-----

Every clock gate of the top is placed beside its registers. The 16 entry gates
of the image reader lie within 45 um of each other, with the output gate 120 um
away, at the east end of the band, about 1100 um from the band head at the die
center. The eight FIFO entry gates stand together at the west end. The crossbar
gate and the two register file gates are placed near the middle. The tree builder gives
each gate of 52 to 130 registers a tree of four levels, 0.39 to 0.68 ns deep,
and the crossbar and register-table gates (753 and 1024 registers) trees of
0.75 to 0.83 ns. The ungated band registers get a tree of 0.58 to 0.60 ns.
After hanging, the gated groups therefore came up to 1.1 ns later than the
ungated registers of their domain.

Each gate was hung alone on the domain's net, with its own repeaters every
250 um. This gave 17 parallel branches across the east half of the band and 83
repeaters in all. The balance then put one ``sg13g2_buf_2`` at a time ahead of
the earliest group and aimed at the latest group again after each buffer. One
buffer moves a group by about 0.1 ns, which is more than the 0.06 ns window. As
a result, each buffer made a new latest group, and the aim of every other group
rose with it. The means climbed together until the limit of 120 stopped them.
The acquisition registers ended 2.34 ns behind their multiplexer, where the
builder's own tree gives 0.39 ns. In test mode this put the acquisition domain
1.03 ns behind the center registers (its multiplexer's ``clk_core`` input
aimed at 0.42 ns, and the earliest net offered 1.46 ns):

::

    tree: clk_acq, 8 gates on _1154_, 120 delay buffers, group means 2.717 2.721 2.822 2.737 2.790 2.771 2.740 2.751 2.807 ns (slow)
    tree: clk_core, 18 gates on clk_band9961, 120 delay buffers, group means 2.992 2.960 ... 3.049 3.031 ns (slow)
    tree: pass 2, u_acq_clock_mux.u_mux/A1 on clk_root9953 at 1.456 ns (aim 0.422, 0 delay buffers), its clk_acq registers 2.709 ns behind it (slow)

A trial that left the gates on their nets for the tree builder (in
``build/engine-tree-a``) showed that the builder hangs a gate as a plain sink.
Each gate's clock pin met the ungated registers at 1.50 ns, and its group came
0.55 to 1.0 ns later. That trial was not taken further.

Fix
---

Three or more gates within ``ENGINE_GATE_REACH`` (150 um) of each other now
share one ``sg13g2_buf_8`` feed at their middle, which is hung on the domain's
net once, with its repeaters. A feed of more than seven gates drives them
through ``sg13g2_buf_4`` cells of six gates each, grouped by the latency behind
each gate. Smaller clusters keep one hang for each gate. The aim is now fixed at the
latest group mean after hanging. Delay buffers go in from the top down, ahead
of the ungated loads, of a feed, of a buffer of six and of a gate. Each level
takes one buffer at a time while the smallest shortfall below it exceeds half
of the last measured stage. A delay that the whole cluster needs is therefore
added once, next to the cluster, rather than once for each gate.

::

    tree: clk_axi_int, 2 gates in 0 clusters on _1155_, 13 delay buffers, aim 4.090 ns, spread 0.838 ns before and 0.065 ns after, ...
    tree: clk_acq, 8 gates in 1 clusters on _1154_, 13 delay buffers, aim 1.904 ns, spread 0.988 ns before and 0.275 ns after, ...
    tree: clk_core, 18 gates in 1 clusters on clk_band9961, 14 delay buffers, aim 2.835 ns, spread 1.104 ns before and 0.120 ns after, ...
    tree: pass 2, u_acq_clock_mux.u_mux/A1 on clk_root9953 at 1.488 ns (aim 1.354, 0 delay buffers), its clk_acq registers 1.786 ns behind it (slow)
    tree: slow slice pins 0.960 ns, center registers 3.140 ns, band behind slices 2.180 ns, slice view 2.416 ns

Results
-------

Clock power is the ``Clock`` group of ``report_power`` at the slow and the fast
corner, on placement parasitics after the tree and on global-route parasitics.
Skew is the register latency spread of ``report_clock_latency`` at the slow
corner. For ``clk_core`` this spread includes the slice clock pins, which lead
by the slice's own tree.

==========================================  ====================  ====================
Figure                                      Before                After
==========================================  ====================  ====================
Delay buffers, ``clk_core``                 120 (at the limit)    14
Delay buffers, ``clk_acq``                  120 (at the limit)    13
Delay buffers, ``clk_axi_int``              14                    13
Repeaters on hung pins (``clk_tap``)        83                    18
Hand-built clock nets kept out of repair    365                   83
Group spread after balancing, slow          core 0.107, acq       core 0.120, acq
                                            0.105 ns              0.275 ns
Acquisition registers behind multiplexer    2.34 ns               1.37 ns
Slice pins, center registers (slow)         0.961, 3.128 ns       0.960, 3.140 ns
Latency spread after the tree, slow         core 2.32, acq 0.41,  core 2.19, acq 0.49,
                                            axi 0.54 ns           axi 0.60 ns
Clock power after the tree, slow, fast      3.64, 5.89 mW         2.63, 4.27 mW
Clock power after global route, slow, fast  3.94, 6.33 mW         2.77, 4.49 mW
Setup, slow, after the tree (flow)          +0.96 ns              +0.05 ns
Setup, slow, after global route (flow)      +1.29 ns              +0.27 ns
Hold after the tree and global route        +0.10 ns              +0.10 ns
Routed setup, slow (``engine-timing``)      +0.370 ns             +0.73 ns
                                            (``engine-route-8``)
Routed hold, fast and slow                  +0.120 ns fast        +0.10, +0.29 ns
                                            (``engine-route-8``)
==========================================  ====================  ====================

The lower setup slack before routing comes from the hold repair of the tree
step, which put two ``sg13g2_dlygate4sd3_1`` cells at the root of ``scan_en``.
This input reaches the register file, which runs about 0.9 ns behind the core
registers at the fast corner. The worst path after the tree runs from
``scan_en`` to ``u_sequencer/ctl_phase0[13]`` (+0.02 ns in the flow's report).
The routed repair recovered it, and the routed layout has no detailed-route
violations.

Open items
----------

* The sign-off run (``--only slack,clocks,electrical``) was not made.
  ``signoff/engine.toml`` names ``build/engine/final.def`` and
  ``build/engine/final.gds`` and has no ``[vars]``, so ``-D`` cannot point it
  at ``build/engine-tree-b``. Port skew, the electrical limits and the clock
  checks are therefore unchecked on the new tree.
* The acquisition groups spread 0.275 ns after balancing, against 0.105 ns
  before. A feed buffer overshot its aim, and the routed acquisition registers
  span 1.727 to 2.206 ns. Whether the FIFO's port registers stay within the
  0.5 ns port-skew limit was left to the sign-off run. In ``signoff-clean-1``
  port skew passed in every domain and mode, and the balance took 15, 12 and 14
  delay buffers in the core, acquisition and register-port domains.
* Both builds read wire values from ``flow/scripts/layer_rc.tcl``, a flow
  change made at the same time (``rc-correlation-1``), so their routed figures cannot be compared one to one with those of
  ``engine-route-8``. The clock power and latency figures above were taken
  with the platform's ``setRC.tcl`` on both builds.
* The build before the change was not routed. Its routed figures come from
  ``engine-route-8``.
* Shift mode, flat timing across both levels and power at the workload were
  not run.
