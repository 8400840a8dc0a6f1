Parasitics of the flow against sign-off's extraction
====================================================

Run ``rc-correlation-1`` compares, net by net, the flow's placement and
global-route estimates and its detailed-route extraction with sign-off's SPEF on
the routed slice of ``slice-route-7`` (30,999 nets, 29,593 compared with wire on
them) and on the routed top of ``engine-route-8`` (25,674 nets), finds why
sign-off's slow corner reads more, moves the flow's values to sign-off's in
``flow/scripts/layer_rc.tcl``, sizes the margins from what is left, and builds
the slice once with the fix (``build/slice-rc``). Scripts and figures are in
``build/rc-corr/`` (``t5.tcl``, ``t7.tcl``, ``ext_only.tcl`` for the layout tool;
``spef.py``, ``defwires.py``, ``compare.py``, ``fit.py``; ``compare_base.txt``,
``compare_new.txt``).

Cause
-----

Sign-off (``build/signoff/slice/parasitics/slow_1p08V_125C.tcl``) extracts with
OpenROAD's OpenRCX and the kit's nominal rules (``IHP_rcx_patterns.rules``, the
same file as the platform's ``rcx_patterns.rules``, model 0), sets every via cut
to the LEF's resistance (Via1..Via4 20 ohm, TopVia1 4, TopVia2 2.2), and writes
the slow and fast files as that one extraction with ``*C_UNIT 1.12 PF`` and
``*C_UNIT 0.88 PF``; the three files are the same below the header, and
resistance is not scaled (sign-off's note: "IHP_rcx_patterns.rules is nominal
only: max and min RC are its capacitance times 1.12 and 0.88").

The flow differs in four ways, largest first:

1. Corners. Estimates (the platform's ``setRC.tcl``) and the layout tool's extraction give
   both timing corners the same nominal values; the flow's ``extract_parasitics``
   extracts one model and has no ``adjust_rc`` (tools README). So at the slow
   corner the flow reads 1/1.12 of sign-off's wire capacitance before anything
   else. This is the "about 11%": 1.12 on the wire, less on nets with pin load.
2. Vias. ``setRC.tcl`` sets ``set_layer_rc -via Via1 -resistance 2.0E-3`` (kohm),
   a tenth of the LEF's 20 ohm (TopVia1 0.4, TopVia2 0.22), and this writes into
   the technology, so the layout tool's extraction prices vias at 2 ohm too. The flow's
   summed net resistance was 0.137 of sign-off's on nets under 20 um and 0.475 on
   nets over 800 um; with the LEF's values it is 0.996 and 0.994.
3. Estimate values. ``setRC.tcl`` has no TopMetal1 or TopMetal2 (zero R and C),
   Metal5 at 0.086 fF/um against 0.150 extracted, and wire resistances of 0.63 to
   2.5 ohm/um against 0.44 extracted (its correlation folds vias into them).
4. Extractors. The layout tool's nominal extraction reads 3.6% more than OpenRCX's in all
   (348.4 against 336.3 pF on the compared nets), 2.8% more on nets over 800 um
   (per net 0.987 to 1.199), 13% more on nets under 20 um; TopMetal1 22% more per
   um. This is not the flow's to change; it is left as a residual.

Per-layer figures (least-squares fit of each net's wire capacitance on its routed
length by layer, plus a via and a net term, all 29,593 nets; resistance fitted on
length and cuts):

===========  =======  =======  =======  =======  =========  ============  ==========
fF/um        Metal2   Metal3   Metal4   Metal5   TopMetal1  R M2..M5      via R
                                                            (ohm/um)      (ohm/cut)
===========  =======  =======  =======  =======  =========  ============  ==========
setRC.tcl    0.169    0.183    0.166    0.086    0          2.54..0.63    2.0
(values)
estimate,    0.179    0.143    0.182    0.105    0.135      0.81..1.47    (unfit)
global rte
flow extr.   0.149    0.200    0.169    0.151    0.129      0.44          1.97
(as built)
flow extr.   0.149    0.200    0.169    0.151    0.129      0.44          19.97
(LEF vias)
sign-off     0.146    0.200    0.172    0.147    0.106      0.44          20.08
typ
sign-off     0.163    0.224    0.192    0.164    0.118      0.44          20.08
slow
sign-off     0.128    0.176    0.151    0.129    0.093      0.44          20.08
fast
===========  =======  =======  =======  =======  =========  ============  ==========

By kind of net, wire capacitance as a ratio to sign-off's nominal file (sum over
the class; sign-off slow is 1.120 and fast 0.880 throughout):

=====================  ======  =========  ==========  ==========  ==========
Class (nets)           place   global     place       global      flow extr.
                       est.    route est. est., new   rte, new    (either)
                       (old)   (old)      slow x1.12  slow x1.12
=====================  ======  =========  ==========  ==========  ==========
under 20 um (15,727)   1.079   1.122      1.141*      2.339*      1.133
over 800 um, 3+        0.689   0.852      0.729       1.063       1.028
layers (496)                                                      (0.987..1.199)
TopMetal1 over 100 um  0.684   0.884      0.727       1.154       1.061
(293)
SRAM data outputs      --      --         --          --          1.004 median
(256)                                                             (0.939..)
whole design           0.920   0.944      0.976       1.301*      1.036
=====================  ======  =========  ==========  ==========  ==========

The "new" estimate columns are a first try, with Metal1 at Metal2's
capacitance and ``set_wire_rc`` at the all-nets totals (0.1634 fF/um, 2.63
ohm/um); the committed values were not re-measured. ``*``: the global-route estimate
prices pin access on Metal1, so short nets doubled. The committed file keeps
Metal1 at no capacitance, as the platform does; the table's "new" columns are the
slow corner and so already carry 1.12. The placement estimate stays short on
long nets (0.73 x 1.12 = 0.82 of sign-off's slow) because routes go round the
SRAM column and its Steiner trees do not; no value per um mends that, and the
per-net spread (0.18 to 1.7) gives no margin a size.

Sample nets (fF): ``g_bank[1].u_bank.u_sram/A_DOUT[50]`` (``_00117_``): placement
18.8, global route 21.4, flow extraction 42.8, sign-off typ 42.9, slow 48.0, fast
37.7. ``net10653`` (1,865 um): placement 89.1, global route 251.6, flow 278.8,
sign-off typ 263.0, slow 294.5. ``clknet_leaf_0__00259_`` (1,295 um): placement
138.0, global route 127.0, flow 187.4, sign-off typ 156.4, slow 175.1. The top
gives the same picture: 427.6 pF sign-off nominal against 435.6 pF flow (+1.9%).

Fix
---

``flow/scripts/layer_rc.tcl`` (``LAYER_PARASITICS_FILE`` in both ``route.mk``
files, which ORFS's ``load.tcl`` sources in every stage in place of
``setRC.tcl``) sets per-layer resistance and capacitance fitted to sign-off's
nominal SPEF (nets over 20 um; the slice's and the top's own tables), times 1.12
for the ``slow`` corner and 0.88 for ``fast``; ``set_wire_rc`` for placement
estimates from each level's totals per um on nets over 100 um; and via cuts at
the LEF's resistance, which the layout tool's extraction reads from the technology, so the
repair on extracted wires now sees sign-off's resistance (0.994 to 0.996 of it).
No kit file is copied; the numbers are this run's fits.

What the flow cannot fix on its side: the repair on extracted wires
(``tools/routed_repair.tcl``) extracts the nominal model once for both corners.
The layout tool has no per-corner scaling of an extraction (``-corner``, ``-corner_cnt``
have no effect, ``adjust_rc`` is not implemented, ``set_layer_rc -corner`` and
``-fitted`` change estimates only, a widenings file changed nothing), so there the
slow corner stays 1.12 short, times the extractors' spread.

Margins from the residual
-------------------------

Sign-off slow over the flow's extraction (LEF vias), wire capacitance per net:

=====================  =======  ======  ======  ======  ============
Nets                   count    median  p99     max     margin 1-1/max
=====================  =======  ======  ======  ======  ============
slice, over 50 fF      1,416    1.109   1.134   1.149   13.0%
slice, over 200 fF     315      1.104   1.129   1.135   11.9%
slice SRAM outputs     256      1.116   --      1.138   12.2% (with
(one 2.56 fF pin)                                       the pin)
top, over 100 fF       1,373    1.113   1.139   1.155   13.4%
top, over 200 fF       255      1.113   1.128   1.144   12.6%
=====================  =======  ======  ======  ======  ============

``CAP_MARGIN`` goes from 15 to 13 at both levels: 13.0% covers the slice's nets
over 50 fF (the SRAM outputs' 64 fF limit) and 12.6% the top's nets over 200 fF
(the 300 fF limit). At the fast corner the flow reads more than sign-off (at most
0.905 of it is sign-off's), so nothing is kept there. ``SLEW_MARGIN`` stays 10:
the slew residual was not measured pin by pin (below); the earlier fast-corner
miss at an SRAM input came with the vias at 2 ohm, and at the fast corner the
flow's wires now read more than sign-off's. ``ROUTED_CAP_LIMITS`` is still needed
at the top: ``repair_routed_timing`` runs ``repair_design`` only where its own
nominal figures break a limit, so without the tightened limits a net at 269.9 fF
in the flow is 1.12 x that at sign-off's slow corner. It would go only with a
per-corner extraction in the repair.

Test at the slice
-----------------

``make slice-route SLICE_BUILD=build/slice-rc NUM_CORES=4`` and ``slice-gds``, RTL
of commit 651f8dc, ``CAP_MARGIN`` 12 (the value before the top's residual was
measured; the file now says 13), ``SLEW_MARGIN`` 10. The first build stopped in
the clock tree stage: with the new values the tree builder made a tree of 23
to 29 levels (latency 2.38 to 2.46 ns against 1.67 to 1.72 ns), and
``flow/slice/tree_finish.tcl`` found no ungated register (FLW-0954). The clock
tree stage was then run with the file's values but the platform's 2 ohm vias
(``build/rc-corr/varA.tcl``), which gave 26 to 37 levels (2.86 to 2.93 ns) and let
``tree_finish.tcl`` through; routing, the repair on extracted wires and the GDS
ran with the file as committed. So this layout's clock tree is not the flow's as
committed.

Flow's final report (``6_finish.rpt``, nominal extraction at both corners) and
sign-off (``signoff run build/slice-rc/slice.toml --only
slack,electrical,parasitics -j 4 --out build/slice-rc-signoff``, a copy of
``signoff/slice.toml`` with the three file paths moved to ``build/slice-rc``),
before (``slice-route-7``, ``build/signoff/slice``) and after:

=================================  ==========================  ==========================
Figure                             before (slice-route-7)      after (build/slice-rc)
=================================  ==========================  ==========================
flow: worst setup slack            +0.82 ns                    +0.63 ns
flow: clk_core period_min          7.51 ns                     7.71 ns
flow: max slew slack               0.2186 of 0.38 ns (57.5%)   0.1436 of 0.38 ns (37.8%)
flow: max capacitance slack        18.2 of 64 fF (28.5%)       19.8 of 64 fF (31.0%)
flow: violations                   none                        none
flow: cells, utilization           30,502, 52.3%               30,776, 53.1%
repair on extracted wires          10 pins at limits, then 0   32 pins at limits, then 1
sign-off: wire capacitance         385.1 / 343.8 / 302.5 pF    400.7 / 357.8 / 314.8 pF
slow / typ / fast
sign-off: capacitance, slow        A_DOUT[50] 50.66 of 64 fF   A_DOUT[56] 48.48 of 64 fF
sign-off: capacitance, fast        40.75 fF                    39.04 fF
sign-off: slew, slow               A_DIN[46] 0.3932 of         ``_22596_/B1`` 2.476 of
                                   0.5952 ns                   2.507 ns (98.8%)
sign-off: slew, fast               A_DIN[46] 0.2506 of 0.38    A_DIN[10] 0.1947 of 0.38
sign-off: setup, func slow         +0.624 ns                   +0.862 ns
sign-off: least of setup, recovery +0.624 ns                   +0.500 ns (recovery,
                                                               ``rst_core_n``)
sign-off: hold, func fast          +0.068 ns                   +0.118 ns
sign-off: hold, shift fast         +0.029 ns                   +0.031 ns
sign-off verdict (these groups)    PASS                        PASS (electrical 19/19,
                                                               slack 42/42, parasitics 3/3)
=================================  ==========================  ==========================

::

    PASS  electrical   19 of 19 items passed, 79 s
    PASS  parasitics   3 of 3 items passed, 80 s
    PASS  slack        42 of 42 items passed, 80 s
    figures: period_ns=8.333 setup_slack_ns=0.49972 hold_slack_ns=0.031368

The flow now reads the slews that sign-off reads (its slew slack fell from 57.5%
to 37.8% of the SRAM input limit once vias count 20 ohm) and sign-off's fast-
corner slew fell from 0.2506 to 0.1947 ns. One pin, ``_22596_/B1``, ends 1.2%
under its 2.507 ns limit at the slow corner: the repair on extracted wires left
it as "1 pin at or over limits" at its own nominal figures, and it was not looked
into. The slow-corner capacitance keeps 24% of the SRAM limit in hand with
``CAP_MARGIN`` 12. Setup and recovery moved with a different clock tree (above),
so they say little about the parasitics.

What went unchecked
-------------------

* The slew residual pin by pin (flow's slews with LEF vias against sign-off's at
  each corner); ``SLEW_MARGIN`` 10 is kept, not re-sized.
* Why the tree builder makes deeper trees. Rebuilt from the RTL of commit
  651f8dc, the slice's tree came out 26 to 33 levels deep (2.78 ns) with the
  platform's values, 10 to 18 (1.75 ns) with the platform's values and the LEF's
  vias, and 18 to 23 (2.86 ns) with this file as committed, which passed the
  clock tree stage and ``tree_finish.tcl`` (``build/slice-e2``). The depth
  follows the netlist as much as the values, so it is not explained here. That
  layout passed sign-off's slack, electrical and clocks checks (setup +0.320 ns,
  hold +0.066 ns, the least over both modes), and the top built on it passed the
  same checks (setup +0.094 ns, hold +0.106 ns).
* The top's margins are from ``engine-route-8``'s layout; the top was rebuilt
  with this file only as noted above.
* The placement and global-route estimates after the fix were compared on the
  routed slice's netlist, not in a placed flow; the extractors' own spread (the layout tool
  against OpenRCX) is carried as a residual, not explained.
* ``detail_place.tcl`` of ORFS sources the platform's ``setRC.tcl`` directly, so
  detailed placement still estimates with the old values (later stages source the
  new file again). Both levels' stages now list it as an input of the
  floorplan, so a change to it restarts the layout.
