// ============================================================================
// mou_ack_lane.sv          Acknowledgment lane, table read to crossbar
// ============================================================================

module mou_ack_lane
  import mou_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 init_done,

  input  logic                 ack_valid,
  input  logic [TAG_W-1:0]     ack_tag,

  input  logic                 issue_valid,
  input  logic [TAG_W-1:0]     issue_tag,

  output logic                 read_en,
  output logic [TAG_W-1:0]     read_tag,
  input  op_rec_t              read_rec,
  input  logic                 read_collide,

  output logic                 reserve_request,
  input  logic                 reserve_grant,
  output logic                 reserve_release,

  output logic                 request,
  output logic [BANK_W-1:0]    request_bank,
  output ack_info_t            request_info,
  input  logic                 grant,
  input  logic                 refuse_valid,
  input  logic [TAG_W-1:0]     refuse_tag,

  output logic                 drop_pulse,
  output logic                 idle
);

  // A lane only sees tags whose bits 1:0 equal LANE, so its vectors are
  // indexed by tag bits 9:2.
  localparam int INDEX_W = TAG_W - 2;
  localparam int INDICES = 1 << INDEX_W;
  localparam int GROUP_W = 4;
  localparam int GROUPS  = INDICES >> GROUP_W;

  localparam logic [1:0] LANE_ID = 2'(LANE);

  function automatic logic [GROUP_W-1:0] lowest_one(input logic [(1<<GROUP_W)-1:0] bits);
    lowest_one = '0;
    for (int i = (1 << GROUP_W) - 1; i >= 0; i--) begin
      if (bits[i])
        lowest_one = GROUP_W'(i);
    end
  endfunction

  // ==========================================================================
  // Cycle 1: port register
  // ==========================================================================
  logic               port_valid;
  logic [TAG_W-1:0]   port_tag;

  always_ff @(posedge clk) begin
    if (rst)
      port_valid <= 1'b0;
    else
      port_valid <= ack_valid;
  end

  always_ff @(posedge clk) begin
    port_tag <= ack_tag;
  end

  // ==========================================================================
  // Cycle 2: acceptance test
  // ==========================================================================
  logic [INDICES-1:0] awaiting;
  logic [INDICES-1:0] pending;
  logic [INDEX_W-1:0] port_index;
  logic               port_lane_ok;
  logic               take;
  logic               pending_any;

  assign port_index   = port_tag[TAG_W-1:2];
  assign port_lane_ok = port_valid && init_done && port_tag[1:0] == LANE_ID;
  assign take         = port_lane_ok && awaiting[port_index];
  assign pending_any  = |pending;

  always_ff @(posedge clk) begin
    if (rst)
      drop_pulse <= 1'b0;
    else
      drop_pulse <= port_valid && init_done && !take;
  end

  // ==========================================================================
  // Cycle 2: read stage
  // ==========================================================================
  // The reservation is asked for before the awaiting bit is known, to keep the
  // 256-bit lookup off the grant path. A grant that finds the bit clear is
  // handed back through the release count.
  logic               retry_valid;
  logic [INDEX_W-1:0] retry_index;
  logic               pick_valid;
  logic [INDEX_W-1:0] pick_index;
  logic               use_pick;
  logic               try_bypass;
  logic               bypass;
  logic               unused_grant;
  logic [INDEX_W-1:0] read_index;

  assign use_pick     = !retry_valid && pick_valid;
  assign try_bypass   = !retry_valid && !pending_any && port_lane_ok;
  assign bypass       = try_bypass && awaiting[port_index] && reserve_grant;
  assign unused_grant = try_bypass && !awaiting[port_index] && reserve_grant;

  assign reserve_request = use_pick || try_bypass;
  assign read_en         = retry_valid || (use_pick && reserve_grant) || bypass;

  always_comb begin
    if (retry_valid)
      read_index = retry_index;
    else if (use_pick)
      read_index = pick_index;
    else
      read_index = port_index;
  end

  assign read_tag = {read_index, LANE_ID};

  // The register file gives no data when the same word is written, so the
  // read is repeated next cycle and keeps its reservation.
  always_ff @(posedge clk) begin
    if (rst)
      retry_valid <= 1'b0;
    else
      retry_valid <= read_en && read_collide;
  end

  always_ff @(posedge clk) begin
    retry_index <= read_index;
  end

  // ==========================================================================
  // Cycle 3: crossbar request
  // ==========================================================================
  logic               record_valid;
  logic [INDEX_W-1:0] record_index;
  logic               lost;

  always_ff @(posedge clk) begin
    if (rst)
      record_valid <= 1'b0;
    else
      record_valid <= read_en && !read_collide;
  end

  always_ff @(posedge clk) begin
    record_index <= read_index;
  end

  assign request               = record_valid;
  assign request_bank          = target_bank(read_rec.target);
  assign request_info.tag      = {record_index, LANE_ID};
  assign request_info.op_class = read_rec.op_class;
  assign request_info.target   = read_rec.target;
  assign request_info.epoch    = read_rec.epoch;
  assign request_info.issued   = read_rec.issued;

  assign lost = record_valid && !grant;

  // Granted requests are taken or refused two cycles later
  logic [1:0] in_flight;

  always_ff @(posedge clk) begin
    if (rst)
      in_flight <= '0;
    else
      in_flight <= {in_flight[0], record_valid && grant};
  end

  // ==========================================================================
  // Reservation release
  // ==========================================================================
  // Up to three reservations can fail in one cycle, but the port returns one,
  // so the rest wait in a count.
  logic [2:0] owed;
  logic [2:0] owed_added;

  assign owed_added      = 3'(unused_grant) + 3'(lost) + 3'(refuse_valid);
  assign reserve_release = owed != '0;

  always_ff @(posedge clk) begin
    if (rst)
      owed <= '0;
    else
      owed <= owed + owed_added - 3'(reserve_release);
  end

  // ==========================================================================
  // Awaiting and pending vectors
  // ==========================================================================
  logic [INDEX_W-1:0] issue_index;
  logic [INDEX_W-1:0] refuse_index;
  logic               issue_here;

  assign issue_index  = issue_tag[TAG_W-1:2];
  assign refuse_index = refuse_tag[TAG_W-1:2];
  assign issue_here   = issue_valid && issue_tag[1:0] == LANE_ID;

  always_ff @(posedge clk) begin
    if (rst) begin
      awaiting <= '0;
    end else begin
      for (int i = 0; i < INDICES; i++) begin
        if (issue_here && issue_index == INDEX_W'(i))
          awaiting[i] <= 1'b1;
        else if (take && port_index == INDEX_W'(i))
          awaiting[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      for (int i = 0; i < INDICES; i++) begin
        if (take && !bypass && port_index == INDEX_W'(i))
          pending[i] <= 1'b1;
        else if (lost && record_index == INDEX_W'(i))
          pending[i] <= 1'b1;
        else if (refuse_valid && refuse_index == INDEX_W'(i))
          pending[i] <= 1'b1;
        else if (use_pick && reserve_grant && pick_index == INDEX_W'(i))
          pending[i] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Pending picker
  // ==========================================================================
  // The pick is registered. The tag offered in this cycle is left out of the
  // next pick, so a tag that finds no reservation lets the others go first.
  logic [INDICES-1:0] candidates;
  logic [GROUPS-1:0]  group_any;
  logic [GROUP_W-1:0] group;
  logic [GROUP_W-1:0] member;

  always_comb begin
    candidates = pending;
    if (use_pick)
      candidates[pick_index] = 1'b0;
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++)
      group_any[g] = |candidates[g*(1<<GROUP_W) +: (1<<GROUP_W)];
  end

  assign group  = lowest_one(group_any);
  assign member = lowest_one(candidates[group*(1<<GROUP_W) +: (1<<GROUP_W)]);

  always_ff @(posedge clk) begin
    if (rst)
      pick_valid <= 1'b0;
    else
      pick_valid <= |group_any;
  end

  always_ff @(posedge clk) begin
    pick_index <= {group, member};
  end

  // ==========================================================================
  // Idle
  // ==========================================================================
  assign idle = !port_valid && !pending_any && !retry_valid && !record_valid &&
                in_flight == '0 && owed == '0;

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!refuse_valid || refuse_tag[1:0] == LANE_ID);
      assert (!(refuse_valid && !in_flight[1]));
      assert (32'(owed) + 32'(owed_added) <= 7);
    end
  end

endmodule
