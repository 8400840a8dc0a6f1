Top with channels within 50 um and the mended register file
===========================================================

The requirements hold the plain channels between the slices within 50 um, and
release 1.4's top had 50.40 um between the columns and from each row to the
north and south die edges (``ENGINE_CHANNEL`` and ``ENGINE_EDGE``). No check
held the figure. Release 1.6 takes ECO 2 into the RTL, mends two faults of the
register file (``regfile-faults-1``) and narrows the channels, so the slices
move and the top is laid out afresh from synthesis. The slice is release 1.4's
layout, rebuilt unchanged.

Every build below ran ``make engine-views NUM_CORES=8`` in the main checkout's
build folder, then sign-off's parasitics, slack, clocks, electrical and power
checks (``--only``), ``make flat-checks`` and ``make power-ratio``. The two
variant builds ran at ``NUM_CORES=4`` in clones of their own, on the same
slice views.

Floorplan
---------

``ENGINE_CHANNEL`` is 49.92 um (104 tracks of 0.48 um) and ``ENGINE_EDGE``
49.98 um (119 tracks of 0.42 um). The side still rounds up to 842 x 3.36 um =
2829.12 um, so the die and the band's 300 um stay. The first build put the west
column at 84.96 um and the east column at 1439.04 um::

   macros: u_slice0 at 84.96 1565.76 R0
   macros: u_slice1 at 1439.04 1565.76 MY

The macro script snaps the west column with ``floor((2829.12 - 2 x 1304.16 -
49.92) / 2 / 0.48)``, whose quotient is a whole 178 that the floating-point
division puts just below, so it lost a grid step and the pair stood 0.48 um off
the centre, 4.32 um from ``clk_core``'s pin to the channel's middle. The four
scripts that derive the columns (macros, pin regions, placement regions and
tree blockages) now add 1e-6 before the floor. Release 1.4's quotient of 177.5
gives the same 84.96 um with the term. The slices now stand at::

   macros: u_slice0 at 85.44 1565.76 R0
   macros: u_slice1 at 1439.52 1565.76 MY
   macros: u_slice2 at 85.44 49.98 MX
   macros: u_slice3 at 1439.52 49.98 R180

The north and south pins keep a slice halo (4.80 um) clear of the slices, so
the pin rules' span starts at 1394.40 um in place of 1393.92 um, and the 154
pins of those edges move 0.48 um east. ``clk_core`` keeps its place at
1414.56 um, which is again the channel's middle. The channel check on the
placed top (``make engine-floorplan-check``) reads::

   channels: pass north column gap       49.92 um between u_slice0 and u_slice1, limit 50 um
   channels: pass north edge u_slice0    49.98 um to the die's north edge, limit 50 um
   channels: pass south edge u_slice3    49.98 um to the die's south edge, limit 50 um

Global routing ended as release 1.4's did, with every edge over its adjusted
capacity still holding free tracks::

   [INFO GRT-9010] 2876 gcell edges exceed the adjusted capacity by 4438 tracks; all have free tracks.

Builds
------

==============================  =========  ========  ===============================  =============  ========
Build                           Top setup  Top hold  Port skew, slow: ``clk_core``,   Flat setup /   Full load
                                (slow)     (fast)    ``clk_acq``, ``clk_axi_int``,    hold           (mW)
                                                     shift
==============================  =========  ========  ===============================  =============  ========
Release 1.4 (signoff-clean-7)   +0.382     +0.096    0.083, 0.058, 0.105, 0.688       +0.321 /       90.96
                                                                                      +0.064
991ba1d, 49.92 / 49.98 um       +0.309     +0.091    0.115, 0.071, 0.024, 0.427       +0.240 /       91.08
                                                                                      +0.064
Variant a: c88fc08's            not read   not read  not read                         not run        90.73
register file, 49.92 / 49.98
Variant b: 991ba1d, 50.40 um    not read   not read  not read                         not run        91.16
0b0f210 (release 1.6 RTL)       +0.546     +0.097    0.083, 0.056, 0.025, 0.411       +0.436 /       90.55
                                                                                      +0.052
==============================  =========  ========  ===============================  =============  ========

The worst top setup path is ``axi_wvalid`` into ``axi_irq``, whose data now
passes the enable's write multiplexer. The worst flat hold is +0.052 ns at the
fast corner in func, against the target of +0.05 ns. These flat figures come
from the flat check's own extraction of the top; with sign-off's parasitics
the same layout reads +0.483 ns and +0.043 ns (``signoff-clean-9``).

The first build met every target but full-load power, 91.08 mW against 91 mW.
Its split put the difference in the top's clock tree, 3.98 mW against 3.72 mW
in release 1.4, with the same 148 clock gates and 1,352 tree cells against
about 1,360. To tell the floorplan from the RTL, variant a laid out release
1.5's register file on the new channels (90.73 mW) and variant b the new
register file on release 1.4's channels (91.16 mW). Their tree buffers took
3.28 and 3.60 mW. A change of a few gates in the register file moves the top's
tree by about 0.3 mW, in both directions, while the channels move it less. The
build of the release RTL (0b0f210, which adds ``test_mode`` to the register
file's event decode) gave 90.55 mW, with 3.27 mW in the tree buffers. The
full-load target therefore holds with 0.45 mW to spare on this layout, but
the margin follows the tree builder's choices and was not designed.

Not run
-------

The variant builds were not taken through sign-off's timing checks or flat
timing, since only their power was compared. DRC, LVS, antennas and the
release bars of the new top ran in ``signoff-clean-9``.
