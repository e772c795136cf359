// ============================================================================
// pme_mem_rf128x64.sv : two-port 128x64 macro with its test collar
// ============================================================================

module pme_mem_rf128x64 (
  input  logic        clk,

  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,

  input  logic        bist_mode,
  input  logic        bist_ren,
  input  logic [6:0]  bist_raddr,
  input  logic        bist_wen,
  input  logic [6:0]  bist_waddr,
  input  logic [63:0] bist_wdata,
  input  logic        bist_check,
  input  logic [63:0] bist_expect,
  output logic        bist_error
);

  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;

  // Collar multiplexers
  assign macro_ren   = bist_mode ? bist_ren   : ren;
  assign macro_raddr = bist_mode ? bist_raddr : raddr;
  assign macro_wen   = bist_mode ? bist_wen   : wen;
  assign macro_waddr = bist_mode ? bist_waddr : waddr;
  assign macro_wdata = bist_mode ? bist_wdata : wdata;

  fakeregfile_128x64 macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

  // Comparator
  always_ff @(posedge clk) begin
    bist_error <= bist_check & (rdata != bist_expect);
  end

endmodule
