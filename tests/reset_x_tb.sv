// ============================================================================
// reset_x_tb.sv : control outputs known after reset from X
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real PERIOD        = 1.111;
  localparam int  RESET_CYCLES  = 16;

  // Both port enables have fallen by then: edge 3 of each domain, and the AXI
  // clock passes every second core edge
  localparam int  CHECK_FROM    = 8;

  localparam int  AFTER_RELEASE = 120;
  localparam int  OUTPUTS       = 18;

  logic clock     = 1'b0;
  logic reset_n   = 1'b0;
  logic phase     = 1'b1;
  logic ack_valid = 1'b0;
  logic [6:0] ack_tag  = 'x;
  logic [1:0] ack_kind = 'x;

  wire         acc_in_ready;
  wire         acc_out_valid;
  wire         acc_out_drain_valid;
  wire         mmu_req_valid;
  wire [127:0] mmu_req_data;
  wire         mmu_replay_valid;
  wire         mmu_replay_last;
  wire         tiera_cmd_valid;
  wire         tiera_rdata_ready;
  wire         tierb_cmd_valid;
  wire         tierb_rdata_ready;
  wire         desc_ready;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire         bist_done;
  wire         bist_fail;
  wire [15:0]  scan_out;

  // Every data input stays X, so that no control output may depend on it
  pme dut (
    .core_clk            (clock),
    .core_rst_n          (reset_n),
    .axi_rst_n           (reset_n),
    .axi_clk_phase       (phase),
    .acc_in_valid        (1'b0),
    .acc_in_ready        (acc_in_ready),
    .acc_in_header       ('x),
    .acc_out_valid       (acc_out_valid),
    .acc_out_ready       (1'b1),
    .acc_out_header      (),
    .acc_out_drain_valid (acc_out_drain_valid),
    .acc_out_drain_ready (1'b1),
    .mmu_req_valid       (mmu_req_valid),
    .mmu_req_ready       (1'b1),
    .mmu_req_data        (mmu_req_data),
    .mmu_ack_valid       (ack_valid),
    .mmu_ack_tag         (ack_tag),
    .mmu_ack_kind        (ack_kind),
    .mmu_replay_valid    (mmu_replay_valid),
    .mmu_replay_ready    (1'b1),
    .mmu_replay_header   (),
    .mmu_replay_last     (mmu_replay_last),
    .tiera_cmd_valid     (tiera_cmd_valid),
    .tiera_cmd_ready     (1'b1),
    .tiera_cmd_write     (),
    .tiera_cmd_addr      (),
    .tiera_cmd_tag       (),
    .tiera_wdata         (),
    .tiera_rdata_valid   (1'b0),
    .tiera_rdata_ready   (tiera_rdata_ready),
    .tiera_rdata_data    ('x),
    .tiera_rdata_tag     ('x),
    .tiera_wdone_valid   (1'b0),
    .tiera_wdone_tag     ('x),
    .tierb_cmd_valid     (tierb_cmd_valid),
    .tierb_cmd_ready     (1'b1),
    .tierb_cmd_write     (),
    .tierb_cmd_addr      (),
    .tierb_cmd_tag       (),
    .tierb_wdata         (),
    .tierb_rdata_valid   (1'b0),
    .tierb_rdata_ready   (tierb_rdata_ready),
    .tierb_rdata_data    ('x),
    .tierb_rdata_tag     ('x),
    .tierb_wdone_valid   (1'b0),
    .tierb_wdone_tag     ('x),
    .desc_valid          (1'b0),
    .desc_ready          (desc_ready),
    .desc_data           ('x),
    .s_axi_awvalid       (1'b0),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        ('x),
    .s_axi_wvalid        (1'b0),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         ('x),
    .s_axi_wstrb         ('x),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (1'b1),
    .s_axi_bresp         (),
    .s_axi_arvalid       (1'b0),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        ('x),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (1'b1),
    .s_axi_rdata         (),
    .s_axi_rresp         (),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             ('x),
    .scan_out            (scan_out),
    .bist_mode           (1'b0),
    .bist_start          (1'b0),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail)
  );

  // Control outputs
  // The scan outputs are left out: they carry the last flop of each chain, which is data in the functional
  // mode and is checked in shift mode by the scan shift simulation.
  wire [OUTPUTS-1:0] control = {
    acc_in_ready, acc_out_valid, acc_out_drain_valid, mmu_req_valid, mmu_replay_valid, mmu_replay_last,
    tiera_cmd_valid, tiera_rdata_ready, tierb_cmd_valid, tierb_rdata_ready, desc_ready, s_axi_awready,
    s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, bist_done, bist_fail
  };

  string names [OUTPUTS] = '{
    "acc_in_ready", "acc_out_valid", "acc_out_drain_valid", "mmu_req_valid", "mmu_replay_valid", "mmu_replay_last",
    "tiera_cmd_valid", "tiera_rdata_ready", "tierb_cmd_valid", "tierb_rdata_ready", "desc_ready", "s_axi_awready",
    "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid", "bist_done", "bist_fail"
  };

  // Abort acknowledgement, one cycle after the request is taken
  always @(posedge clock) begin
    ack_valid <= 1'b0;
    ack_tag   <= 'x;
    ack_kind  <= 'x;
    if (mmu_req_valid === 1'b1 && mmu_req_data[2:0] === 3'd3) begin
      ack_valid <= 1'b1;
      ack_tag   <= {mmu_req_data[3], 6'd0};
      ack_kind  <= 2'd2;
    end
  end

  initial begin
    int first_unknown [OUTPUTS];
    int failed;
    int aborts;

    foreach (first_unknown[index]) begin
      first_unknown[index] = -1;
    end
    aborts = 0;

    // Both resets low from the start, with the AXI phase alternating as in use
    for (int cycle = 0; cycle < RESET_CYCLES + AFTER_RELEASE; cycle++) begin
      #(PERIOD / 2) clock = 1'b1;
      #(PERIOD / 2) clock = 1'b0;
      phase = ~phase;
      if (cycle == RESET_CYCLES - 1) begin
        reset_n = 1'b1;
      end
      if (mmu_req_valid === 1'b1 && mmu_req_data[2:0] === 3'd3) begin
        aborts++;
      end
      if (cycle >= CHECK_FROM) begin
        for (int index = 0; index < OUTPUTS; index++) begin
          if (control[OUTPUTS - 1 - index] !== 1'b0 && control[OUTPUTS - 1 - index] !== 1'b1
              && first_unknown[index] < 0) begin
            first_unknown[index] = cycle;
          end
        end
      end
    end

    // Summary
    failed = 0;
    foreach (first_unknown[index]) begin
      if (first_unknown[index] >= 0) begin
        $display("FAIL reset X: %s unknown from cycle %0d (reset released after cycle %0d)", names[index],
                 first_unknown[index], RESET_CYCLES - 1);
        failed++;
      end
    end

    // The engine must have left reset and taken its abort, or the outputs were only held low
    if (aborts != 1 || desc_ready !== 1'b1 || acc_in_ready !== 1'b1) begin
      $display("FAIL reset X: after release %0d abort requests, desc_ready %b, acc_in_ready %b", aborts, desc_ready,
               acc_in_ready);
      failed++;
    end
    if (failed > 0) begin
      $fatal(1, "FAIL reset X: %0d findings", failed);
    end
    $display("pass reset X: %0d control outputs known from cycle %0d to %0d, abort taken, ports open", OUTPUTS,
             CHECK_FROM, RESET_CYCLES + AFTER_RELEASE - 1);
    $finish;
  end

endmodule
