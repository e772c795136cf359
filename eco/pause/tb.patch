diff -ruN a/tb/pme_axi_agent.sv b/tb/pme_axi_agent.sv
--- a/tb/pme_axi_agent.sv	2026-12-22 16:17:47.655462393 +0000
+++ b/tb/pme_axi_agent.sv	2026-12-22 16:24:08.493905913 +0000
@@ -41,6 +41,8 @@
   typedef struct {
     logic [31:0] data;
     bit          abandoned;
+    longint      taken_edge;
+    longint      answer_edge;
   } result_t;
 
   op_t     todo [$];
@@ -49,6 +51,7 @@
 
   // Register model of the read-write fields
   logic [5:0]  lead_reg;
+  logic        pause_reg;
   logic [31:0] scratch;
 
   // Write and read in progress
@@ -66,6 +69,12 @@
   bit          read_known;
   logic [31:0] read_expect;
 
+  // Core edges of the address transfer and of the response's rise
+  longint      read_taken_edge;
+  longint      read_answer_edge;
+  longint      write_taken_edge;
+  longint      write_answer_edge;
+
   // The agent's clock edges come from the phase, latched as a clock gate does
   logic   phase_latch;
   bit     axi_edge;
@@ -90,6 +99,7 @@
     s_axi_rready  = 1'b0;
     next_op       = 0;
     lead_reg      = 6'd4;
+    pause_reg     = 1'b0;
     scratch       = '0;
     writing       = 1'b0;
     reading       = 1'b0;
@@ -102,6 +112,10 @@
     read_taken    = 1'b0;
     read_known    = 1'b0;
     read_expect   = '0;
+    read_taken_edge   = -1;
+    read_answer_edge  = -1;
+    write_taken_edge  = -1;
+    write_answer_edge = -1;
     axi_edge      = 1'b0;
     edges         = 0;
     fall_edges    = 0;
@@ -154,8 +168,10 @@
 
   function automatic void abandon();
     result_t result;
-    result.data      = '0;
-    result.abandoned = 1'b1;
+    result.data        = '0;
+    result.abandoned   = 1'b1;
+    result.taken_edge  = -1;
+    result.answer_edge = -1;
     if (writing) begin
       done[write_op.id] = result;
     end
@@ -167,8 +183,9 @@
     aw_wait  = 1'b0;
     w_wait   = 1'b0;
     ar_wait  = 1'b0;
-    lead_reg = 6'd4;
-    scratch  = '0;
+    lead_reg  = 6'd4;
+    pause_reg = 1'b0;
+    scratch   = '0;
     set_lead(4);
   endfunction
 
@@ -180,7 +197,7 @@
     value = '0;
     case (addr)
       12'h000: value = 32'h504D_4501;
-      12'h004: value = {26'h0, lead_reg};
+      12'h004: value = {23'h0, pause_reg, 2'b00, lead_reg};
       12'h020: value = scratch;
       12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C: return 1'b0;
       default: value = '0;
@@ -193,6 +210,9 @@
       lead_reg = data[5:0];
       set_lead(int'(lead_reg));
     end
+    if (addr == 12'h004 && strb[1]) begin
+      pause_reg = data[8];
+    end
     if (addr == 12'h020) begin
       for (int k = 0; k < 4; k++) begin
         if (strb[k]) begin
@@ -314,6 +334,14 @@
         b_x  = s_axi_bvalid && s_axi_bready;
         r_x  = s_axi_rvalid && s_axi_rready;
 
+        // The responses rose at the AXI edge just passed
+        if (writing && write_applied && s_axi_bvalid && write_answer_edge < 0) begin
+          write_answer_edge = cyc;
+        end
+        if (reading && read_taken && s_axi_rvalid && read_answer_edge < 0) begin
+          read_answer_edge = cyc;
+        end
+
         // Responses answer transfers of earlier edges
         if (b_x) begin
           if (!writing || !write_applied) begin
@@ -322,8 +350,10 @@
             if (s_axi_bresp != 2'b00) begin
               fail($sformatf("AXI write to %h answered %0d", write_op.addr, s_axi_bresp));
             end
-            result.data      = '0;
-            result.abandoned = 1'b0;
+            result.data        = '0;
+            result.abandoned   = 1'b0;
+            result.taken_edge  = write_taken_edge;
+            result.answer_edge = write_answer_edge;
             if (!(write_op.read && reading)) begin
               done[write_op.id] = result;
             end
@@ -340,17 +370,22 @@
             if (read_known && s_axi_rdata != read_expect) begin
               fail($sformatf("AXI read of %h gave %h, expected %h", read_op.addr, s_axi_rdata, read_expect));
             end
-            result.data      = s_axi_rdata;
-            result.abandoned = 1'b0;
-            done[read_op.id] = result;
+            result.data        = s_axi_rdata;
+            result.abandoned   = 1'b0;
+            result.taken_edge  = read_taken_edge;
+            result.answer_edge = read_answer_edge;
+            done[read_op.id]   = result;
             reading = 1'b0;
           end
         end
 
         // A read taken with a write returns the value from before it
+        // Transfers seen here complete at the next AXI edge
         if (ar_x) begin
-          ar_wait    = 1'b0;
-          read_taken = 1'b1;
+          ar_wait          = 1'b0;
+          read_taken       = 1'b1;
+          read_taken_edge  = cyc + 2;
+          read_answer_edge = -1;
           read_known = model_read(read_op.addr, read_expect);
         end
         if (aw_x) begin
@@ -360,7 +395,9 @@
           w_wait = 1'b0;
         end
         if (writing && !aw_wait && !w_wait && !write_applied) begin
-          write_applied = 1'b1;
+          write_applied     = 1'b1;
+          write_taken_edge  = cyc + 2;
+          write_answer_edge = -1;
           model_write(write_op.addr, write_op.data, write_op.strb);
         end
 
diff -ruN a/tb/pme_port_check.sv b/tb/pme_port_check.sv
--- a/tb/pme_port_check.sv	2026-12-22 16:17:47.655692625 +0000
+++ b/tb/pme_port_check.sv	2026-12-22 16:29:43.208430314 +0000
@@ -47,6 +47,7 @@
   bit                  started_bist;
   bit                  bist_since_reset;
   longint              rise_seen;
+  longint              bist_high_since;
 
   initial begin
     valid_before = '0;
@@ -54,6 +55,7 @@
     started_bist     = 1'b0;
     bist_since_reset = 1'b0;
     rise_seen        = -1;
+    bist_high_since  = -1;
     for (int i = 0; i < CHANNELS; i++) begin
       data_before[i] = '0;
     end
@@ -86,6 +88,11 @@
     if (bist_mode) begin
       bist_since_reset = 1'b1;
     end
+    if (!bist_mode) begin
+      bist_high_since = -1;
+    end else if (bist_high_since < 0) begin
+      bist_high_since = cyc;
+    end
 
     // Port enable down from the third edge after the pin falls to the third after it rises
     quiet = cyc >= core_fall + RESET_EDGES && (core_rise < core_fall || cyc <= core_rise + RESET_EDGES);
@@ -118,7 +125,8 @@
 
     // Ready rules in operation
     steady = core_pin && !quiet && abort_ack_edge >= 0 && cyc >= abort_ack_edge + 3 && !core_window(cyc + 1);
-    if (steady && bist_mode && (acc_in_ready || desc_ready)) begin
+    // bist_mode is a static pin: the readies may take a few edges to follow a rise in operation
+    if (steady && bist_mode && cyc > bist_high_since + 4 && (acc_in_ready || desc_ready)) begin
       fail("acc_in or desc ready in bist mode");
     end
     if (steady && !bist_since_reset && !desc_ready && live_pages() < 256) begin
diff -ruN a/tb/pme_ref_pkg.sv b/tb/pme_ref_pkg.sv
--- a/tb/pme_ref_pkg.sv	2026-12-22 16:17:47.655744793 +0000
+++ b/tb/pme_ref_pkg.sv	2026-12-22 16:29:43.207873880 +0000
@@ -384,6 +384,7 @@
   int     releases_held    = 0;
   int     replays_total    = 0;
   longint last_end_edge    = -1;
+  string  last_end_how     = "";
 
   // Cases of the split acknowledgement that the runs reach
   int     old_during_copy      = 0;
@@ -616,6 +617,7 @@
       fail($sformatf("page %h ended by %s before its old-translations acknowledgement", page.src, how));
     end
     end_page(page, at);
+    last_end_how = how;
     close_page_accesses(page, at);
   endfunction
 
diff -ruN a/tb/pme_tb.sv b/tb/pme_tb.sv
--- a/tb/pme_tb.sv	2026-12-22 16:17:47.655931503 +0000
+++ b/tb/pme_tb.sv	2026-12-22 17:44:46.668735701 +0000
@@ -475,7 +475,8 @@
   // Registers once the engine is idle
   task automatic check_idle_registers();
     logic [31:0] data;
-    expect_reg(12'h008, 32'h0000_FF01, {16'h0, 8'(slots_seen), 8'h00}, "STATUS when idle");
+    expect_reg(12'h008, 32'h0000_FF19, {16'h0, 8'(slots_seen), 3'b000, 1'b1, u_axi.pause_reg, 3'b000},
+               "STATUS when idle");
     expect_reg(12'h00C, 32'hFFFF_FFFF, 32'(pages_done), "PAGES_DONE");
     expect_reg(12'h010, 32'h0000_01FF, 32'h0, "DESC_COUNT when idle");
     expect_reg(12'h014, 32'h0000_01FF, 32'h0, "HELD_COUNT when idle");
@@ -1174,7 +1175,7 @@
       core_reset(hold);
       begin
         cycles(RESET_EDGES + 4);
-        expect_reg(12'h008, 32'h0000_FF01, {16'h0, 8'(slots_seen), 8'h00}, "STATUS during a core reset");
+        expect_reg(12'h008, 32'h0000_FF19, {16'h0, 8'(slots_seen), 8'h10}, "STATUS during a core reset");
         expect_reg(12'h00C, 32'hFFFF_FFFF, 32'h0, "PAGES_DONE during a core reset");
         expect_reg(12'h010, 32'h0000_01FF, 32'h0, "DESC_COUNT during a core reset");
         expect_reg(12'h014, 32'h0000_01FF, 32'h0, "HELD_COUNT during a core reset");
@@ -1370,6 +1371,972 @@
     end
   endtask
 
+  // ==========================================================================
+  // Pause, QUIET and ACC_IDLE
+  // ==========================================================================
+
+  typedef struct {
+    logic [11:0] addr;
+    logic [31:0] data;
+    longint      answer;
+  } sample_t;
+
+  localparam int QUIET_BIT    = 3;
+  localparam int ACC_IDLE_BIT = 4;
+
+  // Bounds of the specification, in core edges
+  localparam int PAUSE_LAST_POP    = 1;
+  localparam int PAUSE_CLEAR_POP   = 2;
+  localparam int POP_TO_INVAL      = 4;
+  localparam int QUIET_RISE        = 2;
+  localparam int QUIET_FALL        = 2;
+  localparam int AXI_RESET_RESUME  = 2;
+  localparam int FIRST_AFTER_ABORT = 3;
+
+  longint       inval_offer [logic [35:0]];
+  int           inside_at [longint];
+  longint       axi_core_edge [longint];
+  int           read_lag;
+  bit           polling;
+  bit           poll_busy;
+  logic [11:0]  poll_addrs [$];
+  sample_t      samples [$];
+  bit           feeding;
+  logic [127:0] fed [$];
+
+  initial begin
+    read_lag  = -1;
+    polling   = 1'b0;
+    poll_busy = 1'b0;
+    feeding   = 1'b0;
+  end
+
+  // State after each edge, once every agent has acted for it
+  always @(negedge core_clk) begin
+    #0.02;
+    inside_at[cyc + 1] = inside_count;
+    if (mmu_req_valid && mmu_req_data[2:0] == 3'd0 && !inval_offer.exists(mmu_req_data[99:64])) begin
+      inval_offer[mmu_req_data[99:64]] = cyc;
+    end
+    if (u_axi.axi_edge) begin
+      axi_core_edge[u_axi.edges] = cyc;
+    end
+  end
+
+  // An invalidate offered in bist mode comes from a pop after its first edge
+  longint       bist_rise_edge;
+  logic [127:0] bist_offer_seen;
+
+  initial begin
+    bist_rise_edge  = -1;
+    bist_offer_seen = '0;
+  end
+
+  always @(posedge core_clk) begin
+    #0.01;
+    if (!bist_mode) begin
+      bist_rise_edge = -1;
+    end else if (bist_rise_edge < 0) begin
+      bist_rise_edge = cyc;
+    end
+    if (bist_mode && mmu_req_valid && mmu_req_data[2:0] == 3'd0 && cyc > bist_rise_edge + POP_TO_INVAL
+        && mmu_req_data !== bist_offer_seen) begin
+      bist_offer_seen = mmu_req_data;
+      fail($sformatf("a descriptor left the queue in bist mode: invalidate %h offered at edge %0d of bist mode",
+                     mmu_req_data, cyc - bist_rise_edge));
+    end
+  end
+
+  // Reads back to back, taking the listed registers in turn
+  task automatic poll_loop();
+    int      id;
+    int      turn;
+    sample_t sample;
+    poll_busy = 1'b1;
+    turn      = 0;
+    while (polling) begin
+      sample.addr = poll_addrs[turn % poll_addrs.size()];
+      turn++;
+      id = u_axi.push(1'b0, 1'b1, sample.addr, '0, '0, 0);
+      while (!u_axi.done.exists(id)) begin
+        @(negedge core_clk);
+      end
+      if (!u_axi.done[id].abandoned) begin
+        sample.data   = u_axi.done[id].data;
+        sample.answer = u_axi.done[id].answer_edge;
+        samples.push_back(sample);
+      end
+    end
+    poll_busy = 1'b0;
+  endtask
+
+  task automatic poll_start(logic [11:0] first, logic [11:0] second = 12'h008);
+    poll_addrs.delete();
+    poll_addrs.push_back(first);
+    if (second != first) begin
+      poll_addrs.push_back(second);
+    end
+    polling = 1'b1;
+    fork
+      poll_loop();
+    join_none
+    @(negedge core_clk);
+  endtask
+
+  task automatic poll_stop();
+    polling = 1'b0;
+    while (poll_busy) begin
+      @(negedge core_clk);
+    end
+  endtask
+
+  // Edge whose state a read shows
+  function automatic longint seen_at(sample_t sample);
+    return sample.answer - longint'(read_lag);
+  endfunction
+
+  function automatic bit acc_idle_fits(int lag, longint low, longint high);
+    longint at;
+    foreach (samples[i]) begin
+      at = samples[i].answer - longint'(lag);
+      if (samples[i].addr == 12'h008 && at >= low && at <= high && inside_at.exists(at)
+          && samples[i].data[ACC_IDLE_BIT] !== (inside_at[at] == 0)) begin
+        return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  // One miss held on acc_out while STATUS is read back to back, at several
+  // phases. The read lag is the one at which ACC_IDLE follows the access.
+  task automatic calibrate_reads();
+    int fits [$];
+    samples.delete();
+    for (int shift = 0; shift < 6; shift++) begin
+      poll_start(12'h008);
+      cycles(10 + shift);
+      force_out_stall = 1'b1;
+      u_src.raw(entry_page[static_entries[0]], shift, 1'b0);
+      cycles(20 + shift);
+      force_out_stall = 1'b0;
+      cycles(20);
+      poll_stop();
+    end
+    for (int lag = 0; lag <= 12; lag++) begin
+      if (acc_idle_fits(lag, 0, cyc)) begin
+        fits.push_back(lag);
+      end
+    end
+    if (fits.size() != 1) begin
+      fail($sformatf("ACC_IDLE around one held miss fits %0d read lags, expected exactly one", fits.size()));
+    end
+    read_lag = fits.size() > 0 ? fits[0] : 0;
+    $display("STATUS reads show the state after the edge %0d before rvalid rises", read_lag);
+    samples.delete();
+  endtask
+
+  // One bit of the polled samples between two edges
+  function automatic void expect_bit(logic [11:0] addr, int index, longint low, longint high, bit value, string what);
+    foreach (samples[i]) begin
+      if (samples[i].addr == addr && seen_at(samples[i]) >= low && seen_at(samples[i]) <= high
+          && samples[i].data[index] !== value) begin
+        fail($sformatf("%s: register %h bit %0d reads %0d at edge %0d, expected %0d from edge %0d to %0d", what,
+                       addr, index, samples[i].data[index], seen_at(samples[i]), value, low, high));
+      end
+    end
+  endfunction
+
+  function automatic void expect_field(logic [11:0] addr, logic [31:0] mask, longint low, longint high,
+                                       logic [31:0] value, string what);
+    foreach (samples[i]) begin
+      if (samples[i].addr == addr && seen_at(samples[i]) >= low && seen_at(samples[i]) <= high
+          && (samples[i].data & mask) !== value) begin
+        fail($sformatf("%s: register %h reads %h at edge %0d, expected %h under mask %h", what, addr,
+                       samples[i].data, seen_at(samples[i]), value, mask));
+      end
+    end
+  endfunction
+
+  // ACC_IDLE against the accesses inside, where none of them can be a hit
+  function automatic void expect_acc_idle(longint low, longint high, string what);
+    longint at;
+    foreach (samples[i]) begin
+      at = seen_at(samples[i]);
+      if (samples[i].addr == 12'h008 && at >= low && at <= high && inside_at.exists(at)
+          && samples[i].data[ACC_IDLE_BIT] !== (inside_at[at] == 0)) begin
+        fail($sformatf("%s: ACC_IDLE reads %0d at edge %0d with %0d accesses inside", what,
+                       samples[i].data[ACC_IDLE_BIT], at, inside_at[at]));
+      end
+    end
+  endfunction
+
+  // Latest edge that read the old value and earliest that read the new one,
+  // counted from an event, over every sample of a run
+  longint latest_old [string];
+  longint earliest_new [string];
+
+  function automatic void change_seen(int index, bit new_value, longint low, longint high, longint from_edge,
+                                      string what);
+    longint at;
+    bit     changed;
+    changed = 1'b0;
+    foreach (samples[i]) begin
+      at = seen_at(samples[i]);
+      if (samples[i].addr == 12'h008 && at >= low && at <= high) begin
+        if (samples[i].data[index] != new_value && !changed) begin
+          if (!latest_old.exists(what) || at - from_edge > latest_old[what]) begin
+            latest_old[what] = at - from_edge;
+          end
+        end else if (samples[i].data[index] == new_value && !changed) begin
+          changed = 1'b1;
+          if (!earliest_new.exists(what) || at - from_edge < earliest_new[what]) begin
+            earliest_new[what] = at - from_edge;
+          end
+        end
+      end
+    end
+  endfunction
+
+  function automatic void show_changes();
+    foreach (earliest_new[what]) begin
+      $display("%s: old value read up to edge %0d, new value from edge %0d", what,
+               latest_old.exists(what) ? latest_old[what] : -999, earliest_new[what]);
+    end
+  endfunction
+
+  task automatic config_write(logic [31:0] data, output longint answer);
+    int id;
+    id = u_axi.push(1'b1, 1'b0, 12'h004, data, 4'hF, 0);
+    while (!u_axi.done.exists(id)) begin
+      @(negedge core_clk);
+    end
+    answer = u_axi.done[id].answer_edge;
+  endtask
+
+  function automatic logic [31:0] config_value(bit pause);
+    return {23'h0, pause, 2'b00, u_axi.lead_reg};
+  endfunction
+
+  // Pop edge of a descriptor from its invalidate, with nothing ahead of it
+  function automatic longint pop_of(logic [127:0] desc);
+    return inval_offer.exists(desc[35:0]) ? inval_offer[desc[35:0]] - POP_TO_INVAL : -1;
+  endfunction
+
+  task automatic wait_offer(logic [127:0] desc, int timeout);
+    int waited;
+    waited = 0;
+    while (!inval_offer.exists(desc[35:0]) && waited < timeout) begin
+      cycles(1);
+      waited++;
+    end
+  endtask
+
+  // The head must leave at edge 2 of the clearing write
+  task automatic clear_pause(logic [127:0] head, bit queued, int probe_delay, output longint answer);
+    longint pop;
+    if (probe_delay >= 0) begin
+      config_write_probe(config_value(1'b0), 12'h008, probe_delay, answer);
+    end else begin
+      config_write(config_value(1'b0), answer);
+    end
+    if (queued) begin
+      wait_offer(head, 60);
+      pop = pop_of(head);
+      if (pop < 0) begin
+        fail("the head descriptor did not leave after PAUSE was cleared");
+      end else if (pop - answer != PAUSE_CLEAR_POP) begin
+        fail($sformatf("the head descriptor left at edge %0d after the write that cleared PAUSE, expected %0d",
+                       pop - answer, PAUSE_CLEAR_POP));
+      end
+    end
+  endtask
+
+  task automatic wait_status_bit(int index, bit value, int timeout, string what);
+    logic [31:0] data;
+    longint      start;
+    start = cyc;
+    axi_read(12'h008, data);
+    while (data[index] != value && cyc - start < timeout) begin
+      axi_read(12'h008, data);
+    end
+    if (data[index] != value) begin
+      fail($sformatf("%s: STATUS bit %0d still %0d after %0d cycles", what, index, data[index], timeout));
+    end
+  endtask
+
+  task automatic feed_loop(int gap);
+    while (feeding) begin
+      fed.push_back(push_page(fed.size() % 2 == 0, fed.size() % 2 == 1));
+      for (int i = 0; i < gap && feeding; i++) begin
+        if (i % 32 == 0) begin
+          follow_pages(3, fed);
+        end
+        cycles(1);
+      end
+    end
+  endtask
+
+  // Core reset with the partners quiet, as the driver does it
+  task automatic plain_core_reset(int hold);
+    core_rst_n = 1'b0;
+    core_assert();
+    cycles(RESET_EDGES);
+    core_discard();
+    cycles(hold - RESET_EDGES);
+    desc_todo.delete();
+    core_rst_n     = 1'b1;
+    u_desc.abandon = 1'b1;
+    core_release();
+  endtask
+
+  // A descriptor pushed at a set delay from a register write, negative for
+  // one pushed first: its pop edge from the write's bvalid edge, or -1 when
+  // it stays queued. A STATUS read starts alongside the write.
+  task automatic timed_push(logic [11:0] addr, logic [31:0] data, int delay, int probe_delay,
+                            output logic [127:0] desc, output longint answer, output longint pop,
+                            output longint accept);
+    int    id;
+    page_c page;
+    while (!u_axi.axi_edge) begin
+      cycles(1);
+    end
+    if (delay < 0) begin
+      desc = push_page(delay % 2 == 0, delay % 2 != 0);
+      cycles(-delay);
+      id = u_axi.push(1'b1, 1'b0, addr, data, 4'hF, 0);
+      fork
+        probe(12'h008, probe_delay);
+      join_none
+    end else begin
+      id = u_axi.push(1'b1, 1'b0, addr, data, 4'hF, 0);
+      fork
+        probe(12'h008, probe_delay);
+      join_none
+      cycles(delay);
+      desc = push_page(delay % 2 == 0, delay % 2 != 0);
+    end
+    while (!u_axi.done.exists(id)) begin
+      cycles(1);
+    end
+    answer = u_axi.done[id].answer_edge;
+    wait_page(desc, page);
+    accept = page.accept_edge;
+    wait_offer(desc, 80);
+    pop = pop_of(desc);
+  endtask
+
+  // One read a set number of cycles from now, kept with the polled samples
+  task automatic probe(logic [11:0] addr, int delay);
+    int      id;
+    sample_t sample;
+    cycles(delay);
+    id = u_axi.push(1'b0, 1'b1, addr, '0, '0, 0);
+    while (!u_axi.done.exists(id)) begin
+      @(negedge core_clk);
+    end
+    sample.addr   = addr;
+    sample.data   = u_axi.done[id].data;
+    sample.answer = u_axi.done[id].answer_edge;
+    samples.push_back(sample);
+  endtask
+
+  // A CONFIG write with a read started a set number of cycles after it, so
+  // that the read can land on the edges just after the write
+  task automatic config_write_probe(logic [31:0] data, logic [11:0] addr, int delay, output longint answer);
+    int id;
+    id = u_axi.push(1'b1, 1'b0, 12'h004, data, 4'hF, 0);
+    probe(addr, delay);
+    while (!u_axi.done.exists(id)) begin
+      @(negedge core_clk);
+    end
+    answer = u_axi.done[id].answer_edge;
+  endtask
+
+  // Pause set and cleared in mid-traffic. Descriptors pushed at delays around
+  // the write that sets PAUSE: those whose pop would come at edge 2 or later
+  // stay queued, and the head leaves at edge 2 of the clearing write. QUIET
+  // follows each page's end and the clearing write.
+  task automatic test_pause();
+    logic [127:0] desc;
+    logic [127:0] one [$];
+    longint       answer;
+    longint       cleared;
+    longint       pop;
+    longint       accept;
+    longint       settle_edge;
+    longint       unpaused;
+    int           pop_delay;
+    int           latest_pop;
+    int           held_nearest;
+    int           held;
+    int           left;
+    limit = 60000;
+    start_run(0);
+    calibrate_reads();
+    start_traffic(40, 30, 50);
+
+    // Pop delay after a push, unpaused, against a SCRATCH write of the same timing
+    pop_delay = -1;
+    for (int delay = 0; delay < 2; delay++) begin
+      timed_push(12'h020, 32'(delay), delay, 0, desc, answer, pop, accept);
+      if (pop < 0) begin
+        fail("a descriptor did not leave the queue with PAUSE at 0");
+      end else if (pop_delay >= 0 && pop - accept != pop_delay) begin
+        fail($sformatf("pop delays %0d and %0d differ on an idle engine", pop_delay, pop - accept));
+      end
+      pop_delay = int'(pop - accept);
+      one.delete();
+      one.push_back(desc);
+      wait_pages(4000, one);
+    end
+    $display("an idle engine pops a descriptor %0d edges after its push", pop_delay);
+
+    latest_pop   = -99;
+    held_nearest = 99;
+    held         = 0;
+    left         = 0;
+    for (int delay = -4; delay < 8; delay++) begin
+      samples.delete();
+      timed_push(12'h004, config_value(1'b1), delay, (delay + 8) % 6, desc, answer, pop, accept);
+      poll_start(12'h008, 12'h010);
+      unpaused = accept + pop_delay - answer;
+      one.delete();
+      one.push_back(desc);
+      if (pop >= 0) begin
+        left++;
+        if (pop - answer > PAUSE_LAST_POP) begin
+          fail($sformatf("a descriptor left at edge %0d after the write that set PAUSE", pop - answer));
+        end
+        if (pop - answer > latest_pop) begin
+          latest_pop = int'(pop - answer);
+        end
+
+        // The page that slipped through runs to its end while paused
+        while (live_pages() > 0 && cyc < answer + 4000) begin
+          if (cyc % 32 == 0) begin
+            follow_pages(3, one);
+          end
+          cycles(1);
+        end
+        if (live_pages() > 0) begin
+          fail("a page that left before the pause took effect did not end");
+          show_state();
+        end
+        cycles(30);
+        expect_bit(12'h008, QUIET_BIT, answer, last_end_edge, 1'b0, "QUIET with a page in flight");
+        expect_bit(12'h008, QUIET_BIT, last_end_edge + QUIET_RISE, cyc, 1'b1, "QUIET after the last page ended");
+        change_seen(QUIET_BIT, 1'b1, answer, cyc, last_end_edge, "QUIET rise after the page's end");
+        settle_edge = last_end_edge + QUIET_RISE;
+      end else begin
+        held++;
+        if (unpaused < held_nearest) begin
+          held_nearest = int'(unpaused);
+        end
+        cycles(150);
+        if (inval_offer.exists(desc[35:0])) begin
+          fail("a descriptor left the queue while PAUSE was 1");
+        end
+        expect_field(12'h010, 32'h0000_01FF, accept + 8, cyc, 32'd1, "DESC_COUNT with one descriptor held by the pause");
+        expect_bit(12'h008, QUIET_BIT, answer + PAUSE_CLEAR_POP + QUIET_RISE, cyc, 1'b1,
+                   "QUIET with the pause in effect and no page in flight");
+        change_seen(QUIET_BIT, 1'b1, answer - 20, cyc, answer, "QUIET rise after the write that set PAUSE");
+        settle_edge = answer + PAUSE_CLEAR_POP + QUIET_RISE;
+      end
+      if (pop < 0 && unpaused <= PAUSE_LAST_POP) begin
+        $display("a descriptor that could have left at edge %0d stayed queued", unpaused);
+      end
+
+      // Clearing write: QUIET falls and the head leaves at edge 2
+      poll_stop();
+      config_write_probe(config_value(1'b0), delay % 2 == 0 ? 12'h008 : 12'h010, (delay + 8) % 6, cleared);
+      poll_start(12'h008, 12'h010);
+      if (pop < 0) begin
+        wait_offer(desc, 60);
+        if (pop_of(desc) < 0) begin
+          fail("the head descriptor did not leave after PAUSE was cleared");
+        end else if (pop_of(desc) - cleared != PAUSE_CLEAR_POP) begin
+          fail($sformatf("the head descriptor left at edge %0d after the write that cleared PAUSE, expected %0d",
+                         pop_of(desc) - cleared, PAUSE_CLEAR_POP));
+        end
+      end
+      cycles(40);
+      poll_stop();
+      expect_bit(12'h008, QUIET_BIT, settle_edge, cleared + QUIET_FALL - 1, 1'b1, "QUIET before the clearing write acts");
+      if (pop < 0) begin
+        expect_bit(12'h008, QUIET_BIT, cleared + QUIET_FALL, cyc, 1'b0, "QUIET after PAUSE was cleared");
+        change_seen(QUIET_BIT, 1'b0, settle_edge, cyc, cleared, "QUIET fall after the clearing write");
+        expect_field(12'h010, 32'h0000_01FF, accept + 8, pop_of(desc) - 1, 32'd1, "DESC_COUNT before the pop");
+        expect_field(12'h010, 32'h0000_01FF, pop_of(desc), cyc, 32'd0, "DESC_COUNT from the pop");
+      end else begin
+        expect_bit(12'h008, QUIET_BIT, cleared + QUIET_FALL, cyc, 1'b0, "QUIET after PAUSE was cleared");
+      end
+      samples.delete();
+      wait_pages(4000, one);
+    end
+    $display("pause set: %0d descriptors left, the latest at edge %0d; %0d held, the nearest due at edge %0d",
+             left, latest_pop, held, held_nearest);
+    if (held_nearest > PAUSE_CLEAR_POP || latest_pop < 0 || held == 0) begin
+      fail("the delays did not reach both sides of the pause bound");
+    end
+    show_changes();
+    settle();
+    check_idle_registers();
+  endtask
+
+  // Several pages in flight with held headers and more descriptors queued
+  // when PAUSE is set: QUIET rises only after the last page's end, stays 1
+  // while accesses miss, and falls at edge 2 of the clearing write
+  task automatic test_quiet();
+    logic [127:0] descs [$];
+    logic [127:0] queued [$];
+    longint       answer;
+    longint       cleared;
+    longint       ended;
+    page_c        page;
+    int           waited;
+    limit = 60000;
+    start_run(0);
+    calibrate_reads();
+    for (int round = 0; round < 6; round++) begin
+      descs.delete();
+      queued.delete();
+      start_traffic(50, round % 2 == 0 ? 40 : 0, 50);
+      push_alternating(3, round % 2 == 1, descs);
+      if (round % 2 == 1) begin
+        u_src.hot.delete();
+      end
+
+      // Hits on the pages in the first slots, then the pause and more descriptors
+      for (int i = 0; i < 3; i++) begin
+        wait_invalidated(descs[i], page);
+        if (round % 2 == 0) begin
+          u_src.raw(descs[i][35:0], pick(0, LINES - 1), 1'b1);
+        end
+      end
+      poll_start(12'h008);
+      cycles(round);
+      config_write(config_value(1'b1), answer);
+      for (int i = 0; i < 3; i++) begin
+        queued.push_back(push_page(i % 2 == 0, i % 2 == 1));
+      end
+      while (!u_desc.idle()) begin
+        cycles(1);
+      end
+      waited = 0;
+      while (live_pages() > queued.size() && waited < 12000) begin
+        if (waited % 32 == 0) begin
+          follow_pages(3, descs);
+        end
+        cycles(1);
+        waited++;
+      end
+      ended = last_end_edge;
+      if (live_pages() > queued.size()) begin
+        fail($sformatf("round %0d: %0d pages still in flight", round, live_pages() - queued.size()));
+      end
+
+      // Accesses go on, to the queued pages too, and all of them miss
+      u_src.hot.delete();
+      foreach (queued[i]) begin
+        u_src.hot.push_back(int'(queued[i][63:38]));
+      end
+      u_src.hot_pct = 40;
+      cycles(400);
+      expect_bit(12'h008, QUIET_BIT, answer, ended, 1'b0, "QUIET before the last page's end");
+      expect_bit(12'h008, QUIET_BIT, ended + QUIET_RISE, cyc, 1'b1, "QUIET after the last page's end");
+      change_seen(QUIET_BIT, 1'b1, answer, cyc, ended, $sformatf("QUIET rise after %s", last_end_how));
+      poll_stop();
+      expect_reg(12'h010, 32'h0000_01FF, 32'(queued.size()), "DESC_COUNT while quiet");
+      expect_reg(12'h014, 32'h0000_01FF, 32'd0, "HELD_COUNT while quiet");
+      foreach (queued[i]) begin
+        if (inval_offer.exists(queued[i][35:0])) begin
+          fail("a descriptor pushed after PAUSE was set left while PAUSE was 1");
+        end
+      end
+
+      clear_pause(queued[0], 1'b1, round, cleared);
+      poll_start(12'h008);
+      cycles(30);
+      poll_stop();
+      expect_bit(12'h008, QUIET_BIT, ended + QUIET_RISE, cleared + QUIET_FALL - 1, 1'b1,
+                 "QUIET before the clearing write acts");
+      expect_bit(12'h008, QUIET_BIT, cleared + QUIET_FALL, cyc, 1'b0, "QUIET after PAUSE was cleared");
+      change_seen(QUIET_BIT, 1'b0, ended + QUIET_RISE, cyc, cleared, "QUIET fall from the clearing write");
+      $display("round %0d: the last page in flight ended by %s", round, last_end_how);
+      samples.delete();
+      foreach (queued[i]) begin
+        descs.push_back(queued[i]);
+      end
+      wait_pages(12000, descs);
+    end
+    show_changes();
+    settle();
+    check_idle_registers();
+  endtask
+
+  // The driver's sequence for a core reset in mid-traffic, with descriptors
+  // still pushed after QUIET and acc_out_ready held low after the traffic stops
+  task automatic test_reset_sequence();
+    logic [127:0] again [$];
+    logic [31:0]  data;
+    longint       stopped;
+    longint       lost_before;
+    int           count;
+    int           busy_samples;
+    limit = 80000;
+    start_run(16);
+    calibrate_reads();
+    start_traffic(50, 40, 50);
+    feeding = 1'b1;
+    fork
+      feed_loop(350);
+    join_none
+    while (pages_done < 3) begin
+      cycles(1);
+    end
+
+    // 1 and 2: pause, then QUIET while traffic and descriptors go on
+    axi_write(12'h004, config_value(1'b1), 4'hF, 0);
+    wait_status_bit(QUIET_BIT, 1'b1, 10000, "driver sequence");
+    cycles(200);
+
+    // 3: the sources stop; the last translated accesses meet acc_out_ready low
+    feeding = 1'b0;
+    while (!u_desc.idle()) begin
+      cycles(1);
+    end
+    u_src.enable    = 1'b0;
+    force_out_stall = 1'b1;
+    for (int i = 0; i < 3; i++) begin
+      u_src.raw(entry_page[static_entries[i]], i, 1'b0);
+    end
+    while (!(u_mmu.idle() || !acc_in_ready)) begin
+      cycles(1);
+    end
+    stopped = cyc;
+    poll_start(12'h008);
+    cycles(120);
+    busy_samples = 0;
+    foreach (samples[i]) begin
+      if (seen_at(samples[i]) >= stopped && inside_at[seen_at(samples[i])] > 0) begin
+        busy_samples++;
+      end
+    end
+    if (busy_samples < 10) begin
+      fail($sformatf("only %0d STATUS reads while accesses waited on acc_out", busy_samples));
+    end
+
+    // 4: acc_out flows until ACC_IDLE
+    force_out_stall = 1'b0;
+    wait_status_bit(ACC_IDLE_BIT, 1'b1, 2000, "driver sequence");
+    poll_stop();
+    expect_acc_idle(stopped, cyc, "ACC_IDLE around the stopped traffic");
+    if (inside_count != 0 || !u_mmu.acc_in_empty()) begin
+      fail($sformatf("ACC_IDLE read 1 with %0d accesses inside", inside_count));
+    end
+
+    // 5 and 6: DESC_COUNT, then the core reset
+    axi_read(12'h010, data);
+    count = int'(data[8:0]);
+    if (count != live_pages() || count == 0) begin
+      fail($sformatf("DESC_COUNT reads %0d with %0d descriptors queued", count, live_pages()));
+    end
+    lost_before = lost_count;
+    plain_core_reset(10);
+    wait_abort();
+    if (lost_count != lost_before) begin
+      fail($sformatf("%0d accesses were inside at the core reset", lost_count - lost_before));
+    end
+    expect_reg(12'h004, 32'hFFFF_FFFF, config_value(1'b1), "CONFIG after the core reset");
+    expect_reg(12'h008, 32'h0000_FF19, {16'h0, 8'(slots_seen), 8'h18}, "STATUS after the abort");
+
+    // 7: the last ones pushed go again, in order; every descriptor ends or goes again, once
+    for (int i = 0; i < fed.size(); i++) begin
+      if (ended_src.exists(fed[i][35:0]) == (i >= fed.size() - count)) begin
+        fail($sformatf("descriptor %0d of %0d %s before the core reset and is %s", i, fed.size(),
+                       ended_src.exists(fed[i][35:0]) ? "ended" : "did not end",
+                       i >= fed.size() - count ? "submitted again" : "not submitted again"));
+      end
+    end
+    for (int i = fed.size() - count; i < fed.size(); i++) begin
+      again.push_back(fed[i]);
+      desc_todo.push_back(fed[i]);
+    end
+    inval_offer.delete();
+    cycles(100);
+    expect_reg(12'h010, 32'h0000_01FF, 32'(count), "DESC_COUNT once the descriptors are submitted again");
+    if (inval_offer.size() != 0) begin
+      fail("a descriptor submitted again left while PAUSE was 1");
+    end
+    axi_write(12'h004, config_value(1'b0), 4'hF, 0);
+    start_traffic(50, 40, 50);
+    wait_pages(40000, again);
+    settle();
+    check_idle_registers();
+    foreach (fed[i]) begin
+      if (!ended_src.exists(fed[i][35:0])) begin
+        fail($sformatf("descriptor %0d never ended", i));
+      end
+    end
+    if (pages_done != count) begin
+      fail($sformatf("%0d pages ended after the core reset, %0d submitted again", pages_done, count));
+    end
+    $display("%0d descriptors: %0d ended before the core reset, %0d submitted again; %0d accesses lost",
+             fed.size(), fed.size() - count, count, lost_count);
+  endtask
+
+  // Three descriptors pushed on consecutive edges, bist_mode rising with the
+  // last: none leaves while bist_mode is 1, nor before the core reset after it
+  task automatic bist_with_queue(logic [127:0] descs [$], bit pushed);
+    longint first;
+    int     base;
+    base = u_desc.taken;
+    foreach (descs[i]) begin
+      desc_todo.push_back(descs[i]);
+    end
+    if (!pushed) begin
+      while (u_desc.taken < base + descs.size()) begin
+        @(negedge core_clk);
+        #0.1;
+      end
+    end else begin
+      while (u_desc.taken < base + descs.size()) begin
+        cycles(1);
+      end
+      cycles(10);
+    end
+    bist_mode = 1'b1;
+    first     = cyc + 1;
+    cycles(40);
+    expect_reg(12'h010, 32'h0000_01FF, 32'(descs.size()), "DESC_COUNT once bist_mode is 1");
+    bist_run(14'h0, 1'b0);
+    expect_reg(12'h010, 32'h0000_01FF, 32'(descs.size()), "DESC_COUNT after a BIST run");
+    bist_mode = 1'b0;
+    foreach (descs[i]) begin
+      if (inval_offer.exists(descs[i][35:0])) begin
+        fail($sformatf("descriptor %0d left the queue in bist mode: its invalidate was offered at edge %0d of bist mode",
+                       i, inval_offer[descs[i][35:0]] - first));
+      end
+    end
+    core_reset(8);
+    foreach (descs[i]) begin
+      if (inval_offer.exists(descs[i][35:0])) begin
+        fail($sformatf("descriptor %0d left the queue before the core reset that follows BIST", i));
+      end
+    end
+    wait_abort();
+  endtask
+
+  // bist_mode rising with descriptors queued, first without the pause, then
+  // with PAUSE and QUIET at 1; a migration after each core reset
+  task automatic test_bist_queued();
+    logic [127:0] descs [$];
+    limit = 60000;
+    start_run(0);
+    for (int i = 0; i < 3; i++) begin
+      descs.push_back(make_desc(i % 2 == 1, i % 2 == 0));
+    end
+    bist_with_queue(descs, 1'b0);
+    learn_slots();
+    expect_reg(12'h010, 32'h0000_01FF, 32'd0, "DESC_COUNT after the core reset");
+
+    axi_write(12'h004, config_value(1'b1), 4'hF, 0);
+    wait_status_bit(QUIET_BIT, 1'b1, 200, "before bist mode");
+    descs.delete();
+    for (int i = 0; i < 3; i++) begin
+      descs.push_back(make_desc(i % 2 == 0, i % 2 == 1));
+    end
+    bist_with_queue(descs, 1'b1);
+    learn_slots();
+    expect_reg(12'h004, 32'hFFFF_FFFF, config_value(1'b1), "CONFIG after BIST and a core reset");
+    axi_write(12'h004, config_value(1'b0), 4'hF, 0);
+
+    descs.delete();
+    start_traffic(40, 50, 50);
+    descs.push_back(push_page(1'b0, 1'b1));
+    wait_pages(4000, descs);
+    settle();
+    check_idle_registers();
+  endtask
+
+  // Core reset mid-copy with PAUSE at 1 and tier replies still due; an access
+  // and a descriptor wait from the first cycle after the reset
+  task automatic test_core_reset_replies();
+    logic [127:0] descs [$];
+    logic [127:0] late;
+    access_c      first_access;
+    page_c        page;
+    longint       cleared;
+    longint       fall;
+    longint       ack;
+    limit = 30000;
+    start_run(16);
+    calibrate_reads();
+    start_traffic(40, 30, 50);
+    push_alternating(2, 1'b1, descs);
+    wait_reads(descs[0], 300);
+    axi_write(12'h004, config_value(1'b1), 4'hF, 0);
+
+    // Traffic stops before the reset, as the chip does
+    u_src.enable = 1'b0;
+    while (!(u_mmu.acc_in_empty() && gen_q.size() == 0 && raw_q.size() == 0)) begin
+      cycles(1);
+    end
+    if (u_tierb.idle() || u_tiera.idle()) begin
+      fail("the core reset came with no reads or writes outstanding on both tiers");
+    end
+    poll_start(12'h008);
+    cycles(6);
+    fall = cyc;
+    plain_core_reset(10);
+
+    // From the first cycle after the reset
+    late         = push_page(1'b0, 1'b1);
+    first_access = new_access(-1, 7, 1'b0);
+    first_access.header = make_header(first_access, entry_page[static_entries[1]]);
+    raw_q.push_back(first_access);
+    wait_abort();
+    ack = abort_ack_edge;
+    while (!(u_tiera.idle() && u_tierb.idle())) begin
+      cycles(1);
+    end
+    cycles(20);
+    poll_stop();
+
+    // QUIET and ACC_IDLE through the reset and the abort, and after it
+    expect_bit(12'h008, QUIET_BIT, fall + RESET_EDGES + 1, ack - 1, 1'b0, "QUIET during the reset and the abort");
+    expect_bit(12'h008, ACC_IDLE_BIT, fall + RESET_EDGES + 1, ack, 1'b1, "ACC_IDLE during the reset and the abort");
+    expect_bit(12'h008, QUIET_BIT, ack + QUIET_RISE, cyc, 1'b1, "QUIET after the abort with PAUSE at 1");
+    expect_acc_idle(ack, cyc, "ACC_IDLE after the abort");
+    change_seen(QUIET_BIT, 1'b1, fall + RESET_EDGES + 1, cyc, ack, "QUIET rise from the abort acknowledgement");
+    show_changes();
+    if (stale_min == 0) begin
+      fail("no tier reply from before the core reset arrived after the abort");
+    end
+    cycles(200);
+    expect_stale("after the late tier replies");
+    expect_reg(12'h004, 32'hFFFF_FFFF, config_value(1'b1), "CONFIG after a core reset");
+
+    // Both taken within three cycles of the acknowledgement; the descriptor waits for the pause
+    wait_page(late, page);
+    if (page.accept_edge - ack > FIRST_AFTER_ABORT || first_access.first_edge - ack > FIRST_AFTER_ABORT
+        || first_access.first_edge < 0) begin
+      fail($sformatf("the first descriptor and access were taken %0d and %0d cycles after the abort acknowledgement",
+                     page.accept_edge - ack, first_access.first_edge - ack));
+    end
+    expect_reg(12'h010, 32'h0000_01FF, 32'd1, "DESC_COUNT with PAUSE kept over the core reset");
+    if (inval_offer.exists(late[35:0])) begin
+      fail("the descriptor taken after the abort left while PAUSE was 1");
+    end
+    $display("%0d to %0d replies dropped after the core reset", stale_min, stale_max);
+
+    clear_pause(late, 1'b1, 1, cleared);
+    poll_start(12'h008);
+    cycles(20);
+    poll_stop();
+    expect_bit(12'h008, QUIET_BIT, cleared - 10, cleared + QUIET_FALL - 1, 1'b1, "QUIET before the clearing write acts");
+    expect_bit(12'h008, QUIET_BIT, cleared + QUIET_FALL, cyc, 1'b0, "QUIET after PAUSE was cleared");
+    samples.delete();
+    descs.delete();
+    descs.push_back(late);
+    start_traffic(40, 30, 50);
+    wait_pages(4000, descs);
+    settle();
+    check_idle_registers();
+  endtask
+
+  // AXI reset alone with PAUSE at 1 and descriptors queued: PAUSE reads 0 and
+  // the head leaves within two edges of the AXI logic reset. An access and a
+  // descriptor wait from the first cycle after it, with a write that sets
+  // PAUSE again; the driver's sequence then starts again.
+  task automatic test_axi_reset_pause();
+    logic [127:0] descs [$];
+    logic [127:0] queued [$];
+    logic [127:0] first_desc;
+    access_c      first_access;
+    page_c        page;
+    longint       answer;
+    longint       logic_reset;
+    longint       pop;
+    int           id;
+    limit = 30000;
+    start_run(0);
+    start_traffic(40, 30, 50);
+    push_alternating(2, 1'b0, descs);
+    wait_reads(descs[0], 100);
+    axi_write(12'h004, config_value(1'b1), 4'hF, 0);
+    queued.push_back(push_page(1'b1, 1'b0));
+    queued.push_back(push_page(1'b0, 1'b1));
+    wait_status_bit(QUIET_BIT, 1'b1, 6000, "before the AXI reset");
+    expect_reg(12'h010, 32'h0000_01FF, 32'd2, "DESC_COUNT with PAUSE at 1");
+    foreach (queued[i]) begin
+      if (inval_offer.exists(queued[i][35:0])) begin
+        fail("a queued descriptor left while PAUSE was 1");
+      end
+    end
+
+    axi_reset(6);
+    first_desc   = push_page(1'b1, 1'b0);
+    first_access = new_access(-1, 9, 1'b1);
+    first_access.header = make_header(first_access, entry_page[static_entries[2]]);
+    raw_q.push_back(first_access);
+    id = u_axi.push(1'b1, 1'b0, 12'h004, config_value(1'b1), 4'hF, 0);
+
+    // The logic is cleared at the fourth AXI edge after the pin falls
+    wait_offer(queued[0], 100);
+    logic_reset = axi_core_edge.exists(u_axi.fall_edges + 4) ? axi_core_edge[u_axi.fall_edges + 4] : -1;
+    pop         = pop_of(queued[0]);
+    if (pop < 0 || logic_reset < 0) begin
+      fail("the queued head did not leave after the AXI reset");
+    end else begin
+      $display("after the AXI reset the head left %0d edges after the AXI logic reset", pop - logic_reset);
+      if (pop - logic_reset > AXI_RESET_RESUME) begin
+        fail($sformatf("the head left %0d edges after the AXI logic reset, expected at most %0d",
+                       pop - logic_reset, AXI_RESET_RESUME));
+      end
+    end
+    while (!u_axi.done.exists(id)) begin
+      cycles(1);
+    end
+    answer = u_axi.done[id].answer_edge;
+    wait_page(first_desc, page);
+    while (first_access.first_edge < 0 && cyc < page.accept_edge + 1000) begin
+      cycles(1);
+    end
+    if (first_access.first_edge < 0) begin
+      fail("the access offered in the first cycle after the AXI reset was not taken");
+    end
+    wait_offer(first_desc, 100);
+    if (pop_of(first_desc) >= 0 && pop_of(first_desc) - answer > PAUSE_LAST_POP) begin
+      fail($sformatf("the first descriptor after the AXI reset left at edge %0d after PAUSE was set again",
+                     pop_of(first_desc) - answer));
+    end
+
+    // Every page ends; the first descriptor may wait for the pause set again
+    descs.push_back(queued[0]);
+    descs.push_back(queued[1]);
+    while (live_pages() > (pop_of(first_desc) < 0 ? 1 : 0) && cyc < answer + 8000) begin
+      if (cyc % 32 == 0) begin
+        follow_pages(3, descs);
+      end
+      cycles(1);
+    end
+    wait_status_bit(QUIET_BIT, 1'b1, 2000, "after the AXI reset and a new pause");
+    expect_reg(12'h010, 32'h0000_01FF, pop_of(first_desc) < 0 ? 32'd1 : 32'd0, "DESC_COUNT with the pause set again");
+    clear_pause(first_desc, pop_of(first_desc) < 0, -1, answer);
+    descs.push_back(first_desc);
+    wait_pages(4000, descs);
+
+    // AXI reset alone once the engine is quiet: PAUSE reads 0 after it
+    axi_write(12'h004, config_value(1'b1), 4'hF, 0);
+    wait_status_bit(QUIET_BIT, 1'b1, 200, "before the second AXI reset");
+    axi_reset(6);
+    expect_reg(12'h004, 32'hFFFF_FFFF, 32'h0000_0004, "CONFIG after an AXI reset with PAUSE at 1");
+    wait_status_bit(QUIET_BIT, 1'b0, 50, "after the second AXI reset");
+    settle();
+    check_idle_registers();
+  endtask
+
   initial begin
     int unsigned seed;
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -1382,20 +2349,26 @@
     page_base = $urandom;
     $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
     case (test_name)
-      "workload":         test_workload();
-      "backpressure":     test_backpressure();
-      "block_release":    test_block_release();
-      "held_full":        test_held_full();
-      "new_translation":  test_new_translation();
-      "invalidate_stall": test_invalidate_stall();
-      "core_reset":       test_core_reset();
-      "axi_reset":        test_axi_reset();
-      "registers":        test_registers();
-      "bist":             test_bist(1'b0, 1'b0);
-      "bist_fault":       test_bist(1'b1, 1'b1);
-      "bist_last_read":   test_bist(1'b0, 1'b1);
-      "all_slots":        test_all_slots();
-      default:            fail($sformatf("unknown test %s", test_name));
+      "workload":           test_workload();
+      "backpressure":       test_backpressure();
+      "block_release":      test_block_release();
+      "held_full":          test_held_full();
+      "new_translation":    test_new_translation();
+      "invalidate_stall":   test_invalidate_stall();
+      "core_reset":         test_core_reset();
+      "axi_reset":          test_axi_reset();
+      "registers":          test_registers();
+      "bist":               test_bist(1'b0, 1'b0);
+      "bist_fault":         test_bist(1'b1, 1'b1);
+      "bist_last_read":     test_bist(1'b0, 1'b1);
+      "all_slots":          test_all_slots();
+      "pause":              test_pause();
+      "quiet":              test_quiet();
+      "reset_sequence":     test_reset_sequence();
+      "bist_queued":        test_bist_queued();
+      "core_reset_replies": test_core_reset_replies();
+      "axi_reset_pause":    test_axi_reset_pause();
+      default:              fail($sformatf("unknown test %s", test_name));
     endcase
     report();
   end
