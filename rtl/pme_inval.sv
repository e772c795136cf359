// ============================================================================
// pme_inval.sv : MMU requests and acknowledgement checks
// ============================================================================

module pme_inval #(
  parameter int SLOTS = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_enable,
  input  logic                   epoch,

  // MMU requests
  output logic                   mmu_req_valid,
  input  logic                   mmu_req_ready,
  output logic [127:0]           mmu_req_data,

  // MMU acknowledgements
  input  logic                   mmu_ack_valid,
  input  logic [6:0]             mmu_ack_tag,
  input  logic [1:0]             mmu_ack_kind,

  // Slot requests and grant
  input  logic [SLOTS-1:0]       request_inval,
  input  logic [SLOTS-1:0]       request_write,
  input  logic [SLOTS-1:0]       request_release,
  output logic                   grant_valid,
  output logic [5:0]             grant_slot,

  // Slot fields
  input  logic [SLOTS-1:0][35:0] tag_page,
  input  logic [SLOTS-1:0][25:0] entry_index,
  input  logic [SLOTS-1:0][63:0] new_entry,

  // Acknowledgements taken
  input  logic [SLOTS-1:0]       wait_inval,
  input  logic [SLOTS-1:0]       wait_taken,
  input  logic [SLOTS-1:0]       wait_write,
  output logic                   inval_done,
  output logic                   taken_done,
  output logic                   write_done,
  output logic [5:0]             ack_slot,
  output logic [SLOTS-1:0]       ack_select,
  output logic                   abort_pending,

  // Dropped replies
  input  logic                   tier_stale,
  output logic [31:0]            stale_count
);

  localparam int SLOT_BITS = $clog2(SLOTS);

  localparam logic [2:0] KIND_INVAL   = 3'd0;
  localparam logic [2:0] KIND_WRITE   = 3'd1;
  localparam logic [2:0] KIND_RELEASE = 3'd2;
  localparam logic [2:0] KIND_ABORT   = 3'd3;

  localparam logic [1:0] ACK_INVAL = 2'd0;
  localparam logic [1:0] ACK_WRITE = 2'd1;
  localparam logic [1:0] ACK_ABORT = 2'd2;
  localparam logic [1:0] ACK_TAKEN = 2'd3;

  logic [SLOTS-1:0]     pending;
  logic                 pending_any;
  logic [5:0]           pending_slot;
  logic [SLOT_BITS-1:0] pending_index;
  logic [SLOT_BITS-1:0] chosen_index;
  logic                 pick_write;
  logic                 pick_release;

  logic                 abort_send;
  logic                 chosen_valid;
  logic [2:0]           chosen_kind;
  logic [5:0]           chosen_slot;
  logic                 chosen_move;
  logic                 request_free;
  logic [63:0]          payload;
  logic [25:0]          chosen_entry;
  logic                 request_valid_q;

  logic                 ack_valid_q;
  logic [6:0]           ack_tag_q;
  logic [1:0]           ack_kind_q;
  logic                 ack_epoch_ok;
  logic                 slot_waits_inval;
  logic                 slot_waits_taken;
  logic                 slot_waits_write;
  logic                 abort_done;
  logic                 ack_stale;
  logic [1:0]           stale_step;
  logic [32:0]          stale_sum;

  // ==========================================================================
  // Requests
  // ==========================================================================

  // Slot choice, lowest pending slot first
  assign pending     = request_inval | request_write | request_release;
  assign pending_any = |pending;

  always_comb begin
    pending_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (pending[s]) begin
        pending_slot = 6'(s);
      end
    end
  end

  // Slot numbers at or above SLOTS are never pending or chosen; the guards keep every read
  // inside the arrays when SLOTS is not a power of two.
  assign pending_index = pending_slot[SLOT_BITS-1:0];
  assign pick_write    = (32'(pending_index) < SLOTS) ? request_write[pending_index] : 1'b0;
  assign pick_release  = (32'(pending_index) < SLOTS) ? request_release[pending_index] : 1'b0;

  // Chosen request
  // The abort goes first after a reset. A slot is granted only into an empty stage, so the
  // grant does not depend on mmu_req_ready.
  assign grant_valid  = ~chosen_valid & ~abort_send & pending_any;
  assign grant_slot   = pending_slot;
  assign request_free = ~request_valid_q | (mmu_req_valid & mmu_req_ready);
  assign chosen_move  = chosen_valid & request_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
      chosen_kind  <= KIND_ABORT;
      chosen_slot  <= '0;
      abort_send   <= 1'b1;
    end else if (!chosen_valid && abort_send) begin
      chosen_valid <= 1'b1;
      chosen_kind  <= KIND_ABORT;
      chosen_slot  <= '0;
      abort_send   <= 1'b0;
    end else if (grant_valid) begin
      chosen_valid <= 1'b1;
      chosen_kind  <= pick_write ? KIND_WRITE : (pick_release ? KIND_RELEASE : KIND_INVAL);
      chosen_slot  <= pending_slot;
    end else if (chosen_move) begin
      chosen_valid <= 1'b0;
    end
  end

  // Request register
  assign chosen_index = chosen_slot[SLOT_BITS-1:0];

  always_comb begin
    payload      = '0;
    chosen_entry = '0;
    if (32'(chosen_index) < SLOTS) begin
      case (chosen_kind)
        KIND_WRITE:   payload = new_entry[chosen_index];
        KIND_ABORT:   payload = '0;
        default:      payload = {28'd0, tag_page[chosen_index]};
      endcase

      if (chosen_kind != KIND_ABORT) begin
        chosen_entry = entry_index[chosen_index];
      end
    end
  end

  assign mmu_req_valid = request_valid_q & port_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
    end else if (request_free) begin
      request_valid_q <= chosen_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (chosen_move) begin
      mmu_req_data <= {payload,
                       28'd0,
                       chosen_entry,
                       chosen_slot,
                       epoch,
                       chosen_kind};
    end
  end

  // ==========================================================================
  // Acknowledgements
  // ==========================================================================

  // Pin registers
  // The slot is also kept decoded, one bit a slot, so that the checks below are one gate
  // level per slot; a slot number at or above SLOTS decodes to no slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid_q <= 1'b0;
    end else begin
      ack_valid_q <= mmu_ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_tag_q  <= mmu_ack_tag;
    ack_kind_q <= mmu_ack_kind;
    for (int s = 0; s < SLOTS; s++) begin
      ack_select[s] <= (mmu_ack_tag[5:0] == 6'(s));
    end
  end

  // Checks
  assign ack_slot         = ack_tag_q[5:0];
  assign ack_epoch_ok     = (ack_tag_q[6] == epoch);
  assign slot_waits_inval = |(wait_inval & ack_select);
  assign slot_waits_taken = |(wait_taken & ack_select);
  assign slot_waits_write = |(wait_write & ack_select);

  assign inval_done = ack_valid_q & ack_epoch_ok & (ack_kind_q == ACK_INVAL) & slot_waits_inval;
  assign taken_done = ack_valid_q & ack_epoch_ok & (ack_kind_q == ACK_TAKEN) & slot_waits_taken;
  assign write_done = ack_valid_q & ack_epoch_ok & (ack_kind_q == ACK_WRITE) & slot_waits_write;
  assign abort_done = ack_valid_q & ack_epoch_ok & (ack_kind_q == ACK_ABORT) & abort_pending
                    & ~abort_send & (ack_slot == '0);
  assign ack_stale  = ack_valid_q & ~inval_done & ~taken_done & ~write_done & ~abort_done;

  // Abort state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_pending <= 1'b1;
    end else if (abort_done) begin
      abort_pending <= 1'b0;
    end
  end

  // Dropped reply count, saturating
  // The drops of a cycle are counted one cycle later, which keeps the acknowledgement checks
  // and the 32-bit sum in separate cycles.
  assign stale_sum = {1'b0, stale_count} + 33'(stale_step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_step <= '0;
    end else begin
      stale_step <= 2'(ack_stale) + 2'(tier_stale);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_count <= '0;
    end else if (stale_sum[32]) begin
      stale_count <= '1;
    end else begin
      stale_count <= stale_sum[31:0];
    end
  end

endmodule
