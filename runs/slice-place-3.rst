Slice outline from the synthesized RTL
======================================

The first placement of the slice RTL used the planned outline of 1295.04 x
1175.58 um, sized for 440,000 um2 of cells. Synthesis already gave 405,718 um2
of cells, and with the scan twins and port buffers the placed slice held
515,166 um2 (run ``slice-place-1``, on RTL that was not yet committed), which is
57.8% of the core less the SRAMs before the clock tree and any repair after it.

The outline was derived again from the committed RTL (5e2572f) as the floorplan
guide describes: synthesized area plus scan, plus 17.5% for the tree and
repairs, at 52%. Run ``slice-place-2`` tried a taller outline of 1386.24 x
1254.96 um, which came out at 44.4% placed. The outline kept is 1386.24 x
1213.38 um (``slice-place-3``), whose expected routed figure is 52.0%.

==========================  ==================  ==================  ==================
Figure                      slice-place-1       slice-place-2       slice-place-3
==========================  ==================  ==================  ==================
Outline (um)                1295.04 x 1175.58   1386.24 x 1254.96   1386.24 x 1213.38
Placed cells                31,725              30,068              30,213
Cell area (um2)             515,166             490,908             491,829
Utilization, free core      57.8%               44.4%               46.9%
Utilization, layout         74.8%               63.9%               66.2%
WNS / TNS, slow (ns)        -0.39 / -9.65       -0.08 / -0.27       -0.24 / -20.73
Worst hold (ns)             -0.51               -0.60               -0.62
==========================  ==================  ==================  ==================

Timing is with ideal clocks, scan flops, 5% derates and 0.25 ns of setup
uncertainty; hold is repaired only after the tree. Every failing endpoint of
``slice-place-3`` starts at ``slice_id``, which is not registered at the slice
edge but goes straight into the turn and interpolator address logic and on to
the bank write data. From ``reports/.../3_slow_paths.rpt``:

::

    5.00    5.00 ^ input external delay
    0.02    5.02 ^ slice_id[1] (in)
    0.14    5.16 ^ input4773/X (sg13g2_buf_8)
    ...
    0.93    6.41 ^ _23001_/X (sg13g2_xor2_1)
    ...
    0.12    7.94 ^ _24881_/Y (sg13g2_o21ai_1)
            7.94 ^ g_bank[3].u_bank.wdata_q[25]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
           -0.24   slack (VIOLATED)

The ten worst paths at the slow corner (levels count logic cells, not buffers
and inverters):

=======  ======  ==================  =============================================
Slack    Levels  Start               End
=======  ======  ==================  =============================================
-0.240   9       ``slice_id[1]``     ``g_bank[3].u_bank.wdata_q[25]``
-0.210   8       ``slice_id[1]``     ``g_bank[2].u_bank.wdata_q[45]``
-0.200   8       ``slice_id[1]``     ``g_bank[2].u_bank.wdata_q[31]``
-0.200   8       ``slice_id[1]``     ``g_bank[3].u_bank.wdata_q[31]``
-0.190   8       ``slice_id[1]``     ``g_bank[3].u_bank.wdata_q[15]``
-0.190   8       ``slice_id[1]``     ``g_bank[3].u_bank.wdata_q[11]``
-0.190   7       ``slice_id[1]``     ``g_bank[2].u_bank.wdata_q[21]``
-0.190   8       ``slice_id[1]``     ``g_bank[3].u_bank.wdata_q[47]``
-0.190   8       ``slice_id[1]``     ``g_bank[1].u_bank.wdata_q[7]``
-0.180   8       ``slice_id[1]``     ``g_bank[3].u_bank.wdata_q[59]``
=======  ======  ==================  =============================================

Between registers the worst slack is +0.26 ns (``u_interp.high_stage[2]`` to
``u_interp.diff_re[15]``, 24 levels), then the transform's multiplier
(+0.63 ns, 35 levels) and the interpolator's bank select into the write data
(+0.63 ns, 14 levels). Registering ``slice_id`` at the port, as the interface
promises for every input, removes all ten failing paths.

.. image:: slice-place-3.png

Not run: clock tree, routing, router DRC, drop analysis and the early sign-off
(its configuration was not in the repository). The placement is legal
(``check_placement`` found nothing) and both supply nets passed
``check_power_grid``.
