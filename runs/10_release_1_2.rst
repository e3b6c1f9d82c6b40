.. -----------------------------------------------------------------------------
.. 10_release_1_2.rst : release 1.2 from a clean clone
.. -----------------------------------------------------------------------------

=============================
Run 10: release 1.2
=============================

1 Release run
=============

Release 1.2 was built from a clean clone of commit d2843ff with an empty build
folder. ``make signoff THREADS=8`` rebuilt release 1.1's synthesis, layout, GDS,
views and the project's own checks, ended SIGNOFF PASS on ``signoff/mdu.toml``
(31 checks), then built the change and its checks and ended SIGNOFF PASS on
``signoff/mdu_eco.toml`` (32 checks, the recorded figures compared), in 52 min
26 s, beside a CI run for its first 14 minutes. Its final DEFs equal run 07's and
run 09's, byte for byte, and the spare lists it writes equal the committed ones. In
the same clone ``signoff run signoff/mdu_eco.toml --release`` then applied the
release bars and ended as follows (10 min 49 s):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 138 s
   PASS  slack        60 of 60 items passed, 155 s
   PASS  coverage     3 of 3 items passed, 223 s
   PASS  frozen       10 of 10 items passed, 231 s
   PASS  routing      6 of 6 items passed, 341 s
   PASS  rtl          7 of 7 items passed, 441 s
   PASS  power        4 of 4 items passed, 474 s
   PASS  mutants      2 of 2 items passed, 485 s
   PASS  ir           2 of 2 items passed, 593 s
   PASS  drc          3 of 3 items passed, 604 s
   PASS  lvs          11 of 11 items passed, 610 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 31 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mdu_eco: 32 passed; not applicable: rebuilt, levels

Every figure equals run 09's: setup +0.756 ns, hold +0.077 ns, 74.2 mW, 0.064%
drop, 0 DRC markers, 0 cells added, moved or resized and 40 nets rerouted. At the
release only the patched bench counts for coverage and mutants: 99.8% of lines,
99.3% of branches, 28 of 30 and 19 of 20 mutants. The control survivor is the
configuration crossing's capture a cycle late, which only the project's crossing
bench catches, as in release 1.1. The flag's report on this run's parasitics gave
the same slack as run 09 (setup +2.035 ns by the flow at slow, hold +0.388 ns at
fast), and the cost loop and predictor paths +1.157 and +0.769 ns.

Commit d2843ff differs from the layout of run 09 (commit 721d78c) in documents,
the picture of the change and two report targets only.

2 CI and older releases
=======================

``.ci/run`` on a fresh clone of commit d2843ff with an empty HOME passed in
14 min 28 s, with the change's lock, design and bench checks and its patched
bench. In the same session, fresh clones of release 1.0 (commit c15a62d) and
release 1.1 (commit 426c3d9) were built to GDS with ``make gds THREADS=8`` in
2 min 6 s and 3 min 45 s; their final DEFs equal those of runs 06 and 07, byte for
byte. Their sign-offs were not run again.

3 Not run
=========

As in run 09: no density check, no drop analysis with the chip's real feed points
and no timing with crosstalk. The kit's extra DRC rules ran on the 1.2 layout once
(run 09, section 10), not in this run.
