Idle against full-load power after the top's clock gates
========================================================

Run ``power-ratio-2`` repeats the idle to full-load comparison of run
``power-ratio-1`` on layout ``engine-route-3``, the top from the RTL at 8b21f0a
with clock gates on the acquisition FIFO entries, the image reader's buffer and
the register file tables. The top is the routed ``6_final.v`` (md5 ``ec94ab66``)
with its ``6_final.spef``, and each slice is the hand-off netlist with its
typical SPEF in ``build/slice/views/``, unchanged since the earlier run. The
check and the bench ran as they are, with ``make power-ratio`` on 4 threads, and
took about 4.5 minutes.

Both bench runs passed on the netlists, with the same windows as before. Of
522,358 pins, 516,950 (99.0%) are annotated, and the rest are SRAM pins.

::

    power_ratio: workload: bench passed, window load_start_ns 55316 ns to load_end_ns 593341 ns
    power_ratio: idle: bench passed, window idle_start_ns 5363 ns to idle_end_ns 25365 ns
    power_ratio: idle: 99.0% of pins annotated (516950 of 522358)
    power_ratio: idle power is led by top combinational 2.467 mW (32%), top sequential 2.236 mW (29%), u_slice3 sequential 0.438 mW (6%)
    FIGURE power_idle_ratio 0.0651
    power_ratio: pass, idle is 6.5% of full load, at most 15%

Result
------

Idle power is 6.5% of full load, against the 15% limit, and the check passes.

=======================  ==============  ==============  ==============  ==============
Standard cells (mW)      Full load,      Full load,      Idle,           Idle,
                         route-2         route-3         route-2         route-3
=======================  ==============  ==============  ==============  ==============
Top, flops               16.041          6.130           12.727          2.236
Top, clock gates         not split       0.043           not split       0.040
Top, other cells         7.655           5.089           5.052           2.467
Each slice, flops        15.63 to 15.72  15.63 to 15.72  0.438           0.438
Each slice, other cells  10.80 to 10.92  10.81 to 10.95  0.287           0.287
Internal                 86.788          76.721          16.147          5.417
Switching                42.985          40.693          4.501           2.195
Leakage                  0.030           0.031           0.029           0.029
Total                    129.803         117.444         20.678          7.642
Idle against full load                                   15.9%           6.5%
=======================  ==============  ==============  ==============  ==============

The gates take 10.5 mW off the top's idle flops and 2.6 mW off its other cells.
Full load falls by 12.4 mW as well, because the gated banks are written only
part of the time even under load. The
slices are unchanged to within 0.1 mW. The margin is now 8.5 points.

Unchecked
---------

The check was not run against its fault (``make power-bad-input``) on this
layout. The netlists run without delays, so glitches, including any on the
gated clocks, are not counted. The SRAMs' own power is left out, as before. The
sign-off's gate-level simulation of the same netlist fails its workload runs
from a random start (run ``engine-route-3``), while this bench passes with
seed 1 from its own start. The difference between the two starts was not
examined here.
