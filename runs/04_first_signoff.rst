.. -----------------------------------------------------------------------------
.. 04_first_signoff.rst : routed block, ECO and the whole sign-off
.. -----------------------------------------------------------------------------

=====================================
Run 04: routed block and sign-off
=====================================

1 Flow
======

The clock tree of run 03 was routed in three stages, each saved: global route
with repair on its estimates, antenna repair and fill (``5_grt``), detailed route
(``6_route``) and an ECO on extracted wires (``7_eco``). Global route left 303 cell
edges over their adjusted capacity, all with free tracks, so no edge overflowed
its real tracks, and the middle channel that overflowed in run 01 routed. Detailed
routing ended with 0 markers and 0 antenna faults. On the extracted wires the
block met setup and missed hold by 53 ps at the fast corner, on AHB inputs into
the register file:

.. code-block:: text

   worst slack max 0.625
   worst slack min -0.053

The ECO stage resized 10 cells and added 47 hold buffers, routed them and
extracted again, and kept the round:

.. code-block:: text

   [INFO RCX-0911] Round 1 kept: setup slack 0.625, total 0.000, hold slack 0.100

2 First whole sign-off
======================

The first whole run on the routed layout failed two checks that the layout
does not decide. The structure check found the reserved descriptor bits and the
AHB inputs that the register file doesn't decode, which were not yet listed, and
the record check found no recorded figures:

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 29 s
           fail constant_output: 18 constant outputs not listed under [[allow]] ...
           fail unread_input: 22 unread inputs not listed under [[allow]] ...
   ERROR record       0 of 1 items passed, 0 s

Both lists now stand in the configuration with their reasons (descriptor bits
31:20 and bits 15:14 of each slot are zero by the layout; byte address, size,
HTRANS[0] and write data above bit 15 are not decoded). No RTL change was asked
for by any check.

The run after those lists, with the bench of the later mutant tests and the
assertion guard of the frozen RTL, is recorded in ``runs/signoff.csv``
(``signoff run signoff/mdu.toml --record``). Its verdict, with the lines of the
checks that decide timing and layout:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 86 s
   PASS  clocks       16 of 16 items passed, 157 s
   PASS  routing      6 of 6 items passed, 259 s
   PASS  gatesim      24 of 24 items passed, 263 s
   PASS  mutants      2 of 2 items passed, 263 s
   PASS  rtl          7 of 7 items passed, 337 s
   PASS  ir           2 of 2 items passed, 356 s
   PASS  lvs          11 of 11 items passed, 435 s
   PASS  drc          3 of 3 items passed, 449 s
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_mb_cycles: 2992 (at most 2400) [open: the locked bound of
           2,400 cycles is the statement of work's figure for 16 engines; ...]
   PASS  faults       2 of 2 items passed, 288 s
   SIGNOFF OPEN mdu (not signed off): 29 passed; open: goals; not applicable:
   frozen, rebuilt, levels, record

The one open item is the locked cycle bound, which misstates the requirement
for the 12 engines that trial synthesis chose; it stands in ``signoff/pending``.

3 Figures
=========

The table gives the figures of the routed block at each stage and at sign-off.
Sign-off extracts again, with its RC rules 12% either side of nominal.

==============================  ===========  ===========  ===========  ===========
Item                            Global       Detailed     ECO          Sign-off
                                route        route
==============================  ===========  ===========  ===========  ===========
Setup WNS, slow (ns)            +0.413       +0.625       +0.625       +0.578
Hold WNS, fast (ns)             +0.101       -0.053       +0.100       +0.066
TNS (ns)                        0            0            0            0
Overflow                        0            \-           \-           \-
Router markers                  \-           0            0            0
DRC markers (KLayout deck)      \-           \-           \-           0
Utilization (%)                 57.4         \-           \-           56.5
==============================  ===========  ===========  ===========  ===========

The hold figure at sign-off is in the shift mode (``scan_in[0]`` into a scan
input); the functional mode holds by 91 ps. The clock check puts the core
clock's port registers within 104 ps of their mean and the fabric clock's within
25 ps, and the worst clock edge at a register is 53 ps at the typical corner.
Static drop is 0.88 mV on VDD (0.074%), power on the workload run 105.6 mW. The
worst cost-loop and predictor paths of the final layout carry no exception
(``make report-paths``, slow corner, extracted):

.. code-block:: text

   u_cost_select: 89 register inputs, worst slack 1.305 ns (MET),
       u_mv_cost.term_sad_even[0]$_DFF_P_ -> u_cost_select.best_top_dy[1]$_DFFE_PP_
   u_predictor: 547 register inputs, worst slack 0.625 ns (MET),
       u_predictor.u_neighbor_bank.u_macro -> u_predictor.u_neighbor_bank.read_data[30]$_DFF_P_

4 Not checked
=============

The kit's extra DRC rules and the density rules were not run. The drop analysis
feeds each rail over all of its TopMetal1 pin shapes. The equivalence of the
final netlist with the RTL rests, for 8 compare points in the vector-cost unit, on
random simulation.
