// ============================================================================
// pme_clk_rst.sv : AXI clock gate, reset synchronizers and epoch
// ============================================================================

module pme_clk_rst (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic axi_rst_n,
  input  logic axi_clk_phase,
  input  logic test_mode,
  output logic axi_clk,
  output logic core_logic_rst_n,
  output logic core_port_enable,
  output logic axi_logic_rst_n,
  output logic axi_port_enable,
  output logic epoch,
  output logic core_reset_release
);

  logic core_rst_sync;
  logic axi_rst_sync;
  logic core_release;
  logic epoch_power_on;

  // AXI clock gate
  // The phase pin drives the enable directly, because a register would move every AXI edge
  // one core cycle behind the partner's.
  pme_clk_gate axi_gate (
    .clk         (core_clk),
    .enable      (axi_clk_phase),
    .test_enable (test_mode),
    .gated_clk   (axi_clk)
  );

  // Reset synchronizers
  pme_sync core_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_sync)
  );

  pme_sync axi_sync (
    .clk (axi_clk),
    .d   (axi_rst_n),
    .q   (axi_rst_sync)
  );

  // Core logic reset and port enable
  always_ff @(posedge core_clk) begin
    core_logic_rst_n   <= core_rst_sync;
    core_port_enable   <= core_rst_sync & core_logic_rst_n;
    core_reset_release <= core_release;
  end

  assign core_release = core_rst_sync & ~core_logic_rst_n;

  // AXI logic reset and port enable
  always_ff @(posedge axi_clk) begin
    axi_logic_rst_n <= axi_rst_sync;
    axi_port_enable <= axi_rst_sync & axi_logic_rst_n;
  end

  // Epoch
  // The epoch flips on the edge at which the core logic leaves reset, so the first request
  // after a reset already carries the new value. A reset of both domains is a power-on, which
  // sets the epoch to 0 and keeps it there through the release.
  always_ff @(posedge core_clk) begin
    if (core_release) begin
      epoch          <= epoch ^ ~epoch_power_on;
      epoch_power_on <= 1'b0;
    end else if (!core_logic_rst_n && !axi_logic_rst_n) begin
      epoch          <= 1'b0;
      epoch_power_on <= 1'b1;
    end
  end

endmodule
