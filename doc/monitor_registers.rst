.. ============================================================================
.. monitor_registers.rst  Register windows of the monitoring units
.. ============================================================================

The monitoring units of the specification (Monitoring, section 17) each serve
one register window through a register port of their own. The control block
passes every request whose address falls in a window to that window's port,
and the port answers with the handshake and status codes of the register file.
The windows are listed below.

=============  ====  ================  =====================================
Window         Port  Unit              Contents
=============  ====  ================  =====================================
0x3000-0x3FFF  0     rate counters     chip counts and window control
0x4000-0x7FFF  1     playback RAM      pattern words and playback control
0x8000-0xBFFF  2     spy RAM           record halves and spy control
=============  ====  ================  =====================================

Within a window, an address not listed below is refused with ADDRESS
(8'h10). A write to a read-only word and a read of a write-only word are
refused with ACCESS (8'h11), and a value out of range with VALUE (8'h12). The
control words of every unit and the chip counts are held in the core domain,
so an access to them during a core reset is refused with IN_RESET (8'h13). The
pattern words and the spy record are served in the control domain. No word of
the monitoring units changes on a control reset, and the RW words keep their
values through a core reset as well.

Rate Counters
~~~~~~~~~~~~~

The rate counters hold one count per chip of each physical receiver, chip b
(0 to 13) of receiver n (0 to 32). The words are listed below.

======================  ===========  ======  ==========  ===================================================
Addr                    Name         Access  Reset       Contents
======================  ===========  ======  ==========  ===================================================
0x3000 + 16 n + b       RATE_COUNT   R       (none)      count of the last complete window (24:0), its
                                                         window number mod 128 (31:25); PENDING while no
                                                         window is complete
0x3800                  RATE_WINDOW  RW      41,667      window length in rounds of 24 frames, 1 to
                                                         1,048,575; 0 and larger values are refused; a
                                                         write restarts the counting
0x3801                  RATE_STATUS  R       0x40000000  number of the last complete window (29:0),
                                                         restart under way (30), a window complete
                                                         since the last restart (31)
0x3802                  RATE_END     R       0           first frame after the last round of the last
                                                         complete window
======================  ===========  ======  ==========  ===================================================

A count read returns the total of the window whose number it carries. The
total of a window stays readable, unchanged, from the end of that window until
the end of the next one, so a read never returns a total that is being
updated. The window number carried with the count tells which window it was
when a read meets the end of a window.

RATE_STATUS bit 30 is set from a restart (specification, section 17.2) until
window 0 begins, through the wait for an even frame and the round that only
takes references. Bit 31 is clear from the restart until window 0 ends.
Meanwhile bits 29:0 keep the number of the last window completed before the
restart, 0 after a core reset or configuration.

Playback RAM
~~~~~~~~~~~~

The pattern RAM holds 510 words, three per pattern frame. Word w = 3 i + k
holds links 11 k to 11 k + 10 of pattern frame i (0 to 169). The words are
listed below.

======================  ===========  ======  ========  ===================================================
Addr                    Name         Access  Reset     Contents
======================  ===========  ======  ========  ===================================================
0x4000 + 16 w + m       PLAY_WORD    W       (none)    payload of link 11 k + m of the frame (13:0), m 0 to
                                                       10; refused with PENDING while armed or playing
0x7F00                  PLAY_START   RW      0         write F to arm, refused with PENDING while armed or
                                                       playing; reads F, and once playing the first frame
                                                       played
0x7F01                  PLAY_CONFIG  RW      0x10001   pattern length in frames (7:0), 1 to 170; frame count
                                                       (31:16), 0 to play in a loop; refused with PENDING
                                                       while armed or playing
0x7F02                  PLAY_STOP    W       (none)    any write stops playing or disarms
0x7F03                  PLAY_STATUS  R       0         state (1:0): 0 idle, 1 armed, 2 playing; stopped by
                                                       a write (2); ended at its count (3); frames played
                                                       mod 65,536 (31:16)
======================  ===========  ======  ========  ===================================================

A write to a pattern word stores the whole RAM word, taking the latest value
written to each of its eleven link positions, whatever word those values were
written for. A RAM word is therefore complete once all eleven of its link
words have been written since the last write to another RAM word. In a
30-link image links 30 to 32 are stored and never played.

Spy RAM
~~~~~~~

The spy record is read in 18-bit halves. Payload word w (0 to 509) holds the
three chunk words of record frame i at w = 3 i + k, each 180 bits: the chunk
(153:0), whose link 11 k + m sits at bits 14 m + 13 to 14 m, its lock flags
(164:154) and bits 14:0 of the frame number (179:165). The decision of frame f
sits at slot f mod 256, 72 bits: lanes 0 to 3 (55:0, lane 0 at 13:0) and bits
7:0 of the frame number (63:56). The words are listed below.

======================  ============  ======  ==========  ================================================
Addr                    Name          Access  Reset       Contents
======================  ============  ======  ==========  ================================================
0x8000 + 16 w + h       SPY_PAYLOAD   R       (none)      bits 18 h + 17 to 18 h of payload word w
                                                          (17:0), h 0 to 9; PENDING unless stopped
0xA000 + 4 s + h        SPY_DECISION  R       (none)      bits 18 h + 17 to 18 h of decision slot s
                                                          (17:0), h 0 to 3; PENDING unless stopped
0xBF00                  SPY_CONTROL   W       (none)      1 to arm (start recording), 2 to disarm, 4 to
                                                          freeze by command; other values refused
0xBF01                  SPY_CONFIG    RW      0x10000001  freeze sources (2:0): command, accept,
                                                          multiplicity; accept types (15:8), one bit
                                                          per type; multiplicity limit (20:16); frames
                                                          after the trigger (31:24), 0 to 169; refused
                                                          with PENDING while recording
0xBF02                  SPY_STATUS    R       0x4         state (1:0): 0 idle, 1 recording, 2
                                                          triggered, 3 stopped; nothing held (2);
                                                          source that fired (5:3), one bit each in
                                                          the order of SPY_CONFIG: command (3),
                                                          accept (4), multiplicity (5); age of the
                                                          freeze frame (15:6); ring full (16); ring
                                                          index of the last frame held (31:24)
0xBF03                  SPY_LAST      R       0           number of the last frame held
======================  ============  ======  ==========  ================================================

The last frame held, S, is at ring index I (SPY_STATUS bits 31:24). Frame
S - j is held at ring index (I - j) mod 170 for j below the number held, which
is 170 when the ring is full and I + 1 otherwise. The freeze frame is S minus
the frames after the trigger minus the age of the freeze frame.
