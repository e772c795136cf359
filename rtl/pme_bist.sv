// ============================================================================
// pme_bist.sv : March C- controller for the three macro groups
// ============================================================================

module pme_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_mode,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,
  output logic [13:0] fail_bits,

  output logic        rf_ren,
  output logic [6:0]  rf_raddr,
  output logic        rf_wen,
  output logic [6:0]  rf_waddr,
  output logic [63:0] rf_wdata,
  output logic        rf_check,
  output logic [63:0] rf_expect,
  input  logic [11:0] rf_error,

  output logic        sp_ce,
  output logic        sp_we,
  output logic [7:0]  sp_addr,
  output logic [63:0] sp_wdata,
  output logic        sp_check,
  output logic [63:0] sp_expect,
  input  logic [1:0]  sp_error
);

  // Groups: 0 is the two-port bus (copy buffer and held queue), 1 the descriptor macros
  localparam int GROUPS = 2;
  localparam logic [7:0] LAST_ADDRESS [GROUPS] = '{8'd127, 8'd255};

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    DONE
  } state_t;

  state_t      state;
  logic        start_reg;
  logic        drain_last;
  logic [13:0] fail_next;

  logic [GROUPS-1:0] active;
  logic [GROUPS-1:0] background;
  logic [GROUPS-1:0] second;
  logic [2:0]        element [GROUPS];
  logic [7:0]        address [GROUPS];

  logic [GROUPS-1:0] op_read;
  logic [GROUPS-1:0] op_write;
  logic [GROUPS-1:0] op_even;
  logic [GROUPS-1:0] op_odd;

  logic [GROUPS-1:0] issue_read;
  logic [GROUPS-1:0] issue_write;
  logic [7:0]        issue_address [GROUPS];
  logic [GROUPS-1:0] write_even;
  logic [GROUPS-1:0] write_odd;
  logic [GROUPS-1:0] read_even;
  logic [GROUPS-1:0] read_odd;
  logic [GROUPS-1:0] check;
  logic [GROUPS-1:0] expect_even;
  logic [GROUPS-1:0] expect_odd;

  // March C- sequence per group
  // Elements: 0 any w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 any r0.
  // The data background is solid, then a checkerboard that inverts on odd addresses.
  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic paired;
    logic descending;
    logic invert;
    logic at_end;
    logic address_last;
    logic pattern_even;
    logic pattern_odd;

    assign paired       = (element[g] != 3'd0) & (element[g] != 3'd5);
    assign descending   = (element[g] == 3'd3) | (element[g] == 3'd4);
    assign op_read[g]   = active[g] & ((element[g] == 3'd5) | (paired & ~second[g]));
    assign op_write[g]  = active[g] & ((element[g] == 3'd0) | (paired & second[g]));
    assign at_end       = descending ? (address[g] == 8'd0) : (address[g] == LAST_ADDRESS[g]);
    assign address_last = ~paired | second[g];

    // Even bits carry the background on odd addresses, odd bits on even addresses
    assign pattern_even = background[g] & address[g][0];
    assign pattern_odd  = background[g] & ~address[g][0];
    assign invert       = op_read[g] ? ((element[g] == 3'd2) | (element[g] == 3'd4))
                                     : ((element[g] == 3'd1) | (element[g] == 3'd3));
    assign op_even[g]   = pattern_even ^ invert;
    assign op_odd[g]    = pattern_odd ^ invert;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active[g]     <= 1'b0;
        background[g] <= 1'b0;
        second[g]     <= 1'b0;
        element[g]    <= 3'd0;
        address[g]    <= 8'd0;
      end else if (state == IDLE && bist_mode && start_reg) begin
        active[g]     <= 1'b1;
        background[g] <= 1'b0;
        second[g]     <= 1'b0;
        element[g]    <= 3'd0;
        address[g]    <= 8'd0;
      end else if (active[g]) begin
        second[g] <= paired & ~second[g];
        if (address_last && at_end) begin
          if (element[g] == 3'd5) begin
            active[g]     <= background[g] == 1'b0;
            background[g] <= 1'b1;
            element[g]    <= 3'd0;
            address[g]    <= 8'd0;
          end else begin
            element[g] <= element[g] + 3'd1;
            address[g] <= (element[g] == 3'd2 || element[g] == 3'd3) ? LAST_ADDRESS[g] : 8'd0;
          end
        end else if (address_last) begin
          address[g] <= descending ? address[g] - 8'd1 : address[g] + 8'd1;
        end
      end
    end

    // Operation registers, then the check one cycle after each read
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issue_read[g]  <= 1'b0;
        issue_write[g] <= 1'b0;
        check[g]       <= 1'b0;
      end else begin
        issue_read[g]  <= op_read[g];
        issue_write[g] <= op_write[g];
        check[g]       <= issue_read[g];
      end
    end

    always_ff @(posedge clk) begin
      issue_address[g] <= address[g];
      expect_even[g]   <= read_even[g];
      expect_odd[g]    <= read_odd[g];
      if (op_write[g]) begin
        write_even[g] <= op_even[g];
        write_odd[g]  <= op_odd[g];
      end
      if (op_read[g]) begin
        read_even[g] <= op_even[g];
        read_odd[g]  <= op_odd[g];
      end
    end
  end

  // Two-port group bus
  assign rf_ren    = issue_read[0];
  assign rf_wen    = issue_write[0];
  assign rf_raddr  = issue_address[0][6:0];
  assign rf_waddr  = issue_address[0][6:0];
  assign rf_wdata  = {32{write_odd[0], write_even[0]}};
  assign rf_check  = check[0];
  assign rf_expect = {32{expect_odd[0], expect_even[0]}};

  // Single-port group bus
  assign sp_ce     = issue_read[1] | issue_write[1];
  assign sp_we     = issue_write[1];
  assign sp_addr   = issue_address[1];
  assign sp_wdata  = {32{write_odd[1], write_even[1]}};
  assign sp_check  = check[1];
  assign sp_expect = {32{expect_odd[1], expect_even[1]}};

  // Run control
  // A read error reaches fail_bits three edges after its operation register, so the run
  // stays in DRAIN for two cycles after the last operation.
  assign fail_next = fail_bits | {sp_error, rf_error};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_reg  <= 1'b0;
      state      <= IDLE;
      drain_last <= 1'b0;
      bist_done  <= 1'b0;
      bist_fail  <= 1'b0;
      fail_bits  <= 14'd0;
    end else begin
      start_reg <= bist_start;
      case (state)
        IDLE: begin
          if (bist_mode && start_reg) begin
            state     <= RUN;
            fail_bits <= 14'd0;
          end
        end
        RUN: begin
          fail_bits <= fail_next;
          if (active == '0) begin
            state      <= DRAIN;
            drain_last <= 1'b0;
          end
        end
        DRAIN: begin
          fail_bits  <= fail_next;
          drain_last <= 1'b1;
          if (drain_last) begin
            state     <= DONE;
            bist_done <= 1'b1;
            bist_fail <= |fail_next;
          end
        end
        DONE: begin
          if (!start_reg) begin
            state     <= IDLE;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
