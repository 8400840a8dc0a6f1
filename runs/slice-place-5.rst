Slice placement with slice_id registered
========================================

The previous placement (``slice-place-4``) missed the placed-timing goal by
0.6 ns. Every failing path started at the ``slice_id`` input, which reached
the turn and interpolator address logic and the bank write data without a
flop at the slice edge. ``slice_id`` is now registered at the port like every
other input, and each SRAM gets a placement blockage 10 um wide around it,
which the floorplan check asked for as the halo.

==============  ===============  ===============
Figure          slice-place-4    slice-place-5
==============  ===============  ===============
WNS (slow)      -1.02 ns         -0.11 ns
TNS (slow)      -115.49 ns       -0.11 ns
Failing ends    many             1
Cells           29,268           29,509
Utilization     45.7%            45.7% (65.5% layout)
==============  ===============  ===============

The one failing path is the accumulate write-back, from the accumulator's
read-data register through the saturating add to the bank request register
(30 levels):

::

   slack  levels  start -> end
  -0.110      30  g_bank[3].u_bank.rdata_q[1] -> g_bank[2].u_bank.wdata_q[9]
   0.490      38  u_transform.u_butterfly.u_mult.wa_im[0] -> u_mult.product_re[30]

The floorplan check passes every item on this placement. Hold is not repaired
before the clock tree, so the hold figure (-0.62 ns) is expected. The run was
not routed.
