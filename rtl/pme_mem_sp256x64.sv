// ============================================================================
// pme_mem_sp256x64.sv : single-port 256x64 macro with its test collar
// ============================================================================

module pme_mem_sp256x64 (
  input  logic        clk,

  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  input  logic        bist_mode,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic        bist_check,
  input  logic [63:0] bist_expect,
  output logic        bist_error
);

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;

  // Collar multiplexers
  assign macro_ce    = bist_mode ? bist_ce    : ce;
  assign macro_we    = bist_mode ? bist_we    : we;
  assign macro_addr  = bist_mode ? bist_addr  : addr;
  assign macro_wdata = bist_mode ? bist_wdata : wdata;

  fakeram_256x64 macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // Comparator
  always_ff @(posedge clk) begin
    bist_error <= bist_check & (rdata != bist_expect);
  end

endmodule
