// ============================================================================
// pme_seq.sv : slot phases from descriptor to page end
// ============================================================================

module pme_seq #(
  parameter int SLOTS = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_enable,
  input  logic [5:0]             lead,

  // Descriptors
  input  logic                   pop_valid,
  output logic                   pop_ready,
  input  logic [127:0]           pop_data,

  // Fence
  output logic                   tag_write,
  output logic [5:0]             tag_write_slot,
  output logic [35:0]            tag_write_page,
  output logic [SLOTS-1:0]       tag_activate,
  input  logic [SLOTS-1:0][35:0] tag_page,
  input  logic [2:0]             misses_inside,
  input  logic                   miss_left,

  // Drain
  output logic                   acc_out_drain_valid,
  input  logic                   acc_out_drain_ready,

  // MMU requests and acknowledgements
  output logic [SLOTS-1:0]       request_inval,
  output logic [SLOTS-1:0]       request_write,
  output logic [SLOTS-1:0]       request_release,
  input  logic                   grant_valid,
  input  logic [5:0]             grant_slot,
  output logic [SLOTS-1:0]       wait_inval,
  output logic [SLOTS-1:0]       wait_taken,
  output logic [SLOTS-1:0]       wait_write,
  input  logic                   inval_done,
  input  logic                   taken_done,
  input  logic                   write_done,
  input  logic [SLOTS-1:0]       ack_select,
  output logic [SLOTS-1:0][25:0] entry_index,
  output logic [SLOTS-1:0][63:0] new_entry,

  // Copy engine
  output logic                   start_valid,
  input  logic                   start_ready,
  output logic [5:0]             start_slot,
  output logic [35:0]            start_src_page,
  output logic                   start_src_tier,
  output logic [35:0]            start_dst_page,
  output logic                   start_dst_tier,
  input  logic                   read_done_valid,
  input  logic                   done_valid,
  input  logic [5:0]             done_slot,

  // Held queue
  output logic [SLOTS-1:0]       old_taken,
  input  logic                   end_valid,
  input  logic [5:0]             end_slot,
  input  logic                   empty_valid,
  input  logic [5:0]             empty_slot,

  // Status
  output logic [31:0]            pages_done,
  output logic [5:0]             free_slots
);

  localparam int SLOT_BITS = $clog2(SLOTS);

  typedef enum logic [3:0] {
    FREE,
    QUEUED,
    SNAPSHOT,
    INVAL_REQUEST,
    INVAL_WAIT,
    INVAL_DONE,
    DRAINING,
    DRAINED,
    COPYING,
    WRITE_REQUEST,
    WRITE_WAIT,
    REPLAY,
    RELEASE_REQUEST
  } phase_t;

  phase_t [SLOTS-1:0]    phase;
  logic [SLOTS-1:0]      source_tier;
  logic [SLOTS-1:0]      destination_tier;
  logic [SLOTS-1:0][2:0] drain_left;
  logic [SLOTS-1:0]      counting;

  logic [SLOTS-1:0]     slot_free;
  logic [5:0]           lowest_free;
  logic                 pop_slot_ok;
  logic [5:0]           pop_slot;
  logic [SLOTS-1:0]     pop_select;
  logic                 popped;
  logic                 pop;

  logic                 activate_valid;
  logic [5:0]           activate_slot;
  logic [5:0]           lead_effective;
  logic [5:0]           window;
  logic                 activate;

  logic                 start_head_valid;
  logic [5:0]           start_head_slot;
  logic [SLOT_BITS-1:0] start_index;
  logic                 start_load;
  logic                 start_taken;

  logic [SLOTS-1:0]     drain_candidate;
  logic                 drain_valid_q;
  logic                 drain_raise;
  logic                 drain_taken;

  logic [SLOTS-1:0]     release_granted;
  logic [5:0]           free_total;
  logic [1:0]           pages_step;

  // ==========================================================================
  // Descriptor pop
  // ==========================================================================

  // Free slot
  // The free slot is found one cycle ahead, so a pop is followed by one cycle without a pop
  // while the search sees the slot just taken. It is kept as a number and as one bit a slot,
  // so that the slot's writes need no decoder behind the register.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_free[s] = (phase[s] == FREE);
    end
  end

  always_comb begin
    lowest_free = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        lowest_free = 6'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_slot_ok <= 1'b0;
      pop_slot    <= '0;
      pop_select  <= '0;
      popped      <= 1'b0;
    end else begin
      pop_slot_ok <= |slot_free;
      pop_slot    <= lowest_free;
      pop_select  <= slot_free & ~(slot_free - 1'b1);
      popped      <= pop;
    end
  end

  assign pop_ready = pop_slot_ok & ~popped;
  assign pop       = pop_valid & pop_ready;

  // Slot fields
  assign tag_write      = pop;
  assign tag_write_slot = pop_slot;
  assign tag_write_page = pop_data[35:0];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (pop && pop_select[s]) begin
        source_tier[s]      <= pop_data[36];
        destination_tier[s] <= pop_data[37];
        entry_index[s]      <= pop_data[63:38];
        new_entry[s]        <= pop_data[127:64];
      end
    end
  end

  // ==========================================================================
  // Block window
  // ==========================================================================

  pme_queue #(
    .WIDTH (6),
    .DEPTH (SLOTS)
  ) activate_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (pop),
    .push_data  (pop_slot),
    .pop        (activate),
    .head_valid (activate_valid),
    .head_data  (activate_slot),
    .stored     ()
  );

  assign lead_effective = (lead == '0) ? 6'd1 : lead;
  assign activate       = activate_valid & (window < lead_effective);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      tag_activate[s] = activate & (activate_slot == 6'(s));
    end
  end

  // Pages blocked and not yet read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      window <= window + 6'(activate) - 6'(read_done_valid);
    end
  end

  // ==========================================================================
  // Drain
  // ==========================================================================

  // Misses compared before the tag went active
  // The count is the misses inside after the edge that ends the cycle after activation, when
  // the last access compared against the inactive tag has reached the result register. The
  // fence gives it and each miss that leaves one cycle late, which keeps acc_out_ready away
  // from these counters; the count then runs down one cycle late, which only delays the
  // drain. Misses leave in order, so the count only has to run down.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        counting[s] <= (phase[s] == SNAPSHOT);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (counting[s]) begin
        drain_left[s] <= misses_inside;
      end else if (drain_left[s] != '0 && miss_left) begin
        drain_left[s] <= drain_left[s] - 3'd1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      drain_candidate[s] = (phase[s] == INVAL_DONE) & (drain_left[s] == '0);
    end
  end

  // Drain handshake
  assign acc_out_drain_valid = drain_valid_q & port_enable;
  assign drain_taken         = acc_out_drain_valid & acc_out_drain_ready;
  assign drain_raise         = ~drain_valid_q & (|drain_candidate);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid_q <= 1'b0;
    end else if (drain_raise) begin
      drain_valid_q <= 1'b1;
    end else if (drain_taken) begin
      drain_valid_q <= 1'b0;
    end
  end

  // ==========================================================================
  // Copy start
  // ==========================================================================

  pme_queue #(
    .WIDTH (6),
    .DEPTH (SLOTS)
  ) start_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (activate),
    .push_data  (activate_slot),
    .pop        (start_load),
    .head_valid (start_head_valid),
    .head_data  (start_head_slot),
    .stored     ()
  );

  // Slot numbers in the queue are below SLOTS; the guards keep every read inside the arrays
  // when SLOTS is not a power of two.
  assign start_index = start_head_slot[SLOT_BITS-1:0];
  assign start_load  = start_head_valid & ~start_valid
                     & ((32'(start_index) < SLOTS) ? (phase[start_index] == DRAINED) : 1'b0);
  assign start_taken = start_valid & start_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
    end else if (start_load) begin
      start_valid <= 1'b1;
    end else if (start_taken) begin
      start_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_load) begin
      start_slot     <= start_head_slot;
      start_src_page <= (32'(start_index) < SLOTS) ? tag_page[start_index] : '0;
      start_src_tier <= (32'(start_index) < SLOTS) ? source_tier[start_index] : 1'b0;
      start_dst_page <= (32'(start_index) < SLOTS) ? new_entry[start_index][51:16] : '0;
      start_dst_tier <= (32'(start_index) < SLOTS) ? destination_tier[start_index] : 1'b0;
    end
  end

  // ==========================================================================
  // Slot phases
  // ==========================================================================

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      request_inval[s]   = (phase[s] == INVAL_REQUEST);
      request_write[s]   = (phase[s] == WRITE_REQUEST);
      request_release[s] = (phase[s] == RELEASE_REQUEST);
      wait_inval[s]      = (phase[s] == INVAL_WAIT);
      wait_write[s]      = (phase[s] == WRITE_WAIT);
      wait_taken[s]      = ~old_taken[s] & (phase[s] inside {INVAL_WAIT, INVAL_DONE, DRAINING, DRAINED,
                                                             COPYING, WRITE_REQUEST, WRITE_WAIT, REPLAY});
      release_granted[s] = request_release[s] & grant_valid & (grant_slot == 6'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= {SLOTS{FREE}};
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        case (phase[s])
          FREE: begin
            if (pop && pop_select[s]) phase[s] <= QUEUED;
          end

          QUEUED: begin
            if (tag_activate[s]) phase[s] <= SNAPSHOT;
          end

          SNAPSHOT: begin
            phase[s] <= INVAL_REQUEST;
          end

          INVAL_REQUEST: begin
            if (grant_valid && grant_slot == 6'(s)) phase[s] <= INVAL_WAIT;
          end

          INVAL_WAIT: begin
            if (inval_done && ack_select[s]) phase[s] <= INVAL_DONE;
          end

          INVAL_DONE: begin
            if (drain_raise && drain_candidate[s]) phase[s] <= DRAINING;
          end

          DRAINING: begin
            if (drain_taken) phase[s] <= DRAINED;
          end

          DRAINED: begin
            if (start_load && start_head_slot == 6'(s)) phase[s] <= COPYING;
          end

          COPYING: begin
            if (done_valid && done_slot == 6'(s)) phase[s] <= WRITE_REQUEST;
          end

          WRITE_REQUEST: begin
            if (grant_valid && grant_slot == 6'(s)) phase[s] <= WRITE_WAIT;
          end

          WRITE_WAIT: begin
            if (write_done && ack_select[s]) phase[s] <= REPLAY;
          end

          REPLAY: begin
            if (end_valid && end_slot == 6'(s)) begin
              phase[s] <= FREE;
            end else if (empty_valid && empty_slot == 6'(s)) begin
              phase[s] <= RELEASE_REQUEST;
            end
          end

          RELEASE_REQUEST: begin
            if (release_granted[s]) phase[s] <= FREE;
          end

          default: begin
            phase[s] <= FREE;
          end
        endcase
      end
    end
  end

  // Old translations taken
  // The second invalidate acknowledgement may come before or after the release; the page
  // ends only once it has come.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      old_taken <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (pop && pop_select[s]) begin
          old_taken[s] <= 1'b0;
        end else if (taken_done && ack_select[s]) begin
          old_taken[s] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  always_comb begin
    free_total = '0;
    for (int s = 0; s < SLOTS; s++) begin
      free_total = free_total + 6'(slot_free[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pages_step <= '0;
      pages_done <= '0;
      free_slots <= 6'(SLOTS);
    end else begin
      pages_step <= 2'(end_valid) + 2'(|release_granted);
      pages_done <= pages_done + 32'(pages_step);
      free_slots <= free_total;
    end
  end

endmodule
