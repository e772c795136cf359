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

  // Misses inside after the last edge, and a miss that left at it
  output logic [2:0]             misses_inside,
  output logic                   miss_left
);

  // The ready register stays high only while at most three accesses are inside after the
  // edge, so a taken miss has at most three misses ahead and leaves within four cycles.
  // The port register and three queue entries then hold every miss when acc_out stalls.
  localparam int MISS_DEPTH  = 3;
  localparam int ENTRY_LIMIT = 3;

  logic                        ready_q;
  logic                        accept;
  logic [2:0]                  occupancy;
  logic [2:0]                  occupancy_next;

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
  logic [2:0]                  queue_count;
  logic                        miss_leave;

  // Ready register
  assign acc_in_ready = ready_q & port_enable;
  assign accept       = acc_in_valid & acc_in_ready;

  // Accesses inside: input, result, port register and queue
  assign occupancy_next = occupancy + 3'(accept) - 3'(miss_leave) - 3'(hit_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q   <= 1'b0;
      occupancy <= '0;
    end else begin
      ready_q   <= ~hold & held_space & (occupancy_next <= 3'(ENTRY_LIMIT));
      occupancy <= occupancy_next;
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
  // The head of the queue is the port register.
  pme_queue #(
    .WIDTH (64),
    .DEPTH (MISS_DEPTH)
  ) miss_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (result_miss),
    .push_data  (result_header),
    .pop        (miss_leave),
    .head_valid (out_valid),
    .head_data  (acc_out_header),
    .stored     (queue_count)
  );

  assign acc_out_valid = out_valid & port_enable;
  assign miss_leave    = acc_out_valid & acc_out_ready;

  // Misses for the drain count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      misses_inside <= '0;
      miss_left     <= 1'b0;
    end else begin
      misses_inside <= 3'(out_valid) + queue_count + 3'(result_miss) - 3'(miss_leave);
      miss_left     <= miss_leave;
    end
  end

endmodule
