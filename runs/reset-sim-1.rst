Power-up reset in four states
=============================

Run ``reset-sim-1`` starts ``mig_engine`` from an all-unknown state in the
simulator, asserts ``rst_core_n``, ``rst_acq_n`` and ``rst_axi_n`` together for
400 ns with both clocks running, releases them and watches the control outputs
for 3 us. The bench ``tests/reset/reset_tb.sv`` drives only the ports and
samples every output four times a core cycle. It ran on the RTL, on the
synthesized top with the synthesized slice, and on the routed top
(``6_final.v``, md5 ``253cae82``, and again on the next route, ``23b8b4bd``)
with the slice's hand-off netlist. Both routes give the same times. You run it
with ``make reset-check`` and the faults with ``make reset-bad-input``.

Every output but one is known before the resets are released, and the
sequencer state is known from 147.9 ns. ``axi_irq`` is unknown through the whole
power-up reset and for 22.8 ns after release, until the first ``clk_axi_int``
rise. The register file clears synchronously on ``clk_axi_int``, and the divider
is held low while both resets are asserted, so the flop that drives
``axi_irq`` sees no clock edge until the divider runs again. In silicon the pin
can sit high through power-up and for about three core cycles after it. The
check fails on this at all three levels.

::

    reset: pass clk_axi      known from 56.241 ns
    reset: pass axi_bvalid   known from 56.241 ns
    reset: FAIL axi_irq      unknown in 5 of 720 samples after release, known from 422.849 ns
    reset: pass sequencer   known from 147.893 ns
    reset: note axi_rst_n rose 270.887 ns after release
    RESET FAIL: 1 signals unknown after release

=============  ==========  ===========  ===========
Output         RTL (ns)    synth (ns)   routed (ns)
=============  ==========  ===========  ===========
acq_ready      43.7        43.7         43.7
img_valid      6.2         22.9         22.9
img_last       6.2         22.9         22.9
clk_axi        56.2        56.2         56.2
axi_rst_n      56.2        56.2         56.2
AXI readies    56.2        56.2         56.2
axi_bvalid     56.2        56.2         56.2
axi_rvalid     56.2        56.2         56.2
axi_irq        422.8       422.8        422.8
=============  ==========  ===========  ===========

The times are when each output became known and stayed so, with the resets
released at 400 ns. ``axi_rst_n`` rose 270.9 ns after release at every level.

A clear of ``axi_irq`` (and of ``IRQ_STATUS``) while the divider is held, or a
gate of the pin with the port reset, would remove the finding. The RTL was not
changed here.

Faults
------

Both faults make ``clk_axi`` and every AXI output stay unknown for the whole
run, and the check fails on them where the RTL as it is keeps ``clk_axi`` known.

==============================================  ==============================  ====
Input                                           Outputs unknown at the end      Exit
==============================================  ==============================  ====
RTL as it is                                    none (``axi_irq`` late)         1
``rst_axi_n`` high during power-up (define)     ``clk_axi``, ``axi_rst_n``, 6   1
                                                AXI outputs
RTL copy, ``divider_rst_n`` tied to 1           the same eight                  1
==============================================  ==============================  ====

Unchecked
---------

The sequencer state is read only in the RTL, since the netlists rename it. The
run covers one clock phase (``clk_acq`` 3.1 ns after ``clk_core``) and one reset
length.
