Spares within 3%, the slice's power and the register-port skew
===============================================================

Run ``spares-2`` built the top's spares with a flip-flop for every domain among
the registers within each cluster's reach. That took 83 spare flip-flops and
3.25% of the top's other cells, over the specification's bound of 3%, which
``spares-2`` had raised to 3.5%. These runs are working builds of both levels
(``r14``, ``r14b``), all with ``NUM_CORES=8``, between commits 8541d33 and
097264c. The clean sign-off run ``signoff-clean-6`` at 097264c rebuilt the last
of them.

Area
----

The bound went back to 3%. The top's mix lost the four-input NAND, which also
took one tie cell from every cluster (22 tied inputs, three tie cells). The
register file and the FIFO run at 60 and 40 MHz, so their spare flip-flops
need not stand within 150 um of every register of theirs. They now take the
fewest own-domain flip-flops that reach their registers within 300 um, chosen
one cluster at a time, while ``clk_core`` keeps one in every cluster that
reaches its registers, and every register keeps a spare of some domain within
150 um.

With 50 clusters the first layouts failed the reach on the placed database by
a few um, on free registers of the reset controller that the detailed placement
moved after the spares were planned::

   spares: FAIL reach  4450 registers, 4 over the reach ...; clk_core 2273 registers,
           49 spare flops, farthest u_reset_ctrl.axi_reset_age\[1\]$_DFF_P_ at 151.8 um (limit 150)

Standing the flip-flops alone in the middle row of their cluster (the gates
had pushed the first flip-flop up to 24 um off the site) and three more clusters
closed it::

   spares: pass reach  4450 registers, 0 over the reach ...; clk_core 2273 registers,
           52 spare flops, farthest u_reset_ctrl.axi_reset_age\[3\]$_DFF_P_ at 144.1 um (limit 150);
           u_acq_clock_mux.u_mux 1064 registers, 4 spare flops, farthest ... at 269.9 um (limit 300);
           u_axi_clock_mux.u_mux 1113 registers, 7 spare flops, farthest ... at 247.5 um (limit 300)
   spares: pass area   11244 um2 of spares, 2.79% of 403118 um2 of other standard cells (1% to 3%)

Power
-----

With the flip-flops alone in the middle row at both levels (``r14``), the
power check gave 91.315 mW at full load, over the 91 mW limit. The split put
the difference in the slices' clock buffers, 4.510 mW a slice against 4.371 in
``spares-2``, with 47 fewer clock buffers. The spare gates and flip-flops
themselves cost 0.015 mW a slice at full load. The slice went back to its
flip-flops and gates together in the middle row, as in ``spares-2``, while the
top keeps them apart (``SPARE_FLOPS_ALONE``). That slice reproduced
``spares-2``'s exactly (setup +1.016 ns, port skew 0.1741 ns), and the power
check gave 90.537 mW at full load and 5.568 mW at idle (6.1%), in ``r14b``.

==============================  ===========  ============  =========  =========
Figure                          Release 1.3  ``spares-2``  ``r14``    ``r14b``
==============================  ===========  ============  =========  =========
Full load (mW)                  89.96        90.454        91.315     90.537
Idle (mW)                       5.44         5.578         5.621      5.568
Slice clock buffers, full load  4.303        4.371         4.510      4.371
Slice port skew, slow (ns)      0.172        0.174         0.255      0.174
Top spare area                  none         3.25%         2.79%      2.79%
==============================  ===========  ============  =========  =========

In ``r14`` the slice's figure of 0.255 ns was a spare flip-flop: sign-off counts
the spares as port registers, because their reset comes from ``rst_core_n``.

Register-port skew
------------------

Sign-off's ``clk_axi_int`` port skew at slow was 0.048 ns in release 1.3 and
moved between builds: 0.050 (``skew-3``), 0.078, 0.208 and, with the second
padding pass at the finer tolerance, 0.085 ns (``engine-int-4``). The last
layout, ``r14b``, gave 0.212 ns with ``axi_irq`` early, although the tree step
balanced the domain's groups to 0.024 ns::

   tree: clk_axi_int, 2 gates in 0 clusters on _1156_, 17 delay buffers, aim 4.104 ns,
         spread 0.985 ns before and 0.024 ns after, group means 4.080 4.104 4.095 ns (slow)
   port_skew/func/slow_1p08V_125C/clk_axi_int 0.21196 ns (at most 0.5),
         u_axi_regs/axi_irq$_SDFF_PP0_/CLK at 4.534, mean 4.746

The cause is the one of the core clock's port registers: the domain's ungated
registers (its handshake flags and ``axi_irq``) hang on the leaves of the
multiplexer's tree, while most of its registers sit behind register gates, and
the tree step's first group mixes both. A third attempt gave the register-port
domain a port branch of its own, like ``clk_core``'s (9 registers, 0.647 ns
ahead of the mean before and 0.008 ns after 4 delay buffers). Sign-off then
gave 0.051 ns, but the branch's two ``sg13g2_buf_4`` leaves broke the clock slew
limit (168.84 ps at typical against 150 ps, on ``axi_awready``), setup fell to
+0.236 ns (target +0.25 ns) on an AXI read path, and a ``clk_axi_int`` spare
flip-flop came 1.076 ns after the mean in scan shift. That attempt was not
kept, and the item stands in ``signoff/pending`` with the figure of the clean
run. Sign-off's window of 0.5 ns is met in every build.

Not run
-------

DRC, LVS, antenna, static drop, equivalence and the function checks were not
run on these working builds. The clean run ``signoff-clean-6`` ran them.
