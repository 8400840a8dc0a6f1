Clean sign-off of release 1.3 (signoff-clean-5)
===============================================

Run ``signoff-clean-5`` is one ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``
in a fresh clone of commit c382fb4 with an empty build folder of its own. It
rebuilt release 1.2's slice and top from the RTL, applied ECO 1 to the routed
top, signed off ``slice``, ``engine`` (the frozen base) and ``engine_eco1``
(the ECO top), and ran the project's own checks on both tops. The ``--record``
option wrote the ECO top's figures into ``runs/signoff.csv``. The release bars
then ran on the same layouts, one ``signoff run --release`` a configuration,
each with its own output folder; the slice's and the base top's ran while the
ECO top was still being built and signed off.

::

    SIGNOFF PASS slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS engine: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS engine_eco1: 32 passed; not applicable: rebuilt, record
    signoff: signoff-slice          pass  1421 s
    signoff: signoff-engine         pass  2165 s
    signoff: scan-check             pass     6 s
    signoff: reset-check            pass     1 s
    signoff: flat-checks            pass   119 s
    signoff: slice-floorplan-check  pass     8 s
    signoff: power-ratio            pass   403 s
    signoff: eco1-views             pass    48 s
    signoff: signoff-engine-eco1    pass  2135 s
    signoff: eco1-checks            pass   530 s
    signoff: 0 failed, 7248 s in all, at commit c382fb4

The release bars::

    SIGNOFF PASS slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS engine: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS engine_eco1: 33 passed; not applicable: rebuilt

Release 1.2 base
----------------

The rebuilt base is release 1.2 as signed off in ``signoff-clean-3``: the
top's ``final.def`` is byte for byte that of ``signoff-clean-3`` and
``signoff-clean-4``, every sign-off figure of both levels is equal but the
bench's wall time, and the own checks gave the same results (flat func setup
+0.420 ns, hold +0.078 ns in every mode; full-load power 89.787 mW, idle
6.0%).

ECO 1 top
---------

The ECO top's ``final.def`` is byte for byte that of the working build from
which ``eco1-route-2`` was first judged. Its layout, cells and figures against
release 1.2 are in the run record ``eco1-route-2``. From this run:

=======================================  ===============================================
Figure                                   ECO 1 top
=======================================  ===============================================
Setup, func at slow                      +0.490 ns
Hold, func and shift at fast             +0.094 ns (func +0.0939, shift +0.0938)
Frozen check                             pins, pin order, outline, placement, clock tree:
                                         0 changes besides the named exceptions
Cells added, removed, moved, resized     551, 163, 0, 0
Nets rerouted                            2,308
Equivalence                              4,450 registers, 111 outputs and 920 macro
                                         inputs proved equal to the patched synthesis;
                                         ``rtl`` passes against the patched RTL
Bench, new and locked runs               16 of 16 pass; gate-level simulation 24 of 24
Coverage, lines and branches             98.5%, 98.5%
Mutants, all and control                 26 of 30, 17 of 20
Planted faults                           5 of 5 caught
DRC, LVS                                 0, pass
Static drop                              0.044% (0.53 mV)
Power with the slices (sign-off)         123.5 mW
Port skew, ``clk_core`` func slow        0.440 ns at ``img_last`` (window 0.5);
                                         ``done`` 0.159 ns early
=======================================  ===============================================

The project's own checks on the ECO top (``eco1-checks``):

* scan shift through all 20 chains of the routed ECO netlist: pass; chain 17
  is 1,113 flops long (1,105 before) and chain 18 1,138 (1,134), the others
  unchanged;
* reset simulation at RTL, synthesis and routed netlist: 11 outputs known
  within 3,000 ns of release at each level;
* flat timing across both levels, the slice read from its release-bar run of
  the same layout: func setup +0.449 ns at slow, hold +0.078 ns at fast in
  func, shift and capture; the remote-read hops met at every corner and every
  remote read took 9 cycles in simulation; flat port skew passes, the centre's
  farthest port register 0.269 ns from its mean at slow;
* power with the patched bench: 89.964 mW at full load (at most 91), idle
  5.443 mW, 6.1% (at most 15%).

The bench's simulation took 45.1 s in this run (unpatched: 36.5 s), over the
bench's aim of 40 s; three more ``--only bench`` runs of each on the same
layouts took 45.8 to 49.6 s patched and 39.5 to 50.9 s unpatched, with the
machine at different loads.

The flat setup figure (+0.449 ns) is lower than in ``signoff-clean-4``
(+0.682 ns), since the repair no longer buffers release 1.2's paths; release
1.2 alone reads +0.420 ns.

Checks outside this run
-----------------------

* The stricter copy of the kit's antenna deck that the sign-off command's notes
  on closing give (a diode counts only where it sits on the net below the
  metal checked) was run by hand on the ECO top's GDS of this run, outside
  ``make``: it took 31 minutes and its report
  holds no marker in any of its 31 rules. Its exit status was not kept. The
  deck is not committed, and it was not run on the base top in this run.
* Any trial of the skew fix other than the chosen delay cell was not repeated
  on this layout.
