.. -----------------------------------------------------------------------------
.. 05_closure_4to1.rst : 4:1 die, written pin order and sign-off pass
.. -----------------------------------------------------------------------------

=============================================
Run 05: 4:1 die, written pins and closure
=============================================

1 Outline and pins
==================

Run 04 fixed a 4:1 core, but the margins made the die 3.91:1, too tall for a
4:1 strip of its area. Run 05 makes the die itself 4:1 at the 52% starting
utilization of the frozen netlist, and places every pin from the written pin
order instead of letting the pin placer choose. The table compares the two.

=====================  ===================================  ===================================
Item                   Run 04                               Run 05
=====================  ===================================  ===================================
Core (um)              3,072.00 x 767.34                    3,094.56 x 756.00 (200 rows)
Die (um)               3,092.16 x 790.02, aspect 3.91       3,114.72 x 778.68, aspect 4.00
Die area (um2)         2,442,868                            2,425,370
Pixel pins             north, x 1,386.72 to 1,578.72,       north, x 1,459.20 to 1,655.04,
                       order chosen by the pin placer       2.88 um pitch, written order
Descriptor pins        south, x 1,386.72 to 1,544.16,       south, x 1,433.28 to 1,680.96,
                       order chosen by the pin placer       1.92 um pitch, bit order
West pins              spread over y 20 to 770,             test 300.09, clocks and resets
                       scan pins beside their chains        360.15, AHB-Lite 390.39 upward
=====================  ===================================  ===================================

The floorplan check now holds the die's aspect to 4:1 within one row and one
site, its area to the goal, and each pin to its written edge, layer and
position. It fails on a die ten rows too tall and on two swapped descriptor
bits (``make check-cases``):

.. code-block:: text

   FAIL  outline: die 3114.72 x 816.48 um, aspect 3.8148, 4.0 within one row and one site
   FAIL  die_area: die 2543107 um2, at most 2426000 um2
   FAIL  pin_order: 2 pins off their written edge, layer or position: desc_data[3] at
         south Metal2 1444.800, written south Metal2 1442.880; ...

2 Causes and fixes
==================

The first pass on the new outline stopped in the floorplan check. With the
AHB-Lite pins moved, chain 7 ended on the ``ahb_hrdata[31]`` register, so
``scan_out[7]`` would have joined that output. The stitcher now moves a
flip-flop that drives an output, directly or through buffers, off a chain's
end, as it already did with a synchronizer's first stage.

The first whole sign-off (slack and electrical failed) found two faults:

.. code-block:: text

   fail hold/shift/fast_1p32V_m40C: -0.00577 ns (at least 0), scan_in[0] to
        u_config_cdc.set1[17]$_DFF_PP0_/SCD
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst
        clkbuf_7_2__f_core_clk_trunk_net_3/X 9 (at most 8)

The flow timed the functional mode alone, where case analysis hides every scan
path, and the first flip-flop of chain 0 is clocked 133 ps after the mean
arrival that the scan input's budget counts from. From the clock tree on, the
shift constraints now form a second mode with a fast scene, so hold repair
sees the scan paths. The fanout fault came from the bank clock twins, two of
which had joined a tree net that already had seven sinks; each twin now goes
under a branch with room.

The placement picture then showed that the placer had put the cost loops, the
predictor and the decision in the south-west, with all twelve engines east of
them, where the plan has two engine wings around a south-centre decision
block. An inclusive region 700 um wide now holds their 1,288 registers south
of the array, and the engines form two wings ordered outward from the centre.
The region first took the neighbour bank's read registers away from their
channel region, which cost 0.8 ns on the predictor at global route; they now
keep their own region.

The next sign-off found four pins over the slew limit at the slow corner:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 4 pins over; worst
        u_search_ctrl.u_engine_clock_gate.u_cell/SCE 2.732 ns (at most 2.507)

The clock gates' test enables hang on one ``sg13g2_inv_1`` about 1,300 um away.
The net is constant in both modes, so no repair sees an edge on it. The clock
tree stage now gives each SCE net an 8x driver and keeps it from later
resizing (extracted slew 0.48 ns).

3 Results
=========

The table compares the sign-off figures of run 04 with those of run 05 (the
recorded sign-off run of commit eac1519, layout of commit 3061a39). Overflow is
counted after global route, as gcell edges over their adjusted capacity; in
both runs every such edge still had free tracks.

========================  ===============  ===============
Figure                    Run 04           Run 05
========================  ===============  ===============
Setup WNS (func, slow)    +0.578 ns        +0.576 ns
Setup TNS                 0.000 ns         0.000 ns
Hold WNS (worst mode)     +0.066 ns        +0.089 ns
Hold, shift at fast       +0.066 ns        +0.104 ns
Global route overflow     303 edges        794 edges
Router violations         0                0
DRC markers               0                0
Utilization               56.5%            56.8%
Placed cells              46,370           46,881
Wire length               2.806 m          3.269 m
Die area                  2,442,868 um2    2,425,370 um2
Power on the workload     105.6 mW         101.4 mW
Static drop               0.074%           0.074%
Core clock insertion      1.956 ns         2.407 ns
Port register skew        104 ps           169 ps
========================  ===============  ===============

Wire length rose by 16% because the engines now spread over both wings and
the broadcast and the result chain span the die. The insertion delay rose for
the same reason. The cost loop and the predictor keep +1.353 ns and +0.814 ns
at the slow corner after the ECO (``make report-paths``).

The whole run ended as follows:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 70 s
   PASS  slack        39 of 39 items passed, 72 s
   PASS  clocks       16 of 16 items passed, 137 s
   PASS  routing      6 of 6 items passed, 242 s
   PASS  ir           2 of 2 items passed, 343 s
   PASS  lvs          11 of 11 items passed, 413 s
   PASS  drc          3 of 3 items passed, 422 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 252 s
   SIGNOFF PASS mdu: 30 passed; not applicable: frozen, rebuilt, levels, record

4 Extra DRC rules
=================

The whole run leaves the kit's extra DRC rules out, as a release of this size
does. They ran once on the closed layout with ``make drc-extra``, which runs the
drc check alone on a copy of the configuration with the rules on
(``--out build/signoff/drc_extra``). All 862 rules passed with no marker, in
28 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1666 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist,
           RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked

No marker lay in the block's own wiring. The SRAM macros are black boxes to the
deck, so their insides were not checked.

5 Not checked
=============

The density rules were not run. The drop figure assumes every TopMetal1 pin
shape as an ideal feed, and the chip's real feed points were not analysed.
