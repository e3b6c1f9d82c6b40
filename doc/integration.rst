.. -----------------------------------------------------------------------------
.. integration.rst : integration notes of the MDU hard block
.. -----------------------------------------------------------------------------

=======================
MDU integration notes
=======================

1 Block
=======

The MDU is one flat hard block in IHP SG13G2 with two clocks, ``core_clk`` at
135 MHz or 162 MHz (a grade since release 2.0) and ``fabric_clk`` at 100 MHz,
six single-port SRAM macros and, in releases 2.3 and 2.4, 49,258 placed cells
(48,960 in release 2.2 and 48,979 in release 2.1).

Release 2.4 mends one behaviour of release 2.3: an IDLE or BUSY transfer that
selects the AHB-Lite slave at the third ``fabric_clk`` edge after a fabric reset
gets a zero wait state OKAY, where release 2.3 gave it a one-cycle ERROR (the MDU
interface, section 4.2). It is a metal-only change on release 2.3's layout L25: two
spare cells of the AHB slave's cluster take the change, and only the masks from
Metal1 to Metal5 and their vias change. Sections 2 to 10 give L25's figures,
measured for release 2.3 in run 20; run 21, the sign-off of release 2.4, found the
same figures, and section 16 gives what differs. Section 16 is what release 2.4
changes against release 2.3.

Release 2.3 mends four behaviours of release 2.2. The predictor takes the opposite
field as dominant when as many available neighbours refer to it as to the same
field, or when none is available, as SMPTE 421M does (the MDU functional
specification, section 4.3), and it takes neighbour A or B from the previous winner
whenever that is the macroblock searched just before (section 4.1). A header with
``first`` set starts a picture also when a stream error abandons its macroblock
(section 2.2). The AHB-Lite slave captures and performs an address phase at the
third ``fabric_clk`` edge after a fabric reset (the MDU interface, section 4.2).
Release 2.3 is a new layout (L25, commit aa9cc39) on new base layers, so every mask
is new again. It keeps the die, the pin order with no new pin, the layers, the
supply pins, the supply grid, the spare clusters and the number of scan chains of
release 2.2. L25 is the release layout. L24, a trial layout of the same RTL, failed
the sign-off's clock slew limit and is not released. Sections 2 to 10 give release
2.3's figures, each with the run that made it. Run 20 is the record of release 2.3:
``make signoff`` from a clean clone of commit aa9cc39 rebuilt L25 (final DEF md5
ae1bd7954266fe5d8fedeedc79513a5a), ran the project's own measurements of the final
layout (views, scan, clock and path checks) and the sign-off of both grades, which
ended SIGNOFF PASS at 135 MHz and at 162 MHz, 31 checks each. The path class report,
the insertion split, the density report and the floorplan check then ran in the same
clone on the same layout, and the memory test's power study on the same final DEF.

Release 2.2 takes back the power that release 2.1 added, rebuilds the core clock
tree from the floorplan, gates the memory test's logic while no test runs and lets
scan observe that logic in capture. It is a new layout (L23, commit 9983683) on new
base layers, with release 2.1's function at every pin in every cycle. Its figures
come from run 19, the sign-off of L23 from a clean clone of commit 9983683, and from
run 18's slack and power checks at 135 MHz and its studies by path class, power
group and clock tree on the same final DEF, and stand beside release 2.3's where a
comparison helps.

Release 2.1 adds a production test of the six SRAM macros through their BIST ports,
started and read by software over the AHB-Lite slave, and lets every clock gate
follow its functional enable in capture, on a new layout and new base layers. While
no memory test is started, its function is release 2.0's at every pin in every
cycle. Its figures come from run 15, the sign-off of its final layout at 162 MHz,
and run 15's timing and power at 135 MHz on the same layout, and stand beside those
of releases 2.2 and 2.3 where a comparison helps. Release 2.0's figures (run 12, its
sign-off, run 13, the same layout rebuilt from a clean clone of commit cfa60ee, and
run 14, measurements that the sign-off does not make) stand alone where no later
run measured the figure, marked as release 2.0's; the rest stand beside release
2.2's in the integration notes of commit 3062780. Section 12 gives what release 2.0
changed for the chip against release 1.x, section 13 what release 2.1 changes
against release 2.0, section 14 what release 2.2 changes against release 2.1 and
section 15 what release 2.3 changes against release 2.2.

Release 2.0 is a new layout of the same block on new base layers. It keeps the die,
the pin order, the layers and the supply pins of release 1.x and the function of
release 1.2 cycle for cycle, and it is signed off at 135 MHz and at a 162 MHz grade
in run 12.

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

The chip team receives the views below. Release 2.3's are made by ``make views``
from L25 in the clean clone of run 20, release 2.2's from L23 in the clean clone of
run 19, release 2.1's from the final layout that run 15 signs off, and release 2.0's
from the run 12 layout. Release 1.2's were made from the run 09 layout (``make
eco-views`` at commit d2843ff, in ``build/views_eco``) and release 1.1's from the
run 07 layout, without the 162 MHz constraints.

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
``mdu_162.func.sdc``                                      functional mode at 162 MHz (2.0 on)
========================================================  ===================================

Each corner's model and SPEF are written in a session of their own that loads only
that corner's libraries. There is one GDS, one netlist, one abstract and one pin
order for both grades of releases 2.0 to 2.3.

2 Outline and abstract
======================

The die is 3,114.72 x 778.68 um, a 4:1 rectangle of 2,425,370 um2, and the core
inside it is 3,094.56 x 756.00 um. The block fits the strip between the frame-store
fetch unit on its north edge and the refinement stage on its south edge.

``mdu.lef`` gives the size, the 303 signal pins with their antenna data, the two
supply pins and one blockage on each of Metal1 to TopMetal1 that covers the whole
die. The chip can therefore route over the block on TopMetal2 only. The abstract
of release 2.3 (run 20) has the same size, pins and blockages. The layers are used
as the table shows, with the routed signal wire of run 20 (389,762 vias in all),
run 19 (400,778 vias) and run 15 (393,159 vias).

==========  ======================================  ============  ============  ============
Layer       Use in the block                        Release 2.3   Release 2.2   Release 2.1
                                                    (um, run 20)  (um, run 19)  (um, run 15)
==========  ======================================  ============  ============  ============
Metal1      cell pins, supply rails                 0             0             0
Metal2      signals, north and south pins           676,842       673,068       655,319
Metal3      signals, west pins                      1,246,486     1,380,352     1,354,771
Metal4      signals, SRAM supply pins               670,682       684,282       662,870
Metal5      signals, supply straps over the SRAMs   1,334,181     1,508,637     1,480,335
TopMetal1   supply straps, the block's supply pins  0             0             0
TopMetal2   not used, reserved for the chip         0             0             0
==========  ======================================  ============  ============  ============

Release 1.2 added 2,166 um of signal wire on Metal2 and 1,592 um on Metal3 to
release 1.1's layout.

The block's GDS holds no fill and no slits. Fill of every layer, over the block's
area too, is the chip's, and so is the global density. The table gives each
layer's drawn area in the block, the macros' own shapes included, and its density
over the die, measured on release 2.3's GDS by ``scripts/report_density.py``
(``make density-report``, run 20), with release 2.2's density (run 19) beside it.
The kit's density rules in the sign-off command (``make decks``, over an hour, no
part of ``make signoff``) were not run on L25's GDS. On the GDS of releases 2.0,
2.1 and 2.2 (runs 14, 15 and 19) they failed the same eight global minima, AFil.g,
M1.j, M2.j, M3.j, M4.j, M5.j, TM1.c and TM2.c, one marker each over the die, and
release 2.3's densities stand below the same minima. Beside the figures stand the
kit's global range and the area that fill must add for the block's area to reach
the range's minimum on its own. The SRAM macros take 19.6% of the die, and the chip
cannot fill inside them, so the last column gives that area as a share of the rest
of the die (1,950,611 um2).

==========  ==========  =======  =======  =======  =============  ==========
Layer       Drawn       Density  2.2      Kit's    Fill to add    Share of
            (um2)       (%)      (%)      range    (um2)          the rest
==========  ==========  =======  =======  =======  =============  ==========
Activ       803,984     33.15    33.58    35-55    44,895         2.3%
GatPoly     520,147     21.45    22.07    15 min.  0              0
Metal1      675,301     27.84    27.78    35-60    173,578        8.9%
Metal2      330,429     13.62    13.59    35-60    518,450        26.6%
Metal3      451,162     18.60    19.71    35-60    397,717        20.4%
Metal4      369,140     15.22    15.35    35-60    479,739        24.6%
Metal5      365,443     15.07    16.52    35-60    483,437        24.8%
TopMetal1   321,492     13.26    13.26    25-70    284,851        14.6%
TopMetal2   0           0        0        25-70    606,343        31.1%
==========  ==========  =======  =======  =======  =============  ==========

The kit's rules for any 800 x 800 um window (25 to 75% on Metal1 to Metal5, 25 to
65% on Activ) gave no marker on the block of releases 2.0, 2.1 or 2.2, which is
778.68 um high, less than one window. Windows of 800 um stepped by 400 um along the
block and clipped to the die hold 7.8 to 24.0% on Metal2 to Metal5, 25.5 to 30.3%
on Metal1 and 31.0 to 34.4% on Activ in release 2.3 (release 2.2: 10.1 to 25.7% on
Metal2 to Metal5, 26.6 to 30.3% on Metal1 and 33.2 to 34.3% on Activ), so the
chip's fill must also raise every window that covers the block.

3 Pins
======

``mdu.pins`` is the hand-off pin file, unchanged in releases 2.1 to 2.3, which
add no pin. The memory test is reached through the AHB-Lite slave, and no BIST
signal reaches a pin. The placement follows the file exactly. The floorplan check
(``make check-floorplan``) of L25's placement in run 20 found 303 pins written,
none missing and none off its written edge, layer or position, as did the checks of
every layout since release 2.0 (runs 14, 15 and 19). Each
pin is a 0.20 x 0.72 um shape at the die edge. Positions are pin centres in um from
the die's lower-left corner, rising in x on the north and south edges and in y on
the west edge. The groups are listed below.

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

``desc_data`` bits 20 to 31, 47, 78, 79, 110 and 111 are reserved and always zero
(the MDU functional specification, section 6). Bit 46 is zero in releases 1.0 and
1.1 and is ``cost_ceiling`` from release 1.2 on (section 11). ``ahb_haddr[1:0]``,
``ahb_hsize`` and ``ahb_htrans[0]`` are not read (the MDU interface, section 2.3),
nor ``ahb_hwdata[31:30]`` from release 2.1 on, where MBIST_CTRL takes bits 29:16
(``ahb_hwdata[31:16]`` in release 2.0). These ports are connected as usual.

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

Releases 2.1 to 2.3 keep this grid. The sign-off of run 20 analysed release
2.3's static drop with each rail fed as an ideal source over all of its pin shapes,
VDD over its 158 and VSS over its 153, as runs 19 and 15 did for releases 2.2 and
2.1. That stands for a feed along the whole length of every strap. The table gives
the drop at the typical corner on the sustained workload and, for the memory test,
over a test of all six banks (section 9). The memory test figures come from the
memory test's study configuration on each layout.

=======  ================================  =======  ==============  ==============
Release  Case                              Power    VDD             VSS
                                           (mW)     (%, mV)         (%, mV)
=======  ================================  =======  ==============  ==============
2.3      workload, 162 MHz (run 20)        87.91    0.194%, 2.323   0.168%, 2.012
2.3      workload, 135 MHz (run 20)        73.40    0.161%, 1.937   0.140%, 1.677
2.3      memory test, 162 MHz (run 20)     58.93    0.059%, 0.706   0.054%, 0.644
2.2      workload, 162 MHz (run 19)        89.58    0.075%, 0.903   0.093%, 1.110
2.2      memory test, 162 MHz (run 19)     58.21    0.050%, 0.602   0.091%, 1.090
2.1      workload, 162 MHz (run 15)        93.28    0.092%, 1.100   0.075%, 0.897
2.1      memory test, 162 MHz (run 15)     58.5     0.051%, 0.613   0.047%, 0.565
=======  ================================  =======  ==============  ==============

In release 2.3 the worst point on the workload, at both clocks, is the east spine
buffer beside the engines' clock gate at the trunk's end, at (1,154.64, 522.15) um
on VDD and at (1,154.64, 525.03) um on VSS. At 162 MHz its drop is 2.6 times release
2.2's worst on VDD and 1.8 times on VSS, and the cause was not traced. In the memory
test the worst VDD point is at (1,678.56, 558.95) um and the worst VSS point at
(1,157.72, 600.72) um, the root buffer of a gated tree. Release 2.2's worst points
on the workload were (2,811.33, 521.47) um on VDD and (16.08, 374.61) um on VSS, the
first ``core_clk`` trunk buffer beside the clock pin, and release 2.1's
(2,817.49, 461.49) um and (1,110.28, 600.81) um. The drop at 135 MHz was not
analysed for release 2.1, and none is given here for release 2.2, whose 135 MHz
power lies below its 162 MHz figure.

Drops are given in per cent of 1.2 V and in mV. The specification allows 3% on
each rail. A chip feed with fewer points than the analysed one will drop more. The
drop with the chip's real feed points was not analysed, and the drops of the block
and of the chip's grid add.

5 Clocks
========

``core_clk`` enters on the west edge at y = 375.27 um and ``fabric_clk`` at
365.19 um. Inside, in the layouts of releases 2.2 and 2.3, a size-16 buffer at the
``core_clk`` pin drives a trunk on wide Metal4 and Metal5 wire to a second size-16
buffer at the trunk's end, where the engines' clock gate stands, about 1,150 um east
of the pin in release 2.3 (1,510 um in release 2.2). Two spine buffers beside that
gate drive a spine into each wing, each with three branch drivers (the MDU design
plan, section 14.4.1). In release 2.3 three of the six branch drivers, which the
tree builder gave 13, 13 and 14 loads, drive them through two size-16 buffers each,
so that no driver has more than eight loads. The tree stage of release 2.3 splits
every gated tree's leaf group that spans more than 200 um before it places the
leaves, which gives the 115 gated trees 532 size-4 and 211 size-8 leaf buffers
(run 20). In release 2.0's layout five strong buffers carried ``core_clk`` from its
pin to (1,701, 446) um, a little east of the die's centre, and the engines' clock
gate, with 3,177 registers behind it, stood at that trunk's end. Each register group
that holds its value has a clock gate of its own next to it, each fed from the free
clock, so no register stands behind two gates: 116 gates in releases 2.2 and 2.3
(the scan reach run on the final netlist, runs 19 and 20), 109 in release 2.1, 99 in
release 2.0 and 97 in release 1.1. The seven new gates of release 2.2 are the memory
test controller's gate and a gate in each bank's collar for the injected bit's mask.
The ten new gates of release 2.1 are the collars' data gates, one a bank, and the
gates of the memory test's crossing and of its registers in the AHB-Lite slave.
``fabric_clk`` has a tree of its own from its pin. The pins load the chip's tree
with 18.8 fF (``core_clk``) and 11.5 fF (``fabric_clk``) in release 2.3's
``mdu.slow.lib`` (run 20), against 18.8 and 10.0 fF in release 2.2's (run 19).

The insertion delay of each clock is given below by corner. The sign-off figure is
the mean clock arrival over all registers of the clock, in run 20 for release 2.3,
run 19 for release 2.2 and run 15 for release 2.1. The model figures are the
earliest and latest clock tree path in the timing models at zero input slew, over
both edges of the clock pin, from the views of run 20 and run 19. Those of release
2.1's models were not measured here. Release 2.0's sign-off figures at slow were
2.425 ns for ``core_clk`` and 0.791 ns for ``fabric_clk`` (run 12), and release
1.1's 2.328, 1.480 and 1.000 ns for ``core_clk`` (run 07).

==============  ======  ============  ==============  ============  ==============  ============
Clock           Corner  2.3,          2.3, model      2.2,          2.2, model      2.1,
                        sign-off      (ns, run 20)    sign-off      (ns, run 19)    sign-off
                        (ns, run 20)                  (ns, run 19)                  (ns, run 15)
==============  ======  ============  ==============  ============  ==============  ============
``core_clk``    slow    1.834         1.187 to 2.156  2.111         1.422 to 2.474  2.104
``core_clk``    typ     1.201         0.786 to 1.375  1.391         0.943 to 1.575  1.343
``core_clk``    fast    0.833         0.558 to 0.924  0.971         0.666 to 1.089  0.912
``fabric_clk``  slow    0.864         0.701 to 0.842  0.922         0.798 to 0.909  0.855
``fabric_clk``  typ     0.541         0.442 to 0.526  0.581         0.497 to 0.584  0.535
``fabric_clk``  fast    0.361         0.294 to 0.350  0.393         0.329 to 0.396  0.354
==============  ======  ============  ==============  ============  ==============  ============

The release 2.3 models also carry the clock tree paths of the 48 falling-edge
flip-flops (section 8) as negative-unate arcs of the ``core_clk`` pin: 1.788 to
2.178 ns at slow, 1.125 to 1.402 ns at typical and 0.747 to 0.951 ns at fast
(release 2.2: 2.070 to 2.322, 1.310 to 1.482 and 0.885 to 1.000 ns). Their latest
paths end 0.022 ns (slow) and 0.027 ns (typical and fast) after the latest of the
ranges above.

The ``core_clk`` tree of release 2.3 reaches its registers 0.277 ns earlier than
release 2.2's at the slow corner, and 0.190 and 0.138 ns earlier at the typical and
fast corners, and the ``fabric_clk`` tree 0.058, 0.040 and 0.032 ns earlier. The
MDU design plan, section 14.4, aimed at 1.6 ns at slow, and that aim is still
missed (section 14). A chip that balanced its tree against release 2.2's model must
balance it again against release 2.3's.

The mean ``core_clk`` path splits by corner into the parts below, on the sign-off
parasitics of each layout: release 2.3's over its 7,699 ``core_clk`` flip-flops
(``make report-insertion`` on the sign-off parasitics of L25, run 20), release
2.2's over 7,689 (on L23's, run 18) and release 2.1's at slow over 7,593 (run 16,
as the MDU design plan, section 14.4, gives it). Each part holds its cells and the
wire into them. The clock gates stand on 93% of the paths in releases 2.2 and 2.3.
The 298 port registers average 1.832, 1.178 and 0.806 ns at slow, typical and fast
in release 2.3 (release 2.2: 2.157, 1.413 and 0.982 ns).

=======  ======  ======  ========  ======  ======  ======
Release  Corner  Trunk   Branches  Gates   Leaves  Mean
=======  ======  ======  ========  ======  ======  ======
2.3      slow    0.451   0.955     0.237   0.190   1.833
2.3      typ     0.305   0.623     0.154   0.119   1.201
2.3      fast    0.217   0.433     0.103   0.080   0.833
2.2      slow    0.510   1.157     0.256   0.188   2.111
2.2      typ     0.349   0.760     0.164   0.118   1.391
2.2      fast    0.253   0.529     0.110   0.079   0.971
2.1      slow    0.734   1.007     0.209   0.154   2.104
=======  ======  ======  ========  ======  ======  ======

Figures are in ns. The trunk of release 2.3 has two levels, as release 2.2's, and is
0.059 ns shorter, with its end about 1,150 um from the pin against 1,510 um. Its
branches have 5.40 levels against 6.07 and are 0.202 ns shorter. Release 2.0's mean
at slow was 2.425 ns, of which 0.788 ns in its trunk of five levels (run 14). The
port registers of each clock are clocked close to their mean. The table gives the
largest distance of a port register's clock arrival from the mean, at the sign-off
of run 20 for release 2.3 and of run 19 for release 2.2, with run 15's largest
figure of each row for release 2.1. Run 20 counts 298 ``core_clk`` and 123
``fabric_clk`` port registers in functional mode, 14 and 2 in shift mode, and 1,558
and 150 in capture mode, where every register that a reset pin reaches is one (run
19: 298 and 123, 14 and 2, 1,557 and 150; run 15: 298 and 123, 14 and 2, 1,556 and
151). The ``fabric_clk`` port registers added in release 2.1 are the memory test's
registers in the AHB-Lite slave.

==============  ======  ======  ======  =======  ======  ======  =======  ========
Clock           Corner  2.3,    2.3,    2.3,     2.2,    2.2,    2.2,     2.1,
                        func    shift   capture  func    shift   capture  largest
==============  ======  ======  ======  =======  ======  ======  =======  ========
``core_clk``    slow    0.219   0.217   0.350    0.234   0.249   0.297    0.252
``core_clk``    typ     0.147   0.145   0.212    0.160   0.184   0.205    0.141
``core_clk``    fast    0.111   0.110   0.126    0.126   0.140   0.164    0.096
``fabric_clk``  slow    0.025   0.022   0.025    0.041   0.017   0.041    0.054
``fabric_clk``  typ     0.015   0.011   0.015    0.030   0.008   0.030    0.038
``fabric_clk``  fast    0.011   0.003   0.011    0.028   0.008   0.028    0.025
==============  ======  ======  ======  =======  ======  ======  =======  ========

Figures are in ns and hold for both grades, since the layout is one. The MDU design
plan, section 3, sets a target of 0.300 ns. The largest of release 2.3, 0.350 ns in
capture at the memory test crossing's ``received[7]`` register, is run 20's port
skew figure and lies above that target. The sign-off allows 1.2 ns in shift and
capture, which run at 40 ns, and 0.5 ns in functional mode, where the largest is
0.219 ns, at the pixel loader's ``word_last`` register. The project's clock check
(``make check-clock``, on the flow's own extraction) puts release 2.3's 306
``core_clk`` port registers within 0.248 ns of their mean at slow, 0.170 ns at
typical and 0.130 ns at fast (run 20). Release 2.2's largest, 0.297 ns in capture at
the memory test crossing's ``received[9]`` register, was run 19's port skew figure,
its largest in functional mode 0.234 ns (``u_ref_loader.word_data[37]``), and its
clock check gave 0.272 ns at slow. The 2.1 column takes the largest of run 15's
three modes, in capture at every ``core_clk`` corner.

The clock slew at the register clock pins is at most 109.5 ps at the typical corner
in run 20, at the current buffer's ``row_half1[46]`` register, so each of the 7,954
register clock pins stays inside the block's limit of 150 ps. Release 2.2's largest
was 108.8 ps (run 19) and release 2.1's 55.5 ps (run 15).

Each bank's clock pin takes the clock ahead of its read registers, as since release
2.0 (the MDU design plan, section 12.3). On the sign-off parasitics of L25 (``make
study``, run 20) the advance is 0.340 to 0.456 ns over the six banks, after the
clock ECO stage of section 14 put one size-1 buffer before the clock pin of each of
three banks (the current buffer, the neighbour bank and ``top1``). Release 2.2's
advance was 0.347 to 0.468 ns (on L23's parasitics, run 18), release 2.1's 0.351 to
0.398 ns (on the parasitics that run 15 signs off) and release 2.0's 0.339 to
0.387 ns (on run 12's).

``fabric_clk`` is asynchronous to ``core_clk``. Configuration and status cross
between them by four-phase handshakes through two-stage synchronizers (the MDU
interface, section 5). The chip has no timing relation to balance between the two
clocks and must not relate them in its constraints.

6 Resets
========

``core_rst_n`` and ``fabric_rst_n`` are active low. Each is asserted asynchronously
and released by a two-stage synchronizer clocked by its own domain, so the
synchronizer's output rises at the second edge of that clock after the pin rises
and the domain's registers leave reset at the third. The clock must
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
``fabric_rst_n``  No address phase is captured.           An address phase from the third edge on
                  ``ahb_hreadyout`` is low and            is captured and performed. Unless the
                  ``ahb_hresp`` high.                     slave is selected there with
                                                          ``ahb_hready`` high, one more ERROR
                                                          cycle follows, then OKAY; an IDLE or
                                                          BUSY transfer there gets OKAY with no
                                                          wait state. Software registers are at
                                                          their reset values, and the core keeps
                                                          its configuration.
================  ======================================  ======================================

After a core reset the core asks for a configuration set. The fabric side answers
with the last committed set if one was committed since the last fabric reset.
Otherwise software must commit a set before the first picture can run. In test mode
``test_mode`` bypasses both synchronizers, so the reset pins reach the flip-flops
directly.

From release 2.1 a core reset also ends a memory test or its request, and
MBIST_STATUS then reads ABORTED. A fabric reset does not stop a test that runs in
the core; the test runs to its end with ``pix_ready`` low (the MDU interface,
sections 4.1 and 4.2).

Release 2.3 captures and performs an address phase at the third ``fabric_clk`` edge
after ``fabric_rst_n`` rises, as the table gives it, where release 2.2 dropped it
and gave its data phase a one-cycle ERROR response (the MDU interface, section 4.2).
After a core reset, a header with ``first`` set now starts the picture also when a
stream error abandons its macroblock, and the next macroblock loaded whole takes the
configuration set, where release 2.2 ran that picture on the cleared set (the MDU
functional specification, section 2.2). The testbench's core and fabric reset runs
pass on release 2.3's RTL and on its synthesized and final netlists (run 20).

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

The models give ``desc_valid``'s clock-to-output at its smallest load and input
slew as below, in the late arcs of release 2.3's views (run 20). Release 2.2's
models gave 3.834, 2.324 and 1.477 ns rising at slow, typical and fast, at smallest
loads of 20.3, 18.2 and 16.0 fF (run 19), and release 2.1's 3.741, 2.263 and
1.449 ns (run 16).

======  ===========  ============  =============
Corner  Rising (ns)  Falling (ns)  Smallest load
======  ===========  ============  =============
slow    2.532        2.515         10.3 fF
typ     1.623        1.615         9.2 fF
fast    1.107        1.100         8.1 fF
======  ===========  ============  =============

The models and the three SPEF views use the kit's nominal extraction rules at every
corner. The sign-off scales wire capacitance by 1.12 at slow and 0.88 at fast. From
release 2.1 the layout's own timing uses the same factors, and from release 2.2 its
routed repair does too (section 14). The worst slacks of release 2.3 by mode and
corner are listed below, from run 20 at both grades on the same layout. Shift and
capture run at 40 ns in both grades, so their figures are the same in both, and hold
is the same in both. Release 2.2's worst figures (run 19 at 162 MHz and run 18's
slack check at 135 MHz) and release 2.1's (run 15) stand in the last two columns,
as setup at 135 and 162 MHz and then hold.

========  ======  ========  ========  ========  =======================  =======================
Mode      Corner  2.3,      2.3,      2.3,      2.2 (ns)                 2.1 (ns)
                  setup     setup     hold
                  135 MHz   162 MHz   (ns)
                  (ns)      (ns)
========  ======  ========  ========  ========  =======================  =======================
func      slow    +1.354    +0.120    +0.237    +1.413 / +0.179, +0.182  +1.381 / +0.147, +0.287
func      typ     +2.472    +1.238    +0.147    +2.483 / +1.473, +0.133  +2.891 / +1.657, +0.153
func      fast    +2.843    +1.829    +0.056    +2.839 / +1.888, +0.099  +3.352 / +2.118, +0.086
shift     slow    +8.379    +8.379    +0.237    +7.870, +0.183           +28.065, +0.291
shift     typ     +8.801    +8.801    +0.147    +8.532, +0.133           +28.692, +0.164
shift     fast    +9.058    +9.058    +0.056    +8.906, +0.099           +29.053, +0.079
capture   slow    +8.379    +8.379    +0.237    +7.870, +0.182           +23.655, +0.291
capture   typ     +8.801    +8.801    +0.147    +8.532, +0.133           +26.019, +0.164
capture   fast    +9.058    +9.058    +0.056    +8.906, +0.099           +27.325, +0.079
========  ======  ========  ========  ========  =======================  =======================

The worst setup of release 2.3 at the slow corner in functional mode is, at both
grades, the frame loop's best vector into the predictor's neighbour register
(``u_cost_select.best_frame_dx[5]`` to ``u_predictor.neighbour_c[16]``). In shift
and capture it is a half-cycle path at every corner, ``scan_in[3]`` into a
falling-edge flip-flop at the head of chain 3 (``din_fall_odd[1]`` of the neighbour
bank's collar), which takes its scan input at the falling edge of ``core_clk``,
20 ns after the rising edge. With the scan inputs' budget of 10 ns, 8.379 ns remain
at slow. In release 2.2 the worst setup at slow in functional mode was, at both
grades, a memory test path inside the neighbour bank's collar (``compare_inject`` to
``mbist_fail``), and in shift and capture the same half-cycle path into
``din_fall_even[3]`` of bank bot0's collar.

The worst hold of release 2.3 is +0.056 ns at the fast corner in every mode, inside
the block: engine 6's ``chain_out[13]`` register into the scan input of engine 9's
``row_sum[10]``, a scan path that every mode times. The same path is the worst at
typical (+0.147 ns). At slow the worst is +0.237 ns, the memory test controller's
``address[4]`` into the scan input of ``inject_row[6]`` in the current buffer's
collar. The worst output hold is +0.159 ns at fast (``ahb_hrdata[21]``, functional
and capture modes). The worst hold of release 2.2 was +0.099 ns at fast, also a scan
path inside the block (the neighbour bank collar's ``compare_inject`` into the scan
input of ``compare_odd`` in the current buffer's collar), and that of release 2.1
+0.079 ns (release 2.0: +0.102 ns), in shift mode at the fast corner (the same
figure in capture) on a port path, ``scan_in[0]`` into chain 0's first flip-flop.
The minimum budget of 0.0 ns of the scan inputs must be met at the chip in every
release. In release 2.1 the worst functional hold lay inside the block at every
corner, from a bank collar's access register to the macro's ``A_BIST_MEN`` pin.

The port paths have the setup slack below at the slow corner, by the path class
report (``make study``) on the slow parasitics of the sign-off: for release 2.3 on
L25's (run 20) and for release 2.2 on L23's (run 18), at both periods, and for
release 2.1 run 15's. The report reads release 2.3's worst output path,
``desc_data[50]``, 0.155 ns lower than sign-off, which gives it +2.470 ns at
135 MHz and +1.236 ns at 162 MHz (run 20). It read release 2.2's worst,
``desc_data[102]``, 0.03 ns lower than sign-off's +1.986 and +0.752 ns.

=============================  ========  ========  ========  ========  ========  ========  ===================
Ports                          2.3,      2.3,      2.2,      2.2,      2.1,      2.1,      Worst path, 2.3
                               135 MHz   162 MHz   135 MHz   162 MHz   135 MHz   162 MHz
=============================  ========  ========  ========  ========  ========  ========  ===================
``pix_*`` into the block       +2.192    +0.958    +1.875    +0.641    +2.638    +1.404    ``pix_last``
``desc_ready``                 +1.432    +0.198    +2.179    +0.945    +2.270    +1.036    into the output
                                                                                           select
``desc_valid``, ``desc_data``  +2.315    +1.081    +1.956    +0.722    +1.856    +0.622    ``desc_data[50]``
=============================  ========  ========  ========  ========  ========  ========  ===================

Figures are in ns. The pixel inputs take back 0.32 ns of the 0.76 ns that release
2.2 lost against release 2.1 with its new clock tree and placement, and
``desc_ready`` keeps 0.75 ns less inside the block than in release 2.2. None of
these changes was traced to its cause. The budgets outside the block, 3.3 ns for the
pixel inputs and 3.0 ns for ``desc_ready``, stand as before. Release 2.2's worst
pixel path was ``pix_data[40]`` and its worst output path ``desc_data[102]``.

8 Test
======

Every flip-flop is a scan flip-flop but six. Eight chains run from ``scan_in[i]`` to
``scan_out[i]``, each within one clock. The chains of the final 2.3 layout are
listed below, 7,948 flip-flops in all (7,938 in release 2.2, 7,794 in release 2.1,
7,417 in release 2.0, 7,248 in release 1.1), as the floorplan check of L25 and the
scan reach run on its netlist count them (run 20). The 27 spare flip-flops (section
10) stand in no chain, nor do the six registers that drive the banks' ``A_BIST_EN``
pins, one a bank, which the MDU interface, section 6.2, keeps out of the chains so
that ``A_BIST_EN`` stays low in shift and capture. The scan-shift simulation of
L25's final netlist (``make scan-sim-final``, run 20) flushed every chain, 9 of 9
checks passed. Run 20's gate-level simulations passed, 24 of 24. Run 15's own
gate-level simulations of release 2.1 did not run to a result (section 17).

=========  ==============  =========  ============  =========  ============  ==========
Chain      Clock           2.3        Falling-edge  2.2        Falling-edge  2.1
                           (run 20)   at the head   (run 19)   at the head   (run 15)
=========  ==============  =========  ============  =========  ============  ==========
0          ``core_clk``    1,105      16            1,104      16            1,083
1          ``core_clk``    1,106      0             1,104      1             1,084
2          ``core_clk``    1,106      0             1,105      7             1,084
3          ``core_clk``    1,106      14            1,104      8             1,084
4          ``core_clk``    1,106      2             1,105      0             1,084
5          ``core_clk``    1,106      16            1,104      16            1,084
6          ``core_clk``    1,106      0             1,105      0             1,084
7          ``fabric_clk``  207        0             207        0             207
=========  ==============  =========  ============  =========  ============  ==========

From release 2.2 the 48 registers that drive the banks' ``A_BIST_DIN`` pins load on
the falling edge of ``core_clk`` (section 14). They are scan flip-flops clocked
through an inverter in each bank's collar, and the stitch puts them at the heads of
chains 0, 3, 4 and 5 in release 2.3 (chains 0, 1, 2, 3 and 5 in release 2.2), as the
floorplan check of each layout counts them in the table. A run of falling-edge
flip-flops at a chain's head shifts one stage a cycle, and the first rising-edge
flip-flop takes the last of them half a period later, so no chain needs a lockup
latch (the MDU design plan, section 14.3). The first flip-flop of these chains
therefore takes ``scan_in`` at the falling edge of ``core_clk``, 20 ns after the
rising edge. Under the tester's timing set below, 8.379 ns of setup remain at slow
(run 20). A pattern set must model these flip-flops as falling-edge ones, as
``mdu.v`` shows them.

The chains were stitched by location, and their order is that of ``mdu.v``. Shift
runs at 25 MHz on both clocks with ``scan_en`` and ``test_mode`` high. In shift every
clock gate is open and the reset synchronizers are bypassed, so both resets must
stay high while the chains shift. While ``scan_en`` is high no bank is accessed,
whatever the chains hold. The scan ports take 10 ns of the 40 ns shift period.

Capture runs at 25 MHz on both clocks with ``test_mode`` high and ``scan_en`` low,
and is a timed mode of its own since release 1.1 (``mdu.capture.sdc``). The reset
pins reach the flip-flops directly, so their release is timed by recovery and
removal at every flip-flop against the pin's own clock. The tester's timing set is
that of shift: every input, the resets included, changes at most 10 ns after the
clock edge and never before it, and every output is strobed 10 ns before the next
edge.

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

8.1 Clock gates in capture
--------------------------

From release 2.1 every clock gate's test enable is ``scan_en`` alone (the MDU
interface, section 6.1). In shift every gate is open, so every flip-flop shifts. In
capture each gate follows its functional enable: a register behind a gate whose
enable is low keeps its scan-loaded value, so a scan pattern sees a stuck-at fault
in the logic that forms the enable. No gate is kept on ``test_mode``. Up to release
2.0 the test enable was ``test_mode`` or ``scan_en``, every gate was open in capture,
and no such fault could be seen. A program written for release 2.0 expects every
register to capture; from release 2.1 its expected unload values must follow the
gates, which the netlist ``mdu.v`` gives. Release 2.2's seven new gates (section 5)
also take ``scan_en`` alone as their test enable.

From release 2.2 the memory test's controller and collars follow their functional
next state in capture, so a scan pattern observes their sequencer, address, data
and compare registers. What guards the arrays stays on ``test_mode``: the BIST
enables at the macro pins, the input of the ``A_BIST_EN`` registers, the hold term
of the test's run flag and each collar's access register. No bank is therefore
accessed in capture, whatever the chains hold (section 8.2).

The reach of scan was measured by a fault simulation of the final netlist of each
release (``make scanreach-final`` on the 2.3 netlist in run 20, on the 2.2 netlist
in run 19 and on the 2.1 netlist in run 16; ``make scanreach-ref`` checks the
simulator against the kit's cell models in the simulator, and passed on the 2.3, 2.2
and 2.1 netlists with 8 patterns). The figures are random-pattern figures, 4,096
random scan loads with one capture of each clock, ``core_clk`` first, seed 1, and no
ATPG tool was run, so they are a floor for a test program, not its coverage. The
fault list holds every connected input and output pin of every standard cell, stuck
at 0 and at 1; the SRAM pins are left out and their read data taken as known to the
tester.

========================================  ==================  ==================  ==================
Figure                                    2.3, final netlist  2.2, final netlist  2.1, final netlist
                                          (run 20)            (run 19)            (run 16)
========================================  ==================  ==================  ==================
Clock gates                               116                 116                 109
Gate enable faults detected, stuck-at 0   116 of 116          116 of 116          109 of 109
Gate enable faults detected, stuck-at 1   115 of 116,         115 of 116,         108 of 109,
                                          1 exempt            1 exempt            1 exempt
Pin faults in all                         337,340             337,198             334,336
Sample of 10,000, detected                8,165               8,211               8,149
Share, 95% Wilson interval                81.65% (80.88 to    82.11% (81.35 to    81.49% (80.72 to
                                          82.40%)             82.85%)             82.24%)
Whole list, detected                      81.57%              81.68%              82.00%
========================================  ==================  ==================  ==================

The one enable fault left, ``u_cost_select.u_best_gate`` GATE stuck at 1, is
redundant: the best registers' own load condition holds the gate's enable, so an
open gate with that enable low loads nothing new. It is exempt from the bar that
every other enable fault be detected, which release 2.0 fails with 0 of 197 and
releases 2.1 to 2.3 meet. On release 2.3's final netlist a formal proof (``make
scanreach-redundant``, 53 s in run 20, 76 s on release 2.2's in run 19) shows it
redundant over every scan-loadable state of the 88 registers behind the gate. In
release 2.1 the exemption rested on reading the design and on no detection in 16,384
random patterns.

The stuck-at share fell from 85.2% in release 2.0 (run 12's netlist, 85.23% of the
sample) to 81.5% in release 2.1 because the memory test's controller and collars
added logic that capture could not reach: their access enables were cleared by
``test_mode``, which is high in capture. Release 2.2 lets capture reach that logic,
and its sampled share rises only to 82.11%, and release 2.3's is 81.65%. Release
2.0's 85.2% was release 2.2's aim and is missed. Of the 2.3 sample's 1,835 faults
not seen by capture, 918 are seen by a shift cycle (the chain test), 376 are never
excited (mostly reset pins and the reset and test-control trees, which capture
holds inactive), 130 have no path to an output or a chained flip-flop and 411 are
excited and observable but not seen by these patterns (2.2: 1,789, of which 878,
360, 131 and 420). On the netlist of an earlier 2.2 layout, run 18 traced about
9,900 undetected faults of the whole list to the collars' 64-bit compare and mask,
of whose faults 26% are detected. One compare bit shows only when the other 63
agree, and random patterns seldom give that.

8.2 SRAM test
-------------

Up to release 2.0 the SRAMs' BIST ports were tied off inside their wrappers, and the
arrays had no test access beyond their functional use. From release 2.1 each
macro's BIST port is driven by a collar in its bank wrapper, and a March C- test of
any set of the six banks, with a solid and a checkerboard background, runs on the
chip's functional clocks (the MDU functional specification, section 8). No BIST
signal reaches a block pin: software starts the test and reads its result over the
AHB-Lite slave, in two registers added to the map at the addresses that release 2.0
left unmapped and read as zero.

=======  ============  ======  ========  ==================================================
Offset   Register      Access  Reset     Fields
=======  ============  ======  ========  ==================================================
0x18     MBIST_CTRL    RW      0x3F00    START (bit 0), INJECT (1), INJECT_BANK (4:2),
                                         BANKS (13:8, all six at reset), INJECT_ADDR
                                         (23:16), INJECT_BIT (29:24)
0x1C     MBIST_STATUS  R       0         RUNNING (bit 0), DONE (1), ABORTED (2),
                                         REFUSED (3), FAIL (13:8, one bit a bank),
                                         FIRST_BANK (18:16), FIRST_ADDR (31:24)
=======  ============  ======  ========  ==================================================

The MDU interface, section 3, gives the fields and section 5.1 the crossing of the
request and of its result. A test takes 5,127 ``core_clk`` cycles whichever banks
are selected, 31.65 us at 162 MHz and 37.98 us at 135 MHz, and no picture is
searched during it. Releases 2.2 and 2.3 keep that count (the testbench's figure in
run 20) and the registers, fields and program of release 2.1. A test
program starts a test and reads its result as follows (the MDU interface, section
6.3):

1. Bring the core to idle: no picture in flight, every descriptor taken and no
   pixel word offered, or a core reset released.
2. Write MBIST_CTRL once with BANKS, INJECT and the injection fields and START set.
   INJECT set injects one fail into the compare of a good array, which shows the
   compare and report path.
3. Read MBIST_STATUS until RUNNING reads 0.
4. Read the outcome in the same word. DONE 1: FAIL gives the banks that failed, and
   FIRST_BANK and FIRST_ADDR the first fail when FAIL is not zero; with INJECT set
   on good arrays FAIL holds the injected bank alone. REFUSED 1 with DONE and
   ABORTED 0: the core was not idle or BANKS was zero, and nothing was tested.
   ABORTED 1: a core reset ended the test, and its result is lost.
5. Send a first-of-picture header before the next picture. The core drops every
   word until one arrives; the committed configuration stays in force.

The test runs in functional mode, with ``test_mode`` and ``scan_en`` low;
``test_mode`` holds every bank's BIST enables low. The banks' contents are undefined
after a test. The test does not exercise the macros' bit-mask path, since
``A_BIST_BM`` is tied high.

In release 2.2 the controller's and the collars' registers stand behind clock gates
that are open only while a request, its decision, a test or its drain is in
progress, and ``A_BIST_DIN`` comes from a falling-edge register stage next to the
pins (section 14). A rise of ``test_mode`` in mid-test gates every bank's enables at
once and ends the test for good, and its fall does not resume it. The test's
result is then undefined (the MDU functional specification, section 8.9).

9 Power
=======

Sign-off measured power on the testbench's sustained workload, six frame and six
field macroblocks back to back, in functional mode at the typical corner (1.20 V,
25 C). For release 2.3 it ran in run 20 with ``core_clk`` at 135 MHz (a run of
258,824 ns) and at 162 MHz (215,766 ns), with activity on all 171,951 pins. For
release 2.2 it ran at 162 MHz in run 19 (activity on 171,880 pins) and at 135 MHz in
run 18's power check of the same layout, and for release 2.1 in run 15 and in run
15's timing and power, over the same two runs. Activity came from a run without
cell delays, so glitch power is left out. The split is given below as the
sign-off's power check gives it.

=================  ========  ========  ========  ========  ========  ========
By kind            2.3,      2.3,      2.2,      2.2,      2.1,      2.1,
                   135 MHz   162 MHz   135 MHz   162 MHz   135 MHz   162 MHz
                   (mW)      (mW)      (mW)      (mW)      (mW)      (mW)
=================  ========  ========  ========  ========  ========  ========
Internal           50.97     61.03     51.37     61.50     53.63     64.23
Switching          22.42     26.87     23.42     28.06     24.23     29.04
Leakage            0.013     0.013     0.013     0.013     0.013     0.013
Total              73.40     87.91     74.80     89.58     77.87     93.28
=================  ========  ========  ========  ========  ========  ========

The same totals split by group of cells as follows.

=================  ========  ========  ========  ========  ========  ========
By group           2.3,      2.3,      2.2,      2.2,      2.1,      2.1,
                   135 MHz   162 MHz   135 MHz   162 MHz   135 MHz   162 MHz
                   (mW)      (mW)      (mW)      (mW)      (mW)      (mW)
=================  ========  ========  ========  ========  ========  ========
Clock              14.39     17.21     14.61     17.46     17.18     20.56
Sequential         40.02     47.93     40.55     48.56     41.35     49.52
Combinational      14.88     17.84     15.54     18.64     15.24     18.28
Macro              4.10      4.92      4.10      4.92      4.10      4.92
Total              73.40     87.91     74.80     89.58     77.87     93.28
=================  ========  ========  ========  ========  ========  ========

The workload used 18,997 nJ at 135 MHz and 18,967 nJ at 162 MHz in release 2.3
(release 2.2: 19,360 and 19,329 nJ; release 2.1: 20,155 and 20,128 nJ; release 2.0:
18,693 and 18,674 nJ; release 1.1: 19,205 nJ at 135 MHz), so the power scales with
the clock. Release 2.3 draws 1.40 mW less than release 2.2 at 135 MHz and 1.67 mW
less at 162 MHz, within the specification's limits of at most 76.0 mW at 135 MHz and
91.0 mW at 162 MHz and within the project's goals of 75.9 and 90.9 mW (the MDU
design plan, section 14.1). The fall lies mostly in the combinational and sequential
groups, with 3.93 m of routed signal wire against 4.25 m (section 2), and the clock
tree draws 0.22 mW less at 135 MHz. It was not traced cell by cell. Release 2.3
still draws 1.6% more than release 2.0 (72.22 and 86.55 mW, run 12) on the same
workload.

Release 2.2 took back most of what release 2.1 had added. By run 18's breakdown of
the two layouts' instance tables at 135 MHz, its new clock tree, with 1,578 clock
buffers against 2,416, saved 2.57 mW, and the gates on the memory test controller
and on the collars' reset registers 0.67 mW, and the memory test's registers
(controller, collars and crossing) drew 0.32 mW against 0.97 mW. Release 2.1 drew
about 8% more than 2.0: about 380 more registers, among them the memory test's
controller and crossing, which were clocked in every cycle and held while no test
ran, and more clock and switching power in the larger layout. The project's goals
of releases 2.0 and 2.1 were at most 86 mW at 135 MHz and 103 mW at 162 MHz. The
macro figure rests on the kit's SRAM Liberty views. The clock gates on the register
groups that hold their value and the leaf clock buffers sized to their load keep
the clock and sequential power down; the MDU design plan, section 10, gives each
group's share. Power depends on the workload: a block that idles between pictures
draws less, one that searches without a break about this figure.

The memory test draws its own power, mostly in the macros' BIST accesses. It is
measured by the sign-off's power check on a study configuration
(``signoff/mdu_mbist_power.toml``, power and static drop only, at 162 MHz, typical
corner) over the window of a test of all six banks in the bench's ``ahb`` run, from
219,897 to 251,550 ns. The table gives release 2.3's figures on L25 (run 20),
release 2.2's on L23 (run 19) and release 2.1's (run 15, memory test power).

=================  ==========  ==========  ==========
Group              2.3 (mW)    2.2 (mW)    2.1 (mW)
=================  ==========  ==========  ==========
Macros             38.15       38.15       38.1
Clock tree         6.58        6.54        6.8
Registers          10.19       10.27       9.5
Logic              4.01        3.25        4.0
Total              58.93       58.21       58.5
Energy (nJ)        1,865       1,842       1,852
=================  ==========  ==========  ==========

The three tests last 31,653 ns. The MDU design plan, section 13.3, estimated
47.5 mW for the macros at 162 MHz (39.6 mW at 135 MHz) from the kit's typical
Liberty view; the plan's access energy alone gives 40.3 mW, near the measured
38.15 mW in the macros, and the difference was not traced. The whole test's
58.93 mW is below the workload's 87.91 mW. The test's power was not run at 135 MHz
in any release; the macros' share scales with the clock. The worst static drop
during the test is in section 4.

10 Spare cells
==============

The layout carries 405 spare cells for a metal-only change, in 27 clusters of 15, in
releases 2.3 and 2.4 as in releases 2.0 to 2.2. In release 2.4 two of them carry
its change (section 16) and 403 are free. All 405 are free in release 2.3, as the
floorplan check of L25 counts them (run 20), where they are 1.04% of the 39,126
logic cells of the placed design. All 405 were free in releases 2.1 and 2.2 too
(1.04% of 38,853 logic cells in release 2.2, run 19), and in release 2.0 they were
1.14% of the 35,405 logic cells of the placed design (run 12's layout, run 14).
Spares are new in release 1.1; release 1.0 has none. Every cluster holds the same
cells, listed below.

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
the figures below, by the floorplan check of L25 (run 20) and of L23 (run 19), each
within 0.67 to 1.50 times the mean of 1,449 cells a cluster in release 2.3. A
cluster's place is the mean of its cells' lower-left corners in the final layout,
in um from the die's lower-left corner, and the x ranges below are release 2.3's,
from the spare list of L25 (run 20). Release 2.0's were 187 to 938, 1,232 to 1,864,
2,306 to 3,044, 645 to 2,462 and 99 um, in the order of the table, and its logic
cells a cluster 1,442, 1,124, 1,417, 1,013 and 1,628 (run 14). Release 2.1's were
not measured. In release 2.0 the placer put engines 0 to 5 in the west wing and 6 to
11 in the east wing, the other way round from release 1.1, and the wing clusters
follow the engines.

=================================  ========  ===========  ===========  =================
Area                               Clusters  Logic cells  Logic cells  x range of
                                             each, 2.3    each, 2.2    the clusters
                                             (run 20)     (run 19)     (2.3, run 20)
=================================  ========  ===========  ===========  =================
West wing                          8         1,016        1,213        193 to 585
South centre, cost to decision     7         1,375        1,661        1,236 to 1,853
East wing                          8         1,844        1,422        2,045 to 3,048
Loader channel, between the rows   3         1,700        1,576        622 to 2,403
AHB slave, west edge               1         1,524        1,418        104
=================================  ========  ===========  ===========  =================

``make spares-list`` writes every spare and tie cell of the final layout, with its
cluster, cell, place, orientation and dont_touch mark, to ``doc/spares.csv``, and
a fresh list from the same layout is the same file. The list committed with
release 2.0 (commit cfa60ee) did not match the run 12 layout: written again from
that layout in run 14, it had the same clusters, cells and 405 free spares in
other places. A list is true only of the layout it was written from, so the chip
team takes the one of the release's own layout: for release 2.3, ``make
spares-list`` on L25, the final layout of run 20 (for release 2.2 on L23, the final
layout of run 19). The floorplan check counts the complete clusters of each area on
the placed design.

A metal-only change takes the nearest spare of the right kind from the list. The
database refuses to connect or disconnect a pin of a dont_touch cell, so the change
first clears that mark on the spare (``setDoNotTouch 0``) and sets it again. The
inputs that the change uses leave the tie net, and the others stay on it. A spare
flip-flop needs its clock pin on a leaf clock net with room under the fan-out
limit of 8, its ``RESET_B`` on its domain's reset net, and ``SCE`` and ``SCD``
left tied, so that the chains stay as they are and the new register is not
scanned.

The router's incremental mode can move neighbouring wires and clock trunks on
every layer to make way, so release 1.2 does not use it. Release 2.4's change
does: on L25 it moved no wire but those of the seven nets that the change
touches, as ``make metal-nets`` shows by comparing the DEF before and after the
change net by net (run 21). Its change is routed in a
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
the same ``desc_valid`` and ``desc_data`` under any pattern of ``desc_ready``.
Bit 46 is stored with the rest of the descriptor and leaves through
the same mux, so it is a register output like every other bit. The predictor has a
new stage outside its four-cycle chain, and its latency stays 4 cycles.

Power is goaled at both clocks on the locked workload at the typical corner: at most
86 mW at 135 MHz and at most 103 mW at 162 MHz (86 x 162 / 135), with the workload
run at 6.173 ns. Run 12 measured 72.2 mW at 135 MHz and 86.5 mW at 162 MHz.
Setup slack at the slow corner is +1.375 ns at 135 MHz and +0.141 ns at 162 MHz,
and hold at the fast corner +0.102 ns in every mode of both grades.

The scan chains hold 7,417 flip-flops, 169 more than release 1.1, in the same
eight chains (section 8). The clock tree, the port-register skew, the power split,
the static drop and the spare clusters of this layout stand beside those of
releases 2.1 and 2.2 in sections 4, 5, 9 and 10 of the integration notes of commit
3062780. Each bank's clock pin now takes
the clock ahead of its read registers; the MDU design plan, section 12.3, gives the
advance per bank.

13 Release 2.1
==============

Release 2.1 adds the memory test of section 8.2 and lets every clock gate follow its
functional enable in capture (section 8.1). It is a new layout on new base layers,
so the chip takes a full new mask set again. It drops in where release 2.0 stands:
the die (3,114.72 x 778.68 um), the pin order of ``mdu.pins`` with no new pin, the
layers, the TopMetal1 supply pins and the supply grid, the port budgets, the two
grades and their constraint files are unchanged. While no memory test is started,
the function is release 2.0's at every pin in every cycle; the only difference is
that reads of 0x18 and 0x1C return MBIST_CTRL and MBIST_STATUS, where release 2.0
read zero. The chip sees the following changes.

- Masks: every mask is new, base layers included. The block places 48,979 cells
  (45,487 in release 2.0) and routes them again, so the wire of section 2 and the
  cells' places differ from release 2.0's.
- Registers: MBIST_CTRL at 0x18 and MBIST_STATUS at 0x1C (section 8.2 and the MDU
  interface, section 3). ``ahb_hwdata`` bits 16 to 29 are now read.
- Test program: a memory test is started by a write of BANKS, the injection
  fields and START to MBIST_CTRL, and its result is read by polling MBIST_STATUS
  until RUNNING is 0 and then reading DONE, REFUSED or ABORTED, FAIL, FIRST_BANK
  and FIRST_ADDR. A first-of-picture header must follow before the next picture
  (section 8.2). A test takes 5,127 ``core_clk`` cycles and draws 58.5 mW at
  162 MHz (section 9).
- Scan: the chains hold 7,794 flip-flops, seven of 1,083 to 1,084 on ``core_clk``
  and one of 207 on ``fabric_clk``; the six ``A_BIST_EN`` registers stand outside
  the chains. In capture every clock gate follows its functional enable, with
  ``scan_en`` alone as its test enable, so a release 2.0 pattern set does not apply
  as it is (section 8.1). By random-pattern fault simulation, 109 of 109 gate
  enable faults at 0 and 108 of 109 at 1 (one exempt as redundant) are detected,
  against none in release 2.0.
- Timing: the ``core_clk`` insertion delay falls to 2.104 ns at slow (2.425 ns in
  release 2.0), so the chip's tree must be balanced again against the new models
  (section 5). Setup at the slow corner is +1.381 ns at 135 MHz and +0.147 ns at
  162 MHz, and the worst hold +0.079 ns (section 7).
- Power: 93.3 mW at 162 MHz and 77.9 mW at 135 MHz on the locked workload at the
  typical corner (86.5 and 72.2 mW in release 2.0), within the goals of 103 and
  86 mW (section 9).

The views are those of section 1, made from the final layout. The timing models,
the SPEF files, the netlist and the GDS serve both grades, as in release 2.0.

14 Release 2.2
==============

Release 2.2 takes back most of the power that release 2.1 added, stops the memory
test's clocks while no test runs, lets scan observe the memory test's logic in
capture and rebuilds the ``core_clk`` tree by a written plan (the MDU design plan,
section 14). It is a new layout, L23, on new base layers, so the chip takes a full
new mask set again. It drops in where release 2.1 stands: the die (3,114.72 x
778.68 um), the pin order of ``mdu.pins`` with no new pin, the layers, the
TopMetal1 supply pins and the supply grid, the 27 spare clusters, the eight scan
chains, the port budgets, the two grades and their constraint files are unchanged.
The function is release 2.1's at every pin in every cycle, the memory test's
registers, fields, program and 5,127 cycles included. The chip sees the following
changes.

- Masks: every mask is new, base layers included. The block places 48,960 cells
  (48,979 in release 2.1) and routes them again, so the wire of section 2 and the
  cells' places differ from release 2.1's.
- Clock insertion: the ``core_clk`` insertion delay is 2.111 ns at slow, 1.391 ns
  at typical and 0.971 ns at fast (2.104, 1.343 and 0.912 ns in release 2.1), and
  ``fabric_clk``'s 0.922, 0.581 and 0.393 ns (0.855, 0.535 and 0.354 ns). The
  chip must balance its tree again against release 2.2's models (section 5). The
  trunk is 0.22 ns shorter than release 2.1's, two levels of size-16 buffers on
  wide Metal4 and Metal5 wire, but the branches into the wings' gates and the
  banks' read gates take the time back, so the plan's aim of 1.6 ns at slow is
  missed. The tree has 1,578 clock buffers against 2,416, and its clock power
  falls from 17.18 to 14.61 mW at 135 MHz. The slew at the register clock pins
  is up to 108.8 ps at typical (55.5 ps in release 2.1), inside the block's
  150 ps limit.
- Clock repair after routing: a scripted stage on the routed database takes one
  padding buffer off the clock path of port registers that come late and, before
  the clock pin of a bank more than 0.47 ns ahead of its read registers, puts a
  size-1 buffer for each 0.11 ns of advance over 0.42 ns. The port registers stand within 0.297 ns of their mean (0.252 ns in
  release 2.1) and each bank's clock is 0.347 to 0.468 ns ahead of its read
  registers (section 5).
- Power: 74.80 mW at 135 MHz and 89.58 mW at 162 MHz on the locked workload at the
  typical corner (77.87 and 93.28 mW in release 2.1), within the specification's
  limits of 76.0 and 91.0 mW (section 9). A memory test draws 58.21 mW at 162 MHz.
  The static drop on the workload is 0.075% on VDD and 0.093% on VSS at 162 MHz
  (section 4).
- Scan: the chains hold 7,938 flip-flops, seven of 1,104 to 1,105 on ``core_clk``
  and one of 207 on ``fabric_clk``, in a new order. The 48 registers that drive
  the banks' ``A_BIST_DIN`` pins now load on the falling edge of ``core_clk`` and
  stand at the heads of chains 0, 1, 2, 3 and 5, so the first flip-flop of these
  chains takes ``scan_in`` at the falling edge. A pattern set must model them as
  falling-edge flip-flops, as ``mdu.v`` shows them (section 8). In capture the
  memory test's controller and collars follow their functional next state, while
  ``test_mode`` still holds the arrays' BIST enables low, so no bank is accessed in
  capture (section 8.1). Release 2.1's pattern set does not apply as it is. Its
  116 clock gates all take ``scan_en`` alone as their test enable.
- Scan reach: 116 of 116 gate enable faults detected stuck at 0 and 115 of 116
  at 1, the one left proved redundant, and 82.11% of a sample of 10,000 pin
  faults (81.49% in release 2.1), random patterns only (section 8.1). The aim of
  release 2.0's 85.2% is missed.
- Timing: setup at the slow corner is +1.413 ns at 135 MHz and +0.179 ns at
  162 MHz, and the worst hold +0.099 ns at the fast corner in every mode, inside
  the block (section 7). The pixel inputs keep 0.76 ns less inside the block than
  in release 2.1, and their budget of 3.3 ns outside the block stands.

Inside the block the routed repair now times the slow corner on wire capacitance
scaled by the sign-off's 1.12 (0.88 at fast for hold), with a setup target of
0.06 ns derived from the residual between the flow's and the sign-off's slack (the
MDU design plan, section 14.2), where release 2.1's aimed at 0.488 ns on nominal
wire. Each collar registers the injected bit's one-hot mask when a test starts,
so the compare no longer decodes the bit number in the path. None of these changes
a pin's behaviour.

The views are those of section 1, made from L23. The timing models, the SPEF
files, the netlist and the GDS serve both grades, as in releases 2.0 and 2.1.

15 Release 2.3
==============

Release 2.3 mends four behaviours of release 2.2 at the pins. It is a new layout,
L25 (commit aa9cc39), on new base layers, so the chip takes a full new mask set
again. L25 is the release layout. L24, a trial layout of the same RTL, failed the
sign-off's clock slew limit and is not released. Release 2.3 drops in where release
2.2 stands: the die (3,114.72 x 778.68 um), the pin order of ``mdu.pins`` with no
new pin, the layers, the TopMetal1 supply pins and the supply grid, the 27 spare
clusters, the port budgets, the two grades and their constraint files are unchanged,
and so are the eight scan chains, the three modes and the test program's rules of
section 8, the memory test's registers, fields, program and 5,127 cycles, the cycles
per macroblock and the predictor latency. The chip sees the following changes.

- Masks: every mask is new, base layers included. The block places 49,258 cells
  (48,960 in release 2.2) and routes them again with 3.93 m of signal wire against
  4.25 m, so the wire of section 2 and the cells' places differ from release 2.2's.
  The floorplan caps the cell density at 20% in the pocket between the current
  buffer's top edge and the top of the macro array, as in the column gaps.
- Field dominance: when as many available neighbours refer to the same field as to
  the opposite one, or none is available, the opposite field is dominant, as in
  SMPTE 421M, where release 2.2 took the same field (the MDU functional
  specification, section 4.3). A macroblock whose neighbours tie, or the first of
  a picture, can therefore get another descriptor than in release 2.2.
- Neighbour from the previous winner: neighbour A or B is taken from the previous
  winner whenever it is the macroblock searched just before, judged from the two
  macroblock positions rather than from the picture width (the MDU functional
  specification, section 4.1). In release 2.2, after a stream error dropped the
  rest of a row, the first macroblock of the next row read the neighbour bank's
  entry of the picture before.
- AHB-Lite after a fabric reset: an address phase at the third ``fabric_clk`` edge
  after ``fabric_rst_n`` rises, with ``ahb_hready`` high, is captured and performed
  (a write with OKAY and no wait state, a read with one wait state and then the
  data), where release 2.2 dropped it and ended its data phase with a one-cycle
  ERROR response. When the slave is not selected at that edge with
  ``ahb_hready`` high, the responses are as before; an IDLE or BUSY transfer
  there gets OKAY with no wait state from release 2.4 on (section 6 and the MDU
  interface, section 4.2).
- Picture start: a header with ``first`` set starts a picture also when a stream
  error abandons its macroblock, or when it has ``pix_last`` set outside the wait
  for a first header after a core reset or a memory test. The next macroblock
  loaded whole takes the configuration set, the set index and the picture
  number, and the descriptor's ``first`` bit still comes from each macroblock's
  own header. Release 2.2 ran such a picture on the previous
  picture's set, or after a core reset on the cleared one (the MDU functional
  specification, section 2.2).
- Clock insertion: the ``core_clk`` insertion delay is 1.834 ns at slow, 1.201 ns
  at typical and 0.833 ns at fast (2.111, 1.391 and 0.971 ns in release 2.2), and
  ``fabric_clk``'s 0.864, 0.541 and 0.361 ns (0.922, 0.581 and 0.393 ns). The
  chip must balance its tree again against release 2.3's models (section 5). The
  plan's aim of 1.6 ns at slow is still missed. The three engine branch drivers
  that the tree builder gave more than eight loads drive them through two size-16
  buffers each, and every gated tree's leaf group that spans more than 200 um is
  split.
- Port skew: at sign-off the port registers stand within 0.219 ns of their mean in
  functional mode (0.234 ns in release 2.2) and within 0.350 ns in capture
  (0.297 ns), above the plan's 0.300 ns, at the memory test crossing. The project's
  clock check puts them within 0.248 ns (0.272 ns). Each bank's clock is 0.340 to
  0.456 ns ahead of its read registers (0.347 to 0.468 ns) (section 5).
- Clock slew: at most 109.5 ps at the register clock pins at typical (108.8 ps in
  release 2.2), inside the block's limit of 150 ps.
- Timing: setup at the slow corner is +1.354 ns at 135 MHz and +0.120 ns at 162 MHz
  (+1.413 and +0.179 ns in release 2.2). The worst hold is +0.056 ns at the fast
  corner in every mode (+0.099 ns), on a scan path inside the block (section 7). The
  pixel inputs gain 0.32 ns inside the block and ``desc_ready`` loses 0.75 ns, which
  leaves it +0.198 ns at 162 MHz, and every port budget stands.
- Power: 73.40 mW at 135 MHz and 87.91 mW at 162 MHz on the locked workload at the
  typical corner (74.80 and 89.58 mW in release 2.2), within the specification's
  limits of 76.0 and 91.0 mW (section 9). A memory test draws 58.93 mW at 162 MHz
  (58.21 mW). The static drop on the workload is 0.194% on VDD and 0.168% on VSS at
  162 MHz (0.075% and 0.093%), far inside the 3% limit (section 4).
- Scan: the chains hold 7,948 flip-flops, seven of 1,105 to 1,106 on ``core_clk``
  and one of 207 on ``fabric_clk``, in a new order, with the 48 falling-edge
  flip-flops at the heads of chains 0, 3, 4 and 5 (section 8). A pattern set must
  be made again from release 2.3's ``mdu.v``, and release 2.2's does not apply as
  it is. The block keeps 116 clock gates. Scan reach: 116 of 116 gate
  enable faults detected stuck at 0 and 115 of 116 at 1, the one left proved
  redundant, and 81.65% of a sample of 10,000 pin faults (82.11% in release 2.2),
  random patterns only (section 8.1).

The views are those of section 1, made from L25. The timing models, the SPEF
files, the netlist and the GDS serve both grades, as in releases 2.0 to 2.2.

16 Release 2.4
==============

Release 2.4 mends one behaviour of release 2.3 at the pins, and nothing else
changes for the chip but the masks below and the views.

- AHB-Lite after a fabric reset: when ``ahb_hsel`` is high with ``ahb_hready``
  high at the third ``fabric_clk`` edge after ``fabric_rst_n`` rises, the slave
  drives no closing ERROR cycle after that edge, whatever the transfer type. An
  IDLE or BUSY transfer there gets HREADYOUT 1 and HRESP 0, a zero wait state
  OKAY, where release 2.3 drove HREADYOUT 1 and HRESP 1. With the slave not
  selected there, the closing cycle stays as in release 2.3 (section 6 and the MDU
  interface, section 4.2).
- Masks: release 2.4 is a metal-only change on release 2.3's layout L25 (commit
  aa9cc39). The base layers, the pins, the pin order, the outline, TopVia1 and
  TopMetal1 are L25's, as sign-off's frozen check confirms, and the masks from
  Metal1 to Metal5 with Via1 to Via4 change. No cell is added, removed, moved or
  resized. The response register ``u_ahb_slave.ahb_hresp`` holds HRESP inverted;
  its next state gains the term ``ahb_hsel`` AND ``ahb_hready`` through the
  spares ``spare_ahb0_a21oi_0`` (``sg13g2_a21oi_1``) and ``spare_ahb0_inv_2``
  (``sg13g2_inv_2``) of cluster ahb0, 279 and 296 um from the register. Seven nets
  change: the register's old next state, the buffered ``ahb_hsel`` and
  ``ahb_hready``, the two new nets and two tie nets of the cluster.
- Spares: 403 of 405 are free; ``doc/spares.csv`` marks the two in use with the
  nets they drive.
- Timing: the register's D has +2.082 ns of setup at the slow corner and +0.222 ns
  of hold at the fast corner on the flow's extraction (run 21). The worst paths
  of the block, the clock tree, the port budgets and the figures of sections 2
  to 9 other than the scan reach are L25's: setup +1.354 ns at 135 MHz and +0.120 ns at 162 MHz, hold
  +0.056 ns, 73.40 and 87.91 mW, and the same insertion, port skew and drop.
- Scan: the chains, their order and the scan ports are L25's. The response
  register captures another value where ``ahb_hsel`` and ``ahb_hready`` are both
  high, so a pattern set made from release 2.3's ``mdu.v`` must be simulated
  again on release 2.4's before use. Scan reach is 81.57% of the whole fault list,
  as on L25, and 82.06% (81.30 to 82.80%) of a sample of 10,000 pin faults, which
  the four faults that the change adds to the list draw differently (run 21).

The views are those of section 1, written again from release 2.4's final layout
(run 21). Their input pin capacitances differ from release 2.3's by at most 3.1 fF
(``scan_in[2]`` at slow) and by under 0.3 fF at every other pin; the cause of the
3.1 fF was not traced. The chip reads release 2.4's views.

17 Not analysed
===============

No release was analysed for the static drop with the chip's real TopMetal2 feed
points or for timing with crosstalk. Releases 2.1 and 2.2 were not analysed for
the static drop at 135 MHz, and the memory test's power of no release was run at
135 MHz. In run 15's whole sign-off at 162 MHz the gate-level simulations stopped
in the testbench (a wait on a class member before the object existed); with the
bench corrected they passed, 24 of 24, on the same layout, and the whole sign-offs
of both grades are run 16's. The timing models of release 2.1 were not measured for
their insertion delay, its insertion split is given at slow only (section 5), and
its spare areas were not measured (section 10).

The kit's extra DRC rules ran once on release 1.0's layout (run 05), once on
release 1.2's (run 09), once on release 2.0's (run 14), once on release 2.1's
(run 15) and once on release 2.2's L23 (run 19), outside the sign-off runs, each
time with no marker; they were not run on release 1.1's, on release 2.3's L25 or
on release 2.4's L25m (``make decks``). The kit's density rules ran on the layouts
of releases 2.0, 2.1 and 2.2 (runs 14, 15 and 19), with the results of section 2,
and not on L25's or L25m's.
DRC and LVS treat the SRAM macros as black boxes.
