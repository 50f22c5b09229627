Kermesite-IODC interface
========================

Kermesite-IODC (top module ``iodc``) is the I/O directory cache of one I/O
stack. It sits between the I/O stack's root ports and the mesh stop, records
the lines that inbound DMA holds in ownership while their home is the other
socket, answers snoops for them and recalls them from the I/O stack when a
snoop or a full directory set needs it. Only addresses and state pass through
the block. Line data stays in the I/O stack and travels to and from the home
by other paths.

The block has four interfaces. The I/O stack port on the south edge carries
requests in and completions out with valid/ready handshakes. The snoop and
home channels on the north edge connect to the mesh stop and are flow
controlled by credits. The APB register port and the scan pins are on the
west edge. Everything below except the APB port runs on ``clk``.

Ports
-----

Budgets are external input and output delays, counted from the mean clock
arrival at the block's registers, with a minimum of 0 ps. Every functional
input is captured in a flip-flop with no logic ahead of it, and every output
is driven straight from a flip-flop. The one exception is ``ios_cmp_ready``
(see Handshakes).

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 8 8 16

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget
   * - ``clk``
     - in
     - 1
     - south
     -
     -
   * - ``rst_n``
     - in
     - 1
     - south
     - clk
     - asynchronous
   * - ``ios_req_valid``
     - in
     - 1
     - south
     - clk
     - 470 ps
   * - ``ios_req_ready``
     - out
     - 1
     - south
     - clk
     - 470 ps
   * - ``ios_req_data``
     - in
     - 72
     - south
     - clk
     - 470 ps
   * - ``ios_cmp_valid``
     - out
     - 1
     - south
     - clk
     - 470 ps
   * - ``ios_cmp_ready``
     - in
     - 1
     - south
     - clk
     - 470 ps, unregistered
   * - ``ios_cmp_data``
     - out
     - 24
     - south
     - clk
     - 470 ps
   * - ``snp_req_valid``
     - in
     - 1
     - north
     - clk
     - 640 ps
   * - ``snp_req_data``
     - in
     - 64
     - north
     - clk
     - 640 ps
   * - ``snp_req_crd``
     - out
     - 1
     - north
     - clk
     - 640 ps
   * - ``snp_rsp_valid``
     - out
     - 1
     - north
     - clk
     - 640 ps
   * - ``snp_rsp_data``
     - out
     - 24
     - north
     - clk
     - 640 ps
   * - ``snp_rsp_crd``
     - in
     - 1
     - north
     - clk
     - 640 ps
   * - ``hom_req_valid``
     - out
     - 1
     - north
     - clk
     - 640 ps
   * - ``hom_req_data``
     - out
     - 72
     - north
     - clk
     - 640 ps
   * - ``hom_req_crd``
     - in
     - 1
     - north
     - clk
     - 640 ps
   * - ``hom_cmp_valid``
     - in
     - 1
     - north
     - clk
     - 640 ps
   * - ``hom_cmp_data``
     - in
     - 24
     - north
     - clk
     - 640 ps
   * - ``hom_cmp_crd``
     - out
     - 1
     - north
     - clk
     - 640 ps
   * - ``pclk``
     - in
     - 1
     - west
     -
     -
   * - ``presetn``
     - in
     - 1
     - west
     - pclk
     - asynchronous
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - west
     - pclk
     - 2.0 ns
   * - ``apb_addr``
     - in
     - 12
     - west
     - pclk
     - 2.0 ns
   * - ``apb_wdata``
     - in
     - 32
     - west
     - pclk
     - 2.0 ns
   * - ``apb_rdata``
     - out
     - 32
     - west
     - pclk
     - 2.0 ns
   * - ``apb_ready``, ``apb_slverr``
     - out
     - 1 each
     - west
     - pclk
     - 2.0 ns
   * - ``test_mode``
     - in
     - 1
     - west
     -
     - static
   * - ``scan_en``
     - in
     - 1
     - west
     - clk, pclk
     - 2.0 ns in shift mode
   * - ``scan_in``
     - in
     - 9
     - west
     - clk, pclk
     - 2.0 ns in shift mode
   * - ``scan_out``
     - out
     - 9
     - west
     - clk, pclk
     - 2.0 ns in shift mode

``clk`` runs at 850 MHz (1.176 ns) and ``pclk`` at 200 MHz (5.0 ns),
asynchronous to each other. In scan shift mode both run at 100 MHz.
``test_mode`` is 0 in functional mode and 1 in scan shift mode. Scan chains 0
to 7 are clocked by ``clk`` and chain 8 by ``pclk``.

Address map
-----------

A line address ``A[39:0]`` selects bank ``A[1:0]``, set ``A[9:2]`` and tag
``A[39:10]``. A line is tracked when ``(A[39:30] & HOME_MAP.mask) ==
HOME_MAP.match``. Tracked lines are homed at the other socket and use the
directory. Untracked lines never use the directory and are passed to the home.
After reset the mask and match are 0, so every line is tracked. A match value
with a bit set outside the mask makes every line untracked.

Messages
--------

Inbound request
~~~~~~~~~~~~~~~

.. list-table:: ``ios_req_data``
   :header-rows: 1
   :widths: 10 14 50

   * - Bits
     - Field
     - Use
   * - 39:0
     - address
     - line address ``A``
   * - 43:40
     - opcode
     - see the opcode table
   * - 48:44
     - stream
     - ordering stream, 0 to 31
   * - 49
     - restart marker
     - set on the first request reissued after a Retry (see Retry)
   * - 51:50
     - attributes
     - passed to the home unchanged
   * - 71:52
     - tag
     - returned unchanged in the completion

.. list-table:: Inbound opcodes
   :header-rows: 1
   :widths: 8 12 46 24

   * - Code
     - Name
     - Function
     - Completion
   * - 0
     - RdCur
     - snapshot read, never takes a directory way
     - Done
   * - 1
     - RdOwn
     - ownership read, takes a way on a miss
     - Grant, or Done on an untracked line
   * - 2
     - WrPosted
     - posted write, needs ownership and takes a way on a miss, commits in
       stream order
     - Commit, or Done on an untracked line
   * - 3
     - WbMod
     - writeback of a modified owned line
     - none
   * - 4
     - Release
     - clean give-up of an owned line
     - none
   * - 5 to 15
     - reserved
     - sets ``ERROR.opcode``, nothing is sent to the home
     - Error

RdCur, RdOwn, WrPosted and the reserved codes are general requests. Each
general request gets exactly one completion. Any of them can complete with
Retry, and RdOwn and WrPosted can complete with RetryGranted, instead of the
completion in the table. WbMod and Release never get a completion and are
never retried.

Completion
~~~~~~~~~~

``ios_cmp_data[3:0]`` is the completion type and ``ios_cmp_data[23:4]`` is the
tag of the request it completes. A Recall uses the tag field for the location
instead.

.. list-table:: Completion types
   :header-rows: 1
   :widths: 12 18 60

   * - Code
     - Name
     - Meaning
   * - ``00ww``
     - Grant
     - RdOwn done, the I/O stack owns the line at way ``ww``
   * - ``01ww``
     - Commit
     - WrPosted committed, the I/O stack owns the line at way ``ww``
   * - ``10ww``
     - RetryGranted
     - request not performed, but the I/O stack now owns the line at way
       ``ww``, reissue it
   * - ``1100``
     - Done
     - RdCur done, or any general request on an untracked line performed
   * - ``1101``
     - Retry
     - request not performed and nothing held, reissue it
   * - ``1110``
     - Recall
     - give up the line at the location in the tag field
   * - ``1111``
     - Error
     - reserved opcode

The I/O stack keeps every owned line by directory location, that is bank and
set from the address and way from the completion. A recall is therefore one
beat naming the location.

.. list-table:: Recall beat
   :header-rows: 1
   :widths: 12 20 50

   * - Bits
     - Field
     - Use
   * - 3:0
     - type
     - ``1110``
   * - 5:4
     - way
     - directory way
   * - 13:6
     - set
     - ``A[9:2]`` of the recalled line
   * - 15:14
     - bank
     - ``A[1:0]`` of the recalled line
   * - 20:16
     - stream
     - stream that owns the line
   * - 23:21
     - zero
     -

Snoop request and response
~~~~~~~~~~~~~~~~~~~~~~~~~~

``snp_req_data`` holds the line address in bits 39:0, the snoop type in bits
43:40 and the snoop tag in bits 63:44. ``snp_rsp_data`` holds the response
type in bits 3:0 and the snoop tag of the snoop it answers in bits 23:4.

.. list-table:: Snoop types
   :header-rows: 1
   :widths: 10 14 60

   * - Code
     - Name
     - Handling
   * - 0
     - SnpInv
     - recalls the line if the I/O stack owns it
   * - 1
     - SnpData
     - same as SnpInv
   * - 2
     - SnpCur
     - same as SnpInv
   * - 3 to 15
     - unknown
     - answered RspError at once

.. list-table:: Snoop response types
   :header-rows: 1
   :widths: 10 16 60

   * - Code
     - Name
     - Meaning
   * - 0
     - RspI
     - the line is not held, or was given up before it reached the I/O stack
   * - 1
     - RspIWb
     - the line was recalled and the I/O stack wrote it back (the writeback
       goes to the home as a home request)
   * - 2
     - RspIRel
     - the line was recalled and the I/O stack released it clean
   * - 3
     - RspConflict
     - an ownership request of this block for the line is at the home
   * - 4
     - RspWbPend
     - a writeback or release of the line is in flight to the home
   * - 5
     - RspRetry
     - no recall could be started, the line's recall already has a waiting
       snoop, or a request hit the line while the snoop was being decided.
       The home must snoop again later.
   * - 15
     - RspError
     - unknown snoop type

Codes 6 to 14 are never sent.

Home request and completion
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``hom_req_data`` has the layout of ``ios_req_data``. The address, opcode,
stream and all three attribute bits are those of the inbound request (the home
ignores bit 49). The home opcode in bits 43:40 is coded apart from the inbound
opcode, so that every bit of the field is used.

.. list-table:: Home request opcodes
   :header-rows: 1
   :widths: 12 20 50

   * - Code
     - Name
     - Sent for
   * - 4'b0001
     - HomeRdCur
     - RdCur that misses, or any RdCur on an untracked line
   * - 4'b0010
     - HomeRdOwn
     - RdOwn that misses, or on an untracked line
   * - 4'b0100
     - HomeRdOwnWr
     - WrPosted that misses, or on an untracked line (ownership for a write)
   * - 4'b1000
     - HomeWbMod
     - WbMod
   * - 4'b1001
     - HomeRelease
     - Release

The tag field carries the home tag. Its low bits hold the table entry index,
which is ``IDX`` bits wide with ``IDX`` the number of bits needed for
``TABLE_DEPTH`` + 25 entries (6 bits for a depth up to 39, 7 above). The next
bit is the entry's generation, which toggles each time the entry is claimed.
The remaining 19 - ``IDX`` high bits are the low bits of ``SOURCE_ID``.

``hom_cmp_data`` holds the completion type in bits 3:0 and the home tag of the
request it completes in bits 23:4.

.. list-table:: Home completion types
   :header-rows: 1
   :widths: 10 14 50

   * - Code
     - Name
     - Completes
   * - 0
     - CmpGrant
     - RdOwn or WrPosted, ownership granted
   * - 1
     - CmpData
     - RdCur
   * - 2
     - CmpWbAck
     - WbMod or Release

A home completion is dropped and sets ``ERROR.home_cmp`` when its type is 3 to
15, when its source ID or generation differs from the entry's, when its index
names an entry that is not waiting for the home, or when its type does not
match the opcode of that entry. Its credit is returned all the same.

Handshakes
----------

A beat transfers on a rising edge of ``clk`` at which valid and ready are both
high.

``ios_req_ready`` is driven from a register and does not depend on
``ios_req_valid``. The block does not require valid to stay high until the
transfer. Ready is low while ``rst_n`` is asserted and until the reset
sequence ends, during BIST and the directory clear after it, while
``CTRL.traffic_enable`` is 0, and while either of its request queues, general
or writeback, could be left without room for the beat. The general queue holds
64 requests and the I/O stack keeps at most 60 general requests outstanding
(see Obligations), so in operation ready falls only for the writeback queue.
A full general queue would block the writebacks that answer recalls, and with
two stacks each waiting on the other's recalls that is a deadlock.

General requests leave two main entries of the table free, so that two
writebacks or releases can claim entries while general requests fill the
table. A further writeback or release then waits in the writeback queue
until a main entry is freed by a completion or a CmpWbAck, and ready falls
while that queue could be left without room. A general request is never
taken into the table before a writeback or release that transferred before
it, and it never waits for one that transferred after it.

``ios_cmp_valid`` and ``ios_cmp_data`` come from the completion register. Once
``ios_cmp_valid`` is high, valid and data hold until the beat transfers.
``ios_cmp_ready`` drives the load enable of that register directly, without a
register between, and the register loads whenever ready is high or valid is
low. One completion can therefore transfer in every cycle.

Credits
-------

Every credit is a one-cycle pulse. Each cycle in which a credit port is high
gives one credit, so pulses in consecutive cycles give one credit each.

.. list-table::
   :header-rows: 1
   :widths: 16 8 60

   * - Port
     - Dir
     - Rule
   * - ``snp_req_crd``
     - out
     - The block owns 8 snoop buffers. When its reset sequence ends it pulses
       8 times in consecutive cycles, then once for each freed buffer. A buffer
       is freed in the cycle before its snoop's response appears on
       ``snp_rsp_valid``, or when the snoop moves into a recall entry to
       wait.
   * - ``hom_cmp_crd``
     - out
     - The block owns 8 home completion credits, with the same initial
       pulses, then returns one for each home completion received, dropped
       ones included.
   * - ``snp_rsp_crd``
     - in
     - Each pulse grants one response credit. ``snp_rsp_valid`` is raised only
       with a credit, and each response uses one.
   * - ``hom_req_crd``
     - in
     - Each pulse grants one home request credit, with the same rule for
       ``hom_req_valid``.

The mesh stop sends a snoop or a home completion only while it holds a
credit for it. The block counts received credits in saturating counters of 4
bits, so the mesh stop must never have more than 15 credits outstanding on
either channel. ``rst_n`` clears both counters. A pulse is counted when it is
sampled on the first rising edge of ``clk`` after the block's reset
synchronizer releases or later, which is the third or fourth edge after
``rst_n`` rises. The mesh stop must send no pulse that would be sampled before
the fourth edge. Pulses received during the directory clear count.

Completion order
----------------

Completions of the general requests of one stream leave in the order in which
the requests were accepted at the port, whatever their opcodes and
completion types. The order between completions of different streams is free.

A Recall belongs to no stream order. The Recall for a location leaves before
any Grant, Commit or RetryGranted that names the same location for another
line. A Recall names only a location whose line was delivered to the I/O
stack by a Grant, Commit or RetryGranted and has had no Recall since. The I/O
stack may already have sent a writeback or release for that line (see Where
requests meet). The order between Recalls is free.

Snoop response order
--------------------

Every snoop gets one response. The response register sends at most one a
cycle and only with a response credit. Responses are of two kinds:

- An immediate response (RspI, RspConflict, RspWbPend, RspRetry, RspError) is
  ready in the cycle in which its snoop is decided (see Latency).
- A deferred response (RspIWb, RspIRel) is ready in the cycle after the
  writeback or release that ends the recall has passed C5 of its bank, which
  is no later than the first cycle in which its HomeWbMod or HomeRelease is
  valid on ``hom_req_valid``.

A response leaves no earlier than the cycle after it is ready, and a ready
response that has not left waits. Immediate responses leave in the order of
their decisions. The order between the two kinds is free within two rules:

1. While an immediate response waits, no two deferred responses leave one
   after the other.
2. While a deferred response waits, the response that follows an immediate
   response that itself waited is a deferred one.

An immediate response is therefore passed by at most one more deferred
response than the number of immediate responses it waits behind. A deferred
response can be passed by immediate responses that leave in the cycle after
their decision, one for each cycle in which a snoop is decided, and then by
at most one more. Cycles without a response credit add to both waits.

Retry and restart marker
------------------------

When a general request of stream ``s`` is to complete with Retry, every
younger request of ``s`` that the block has already taken into its table
completes with Retry too, or with RetryGranted when its line was allocated and
granted by the home. RetryGranted tells the I/O stack that the
line is now owned at the named way, so that no way is left owned by nobody.
Stream ``s`` then enters the retrying state. Every later general request of
``s`` completes with Retry until one arrives with the restart marker (bit 49)
set. That request clears the state and is processed normally. The marker has no
effect on a stream that is not retrying. WbMod and Release are not affected by
the retrying state.

The I/O stack must follow this rule. When it receives the first Retry of an
episode, which is the oldest of the episode because completions are in stream
order, it reissues the stream's requests from that request on, in order, and
sets the marker on the first reissued request only. Every request that it sent
after the retried request and before the marker will complete with Retry or
RetryGranted and belongs to the same episode. A Retry of the request that
carried the marker, or of any later one, starts a new episode.

A request of the episode that is retried again, because a snoop takes back the
way it was granted or recalls its line, completes Retry instead of
RetryGranted, and the episode is not extended. RetryGranted therefore never
completes the first request of an episode or the request that carried the
marker.

Latency
-------

Where nothing competes with an operation, its latency at the ports is fixed.
Cycles are counted from the cycle in which the beat transfers to the cycle in
which the result is valid at the port.

.. list-table::
   :header-rows: 1
   :widths: 30 30 8 32

   * - From
     - To
     - Cycles
     - Without contention
   * - ``snp_req_valid`` of a snoop whose response is immediate
     - ``snp_rsp_valid`` with its response
     - 6
     - The snoop is decided five cycles after it arrives, a response credit is
       held, and no other response waits.
   * - transfer of a RdCur, RdOwn or WrPosted of a tracked line that misses
     - ``hom_req_valid`` with its HomeRdCur, HomeRdOwn or HomeRdOwnWr
     - 7
     - The request passes its bank without contention, and the block holds a
       home request credit in every cycle from the transfer to the home
       request.
   * - transfer of a WbMod or Release of a tracked line
     - ``hom_req_valid`` with its HomeWbMod or HomeRelease
     - 7
     - As for a miss. A recall answer and a voluntary writeback take the same
       time.
   * - transfer of a RdCur, RdOwn or WrPosted of a tracked line that hits
     - ``ios_cmp_valid`` with its Done, Grant or Commit
     - 8
     - The request passes its bank without contention, and ``ios_cmp_valid``
       is low in every cycle from the transfer to the cycle before its
       completion.
   * - ``hom_cmp_valid`` with the CmpData or CmpGrant of a request that is not
       retried
     - ``ios_cmp_valid`` with its Done, Grant or Commit
     - 3
     - ``ios_cmp_valid`` is low in every cycle from the home completion to the
       cycle before the request's completion, no snoop of the line is
       outstanding in any cycle from 8 cycles before the home completion until
       the request's completion transfers, and no snoop arrives in the two
       cycles before the home completion whose line is that of another
       request still to complete. Such a snoop can lock that request's table
       entry in the cycle in which it takes the completion pick, and the pick
       then holds it for a cycle.

Snoops are decided in the order of arrival, at most one a cycle. A snoop is
decided five cycles after it arrives unless one of the following applies, in
which case its decision moves one cycle later and the conditions are applied
again:

- an older snoop is decided in that cycle or later,
- a snoop of the same bank is decided two cycles before that cycle,
- a snoop of the same line is decided in the cycle before,
- a request slot of any bank is open in that cycle.

A bank opens its request slot only for a request that waits for its bank read.
While the oldest request of a bank is held off from its read, the snoops of
that bank that are decided within five cycles of each other form a run. The
bank reports a held request from a register, so a run counts only snoops
decided from the request's second cycle at the head of the bank's queue. When
the third snoop of a run is decided in cycle ``d``, the slot is open from
``d + 1`` to ``d + 5``, and no snoop of any bank is decided while it is open.
The slot closes early once the request has read its bank. A run ends after
five cycles without a decision of the bank, and it starts again for each
request. With no request of the bank waiting, the slot never opens and snoops
are timed as before. The bank read and the head of the queue are not seen at
the ports, so under load the cycle in which a slot opens is known only within
a range. With one request of the bank in flight and nothing else competing,
it follows from the request's transfer and the latencies above.

Snoops are not decided while ``STATUS.ready`` is 0, during BIST and the
directory clear after it, and the 6 cycles do not apply then.

A request of a tracked line (a general request, WbMod or Release) passes its
bank without contention when all of these hold:

- Every request and writeback sent before it has completed at the port or
  has had its home request sent, except RdCur requests of the same bank sent
  one or two cycles before it, which themselves missed without contention.
- At most 40 general requests and writebacks are outstanding together, a
  writeback counting until the home's CmpWbAck.
- No snoop of its bank is decided from 2 to 10 cycles after its transfer.

Request wait behind snoops
~~~~~~~~~~~~~~~~~~~~~~~~~~

Snoops win a bank's read port, but no snoop traffic that the credits allow
can hold off a request read for long. A request of a tracked line that meets
no contention other than snoops of its bank starts its bank read at most 12
cycles later than it would without them, whatever the snoop rate. A hit then
completes at most 20 cycles after its transfer, and a miss, WbMod or Release
sends its home request at most 19 cycles after it. A request behind other
requests of its bank waits for them as well, and each read at the head of
the bank's queue waits at most 12 cycles for snoops. A snoop that meets the
slot is decided at most five cycles later than the other rules give, and
the snoops behind it follow in order.

Under contention the request latencies in the table are lower bounds. A miss,
WbMod or Release never sends its home request sooner than 7 cycles after its
transfer, a hit never completes sooner than 8 cycles after it, and a request
performed at the home never completes sooner than 3 cycles after its home
completion.
A miss, WbMod or Release whose bank read a snoop held off can reach the home
request port in the same cycle as a younger request of another bank, and one
of the two then sends its home request a cycle later. The order between
requests for different lines is free.

A lookup that writes nothing (a RdCur miss, a Retry, or a hit that leaves the
pseudo-LRU bits as they were) leaves its write cycle to the next request read
of its bank, so a request one or two cycles behind such a lookup keeps its
latency. A lookup that writes the directory holds off a request read in its
write cycle, and the request then takes longer.

The latencies of Retry, Error and Recall beats, of deferred snoop responses,
and from a request of an untracked line to its home request are not fixed.

Where requests meet
-------------------

The order of operations on a tracked line is the order in which they read its
directory set. Where two outcomes are listed, the order between the two
operations is free and either outcome is correct.

.. list-table::
   :header-rows: 1
   :widths: 34 60

   * - Case
     - Outcome
   * - Two general requests for one tracked line, from one stream or two
     - The later one completes with Retry while the earlier one is still held
       in the table. Requests enter the table in port order.
   * - A general request for a line that is being recalled
     - Retry. This holds from the cycle its way is chosen as a victim, or
       recalled by a snoop, until the writeback or release that answers the
       recall has passed its bank.
   * - A general request for a line whose writeback or release is in flight
       to the home
     - Retry, until the home's CmpWbAck.
   * - A general request for a line for which this block has an ownership
       request at the home
     - Retry (the first row).
   * - A general request that needs a victim when every way of the set is
       pinned by a line in flight, or when no recall entry is free for it
     - Retry, and nothing is sent to the home.
   * - A snoop for a line the I/O stack owns with no request of its own held
     - Recall. The response, RspIWb or RspIRel, follows the writeback or
       release. RspRetry if no recall entry is free.
   * - A snoop for a line the I/O stack owns while its request on that line
       (a RdCur hit included) waits for stream order
     - Recall as above. That request completes Retry, and the younger
       requests of its stream Retry or RetryGranted.
   * - A snoop for a line that a general request hits in the directory after
       the snoop's table match and before its decision
     - RspRetry at once, and nothing changes. The Grant of an older request
       for the line may still be on its way to the I/O stack when the snoop
       arrives.
   * - A snoop for a line of an ownership request of this block at the home
     - RspConflict.
   * - A snoop for a line granted by the home and not yet delivered to the I/O
       stack
     - RspI at once. The way is freed, the request completes Retry, and the
       younger requests of its stream Retry or RetryGranted.
   * - A snoop for a line whose recall has no waiting snoop
     - The snoop waits and is answered RspIWb or RspIRel with the writeback or
       release. It holds no snoop buffer while it waits.
   * - A second snoop for a line whose recall already has a waiting snoop
     - RspRetry.
   * - Two snoops for one line otherwise
     - Each is decided on its own, in the order in which they read the set.
   * - A snoop for a line whose writeback or release is in flight
     - RspWbPend when the snoop's decision sees the writeback. When the snoop
       decides before it, the snoop recalls the line, the writeback ends that
       recall, and the answer is RspIWb or RspIRel.
   * - A snoop for a line of a snapshot read at the home
     - RspI.
   * - An immediate and a deferred snoop response ready together
     - Either leaves first, within the rules of Snoop response order.
   * - A snoop for an untracked line
     - RspConflict or RspWbPend against requests and writebacks of this block
       in flight, else RspI.
   * - A request and a snoop for one line arriving together
     - Each outcome follows from the order in which they read the set.
   * - A writeback or release and a recall for one line
     - The first writeback or release of the line that reaches its bank after
       the recall was decided ends the recall, even when the I/O stack sent it
       before it received the recall. The I/O stack sends no second answer.
   * - A completion and a recall naming one location
     - The recall leaves first (see Completion order).
   * - A Recall while ``ios_req_ready`` is low
     - The Recall is sent all the same. The I/O stack takes it and queues its
       answer (see Obligations on the neighbours).
   * - Credits at reset
     - See Credits. No transfer crosses a port while the logic behind it is
       in reset.
   * - An APB access during a ``clk`` reset
     - Ends at once with ``apb_slverr`` (see Resets).
   * - A BIST start during traffic or with a line owned
     - Refused with ``apb_slverr``, nothing changes (see BIST).
   * - A snoop during BIST or the directory clear after it
     - Waits in its snoop buffer until the clear ends, then is decided as
       usual (nothing is owned then, so RspI, or RspError for an unknown
       type). The 6-cycle answer does not apply.

Resets
------

``rst_n`` resets the ``clk`` domain and is a link reset for the I/O stack
port and both mesh stop channels. It is caught asynchronously, takes effect
from the first rising edge of ``clk`` after ``rst_n`` falls, and is released
through a two-stage synchronizer and one more register, so the domain stays
in reset until the third or fourth rising edge of ``clk`` after ``rst_n``
rises. ``rst_n`` must stay low across at least two rising edges of ``clk``,
because the registers take their reset values at the second edge and the
outputs are quiet only from then on. ``clk`` must run for the reset to take
effect. A ``clk`` reset clears the table, both queues,
the stream states, the credit counters, every configuration register and
counter, the BIST results and every directory way. Every ownership record is
lost. The I/O stack and the mesh stop clear their side of all three channels
with the same reset
(credits to zero, transfers in flight dropped, no valid while it is asserted),
and the I/O stack no longer holds any line in ownership through this block.
The APB handshake is held in reset on both sides while ``rst_n`` is asserted.

After ``rst_n`` rises, the block writes every set of the eight directory
macros to invalid, 256 cycles with all four banks in parallel. Then
``STATUS.ready`` becomes 1, ``ios_req_ready`` may rise, and the initial
credits are pulsed on ``snp_req_crd`` and ``hom_cmp_crd``. Neither ready nor a
credit appears earlier than 256 cycles after ``rst_n`` rises. A request can
transfer in the first cycle in which ``ios_req_ready`` is high, and a snoop or
home completion in the first cycle after its first credit pulse.

``presetn`` resets only the APB bridge. Like ``rst_n`` it is caught
asynchronously, the bridge is in reset from the first rising edge of ``pclk``
after ``presetn`` falls, and its outputs (``apb_ready``, ``apb_slverr``,
``apb_rdata``) take their reset values at the ``pclk`` edge after that. In
test mode ``presetn`` drives the bridge reset directly, and they take them at
the first edge. Configuration, counters and traffic are not affected. The APB handshake is held in reset on both sides while
``presetn`` is asserted, so no access is replayed. An access that
``presetn`` interrupts takes effect at most once, and whether it took effect
is free. An access that starts while the bridge is still in reset waits with
``apb_ready`` low until the reset ends and then completes.

An APB access that the bridge sees while the ``clk`` domain is in reset or in
its reset sequence ends at once with ``apb_slverr``. The bridge learns that
the sequence has ended through a two-stage synchronizer into ``pclk``, so an
access that starts up to three ``pclk`` cycles after the end can still end
this way. During BIST and the
directory clear after it, accesses are served as usual. An access in progress
when a ``clk`` reset begins ends the same way, and its write is lost.
``apb_rdata`` has no meaning when
``apb_slverr`` is high.

Registers
---------

The APB port is an APB slave with wait states (``apb_ready``) and error
response (``apb_slverr``). Addresses are byte addresses of 32-bit registers.
An access with ``apb_addr[1:0]`` not zero, or to an address not in the table,
ends with ``apb_slverr``. A write to a read-only register (STATUS, BIST_FAIL,
BIST_ADDR, GQ_PEAK) ends with ``apb_slverr`` and changes nothing. A write returns
``apb_rdata`` 0. ``apb_rdata`` is 0 after a ``presetn`` reset and holds the
value of the last completed access (its read data, or 0 for a write or an
error) until the next access completes. An access that the bridge ends at once
with ``apb_slverr`` because the ``clk`` domain is in reset or in its reset
sequence leaves ``apb_rdata`` unchanged. Unlisted bits read 0 and ignore
writes.

.. list-table::
   :header-rows: 1
   :widths: 9 13 8 60

   * - Address
     - Name
     - Access
     - Bits
   * - 0x000
     - CTRL
     - RW
     - [0] traffic_enable (reset 1), [1] bist_start (write 1 to start, reads 0)
   * - 0x004
     - HOME_MAP
     - RW
     - [9:0] mask, [25:16] match (reset 0)
   * - 0x008
     - SOURCE_ID
     - RW
     - [12:0] source ID of home requests (reset 0)
   * - 0x00C
     - STATUS
     - RO
     - [0] ready (directory usable, 0 from a reset or a BIST start until the
       clear after it ends), [1] bist_busy, [2] bist_done,
       [3] bist_pass, [4] empty (table and queues), [5] owned_zero (no
       directory way owned)
   * - 0x010
     - ERROR
     - W1C
     - [0] tag parity, [1] state parity, [2] queue parity, [3] reserved
       opcode, [4] home completion
   * - 0x014
     - BIST_FAIL
     - RO
     - [9:0] fail per macro (0 to 3 tag T0 to T3, 4 to 7 state S0 to S3, 8
       and 9 queue Q0 and Q1)
   * - 0x018
     - BIST_ADDR
     - RO
     - [7:0] first failing address, [11:8] its macro, [12] valid
   * - 0x01C
     - SCRATCH
     - RW
     - [31:0] (reset 0)
   * - 0x020
     - CNT_REQUEST
     - RW
     - requests accepted at the I/O stack port, every opcode
   * - 0x024
     - CNT_SNOOP
     - RW
     - snoops accepted
   * - 0x028
     - CNT_EVICTION
     - RW
     - Recall beats issued for victims
   * - 0x02C
     - CNT_SNOOP_RECALL
     - RW
     - Recall beats issued for snoop recalls
   * - 0x030
     - CNT_RETRY
     - RW
     - Retry and RetryGranted completions issued
   * - 0x034
     - CNT_HOME_REQUEST
     - RW
     - home requests issued
   * - 0x038
     - CNT_DIR_HIT
     - RW
     - bank lookups of general requests and of snoops (not of WbMod or
       Release) that find the line's tag in an owned way, whatever their
       outcome
   * - 0x03C
     - CNT_COMPLETION
     - RW
     - completion beats issued, recalls included
   * - 0x040
     - GQ_PEAK
     - RO
     - [6:0] the most general requests held in the general queue at once
       since the ``clk`` reset (reset 0)

Counters are 32 bits, count up, wrap, and are reset to 0 by ``rst_n``. A
write loads the written value. Issued beats and requests are counted when the
table hands them to the port logic, so the counts can lead the transfers at
the ports by what is still queued in the block, and they equal the transfers
whenever ``STATUS.empty`` is 1. A recall that the I/O stack's own writeback or
release ends before its beat is issued sends no beat and is counted in neither
CNT_EVICTION nor CNT_SNOOP_RECALL, so the two add up to the Recall beats sent.

The error bits are set by the block and cleared by writing 1. A parity error
is recorded and the operation continues with the word as read. A state field
of ``1x`` counts as a state parity error and is treated as owned.

``HOME_MAP`` and ``SOURCE_ID`` may be written only while
``CTRL.traffic_enable`` is 0, ``STATUS.empty`` is 1 and ``STATUS.owned_zero``
is 1. The block does not check this.

``CTRL.traffic_enable`` at 0 holds ``ios_req_ready`` low. Requests already
accepted complete, and snoops and home completions are served as usual. The
answer to a Recall is a WbMod or Release on the request port, which
``traffic_enable`` also holds shut, so a snoop that recalls a line while
traffic is disabled is answered only after traffic is enabled again, and
``STATUS.empty`` stays 0 until then.

BIST
----

BIST runs March C- on all ten macros in parallel (256 addresses for the
directory macros, 64 for the queue register files), records the failing macros
and the first failing address, then clears the directory again. A write of
``CTRL`` with bit 1 set starts it only when ``STATUS.ready`` is 1,
``traffic_enable`` is 0 both before the write and in the written data,
``STATUS.empty`` is 1 and ``STATUS.owned_zero`` is 1. A start during BIST or
the directory clear after it is refused in the same way, and the running test
ends as it would have. Otherwise the write ends with ``apb_slverr`` and
changes nothing. Before a BIST, software has the I/O stack write back or
release every line it owns.

From the start until the clear after the test ends, ``ios_req_ready`` is low
and snoops wait in their buffers. APB accesses are served as usual, so that
``STATUS.bist_busy`` can be polled.
``bist_done``, ``bist_pass``, ``BIST_FAIL`` and ``BIST_ADDR`` then hold their
values until the next start or a ``clk`` reset, and ``STATUS.ready`` returns
to 1.

Obligations on the neighbours
-----------------------------

The I/O stack:

- accepts every completion beat, Recalls included, without waiting for its
  own requests to be accepted, also while ``ios_req_ready`` is low,
- keeps room for 16 answers to Recalls besides its own writebacks and
  releases,
- keeps every owned line by bank, set and way,
- on a Recall takes the line out of that location at once and answers with
  exactly one WbMod or Release carrying the line's address, within 4 cycles of
  the Recall's transfer for the full rate,
- drops a Recall for a location that it has already given up with its own
  WbMod or Release, which the block takes as the answer (see Where requests
  meet),
- sends a WbMod or Release of its own accord only for a line it owns with no
  request of its own outstanding on that line, and sends it before any later
  request for that line, while it answers a Recall whatever it has
  outstanding on the line,
- follows the retry rule, and records the line at the named way on every
  Grant, Commit and RetryGranted,
- honours ``ios_req_ready``,
- keeps at most 60 general requests (RdCur, RdOwn, WrPosted and reserved
  opcodes) outstanding, counting from the transfer at the port to the
  completion's transfer,
- clears its side of the port with ``rst_n`` and drops its ownership of every
  line tracked through this block,
- holds its requests after a ``clk`` reset until software has configured the
  block.

The home, reached through the mesh stop:

- completes each home request exactly once, with the type that matches its
  opcode and the home tag unchanged,
- completes each line independently of this block's pending snoop responses
  for other lines,
- accepts a writeback or release at any time, also while it serves another
  request for the line,
- accepts RspIWb and RspIRel before or after the matching writeback or
  release, whose order across the two channels is free,
- after RspIWb, RspIRel or RspWbPend completes the other agent's request for
  the line only once this block's writeback or release of the line has
  arrived,
- after RspConflict completes the other agent's request first if it has not
  yet granted this block's request, and snoops again if it has,
- snoops again after RspRetry, and expects at most one snoop outstanding to
  this block for each line, although RspRetry covers a second.

The mesh stop:

- sends a snoop or a home completion only with a credit, and never grants
  more than 15 outstanding response or home request credits,
- returns home request credits without waiting for a snoop response from this
  block,
- clears its side of both channels with ``rst_n``, sends no valid while it is
  asserted, and pulses no credit before the fourth ``clk`` edge after it
  rises.
