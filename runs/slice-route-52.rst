Slice outline at 52%
====================

The routed slice of ``slice-route-2`` has 496,601 um2 of standard cells in a
free core of 1,049,163 um2, which is 47.3% against the specification's 52%.
The outline had been sized from the synthesized area with 17.5% allowed for the
clock tree and repairs, and the routed slice needed less.

The outline that 52% gives rests on that routed cell area. With the height
kept (the SRAM column fixes it) the free core must be 496,601 / 0.52 = 954,990
um2, so the core is 1,555,400 um2 and 1298.0 um wide. The die width is a
multiple of 9.12 um, so it becomes 143 x 9.12 = 1304.16 um.

The trial ran the committed flow into a build folder of its own with that
width (``make slice-gds slice-views SLICE_BUILD=... SLICE_WIDTH=1304.16``):

=====================  ==================  ==================
Figure                 ``slice-route-2``   ``slice-route-52``
=====================  ==================  ==================
Die (um)               1386.24 x 1213.38   1304.16 x 1213.38
Cells                  30,881              29,995
Cell area (um2)        496,601             493,905
Utilization            47.3%               51.9%
Layout's own figure    66.5%               70.5%
Setup (flow, slow)     see its record      +0.63 ns
Hold (flow)            see its record      +0.10 ns
Router violations      0                   0
=====================  ==================  ==================

The trial was not signed off, and the top was not rebuilt on it. The committed
outline stays at 1386.24 um until both levels are rebuilt together, because the
top's outline and slice positions follow from the slice's width.
