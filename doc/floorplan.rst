Floorplan guide
===============

Slice
-----

The slice ``mig_slice`` is laid out once, as the north-west copy (R0), and the
top places it four times in its quadrant orientations. Its four SRAMs stand in
one column along the west edge, the datapath fills the area east of the column
and below it, and every pin lies on the south edge toward the east end, where
the slice meets the center band.

You build it with these targets, each of which restarts at the first stage whose
inputs changed (RTL, constraints, settings or a hook):

================================  ==============================================
Command                           Result in ``build/slice/``
================================  ==============================================
``make slice-synth``              ``synth/mig_slice.v`` and its reports
``make slice-floorplan``          ``results/.../2_floorplan.odb``: outline, SRAMs,
                                  rows, scan flops, power grid
``make slice-place``              ``results/.../3_place.odb``: global and detailed
                                  placement with the scan chains stitched
``make slice-early``              ``placed.def``, then the early sign-off run
``make slice-picture``            ``placed.png``
``make slice-cts``                ``results/.../4_cts.odb``: clock tree, SRAM
                                  clock branch, repair at both corners
``make slice-grt``                ``results/.../5_1_grt.odb``: global route with
                                  repair and antenna repair
``make slice-route``              ``results/.../5_route.odb``: detailed route,
                                  repair on extracted wires, fill cells
``make slice-gds``                ``final.def`` and ``final.gds``, which the
                                  sign-off configuration reads
``make slice-views``              ``views/``: the hand-off views for the engine
``make slice-final-picture``      ``final.png``
================================  ==============================================

The tools behind each step are listed in the tools folder's README.

Outline
~~~~~~~

The outline is fixed at RTL freeze from a standard-cell utilization of 52%,
counted as the standard-cell area of the routed slice over the core less the
four SRAM footprints. The height is set by the SRAM column and kept; the width
follows from the routed cell area of ``slice-route-2`` (RTL at 13a110f, the
first slice routed and signed off whole), whose RTL differs from the frozen RTL
only in simulation-only assertion guards that synthesis removes.

==============================================  ============
Figure                                          Value
==============================================  ============
Routed standard-cell area (``slice-route-2``)   496,601 um2
Free core needed at 52%                         954,998 um2
Four SRAM footprints (784.48 x 191.34 um)       600,410 um2
Core area needed                                1,555,408 um2
Core height (321 x 3.78 less 2 x 7.56)          1198.26 um
Core width needed                               1298.05 um
==============================================  ============

The width is a multiple of 9.12 um, the least common multiple of the vertical
track pitches (0.48 um on Metal2 and Metal4, 2.28 um on TopMetal1), and the
height a multiple of 3.78 um, which is one row and nine horizontal track pitches
of 0.42 um. Mirrored copies then keep every track on the top's grid. The core
keeps 4.80 um (10 sites) to the die edge across and 7.56 um (two rows) up. Of the
two widths on the grid around the derived one, 143 x 9.12 um gives 52.2% on the
area above and 144 x 9.12 um gives 51.8%; the outline takes the first.

==================  ======================================  ================
Quantity            Value                                   Grid
==================  ======================================  ================
Die                 1304.16 x 1213.38 um                    143 x 9.12, 321 x 3.78
Core                1294.56 x 1198.26 um, 1,551,221 um2
Free core           950,811 um2
Expected            52.2% of the free core
==================  ======================================  ================

The column of SRAMs needs 4 x 191.34 + 2 x 100 + 20 = 985.36 um of the core's
height, which leaves 212.9 um of rows below it, between the column and the pins.
An earlier outline, 1386.24 um wide, had been sized from the synthesized area
with 17.5% allowed for the clock tree and repairs; the routed slice needed less
and stood at 47.3% (``slice-route-2``).

Utilization
~~~~~~~~~~~

``make slice-place`` and every later stage write both figures to
``reports/.../utilization.rpt``.

======================  ==================  =====================
Run                     Cells (area)        Utilization
======================  ==================  =====================
``slice-place-3``       30,213 (491,829)    46.9% of the free core, 66.2% of the core
                                            with the SRAMs (the layout's figure),
                                            placed, 1386.24 um outline
``slice-route-2``       30,881 (496,601)    47.3%, 66.5%, routed, 1386.24 um outline
``slice-route-7``       30,502 (497,706)    52.3%, 70.8%, routed, 1304.16 um outline
======================  ==================  =====================

SRAM column
~~~~~~~~~~~

The SRAMs are found by their master, ``RM_IHPSG13_1P_512x64_c2_bm_bist``, and
told apart by the bank wrapper in their instance names (``SLICE_BANKS``). The
column is flush with the core's west and north edges. The upper SRAM of each
pair is R0, with its pins on its south edge, and the lower one MX, so that the
pins of a pair face each other across a 100 um channel. The two pairs stand
back to back, 20 um apart (two halos of 10 um), so no rows lie between them.

=====  ======================  ======  ==============
Bank   Wrapper                 Orient  Lower left (um)
=====  ======================  ======  ==============
A0     ``g_bank[2].u_bank``    R0      4.80, 1014.48
A1     ``g_bank[3].u_bank``    MX      4.80, 723.14
W0     ``g_bank[0].u_bank``    R0      4.80, 511.80
W1     ``g_bank[1].u_bank``    MX      4.80, 220.46
=====  ======================  ======  ==============

Rows are cut 10 um around each SRAM, and no row piece under 14 um is kept.

Tracks and layers
~~~~~~~~~~~~~~~~~

Signals route on Metal2 to TopMetal1. The tracks start at the slice origin:

==============  =================  ==================
Layer           Pitch across (um)  Pitch up (um)
==============  =================  ==================
Metal1..Metal5  0.48, offset 0     0.42, offset 0
TopMetal1       2.28, offset 1.14  2.28, offset 1.14
==============  =================  ==================

The TopMetal1 offset of half a pitch makes its tracks symmetric about the slice's
center line, since the width is a whole number of pitches.

Pins
~~~~

All 314 signal pins are on Metal4, on the south edge, between 490 um and 10 um
from the east end, at least three tracks (1.44 um) apart. Each bus keeps its bits
together and in order. Mirroring puts this span at the corner that faces the die
center in every quadrant.

Power grid
~~~~~~~~~~

========================  ==========================================================
Layer                     Use
========================  ==========================================================
Metal1                    rails along the rows, 0.44 um
Metal5                    straps across each SRAM, 2.0 um wide at a 15 um pitch,
                          joined to the SRAM's Metal4 pins (``VDD!``, ``VDDARRAY!``,
                          ``VSS!``) and to the TopMetal1 straps
TopMetal1                 straps 2.2 um wide, VDD and VSS alternating every 22.8 um;
                          these are the slice's supply pins
========================  ==========================================================

``VDD!`` and ``VDDARRAY!`` join ``VDD``, and ``VSS!`` joins ``VSS``. The top
crosses the TopMetal1 straps with its TopMetal2 straps.

Port budgets
~~~~~~~~~~~~

Each port path runs from a register at the slice edge to a register in the
center band, or back, across one hop of the top's wiring. Port delays count from
the mean clock arrival at the slice's registers. With a period of 8.333 ns and
0.25 ns of setup uncertainty, 8.083 ns are shared between the two sides.

=========================================  =========  ==========================
Part                                       Time (ns)  Basis
=========================================  =========  ==========================
Slice: clock to output and output buffer   1.34       worst output, placed run
Slice: input buffer, wire and setup        0.8        worst input, placed run
Top: center register clock to output       0.45       slice's own port registers
Top: hop of up to 0.7 mm, buffered         0.5        pin span to the die center
Top: crossbar select                       0.6        one 4:1 select per bit
Top: setup and skew to the slice's mean    0.5        300 ps arrival limit
=========================================  =========  ==========================

The top needs about 2.1 ns and the slice about 1.4 ns. The rest is shared with
the larger part outside, where the hop and the crossbar lie, which gives the
budgets below. Because the pin span lies at the same place relative to the die
center in all four orientations, one budget holds for every copy.

======================================  =========  =========  ==========  ==========
Ports                                   In, max    In, min    Out, max    Out, min
======================================  =========  =========  ==========  ==========
``xm_*``, ``xs_*``, ``ctl_*``           5.0        0.1        5.0         0.0
``slice_id``                            5.0        0.1
``rst_core_n``                          2.5        0.1
``scan_en``, ``scan_in``, ``scan_out``  1.667      0.0        1.667       0.0
======================================  =========  =========  ==========  ==========

The reset reaches every register's reset pin through the slice's own tree of
about 4,000 loads, so it leaves the slice 5.58 ns, and the top must drive it
from a register within one short hop of the pin. The scan ports get 20% of the
period in the functional constraints as in shift mode. Inputs are driven by
``sg13g2_buf_4`` (the clock port has no driving cell, so that the timing views
carry no driver delay) and outputs see 0.05 pF, which is a pin and about 250 um
of the top's wire before its first buffer.

Scan
~~~~

Right after the floorplan every flop is replaced by its scan twin
(``sg13g2_dfrbpq_1`` by ``sg13g2_sdfrbpq_1`` and so on), with ``SCE`` on
``scan_en``; this runs before the power grid. After the first global placement
the flops are ordered along a serpentine of 60 um strips and cut into four chains
of equal length, ``scan_in[i]`` to ``scan_out[i]``. A chain never ends on a
flop that drives a port or on a synchronizer's first stage (``SCAN_SYNC_PATTERN``).
Repair then buffers ``scan_en`` and the chain wires. The clock gates' test
enables are on ``scan_en`` in the RTL.

Clock tree
~~~~~~~~~~

``clk_core`` reaches the ``ctl_*`` port-in registers and the root clock gate
``u_root_gate``. The tree is built on the root gate's output, whose sinks are
the registers, the unit gates (``u_engine_gate``, ``u_interp_gate``,
``u_turn_gate``) and each bank's read-data gate ``u_rdata_gate``. The tree
builder balances the branches behind the gates against the rest of the tree.

==========================  ===========  ==========================================
Setting                     Value        Reason
==========================  ===========  ==========================================
``CTS_CLUSTER_SIZE``        8            the kit's fanout limit of 8 binds clocks too
``CTS_BUF_DISTANCE``        100 um       the builder takes 151 um as its least
``CTS_MAX_SKEW``            0.15 ns      port registers within 300 ps of the mean
``HOLD_SLACK_MARGIN``       0.1 ns       hold into the SRAMs
``SLICE_SRAM_CLOCK_REACH``  250 um       SRAM clock branch, below
==========================  ===========  ==========================================

The tree of the routed slice has 878 buffers and inverters, 16 to 23 levels, a
latency of 2.19 to 2.24 ns and a skew of 47 ps at the slow corner, as the
builder reports it.

Each SRAM's own clock gate ``u_sram_gate`` is taken off the tree before it is
built, so that the builder does not balance the SRAM clock against the bank
registers. Once the tree stands, the gate is hung on the earliest net of the
root gate's tree that carries the clock upright and has a pin within
``SLICE_SRAM_CLOCK_REACH`` of the gate (the reach grows by half where no net
lies within it). The SRAM then sees the clock earlier than the registers that
drive its inputs. This advance pays for the SRAM's hold on ``A_DIN`` and
``A_ADDR``, and it lengthens the read path from ``A_CLK`` to the read-data
register by the same amount. The write path loses it, which the SRAM's
negative setup time on its data and address pins covers.

The advance below is the mean clock latency of the 64 registers on ``A_DIN``
less the latency at ``A_CLK``, after repair.

=====  =============  =============
Bank   Advance, slow  Advance, fast
=====  =============  =============
W0     1.08 ns        0.44 ns
W1     1.07 ns        0.44 ns
A0     0.96 ns        0.40 ns
A1     0.96 ns        0.40 ns
=====  =============  =============

No hold cell sits on an SRAM input, so the advance alone closes the hold. The
worst SRAM input hold slack is 0.39 ns at the slow corner, against a library
hold time of 1.01 ns, and 0.11 ns at the fast corner, against 0.39 ns, both on
``A_DIN[61]`` of W1.

The accumulator banks' request registers stand farther from their SRAMs, so
their gates find a later net within reach. Should a change of the RTL or the
placement shorten the advance, hold repair puts delay cells on the SRAM inputs
in the bank channels, as the specification allows.

After the SRAM gates are hung, the functional constraints are read again with
the tree marked as built, so that the port budgets count from the tree's mean
arrival. Setup and hold are then repaired at both corners and the placement is
legalized.

Routing
~~~~~~~

Signals route on Metal2 to TopMetal1, with the global router keeping back half
of Metal2, 35% of Metal3 and 15% of the layers above. Global routing repairs
the design and timing again on its own wire estimates, and antenna faults with
jumpers and diodes. Judge a change at global routing first: the routed slice
left 555 gcell edges over the router's reserve there and none without a free
track, with setup met by 0.73 ns.

The detailed route repairs antennas again and then repairs setup, hold, slew and
capacitance once more on extracted wires, routing what changed. Detailed routes
can run far round the SRAM column where global routes crossed it (one net grew
from about 520 um to 1,170 um), and the slow corner at sign-off takes 12% more
wire capacitance than the flow's extraction. The repair therefore keeps 0.4 ns
of setup in hand. The rows are then filled with ``sg13g2_fill_*`` cells alone,
because decap cells beside some cells break rule M1.b. The GDS is the layout
merged with the kit's SRAM GDS.

The SRAM Liberty views are the kit's own, in ``libs.ref/sg13g2_sram``. The
flow platform's copies give the read data pins a capacitance limit of
6.4e-14 pF, and repair then put a buffer on each of the 256 read-data nets. The
kit's views give 0.064 pF and are otherwise the same.

From the netlist to the views the flow takes about two minutes on eight threads.

Hand-off views
~~~~~~~~~~~~~~

``make slice-views`` writes the views that the engine's sign-off configuration
reads, into ``build/slice/views/``:

========================  =====================================================
File                      Contents
========================  =====================================================
``mig_slice.lef``         abstract of the final layout, every used layer
                          blocked over the die
``mig_slice_slow.lib``    timing view, slow corner
``mig_slice_typ.lib``     timing view, typical corner
``mig_slice_fast.lib``    timing view, fast corner (SRAMs at -55 C)
``mig_slice.v``           final netlist without fill cells
``mig_slice_*.spef``      parasitics of the final layout, one file a corner
``mig_slice.sdc``         functional constraints as read after the tree
``mig_slice.gds``         final GDS with the SRAMs merged
========================  =====================================================

Each timing view is written in a session of its own, with only that corner's
libraries and parasitics, because with several corners loaded every view gets
the slow corner's clock-to-output times. The constraints are read with
``SLICE_VIEW_SDC`` set, so that the clock port has no driving cell whose delay
would enter every arc, and the views carry no source latency. The kit's
extraction rules are nominal, so the slow and fast parasitics take 1.12 and 0.88
times the extracted capacitance, the spread that sign-off uses.

Checks in the flow
~~~~~~~~~~~~~~~~~~

The flow stops when any of these fails:

==================================  ========================  ==============
Check                               Command                   Stage
==================================  ========================  ==============
constraints that match nothing      ``read_sdc`` of the SDC   synthesis load
unconstrained endpoints, gaps       ``check_setup``           floorplan, global placement
SRAM placement                      fixed, in core, on grid,  macro placement
                                    clear of halos
supply pins and grid                ``global_connect``,       grid, detailed placement
                                    ``check_power_grid``
placement legality                  ``check_placement``       detailed placement, clock tree
four SRAM clock gates on one net    SRAM clock branch         clock tree
unrouted nets                       ``design_is_routed``      detailed route
==================================  ========================  ==============

Engine
------

The top level ``mig_engine`` is a square die that holds the four slices as
hardened blocks, one in each quadrant, and the top's own logic in a band across
the middle. Each slice turns its pin corner toward the die center, so the
crossbar ports of all four meet the band within a few hundred microns of the
center. The acquisition pins enter the band from the west, the image pins from
the east, the register port comes down the channel between the north slices,
and the clock, resets and scan come up the channel between the south slices.

You build it with these targets, each of which restarts at the first stage whose
inputs changed:

================================  ==============================================
Command                           Result in ``build/engine/``
================================  ==============================================
``make engine-synth``             ``synth.v`` and its reports in ``synth/``
``make engine-floorplan``         ``results/.../2_floorplan.odb``: outline,
                                  slices, rows, power grid
``make engine-place``             ``results/.../3_place.odb``: band regions,
                                  pins, global and detailed placement
``make engine-early``             ``placed.def``, then the early sign-off run
``make engine-placed-picture``    ``placed.png``
``make engine-cts``               ``results/.../4_cts.odb``: clock trees,
                                  timing repair
``make engine-grt``               ``results/.../5_1_grt.odb``: slice pin diodes,
                                  global route, antenna repair
``make engine-route``             ``results/.../5_route.odb``: detailed route,
                                  routed repair, fill cells
``make engine-gds``               ``final.def`` and ``final.gds``, which the
                                  sign-off configuration reads
``make engine-timing``            ``timing/slow.rpt`` and ``fast.rpt``: the
                                  register port and the core and register-port
                                  domains, one corner a session
``make engine-picture``           ``final.png``, or the file that
                                  ``ENGINE_PICTURE`` names
``make engine-abstract``          ``abstract/``: stand-in slice views from the
                                  slice's placed database
================================  ==============================================

Synthesis keeps ``mig_slice`` as a black box, timed by the slice's slow view
when it exists. The band's larger units (FIFO, distributor, image
reader, crossbar, sequencer and register file) keep their module borders, so
that every cell carries its unit's instance name and can be fenced.

Slice views
~~~~~~~~~~~

The top reads the routed slice's hand-off views, ``mig_slice.lef`` and one
Liberty view per corner, from ``build/slice/views/`` (``make slice-views``). A new
view restarts the top at the stage where its LEF and Liberty are first read, which
is the flow's first stage after synthesis.

Before the slice is routed, ``make engine-abstract`` writes stand-in views from the
slice's placed database into ``build/engine/abstract/``, and you select them with
``ENGINE_SLICE_VIEWS=build/engine/abstract`` on the make command line. These views
have ideal clocks, so they serve placement only and not the clock tree.

Outline
~~~~~~~

The side is the larger of the stack of slices up the die and the pair across it,
rounded up to 3.36 um, which is seven Metal2 pitches and eight Metal3 pitches.
Every slice corner then falls on the top's tracks, and so do the mirrored
copies' pins, since the slice's own size is a whole number of both pitches. The
figures below are for the slice outline of 1386.24 x 1213.38 um; the settings
derive them again from the abstract's size.

=============================================  ====================================
Quantity                                       Value (um)
=============================================  ====================================
Up: north channel, two slices, band, south     50.40 + 2 x 1213.38 + 300 + 50.40
channel                                        = 2827.56
Across: margin, two slices, channel, margin    9.60 + 2 x 1386.24 + 50.40 + 9.60
                                               = 2842.08
Side, rounded up to 846 x 3.36                 2842.56
Band, what is left of the side up the die      2842.56 - 2 x 1213.38 - 2 x 50.40
                                               = 315.00
Core                                           4.80 across and 3.78 up from the die
                                               edge
=============================================  ====================================

The slice came out wider than planned, so the pair across the die now sets the
side. The margin beside the outer slice edges is the core's 4.80 um and a 4.80 um
halo, and the band grows from the planned 300 um to 315 um. With the planned
slice of 1295.04 x 1175.58 um, the stack up the die set the side instead.

Slices
~~~~~~

The slices are found by their master, ``mig_slice``, and placed by name with
``place_macro``. The west column starts on the 0.48 um grid, the east column
follows after the 50.40 um channel, and the rows keep 50.40 um to the north and
south edges. The flow stops if a corner is off the 0.48 um grid across or the
0.42 um grid up.

==========  ===========  ======  ==================
Instance    Quadrant     Orient  Lower left (um)
==========  ===========  ======  ==================
u_slice0    north-west   R0      9.60, 1578.78
u_slice1    north-east   MY      1446.24, 1578.78
u_slice2    south-west   MX      9.60, 50.40
u_slice3    south-east   R180    1446.24, 50.40
==========  ===========  ======  ==================

The slice pins span 897 um to 1348 um of the slice's width, on Metal4 along its
south edge. In the top they lie along both edges of the band, from 907 um to
1358 um for the west slices and from 1484 um to 1935 um for the east slices.

Band regions
~~~~~~~~~~~~

The band's units are held in exclusive regions that span the band's height.
Each region is as long as its cells' area needs at 60% fill, so it follows the
RTL. The other cells (reset control, clock cells, port buffers) are free, and
soft blockages over every channel keep global placement out of them, so that
the logic lands in the band and the channels stay for buffers.

The regions are dropped once placement is done. The legalizer keeps every cell
that belongs to no region out of all regions, so the clock tree's and repair's
cells near the center would otherwise land in the channels, and global routing
failed at the channel mouths. From the clock tree on, the first 120 um of each
channel between the slices is a hard placement blockage instead.

=============  =========================================  ===========  ============
Region         Units                                      Anchor       Placed (um)
=============  =========================================  ===========  ============
acquisition    ``u_acq_fifo``, ``u_distributor``          west end     4.8 to 544
center         ``u_crossbar``, ``u_sequencer``,           die center   969 to 1873
               ``u_axi_regs``
image          ``u_image_reader``                         east end     2320 to 2838
=============  =========================================  ===========  ============

Pins
~~~~

==============  ===============================================  =====================
Edge            Pins                                             Span (um)
==============  ===============================================  =====================
west            ``clk_acq``, ``acq_*`` (133)                     the band, 1264 to 1579
east            ``img_*`` (67)                                   the band, 1264 to 1579
north           ``clk_axi``, ``axi_*`` (109), on Metal2 and      1341 to 1501, over the
                Metal4                                           channel
south           ``clk_core`` at the middle (1421.28), resets,    1341 to 1501, under the
                ``test_mode``, ``scan_*`` (46)                   channel
==============  ===============================================  =====================

Pins on the west and east edges use Metal3 and Metal5, and all pins keep at least
two tracks apart. ``clk_acq`` stays with the acquisition link and ``clk_axi`` with
the register port, since each is the clock of its pins.

Scan
~~~~

Right after the floorplan every flop of the top is replaced by its scan twin,
with ``SCE`` on ``scan_en``, as in the slice. After the first global placement
the top's flops are stitched into its own chains, 16 to 19, one clock domain to
a chain, so that no chain crosses between clocks that are asynchronous in
functional mode. A flop's domain is found from the cell that drives its clock
pin, through clock gates and buffers: a test multiplexer whose ``A0`` comes from
``clk_acq`` means the acquisition domain, the other test multiplexer the
register-port domain, and anything else the core. Within a domain the flops are ordered along a
serpentine of 60 um strips and cut into runs of equal length, and no chain ends
on a synchronizer's first stage or on a flop that drives a port.

=======  ===================  =================
Chain    Clock in function    Flops
=======  ===================  =================
16       ``clk_acq``          1,064
17       ``clk_axi_int``      1,105
18       ``clk_core``         1,134
19       ``clk_core``         1,135
=======  ===================  =================

In functional mode the ports of each chain are timed against the chain's clock
at 20% of its period. Chains 0 to 15 pass through the slices and are stitched in
the slice's own flow.

Tracks and layers
~~~~~~~~~~~~~~~~~

Signals route on Metal2 to TopMetal2. Over the slices only TopMetal2 is free,
so the register port, the clock, the resets and the scan wires reach the band
through the two 50.40 um channels between the slices.

==============  =================  ==================
Layer           Pitch across (um)  Pitch up (um)
==============  =================  ==================
Metal1..Metal5  0.48, offset 0     0.42, offset 0
TopMetal1       2.28, offset 1.14  2.28, offset 1.14
TopMetal2       4.0, offset 2.0    4.0, offset 2.0
==============  =================  ==================

Power grid
~~~~~~~~~~

==========  ================================================================
Layer       Use
==========  ================================================================
Metal1      rails along the rows of the band and channels, 0.44 um
TopMetal1   straps up the die, 2.2 um wide at a pitch of 45.6 um, over the
            band and channels only
TopMetal2   straps across the whole die, 5.0 um wide at a pitch of 40 um;
            these are the engine's supply pins
==========  ================================================================

The slices are joined by a macro grid that only places vias where the top's
TopMetal2 straps cross the slices' TopMetal1 straps. The placed grid has 4,281
such vias on each supply net, those of the band's own straps included. The
static drop at the top must stay within 1%. An estimate on the placed top with
every TopMetal2 strap fed and only the top's own cells drawing current (17 mW at
an input activity of 0.2, typical corner) gives 3.5 mV, or 0.29%. The slices'
current through the straps is not in that figure, because their timing views
carry no power.

In the routed top each slice has 900 vias on each supply net between the top's
TopMetal2 straps and its own TopMetal1 straps, and the band's straps add 681.

Clock tree
~~~~~~~~~~

``clk_core`` enters at the middle of the south edge and runs up the south channel
through three ``sg13g2_buf_16`` to the root, an ``sg13g2_buf_16`` at the die center.
The root drives one ``sg13g2_buf_8`` beside each slice clock pin and the band
branch. The four slice pins lie 67.7 um across and 157.5 um up or down from the
center, so their branches are equal. The band branch is a chain of ``sg13g2_buf_2``
delay buffers ahead of the band head, an ``sg13g2_buf_16`` on whose net the tree
builder makes the band's tree.

The slice's timing views carry its own tree as ``max_clock_tree_path`` on
``clk_core``: 2.43 ns at the slow corner and 0.95 ns at the fast one, to its latest
register. Its port registers sit near the mean of its tree, which its sign-off puts
0.15 ns earlier at the slow corner (2.28 ns). The chain is lengthened or shortened
until the center registers see the clock that much after the slice pins. One chain
serves both corners, so it halves the miss between them, and it is balanced once
more after timing repair, since repair sizes registers and legalizing moves the
chain. The routed run gave:

=======  ==========  ================  ============  =============
Corner   Slice pins  Center registers  Band behind   Slice target
=======  ==========  ================  ============  =============
slow     0.99 ns     3.20 ns           2.21 ns       2.28 ns
fast     0.53 ns     1.45 ns           0.93 ns       0.93 ns
=======  ==========  ================  ============  =============

The delay chain has 10 buffers of about 0.12 ns each at the slow corner. The times
are the flow's own, with placement parasitics and both corners in one session.

The tree builder would pull the acquisition and register-port domains into
``clk_core``'s tree through the test multiplexers, and it balances a gated branch
only coarsely (0.75 ns apart in the register-port domain). So, before the tree is
built, the multiplexers' ``A1`` inputs, the divider's two registers and every clock
gate are taken off their nets. Trees are then built on the band net, on each
gate's output and on each multiplexer's output. Afterwards each pin on
``clk_core`` is hung, with a repeater about every 250 um, on the net of the band
branch, or of the band's tree within 300 um, that brings its registers nearest to
the center registers (a clock gate: the mean of the band's registers). In
functional mode this places the register-port domain against the core, and in
scan shift, where ``clk_core`` reaches every flop through ``A1``, it places the
acquisition and register-port flops against the core as well. The gates of the
acquisition and register-port domains are hung on their multiplexer's tree in the
same way, and where that leaves the multiplexer's net over the fanout limit, its
loads go behind buffers of four each.

===========================  ==================  ============================
Pin                          Hung at, slow       Its registers behind it
===========================  ==================  ============================
crossbar clock gate          2.76 ns             1.00 ns
image reader's 17 gates      2.25 to 2.93 ns     0.57 to 0.73 ns
divider registers            2.46 ns             1.34 ns (``clk_axi_int``)
``u_axi_clock_mux`` A1       2.41 ns             0.84 ns (test mode)
``u_acq_clock_mux`` A1       2.77 ns             0.55 ns (test mode)
===========================  ==================  ============================

The FIFO's eight entry gates and the register file's two gates hang on their
multiplexer's net, the earliest point of their domain, and their registers still
see the clock 0.36 to 0.87 ns after the domain's ungated registers.

The divider hangs 0.6 ns later than the point that balances its domain
(``CTS_DIVIDER_LAG``). Its two registers are core registers in scan shift, where
an earlier clock put the phase register 1.66 ns from the core mean, over the port
skew limit of 1.2 ns, and let the forwarded ``clk_axi``, timed there as data, beat
the core mean. The register-port domain therefore sees the clock about 0.6 ns
after the center registers. Because ``clk_axi`` leaves the same divider, its
budgets move with the domain. In its scan chain the divider is followed by its
phase register, because hold repair cannot pad the divider's output, which is a
clock.

==========================  ===========  ==========================================
Setting                     Value        Reason
==========================  ===========  ==========================================
``CTS_CLUSTER_SIZE``        8            the kit's fanout limit of 8 binds clocks too
``CTS_MAX_SKEW``            0.15 ns      as in the slice
``HOLD_SLACK_MARGIN``       0.1 ns       hold at the slice ports and in shift
``CTS_SLICE_TRIM``          0.15 ns      slice port registers ahead of its latest
``CTS_DIVIDER_LAG``         0.6 ns       scan shift skew of the divider, above
``ENGINE_CHANNEL_MOUTH``    120 um       channel length kept free of cells
==========================  ===========  ==========================================

Once the trees stand, the functional constraints are read again with the tree
marked as built, every port that switches is given a buffer of its own, and the
hand-placed clock cells and the built trees are kept out of repair. Setup and hold
are then repaired at both corners. The layout flow leaves ``scan_en`` free, so it
cuts the paths from ``scan_en`` into the acquisition domain, which exist only in
shift mode.

Routing
~~~~~~~

Signals route on Metal2 to TopMetal2, with the global router keeping back half of
Metal2, 35% of Metal3 and 15% of the layers above. Before global routing an
``sg13g2_antennanp`` is placed beside each slice input and beside each gate that a
slice output drives, 1,952 in all, since the router cannot see how the slice's
own gates join the top's wires. Global routing repairs antennas, and you judge a
change there first. Before the top's clock gates came in, the routed top left 932
tracks over the router's reserve on 792 gcell edges and no edge without a free
track. With them it leaves 3,731 tracks on 3,210 edges, 1,685 of these without a
free track, worst just east of the die center (1454, 1426 um), and detailed
routing still ends with no violation.

The detailed route repairs antennas again and then repairs timing and the limits
on extracted wires, with scan shift timed beside the functional mode, so that
hold between the domains in shift is repaired too. The rows are filled with
``sg13g2_fill_*`` cells alone, and the GDS is the layout merged with the kit's SRAM
GDS and the slice's GDS.
