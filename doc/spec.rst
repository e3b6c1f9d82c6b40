.. -----------------------------------------------------------------------------
.. spec.rst : functional specification of the macroblock decision unit
.. -----------------------------------------------------------------------------

=====================================
MDU functional specification
=====================================

1 Function
==========

The macroblock decision unit (MDU) chooses, for every 16x16 luma macroblock of an
interlaced SD picture, the integer motion vectors and the frame or field coding mode.
It receives the reference search windows and the current macroblock on a 64-bit pixel
stream, searches about 1,000 positions with 12 candidate engines, and sends one 128-bit descriptor per macroblock
to the quarter-pel refinement stage. Lambda, picture type, reference distance and
picture size are written over an AHB-Lite slave.

Everything in this document is bit-exact. The reference model implements it and the
testbench compares every descriptor field against it. Ports and registers are in the
interface description (MDU interface, sections 2 to 5).

From release 2.1 the unit can also test its six SRAM banks, started by software over
the AHB-Lite slave while no picture runs (section 8).

All pixels are unsigned 8-bit luma samples. Vectors in the descriptor are in whole
pixels and whole lines. Vector prediction works in quarter-pixel units, as in
SMPTE 421M, so a searched vector (dx, dy) enters it as (4 dx, 4 dy).

2 Pixel stream
==============

2.1 Word kinds
--------------

Every word on ``pix_data`` carries a kind on ``pix_kind``. The table gives the kinds.

====  =================  ====================================================
Kind  Name               Content
====  =================  ====================================================
0     top reference      8 pixels of the top-field search window
1     bottom reference   8 pixels of the bottom-field search window
2     current            8 pixels of the current macroblock
3     header             macroblock address and flags, sent before the data
====  =================  ====================================================

Pixel x of a word (x = 0 to 7) is ``pix_data[8x+7:8x]``, so the leftmost pixel is in
the low byte.

2.2 Macroblock sequence
-----------------------

Each macroblock is sent as one header word, 256 top reference words, 256 bottom
reference words and 32 current words, in this order. ``pix_last`` is set on the last
word of each of the three data groups and clear on every other word, the header
included. The header word holds the fields below. Other bits are ignored.

=========  ===================  ==============================================
Bits       Field                Meaning
=========  ===================  ==============================================
5:0        ``mb_x``             macroblock column, 0 at the left edge
13:8       ``mb_y``             macroblock row, 0 at the top edge
16         ``first``            first macroblock of a picture
=========  ===================  ==============================================

Macroblocks are sent in raster order. A picture starts with a header whose ``first``
bit is set, and ends at the next such header, so a picture may be cut short. The unit
does not check ``mb_x`` and ``mb_y`` against that order, but it uses them for the
neighbour addresses and availability of section 4. ``mb_x`` must be below SIZE.WIDTH
and ``mb_y`` below SIZE.HEIGHT.

A word that breaks the sequence sets the sticky stream error bit (``STATUS.ERROR``).
The cases are a data word where a header is expected, a header inside the data groups
or right after a header, a data word of another kind than its group's, and
``pix_last`` on the wrong word or missing on the last one. A header inside the data
groups abandons the partial macroblock and starts a new one. A header with
``pix_last`` set is a stream error, and its macroblock is abandoned. In the other
cases the loader drops words until the next header. A picture starts at a header
with ``first`` set even when a stream error abandons its macroblock, and the next
macroblock loaded whole takes its set.

2.3 Search windows
------------------

A reference window holds 32 lines of 64 pixels of one field. Word k (k = 0 to 255)
holds window line k / 8 (integer division) and pixels 8 (k mod 8) to 8 (k mod 8) + 7.
Window pixel W_p(l, x) is pixel x of line l of the window of polarity p (0 top,
1 bottom). The fetch unit pads the window at the picture edges, so the unit never
tests a reference position against the picture.

Column 0 of a window lies 24 pixels left of the macroblock's left edge. Line 0 lies
8 field lines above the macroblock's top field line. On a frame picture the two windows
therefore form a 64-line frame window whose frame row f = 2 l + p lies 16 frame rows
above the macroblock's top row.

The current macroblock is sent as 16 rows of two words, row y in words 2y (pixels 0
to 7) and 2y + 1 (pixels 8 to 15). C(y, x) is pixel x of row y. On a frame picture
the rows are frame rows. On a field picture they are the lines of the current field.

3 Search
========

3.1 Candidates and SAD
----------------------

Define the even and odd partial sums of a candidate. On a frame picture, with
R(f, x) = W_(f mod 2)(f / 2, x),

.. code-block:: none

   E(dx, dy) = sum over y = 0, 2, ..., 14 and x = 0..15 of |C(y, x) - R(16 + dy + y, 24 + dx + x)|
   O(dx, dy) = the same sum over y = 1, 3, ..., 15

for dx = -24 to 23 and dy = -11 to 10 (1,056 candidates). E + O is the frame SAD.
E is the SAD of the top current field and O that of the bottom current field.

On a field picture, against the reference field of polarity p,

.. code-block:: none

   E_p(dx, dy) = sum over y = 0, 2, ..., 14 and x = 0..15 of |C(y, x) - W_p(8 + dy + y, 24 + dx + x)|
   O_p(dx, dy) = the same sum over y = 1, 3, ..., 15

for dx = -24 to 23, dy = -5 to 4 and both polarities (960 candidates). E_p + O_p is
the field SAD. Every sum fits in 16 bits.

3.2 Field vectors of a frame candidate
--------------------------------------

On a frame picture the even lines of candidate (dx, dy) compare the top current
field with one reference field, and the odd lines compare the bottom current field
with one reference field. The reference polarity and the field line offset differ for
the two current fields.

=====================  ============================  =============================
Current field          Reference polarity            Field line offset
=====================  ============================  =============================
top (even lines, E)    dy mod 2                      floor(dy / 2)
bottom (odd lines, O)  (dy + 1) mod 2                floor((dy + 1) / 2)
=====================  ============================  =============================

Polarity 0 is the top field. For example dy = 0 gives the top field at offset 0 for
the top current field and the bottom field at offset 0 for the bottom current field.
dy = +1 gives the bottom field at offset 0 and the top field at offset +1.

3.3 Passes and scan order
-------------------------

The unit has 12 candidate engines. The search runs in passes of 24 candidates: 12
horizontal offsets dx0 to dx0 + 11 (engine e takes dx0 + e) times two vertical
offsets dy0 (upper) and dy0 + 1 (lower). The four horizontal groups have dx0 = -24,
-12, 0 and +12.

=================  ===============================================  ======
Picture            Pass order, outer loop first                     Passes
=================  ===============================================  ======
Frame              dy0 = -11, -9, ..., 9; then dx0 = -24, -12, 0,   44
                   12
Field              reference field (same polarity, then opposite);   40
                   then dy0 = -5, -3, ..., 3; then dx0 = -24, -12,
                   0, 12
=================  ===============================================  ======

Inside a pass the candidates follow in the order engine 0 upper, engine 0 lower,
engine 1 upper, and so on to engine 11 lower. This order of passes and candidates is
the scan order. Whenever two candidates have equal cost, the one earlier in scan order
wins, so a new candidate replaces the best only when its cost is strictly lower.
The same-polarity reference field has the polarity of the current field.

4 Vector prediction
===================

4.1 Neighbours
--------------

The predictors follow SMPTE 421M (VC-1 Compressed Video Bitstream Format and
Decoding Process, the subclauses on motion vector prediction in interlaced frame P
pictures and in interlaced field P pictures, including predictor pullback and hybrid
prediction). Where this section differs from the standard it says so.

The neighbours of the macroblock at (mb_x, mb_y) in a picture W macroblocks wide are
the macroblock above, A = (mb_x, mb_y - 1), the one above right, B = (mb_x + 1,
mb_y - 1), or above left, (mb_x - 1, mb_y - 1), when mb_x = W - 1, and the one to the
left, C = (mb_x - 1, mb_y). A and B are available when mb_y > 0. C is available when
mb_x > 0. Neighbours are the unit's own winners of section 5 from the same picture.
When a stream error abandons a neighbour, the predictors that use it are free.

With N available candidate vectors, the raw predictor is taken per component:

===  =========================================================
N    Raw predictor
===  =========================================================
3    median of the three
2    median of the two and zero
1    that vector
0    zero
===  =========================================================

4.2 Frame pictures
------------------

A frame picture has three predictors: the frame predictor PF and the field
predictors PT (top field) and PB (bottom field). All three are in quarter pixels and
quarter frame lines. A neighbour that is frame coded with vector v contributes v to
all three. A neighbour that is field coded with top vector t and bottom vector b
contributes t to PT, b to PB, and ((t + b + 1) >> 1) per component to PF. Here the
field vectors are those of the winning frame candidates of the field loops, (4 dx,
4 dy) with dy in frame lines, as chosen in section 5.3. The raw predictors then get
the pullback of section 4.4. Frame pictures have no hybrid prediction.

4.3 Field pictures
------------------

A field picture with current polarity c has two predictors, PS for the same-polarity
reference field and PO for the opposite one. A neighbour's vector n, in quarter
pixels and quarter field lines, refers to polarity q. For PS it contributes n when
q = c and scale_same(n) otherwise. For PO it contributes n when q is not c and
scale_opp(n) otherwise. The scaling is done per component with r = min(REFDIST, 3):

.. code-block:: none

   scale_opp(n)  = (n * SCALE_OPP[r]) >> 8
   scale_same(n) = (n * SCALE_SAME1[r]) >> 8                 when |n| <  ZONE1[r]
                   ((n * SCALE_SAME2[r]) >> 8) + OFFSET[r]   when n >= ZONE1[r]
                   ((n * SCALE_SAME2[r]) >> 8) - OFFSET[r]   when n <= -ZONE1[r]

where >> is an arithmetic shift (floor division by 256). The constants are those of
the standard's table for the first field of a frame. This unit uses them for both
fields, because REFDIST alone is written for every field picture.

============  ====  ====  ====  ====
Constant       r=0   r=1   r=2   r=3
============  ====  ====  ====  ====
SCALE_OPP      128   192   213   224
SCALE_SAME1    512   341   307   293
SCALE_SAME2    219   236   242   245
ZONE1, x        32    48    53    56
ZONE1, y         8    12    13    14
OFFSET, x       37    20    14    11
OFFSET, y       10     5     4     3
============  ====  ====  ====  ====

Every neighbour is scaled to the target polarity before the median is taken. The
dominant polarity is the same one when more available neighbours refer to the same
field than to the opposite field, and the opposite one otherwise, also when no
neighbour is available. The raw PS and PO then get the pullback of section 4.4 and
the hybrid test of section 4.5.

Two worked cases, with REFDIST = 0 and horizontal components only: A = 40 (same
field), B = 8 and C = 28 (both opposite) give PO = median(20, 8, 28) = 20. A = 12
(same), B = 4 and C = 8 (both opposite) give PS = median(12, 8, 16) = 12.

4.4 Pullback
------------

Each raw predictor P is limited so that the predicted block starts no further than
15 pixels outside the picture. W and H are SIZE.WIDTH and SIZE.HEIGHT as written.
Software writes the height of one field for field pictures.
With the search range of section 3 the vertical limit never acts, and it is given for
completeness.

.. code-block:: none

   qx = 64 mb_x + Px;  Px = -60 - 64 mb_x when qx < -60;  Px = 64 W - 4 - 64 mb_x when qx > 64 W - 4
   qy = 64 mb_y + Py;  Py = -60 - 64 mb_y when qy < -60;  Py = 64 H - 4 - 64 mb_y when qy > 64 H - 4

4.5 Hybrid test
---------------

On field pictures, when A and C are both available, each pulled-back predictor P is
tested against A and C as scaled for its target polarity:

.. code-block:: none

   sA = |Px - Ax| + |Py - Ay|
   sC = |Px - Cx| + |Py - Cy|

If sA > 32 or sC > 32, the predictor becomes A when sA <= sC, else C. The standard
leaves this choice to the encoder, which signals it. The descriptor does not carry it,
because the refinement stage recomputes it.

5 Cost and decision
===================

5.1 Vector bits
---------------

The estimated length of one vector component difference d, in quarter units, is

.. code-block:: none

   bits(d) = 1                            when d = 0
   bits(d) = 2 floor(log2 |d|) + 3        otherwise

For candidate (dx, dy) and predictor P the vector bits are bits(4 dx - Px) +
bits(4 dy - Py). On a field picture one bit is added when the candidate's reference
polarity is not the dominant one.

5.2 Cost
--------

.. code-block:: none

   cost = min(SAD + ((LAMBDA * vector bits) >> 4), 65535)

The table lists the compare loops, each with its SAD and predictor.

========  ==========  =============  =========  ===============================
Picture   Loop        SAD            Predictor  Candidates
========  ==========  =============  =========  ===============================
Frame     frame       E + O          PF         all 1,056
Frame     top field   E              PT         all 1,056
Frame     bottom      O              PB         all 1,056
Field     field       E_p + O_p      PS or PO   all 960, both polarities
========  ==========  =============  =========  ===============================

Each loop keeps the first lowest cost in scan order and the candidate that gave it.

The field loops of a frame picture never reach the ceiling of 65535. Their SAD covers
8 lines of 16 pixels and is at most 8 x 16 x 255 = 32,640. Their predictor PT or PB is
a whole-pixel vector inside the search range of section 3.1, because it is formed from
whole-pixel winners of the same picture (section 4.2) or is zero, and the median and
the pullback keep it so. The candidate at the predictor then has 2 vector bits, and
with LAMBDA at most 65535 the lowest cost of such a loop is at most

.. code-block:: none

   32,640 + ((65535 x 2) >> 4) = 40,831

5.3 Decision
------------

On a frame picture the macroblock is field coded when cost_top + cost_bottom is
lower than cost_frame, the sum taken in 17 bits. A tie goes to frame coding. The
winner of a frame-coded macroblock is the frame loop's vector. The winner of a
field-coded one is the pair of field-loop vectors. On a field picture the winner is
the field loop's vector and its reference polarity.

6 Descriptor
============

One descriptor leaves per macroblock, in the order the macroblocks arrived. Its
fields are listed below. Each vector slot holds dx in bits 6:0 and dy in bits 12:7,
both in two's complement, the reference polarity in bit 13 and the cost in bits 31:16.
Bits 15:14 of a slot and bits 31:20 of the descriptor are zero, except bit 46 from
release 1.2 on.

=========  ====================  =================================================
Bits       Field                 Content
=========  ====================  =================================================
5:0        ``mb_x``              from the header
11:6       ``mb_y``              from the header
13:12      ``picture_type``      0 frame, 1 top field, 2 bottom field
14         ``field_coded``       frame pictures: 1 when field coded; 0 otherwise
15         ``first``             from the header
18:16      ``pred_latency``      cycles from the previous macroblock's final winner
                                 to this macroblock's predictor register, 7 at most
19         ``config_set``        index of the configuration set used
63:32      slot 0                frame: frame loop, dy in frame lines, polarity 0;
                                 field: field loop, dy in field lines
46         ``cost_ceiling``      from release 1.2 on: 1 when the cost of slot 0 is
                                 65535; 0 otherwise
95:64      slot 1                frame: top-field loop as (dx, field line offset,
                                 reference polarity) of section 3.2; field: zero
127:96     slot 2                frame: bottom-field loop, as slot 1; field: zero
=========  ====================  =================================================

``pred_latency`` is measured from the final winner of the macroblock before, in
stream order, also across a picture boundary. It is 0 for the first macroblock after
a core reset. The polarity bits are absolute, 0 for the top field.

From release 1.2 on, ``cost_ceiling`` (bit 14 of slot 0) marks a slot 0 cost of 65535,
whether the minimum of section 5.2 clipped it or the loop's lowest cost equals 65535
exactly. Every candidate of the loop then costs 65535, and the slot holds the first
one in scan order. The flag covers the frame loop of a frame picture and the field
loop of a field picture. Slots 1 and 2 carry no flag, so bits 78 and 110 stay zero. On
a frame picture their costs stay within the bound of section 5.2, and on a field
picture they are zero. Before release 1.2, bit 46 is zero.

The core's set index is 0 after a core reset and changes at every picture start, so
the first picture after a core reset uses set 1 and later pictures alternate.

7 Throughput
============

A pass reads 17 reference rows of four words, one word a cycle, so it takes 68
cycles. Passes run back to back, also across macroblocks, so a frame macroblock takes
44 x 68 = 2,992 cycles and a field macroblock 40 x 68 = 2,720. The statement of work
bounds a macroblock at 3,150 cycles with 12 engines, against the 3,336 cycles that the
video rate gives. The stream needs 545 words per macroblock and the unit accepts one
a cycle outside the cycles in which the current buffer is read, so the search, not the
stream, sets the rate. The winner of one macroblock reaches the predictor register of
the next within four cycles when the next macroblock starts right after the last pass
of the one before. When its start waits for the stream or for a descriptor slot,
``pred_latency`` can read up to 7.

8 Memory test
=============

From release 2.1 the unit runs a March C- test of its SRAM banks through each
macro's own BIST port. Software selects the banks and starts a test in MBIST_CTRL,
and reads its result in MBIST_STATUS (MDU interface, sections 3 and 6.3). A test
runs only while the core is idle, and no picture is searched during it.

While no test is started, the unit behaves as release 2.0 at every pin in every
cycle. The only difference at the pins is that a read of MBIST_CTRL or MBIST_STATUS
returns their contents, where release 2.0 read zero.

8.1 Banks
---------

The test takes any set of the six banks, selected by MBIST_CTRL.BANKS. The banks are
numbered as in the table.

====  =================================  =====  =================
Bank  Instance                           Words  Addresses tested
====  =================================  =====  =================
0     ``u_ref_store.u_bank_top0``        256    0 to 255
1     ``u_ref_store.u_bank_top1``        256    0 to 255
2     ``u_ref_store.u_bank_bot0``        256    0 to 255
3     ``u_ref_store.u_bank_bot1``        256    0 to 255
4     ``u_cur_buffer.u_bank``            64     0 to 63
5     ``u_predictor.u_neighbor_bank``    64     0 to 63
====  =================================  =====  =================

8.2 Sequence
------------

The test runs March C- twice, first with the solid background and then with the
checkerboard background. Each run has the six elements of the table. An element
visits every address a once, in rising order (up, 0 to 255) or falling order (down,
255 to 0), and makes its operations at one address in consecutive cycles before it
moves on. r0 reads a word and expects the background's "0" word, r1 expects its "1"
word, and w0 and w1 write them. The selected banks are accessed together, at the
same address, one access a cycle.

=======  =====  ====================  ======
Element  Order  Operations at a       Cycles
=======  =====  ====================  ======
1        up     w0                    256
2        up     r0, w1                512
3        up     r1, w0                512
4        down   r0, w1                512
5        down   r1, w0                512
6        up     r0                    256
=======  =====  ====================  ======

A background takes 2,560 access cycles and the test 5,120, whichever banks are
selected. The 64-word banks (4 and 5) take part only in the cycles whose address is
below 64, at their word a. An up element therefore visits their words first and a
down element last, no word is visited twice in one element, and in the other cycles
these banks are not accessed.

8.3 Data
--------

The table gives the words of each background at address a. The checkerboard word
is 0x5555_5555_5555_5555 at even addresses and 0xAAAA_AAAA_AAAA_AAAA at odd ones.

============  ==========================================  =================
Background    "0" word                                    "1" word
============  ==========================================  =================
Solid         all zeros                                   all ones
Checkerboard  64'h5555_5555_5555_5555 ^ {64{a[0]}}        inverse of "0"
============  ==========================================  =================

8.4 Result
----------

Every read of a selected bank is compared with its expected word, and the read fails
when any bit differs. The test always runs to its end, fails or not. Its result is:

- FAIL, one bit per bank, set when at least one read of that bank failed,
- FIRST_BANK and FIRST_ADDR, the bank and address of the first failing read: the
  earliest cycle with a fail and, of the banks that fail in that cycle, the lowest
  numbered.

With no failing read, FAIL, FIRST_BANK and FIRST_ADDR are all zero, so the first
fail fields have a meaning only while FAIL is not zero. Good arrays give no fail.

8.5 Fail injection
------------------

A fail can be injected to show the compare and report path from the pins on good
arrays. With MBIST_CTRL.INJECT set when the test starts, the expected word of one
read has bit INJECT_BIT inverted: the read of address INJECT_ADDR in bank
INJECT_BANK in element 2 (up, r0 then w1) of the solid background. The array and
its contents are not changed. On good arrays the test then reports exactly one
fail: FAIL holds bit INJECT_BANK alone, FIRST_BANK is INJECT_BANK and FIRST_ADDR is
INJECT_ADDR.

Nothing is injected when INJECT_BANK is 6 or 7, when the bank is not selected in
BANKS, or when INJECT_ADDR is 64 or more at bank 4 or 5, because that read never
takes place.

8.6 Start and refusal
---------------------

A START written in MBIST_CTRL sends a request to the core (MDU interface, section
5.1). At the first ``core_clk`` edge at which the core has the request (edge d0),
``pix_ready`` goes low. At the next edge (d1) the core decides on its registered
state. It starts the test when it is idle, and refuses the request otherwise. The
core is idle when all of these hold:

- no test is running,
- the loader holds no word in its input register, is not inside a macroblock's data
  groups (a loader that drops words after a stream error is not) and has no
  macroblock loaded,
- no macroblock is being searched, and the descriptor queue and both output
  registers are empty,
- BANKS is not zero.

A test can thus start between two macroblocks of a picture once every macroblock
before has left as a descriptor. The rest of that picture is then dropped, as
section 8.8 states.

A refused request changes nothing but ``pix_ready``, which is sampled low at edge
d1 alone, unless the loader holds it low for its own reasons (MDU interface, section
2.1), and then has the value it would have had without the request.

Since ``pix_ready`` is low from edge d0, no word is taken at d1. A word taken at d0
is still in the loader's input register when d1 decides, so the request is refused.
A first-of-picture header offered when the request arrives is therefore either
taken at d0 or before, and the start refused, or taken after the test, because its
source holds it while ``pix_ready`` is low. No header is lost, and the picture's
descriptors equal the model's in both cases.

8.7 During a test
-----------------

A test takes exactly N = 5,120 + 7 = 5,127 ``core_clk`` cycles, whichever banks are
selected and whether a fail is injected or not. N is counted at the pins, as the
number of ``core_clk`` rising edges at which ``pix_ready`` is sampled low, from the
first edge after d0 (edge d1) to the last edge before ``pix_ready`` rises again. The
seven cycles beyond the accesses are the decision, the pipeline to the macros and
back to the compare, and the edge that raises ``pix_ready`` (the MDU design plan,
section 13.2). A test therefore takes 37.98 us at 135 MHz and 31.65 us at
162 MHz.

While a test runs, ``pix_ready`` and ``desc_valid`` are low and ``desc_data`` keeps
its value. The AHB-Lite slave serves every transfer as usual, and MBIST_STATUS reads
RUNNING 1. The configuration crossing works as usual, and a set committed during a
test is taken at the first picture after it.

8.8 After a test
----------------

When a test ends, the banks' contents are undefined. The core then waits for a
first-of-picture header as after a core reset: the loader drops every word until a
header with ``first`` set (MDU interface, section 4.1). The configuration committed
before the test stays in force, and no new commit is needed. The rest of the core
keeps its state, so the picture number and the configuration set index go on from
the pictures before the test, as after a pause in the stream. A picture sent after a
test gives the same descriptors as the model.

8.9 Resets and test mode during a test
--------------------------------------

A core reset while a request runs (the test itself, or its request while it still
crosses to the core) ends the request, and MBIST_STATUS reads ABORTED (MDU
interface, section 4.1). The core comes out of the reset as after any core reset,
and the banks' contents are undefined. The collars' enables clear at once when the
reset is asserted, so the macros' rule on ``A_BIST_EN`` holds through the reset
(MDU interface, section 6.2).

A fabric reset during a test does not stop it. The test runs on to its end in the
core, ``pix_ready`` stays low until then, and its result reaches MBIST_STATUS as
the MDU interface, section 4.2, states.

``test_mode`` rising during a test gates every bank's enables at once and lowers
``A_BIST_EN`` one edge later. The test makes no further access, and its result is
undefined. ``test_mode`` belongs to the tester and is low in functional use.
