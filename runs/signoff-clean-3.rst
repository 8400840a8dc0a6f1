Clean sign-off of both levels, release 1.2
==========================================

Run ``signoff-clean-3`` is one ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``
in a fresh clone of commit 9cbe6ae with an empty build folder of its own. It
built every hand-off view of the slice and the top from the RTL, ran sign-off
whole on the slice and then on the top, and ran the project's own checks. Its
layouts are named ``slice-route-10`` and ``engine-route-12`` in the run table,
its flat checks ``engine-flat-6`` and its power check ``power-ratio-6``. The
``--record`` option wrote the new figures into ``runs/signoff.csv``.

::

    SIGNOFF PASS slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS engine: 31 passed; not applicable: frozen, rebuilt, record
    signoff: signoff-slice          pass  1175 s
    signoff: signoff-engine         pass  2020 s
    signoff: scan-check             pass     5 s
    signoff: reset-check            pass     0 s
    signoff: flat-checks            pass    83 s
    signoff: slice-floorplan-check  pass     7 s
    signoff: power-ratio            pass   341 s
    signoff: 0 failed, 4030 s in all, at commit 9cbe6ae

Both levels are signed off and every check of the project passes. The RTL is
that of release 1.1. The changes are in synthesis and layout:

* Synthesis replaces the enable multiplexer of every register group of eight
  bits or more by a clock gate (specification, Register clock gates): 313 gates
  for 2,374 of the 2,422 register bits with an enable in each slice, and 111
  gates for 871 of 2,103 at the top, where the reset controller is excluded by
  name and the rest sit behind gates of the RTL (``gating-1``).
* The scan swap ties every gate's test enable to ``scan_en``. The top's tree
  builds a tree behind each register gate, and both routed repairs keep 0.6 ns
  of setup in hand, the top also 0.1 ns of hold.
* Every pin of both levels stands where its level's pin plan puts it, and the
  floorplan check holds the layout to the plan. The top's north and south pins
  lie over the channel between the slices.
* The top's rows are cut clear of the slices and the strips beside them are
  blocked (``engine-route-11``).

Slice
-----

=================================  ==================  ==================
Figure (sign-off)                  ``slice-route-9``   ``slice-route-10``
=================================  ==================  ==================
Setup, func at slow                +0.559 ns           +0.681 ns
Hold, func and shift at fast       +0.075 ns           +0.078 ns
Clock latency at slow, routed      1.443 to 1.681 ns   1.672 to 1.993 ns,
                                                       mean 1.798 ns
Tree levels, cells                 9 to 11, 675        11 to 14, 1,411
Register clock gates               0                   313
Cells after synthesis              25,569              21,444
Cell area                          498,067 um2         473,339 um2
Utilization of the free core       52.4%               49.8%
Utilization with the SRAMs         70.8%               69.2%
Static drop                        0.052%              0.042% (0.50 mV)
Power (sign-off, workload)         34.8 mW             29.0 mW
Clock power (sign-off)             5.11 mW             5.02 mW
Global route, edges short          51                  0 (4 when the rounds
                                                       on the tracks end)
DRC, LVS                           0, pass             0, pass
Coverage, lines and branches       98.5%, 98.6%        98.5%, 98.6%
Mutants, all and control           29 of 30, 18 of 20  29 of 30, 18 of 20
=================================  ==================  ==================

The worst setup path is still the read-modify-write of the interpolator, bank
3's read data to its write data (``rdata_q[16]`` to ``wdata_q[19]``), at the
slow corner. The thinnest hold is now bank 3's write data into its SRAM
(``wdata_q[4]`` to ``A_DIN[4]``) at the fast corner, in func and shift alike,
which is the hold that the gating plan had to keep.

The clock latency was read by ``flow/scripts/tree_report.tcl`` on the run's
routed slice with its slow SPEF. The latest registers are bank 1's read data
registers (1.99 ns), behind their own gate of the RTL, and the write data
registers beside them behind register gates (1.97 ns). Each register gate adds
its delay and that of the small tree behind it, and the tree is balanced to the
latest branch, so the mean rose with the maximum. The release target of 1.8 ns
is missed and stays listed in ``signoff/pending``.

Top
---

=================================  ====================  ====================
Figure (sign-off)                  ``engine-route-10``   ``engine-route-12``
=================================  ====================  ====================
Setup, func at slow                +0.305 ns             +0.461 ns
Hold, func and shift at fast       +0.099 ns             +0.095 ns
Delay buffers ahead of a slice     4                     0
Register clock gates               0                     111
Cells after synthesis              15,436                13,960
Cell area                          460,121 um2           454,511 um2
Band utilization                   not computed          53.1%
Static drop                        0.234% (2.8 mV,       0.043% (0.52 mV,
                                   ``VSS``)              ``VDD``)
Power with the slices (sign-off)   150.5 mW              123.4 mW
Clock power of the top (sign-off)  3.65 mW               2.98 mW
Global route, edges short          7,116                 0 (367 when the
                                                         rounds on the
                                                         tracks end)
DRC, LVS                           0, pass               0, pass
Coverage, lines and branches       98.5%, 98.5%          98.5%, 98.5%
Mutants, all and control           26 of 30, 17 of 20    26 of 30, 17 of 20
=================================  ====================  ====================

The top's ``clk_core`` port registers now spread further about their mean:
the farthest, ``u_image_reader/done``, is 0.443 ns early at slow against
sign-off's window of 0.5 ns (0.065 ns in release 1.1). It passes, with little
to spare (Integration notes, Clocks).

The worst setup path of the top is the register port's read, ``axi_araddr[3]``
into ``u_axi_regs/axi_rdata[22]``. The thinnest hold is the scan path from the
reset controller's ``axi_count[1]`` into a crossbar record register at the fast
corner. The worst static drop sits at a clock trunk buffer in the channel
between the two south slices.

The band utilization is that of ``make engine-utilization`` on the run's final
database (451,729 um2 of cells over 850,254 um2 of band). The global route
figures come from the top's ``5_1_grt.log``. Both levels first route on the
tracks and then route the upper layers off them. The slice ends the rounds on
the tracks with 4 edges short and the top with 367. The top's last round off
the tracks that prints a count shows 544, and the router's final count then
leaves no edge without a free track at either level (856 edges of the slice
and 4,742 of the top use its reserve). Either way the top stays under the 676
edges of release 1.0. Every entry of the top's congestion
report lies in the band, on horizontal edges, and none inside a slice.

Power
-----

The split of ``make power-ratio`` at the typical corner, with the activity of
the bench's workload and idle tests on the routed netlists, beside release 1.1's
(``power-split-1``, on ``power-ratio-5``):

=============================  ===========  ===========
mW, typical corner             Release 1.1  Release 1.2
=============================  ===========  ===========
Clock tree                     24.839       23.645
of which register-level gates  0            3.431
Registers                      68.674       45.679
of which behind a gate         0            15.870
of which with a multiplexer    40.420       1.302
Combinational logic            24.534       20.463
Standard cells, full load      118.047      89.787
Standard cells, idle           7.329        5.343
Idle share of full load        6.2%         6.0%
=============================  ===========  ===========

Of the 11,791 registers with an enable, 10,367 now sit behind 1,363 register
gates, and 1,424 keep their multiplexer. The SRAMs draw 34.1 mW more at full
load and are not in the totals. At idle the top draws 2.72 of the 5.34 mW,
1.55 mW of it in its clock tree and 1.09 mW in its registers.

Own checks
----------

=====================================  =========================================
Check                                  Result
=====================================  =========================================
Flat timing, func                      setup +0.420 ns at slow, hold +0.078 ns
                                       at fast
Flat timing, shift and capture         setup +18.199 ns at slow, hold +0.078 ns
                                       at fast
Port skew, every copy and the center   passes at every corner in every mode
Remote read, farthest quadrant         9 cycles for every read, every hop met
Scan shift                             20 chains, pass. The scan swap joined
                                       the test enable of every register gate
                                       (313 a slice, 111 at the top) to
                                       ``scan_en``
Reset simulation                       passes at RTL, synthesis and routed level
Slice floorplan check                  passes, 47.3% of the free core placed
Idle power                             6.0% of full load (5.3 of 89.8 mW)
=====================================  =========================================

The flat hold of +0.078 ns is the slice's own SRAM data hold, which flat timing
reads as the slice's sign-off does. The slices' port registers sit within
0.136 ns of their copy's mean at slow and 0.046 ns at fast.

Release bars
------------

``signoff run CONFIG --release`` was run at both levels on the layouts of this
run, in the same clone, each in an output folder of its own
(``build/signoff/slice-release`` and ``build/signoff/engine-release``), with
the clone's pending file as committed at 9cbe6ae. The release bars apply the
same checks, count no extra bench and fail every open item of the command.
The project's own row for the slice's clock latency is not one of them.

::

    SIGNOFF PASS slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS engine: 32 passed; not applicable: frozen, rebuilt

Both levels pass at the release bars, the record check included, which found
every figure of the runs in ``runs/signoff.csv``.

Earlier releases
----------------

``make views NUM_CORES=4`` rebuilt every hand-off view of both levels, GDS
included, in fresh clones of 0f6502d (release 1.1) and afcbb19 (release 1.0)
with the tools of this run, with no error. Their sign-off was not run again.

What was not run
----------------

The flat checks pick the newest sign-off run of each level's layout, and read
the slice's parasitics from the slice's release run, started beside them and
made from the same ``final.def`` (the digest is checked). They were run once
more with the slice's own sign-off run named (``make flat-checks
FLAT_SLICE_RUN=build/signoff/slice FLAT_ENGINE_RUN=build/signoff/engine
FLAT_BUILD=build/checks-b``). Every setup and hold slack of the flat timing
came out the same to the picosecond, and the hop, port skew and remote-read
checks passed again.

The equivalence check of the slice rests 258 of its 13,107 compare points on
20,000 random cycles instead of a proof, as in ``slice-route-2``, and it
compares with ``scan_en`` and ``test_mode`` low. The image outputs' hold was
not read in a session of its own as in ``signoff-clean-2``.
