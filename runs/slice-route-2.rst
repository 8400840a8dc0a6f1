Slice routed to GDS with an early SRAM clock
============================================

Run ``slice-route-2`` takes the slice from the placement through the clock tree,
global and detailed routing, fill and GDS to its hand-off views, and signs it off
in full (``signoff run signoff/slice.toml``, both modes, 12 minutes on 8 cores).
Every layout and timing check passes. The four checks that fail judge the RTL,
the bench and the sign-off configuration, not the layout.

.. image:: slice-route-2.png

SRAM clock
----------

The SRAM's hold on ``A_DIN`` is 1.01 ns at the slow corner and 0.39 ns at the
fast corner for the slews of this layout. Each SRAM's clock gate is taken off the
tree while the tree is built and is then hung on the earliest upright net of the
root gate's tree within 250 um. The advance alone closes the hold at both
corners under 5% OCV, and no delay cell sits on an SRAM input.

=====  =============  =============
Bank   Advance, slow  Advance, fast
=====  =============  =============
W0     1.08 ns        0.44 ns
W1     1.07 ns        0.44 ns
A0     0.96 ns        0.40 ns
A1     0.96 ns        0.40 ns
=====  =============  =============

::

    slow  g_bank[1].u_bank.u_sram/A_DIN[61]   required 2.30  arrival 2.69  slack 0.39 (MET)
    fast  g_bank[1].u_bank.u_sram/A_DIN[61]   required 0.93  arrival 1.04  slack 0.11 (MET)

These were timed with one corner a session, on the view parasitics of that
corner. The read path gains the same advance, and the SRAM's negative setup on
its data and address pins covers the write path's loss.

Cause and fix of the routed misses
----------------------------------

The first routed slice, ``slice-route-1``, met setup by 0.80 ns and hold by
0.013 ns at sign-off. Two faults of that run were mended. The platform's SRAM
Liberty views give ``A_DOUT`` a capacitance limit of 6.4e-14 pF, so repair put a
buffer on all 256 read-data nets, which the RTL means to be plain wires. The
flow now reads the kit's own views, which give 0.064 pF.

With the clock port driven in the constraints, the next layout missed setup by
0.41 ns at the slow corner on the views' parasitics, and broke a slew limit. The
global routes of a few nets between the two bank channels had crossed the SRAM
column, while their detailed routes went round its Metal5 and TopMetal1 straps:

::

    net _02527_ (_24107_/Y to _24108_/B1), 523 um apart, routed 1168.66 um
    _24107_/Y (sg13g2_o21ai_1) drives 0.20 pF at a slew of 2.96 ns
    g_bank[2].u_bank.wdata_q[8]$_DFFE_PP_/D  -0.41 slack (VIOLATED)

A repair on extracted wires now ends the detailed route, with 0.4 ns of setup in
hand, because sign-off's slow corner takes 12% more wire capacitance than the
flow's extraction. It took that layout to +0.22 ns on the view parasitics, and to
+0.294 ns at sign-off in this run.

===========================  ================  ================  ================  ================
Figure                       Placement         Clock tree        Global route      Sign-off
===========================  ================  ================  ================  ================
Setup WNS, slow              +0.68 ns          +0.85 ns          +0.73 ns          +0.294 ns
TNS                          0.00              0.00              0.00              0.00
Worst hold                   -0.64 ns (ideal)  +0.10 ns          +0.10 ns          +0.041 ns
Overflow                     none              none              0 edges short,    0 router faults
                                                                 555 over reserve
Cells (area um2)             29,333 (480,727)  30,278 (491,918)  30,751 (495,462)  30,881 (496,601)
Utilization, free core       45.8%             46.9%             47.2%             47.3%
===========================  ================  ================  ================  ================

The flow's figures before sign-off are its own, on estimated wires and both
corners in one session. At sign-off the worst setup path is the accumulate
write-back, 51 cells of which 31 are logic, and the worst hold is a scan path in
shift mode:

::

    setup/func/slow_1p08V_125C  0.29404 ns, g_bank[2].u_bank.rdata_q[32]$_DFF_P_/Q to g_bank[0].u_bank.wdata_q[34]$_DFFE_PP_/D
    hold/func/fast_1p32V_m40C   0.096761 ns, xm_rsp_data_q[47]$_DFF_P_/Q to u_turn.read_step[3]$_DFFE_PN0P_/SCD
    hold/shift/fast_1p32V_m40C  0.040762 ns, xs_req_data[4] to xs_req_data_q[4]$_DFF_P_/D

Sign-off by class
-----------------

=================  ======  ===================================================
Class              Result  Figures
=================  ======  ===================================================
slack              pass    setup 0.294 ns, hold 0.041 ns, 42 of 42 items
clocks             pass    latency 2.28 ns (slow), port skew 0.134 ns,
                           clock slew 53.8 ps
electrical         pass    worst slew 0.361 of 0.38 ns (fast, ``A_DIN[41]``),
                           worst load 273 of 300 fF
routing            pass    0 router violations, 0 opens, 0 shorts
drc                pass    862 KLayout rules, 0 markers; density not checked
lvs                pass    79,107 instances, 31,366 nets, 316 ports
antenna, grid      pass
ir, power          pass    0.036% drop, 30.5 mW
equiv, rtl         pass    with scan_en and test_mode at 0; 258 compare points
                           rest on random cycles
placement, macros  pass    utilization 66.5% with the SRAMs
sdc, constrained,  pass
exceptions
mutants            ERROR   the mutated netlist does not build
structure          FAIL    unread inputs
coverage           FAIL    lines 88.5%
gatesim            FAIL    assertion in the engine bench
record             N/A     figures written to ``runs/signoff.csv``
=================  ======  ===================================================

The failing lines of the report:

::

    ERROR mutants      0 of 1 items passed, 6 s
            error run: the bench does not build: %Error: .../mutants/mutated.v:2838:12: syntax error, unexpected INTEGER NUMBER
    FAIL  structure    5 of 6 items passed, 22 s
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": test_mode, xm_rsp_valid
    FAIL  coverage     2 of 3 items passed, 118 s
            fail lines: 88.488 % (at least 90), 907 of 1025 covered; not rtl/mig_butterfly.v:84, rtl/mig_butterfly.v:85, rtl/mig_butterfly.v:86, rtl/mig_butterfly.v:87 and 114 more
    FAIL  gatesim      0 of 2 items passed, 236 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: mig_axi_regs.v:211: Assertion failed in mig_engine_tb.dut.u_axi_regs: 'assert' failed.
            fail final/test=workload: fails from seed1, seed2, seed3, ones: %Error: mig_axi_regs.v:211: Assertion failed in mig_engine_tb.dut.u_axi_regs: 'assert' failed.

The mutated line is ``assign { 1'h1, _1116_[0] } = _2230_;``, a constant on the
left of an assignment, which Verilator refuses. The gate-level failure is the
same for the synthesized and the final netlist, so it does not come from the
layout. The work tree held uncommitted changes of ``mig_engine.v``,
``mig_reset_ctrl.v`` and ``mig_sequencer.v`` when the run read it.

Bank request registers
----------------------

The placement keeps the read-data registers beside their SRAMs, but not the
request registers of the accumulator banks. Their address and write-data
registers stand in and around the working banks' channel, 460 to 580 um south of
their SRAMs' pins, and drive them across the SRAM column:

=====  ========================  ========================  ========================
Bank   ``addr_q``, y (um)        ``wdata_q``, median y     ``rdata_q``, y (um)
=====  ========================  ========================  ========================
W0     363 to 503                469                       484 to 529
W1     340 to 438                438                       401 to 442
A0     416 to 457                469                       983 to 994
A1     408 to 507                469                       930 to 941
=====  ========================  ========================  ========================

The channels lie between 411.8 and 511.8 um (W0 and W1) and between 914.2 and
1014.5 um (A0 and A1). Timing and the limits are met, and the long wires help the
SRAM hold, but ``A_DIN[41]`` of A1 reaches 95% of its slew limit at the fast
corner, and the specification places every bank's request register beside its
SRAM. A placement region for each bank's request and read-data registers in its
channel would restore that; the SRAM hold would then rest on the advance and on
delay cells in the channel.

Pending rows proposed
---------------------

None were added. These would cover what fails:

=================================  ==========================================================
Key                                Reason
=================================  ==========================================================
``slice:mutants``                  tool: the mutated netlist assigns to a constant bit
                                   (mutated.v:2838), which Verilator does not build
``slice:structure:unread_input``   ``test_mode`` and ``xm_rsp_valid`` reach no logic of the
                                   slice; better listed under ``[[allow]]`` with that reason
``slice:coverage:lines``           88.5% of 90%; the butterfly's lines 84 to 87 and 114
                                   more are not reached by the bench
``slice:gatesim``                  the engine bench's register-port assertion fails at
                                   4000 ns in gate-level runs of the synthesized netlist too
=================================  ==========================================================

Not checked
-----------

The kit's density rules were not run (``[decks] density`` is off). The stricter
antenna deck of the closing notes was not run on the slice's GDS. The slice's
LEF has no antenna values for its pins, so the engine must protect the nets that
reach them. The views were written and their slack read back, but no top-level
run has used them yet.
