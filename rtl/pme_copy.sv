// ============================================================================
// pme_copy.sv : copy engine with tier channels and line buffer
// ============================================================================

module pme_copy (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         epoch,
  input  logic         bist_mode,
  input  logic         port_enable,

  input  logic         start_valid,
  output logic         start_ready,
  input  logic [5:0]   start_slot,
  input  logic [35:0]  start_src_page,
  input  logic         start_src_tier,
  input  logic [35:0]  start_dst_page,
  input  logic         start_dst_tier,
  output logic         read_done_valid,
  output logic [5:0]   read_done_slot,
  output logic         done_valid,
  output logic [5:0]   done_slot,
  output logic         stale_pulse,

  output logic         tiera_cmd_valid,
  input  logic         tiera_cmd_ready,
  output logic         tiera_cmd_write,
  output logic [45:0]  tiera_cmd_addr,
  output logic [7:0]   tiera_cmd_tag,
  output logic [511:0] tiera_wdata,
  input  logic         tiera_rdata_valid,
  output logic         tiera_rdata_ready,
  input  logic [511:0] tiera_rdata_data,
  input  logic [7:0]   tiera_rdata_tag,
  input  logic         tiera_wdone_valid,
  input  logic [7:0]   tiera_wdone_tag,

  output logic         tierb_cmd_valid,
  input  logic         tierb_cmd_ready,
  output logic         tierb_cmd_write,
  output logic [45:0]  tierb_cmd_addr,
  output logic [7:0]   tierb_cmd_tag,
  output logic [511:0] tierb_wdata,
  input  logic         tierb_rdata_valid,
  output logic         tierb_rdata_ready,
  input  logic [511:0] tierb_rdata_data,
  input  logic [7:0]   tierb_rdata_tag,
  input  logic         tierb_wdone_valid,
  input  logic [7:0]   tierb_wdone_tag,

  input  logic         rf_ren,
  input  logic [6:0]   rf_raddr,
  input  logic         rf_wen,
  input  logic [6:0]   rf_waddr,
  input  logic [63:0]  rf_wdata,
  input  logic         rf_check,
  input  logic [63:0]  rf_expect,
  output logic [7:0]   rf_error
);

  localparam int TIERS    = 2;
  localparam int CONTEXTS = 4;

  // Tier pins as arrays, index 0 is tier A and 1 is tier B
  logic         cmd_ready    [TIERS];
  logic         rdata_valid  [TIERS];
  logic [511:0] rdata_data   [TIERS];
  logic [7:0]   rdata_tag    [TIERS];
  logic         wdone_valid  [TIERS];
  logic         wdone_epoch  [TIERS];
  logic [13:0]  unused_wdone_line;

  // Command registers
  logic         order_valid  [TIERS];
  logic         order_write  [TIERS];
  logic [45:0]  order_addr   [TIERS];
  logic [7:0]   order_tag    [TIERS];
  logic [511:0] order_data   [TIERS];

  // Read data registers
  logic         reply_ready  [TIERS];
  logic         reply_valid  [TIERS];
  logic [6:0]   reply_line   [TIERS];
  logic [511:0] reply_data   [TIERS];
  logic         reply_first;

  // Write completion registers
  logic         done_valid_reg [TIERS];
  logic         done_epoch_reg [TIERS];
  logic         completion     [TIERS];
  logic [8:0]   outstanding    [TIERS];

  // Read streams, one per source tier
  logic         stream_active  [TIERS];
  logic [1:0]   stream_context [TIERS];
  logic [9:0]   stream_line    [TIERS];

  // Page contexts
  logic [CONTEXTS-1:0] context_valid;
  logic [CONTEXTS-1:0] context_read_done;
  logic [CONTEXTS-1:0] context_written;
  logic [CONTEXTS-1:0] context_finished;
  logic [5:0]          context_slot       [CONTEXTS];
  logic [35:0]         context_src_page   [CONTEXTS];
  logic [35:0]         context_dst_page   [CONTEXTS];
  logic                context_dst_tier   [CONTEXTS];
  logic [9:0]          context_write_line [CONTEXTS];
  logic [8:0]          context_remaining  [CONTEXTS];

  // Line buffer state
  logic [7:0]   used;
  logic [6:0]   allocate_pointer;
  logic         allocate_turn;
  logic [6:0]   out_pointer;
  logic [127:0] line_filled;
  logic [1:0]   line_context [128];
  logic         out_valid;
  logic [1:0]   out_context;
  logic         out_tier;

  // Stale replies
  logic         stale_reply [TIERS];
  logic [3:0]   stale_events;
  logic [10:0]  stale_count;

  // Channel decisions
  logic         channel_free [TIERS];
  logic         read_wait    [TIERS];
  logic         write_wait   [TIERS];
  logic         pick_write   [TIERS];
  logic         issue_read   [TIERS];
  logic         issue_write  [TIERS];
  logic         turn_write   [TIERS];
  logic         reply_accept [TIERS];
  logic         reply_held   [TIERS];
  logic         reply_take   [TIERS];
  logic         consume;
  logic         first_next;

  // Buffer ports
  logic         buffer_ren;
  logic [6:0]   buffer_raddr;
  logic [511:0] buffer_rdata;
  logic         buffer_wen;
  logic [6:0]   buffer_waddr;
  logic [511:0] buffer_wdata;

  // Start and free contexts
  logic         start;
  logic         context_free_any;
  logic [1:0]   context_free;

  // Notices, lowest context first
  logic [CONTEXTS-1:0] read_done_pick;
  logic [CONTEXTS-1:0] finished_pick;

  // Pin mapping
  assign cmd_ready[0]      = tiera_cmd_ready;
  assign cmd_ready[1]      = tierb_cmd_ready;
  assign rdata_valid[0]    = tiera_rdata_valid;
  assign rdata_valid[1]    = tierb_rdata_valid;
  assign rdata_data[0]     = tiera_rdata_data;
  assign rdata_data[1]     = tierb_rdata_data;
  assign rdata_tag[0]      = tiera_rdata_tag;
  assign rdata_tag[1]      = tierb_rdata_tag;
  assign wdone_valid[0]    = tiera_wdone_valid;
  assign wdone_valid[1]    = tierb_wdone_valid;

  // Write completions return in write order on each tier, so only the epoch bit of their tag
  // is needed and the line bits are left unused.
  assign wdone_epoch[0]    = tiera_wdone_tag[7];
  assign wdone_epoch[1]    = tierb_wdone_tag[7];
  assign unused_wdone_line = {tiera_wdone_tag[6:0], tierb_wdone_tag[6:0]};

  assign tiera_cmd_valid   = order_valid[0] & port_enable;
  assign tiera_cmd_write   = order_write[0];
  assign tiera_cmd_addr    = order_addr[0];
  assign tiera_cmd_tag     = order_tag[0];
  assign tiera_wdata       = order_data[0];
  assign tiera_rdata_ready = reply_ready[0] & port_enable;
  assign tierb_cmd_valid   = order_valid[1] & port_enable;
  assign tierb_cmd_write   = order_write[1];
  assign tierb_cmd_addr    = order_addr[1];
  assign tierb_cmd_tag     = order_tag[1];
  assign tierb_wdata       = order_data[1];
  assign tierb_rdata_ready = reply_ready[1] & port_enable;

  // Page start
  always_comb begin
    context_free_any = 1'b0;
    context_free     = 2'd0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (!context_valid[c]) begin
        context_free_any = 1'b1;
        context_free     = 2'(c);
      end
    end
  end

  assign start_ready = context_free_any & ~stream_active[start_src_tier];
  assign start       = start_valid & start_ready;

  // Channel choice
  // While two pages are read, the streams take turns at allocation, so the buffer holds the
  // two destinations interleaved and each channel can alternate a read and a write.
  for (genvar t = 0; t < TIERS; t++) begin : stream_turn
    assign read_wait[t] = stream_active[t] & (used != 8'd128)
                        & (~stream_active[1-t] | (allocate_turn == 1'(t)));
  end

  for (genvar t = 0; t < TIERS; t++) begin : channel
    assign channel_free[t] = ~order_valid[t] | (cmd_ready[t] & port_enable);
    assign write_wait[t]   = out_valid & (out_tier == 1'(t)) & (outstanding[t] != 9'd511);
    assign pick_write[t]   = write_wait[t] & (~read_wait[t] | turn_write[t]);
    assign issue_read[t]   = channel_free[t] & read_wait[t] & ~pick_write[t];
    assign issue_write[t]  = channel_free[t] & pick_write[t];

    // Command register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        order_valid[t] <= 1'b0;
        order_write[t] <= 1'b0;
        turn_write[t]  <= 1'b0;
      end else if (channel_free[t]) begin
        order_valid[t] <= read_wait[t] | write_wait[t];
        order_write[t] <= pick_write[t];
        if (read_wait[t] && write_wait[t]) begin
          turn_write[t] <= ~pick_write[t];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (issue_write[t]) begin
        order_addr[t] <= {context_dst_page[out_context], context_write_line[out_context]};
        order_tag[t]  <= {epoch, out_pointer};
        order_data[t] <= buffer_rdata;
      end else if (issue_read[t]) begin
        order_addr[t] <= {context_src_page[stream_context[t]], stream_line[t]};
        order_tag[t]  <= {epoch, allocate_pointer};
      end
    end

    // Read stream
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stream_active[t] <= 1'b0;
      end else if (start && start_src_tier == 1'(t)) begin
        stream_active[t]  <= 1'b1;
        stream_context[t] <= context_free;
        stream_line[t]    <= 10'd0;
      end else if (issue_read[t]) begin
        stream_line[t] <= stream_line[t] + 10'd1;
        if (stream_line[t] == 10'd1023) begin
          stream_active[t] <= 1'b0;
        end
      end
    end

    // Read data register
    // The ready output is registered, so it is high only when the register is empty or is
    // written to the buffer at the next edge. The data loads on every ready cycle because a
    // held reply always has its ready low.
    assign reply_accept[t] = rdata_valid[t] & reply_ready[t] & port_enable;
    assign reply_held[t]   = reply_accept[t] | (reply_valid[t] & ~reply_take[t]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reply_valid[t] <= 1'b0;
        reply_ready[t] <= 1'b0;
        stale_reply[t] <= 1'b0;
      end else begin
        reply_valid[t] <= (reply_accept[t] & (rdata_tag[t][7] == epoch)) | (reply_valid[t] & ~reply_take[t]);
        reply_ready[t] <= ~reply_held[t] | ~reply_held[1-t] | (first_next == 1'(t));
        stale_reply[t] <= reply_accept[t] & (rdata_tag[t][7] != epoch);
      end
    end

    always_ff @(posedge clk) begin
      if (reply_ready[t] && port_enable) begin
        reply_line[t] <= rdata_tag[t][6:0];
        reply_data[t] <= rdata_data[t];
      end
    end

    // Write completions
    assign completion[t] = done_valid_reg[t] & (done_epoch_reg[t] == epoch);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done_valid_reg[t] <= 1'b0;
        done_epoch_reg[t] <= 1'b0;
        outstanding[t]    <= 9'd0;
      end else begin
        done_valid_reg[t] <= wdone_valid[t];
        done_epoch_reg[t] <= wdone_epoch[t];
        outstanding[t]    <= outstanding[t] + {8'd0, issue_write[t]} - {8'd0, completion[t]};
      end
    end
  end

  // Line allocation in read issue order, at most one line per cycle
  assign consume = issue_write[0] | issue_write[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used             <= 8'd0;
      allocate_pointer <= 7'd0;
      allocate_turn    <= 1'b0;
    end else begin
      used             <= used + {7'd0, issue_read[0] | issue_read[1]} - {7'd0, consume};
      allocate_pointer <= allocate_pointer + {6'd0, issue_read[0] | issue_read[1]};
      if (issue_read[0] || issue_read[1]) begin
        allocate_turn <= issue_read[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read[0] || issue_read[1]) begin
      line_context[allocate_pointer] <= issue_read[1] ? stream_context[1] : stream_context[0];
    end
  end

  // Buffer write from the read data registers
  // On a collision the tier given first place alternates, so neither tier waits more than a cycle.
  assign reply_take[0] = reply_valid[0] & (~reply_valid[1] | ~reply_first);
  assign reply_take[1] = reply_valid[1] & (~reply_valid[0] | reply_first);
  assign first_next    = reply_first ^ (reply_valid[0] & reply_valid[1]);
  assign buffer_wen    = reply_take[0] | reply_take[1];
  assign buffer_waddr  = reply_take[1] ? reply_line[1] : reply_line[0];
  assign buffer_wdata  = reply_take[1] ? reply_data[1] : reply_data[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_first <= 1'b0;
    end else begin
      reply_first <= first_next;
    end
  end

  // Write-out in allocation order
  // The macro output holds the line at out_pointer until the next read, so the next line is
  // read only in the cycle that a command register takes the current one.
  assign buffer_raddr = out_pointer + {6'd0, out_valid};
  assign buffer_ren   = line_filled[buffer_raddr] & (~out_valid | consume);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_pointer <= 7'd0;
      line_filled <= '0;
    end else begin
      out_valid <= buffer_ren | (out_valid & ~consume);
      if (consume) begin
        out_pointer <= out_pointer + 7'd1;
      end
      for (int line = 0; line < 128; line++) begin
        if (buffer_wen && buffer_waddr == 7'(line)) begin
          line_filled[line] <= 1'b1;
        end else if (consume && out_pointer == 7'(line)) begin
          line_filled[line] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_ren) begin
      out_context <= line_context[buffer_raddr];
      out_tier    <= context_dst_tier[line_context[buffer_raddr]];
    end
  end

  // Page contexts
  // Completions return in write order, so a page is complete once its tier has reported as
  // many completions as it had writes outstanding when the page's last write was issued.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (start && context_free == 2'(c)) begin
        context_slot[c]       <= start_slot;
        context_src_page[c]   <= start_src_page;
        context_dst_page[c]   <= start_dst_page;
        context_dst_tier[c]   <= start_dst_tier;
        context_write_line[c] <= 10'd0;
      end else if (consume && out_context == 2'(c)) begin
        context_write_line[c] <= context_write_line[c] + 10'd1;
        if (context_write_line[c] == 10'd1023) begin
          context_remaining[c] <= outstanding[out_tier] + 9'd1 - {8'd0, completion[out_tier]};
        end
      end else if (context_written[c] && completion[context_dst_tier[c]]) begin
        context_remaining[c] <= context_remaining[c] - 9'd1;
      end
    end
  end

  assign read_done_pick = context_read_done & (~context_read_done + 1'b1);
  assign finished_pick  = context_finished & (~context_finished + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_valid     <= '0;
      context_read_done <= '0;
      context_written   <= '0;
      context_finished  <= '0;
      read_done_valid   <= 1'b0;
      done_valid        <= 1'b0;
    end else begin
      read_done_valid <= 1'b0;
      done_valid      <= 1'b0;

      for (int c = 0; c < CONTEXTS; c++) begin
        if (context_written[c] && !context_finished[c] && context_remaining[c] == 9'd0) begin
          context_finished[c] <= 1'b1;
        end
        if (consume && out_context == 2'(c) && context_write_line[c] == 10'd1023) begin
          context_written[c] <= 1'b1;
        end
      end

      for (int t = 0; t < TIERS; t++) begin
        if (issue_read[t] && stream_line[t] == 10'd1023) begin
          context_read_done[stream_context[t]] <= 1'b1;
        end
      end

      // Read-done notices, one per cycle
      for (int c = 0; c < CONTEXTS; c++) begin
        if (read_done_pick[c]) begin
          read_done_valid      <= 1'b1;
          read_done_slot       <= context_slot[c];
          context_read_done[c] <= 1'b0;
        end
      end

      // Page completion notices, one per cycle, each freeing its context
      for (int c = 0; c < CONTEXTS; c++) begin
        if (finished_pick[c]) begin
          done_valid          <= 1'b1;
          done_slot           <= context_slot[c];
          context_valid[c]    <= 1'b0;
          context_written[c]  <= 1'b0;
          context_finished[c] <= 1'b0;
        end
      end

      if (start) begin
        context_valid[context_free] <= 1'b1;
      end
    end
  end

  // Stale reply count
  // Replies to commands issued before a reset are at most 128 reads and 511 writes per tier,
  // so the count of those not yet reported stays below 2048.
  assign stale_events = {3'd0, stale_reply[0]} + {3'd0, stale_reply[1]}
                      + {3'd0, done_valid_reg[0] & (done_epoch_reg[0] != epoch)}
                      + {3'd0, done_valid_reg[1] & (done_epoch_reg[1] != epoch)};
  assign stale_pulse  = stale_count != 11'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_count <= 11'd0;
    end else begin
      stale_count <= stale_count + {7'd0, stale_events} - {10'd0, stale_pulse};
    end
  end

  // Copy buffer, macro k holds bytes 8k to 8k+7
  for (genvar k = 0; k < 8; k++) begin : buffer
    pme_mem_rf128x64 memory (
      .clk         (clk),
      .ren         (buffer_ren),
      .raddr       (buffer_raddr),
      .rdata       (buffer_rdata[64*k +: 64]),
      .wen         (buffer_wen),
      .waddr       (buffer_waddr),
      .wdata       (buffer_wdata[64*k +: 64]),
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

endmodule
