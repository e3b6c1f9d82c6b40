.. -----------------------------------------------------------------------------
.. 18_release_2_2.rst : release 2.2 layouts, not yet signed off
.. -----------------------------------------------------------------------------

================================================
Run 18: release 2.2 layouts, not yet signed off
================================================

1 State
=======

Release 2.2's RTL, routed repair, core clock tree and scan changes are in place
(README, section 4; the MDU design plan, section 14), and the locked bench, the
bank, decision and predictor proofs, the ``test_mode`` bench and the scan-reach
tools pass on them. Twenty-one layouts were judged at global route or by the
sign-off command's slack and power checks alone (section 4). The last, L21, is
the one the committed flow builds (commit 2fb974f, final DEF md5 in section 6),
and the whole sign-off ran on it at both grades (section 6): every check passed
but ``record``, whose figures must first be taken into ``runs/signoff.csv``. It
meets the locked power bars (74.79 mW at 135 MHz, 89.57 mW at 162 MHz), timing
at both grades and hold at fast in every mode. It misses the clock aims: 2.108 ns
of insertion at slow against 1.6 ns, and ``make check-clock`` finds twelve port
registers over 300 ps from the mean at slow (worst 0.305 ns). The single-check
runs were:

.. code-block:: text

   signoff run signoff/mdu_162.toml --only slack --out ...
   signoff run signoff/mdu.toml --only slack --out ...
   signoff run signoff/mdu.toml --only power --out ...
   signoff run signoff/mdu_162.toml --only power --out ...

2 Routed repair on sign-off's wire load
=======================================

The repair now reads each of its extractions back into every corner with
sign-off's capacitance factors (1.12 at slow, 0.88 at fast) and aims at 0.06 ns
of setup and 0.01 ns of hold (the MDU design plan, section 14.2). It was first
measured on release 2.1's RTL and placement, so that it alone changed: the routed
DEF before the repair is byte-equal to run 16's, and the final DEF (md5
1af52654f75352be75627bcd948b3ab6, THREADS=4) was rebuilt in a second clone.

=====================================  ====================  ====================
Figure                                 Run 16                Repair alone
=====================================  ====================  ====================
Repair targets, setup and hold         0.488, 0.049 ns       0.06, 0.01 ns
                                       (nominal)             (scaled)
Buffers inserted by the repair         413, 3,003 um2        3, 24 um2
Delay cells inserted by the repair     9, 136 um2            1, 15 um2
Cells resized by the repair            75                    59
Repair's new cells, 135 / 162 MHz      0.147 / 0.176 mW      0.002 / 0.002 mW
Power, 135 / 162 MHz                   77.87 / 93.28 mW      77.71 / 93.09 mW
Setup, slow, 162 / 135 MHz             +0.147 / +1.381 ns    +0.382 / +1.616 ns
Hold, fast, every mode                 +0.079 ns             +0.013 ns
=====================================  ====================  ====================

The repair of release 2.1 therefore cost about 0.2 mW, through hold buffers
rather than through the 0.488 ns setup target. ``make correlate`` on this layout
gave a setup residual of +0.0433 ns mean, 0.0310 spread and -0.0167 lowest, and a
hold residual of -0.0008 mean, 0.0013 spread, so the flow still agrees with
sign-off. Before the tree, the placed design meets 6.173 ns by +0.083 ns (1.3% of
the period) with the scan flip-flops, gates, OCV and uncertainty counted.

3 Core clock tree
=================

The tree of the MDU design plan, section 14.4 (a two-buffer trunk on wide Metal5
and Metal4 wire, engine wing spines with three branches each, the small gates'
trees built from their registers' places) was first measured on release 2.1's
RTL, on sign-off's slow parasitics. Its clock power fell by 3.3 mW, but insertion
stayed above the 1.6 ns aim: the builder pads every path to the wings' small sum
and chain gates and the banks' read gates, which it reaches through four or five
levels.

=============================  ====================  ====================
Figure                         Run 16                New tree, 2.1 RTL
=============================  ====================  ====================
Insertion, slow (typ, fast)    2.104 (1.343, 0.912)  1.876 (1.223, 0.841)
Trunk: levels, ns              5, 0.734              2, 0.516
Branches: levels, ns           5.79, 1.007           5.18, 0.942
Gate / leaf, ns                0.209 / 0.154         0.228 / 0.190
Clock buffers (size 16)        2,416 (434)           1,452 (106)
Clock power, 135 MHz           17.18 mW              13.89 mW
Total power, 135 MHz           77.87 mW              74.40 mW
Bank advance                   0.351 to 0.398 ns     0.416 to 0.490 ns
Port registers from the mean   0.152 ns              0.263 ns
Hold, fast, func/shift/capt.   +0.086/+0.079/+0.079  +0.063 each
Setup, 135 / 162 MHz           +1.381 / +0.147 ns    +1.364 / +0.130 ns
=============================  ====================  ====================

On release 2.2's layouts the builder's trees under the engine branches vary with
placement: L17's west wing took 49 buffers of size 16 where L12's took 5, and its
clock buffers draw 15.86 mW against 13.66 mW. On L17 the port registers' clock
reaches 0.382 ns from the mean at slow (``u_cur_buffer.next_half0[6]``, limit
0.3 ns; typ 0.209, fast 0.127), and the mean of all registers is 2.441 ns, so
``make check-clock`` fails there.

4 Layouts of release 2.2
========================

With release 2.2's RTL, the middle channel between the two middle banks (x 1,166
to 1,937 um) overflowed in global routing. The router counted 630 tracks across
that area's edge against 759 nets in the first layout. The cause found in the
congestion report and the placed nets was a decoder of the injected bit number
that synthesis shared among the six collars: 64 nets ran along the channel from
one collar to all others (87 mm of span in the channel against 6.5 mm in release
2.1). The layouts below followed from that reading, each judged at global route
first. Figures are sign-off's where given, else the flow's.

=====  ==========================================  ==========================================
Run    Change                                      Outcome
=====  ==========================================  ==========================================
L1     release 2.2 RTL, 64-bit mask, flat          overflow, 759 nets across 630 tracks
L2     mask registers out of the read strips       overflow, 852 nets
L3     read strips 33.6 um                         controller region 153% full in placement
L4     mask as a one-hot row and column, new tree  overflow, 1,062 nets over a wider area
L5     less capacity adjustment in the channel     overflow, 969 nets
L6     crossing's core half out of the region      overflow, 767 nets
L7     collars built apart, 64-bit mask            overflow, 869 edges short of tracks
L8     collars apart, row and column               overflow, 637 nets across 630 tracks
L9     L8, placement aiming at 0.9 of capacity     overflow
L10    L8, placement density 0.55                  routes; +0.125 / +0.013 ns at 162 MHz;
                                                   75.77 mW at 135 MHz, 90.72 at 162;
                                                   spare balance fails, channel 2,840 cells
                                                   a cluster against at most 2,127
L11    L8, 700 um controller region                routes (2 edges short); collar compare
                                                   -0.248 ns in the flow
L12    L11, 30 um read strips                      routes (26 edges short); +0.199 / +0.021
                                                   ns at 162 MHz; 74.45 mW at 135 MHz;
                                                   spare balance fails, AHB cluster 627
                                                   cells against at least 950
L13    L12, AHB slave held at its pins             overflow, 2,039 edges short
L14    L12, AHB spares beside the AHB pins         spare balance fails, AHB 807
L15    L12, AHB spares at the slave's registers    spare balance fails, AHB 816
L16    L12 with flat collars                       routes; spare balance passes; one scan
                                                   hop -0.153 ns of hold at fast
L17    L16, delay cell on scan inputs short of     +0.180 / +0.076 ns at 162 MHz, +1.414
       hold after the repair                       ns at 135 MHz; 76.155 and 91.205 mW,
                                                   over the bars; port skew 0.382 ns; the
                                                   flow check fails (two banks'
                                                   ``A_BIST_EN`` behind buffers)
L18    L17, engine branch buffers up to size 8     -0.462 ns in the flow after the repair
L19    L17, power recovery at global route         +0.140 / +0.068 ns; 76.19 mW
L20    L17, inner engine tree buffers size 8       76.49 mW
L21    L17, the ``A_BIST_EN`` nets left untouched  +0.140 / +0.099 ns at 162 MHz; 74.79 mW
       by placement (committed)                    at 135 MHz; every project check of the
                                                   placement passes
=====  ==========================================  ==========================================

Two further trials on release 2.1's RTL showed that the controller's region is
needed (without it the same area overflowed, 782 nets) and that the repair's area
recovery in its first round (``-recover``) does nothing while setup starts
negative. The channel is full to within a few tracks in every layout, and small
changes of placement move the result across that edge, so no change that was
tried stands on its own: each must be judged with the rest.

5 Scan reach on release 2.2's netlist
=====================================

On the netlist of L10 (the collars built apart), ``make scanreach-final``
detected every gate enable stuck at 0 (116 of 116) and at 1 (115 of 116), the
exempt ``u_cost_select.u_best_gate`` stuck at 1 aside, which ``make
scanreach-redundant`` proves redundant over every scan-loadable state (88
registers behind the gate, 68 s). The sampled stuck-at share is 82.02% (81.26 to
82.76%, random-pattern), 82.13% over the whole list, against release 2.1's 81.49%
and the aim of release 2.0's 85.2%. The fault simulator now models the
falling-edge data stage and the off-chain ``A_BIST_EN`` registers; before that
fix the reference simulation disagreed in 339 chain bits.

By fault class, the undetected faults are the scan path itself (27,891, seen by a
chain test), reset and ``test_mode`` trees never excited in capture (12,918), the
collars' 64-bit compare and mask (about 9,900, 26% of their faults detected,
since one compare bit shows only when the other 63 agree), buffers into SRAM
inputs (about 4,775, unobservable) and spare and tie cells. The flattened
combinational logic is 97.0% detected. Twice and four times the patterns give
82.35% and 82.52%. The collars' compare, new in release 2.1, holds the share
below release 2.0's, and random patterns will not reach it.

On L17's final netlist ``make scan-sim-final`` flushed all eight chains (1,104 to
1,105 core flip-flops, 207 fabric, the 48 falling-edge registers at the core
chains' heads), and ``make scanreach-final`` detected 116 of 116 enables stuck at
0 and 115 of 116 stuck at 1, sampled 81.37% (80.59 to 82.12%) and 81.55% over the
whole list, and the reference simulation agreed (8 patterns, every chain). The
redundancy proof failed there: synthesis mapped the six ``A_BIST_EN`` registers,
which stay out of the chains, to plain flip-flops with a synchronous clear, which
the proof's script does not cut (``selection is not empty`` after flattening).

6 Sign-off of L21
=================

L21 was built from a clean clone of commit 2fb974f with ``make gds`` (8
threads), final DEF md5 7b89b9f278acac97ea57171d7410e8ed. The whole sign-off
then ran in that clone, one configuration after the other, with no ``../shared``
beside it, so the lock check was not applicable (``signoff lock`` passes in the
project). The run's figures moved from release 2.1's, so ``record`` failed
against ``runs/signoff.csv`` until they were taken in; every other check passed.

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  clocks       24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  faults       8 of 8 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  record       19 of 21 items passed
           fail power_mw: 89.572, recorded as 93.284 (within 1.87)
           fail wire_length_um: 4.2457e+06, recorded as 4.1533e+06 (within 8.31e+04)
   SIGNOFF FAIL mdu_162 (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, levels
   ...
   FAIL  record       19 of 21 items passed, 0 s
           fail power_mw: 74.791, recorded as 77.872 (within 1.56)
           fail wire_length_um: 4.2457e+06, recorded as 4.1533e+06 (within 8.31e+04)
   SIGNOFF FAIL mdu (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, levels

The two moved figures of each configuration were then written to
``runs/signoff.csv`` by ``signoff run ... --only power,routing --record``, one
configuration after the other.

The table compares L21 with release 2.1 (run 15) on sign-off's figures, at the
slow corner for timing and the typical corner for power.

================================  =====================  =====================
Figure                            Release 2.1 (run 15)   Release 2.2, L21
================================  =====================  =====================
Setup, 162 MHz                    +0.147 ns              +0.140 ns
Setup, 135 MHz                    +1.381 ns              +1.374 ns
Hold, fast, every mode            +0.079 ns              +0.099 ns
Power, 135 MHz                    77.87 mW               74.79 mW
Power, 162 MHz                    93.28 mW               89.57 mW
Clock power, 162 MHz              20.56 mW               17.45 mW
Clock insertion, slow             2.104 ns               2.108 ns
Port skew (sign-off)              0.252 ns               0.302 ns
Synthesized cells                 37,606                 37,354
Placed cells                      48,975                 48,953
Routed wire                       4.15 m                 4.25 m
Static IR, 162 MHz                0.092%                 0.093%
Memory test power, 162 MHz        58.5 mW                58.2 mW (IR 0.091%)
Cells before ``A_BIST_DIN``       54 delay, 94 buffers   no delay cell,
                                                         116 buffers
Delay cells in the layout         266                    874
================================  =====================  =====================

On sign-off's slow parasitics the insertion splits into the trunk (2 levels,
0.510 ns), the branches (6.07 levels, 1.153 ns), the gates (0.256 ns) and the
leaf (0.188 ns), by ``make report-insertion-signoff``: the trunk is 0.22 ns
shorter than release 2.1's and the branches are 0.15 ns longer, so the total did
not move. By ``make report-paths`` on the flow's extraction the cost loop keeps
+1.701 ns at 135 MHz and +0.467 ns at 162 MHz (release 2.1 +1.825 and +0.591),
and the predictor stages +1.394 and +0.160 ns (+1.426 and +0.192), with no
exception. ``make correlate`` against the 162 MHz sign-off parasitics gives a
setup residual of +0.0406 ns mean, 0.0314 spread and -0.0193 lowest over the
2,000 worst endpoints, and a hold residual of -0.0013 mean, 0.0039 spread and
-0.0251 lowest. ``make views check-views check-views-case`` passed, the
floorplan check passed (spare balance 1,213 to 1,661 cells a cluster, mean
1,439), and ``make scan-sim-final`` flushed all eight chains. On L21's final
netlist ``make scanreach-final`` detected 116 of 116 gate enables stuck at 0 and
115 of 116 stuck at 1, proved the exempt one redundant, and sampled 81.73%
(80.96 to 82.48%), 81.69% over the whole list.

.. image:: ../doc/images/mdu_routed_2_2.png

The clock trees of L21 (``make clock-image``): trunk and engine spines in
yellow, the trees under them and the gated trees in cyan.

.. image:: ../doc/images/mdu_clock_2_2.png

7 Not run, failed or open
=========================

- ``record`` failed in both whole runs because L21's power and wire length differ
  from release 2.1's; ``runs/signoff.csv`` now holds L21's, and the whole runs
  still have to be repeated for SIGNOFF PASS, with ``make signoff`` and the
  release runs from a clean clone (run 19). The delay cells in the layout rose
  from 266 to 874, a cause not yet traced.
- Clock insertion: 2.108 ns at slow on L21 and 1.876 ns at best (on release 2.1's
  RTL) against the aim of 1.6 ns, after four tree structures. ``make
  check-clock`` fails on L21: twelve port registers lie over 300 ps from the mean
  at slow (worst ``u_ref_loader.word_data[49]``, 0.305 ns), though sign-off's
  clocks check passes (port skew 0.302 ns within its own rule).
- Scan reach: 81.7% sampled on L21 against the aim of 85.2%.
- The mutants run caught 28 of 30 and 17 of 20: one new survivor, stuck at 1 on
  ``access & ~write`` in a collar's BIST read enable, which only drives a pin that
  the locked bench cannot see.
- README's targets table, the release table and the integration notes still give
  release 2.1, which stays the released hand-off.
- The kit's extra DRC rules and the density rules on L21's GDS (``make decks``,
  41 min beside the sign-off runs) found no marker of the extra rules, and the
  same eight global density minima as release 2.0 and 2.1 (Activ 33.6%, Metal1 to
  Metal5 13.6 to 27.8%, TopMetal1 13.3%, TopMetal2 0%), which are the chip's fill
  (``make density-report``).
