diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -39,7 +39,8 @@
 period comes from ``+period_ns`` (1.176 ns at 850 MHz), which sign-off adds
 last; ``pclk`` runs at 5.0 ns with an offset so that the two clocks drift.
 ``+seed=N`` seeds the bench's own generator, so a run repeats exactly in both
-simulators. ``+trace`` prints every port event.
+simulators. ``+trace`` prints every port event. A run stops after 40 errors,
+and ``+error_limit=N`` moves that limit.
 
 Bench structure
 ---------------
@@ -168,7 +169,9 @@
        ``ios_cmp_valid`` no sooner than 8 cycles after the request; a
        completion after the home no sooner than 3 cycles after the home
        completion; each exactly so when it met no contention as the
-       interface defines it (see below)
+       interface defines it; a hit no later than 22 cycles and a miss,
+       WbMod or Release no later than 21 when it met no contention but
+       snoops of its bank (see below)
    * - home request
      - with a credit; one of the five home opcodes, standing for the
        inbound opcode of a request the I/O stack sent with the same address,
@@ -200,18 +203,23 @@
        (directory hits at least the hits seen), ``STATUS.empty`` is 1 and
        ``STATUS.owned_zero`` matches the I/O stack's lines
 
-Contention for the 6-cycle bound is judged from the ports. The bench keeps
-the bank read cycle that the specification's snoop pipeline would give each
-snoop: three cycles after arrival, after the read of every older snoop, and
-later while an older snoop read the same bank two cycles before or a snoop of
-the same line read in the cycle before. A snoop whose read falls later than
-three cycles after arrival, or that arrived in the cycle after another, met
-contention. So did a snoop while the block held no
-response credit (a credit pulse is taken to count three cycles after it is
-driven), a snoop answered after another answer that came five or more cycles
-after its arrival, and a snoop answered after a recall's RspIWb or RspIRel that
-came three or more cycles after its arrival. Every other answer that needs no
-recall is held to 6 cycles.
+Contention for the 6-cycle bound is judged from the ports. The bench keeps the
+bank read cycle that the specification's snoop pipeline would give each snoop:
+three cycles after arrival, after the read of every older snoop, and later
+while an older snoop read the same bank two cycles before, a snoop of the same
+line read in the cycle before, or the bank's request slot is open. Reads of
+one bank at most five cycles apart form a run, and the fourth read of a run
+opens the slot for the five cycles after it and ends the run. Snoops held by
+BIST leave the model with no run, because the next snoop that it times is
+decided more than five cycles after them. Each run prints how many snoops the
+slot delayed and by how many cycles in all. A snoop whose read falls later
+than three cycles after arrival, or that arrived in the cycle after another,
+met contention. So did a snoop while the block held no response credit (a
+credit pulse is taken to count three cycles after it is driven), a snoop
+answered after another answer that came five or more cycles after its arrival,
+and a snoop answered after a recall's RspIWb or RspIRel that came three or
+more cycles after its arrival. Every other answer that needs no recall is held
+to 6 cycles.
 
 The response order check uses the same snoop pipeline. A snoop is decided
 two cycles after the bank read cycle above, and its immediate response is
@@ -234,6 +242,12 @@
 contention. A home request also needs a home request credit held by the block
 in each cycle (a credit pulse counts three cycles after it is driven).
 
+A request that meets all of these conditions except the snoops of its bank,
+and has no RdCur of its bank one or two cycles before it, is held to the wait
+bound of the interface. Its latency may exceed the uncontended one by at most
+14 cycles. Each run prints how many hits, misses and writebacks were held to
+the bound, how many of them waited, and the longest wait.
+
 For completions the bench records the cycle in which each beat first became
 valid on ``ios_cmp_valid`` and the last cycle before it in which
 ``ios_cmp_valid`` was high, so a completion is judged only when the port was
@@ -386,6 +400,24 @@
        reissue with the restart marker, sent when the line has been quiet for
        longer than the Retry cause window, must end in Done with no second
        Retry
+   * - snoop storm
+     - every line given back, then sixteen owned lines in four sets and eight
+       in two more, all in bank ``seed`` mod 4. For 2,000 cycles a snoop is
+       sent to that bank in every cycle in which a snoop credit is held, to
+       other tags of the four sets and, once the first request has passed,
+       to the owned lines there (2.5%), so that some are recalled. Meanwhile
+       the I/O stack sends one request of the bank at a time, 0 to 3 cycles
+       after the last has ended: RdCur, RdOwn and WrPosted hits on the eight
+       lines, misses of each opcode in fresh sets, and WbMod or Release of
+       lines those misses took. None may be retried. A request that met no
+       contention but the snoops fails as soon as it has waited past the
+       bound (a hit 22 cycles without its completion, a miss or writeback 21
+       without its home request). The test prints the snoops sent, those the
+       request slot delayed and ``FIGURE request_wait_max``, the longest
+       wait beyond the uncontended latency. It fails with fewer than 10
+       hits, 10 misses and 3 writebacks judged, fewer than one snoop every
+       four cycles, or no request that waited. ``+test=snoop_storm +seed=N``
+       runs it alone.
 
 The counterexamples of the protocol models are directed tests in ``races``
 too:
@@ -462,8 +494,8 @@
 The request latency rules are judged only where their conditions can be seen
 at the ports, which in the random and load runs is rare, because a request is
 always in flight somewhere. In both simulators each ``races`` seed
-judges 54 RdCur misses, 343 to 346 ownership misses, 161 to 165 writebacks
-and releases (13 of them voluntary), 18 hits and 546 to 549 completions after
+judges 54 RdCur misses, 344 to 347 ownership misses, 162 to 166 writebacks
+and releases (14 of them voluntary), 18 hits and 585 to 592 completions after
 the home, and ``quarter`` judges 13, 49, 23, 22 and 436. ``workload`` judges
 one ownership miss, two completions after the home and no hit, and each other
 run at most ten of any kind, so a block that is late only under load passes.
@@ -471,6 +503,15 @@
 request, so a wait before that cycle goes unjudged even though the block may
 have had the response ready earlier.
 
+The wait bound behind snoops is judged in every run, but only the snoop storm
+makes requests wait for long. Each ``races`` seed holds 54 to 63 hits, 431
+to 440 misses and 184 to 192 writebacks and releases to it, and 51 to 64 of
+them waited, none longer than 8 cycles. The storm's snoops come in the same
+pattern in every seed, and that pattern holds a request read off for at most
+8 cycles, against the 14 that the specification's enumeration reaches with
+the worst pattern. A request behind another request of its bank, or with a
+RdCur of its bank one or two cycles before it, is not held to the bound.
+
 Home requests of untracked lines leave from dispatch without a bank lookup,
 and Retry, Error and Recall beats are judged for order and legality only.
 Their latencies were not measured, and neither the interface nor the bench
@@ -528,6 +569,44 @@
        fail in each ``races`` seed (RdCur, RdOwn and WrPosted), and 14 of the
        22 in ``quarter``.
 
+The request slot rule and the wait bound were seen to fail too. The bench was
+run on the RTL before the slot was added (the copy that ``make eco-src``
+builds with the bench patch alone), and copies of the bench with one number of
+the slot rule changed were run on the RTL with the slot. The RTL without the
+slot fails 10 of the 12 runs in Verilator (all but ``idle`` and ``quarter``,
+which has no run of four snoops in a bank). Every run stops at 40 errors, most
+of them responses that left before the decision cycle of the model, and in
+each ``races`` seed the storm's first request is among them. With
+``+error_limit=100000``, ``+test=snoop_storm +seed=1`` runs to the end and
+prints ``FIGURE request_wait_max 2007``, because that request waited until the
+storm ended. The copies of the bench were run in the four-state simulator on
+``workload``, ``quarter``, ``races`` seed 1 and ``random`` seed 2.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 16 54
+
+   * - Change
+     - Runs failed
+     - Messages
+   * - the RTL without the request slot
+     - 10 of 12
+     - "RspI for snoop type 1 of line 09a020786c (arrived cycle 647): sent
+       before the cycle after its decision at cycle 659"
+       (``+test=snoop_storm``), and in ``races`` seed 1 "snoop storm: WrPosted
+       hit of line 0985419069 met no contention but snoops of its bank and
+       is still waiting 23 cycles after its transfer (bound 22)"
+   * - the model's slot opened by the third or the fifth snoop of a run, or
+       six cycles long
+     - 3 of 4 (all but ``quarter``)
+     - "sent before the cycle after its decision", "answered 9 cycles after
+       arrival without contention, bound 6" and the order rules
+   * - the model's runs extended by a snoop four or six cycles after the
+       last, or the slot opened two cycles after the fourth snoop
+     - 2 of 4 (``workload`` and ``random`` seed 2)
+     - the same messages; in the storm's steady pattern these changes time
+       no snoop differently
+
 Mutant survivors
 ----------------
 
diff -ruN a/tb/iodc_tb.sv b/tb/iodc_tb.sv
--- a/tb/iodc_tb.sv
+++ b/tb/iodc_tb.sv
@@ -124,6 +124,7 @@
   int unsigned cmp_run_max = 0;
   int unsigned snoops_out_max = 0;
   int unsigned min_checks = 100;
+  int unsigned error_limit = 40;
   int unsigned ready_check_from = 32'hFFFF_FFFF;
   int unsigned writeback_busy_until = 0;
   int unsigned ready_checked = 0;
@@ -441,6 +442,8 @@
              iodc_tb_mesh::latency_reason[1], iodc_tb_mesh::latency_reason[2], iodc_tb_mesh::latency_reason[4],
              iodc_tb_mesh::latency_reason[5]);
     $display("snoops sent while another snoop of the same line was unanswered: %0d", iodc_tb_mesh::same_line_snoops);
+    $display("snoops delayed by the request slot: %0d, by %0d cycles in all", iodc_tb_mesh::slot_delayed,
+             iodc_tb_mesh::slot_delay_cycles);
     $display("response order: %0d immediate responses waited, %0d of them while deferred ones went; %0d deferred responses waited, %0d of them while immediate ones went",
              iodc_tb_mesh::immediate_waits, iodc_tb_mesh::order_immediate_judged, iodc_tb_mesh::deferred_waits,
              iodc_tb_mesh::order_deferred_judged);
@@ -454,6 +457,9 @@
     $display("completions: %0d directory hits held to %0d cycles, longest %0d; %0d after the home held to %0d cycles, longest %0d",
              iodc_tb_mesh::hit_judged, iodc_tb_mesh::HIT_CYCLES, iodc_tb_mesh::hit_latency_max,
              iodc_tb_mesh::home_cmp_judged, iodc_tb_mesh::HOME_CMP_CYCLES, iodc_tb_mesh::home_cmp_latency_max);
+    $display("request wait behind snoops: %0d hits, %0d misses and %0d writebacks and releases held to %0d cycles, %0d of them waited, longest %0d",
+             iodc_tb_mesh::wait_judged[0], iodc_tb_mesh::wait_judged[1], iodc_tb_mesh::wait_judged[2],
+             iodc_tb_mesh::SNOOP_WAIT_MAX, iodc_tb_mesh::wait_snooped, iodc_tb_mesh::request_wait_max);
     $display("I/O stack: at most %0d general requests outstanding, held back %0d cycles at the limit of %0d",
              iodc_tb_stack::general_out_max, iodc_tb_stack::limit_hold_cycles, GENERAL_LIMIT);
     $display("general request life at the ports: %0d requests, mean %0.1f, longest %0d, %0d of %0d cycles or more",
@@ -482,7 +488,7 @@
 
   // stop early once the run has clearly failed
   always @(posedge clk)
-    if (errors > 40) begin
+    if (errors > error_limit) begin
       $display("BENCH ERROR: stopping after %0d errors", errors);
       $display("BENCH FAIL");
       $finish;
@@ -1630,6 +1636,264 @@
     check(holds(line), "the line read again after the restart is not held");
   endtask
 
+  // snoop storm
+  int unsigned storm_end = 0;
+
+  task automatic storm_tick();
+    @(negedge clk);
+    #0.1;
+    if (cycle >= storm_end)
+      iodc_tb_mesh::snoop_on = 0;
+  endtask
+
+  // a request has met no contention but snoops so far
+  function automatic bit storm_alone(int kind, logic [39:0] line, int unsigned issued);
+    iodc_tb_stack::lookup_t record;
+    bit found;
+    found = 0;
+    if (kind == 2) begin
+      foreach (iodc_tb_stack::sent_writebacks[i])
+        if (iodc_tb_stack::sent_writebacks[i].line == line) begin
+          record = iodc_tb_stack::sent_writebacks[i].lookup;
+          found = 1;
+        end
+    end else begin
+      foreach (iodc_tb_stack::lookups[tag])
+        if (iodc_tb_stack::lookups[tag].line == line && iodc_tb_stack::lookups[tag].issued == issued) begin
+          record = iodc_tb_stack::lookups[tag];
+          found = 1;
+        end
+    end
+    if (!found || !record.quiet || record.chain != 0)
+      return 0;
+    if (kind == 0)
+      return iodc_tb_stack::cmp_last_valid < issued;
+    return iodc_tb_mesh::zero_request_credit_last < issued;
+  endfunction
+
+  // One request of the storm's bank on an otherwise idle block: a hit (kind 0), a miss (1) or a voluntary
+  // writeback or release (2). A hit must complete and the others send their home request within 14 cycles of
+  // their uncontended latency, and the request is flagged as soon as it is later than that.
+  task automatic storm_request(int kind, logic [3:0] opcode, logic [39:0] line, inout int unsigned wait_max,
+                               inout int unsigned judged);
+    int unsigned issued;
+    int unsigned bound;
+    int unsigned judged_before;
+    int unsigned retries;
+    bit passed;
+    bit late;
+    string what;
+    if (kind == 2)
+      what = "writeback or release";
+    else if (kind == 1)
+      what = {opcode_name(opcode), " miss"};
+    else
+      what = {opcode_name(opcode), " hit"};
+    judged_before = iodc_tb_mesh::wait_judged[kind];
+    retries = count_retry;
+    if (kind == 2)
+      iodc_tb_stack::queue_writeback(line);
+    else
+      iodc_tb_stack::direct(1, opcode, line);
+
+    issued = 0;
+    for (int i = 0; i < 400 && issued == 0; i++) begin
+      storm_tick();
+      if (kind == 2 ? get(writeback_to_block, line) > 0 : get(request_out, line) > 0)
+        issued = cycle;
+    end
+    check(issued != 0, $sformatf("snoop storm: %s of line %h was never accepted", what, line));
+    if (issued == 0)
+      return;
+
+    bound = (kind == 0 ? iodc_tb_mesh::HIT_CYCLES : iodc_tb_mesh::MISS_CYCLES) + iodc_tb_mesh::SNOOP_WAIT_MAX;
+    passed = 0;
+    late = 0;
+    for (int i = 0; i < 8000 && !passed; i++) begin
+      if (kind == 0)
+        passed = get(request_out, line) == 0;
+      else
+        passed = iodc_tb_mesh::home_request_at.exists(line) && iodc_tb_mesh::home_request_at[line] >= issued;
+      if (!passed && !late && cycle > issued + bound && storm_alone(kind, line, issued)) begin
+        late = 1;
+        check(0, $sformatf("snoop storm: %s of line %h met no contention but snoops of its bank and is still waiting %0d cycles after its transfer (bound %0d)",
+                           what, line, cycle - issued, bound));
+      end
+      if (!passed)
+        storm_tick();
+    end
+    check(passed, $sformatf("snoop storm: %s of line %h never passed its bank", what, line));
+
+    // the rest of the request and any recall answer, before the next
+    for (int i = 0; i < 8000 && (iodc_tb_stack::outstanding() != 0 || writebacks_in_block != 0); i++)
+      storm_tick();
+    check(count_retry == retries, $sformatf("snoop storm: %s of line %h was retried", what, line));
+    if (iodc_tb_mesh::wait_judged[kind] != judged_before) begin
+      judged++;
+      if (iodc_tb_mesh::request_wait_last > wait_max)
+        wait_max = iodc_tb_mesh::request_wait_last;
+    end
+  endtask
+
+  // A snoop in every cycle that the credits allow, all to one bank, while requests of that bank are sent one
+  // at a time: hits, misses and voluntary writebacks of lines the storm leaves alone, and the answers to the
+  // recalls of the sixteen owned lines that the storm snoops.
+  task automatic snoop_storm();
+    int bank;
+    int recall_set [4];
+    int hit_set [2];
+    int unsigned tag_base;
+    logic [39:0] hit_line [8];
+    logic [39:0] taken [$];
+    int unsigned misses;
+    int unsigned start;
+    int unsigned snoops_before;
+    int unsigned slot_before;
+    int unsigned recalls_before;
+    int unsigned wait_max;
+    int unsigned judged [3];
+    int unsigned saved_round_trip;
+    int unsigned saved_ready;
+    int unsigned saved_owned;
+    int unsigned saved_period;
+    int unsigned saved_rate;
+    int unsigned saved_sets;
+    int unsigned saved_set_base;
+    int unsigned saved_stride;
+    int unsigned saved_tags;
+    int unsigned saved_tag_base;
+    bit saved_whole_pool;
+    bit saved_one_per_line;
+
+    // Every line is given back first. writeback_all queues a line again in each round until it goes, and the
+    // stale entries left behind would hold the storm's writebacks back, one cycle each.
+    writeback_all();
+    wait_idle();
+    iodc_tb_stack::forced_writebacks.delete();
+    bank = int'(seed % 4);
+    tag_base = 30'h0260_0000 + below(1024) * 1024;
+    for (int i = 0; i < 4; i++)
+      recall_set[i] = fresh_set();
+    for (int i = 0; i < 2; i++)
+      hit_set[i] = fresh_set();
+    for (int i = 0; i < 4; i++)
+      for (int way = 0; way < 4; way++)
+        own(0, make_line(bank, recall_set[i], tag_base + way));
+    for (int i = 0; i < 8; i++) begin
+      hit_line[i] = make_line(bank, hit_set[i / 4], tag_base + 100 + i);
+      own(0, hit_line[i]);
+    end
+    wait_idle();
+
+    // storm knobs: the pool is the four recall sets, so that quiet snoops go to other tags of those sets
+    saved_round_trip = iodc_tb_mesh::home_round_trip;
+    saved_ready = iodc_tb_stack::cmp_ready_per_mille;
+    saved_owned = iodc_tb_mesh::snoop_owned_per_mille;
+    saved_period = iodc_tb_mesh::snoop_period;
+    saved_rate = iodc_tb_mesh::snoop_per_mille;
+    saved_whole_pool = iodc_tb_mesh::snoop_whole_pool;
+    saved_one_per_line = iodc_tb_mesh::snoop_one_per_line;
+    saved_sets = iodc_tb_stack::pool_sets;
+    saved_set_base = iodc_tb_stack::pool_set_base;
+    saved_stride = iodc_tb_stack::pool_set_stride;
+    saved_tags = iodc_tb_stack::pool_tags;
+    saved_tag_base = iodc_tb_stack::pool_tag_base;
+    iodc_tb_mesh::home_round_trip = 12;
+    iodc_tb_stack::cmp_ready_per_mille = 1000;
+    iodc_tb_stack::pool_sets = 4;
+    iodc_tb_stack::pool_set_base = recall_set[0];
+    iodc_tb_stack::pool_set_stride = 7;
+    iodc_tb_stack::pool_tags = 4;
+    iodc_tb_stack::pool_tag_base = tag_base;
+    iodc_tb_mesh::snoop_bank = bank;
+    iodc_tb_mesh::snoop_owned_per_mille = 0;
+    iodc_tb_mesh::snoop_period = 1;
+    iodc_tb_mesh::snoop_per_mille = 1000;
+    iodc_tb_mesh::snoop_whole_pool = 0;
+    iodc_tb_mesh::snoop_one_per_line = 1;
+
+    snoops_before = count_snoop;
+    slot_before = iodc_tb_mesh::slot_delayed;
+    recalls_before = count_snoop_recall;
+    wait_max = 0;
+    for (int k = 0; k < 3; k++)
+      judged[k] = 0;
+    misses = 0;
+    start = cycle;
+    storm_end = cycle + 2000;
+    iodc_tb_mesh::snoop_on = 1;
+
+    // requests from the storm's first cycle on, a few cycles apart so that they meet it at every phase
+    while (cycle + 60 < storm_end) begin
+      int pick;
+      pick = below(7);
+      if (pick == 6 && taken.size() == 0)
+        pick = below(3);
+      if (pick < 3)
+        storm_request(0, pick == 0 ? OP_RDCUR : (pick == 1 ? OP_RDOWN : OP_WRPOSTED), hit_line[below(8)], wait_max,
+                      judged[0]);
+      else if (pick < 6) begin
+        logic [39:0] line;
+        line = make_line(bank, fresh_set(), tag_base + 200 + misses);
+        misses++;
+        storm_request(1, pick == 3 ? OP_RDCUR : (pick == 4 ? OP_RDOWN : OP_WRPOSTED), line, wait_max, judged[1]);
+        if (pick != 3)
+          taken.push_back(line);
+      end else begin
+        int which;
+        which = below(taken.size());
+        storm_request(2, OP_WBMOD, taken[which], wait_max, judged[2]);
+        taken.delete(which);
+      end
+
+      // Recalls start once the first request has passed. Their beats on the completion port would excuse a hit
+      // from the bound, and a block that holds requests off for good is caught by the first one.
+      iodc_tb_mesh::snoop_owned_per_mille = 25;
+      repeat (below(4))
+        storm_tick();
+    end
+    while (cycle < storm_end)
+      storm_tick();
+    wait_idle();
+    $display("snoop storm: bank %0d, %0d snoops in %0d cycles (%0d delayed by the request slot), %0d recalls answered",
+             bank, count_snoop - snoops_before, storm_end - start, iodc_tb_mesh::slot_delayed - slot_before,
+             count_snoop_recall - recalls_before);
+    $display("snoop storm: %0d hits, %0d misses and %0d writebacks and releases judged for their wait, longest %0d cycles",
+             judged[0], judged[1], judged[2], wait_max);
+    $display("FIGURE request_wait_max %0d", wait_max);
+    $display("FIGURE snoop_storm_snoops %0d", count_snoop - snoops_before);
+    $display("FIGURE snoop_storm_slot_delayed %0d", iodc_tb_mesh::slot_delayed - slot_before);
+    check((count_snoop - snoops_before) * 4 >= storm_end - start,
+          $sformatf("snoop storm: only %0d snoops in %0d cycles", count_snoop - snoops_before, storm_end - start));
+    check(judged[0] >= 10 && judged[1] >= 10 && judged[2] >= 3,
+          $sformatf("snoop storm: too few requests judged (%0d hits, %0d misses, %0d writebacks and releases)",
+                    judged[0], judged[1], judged[2]));
+    check(wait_max > 0, "snoop storm: no request waited behind the snoops");
+
+    iodc_tb_mesh::snoop_bank = -1;
+    iodc_tb_mesh::home_round_trip = saved_round_trip;
+    iodc_tb_stack::cmp_ready_per_mille = saved_ready;
+    iodc_tb_mesh::snoop_owned_per_mille = saved_owned;
+    iodc_tb_mesh::snoop_period = saved_period;
+    iodc_tb_mesh::snoop_per_mille = saved_rate;
+    iodc_tb_mesh::snoop_whole_pool = saved_whole_pool;
+    iodc_tb_mesh::snoop_one_per_line = saved_one_per_line;
+    iodc_tb_stack::pool_sets = saved_sets;
+    iodc_tb_stack::pool_set_base = saved_set_base;
+    iodc_tb_stack::pool_set_stride = saved_stride;
+    iodc_tb_stack::pool_tags = saved_tags;
+    iodc_tb_stack::pool_tag_base = saved_tag_base;
+  endtask
+
+  task automatic test_snoop_storm();
+    power_on();
+    configure(13'(below(8192)), '0, '0);
+    iodc_tb_stack::recall_delay_max = seed % 4;
+    snoop_storm();
+    drain();
+    check_counters();
+  endtask
+
   task automatic test_races();
     power_on();
     configure(13'(below(8192)), '0, '0);
@@ -1676,6 +1940,7 @@
     race_response_order(2, 4);
     race_recalls_port_full();
     race_pool_full_recall();
+    snoop_storm();
     drain();
     check_counters();
   endtask
@@ -1829,6 +2094,7 @@
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("home_rt=%d", home_rt));
+    void'($value$plusargs("error_limit=%d", error_limit));
     trace = $test$plusargs("trace");
     seed_rng(seed);
 
@@ -1845,6 +2111,7 @@
       "reset_pclk": test_reset_pclk();
       "bist": test_bist();
       "races": test_races();
+      "snoop_storm": test_snoop_storm();
       "errors": test_errors();
       "random": test_random();
       default: check(0, $sformatf("unknown test %s", test));
diff -ruN a/tb/iodc_tb_mesh.sv b/tb/iodc_tb_mesh.sv
--- a/tb/iodc_tb_mesh.sv
+++ b/tb/iodc_tb_mesh.sv
@@ -10,6 +10,7 @@
   int unsigned snoop_owned_per_mille = 150;
   int unsigned snoop_error_per_mille = 0;
   bit snoop_one_per_line = 1;
+  int snoop_bank = -1;
   int unsigned response_credit_limit = CREDIT_MAX;
   int unsigned request_credit_limit = CREDIT_MAX;
   int unsigned credit_per_mille = 1000;
@@ -65,6 +66,11 @@
   int unsigned last_snoop_read = 0;
   int unsigned last_bank_read [4];
   int unsigned previous_bank_read [4];
+  int unsigned run_length [4];
+  int unsigned slot_first [4];
+  int unsigned slot_last [4];
+  int unsigned slot_delayed = 0;
+  int unsigned slot_delay_cycles = 0;
   int unsigned same_line_snoops = 0;
   logic [39:0] last_read_line = '0;
   int unsigned zero_credit_last = 0;
@@ -113,6 +119,14 @@
   int unsigned home_cmp_judged = 0;
   int unsigned home_cmp_latency_max = 0;
 
+  // request wait behind snoops of the bank; judged by kind: hits, misses, writebacks and releases
+  localparam int unsigned SNOOP_WAIT_MAX = 14;
+  int unsigned wait_judged [3];
+  int unsigned wait_snooped = 0;
+  int unsigned request_wait_max = 0;
+  int unsigned request_wait_last = 0;
+  int unsigned home_request_at [logic [39:0]];
+
   // home request credits as the block counts them
   int unsigned request_grant_cycles [$];
   int unsigned zero_request_credit_last = 0;
@@ -140,6 +154,7 @@
       last_bank_read[b] = 0;
       previous_bank_read[b] = 0;
     end
+    clear_runs();
     zero_credit_last = cycle;
     response_cycles.delete();
     response_grant_cycles.delete();
@@ -155,6 +170,7 @@
       bank_snoop_reads[b].delete();
     request_grant_cycles.delete();
     zero_request_credit_last = cycle;
+    home_request_at.delete();
   endfunction
 
   function automatic int unsigned outstanding();
@@ -196,6 +212,7 @@
             $sformatf("home request %s for line %h, which the home has granted to this block", opcode_name(opcode),
                       line));
     home_tag_busy[tag] = 1;
+    home_request_at[line] = cycle;
     request.tag = tag;
     request.line = line;
     request.opcode = opcode;
@@ -223,6 +240,24 @@
     return 1;
   endfunction
 
+  // A request that meets no contention but snoops of its bank starts its bank read at most 14 cycles late, so
+  // its latency exceeds the uncontended one by at most that much.
+  function automatic void judge_wait(int kind, string what, int unsigned latency, int unsigned uncontended);
+    int unsigned waited;
+    if (latency < uncontended)
+      return;
+    waited = latency - uncontended;
+    wait_judged[kind]++;
+    request_wait_last = waited;
+    if (waited > 0)
+      wait_snooped++;
+    if (waited > request_wait_max)
+      request_wait_max = waited;
+    check(waited <= SNOOP_WAIT_MAX,
+          $sformatf("%s met no contention but snoops of its bank and waited %0d cycles behind them, more than %0d",
+                    what, waited, SNOOP_WAIT_MAX));
+  endfunction
+
   // the snapshot reads of the bank just before must have missed without contention too
   function automatic bit chain_clear(iodc_tb_stack::lookup_t record);
     for (int i = 0; i < record.chain; i++) begin
@@ -272,6 +307,8 @@
             $sformatf("%s of line %h missed without contention (%0d snapshot misses of its bank just before) and sent its home request %0d cycles after its transfer, not %0d",
                       opcode_name(opcode), line, record.chain, latency, MISS_CYCLES));
     end
+    if (record.quiet && zero_request_credit_last < record.issued && record.chain == 0)
+      judge_wait(1, $sformatf("%s miss of line %h", opcode_name(opcode), line), latency, MISS_CYCLES);
     iodc_tb_stack::lookups[tag].home_at = cycle;
     iodc_tb_stack::lookups[tag].clear = clear;
   endfunction
@@ -297,6 +334,8 @@
                       opcode_name(opcode), line, sent.recall ? "recall answer" : "voluntary", latency,
                       WRITEBACK_CYCLES));
     end
+    if (sent.lookup.quiet && zero_request_credit_last < sent.lookup.issued && sent.lookup.chain == 0)
+      judge_wait(2, $sformatf("%s of line %h", opcode_name(opcode), line), latency, WRITEBACK_CYCLES);
   endfunction
 
   // A completion meets no contention when no other beat is valid on ios_cmp_valid from the request's transfer
@@ -321,6 +360,8 @@
                 $sformatf("%s: a directory hit without contention, valid on ios_cmp_valid %0d cycles after the request's transfer, not %0d",
                           done.what, latency, HIT_CYCLES));
         end
+        if (done.looked_up && done.lookup.quiet && done.lookup.chain == 0 && done.idle_before < done.issued)
+          judge_wait(0, $sformatf("%s, a directory hit,", done.what), latency, HIT_CYCLES);
       end else if (done.home_done != 0) begin
         latency = done.valid_from - done.home_done;
         if (latency > home_cmp_latency_max)
@@ -446,6 +487,8 @@
     logic [39:0] line;
     for (int attempt = 0; attempt < 8; attempt++) begin
       line = iodc_tb_stack::pool_line();
+      if (snoop_bank >= 0)
+        line[1:0] = 2'(snoop_bank);
       if (chance(snoop_owned_per_mille)) begin
         int where;
         where = location(line, below(4));
@@ -485,8 +528,8 @@
     snoop.line = line;
     snoop.kind = kind;
     snoop.arrival = cycle;
-    snoop.contended = snoop_contended(line, snoop.read);
     snoop.known = !bist_running && unknown_snoops == 0;
+    snoop.contended = snoop_contended(line, snoop.known, snoop.read);
     if (!snoop.known)
       unknown_snoops++;
     snoop.recall_expected = holds(line) || recall_pending.exists(line) || get(writeback_to_block, line) > 0;
@@ -509,19 +552,60 @@
   // the snoop pipeline as the specification times it: snoops read their bank in arrival order, at the earliest
   // three cycles after arrival, and a read two cycles after any older read of the same bank would meet that
   // read's write slot, so it waits; two reads of a bank can be consecutive, so both are kept. A snoop of the
-  // line that read in the cycle before waits a cycle as well.
-  function automatic bit snoop_contended(logic [39:0] line, output int unsigned read_cycle);
-    int bank;
-    bank = bank_of(line);
+  // line that read in the cycle before waits a cycle as well, and so does a snoop whose read falls in its
+  // bank's request slot. Reads are decisions less two cycles, so runs and slots are kept in read cycles.
+  function automatic int unsigned snoop_read_cycle(int bank, logic [39:0] line, bit with_slot);
+    int unsigned read_cycle;
     read_cycle = cycle + 3;
     if (read_cycle <= last_snoop_read)
       read_cycle = last_snoop_read + 1;
     while (last_bank_read[bank] + 2 == read_cycle || previous_bank_read[bank] + 2 == read_cycle ||
-           (last_snoop_read + 1 == read_cycle && last_read_line == line))
+           (last_snoop_read + 1 == read_cycle && last_read_line == line) ||
+           (with_slot && read_cycle >= slot_first[bank] && read_cycle <= slot_last[bank]))
       read_cycle++;
+    return read_cycle;
+  endfunction
+
+  function automatic void clear_runs();
+    for (int b = 0; b < 4; b++) begin
+      run_length[b] = 0;
+      slot_first[b] = 1;
+      slot_last[b] = 0;
+    end
+  endfunction
+
+  // A snoop held by BIST is decided at least six cycles before the next snoop that the model knows, so every
+  // run has ended by then and the model starts again with none.
+  function automatic bit snoop_contended(logic [39:0] line, bit known, output int unsigned read_cycle);
+    int bank;
+    int unsigned unslotted;
+    bank = bank_of(line);
+    read_cycle = snoop_read_cycle(bank, line, 1);
+    unslotted = snoop_read_cycle(bank, line, 0);
+    if (read_cycle != unslotted) begin
+      slot_delayed++;
+      slot_delay_cycles += read_cycle - unslotted;
+    end
+
+    // runs of the bank and the slot after the fourth
+    if (run_length[bank] != 0 && read_cycle <= last_bank_read[bank] + 5)
+      run_length[bank]++;
+    else
+      run_length[bank] = 1;
+    if (run_length[bank] == 4) begin
+      slot_first[bank] = read_cycle + 1;
+      slot_last[bank] = read_cycle + 5;
+      run_length[bank] = 0;
+    end
+    if (!known)
+      clear_runs();
+
     last_snoop_read = read_cycle;
     last_read_line = line;
-    note($sformatf("snoop of line %h expected to read its bank at cycle %0d", line, read_cycle));
+    if (read_cycle != unslotted)
+      note($sformatf("snoop of line %h expected to read its bank at cycle %0d (request slot)", line, read_cycle));
+    else
+      note($sformatf("snoop of line %h expected to read its bank at cycle %0d", line, read_cycle));
     previous_bank_read[bank] = last_bank_read[bank];
     last_bank_read[bank] = read_cycle;
     bank_snoop_reads[bank].push_back(read_cycle);
