Kermesite-IODC design review
============================

The plan of Kermesite-IODC was reviewed before design work from the
requirements and the plan alone, and each finding came with a failing case.
The first review gave items DR-01 to DR-17, a second review gave cases R2-1 to
R2-6, the protocol models gave MC-1 to MC-9, the first runs gave CH-1 to
CH-13, the review of the first full pass gave FP-1 to FP-5, the review of
release 1.0 gave RV-1 to RV-3, the review, bench and sign-off of ECO 1
gave EC-1 to EC-10, the review of release 1.1 gave RV-4 and RV-5, and the
review of the change of release 2.0 gave R2.0-1 to R2.0-6, the area
recovery of release 2.1 gave R2.1-1 and R2.1-2, and the hand-off additions of
release 2.2 gave R2.2-1 to R2.2-5, and the reading of release 2.2's records
and the metal-only change of release 2.3 gave R2.3-1 to R2.3-11, and the
defects found in release 2.3's RTL and documents gave R2.4-1 to R2.4-5, and the
long runs of the all-miss load on release 2.4 and the sign-off of release 2.5
gave R2.5-1 to R2.5-3, and longer runs of the all-miss load on release 2.5
and the parked-request trial gave R2.6-1 to R2.6-3, and two one-line faults
put into release 2.5's RTL that passed every bench run gave R2.6-4, and the
parked requests of release 2.6 and the bench cases added for them gave
R2.6-5 and R2.6-6. Each row gives
the case, its severity, the fix adopted in the specification or the reason for
none, and the test or run that covers it. A state names what was run: the two
Murphi models (``make model``), the bench's twelve runs in Verilator and the
four-state simulator, the own netlist checks of run final-04, and the whole
sign-off runs signoff-01 to signoff-10 and, for releases 2.0 to 2.5,
signoff-13, signoff-15, signoff-17, signoff-19, signoff-21 and signoff-26.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 17 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - DR-01
     - serious
     - A request evicts V at C4 and rewrites the way at C5. A snoop for V
       that matches the table before the recall entry exists and reads the
       set after the rewrite answers RspI while the I/O stack still owns V. A
       writeback claimed in the snoop's S1 cycle leaves the same gap.
     - Operations compare their line with the line and victim addresses of
       the operations of their bank that pass C5 between their match and
       their decision, and a victim match counts as a recall entry hit.
     - pipeline model and test ``races``, snoop to the victim at every cycle
       offset from the evicting request
     - model and bench passed
   * - DR-02
     - serious
     - Two requests read one set a cycle apart. The second works from the
       stale word, takes the same invalid way and overwrites the first
       allocation, since each write replaces all four ways.
     - A write slot is reserved when a read wins arbitration, and the
       operation in C5 forwards its word to the one in C4 on the same set.
     - pipeline model (probe ``pipe_forward``) and test ``races``, same-set
       requests and snoops 0 to 3 cycles apart
     - model and bench passed
   * - DR-03
     - serious
     - With pending and recalling states in the state macro an ownership miss
       costs 3 or 4 bank accesses, over one a cycle in a bank, and a snoop
       that wins the bank stalls the pipeline, so the rate falls near 0.89.
     - The macros hold only invalid and owned lines, lines in flight live in
       the table, and each bank has a queue of four.
     - test ``workload``, ``inbound_per_cycle`` at least 1.0 with snoops at
       0.5
     - bench passed
   * - DR-04
     - serious
     - Two-beat recalls and a completion for each writeback need 4
       completion beats for 2 requests once the directory is full, halving
       the rate.
     - One-beat recall naming the location, grants and commits naming the
       way, no completion for writebacks and releases.
     - test ``workload`` with the directory full, printing eviction, recall
       and Retry counts
     - bench passed
   * - DR-05
     - serious
     - A registered ``ios_cmp_ready`` cannot decide hold or load at the edge
       of the transfer, so at most one completion leaves every two cycles.
     - ``ios_cmp_ready`` selects the next state of the completion register
       directly, between states prepared for ready high and low.
     - bench, one completion a cycle with ready high and none lost or
       repeated under random ready, and placed timing of the path at SS
     - bench and sign-off slack passed
   * - DR-06
     - serious
     - Eight snoops deferred behind posted writes that wait on one home
       request hold all snoop buffers, and the home needs a snoop to this
       block to serve that request.
     - A waiting snoop frees its buffer and credit at once. Since R2-1 a
       snoop waits only in a recall entry.
     - message model (deadlock) and test ``races`` with more than 8 snoops
       waiting on recalls
     - model and bench passed
   * - DR-07
     - serious
     - Posted writes linked behind a recall entry fill the pool, dispatch
       stalls, and the writeback that would end the recall waits behind them
       in the same queue.
     - Writebacks and releases have their own queue, served first. A request
       that matches any entry for its line completes with Retry and is never
       linked.
     - message model (deadlock) and test ``races`` with the pool full and a
       recall outstanding
     - model and bench passed
   * - DR-08
     - serious
     - 46 usable entries against an entry life of the round trip plus 7
       cycles give 0.85 of the rate at a round trip of 47, under the depth
       of 48.
     - ``TABLE_DEPTH`` entries serve the round trip itself, with 8 entries
       for the pipeline cycles and 2 for writebacks on top. The round trip is
       measured at the ports.
     - test ``workload`` at a round trip of ``TABLE_DEPTH`` less one
     - bench passed
   * - DR-09
     - minor
     - Five lines in one set with four still at the home. Pseudo-LRU may
       recall a line that the I/O stack does not yet own.
     - Ways with a table entry in flight are pinned, and a request that finds
       every way pinned completes with Retry. Extended by R2-5.
     - pipeline model and test ``races`` with five same-set lines in flight
     - model and bench passed
   * - DR-10
     - minor
     - Two copies of the snoop address register each drive half of the
       entries.
     - Four copies, each driving at most a quarter.
     - synthesis keeping the copies and placed timing of S1
     - sign-off slack passed
   * - DR-11
     - serious
     - State words are unknown after power-on, so a request can take a random
       word as an owned way and recall a line never held. A mid-traffic
       ``clk`` reset leaves stale ways.
     - All sets are cleared through the BIST write path before the ports open
       and credits are pulsed. A ``clk`` reset drops every ownership record.
     - four-state reset simulation and test ``reset_clk`` in mid-traffic
     - bench and reset simulation passed
   * - DR-12
     - serious
     - Register groups gated by their functional enable never see the
       synchronous reset, so configuration stays unknown and entries survive
       a reset.
     - Every clock gate's enable includes the domain's synchronous reset.
     - four-state reset simulation and test ``reset_clk`` checks entries and
       counters cleared
     - bench and reset simulation passed
   * - DR-13
     - serious
     - Resetting one side of the APB toggle handshake leaves the other side's
       toggle set, so the last access is replayed or a write is reported done
       and lost.
     - Both sides are held in reset while either reset is asserted, and an
       access during a ``clk`` reset ends with ``apb_slverr``.
     - tests ``reset_pclk`` and ``reset_clk`` mid-access, each with an access
       in the first cycle after the reset
     - bench passed
   * - DR-14
     - serious
     - A ``clk`` reset alone drops captured snoops, leaves the mesh stop with
       extra credits, zeroes the home request credits for good and lets stale
       home completions reach reused entries.
     - ``rst_n`` is a link reset for all three channels, the neighbours clear
       their side, and credits are pulsed after the clear.
     - test ``reset_clk`` with neighbour models that follow the link reset
     - bench passed
   * - DR-15
     - serious
     - A BIST start during traffic overwrites the directory and queued
       requests and leaves every way invalid.
     - BIST starts only with traffic disabled and the block empty, else
       ``apb_slverr``, and the directory is cleared after it. Extended by
       R2-6.
     - test ``bist``, a start during traffic gets ``apb_slverr``, then BIST
       and traffic
     - bench passed
   * - DR-16
     - minor
     - About 5,000 hold buffers at the 1,004 macro inputs and 2,500 at
       flip-flops are missing from the area estimate.
     - 8,500 um2 of standard cells budgeted. Run placed-01 overfilled that
       core (63.2%), so the outline is now sized from the placed area
       (Kermesite-IODC specification, section Floorplan).
     - utilization check of each placed run, and the routed area
     - passed, 53.9% in run final-04; 56.8% in release 2.0 (row R2.1-1),
       52.6% in release 2.1
   * - DR-17
     - risk
     - With about five bumps a rail a light mesh is expected to drop about 3%
       against the 2.4% budget. Not shown as a failure.
     - The M8 and M9 meshes are sized from an early drop run on the placed
       design.
     - sign-off IR drop check at the first full pass
     - passed, 1.59% in run signoff-04 with the bumps' feed points
       (estimate); 2.75% failed in run signoff-03 (row CH-8)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 17 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - R2-1
     - serious
     - Two stacks each own the line that the other's older posted write is
       waiting for at the home. Each defers the home's snoop behind its own
       younger, uncommitted write, so neither ownership request completes.
     - No snoop waits behind a posted write. A snoop on a held line recalls
       it, and the held write and the younger requests of its stream
       complete with Retry.
     - message model (deadlock, probe ``msg_snoop_defer``) and test
       ``races``, snoop to a line whose posted write waits for commit behind
       an older write at the home
     - model and bench passed
   * - R2-2
     - serious
     - Evictions hold every recall entry, and a snoop on an owned line has no
       allowed answer. Stalling it blocks a later snoop whose conflict
       response the home needs, and the filled queues block the writebacks
       that would free the entries.
     - RspRetry when no recall entry is free or the recall already has a
       waiting snoop. Evictions may use only three of a bank's four recall
       entries.
     - message model (deadlock) and test ``races``, evictions holding a bank's
       eviction entries, then snoops to owned lines of that bank
     - model and bench passed
   * - R2-3
     - serious
     - A younger posted write that has allocated a way and gone to the home
       is retried with its stream. The home still grants the line, the way
       stays owned while the I/O stack holds nothing, and a later recall of
       that way is never answered.
     - A retried entry with a way keeps it until CmpGrant and then completes
       RetryGranted naming the way, so the I/O stack owns the line and can
       answer a recall.
     - message model (ownership, probe ``msg_retry_granted``) and test
       ``races``, older write retried while a younger one is at the home,
       then a snoop and an eviction on its way
     - model and bench passed
   * - R2-4
     - serious
     - A data write is retried after the flag write of the same stream has
       passed the port. Retrying only the requests already in the table lets
       the flag commit first, and nothing marks the reissued data write.
     - Attribute bit 49 is the restart marker. After a Retry the stream's
       requests complete with Retry until one arrives with the marker.
     - message model (order, probe ``msg_restart_marker``) and test
       ``races``, data and flag writes with the data write meeting a recall
     - model and bench passed
   * - R2-5
     - serious
     - Two misses read one set a cycle apart with three ways pinned. The
       second picks its victim before the first allocation reaches the table
       and evicts a line never granted, so two grants name one way.
     - A way hit or allocated by the older operation on the set in C5 counts
       as pinned.
     - pipeline model (probe ``pipe_pin_bypass``) and test ``races``,
       same-set misses one cycle apart with three ways pinned
     - model and bench passed
   * - R2-6
     - serious
     - BIST starts with traffic disabled and the block empty while a line is
       still owned, erasing its record. A later snoop is answered RspI while
       the I/O stack holds the modified line.
     - BIST also requires that no way is owned, from a count of owned ways,
       and software drains the I/O stack's lines first.
     - test ``bist``, start refused with a line owned and accepted after it
       is written back
     - bench passed

Model checking
--------------

The message model runs the I/O stack, the block, the home and one other agent
as atomic message steps on one directory set, and checks ownership, data,
stream order and progress. The pipeline model runs one bank cycle by cycle with
the table entries it reads and writes, and checks that its stalls, forwarding
and compares give the answers of the atomic steps. Each row below is a
counterexample that the models give with one rule of the design turned off.
The probe named in the row turns that rule off and must fail, and the rule is
stated in the specification.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 17 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - MC-1
     - serious
     - A snoop deferred behind a posted write awaiting commit, with the other
       agent deferring likewise behind its own write, leaves two requesters
       with no transfer possible.
     - No deferral (R2-1). The snoop recalls the line and the held write
       completes Retry.
     - probe ``msg_snoop_defer``, and a bench test with two requesters in that
       order expecting the recall, Retry for the write and no hang
     - model and bench passed
   * - MC-2
     - serious
     - A recall made at C5 in the cycle in which a request for its line is
       dispatched, with the request's read delayed by a snoop, is missed,
       and an ownership request goes to the home for a line still owned. A
       voluntary writeback meets the same gap and finds no way.
     - Dispatch compares with the operation in C5 of the same cycle and the
       bank queue entry keeps the result. The writeback is taken as the
       recall's answer.
     - probe ``pipe_c2_watch``, and a bench test with a recall or eviction at
       C5 in the dispatch cycle and a snoop to another line one cycle
       later
     - model and bench passed
   * - MC-3
     - serious
     - A snoop decides at S3 to take back a granted, undelivered way while the
       completion picker issues the Grant. The I/O stack then owns the line
       at a way the directory shows invalid.
     - The entry locked at S1 is not issued until the snoop's C5, and it
       completes Retry.
     - probe ``pipe_hold_held_new``, and a bench test with the grant one or
       two cycles before the snoop's S3 and ``ios_cmp_ready`` high
     - model and bench passed
   * - MC-4
     - serious
     - A request already marked for retry is retried again by a snoop and
       marks the reissued requests of its stream. The request carrying the
       restart marker completes RetryGranted and the stream retries for
       good.
     - A second retry changes only the entry's own completion, with no
       marking and no new retrying state.
     - probe ``msg_retry_once``, and a bench test of that sequence expecting
       Retry for the old request and Grant for the reissued one
     - model and bench passed
   * - MC-5
     - serious
     - Two snoops of one bank captured two cycles apart. The second reads in
       the write slot of the first, a read and a write in one cycle of a
       single-port macro.
     - A snoop is held in S0 for a cycle when a snoop of its bank moved to S1
       two cycles before.
     - probe ``pipe_snoop_spacing``, and a bench test with two snoops to one
       bank two cycles apart, the first to a held line
     - model and bench passed
   * - MC-6
     - serious
     - Two snoop recalls a cycle apart both count the last free recall entry
       of their bank, and the recall entries overflow.
     - The free count at C4 and S3 leaves out the entry taken by the operation
       in C5.
     - probe ``pipe_recall_bypass``, and a bench test with the bank's recall
       entries one short of full and two snoops to held lines a cycle
       apart
     - model and bench passed
   * - MC-7
     - serious
     - A Recall names a location that the I/O stack gave up with a writeback
       not yet arrived, and the I/O stack has no valid answer.
     - The I/O stack drops such a Recall, and the block takes the writeback as
       its answer.
     - probe ``msg_stale_recall``, and a bench test with a voluntary WbMod held
       at the port while an ownership miss evicts its line
     - model and bench passed
   * - MC-8
     - serious
     - A request overtakes the I/O stack's own queued release of the same
       line, hits, and pins the way that the release then finds.
     - I/O stack obligation to send a writeback or release before any later
       request for the line.
     - probe ``msg_writeback_first``, and a check of the testbench's I/O stack
       with a Release and a RdCur of one line
     - model and bench passed
   * - MC-9
     - serious
     - Recall answers wait while ``ios_req_ready`` is low and a second recall
       needs another, overflowing the I/O stack's writeback buffer.
     - I/O stack obligation to take every beat while ready is low and to keep
       room for an answer to every recall entry.
     - probe ``msg_stack_buffer``, and a bench test with ready held low while
       two recalls are issued
     - model and bench passed

The figures below are those of the run recorded in Protocol models, section
Running, made with four verifier threads on a loaded machine. Every check
ended with no error. A second run of ``make model`` gave the same state
counts, and in a run of ``make model-probes`` each of the thirteen probes
ended in its counterexample.

.. list-table::
   :header-rows: 1
   :widths: 16 48 18 10

   * - Check
     - Configuration
     - States
     - Time
   * - ``msg``
     - one way, two lines, with liveness
     - 2,591,374
     - 162 s
   * - ``msg_2way``
     - two ways, two lines, safety and stuck states only
     - 5,015,249
     - 57 s
   * - ``pipe``
     - two ways, three lines, one snoop in flight, bank queue of two
     - 2,613,707
     - 52 s
   * - ``pipe_snoops``
     - two ways, three lines, two snoops in flight, bank queue of one
     - 9,620,392
     - 205 s

The message model holds three main entries, two recall entries, one snoop
buffer, two streams and one-entry queues. It leaves out untracked lines,
reserved opcodes and error responses, parity errors, resets and BIST, all but
one snoop type, more than one set or bank, and more than one snoop outstanding
for a line. The liveness check of ``msg_2way`` did not finish within the
300 s limit and was removed from that run. The pipeline model holds one bank
with one set of two ways, two main entries, one writeback entry and two recall
entries. It leaves out RdCur and WrPosted as opcodes of their own, more than
two snoops in flight, stream order, home timing and the pseudo-LRU state.
Neither model has the RspRetry answer to a held entry that a snoop did not
lock at S1, because the message model's steps are atomic and the pipeline
model retries held entries by line, nor the hold of a snoop behind one of the
same line a cycle earlier.

Changes after the first runs
----------------------------

These changes to the plan came from the specification work, the first
synthesis and the first bench runs. Each was checked against the same failing
case as a review finding.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 17 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - CH-1
     - serious
     - Writebacks and general requests share ``ios_req_ready``. With the
       general queue full, a stack whose requests wait at the home for lines
       that a second stack must recall cannot accept the writebacks that
       answer the second stack's recalls, and the two stacks deadlock.
     - The I/O stack keeps at most 60 general requests outstanding, so the
       64-entry general queue never fills and ready falls only for the
       writeback queue.
     - bench, every run (the stack model keeps the bound; an RTL assertion
       fires on a general queue overflow)
     - bench passed
   * - CH-2
     - minor
     - Home opcodes equal to the inbound ones leave ``hom_req_data[43]``
       constant, RspError 6 leaves ``snp_rsp_data[3]`` constant, and a 7-bit
       index leaves the top index bit constant below 64 entries. Sign-off
       fails constant outputs.
     - Home opcodes coded apart, RspError 15, and a home tag of source ID,
       generation bit and an index as wide as the pool needs.
     - sign-off structure check on the final netlist
     - sign-off structure passed
   * - CH-3
     - serious
     - The first synthesis counted 64,400 standard cells at ``TABLE_DEPTH`` 48, far
       above the planned 48,000, and the plan's 8,500 um2 cell budget
       overfilled the core (63% in run placed-01).
     - ``TABLE_DEPTH`` 32, the lowest accepted depth, and a cell budget of
       10,400 um2 for the outline.
     - runs placed-01 to placed-05, floorplan check
     - passed (placed runs)
   * - CH-4
     - serious
     - With ``TABLE_DEPTH`` + 10 entries and bank queues of 4, the full-load
       run reached 0.988 requests a cycle. Entries lived longer than the
       round trip plus 8 cycles, and dispatch waited for full bank queues.
     - Main pool of ``TABLE_DEPTH`` + 14 and bank queues of 8.
     - test ``workload``, ``FIGURE inbound_per_cycle``
     - bench passed (1.000)
   * - CH-5
     - serious
     - A snoop in every cycle that the credits allow, all to one bank, bars
       that bank's request reads (a snoop in S0 stops a request read), so
       writebacks that answer recalls wait in the bank queue and general
       requests wait up to about 1,500 cycles. It drains when the snoops
       thin, but no credit-legal traffic may starve a request.
     - Listed as a weakness in release 1.0. Fixed by ECO 1: the request slot
       bounds a request read's wait behind snoops to 12 cycles (rows EC-1
       to EC-4).
     - ECO 1 bench test of the flooded bank, ``make model``
     - fixed in release 1.1
   * - CH-6
     - serious
     - Sign-off's crossing check of run signoff-01 (and a later run on the
       layout of commit adea97d) failed the reset scheme: the raw resets
       reached the clock-gate enables through the asynchronous set of the
       reset synchronizers' second stage, which is no flip-flop path.
     - Each reset synchronizer ends in a plain register, which alone drives
       its domain's synchronous resets and clock-gate enables. Reset takes
       effect one clock edge later and is released one edge later; the
       specification's and interface's reset timing and the bench's
       ``apb_rdata`` check follow.
     - sign-off ``crossings`` on the final layout; tests ``reset_clk`` and
       ``reset_pclk``
     - bench passed; sign-off crossings passed in runs signoff-03 and
       signoff-04
   * - CH-7
     - serious
     - Sign-off's DRC of run signoff-01 found 309 markers (maximum M6 width,
       V7 enclosure) on the grid's via stacks from M5 to the 1.6 um M8
       straps, whose M6 and M7 landing pads the deck does not allow.
     - M7 straps of 0.544 um, one of each rail every 10.8 um, join the M6
       straps to M8, and no stack runs from M5 to M8. M7 is no longer left
       wholly to signals; the straps take about a tenth of its tracks.
     - sign-off ``drc`` on the final layout, in three draws of windows
     - passed in runs signoff-03 and signoff-04, and two further draws
   * - CH-8
     - serious
     - Sign-off's drop check of run signoff-03, fed at the bumps' crossings,
       failed on VSS (2.75% against 2.4%) at a register file's supply pin:
       an SRAM draws its Liberty power on top of the specification's figure
       (5.9 mW on 8.4 by 28 um for a register file), and the current reached
       M6 through the vias of one M5 strap.
     - Over each macro the grid has its own M5 straps every 2.16 um and M6
       straps every 2.7 um; the early drop run counts the SRAMs' Liberty
       power as sign-off does.
     - sign-off ``ir`` on the final layout; early drop run ``make irdrop``
     - passed, 1.59% in runs signoff-04 and signoff-06 (estimate)
   * - CH-9
     - minor
     - Working through a surviving mutant (a tag write forced on, number 21
       of the sign-off draw) showed that a request read starts in the cycle
       an older operation reserved for a write it does not make, while the
       bank port rule said that no read starts in a reserved cycle.
     - The rule now says what the RTL does: a request read keeps off every
       cycle in which an operation writes and can start in the cycle of one
       that does not write. A snoop read still keeps off every cycle that
       may be written. The stale-read argument is unchanged, since a cycle
       without a write changes no word.
     - tests ``workload`` and ``races``; the mutant is caught by the check
       of row CH-11
     - bench passed
   * - CH-10
     - minor
     - The specification orders neither deferred snoop responses (RspIWb,
       RspIRel) against immediate ones nor bounds how long one kind waits
       behind the other. The RTL takes the two kinds in turn, but a design
       that always preferred one kind would pass the bench (mutant 104 of
       the sign-off draw survives).
     - The interface states when each kind is ready and two rules on how
       they pass each other: no two deferred responses in a row while an
       immediate one waits, and a deferred one next after an immediate
       response that waited, while a deferred one waits. The order is
       otherwise free. The bench checks both rules on every response.
     - bench check of the response order in every run; test ``races``,
       credits held back while both kinds wait
     - bench passed; mutant 104 caught
   * - CH-11
     - minor
     - A tag write forced on after a RdCur miss (mutant 21 of the sign-off
       draw) delays the next request read of the bank by a cycle and passes
       the bench, because no latency of a request was fixed.
     - The interface fixes the latency of a RdCur miss to its home request
       at 7 cycles without contention, including behind RdCur misses of
       its bank one or two cycles before, which write nothing.
     - bench check of the snapshot read latency; test ``races``, the bank
       port rule in every bank
     - bench passed; mutant 21 caught
   * - CH-12
     - minor
     - A directory hit that completes a cycle late passes the bench, and so
       does an ownership miss, writeback or release that sends its home
       request a cycle late, or a completion a cycle late after its home
       completion, because only the RdCur miss and the snoop answer had a
       fixed latency.
     - The interface fixes these latencies without contention: 7 cycles from
       an ownership miss, writeback or release of a tracked line to its home
       request, 8 from a hit to its completion and 3 from a home completion
       to the completion it causes. The conditions of a lookup without
       contention are stated once for every request.
     - bench checks of the request latencies in every run; test ``races``,
       hits and voluntary writebacks alone in every bank
     - bench passed; each check seen to fail with one cycle added in a copy
       of the RTL
   * - CH-13
     - serious
     - The hand-off timing models, written by the layout tool, left the clock
       tree's latency out of the clock-to-output arcs. A chip-level timing of
       the SS model read 306 ps from ``clk`` to ``hom_req_data[18]``, where
       the block's flat timing has 588 ps, so the chip would see every
       output about 280 ps early.
     - The models are written in a timing session of their own from the
       final DEF and each corner's SPEF. They now agree with the flat timing
       within 16 ps at the inputs and are 58 to 72 ps optimistic at the
       outputs, and they give no output hold figure, so the integration
       notes ask for flat timing of the outputs and of hold.
     - run views-01, ``make handoff`` (port timing against the budgets)
     - fixed; output margin listed

First full pass
---------------

The first full pass reached SIGNOFF PASS on the layout of run final-04 (run
signoff-06). Its review found the following, each fixed at its cause with the
RTL left as frozen at commit 18fdfa3.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 17 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - FP-1
     - serious
     - ``make signoff`` only ran the sign-off command. From a clean
       checkout it stopped on the missing final layout, and none of the own
       checks ran, so a whole sign-off could not be rebuilt from the
       repository.
     - The target builds every stage to GDS and the views (ECO included),
       runs the command, then the own checks with their planted faults and
       the floorplan check with its planted faults, and fails when any of
       them fails.
     - runs signoff-07 to signoff-09, each from a fresh clone into an
       empty build folder
     - passed
   * - FP-2
     - minor
     - Two mutants of the sign-off draw survived because the interface left
       gaps: the order of deferred and immediate snoop responses (mutant
       104) and the latency of a request read behind a lookup that writes
       nothing (mutant 21).
     - Rules and latencies stated in the interface and checked by the
       bench (rows CH-10 and CH-11), and the other latencies that the
       pipeline fixes without contention with them (row CH-12). Mutants 2,
       4 and 24 stay argued equivalent in the bench notes.
     - sign-off mutant check, 27 of 30 and 20 of 20 in control logic
     - passed
   * - FP-3
     - minor
     - Make targets named after the equivalence tool and the four-state
       simulator, and that tool's verdict lines quoted in four run records,
       tied files outside the tool folder to one tool.
     - Targets ``equivalence-place`` and ``sim-fourstate``. The verdict lines
       are kept with the tools' log excerpts, and the run records say in
       plain words what the check proved.
     - a search of the tree for the four tools' names outside the tool
       folder, which finds none
     - passed
   * - FP-4
     - minor
     - The integration notes gave the trial outline of 259.20 by 130.68 um,
       and the specification gave unit estimates at a depth of 48 and a
       count of about 57,000 cells from an earlier pool and queue size.
     - The frozen outline with its derivation from the routed area, and a
       unit table with the synthesized count of each unit at a depth of 32
       beside the plan's estimate, with the reason for the growth.
     - run units-01 (``make unit-cells``), run final-04
     - done
   * - FP-5
     - minor
     - Continuous integration ran its nine steps in series and took 22 to
       30 minutes, against an aim of 20.
     - The sign-off command's source checks run on four cores beside the
       flow through placement, the equivalence check, the early sign-off
       and the floorplan checks. The final layout and the own checks run in
       ``make signoff``.
     - runs ci-01 and ci-02 (16 min 55 s and 10 min 8 s, each on a
       machine shared with other runs)
     - passed

Release 1.0 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 17 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - RV-1
     - serious
     - The hand-off models' output arcs read 58 to 72 ps below the block's
       flat timing, and no figure was given for hold at the outputs. At
       ``hom_req_data[18]`` (SS) the arc read 533.6 ps against a flat
       arrival of 615.3 ps. Of the 81.8 ps, the 5% derate (29.3 ps) and the
       clock port's driving cell (26.3 ps) are the chip's own, and the pin's
       load (9.2 ps) was left out by the port timing's reading. The other
       15.8 ps is a fault of the model. It is written with ideal edges at its
       inputs, while in flat timing the driving cell gives ``clk`` a 60.9 ps
       edge that slows the clock tree, and the arcs have no clock transition
       axis. A chip timing the release model with its own drivers and
       derates sees the outputs 17 to 18 ps early at SS.
     - A model writer that gives each input the edge of its driving cell in
       flat timing agrees with flat timing within 1 ps at every output, at
       SS, TT and FF. The ECO's hand-off uses it. The release models stay
       as released, with the margins and the earliest clock to output of
       each group at FF given in the integration notes. Inputs read 5 to
       31 ps optimistic in a chip's timing with either model, because
       setup and hold arcs carry no derate. The notes give the margin.
     - run views-02 (``make output-timing``)
     - fixed in release 1.1; input margin listed
   * - RV-2
     - minor
     - The README and the specification gave 62,388 synthesized cells and
       sign-off reported 62,378.
     - The synthesis log's count includes the ten macros. Every document
       now gives standard cells (62,378), as sign-off counts them.
     - README, specification, run table
     - fixed
   * - RV-3
     - serious
     - Release 1.0 holds the full-load rate in its bench run, seed 1, by
       margin alone. Over 40 seeds it held one request a cycle in 24, lowest
       0.9980 (run seeds-01). Dispatch has no cycle to spare at the full
       rate, so every wait for entries since reset stays in the general
       queue, and runs with more than about 28 held the stack back at its
       limit. The pool was sized on that one seed (row CH-4).
     - ECO 1 left one entry for writebacks instead of two (row EC-8), which
       held the rate over the bench's window but not beyond it: over a
       window of 80,000 cycles at a round trip of 31, release 1.1 held the
       stack back 32 to 71 cycles (0.9991 to 0.9996 requests a cycle, seeds 1
       to 3). Release 2.0 dispatches a writeback or release beside a general
       request, so that every writeback's port cycle drains the general
       queue (specification, General queue at the full rate).
     - test ``workload`` over 80,000 cycles with goals for no held cycle and
       the deepest general queue; ``make workload-seeds``
     - fixed in release 2.0

ECO 1 review
------------

ECO 1 adds the request slot to release 1.0 as a functional ECO on its routed
database (row CH-5). Its first form opened the slot after any run of four
snoops of a bank. The review of that form, made from the requirements, the
specification and the RTL patch alone, worked the failing case and the
limits through it with a directed bench of its own and an enumeration of the
bound. It found the following.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 17 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - EC-1
     - serious
     - The slot opened with no request waiting. Five SnpInv of bank 0, three
       cycles apart, to lines not owned, with nothing else in the block: the
       fifth moved to S1 three cycles late and was answered in 9 cycles, and
       the next snoop of another bank behind it in 9. At the specified load
       (a snoop every two cycles over four banks), 8.8% of snoops took 8 to
       14 cycles, against at most 7 in the release. With the mesh stop's
       credit turnaround at 8 cycles the snoop rate fell to 0.483, and to
       0.470 with snoops alternating between two banks.
     - The runs count only while the bank's queue head is held off from
       its read, taken from a register in the bank (``read_held``), and the
       slot opens after the third snoop of a run. With no request waiting
       the slot never opens, and snoop timing is that of the release. The
       enumeration gives a bound of 12 cycles.
     - ``make model`` (request slot search), sign-off bench runs
     - fixed
   * - EC-2
     - minor
     - The specification's Snoop answer section still listed the release's
       conditions for the 6-cycle answer, and Request slot called runs of
       four rare, which they are not at the specified load.
     - Snoop answer names the open slot as contention, and Request slot
       gives the conditions under which a snoop can meet it.
     - specification
     - fixed
   * - EC-3
     - note
     - In the release, a snoop's credit pulse comes 7 cycles after the snoop
       at the port (arrival in cycle 276, pulse in 283), where the
       specification's Credit loops said 6. The release held 0.4999 snoops a
       cycle at a credit turnaround of 8 cycles in the mesh stop, 0.462 at 9
       and 0.444 at 10.
     - Credit loops gives 7 cycles and a share of at most 8 cycles for the
       mesh stop.
     - specification
     - fixed
   * - EC-4
     - note
     - The bench patch of the change was still empty when it was reviewed,
       so nothing tested the slot or the bound, and a mutant that removed
       the slot would have survived.
     - The bench patch adds the directed test with the worst request wait
       and the slot to the bench's model of snoop timing.
     - sign-off bench and mutant checks on the ECO
     - fixed

   * - EC-5
     - note
     - The bench's model of snoop timing had no slot, so the runs
       ``workload`` and ``reset_clk`` failed on the patched RTL, and no run
       flooded one bank with requests waiting.
     - The model opens the slot for a head request that it can time and
       keeps an earliest and a latest decision otherwise, a slot of any
       bank stops every bank's snoops, every request that meets only
       snoops of its bank is held to 12 cycles, and the snoop storm ends
       each ``races`` run (worst wait 8 cycles; 2,007 on the release RTL).
     - sign-off bench, coverage and mutants on the ECO; ``make
       eco-bench-release``
     - passed
   * - EC-6
     - minor
     - Whether a slot opens depends on a held head request, which the
       ports do not show, so under load 11 to 19% of snoop decisions are
       judged within a range of up to 4 cycles, and the slot's constants
       (the third snoop of a run, five cycles of slot, five of run gap)
       show in no run.
     - None in this release. A directed case with probe snoops of another
       bank during a slot, and an exact check of the response time where
       the model times the decision exactly, would show the constants.
     - bench notes, Limits of the bench
     - fixed in release 2.3's bench (row R2.3-7)
   * - EC-7
     - minor
     - In release 1.0 and 1.1 alike, a home completion's request completed
       in 4 cycles instead of 3 when a snoop of another request's line,
       arriving just before the home completion, locked that request's
       entry as it took the completion pick (bench run ``random`` seed 2 of
       the ECO, whose snoop timing first met the case).
     - The interface adds the case to the conditions of the 3-cycle
       latency, and the bench exempts exactly those completions (7 in that
       run, 2 in each ``races`` run).
     - sign-off bench on the ECO
     - fixed in the interface
   * - EC-8
     - serious
     - The full-load run of the first form sustained 0.9994 requests a
       cycle, against 1.0 (sign-off goal of run eco1-01). The slot was not
       the cause. Dispatch moves one operation a cycle and the I/O stack
       offers one a cycle, so each cycle in which a general request waits
       for the table's three free entries adds a request to the general
       queue for good. The stack's limit of 60 outstanding leaves room for
       about 27, and at seed 1 the first form waited 31 cycles and held the
       stack back 5. Over 40 seeds release 1.0 held the rate in 24 and the
       first form in 29 (run seeds-01).
     - A general request claims while two entries are free, leaving one for
       writebacks and releases, the number the message model checks for
       deadlock (release 1.0 left two). Dispatch then waited 7 to 25 cycles a
       run, and the rate held in 40 of 40 seeds (run seeds-02). The change
       was chosen on the cause and on seeds 2 to 40; seed 1, the sign-off's
       run, was first run after it was fixed. The cost is row EC-10.
     - sign-off goal ``bench_inbound_per_cycle``; ``make workload-seeds``
     - fixed in release 1.1; margin in row RV-3
   * - EC-9
     - minor
     - The ECO bench failed ``workload`` at seeds 7, 9, 11, 12, 18 and 24
       of 40, on the release RTL as well, with one home request a cycle
       later than its read gave ("RdCur miss of line 5555554125 read its
       bank at cycle 521 by the snoop model, 1 cycles late, and sent its
       home request 9 cycles after its transfer, not 8"). A snoop had held
       its read off, so its bank result reached the home picker with that
       of a younger request in another bank, and the picker passes one a
       cycle. The bench's model had left that out.
     - The bench judges such a home request exactly against the first cycle
       from its read in which no other home request is sent, and the
       specification and interface state the free order. None of the 12
       runs meets the case, so only ``workload`` seeds outside them judge
       it, and a planted extra cycle at the picker is caught by seeds 7 and
       18 alone.
     - ``make workload-seeds`` (runs seeds-01, seeds-02); bench notes
     - fixed in the bench; gap listed and counted (row R2.3-8)
   * - EC-10
     - minor
     - With one entry kept, the second of two snoop recalls behind a table
       full of general requests is answered only after the first general
       completion: 98 cycles after the snoop at a home round trip of 150
       (``races`` seeds 1 to 3), against 17 to 20 in release 1.0. The test's
       limit of 100 cycles passes by 2, and a round trip of 160 fails it.
       The same test's ten writebacks no longer met a full table, because
       general completions freed entries as they arrived.
     - The delay was the cost of the full rate in release 1.1. The test
       holds the home's completions and fills the kept entries, so that the
       ten writebacks meet a full table, and it fails with
       ``ios_req_ready`` blind to the writeback queue. Release 2.0 keeps two
       entries again, since its dispatch drains the general queue, and the
       interface states that a third writeback waits for a freed entry.
     - test ``races``
     - fixed in release 2.0

Cases that showed no fault: the failing case itself (with the release RTL,
no probe request of the flooded bank completed in 20,000 cycles; with the
first form, hits took at most 18 cycles and misses 16, and the longest head
wait was 12 cycles); the derivation's assumptions against the bank's
arbitration; the completion of a hit against recall beats; the bank queue
full with dispatch stalled; the recall entries full (1,936 RspRetry of 2,905
snoops, heads waited at most 9 cycles); a reset of the clk domain with a run
or a slot in progress, and the first cycle after it; BIST and the directory
clear after reset; snoop response order and the spacing of snoops of one
line; and the scan and clock gating of the new registers. A snoop and a
request to one set or line in the same or adjacent cycles around a slot was
argued, not simulated: the slot only removes snoop moves, so every pattern
that a bank sees is one that the release rules already allow.


Release 1.1 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 17 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - RV-4
     - serious
     - Release 1.1 still shipped ``iodc_ss.lib`` and its siblings as
       written for release 1.0, with outputs 17 to 18 ps early at SS in a
       chip's timing, while the models that agreed were a side study, and
       no model gave a figure for hold at the outputs.
     - One model for each corner under the views' usual names, written with
       the inputs' edges, with an early arc for each output from its
       earliest path and the derate that the chip cannot reach in the setup
       and hold arcs. ``make output-timing`` compares every port group with
       flat timing and fails beyond 5 ps, and ``make output-timing-bad``
       shows it failing. On release 1.0's layout every group agrees within
       2.3 ps (run views-03), and on release 2.0's within 2.4 ps.
     - ``make output-timing`` in ``make signoff``
     - fixed in release 2.0
   * - RV-5
     - minor
     - A fresh clone of the repository had neither ``v1.0`` nor ``v1.1``,
       so tags alone did not identify a release, and release 1.1's ``make
       eco-signoff`` patched release 1.0's sources, which release 2.0
       changes.
     - The README's table of releases gives each release's commit, make
       target and run record, and how to build a release from its commit.
       The ECO machinery of release 1.1 stays in that release's commit.
     - README
     - fixed

Release 2.0 review
------------------

Release 2.0 dispatches a writeback or release beside a general request and
keeps two entries for writebacks (specification, Main pool and General
queue at the full rate). Its review, made from the requirements, the
specification and the change alone, worked the listed cases through the
specification and the RTL, with a directed bench of its own, the dispatch
probe over 40 seeds and the message model with the new dispatch. The
protocol models and the long runs of the bench added rows R2.0-5 and
R2.0-6.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 17 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - R2.0-1
     - serious
     - A general request passed a writeback of its own line that waited in
       the writeback queue behind other writebacks. Twenty-four voluntary
       writebacks of bank 1 filled that bank's queue, WbMod X of bank 2
       followed at cycle 637 and RdOwn X at 638. The RdOwn claimed at about
       640, hit the still-owned way and completed Grant at 646 with no home
       request, and HomeWbMod X at 653 invalidated the way, so a snoop of X
       was answered RspI while the I/O stack held X. The message model with
       the same dispatch and a writeback queue of three failed in about a
       second.
     - A general request is never taken into the table before a writeback
       or release that reached the port before it. Each writeback keeps the
       count of general requests that reached the port ahead of it, and
       dispatch holds the general head while the writeback queue's head is
       older. In 80,000-cycle runs at round trips of 8 to 31 the rule held
       the general head 0 to 3 cycles.
     - test ``races`` (a writeback behind a full bank's writebacks, then a
       request of its line, which fails on the first form; and a hit sent
       right after a writeback that waits at the head of the queue); message
       model probe ``msg_writeback_order``
     - fixed
   * - R2.0-2
     - minor
     - The run ``errors`` probed 0x040 as an unmapped address, where GQ_PEAK
       now stands, and nothing tested GQ_PEAK.
     - The run probes 0x044, and GQ_PEAK is checked after reset, against a
       write and after a burst.
     - test ``errors``, ``reset_clk``
     - fixed
   * - R2.0-3
     - minor
     - The specification's bound on the general queue counted every
       writeback's cycle as draining, also while the queue was empty: ten
       writebacks on an empty queue, then ten holds, grow it by ten.
     - The bound is stated over intervals in which the queue is never
       empty.
     - specification
     - fixed
   * - R2.0-4
     - minor
     - The interface said a general request waits behind a writeback for at
       most one cycle, but it waits a cycle for each writeback that takes its
       bank queue in consecutive cycles.
     - The interface states the wait for every writeback that takes the
       same bank queue, and the order against older writebacks.
     - interface
     - fixed
   * - R2.0-5
     - minor
     - The message model's other agent always answered, so the model could
       not show the deadlock that the kept entries prevent: with no kept
       entry it passed. The claim of releases 1.0 and 1.1 that the model
       checks the kept entries had no support.
     - The other agent answers the home only with no request of its own
       outstanding. With no kept entry the model deadlocks, and one kept
       entry is enough at its size; the second serves the rate.
     - ``make model``, probe ``msg_writeback_keep``
     - fixed
   * - R2.0-6
     - minor
     - The interface said a deferred response is ready no later than the
       cycle in which its writeback's home request is valid. When that home
       request leaves at once, the response is ready one cycle later, so a
       waited immediate response followed by another immediate in that
       cycle is legal. The 80,000-cycle runs met the case on release 1.1 and
       2.0 alike (round trip 28, seed 1).
     - The interface gives the cycle after the home request's first cycle,
       and the bench judges the order by it.
     - test ``workload`` at several seeds and round trips
     - fixed

Cases of the release 2.0 review that showed no fault: the full rate with
every main entry busy (thresholds, counting and the kept entries, which a
CmpWbAck always frees); the free-entry finder with two claims, which never
gives one entry to both; the generation bit, toggled once for each claim on
either port; a writeback and a general request of one tracked line or set in
one cycle, where the general request waits and then completes Retry on the
writeback's entry; an untracked line, whose two home requests leave in the
picker's order as in release 1.1; both to one full bank queue; a snoop at S1
in the cycle of a claim, which matches neither new entry and reads first;
the recall entries full; the victim compare of the writeback head in C5;
stream order and the restart mark beside a writeback's claim; a ``clk``
reset in mid-stream with both queues holding requests; a BIST start, refused
unless both queues and the table are empty; the two kept entries in the
message model; the bound of cause (a), with entries living about ``R + 8``
cycles against the budget's ``R + 12``; GQ_PEAK's decode; and the
registered slot, equal to the OR of the banks' slots in every cycle.

Release 2.1
-----------

Release 2.1 recovers area in the frozen outline with release 2.0's RTL and
bench. It changes the synthesis (the small-drive cells and high effort) and
the layout (the chains stitched again by leaf net after the tree, hold
repair with delay cells, smaller leaf buffers and taps without end cells),
not the architecture, so it had no plan review. Its rows come from the area
split and the sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 17 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - R2.1-1
     - serious
     - Release 2.0 filled 56.84% of the frozen core against the
       specification's 54%, and the own check passed it because it allowed 3
       points either side (run area-01).
     - Synthesis maps with the small-drive cells, the chains are stitched
       by leaf net after the tree, hold repair uses delay cells, the leaves
       get BUFx6f and the rows no end cells: 52.62% (runs area-02 and
       signoff-15). The own check fails above 54.0%, and the sign-off
       configuration holds ``utilisation_pct`` at 54.0 as a goal.
     - own check ``check-utilization`` and its planted fault at 54.05%;
       sign-off goal
     - fixed
   * - R2.1-2
     - serious
     - The first form of the chain re-stitch moved the input of the first
       cell between a chain's last flop and its ``scan_out`` port. In
       chains 4 and 7 that cell was an inverter of the logic, so 42
       registers read the new last flop, and eleven of the twelve bench runs
       failed on the final netlist, while the scan check, which only flushes
       the chains, passed (run signoff-14).
     - Only the input of the port's own buffer, or the port, is moved.
     - sign-off ``equiv``, ``rtl`` and ``gatesim``; ``make
       equivalence-final``
     - fixed

Release 2.2
-----------

Release 2.2 adds spare cells, the scan chain file and the shift models to the
layout and views of release 2.1, with the same RTL and bench. It changes the
layout and its views, not the architecture, so it had no plan review. Its
rows come from the runs that built and judged it.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 17 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - R2.2-1
     - moderate
     - Release 2.1 had no spare cells, so any logic fix after tapeout needed
       new base layers.
     - 50 spare groups of 13 gates, two scan flip-flops and two tie cells
       (17 cells, 850 in all), one in each tile of a 10 by 5 grid, within
       29.8 um of every row place (specification, section Spare cells; run
       signoff-17).
     - own check ``check-spares`` and its three planted faults; sign-off
       ``equiv``, ``rtl``, ``gatesim`` and ``structure``
     - fixed
   * - R2.2-2
     - moderate
     - The chain order of release 2.1 was new, and a test team had only the
       netlist to read it from.
     - The flow writes ``iodc_scan.def`` with the nine chains, and the scan
       shift check reads it and checks every flip-flop's state.
     - ``check-scan`` and its planted swap of two flip-flops
     - fixed
   * - R2.2-3
     - moderate
     - On release 2.1's layout the shift model of ``scan_en`` was 5.1 ps
       optimistic at SS. Its worst flat path runs from ``pclk`` into ``clk``
       under a bound that ignores the capture latency, which no Liberty
       setup arc can carry (run views-05).
     - None in the model. On release 2.2's layout the path from ``pclk`` is
       the worst by 1.5 ps only, and the model agrees within 2.5 ps (run
       signoff-17). The integration notes ask the chip for 5 ps of margin on
       ``scan_en`` in shift.
     - ``output-timing`` in both modes
     - fixed in release 2.3 (row R2.3-10)
   * - R2.2-4
     - minor
     - Each sign-off run draws 76 of the 378 DRC windows. After the default
       draw and four seeded ones, 188 windows have never been checked,
       among them 21 of the 50 spare groups (run drc-draws-03).
     - None. The draws are sign-off's own. The undrawn windows are listed.
     - sign-off ``drc``, five draws
     - see row R2.3-3
   * - R2.2-5
     - moderate
     - With the spare flip-flops on the ungated clock tree, they and the
       leaf buffers that reached them drew 0.33 mW at idle, a quarter of the
       block's idle power (1.70 mW against 1.37 mW, run signoff-16).
     - The spare flip-flops' clocks are tied; a fix joins one to a leaf net
       of its clock. Idle power is 1.29 mW (run signoff-17). Skew rose to
       73.5 ps, within 80 ps, because the macro feeds have fewer tree nets
       to choose from.
     - own checks ``check-power`` and ``check-spares``; ``check-clock``
     - fixed


Release 2.3
-----------

Release 2.3 is a metal-only change on release 2.2's routed database, with the
same RTL and a bench that gained runs and checks. Its rows come from a reading
of release 2.2's records and from the runs that built and judged the change.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 17 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - R2.3-1
     - moderate
     - Release 2.2 left 6.5 ps of the 80 ps skew limit on ``clk``. Tag SRAM
       T3 took its clock 19.4 ps and state SRAM S3 12.5 ps ahead of the
       macro target, and the port registers meet neighbours balanced to the
       same limit (run signoff-17).
     - T3's and S3's clock buffers take their input from other ungated tree
       nets, chosen on the routed result with hold at FF. Skew is 57.3 ps
       and insertion 329.1 ps at SS, macro pins included, with setup, hold,
       power and utilization as in release 2.2 (runs metal-01, signoff-18
       and signoff-19).
     - own ``check-clock`` at 60 ps on the change; sign-off ``frozen``,
       ``slack`` and goals
     - fixed
   * - R2.3-2
     - moderate
     - No release had been run with ``signoff run --release``, and the
       release runs wrote the record instead of comparing it.
     - The working run writes the record (signoff-18). The release run, in
       a fresh clone beside the locked files, runs with ``--release`` and
       compares it (signoff-19).
     - sign-off ``record`` under ``--release``
     - fixed
   * - R2.3-3
     - moderate
     - Half the die had never been under the DRC deck (188 of 378 windows,
       run drc-draws-03), and a metal-only change puts wires where no draw
       may look.
     - See the DRC draws of the change (run drc-draws-04).
     - sign-off ``drc``, 30 draws
     - see run drc-draws-04
   * - R2.3-4
     - minor
     - The README had grown to 457 lines of release history.
     - The README gives the design, the picture, the targets with the run of
       each figure, the releases, what is open, how to build and the
       repository's layout. The history is in the release history.
     - reading
     - fixed
   * - R2.3-5
     - minor
     - The README and row R2.2-1 gave 15 gates to a spare group, and the
       specification 13 (17 cells with the flip-flops and ties; 850 cells in
       50 groups).
     - Every document gives 13 gates and 17 cells.
     - reading; own ``check-spares`` counts the cells
     - fixed
   * - R2.3-6
     - minor
     - No run had measured a full-load mix without writebacks, in which
       nothing drains a general queue hold.
     - ``no_writeback`` over 40 seeds at a round trip of 31: 1.0 request a
       cycle, no held cycle, general queue at most 6 in the window (9 from
       the preload, against 27). Up to five holds a window, each for a full
       bank queue, stay in the queue, so the run shows margin, not a bound
       (run verify-01).
     - ``make no-writeback-seeds``
     - passed
   * - R2.3-7
     - minor
     - EC-6: the request slot's constants showed in no run.
     - The request slot cases at the end of ``races`` hold every answer and
       the home request to the interface's cycle, and every immediate answer
       that the model times exactly is held to the cycle after its decision.
       Copies with a slot of 4 or 6 cycles, a 4-cycle run gap, the slot
       after the second or fourth snoop, or no slot fail. A 6-cycle run gap
       cannot be seen at the ports (bench notes, Limits of the bench; run
       verify-01).
     - ``races``, ``+test=request_slot``
     - fixed in the bench
   * - R2.3-8
     - minor
     - EC-9: the meeting of two home requests at the picker was not counted.
     - Over the 40 ``workload`` seeds, 256,096 cycles brought two or more
       home requests to the picker, and the bench judged 18 of them exactly,
       6 on the request that went second. The order is free, and none of the
       twelve runs meets the case (run verify-01).
     - ``make picker-seeds``
     - counted; gap listed
   * - R2.3-9
     - moderate
     - Mutants had been drawn once. Seeds 2 and 3 left 7 and 9 survivors,
       and seed 3 caught 23 of 30, below the 85% bar.
     - New cases in ``races``, ``bist`` and ``reset_pclk`` kill mutants 1,
       8, 17, 96, 100 and 106. The others are argued equivalent or of free
       order in the bench notes. Seed 2 catches 29 of 30 and 17 of 20, the
       default draw 27 of 30 and 20 of 20, and seed 3 25 of 30 and 19 of 20,
       one short of the bar (run verify-01).
     - sign-off ``mutants`` with the default draw and seeds 2 and 3
     - open for seed 3 (21 of 30 on release 2.4, run mutants-03)
   * - R2.3-10
     - minor
     - The shift model of ``scan_en`` was 6.3 ps optimistic at SS on the
       change's layout, beyond the 5 ps of the model comparison (row
       R2.2-3): the worst flat path runs from ``pclk`` into ``clk`` under a
       bound that ignores the capture latency.
     - The model writer finds such a path in the constraints' own timing and
       moves the capture clock's setup arcs of the input by the difference.
       ``scan_en`` agrees within 0.5 ps, and every group of both modes within
       2.3 ps (run signoff-18).
     - own ``output-timing`` in both modes
     - open again on release 2.4's layout: 9.1 ps optimistic (runs
       signoff-20 and signoff-21); fixed on release 2.5's, where ``scan_en``
       agrees within 0.9 ps and every group of both modes within 3.9 ps (run
       signoff-26)
   * - R2.3-11
     - minor
     - The tree stage chooses macro feeds on arrival alone. On the routed
       layout the feed nearest the target slowed the clock gates below it
       and cut the hold of scan links behind them from 11.8 to 2.8 ps at FF
       (run metal-01).
     - The change judged its trials by hold at FF. The tree stage of a new
       layout would need the same judgement.
     - ``make metal-trial`` at release 2.3's commit
     - open: the tree stages of releases 2.4 and 2.5 chose on arrival
       alone; skew 62.9 ps on release 2.5, hold 5.1 ps at FF (run
       signoff-26)
   * - R2.4-1
     - serious
     - Two ownership requests of one untracked line wait at the home, and a
       snoop of the line arrives. Both entries matched and locked themselves,
       but the snoop carried one entry index, the OR of both, and unlocked
       only that one at its C5, so the other request never completed (the
       OR of two indices could also name a third entry).
     - Only an entry that holds a way takes the snoop's lock and index. A
       tracked line has at most one such entry, and untracked entries need
       no lock, since the snoop only answers RspConflict against them
       (specification, Main pool).
     - ``races``: three directed pairs with exact answers; ``random``:
       several requests of one untracked line at the home with snoops of it
     - fixed
   * - R2.4-2
     - serious
     - The last APB write before a reset of either domain was performed
       again after it (SCRATCH, HOME_MAP or CTRL restored after ``rst_n``, a
       counter write repeated after a short ``presetn``). The ``clk`` half of
       the toggle handshake left reset before the ``pclk`` half had cleared
       its toggle and took the old parity for a new request.
     - The handshake is four-phase. After a reset the ``clk`` half takes a
       request only once it has seen it low, and the ``pclk`` half raises one
       only once it has seen the acknowledge low, for any pulse width and
       phase (specification, Reset and link reset).
     - ``reset_clk`` and ``reset_pclk`` sweeps (160 pulses)
     - fixed
   * - R2.4-3
     - moderate
     - With every request a miss at a round trip of 31, the I/O stack waited
       at its limit in about 100 of 40,000 cycles: the pool of
       ``TABLE_DEPTH`` + 14 left one entry beyond an entry's life.
     - The pool has ``TABLE_DEPTH`` + 22 entries (specification, Table
       depth), and the bank queues hold 6 operations, so that the layout
       keeps within 54% of its frozen outline (run area-03). In that load
       every transfer brings one beat to the completion port, which then runs
       at its capacity, so a larger pool only puts the loss off: 30 of 40
       seeds hold 1.0, the others lose one or two cycles (run seeds-04).
     - ``make all-miss-seeds``, ``make workload-seeds`` (runs area-03,
       seeds-04)
     - split on release 2.5 into rows R2.5-1 (without writebacks, fixed)
       and R2.5-2 (with them, open)
   * - R2.4-4
     - moderate
     - Bank queues of 6 in place of 8 leave less room for a burst of
       requests of one bank behind snoops, and cause (b) of General queue at
       the full rate holds the general head sooner.
     - Measured over 40 seeds of the full-load run and the all-miss runs
       (run seeds-04). With queues of 8 the all-miss load lost cycles in 3
       of 40 seeds, with 6 in 10 (run area-03).
     - ``make workload-seeds``, ``make all-miss-seeds``
     - withdrawn on release 2.5: its bank queues hold 7 (row R2.5-1)
   * - R2.4-5
     - minor
     - The documents let ``rst_n`` pulses shorter than a ``clk`` period act,
       gave a deferred snoop response one cycle late, bound recall answers by
       the rule for the stack's own writebacks, claimed the full rate at
       depths above 32, and left out SCRATCH's reset, CNT_DIR_HIT's exact
       count, the ``apb_slverr`` window after the reset sequence, the BIST
       start's ``STATUS.ready`` and the recall answers that
       ``traffic_enable`` holds.
     - Interface, specification and integration notes corrected.
     - reading; the ``rst_n`` sweep checks the two-edge minimum
     - fixed
   * - R2.5-1
     - moderate
     - With RdCur alone, every one a miss, a snoop every other cycle and a
       round trip of 31, bank queues of 6 held the general head for a full
       bank queue 19 to 42 times in 400,000 cycles. Without writebacks
       nothing drains such a hold, and the I/O stack waited at its limit in
       12 to 32 cycles of every 400,000-cycle run, more the longer the run.
     - Bank queues of 7, with a smaller slot and one line compared by each
       watcher, so that the layout fills 53.27% of its outline (runs
       seeds-05 and area-04). The holds come 2 to 6 times in 400,000 cycles
       and stay in the general queue, which the room of 27 would meet after
       some millions of cycles (specification, General queue at the full
       rate).
     - ``make all-miss-seeds``: RdCur alone over 8 seeds of 400,000 cycles
       fails in every seed on release 2.4
     - not fixed: over 24 seeds of 400,000 cycles release 2.5 lost cycles in
       5 (run seeds-06); continued as row R2.6-1
   * - R2.5-2
     - moderate
     - In the mixed all-miss load every transfer brings exactly one beat to
       the completion port, which then sends a beat in every cycle with
       about 15 completions waiting in their main entries. The pool is full
       in a third of the cycles, and the general queue wanders between the
       pool's holds and the writebacks, so a long run reaches its room: 35
       of 40 seeds of 40,000 cycles and 1 of 8 of 400,000 hold the rate.
     - None in the design. Bank queues of 8 and a pool of ``TABLE_DEPTH`` +
       24 left the pool full as often (run seeds-05); a completion port with
       more than one beat a cycle would end it, which the interface does not
       have.
     - ``make all-miss-seeds`` (mixed sets), run seeds-05
     - continued as row R2.6-2, whose analysis replaces this one
   * - R2.5-3
     - moderate
     - Sign-off's crossing search on the first layout of release 2.5 found
       ``rst_n`` reaching 4,531 registers and clock-gate enables of the
       ``clk`` domain in functional mode. Synthesis had merged the reset
       synchronizer's test-mode select into the logic that the domain's reset
       drives, as an AOI222 with a redundant term in the port, which no case
       analysis of ``test_mode`` blocks. Logically the port did not reach the
       domain, but nothing in the netlist showed it.
     - The select is an instantiated ``AO22x1`` that synthesis keeps
       (specification, Reset and link reset), in each of the four reset
       synchronizers.
     - sign-off ``crossings`` (``reset/rst_n``, ``reset/presetn``)
     - fixed (runs signoff-23 and signoff-26)
   * - R2.6-1
     - serious
     - With RdCur alone, every one a miss, a snoop every other cycle and a
       round trip of 31, release 2.5's bank queues of 7 still hold the
       general head for a full queue, 0 to 16 times in 400,000 cycles.
       Dispatch claims one general request a cycle and the load has no
       writebacks, so each hold stays in the general queue, and the I/O
       stack waited at its limit in 5 of 24 seeds of 400,000 cycles.
     - Release 2.6 claims such a request and parks it in its entry, and
       injects it later through the writeback lane, with bank queues of 4
       and a pool of ``TABLE_DEPTH`` + 25 (specification, Parked requests).
     - ``make all-miss-seeds`` (snapshot reads alone over 40 seeds of 40,000
       cycles and 24 of 400,000) and ``make all-miss-depth64`` (runs seeds-06
       and seeds-07)
     - closed
   * - R2.6-2
     - serious
     - In the mixed all-miss load the inbound, home request and completion
       ports each carry one beat a cycle, and a cycle that one of them had
       nothing to send is never made up, so the entries that wait for the
       home request and completion ports stay in the pool. Recall beats go
       first, so about 11 completions wait in their entries (pool probe, run
       seeds-06), and the pool is full in about a third of the cycles. A
       writeback then finds no free entry, the writeback queue fills and
       ``ios_req_ready`` falls.
     - None that fits the frozen outline. The I/O stack offers a request in
       every cycle and the completion port sends one beat a cycle, so the
       general requests outstanding never fall below the count reached as
       the run starts, and about 28 completions wait for the port once a
       third of the inbound beats are writebacks. Parked requests alone
       hold 1 of 16 seeds of 400,000 cycles (run seeds-07). A completion
       queue that recall beats pass, with a location check that keeps the
       interface's order, held every seed run with 16 beats and a pool of
       ``TABLE_DEPTH`` + 25, but needs 245 um2 of synthesized area beyond
       release 2.6, whose layout leaves about 80 um2 below the 54% ceiling
       (``trials/completion-queue``, run area-06).
     - ``make all-miss-seeds`` (mixed sets), runs seeds-05 to seeds-07 and
       area-06
     - open (signoff/pending)
   * - R2.6-3
     - moderate
     - The sign-off command's mutant draw on the parked-request trial's RTL
       caught 25 of 30 (``make ci-signoff``), below 85%. Three survivors sit
       in logic that no input reaches (a writeback entry's held-new match,
       and the general-request logic of the two top entries, which a general
       request never claims since it claims only with three entries free);
       two need cases the bench lacks (the test-mode reset of the APB
       bridge's clk half, an illegal state code in a directory way).
     - Release 2.6 leaves the general-request logic out of the two highest
       entries and the writeback test out of the held-phase matches. The
       bench has a test-mode write that ``presetn`` meets in its access
       phase (``reset_pclk``) and illegal state codes in every bank and way
       (``errors``); each fails on its fault (run verify-04).
     - the sign-off command's mutant check on release 2.6: 30 of 30 and 19
       of 20 (run signoff-27)
     - closed
   * - R2.6-4
     - moderate
     - Two one-line faults put into release 2.5's RTL passed all twelve
       bench runs. One, in the tag bank, sets the right bit of the pseudo-LRU
       tree from the wrong way bit, so that after a touch of way 2 the right
       half points at way 2 itself; no run checked the victim after hits.
       The other, in the snoop interface, leaves the register that samples
       ``snp_rsp_crd`` out of the ``clk`` reset, so that a pulse sampled at
       the first edge after ``rst_n`` falls becomes a response credit after
       the reset; no run sent a credit pulse in that cycle.
     - No RTL change: release 2.5 follows the specification in both. Two
       bench cases from the specification and the interface: the victim tree
       cases of ``races`` (16 ordered pairs of hits on a full set, victim
       checked against the tree rule) and a response credit pulse in the
       cycle in which ``rst_n`` falls, at the end of ``reset_clk``. Each
       fault fails its case and release 2.5 passes both (run verify-03).
     - tests ``races`` and ``reset_clk``
     - closed
   * - R2.6-5
     - moderate
     - Parked requests are a new path. No bench case filled a bank queue on
       purpose, and the all-miss loads never recall or write back the line
       of a parked request, so its retry mark was never set in them (run
       seeds-07).
     - Two cases in ``races``: a burst that fills one bank queue, with the
       outcomes and ``GQ_PEAK`` checked, and a parked read whose line is
       recalled and written back, which must complete Retry with the younger
       requests of its stream. Each fails on a one-line fault of the parking
       logic (run verify-05).
     - test ``races``
     - closed
   * - R2.6-6
     - minor
     - In test mode a ``presetn`` pulse that holds no rising ``pclk`` edge
       resets the ``clk`` half of the APB bridge but not the ``pclk`` half;
       in a bench probe the next access never ended (run verify-04).
     - None yet. The documents do not say what such a pulse does, and in
       functional mode both resets pass through their synchronizers.
     - none
     - open

