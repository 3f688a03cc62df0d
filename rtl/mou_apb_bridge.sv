// ============================================================================
// mou_apb_bridge.sv        (interface stub)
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
endmodule
