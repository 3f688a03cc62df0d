// ============================================================================
// mou_classifier.sv        Command skid, tag allocator and bank credits
// ============================================================================

module mou_classifier
  import mou_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 init_done,
  input  logic                 stop,

  input  logic                 cmd_valid,
  input  logic [CMD_W-1:0]     cmd_data,
  output logic                 cmd_ready,

  input  logic                 tag_free_valid,
  input  logic [TAG_W-1:0]     tag_free_tag,

  input  logic                 pool_valid,
  input  logic                 pool_spare,
  input  logic [ENTRY_W-1:0]   pool_entry,
  output logic                 pool_take,

  input  logic [DESC_W:0]      desc_free_count,

  input  logic                 alloc_ready,
  input  logic [SLOT_W-1:0]    alloc_slot,
  input  logic [SLOT_W:0]      queue_count,
  output logic                 alloc_valid,
  output logic [CMD_W-1:0]     alloc_word,

  output logic [BANKS-1:0]     bank_cmd_valid,
  output bank_cmd_t            bank_cmd,
  input  logic [BANKS-1:0]     bank_cmd_pop,

  output logic                 accepted_pulse,
  output logic                 illegal_pulse,
  output logic                 tag_wait_pulse,
  output logic                 tags_idle,
  output logic                 idle
);

  localparam int CREDIT_W    = 4;
  localparam int BANK_CREDIT = BANK_COMMANDS;

  // ==========================================================================
  // Skid buffer
  // ==========================================================================
  logic [CMD_W-1:0] skid_word [2];
  logic [1:0]       skid_count;
  logic             skid_read;
  logic             skid_write;
  logic             push;
  logic             leave;
  logic [1:0]       skid_count_next;

  assign push            = cmd_valid && cmd_ready;
  assign skid_count_next = skid_count + 2'(push) - 2'(leave);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= '0;
      skid_read  <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_read  <= skid_read ^ leave;
      skid_write <= skid_write ^ push;
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      skid_word[skid_write] <= cmd_data;
  end

  // Ready for the next cycle only while a word could still arrive without a
  // word leaving, which keeps the link open when the skid drains every cycle.
  // A head that waits closes the link from the next cycle, and so does an
  // arriving word whose tag will still be busy, so that no word is taken
  // behind it.
  logic             incoming_waits;

  always_ff @(posedge clk) begin
    if (rst)
      cmd_ready <= 1'b0;
    else
      cmd_ready <= init_done && !stop && !(skid_count != '0 && !leave) && !incoming_waits &&
                   skid_count_next <= 2'd1;
  end

  // ==========================================================================
  // Head of the skid
  // ==========================================================================
  logic [CMD_W-1:0]   head_word;
  logic               head_valid;
  logic               head_illegal;
  logic [TAG_W-1:0]   head_tag;
  logic [BANK_W-1:0]  head_bank;
  logic [TAGS-1:0]    tag_busy;
  logic [CREDIT_W-1:0] credit [BANKS];
  logic               head_tag_busy;
  logic               room;
  logic               issue;

  assign head_word     = skid_word[skid_read];
  assign head_valid    = skid_count != '0;
  assign head_illegal  = cmd_class(head_word) == CLASS_ILLEGAL;
  assign head_tag      = cmd_tag(head_word);
  assign head_bank     = target_bank(cmd_target(head_word));
  assign head_tag_busy = tag_busy[head_tag];

  assign room  = pool_valid && alloc_ready && desc_free_count > (DESC_W+1)'(queue_count) &&
                 credit[head_bank] != '0;
  assign issue = head_valid && !head_illegal && !head_tag_busy && room;
  assign leave = issue || (head_valid && head_illegal);

  // The arriving word is judged on what the head takes in this cycle, and
  // conservatively on what is returned, so that the link closes at once.
  logic [BANK_W-1:0] incoming_bank;
  logic              incoming_tag_busy;
  logic              incoming_no_room;

  assign incoming_bank     = target_bank(cmd_target(cmd_data));
  assign incoming_tag_busy = (tag_busy[cmd_tag(cmd_data)] && !(tag_free_valid && tag_free_tag == cmd_tag(cmd_data))) ||
                             (issue && head_tag == cmd_tag(cmd_data));
  assign incoming_no_room  = !(issue ? pool_spare : pool_valid) ||
                             desc_free_count <= (DESC_W+1)'(queue_count) + (DESC_W+1)'(issue) ||
                             (SLOT_W+1)'(queue_count) + (SLOT_W+1)'(issue) >= (SLOT_W+1)'(IQ_DEPTH) ||
                             credit[incoming_bank] <= CREDIT_W'(issue && head_bank == incoming_bank);
  assign incoming_waits    = push && cmd_class(cmd_data) != CLASS_ILLEGAL && (incoming_tag_busy || incoming_no_room);

  assign pool_take   = issue;
  assign alloc_valid = issue;
  assign alloc_word  = head_word;

  // ==========================================================================
  // Bank command register
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_cmd_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++)
        bank_cmd_valid[b] <= issue && head_bank == BANK_W'(b);
    end
  end

  always_ff @(posedge clk) begin
    bank_cmd.row      <= target_row(cmd_target(head_word));
    bank_cmd.op_class <= cmd_class(head_word);
    bank_cmd.slot     <= alloc_slot;
    bank_cmd.entry    <= pool_entry;
  end

  // ==========================================================================
  // Bank credits
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < BANKS; b++)
        credit[b] <= CREDIT_W'(BANK_CREDIT);
    end else begin
      for (int b = 0; b < BANKS; b++)
        credit[b] <= credit[b] + CREDIT_W'(bank_cmd_pop[b]) - CREDIT_W'(issue && head_bank == BANK_W'(b));
    end
  end

  // ==========================================================================
  // Tag-busy vector
  // ==========================================================================
  logic [TAG_W:0] busy_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_busy <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (issue && head_tag == TAG_W'(t))
          tag_busy[t] <= 1'b1;
        else if (tag_free_valid && tag_free_tag == TAG_W'(t))
          tag_busy[t] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      busy_count <= '0;
    else
      busy_count <= busy_count + (TAG_W+1)'(issue) - (TAG_W+1)'(tag_free_valid);
  end

  assign tags_idle = busy_count == '0;

  // ==========================================================================
  // Status
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_pulse <= 1'b0;
      illegal_pulse  <= 1'b0;
      tag_wait_pulse <= 1'b0;
    end else begin
      accepted_pulse <= push;
      illegal_pulse  <= push && cmd_class(cmd_data) == CLASS_ILLEGAL;
      tag_wait_pulse <= head_valid && !head_illegal && head_tag_busy;
    end
  end

  assign idle = skid_count == '0 && bank_cmd_valid == '0;

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(tag_free_valid && !tag_busy[tag_free_tag]));
      assert (skid_count_next <= 2'd2);
      for (int b = 0; b < BANKS; b++)
        assert (!(bank_cmd_pop[b] && credit[b] == CREDIT_W'(BANK_CREDIT)));
    end
  end

endmodule
