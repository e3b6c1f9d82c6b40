.. -----------------------------------------------------------------------------
.. interface.rst : ports, registers, resets and crossings of the MDU
.. -----------------------------------------------------------------------------

=============
MDU interface
=============

1 Overview
==========

The unit has two clock domains. ``core_clk`` (135 MHz) runs the pixel stream, the
search and the descriptor. ``fabric_clk`` (100 MHz, asynchronous) runs the AHB-Lite
slave and its register file. Each domain has its own active-low reset, asserted
asynchronously and released through a two-stage synchronizer in its own domain. The
function behind the ports is in the MDU functional specification.

2 Ports
=======

The ports are listed by interface. Direction is seen from the unit.

===================  ====  =====  ===========  ==========================================
Port                 Dir   Width  Clock        Function
===================  ====  =====  ===========  ==========================================
``core_clk``         in    1      -            core clock, 135 MHz
``fabric_clk``       in    1      -            fabric clock, 100 MHz
``core_rst_n``       in    1      async        core domain reset, active low
``fabric_rst_n``     in    1      async        fabric domain reset, active low
``pix_valid``        in    1      core_clk     pixel word offered
``pix_ready``        out   1      core_clk     pixel word accepted when both are high
``pix_data``         in    64     core_clk     eight pixels or a header
``pix_kind``         in    2      core_clk     word kind (functional specification 2.1)
``pix_last``         in    1      core_clk     last word of a group
``desc_valid``       out   1      core_clk     descriptor offered
``desc_ready``       in    1      core_clk     descriptor taken when both are high
``desc_data``        out   128    core_clk     descriptor (functional specification 6)
``ahb_hsel``         in    1      fabric_clk   slave select
``ahb_haddr``        in    8      fabric_clk   byte address
``ahb_htrans``       in    2      fabric_clk   transfer type
``ahb_hwrite``       in    1      fabric_clk   write when high
``ahb_hsize``        in    3      fabric_clk   transfer size (taken as a word)
``ahb_hwdata``       in    32     fabric_clk   write data
``ahb_hready``       in    1      fabric_clk   previous transfer complete on the bus
``ahb_hrdata``       out   32     fabric_clk   read data
``ahb_hreadyout``    out   1      fabric_clk   this slave's transfer complete
``ahb_hresp``        out   1      fabric_clk   1 for ERROR
``scan_en``          in    1      -            scan shift enable
``test_mode``        in    1      -            test mode: reset bypass, clock gates open
``scan_in``          in    8      -            scan chain inputs
``scan_out``         out   8      -            scan chain outputs
===================  ====  =====  ===========  ==========================================

2.1 Pixel stream
----------------

A word is transferred in each ``core_clk`` cycle in which ``pix_valid`` and
``pix_ready`` are both high. ``pix_ready`` comes from a register and does not depend
on ``pix_valid`` in the same cycle. The source must hold a word and its kind and last
flag stable while ``pix_valid`` is high and ``pix_ready`` is low. ``pix_ready`` is low
whenever both bank sets are full, in some cycles while the current buffer is being
read, and throughout a core reset.

2.2 Descriptor
--------------

A descriptor is transferred in each cycle in which ``desc_valid`` and ``desc_ready``
are both high. ``desc_data`` is stable while ``desc_valid`` is high. Descriptors wait
in a queue of two. The search starts a macroblock only while at most two macroblocks
are started and not yet transferred, so a held ``desc_ready`` stops the search at a
macroblock boundary and then the stream. ``desc_valid`` is low throughout a core reset.

2.3 AHB-Lite
------------

A transfer starts when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high at a
``fabric_clk`` edge. The size is not decoded, and every access reads or writes the
whole 32-bit register. A write completes with no wait state. A read has one wait
state, so ``ahb_hrdata`` and ``ahb_hreadyout`` come from registers. Addresses
that hold no register read as zero and ignore writes. Every response is OKAY except
around a fabric reset (section 4).

3 Registers
===========

Software writes LAMBDA, PICTURE and SIZE, and then sets CTRL.COMMIT. Only a commit
sends the whole set to the core, so a picture runs wholly on the old set or wholly
on the new one. The core takes the last set it received at the first macroblock of
each picture. The registers are listed below, with their reset values.

=======  ========  ======  ========  =====================================================
Offset   Register  Access  Reset     Fields
=======  ========  ======  ========  =====================================================
0x00     CTRL      W       0         bit 0 COMMIT: 1 sends the set to the core; reads 0
0x04     LAMBDA    RW      0         bits 15:0 LAMBDA, Lagrange multiplier
0x08     PICTURE   RW      0         bits 1:0 TYPE (0 frame, 1 top field, 2 bottom field,
                                     3 taken as 0); bits 5:4 REFDIST
0x0C     SIZE      RW      0x242D    bits 6:0 WIDTH in macroblocks (2 to 64);
                                     bits 13:8 HEIGHT in macroblocks (1 to 63)
0x10     STATUS    R       0         bit 0 BUSY: a commit is waiting or crossing;
                                     bit 1 TAKEN: the core has taken a set since the
                                     last fabric reset;
                                     bit 2 NEED: the core has asked for a set;
                                     bit 3 ERROR: sticky stream error, as last reported;
                                     bits 15:8 PICTURE_NUMBER: picture at which the core
                                     last took a set
=======  ========  ======  ========  =====================================================

The reset value of SIZE is 45 by 36 macroblocks, a 576-line frame. A write to CTRL
with COMMIT set while BUSY is high is kept and sent after the crossing in progress,
with the register values at the time it is sent. Pictures are numbered from 0 at the
first picture after a core reset, modulo 256.

Requests that meet on one resource resolve as follows. A write to LAMBDA, PICTURE or
SIZE during a crossing changes only the software register, never the set in flight.
A commit and a core reset that meet are both served: the core asks for the set
again after its reset, and the fabric sends the last committed set. The core takes
a new set only at a picture's first macroblock, so a set that arrives inside a
picture waits for the next picture. Two sets that arrive inside one picture leave
only the later one.

4 Resets
========

4.1 Core reset alone
--------------------

While ``core_rst_n`` is low, ``pix_ready`` and ``desc_valid`` are low, and every
core register returns to its reset state. Words and descriptors in flight are lost.
The configuration sets are cleared, and the core asks the fabric for a set by
raising its NEED level. The fabric answers with the last committed set if there has
been a commit since the last fabric reset. Otherwise the set waits for the next
commit. After the release the loader accepts words from the first cycle that
``pix_ready`` is high, and drops all of them until a header with ``first`` set. The
search starts no picture until a set has arrived. The first picture after the reset
is picture 0.

4.2 Fabric reset alone
----------------------

While the fabric reset is asserted the slave captures no address phase and drives
``ahb_hreadyout`` low with ``ahb_hresp`` high. The release takes effect two
``fabric_clk`` edges after ``fabric_rst_n`` rises, through the synchronizer. In the
first cycle after that the slave drives both high, and from the next cycle it returns
OKAY responses. A data phase
that meets the reset therefore ends with a two-cycle ERROR response, and is not
performed. An address phase in the first cycle after the release is captured and
performed as usual. The software registers return to their reset values. The core
keeps its configuration and goes on with its pictures. The holding registers that
carry a set across have no reset, so a set that was crossing keeps its value.

5 Configuration crossing
========================

Sets cross from the fabric domain to the core domain by a four-phase handshake, and
the status crosses back by a second one. On a commit the fabric copies the software
registers into holding registers and raises REQ. The core synchronizes REQ, copies
the holding registers into its received set, raises ACK and clears NEED. The fabric
synchronizes ACK and lowers REQ. The core lowers ACK when it sees REQ low, and the
fabric raises no new REQ until it sees ACK low. The holding registers change only
while REQ and ACK are both low. REQ and ACK reset to their idle values, so a reset
alone starts no transfer.

The steps of a crossing fall on the clock edges in the table below, for a commit
made while REQ and ACK are both low. Edges are counted from the ``fabric_clk`` edge
that takes the address phase of the CTRL write. Each synchronizer has two stages, so
the other domain sees a level after its own second edge that follows the change. A
STATUS read returns the bits as they stand after the edge that takes its address
phase.

===========================================  ==========  =============================
Step                                         Clock       Edge
===========================================  ==========  =============================
COMMIT taken, STATUS.BUSY reads 1            fabric_clk  1st after the address phase
Holding registers loaded, REQ rises          fabric_clk  2nd after the address phase
Received set copied, ACK rises, NEED falls   core_clk    3rd after REQ rises (edge C)
STATUS.NEED reads 0                          fabric_clk  2nd after edge C
REQ falls, STATUS.BUSY reads 0               fabric_clk  3rd after edge C
ACK falls                                    core_clk    3rd after REQ falls
A waiting commit raises REQ                  fabric_clk  3rd after ACK falls
===========================================  ==========  =============================

The received set is written once for each REQ, at edge C. While a second commit
waits, STATUS.BUSY stays high until the second crossing ends. The edges are those of
the RTL. In silicon a level that changes close to an edge of the receiving clock may
be seen one edge later.

When the core takes a set at a picture start it copies the received set into the
one of its two configuration sets that is not in use and marks it current. Every pass
carries the index of its set, so the last macroblock of one picture and the first of
the next each use their own picture's values. The core then sends TAKEN, the picture
number and ERROR back by the status handshake. It also sends the status when the
loader's error bit changes. A core reset clears the error bit, and the cleared value
is reported with the next status.

6 Test
======

In test mode both reset synchronizers are bypassed, and every clock gate is open.
The eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold
the ``core_clk`` flip-flops and chain 7 the ``fabric_clk`` flip-flops. In functional
mode ``scan_en`` and ``test_mode`` must be low, and ``scan_out`` is not defined.
