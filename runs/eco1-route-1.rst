ECO 1 on the routed release 1.2 top (eco1-route-1)
==================================================

ECO 1 adds the angle-taken interrupt, ``IRQ_ENABLE[2]`` and the
``ANGLES_TAKEN`` count to the register file, and moves the image reader's
``done`` register nearer the mean of the top's ``clk_core`` port registers.
It was made with ``make eco1-views`` in a working clone on the release 1.2
build of ``signoff-clean-3`` (slice ``slice-route-10``, top
``engine-route-12``), from the committed scripts of 6301844 and bb5ebf5. The
slice was not touched: its GDS, LEF, Liberty and netlist are release 1.2's, and
the top reads them from ``build/slice/views``.

Patch
-----

Synthesis of the patched RTL gave 13,991 cells against 13,964, and twelve more
flip-flops (4,450). The changed registers are listed in ``eco/registers.txt``:
twelve new ones, ``axi_irq`` and read-data bits 0, 1, 2 and 24 to 27. Their
fan-in cones in the new netlist hold 633 cells. Each cone net whose truth
table over at most 16 inputs equals that of a net of the routed top was
joined to that net (131 nets), synthesis buffers were passed through, and the
rest was copied:

=====================================  =====  ============================================
Class                                  Cells  Reason
=====================================  =====  ============================================
cone cells copied                      227    logic of the new registers and of the
                                              changed read data and interrupt
registers added                        12     new scan flops, spliced into chains 17 and 18
clock delay cell                       1      ``sg13g2_dlygate4sd2_1`` on ``done``'s clock
start cells removed                    163    drove only the replaced cones
start cells moved                      0      start cells locked in every legalization
start cells resized                    0      every start cell held in the repair
=====================================  =====  ============================================

The first patch copied the cones whole (599 cells, 252 removed) and left 2,961
router violations in a 60 um square of the register file's read mux, where
the copies had no room. Matching by truth table cut the copy to 227 cells, and
the route then ended with 0 violations and 0 antenna faults.

The copies were placed at the centre of their connections and legalized with
every start cell locked. Extracted timing after the route read -4.74 ns setup
and -1.17 ns hold: one ``nor4_1`` copy drove a long net (4.08 ns slew). The
repair stage holds every start cell and sizes and buffers only the ECO's
cells, then routes again. It reached +0.53 ns setup and +0.14 ns hold in its own
extraction. The repair shifted two start cells by one site (``_09666_`` and
``max_cap12292``); the stage puts such cells back before legalizing, and
fails if any start cell then differs.

Skew fix
--------

``done`` hangs on a leaf of the band's own tree, at the level where the
register clock gates of release 1.2 take their clock. Most ``clk_core``
registers are now behind a gate and its tree, 0.4 to 0.6 ns later, so the mean
moved later and ``done`` stayed behind (``eco1-skew-fix``). One
``sg13g2_dlygate4sd2_1`` on its clock pin moves it from 0.443 to 0.165 ns early
at slow in the fix's own timing; the larger delay gate would break hold from
``img_last`` at fast. Nine other image-reader registers on the same leaves
(``img_last``, ``img_valid`` and the buffer read pointer) stay about 0.44 ns
early and inside the 0.5 ns window.

Sign-off
--------

``signoff run signoff/engine_eco1.toml`` (``build/signoff/engine_eco1``) passed
these checks: lock, design, size, structure, placement, equiv, grid, bench,
crossings, macros, parasitics, antenna, electrical, corners, slack, frozen,
coverage, constrained, clocks, exceptions, sdc, routing, power, ir, rtl,
gatesim and mutants.
Lines from the frozen check::

    PASS  frozen       6 of 6 items passed
    note: placement: frozen.except allows 163 changes
    note: clock_tree: frozen.except allows 14 changes

In the same run, ``done``'s clock arrives at 2.528 ns at slow (sink table of
``timing/func/slow_1p08V_125C``), against 2.212 ns in release 1.2 and a port
register mean of 2.655 ns there, so it is now about 0.13 ns early.

The project's own checks on the ECO top passed:

* scan shift through all 20 chains of the routed ECO netlist (chain 17 1,113
  and chain 18 1,138 long, 1,105 and 1,134 before);
* the four-state reset simulation at RTL, synthesis and routed netlist;
* standard-cell power with the patched bench's workload: 89.98 mW at full
  load (89.8 in release 1.2, target at most 91), idle 6.0%;
* flat timing across both levels in func, shift and capture at every corner,
  the remote-read hops and the flat port skew. The top was extracted by the
  flat script itself, since the sign-off run had not ended, and the slice was
  read from release 1.2's sign-off run of the same ``final.def``. Func setup
  +0.682 ns at slow, hold +0.078 ns at fast (every mode), nine hops met, remote
  read 9 cycles in simulation.

=====================================  ==================  ==================
Figure                                 Release 1.2         ECO 1
=====================================  ==================  ==================
Top setup, func, slow                  +0.461 ns           +0.894 ns
Flat setup, func, slow                 +0.420 ns           +0.682 ns
Flat hold, every mode, fast            +0.078 ns           +0.078 ns
``done`` from the port mean, slow      0.443 ns early      about 0.13 ns early
Full-load power, idle share            89.8 mW, 6.0%       89.98 mW, 6.0%
Top cells after synthesis              13,964              13,991
Top flip-flops                         4,438               4,450
Router violations, antenna faults      0, 0                0, 0
Frozen placement, cells moved          n/a                 0
=====================================  ==================  ==================

Gate-level simulation and mutants passed in the same run (26 of 30 and 17 of
20 on the patched bench). Not finished when this record was written: DRC,
LVS and the planted faults of this run, so the run has no verdict yet. Not
run: the release bars, and one clean ``make signoff --record`` from a fresh
clone, which is what release 1.3 needs to be signed off.

Later
-----

DRC, LVS and the planted faults were run afterwards on the same working build
(``signoff run --only drc,lvs,faults``): DRC 0, LVS match, faults 5 of 5
caught. The clean run ``signoff-clean-4`` rebuilt this layout byte for byte
from commit ffcc86d and signed it off. Reading its new cells then showed that
the repair stage had also buffered release 1.2 paths (976 hold and 354 setup
buffers in its log), since it held the start cells but not their nets. The
release 1.3 layout is ``eco1-route-2``, with the start nets held. The 0.13 ns
given above for ``done`` set its new arrival against release 1.2's mean; against
this layout's own mean of 2.687 ns it was 0.159 ns early.
