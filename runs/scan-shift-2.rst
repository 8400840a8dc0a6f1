Scan shift through every chain after the top's clock gates
==========================================================

Run ``scan-shift-2`` repeats the shift check of run ``scan-shift-1`` on layout
``engine-route-3``. The top is the routed ``6_final.v`` (md5 ``ec94ab66``), in
which 2,221 flops now sit behind clock gates and the stitch finds each flop's
domain through its gate. Each slice is the hand-off netlist
``build/slice/views/mig_slice.v``, unchanged. The bench
``tests/scan/scan_tb.sv`` ran as it is, with ``make scan-check``: 1,199 shift
cycles at 40 ns from an all-unknown state, a different pseudo-random stream
into each ``scan_in``.

All twenty chains pass, with the lengths of the earlier run, and the traced
lengths agree with the simulated ones. The gates pass the shift clock, so
no gated flop is missing from a chain. The simulator's log was written to
``build/simcheck/scan/sim.log``.

::

    scan_chains: 20 chains of mig_engine traced, 0 broken
    scan: pass chain 16: length 1064, 136 bits out as shifted in
    scan: pass chain 17: length 1105, 95 bits out as shifted in
    scan: pass chain 19: length 1135, 65 bits out as shifted in
    SCAN PASS: 20 chains
    scan_shift: simulation took 1 s, exit 0

==========================  ===========  ===========  ====================
Chains                      route-2      route-3      Flops
==========================  ===========  ===========  ====================
0, 2 (each slice copy)      990          990          slice chains 0 and 2
1, 3 (each slice copy)      991          991          slice chains 1 and 3
16 (acquisition clock)      1064         1064         top
17 (register clock)         1105         1105         top
18, 19 (core clock)         1134, 1135   1134, 1135   top
Verdict                     pass         pass
==========================  ===========  ===========  ====================

The top's four chains still hold 4,438 flops and the slice chains 3,962 in each
copy.

Unchecked
---------

The faults (``make scan-bad-input``) were not run again. Only shift is
simulated. Capture, the shift clock's timing and the scan path's hold are left
to the sign-off's shift mode and to the flat timing of run ``engine-flat-2``.
