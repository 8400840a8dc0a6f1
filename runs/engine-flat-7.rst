Flat timing of release 1.4 (engine-flat-7)
==========================================

The flat checks of ``make signoff`` in run ``signoff-clean-6`` (commit 097264c)
read both levels' routed netlists and sign-off parasitics together. Setup,
the remote read and the latency check pass, but hold fails in scan shift and
capture at the fast corner, and the center's port registers fall outside the
skew window at the slow corner. Release 1.3 passed all of them
(``signoff-clean-5``).

::

    flat: func  setup slow_1p08V_125C  WNS    0.690 ns  TNS     0.000 ns  0 failing endpoints
    flat: func  hold  fast_1p32V_m40C  WNS    0.040 ns  TNS     0.000 ns  0 failing endpoints
    flat: shift hold  slow_1p08V_125C  WNS   -0.016 ns  TNS    -0.056 ns  6 failing endpoints
    flat: shift hold  fast_1p32V_m40C  WNS   -0.033 ns  TNS    -2.218 ns  187 failing endpoints
    flat:   center    650 port registers  latency 2.177 to 2.970 ns  mean 2.794 ns  skew 0.793 ns
            farthest 0.522 ns from the mean (u_crossbar/xm_rsp_data[25]$_DFFE_PP_)  32 over the window
    flat: remote read hops pass in func at slow_1p08V_125C

Release 1.3 had hold +0.078 ns in every mode and the center's port registers
at 2.278 to 2.727 ns (0.449 ns of skew, none outside the window).

Paths
-----

The worst shift hold paths run from ``acq_data`` into the FIFO entries. In
shift the acquisition domain takes ``clk_core`` through its test multiplexer,
and the input budgets count from the mean arrival of ``clk_core`` over both
levels (1.015 ns at fast, that of the slices' registers), while the entry
registers see the clock at 1.313 ns. The second padding pass of the tree
(``engine-skew-1``) put the acquisition domain about 0.1 ns later than
release 1.3's, and the sign-off of the top alone, which counts the budgets
from the top's own registers, passes them at +0.097 ns. In functional mode the
worst hold is ``img_ready`` into the image reader's ``done`` (+0.040 ns at
fast, target +0.05 ns), since ``done`` now hangs on the port branch.

The center's port registers spread wider because the band's own groups are
padded differently since the port branch took ten registers off the band net:
the tree builder then built the band's tree 0.65 ns shorter than the gate
groups, and five ``sg13g2_buf_8`` ahead of the band's tree brought it level at
the tree step. The early ``xm_rsp_data`` registers of the crossbar were not
traced further.

Attempts
--------

Two working builds (``r14b``) changed the top's tree script alone, on the slice
of this run, and ran the top's sign-off checks and the flat checks:

====================================  ============  ==============  ==============  ===================
Build                                 Hold, func,   Hold, shift,    Center skew,    ``clk_acq`` port
                                      fast (ns)     fast (ns)       slow (ns)       skew, slow (ns)
====================================  ============  ==============  ==============  ===================
``signoff-clean-6``                   +0.040        -0.033          0.793 (32 out)  0.038
no second pass for ``clk_acq`` (a4)   +0.049        -0.002          0.757 (0 out)   not read
no second pass at all (a5)            +0.025        -0.010          0.655 (0 out)   0.193
====================================  ============  ==============  ==============  ===================

Neither closed shift hold, and a5 also lost setup on the top (+0.477 ns) and
the acquisition domain's port skew. The cause is not found, so neither was
kept. The items stand in ``signoff/pending`` as ``flat-hold`` and
``flat-port-skew``. A next step is to give the top's hold repair the flat
budgets of the functional inputs, which the top alone cannot see.

Not run
-------

The attempts ran no DRC, LVS, power or function check and no clean build.
