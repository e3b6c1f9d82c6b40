.. -----------------------------------------------------------------------------
.. 18_release_2_2.rst : release 2.2 layouts and their sign-off
.. -----------------------------------------------------------------------------

==============================================
Run 18: release 2.2 layouts and their sign-off
==============================================

1 State
=======

Release 2.2's RTL, routed repair, core clock tree and scan changes are in place
(README, section 4; the MDU design plan, section 14), and the locked bench, the
bank, decision and predictor proofs, the ``test_mode`` bench and the scan-reach
tools pass on them. Twenty-three layouts were judged at global route or by the
sign-off command's checks (section 4). L21 passed every check of the whole
sign-off at both grades but ``record`` (section 6); its late port registers and
its banks' clock advance were then mended on the routed database by a clock ECO
stage (section 7), which gave L22 and then L23, the release layout (commit
9983683). L23 meets the locked power bars (74.80 mW at 135 MHz, 89.58 mW at
162 MHz), timing at both grades (+1.413 and +0.179 ns), hold at fast in every
mode (+0.099 ns), the port-register spread (0.272 ns) and the banks' advance
(0.347 to 0.468 ns). Section 8 compares it with release 2.1 by power group, repair
cells, path class and clock tree. It misses two aims, which stand in
``signoff/pending``: 2.111 ns of insertion at slow against 1.6 ns, and a sampled
stuck-at share near 81% against release 2.0's 85.2%. Its whole sign-off from a
clean clone is run 19.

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
       by placement                                at 135 MHz; every project check of the
                                                   placement passes; twelve port registers
                                                   0.305 ns from the mean after routing
L22    L21, the clock ECO stage takes one padding  +0.143 / +0.099 ns at 162 MHz, +1.377 ns
       buffer out of the late port registers'      at 135 MHz; 74.79 and 89.57 mW; port
       clock path (section 7)                      registers within 0.282 ns; two banks
                                                   0.524 and 0.572 ns ahead of their reads
L23    L22, the same stage puts a clock buffer     +0.179 / +0.099 ns at 162 MHz, +1.413 ns
       before each bank more than 0.47 ns ahead    at 135 MHz; 74.80 and 89.58 mW; banks
       (section 7; the release)                    0.347 to 0.468 ns ahead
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
then ran in that clone, one configuration after the other, without the locked
reference beside it, so the lock check was not applicable (``signoff lock`` passes in the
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

7 L22: late port registers after routing
========================================

On L21 ``make check-clock`` failed at slow: twelve ``u_ref_loader.word_data``
registers, which take the reference port's words, stood 0.300 to 0.305 ns behind
the core registers' mean arrival (2.176 ns) on the flow's scaled extraction, and
0.139 ns at most at the tree stage. Their clock path, read with ``report_checks
-format full_clock_expanded``, ran through twelve buffers, of which
``clkbuf_8_19_0`` (size 2) drove the input of one size-2 buffer alone, 0.178 ns
at slow: a pad of the tree builder, which balanced on estimated wires. The flow
gained a stage between routing and the routed repair, ``6_clock``
(``flow/mdu/clock_eco.tcl``; the MDU design plan, section 14.4.4), that takes
such a pad out of the path of each core port register more than 0.25 ns behind
the mean at slow, when 64 sinks or fewer stand below it, and routes the joined
net again. The stage stands apart from the repair because the repair's exact
extraction, after a detailed route of changed nets in the same session, found
no extraction data.

On L21's routed database the stage took out ``clkbuf_8_19_0`` (0.149 ns, 18
sinks) and kept ``clkbuf_3_1__f`` (176 sinks), on the path of five other
``word_data`` registers 0.26 to 0.27 ns late. After the repair, ``make
check-clock`` passed: worst 0.282 ns at slow (``u_cur_buffer.next_half0[2]``,
with no pad on its path), 0.211 ns at typ and 0.163 ns at fast, mean 2.171 ns.
The repair found no scan hop short of hold. Sign-off's slack, clocks and power
checks on L22 (final DEF md5 eaf8d47739deb9272df9a6af6550b071, commit 6154f82):

.. code-block:: text

   signoff run signoff/mdu_162.toml --only slack,clocks,power
   PASS  slack        60 of 60 items passed, 77 s
   PASS  clocks       24 of 24 items passed, 145 s
   PASS  power        4 of 4 items passed, 147 s
   figures: power_mw=89.568 period_ns=6.173 setup_slack_ns=0.14303 hold_slack_ns=0.099403
   signoff run signoff/mdu.toml --only slack,power
   PASS  slack        60 of 60 items passed, 77 s
   PASS  power        4 of 4 items passed, 152 s
   figures: power_mw=74.787 period_ns=7.407 setup_slack_ns=1.377 hold_slack_ns=0.099403

The whole sign-off of L22 then ran within ``make signoff`` from a clean clone of
commit be5efbf (both grades SIGNOFF PASS, 31 checks each, 99 min 9 s), and the
path class study on its sign-off parasitics found two banks outside the plan's
window: ``u_cur_buffer``'s clock 0.524 ns and the neighbour bank's 0.572 ns ahead
of their read registers (bank bot1 0.498 ns, the other three 0.451 to 0.460 ns).
The same stage now measures each bank's advance as the study does and puts a
size-1 buffer in front of the clock pin of each bank more than 0.47 ns ahead, one
for each 0.11 ns above 0.42 ns (the MDU design plan, section 14.4.4). On L22's
routed database it put one buffer before each of those three banks (0.536, 0.571
and 0.510 ns on the flow's extraction), and the layout became L23 (commit
9983683, final DEF md5 ff14c5d06182ad2bb3d4c828fe11c7f6):

.. code-block:: text

   signoff run signoff/mdu_162.toml --only slack,clocks,power
   PASS  slack        60 of 60 items passed, 85 s
   PASS  power        4 of 4 items passed, 161 s
   PASS  clocks       24 of 24 items passed, 164 s
   figures: power_mw=89.583 period_ns=6.173 setup_slack_ns=0.17869 hold_slack_ns=0.099065
   signoff run signoff/mdu.toml --only slack,power
   PASS  slack        60 of 60 items passed, 83 s
   PASS  power        4 of 4 items passed, 159 s
   figures: power_mw=74.799 period_ns=7.407 setup_slack_ns=1.4127 hold_slack_ns=0.099065

The read paths of the three banks gave up the time (worst read +0.524 ns at
162 MHz, bank bot1), and the worst path overall, the neighbour bank's collar
compare, gained 0.036 ns. ``make check-clock`` passes on L23 (worst 0.272 ns at
slow). L23 is release 2.2's layout; its whole sign-off from a clean clone of the
release commit is run 19.

8 Release 2.2 against release 2.1
=================================

The figures of this section are L23's (the release); timing figures are on
sign-off's slow parasitics of L23 from the 162 MHz slack check of section 7.
Release 2.1's layout was built again here from a fresh clone of b820e46 (``make
eco``, 8 threads; final DEF md5 66a2da13ae8608bc69ea91d557df6667, equal to run
15's), and sign-off's power check ran on it at both grades (77.872 and
93.285 mW, as in run 15), so that both instance tables come from one machine.

8.1 Power by group
------------------

``make power-breakdown POWER_BASE=...`` on the two layouts' instance tables of
sign-off's power check, in mW, release 2.2 (L23) against release 2.1:

=================================  ========  ========  ========  ========
Group                              135 MHz   Change    162 MHz   Change
=================================  ========  ========  ========  ========
All                                74.80     -3.07     89.58     -3.70
Clock buffers (1,578 against       14.21     -2.57     16.99     -3.10
2,416)
Flip-flops                         40.54     -0.80     48.56     -0.96
- memory test controller           0.01      -0.53     0.01      -0.64
- collar reset registers           0.01      -0.14     0.01      -0.17
- collar data registers            0.06      +0.03     0.07      +0.03
- engine adder tree                5.38      -0.38     6.45      -0.45
- current word                     0.87      +0.24     1.04      +0.29
- reference words                  1.41      +0.09     1.69      +0.10
Logic                              10.99     +0.33     13.19     +0.39
Buffers and delay cells            4.56      -0.02     5.47      -0.02
Clock gates (116 against 109)      0.38      -0.01     0.46      -0.01
Banks                              4.10      0         4.92      0
=================================  ========  ========  ========  ========

The new tree gains the most (2.57 mW at 135 MHz): 838 fewer buffers, and leaves
sized to their load. The gates on the memory test's controller and collar reset
registers gain 0.67 mW, the collars' data gate costs 0.03 mW more. Flip-flop
power moves with the slew and load at each register's clock pin and data, so the
engine adder tree's registers gain 0.38 mW and the two word registers that feed
the engine broadcast cost 0.33 mW more on the new tree's leaves. The memory
test's registers (controller, collars, crossing) draw 0.32 mW at 135 MHz against
0.97 mW.

8.2 Routed repair and delay cells
---------------------------------

``make layout-cells`` compares the DEF before the routed repair (release 2.1:
``6_route``; release 2.2: ``6_clock``) with the final DEF, and counts buffers and
delay cells by the pins they lead to (mW at 135 MHz).

=================================  ====================  ====================
Figure                             Release 2.1           Release 2.2 (L23)
=================================  ====================  ====================
Repair targets, setup and hold     0.488, 0.049 ns       0.06, 0.01 ns
                                   (nominal)             (scaled)
Buffers inserted                   413 (0.137)           64 (0.038)
Delay cells inserted               9 (0.010)             6 (0.001)
Cells resized or swapped           75 (0.049)            24 (0.028)
Delay cells before scan data       42 (0.041)            490 (0.513)
inputs
Delay cells before register        87 (0.018)            169 (0.041)
inputs
Delay cells before logic           4 (0.000)             120 (0.107)
Delay cells before BIST pins       125 (0.000)           94 (0.000)
Delay cells before bank            8 (0.002)             3 (0.001)
functional pins
Delay cells, all                   266 (0.061)           876 (0.662)
Cells of the hold repair, all      807 (0.225)           1,362 (0.773)
stages
=================================  ====================  ====================

The routed repair now changes few cells. The delay cells rose before routing, in
the hold repair after the clock tree. ``make report-hop-skew`` (this commit's
script, also run on release 2.1's final layout) times every scan hop, a
flip-flop's scan input back through buffers and delay cells to the flip-flop
that drives it, at fast on the flow's routed extraction, as the capture clock's
arrival less the launch clock's:

=============================  ====================  ====================
Scan hops on ``core_clk``      Release 2.1           Release 2.2 (L23)
=============================  ====================  ====================
Without a delay cell           7,520, median 0.000   7,294, median 0.000
                               ns, 14 over 0.1 ns    ns, 24 over 0.1 ns
With a delay cell              40, median 0.156 ns,  352, median 0.080 ns,
                               29 over 0.1 ns        139 over 0.1 ns
Largest skew                   0.184 ns              0.240 ns
=============================  ====================  ====================

The report shows where the skew lies, not why; the likely cause is that the new
tree builds the gates' trees from groups of at most eight registers by place,
and the chains, stitched by place before the tree, cross those groups more often
than they crossed the builder's clusters. The delay cells on scan inputs cost about 0.5 mW at 135 MHz, since a scan input carries its
neighbour's functional data. The delay cells before ``A_BIST_DIN`` are gone (54
and 94 buffers in release 2.1), and 94 stand before the BIST address and control
pins, which toggle only in a test.

8.3 Path classes
----------------

Worst setup slack of each class at the slow corner, in ns, on sign-off's slow
parasitics (``make study STUDY_SPEF=...``, at each grade's period); run 15's
from its record. No class has a failing endpoint at either period (18,607
endpoints classed).

=================  ==============  ==============  ==============  ==============
Class              Run 15,         L23,            Run 15,         L23,
                   6.173 ns        6.173 ns        7.407 ns        7.407 ns
=================  ==============  ==============  ==============  ==============
SRAM reads         +0.558          +0.524          +1.792          +1.758
Memory test        +0.274          +0.178          +1.508          +1.412
SRAM enables       +0.304          +0.296          +1.538          +1.530
SRAM address/data  +0.867          +0.707          +2.101          +1.941
desc_ready         +1.036          +0.945          +2.270          +2.179
Descriptor out     +0.622          +0.722          +1.856          +1.956
Pixel inputs       +1.404          +0.641          +2.638          +1.875
Cost loop          +0.661          +0.547          +1.895          +1.781
Predictor          +0.264          +0.201          +1.498          +1.435
Engines            +0.459          +0.208          +1.693          +1.442
Broadcast          +1.127          +1.804          +2.361          +3.038
Loader             +0.773          +0.941          +2.007          +2.175
Crossing and AHB   +1.501          +2.127          +2.179          +2.127
Other              +0.146          +0.209          +1.380          +1.443
All                +0.146          +0.178          +1.380          +1.412
=================  ==============  ==============  ==============  ==============

What each change gained or cost, by the worst path of each class (the study's
split of each path into clocks, cells and wires):

- Memory test, -0.096 ns: the compare no longer decodes the injected bit
  number, but its worst path (the neighbour bank's collar, ``compare_inject`` to
  ``mbist_fail``, 5.35 ns in 11 cells) is launched on the collar's data gate at
  2.309 ns and captured at 2.087 ns, 0.22 ns earlier, on the collar's other
  gate; the repair left size-1 cells on it since it meets timing.
- SRAM reads, -0.034 ns: the bank clock buffers of section 7 take 0.1 to 0.16 ns
  from three banks' reads, and the new tree gives the others a larger advance
  than release 2.1's (0.451 to 0.468 ns against 0.351 to 0.398 ns).
- Cost loop -0.114 ns and predictor -0.063 ns, with no exception: the repair
  now aims at 0.06 ns on the scaled wires instead of 0.488 ns on nominal ones,
  and sizes less; both keep 0.2 ns or more at 162 MHz.
- Engines -0.251 ns and pixel inputs -0.763 ns (``pix_data[40]`` into
  ``u_ref_loader.word_data[40]``, captured 2.136 ns after the edge), and on the
  other side broadcast +0.677 ns (a reset release from ``u_core_reset_sync``),
  crossing and AHB +0.626 ns (an AHB input) and loader +0.168 ns: these moved
  with the new tree and the new placement, and their causes were not traced
  further. Each class keeps 0.2 ns or more at 162 MHz.

8.4 Clock tree before and after
-------------------------------

Release 2.1 from its record (run 16); L23 on its sign-off parasitics (``make
report-insertion``), ``make check-clock``, sign-off's clocks check and the
layout-cells count at 135 MHz.

===================================  ====================  ====================
Figure                               Release 2.1           Release 2.2 (L23)
===================================  ====================  ====================
Insertion, slow (typ, fast)          2.104 (1.343, 0.912)  2.111 (1.391, 0.971)
Trunk, levels and delay              5, 0.734              2, 0.510
Branches, levels and delay           5.79, 1.007           6.07, 1.157
Gate, leaf                           0.209, 0.154          0.256, 0.188
Clock buffers (size 16)              2,416 (434)           1,578 (136)
Clock tree and gates, 135 MHz        17.18 mW              14.60 mW
Bank advance, sign-off parasitics    0.351 to 0.398 ns     0.347 to 0.468 ns
Port registers from the mean, slow   0.141 ns              0.272 ns
(``make check-clock``)
Port skew (sign-off's clocks check)  0.252 ns              0.297 ns
Hold, fast, every mode (sign-off)    +0.079 ns             +0.099 ns
===================================  ====================  ====================

The trunk is 0.22 ns shorter and the clock draws 2.58 mW less at 135 MHz, but the
branches are 0.15 ns longer: the builder pads every path to the wings' small
gates and the banks' read gates, four or five levels down, so the insertion did
not move (the MDU design plan, section 14.4.2). The 1.6 ns aim is missed and
stands in ``signoff/pending``.

The clock trees of L23 (``make clock-image``): trunk and engine spines in
yellow, the trees under them and the gated trees in cyan.

.. image:: ../doc/images/mdu_clock_2_2.png

The routed block of L23 (``make image``):

.. image:: ../doc/images/mdu_routed_2_2.png

9 Not run, failed or open
=========================

- Clock insertion: 2.111 ns at slow on L23 and 1.876 ns at best (on release 2.1's
  RTL) against the aim of 1.6 ns, after four tree structures (section 3).
- Scan reach: near 81% sampled against the aim of 85.2%, random patterns only
  (section 5 and run 19).
- The memory test class has +0.178 ns at 162 MHz, less than release 2.1's
  +0.274 ns, though its decode left the path: 0.22 ns of skew between a collar's
  two gated trees (section 8.3).
- The delay cells before scan inputs rose from 42 to 490 (0.51 mW at 135 MHz);
  the skew across those hops is measured (section 8.2), its cause in the tree's
  grouping is not proved.
- The mutants run caught 28 of 30 and 17 of 20. The survivor stuck at 1 on
  ``access & ~write`` in a collar's BIST read enable drives a pin that the locked
  bench cannot see; the project's ``test_mode`` bench now fails on it (bad input
  ``testmode_read_beside_write``), but sign-off's mutants check runs the locked
  bench and the crossing bench only, so it still counts as a survivor there.
- The kit's extra DRC rules and the density rules (``make decks``) found no marker
  of the extra rules on L21's GDS, and the same eight global density minima as
  release 2.0 and 2.1, which are the chip's fill (``make density-report``); run 19
  gives the run on L23's GDS.
- Not run: a drop analysis with the chip's real feed points, and a timing
  analysis with crosstalk.
