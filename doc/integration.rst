Integration notes
=================

``mig_engine`` is a hardened block of 2829.12 x 2829.12 um in IHP SG13G2 that
forms a complex ultrasound image from a frame of plane-wave transmissions, with
its core at 120 MHz. Four copies of the hardened slice ``mig_slice``
(1304.16 x 1213.38 um, four 512x64 SRAMs each) fill its quadrants, and a band
across the middle holds the crossbar, the sequencer, the acquisition FIFO and the
AXI4-Lite register file. You connect it through three interfaces: the
acquisition link on its own 40 MHz clock at the west edge, the image port on the
core clock at the east edge, and the register port on a forwarded 60 MHz clock
at the north edge. The core clock, the resets and the scan ports enter at the
south edge. The function is given in the specification, and the ports,
registers and reset effects in the interface description. This page gives what
you need to place the block in a chip.

The figures come from the routed layouts ``slice-route-9`` and
``engine-route-10`` and from the checks run on them, all made by one sign-off
run from a clean clone of commit f2f27da (``signoff-clean-2``). Both levels are
signed off (``SIGNOFF PASS``), at the release bars as well. The top's mutant
check now passes, with 26 of the 30 mutants caught against a bar of 26, and its
level check passes on the slice's run. Each table names the run behind its
figures, so that you can find them again when the layouts are rebuilt.

.. image:: ../runs/engine-route-10.png
   :width: 320

Outline and pins
----------------

The abstract blocks every layer from Metal1 to TopMetal2 over the whole die, so
your wiring cannot cross the engine. All signal pins lie on the die edge.

=============================  ====================================  ===================
Quantity                       Value                                 Run
=============================  ====================================  ===================
Die                            2829.12 x 2829.12 um                  ``engine-route-10``
Core                           4.80 um in from the die edge across,  ``engine-route-10``
                               3.78 um up
Signal routing                 Metal2 to TopMetal2                   ``engine-route-10``
Slices, lower left (orient)    ``u_slice0`` 84.96, 1565.34 (R0),     ``engine-route-10``
                               ``u_slice1`` 1439.52, 1565.34 (MY),
                               ``u_slice2`` 84.96, 50.40 (MX),
                               ``u_slice3`` 1439.52, 50.40 (R180)
=============================  ====================================  ===================

Every signal pin has a fixed place, which the pin plan of its level gives
(``flow/engine/pin_plan.tsv`` and ``flow/slice/pin_plan.tsv``). Each row names
the pin's edge, layer, centre and size in um from the die's lower left corner.
The layout flow places every pin from its plan and stops if a port has no row or
a row names no port, and the floorplan check fails if a pin is not exactly where
its row puts it. The plans take every place from release 1.1
(``engine-route-10`` and ``slice-route-9``), so no pin moved when they were
made. Pins are 0.2 um wide and 0.72 um deep, except ``clk_core`` of the engine,
which is 0.42 um wide and 1.0 um deep, and they keep at least two tracks apart
on their layer.

=====  ==============================================  ===============  =====================
Edge   Pins                                            Layers           Span of centres (um)
=====  ==============================================  ===============  =====================
west   ``clk_acq``, ``acq_*`` (133)                    Metal3, Metal5   y 1279.32 to 1554.00
east   ``img_*`` (67)                                  Metal3, Metal5   y 1286.88 to 1545.60
north  ``clk_axi``, ``axi_*`` (109)                    Metal2, Metal4   x 1334.40 to 1493.76
south  ``clk_core``, resets, ``test_mode``,            Metal2, Metal4   x 1334.40 to 1493.76
       ``scan_*`` (46)
=====  ==============================================  ===============  =====================

The west and east pins lie along the band, and the north and south pins over the
50.40 um channels between the slices. The bits of a bus are not in bit order
along the edge, because the pin placement of release 1.1 put each bit where its
wiring inside the engine was shortest, so take each bit's place from the plan.
The pins that are not bus bits are placed as follows:

================  ======  =======  ==============  ===========================================
Pin               Edge    Layer    Centre (um)     Reason for the place
================  ======  =======  ==============  ===========================================
``clk_core``      south   Metal4   x 1414.56       Middle of the south channel, under the
                                                   trunk that runs up to the root at the die
                                                   center.
``clk_acq``       west    Metal5   y 1298.64       Within the ``acq_*`` span, which faces the
                                                   acquisition FIFO's write side at the west
                                                   end of the band. The ``clk_acq`` tree and
                                                   its insertion delay (Clocks) were built
                                                   from this place.
``clk_axi``       north   Metal2   x 1490.88       East end of the ``axi_*`` span, beside
                                                   ``axi_rst_n``. The arrival at the pin
                                                   (Clocks) was measured here.
``rst_core_n``    south   Metal4   x 1485.12       Beside ``rst_axi_n`` at the east end of
                                                   the south span. The resets are
                                                   asynchronous and timed only into their
                                                   synchronizers, so their place within the
                                                   span does not enter timing.
``rst_axi_n``     south   Metal4   x 1484.16       As ``rst_core_n``.
``rst_acq_n``     south   Metal2   x 1484.16       As ``rst_core_n``.
``test_mode``     south   Metal2   x 1483.20       Static, beside the resets.
``scan_en``       south   Metal2   x 1389.12       West of ``clk_core``.
``acq_valid``     west    Metal3   y 1286.04
``acq_ready``     west    Metal3   y 1287.72
``acq_last``      west    Metal3   y 1384.32
``acq_first``     west    Metal3   y 1391.88
``img_valid``     east    Metal3   y 1368.36
``img_last``      east    Metal3   y 1371.72
``img_ready``     east    Metal5   y 1371.72
``axi_rready``    north   Metal4   x 1399.68
``axi_arready``   north   Metal4   x 1405.44
``axi_arvalid``   north   Metal2   x 1407.36
``axi_rvalid``    north   Metal2   x 1416.00
``axi_bready``    north   Metal2   x 1417.92
``axi_bvalid``    north   Metal2   x 1419.84
``axi_irq``       north   Metal4   x 1421.76
``axi_awready``   north   Metal4   x 1431.36
``axi_awvalid``   north   Metal2   x 1464.00
``axi_wvalid``    north   Metal2   x 1464.96
``axi_wready``    north   Metal4   x 1477.44
``axi_rst_n``     north   Metal2   x 1489.92
================  ======  =======  ==============  ===========================================

The slice's own pins matter only inside the engine, but they are fixed in the same
way. All 314 lie on the slice's south edge on Metal4, at least 1.44 um (three
tracks) apart, and each bus keeps its bits together in bit order.
The table gives the north-west copy (R0). ``u_slice1`` (MY) puts a pin at
1304.16 um less its x, ``u_slice2`` (MX) puts the south edge at the north, and
``u_slice3`` (R180) does both.

==========================  ======  ====  ========================  ==========
Pins, west to east          Dir     Bits  Centres, first to last    Pitch (um)
                                          bit, x (um)
==========================  ======  ====  ========================  ==========
``xs_req_data[63:0]``       in      64    815.52 to 906.24          1.44
``xs_req_addr[8:0]``        in      9     907.68 to 919.20          1.44
``xm_rsp_data[63:0]``       in      64    920.64 to 1011.36         1.44
``xs_rsp_data[63:0]``       out     64    1012.80 to 1103.52        1.44
``xm_req_addr[8:0]``        out     9     1104.96 to 1116.48        1.44
``ctl_scale[6:0]``          in      7     1117.92 to 1126.56        1.44
``ctl_coef_b[15:0]``        in      16    1128.00 to 1149.60        1.44
``ctl_array``               in      1     1151.04
``ctl_done``                out     1     1152.48
``ctl_first``               in      1     1153.92
``ctl_op[0:2]``             in      3     1155.36 to 1158.24        1.44
``ctl_run``                 in      1     1159.68
``ctl_valid``               in      1     1161.12
``rst_core_n``              in      1     1162.56
``scan_in[0:1]``            in      2     1164.00 to 1165.44        1.44
``ctl_coef_a[15:0]``        in      16    1166.88 to 1188.48        1.44
``scan_in[2:3]``            in      2     1189.92 to 1191.36        1.44
``scan_out[0:2]``           out     3     1192.80 to 1195.68        1.44
``slice_id[0:1]``           in      2     1197.12 to 1198.56        1.44
``xm_req_bank[0:1]``        out     2     1200.00 to 1201.44        1.44
``xm_req_slice[0:1]``       out     2     1202.88 to 1204.32        1.44
``xm_req_valid``            out     1     1205.76
``xs_req_bank[0:1]``        in      2     1207.20 to 1208.64        1.44
``xs_req_valid``            in      1     1210.08
``xs_req_write``            in      1     1211.52
``xs_rsp_valid``            out     1     1212.96
``scan_en``                 in      1     1214.40
``clk_core``                in      1     1215.84
``xm_rsp_valid``            in      1     1217.28
``test_mode``               in      1     1218.72
``ctl_phase_step[15:0]``    in      16    1225.92 to 1247.52        1.44
``ctl_phase0[15:0]``        in      16    1248.96 to 1270.56        1.44
``scan_out[3]``             out     1     1293.60
==========================  ======  ====  ========================  ==========

Every centre is 0.36 um above the slice's south edge. The slice's ``clk_core``
stays at 1215.84 um because the top's root drives one buffer beside each slice
clock pin, and the top's tree is balanced on that place in all four copies. The
top drives ``rst_core_n`` from a register within one short hop of its pin
(floorplan guide, Slice, Port budgets).

Power
-----

The engine has one supply, ``VDD`` (1.2 V typical, 1.08 V at the slow corner and
1.32 V at the fast one), and ground, ``VSS``. The SRAMs' array and periphery
supplies are joined to ``VDD`` inside the slice. The supply pins are the top's
TopMetal2 straps, which run across the die from x = 4.80 um to 2824.32 um:

=======  ======  ===========  =================================  ===================
Net      Straps  Width (um)   Lower edges (um)                   Run
=======  ======  ===========  =================================  ===================
``VDD``  70      5.0          y = 31.28 + 40k, k = 0 to 69       ``engine-route-10``
``VSS``  71      5.0          y = 11.28 + 40k, k = 0 to 70       ``engine-route-10``
=======  ======  ===========  =================================  ===================

``VDD`` and ``VSS`` alternate every 20 um. Your grid meets these straps on
TopMetal2, the kit's top layer. Continue a strap of the same net in line with
each one at the west and east edges, where the straps stop 4.80 um inside the die
edge, or feed them from above. Inside, the straps reach the slices' TopMetal1
straps (28 ``VDD`` and 29 ``VSS`` a slice, 2.2 um wide, alternating every
22.8 um) and the band's own TopMetal1 straps.

The static drop limit of 3% covers the engine from its pins inward and is shared
between the levels:

=======  =======  =====================  ======  ===================
Level    Net      Worst static drop      Limit   Run
=======  =======  =====================  ======  ===================
slice    ``VDD``  0.043% (0.520 mV)      2%      ``slice-route-9``
slice    ``VSS``  0.052% (0.625 mV)      2%      ``slice-route-9``
top      ``VDD``  0.045% (0.535 mV)      1%      ``engine-route-10``
top      ``VSS``  0.234% (2.80 mV)       1%      ``engine-route-10``
=======  =======  =====================  ======  ===================

These figures assume an ideal supply over the whole area of every supply pin.
Neither sign-off configuration gives feed points (``[power]`` has no
``sources``), so sign-off's ir check fed each net over all its pin shapes on the
level's top supply layer. In the slice these are the 28 and 29 TopMetal1 straps,
and in the top the 70 and 71 TopMetal2 straps, each held at 1.2 V or 0 V along
its full length. The current was that of the full-load workload window at the
typical corner, 34.8 mW a slice (``slice-route-9``) and 150.5 mW for the engine
with its four slices (``engine-route-10``), where each slice draws its run's power
as one instance. The drop in your own grid up to and along the straps is
therefore in neither figure. A grid that feeds the straps only at their ends was
not analyzed. To check yours, give its feed points to the ir check as sources.
Both figures are estimates, because the power is typical only and the SRAMs draw
their typical Liberty power at their abstract's supply pins.

Clocks
------

=============  =====  ===========================  ==========================================
Clock          Dir    Period                       Use
=============  =====  ===========================  ==========================================
``clk_core``   in     8.333 ns (120 MHz)           core, slices and image port, and the
                                                   40 ns (25 MHz) scan clock in test mode
``clk_acq``    in     25 ns (40 MHz)               acquisition link, asynchronous to
                                                   ``clk_core``
``clk_axi``    out    16.667 ns (60 MHz)           register port, ``clk_core`` divided by
                                                   two and forwarded
=============  =====  ===========================  ==========================================

The constraints use 0.25 ns setup and 0.05 ns hold uncertainty on every clock,
5% early and late derates on cells and wires, and an ``sg13g2_buf_8`` driving
each clock input.

``clk_axi`` leaves the divider through buffers of its own and rises on every
second rising edge of ``clk_core``. The master of the register port must take
``clk_axi`` as its clock. Its rising edge reaches the pin this long after the
``clk_core`` edge at the ``clk_core`` pin, early to late with the derates and the
constraints' 10 fF load (``make flat-clock-axi``):

======  ===============  =================
Corner  ``clk_axi`` at   Run
        its pin (ns)
======  ===============  =================
slow    3.54 to 3.91     ``engine-flat-5``
typ     2.27 to 2.51     ``engine-flat-5``
fast    1.57 to 1.73     ``engine-flat-5``
======  ===============  =================

The Liberty views carry this arc from ``clk_core`` to ``clk_axi``, so your timing
can use your own load. Because the divider is held low while both the core and
the AXI resets are asserted, ``clk_axi`` leaves power-up in a known phase.

The tree inside the engine presents the following insertion delay at its clock
pins. Each figure is the mean latency of the registers at the top's own ports,
taken midway between early and late arrival, from the edge at the clock pin
(``clk_axi_int``, the register-port domain, counts from ``clk_core``). The skew
is the port register farthest from that mean, against sign-off's window.

===============  =====  ======  ==============  ==================  ======  ===================
Clock            Mode   Corner  Mean (ns)       Farthest (ns)       Window  Run
===============  =====  ======  ==============  ==================  ======  ===================
``clk_core``     func   slow    2.649           0.065               0.5     ``engine-route-10``
``clk_core``     func   fast    1.107           0.051               0.5     ``engine-route-10``
``clk_acq``      func   slow    1.648           0.081               0.75    ``engine-route-10``
``clk_acq``      func   fast    0.675           0.045               0.75    ``engine-route-10``
``clk_axi_int``  func   slow    4.853           0.069               0.5     ``engine-route-10``
``clk_axi_int``  func   fast    1.955           0.022               0.5     ``engine-route-10``
``clk_core``     shift  slow    2.791           0.712               1.2     ``engine-route-10``
``clk_core``     shift  fast    1.153           0.284               1.2     ``engine-route-10``
===============  =====  ======  ==============  ==================  ======  ===================

Balance your tree so that the registers that talk to the engine see each edge
at about these times after it reaches the pin. Over all 18,133 ``clk_core``
registers of the flat engine, the slices' included, the latency spans 1.91 to
2.84 ns at the slow corner and 0.82 to 1.21 ns at the fast corner
(``engine-flat-5``). The Liberty views carry the tree as the minimum and maximum
clock tree paths of each clock pin.

Port budgets
------------

Engine ports
~~~~~~~~~~~~

Each budget is the time left outside the engine in the clock period. It counts
from the clock edge as it reaches the engine's port registers on that clock
(their mean arrival, given above), except at the register port, whose budgets
count from ``clk_axi`` at its pin. An input's maximum is the latest time after
that edge at which the input may settle at the pin, and its minimum the earliest
at which it may change. An output's maximum is the time your side needs between
the pin and its capturing edge, and its minimum the hold your side needs. Inputs
are driven by ``sg13g2_buf_4`` in the constraints.

==============  ==============================================  ===============  ============  ============  ======
Interface       Ports                                           Clock            In, max/min   Out, max/min  Load
                                                                                 (ns)          (ns)          (fF)
==============  ==============================================  ===============  ============  ============  ======
acquisition     ``acq_valid``, ``acq_data``, ``acq_first``,     ``clk_acq``      10.0 / 0.0    10.0 / 0.0    10
                ``acq_last`` in, ``acq_ready`` out
image           ``img_ready`` in, ``img_valid``, ``img_data``,  ``clk_core``     4.6 / 0.0     4.6 / 0.0     20
                ``img_last`` out
register        every ``axi_*`` port, ``axi_rst_n`` and         ``clk_axi`` at   8.3 / 0.0     8.3 / 0.0     10
                ``axi_irq`` included                            its pin
scan            ``scan_en``, chains 0 to 15, 18 and 19          ``clk_core``     1.667 / 0.0   1.667 / 0.0   10
scan            chain 16                                        ``clk_acq``      5.0 / 0.0     5.0 / 0.0     10
scan            chain 17                                        ``clk_axi_int``  3.334 / 0.0   3.334 / 0.0   10
==============  ==============================================  ===============  ============  ============  ======

The scan ports get 20% of their chain's clock period in functional mode, where
``scan_en`` is held low. In scan shift every port gets 8.0 ns in and out, 20% of
the 40 ns shift period on ``clk_core``. The reset inputs are asynchronous and must
stay low for at least 400 ns. They are timed only into their synchronizers,
within one core period and without a hold check. ``test_mode`` is static and
held low in functional operation.

Slice ports
~~~~~~~~~~~

Each slice port is registered at the slice edge and meets a register in the
center band across one hop of the top's wiring. The slice's budgets count from
the mean ``clk_core`` arrival at the slice's registers. One budget serves all four
copies, because mirroring puts every copy's pin span at the same place relative
to the die center (floorplan guide, Slice, Port budgets).

===========  =================================================  ===========  ============
Group        Ports                                              In, max/min  Out, max/min
                                                                (ns)         (ns)
===========  =================================================  ===========  ============
crossbar     ``xm_rsp_*`` and ``xs_req_*`` in, ``xm_req_*``     5.0 / 0.1    5.0 / 0.0
             and ``xs_rsp_*`` out
sequencer    ``ctl_*`` in, ``ctl_done`` out                     5.0 / 0.1    5.0 / 0.0
quadrant     ``slice_id``                                       5.0 / 0.1
reset        ``rst_core_n``                                     2.5 / 0.1
scan         ``scan_en``, ``scan_in``, ``scan_out``             1.667 / 0.0  1.667 / 0.0
shift        every port, in scan shift                          8.0 / 0.0    8.0 / 0.0
===========  =================================================  ===========  ============

Inputs are driven by ``sg13g2_buf_4`` and outputs see 50 fF. In the slice's own
sign-off its port registers lie within 0.132 ns of their mean of 1.489 ns at the
slow corner (``slice-route-9``).

The flat timing of the whole engine shows the budgets held in all four
placements. The table gives the worst slack of every path that enters or leaves
each copy through its signal pins, data and reset paths together.

=======  ========  ============  ============  ============  ============  =================
Mode     Copy      Setup, slow   Hold, slow    Setup, fast   Hold, fast    Run
                   (ns)          (ns)          (ns)          (ns)
=======  ========  ============  ============  ============  ============  =================
func     u_slice0  0.713         0.611         4.420         0.205         ``engine-flat-5``
func     u_slice1  1.339         0.517         4.684         0.187         ``engine-flat-5``
func     u_slice2  1.503         0.606         4.699         0.204         ``engine-flat-5``
func     u_slice3  1.664         0.605         4.770         0.191         ``engine-flat-5``
shift    u_slice0  24.943        0.612         29.030        0.205         ``engine-flat-5``
shift    u_slice1  25.199        0.517         29.132        0.187         ``engine-flat-5``
shift    u_slice2  24.533        0.606         28.820        0.204         ``engine-flat-5``
shift    u_slice3  24.920        0.605         28.997        0.191         ``engine-flat-5``
capture  u_slice0  24.943        0.611         29.030        0.205         ``engine-flat-5``
capture  u_slice1  25.199        0.517         29.132        0.187         ``engine-flat-5``
capture  u_slice2  24.533        0.606         28.820        0.204         ``engine-flat-5``
capture  u_slice3  24.920        0.605         28.997        0.191         ``engine-flat-5``
=======  ========  ============  ============  ============  ============  =================

The flat timing reports list only the ten worst boundary paths of each kind, so
each copy's worst slack was timed on its own pins in a session that reads the
same netlists, parasitics and constraints (``make flat-copy-slack``). Where a copy appears in the reports,
the two agree. The setup figures are led by the scan inputs and the resets in
functional mode and by ``rst_core_n`` in shift and capture, and the hold figures
by the sequencer's and the crossbar's data into the slices.

The clock reaches the port registers of every copy within the 0.5 ns window of
the functional mode:

=============  ======  ==========  ==========  ==========  ==========  =================
Group          Orient  Mean, slow  Farthest,   Mean, fast  Farthest,   Run
                       (ns)        slow (ns)   (ns)        fast (ns)
=============  ======  ==========  ==========  ==========  ==========  =================
``u_slice0``   R0      2.645       0.053       1.114       0.039       ``engine-flat-5``
``u_slice1``   MY      2.668       0.067       1.117       0.036       ``engine-flat-5``
``u_slice2``   MX      2.629       0.069       1.106       0.047       ``engine-flat-5``
``u_slice3``   R180    2.636       0.063       1.109       0.044       ``engine-flat-5``
center         none    2.600       0.113       1.091       0.102       ``engine-flat-5``
=============  ======  ==========  ==========  ==========  ==========  =================

The farthest figure is measured from the mean of all ``clk_core`` registers
(2.663 ns slow, 1.138 ns fast). In the slices the farthest port register is the
earliest one, ``ctl_scale_q[3]``, in every copy and at both corners but one. In
``u_slice1`` at the slow corner it is the latest one, ``xs_req_data_q[21]``. The
center's port registers arrive ahead of the mean, by up to 0.113 ns at the slow
corner (``u_crossbar/xs_req_data[14]``) and 0.102 ns at the fast corner
(``u_sequencer/ctl_first``).

Resets
------

==============  ===============  ====================================================
Reset           Synchronized on  Effect when asserted alone
==============  ===============  ====================================================
``rst_core_n``  ``clk_core``     Stops the core at once. A frame in progress is
                                 lost, and an image in progress ends without
                                 ``img_last``. The FIFO is cleared. The registers
                                 keep their contents and ``STATUS.ABORT`` records
                                 the abort. ``clk_axi`` keeps running.
``rst_acq_n``   ``clk_acq``      Clears the FIFO. A frame whose last ``acq_last``
                                 has not been accepted is aborted and
                                 ``STATUS.ABORT`` is set.
``rst_axi_n``   ``clk_core``     Returns every register to its reset value and pulls
                                 ``axi_rst_n`` low. A frame whose last ``acq_last``
                                 has not been accepted is aborted without a record.
                                 ``clk_axi`` keeps running.
==============  ===============  ====================================================

The resets need no order. At power-up, assert all three together with
``clk_core`` and ``clk_acq`` running, hold them low for at least 400 ns (16
``clk_acq`` periods, which covers every synchronizer, the 16-cycle hold-off and
the FIFO's pointer handshake), and release them in any order. Each reset is
synchronized on its clock in assertion and in release, so it acts only while
that clock runs. The full rules are in the specification (Clocks, resets and
modes) and the interface description (Reset of one domain alone).

No port accepts a transfer while the logic behind it is in reset. After a
reset you may start each interface as follows:

=================  ================================================  ===================
Interface          First transfer                                    Run
=================  ================================================  ===================
acquisition link   After ``acq_ready`` has fallen and risen again,   specified
                   or 400 ns after the reset ends.
register port      After ``axi_rst_n`` rises, at the 16th to 20th    specified
                   rising ``clk_axi`` edge after ``rst_axi_n``
                   rises.
register port      At power-up ``axi_rst_n`` rose 270.9 ns after     ``signoff-clean-2``
                   the release.
image port         The engine starts ``img_valid`` on its own, and   specified
                   ``img_ready`` may be driven at any time.
=================  ================================================  ===================

Reset the register-port master with ``axi_rst_n``. It is low while the AXI
domain is in reset, falls within 12 core cycles of ``rst_axi_n`` falling and
rises 16 ``clk_axi`` cycles after the synchronized release. Because ``clk_axi``
runs through an AXI reset alone, and restarts before ``axi_rst_n`` rises after
power-up, a master with a synchronous reset sees clock edges while its reset is
low. From an unknown state, every control output is known at most 56.2 ns after
the resets are asserted, at the RTL, synthesized and routed levels
(``signoff-clean-2``).

Scan and test
-------------

=========  =============  ===========  ===============================  =================
Mode       ``test_mode``  ``scan_en``  Clocks                           Timed by
=========  =============  ===========  ===============================  =================
func       0              0            as in Clocks                     sign-off, flat
shift      1              1            ``clk_core`` at 40 ns reaches    sign-off, flat
                                       every flop
capture    1              0            ``clk_core`` at 40 ns reaches    flat only
                                       every flop
=========  =============  ===========  ===============================  =================

``test_mode`` alone selects the test clocks and the reset bypasses. With it high,
``clk_core`` clocks every flop through the test multiplexers, ``clk_acq`` and the
divider are shut out, ``clk_axi`` carries the divider register's output as data,
and the reset pins reach the flops directly. Hold the three resets high during
shift and capture unless a pattern means to reset. ``scan_en`` selects the scan
path and holds every clock gate open. Tie ``test_mode`` and ``scan_en`` low in
functional operation.

The engine has 20 chains. Slice ``s`` carries its four chains on ``scan_in`` and
``scan_out`` bits ``4s`` to ``4s + 3``, and the top's own chains are bits 16 to
19, one clock domain to a chain:

=======================  =============  ========================  ===================
Chains                   Length         Clock in functional mode  Run
=======================  =============  ========================  ===================
``4s``, ``4s + 2``       990            ``clk_core``              ``signoff-clean-2``
``4s + 1``, ``4s + 3``   991            ``clk_core``              ``signoff-clean-2``
16                       1,064          ``clk_acq``               ``signoff-clean-2``
17                       1,105          ``clk_axi_int``           ``signoff-clean-2``
18, 19                   1,134, 1,135   ``clk_core``              ``signoff-clean-2``
=======================  =============  ========================  ===================

Every flop is in a chain (3,962 in each slice, 4,438 in the top). A pattern
shifted through all twenty chains of the routed netlists came out unchanged,
and the traced lengths agree with the simulated ones (``signoff-clean-2``).

Capture is not a sign-off mode, so it is timed only flat, with the capture
constraints (``test_mode`` high, ``scan_en`` low, ``clk_core`` at 40 ns). Paths
between the acquisition, core and register-port registers, which are crossings
in functional mode, are then paths of one clock, and their hold is checked there.

=======  ======  ============  ===========  ===================
Mode     Corner  Setup (ns)    Hold (ns)    Run
=======  ======  ============  ===========  ===================
shift    slow    +21.031       +0.295       ``engine-route-10``
shift    fast    +22.566       +0.099       ``engine-route-10``
shift    slow    +20.761       +0.261       ``engine-flat-5``
shift    fast    +22.451       +0.080       ``engine-flat-5``
capture  slow    +20.761       +0.260       ``engine-flat-5``
capture  fast    +22.451       +0.080       ``engine-flat-5``
=======  ======  ============  ===========  ===================

The ``engine-route-10`` rows are sign-off's, with the slices as Liberty views,
and the ``engine-flat-5`` rows are the flat timing of both levels.

Hand-off views
--------------

``make views`` writes the views of both levels from their final layouts. Corner
``slow`` is ``slow_1p08V_125C``, ``typ`` is ``typ_1p20V_25C`` and ``fast`` is
``fast_1p32V_m40C`` (the SRAMs' fast view is at -55 C).

=========  ========================================  ==========================================
View       Slice, in ``build/slice/views/``          Engine, in ``build/engine/views/``
=========  ========================================  ==========================================
GDS        ``mig_slice.gds``                         ``mig_engine.gds``
LEF        ``mig_slice.lef``                         ``mig_engine.lef``
netlist    ``mig_slice.v``                           ``mig_engine.v``
Liberty    ``mig_slice_slow.lib``, ``_typ.lib``,     ``mig_engine_slow.lib``, ``_typ.lib``,
           ``_fast.lib``                             ``_fast.lib``
SPEF       ``mig_slice_slow.spef``, ``_typ.spef``,   ``mig_engine_slow.spef``, ``_typ.spef``,
           ``_fast.spef``                            ``_fast.spef``
SDC        ``mig_slice_func.sdc``,                   ``mig_engine_func.sdc``,
           ``mig_slice_shift.sdc``                   ``mig_engine_shift.sdc``,
                                                     ``mig_engine_capture.sdc``
=========  ========================================  ==========================================

Each view is made from the level's final layout:

* The GDS is the final layout merged with the kit's SRAM GDS, and in the engine
  with the slice's GDS as well.
* The LEF is the abstract of the final layout, with every used layer blocked
  over the die and the supply pins on the top supply layer (TopMetal1 in the
  slice, TopMetal2 in the engine).
* The netlist is the final netlist without fill cells. The engine's netlist
  instantiates ``mig_slice`` four times.
* The typical SPEF is one extraction of the final layout with the kit's nominal
  rules. The slow and fast files take 1.12 and 0.88 times its capacitance, the
  spread that sign-off uses, and keep its resistance. The engine's files hold
  the top's own nets only, so each slice copy takes the slice's SPEF.
* Each Liberty view is a timing model of the final layout, written in a session
  of its own with that corner's cell library, the SRAM view (slice) or the
  slice's view of the same corner (engine), and that corner's SPEF. The
  functional constraints are read after the clock tree, without the clock ports'
  driving cell, and the model carries no source latency. The views therefore
  model functional mode only.
* Each SDC holds the level's constraints of one mode, as read after the clock
  tree in the slow-corner session. The engine has func, shift and capture
  files. The slice has func and shift files only, because ``test_mode`` has no
  load inside the slice. Its capture mode is therefore its functional mode, and
  ``mig_slice_func.sdc`` times it at the tighter functional period.

The engine's Liberty view takes the slices through their own Liberty views, so
paths inside the slices reach it only through the slices' arcs. Time shift and
capture on the netlists and SPEF with the mode's SDC, and the slice's capture
paths with ``mig_slice_func.sdc``.

The following figures rest on models that are not extracted silicon, and are
estimates:

* Power and static drop are typical only (``slice-route-9``, ``engine-route-10``,
  ``power-ratio-5``). In sign-off's power and drop the SRAMs' power comes from the
  kit's typical Liberty view, and their current is drawn at the supply pins of
  their abstract. The idle ratio leaves the SRAMs out.
* The slow and fast SPEF and Liberty views scale a nominal extraction instead of
  extracting at the corner. The sign-off and flat figures on this page use
  sign-off's own extraction at each corner.
* The fast views and the flat timing at the fast corner pair the cells at -40 C
  with the SRAMs at -55 C, the kit's only fast SRAM view.
* The remote-read latency is simulated on the RTL with the kit's behavioral SRAM
  model (``engine-flat-5``).

All timing uses the kit's SRAM Liberty views at the slow, typical and fast
corners, so no timing figure rests on a typical-only SRAM model.

Acceptance figures
------------------

Remote read
~~~~~~~~~~~

A remote read takes exactly nine cycles from request to data, the farthest
quadrant included (specification, Remote read). In simulation every one of the
3,072 reads of one corner turn, over all twelve pairs of slices, took nine
cycles, and so did the reads of ``u_slice0`` from the farthest quadrant,
``u_slice3``. The same bench with one extra register on the response wires fails,
as it must. The latency was simulated on the RTL only.

=====================================================================  ========  =================
Figure                                                                 Value     Run
=====================================================================  ========  =================
Request to data, every pair of slices                                  9 cycles  ``engine-flat-5``
Request to data, farthest quadrant (``u_slice0`` from ``u_slice3``)    9 cycles  ``engine-flat-5``
=====================================================================  ========  =================

Every hop between the stations meets setup and hold at both corners. The table
gives each hop's worst slack over the twelve pairs, timed flat on the routed
layouts in functional mode. A hop ends at the functional inputs of its
registers. The center request counts every ``xs_req_*`` register, load data
included, and the SRAM hop every request pin, write enable included, so both
figures bound a read from below.

===  ===================================  ===========  ==========  ===========  ==========  =================
Hop  From, to                             Setup, slow  Hold, slow  Setup, fast  Hold, fast  Run
                                          (ns)         (ns)        (ns)         (ns)
===  ===================================  ===========  ==========  ===========  ==========  =================
1    address generator, master port-out   6.777        0.517       7.568        0.186       ``engine-flat-5``
2    master port-out, center request      3.610        1.157       6.507        0.398       ``engine-flat-5``
3    center request, target port-in       4.463        0.517       6.813        0.187       ``engine-flat-5``
4    target port-in, bank request         2.219        1.159       5.858        0.407       ``engine-flat-5``
5    bank request, SRAM                   5.530        0.391       7.039        0.110       ``engine-flat-5``
6    SRAM, read-data register             1.279        5.274       5.599        1.850       ``engine-flat-5``
7    read-data register, target port-out  4.063        1.226       6.669        0.436       ``engine-flat-5``
8    target port-out, center response     2.508        1.418       6.079        0.471       ``engine-flat-5``
9    center response, master port-in      5.253        0.592       7.032        0.215       ``engine-flat-5``
===  ===================================  ===========  ==========  ===========  ==========  =================

The tightest setup is the SRAM read into the read-data register, which carries
the SRAM clock's advance, and the tightest hold is the bank request into the
SRAM at the fast corner.

Idle power
~~~~~~~~~~

The standard-cell power of the engine idle is 6.2% of its power at full load,
against a limit of 15%.

==================================  ===========  =================
Figure                              Value        Run
==================================  ===========  =================
Full load, standard cells           118.0 mW     ``power-ratio-5``
Idle, standard cells                7.3 mW       ``power-ratio-5``
Idle against full load              6.2%         ``power-ratio-5``
==================================  ===========  =================

The activity comes from a zero-delay simulation of the routed top netlist with
the slice's hand-off netlist in each quadrant, run by the testbench and recorded
over each window. The full-load window is the ``workload`` test from 55,316 ns to
593,341 ns, three steady angle periods, and the idle window is the ``idle`` test
from 5,363 ns to 25,365 ns, 2,400 core cycles with the engine enabled and no
frame to take. Power is reported at the typical corner
(``typ_1p20V_25C``) with the top's routed parasitics and the slice's typical
SPEF, and 99.0% of the pins are annotated. The SRAMs are left out of both
figures, and glitches are not counted, so the ratio is an estimate. Idle power is
led by the top's flops (2.2 mW) and by its combinational cells (2.1 mW). Of the
latter, 2.0 mW are the buffers, inverters and multiplexers of the top's clock
tree, which toggle with the free-running clock.
