.. -----------------------------------------------------------------------------
.. 02_bank_pin_cells.rst : tie cells and pin buffers beside the banks
.. -----------------------------------------------------------------------------

====================================
Run 02: tie cells beside their banks
====================================

1 Cause
=======

The RTL now loads the read registers every cycle and folds each reference
column before the channel (37,109 cells, 7,242 registers, 1,109,557 um2). Its
first placement gave -0.318 ns, on a bank read:

.. code-block:: text

   u_ref_store.u_bank_bot1.u_macro/A_DOUT[31]  cap 0.172  slew 0.486  5.671
   rebuffer2994/X (sg13g2_buf_1)               cap 0.176  slew 1.113  6.765
   slack (VIOLATED)                                                    -0.318

The buffer stood at y = 404 um, south of the mirrored bank, whose pins face
north at y = 533 um. The 1,258 tie cells of the bank pins (A_BM, the BIST
port, A_DLY) stood alike, and 1,168 tie nets were longer than 50 um. The read
regions of the floorplan caused it: the legalizer keeps a region's rows for
its own group, so every other cell on a bank pin found its nearest legal site
beyond the bank or in the column gaps. Each such net ran round the bank and
through the channel's ends, which is where the router counted 2,708 nets
against 1,122 tracks.

2 Fix
=====

The regions now end after global placement, once they have seated the read
registers. A tie cell or buffer that serves one bank pin moves to the channel
side of that pin before legalization. The grid's Metal5 straps over the banks
went from a 15 um to a 25 um pitch, starting with VDD, which still crosses
VDD! and VDDARRAY! of both bank sizes in both orientations, and leaves more
of Metal5 to east-west signals over the banks. The global router keeps more
capacity on Metal4 and Metal5 (adjustments 0.35, 0.25, 0.15 and 0.10 from
Metal2 up). The outline is fixed at 3072.00 x 767.34 um.

3 Figures
=========

The table compares the placement stage before and after the fix, both on
the new RTL. The bank-pin step moved 86 cells in the run after it.

=============================  ==========  ==========
Item                           Before      After
=============================  ==========  ==========
Tie nets over 50 um            1,168       1
WNS at slow (ns)               -0.318      +0.820
TNS at slow (ns)               -12.98      0.000
=============================  ==========  ==========

4 Not checked
=============

The placement figures are estimates from placement wires. The clock tree,
global and detailed routing, the GDS and sign-off did not run on the new RTL,
so the effect of the fix on the overflow is not measured.
