Idle against full-load power on the 52% layouts
===============================================

Run ``power-ratio-3`` repeats ``make power-ratio`` (4 threads) on
``engine-route-8``: the routed top ``6_final.v`` with its ``6_final.spef``, and
each slice as the hand-off netlist of ``slice-route-7`` with its typical SPEF.
Both bench runs passed on the netlists, with the windows of the earlier runs,
and 99.0% of the pins were annotated (516,821 of 522,229; the rest are SRAM
pins).

::

    power_ratio: idle power is led by top combinational 3.214 mW (38%), top sequential 2.232 mW (27%), u_slice3 sequential 0.438 mW (5%)
    FIGURE power_full_mw 121.373
    FIGURE power_idle_mw 8.395
    FIGURE power_idle_ratio 0.0692
    power_ratio: pass, idle is 6.9% of full load, at most 15%

=======================  ==============  ==============  ==============  ==============
Standard cells (mW)      Full load,      Full load,      Idle,           Idle,
                         route-3         route-8         route-3         route-8
=======================  ==============  ==============  ==============  ==============
Top, flops               6.130           6.148           2.236           2.232
Top, clock gates         0.043           0.045           0.040           0.040
Top, other cells         5.089           6.021           2.467           3.214
Each slice, flops        15.63 to 15.72  15.90 to 15.99  0.438           0.438
Each slice, other cells  10.81 to 10.95  11.22 to 11.35  0.287           0.288
Total                    117.4           121.4           7.6             8.4
=======================  ==============  ==============  ==============  ==============

Idle power rose by 0.75 mW in the top's other cells, among them the 264
clock delay buffers of the new tree (254 that balance the gated branches and 10
ahead of the divider); they toggle with the free-running clock whether the gates
are open or not. The ratio stays under half
of the 15% limit.
