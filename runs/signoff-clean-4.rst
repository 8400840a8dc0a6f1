Clean sign-off of release 1.2 and ECO 1, first repair (signoff-clean-4)
=======================================================================

Run ``signoff-clean-4`` is one ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``
in a fresh clone of commit ffcc86d with an empty build folder of its own. It
rebuilt release 1.2's slice and top from the RTL, applied ECO 1 to the routed
top, signed off ``slice``, ``engine`` and ``engine_eco1``, and ran the
project's own checks on both tops. The release bars (``--release``) then ran
on the same layouts, each with its own output folder.

::

    SIGNOFF PASS slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS engine: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS engine_eco1: 32 passed; not applicable: rebuilt, record
    signoff: signoff-slice          pass  1339 s
    signoff: signoff-engine         pass  1856 s
    signoff: scan-check             pass     4 s
    signoff: reset-check            pass     2 s
    signoff: flat-checks            pass   101 s
    signoff: slice-floorplan-check  pass     8 s
    signoff: power-ratio            pass   359 s
    signoff: eco1-views             pass    50 s
    signoff: signoff-engine-eco1    pass  1914 s
    signoff: eco1-checks            pass   530 s
    signoff: 0 failed, 6583 s in all, at commit ffcc86d

The release bars, one ``signoff run --release`` a configuration::

    SIGNOFF PASS slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS engine: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS engine_eco1: 33 passed; not applicable: rebuilt

The release 1.2 databases came out as in ``signoff-clean-3``: the top's
``final.def`` is byte for byte that of ``signoff-clean-3``, and every sign-off
figure of both levels is equal but the bench's wall time. The ECO top's
``final.def`` is byte for byte that of the working build ``eco1-route-1``.

The run is not release 1.3
--------------------------

Reading the ECO top's cells against the start database after this run showed
that the repair stage had reached far past the ECO. It held every start cell,
but not the nets between them, and its margins (0.5 ns for setup, 0.1 ns for
hold) lay above the frozen top's own slack (+0.461 and +0.095 ns at sign-off).
So it also buffered paths of release 1.2:

====================================  =====  ==========================================
Repair step (its own log)             Cells  Where
====================================  =====  ==========================================
hold repair                           977    mostly on start paths, such as those into
                                             the acquisition FIFO's entries
setup repair                          354    ECO paths and start paths
design repair (slew, fanout, load)    39     not traced
====================================  =====  ==========================================

Sign-off counted 1,610 cells added and 4,701 nets rerouted, and the top's
setup rose to +0.894 ns and its hold to +0.104 ns. Every check passed, but a
late functional change that re-closes the frozen top is not what the owner of a
production block would take. Commit c382fb4 holds the start nets as well, and
``signoff-clean-5`` is the clean run of release 1.3 on it. The ECO's figures
of this run are therefore not carried into the README.

Own checks on the ECO top in this run: scan shift through all 20 chains
(chain 17 1,113 and chain 18 1,138 long), reset at RTL, synthesis and routed
netlist, flat timing with func setup +0.682 ns and hold +0.078 ns in every
mode, nine remote-read hops met and 9 cycles in simulation, full-load power
89.977 mW and idle 6.05%. The flat check read the slice from the slice's
release-bar run of the same layout (``build/signoff/slice-release``), which
had finished by then.
