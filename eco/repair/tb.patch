diff -ru base/tb/pme_mmu_model.sv src/tb/pme_mmu_model.sv
--- a/tb/pme_mmu_model.sv	2026-12-23 19:54:01.993746793 +0000
+++ b/tb/pme_mmu_model.sv	2026-12-23 20:09:08.906174486 +0000
@@ -58,6 +58,7 @@
   ack_t    ack_q [$];
   int      inval_wait [$];
   int      inval_held [$];
+  logic [6:0] write_held [$];
   bit      held_entry [int];
   access_c mmu_wait [int][$];
   access_c fresh_q [$];
@@ -274,6 +275,18 @@
     inval_held.delete();
   endfunction
 
+  // An entry-written acknowledgement kept back by the test, sent at a set edge
+  function automatic bit release_write_ack(logic [6:0] tag, longint due);
+    foreach (write_held[i]) begin
+      if (write_held[i] == tag) begin
+        write_held.delete(i);
+        schedule(due, tag, 2'd1, 1'b0);
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
   // ==========================================================================
   // Requests
   // ==========================================================================
@@ -339,7 +352,9 @@
           schedule(at + 1, {!data[3], data[9:4]}, 2'd1, 1'b1);
           schedule(at + 1, {data[3], data[9:4]}, 2'd0, 1'b1);
         end
-        if (pair_release && !pair_waiting) begin
+        if (write_ack_hold) begin
+          write_held.push_back({data[3], data[9:4]});
+        end else if (pair_release && !pair_waiting) begin
           pair_waiting  = 1'b1;
           pair_since    = at;
           pair_ack.tag  = {data[3], data[9:4]};
@@ -382,6 +397,7 @@
         end
         inval_wait.delete();
         inval_held.delete();
+        write_held.delete();
         pair_waiting = 1'b0;
         schedule(at + pick(ack_latency_min, ack_latency_max), {data[3], 6'd0}, 2'd2, 1'b0);
       end
diff -ru base/tb/pme_ref_pkg.sv src/tb/pme_ref_pkg.sv
--- a/tb/pme_ref_pkg.sv	2026-12-23 19:54:01.993814800 +0000
+++ b/tb/pme_ref_pkg.sv	2026-12-23 20:09:08.905566677 +0000
@@ -61,6 +61,7 @@
   bit late_to_release    = 1'b1;
   bit old_ack_hold       = 1'b0;
   int write_ack_delay    = -1;
+  bit write_ack_hold     = 1'b0;
 
   // A run that has gone wrong this often stops, so that a broken design does
   // not slow the run down to its time limit
diff -ru base/tb/pme_tb.sv src/tb/pme_tb.sv
--- a/tb/pme_tb.sv	2026-12-23 19:54:01.993891894 +0000
+++ b/tb/pme_tb.sv	2026-12-24 00:03:45.195830186 +0000
@@ -2337,6 +2337,668 @@
     check_idle_registers();
   endtask
 
+  // ==========================================================================
+  // Queue across BIST, release fields and replay rate
+  // ==========================================================================
+
+  typedef struct {
+    longint       at;
+    logic [127:0] data;
+  } request_t;
+
+  typedef struct {
+    longint      at;
+    logic [63:0] header;
+    bit          last;
+  } replayed_t;
+
+  localparam int REPLAY_FIRST = 5;
+
+  // Where the older page's kind 3 came: before the newer release, up to the
+  // newer first header, amid the newer replay, after its final header
+  bit parked_reached [4];
+
+  // Slot sweep state
+  page_c holders [$];
+  int    round_slot [2];
+  bit    sweep_parked [int];
+  bit    sweep_stored [int];
+  bit    sweep_blocked [int];
+
+  request_t     request_log [$];
+  replayed_t    replay_log [$];
+  bit           hold_watch;
+  longint       hold_rise;
+  longint       hold_fall;
+  logic [127:0] hold_seen;
+
+  initial begin
+    hold_watch = 1'b0;
+    hold_rise  = -1;
+    hold_fall  = -1;
+    hold_seen  = '0;
+  end
+
+  // Transfers on mmu_req and mmu_replay, by the edge that takes them
+  always @(negedge core_clk) begin
+    request_t  request;
+    replayed_t replayed;
+    #0.02;
+    if (mmu_req_valid && mmu_req_ready) begin
+      request.at = cyc + 1;
+      request.data = mmu_req_data;
+      request_log.push_back(request);
+    end
+    if (mmu_replay_valid && mmu_replay_ready) begin
+      replayed.at   = cyc + 1;
+      replayed.header = mmu_replay_header;
+      replayed.last   = mmu_replay_last;
+      replay_log.push_back(replayed);
+    end
+    if (hold_watch && mmu_req_valid && mmu_req_data !== hold_seen) begin
+      hold_seen = mmu_req_data;
+      fail($sformatf({"queue held across BIST: request %h offered on mmu_req at edge %0d after bist_mode rose ",
+                      "(%0d after it fell), before the core reset that follows the run"}, mmu_req_data,
+                     cyc + 1 - hold_rise, hold_fall < 0 ? -1 : cyc + 1 - hold_fall));
+    end
+  end
+
+  // Six descriptors held by the pause with QUIET at 1 when bist_mode rises.
+  // PAUSE is cleared in bist mode, and the core reset comes a set number of
+  // cycles after bist_mode falls.
+  task automatic bist_hold_round(int gap);
+    logic [31:0] data;
+    longint      fall;
+    int          reads;
+    int          left;
+    axi_write(12'h004, config_value(1'b1), 4'hF, 0);
+    wait_status_bit(QUIET_BIT, 1'b1, 200, "before bist mode");
+    for (int i = 0; i < 6; i++) begin
+      void'(push_page(i % 2 == 0, i % 2 == 1));
+    end
+    while (!u_desc.idle()) begin
+      cycles(1);
+    end
+    cycles(10);
+    expect_reg(12'h010, 32'h0000_01FF, 32'd6, "DESC_COUNT with six descriptors held by the pause");
+
+    // Run with the pause cleared
+    bist_mode  = 1'b1;
+    hold_rise  = cyc + 1;
+    hold_fall  = -1;
+    hold_seen  = '0;
+    hold_watch = 1'b1;
+    cycles(10);
+    axi_write(12'h004, config_value(1'b0), 4'hF, 0);
+    expect_reg(12'h010, 32'h0000_01FF, 32'd6, "DESC_COUNT in bist mode with PAUSE at 0");
+    bist_run(14'h0, 1'b0);
+    bist_mode = 1'b0;
+    fall      = cyc + 1;
+    hold_fall = fall;
+
+    // Gap to the core reset
+    reads = 0;
+    left  = 0;
+    while (cyc + 16 < fall + gap) begin
+      axi_read(12'h010, data);
+      reads++;
+      if (data[8:0] != 9'd6 && left == 0) begin
+        left = 6 - int'(data[8:0]);
+        fail($sformatf({"queue held across BIST: DESC_COUNT reads %0d in a read answered at edge %0d after ",
+                        "bist_mode fell, expected the 6 queued descriptors until the core reset"}, data[8:0],
+                       cyc - fall));
+      end
+    end
+    if (reads == 0) begin
+      fail($sformatf("no DESC_COUNT read in the gap of %0d cycles before the core reset", gap));
+    end
+    while (cyc + 1 < fall + gap) begin
+      cycles(1);
+    end
+    $display("core reset %0d cycles after bist_mode fell, DESC_COUNT read %0d times meanwhile", cyc + 1 - fall,
+             reads);
+
+    // Watched until the port enable falls
+    fork
+      begin
+        cycles(RESET_EDGES);
+        hold_watch = 1'b0;
+      end
+    join_none
+    plain_core_reset(10);
+    wait_abort();
+    learn_slots();
+    expect_reg(12'h010, 32'h0000_01FF, 32'd0, "DESC_COUNT after the core reset");
+  endtask
+
+  task automatic test_bist_queue_hold();
+    logic [127:0] descs [$];
+    limit = 40000;
+    start_run(0);
+    bist_hold_round(200);
+    bist_hold_round(40);
+    expect_reg(12'h004, 32'hFFFF_FFFF, config_value(1'b0), "CONFIG after BIST and a core reset");
+    start_traffic(40, 50, 50);
+    descs.push_back(push_page(1'b0, 1'b1));
+    wait_pages(4000, descs);
+    settle();
+    check_idle_registers();
+  endtask
+
+  // The first release request taken after the page's entry-written
+  // acknowledgement must name the page that ended
+  function automatic longint release_check(page_c page, string what);
+    logic [127:0] data;
+    foreach (request_log[i]) begin
+      data = request_log[i].data;
+      if (request_log[i].at > page.wack_edge && data[2:0] == 3'd2) begin
+        if (int'(data[9:4]) != page.slot || int'(data[35:10]) != page.entry || data[127:64] != {28'h0, page.src}) begin
+          fail($sformatf({"release fields: %s, taken at edge %0d, carries slot %0d, entry index %h and page %h ",
+                          "(bits 127:100 %h), but must name the page that ended: slot %0d, entry index %h, page %h"},
+                         what, request_log[i].at, data[9:4], data[35:10], data[99:64], data[127:100], page.slot,
+                         26'(page.entry), page.src));
+        end
+        return request_log[i].at;
+      end
+    end
+    fail($sformatf("release fields: %s: no release request followed the end of page %h", what, page.src));
+    return -1;
+  endfunction
+
+  function automatic longint inval_taken(page_c page);
+    foreach (request_log[i]) begin
+      if (request_log[i].data[2:0] == 3'd0 && request_log[i].data[99:64] == page.src) begin
+        return request_log[i].at;
+      end
+    end
+    return -1;
+  endfunction
+
+  // The next page's invalidate, in the ended page's slot only after its release
+  function automatic void reuse_check(page_c ended, page_c next, longint release_at, bit popped, string what);
+    longint taken;
+    taken = inval_taken(next);
+    if (taken < 0 || next.slot < 0) begin
+      fail($sformatf("release fields: %s: the next descriptor's invalidate was not taken", what));
+    end else if (next.slot == ended.slot && taken < release_at) begin
+      fail($sformatf("release fields: %s: the invalidate of slot %0d was taken before that slot's release", what,
+                     next.slot));
+    end
+    if (next.accept_edge < 0 || (release_at >= 0 && next.accept_edge >= release_at)) begin
+      fail($sformatf("release fields: %s: the next descriptor was not taken before the release left", what));
+    end
+    $display("%s: slot %0d ended, released at edge %0d; the next descriptor, taken at edge %0d, %s and got slot %0d",
+             what, ended.slot, release_at, next.accept_edge,
+             popped ? "left the queue while the release waited" : "stayed queued while the release waited", next.slot);
+  endfunction
+
+  // Pages pushed until every slot but the given number is in use, each
+  // with its invalidate taken
+  task automatic fill_slots(int spare, ref logic [127:0] descs [$]);
+    page_c page;
+    for (int i = live_pages(); i < slots_seen - spare; i++) begin
+      descs.push_back(push_page(i % 2 == 0, i % 2 == 1));
+    end
+    foreach (descs[i]) begin
+      wait_invalidated(descs[i], page);
+    end
+  endtask
+
+  // DESC_COUNT read for a number of cycles: whether the queue emptied
+  task automatic pop_while_waiting(int count, output bit popped);
+    logic [31:0] data;
+    longint      stop_edge;
+    stop_edge = cyc + count;
+    popped    = 1'b0;
+    while (cyc < stop_edge) begin
+      axi_read(12'h010, data);
+      if (data[8:0] == 9'd0) begin
+        popped = 1'b1;
+      end
+    end
+  endtask
+
+  // LEAD at SLOTS. The first page ends by a release request that waits behind
+  // an invalidate held up by mmu_req_ready low, with every other slot in use,
+  // so that a descriptor pushed meanwhile can only take the slot that the end
+  // frees. Then a release request that waits for the page's only header at
+  // mmu_replay, again with every other slot in use.
+  task automatic test_release_fields();
+    logic [127:0] descs [$];
+    logic [127:0] held;
+    logic [127:0] next;
+    page_c        first;
+    page_c        fourth;
+    page_c        second;
+    longint       release_at;
+    longint       lifted;
+    bit           waiting;
+    bit           popped;
+    limit = 80000;
+    start_run(0);
+    axi_write(12'h004, 32'd63, 4'hF, 0);
+
+    // First page, its entry-written acknowledgement held back
+    write_ack_hold = 1'b1;
+    descs.push_back(push_page(1'b0, 1'b1));
+    wait_page(descs[0], first);
+    while (first.wreq_edge < 0) begin
+      cycles(1);
+    end
+    write_ack_hold = 1'b0;
+
+    // Every slot but one in use, the last page's invalidate held up
+    fill_slots(1, descs);
+    force_req_stall = 1'b1;
+    held = push_page(1'b0, 1'b1);
+    descs.push_back(held);
+    wait_inval_offered(held);
+    cycles(20);
+    if (!u_mmu.release_write_ack({epoch, 6'(first.slot)}, cyc + 2)) begin
+      fail("the first page's entry-written acknowledgement was not held back");
+    end
+    while (first.wack_edge < 0) begin
+      cycles(1);
+    end
+    cycles(12);
+
+    // Next descriptor pushed while the release waits
+    next = push_page(1'b1, 1'b0);
+    descs.push_back(next);
+    wait_page(next, second);
+    pop_while_waiting(58, popped);
+    lifted          = cyc + 1;
+    force_req_stall = 1'b0;
+    wait_pages(60000, descs);
+    wait_page(held, fourth);
+    if (inval_taken(fourth) < lifted) begin
+      fail("release fields: the held invalidate was not the first request taken after mmu_req_ready rose");
+    end
+    release_at = release_check(first, "the release request behind a held invalidate");
+    if (release_at >= 0 && release_at < inval_taken(fourth)) begin
+      fail("release fields: the release request overtook the invalidate that was offered before it");
+    end
+    reuse_check(first, second, release_at, popped, "release behind a held invalidate");
+
+    // Release request behind the page's only header at mmu_replay
+    descs.delete();
+    descs.push_back(push_page(1'b0, 1'b1));
+    old_ack_hold = 1'b1;
+    wait_invalidated(descs[0], first);
+    u_src.raw(first.src, 3, 1'b1);
+    fill_slots(0, descs);
+    hold_replay_at_release(first);
+    cycles(8);
+    old_ack_hold = 1'b0;
+    while (first.old_ack_edge < 0) begin
+      cycles(1);
+    end
+    waiting = mmu_replay_valid && mmu_replay_header[51:16] == first.src && !mmu_replay_last;
+    cycles(12);
+    next = push_page(1'b1, 1'b0);
+    descs.push_back(next);
+    wait_page(next, second);
+    pop_while_waiting(40, popped);
+    force_replay_stall = 1'b0;
+    wait_pages(60000, descs);
+    if (waiting) begin
+      release_at = release_check(first, "the release request behind a header at mmu_replay");
+      reuse_check(first, second, release_at, popped, "release behind a replayed header");
+    end else begin
+      $display("the header was not offered on mmu_replay when the end came: no release request to check");
+    end
+    settle();
+    check_idle_registers();
+  endtask
+
+  // Held headers of one or two pages against mmu_replay while its ready stays
+  // high: a header in every cycle until the last, the final one marked, the
+  // first within its bound and the order of section 5.7. With old_after at 0
+  // or more, the older page's kind 3 waits until that many cycles after its
+  // release, so an empty older list ends by a release request.
+  task automatic replay_round(int older_count, int newer_count, int gap, int old_after);
+    logic [127:0] descs [$];
+    page_c        page [2];
+    logic [63:0]  hits [2][$];
+    access_c      access;
+    replayed_t    seen [$];
+    logic [63:0]  expected [$];
+    int           counts [2];
+    int           total;
+    int           split;
+    int           index [2];
+    longint       start;
+    string        what;
+    longint       release_at;
+    counts[0] = older_count;
+    counts[1] = newer_count;
+    total     = gap < 0 ? older_count : older_count + newer_count;
+    write_ack_hold = 1'b1;
+    descs.push_back(push_page(1'b0, 1'b1));
+    if (old_after >= 0) begin
+      old_ack_plan[descs[0][35:0]] = -old_after;
+    end
+    if (gap >= 0) begin
+      descs.push_back(push_page(1'b1, 1'b0));
+    end
+    foreach (descs[i]) begin
+      wait_invalidated(descs[i], page[i]);
+    end
+    round_slot[0] = page[0].slot;
+    round_slot[1] = gap >= 0 ? page[1].slot : -1;
+    foreach (descs[i]) begin
+      for (int h = 0; h < counts[i]; h++) begin
+        access        = new_access(-1, pick(0, LINES - 1), chance(50));
+        access.header = make_header(access, page[i].src);
+        raw_q.push_back(access);
+        hits[i].push_back(access.header);
+      end
+    end
+    foreach (descs[i]) begin
+      while (page[i].wreq_edge < 0) begin
+        cycles(1);
+      end
+    end
+    write_ack_hold = 1'b0;
+    replay_log.delete();
+    start = cyc + 2;
+    void'(u_mmu.release_write_ack({epoch, 6'(page[0].slot)}, start));
+    if (gap >= 0) begin
+      void'(u_mmu.release_write_ack({epoch, 6'(page[1].slot)}, start + gap));
+    end
+    if (holders.size() == 0) begin
+      wait_pages(4000, descs);
+    end else begin
+      wait_listed(4000, descs);
+    end
+    if (old_after >= 0) begin
+      old_ack_plan.delete(descs[0][35:0]);
+    end
+    what = gap < 0 ? $sformatf("%0d headers of one page", older_count)
+                   : $sformatf("%0d and %0d headers, second release %0d cycles after the first", older_count,
+                               newer_count, page[1].wack_edge - page[0].wack_edge);
+    if (old_after >= 0) begin
+      what = $sformatf("%s, older kind 3 %0d cycles after the second release", what,
+                       page[0].old_ack_edge - page[1].wack_edge);
+      if (page[0].old_ack_edge <= page[0].wack_edge) begin
+        fail($sformatf("replay rate: %s: the older page's kind 3 came at edge %0d, not after its release at %0d", what,
+                       page[0].old_ack_edge, page[0].wack_edge));
+      end
+    end
+    if (replay_low_edge >= page[0].wack_edge) begin
+      fail($sformatf("replay rate: %s: mmu_replay_ready fell at edge %0d, during the replay", what, replay_low_edge));
+    end
+
+    // Headers of the round, in the order taken
+    foreach (replay_log[i]) begin
+      foreach (descs[p]) begin
+        if (replay_log[i].header[51:16] == page[p].src) begin
+          seen.push_back(replay_log[i]);
+        end
+      end
+    end
+    if (seen.size() != total) begin
+      fail($sformatf("replay rate: %s: %0d headers replayed, %0d held", what, seen.size(), total));
+      return;
+    end
+
+    // One header a cycle
+    for (int i = 1; i < seen.size(); i++) begin
+      if (seen[i].at != seen[i-1].at + 1) begin
+        fail($sformatf({"replay rate: %s: no header taken at edge %0d after the first release, with %0d held ",
+                        "headers left; %0d headers took %0d cycles, but held headers replay at one per cycle"}, what,
+                       seen[i-1].at + 1 - page[0].wack_edge, seen.size() - i, seen.size(),
+                       seen[seen.size()-1].at - seen[0].at + 1));
+        break;
+      end
+    end
+
+    // First header bound and final mark of each page
+    foreach (descs[p]) begin
+      index[p] = 0;
+    end
+    split = -1;
+    foreach (seen[i]) begin
+      for (int p = 0; p < descs.size(); p++) begin
+        if (seen[i].header[51:16] == page[p].src) begin
+          if (index[p] == 0 && seen[i].at - page[p].wack_edge > REPLAY_FIRST) begin
+            fail($sformatf({"replay rate: %s: the first header of page %h was taken %0d cycles after its release, ",
+                            "expected at most %0d"}, what, page[p].src, seen[i].at - page[p].wack_edge,
+                           REPLAY_FIRST));
+          end
+          if (p == 1 && index[p] == 0) begin
+            split = index[0];
+          end
+          index[p]++;
+          if (seen[i].last != (index[p] == counts[p])) begin
+            fail($sformatf("replay rate: %s: header %0d of %0d of page %h %s mmu_replay_last", what, index[p],
+                           counts[p], page[p].src, seen[i].last ? "carries" : "lacks"));
+          end
+        end
+      end
+    end
+
+    // Order: the newer page's first header, then the older list's rest
+    for (int h = 0; h < counts[0]; h++) begin
+      if (h == split) begin
+        expected.push_back(hits[1][0]);
+      end
+      expected.push_back(hits[0][h]);
+    end
+    for (int h = 0; h < (gap < 0 ? 0 : counts[1]); h++) begin
+      if (h > 0 || split < 0 || split >= counts[0]) begin
+        expected.push_back(hits[1][h]);
+      end
+    end
+    foreach (seen[i]) begin
+      if (seen[i].header != expected[i]) begin
+        fail($sformatf("replay rate: %s: replay %0d of %0d is header %h, expected %h", what, i + 1, total,
+                       seen[i].header, expected[i]));
+        break;
+      end
+    end
+    $display("%s: replayed from edge %0d to %0d after the first release", what,
+             seen[0].at - page[0].wack_edge, seen[seen.size()-1].at - page[0].wack_edge);
+    if (old_after >= 0 && older_count == 0) begin
+      if (page[0].old_ack_edge < page[1].wack_edge) begin
+        parked_reached[0] = 1'b1;
+      end else if (page[0].old_ack_edge <= seen[0].at) begin
+        parked_reached[1] = 1'b1;
+      end else if (page[0].old_ack_edge < seen[seen.size()-1].at) begin
+        parked_reached[2] = 1'b1;
+      end else begin
+        parked_reached[3] = 1'b1;
+      end
+    end
+
+    // An empty older list ends by a release request that names it
+    if (older_count == 0) begin
+      release_at = release_check(page[0], $sformatf("%s: the older page's release request", what));
+      if (release_at >= 0 && release_at <= page[0].old_ack_edge) begin
+        fail($sformatf("replay rate: %s: the older page's release request was taken at edge %0d, before its kind 3 at %0d",
+                       what, release_at, page[0].old_ack_edge));
+      end
+      $display("%s: older page's release request taken %0d cycles after its kind 3", what,
+               release_at - page[0].old_ack_edge);
+    end
+  endtask
+
+  // Listed pages ended
+  task automatic wait_listed(int timeout, logic [127:0] descs [$]);
+    page_c page;
+    int    waited;
+    bit    open;
+    waited = 0;
+    open   = 1'b1;
+    while (open && waited < timeout) begin
+      open = 1'b0;
+      foreach (descs[i]) begin
+        page = find_page(descs[i]);
+        if (page == null) begin
+          open = 1'b1;
+        end else if (!page.ended) begin
+          open = 1'b1;
+        end
+      end
+      if (open) begin
+        cycles(1);
+        waited++;
+      end
+    end
+    if (open) begin
+      fail("pages did not end in time");
+      show_state();
+    end
+  endtask
+
+  // Page that keeps its slot
+  // Its entry-written acknowledgement is kept back until the sweep ends, so the
+  // pages pushed after it take the slots above.
+  task automatic hold_slot(int index);
+    logic [127:0] desc;
+    page_c        page;
+    write_ack_hold = 1'b1;
+    desc = push_page(index % 2 == 0, index % 2 == 1);
+    wait_page(desc, page);
+    while (page.wreq_edge < 0) begin
+      cycles(1);
+    end
+    cycles(4);
+    write_ack_hold = 1'b0;
+    holders.push_back(page);
+  endtask
+
+  // End decided behind a waiting header
+  // The page's only header leaves the held queue before the old-translations
+  // acknowledgement and still waits at mmu_replay when the end is decided, so
+  // the page ends by a release request, which must follow that header.
+  task automatic blocked_end_round(int index);
+    logic [127:0] descs [$];
+    page_c        page;
+    longint       taken;
+    longint       release_at;
+    int           replays;
+    int           waited;
+    bit           waiting;
+    descs.push_back(push_page(index % 2 == 1, index % 2 == 0));
+    old_ack_hold = 1'b1;
+    wait_invalidated(descs[0], page);
+    u_src.raw(page.src, 5, 1'b1);
+    hold_replay_at_release(page);
+    cycles(6);
+    old_ack_hold = 1'b0;
+    waited = 0;
+    while (page.old_ack_edge < 0 && waited < 200) begin
+      cycles(1);
+      waited++;
+    end
+    cycles(12);
+    waiting = mmu_replay_valid && mmu_replay_header[51:16] == page.src && !page.ended;
+    if (!waiting) begin
+      fail($sformatf({"blocked end: in slot %0d the header was not waiting at mmu_replay when the ",
+                      "old-translations acknowledgement came"}, page.slot));
+    end
+    sweep_blocked[page.slot] = 1'b1;
+    replay_log.delete();
+    force_replay_stall = 1'b0;
+    wait_listed(3000, descs);
+    replays = 0;
+    taken   = -1;
+    foreach (replay_log[i]) begin
+      if (replay_log[i].header[51:16] == page.src) begin
+        replays++;
+        taken = replay_log[i].at;
+      end
+    end
+    if (replays != 1) begin
+      fail($sformatf("blocked end: slot %0d: %0d headers of page %h replayed, 1 held", page.slot, replays,
+                     page.src));
+    end
+    release_at = release_check(page, $sformatf("blocked end in slot %0d", page.slot));
+    if (release_at >= 0 && release_at <= taken) begin
+      fail($sformatf({"blocked end: slot %0d: the release request was taken at edge %0d, before the header ",
+                      "already read was taken on mmu_replay at %0d"}, page.slot, release_at, taken));
+    end
+  endtask
+
+  // Every slot in turn
+  // Pages that keep their slots fill the slots below, so each step's pages take
+  // the next slot. A step has an empty older list that ends amid the newer
+  // replay, an older list that a newer first header overtakes, and a blocked end.
+  task automatic slot_sweep_rounds();
+    logic [127:0] descs [$];
+    for (int slot = 0; slot < slots_seen; slot++) begin
+      if (slot + 1 < slots_seen) begin
+        replay_round(0, 20, 2, 12);
+        sweep_parked[round_slot[0]] = 1'b1;
+        replay_round(8, 3, 2, -1);
+        sweep_stored[round_slot[1]] = 1'b1;
+      end
+      blocked_end_round(slot);
+      if (slot + 1 < slots_seen) begin
+        hold_slot(slot);
+      end
+    end
+    foreach (holders[i]) begin
+      descs.push_back(holders[i].desc);
+      if (!u_mmu.release_write_ack({epoch, 6'(holders[i].slot)}, cyc + 2 + i)) begin
+        fail($sformatf("slot sweep: the entry-written acknowledgement of slot %0d was not held back",
+                       holders[i].slot));
+      end
+    end
+    holders.delete();
+    wait_pages(4000, descs);
+    for (int slot = 0; slot < slots_seen; slot++) begin
+      if (slot + 1 < slots_seen && !sweep_parked.exists(slot)) begin
+        fail($sformatf("slot sweep: no round parked an empty older list in slot %0d", slot));
+      end
+      if (slot > 0 && !sweep_stored.exists(slot)) begin
+        fail($sformatf("slot sweep: no round had a newer list in slot %0d behind an older one", slot));
+      end
+      if (!sweep_blocked.exists(slot)) begin
+        fail($sformatf("slot sweep: no round had a blocked end in slot %0d", slot));
+      end
+    end
+    $display("slot sweep: %0d slots, ended at edge %0d", slots_seen, cyc);
+  endtask
+
+  task automatic test_replay_rate();
+    int gaps [] = '{2, 4, 6, 8, 10, 11, 12, 16, 24, 36, 48, 50, 52, 54};
+    int parked_gaps [] = '{1, 2, 3, 5, 8};
+    int counts [] = '{20, 27, 35, 43, 50};
+    int count;
+    limit = 420000;
+    start_run(0);
+    replay_round(30, 0, -1, -1);
+    foreach (gaps[i]) begin
+      replay_round(50, 0, gaps[i], -1);
+    end
+    replay_round(50, 3, 7, -1);
+    replay_round(50, 3, 20, -1);
+
+    // Empty older list released ahead of its kind 3, which comes before the
+    // newer release, near its first header, amid its replay or after it
+    foreach (parked_gaps[i]) begin
+      count = counts[i];
+      replay_round(0, count, parked_gaps[i], parked_gaps[i] > 2 ? parked_gaps[i] - 2 : 1);
+      replay_round(0, count, parked_gaps[i], parked_gaps[i] + 2);
+      replay_round(0, count, parked_gaps[i], parked_gaps[i] + count / 2);
+      replay_round(0, count, parked_gaps[i], parked_gaps[i] + count + 12);
+    end
+    foreach (parked_reached[i]) begin
+      if (!parked_reached[i]) begin
+        fail($sformatf("replay rate: no round had the older page's kind 3 %s", i == 0 ? "before the newer release"
+                       : (i == 1 ? "up to the newer first header" : (i == 2 ? "amid the newer replay"
+                                                                               : "after the newer final header"))));
+      end
+    end
+
+    // Slot sweep
+    slot_sweep_rounds();
+    settle();
+    check_idle_registers();
+  endtask
+
   initial begin
     int unsigned seed;
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -2368,6 +3030,9 @@
       "bist_queued":        test_bist_queued();
       "core_reset_replies": test_core_reset_replies();
       "axi_reset_pause":    test_axi_reset_pause();
+      "bist_queue_hold":    test_bist_queue_hold();
+      "release_fields":     test_release_fields();
+      "replay_rate":        test_replay_rate();
       default:              fail($sformatf("unknown test %s", test_name));
     endcase
     report();
