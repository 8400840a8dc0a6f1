Slice size at first synthesis
=============================

The specification sets the slice's planned size at 17,000 cells and lets the
number of butterflies (``BUTTERFLIES``) be 1 or 2, whichever comes nearer.
Only the one-butterfly slice is built, because its cycle budget closes (the
bench's workload run measures 21,519 cycles an angle against 24,000).

The figures come from synthesis at the slow corner with every register kept,
SRAMs excluded from the cell count.

=====================================  ===========  ==========================
Unit                                   Cells        Source
=====================================  ===========  ==========================
Transform engine (with the butterfly   14,218       synthesis of the slice
and its complex multiplier, about
5,300 cells)
Interpolator (three multipliers)       8,372        synthesis of the slice
Banks, bank muxes and wrappers         2,409        synthesis of the slice
Slice top, slave port, turn            1,145        synthesis of the slice
Whole slice, one butterfly             25,562       ``make slice-synth`` on the
                                                    committed RTL
=====================================  ===========  ==========================

With two butterflies a second butterfly datapath and complex multiplier
(about 6,300 cells) and the wider group capture would come on top, so the
slice would be about 32,000 cells. That figure is an estimate from the unit
counts above, not a synthesis run, because the two-butterfly schedule is not
written. One butterfly is therefore the value nearer the plan.

The slice is about 50% over its planned 17,000 cells and under its ceiling of
34,000. Most of the excess is in the three interpolator multipliers, which the
one-emit-per-cycle rate needs, and in the registers that capture a
four-cycle group's words. No function was cut or padded to reach a number.
