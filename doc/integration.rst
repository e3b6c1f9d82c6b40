.. -----------------------------------------------------------------------------
.. integration.rst : integration notes of the MDU hard block
.. -----------------------------------------------------------------------------

=======================
MDU integration notes
=======================

1 Block
=======

The MDU is one flat hard block in IHP SG13G2 with two clocks, ``core_clk`` at
135 MHz (or 162 MHz in release 2.0's second grade) and ``fabric_clk`` at 100 MHz,
six single-port SRAM macros and, in release 2.0, 45,487 placed cells.

Release 2.0 is a new layout of the same block on new base layers, so every mask is
new. It keeps the die, the pin order, the layers and the supply pins of release 1.x
and the function of release 1.2 cycle for cycle, and it is signed off at 135 MHz
and at a 162 MHz grade in run 12. Sections 2 to 10 give release 2.0's figures,
each with the run that made it: run 12, the sign-off; run 13, the same layout
rebuilt from a clean clone of commit cfa60ee, from which the views were made; and
run 14, measurements of that layout that the sign-off does not make. Section 12
gives what changes for the chip against release 1.x.

Release 1.2 is release 1.1's layout with a metal-only change: it keeps 1.1's
base layers, cells, pins and outline, adds the descriptor's ``cost_ceiling`` bit
with 16 of 1.1's spare cells, and changes only the Metal2, Metal3, Via1 and Via2
masks (section 11). It was signed off in run 09, released as commit d2843ff and
signed off again by the release run 10, and its views are made from that layout.
Apart from that change it is release 1.1.

Release 1.1 is the layout built by the scripts of commit cfd5b65 and signed off in
run 07 (SIGNOFF PASS, recorded at commit 67f27aa), released as commit 426c3d9 and
signed off again by the release run 08. It drops into the chip where release 1.0
stands: the same die, pin order, layers, supply pins, port budgets and function,
cycle for cycle. The figures of releases 1.1 and 1.2 (runs 07 and 09, equal within
2 ps of slack and 0.01 mW of power) stand in the integration notes of commit
d2843ff; these notes name them where they differ from release 2.0's. The function
is given in the MDU functional specification and the ports and registers in the
MDU interface.

The chip team receives the views below. Release 2.0's are made from the run 12
layout by ``make views``. Release 1.2's were made from the run 09 layout
(``make eco-views`` at commit d2843ff, in ``build/views_eco``) and release 1.1's from
the run 07 layout, without the 162 MHz constraints.

========================================================  ===================================
View                                                      Content
========================================================  ===================================
``mdu.gds``                                               layout, kit cells and macros merged
``mdu.v``                                                 final netlist, scan chains included
``mdu.lef``                                               abstract with pins and blockages
``mdu.slow.lib``, ``mdu.typ.lib``, ``mdu.fast.lib``       timing model of one corner each
``mdu.slow.spef``, ``mdu.typ.spef``, ``mdu.fast.spef``    parasitics of the routed wires
``mdu.pins``                                              pin order by edge, layer and pitch
``mdu.func.sdc``, ``mdu.shift.sdc``, ``mdu.capture.sdc``  port budgets of each mode
``mdu_162.func.sdc``                                      functional mode at 162 MHz (2.0)
========================================================  ===================================

Each corner's model and SPEF are written in a session of their own that loads only
that corner's libraries. There is one GDS, one netlist, one abstract and one pin
order for both grades of release 2.0.

2 Outline and abstract
======================

The die is 3,114.72 x 778.68 um, a 4:1 rectangle of 2,425,370 um2, and the core
inside it is 3,094.56 x 756.00 um. The block fits the strip between the frame-store
fetch unit on its north edge and the refinement stage on its south edge.

``mdu.lef`` gives the size, the 303 signal pins with their antenna data, the two
supply pins and one blockage on each of Metal1 to TopMetal1 that covers the whole
die. The chip can therefore route over the block on TopMetal2 only. The layers are
used as the table shows, with the routed signal wire of run 12 (349,474 vias in
all).

==========  ======================================  ===================
Layer       Use in the block                        Signal wire (um)
==========  ======================================  ===================
Metal1      cell pins, supply rails                 0
Metal2      signals, north and south pins           626,418
Metal3      signals, west pins                      1,113,773
Metal4      signals, SRAM supply pins               570,746
Metal5      signals, supply straps over the SRAMs   1,129,435
TopMetal1   supply straps, the block's supply pins  0
TopMetal2   not used, reserved for the chip         0
==========  ======================================  ===================

Release 1.2 added 2,166 um of signal wire on Metal2 and 1,592 um on Metal3 to
release 1.1's layout.

The block's GDS holds no fill and no slits. Fill of every layer, over the block's
area too, is the chip's, and so is the global density. The table gives each
layer's drawn area in the block, the macros' own shapes included, and its density
over the die, measured on the GDS of run 12 by the kit's density rules in the
sign-off command and by ``scripts/report_density.py`` (run 14, the same figures).
Beside them stand the kit's global range and the area that fill must add for the
block's area to reach the range's minimum on its own. The SRAM macros take 19.6%
of the die, and the chip cannot fill inside them, so the last column gives that
area as a share of the rest of the die.

==========  ==========  =======  =======  =============  ==========
Layer       Drawn       Density  Kit's    Fill to add    Share of
            (um2)       (%)      range    (um2)          the rest
==========  ==========  =======  =======  =============  ==========
Activ       808,590     33.34    35-55    40,289         2.1%
GatPoly     547,312     22.57    15 min.  0              0
Metal1      657,868     27.12    35-60    191,012        9.8%
Metal2      319,421     13.17    35-60    529,459        27.1%
Metal3      423,897     17.48    35-60    424,983        21.8%
Metal4      348,440     14.37    35-60    500,440        25.7%
Metal5      323,554     13.34    35-60    525,325        26.9%
TopMetal1   321,492     13.26    25-70    284,851        14.6%
TopMetal2   0           0        25-70    606,343        31.1%
==========  ==========  =======  =======  =============  ==========

The kit's rules for any 800 x 800 um window (25 to 75% on Metal1 to Metal5, 25 to
65% on Activ) gave no marker on the block, which is 778.68 um high, less than one
window. Windows of 800 um stepped by 400 um along the block and clipped to the die
hold 8 to 21% on Metal2 to Metal5 and 26 to 29% on Metal1, so the chip's fill must
also raise every window that covers the block.

3 Pins
======

``mdu.pins`` is the hand-off pin file, and the placement follows it exactly. The
floorplan check of the run 12 placement (``make check-floorplan``, again in run 14)
found 303 pins written, none missing and none off its written edge, layer or
position. Each pin is a 0.20 x 0.72 um shape at
the die edge. Positions are pin centres in um from the die's lower-left corner,
rising in x on the north and south edges and in y on the west edge. The groups are
listed below.

=================  =====  ======  ========  =====  ====  ======================================
Group              Edge   Layer   First     Pitch  Pins  Order
=================  =====  ======  ========  =====  ====  ======================================
Pixel stream       north  Metal2  1,459.20  2.88   69    ``pix_valid``, ``pix_ready``,
                                                         ``pix_last``, ``pix_kind[0:1]``,
                                                         ``pix_data[0:63]``
Descriptor         south  Metal2  1,433.28  1.92   130   ``desc_valid``, ``desc_ready``,
                                                         ``desc_data[0:127]``
Test               west   Metal3  300.09    2.52   18    ``scan_en``, ``test_mode``,
                                                         ``scan_in[0:7]``, ``scan_out[0:7]``
Clocks and resets  west   Metal3  360.15    5.04   4     ``fabric_rst_n``, ``fabric_clk``,
                                                         ``core_rst_n``, ``core_clk``
AHB-Lite           west   Metal3  390.39    2.52   82    ``ahb_hsel``, ``ahb_htrans[0:1]``,
                                                         ``ahb_hwrite``, ``ahb_hsize[0:2]``,
                                                         ``ahb_hready``, ``ahb_haddr[0:7]``,
                                                         ``ahb_hwdata[0:31]``,
                                                         ``ahb_hreadyout``, ``ahb_hresp``,
                                                         ``ahb_hrdata[0:31]``
=================  =====  ======  ========  =====  ====  ======================================

The last pixel pin stands at x = 1,655.04 um, the last descriptor pin at 1,680.96 um
and the last AHB-Lite pin at y = 594.51 um. Metal2 pins sit on the 0.48 um track
grid and Metal3 pins on the 0.42 um grid offset by 0.21 um.

``desc_data`` bits 20 to 31, 47, 78, 79, 110 and 111 are reserved and always
zero (the MDU functional specification, section 6). Bit 46 is zero in releases 1.0
and 1.1 and is ``cost_ceiling`` from release 1.2 on (section 11). ``ahb_haddr[1:0]``,
``ahb_hsize``, ``ahb_htrans[0]`` and ``ahb_hwdata[31:16]`` are not read (the MDU
interface, section 2.3). These ports are connected as usual.

4 Supply
========

The block has one supply, VDD and VSS, at 1.2 V nominal. The SRAMs' array supply is
tied to VDD inside the block. The supply pins are the TopMetal1 straps of the
block's grid, which run north to south over the full height, with VDD and VSS
alternating 30 um apart. The table gives them as ``mdu.lef`` lists them.

=====  ===============================  =====  =====  =============  ===========
Net    Straps                           Width  Pitch  First centre   LEF shapes
=====  ===============================  =====  =====  =============  ===========
VDD    52 full height, 2 short pieces   4.0    60.0   x = 30.08      158
VSS    51 full height                   4.0    60.0   x = 60.08      153
=====  ===============================  =====  =====  =============  ===========

Widths, pitches and positions are in um. Each full strap is listed as the strap and
a 1.64 um stub at each die edge. The two short VDD pieces lie at x = 1,965 to
1,969 um inside the SRAM array. Below TopMetal1 the grid has Metal1 rails along
every cell row and Metal5 straps over the six SRAMs, which cross their Metal4 supply
pins.

The chip must feed the block from TopMetal2, with straps that cross the TopMetal1
straps and TopVia2 cuts onto both nets. TopMetal2 carries nothing of the block.

The sign-off of run 12 analysed the static drop with each rail fed as an ideal
source over all of its pin shapes, VDD over its 158 and VSS over its 153. That
stands for a feed along the whole length of every strap. On the sustained workload
at the typical corner the drop was as follows, at 72.2 mW with the workload at
135 MHz and at 86.5 mW with it at 162 MHz. The worst points are the same at both
clocks.

=====  ==============  ==============  ========================
Rail   135 MHz         162 MHz         Worst point (um)
=====  ==============  ==============  ========================
VDD    0.055%, 0.661   0.066%, 0.793   2,803.92, 680.91
VSS    0.042%, 0.509   0.051%, 0.611   583.92, 283.11
=====  ==============  ==============  ========================

Drops are given in per cent of 1.2 V and in mV. The specification allows 3% on
each rail. A chip feed with fewer points than the analysed one will drop more. The
drop with the chip's real feed points was not analysed, and the drops of the block
and of the chip's grid add.

5 Clocks
========

``core_clk`` enters on the west edge at y = 375.27 um and ``fabric_clk`` at
365.19 um. Inside, five strong buffers carry ``core_clk`` from its pin, where the
first stands, to (1,701, 446) um, a little east of the die's centre, and the tree
spreads from there into both wings. The engines' clock gate, with 3,177 registers
behind it, stands at the trunk's end. Each register group that holds its value has
a clock gate of its own next to it, 99 gates in all (97 in release 1.1), each fed
from the free clock, so no register stands behind two gates. ``fabric_clk`` has a
tree of its own from its pin. The pins load the chip's tree with 18.8 fF
(``core_clk``) and 9.3 fF (``fabric_clk``) in ``mdu.slow.lib``.

The insertion delay of each clock is given below by corner. The sign-off figure is
the mean clock arrival over all registers of the clock in run 12. The model figures
are the earliest and latest clock tree path in the timing models of release 2.0
(run 13, the same layout) at zero input slew. Release 1.1's
sign-off figures were 2.328, 1.480 and 1.000 ns for ``core_clk`` (run 07).

==============  ======  ==================  ===================
Clock           Corner  Sign-off (ns)       Model (ns)
==============  ======  ==================  ===================
``core_clk``    slow    2.425               1.645 to 2.426
``core_clk``    typ     1.547               1.099 to 1.598
``core_clk``    fast    1.049               0.782 to 1.123
``fabric_clk``  slow    0.791               0.638 to 0.772
``fabric_clk``  typ     0.498               0.411 to 0.500
``fabric_clk``  fast    0.333               0.279 to 0.341
==============  ======  ==================  ===================

The mean ``core_clk`` path of the 7,287 ``core_clk`` flip-flops splits by corner
into the parts below, on the parasitics of the sign-off (``make
report-insertion-signoff``, run 14, on run 13's parasitics of the same layout).
Each part holds its cells and the wire into them. The clock gates stand on 93% of
the paths. The 298 port registers average 2.417, 1.522 and 1.016 ns at slow,
typical and fast.

======  ======  ========  ======  ======  ======
Corner  Trunk   Branches  Gates   Leaves  Mean
======  ======  ========  ======  ======  ======
slow    0.788   1.242     0.240   0.156   2.425
typ     0.503   0.792     0.154   0.098   1.547
fast    0.345   0.535     0.102   0.067   1.050
======  ======  ========  ======  ======  ======

Figures are in ns. The port registers of each clock are clocked close to their
mean. The table gives the largest distance of a port register's clock arrival from
the mean, at sign-off (run 12). Sign-off counts 298 ``core_clk`` and 76
``fabric_clk`` port registers in functional mode, 14 and 2 in shift mode, and 1,445
and 98 in capture mode, where every register that a reset pin reaches is one. The
project's clock check of the same layout (``make check-clock``, run 12) counts 307
and 79 in functional mode and estimates its wires rather than extracting them.

==============  ======  ==============  ===============  ================  ==============
Clock           Corner  Sign-off, func  Sign-off, shift  Sign-off, capt.   Clock check
==============  ======  ==============  ===============  ================  ==============
``core_clk``    slow    0.097           0.104            0.120             0.102
``core_clk``    typ     0.065           0.059            0.083             0.088
``core_clk``    fast    0.063           0.039            0.068             0.076
``fabric_clk``  slow    0.056           0.037            0.056             0.060
``fabric_clk``  typ     0.037           0.026            0.037             0.040
``fabric_clk``  fast    0.025           0.018            0.025             0.027
==============  ======  ==============  ===============  ================  ==============

Figures are in ns and hold for both grades, since the layout is one. The MDU
design plan, section 3, sets a target of 0.300 ns. The largest, 0.120 ns in
capture, is the run's port skew figure. The clock slew at every register clock pin
was at most 51.1 ps at the typical corner.

``fabric_clk`` is asynchronous to ``core_clk``. Configuration and status cross
between them by four-phase handshakes through two-stage synchronizers (the MDU
interface, section 5). The chip has no timing relation to balance between the two
clocks and must not relate them in its constraints.

6 Resets
========

``core_rst_n`` and ``fabric_rst_n`` are active low. Each is asserted asynchronously
and released by a two-stage synchronizer clocked by its own domain, so the release
takes effect at the second edge of that clock after the pin rises. The clock must
therefore run for the block to leave reset. The chip may assert and release either
reset at any time and in any order, because each reset alone returns only its own
domain to idle (the MDU interface, section 4). The table gives the ports during and
after each reset.

================  ======================================  ======================================
Reset             While asserted                          After release
================  ======================================  ======================================
``core_rst_n``    ``pix_ready`` and ``desc_valid`` are    Words are accepted while ``pix_ready``
                  low. Words and descriptors in flight    is high and dropped up to a header
                  are lost, and the configuration sets    with ``first`` set. No picture starts
                  are cleared.                            before a configuration set arrives.
``fabric_rst_n``  No address phase is captured.           One more ERROR cycle follows, in which
                  ``ahb_hreadyout`` is low and            an address phase is captured, and then
                  ``ahb_hresp`` high.                     OKAY. Software registers are at their
                                                          reset values, and the core keeps its
                                                          configuration.
================  ======================================  ======================================

After a core reset the core asks for a configuration set. The fabric side answers
with the last committed set if one was committed since the last fabric reset.
Otherwise software must commit a set before the first picture can run. In test mode
``test_mode`` bypasses both synchronizers, so the reset pins reach the flip-flops
directly.

7 Port timing and models
========================

The hand-off constraints ``mdu.func.sdc``, ``mdu.shift.sdc`` and
``mdu.capture.sdc`` give the budgets that the block was signed off with, and
``mdu_162.func.sdc`` gives the 162 MHz grade's (section 12). They count from the
clock edge at the block's registers and keep the clocks ideal. The budgets are
listed below, with the output loads that were assumed. In the block's own analysis
every input was driven by ``sg13g2_buf_2``.

===============  ============================  ===========  ========  ========  ======
Interface        Ports                         Clock        In (ns)   Out (ns)  Load
===============  ============================  ===========  ========  ========  ======
Pixel stream     ``pix_*``                     core_clk     3.3       3.3       10 fF
Descriptor       ``desc_*``                    core_clk     3.0       3.0       10 fF
AHB-Lite         ``ahb_*``                     fabric_clk   5.5       5.5       20 fF
Scan, shift      ``scan_in``, ``scan_out``     both         10.0      10.0      20 fF
                 (chain 7 on ``fabric_clk``)
Capture          every port, the resets too    its own      10.0      10.0      10 to
                                                                                20 fF
===============  ============================  ===========  ========  ========  ======

The figures are maximum delays outside the block. Every minimum delay is 0.0 ns, so
for hold an input may change no earlier than the clock edge at the block's
registers, and an output changes no earlier than that edge. The resets have no
budget. A maximum delay of one period of their own clock bounds them inside the
block, and their hold check is cut. In functional use ``scan_en``, ``test_mode`` and
``scan_in`` are held low and ``scan_out`` is not timed.

The chip times the block with the Liberty models, which carry the insertion delay of
section 5. Each model holds one corner and must be read in a timing run of its own,
since with several corners loaded a model can take another corner's clock-to-output
delays and hide hold misses. Setup is checked with ``mdu.slow.lib`` and hold with
``mdu.fast.lib``. The models were written without driving cells and with ideal input
edges, so the chip adds its own drivers. They leave out the path exceptions that
name an endpoint, so ``scan_out`` should stay untimed at the chip in functional use.
The chip's tree must reach each clock pin of the block earlier than the chip's own
registers by the model's insertion delay, so that the block's registers and the
chip's are clocked together. The budgets above then hold as written, including the
hold budget of 0.0 ns relative to the registers' clock.

The models and the three SPEF views use the kit's nominal extraction rules at every
corner. The sign-off of run 12 scaled wire capacitance by 1.12 at slow and 0.88 at
fast. Its worst slacks by mode and corner are listed below. Shift and capture run
at 40 ns in both grades, so their figures are the same in both.

========  ======  ===============  ===============  =========
Mode      Corner  Setup, 135 MHz   Setup, 162 MHz   Hold (ns)
                  (ns)             (ns)
========  ======  ===============  ===============  =========
func      slow    +1.375           +0.141           +0.324
func      typ     +2.750           +1.516           +0.191
func      fast    +3.298           +2.064           +0.102
shift     slow    +27.324          +27.324          +0.323
shift     typ     +28.284          +28.284          +0.195
shift     fast    +28.815          +28.815          +0.102
capture   slow    +24.010          +24.010          +0.323
capture   typ     +26.216          +26.216          +0.191
capture   fast    +27.440          +27.440          +0.102
========  ======  ===============  ===============  =========

At the fast corner the worst functional hold path lies inside the block. At the
typical corner it is a port path, ``ahb_hwdata[7]`` into the AHB slave's lambda
register (+0.191 ns), so the minimum budget of 0.0 ns must be met at the chip.

The port paths of each interface have the setup slack below at the slow corner,
by the path class report (``make study``) on the slow parasitics of the sign-off:
run 14 at 135 MHz, run 12 at 162 MHz. The report reads the port paths about
0.18 ns lower than sign-off, whose worst output path, the same ``desc_data[2]``,
has +2.102 ns at 135 MHz and +0.868 ns at 162 MHz; the cause of the gap was not
traced.

==================================  ==========  ==========  ========================
Ports                               135 MHz     162 MHz     Worst path
                                    (ns)        (ns)
==================================  ==========  ==========  ========================
``pix_*`` into the block            +2.489      +1.255      ``pix_kind[1]``
``desc_ready``                      +1.797      +0.563      into the output select
``desc_valid``, ``desc_data``       +1.924      +0.690      ``desc_data[2]``
==================================  ==========  ==========  ========================

8 Test
======

Every flip-flop is a scan flip-flop. Eight chains run from ``scan_in[i]`` to
``scan_out[i]``, each within one clock, so none needs a lockup latch. The chains of
the run 12 layout are listed below, 7,417 flip-flops in all (7,248 in release 1.1);
the 27 spare flip-flops (section 10) stand in no chain. The scan-shift simulation
of run 12 flushed every chain of the final netlist, and the floorplan check (run
14) found every scan flip-flop in a chain.

=========  ==============  ===========
Chains     Clock           Flip-flops
=========  ==============  ===========
0 to 6     ``core_clk``    1,041 each
7          ``fabric_clk``  130
=========  ==============  ===========

The chains were stitched by location, and their order is that of ``mdu.v``. Shift
runs at 25 MHz on both clocks with ``scan_en`` and ``test_mode`` high. In test mode
every clock gate is open and the reset synchronizers are bypassed, so both resets
must stay high while the chains shift. The scan ports take 10 ns of the 40 ns shift
period.

Capture runs at 25 MHz on both clocks with ``test_mode`` high and ``scan_en`` low,
and is a timed mode of its own since release 1.1 (``mdu.capture.sdc``). Every
clock gate is held open by its test enable, so every register captures, and the
reset pins reach the flip-flops directly, so their release is timed by recovery
and removal at every flip-flop against the pin's own clock. The tester's timing
set is that of shift: every input, the resets included, changes at most 10 ns
after the clock edge and never before it, and every output is strobed 10 ns
before the next edge.

The test program must pulse ``core_clk`` and ``fabric_clk`` in separate capture
cycles, never in the same one. The two trees are built apart and not balanced
against each other, which their asynchronous crossings never need in functional
use. With one clock a capture cycle, a path between the clocks is launched by its
own clock's last edge, at least one tester cycle before the other clock captures,
and its own clock pulses again at the earliest one cycle after the capture. The
capture constraints therefore keep the setup check of one period on these paths
and move their hold check back by one cycle (two multicycle lines, one each way).
These two lines are the only exceptions of the mode, and they rest on this rule of
the test program, not on a proof in the design. A program that pulses both clocks
in one cycle would need the paths between them masked.

Every clock gate's test enable is ``test_mode`` or ``scan_en``, so in capture the
gates are open whatever their functional enables say, and a stuck-at fault in the
logic of a gate's functional enable cannot be seen by a scan pattern. A test enable
driven by ``scan_en`` alone would expose that logic; releases 1.1 and 2.0 keep
1.0's choice.

The SRAMs' BIST ports are tied off inside their wrappers. ``A_BIST_EN`` and every
other ``A_BIST_`` input are tied low, so the functional port always drives the
macro. No BIST signal reaches a block pin, so the arrays have no test access beyond
their functional use.

9 Power
=======

Sign-off measured power on the testbench's sustained workload, six frame and six
field macroblocks back to back, in functional mode at the typical corner (1.20 V,
25 C), once with ``core_clk`` at 135 MHz (a run of 258,824 ns) and once at 162 MHz
(215,766 ns), both in run 12. Activity annotated all 159,543 pins. It came from a
run without cell delays, so glitch power is left out. The split is given below as
the sign-off's power check gives it, with release 1.1's figures at 135 MHz (run
07) beside it.

=================  ========  ========  ========
By kind            135 MHz   162 MHz   1.1
                   (mW)      (mW)      (mW)
=================  ========  ========  ========
Internal           51.48     61.69     51.89
Switching          20.73     24.85     22.30
Leakage            0.013     0.013     0.011
Total              72.22     86.55     74.20
=================  ========  ========  ========

The same totals split by group of cells as follows.

=================  ========  ========  ========
By group           135 MHz   162 MHz   1.1
                   (mW)      (mW)      (mW)
=================  ========  ========  ========
Clock              15.37     18.41     16.01
Sequential         39.51     47.34     39.57
Combinational      13.24     15.89     14.51
Macro              4.10      4.92      4.10
Total              72.22     86.55     74.20
=================  ========  ========  ========

The workload used 18,693 nJ at 135 MHz and 18,674 nJ at 162 MHz (19,205 nJ in
release 1.1), so the power scales with the clock. The project's goals are at most
86 mW at 135 MHz and 103 mW at 162 MHz. The macro figure rests on the kit's SRAM
Liberty views. The clock gates on the register groups that hold their value and
the leaf clock buffers sized to their load keep the clock and sequential power
down; the MDU design plan, section 10, gives each group's share. Power depends on
the workload: a block that idles between pictures draws less, one that searches
without a break about this figure.

10 Spare cells
==============

The layout carries 405 spare cells for a metal-only change, in 27 clusters of 15,
1.14% of the 35,405 logic cells of the placed design (the floorplan check of run
12's layout, run 14). All 405 are free in release 2.0. Spares are new in release
1.1; release 1.0 has none. Every cluster holds the same cells, listed below.

====================  ================================  ===========  =====
Cell                  Function                          Per cluster  Total
====================  ================================  ===========  =====
``sg13g2_inv_2``      inverter                          3            81
``sg13g2_buf_2``      buffer                            2            54
``sg13g2_nand2_1``    2-input NAND                      2            54
``sg13g2_nor2_1``     2-input NOR                       2            54
``sg13g2_a21oi_1``    AND-OR-invert, 2-1                1            27
``sg13g2_a22oi_1``    AND-OR-invert, 2-2                1            27
``sg13g2_o21ai_1``    OR-AND-invert, 2-1                1            27
``sg13g2_mux2_1``     2:1 multiplexer                   2            54
``sg13g2_sdfrbpq_1``  scan flip-flop with reset         1            27
====================  ================================  ===========  =====

Every input is tied low through five ``sg13g2_tielo`` cells of the same cluster,
eight pins at most to each, and every output is open. The tied reset holds each
spare flip-flop at 0. The gates and their four tie cells are marked dont_touch, so
that no repair of the flow sizes or removes them. The flip-flop and its own tie
cell are left free, and its clock pin is tied, so it is no sink of the clock tree
and stands in no scan chain.

The clusters stand among the logic in proportion to it. Each stands at a register
of its area, and each logic cell counted at its nearest cluster gives each area
the figures below (run 14). A cluster's place is the mean of its cells' lower-left
corners in the final layout, in um from the die's lower-left corner. In release 2.0
the placer put engines 0 to 5 in the west wing and 6 to 11 in the east wing, the
other way round from release 1.1, and the wing clusters follow the engines.

=================================  ========  ====================  =================
Area                               Clusters  Logic cells each      x range of
                                             (placed design)       the clusters
=================================  ========  ====================  =================
West wing, engines 0 to 5          8         1,442                 187 to 938
South centre, cost to decision     7         1,124                 1,232 to 1,864
East wing, engines 6 to 11         8         1,417                 2,306 to 3,044
Loader channel, between the rows   3         1,013                 645 to 2,462
AHB slave, west edge               1         1,628                 99
=================================  ========  ====================  =================

``make spares-list`` writes every spare and tie cell of the final layout, with its
cluster, cell, place, orientation and dont_touch mark, to ``doc/spares.csv``, and
a fresh list from the same layout is the same file. The list committed with
release 2.0 (commit cfa60ee) did not match the run 12 layout: written again from
that layout in run 14, it has the same clusters, cells and 405 free spares in
other places, and that list is the one now committed. A list is true only of the
layout it was written from, so the chip team takes the one of the release's own
layout. The floorplan check counts the complete clusters of
each area on the placed design.

A metal-only change takes the nearest spare of the right kind from the list. The
database refuses to connect or disconnect a pin of a dont_touch cell, so the change
first clears that mark on the spare (``setDoNotTouch 0``) and sets it again. The
inputs that the change uses leave the tie net, and the others stay on it. A spare
flip-flop needs its clock pin on a leaf clock net with room under the fan-out
limit of 8, its ``RESET_B`` on its domain's reset net, and ``SCE`` and ``SCD``
left tied, so that the chains stay as they are and the new register is not
scanned.

The router's incremental mode moves neighbouring wires and clock trunks on every
layer to make way, so release 1.2 does not use it. Its change is routed in a
scratch session read from the DEF, in which every other net near the change is
held as special wiring that nothing can move, the rest is emptied and the change's
layers are blocked outside a window 40 um around its cells. A register net that
gains a load keeps its own wiring and gets a branch, joined to it through a
temporary pin on its nearest Metal2 or Metal3 wire. The wiring of the changed nets
is then spliced into the patched DEF (``eco/`` and ``make eco-layout`` at commit d2843ff).

In release 1.2, 16 spares of clusters south3 and south4 are in use and 389 are
free. ``doc/spares_1_2.csv`` lists the spares of the 1.2 layout, each used one with
the net it drives, and ``doc/spares.csv`` at commit 426c3d9 those of 1.1, all free.

11 Release 1.2
==============

Release 1.2 sets descriptor bit 46, ``cost_ceiling`` (bit 14 of slot 0), when slot
0's cost field is 65535. That is the ceiling of the cost add (MDU functional
specification, section 5.2), reached exactly or by clipping. The refinement stage
should read it as a loop in which every candidate costs 65535, so that the costs no
longer rank the candidates: slot 0 then holds the first candidate in scan order,
not a best match. It covers the frame loop of a frame picture and the field loop
of a field picture. Slots 1 and 2 carry no flag, since their costs stay within
40,831, and bits 78 and 110 remain zero. Every other bit, the cycle counts and the
latency are those of release 1.1.

The chip takes release 1.2 as new metal masks on release 1.1's base layers. The
cells, their places, the fill, the pins and the outline are 1.1's, and a layer by
layer comparison of the two GDS files (run 09) finds the changes below. Metal1 and
every layer from Via3 up are unchanged.

==========  ===========================  ==========================
Layer       Change                       Difference in the GDS
==========  ===========================  ==========================
Metal2      new and re-routed wires      1,069 polygons, 462 um2
Via1        new and removed cuts         320 polygons, 2.0 um2
Via2        new and removed cuts         126 polygons, 4.5 um2
Metal3      new and re-routed wires      238 polygons, 368 um2
==========  ===========================  ==========================

The flag is the AND of the 16 cost bits of the output register, in four levels of
spare gates and a spare buffer that drives the port's own buffer, so it is a
combinational output of that register like the other descriptor bits. It meets the
descriptor's 3.0 ns output budget with 2.035 ns to spare at the slow corner and
holds with 0.388 ns at the fast one (run 09, sign-off parasitics).

The hand-off views of release 1.2 are made the same way from the 1.2 layout. The
abstract, the pin order and the three modes' constraints equal 1.1's (the
abstract lists its pins in another order). The timing models gain the arcs of
``desc_data[46]``, and the netlist, the SPEF files and the GDS carry the change.

12 Release 2.0
==============

Release 2.0 closes the block at 162 MHz (6.173 ns), six times the 27 MHz video
clock, for encoders whose clock plan uses that rate. It is one new layout on new
base layers, so the chip takes a full new mask set, and it drops in where release
1.x stands. The die (3,114.72 x 778.68 um), the pin order of ``mdu.pins``, the
layers, the TopMetal1 supply pins and the port budgets in nanoseconds are
unchanged. The function is release 1.2's cycle for cycle, ``cost_ceiling`` (bit 46)
included, as are the eight scan chains, the three modes and the test program's
rules of section 8.

The same layout is signed off twice in run 12: at 135 MHz by ``signoff/mdu.toml``
and at 162 MHz by ``signoff/mdu_162.toml``, whose locked limits equal the 135 MHz
limits but for the functional period of ``core_clk``. The chip picks its grade by
the functional constraints it reads. The table lists the hand-off constraints of
each grade; both functional files carry the same port budgets and differ in the
period alone.

=========  ===================================  ==========  ================================
Grade      Functional constraints               Period      Shift and capture
=========  ===================================  ==========  ================================
135 MHz    ``mdu.func.sdc``                     7.407 ns    ``mdu.shift.sdc``,
                                                            ``mdu.capture.sdc``
162 MHz    ``mdu_162.func.sdc``                 6.173 ns    the same files
=========  ===================================  ==========  ================================

The timing models, the SPEF files, the netlist and the GDS serve both grades. At
162 MHz the port budgets leave less inside the block (the MDU design plan, section
12.1), and the chip's own side of each budget stays as section 7 gives it.

The descriptor port behaves as before in every cycle. Inside, the decision unit now
has two output registers behind a 2:1 mux, and ``desc_ready`` reaches seven
flip-flops instead of the enables of the 128-bit output register, so the chip sees
the same ``desc_valid``, ``desc_data`` and ``desc_done`` under any pattern of
``desc_ready``. Bit 46 is stored with the rest of the descriptor and leaves through
the same mux, so it is a register output like every other bit. The predictor has a
new stage outside its four-cycle chain, and its latency stays 4 cycles.

Power is goaled at both clocks on the locked workload at the typical corner: at most
86 mW at 135 MHz and at most 103 mW at 162 MHz (86 x 162 / 135), with the workload
run at 6.173 ns. Run 12 measured 72.2 mW at 135 MHz and 86.5 mW at 162 MHz.
Setup slack at the slow corner is +1.375 ns at 135 MHz and +0.141 ns at 162 MHz,
and hold at the fast corner +0.102 ns in every mode of both grades.

The scan chains hold 7,417 flip-flops, 169 more than release 1.1, in the same
eight chains (section 8). The clock tree, the port-register skew, the power split,
the static drop and the spare clusters of this layout are given in sections 4, 5,
9 and 10. Each bank's clock pin now takes the clock ahead of its read registers;
the MDU design plan, section 12.3, gives the advance per bank.

13 Not analysed
===============

No release was analysed for the static drop with the chip's real TopMetal2 feed
points. The kit's extra DRC rules ran once on release 1.0's layout (run 05), once
on release 1.2's (run 09) and once on release 2.0's (run 14), outside the sign-off
runs, each time 862 rules and no marker; they were not run on release 1.1's. The
kit's density rules ran on release 2.0's layout only (run 14), and their results
are in section 2. DRC and LVS treat the SRAM macros as black boxes.
