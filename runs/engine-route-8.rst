Engine on the 52% slice, with the clock tree kept out of repair
===============================================================

Run ``engine-route-8`` takes the top from the RTL at 1108a8d, with the flow at
cf0ae97, through synthesis, placement, the clock tree, routing, fill and GDS. It
reads the hand-off views of ``slice-route-7`` (1304.16 x 1213.38 um), so the
die follows at 2829.12 um square: two slices, the 300 um band and two 50.4 um
channels up the die, rounded up to 3.36 um. It was signed off in full
(``signoff run signoff/engine.toml -j 8 --record``, both modes, 27 minutes,
most of it the KLayout deck). The flow itself takes about four minutes on eight
threads.

.. image:: engine-route-8.png
   :width: 320

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    OPEN  mutants      0 of 1 items passed   (tool, listed)
    OPEN  gatesim      13 of 24 items passed
    OPEN  levels       0 of 1 items passed   (the slice's run ends OPEN on mutants)
    SIGNOFF FAIL engine (not signed off): 28 passed; failed: record; open: mutants, gatesim, levels

``record`` failed only because the pending row that waited for the first
recorded figures was still listed. The eleven gate-level failures were all on
the routed netlist from one random start: the bench had kept a value of
``axi_rst_n`` that it saw at a ``clk_axi`` edge at 4.2 ns, before the power-on
reset cleared the port register at 12.5 ns, and at the first edge after the
release it read the cleared register as a fall. The waveform of that start shows
``axi_rst_n`` low from 12.5 ns until after release, as specified. The bench now
forgets a value seen while ``rst_axi_n`` is low. The gate-level runs of both
levels were repeated on that bench with ``signoff run ... --only
bench,gatesim`` on the same layouts, and all pass:

::

    engine: PASS  gatesim      24 of 24 items passed (and the pending row, now removed)
    slice:  PASS  gatesim      24 of 24 items passed

A second whole run of the top on the same layout, with that bench and the
pending list cleared of what now passes (``signoff run signoff/engine.toml -j 8``,
26 minutes), ends open on the two listed items alone:

::

    PASS  gatesim      24 of 24 items passed
    PASS  record       21 of 21 items passed
    OPEN  levels       0 of 1 items passed
            fail mig_slice: build/signoff/slice/report.json says OPEN
    SIGNOFF OPEN engine (not signed off): 30 passed; open: mutants, levels; not applicable: frozen, rebuilt

=========================  =================================================
Figure                     ``engine-route-8``
=========================  =================================================
Cells after synthesis      15,443 (13,964 logic, 4,438 registers)
Placed cells, area         27,112, 485,655 um2
Utilization                28.6% of the core less the slices (the flow's
                           report), 85.7% with the slices
Setup, slow corner         +0.370 ns (func)
Hold, fast corner          +0.120 ns (func and shift)
Mean clock arrival, slow   clk_core 3.08 ns, clk_acq 3.03 ns, clk_axi_int
                           4.69 ns
Static drop                0.155% (1.86 mV)
Power, workload            153.9 mW, the four slices' runs included
Cells of all levels        110,984
=========================  =================================================

Cause and fix on the way
------------------------

Four layouts came before this one on the 52% slices. ``engine-route-4`` kept the
tree of ``engine-route-3`` and failed port skew in three places:

::

    fail port_skew/func/slow_1p08V_125C/clk_core: 0.73404 ns (at most 0.5), u_image_reader/img_data[36]$_DFFE_PP_/CLK at 3.56, mean 2.826; 64 of 78 port registers over
    fail port_skew/func/slow_1p08V_125C/clk_axi_int: 0.62606 ns (at most 0.5), u_axi_regs/axi_rdata[11]$_DFFE_PP_/CLK at 2.937, mean 3.563; 52 of 1084 port registers over
    fail port_skew/shift/slow_1p08V_125C/clk_core: 1.7553 ns (at most 1.2), u_clock_divider.divided$_DFF_P_/CLK at 1.067, mean 2.823; 2 of 2531 port registers over

Its tree log showed the cause of the late slices in ``engine-route-3``: after the
tree, timing repair had split the root net, which carried every pin hung on it,
behind two ``sg13g2_buf_1`` cells (``fanout10460``, ``fanout10461``), and the
slice pins moved from 0.99 to 1.98 ns at the slow corner. The root now takes only
as many hung pins as keep it at the fanout limit, and the hand-built tree's nets
are set dont_touch once it stands (the slice pins stay at 0.96 ns).

The clock gates had been hung on a chain of ``sg13g2_buf_2`` that all the pins
hung on it loaded, so each new pin moved the others; the image reader's output
gate put ``img_data`` 0.73 ns late. ``engine-route-5`` balanced the test domains'
gates as one group, which left the register file's access gate early, and was not
signed off. ``engine-route-6`` hung every gate on its domain's earliest net and
balanced each gate's registers against the ungated ones with delay buffers ahead
of each group. Functional port skew then passed in every domain, but a
register-port net broke its capacitance limit and the divider still stood too
early in shift:

::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_axi_regs/axi_rdata[25]$_DFFE_PP_/Q 301.5 fF (at most 300)
    fail port_skew/shift/slow_1p08V_125C/clk_core: 1.8781 ns (at most 1.2), u_clock_divider.divided$_DFF_P_/CLK at 1.19, mean 3.068

The flow read that net at 269.9 fF, 11% under sign-off, so its repair saw no
violation; the routed repair now tightens the capacitance limits by 15% for its
session at the top. The divider is kept within ``CTS_DIVIDER_LEAD`` of the
center registers: ``engine-route-7`` used 0.9 ns and the divider stood 1.37 ns
ahead of the shift mean at sign-off, because routed wires put it 0.3 ns earlier
than the tree step's estimate and the test domains pull the shift mean later.
With 0.6 ns, and the divider padded with ten delay buffers where no net of the
branch came late enough, this run passes every clock check.

The band needs no delay buffer ahead of it now, since the core's gates balance
their registers behind the band head; the balancing of the acquisition and
core domains stopped at its limit of 120 buffers each, with the group means
within 0.11 ns at the slow corner in the flow.
