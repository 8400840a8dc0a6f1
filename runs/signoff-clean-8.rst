Clean sign-off of release 1.5 (signoff-clean-8)
===============================================

Run ``signoff-clean-8`` is one ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``
in a fresh clone of commit dbed314 with an empty build folder of its own. It
built release 1.4's slice and top from the RTL, signed them off, ran the
project's own checks, applied ECO 2 to the routed top, signed off
``engine_eco2`` and ran the ECO's own checks. The ``--record`` option wrote the
figures, the ECO's for the first time, into ``runs/signoff.csv``. The release
bars then ran on the same layouts, one ``signoff run --release`` a
configuration, each with four threads and its own output folder, while the
run was still in its later steps.

::

    SIGNOFF PASS slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS engine: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS engine_eco2: 32 passed; not applicable: rebuilt, record
    signoff: signoff-slice          pass  1329 s
    signoff: signoff-engine         pass  1877 s
    signoff: scan-check             pass     5 s
    signoff: reset-check            pass     2 s
    signoff: flat-checks            pass   114 s
    signoff: slice-floorplan-check  pass    10 s
    signoff: engine-floorplan-check pass     2 s
    signoff: slice-spares-routed    pass     2 s
    signoff: engine-spares-routed   pass     3 s
    signoff: power-ratio            pass   396 s
    signoff: review-check           pass   122 s
    signoff: review-bad-input       pass    10 s
    signoff: eco2-views             pass    52 s
    signoff: signoff-engine-eco2    pass  2439 s
    signoff: eco2-checks            FAIL  1027 s
    signoff: 1 failed, 7757 s in all, at commit dbed314

Every ECO check passed but the last, ``eco2-bad-inputs``, and within it one
test: the spare check's bad-input test looked for the check's summary line as
it stood before the check learned to list a freed spare apart (``... 0 used``
where the check now prints ``... 0 used, 0 free again ...``), so its two
passing cases failed on the pattern while the check itself behaved. The mask
list's and the changed pins' bad-input tests passed. Commit 3312d0a corrects
the test's two patterns; ``make eco2-bad-inputs`` then passed on the same build
folder, with the layouts and sign-off runs untouched::

    spares_bad_input: every case passes
    mask_bad_input: every case passes
    eco2-bad-inputs: pass, the timing check of the changed pins fails with a hold limit of 5 ns

The full ``make signoff`` was not run again after that fix. Every other step
ran once, in this run.

ECO steps::

    eco2-checks: eco2-scan-check      pass    10 s
    eco2-checks: eco2-reset-check     pass     1 s
    eco2-checks: eco2-flat-checks     pass   131 s
    eco2-checks: eco2-paths           pass     3 s
    eco2-checks: eco2-power-ratio     pass   475 s
    eco2-checks: eco2-review-check    pass   184 s
    eco2-checks: eco2-spare-check     pass     0 s
    eco2-checks: eco2-mask-list       pass    31 s
    eco2-checks: eco2-bad-inputs      FAIL   192 s

The release bars::

    SIGNOFF PASS slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS engine: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS engine_eco2: 33 passed; not applicable: rebuilt

They took 2,128 s (slice), about 2,500 s (engine) and 3,370 s (engine_eco2),
four threads each, beside the later steps of the run.

Release 1.4's figures equal those of ``signoff-clean-7``: the slice and the
top's DEF files are the same byte for byte as that run's (sha256), slice setup
+1.016 ns and hold +0.061 ns, top setup +0.382 ns and hold +0.096 ns, flat
setup +0.321 ns and hold +0.064 ns, 90.96 mW. The ECO's DEF is the same byte
for byte as that of the working build in ``eco2-route-1``, whose GDS went
through the stricter antenna deck of the sign-off notes with 0 violations in
17 minutes (on a small faulty layout the same deck reported Ant.b on every
metal, run ``signoff-clean-7``). The ECO's figures are in ``eco2-route-1``.
