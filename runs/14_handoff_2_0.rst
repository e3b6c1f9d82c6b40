.. -----------------------------------------------------------------------------
.. 14_handoff_2_0.rst : release 2.0's hand-off figures, full deck and density
.. -----------------------------------------------------------------------------

=================================================
Run 14: release 2.0's hand-off, deck and density
=================================================

1 What was run
==============

Release 2.0's integration notes still gave release 1.1's figures in sections 2 to
10, and neither the kit's extra DRC rules nor its density rules had run on the 2.0
layout. This run measures what the notes need on that layout and nothing else. No
RTL, constraint, flow script or layout changed; the run adds
``scripts/report_density.py``.

The kit's full rule deck ran on the layout files of run 12 (final DEF md5
5039089299…, equal to run 13's) through the sign-off command's drc check alone, on
the study configuration ``signoff/mdu_decks.toml``, which turns on the extra rules
and the density rules. It took 31 min 59 s.

.. code-block:: text

   signoff run signoff/mdu_decks.toml --only drc --out build/signoff/decks_r12 -D layout=build/r12

The other measurements ran in a fresh clone of commit cfa60ee whose ``build/``
folder is a copy of run 13's (layout, views, both sign-off folders with their
parasitics). The layout stages' content stamps hold the thread count, and run 13
built with 8 threads, so the targets were called with ``THREADS=8``; with any
other count make would have rebuilt the layout from synthesis. No stage ran again
(every database kept its date), and each target took under 10 s.

.. code-block:: text

   make report-insertion-signoff THREADS=8
   make study THREADS=8 SDC_FUNC=constraints/mdu.func.sdc \
       STUDY_SPEF=build/signoff/mdu/parasitics/slow_1p08V_125C.spef
   make study THREADS=8 SDC_FUNC=constraints/mdu_162.func.sdc \
       STUDY_SPEF=build/signoff/mdu/parasitics/slow_1p08V_125C.spef
   make check-floorplan THREADS=8
   make spares-list THREADS=8 && git diff --stat doc/spares.csv
   $PYTHON_EXE scripts/report_density.py build/r12/mdu.final.gds

The first gives the ``core_clk`` insertion by part and corner on run 13's sign-off
parasitics. The two studies give the path classes at 7.407 ns and at 6.173 ns on
the sign-off's slow parasitics; the second equals run 12's in every class. The
floorplan check gives the pins, chains and spare clusters by area, the spare list
is compared with the committed one, and the density script (2 min 12 s, run from
the main checkout on run 12's GDS) gives each layer's density.

The timing models' clock tree paths (``min_clock_tree_path`` and
``max_clock_tree_path`` of the clock pins, at zero input slew) were read from run
13's ``mdu.slow.lib``, ``mdu.typ.lib`` and ``mdu.fast.lib``, and the registers
behind the engines' clock gate (3,177) were counted by following its clock net
through the buffers of the final DEF. Every other figure of the notes comes from
the records and ``report.json`` files of runs 12 and 13, whose figures are equal
but for the simulation time and one control-mutant count.

2 Extra DRC
===========

The drc check ran the kit's 862 KLayout rules and the 37 density rules on the GDS
of run 12. Every one of the 862 rules is clean. The table gives the rules of each
part of the deck as the check split them, with their markers.

==================================================  =====  =======
Part of the deck                                    Rules  Markers
==================================================  =====  =======
Front end, back end and wells, as in sign-off       590    0
Extra rules, six parts                              272    0
Density                                             37     8
==================================================  =====  =======

The check's own lines:

.. code-block:: text

   FAIL  drc          3 of 11 items passed, 1917 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1557.36, 389.34) in mdu
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (1557.36, 389.34) in mdu
           ...
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1557.36, 389.34) in mdu
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
   SIGNOFF FAIL mdu_decks (not signed off): 0 passed; failed: drc; not run: lock, ...

Its items ``gds/wires`` and ``gds/cells`` passed, and its item ``deck`` reads "ran
862 KLayout rules, density". The configuration judges no release, and its FAIL is
the density alone. The deck leaves the SRAM macros' insides out of the 862 rules:
they are black boxes in the checked GDS, as in every sign-off. The density rules,
by contrast, count the macros' own shapes. Antennas, LVS and the rest of the
sign-off were not part of this run; run 12 passed them on the same layout. The
extra rules gave no marker on release 1.0's and 1.2's layouts either (runs 05 and
09).

3 Density
=========

Eight of the 37 density rules fail, each with one marker over the whole die: the
global minimum of every layer but GatPoly. The rule text and figures below are the
markers' own.

=======  =========  ==========  ============  ==========================
Rule     Layer      Minimum     Block         Area below the minimum
=======  =========  ==========  ============  ==========================
AFil.g   Activ      35%         33.34%        40,289 um2
M1.j     Metal1     35%         27.12%        191,012 um2
M2.j     Metal2     35%         13.17%        529,459 um2
M3.j     Metal3     35%         17.48%        424,983 um2
M4.j     Metal4     35%         14.37%        500,440 um2
M5.j     Metal5     35%         13.34%        525,325 um2
TM1.c    TopMetal1  25%         13.26%        284,851 um2
TM2.c    TopMetal2  25%         0%            606,343 um2
=======  =========  ==========  ============  ==========================

The global maxima (AFil.g1, M1.k to M5.k, TM1.d, TM2.d), GatPoly's minimum (GFil.g, 15%
against 22.57%), LBE.i and the slit rules of wide plates (Slt.i on Metal1 to
TopMetal2) pass. The rules of any 800 x 800 um window (AFil.g2, AFil.g3, M1Fil.h
to M5Fil.k) gave no marker. The block is 778.68 um high, less than one window, and
the density script's windows of 800 um, stepped by 400 um along the block and
clipped to the die, hold Metal2 to Metal5 at 8 to 21%, below the windows' 25%
minimum. How the deck places its windows on a block shorter than one was not
traced, so its silence on them does not show that the block's area meets them.

``scripts/report_density.py`` reads the same layers as the kit's rules (drawing and
fill, less slits, and Activ's mask layer) and gives the same areas to the square
micrometre. Its table on run 12's GDS:

.. code-block:: text

   die: 3114.72 x 778.68 um, 2425370 um2; SRAM macros 474759 um2 (19.6%)
   layer         area um2   die %  macros %  rest %   range %  to add um2     windows %
   Activ           808590   33.34     37.72   32.27     35-55       40289   32.8- 33.9
   GatPoly         547312   22.57     19.62   23.28      >=15           0   21.7- 23.1
   Metal1          657868   27.12     39.35   24.15     35-60      191012   25.8- 28.7
   Metal2          319421   13.17     36.70    7.44     35-60      529459   11.8- 16.1
   Metal3          423897   17.48     40.05   11.98     35-60      424983   15.2- 20.3
   Metal4          348440   14.37     47.10    6.40     35-60      500440   13.3- 17.9
   Metal5          323554   13.34     17.67   12.29     35-60      525325    8.2- 20.6
   TopMetal1       321492   13.26     13.43   13.21     25-70      284851   13.0- 13.5
   TopMetal2            0    0.00      0.00    0.00     25-70      606343    0.0-  0.0

The block holds no fill shapes. Global density and fill are the chip's, and
TopMetal2 is the chip's by the statement of work, so these rules report to the chip
team and bar nothing here. For the block's area to reach each minimum on its own,
the chip's fill must add the area in the ``to add`` column outside the macros,
whose insides it cannot fill: 2.1% of that free area on Activ, 9.8% on Metal1,
22 to 27% on Metal2 to Metal5, 14.6% on TopMetal1 and 31.1% on TopMetal2. The
integration notes, section 2, carry this table. The script has no make target yet.

4 Integration notes
===================

Sections 2 to 10 of the integration notes now give release 2.0's figures, each
naming its run. The table gives the main ones against release 1.1's that they
replace. Insertion is given at slow, typical and fast, its split at slow.

=====================================  ===================  =====================  =======
Figure                                 1.1 (run 07)         2.0                    Run
=====================================  ===================  =====================  =======
Scan chains                            6 of 1,017, one of   7 of 1,041, 130        12
                                       1,016, 130
``core_clk`` insertion (ns)            2.328, 1.480, 1.000  2.425, 1.547, 1.049    12
Trunk, branches, gates, leaves (ns)    0.72, 1.16, 0.24,    0.788, 1.242, 0.240,   14
                                       0.15 (flow)          0.156 (sign-off)
``fabric_clk`` insertion, slow (ns)    0.846                0.791                  12
Port registers, func (core, fabric)    185, 76              298, 76                12
Port skew, largest (ns)                0.286, capture       0.120, capture         12
Setup, slow, func (ns)                 +0.754               +1.375, +0.141 at 162  12
Hold, fast (ns)                        +0.077               +0.102                 12
Power, typical (mW)                    74.20                72.22, 86.55 at 162    12
Static drop, VDD                       0.064%               0.055%, 0.066% at 162  12
Spares                                 405 in 27, 1.17%     405 in 27, 1.14%       14
=====================================  ===================  =====================  =======

The pin load of ``fabric_clk`` in the slow model fell from 34 to 9.3 fF. The port
paths by interface at 135 MHz come from the study of this run (pixel inputs
+2.489 ns, ``desc_ready`` +1.797 ns, descriptor outputs +1.924 ns), those at
162 MHz from run 12's. The study reads the descriptor's output path 0.178 ns lower
than sign-off's output check on the same path (+1.924 against +2.102 ns at
135 MHz); the cause was not traced, and the notes give both.

5 Findings and what was not checked
===================================

- The ``doc/spares.csv`` of commit cfa60ee is not the list of run 12's layout.
  ``make spares-list`` on that layout writes a file with the same 27 clusters,
  cells and 405 free spares, but other places (md5 ed7cea66… against 2b582de2…
  committed). Run 14's list, written from run 12's layout, is now the committed
  ``doc/spares.csv``.
- The deck's local density windows gave no marker on a block shorter than one
  window, while the block's own windows are below their minimum (section 3).
- The density script has no case in ``tests/cases/``: it judges nothing. It fails
  with exit 1 on a missing layout, a missing top cell and unreadable rule values,
  each seen once in this run.
- Not run: a drop analysis with the chip's real feed points, a timing analysis with
  crosstalk, DRC and LVS inside the SRAM macros, and the density with the chip's
  fill in place.
