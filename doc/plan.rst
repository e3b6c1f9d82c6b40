.. -----------------------------------------------------------------------------
.. plan.rst : implementation plan, floorplan and clocking of the MDU
.. -----------------------------------------------------------------------------

================
MDU design plan
================

1 Design
========

The MDU is one flat hard block in IHP SG13G2 that makes the integer motion search
and the frame or field decision for an SD interlaced encoder. It runs at 135 MHz,
five times the 27 MHz video clock, holds six single-port SRAM macros and 33,668
standard cells in the synthesized netlist of release 1.1 (37,103 at the RTL freeze
of release 1.0, from which the outline was derived), and sits in a 4:1 strip between the frame-store fetch unit
(north) and the quarter-pel refinement stage (south). Its function is given in the
MDU functional specification and its ports and registers in the MDU interface.

Release 2.0 builds the same block on new base layers and signs one layout off at
135 MHz and at a 162 MHz grade, six times the video clock (section 12). Release 2.1
adds a test of the six SRAM arrays through their BIST ports and takes every clock
gate's test enable from ``scan_en`` alone (section 13).

2 Targets
=========

The targets below are the specification's. The measured value of each is in the
README, with the run that gave it.

==========================  ====================================================
Item                        Target
==========================  ====================================================
Core clock                  135 MHz (7.407 ns) at slow, 1.08 V, 125 C, 5% OCV
Core clock, 2.0 grade       162 MHz (6.173 ns), the grade's limits (section 12)
Fabric clock                100 MHz, asynchronous to the core clock
Uncertainty                 setup 0.22 ns core, 0.3 ns fabric; hold 0.05 ns
Hold                        met at the fast corner
Pixel inputs                3.3 ns input delay; ``pix_ready`` 3.3 ns output delay
Descriptor                  3.0 ns output delay; ``desc_ready`` 3.0 ns input delay
AHB-Lite                    5.5 ns input and output delay
Modes                       functional; scan shift at 25 MHz on both clocks
Outline                     4:1 die, 52% starting utilization, fixed at RTL freeze
Die area                    2,426,000 um2 at most
Layers                      signals Metal1 to Metal5; grid Metal5 and TopMetal1
Static IR drop              3% of the supply on each rail
Cycles per macroblock       3,150 at most at 12 engines
Predictor latency           4 cycles at most
==========================  ====================================================

3 Clocks and resets
===================

``core_clk`` clocks the loader, the banks, the search, the engines, the cost loops,
the predictor, the decision and, from release 2.1, the memory test. ``fabric_clk``
clocks only the AHB slave, its register file and the fabric half of the crossings.
The two clocks are asynchronous, and the only signals between them are the
four-phase handshakes of the MDU interface, section 5: the configuration set and its
status, and from release 2.1 the memory test's request and result. Their request and
acknowledge levels pass through two-stage synchronizers, and the data they qualify
comes from holding registers that do not change while a request is up.

Each reset is asserted asynchronously and released by a two-stage synchronizer
clocked by its own domain. ``test_mode`` bypasses both synchronizers, so the tester
controls the resets directly during scan.

The engines' clock is gated while no pass runs, and the configuration sets and the
AHB register file are clocked through gates that open only on a write. Since
release 1.1, every register group that holds its value has a gate of its own next
to it (section 10): 97 gates in all in release 1.1, and 99 in release 2.0, which
adds one for the decision's second output register and one for the predictor's
``above_entry`` register (section 12.2). Release 2.1 adds ten, 109 in all: one for
MBIST_CTRL, three in the memory test's crossing and one for the data registers of
each of the six collars (section 13). All gates are the kit's scan clock gate.
Up to release 2.0 each was held open by ``test_mode`` or ``scan_en``, and from
release 2.1 by ``scan_en`` alone (section 13.6).

``core_clk`` enters on the west edge. From release 2.2 two strong buffers carry
it about 1,500 um to the centre of its registers on wide Metal4 and Metal5 wires,
and the engine gate there sends the engines' clock into each wing on a spine of
its own (section 14). Every other gate's tree is built by the flow from its
registers' positions, and the tree from the trunk's end balances each gate and
each wing by the delay behind it. Each bank's clock pin is
driven by a buffer of its own at the pin, fed from the tree net above its wrapper's
free-clock registers, at the level that gives the bank its clock 0.55 to 0.75 ns
before its read registers as estimated after the tree, so that the read data has
time to reach them at 162 MHz (section 12.3). In release 1.x the pin hung on a copy
of a leaf buffer that clocked the wrapper's free registers, and the read register
behind the wrapper's read gate was clocked later, which the bank's access time
covered at 135 MHz. A register on a port path must stand within 300 ps of its
clock's mean arrival (500 ps for a bank), and every register clock pin must see an
edge of at most 150 ps at the typical corner.

4 Memories
==========

The table lists the six macros and their use.

==========================  ======  ==========================  =======================
Instance                    Size    Macro                       Use
==========================  ======  ==========================  =======================
``u_bank_top0``, ``top1``   256x64  RM_IHPSG13_1P_256x64        top-field windows
``u_bank_bot0``, ``bot1``   256x64  RM_IHPSG13_1P_256x64        bottom-field windows
``u_cur_buffer/u_bank``     64x64   RM_IHPSG13_1P_64x64         two current macroblocks
``u_neighbor_bank``         64x64   RM_IHPSG13_1P_64x64         row-above vectors
==========================  ======  ==========================  =======================

One window of one field is 32 lines of 64 pixels, 2,048 bytes, which fills one
256x64 bank. The two banks of a polarity alternate by macroblock: one is searched
while the loader fills the other. The current buffer holds two macroblocks of 32
words. The neighbour bank holds one entry for each of up to 64 macroblock columns.

The macros' clock-to-output is about 5.2 ns at the slow corner, so each wrapper
registers its read data in the next cycle and nothing else follows the macro pin.
The four banks' outputs are registered, then multiplexed by polarity and line, and
registered again at the broadcast root.

At 162 MHz the clock-to-output leaves about 0.4 ns of the cycle, so each bank
takes its clock ahead of its read registers (section 12.3). From release 2.1 a
collar in each wrapper drives the macro's BIST port for the memory test (section
13.1); up to release 2.0 that port was tied off.

5 Pipeline and cycle budget
===========================

5.1 Engine count
----------------

The architecture allows 12, 16 or 24 engines and asks for the count nearest the
planned 31,000 cells. Trial synthesis at 16 engines gave 1,802 cells for one engine
and 35,600 for the search datapath alone, so the block came to about 43,000 cells at
16 engines and about 36,000 at 12. The block therefore has 12 engines. The cycle
bound at 12 engines is 3,150 cycles per macroblock.

5.2 Passes
----------

A pass reads 17 reference rows of four words, one word a cycle, so it takes 68
cycles. Its 12 engines need 27 pixels of each row. The four horizontal groups start
at window pixels 0, 12, 24 and 36, so groups 1 and 3 start four bytes into their
first word. For those passes the reference store joins the high half of one bank word
with the low half of the next before the broadcast root, so the engines keep fixed
capture taps and the shift costs 64 multiplexers once. Engine e needs pixels e
to e + 15 of its group, which are complete after the second, third or fourth word of
the row depending on e and on that shift, and the current word reaches each engine
delayed to match. A single-port bank gives the one word a cycle that a pass needs.

==================  =========  =============  =======  ======  =========
Picture             Positions  Passes         Cycles   Bound   Margin
==================  =========  =============  =======  ======  =========
Interlaced frame    1,056      4 x 11 = 44    2,992    3,150   158
Field, two fields   960        2 x 4 x 5      2,720    3,150   430
==================  =========  =============  =======  ======  =========

The sustained-workload run of the testbench measures the same figures, six frame
and six field macroblocks back to back, as the table shows. Cycles per macroblock
are counted between successive descriptors, so the first frame macroblock after
reset has no count.

===================  ===========  ==================  ======  ==========  ===================  =====
Macroblocks          Counted      Cycles, worst       Bound   Video rate  Predictor, worst     Bound
===================  ===========  ==================  ======  ==========  ===================  =====
Frame (6)            5            2,992 (mean 2,992)  3,150   3,336       4 cycles             4
Field (6)            6            2,720 (mean 2,720)  3,150   3,336       4 cycles             4
===================  ===========  ==================  ======  ==========  ===================  =====

The video rate leaves about 3,336 cycles for one macroblock. A 480i frame has 1,350
macroblocks at 29.97 frames a second, 40,460 a second against 135 million cycles, and
a 576i frame has 1,620 at 25, which gives 3,333.

Results leave the engines through a chain of result registers, one candidate a
cycle, 24 of the 68 cycles of the next pass. The last candidate of a macroblock
thus reaches the compare loops about 44 cycles before the first candidate of the
next one, and the four-cycle predictor path and the vector-cost pipeline fit in
that gap.

6 Timing structure and budgets
==============================

The cost loop holds one 16-bit add, the saturation, a 16-bit compare and the replace
mux, between a registered SAD, a registered vector-cost term and the best register.
At the slow corner that is about 2.5 ns of the 7.19 ns that remain after the setup
uncertainty. The predictor has one register per stage: the decision and the scaling
of the winner, the median with dominance and pullback, the hybrid test, and the
predictor register. Neither path has an exception.

The port budgets follow the specification. With 3.3 ns outside on the pixel inputs,
7.407 - 0.22 - 3.3 = 3.89 ns remain for the input buffer, the wire to the pixel
register in the north channel and its setup. The descriptor leaves from registers at
the south edge and keeps 4.19 ns for clock-to-output and the wire to its pin; since
release 2.0 it leaves from two output registers through a 2:1 mux (section 12.2). The
AHB ports keep 10 - 0.3 - 5.5 = 4.2 ns, and reads use a wait state so that
``ahb_hrdata`` comes from a register. The scan ports take 10 ns of the 40 ns shift
period.

7 Floorplan
===========

The outline follows from the frozen netlist. Synthesis gives 37,103 cells, whose
standard cells cover 741,110 um2 once every flip-flop is counted at the size of its
scan twin, and the six macros cover 4 x 93,180 + 2 x 50,489 = 473,700 um2. At the
52% starting utilization the core needs (741,110 + 473,700) / 0.52 = 2,336,173 um2.
The die, not the core, must be 4:1, because the abstract gives the die as the
block's size. The core keeps a margin of 10.08 um (21 sites) on the east and west
and 11.34 um (three rows) on the north and south, so a core of 200 rows of 3.78 um
is 756.00 um tall, the die 778.68 um tall and, at 4:1, 3,114.72 um wide. That
leaves a core of 6,447 sites, 3,094.56 um, and a utilization of 51.9%.

==========================  ====================  ==================
Item                        Core                  Die
==========================  ====================  ==================
Size (um)                   3,094.56 x 756.00     3,114.72 x 778.68
Area (um2)                  2,339,487             2,425,370
Aspect                      4.09                  4.00
==========================  ====================  ==================

The macros stand in a two-by-three array in the north centre. No signal layer
crosses an SRAM from north to south, so the top row is unrotated with its pins
facing south and the bottom row is mirrored with its pins facing north, and both
face one middle channel of about 80 um. That channel holds every read register, the
loader, the polarity mux and the broadcast root. The west column holds the two
top-field banks, the east column the two bottom-field banks and the centre column the
current buffer (top) and the neighbour bank (bottom). The columns stand 60 um apart,
which carries the pixel nets from the 40 um north channel to the loader and the
broadcast words to the engines. The column gaps and the pocket between the current
buffer's top edge and the array's top, where the shorter macro leaves room, take
cells at a density of at most 20%, because their cells reach the middle channel
only through the gaps or across a macro. The array is 3 x 784.5 + 2 x 60 = 2,473 um wide and
118.8 + 80 + 118.8 = 318 um tall.

The engines fill the band south of the array in two wings of six, ordered outward
from the centre. The cost loops, the vector-cost unit, the predictor and the decision
sit in the south centre between the wings, where the descriptor pins leave the south
edge. An inclusive region 700 um wide holds their registers there, because the
placer left alone had put them in the south-west with every engine east of them.
With the region, each wing holds six engines ordered outward from the centre. The
placer may put either half of the engines in either wing: in the layouts of
release 1.x engines 0 to 5 formed the east wing and 6 to 11 the west wing, and in
release 2.0's layout engines 0 to 5 stand in the west wing. The AHB slave, the
crossings and the clock, reset and test pins are at the west edge.

The figure shows the placement by unit, built at commit b32810b, which added the
spare cells of section 7.2 to the flow of run 05.

.. figure:: images/mdu_placement.png
   :width: 900

   Standard cells of the legalized placement before the clock tree, coloured by
   unit, with the six banks labelled, drawn by ``scripts/placement_image.tcl``
   through ``make placement-image``. Gates that synthesis left unnamed take the
   unit of the named cells they connect to. Spare cells are red, and each
   cluster of them is ringed.

7.1 Pins
--------

Every pin stands where the pin order file (``constraints/mdu.pins``) puts it, so
the order does not change with the netlist. Each bus runs in bit order from west
to east or from south to north at a fixed pitch, and the file is handed over with
the other views. The table gives the groups.

=================  ======  =======  ==========  ================================
Group              Edge    Layer    Pitch (um)  Pins, in order
=================  ======  =======  ==========  ================================
Pixel stream       north   Metal2   2.88        ``pix_valid``, ``pix_ready``,
                                                ``pix_last``, ``pix_kind[0:1]``,
                                                ``pix_data[0:63]``
Descriptor         south   Metal2   1.92        ``desc_valid``, ``desc_ready``,
                                                ``desc_data[0:127]``
Test               west    Metal3   2.52        ``scan_en``, ``test_mode``,
                                                ``scan_in[0:7]``, ``scan_out[0:7]``
Clocks and resets  west    Metal3   5.04        ``fabric_rst_n``, ``fabric_clk``,
                                                ``core_rst_n``, ``core_clk``
AHB-Lite           west    Metal3   2.52        control, ``ahb_haddr[0:7]``,
                                                ``ahb_hwdata[0:31]``, responses,
                                                ``ahb_hrdata[0:31]``
=================  ======  =======  ==========  ================================

The pixel pins are centred above the loader, from x = 1,459.20 to 1,655.04 um,
and the descriptor pins at the centre of the south edge, from x = 1,433.28 to
1,680.96 um. On the west edge the test pins start at y = 300.09 um, the clocks and
resets at 360.15 um and the AHB-Lite pins at 390.39 um, so ``core_clk`` enters at
375.27 um, close to the middle of the height where its trunk starts.

7.2 Spare cells
---------------

Spare cells let a later fix change the metal layers alone. They come to about 1%
of the logic cells. The placed design of release 1.1 has 34,593 logic cells,
buffers, delay and tie cells apart, so 1% is 346 cells, and clusters of 15 give 23
to 24 of them; the plan keeps the 27 clusters that were sized on the netlist before
the clock gates (37,854 logic cells), 1.17% now. A cluster holds three inverters,
two buffers, two NAND2, two NOR2, one each of a21oi, a22oi and o21ai, two 2:1
multiplexers and one scan flip-flop. Apart from the exclusive-OR gates of the
adders, these are the gates that synthesis uses most. The inputs are tied low,
eight pins to a tie cell, so a cluster has five tie cells and takes 234 um2.

The clusters follow the logic, so that a fix finds a spare near the gates it
changes. Each logic cell is counted at its nearest cluster, and the count of each
area is divided by its clusters. The table gives the outcome of the run 07
placement, where the mean is 1,281 cells a cluster.

================================  ========  ============  =======
Area                              Clusters  Logic cells   Of mean
                                            a cluster
================================  ========  ============  =======
West wing, engines 6 to 11        8         1,421         1.11
East wing, engines 0 to 5         8         1,416         1.11
South centre, cost to decision    7         1,084         0.85
Loader channel                    3         1,128         0.88
AHB slave, west edge              1         927           0.72
================================  ========  ============  =======

The AHB slave and its crossings have 720 cells, less than half a cluster's share,
but they hold the only logic of ``fabric_clk``, and their cluster also serves the
west end of the west wing. The loader channel is the middle channel between the
two rows of banks. It is narrow, and cells near its ends are nearer a wing
cluster, so three clusters serve it. They stand among the read registers, the
polarity mux and the broadcast root, and none in the 40 um north channel. That
gives 27 clusters and 405 spare cells, 1.07% of the logic cells before the gates and
1.17% of release 1.1's. Each cluster
stands at the register nearest the middle of an equal share of its area's
registers, taken from west to east, so the clusters spread along each area as its
registers do.

Release 2.0 keeps these counts: eight clusters in each wing, seven in the south
centre, three in the loader channel and one at the AHB slave, 405 spare cells. At
162 MHz the placer pulls some engine registers into the south centre and onto the
west edge, so each area takes only the registers that stand within its own zone
(the south centre 700 um wide, the wings east and west of it). Each wing's clusters
take the half of the engines that stands in that wing, which the placement stage
reports, so in release 2.0 the west wing's clusters serve engines 0 to 5 and the
east wing's engines 6 to 11, the other way round from the table. The AHB cluster
stands among all the cells of the 150 um strip along the west edge, the AHB
slave's and the west wing's alike.

The clusters are made after the chains are stitched, so no chain takes a spare
flip-flop. The gates and their tie cells are marked dont_touch and kept through
every repair. The flip-flop is left free, because the tree builder stops on a
flip-flop that it may not touch, and its clock pin is tied, so the tree does not
take it as a sink. The floorplan check holds the clusters of each area, their
cells and ties, their places and their share of the logic.

8 Power grid
============

The grid uses Metal5 and TopMetal1 only. TopMetal1 straps are the block's supply
pins, through which the chip feeds the block from TopMetal2. Metal5 straps cross the
macros' Metal4 supply pins (VDD!, VDDARRAY! and VSS!). The static drop must stay
within 3% of 1.2 V, 36 mV, on each rail at the workload's power.

9 Test
======

Every flip-flop is a scan flip-flop, but for the six of release 2.1 named below.
Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, each within one clock
domain, and none ends on a synchronizer's first stage. Chains 0 to 6 hold the
``core_clk`` flip-flops, balanced to within 10%, and chain 7 holds every
``fabric_clk`` flip-flop. Chains are stitched by location after the first global
placement, and a scan-shift simulation flushes every chain. No chain changes clock,
so none needs a lockup latch. Shift-mode hold across the gated and free branches of
the tree is met at sign-off. From release 2.1 the memory test's controller and
collars are in the ``core_clk`` chains, but for the six registers that drive
``A_BIST_EN``. They stay outside the chains and load 0 while ``test_mode`` is high,
so shift cannot toggle that pin, and scan shift holds every bank's enables low
(section 13).

10 Power and clock gating
=========================

Release 1.0 drew 101.4 mW on the locked workload at the typical corner (sign-off
power check of run 05). ``make power-breakdown`` splits the check's instance table
by kind, by unit and by register group, beside the share of cycles in which each
group loads on the bench's workload run (``make power-profile``, which counts each
group's enable). The 1.0 table by kind:

==========================  ======  =======  ======
Kind                        Cells   mW       Share
==========================  ======  =======  ======
Flip-flops                  7,242   52.19    51.5%
Clock buffers               1,726   31.18    30.7%
Logic gates                 30,839  10.34    10.2%
Banks                       6       4.10     4.0%
Buffers and delay cells     5,803   3.61     3.6%
Clock gates                 9       0.02     0.0%
==========================  ======  =======  ======

A flip-flop that is clocked and holds its value draws about 5 uW, nearly as much
as one that changes (about 9 uW), and one behind a closed gate a fraction of a
microwatt. Release 1.0 had one gate over the engines and broadcast, which is open
in 98% of the cycles, and every other register that holds did so through a
recirculating multiplexer on a running clock. The plan gates each group that holds
with the design's scan-aware clock gate, placed next to its registers and opened
only by the group's own load condition, and drops the multiplexer. A gate's enable
is a register or a short decode of registers, so the gating check at the gate's
clock pin has most of the cycle. The best registers are the exception: their
replace conditions come late from the cost adders, so one gate opened by
``term_valid`` stands in front of them and the conditions stay as enables. The
engines' sum and chain gates take the core clock ahead of the engine gate, so that
their registers stand no deeper in the tree; assertions check that their enables
are low whenever the engine gate is closed.

The expected saving of a group is its flip-flops' power less about 0.3 uW each,
times the share of cycles in which it does not load. The table gives 1.0's power of
each group, the load share, the expected saving and the saving measured on the first
1.1 layout that met timing (sign-off power and timing run before closure).

================================  =====  ========  ======  ========  ========
Register group                    Flops  1.0 mW    Loads   Expected  Measured
================================  =====  ========  ======  ========  ========
Engine accumulators (48 gates)    720    4.02      23.1%   2.92      2.23
Engine result chains (12 gates)   720    4.28      18.8%   3.30      3.10
Array tag and candidate (2)       67     0.41      34.6%   0.26      0.22
Predictor (8 gates)               506    2.58      0.3%    2.42      2.45
Predictor bank read register (1)  41     0.22      0.03%   0.21      0.20
Decision started entries (2)      30     0.16      0.03%   0.15      0.15
Decision descriptor queue (2)     220    1.28      0.0%    1.21      1.27
Decision output register (1)      110    0.57      0.03%   0.53      0.57
Vector-cost pipeline (3)          324    1.95      34.6%   1.21      1.05
Best registers (1)                88     0.46      34.6%   0.28      0.30
Current row registers (3)         192    1.10      25.0%   0.78      0.54
Current bank read register (1)    64     0.53      46.2%   0.28      0.10
Reference bank registers (4)      256    1.44      23.8%   1.04      0.82
**All 88 gates**                  3,338  19.00             14.60     13.00
================================  =====  ========  ======  ========  ========

The table gives release 1.1's groups. Release 2.0 changes two of them. The decision
has two output registers of 111 flip-flops, each behind a gate of its own, and each
queue entry also holds 111, since ``cost_ceiling`` is stored with the other bits
(section 12.2). The predictor gains the 41-bit ``above_entry`` register behind a
gate of its own.

The row registers, adder tree and broadcast of the engines (3,168 flip-flops,
28 mW) change in most cycles and stay on the engine gate alone. The loader's pixel
registers are port registers and stay ungated.

The first 1.1 layout also showed where the clock buffers' power went: the tree
builder drives every sink cluster from a size-16 buffer, and 1,501 of them drew
14 mW of internal power alone. Each leaf buffer that drives only clock pins is now
sized to its load (size 4, or size 8 for a cluster wider than 120 um), which cut
the clock buffers from 28.9 to 14.3 mW with the balance intact. The goal of 1.1 is
86 mW at most on the locked workload at the typical corner, a goal of the project's
sign-off configuration; runs/07 gives the figure of the release. Release 2.0 keeps
that goal at 135 MHz and holds the 162 MHz grade to 103 mW (section 12.1).

11 Release 1.2: a metal-only change
===================================

This section describes release 1.2 as built. Release 2.0 forms the same bit when the
descriptor is assembled and stores it (section 12.2).

Release 1.2 adds the descriptor's ``cost_ceiling`` bit (MDU functional
specification, section 6) on release 1.1's base layers. The bit is the AND of the
16 cost bits of slot 0, taken from the output register, so it needs no register,
no clock and no scan cell, and it leaves the queue, the best registers and every
cycle count as they are. Slots 1 and 2 get no flag, because their costs stay
within 40,831 (the functional specification, section 5.2).

A 16-input AND of true inputs takes 15 two-input gates in four levels. A cluster
offers nine: two NAND2, the AOI and OAI gates, each a NAND with one input left on
its tie net, two NOR2 and two multiplexers, each an AND with ``A0`` left tied. The
first level is eight NAND functions of bit pairs, the second four NOR gates, which
give the AND of four bits, and the last two levels three multiplexers; a spare
buffer drives the port buffer of ``desc_data[46]`` in place of its constant. The
function therefore takes two clusters, chosen from the layout as the two south
clusters nearest the registers and the pin together. The one nearer the registers
takes the first two levels of ten bits.

The flag keeps the descriptor's output budget of 3.0 ns, counted from the mean
register clock arrival. Its path holds the register's clock-to-output, four levels
of spare gates, the spare buffer, the port buffer and up to about 600 um of wire,
and run 09 measured 2.2 ns of setup slack on it at the slow corner.

The masks above Via2 must stay as they are. The router's incremental route moves
neighbouring wires and clock trunks to make way, so the changed nets are routed in
a scratch session read from the patched DEF, with every other net near the change
held as special wiring that the router cannot move, on Metal2 and Metal3 only, and
their wiring is spliced back into the patched DEF. A register net that gains a load
keeps its own wiring and gets a branch. Antennas can only be cured by layer hops,
since no diode can be added. The sign-off configuration of the change
(``signoff/mdu_eco.toml``) holds the base layers, pins, pin order, outline and the
masks from Via3 up to 1.1's, and its goals allow no cell added, moved or resized.

12 Release 2.0: the 162 MHz grade
=================================

Release 2.0 closes the same block at 162 MHz (6.173 ns), six times the 27 MHz video
clock, on new base layers, so every mask is new. The die of 3,114.72 x 778.68 um,
the pin order, the layers, the supply pins, the eight scan chains and the three
modes are those of release 1.x, and the function is release 1.2's cycle for cycle,
``cost_ceiling`` (bit 46) included. Chains 0 to 6 still hold the ``core_clk``
flip-flops within 10% of each other and chain 7 the ``fabric_clk`` ones.

One layout serves both grades. It is signed off at 135 MHz by
``signoff/mdu.toml``, with the power goal of 86 mW, and at 162 MHz by
``signoff/mdu_162.toml``, whose locked limits equal the 135 MHz limits but for the
functional period of ``core_clk`` and whose power goal is 103 mW. The functional
constraints of the grades, ``constraints/mdu.func.sdc`` (7.407 ns) and
``constraints/mdu_162.func.sdc`` (6.173 ns), both source
``constraints/mdu.func_body.sdc`` and differ in the period alone. The port budgets
stay in nanoseconds, because they stand for the neighbours' clock-to-output and
wire, which do not shrink with this block's period. The shift and capture modes are
the same in both grades. The layout flow closes to the 162 MHz constraints, so the
135 MHz sign-off has 1.234 ns more on every ``core_clk`` path.

12.1 Budgets
------------

A period of 6.173 ns leaves 5.953 ns after the setup uncertainty of 0.22 ns. The
pixel inputs keep 5.953 - 3.3 = 2.65 ns for the input buffer, the wire to the
pixel registers in the north channel and their setup, or about 2.4 ns once the OCV
of the mean port-register arrival, from which the budget counts, is taken off.
``desc_ready`` keeps 5.953 - 3.0 = 2.95 ns, about 2.7 ns after that OCV, and the
descriptor outputs keep 2.95 ns for clock-to-output, the output mux and the wire to
the south edge.

The SRAMs' clock-to-output is 5.15 to 5.3 ns at the slow corner, about 5.55 ns with
5% OCV, which leaves about 0.4 ns of the cycle for the wire to the read register,
its setup and the clock skew. Each bank therefore takes its clock ahead of its read
registers, and that advance pays for them (section 12.3). The address, data and
mask inputs can give the advance, since their setup at slow is -0.5 to -0.9 ns and
their hold (0.93 to 1.05 ns at slow for data and mask) only gains from an earlier
bank clock. The enables cannot give as much: ``A_WEN`` and ``A_MEN`` need +0.31 to
+0.85 ns of setup and ``A_REN`` -0.08 to +0.46 ns, so the enable paths are a class
of their own in the study of run 11 and in the clock plan.

The tree's insertion delay is about 2.3 ns at slow. With 5% OCV, a path whose
launch and capture clocks part at the trunk loses up to 0.23 ns on the parts of the
tree that they do not share, so the tree keeps the ends of each path class on a
common branch where it can.

A predictor stage carries the 0.22 ns uncertainty, about 0.44 ns of scan flip-flop
clock-to-output, about 0.3 ns of setup and about 0.27 ns of OCV, 1.23 ns in all,
which leaves about 4.9 ns for logic and wire. No stage may therefore hold more
than about 3.3 ns of logic before placement, and each stage's path from the clock
pin to the setup of the next register, wire included, must stay within
6.173 - 0.22 - 0.27 = 5.7 ns at slow. The cost loop holds about 2.5 ns of logic.
The rest of its path is wire, the replace enable's fan-out and flip-flop overhead,
which placement and repair take out, so the add, the saturation, the compare and
the replace stay in one cycle. Neither path has an exception.

The cycle counts do not change with the clock: 2,992 a frame macroblock and 2,720
a field macroblock, within the locked bound of 3,150, with a predictor latency of
4. At 162 MHz the video rate leaves 4,004 cycles for a 480i macroblock and 4,000
for a 576i one, six fifths of the figures of section 5.

Dynamic power scales with the clock. Release 1.1's 74.2 mW on the workload at
135 MHz gives about 89 mW at 162 MHz, and the grade's goal is
86 x 162 / 135 = 103 mW at the typical corner, with the workload run at 6.173 ns.
The 135 MHz sign-off of the same layout keeps the goal of 86 mW. Upsizing for the
shorter period raises the utilization inside the same die, and the ceiling of
62,000 cells and the die goal of 2,426,000 um2 hold.

The table sets the grade's budgets beside those of 135 MHz, in ns unless a unit is
given.

=============================  =======  =======  ==========================================
Budget                         135 MHz  162 MHz  Holds
=============================  =======  =======  ==========================================
Period less uncertainty        7.19     5.95     every ``core_clk`` path
Pixel inputs                   3.89     2.65     input buffer, wire, setup
``desc_ready``                 4.19     2.95     input buffer, wire, setup
Descriptor outputs             4.19     2.95     clock-to-output, output mux, wire
SRAM read after 5.55 ns        1.64     0.40     wire, setup and skew, before the advance
Predictor stage, logic         4.5      3.3      logic before placement
Predictor stage, in all        6.9      5.7      clock-to-output to setup, OCV, wire
Cost loop, logic               2.5      2.5      add, saturation, compare, replace
Video rate, cycles             3,336    4,004    against 2,992 and 2,720
Workload power, typical (mW)   86       103      goal of each grade's sign-off
=============================  =======  =======  ==========================================

12.2 RTL changes
----------------

Release 1.2's change is merged into the sources, with its model and bench patches,
and the testbench as signed off in release 1.2 is locked. Every other RTL change of
the grade answers a path class of run 11, which timed release 1.2's routed layout
at 6.173 ns with run 09's parasitics. The table lists the changes, the class and
worst slack that asked for each, and the flip-flops they add.

=========================  ===========================  ==========  ==========
Change                     Reason                       Slack (ns)  Flip-flops
=========================  ===========================  ==========  ==========
Stored ``cost_ceiling``    design review F2             \-          +3
Two output registers       class ``desc_ready``         -0.473      +116
Predictor stages           class ``predictor``          -0.465      +50
Cost loop                  class ``cost_loop``          -0.077      none
=========================  ===========================  ==========  ==========

The engines (-0.270 ns) and the vector-cost unit (-0.317 ns) also failed in run 11
and were left to placement and sizing, as that run's verdict states.

12.2.1 Stored cost flag
^^^^^^^^^^^^^^^^^^^^^^^

Release 1.2 decoded bit 46 from slot 0's 16 cost bits after the output register
(section 11). Behind the output mux of section 12.2.2, whose select drives about 112
loads, that AND would add about 0.8 ns and leave the flag about +0.1 ns at 162 MHz,
below zero for a port register at the late end of its 300 ps window. The merged RTL
forms the flag when the descriptor is assembled and stores it in the queue and the
output registers with the other bits, so it leaves through the same mux as every
other bit. The queue's two entries and the output register each gain one
flip-flop.

12.2.2 Two output registers
^^^^^^^^^^^^^^^^^^^^^^^^^^^

In run 11, ``desc_ready`` ran through the output-free term into the clock-gate
enables and the data mux of the 128-bit output register, 119 endpoints in all, and
failed by 0.473 ns at ``u_decision.output_descriptor[40]``. Its fan-out tree took
1.21 ns of the 2.7 ns that remain from the port register's arrival, and the 3.0 ns
input budget is the specification's.

The decision unit now has two output registers behind a 2:1 mux. A descriptor
loads into the register that is not presented whenever that register is free, and
no ``desc_ready`` term enters its enable. ``desc_ready`` moves only seven
flip-flops: the select, kept in four equal copies (one for each 32 bits of
``desc_data``), ``desc_valid``, ``next_valid`` and ``desc_done``. Synthesis gives
0.69 ns of logic behind the port, against 1.61 ns before, for 116 more flip-flops.
``desc_valid``, ``desc_data`` and ``desc_done`` are the merged unit's in every cycle:
``tests/decision`` proves the two units equal at their pins, unbounded
(``make decision-equiv``), and fails on the bad input ``decision_select_late``
(``make decision-equiv-case``). On the final layout the class has 7 endpoints and
+0.563 ns at slow on sign-off's parasitics (run 12).

12.2.3 Predictor stages
^^^^^^^^^^^^^^^^^^^^^^^

In run 11, 63 predictor endpoints failed. The worst, -0.465 ns, formed the row-above
neighbour from the bank's read register and ``refdist`` straight into
``neighbour_b``, and the four-cycle chain's ``stage2_channel`` held about 5.1 ns of
logic in 34 cells.

The bank's read register now loads a 41-bit ``above_entry`` register with no logic
between them. That stage carries the wire from the middle channel, across the
bottom macro row, to the south centre. Neighbours A and B are formed from it a step
later (steps 3 and 4), while the macroblock is still searched and outside the
four-cycle chain. The same-field scaling takes tables built at elaboration in place
of the ``refdist`` multiplier. In the width-2 case the winner goes into neighbour C,
which stage 1 forms anyway, instead of loading B at the start. Stage 2 runs the
median and pullback compares side by side and stores on which side of the result A
and C lie, so the hybrid distances of stage 3 are differences of fixed direction.

Synthesized at slow without wire, no stage holds more than 3.26 ns of logic,
against 3.79 ns before, for 50 more flip-flops. The latency stays 4 cycles.
``tests/predictor`` checks the predictor against release 1.2's, with the dominance
rule of the functional specification, section 4.3, over 40 steps, which cover the
first two macroblocks (``make predictor-equiv``). A macroblock that follows one in
the row above and a width of 2, where release 1.2 takes other neighbours, are left
out. The check fails on the bad input
``predictor_latency_early`` (``make predictor-equiv-case``). On the final layout the
class has +0.138 ns at slow on sign-off's parasitics (run 12), worst from
``above_entry`` into ``neighbour_b``, a path outside the four-cycle chain.

12.2.4 Cost loop
^^^^^^^^^^^^^^^^

The cost loop has no RTL change. Its add, saturation, compare and replace stay in
one cycle with no exception. Run 11 measured -0.077 ns on release 1.2's layout,
from ``u_mv_cost.term_sad_even`` through a ripple add of size-1 cells (2.94 ns), the
compare (1.26 ns), the replace enable's tree (0.63 ns) and the replace mux. With the
flow closing to 6.173 ns, timing-driven placement and repair close it: run 12 gives
+0.534 ns at slow on sign-off's parasitics, and +1.768 ns at 135 MHz. The carry-save fold of the
SAD into the multiplier tree, kept as a fallback, was not needed.

12.3 Clock plan
---------------

The tree is built as in section 3, from the trunk at the west pin, with the gated
trees balanced and every leaf buffer sized to its load. The insertion delay stays
about 2.3 ns at slow, and the port registers of each clock stand within 300 ps of
its mean arrival, so useful skew never touches them. On the final layout the
clock check gives a mean port-register arrival of 2.580 ns at slow for
``core_clk``, with the farthest of its 307 port registers 0.102 ns from it, and
0.060 ns for the 79 of ``fabric_clk``; sign-off's port skew is 0.120 ns and its
insertion delay 2.425 ns at slow (run 12).

Each bank's clock pin is driven by a buffer at the pin, fed from the tree net above
its wrapper's free-clock registers. The clock stage picks the level whose arrival
gives the bank its clock 0.55 to 0.75 ns before its read registers, as estimated
after the tree, moves a bank that misses one level up or down and prints each
advance; on the final layout it estimated 0.58 to 0.64 ns. Routing takes part of
that back. On sign-off's slow parasitics (run 12) the advance is 0.339 to 0.387
ns, with the banks' clock pins at 1.881 to 2.105 ns and their read registers at
2.220 to 2.458 ns. The enables keep +1.204 ns or more and the SRAM reads +0.588 ns.
The table gives each bank, slacks and arrivals in ns.

=================================  =====  ==============  =======  =====  =====  =====  =====
Bank                               Clock  Read registers  Advance  Read   A_WEN  A_MEN  A_REN
=================================  =====  ==============  =======  =====  =====  =====  =====
``u_cur_buffer.u_bank``            1.933  2.289           0.356    0.602  2.319  1.849  1.642
``u_predictor.u_neighbor_bank``    2.105  2.458           0.353    0.605  2.089  1.462  1.642
``u_ref_store.u_bank_bot0``        1.949  2.296           0.347    0.606  1.587  1.330  1.304
``u_ref_store.u_bank_bot1``        1.947  2.298           0.351    0.603  1.807  1.780  1.739
``u_ref_store.u_bank_top0``        1.881  2.220           0.339    0.588  1.903  1.204  1.468
``u_ref_store.u_bank_top1``        1.881  2.268           0.387    0.630  1.925  1.283  1.263
=================================  =====  ==============  =======  =====  =====  =====  =====

Every bank stands 0.34 to 0.39 ns ahead of its read registers, within 0.3 to
0.5 ns. The reference bank ``u_bank_top0`` has the least advance, the least read
slack and the least enable slack (``A_MEN``), and every enable keeps more than the
advance it gave.

12.4 Placement
--------------

The layout keeps section 7's floorplan, pins, power grid and spare clusters. Before
the tree, the placed design meets 6.173 ns at slow by +0.092 ns, counted with the
scan flip-flops, the clock gates, OCV and the uncertainty. The placer put engines 0
to 5 in the west wing of this layout, and the spare clusters follow the engine
halves as section 7.2 states.

13 Release 2.1: production test
===============================

Release 2.1 gives the chip's test team a test of the six SRAM arrays and a scan
that sees the clock gates' functional enables. It is a new set of base layers and
masks in the same die, pin order (no new pin), layers, supply pins and grid, and it
is signed off at both grades by ``signoff/mdu.toml`` and ``signoff/mdu_162.toml``
with the locked limits as they are. While no memory test is started, the function
is release 2.0's cycle for cycle. The test's function is given in the MDU functional
specification, section 8, and its registers, crossing and pins in the MDU
interface, sections 3.1, 5.1 and 6.

13.1 Memory test structure
--------------------------

A controller runs on ``core_clk`` at the grade's clock. It steps the elements, the
addresses and the operations of March C- for both backgrounds, holds the selected
banks and the injection, and gathers the results. Each bank wrapper holds a collar
at the macro's pin edge. The collar registers the controller's address and
operation, drives ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_MEN``, ``A_BIST_WEN``
and ``A_BIST_REN`` from those registers, and compares the bank's read register with
the expected word once the read has loaded it. The read register stays at the pins
and loads only when its clock gate is enabled, so the collar's registered BIST read
joins the enable of that gate (design review, G2). The functional address, data and
enable pins gain no gate, so the functional paths of release 2.0 keep their timing.
The controller is ``u_mbist`` (``mdu_mbist``), its crossing ``u_mbist_cdc``
(``mdu_mbist_cdc``), and each collar ``u_collar`` (``mdu_mbist_collar``) inside its
bank wrapper, for example ``u_ref_store.u_bank_top0.u_collar``.

The controller broadcasts one registered word a cycle to every collar: an access bit
per bank, the operation, the background, the "0" or "1" value, the address and the
injection. A collar registers it once more, drives the macro's pins from those
registers, and forms the 64-bit data word from two registers (the even and the odd
bits), which follow the address's bit 0 in the checkerboard background. The macro
takes the access two edges after the broadcast, the collar's registered read flag
loads the read register at the next edge, and the compare flags a fail to the
controller at the edge after that, four edges after the broadcast. The controller
keeps the fail bits and the first fail, with the address delayed to match.

``A_BIST_CLK`` is on the ``A_CLK`` net (the two pins are 1.53 um apart on the macro's
edge), so the kit's ``A_DOUT`` arc, which is timed from ``A_CLK`` alone, also times
the reads of the test. ``A_BIST_EN`` has no timing arc in the kit's Liberty, and the
datasheet allows no access in the cycle before and after it changes. The controller
therefore changes it only while both enables of every bank are low, and a core reset
or ``test_mode`` clears the enables before it (MDU interface, section 6.2).

13.2 Test length
----------------

March C- makes ten operations at each address (w0; r0, w1; r1, w0; r0, w1; r1, w0;
r0), one access a cycle. Over 256 addresses and two backgrounds that is
10 x 256 x 2 = 5,120 access cycles, whichever banks are selected, since the 64-word
banks are accessed in the cycles of the first 64 addresses of each element and add
none. The controller adds a fixed overhead of K cycles, listed in the table, which
gives the test length N at the pins (MDU functional specification, section 8.7).

===========================================  ======  =================================
Part                                         Cycles  Edges, from the decision d1
===========================================  ======  =================================
Decision                                     1       d1
Accesses broadcast by the controller         5,120   d1 + 1 to d1 + 5,120
Collar register to the macro's pins          2       last access at the macro at
                                                     d1 + 5,122
Read register, compare and fail flag         3       last result at d1 + 5,125
``pix_ready`` loaded high                    1       d1 + 5,126
**N**                                        5,127
===========================================  ======  =================================

``A_BIST_EN`` rises at d1 + 1 from the collar's register and falls at d1 + 5,123, so
no access meets the edge before or after either change; the first access reaches
the macro at d1 + 3. K is 7 and N 5,127, the same for any banks and injection. A
refused request keeps ``pix_ready`` low at d1 alone.

At 7.407 ns (135 MHz) the test takes 5,127 x 7.407 ns = 37.98 us and at 6.173 ns
(162 MHz) 31.65 us, of which the 5,120 accesses take 37.92 and 31.61 us. The two
crossings add a few cycles of each clock before d0 and after the result (the MDU
interface, section 5.1).

13.3 Power of the test
----------------------

The test's power is mostly the macros' access energy. The kit's Liberty gives it as
the internal energy of a rising edge at ``A_BIST_CLK``, by the state of the BIST
enables, in its typical view (1.20 V, 25 C). An edge with every enable low costs
nothing, and ``A_CLK``, on the same net, costs nothing while the functional enables
are low, so the clock is not counted twice. The table gives the energies of one
access.

==============================  ===========  ==========  ==========  ==========
Macro                           Write (pJ)   Read (pJ)   Mean (pJ)   Leakage
==============================  ===========  ==========  ==========  ==========
``RM_IHPSG13_1P_256x64``        63.44        49.63       56.54       198 nW
``RM_IHPSG13_1P_64x64``         50.50        39.05       44.77       50 nW
==============================  ===========  ==========  ==========  ==========

March C- makes as many reads as writes, so an access costs the mean of the two. The
four 256-word banks are accessed in every cycle, and the two 64-word banks in 64 of
the 256 addresses of every element, a quarter of the cycles:

.. code-block:: none

   4 x 56.54 pJ              = 226.14 pJ a cycle
   2 x 44.77 pJ x 64 / 256   =  22.39 pJ a cycle
   sum                       = 248.53 pJ a cycle
   at 162 MHz: 248.53 pJ x 162 MHz = 40.3 mW
   at 135 MHz: 248.53 pJ x 135 MHz = 33.6 mW

The data pins add about 7 mW more. Each collar's two data registers load in every
cycle of the test, whether its bank is selected or not, and follow the operation's
"0" or "1" word, reads included. In the two-operation elements of the solid
background all 64 ``A_BIST_DIN`` pins toggle in every cycle, and over the whole test
44.8 of the 64 pins toggle a cycle on average, at about 0.17 pJ a toggle (0.23 to
0.24 pJ rising, about 0.10 pJ falling):

.. code-block:: none

   6 x 44.8 toggles x 0.167 pJ   = 44.9 pJ a cycle
   at 162 MHz: 7.3 mW, at 135 MHz: 6.1 mW
   macros in all: 293.4 pJ a cycle, 47.5 mW at 162 MHz, 39.6 mW at 135 MHz

The address and enable pins and the leakage (under 1 uW for the six macros) add
little. The rest of the block waits behind its clock gates during the test, so the
clock tree, the controller and the collars make up most of what it adds. These
figures are estimates from the typical Liberty view. The measured figure is that of
the sign-off command's power check on a study configuration whose workload is the
bench's ``ahb`` run, with its window between the ``FIGURE mbist_start_ns`` and
``mbist_end_ns`` lines that the run prints around a test of every bank, and IR at
that power (run 15). Run 15 measured 58.5 mW at the typical corner, 38.1 mW of it
in the macros, and a drop of 0.051%: above this estimate, which leaves out the
read registers loading in every cycle and the controller's registers, and below
the workload's 103 mW and the 3% drop.

13.4 Timing of the memory test paths
------------------------------------

The memory test's paths are functional paths at both grades, with no exception. The
table gives each class and its budget at 162 MHz, at the slow corner. The bank
clocks' advance of 0.3 to 0.5 ns over the registers at the pins (section 12.3) also
applies to the collars' registers, which stand beside the read registers, so it
costs the collar's launch as much on setup and gives it as much on hold.

==========================  ==============================  ============================
Path                        Requirement at slow             Budget at 162 MHz
==========================  ==============================  ============================
Controller to collar        register to register, up to     5.68 ns after uncertainty
                            about 1.5 mm of wire            and OCV, for about 0.44 ns
                                                            clock-to-output, under 1 ns
                                                            of buffered wire, 0.3 ns
                                                            setup
Collar to ``A_BIST_MEN``,   setup +0.32 to +0.97 ns         5.95 ns less an advance of
``A_BIST_WEN``                                              up to 0.5 ns, for a local
                                                            launch
Collar to ``A_BIST_REN``    setup -0.08 to +0.65 ns         as above
Collar to ``A_BIST_ADDR``   setup -0.74 to -0.07 ns, hold   hold: the advance and
                            +0.17 to +0.85 ns               clock-to-output, about 0.7
                                                            ns
Collar to ``A_BIST_DIN``    setup -0.94 to -0.31 ns, hold   hold: about 0.7 ns and the
                            +0.41 to +1.05 ns               fan-out tree, short by up to
                                                            about 0.35 ns
Read registers to the       a 64-bit compare along the      5.95 ns, local
collar's fail flag          780 um row
Collar's fail flag to the   register to register, up to     as controller to collar
controller                  about 1.5 mm of wire
==========================  ==============================  ============================

The Liberty figures are those of the SRAMs' slow view (1.08 V, 125 C) at the
sharpest clock edge over the table's data slews, the same for both macros. The
enables' setup is the largest, and a launch from the collar's register with a
short local wire meets it with more than 3 ns to spare. The controller's hop carries
no logic of note. With the layout flow's wire values (about 2.1 Ohm and 0.17 fF a
micron), 1.5 mm of wire is 3.1 kOhm and 0.26 pF, which repeaters are estimated to
carry in under 1 ns at slow, so the hop has about 3 ns to spare.

``A_BIST_DIN`` needs about 1.04 ns of hold at slow with sharp edges, while a local
launch arrives about 0.7 ns after the bank's clock (an advance of at least 0.3 ns
and about 0.4 ns of clock-to-output). The 64 pins of each bank are fed from the
collar's two data registers through a fan-out tree along the row, whose delay
counts toward the hold. Where the tree leaves a pin short of the requirement, by up
to about 0.35 ns, the hold repair adds delay cells, and ``A_BIST_ADDR`` needs some
0.15 ns on its 44 pins, so the repair may add some hundreds of delay cells over the
384 data pins and the address pins. The fast view (1.32 V, -55 C) asks for at most
0.41 ns of data hold, and the repair is checked at both corners. ``A_BIST_BM`` is
tied high and ``A_BIST_EN`` has no arc.

13.5 Placement
--------------

Each collar stands at its macro's pin edge in the middle channel, its control
registers at the centre of the edge beside the macro's control pins (x about 385 um
into the macro). Its two data registers each drive 32 ``A_BIST_DIN`` pins along
the 780 um row of data pins, and its compare reads the 64 read registers that stand
along the same row. The controller stands in the middle channel at the centre
column, between the current buffer and the neighbour bank. The outer columns'
control pins are then 784.5 + 60 = 844.5 um from the centre column's, and with the
80 um of the channel the farthest collar lies about 0.9 mm from the controller,
within the 1.5 mm of section 13.4. The flow finds the controller as ``u_mbist`` and
the collars as ``u_collar`` inside each bank wrapper, and places them by region as
it places the read registers. The crossing ``u_mbist_cdc`` stands with the AHB
slave at the west edge. Its core half drives the synchronized request through a
few gates into ``u_mbist`` and into the loader's ``pix_ready`` register near the pixel
pins, and takes the results back, as ``core_clk`` paths of one cycle with up to about
1.8 mm of wire, which the budget of the controller's hop in section 13.4 also
covers.

13.6 Clock gate test enables
----------------------------

Every clock gate's test enable is ``scan_en`` alone, in place of ``test_mode`` or
``scan_en`` up to release 2.0. In shift the gates are open as before. In capture each
gate follows its functional enable, so a scan pattern sees a stuck-at fault in the
logic of that enable, and the capture mode now times the gates' enable paths at its
40 ns period. No gate stays on ``test_mode``. Scan's reach on these enables is
measured on the final netlist by simulation: each gate's functional enable stuck at
0 and at 1, random scan loads and one capture, beside release 2.0's netlist by the
same simulation, and a random sample of stuck-at faults over the netlist for an
estimate with its interval (run 15: 109 of 109 enables detected stuck at 0, 108 of
109 stuck at 1 with the one left exempt as redundant, against none of 99 in release
2.0; 81.49% of a 10,000-fault sample, 80.72 to 82.24% at 95%). The estimate is
random-pattern, since no ATPG tool is available.

14 Release 2.2: power recovery and the memory test under scan
=============================================================

14.1 Power budget
-----------------

Release 2.1 draws 77.87 mW at 135 MHz and 93.28 mW at 162 MHz on the locked
workload, 5.65 and 6.74 mW over release 2.0. Run 17 traced the rise cell by
cell: the memory test 1.80 mW at 135 MHz (0.94 mW of it free-running
registers), the repairs' cells before routing 1.59 mW, the clock tree outside
the memory test 1.16 mW, the output nets of the engine and broadcast registers
0.87 mW, and the routed repair 0.20 mW. The budget of release 2.2 takes each
measure against its row, at 135 MHz:

=================================  ===========  ==============================
Measure                            Estimate     Measured (run 18)
=================================  ===========  ==============================
Idle gating of the controller      0.8 mW       controller 0.55 to 0.01 mW,
and the collars                                 collar registers 0.15 to 0.01
Repair target from the scaled      0.1 mW       0.17 mW, on release 2.1's
residual                                        placement
Clock tree from the floorplan      1.0 mW       3.3 mW on release 2.1's RTL;
                                                0.9 to 3.1 mW on release 2.2's
                                                layouts, by the builder's
                                                trees under the engine branches
Falling-edge ``A_BIST_DIN`` stage  0            area only
=================================  ===========  ==============================

The estimates give about 76.0 mW at 135 MHz and 90.9 mW at 162 MHz, at the
locked bars of 76.0 and 91.0 mW. The project's goals of 75.9 and 90.9 mW are
release 2.0's figures plus the part of the rise that the trace shows will stay.
Release 2.2's layouts of run 18 gave 74.45 to 76.49 mW at 135 MHz, and the
spread comes from the clock tree under the engine branches, whose size-16
buffers vary with placement from 5 to 49 in one wing. The layout that the flow
builds (L21) draws 74.79 mW at 135 MHz and 89.57 mW at 162 MHz.

14.2 Routed repair targets
--------------------------

The routed repair is the last step of the layout. It extracts the routed wires
at its start and after every round, and from release 2.2 it reads each result
back into every corner with sign-off's capacitance factors (1.12 at slow, 0.88 at
fast), as the flow's own analysis does. Its rounds are then made and judged on
the wire load that sign-off times, and its targets need to cover only the
residual between the flow's scaled slack and sign-off's. The table gives that
residual (sign-off's slack minus the flow's) over the 2,000 worst endpoints at
6.173 ns, from the correlation of run 16 (``make correlate``), in ns; run 15's
scaled figures are the same to 0.001 ns.

===========================  =============  ============
Residual                     Setup, slow    Hold, fast
===========================  =============  ============
Mean                         +0.0434        -0.0009
Spread (standard deviation)  0.0310         0.0012
Lowest                       -0.0275        -0.0068
===========================  =============  ============

Each target is the lowest residual's size plus one spread, rounded up to the
next 0.01 ns:

.. code-block:: none

   setup   0.0275 + 0.0310 = 0.0585   target 0.06 ns
   hold    0.0068 + 0.0012 = 0.0080   target 0.01 ns

An endpoint that the repair leaves at its setup target fails at sign-off only
with a residual of -0.06 ns, 3.3 spreads below the mean, and at its hold target
only with a residual 7.6 spreads below the mean. The targets replace release
2.1's 0.488 ns of setup and 0.049 ns of hold, which covered the nominal
extraction's worst residual (-0.469 ns and -0.039 ns on run 15's layout), and the
second repair on the scaled parasitics below 0.033 ns of setup, which the
repair's own rounds now make unnecessary.

14.3 Falling-edge registers in the chains
-----------------------------------------

The falling-edge registers that drive each bank's ``A_BIST_DIN``, one per pin
group, are ``core_clk`` scan flip-flops behind a clock inverter. The stitch puts
every falling-edge flip-flop of a band at the head of that band's chain, in
location order, so the bands and the chains' lengths stay as they were. A run of
falling-edge flip-flops at a head shifts one stage a cycle: each takes the bit of
the one before it at the falling edge, and the first rising-edge flip-flop takes
the last of them half a period later. No lockup latch is therefore needed,
however many there are. Behind a rising-edge flip-flop, a falling-edge one would
take the bit that the rising-edge one has just loaded, and the chain would lose a
stage. The floorplan check fails a chain that holds a falling-edge flip-flop
anywhere but in the run at its head, or that ends on one, and the scan flush
drives ``scan_in`` a quarter period after each falling edge, so that a
falling-edge flip-flop at a head never samples it on the edge at which it
changes.

14.4 Core clock tree
--------------------

Release 2.1's core clock reached its flip-flops 2.104 ns after the pin at slow
(run 16, sign-off's parasitics). ``make report-insertion`` splits that mean over
the 7,593 flip-flops into a trunk of five size-16 buffers 350 um apart (0.734 ns),
5.79 branch levels (1.007 ns), the gates (0.209 ns) and the leaf (0.154 ns). Every
level costs 0.13 to 0.17 ns at slow, nearly all of it in the cell, and the engine
gate's tree of 3,177 registers over both wings took six levels (1.25 to 1.30 ns at
the tree stage), to which the tree builder padded every other branch. The tree had
2,416 buffers, 434 of them of size 16, and drew 17.18 mW at 135 MHz.

14.4.1 Structure
^^^^^^^^^^^^^^^^

The release 2.2 tree is laid out from the floorplan:

- The trunk runs from the west pin (mid height) to the centre of the registers,
  about 1,510 um, with one size-16 buffer at the pin and one at the trunk's end.
  The wire between them is held to Metal4 and Metal5 at twice the width and spacing
  (rule ``clock_trunk``), about 0.26 ohm/um against 0.52 at the least width, and
  0.15 to 0.18 pF.
- The engine gate stands at the trunk's end. Two size-16 spine buffers beside it
  drive a Metal4 and Metal5 spine into each wing, under the same rule, to three
  size-16 branch drivers, each at the centre of a third of the wing's engine
  registers, west to east. The tree builder builds a tree under each branch. A
  branch driver that the builder gives more than eight loads drives them through
  size-16 buffers, one for each group of at most eight, and each branch that runs
  ahead of the latest by more than half a buffer gets size-8 buffers in front of
  its driver.
- Every other gate (108) gets its tree from the flow: its registers are split into
  groups of at most eight, split in halves again while a group spans more than
  200 um, each with a leaf buffer at its centre, of size 4 up to 120 um of span
  and size 8 beyond. The gate drives up to four leaves itself, and
  a size-8 buffer beside it drives more.
- The tree from the trunk's end to the bank group, the south centre, the wings'
  free registers and every gate's clock pin is the builder's, with sink clusters
  of up to 120 um, and balances the gates and the engine wings by the time behind
  them. The fabric clock keeps its own tree.

14.4.2 Budget
^^^^^^^^^^^^^

The table gives the planned stages of the engine path, the longest by design, with
the delay of each at slow from the cells' tables at an input slew of about 0.1 ns,
and the delay measured on the routed layout with sign-off's parasitics (arrivals
without derates).

=========================  ===============  ===============================  ========  ===========
Stage                      Cell             Load                             Planned   Measured
=========================  ===============  ===============================  ========  ===========
Pin to the first buffer    port driver      10 um                            0.05      0.04
Trunk, first stage         buf_16           1,510 um, Metal5, 2W2S           0.23      0.25
Trunk, second stage        buf_16           trunk's end tree and gate        0.18      0.23
Engine gate                slgcp_1          two spine buffers                0.21      0.31
Spine                      buf_16           750 to 1,400 um, Metal4-5, 2W2S  0.27      0.28
Pad buffers                buf_8            none or one a branch             0         0 or 0.20
Branch driver              buf_16           builder's first level            0.15      0.15 to 0.18
Branch tree and leaf       builder, buf_4   383 to 676 registers, 1 to 3     0.40      0.33 to 0.55
                                            levels and the leaf
Sum                                                                          1.49      1.85 (mean
                                                                                       of the wings)
=========================  ===============  ===============================  ========  ===========

The engine path itself reaches its branch drivers' outputs at 1.47 to 1.51 ns, and
its registers by about 1.8 ns, against 1.49 ns planned: the gate drives its two
spine buffers 0.10 ns slower than its table at the planned slew, and three branches
take a pad buffer. The mean insertion is then set by the latest path of the trunk's
end tree, to which the builder balances every other branch. The wings' small gates
(the engines' sum and chain gates, up to 1,500 um from the trunk's end) and the
banks' read gates are reached through four or five levels, then the gate and one or
two levels of its own, 1.85 to 1.95 ns at slow. The 1.6 ns aim therefore needs the
wings' free clock on spines like the engines', with a tree of a fixed depth under
each branch. A trial with the builder under such branches gave branches of the same
size two to five levels, and its pads followed the slowest, so it was dropped.

14.4.3 Measured
^^^^^^^^^^^^^^^

The table compares the routed layouts of release 2.1 (run 16) and of this tree
(flow of this section, 6.173 ns), at slow on sign-off's parasitics where not said.

===================================  ====================  ====================
Figure                               Release 2.1           Release 2.2 tree
===================================  ====================  ====================
Insertion, slow (typ, fast)          2.104 (1.343, 0.912)  1.876 (1.223, 0.841)
Trunk, levels and delay              5, 0.734              2, 0.516
Branches, levels and delay           5.79, 1.007           5.18, 0.942
Gate, leaf                           0.209, 0.154          0.228, 0.190
Clock buffers (size 16)              2,416 (434)           1,452 (106)
Clock power, 135 MHz, typical        17.18 mW              13.89 mW
Bank advance                         0.351 to 0.398 ns     0.416 to 0.490 ns
Port registers from the mean, slow   0.152 ns              0.263 ns
Hold, fast: func, shift, capture     +0.086, +0.079,       +0.063, +0.063,
                                     +0.079 ns             +0.063 ns
Setup, slow, 135 and 162 MHz         +1.381, +0.147 ns     +1.364, +0.130 ns
===================================  ====================  ====================

The port spread is ``make check-clock`` on the flow's extraction (limit 0.3 ns);
it was 0.117 ns at the tree stage, and routing moved the pixel input registers in
the north channel, whose branches cross the bank row through the column gaps.


14.4.4 Late port registers after routing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Port budgets count from the core registers' mean clock arrival, and a port
register may stand at most 300 ps from it (section 3). The tree is built and
balanced on estimated wires, and the builder pads short paths with buffers that
drive one clock buffer alone. On release 2.2's first routed layout that passed
sign-off (L21, run 18) twelve ``u_ref_loader`` registers, which take the
reference port's words, stood 0.305 ns behind the mean at slow on the flow's
scaled extraction, against 0.139 ns at the tree stage: their path held a size-2
pad of 0.149 to 0.178 ns in front of a size-2 branch of 18 sinks.

The flow therefore measures the routed tree before the repair (stage
``6_clock``): for each core port register more than 0.25 ns behind the mean at
slow it takes out the pad nearest the register on its clock path, when no more
than 64 sinks stand below it and the register does not then come more than
0.25 ns ahead of the mean, and routes the joined net again. The bound keeps 50 ps
for the scatter of sign-off's extraction against the flow's (section 14.2) and
for the repair's later moves; the sink limit keeps the change to a group of port
registers, since a pad above a large subtree moves internal paths as well. On
the layout of the release this took out one pad of 0.149 ns over 18 sinks, and
the worst port register came to 0.282 ns from the mean
(``u_cur_buffer.next_half0[2]``, whose path holds no pad). A pad above a subtree
of 176 sinks on the path of five other ``u_ref_loader`` registers (0.26 to
0.27 ns late) was kept.

The same stage measures each bank's clock advance over its read registers, as
the path class study does (the capture clock of the bank's worst read less the
launch clock at the bank, at slow). The tree stage sets the advance on estimated
wires (section 12.3), and on L22 two banks came out above the 0.3 to 0.5 ns
window once routed: ``u_cur_buffer``'s at 0.536 ns and the neighbour bank's at
0.571 ns on the flow's extraction (0.524 and 0.572 ns on sign-off's), and bank
bot1's at 0.510 ns (0.498 ns). A bank more than 0.47 ns ahead gets a size-1
buffer in front of its clock pin for each 0.11 ns between its advance and
0.42 ns, at least one. The read data then has that much less time (0.53 ns or
more left at 162 MHz), and the inputs' hold is left to the repair. On the release
layout (L23) one buffer went in front of each of those three banks, which gave
0.377, 0.476 and 0.359 ns on the flow's extraction; the other banks stayed at
0.463 to 0.469 ns.
