Clean sign-off of release 1.4 (signoff-clean-6)
===============================================

Run ``signoff-clean-6`` is one ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``
in a fresh clone of commit 097264c with an empty build folder of its own. It
built both levels from the RTL, with ECO 1 now in ``rtl/`` and ``tb/``, signed
off ``slice`` and ``engine``, and ran the project's own checks. The
``--record`` option wrote the top's figures into ``runs/signoff.csv``. The
release bars then ran on the same layouts, one ``signoff run --release`` a
level, each with its own output folder; the slice's ran while the top was
being signed off.

::

    SIGNOFF PASS slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS engine: 31 passed; not applicable: frozen, rebuilt, record
    signoff: signoff-slice          pass  1418 s
    signoff: signoff-engine         pass  1987 s
    signoff: scan-check             pass     6 s
    signoff: reset-check            pass     2 s
    signoff: flat-checks            FAIL   102 s
    signoff: slice-floorplan-check  pass    12 s
    signoff: engine-floorplan-check pass     1 s
    signoff: slice-spares-routed    pass     2 s
    signoff: engine-spares-routed   pass     2 s
    signoff: power-ratio            pass   406 s
    signoff: review-check           pass   128 s
    signoff: review-bad-input       pass    13 s
    signoff: 1 failed, 4477 s in all, at commit 097264c

The release bars::

    SIGNOFF PASS slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS engine: 32 passed; not applicable: frozen, rebuilt

Before and after
----------------

Release 1.3 is the ECO 1 top of ``signoff-clean-5`` on the release 1.2 slice.

=====================================  ==========================  ==============================
Figure                                 Release 1.3                 Release 1.4 (this run)
=====================================  ==========================  ==============================
Slice setup, func, slow                +0.681 ns                   +1.016 ns
Slice hold, func and shift, fast       +0.078 ns                   +0.061 ns
Slice port skew, slow                  0.172 ns                    0.174 ns
Slice clock latency, slow, no derate   1.672 to 1.993 ns           1.526 to 1.856 ns
Top setup, func, slow                  +0.490 ns                   +0.750 ns
Top hold, func and shift, fast         +0.094 ns                   +0.097 ns
Top ``clk_core`` port skew, slow       0.440 ns                    0.166 ns
Top ``clk_acq`` port skew, slow        0.123 ns                    0.038 ns
Top ``clk_axi_int`` port skew, slow    0.048 ns                    0.212 ns
Top port skew, shift, slow             0.838 ns                    0.833 ns
Flat setup, func, slow                 +0.449 ns                   +0.690 ns
Flat hold, every mode                  +0.078 ns                   -0.033 ns (shift, capture)
Remote read                            9 cycles                    9 cycles, every hop met
Full-load power, idle                  89.96 mW, 6.1%              90.54 mW, 6.1%
Static drop                            0.042%, 0.044%              0.042%, 0.044%
DRC, LVS                               0, match                    0, match
Scan                                   20 chains                   20 chains, 990 to 1,137 long
Top cells, cell area                   23,367, 459,168 um2         23,501, 471,624 um2
Slice cells, cell area                 as release 1.2              28,185, 487,747 um2
Mutants, top                           26 of 30, 17 of 20          26 of 30, 17 of 20
=====================================  ==========================  ==============================

Spare cells
-----------

=====  ========  ===================================  =====  ==========  ==============  ==========================
Level  Clusters  Flip-flops and gates                 Cells  Area (um2)  Share           Farthest register (um)
=====  ========  ===================================  =====  ==========  ==============  ==========================
Slice  60        60 ``clk_core``, 8 gates             924    12,882      2.86% placed,   147.2
                                                                         2.71% routed
Top    53        53 ``clk_core``, 4 ``clk_acq``,      780    11,244      2.80% placed    135.7, and 282.6 and 276.7
                 6 ``clk_axi_int``, 9 gates                                              of 300 in the slow domains
=====  ========  ===================================  =====  ==========  ==============  ==========================

The slice's cluster is a scan flip-flop with reset and one each of
``a22oi_1``, ``o21ai_1``, ``nand2_1``, ``nor2_1``, ``xnor2_1``, ``mux2_1``,
``inv_1``, ``inv_4``, ``buf_2``, ``buf_4`` and ``dlygate4sd3_1``, with three or
four tie cells. The top's has no ``xnor2_1`` and takes ``dlygate4sd1_1``.
Both floorplan checks and both routed spare checks pass, and each of their bad
inputs fails as it must.

Port-register skew
------------------

The cause is recorded in ``eco1-skew-fix`` and ``engine-skew-1``: the top's
ungated ``clk_core`` registers on port paths hung on the leaves of the band's
tree, while most of the top's registers sit behind register gates whose own
trees add 0.4 to 0.6 ns below the leaves, so the mean that the check takes lay
that much later. Release 1.3 moved ``done`` alone with a delay cell:

::

    port_skew/func/slow_1p08V_125C/clk_core 0.4403 ns (at most 0.5),
        u_image_reader/img_last$_DFFE_PN0P_/CLK at 2.251, mean 2.691; 0 of 78 port registers over

The tree script now puts every ungated ``clk_core`` register that a data
input reaches, or that reaches an output other than the forwarded clock,
behind a branch of its own, and delays the branch to the mean of the band's
registers once the unit gates hang (specification, Clock tree). In this run:

::

    port_skew/func/slow_1p08V_125C/clk_core 0.16552 ns (at most 0.5),
        u_image_reader/img_data[38]$_DFFE_PP_/CLK at 2.894, mean 2.728; 0 of 78 port registers over
    port_skew/func/fast_1p32V_m40C/clk_core 0.083222 ns (at most 0.5),
        u_distributor/high_word[9]$_DFFE_PP_/CLK at 1.075, mean 1.158; 0 of 78 port registers over

The ``clk_axi_int`` figure is over release 1.3's, with the cause and the three
attempts in ``spares-3``; it stands in ``signoff/pending``.

Not rerun
---------

* The flat checks ran and failed (``engine-flat-7``). Nothing was changed after
  them in this run.
* The integration notes' flat timing, port budget and ``clk_axi`` tables were
  not measured again (``make flat-clock-axi`` was not run), and stay release
  1.2's.
* The strict antenna deck of the sign-off notes was not run on this GDS.
* No metal-only change was made, so no spare has been used.
