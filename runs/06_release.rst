.. -----------------------------------------------------------------------------
.. 06_release.rst : release 1.0 from a clean clone
.. -----------------------------------------------------------------------------

=============================
Run 06: release 1.0
=============================

1 Release run
=============

Release 1.0 was built from a clean clone of commit c15a62d with an empty build
folder: ``make signoff THREADS=8`` rebuilt synthesis, layout, GDS, views and the
project's own checks and ended SIGNOFF PASS (19 min 37 s, beside a CI run). In
the same clone ``signoff run signoff/mdu.toml --release`` then applied the
release bars and ended as follows (11 min 41 s):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 83 s
   PASS  slack        39 of 39 items passed, 87 s
   PASS  clocks       16 of 16 items passed, 157 s
   PASS  routing      6 of 6 items passed, 247 s
   PASS  ir           2 of 2 items passed, 351 s
   PASS  lvs          11 of 11 items passed, 419 s
   PASS  drc          3 of 3 items passed, 435 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 259 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mdu: 31 passed; not applicable: frozen, rebuilt, levels

The final DEF is the one of run 05, to the byte, and every figure equals run 05's
(setup +0.576 ns, hold +0.089 ns, 101.4 mW, 0.074% drop, 0 DRC markers). The
layout scripts are those of commit 3061a39; later commits changed documents,
checks and the path report only.

2 Cost loop and predictor
=========================

The statement of work asks for the worst cost-loop and predictor paths of the
release layout at the slow corner, with extracted parasitics and OCV and no
exception on them. ``make report-paths-signoff`` times them on the release run's
slow-corner SPEF (wire capacitance 1.12 times nominal) with the functional
constraints, 5% OCV and the propagated clock tree:

.. code-block:: text

   parasitics: build/signoff/mdu/parasitics/slow_1p08V_125C.spef
   u_cost_select: 89 register inputs, worst slack 1.255 ns (MET),
       u_mv_cost.term_sad_even[0]$_DFF_P_ -> u_cost_select.best_top_dx[6]$_DFFE_PP_
   u_predictor: 547 register inputs, worst slack 0.633 ns (MET),
       u_predictor.current_bottom$_DFFE_PP_ -> u_predictor.neighbour_c[24]$_DFFE_PP_

The cost loop runs from the registered vector-cost term through the 16-bit add,
saturation, compare and replace mux into the best register:

.. code-block:: text

   Startpoint: u_mv_cost.term_sad_even[0]$_DFF_P_
   Endpoint: u_cost_select.best_top_dx[6]$_DFFE_PP_
                      2.556    2.556   clock network delay (propagated)
        3    0.254    0.507    3.063 ^ u_mv_cost.term_sad_even[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        ...
        1    0.101    0.142    8.085 ^ _34322_/Y (sg13g2_inv_1)
                               8.086   data arrival time
                      2.319    9.726   clock network delay (propagated)
                     -0.220    9.506   clock uncertainty
                     -0.338    9.340   library setup time
                               1.255   slack (MET)

The worst predictor path is the neighbour formation of the first stage, from the
current field's polarity register to a neighbour register:

.. code-block:: text

   Startpoint: u_predictor.current_bottom$_DFFE_PP_
   Endpoint: u_predictor.neighbour_c[24]$_DFFE_PP_
                      2.502    2.502   clock network delay (propagated)
        4    1.230    1.170    3.672 ^ u_predictor.current_bottom$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
        8    0.748    1.008    4.680 ^ _32275_/X (sg13g2_xor2_1)
        ...
                               8.699   data arrival time
                      2.352    9.759   clock network delay (propagated)
                     -0.220    9.539   clock uncertainty
                     -0.380    9.332   library setup time
                               0.633   slack (MET)

On the flow's own extraction (``make report-paths``) the same paths read
+1.353 ns and +0.814 ns, the latter the neighbour bank's read into its read
register; without that read the predictor's stages keep +1.029 ns. Neither
the cost loop nor the predictor has a timing exception.

3 Other runs of the release commit
==================================

CI (``.ci/run``) passed on a fresh clone of commit c15a62d with an empty HOME in
8 min 6 s. The kit's extra DRC rules ran once on the same layout (run 05) and
found no marker.
