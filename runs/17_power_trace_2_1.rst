.. -----------------------------------------------------------------------------
.. 17_power_trace_2_1.rst : release 2.1's power rise traced against release 2.0
.. -----------------------------------------------------------------------------

===================================================
Run 17: release 2.1's power traced against run 12
===================================================

1 What was run
==============

Release 2.1 (run 15, rebuilt bit for bit by run 16) draws 77.87 mW at 135 MHz and
93.28 mW at 162 MHz on the locked workload at the typical corner, against release
2.0's 72.22 and 86.55 mW (run 12). This run traces the difference cell by cell on
both layouts before any change of release 2.2, and sets the project's power goals
from it. No RTL, constraint or flow setting changed.

Release 2.0 was rebuilt from a clone of cfa60ee with ``make gds``; its final DEF
has md5 503908929908c2d26a708817583fff14, that of runs 13 and 16. Its power was
then measured in that clone, one grade after the other:

.. code-block:: text

   signoff run signoff/mdu.toml --only power --out ...            2 min 20 s
   signoff run signoff/mdu_162.toml --only power --out ...        2 min 14 s

   PASS  power        4 of 4 items passed, 139 s
           note: activity comes from a run without cell delays, so glitch power is left out
   figures: power_mw=72.223

The 162 MHz run gave 86.548 mW. Both equal run 12's figures. Release 2.1's
instance tables and flow databases are those of run 16. The project's own
scripts then ran on both layouts, in a clone of the release 2.2 branch:

.. code-block:: text

   make power-breakdown POWER_TABLE=<2.1 table> POWER_BASE=<2.0 table>     each grade
   make layout-cells CELLS_BEFORE=<6_route.def> CELLS_AFTER=<mdu.final.def> POWER_TABLE=<table>
   make layout-cells CELLS_BEFORE=<4_cts.def or 5_grt.def> ...             repair by stage
   make check-cases-power                                                  5 bad inputs fail

``scripts/power_breakdown.py`` gained the memory test's register groups and a
base table (``POWER_BASE``), and ``scripts/layout_cells.py`` is new: it compares
two stages of a layout, follows buffers and delay cells to the pins they lead to,
traces each register's clock to a port or a gate, and shares each cell's power
among the units whose registers it reaches (a clock cell's in proportion to the
registers under it). Its columns add up to the sign-off check's classes: clock
17.180, sequential 41.348, combinational 15.242 and macros 4.103 mW at 135 MHz
for release 2.1. The breakdown's enable counts come from the bench's workload run
on release 2.1's RTL, whose function equals release 2.0's while no test runs.

2 Power by class and unit
=========================

The sign-off power check splits each layout's power into four classes. The rise
is spread over clock, registers and logic, and the banks draw the same.

==================  ========  ========  =======  ========  ========  =======
Class, mW           2.1,      2.0,      Change   2.1,      2.0,      Change
                    135 MHz   135 MHz            162 MHz   162 MHz
==================  ========  ========  =======  ========  ========  =======
Clock               17.18     15.37     +1.81    20.56     18.41     +2.16
Sequential          41.35     39.51     +1.84    49.52     47.34     +2.18
Combinational       15.24     13.24     +2.00    18.28     15.89     +2.40
Macros              4.10      4.10      0.00     4.92      4.92      0.00
All                 77.87     72.22     +5.65    93.28     86.55     +6.74
==================  ========  ========  =======  ========  ========  =======

By the unit that each cell serves (``make layout-cells``), at 135 MHz, the memory
test's own logic draws 1.80 mW, and the engines and the broadcast, whose function
did not change, draw 3.17 mW more:

========================  =======  =======  =======  ========  =======  ===========
Unit served, 135 MHz, mW  Flops    Clock    Logic    Buffers,  All      Change
                                                     delay              against 2.0
========================  =======  =======  =======  ========  =======  ===========
Engines (u_sad_array)     23.562   9.221    8.503    1.890     43.176   +1.708
Broadcast                 9.622    3.148    0.711    1.313     14.793   +1.463
Memory test controller    0.546    0.312    0.000    0.000     0.859    +0.859
Memory test collars       0.222    0.208    0.144    0.032     0.606    +0.606
Memory test crossing      0.200    0.132    0.000    0.000     0.332    +0.332
Reference store           2.113    1.014    0.774    0.825     7.502    +0.317
Current buffer            1.668    0.710    0.223    0.355     4.282    +0.131
Reference loader          0.680    0.405    0.024    0.041     1.150    +0.137
Other units and ports     2.736    2.031    0.287    0.119     5.172    +0.095
All                       41.348   17.180   10.667   4.575     77.872   +5.649
========================  =======  =======  =======  ========  =======  ===========

The reference store and the current buffer include their banks (2.776 and
1.325 mW, unchanged). At 162 MHz the same split gives the memory test 2.12 mW,
the engines +2.05 mW, the broadcast +1.76 mW and the rest +0.82 mW.

Within the engines and the broadcast the rise has three parts. Their registers
draw 0.78 mW more (engines +0.540, broadcast +0.243): switching power on their
output nets rose 0.86 mW while internal power fell 0.08 mW, and the routed wire
capacitance of those nets rose from 44.5 to 56.5 pF (engines) and from 25.4 to
31.4 pF (broadcast). Their clock share rose 1.09 mW. Their logic and buffers rose
1.30 mW, of which 0.65 mW are inverters on the broadcast's nets, most of them the
timing repair's ``rebuffer`` cells (0.71 mW against 0.06 mW in release 2.0).

3 Memory test registers
=======================

``make power-breakdown`` with the new groups gives the memory test's flip-flops,
and ``make layout-cells`` the clock source of each:

=============================  =====  =========  ==========  ==========
Register group                 Flops  Clock      135 MHz,    162 MHz,
                                                 mW          mW
=============================  =====  =========  ==========  ==========
Controller (``u_mbist``)       92     free       0.546       0.655
Crossing, core half            12     free       0.071       0.085
Crossing, fabric half          29     free       0.125       0.125
Crossing, held words           67     gated      0.004       0.005
Collar reset registers         24     free       0.150       0.180
Collar port enables            6      free       0.043       0.051
Collar data registers          104    gated      0.029       0.035
AHB slave's test registers     24     gated      0.000       0.000
All                            358               0.968       1.136
=============================  =====  =========  ==========  ==========

The collars' reset registers are ``access``, ``bist_reading``, ``compare`` and
``mbist_fail`` of each bank, and their port enables the ``bist_enable``
registers that drive ``A_BIST_EN``.
The 163 free flip-flops of the memory test draw 0.935 mW at 135 MHz, about 5.7 uW
each, while a gated one draws 0.3 uW. The leaf buffers that drive only the
controller's registers draw 0.133 mW (24 leaves), the crossing's 0.038 mW and the
collars' 0.013 mW; the memory test's share of the whole tree, by its 334 clock
pins, is 0.652 mW.

4 Repair and delay cells
========================

The routed repair is the change from ``6_route.def`` to the final DEF. It changed
few cells in either layout, and their power is small:

=================================  ===================  ===================
Routed repair, cells (mW at        Release 2.1          Release 2.0
135 MHz)
=================================  ===================  ===================
Buffers inserted                   413 (0.137)          408 (0.061)
Delay cells inserted               9 (0.010)            0
Delay cells resized or swapped     37 (0.029)           4 (0.000)
Cells upsized                      34 (0.020)           1 (0.000)
Cells downsized                    4 (0.000)            3 (0.000)
All                                497 (0.196)          416 (0.061)
=================================  ===================  ===================

In release 2.1 it inserted 314 of its buffers on scan data inputs for hold. Its
two setup rounds resized 21 and then 10 instances (30 up, 1 down), while the setup
slack on the repair's own extraction went from -0.001 ns before it to 0.049 and
then 0.514 ns, as the stage's log gives.

The 0.488 ns setup target therefore costs at most the 0.135 mW by which the
routed repair's cells exceed release 2.0's. The repairs before routing cost more.
The layout tool names the cells it inserts by the repair, and those cells draw
6.299 mW in release 2.1 against 4.627 mW (``rebuffer`` 4.404 against 3.440,
``load_slew`` 0.697 against 0.296, ``fanout`` 0.813 against 0.705, ``hold`` 0.225
against 0.151, ``remap`` 0.107 against none). After the clock-tree stage, the repairs
inserted 1,091 cells (0.702 mW) against 920 (0.249 mW). The flow's slow corner has
taken sign-off's capacitance factor of 1.12 since release 2.1, so every repair
sees more wire load than release 2.0's did. The routed wire grew from 3.44 to
4.15 m, and the extracted capacitance of all signal nets at the typical corner
from 528 to 682 pF.

Delay cells are counted by the pins that they lead to, through any buffers.

=======================  ==============  ==============  ==============
Load of the delay cells  Release 2.1     Release 2.0     Power, 2.1,
                                                         135 MHz, mW
=======================  ==============  ==============  ==============
``A_BIST_ADDR`` pins     71              0               0.000
``A_BIST_DIN`` pins      54              0               0.000
Bank functional pins     8               1               0.002
Scan data inputs         42              52              0.041
Register inputs          87              82              0.018
Logic                    4               0               0.000
All                      266             135             0.061
=======================  ==============  ==============  ==============

The 131 added delay cells draw 0.004 mW more than release 2.0's 135 (0.057 mW),
since no memory test runs in the workload. Ahead of the BIST pins stand 125 delay
cells and 160 buffers (94 of them ahead of ``A_BIST_DIN``), all at 0.000 mW. The
71 delay cells on ``A_BIST_ADDR`` show that the address pins also need hold
repair, which the falling-edge data stage of release 2.2 does not address.

5 Where the rise went
=====================

The table splits the rise by cause at both grades. Other is what remains: the
synthesized logic outside the memory test and the port buffers, less a few cells
that fall in two rows (the repair's buffers on the collars' nets, for example).

=================================================  =========  =========
Cause                                              135 MHz,   162 MHz,
                                                   mW         mW
=================================================  =========  =========
Memory test's free registers: controller           +0.546     +0.655
Memory test's free registers: collar reset         +0.150     +0.180
registers
Memory test's free registers: crossing (41) and    +0.239     +0.261
port enables (6)
Memory test's gated registers (171)                +0.033     +0.040
Memory test's share of the clock tree              +0.652     +0.769
Memory test's logic and buffers                    +0.177     +0.213
Delay cells                                        +0.004     +0.004
Routed repair's cells                              +0.135     +0.161
Repair cells inserted before routing               +1.586     +1.904
Clock tree outside the memory test                 +1.156     +1.387
Output nets of the existing registers              +0.874     +1.048
Other                                              +0.097     +0.115
All                                                +5.649     +6.737
=================================================  =========  =========

The memory test accounts for 1.80 mW at 135 MHz (2.12 mW at 162 MHz), of which
0.94 mW are its free registers. The larger part, 3.7 mW, is the rest of the block
drawing more than in release 2.0: the repairs' cells before routing (1.59 mW), the
clock tree (1.16 mW, with 417 buffers of strength 16 above the leaves against
371, and 262 leaf buffers of strength 2 against 97) and the output nets of the
engine and broadcast registers (0.87 mW). All three go with a layout that has 21%
more wire, at 60.4% utilization against 58.0%.

6 What can come back
====================

Each measure of the MDU architecture plan, Release 2.2, is estimated below against
the rows of section 5. The estimates take a gated, idle flip-flop at 0.3 uW and
a clock gate at 3.6 uW (0.39 mW over 109 gates).

=================================  =========================================  ==============  ==============
Measure                            What it acts on at 135 MHz                 135 MHz, mW     162 MHz, mW
=================================  =========================================  ==============  ==============
Idle gating of the controller and  controller 0.546 and collar reset          0.8             1.0
the collars                        registers 0.150, their own leaves about    (0.7 to 0.9)    (0.85 to 1.1)
                                   0.18, less about 7 gates
Repair target from the scaled      routed repair's cells, 0.196 against       0.1             0.15
residual                           0.061                                      (0 to 0.14)     (0 to 0.16)
Clock tree from the floorplan      tree outside the memory test, +1.156, and  1.0             1.2
                                   the memory test's shared part, 0.47        (0.6 to 1.6)    (0.7 to 1.9)
Falling-edge ``A_BIST_DIN`` stage  54 delay cells and 94 buffers at 0.000 mW  0               0
All                                                                           1.9             2.35
                                                                              (1.3 to 2.6)    (1.55 to 3.15)
=================================  =========================================  ==============  ==============

The crossing's free registers, the six port enables and the gates themselves stay,
as the plan keeps them. The falling-edge stage frees the area of 148 cells beside
the banks but no workload power. By these estimates release 2.2 lands at about
76.0 mW at 135 MHz and 90.9 mW at 162 MHz, at the locked bars of 76.0 and 91.0 mW.
Release 2.0's 72.2 and 86.5 mW are out of reach of these measures alone: about
2.5 mW at 135 MHz (repair cells before routing and the existing registers' output
nets) comes with the longer wiring of release 2.1's layout, which none of them
shortens.

The project's power goals are release 2.0's figure plus the part of the rise that
the trace shows will stay, rounded down to 0.1 mW:

- 135 MHz: 72.22 + (5.65 - 1.9) = 75.97, goal 75.9 mW (locked bar 76.0 mW).
- 162 MHz: 86.55 + (6.74 - 2.35) = 90.94, goal 90.9 mW (locked bar 91.0 mW).

``signoff/mdu.toml`` and ``signoff/mdu_162.toml`` carry them as ``[[goal]]
figure = "power_mw"``, in place of release 2.0's 86 and 103 mW; ``signoff
validate`` reads both files.

7 Not run and weaknesses
========================

- The estimates rest on the instance tables of two layouts, not on a layout of
  release 2.2; the clock tree's return is the least certain, and its range spans
  the bar.
- The power by unit served shares a logic cell's power equally among the units it
  reaches; the cause table's Other row holds the overlap of its rows.
- The wire capacitance figures (summed from the sign-off SPEF files) and the clock
  buffer counts by level (from the instance tables by name) were taken by one-off
  scripts that are not kept; the wire lengths are the flow logs'.
- The scan-reach, memory-test power and timing runs were not repeated; no whole
  sign-off ran. Glitch power is not counted by the sign-off power check.
- The repair's cells before the clock tree cannot be split by stage from the
  DEFs, because placement writes no database before its repair.
