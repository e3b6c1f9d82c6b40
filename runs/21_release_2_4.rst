.. -----------------------------------------------------------------------------
.. 21_release_2_4.rst : release 2.4, the AHB response mend as a metal-only change
.. -----------------------------------------------------------------------------

=====================================================================
Run 21: release 2.4, the AHB response mend as a metal-only change
=====================================================================

1 State
=======

Release 2.3's AHB slave gave a one-cycle ERROR to an IDLE or BUSY transfer that
selected it at the third ``fabric_clk`` edge after a fabric reset. Release 2.4
changes that one line of the RTL (commit 57617c6) and brings the change onto
release 2.3's routed layout L25 as a metal-only change from two spare cells
(commit b50f382). The change's picture (158bf1e), its net-by-net check (32b2333)
and the reports' choice of parasitics on the new last stage (0282d1b, section 5)
followed, and 99e0b18 makes ``make signoff`` build the netlist that sign-off
reads (section 5). The result, L25m, is the release layout; commit 99e0b18 is
the release commit. A new
layout of the mended RTL was tried first and left (section 3). Two sentences of
release 2.3's documents were made true in commit c4c4ef6, with no change to the
design.

2 The case
==========

The crossing bench's run ``reset_idle`` drives, after a fabric reset, an IDLE
and then a BUSY transfer to LAMBDA with HWRITE high, each once from the release
on and once only just before edge 3, and expects ERROR through edge 2, OKAY in the
cycles after edges 3 and 4, and LAMBDA still 0. On release 2.3's RTL all four
fail:

.. code-block:: text

   BENCH FAIL reset_idle: IDLE at edge 3: ERROR closing cycle (hreadyout 1 hresp 1) in the cycle after edge 3 of the release, want OKAY (1 0) (191.0002 ns)
   BENCH FAIL reset_idle: BUSY at edge 3: ERROR closing cycle (hreadyout 1 hresp 1) in the cycle after edge 3 of the release, want OKAY (1 0) (291.0002 ns)
   BENCH FAIL reset_idle: IDLE from the release at edge 3: ERROR closing cycle ...
   BENCH FAIL reset_idle: BUSY from the release at edge 3: ERROR closing cycle ...

The mend makes the closing cycle depend on ``ahb_hsel & ahb_hready`` at edge 3
instead of on an address phase; with it the run passes, as do the other seven
runs of the crossing bench and the locked bench's twelve runs, whose fabric
reset monitor still sees the closing cycle on an unselected bus. The bad input
``tests/cases/crossing_reset_idle.patch`` puts release 2.3's line back, and
``make check-cases-crossing`` sees ``reset_idle`` fail on it; the bad input of
``reset_edge`` was written again against the new line.

3 A new layout, tried and left
==============================

The mended RTL, in release 2.3's flow, synthesized to 37,321 cells against
37,748 (the synthesis tool's count), so the placement started anew. Each trial
was judged by the flow's own slack and then by sign-off's quick checks.

=====  ==========================================  ==========================================
Run    Change                                      Outcome
=====  ==========================================  ==========================================
L26a   release 2.3's flow on the mended RTL        global route left 7 gcell edges short; at
                                                   162 MHz in the flow -0.873 ns (TNS -54.1
                                                   ns) and hold +0.025 ns after the routed
                                                   repair: the clock ECO stage's two delay
                                                   buffers of the neighbour bank were
                                                   legalized on the far side of the macro,
                                                   954 um of wire round it, 1.32 ns of slew
                                                   at ``A_CLK``, 5.83 ns clock-to-output
L26b   L26a, each delay buffer started at the      +0.103 ns and hold +0.090 ns at 162 MHz in
       bank clock driver's place (20b0581)         the flow; sign-off at both grades failed
                                                   ``clocks`` (``u_ref_loader.pix_ready``
                                                   0.637 ns behind the mean, limit 0.5 ns)
                                                   and ``electrical`` (6 pins over the slew
                                                   limit, 2.979 ns against 2.507 ns); power
                                                   75.78 and 90.76 mW against the 76.0 and
                                                   91.0 mW limits; 50,242 placed cells
L26c   L26b, each bank's twin fed from the         +0.097 ns and hold +0.100 ns at 162 MHz in
       wrapper leaf nearest its clock pin          the flow; the project's clock check failed:
       (not committed)                             6 port registers over 0.300 ns at slow,
                                                   worst 0.322 ns, mean 2.153 ns
=====  ==========================================  ==========================================

L26b's late port register sat behind a size-2 tree buffer whose net ran 1,181 um
round the west top bank, because the bank's clock twin had been fed from a
wrapper leaf on the far side of the macro; L26c fed the twins from the nearest
leaf, which put them four to six levels up the tree and moved the loader's
registers late instead. Every trial also raised the core clock's mean arrival
at slow from L25's 1.905 ns to about 2.15 ns, and L26b's power stood within
0.24 mW of both limits. The mend needs two gates; a metal-only change keeps
L25's figures, which were signed off, and the chip's base masks. Commit 0dd7d6c
took 20b0581 back, so that the flow rebuilds L25 byte for byte.

4 The metal-only change
=======================

``make`` synthesizes a copy of ``rtl/`` with ``eco/base_2_3.patch`` applied,
which takes the mend out again: the netlist (``build/flow/mdu.base.v``) is
byte-equal to release 2.3's synthesized netlist, and stages 1 to 7 rebuild L25
(final DEF md5 ae1bd7954266fe5d8fedeedc79513a5a, run 20's). Stage ``8_metal``
(``flow/mdu/metal_eco.tcl``) then wires the change on L25's routed database:

- The response register ``u_ahb_slave.ahb_hresp$_DFF_PP1_`` holds HRESP inverted,
  and its next state came from an ``or3`` of HREADYOUT, its own output and the
  address phase. Its new next state is that ``or3`` OR (``ahb_hsel`` AND
  ``ahb_hready``).
- The nearest free spares of the two kinds take it: ``spare_ahb0_a21oi_0`` at
  (94.56, 272.16) um and ``spare_ahb0_inv_2`` at (107.52, 268.38) um, 279.1 and
  295.9 um from the register at (12.00, 468.72) um. The a21oi takes the buffered
  ``ahb_hsel`` and ``ahb_hready`` and the old next state; the inverter drives the
  register's D.
- Seven nets are routed again by the router's incremental mode: ``_30040_``,
  ``eco_hresp_next``, ``eco_hresp_select_n``, ``net8366``, ``net8367``,
  ``spare_ahb0_low_0`` and ``spare_ahb0_low_1``, with 0 markers, 0 antenna
  violations and 0 wiring faults, in 17 s.
- The stage checks that none of the 126,763 cells was added, removed, moved or
  resized (``make metal-case`` moves the a21oi by one site and the stage fails
  naming it), and writes L25's DEF before the change (``build/flow/mdu.base.def``).
  ``make metal-nets`` compares that DEF with the final one: equal components,
  pins and supply nets, and only the seven nets changed, on Metal1 to Metal5
  (49,362 nets before, 49,364 after); its bad input leaves one net off the list.
- ``scripts/patch_synth.py`` makes the same change in the synthesized netlist
  (``build/flow/mdu.synth.v``, 37,744 cells by sign-off's count). ``make
  equiv-synth`` proves it equal to the RTL (33 s), and ``make
  equiv-synth-case`` sees the netlist without the change differ at
  ``ahb_hresp``.

On the flow's extraction the register's D has +2.082 ns of setup at slow (from
``ahb_hsel``) and +0.222 ns of hold at fast (from ``ahb_hready``). The working
build's quick sign-off of L25m at both grades (``--only`` frozen, size, equiv,
placement, routing, antenna, power, ir, parasitics, slack, clocks, electrical,
constrained, exceptions, sdc and record) passed every check, with L25's figures
and the record of ``runs/signoff.csv`` unchanged.

.. image:: ../doc/images/mdu_metal_2_4.png
   :width: 600

The picture (``make metal-image``) shows the west edge from the register, top
left, to cluster ahb0, bottom, with the seven nets highlighted.

5 Release run
=============

A clean clone of commit 99e0b18, with an empty build folder and 8 threads, ran
``make signoff``. Beside it ran a CI run for 21 min 49 s of its time (section 8). The
working build of the same commit had given the same final DEF (md5
b20c2f92dfafbcdb00cb6937a8826e63) and L25's DEF before the change (md5
ae1bd7954266fe5d8fedeedc79513a5a). ``runs/signoff.csv`` is run 20's record: the
quick sign-off of section 4 found every recorded figure within its bound, so it
was not written again.

Two clean clones came first. The clone of commit 32b2333 was stopped in its
sign-off runs: its path report timed the predictor's stages at -0.258 ns at
162 MHz and its clock check read a mean arrival of 1.867 ns at slow, because the
three reports chose the flow's extraction by the stage's name (``6_`` or ``7_``)
and so read placement estimates on ``8_metal``. Commit 0282d1b lets the database
decide and prints which parasitics each report read. Its clone ran every project
check as below, and its 135 MHz sign-off ended SIGNOFF FAIL: ``make signoff`` had
not built ``build/flow/mdu.synth.v``, the netlist with the change that sign-off
reads (the layout reads ``mdu.base.v``), so size, equiv and gatesim stopped on the
missing file and record missed ``synth_cells``; its other 28 checks passed, rtl,
frozen, slack, power, drc and lvs among them. Commit 99e0b18 makes ``make
signoff`` build that netlist first, and the signing run is the third clone's, of
99e0b18.

=====================================  ===============================  ============
Command                                Verdict                          Time
=====================================  ===============================  ============
``make signoff``                       both configurations SIGNOFF      101 min 30 s
                                       PASS, 32 checks each
=====================================  ===============================  ============

.. code-block:: text

   SIGNOFF PASS mdu: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS mdu_162: 32 passed; not applicable: rebuilt, levels
   PASS  frozen       6 of 6 items passed   (both)
   PASS  record       21 of 21 items passed (mdu)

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
Routed wire, vias                   3,929,197 um, 389,791   the same
Coverage, lines / branches          99.5% / 99.2%           the same
Mutants caught, drawn / control     28 of 30, 17 of 20      28 of 30, 17 of 20
==================================  ======================  =====================

Release 2.3 (L25, run 20) had the same setup, hold, power, drop, insertion,
slew and port skew to the last digit given; the wire grows by 1,006 um and 29
vias for the seven nets. The mean core clock arrival in sign-off's clock check
is 1.834 ns at slow, 1.201 ns at typical and 0.833 ns at fast, port skew 0.219
ns in functional mode and 0.350 ns in capture (``u_mbist_cdc.received[7]``).
The lock check compared the project's copies with the lock and passed; the
frozen check passed 6 of 6 items at each grade.

In the working build, whose final DEF equals the release's, ``make study`` on
the 135 MHz sign-off run's slow parasitics gave: cost loop +1.818 and +0.584 ns,
predictor +1.352 and +0.118 ns, memory test +1.952 and +0.718 ns,
``desc_ready`` +1.432 and +0.198 ns, descriptor outputs +2.315 and +1.081 ns at
135 and 162 MHz; the banks' clock advance 0.340 to 0.456 ns, enables +0.428 ns
at 162 MHz: run 20's figures. ``make report-insertion-signoff`` refused the
clone's parasitics as older than the working build's final DEF, and was not run
in the clone.

6 Checks of the final layout
============================

From the log of ``make signoff``:

.. code-block:: text

   case spare_moved: failed as it should
       FAIL metal eco: 1 cells added, removed, moved or resized: spare_ahb0_a21oi_0
   def-nets: 49362 nets before, 49364 after, 7 changed, 7 listed
   PASS def-nets: only the listed nets changed; components, pins and supply nets equal
   case metal_net_dropped: failed as it should
   parasitics: extracted by the flow's rules, scaled by corner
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
   REDUNDANT proved u_cost_select.u_best_gate.u_cell/GATE stuck-at-1: 88 registers behind the gate, 7993 registers cut, 7 output ports compared, 6 clock inverters, in 64 s

The clock check, the path report and the views are L25's figures of run 20 to
the last digit shown. The decision, predictor and bank proofs, the crossing,
random-start and ``test_mode`` benches and their bad inputs passed or failed as
written in the log.

7 Scan reach and mutants
========================

``make scanreach-final`` on L25m's final netlist: gate enables 116 of 116
detected at 0 and 115 of 116 at 1, the exempt ``u_cost_select.u_best_gate``
stuck at 1 proved redundant in 64 s; the sampled share is 82.06% (81.30 to
82.80%, 10,000 faults), 81.57% over the whole list of 337,344 faults. L25 had
81.65% of its sample and the same 81.57% of its whole list of 337,340 faults: the
change adds four pin faults, so the sample of 10,000 is drawn differently. Of
the 1,794 sampled faults left, 932 are seen only by a shift cycle, 364 are never
excited in capture, 125 are unobservable and 373 other. The aim of 85.2% stays
missed (``signoff/pending``).

The sign-off's mutants check (the locked bench and the crossing bench, which now
includes ``reset_idle``) caught 28 of the 30 drawn mutants and 17 of the 20 control
mutants at both grades, above the bars of 26 and 14, with release 2.3's survivors
11, 17, 90, 98 and 99 (run 20, section 7).

8 CI
====

CI (``.ci/run`` on a fresh clone, empty environment and HOME) passed on commit
b50f382 in 26 min 15 s, beside the first release clone, on 0282d1b in
26 min 27 s beside the second, and on the release commit 99e0b18 in 21 min 49 s
beside run 21's ``make signoff``. Its
sign-off function run caught 28 of the 30 drawn mutants and 17 of the 20
control mutants, with release 2.3's survivors.

9 Not run
=========

- ``signoff run --release`` at either grade: the whole sign-off of both grades
  inside ``make signoff`` is this release's signing run.
- The kit's extra DRC rules and density rules (``make decks``) on L25m.
- A drop analysis with the chip's real feed points, and a timing analysis with
  crosstalk.
- The memory test's power at 135 MHz. At 162 MHz the study configuration
  (``signoff/mdu_mbist_power.toml``, ``--only power,ir``) on the working build of
  commit 32b2333, whose final DEF equals the release's, gave 58.93 mW over the
  test's run and a static drop of 0.706 mV on VDD (0.059%), as on L25.
- A run in which another slave's transfer ends at edge 3, or in which
  ``ahb_hready`` is low at edge 3 with the slave selected; ``reset_idle`` runs on
  an otherwise idle bus.
- A new layout of the mended RTL to sign-off: L26a to L26c stopped at the
  flow's and sign-off's quick checks (section 3).
