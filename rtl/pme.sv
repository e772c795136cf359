// ============================================================================
// pme.sv : page-migration engine, top level
// ============================================================================

module pme #(
  parameter int SLOTS = 33
) (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  input  logic         axi_clk_phase,

  // Access in
  input  logic         acc_in_valid,
  output logic         acc_in_ready,
  input  logic [63:0]  acc_in_header,

  // Access out and drain
  output logic         acc_out_valid,
  input  logic         acc_out_ready,
  output logic [63:0]  acc_out_header,
  output logic         acc_out_drain_valid,
  input  logic         acc_out_drain_ready,

  // MMU requests, acknowledgements and replay
  output logic         mmu_req_valid,
  input  logic         mmu_req_ready,
  output logic [127:0] mmu_req_data,
  input  logic         mmu_ack_valid,
  input  logic [6:0]   mmu_ack_tag,
  input  logic [1:0]   mmu_ack_kind,
  output logic         mmu_replay_valid,
  input  logic         mmu_replay_ready,
  output logic [63:0]  mmu_replay_header,
  output logic         mmu_replay_last,

  // Tier A, local HBM fabric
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

  // Tier B, host and peer link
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

  // Descriptors
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  // AXI4-Lite registers
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail
);

  // Clock and reset
  logic                   axi_clk;
  logic                   core_logic_rst_n;
  logic                   core_port_enable;
  logic                   axi_logic_rst_n;
  logic                   axi_port_enable;
  logic                   epoch;

  // Descriptors
  logic                   pop_valid;
  logic                   pop_ready;
  logic [127:0]           pop_data;
  logic [8:0]             desc_count;

  // Slots and tags
  logic                   tag_write;
  logic [5:0]             tag_write_slot;
  logic [35:0]            tag_write_page;
  logic [SLOTS-1:0]       tag_activate;
  logic [SLOTS-1:0]       tag_clear;
  logic [SLOTS-1:0][35:0] tag_page;
  logic [SLOTS-1:0][25:0] entry_index;
  logic [SLOTS-1:0][63:0] new_entry;
  logic [2:0]             misses_inside;
  logic                   miss_left;
  logic                   fence_hold;

  // Hits
  logic                   held_space;
  logic                   hit_valid;
  logic [5:0]             hit_slot;
  logic [63:0]            hit_header;
  logic [8:0]             held_count;
  logic                   end_valid;
  logic [5:0]             end_slot;
  logic                   empty_valid;
  logic [5:0]             empty_slot;

  // MMU requests
  logic [SLOTS-1:0]       request_inval;
  logic [SLOTS-1:0]       request_write;
  logic [SLOTS-1:0]       request_release;
  logic                   grant_valid;
  logic [5:0]             grant_slot;
  logic [SLOTS-1:0]       wait_inval;
  logic [SLOTS-1:0]       wait_taken;
  logic [SLOTS-1:0]       wait_write;
  logic                   inval_done;
  logic                   taken_done;
  logic                   write_done;
  logic [5:0]             ack_slot;
  logic [SLOTS-1:0]       ack_select;
  logic [SLOTS-1:0]       old_taken;
  logic                   abort_pending;
  logic [31:0]            stale_count;

  // Copy
  logic                   start_valid;
  logic                   start_ready;
  logic [5:0]             start_slot;
  logic [35:0]            start_src_page;
  logic                   start_src_tier;
  logic [35:0]            start_dst_page;
  logic                   start_dst_tier;
  logic                   read_done_valid;
  logic                   done_valid;
  logic [5:0]             done_slot;
  logic                   tier_stale;

  // Status
  logic [31:0]            pages_done;
  logic [5:0]             free_slots;
  logic [5:0]             lead;

  // Test
  logic [13:0]            fail_bits;
  logic                   rf_ren;
  logic [6:0]             rf_raddr;
  logic                   rf_wen;
  logic [6:0]             rf_waddr;
  logic [63:0]            rf_wdata;
  logic                   rf_check;
  logic [63:0]            rf_expect;
  logic [7:0]             copy_rf_error;
  logic [3:0]             held_rf_error;
  logic                   sp_ce;
  logic                   sp_we;
  logic [7:0]             sp_addr;
  logic [63:0]            sp_wdata;
  logic                   sp_check;
  logic [63:0]            sp_expect;
  logic [1:0]             sp_error;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  pme_clk_rst clk_rst (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .axi_rst_n          (axi_rst_n),
    .axi_clk_phase      (axi_clk_phase),
    .test_mode          (test_mode),
    .axi_clk            (axi_clk),
    .core_logic_rst_n   (core_logic_rst_n),
    .core_port_enable   (core_port_enable),
    .axi_logic_rst_n    (axi_logic_rst_n),
    .axi_port_enable    (axi_port_enable),
    .epoch              (epoch),
    .core_reset_release ()
  );

  // ==========================================================================
  // Descriptors and sequencer
  // ==========================================================================

  pme_desc_queue desc_queue (
    .clk         (core_clk),
    .rst_n       (core_logic_rst_n),
    .bist_mode   (bist_mode),
    .port_enable (core_port_enable),
    .hold        (abort_pending),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .pop_valid   (pop_valid),
    .pop_ready   (pop_ready),
    .pop_data    (pop_data),
    .count       (desc_count),
    .sp_ce       (sp_ce),
    .sp_we       (sp_we),
    .sp_addr     (sp_addr),
    .sp_wdata    (sp_wdata),
    .sp_check    (sp_check),
    .sp_expect   (sp_expect),
    .sp_error    (sp_error)
  );

  pme_seq #(
    .SLOTS (SLOTS)
  ) seq (
    .clk                 (core_clk),
    .rst_n               (core_logic_rst_n),
    .port_enable         (core_port_enable),
    .lead                (lead),
    .pop_valid           (pop_valid),
    .pop_ready           (pop_ready),
    .pop_data            (pop_data),
    .tag_write           (tag_write),
    .tag_write_slot      (tag_write_slot),
    .tag_write_page      (tag_write_page),
    .tag_activate        (tag_activate),
    .tag_page            (tag_page),
    .misses_inside       (misses_inside),
    .miss_left           (miss_left),
    .acc_out_drain_valid (acc_out_drain_valid),
    .acc_out_drain_ready (acc_out_drain_ready),
    .request_inval       (request_inval),
    .request_write       (request_write),
    .request_release     (request_release),
    .grant_valid         (grant_valid),
    .grant_slot          (grant_slot),
    .wait_inval          (wait_inval),
    .wait_taken          (wait_taken),
    .wait_write          (wait_write),
    .inval_done          (inval_done),
    .taken_done          (taken_done),
    .write_done          (write_done),
    .ack_select          (ack_select),
    .entry_index         (entry_index),
    .new_entry           (new_entry),
    .start_valid         (start_valid),
    .start_ready         (start_ready),
    .start_slot          (start_slot),
    .start_src_page      (start_src_page),
    .start_src_tier      (start_src_tier),
    .start_dst_page      (start_dst_page),
    .start_dst_tier      (start_dst_tier),
    .read_done_valid     (read_done_valid),
    .done_valid          (done_valid),
    .done_slot           (done_slot),
    .old_taken           (old_taken),
    .end_valid           (end_valid),
    .end_slot            (end_slot),
    .empty_valid         (empty_valid),
    .empty_slot          (empty_slot),
    .pages_done          (pages_done),
    .free_slots          (free_slots)
  );

  // ==========================================================================
  // Fence and held queue
  // ==========================================================================

  assign fence_hold = abort_pending | bist_mode;

  pme_fence #(
    .SLOTS (SLOTS)
  ) fence (
    .clk            (core_clk),
    .rst_n          (core_logic_rst_n),
    .port_enable    (core_port_enable),
    .hold           (fence_hold),
    .acc_in_valid   (acc_in_valid),
    .acc_in_ready   (acc_in_ready),
    .acc_in_header  (acc_in_header),
    .acc_out_valid  (acc_out_valid),
    .acc_out_ready  (acc_out_ready),
    .acc_out_header (acc_out_header),
    .tag_write      (tag_write),
    .tag_write_slot (tag_write_slot),
    .tag_write_page (tag_write_page),
    .tag_activate   (tag_activate),
    .tag_clear      (tag_clear),
    .tag_page       (tag_page),
    .held_space     (held_space),
    .hit_valid      (hit_valid),
    .hit_slot       (hit_slot),
    .hit_header     (hit_header),
    .misses_inside  (misses_inside),
    .miss_left      (miss_left)
  );

  pme_held_queue #(
    .SLOTS (SLOTS)
  ) held_queue (
    .clk               (core_clk),
    .rst_n             (core_logic_rst_n),
    .port_enable       (core_port_enable),
    .hit_valid         (hit_valid),
    .hit_slot          (hit_slot),
    .hit_header        (hit_header),
    .held_space        (held_space),
    .used_count        (held_count),
    .release_valid     (write_done),
    .release_slot      (ack_slot),
    .old_taken         (old_taken),
    .tag_clear         (tag_clear),
    .mmu_replay_valid  (mmu_replay_valid),
    .mmu_replay_ready  (mmu_replay_ready),
    .mmu_replay_header (mmu_replay_header),
    .mmu_replay_last   (mmu_replay_last),
    .end_valid         (end_valid),
    .end_slot          (end_slot),
    .empty_valid       (empty_valid),
    .empty_slot        (empty_slot),
    .bist_mode         (bist_mode),
    .rf_ren            (rf_ren),
    .rf_raddr          (rf_raddr),
    .rf_wen            (rf_wen),
    .rf_waddr          (rf_waddr),
    .rf_wdata          (rf_wdata),
    .rf_check          (rf_check),
    .rf_expect         (rf_expect),
    .rf_error          (held_rf_error)
  );

  // ==========================================================================
  // MMU requests
  // ==========================================================================

  pme_inval #(
    .SLOTS (SLOTS)
  ) inval (
    .clk             (core_clk),
    .rst_n           (core_logic_rst_n),
    .port_enable     (core_port_enable),
    .epoch           (epoch),
    .mmu_req_valid   (mmu_req_valid),
    .mmu_req_ready   (mmu_req_ready),
    .mmu_req_data    (mmu_req_data),
    .mmu_ack_valid   (mmu_ack_valid),
    .mmu_ack_tag     (mmu_ack_tag),
    .mmu_ack_kind    (mmu_ack_kind),
    .request_inval   (request_inval),
    .request_write   (request_write),
    .request_release (request_release),
    .grant_valid     (grant_valid),
    .grant_slot      (grant_slot),
    .tag_page        (tag_page),
    .entry_index     (entry_index),
    .new_entry       (new_entry),
    .wait_inval      (wait_inval),
    .wait_taken      (wait_taken),
    .wait_write      (wait_write),
    .inval_done      (inval_done),
    .taken_done      (taken_done),
    .write_done      (write_done),
    .ack_slot        (ack_slot),
    .ack_select      (ack_select),
    .abort_pending   (abort_pending),
    .tier_stale      (tier_stale),
    .stale_count     (stale_count)
  );

  // ==========================================================================
  // Copy engine
  // ==========================================================================

  pme_copy copy (
    .clk               (core_clk),
    .rst_n             (core_logic_rst_n),
    .epoch             (epoch),
    .bist_mode         (bist_mode),
    .port_enable       (core_port_enable),
    .start_valid       (start_valid),
    .start_ready       (start_ready),
    .start_slot        (start_slot),
    .start_src_page    (start_src_page),
    .start_src_tier    (start_src_tier),
    .start_dst_page    (start_dst_page),
    .start_dst_tier    (start_dst_tier),
    .read_done_valid   (read_done_valid),
    .read_done_slot    (),
    .done_valid        (done_valid),
    .done_slot         (done_slot),
    .stale_pulse       (tier_stale),
    .tiera_cmd_valid   (tiera_cmd_valid),
    .tiera_cmd_ready   (tiera_cmd_ready),
    .tiera_cmd_write   (tiera_cmd_write),
    .tiera_cmd_addr    (tiera_cmd_addr),
    .tiera_cmd_tag     (tiera_cmd_tag),
    .tiera_wdata       (tiera_wdata),
    .tiera_rdata_valid (tiera_rdata_valid),
    .tiera_rdata_ready (tiera_rdata_ready),
    .tiera_rdata_data  (tiera_rdata_data),
    .tiera_rdata_tag   (tiera_rdata_tag),
    .tiera_wdone_valid (tiera_wdone_valid),
    .tiera_wdone_tag   (tiera_wdone_tag),
    .tierb_cmd_valid   (tierb_cmd_valid),
    .tierb_cmd_ready   (tierb_cmd_ready),
    .tierb_cmd_write   (tierb_cmd_write),
    .tierb_cmd_addr    (tierb_cmd_addr),
    .tierb_cmd_tag     (tierb_cmd_tag),
    .tierb_wdata       (tierb_wdata),
    .tierb_rdata_valid (tierb_rdata_valid),
    .tierb_rdata_ready (tierb_rdata_ready),
    .tierb_rdata_data  (tierb_rdata_data),
    .tierb_rdata_tag   (tierb_rdata_tag),
    .tierb_wdone_valid (tierb_wdone_valid),
    .tierb_wdone_tag   (tierb_wdone_tag),
    .rf_ren            (rf_ren),
    .rf_raddr          (rf_raddr),
    .rf_wen            (rf_wen),
    .rf_waddr          (rf_waddr),
    .rf_wdata          (rf_wdata),
    .rf_check          (rf_check),
    .rf_expect         (rf_expect),
    .rf_error          (copy_rf_error)
  );

  // ==========================================================================
  // Registers and BIST
  // ==========================================================================

  pme_regs #(
    .SLOTS (SLOTS)
  ) regs (
    .clk           (axi_clk),
    .rst_n         (axi_logic_rst_n),
    .port_enable   (axi_port_enable),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .lead          (lead),
    .desc_count    (desc_count),
    .free_slots    (free_slots),
    .pages_done    (pages_done),
    .held_count    (held_count),
    .stale_count   (stale_count),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .fail_bits     (fail_bits)
  );

  pme_bist bist (
    .clk        (core_clk),
    .rst_n      (core_logic_rst_n),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .fail_bits  (fail_bits),
    .rf_ren     (rf_ren),
    .rf_raddr   (rf_raddr),
    .rf_wen     (rf_wen),
    .rf_waddr   (rf_waddr),
    .rf_wdata   (rf_wdata),
    .rf_check   (rf_check),
    .rf_expect  (rf_expect),
    .rf_error   ({held_rf_error, copy_rf_error}),
    .sp_ce      (sp_ce),
    .sp_we      (sp_we),
    .sp_addr    (sp_addr),
    .sp_wdata   (sp_wdata),
    .sp_check   (sp_check),
    .sp_expect  (sp_expect),
    .sp_error   (sp_error)
  );

endmodule
