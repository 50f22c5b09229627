Kermesite-IODC specification
============================

Kermesite-IODC is the I/O directory cache for one I/O stack of a multi-socket
server CPU. The CPU has six I/O stacks, each with one copy of the block
between its PCIe root ports and its mesh stop. The block keeps the address and
state of every line that inbound DMA holds in ownership while the line's home
is the other socket, so that the home directory need not record it. It answers
the home's snoops for those lines and recalls a line from the I/O stack when a
snoop or a full directory set needs it. Line data never enters the block.

The block is one flat level, top module ``iodc``, in ASAP7 at 850 MHz. It
sustains one inbound request a cycle and one snoop every two cycles with
addresses spread across the banks (64 B a cycle, 54 GB/s). The ports, message
formats, registers and the outcome of every meeting of requests are given in
the Kermesite-IODC interface. This document gives the organisation behind them,
the pipelines, the physical plan and the derivation of the main sizes.

Function
--------

Directory ways are allocated only when the I/O stack takes a line for
ownership, by an ownership read or a posted write that misses. Snapshot reads
never take a way. When a set is full, a way is freed by recalling the line it
holds from the I/O stack, as in the invalidate-on-overflow eviction of a
tagged directory (Lilja and Yew, Improving Memory Utilization in Cache
Coherence Directories, section Hardware support for delayed allocation
marking). Only invalid and owned lines are held in the directory macros.
Requests waiting for the home, recalls and writebacks in flight live in the
transaction table, which every request and snoop matches by full address.

Lines homed at this socket (untracked, by the home map) never use the
directory. Their requests go straight to the home through the table, which
keeps their completions in stream order.

Units
-----

The plan estimated each unit at a table depth of 48. The synthesized column
gives the cells of each unit of release 2.1 at the chosen depth of 32, from a
synthesis with the units kept apart and optimized across their borders (run
units-03, ``make unit-cells``; runs units-02 and units-01 give releases 2.0
and 1.0). That synthesis counts 71,459 standard cells in all, slightly more
than the flat synthesis of the layout, so the unit figures are slightly high.
Cell counts here are standard cells, as sign-off counts them: the flat
synthesis of the layout has 70,933 in release 2.1, 70,179 in release 2.0 and
had 62,378 in release 1.0 (run final-04), and the ten macros come on top. The synthesis log's own count
includes the macros, as do the figures in the run records up to run
final-04; the run table gives standard cells throughout.

.. list-table::
   :header-rows: 1
   :widths: 16 46 16 10 12

   * - Module
     - Function
     - Memories
     - Planned (depth 48)
     - Synthesized (depth 32, release 2.1)
   * - ``iodc_txn_table``
     - main pool of ``TABLE_DEPTH`` + 25 entries, 16 recall entries, inbound
       and snoop match ports, set-and-way match for pinned ways, stream order
       links and states, home request, completion and parked-request
       pickers, deferred snoop responses
     - flip-flops
     - 29,000
     - 38,252
   * - ``iodc_tag_bank`` (4)
     - bank queue of 4, arbitration with reserved write slots, tag and state
       read, same-set forwarding, 4-way compare, parity check, pseudo-LRU,
       victim choice among unpinned ways, read-modify-write
     - ``fakeram_256x128``, ``fakeram7_256x32``
     - 1,800 each
     - 5,187 to 5,214 each
   * - ``iodc_req_queue``
     - general request queue of 64 in both register files, bypass when empty,
       writeback queue of 8 in flip-flops, order of writebacks against
       general requests
     - 2 ``fakeregfile_64x64``
     - 2,200
     - 2,879
   * - ``iodc_dispatch``
     - opcode decode, home map, stream state, bank steering, entry claims
       of a general request and a writeback or release
     -
     - 2,000
     - 1,326
   * - ``iodc_snoop_if``
     - snoop buffer of 8, credit return, lookup issue, request slots,
       response queue and response credits
     -
     - 2,500
     - 3,496
   * - ``iodc_home_if``
     - home request queue of 4, home request register and credit counter,
       completion port register and credit return
     -
     - 2,500
     - 877
   * - ``iodc_cmp_arb``
     - completion queue of 4 and completion register
     -
     - 1,000
     - 304
   * - ``iodc_apb_if``
     - APB slave on ``pclk``, four-phase request and acknowledge handshake into
       ``clk``
     -
     - 600
     - 489
   * - ``iodc_regs``
     - configuration, event counters, error status, BIST control
     -
     - 3,500
     - 1,729
   * - ``iodc_mbist``
     - March C- on all ten macros, directory clear after reset and after a
       test
     -
     - 2,000
     - 751
   * - wrappers
     - ``iodc_sram_256x128``, ``iodc_sram_256x32``, ``iodc_rf_64x64`` with
       BIST multiplexers, ``iodc_clock_gate``, ``iodc_sync``,
       ``iodc_reset_sync``
     -
     -
     - in their units
   * - ``iodc``
     - instances and wiring, selection of each bank's operation
     -
     -
     - 536

The estimates summed to about 52,500 cells. The first synthesis counted
64,400 standard cells at a depth of 48 (run placed-01), of which the table took about
39,000. Of the accepted depths, 32 to 64, 32 brings the count nearest the
planned 48,000, so ``TABLE_DEPTH`` is 32. The design of release 1.0 then grew
to 62,378 standard cells (run final-04), because the full-load run
reached only 0.988 requests a cycle with a pool of ``TABLE_DEPTH`` + 10 entries
and bank queues of 4 (review row CH-4). Entries live longer than the home
round trip plus 8 cycles, and dispatch waited for full bank queues. The pool
then had ``TABLE_DEPTH`` + 14 entries, which took the table to 33,654 cells
with the units kept apart, and each bank queue held 8 whole requests, which with same-set forwarding
made each bank about 4,900 cells where the plan had 1,800. The control units
(dispatch, home port, completion port, registers, BIST) came out at a third to
a half of their estimates. Release 2.0 adds about 5,900 cells with the units
kept apart, most of them for the table's second claim port (run units-02), to
70,179 standard cells in the flat synthesis. The consequences for the rate
are given under Sizes and margins. Release 2.1 keeps the RTL and maps it with
the library's small-drive cells, which leaves the counts nearly as they were
(70,933 in the flat synthesis) and takes 12% off the synthesized area (runs
units-03 and area-02). Release 2.4 grows the pool to ``TABLE_DEPTH`` + 22 entries and
takes the bank queues to 6 operations (see Table depth), and frees the x1p5
sizes in synthesis, for 72,858 standard cells in the flat synthesis (run
area-03). Release 2.5 takes the bank queues to 7 operations and stores less
in each slot and recall entry, for 70,766 standard cells (run area-04).
Release 2.6 parks a general request whose bank queue is full (see Parked
requests), which lets the bank queues go back to 4 operations, and grows the
pool to ``TABLE_DEPTH`` + 25 entries, for 72,974 standard cells (run area-06).
The synthesized counts in the table are those of release 2.1.

Directory
---------

Bank ``A[1:0]`` holds set ``A[9:2]`` of line ``A`` in four ways, with tag
``A[39:10]`` (30 bits). Each bank has one tag macro and one state macro,
addressed by set. The macros have no write mask, so a write replaces the whole
word.

.. list-table:: Tag word (128 bits)
   :header-rows: 1
   :widths: 20 60

   * - Bits
     - Contents
   * - ``32w+29`` to ``32w``
     - tag of way ``w``
   * - ``32w+30``
     - even parity of tag bits 14:0
   * - ``32w+31``
     - even parity of tag bits 29:15

.. list-table:: State word (32 bits)
   :header-rows: 1
   :widths: 20 60

   * - Bits
     - Contents
   * - ``7w+1`` to ``7w``
     - state of way ``w`` (00 invalid, 01 owned, 1x illegal)
   * - ``7w+6`` to ``7w+2``
     - owning stream of way ``w``
   * - 28
     - pseudo-LRU root (0 picks ways 0 and 1, 1 picks ways 2 and 3)
   * - 29
     - pseudo-LRU left (0 picks way 0, 1 picks way 1)
   * - 30
     - pseudo-LRU right (0 picks way 2, 1 picks way 3)
   * - 31
     - even parity of bits 30:0

An all-zero word is a set with every way invalid and good parity, which is
what the directory clear writes. An illegal state counts as a state parity
error and the way is treated as owned.

A request hits when a way is owned and its tag equals the line's tag. An
ownership miss takes the lowest-numbered invalid way. When no way is invalid
it takes a victim among the unpinned ways by following the pseudo-LRU tree,
turning to the other side at any node whose pointed side holds only pinned
ways. A way is pinned while a table entry names it, which is an ownership
request waiting for the home, or a hit or a grant waiting for stream order. A
RdCur hit pins its way as an ownership hit does. A way is also pinned while an
older operation on the same set in C5 hits or allocates it. If every way is
pinned, or the bank has no eviction recall entry free, the request completes
with Retry. The free entries counted at C4 leave out the one that the
operation in C5 takes in the same cycle. Every allocation and every hit of a
general request sets the tree bits on the way's path to point away from it.

At C5 the state macro is written only when the state word changes, which for
a hit means when its pseudo-LRU bits change, and the tag macro only when a way
is allocated. An operation that writes nothing leaves its reserved slot
unused, and the word in the macro is then the one that C5 forwards. An
allocation writes the way owned with its tag and stream in one
read-modify-write, and a victim's address, location and owning stream move
into a recall entry in the same cycle. An invalidation writes the state only.

Transaction table
-----------------

Main pool
~~~~~~~~~

The main pool has ``TABLE_DEPTH`` + 25 entries, and its index has as many bits
as that count needs. Every general request claims an entry at C2 and holds it
until its completion is issued, Retry and Error included. A general request
claims only while at least three entries are free, which keeps two for
writebacks and releases. One kept entry is enough against deadlock (message
model, probe ``msg_writeback_keep``), and the second lets a second recall
answer claim at once behind a table full of general requests (review row
EC-10). A writeback or release claims any free entry and
holds it until its CmpWbAck. A general request that finds fewer than three
entries free waits at the head of the general queue. Since it takes the
lowest free entry, a general request never reaches the two highest entries,
which therefore have no general-request logic.

Dispatch takes the heads of both queues in one cycle, so a writeback or
release and a general request can claim together. The general request takes
the lowest free entry and the writeback the highest. Both are found one cycle
ahead, and they differ whenever both may claim, since a general request
claims only with three entries free. A general request never claims before
or beside a writeback or release that reached the port before it. Each
writeback keeps the count of general requests that reached the port ahead of
it, and dispatch compares it with the count of general requests dispatched,
so the general head waits while the head of the writeback queue is older.
A general request of the line of an older writeback or release therefore
finds its entry in the inbound match, as in earlier releases. Beside a
younger writeback that needs the same bank queue, the writeback enters it
and the general request is parked (see Parked requests). A younger writeback that
the I/O stack sent of its own accord is never of the general request's line,
since the stack sends those only for a line with no request of its own
outstanding. A younger answer to a recall can be, and the general request
then meets the recall entry at C2 and completes Retry. Releases 1.0 and
1.1 moved one operation a cycle, writebacks first, and release 1.1 kept one
entry where 2.0 keeps two (see General queue at the full rate).

.. list-table:: Main entry states
   :header-rows: 1
   :widths: 14 56 30

   * - State
     - Meaning
     - Left at
   * - bank
     - between its claim and its C5
     - C5
   * - home
     - request at the home, which is an ownership miss with its way written
       owned, a snapshot read miss, a request on an untracked line, or a
       writeback or release
     - home completion
   * - held-old
     - hit, the I/O stack already holds the line, waiting for stream order
     - completion issue
   * - held-new
     - granted by the home, not yet delivered, waiting for stream order
     - completion issue
   * - decided
     - Done, Retry or Error decided with no line held, waiting for stream
       order
     - completion issue

Each entry holds the line address, opcode, stream, attributes, tag, way, its
state, a retry mark, its stream predecessor, its claim number and a generation
bit. The generation bit toggles at each claim and travels in the home tag, so
that a home completion meant for an earlier use of the entry is dropped.
Claims are numbered in order with 8 bits, and an entry is younger than
another when its number is later, compared modulo 256. Fewer than 128
entries are live at once, so the compare is exact. Each of the 32 streams has
a tail pointer and a retrying flag.

Completions of one stream are issued in claim order through the predecessor
links. The completion picker issues one completion a cycle, recalls first, and
then any entry whose completion is decided and whose predecessor has issued.
A main entry that holds a way and that a snoop matches at S1 is locked from
the next cycle until the snoop's C5, and the completion picker does not issue
a locked entry. A snoop that decides at S3 to take back a granted way
therefore never meets a Grant already on its way, and the entry completes
Retry. A tracked line has at most one such entry, so the snoop carries one
entry index to unlock. Requests of an untracked line hold no way, several of
them can wait at the home for one line, and the snoop only answers
RspConflict against them, so they take no lock. An entry that the picker
issues in the snoop's S1 cycle is left out of the snoop's match.
The home picker passes one home request a cycle, with its opcode coded as a
home opcode, to the home request queue of four, which sends while a home
request credit is held. Writeback and release
entries have no completion, take no place in stream order and are never
marked for retry.

A retry mark makes an entry complete with Retry. A marked entry still in
state bank makes no allocation at its C5. An entry that allocates at C5 in
the cycle it is marked, or is already waiting for the home with an ownership
request, keeps its way and completes RetryGranted with that way after
CmpGrant. A marked held-new entry completes RetryGranted. A marked held-old
entry completes Retry, and the I/O stack keeps the line it already owns. Any
other marked entry at the home completes Retry after its home completion. An
entry retried by a snoop, which takes back its granted way or recalls its
line, completes Retry whether or not it was marked before. RetryGranted
therefore answers only an entry marked because an older request of its stream
was retried, and never the request whose own retry marks its stream.

Parked requests
~~~~~~~~~~~~~~~

A tracked general request whose bank queue is full, or is taken in the same
cycle by the writeback or release dispatched beside it, claims its entry as
usual and is parked in it instead of waiting at the head of the general
queue. The entry stays in state bank. The table picks one parked entry at a
time among those whose bank queue has room and puts its line on the snoop
match port in a cycle in which no snoop moves to S1. In the next cycle
dispatch injects it into its bank queue through the writeback lane, ahead of
the head of the writeback queue, if the queue still has room; otherwise the
pick is made again. The injected operation carries a retry mark, and
completes Retry at its C5, when that match found a recall entry or a
writeback entry of its line, or when the operation in its bank's C5 makes a
recall of it in that cycle. This is the check that a queued request's
watcher makes (see Keeping matches current). A request of the same line that
arrives later meets the parked entry in the inbound match and completes
Retry, and the parked request keeps its place in stream order. The general
queue therefore moves one request a cycle whatever the bank queues hold, and
the bank queues hold 4 operations.

Recall entries
~~~~~~~~~~~~~~

There are 16 recall entries, four for each bank (entries ``4b`` to ``4b+3``
for bank ``b``). An eviction uses only entries ``4b`` to ``4b+2``, and a snoop
recall any of the four. An entry holds the line address, its location (bank,
set, way), its owning stream and at most one waiting snoop (tag). It is freed
at the C5 of the writeback or release that answers it, which also sends the
waiting snoop's response (RspIWb for WbMod, RspIRel for Release).

Match ports
~~~~~~~~~~~

The inbound match at C2 and the snoop match at S1 compare a registered 40-bit
address with every valid entry of the main pool and the recall entries in one
cycle. The result (hit, entry kind, entry index) is registered. The snoop
address register has four copies, each driving at most a quarter of the
entries. A third port matches set and way for the bank's pinned mask at C4.

Request outcomes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Stage
     - Condition, in order of priority
     - Outcome
   * - C2
     - reserved opcode
     - Error
   * - C2
     - stream retrying and no restart marker
     - Retry
   * - C2
     - general request on a tracked line matching a recall entry, a
       writeback entry or another main entry for the line
     - Retry
   * - C2
     - untracked line
     - home request, then Done after the home completion
   * - C2
     - writeback or release of an untracked line
     - home request only
   * - C5
     - writeback or release matching a recall entry
     - no macro access, recall entry freed, waiting snoop answered, home
       request
   * - C5
     - writeback or release whose line became a recall victim, or was
       recalled by a snoop, after its C2
     - taken as the answer to that recall as in the row above, no macro
       write
   * - C5
     - writeback or release with no recall
     - owned way invalidated, home request
   * - C5
     - general request whose line became a recall victim, or met a recall
       or writeback, after its C2
     - Retry
   * - C5
     - hit, RdCur, RdOwn or WrPosted
     - held-old, then Done, Grant or Commit with the hit way
   * - C5
     - miss, RdCur
     - home request, then Done after CmpData
   * - C5
     - miss, RdOwn or WrPosted, way available
     - way written owned, victim recalled if needed, home request, then
       Grant or Commit after CmpGrant and stream order
   * - C5
     - miss, RdOwn or WrPosted, every way pinned, or a victim needed and no
       eviction recall entry free
     - Retry, nothing sent to the home

A request of a retrying stream without the restart marker claims an entry
like any other and completes Retry in stream order. A Retry decided for a
request of stream ``s`` that is not yet marked marks every younger general
entry of ``s`` and sets the stream's retrying flag. A marked request that is
retried again changes only its own completion. The younger entries and the
stream's flag stay as they are, because otherwise the requests reissued with
the restart marker would be retried a second time. The rule seen at the port
is in the Kermesite-IODC interface, section Retry and restart marker.

Snoop decision
~~~~~~~~~~~~~~

The decision is taken at S3 from the match registered at S1, kept current as
described below, and the directory read of S2.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Rule
     - Condition
     - Outcome
   * - 1
     - unknown snoop type
     - RspError
   * - 2
     - recall entry for the line, or the line is the victim of an older
       operation of the bank in C5 or in the two cycles before
     - the snoop waits in the recall entry and its buffer is freed, or
       RspRetry if a snoop already waits there
   * - 3
     - writeback entry for the line
     - RspWbPend
   * - 4
     - main entry in state home with RdOwn or WrPosted for the line
     - RspConflict
   * - 5
     - held-new entry for the line
     - way invalidated, the entry completes Retry and its stream's younger
       entries are marked for retry, RspI
   * - 6
     - held-old entry for the line that the snoop did not lock at S1 (a
       request hit the line between the snoop's S1 and S3)
     - RspRetry, nothing changes
   * - 7
     - directory hit, or held-old entry for the line locked at S1
     - if a recall entry of the bank is free, way invalidated, recall entry
       taken with the snoop waiting, recall beat queued, any held-old entry
       completes Retry and its stream's younger entries are marked for retry,
       otherwise RspRetry
   * - 8
     - otherwise
     - RspI

For an untracked line only rules 1 to 4 apply, and otherwise the answer is
RspI. A snoop never waits behind a posted write awaiting commit and never
waits for the home. The free recall entries counted at S3 leave out the one
that the operation in C5 takes in the same cycle, so that two snoop recalls a
cycle apart cannot both take the last entry.

Keeping matches current
~~~~~~~~~~~~~~~~~~~~~~~

Table effects of a bank operation take place at its C5. A match taken
earlier (C2 for a request, S1 for a snoop) is kept current until the
decision at C4 or S3. Dispatch compares the line at C2 with the line and
victim of the operation in its bank's C5 in the same cycle, and the bank queue
entry keeps that result. From the next cycle, operations waiting in a bank
queue compare their line with the line and victim addresses of every
operation of the bank that passes C5. At C4 the operation compares with the
operation in C5 and with the two previous C5 results. A victim or
snoop-recall match counts as a recall entry hit, and a match with a writeback
in C5 counts as a writeback entry hit. Entries freed in between are dropped
from the registered match.

Bank results
~~~~~~~~~~~~

Each bank hands the table one result a cycle at C5, and the table applies it
at the end of that cycle. Every result of a snoop also unlocks the entry that
the snoop locked at S1.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Result
     - Table
     - Snoop path
   * - request hit
     - entry becomes held-old with the hit way
     -
   * - request miss, RdCur
     - entry waits for the home
     -
   * - request allocation
     - entry waits for the home with its way. With a victim, eviction entry
       ``4b`` to ``4b+2`` takes the victim's address, way and owning stream
       and its recall beat is queued.
     -
   * - request retry
     - entry completes Retry and marks its stream (see Request outcomes)
     -
   * - writeback done
     - entry waits for CmpWbAck. When it answers a recall, the recall entry
       is freed and its waiting snoop is answered RspIRel for a Release and
       RspIWb for a WbMod.
     - the deferred response is queued
   * - snoop response
     -
     - response queued
   * - snoop wait
     - the recall entry stores the snoop's tag as its waiter
     - buffer freed
   * - snoop recall
     - a free recall entry of the bank takes the line, way, owning stream and
       snoop tag, the recall beat is queued, and a locked held-old entry
       completes Retry and marks its stream
     - buffer freed
   * - snoop take-back
     - held-new entry completes Retry and marks its stream
     - RspI queued

Pipelines
---------

Inbound request
~~~~~~~~~~~~~~~

Cycles are counted from the cycle in which the beat transfers at the port.

.. list-table::
   :header-rows: 1
   :widths: 10 8 82

   * - Stage
     - Cycle
     - Work
   * - port
     - 0
     - ``ios_req_valid`` and ``ios_req_ready`` high
   * - C0
     - 1
     - port register, check bits
   * - C1
     - 2
     - general or writeback queue write and head read, or bypass when the
       queue is empty
   * - C2
     - 3
     - dispatch of a general request and a writeback or release, decode,
       home map, stream state, inbound match, entry claims and claim
       number, bank steering, C2 outcomes
   * - C3
     - 4
     - bank queue, arbitration, tag and state read
   * - C4
     - 5
     - tag compare with forwarding from C5, parity check, hit way, pinned
       mask, victim
   * - C5
     - 6
     - macro write in the reserved slot, table update, recall entry, the
       entry's home request or completion becomes eligible for its picker

A writeback that ends a recall passes C3 to C5 without a macro access and
reserves no slot.

The home picker and the completion picker each take one entry a cycle, the
completion picker recalls first. A home request that finds the home request
queue empty and a credit held goes straight to the home request register.
Entries that reach the home picker in the same cycle go one a cycle, the
lowest bank's straight to the register, so a request whose read a snoop held
off can send its home request a cycle after a younger request of another
bank. The order between them is free.
The table's own cycles are budgeted, because they set the pipeline entries of
the main pool (see Sizes and margins). From
the claim at C2 to the cycle of ``hom_req_valid`` an entry may take at most 4
cycles when a home request credit is held, so ``hom_req_valid`` is high at
C6. A recall beat reaches the port at most 4 cycles after the C5 that makes
it when the completion port is free.

Home completion
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 8 82

   * - Stage
     - Cycle
     - Work
   * - H0
     - 0
     - ``hom_cmp_valid`` high
   * - H1
     - 1
     - port register, entry look-up by home tag, checks and entry update.
       The completion picker may take the entry in this cycle when it is next
       in its stream.
   * - H2
     - 2
     - completion issued to the completion queue, entry freed
   * - H3
     - 3
     - ``hom_cmp_crd`` pulse

There is no completion buffer, because the table takes a home completion in
every cycle. The block still owns 8 home completion credits, and each is
returned on the cycle after the completion has been applied or dropped. From
H0 to the release of its entry a completion may take at most 4 cycles. The
beat then passes the completion queue and the completion register to
``ios_cmp_valid``.

Snoop
~~~~~

Cycles are counted from the cycle in which ``snp_req_valid`` is high at the
port.

.. list-table::
   :header-rows: 1
   :widths: 10 8 82

   * - Stage
     - Cycle
     - Work
   * - S0
     - 1
     - port register, snoop buffer write or bypass. Bank ``A[1:0]`` starts
       no request read in the cycle in which the snoop moves to S1.
   * - S1
     - 2
     - table match from the four address copies, bank request
   * - S2
     - 3
     - tag and state read (bank C3), snoops win arbitration
   * - S3
     - 4
     - bank C4, compare with forwarding, in-flight victim compare, decision
   * - S4
     - 5
     - bank C5, macro write, table update, response into the response queue
       and the response register
   * - S5
     - 6
     - ``snp_rsp_valid`` high

A snoop moves from S0 to S1 only while ``init_done`` is 1, so snoops wait in
their buffers during the directory clear and BIST. A snoop of bank ``b`` also
waits in S0 for one cycle when a snoop of bank ``b`` moved to S1 two cycles
before, because that snoop's write slot is the cycle in which this one would
read, or when the snoop that moved to S1 in the cycle before has the same
line. Snoops of one bank may read in consecutive cycles, and snoops of one
line are at least three cycles apart, which the entry lock at S1 needs.

While a bank's queue head is held off from its read, the snoops of that bank
that move to S1 within five cycles of each other form a run. After the third
snoop of a run, no snoop of any bank moves to S1 for five cycles or until
the head has read (the request slot). The slot stops every bank, so that the
issue of a snoop waits on the slot registers alone (``slot_any``) rather than
on a select by the candidate's bank, which would lie on the path from the
snoop buffer through S0 to the bank's SRAM enable. The bank reports a held head from a
register (``read_held``, set when the head needs a read and does not start
it), and the snoop interface keeps for each bank its run count (2 bits), the
cycles since the run's last snoop moved (3 bits) and the cycles left in the
slot (3 bits), all cleared while the head is not held. The 36 new
flip-flops are on the scan chains, and each group sits behind a clock gate of
its own, one in each bank for ``read_held`` and one for each bank's run state
in the snoop interface. The run state's clock gate takes its enable from
``read_held`` and the run registers, off the path through the snoop's
issue. The slot bounds the wait of a request read behind snoops (see
Request slot).

Bank port
~~~~~~~~~

The macros are single-port. An operation that reads at C3 in cycle ``t``
writes, if at all, in cycle ``t+2``. A request read never starts in a cycle
in which an operation writes, and it starts in the cycle of an operation that
does not write when nothing else holds it back. A snoop read keeps off every cycle that an older
operation may write, whether or not it writes. Reads can therefore go in
pairs, followed by the pair's two writes. The only stale read is one made the cycle after an older
read of the same set, so forwarding is needed only from the operation in C5
to the one in C4. A snoop in S0 bars its bank from starting a request read,
so that its S2 read never meets a write reserved by a request. Every tracked
operation on a line passes its bank, and the order of operations on a line is
the order in which they read at C3.

Completion register
~~~~~~~~~~~~~~~~~~~

The completion register drives ``ios_cmp_valid`` and ``ios_cmp_data``, fed by
a completion queue of four beats. The table moves a completion into the queue
only while the queue has room, which it knows from a register, and a
completion that finds the queue empty goes straight to the register. The next
state of the completion register and of the queue's pointers and count is
prepared both for ``ios_cmp_ready`` high and for it low, and the pin only
selects between the two, so no table logic depends on it in the same cycle.

Deadlock rules
--------------

1. A snoop waits for nothing but the I/O stack's answer to a recall, and it
   holds no snoop buffer while it waits. The home may need a response from
   this block before it can complete any request, ours included. A snoop held
   in a buffer behind a home request can use up the buffers (DR-06), and a
   snoop deferred behind a posted write awaiting commit deadlocks two stacks
   that each own the line the other's write waits for.
2. A snoop that cannot start a recall is answered RspRetry, and evictions may
   use only three of a bank's four recall entries. A snoop that stalled would
   block every later snoop, including one whose RspConflict the home needs to
   complete our own request.
3. A request entry never waits for the I/O stack. A request that matches a
   recall entry, a writeback entry or another main entry for its line
   completes with Retry instead of being linked behind it, because linked
   requests can fill the pool while the writeback that ends the recall waits
   behind them (DR-07).
4. Writebacks and releases reach dispatch through their own queue, which
   dispatch serves in every cycle beside the general queue, have two main
   entries kept for them (one in release 1.1) and are never retried. Every
   recall ends only with one of them.
5. A retried request retries every younger claimed request of its stream,
   and the stream retries until the restart marker arrives. Without the
   marker a posted write sent after the retry could commit ahead of the
   reissued older one. A retried request whose line the home grants completes
   RetryGranted, so that no way is left owned by nobody.
6. The home completes each line independently of this block's pending snoop
   responses for other lines. Rule 1 makes this possible, since no response of
   this block waits for the home. The I/O stack accepts completions, recalls
   included, without waiting for its own requests to be accepted, keeps room
   for an answer to every recall entry, and sends a writeback or release of its
   own accord only for a line with no request of its own outstanding.
7. The general request queue never fills, because the I/O stack keeps fewer
   general requests outstanding than the queue holds (Kermesite-IODC
   interface, section Obligations on the neighbours). A full general
   queue would hold ``ios_req_ready`` low for the writebacks and releases
   that answer recalls, and two stacks whose requests each wait at the home
   for a line that the other must give up would then deadlock. In operation
   ``ios_req_ready`` falls only for the writeback queue, and dispatch may
   hold a general request for a table entry without blocking writebacks.

Sizes and margins
-----------------

Table depth
~~~~~~~~~~~

The main pool holds ``TABLE_DEPTH`` entries for the home round trip itself,
12 for the table's own cycles around it, 11 for the requests that wait for
the home request and completion ports when every request goes to the home,
and 2 kept for writebacks and releases. The round trip ``R`` is counted at the ports, from the cycle of
``hom_req_valid`` to the cycle of ``hom_cmp_valid``. An entry that goes to the
home is held from its claim at C2 until C6 (4 cycles when its bank queue is
empty, more while older operations of the bank drain), for the ``R`` cycles of
the round trip, and from H0 until it is freed (at most 4 cycles, more when
the completion waits behind an older completion of its stream or a recall
beat). An entry freed in one cycle can be claimed in the next. The first
count with 8 entries for the table's own cycles and 4-deep bank queues gave
0.988 requests a cycle in the full-load run, and 0.997 with 12 entries; the
remaining stalls were dispatch waiting for a full bank queue, so the bank
queues then held 8 operations.

A mix in which every request misses sends every entry to the home, and each
transfer also brings one beat to the completion port (its completion, or the
recall that its writeback answers). With 14 entries beyond the round trip,
any cycle that an entry lost to its bank queue, to stream order or to the
completion port then held the general head, and at a round trip of 31 the
I/O stack waited at its limit in about 100 of 40,000 cycles. The all-miss
run over three seeds held the full rate with 20 entries beyond the round
trip (deepest general queue 24 to 27) and with 22 (18 to 22), and missed it
with 16 and 18 (run area-03), and release 2.4 took 22. With snapshot reads
alone about 7.6 entries wait for the home request port and 5.9 for the
completion port beside about 37 in the pipeline and at the home, and the pool
of ``TABLE_DEPTH`` + 22 was still full now and then; each such cycle holds the
general head for good in that load (runs seeds-06 and area-06). The pool
takes 25.

``TABLE_DEPTH`` is 32 (see Units), so the main pool has 57 entries and the
index of the home tag is 6 bits wide. The full rate is claimed at this depth
for home round trips below 32 cycles. A general request lives at least
``R`` + 12 cycles from its transfer to its completion, and the I/O stack keeps
at most 60 outstanding, so at a greater depth the rate is capped at
60/(``R`` + 12) requests a cycle whatever the depth.

General queue at the full rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the full rate the I/O stack transfers one request a cycle. The general
queue (the register files, their read stage and the head buffer) grows by one
in a cycle in which a general request transfers and the head of the queue is
held, and shrinks by one in a cycle in which the head leaves and none
transfers. The head is held for one of two causes:

(a) fewer than three main entries are free;

(d) a writeback or release that reached the port before it still waits in
    the writeback queue.

Until release 2.5 the head was also held while its line was tracked and its
bank queue was full (cause b), or while the writeback dispatched beside it
took the same bank queue (cause c). Such a request is now parked (see Parked
requests). Every writeback or release takes a port cycle in which no general
request transfers, and cause (d) arises only while the writeback queue's head
itself waits, for a free entry or for its bank queue. So over any interval in
which the general queue is never empty, it grows by at most the holds of
causes (a) and (d), less the writebacks and releases that dispatch beside a
general request, less the cycles in which the stack sent nothing. Releases 1.0 and 1.1 moved
one operation a cycle, so in them a writeback's cycle served the writeback
and every hold added one request to the queue for good. That limited the
full rate to runs of some thousands of cycles (review row RV-3).

Cause (a) needs at least 55 live entries. An entry lives at most ``L``
cycles, ``L = R + 12`` when neither its bank queue nor the completion port
delays it, and at most ``L`` claims plus the requests waiting at dispatch
``L`` cycles earlier can fall within any ``L`` cycles, because requests
transfer one a cycle. With ``R`` at most 31, ``L`` is at most 43, so the pool
holds a general request only when requests were already waiting at dispatch,
or when entries lived longer than ``R + 12`` by more than the 12 entries to
spare. Starting from an empty
queue, cause (a) therefore follows only from an entry delayed past its
budget: a request parked or waiting in a bank queue that drains slowly
behind snoops (at most 12 cycles for each read, see Request slot), a
completion that waits behind recall beats or an older completion of its
stream, or a home request that waits for the port or a credit.

Each hold of cause (a) or (d) is drained by a later writeback or release
that dispatches beside a general request. In a mix whose ownership requests miss
in a full directory, every allocation evicts a line, and its recall is
answered by a writeback or release, so writebacks come at the rate of
allocations. A mix with no allocations at all (snapshot reads, hits and
untracked lines only) has no writebacks to drain a hold. Its entries do not
wait for recall beats, so only bank, port and stream delays could hold it,
through cause (a), and the general queue then keeps what they add. Over 80,000 cycles at
a round trip of 31, release 2.4's full-load run held the general head 26 to
257 cycles a run for causes (a) to (d) and dispatched about 19,800
writebacks, and the deepest general queue over 40 seeds was 17 (run
seeds-04).

With snapshot reads alone, every one a miss, a snoop every other cycle and a
round trip of 31, release 2.5's bank queues of 7 held the general head for a
full bank queue 0 to 16 times in 400,000 cycles, and with no writebacks to
drain them the I/O stack waited at its limit in 5 of 24 seeds (run seeds-06).
With parked requests no request waits for its bank queue at the head of the
general queue, the pool is never full, and the load holds the full rate in
40 of 40 seeds of 40,000 cycles, 24 of 24 of 400,000 and 4 of 4 at a depth
of 64 (run seeds-07).

In the all-miss loads three ports carry one beat a cycle: the inbound port,
the home request port (every general request and every writeback or release
goes to the home) and the completion port (every transfer brings one beat,
the completion of a general request or the Recall that a writeback answers).
A port that sends in every cycle in which it has something to send never
makes up a cycle in which it had nothing, and while the I/O stack offers a
request in every cycle the general requests outstanding never fall below the
count reached as the run starts. In the mix in which every ownership miss
evicts, a third of the inbound beats are writebacks, whose Recall left
before them, so only about 27 general requests are in the pipeline and at
the home, and the rest wait, decided, for the completion port in their main
entries: about 11 completions and 2 home requests beside about 40 entries in
the pipeline and at the home, with the pool full in about 38% of the cycles.
A writeback then finds no free entry, the writeback queue fills and
``ios_req_ready`` falls. Over 40 seeds of 40,000 cycles 33 hold the full
rate, and over 16 seeds of 400,000 cycles one does (run seeds-07). This load
is not held (signoff/pending). A completion queue that recall beats pass,
with 16 beats and the present pool, held it in every seed run, but needs
245 um2 of synthesized area that the frozen outline does not have (run
area-06).

The I/O stack is held back when it has 60 general requests outstanding,
counted from the transfer at the port to the completion's transfer. At the
full rate, with ``R`` at 31, about 33 of them are past dispatch (in the
table, the home request queue or the completion queue), so the general
queue has room for about 27 before the stack is held back. The deepest
general queue since reset is readable in register GQ_PEAK.

Recall entry count
~~~~~~~~~~~~~~~~~~

A recall entry is held from the C5 that creates it to the C5 of the writeback
or release that answers it. The recall beat is at the port at most 4 cycles
after C5, the I/O stack answers within 4 cycles, and the answer reaches its C5
six cycles after it transfers, so an entry is held for at most 15 cycles.

Every recall is answered by a writeback or release that takes an inbound slot
of its own, and every eviction is made by a general request that takes
another. At one inbound request a cycle, evictions therefore come at most
every two cycles in all, 0.125 a cycle in a bank, and hold about 1.9 of the
bank's three eviction entries on average. Snoop recalls add at most another
0.125 a cycle in a bank, and all recalls together come at most 0.1875 a cycle
in a bank, which holds about 2.8 of its four entries. The fourth entry keeps
snoop recalls from being starved by evictions. A burst above these rates ends
in Retry or
RspRetry, never in a stall.

Snoop answer
~~~~~~~~~~~~

A snoop that needs no recall is answered at S5, six cycles after it is at
the port, which meets the six-cycle limit. This holds without contention,
that is with the snoop buffer empty of older snoops, no older snoop of the same
bank having read two cycles before, no snoop of the same line having moved to
S1 in the cycle before, no request slot of its bank open, a response credit
held and the response queue empty. A request delays a snoop only through the
request slot, when it has been held off through three snoops of its bank
(see Request slot). Otherwise the snoop wins arbitration and bars request
reads that would reserve a write in its S2 cycle. The bound does not
hold during BIST and the clear after it, while snoops wait in their buffers.

Immediate responses and deferred ones (RspIWb, RspIRel) wait in queues of
eight each in ``iodc_snoop_if``. When a response of each kind is ready, the
response register takes the kind that it did not last take from a queue. An
immediate response that goes to the register without waiting in its queue is
not counted as a turn, so a deferred response can wait through a run of such
responses, one for each cycle in which a snoop is decided. The rules
seen at the port are in the Kermesite-IODC interface, section Snoop response
order.

Request slot
~~~~~~~~~~~~

Without the request slot, snoops of one bank that move to S1 in pairs (two
in consecutive cycles, then two cycles off, the most that the rule for write
slots allows) bar every request read of that bank. Each snoop bars the cycle
in which it moves to S1, its S2 read two cycles later, and its write two
cycles after that, so the pairs leave no cycle free. Eight snoop buffers
freed six cycles after arrival let the mesh stop keep this up, and a request
then waited until the snoops thinned (about 1,500 cycles in a random run).

A request read at the head of a bank queue can start in cycle ``c`` when no
snoop of the bank moves to S1 in ``c``, none moved in ``c - 2``, and no
operation that read in ``c - 2`` writes in ``c``. While the head is held, a
run ends when no snoop of the bank moves for five cycles, and the fifth of
those cycles is then free. A run that reaches three snoops opens the slot,
and its fifth cycle is free. The runs count from the head's second cycle,
because ``read_held`` is a register. Enumerating every pattern of earlier
moves and every run state, with every snoop writing and the operation ahead
of the head writing in the head's second cycle, gives at most 12 cycles held
off before a free cycle (``model/request_slot.py``, run by ``make model``; the
same search without the slot finds no bound, and with runs of four gives 17).
The head's read therefore starts within 12 cycles of the cycle in which it
could first have read.

A snoop waits for the slot only when a request of its bank has already been
held off through three snoops of that bank, and then for at most five
cycles. Snoops behind it wait as well, because snoops move to S1 in order.
With no request waiting at a bank's head, the slot never opens, so the
6-cycle answer and the snoop rate are those of the release. An earlier form
of the slot opened after any run of four snoops of a bank, waiting request or
not. At the specified load it answered 8.8% of snoops in 8 to 14 cycles, and
with the mesh stop's credit turnaround at 8 cycles it held only 0.483 snoops a
cycle (review row EC-1).

Releases
~~~~~~~~

The request slot came after the RTL freeze of release 1.0, so release 1.1
added it to the routed database of release 1.0 as a functional ECO, together
with one kept entry of the main pool instead of two, which held the full rate
over the bench's window. Release 2.0 takes the slot into the RTL and replaces
the change of the kept entry by the dispatch of a writeback beside a general
request (see General queue at the full rate), with two entries kept again.
In release 1.1 the worst path ran from the snoop buffer's count through the
slot's OR of the four banks to the tag SRAMs' enables. In release 2.0 the
snoop interface takes the slot from one register, which is set from the next
state of the four banks' runs and so equals their OR in every cycle.

Completion ready path
~~~~~~~~~~~~~~~~~~~~~

``ios_cmp_ready`` is the one input not captured in a register. Its path runs
from the pin through one select to the completion register and to the
completion queue's read pointer and count, about 30 flip-flops. With the 470
ps south budget and 35 ps of setup uncertainty, 671 ps of the 1.176 ns cycle
remain for the select, the wire and the flip-flop setup, at the slow corner
with 5% OCV. A registered ready would carry at most one beat every two
cycles.

Bank access rate
~~~~~~~~~~~~~~~~

At full load a bank sees a quarter of the inbound requests (0.25 a cycle) and
a quarter of the snoops (0.125 a cycle). Each takes a read and a reserved
write slot, so 0.75 of the slots are used. Each snoop also bars one request
read start in its S0 cycle, which brings the bank to about 0.875 of its slots.
A writeback that ends a recall takes no slot. The bank queue of four absorbs
the short-term spread of addresses, and a request that finds it full is
parked (see Parked requests).

Credit loops
~~~~~~~~~~~~

The 8 snoop buffers at one snoop every two cycles allow a credit loop of 16
cycles, and the block uses 7 of them from the snoop at the port to the pulse
of its credit, so the mesh stop may take at most 8 from the pulse to the
snoop that uses the credit. A directed run of the release RTL held 0.4999
snoops a cycle at 8 cycles and 0.462 at 9 (review row EC-3). The 8 home completion credits at up to one completion a cycle
allow 8 cycles, of which the block uses 3. The saturating counters of 15
allow 15 cycles from a home request to the reuse of its credit, and 30 for a
snoop response. The mesh stop's share of each loop must fit the rest for the
full rate.

Reset and link reset
--------------------

``rst_n`` and ``presetn`` are caught asynchronously and released through a
two-stage ``iodc_reset_sync`` in their own domain, which ends in a plain
register clocked in that domain. Every other flip-flop takes a synchronous
reset from that register, because ASAP7 scan flops have no asynchronous
reset, and no clock-gate enable lies behind the synchronizer's asynchronous
set. A domain is therefore in reset from the first rising edge of its clock
after its reset port falls, and its registers take their reset values at the
edge after that. ``rst_n`` must stay low across at least two rising edges of
``clk``, because the outputs are quiet only from the second edge. A
``presetn`` pulse shorter than a ``pclk`` period still resets the bridge. In
test mode the synchronizer output follows the reset port. The select between
the two is an instantiated kit cell (``AO22x1``) that synthesis keeps as it
is, so that in functional mode the reset port reaches the domain only through
the synchronizer; mapped freely, the select was merged into the logic behind
it with a redundant term in the port (review row R2.5-3). Each reset is also
synchronized into the other domain, and the APB handshake is held in reset on
both sides while either reset is asserted.

The APB handshake is four-phase. The ``pclk`` half raises its request level
only while it sees the acknowledge low, and drops it when it sees the
acknowledge high, which ends the access. The ``clk`` half performs an access
when it sees the request rise, raises the acknowledge with the response and
drops it when it sees the request low. The two halves leave reset at
different times, and the ``pclk`` half may still hold the request of an
earlier access when the ``clk`` half is free again. After a reset of either
domain the ``clk`` half therefore takes a request only once it has seen the
request low, and the ``pclk`` half raises one only once it has seen the
acknowledge low. An access is thus performed at most once whatever the width
and phase of the reset pulse, and the request fields need no reset, since
they change only while the request is low.

``rst_n`` is a link reset. After it is released the block goes through this
sequence:

1. The synchronizer releases the ``clk`` domain after the third rising edge
   of ``clk`` that samples ``rst_n`` high, which is the third or fourth edge
   after the rise. Credit pulses sampled from the next edge on are counted.
2. ``iodc_mbist`` writes all-zero words to the 256 sets of the eight
   directory macros, all at once, through the BIST ports of the wrappers.
3. ``init_done`` rises, ``STATUS.ready`` is 1 and ``ios_req_ready`` rises
   when traffic is enabled.
4. Eight credits are pulsed on ``snp_req_crd`` and on ``hom_cmp_crd``, one a
   cycle.

A ``clk`` reset drops every ownership record, every entry and every queued
transfer. The neighbours drop their side of the channels with the same reset.
``presetn`` alone resets only the APB bridge.

BIST
----

``iodc_mbist`` runs March C- on all ten macros in parallel, on each macro's
own BIST port, with the elements w0 over all addresses, r0 w1 ascending, r1
w0 ascending, r0 w1 descending, r1 w0 descending and r0 over all addresses.
That takes ten operations an address, about 2,560 cycles for the 256-word
macros and 640 for the register files, which write all their columns under
BIST. A fail is recorded for each macro with the first failing address and
its macro. The directory clear follows, then ``init_done`` rises again.
``done`` and ``pass`` hold until the next start. The start conditions are
given in the Kermesite-IODC interface, section BIST. They include that no way
is owned, because the clear would erase the record of a line that the I/O
stack still owns. The block keeps a count of owned ways for ``owned_zero``.

``init_done`` is 0 from the start until the clear after the test ends, so
``ios_req_ready`` is low and no snoop leaves its buffer. The APB bridge is
opened by ``seq_done`` of ``iodc_mbist``, which rises at the end of the first
clear after ``rst_n`` and stays 1 through BIST, so the registers can be read
while the test runs. The initial credits are pulsed once after ``rst_n``,
never after a BIST.

Clocking and gating
-------------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 16 50

   * - Clock
     - Functional
     - Scan shift
     - Contents
   * - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - everything except the APB bridge
   * - ``pclk``
     - 5.0 ns (200 MHz)
     - 10 ns
     - APB bridge and its half of the handshake

The clocks are asynchronous. Both carry 35 ps setup and 8 ps hold uncertainty
in every mode. In mode ``func``, ``test_mode`` and ``scan_en`` are 0. In mode
``shift``, ``test_mode`` is 1 and ``scan_en`` is timed as a 100 MHz input, so
that its fanout to the clock gates' test pins is checked.

Every register group sits behind one ``iodc_clock_gate`` whose enable is the
group's functional enable or the domain's synchronous reset, so that resets
reach gated registers, and whose test pin is ``scan_en``. Table entries are
gated by their write enable, pipeline stages by their valid, counters by their
event and configuration by its write. At least 90% of flip-flops sit behind a
gate. There is one gating level only, so that the root tree, one gate and the
leaf tree fit the 350 ps insertion limit across the outline. Unit-level gates
are added only if the idle measurement needs them.

Macro enables are exactly the access strobes, so no macro is enabled at idle
or in a cycle without an access. The macros' clock pins hang on the register
tree, not on a tree of their own, so macros and flip-flops share the 80 ps
skew limit. Each macro has its own BUFx6f beside its clock pins, fed from the
ungated tree net that brings the pin nearest the registers' mean arrival less
30 ps. The early clock eases the 50 ps hold at the macro inputs and gives the
read a head start. The tree is built on M5 to M7 with strong LVT buffers, and its
leaf clusters, which hold 5 to 20 registers, are driven by BUFx6f.

LVT is the base flavour, RVT is used where slack allows, and SLVT only in
repair and on at most 25% of cells. The macros have typical-only timing views,
so the slow-corner slack of every path through a macro is an estimate.

Scan
----

The design has full scan with nine chains, eight balanced chains on ``clk``
and one on ``pclk``, stitched by location after the first global placement.
Once the clock tree is built, each chain keeps its flip-flops but is stitched
again leaf net by leaf net of the tree, in the order in which the first walk
meets each leaf, so that most links join two flip-flops on the same leaf and
need no hold buffer (run area-02). Only the reset synchronizers stay off the
chains, and no chain ends on a synchronizer's first stage. In the RTL ``scan_out`` is wired to ``scan_in``,
and the chains are made in the layout. The chains shift at 100 MHz.

The chains of the final layout, with their clocks, edges and polarities, are
written to the hand-off view ``iodc_scan.def`` (Kermesite-IODC integration
notes, section Scan chain file), and the own scan shift check reads them from
there. Spare flip-flops (``spare_<group>_<kind>_<n>``) are on no chain. Each has
D, SI, SE and CLK tied and QN open (section Spare cells).

Floorplan
---------

The outline follows from the routed area. At a table depth of 32 the
standard cells of the routed block, with scan flip-flops, repair and hold
buffers, the clock tree and taps, take about 11,400 um2 (run final-01). The
ten macros take 7,491 um2. At 54% utilization, counting standard cells and
macros over the core, the core needs about 34,980 um2. At 2:1 in whole rows
and sites that is a core of 264.60 by 132.30 um (490 rows of 4,900 sites),
inside a die of 266.76 by 134.46 um (35,869 um2) with a 1.08 um margin. This
outline is frozen with the RTL, and the routed block of run final-04 fills
53.9% of its core. Release 2.0 filled 56.8% of it with its larger table.
Release 2.1 maps the same RTL with the library's small-drive cells and needs
fewer hold, tree and tap cells, and fills 52.6% (runs area-01, area-02 and
signoff-15), so the specification's 54% is a ceiling that the layout meets
with 480 um2 to spare. Release 2.2 adds 88.9 um2 of spare cells and fills
52.9% (run signoff-17).

The first budgets were too small. The plan's 8,500 um2 counted 9,000 scan
flip-flops where the netlist has about 12,200, so the core of run placed-01
was overfilled. The next outline, 259.20 by 130.68 um, was sized from the
placed area (9,670 um2, run placed-03) with 730 um2 for the tree and hold
buffers, and the routed block reached 57.4% in it (run final-01), because
the tree and about 2,400 hold buffers took 2.6 points after placement.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Object
     - Size (um)
     - Place
   * - Tag macros T0 to T3
     - 16.72 x 84.0
     - Flush with the north edge. T0 flush west (MY, pins east), T1 about
       45 um in (R0, pins west), T2 about 45 um from the east edge (MY, pins
       east), T3 flush east (R0, pins west). Banks 0 and 1 work between T0
       and T1, banks 2 and 3 between T2 and T3.
   * - State macros S0 to S3
     - 8.36 x 42.0
     - In their bank region, flush with the south edge, pins toward the bank
       logic.
   * - Queue register files Q0, Q1
     - 8.36 x 28.0
     - South edge, centre, pins toward the queue logic.

All macro pins are on the west side in R0 (M4), so the orientation is chosen
only to face the logic. The transaction table fills the centre between T1 and
T2. The snoop and home logic lies along the north edge of the centre, the
queue, dispatch and completion logic along its south edge, and the APB bridge
at the west edge. Traffic between the centre and the bank regions passes
through the band, about 44 um tall, below the tag macros.

The ``ios_*`` pins, ``clk`` and ``rst_n`` are on the south edge centre, the
``snp_*`` and ``hom_*`` pins on the north edge centre, and the ``apb_*`` pins,
``pclk``, ``presetn``, the scan pins and ``test_mode`` on the west edge below
T0. Signals are routed on M1 to M7.

Spare cells
-----------

The block carries spare gates and flip-flops, so that a small logic fix after
tapeout needs new metal and vias only and keeps every base layer. The spares
are placed in groups, all alike, spread over the standard-cell rows.

A group holds the cells below. The gates are the forms that a fix to this
logic most often needs: an inverter and a buffer for polarity and drive, NAND
and NOR, the AOI and OAI forms that the netlist uses most (OAI22 alone is one
cell in five), and an XNOR for a compare. Two scan flip-flops give a register
bit each. SDFHx1 is the design's only flip-flop apart from the reset
synchronizers, so a spare can take the place of any of its registers. The
cells are RVT, as 93% of the netlist is, and a new gate of a faster flavour
would need new base layers.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Inputs
   * - SDFHx1
     - 2
     - D, SI, SE and CLK low
   * - INVx2, BUFx2
     - 2, 1
     - low
   * - NAND2xp5, NOR2xp33
     - 2, 2
     - NAND high, NOR low
   * - AOI21xp33, OAI21xp33
     - 1, 1
     - AOI low, OAI high
   * - AOI22xp33, OAI22xp33
     - 1, 2
     - AOI low, OAI high
   * - XNOR2xp5
     - 1
     - low
   * - TIEHIx1, TIELOx1
     - 1, 1
     - none; they drive the group's tied inputs

NAND and OAI inputs are tied high and all others low, so that every output
rests at a defined level and no input floats. Outputs are left open. A group
takes 17 cells and 1.78 um2. Every spare cell is kept from optimization, so
that no repair step sizes, moves into a buffer tree or removes it.

The flip-flops' clocks are tied low too, and they are on no scan chain. A fix
that uses a spare flip-flop joins its clock to the nearest leaf net of the
clock that the new register needs, gated or not, which is a metal change like
the rest of the fix. The first build hung them on the ungated ``clk`` tree,
so that a fix would change no clock net, but the leaf buffers that reached a
flip-flop in every tile then ran in every cycle, and the spares took 0.33 mW
at idle, a quarter of the block's idle power (run signoff-16).

The core is cut into 10 by 5 tiles of 26.46 um square, and each tile with
standard-cell rows gets one group, at the row place nearest the centroid of
its rows. Every tile has rows, so there are 50 groups: 850 cells and 88.9 um2,
0.25% of the core. With a group at each tile's centre, no row place would be
more than one tile pitch (26.5 um, Manhattan) from a group. Where macros fill
part of a tile, its group moves toward the rows that remain, and the largest
distance from a row place to a group's centre is 29.8 um (run signoff-17).
The own spare check (``make check-spares``) holds it at 32 um. The bank
regions between T0 and T1 and between T2 and T3 hold six groups each, the
centre between T1 and T2, where the transaction table lies, holds 30, and the
band below the tag macros and the corners hold the other eight.

The groups are placed after global placement, when the logic has found its
places, and detailed placement then legalizes them with the rest.

A fix that uses a spare is written as a stage on the routed database of the
release that it mends, as ``flow/metal.tcl`` is for release 2.3's clock feed
moves. The stage takes the
nearest group that still has the cell it needs, clears the cell's keep flag
and that of its tie net, disconnects the inputs from the ties and connects
them and the output to the nets of the fix. It then destroys the wires of
every net whose pins changed, the tie net included, and routes them again
with the incremental global router and the detailed router. Cells, places
and fill stay as they are, so the change is metal-only, and sign-off's
``frozen`` check with ``base_layers`` kept holds it to that. The spare check
then counts the used spares apart, names each with its group, and gives the
reach of the unused ones of each kind, and the DRC draws must cover every
window that holds a used spare. A used spare is RVT and slow: release 2.3
tried a spare BUFx2 in the clock feeds of two macros, where it added 45 to
61 ps at SS against the 12 to 19 ps that they lacked, and moved the feeds
to other tree nets instead (run metal-01).

Power grid and bumps
--------------------

The grid has M1 and M2 followpins, M5 and M6 straps, thin M7 straps and M8
and M9 meshes. M8 and M9 carry power only. M7 carries signals between its power
straps: 0.544 um wide, one of each rail every 10.8 um, about a tenth of the
layer's tracks. They join the M6 straps to the M8 mesh. The first grid joined
M5 to M8 by via stacks instead, and the landing pads of those stacks broke the
DRC deck's maximum M6 width and its V7 enclosure, so the plan's M7 left wholly
to signals gave way to these straps.

Each rail has an M8 strap every 5.4 um and an M9 strap every 5.6 um, all 1.6
um wide, so that a bump's 20 um square holds about a dozen crossings of its
rail's straps. The straps were sized for the IR budget from an early drop run
on the placed design, before routing.

The SRAMs draw most of the power in small footprints: a register file draws
about 5.9 mW (its Liberty power under full load and the figure below, run
irdrop-06) on 8.4 by 28 um, about thirteen times the block's mean density.
Over each macro and its halo the grid therefore has its own M5 straps, one of
each rail every 2.16 um, on the macro's M4 supply stripes, and its own M6
straps, one of each rail every 2.7 um, which meet the M7 straps. With the core
straps alone, a register file's current crossed to M6 through a few vias of
one M5 strap, and sign-off measured a drop of 2.75% there.

Bumps lie on a 50 um grid offset 25 um from the die's lower-left corner.
A bump is VDD where its two grid indices sum to an even number and VSS
elsewhere. On the frozen outline this gives fifteen bumps, eight VDD and
seven VSS.

.. list-table:: Bump map of the frozen outline (x and y in um)
   :header-rows: 1
   :widths: 10 10 10 10 10 10

   * - y
     - x 25
     - x 75
     - x 125
     - x 175
     - x 225
   * - 125
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 75
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 25
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

Each bump is modelled as feed points at every crossing of its rail's M9
straps with its M8 straps within a 20 um square centred on the bump. The
sign-off configuration lists these points; they are generated from the final
layout, and a check compares them with it.

IR budget
~~~~~~~~~

Static drop is limited to 3% of the supply on each rail at 1.25 times
full-load power. Drop is proportional to current, so this equals
2.4% at full-load power, 16.8 mV of the 0.70 V typical supply, and the drop
is signed off at that figure. The macros are taken at their full access rate
(4.0 mW for each tag macro, 1.5 mW for each state macro and 1.2 mW for each
register file, 24.4 mW in all), so every drop figure is an estimate. With
seven or eight bumps a rail a light mesh can exceed the budget, which is why
the M8 and M9 meshes are sized from the early drop run.

Power targets
-------------

Power is measured at TT from the activity of the testbench's workloads: full
load (a request every cycle and a snoop every other cycle), quarter load and
idle (clocks running, no traffic). Idle standard-cell power must be at most
15% of full load and quarter-load standard-cell power at most 40%.
