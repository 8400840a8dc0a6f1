Clean sign-off of release 1.6 (signoff-clean-9)
===============================================

Run ``signoff-clean-9`` is one ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``
in a fresh clone of commit 09566b4 with an empty build folder of its own. It
built the slice and the top from the RTL, signed both off and ran the project's
own checks. The ``--record`` option wrote the figures into ``runs/signoff.csv``.
The release bars then ran on the same layouts, one ``signoff run --release`` a
level, with three and four threads and output folders of their own, while the
run was in its later steps.

::

    SIGNOFF PASS slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS engine: 31 passed; not applicable: frozen, rebuilt, record
    signoff: signoff-slice          pass  1179 s
    signoff: signoff-engine         pass  1796 s
    signoff: scan-check             pass     4 s
    signoff: reset-check            pass     1 s
    signoff: flat-checks            pass    75 s
    signoff: slice-floorplan-check  pass     7 s
    signoff: engine-floorplan-check pass     2 s
    signoff: slice-spares-routed    pass     1 s
    signoff: engine-spares-routed   pass     2 s
    signoff: power-ratio            pass   285 s
    signoff: review-check           pass   326 s
    signoff: review-bad-input       pass     9 s
    signoff: 0 failed, 3949 s in all, at commit 09566b4

    SIGNOFF PASS slice: 30 passed; not applicable: frozen, rebuilt, levels, faults      (--release, 2,603 s)
    SIGNOFF PASS engine: 32 passed; not applicable: frozen, rebuilt                     (--release, 2,498 s)

The top's final DEF and netlist are byte for byte those of the working build
of ``engine-route-16``, and the slice's DEF those of the main checkout's
rebuild, so the working build's figures stand for this run's. The review bench
ran all five tests on both netlists, among them ``irq_enable`` (6 s and 10 s)
and ``reset_after_done`` (82 s and 111 s). The engine's floorplan check now
includes the channel check and its bad input, which passed with 49.92 um
between the columns and 49.98 um to the north and south edges.

Before and after
----------------

=====================================  ==========================  ==========================
Figure                                 ``signoff-clean-8``         This run
                                       (release 1.5)
=====================================  ==========================  ==========================
Top setup, func, slow                  +0.382 ns                   +0.546 ns (``axi_wvalid``
                                                                   into ``axi_irq``)
Top hold, func and shift, fast         +0.096 ns                   +0.097 ns
Top ``clk_core`` port skew, slow       0.083 ns                    0.083 ns
Top ``clk_acq`` port skew, slow        0.058 ns                    0.056 ns
Top ``clk_axi_int`` port skew, slow    0.105 ns                    0.025 ns
Top port skew, shift, slow             0.688 ns                    0.411 ns
Flat setup, func, slow                 +0.321 ns                   +0.483 ns
Flat hold, every mode                  +0.064 ns                   +0.043 ns (func, fast)
Remote read                            9 cycles                    9 cycles, every hop met
Full-load power, idle                  90.98 mW, 6.5%              90.55 mW, 6.5%
Static drop, top                       0.045%                      0.043%
DRC, LVS, antennas                     0, match, 0                 0, match, 0
Scan                                   20 chains, chain 17 1,114   20 chains, chain 17 1,114
Top cells placed, cell area            23,669, 475,630 um2         23,356, 466,290 um2
Equivalence, top                       4,451 registers             4,451 registers
Mutants, top                           26 of 30, 17 of 20          26 of 30, 18 of 20
Planted faults, top                    15 of 15                    17 of 17
=====================================  ==========================  ==========================

The worst flat hold is ``img_last``'s output hold at the fast corner, against
the flat check's reference clock, +0.043 ns in func and +0.048 ns in shift and
capture, which misses the project's +0.05 ns target by 7 ps. The working
build's flat check of ``engine-route-16`` extracted the top itself and read
+0.052 ns on the same layout; this run's reads sign-off's parasitics. No
repair was tried, and the item is open in the README.

Mutant 102 (``u_slice2.ctl_run_q`` stuck at 1) is now caught, by the review
bench's ``reset_after_done``. The testbench alone catches 17 of 20 in control
logic, as before. Release 1.5's column is its ECO top.

Antenna
-------

The stricter antenna deck of the sign-off notes (the kit's deck with a diode
counted only where it joins a net) ran on this run's top GDS
(``build/engine/final.gds``, top cell ``mig_engine``) in 773 s and reported no
violation (0 items in its report database). The deck's response to a faulty
layout was shown in ``signoff-clean-7`` and was not repeated.

Not run
-------

* ``make flat-copy-slack`` and ``make flat-clock-axi``, which ``make signoff``
  does not run, were run on this build afterwards for the integration notes,
  on this run's sign-off folders.
* The reset simulation printed ``axi_rst_n rose 270.887 ns after release``, as
  in earlier releases.
