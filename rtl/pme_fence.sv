// ============================================================================
// pme_fence.sv : page tags and the one-cycle access compare
// ============================================================================

module pme_fence #(
  parameter int SLOTS = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_enable,
  input  logic                   hold,

  // Access in
  input  logic                   acc_in_valid,
  output logic                   acc_in_ready,
  input  logic [63:0]            acc_in_header,

  // Access out
  output logic                   acc_out_valid,
  input  logic                   acc_out_ready,
  output logic [63:0]            acc_out_header,

  // Tags
  input  logic                   tag_write,
  input  logic [5:0]             tag_write_slot,
  input  logic [35:0]            tag_write_page,
  input  logic [SLOTS-1:0]       tag_activate,
  input  logic [SLOTS-1:0]       tag_clear,
  output logic [SLOTS-1:0][35:0] tag_page,

  // Held queue
  input  logic                   held_space,
  output logic                   hit_valid,
  output logic [5:0]             hit_slot,
  output logic [63:0]            hit_header,

  // Misses inside
  output logic [2:0]             miss_count,
  output logic                   miss_leave
);

  // Accesses past the ready register at which it may stay high: two more can be taken
  // before it falls, and all of them may miss into the five places of the miss queue.
  localparam int MISS_DEPTH   = 4;
  localparam int ENTRY_LIMIT  = 3;

  logic                        ready_q;
  logic                        accept;
  logic [2:0]                  occupancy;

  logic                        in_valid;
  logic [63:0]                 in_header;
  logic [SLOTS-1:0]            active;
  logic [SLOTS-1:0]            match;
  logic                        match_any;
  logic [5:0]                  match_slot;

  logic                        result_valid;
  logic                        result_hit;
  logic [5:0]                  result_slot;
  logic [63:0]                 result_header;
  logic                        result_miss;

  logic                        out_valid;
  logic [63:0]                 out_header;
  logic                        out_free;
  logic [MISS_DEPTH-1:0][63:0] queue;
  logic [1:0]                  queue_read;
  logic [1:0]                  queue_write;
  logic [2:0]                  queue_count;
  logic                        queue_empty;
  logic                        take_queue;
  logic                        miss_direct;
  logic                        queue_push;

  // Ready register
  assign acc_in_ready = ready_q & port_enable;
  assign accept       = acc_in_valid & acc_in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q   <= 1'b0;
      occupancy <= '0;
    end else begin
      ready_q   <= ~hold & held_space & (occupancy <= 3'(ENTRY_LIMIT));
      occupancy <= occupancy + 3'(accept) - 3'(miss_leave) - 3'(hit_valid);
    end
  end

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    in_header <= acc_in_header;
  end

  // Tags
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (tag_write && tag_write_slot == 6'(s)) begin
        tag_page[s] <= tag_write_page;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
    end else begin
      active <= (active | tag_activate) & ~tag_clear;
    end
  end

  // Compare
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      match[s] = active[s] & (tag_page[s] == in_header[51:16]);
    end
  end

  assign match_any = |match;

  always_comb begin
    match_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      match_slot = match_slot | ({6{match[s]}} & 6'(s));
    end
  end

  // Result register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_hit   <= 1'b0;
    end else begin
      result_valid <= in_valid;
      result_hit   <= in_valid & match_any;
    end
  end

  always_ff @(posedge clk) begin
    result_slot   <= match_slot;
    result_header <= in_header;
  end

  assign result_miss = result_valid & ~result_hit;
  assign hit_valid   = result_valid & result_hit;
  assign hit_slot    = result_slot;
  assign hit_header  = result_header;

  // Miss queue
  assign acc_out_valid  = out_valid & port_enable;
  assign acc_out_header = out_header;
  assign miss_leave     = acc_out_valid & acc_out_ready;
  assign out_free       = ~out_valid | miss_leave;
  assign queue_empty    = (queue_count == '0);
  assign take_queue     = out_free & ~queue_empty;
  assign miss_direct    = out_free & queue_empty & result_miss;
  assign queue_push     = result_miss & ~miss_direct;
  assign miss_count     = 3'(out_valid) + queue_count + 3'(result_miss);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= take_queue | miss_direct;
    end
  end

  always_ff @(posedge clk) begin
    if (take_queue) begin
      out_header <= queue[queue_read];
    end else if (miss_direct) begin
      out_header <= result_header;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write] <= result_header;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      queue_read  <= queue_read + 2'(take_queue);
      queue_write <= queue_write + 2'(queue_push);
      queue_count <= queue_count + 3'(queue_push) - 3'(take_queue);
    end
  end

endmodule
