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
