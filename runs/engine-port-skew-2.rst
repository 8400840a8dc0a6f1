Clock arrival at the port registers after the top's clock gates
===============================================================

Run ``engine-port-skew-2`` measures the flat clock arrival at the port registers
again, on layout ``engine-route-3`` and the same layouts and parasitics as run
``engine-flat-2``, with ``make flat-port-skew`` as part of ``make flat-checks``.
The script, the register groups and the window (3% of the period or 0.5 ns,
whichever is wider) are those of run ``engine-port-skew-1``.

The check fails at the slow and typical corners in functional mode, by more than
before. The center's port registers now see ``clk_core`` about 1.0 ns before
the mean at the slow corner, where they were 0.44 ns early on ``engine-route-2``,
and 596 of the 650 lie outside the window. Shift mode, with a 1.2 ns window,
passes at every corner.

::

    flat: clk_core at slow_1p08V_125C, 18133 registers, latency 1.907 to 3.668 ns, mean 3.383 ns, window 0.500 ns
    flat:   u_slice0  301 port registers  latency 3.433 to 3.514 ns  mean 3.477 ns  skew 0.081 ns  farthest 0.131 ns from the mean
    flat:   center    650 port registers  latency 2.280 to 2.916 ns  mean 2.387 ns  skew 0.636 ns  farthest 1.103 ns from the mean
            (u_crossbar/xs_req_data[44]$_DFFE_PP_)  596 over the window, 650 over 0.300 ns
    flat: FAIL, port registers lie outside the skew window at slow_1p08V_125C

Results, functional mode
------------------------

========  =======================  ==============  ==============  ============  ============  ============
Corner    Group                    Latency (ns)    Own mean (ns)   Farthest,     Farthest,     Over 0.5 ns
                                                                   route-2       route-3       (over 0.3)
========  =======================  ==============  ==============  ============  ============  ============
slow      all (18,133)             1.907 to 3.668  3.383
slow      each slice               3.433 to 3.515  3.477 to 3.478  0.056 ns      0.132 ns      0 (0)
slow      center                   2.280 to 2.916  2.387           0.528 ns      1.103 ns      596 (650)
typ       all                      1.169 to 2.266  2.098
typ       each slice               2.100 to 2.163  2.138 to 2.140  0.063 ns      0.066 ns      0 (0)
typ       center                   1.419 to 1.812  1.487           0.341 ns      0.679 ns      568 (612)
fast      all                      0.757 to 1.485  1.376
fast      each slice               1.350 to 1.410  1.386 to 1.388  0.069 ns      0.034 ns      0 (0)
fast      center                   0.935 to 1.202  0.982           0.249 ns      0.441 ns      0 (568)
========  =======================  ==============  ==============  ============  ============  ============

In shift mode the farthest center register lies 1.131 ns, 0.694 ns and
0.449 ns from the mean at the three corners, inside the 1.2 ns window.

================================  ==============  ==============
Center against the slices' ports  route-2         route-3
================================  ==============  ==============
slow                              -0.42 ns        -1.09 ns
typ                               -0.25 ns        -0.65 ns
fast                              -0.16 ns        -0.41 ns
================================  ==============  ==============

Cause
-----

The slices' port registers moved about 0.5 ns later at the slow corner (2.97 to
3.48 ns) and the center's about 0.16 ns earlier (2.54 to 2.39 ns). In the
top's final netlist the four slice clock buffers (``clk_slice9707`` to
``clk_slice9710``) hang not on the root net (``clk_root9703``) but behind a
single ``sg13g2_buf_2``, ``fanout11606``. The root net also carries the image
reader's clock taps, through buffers of the same kind. At the slow corner that buffer adds 0.42 ns with a
0.44 ns output slew on the way to every slice. Its name marks it as a fanout
repair buffer, so it was most likely added after the clock tree step, which
had put the slice pins at 0.99 ns (run ``engine-route-3``). The flat path shows
the slice pins at about 1.31 ns instead.

Taking the slice buffers back onto the root, or keeping repair off the clock
nets, would remove most of the slices' extra lag. Because the center also moved
0.16 ns earlier, it would then still see the clock about 0.6 ns before the
slices at the slow corner, so the band's branch needs lengthening as well.

Unchecked
---------

Whether the earlier layout already had the fanout buffer on the slice branch was
not checked, because its sign-off run is no longer kept. The flat arrival of the
center's port registers (2.39 ns mean at the slow corner) is well below the
3.20 ns that the flow gives for the center registers, and the two were not
reconciled. The clock slew limit is left to sign-off.
