Engine placement on the slice abstract
======================================

The first placements of the top used a stand-in abstract of the planned slice
outline. Synthesis flattens the top, and only the registers keep their unit's
instance name, so the band regions took in the registers alone (2,416 cells in
the acquisition region). The logic between them spread over the whole free core,
around the die in the 50 um channels, and the reset of the register file ran
through dozens of repair buffers. Run ``engine-place-1`` missed setup by 2.08 ns
at the slow corner, with ideal clocks:

::

    Startpoint: u_reset_ctrl.u_axi_sync.u_sync.stable$_DFF_P_
    Endpoint: u_axi_regs.stolt[15][23]$_DFFE_PP0P_ (recovery check against clk_axi_int)
      0.30    8.63 ^ u_reset_ctrl.u_axi_sync.u_sync.stable$_DFF_P_/Q
      ...     (28 rebuffer and load_slew cells)

Two changes fixed this. Synthesis now keeps the borders of the FIFO,
distributor, image reader, crossbar, sequencer and register file, so their
combinational cells carry the unit's name too, and each region is sized from its
cells' area at 60% fill. Soft blockages over every channel keep global placement
in the band. Run ``engine-place-2`` then met setup with the stand-in abstract.

Run ``engine-place-3`` is the first on the real abstract, written from the
slice's placed database of 04:12, with the outline of 1386.24 x 1213.38 um. The
wider slice made the pair across the die set the side, 2842.56 um, and the band
315 um. Timing is with ideal clocks, placement parasitics, 5% derates and the
functional constraints with ``scan_en`` free.

============================  =================  ================
Figure                        engine-place-3     engine-place-4
============================  =================  ================
Center region fill            60%                45%
Worst setup, slow (ns)        +0.808             -2.531
TNS, slow (ns)                0                  -5.23
Worst hold, fast (ns)         +0.069             +0.069
Tightest global-route spot    112%               103%
Die above 100%                0.4%               0.1%
============================  =================  ================

The ten worst setup endpoints of ``engine-place-3`` at the slow corner:

=======  ==============================================  ==================================
Slack    Start                                           End
=======  ==============================================  ==================================
0.808    ``scan_in[4]``                                  ``u_slice1/scan_in[0]``
1.524    ``u_reset_ctrl.u_core_delay.history[15]``       ``u_slice3/rst_core_n``
1.733    ``img_ready``                                   ``u_image_reader/buffer_read[3]``
1.734    ``img_ready``                                   ``u_image_reader/img_data[34]``
1.738    ``img_ready``                                   ``u_image_reader/img_data[11]``
1.739    ``img_ready``                                   ``u_image_reader/img_data[45]``
1.741    ``img_ready``                                   ``u_image_reader/img_data[59]``
1.743    ``img_ready``                                   ``u_image_reader/img_data[54]``
1.748    ``u_reset_ctrl.u_core_delay.history[15]``       ``u_slice2/rst_core_n``
1.752    ``img_ready``                                   ``u_image_reader/img_data[12]``
=======  ==============================================  ==================================

The scan inputs of the north slices cross the die from the south edge through
the channel between the south slices, 1.3 mm of wire that placement buffers
only for slew (three ``sg13g2_buf_1`` of about 1 ns each). Timing repair after the
tree will size them. The crossbar hops have more than 2.8 ns to spare.

Global routing with the reserves of 0.5 on Metal2, 0.35 on Metal3 and 0.15 above
leaves no edge without a free track, though 1,021 edges exceed the reserved
capacity by 1,395 tracks. The crowding is in the band's middle, from 1400 um to
1600 um across, where the register port and the scan, clock and reset wires
leave the channels and the east slices' pins begin. Widening the center region
(run ``engine-place-4``) eased that spot but stretched the port wires, so the 60%
fill was kept.

.. image:: engine-place-3.png
   :width: 480

Not checked here: clock tree, timing repair, hold repair and detailed routing,
which come after placement; the top's scan chains, which are not yet stitched;
the static drop, which needs the slice's power; and the abstract's clock
latency, which stays ideal until the slice has a tree.
