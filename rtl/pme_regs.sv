// ============================================================================
// pme_regs.sv : AXI4-Lite register slave
// ============================================================================

module pme_regs #(
  parameter int SLOTS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_enable,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // Configuration
  output logic [5:0]  lead,

  // Status from the core domain
  input  logic [8:0]  desc_count,
  input  logic [5:0]  free_slots,
  input  logic [31:0] pages_done,
  input  logic [8:0]  held_count,
  input  logic [31:0] stale_count,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [13:0] fail_bits
);

  localparam logic [9:0]  WORD_ID         = 10'h000;
  localparam logic [9:0]  WORD_CONFIG     = 10'h001;
  localparam logic [9:0]  WORD_STATUS     = 10'h002;
  localparam logic [9:0]  WORD_PAGES_DONE = 10'h003;
  localparam logic [9:0]  WORD_DESC_COUNT = 10'h004;
  localparam logic [9:0]  WORD_HELD_COUNT = 10'h005;
  localparam logic [9:0]  WORD_STALE      = 10'h006;
  localparam logic [9:0]  WORD_BIST_FAIL  = 10'h007;
  localparam logic [9:0]  WORD_SCRATCH    = 10'h008;

  localparam logic [31:0] ID_VALUE        = 32'h504D_4501;
  localparam logic [5:0]  LEAD_RESET      = 6'd4;

  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        arready_q;
  logic        rvalid_q;

  logic        address_held;
  logic [9:0]  write_word;
  logic        data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_now;
  logic        read_held;
  logic [9:0]  read_word;

  logic [31:0] scratch;
  logic        busy;
  logic [31:0] read_value;

  // Port registers
  assign s_axi_awready = awready_q & port_enable;
  assign s_axi_wready  = wready_q & port_enable;
  assign s_axi_bvalid  = bvalid_q & port_enable;
  assign s_axi_arready = arready_q & port_enable;
  assign s_axi_rvalid  = rvalid_q & port_enable;
  assign s_axi_bresp   = 2'b00;
  assign s_axi_rresp   = 2'b00;

  // ==========================================================================
  // Write channel
  // ==========================================================================

  // Address and data are taken in any order, one write at a time
  assign write_now = address_held & data_held & ~bvalid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awready_q    <= 1'b0;
      wready_q     <= 1'b0;
      bvalid_q     <= 1'b0;
      address_held <= 1'b0;
      data_held    <= 1'b0;
    end else begin
      if (s_axi_awvalid && s_axi_awready) begin
        awready_q    <= 1'b0;
        address_held <= 1'b1;
      end else if (!address_held && !bvalid_q) begin
        awready_q    <= 1'b1;
      end

      if (s_axi_wvalid && s_axi_wready) begin
        wready_q  <= 1'b0;
        data_held <= 1'b1;
      end else if (!data_held && !bvalid_q) begin
        wready_q  <= 1'b1;
      end

      if (write_now) begin
        address_held <= 1'b0;
        data_held    <= 1'b0;
        bvalid_q     <= 1'b1;
      end else if (s_axi_bvalid && s_axi_bready) begin
        bvalid_q     <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      write_word <= s_axi_awaddr[11:2];
    end

    if (s_axi_wvalid && s_axi_wready) begin
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // Writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead    <= LEAD_RESET;
      scratch <= '0;
    end else if (write_now) begin
      if (write_word == WORD_CONFIG && write_strobe[0]) begin
        lead <= write_data[5:0];
      end

      if (write_word == WORD_SCRATCH) begin
        for (int b = 0; b < 4; b++) begin
          if (write_strobe[b]) begin
            scratch[8*b +: 8] <= write_data[8*b +: 8];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  // The read value is sampled in the cycle after the address is taken, before any write
  // taken in the same cycle has been performed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arready_q <= 1'b0;
      read_held <= 1'b0;
      rvalid_q  <= 1'b0;
    end else begin
      if (s_axi_arvalid && s_axi_arready) begin
        arready_q <= 1'b0;
        read_held <= 1'b1;
      end else if (read_held) begin
        read_held <= 1'b0;
        rvalid_q  <= 1'b1;
      end else if (s_axi_rvalid && s_axi_rready) begin
        rvalid_q  <= 1'b0;
        arready_q <= 1'b1;
      end else if (!rvalid_q) begin
        arready_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_arvalid && s_axi_arready) begin
      read_word <= s_axi_araddr[11:2];
    end
  end

  // Register map
  assign busy = (desc_count != '0) | (free_slots != 6'(SLOTS));

  always_comb begin
    case (read_word)
      WORD_ID:         read_value = ID_VALUE;
      WORD_CONFIG:     read_value = {26'd0, lead};
      WORD_STATUS:     read_value = {16'd0, 2'd0, free_slots, 5'd0, bist_fail, bist_done, busy};
      WORD_PAGES_DONE: read_value = pages_done;
      WORD_DESC_COUNT: read_value = {23'd0, desc_count};
      WORD_HELD_COUNT: read_value = {23'd0, held_count};
      WORD_STALE:      read_value = stale_count;
      WORD_BIST_FAIL:  read_value = {18'd0, fail_bits};
      WORD_SCRATCH:    read_value = scratch;
      default:         read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_held) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
