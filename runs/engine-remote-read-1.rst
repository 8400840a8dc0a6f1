Remote read latency and hop slack
=================================

A remote read must take exactly nine cycles from the request leaving the
master's address generator to the word in the master's port-in register, the
farthest quadrant included, with one register at each station (specification,
Remote read). Run ``engine-remote-read-1`` checks the count in simulation on the
RTL and the slack of every hop on the routed engine, timed flat as in run
``engine-flat-1``.

Latency in simulation
---------------------

The bench ``tests/latency/tb_remote_read.sv`` connects four RTL slices to the
crossbar, preloads every bank with a word that names its slice, bank and
address, and runs one corner turn, in which every slice reads 256 words from
each of the three others. Each read is followed from the cycle its request
leaves the turn engine's address generator to the cycle its word stands in the
master's port-in register, and the word is compared with the preload.
``make remote-read-latency`` runs the bench in the project's simulator and in
Verilator.

::

    INFO u_slice0 from u_slice3: 256 reads, 9 to 9 cycles
    INFO farthest quadrant, u_slice0 from u_slice3: exactly 9 cycles
    PASS every remote read took exactly 9 cycles

All 3,072 reads of the twelve pairs took nine cycles and returned the right
word, in both simulators. Built with ``EXTRA_STAGE``, the bench puts one more
register on the response wires between the center and the masters, and it then
fails as it must, and the turn engine's own assertion on the returned word
fires too:

::

    ERROR cycle 20: u_slice0 read from u_slice1 in 10 cycles, not 9
    ERROR cycle 20: u_slice1 read from u_slice0 in 10 cycles, not 9

The first four-state run found that a reset held low from time zero never
cleared the registers behind the gated clocks, and the crossbar's assertion on
``xs_rsp_valid`` fired. The bench now asserts the reset by an edge after time
zero. Verilator, in two states, had not shown it.

Hop slack
---------

``make flat-remote-read`` times each hop between the stations for every master
and target, twelve pairs, at each corner. Each hop ends at the functional
inputs of its registers, not at their scan, reset or clock pins. The worst
slack over the pairs:

===  =======================================  ===========  ===========
Hop  From, to                                 Setup, slow  Hold, fast
===  =======================================  ===========  ===========
1    address generator, master port-out       +6.573 ns    +0.223 ns
2    master port-out, center request          +3.544 ns    +0.595 ns
3    center request, target port-in           +5.954 ns    +0.106 ns
4    target port-in, bank request             +2.324 ns    +0.426 ns
5    bank request, SRAM                       +5.928 ns    +0.212 ns
6    SRAM, read-data register                 +1.789 ns    +1.748 ns
7    read-data register, target port-out      +3.958 ns    +0.487 ns
8    target port-out, center response         +2.288 ns    +0.628 ns
9    center response, master port-in          +5.821 ns    +0.112 ns
===  =======================================  ===========  ===========

For the farthest pair, ``u_slice0`` reading ``u_slice3``:

===  ===========  ===========
Hop  Setup, slow  Hold, fast
===  ===========  ===========
1    +6.573 ns    +0.223 ns
2    +3.913 ns    +0.770 ns
3    +6.306 ns    +0.113 ns
4    +2.324 ns    +0.426 ns
5    +5.928 ns    +0.212 ns
6    +1.789 ns    +1.748 ns
7    +3.958 ns    +0.487 ns
8    +2.523 ns    +0.641 ns
9    +5.821 ns    +0.134 ns
===  ===========  ===========

Each hop meets both setup and hold at every corner, so every station can take
its word in one cycle. The tightest setup is the SRAM read into the read-data
register, which carries the SRAM clock's advance (floorplan guide, Clock tree),
and the tightest hold is on the two hops into the slices' port-in registers.

::

    hop 6  setup slow  +1.789  u_slice2/g_bank[2].u_bank.u_sram/A_DOUT[9] -> u_slice2/g_bank[2].u_bank.rdata_q[9]$_DFF_P_/D
    hop 3  hold fast   +0.106  u_crossbar/xs_req_data[44]$_DFFE_PP_/Q -> u_slice0/xs_req_data_q[44]$_DFF_P_/D
    hop 9  hold fast   +0.112  u_crossbar/xm_rsp_data[64]$_DFFE_PP_/Q -> u_slice1/xm_rsp_data_q[0]$_DFF_P_/D

Unchecked
---------

The latency was simulated on the RTL only, not on the routed netlists. The
hop slack of the center request counts every ``xs_req_*`` register of the
target's port, the load data included, and the SRAM hop every request pin,
write enable included, so both figures bound a read from below.
