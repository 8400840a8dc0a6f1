Flat timing, capture, port skew and remote read on the 52% layouts
==================================================================

Run ``engine-flat-3`` runs ``make flat-checks`` (4 threads) on layouts
``slice-route-7`` and ``engine-route-8``. The slice was read from the sign-off
run in ``build/signoff/slice-quick`` and the top from
``build/signoff/engine-quick``, the newest runs made from those layouts when it
started (``--only slack,electrical,clocks``; the later whole runs read the same
``final.def`` files). All four slice copies and the top were annotated, with the
same four unloaded ports and the same two slice pins that no cell of the slice
reads as in earlier runs. Scan capture (test_mode high, scan_en low, the 25 MHz
test clock) is timed here for the first time, beside func and shift.

All four checks pass.

::

    checks: flat-timing pass
    checks: flat-remote-read pass
    checks: flat-port-skew pass
    checks: remote-read-latency pass
    checks: 0 failed

Flat timing
-----------

=======  ================  ===============  ===============
Mode     Corner            Setup WNS        Hold WNS
=======  ================  ===============  ===============
func     slow_1p08V_125C   +0.377 ns        +0.334 ns
func     typ_1p20V_25C     +2.109 ns        +0.189 ns
func     fast_1p32V_m40C   +2.592 ns        +0.088 ns
shift    slow_1p08V_125C   +19.596 ns       +0.334 ns
shift    typ_1p20V_25C     +21.171 ns       +0.189 ns
shift    fast_1p32V_m40C   +22.048 ns       +0.088 ns
capture  slow_1p08V_125C   +19.596 ns       +0.334 ns
capture  typ_1p20V_25C     +21.171 ns       +0.189 ns
capture  fast_1p32V_m40C   +22.048 ns       +0.088 ns
=======  ================  ===============  ===============

No endpoint fails. The worst hold figures are the same in every mode because the
worst paths lie where test_mode and scan_en change nothing; the reports of the
three modes differ (the capture report starts with the acquisition FIFO's
pointer synchronizers, at +0.569 ns at the fast corner). In capture the
``scan_in`` paths into the slices' scan flops are still timed, since the
library's scan-data check does not depend on the scan enable; they meet with
about 29.7 ns to spare at the fast corner. Before this run no capture timing had
been made; the earlier top (``engine-flat-2``) failed func and shift at its
ports.

Port register skew
------------------

The slices' port registers and the 650 center port registers (crossbar and
sequencer) are held to sign-off's window of 0.5 ns about their mean in func, and
to 1.2 ns in shift and capture, and to the floorplan's aim of 0.3 ns.

==================  ===============  ===============  ==================
Group, slow corner  Mean             Spread           Farthest from mean
==================  ===============  ===============  ==================
``u_slice0``        2.983 ns         0.414 ns         0.238 ns
``u_slice2``        2.931 ns         0.414 ns         0.291 ns
center              3.166 ns         0.234 ns         0.133 ns
==================  ===============  ===============  ==================

The slices' ``ctl_*`` port-in registers are the farthest from the mean in every
copy. At the fast corner every group is within 0.17 ns of the all-register
mean. In the earlier top, the center registers stood up to 1.10 ns from the mean
(``engine-port-skew-2``).

Remote read
-----------

Every hop of the nine-cycle remote read meets setup and hold at all three
corners in all twelve pairs of slices. The least slacks, at the slow corner, are
+1.09 ns for setup (hop 6, SRAM to read-data register) and +0.54 ns for hold
(hop 1); at the fast corner the least hold is +0.19 ns (hop 5, bank request to
SRAM). The latency simulation measured every remote read at nine cycles, and
rejected the variant with an extra stage, as it must.
