Top testbench: the locked file, run as it stands
=================================================

The top's testbench is ``tb/mig_engine_tb.sv``, the locked release 1.6
testbench copied unchanged. It equals byte for byte the copy that ``make
bench-sources`` built at commit 75e9f36, so release 1.6's sign-off
(``signoff-clean-9``) ran the same bench. Both design files name it, and no
step of the build, CI or ``make signoff`` copies or patches it any more.

Run
---

The function checks at RTL, on the tree of commit e1ef52a (RTL, constraints and
flow of commit 09566b4), seven jobs each, side by side::

   signoff run signoff/engine.toml -j 7 --only lock,design,bench,coverage,mutants,faults
   signoff run signoff/slice.toml  -j 7 --only lock,design,bench,coverage,mutants

Excerpts of the two reports::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 60 s
   PASS  coverage     5 of 5 items passed, 63 s
   PASS  mutants      2 of 2 items passed, 236 s
   PASS  faults       17 of 17 items passed, 329 s
   SIGNOFF PARTIAL engine (not signed off): 6 passed; not run: gatesim, ...

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  coverage     5 of 5 items passed, 42 s
   PASS  bench        15 of 15 items passed, 44 s
   PASS  mutants      2 of 2 items passed, 180 s
   SIGNOFF PARTIAL slice (not signed off): 5 passed; not run: gatesim, ...

=================================  =========================  =========================
Figure                             Top                        Slice
=================================  =========================  =========================
Line and branch coverage           98.5% and 98.5%            not excerpted
Mutants, all and control           26 of 30, 18 of 20         29 of 30 (2 others proved
                                                              equivalent), 18 of 20
Planted faults                     17 of 17 caught            not run at this level
=================================  =========================  =========================

The top's mutant and fault figures equal those of ``signoff-clean-9``. No
netlist, layout or release bar was run: the bench file is the one that signed
off release 1.6, and the RTL, constraints and flow are unchanged.
