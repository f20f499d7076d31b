module te_top
  import te_pkg::*;
(
  input  logic                  enc_clk,
  input  logic                  enc_rst_n,
  input  logic                  hart0_clk,
  input  logic                  hart1_clk,
  input  logic                  hart2_clk,
  input  logic                  hart3_clk,
  input  logic                  hart0_rst_n,
  input  logic                  hart1_rst_n,
  input  logic                  hart2_rst_n,
  input  logic                  hart3_rst_n,

  input  logic                  scan_clk,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [17:0]           scan_in,
  output logic [17:0]           scan_out,

  input  logic                  hart0_retire_valid,
  input  logic [GROUP_BITS-1:0] hart0_retire_data,
  input  logic                  hart1_retire_valid,
  input  logic [GROUP_BITS-1:0] hart1_retire_data,
  input  logic                  hart2_retire_valid,
  input  logic [GROUP_BITS-1:0] hart2_retire_data,
  input  logic                  hart3_retire_valid,
  input  logic [GROUP_BITS-1:0] hart3_retire_data,

  output logic                  axi_awvalid,
  input  logic                  axi_awready,
  output logic [3:0]            axi_awid,
  output logic [47:0]           axi_awaddr,
  output logic [7:0]            axi_awlen,
  output logic [3:0]            axi_awcache,
  output logic [2:0]            axi_awprot,
  output logic                  axi_wvalid,
  input  logic                  axi_wready,
  output logic [127:0]          axi_wdata,
  output logic                  axi_wlast,
  input  logic                  axi_bvalid,
  output logic                  axi_bready,
  input  logic [3:0]            axi_bid,
  input  logic [1:0]            axi_bresp,

  input  logic                  dbg_req_valid,
  output logic                  dbg_req_ready,
  input  logic [31:0]           dbg_req_data,
  output logic                  dbg_rsp_valid,
  input  logic                  dbg_rsp_ready,
  output logic [31:0]           dbg_rsp_data
);

endmodule
