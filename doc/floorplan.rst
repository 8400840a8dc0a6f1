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
``make slice-floorplan-check``    the floorplan check of ``placed.def``, pins
                                  against the plan included, and the same check
                                  on a turned SRAM and on faulty plans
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
``slice-route-10``      27,156 (473,339)    49.8%, 69.2%, routed, 1304.16 um outline,
                                            register clock gates
======================  ==================  =====================

The ``slice-route-10`` row gives sign-off's cell count and area of the final
layout, and the share of the free core is worked out from that area. The register
clock gates replace the hold multiplexers of the wide register groups, so
synthesis gives 21,444 cells against 25,569 in release 1.1 (``slice-route-9``),
and the routed slice stays below the 52% that the outline was sized for.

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

All 314 signal pins are on Metal4, on the south edge, between 488.64 um and
33.60 um from the east end, at least three tracks (1.44 um) apart. Each bus keeps
its bits together and in order, with bit 0 at the east end. Mirroring puts this
span at the corner that faces the die center in every quadrant.

The slice's pin plan gives every pin's place. It is generated from the pin rules
beside it, which keep every bus on its release 1.1 span, and the flow places the
pins from it just after the first global placement. That placement, whose order
the scan chains follow, still takes the unplaced pins from the region that
``SLICE_PIN_SPAN`` sets, 480 um long and ending 10 um before the east end, so it
does not depend on the plan. The flow stops if a port has no row, a row names no
port, or a row lies off its layer's tracks, within 10 um of a corner or closer
than three tracks to another pin.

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
Repair then buffers ``scan_en`` and the chain wires. The unit gates' test
enables are on ``scan_en`` in the RTL. Synthesis ties the register gates' test
enables low, so the scan swap joins them to ``scan_en`` and removes the tie
cells left without loads.

Clock tree
~~~~~~~~~~

``clk_core`` reaches the ``ctl_*`` port-in registers and the root clock gate
``u_root_gate``. The tree is built on the root gate's output, whose sinks are
the registers, the 313 register clock gates that synthesis inferred
(specification, Register clock gates), the unit gates (``u_engine_gate``,
``u_interp_gate``, ``u_turn_gate``) and each bank's read-data gate
``u_rdata_gate``. The tree builder balances the branches behind the gates against
the rest of the tree.

==========================  ===========  ==========================================
Setting                     Value        Reason
==========================  ===========  ==========================================
``CTS_CLUSTER_SIZE``        8            the PDK's fanout limit of 8 binds clocks too
``CTS_MAX_SKEW``            0.15 ns      port registers within 300 ps of the mean
``CLOCK_ROUTING_LAYERS``    Metal4 to    trunks routed where the builder prices them
                            TopMetal1
``HOLD_SLACK_MARGIN``       0.1 ns       hold into the SRAMs
``SLICE_SRAM_CLOCK_REACH``  250 um       SRAM clock branch, below
==========================  ===========  ==========================================

No distance between buffers is given. With one, the builder cut every clock
wire at 151 um and used buffers alone, so the branches across the slice became
chains of single buffers and the tree grew to 18 to 23 levels and 2.9 ns
(``slice-tree-1``). The trunks, the clock nets that reach no register, are
routed on Metal4 and above. On Metal2 and Metal3 they came out up to 0.3 ns
slower than the tree stage's estimate.

The tree builder reports 1,086 buffers and inverters for the tree of
``slice-route-10``, 10 to 13 levels deep, with a latency of 1.78 to 1.90 ns and a
skew of 125 ps at the slow corner in its own estimate. Routed and extracted with
the slow SPEF of the hand-off views, the registers' latency is 1.672 to
1.993 ns, with a mean of 1.798 ns, without derates (``tree_report.tcl``). The
register gates add their own delay and that of the small tree behind each of
them, and the tree is balanced to its latest branch, so the latency misses the
release target of 1.8 ns, which the ungated slice of release 1.1 met (1.443 to
1.681 ns, ``slice-route-9``). The ``ctl_*`` port-in registers, on the clock
pin's own branch ahead of the root gate, get delay buffers ahead of that branch
until their mean meets the root gate tree's, since the builder can leave them
early, over sign-off's port skew window (``slice-route-5``). In
``slice-route-10`` they came within 0.057 ns without one (tree stage log).

Each SRAM's own clock gate ``u_sram_gate`` is taken off the tree before it is
built, so that the builder does not balance the SRAM clock against the bank
registers. Once the tree stands, the gate tries the earliest net of the root
gate's tree that carries the clock upright within ``SLICE_SRAM_CLOCK_REACH``,
and within 1.5, 2.25 and 3.4 times that reach, and is hung where its SRAM sees
the clock first. A net whose longer wire would delay the root gate's registers
by over 20 ps is passed over, since the root gate drives weakly. The SRAM then
sees the clock earlier than the registers that drive its inputs. This advance pays for the SRAM's hold on ``A_DIN`` and
``A_ADDR``, and it lengthens the read path from ``A_CLK`` to the read-data
register by the same amount. The write path loses it, which the SRAM's
negative setup time on its data and address pins covers.

The advance below is the mean clock latency of the 64 registers on ``A_DIN``
less the latency at ``A_CLK``, after repair, in the tree stage log of
``slice-route-10``.

=====  =============  =============  ==========================================
Bank   Advance, slow  Advance, fast  Net it hangs on, distance
=====  =============  =============  ==========================================
W0     1.12 ns        0.47 ns        ``clknet_2_0_0__00259_``, 247 um
W1     1.14 ns        0.47 ns        ``clknet_2_0_0__00259_``, 61 um
A0     0.87 ns        0.36 ns        ``clknet_3_1_0__00259_``, 89 um
A1     0.87 ns        0.36 ns        ``clknet_3_1_0__00259_``, 31 um
=====  =============  =============  ==========================================

For the accumulator banks ``clknet_2_0_0__00259_`` lies 452 to 511 um away,
and its wire would delay the root gate's registers by 0.03 to 0.04 ns, so they
take the nearer branch.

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
track, with setup met by 0.73 ns (``slice-route-2``).

The detailed route repairs antennas again and then repairs setup, hold, slew and
capacitance once more on extracted wires, routing what changed. Detailed routes
can run far round the SRAM column where global routes crossed it (one net grew
from about 520 um to 1,170 um), and the slow corner at sign-off takes 12% more
wire capacitance than the flow's extraction. The repair therefore keeps 0.4 ns
of setup in hand. The rows are then filled with ``sg13g2_fill_*`` cells alone,
because decap cells beside some cells break rule M1.b. The GDS is the layout
merged with the PDK's SRAM GDS.

The SRAM Liberty views are the PDK's own, in ``libs.ref/sg13g2_sram``. The
flow platform's copies give the read data pins a capacitance limit of
6.4e-14 pF, and repair then put a buffer on each of the 256 read-data nets. The
PDK's views give 0.064 pF and are otherwise the same.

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
would enter every arc, and the views carry no source latency. The PDK's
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
``make engine-floorplan-check``   the pins of ``results/.../3_place.odb``
                                  against the plan, and the same check on
                                  faulty plans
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
figures below are for the frozen slice outline of 1304.16 x 1213.38 um; the
settings derive them again from the abstract's size.

=============================================  ====================================
Quantity                                       Value (um)
=============================================  ====================================
Up: north channel, two slices, band, south     49.98 + 2 x 1213.38 + 300 + 49.98
channel                                        = 2826.72
Across: margin, two slices, channel, margin    9.60 + 2 x 1304.16 + 49.92 + 9.60
                                               = 2677.44
Side, rounded up to 842 x 3.36                 2829.12
Band, what is left of the side up the die      2829.12 - 2 x 1213.38 - 2 x 49.98
                                               = 302.40
Core                                           4.80 across and 3.78 up from the die
                                               edge
=============================================  ====================================

The stack up the die sets the side, and the pair across it is centered, with
85.44 um from each column to its die edge, so the channel's middle falls on
``clk_core``'s pin at 1414.56 um. With the earlier slice of
1386.24 um the pair across set the side at 2842.56 um.

Slices
~~~~~~

The slices are found by their master, ``mig_slice``, and placed by name with
``place_macro``. The west column starts on the 0.48 um grid, the east column
follows after the 49.92 um channel, and the rows keep 49.98 um to the north and
south edges. These are the plain channels, which the requirements hold within 50
um, and the floorplan check fails if any is wider. The flow stops if a corner is
off the 0.48 um grid across or the 0.42 um grid up.

==========  ===========  ======  ==================
Instance    Quadrant     Orient  Lower left (um)
==========  ===========  ======  ==================
u_slice0    north-west   R0      85.44, 1565.76
u_slice1    north-east   MY      1439.52, 1565.76
u_slice2    south-west   MX      85.44, 49.98
u_slice3    south-east   R180    1439.52, 49.98
==========  ===========  ======  ==================

The slice pins span 815.52 um to 1270.56 um of the slice's width, on Metal4 along
its south edge. In the top they lie along both edges of the band, from 900.96 um
to 1356.00 um for the west slices and from 1473.12 um to 1928.16 um for the east
slices.

Band regions
~~~~~~~~~~~~

The band's units are held in exclusive regions that span the band's height.
Each region is as long as its cells' area needs at 60% fill, so it follows the
RTL. The other cells (reset control, clock cells, port buffers) are free, and
soft blockages over every channel keep global placement out of them, so that
the logic lands in the band and the channels stay for buffers. The strips
between the slices and the core edge are hard blockages, because a cell there
reaches the band only round a slice, and the global router first lays such a
wire straight across the slice, where no vertical track is free
(``engine-route-11``).

The regions are dropped once placement is done. The legalizer keeps every cell
that belongs to no region out of all regions, so the clock tree's and repair's
cells near the center would otherwise land in the channels, and global routing
failed at the channel mouths. From the clock tree on, the first 120 um of each
channel between the slices is a hard placement blockage instead.

The regions' ends below are those of the placed database of run
``spares-2``, on the 2829.12 um outline, whose core ends at 2824.32 um.

=============  =========================================  ===========  ============
Region         Units                                      Anchor       Placed (um)
=============  =========================================  ===========  ============
acquisition    ``u_acq_fifo``, ``u_distributor``          west end     4.8 to 552
center         ``u_crossbar``, ``u_sequencer``,           die center   857 to 1972
               ``u_axi_regs``
image          ``u_image_reader``                         east end     2300 to 2824
=============  =========================================  ===========  ============

Pins
~~~~

==============  ===============================================  =====================
Edge            Pins                                             Span (um)
==============  ===============================================  =====================
west            ``clk_acq``, ``acq_*`` (133)                     the band, 1279 to 1554
east            ``img_*`` (67)                                   the band, 1287 to 1546
north           ``clk_axi``, ``axi_*`` (109), on Metal2 and      1394.40 to 1434.72,
                Metal4                                           over the channel
south           ``clk_core`` at the middle (1414.56), resets,    1394.40 to 1434.72,
                ``test_mode``, ``scan_*`` (46)                   under the channel
==============  ===============================================  =====================

The west and east spans are those of the release 1.1 layout ``engine-route-10``.
The north and south spans are the channel less a slice halo (4.80 um) on each
side, as the flow sets them. A pin over a slice, or over its edge, gave the global
router a net that it laid across the slice and could not move back into the
channel.

Pins on the west and east edges use Metal3 and Metal5. All pins keep at least
one track apart, so that the north pins fit over the channel. ``clk_acq`` stays
with the acquisition link and ``clk_axi`` with the register port, since each is
the clock of its pins.

The engine's pin plan gives every pin's place, generated from its pin rules,
and the pins are placed from it as in the slice. Each edge's pins are spread over
the span above in the order of the data flow, with every bus in bit order
(Integration notes, Outline and pins). The edge regions above only guide the
first global placement, and ``clk_core`` is placed in the floorplan from its row
of the plan, at its release 1.1 place, so that the first placement and the scan
chains do not depend on the rest of the plan.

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
through the two channels between the slices.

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

The band's TopMetal1 straps stop short of the row that would start 2.52 um above
a south slice, so that row's ``VSS`` rail would have no via up along the slices
and would be fed along Metal1 from the straps in the channel and at the core
edges, as the grid stage warns. The rows are
therefore cut a slice halo (3.78 um) clear of the slices above and below.

Clock tree
~~~~~~~~~~

``clk_core`` enters at the middle of the south edge and runs up the south channel
through three ``sg13g2_buf_16`` to the root, an ``sg13g2_buf_16`` at the die center.
The root drives one ``sg13g2_buf_8`` beside each slice clock pin and the band
branch. The four slice pins lie 67.2 to 67.7 um across and 151.1 um up or down from the
center, so their branches are equal. The band branch is a chain of ``sg13g2_buf_2``
delay buffers ahead of the band head, an ``sg13g2_buf_16`` on whose net the tree
builder makes the band's tree.

The slice's timing views carry its own tree as ``max_clock_tree_path`` on
``clk_core``: 1.90 ns at the slow corner and 0.79 ns at the fast one, to its latest
register (``slice-route-10``). Its port registers sit near the mean of its tree,
about 0.13 ns earlier at the slow corner in the flow's late arrivals
(``CTS_SLICE_TRIM``, measured in ``engine-flat-8``). The balance
compares the center registers with the slice pins plus that time. Where the
center comes early, the chain ahead of the band head is lengthened, at the band
head's end so that pins hung on it keep their arrivals. Where the center comes
late and the chain is empty, the same number of ``sg13g2_buf_2`` delay buffers
goes ahead of each slice's ``sg13g2_buf_8`` instead. One setting serves both
corners, so it halves the miss between them, and it is balanced once more after
timing repair, since repair sizes registers and legalizing moves the chain. The
gated slice's tree is the later branch, so the band head takes two delay buffers
and the slices none. The run ``engine-route-12`` gave, in its tree stage log after
repair:

=======  ==========  ================  ============  =============
Corner   Slice pins  Center registers  Band behind   Slice target
=======  ==========  ================  ============  =============
slow     1.018 ns    2.738 ns          1.720 ns      1.753 ns
fast     0.455 ns    1.120 ns          0.665 ns      0.725 ns
=======  ==========  ================  ============  =============

The times are the flow's own, with placement parasitics and both corners in one
session. The slice target is the view's time less ``CTS_SLICE_TRIM``, scaled down
in proportion at the fast corner. Flat timing on the routed layouts puts the
slices' port registers at means of 2.597 to 2.610 ns and the center's at
2.578 ns at the slow corner, and 1.084 to 1.097 and 1.079 ns at the fast corner
(``engine-flat-6``). The trunks are routed on Metal4 to TopMetal2
(``CLOCK_ROUTING_LAYERS``), where the tree stage prices them. In a trial build
whose trunks the router took lower, the slices' clock pins came 0.2 ns earlier
after routing than the tree stage foresaw (``slice-tree-1``).

The tree builder would pull the acquisition and register-port domains into
``clk_core``'s tree through the test multiplexers, and it balances a gated branch
only coarsely (0.75 ns apart in the register-port domain). So, before the tree is
built, the multiplexers' ``A1`` inputs, the divider's two registers and every
clock gate but the register gates (below) are taken off their nets. Trees are then
built on the band net, on each gate's output and on each multiplexer's output,
from the registers up, one run of the tree builder a level: first the nets that
drive no clock gate, then the band net, the port branch, the multiplexers' and
the unit gates' outputs, whose trees the builder balances against the trees that
stand behind their gates. The lower trees' cells are kept fixed through that
last run, and the flow's clock-inverter repair runs once, before the first run.
In one run the band's tree took the register gates as sinks of no delay, and the
crossbar's gated port registers came 0.6 to 0.7 ns after its ungated ones; left
free in the last run, the lower trees were resized to 16x cells, and an
inverter repair after the first run copied each tree inverter beside its loads,
which raised the full-load power to 91.2 and 92.0 mW (``engine-flat-8``).

A gate whose output drives registers alone stays on the tree as one more sink,
and a tree of its own is built on its output. These are the 111 register gates
that synthesis inferred and the image reader's 16 entry gates. Afterwards each
other clock gate is hung on its domain's earliest net: the band head's output for
the two gates of the core domain (the image reader's output gate and the
crossbar's), and the test multiplexer's output for the acquisition FIFO's eight
entry gates and the register file's two. Three or more gates that stand together
share one feed buffer. A gated branch runs through the gate and a tree of its own,
so its registers come later than the ungated ones. Delay buffers
(``sg13g2_buf_2``) then go ahead of the ungated branch, of each feed and of each
gate, one at a time while the earliest group below falls short of the latest
group's mean, up to 120 buffers in a domain. Where a net is then over the fanout
limit, its loads go behind buffers of four each. The band branch then moves the
core's gates together with the center registers. The tree stage log of
``engine-route-12`` gives:

===================  =====  ================  ===============================
Domain               Gates  Delay buffers     Group means, slow (flow)
===================  =====  ================  ===============================
``clk_core`` band    2      3                 2.493 to 2.745 ns
``clk_acq``          8      10                1.883 to 2.072 ns
``clk_axi_int``      2      15                3.798 to 3.831 ns
===================  =====  ================  ===============================

The divider's registers and the multiplexers' ``A1`` inputs are hung on
``clk_core`` with a repeater about every 250 um, and then moved to the net of the
band branch, or of the band's tree within 300 um, that brings their registers
nearest to the center registers. The root takes only as many of them as keep it
at the fanout limit. Each pin hung loads the branch and moves the pins hung before
it, so this is done twice, and in the second pass a pin that still comes early
gets delay buffers ahead of it. In functional mode this places the register-port
domain against the core, and in scan shift, where ``clk_core`` reaches every flop
through ``A1``, it places the acquisition and register-port flops against the
core as well.

In the second pass of ``engine-route-12`` the tree stage log gives:

===========================  ==================  ============================
Pin                          Hung at, slow       Its registers behind it
===========================  ==================  ============================
divider registers            2.15 ns (4 delay    2.50 ns (``clk_axi_int``)
                             buffers)
``u_axi_clock_mux`` A1       1.27 ns, the root   2.08 ns (test mode)
``u_acq_clock_mux`` A1       1.29 ns, the root   1.76 ns (test mode)
===========================  ==================  ============================

The divider hangs 0.6 ns later than the point that balances its domain
(``CTS_DIVIDER_LAG``), but never more than 0.6 ns ahead of the center registers
(``CTS_DIVIDER_LEAD``). Its two registers are core registers in scan shift, whose
port skew window is 1.2 ns about a mean that the acquisition and register-port
flops pull later than the center registers; at 0.9 ns of lead the divider stood
1.37 ns ahead of that mean at sign-off (``engine-route-7``). The register-port
domain therefore sees the clock later than the center registers, 3.8 ns against
2.7 ns at the slow corner in the flow (``engine-route-12``). Because ``clk_axi``
leaves the same divider, its budgets move with the domain. In its scan chain the
divider is followed by its phase register, because hold repair cannot pad the
divider's output, which is a clock.

Once the tree stands, every net of the hand-built tree, from the clock port to the
slice pins, the band head and the gates, is set dont_touch, and the flow stops if
one drives more than 8 pins. Timing repair had otherwise split the root net behind
two ``sg13g2_buf_1`` cells, which put the slice pins about 1 ns late
(``engine-route-3``).

==========================  ===========  ==========================================
Setting                     Value        Reason
==========================  ===========  ==========================================
``CTS_CLUSTER_SIZE``        8            the PDK's fanout limit of 8 binds clocks too
``CTS_MAX_SKEW``            0.15 ns      as in the slice
``HOLD_SLACK_MARGIN``       0.1 ns       hold at the slice ports and in shift
``CTS_SLICE_TRIM``          0.13 ns      slice port registers ahead of its latest
``CTS_DIVIDER_LAG``         0.6 ns       scan shift skew of the divider, above
``CTS_DIVIDER_LEAD``        0.6 ns       the divider's lead on the center, above
``ENGINE_CHANNEL_MOUTH``    120 um       channel length kept free of cells
==========================  ===========  ==========================================

Once the trees stand, the functional constraints are read again with the tree
marked as built, every port that switches is given a buffer of its own, and the
hand-placed clock cells and the built trees are kept out of repair. Setup and hold
are then repaired at both corners. The layout flow leaves ``scan_en`` free, so it
cuts the paths from ``scan_en`` into the acquisition domain, which exist only in
shift mode. Before repair, the acquisition inputs' least delay is lowered by the
acquisition domain's lateness in scan shift (0.805 ns, the larger of 0.805 ns at
slow and 0.300 ns at fast in ``engine-flat-8``), and after repair one
``sg13g2_dlygate4sd3_1`` goes ahead of the first stage of the domain's reset
synchronizer, which brings the path from ``rst_acq_n`` to 0.654 ns at fast
against an aim of 0.600 ns (specification, Clock tree).

Routing
~~~~~~~

Signals route on Metal2 to TopMetal2, with the global router keeping back half of
Metal2, 35% of Metal3 and 15% of the layers above. Before global routing an
``sg13g2_antennanp`` is placed beside each slice input and beside each gate that a
slice output drives (1,973 in ``engine-route-12``), since the router cannot see
how the slice's own gates join the top's wires. Global routing repairs antennas,
and you judge a change there first. Before the top's clock gates came in, the
routed top left 932 tracks over the router's reserve on 792 gcell edges and no
edge without a free track. With them (``engine-route-3``) it left 3,731 tracks on
3,210 edges, 1,685 of these without a free track. On the 52% slices
(``engine-route-8``) it leaves 6,881 tracks over the reserve on 4,163 edges, all
with free tracks, and detailed routing ends with no violation. In release 1.1 the
rounds on the tracks stalled near 10,000 edges short of tracks, most of them
inside the slices, on pin and port-buffer nets laid across a slice. With the pins
over the channel and the strips beside the slices blocked (``engine-route-11``)
they end at 77, all on seven register-port nets that dip into the north-east slice
at the channel mouth, and the last round leaves 145. The router still takes the
upper layers off their tracks for these and for the band's own crowding.

The detailed route repairs antennas again and then repairs timing and the limits
on extracted wires, with scan shift timed beside the functional mode, so that
hold between the domains in shift is repaired too. The rows are filled with
``sg13g2_fill_*`` cells alone, and the GDS is the layout merged with the PDK's SRAM
GDS and the slice's GDS.
