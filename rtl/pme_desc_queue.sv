// ============================================================================
// pme_desc_queue.sv : descriptor FIFO in two single-port macros
// ============================================================================

module pme_desc_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_mode,
  input  logic         port_enable,
  input  logic         hold,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  output logic         pop_valid,
  input  logic         pop_ready,
  output logic [127:0] pop_data,
  output logic [8:0]   count,

  input  logic         sp_ce,
  input  logic         sp_we,
  input  logic [7:0]   sp_addr,
  input  logic [63:0]  sp_wdata,
  input  logic         sp_check,
  input  logic [63:0]  sp_expect,
  output logic [1:0]   sp_error
);

  logic         ready_reg;
  logic         accept;
  logic         write_pending;
  logic [127:0] write_data;
  logic [8:0]   count_next;
  logic [8:0]   write_pointer;
  logic [8:0]   read_pointer;
  logic         read_pending;
  logic         read_issue;
  logic         pop;
  logic         memory_ce;
  logic [7:0]   memory_addr;
  logic [127:0] memory_rdata;

  // Input port
  assign desc_ready = ready_reg & port_enable;
  assign accept     = desc_valid & desc_ready;
  assign pop        = pop_valid & pop_ready;
  assign count_next = count + {8'd0, accept} - {8'd0, pop};

  always_ff @(posedge clk) begin
    write_data <= desc_data;
  end

  // Occupancy
  // The count includes the descriptor still in the input register, so the queue never holds
  // more than 256 entries even though the head register could take one more.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_reg     <= 1'b0;
      write_pending <= 1'b0;
      count         <= 9'd0;
    end else begin
      ready_reg     <= ~count_next[8] & ~hold & ~bist_mode;
      write_pending <= accept;
      count         <= count_next;
    end
  end

  // Macro port
  // A write takes the single port whenever one is pending, and the head refill waits.
  assign read_issue  = ~write_pending & ~pop_valid & ~read_pending & (write_pointer != read_pointer);
  assign memory_ce   = write_pending | read_issue;
  assign memory_addr = write_pending ? write_pointer[7:0] : read_pointer[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      read_pointer  <= 9'd0;
      read_pending  <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {8'd0, write_pending};
      read_pointer  <= read_pointer + {8'd0, read_issue};
      read_pending  <= read_issue;
    end
  end

  // Head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_valid <= 1'b0;
    end else if (read_pending) begin
      pop_valid <= 1'b1;
    end else if (pop) begin
      pop_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      pop_data <= memory_rdata;
    end
  end

  // Low and high halves
  for (genvar half = 0; half < 2; half++) begin : bank
    pme_mem_sp256x64 memory (
      .clk         (clk),
      .ce          (memory_ce),
      .we          (write_pending),
      .addr        (memory_addr),
      .wdata       (write_data[64*half +: 64]),
      .rdata       (memory_rdata[64*half +: 64]),
      .bist_mode   (bist_mode),
      .bist_ce     (sp_ce),
      .bist_we     (sp_we),
      .bist_addr   (sp_addr),
      .bist_wdata  (sp_wdata),
      .bist_check  (sp_check),
      .bist_expect (sp_expect),
      .bist_error  (sp_error[half])
    );
  end

endmodule
