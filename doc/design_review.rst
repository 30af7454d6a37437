.. ============================================================================
.. design_review.rst  Design review findings and their coverage
.. ============================================================================

==================================
perseus-l1t Design Review Findings
==================================

1. Method
=========

Before any design work the plan was reviewed by reviewers who had no part in it
and who were given only the customer's requirements and the plan. They worked
concrete cases through it step by step (rates, buffer depths, clock crossings
at real edge times, resources and pins), recomputed its budgets and kept only
the faults that a failing case could show. The plan was fixed and reviewed a
second time. The specification, which was written after the plan and changes it
in places, was then reviewed by a reviewer who had not written it.

Severity is high for a wrong decision, a lost link or a missed requirement in
normal running, medium for a wrong result in a special case, and low for a
gap that verification needs closed. Section numbers in the fix column refer to
the specification. A row whose test does not exist yet reads "planned" in the
last column, and a test named there covers the case but may not yet pass.

2. Review of the Plan
=====================

The findings of the first review of the plan are listed below with the fix
that the plan took.

====  ======================================  ========  ====================================  ==================================
Row   Failing case                            Severity  Fix or reason for none                Covered by
====  ======================================  ========  ====================================  ==================================
A1    With check bit 15 over payload bits     high      Parity groups crossed, with bit 15    tools/framecheck.py, also with
      13:7, a quiet link (payload 14'h0000)             over bits 6:0 and bit 14 over bits    --uncrossed
      locks at an 8-bit offset. The window              13:7 (specification 3.1).
      then holds the next word's check bits
      in bits 7:6 and decodes an f that
      counts up. Half of the 16,384 constant
      payloads lock this way.

A2    A lane stuck at 0 or at 1 passes its    high      Lost at 4 check errors in any 8       tb/top stuck_lanes
      check in one frame of four, so a rule             words, or at 32 bit times without a
      of eight failures in a row never                  transition (3.2). Row C1 reopens the
      declares it lost and its chips stay               second rule.
      unmasked.

A3    A no-decision word of 14'h3FFF on       high      Lane 0 sends 14'h0000 and lanes 1 to  tb/top reset_core_midtraffic,
      every lane reads on lane 0 as a valid             3 send 14'h3FFF (11).                 reference_loss_high
      decision with multiplicity 31,
      saturating multiplicity 3, overflow
      and seven road words.

A4    Clearing the PLL output enables during  high      The reference divided by 8 is         tb/top reference_loss_high,
      relock after a reference loss leaves              counted in the Ethernet domain. The   reference_loss_low, runs/bringup
      the lanes static for the whole lock               PLL input switches glitch-free to a
      time, because the ECP5 PLL has no                 standby clock made from the PHY
      holdover. A loss detector that samples            clock, the output enables stay set
      the 127 MHz reference at 125 MHz sees             and framed no-decision words are
      only a 2 MHz beat.                                sent throughout (14).

A5    CLKDIVF starts on either of two edge    high      Superseded in the specification by    tb/top pll_phases
      phases. In the second one, the                    the core frame counter and
      capture-to-core strobe launched at                frame-numbered slots (8.2, 8.3), as
      19.69 ns meets the core edge at 21.00             in row B1.
      ns with 1.31 ns to spare, or lands a
      cycle late, and every band runs with
      the wrong tables.

A6    Carrying 15 hit bits per road slot to   high      Superseded by recording the hits at   make resolver-ooc, model match
      the resolver adds about 19,000 LUTs.              extraction inside each unit (7.1),    planned in tb/unit
      Recovering the hits later from the                as in row B2.
      rings needs at least 8,500 LUTs and 10
      core cycles, against 3,000 LUTs and 9
      cycles planned.

A7    The fill comes to about 66,000 LUTs     high      Estimate corrected. The first full    planned, full place and route
      (79 %), about 70,000 (84 %) with the              place and route measures fill and     record in runs/
      fixes and 73,000 after the later                  timing, cheaper slot logic is tried
      change, against the 63 % of the                   before anything is cut, and no
      requirements. At that fill the 420-bit            target is eased.
      fan-out and the cross-unit compares
      may not meet 95.25 MHz.

A8    The loadable map expresses only maps    high      LINK_MAP, PERMUTATION, RING_ADDRESS   planned, tb/top swapped chips and
      that repeat every chip. Two chips                 and per-unit window masks and fine    sector offset
      swapped inside a link, or a sector                shifts (4, 5).
      offset by one chip, needs a new image.

A9    All rows of a band share one rotation.  medium    BAND_SHIFT fixed from the geometry,   tools/performance.py per row,
      At a bend of 0.39 chips per row the               plus a loadable fine shift of -1, 0   refused geometries in
      bands need shifts of 0, 4.7 and 9.4               or +1 (2.3, 5). The table generator   tests/cases/model
      chips, so outer-layer rows of bands 0             refuses a geometry that the wiring
      and 2 read one chip short and                     cannot express.
      five-layer tracks drop to four layers.

A10   A commit taken at one frame boundary    medium    A commit names its first frame F,     tb/top commit_each_cycle
      by every stage leaves up to five                  and each stage loads its own copy
      frames in flight that were mapped with            when F reaches it (12).
      the old M, r and T and are resolved
      with the new S.

A11   With the event FIFO full, a waiting     medium    The five records are copied into the  planned, tb/top accept bursts and
      accept is served after about 200                  FIFO at accept time, records are 576  long run
      frames, while the ring reuses a record            bits, busy leaves margin for the
      after 254, so an old frame number can             round trip and whole events are
      carry new data. A 33-link record needs            dropped and counted (15).
      551 bits, more than 512.

A12   A frame-zero marker every 4k + 2        medium    Frame counters run freely and are     tb/top frame_zero_period
      frames makes the mod-4 frame numbers              set only by resync. Later markers
      jump at each marker, so either every              are compared and counted (8.2, 10).
      link fails its check once per period
      or the slots mix two frames.

A13   No register shows the latency reached,  medium    Status registers for the divider      planned, tb/top status reads after
      so a wrong divider phase or a false               phase, the slot age of every link     resets
      lock would go unseen on a board.                  and the frame stamp of the outgoing
                                                        decision (CLOCK_STATUS, LINK_STATE,
                                                        DECISION_FRAME).

A14   No left A/B pair is both a PLL input    low       The reference uses a left primary     tools/pinplan.py device check
      and a primary clock input, so the                 clock pair and reaches the PLLs
      reference cannot reach the left PLL on            through the input switch.
      a dedicated path.
====  ======================================  ========  ====================================  ==================================

3. Second Review of the Plan
============================

The second review found the cases below in the revised plan. The
specification handles them as stated.

====  ======================================  ========  ====================================  ==================================
Row   Failing case                            Severity  Fix or reason for none                Covered by
====  ======================================  ========  ====================================  ==================================
B1    The core clock can lock in four phases  high      No fixed-edge strobe. The core        tb/top pll_phases
      to the frame, so a frame strobe on a              starts its own frame counter from
      fixed edge pair from capture to core              the Gray-coded board counter (8.2),
      can arrive with 2.62 ns instead of                and all data crosses through
      5.25 ns.                                          frame-numbered slots read a frame
                                                        after writing (8.3), so the latency
                                                        at the pins depends only on board
                                                        frame numbers.

B2    Hit recovery at two candidates per      high      Each unit records its candidates at   planned, tb/unit resolver at 16
      core cycle sustains six candidates per            extraction from that band's window    candidates
      frame, against sixteen collected.                 and masks, at most two per frame
                                                        (7.1). The 16 places fill in the
                                                        frame's own three core cycles, and
                                                        the duplicate stage takes one frame
                                                        every three cycles.

B3    The chip-to-road map is wired from an   medium    A loadable bit permutation per link   planned, tb/top swapped chips and
      assumed geometry. Swapped bits inside             (4, step 3) covers any order within   sector offset
      a link cost working chips, and a                  a link. Rings of other sizes per
      detector whose five layers hold 64,               layer still need a new image, which
      72, 80, 88 and 96 chips cannot be                 is a known limitation.
      expressed.

B4    The shadow contents after a commit,     medium    Stages load from the shadow, which    formal/murphi/register_pipeline.m,
      and writes made before frame F is                 keeps its contents. Writes and        tb/top commit_each_cycle
      reached, were undefined.                          commits are refused until every
                                                        stage has loaded (12).

B5    A reference that stops high leaves its  high      When the loss is declared, the        tb/top reference_loss_high,
      gate open, so a glitch-free switch                Ethernet-domain logic forces the      reference_loss_low
      that waits for that gate to close                 reference leg low behind its gate
      never reaches the standby clock.                  before the standby gate opens (14).

B6    A restarted host begins again at        medium    A session-open request is accepted    formal/murphi/register_messages.m
      sequence number 1 and is refused from             at any time and sets a session
      then on, because the board expects the            identifier, and refusals carry the
      number after its last.                            expected number. The register bus
                                                        chapter defines what a control reset
                                                        does.
====  ======================================  ========  ====================================  ==================================

4. Review of the Specification
==============================

The faults below were found in the specification itself. A fix marked open is
not yet in the specification, and the fix column then gives the suggested
change.

====  ======================================  ========  ====================================  ==================================
Row   Failing case                            Severity  Fix or reason for none                Covered by
====  ======================================  ========  ====================================  ==================================
C1    A data lane with payload 14'h0000 at f  high      Open. An exhaustive search over       planned
      = 3 and f = 0 followed by 14'h0080 at             every payload and f finds 38 bits as
      f = 1 sends 38 equal bits, and so is              the longest legal run, so a limit of
      declared lost by the 32-bit transition            3 frames (48 bit times) would not
      rule. At 0.5 % chip occupancy this                fire on a live lane.
      happens once in about 140 frames per
      link. A frame-zero marker at f = 1
      gives exactly 32 bits on the timing
      lane.

C2    One payload bit error flips one         medium    Open. A locked receiver compares      planned
      parity, so the word is counted twice              with its own expected count and
      (its own f and the next word's                    writes every word into the slot of
      comparison) and written into slot f               that count, with a check error
      xor 1 or f xor 2. Frame n is then                 giving 14 zero bits and the links
      decided with the chips of frame n - 4,            masked flag for that frame.
      one of the three frames before it may
      be decided with those of frame n, and
      neither is flagged.

C3    The specification does not fix where    high      Open. Board frame n begins when       planned
      board frame n begins against timing               timing word n - 1 completes, all 30
      word n, nor in which core cycle the               slots are captured in band 0 of core
      slots are read. If board frame n                  frame n + 3, and 8.3 states the
      begins when timing word n completes, a            margins of 0.83 frame after the
      link 0.5 frame early overwrites slot n            latest write and 0.17 frame (5.2 ns)
      mod 4 with frame n + 4 at 110.24 ns,              before the earliest overwrite.
      before core frame n + 3 begins at
      115.49 ns when the first core edge
      after the counter step comes 10.5 ns
      late. In the other reading the read
      comes 0.83 frame after the latest
      write, not a full frame.

C4    The board frame counter is set only by  high      Open. The counter keeps stepping      planned
      resync (8.2), and nothing ties its                every four capture cycles without
      bits 1:0 to the f of the timing words.            the timing lane, its bits 1:0 are
      After a lock without resync the core              taken from f at lock, and a later
      reads slot n mod 4 while the links                disagreement is counted and handled
      wrote frame n into slot f, so it reads            as a resync.
      a slot one to three frames off, and
      the latency differs from one start to
      the next. What the counter steps on
      before the timing lane first locks is
      not stated either.

C5    The core counts its frames by itself    high      Open. The core renumbers whenever a   planned
      after start (8.2). A resync in the                board step disagrees with its own
      timing word of frame 1,001 sets the               count, and the output slot entries
      board counter to 0 while the core is              of the old numbering are cleared so
      at 1,002, so no output slot tag                   that the frames in flight end as
      matches again and every later word is             no-decision words.
      the no-decision word.

C6    A core reset alone that returns the     medium    Open. Section 13 follows the          formal/murphi/register_pipeline.m,
      active tables to their reset values               register bus chapter, whose rule      core_reset_during_commit in
      unmasks a chip masked by the host.                passes the pipeline model.            tests/cases/register_protocol,
      Section 13 instead loads every active                                                   top-level case planned
      copy from its shadow as the core reset
      ends, which applies shadow entries
      that the host has written but not yet
      committed. The register bus chapter
      keeps the active tables through a core
      reset and completes a pending commit
      at the first frame at or after F, so
      the two rules disagree.

C7    The commit toggle and its return        medium    Open. Section 13 follows the          formal/murphi/register_pipeline.m,
      toggle sit in different domains. If a             register bus chapter, which keeps     control_reset_keeps_commit in
      control reset clears the commit toggle            the commit toggle, frame and status   tests/cases/register_protocol
      after a completed commit, the core                through a control reset.
      sees an edge and applies the shadows
      as they stand, a partly edited table
      set included. Section 13 clears the
      commit state at a control reset, while
      the register bus chapter keeps it.

C8    Section 13 restarts the reference-loss  medium    Open. The switch state and the loss   planned
      monitor at an Ethernet reset with no              flag are kept through an Ethernet
      loss declared for 16 frames, and does             reset.
      not say what the reset does to the
      input switch. If the switch returns to
      the reference, as a reset of its state
      does, a lost reference leaves the PLLs
      without input for at least 16 frames,
      and the standby clock is cut from the
      PLL input without waiting for its low
      phase.

C9    With the first two peaks in scan order  high      Each unit now keeps its two           tools/performance.py overflow
      taken per unit, a single track also               strongest peaks, and overflow no      column
      leaves four-layer peaks at distant                longer forces the saturating
      rows that share its chips, often three            multiplicity (7.1, 7.3).
      or more in one unit. The model
      performance run then set overflow, and
      so a saturating multiplicity of 3, in
      34.7 % of single-track frames without
      background, and over 1,000 such tracks
      the strongest peak was not collected
      in 158. A track at phi0 = 84.42
      degrees gave peaks at rows 8, 10 and
      17 of unit 1, and the five-layer peak
      at row 17 was dropped.

C10   An accept names its frame mod 1024,     low       Open. Section 15 states that such an  planned
      while the accept ring holds the last              accept is dropped, counted and
      256 frames (15). An accept that                   flagged, and what an Ethernet reset
      arrives more than 253 frames after its            does to the event FIFO.
      frame, or names a frame not yet
      recorded, has no stated outcome, and
      neither has a readout event that is in
      flight at an Ethernet reset.

C11   L is defined both as the board-frame    low       Open. L is the board-frame offset of  planned
      offset (1) and as first input bit to              16, and the pin-to-pin figure is
      first output bit (9). These differ by             stated as 16 frames plus a fixed
      the deserializing and serializing                 number of capture cycles.
      pipelines, about one frame, and by one
      more frame in the first reading of row
      C3. The rows of the budget in 9 put
      five frames before the mapper, while
      8.3 reads the slots in core frame n +
      3.

C12   Section 12 gave T 2 bits for the        low       T now has 3 bits (12), a LINK_MAP     basic_access and
      values 3 to 5 and named no refusal for            entry beyond its group is refused     writes_refused_pending in
      values out of range, such as a                    (4), the register map refuses values  tests/cases/register_protocol
      LINK_MAP entry beyond its group. The              out of range, and the register bus
      frame m against which F is checked is             chapter states the trailing copy.
      the control domain's copy of the board
      frame, which trails the counter, so a
      commit at F = m + 8 lies 7 or 8 frames
      ahead depending on clock phase.

C13   The no-decision word clears the         low       Open. Lane 0 of the no-decision word  planned
      readout busy bit, so after a core                 carries the busy bit, or the trigger
      reset the global trigger sees the                 group accepts that it does not.
      board as not busy while the event FIFO
      may still be full.

C14   Equal strengths are ranked by scan      medium    Open. Equal strengths are ranked by   tools/performance.py row offset
      order, so a track's road word lies at             distance from the centre of their     column
      the lowest row of its plateau of                  plateau, or the curvature resolution
      five-layer roads, which holds 4 to 31             that the trigger group needs is
      roads (median 19 over 500 tracks). The            stated and the masks narrowed to
      model performance run finds a mean row            reach it.
      offset of -7.1 and an efficiency of
      0.059 within one column and one row,
      without background.

C15   The Ethernet domain, the                medium    Open. The specification states that   planned
      reference-loss monitor and the standby            the PHY runs at 1000 Mb/s with its
      PLL all run on the PHY receive clock              receive clock present without a
      (8.1). That clock is 25 MHz at a 100              link, or the monitor runs from the
      Mb/s link, where the standby PLL then             internal oscillator (OSCG) and the
      makes 25.4 MHz, and some PHYs stop it             standby switch is refused without a
      without a link. With the cable out, a             125 MHz receive clock.
      reference loss is not seen and the
      PLLs keep a stopped input.
====  ======================================  ========  ====================================  ==================================
