Metal-only ECO 2 on the release 1.4 top (eco2-route-1)
======================================================

ECO 2 widens ``STATUS.ANGLES_TAKEN`` to five bits and sets ``ID`` to
0x4D494703 on the routed release 1.4 top (commit 95e4594), in Metal1 to Metal4
and Via1 to Via3 alone. This record gives the working builds that shaped the
stages, the spares and nets that the change uses, and its figures against
release 1.4. The figures in the last table are those of the clean run
``signoff-clean-8``; the working builds ran in a clone whose release 1.4
databases were copied from ``signoff-clean-7``.

Logic and spares
----------------

The four low bits stay as synthesis made them. A simulation of the release
netlist against each needed function (random states of every register and
port, biased to the two read addresses) found the nets to tap: ``step`` and
``~step`` (an angle event without a clear or frame event), ``hold``, the
inverted ``q0 & q1 & q2``, bit 3 after its hold delay cell, the word 2 and word
5 decodes and the read strobe. Ten spares build bit 4, its gate enable and the
two read bits (specification, Metal-only ECO 2):

=========================  ====================  ========  ==========================================
Spare                      Use                   Distance  Joins
=========================  ====================  ========  ==========================================
``spare_c01_sdfrbpq_1_1``  bit 4                 293.2     ``clk_axi_int`` gate tree, scan chain 17
``spare_c00_inv_1_0``      ``q0 & q1 & q2``      132.2     ``u_axi_regs/_02162_``
``spare_c39_nand2_1_0``    ``~full``             47.9      bit 3 (``u_axi_regs/net10554``)
``spare_c24_a22oi_1_0``    gate enable           65.7      ``step``, ``~full``, ``hold`` twice
``spare_c24_nor2_1_0``     bit 4's next value    108.1     ``~step``, bit 4
``spare_c13_nand2_1_0``    STATUS read           119.4     word 2 (``_00218_``), strobe (``net8692``)
``spare_c13_mux2_1_0``     ``axi_rdata[28]``     94.4      its old ``D`` net, bit 4
``spare_c01_nand2_1_0``    ID read               84.4      word 5 (``_00256_``), strobe (``net8693``)
``spare_c32_mux2_1_0``     ``axi_rdata[0]``      68.4      its old ``D`` net, a tie-high net
``spare_c00_slgcp_1_0``    bit 4's clock gate    in place  ``GATE`` on the enable, ``SCE`` on ``scan_en``
=========================  ====================  ========  ==========================================

Distance is in um from the spare's origin to the mean of the cells that it
joins (``build/eco2/layout/spares.tsv``). Two spares were passed over:
``spare_c00_sdfrbpq_1_1``, whose ``RESET_B`` lies under the reset net's Metal2
(the plan's exception), and ``spare_c24_inv_1_0``, whose output pin the held
wire of other nets shuts in (DRT-0073 on the first try of every build; the make
rule then patches again without it). Bit 4's ``RESET_B`` and the ID
multiplexer's ``A0`` take tie-high nets of the register file
(``phase[10][2]``'s and ``axi_rdata[2]``'s cells), and the old enable flop
``spare_c00_sdfrbpq_1_1`` is free again with its ``Q`` open. The spare check
lists the ten above as used, and ``spare_c00_sdfrbpq_1_1`` as free again with
an output opened.

Every input moved off a tie net: the flop's ``D``, ``SCD`` and ``SCE``, the
gate's ``SCE``, and the data and select inputs of the eight gates. The
tie nets of clusters c00, c01, c13, c24, c32 and c39 were routed again; the
largest fanout of any tie cell is 8. The flop joins chain 17 between
``u_axi_regs/stolt[8][10]`` and ``u_axi_regs/stolt[8][12]``, which adds no
wire in the patch's measure, and the chain is 1,114 flops long (1,113).

Benches
-------

The patched copies of the locked bench and of the review bench
(``eco/tb.patch``, ``eco/review_tb.patch``) change these locked expectations,
by line of release 1.4:

=========================================  ===========================================  ==========================================
Line                                       Release 1.4                                  ECO 2
=========================================  ===========================================  ==========================================
``tb/mig_engine_tb.sv:35``                 ``ID_VALUE 32'h4D49_4702``                   ``32'h4D49_4703``, for every ID check
``tb/mig_engine_tb.sv:44``                 ``MASK_ANGLES 32'h0F00_0000``                ``32'h1F00_0000``, every count check
``tb/mig_engine_tb.sv:882``                ``{4'h0, 4'(count % 16), 24'h0}``            ``{3'h0, 5'(count % 32), 24'h0}``
``tb/mig_engine_tb.sv:970-971``            ``value[27:24]``, ``4'(angle + 1)``          ``value[28:24]``, ``5'(angle + 1)``
``tb/mig_engine_tb.sv:1078-1080``          ``value[27:24]``                             ``value[28:24]``
``tb/mig_engine_tb.sv:1097, 1099``         ``value[27:24]``, ``4'(count)``              ``value[28:24]``, ``5'(count)``
review bench, line 17                      ``ID`` 0x4D494702                            0x4D494703
review bench, lines 256, 267, 679          ``[27:24]``                                  ``[28:24]``
=========================================  ===========================================  ==========================================

The new tests extend existing runs, so the bench list is unchanged:
``frame16`` reads ``STATUS`` on the 16th event's edge (15, then 16) and reads 16
while the next frame's first beat waits, ``back_to_back`` ends with a frame of 15
angles, ``core_reset`` resets each domain alone at a count of 16 and reads
``STATUS`` in the first ``clk_axi`` cycle after each reset, ``registers`` reads
``STATUS[31:29]`` as 0, and the review bench's ``clear_window`` sends the rest of
each lost angle and sees the count stay. The single-angle frame is read through
the existing done checks. No port sequence takes the count past 16, so the
modulo-32 case has no test (interface, Angle events); a mutant that changes only
that wrap would survive. On the release 1.4 RTL the patched benches fail
``registers``, ``axi_reset``, ``core_reset``, ``reset_min`` and ``frame16`` and all
three review runs. Seven new planted faults (``eco/faults/``) are each caught, and
the eight release faults, moved to the patched copy, still are. The twelve runs
of the locked bench take about 75 s together, over the 40 s aim that release
1.4 already missed (46 s).

Route with held layers
----------------------

The first route destroyed the wire of every touched net and routed it again.
Seven of the nets that the change taps (``hold``, ``~step``, word 2, word 5,
the strobe, bit 3 and the register-port reset) have trunks on Metal5, so their
Metal5 shapes were lost. With ``set_net_routing -layers Metal2-Metal4`` the
router again drew them anew, and with a top layer of Metal4 it does so by
design. Nets that keep their wire were therefore split from the rest:

* Where another copy of a signal has no held-layer wire, the patch takes it
  (bit 3 after its delay cell, word 5's second copy, strobe copies).
* The remaining three (``hold``, ``~step``, word 2) keep their wire. The first
  pass routes only their branches, every other net held as fixed special wire,
  inside blockages of Via4 and Metal5 that leave 1 um around the nets' own
  Via4s and Metal5 wires. Without the blockages the branches reached Metal5
  (five new Metal5 shapes on word 2, three on bit 3 in an early build).
* The register-port reset lost bit 4's ``RESET_B``. The trim removes the via
  onto that pin and the three wires and vias that then led nowhere, all below
  Metal4; the reset net is held through both passes.
* The second pass routes the new and the other touched nets with Metal4 as the
  top layer.

The blockages overlap other nets' fixed wire, which the router counts as
violations (17,403 in the first pass); ``detailed_route -check_only`` after
removing them found 0 in both passes, and ``check_wiring`` found no open, dead
end or loop in the spliced database. ``tools/logs/eco2-route-1.txt`` has the
lines. A pass of the router takes 3 to 12 s, and the whole ECO with its two tries,
the final report, the GDS and the views took 52 s in ``signoff-clean-8``.

Sign-off counted ``nets_rerouted`` 40. They are the 39 nets that the patch
touched (``build/eco2/layout/nets.tsv``) and the old enable net of the gate,
which the change removed. Of the 39, nine are new, 26 were routed again (13
tie nets, the two old ``D`` nets, the scan link, six copies of tapped signals,
two ``scan_en`` nets and two tie-high nets), three kept their wire and gained
a branch (``hold``, ``~step`` and word 2), and the register-port reset lost a
pin.

Findings of the working builds
------------------------------

**A spare tie-high cell counts as an added cell.** The first full sign-off of the
ECO (``eco2-full1``) passed every check but ``goals``: ``cells_added`` 1. The
spare tie-high cells drive nothing in release 1.4, so the netlist holds each as
a cell with no connection, and the one that took bit 4's ``RESET_B`` counted as
added. The clear now takes the nearest design tie-high net with room, and the
figure is 0.

**The new wire slowed the clock trees by coupling.** Routed without regard to
clock wire, the ECO moved the mean of the ``clk_core`` port registers by 1.7 ps
(port skew 0.0850 ns against 0.0833), through the coupling of new Metal2 to
Metal4 wire beside the ``clk_domain_delay`` and ``clk_root`` nets that pass the
register file (their capacitance rose by 0.7 to 1.1 fF). Blockages 0.5 um
around held clock wire in the second pass took the figures back to within
0.2 ps of release 1.4; 1.0 um gave the same within 0.03 ps, so 0.5 um was
kept. The remaining 0.1 ps stands in ``signoff/pending``.

**The STATUS multiplexer sat by the flop.** With the bit 4 flop counted among
the multiplexer's pins, the patch took the multiplexer in cluster c39, 150 um
from ``axi_rdata[28]``, and the top's setup fell to +0.243 ns on
``axi_araddr[6]`` to ``axi_rdata[28]``. Counting each joined net by its cell
nearest the register fed took c13's multiplexer, and setup is +0.382 ns as in
release 1.4.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (``signoff-clean-7``)
     - ECO 2 (``signoff-clean-8``)
     - Target
   * - New function
     - none
     - 12 bench runs at RTL and on both netlists (gatesim 24 of 24), review bench on both netlists
     - every new test passes on RTL and both netlists
   * - Cells added, moved, resized, removed
     - n/a
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Frozen base layers, ports, pins, pin order, outline, clock tree
     - n/a
     - kept, no ``except``
     - kept
   * - Changed masks (``make eco2-mask-list``)
     - n/a
     - Metal1 to Metal4, Via1 to Via3
     - only these
   * - Nets rerouted
     - n/a
     - 40
     - reported
   * - Top setup, func, slow
     - +0.382 ns
     - +0.382 ns
     - +0.25 ns
   * - Top hold, func and shift, fast
     - +0.096 ns
     - +0.096 ns
     - +0.05 ns
   * - Changed pins (``make eco2-paths``)
     - n/a
     - setup +0.701 ns (gate enable), hold +0.150 ns (scan link into bit 4), +0.309 ns (link out), +0.635 ns (bit 4's data)
     - +0.25 setup, +0.05 hold
   * - Flat setup and hold, every mode
     - +0.321, +0.064 ns
     - +0.321, +0.064 ns
     - +0.20, +0.05 ns
   * - Port skew, slow: clk_core, clk_acq, clk_axi_int, shift
     - 0.0833, 0.0576, 0.1048, 0.6884 ns
     - 0.0834, 0.0576, 0.1050, 0.6885 ns (pending)
     - no worse than release 1.4
   * - Remote read
     - 9 cycles
     - 9 cycles, every hop met
     - 9 cycles
   * - Full-load power, idle ratio
     - 90.96 mW, 6.5%
     - 90.98 mW, 6.5%
     - 91 mW, 15%
   * - DRC, LVS, antennas
     - 0, match, 0
     - 0, match, 0; 0 on the stricter antenna deck
     - 0, match, 0
   * - Scan
     - 20 chains, 990 to 1,137
     - 20 chains pass, chain 17 1,114
     - chain 17 one longer
   * - Mutants
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20, the same survivors
     - 26 of 30, 14 of 20
   * - Sign-off
     - PASS slice, engine
     - PASS slice, engine, engine_eco2; release bars pass
     - PASS slice, engine, engine_eco2

Not rerun
---------

The slice was not touched and its layout is release 1.4's. The ECO's working
builds ran only the partial sign-off items named above; the full sign-off and
the project's own checks of the ECO ran in ``signoff-clean-8``.
