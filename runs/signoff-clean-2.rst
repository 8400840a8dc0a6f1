Clean sign-off of both levels, release 1.1
==========================================

Run ``signoff-clean-2`` is one ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``
in a fresh clone of commit f2f27da with an empty build folder of its own.
It built every hand-off view of the slice and the top from the RTL, ran sign-off
whole on the slice and then on the top, and ran the project's own checks. Its
layouts are named ``slice-route-9`` and ``engine-route-10`` in the run table,
its flat checks ``engine-flat-5`` and its power check ``power-ratio-5``. The
``--record`` option wrote the new figures into ``runs/signoff.csv``.

::

    SIGNOFF PASS slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS engine: 31 passed; not applicable: frozen, rebuilt, record
    signoff: signoff-slice          pass  1959 s
    signoff: signoff-engine         pass  3075 s
    signoff: scan-check             pass    11 s
    signoff: reset-check            pass     3 s
    signoff: flat-checks            pass   235 s
    signoff: slice-floorplan-check  pass    16 s
    signoff: power-ratio            pass   996 s
    signoff: 0 failed, 7275 s in all, at commit f2f27da

Both levels are signed off. The top's mutant check, open in release 1.0 at 25 of
30, now catches 26 of the 30 mutants drawn over all modules (the bar is 26) and
17 of the 20 in control logic. The mutants are drawn from the new netlists, so
the draw differs from ``mutants-1``: survivors 3, 7, 11 and 26 remain, and the
command's prover still stops on the design's memories (``$mem_v2``), so it
shows none of them equivalent. The row ``engine:mutants`` is taken off
``signoff/pending``, which is now empty.

What changed
------------

The RTL bounds the transform's load-buffer and scale-mask reads, which synthesis
had warned could pass the arrays' ends. The slice's clock tree is built without
a buffer distance, its SRAM gates are hung by the SRAM clock they give, and its
trunks are routed on Metal4 to TopMetal1 (``slice-tree-1``). The top delays the
slices when its band is late and routes its trunks on Metal4 to TopMetal2. The
slew margin of the routed repair is 12% from the measured residual
(``slew-correlation-1``).

Slice
-----

=================================  ==================  ==================
Figure (sign-off)                  ``slice-route-8``   ``slice-route-9``
=================================  ==================  ==================
Setup, func at slow                +0.320 ns           +0.559 ns
Hold, func and shift at fast       +0.066 ns           +0.075 ns
Clock latency at slow, routed,     2.863 to 3.210 ns   1.443 to 1.681 ns
no derate (``tree_report.tcl``)    (afcbb19 rebuilt)
Tree levels, cells                 18 to 23, 858       9 to 11, 675
Cells after synthesis              25,626              25,569
Cell area                          509,030 um2         498,067 um2
Utilization of the free core       53.5%               52.4%
Utilization with the SRAMs         71.5%               70.8%
Static drop                        0.050%              0.052% (0.63 mV)
Power (sign-off, workload)         37.5 mW             34.8 mW
Clock power (sign-off)             not recorded        5.11 mW
DRC, LVS                           0, pass             0, pass
Coverage, lines and branches       98.7%, 98.7%        98.5%, 98.6%
Mutants, all and control           29 of 30, 18 of 20  29 of 30, 18 of 20
=================================  ==================  ==================

The worst setup path is bank 3's read data to its write data
(``rdata_q[48]`` to ``wdata_q[51]``) at the slow corner, the read-modify-write
of the interpolator. The thinnest hold is ``scan_in[3]`` into the transform's
``operand_b[31]`` at the fast corner, in func and shift alike.

Top
---

=================================  ==================  ===================
Figure (sign-off)                  ``engine-route-9``  ``engine-route-10``
=================================  ==================  ===================
Setup, func at slow                +0.277 ns           +0.305 ns
Hold, func and shift at fast       +0.102 ns           +0.099 ns
Delay buffers ahead of each        0                   4
slice
Cells after synthesis              15,463              15,436
Cell area                          456,977 um2         460,121 um2
Static drop                        0.098%              0.234% (2.8 mV, VSS)
Power with the slices (sign-off)   160.7 mW            150.5 mW
Clock power of the top (sign-off)  3.47 mW             3.65 mW
DRC, LVS                           0, pass             0, pass
Coverage, lines and branches       98.7%, 98.6%        98.5%, 98.5%
Mutants, all and control           25 of 30, 17 of 20  26 of 30, 17 of 20
=================================  ==================  ===================

The worst setup path of the top is still the register port, ``axi_awaddr[10]``
into ``u_axi_regs/ctrl[4]``. The thinnest hold is between two entries of the
acquisition FIFO at the fast corner. The static drop on ``VSS`` rose to 0.234%,
at a slice-edge diode in the band at (912, 1266); it stays within the 1% limit,
and its cause was not looked into.

Own checks
----------

=====================================  =========================================
Check                                  Result
=====================================  =========================================
Flat timing, func                      setup +0.256 ns at slow, hold +0.080 ns
                                       at fast
Flat timing, shift and capture         setup +20.761 ns at slow, hold +0.080 ns
                                       at fast
Image outputs, flat hold at fast       ``img_data`` +0.128 ns, ``img_last``
                                       +0.153 ns, ``img_valid`` +0.212 ns
Port skew, every copy and the center   passes at every corner in every mode
Remote read, farthest quadrant         9 cycles for every read
Scan shift                             20 chains, pass
Reset simulation                       passes at RTL, synthesis and routed level
Slice floorplan check                  passes; its bad input is refused
Idle power                             6.2% of full load (7.3 of 118.0 mW)
=====================================  =========================================

The flat figures are the same at every mode's fast corner, because the worst
hold paths lie where ``test_mode`` and ``scan_en`` change nothing. The image
outputs' hold was read in a session of its own on the run's netlists and
parasitics (``checks/flat_load.tcl``, then ``find_timing_paths`` to each port),
since the flat check lists only the worst paths of each group. In flat timing
the slices' port registers now sit within 0.045 ns of the center's at both
corners, so the mean from which the port budgets count is the top's own.

What was not run
----------------

The release runs are recorded in ``release-2``. Gate-level simulation ran inside
both sign-off runs and passed. The flat checks read the parasitics of the
sign-off runs named above.
