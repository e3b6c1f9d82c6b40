.. -----------------------------------------------------------------------------
.. 16_release_2_1.rst : release 2.1 from clean clones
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

``make signoff`` from a clean clone of b820e46 was not run in that session: the
release runs took its place in the time left. It was run in a later session from a
second clean clone, followed by both release runs again (section 4).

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

4 make signoff and the release runs
===================================

A second clean clone of b820e46, with an empty build folder and 8 threads, ran
``make signoff`` and then both release runs, one after the other, with nothing
else on the machine.

=====================================  ===============================  ==========
Command                                Verdict                          Time
=====================================  ===============================  ==========
``make signoff``                       both configurations SIGNOFF      95 min 30 s
                                       PASS, 31 checks each
``signoff run signoff/mdu.toml``       SIGNOFF PASS mdu: 31 passed      29 min 46 s
``--release``
``signoff run signoff/mdu_162.toml``   SIGNOFF PASS mdu_162: 31 passed  31 min 53 s
``--release``
=====================================  ===============================  ==========

``make signoff`` took, from its start: synthesis, layout, GDS and views, 4 min
(final DEF md5 66a2da13ae8608bc69ea91d557df6667, run 15's); the picture, the
project's own checks of the final layout and the three proofs with their bad
inputs, 28 min more; ``signoff/mdu.toml``, 31 min; ``signoff/mdu_162.toml``,
31 min; the correlation with its bad inputs, 1 min. Every project check passed and
every bad input failed its check, as written in the log.

.. code-block:: text

   grade mdu:
   u_cost_select: 89 register inputs, worst slack 1.825 ns (MET)
   u_predictor: 642 register inputs, worst slack 1.426 ns (MET)
   grade mdu_162:
   u_cost_select: 89 register inputs, worst slack 0.591 ns (MET)
   u_predictor: 642 register inputs, worst slack 0.192 ns (MET)
   enable faults      218 (109 gates at 0 and 1), 1 exempt
     detected at 0    109 of 109
     detected at 1    108 of 109
     share            81.49%, 95% Wilson interval 80.72% to 82.24% (random-pattern)
   SCANREACH PASS final
   SIGNOFF PASS mdu: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS mdu_162: 31 passed; not applicable: frozen, rebuilt, levels
   correlation setup slow: 2000 endpoints, sign-off worst +0.146, flow worst +0.122,
       residual mean +0.0434, sd 0.0310, lowest -0.0275
   correlation hold fast: 2000 endpoints, sign-off worst +0.082, flow worst +0.083,
       residual mean -0.0009, sd 0.0012, lowest -0.0068

The path reports above are ``make report-paths`` on the flow's own extraction,
which reads 0.070 to 0.072 ns below the same report on sign-off's slow SPEF in run
15 (cost loop +1.895 and +0.661 ns, predictor +1.498 and +0.264 ns). The sign-off figures of both configurations, in
``make signoff`` and in the release runs, equal run 15's: setup +1.381 ns and
77.9 mW at 135 MHz, +0.147 ns and 93.3 mW at 162 MHz, hold +0.079 ns. The
correlation equals run 15's scaled figures (+0.043 mean, 0.031 spread, -0.028
lowest). The hand-off timing models are written one corner a session; the
clock-to-output of ``desc_valid`` at its smallest load and slew reads 3.741 ns
slow, 2.263 ns typical and 1.449 ns fast.
