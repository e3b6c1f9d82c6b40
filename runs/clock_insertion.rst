.. -----------------------------------------------------------------------------
.. clock_insertion.rst : core clock insertion delay by part, and a layer trial
.. -----------------------------------------------------------------------------

====================================================
Core clock insertion delay: its parts and one trial
====================================================

1 Where the delay goes
======================

``core_clk`` reaches its flip-flops 2.407 ns after its pin at the slow corner,
1.533 ns at typical and 1.039 ns at fast, as the mean over its 7,112 flip-flops
that sign-off gives. ``make report-insertion`` follows the clock path of every
flip-flop back to the pin and splits it into the trunk from the west pin, the
branches of the tree, the clock gates and the leaf buffer, each with its cell and
wire delay. ``make report-insertion-signoff`` does so on the three SPEF files of a
sign-off run (``SIGNOFF_PARASITICS``, by default those of ``build/signoff/mdu``),
and its sum comes within a picosecond of sign-off's mean.

The baseline is the layout rebuilt at commit 4e7313f, whose layout scripts are
those of run 05. Its timing group (``build/signoff/clock_base``) gave run 05's
figures again: 2.407 ns, setup +0.576 ns, hold +0.089 ns. The table gives the mean
of each part over all flip-flops on its sign-off parasitics, in ns.

==========  ======  ========================  ======  ======
Part        Levels  Slow (cell + wire)        Typ     Fast
==========  ======  ========================  ======  ======
Trunk       5       0.820 (0.638 + 0.182)     0.520   0.350
Branches    8.27    1.299 (1.203 + 0.096)     0.827   0.562
Gate        0.67    0.138 (0.138 + 0.001)     0.090   0.062
Leaf        1       0.150 (0.142 + 0.008)     0.096   0.066
Sum                 2.407                     1.533   1.039
==========  ======  ========================  ======  ======

Two thirds of the flip-flops sit behind a clock gate, nearly all of them behind the
engine gate, which costs them 0.204 ns at the slow corner. The groups that the port
budgets and the wings concern come out alike, as the table below shows.

=======================  =========  ======  ======  ======  ===============
Group                    Registers  Slow    Typ     Fast    Branch levels
=======================  =========  ======  ======  ======  ===============
Port registers           405        2.429   1.525   1.023   10
Engines, west wing       1,829      2.390   1.532   1.044   7.73 after gate
Engines, east wing       1,831      2.382   1.529   1.043   7.17 after gate
=======================  =========  ======  ======  ======  ===============

The branches are the largest part, 54% of the slow figure: 8.3 levels of about
0.16 ns each, nearly all of it cell delay. The engine gate's tree spreads 4,681
flip-flops over both wings in 8 to 9 levels, and the rest of the tree is built as
deep to match it, so the port registers near the centre pass 10 branch levels. The
trunk comes second: 1,617 um in five ``sg13g2_buf_16`` stages of about 0.16 ns, of
which the first starts 0.13 ns late, because the pin's driver (``sg13g2_buf_2`` in
the constraints) drives 318 um of wire to it.

2 Trial: the tree above the leaves on Metal4 and Metal5
=======================================================

The clock wire estimates use the values of Metal4 and Metal5, but the nets above
the leaves could route from Metal3 up, whose resistance is more than twice theirs.
The tree builder prices those nets on the layers that they may take. The trial
(commit dbbb210) kept them to Metal4 and Metal5
(``set_routing_layers -clock Metal4-Metal5``), so that the long branches into the
wings need fewer levels. The table compares the tree stage (estimated wires,
``make report-insertion INSERTION_STAGE=4_cts`` and ``make check-clock
CLOCK_STAGE=4_cts``) and the routed layout (timing group of sign-off,
``build/signoff/clock``) with the baseline.

================================  ==========  ==========
Figure                            Baseline    Trial
================================  ==========  ==========
Tree: insertion, slow (ns)        2.563       2.268
Tree: insertion, typ (ns)         1.651       1.448
Tree: insertion, fast (ns)        1.127       0.976
Tree: branch levels               8.27        5.67
Tree: gated tree depth            8 to 9      6
Tree: port registers from mean    0.182 ns    0.119 ns
Tree: setup after repair          +0.784 ns   +0.581 ns
Routed: insertion, slow (ns)      2.407       2.256
Routed: insertion, typ (ns)       1.533       1.436
Routed: insertion, fast (ns)      1.039       0.967
Routed: branches, slow (ns)       1.299       1.110
Routed: port skew                 0.169 ns    0.234 ns
Routed: clock skew                0.397 ns    0.788 ns
Routed: clock slew, typical       53.5 ps     53.6 ps
Routed: setup, func, slow         +0.576 ns   -0.079 ns
Routed: hold                      +0.089 ns   +0.086 ns
Routed: wire length               3.269 m     3.465 m
================================  ==========  ==========

At the tree stage the trial did what was expected: two to three levels fewer and
0.30 ns less at the slow corner, with the port registers closer to the mean. After
routing only 0.15 ns of it was left, the skew doubled and setup failed:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.078857 ns (at least 0),
        u_predictor.u_neighbor_bank.read_data[36]$_DFF_P_/Q to
        u_predictor.neighbour_a[17]$_DFFE_PP_/D; 2 of 14904 endpoints miss

The launch register is clocked at 2.561 ns and the capture register at 2.132 ns,
with derates. Routing moved the clock arrival of every flip-flop by -0.155 to
+0.018 ns from the tree's estimate in the baseline, and by -0.155 to +0.545 ns in
the trial. The 73 flip-flops that came over 0.1 ns late sit around the
current-macroblock bank in the middle of the top row: the loader's word registers
and the current buffer's registers in the pocket that this shorter bank leaves
below the north channel, and the bank's read registers in the middle channel. The
branch nets that reach them cross the top bank row, which blocks Metal4, so they
run through the 60 um column gaps, and kept off Metal3 they took long detours.
The setting also changed the timing-driven placement, whose virtual tree is priced
the same way: the placed wire length rose by 2.4% and the routed one by 6%.

3 Outcome
=========

The trial does not help, and commit b8f891f takes it back. Insertion fell by
0.151 ns at the slow corner (6%), 0.097 ns at typical and 0.072 ns at fast, but the
clock nets around the current-macroblock bank were left to detours, the skew
doubled and setup failed. The baseline layout rebuilt after it is the same to the
byte.

The clock nets that cross the top bank row are the tree's weak point: leaves above
and below the current-macroblock bank hang on branches from the other side of it,
which the router has to lead through the column gaps. Any change to the branches or
the trunk moves these nets and should be judged on them first. The trunk, the
second part, is the next candidate: its five stages take 0.82 ns over 1,617 um, the
first of them 0.13 ns late from the pin's driver.

Only the timing group of sign-off ran for either layout. Its sdc check fails on the
limits of the capture mode, which has no constraints yet ("[[timing.clock]]
capture matches no mode"); the other checks of the group passed in the baseline.
