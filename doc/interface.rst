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

The top-level ports are listed below. The pin, pair and bank of each port are
given in the Pin and Bank Plan. Every LVDS pair is on a 2.5 V bank of the left
or right side, and every LVDS input has on-chip 100 ohm termination.

================  =========  ========  =================  ==========================================================
Port              Direction  Standard  Clock              Function
================  =========  ========  =================  ==========================================================
reference_clock   input      LVDS      own, 127 MHz       Machine reference on timing pair 1, input of the PLLs
timing_lane       input      LVDS      left edge          Machine timing word on timing pair 2
accept_lane       input      LVDS      left edge          Accept word on timing pair 3
link_lane[29:0]   input      LVDS      edge of its side   Data links 0 to 29
spare_lane[2:0]   input      LVDS      none               Reserved for data links 30 to 32, terminated and not read
output_lane[3:0]  output     LVDS      left edge          Decision words to the global trigger
rgmii_rxc         input      LVCMOS25  own, 125 MHz       PHY receive clock, source of the Ethernet domain
rgmii_rx_ctl      input      LVCMOS25  rgmii_rxc          Receive control, both edges
rgmii_rxd[3:0]    input      LVCMOS25  rgmii_rxc          Receive data, both edges
rgmii_txc         output     LVCMOS25  Ethernet domain    Transmit clock, 125 MHz, edge-aligned with the data
rgmii_tx_ctl      output     LVCMOS25  rgmii_txc          Transmit control, both edges
rgmii_txd[3:0]    output     LVCMOS25  rgmii_txc          Transmit data, both edges
phy_clock         input      LVCMOS25  own, 125 MHz       PHY reference output, free running, input of the standby PLL
phy_mdc           output     LVCMOS25  control domain     PHY management clock, 2.44 MHz during a frame
phy_mdio          inout      LVCMOS25  phy_mdc            PHY management data, released between frames
phy_reset_n       output     LVCMOS25  control domain     PHY reset, active low, a 16.5 ms pulse on request
================  =========  ========  =================  ==========================================================

An edge clock is the 254 MHz clock of the I/O cells of one side. The IDDRX2F
and ODDRX2F cells of a side also take the 127 MHz capture clock divided from
that edge clock, and the left divider phase is fixed against the timing word
at start-up (Clock and Reset Plan, section 2). The PHY must run in RGMII-ID
mode at 1 Gb/s.

3. Lane Words
=============

3.1 Word Format
---------------

Every lane carries the word below once per frame, where f is the sender's frame
number mod 4 and parity is the XOR of the bits named.

====  ========================================================
Bits  Field
====  ========================================================
15    check(1), f(1) xor the parity of payload bits 6:0
14    check(0), f(0) xor the parity of payload bits 13:7
13:0  payload
====  ========================================================

A receiver locks after 32 consecutive words at one bit offset whose f steps by
one each time. A locked receiver expects f to step by one per word, and a word
with another f is a check error. The link is declared lost at 4 check errors
in any 8 consecutive words, or after 48 bit times without a transition on its
lane. A live lane never holds one level for more than 38 bit times.

3.2 Data Lanes
--------------

Payload bit b of data link n carries chip 14 (n mod 6) + b of layer
floor(n / 6). Link 5 of every layer carries chips 70 to 79 on bits 0 to 9, and
its bits 10 to 13 are not used. The sides of the links are given in the
specification, section 3.3. The first bit of data word n must reach its pin
between 5.5 bit times (10.8 ns) before and 19.5 bit times (38.4 ns) after the
first bit of timing word n. This is the window of 0.5 frame before to 1.5
frames after timing word n in which the word must complete deserialization,
less the part that the capture phase of each lane takes (specification,
section 3.4).

A word with a check error costs its frame's 14 chip bits, which are read as 0,
and one count in CHECK_ERRORS. The links masked bit is not set for it. A lost
link retrains alone, with a delay scan, bit alignment and lock, and is locked
again within 1,000 frames of the loss when its lane carries valid words. While
a link is not locked its 14 chip bits are read as 0 and every decision that
uses them has the links masked bit set. A retrain never stops the edge clocks,
dividers or PLLs, so the other links and the output lanes are not disturbed.

3.3 Timing and Accept Words
---------------------------

The payload bits of the timing word on timing_lane and of the accept word on
accept_lane are listed below. Bits not listed are 0.

======  =====  ======================================================
Word    Bits   Meaning
======  =====  ======================================================
timing  13     Frame-zero marker
timing  12     Resync, the next frame is number 0
timing  11     Board reset request for the core and capture domains
timing  10     Retrain every data link
accept  13     Accept
accept  12:10  Trigger type
accept  9:0    Accepted frame number mod 1024
======  =====  ======================================================

Board frame n begins in the capture cycle in which timing word n has been
completely received, or one cycle before it when a lock on the neighbouring
eye has moved the word one cycle later. The board frame counter is 32 bits
wide, steps every four capture cycles whether the timing receiver is locked
or not, and keeps counting through a capture reset. The first timing word
after each lock places the count (specification, section 8.2).

A resync sets the counter to 0 for the frame after the word that carries it.
The machine must send resync only in a frame n with n mod 4 = 3, where f does
not jump. A resync in any other frame steps f on every lane, so every link,
the timing link included, is declared lost and retrains. After a resync the
output lanes send the no-decision word for L frames, and the decision for
frame 0 is the first to be sent again.

A frame-zero marker whose frame number differs from that of the previous
marker by other than ORBIT_LENGTH frames increments MARKER_ERRORS. The first
marker after a resync is only recorded. A board reset request resets the core
and both capture domains.

3.4 Output Lanes
----------------

Each output lane sends one word per frame, with f taken from the board frame
in which the word is sent. The payloads are listed below. An empty road word
is 14'h3FFF.

======  ====  ==============================================
Lane    Bits  Field
======  ====  ==============================================
0       13:9  Multiplicity, 0 to 24
0       8:7   Saturating multiplicity, min(multiplicity, 3)
0       6     Overflow
0       5     Links masked
0       4     Readout busy
0       3     Decision valid
0       2:0   Road word count, 0 to 3
1 to 3  13:6  Road word column, 0 to 159
1 to 3  5:0   Road word row, 0 to 33
======  ====  ==============================================

Overflow is reported only in its own bit and changes neither count. Readout
busy is set while 5 or more events wait in the event FIFO, that is while fewer
than 28 of its 32 slots are free. The bit is taken when the decision is
written, 1.67 frames at most after the FIFO count changes. The global trigger
must stop sending accepts within 13 frames (409 ns) after bit 4 of a lane 0
word with busy set has left the pin, cables both ways included, for one accept
per frame to be held without loss (specification, section 16.4).

The no-decision word is 14'h0000 on lane 0 and 14'h3FFF on lanes 1 to 3, so it
carries busy as 0. It is framed and checked like any other word. It is sent
for every frame without a decision in its output slot, and in the cases
below whatever the slot holds.

- While the timing receiver is not locked (after start-up, during a reset of
  the left capture domain and a retrain of the timing lane), and after it
  locks up to the frame that begins with the first timing word the board
  frame counter takes, that frame included.
- For L frames after a resync.
- While the reference is lost, and after its return until the counter has
  taken its first timing word again.

A core reset leaves no decision for the frames still in the pipeline and for
those read during the reset (section 6). Decisions already in the output
slots are sent in their board frames.

4. Latency
==========

The decision for input frame N is sent in board frame N + L, with L = 16,
after every reset, retrain and reference loss. From the first bit of timing
word N to the first bit of its decision at the output pins the latency is L
plus the timing word itself, its deserialization and the output serializer. It
depends on the bit offset of the timing word in the capture cycle, 0 or 1
after the start-up alignment (CLOCK_STATUS), and on the sampling point within
the bit, and lies between about 18.10 and 18.23 frames. The top-level
testbench measures 18.11 to 18.17 frames at offset 0 and 18.23 frames at
offset 1. Within a run the figure stays the same after every reset, retrain
and reference loss, but it can differ from one configuration to the next.
DECISION_FRAME, LATENCY, the divider phase in CLOCK_STATUS and the slot age in
LINK_STATE let the latency reached be checked on a running board.

5. Register Access
==================

5.1 Protocol
------------

Registers are read and written over UDP through the PHY, one 16-byte datagram
per request and per reply. Each request carries a session number and a
sequence number, and the board executes a request only when its number is one
above the last one executed in the session. The datagram format, the Ethernet
frame filter, the session rules and the status codes are given in the register
bus chapter of the specification (section 14). The board answers neither ARP
nor ICMP.

5.2 Tables and Commit
---------------------

Tables, THRESHOLD and SHARING are written into a shadow bank and take effect
only through a commit. The register tables keep their shadow bank in
control-domain registers. SELECT is held in two banks of RAM per mapper unit,
and the bank that the mapper does not read is the shadow bank. A write of F to
COMMIT_FRAME is a commit. It is accepted when writes are not locked, the core
and left capture domains are out of reset, and F lies 8 to 1,048,576 frames
after the board frame held by the control domain, in 32-bit modulo arithmetic.
That copy trails the board frame counter by up to one frame, so a commit
accepted at the minimum lies 7 to 8 frames ahead of the counter. The conditions
are checked in that order, and the first that fails gives the status (PENDING,
IN_RESET or FRAME_RANGE) and the result in COMMIT_STATUS.

Each stage flips to the committed tables at the first frame it processes that
is F or later in serial order. Every frame before F is decided with the old
tables and every frame from F with the new ones. The mapper flips its select
bank when it issues the read of band 0 of that frame. Once the resolver, the
last stage, has flipped and the control block sees the mapper's new bank
index, the control block copies the new active SELECT bank into the new shadow
bank. The copy takes 42 control cycles. Afterwards the shadow banks hold every
committed edit, so a later commit applies every edit made so far.

Writes are locked from an accepted commit until that copy ends. While they are
locked, writes to the tables, THRESHOLD and SHARING, and commits, are refused
with PENDING, and COMMIT_STATUS bit 0 is set (bit 5 while the copy has not
ended). Reads are served. A read of a table returns the last edit accepted for
that entry, also while a commit is pending. A read of SELECT that meets the
copy is answered when the copy ends, up to 43 control cycles later.

5.3 Register Map
----------------

.. include:: registers.rst

5.4 Readout Registers
---------------------

.. include:: readout_registers.rst

5.5 Monitoring Windows
----------------------

.. include:: monitor_registers.rst

5.6 Transmitter Sharing
-----------------------

Register replies and readout datagrams leave through one MAC transmitter. It
chooses only when it is idle between frames, and when a reply and a datagram
both wait it sends the kind that did not send the frame before. A reply thus
waits for at most one datagram (442 byte times, 3.54 us) and is never held
back by the readout rate. A datagram waits for at most one reply (84 byte
times, 0.67 us). A frame is never cut by the other source. An Ethernet reset
cuts the frame being sent. A cut datagram is sent again whole after the reset,
and a cut reply is treated by the sequence rules as a lost reply
(specification, section 16.8).

6. Resets
=========

Each clock domain has its own reset. A domain is reset at power-up until its
PLL locks and when RESET_REQUEST asks for it. The core and both capture
domains are also reset by the board reset bit of the timing word and at the
return to the reference after a loss. The effect of a reset of one domain
alone is listed below.

=============  ===============================================  ===============================================
Domain         At the lanes                                     At the register bus
=============  ===============================================  ===============================================
capture left   The timing, accept and left data receivers       Words whose source is the left capture
               retrain, and the left chips are masked. The      domain, and commits, are refused with
               board frame counter keeps counting. The output   IN_RESET.
               lanes send no-decision words until the counter
               has taken its first timing word after the
               timing receiver locks again.

capture right  The right data receivers retrain and their       The link words of right links are refused
               chips are masked.                                with IN_RESET.

core           Decisions already in the output slots are        DECISION_FRAME, LATENCY and commits are
               sent in their board frames. No-decision words    refused with IN_RESET. Table writes are
               are sent only for the frames whose decision      served unless writes are locked. A pending
               had not reached the output slots when the        commit stays pending (section 7), and
               reset began, up to the board frame in which      COMMIT_STATUS bit 4 is set.
               the reset ends. The mapper keeps its select
               bank index.

control        The lanes run on.                                No request is taken while the reset is held.
                                                                The session is closed and the stored reply
                                                                discarded, so reads and writes are refused
                                                                with SESSION until the next open. The session
                                                                number, every RW word, the register-table
                                                                shadows and the commit frame, toggle and
                                                                status are kept. The SELECT copy runs again
                                                                from its first word, which drops SELECT
                                                                edits not committed, and writes are locked
                                                                until it ends.

ethernet       The lanes run on. The reference-loss monitor     The receiver and transmitter restart. A
               restarts and the reference switch keeps its      datagram held in the clock crossing can be lost
               state.                                           or presented again, which the sequence rules
                                                                treat as a lost or repeated datagram.
=============  ===============================================  ===============================================

The control domain sees the reset of each other domain through a two-flop
synchronizer, which lags the reset by one to two control cycles at both ends.
An access in that window gets the state before the change.

7. Requests That Meet
=====================

The outcome of each case in which two requests can meet on one address or
resource is listed below. Status codes are those of the register bus chapter
of the specification.

===================================  ==============================================================
Case                                 Outcome
===================================  ==============================================================
Table, THRESHOLD or SHARING write    Refused with PENDING (8'h14). The shadow keeps its contents.
while a commit is pending or its
SELECT copy has not ended

Commit while a commit is pending or  Refused with PENDING (8'h14), with result 3 in COMMIT_STATUS.
its SELECT copy has not ended        The pending commit and its F are unchanged.

Read of a table while a commit is    The last edit accepted for the entry. A read of SELECT that
pending or its copy runs             meets the copy waits for it and is answered up to 43 control
                                     cycles later.

Resolver flip and mapper flip of     No difference. The copy starts only when the resolver has
one commit in either order           flipped and the control block sees the mapper's new bank
                                     index. After a core reset the resolver can flip one core cycle
                                     before the mapper.

Control reset in any cycle of the    The copy starts again from its first word and writes stay
SELECT copy                          locked until it ends. The shadow bank then holds every
                                     committed edit. A write in the first cycle after the reset is
                                     refused with SESSION, and once a session is open, with PENDING
                                     until the copy ends.

Control reset while a commit is      The commit stays pending. The copy runs from its first word
pending, before or between the       once the resolver has flipped and the mapper's new bank index
flips                                is seen, and writes stay locked until it ends.

Core reset during the SELECT copy    The copy goes on, because it uses only the control side of the
                                     RAMs. The mapper keeps its bank index and reads the active bank
                                     again after the reset.

Control reset with SELECT edits not  The edits are lost, because the copy after the reset reloads
committed                            the shadow bank from the active bank. Register-table edits are
                                     kept.

Core reset between the mapper flip   The mapper keeps its bank index, and the commit stays pending
and the resolver flip                until the resolver flips after the reset. A write in the first
                                     cycle after the reset is refused with PENDING.

Commit arriving in core cycle 0, 1   No difference. Every stage loads at the first frame at or
or 2 of a frame                      after F, which lies at least 7 frames ahead of the board frame
                                     counter.

Commit naming a past frame, or       Refused with FRAME_RANGE (8'h15), with result 4 in
fewer than 8 or more than 1,048,576  COMMIT_STATUS. A past frame lies more than 1,048,576 frames
frames ahead                         ahead in modulo arithmetic. COMMIT_FRAME keeps the last
                                     accepted F.

Commit while the core or left        Refused with IN_RESET (8'h13), with result 5 in COMMIT_STATUS.
capture domain is in reset

Core reset while a commit is         The commit stays pending and completes at the first frame at
pending                              or after F that the core processes after the reset. A reset
                                     held for more than 2^31 frames is not covered.

Status read of a domain in reset     Refused with IN_RESET (8'h13). The check is made when the
                                     request is taken, so a read already in its sampling cycles
                                     returns the sampled word. Table windows and control words are
                                     served.

Access in the one to two control     The domain's last values are returned.
cycles after a domain's reset
begins

Access in the first control cycle    Refused with IN_RESET (8'h13), because the synchronizer still
after a capture or core reset ends   shows the reset. From the third cycle on the domain's reset
                                     values are returned.

Access in the first control cycle    The request is taken at once. A datagram is refused with
after a control reset ends           SESSION (8'h01), because the reset closed the session. At the
                                     register access port a read is served, and a write of a table,
                                     THRESHOLD or SHARING, or a commit, is refused with PENDING
                                     until the SELECT copy ends. THRESHOLD and every other RW word
                                     still hold the values written before the reset.

Read of DOMAIN_STATE in the first    Bit 3 still reads 1.
control cycle after an Ethernet
reset ends

Request cut by a control reset       No reply. A register-table write whose rotation had begun is
                                     applied whole, and one cut before that is not applied. A
                                     SELECT write not yet committed is lost (row above). The host
                                     must read back what it needs.

Datagram arriving while the board    Dropped and counted, like a datagram lost in the network.
still holds an earlier one

Register reply and readout datagram  The transmitter sends the kind that did not send the frame
waiting at the transmitter at once   before (section 5.6). Neither frame is cut.

Ethernet reset while a datagram or   The frame is cut. The datagram is sent again whole after the
a register reply is sent             reset, and a cut reply is treated as a lost reply (section
                                     5.6).

Readout register write while a       The datagram in progress keeps the old settings. The write
datagram is sent or queued           takes effect with the first datagram that starts 0.3 us or
                                     more after it, and no datagram mixes old and new settings.

Read of READOUT_STATUS,              The count before the update or the one after it, whichever
ACCEPTS_IGNORED, EVENTS_DROPPED or   two successive control-cycle samples agree on. A count
DATAGRAMS_SENT meeting an update     changes at most twice in a frame (two control cycles), so
                                     two samples agree within the 16 cycles allowed and the read
                                     never ends with UNSTABLE.

Read of RATE_COUNT meeting the end   The total and number of the same window, the one that was
of a rate window                     last complete when the read was served. The number tells
                                     which window a read that met the end returns.

Read of RATE_STATUS or RATE_END      The window last complete when the read is served. A read of
meeting the end of a window          RATE_COUNT that follows it can return the next window, and
                                     its number shows that.

Access to a monitoring window        Refused with IN_RESET (8'h13) for a word held in the core
during a core reset                  domain. Pattern words and the spy record are served.

Access to a monitoring window in     Refused with IN_RESET (8'h13) for a word held in the core
the one to two control cycles after  domain, as for the status words of the register file.
a core reset ends

Request to a monitoring window cut   No reply. The host must read back what it needs.
by a control reset

Accepts arriving while busy is set   Each is admitted while a slot is free. An event that the
                                     FIFO cannot hold whole is dropped, counted in
                                     EVENTS_DROPPED and flagged in the next header.

Accept arriving while the board      Not taken, not read out and not counted.
runs on the standby clock

Two requests with the same sequence  The first is executed. A later one with the last executed
number in one session                number gets the stored reply and is not executed again, even
                                     when its contents differ. The number taken from a session
                                     open has no stored reply and is refused with SEQUENCE.

Request with any other number        Refused with SEQUENCE (8'h02). The reply data holds the
                                     expected number.

Request of a closed or older         Refused with SESSION (8'h01). The reply data holds the open
session                              flag (bit 16) and the current session number (15:0).

Session open while a session is      With the nonce of the current session the board replies with
open                                 that session and its last number and starts nothing. With any
                                     other nonce it opens a new session and refuses the old one
                                     from then on.

Accepts in consecutive frames        Each accept copies the records of its frames A - 2 to A + 2
                                     into the event FIFO as its own event, so a frame shared by
                                     two events is copied into both. An event that the FIFO cannot
                                     hold whole is dropped, counted and flagged in the header of
                                     the next event.

Accept naming a frame no longer or   Ignored and counted.
not yet in the accept ring

Retrain request of the timing word   The retrain starts again with the delay scan when the request
during a retrain                     ends, and the link is locked within 1,000 frames of that
                                     point when its lane carries valid words.

Resync during a link retrain         A resync in a frame n with n mod 4 = 3 leaves f stepping by
                                     one, and the retrain goes on. A resync in any other frame
                                     makes every locked link retrain, the timing link included,
                                     and a link that is counting its 32 lock words starts the
                                     count again.

Resync and frame-zero marker in one  The resync takes effect and the marker is not recorded. The
timing word                          first marker after the resync is recorded and not compared.

Board reset request during a         The core and capture domains are reset, with the outcomes
register access                      above for an access to a domain in reset. The control and
                                     Ethernet domains go on.
===================================  ==============================================================
