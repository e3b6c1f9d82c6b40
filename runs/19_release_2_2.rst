.. -----------------------------------------------------------------------------
.. 19_release_2_2.rst : release 2.2 from a clean clone
.. -----------------------------------------------------------------------------

===================
Run 19: release 2.2
===================

1 Release runs
==============

Release 2.2 is commit 9983683, layout L23 of run 18. A clean clone of that commit,
with an empty build folder and 8 threads, ran ``make signoff`` and then both
release runs, one after the other. Beside them ran only the project's short
simulations of the memory test bench and, for 42 minutes of ``make signoff``, a CI
run of a later commit (which took 41 min 33 s beside it, against about 20 min
alone).

=====================================  ===============================  ==========
Command                                Verdict                          Time
=====================================  ===============================  ==========
``make signoff``                       both configurations SIGNOFF      192 min 16 s
                                       PASS, 31 checks each
``signoff run signoff/mdu.toml``       SIGNOFF PASS mdu: 31 passed      63 min 50 s
``--release``
``signoff run signoff/mdu_162.toml``   SIGNOFF PASS mdu_162: 31 passed  62 min 5 s
``--release``
=====================================  ===============================  ==========

The release runs took longer than on the first clone (25 min 15 s there at
135 MHz), mostly in the fault check (2,741 s at 135 MHz). A CI run ran beside the
135 MHz one for its last 15 min and beside the 162 MHz one for its first 31 min.
Their last lines:

.. code-block:: text

   PASS  faults       8 of 8 items passed, 2741 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mdu: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  faults       8 of 8 items passed, 2487 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mdu_162: 31 passed; not applicable: frozen, rebuilt, levels

A first clean clone of the same commit, on the machine this work ran on before,
ran ``make signoff`` (110 min 1 s, both configurations SIGNOFF PASS) and the
135 MHz release run (SIGNOFF PASS, 31 passed, 25 min 15 s). That machine was shut
down during the 162 MHz release run, and its logs went with it, so the runs above
were made again from the start on a second clean clone on its replacement. Every
figure and excerpt below is from the second clone.

``make signoff`` rebuilt synthesis (37,354 cells), the layout, the GDS, the views
and the picture in 7 min, with a final DEF equal to run 18's L23 byte for byte
(md5 ff14c5d06182ad2bb3d4c828fe11c7f6). The project's checks of the final layout
and the three proofs with their bad inputs took about 64 min more (beside the CI
run), ``signoff/mdu.toml`` about 50 min and ``signoff/mdu_162.toml`` about 65 min
(their fault checks 2,053 s and 2,669 s), and the correlation with its bad inputs
1 min. Every project check passed and every bad input failed its check, as
written in the log. The times come from the log's stage times and the files'
dates; the log holds no clock times.

.. code-block:: text

   SIGNOFF PASS mdu: 31 passed; not applicable: frozen, rebuilt, levels
   figures: ... power_mw=74.799 period_ns=7.407 setup_slack_ns=1.4127 hold_slack_ns=0.099065 ...
   SIGNOFF PASS mdu_162: 31 passed; not applicable: frozen, rebuilt, levels
   figures: ... power_mw=89.583 period_ns=6.173 setup_slack_ns=0.17869 hold_slack_ns=0.099065 ...
   PASS  goals        5 of 5 items passed
           power_mw 89.583 (at most 91)
           power_mw 89.583 (at most 90.9)

The figures equal run 18's for L23: setup +1.413 ns at 135 MHz and +0.179 ns at
162 MHz, hold +0.099 ns at the fast corner in every mode (a collar's
``compare_inject`` register into the neighbouring bank's collar), and 74.80 and
89.58 mW against the locked bars of 76.0 and 91.0 mW and the project's goals of
75.9 and 90.9 mW. The lock check passed.

2 Checks of the final layout
============================

From the log of ``make signoff``:

.. code-block:: text

   pass clock core_clk corner slow mean 2.181 ports 306 over 0 worst 0.272 at u_cur_buffer.next_half0[2]$_DFF_P_/CLK limit 0.300
   pass clock core_clk corner typ mean 1.415 ports 306 over 0 worst 0.203 at u_cur_buffer.next_half0[2]$_DFF_P_/CLK limit 0.300
   pass clock core_clk corner fast mean 0.972 ports 306 over 0 worst 0.155 at u_cur_buffer.next_half0[2]$_DFF_P_/CLK limit 0.300
   grade mdu:
   u_cost_select: 89 register inputs, worst slack 1.701 ns (MET)
   u_predictor.stages: 556 register inputs, worst slack 1.385 ns (MET)
   grade mdu_162:
   u_cost_select: 89 register inputs, worst slack 0.467 ns (MET)
   u_predictor.stages: 556 register inputs, worst slack 0.151 ns (MET)
   views: pass   (both grades; five spoiled views each failed)
   SCAN PASS 9 of 9 checks   (chains 1,104 to 1,105 on core_clk, 207 on fabric_clk)
   SCANREACH-REF PASS 8 patterns, outputs and 8 chains equal
   REDUNDANT proved u_cost_select.u_best_gate.u_cell/GATE stuck-at-1: 88 registers behind the gate, 7983 registers cut, 7 output ports compared, 6 clock inverters, in 76 s
   XCHECK PASS: pix_ready desc_valid ahb_hreadyout ahb_hresp known in and after reset
   BENCH-RANDOM PASS
   BENCH-TESTMODE pass +test=elements
   BENCH-TESTMODE pass +test=ends
   DECISION PASS
   PASS equivalence: every output equal for 26 steps
   BANKS PASS

The path reports are ``make report-paths`` on the flow's own extraction, with no
exception; the whole predictor group (666 register inputs, +1.347 and +0.113 ns)
ends at a collar's ``mbist_fail`` register, the memory test class, and the
predictor's own stages keep +1.385 and +0.151 ns. On sign-off's slow parasitics
the cost loop has +1.781 and +0.547 ns and the predictor +1.435 and +0.201 ns
(run 18, section 8.3). The floorplan check (``make check-floorplan``), run in the
same clone after the sign-off, passed: chains within 10% with the 48 falling-edge
flip-flops at the heads of chains 0, 1, 2, 3 and 5, 405 free spares in 27 clusters (1.04%
of the logic cells), each area's clusters complete.

3 Scan reach
============

``make scanreach-final`` on L23's final netlist, beside release 2.1's final
netlist (run 16):

=============================  ======================  ======================
Figure                         Release 2.1 (run 16)    Release 2.2 (run 19)
=============================  ======================  ======================
Gate enables detected at 0     109 of 109              116 of 116
Gate enables detected at 1     108 of 109              115 of 116
Exempt enable, stuck at 1      by reading              proved redundant, 76 s
Sampled share, 10,000 faults   81.49% (80.72 to        82.11% (81.35 to
                               82.24%)                 82.85%)
Whole list                     not recorded            81.68% of 337,198
Falling-edge flip-flops        none                    48
=============================  ======================  ======================

Of the 1,789 sampled faults left undetected, 878 are seen only by a shift cycle
(a chain test), 360 are never excited in capture, 131 are unobservable and 420
are other. The aim of release 2.0's 85.2% is missed and stays in
``signoff/pending`` (run 18, section 5, gives the causes by fault class).

4 Correlation
=============

``make correlate``: the flow's slack of the 2,000 worst endpoints against the
162 MHz sign-off's, on the sign-off run's parasitics read into the flow.

=========================  ====================  ====================
Figure                     Setup, slow           Hold, fast
=========================  ====================  ====================
Sign-off worst             +0.178 ns             +0.099 ns
Flow worst                 +0.113 ns             +0.101 ns
Residual mean              +0.0408 ns            -0.0013 ns
Residual spread (sd)       0.0308 ns             0.0039 ns
Residual lowest            -0.0192 ns            -0.0232 ns
Residual 1st, 99th pct     -0.0080, +0.1002 ns   -0.0203, +0.0038 ns
=========================  ====================  ====================

The flow reads setup 0.04 ns low on average, as in release 2.1 (+0.043 mean,
0.031 spread), and hold within 0.024 ns; the repair's setup target of 0.06 ns
(the MDU design plan, section 14.2) covers the spread above the mean.

5 Mutants
=========

The sign-off's mutants check (the locked bench and the crossing bench) caught
28 of the 30 drawn mutants at both grades, and 17 of the 20 control mutants at
135 MHz and 16 of 20 at 162 MHz, above the bars of 26 and 14. From the 162 MHz
log:

.. code-block:: text

   survivor 11 (all): rtl/mdu_mbist_collar.sv:185: u_cur_buffer.u_bank.u_collar.inject_column[3] inverted
   survivor 17 (all): rtl/mdu_sram_256x64.sv:73: u_ref_store.u_bank_top1.write stuck at 0 in '~write'
   survivor 91 (control): rtl/mdu_mbist_collar.sv:112: 'access & ~write' stuck at 1
   survivor 94 (control): rtl/mdu_search_ctrl.sv:229: u_search_ctrl.take inverted as the condition of 'if (take) begin'
   survivor 99 (control): rtl/mdu_mbist_cdc.sv:136: u_mbist_cdc.start_pending is never reset
   survivor 100 (control): rtl/mdu_sad_engine.sv:70: '...' stuck at 1 in 'load & (load_half == half_select)'

Survivor 94 is not one at 135 MHz, where the check's proof found it equivalent;
at 162 MHz that proof stopped at its frame limit. After this run the project's
memory test bench gained runs that fail on survivors 11, 17 and 99, each with
its bad input (91 already failed it); README, section 6, gives the arguments for
100 and 94, which no pin sequence can show. The release's sign-off does not run
that bench, so its counts stand as above.

6 Runs on L23 outside the clean clone
=====================================

These ran on the same final DEF (md5 ff14c5d06182ad2bb3d4c828fe11c7f6) in the
working build, before the release runs:

- ``make decks`` (``signoff/mdu_decks.toml``, ``--only drc``, 40 min): 3 of 11
  items passed; no marker of the kit's extra rules, and the eight global density
  minima (AFil.g, M1.j to M5.j, TM1.c, TM2.c) that release 2.0 and 2.1 also
  showed, which the chip's fill meets. ``make density-report``: Activ 33.58%,
  Metal1 27.78%, Metal2 13.59%, Metal3 19.71%, Metal4 15.35%, Metal5 16.52%,
  TopMetal1 13.26%, TopMetal2 0%.
- The memory test's study configuration (``signoff/mdu_mbist_power.toml``,
  ``--only power,ir``) at 162 MHz: 58.21 mW over the test's 31,653 ns (macros
  38.15 mW, clock 6.54 mW, registers 10.27 mW, logic 3.25 mW), static drop
  0.602 mV on VDD and 1.09 mV on VSS (0.091%). Release 2.1: 58.5 mW.

7 Release 2.1 rebuilt
=====================

A fresh clone of b820e46 built a final DEF equal to run 15's (md5
66a2da13ae8608bc69ea91d557df6667) in this release's work (run 18, section 8). It
was not signed off again.

8 Not run
=========

- A drop analysis with the chip's real feed points, and a timing analysis with
  crosstalk.
- The memory test's power at 135 MHz.
- CI on the release commit itself; CI on the commit that records this run is
  given in README, section 3.
