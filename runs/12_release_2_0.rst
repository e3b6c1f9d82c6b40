.. -----------------------------------------------------------------------------
.. 12_release_2_0.rst : release 2.0 signed off at 135 and 162 MHz
.. -----------------------------------------------------------------------------

======================================================
Run 12: release 2.0, one layout at 135 MHz and 162 MHz
======================================================

1 What was built
================

Release 2.0 is the block of release 1.2 built again on new base layers and closed
at 6.173 ns. The RTL takes release 1.2's change with the flag stored in the
descriptor (design review row F2), the two output registers behind ``desc_ready``
and the new predictor stages (the MDU design plan, section 12.2). The layout flow
closes to ``constraints/mdu_162.func.sdc``. The same layout is signed off by
``signoff/mdu.toml`` at 7.407 ns and by ``signoff/mdu_162.toml`` at 6.173 ns.

The layout was built from commit f7a8802 with ``make signoff THREADS=8``, which ran
every check of the project (views of both grades and their bad inputs, clock
arrival at the port registers, the path reports at both periods, the class
report's bad input, the scan flush, the reset check, the bench from random
starts, the crossing bench and the two proofs with their bad inputs). All of them
passed. The two sign-off runs were then started by hand with ``--record``, one after
the other, because the main figures moved from release 1.2's and the 162 MHz
configuration had no row in ``runs/signoff.csv`` yet.

.. code-block:: text

   SIGNOFF PASS mdu: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS mdu_162: 30 passed; not applicable: frozen, rebuilt, levels, record

2 Path classes against run 11
=============================

Each step was timed by ``make study`` at the slow corner and 6.173 ns. Run 11 and
the last column use sign-off's slow parasitics; the other columns the flow's
extraction, which is nominal. On release 1.2's layout the two differ by 0.12 ns on
the worst path (-0.473 against -0.353 ns), and on the final layout by 0.19 ns
(+0.138 against +0.325 ns). The table gives the worst slack of each class in ns;
a count in brackets is the number of failing endpoints.

=================  ============  ============  =========  =========  =========  =========  =========
Class              Run 11, 1.2   1.2, flow     A: layout  B: + desc  C: + pred  Final,     Final,
                   sign-off      extraction    at 6.173   _ready     ictor      flow       sign-off
=================  ============  ============  =========  =========  =========  =========  =========
SRAM reads         +0.198        +0.243        +0.268     +0.205     +0.545     +0.587     +0.588
SRAM enables       +0.414        +0.687        +1.171     +1.459     +1.422     +1.455     +1.204
SRAM address/data  +0.583        +0.901        +1.140     +1.010     +1.593     +1.400     +1.094
desc_ready         -0.473 (5)    -0.353 (4)    +0.557     +0.830     +0.909     +0.669     +0.563
Descriptor out     +0.801        +0.862        +1.523     +0.712     +0.671     +0.744     +0.690
Pixel inputs       +1.049        +1.051        +0.557     +1.366     +1.351     +1.273     +1.255
Cost loop          -0.077 (15)   -0.030 (4)    +0.503     +0.811     +0.651     +0.580     +0.534
Predictor          -0.465 (63)   -0.212 (35)   +0.129     +0.707     +0.523     +0.325     +0.138
Engines            -0.270 (5)    -0.187 (2)    +0.086     +0.783     +0.609     +0.696     +0.675
Broadcast          +1.157        +1.243        +1.869     +1.724     +1.507     +1.957     +1.882
Loader             +1.530        +1.569        +0.510     +1.201     +0.880     +1.208     +1.130
Crossing and AHB   +1.359        +1.429        +1.185     +1.646     +1.243     +1.331     +1.239
Other              -0.317 (21)   -0.081 (5)    +0.381     +0.540     +0.581     +0.460     +0.408
All                -0.473 (109)  -0.353 (50)   +0.086     +0.205     +0.523     +0.325     +0.138
=================  ============  ============  =========  =========  =========  =========  =========

Step A is the merged RTL (flag stored, commit 6cb406b) with the flow closing to
6.173 ns, the banks' clock buffers and the spare zones. The flow's timing-driven
placement and repair alone closed every class at its own extraction, the
engines last at +0.086 ns; on sign-off's parasitics that margin is about 0.1 to
0.2 ns short, so A was not a layout to sign off. Step B adds the two output
registers (commit 44af39d): ``desc_ready`` moves from 120 endpoints to 7 and gains
0.27 ns, and the layout around it moved the engines and the SRAM reads by some
tenths of a nanosecond either way, as any new placement does. Step C adds the
predictor stages (commit ffc869a): the predictor's worst path is now the
row-above neighbour outside the four-cycle chain, and the SRAM reads gain 0.3 ns.
Step C passed sign-off's timing but failed its slew limit on seven pins of the
``scan_en`` tree (2.804 ns against 2.507 ns): that tree is held by case analysis in
every mode, so the repairs saw no edge there and left size-1 inverters on 0.4 pF.
The final layout (commit f7a8802) sizes both test-control trees (1,291 cells),
holds slews to 2.2 ns in the repairs and asks the routed repair for 0.25 ns of
setup slack, after sign-off read +0.016 ns where the flow read +0.225 ns.

The cost loop needed no RTL change: from -0.077 ns in run 11 it reads +0.534 ns at
sign-off, with 4.85 ns of cells in 28 stages. The predictor's worst path at
sign-off, +0.138 ns, is ``above_entry`` to ``neighbour_b`` through the scaling
tables, 5.02 ns of cells and 0.40 ns of wire; the four-cycle chain itself has
more. The histogram of the final layout at sign-off holds no endpoint below
+0.1 ns: 1 between +0.1 and +0.2, 2 between +0.2 and +0.3, 12 between +0.4 and
+0.5 and 16,920 at +0.5 or more.

3 Both grades
=============

The table gives sign-off's figures of the one layout at each grade.

=============================  ======================  ======================
Figure                         ``mdu`` (135 MHz)       ``mdu_162`` (162 MHz)
=============================  ======================  ======================
Setup, slow, functional        +1.375 ns               +0.141 ns
Hold, fast, every mode         +0.102 ns               +0.102 ns
Cost loop (paths report)       +1.768 ns               +0.534 ns
Predictor (paths report)       +1.372 ns               +0.138 ns
Workload power, typical        72.2 mW (goal 86)       86.5 mW (goal 103)
Port skew                      0.120 ns                0.120 ns
Clock insertion, slow          2.425 ns                2.425 ns
Clock slew, typical            51.1 ps                 51.1 ps
Static IR drop                 0.055%                  0.066%
DRC, LVS, antenna              clean                   clean
Run time                       21 min 2 s              22 min 15 s
=============================  ======================  ======================

The path reports are ``make report-paths-signoff`` on the slow parasitics of the
135 MHz run, which equal the 162 MHz run's, since the layout is one. The power at
162 MHz is the workload run at 6.173 ns; at 135 MHz it fell from 74.2 to 72.2 mW
against release 1.2, with 1,291 strong buffers on nets that never switch in
use. Synthesis gives 34,491 cells and 7,417 flip-flops (33,431 logic cells at
sign-off, 45,487 placed with fill, taps and ties), against the ceiling of 62,000.

4 Clock plan as measured
========================

The clock stage estimated each bank's advance over its read registers at 0.583 to
0.635 ns after the tree. Routing takes part of it back. On sign-off's slow
parasitics the table gives each bank's clock pin and read-register arrival and its
worst read and enable slack, in ns.

=================================  =====  ==============  =======  =====  =====  =====  =====
Bank                               Clock  Read registers  Advance  Read   A_WEN  A_MEN  A_REN
=================================  =====  ==============  =======  =====  =====  =====  =====
``u_cur_buffer.u_bank``            1.933  2.289           0.356    0.602  2.319  1.849  1.642
``u_predictor.u_neighbor_bank``    2.105  2.458           0.353    0.605  2.089  1.462  1.642
``u_ref_store.u_bank_bot0``        1.949  2.296           0.347    0.606  1.587  1.330  1.304
``u_ref_store.u_bank_bot1``        1.947  2.298           0.351    0.603  1.807  1.780  1.739
``u_ref_store.u_bank_top0``        1.881  2.220           0.339    0.588  1.903  1.204  1.468
``u_ref_store.u_bank_top1``        1.881  2.268           0.387    0.630  1.925  1.283  1.263
=================================  =====  ==============  =======  =====  =====  =====  =====

Every bank takes its clock 0.339 to 0.387 ns ahead of its read registers, inside
the plan's 0.3 to 0.5 ns, the reads keep +0.588 ns or more and the enables
+1.204 ns or more. The port registers stand within 102 ps of the mean arrival of
``core_clk`` (2.580 ns at slow, 307 registers) and within 60 ps for ``fabric_clk``
(``make check-clock``), and sign-off's port skew is 0.120 ns.

5 Layout
========

.. image:: ../doc/images/mdu_routed.png
   :width: 900

The routed layout of the final commit (``make image``). The banks, wings and south
centre keep the floorplan of release 1.0; this time the placer put engines 0 to 5
in the west wing, and the spare clusters follow them. Placed timing before the
tree was +0.092 ns at slow with scan flip-flops, clock gates, OCV and uncertainty,
inside 5% of 6.173 ns. The floorplan check passes with 405 spares in 27 clusters.

6 Not run
=========

The kit's extra DRC rules, the density rules, a drop analysis with the chip's real
feed points and a timing analysis with crosstalk were not run on this layout. The
predictor's equivalence with release 1.2's is bounded at 26 steps, the first
macroblock; later macroblocks rest on the bench.
