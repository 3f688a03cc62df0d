// ============================================================================
// mou.sv                   Memory-ordering unit, top level
// ============================================================================

module mou
  import mou_pkg::*;
#(
  parameter int WAKEUP_ENTRIES = 48
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               cmd_valid,
  input  logic [CMD_W-1:0]   cmd_data,
  output logic               cmd_ready,

  output logic               iss_valid,
  output logic [CMD_W-1:0]   iss_data,
  input  logic               iss_ready,

  output logic               cpl_valid,
  output logic [CPL_W-1:0]   cpl_data,
  input  logic               cpl_ready,

  input  logic [LANES-1:0]   ack_valid,
  input  logic [LANES*TAG_W-1:0] ack_tag,

  input  logic               apb_pclk,
  input  logic               apb_presetn,
  input  logic               apb_psel,
  input  logic               apb_penable,
  input  logic               apb_pwrite,
  input  logic [11:0]        apb_paddr,
  input  logic [31:0]        apb_pwdata,
  output logic [31:0]        apb_prdata,
  output logic               apb_pready,
  output logic               apb_pslverr,

  input  logic               scan_en,
  input  logic               scan_mode,
  input  logic [7:0]         scan_in,
  output logic [7:0]         scan_out
);

  localparam int NE = WAKEUP_ENTRIES;

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic rst_n_sync;
  logic rst;
  logic apb_presetn_sync;
  logic apb_rst;

  mou_sync u_rst_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  mou_sync u_apb_rst_sync (
    .clk (apb_pclk),
    .rst (1'b0),
    .d   (apb_presetn),
    .q   (apb_presetn_sync)
  );

  assign rst     = ~rst_n_sync;
  assign apb_rst = ~apb_presetn_sync;

  // ==========================================================================
  // Cycle count for issue times
  // ==========================================================================
  logic [TIME_W-1:0] now;

  always_ff @(posedge clk) begin
    if (rst)
      now <= '0;
    else
      now <= now + 1'b1;
  end

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  // counter clear
  logic [BANKS-1:0]          bank_init_done;
  logic                      init_done;

  // classifier to banks
  logic [BANKS-1:0]          bank_cmd_valid;
  bank_cmd_t                 bank_cmd;
  logic [BANKS-1:0]          bank_cmd_pop;

  // classifier to issue queue
  logic                      alloc_valid;
  logic [CMD_W-1:0]          alloc_word;
  logic                      alloc_ready;
  logic [SLOT_W-1:0]         alloc_slot;
  logic [SLOT_W:0]           queue_count;

  // entry pool
  logic                      pool_valid;
  logic                      pool_spare;
  logic [ENTRY_W-1:0]        pool_entry;
  logic                      pool_take;
  logic [BANKS-1:0]          return_valid;
  logic [ENTRY_W-1:0]        return_entry [BANKS];

  // descriptor slots
  logic [DESC_W:0]           desc_free_count;

  // tag release from the completion queue
  logic                      tag_free_valid;
  logic [TAG_W-1:0]          tag_free_tag;

  // bank decisions on issue-queue slots
  logic [BANKS-1:0]          decision_valid;
  slot_decision_t            decision [BANKS];

  // bank events to the scoreboard
  logic [BANKS-1:0]          event_valid;
  bank_event_t               event_word [BANKS];
  logic [BANKS-1:0]          event_taken;
  logic [NE-1:0]             entry_empty;

  // scoreboard updates to banks
  logic [BANKS-1:0]          update_valid;
  bank_update_t              update_word;
  logic [BANKS-1:0]          update_pop;

  // held words read out of the issue queue
  logic [SLOT_W-1:0]         held_slot;
  logic [CMD_W-1:0]          held_word;
  logic                      held_done_valid;
  logic [SLOT_W-1:0]         held_done_slot;

  // forwarded writes that their entry issues at once, in queue order
  logic                      direct_valid;
  logic [SLOT_W-1:0]         direct_slot;
  logic                      direct_epoch;

  // woken heads to the issue stage
  logic                      wake_valid;
  logic [CMD_W-1:0]          wake_word;
  logic                      wake_epoch;
  logic                      wake_take;

  // issue stage to table and lanes
  logic                      table_write_valid;
  logic [TAG_W-1:0]          table_write_tag;
  op_rec_t                   table_write_rec;

  // table reads
  logic [LANES-1:0]          table_read_en;
  logic [TAG_W-1:0]          table_read_tag [LANES];
  op_rec_t                   table_read_rec [LANES];
  logic [LANES-1:0]          table_read_collide;

  // lanes to crossbar
  logic [LANES-1:0]          lane_request;
  logic [BANK_W-1:0]         lane_bank [LANES];
  ack_info_t                 lane_info [LANES];
  logic [LANES-1:0]          lane_grant;
  logic [LANES-1:0]          refuse_valid;
  logic [TAG_W-1:0]          refuse_tag [LANES];

  // crossbar to banks
  logic [BANKS-1:0]          bank_ack_valid;
  ack_info_t                 bank_ack [BANKS];
  logic [BANKS-1:0]          bank_ack_taken;

  // completion reservations
  logic [LANES-1:0]          reserve_request;
  logic [LANES-1:0]          reserve_grant;
  logic [LANES-1:0]          reserve_release;

  // bank completions
  logic [BANKS-1:0]          bank_cpl_valid;
  cpl_info_t                 bank_cpl [BANKS];
  logic [BANKS-1:0]          bank_cpl_taken;

  // descriptor store
  logic                      desc_alloc_valid;
  logic [DESC_W-1:0]         desc_alloc_slot;
  logic                      desc_alloc_take;
  logic                      desc_free_valid;
  logic [DESC_W-1:0]         desc_free_slot;
  logic                      desc_write_valid;
  logic [DESC_W-1:0]         desc_write_slot;
  logic [CMD_W-1:0]          desc_write_word;
  logic                      desc_read_valid;
  logic [DESC_W-1:0]         desc_read_slot;
  logic                      desc_read_accept;
  logic [CMD_W-1:0]          desc_read_word;
  logic                      link_write_valid;
  logic [DESC_W-1:0]         link_write_slot;
  logic [DESC_W-1:0]         link_write_next;
  logic [DESC_W-1:0]         link_read_slot;
  logic [DESC_W-1:0]         link_read_next;

  // status
  logic                      stop;
  logic                      accepted_pulse;
  logic                      illegal_pulse;
  logic                      tag_wait_pulse;
  logic                      issued_pulse;
  logic                      delivered_pulse;
  logic                      held_pulse;
  logic [LANES-1:0]          drop_pulse;
  logic                      tags_idle;
  logic                      classifier_idle;
  logic [BANKS-1:0]          bank_idle;
  logic [LANES-1:0]          lane_idle;
  logic                      crossbar_idle;
  logic                      issue_idle;
  logic                      completion_idle;
  logic                      scoreboard_idle;
  logic [ENTRY_W:0]          entries_used;
  logic [DESC_W:0]           slots_used;
  logic                      quiescent;

  // APB crossing
  logic                      apb_request;
  logic                      apb_request_sync;
  logic                      apb_acknowledge;
  logic                      apb_acknowledge_sync;
  logic [11:0]               apb_addr_held;
  logic [31:0]               apb_wdata_held;
  logic                      apb_write_held;
  logic [31:0]               core_rdata;
  logic                      core_error;
  logic                      core_ready;
  logic                      core_ready_sync;

  assign init_done = &bank_init_done;

  // ==========================================================================
  // Classifier and tag allocator
  // ==========================================================================
  mou_classifier u_cls (
    .clk             (clk),
    .rst             (rst),
    .init_done       (init_done),
    .stop            (stop),
    .cmd_valid       (cmd_valid),
    .cmd_data        (cmd_data),
    .cmd_ready       (cmd_ready),
    .tag_free_valid  (tag_free_valid),
    .tag_free_tag    (tag_free_tag),
    .pool_valid      (pool_valid),
    .pool_spare      (pool_spare),
    .pool_entry      (pool_entry),
    .pool_take       (pool_take),
    .desc_free_count (desc_free_count),
    .alloc_ready     (alloc_ready),
    .alloc_slot      (alloc_slot),
    .queue_count     (queue_count),
    .alloc_valid     (alloc_valid),
    .alloc_word      (alloc_word),
    .bank_cmd_valid  (bank_cmd_valid),
    .bank_cmd        (bank_cmd),
    .bank_cmd_pop    (bank_cmd_pop),
    .accepted_pulse  (accepted_pulse),
    .illegal_pulse   (illegal_pulse),
    .tag_wait_pulse  (tag_wait_pulse),
    .tags_idle       (tags_idle),
    .idle            (classifier_idle)
  );

  // ==========================================================================
  // Counter banks
  // ==========================================================================
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    mou_bank #(
      .BANK    (b),
      .ENTRIES (NE)
    ) u_bank (
      .clk            (clk),
      .rst            (rst),
      .now            (now),
      .init_done      (bank_init_done[b]),
      .cmd_valid      (bank_cmd_valid[b]),
      .cmd            (bank_cmd),
      .cmd_pop        (bank_cmd_pop[b]),
      .ack_valid      (bank_ack_valid[b]),
      .ack            (bank_ack[b]),
      .ack_taken      (bank_ack_taken[b]),
      .update_valid   (update_valid[b]),
      .update         (update_word),
      .update_pop     (update_pop[b]),
      .entry_empty    (entry_empty),
      .decision_valid (decision_valid[b]),
      .decision       (decision[b]),
      .event_valid    (event_valid[b]),
      .event_word     (event_word[b]),
      .event_taken    (event_taken[b]),
      .return_valid   (return_valid[b]),
      .return_entry   (return_entry[b]),
      .cpl_valid      (bank_cpl_valid[b]),
      .cpl            (bank_cpl[b]),
      .cpl_taken      (bank_cpl_taken[b]),
      .idle           (bank_idle[b])
    );
  end

  // ==========================================================================
  // Outstanding-operation table
  // ==========================================================================
  mou_table u_table (
    .clk          (clk),
    .write_valid  (table_write_valid),
    .write_tag    (table_write_tag),
    .write_rec    (table_write_rec),
    .read_en      (table_read_en),
    .read_tag     (table_read_tag),
    .read_rec     (table_read_rec),
    .read_collide (table_read_collide)
  );

  // ==========================================================================
  // Acknowledgment lanes
  // ==========================================================================
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    mou_ack_lane #(
      .LANE (n)
    ) u_lane (
      .clk             (clk),
      .rst             (rst),
      .init_done       (init_done),
      .ack_valid       (ack_valid[n]),
      .ack_tag         (ack_tag[n*TAG_W +: TAG_W]),
      .issue_valid     (table_write_valid),
      .issue_tag       (table_write_tag),
      .read_en         (table_read_en[n]),
      .read_tag        (table_read_tag[n]),
      .read_rec        (table_read_rec[n]),
      .read_collide    (table_read_collide[n]),
      .reserve_request (reserve_request[n]),
      .reserve_grant   (reserve_grant[n]),
      .reserve_release (reserve_release[n]),
      .request         (lane_request[n]),
      .request_bank    (lane_bank[n]),
      .request_info    (lane_info[n]),
      .grant           (lane_grant[n]),
      .refuse_valid    (refuse_valid[n]),
      .refuse_tag      (refuse_tag[n]),
      .drop_pulse      (drop_pulse[n]),
      .idle            (lane_idle[n])
    );
  end

  // ==========================================================================
  // Acknowledgment crossbar
  // ==========================================================================
  mou_crossbar u_xbar (
    .clk            (clk),
    .rst            (rst),
    .lane_request   (lane_request),
    .lane_bank      (lane_bank),
    .lane_info      (lane_info),
    .lane_grant     (lane_grant),
    .refuse_valid   (refuse_valid),
    .refuse_tag     (refuse_tag),
    .bank_ack_valid (bank_ack_valid),
    .bank_ack       (bank_ack),
    .bank_ack_taken (bank_ack_taken),
    .idle           (crossbar_idle)
  );

  // ==========================================================================
  // Wakeup scoreboard and held-descriptor store
  // ==========================================================================
  mou_scoreboard #(
    .ENTRIES (NE)
  ) u_sb (
    .clk              (clk),
    .rst              (rst),
    .event_valid      (event_valid),
    .event_word       (event_word),
    .event_taken      (event_taken),
    .return_valid     (return_valid),
    .return_entry     (return_entry),
    .pool_valid       (pool_valid),
    .pool_spare       (pool_spare),
    .pool_entry       (pool_entry),
    .pool_take        (pool_take),
    .entry_empty      (entry_empty),
    .held_slot        (held_slot),
    .held_word        (held_word),
    .held_done_valid  (held_done_valid),
    .held_done_slot   (held_done_slot),
    .direct_valid     (direct_valid),
    .direct_slot      (direct_slot),
    .direct_epoch     (direct_epoch),
    .update_valid     (update_valid),
    .update_word      (update_word),
    .update_pop       (update_pop),
    .wake_valid       (wake_valid),
    .wake_word        (wake_word),
    .wake_epoch       (wake_epoch),
    .wake_take        (wake_take),
    .desc_alloc_valid (desc_alloc_valid),
    .desc_alloc_slot  (desc_alloc_slot),
    .desc_alloc_take  (desc_alloc_take),
    .desc_free_valid  (desc_free_valid),
    .desc_free_slot   (desc_free_slot),
    .desc_write_valid (desc_write_valid),
    .desc_write_slot  (desc_write_slot),
    .desc_write_word  (desc_write_word),
    .desc_read_valid  (desc_read_valid),
    .desc_read_slot   (desc_read_slot),
    .desc_read_accept (desc_read_accept),
    .desc_read_word   (desc_read_word),
    .link_write_valid (link_write_valid),
    .link_write_slot  (link_write_slot),
    .link_write_next  (link_write_next),
    .link_read_slot   (link_read_slot),
    .link_read_next   (link_read_next),
    .held_pulse       (held_pulse),
    .entries_used     (entries_used),
    .idle             (scoreboard_idle)
  );

  mou_desc_store u_desc (
    .clk          (clk),
    .rst          (rst),
    .alloc_valid  (desc_alloc_valid),
    .alloc_slot   (desc_alloc_slot),
    .alloc_take   (desc_alloc_take),
    .free_valid   (desc_free_valid),
    .free_slot    (desc_free_slot),
    .free_count   (desc_free_count),
    .write_valid  (desc_write_valid),
    .write_slot   (desc_write_slot),
    .write_word   (desc_write_word),
    .read_valid   (desc_read_valid),
    .read_slot    (desc_read_slot),
    .read_accept  (desc_read_accept),
    .read_word    (desc_read_word),
    .link_write_valid (link_write_valid),
    .link_write_slot  (link_write_slot),
    .link_write_next  (link_write_next),
    .link_read_slot   (link_read_slot),
    .link_read_next   (link_read_next)
  );

  assign slots_used = (DESC_W+1)'(DESC_SLOTS) - desc_free_count;

  // ==========================================================================
  // Issue queue, arbitration and issue link
  // ==========================================================================
  mou_issue u_issue (
    .clk             (clk),
    .rst             (rst),
    .now             (now),
    .alloc_valid     (alloc_valid),
    .alloc_word      (alloc_word),
    .alloc_ready     (alloc_ready),
    .alloc_slot      (alloc_slot),
    .queue_count     (queue_count),
    .decision_valid  (decision_valid),
    .decision        (decision),
    .held_slot       (held_slot),
    .held_word       (held_word),
    .held_done_valid (held_done_valid),
    .held_done_slot  (held_done_slot),
    .direct_valid    (direct_valid),
    .direct_slot     (direct_slot),
    .direct_epoch    (direct_epoch),
    .wake_valid      (wake_valid),
    .wake_word       (wake_word),
    .wake_epoch      (wake_epoch),
    .wake_take       (wake_take),
    .iss_valid       (iss_valid),
    .iss_data        (iss_data),
    .iss_ready       (iss_ready),
    .table_write_valid (table_write_valid),
    .table_write_tag   (table_write_tag),
    .table_write_rec   (table_write_rec),
    .issued_pulse    (issued_pulse),
    .idle            (issue_idle)
  );

  // ==========================================================================
  // Completion queue and completion link
  // ==========================================================================
  mou_completion u_cpl (
    .clk             (clk),
    .rst             (rst),
    .bank_valid      (bank_cpl_valid),
    .bank_cpl        (bank_cpl),
    .bank_taken      (bank_cpl_taken),
    .reserve_request (reserve_request),
    .reserve_grant   (reserve_grant),
    .reserve_release (reserve_release),
    .cpl_valid       (cpl_valid),
    .cpl_data        (cpl_data),
    .cpl_ready       (cpl_ready),
    .tag_free_valid  (tag_free_valid),
    .tag_free_tag    (tag_free_tag),
    .delivered_pulse (delivered_pulse),
    .idle            (completion_idle)
  );

  // ==========================================================================
  // Quiescence
  // ==========================================================================
  // The idle signals are registered together first, so that the bit still
  // describes one instant while the AND crosses the whole block.
  logic [BANKS-1:0] bank_idle_q;
  logic [LANES-1:0] lane_idle_q;
  logic [5:0]       unit_idle_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_idle_q <= '0;
      lane_idle_q <= '0;
      unit_idle_q <= '0;
      quiescent   <= 1'b0;
    end else begin
      bank_idle_q <= bank_idle;
      lane_idle_q <= lane_idle;
      unit_idle_q <= {tags_idle, classifier_idle, crossbar_idle, issue_idle, completion_idle, scoreboard_idle};
      quiescent   <= (&bank_idle_q) & (&lane_idle_q) & (&unit_idle_q);
    end
  end

  // ==========================================================================
  // APB side and crossing
  // ==========================================================================
  mou_apb_bridge u_apb (
    .apb_pclk        (apb_pclk),
    .apb_rst         (apb_rst),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (apb_request),
    .addr_held       (apb_addr_held),
    .wdata_held      (apb_wdata_held),
    .write_held      (apb_write_held),
    .acknowledge_sync (apb_acknowledge_sync),
    .core_rdata      (core_rdata),
    .core_error      (core_error),
    .core_ready_sync (core_ready_sync)
  );

  mou_sync u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (apb_request),
    .q   (apb_request_sync)
  );

  mou_sync u_acknowledge_sync (
    .clk (apb_pclk),
    .rst (apb_rst),
    .d   (apb_acknowledge),
    .q   (apb_acknowledge_sync)
  );

  mou_sync u_core_ready_sync (
    .clk (apb_pclk),
    .rst (apb_rst),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  mou_regs #(
    .ENTRIES (NE)
  ) u_regs (
    .clk             (clk),
    .rst             (rst),
    .request_sync    (apb_request_sync),
    .addr_held       (apb_addr_held),
    .wdata_held      (apb_wdata_held),
    .write_held      (apb_write_held),
    .acknowledge     (apb_acknowledge),
    .rdata           (core_rdata),
    .error           (core_error),
    .core_ready      (core_ready),
    .init_done       (init_done),
    .quiescent       (quiescent),
    .accepted_pulse  (accepted_pulse),
    .illegal_pulse   (illegal_pulse),
    .tag_wait_pulse  (tag_wait_pulse),
    .issued_pulse    (issued_pulse),
    .delivered_pulse (delivered_pulse),
    .held_pulse      (held_pulse),
    .drop_pulse      (drop_pulse),
    .entries_used    (entries_used),
    .slots_used      (slots_used),
    .stop            (stop)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================
  // Chains are stitched after placement; until then the outputs are held low.
  assign scan_out = '0;

endmodule
