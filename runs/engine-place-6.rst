Register file beside the crossbar
=================================

Run ``engine-place-5`` placed the top on a new slice abstract and left 181
global-route edges without a free track. They sit where the register port
leaves the channel between the north slices, near (1411, 1555) um, and the nets
on them are mostly ``axi_rdata``, ``axi_wdata`` and ``axi_awaddr``, which turn
along the band's top rows into the register file. The same run missed setup by
1.02 ns on ``u_slice0/rst_core_n``, since that abstract gave the pin a setup of
4.8 ns.

Run ``engine-place-6`` gave the register file a region of its own straight below
the channel, with the crossbar and sequencer in two boxes on either side. Setup
met, but global routing failed:

::

    [WARNING GRT-1285] 1082 nets must cross the edge of the area from (0.0, 1252.8)
    to (1382.4, 1584.0) um, but at these settings the router counts 1023 tracks across it

Each crossbar half serves both sides, so the split sends the crossbar's own
buses across the register file, through a cut of the band that holds only about
a thousand horizontal tracks after the router's reserve. The single center
region was kept. Run ``engine-place-7``, on the next slice abstract and RTL, has
no edge without a free track and meets setup with ideal clocks.

======================================  ================  ================  ================
Figure                                  engine-place-5    engine-place-6    engine-place-7
======================================  ================  ================  ================
Register file                           center region     own region        center region
Worst setup, slow (ns)                  -1.019            +1.371            +1.262
Worst hold, fast (ns)                   +0.069            +0.069            +0.069
Edges short of tracks (global route)    181               route fails       0
======================================  ================  ================  ================

The channel mouth stays the tightest spot of the band. The reset into each
slice should be driven from a register beside it, as the slice's port budget
asks, so that a slower reset tree in the slice does not come back as a miss at
the top.
