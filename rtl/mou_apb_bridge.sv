// ============================================================================
// mou_apb_bridge.sv        APB slave and request side of the crossing
// ============================================================================

module mou_apb_bridge (
  input  logic                 apb_pclk,
  input  logic                 apb_rst,

  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  output logic                 request,
  output logic [11:0]          addr_held,
  output logic [31:0]          wdata_held,
  output logic                 write_held,
  input  logic                 acknowledge_sync,
  input  logic [31:0]          core_rdata,
  input  logic                 core_error,
  input  logic                 core_ready_sync
);

  logic setup;
  logic access;

  assign setup  = apb_psel && !apb_penable;
  assign access = apb_psel && apb_penable && !apb_pready;

  // ==========================================================================
  // Held access
  // ==========================================================================
  always_ff @(posedge apb_pclk) begin
    if (setup && !request) begin
      addr_held  <= apb_paddr;
      wdata_held <= apb_pwdata;
      write_held <= apb_pwrite;
    end
  end

  // ==========================================================================
  // Handshake and completion
  // ==========================================================================
  // The request rises only while the acknowledge reads 0, so an acknowledge
  // left over from an abandoned access never completes a new one. A core that
  // leaves ready during the wait ends the access with an error.
  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready <= 1'b0;
      if (access) begin
        if (!core_ready_sync) begin
          request     <= 1'b0;
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata  <= '0;
        end else if (request && acknowledge_sync) begin
          request     <= 1'b0;
          apb_pready  <= 1'b1;
          apb_pslverr <= core_error;
          apb_prdata  <= core_rdata;
        end else if (!acknowledge_sync) begin
          request     <= 1'b1;
        end
      end
    end
  end

endmodule
