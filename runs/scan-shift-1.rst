Scan shift through every chain
==============================

Run ``scan-shift-1`` shifts a pattern through all twenty scan chains of the
routed engine in the simulator. The top is the routed netlist ``6_final.v``
(md5 ``253cae82``, and again on the next route, ``23b8b4bd``, with the same
lengths) and each slice is the hand-off netlist
``build/slice/views/mig_slice.v``, so the sixteen slice chains run through the
four copies. The bench ``tests/scan/scan_tb.sv`` holds ``test_mode`` and
``scan_en`` high and the resets released, and clocks ``clk_core`` at 40 ns. It
drives a different pseudo-random bit stream into each ``scan_in`` from an
all-unknown state. You run it with ``make scan-check`` and the faults with
``make scan-bad-input``.

A chain's length is measured as the cycle of its first known bit out, and every
later bit must equal the bit shifted in that many cycles before. The length is
also traced in the netlists, through buffers, hold delay cells and the slice
pins, and the two must agree. 1,199 shift cycles (the longest chain plus 64)
took 1 s of simulation.

::

    scan: pass chain 0: length 990, 210 bits out as shifted in
    scan: pass chain 15: length 991, 209 bits out as shifted in
    scan: pass chain 19: length 1135, 65 bits out as shifted in
    SCAN PASS: 20 chains

==========================  ===========  ===========================
Chains                      Length       Flops
==========================  ===========  ===========================
0, 2 (each slice copy)      990          slice chains 0 and 2
1, 3 (each slice copy)      991          slice chains 1 and 3
16 (acquisition clock)      1064         top
17 (register clock)         1105         top
18, 19 (core clock)         1134, 1135   top
==========================  ===========  ===========================

The slice chains hold 3,962 flops, every flop of the slice, and the top's hold
4,438, every flop of the top. All chains pass, and none inverts the pattern.

The bench gives every flop's ``Q`` a 50 ps delay in a copy of the kit's models.
The same run on the kit's models as they are also passes, so the simulator
orders the zero-delay clock trees correctly, but the delay keeps the check valid
on a simulator that does not.

Faults
------

=========================================  ================================  ====
Input                                      Result                            Exit
=========================================  ================================  ====
Netlists as routed                         20 chains pass                    0
Top copy, ``scan_in[17]`` tied low         chain 17 fails, 43 of 95 bits     1
                                           wrong, trace finds no first flop
Slice copy, 500th flop's ``SCD`` open      chains 0, 4, 8, 12 fail, nothing  1
                                           known comes out, trace stops
                                           after 516 flops
=========================================  ================================  ====

Unchecked
---------

Only shift is simulated. Capture, the shift clock's timing and the scan path's
hold are left to the sign-off's shift mode.
