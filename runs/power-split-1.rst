Standard-cell power by kind
===========================

Run ``power-split-1`` splits each level's standard-cell power at full load and
at idle into the clock tree, the registers, the logic and the SRAMs, before and
after the slice's tree was rebuilt (``slice-tree-1``). Both columns come from
``make power-ratio``, which simulates the routed netlists with the testbench's
``workload`` and ``idle`` tests, puts the activity on every cell pin and times
power at the typical corner. The split is written by ``checks/power_summary.py``
from the kinds that ``checks/power_report.tcl`` sums.

* Before: the layouts of afcbb19 rebuilt in a clean clone, in
  ``build/power-split-1.0``.
* After: the layouts of release 1.1, ``slice-route-9`` and ``engine-route-10``
  (run ``power-ratio-5`` of ``signoff-clean-2``). The same figures came from the
  trial layouts ``build/slice-clk`` and ``build/engine-clk`` to the last digit.

The clock tree counts every cell, registers apart, that drives the timer's clock
network: the clock gates, buffers, inverters, delay buffers and the top's clock
multiplexers. Registers include the internal power of their clock pins. Repair
buffers are the buffers, inverters and delay cells off the clock network.

Full load
---------

=============================  ========  ========  ========  ========  ========  ========
mW, typical corner             top       one slice           total
-----------------------------  ------------------  ------------------  ------------------
                               before    after     before    after     before    after
=============================  ========  ========  ========  ========  ========  ========
Clock tree                     3.533     3.715     7.815     5.258     34.935    24.839
of which clock gates           0.045     0.046     0.054     0.048     0.262     0.239
Registers                      6.132     6.134     15.548    15.596    68.482    68.674
of which with an enable        not run   4.547     not run   8.906     not run   40.420
Combinational logic            1.251     1.413     5.896     5.806     24.750    24.534
of which repair buffers        1.137     1.292     2.807     2.761     12.336    12.300
Standard cells                 10.916    11.263    29.259    26.660    128.167   118.047
SRAMs, not in the total        0         0         8.554     8.554     34.112    34.112
Clock tree cells               1010      1035      858       675       4442      3735
=============================  ========  ========  ========  ========  ========  ========

Idle
----

=============================  ========  ========  ========  ========  ========  ========
mW, typical corner             top       one slice           total
-----------------------------  ------------------  ------------------  ------------------
                               before    after     before    after     before    after
=============================  ========  ========  ========  ========  ========  ========
Clock tree                     1.895     2.046     0.460     0.290     3.735     3.204
Registers                      2.231     2.233     0.438     0.438     3.983     3.985
of which with an enable        not run   1.888     not run   0.017     not run   1.958
Combinational logic            0.103     0.128     0.003     0.003     0.116     0.140
Standard cells                 4.229     4.407     0.901     0.730     7.833     7.329
Share of full load                                                     6.1%      6.2%
=============================  ========  ========  ========  ========  ========  ========

What the split shows
--------------------

The slice's tree lost most of its waste. In each slice the clock tree fell from
7.82 to 5.26 mW at full load and from 0.46 to 0.29 mW at idle, with 858 cells
before and 675 after, and the standard cells of the engine fell by 10.1 mW (8%).
The top's tree grew by 0.18 mW at full load, since it now carries four delay
buffers ahead of each slice and routes its trunks higher. Idle power fell by
0.5 mW, but full-load power fell more, so the idle share rose from 6.1% to 6.2%.

Repair buffers are half of the logic's power, but they are not oversized. Of
the 12.3 mW before, ``checks/power_buffers.tcl`` puts 6.9 mW on 15,900 cells that
setup repair named ``rebuffer``, nearly all of the smallest drives
(``sg13g2_buf_1``, ``sg13g2_buf_2`` and ``sg13g2_inv_1``) strung on long paths,
2.0 mW on synthesis's own inverters, which the split counts here, 0.9 mW on
capacitance buffers, 0.8 mW on the port buffers and 0.7 mW on slew buffers.
Hold buffers and delay cells draw 0.4 mW in all. Each is a small cell that
switches with its net, so no sizing recovers much. None was recovered in this
run.

Registers are the largest share. The 11,791 registers with an enable (58% of
the 20,286) draw 40.4 of the registers' 68.7 mW at full load, most of it in
their clock pins while their data holds: the transform's collected words (256
bits a slice), the bank write data (256), the load buffer's entries (384) and
the request and late data (256). Only the coarse gates of the RTL stop them
today. At idle those of the top draw 1.89 mW, a quarter of the engine's idle
power. Gating these enables in synthesis is the next step and was not taken in
this release, since it changes the netlist's clock structure, its scan and its
equivalence proof.

What went unchecked
-------------------

* The split uses the timer's view of the clock network, so a cell that drives
  both a clock and data counts as clock tree. None was seen.
* The registers with an enable were split out after the run of release 1.0, so
  the before column has no figure for them. Their power in the after column
  comes from ``checks/power_report.tcl`` as committed after the release's run,
  on the same netlists and activity (``REGISTERS`` lines).
* The repair buffers were counted by name prefix with
  ``checks/power_buffers.tcl``, which reads the same inputs as
  ``power_report.tcl``, on the layouts of afcbb19 with their workload activity.
  It was not run on the layouts of release 1.1.
