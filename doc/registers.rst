The registers are 32-bit words at 16-bit word addresses, reached through the
register bus of the specification (Register Bus, sections 14.1 to 14.5). Bits
not listed read 0 and must be written 0. The control and status words are
listed below. The source domain is the clock domain whose reset makes an access
fail with status IN_RESET (8'h13). A dash means the word is served in every
state.

======  ===============  =====  ======  ============  ================  =============================================
Addr    Name             Width  Access  Reset         Source domain     Contents
======  ===============  =====  ======  ============  ================  =============================================
0x0000  ID               32     R       0x4C315400    (constant)        image identifier
0x0001  VERSION          32     R       0x00010000    (constant)        register map version 1.0
0x0002  RESET_REQUEST    5      RW      0             control           write 1 to request a reset: capture left
                                                                        (0), capture right (1), core (2),
                                                                        ethernet (3), control (4); reads 0
0x0003  DOMAIN_STATE     4      R       (live)        control           domains seen in reset: capture left (0),
                                                                        capture right (1), core (2), ethernet (3)
0x0010  CLOCK_STATUS     8      R       (live)        none              left PLL lock (0), right PLL lock (1),
                                                                        standby PLL lock (2), reference lost (3),
                                                                        left divider phase (5:4), timing
                                                                        receiver locked (6), left divider
                                                                        slipped at start-up (7)
0x0011  MARKER_ERRORS    16     R       0             capture left      frame-zero marker error count,
                                                                        saturating
0x0012  BOARD_FRAME      32     R       (live)        capture left      board frame number as held by the control
                                                                        domain (up to one frame behind)
0x0013  DECISION_FRAME   32     R       (live)        core              output frame N + L of the latest decision
                                                                        formed by the resolver
0x0014  LATENCY          9      R       0             core              write latency in frames (7:0), decision
                                                                        valid in the word being sent (8)
0x0020  ORBIT_LENGTH     32     RW      1,282         control           frames between frame-zero markers; 0 is
                                                                        refused
0x0021  THRESHOLD        3      RW      4             control           shadow of T, 3 to 5, refused while a
                                                                        commit is pending
0x0022  SHARING          3      RW      2             control           shadow of S, 2 to 5, refused while a
                                                                        commit is pending
0x0030  COMMIT_FRAME     32     RW      0             core, capt. left  write F to commit; reads the last accepted F
0x0031  COMMIT_STATUS    6      R       0             control           writes locked (0), last result (3:1), core
                                                                        reset seen during the last accepted commit
                                                                        (4), select copy not yet ended (5)
0x0040  MDIO_COMMAND     27     RW      0             control           a write starts a clause 22 frame: read (26),
                                                                        PHY address (25:21), register (20:16),
                                                                        write data (15:0); reads the last command
0x0041  MDIO_STATUS      18     R       0             control           read data of the last read (15:0), frame
                                                                        running (16), no PHY answered the last
                                                                        read (17)
0x0042  PHY_CONTROL      1      RW      0             control           write 1 to pulse the PHY reset pin low;
                                                                        reads 1 while the pulse runs
======  ===============  =====  ======  ============  ================  =============================================

A write of 1 to a bit of RESET_REQUEST holds the request of that domain for
15 control cycles (236 ns). The domain's reset is asserted one control cycle
after the write and released on the fourth edge of the domain's own clock
after the request ends. The length of a requested core reset thus sets where
its run of no-decision words ends (specification, section 13). A request for
the control domain is cut short by the control reset it causes, after two
control cycles, and so is every other request still held at that time. A
read of RESET_REQUEST returns 0 with status OK.

The status words are measured as follows.

- MARKER_ERRORS belongs to the board frame counter, which is reset only at
  start-up. The count, and the marker that the next one is compared against,
  are kept through a reset of the left capture domain, during which the word
  is refused with IN_RESET. The counter takes no marker on the standby clock,
  and the first marker after a reference return starts the compare again.
- The lock bits of the left and right PLLs can stay clear for one PLL lock
  time after a switch of the PLL input while decisions are already valid
  (specification, section 15.1).
- The left divider phase is the bit offset of the timing word in the capture
  cycle (0 to 3), as found by the timing receiver's alignment. It is the
  number of bit times by which the word ends before the end of a capture
  cycle. The start-up alignment leaves it at 0 or 1. A later lock of the
  timing receiver on the neighbouring eye can show 0, 1, 2 or 3 (3 only
  after a start at 0) without moving the board frame. The field is meaningful while bit 6 is set. Bit 7 is set when
  the start-up alignment slipped the left divider at least once, and is kept
  until the next configuration.
- DECISION_FRAME is the output slot tag of the latest decision that the
  resolver has formed, the board frame N + L in which the decision for input
  frame N is to be sent. It is updated once per frame, when the decision is
  formed, not when its word is sent.
- The write latency is c - N for the latest decision written into the output
  slots, where N is its input frame and c the core frame of the write. It
  must not exceed L - 3 = 13, or the word misses its frame N + L. It reads 0
  after a core reset until the first decision is written.
- Decision valid is bit 3 of the lane 0 word being sent, taken from the
  output slot register of the left capture domain. It is clear while
  no-decision words are sent. A word that carries a decision leaves in frame
  N + L exactly, because the output slot read takes only the decision tagged
  with the frame being sent, so bit 8 set and a write latency of at most 13
  together show the latency L reached.

The commit result field of COMMIT_STATUS takes the values below.

=====  ======================================================
Value  Meaning
=====  ======================================================
0      no commit since configuration
1      accepted, pending
2      loaded by every stage
3      refused, writes were locked
4      refused, frame outside 8 to 1,048,576 frames ahead
5      refused, core or left capture domain in reset
=====  ======================================================

Each data link n (0 to 29) has four status words at 0x0100 + 4 n, all read
only. Their source domain is the capture domain of the link's side
(specification, section 3.3).

==============  =================  =====  =====  ========================================
Addr            Name               Width  Reset  Contents
==============  =================  =====  =====  ========================================
0x0100 + 4 n    LINK_STATE(n)      3      0      locked (0), slot age at the read (2:1)
0x0101 + 4 n    CHECK_ERRORS(n)    8      0      check error count, saturating at 255
0x0102 + 4 n    LOSS_COUNT(n)      8      0      number of times the link was declared lost
0x0103 + 4 n    RETRAIN_COUNT(n)   8      0      number of delay scans after the first
==============  =================  =====  =====  ========================================

A reset of the link's capture domain clears CHECK_ERRORS, LOSS_COUNT and
RETRAIN_COUNT. RETRAIN_COUNT counts every delay scan of the link after the
first since that reset, a scan after a failed lock attempt included, so the
training after a capture reset is not counted. LOSS_COUNT and RETRAIN_COUNT
saturate at 255.

The table windows hold one table entry per word, in the low bits. A write is
refused with PENDING while writes are locked (from a commit, or a control
reset, until the select copy after it ends) and with VALUE when the entry is
out of range. The source domain of every window is the control domain, so
table writes and reads are served during a core reset. The windows are listed
below, with the entry index inside each window.

==============  =======  =====  ===========================  ===========================  ==============
Window          Entries  Width  Entry index                  Values                       Reset
==============  =======  =====  ===========================  ===========================  ==============
0x1000-0x1A9F   2,720    1      ((u 5 + l) 34 + k) 2 + q     SELECT s(u, l, k, q),        generated
                                                             0 or 1
0x2000-0x2077   120      2      (u 5 + l) 3 + b              FINE_SHIFT r(u, l, b),       0
                                                             2'b10 refused
0x2100-0x211D   30       3      logical link n               LINK_MAP, below the size     identity
                                                             of the link's group
0x2200-0x23A3   420      4      14 n + b                     PERMUTATION(n, b), 0 to 15   identity
0x2400-0x258F   400      2      80 l + p                     RING_ADDRESS(l, p)           0
0x2600-0x278F   400      1      80 l + p                     CHIP_MASK(l, p)              0
==============  =======  =====  ===========================  ===========================  ==============

A write to MDIO_COMMAND is refused with PENDING while a frame runs and with
VALUE when bits 31:27 are not 0. The frame is 32 preamble bits and 32 frame
bits at an MDC of 2.44 MHz (the control clock divided by 26), followed by one
bit time with MDIO released and MDC low, 26.6 us in all. Each read bit is
sampled 362 ns after the rising MDC edge before it, so a PHY that drives read
data within 300 ns of that edge is read correctly. A write to PHY_CONTROL of
1 drives the PHY reset pin low for 2^20 control cycles (16.5 ms). It is
refused with PENDING while a pulse runs and while the board runs on the
standby clock, and a value above 1 is refused with VALUE. A control reset
cuts neither an MDIO frame nor the reset pulse. The PHY's receive and
reference clocks stop during the pulse, so the register bus is unreachable
until the PHY has started again.

The readout words at 0x0050 to 0x005B and the monitoring windows at 0x3000
to 0xBFFF are listed in sections 5.4 and 5.5. Any address outside these and
the words above is refused with ADDRESS (8'h10). A read of a status word
returns the value after two successive samples agree, and UNSTABLE (8'h16)
when they do not within 16 control cycles.

The control domain sees other domains' resets through a two-flop synchronizer.
An access at the register port during the one to two control cycles after a
domain's reset begins still reads its last values. In the one to two cycles
after the reset ends it is still refused with IN_RESET, and after that it
returns the domain's reset values listed above. A datagram that arrives in the
first control cycle after a reset ends reaches the register port one cycle
later. A control reset leaves every RW word and every register table
unchanged. It reloads the SELECT shadow bank from the active bank, which drops
SELECT edits that were not committed.
