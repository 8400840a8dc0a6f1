Slice clock tree depth
======================

Run ``slice-tree-1`` finds why the slice's clock tree of release 1.0 was 2.9 ns
deep where the layout before it had 1.7 ns, fixes it in the tree scripts, and
follows the change through routing and the top's balance. The layouts of
release 1.0 were rebuilt from a clean clone of afcbb19 (built in ``build/r10``,
eight threads) and reproduce its figures. The trials ran at the clock tree stage
on that placement (``build/slice-dist``, ``build/slice-skew``, ``build/slice-both``,
``build/slice-t4``) and on the placement of the bounded transform read
(``build/slice-rtl2``, ``build/slice-rtl3``), with four threads each. The
layouts that carried the fixes to GDS are ``build/slice-clk`` and
``build/engine-clk``. Every tree was read with ``flow/scripts/tree_report.tcl``,
which lists each register's latency, the tree's levels and cells, and the path
of the earliest and latest register.

Cause
-----

The slice's tree was built with ``-distance_between_buffers 100``
(``CTS_BUF_DISTANCE``). The builder raised the distance to its least, 151.2 um,
reported that it could not keep it, and kept to buffers alone. It built a tree
of 18 to 23 levels with a latency of 2.86 to 2.95 ns and 84 ps of skew in its
own estimate. The log lines are kept in ``tools/logs/slice-tree-1.txt``.

The engine clock gate's 1,931 registers are spread over the whole slice. Behind
the gate the tree ran 16 levels with one or two loads a level
(1, 2, 2, 2, 2, 3, 3, 5, 5, 6, 8, 11, 15, 17, 42, 242 cells), so its trunks were
chains of single buffers every 140 um. The latest register,
``u_transform.request_data[35]``, sat at level 23 (3.05 ns at the slow corner
with the 5% late derate). The builder then padded every other branch to match:
the paths to the bank read-data gates ran through chains of ``sg13g2_buf_1``
cells on nets of 3 to 13 um, and the interpolator's gate was hung at level 13.

Two trials on the release's placement split the causes. Raising ``-max_skew``
to 0.2 ns, as the builder's log suggested, changed nothing (18 to 23 levels,
2.86 to 2.95 ns). Leaving out the distance gave 10 to 13 levels and 1.45 to
1.53 ns, with inverters in the tree. The wire values of ``layer_rc.tcl`` made the
difference larger than before: in ``rc-correlation-1`` the same option gave 10 to
18 levels with the platform's values and 18 to 23 with the new ones.

Fix
---

``flow/slice/tree.mk`` no longer gives a distance. Three more changes followed
from the shallower tree.

* SRAM clock gates. ``tree_finish.tcl`` hung each SRAM gate on the earliest net
  within 250 um. In the shallow tree that net was so late for bank 1 that its
  SRAM clock landed 0.018 ns before its data registers, and the read path of
  bank 1 became the slice's worst (setup +0.71 ns at the tree stage against
  +0.98). Each gate now tries the earliest net within 250, 375, 562 and 843 um
  and keeps the earliest SRAM clock whose wire delays the root gate's registers
  by 20 ps at most, else the one that delays them least. A long wire on the
  root gate's own net delayed the whole tree by up to 0.75 ns in the trials.
* Clock trunks. Routed, the tree came out 0.3 ns later than the tree stage's
  estimate on the long trunks beside the SRAM column, which the router took onto
  Metal2 and Metal3 with a via every few tens of microns. The spread of the
  register latencies grew from 0.08 ns to 0.40 ns. The trunks are now held to
  Metal4 to TopMetal1 (``set_routing_layers -clock``), where the builder prices
  them. At the top, the band's trunks are held to Metal4 to TopMetal2.
* Top balance. With the slices at 1.5 ns the band became the top's latest
  branch, and the balance, which could only delay the band, left the slices'
  port registers 0.17 ns (fast) to 0.41 ns (slow) ahead of the center's. In flat
  timing the slices' registers set the mean from which the port budgets count,
  so the acquisition inputs missed hold in shift and capture by 0.063 ns at the
  fast corner. The tree stage had put the slices' clock pins at 1.005 ns (slow)
  and 0.451 ns (fast), and routed they came at 0.81 and 0.34 ns, while the
  center registers came where the tree stage put them. With the top's trunks
  also held to Metal4 and above (to TopMetal2), ``flow/engine/tree_finish.tcl``
  now puts the same number of delay buffers ahead of each slice's clock buffer
  when the band is late (four in ``engine-route-10``).

Results
-------

Latency at the slow corner, measured by ``tree_report.tcl`` on the routed layout
with the views' slow SPEF, without derates (mean over the 3,962 registers):

=================================  ===================  ===================  ===================
Figure                             1.0 (afcbb19)        shallow tree only    with clock layers
=================================  ===================  ===================  ===================
Tree levels (builder)              18 to 23             9 to 11              9 to 11
Tree cells                         858 buffers          684                  675
Builder's latency, tree stage      2.86 to 2.95 ns      1.50 to 1.57 ns      1.52 to 1.58 ns
Routed latency                     2.863 to 3.210 ns    1.482 to 1.880 ns    1.443 to 1.681 ns
Routed mean                        2.983 ns             1.614 ns             1.526 ns
=================================  ===================  ===================  ===================

The last column is ``build/slice-clk``. The release's own figures are in
``signoff-clean-2``.

What went unchecked
-------------------

* The tree stage's estimate of the engine's band tree was not compared with the
  routed band net by net. The balance was judged on the routed result
  (``flat-port-skew``) alone.
* The SRAM gates' candidate reaches are fixed steps. Nets between the steps
  were not tried.
