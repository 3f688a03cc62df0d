// ============================================================================
// mou_crossbar.sv          Acknowledgment crossbar, four lanes to 16 banks
// ============================================================================

module mou_crossbar
  import mou_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic [LANES-1:0]     lane_request,
  input  logic [BANK_W-1:0]    lane_bank [LANES],
  input  ack_info_t            lane_info [LANES],
  output logic [LANES-1:0]     lane_grant,
  output logic [LANES-1:0]     refuse_valid,
  output logic [TAG_W-1:0]     refuse_tag [LANES],

  output logic [BANKS-1:0]     bank_ack_valid,
  output ack_info_t            bank_ack [BANKS],
  input  logic [BANKS-1:0]     bank_ack_taken,

  output logic                 idle
);

  localparam int LANE_W = $clog2(LANES);

  // ==========================================================================
  // Arbitration per bank
  // ==========================================================================
  logic [LANES-1:0]  bank_request [BANKS];
  logic [LANES-1:0]  bank_winner  [BANKS];
  logic [LANE_W-1:0] winner_lane  [BANKS];
  logic [LANE_W-1:0] first_lane   [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int n = 0; n < LANES; n++) begin
        bank_request[b][n] = lane_request[n] && (lane_bank[n] == BANK_W'(b));
      end
    end
  end

  // rotating priority from first_lane
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_winner[b] = '0;
      winner_lane[b] = first_lane[b];
      for (int k = LANES - 1; k >= 0; k--) begin
        if (bank_request[b][first_lane[b] + LANE_W'(k)]) begin
          bank_winner[b] = '0;
          bank_winner[b][first_lane[b] + LANE_W'(k)] = 1'b1;
          winner_lane[b] = first_lane[b] + LANE_W'(k);
        end
      end
    end
  end

  always_comb begin
    lane_grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      lane_grant = lane_grant | bank_winner[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        first_lane[b] <= '0;
      end else if (|bank_request[b]) begin
        first_lane[b] <= winner_lane[b] + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Bank registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        bank_ack_valid[b] <= 1'b0;
      end else begin
        bank_ack_valid[b] <= |bank_request[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_ack[b] <= lane_info[winner_lane[b]];
    end
  end

  // ==========================================================================
  // Refusals
  // ==========================================================================
  logic [LANES-1:0]  granted;
  logic [BANK_W-1:0] granted_bank [LANES];
  logic [TAG_W-1:0]  granted_tag  [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      granted      <= '0;
      refuse_valid <= '0;
    end else begin
      granted <= lane_grant;
      for (int n = 0; n < LANES; n++) begin
        refuse_valid[n] <= granted[n] && !bank_ack_taken[granted_bank[n]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < LANES; n++) begin
      granted_bank[n] <= lane_bank[n];
      granted_tag[n]  <= lane_info[n].tag;
      refuse_tag[n]   <= granted_tag[n];
    end
  end

  assign idle = !(|bank_ack_valid) && !(|refuse_valid);

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst && bank_ack_taken[b]) begin
        assert (bank_ack_valid[b]);
      end
    end
  end

endmodule
