`timescale 1ns/1ps

module reset_part_tb;
  logic enc_clk = 1'b0;
  logic hart_clk = 1'b0;
  logic enc_rst_n = 1'b0;
  logic hart_rst_n = 1'b0;

  always #0.5555 enc_clk = !enc_clk;

  initial begin
    #0.2;
    forever #0.6665 hart_clk = !hart_clk;
  end

  // idle inputs
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic retire_valid = 1'b0;
  logic [179:0] retire_data = '0;
  logic link_ready = 1'b1;
  logic cfg_enable = 1'b0;
  logic cfg_bp_enable = 1'b1;
  logic cfg_jtc_enable = 1'b1;
  logic cfg_ras_enable = 1'b1;
  logic [15:0] cfg_sync_interval = 16'h1000;
  logic cfg_sync = 1'b0;
  logic cfg_flush = 1'b0;

  logic [3:0] scan_out;
  logic link_valid;
  logic [63:0] link_data;
  logic link_last;
  logic status_flush_done;
  logic [31:0] status_groups;
  logic [31:0] status_dropped;
  logic [31:0] status_packets;

  te_part dut (
    .enc_clk(enc_clk),
    .enc_rst_n(enc_rst_n),
    .hart_clk(hart_clk),
    .hart_rst_n(hart_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .retire_valid(retire_valid),
    .retire_data(retire_data),
    .link_valid(link_valid),
    .link_ready(link_ready),
    .link_data(link_data),
    .link_last(link_last),
    .cfg_enable(cfg_enable),
    .cfg_bp_enable(cfg_bp_enable),
    .cfg_jtc_enable(cfg_jtc_enable),
    .cfg_ras_enable(cfg_ras_enable),
    .cfg_sync_interval(cfg_sync_interval),
    .cfg_sync(cfg_sync),
    .cfg_flush(cfg_flush),
    .status_flush_done(status_flush_done),
    .status_groups(status_groups),
    .status_dropped(status_dropped),
    .status_packets(status_packets)
  );

  // control outputs
  // link_last is framing that counts only with link_valid, and is not reset.
  logic checking = 1'b0;

  reset_monitor #(
    .WIDTH(2),
    .NAMES("link_valid status_flush_done")
  ) u_monitor (
    .clk(enc_clk),
    .in_reset(!enc_rst_n),
    .checking(checking),
    .control({link_valid, status_flush_done})
  );

  initial begin
    repeat (8) @(posedge hart_clk);
    checking = 1'b1;
    repeat (8) @(posedge hart_clk);
    #0.3;
    enc_rst_n = 1'b1;
    hart_rst_n = 1'b1;
    repeat (200) @(posedge enc_clk);
    @(posedge enc_clk);
    if (u_monitor.report("te_part") != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
