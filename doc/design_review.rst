.. -----------------------------------------------------------------------------
.. design_review.rst : review findings, fixes and the tests that cover them
.. -----------------------------------------------------------------------------

===================
MDU design review
===================

1 Findings
==========

The plan was read against the statement of work by reviewers who had no part in it,
and a second reading added four cases (S1 to S4). Each row gives the failing case,
its severity, the fix now in the specification or the reason for none, and the
testbench run or flow run that covers it. Runs named ``+test=NAME`` are runs of the
top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Engines fed one 64-bit word a cycle with fixed taps cannot see their 16
       pixels at every offset (dx0 = -8, engine 5 needs pixels 5 to 12 while 0 to 7
       are on the bus), and each pixel is needed twice. Flip-flops and area were
       understated.
     - Each engine captures its 16 pixels into a 128-bit row register, engines start
       in three offset groups with matched current-word delays, budget 300 to 350
       flip-flops per engine, core re-derived.
     - every run compares all winners and costs against the model; array unit test
       of one pass's 32 sums at offsets 0, 8 and 15; trial synthesis of one engine
   * - R2
     - high
     - A change of picture type or lambda at a picture boundary, while the last
       pass of the previous picture still drains, costs one macroblock with the
       wrong set.
     - Two configuration sets in the core, each pass carries its set index through
       the engines, loops, predictor and decision.
     - ``+test=config_change``
   * - R3
     - high
     - A core reset alone in mid-window leaves the core counting the next macroblock
       as macroblock 0.
     - Header word with the macroblock address and a first-of-picture flag; after a
       core reset the loader drops words until a first-of-picture header.
     - ``+test=core_reset``
   * - R4
     - medium
     - Scaling after the median gives 28 where SMPTE 421M gives 20 (REFDIST 0,
       A = 40 same, B = 8 and C = 28 opposite, opposite target). The hybrid test,
       the averaging of a field-coded neighbour and the decision were missing from
       the predictor stages.
     - Predictor stages in the standard's order, row-above neighbours scaled to both
       polarities during the search, decision in the first stage.
     - ``+test=predictor`` (both worked cases of the functional specification 4.3,
       a field-coded left neighbour), ``+test=workload`` for the latency figure
   * - R5
     - medium
     - The plan's scan order (whole upper row first) differed from the result
       chain's delivery order, so ties were broken differently by model and RTL.
     - Scan order defined as the chain's order at one candidate a cycle; field
       pictures search the same-polarity field first; frame and field ties go to
       frame.
     - ``+test=ties`` (uniform macroblocks at low lambda, equal costs at the upper
       candidate of dx = 5 and the lower of dx = 2)
   * - R6
     - medium
     - No signal layer crosses an SRAM north to south. With both rows facing south
       the top-west bank's read data runs about 2,130 um to the broadcast root.
     - Bottom row mirrored so both rows face one 80 um middle channel holding the
       read registers, the loader, the mux and the broadcast root; 60 um column
       gaps.
     - global and detailed route of the routed block (run 04): no overflow of
       the tracks, 0 router markers, layout picture; the bank reads met by
       +0.578 ns at sign-off. Net lengths from the read registers to the root
       were not measured
   * - R7
     - medium
     - Software writes the type and then the size. A picture start between the two
       crossings runs a field picture with frame dimensions.
     - Commit bit. Only a commit sends the whole set. STATUS gives the picture at
       which a set was taken.
     - ``+test=config_change``
   * - R8
     - medium
     - A fabric reset after the core's first synchronizer stage caught a request
       clears the holding register the core is about to sample.
     - Four-phase level handshake, holding registers without reset, a new request
       only after the acknowledge has fallen; the same for the status.
     - ``+test=fabric_reset``
   * - R9
     - medium
     - Eight chains each in one domain cannot all be within 10% of each other,
       because the fabric domain has far fewer flip-flops.
     - Chains 0 to 6 hold the core flip-flops within 10%; chain 7 holds the fabric
       flip-flops at its own length.
     - floorplan and scan check in CI; scan-shift simulation of all eight chains
   * - R10
     - low
     - At 12 engines the groups start four bytes off the word grid.
     - Built, since trial synthesis chose 12 engines. The reference word of groups
       1 and 3 is realigned by four bytes ahead of the broadcast root, which does the
       same as shifted capture taps with one set of multiplexers.
     - every run compares winners and costs at all four groups against the model;
       array unit test on group 1
   * - S1
     - high
     - On frame pictures the bottom current field's reference polarity and offset
       were given by the top field's rule, so every bottom-field vector was
       labelled wrongly.
     - Separate rule for the odd lines: polarity (dy + 1) mod 2, offset
       floor((dy + 1) / 2) (functional specification 3.2).
     - ``+test=field_motion``
   * - S2
     - medium
     - Frame pictures search three loops but had one predictor, which charges
       field vectors against an averaged frame predictor.
     - Three predictors on frame pictures (PF, PT and PB), all ready within four
       cycles.
     - ``+test=predictor``
   * - S3
     - medium
     - An AHB transfer whose data phase meets a fabric reset was reported as
       completed although it was lost.
     - In reset the slave drives HREADYOUT low and HRESP high, then both high for
       one cycle, so such a data phase ends in ERROR.
     - ``+test=fabric_reset``
   * - S4
     - medium
     - After a core reset alone the core could only wait for software to commit
       again, or read the holding registers unsynchronized while a new set crossed.
     - The core raises a synchronized NEED level after its reset, and the fabric
       repeats the normal handshake with the last committed set.
     - ``+test=ahb``, ``+test=core_reset``

2 Release 1.2
=============

Release 1.2 adds the ``cost_ceiling`` flag as a metal-only change of release 1.1
(MDU functional specification, section 6). Its plan had one reading against the
statement of work and the released design, which found the five cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - The locked bench's lambda-65535 cases give slot costs of 65,535, 40,831 and
       65,280 only, so a flag decoded from 15 of the 16 cost bits passes it.
     - The patched bench adds directed cases at 65,534 (lambda 2032), 65,535
       (lambda 2040) and clipped (lambda 2048), on frame and field pictures, with
       reference pixels 0, current pixels 255 and a zero predictor.
     - ``+test=ties`` of the patched bench; the planted fault
       ``eco_cost_bit0`` (cost bit 0 left out of the decode) fails it in the
       ECO's sign-off, and since the merge fails the locked bench in
       ``signoff/mdu.toml``
   * - E2
     - medium
     - The field loops of a frame picture cost at most 40,831, so flags on slots 1
       and 2 could never be 1 and would spend spare gates on constants.
     - Slot 0 alone carries the flag; the functional specification, section 5.2,
       states the bound, and bits 78 and 110 stay zero.
     - the patched model stops a run whose field-loop best cost exceeds the bound,
       on every run; bad input ``field_cost_high`` (``make
       check-cases-bench-patch``, since the merge)
   * - E3
     - low
     - A 16-input AND takes 15 two-input gates, more than one cluster's 9.
     - The flag takes the two south-centre clusters nearest the registers and the
       pin, chosen by the change's script from the layout.
     - run 09 lists each spare with its cluster and function;
       ``doc/spares_1_2.csv`` marks them; the floorplan check counts used and
       free spares per cluster, with bad input ``spare_half_connected``
   * - E4
     - medium
     - A registered flag would add an unchained flip-flop and an unmatched
       register to equivalence.
     - The flag is decoded from the output register and not registered.
     - sign-off slack of ``desc_data[46]`` at slow and fast in run 09;
       equivalence of the ECO netlist with the patched RTL's synthesis
   * - E5
     - high
     - The stock incremental route moves neighbouring wires and clock trunks on
       every layer, so masks above Via2 would change.
     - The changed nets are routed in a scratch session with every other net held
       as special wiring, on Metal2 and Metal3, and spliced into the patched
       layout.
     - ``[frozen]`` base layers, pins, pin order, outline and the layers from Via3
       up in the ECO's sign-off; ``make eco-compare-gds`` at commit d2843ff,
       with bad input ``gds_metal4_added``

3 Release 2.0
=============

Release 2.0 builds the same block on new base layers and signs one layout off at
135 MHz and at a 162 MHz grade (the MDU design plan, section 12). Its plan had one
reading against the statement of work, the locked limits, the released design's
figures and RTL, and the SRAMs' slow-corner Liberty, which found the five cases
below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - high
     - The plan let a predictor stage hold about 5 ns of logic. At 6.173 ns the
       stage also pays 0.22 ns of uncertainty and about 0.44 ns of clock-to-output,
       0.3 ns of setup and 0.27 ns of OCV, so 5.0 ns of logic ends at 6.23 ns with
       no wire at all, while the neighbour bank's read registers sit on the far
       side of the bottom macro row from the predictor.
     - At most about 3.3 ns of logic a stage before placement and 5.7 ns register
       to register with OCV and wire. The bank's read register loads
       ``above_entry`` with no logic between them, and the row-above neighbours
       are formed a step later, outside the four-cycle chain.
     - run 11, class ``predictor`` (-0.465 ns, 63 endpoints); at most 3.26 ns of
       logic a stage after synthesis; ``tests/predictor`` (``make
       predictor-equiv``, bad input ``predictor_latency_early``); latency 4 in
       ``+test=workload``; run 12's sign-off at 6.173 ns and the predictor report
       at both grades' periods (``make report-paths``)
   * - F2
     - medium
     - Merged as release 1.2 built it, bit 46 is a 16-input AND behind the new
       2:1 output mux, whose select drives about 112 loads. The mux adds about
       0.8 ns, which leaves the flag about +0.1 ns at 162 MHz and short of its
       budget for a port register late in its 300 ps window.
     - The flag is formed when the descriptor is assembled and stored in the
       queue and output registers, so it leaves through the mux like every other
       bit.
     - the merged RTL's stored bit; the locked bench's cases at 65,534, 65,535 and
       clipped (``+test=ties``); the fault ``eco_cost_bit0`` fails the locked bench
       in ``signoff/mdu.toml`` and ``signoff/mdu_162.toml``; output setup of ``desc_data`` at slow in run 12
   * - F3
     - medium
     - The plan's cost-loop fixes gain nothing or break the function. The compare
       already runs beside the saturated sum, and moving the vector-cost add a
       cycle ahead either delays every candidate and descriptor by a cycle and
       takes the add out of the one-cycle loop, or puts a 17-bit add after the
       lambda multiply. The loop's logic is about 2.5 ns of a 6.03 ns path.
     - The add, saturation, compare and replace stay in one cycle with no
       exception, and the time comes from placement and fan-out. The carry-save
       fold of the SAD into the multiplier stays a fallback; it was not needed.
     - cost-loop report at 7.407 and 6.173 ns (``make report-paths``); cycle
       counts of 2,992 and 2,720 unchanged on the locked bench
   * - F4
     - medium
     - A grade configuration that includes a limits file of the project's own
       passes the lock check with a note to that effect, so the grade's targets
       would be set by the project and could leave the 135 MHz limits in more than
       the period.
     - The grade's limits are locked as ``mdu_162.limits.toml``, equal to the
       135 MHz limits but for the functional period of ``core_clk``, 6.173 ns.
     - the lock check of ``signoff/mdu_162.toml``, whose third item is the locked
       file's inclusion
   * - F5
     - low
     - Figures were wrong. The enables need positive setup (``A_WEN`` and
       ``A_MEN`` +0.31 to +0.85 ns, ``A_REN`` -0.08 to +0.46 ns), so they cannot
       give the bank clock's advance as the address and data inputs can. Data and
       mask hold is 0.93 to 1.05 ns, and the ports keep about 2.4 ns (pixels) and
       2.7 ns (``desc_ready``) after uncertainty and OCV, not 2.87 and 3.17 ns.
     - Figures corrected in the plan. The enables are a path class of their own
       in the study and in the clock plan.
     - run 11, class ``sram_enable`` and its bank table; the clock plan with each
       bank's advance and enable slack at slow (the MDU design plan, section
       12.3)

4 Release 2.1
=============

Release 2.1 adds a memory test of the six SRAM arrays through their BIST ports and
takes every clock gate's test enable from ``scan_en`` alone (the MDU design plan,
section 13). Its plan had one reading against the statement of work, the released
design's RTL, interface and bench, the SRAMs' datasheet, Liberty and LEF, and the
sign-off command's bench rules, which found the five cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - high
     - March C- accesses every selected bank at every edge. An asynchronous core
       reset, or ``test_mode`` rising (as the bench's core reset run does), cleared
       ``A_BIST_EN`` and the collars' enables in the cycle after an access, against
       the datasheet's rule of no access in the cycle before and after
       ``A_BIST_EN`` changes. The result came back only with the status transfer,
       which after a core reset is sent only at a picture start, so RUNNING stayed
       1 and software that polled for DONE waited for ever.
     - The collars' enables clear at once on a core reset, and ``A_BIST_EN`` falls
       at the next edge from a register without asynchronous reset;
       ``test_mode`` gates the enables before ``A_BIST_EN``. Every end of a request
       (done, refused or aborted) sends a result to the fabric, and MBIST_STATUS
       has ABORTED (the MDU interface, sections 4 and 6.2).
     - ``+test=core_reset`` (a core reset 2,500 cycles into a test, resets 0 to
       7 cycles after a START and a START during a core reset, each read as
       ABORTED within 12 fabric cycles of the release, a START in the first
       fabric cycle after a release, aborted or run in full, then pictures);
       ``+test=fabric_reset`` (a fabric reset 1,500 cycles into a test,
       registers read in the first cycle after the release, DONE with its fail
       fields after 5,127 cycles); the assertion ``bist_enable_steady`` in every
       bank wrapper, in every run; run 15 (bench 16 of 16, gatesim 24 of 24, the
       fault ``mbist_bist_en_rule`` caught by that assertion)
   * - G2
     - high
     - The bank wrappers load the read register only through its clock gate,
       enabled by a functional read in the cycle before. During a test the
       functional enable is 0, so the read register keeps its last functional
       word, and every compare a cycle later sees it: good arrays fail in every
       bank.
     - The collar's registered BIST read joins the enable of the read register's
       gate, a clock-gate enable and not a macro pin.
     - ``+test=ahb``, a test of every bank on good arrays with no fail and
       ``pix_ready`` low for exactly 5,127 cycles (``FIGURE mbist_cycles``), and
       every test of the bench run to that length; at RTL and on both netlists in
       run 15 (gatesim 24 of 24); ``make banks-equiv``, the bank wrappers equal to release 2.0's at
       their pins while no test runs, with its bad input ``bank_enable_test_mode``
   * - G3
     - high
     - The 64-word banks have a 6-bit ``A_BIST_ADDR``. A 256-step element came back
       to word 0 at step 64 after writing it, so good arrays reported a fail at
       address 0. The power case of six banks in every cycle was overstated (about
       51 mW).
     - The 64-word banks take part only while the address is below 64, so an up
       element visits them first and a down element last (the MDU functional
       specification, section 8.2). The macros' access power in the test is
       about 40 mW at 162 MHz, and their data pins add about 7 mW (the MDU design
       plan, section 13.3).
     - ``+test=ahb``, passes on good arrays, fail injections at address 63 of
       banks 4 and 5 reported with that address, and one at address 64 of bank 4
       that reports no fail; the test's power on its study configuration, run 15
       (58.5 mW at 162 MHz, 38.1 mW of it in the macros)
   * - G4
     - high
     - The bench may have twelve runs and may not reach inside the design, so new
       runs, or faults planted in the macro model's array by hierarchical name,
       fail the design check, and the collars' fail logic would never be
       exercised. Sign-off takes one power workload per configuration, bound to
       the locked workload.
     - The memory test's cases go into the existing runs. A fail injection in
       MBIST_CTRL (one bank, address and bit whose expected value is inverted)
       exercises the fail path from the pins on good arrays. The test's power is
       measured on a study configuration with its own workload and window.
     - the memory test's cases inside the twelve runs: ``+test=ahb`` (an
       injection at every bank, at the first and last addresses and both ends of
       the word, and injections that meet no read), three random injections in
       each ``+test=random`` run; mutants in the memory test's control and
       compare logic, run 15 (27 of 30 and 18 of 20 caught, two memory-test
       survivors that no pin shows on good arrays); the study configuration's
       power between the ``FIGURE mbist_start_ns`` and ``mbist_end_ns`` lines of
       ``+test=ahb``, run 15 (31,653 ns, 58.5 mW)
   * - G5
     - medium
     - ``pix_ready`` is registered and high while the core is idle. At the edge at
       which the synchronized START was seen, a first-of-picture header could be
       accepted; the test started, the header was lost, and the loader dropped the
       whole picture. A START during a running test met the idle conditions and
       restarted it.
     - A request lowers ``pix_ready`` at the next edge and is decided one edge
       later on the registered state; no test running is an idle condition; the
       outcome of a START that meets a header is specified (the MDU functional
       specification, section 8.6).
     - ``+test=config_change``, a START swept around a first-of-picture header
       until a refusal, a test and a header taken at d0 itself are seen, with one
       descriptor equal to the model's each time; ``+test=ahb``, a START during a
       running test (MBIST_STATUS 0x9, then DONE and REFUSED after 5,127 cycles)
       and STARTs refused while a block loads, while it is searched and while a
       descriptor is held

5 Release 2.2
=============

Release 2.2 takes back release 2.1's power rise, shortens the core clock tree and
lets scan observe the memory test's logic, on new base layers in the same die (the
MDU design plan, section 14). Its plan had one reading against the statement of
work, release 2.1's RTL, interface, specification, locked bench and run 15, which
found the seven cases below. The last column names the test or run that covers
each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - H1
     - high
     - A gate over the crossing's core half, open only for a request, a test or a
       status transfer, is closed after every core reset. ``fresh``,
       ``abort_unsent`` and the acknowledge synchronizer keep their reset values,
       so the first START after a reset either waits 8 to 10 cycles for the
       deferred aborted result (the header sweep then finds no refusal) or is
       answered ABORTED, and the unreset second synchronizer stage stays unknown.
     - The crossing's core-half handshake registers (both stages of both
       synchronizers, ``fresh``, ``stale``, ``armed``, ``start_acknowledge``,
       ``result_request`` and the unsent flags) stay on the free clock. Only the
       controller and the collars are gated.
     - ``+test=ahb`` and ``+test=config_change`` of the locked bench at RTL and
       on both netlists (sign-off's bench and gate-level runs, run 18 on L21 and
       run 19 on L23, the release); ``make bench-random`` from random starts
       (run 19)
   * - H2
     - high
     - With a synchronizer's second stage behind the new gate, the gate's latch
       must see the request before that stage captures it, so its enable comes
       from the first stage, which may still be resolving, and the declared
       synchronizer scheme no longer holds.
     - Both stages stay free. The controller's gate ``u_mbist.u_test_gate`` opens
       on ``request | deciding | testing | tail != 0``, which its latch takes in
       the low phase after the second stage, so edges d0 and d1 stay as
       specified.
     - sign-off's crossing check, runs 18 (L21) and 19 (L23); the locked
       bench's 5,127 cycles (``FIGURE mbist_cycles``) and the header sweep of
       ``+test=config_change``, run 19
   * - H3
     - high
     - With ``test_mode`` no longer in the controller, a ``test_mode`` rise in
       mid-test clears the pins but leaves ``mbist_on`` at 1. When ``test_mode``
       falls, ``A_BIST_MEN`` is 1 at the edge at which ``A_BIST_EN`` rises, and
       the test resumes in mid-element. No locked run pulses ``test_mode`` in
       mid-test.
     - ``~test_mode`` stays in ``mbist_on``'s hold term and in the collars'
       ``access`` register, beside the pin enables and the ``A_BIST_EN``
       registers' input. The collar's ``access`` also takes ``mbist_on``, so a
       one-cycle pulse lets no broadcast access through after ``A_BIST_EN`` has
       fallen.
     - ``make bench-testmode``: 14 pulses in two runs, in mid-element, at element
       ends, in the drain and across the end, with the ``A_BIST_EN`` rule
       asserted on every bank. The planted faults ``testmode_hold_open`` (the
       hold term without ``~test_mode``) and ``testmode_pins_ungated`` fail it
       (``make bench-testmode-case``); both in ``make ci`` and in ``make
       signoff``, run 19
   * - H4
     - high
     - A gate on the ``A_BIST_EN`` registers enabled by "next differs from
       present" is redundant stuck at 1 and never excited stuck at 0, so both
       faults of each such gate are undetectable.
     - The six ``A_BIST_EN`` registers stay on the free clock (about 0.03 mW).
     - ``make scanreach-final`` on release 2.2's final netlist, every gate
       enable detected stuck at 0 and 1 but ``u_cost_select.u_best_gate`` stuck
       at 1, which ``make scanreach-redundant`` proves redundant (run 18 on L21;
       run 19 on L23: 116 of 116 at 0, 115 of 116 at 1, the proof in 61 s)
   * - H5
     - high
     - Moving the collars' data registers to the falling edge samples the
       broadcast of the next access, so ``A_BIST_DIN`` carries the word of access
       n+1 beside the address of access n, and every selected bank fails at every
       address on good arrays.
     - The rising-edge data registers stay, aligned with the address and feeding
       the expected word. A falling-edge stage after them, ``din_fall_even`` and
       ``din_fall_odd`` for each group of 16 pins, drives ``A_BIST_DIN``, at the
       heads of the scan chains.
     - ``+test=ahb`` (pass on good arrays, an injection at every bank) at RTL and
       on both netlists, runs 18 (L21) and 19 (L23); ``make scan-sim-final``,
       every chain flushed (run 19);
       the floorplan check's order of falling-edge flip-flops, with its bad input
       ``falling_flop_mid_chain``
   * - H6
     - medium
     - A data register on the ordinary leaf arrives about 0.8 to 0.85 ns after the
       macro's edge against 1.09 ns of hold with uncertainty, so every
       ``A_BIST_DIN`` pin still needs delay cells.
     - The ordinary-leaf option is dropped. The falling-edge stage meets hold by
       half a period.
     - the hold report at fast and the count of delay cells on the BIST pins
       (``make layout-cells``), run 18 (L21 and L23: none before ``A_BIST_DIN``);
       hold +0.099 ns at fast in every mode, run 19 (L23)
   * - H7
     - medium
     - No test runs in the locked workload, so the 152 cells ahead of
       ``A_BIST_DIN`` draw no workload power, and the idle gating is worth about
       0.85 mW, not 1.7 mW.
     - The power causes are restated. Release 2.1's rise is traced cell by cell
       against run 12 before any change, and the locked bars are 76.0 and
       91.0 mW.
     - run 17, the trace by kind, unit and register group; sign-off's power
       check at both grades (run 18, L21: 74.79 and 89.57 mW; run 19, L23, the
       release: 74.80 and 89.58 mW)
