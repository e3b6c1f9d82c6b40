.. -----------------------------------------------------------------------------
.. 16_release_2_1.rst : release 2.1 from a clean clone
.. -----------------------------------------------------------------------------

===================
Run 16: release 2.1
===================

1 Release runs
==============

Release 2.1 is commit b820e46. It was built from a clean clone of that commit with
an empty build folder: ``make gds views image THREADS=8`` rebuilt the synthesis,
the layout, the GDS, the views and the picture in 4 min 38 s, with a final DEF
equal to run 15's byte for byte (md5 66a2da13ae8608bc69ea91d557df6667). In the
same clone the two release runs then ended as follows, one after the other.

=====================================  ===============================  ==========
Command                                Verdict                          Time
=====================================  ===============================  ==========
``signoff run signoff/mdu.toml``       SIGNOFF PASS mdu: 31 passed      32 min 27 s
``--release``
``signoff run signoff/mdu_162.toml``   SIGNOFF PASS mdu_162: 31 passed   31 min 31 s
``--release``
=====================================  ===============================  ==========

.. code-block:: text

   PASS  faults       8 of 8 items passed, 1165 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... power_mw=77.872 period_ns=7.407 setup_slack_ns=1.3808 hold_slack_ns=0.078513 ...
   SIGNOFF PASS mdu: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS mdu_162: 31 passed; not applicable: frozen, rebuilt, levels

The figures equal run 15's: setup +1.381 ns and 77.9 mW at 135 MHz, +0.147 ns
and 93.3 mW at 162 MHz, hold +0.079 ns at the fast corner in every mode. The
135 MHz release run is the grade's first whole sign-off of this layout (run 15
timed it and measured its power only); it passed every check, gatesim with the
corrected bench and faults (8 of 8) among them.

``make signoff`` from a clean clone of b820e46 was not run in this session: the
release runs took its place in the time left, and the project's own checks of the
final layout that it adds (views of both grades, clock arrival, path reports,
class report, scan flush, scan reach, reset check, random starts, crossing bench,
the three proofs and the correlation, each with its bad inputs) ran on the same
layout in run 15's working tree and in CI, but not together from that clone.

2 Release 2.0
=============

A fresh clone of cfa60ee built a final DEF byte-equal to run 12's (md5
503908929908c2d26a708817583fff14) with ``make gds THREADS=8`` in 4 min 23 s,
beside the release runs. It was not signed off again.

3 CI
====

CI (``.ci/run``) passed on commit b820e46 from a fresh clone with an empty
environment and HOME, in 23 min 31 s, beside the 135 MHz release run; its function
group read coverage 99.7% and 99.4%, mutants 27 of 30 and 18 of 20, and every bad
input of ``tests/cases/`` failed its check.
