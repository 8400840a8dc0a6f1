Spare cells at both levels
==========================

Both levels were placed with the spare clusters of the specification (Spare
cells), put in by ``flow/scripts/spares.tcl`` after the first global placement.
The flow is that of commit c1a5db4 and the checks those of 3a665c1, on the RTL
of 87bb94f, with ``NUM_CORES=4`` in a working build. The top was placed on the
slice views of ``signoff-clean-5``, which hold no spares, so its slices are
those of release 1.3 and only the band carries spares.

The commands were ``make slice-place``, then ``make -k slice-floorplan-check
slice-equivalence slice-early``, and ``make engine-synth`` and ``make
engine-place`` with the views' LEF and Liberty files passed to make with
``-o``, so that it did not try to rebuild the slice, then ``make
engine-floorplan-check``. To see how the tree builder takes the spare flops,
``make slice-cts`` and ``make engine-cts`` followed, and the slice went on to
``make slice-gds`` and a sign-off run of some checks on it.

=====================================  ======================  ======================
Figure                                 Slice                   Top
=====================================  ======================  ======================
Registers                              3,962                   4,450
Clusters that reach every register     55                      46 (3 of them anchors)
within 130 um
Clusters                               60                      50
Cells a cluster, area                  15, 208.7 um2           16, 210.5 um2
Spare cells                            900                     800
Spare area                             12,519 um2              10,524 um2
Other standard cells (3_place.odb)     450,232 um2             404,468 um2
Share                                  2.78%                   2.60%
Farthest register from a spare flop    142.0 um                140.0 um
                                       (``u_transform.``       (``u_axi_regs/``
                                       ``request_data[25]``)   ``stolt[11][1]``)
Spare cells moved by legalization      mean 7.8, most 24.8 um  mean 7.7, most 33.5 um
=====================================  ======================  ======================

The farthest register is 142.0 um from a spare flop in the slice and 140.0 um
at the top, inside the 150 um of the rule. The script planned both at 130 um
(131.1 and 131.8 um after global placement), and legalization moved spare flops
by up to 24.9 um, so the 20 um margin was used in part. From the slice's
placement log::

   spares: 60 clusters of 15 cells, 208.7 um2 each, 3 tie cells for 24 inputs
   spares: 3962 registers, spare flops on clk_core and the reset from rst_core_n (212 registers on clk_core)
   spares: 55 clusters reach every register within 130 um, 0 registers out of reach of every site
   spares: 12519 um2 of spares, 2.66% of 470911 um2 of other standard cells

The share in the placement log is taken after global placement, before repair
removes buffers, and the check's 2.78% on the placed database is the figure
that counts. The top's log names the reset as net ``_1166_``, the output of
``u_reset_ctrl.u_core_delay.u_bypass``, and puts the anchors at the register
file (1,112 registers), the sequencer (135) and the crossbar (753).

Against the placements of ``signoff-clean-5``. The slice's netlist is the
same, without spares. The top's RTL now holds ECO 1 (12 more registers), so its
columns differ by more than the spares:

=================================  ===============  ===============  ===============  ===============
Figure                             Slice, release   Slice, spares-1  Top, release     Top, spares-1
=================================  ===============  ===============  ===============  ===============
Placed cells                       25,250           26,170           17,594           18,533
Placed cell area                   449,971 um2      462,752 um2      402,702 um2      414,991 um2
Placed utilization                 47.3%            48.7%            47.1% (band)     48.6% (band)
Worst setup, placed, slow          +0.77 ns         +0.76 ns         -4.93 ns         -5.05 ns
Worst setup, tree stage            +1.03 ns         +0.84 ns         not compared     not compared
Sinks of the tree's root net       3,962            4,022            224              278
Routed utilization                 49.4%            51.0%            not routed       not routed
Setup, sign-off, slow              +0.681 ns        +0.587 ns        not routed       not routed
Hold, sign-off, fast               +0.078 ns        +0.079 ns        not routed       not routed
=================================  ===============  ===============  ===============  ===============

The top's negative placed setup is that of the release too, which meets
timing once its tree is built. The slice's sign-off setup is 0.094 ns lower
than the release's, because the tree and the routes changed around the new
sinks, and every sign-off check that was run passes. Neither the structure
check nor the equivalence with the synthesized netlist needed an entry for the
spares, whose outputs are open and whose registers reach no output. The spare flops join the tree as sinks on
``clk_core`` (4,022 in the slice) and behind the band head at the top (278 band
sinks, 54 more than the release's 224, of which 50 are spares). In the slice
they count among the ungated registers that the tree finish balances
("0 delay buffers ahead of 143 ungated registers").

Checks on these layouts:

=====================================  ===========================================================
Check                                  Result
=====================================  ===========================================================
``slice-floorplan-check``              pass: every floorplan item, scan coverage "3962 of 3962
                                       flops on a chain (3962 scan flops), 60 spare flops off the
                                       chains", chains 990/991/990/991, utilization 48.7%; every
                                       spare item; every bad input fails as it must
``engine-floorplan-check``             pass: pin plan, every spare item, every bad input
``slice-equivalence``                  EQUIVALENT (exit 0), placed netlist against the RTL with
                                       ``scan_en`` at 0; the spare flops needed no exception
``slice-early``                        SIGNOFF PARTIAL: lock, sdc, constrained and exceptions pass
Sign-off of the routed slice,          PASS on all seven (SIGNOFF PARTIAL): setup +0.587 ns,
``--only equiv,rtl,structure,``        hold +0.079 ns, cell area 488,030 um2; ``rtl`` rests 260
``placement,slack,electrical,clocks``  of 13,107 compare points on random cycles
=====================================  ===========================================================

The spare check failed once on each bad input, at both levels. At the top it
read::

   bad_input: removed 16 cells of cluster 49
   spares: FAIL clusters         49 complete clusters of SPARE_CLUSTERS 50, 49 found, 0 stray cells
   bad_input: moved u_acq_fifo/core_block$_DFF_PN1_ to 680.0 2820.0, 1525.46 um from the nearest spare flop
   spares: FAIL reach            4450 registers, 1 beyond 150 um of a spare flop; farthest u_acq_fifo/core_block$_DFF_PN1_ at 1525.5 um

A plot of the spare cells over each placed database showed the clusters spread
over the slice's datapath, along both SRAM channels and in the strip under the
SRAM column, and at the top over the whole band, denser in the center region
and none in the channels.

The rows ``spares-1-slice`` and ``spares-1-engine`` of ``runs/runs.csv`` hold
the placed figures.

Not run: the top's tree repair, routing and views, any run of the top on slice
views with spares, ``make views``, the slice's views, the whole sign-off of
either level, CI, ``scan-check``, ``reset-check``, ``flat-checks`` and
``power-ratio``. The power of the spare flops, which in the slice are clocked
ahead of the root gate and so at idle too, is not measured.
