diff -ru base/rtl/pme.sv src/rtl/pme.sv
--- a/rtl/pme.sv	2026-12-23 21:13:42.331108469 +0000
+++ b/rtl/pme.sv	2026-12-23 21:13:42.326746531 +0000
@@ -111,6 +111,7 @@
   logic                   pop_ready;
   logic [127:0]           pop_data;
   logic [8:0]             desc_count;
+  logic                   bist_hold;
 
   // Slots and tags
   logic                   tag_write;
@@ -142,6 +143,8 @@
   logic [SLOTS-1:0]       request_release;
   logic                   grant_valid;
   logic [5:0]             grant_slot;
+  logic                   release_staged;
+  logic [5:0]             staged_slot;
   logic [SLOTS-1:0]       wait_inval;
   logic [SLOTS-1:0]       wait_taken;
   logic [SLOTS-1:0]       wait_write;
@@ -151,6 +154,7 @@
   logic [5:0]             ack_slot;
   logic [SLOTS-1:0]       ack_select;
   logic [SLOTS-1:0]       old_taken;
+  logic                   late_taken;
   logic                   abort_pending;
   logic [31:0]            stale_count;
 
@@ -235,6 +239,7 @@
     .pop_ready   (pop_ready),
     .pop_data    (pop_data),
     .count       (desc_count),
+    .bist_hold   (bist_hold),
     .sp_ce       (sp_ce),
     .sp_we       (sp_we),
     .sp_addr     (sp_addr),
@@ -253,6 +258,7 @@
     .lead                (lead),
     .pause               (pause),
     .bist_mode           (bist_mode),
+    .bist_hold           (bist_hold),
     .pop_valid           (pop_valid),
     .pop_ready           (pop_ready),
     .pop_data            (pop_data),
@@ -270,6 +276,8 @@
     .request_release     (request_release),
     .grant_valid         (grant_valid),
     .grant_slot          (grant_slot),
+    .release_staged      (release_staged),
+    .staged_slot         (staged_slot),
     .wait_inval          (wait_inval),
     .wait_taken          (wait_taken),
     .wait_write          (wait_write),
@@ -290,6 +298,7 @@
     .done_valid          (done_valid),
     .done_slot           (done_slot),
     .old_taken           (old_taken),
+    .late_taken          (late_taken),
     .end_valid           (end_valid),
     .end_slot            (end_slot),
     .empty_valid         (empty_valid),
@@ -350,6 +359,7 @@
     .release_valid     (write_done),
     .release_slot      (ack_slot),
     .old_taken         (old_taken),
+    .late_taken        (late_taken),
     .tag_clear         (tag_clear),
     .mmu_replay_valid  (mmu_replay_valid),
     .mmu_replay_ready  (mmu_replay_ready),
@@ -393,6 +403,8 @@
     .request_release (request_release),
     .grant_valid     (grant_valid),
     .grant_slot      (grant_slot),
+    .release_staged  (release_staged),
+    .staged_slot     (staged_slot),
     .tag_page        (tag_page),
     .entry_index     (entry_index),
     .new_entry       (new_entry),
diff -ru base/rtl/pme_desc_queue.sv src/rtl/pme_desc_queue.sv
--- a/rtl/pme_desc_queue.sv	2026-12-23 21:13:42.330288523 +0000
+++ b/rtl/pme_desc_queue.sv	2026-12-23 21:13:42.325912959 +0000
@@ -17,6 +17,7 @@
   input  logic         pop_ready,
   output logic [127:0] pop_data,
   output logic [8:0]   count,
+  output logic         bist_hold,
 
   input  logic         sp_ce,
   input  logic         sp_we,
@@ -66,10 +67,22 @@
     end
   end
 
+  // Hold after BIST
+  // After a run the macros hold test patterns until the core reset, so the head refill and
+  // the pop stay stopped from bist_mode rising until that reset.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      bist_hold <= 1'b0;
+    end else if (bist_mode) begin
+      bist_hold <= 1'b1;
+    end
+  end
+
   // Macro port
   // A write takes the single port whenever one is pending, and the head refill waits. In bist
   // mode the macros belong to the BIST controller, so no head is read.
-  assign read_issue  = ~write_pending & ~pop_valid & ~read_pending & (write_pointer != read_pointer) & ~bist_mode;
+  assign read_issue  = ~write_pending & ~pop_valid & ~read_pending & (write_pointer != read_pointer)
+                     & ~bist_mode & ~bist_hold;
   assign memory_ce   = write_pending | read_issue;
   assign memory_addr = write_pending ? write_pointer[7:0] : read_pointer[7:0];
 
diff -ru base/rtl/pme_held_queue.sv src/rtl/pme_held_queue.sv
--- a/rtl/pme_held_queue.sv	2026-12-23 21:13:42.330628540 +0000
+++ b/rtl/pme_held_queue.sv	2026-12-23 21:40:20.703189940 +0000
@@ -20,6 +20,7 @@
   input  logic               release_valid,
   input  logic [5:0]         release_slot,
   input  logic [SLOTS-1:0]   old_taken,
+  input  logic               late_taken,
   output logic [SLOTS-1:0]   tag_clear,
 
   // Replay
@@ -91,22 +92,43 @@
   logic                    rest_valid;
   logic [5:0]              rest_slot;
   logic                    rest_push;
+  logic [5:0]              rest_push_slot;
   logic                    rest_pop;
+  logic                    first_push;
+
+  logic [SLOTS-1:0]        parked;
+  logic [SLOTS-1:0]        wake;
+  logic                    wake_valid;
+  logic [5:0]              wake_slot;
+  logic                    wake_push;
+  logic [SLOTS-1:0]        closing;
+  logic                    close_valid;
+  logic [5:0]              close_slot;
+  logic                    close_hit;
+  logic                    close_in_stages;
+  logic                    finish_parked;
 
   logic                    serve_valid;
   logic [5:0]              serve;
   logic [SLOT_BITS-1:0]    serve_index;
   logic                    serve_zero;
-  logic                    serve_one;
   logic                    serve_ending;
-  logic                    serve_taken;
   logic                    serve_hit;
   logic                    serve_in_stages;
+  logic                    pass;
+  logic [5:0]              reader;
+  logic [SLOT_BITS-1:0]    reader_index;
+  logic                    reader_one;
+  logic                    reader_ending;
+  logic                    reader_hit;
   logic                    room;
-  logic                    decide_end;
   logic                    park;
   logic                    finish_empty;
+  logic                    read_served;
+  logic                    read_passed;
   logic                    read;
+  logic [SLOTS-1:0]        read_select;
+  logic                    read_empties;
   logic                    read_last;
   logic                    chain;
   logic [7:0]              read_entry;
@@ -245,7 +267,7 @@
   assign hit_zero       = (32'(hit_index) < SLOTS) ? count_zero[hit_index] : 1'b1;
   assign hit_one        = (32'(hit_index) < SLOTS) ? count_one[hit_index] : 1'b0;
   assign hit_tail       = (32'(hit_index) < SLOTS) ? tail[hit_index] : '0;
-  assign hit_reads_tail = read & (serve == hit_slot) & hit_one;
+  assign hit_reads_tail = read & (reader == hit_slot) & hit_one;
   assign link           = hit_valid & ~hit_zero & ~hit_reads_tail;
 
   always_ff @(posedge clk) begin
@@ -268,11 +290,12 @@
       ending <= '0;
     end else begin
       for (int s = 0; s < SLOTS; s++) begin
-        count[s] <= count[s] + 9'(hit_valid && hit_slot == 6'(s)) - 9'(read && serve == 6'(s));
+        count[s] <= count[s] + 9'(hit_valid && hit_slot == 6'(s)) - 9'(read_select[s]);
 
         if (end_now[s]) begin
           ending[s] <= 1'b1;
-        end else if (serve == 6'(s) && ((read && read_last) || finish_empty)) begin
+        end else if ((read_select[s] && read_last) || (serve == 6'(s) && finish_empty)
+                     || (close_slot == 6'(s) && finish_parked)) begin
           ending[s] <= 1'b0;
         end
       end
@@ -280,14 +303,12 @@
   end
 
   // Page end decision
-  // The end needs the release and the second invalidate acknowledgement. A page that has both
-  // at its release with at most one entry ends at once; otherwise the end is decided when the
-  // served list is down to one entry or none. Hits compared up to the decision are still
-  // appended.
+  // The end needs the release and the second invalidate acknowledgement, and is decided when
+  // the later of the two is taken, so that the mark of the final entry is known before it is
+  // read. Hits compared up to the decision are still appended.
   always_comb begin
     for (int s = 0; s < SLOTS; s++) begin
-      end_now[s] = (release_valid && release_slot == 6'(s) && old_taken[s] && (count_zero[s] || count_one[s]))
-                || (decide_end && serve == 6'(s));
+      end_now[s] = (release_slot == 6'(s)) && ((release_valid && old_taken[s]) || late_taken);
     end
   end
 
@@ -318,7 +339,7 @@
     .clk        (clk),
     .rst_n      (rst_n),
     .push       (rest_push),
-    .push_data  (serve),
+    .push_data  (rest_push_slot),
     .pop        (rest_pop),
     .head_valid (rest_valid),
     .head_data  (rest_slot),
@@ -326,42 +347,97 @@
   );
 
   // Served slot
-  // A released page whose first header has not been read goes ahead of the older lists.
-  // Every released page that has not ended is in one of the two queues.
+  // A released page whose first header has not been read goes ahead of the older lists. The
+  // rest queue holds only pages with a header to read; a released page with an empty list is
+  // parked outside both queues until a hit or its end comes.
   assign serve_valid     = first_valid | rest_valid;
   assign serve           = first_valid ? first_slot : rest_slot;
   assign serve_index     = serve[SLOT_BITS-1:0];
   assign serve_zero      = (32'(serve_index) < SLOTS) ? count_zero[serve_index] : 1'b1;
-  assign serve_one       = (32'(serve_index) < SLOTS) ? count_one[serve_index]  : 1'b0;
   assign serve_ending    = (32'(serve_index) < SLOTS) ? ending[serve_index]     : 1'b0;
-  assign serve_taken     = (32'(serve_index) < SLOTS) ? old_taken[serve_index]  : 1'b0;
   assign serve_hit       = hit_valid & (hit_slot == serve);
   assign serve_in_stages = (m_valid & (m_slot == serve)) | (s_valid & (s_slot == serve))
                          | (o_valid & (o_slot == serve));
   assign room            = ~(o_valid & s_valid & m_valid);
 
+  // Read slot
+  // While a newly released page has an empty list, the head of the rest queue is read in the
+  // same cycle, so the replay port loses no cycle to the new page's step.
+  assign pass          = first_valid & serve_zero & rest_valid;
+  assign reader        = pass ? rest_slot : serve;
+  assign reader_index  = reader[SLOT_BITS-1:0];
+  assign reader_one    = (32'(reader_index) < SLOTS) ? count_one[reader_index] : 1'b0;
+  assign reader_ending = (32'(reader_index) < SLOTS) ? ending[reader_index]    : 1'b0;
+  assign reader_hit    = hit_valid & (hit_slot == reader);
+
   // Read decision
-  // The final entry is read only after the page's end is decided, and it carries the mark
-  // unless a hit for the page is one cycle from being appended. Before the second invalidate
-  // acknowledgement the list is read to its end without the mark, and an empty list goes to
-  // the back of the older lists, so that old translations that still come are replayed. An
-  // ended empty list waits until its headers already read have left on the replay port.
-  assign decide_end   = serve_valid & ~serve_ending & serve_taken & (serve_zero | serve_one);
-  assign park         = serve_valid & ~serve_ending & ~serve_taken & serve_zero;
+  // The final entry carries the mark once the page's end is decided, unless a hit for the page
+  // is one cycle from being appended. Before the second invalidate acknowledgement the list is
+  // read to its end without the mark, and the page is then parked, so that old translations
+  // that still come are replayed. A read that empties a list takes the page off its queue in
+  // the same cycle. An ended empty list waits until its headers already read have left on
+  // the replay port.
+  assign park         = first_valid & ~serve_ending & serve_zero;
   assign finish_empty = serve_valid & serve_ending & serve_zero & ~serve_hit & ~serve_in_stages;
-  assign read         = serve_valid & room & ~serve_zero & (serve_ending | ~serve_one | ~serve_taken);
-  assign read_last    = serve_ending & serve_one & ~serve_hit;
+  assign read_served  = serve_valid & room & ~serve_zero;
+  assign read_passed  = pass & room;
+  assign read         = read_served | read_passed;
+  assign read_empties = reader_one & ~reader_hit;
+  assign read_last    = reader_ending & read_empties;
+
+  always_comb begin
+    for (int s = 0; s < SLOTS; s++) begin
+      read_select[s] = (read_served && serve == 6'(s)) || (read_passed && rest_slot == 6'(s));
+    end
+  end
+
+  assign first_pop      = first_valid & (read_served | finish_empty | park);
+  assign first_push     = first_valid & read_served & ~read_empties;
+  assign rest_push      = first_push | wake_push;
+  assign rest_push_slot = first_push ? first_slot : wake_slot;
+  assign rest_pop       = (read_passed | (~first_valid & read_served)) & read_empties;
+
+  // Parked pages
+  // A parked page that gets a hit goes to the back of the rest queue, after a page whose first
+  // header is read in the same cycle. A parked page whose end is decided with an empty list
+  // ends here, once no hit for it is appended and its headers have left.
+  always_comb begin
+    for (int s = 0; s < SLOTS; s++) begin
+      wake[s]    = parked[s] & ~count_zero[s];
+      closing[s] = parked[s] & ending[s] & count_zero[s];
+    end
+  end
 
-  assign first_pop = first_valid & (read | finish_empty | park);
-  assign rest_push = park | (first_valid & read & ~read_last);
-  assign rest_pop  = ~first_valid & ((read & read_last) | finish_empty | park);
+  assign wake_valid      = |wake;
+  assign wake_slot       = lowest_slot(wake);
+  assign wake_push       = wake_valid & ~first_push;
+  assign close_valid     = |closing;
+  assign close_slot      = lowest_slot(closing);
+  assign close_hit       = hit_valid & (hit_slot == close_slot);
+  assign close_in_stages = (m_valid & (m_slot == close_slot)) | (s_valid & (s_slot == close_slot))
+                         | (o_valid & (o_slot == close_slot));
+  assign finish_parked   = close_valid & ~close_hit & ~close_in_stages & ~finish_empty;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      parked <= '0;
+    end else begin
+      for (int s = 0; s < SLOTS; s++) begin
+        if ((park && first_slot == 6'(s)) || (read_select[s] && read_empties && !reader_ending)) begin
+          parked[s] <= 1'b1;
+        end else if ((wake_push && wake_slot == 6'(s)) || (finish_parked && close_slot == 6'(s))) begin
+          parked[s] <= 1'b0;
+        end
+      end
+    end
+  end
 
   // Read address
   // Back-to-back reads of one list take the next pointer straight from the macro output,
   // which is the held queue's critical path.
   assign next_pointer = m_bank ? macro_rdata[3][7:0] : macro_rdata[1][7:0];
-  assign chain        = prev_read & prev_chain & (prev_slot == serve);
-  assign read_entry   = chain ? next_pointer : ((32'(serve_index) < SLOTS) ? head[serve_index] : '0);
+  assign chain        = prev_read & prev_chain & (prev_slot == reader);
+  assign read_entry   = chain ? next_pointer : ((32'(reader_index) < SLOTS) ? head[reader_index] : '0);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -370,8 +446,8 @@
       prev_slot  <= '0;
     end else begin
       prev_read  <= read;
-      prev_chain <= read & ~serve_one;
-      prev_slot  <= serve;
+      prev_chain <= read & ~reader_one;
+      prev_slot  <= reader;
     end
   end
 
@@ -415,7 +491,7 @@
 
   always_ff @(posedge clk) begin
     if (read) begin
-      m_slot <= serve;
+      m_slot <= reader;
     end
 
     s_slot   <= s_stay ? s_slot : m_slot;
@@ -436,13 +512,13 @@
       empty_valid <= 1'b0;
     end else begin
       end_valid   <= o_taken & o_last;
-      empty_valid <= finish_empty;
+      empty_valid <= finish_empty | finish_parked;
     end
   end
 
   always_ff @(posedge clk) begin
     end_slot   <= o_slot;
-    empty_slot <= serve;
+    empty_slot <= finish_empty ? serve : close_slot;
   end
 
   // ==========================================================================
@@ -487,6 +563,18 @@
     );
   end
 
+  // Lowest set slot
+  function automatic logic [5:0] lowest_slot(input logic [SLOTS-1:0] bits);
+    logic [5:0] result;
+    result = '0;
+    for (int i = SLOTS - 1; i >= 0; i--) begin
+      if (bits[i]) begin
+        result = 6'(i);
+      end
+    end
+    return result;
+  endfunction
+
   // Lowest set bit of sixteen, with a found flag on top
   function automatic logic [4:0] lowest16(input logic [15:0] bits);
     logic [4:0] result;
diff -ru base/rtl/pme_inval.sv src/rtl/pme_inval.sv
--- a/rtl/pme_inval.sv	2026-12-23 21:13:42.330690546 +0000
+++ b/rtl/pme_inval.sv	2026-12-23 21:13:42.326337174 +0000
@@ -26,6 +26,8 @@
   input  logic [SLOTS-1:0]       request_release,
   output logic                   grant_valid,
   output logic [5:0]             grant_slot,
+  output logic                   release_staged,
+  output logic [5:0]             staged_slot,
 
   // Slot fields
   input  logic [SLOTS-1:0][35:0] tag_page,
@@ -122,6 +124,10 @@
   assign request_free = ~request_valid_q | (mmu_req_valid & mmu_req_ready);
   assign chosen_move  = chosen_valid & request_free;
 
+  // Release waiting in the stage
+  assign release_staged = chosen_valid & (chosen_kind == KIND_RELEASE);
+  assign staged_slot    = chosen_slot;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       chosen_valid <= 1'b0;
diff -ru base/rtl/pme_seq.sv src/rtl/pme_seq.sv
--- a/rtl/pme_seq.sv	2026-12-23 21:13:42.330982323 +0000
+++ b/rtl/pme_seq.sv	2026-12-23 21:13:42.326608452 +0000
@@ -11,6 +11,7 @@
   input  logic [5:0]             lead,
   input  logic                   pause,
   input  logic                   bist_mode,
+  input  logic                   bist_hold,
 
   // Descriptors
   input  logic                   pop_valid,
@@ -36,6 +37,8 @@
   output logic [SLOTS-1:0]       request_release,
   input  logic                   grant_valid,
   input  logic [5:0]             grant_slot,
+  input  logic                   release_staged,
+  input  logic [5:0]             staged_slot,
   output logic [SLOTS-1:0]       wait_inval,
   output logic [SLOTS-1:0]       wait_taken,
   output logic [SLOTS-1:0]       wait_write,
@@ -60,6 +63,7 @@
 
   // Held queue
   output logic [SLOTS-1:0]       old_taken,
+  output logic                   late_taken,
   input  logic                   end_valid,
   input  logic [5:0]             end_slot,
   input  logic                   empty_valid,
@@ -127,6 +131,7 @@
   logic                 drain_taken;
 
   logic [SLOTS-1:0]     release_granted;
+  logic [SLOTS-1:0]     replaying;
   logic [5:0]           free_total;
   logic [1:0]           pages_step;
 
@@ -137,11 +142,13 @@
   // Free slot
   // The free slot is found one cycle ahead, so a pop is followed by one cycle without a pop
   // while the search sees the slot just taken. It is kept as a number and as one bit a slot,
-  // so that the slot's writes need no decoder behind the register. The pause and bist mode
-  // clear the same register: PAUSE comes from the AXI domain and is taken here before the pop.
+  // so that the slot's writes need no decoder behind the register. The pause, bist mode and
+  // the hold after a BIST run clear the same register: PAUSE comes from the AXI domain and is
+  // taken here before the pop. A slot whose release request is still in the request stage is
+  // not free yet, because that stage reads the slot's page and entry index when it moves on.
   always_comb begin
     for (int s = 0; s < SLOTS; s++) begin
-      slot_free[s] = (phase[s] == FREE);
+      slot_free[s] = (phase[s] == FREE) & ~(release_staged & (staged_slot == 6'(s)));
     end
   end
 
@@ -161,7 +168,7 @@
       pop_select  <= '0;
       popped      <= 1'b0;
     end else begin
-      pop_slot_ok <= (|slot_free) & ~pause & ~bist_mode;
+      pop_slot_ok <= (|slot_free) & ~pause & ~bist_mode & ~bist_hold;
       pop_slot    <= lowest_free;
       pop_select  <= slot_free & ~(slot_free - 1'b1);
       popped      <= pop;
@@ -333,6 +340,7 @@
       wait_taken[s]      = ~old_taken[s] & (phase[s] inside {INVAL_WAIT, INVAL_DONE, DRAINING, DRAINED,
                                                              COPYING, WRITE_REQUEST, WRITE_WAIT, REPLAY});
       release_granted[s] = request_release[s] & grant_valid & (grant_slot == 6'(s));
+      replaying[s]       = (phase[s] == REPLAY);
     end
   end
 
@@ -408,7 +416,10 @@
 
   // Old translations taken
   // The second invalidate acknowledgement may come before or after the release; the page
-  // ends only once it has come.
+  // ends only once it has come. One that comes after the release is passed on to the held
+  // queue, which decides the end with it.
+  assign late_taken = taken_done & |(ack_select & replaying);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       old_taken <= '0;
