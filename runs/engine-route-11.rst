Top global route without tracks over the slices
===============================================

The top's global route of release 1.1 (``engine-route-10``) was reported with
7,116 gcell edges short of tracks, against 676 in release 1.0. Run
``engine-route-11`` finds where those edges are and removes most of them.

Every run below takes the top from the floorplan, or from the first stage that a
change touches, to global route::

    make engine-grt NUM_CORES=8 ENGINE_SLICE_VIEWS=$PWD/build/slice-views \
        -o $PWD/build/engine/synth/mig_engine.v

The netlist and the slice views are copies from the main checkout's build
folder, in ``build/engine`` and ``build/slice-views``. That folder was built
just before 9437d92 (slice delay buffers, trunk layers) and f4f2ab4 (bounded
transform reads, in the slice), so it is close to release 1.1 but is not its
signed-off layout. The figures were read from the stage's ``5_1_grt.log``,
``5_1_grt.json`` and congestion reports.

Cause
-----

The router first routes on the tracks and, where it cannot close the overflow
there, routes the upper layers off their tracks. On the release 1.1 flow the
rounds on the tracks stalled at about 10,000 edges short of tracks, and the
count swings by a few thousand from round to round (10,159, 7,117 and 8,300 in
the last three), so the reported figure depends on the round that is read. The
router then went off the tracks and ended with 3,057 edges over its reserve,
each with a free track. The log lines are kept in
``tools/logs/engine-route-11.txt``.

The congestion report of round 5 puts 7,988 of its 9,996 entries on vertical
edges of capacity 0 inside the slices, where the abstract blocks Metal1 to
TopMetal1. They belong to 64 nets, all on the register port (``axi_*``) and
the scan pins (``scan_*``), each laid straight across a slice for its full
height (169 gcells). 59 of them had their pin over a slice, since the north and
south pins were spread over 160 um of each edge and the channel between the
slices is 50.40 um wide: 108 of the 154 pins stood over a slice. Cells that
placement and repair put in the strips between the slices and the core edge
(126 at global route) reach the band only round a slice in the same way, such
as a repair buffer under the south-east slice on ``net8238`` in a later try. The router's rounds on the tracks did not move these nets back
into the channel. The rest of the overflow is the band's own crowding on
Metal3 and Metal5 around the crossbar, where the channels meet the band
(tightest at (1440, 1555) um). It uses the router's reserve, but every edge
there keeps a free track.

The other candidates were ruled out:

* The clock trunks held to Metal4 to TopMetal2 carry 3.6% of the Metal5 demand
  in the band center (1,618 of 44,664 gcell crossings in the route guides). A
  global route with ``CLOCK_ROUTING_LAYERS=Metal2-TopMetal2`` stalled at the
  same 10,159 edges.
* The main build folder's top was made before the slice delay buffers and the
  trunk layers came in (its tree log has no slice delays), and its global route
  stalled at 10,012 edges in the same way.

Fix
---

The north and south pins are held over the channel, a slice halo (4.80 um)
clear of each slice, at one track apart so that the 109 north pins fit on
Metal2 and Metal4 (``flow/engine/pins.tcl``, ``PLACE_PINS_ARGS``). The strips
between the slices and the core edge get hard placement blockages, so that no
cell lands where it can reach the band only round a slice
(``flow/engine/regions.tcl``). A first try with the pins over the channel
widened by the halo (commit 9bd223f) still left 45 nets across the slices,
because a pin over a slice's edge column gives the router no way down within
the net's box.

Results
-------

======================================  ============  ============  ============  ============
Global route, top                       Release 1.1   Trunks free   Pins over     This run
                                        flow                        the channel
                                                                    and halo
======================================  ============  ============  ============  ============
Flow                                    0f6502d       0f6502d       9bd223f       0438e1d
Edges short, rounds on the tracks end   8,300         10,159        5,299         77
Edges short, last round                 5,475         3,736         5,536         145
Round-5 entries on slices (nets)        7,988 (64)    not read      4,522 (45)    145 (7)
Upper layers off their tracks           yes           yes           yes           yes
Edges over the reserve (tracks)         3,057         3,110         3,091         3,415
                                        (4,246)       (4,228)       (4,325)       (4,869)
Edges without a free track at the end   0             0             0             0
Setup, slow (ns)                        +1.293        +1.362        +0.888        +0.944
Hold, fast (ns)                         +0.101        +0.101        +0.100        +0.100
======================================  ============  ============  ============  ============

This run includes the cut of the rows beside the slices (the supply fix below)
and a change to the tree stage, which stopped on the new
placement because placement had put an inverter pair ahead of the register
port's test multiplexer. In the rounds on the tracks the congestion reports
place the edges short at the lower edge of the north-east slice, on seven nets
(``axi_rdata[12]``, ``axi_wdata[1]``, ``axi_rdata[20]``, ``axi_awaddr[3]`` and
three more) that leave the north channel mouth into the crowded top rows of the
band and dip into the slice. The router still takes the upper layers off their
tracks, for these and for the band's crowding, and its final report has no
entry inside a slice.

The same flow was taken on through detailed routing, fill and GDS
(``make engine-gds``). The detailed router ended with 0 violations, and the flow
reports setup +0.405 ns and hold +0.102 ns at the end. The band utilization of
that layout is 53.6% (``make engine-utilization``).

Supply drop
-----------

The same layout carries the cut of the rows beside the slices. The grid's
TopMetal1 straps stop short of the row that started 2.52 um above each south
slice, so that row's ``VSS`` rail had no via up along the slices and was fed
along Metal1 from the straps in the channel and at the core edges, as the grid
stage warned. Sign-off's ``ir`` check was run alone on both layouts
(``signoff run CONFIG --only ir -j 8 --out build/signoff/NAME``, with copies of ``signoff/engine.toml``
whose files point at ``build/engine-release`` (the main build folder's final
layout) and ``build/engine``):

==================  ====================================  ===================================
Worst static drop   Main build folder's top               This run
==================  ====================================  ===================================
``VSS``             0.247% (2.96 mV), slice-input diode   0.039% (0.466 mV), clock trunk
                    at (1299.6, 1266.3) um                buffer at (1420.6, 1062.6) um
``VDD``             0.054% (0.644 mV)                     0.044% (0.523 mV)
==================  ====================================  ===================================

The main build folder's figure is close to release 1.1's sign-off (0.234% at
a slice-input diode on the same row, at (912, 1266) um).

Sign-off timing
---------------

Sign-off's ``slack``, ``electrical`` and ``clocks`` checks were run alone on this
layout and on the release flow (0f6502d) rebuilt from the same copies to GDS in
``build/engine-base``. The rebuild passes all three, and this layout fails two:

==========================================  ====================  =====================
Check (sign-off)                            Release flow rebuilt  This run
==========================================  ====================  =====================
Setup, func at slow (ns)                    +0.358                -0.071
Hold (ns)                                   +0.102                +0.102
Clock slew at typical, worst (ps)           within 150            259 at 2 pins
Electrical                                  pass                  pass
==========================================  ====================  =====================

The setup miss is ``scan_in[2]`` into ``u_slice0/scan_in[2]``, which runs from the
south pins to the north-west slice through a chain of ``sg13g2_buf_1`` with
slews up to 1.4 ns. The slew is at the clock pins of the divider's two
registers, which share one clock net: placement put ``u_clock_divider.divided``
at x = 809 um, 1,232 um from ``axi_phase`` (in the rebuild the two stand 18 um
apart). Both are placement outcomes that the new pins and blocked strips
brought, and neither has been mended, so this flow is not ready for a release
until they are.

Not checked: the rest of sign-off on the new layout, its DRC deck (no fill
cells lie in the blocked strips now) and the flat timing with the slices.
