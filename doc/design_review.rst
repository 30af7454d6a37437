.. ============================================================================
.. design_review.rst  Design review findings and their coverage
.. ============================================================================

==================================
perseus-l1t Design Review Findings
==================================

1. Method
=========

Rows A and B are the findings of two reviews of the plan against the
customer's requirements, made before any design work by working concrete
cases through the plan (rates, buffer depths, clock crossings at real edge
times, resources and pins) and recomputing its budgets; only faults that a
failing case could show were kept. Rows C come from a review of the
specification against the requirements and the reference model, and rows D
from the project's own runs. Rows F are the findings of the same kind of
review of the revision for fit (select-bit votes, block-level peaks, three
candidates per unit and tables in two banks), made before that revision was
built. Other architecture changes are checked only by the project's runs.

Severity is high for a wrong decision, a lost link or a missed requirement in
normal running, medium for a wrong result in a special case and low for a gap
that verification needs closed. Numbers in parentheses are sections of the
specification.

The last column names the make target, the testbench run by it, or the
top-level scenario (marked top) that covers the row. A test named there
exercises the case but may not yet pass, and "planned" marks a test that does
not exist yet. The expected outcome of each top-level scenario, with the
reason of each known miss, is kept with the scenarios.

2. Findings
===========

The findings and their present state are listed below.

====  ============================================  ========  ==============================================  ========================================
Row   Failing case                                  Severity  Fix or reason for none                          Covered by
====  ============================================  ========  ==============================================  ========================================
A1    With check bit 15 over payload bits 13:7,     high      Parity groups crossed (3.1). The search finds   make framecheck, which also requires the
      8,192 of the 16,384 constant payloads,                  no false lock at any wrong offset (18).         8,192 false locks with --uncrossed
      14'h0000 among them, lock at an 8-bit offset
      and decode an f that counts up.

A2    A lane stuck at 0 or at 1 passes its check    high      Lost at 4 check errors in any 8 words or after  make link-sim (link_receiver_tb), top
      in one frame of four, so a rule of eight                48 bit times without a transition (3.2), as     stuck_lanes
      failures in a row never declares it lost and            built in the receivers.
      its chips stay unmasked.

A3    A no-decision word of 14'h3FFF on every lane  high      Lane 0 sends 14'h0000 and lanes 1 to 3 send     make link-sim (output_path_tb), top
      reads on lane 0 as a valid decision with                14'h3FFF (11).                                  reset_core_midtraffic,
      multiplicity 31, overflow and seven road                                                                reset_capture_left_midtraffic,
      words.                                                                                                  reference_loss_high

A4    Clearing the PLL output enables after a       high      The reference divided by 16 is counted on the   top reference_loss_high,
      reference loss leaves the lanes static for              monitor clock, the PLL input switches           reference_loss_low, make bringup-pnr
      the whole lock time, since the PLL has no               glitch-free to a 127.000 MHz standby clock,
      holdover. Sampling the 127 MHz reference at             the output enables stay set and framed
      125 MHz shows only a 2 MHz beat.                        no-decision words are sent (15).

A5    CLKDIVF starts in either of two edge phases.  high      Superseded by row B1. The left divider phase    top pll_phases, make link-sim
      In the second, the capture-to-core strobe               is also set once against the timing word        (clock_models_tb, output_path_tb)
      meets the core edge with 1.31 ns to spare or            (Clock and Reset Plan, section 2).
      lands a cycle late.

A6    Carrying 15 hit bits per road slot adds       high      Superseded by row B2. The resolver built this   make resolver-ooc, make resolver-dev
      about 19,000 LUTs, and recovering the hits              way takes 16,950 LUT4 (row D3), has a fixed     (frames with 16 candidates and overflow)
      from the rings needs at least 8,500 LUTs and            latency of 26 core cycles and meets 127 MHz
      10 core cycles, against 3,000 LUTs and 9                out of context (130.31 MHz, seed 1).
      cycles planned.

A7    The fill comes to about 70,000 LUTs (84 %)    high      Estimate corrected and no target eased. The     make synth, make pack-check, full place
      with the fixes and 73,000 after the later               measured image is larger still (row D3).        and route planned
      change, against the 63 % of the
      requirements, and the 420-bit fan-out may
      then miss 95.25 MHz.

A8    The loadable map expresses only maps that     high      LINK_MAP, PERMUTATION, RING_ADDRESS and         make model-selftest, make core-dev
      repeat every chip, so two chips swapped                 per-unit SELECT and FINE_SHIFT (4, 5).          (random tables committed mid-run), top
      inside a link, or a sector offset by one                                                                case with swapped chips planned
      chip, need a new image.

A9    All rows of a band share one rotation. At a   medium    BAND_SHIFT fixed from the geometry plus a       make gen-check (three refused
      bend of 0.39 chips per row the bands need               loadable fine shift of -1, 0 or +1 (2.3, 5).    geometries), make performance
      shifts of 0, 4.7 and 9.4 chips, so                      The table generator refuses a geometry that     (efficiency per row)
      outer-layer rows read one chip short and                the wiring cannot express.
      five-layer tracks drop to four layers.

A10   A commit taken at one frame boundary by       medium    A commit names its first frame F, and each      top commit_each_cycle, make core-dev,
      every stage leaves up to five frames in                 stage loads at the first frame it processes     make model
      flight mapped with the old M, r and T and               that is F or later (12).
      resolved with the new S.

A11   With the event FIFO full, a waiting accept    medium    Records of 576 bits are copied at accept time,  planned
      is served after about 200 frames while the              whole events are dropped and counted, and busy
      ring reuses a record after 254. A 33-link               is set below 4 events of space (16). The
      record needs 551 bits, more than 512.                   readout is not yet built.

A12   A frame-zero marker every 4k + 2 frames       medium    The counter is set only by resync, and later    top frame_zero_period, make link-sim
      makes the mod-4 frame numbers jump at each              markers are compared and counted (8.2, 10).     (output_path_tb)
      marker.

A13   No register shows the latency reached, so a   medium    CLOCK_STATUS (divider phase), LINK_STATE (slot  top reset scenarios read the words of
      wrong divider phase or a false lock would go            age), DECISION_FRAME and LATENCY in the         the domain reset, comparison after every
      unseen on a board.                                      register map.                                   reset planned

A14   No left pair is both a PLL input and a        low       The reference uses a left primary clock pair    make pinplan-check, make bringup-pnr
      primary clock input, so the reference cannot            and reaches the PLLs through the input switch.
      reach the left PLL on a dedicated path.

B1    The core clock can lock in four phases to     high      The core starts its own frame counter from the  top pll_phases, make core-dev (five
      the frame, so a fixed-edge strobe from                  Gray-coded board counter, and data crosses      board-to-core phases)
      capture to core can arrive with 2.62 ns                 through frame-numbered slots (8.2, 8.3).
      instead of 5.25 ns.

B2    Hit recovery at two candidates per core       high      Each unit records at most two candidates at     make resolver-dev, make tb-unit
      cycle sustains six candidates per frame,                extraction from its band's window and masks     (resolver)
      against sixteen collected.                              (7.1).

B3    Swapped bits inside a link cost working       medium    A loadable permutation per link covers any      make model-selftest, make core-dev,
      chips, and a detector whose layers hold 64,             order within a link (4). Open for layers of     other layer sizes not tested
      72, 80, 88 and 96 chips cannot be expressed.            other sizes, because the 80-position rings are
                                                              wired into the RTL and need a new image.

B4    The shadow contents after a commit, and       medium    Stages load from the shadow, which keeps its    make model, make ctrl-sim
      writes made before frame F is reached, were             contents, and writes and commits are refused    (writes_refused_pending), top
      undefined.                                              until every stage has loaded (12, 14.7).        commit_each_cycle

B5    A reference that stops high leaves its gate   high      The reference gate is cleared asynchronously    top reference_loss_high,
      open, so a switch that waits for that gate              from the monitor domain before the standby      reference_loss_low,
      to close never reaches the standby clock.               gate opens (15).                                reference_loss_return

B6    A restarted host begins again at sequence     medium    A session open is accepted at any time, and     make model, make ctrl-sim
      number 1 and is refused from then on.                   refusals carry the expected number (14.3).      (open_by_nonce, stale_open,
                                                                                                              reset_keeps_session)

C1    A data lane with payload 14'h0000 at f = 3    high      The limit is 48 bit times (3.2). The receivers  make link-sim (link_receiver_tb, runs of
      and f = 0 and 14'h0080 at f = 1 sends 38                declare a loss after 12 quiet capture cycles,   46 equal bits and stuck lanes), top
      equal bits and is lost under a 32-bit rule,             49 to 52 bit times.                             tracks_background
      about once in 140 frames per link at 0.5 %
      occupancy.

C2    One payload bit error is counted twice and    medium    A locked receiver writes every word into the    make link-sim (link_receiver_tb), top
      the word is written into slot f xor 1 or f              slot of its expected f, and a word with a       bit_errors
      xor 2, so frame n is decided with the chips             check error is written as 14 zero bits (3.2,
      of frame n - 4 and nothing is flagged.                  3.4). The links masked flag is not set for
                                                              that frame.

C3    Where board frame n begins against timing     high      Board frame n begins when timing word n is      top skewed_links, make core-dev
      word n, and in which core cycle the slots               complete (8.2). The slots of frame n are read
      are read, were not fixed. In one reading a              in band 0 of core frame n + 2, at least 0.83
      link 0.5 frame early overwrites slot n mod 4            frame after the latest write and 0.5 frame
      before it is read.                                      before the earliest overwrite (8.3).

C4    Nothing tied bits 1:0 of the board frame      high      Bits 1:0 are loaded from f when the timing      make link-sim (output_path_tb), top
      counter to the f of the timing words, so the            receiver locks. The counter steps every four    pll_phases,
      core could read a slot one to three frames              capture cycles, and the first word after each   reset_capture_left_each_cycle
      off, and the latency differed between                   lock places it (8.2).
      starts.

C5    A resync in frame 1,001 sets the board        high      The core takes its count again from the board   top resync_renumber, resync in another
      counter to 0 while the core is at 1,002, so             counter whenever the two disagree, and          frame planned
      no output slot tag matches again.                       no-decision words are sent for the L frames
                                                              after a resync. Resync is sent only in a frame
                                                              n with n mod 4 = 3, and elsewhere every link
                                                              retrains (8.2).

C6    Section 13 loaded every active copy from its  medium    Section 13 follows 14.7. The active tables and  make model, make core-dev (core reset
      shadow at the end of a core reset, which                the commit state are outside the core reset,    across F), make ctrl-sim
      applied uncommitted writes, while the                   and a pending commit completes at the first     (core_reset_during_commit), top case
      register bus chapter kept the tables.                   frame at or after F after the reset.            planned

C7    A control reset that clears the commit        medium    The commit toggle, frame and status have no     make model, make ctrl-sim
      toggle after a completed commit makes the               reset (13, 14.6).                               (control_reset_keeps_commit), top
      core apply the shadows as they stand.                                                                   reset_control_midtraffic

C8    An Ethernet reset left the input switch       medium    The switch state is reset only at               top reset_ethernet_midtraffic, Ethernet
      undefined. A switch that returns to a lost              configuration, so an Ethernet reset on the      reset on the standby clock planned
      reference leaves the PLLs without input.                standby clock keeps it there (13, 15).

C9    With the first two peaks in scan order taken  high      Overflow no longer changes either count (7.3).  make model-selftest, make performance
      per unit, overflow forced a saturating                  The block-order quota was kept, so the loss of
      multiplicity of 3 in 34.7 % of single-track             strong peaks stands (row D1).
      frames, and the strongest peak was lost in
      158 of 1,000 tracks.

C10   An accept more than 253 frames late, or       low       An accept naming a frame outside the ring is    make readout-sim (Ethernet reset in a
      naming a frame not yet recorded, and an                 ignored and counted (16.3). An event in flight  datagram), top readout_ring_edges
      event in flight at an Ethernet reset had no             at an Ethernet reset is sent again whole after
      stated outcome.                                         the reset (16.8).

C11   L was defined both as a board-frame offset    low       L = 16 is the board-frame offset (1, 9). At     every top scenario measures the pin
      and from first input bit to first output                the pins, from timing word N to its decision,   latency of every frame
      bit, which differ by about one frame.                   it lies between about 18.10 and 18.23 frames
                                                              by the timing word's bit offset (9).

C12   T had 2 bits for 3 to 5, no refusal was       low       T has 3 bits (12), out-of-range values are      make ctrl-sim (basic_access,
      named for values out of range, and the                  refused (4, register map), and the trailing     writes_refused_pending), make
      commit window ignored the trailing copy of              copy is stated (14.7).                          model-selftest
      the board frame.

C13   The no-decision word clears the readout busy  low       Accepted. The no-decision word carries busy as  planned
      bit, so after a core reset the global                   0 (16), so a full FIFO is not shown while it
      trigger sees the board as not busy while the            is sent.
      event FIFO may be full.

C14   Equal strengths are ranked by scan order, so  medium    Open. The ranking is unchanged, and with the    make performance (row offset per row)
      a track's road word lies at the lowest row              block-order quota the mean row offset reaches
      of its plateau of five-layer roads, with a              -13.5 in row 23. The curvature resolution that
      mean row offset of -7.1.                                the trigger group needs is not stated.

C15   The Ethernet domain, the loss monitor and     medium    The loss monitor and the input switch run on    make clock-source-sim (reference loss
      the standby PLL run on the PHY receive                  the on-chip oscillator, and the standby PLL on  with the link up, down and at 100 Mb/s)
      clock, which is 25 MHz at 100 Mb/s and stops            the PHY's free-running reference output (8.1).
      without a link on some PHYs. A reference                Only the Ethernet domain runs on the receive
      loss is then not seen.                                  clock, held in reset while it is not near 125
                                                              MHz (15.2). The PHY must be configured for
                                                              that output and for 1 Gb/s.

D1    Strongest-first collection needs about 8,000  high      None. Block order is kept and its cost is       make performance (both orders on the
      LUT4 more in the extraction than the device             stated (7.1).                                   same frames), make tb-unit (resolver)
      has. Block order loses tracks to earlier
      peaks: single-track efficiency 0.964 at 2 %
      and 0.885 at 5 % occupancy, against 0.998
      and 0.984.

D2    One scan engine serves up to three lanes of   medium    The scan takes 11 points 12 taps apart (about   make link-sim (link_group_tb, fails
      a side, which cuts the 32 receivers from                1.5 UI) instead of 22 points 6 taps apart, so   above 1,000 frames, and its phase_slip
      11,931 to 6,489 LUT4 and lets them meet 169             a whole group relocks within 606 frames and     case above 900 frames), make
      MHz out of context. With a whole group lost             every lane locks within 827 frames of a start   link-timing
      the worst retrain was about 930 frames,                 with a capture phase slip.
      against the 700-frame design target.

D3    The first whole-image synthesis took 101,868  high      Open. The image now takes 86,389 LUT4, 2,613    make synth, make pack-check, make pnr
      LUT4 and 3,269 CCU2C, 134 % of the logic                CCU2C and 74,016 FF, which pack into 94,917
      cells, and placement failed.                            logic cells (113 %), and placement still fails
                                                              (runs/full-pnr). The road mapper units take
                                                              35,288 LUT4 and the resolver about 17,000
                                                              against 6,000 in the plan.

D4    A link whose phase drifts by 0.35 UI over     medium    Open. A fixed delay tap holds a link only       top drifting_phase (known miss)
      hundreds of frames is lost 5 to 165 frames              within about 0.4 UI of its eye position at
      after each lock, so some link is always                 lock, and each lane has one sampling point.
      retraining and every decision is masked.                Tracking needs a second sampling point per
                                                              lane.

D5    At PLL start phases 0, 3 and 6 the left       high      Fixed by the shorter scan of row D2. Every      top pll_phases_0 to pll_phases_7, make
      divider slips after the timing receiver                 link is locked 136 frames before the first      link-sim (link_group_tb phase_slip)
      locks, the left receivers train again, and              slot read.
      the third lane of each group was still
      scanning when frame 0 was read.

D6    The switch back to the reference moved the    high      The PLL model now pulls its phase toward the    top reference_loss_high,
      PLL outputs by three bits in one cycle in               new input by at most 39 ps per reference        reference_loss_low (the checker fails on
      the PLL model, and the output words were                period (an assumed loop figure, 15), and the    any framing error in the loss window)
      misframed. A real loop cannot step so fast.             checker requires framed words through both
                                                              switches. Open: with a frequency offset the
                                                              phase at the return is arbitrary, which the
                                                              testbench does not simulate.

D7    The core frame timer reached only 81 to 91    medium    The decode and compares are split into kept     make core-ooc (four seeds at 127 MHz)
      MHz out of context, because an increment                nibble groups and the increment is taken from
      and two chained 32-bit compares followed the            the frame register, giving 156 to 167 MHz.
      Gray decode.

D8    With READOUT_CONTROL written 0 the readout    medium    The settings are copied at once into a pending  top readout_host_pause
      still started datagrams 134 to 270 frames               copy, which the sender adopts between
      after the write, because its settings were              datagrams (16.7).
      copied only between back-to-back datagrams.

D9    A busy threshold of 4 free events cannot      high      Busy is set at 5 waiting events, which leaves   make readout-sim (48 faults with the old
      hold off one accept per frame over the busy             27 of 32 slots free and holds one accept per    threshold), top readout_fifo_full
      round trip of 13.42 frames plus the global              frame for a global trigger share of up to 13
      trigger's share.                                        frames (16.4). Open: that share is an assumed
                                                              figure.

D10   A request cannot reach the register port in   low       The first-cycle outcomes are checked on the     top reset_ethernet_midtraffic,
      the first control cycle after an Ethernet or            first request that can arrive from the pins,    reset_control_midtraffic
      control reset from the RGMII pins, because a            in the next session after a control reset
      frame alone takes 0.58 us and a control                 (tests/cases/top).
      reset closes the session.

D11   With the readout and monitoring units the     high      Open. The place-and-route flow takes the        make fit-check, make pnr (runs/full-pnr,
      image fills 81.3 % of the logic cells and               placer from PLACER, heap by default; the image  section 7)
      62.7 % of the flip-flops, and the static                is over its 62,700-cell budget by 5,265 cells,
      placer does not finish its strict                       mostly in the resolver.
      legalisation.

F1    With the EBR output register, the band-0      high      The mapper's read-address stage owns the bank   make core-dev (select commits at each
      select address of frame F is issued in                  bit and flips it when it issues band 0 of the   core cycle), top
      frame F - 1, before a flip at the frame                 first frame at or after F, together with the    select_commit_each_cycle, make model
      start, so rows 0 to 11 of frame F vote with             fine shift and threshold (12).                  (variant ADDRESS_STAGE_FLIPS)
      the old select bits.

F2    Two places per unit undercount three          high      Each unit passes its three strongest peaks,     make model-selftest, make performance
      isolated tracks in unit 2 (row 17, columns              with ties in block order; overflow still        (three tracks in one unit), top
      42, 50, 58 give multiplicity 2), and a ghost            changes neither count (7.3).                    three_tracks_one_unit
      road of a track can take the second place
      from a second track.

F3    A stage that sees only the frame number mod   high      Every stage that applies a table is in the      top commit_far_ahead,
      4 cannot find F, and a lost link that                   core domain and counts frames from the core     commit_link_down, make ring-dev
      processes no frame would hold up every later            frame timer, so none waits for link traffic     (commits ahead and in the past)
      commit.                                                 (12).

F4    A control reset in mid copy left part of the  high      The bank index has one owner in each mapper,    make model (variants CORE_KEEPS_INDEX,
      new shadow bank at pre-commit contents and              outside the core reset. The copy waits for      CONTROL_RESET_REPEATS_COPY,
      lifted the write refusal; a core reset that             the resolver's load and the turned index,       COPY_WAITS_FOR_INDEX), make ctrl-sim,
      returned the index to bank 0 made the data              reruns after a control reset, and table         top reset_control_copy,
      path read the shadow bank. The model also               writes and commits are refused until it ends    reset_core_flip
      found that after a core reset the resolver              (12, 13).
      can load one cycle before the mappers turn.

F5    The unit budget did not close: the mapper     high      Peaks at the level of 2 x 2 blocks, mapper      make fit-check (cells of every unit
      came to about 21,400 against 20,000, the                budget 23,000, chip-level tables in             against its budget), make pnr,
      chip-level tables could not be served from              registers, a 4,500-cell reserve, and the        make pnr-seeds; packs with 33 links
      EBR on three clocks, and the later change               arithmetic against the customer's 52,600 LUT    planned
      did not fit in what was left under 65,000.              estimate recorded.
====  ============================================  ========  ==============================================  ========================================
