.. -----------------------------------------------------------------------------
.. 01_first_flow.rst : first synthesis, placement and global route
.. -----------------------------------------------------------------------------

=========================================
Run 01: first synthesis, placement, route
=========================================

1 Runs
======

The first synthesis built 16 engines: 46,341 cells and a worst slack of
-1.15 ns at the synthesis estimate, over the cell plan. The design moved to 12
engines, which gave 38,754 cells, 7,248 registers and 1,121,226 um2 of cells.
The outline came from that netlist at 52% utilization: a core of
3072.00 x 767.34 um. Placement met the clock by the estimate (-0.001 ns).

2 Clock tree
============

The tree step left 0.95 ns of skew in the tree of the trunk and 565 ps of
clock slew at some registers. The builder reported that its limit was below
its own reserve for routing:

.. code-block:: text

   [INFO CTS-0911] ... 117 ps are kept back ... which takes up the limit of 100 ps.
   A limit of about 154 ps leaves room.
   [INFO CTS-0901]  Latency 1141.9 - 2090.6 ps, skew 948.7 ps, largest slew at a register 565.3 ps

3 Global route
==============

Global routing overflowed on about 10% of the die, hottest over and above the
current-macroblock bank:

.. code-block:: text

   [WARNING GRT-9012] 10% of the die asks for more than detailed routing can fill,
   up to 401% near (1670.4, 691.2) um.
   [WARNING GRT-1285] 2708 nets must cross the edge of the area from (403.2, 568.8)
   to (2858.4, 662.4) um, but at these settings the router counts 1122 tracks across it

4 Figures
=========

The table gives the figures of the 12-engine run at each stage.

===============  ===========  ===========  ==========  =========
Stage            WNS (ns)     TNS (ns)     Hold (ns)   Overflow
===============  ===========  ===========  ==========  =========
Synthesis        -1.091       -129.0       ..          ..
Placement        -0.001       -0.001       ..          ..
Clock tree       -0.635       -42.17       0.100       ..
Global route     ..           ..           ..          10%
===============  ===========  ===========  ==========  =========

5 Not checked
=============

Detailed routing, the GDS and sign-off did not run. The 16-engine figures
rest on logs that were overwritten.
