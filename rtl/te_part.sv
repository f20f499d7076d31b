module te_part
  import te_pkg::*;
(
  input  logic                  enc_clk,
  input  logic                  enc_rst_n,
  input  logic                  hart_clk,
  input  logic                  hart_rst_n,

  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,

  input  logic                  retire_valid,
  input  logic [GROUP_BITS-1:0] retire_data,

  output logic                  link_valid,
  input  logic                  link_ready,
  output logic [63:0]           link_data,
  output logic                  link_last,

  input  logic                  cfg_enable,
  input  logic                  cfg_bp_enable,
  input  logic                  cfg_jtc_enable,
  input  logic                  cfg_ras_enable,
  input  logic [15:0]           cfg_sync_interval,
  input  logic                  cfg_sync,
  input  logic                  cfg_flush,

  output logic                  status_flush_done,
  output logic [31:0]           status_groups,
  output logic [31:0]           status_dropped,
  output logic [31:0]           status_packets
);

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
