14. Register Bus
================

The register bus carries 32-bit reads and writes from a host to the control
domain (63.5 MHz) in UDP datagrams. Every request holds a session number and a
sequence number. The board executes a request only when its number is one above
the last one executed in the current session, answers a repeated number with
the stored reply of the first execution, and refuses any other number. The host
retries on loss, because the network may lose, duplicate and reorder datagrams.
Exactly one request is executed at a time.

14.1 Datagram Format
--------------------

Requests and replies have the same 16-byte layout, sent in network byte order
as the UDP payload. The fields are listed below.

=======  ======  ========================  ==================================
Bytes    Width   Request                   Reply
=======  ======  ========================  ==================================
0        8       opcode                    request opcode with bit 7 set
1        8       0                         status code (section 14.4)
2-3      16      session number            session number
4-7      32      sequence number           sequence number
8-9      16      word address              word address of the request
10-11    16      0                         0
12-15    32      write data or open nonce  read data or refusal detail
=======  ======  ========================  ==================================

The opcodes are 8'h01 (session open), 8'h02 (read) and 8'h03 (write). Any other
opcode is answered with status 8'h03 and does not use a sequence number.

14.2 Ethernet Link
------------------

The datagrams travel in untagged Ethernet II frames with IPv4 and UDP, through
the RGMII PHY at 1 Gb/s. The board's MAC address, IPv4 address and UDP port
are parameters of the register link, with the defaults below.

=============  =====================
Parameter      Default
=============  =====================
BOARD_MAC      02:00:00:4C:31:54
BOARD_IP       192.168.1.50
REGISTER_PORT  50001
=============  =====================

A received frame is taken only when all of the following hold, and is otherwise
dropped: no receive error in any byte received with RX_DV set, the preamble
and start delimiter included, a valid frame check sequence, at least 64 bytes,
the board's MAC address, EtherType 0x0800, an IPv4 header of 20 bytes with a
valid checksum, total length 44, not a fragment (MF 0 and fragment offset 0,
DF may be set), protocol 17, the board's IPv4 address, the register port, and
UDP length 24. The UDP checksum is not checked. The receiver counts the
dropped frames in dropped_count, which the image does not bring out to a
register. A frame whose preamble is broken by another byte is counted only
when a byte up to that one carries a receive error, and a frame that ends
within its preamble is not counted. The reply goes to the MAC address, IPv4
address and UDP port of the request it answers, with TTL 64, no UDP checksum
and two pad bytes, in a 64-byte frame. The board answers neither ARP nor ICMP,
so the host needs a static ARP entry for the board.

The PHY is expected to run in RGMII-ID mode, with both clock delays inside the
PHY. The receive pins are sampled on both edges of RXC by IDDRX1F cells, and
the transmit pins are driven by ODDRX1F cells with TXC forwarded edge-aligned.

Requests cross from the Ethernet domain to the control domain, and replies
back, one datagram at a time in each direction. The datagram is held still
while a toggle passes a two-stage synchronizer, and the other side samples it
only after the toggle has arrived. The receiver takes no new frame while its
datagram waits to be taken, so a frame that arrives then is dropped and
counted. A new request is presented to the control block only after the
transmitter has taken the previous reply. The toggles have no reset, so the
held datagram stays still through a reset of either side. Such a reset can
still lose the datagram in flight or present the held one again, and the
sequence rules treat that like a lost or duplicated datagram.

14.3 Sessions and Sequence Numbers
----------------------------------

The board holds one session at a time. Its state is the session number, an open
flag, the nonce of the open that started it, the last executed sequence number
and the stored reply of that execution.

A session-open request is accepted at any time. When the board's session is
open and the request carries the nonce of that session, the board starts
nothing new and replies with the current session number and the last executed
sequence number, so a retried open cannot displace its own session. Otherwise
the board increments the session number, records the nonce, takes the request's
sequence number as the last executed one, discards the stored reply and replies
with the new session number and the nonce. The reply to an open is not stored.

A read or write is handled as follows.

==========================================  =================================
Condition                                   Outcome
==========================================  =================================
session closed, or another session number   refused, status 8'h01, data holds
                                            the open flag (bit 16) and the
                                            current session number (15:0)
number = last + 1                           executed, reply stored, last
                                            advanced
number = last, a reply stored               stored reply sent again
any other number                            refused, status 8'h02, data holds
                                            the expected number (last + 1)
==========================================  =================================

A request that reaches the register port and fails there (status 8'h10 and
above) counts as executed. Its reply is stored and the sequence number advances.

The host must follow three rules, which the message model relies on.

1. A nonce is never reused by a later host process (a start time or a random
   32-bit value is sufficient).
2. A reply is matched to the outstanding request by opcode, session and
   sequence number. Anything else is dropped.
3. After a restart, or after a refusal with status 8'h01, the host opens a new
   session and reads back the state it needs before it writes again. The reply
   to a write that was in flight at the restart is never seen, so that write
   may or may not have been executed.

The session number is 16 bits wide and wraps after 65,536 opens. A datagram that
waits in the network through that many opens can then match a later session.

14.4 Status Codes
-----------------

The status byte of a reply takes the values below.

======  ==================  ===================================================
Code    Name                Meaning
======  ==================  ===================================================
8'h00   OK                  executed
8'h01   SESSION             session closed or not current, not executed
8'h02   SEQUENCE            number out of order, not executed
8'h03   OPCODE              unknown opcode, not executed
8'h10   ADDRESS             no register at the address
8'h11   ACCESS              write to a read-only or read of a write-only word
8'h12   VALUE               value outside the field's range
8'h13   IN_RESET            the domain behind the register is in reset
8'h14   PENDING             table write or commit while writes are locked
                            (section 14.7)
8'h15   FRAME_RANGE         commit frame outside the accepted window
8'h16   UNSTABLE            status word did not settle within 16 cycles
======  ==================  ===================================================

14.5 Register Access Port
-------------------------

The sequencer drives the control-domain register access port below. The port
takes one request at a time and answers every accepted request exactly once.

=====================  =========  =====  ========================================
Signal                 Direction  Width  Function
=====================  =========  =====  ========================================
reg_request_valid      in         1      request present
reg_request_ready      out        1      request taken in this cycle
reg_request_write      in         1      write when set, read otherwise
reg_request_address    in         16     word address
reg_request_wdata      in         32     write data
reg_response_valid     out        1      one-cycle response strobe
reg_response_rdata     out        32     read data, or the status code on error
reg_response_error     out        1      request refused (code in rdata 7:0)
=====================  =========  =====  ========================================

A request is decoded in the cycle after it is taken and executed in the cycle
after that, with the domain resets and the commit state as they were when it
was taken. The response comes in the cycle given below, counted from the one
in which the request is taken.

=======================================  ==========================================
Request                                  Response
=======================================  ==========================================
control register, read or write          cycle 4
read of a register table                 cycle 5
write of a register table                cycle 6 + the number of entries of the
                                         table (36 LINK_MAP, 126 FINE_SHIFT, 406
                                         RING_ADDRESS and CHIP_MASK, 426
                                         PERMUTATION)
read of SELECT                           cycle 22, up to 43 cycles later when it
                                         meets the select copy
write of SELECT                          cycle 23
status word                              cycle 8 to 20
refused write                            cycle 4
=======================================  ==========================================

Each register table is a shift chain of its entries, and a write turns the
chain once around, so that the flip-flops need no write enable of their own.
A status word comes from another clock domain without timing constraints, so
it is sampled every cycle and returned once two successive samples agree. The
ready signal is low during a control reset.

14.6 Resets
-----------

A control reset closes the session and discards the stored reply, so every read
or write is refused with status 8'h01 until the next open. The session number
itself has no reset and starts at 0 only at configuration. The reset therefore
never brings back an old session number, and datagrams of the closed session
stay refused. The register-table shadows, ORBIT_LENGTH, the commit toggle, the
commit frame, the commit status and the bank that the control side expects
active have no reset either, so a commit in flight completes across a control
reset. A request cut by a control reset gets no reply. A register-table write
whose rotation had begun runs to its end, and one cut before that is not
applied.

The reset starts the select copy of section 14.7 again from its first word.
The copy reloads the SELECT shadow bank from the active bank, so SELECT edits
that were not committed are lost, and writes and commits stay locked until it
ends. With no commit pending, writes are accepted again 44 control cycles after
the reset ends. A request presented in the first cycle after the reset ends is
taken at once and refused with status 8'h01. A reset request for the control
domain is executed like any write, but its reply can be lost in the reset that
follows, and the host then sees a session refusal.

The control domain sees the reset of each other domain through a two-flop
synchronizer (DOMAIN_STATE). A read of a status word whose source domain is in
reset is refused with status 8'h13, and so is a commit while the core or the
left capture domain is in reset. The check is made when the request is taken,
so a status read already in its sampling cycles returns the sampled word. Table writes are served during a core reset,
because the shadows live in the control domain. The synchronizer lags the reset
at both ends by one to two control cycles. An access at the register port in
that window gets the previous state (values at the start, status 8'h13 at the
end). A datagram arriving in the first control cycle after a reset ends
reaches the port one cycle later, still inside that window, and is refused
with status 8'h13.

14.7 Tables and Commit
----------------------

Every table has a shadow bank, which the register bus writes, and an active
bank at each stage that applies it. The register tables (LINK_MAP,
PERMUTATION, RING_ADDRESS, CHIP_MASK, FINE_SHIFT, THRESHOLD and SHARING) keep
their shadow bank in control-domain registers, and a stage loads its active
bank from them when it flips. SELECT is held in two banks of RAM in each mapper
unit. The read-address stage of the mapper owns the index of the active bank.
The index is 0 at configuration and is not cleared by a core reset. The
control block writes SELECT only into the other bank, through port A of the
RAMs (section 14.8).

A write of F to COMMIT_FRAME is a commit. It is accepted when writes are not
locked, the core and left capture domains are out of reset, and F lies 8 to
1,048,576 frames after the board frame held by the control domain, all in
32-bit modulo arithmetic. That copy trails the board frame counter by up to one
frame, so a commit accepted at the minimum lies 7 to 8 frames ahead of the
counter. An accepted commit sets COMMIT_FRAME and toggles commit_toggle. The
commit is pending while commit_toggle differs from commit_done_toggle after its
two-flop synchronizer.

Each stage flips at the first frame at or after F that it processes (section
12). The select index flips when the read-address stage issues the band-0 read
of that frame, two core cycles before the votes take it. The resolver is the
last stage of a frame, and it returns commit_done_toggle when it has flipped.
The control block then waits until its two-flop copy of the mapper's index
(select_active_bank, from unit 0) shows the bank that the commit made active,
and copies that bank into the other one in every unit at once. The copy moves
one 18-bit word per two control cycles, 21 words in 42 cycles, and it starts
again from its first word after every control reset. When it ends, the
shadow bank holds every committed edit again.

Writes are locked from an accepted commit until the copy after it ends, from a
control reset until the copy after it ends, and while a register table turns
for a write cut by a control reset. While writes are locked, writes to the
tables, THRESHOLD and SHARING, and commits, are refused with status 8'h14, and
COMMIT_STATUS bit 0 reads 1. Reads are served. A read of a register table
returns the shadow register. A read of SELECT returns the last edit. It takes
the shadow bank when no copy is due, and the bank that the last commit makes
active from the commit until the copy ends. A read that meets the copy waits
for it to end.

The pipeline model showed that the core side must meet the rules below for a
commit to load every stage with the same tables and to keep every committed
edit of SELECT.

1. A stage takes its tables at the first frame it processes that is F or later
   in serial order, (n - F) mod 2^32 < 2^31, not only at frame F. A stage
   that was in reset during frame F would otherwise never load it.
2. The commit synchronizer, the toggle seen by the core, the armed flag of each
   stage and commit_done_toggle are outside the core reset.
3. The active tables and the select index are outside the core reset. A core
   reset between the loads of two stages would otherwise decide frames with a
   mix of tables, and a select index back at 0 would let the mapper read the
   shadow bank.
4. The select index flips at the band-0 read of the frame, not when the votes
   take it, or band 0 of frame F is read from the old bank.
5. The resolver returns commit_done_toggle equal to the toggle it loaded for.

On the control side, the model showed that the copy must wait for both the
done toggle and the index. After a core reset the resolver can flip one core
cycle before the read-address stage, and a copy started on the done toggle
alone would read the old bank and write the one the mapper has just taken.
Writes and commits must stay locked until the copy ends, and a control reset
must start the copy again, because a copy cut short leaves old words in the
shadow bank, which the next commit would make active.

With these rules a core reset leaves a pending commit pending, and the commit
completes at the first frame at or after F that the core processes after the
reset. COMMIT_STATUS reports that a core reset was seen during the commit. A
core reset held for more than 2^31 frames (about 67 s) with a commit pending
breaks the serial order and is not covered.

14.8 Select RAM Port
--------------------

The control block reaches the select RAMs of the eight mapper units through
the port below, on the control clock. Every signal but the enable and the read
data is shared by the eight units.

===================  =========  =========  ===========================================
Signal               Direction  Width      Function
===================  =========  =========  ===========================================
select_port_enable   out        8          units taking part in the access
select_port_write    out        1          write when set, read otherwise
select_port_copy     out        1          with a write, the data is the unit's own
                                           last read data
select_port_ebr      out        3          RAM 0 to 6 of the band word
select_port_bank     out        1          bank
select_port_band     out        2          band 0 to 2
select_port_wdata    out        18         write data
select_port_rdata    in         8 x 18     read data of each unit, valid on the
                                           clock edge after the read
select_active_bank   in         1          active bank index of unit 0, core domain
===================  =========  =========  ===========================================

SELECT entry e = ((u 5 + l) 34 + k) 2 + q belongs to unit u and band
b = floor(k / 12). It is bit i = (l 12 + k mod 12) 2 + q of the 120-bit band
word, so it sits in RAM floor(i / 18) at bit i mod 18. The control block finds
u, l, k and q by restoring division, one step per cycle, and writes a single
bit as a read, a change of that bit and a write of the same word of one unit.
A copy step reads one word of the active bank in all eight units and writes
it into the shadow bank in the next cycle with select_port_copy set.

14.9 Model Checks
-----------------

The protocol was model-checked with Rumur before the RTL was written. The target
``make model`` builds both models, compiles them with ``cc -O2 -mcx16``, runs
each with a 300 s limit, and fails on any error, deadlock, missing verdict or
time-out. The target ``make model-variants`` flips each design choice of the
table in this section and requires the named error, which shows that the checks
detect the faults they are meant to detect.

The message model (formal/murphi/register_messages.m) holds a host that writes
the values 1 and 2 in order to one register and reads it back after each open,
and may restart once losing everything but its nonce source. It also holds a
network with two datagrams in flight per direction that loses, reorders and
duplicates (once), and the board of section 14.3 with one control reset. A
reply that matches the outstanding request but has the wrong kind, or a
sequence refusal of the outstanding request, is an error. The model checks that
every write is applied exactly once and in order, that read data equals the
register, that a finished host sees both writes applied, and that the host can
always finish (a Rumur liveness property).

The pipeline model (formal/murphi/register_pipeline.m) steps the capture, core
and control clocks in twelfths of a frame, with every phase of the core and
control clocks against the frame. It holds the control register port with one
outstanding request, the Gray-coded board frame copy, the commit toggle and its
synchronizers, three core stages that take frame n in core frames n + 3,
n + 4 and n + 6, and the select read-address stage, which issues the band-0
read of frame n two core cycles before the mapper takes it. It also holds two
select banks of two words each, the mapper's bank index and its two-flop copy
in the control domain, the bank that the control side expects, and the copy of
section 14.7, which reads and writes one word in two control edges. Two words
are the smallest size at which a copy cut short shows. The model runs two table
writes, each to either select word, two commits at the nearest accepted
frame, a core reset of up to 4 frames at any core edge and a control reset at
any moment.

The pipeline model checks ownership (control never writes the bank that the
mapper reads), data (the mapper reads exactly the committed select words, with
no committed edit lost and no uncommitted edit seen, the bank that a SELECT
read takes holds every edit, and the banks are equal when a copy ends), order
(the shadow never changes while a stage still has to load, and every frame is
decided with one table set), and deadlock (a commit leaves the pending state
within 16 frames of F, and writes are unlocked within 4 frames after the
resolver's flip).

Both models leave out the table contents (a version number stands for the
register tables, and the number of the write that last changed it for a
select word), commit distances above 8 frames, more than one host, and the
Ethernet and UDP layers with their clock crossings. The pipeline model also
leaves out the reply path and session rules, commits below the minimum
distance, the read requests (an invariant states what a read would return),
the steps of a read-modify-write (a write is one step), 19 of the 21 words of
the copy, band-by-band reads (a frame takes its three band words from the bank
chosen at its band-0 read) and synchronizer delays other than two control
edges, and it runs the core at one fixed set of stage delays. A draft with read
requests and a refused commit below the minimum reached 211 million states in
278 s on a loaded machine, too near the limit, so both were taken out. The
message model does not hold the register port timing.

The figures below come from runs of ``make model`` and of the models alone on
15 threads of a shared machine, which explains the spread of the times.

==================  ===========  ===========  ===========
Model               States       Rules fired  Time
==================  ===========  ===========  ===========
register_messages   3,136,972    21,844,402   18 to 24 s
register_pipeline   144,538,182  288,778,227  147 to 164 s
==================  ===========  ===========  ===========

Each choice below was made because the model found a counterexample without
it. Every counterexample is a directed case of the development testbench.

==========================  =============================  ====================================
Choice (flag)               Counterexample when flipped    Directed case
==========================  =============================  ====================================
OPEN_BY_NONCE               retried opens start new        open_by_nonce
                            sessions without end
RESET_KEEPS_SESSION         an old open after a control    reset_keeps_session
                            reset reopens the old number,
                            and the host's next write is
                            refused by sequence
REPEAT_FROM_STORE           a duplicated write is applied  repeat_from_store
                            twice
CORE_KEEPS_HANDSHAKE        a commit in the synchronizer   core_reset_during_commit
                            during a core reset arms late
                            and one stage misses F
CORE_KEEPS_TABLES           a core reset between two       core_reset_during_commit
                            stage loads mixes tables
LOAD_AT_OR_AFTER            a stage in reset during F      core_reset_during_commit
                            never loads
CONTROL_RESET_KEEPS_COMMIT  a control reset toggles the    control_reset_keeps_commit
                            commit and the core arms a
                            commit nobody made
REFUSE_WRITES_PENDING       a write lands in the shadow    writes_refused_pending
                            before the last stage loads
ADDRESS_STAGE_FLIPS         the index flips when the       core development testbench,
                            votes take F, after band 0 of  band-0 edits committed in each
                            F was read from the old bank   core cycle
CORE_KEEPS_INDEX            a core reset between the       core reset between the mapper and
                            mapper and resolver flips      resolver flips (control side)
                            returns the index to the old
                            bank, which the mapper reads
COPY_AFTER_FLIPS            a copy at the commit           select writes refused in the copy
                            overwrites the committed
                            edits before the mapper flips
COPY_WAITS_FOR_INDEX        after a core reset the         core reset, resolver flips before
                            resolver flips a core cycle    the mapper
                            before the mapper, and a copy
                            started on the done toggle
                            writes the bank the mapper
                            takes
REFUSE_DURING_COPY          a write in the copy is         select writes refused in the copy
                            overwritten by it and lost
                            at the next commit
CONTROL_RESET_REPEATS_COPY  a copy cut by a control        control reset in copy cycle N
                            reset leaves old words in
                            the shadow bank, which the
                            next commit makes active
==========================  =============================  ====================================

The first error that the search reaches can differ between runs with several
threads, so for some flags the target accepts either of two errors that show
the same fault. For COPY_AFTER_FLIPS, REFUSE_DURING_COPY and
CONTROL_RESET_REPEATS_COPY these are a SELECT read that would not return the
last edit and the mapper reading a lost edit. For REFUSE_WRITES_PENDING they
are the same read and a shadow change while a stage still has to load, for
CORE_KEEPS_INDEX a lost edit and an uncommitted edit, and for
COPY_WAITS_FOR_INDEX banks that differ when the copy ends and a write to the
bank that the mapper reads.

The first session range of the message model was exceeded by a host that
restarted while its old opens were still in the network. Each late open
displaces the current session once, and the host opens again. This is allowed
behaviour, and the case stale_open covers it.
