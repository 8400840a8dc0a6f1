Clock arrival at the port registers
===================================

The top's clock tree is balanced to the insertion delay of the slice's timing
views, so that the center registers and the slices' port registers see
``clk_core`` together (specification, Clock tree). Sign-off measures skew at
each level alone, with the slice as a Liberty cell at the top. Run
``engine-port-skew-1`` measures it flat, on the same layouts and parasitics as
run ``engine-flat-1``, with ``make flat-port-skew``.

Each register's latency is taken midway between its early and late arrival,
with the 5% derates of the constraints. The mean is over every rising-edge
``clk_core`` register of the flat engine (18,133 in functional mode), clock
gates and SRAMs left out. The port registers are those of the ports
``ctl_*``, ``slice_id``, ``xm_*`` and ``xs_*`` in each copy (301 each), and in
the center the crossbar's ``xs_req_*`` and ``xm_rsp_*`` registers with the
sequencer's ``ctl_*`` and ``done_in`` registers (650). The window is sign-off's
for a design with macros, 3% of the period or 0.5 ns, whichever is wider.

Results, functional mode
------------------------

========  ==========  ================  ==============  ===========  ===========
Corner    Group       Latency (ns)      Own mean (ns)   Farthest     Over 0.5 ns
                                                        from mean    (over 0.3)
========  ==========  ================  ==============  ===========  ===========
slow      all         1.538 to 3.158    2.979
slow      each slice  2.922 to 3.004    2.966 to 2.968  0.056 ns     0 (0)
slow      center      2.451 to 2.976    2.544           0.528 ns     174 (568)
typ       all         0.946 to 1.962    1.860
typ       each slice  1.797 to 1.859    1.835 to 1.836  0.063 ns     0 (0)
typ       center      1.519 to 1.909    1.587           0.341 ns     0 (497)
fast      all         0.613 to 1.302    1.234
fast      each slice  1.165 to 1.225    1.201 to 1.202  0.069 ns     0 (0)
fast      center      0.985 to 1.302    1.038           0.249 ns     0 (0)
========  ==========  ================  ==============  ===========  ===========

The four copies agree within 2 ps, and their port registers lie within 81 ps of
each other at every corner. The check fails at the slow corner: the center's
registers arrive 0.435 ns before the mean on average, and 174 of them are more
than 0.5 ns early.

::

    flat:   center    650 port registers  latency 2.451 to 2.976 ns  mean 2.544 ns  skew 0.525 ns
            farthest 0.528 ns from the mean (u_crossbar/xs_req_data[62]$_DFFE_PP_)  174 over the window, 568 over 0.300 ns
    flat: FAIL, port registers lie outside the skew window at slow_1p08V_125C

In shift mode the period is 40 ns, the window 1.2 ns, and every corner passes,
with the same arrivals.

Cause
-----

The center lags the slices by 0.42 ns at the slow corner, 0.25 ns at the
typical and 0.16 ns at the fast, about 14% of the slices' latency at each, so
the band's branch is short by a share of the delay rather than by a fixed
time. The slice's slow timing view gives its clock pin a tree path of 1.20 ns
at the least, likely the early SRAM clock branch, and 2.43 ns at the most, to
the registers. A top tree balanced to any figure below the registers' own
latency leaves the band early in this way. Which figure the top's tree builder
took was not checked in this run.

The early center costs setup on the hops from the slices into the center and
gives hold on them, and the other way round on the hops into the slices. Every
hop still meets timing (run ``engine-remote-read-1``), so the miss is against
the arrival window, not a failing path. Lengthening the band's branch by about
0.4 ns at the slow corner, in cells that scale with the slices' trees, would
center it.

Unchecked
---------

The latencies come from the top's netlist and parasitics of the sign-off run
named in run ``engine-flat-1``. The clock slew limit is left to sign-off.
