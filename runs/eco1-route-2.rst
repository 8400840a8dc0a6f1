ECO 1 on the routed release 1.2 top, release 1.3 (eco1-route-2)
===============================================================

.. image:: eco1-route-2.png
   :width: 320

(The picture was drawn from the ECO top's ``final.def`` with the commands of
``make engine-picture``, given that DEF by hand.)

ECO 1 adds the angle-taken interrupt, ``IRQ_ENABLE[2]``, the
``STATUS.ANGLES_TAKEN`` count and ``ID`` 0x4D494702 to the register file
(Interface, Angle events), and moves the image reader's ``done`` register
nearer the mean of the top's ``clk_core`` port registers. This layout is the
one that ``make signoff`` built in run ``signoff-clean-5``, in a fresh clone
of commit c382fb4, on release 1.2's databases rebuilt in the same run
(``slice-route-10`` and ``engine-route-12``: the top's ``final.def`` is byte
for byte that of ``signoff-clean-3``). The slice was not touched: its GDS,
LEF, Liberty and netlist are release 1.2's.

It differs from ``eco1-route-1`` only in the repair stage, which now holds
the start nets as well as the start cells (``signoff-clean-4``).

Stages
------

``make eco1-views`` runs these stages, each a plain script of layout
commands on the routed release 1.2 top (``eco/``):

1. ``eco1-sources``: ``eco/rtl.patch`` and ``eco/tb.patch`` applied to copies
   of ``rtl/`` and the bench under ``build/eco1``.
2. ``eco1-synth``: the patched RTL synthesized with release 1.2's script and
   constraints: 13,987 cells (13,960 before) and 4,450 flip-flops (4,438).
3. ``eco1-cones``: the fan-in cones of the changed registers listed in
   ``eco/registers.txt`` (twelve new registers, ``axi_irq`` and read-data bits
   0, 1, 2 and 24 to 27), found by query in the new netlist: 633 cells.
4. ``eco1-layout``: the patch, the skew fix, placement of the new cells with
   every start cell locked, incremental global route, detailed route and fill.
5. ``eco1-repair``: extraction, then sizing and buffering of the ECO's cells
   and nets only, detailed route and fill.
6. ``eco1-final``: the flow's final report and GDS merge, and the views.

Cone copied, cells added, removed and moved
-------------------------------------------

Each cone net whose truth table over at most 16 inputs equals that of a net
of the routed top was joined to that net (131 nets), synthesis buffers were
passed through, and the rest was copied. By name in the ECO top, against the
release 1.2 top:

==========================================  =====  ============================================
Class                                       Cells  Reason
==========================================  =====  ============================================
cone cells copied (``*/eco*``)              227    logic of the new registers and of the
                                                   changed read data and interrupt
registers added                             12     new scan flops, spliced into chains 17
                                                   and 18 beside a neighbour of their unit
clock delay cell (``clk_skew_delay``)       1      ``sg13g2_dlygate4sd2_1`` on ``done``'s
                                                   clock, the port-skew fix
design repair (``fanout*``, ``load_slew*``) 26     fanout and slew limits on copied nets
setup repair (``rebuffer*``)                262    the copied read-data cones, placed far
                                                   from some of their loads, missed setup by
                                                   up to 3.23 ns (``axi_rdata[0]``)
hold repair (``hold*``)                     23     ECO paths, the worst the new
                                                   ``angle_seen`` capture, 1.04 ns short
                                                   of hold
antenna diode                               1      inserted by the incremental global route
start cells removed                         163    drove nothing once the changed registers
                                                   took their new cones
start cells moved                           0      locked in every legalization; the repair
                                                   shifted two by a site, and the stage put
                                                   them back before legalizing
start cells resized                         0      every start cell held in the repair
==========================================  =====  ============================================

Sign-off counts 551 cells added, 163 removed, 0 moved, 0 resized and 2,308
nets rerouted (``frozen`` figures, ``signoff-clean-5``). The classes above add
up to 552 new cells by name; which one sign-off does not count was not traced. 551 nets are new and
163 are gone; the rest of the rerouted nets are start nets that gained or lost
a pin, or whose wires the router moved while it made room for the new cells.
Fill cells are removed and placed again around the new cells, and are not in
these counts.

The repair held 22,819 start cells and 21,022 start nets, and left the ECO's
239 cells and their 508 nets free. Its log says that it could not bring every
endpoint within its margins (0.5 ns setup, 0.1 ns hold): those endpoints are
start paths, which it may not touch, with the slack that release 1.2 signed
off.

Port-register skew: cause and fix
---------------------------------

``done`` hangs on a leaf of the band's own tree, at the level where the
register clock gates of release 1.2 take their clock. Most ``clk_core``
registers are now behind a gate and its small tree, 0.4 to 0.6 ns later, so
the mean moved later and ``done`` stayed behind (``eco1-skew-fix``). The
fix puts one ``sg13g2_dlygate4sd2_1`` between its tap and its clock pin; the
next larger delay cell would break hold from ``img_last`` at fast.

In sign-off, ``done``'s clock arrives at 2.532 ns at slow against a port
register mean of 2.691 ns, 0.159 ns early (release 1.2: 2.212 against 2.655,
0.443 ns early). The figure in ``eco1-route-1`` (about 0.13 ns) set the new
arrival against release 1.2's mean and was wrong.

Nine other image-reader registers on the same leaves (``img_last``,
``img_valid``, ``active``, ``advanced`` and the buffer read pointer) stay
about 0.44 ns early, inside the 0.5 ns window. So sign-off's figure for the
domain moves only from 0.443 to 0.440 ns, now at ``img_last``. The ECO's
clock-tree exceptions allow only the new registers and the one delay cell,
and ``done`` takes its data from ``img_last``, so moving them too is a larger
change than this ECO.

Before and after
----------------

=======================================  ==================  ==================  ======================
Figure                                   Release 1.2         ECO 1               Target
=======================================  ==================  ==================  ======================
Top setup, func, slow                    +0.461 ns           +0.490 ns           at least +0.25 ns
Top hold, func and shift, fast           +0.095 ns           +0.094 ns           at least +0.05 ns
Flat setup, func, slow                   +0.420 ns           +0.449 ns           at least +0.20 ns
Flat hold, every mode, fast              +0.078 ns           +0.078 ns            at least +0.05 ns
``done`` from the port mean, slow        0.443 ns early      0.159 ns early      at most 0.25 ns
Farthest ``clk_core`` port register      0.443 ns            0.440 ns            inside 0.5 ns
Remote read, farthest quadrant           9 cycles            9 cycles              9 cycles, hops met
Full-load standard-cell power            89.8 mW             89.96 mW           at most 91 mW
Idle to full                             6.0%                6.1%           at most 15%
Scan chains 17 and 18                    1,105 and 1,134     1,113 and 1,138     every chain passes
Top cells after synthesis                13,960              13,987              (reported)
Top flip-flops                           4,438               4,450               (reported)
Top cell area                            454,511 um2         459,168 um2         (reported)
Static drop                              0.043%              0.044%              1%
Power with the slices (sign-off)         123.4 mW            123.5 mW             (reported)
DRC, LVS                                 0, match            0, match              0, match
Mutants, all and control                 26 and 17           26 and 17             26 of 30, 14 of 20
=======================================  ==================  ==================  ======================

Release 1.2's figures are those of ``signoff-clean-3`` (flat: ``engine-flat-6``;
power: ``power-ratio-6``), the ECO's those of ``signoff-clean-5``.

The patched bench's new checks and the locked tests passed on the RTL, on the
ECO's synthesized netlist and on its routed netlist (sign-off's ``bench``,
``rtl`` and ``gatesim`` groups). The one locked expectation that the patch
changes is the ``ID`` value.

Not rerun
---------

* The slice was not rebuilt for the ECO; its views are release 1.2's, rebuilt
  unchanged in the same run.
* The skew-fix trials of ``eco1-skew-fix`` (four delay cells) were run once
  on a copy of the database and not repeated on this layout; only the chosen
  cell is in it.
* The ECO's top band utilization (``make engine-utilization``) was not
  measured.
