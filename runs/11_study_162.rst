.. -----------------------------------------------------------------------------
.. 11_study_162.rst : release 1.2's layout timed at 6.173 ns, by path class
.. -----------------------------------------------------------------------------

=================================================
Run 11: release 1.2's layout at 162 MHz, by class
=================================================

Release 2.0 closes the block at 6.173 ns. Before any change, release 1.2's
routed layout was timed at that period to find which paths fail, by how much,
and whether each class can be closed by layout or needs RTL.

1 What was timed
================

The layout is release 1.2's final database (``build/eco/4_final.odb``), with
the slow-corner parasitics that run 09's sign-off extracted from it
(``build/signoff/mdu_eco/parasitics/slow_1p08V_125C.spef``). It is timed for
setup at the slow corner (1.08 V, 125 C) with 5% OCV on cells and nets, the
propagated tree, and the functional constraints of the grade
(``constraints/mdu_162.func.sdc``, core clock 6.173 ns, port budgets and
uncertainty as at 135 MHz). The same run at 7.407 ns
(``constraints/mdu.func.sdc``) serves as the reference.

``scripts/report_classes.tcl`` takes the worst late path into every timed
endpoint (register data pins, reset recovery, bank inputs and output ports),
16,477 in all, and puts each into the first class whose rule matches:

===================  ===========================================================
Class                Rule
===================  ===========================================================
sram_read            starts at one of the six banks (read data from ``A_DOUT``)
sram_enable          ends at a bank's ``A_WEN``, ``A_MEN`` or ``A_REN``
sram_address_data    ends at any other bank input (``A_ADDR``, ``A_DIN``, ``A_BM``)
desc_ready           starts at port ``desc_ready``
descriptor_output    ends at port ``desc_valid`` or ``desc_data``
pixel_input          starts at a ``pix_`` port
cost_loop            ends in ``u_cost_select``
predictor            ends in ``u_predictor``
engine               ends in ``u_sad_array.g_engine*``
broadcast            ends in ``u_broadcast``
loader               ends in ``u_ref_loader``
configuration_ahb    ends in ``u_config_cdc`` or ``u_ahb_slave``, or runs on
                     ``fabric_clk``
other                everything else, split by the endpoint's unit
===================  ===========================================================

The 1,350 reset recovery checks fall into the class of their register's unit;
their worst slack is +0.648 ns at 6.173 ns. The layout and its parasitics come
from commit d2843ff (``make signoff`` there builds both); with them in ``build/``,
reproduce with::

   make study STUDY_DB=build/eco/4_final.odb \
       STUDY_SPEF=build/signoff/mdu_eco/parasitics/slow_1p08V_125C.spef \
       STUDY_OUT=build/study/r12 SDC_FUNC=constraints/mdu_162.func.sdc

and ``STUDY_OUT=build/study/r12_135 SDC_FUNC=constraints/mdu.func.sdc`` for
135 MHz. Each run takes about 10 s on 4 threads and writes ``classes.txt``,
``endpoints.tsv`` and ``worst.CLASS.rpt``.

2 Classes
=========

The table gives each class at both periods (slack in ns, worst path per class):

===================  =========  =======  ========  ========  ==================================================
Class                Endpoints  Failing  6.173 ns  7.407 ns  Worst path
===================  =========  =======  ========  ========  ==================================================
sram_read            361        0        +0.198    +1.432    neighbour bank ``A_DOUT[35]`` -> ``read_data[35]``
sram_enable          18         0        +0.414    +1.648    ``u_ref_loader.state[1]`` -> current bank ``A_REN``
sram_address_data    405        0        +0.583    +1.817    ``u_ref_loader.state[1]`` -> current bank ``A_ADDR[2]``
desc_ready           119        5        -0.473    +0.761    ``desc_ready`` -> ``u_decision.output_descriptor[40]``
descriptor_output    112        0        +0.801    +2.035    ``output_descriptor[47]`` -> ``desc_data[46]``
pixel_input          68         0        +1.049    +2.283    ``pix_data[54]`` -> ``u_ref_loader.word_data[54]``
cost_loop            180        15       -0.077    +1.157    ``u_mv_cost.term_sad_even[1]`` -> ``best_top_dy[0]``
predictor            1,061      63       -0.465    +0.769    ``u_predictor.refdist[1]`` -> ``neighbour_b[1]``
engine               8,179      5        -0.270    +0.964    engine 6 ``operand[4][1]`` -> ``pair_sum[2][7]``
broadcast            1,936      0        +1.157    +2.391    core reset synchronizer -> ``control_west_2[4]``
loader               178        0        +1.530    +2.764    ``u_ref_loader.count[4]`` -> ``pix_ready`` register
configuration_ahb    771        0        +1.359    +2.593    core reset synchronizer -> ``u_config_cdc.set1[17]``
other                3,089      21       -0.317    +0.917    ``u_sad_array.cand_dx[0]`` -> ``u_mv_cost.distance_bottom_x[3]``
all                  16,477     109      -0.473    +0.761    the desc_ready path
===================  =========  =======  ========  ========  ==================================================

At 7.407 ns no endpoint fails. Every core-clock endpoint moves by the period
difference of 1.234 ns, so the 109 failing endpoints are those that had less
than 1.234 ns at 135 MHz. All 21 failing endpoints of class other end in
``u_mv_cost`` (distance and vector-cost term registers). The next units of
that class are ``u_ref_store`` (+0.200 ns, the polarity mux registers) and
``u_search_ctrl`` (+0.369 ns).

The endpoints by slack at 6.173 ns, in bins of 0.1 ns named by their lower
edge, are given below; no endpoint lies below -0.5 ns. At 7.407 ns all
16,477 lie at +0.5 ns or above.

===================  ====  ====  ====  ====  ====  ====  ====  ====  ====  ======
Class                -0.5  -0.4  -0.3  -0.2  -0.1  +0.0  +0.1  +0.2  +0.3  +0.4
===================  ====  ====  ====  ====  ====  ====  ====  ====  ====  ======
all                  2     1     5     18    83    98    95    103   111   131
desc_ready           1     0     2     1     1     9     8     14    14    21
cost_loop            0     0     0     0     15    9     9     19    19    14
predictor            1     0     1     14    47    32    27    18    14    21
engine               0     0     1     1     3     12    39    38    49    70
other                0     1     1     2     17    36    11    13    14    3
sram_read            0     0     0     0     0     0     1     1     1     0
sram_enable          0     0     0     0     0     0     0     0     0     2
===================  ====  ====  ====  ====  ====  ====  ====  ====  ====  ======

The bins from -1.3 to -0.6 ns are empty for every class, and 15,830 endpoints
lie at +0.5 ns or above. The classes not listed have no endpoint below
+0.5 ns.

3 Worst paths of the failing classes
====================================

Each worst path is split from its report (``worst.CLASS.rpt``). Cells are the
delays into output pins, clock-to-output included, so a cell that drives a
long wire carries that wire's load. Wires are the RC delays into input pins.

===========  ======  ===========  ===========  ======  =====  =======  =====
Class        Launch  Input delay  Cells        Wires   Setup  Capture  Slack
===========  ======  ===========  ===========  ======  =====  =======  =====
desc_ready   2.439   3.000        2.573 (10)   0.102   0.549  2.237    -0.473
predictor    2.466   0            5.748 (23)   0.089   0.459  2.345    -0.465
other        2.474   0            5.588 (17)   0.046   0.551  2.389    -0.317
engine       2.435   0            5.551 (24)   0.246   0.343  2.352    -0.270
cost_loop    2.419   0            5.515 (29)   0.054   0.393  2.351    -0.077
===========  ======  ===========  ===========  ======  =====  =======  =====

Launch and capture are the clock network delays, capture with the
reconvergence pessimism credit added. Each path also carries the 0.22 ns
setup uncertainty. The number of cells is given in parentheses.

``desc_ready`` reaches the port register 5.439 ns after the edge (mean
arrival plus the 3.0 ns budget). The input buffer, a nand2b and an and3 take
0.59 ns, six buffers of the fan-out tree to the 119 descriptor register
inputs take 1.21 ns, and the last gate, an o21ai_1 on 0.060 pF, takes
0.815 ns with a 0.92 ns slew that also raises the register's setup to
0.549 ns:

.. code-block:: text

     5    0.030    0.163    0.245    7.289 v fanout12484/X (sg13g2_buf_1)
     1    0.060    0.920    0.815    8.104 ^ _28525_/Y (sg13g2_o21ai_1)
                   0.920    0.010    8.114 ^ u_decision.output_descriptor[40]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                           -0.549    7.641   library setup time
                                    -0.473   slack (VIOLATED)

The predictor's worst path, ``refdist`` into the row-above neighbour, has 23
cells, of which an a21oi_1 on 0.105 pF takes 1.090 ns and an inv_1 on
0.069 pF 0.503 ns. Its failing endpoints are the four-cycle chain's
``stage2_channel`` (36, worst -0.126 ns from ``neighbour_b``), ``neighbour_b``
and ``neighbour_c`` (20) and ``stage3_spread`` (7). The worst
``stage2_channel`` path has 34 cells after the register's clock-to-output,
5.06 ns, with no cell on a long wire.

In class other, ``u_sad_array.cand_dx[0]`` drives 0.141 pF (0.931 ns
clock-to-output) and the last xnor2_1 drives 0.072 pF to
``distance_bottom_x[3]`` (0.834 ns, 0.94 ns slew, setup 0.551 ns). The other
twelve failing ``u_mv_cost`` endpoints start at ``bits_set`` and reach
``term_frame`` and ``term_top`` through 32 cells (worst -0.046 ns).

In the engine's worst path, ``operand[4][1]`` drives 0.330 pF (1.023 ns
clock-to-output, 1.055 ns slew) and the xor2_1 behind it takes 0.698 ns; the
adder tree that follows is 22 cells. The other failing engine paths start at
the broadcast's ``cur_east_outer`` registers, which drive 0.130 pF.

The cost loop's path is the 16-bit add as a ripple of 12 o21ai and a22oi
cells (2.94 ns from the term register), the compare (1.26 ns), the replace
enable's tree of inverters and a buffer (0.63 ns) and the replace mux
(0.28 ns). All 15 failing endpoints are ``best_top_*`` registers fed from
``u_mv_cost.term_sad_even``.

4 Against the plan's estimates
==============================

The architecture plan, section "Release 2.0", estimated the misses from 1.2's
figures. The study agrees with them:

==============  ========  ========
Class           Plan      Measured
==============  ========  ========
desc_ready      -0.48     -0.473
predictor       -0.47     -0.465
cost loop       -0.08     -0.077
SRAM reads      about 0   +0.198
==============  ========  ========

The plan did not name two failing classes: the engines' adder trees (-0.270 ns,
5 endpoints) and the vector-cost unit ``u_mv_cost`` (-0.317 ns, 21 endpoints).

5 SRAM enables
==============

The enables are met at 6.173 ns with the banks' clock as 1.2 built it. Each
bank's clock pin already takes the clock (late arrival) 0.56 to 0.63 ns
before its read registers' capture (early arrival):

=================================  =====  ==============  ======  ======  ======  ======
Bank                               Clock  Read registers  Read    A_WEN   A_MEN   A_REN
=================================  =====  ==============  ======  ======  ======  ======
``u_cur_buffer.u_bank``            1.720  2.286           +0.604  +0.618  +2.354  +0.414
``u_predictor.u_neighbor_bank``    1.720  2.278           +0.198  +2.556  +0.468  +0.607
``u_ref_store.u_bank_bot0``        1.703  2.325           +0.741  +1.298  +1.494  +1.108
``u_ref_store.u_bank_bot1``        1.701  2.258           +0.628  +1.081  +0.552  +0.862
``u_ref_store.u_bank_top0``        1.640  2.243           +0.750  +1.613  +1.830  +1.240
``u_ref_store.u_bank_top1``        1.639  2.264           +0.793  +1.282  +1.267  +1.340
=================================  =====  ==============  ======  ======  ======  ======

By pin, the worst are ``A_REN`` +0.414 ns (current bank), ``A_MEN`` +0.468 ns
(neighbour bank) and ``A_WEN`` +0.618 ns (current bank). A further advance of
0.3 to 0.5 ns leaves the current bank's ``A_REN`` between +0.114 and
-0.086 ns and the neighbour bank's ``A_MEN`` between +0.168 and -0.032 ns, so
these two banks can take at most about 0.4 ns. The path to the current bank's
``A_REN`` runs from ``u_ref_loader.state[1]`` through a nor2_2 and a buf_1 each
on about 0.15 pF (0.88 and 0.97 ns), which sizing would shorten. After a 0.5 ns advance the four
reference banks keep +0.052 ns or more, the least at ``u_bank_bot1``'s
``A_MEN``.

6 Layout or RTL
===============

=================  ======================================================================
Class              Verdict and reason
=================  ======================================================================
desc_ready         RTL. The 3.0 ns budget is fixed, and 2.7 ns remain from the port
                   register's arrival. Sizing the last o21ai_1 could win about 0.5 ns
                   on this path, but the fan-out tree to 119 register inputs (1.26 ns)
                   stays, so ``desc_ready`` must feed a few flip-flops only, as the
                   plan states.
predictor          RTL. ``stage2_channel`` holds about 5.1 ns of logic in 34 cells with
                   no long wire, past the 3.3 ns per stage that the plan allows, so the
                   stage must be rebalanced. The ``refdist`` path lies outside the
                   four-cycle chain and can take the register that the plan gives it;
                   its two cells on long wires (1.6 ns) are for placement and sizing.
cost_loop          Layout. 0.077 ns is needed; the replace enable's tree (0.63 ns) and
                   the ripple of size-1 cells can be duplicated and sized, and the term
                   registers placed beside the best registers, as the plan states.
engine             Layout. Two cells drive long wires (0.330 pF and 0.130 pF), so
                   placement or buffering of the operand and broadcast nets recovers
                   well over 0.27 ns; the adder tree itself fits.
other (u_mv_cost)  Layout. The worst path loses about 1 ns in a size-1 register and a
                   size-1 xnor2 on long wires, and the ``bits_set`` paths need 0.046 ns.
=================  ======================================================================

7 Not run
=========

Only setup at the slow corner in the functional mode was timed. Hold, the fast
and typical corners, the shift and capture modes and the 100 MHz fabric
clock's own margins at the grade were not studied, and no repair was tried.
The parasitics are run 09's; 434 drivers have none in that file, all without
loads (unused bank outputs, spare cells and unused AHB write-data inputs).
The desc_ready path reads +0.761 ns at 7.407 ns here against +0.756 ns in
run 09's sign-off; the 5 ps difference was not traced.
