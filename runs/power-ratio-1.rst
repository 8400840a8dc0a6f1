Idle against full-load power
============================

Run ``power-ratio-1`` compares the standard-cell power of the engine while it
is enabled with nothing to do against its power while it takes a frame. Both
figures come from the routed top (``6_final.v`` and ``6_final.spef``, md5 of the
netlist ``253cae82``, and again on the next route, ``23b8b4bd``, with the bench
as revised since) and the slice's hand-off netlist and typical SPEF, one
extraction for each of the four copies. The top is routed, so neither figure is
an estimate. You run it with ``make power-ratio`` and the fault with
``make power-bad-input``.

The activity is simulated at gate level with the team's bench. The full-load
window is the ``workload`` run from ``load_start_ns`` to ``load_end_ns``, three
steady angle periods of ``frame4``, and the idle window is the ``idle`` run from
``idle_start_ns`` to ``idle_end_ns``, 2,400 core cycles. Each test runs once in
full, where the bench must pass and print its window, and once more with SAIF
recorded over the window alone. Power is reported at the typical corner
(``typ_1p20V_25C``) by ``report_power`` after ``read_saif``. The four SRAMs of
each slice are left out.

Two steps sit between the simulator and ``read_saif``. The simulator writes the
activity of nets, and ``read_saif`` takes that of pins, so every cell pin is
given the activity of its net from the netlists. ``read_saif`` also refuses the
``/`` in the top's flattened names (``u_acq_fifo/entries[0][0]``), so the top's
netlist and SPEF are copied with ``/`` replaced by ``__`` before the simulation,
after a check that no two names merge. Of 531,347 pins, 525,939 (99.0%) are
annotated. The rest are SRAM pins.

::

    power_ratio: workload: bench passed, window load_start_ns 55316 ns to load_end_ns 593341 ns
    power_ratio: workload: 99.0% of pins annotated (525939 of 531347)
    power_ratio: idle: bench passed, window idle_start_ns 5363 ns to idle_end_ns 25365 ns
    power_ratio: idle is led by top sequential 12.727 mW (62%), top combinational 5.051 mW (24%)
    power_ratio: FAIL, idle is 15.9% of full load, above 15%

=======================  =================  ============
Standard cells (mW)      Full load          Idle
=======================  =================  ============
Top, flops               16.041             12.727
Top, other cells         7.655              5.052
Each slice, flops        15.63 to 15.72     0.438
Each slice, other cells  10.80 to 10.92     0.287
Internal                 86.788             16.147
Switching                42.985             4.501
Leakage                  0.030              0.029
Total                    129.803            20.678
=======================  =================  ============

Idle is 15.9% of full load, above the 15% target, and the check fails. The
second route gives 129.803 mW and 20.677 mW, the same ratio. The check takes
7 minutes alone on 4 threads, most of it in the two window runs with activity.

Idle power is the top's. The slices' root clock gates close while no frame
runs, so each slice draws 0.73 mW. The top's 4,438 flops have no clock gate,
and their clock pins alone take 12.7 mW, 62% of idle power, or 2.9 uW a flop on
average. The top's clock tree takes most of the other 5.05 mW (``report_power``
puts 6.10 mW of the whole design in its clock group while idle). The target
needs about 1.4 mW less idle power, since full load falls by the same amount.

============================  =====
Unit                          Flops
============================  =====
Image reader                  1,163
Register file                 1,104
Acquisition FIFO              1,078
Crossbar                      753
Distributor                   159
Sequencer                     131
============================  =====

The FIFO's 1,040 entry flops are written only when a beat is taken, and the
image reader's buffer only during a read-out, so a clock gate on either would
save about 3 mW at the average rate and meet the target.

Faults
------

The check must refuse an idle window that is not idle. With the idle figure
taken from the workload's load window, both windows give the same power, the
ratio is 1.0 and the check fails (``FIGURE power_idle_ratio 1.0000``, exit 1).
This run takes about twice as long as the check, because it simulates the
workload twice.

Unchecked
---------

The top's SPEF names 1,945 antenna diodes (``antenna_slice_*``) that the routed
netlist leaves out, so their pin capacitance, about 0.1 fF each, is not counted.
Glitches are not counted, since the netlists run without delays. The SRAMs'
own power is not part of the figure.
