// ============================================================================
// scan_shift_tb.sv : pattern through every scan chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = 16;
  localparam int  EXTRA  = 64;
  localparam real PERIOD = 10.0;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int                length [CHAINS];
  logic [CHAINS-1:0] stimulus [];
  int                errors [CHAINS];

  // Shift mode: every data input low, resets held, the AXI phase low so that
  // only the test enable opens the AXI clock gate
  pme dut (
    .core_clk            (clock),
    .core_rst_n          (1'b0),
    .axi_rst_n           (1'b0),
    .axi_clk_phase       (1'b0),
    .acc_in_valid        (1'b0),
    .acc_in_ready        (),
    .acc_in_header       ('0),
    .acc_out_valid       (),
    .acc_out_ready       (1'b0),
    .acc_out_header      (),
    .acc_out_drain_valid (),
    .acc_out_drain_ready (1'b0),
    .mmu_req_valid       (),
    .mmu_req_ready       (1'b0),
    .mmu_req_data        (),
    .mmu_ack_valid       (1'b0),
    .mmu_ack_tag         ('0),
    .mmu_ack_kind        ('0),
    .mmu_replay_valid    (),
    .mmu_replay_ready    (1'b0),
    .mmu_replay_header   (),
    .mmu_replay_last     (),
    .tiera_cmd_valid     (),
    .tiera_cmd_ready     (1'b0),
    .tiera_cmd_write     (),
    .tiera_cmd_addr      (),
    .tiera_cmd_tag       (),
    .tiera_wdata         (),
    .tiera_rdata_valid   (1'b0),
    .tiera_rdata_ready   (),
    .tiera_rdata_data    ('0),
    .tiera_rdata_tag     ('0),
    .tiera_wdone_valid   (1'b0),
    .tiera_wdone_tag     ('0),
    .tierb_cmd_valid     (),
    .tierb_cmd_ready     (1'b0),
    .tierb_cmd_write     (),
    .tierb_cmd_addr      (),
    .tierb_cmd_tag       (),
    .tierb_wdata         (),
    .tierb_rdata_valid   (1'b0),
    .tierb_rdata_ready   (),
    .tierb_rdata_data    ('0),
    .tierb_rdata_tag     ('0),
    .tierb_wdone_valid   (1'b0),
    .tierb_wdone_tag     ('0),
    .desc_valid          (1'b0),
    .desc_ready          (),
    .desc_data           ('0),
    .s_axi_awvalid       (1'b0),
    .s_axi_awready       (),
    .s_axi_awaddr        ('0),
    .s_axi_wvalid        (1'b0),
    .s_axi_wready        (),
    .s_axi_wdata         ('0),
    .s_axi_wstrb         ('0),
    .s_axi_bvalid        (),
    .s_axi_bready        (1'b0),
    .s_axi_bresp         (),
    .s_axi_arvalid       (1'b0),
    .s_axi_arready       (),
    .s_axi_araddr        ('0),
    .s_axi_rvalid        (),
    .s_axi_rready        (1'b0),
    .s_axi_rdata         (),
    .s_axi_rresp         (),
    .test_mode           (1'b1),
    .scan_en             (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .bist_mode           (1'b0),
    .bist_start          (1'b0),
    .bist_done           (),
    .bist_fail           ()
  );

  // Chain lengths from the stitch map
  task automatic read_map(string path);
    int    handle;
    int    index;
    int    size;
    int    found;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "FAIL scan shift: cannot open chain map %s", path);
    end
    found = 0;
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "chain %d length %d", index, size) == 2) begin
        if (index < 0 || index >= CHAINS || size <= 0) begin
          $fatal(1, "FAIL scan shift: bad map line %s", line);
        end
        length[index] = size;
        found++;
      end
    end
    $fclose(handle);
    if (found != CHAINS) begin
      $fatal(1, "FAIL scan shift: map lists %0d chains, expected %0d", found, CHAINS);
    end
  endtask

  initial begin
    string path;
    int    longest;
    int    shifts;
    int    seed;
    int    failed;
    logic  expected;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "FAIL scan shift: no +chains=MAP given");
    end
    read_map(path);
    longest = 0;
    foreach (length[chain]) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    // A random pattern of its own on each chain, so that crossed chains show
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    stimulus = new[longest + EXTRA];
    foreach (stimulus[bit_index]) begin
      stimulus[bit_index] = CHAINS'($urandom());
    end

    // The flops start unknown, so scan_out stays X until the first bit arrives.
    // Every SDFH passes its scan input to QN inverted.
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      scan_in = stimulus[cycle];
      #(PERIOD / 2) clock = 1'b1;
      #(PERIOD / 2) clock = 1'b0;
      shifts = cycle + 1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shifts < length[chain]) begin
          if (scan_out[chain] !== 1'bx && errors[chain] < 3) begin
            $error("chain %0d: scan_out %b after %0d shifts, before its length %0d", chain, scan_out[chain],
                   shifts, length[chain]);
            errors[chain]++;
          end
        end else begin
          expected = stimulus[shifts - length[chain]][chain] ^ length[chain][0];
          if (scan_out[chain] !== expected && errors[chain] < 3) begin
            $error("chain %0d: scan_out %b after %0d shifts, expected %b", chain, scan_out[chain], shifts, expected);
            errors[chain]++;
          end
        end
      end
    end

    // Summary
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("pass scan shift: chain %0d, %0d bits out after %0d shifts, inverted %0d times", chain,
                 EXTRA + longest - length[chain] + 1, length[chain], length[chain]);
      end else begin
        $display("FAIL scan shift: chain %0d of length %0d", chain, length[chain]);
        failed++;
      end
    end
    if (failed > 0) begin
      $fatal(1, "FAIL scan shift: %0d of %0d chains", failed, CHAINS);
    end
    $display("pass scan shift: %0d chains", CHAINS);
    $finish;
  end

endmodule
