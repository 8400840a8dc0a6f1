Slews of the flow against sign-off's extraction
================================================

Run ``slew-correlation-1`` compares, pin by pin, the slews that the repair on
extracted wires reads with those that sign-off's SPEF gives, at the slow and the
fast corner, and sizes ``SLEW_MARGIN`` from the ratio. The layouts are the routed
slice and top rebuilt at commit afcbb19, which has the RTL, constraints and flow
of release 1.0. Of the pins with a slew limit, 108,737 at the slice and 82,126 at
the top have a slew on both sides. The session scripts are in
``tools/correlation/`` (``load.tcl``, ``slews.tcl`` and ``nets.tcl`` for the
layout tool, ``compare.py``), since the flow's extraction is run with an option of
the layout tool's own; the figures were written to ``build/slew-corr/``
(``out/slice_slow.txt``, ``out/slice_fast.txt``, ``out/engine_slow.txt`` and
``out/engine_fast.txt``).

Cause
-----

The repair extracts the nominal model once and times both corners on it. Sign-off
writes its slow and fast SPEFs as its own nominal extraction with the capacitance
times 1.12 and 0.88 and the resistance unscaled (``rc-correlation-1``). A pin's
slew grows with its net's capacitance and, on long nets, with the wire's RC, so
sign-off reads the larger slew at the slow corner and the smaller one at the fast
corner. The driver's own transition does not scale, which keeps most pins near
their limit at 1.09 to 1.12 times the flow's slew. The two extractors also differ
net by net (sign-off's slow corner read up to 1.149 times the flow's capacitance
on the slice's nets over 50 fF in ``rc-correlation-1``), which takes a few long
nets past 1.12.

Method
------

Each level and corner was timed in two sessions of the layout tool, each with that
corner's Liberty alone, because values mix with both corners loaded. The slice
read the kit's SRAM views and the top read the slice's timing views
(``mig_slice_slow.lib``, ``mig_slice_fast.lib``). Both sessions read the routed
``6_final.odb``, sourced ``flow/scripts/layer_rc.tcl``, read the functional SDC
with the tree marked as built and ``scan_en`` left free as the flow leaves it, and
propagated the clocks. The first then extracted with the platform's
``rcx_patterns.rules``, as the repair does. The second read sign-off's SPEF of the
same corner, written by::

   signoff run build/slew-corr/slice.toml --only parasitics -j 4 --out build/slew-corr/signoff-slice
   signoff run build/slew-corr/engine.toml --only parasitics -j 4 --out build/slew-corr/signoff-engine

The two configurations are copies of ``signoff/slice.toml`` and
``signoff/engine.toml`` with the layout and view paths moved to the rebuilt
layouts. Both runs passed their 3 parasitics items. Every pin in the max slew
check (the libraries' ``max_transition``, since the SDCs set none) was compared as
sign-off's slew over the flow's. Pins without a slew, nearly all of them tie cell
outputs, are left out (1,388 at the slice, 638 at the top).

The sign-off sessions agree with sign-off's own slew report of the same runs
within 0.3%. The report and the two sessions, for the top's pin nearest its limit::

   sign-off report   u_crossbar/_3387_/A2   2.507400   1.626973   0.880427 (MET)
   sign-off SPEF     u_crossbar/_3387_/A2   2.507400   1.623074   0.884325 (MET)
   flow extraction   u_crossbar/_3387_/A2   2.507400   1.450136   1.057264 (MET)

Results
-------

Sign-off's slew over the flow's, per pin. The share of the limit is that of
sign-off's slew. SRAM inputs are ``A_ADDR``, ``A_BM``, ``A_DIN``, ``A_DLY``,
``A_MEN``, ``A_REN`` and ``A_WEN`` (the tied ``A_BIST_*`` pins are left out), and
slice inputs are the top's loads on the four slices.

======================  ===========================  ======  ======  ======  ======  =========
Level and corner        Pins                         count   median  p99     max     1 - 1/max
======================  ===========================  ======  ======  ======  ======  =========
slice, slow             over 30% of limit            3,018   1.097   1.121   1.162   13.9%
slice, slow             over 50% of limit            432     1.092   1.121   1.125   11.1%
slice, slow             over 70% of limit            25      1.098   1.114   1.114   10.2%
slice, slow             SRAM inputs                  564     1.021   1.120   1.162   13.9%
slice, slow             SRAM inputs over 30%         100     1.076   1.126   1.162   13.9%
slice, slow             clock pins                   3,982   1.007   1.034   1.084   7.7%
slice, fast             over 30% of limit            45      0.879   0.920   0.932   none
slice, fast             over 50% of limit            2       0.882   0.895   0.895   none
slice, fast             over 70% of limit            0       --      --      --      --
slice, fast             SRAM inputs                  564     0.905   0.985   1.022   2.1%
slice, fast             clock pins                   3,982   0.960   0.971   0.988   none
top, slow               over 30% of limit            4,696   1.101   1.127   1.141   12.4%
top, slow               over 50% of limit            851     1.105   1.125   1.128   11.4%
top, slow               over 70% of limit            0       --      --      --      --
top, slow               slice inputs                 916     1.047   1.134   1.195   16.3%
top, slow               slice inputs over 30%        275     1.083   1.128   1.132   11.7%
top, slow               clock pins                   4,470   1.018   1.050   1.061   5.7%
top, fast               over 30% of limit            0       --      --      --      --
top, fast               slice inputs                 916     0.942   0.999   1.004   0.4%
top, fast               clock pins                   4,470   0.946   1.007   1.021   2.0%
======================  ===========================  ======  ======  ======  ======  =========

The pins nearest their limit at sign-off are ``_35939_/A2`` of the slice, 2.005 ns
of 2.507 at the slow corner against the flow's 1.800 (1.114), and
``g_bank[3].u_bank.u_sram/A_DIN[55]`` at the fast corner, 0.1989 ns of 0.38
against 0.2222. At the top, ``u_crossbar/_3387_/A2`` reaches 64.7% at the slow
corner and 23.8% at the fast one, so the top has no pin over 70%. The largest
ratios of the slice inputs and of the fast corner's SRAM inputs and clock pins
belong to pins with almost no slew (``u_slice2/test_mode`` at 1% of its limit,
``A_BM[37]`` of bank 0 near 0%). The slice's ``A_DIN[26]`` of bank 3 reaches 1.162 at 46%
of its limit. It is driven by a ``sg13g2_buf_16`` over 193.1 fF of wire, 214.8 fF
at sign-off's slow corner (1.112), so its slew is mostly the wire's.

The flow reads the larger slew in three places, which need no margin:

* At the fast corner, on every pin over 30% of its limit at the slice (at most
  0.932) and on 99.6% of all compared pins at both levels.
* At the slow corner, on 17,927 pins of the slice and 5,960 of the top. These
  are pins with small slews (median 4.4% and 2.9% of the limit), on the short nets
  where the layout tool's extraction reads more than sign-off's. Over 30% of a
  limit only 4 pins of the slice and 5 of the top are under 1, the least at 0.959.
* The clock pin of bank 1's SRAM (``A_CLK``), in the flow the pin nearest its
  limit at 71.9%, reads 0.986 (45.81 fF of wire in the flow, 45.13 fF at sign-off's
  slow corner).

The repair extracts only the nets near a limit or the worst slack in full and
estimates the rest. A flow session extracted that way gave the same maxima over
50% of the limit (1.125 at the slice, 1.128 at the top) and 1.169 at the slice's
``A_DIN[26]``.

Margins
-------

``SLEW_MARGIN`` goes from 10 to 12 at both levels, which covers a ratio up to
1/0.88 = 1.136. At the slow corner that holds every pin whose slew at sign-off is
over half its limit, the worst at 1.125 at the slice and 1.128 at the top. The
fast corner needs no margin, but the repair takes one margin for both corners.

=====  ============================  ========  ==============  ================
Level  Worst ratio, pins over 50%    Needed    SLEW_MARGIN     Covers up to
=====  ============================  ========  ==============  ================
slice  1.125                         11.1%     10 before       1.111
slice  1.125                         11.1%     12 after        1.136
top    1.128                         11.4%     10 before       1.111
top    1.128                         11.4%     12 after        1.136
=====  ============================  ========  ==============  ================

With 10% a pin that the repair left just inside its threshold could end 1.2%
over its limit at sign-off at the slice and 1.5% at the top.

What went unchecked
-------------------

* No layout was built with ``SLEW_MARGIN`` 12. On these layouts the flow's worst
  slew is 71.9% of a limit at the slice and 57.8% at the top, below the 88% from
  which the new margin acts, so it would have repaired nothing here. Its cost on a
  layout that comes nearer is not known.
* Pins between 30% and 50% of their limit with larger ratios are not covered: the
  slice's ``A_DIN[26]`` of bank 3 at 1.162, and one pin of the top at 1.141
  (``max_cap12770/A``, 32%). A margin of 14% would cover every pin over 30% at
  both levels.
* Only the functional constraints were read, with ``scan_en`` free as in the flow.
  Shift mode was not compared on its own.
* Both sides read the kit's SRAM views, while sign-off reads its own copy of the
  platform's, which has the same limits (0.5952 ns slow, 0.38 ns fast).
* One layout of each level was measured, and the spread between builds is not
  known.
