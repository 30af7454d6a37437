=====================================================
perseus-l1t Track-Multiplicity Trigger: Specification
=====================================================

1. Function
===========

The perseus-l1t image runs on an LFE5U-85F, speed grade 7, CABGA554. It
receives one fast-OR bit per strip chip per 31.75 MHz frame from 400 chips in
five layers over 30 LVDS links, maps the bits into a grid of 160 phi columns by
34 curvature rows of roads for tracks from the beam line, and sends one
decision per frame to the global trigger on four LVDS output lanes. A decision
holds a multiplicity, a saturating multiplicity and up to three road words.

The decision for input frame N leaves the output pins in board frame N + L,
with L = 16 frames (section 9). L is the same after every reset, retrain and
reference loss. A register bus loads tables and thresholds while the board
runs, and accepted frames are read out over gigabit Ethernet.

2. Detector Model and Road Grid
===============================

2.1 Geometry
------------

The detector model is held in one file, ``geometry/detector.toml``. The table
generator, the RTL parameter generator, the reference model and the event
generator all read it. Its nominal values are listed below.

=========================  ===============================================
Quantity                   Nominal value
=========================  ===============================================
Layers                     5
Chips per layer            80 (a ring of positions 0 to 79)
Chip width in phi          4.5 degrees
Layer radii                0.100, 0.175, 0.250, 0.325, 0.400 m
Layer phi offsets          0.0, 0.9, 1.8, 2.7, 3.6 degrees
Solenoid field             1.5 T
Curvature range            -1.5 to +1.5 per metre (34 equal rows)
Phi columns                160 of 2.25 degrees
=========================  ===============================================

Ring position p of layer l covers phi from offset(l) + 4.5 p to
offset(l) + 4.5 (p + 1) degrees, modulo 360. A track from the beam line with
initial direction phi0 and signed curvature kappa crosses layer l at
phi0 - asin(r(l) kappa / 2).

2.2 Roads
---------

Road (c, k) has column c in 0 to 159 and row k in 0 to 33. It covers phi0 from
2.25 c to 2.25 (c + 1) degrees and kappa from -1.5 + k d to -1.5 + (k + 1) d,
where d = 3 / 34 per metre. The shadow of a road in layer l is the set of ring
positions crossed by any track of the road. It is contiguous, and the table
generator refuses a geometry in which a shadow spans more than two positions.

A chip spans two columns, so the mapping repeats when c advances by two. The
chip column of road c is j = floor(c / 2) and its parity is q = c mod 2.

2.3 Units, Bands and Windows
----------------------------

The grid is processed by 8 units in phi and 3 bands in curvature. Unit u covers
columns 20 u to 20 u + 19, so chip columns 10 u to 10 u + 9. Band b covers rows
12 b to 12 b + 11, and rows 34 and 35 of band 2 do not exist (their votes are
forced to 0). Within a unit and band a road is addressed by its band row kr
(0 to 11) and unit column cc (0 to 19), so k = 12 b + kr and c = 20 u + cc.

Each road reads three candidate ring positions per layer. For road (c, k) in
layer l the candidates are

    P(i) = (j + NOMINAL(l, b, kr, q) + r(u, l, b) + i) mod 80,  i = 0, 1, 2

where NOMINAL(l, b, kr, q) = BAND_SHIFT(l, b) + REL_OFFSET(l, kr, q) is fixed in
the RTL by the generated package ``road_geometry_pkg``, and r(u, l, b) is the
loadable fine shift (section 5). REL_OFFSET is shared by all three bands, which
is what lets the same slot logic serve every band. The window of unit u, layer
l and band b is

    W(i) = ring(l, (10 u + BAND_SHIFT(l, b) + r(u, l, b) + i) mod 80),
    i = 0 to WINDOW_WIDTH(l) - 1

and road (cc, kr) reads W at floor(cc / 2) + REL_OFFSET(l, kr, q) + {0, 1, 2}.
The generator chooses BAND_SHIFT and REL_OFFSET so that, for every road, the
shadow lies inside its three candidates when r = 0, and refuses a geometry
where it cannot. It derives WINDOW_WIDTH(l) = 12 + max REL_OFFSET(l, kr, q),
with min REL_OFFSET(l, kr, q) = 0 for every layer. Among the choices that
fit, it takes the narrowest window. Of those it takes the one with the least
sum, over every band, row and parity, of the distance between the centre of
the shadow and the centre of its three candidates.

The values generated for the nominal geometry are listed below. The
outer-layer bend reaches 3.88 chips at the largest curvature.

=======  ================  ============
Layer    BAND_SHIFT(b)     WINDOW_WIDTH
=======  ================  ============
0        0, -1, -2         12
1        0, -1, -2         12
2        0, -2, -4         13
3        0, -2, -4         13
4        0, -3, -6         14
=======  ================  ============

The REL_OFFSET values are listed below, for band rows kr = 0 to 11 from left
to right. Layers 0 and 1 have REL_OFFSET 0 for every row and parity.

=======  ======  =======================================
Layer    q       REL_OFFSET(l, kr, q), kr = 0 to 11
=======  ======  =======================================
2        0       1 0 0 0 0 0 0 0 0 0 0 0
2        1       1 1 1 1 1 0 0 0 0 0 0 0
3        0       1 0 0 0 0 0 0 0 0 0 0 0
3        1       1 1 1 0 0 0 0 0 0 0 0 0
4        0       2 1 1 1 1 0 0 0 0 0 0 0
4        1       2 2 2 1 1 1 1 1 0 0 0 0
=======  ======  =======================================

The shadow of a road is computed with half-open phi0 and curvature ranges,
so the first position is floor(lo) and the last is ceil(hi) - 1 in units of
the chip width.

3. Input Links
==============

3.1 Word Format
---------------

Every LVDS lane carries one 16-bit word per frame at 508 Mb/s, most
significant bit first. The format below is shared by data links, timing
words and output lanes.

=====  ==============================================================
Bits   Field
=====  ==============================================================
15     check(1) = f(1) xor parity of payload bits 6:0
14     check(0) = f(0) xor parity of payload bits 13:7
13:0   payload
=====  ==============================================================

Here f = frame number mod 4 and parity is the XOR of the bits. The groups are
crossed on purpose. With bit 15 covering bits 13:7, a constant payload (the
all-zero one included) can lock at an 8-bit offset (section 18).

3.2 Lock, Loss and Retrain
--------------------------

A receiver decodes f from every word. It is locked after 32 consecutive words
at the same bit offset whose f is each one above the f of the word before,
modulo 4. A locked
receiver expects f to step by one per word. A word whose f differs from the
expected value is a check error. Its payload is written as 14 zero bits into
the slot of the expected f, and the expected value steps on as usual, so one
bit error costs one check error and the chips of one frame. A locked link is declared lost when

- 4 of any 8 consecutive words have check errors, or
- its lane shows no transition for 48 bit times (3 frames). The longest run
  of equal bits on a live lane is 38 bit times over every payload and f.

A lost link retrains alone: delay-tap scan, bit alignment and lock. It is
locked again within 1,000 frames of the loss (design target 700) when its lane
carries valid words. A retrain never touches the edge clocks, dividers or
PLLs. While a link is not locked, its 14 chip bits are forced to 0 and the
"links masked" flag of every decision that uses them is set.

3.3 Link Assignment
-------------------

Data link n (0 to 29) serves layer floor(n / 6). Link i = n mod 6 of a layer
carries chips 14 i to 14 i + 13 on payload bits 0 to 13 (bit b is chip
14 i + b). Link 5 of a layer carries chips 70 to 79 on bits 0 to 9, and its
bits 10 to 13 are unused. The links are split by side as below.

======  =====================================================
Side    Data links
======  =====================================================
left    0-2, 6-8, 12-14, 18-20, 24 (13 links)
right   3-5, 9-11, 15-17, 21-23, 25-29 (17 links)
======  =====================================================

3.4 Slot Buffers
----------------

Each receiver writes the payload of the word for frame n into slot n mod 4
of its own 4-entry buffer, where n mod 4 is the expected f of section 3.2. The core reads the
slot of frame n in core frame n + 2 (section 8). A data word for frame n must
complete deserialization between 0.5 frame before and 1.5 frames after the
timing word of frame n completes on the left side.

The cable-skew allowance of the board is set at the pins from that rule. A
word completes deserialization 0.5 to 5 bit times after its last bit reaches
the pin. The delay tap and the sampling point take 0.5 to 2 bit times of this
(the tap spans 1.5 bit times at the assumed 25 ps a tap), and the word's bit
offset in the capture cycle takes 0 to 3. The timing word's offset is 0 or 1
after the start-up alignment, so it completes 0.5 to 3 bit times after its
last bit. The first bit of data word n must therefore reach its pin between
5.5 bit times (10.8 ns) before and 19.5 bit times (38.4 ns) after the first
bit of timing word n, whatever the capture phase of its lane.

4. Ring Assembly
================

The slot read stage builds the five 80-bit rings of frame n from the slots in
the order below. It reads the slots of frame n in core frame n + 2. Every step uses the tables active for frame n.

1. A receiver that is not locked contributes 14 zero bits.
2. Link map. Logical link n takes the payload of physical receiver
   LINK_MAP(n), chosen among the receivers of the same layer and side. The
   entry is the index within that group in ascending order. Default: identity.
   The register bus refuses an entry beyond the size of its group.
3. Bit permutation. Ring bit b of logical link n is its payload bit
   PERMUTATION(n, b) (0 to 13). Values 14 and 15 give 0. Default: identity.
4. Nominal placement. Ring position p of layer l takes ring bit p mod 14 of
   logical link 6 l + floor(p / 14).
5. Ring address table. Position p takes the bit placed at p (entry 0), at
   p - 1 (entry 1) or at p + 1 (entry 2), modulo 80. Entry 3 acts as 0.
6. Chip mask. A position whose CHIP_MASK bit is 1 reads 0.

The "links masked" flag of frame n is set when any of the 30 physical data
receivers was not locked at the slot read of frame n.

5. Road Votes and Strength
==========================

Every road reads a pair of adjacent candidates in each layer. The select bit
SELECT(u, l, k, q) of its unit, layer, row and parity picks the lower pair
P(0), P(1) when it is 0 and the upper pair P(1), P(2) when it is 1. With
a = SELECT(u, l, k, q), road (c, k) votes in layer l when ring(l, P(a)) or
ring(l, P(a + 1)) is 1. A road votes once per layer whatever the number of its
hit chips, so one noisy layer can never give more than one vote.

The vote count n(c, k) is 0 to 5. The strength is s = 0 for n < 3 and
s = n - 2 otherwise, so it fits in 2 bits. The road fires when n >= T, where
the threshold T is 3, 4 or 5 (default 4). Rows 34 and 35 of band 2 do not
exist. Their strength is 0, and they never fire or peak.

The fine shift r(u, l, b) is 2 bits: 00 = 0, 01 = +1, 11 = -1. The value 10
is refused by the register bus.

The table generator makes the default select bits from the shadows. Let the
shadow of road (c, k) in layer l start at candidate a = first - P(0) with r = 0
and span e chips (e is 1 or 2). The default bit is 0 for a = 0 and 1 for
a = 2. For a = 1 it is 1 when e = 2 and 0 when e = 1. Every shadow of the
nominal geometry then lies inside its selected pair. A one-chip shadow reads
one further chip, which concerns 123 of the 340 combinations of layer, row and
parity. Either pair holds a one-chip shadow on P(1) (91 combinations), and the
lower pair is taken.

6. Peak Finding
===============

Peaks are found among blocks of two rows by two columns. Block (br, bc), with
br from 0 to 16 and bc from 0 to 79, holds the roads of rows 2 br and
2 br + 1 and columns 2 bc and 2 bc + 1. Band b holds block rows 6 b to 6 b + 5,
and block row 17 of band 2 does not exist.

The block value V(br, bc) is the highest strength of its four roads. The
leader of a block is the first of its roads (c, k) in the order (2 bc, 2 br),
(2 bc + 1, 2 br), (2 bc, 2 br + 1), (2 bc + 1, 2 br + 1) whose strength equals
V. Its leader index is 2 row_in_block + column_in_block, so 0 is the top left
road. Block order is ascending (br, bc), with bc the block column of the whole
ring. Block column 0 therefore comes before block column 79, although the two
are neighbours across the phi wrap.

A road is a peak when it is the leader of its block, it has fired, and its
block b beats each of its eight neighbours n = (br + dr, (bc + dc) mod 80),
with dr and dc in -1 to 1 and not both 0. Block b beats n when V(b) > V(n), or
when V(b) = V(n) and b comes before n in block order. Block rows do not wrap,
and a neighbour above block row 0 or below block row 16 does not exist and
never beats. A neighbour is compared by its value whether or not its leader has
fired. That gives the same peaks as comparing fired blocks only, because
firing is monotonic in s.

A block holds at most one peak. The rule is verified on these cases:

- Equal values in blocks (5, 79) and (5, 0) give the peak to block (5, 0),
  although road (159, 10) of block (5, 79) lies in an earlier row than road
  (0, 11) of block (5, 0).
- A block whose roads (61, 20), (60, 21) and (61, 21) have equal strength is
  led by road (61, 20), leader index 1.
- Blocks (0, 20) and (16, 20) are not neighbours, so both can hold a peak.

Along a ridge of roads of equal strength, every block that has an earlier
neighbour of the same value is suppressed, so the ridge of a track usually
gives one peak at its first block.

7. Candidates and Resolution
============================

7.1 Candidates
--------------

Each unit passes on at most three peaks per frame, its three strongest, with
higher strength first and ties in block order. The e-th candidate of unit u
(e = 0 to 2) takes place 3 u + e, so the candidate list of a frame has 24
places. A unit that holds more than three peaks in a frame sets the overflow
flag, and its further peaks are dropped.

A candidate is given by its unit, band, row, column and strength. Per layer
it has a select bit, a first candidate position P(0) and hit chips, all taken
with the tables that decided the frame.
The hit chips are the chips of the selected pair whose ring bit is 1, which is
0, 1 or 2 chips. The candidate outside the pair is never a hit chip. The
strength equals the number of layers with a hit chip minus 2, or 0 below 3
layers.

Three isolated 5-layer tracks in unit 2 at row 17 and columns 42, 50 and 58,
with no chip in common, give a multiplicity of 3.

7.2 Duplicates
--------------

Two candidates share a chip in layer l when both have the same ring position
among their hit chips. They are duplicates when they share a chip in at least
S layers. S is 2 to 5 (default 2). Only candidates of the same unit or of
neighbouring units (u and u + 1 mod 8) are compared. The table generator shows
that roads two or more units apart share chips in at most one layer for the
geometry in use, so this restriction changes no result for S >= 2, and it
refuses a geometry where that does not hold.

7.3 Resolution Order
--------------------

Candidates are ranked by strength, higher first, then by place. In rank
order a candidate is kept unless it is a duplicate of a candidate kept before
it. The multiplicity is the number kept (0 to 24). The saturating
multiplicity is min(multiplicity, 3). The overflow flag is sent in its own
bit and does not change either count. The road words are the first three kept
candidates in rank order.

8. Clocks and Crossings
=======================

8.1 Clocks
----------

The clocks are listed below. Both main PLLs run their VCO at 762 MHz, six
times the 127 MHz reference.

===============  ===========  ==============================  ========================
Clock            Frequency    Source                          Use
===============  ===========  ==============================  ========================
reference        127 MHz      timing pair 1                   PLL input
edge (per side)  254 MHz      PLL CLKOP, ECLKSYNCB            IDDRX2F, ODDRX2F
capture          127 MHz      CLKDIVF per side                receivers, lanes
core             95.25 MHz    left PLL CLKOS (VCO / 8)        rings to decisions
control          63.5 MHz     left PLL CLKOS2 (VCO / 12)      register bus, tables
ethernet         125 MHz      PHY receive clock               MAC
monitor          62 MHz       on-chip oscillator (OSCG)       reference monitor,
                                                              PLL input switch
standby          127.000 MHz  standby PLL on the PHY's        PLL input while the
                              125 MHz reference output        reference is lost
===============  ===========  ==============================  ========================

A frame is four capture cycles and three core cycles. The core cycle within a
frame is the band (0, 1, 2).

The PHY has two 125 MHz outputs. Its receive clock is recovered from the
line, so it stops without a link on some PHYs and runs at 25 MHz at 100 Mb/s.
Only the MAC runs on it, and the Ethernet domain is held in reset whenever it
is not near 125 MHz (section 15). The PHY's reference output runs from its
crystal from power-up, with or without a link, and it alone feeds the standby
PLL. The PHY's configuration must enable that output.

The monitor clock runs from configuration whatever the reference and the PHY
do. Its nominal frequency is 310 MHz / 5, the figure nextpnr derives for the
cell. The oscillator's tolerance is not taken from device data, so every rule
timed by the monitor clock is made to hold for any monitor frequency from 31
to 93 MHz, and the monitor domain is timed at 93 MHz.

8.2 Frame Numbers
-----------------

The board frame counter is a 32-bit count in the left capture domain. Board
frame n begins in the capture cycle in which the timing word of frame n has
been completely received. After a lock on the neighbouring eye that ends the
word one capture cycle later, it begins one cycle before the cycle in which
the word completes. That is the case when the start-up alignment left the word
at bit offset 0 and the lock finds it at offset 3, one bit later (Clock and
Reset Plan, section 2). The counter steps every four capture cycles on its
own, locked or not, so the output lanes keep their framing, and a fall of the
timing lock never moves the frame.

The first timing word after each lock places the count, wherever the counter
stands against it, by the rules below.

=====================  ==============================  ====================================
Timing word            First word after the lock       Counter
=====================  ==============================  ====================================
in its start-up cycle  in the last cycle of a frame    loads bits 1:0 from its f
in its start-up cycle  in any other cycle              holds the frame in its last cycle up
                                                       to the next word, four cycles later,
                                                       which ends the frame and loads the f
one cycle later        in the first cycle of a frame   leaves the count as it is
                       with the word's f
one cycle later        anywhere else                   holds the frame in its last cycle up
                                                       to three cycles after the word, then
                                                       ends it and loads the f that follows
                                                       the word's
=====================  ==============================  ====================================

A realignment therefore makes one frame 4 to 7 cycles long and never shortens
one, and the counter has taken the second word of a lock at the latest. A
hold ends on time when the lock falls during it.

A resync command in the timing word of a frame sets the counter to 0
for the next frame. The front-ends restart their counts at the same frame, so
the machine must send resync only in a frame n with n mod 4 = 3, where f does
not jump. A resync in any other frame makes every receiver see a step in f, and
every link, the timing link included, is declared lost and retrains. Later
frame-zero markers are only compared with the counter (section 10). A resync
while running renumbers every frame in flight, so the output lanes send
no-decision words for the next L frames.

The core keeps its own frame counter. After a core reset it samples the
Gray-coded board frame counter through a two-stage synchronizer, waits for it
to step, and takes the cycle after the step is seen as the last band of
core frame n. Core frame n therefore begins within 1/3 frame after board
frame n, whatever phase the PLL dividers lock in.
From then on it counts by itself, three core cycles per frame, since both
clocks come from one PLL, and takes the count again from the board counter
whenever the two disagree (after a resync). No signal crosses from capture to
core on a fixed edge pair, so the latency does not depend on that phase.

After a resync the core takes the new count when it next sees the counter
step. Depending on the core phase, this falls before or after the slot read
of the frame that carried the resync, so that frame is decided as frame -1 on
some core phases and under its old number on others. The frames after it are
decided as 0, 1 and on.

8.3 Slots
---------

Data crosses clock domains through frame-numbered slots. The core reads all
input slots of frame n in band 0 of core frame n + 2. With the skew allowance
of section 3.4 the latest write of frame n ends 1.5 frames after board frame
n begins and the earliest overwrite (frame n + 4) 3.5 frames after it, while
the read falls between 2.33 and 3.0 frames after it. The read therefore
trails the latest write by at least 0.83 frame (26 ns) and leads the earliest
overwrite by at least 0.5 frame (15.7 ns).

The core writes the decision for frame n into output slot
(n + L) mod 8 no later than core frame n + L - 3. The slot takes the write one
core cycle later through registers without reset, so a core reset leaves a
whole write or none. The left output lanes load output slot m mod 8 in the
last capture cycle of board frame m - 1 and send it during board frame m.

9. Latency
==========

The latency L is counted in frames from the start of board frame N to the
start of the output word carrying the decision for frame N, which is sent in
board frame N + L. It is fixed at L = 16. The budget is below.

======================================  =======
Stage, from the start of board frame N  Frames
======================================  =======
skew allowance and slot read margin     2
ring assembly, mapper, votes, peaks     2
collection and resolution               5
output slot margin                      7
Total                                   16
======================================  =======

The deserialization of frame N ends before board frame N begins, by the
definition of section 8.2, and the serialization of the decision fills board
frame N + 16. The output slot margin takes any later growth of the pipeline
without a change of L.

At the pins the latency is 16 frames plus the timing word itself, its
deserialization and the output lanes' serial delay. It therefore depends on
the bit offset of the timing word in the capture cycle, which the start-up
alignment leaves at 0 or 1 (CLOCK_STATUS), and on the sampling point within
the bit. From the first bit of timing word N to the first bit of its decision
it lies between about 18.10 and 18.23 frames. The top-level testbench
measures 18.11 to 18.17 frames at offset 0 and 18.23 frames at offset 1. The
figure of a board can change from one configuration to the next, but within a
run it stays the same after every reset, retrain and reference loss, because
none of them moves the left capture phase, and a lock of the timing receiver
on the neighbouring eye leaves the board frame in place (section 8.2).

10. Timing and Accept Words
===========================

Timing pair 2 carries the machine timing word and timing pair 3 the accept
word, both in the word format of section 3.1.

=============  =====  ====================================================
Word           Bit    Meaning
=============  =====  ====================================================
timing         13     frame-zero marker
timing         12     resync (the next frame is number 0)
timing         11     board reset request (core and capture domains)
timing         10     retrain all data links
timing         9:0    0
accept         13     accept
accept         12:10  trigger type
accept         9:0    accepted frame number mod 1024
=============  =====  ====================================================

A frame-zero marker arriving in a frame whose number differs from the
previous marker's by other than ORBIT_LENGTH frames (register, default 1,282)
increments the marker error counter. The first marker after a resync is only
recorded. While the board runs on the standby clock no timing word is taken
(section 15.1), so no command bit acts, and the first marker after the
return is only recorded as well. No accept word is taken on the standby
clock either, so an accept that arrives then is neither read out nor
counted.

11. Output Lanes
================

Each output lane sends one word per frame in the format of section 3.1, with
f taken from the board frame number in which it is sent.

======  ===========================================================
Lane    Payload bits 13:0
======  ===========================================================
0       multiplicity (13:9), saturating multiplicity (8:7),
        overflow (6), links masked (5), readout busy (4),
        decision valid (3), road word count (2:0)
1 to 3  road word: column (13:6), row (5:0); 14'h3FFF when empty
======  ===========================================================

The no-decision word is 14'h0000 on lane 0 and 14'h3FFF on lanes 1 to 3. It
is sent for every frame without a valid decision in its output slot, and in
the cases below whatever the slot holds.

- While the timing receiver is not locked (after start-up, during a reset of
  the left capture domain and a retrain of the timing lane), and after it
  locks up to the frame that begins with the first timing word the board
  frame counter takes, that frame included.
- For the L frames after a resync (section 8.2).
- While the reference is lost, and after its return until the counter has
  taken its first timing word again (section 15.1).

A core reset removes the decisions still in the pipeline, so no-decision words
are sent for those frames and for the frames read during the reset (section
13). Decisions already in the output slots are sent in their board frames.

12. Tables and Commit
=====================

12.1 Tables
-----------

The loadable tables are listed below. Every table has two banks, a shadow
bank written by the register bus and an active bank that the stage applying
it reads.

================  ===========================  ========  ===================
Table             Size                         Reset     Active in stage
================  ===========================  ========  ===================
LINK_MAP          30 x 3 bits                  identity  slot read
PERMUTATION       30 x 14 x 4 bits             identity  slot read
RING_ADDRESS      5 x 80 x 2 bits              0         slot read
CHIP_MASK         5 x 80 x 1 bit               0         slot read
SELECT            8 x 5 x 34 x 2 x 1 bit       default   mapper
FINE_SHIFT r      8 x 5 x 3 x 2 bits           0         mapper
THRESHOLD T       3 bits (3 to 5)              4         threshold
SHARING S         3 bits (2 to 5)              2         resolver
================  ===========================  ========  ===================

The default SELECT bits are those of section 5, and both banks hold them after
configuration.

12.2 Banks and Commit
---------------------

A commit names the first frame F that uses the shadow contents. Every stage
that applies a table is in the core domain and knows the full frame number of
the data in front of it. It flips to the new bank at the first frame it
processes that is F or later in serial order, so a stage held in reset over
frame F still flips, and a lost link never holds up a commit. For the register
tables the flip loads the active bank from the shadow bank, and the shadow
bank keeps every edit, so a later commit after a small edit applies all edits
made so far.

The SELECT banks are two banks of block RAM in every mapper unit. The active
bank index belongs to the mapper's read stage. It flips when that stage issues
the read of band 0 of the first frame at or after F, so all three bands of
frame F use the new bits, and a core reset leaves the index unchanged. The
register bus writes only the bank that is not active. When every stage has
flipped, the resolver being the last stage of a frame, the control block
copies the new active bank into the new shadow bank. The shadow bank then
holds every edit made so far, as the shadow of a register table does.

From the commit until every stage has flipped and the SELECT copy has ended,
table writes and further commits are refused with an error. After a reset of
the control domain the copy runs again from the start, with writes refused
until it ends. The copy overwrites the shadow bank, so SELECT edits that were
not committed before a control reset are lost. A core reset changes neither
bank. F must lie 8 to 1,048,576 frames after the control domain's
copy of the board frame counter, which trails the counter by up to one frame,
or the commit is refused. The register bus chapter (section 14.7) gives the
full rules.

12.3 What the Tables Express
----------------------------

The wiring of the mapper is fixed by the nominal geometry (BAND_SHIFT and
REL_OFFSET, section 2.3). The tables adapt it to the detector as follows.

- The link map takes the payload of a logical link from any receiver of the
  same layer and side. The permutation gives every ring bit of a link any
  payload bit of that link.
- The ring address table lets every ring position take the bit of its own
  position or of a ring neighbour. A chip placed one position off, two
  adjacent chips swapped, or a whole layer turned by exactly one chip (every
  entry 1 or every entry 2) is corrected with it.
- The chip mask turns a chip off for every road that reads it.
- A road reads exactly two adjacent chips per layer, never one or three. Its
  select bit moves the pair by one position among the three candidates of
  section 2.3.
- Candidate positions move against the wiring only by the fine shift of a
  unit, layer and band (-1, 0 or +1), which moves the candidates of all 240
  roads of that unit and band in that layer together.
- A select bit is shared by the ten chip columns of a unit that have the same
  row and parity.

The tables cannot switch off one layer of one road alone, because a vote can
be removed only by masking the chips that every road reading them shares.
They cannot hold a shadow of three chips, and they cannot hold a shadow that
lies outside the three candidates of every fine shift of its band. A layer
turned by a fraction of a chip is held when, in every band, one fine shift puts
every shadow of that layer inside a pair. The table generator then recomputes
the fine shifts and select bits from the measured geometry, and otherwise
lists the roads it cannot hold. In the model performance record (Model
Performance of the Block and Road Forms, section 7), a layer turned by -0.8
chip leaves 54 % of true roads with five votes under the default tables and
every one under the fitted tables. A turn of the outer layer by -0.6 chip
leaves one row and parity per unit that no fine shift of its band holds.

13. Resets
==========

Each clock domain has its own reset, asserted asynchronously and released
on its own clock. A domain is reset at power-up until its PLL locks, by a
register request (register map, RESET_REQUEST), and, for the core and both
capture domains, by the board reset bit of the timing word. The Ethernet
domain is also held in reset while the PHY receive clock is stopped or not
near 125 MHz. The monitor domain has no reset. It starts at configuration and
runs on whatever else is reset. The effect of a reset of one domain alone is
listed below.

===============  ==========================================================
Domain           Effect of its reset alone
===============  ==========================================================
capture left     Left data receivers and the timing and accept receivers
                 retrain. The board frame counter keeps counting. The
                 output lanes send no-decision words until the counter has
                 taken its first timing word after the timing receiver
                 locks again.
capture right    Right data receivers retrain. Their chips are masked.
core             The pipeline is flushed. The active tables, the select
                 bank index of each mapper, the commit synchronizer and the
                 per-stage commit state are outside the core reset, so a
                 pending commit completes at the first frame at or after F
                 that the core processes after the reset. The output slots
                 keep the decisions already written, and these are sent in
                 their board frames. No-decision words are sent only for
                 the frames whose decision had not reached the output
                 slots when the reset began, up to the board frame in
                 which the reset ends.
control          The session is closed and the stored reply discarded. The
                 register-table shadows, the commit frame and the commit
                 state are kept. The select copy runs again, so the SELECT
                 shadow bank takes the active bank's contents and edits
                 not yet committed are lost. Table writes and commits are
                 refused with PENDING until the copy ends. An MDIO frame
                 and a PHY reset pulse in progress run to their end.
ethernet         The Ethernet receiver and transmitter restart. The
                 reference monitor and the PLL input switch are not in
                 this domain and keep their state.
===============  ==========================================================

A port whose logic is in reset refuses transfers. A register access to a
domain in reset returns an error (status IN_RESET). The domain state seen by
the control domain lags the reset by one to two control cycles at both ends,
and an access in that window gets the state before the change.

.. include:: register_bus.rst

15. Reference Loss
==================

15.1 Detection and Switch
-------------------------

The reference monitor runs on the monitor clock. It divides the reference by
16 in the reference domain, takes the divided clock through a two-stage
synchronizer and counts both of its edges, one every 63 ns. The reference is
declared lost when 8 monitor cycles pass without an edge. That is 86 ns at
93 MHz, more than the 63 ns between edges plus one sample, so a running
reference is never declared lost. A stopped reference is declared lost at
most 12 monitor cycles after it stops, 387 ns (12.3 frames) at 31 MHz. No
loss is declared in the first 64 monitor cycles after configuration. The
reference is declared back after 512 edges without a gap, 1,024 frames timed
by the reference itself.

On loss the output slot read sends the no-decision word, the reference leg of
the PLL input switch is forced low after its gate, and the standby gate opens
once the standby PLL reports lock. The standby clock is 127.000 MHz, made by
the standby PLL from the PHY's 125 MHz reference output. The PLL output
enables stay set, so the lanes keep sending framed no-decision words and the
register bus stays reachable while the link is up.

At each switch the PLL input steps in phase, because the standby clock has no
phase relation to the reference. Each PLL pulls its outputs toward the nearer
input edge by at most 0.5 % of a reference period (39 ps) per reference
period, an assumed figure for the EHXPLLL loop, and reports lock one lock time
after the phase has been pulled in. No output bit is then shortened or
lengthened by more than 39 ps. Every clock is therefore timed at its nominal
period less 39 ps, and the monitor clock at the fastest frequency of its
oscillator (section 8.1). The timing targets are listed below.

====================================  ===========  ==============
Clock                                 Nominal      Timed at
====================================  ===========  ==============
reference_clock, pll_input            127 MHz      127.632162 MHz
clk_capture_left, clk_capture_right   127 MHz      127.632162 MHz
clk_core                              95.25 MHz    95.605149 MHz
clk_control                           63.5 MHz     63.657648 MHz
standby_clock                         127 MHz      127.632162 MHz
rgmii_rxc, phy_clock                  125 MHz      125.612360 MHz
clk_monitor                           62 MHz       93.0 MHz
====================================  ===========  ==============

The lock time is not taken from device data either, and the PLL model of the
testbench assumes 50 us (about 1,590 frames). The lock bits of CLOCK_STATUS
can therefore stay clear for that long after a switch while decisions are
already valid. After a return to the reference they come back about 1,500
frames after decisions are sent again.

When the reference has been present for 1,024 frames the switch returns to it,
and the board resynchronizes as after a capture and core reset. The
no-decision word is sent until the board frame counter has taken its first
timing word after the timing receiver locks again. The counter takes no timing
word on the standby clock, where the timing lane drifts against the board and
its receiver may relock many times, so it realigns once, after the return.
Every output word is framed from the loss up to that realignment. When the
timing words have drifted so far that the first one after the return no
longer completes where the rule of section 8.2 keeps the frame, which a
standby clock off the reference frequency brings about after a long enough
loss, the realignment moves the output word boundary once, by the capture
cycles drifted, so the receivers of the output lanes see one framing break
there. Every decision after it leaves at the latency that the run had before
the loss, because the realignment places the boundary against the word by the
rules of section 8.2, wherever the drift has left the count and on either eye
of the timing lane. No frame is shortened, so a board that comes back 1 to 3
capture cycles behind the timing words, as after a standby clock slow against
the reference, lengthens the frame before the break by 4 less that number of
cycles and skips one frame number there. The monitor and the switch have no reset, so neither a register
request nor an Ethernet reset moves the PLL input.

15.2 Ethernet Link Down
-----------------------

The loss handling uses neither the receive clock nor the link. With the link
down, or at 100 Mb/s, the loss is detected, the switch moves to the standby
clock and the lanes send framed no-decision words as they do with the link
up. Only the register bus cannot be reached.

The Ethernet domain is held in reset while the receive clock is not near
125 MHz. Both edges of the receive clock divided by 16 are counted over
windows of 128 monitor cycles, and a window with fewer than 17 edges holds
the reset until a window with 17 or more ends. At any monitor clock
frequency from 31 to 93 MHz a window holds at least 20 edges at 125 MHz and
at most 14 at 25 MHz.

15.3 Standby Clock Absent
-------------------------

The standby PLL drops its lock when the PHY's reference output stops, as it
does during a PHY reset pulse (register map, PHY_CONTROL) or with the PHY
unpowered. A reference lost in that state closes the reference gate, and the
standby gate stays closed until the standby PLL reports lock again, so the
PLL input stays low. The main PLLs then run without an input, their output
frequencies are not specified, and the words on the lanes are not framed. The
output slot read sends no decision for as long as the capture clock runs.
When the standby PLL is locked its gate opens, and the lanes are framed again
one lock time of the main PLLs later. A reference that returns first is taken
back after its 1,024 frames, as in 15.1.

The standby PLL reports the loss of its input only after its loop has seen
it, so a reference lost within that time of the PHY output stopping is
switched to a failing standby clock, with the same outcome. The same holds
when the PHY output stops while the board runs on the standby clock. A PHY
reset pulse is refused while the board runs on the standby clock, so the
register bus cannot remove the clock that the board runs on.

16. Readout
===========

The readout keeps a record of every frame in an accept ring in the core
domain. An accept for frame A copies the records of frames A - 2 to A + 2,
with a header, into a slot of the event FIFO, and the Ethernet domain sends
each slot as one UDP datagram. An event is a 16-byte header plus five records
of 72 bytes, 376 bytes. At 30 kHz this is 11.3 MB/s, about 11 % of the
gigabit link once the frame overhead is counted.

16.1 Frame Record
-----------------

A record is 576 bits. Record byte i holds record bits 8 i + 7 to 8 i, and the
fields are listed below. Receiver n is the physical receiver, before the link
map. Its payload is the one that the slot read takes for the frame, so it is 0
while the receiver is not locked (section 4, step 1). Receivers 30 to 32
belong to the later change and read 0 until then.

========================  ================================================
Bits                      Field
========================  ================================================
14 n + 13 to 14 n         Payload of receiver n, n = 0 to 32
462 + n                   Receiver n locked at the slot read
503 to 495                0
511 to 504                Bits 15:8 of the frame number, written with the
                          payloads
14 k + 525 to 14 k + 512  Payload of output lane k of the decision, k = 0
                          to 3, with readout busy as the lanes send it
575 to 568                Bits 15:8 of the frame number, written with the
                          decision
========================  ================================================

The two parts of a record are written at different times. The link part
(bits 511:0) is taken from the payload tap (section 17.1) and written in the
two core cycles after the core reads the input slots of frame n, in band 0 of
core frame n + 2. The decision part (bits 575:512) is written when
the resolver writes the decision of frame n into the output slots, no later
than core frame n + 13 (section 8.3). A record whose two tags differ from bits
15:8 of its frame number still holds an older frame.

16.2 Accept Ring
----------------

The ring holds 256 records, frame n at position n mod 256, in nine EBR of 512
words by 32 bits. A record is two rows of nine words, and record byte
36 h + 4 c + j is byte j of word c in row h. The link part takes two
consecutive core cycles, row 0 and then words 0 to 6 of row 1. The decision
part goes to words 7 and 8 of row 1 in the first cycle without a row 0 write.
Frame m stays in the ring from its link write until the link write of frame
m + 256 in core frame m + 258.

The ring keeps the newest decided frame D and counts the frames decided in a
row since the last restart, up to 255. The first decision after a core reset,
and a decision whose frame number is not one above D (after a resync), restart
the ring. The frames decided before a restart are no longer in the ring. After
a resync the ring starts at frame -1 or at frame 0, by the core phase
(section 8.2).

16.3 Accepts
------------

An accept word that is completely received in board frame B names frame A by
A mod 1024 (section 10). A word completed in the same capture cycle as timing
word B belongs to board frame B. With d = (B - A) mod 1024, each accept has
exactly one of the outcomes below, tested in this order. An accept word that
arrives while the board runs on the standby clock is not taken (section 10)
and has none of them.

1. Ignored and counted when d is greater than 144. This covers a frame A that
   has not yet begun and a frame older than 144 frames.
2. Ignored and counted when no frame has been decided since the last restart,
   or frame A - 2 is older than the first frame decided since then.
3. Dropped, counted and flagged when 32 events are held or admitted.
4. Otherwise admitted into the next slot of the event FIFO.

The test is made in the core domain 4 to 9 core cycles after the capture cycle
that takes the accept, within 3 frames after B begins. An accept in the first
capture cycle after a reset of the left capture domain is taken.

Frames A + 1 and A + 2, and for a small d frame A itself, are not yet decided
when the test is made, so the copy waits for them. Events are copied in the
order of admission. The copy of an event begins in the core cycle after the
decision of frame A + 2 has been written into the ring and the copy of the
event before it has been issued. The header row is issued in that cycle and
the ten record rows in the ten cycles after it, so an event takes 11 core
cycles. Each row reaches the FIFO two cycles after its issue, and the write of
the last row hands the event to the Ethernet domain. With d at least 0, the
decision of A + 2 is written by core frame A + 15, so the first event of a
queue waits at most 15 frames.

The limit of 144 keeps every copy ahead of the ring. Take one accept with
d = 0 in board frame B1, which waits until core frame B1 + 15, and 31 accepts
with d = 144 in board frames B1 + 1 to B1 + 31, each copied 11 core cycles
after the one before it. The last copy begins by core frame
B1 + 16 + 31 x 11 / 3 = B1 + 129.7 and reads frame A - 2 first, with
A = B1 + 31 - 144. That record is overwritten in core frame
A + 256 = B1 + 143, 13 frames later. A trigger latency of 4.2 us is 133.4
frames, within the 144.

16.4 Event FIFO and Busy
------------------------

The event FIFO holds 32 slots of 16 rows in nine EBR. The core domain writes a
row of 36 bytes at a time and the Ethernet domain reads a byte at a time
through the EBR output register. Row 0 of a slot carries bytes 0 to 7 of the
event header, and rows 1 to 10 carry the records of frames A - 2 to A + 2 in
the layout of the ring. A slot is held from the admission of its event until
the transmitter has taken the last byte of its datagram, which is seen in the
core domain 3 to 5 core cycles later.

The readout busy bit of lane 0 is set while fewer than 28 slots are free, that
is while 5 or more events are admitted and not yet sent. It follows the count
two core cycles after an admission or a freed slot. The resolver samples it
when it writes a decision into the output slots, so the lanes send it with the
decision and the accept ring records it with the decision part (section 16.1).

The 27 slots still free when busy rises hold one accept per frame over the
busy round trip. The round trip runs from the admission that sets busy to the
admission of the last accept that the global trigger sends before it sees the
bit. Its steps are listed below. W is the write latency of the decision
(register LATENCY), at least 9 frames by the budget of section 9, and G is the
share of the global trigger, both cable delays and its reaction included, an
assumed figure that the trigger system must confirm.

=============================================================  ===============
Step                                                           Frames, at most
=============================================================  ===============
Busy register, then the next decision write samples it         1.67
Output slot wait, 16 - W                                       7
Lane 0 word up to its bit 4, the 12th bit sent                 0.75
Global trigger, cables both ways and reaction                  G
Accept word, until board frame B begins                        1
Accept test after board frame B begins (section 16.3)          3
Total                                                          13.42 + G
=============================================================  ===============

At one accept per frame at most 14 + G accepts are admitted in the round trip
after the one that set busy. The 27 free slots hold them for G up to 13 frames
(409 ns). The datagrams sent meanwhile are not counted, which leaves a margin
of one slot per 3.54 us while READOUT_CONTROL enables sending. With a longer G
the accepts beyond the reserve are dropped whole, counted and flagged as in
section 16.3. With random accepts at 30 kHz and 3.54 us per datagram the link
is 10.6 % occupied, and 5 events wait for less than 1 part in 10,000 of the
time, so busy costs no measurable share of the accepts.

16.5 Datagrams
--------------

Each event is sent as one IPv4 UDP datagram in an Ethernet II frame. The
readout supplies the 418 bytes from the destination address to the last record
byte, and the transmitter adds the preamble, the start delimiter and the frame
check sequence. The bytes are listed below, multi-byte fields most significant
byte first. The addresses and ports are those of the readout registers
(Readout Registers), and the board addresses are those of the register link.

=======  ==================  ==============================================
Bytes    Field               Value
=======  ==================  ==============================================
0-5      Destination MAC     READOUT_MAC_HIGH, READOUT_MAC_LOW
6-11     Source MAC          board MAC address
12-13    EtherType           0x0800
14-33    IPv4 header         version 4, header length 5, total length 404,
                             identification 0, don't fragment, time to live
                             64, protocol 17, header checksum, board IP
                             address, READOUT_IP
34-41    UDP header          source port READOUT_PORTS(15:0), destination
                             port READOUT_PORTS(31:16), length 384,
                             checksum 0
42-57    Event header        below
58-417   Records             frames A - 2 to A + 2, 72 bytes each, record
                             byte order of section 16.1
=======  ==================  ==============================================

The event header is listed below.

=======  =================================================================
Bytes    Field
=======  =================================================================
0-3      Accepted frame number A, 32 bits
4        Trigger type (2:0), drop flag (7), other bits 0
5        0
6-7      Drop count
8-9      Datagram number
10       Format, 1
11       Records per event, 5
12-13    Record size in bytes, 72
14-15    0
=======  =================================================================

The drop count is the number of events dropped since the last core reset,
modulo 65,536, when the event was admitted, so the events lost between two
datagrams are the difference of their counts. The drop flag is set when an
event has been dropped since the previous event was admitted. The datagram
number counts the datagrams sent since the last Ethernet reset, modulo 65,536.
The upper 22 bits of A are taken from D, which lies less than 1,024 frames
after A while the event waits.

16.6 Transmit Port
------------------

The readout hands datagrams to the MAC transmitter on the byte port below, in
the Ethernet domain.

===============  =========  =====================================================
Signal           Direction  Function
===============  =========  =====================================================
readout_valid    out        A byte is offered
readout_ready    in         The transmitter takes the byte
readout_data     out        Byte, 8 bits
readout_last     out        The byte is byte 417 of the datagram
===============  =========  =====================================================

A byte passes on a rising edge of the Ethernet clock with readout_valid and
readout_ready both high. Once the first byte of a datagram is offered, the
bytes follow on consecutive cycles as long as readout_ready stays high, so a
transmitter that takes the first byte only when it can send the whole frame,
and then holds readout_ready high, sends it without a gap. readout_ready may
fall at any byte, and the readout then holds the byte offered. Two cycles at
least separate datagrams. With a gap, preamble and frame check sequence of 24
byte times, an event takes 442 byte times (3.54 us), so the link carries at
most 282,800 events per second, 106 MB/s of events.

The MAC transmitter also sends the register replies of the register bus
(section 14), 84 byte times each with preamble, check sequence and gap. It
chooses between a reply and a datagram only when it is idle between frames,
and when both wait it takes the kind that did not send the frame before.
A reply therefore waits for at most one datagram (3.54 us), and a datagram
for at most one reply (0.67 us), whatever the rate of the other. The
transmitter takes the first byte of a datagram after the preamble and start
delimiter and holds readout_ready high until the last byte, so every datagram
leaves whole. The event rate above counts no replies, and each reply sent
delays the datagrams by 84 byte times.

16.7 Clock Crossings
--------------------

The crossings of the readout are listed below. The routed delay of each
multi-bit path must stay within the bound given.

==================  ==================  ============================================  =======
Crossing            Clocks              Method                                        Bound
==================  ==================  ============================================  =======
Accept              capture left, core  Two buffers written in turn and a toggle      20 ns
                                        through two flip-flops. A buffer is read
                                        two core cycles after the toggle and
                                        written again 8 capture cycles later.
Committed slots     core, Ethernet      6-bit Gray pointer, two flip-flops            8 ns
Freed slots         Ethernet, core      6-bit Gray pointer, two flip-flops            8 ns
Event data          core, Ethernet      EBR ports. A slot is read only after its      none
                                        committed pointer has crossed and written
                                        only after its freed pointer has crossed.
Address settings    control, Ethernet   Held copy with a request and acknowledge      16 ns
                                        toggle. The copy is stable while the
                                        request is outstanding and is taken at
                                        once into a pending copy, which the sender
                                        adopts only between datagrams.
==================  ==================  ============================================  =======

The copy carries the IPv4 header checksum of the datagrams, formed in the
control domain from READOUT_IP in two cycles (the sum of the fixed fields and
both address halves, then its fold) and taken together with the address that
went into it. A write to a readout register takes effect with the first
datagram that starts 0.3 us or more after the write. A datagram never mixes old
and new settings.

16.8 Resets
-----------

The effect of a reset of one domain alone is listed below. The pointers of
the event FIFO, the address copies and the accept handover are outside every
reset, so a reset of one side never shows the other side a slot, a setting or
an accept that was not there.

============  ==============================================================
Domain        Effect on the readout
============  ==============================================================
capture left  Accept words received during the reset are lost and not
              counted.
core          The ring restarts, so accepts for frames decided before the
              reset are ignored. Accepts and events admitted but not yet
              copied are lost without a count. ACCEPTS_IGNORED and
              EVENTS_DROPPED restart from 0. Events already copied stay in
              the FIFO and are sent. Busy reads 0 during the reset and
              follows the FIFO again two core cycles after it.
Ethernet      The datagram being sent is cut. The event is sent again whole
              after the reset, and the datagram number restarts from 0. A
              register reply being sent is cut as well, and the first frame
              after the reset goes to a waiting reply. The transmitter
              leaves the reset through the interframe gap, so at least 12
              byte times of idle precede that frame.
control       None. The readout registers are kept through a control reset.
============  ==============================================================

At a resync the first decision with a renumbered frame restarts the ring.
Events admitted but not yet copied are then discarded and counted as dropped.
Accepts received between the resync and that decision are tested against the
old numbering. The ring starts at frame -1 or 0 (section 16.2), so an accept
for frame 1 can be admitted or ignored.

17. Monitoring
==============

Three units watch and drive the input of the ring assembly: the chip rate
counters, the playback RAM and the spy RAM. Each serves its own register
window (Register Map, Monitoring Units). They sit in the core domain, next to
the ring assembly, and their register ports run on the control clock.

17.1 Payload Tap
----------------

The rate counters and the spy take the payload that the slot read takes for
frame n, as the readout record does (section 16.1): per physical receiver,
after the lock gate and the playback switch, before the link map. The ring
assembly registers it at its slot read, where the playback switch sits
(section 17.3), and offers it on its tap ports. The tap holds the payloads and lock flags of frame n for the three
core cycles that start in band 1 of core frame n + 2, and marks the first of
them. The units
take the tap in three chunks, one per core cycle. Chunk k holds receivers
11 k to 11 k + 10, receiver 11 k + m at bits 14 m + 13 to 14 m.

The counters count the receiver payloads, not the ring bits, for three
reasons. A chip that CHIP_MASK or RING_ADDRESS removes from the rings stays
visible, so a noisy chip can be watched after it has been masked. A wrong
cable shows at the receiver bit that carries it, independent of the tables.
The spy needs the payloads anyway, so one chunk multiplexer serves both units,
where the ring bits would need a second one. The unused receiver bits (10 to
13 of the last link of each layer) are counted as well.

17.2 Chip Rate Counters
-----------------------

The counters keep a total for each of the 462 receiver bits of 33 receivers
over a window of frames, and hold the totals of the last complete window for
reading while the next window counts.

Every frame brings 462 hits to count. A block RAM port pair moves 36 bits per
core cycle, 108 bits per frame, so updating a 25-bit total per chip and frame
would take 462 x 25 / 108 = 107 block RAMs. The counting is therefore split in
two levels:

1. Low counts. Counting RAM e (e = 0 to 10) holds receivers e, 11 + e and
   22 + e, one 36-bit word per chunk and frame parity with seven 5-bit
   counts: bits 0 to 6 of the receiver in the words of even frames and bits 7
   to 13 in those of odd frames. Each core cycle every RAM reads, updates and
   writes back one word, adding the hit of the frame before and the hit of the
   word's own frame to each count. Each word is thus visited every other
   frame, and 11 RAMs cover all chips.
2. Totals. A round is 24 frames and starts on an even frame. The word of RAM e
   and parity p is read out in round frame 2 e + p, as it is written. The
   read-out adds the low count minus the low count of the previous read-out,
   modulo 32, to the chip's total. At most 24 hits arrive between two
   read-outs of a word, so the difference is exact. One word is read out per
   core cycle, 66 words in round frames 0 to 21, and register reads of totals
   use the cycles of frames 22 and 23 and any cycle without a read-out.

The totals are 25 bits wide and kept in two banks, one per window parity. The
first read-out of a window clears the word's totals of that bank before it
adds.

A window is RATE_WINDOW rounds, W = 24 x RATE_WINDOW frames, up to
25,165,800 frames (0.79 s). After configuration, a core reset, a write to
RATE_WINDOW, or a frame whose parity equals that of the frame before, the
counting restarts. The first round after a restart only takes each word's
low count as its reference, and window 0 begins with the next round. Each
window K ends at the first frame of a round, E(K), which RATE_END reports.
For receiver n, bit b, let e = n mod 11 and h = 1 when b is 7 or more,
otherwise 0. Window K then counts the hits of exactly the W frames from
E(K) - 23 - W + 2 e + h to E(K) - 24 + 2 e + h. The chip's window is offset by
2 e + h frames, 0 to 21, against that of receiver 0, bit 0.

A count read returns the total of the last complete window and the window's
number mod 128. The totals of window K are complete from E(K) on and stay
unchanged until E(K + 1), when window K + 1 becomes the last complete window.
The outcomes of a read are listed below.

================================================  ================================
Read served                                       Result
================================================  ================================
from E(K) until E(K + 1)                          total of window K, number K
no window complete since the last restart         refused, PENDING
during a core reset, or meeting its start         refused, IN_RESET
================================================  ================================

A read waits for a core cycle without a read-out, at most 22 frames, and is
served in that cycle, so its total and number always belong together.
RATE_STATUS gives the full number of the last complete window.

17.3 Playback RAM
-----------------

The playback RAM holds up to 170 frames of link payloads for 33 receivers,
three words per frame in the chunk layout of section 17.1. A write of frame F
to PLAY_START arms it. The first data frame c at or after F (0 <= c - F <
2^31, modulo 2^32) that the core processes is played with pattern frame 0, and
the frames after it follow with the pattern frames in turn, returning to frame
0 after PLAY_CONFIG's length. The playback stops after the frame count, or
runs in a loop until a write to PLAY_STOP when the count is 0. PLAY_START then
reads the first frame played.

Frame c is chosen in band 2 of core frame c, its three words are fetched in
that band and the two after it, and its payloads are presented with
play_active in band 0 of core frame c + 2, the band of the slot read of frame
c. The switch replaces every receiver's payload by the played one and forces
its lock flag, so the links masked flag of a played frame is 0. A played frame
thus runs through the whole trigger, and its decision is the model's decision
of the pattern payloads with every receiver locked, sent at the fixed latency
L. The forms of the switch are listed below.

===============================  =====  =================================================
Switch                           LUT4   Placement
===============================  =====  =================================================
one multiplexer per payload      420    between the slot read and the link map, in the
bit, lock gate bypassed                 ring assembly; play_active also clears links
                                        masked
four multiplexers per payload    1,680  ahead of the ring assembly's slot inputs, with
bit, one per slot                       play_force_locked OR'ed into the lock flags
a slot read of its own with the  1,260  ahead of the ring assembly, which gets the word
played word as a fifth input            on all four slot inputs, with play_force_locked
                                        OR'ed into the lock flags
===============================  =====  =================================================

The module playback_switch holds the second form. It is linted on its own,
and the image does not instantiate it. The image uses a fourth form, close to
the first. In the slot read of each
link the played word replaces the selected slot while play_active is set,
which is one LUT4 a bit behind the slot select, and play_force_locked is
OR'ed into the lock flags ahead of their two-stage synchronizers, so the lock
gate and the links masked flag see a locked receiver. The word is registered
once, and that register is the payload tap of section 17.1. The forced lock
flags pass the synchronizers, so play_force_locked is set during core frame
c + 1 for every frame c played. The switch costs 451 LUT4 in the ring
assembly (420 for the payloads, 30 for the lock flags and one for the tap
flag), against 1,260 for the third form, which repeated the slot read ahead
of the ring assembly.

17.4 Spy RAM
------------

The spy keeps the payload, lock flags and decision of the last 170 frames in
a ring. Frame f's decision is stored at slot f mod 256 when it arrives, some
ten frames after its payload. A write of 1 to SPY_CONTROL arms the spy, and it
records frames from the next frame on. Frames whose bits 3:0 do not follow
the frame before start the ring again.

The first trigger of an enabled source freezes the record. The sources and
the frame each names are listed below.

============  ====================================  ===============================
Source        Trigger                               Freeze frame
============  ====================================  ===============================
command       a write of 4 to SPY_CONTROL           last frame taken
accept        accept of a type set in SPY_CONFIG    accepted frame
multiplicity  decision with multiplicity above the  decided frame
              limit in SPY_CONFIG
============  ====================================  ===============================

After the trigger the spy takes the number of frames after the trigger set in
SPY_CONFIG, then stores decisions for 16 frames more, which is more than the
decision latency, and stops. The last frame held is S = T + P, where T is the
last frame taken when the trigger arrived and P the frames after the trigger.
A trigger that comes in the cycle in which a frame is taken counts that frame
as T. The record holds frames S - 169 to S, or those since the spy was armed.
The freeze frame, the frame that triggered, lies at S - P - a, where a is its
age against T (SPY_STATUS). An accept arrives about 133 frames after its
frame, so P must stay below about 36 for the accepted frame to be held. A
decision of a frame after S that arrives before the stop lands in the slot of
a frame older than the record. The spy holds the frame that carries a resync
as frame -1 or under its old number (section 8.2). The record is read only
while stopped.

17.5 Resets
-----------

The effect of a reset of one domain alone is listed below.

========  ====================================================================
Domain    Effect on the monitoring units
========  ====================================================================
core      The rate counters restart (section 17.2). The playback stops and
          plays nothing until armed again. The spy returns to idle, its RAMs
          keep their contents, and its record can be read again only after
          the next stop. The RW words keep their values.
control   An access in flight is lost without a response. The units go on
          counting, playing and recording, and no word changes.
========  ====================================================================

The register port of each unit accepts no request during a control reset.
During a core reset it accepts requests and refuses those that need the core
with IN_RESET, as it does in the one to two control cycles after the reset
ends.

17.6 Ports
----------

The monitoring block connects to the rest of the image through the ports
listed below. The three register ports have the handshake of the register
file's port, one bit or field per port, port 0 for the rate counters, 1 for
the playback RAM and 2 for the spy RAM. The control block decodes the request
path of the register bus ahead of its register file. A request whose address
lies in 0x3000 to 0x3FFF goes to port 0, in 0x4000 to 0x7FFF to port 1 and in
0x8000 to 0xBFFF to port 2, and no other unit sees it. The port's answer is
the reply, as the register file's would be, and the request sequencer takes
the next request only after it. Every answer, the register file's included,
is 0 outside its response cycle, so the control block joins them with an OR.

=========================  =====  =======  ============================================
Port                       Dir    Clock    Source or use
=========================  =====  =======  ============================================
core_frame[31:0]           in     core     core frame timer, frame number
core_band[1:0]             in     core     core frame timer, band
core_running               in     core     core frame timer, running
link_write                 in     core     payload tap, first cycle of frame n
link_frame[31:0]           in     core     payload tap, frame n
link_payload[n][13:0]      in     core     payload tap, receiver n, held three cycles
link_locked[n]             in     core     payload tap, lock flag of receiver n
decision_write             in     core     resolver, output slot write enable
decision_output_frame      in     core     resolver, output frame n + L
decision_payload[3:0]      in     core     resolver, lane payloads
accept_valid               in     core     readout accept crossing, one cycle per accept
accept_type[2:0]           in     core     readout accept crossing, trigger type
accept_frame[9:0]          in     core     readout accept crossing, frame mod 1024
play_active                out    core     playback switch, in band 0 of c + 2
play_force_locked          out    core     playback switch, during core frame c + 1
play_payload[n][13:0]      out    core     playback switch, valid in band 0 of c + 2
reg_request_valid[2:0]     in     control  control block, request
reg_request_ready[2:0]     out    control  control block, request taken
reg_request_write[2:0]     in     control  control block, write
reg_request_address[2:0]   in     control  control block, word address
reg_request_wdata[2:0]     in     control  control block, write data
reg_response_valid[2:0]    out    control  control block, response for one cycle
reg_response_rdata[2:0]    out    control  control block, read data or status code,
                                           0 outside the response cycle
reg_response_error[2:0]    out    control  control block, refused, 0 outside the
                                           response cycle
=========================  =====  =======  ============================================

17.7 Block RAMs
---------------

The budget of the monitoring units is 3,200 logic cells and 33 block RAMs.
The playback switch and the payload tap sit in the ring assembly's slot read
(section 17.3) and count against the ring assembly. The units use 31 block
RAMs, as listed below.

=============  ====  ===========================================================
Unit           EBR   Use
=============  ====  ===========================================================
rate counters  11    low counts, 36-bit words, one RAM per engine
rate counters  1     reference counts, 7 x 5 bits per word
rate counters  7     totals, one RAM per lane, 25 bits by two banks of 128 words
spy            5     payload ring, 180-bit chunk words, 510 words
spy            2     decisions, 72 bits by 256 slots
playback       5     pattern, 154-bit chunk words, 510 words
=============  ====  ===========================================================

18. Checks at Design Time
=========================

An exhaustive run over every constant payload at every wrong bit offset (1 to
15), plus sparse random payloads, shows that the lock rule of section 3.2 never
locks at a wrong offset with the crossed parity groups. The same run finds
8,192 falsely locking payloads at offset 8 with the uncrossed grouping, which
shows the check can fail.
