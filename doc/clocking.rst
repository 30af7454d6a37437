=========================================
perseus-l1t Clock and Reset Plan
=========================================

1. Clocks
=========

The 127 MHz machine reference enters on timing pair 1 (PCLKT7_1) and feeds
two PLLs, one per side, through a glitch-free input switch. The left PLL makes
the left edge clock, the core clock and the control clock, so that the timing
receivers, the core and the output lanes, which together set the latency at
the pins, run from one PLL. The right PLL makes only the right edge clock.
The Ethernet domain runs on the RGMII receive clock. A third PLL makes the
standby reference from the PHY's free-running 125 MHz reference output, and
the reference monitor and the input switch run on the on-chip oscillator, so
that neither depends on the Ethernet link.

The clocks are listed below. The PLL sites are those chosen by nextpnr in
the bring-up run.

=================  ===========  ====================================  ============================
Clock              Frequency    Source                                Use
=================  ===========  ====================================  ============================
reference_clock    127 MHz      timing pair 1                         PLL input, loss monitor
pll_input          127 MHz      input switch                          left and right PLL CLKI
left edge          254 MHz      left PLL CLKOP (UL), ECLKSYNCB 7, 6   IDDRX2F, ODDRX2F
right edge         254 MHz      right PLL CLKOP (LR), ECLKSYNCB 2, 3  IDDRX2F
clk_capture_left   127 MHz      CLKDIVF on bank 7 edge clock          left receivers, output lanes
clk_capture_right  127 MHz      CLKDIVF on bank 2 edge clock          right receivers
clk_core           95.25 MHz    left PLL CLKOS                        rings to decisions
clk_control        63.5 MHz     left PLL CLKOS2                       register bus, tables
clk_ethernet       125 MHz      rgmii_rxc (PCLKT1_1)                  MAC
clk_monitor        62 MHz       OSCG, DIV = 5                         loss monitor, switch sequencer
phy_clock          125 MHz      PHY reference output (A24)            standby PLL input
standby_clock      127.000 MHz  standby PLL CLKOP (UR)                PLL input while the reference is lost
=================  ===========  ====================================  ============================

The PLL settings are listed below. Both main PLLs run their VCO at 762 MHz.
The standby PLL needs a phase detector of at least 3.125 MHz, so it divides
the 125 MHz input by 25 and takes its feedback from CLKOS divided by 127,
which gives exactly 127.000 MHz. Its input pin A24 is the dedicated input of
the upper right PLL, where nextpnr places it.

The monitor clock is nominally 62 MHz, 310 MHz / 5 as nextpnr derives it for
the OSCG cell. Its tolerance is not taken from device data. Every rule that
it times is therefore made to hold from 31 to 93 MHz, and the constraint
file times the domain at 93 MHz. Every other clock is timed at its nominal
period less 39 ps, the most by which a switch of the PLL input can shorten a
cycle (Specification, section 15.1).

=======  ========  =========  ========  =========  =========  ==========  =======
PLL      CLKI_DIV  CLKFB_DIV  Feedback  CLKOP_DIV  CLKOS_DIV  CLKOS2_DIV  VCO
=======  ========  =========  ========  =========  =========  ==========  =======
left     1         2          CLKOP     3          8          12          762 MHz
right    1         2          CLKOP     3          off        off         762 MHz
standby  25        1          CLKOS     5          127        off         635 MHz
=======  ========  =========  ========  =========  =========  ==========  =======

Each bank of a side has its own ECLKSYNCB, and both are fed from the PLL of
that side. Either PLL of a side can drive both, and no PLL can drive an edge
clock on the other side. One CLKDIVF per side divides the upper bank's edge
clock by two, and its output clocks the IDDRX2F and ODDRX2F cells of both
banks of the side.

The bring-up image (bringup_top) holds the clocking, the resets and every
planned serial lane with its DELAYF and IDDRX2F or ODDRX2F cell. Its output
lanes carry signatures of the captured bits and of the core and control
clocks, which only keep that logic from being removed, and rgmii_txd shows
standby PLL lock (3), reference lost (2), on standby (1) and both main PLLs
locked (0). It has no function to verify beyond its place and route.

2. Start-up
===========

The edge clocks and dividers are started once after configuration by a
sequencer in the control domain. It waits for 16 cycles of stable lock, then
stops the edge clocks, resets the divider, releases it and restarts the edge
clocks, with 16 control cycles between steps. The divider still starts in
either of two phases one edge clock period apart, set by the start phase of
the control clock and by the divider itself. The core does not depend on that
phase, because no signal crosses from capture to core on a fixed edge pair.
The pins do, because the board frame begins on a capture clock edge and the
output lanes send one nibble per capture cycle.

The left capture phase is therefore chosen at start-up, against the timing
word. When the timing receiver has been locked for 16 control cycles, its bit
offset within the capture cycle is read. An offset of 2 or 3 bits makes the
sequencer hold the left capture domain in reset, slip the left divider by one
edge clock period through ALIGNWD and release the reset again, 16 control
cycles between steps. The left receivers then train again, and the offset is
read again once the timing receiver has locked, for at most three slips. The
word then ends at offset 0 or 1, in the last two bits of a capture cycle,
which gives the shortest latency. The sequencer records whether it ended at
offset 0.

A later lock of the timing receiver can take the neighbouring eye, one bit
earlier or later. From offset 1 the word still completes in the same capture
cycle. From offset 0 a lock one bit later ends it at offset 3 of the next
capture cycle, and the board frame counter, told of the start-up offset, then
begins each frame one cycle before the cycle in which its word completes
(Specification, section 8.2). Either way the board frame keeps its place
against the pins. The right
divider keeps the phase it started in, because the right receivers only fill
frame-numbered slots.

A later loss of lock restarts nothing. The PLL output enables stay set, so the
outputs keep running while a PLL follows the step of a reference switch. The
lock state is reported in the status registers.

3. Reference Loss
=================

The reference-loss monitor runs on the monitor clock. It counts both edges of
the reference divided by 16, taken through a two-stage synchronizer, so that
each level lasts 63 ns and is sampled even at 31 MHz. Its figures are listed
below for the extremes of the monitor clock.

===================  =============================  ==========================
Event                Rule                           Time
===================  =============================  ==========================
loss declared        no divided edge for 8 cycles   86 to 258 ns after the
                                                    last edge, at most
                                                    12.3 frames after a stop
no loss after        first 64 monitor cycles        0.7 to 2.1 us
configuration
return declared      512 divided edges, no gap      1,024 frames
receive clock held   fewer than 17 edges of RXC/16  windows of 1.4 to 4.1 us
                     in 128 cycles
===================  =============================  ==========================

The input switch has one gate per leg. Each gate is a register clocked on the
falling edge of its own clock, so a gate opens or closes only while its clock
is low, and the switched clock is the OR of the two gated legs. A gate opens
only after the other gate has been seen closed through a two-stage
synchronizer. The sequencer runs on the monitor clock and has no reset. On
loss the steps below are taken.

1. The reference gate is cleared asynchronously. A reference stopped high has
   no falling edge to close its gate, and without this step it would hold the
   PLL input high and block the standby gate.
2. Once the closed reference gate is seen and the standby PLL reports lock,
   the standby leg is selected and its gate opens on a falling edge of the
   standby clock. Without a locked standby PLL the PLL input stays low, and
   a reference that is declared back first is taken back.

On return the standby gate is closed first. When it is seen closed, the force
on the reference gate is released. The reference gate then opens on a falling
edge of the reference, after the released force has passed its own
synchronizer, so no short pulse reaches the PLLs. A one-cycle return strobe
resets the capture and core domains, and the board resynchronizes as after
those resets.

The output slot read sends the no-decision word from the loss until the return
strobe, and after it until the board frame counter has taken its first timing
word after the timing receiver locks again. The standby clock has no phase
relation to the reference, so the PLL input steps in phase at both switches.
Each PLL pulls its outputs to the new phase through its loop, by at most 39 ps
per reference period toward the nearer edge (an assumed loop figure,
Specification section 15), so no output bit is shortened by more than 39 ps.

From the loss until the return strobe the board frame counter takes no timing
word and steps every four capture cycles. The timing words and data lanes
keep the machine's rate, so with a frequency offset between the standby clock
and the reference they drift against the board, and the receivers may lose
and regain lock on standby without moving the frame. The return strobe resets
the timing receiver, and the counter realigns once, when it locks again.
Every output word is framed from the loss up to that realignment. When the
timing words have drifted so far that the first one after the return no
longer completes where section 2 places it, the realignment moves the output
word boundary once, by the capture cycles drifted, so the receivers of the
output lanes see one framing break there. Every decision after it leaves at
the latency that the run had before the loss, because the PLL brings the
capture clock back to its phase against the reference and the counter places
the boundary against the word as the start-up alignment chose it (section 2),
wherever the drift has left the count. A board that comes back behind the
words moves the boundary forward instead and skips one frame number
(Specification, section 15.1).

The receive clock plays no part in this, so the board behaves the same with
the Ethernet link up, down or at 100 Mb/s. The Ethernet domain is held in
reset while the receive clock is not near 125 MHz. Without the PHY's
reference output the standby PLL is not locked, the PLL input stays low after
a loss, and the outputs are not defined until the standby PLL locks
(Specification, section 15.3).

4. Resets
=========

Every domain has an active-high reset that is asserted asynchronously and
released on the domain's own clock after four stages. The sources of each
reset are listed below.

=================  ===========================================================
Reset              Sources
=================  ===========================================================
rst_capture_left   left start-up not done, capture phase slip, board reset
                   bit, reference return, register request
rst_capture_right  right start-up not done, board reset bit, reference return,
                   register request
rst_core           left start-up not done, board reset bit, reference return,
                   register request
rst_control        left start-up not done, register request
rst_ethernet       power-on count (16 cycles from configuration), register
                   request, receive clock not near 125 MHz
rst_frame_counter  left start-up not done
=================  ===========================================================

The monitor domain has no reset, and the reference monitor, the input switch
and the receive clock check start from their configuration values. Register
requests are retimed by a control-domain register before they
reach the synchronizers, so a decoded request cannot glitch a reset. The
board frame counter has its own reset, so it keeps counting through a
capture reset. The board reset bit of the timing word resets the capture
domain that decodes it, which clears the request, and the reset then lasts
four capture cycles after that.

5. Clock Crossings
==================

Every signal that crosses between clock domains is listed below with its
synchronizer. The delay column gives the worst routed delay between the two
clocks in the latest place and route report, which bounds every path of the
crossing. It was measured on the bring-up image for the clocking crossings and
is left open for the crossings of blocks that have not yet been placed and
routed.

=================  =================  ========================  ==================================  ========
From               To                 Signal                    Synchronizer                        Delay ns
=================  =================  ========================  ==================================  ========
reference_clock    clk_monitor        reference divided by 16   two stages, both edges              open
clk_ethernet       clk_monitor        RXC divided by 16         two stages, both edges counted      open
standby PLL LOCK   clk_monitor        standby lock              two stages                          open
clk_monitor        reference gate     standby select, force     two stages on falling edge          open
clk_monitor        standby gate       standby select            two stages on falling edge          open
reference gate     standby gate       reference gate open       two stages on falling edge          1.08
standby gate       reference gate     standby gate open         two stages on falling edge          0.89
gates              clk_monitor        gate open                 two stages                          open
clk_monitor        reference gate     force (clear)             asynchronous clear                  open
clk_monitor        all but control    reference return          asynchronous assert, four stages    open
clk_monitor        clk_ethernet       receive clock held        asynchronous assert, four stages    open
clk_monitor        clk_capture_left   on standby                two stages                          open
clk_monitor        clk_control        on standby                two stages, refuses a PHY reset     open
clk_capture_left   clk_control        divider phase, timing     two settled status reads            open
                                      lock
clk_core           clk_control        write latency             two settled status reads            open
clk_capture_left   clk_control        decision valid            two settled status reads            open
clk_control        ECLKSYNCB STOP     edge clock stop           start-up only, clocks stopped       4.34
clk_control        CLKDIVF ALIGNWD    divider slip              start-up only, capture in reset     open
clk_capture_left   clk_control        timing lock, bit offset   two stages, offset static when      open
                                                                locked
clk_control        capture, core      start-up done             asynchronous assert, four stages    3.89
clk_capture_left   core, capture      board reset bit           asynchronous assert, four stages    open
clk_capture_left   clk_core           board frame counter       Gray code, two stages               open
clk_capture_left   clk_core           slot payloads             frame-numbered slots, read a frame  open
                                                                after the write
clk_capture_right  clk_core           slot payloads, last slot  frame-numbered slots, Gray index    open
clk_core           clk_capture_left   output decisions          frame-tagged output slots           open
clk_control        clk_core           commit toggle             two stages, frame F held stable     open
clk_core           clk_control        commit done toggle        two stages                          open
clk_control        clk_core, capture  table shadows             quasi-static while commit pending   open
clk_control        clk_core           select RAM (EBR)          dual-clock EBR, control writes      open
                                                                only the bank the mappers do not
                                                                read
clk_core           clk_control        select active bank        two stages, level changes once      open
                                                                per commit
clk_ethernet       clk_control        register requests         held datagram, toggle handshake     open
                                                                with two stages
clk_control        clk_ethernet       register replies          held datagram, toggle handshake     open
                                                                with two stages
clk_core           clk_ethernet       readout events            Gray-coded asynchronous FIFO        open
=================  =================  ========================  ==================================  ========

nextpnr times each clock alone and reports the worst delay between two clocks
as if they were related. The figures above are therefore upper bounds on
routed delay, not timing checks, and each synchronizer must tolerate them.
The capture to core data crossings need a delay below one frame (31.5 ns),
because the slots are read one frame after they are written.
