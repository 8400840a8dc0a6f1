Spare flip-flops behind spare clock gates
=========================================

With the spares of run ``spares-1``, the power check on the routed layouts
(working build ``r14``) measured 94.06 mW at full load, over the 91 mW
limit, and 10.18 mW at idle (release 1.3: 89.96 and 5.44 mW). The slice's 60
spare flip-flops hung on ``clk_core`` ahead of the root clock gate, so the
free-running tree reached across the slice to them and their clock pins
toggled on every cycle at full load and at idle. The top's 50 spares did the
same on the band's tree. The review of release 1.4 also found that the top's
spares served ``clk_core`` alone (R1).

Fix
---

Each cluster now takes one spare flip-flop for every clock domain among the
registers within its planned reach, on that domain's reset, and the flops of
one domain are grouped, up to eight, behind a spare ``sg13g2_slgcp_1`` (commit
404f89e). In the slice the gates hang on the root gate's output. At the top
they hang on their domain's root, and the tree preparation keeps the
``clk_acq`` and ``clk_axi_int`` spare gates there as sinks (094ce80). The
spare check measures the 150 um rule in each domain and also runs on the
routed database, with the latency report (08e022e).

The gate's enable is driven by one of its own spare flip-flops, not by a tie
cell as first planned. With the enable on a tie-low cell, the setup check
after the slice's global placement stopped the flow (FLW-0920), because it
found all 60 spare flip-flops unclocked (``tools/logs/spares-2.txt``). Timing
takes the tie cell's output as a constant, and a gate with a constant low
enable passes no clock. The flip-flop that holds the enable is cleared by
the reset and then holds 0.

The first top layout hung the ``clk_acq`` and ``clk_axi_int`` spare gates with
the unit gates of their domain, which pads every gate to its latest group::

   tree: clk_axi_int, 5 gates in 1 clusters on _1156_, 50 delay buffers, aim 4.652 ns, ...
   tree: clk_acq, 10 gates in 1 clusters on _1157_, 33 delay buffers, aim 2.164 ns, ...

Kept on the net as sinks, they gave::

   tree: clk_axi_int, 2 gates in 0 clusters on _1156_, 13 delay buffers, aim 3.947 ns, ...
   tree: clk_acq, 8 gates in 1 clusters on _1157_, 21 delay buffers, aim 2.130 ns, ...

Spare plan
----------

=====  ========================  ========  ===========  ===========  ==============
Level  Domain                    Clusters  Spare flops  Spare gates  Farthest
                                 with one                            register (um)
=====  ========================  ========  ===========  ===========  ==============
Slice  ``clk_core``              60        60           8            147.2
Top    ``clk_core``              50        50           7            138.0
Top    ``u_acq_clock_mux``       12        12           2            138.1 (141.3
                                                                     routed)
Top    ``u_axi_clock_mux``       21        21           3            144.8
=====  ========================  ========  ===========  ===========  ==============

The slice has 924 spare cells (12,882 um2, 2.86% of the other cells placed,
2.71% routed) and the top 855 (13,062 um2, 3.25% placed, 2.95% routed), which
is over the former 3% bound and within the new 3.5%. The farthest-register
figures are the same on the routed databases but for the one given.

Power
-----

``make power-ratio NUM_CORES=4`` on the routed layouts of this run:

::

   FIGURE power_full_mw 90.454
   FIGURE power_idle_mw 5.578
   FIGURE power_idle_ratio 0.0617
   power_ratio: pass, idle is 6.2% of full load, at most 15%

================================  ============  ============  ============
Split line (mW)                   Release 1.3   spares-1      spares-2
================================  ============  ============  ============
Full load, standard cells         89.787        94.060        90.454
Full load, slice clock buffers    4.303         4.791         4.371
Full load, slice registers        10.663        10.956        10.628
Full load, top                    7.590         8.334         7.995
Idle, standard cells              5.343         10.181        5.578
Idle, slice clock buffers         0.214         0.928         0.220
Idle, slice registers             0.438         0.752         0.438
Idle, top                         2.716         3.441         2.929
================================  ============  ============  ============

The release 1.3 column is the split of build ``clean8`` and the ``spares-1``
column that of build ``r14``. The release 1.3 total that the README gives is
89.96 mW, from its sign-off run. The full-load margin is 0.55 mW. The top's
idle power stays 0.21 mW over release 1.3, which holds neither ECO 1 nor the
spares, and this run does not split that part further.

Clock latency of the spare flip-flops
-------------------------------------

``make slice-spares-routed`` and ``make engine-spares-routed``, mean (earliest
to latest) in ns:

=====  ===============  ======================  ======================  ======================  ======================
Level  Clock            Registers, slow         Spares, slow            Registers, fast         Spares, fast
=====  ===============  ======================  ======================  ======================  ======================
Slice  ``clk_core``     1.756 (1.647 to 2.009)  1.844 (1.753 to 1.935)  0.742 (0.693 to 0.848)  0.778 (0.724 to 0.833)
Top    ``clk_core``     2.807 (2.103 to 3.029)  2.810 (2.750 to 2.900)  1.185 (0.866 to 1.276)  1.190 (1.168 to 1.236)
Top    ``clk_acq``      2.348 (2.140 to 2.396)  2.640 (2.631 to 2.650)  0.944 (0.847 to 0.974)  1.066 (1.060 to 1.074)
Top    ``clk_axi_int``  4.679 (4.536 to 4.722)  5.089 (5.009 to 5.226)  1.894 (1.860 to 1.920)  2.098 (2.063 to 2.153)
=====  ===============  ======================  ======================  ======================  ======================

The ``clk_acq`` and ``clk_axi_int`` spares come later than every register of
their domain, by up to 0.25 and 0.50 ns at slow. Sign-off's port skew check
takes 2.665 ns as the ``clk_core`` mean at slow, so the top's ``clk_core``
spares lie 0.09 to 0.24 ns after it.

Checks
------

The slice was built with the flow of 404f89e and the top with that of
094ce80, in this clone with ``NUM_CORES=4``: ``make slice-views``, then ``make
engine-views`` on those slice views.

=========================================  =================================================
Check                                      Result
=========================================  =================================================
``slice-floorplan-check``                  pass, every item; every bad input fails as it
                                           must, the per-domain one skipped (one domain)
``engine-floorplan-check``                 pass; the per-domain bad input fails on
                                           ``reach`` (below)
``slice-equivalence``                      EQUIVALENT (exit 0), ``scan_en`` at 0
``slice-spares-routed``                    pass, every spare item on ``6_final.odb``
``engine-spares-routed``                   pass, every spare item on ``6_final.odb``
``signoff run signoff/slice.toml``         PASS on all five (SIGNOFF PARTIAL), setup
``--only parasitics,slack,clocks,``        +1.016 ns, hold +0.061 ns
``electrical,structure``
``signoff run signoff/engine.toml``        PASS on all five (SIGNOFF PARTIAL), setup
(same checks)                              +0.460 ns, hold +0.058 ns, clocks 16 of 16
``make scan-check``                        pass, 20 chains, lengths as stitched
                                           (990/991 in the slices, 1064, 1113, 1136 and
                                           1137 at the top)
``make reset-check``                       pass for RTL, synthesized and routed netlists
``make power-ratio``                       pass (above)
=========================================  =================================================

Port skew at the top, from sign-off's clocks check::

   port_skew/func/slow_1p08V_125C/clk_core 0.13889 ns (at most 0.5)
   port_skew/func/slow_1p08V_125C/clk_axi_int 0.14339 ns (at most 0.5)
   port_skew/func/slow_1p08V_125C/clk_acq 0.20497 ns (at most 0.75)
   port_skew/shift/slow_1p08V_125C/clk_core 0.8184 ns (at most 1.2)

The per-domain bad input of the top's spare check read::

   bad_input: moved u_acq_fifo/entries\[0\]\[0\]$_DFF_P_ onto a spare flop of another domain, 2235.6 um from the nearest spare flop of its own
   spares: FAIL reach            4450 registers, 1 beyond 150 um of a spare flop of their domain; ...

Not run: the rest of sign-off at either level (DRC, LVS, antenna, the bench on
the netlists, equivalence of the top, the constraint checks), ``make
signoff``, CI and the flat checks. No change has used a spare, so the scan
link, the tie cut in the database and LVS of a changed layout are untried.
Registers standing in the channel mouths are not checked.
