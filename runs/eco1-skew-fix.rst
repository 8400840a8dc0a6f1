Clock delay for the image reader's done register
================================================

The sign-off port-skew check of release 1.2 passes, but only just, at the slow
corner in functional mode. ``u_image_reader/done`` sees ``clk_core`` 0.443 ns
before the mean of the top's ``clk_core`` registers, where release 1.1 had
0.065 ns. ECO 1 brings ``done`` within 0.25 ns of the mean with one delay gate
on its clock pin. The figures below come from the routed release 1.2 top with
the sign-off parasitics, one corner per session. Latency is taken as sign-off
takes it, midway between early and late arrival, over 2,269 registers, with
clock gates and the slices left out.

::

    port_skew/func/slow_1p08V_125C/clk_core: 0.44325 ns (at most 0.5),
        u_image_reader/done$_DFF_PN0_/CLK at 2.212, mean 2.655; 0 of 78 port registers over

Cause
-----

``done`` is an ungated register (specification, Register clock gates) and
hangs on a leaf of the band's own tree, ``clkbuf_leaf_26_clk_band9286``. That
is the level at which the register clock gates take their clock, for example
``g_entry[14]`` on ``clkbuf_leaf_31_clk_band9286``. Most of the top's
``clk_core`` registers now sit behind a register gate and its four-level tree,
which adds 0.4 to 0.6 ns behind the leaf, so the mean moved later and left
``done`` behind. A typical port register (``img_data[0]``, 0.03 ns from the
mean) comes off the same band head through the output gate, a register gate
and their trees:

::

    done (late clock, slow)
      1.145 ^ clk_band9299/X (sg13g2_buf_16)
      1.711 ^ clk_domain_delay9343/X (sg13g2_buf_2)
      1.957 v clkbuf_1_2_0_clk_band9286/Y (sg13g2_inv_16)
      2.239 v clkbuf_3_5__f_clk_band9286/X (sg13g2_buf_16)
      2.321 ^ clkbuf_leaf_26_clk_band9286/Y (sg13g2_inv_8)
      2.323 ^ u_image_reader/done$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)

    img_data[0] (late clock, slow)
      1.145 ^ clk_band9299/X (sg13g2_buf_16)
      1.761 ^ u_image_reader/clk_tap9339/X (sg13g2_buf_4)
      2.061 ^ u_image_reader/u_output_gate.u_cell/GCLK (sg13g2_slgcp_1)
      2.283 ^ clkbuf_leaf_3_u_image_reader__0002_/Y (sg13g2_inv_2)
      2.513 ^ u_image_reader/clockgate$_3/GCLK (sg13g2_slgcp_1)
      2.751 ^ clkbuf_leaf_0_u_image_reader__0021_/Y (sg13g2_inv_16)
      2.755 ^ u_image_reader/img_data[0]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)

The early ``done`` therefore follows from the tree that the register gates
brought, not from a fault in its branch. The release 1.1 tree was not loaded
for comparison.

Fix
---

The ECO stage sources the fragment on the routed database before incremental
placement and routing. It finds ``u_image_reader/done*`` and the tap that drives
its clock pin, and puts one ``sg13g2_dlygate4sd2_1`` (``clk_skew_delay``)
between them, at the register's corner. The tap keeps eight loads.

The gap to the mean is 0.444 ns at slow, 0.294 ns at typical and 0.208 ns at
fast, so the added delay must be at least 0.19 ns at slow. The hold check from
``img_last`` into ``done`` had 0.259 ns at fast, so the delay at fast must stay
below about 0.2 ns to keep the +0.05 ns bar. Each candidate was tried on a copy
of the database:

=========================  ============  ==============  =============================
Cell                       Added, slow   Done from mean  Hold img_last to done, fast
=========================  ============  ==============  =============================
``sg13g2_buf_2``           0.103 ns      -0.341 ns       not run
``sg13g2_dlygate4sd1_1``   0.201 ns      -0.243 ns       not run
``sg13g2_dlygate4sd2_1``   0.279 ns      -0.165 ns       +0.134 ns
``sg13g2_dlygate4sd3_1``   0.562 ns      +0.118 ns       +0.002 ns
=========================  ============  ==============  =============================

The first gate leaves ``done`` at the edge of the aim, and the third fails hold
at fast, so the second is used.

Results
-------

The new cell was legalized alone, with every other cell held. The filler within
20 um of it was removed first, and no other cell moved. The new net was timed
with a placement estimate and every other net with the sign-off parasitics.

============  ==================  ==================  ===========  ============
Corner        Done before (ns)    Done after (ns)     Mean (ns)    Farthest
                                                                   after (ns)
============  ==================  ==================  ===========  ============
slow          2.212 (-0.443)      2.491 (-0.165)      2.656        0.440
typical       1.362 (-0.294)      1.539 (-0.118)      1.656        0.292
fast          0.889 (-0.208)      1.008 (-0.088)      1.096        0.207
============  ==================  ==================  ===========  ============

Worst slack of the paths that start or end at ``done``, functional mode (shift
mode gives the same hold figures):

======================================  ===============  ===============
Check                                   Slow             Fast
                                        before / after   before / after
======================================  ===============  ===============
setup, ``done`` to ``u_sequencer``      5.034 / 4.745    6.899 / 6.775
hold, ``done`` to ``returned[1]``       0.493 / 0.756    0.172 / 0.285
setup, ``img_ready`` to ``done``        1.791 / 2.055    2.774 / 2.887
hold, ``img_last`` to ``done``          0.730 / 0.439    0.259 / 0.134
hold, ``issued[9]`` to ``done`` (SCD)   0.829 / 0.539    0.311 / 0.186
recovery, reset to ``done``             5.816 / 6.079    7.169 / 7.282
removal, reset to ``done``              1.679 / 1.387    0.640 / 0.515
======================================  ===============  ===============

The design's worst slack does not change (functional slow setup +0.420 ns,
hold +0.299 ns, fast hold +0.095 ns, shift fast hold +0.082 ns). The clock
slew at ``done`` is 26 ps at typical and 41 ps at slow, and the gate drives one
pin. A wire of 6 fF on the new net would move ``done`` 0.029 ns later at slow
and 0.012 ns at fast.

Open items
----------

* Nine more port registers of the image reader hang on the same leaves
  (``img_last``, ``img_valid``, ``active``, ``advanced`` and
  ``buffer_read[0]`` to ``buffer_read[4]``) and stay 0.44 ns early at slow.
  The sign-off figure therefore only moves from 0.443 to 0.440 ns, now at
  ``img_last``. Delaying them as well would need a larger change, because
  ``done`` takes its data from ``img_last`` and the hold figure above depends
  on the two arriving together.
* The routed result after incremental placement and routing, the extracted
  parasitics of the new net and the sign-off run were not checked.
* The worst functional setup slack at slow is +0.420 ns in this session, where
  sign-off reports +0.461 ns. The difference was not traced.
