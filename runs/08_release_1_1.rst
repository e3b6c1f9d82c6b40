.. -----------------------------------------------------------------------------
.. 08_release_1_1.rst : release 1.1 from a clean clone
.. -----------------------------------------------------------------------------

=============================
Run 08: release 1.1
=============================

1 Release run
=============

Release 1.1 was built from a clean clone of commit 426c3d9 with an empty build
folder: ``make signoff THREADS=8`` rebuilt synthesis, layout, GDS, views and the
project's own checks and ended SIGNOFF PASS with 31 checks passed (35 min 9 s,
beside a CI run of the same commit). Its final DEF equals run 07's, byte for
byte. In the same clone ``signoff run signoff/mdu.toml --release`` then applied
the release bars and ended as follows (20 min 51 s):

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 89 s
   PASS  slack        60 of 60 items passed, 98 s
   PASS  coverage     3 of 3 items passed, 114 s
   PASS  clocks       24 of 24 items passed, 154 s
   PASS  power        4 of 4 items passed, 224 s
   PASS  routing      6 of 6 items passed, 230 s
   PASS  ir           2 of 2 items passed, 384 s
   PASS  mutants      2 of 2 items passed, 390 s
   PASS  lvs          11 of 11 items passed, 410 s
   PASS  drc          3 of 3 items passed, 478 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       3 of 3 items passed, 767 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mdu: 31 passed; not applicable: frozen, rebuilt, levels

Every figure equals run 07's (setup +0.754 ns, hold +0.077 ns, 74.2 mW,
0.064% drop, 0 DRC markers). At the release only the locked bench counts for
coverage and mutants: 99.8% of lines, 99.3% of branches, 28 of 30 and 19 of 20
mutants. Commit 426c3d9 differs from the layout scripts of run 07 (commit
cfd5b65) in documents, the recorded figures, the spare list, the pictures and
two bad-input cases only.

2 CI
====

``.ci/run`` on a fresh clone of commit 426c3d9 with an empty HOME passed in
13 min 53 s. The first CI run of the release candidate, commit 0f445ff, had
failed: the clock-arrival case looked its descriptor register up by a name that
the clock gates had changed, and stopped before its check ran. Commit 426c3d9
finds the register by its RTL name, in that case and in the insertion report's.
