.. -----------------------------------------------------------------------------
.. 03_clock_tree_balance.rst : gated trees left out of the core clock's balance
.. -----------------------------------------------------------------------------

=====================================
Run 03: gated trees and the balance
=====================================

1 Cause
=======

The first clock tree on the present RTL met setup after its repair (+0.722 ns at
the slow corner), but the tree builder's own timer put the core clock's registers
1.8 ns apart. The engines' registers sit behind the engine clock gate, whose tree
of 4,681 sinks adds 1.35 to 1.39 ns, and that tree was built in the same call as
the trunk's:

.. code-block:: text

   Clock net "_00406_"  Sinks 4681  Latency 1352.8 - 1394.1 ps, skew 41.3 ps
   [WARNING CTS-0928] By the timer the registers of core_clk lie 1793.6 ps apart
   Clock core_clk
      3.44 source latency u_sad_array.g_engine[8].u_engine.waiting[0][0]$_DFF_P_/CLK ^
     -1.66 target latency u_ref_store.held_word[8]$_DFF_P_/CLK ^

Built together, each tree is balanced on its own, and the trunk's tree takes the
clock gate's pin as a plain sink. The fabric clock's tree had the same fault
(649 ps) over its configuration gates.

2 Fix
=====

The gated trees are now built first, in a call of their own. The trunk's tree and
the fabric clock's tree are built second, find the gated trees standing, and
balance each gate by the time behind it. The skew limit was raised from 100 to
150 ps, because the builder keeps about 100 ps for what routing adds and reported
that this took up the whole of the old limit.

3 Figures
=========

The table compares three trees from the same placement: all trees in one call,
the gated trees first with the fabric clock still among them, and the gated trees
first with the fabric clock balanced in the second call (the one kept).

================================  ==========  ==========  ==========
Item                              One call    Gates       Gates
                                              first       first,
                                                          fabric
                                                          second
================================  ==========  ==========  ==========
core_clk registers apart (ps)     1,794       350         354
fabric_clk registers apart (ps)   649         695         not given
WNS after the tree (ns)           +0.722      +0.790      +0.644
Hold after the tree (ns)          +0.100      +0.100      +0.100
================================  ==========  ==========  ==========

The builder gives no spread for the fabric clock when it is balanced in the
second call. On the routed block, sign-off puts the fabric clock's port registers
within 25 ps of their mean at the slow corner (run 04). The kept tree gives up
setup after repair, because the first one clocked the engines late, which helped
the paths out of the array. With the kept tree the worst port register stands
70 ps from its clock's mean at the slow corner (``make check-clock`` at the tree
stage).

4 Not checked
=============

The figures are from placement wires. The routed result is in run 04.
