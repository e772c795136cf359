diff -ruN a/rtl/pme.sv b/rtl/pme.sv
--- a/rtl/pme.sv	2026-12-22 16:09:11.414747696 +0000
+++ b/rtl/pme.sv	2026-12-22 16:09:37.261753822 +0000
@@ -171,6 +171,11 @@
   logic [31:0]            pages_done;
   logic [5:0]             free_slots;
   logic [5:0]             lead;
+  logic                   pause;
+  logic                   quiet;
+  logic                   acc_idle;
+  logic                   requests_idle;
+  logic                   replay_idle;
 
   // Test
   logic [13:0]            fail_bits;
@@ -246,6 +251,8 @@
     .rst_n               (core_logic_rst_n),
     .port_enable         (core_port_enable),
     .lead                (lead),
+    .pause               (pause),
+    .bist_mode           (bist_mode),
     .pop_valid           (pop_valid),
     .pop_ready           (pop_ready),
     .pop_data            (pop_data),
@@ -287,8 +294,12 @@
     .end_slot            (end_slot),
     .empty_valid         (empty_valid),
     .empty_slot          (empty_slot),
+    .requests_idle       (requests_idle),
+    .replay_idle         (replay_idle),
+    .held_count          (held_count),
     .pages_done          (pages_done),
-    .free_slots          (free_slots)
+    .free_slots          (free_slots),
+    .quiet               (quiet)
   );
 
   // ==========================================================================
@@ -321,7 +332,8 @@
     .hit_slot       (hit_slot),
     .hit_header     (hit_header),
     .misses_inside  (misses_inside),
-    .miss_left      (miss_left)
+    .miss_left      (miss_left),
+    .acc_idle       (acc_idle)
   );
 
   pme_held_queue #(
@@ -343,6 +355,7 @@
     .mmu_replay_ready  (mmu_replay_ready),
     .mmu_replay_header (mmu_replay_header),
     .mmu_replay_last   (mmu_replay_last),
+    .replay_idle       (replay_idle),
     .end_valid         (end_valid),
     .end_slot          (end_slot),
     .empty_valid       (empty_valid),
@@ -392,6 +405,7 @@
     .ack_slot        (ack_slot),
     .ack_select      (ack_select),
     .abort_pending   (abort_pending),
+    .requests_idle   (requests_idle),
     .tier_stale      (tier_stale),
     .stale_count     (stale_count)
   );
@@ -480,6 +494,7 @@
     .s_axi_rdata   (s_axi_rdata),
     .s_axi_rresp   (s_axi_rresp),
     .lead          (lead),
+    .pause         (pause),
     .desc_count    (desc_count),
     .free_slots    (free_slots),
     .pages_done    (pages_done),
@@ -487,7 +502,9 @@
     .stale_count   (stale_count),
     .bist_done     (bist_done),
     .bist_fail     (bist_fail),
-    .fail_bits     (fail_bits)
+    .fail_bits     (fail_bits),
+    .quiet         (quiet),
+    .acc_idle      (acc_idle)
   );
 
   pme_bist bist (
diff -ruN a/rtl/pme_desc_queue.sv b/rtl/pme_desc_queue.sv
--- a/rtl/pme_desc_queue.sv	2026-12-22 16:09:11.415148959 +0000
+++ b/rtl/pme_desc_queue.sv	2026-12-22 16:09:21.584069256 +0000
@@ -67,8 +67,9 @@
   end
 
   // Macro port
-  // A write takes the single port whenever one is pending, and the head refill waits.
-  assign read_issue  = ~write_pending & ~pop_valid & ~read_pending & (write_pointer != read_pointer);
+  // A write takes the single port whenever one is pending, and the head refill waits. In bist
+  // mode the macros belong to the BIST controller, so no head is read.
+  assign read_issue  = ~write_pending & ~pop_valid & ~read_pending & (write_pointer != read_pointer) & ~bist_mode;
   assign memory_ce   = write_pending | read_issue;
   assign memory_addr = write_pending ? write_pointer[7:0] : read_pointer[7:0];
 
diff -ruN a/rtl/pme_fence.sv b/rtl/pme_fence.sv
--- a/rtl/pme_fence.sv	2026-12-22 16:09:11.415197640 +0000
+++ b/rtl/pme_fence.sv	2026-12-22 16:09:21.586324417 +0000
@@ -36,7 +36,8 @@
 
   // Misses inside after the last edge, and a miss that left at it
   output logic [2:0]             misses_inside,
-  output logic                   miss_left
+  output logic                   miss_left,
+  output logic                   acc_idle
 );
 
   // The ready register stays high only while at most three accesses are inside after the
@@ -78,9 +79,11 @@
     if (!rst_n) begin
       ready_q   <= 1'b0;
       occupancy <= '0;
+      acc_idle  <= 1'b1;
     end else begin
       ready_q   <= ~hold & held_space & (occupancy_next <= 3'(ENTRY_LIMIT));
       occupancy <= occupancy_next;
+      acc_idle  <= (occupancy_next == '0);
     end
   end
 
diff -ruN a/rtl/pme_held_queue.sv b/rtl/pme_held_queue.sv
--- a/rtl/pme_held_queue.sv	2026-12-22 16:09:11.415250490 +0000
+++ b/rtl/pme_held_queue.sv	2026-12-22 16:09:29.230286186 +0000
@@ -27,6 +27,7 @@
   input  logic               mmu_replay_ready,
   output logic [63:0]        mmu_replay_header,
   output logic               mmu_replay_last,
+  output logic               replay_idle,
 
   // Page ends
   output logic               end_valid,
@@ -426,6 +427,7 @@
   assign mmu_replay_valid  = o_valid & port_enable;
   assign mmu_replay_header = o_header;
   assign mmu_replay_last   = o_last;
+  assign replay_idle       = ~m_valid & ~s_valid & ~o_valid;
 
   // Page end events
   always_ff @(posedge clk) begin
diff -ruN a/rtl/pme_inval.sv b/rtl/pme_inval.sv
--- a/rtl/pme_inval.sv	2026-12-22 16:09:11.415416321 +0000
+++ b/rtl/pme_inval.sv	2026-12-22 16:09:29.230861776 +0000
@@ -42,6 +42,7 @@
   output logic [5:0]             ack_slot,
   output logic [SLOTS-1:0]       ack_select,
   output logic                   abort_pending,
+  output logic                   requests_idle,
 
   // Dropped replies
   input  logic                   tier_stale,
@@ -161,6 +162,7 @@
   end
 
   assign mmu_req_valid = request_valid_q & port_enable;
+  assign requests_idle = ~abort_send & ~abort_pending & ~chosen_valid & ~request_valid_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/pme_regs.sv b/rtl/pme_regs.sv
--- a/rtl/pme_regs.sv	2026-12-22 16:09:11.415659898 +0000
+++ b/rtl/pme_regs.sv	2026-12-22 16:09:21.583926178 +0000
@@ -30,6 +30,7 @@
 
   // Configuration
   output logic [5:0]  lead,
+  output logic        pause,
 
   // Status from the core domain
   input  logic [8:0]  desc_count,
@@ -39,7 +40,9 @@
   input  logic [31:0] stale_count,
   input  logic        bist_done,
   input  logic        bist_fail,
-  input  logic [13:0] fail_bits
+  input  logic [13:0] fail_bits,
+  input  logic        quiet,
+  input  logic        acc_idle
 );
 
   localparam logic [9:0]  WORD_ID         = 10'h000;
@@ -137,12 +140,17 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       lead    <= LEAD_RESET;
+      pause   <= 1'b0;
       scratch <= '0;
     end else if (write_now) begin
       if (write_word == WORD_CONFIG && write_strobe[0]) begin
         lead <= write_data[5:0];
       end
 
+      if (write_word == WORD_CONFIG && write_strobe[1]) begin
+        pause <= write_data[8];
+      end
+
       if (write_word == WORD_SCRATCH) begin
         for (int b = 0; b < 4; b++) begin
           if (write_strobe[b]) begin
@@ -192,8 +200,8 @@
   always_comb begin
     case (read_word)
       WORD_ID:         read_value = ID_VALUE;
-      WORD_CONFIG:     read_value = {26'd0, lead};
-      WORD_STATUS:     read_value = {16'd0, 2'd0, free_slots, 5'd0, bist_fail, bist_done, busy};
+      WORD_CONFIG:     read_value = {23'd0, pause, 2'd0, lead};
+      WORD_STATUS:     read_value = {16'd0, 2'd0, free_slots, 3'd0, acc_idle, quiet, bist_fail, bist_done, busy};
       WORD_PAGES_DONE: read_value = pages_done;
       WORD_DESC_COUNT: read_value = {23'd0, desc_count};
       WORD_HELD_COUNT: read_value = {23'd0, held_count};
diff -ruN a/rtl/pme_seq.sv b/rtl/pme_seq.sv
--- a/rtl/pme_seq.sv	2026-12-22 16:09:11.415786585 +0000
+++ b/rtl/pme_seq.sv	2026-12-22 16:09:21.585886565 +0000
@@ -9,6 +9,8 @@
   input  logic                   rst_n,
   input  logic                   port_enable,
   input  logic [5:0]             lead,
+  input  logic                   pause,
+  input  logic                   bist_mode,
 
   // Descriptors
   input  logic                   pop_valid,
@@ -63,9 +65,15 @@
   input  logic                   empty_valid,
   input  logic [5:0]             empty_slot,
 
+  // Idle state of the other units
+  input  logic                   requests_idle,
+  input  logic                   replay_idle,
+  input  logic [8:0]             held_count,
+
   // Status
   output logic [31:0]            pages_done,
-  output logic [5:0]             free_slots
+  output logic [5:0]             free_slots,
+  output logic                   quiet
 );
 
   localparam int SLOT_BITS = $clog2(SLOTS);
@@ -99,6 +107,7 @@
   logic [SLOTS-1:0]     pop_select;
   logic                 popped;
   logic                 pop;
+  logic                 pause_seen;
 
   logic                 activate_valid;
   logic [5:0]           activate_slot;
@@ -128,7 +137,8 @@
   // Free slot
   // The free slot is found one cycle ahead, so a pop is followed by one cycle without a pop
   // while the search sees the slot just taken. It is kept as a number and as one bit a slot,
-  // so that the slot's writes need no decoder behind the register.
+  // so that the slot's writes need no decoder behind the register. The pause and bist mode
+  // clear the same register: PAUSE comes from the AXI domain and is taken here before the pop.
   always_comb begin
     for (int s = 0; s < SLOTS; s++) begin
       slot_free[s] = (phase[s] == FREE);
@@ -151,7 +161,7 @@
       pop_select  <= '0;
       popped      <= 1'b0;
     end else begin
-      pop_slot_ok <= |slot_free;
+      pop_slot_ok <= (|slot_free) & ~pause & ~bist_mode;
       pop_slot    <= lowest_free;
       pop_select  <= slot_free & ~(slot_free - 1'b1);
       popped      <= pop;
@@ -436,4 +446,17 @@
     end
   end
 
+  // Quiet
+  // The pause seen here is in effect: no pop since the edge that loaded it, and every earlier
+  // pop has already left its slot out of FREE.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pause_seen <= 1'b0;
+      quiet      <= 1'b0;
+    end else begin
+      pause_seen <= pause;
+      quiet      <= pause_seen & (&slot_free) & requests_idle & replay_idle & (held_count == '0);
+    end
+  end
+
 endmodule
