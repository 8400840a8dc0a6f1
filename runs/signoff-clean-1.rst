Clean sign-off of both levels
=============================

Run ``signoff-clean-1`` is one ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``
in a fresh clone of commit 881f2aa with an empty build folder. It built every
hand-off view of the slice and the top from the RTL, ran sign-off whole on the
slice and then on the top, and ran the project's own checks. It took 3,498 s.
Its layouts are named ``slice-route-8`` and ``engine-route-9`` in the run
table, its flat checks ``engine-flat-4`` and its power check ``power-ratio-4``.
The ``--record`` option wrote the new figures into ``runs/signoff.csv``.

::

    SIGNOFF PASS slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN engine (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, record
    signoff: signoff-slice          pass   988 s
    signoff: signoff-engine         pass  1521 s
    signoff: scan-check             pass     3 s
    signoff: reset-check            pass     1 s
    signoff: flat-checks            pass    83 s
    signoff: slice-floorplan-check  pass     7 s
    signoff: power-ratio            pass   511 s
    signoff: 0 failed, 3498 s in all, at commit 881f2aa

The step summary counts the top's OPEN verdict as a pass, because the sign-off
command exits with 0 on OPEN. The top is not signed off: its mutant check
catches 25 of the 30 mutants drawn over all modules, against a bar of 26 (see
``mutants-1``). The level check of the top now passes, since the slice's run
says PASS.

What changed
------------

The layouts come from the RTL changed after freeze (functions automatic, slot
addresses at constant offsets, the sequencer's done strobes kept during an
abort) and from three flow changes: the flow's wire values taken from
sign-off's extraction with the capacitance margin at the measured residual
(``rc-correlation-1``), the top's clock gates hung on shared feeds and balanced
to a fixed aim (``engine-tree-1``), and the slice's routed repair run in scan
shift as well as in func.

Slice
-----

=================================  ==================  ==================
Figure (sign-off)                  ``slice-route-7``   ``slice-route-8``
=================================  ==================  ==================
Setup, func at slow                +0.624 ns           +0.320 ns
Hold, func at fast                 +0.068 ns           +0.067 ns
Hold, shift at fast                +0.029 ns           +0.066 ns
Port skew                          0.263 ns            0.167 ns
Clock latency at slow              not recorded        2.921 ns
Cells after synthesis              25,558              25,626
Cell area                          497,909 um2         509,030 um2
Utilization of the free core       52.3%               53.5%
Utilization with the SRAMs         70.8%               71.5%
Static drop                        0.049%              0.050% (0.60 mV)
Power (workload)                   35.5 mW             37.5 mW
DRC, LVS                           0, pass             0, pass
Coverage, lines and branches       98.7%, 98.7%        98.7%, 98.7%
Mutants, all and control           not run             29 of 30, 18 of 20
=================================  ==================  ==================

The thinnest hold is now the port-in registers at the fast corner, +0.066 ns
in shift and +0.067 ns in func. Hold is held there by the routed repair, which
times func and shift together at both corners with a hold margin of 0.05 ns
(``flow/slice/routed.tcl``), after the repair at the clock tree with a margin
of 0.1 ns. Setup fell by 0.30 ns, because the tree builder made a deeper tree
for this netlist (18 to 23 levels, 2.86 to 2.95 ns at slow, against 1.67 to
1.72 ns before).

Top
---

=================================  ==================  ==================
Figure (sign-off)                  ``engine-route-8``  ``engine-route-9``
=================================  ==================  ==================
Setup, func at slow                +0.370 ns           +0.277 ns
Hold, func at fast                 +0.120 ns           +0.102 ns
Clock-gate delay buffers,          120, 120, 14        15, 12, 14
core, acq, axi
Cells after synthesis              15,443              15,463
Cell area                          485,655 um2         456,977 um2
Static drop                        0.155%              0.098% (1.18 mV)
Power with the slices              153.9 mW            160.7 mW
Clock power of the top             not recorded        3.47 mW
DRC, LVS                           0, pass             0, pass
Coverage, lines and branches       98.7%, 98.6%        98.7%, 98.6%
Mutants, all and control           not run             25 of 30, 17 of 20
=================================  ==================  ==================

The worst setup path of the top is the register port, ``axi_araddr[4]`` to
``u_axi_regs/axi_rdata[28]``, at the slow corner. Port skew passes in every
domain and mode.

Own checks
----------

=====================================  =========================================
Check                                  Result
=====================================  =========================================
Flat timing, func                      setup +0.236 ns at slow, hold +0.018 ns
                                       at fast
Flat timing, shift and capture         setup +19.960 ns at slow, hold +0.061 ns
                                       at fast
Port skew, every copy and the center   passes at every corner in every mode
Remote read, farthest quadrant         9 cycles for every read
Remote read hops                       least setup +0.834 ns (hop 6, slow),
                                       least hold +0.115 ns (hop 5, fast)
Scan shift                             20 chains, 990 to 1,135 flops, pass
Reset simulation                       passes at RTL, synthesis and routed level
Slice floorplan check                  passes; its bad input is refused
Idle power                             6.1% of full load (7.8 of 128.2 mW)
=====================================  =========================================

The thinnest flat hold, +0.018 ns, is at the image port outputs
(``img_data[19]``, ``img_valid``) against the port budget at the fast corner.
The budget counts from the mean clock arrival of all registers, and in flat
timing that mean includes the slices' deeper trees, so the outputs look
earlier than in the top's own sign-off run (+0.102 ns). This is listed as a
weakness: a larger change of the slice's tree depth could break it.

What was not run
----------------

The release run is recorded in ``release-1``. Gate-level simulation ran inside
both sign-off runs and passed. The flat checks read the parasitics of the
sign-off runs named above.
