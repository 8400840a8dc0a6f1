Scan shift and power-up reset on the 52% layouts
================================================

Run ``checks-8`` repeats the scan-shift check (``scan-shift-2``) and the
four-state reset check (``reset-sim-2``) on ``engine-route-8``: the routed top
``6_final.v`` (md5 ``37198925``) with the hand-off netlist of ``slice-route-7``,
and for the reset check also the RTL and the synthesized netlists. The benches
``tests/scan/scan_tb.sv`` and ``tests/reset/reset_tb.sv`` ran as they are, with
``make scan-check`` and ``make reset-check``; each simulation took about a
second.

Scan shift: all twenty chains pass, with the lengths of the earlier runs (990
and 991 flops in each slice chain, 1,064, 1,105, 1,134 and 1,135 in the top's
chains 16 to 19), and the traced lengths agree with the simulated ones. The new
clock delay buffers sit only on clock nets, so no chain changed.

::

    scan_chains: 20 chains of mig_engine traced, 0 broken
    SCAN PASS: 20 chains

Reset: every control output is known after release at all three levels, at the
times of ``reset-sim-2`` (``clk_axi`` and the register-port outputs from
56.2 ns, ``acq_ready`` from 43.7 ns).

::

    RESET PASS: 11 outputs known over 3000.0 ns after release
    reset_sim: pass rtl
    reset_sim: pass synth
    reset_sim: pass routed
