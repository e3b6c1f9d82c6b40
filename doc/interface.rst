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
``scan_en``          in    1      -            scan shift enable, clock gates open
``test_mode``        in    1      -            test mode: reset bypass, memory test gated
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
read, throughout a core reset, and from the cycle after a memory test request reaches
the core until the test ends or the request is refused (functional specification 8).

2.2 Descriptor
--------------

A descriptor is transferred in each cycle in which ``desc_valid`` and ``desc_ready``
are both high. ``desc_data`` is stable while ``desc_valid`` is high. Descriptors wait
in a queue of two. The search starts a macroblock only while at most two macroblocks
are started and not yet transferred, so a held ``desc_ready`` stops the search at a
macroblock boundary and then the stream. ``desc_valid`` is low throughout a core reset
and throughout a memory test, since a test starts only with the queue and both output
registers empty.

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

=======  ============  ======  ========  =================================================
Offset   Register      Access  Reset     Fields
=======  ============  ======  ========  =================================================
0x00     CTRL          W       0         bit 0 COMMIT: 1 sends the set to the core; reads 0
0x04     LAMBDA        RW      0         bits 15:0 LAMBDA, Lagrange multiplier
0x08     PICTURE       RW      0         bits 1:0 TYPE (0 frame, 1 top field, 2 bottom
                                         field, 3 reads back as 3 and is taken as 0);
                                         bits 5:4 REFDIST
0x0C     SIZE          RW      0x242D    bits 6:0 WIDTH in macroblocks (2 to 64);
                                         bits 13:8 HEIGHT in macroblocks (1 to 63)
0x10     STATUS        R       0         bit 0 BUSY: a commit, or the resend that
                                         answers NEED, is waiting or crossing;
                                         bit 1 TAKEN: the core has taken a set since the
                                         last fabric reset;
                                         bit 2 NEED: the core has asked for a set;
                                         bit 3 ERROR: sticky stream error, as last
                                         reported;
                                         bits 15:8 PICTURE_NUMBER: picture at which the
                                         core last took a set
0x18     MBIST_CTRL    RW      0x3F00    bit 0 START: 1 requests a memory test; reads 0;
                                         bit 1 INJECT: 1 injects one fail in the next
                                         test;
                                         bits 4:2 INJECT_BANK: bank of the injected fail
                                         (0 to 5; 6 and 7 inject nothing);
                                         bits 13:8 BANKS: bit 8 + b selects bank b;
                                         bits 23:16 INJECT_ADDR: address of the injected
                                         fail;
                                         bits 29:24 INJECT_BIT: data bit of the injected
                                         fail
0x1C     MBIST_STATUS  R       0         bit 0 RUNNING: a start was accepted and its
                                         result has not come back;
                                         bit 1 DONE: the last test ran to its end;
                                         bit 2 ABORTED: a core reset ended the last test
                                         or its request;
                                         bit 3 REFUSED: a start was refused;
                                         bits 13:8 FAIL: bit 8 + b, bank b failed in the
                                         last test;
                                         bits 18:16 FIRST_BANK: bank of the first fail;
                                         bits 31:24 FIRST_ADDR: address of the first fail
=======  ============  ======  ========  =================================================

Bits that the table does not name read as zero. Every other address holds no
register, reads as zero and ignores writes, among them 0x14, every step of 0x14 from
there up to 0xF0 (0x28, 0x3C and so on), and 0xFC. The reset value of SIZE is 45 by
36 macroblocks, a 576-line frame. A write to CTRL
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

3.1 Memory test registers
-------------------------

MBIST_CTRL holds the banks and the fail injection of the next memory test, and a
write with START set requests the test. Its reset value selects all six banks with no
injection. The test, the bank numbers and the meaning of the results are given in the
functional specification, section 8.

A START written while RUNNING reads 0 is accepted. The slave clears DONE, ABORTED,
REFUSED, FAIL, FIRST_BANK and FIRST_ADDR, sets RUNNING, and sends the request to the
core with BANKS and the injection fields as that write leaves them (section 5.1).
The core starts the test or refuses the request (functional specification 8.6), and
every end of a request sends a result back: done, with FAIL, FIRST_BANK and
FIRST_ADDR; refused; or aborted by a core reset. When the result arrives, RUNNING
falls and DONE, REFUSED or ABORTED rises, and a done test's fields are loaded.

Requests that meet on the memory test resolve as follows.

- A START written while RUNNING reads 1 is refused by the slave. REFUSED rises and
  MBIST_CTRL takes the write's fields, but RUNNING, DONE, FAIL, FIRST_BANK,
  FIRST_ADDR and the running test do not change.
  When the running test's result arrives, DONE rises and REFUSED stays set, so the
  two can read 1 together.
- A write to MBIST_CTRL with START clear changes only the register, also during a
  test, which runs with the fields sent with its request.
- A START and a commit do not meet: each crosses by its own handshake (section
  5.1).
- A START and a first-of-picture header that meet are resolved in the core
  (functional specification 8.6), and the header is never lost.
- A START and a core reset that meet end the request with ABORTED (section 4.1).
- When a START and a result take effect at the same ``fabric_clk`` edge, the order
  is free: the START is accepted after the result, or refused before it.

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
``pix_ready`` is high, and drops all of them until a header with ``first`` set,
without a stream error, a header with ``pix_last`` set among them. The search starts
no picture until a set has arrived. The first picture after the reset is picture 0.

A core reset ends a memory test, and a test request that was made before the reset
or while the core is in reset. Such a request is answered with ABORTED once it has
fallen, and MBIST_STATUS reads RUNNING 0 and ABORTED 1 at the latest 12
``fabric_clk`` cycles after ``core_rst_n`` rises. A core reset from edge d1 + 5,126
of a test on ends it with DONE or ABORTED. The core sends an aborted result
after every core reset, and the slave applies it only to a request that the core
took before or as it left the reset, so a core reset while RUNNING is 0 changes
nothing in MBIST_STATUS. A START written after the release is taken by the core once
that aborted result has reached the fabric, and runs as usual. Its request can meet
the core's release when the START is written in the first ``fabric_clk`` cycle
after ``core_rst_n`` rises, and it then either ends with ABORTED, with no test at
the pins, or runs as usual. The collars' enables clear as the reset is asserted, and
``A_BIST_EN`` falls at the next ``core_clk`` edge (section 6.2).

4.2 Fabric reset alone
----------------------

While the fabric reset is asserted the slave captures no address phase and drives
``ahb_hreadyout`` low with ``ahb_hresp`` high. Edge 1 is the first ``fabric_clk``
rising edge after ``fabric_rst_n`` rises. Through the two-stage synchronizer the
slave's registers leave reset at edge 3, so it drives ``ahb_hreadyout`` low and
``ahb_hresp`` high up to and including edge 3. An address phase at edge 3 or later,
with ``ahb_hready`` high, is captured and performed as usual (a write with OKAY and
no wait state, a read with one wait state and then the data). When the slave is
not selected at edge 3 with ``ahb_hready`` high, it drives both high in the cycle
after edge 3. An IDLE or BUSY transfer at edge 3 gets OKAY with no wait state.
From edge 4 every response is OKAY. A data phase that meets the reset ends with this
two-cycle ERROR response and is not performed. ``ahb_hready`` is then low at
edge 3, so no address phase is taken there. The software registers return to their
reset values. The core keeps its configuration and goes on with its pictures. The
holding registers that carry a set across have no reset, so a set that was crossing
keeps its value.

MBIST_CTRL and MBIST_STATUS return to their reset values with the other registers. A
memory test that runs goes on to its end in the core, with ``pix_ready`` low, and its
result then sets DONE with its FAIL, FIRST_BANK and FIRST_ADDR. RUNNING reads 0
from the reset until then. A START accepted in that time is sent to the core and
refused there, because a test runs, so REFUSED rises, and DONE rises when the test
ends. A START request that was crossing when the fabric reset came either reaches
the core, whose result then arrives in the same way, or is lost. Its holding
registers have no reset, so the core never takes a mixed set of fields. A result
that the slave took in the cycles just before a fabric reset can be taken a second
time after the release, with the same value.

5 Crossings
===========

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

5.1 Memory test crossing
------------------------

The memory test has a pair of four-phase handshakes of its own, beside those of the
configuration: a request from the fabric to the core and a result from the core to
the fabric. Each follows the scheme of the configuration crossing. A level pair
(REQ and ACK) passes through two-stage synchronizers, the data it qualifies comes
from holding registers without reset, which change only while both levels are low,
and a new transfer waits until ACK has fallen.

An accepted START (section 3.1) raises the request at the next edge once the
previous request handshake is idle, with BANKS and the injection fields in its
holding registers. The core takes the request at edge d0 of the functional
specification, section 8.6, and acknowledges it. The core sends one result for every
end of a request (done, refused or aborted), and one aborted result after every core
reset, which the slave applies as section 4.1 states. When a refusal and a done test
wait together, the refusal is sent first. The core's synchronizer of the request
keeps running during a core reset, so that the core knows at its first edge out of
reset whether a request was made before.

The steps fall on the clock edges in the table below, for a START accepted while
both handshakes are idle. Edges are counted as in section 5.

==============================================  ==========  =============================
Step                                            Clock       Edge
==============================================  ==========  =============================
START taken, MBIST_STATUS.RUNNING reads 1       fabric_clk  1st after the address phase
Holding registers loaded, REQ rises             fabric_clk  2nd after the address phase
Request taken, ACK rises, ``pix_ready`` falls   core_clk    3rd after REQ rises (edge d0)
Start decided                                   core_clk    next after d0 (edge d1)
REQ falls                                       fabric_clk  3rd after ACK rises
ACK falls                                       core_clk    3rd after REQ falls
Result loaded, result REQ rises                 core_clk    d1 + 1 for a refusal, d1 +
                                                            5,126 for a done test, with
                                                            ``pix_ready`` rising
MBIST_STATUS updated, result ACK rises          fabric_clk  3rd after result REQ rises
Result REQ falls                                core_clk    3rd after result ACK rises
Result ACK falls                                fabric_clk  3rd after result REQ falls
==============================================  ==========  =============================

The edges are those of the RTL, and in silicon a level that changes close to an edge
of the receiving clock may be seen one edge later. A START that a core reset ends
gets its aborted result after the reset's release (section 4.1).

6 Test
======

In test mode both reset synchronizers are bypassed. The eight scan chains run from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold the ``core_clk`` flip-flops and
chain 7 the ``fabric_clk`` flip-flops. From release 2.1 the six registers that drive
``A_BIST_EN`` stand outside the chains (section 6.2). In functional mode ``scan_en``
and ``test_mode`` must be low, and ``scan_out`` is not defined.

6.1 Clock gates
---------------

From release 2.1 the test enable of every clock gate is ``scan_en`` alone. In shift
every gate is open, so every flip-flop shifts. In capture each gate follows its
functional enable, so a register behind a gate whose enable is low keeps its
scan-loaded value, and a scan pattern sees a stuck-at fault in the logic that forms
the enable. ``test_mode`` opens no gate, and no gate is kept on it. Up to release
2.0 the test enable was ``test_mode`` or ``scan_en``, and every gate was open in
capture.

6.2 SRAM BIST ports
-------------------

Each macro's BIST port is driven by a collar in its bank wrapper, and the functional
address, data and enable pins are driven as in release 2.0. ``A_BIST_CLK`` is on the
net of ``A_CLK``, ``A_BIST_BM`` is tied high and ``A_DLY`` is high. The memory test
therefore does not test the macro's bit-mask path.

The macros allow no access in the cycle before or after ``A_BIST_EN`` changes, so
each bank keeps this rule. At every rising edge k of the bank's clock at which
``A_MEN`` or ``A_BIST_MEN`` is high, ``A_BIST_EN`` has the same value at edges k - 1,
k and k + 1. The controller changes ``A_BIST_EN`` only while both enables of every
bank are low. A core reset clears the collars' enables as it is asserted, and
``A_BIST_EN`` falls at the next edge, from a register without asynchronous reset
that ``core_clk`` keeps clocking during the reset. ``test_mode`` rising gates the
enables at once and ``A_BIST_EN`` at the next edge. An assertion in each bank wrapper
(``bist_enable_steady``) holds the rule in every simulation of the design.

While ``scan_en`` is high, ``A_MEN`` and ``A_BIST_MEN`` are held low on every bank,
so shifting never accesses a bank, whatever the chains hold. ``test_mode`` holds
``A_BIST_MEN``, ``A_BIST_WEN`` and ``A_BIST_REN`` low. The register that drives each
bank's ``A_BIST_EN`` stands outside the scan chains and loads 0 at every edge while
``test_mode`` is high, so ``A_BIST_EN`` stays low through shift and capture from the
first ``core_clk`` edge in test mode, and the rule holds there too.

6.3 Memory test program
-----------------------

A test program runs a memory test through the AHB-Lite slave alone.

1. Bring the core to idle (functional specification 8.6): no picture in flight,
   every descriptor taken and no pixel word offered, or a core reset released
   (section 4.1).
2. Write MBIST_CTRL once, with BANKS, the injection fields and START set.
3. Read MBIST_STATUS until RUNNING reads 0. The test's length is given in the
   functional specification, section 8.7, and its result needs no pixel word or
   picture start to come back.
4. Read the outcome in the same word. DONE 1: FAIL gives the banks that failed, and
   FIRST_BANK and FIRST_ADDR give the first fail when FAIL is not zero. REFUSED 1
   with DONE and ABORTED 0: the core was not idle or BANKS was zero, and nothing was
   tested. ABORTED 1: a core reset ended the test, and its result is lost.
5. Before the next picture, send a first-of-picture header. The core drops every
   word until one arrives, and the committed configuration stays in force, so no new
   commit is needed.

To check the compare and report path on good arrays, the program sets INJECT and
the injection fields in step 2 and expects the single fail of the functional
specification, section 8.5, in step 4.
