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
0        8       opcode                    request opcode + 8'h80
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
dropped and counted (dropped_count): no receive error, a valid frame check
sequence, at least 64 bytes, the board's MAC address, EtherType 0x0800, an IPv4
header of 20 bytes with a valid checksum, total length 44, no fragmentation,
protocol 17, the board's IPv4 address, the register port, and UDP length 24.
The UDP checksum is not checked. The reply goes to the MAC address, IPv4
address and UDP port of the request it answers, with TTL 64, no UDP checksum
and two pad bytes, in a 64-byte frame. The board answers neither ARP nor ICMP,
so the host needs a static ARP entry for the board.

The PHY is expected to run in RGMII-ID mode, with both clock delays inside the
PHY. The receive pins are sampled on both edges of RXC by IDDRX1F cells, and
the transmit pins are driven by ODDRX1F cells with TXC forwarded edge-aligned.
Requests cross from the Ethernet domain to the control domain, and replies
back, through two Gray-pointer FIFOs of four entries. A reset of one side alone
can lose an entry or present an old one again. The sequence rules treat that
like a lost or duplicated datagram.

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
8'h14   PENDING             table write or commit while a commit is pending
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
was taken. A control register or a table write is answered 4 cycles after it
is taken, and a table read 5 cycles after. A status word comes from another
clock domain without timing constraints, so it is sampled every cycle and
returned once two successive samples agree, 8 to 20 cycles after the request. The ready signal is
low during a control reset.

14.6 Resets
-----------

A control reset closes the session and discards the stored reply, so every read
or write is refused with status 8'h01 until the next open. The session number
itself has no reset and starts at 0 only at configuration. The reset therefore
never brings back an old session number, and datagrams of the closed session
stay refused. The table shadows, ORBIT_LENGTH, the commit toggle, the commit
frame and the commit status have no reset either, so a commit in flight
completes across a control reset. A request cut by a control reset gets no reply,
and a table write that reached its shadow before the reset stays. A request
presented in the first cycle after the reset ends is taken at once and refused
with status 8'h01. A reset request for the control domain is executed like any
write, but its reply can be lost in the reset that follows, and the host then
sees a session refusal.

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

Tables are written into their shadows in the control domain and copied by each
stage into its active copy at the frame named by a commit (section 12). A write
of F to COMMIT_FRAME is a commit. It is accepted when no commit is pending, the
core and left capture domains are out of reset, and F lies 8 to 1,048,576
frames after the board frame held by the control domain, all in 32-bit modulo
arithmetic. That copy trails the board frame counter by up to one frame, so a
commit accepted at the minimum lies 7 to 8 frames ahead of the counter.

An accepted commit sets COMMIT_FRAME and toggles commit_toggle. The commit is
pending while commit_toggle differs from commit_done_toggle after its two-flop
synchronizer. While it is pending, writes to the tables, THRESHOLD and SHARING,
and further commits are refused with status 8'h14. Reads are served.

The pipeline model showed that the core side must meet four rules for a commit
to load every stage with the same tables.

1. A stage takes its tables at the first frame it processes that is F or later
   in serial order, (n - F) mod 2^32 < 2^31, not only at frame F. A stage
   that was in reset during frame F would otherwise never load it.
2. The commit synchronizer, the toggle seen by the core, the armed flag of each
   stage and commit_done_toggle are outside the core reset.
3. The active tables are outside the core reset. A core reset between the loads
   of two stages would otherwise decide frames with a mix of tables.
4. The resolver returns commit_done_toggle equal to the toggle it loaded for.

With these rules a core reset leaves a pending commit pending, and the commit
completes at the first frame at or after F that the core processes after the
reset. COMMIT_STATUS reports that a core reset was seen during the commit. A
core reset held for more than 2^31 frames (about 67 s) with a commit pending
breaks the serial order and is not covered.

14.8 Model Checks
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
synchronizers, and three core stages that take frame n in core frames n + 3,
n + 4 and n + 6. It runs two table writes, two commits (one 7 frames ahead and
one 8 frames ahead), a core reset of up to 4 frames and a control reset. It
checks that the shadow never changes while a stage still has to load, that
every frame that passes all stages is decided with one table set, and that a
commit leaves the pending state within 16 frames of F.

Both models leave out the table contents (a version number stands for them),
commit distances above 8 frames, more than one host, and the Ethernet and UDP
layers with their clock-crossing FIFOs. The pipeline model also leaves out the reply path and session rules,
and runs the core at one fixed set of stage delays. The message model does not
hold the register port timing.

The figures below come from three runs of ``make model`` on 15 threads of a
shared machine, which explains the spread of the times.

==================  ==========  ===========  ==========
Model               States      Rules fired  Time
==================  ==========  ===========  ==========
register_messages   3,136,972   21,844,402   18 to 21 s
register_pipeline   51,045,423  115,903,100  40 to 99 s
==================  ==========  ===========  ==========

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
==========================  =============================  ====================================

The first session range of the message model was exceeded by a host that
restarted while its old opens were still in the network. Each late open
displaces the current session once, and the host opens again. This is allowed
behaviour, and the case stale_open covers it.
