Plane-wave migration engine specification
==========================================

The engine forms one complex ultrasound image from a frame of 1 to 16
plane-wave transmissions. For each transmit angle it takes 64 element records
of 256 real 16-bit samples, transforms them along time and along the elements
into a spectral tile of 64 lines by 128 complex bins, remaps every line along
frequency with a Stolt interpolator and adds the result into an
angle-compounded wavenumber tile. After the last angle of a frame the
compounded tile is inverse-transformed in place and leaves the engine as 4,096
beats of two complex pixels.

The design has two levels. The top level ``mig_engine`` holds four copies of
the hardened slice ``mig_slice`` (``u_slice0`` to ``u_slice3``), the crossbar,
the sequencer, the acquisition FIFO and distributor, the image reader and the
AXI4-Lite register file. The process is IHP SG13G2, and every slice holds four
``RM_IHPSG13_1P_512x64_c2_bm_bist`` SRAMs. You will find the ports and
registers in the Interface document. The bit-exact reference model in
``model/`` follows this document, and where the two differ this document wins
and the model is wrong.

Number formats
--------------

Every sample, spectral value and pixel is a complex number with 16-bit signed
two's-complement real and imaginary parts. A 64-bit word holds two complex
values:

========  ===============================
Bits      Field
========  ===============================
15:0      real part of the low value
31:16     imaginary part of the low value
47:32     real part of the high value
63:48     imaginary part of the high value
========  ===============================

The following operators are used throughout.

``rnd(x, n)``
   ``floor((x + 2**(n-1)) / 2**n)`` for ``n > 0`` (round half up, computed as
   an add and an arithmetic right shift), and ``x`` for ``n = 0``.

``sat(x)``
   ``x`` clamped to ``[-32768, 32767]``. Real and imaginary parts saturate
   separately.

``conj(z)``
   ``(re, -im)``, computed at 17 bits, so that ``conj`` of ``-32768`` is
   ``+32768`` until the next ``sat``.

Twiddle factors
~~~~~~~~~~~~~~~

One table serves every transform and the interpolator. For ``k`` in 0 to 127,

``C[k] = min(32767, floor(32768 * cos(2*pi*k/256) + 0.5))``
``S[k] = min(32767, floor(32768 * sin(2*pi*k/256) + 0.5))``

and ``W(k) = (C[k], -S[k])`` for ``k < 128`` and ``W(k) = (-C[k-128],
S[k-128])`` for ``128 <= k < 256``. ``W(k)`` is ``exp(-2*pi*j*k/256)`` in Q1.15.
The inverse transforms use ``conj(W(k))``.

Complex product
~~~~~~~~~~~~~~~

``mul(z, w, n)`` for a 17-bit complex ``z`` and a twiddle ``w`` gives
``(rnd(zr*wr - zi*wi, n), rnd(zr*wi + zi*wr, n))`` with the products and sums
at full precision. Every use of the slice's complex multiplier is one
``mul``.

Data flow for one angle
-----------------------

========================  ==================================================  ===========
Step                      Work                                                Slice op
========================  ==================================================  ===========
Load and time transform   2,048 beats arrive; element ``e`` goes to slice     ``LOAD_TT``
                          ``e mod 4``; each slice transforms a line as soon
                          as it has landed
Corner turn               every slice exchanges 256 words with each other     ``TURN``
                          slice
Element transform         64-point transform across elements for 32 bins      ``ELEM``
                          in each slice
Turn back                 the same exchange again                             ``TURN``
Interpolation             16 lines of 128 output bins into the accumulator    ``INTERP``
========================  ==================================================  ===========

After the last angle of a frame the tail runs ``KZ_INV``, ``TURN`` on the
accumulator, ``X_INV`` and the image read-out.

Time transform
~~~~~~~~~~~~~~

Element record ``e`` is 256 real samples ``x[0]`` to ``x[255]``. It is packed
as 128 complex points ``z[n] = (x[2n], x[2n+1])``, and word ``w`` of the line
(0 to 63) holds ``z[2w]`` low and ``z[2w+1]`` high. This is the order in which
the samples arrive: beat ``n`` of an angle carries samples ``8b`` to ``8b + 7``
of element ``n >> 5`` with ``b = n mod 32``, so a beat of 128 bits is exactly
words ``2b`` and ``2b+1`` of its line and the elements arrive in order.

The 128-point complex transform is radix-2 decimation in frequency, in place,
in seven stages ``s = 0`` to 6. In stage ``s`` the half span is ``h = 64 >>
s`` points, and the butterfly on points ``p`` and ``p + h`` (with ``p mod 2h <
h``) uses ``t = ((p mod h) << s) << 1`` and gives

``a' = sat(rnd(a + b, 1))``
``b' = sat(mul(a - b, W(t), 16))``

Every forward stage divides by two. Stages 0 to 5 pair points in different
words (word span ``h/2``); each word pair is two butterflies, on the low values
and on the high values, with their own twiddles. Stage 6 pairs the two values
of one word, with ``W(0)``. The result at point position ``p`` is
``Z[rev7(p)] / 128``, where ``rev7`` reverses seven bits, so word ``w`` holds
``Z[r]`` low and ``Z[r+64]`` high with ``r = rev6(w)``.

The split step then gives the first 128 bins of the 256-point real transform,
scaled by 1/256. For a bin ``k`` and its partner ``m = (128 - k) mod 128``:

``Sum = Z[k] + conj(Z[m])`` and ``Dif = Z[k] - conj(Z[m])`` (17 bits),
``P = j * W(k) * Dif`` at full precision (``P = (-(Difr*Wi + Difi*Wr),
Difr*Wr - Difi*Wi)``),

``X[k] = sat(rnd(Sum * 2**15 - P, 17))``
``X[m] = sat(conj(rnd(Sum * 2**15 + P, 17)))``

One split operation therefore takes one complex multiplier cycle and gives
two bins. Word ``rev6(r)`` holds ``Z[r]`` and ``Z[64+r]``, and word
``rev6(64-r)`` holds ``Z[64-r]`` and ``Z[128-r]``, so the two words of a split
pair give each other all four partners. For ``r`` = 1 to 31 the pair of words
(``wa = rev6(r)``, ``wb = rev6(64-r)``) takes two operations: ``k = r`` on
(``wa`` low, ``wb`` high), writing ``X[r]`` to ``wa`` low and ``X[128-r]`` to
``wb`` high, and ``k = 64-r`` on (``wb`` low, ``wa`` high), writing
``X[64-r]`` to ``wb`` low and ``X[64+r]`` to ``wa`` high. Word 1 holds ``Z[32]``
and ``Z[96]`` and takes one operation, ``k = 32`` on (low, high). Word 0 takes
two operations that pair a value with itself: ``k = 0`` on (low, low), whose
first result goes to the low value, and ``k = 64`` on (high, high), whose first
result goes to the high value. The Nyquist bin is dropped.

After the split, word ``w`` of a line holds bins ``X[r]`` low and ``X[r+64]``
high, ``r = rev6(w)``. This is the spectral word order for the rest of the
angle.

Element transform
~~~~~~~~~~~~~~~~~

The spectral tile is 64 lines (elements ``e``) by 64 words ``w``. The corner
turn gives each slice 16 word columns, all 64 elements deep, and the
element transform is then a 64-point radix-2 decimation-in-frequency
transform along ``e`` for each column, in place, in six stages. In stage ``s``
the half span is ``h = 32 >> s`` and the twiddle for element ``e`` is ``W(((e
mod h) << s) << 2)``. Both values of a word use the same twiddle, so a word
pair is two butterflies. The arithmetic is that of the time transform. The
result at element position ``e`` is wavenumber line ``kx = rev6(e)``.

Interpolation
~~~~~~~~~~~~~

After the turn back, line ``j`` of slice ``s`` holds wavenumber line ``kx =
rev6(4j + s)``, with the signed wavenumber ``kxs = kx - 64`` for ``kx >= 32``
and ``kxs = kx`` otherwise. Source bin ``i`` (0 to 127) of the line is in word
``rev6(i mod 64)``, low for ``i < 64`` and high otherwise.

Each angle has four 16-bit parameters from its register entry: ``coef_a``
and ``coef_b`` (unsigned Q8.8), ``phase0`` and ``phase_step`` (unsigned,
1/65536 of a turn). The output bin ``kz`` takes its source position ``f`` from
``f**2 = coef_a * kz**2 + coef_b * kxs**2``. The stepper tracks ``Q = 256 *
f**2`` incrementally and needs no divider or square root:

::

   Q = coef_b * kxs*kxs;  dQ = coef_a;  i = 0;  Isq = 0;  Inext = 256
   phase = phase0;  kz = 0
   every cycle, until kz = 128:
     if i < 127 and Inext <= Q:                       (advance)
       i = i + 1;  Isq = Inext;  Inext = Inext + (2*i + 1) * 256
       phase = (phase + phase_step) mod 65536
     else:                                            (emit bin kz)
       emit (i, Q - Isq, phase, Q >= 128*128*256)
       Q = Q + dQ;  dQ = dQ + 2*coef_a;  kz = kz + 1

``Q`` is held in 32 bits. A line takes at most 255 cycles, one advance or one
emit each, so the source index moves at most one bin per cycle. An emitted
bin is

::

   a = bin[i];  b = bin[i+1] if i < 127 else 0
   frac = min(65535, ((Q - Isq) * R[i]) >> 8)
   v = sat(a + rnd((b - a) * frac, 16))      (real and imaginary alike)
   out = sat(mul(v, W(phase >> 8), 15))
   out = 0 where Q >= 128*128*256

with the reciprocal table ``R[i] = min(65535, floor(65536 / (2i + 1) +
0.5))``. ``Q - Isq`` is below 65,536 wherever ``out`` is not forced to zero.

The accumulator holds output bin ``kz`` of line ``j`` in word ``m = kz >> 1``
(low for even ``kz``). The first angle of a frame writes ``out``; every later
angle writes ``sat(acc + out)``. No clear pass is needed, and nothing from an
earlier frame or from power-up is read.

Frame tail
~~~~~~~~~~

``KZ_INV`` is a 128-point decimation-in-frequency transform of each
accumulator line, like the time transform but with ``conj(W)`` and without the
split. Its stages divide by two where the matching bit of ``SCALE[6:0]`` is set
(bit ``s`` for stage ``s``), with ``a' = sat(rnd(a + b, 1))`` and ``b' =
sat(mul(a - b, conj(W(t)), 16))``, and otherwise use ``a' = sat(a + b)`` and
``b' = sat(mul(a - b, conj(W(t)), 15))``. Point position ``p`` then holds depth
sample ``z = rev7(p)``, so word ``m`` holds depth rows ``rev6(m)`` low and
``rev6(m) + 64`` high.

The accumulator is turned like the working tile. ``X_INV`` is then a 64-point
inverse transform along the elements with ``conj(W)`` and ``SCALE[12:7]`` (bit
``7 + s`` for stage ``s``). Because element position ``e`` holds wavenumber
``rev6(e)``, the transform addresses logical index ``n`` at position
``rev6(n)``; a decimation-in-frequency transform run that way leaves lateral
pixel ``x`` at position ``e = x``.

Image order
~~~~~~~~~~~

The image is 64 columns ``x`` by 128 rows ``z``. Beat ``n`` (0 to 4095)
carries column ``x = n >> 6``, row ``zz = n mod 64`` as its low value and row
``zz + 64`` as its high value. ``img_last`` marks beat 4095.

Memory organisation
-------------------

Each slice has two working banks (``W0``, ``W1``) and two accumulator banks
(``A0``, ``A1``), each one SRAM of 512 words. A slice's share of a tile is
1,024 words with the local index ``q`` (0 to 1023). The bank of ``q`` is
``q[0] ^ q[1] ^ q[2]`` and its SRAM address is ``q[9:1]``, so the words
``2a`` and ``2a + 1`` always sit at address ``a`` of the two banks. The
crossbar's 2-bit bank field is ``{array, bank}`` with array 0 for the working
banks and 1 for the accumulator banks.

Layouts
~~~~~~~

============  =================================================  =======================
Layout        Contents                                           ``q``
============  =================================================  =======================
Line          line ``j`` (global line ``4j + s``), word ``w``    ``64*j + w``
Column        element ``e``, column ``c`` (word ``w = 4c + s``)  ``64*(e>>2) + 4*c + (e & 3)``
============  =================================================  =======================

The load, the time transform, the interpolation source, the accumulator and
``KZ_INV`` use the line layout. ``ELEM`` and ``X_INV`` use the column layout.
A turn takes one layout to the other, and the same exchange serves both
directions.

Turn
~~~~

A turn has three sub-phases ``p`` = 1, 2 and 3. In sub-phase ``p`` slice ``s``
is master towards slice ``t = s ^ p``, which is at the same time master
towards ``s``, so every slave port serves exactly one master. In step ``k``
(0 to 255) master ``s`` reads word ``P(k, s)`` of slice ``t`` and writes the
returned word into its own word ``P(k, t)``, where

``P(k, x) = 64*(k >> 4) + 4*(k mod 16) + x``

Slice ``t`` reads ``P(k, t)`` of slice ``s`` in the same step, so every word
is read by the remote master before the returned word overwrites it, and the
turn is in place. Words with ``q mod 4 = s`` stay where they are.

Master ``s`` issues step ``k`` of a sub-phase in cycle ``k`` of that
sub-phase. The returned word is in the master's ``xm_rsp`` register in cycle
``k + 9`` and is written to its bank in cycle ``k + 12``, one register later
than the nearest possible. The remote read of step ``k + 7`` reaches the same
slice's banks in that cycle, and ``P(k, t)`` and ``P(k + 7, t)`` differ in
``q[2]`` alone among the bank bits, so they never share a bank. A sub-phase
starts 264 cycles after the previous one. The writes of its steps 253 to 255
(cycles 265 to 267) therefore run into the next sub-phase, whose first remote
read reaches the banks in cycle 269 and touches other words. The last write of
a turn is in cycle 2 x 264 + 267 = 795, and ``ctl_done`` follows it.

Transform schedule
~~~~~~~~~~~~~~~~~~

A transform runs as a continuous sequence of four-cycle groups. In cycles 0
and 1 of a group it reads four words, two from each bank, one from each bank
in each cycle; in cycles 2 and 3 it writes back, two to each bank, the four
words that the group three groups earlier read. Each bank therefore serves
exactly one access a cycle. A group is two butterfly pairs, and their bank
pattern is chosen so that it is two and two:

* Where the partners of a pair sit in different banks, any two pairs form a
  group. A group takes the pair at the lowest unprocessed index and the next
  one.
* Where both partners sit in one bank, the group takes the pair at index
  ``i`` and the pair at ``i ^ 1``, which sits in the other bank. In ``X_INV``
  the index is the logical index ``n`` held at position ``rev6(n)``, where
  ``n ^ 1`` stays in the same bank, so stages 2 to 5 of ``X_INV`` take the
  pair at ``n`` and the pair at ``n ^ 16`` instead.
* Stage 6 of a 128-point transform reads four consecutive words ``4g`` to
  ``4g + 3``.
* The split step runs its own table of 17 groups, given below.

The four butterflies of a group run one per cycle. A group that carries fewer
(the last two split groups) leaves the butterfly idle. A word written by group
``n`` is read at the earliest by group ``n + 4``, and the group order in every
stage keeps to that, so no stage waits for the previous one. The reference
model replays every read and write of every stage, split, turn and load
against this rule and against one access per bank per cycle.

Split groups, in order (``wa:wb`` is a pair, ``w0`` and ``w1`` the single
words):

=====  ===========================
Group  Words
=====  ===========================
0      6:5, 4:7
1      2:3, 12:11
2      10:13, 14:9
3      8:15, 24:23
4      22:25, 26:21
5      20:27, 28:19
6      18:29, 30:17
7      16:31, 48:47
8      46:49, 50:45
9      44:51, 52:43
10     42:53, 54:41
11     40:55, 56:39
12     38:57, 58:37
13     36:59, 60:35
14     34:61, 62:33
15     32:63, w1
16     w0
=====  ===========================

A line of the time transform is therefore 7 x 16 + 17 = 129 groups, and an
element-transform column, a ``KZ_INV`` line and an ``X_INV`` column are 96,
112 and 96 groups.

Load
~~~~

The distributor writes each beat as two words in consecutive cycles, the low
64 bits to the even word, and starts at most one beat every three core
cycles. The slice keeps up to eight load words in a buffer. At a group
boundary, when at least two pairs of load words are buffered, or one pair is
buffered and no transform group is ready, the slice runs a load group in place
of a transform group: cycles 0 and 1 each write one pair, the two words of
which sit in different banks, and cycles 2 and 3 carry the write-back as
usual. Line ``j`` is ready for its time transform once all 32 of its pairs
are written; the slice counts them.

Interpolator timing
~~~~~~~~~~~~~~~~~~~

The interpolator reads one source word for each advance and two at the start
of a line, so it reads at most one word a cycle from the working banks. The
accumulate collects the two bins of a word and then reads the old word (not
on the first angle), adds and writes it back in the same single-port bank.
Reads are issued only in even cycles of the slice's cycle count and writes
only in odd cycles, and the pipeline from read to write-back has an odd
length, so a read and a write never meet.

Cycle budget
~~~~~~~~~~~~

=====================  ===============================================  ==========
Step                   Count                                            Cycles
=====================  ===============================================  ==========
Load                   2,048 beats at 40 MHz                            6,144
Time transform         16 lines x 129 groups x 4, plus 16 load groups   about 9,700 from the
                       per element, the last line landing at 6,144      first beat
Turn                                                                    800
Element transform      16 columns x 96 groups x 4                       6,144 + 12
Turn back                                                               800
Interpolation          16 lines x (2 + 255) plus fill                   at most 4,130
Sequencer hand-overs   about 10 per step                                60
Angle period                                                            about 21,650
=====================  ===============================================  ==========

The limit on the angle period is 24,000 core cycles, so the margin is about
10%. The frame tail is ``KZ_INV`` (7,168), a turn (800), ``X_INV`` (6,144) and
4,096 image beats, about 18,300 cycles after the last interpolation.

Remote read
-----------

A remote read takes exactly nine cycles from request to data, the farthest
quadrant included, with one register at each station:

=====  ==========================================================
Cycle  Register
=====  ==========================================================
0      request issued by the master's address generator
1      master's port-out register (``xm_req_*``)
2      center request register of the target's slave port
3      target's port-in register (``xs_req_*``)
4      target's bank request register beside the SRAM
5      SRAM access
6      read-data register beside the SRAM
7      target's port-out register (``xs_rsp_*``)
8      center response register
9      master's port-in register (``xm_rsp_*``)
=====  ==========================================================

The center routes each response back by a six-cycle record of which master
addressed each slave port, so the ports carry no tag. The crossbar has no
arbitration. The sequencer schedules the masters so that no two requests reach
one slave port in one cycle, and no remote and local access reach one bank in
one cycle; assertions in the crossbar and the SRAM wrapper check both.

Frame and angle sequence
------------------------

A frame starts with a beat that carries ``acq_first`` while ``CTRL.ENABLE``
is set and the engine is idle. The sequencer samples ``CTRL.ANGLES`` and
``SCALE`` then, and the angle's register entry at the start of each angle. For
each angle it issues ``LOAD_TT`` with the angle's parameters and whether the
angle is the first, lets the distributor pass 2,048 beats, and issues
``TURN``, ``ELEM``, ``TURN`` and ``INTERP`` in turn, each once all four slices
report done. The next angle's beats are taken once every slice has finished
``INTERP``. After the last angle the sequencer runs ``KZ_INV``, ``TURN`` on the
accumulator and ``X_INV``, and the image reader then sends the image. The
frame is done when ``img_last`` is accepted; the done count and interrupt are
then raised.

While no frame runs, the distributor drops every beat until one carries
``acq_first`` while ``CTRL.ENABLE`` is set. Dropping these beats sets no flag.
The beat that starts a frame waits at the head of the FIFO until the engine has
finished any step that is still running.

The distributor checks the link. A frame's first beat must carry
``acq_first``, every 2,048th beat of an angle must carry ``acq_last`` and no
other beat may carry either. A beat that breaks this rule aborts the frame.
An aborted frame sets ``STATUS.ABORT`` and the abort interrupt and sends no
image. A reset of the acquisition side alone and a reset of the AXI port alone
also abort the frame, so that the next image holds exactly one frame's angles.
These aborts apply only until the distributor has taken the frame's last
``acq_last`` beat from the FIFO; after that the tail and the image complete.
Later beats wait in the FIFO until the engine is idle, and are then handled as
while no frame runs. An abort by an AXI reset is not recorded, because the
register file is being cleared. A core reset ends
everything in the core at once, and an image in progress stops without
``img_last``. Because the frame was running until ``img_last``, the register
file records that abort in ``STATUS.ABORT``. It takes the busy flag that is
copied with the reset flag, so a frame whose ``img_last`` was accepted before
``rst_core_n`` falls is done: its done is counted and no abort is recorded.
In test mode the reset bypass clears the core together with the flag, so the
register file drops the copies that come with the flag as well and takes the
abort from the busy flag that it sampled before the flag.

Where the slices are in ``LOAD_TT`` at an abort, the sequencer sends ``ABORT``
at least four cycles after the last load word it sent; otherwise it lets the
running step finish. ``STATUS.BUSY`` stays set, and no frame starts, until
that step has ended.

Each time the distributor takes an angle's ``acq_last`` beat, the register
file gets an angle event: the angle-taken interrupt and one more in the
``STATUS.ANGLES_TAKEN`` count of the Interface document. Each time it takes a
frame's first beat, the register file gets a frame event, which only clears
the count. The firmware uses the interrupt to fire the next transmission only
once the previous angle has left the acquisition FIFO, so that in a frame
that ends normally the FIFO never holds two angles. After an abort the
remaining beats of the angle are dropped until a beat carries ``acq_first``,
so firing on the abort interrupt is safe too.

Both events cross to the register file as the frame done and abort events do,
each on a toggle of its own. The sequencer flips the toggle register on the
``clk_core`` edge that takes the beat, and copies it into a second register
only on the core edges that are not ``clk_axi_int`` rises (``axi_update`` is
high in the cycle before them). The register file loads its own sample of
the copy on every ``clk_axi_int`` rise, and an event is a sample that differs
from the copy. A beat taken on a ``clk_axi_int`` rise is copied on the next
core edge and seen on the following rise, and a beat taken between rises is
copied two edges later and seen one edge after that, so every event gives
exactly one set, two or three core cycles after the take. Two events of one
kind are at least 2,047 beats apart (a frame's first beat and its first
``acq_last``), so a toggle never flips twice between two samples. The core's
reset flag is copied with the toggles, so a copy that arrives with the flag's
first ``clk_axi_int`` rise was made before the core's clear and its event is
counted, except in test mode.
At the later rises of the flag, and in the first cycle after its own clear, the
register file ignores the difference but still loads the sample, as for the
frame events. A reset of either domain therefore gives no false event, and an
event whose copy arrives after the flag's first rise is lost. ``IRQ_STATUS[0]``
and ``STATUS.FRAMES`` change on the second ``clk_axi`` rising edge after the
``clk_core`` edge that accepts ``img_last``, and ``IRQ_STATUS[1]`` two or three
core cycles after the edge at which the distributor reads the beat that breaks
the link rule.

The sequencer keeps to three rules towards the slices. It raises ``ctl_run``
at least four cycles before the first command of a frame and lowers it no
sooner than four cycles after the last ``ctl_done``. It issues ``LOAD_TT`` at
least four cycles before the distributor sends the angle's first load word.
Every command gives exactly one ``ctl_done`` from each slice, and ``ABORT``
makes a running ``LOAD_TT`` end early and give its ``ctl_done`` then; in an
idle slice ``ABORT`` does nothing.

The angle period figure ``angle_cycles`` is the mean number of core cycles
between the accepted ``acq_last`` beats of consecutive angles of one frame.
Each such interval contains one complete wait for the working banks, so the
figure is the steady period. ``frame_tail_cycles`` is the number of core
cycles from the frame's last accepted ``acq_last`` to the accepted
``img_last``.

Clocks, resets and modes
------------------------

=================  ===========  ==================================================
Clock              Period       Source
=================  ===========  ==================================================
``clk_core``       8.333 ns     port, south edge
``clk_acq``        25 ns        port, west edge, asynchronous to the core
``clk_axi_int``    16.667 ns    divide-by-two of ``clk_core`` in the clock wrapper
``clk_axi``        16.667 ns    ``clk_axi_int`` forwarded on the output port
=================  ===========  ==================================================

Every reset input is active low and passes a two-flop synchronizer on its own
domain's clock, so that each domain enters and leaves reset on its own clock
edge. A domain that is reset never changes a signal of a running domain
between clock edges. Where a reset must be kept from a running domain, the
synchronized assertion first blocks that domain's use of the signals, and the
domain is cleared only some cycles later:

* ``rst_acq_n``: the acquisition side raises its reset flag to the core first
  and clears its write pointer four ``clk_acq`` cycles later. The core side
  then stops reading, clears its read pointer and aborts the frame.
* ``rst_core_n``: the core raises its reset flag to the acquisition side and
  to the register file first and clears its own logic 16 core cycles later.
  The acquisition side holds ``acq_ready`` low and clears its write pointer.
  The register file keeps its contents and records the abort.
* ``rst_axi_n``: the reset is synchronized on ``clk_core``. The core sees the
  flag first, takes no new frame and aborts a frame as described above. The
  register file is cleared on ``clk_axi_int`` 16 core cycles later.

A reset of either side of the FIFO therefore clears both pointers, and
``acq_ready`` stays low until both sides are out of reset. No port accepts a
transfer while the logic behind it is in reset.

The divider is held low only while the synchronized core and AXI resets are
both asserted, as at power-up, and runs through a reset of either alone. The
hold starts once both synchronized resets are asserted and the AXI one has
been asserted for four core cycles, so that the register driving
``axi_rst_n`` takes the reset on a last ``clk_axi`` edge, and ``clk_axi`` is
low within 12 core cycles of the later reset's fall.
``axi_rst_n`` falls within 12 core cycles of ``rst_axi_n`` falling. The
hold is synchronous, so ``clk_axi`` never carries a runt pulse, and the
divider leaves power-up in a known phase. Because ``clk_axi`` runs through an
AXI reset, the register file is cleared on real clock edges and a master with
a synchronous reset sees clock edges during its reset. ``axi_rst_n`` is low while the AXI domain is in reset and rises 16
``clk_axi`` cycles after the synchronized ``rst_axi_n`` is released. Seen at
the ports, with the synchronizer's latency, that is the 16th to 20th rising
edge of ``clk_axi`` after ``rst_axi_n`` rises. The register file accepts no
transfer before ``axi_rst_n`` rises.

Each reset must be held low for at least 400 ns and 16 ``clk_acq`` periods,
which covers every synchronizer, the 16-cycle hold-off and the pointer handshake
of the FIFO.

Test modes
----------

``test_mode`` alone selects the test clocks and the reset bypasses: with it
high, ``clk_core`` clocks every flip-flop through the test multiplexers (the
divider and ``clk_acq`` are bypassed) and the reset synchronizers are
bypassed, so the reset pins reach the flops directly. ``scan_en`` selects the
scan path and holds every clock gate's test enable. ``shift`` is
``test_mode`` and ``scan_en`` high at 25 MHz. Each slice has four balanced
chains and the top has four of its own; the top's ``scan_in[15:0]`` and
``scan_out[15:0]`` carry the slice chains (slice ``s`` on bits ``4s`` to ``4s +
3``) and bits 16 to 19 carry the top's.

Floorplan
---------

The top outline is square. The four slices are copies of one abstract, one
in each quadrant, and the center band between the upper and lower pairs
holds the crossbar and the sequencer in its middle, the FIFO and the
distributor at its west end beside the acquisition pins and the image reader
at its east end beside the image pins.

==========  ============  ===========
Quadrant    Instance      Orientation
==========  ============  ===========
north-west  ``u_slice0``  R0
north-east  ``u_slice1``  MY
south-west  ``u_slice2``  MX
south-east  ``u_slice3``  R180
==========  ============  ===========

The slice is drawn as the north-west copy. Its four SRAMs stand in one column
along its west (outer) edge, in two pairs whose pin edges face each other
across a channel of about 100 um that holds the bank request and read-data
registers: the accumulator banks above, the working banks below. The halo
around each SRAM is 10 um. The datapath fills the area between the column and
the east edge. The crossbar port, the ``ctl_*`` inputs, the clock, the reset
and the scan pins lie on the south edge, which faces the center band, toward
the east end. Mirroring puts every copy's pins on the edge and corner that face
the die center, so each port path has the same length in all four placements.
The slice outline is a multiple of the routing pitches in both directions, so
that the mirrored copies land on the top's tracks.

The slice is built with one butterfly, because the cycle budget closes with it.
Its planned size was the measured count, about 25,600 cells after synthesis
(25,558 in run ``slice-route-7``). The register clock gates replace most enable
multiplexers, and the gated slice has 21,444 cells after synthesis
(``slice-route-10``). A slice with two butterflies would be about 32,000 cells
before gating. That figure is an estimate from the unit counts, not a synthesis,
because the two-butterfly slice is not built.

The slice outline is fixed at RTL freeze from a standard-cell utilization of
52%, which is the standard-cell area of the routed slice (no fill or decap)
over the core area less the four SRAM footprints. The RTL is frozen at commit
1108a8d ("Judge the RTL assertions only once the reset has acted"), and the
outlines are fixed with it: the slice is 1304.16 x 1213.38 um, from a routed
standard-cell area of 496,601 um2 (``slice-route-2``) at 52% (the slice routed
on it at 52.3% in ``slice-route-7``), and the top is 2829.12 um square, set by
two slices, the 300 um band and the two channels up the die. After
freeze an RTL change needs a reason from a report, a review or a failing test.
Three have been made. Commit 651f8dc declares every function automatic, gives
each crossbar block its own loop variable and writes the transform's slot
addresses at constant offsets, because sign-off's read of the RTL tied a
register bit to a constant and misread the slot write (``mutants-1``). Commit
da16901 keeps the sequencer's done strobes while an abort waits to be sent,
because a reset at the end of a load left the engine busy (``mutants-1``).
Commit f4f2ab4 bounds the transform's reads of its load buffer by ``head`` and of
``scale_mask`` by ``stage1``, because synthesis warned (SV-276) that they could
pass the arrays' ends, where simulation gives x and the netlist any value. The
slice routed on the changed RTL at 52.4% in ``slice-route-9``, and with the
register clock gates, which change no RTL, at 49.8% in ``slice-route-10``.
Release 1.4 takes ECO 1 of release 1.3 into the RTL (commit 87bb94f): the
angle-taken interrupt and the angle count of the register file and the
sequencer (Interface, Angle events), with ``ID`` 0x4D494702. Its reason is the
released ECO, whose patch it applies unchanged. Release 1.6 takes ECO 2 into
the RTL in the same way (commit c88fc08, ``ID`` 0x4D494703) and mends the
register file's ``axi_irq`` and its decode of core events around a core reset
(commits 991ba1d and 0b0f210), because the review bench's tests
``irq_enable`` and ``reset_after_done`` failed on the released register file
(``regfile-faults-1``).
Halos count as free area, so the figure does not move with the halo. The
layout's own figure, which counts the SRAMs as used area, is reported beside it.
The plain channels between the slices, between the two slices of a row and along
the north and south edges of the die, stay within the 50 um of the requirements,
and the floorplan check holds them there. The derivation of the outlines and the
port budgets, with the figures of the runs they rest on, is in the floorplan
guide.

Slices route on Metal1 to Metal5 and TopMetal1, and the top adds TopMetal2. The
slice's grid has Metal1 rails, Metal5 straps across the SRAMs' Metal4 supply
pins and TopMetal1 straps, which are the slice's supply pins. The top's
TopMetal2 straps cross them. The static drop limit of 3% is shared: 2% in the
slice and 1% in the top.

======================  ===========================  =========
Pins                    Edge                         Layers
======================  ===========================  =========
``acq_*``, ``clk_acq``  west                         Metal3, Metal5
``img_*``               east                         Metal3, Metal5
``axi_*``, ``clk_axi``  north, through the channel   Metal2, Metal4
``clk_core``, resets    south, ``clk_core`` central  Metal2, Metal4
scan and test           south                        Metal2, Metal4
======================  ===========================  =========

Clock tree
----------

``clk_core`` enters on the south edge and runs up the south channel to a root
at the die center, from which equal branches reach the four slice clock pins
and the center band. The top's tree is balanced to the insertion delay that the
slice's timing views give, so that the center registers and the slice port
registers see the same clock within the skew limit, under 5% OCV at both
corners.

Most of the top's ``clk_core`` registers sit behind a register gate, whose own
tree adds 0.6 to 0.7 ns (slow) below the gate. The trees are therefore built
from the registers up, one run of the tree builder a level: first the trees of
the gates that drive registers alone (the register gates, the entry gates and
the spare gates), then the band's, the multiplexers' and the unit gates' trees,
which the builder balances against the trees that stand behind their gates.
The lower trees are kept as they are through that last run, so that the band's
tree takes the balance with delay on its own leaves instead of larger cells
behind the gates. Built in one run, the band's tree took each register gate as
a sink of no delay, and the crossbar's gated port registers came 0.6 to 0.7 ns
after its ungated ones (run record ``engine-flat-8``).

The port skew limit is measured against the mean clock latency of the top's
``clk_core`` registers, with clock gates and the slices left out. The ungated
registers on port paths, which are the image reader's ``img_valid``,
``img_last``, ``done``, ``active``, ``advanced`` and ``buffer_read``, sit on a
net of their own, which the band's run does not balance against the gated
registers, so they would come early by about 0.7 ns. The tree therefore gives
them a branch of their own
(``clk_port_branch``). Before the tree is built the flow finds every ungated
``clk_core`` register that a data input reaches (the clock, reset, scan and
test inputs left out) or that reaches an output other than the forwarded
clock, and puts it behind the branch, split west to east into leaves of at most
eight registers. Once the unit gates hang on the band net, the branch joins it
and takes delay buffers ahead of it until its registers reach, at the slow
corner, the mean of the registers below the band head. Those are the top's
``clk_core`` registers but for the divider's two, so their mean is the one that
the port skew check takes. A new port register on an ungated clock joins the
branch when the layout is rebuilt. A port register that a metal-only change
builds from a spare flip-flop stays on its spare gate's tree (Spare cells).

The tree of each clock gate group is padded in two passes. The first pads from
the top down to the latest group mean, to within half a stage of 0.1 ns, and
the second pads the ungated registers and every gate once more to the latest
group, to within 0.03 ns, because a delay buffer shared by several gates can
carry one of them past the first aim. A delay ahead of several tree buffers is
an ``sg13g2_buf_8``, because an ``sg13g2_buf_2`` there added 0.9 ns in one step
on the band net.

In scan shift and capture the acquisition domain takes ``clk_core`` through its
test multiplexer, whose ``A1`` hangs on the root, and comes later than the
center registers: 0.8 ns at the slow corner and 0.3 ns at the fast one in
``engine-flat-8``. The acquisition inputs' budgets in those modes, and in flat
timing, count from the mean of the core registers, which the slices' registers
set. The layout flow times the functional mode alone, so before its timing
repair the tree script measures that lateness at both corners and lowers the
acquisition inputs' least delay by the larger one, and after repair it puts
delay cells ahead of the first stage of the domain's reset synchronizer, whose
path from ``rst_acq_n`` only those modes time for hold, until the path's least
delay at the fast corner is the lateness there and 0.3 ns.

Inside the slice a root clock gate, opened by ``ctl_run`` or by any busy
unit, drives everything but the ``ctl_*`` port-in registers. Further gates
cover the transform engine, the interpolator, the turn engine and each SRAM.
The SRAM clock pins hang on an early branch ahead of the bank registers, which
lengthens the read path by the advance and eases the SRAM's hold. The SRAM's
hold on ``A_DIN`` (1.0 to 1.2 ns) and ``A_ADDR`` (0.85 to 1.0 ns) at the slow
corner, and about 0.45 ns at the fast corner, is closed by one hold delay cell
per pin in the bank channels unless a larger advance closes it at both
corners.

Register clock gates
--------------------

Every register group that loads on one enable and is at least eight bits wide
has its own clock gates in place of its hold multiplexers. Synthesis infers
them from the enables as written, so the RTL, its register names and the
testbench's mutants stay as they are. The gate is ``sg13g2_slgcp_1``, the cell
that the clock gate wrapper holds, and each group gets one gate for every eight
registers. Eight is the cell's fanout limit, so a gate drives its registers
directly and no tree is built behind it. Synthesis splits a group evenly, so in
the slice every gate drives four to eight registers (232 of the 313 drive
eight).

The least width follows from the clock load. A gate's clock pin is 5.0 fF and
its latch switches every cycle, against 2.8 fF for a register's clock pin
(typical Liberty). A full gate takes 22 fF of register clock pins off the
running tree for 5 fF of its own, and adds one sink to the tree and one enable
path with less time than the registers had. Groups under eight bits are the
units' states, counts and flags. For these the gain is small or none, and they
keep their multiplexers.

================================  =======  ====================================
Registers                         Bits     Gates
================================  =======  ====================================
slice, with an enable             2,422    313 gates for 2,374 bits
top, with an enable               2,103    111 gates for 871 bits
================================  =======  ====================================

The registers that keep their multiplexers are these:

===========================================  ======  ==============================================
Registers                                    Bits    Reason
===========================================  ======  ==============================================
slice states, counts and flags               48      groups under eight bits
top sequencer, distributor, image reader     106     groups under eight bits, or an enable that
states, counts and flags                             synthesis finds late (19 bits)
angle table, ``stolt`` and ``phase``         1,024   behind the table's own gate, which opens only
                                                     on a clear or a table write
register file configuration and read data    52      behind the access gate, which opens only on a
                                                     clear or an access
``frames`` and the AXI handshake flags       18      on ``clk_axi_int``, the divided clock, which
                                                     synthesis gates nowhere
FIFO entries (8 of 130 bits, ``clk_acq``)    1,040   each entry behind its own gate in the RTL,
                                                     opened by its write, with no multiplexer
FIFO pointers                                16      groups of four bits
reset controller                             16      kept on the free clock, so that no reset or
                                                     synchronizer stage waits on a gate
===========================================  ======  ==============================================

The gates' test enable is joined to ``scan_en`` when the scan flip-flops are
put in at the floorplan, as for the unit gates. In shift every gate is open, so
every register shifts on every clock. In capture (``test_mode`` high,
``scan_en`` low) a gate follows its enable, so capture tests the enable logic
as it tests the multiplexer before. ``test_mode`` alone opens no gate. A gate
has no reset. While a reset is asserted its registers are held by their own
clear, which needs no clock, and a register without a clear takes its first
value through its gate as it took it through its multiplexer. The register
gates sit behind the unit gates (root, transform, interpolator, turn engine and
at the top the crossbar and image reader), so a closed unit gate stops them
all.

The tree builder places each gate as a sink of its unit's tree and balances its
registers with the ungated ones, so the gate's clock pin comes about 0.25 ns
(slow) ahead of its registers. Each enable path ends at the gate and loses that
advance and the gate's setup time. These are the paths that ended at the
multiplexers before, and the flow repairs them with the rest. The bank write
data and address registers are behind register gates. Their clocks are
balanced to the same latency as before, so the SRAM clock keeps its advance on
them (0.72 ns at slow, 0.30 ns at fast in the first gated layout). The advance
covers part of the SRAM's hold, and the hold repair closes the rest at both
corners with delay cells at the SRAM inputs, as before. No port register of the slice is behind a register
gate: the port-in and port-out registers load on every clock, so the port
budgets and the latency that the slice's views give are unchanged in kind.

The equivalence proof compares each gated register as a register with an
enable, with ``scan_en`` held low, against the RTL. The gain is measured, not
estimated: the power split gives the registers behind register gates and the
gates themselves apart, at full load and at idle, with the workload's activity.
A gate that is open in most cycles saves nothing and costs its own clock pin.
The register gates sit behind the closed root gate at idle, so they lower
full-load power and leave the slices' idle power as it was.

Spare cells
-----------

Both levels carry clusters of spare cells, so that a later logic change can be
made in the metal layers alone. Such a change can neither add nor move a cell,
fill included, so every gate and flip-flop that it needs, and every buffer and
hold delay cell that its timing repair needs, must already stand near the logic
that it touches.

Cluster mix
~~~~~~~~~~~

Each level's cluster follows the gates that its synthesized netlist uses most
(``build/slice/synth/mig_slice.v`` and ``build/engine/synth/mig_engine.v`` at
the commit that added the spares). The spare flip-flop is the design's scan
flip-flop with reset, the scan twin of the netlist's ``sg13g2_dfrbpq_1``.

=========================  ==============  ==============  =====  =====
Cell                       Slice netlist   Top netlist     Slice  Top
=========================  ==============  ==============  =====  =====
``sg13g2_sdfrbpq_1``       3,962 flops     4,450 flops     1      1 or 2
``sg13g2_a22oi_1``         2,978           3,759           1      1
``sg13g2_o21ai_1``         2,261           218             1      1
``sg13g2_nand2_1``         1,690           872             1      1
``sg13g2_nor2_1``          1,226           435             1      1
``sg13g2_xnor2_1``         1,133           40              1
``sg13g2_mux2_1``          4               11              1      1
``sg13g2_inv_1``           2,111           1,578           1      1
``sg13g2_inv_4``           2               2               1      1
``sg13g2_buf_2``           573             873             1      1
``sg13g2_buf_4``           53              4               1      1
``sg13g2_dlygate4sd3_1``   hold repair                     1
``sg13g2_dlygate4sd1_1``                   hold repair            1
``sg13g2_tielo``                                           3, 4   3, 4
``sg13g2_slgcp_1``         spare gates                     0, 1   0 to 2
``sg13g2_tiehi``           gate clusters                   0, 1   0, 1
=========================  ==============  ==============  =====  =====

A cluster takes one ``clk_core`` spare flip-flop where ``clk_core`` registers
lie within its planned reach, so every slice cluster has one. At the top the
register file and the FIFO get the fewest spare flip-flops of their own domain
that reach their registers within 300 um (see Count and placement), so a top
cluster has one or two, and a cluster with no ``clk_core`` register in reach
takes one of the domain that most registers in its reach belong to. The clusters that hold a spare clock gate (see below) also hold one
more tie-low cell where the inputs need it, and one tie-high cell.

The AND-OR-invert and OR-AND-invert gates are the netlists' own most used
kinds. The top's four-input NAND, its sixth most used gate, is left out, so
that the spares stay within 3% of the top's area with the flip-flops of three
domains. The multiplexer and the strong inverter and buffer are rare in the
netlists, but a change often needs a select, and a new long wire needs a
strong driver. The repairs of the routed layouts use ``sg13g2_buf_4`` and
``sg13g2_inv_4`` widely (255 and 323 in the slice of ``signoff-clean-5``). Of
the hold delay cells in those layouts, ``sg13g2_dlygate4sd3_1`` is the most
used in the slice (88 of 156) and ``sg13g2_dlygate4sd1_1`` at the top (287 of
428), and each level's cluster takes its own.

Every input of a spare cell is tied low through a tie cell of its own cluster,
with at most eight inputs to a tie cell, which is the library's fanout limit.
The exceptions are the flip-flops' clock and reset and the spare gates' clock
and enable. Every output is left open, except a spare gate's output and the
one flip-flop output that holds a gate's enable. The other gates, the tie
cells and the tie nets are dont_touch, so that repair neither sizes, removes
nor buffers them. The spare flip-flops and spare gates are left free, because
the tree builder stops on a dont_touch cell.

Clock domains and resets
~~~~~~~~~~~~~~~~~~~~~~~~

A register's clock domain is found by tracing its clock pin up through
buffers, inverters and clock gates to a clock port or to the cell that makes
the clock (at the top, the test clock multiplexers after the acquisition clock
port and after the divider). A domain's reset is the reset root that clears
most of its registers with an asynchronous clear, traced up through buffers.
A spare flip-flop hangs on the leaf of that reset's tree nearest its cluster.
``D``, ``SCD`` and ``SCE`` are tied low, so the flip-flop holds 0 in every
mode.

=====  ==========================  =========  ==============================================
Level  Domain (root)               Registers  Reset of the spare flip-flops
=====  ==========================  =========  ==============================================
Slice  ``clk_core``                3,962      ``rst_core_n``
Top    ``clk_core``                2,273      core reset, ``u_reset_ctrl.u_core_delay.u_bypass``
Top    ``clk_acq``                 1,064      acquisition reset,
       (``u_acq_clock_mux``)                  ``u_reset_ctrl.u_acq_delay.u_bypass``
Top    ``clk_axi_int``             1,113      register-port reset, ``u_reset_ctrl.u_port_bypass``
       (``u_axi_clock_mux``)
=====  ==========================  =========  ==============================================

The register file's registers clear synchronously from the register-port
reset, and only four registers of ``clk_axi_int`` have an asynchronous clear on
it. A register that a change builds from a ``clk_axi_int`` spare would
therefore clear asynchronously from the same reset. Its value after reset is
the same, but the equivalence check compares the kind of clear, so such a
change moves the spare's ``RESET_B`` to a tie-high cell and drives its ``D``
through the register file's synchronous clear, as release 1.5's ECO did (run
``eco2-route-1``).

Spare clock gates
~~~~~~~~~~~~~~~~~

The spare flip-flops of one domain are grouped, up to eight to a group, from
clusters that lie close together, and each group is clocked through one spare
clock gate (``sg13g2_slgcp_1``, the design's clock gate cell). Below a closed
gate nothing toggles, so an unused spare costs the gate's clock pin alone. The
gate stands in the group's cluster nearest the group's mean. Its test enable
``SCE`` is tied low through that cluster's tie cells. Its enable ``GATE`` is
driven by that cluster's own spare flip-flop of the group, which the reset
clears and which then holds 0, so the gate never opens after a reset.

The enable is not tied to a tie cell, because timing takes a tie cell's output
as a constant, and a gate with a constant low enable passes no clock. The
spare flip-flops would then be unclocked registers, on which the setup check
after global placement stopped the slice's flow. With the enable on a
flip-flop, timing sees the clock at every spare, the tree builder balances
them, and their latency can be reported.

Groups of eight keep each gate's output within the kit's fanout limit. The
tree builder takes the flops behind a gate as sinks in the slice, and at the
top it builds a tree on each gate's output, as on every gate that drives
registers alone. The running tree then reaches eight gate clock pins in the
slice and nine at the top instead of the spare flops' 60 and 63.
Where the gates hang:

* In the slice, on the root gate's output (``SPARE_GATE_HOST``), so the spares
  stop at idle with the registers. The gates are sinks of the root gate's tree,
  balanced with the registers. A spare that must run while the root gate is
  closed, as the ``ctl_*`` port-in registers do, is not provided. Such a
  change moves the group's gate clock pin to the ``ctl_*`` branch and must
  check its hold.
* At the top, on each domain's root: ``clk_core`` gates on the clock port's
  net, where the tree preparation keeps a gate that drives registers alone as
  a sink of the band's tree, and ``clk_acq`` and ``clk_axi_int`` gates on their
  multiplexer's output. The tree preparation leaves the spare gates of those
  two domains on that net as sinks too, instead of hanging and padding them
  with the unit gates. Padded, their wide trees set the domain's aim, and
  ``clk_axi_int`` took 50 delay buffers where it takes 13 without them.

=====  ====================  ===========  ===========  ==========================
Level  Domain                Spare flops  Spare gates  Farthest register from a
                                                       spare flop of its domain
=====  ====================  ===========  ===========  ==========================
Slice  ``clk_core``          60           8            147.2 um
Top    ``clk_core``          53           7            135.7 um
Top    ``clk_acq``           4            1            282.6 um (limit 300 um)
Top    ``clk_axi_int``       6            1            276.7 um (limit 300 um)
=====  ====================  ===========  ===========  ==========================

The spare flip-flops' clock latency, at the routed layouts of run
``signoff-clean-7`` (``make slice-spares-routed`` and ``make
engine-spares-routed``, which time every spare with its gate as built):

=====  ===============  ======================  ======================  ======================  ======================
Level  Clock            Registers, slow (ns)    Spare flops, slow (ns)  Registers, fast (ns)    Spare flops, fast (ns)
=====  ===============  ======================  ======================  ======================  ======================
Slice  ``clk_core``     1.756 (1.647 to 2.009)  1.844 (1.753 to 1.935)  0.742 (0.693 to 0.848)  0.778 (0.724 to 0.833)
Top    ``clk_core``     2.695 (2.301 to 2.761)  2.701 (2.676 to 2.722)  1.139 (0.946 to 1.194)  1.139 (1.121 to 1.155)
Top    ``clk_acq``      2.526 (2.480 to 2.583)  2.500 (2.495 to 2.505)  1.010 (0.972 to 1.037)  0.998 (0.993 to 1.004)
Top    ``clk_axi_int``  5.253 (5.136 to 5.285)  5.128 (5.123 to 5.137)  2.102 (2.088 to 2.114)  2.087 (2.083 to 2.094)
=====  ===============  ======================  ======================  ======================  ======================

Each figure is a mean, with the earliest and latest in parentheses, from run
``signoff-clean-7``. The spares lie 0.088 ns after the mean in the slice and
0.006 ns after, 0.026 ns before and 0.125 ns before it in the top's
``clk_core``, ``clk_acq`` and ``clk_axi_int`` at the slow corner. Every
level's and domain's spares lie within their registers' spread, except that
the earliest ``clk_axi_int`` spare comes 0.013 ns before that domain's earliest
register at the slow corner and 0.005 ns before it at the fast one. Since the top's trees are built from the
registers up, each spare gate's tree stands when its domain's tree is built,
and the builder balances the gate by it. In ``signoff-clean-6``, built in one
run, the ``clk_acq`` and ``clk_axi_int`` spares came 0.48 and 0.41 ns after
their registers' mean, later than any register of their domain. A path into a
spare that comes late has that much less hold margin at the fast corner, and a
change closes it with the cluster's delay cell.

Scan
~~~~

The spare flip-flops are on no scan chain. A spare with its data inputs tied
low would only lengthen a chain and test nothing of the design's logic. The
chains are stitched and balanced before the spares exist, and the floorplan
check holds their balance on the placed database as built.

A change that uses a spare flip-flop links it into a chain of its own clock
domain, between two neighbouring flops of that chain: at the top chain 16 for
``clk_acq``, 17 for ``clk_axi_int`` and 18 or 19 for ``clk_core``, and in the
slice any of its four chains. It cuts one ``Q`` to ``SCD`` link, joins the
spare's ``SCD`` to the first flop's ``Q`` and its ``Q`` to the second flop's
``SCD``, and moves its ``SCE`` from the tie cell to the nearest ``scan_en``
net. It also moves the gate's ``SCE`` to ``scan_en``, so that the gate is open
in shift like every other gate. The scan check traces the chains in the
changed netlist, so the chain is then one flop longer, and the change's run
record lists the new lengths. The shift hold of both new links, which run from
a ``Q`` to the next ``SCD`` with no logic between, is checked at the fast
corner in shift mode, and any shortfall is closed with a spare delay cell.

Count and placement
~~~~~~~~~~~~~~~~~~~

Every register must lie within 150 um of a spare flip-flop, and within 150 um
of one of its own clock domain at 120 MHz. The register file runs at 60 MHz and
the FIFO at 40 MHz, so a new register there can take a wire three times as long
for the same share of its period. Their registers must lie within 300 um of a
spare flip-flop of their own domain (``SPARE_DOMAIN_REACH``). A spare of every
domain within 150 um took 83 flip-flops at the top and 3.25% of its area in run
``spares-2``. The distance is the Manhattan distance from the register's origin to
the nearest such spare flip-flop's origin, in the level's placed database
(``3_place.odb``) and again in the routed one (``6_final.odb``). The clusters
are planned for 130 um, which leaves 20 um for the moves of legalization and of
the cells that the tree stage moves out of the channel mouths. In run
``spares-1`` legalization moved spare flip-flops by up to 25 um.

The cells within 130 um of a point cover a square of 2 x 130\ :sup:`2` =
33,800 um2 turned by 45 degrees, so the slice's free core of about 950,000 um2
would need at least 29 clusters. The two SRAM channels, whose placeable height
is 80 um, and the strip of about 200 um under the SRAM column cost more, and
the cover of the slice's placement needs 55 clusters. The top's band is 300 um
high, so it needs two rows of clusters, each of which covers about 110 um of
the band's length, and the cover of the band's registers needs 46, and the top takes 53. The
remaining clusters go where most registers share the fewest clusters, so that
the clusters follow the registers. A cluster takes a ``clk_core`` spare flip-flop
wherever ``clk_core`` registers lie within its planned reach, so that rule holds
in ``clk_core`` wherever it holds for the registers as a whole. For the register
file and the FIFO the clusters are taken one at a time, each the one that
reaches most of the domain's registers still unreached within 280 um.

=====  =========  ========  =====  ===========  ===================
Level  Registers  Clusters  Cells  Spare area   Registers a cluster
=====  =========  ========  =====  ===========  ===================
Slice  3,962      60        924    12,882 um2   66
Top    4,450      53        780    11,244 um2   84
=====  =========  ========  =====  ===========  ===================

The spare area must be 1% to 3% of the level's other standard cells, taken
from the placed database with the macros, taps and fill left out. At the
placements of run ``signoff-clean-6`` the spares are 2.86% of 450,223 um2 in
the slice and 2.80% of 402,044 um2 at the top, and on the routed databases
2.71% of the slice's 474,832 um2.

The clusters are put in after the first global placement, after scan
stitching (``flow/scripts/spares.tcl``, with the ``SPARE_*`` settings in each
level's ``config.mk``). The script lays candidate sites on a 20 um grid where a
cluster fits on the rows clear of macros, halos and placement blockages. At
the top this keeps them in the band, out of the channels, which hold no
register and whose mouths are blocked from the clock tree on. The first
clusters at the top go to the register means of the register file, the
sequencer and the crossbar, whose center registers are the remote read's
stations in the band between the slices' port corners. Then the site that
reaches the most registers still unreached is taken until every register is
reached, and the remaining clusters go where the registers within reach have
the fewest clusters. Each cluster stands in three rows about the site, its flip-flops alone in the
middle row, so that a flip-flop's origin lies within a flip-flop's width of
the site that the reach was planned from, and the detailed placement legalizes
it. At the top a cluster that falls in a band region joins that
region, so that the legalizer keeps it there.

Using the spares
~~~~~~~~~~~~~~~~

A spare is free while all its inputs are on its cluster's tie cells, and a
spare flip-flop while its gate is shut. A change takes for each new cell the
free spare of that kind nearest the pins that it joins, measured from the
spare's origin to the mean of those pins, and for its repair the nearest free
buffers, inverters and delay cells. A new register takes a spare flip-flop of
its own clock domain, which keeps its clock. It keeps its reset too, unless
its register clears synchronously, as the register file's do: its ``RESET_B``
then goes to a tie-high net that already drives cells. The spare tie-high cells
drive nothing, so the netlist holds each as a cell without connections, and
sign-off counts one that gains a load as an added cell, as it did in release
1.5's ECO (run ``eco2-route-1``).

To use a spare flip-flop, you also open its gate: move the gate's ``GATE`` from
the flip-flop that holds it to the new register's enable, or to a tie-high net
as above. The other spares behind that gate then run too,
with their data tied, which costs their clock pins. The flip-flop that held
the enable is free again once its ``Q`` is cut from ``GATE``.

You never cut a tie wire by hand. A tie net feeds up to eight inputs, and its
route can pass through one input on its way to the next, so a hand cut can
leave the inputs beyond it floating. Instead you move each input to its new net
in the database and let the router route the new net and what is left of the
tie net again. LVS of the changed layout then shows every spare input on a tie
cell or a driver. The tie cells stay, since no cell can be removed.

A port register that a change builds from a spare stays on its spare gate's
tree. It does not join ``clk_port_branch``, which a metal-only change cannot
rebuild. In run ``signoff-clean-7`` the top's ``clk_core`` spares lie 0.127 to
0.173 ns after the mean that sign-off's port skew check takes (2.549 ns at the
slow corner), within the 0.5 ns window and the 0.25 ns that the branch aims at
(``signoff-clean-6``: 0.09 to 0.26 ns).
The spare gates' trees are built afresh with each layout, so this is promised
for no other build, and such a change must check the port skew of its new
register.

The floorplan check of each level holds the count, the mix, the ties, the open
outputs, dont_touch, the flip-flops' gates, clock domains and resets, the
gates' fanout and where they hang, the reach in each domain and the area
share on the placed database. ``make slice-spares-routed`` and ``make
engine-spares-routed`` run the same check on the routed database and report
the spare flip-flops' latency. Neither check looks for registers that stand in
the channel mouths.

Checking a change
~~~~~~~~~~~~~~~~~

Two checks compare a metal-only change with the release that it was made on.
The mask check (``checks/mask_list.py BASE.gds ECO.gds``) compares the two GDS
files cell by cell, without flattening the chip. Every cell other than the top
must be identical, and in the top cell only Metal1 to Metal4 and Via1 to Via3,
of any datatype, may change. The router writes each via as an instance of a
via cell, so an added, removed or moved via counts on every layer of its cell
(a moved Via2 instance shows on Metal2, Via2 and Metal3). The check prints a
line for each changed layer with the kit's layer name, its number and
datatype, and the count of shapes found in one file only, then all changed
layers in one line. It takes about 20 s on the release 1.4 top.

The spare check (``eco/scripts/check_spares_eco.tcl``) reads both routed
databases, named in ``BASE_DB`` and ``ECO_DB``, with the level's settings from
``DESIGN_CONFIG``. A spare whose nets differ from the base is used, and the
check lists it with its cluster, kind, place and nets. A spare whose only change
is an output left open, such as the flip-flop that held a gate's enable, is free
again and listed apart. The distance that it
gives for a used spare is the Manhattan distance from the spare's origin to the
mean origin of the other cells on the nets that the change gave it. It fails
on any of these:

=================  ==============================================================
Item               Fails when
=================  ==============================================================
``cells``          a cell was added, removed, resized, moved or turned
``used inputs``    an input of a used spare has no net, or a net with no driver
``floating``       an input of any cell has no net, or a net with no driver
``tie fanout``     a tie cell drives more than ``SPARE_TIE_FANOUT`` inputs
``unused spares``  a net of an unused spare has another driver than in the base
``flop clocks``    a used spare flip-flop is clocked through another spare gate,
                   or from another domain, than in the base, or is cleared from
                   another reset than in the base while its ``RESET_B`` is not on
                   a tie-high cell (a register with a synchronous clear)
=================  ==============================================================

Each check has a test that writes faulty copies of the base release and
expects the failure (``tests/eco/mask_bad_input.sh`` and
``tests/eco/spares_bad_input.sh``). Set ``MASK_CHECK_DIR`` and
``SPARE_ECO_DIR`` to folders of the change's own build, because the tests
otherwise write under ``build/eco2``.

No make target of this release runs the two checks or their tests. They ran
with release 1.5's ECO rules (``make eco2-checks``) at commit a7ce3de, and a
later metal-only change takes them up again in rules of its own.

Five-bit angle count
--------------------

``STATUS.ANGLES_TAKEN`` is five bits wide (``[28:24]``) and ``ID`` reads
0x4D494703 (Interface, Registers and Angle events). Both are in the RTL since
release 1.6, where bit 4 of the count is an ordinary register of the register
file. The top is synthesized and laid out afresh from that RTL, so every spare
cell of both levels is free. Release 1.5 made the same change in metal on
release 1.4's layout, from ten spare cells of the top. Its plan, spare use and
layout stages stand in this document at commit a7ce3de, and its results in run
record ``eco2-route-1``.
