Run engine-skew-1: port-register branch of the top's clock tree
===============================================================

The top was rebuilt from synthesis with ECO 1 folded into the RTL, on the
slice views of ``signoff-clean-5``, and signed off with ``--only
parasitics,slack,clocks,electrical`` after each change of the tree scripts.
Run ``base-1`` is the folded RTL with the release 1.3 tree scripts (commit
87bb94f). Runs ``skew-1`` to ``skew-3`` are working builds leading to commit
db45576. No slice, DRC, LVS, power or function check was run here.

Cause
-----

The cause is that of the ECO 1 skew record: the ungated ``clk_core`` registers
on port paths hang on the leaves of the band's tree, while most of the top's
registers sit behind register gates whose trees add 0.4 to 0.6 ns below the
leaves. In ``base-1`` the image reader's ``img_valid`` was the farthest:

::

    port_skew/func/slow_1p08V_125C/clk_core 0.45959 ns (at most 0.5),
        u_image_reader/img_valid$_DFFE_PN0P_/CLK at 2.281, mean 2.74

ECO 1's delay cell moved ``done`` alone. Ten such registers exist, all in the
image reader:

::

    tree: port register u_image_reader/active$_DFFE_PN0P_
    tree: port register u_image_reader/buffer_read\[0\]$_DFFE_PN0P_  (and [1] to [4])
    tree: port register u_image_reader/done$_DFF_PN0_
    tree: port register u_image_reader/img_last$_DFFE_PN0P_
    ...
    tree: 10 ungated port registers behind clk_port_branch9336 in 2 leaves, off clk_band9322 until the tree is built

Fix
---

Before the tree is built, the tree script finds every ungated ``clk_core``
register that a data input reaches or that reaches a data output, and puts it
behind its own branch buffer with two leaf buffers (the builder leaves a net of
ten sinks unbuffered, so the leaves are placed by the script). Once the unit
gates hang, the branch joins the band net and takes delay buffers until its
registers reach the band's mean at slow.

The first attempt (``skew-1``) brought ``clk_core`` to 0.144 ns, but the band's
own ungated tree then came 0.655 ns before the gate groups and took one
``sg13g2_buf_2`` ahead of four tree buffers, which added 0.9 ns in one step.
Delays ahead of several tree buffers are now ``sg13g2_buf_8`` (0.1 ns a step).
The acquisition domain's worst register also stayed 0.13 ns late, as in
``base-1``, because a pad shared by several gates carried one group past the
aim. A second pass now pads the ungated registers and every gate to the latest
group:

::

    before: tree: clk_acq, 8 gates in 1 clusters on _1157_, 10 delay buffers, aim 1.706 ns,
            spread 0.854 ns before and 0.234 ns after
    after:  tree: clk_acq, 8 gates in 1 clusters on _1157_, 21 delay buffers, aim 1.868 ns,
            spread 0.855 ns before and 0.063 ns after
            tree: port branch, 10 registers, 0.656 ns ahead of the band mean before and
            -0.022 ns after 1 delay buffers (slow)

With the acquisition domain later, the forwarded clock's hold in shift (divider
to ``clk_axi``) fell to 0.025 ns at fast in ``skew-2``. The divider's lead on
the center registers (``CTS_DIVIDER_LEAD``) went from 0.6 to 0.4 ns, which
brought it to 0.156 ns in ``skew-3`` and the shift port skew below release
1.3's.

Results
-------

=========================================  ===========  ==========  ==========  ==========  ==========
Figure (sign-off, top)                     Release 1.3  ``base-1``  ``skew-1``  ``skew-2``  ``skew-3``
=========================================  ===========  ==========  ==========  ==========  ==========
Port skew ``clk_core``, func, slow         0.440        0.460       0.144       0.146       0.143
Port skew ``clk_core``, func, typ          0.292        0.286       0.091       0.095       0.094
Port skew ``clk_core``, func, fast         0.207        0.187       0.070       0.074       0.073
Port skew ``clk_acq``, func, slow          0.123        0.131       0.132       0.067       0.064
Port skew ``clk_axi_int``, func, slow      0.048        0.031       0.036       0.023       0.050
Port skew ``clk_core``, shift, slow        0.838        0.883       0.952       0.976       0.759
Setup, func, slow                          +0.490       +0.725      +0.383      +1.012      +0.395
Hold, func and shift, fast                 +0.094       +0.093      +0.098      +0.093      +0.099
Output hold ``clk_axi``, shift, fast       over 0.148   +0.185      +0.160      +0.025      over 0.156
=========================================  ===========  ==========  ==========  ==========  ==========

The worst setup path in ``skew-1`` and ``skew-3`` is an AXI input
(``axi_wdata[1]``, ``axi_awaddr[2]``) into ``axi_irq``, whose input is padded
by four hold delay cells; the setup figure moves by a few tenths between
rebuilds with the hold repair there. In ``skew-3`` the ``clk_axi_int`` figure
at slow is 2 ps over release 1.3's (0.050 against 0.048 ns, the reset
controller's ``axi_port_out_q`` early); it was 0.023 to 0.036 ns in the other
builds, and typ and fast are better than release 1.3. These figures are of
working builds on the release slice views; the release figures are those of
the clean sign-off run.
