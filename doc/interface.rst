.. ============================================================================
.. interface.rst  Ports, lane words and register interface
.. ============================================================================

=====================
perseus-l1t Interface
=====================

1. Function
===========

The board takes one fast-OR bit per strip chip per 31.75 MHz frame from 400
chips on 30 data lanes and sends one decision per frame to the global trigger
on four output lanes. A 127 MHz machine reference, the machine timing word and
the accept word arrive on three pairs of the left side. A gigabit PHY carries
the register bus and the readout of accepted frames. Every serial lane carries
one 16-bit word per frame at 508 Mb/s, most significant bit first, so a bit
lasts 1.9685 ns and a frame 31.496 ns.

2. Ports
========

Every top-level port is listed below. The pin, pair and bank of each port are
given in the Pin and Bank Plan. The clock column names the clock that launches
or samples the port, where an edge clock is the 254 MHz clock of the I/O cells
on that side. Every LVDS pair is on a 2.5 V bank of the left or right side with
on-chip differential termination on the inputs.

================  =========  ========  ================  ==========================================================
Port              Direction  Standard  Clock             Function
================  =========  ========  ================  ==========================================================
reference_clock   input      LVDS      own, 127 MHz      Machine reference on timing pair 1, input of the PLLs
timing_lane       input      LVDS      left edge         Machine timing word on timing pair 2
accept_lane       input      LVDS      left edge         Accept word on timing pair 3
link_lane[29:0]   input      LVDS      edge of its side  Data links 0 to 29, sides as in specification 3.3
spare_lane[2:0]   input      LVDS      none              Reserved for data links 30 to 32, terminated and not read
output_lane[3:0]  output     LVDS      left edge         Decision words to the global trigger
rgmii_rxc         input      LVCMOS25  own, 125 MHz      PHY receive clock, source of the Ethernet domain
rgmii_rx_ctl      input      LVCMOS25  rgmii_rxc         Receive control, both edges
rgmii_rxd[3:0]    input      LVCMOS25  rgmii_rxc         Receive data, both edges
rgmii_txc         output     LVCMOS25  Ethernet          Transmit clock, 125 MHz
rgmii_tx_ctl      output     LVCMOS25  rgmii_txc         Transmit control, both edges
rgmii_txd[3:0]    output     LVCMOS25  rgmii_txc         Transmit data, both edges
phy_mdc           output     LVCMOS25  none              PHY management clock, held low
phy_mdio          inout      LVCMOS25  none              PHY management data, not driven
phy_reset_n       output     LVCMOS25  none              PHY reset, active low, held high
================  =========  ========  ================  ==========================================================

3. Lane Words
=============

3.1 Word Format
---------------

Every lane carries the word below once per frame, where f is the sender's frame
number mod 4. The lock and loss rules of the receivers are those of the
specification, section 3.2.

====  ========================================================
Bits  Field
====  ========================================================
15    check(1), f(1) xor the parity of payload bits 6:0
14    check(0), f(0) xor the parity of payload bits 13:7
13:0  payload
====  ========================================================

3.2 Data Lanes
--------------

Payload bit b of data link n carries chip 14 (n mod 6) + b of layer
floor(n / 6). Link 5 of every layer carries chips 70 to 79 on bits 0 to 9, and
its bits 10 to 13 are not used. The data word for frame n may complete
deserialization from 0.5 frame (15.75 ns) before to 1.5 frames (47.24 ns) after
timing word n, which is the specification's cable-skew allowance.

A lost link retrains alone and is locked again within 1,000 frames once its
lane carries valid words. While it is not locked its 14 chip bits are read as
0 and every decision that uses them has the links masked bit set. A retrain
never stops the edge clocks, dividers or PLLs, so the other links and the
output lanes are not disturbed.

3.3 Timing and Accept Words
---------------------------

The payload bits of the timing word on timing_lane and of the accept word on
accept_lane are listed below.

======  =====  ======================================================
Word    Bits   Meaning
======  =====  ======================================================
timing  13     Frame-zero marker
timing  12     Resync, the next frame is number 0
timing  11     Board reset request for the core and capture domains
timing  10     Retrain every data link
timing  9:0    0
accept  13     Accept
accept  12:10  Trigger type
accept  9:0    Accepted frame number mod 1024
======  =====  ======================================================

A resync sets the board frame counter to 0 for the frame after the word that
carries it. The board frame counter is 32 bits wide, wraps after 2^32 frames
(135.3 s) and keeps counting through a capture reset. A frame-zero marker whose
frame number differs from that of the previous marker by other than
ORBIT_LENGTH frames (default 1,282) increments the marker error count. A board
reset request resets the core and both capture domains, and the control and
Ethernet domains go on.

3.4 Output Lanes
----------------

Each output lane sends one word per frame, with f taken from the board frame
in which the word is sent. The payloads are listed below. An empty road word
is 14'h3FFF.

======  ====  ========================================
Lane    Bits  Field
======  ====  ========================================
0       13:9  Multiplicity, 0 to 16
0       8:7   Saturating multiplicity, 0 to 3
0       6     Overflow
0       5     Links masked
0       4     Readout busy
0       3     Decision valid
0       2:0   Road word count, 0 to 3
1 to 3  13:6  Road word column, 0 to 159
1 to 3  5:0   Road word row, 0 to 33
======  ====  ========================================

The no-decision word is 14'h0000 on lane 0 and 14'h3FFF on lanes 1 to 3. It is
sent, framed and checked like any other word, in every frame whose decision is
not valid. That is the case while the core or the left capture domain is in
reset, after a left capture reset until the timing receiver is locked again,
after a core reset until the first frame read after it has passed the whole
pipeline, and while the reference is lost.

4. Latency
==========

The decision for input frame N is sent in board frame N + 16. Measured from the
first bit of timing word N to the first bit of the decision on the output pins,
the latency is therefore 16 frames (503.9 ns) plus the fixed delays of the
timing lane receiver and the output serializer, which the specification does
not yet state. It is the same after every reset, retrain and reference loss.
The frame number stamped on the outgoing decision (DECISION_FRAME), the
measured latency (LATENCY), the divider phase (CLOCK_STATUS) and the slot age
of every link (LINK_STATE) can be read back, so the latency reached can be
checked on a running board.

5. Register Access
==================

5.1 Protocol
------------

Registers are read and written over UDP through the PHY, one 16-byte datagram
per request and per reply. Each request carries a session number and a sequence
number, and the board executes a request only when its number is one above the
last one executed in the session. The datagram format, the session rules and
the status codes are given in the Register Bus chapter of the specification,
and the status codes named below are those of that chapter.

5.2 Tables and Commit
---------------------

Tables are written into shadow copies in the control domain through the table
windows of the register map, and they take effect only through a commit. A
write of F to COMMIT_FRAME names the first frame that uses the shadow contents.
Each stage loads its active copies from the shadow at the first frame it
processes that is F or later, and the shadow keeps its contents, so a later
commit applies every edit made so far. F must lie 8 to 1,048,576 frames after
the board frame held by the control domain, which trails the board frame
counter by up to one frame. From the commit until every stage, the resolver
included, has loaded, table writes and further commits are refused with PENDING
(8'h14). The stage that uses each table is given in the specification, section
12.

5.3 Register Map
----------------

.. include:: registers.rst

6. Resets
=========

The effect of a reset of one clock domain alone is given in the specification,
section 13, and the sources of every reset in the Clock and Reset Plan, section
4. Each domain can be reset alone through RESET_REQUEST. The outcome of
register accesses during and just after a reset is given in section 7, and the
points where the specification and its Register Bus chapter still differ are
listed in section 8.

7. Requests That Meet
=====================

The outcome of every case in which two requests can meet on one address or
resource is listed below.

====================================  ================================================================
Case                                  Outcome
====================================  ================================================================
Table write while a commit is         Refused with PENDING (8'h14). The shadow keeps its contents.
pending

Second commit while a commit is       Refused with PENDING (8'h14). The pending commit is unchanged.
pending

Commit arriving in core cycle 0, 1    No difference. Every frame before F is decided with the old
or 2 of a frame                       tables in every stage and every frame from F with the new ones,
                                      because F lies at least 7 frames ahead of the board frame
                                      counter.

Commit naming a frame already past,   Refused with FRAME_RANGE (8'h15), and COMMIT_STATUS shows result
or fewer than 8 or more than          4. Nothing is loaded.
1,048,576 frames after the control
domain's board frame

Commit while the core or the left     Refused with IN_RESET (8'h13), and COMMIT_STATUS shows result 5.
capture domain is in reset

Read of a status word whose source    Refused with IN_RESET (8'h13). Table windows and control words
domain is in reset                    are served, because their source is the control domain.

Access in the one to two control      The order is free. Seen through its two-stage synchronizer, the
cycles after a domain's reset begins  domain still reads its last values after the reset begins and is
or ends                               still refused with IN_RESET after it ends. From the third cycle
                                      on the access is refused during the reset and served with the
                                      domain's values after it.

Two requests with the same sequence   The first is executed. A later one with the last executed number
number in one session                 gets the stored reply and is not executed again, even when its
                                      contents differ.

Request with another number           Refused with SEQUENCE (8'h02). The reply data holds the expected
                                      number.

Request of a closed or older session  Refused with SESSION (8'h01). The reply data holds the open flag
                                      and the current session number.

Session-open request while a session  With the nonce of the current session, the board replies with
is open                               that session and its last number and starts nothing. With any
                                      other nonce it opens a new session, discards the stored reply
                                      and refuses the old session from then on.

Accepts in consecutive frames         Each accept makes its own event of five frames, and a frame
                                      shared by two events is copied into both. An event that the FIFO
                                      cannot hold whole is dropped, counted and flagged in the header
                                      of the next event.

Retrain request for a link that is    The retrain starts again with the delay scan when the request
retraining                            ends. The limit of 1,000 frames counts from the end of the last
                                      request.

Retrain of every link from the        Every data link starts its retrain again, as for a single
timing word while some links retrain  request.

Resync while a link retrains          The retrain goes on. Its lock count starts again at the step in
                                      f, so lock may come up to 32 frames later, within the limit of
                                      1,000 frames. Every locked link counts one check error at the
                                      step.

Resync and frame-zero marker in one   The resync takes effect and the marker is not recorded. The
timing word                           first marker after the resync is recorded and not compared.

Board reset request during a          The core and capture domains are reset. Status reads from them
register access                       and commits are refused with IN_RESET until the reset ends, and
                                      the control and Ethernet domains go on.
====================================  ================================================================

8. Outcomes Not Yet Fixed
=========================

The specification does not yet fix the outcome of the cases below, so they
cannot be verified from this document. They are listed with their failing
cases in the Design Review Findings, section 4.

- the chip bits used for a frame whose word fails its check (row C2)
- the start of board frame n against timing word n, the fixed delays of section
  4, and the board frame counter before the timing lane first locks and its
  bits 1:0 after lock (rows C3, C4 and C11)
- a resync while the core runs (row C5)
- the active tables and a pending commit at a core reset, and the commit state
  at a control reset, where section 13 of the specification and its Register
  Bus chapter differ (rows C6 and C7)
- an access in the first control cycles after a domain's reset ends, which
  section 13 serves normally and the Register Bus chapter may refuse with
  IN_RESET for up to two cycles
- a reset of the Ethernet domain while the PLLs run on the standby clock (row
  C8)
- what an Ethernet reset does to readout events, and an accept that names a
  frame no longer held in the accept ring (row C10)

