Register-level clock gates in the power split
=============================================

Synthesis can now replace the enable multiplexers of every register group of 8
bits or more by a library clock gate (``sg13g2_slgcp_1``, named
``clockgate$_N``). The power split now gives these register-level gates apart
from the unit gates written in the RTL, and the registers behind them apart from
the rest. Run ``power-split-2`` measures release 1.1 and a first layout of the
gated slice (``build/slice-cg``, 313 register-level gates for 2,374 register
bits in each slice) with it.

How the groups are found
------------------------

``checks/power_report.tcl`` traces each register's clock pin back through
buffers, inverters and delay cells to the first clock gate. A register counts as
behind a register-level gate when that gate is one. The gates are sorted by two
rules:

* A gate written in the RTL is the cell ``u_cell`` of a ``mig_clock_gate``
  instance named ``*_gate``, and counts as a unit gate wherever it sits.
* Any other gate is a register-level gate when its output reaches register clock
  pins alone, through buffers and inverters, and a unit gate when it also reaches
  another gate, an SRAM, a multiplexer or a port.

Position alone is not enough. All 28 gates of the top (the entry gates of the
acquisition FIFO and the image reader, the crossbar's, the register file's and
the output gate) and the read data gates of each bank (``u_rdata_gate``, 64
registers each) clock registers alone, as an inferred gate does. By position
alone, 44 of the 76 gates of release 1.1 would count as register-level, and 317
in each slice of the gated synthesized netlist, the 313 inferred gates and the four
read data gates.

The registers with an enable are still found by the name that synthesis gives
them (``$_DFFE_`` and ``$_SDFFE_``), which it keeps when a gate takes the place
of the multiplexer. The split therefore gives three register groups that line up
across releases: the registers with an enable, those behind a register-level
gate, and those with an enable that no such gate covers, which keep their
multiplexer. In release 1.1 the last equals the first.

The report prints these as ``REGISTERS`` and ``GATES`` lines, and every
``POWER`` line now carries its cell count:

.. code-block:: text

   REGISTERS u_slice0  enable cells 2422 total 3.870260
   REGISTERS u_slice0  gated  cells 2374 total 3.729770
   REGISTERS u_slice0  mux    cells 48 total 0.140490
   GATES u_slice0  register cells 313 total 0.784388
   GATES u_slice0  unit     cells 12 total 0.045984

``checks/power_summary.py`` requires every line for every owner, with all its
fields, and fails on a line given twice, on a value that is not a finite number
and on an unknown group, instead of dropping the line or reading it as zero. It
also checks that the register-level and unit gates add up to the clock gates in
power and count. Before this change the summary never checked the parts of a
``POWER`` line, and a line with a missing value ended in a Python traceback.

Layouts and commands
--------------------

Three sets of layouts were measured, each at the typical corner:

===========  =======================================  =================================
Column       Layouts                                  Activity
===========  =======================================  =================================
Release 1.1  slice and top of ``signoff-clean-2``     that of ``power-ratio-5``, reused
Build slice  ``build/slice`` and ``build/engine``     new run of both bench tests
Gated slice  ``build/slice-cg`` and ``build/engine``  new run of both bench tests
===========  =======================================  =================================

The two new runs went through the whole check, ``make power-ratio
SIM_THREADS=2``, each pinned to two cores, with these variables in the
environment:

========================  ===============================================  ===========================
Variable                  Build slice                                      Gated slice
========================  ===============================================  ===========================
``POWER_WORK``            ``build/power-1.1``                              ``build/power-cg``
``POWER_SLICE_VIEWS``     ``build/slice/views``                            a folder holding copies of
                                                                           ``mig_slice.v`` and
                                                                           ``mig_slice_typ.spef``
                                                                           from
                                                                           ``build/slice-cg/views``
``POWER_ENGINE_RESULTS``  ``build/engine/results/ihp-sg13g2/engine/base``  the same
========================  ===============================================  ===========================

For release 1.1 the report was run in ``sta`` for each test on the renamed
netlists, the SPEF files and the pin activity of ``power-ratio-5``, with the
variables that ``checks/power_ratio.sh`` sets, and then the summary on both logs. It gave the figures of
``power-split-1`` to the last digit, with 76 unit gates and no register-level
gate.

The bench passed on the gated netlists in both tests, over the same windows as
on release 1.1 (55,316 to 593,341 ns for the workload, 5,363 to 25,365 ns
idle), with 98.8% of the pins annotated.

Figures
-------

Full load, whole engine, mW at the typical corner. The build slice and the
gated slice share the top's netlist and its layout.

======================================  ========  =======  ========  =======  ========  =======
Group, full load                        Release 1.1        Build slice        Gated slice
--------------------------------------  -----------------  -----------------  -----------------
                                        cells     mW       cells     mW       cells     mW
======================================  ========  =======  ========  =======  ========  =======
Register-level gates                    0         0        0         0        1,252     3.144
Unit gates                              76        0.239    76        0.233    76        0.229
Registers                               20,286    68.674   20,286    68.389   20,286    47.287
with an enable                          11,791    40.420   11,791    40.320   11,791    19.833
behind a register-level gate            0         0        0         0        9,496     14.673
with an enable multiplexer              11,791    40.420   11,791    40.320   2,295     5.160
Clock tree                              3,735     24.839   3,770     24.725   6,802     24.524
Standard cells                                    118.047            117.559            93.079
======================================  ========  =======  ========  =======  ========  =======

One slice copy (``u_slice0``) of the gated layout:

======================================  ========  =======  ========
Group                                   cells     full mW  idle mW
======================================  ========  =======  ========
Register-level gates                    313       0.784    0.000
Unit gates                              12        0.046    0.002
Registers behind a register-level gate  2,374     3.730    0.002
Registers with an enable multiplexer    48        0.140    0.016
Registers, all                          3,962     10.353   0.438
Standard cells                                    20.583   0.688
======================================  ========  =======  ========

The 2,295 registers that keep a multiplexer are the top's 2,103 and 48 in each
slice, which synthesis did not gate. At idle the register-level gates draw 0.001
mW in all. In the synthesized netlist each of them is clocked through a unit
gate, 40 directly through the root gate and the others through the engine,
interpolator and turn gates.

=======================  ===========  ===========  ===========
Idle, whole engine       Release 1.1  Build slice  Gated slice
=======================  ===========  ===========  ===========
Standard cells, mW       7.329        6.818        6.989
Share of full load       6.2%         5.8%         7.5%
=======================  ===========  ===========  ===========

Faulty reports
--------------

``make power-bad-input``, on the release 1.1 layouts of ``signoff-clean-2``,
passed all five of its cases. The three new ones feed the summary a copy of the
busy run's report with one fault each, and the summary failed on every one:

.. code-block:: text

   power_ratio: FAIL, .../report_without_gates.log has no GATES line for top register
   power_ratio: FAIL, .../report_nan.log line 10599 cannot be read at total -nan
   power_ratio: FAIL, .../report_cut.log gives no total for u_slice3 unit gates
   power_bad_input: 5 passed, 0 failed

The summary as it stood before this change passed the report without
``GATES`` lines and the cut report, and gave its figures for both.

What the figures show
---------------------

Gating takes 24.5 mW (21%) off the engine's full-load standard-cell power,
against the build slice with the same top. In each slice the registers with an
enable fall from 8.88 to 3.87 mW, and the 313 gates that replace their
multiplexers draw 0.78 mW. The clock tree's total hardly moves. The gates add
0.83 mW a slice, and the tree's buffers and inverters fall from 5.25 to 4.42 mW
a slice, though the tree has more than twice the cells (1,442 against 684).

Idle power rose by 0.17 mW, 0.04 mW in each slice's clock tree buffers, so the
idle share rose from 5.8% to 7.5% of a smaller full load.

What went unchecked
-------------------

* The build slice and the top in ``build/engine`` are not the release 1.1
  layouts of ``signoff-clean-2`` (the slice netlists differ, 30,670 against
  30,774 instances), so their figures differ from release 1.1 by 0.5 mW at full
  load and 0.5 mW at idle. The cause was not looked into.
* The gated slice is a first layout. Its timing and sign-off were not checked
  here, and the top was not rebuilt on its views.
* The cause of the idle rise in the gated slice's tree was not looked into.
* ``checks/power_buffers.tcl`` was not run on the gated slice.
