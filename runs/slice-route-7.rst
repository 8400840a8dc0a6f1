Slice routed at its 52% outline
===============================

Run ``slice-route-7`` takes the slice from the RTL at 1108a8d, with the flow at
a7f6e64, through synthesis, placement, the clock tree, routing, fill and GDS to
its hand-off views on the outline that 52% utilization gives, 1304.16 x
1213.38 um (floorplan guide, Slice, Outline). It was then signed off in full
(``signoff run signoff/slice.toml -j 6 --record``, both modes, about 20 minutes
beside other runs). The flow itself takes about four minutes on six threads.

.. image:: slice-route-7.png
   :width: 320

Every check passes except mutants, which stays open on a fault of the sign-off
command (``signoff/pending``); the verdict is SIGNOFF OPEN. After the bench fix of
``engine-route-8`` (``axi_rst_n`` judged only once an AXI reset has acted), the
whole run was repeated on the same layout (``-j 10``) and ended the same way,
with 28 checks passed and the record compared (``PASS record 20 of 20``).

::

    OPEN  mutants      0 of 1 items passed
            error run: the bench does not build: %Error: .../mutants/mutated.v:2838:12: syntax error, unexpected INTEGER NUMBER
    PASS  gatesim      24 of 24 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    SIGNOFF OPEN slice (not signed off): 27 passed; open: mutants

=========================  =================================================
Figure                     ``slice-route-7``
=========================  =================================================
Cells after synthesis      25,558 (sign-off's count)
Placed cells, area         30,523, 497,909 um2 (sign-off); the flow's report
                           counts 30,502 and 497,706 um2
Utilization                52.3% of the free core (950,811 um2); 70.8% with
                           the SRAMs, the layout's own figure
Setup, slow corner         +0.624 ns (func)
Hold                       +0.068 ns func at fast, +0.029 ns shift at fast
Port skew                  0.263 ns from the mean (window 0.5 ns)
Clock latency, slow        2.247 ns mean
Static drop                0.049% (0.593 mV)
Power, workload            35.5 mW a slice
Coverage                   98.7% of lines, 98.7% of branches
=========================  =================================================

Cause and fix on the way
------------------------

Four layouts on the same outline came before this one, each signed off for the
classes that had changed.

``slice-route-3`` ran the flow as it stood. Gate-level simulation passed for the
first time, after the RTL assertions were guarded by a reset-seen register, and
setup (+0.599 ns) and hold (+0.041 ns) passed, but the denser placement broke two
capacitance limits at the slow corner:

::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst g_bank[1].u_bank.u_sram/A_DOUT[58] 66.29 fF (at most 64), rebuffer9831/X 301.1 fF (at most 300)

The flow's extraction reads about 11% less capacitance than sign-off's slow
corner, and the repairs kept no margin. ``slice-route-4`` set ``CAP_MARGIN = 15``
and passed capacitance, but an SRAM data input then came out over its slew
limit at the fast corner:

::

    fail slew/func/fast_1p32V_m40C: 1 pins over; worst g_bank[3].u_bank.u_sram/A_DIN[34] 0.3863 ns (at most 0.38)

``slice-route-5`` added ``SLEW_MARGIN = 10`` and passed the electrical checks with
setup +0.483 ns, but port skew failed by 65 ps:

::

    fail port_skew/func/slow_1p08V_125C/clk_core: 0.56468 ns (at most 0.5), ctl_coef_a_q[3]$_DFF_P_/CLK at 1.685, mean 2.249; 83 of 515 port registers over

The 83 registers are the ``ctl_*`` port-in registers, which hang on the clock
pin's own branch ahead of the root clock gate. The tree step now puts delay
buffers ahead of that branch until its registers' mean meets the root gate tree's
(three buffers, 0.043 ns apart). ``slice-route-6`` also tightened the capacitance
limits inside the repair on extracted wires. That set off twenty rounds of repair,
cost 0.46 ns of setup (+0.166 ns at sign-off) and left one 600 um net of a small
gate over its slew limit:

::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst remap10254/B1 2.613 ns (at most 2.507), _24106_/Y 2.605 ns (at most 2.507)

This run keeps the port-in balance and leaves the tightened limits to the top
(``ROUTED_CAP_LIMITS``), and every layout and timing class passes.
