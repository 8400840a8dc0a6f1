Flat timing of the routed engine
================================

Run ``engine-flat-1`` times the routed engine flat: the top's final netlist
with the slice's final netlist linked into all four copies, each copy's
parasitics read at its instance path and the top's parasitics, one session for
each mode and corner. Sign-off times the top with the slice's Liberty view, so
paths inside a copy and the copies' real clock trees are seen only here.

You run it with ``make flat-timing``. The slice was taken from the sign-off run
in ``build/signoff/slice`` and the top from ``build/signoff/engine-quick``, the
newest runs made from the current layouts (``final.def`` of the slice
``825be2b534d6``, of the engine ``c06fb60ecf46``, by SHA-256). Each session
takes 5 to 8 seconds on 4 threads, and ``make flat-checks`` runs all four checks
of the engine in about two minutes.

Results
-------

Every mode and corner meets setup and hold, and no endpoint fails.

=====  ======================  ===========  ==========  ==========  =========
Mode   Corner                  Setup WNS    Setup TNS   Hold WNS    Hold TNS
=====  ======================  ===========  ==========  ==========  =========
func   slow_1p08V_125C         +0.294 ns    0           +0.331 ns   0
func   typ_1p20V_25C           +2.238 ns    0           +0.194 ns   0
func   fast_1p32V_m40C         +2.688 ns    0           +0.080 ns   0
shift  slow_1p08V_125C         +19.921 ns   0           +0.331 ns   0
shift  typ_1p20V_25C           +21.422 ns   0           +0.129 ns   0
shift  fast_1p32V_m40C         +22.263 ns   0           +0.060 ns   0
=====  ======================  ===========  ==========  ==========  =========

The worst setup path is inside the slices, the accumulate write-back that the
slice's own sign-off also reports at +0.294 ns. The worst hold in functional
mode is in the sequencer (``ctl_coef_a[5]`` to ``ctl_phase0[5]``, +0.080 ns),
and in shift mode on the forwarded ``clk_axi`` (+0.060 ns).

The worst paths across a slice boundary, data and reset listed apart:

::

    func slow setup  2.270  u_slice0/xs_rsp_valid_q$_DFF_PN0_/Q -> u_crossbar/img_rsp_data[11]$_DFFE_PP_/D
    func slow setup  1.718  u_reset_ctrl.u_core_sync.u_sync.stable$_DFF_P_/Q -> u_slice1/g_bank[3].u_bank.mem_enable$_DFF_PN0_/RESET_B
    func fast hold   0.106  u_crossbar/xs_req_data[44]$_DFFE_PP_/Q -> u_slice0/xs_req_data_q[44]$_DFF_P_/D
    func fast hold   0.109  u_crossbar/xs_req_addr[26]$_DFF_P_/Q -> u_slice2/xs_req_addr_q[8]$_DFF_P_/D
    func fast hold   0.112  u_crossbar/xm_rsp_data[64]$_DFFE_PP_/Q -> u_slice1/xm_rsp_data_q[0]$_DFF_P_/D

The reset recovery into the slices (+1.718 ns at the slow corner) is the
tightest boundary path for setup. The hold into the slices' port-in registers
is the tightest for hold, because the center registers are clocked about
0.16 ns ahead of the slices' port registers at the fast corner (see run
``engine-port-skew-1``).

Parasitics
----------

All drivers with loads are annotated. Four bits of the register port
(``axi_araddr[1:0]``, ``axi_awaddr[1:0]``) are declared but drive nothing and
have no net. Every slice pin is found in the top's parasitics for all four
copies, and in the slice's own except ``test_mode`` and ``xm_rsp_valid``,
which no cell of the slice reads. The script checks the two sides of each
boundary net in their files, because the timer counts a net as annotated once
either side is read.

When no sign-off run matches the engine's current layout, the target extracts
the top itself with the kit's rules and scales the capacitance by 1.12 and 0.88
for the slow and fast corners. That extraction was compared against sign-off's
on the same layout, by the boundary hops of run ``engine-remote-read-1``:

================================  ===========  =============  ==============
Hop, worst over the pairs         Sign-off     Own            Difference
================================  ===========  =============  ==============
Port-out to center, setup, slow   +3.544 ns    +3.562 ns      +0.018 ns
Port-out to center, response      +2.288 ns    +2.257 ns      -0.031 ns
Center to port-in, hold, fast     +0.106 ns    +0.111 ns      +0.005 ns
Center response, hold, fast       +0.112 ns    +0.112 ns      0.000 ns
================================  ===========  =============  ==============

Checks of the check
-------------------

Each failure below was made on purpose and stopped the run with exit 1:

::

    flat: FAIL, .../bad_slice/parasitics/fast_1p32V_m40C.spef is missing
    flat: FAIL, 12 drivers with loads have no parasitics: u_slice0/_23494_/Y ...
    flat: FAIL, 12 slice pins lack parasitics on one side: {u_slice0/clk_core (slice)} ...
    flat: func  setup slow_1p08V_125C  WNS   -4.287 ns  TNS -12794.247 ns  9126 failing endpoints

The first came from a slice run without its fast parasitics, the second and
third from slice parasitics with three internal nets or the first three port
nets left out, and the last from a 5.0 ns clock.

Unchecked
---------

The flat sessions read the top's constraints alone. The port budgets of the top
then count from the mean arrival over every register of the flat design, the
slices' 16,000 included, which is about 0.2 ns later than over the top's own.
The top's ports are therefore judged by sign-off, whose run of the same layout
fails hold by 0.044 ns on ``img_ready`` to ``u_image_reader/done`` in shift
mode at the fast corner, a path that passes here. Slew, capacitance and
fanout limits, pulse widths and clock gating checks are not reported by these
scripts.
