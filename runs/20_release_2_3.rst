.. -----------------------------------------------------------------------------
.. 20_release_2_3.rst : release 2.3, four RTL defects mended, layout L25
.. -----------------------------------------------------------------------------

=========================================================
Run 20: release 2.3, four RTL defects mended, layout L25
=========================================================

1 State
=======

Release 2.2's RTL departed from the specification in four cases. Release 2.3
mends them in the RTL (commit 75d2580), copies the locked model and testbench
that carry the standard's dominance rule, and lays the block out again: L24
(commit 72a862d) failed sign-off's clock slew at typical, and L25 is the
release layout (section 3). The crossing bench's runs of the four cases and
their bad inputs are commits 5ba5deb and 95e1256, before the release commit
aa9cc39; the run ``neighbour_a`` and its bad input came after it (aae4688,
section 9).

2 The four cases
================

Each case is a run of the crossing bench. Each failed on release 2.2's RTL with
the message below, passes on 2.3's, and fails again on a copy of 2.3's RTL with
that defect put back by its patch (``make check-cases-crossing``,
``tests/cases/crossing_NAME.patch``; the four patches together give release
2.2's ``rtl/``).

==================  =====================================  =========================================
Run                 Case                                   Release 2.2's first failure
==================  =====================================  =========================================
``dominance``       Field pictures, every SAD zero at      ``top field (0, 0), no neighbour: slot 0
                    LAMBDA 16: no neighbour (both          (0, 0) polarity 0 cost 2, want (0, 0)
                    polarities), and column 0 of row 1     polarity 1 cost 2``; also ``top field
                    with A on the top field and B on the   (0, 1), A and B on different fields``
                    bottom one
``neighbour_b``     SIZE 3 x 2, LAMBDA 780: a stream       ``picture 1 (0, 1), B searched just
                    error drops (2, 0), so B of (0, 1) is  before: slot 0 (0, 0) polarity 0 cost 97,
                    the macroblock searched just before    want (-15, -8) polarity 0 cost 97``
``reset_edge``      A write and a read taken at the third  ``write of LAMBDA at edge 3: ERROR
                    fabric edge after the release, and     closing cycle (hreadyout 1 hresp 1) in
                    the closing cycle when none is taken   the cycle after edge 3 of the release,
                                                           want OKAY (1 0)``
``picture_start``   The first macroblock of a picture      ``picture 1, first macroblock broken (1,
                    broken at word 100, on a new field     0): descriptor of mb (1, 0) type 0 set 1
                    set, and again after a core reset      ...``, and after the core reset every
                                                           slot at cost 0 on set 0
==================  =====================================  =========================================

Each run takes under half a second in the simulator. On the mended RTL
``reset_edge`` first failed because the bench asserted the fabric reset at the
falling edge that ended a read's data phase, so that data phase met the reset and
HREADY was low at edge 3, as the MDU interface, section 4.2, states; the bench
now leaves one idle edge before the reset. The bench's HREADY now follows a bus
with a default slave: the slave's HREADYOUT during its own data phase, high
otherwise.

The one-macroblock field pictures of the ``pictures`` run now expect the
opposite field's (0, 0), which wins with no neighbour. The predictor's bounded
check against release 1.2's (``make predictor-equiv``) takes the standard's
dominance rule into the released copy, gives a winner only after its
macroblock's candidates, and leaves out a macroblock that follows one in the row
above and a width of 2, where release 1.2 takes other neighbours; at 40 steps it
covers two macroblocks, and its bad input ``predictor_latency_early`` fails again
(at 26 steps, with the realistic winner, it had passed).

3 Layouts of release 2.3
========================

The mended RTL synthesizes to 37,748 cells (37,360 for release 2.2's RTL in the
same flow), with the SAD engines' adders mapped differently. Each layout was
judged at global route first, then by the sign-off's quick checks.

=====  ==========================================  ==========================================
Run    Change                                      Outcome
=====  ==========================================  ==========================================
L24a   release 2.3 RTL, L23's flow                 global route short on 2,314 gcell edges,
                                                   up to 207% near (1353.6, 604.8) um, over
                                                   the current buffer; 1,099 nets across 951
                                                   tracks of the middle channel's box
L24b   L24a, the pocket above the current buffer   routes (no gcell edge short); +0.169 ns
       capped at 20% density                       and hold +0.100 ns at 162 MHz in the flow;
                                                   sign-off's electrical check fails: two
                                                   west branch drivers with 13 loads and one
                                                   east driver with 11, against 8
L24    L24b, branch drivers over eight loads       routes (no gcell edge short); +0.163 ns
       drive them through size-16 buffers          and hold +0.016 ns at 162 MHz in the
       (commit 72a862d)                            flow; sign-off at 135 MHz passes every
                                                   check it reached but ``clocks``: 176.79
                                                   ps of slew at typical on 13 of 7,954
                                                   clock pins (``u_cur_buffer.next_half0``),
                                                   against 150 ps; stopped there
L25    L24, a gated tree's leaf group that spans   routes; +0.063 ns and hold +0.101 ns at
       more than 200 um split in halves again      162 MHz in the flow; sign-off at 162 MHz:
       (the release)                               clocks, electrical and slack pass, +0.120
                                                   ns, hold +0.056 ns; port registers within
                                                   0.248 ns of the mean at slow
=====  ==========================================  ==========================================

The cause of L24a's overflow was read from the global route's guides over the
current buffer (x 1,250 to 1,750 um, y 610 to 660 um): 81 nets crossed it on
Metal4, 70 on Metal2 and 46 on Metal5, against 3, 0 and 13 on release 2.2's
RTL in the same flow. The current buffer is 64.36 um tall against the
reference banks' 118.78 um, which leaves a pocket between its top edge and the
array's top; L24a's placement put 1,162 cells there (473 repair buffers, 382
other logic cells and the loader's and search controller's registers), against
915 for release 2.2's RTL, and their nets reach the middle channel only across
the macro. With the cap the pocket holds no cell and the channel's cells route
below the macro. The tree builder's fan-out over eight at three branch drivers
came with L24b's placement; the clock stage now splits such loads by place
before the branches are balanced (``engine branches: 8 buffers in front,
means 3.207 to 3.253 ns`` at the tree stage in L24).

L24's slew came from a gated tree's leaf: the current buffer's
``u_next_half0_gate`` had registers in the middle channel (y 570.78 um) and in
the north channel over the west reference bank (y 737 to 752 um), which the
pocket's cap had pushed out of the pocket, and one group of eight took both, with
its size-8 leaf at (724.32, 729.54) um, whose wire reaches round the macro. The
tree stage now splits again any leaf group that spans more than 200 um, before
the leaves are placed: 115 gates get 532 size-4 and 211 size-8 leaves in L25.

4 Release run
=============

A clean clone of commit aa9cc39, with an empty build folder and 8 threads, ran
``make signoff``. Beside it ran, for parts of its time, two CI runs (section 8),
the crossing bench and short sign-off runs with ``--only`` in the working build.
The same commit's working build had given the same final DEF (md5
ae1bd7954266fe5d8fedeedc79513a5a), from which ``signoff --record`` at both
grades wrote ``runs/signoff.csv`` in that commit.

=====================================  ===============================  ============
Command                                Verdict                          Time
=====================================  ===============================  ============
``make signoff``                       both configurations SIGNOFF      93 min 32 s
                                       PASS, 31 checks each
=====================================  ===============================  ============

.. code-block:: text

   SIGNOFF PASS mdu: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS mdu_162: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  faults       8 of 8 items passed, 1056 s   (mdu_162)
   PASS  faults       8 of 8 items passed, 1072 s   (mdu)
   PASS  record       21 of 21 items passed, 0 s    (mdu)

==================================  ======================  =====================
Figure                              135 MHz (``mdu``)       162 MHz (``mdu_162``)
==================================  ======================  =====================
Setup, slow, every mode             +1.354 ns               +0.120 ns
Hold, fast, every mode              +0.056 ns               +0.056 ns
Power, workload, typical            73.40 mW                87.91 mW
Static drop, VDD / VSS              0.161% / 0.140%         0.194% / 0.168%
Clock insertion, slow, typ, fast    1.834, 1.201, 0.833 ns  the same
Clock slew at registers, typical    109.5 ps                the same
Port skew, slow, func / capture     0.219 / 0.350 ns        the same
Placed cells, area                  49,258, 922,524 um2     the same
Routed wire, vias                   3,928,191 um, 389,762   the same
Coverage, lines / branches          99.5% / 99.2%           the same
Mutants caught, drawn / control     28 of 30, 17 of 20      28 of 30, 17 of 20
==================================  ======================  =====================

Release 2.2 (L23, run 19) had +1.413 and +0.179 ns, hold +0.099 ns, 74.80 and
89.58 mW and 2.111 ns of insertion. L25's worst hold is a scan hop at fast
between two engines (``g_engine[6].u_engine.chain_out[13]`` into
``g_engine[9].u_engine.row_sum[10]``'s scan input), +0.056 ns in every mode; on
L24 a hop into a collar's scan input had +0.013 ns. The lock check compared the
project's copies with the lock and passed.

5 Checks of the final layout
============================

From the log of ``make signoff``:

.. code-block:: text

   pass clock core_clk corner slow mean 1.905 ports 306 over 0 worst 0.248 at u_ref_loader.word_last$_DFF_P_/CLK limit 0.300
   pass clock core_clk corner typ mean 1.232 ports 306 over 0 worst 0.170 at u_ref_loader.word_last$_DFF_P_/CLK limit 0.300
   pass clock core_clk corner fast mean 0.845 ports 306 over 0 worst 0.130 at u_ref_loader.pix_ready$_DFF_PP0_/CLK limit 0.300
   grade mdu:
   u_cost_select: 89 register inputs, worst slack 1.753 ns (MET)
   u_predictor.stages: 563 register inputs, worst slack 1.297 ns (MET)
   grade mdu_162:
   u_cost_select: 89 register inputs, worst slack 0.519 ns (MET)
   u_predictor.stages: 563 register inputs, worst slack 0.063 ns (MET)
   views: pass   (both grades)
   SCAN PASS 9 of 9 checks
   SCANREACH-REF PASS 8 patterns, outputs and 8 chains equal
   REDUNDANT proved u_cost_select.u_best_gate.u_cell/GATE stuck-at-1: 88 registers behind the gate, 7993 registers cut, 7 output ports compared, 6 clock inverters, in 53 s
   PASS equivalence: every output equal for 40 steps

In the clean clone after ``make signoff``, with every stage database held by
``make -o`` so that nothing was rebuilt: ``make study`` on sign-off's slow
parasitics (cost loop +1.818 and +0.584 ns, predictor +1.352 and +0.118 ns,
memory test +1.952 and +0.718 ns, ``desc_ready`` +1.432 and +0.198 ns,
descriptor outputs +2.315 and +1.081 ns at 135 and 162 MHz; the banks' clock
advance 0.340 to 0.456 ns, enables +0.428 ns at 162 MHz), ``make
density-report`` (Activ 33.15%, Metal1 27.84%, Metal2 13.62%, Metal3 18.60%,
Metal4 15.22%, Metal5 15.07%, TopMetal1 13.26%, TopMetal2 0%), ``make
report-insertion`` on the sign-off parasitics, and ``make check-floorplan``
(every item passed: utilization 56.4%, 405 free spares in 27 clusters, 1.04% of
39,126 logic cells).

The path reports are ``make report-paths`` on the flow's own extraction, with no
exception. The predictor's worst path at 162 MHz runs from the cost select's best
vector into ``neighbour_c`` (stage 1, +0.063 ns in the flow), the path that the
winner forwarding of release 2.3 feeds; sign-off's slack over all paths at
162 MHz is given in section 4. The decision, bank and crossing benches, the
``test_mode`` bench and their bad inputs passed or failed as written in the log.

6 Scan reach
============

``make scanreach-final`` on L25's final netlist: gate enables 116 of 116 detected
at 0 and 115 of 116 at 1, the exempt ``u_cost_select.u_best_gate`` stuck at 1
proved redundant in 53 s; the sampled share is 81.65% (80.88 to 82.40%, 10,000
faults, random patterns), 81.57% over the whole list of 337,340 faults. Of the
1,835 sampled faults left, 918 are seen only by a shift cycle, 376 are never
excited in capture, 130 are unobservable and 411 other. L23 had 82.11% (81.35 to
82.85%); the aim of 85.2% stays missed (``signoff/pending``).

7 Mutants
=========

The sign-off's mutants check at 135 MHz (the locked bench and the crossing
bench, which at commit aa9cc39 includes the four new runs) caught 28 of the 30
drawn mutants and 17 of the 20 control mutants (one more proved equivalent),
above the bars of 26 and 14:

.. code-block:: text

   survivor 11 (all): rtl/mdu_mbist_collar.sv:185: u_cur_buffer.u_bank.u_collar.inject_column[3] inverted
   survivor 17 (all): rtl/mdu_sram_256x64.sv:73: u_ref_store.u_bank_top1.write stuck at 0 in '~write'
   survivor 90 (control): rtl/mdu_mbist_collar.sv:112: 'access & ~write' stuck at 1
   survivor 98 (control): rtl/mdu_mbist_cdc.sv:136: u_mbist_cdc.start_pending is never reset
   survivor 99 (control): rtl/mdu_sad_engine.sv:70: '...' stuck at 1 in 'load & (load_half == half_select)'

They are release 2.2's survivors 11, 17, 91, 99 and 100 under the draw's new
numbers; the project's memory test bench fails on the first four (README,
section 6), and the engine's load match has the argument given there.

8 Correlation, memory test power and CI
=======================================

``make correlate`` (in ``make signoff``), the flow's slack of the 2,000 worst
endpoints against the 162 MHz sign-off's, on the sign-off run's parasitics:

=========================  ====================  ====================
Figure                     Setup, slow           Hold, fast
=========================  ====================  ====================
Sign-off worst             +0.118 ns             +0.056 ns
Flow worst                 +0.063 ns             +0.101 ns
Residual mean              +0.0377 ns            -0.0046 ns
Residual spread (sd)       0.0277 ns             0.0107 ns
Residual lowest            -0.0315 ns            -0.0476 ns
=========================  ====================  ====================

The flow reads setup 0.04 ns low on average, as in release 2.2, but hold up to
0.048 ns high at single endpoints (broadcast class, mean -0.013 ns), so the
flow's hold figure of +0.101 ns stands for sign-off's +0.056 ns.

The memory test's study configuration (``signoff/mdu_mbist_power.toml``,
``--only power,ir``) on L25 in the working build of commit e675494, whose final
DEF equals the release's: 58.93 mW at 162 MHz over the test's run, static drop
0.706 mV on VDD (0.059%) and 0.644 mV on VSS (L23: 58.21 mW).

CI (``.ci/run`` on a fresh clone, empty environment and HOME) passed on commit
efb6ce0 in 22 min 14 s and on the release commit aa9cc39 in 19 min 36 s, both
beside ``make signoff`` runs, and on 596176d (the run ``neighbour_a`` and these
records) in 19 min 57 s alone.

9 Not run
=========

- ``signoff run --release`` at either grade: the whole sign-off of both grades
  inside ``make signoff`` is this release's signing run.
- The kit's extra DRC rules and density rules (``make decks``) on L25.
- A drop analysis with the chip's real feed points, and a timing analysis with
  crosstalk.
- The memory test's power at 135 MHz.
- A run in which a data phase meets the fabric reset: the crossing bench's
  ``reset_edge`` run covers the idle bus at the release only.
- At the signing commit no run reached the predictor's A taken from the
  previous winner (``winner_is_a``; coverage left ``rtl/mdu_predictor.sv`` lines
  534 and 535 unreached). The crossing bench's run ``neighbour_a`` (commit
  aae4688, after the sign-off) reaches it: picture 1's (0, 0) is flat and
  (1, 0) and (2, 0) are broken, so (0, 1) follows (0, 0), and its bad input
  ``crossing_neighbour_a`` (A always from the bank) fails with ``slot 0 (20, 8)
  ..., want (0, 0)``. Every case with A the macroblock searched just before has
  an abandoned neighbour, so only A = (0, 0) gives a predictor that the
  specification fixes; a design that always took A as zero would pass that
  run too.
