.. -----------------------------------------------------------------------------
.. 09_eco_1_2.rst : release 1.2, the cost-ceiling flag as a metal-only change
.. -----------------------------------------------------------------------------

=========================================
Run 09: release 1.2, a metal-only change
=========================================

1 Change
========

Release 1.2 adds descriptor bit 46, ``cost_ceiling``, which is 1 when slot 0's
cost is 65535 (MDU functional specification, section 6). It is built on release
1.1's routed database (run 07, ``build/flow/7_eco.odb``) with spare cells, and
rtl/, tb/, model/ and the layout scripts of 1.1 are unchanged, so make rebuilds
1.1's final DEF first. The patches in ``eco/`` are applied to a copy under
``build/eco/src`` (``make eco-source``):

=====================  ===============================================================
Patch                  Change
=====================  ===============================================================
``eco/rtl.patch``      ``mdu_decision``: ``cost_ceiling = &output_descriptor.slot0.cost``
                       in bit 14 of slot 0, in place of a zero
``eco/model.patch``    the model sets bit 46, compares it as a field of its own, and
                       stops a run whose field-loop best cost on a frame picture
                       exceeds 40,831
``eco/bench.patch``    six directed cases at the end of ``+test=ties``: lambda 2032,
                       2040 and 2048, each on a frame and a field picture
=====================  ===============================================================

The copy is synthesized (33,646 cells) for the ECO's ``files.synth``. The layout
is not built from that netlist. ``eco/flag.tcl`` wires the function from spares
on 1.1's database, ``eco/route.tcl`` routes the changed nets, ``eco/splice.py``
puts their wiring into the patched DEF and ``eco/finish.tcl`` checks the result
and writes the final DEF, database and netlist (``make eco-layout``). The whole
change is signed off by ``signoff/mdu_eco.toml``, which includes the locked
limits. The sign-off figures below come from its whole run, recorded with
``--record`` at commit 721d78c, whose scripts build the same final DEF.

2 Spares
========

The script traces the 16 cost bits from ports ``desc_data[63:48]`` back through
their port and hold buffers to the output register (``output_descriptor[49:34]``,
at x = 1,643 to 1,833 um, y = 40 to 95 um) and ranks the south clusters by their
distance to the registers' centre plus the distance to the pin of
``desc_data[46]`` (x = 1,525 um on the south edge):

=========  ===================  ============  ======
Cluster    To the registers     To the pin    Sum
=========  ===================  ============  ======
south2     432.7 um             292.4 um      725.1
south3     287.0 um             251.7 um      538.7
south4     169.0 um             348.1 um      517.1
south5     179.9 um             464.8 um      644.7
=========  ===================  ============  ======

The plan expected south2 and south3, but in 1.1's layout the output register
stands further east, so south4 and south3 are the nearest. South4, nearer the
registers, takes the first two levels for ten bits; south3 takes six bits, the
last levels and the buffer. Unused inputs of a used gate stay on their cluster's
tie nets (``B1`` of the AOI gates, ``A2`` of the OAI gate, ``A0`` of the
multiplexers).

==============================  =======  ======================  ==========================
Spare                           Cluster  Function                Inputs
==============================  =======  ======================  ==========================
``spare_south4_nand2_0``        south4   NAND, pair 0            cost bits 6, 7
``spare_south4_nand2_1``        south4   NAND, pair 1            cost bits 8, 9
``spare_south4_a21oi_0``        south4   NAND (B1 low), pair 2   cost bits 11, 12
``spare_south4_a22oi_0``        south4   NAND (B low), pair 3    cost bits 10, 15
``spare_south4_o21ai_0``        south4   NAND (A2 low), pair 4   cost bits 13, 14
``spare_south3_nand2_0``        south3   NAND, pair 5            cost bits 3, 0
``spare_south3_nand2_1``        south3   NAND, pair 6            cost bits 2, 1
``spare_south3_a21oi_0``        south3   NAND (B1 low), pair 7   cost bits 4, 5
``spare_south4_nor2_0``         south4   NOR, quad 0             pairs 0, 1
``spare_south4_nor2_1``         south4   NOR, quad 1             pairs 2, 3
``spare_south3_nor2_0``         south3   NOR, quad 2             pairs 5, 6
``spare_south3_nor2_1``         south3   NOR, quad 3             pairs 7, 4
``spare_south4_mux2_0``         south4   AND (A0 low), octet 0   quads 0, 1
``spare_south3_mux2_0``         south3   AND (A0 low), octet 1   quads 2, 3
``spare_south3_mux2_1``         south3   AND (A0 low), all 16    octets 0, 1
``spare_south3_buf_0``          south3   buffer                  all 16, to the port buffer
==============================  =======  ======================  ==========================

The buffer drives ``A`` of ``_53100_``, the port buffer of ``desc_data[46]``, in
place of the constant net ``net53``, whose tie cell stays in place and keeps its
other five loads. ``doc/spares_1_2.csv`` marks the used spares with the nets they
drive (``make eco-spares-list``). The floorplan check on the final database
counts 16 used and 389 free spares, 8 used in each of south3 and south4, as the
ECO stage expects (``make eco-check-floorplan``).

3 Routing with every other net held
===================================

The router's incremental route moves neighbouring wires and clock trunks, so the
changed nets are routed in a scratch session read from the patched DEF. In it,
1,795 nets whose wiring reaches a window 40 um around the change's cells are held
as special wiring, 42,375 nets outside it lose their wiring, 123,775 cells outside
it are removed, and Metal1 to Metal3 are blocked outside it. The 24 nets that are
new or lose a pin are routed anew; each of the 16 register nets keeps its wiring
and gets a branch to a temporary pin placed on its Metal2 or Metal3 wire nearest
the new input. Routing is on Metal2 and Metal3 only, with no timing and antenna
cures by layer hops. Global route found no overflow and detailed route ended with
0 violations, in 12 s of wall time with every cell outside the window removed.

The first tries failed the wiring check of the spliced layout, and each cause was
mended in the scripts:

- A tap pin on a 0.52 um via patch of net7456 gave 21 faults (a tie and dead
  ends): the wiring check does not take a patch as a joint. Tap pins now stand on
  wires of 2 um or more.
- With the whole held segment as the pin, the router ran four branches along it
  (``Overlap`` on net7442, net7444, net7446, net7452). The pin is now a square of
  the wire's width at the point nearest the input, and the splice cuts a branch
  path back where it still runs along a held wire on its own layer and line (one
  path each of net7450 and net7451).

The spliced layout has 0 wiring faults, 0 routing rule markers on the whole
design and 0 antenna violations. Its changed nets are listed below, with the wire
that the route laid for each.

==============================  =====  ========================================
Nets                            Count  Wire laid (um)
==============================  =====  ========================================
register nets, branch only      16     3,160 (100.5 to 258.1 each)
new nets of the AND tree        15     388
``cost_ceiling`` to the port    1      246
buffer
re-tied nets (``net53``, seven  8      182
tie nets of the two clusters)
==============================  =====  ========================================

Over the whole layout, Metal2 gains 2,166 um and Metal3 1,592 um of wire, and
Metal4 and Metal5 are unchanged.

.. image:: ../doc/images/mdu_eco_1_2.png
   :width: 900

The picture (``make eco-image``) shows the south centre from x = 1,456 to
1,892 um and y = 0 to 245 um, with the 40 changed nets highlighted: south3 on the
left, south4 on the right, the branches down to the output register and the flag's
net to the port buffer at the south edge.

4 Masks
=======

``[frozen]`` of the ECO's sign-off compares the final DEF with 1.1's:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 251 s
       base_layers | 0 changes      pins | 0 changes      pin_order | 0 changes
       outline | 0 changes          layer/Via3 | 0 changes  layer/Metal4 | 0 changes
       layer/Via4 | 0 changes       layer/Metal5 | 0 changes
       layer/TopVia1 | 0 changes    layer/TopMetal1 | 0 changes

The two GDS files, compared layer by layer (``make eco-compare-gds``,
``scripts/compare_gds.py``, 3 min 23 s), differ on four layers only, all inside
the allowed set; Metal1 and every base layer are equal:

.. code-block:: text

   differs  10/0: 1069 polygons of difference, 462.439 um2, 0 texts
   differs  19/0: 320 polygons of difference, 1.993 um2, 0 texts
   differs  29/0: 126 polygons of difference, 4.549 um2, 0 texts
   differs  30/0: 238 polygons of difference, 368.133 um2, 0 texts
   compare_gds: 34 layers, 4 differ, 0 outside the allowed ones

Layers 10, 19, 29 and 30 are Metal2, Via1, Via2 and Metal3. No net needed Metal4
or Via3, so none is listed for them. The same comparison fails on a copy of the
1.2 layout with one Metal4 shape more (case ``gds_metal4_added``).

5 Timing of the flag
====================

Sign-off's worst descriptor output path is now the flag's, from cost bit 13's
register (``output_descriptor[47]``) through the five levels to the pin. The
flow's own report of the pin (``make eco-report-flag``, on the sign-off run's
parasitics) gives its slack at each corner; it reads the functional constraints
as the flow does and is 0.16 ns more pessimistic at slow than sign-off.

==========  ==============================  ==============================
Corner      Setup slack (ns)                Hold slack (ns)
==========  ==============================  ==============================
slow        2.199 (sign-off), 2.035 (flow)  1.146 (flow)
typical     3.013 (sign-off), 2.909 (flow)  0.662 (flow)
fast        3.466 (sign-off), 3.399 (flow)  0.388 (flow)
capture     27.791 at slow (sign-off)       0.284 at fast (flow)
==========  ==============================  ==============================

The shift constraints give no budget to the descriptor, so the pin has no path
there. The output budget of 3.0 ns is the descriptor's, unchanged.

6 Before and after
==================

The table sets run 09 against run 07, the sign-off of release 1.1's layout.

==============================  ======================  ======================
Figure                          Run 07 (1.1)            Run 09 (1.2)
==============================  ======================  ======================
setup, func, slow               +0.754 ns               +0.756 ns
worst output setup, func, slow  +2.884 ns               +2.199 ns (the flag)
hold, func, fast                +0.079 ns               +0.079 ns
hold, shift and capture, fast   +0.077 ns               +0.077 ns
setup, capture, slow            +24.296 ns              +24.296 ns
timed endpoints                 49,205                  49,207
power, workload, typical        74.202 mW               74.203 mW
wire                            3,450,900 um            3,454,660 um
cells                           44,131 placed           the same cells
synthesized cells               33,668                  33,646 (patched RTL)
DRC markers                     0                       0
LVS                             clean                   clean
equivalence                     all proved              all proved against the
                                                        patched RTL's synthesis
rtl check                       3 of 23,592 points      3 of 23,592 points
                                on random runs          on random runs
coverage, lines and branches    99.8%, 99.3%            99.8%, 99.3%
mutants, all and control        28 of 30, 20 of 20      28 of 30, 20 of 20
                                (19 of 20 by the        (19 of 20 by the
                                locked bench alone)     patched bench alone)
==============================  ======================  ======================

The setup figure moves by 2 ps because the netlist read from the spliced DEF gets
its parasitics extracted afresh; its path, from ``desc_ready`` to the output
register, is the same.

7 Report lines
==============

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 131 s
   PASS  frozen       10 of 10 items passed, 251 s
   PASS  routing      6 of 6 items passed, 396 s
   PASS  antenna      1 of 1 items passed, 52 s
   PASS  drc          3 of 3 items passed, 689 s
   PASS  lvs          11 of 11 items passed, 647 s
   PASS  goals        7 of 7 items passed, 0 s
       cells_added | 0 (at most 0)   cells_moved | 0 (at most 0)
       cells_resized | 0 (at most 0)   power_mw | 74.203 (at most 86)
   PASS  faults       1 of 1 items passed, 33 s
       eco_cost_bit0 | caught by bench:run/test=ties: BENCH FAIL ties:
       descriptor 15 mb (0,0) picture 9: field slot0 cost_ceiling got 1, model 0
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mdu_eco: 31 passed; not applicable: rebuilt, levels, record

The planted fault leaves cost bit 0 out of the decode. The patched bench's
65,534 cases catch it; the locked bench alone passes it, as its own lambda-65535
cases never give 65,534. The flow's own checks of the change passed as well: the
views check and the comparison of the abstract, pins and constraints with 1.1's
(``make eco-check-views``), the floorplan check with its bad input
(``spare_half_connected``), the patched bench in the simulator (12 runs) with its
bad input (``field_cost_high``), the scan flush of the ECO netlist and the
four-state reset check of the patched RTL.

8 Hand-off views
================

``make eco-views`` writes release 1.2's views to ``build/views_eco`` from the
final database, as for 1.1. The views check passes on them. The pin order and the
three modes' constraints are equal to 1.1's, byte for byte, and the abstract holds
the same lines and pins, with the VDD pin block listed first; the database read
from the spliced DEF orders its supply nets the other way. The timing models gain
the arcs of ``desc_data[46]``, and the netlist, the SPEF files and the GDS carry
the change.

9 Not run
=========

No drop analysis with the chip's real feed points and no density check were run.
The kit's extra DRC rules ran once, outside the whole run (section 10). The spliced layout was not
timed with crosstalk. The flag's hold at each corner is the flow's report on the
sign-off parasitics, since sign-off gives the worst hold path of each corner and
mode, which is not the flag's.

10 Extra DRC rules
==================

The whole run leaves the kit's extra DRC rules out, as for 1.0 and 1.1. They ran
once on the 1.2 GDS with ``make eco-drc-extra``, which runs the drc check alone on
a copy of the change's configuration with the rules on (``--out
build/signoff/drc_extra_eco``). All 862 rules passed with no marker, in 36 min 30 s
beside other runs:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2190 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist,
           RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked
