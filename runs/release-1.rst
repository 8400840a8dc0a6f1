Release runs
============

Run ``release-1`` is ``signoff run CONFIG --release`` at both levels, on the
layouts of ``signoff-clean-1`` (commit 881f2aa, in the same clean clone, each
with its own output folder). The release bars apply the same checks, count no
extra bench, and fail every open item.

::

    SIGNOFF PASS slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FAIL  mutants      1 of 2 items passed, 1421 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL engine (not signed off): 31 passed; failed: mutants; not applicable: frozen, rebuilt

The slice passes at the release bars, the record check included. The top
passes every other check, the level check and the planted faults included, and
fails only the mutant check, whose pending row becomes a failure at a release.
The survivors and why no test catches them are in ``mutants-1``.

Release 1.0 is therefore made with the slice signed off and the engine not
signed off, on this one item.
