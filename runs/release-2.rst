Release runs of release 1.1
===========================

Run ``release-2`` is ``signoff run CONFIG --release`` at both levels, on the
layouts of ``signoff-clean-2`` (commit f2f27da, in the same clean clone, each
with its own output folder: ``build/signoff/slice-release`` and
``build/signoff/engine-release``). The pending file of the clone was replaced by
the empty one of the release before the runs, since the top's mutant row had
gone. The release bars apply the same checks, count no extra bench, and fail
every open item.

::

    SIGNOFF PASS slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS engine: 32 passed; not applicable: frozen, rebuilt

Both levels pass at the release bars, the record check included, which found
every figure of the runs in ``runs/signoff.csv``. The top's mutant check catches
26 of 30 mutants over all modules (85% at least) and 17 of 20 in control logic,
as in ``signoff-clean-2``; the slice's catches 29 of 30 and 18 of 20. The top's
level check and planted faults pass.

Release 1.1 is therefore made with both levels signed off.
