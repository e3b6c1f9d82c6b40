.. -----------------------------------------------------------------------------
.. 07_release_1_1.rst : release 1.1, clock gating, spare cells, capture mode
.. -----------------------------------------------------------------------------

==============================================================
Run 07: release 1.1, clock gating, spares and a capture mode
==============================================================

Release 1.1 keeps release 1.0's die, pin order, layers, supply pins, port
budgets and function, and adds clock gates for power, spare cells, a timed
scan capture mode and a shorter clock trunk start. Run 07 is the whole
sign-off of the layout built by the scripts of commit cfd5b65, which ended
SIGNOFF PASS with 30 checks passed and recorded its figures
(``runs/signoff.csv``). Figures below are that run's unless another run is
named; release 1.0's are run 05's.

1 Power
=======

The sign-off power check, on the locked workload (six frame and six field
macroblocks, 258,824 ns) at the typical corner, gave:

=======================  ===========  ===========
Kind (instance table)    1.0 (mW)     1.1 (mW)
=======================  ===========  ===========
Flip-flops               52.19        39.57
Clock buffers            31.18        15.64
Logic gates              10.34        10.15
Buffers and delay cells  3.61         4.36
Banks                    4.10         4.10
Clock gates              0.02         0.37
Total                    101.44       74.20
=======================  ===========  ===========

Sign-off's own split: clock 16.01 mW (was 31.20), sequential 39.57 (52.19),
combinational 14.51 (13.95), macro 4.10 (4.10); internal 51.89, switching
22.30, leakage 0.011. The workload used 19,205 nJ (26,255). The project's
goal of 1.1, ``power_mw`` at most 86, holds with 11.8 mW to spare.

By unit, from ``make power-breakdown`` (flip-flops alone; the clock and
repair buffers sit at the top level and have no unit):

=================  ========  ========
Unit               1.0 (mW)  1.1 (mW)
=================  ========  ========
u_sad_array        28.44     23.32
u_broadcast        9.52      9.30
u_ref_store        2.70      1.94
u_cur_buffer       2.26      1.69
u_predictor        2.80      0.16
u_decision         2.04      0.05
u_mv_cost          1.96      0.91
u_search_ctrl      0.92      0.93
u_ref_loader       0.64      0.66
u_cost_select      0.46      0.17
u_config_cdc       0.23      0.23
u_ahb_slave        0.18      0.18
=================  ========  ========

The register groups behind the 88 new gates went from 19.0 to 5.9 mW; the
MDU design plan, section 10, gives each group's expected and measured saving. The
clock buffers halved because each leaf buffer is now sized to the clock pins
it drives (1,517 leaves from size 16 to size 4) and because the gated
subtrees stop with their gates. The engines' row registers, adder tree and
broadcast (28.4 mW) change in most cycles and stay on the engine gate alone.

2 Cells, area and wires
=======================

=========================  ======================  ======================
Figure                     1.0 (run 05)            1.1 (run 07)
=========================  ======================  ======================
Cells, synthesis           37,103                  33,668
Logic cells (sign-off)     35,677                  32,622
Cells placed               46,881                  44,131
Cell area (um2)            854,715                 820,464
Utilization                56.8%                   55.3%
Wire length                3.27 m                  3.45 m
Clock gates                9                       97
Spare cells                none                    405 in 27 clusters
=========================  ======================  ======================

Synthesis gave fewer cells because each gated group lost its recirculating
multiplexer. The placed count leaves out the 87,651 fill, tap and tie cells
as before. Wire grew with the spare clusters and the gated trees.

3 Timing
========

=================  =========  =========  =========  =========
Worst slack (ns)   func       shift      capture    1.0 func
=================  =========  =========  =========  =========
Setup, slow        +0.754     +27.934    +24.236    +0.576
Setup, typical     +2.103     +28.693    +26.340
Setup, fast        +2.874     +29.118    +27.544
Hold, slow         +0.275     +0.254     +0.254
Hold, typical      +0.154     +0.148     +0.148
Hold, fast         +0.079     +0.077     +0.077     +0.089
=================  =========  =========  =========  =========

Recovery and removal of the resets, which test mode passes straight to the
flip-flops, are timed in capture and met; the capture mode's two multicycle
lines rest on the test program's rule of one clock a capture cycle (MDU
integration notes, section 8). The worst cost-loop and predictor paths, on
the sign-off slow-corner parasitics with 5% OCV and no exception (``make
report-paths-signoff``):

.. code-block:: text

   u_cost_select: 89 register inputs, worst slack 1.158 ns (MET),
       u_mv_cost.term_sad_even[1]$_DFF_P_ -> u_cost_select.best_top_dy[0]$_DFFE_PP_
   u_predictor: 548 register inputs, worst slack 0.769 ns (MET),
       u_predictor.refdist[1]$_DFF_P_ -> u_predictor.neighbour_b[1]$_DFF_P_

4 Clocks
========

Mean ``core_clk`` arrival over all its flip-flops, and at the port registers,
on the sign-off parasitics (``make report-insertion-signoff``), in ns:

=====================  ======  ======  ======
Figure                 slow    typ     fast
=====================  ======  ======  ======
1.1, all registers     2.328   1.481   1.000
1.1, port registers    2.398   1.531   1.038
1.0, all registers     2.407   1.533   1.039
1.0, port registers    2.429   1.525   1.023
=====================  ======  ======  ======

At the slow corner the 1.1 path splits into trunk 0.722, branches 1.160,
gates 0.236 and leaf 0.152 (flow extraction, all registers); 1.0's was
0.820, 1.299, 0.138 and 0.150. The gates now stand on 93% of the paths and
add 0.1 ns. Two changes made up for it: the gates of the engines' sums and
chains take the clock ahead of the engine gate, so no register stands two
gates deep, and the trunk's first buffer stands at the pin, which took
0.13 ns of wire off the first stage. The trial of keeping the tree above the
leaves on Metal4 and Metal5 was taken back (``runs/clock_insertion.rst``).

Port skew was 158 ps in functional mode at the slow corner (1.0: 133) and
286 ps in capture, where every register that a reset pin reaches is a port
register. The clock slew at every register was at most 52.5 ps at the
typical corner.

5 Causes and fixes on the way
=============================

- The first 1.1 power table showed 1,501 size-16 leaf buffers, 14 mW of
  internal power. Leaves are now sized to their load.
- Behind the engine gate, the sum and chain gates made the tree two gates
  deep and the mean arrival 0.46 ns later on the tree stage's estimates.
  They now take the free clock, with assertions that their enables are low
  whenever the engine gate is closed.
- The bench from a random start failed: a simulator that starts with the
  reset low sees no reset edge, and the closed sum gates gave no clock edge
  either. Gates of registers with a reset stay open during reset.
- The placer left gates up to 450 um from their registers. Each gate now
  stands at the centre of its registers (at most 35 um off).
- The global-route estimates clocked the north channel's pixel registers
  0.43 ns late at the fast corner, and the hold repair put 2.8 ns of delay
  cells (slow corner) in front of each: setup fell to +0.493 ns. Hold is
  now repaired after the tree and on the routed, extracted design only, and
  setup came back to +0.754 ns.
- The 1.1 draw of mutants brought a survivor in the configuration crossing
  (capture one cycle late). The crossing bench of the project's own
  (``make bench-crossing``) now catches it.

6 Spare cells
=============

405 spare cells in 27 clusters (west wing 8, south centre 7, east wing 8,
loader channel 3, AHB slave 1), 1.17% of the 34,593 logic cells of the
placed design, each cluster with three inverters, two buffers, two NAND2,
two NOR2, an a21oi, an a22oi, an o21ai, two 2:1 multiplexers and a scan
flip-flop, inputs tied low. ``doc/spares.csv`` lists them; the floorplan
check counts them by area (``make check-floorplan``).

7 Report lines
==============

.. code-block:: text

   PASS  slack        60 of 60 items passed, 115 s
   PASS  clocks       24 of 24 items passed, 193 s
   PASS  power        4 of 4 items passed, 262 s
   PASS  ir           2 of 2 items passed, 418 s
   PASS  gatesim      24 of 24 items passed, 449 s
   PASS  drc          3 of 3 items passed, 465 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_mb_cycles=2992 bench_pred_latency=4 synth_cells=33668
     die_area_um2=2.4254e+06 core_area_um2=2.3395e+06 cell_area_um2=8.2046e+05
     wire_length_um=3.4509e+06 power_mw=74.202 period_ns=7.407
     setup_slack_ns=0.75425 hold_slack_ns=0.076648 timed_endpoints=49205
     exceptions=20 excepted_endpoints=3284 max_delays_ns=57.407 multicycles=1
   SIGNOFF PASS mdu: 30 passed; not applicable: frozen, rebuilt, levels, record

The static drop was 0.064% (0.77 mV) with each rail fed over all its
TopMetal1 pins; DRC 0 markers; LVS clean with the banks as black boxes;
coverage 99.8% of lines and 99.3% of branches; mutants 28 of 30 and 20 of
20 (28 of 30 and 19 of 20 with the locked bench alone, which binds at a
release); the equivalence of the final netlist with the RTL rests for 3 of
23,592 compare points on random simulation.
