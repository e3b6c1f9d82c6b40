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
neighbour addresses and availability of section 4.

A word that breaks the sequence sets the sticky stream error bit (``STATUS.ERROR``).
The cases are a data word where a header is expected, a header inside the data groups,
a data word of another kind than its group's, and ``pix_last`` on the wrong word or
missing on the last one. A header inside the data
groups abandons the partial macroblock and starts a new one. In the other cases the
loader drops words until the next header.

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
dominant polarity is the opposite one when more available neighbours refer to the
opposite field than to the same field, and the same one otherwise. The raw PS and PO
then get the pullback of section 4.4 and the hybrid test of section 4.5.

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
the next within four cycles.
