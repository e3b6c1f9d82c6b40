.. -----------------------------------------------------------------------------
.. 13_release_2_0.rst : release 2.0 from a clean clone
.. -----------------------------------------------------------------------------

===================
Run 13: release 2.0
===================

1 Release run
=============

Release 2.0 is commit cfa60ee. It was built from a clean clone of that commit
with an empty build folder. ``make signoff THREADS=8`` rebuilt the synthesis, the
layout, the GDS, the views and every check of the project, and ended SIGNOFF PASS
on ``signoff/mdu.toml`` and on ``signoff/mdu_162.toml`` (31 checks each, the
recorded figures compared), in 63 min 16 s, beside a CI run for its first 13
minutes. Its final DEF equals run 12's byte for byte
(md5 5039089299…). In the same clone the two release runs then ended as follows.

=====================================  ===============================  ==========
Command                                Verdict                          Time
=====================================  ===============================  ==========
``signoff run signoff/mdu.toml``       SIGNOFF PASS mdu: 31 passed      19 min 53 s
``--release``
``signoff run signoff/mdu_162.toml``   SIGNOFF PASS mdu_162: 31 passed  19 min 56 s
``--release``
=====================================  ===============================  ==========

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  power        4 of 4 items passed
   figures: ... power_mw=86.548 period_ns=6.173 setup_slack_ns=0.14148 hold_slack_ns=0.10229 ...
   SIGNOFF PASS mdu_162: 31 passed; not applicable: frozen, rebuilt, levels

The figures equal run 12's: setup +1.375 ns and 72.2 mW at 135 MHz, +0.141 ns
and 86.5 mW at 162 MHz, hold +0.102 ns at the fast corner in every mode.

2 Earlier releases
==================

Fresh clones of the earlier releases still build their layouts: ``make gds`` at
c15a62d and 426c3d9 and ``make eco-gds`` at d2843ff, on 8 threads, gave final DEFs
byte-equal to those of runs 06, 07 and 09 (md5 d46e969c…, 8b2ac18c… and
6f3aa9e3…) in 2 min 15 s, 2 min 35 s and 2 min 36 s. They were not signed off
again.

3 CI
====

CI (``.ci/run``) passed on commit cfa60ee from a fresh clone with an empty
environment and HOME, in 13 min 13 s.
