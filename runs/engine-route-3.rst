Engine routed to GDS against the routed slice
=============================================

Run ``engine-route-3`` takes the top from the committed RTL at 8b21f0a, with the
clock-gated FIFO entries, image buffer and register file, through synthesis,
placement, the clock tree, routing, fill and GDS. It reads the routed slice's
hand-off views from ``build/slice/views/`` and merges the slice GDS and the SRAM
GDS into ``build/engine/final.gds``. The whole sign-off (``signoff run
signoff/engine.toml -j 8``, both modes) took 28 minutes. The flow itself takes
about three minutes from RTL to GDS on eight threads.

.. image:: engine-route-3.png
   :width: 480

Setup, hold, the router, the KLayout deck, LVS, antennas, the grid and the static
drop pass. Two layout classes fail by small margins, clock port skew in the
register-port domain and the capacitance on three slice outputs. The other
failures judge the bench, the gate-level simulation and the slice's run.

Clock tree
----------

``clk_core`` climbs the south channel through three buffers to a root at the die
center, which drives one buffer beside each slice clock pin and a delay branch
to the band. The branch is sized so that the center registers see the clock
when the slice's port registers do, at 2.28 ns behind the slice pin at the slow
corner (the view's latest register, 2.43 ns, less the slice's own spread). The
flow's figures, with both corners in one session:

=======  ==========  ================  ============  =============
Corner   Slice pins  Center registers  Band behind   Slice target
=======  ==========  ================  ============  =============
slow     0.99 ns     3.20 ns           2.21 ns       2.28 ns
fast     0.53 ns     1.45 ns           0.93 ns       0.93 ns
=======  ==========  ================  ============  =============

At sign-off the mean latency at the slow corner is 2.44 ns for the core's
registers, 1.72 ns for the acquisition domain and 4.37 ns for the register-port
domain. Of the register-port domain's 1.9 ns behind the core, 0.6 ns is the
divider's hang (``CTS_DIVIDER_LAG``) and most of the rest is the gated register
file, below.

Cause and fix
-------------

The first routed top, ``engine-route-1`` on the RTL at 43c5364, failed global
routing until the band regions were dropped after placement. The legalizer kept
every clock tree and repair cell out of the center region, so hundreds of them
landed in the channel mouths, and the router then found 990 nets to cross the
band's edge where it counts 382 tracks:

::

    [WARNING GRT-1285] 990 nets must cross the edge of the area from (0.0, 1252.8)
    to (2842.6, 1584.0) um, but at these settings the router counts 382 tracks across it

Once routed, that top missed setup by 1.57 ns on ``axi_rst_n``, which a
``clk_core`` register launched into a budget of 8.3 ns against ``clk_axi``, a
window of 0.03 ns that no tree can meet. The RTL change "Clear the port reset
register through a divider hold" launches it from the register-port domain,
and setup met from then on. The same top failed scan shift on the divider: hung
early to balance its domain, the divider and its phase register stood 1.66 ns
from the core mean (limit 1.2 ns), and the forwarded ``clk_axi`` beat the core
mean by 0.15 ns. The divider now hangs 0.6 ns later. Repair in placement had
also taken the buffers off 25 register-port inputs, which the tree step now gives
back and keeps.

The first layout on the RTL at cadf2c1 failed one shift hold by 44 ps,
``img_ready`` to ``u_image_reader/done``. The routed repair had read the shift
constraints before shift had scenes of its own, so its port budgets counted from
a functional register, 0.15 ns off sign-off's. They are read again in shift's
scenes now, and the next layout, ``engine-route-2``, passed every layout and
timing class at sign-off.

The RTL then gated 2,221 of the top's flops. The tree step takes every gate off
its net and hangs it where its registers meet the others, also in the
acquisition and register-port domains, and the scan stitch finds a flop's domain
through the gates. A first try moved the acquisition reset synchronizer's first
stage to the end of chain 16, which the crossings check failed, and the stitch
now moves only the divider's phase register.

==================================  ================  ================  ================
Figure                              engine-route-1    engine-route-2    engine-route-3
==================================  ================  ================  ================
RTL                                 43c5364           cadf2c1           8b21f0a
Sign-off run                        slack, clocks,    whole             whole
                                    electrical
Setup WNS, worst corner             -1.567 ns         +1.160 ns         +0.431 ns
Hold, worst mode and corner         -0.149 ns         +0.080 ns         +0.093 ns
Clock port skew over its limit      1 item            none              2 items
Electrical                          25 bare ports     pass              3 pins over
Global route                        0 edges short     0 edges short     1,685 edges short
Router and KLayout violations       0 (router)        0 and 0           0 and 0
Cells (area um2)                    not measured      27,090 (474,495)  25,650 (481,509)
==================================  ================  ================  ================

Sign-off by class
-----------------

===========================  ======  ====================================================
Class                        Result  Figures
===========================  ======  ====================================================
slack                        pass    setup +0.431 ns, hold +0.093 ns, 48 of 48 items
clocks                       FAIL    register-port skew 0.838 ns (slow) and 0.522 ns
                                     (typical) against 0.5 ns; core and acquisition
                                     pass; clock slew 57.9 ps
electrical                   FAIL    3 slice output pins at 307.6 fF against 300 fF
                                     (slow); slew, fanout and port buffers pass
routing, drc, lvs, antenna   pass    0 router violations, 0 KLayout markers, slices as
                                     black boxes
grid, ir, power              pass    0.37% static drop, 133 mW with the slices
placement, macros            pass    utilization 89.8% with the slices
equiv, rtl, structure,       pass    with scan_en and test_mode at 0
crossings
sdc, constrained,            pass
exceptions, corners,
parasitics
bench, coverage, faults,     pass
goals, size, design, lock
gatesim                      FAIL    24 of 24 runs, the same assertion in the
                                     synthesized and the final netlist
mutants                      OPEN    the mutated netlist does not build
levels                       FAIL    the slice's run failed and predates the RTL
record                       ERROR   no engine row in ``runs/signoff.csv``
===========================  ======  ====================================================

The failing lines of the report:

::

    FAIL  electrical   17 of 19 items passed, 96 s
            fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_slice2/xs_rsp_data[24]
                307.6 fF (at most 300), u_slice2/xs_rsp_data[38] 307 fF (at most 300)
            fail capacitance/shift/slow_1p08V_125C: 3 pins over; worst u_slice2/xs_rsp_data[24]
                307.6 fF (at most 300), u_slice2/xs_rsp_data[38] 307 fF (at most 300)
    FAIL  clocks       14 of 16 items passed, 163 s
            fail port_skew/func/slow_1p08V_125C/clk_axi_int: 0.8378 ns (at most 0.5),
                u_axi_regs/irq_status[1]$_SDFF_PP0_/CLK at 3.527, mean 4.365; 20 of 1084 port registers over
            fail port_skew/func/typ_1p20V_25C/clk_axi_int: 0.52153 ns (at most 0.5),
                u_reset_ctrl.axi_port_out_q$_DFF_PN0_/CLK at 2.159, mean 2.68; 8 of 1084 port registers over
    FAIL  gatesim      0 of 24 items passed, 286 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: mig_bank_mux.v:47:
                Assertion failed in mig_engine_tb.dut.u_u_slice2.g_bank[0].u_mux: 'assert' failed.
            fail final/test=workload: fails from ones: %Error: mig_bank_mux.v:47: Assertion failed in
                mig_engine_tb.dut.u_u_slice0.g_bank[3].u_mux: 'assert' failed.
            and 22 more of the same
    OPEN  mutants      0 of 1 items passed, 85 s
            error run: the bench does not build: %Error: .../mutants/mutated.v:11762:12: syntax error,
                unexpected INTEGER NUMBER
    FAIL  levels       0 of 1 items passed, 0 s
            fail mig_slice: build/signoff/slice/report.json says FAIL, but changed since: rtl/mig_engine.v,
                rtl/mig_acq_fifo.v, rtl/mig_image_reader.v, rtl/mig_axi_regs.v
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for engine: run once with --record, and commit it
    SIGNOFF FAIL engine (not signed off): 26 passed; failed: gatesim, clocks, electrical, levels, record;
        open: mutants; not applicable: frozen, rebuilt

Not from the layout: the gate-level runs fail alike on the synthesized and the
final netlist, 4 us after reset, inside a slice's bank multiplexer, which runs as
RTL under the top's netlist. The mutated netlist assigns to a constant
(``mutated.v:11762``), which Verilator refuses. ``levels`` reads the slice's run
of 06:01, which failed on coverage, mutants and gate-level simulation and was
made before the RTL gated the top's flops.

Proposed fixes
--------------

* Register-port skew: the register file's two gates hang on their multiplexer's
  net, the earliest point of the domain, and their 1,000 registers still see
  the clock 0.36 to 0.87 ns after the domain's ungated ones (``irq_status``,
  ``axi_port_out_q``). A delay branch ahead of the ungated part of the domain's
  tree, like the band's, would close it.
* Slice output capacitance: the three nets of ``u_slice2`` reach 307.6 fF at
  the slow corner against 300 fF, since sign-off takes 12% more wire capacitance
  than the flow. A repair margin of 10% on capacitance at the slice outputs, or a
  buffer beside each of those pins, would close it.
* The layout's global route leaves 1,685 edges without a free track, around the
  die center, against none before the gates came in. Detailed routing still ends
  clean. Judge the next change at global route.

Pending rows proposed
---------------------

None were added. These would cover what fails:

====================================  ==========================================================
Key                                   Reason
====================================  ==========================================================
``engine:clocks:port_skew/*``         the register file's gated tables see ``clk_axi_int`` up
                                      to 0.84 ns after its ungated registers; a delay branch
                                      ahead of the ungated part of the domain is to come
``engine:electrical:capacitance/*``   three outputs of ``u_slice2`` carry 307.6 fF of 300 fF
                                      at the slow corner, where sign-off takes 12% more wire
                                      capacitance than the flow's repair
``engine:gatesim``                    a slice's bank multiplexer asserts 4 us after reset with
                                      the synthesized netlist too, so not from the layout
``engine:levels``                     the slice's whole run fails on its own checks and must
                                      run again on the current RTL
``engine:record``                     figures to be recorded with ``--record`` once the layout
                                      settles
====================================  ==========================================================

Not checked
-----------

The kit's density rules were not run (``[decks] density`` is off), nor the
stricter antenna deck of the closing notes. Timing is by the slice's Liberty
views, not flat. The acquisition and register-port domains were balanced at the
slow corner only. ``runs/signoff.csv`` holds no figures of the engine, because
no run with ``--record`` was made.
