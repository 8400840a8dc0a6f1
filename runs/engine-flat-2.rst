Flat timing of the routed engine after the top's clock gates
============================================================

Run ``engine-flat-2`` repeats the flat checks of runs ``engine-flat-1`` and
``engine-remote-read-1`` on layout ``engine-route-3``. It ran with
``make flat-checks`` on 4 threads, unchanged. The slice was read from the
sign-off run in ``build/signoff/slice`` and the top from
``build/signoff/engine-full``, the newest runs made from the current layouts
(``final.def`` of the slice ``825be2b534d6``, of the engine ``6b1648e52b27``, by
SHA-256). The engine run matched its layout, so the target did not extract the
top itself. All four copies and the top were annotated as before, with the same
four unloaded ports and the same two slice pins that no cell of the slice reads.

Two of the four checks fail: flat timing in every mode and corner, and the port
skew at the slow and typical corners (run ``engine-port-skew-2``). The remote
read hops and the latency simulation pass.

::

    flat: func  setup slow_1p08V_125C  WNS   -0.607 ns  TNS   -10.011 ns  54 failing endpoints
    flat: func  hold  slow_1p08V_125C  WNS   -0.126 ns  TNS    -3.756 ns  59 failing endpoints
    checks: flat-timing FAIL
    checks: flat-remote-read pass
    checks: flat-port-skew FAIL
    checks: remote-read-latency pass
    checks: 2 failed

Flat timing
-----------

=====  ======================  ===============  ===============  ===============  ===============
Mode   Corner                  Setup WNS,       Setup WNS,       Hold WNS,        Hold WNS,
                               route-2          route-3          route-2          route-3
=====  ======================  ===============  ===============  ===============  ===============
func   slow_1p08V_125C         +0.294 ns        -0.607 ns (54)   +0.331 ns        -0.126 ns (59)
func   typ_1p20V_25C           +2.238 ns        +0.993 ns        +0.194 ns        -0.073 ns (61)
func   fast_1p32V_m40C         +2.688 ns        +1.879 ns        +0.080 ns        -0.067 ns (64)
shift  slow_1p08V_125C         +19.921 ns       +19.951 ns       +0.331 ns        -0.060 ns (26)
shift  typ_1p20V_25C           +21.422 ns       +21.407 ns       +0.129 ns        -0.121 ns (63)
shift  fast_1p32V_m40C         +22.263 ns       +22.209 ns       +0.060 ns        -0.057 ns (64)
=====  ======================  ===============  ===============  ===============  ===============

The failing endpoints are given in parentheses. A separate query on the same
sessions sorted them by endpoint, and every one is a port of the top. No
register-to-register path fails, and no path across a slice boundary.

===================  ======================================  ====================
Check                Endpoints                               Modes and corners
===================  ======================================  ====================
Setup                ``img_ready`` into the image reader     func slow (54)
Hold                 ``img_data[*]`` outputs                 all six
Hold                 ``clk_axi`` output                      shift, all three
===================  ======================================  ====================

The image port's budgets are set with ``at_mean_arrival clk_core``, which
references the register nearest the mean arrival of the clock. In the flat
session that mean covers the slices' 16,000 registers, so the reference is a
slice register (``u_slice3/xs_req_data_q[48]``, 3.605 ns at the slow corner),
while the image reader's registers see the clock at about 2.4 to 2.7 ns. The
budgets are then about 1 ns off those of sign-off, which times the top alone and
passes every port (setup +0.431 ns, hold +0.093 ns). In run ``engine-flat-1``
the same offset was about 0.2 ns and no port failed. It grew because the
slices now see the clock later and the center earlier (run
``engine-port-skew-2``). The check fails as written, and the failures say more
about the clock arrival than about the ports.

The worst paths across a slice boundary, all passing:

::

    func slow setup  1.299  u_slice0/xs_rsp_valid_q$_DFF_PN0_/Q -> u_crossbar/img_rsp_data[12]$_DFFE_PP_/D
    func slow setup  1.153  u_reset_ctrl.u_core_sync.u_sync.stable$_DFF_P_/Q -> u_slice1/g_bank[3].u_bank.mem_enable$_DFF_PN0_/RESET_B
    func fast hold   0.099  u_sequencer/ctl_phase0[3]$_DFFE_PP_/Q -> u_slice3/ctl_phase0_q[3]$_DFF_P_/D
    func slow hold   0.347  u_crossbar/xs_req_valid[3]$_DFF_PN0_/Q -> u_slice3/xs_req_valid_q$_DFF_PN0_/D

Remote read
-----------

Every hop of the twelve pairs meets setup and hold at every corner. The hops into
the center (2 and 8) lose about 1 ns of setup and gain hold, as expected with the
center seeing the clock about 1 ns before the slices' port registers at the slow
corner. The hops out of the center (3 and 9) lose 0.4 to 0.6 ns of setup as
well, which the clock arrival does not explain. Those paths were not traced.

===  =======================================  ===========  ===========  ===========  ===========
Hop  From, to                                 Setup, slow  Setup, slow  Hold, fast   Hold, fast
                                              route-2      route-3      route-2      route-3
===  =======================================  ===========  ===========  ===========  ===========
1    address generator, master port-out       +6.573 ns    +6.573 ns    +0.223 ns    +0.223 ns
2    master port-out, center request          +3.544 ns    +2.544 ns    +0.595 ns    +0.816 ns
3    center request, target port-in           +5.954 ns    +5.594 ns    +0.106 ns    +0.138 ns
4    target port-in, bank request             +2.324 ns    +2.324 ns    +0.426 ns    +0.426 ns
5    bank request, SRAM                       +5.928 ns    +5.928 ns    +0.212 ns    +0.212 ns
6    SRAM, read-data register                 +1.789 ns    +1.789 ns    +1.748 ns    +1.748 ns
7    read-data register, target port-out      +3.958 ns    +3.958 ns    +0.487 ns    +0.487 ns
8    target port-out, center response         +2.288 ns    +1.341 ns    +0.628 ns    +0.890 ns
9    center response, master port-in          +5.821 ns    +5.252 ns    +0.112 ns    +0.248 ns
===  =======================================  ===========  ===========  ===========  ===========

The latency bench passed on the RTL in both simulators, every remote read in
exactly nine cycles, and the ``EXTRA_STAGE`` build was rejected in both.

Unchecked
---------

The checks of the check (a slice run without fast parasitics, missing nets, a
5.0 ns clock) were not run again. The flat sessions still read the top's
constraints alone, so the top's ports are judged properly only by sign-off.
Slew, capacitance and fanout limits, pulse widths and clock gating checks,
including those of the top's new gates, are not reported by these scripts.
The latency was simulated on the RTL only.
