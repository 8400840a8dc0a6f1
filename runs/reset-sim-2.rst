Power-up reset with axi_irq held in reset
=========================================

Run ``reset-sim-2`` repeats the power-up reset check of run ``reset-sim-1`` on
the RTL at 8b21f0a, which holds ``axi_irq`` low while the register port is in
reset. The bench ``tests/reset/reset_tb.sv`` is unchanged: it starts
``mig_engine`` from an all-unknown state, asserts the three resets for 400 ns,
releases them and samples every control output twice a core cycle for 3 us.
It ran with ``make reset-check`` on the RTL, on the synthesized top
(``build/engine/synth/mig_engine.v``) with the synthesized slice, and on the
routed top of ``engine-route-3`` (``6_final.v``, md5 ``ec94ab66``) with the
slice's hand-off netlist. Each level simulated in about a second.

Every output is known after release at all three levels, and the check passes.
``axi_irq`` is now known from 56.2 ns, together with ``clk_axi`` and the other
register-port outputs, where it was unknown until 422.8 ns before.

::

    reset_sim: routed design from .../engine/base/6_final.v, defines NETLIST
    reset: pass clk_axi      known from 56.241 ns
    reset: pass axi_irq      known from 56.241 ns
    reset: note axi_rst_n rose 270.887 ns after release
    RESET PASS: 11 outputs known over 3000.0 ns after release
    reset_sim: pass routed

=============  ===========  ===========  ===========  ===========
Output         reset-sim-1  RTL (ns)     synth (ns)   routed (ns)
               routed (ns)
=============  ===========  ===========  ===========  ===========
acq_ready      43.7         43.7         43.7         43.7
img_valid      22.9         6.2          22.9         22.9
img_last       22.9         6.2          22.9         22.9
clk_axi        56.2         56.2         56.2         56.2
axi_rst_n      56.2         56.2         56.2         56.2
AXI readies    56.2         56.2         56.2         56.2
axi_bvalid     56.2         56.2         56.2         56.2
axi_rvalid     56.2         56.2         56.2         56.2
axi_irq        422.8        56.2         56.2         56.2
Verdict        FAIL         pass         pass         pass
=============  ===========  ===========  ===========  ===========

The times are when each output became known and stayed so, with the resets
released at 400 ns. The sequencer state is known from 147.9 ns in the RTL, and
``axi_rst_n`` still rises 270.9 ns after release at every level.

Unchecked
---------

The faults (``make reset-bad-input``) were not run again. The sequencer state
is read only in the RTL, and the run covers one clock phase and one reset
length, as before. The simulator warns that two format strings of the bench's
failure messages (``reset_tb.sv`` lines 162 and 167) fall outside what it
supports. Neither message is printed when the check passes, but a failing run
may print them incompletely.
