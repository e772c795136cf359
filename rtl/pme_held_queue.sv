// ============================================================================
// pme_held_queue.sv : held access lists and their replay
// ============================================================================

module pme_held_queue #(
  parameter int SLOTS = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               port_enable,

  // Hits from the fence
  input  logic               hit_valid,
  input  logic [5:0]         hit_slot,
  input  logic [63:0]        hit_header,
  output logic               held_space,
  output logic [8:0]         used_count,

  // Release and tag end
  input  logic               release_valid,
  input  logic [5:0]         release_slot,
  input  logic [SLOTS-1:0]   old_taken,
  output logic [SLOTS-1:0]   tag_clear,

  // Replay
  output logic               mmu_replay_valid,
  input  logic               mmu_replay_ready,
  output logic [63:0]        mmu_replay_header,
  output logic               mmu_replay_last,

  // Page ends
  output logic               end_valid,
  output logic [5:0]         end_slot,
  output logic               empty_valid,
  output logic [5:0]         empty_slot,

  // Test collars
  input  logic               bist_mode,
  input  logic               rf_ren,
  input  logic [6:0]         rf_raddr,
  input  logic               rf_wen,
  input  logic [6:0]         rf_waddr,
  input  logic [63:0]        rf_wdata,
  input  logic               rf_check,
  input  logic [63:0]        rf_expect,
  output logic [3:0]         rf_error
);

  // Entries that stay free for hits already past the ready register
  localparam int RESERVE = 8;
  localparam int ENTRIES = 256;
  localparam int SLOT_BITS = $clog2(SLOTS);

  // Free entries
  logic [ENTRIES-1:0]      free_map;
  logic [15:0][4:0]        group_lowest;
  logic [15:0]             group_any;
  logic [4:0]              top_lowest;
  logic                    found;
  logic [7:0]              found_entry;

  logic [1:0]              spare_valid;
  logic [1:0][7:0]         spare_entry;
  logic [1:0]              kept_valid;
  logic [1:0][7:0]         kept_entry;
  logic                    refill;
  logic [7:0]              new_entry;
  logic [8:0]              used_next;

  // Lists
  logic [SLOTS-1:0][7:0]   head;
  logic [SLOTS-1:0][7:0]   tail;
  logic [SLOTS-1:0][8:0]   count;
  logic [SLOTS-1:0]        count_zero;
  logic [SLOTS-1:0]        count_one;
  logic [SLOTS-1:0]        ending;
  logic [SLOTS-1:0]        end_now;

  logic [SLOT_BITS-1:0]    hit_index;
  logic                    hit_zero;
  logic                    hit_one;
  logic [7:0]              hit_tail;
  logic                    hit_reads_tail;
  logic                    link;

  // Replay order
  logic                    first_valid;
  logic [5:0]              first_slot;
  logic                    first_pop;
  logic                    rest_valid;
  logic [5:0]              rest_slot;
  logic                    rest_push;
  logic                    rest_pop;

  logic                    serve_valid;
  logic [5:0]              serve;
  logic [SLOT_BITS-1:0]    serve_index;
  logic                    serve_zero;
  logic                    serve_one;
  logic                    serve_ending;
  logic                    serve_taken;
  logic                    serve_hit;
  logic                    serve_in_stages;
  logic                    room;
  logic                    decide_end;
  logic                    park;
  logic                    finish_empty;
  logic                    read;
  logic                    read_last;
  logic                    chain;
  logic [7:0]              read_entry;
  logic [7:0]              next_pointer;

  logic                    prev_read;
  logic                    prev_chain;
  logic [5:0]              prev_slot;

  // Output stages
  logic                    m_valid;
  logic                    m_last;
  logic [5:0]              m_slot;
  logic                    m_bank;
  logic [63:0]             m_header;
  logic                    s_valid;
  logic                    s_last;
  logic [5:0]              s_slot;
  logic [63:0]             s_header;
  logic                    o_valid;
  logic                    o_last;
  logic [5:0]              o_slot;
  logic [63:0]             o_header;
  logic                    o_taken;
  logic                    o_stay;
  logic                    s_stay;
  logic                    m_stays;

  // Macros
  logic [3:0]              macro_ren;
  logic [3:0][6:0]         macro_raddr;
  logic [3:0][63:0]        macro_rdata;
  logic [3:0]              macro_wen;
  logic [3:0][6:0]         macro_waddr;
  logic [3:0][63:0]        macro_wdata;

  // ==========================================================================
  // Free entries
  // ==========================================================================

  // Lowest free entry
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_lowest[g] = lowest16(free_map[16*g +: 16]);
      group_any[g]    = group_lowest[g][4];
    end
  end

  assign top_lowest  = lowest16(group_any);
  assign found       = top_lowest[4];
  assign found_entry = {top_lowest[3:0], group_lowest[top_lowest[3:0]][3:0]};

  // Spare entries
  // Two free entries wait in registers, so the write address of a hit never depends on the
  // search through the free map in the same cycle.
  assign new_entry = spare_entry[0];

  always_comb begin
    kept_valid = spare_valid;
    kept_entry = spare_entry;
    if (hit_valid) begin
      kept_valid[0] = spare_valid[1];
      kept_valid[1] = 1'b0;
      kept_entry[0] = spare_entry[1];
    end
  end

  assign refill = found & ~(kept_valid[0] & kept_valid[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= '0;
    end else begin
      spare_valid <= kept_valid;
      if (refill && !kept_valid[0]) begin
        spare_valid[0] <= 1'b1;
      end else if (refill) begin
        spare_valid[1] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    spare_entry <= kept_entry;
    if (refill && !kept_valid[0]) begin
      spare_entry[0] <= found_entry;
    end else if (refill) begin
      spare_entry[1] <= found_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (refill && found_entry == 8'(e)) begin
          free_map[e] <= 1'b0;
        end else if (read && read_entry == 8'(e)) begin
          free_map[e] <= 1'b1;
        end
      end
    end
  end

  // Use count and reserve
  assign used_next = used_count + 9'(hit_valid) - 9'(read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_count <= '0;
      held_space <= 1'b0;
    end else begin
      used_count <= used_next;
      held_space <= (used_next < 9'(ENTRIES - RESERVE));
    end
  end

  // ==========================================================================
  // Lists
  // ==========================================================================

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      count_zero[s] = (count[s] == '0);
      count_one[s]  = (count[s] == 9'd1);
    end
  end

  // Link from the old tail
  // When the tail is read in the cycle a hit appends behind it, its next pointer is not
  // written, because the macro has no defined result for a read and a write of one address.
  // The new entry becomes the head instead. Hit slots are below SLOTS; the guards keep the
  // reads inside the arrays when SLOTS is not a power of two.
  assign hit_index      = hit_slot[SLOT_BITS-1:0];
  assign hit_zero       = (32'(hit_index) < SLOTS) ? count_zero[hit_index] : 1'b1;
  assign hit_one        = (32'(hit_index) < SLOTS) ? count_one[hit_index] : 1'b0;
  assign hit_tail       = (32'(hit_index) < SLOTS) ? tail[hit_index] : '0;
  assign hit_reads_tail = read & (serve == hit_slot) & hit_one;
  assign link           = hit_valid & ~hit_zero & ~hit_reads_tail;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (hit_valid && hit_slot == 6'(s)) begin
        tail[s] <= new_entry;
      end

      if (hit_valid && hit_slot == 6'(s) && !link) begin
        head[s] <= new_entry;
      end else if (prev_read && prev_chain && prev_slot == 6'(s)) begin
        head[s] <= next_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count  <= '0;
      ending <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        count[s] <= count[s] + 9'(hit_valid && hit_slot == 6'(s)) - 9'(read && serve == 6'(s));

        if (end_now[s]) begin
          ending[s] <= 1'b1;
        end else if (serve == 6'(s) && ((read && read_last) || finish_empty)) begin
          ending[s] <= 1'b0;
        end
      end
    end
  end

  // Page end decision
  // The end needs the release and the second invalidate acknowledgement. A page that has both
  // at its release with at most one entry ends at once; otherwise the end is decided when the
  // served list is down to one entry or none. Hits compared up to the decision are still
  // appended.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      end_now[s] = (release_valid && release_slot == 6'(s) && old_taken[s] && (count_zero[s] || count_one[s]))
                || (decide_end && serve == 6'(s));
    end
  end

  assign tag_clear = end_now;

  // ==========================================================================
  // Replay order
  // ==========================================================================

  pme_queue #(
    .WIDTH (6),
    .DEPTH (SLOTS)
  ) first_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (release_valid),
    .push_data  (release_slot),
    .pop        (first_pop),
    .head_valid (first_valid),
    .head_data  (first_slot),
    .stored     ()
  );

  pme_queue #(
    .WIDTH (6),
    .DEPTH (SLOTS)
  ) rest_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (rest_push),
    .push_data  (serve),
    .pop        (rest_pop),
    .head_valid (rest_valid),
    .head_data  (rest_slot),
    .stored     ()
  );

  // Served slot
  // A released page whose first header has not been read goes ahead of the older lists.
  // Every released page that has not ended is in one of the two queues.
  assign serve_valid     = first_valid | rest_valid;
  assign serve           = first_valid ? first_slot : rest_slot;
  assign serve_index     = serve[SLOT_BITS-1:0];
  assign serve_zero      = (32'(serve_index) < SLOTS) ? count_zero[serve_index] : 1'b1;
  assign serve_one       = (32'(serve_index) < SLOTS) ? count_one[serve_index]  : 1'b0;
  assign serve_ending    = (32'(serve_index) < SLOTS) ? ending[serve_index]     : 1'b0;
  assign serve_taken     = (32'(serve_index) < SLOTS) ? old_taken[serve_index]  : 1'b0;
  assign serve_hit       = hit_valid & (hit_slot == serve);
  assign serve_in_stages = (m_valid & (m_slot == serve)) | (s_valid & (s_slot == serve))
                         | (o_valid & (o_slot == serve));
  assign room            = ~(o_valid & s_valid & m_valid);

  // Read decision
  // The final entry is read only after the page's end is decided, and it carries the mark
  // unless a hit for the page is one cycle from being appended. Before the second invalidate
  // acknowledgement the list is read to its end without the mark, and an empty list goes to
  // the back of the older lists, so that old translations that still come are replayed. An
  // ended empty list waits until its headers already read have left on the replay port.
  assign decide_end   = serve_valid & ~serve_ending & serve_taken & (serve_zero | serve_one);
  assign park         = serve_valid & ~serve_ending & ~serve_taken & serve_zero;
  assign finish_empty = serve_valid & serve_ending & serve_zero & ~serve_hit & ~serve_in_stages;
  assign read         = serve_valid & room & ~serve_zero & (serve_ending | ~serve_one | ~serve_taken);
  assign read_last    = serve_ending & serve_one & ~serve_hit;

  assign first_pop = first_valid & (read | finish_empty | park);
  assign rest_push = park | (first_valid & read & ~read_last);
  assign rest_pop  = ~first_valid & ((read & read_last) | finish_empty | park);

  // Read address
  // Back-to-back reads of one list take the next pointer straight from the macro output,
  // which is the held queue's critical path.
  assign next_pointer = m_bank ? macro_rdata[3][7:0] : macro_rdata[1][7:0];
  assign chain        = prev_read & prev_chain & (prev_slot == serve);
  assign read_entry   = chain ? next_pointer : ((32'(serve_index) < SLOTS) ? head[serve_index] : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prev_read  <= 1'b0;
      prev_chain <= 1'b0;
      prev_slot  <= '0;
    end else begin
      prev_read  <= read;
      prev_chain <= read & ~serve_one;
      prev_slot  <= serve;
    end
  end

  // ==========================================================================
  // Output stages
  // ==========================================================================

  // Macro output, skid register and port register
  // mmu_replay_ready reaches each data register through one select: the port register keeps
  // its value or takes the older of skid and macro output, and the skid register keeps its
  // value or takes the macro output, also when that output is not valid.
  assign m_header = m_bank ? macro_rdata[2] : macro_rdata[0];
  assign o_taken  = mmu_replay_valid & mmu_replay_ready;
  assign o_stay   = o_valid & ~o_taken;
  assign s_stay   = s_valid & o_stay;
  assign m_stays  = m_valid & s_stay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      s_valid <= 1'b0;
      o_valid <= 1'b0;
      m_bank  <= 1'b0;
      m_last  <= 1'b0;
      s_last  <= 1'b0;
      o_last  <= 1'b0;
    end else begin
      m_valid <= read | m_stays;
      s_valid <= s_stay | (m_valid & (s_valid | o_stay));
      o_valid <= o_stay | s_valid | m_valid;

      if (read) begin
        m_bank <= read_entry[7];
        m_last <= read_last;
      end

      s_last <= s_stay ? s_last : m_last;
      o_last <= o_stay ? o_last : (s_valid ? s_last : m_last);
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      m_slot <= serve;
    end

    s_slot   <= s_stay ? s_slot : m_slot;
    s_header <= s_stay ? s_header : m_header;
    o_slot   <= o_stay ? o_slot : (s_valid ? s_slot : m_slot);
    o_header <= o_stay ? o_header : (s_valid ? s_header : m_header);
  end

  assign mmu_replay_valid  = o_valid & port_enable;
  assign mmu_replay_header = o_header;
  assign mmu_replay_last   = o_last;

  // Page end events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid   <= 1'b0;
      empty_valid <= 1'b0;
    end else begin
      end_valid   <= o_taken & o_last;
      empty_valid <= finish_empty;
    end
  end

  always_ff @(posedge clk) begin
    end_slot   <= o_slot;
    empty_slot <= serve;
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  // Macro 2b holds the headers of bank b and macro 2b+1 their next pointers.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      macro_ren[k]   = read & (read_entry[7] == k[1]);
      macro_raddr[k] = read_entry[6:0];
      if (k[0]) begin
        macro_wen[k]   = link & (hit_tail[7] == k[1]);
        macro_waddr[k] = hit_tail[6:0];
        macro_wdata[k] = {56'd0, new_entry};
      end else begin
        macro_wen[k]   = hit_valid & (new_entry[7] == k[1]);
        macro_waddr[k] = new_entry[6:0];
        macro_wdata[k] = hit_header;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : memory
    pme_mem_rf128x64 entries (
      .clk         (clk),
      .ren         (macro_ren[k]),
      .raddr       (macro_raddr[k]),
      .rdata       (macro_rdata[k]),
      .wen         (macro_wen[k]),
      .waddr       (macro_waddr[k]),
      .wdata       (macro_wdata[k]),
      .bist_mode   (bist_mode),
      .bist_ren    (rf_ren),
      .bist_raddr  (rf_raddr),
      .bist_wen    (rf_wen),
      .bist_waddr  (rf_waddr),
      .bist_wdata  (rf_wdata),
      .bist_check  (rf_check),
      .bist_expect (rf_expect),
      .bist_error  (rf_error[k])
    );
  end

  // Lowest set bit of sixteen, with a found flag on top
  function automatic logic [4:0] lowest16(input logic [15:0] bits);
    logic [4:0] result;
    result = '0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        result = {1'b1, 4'(i)};
      end
    end
    return result;
  endfunction

endmodule
