`timescale 1ns/1ps

module reset_top_tb;
  logic enc_clk = 1'b0;
  logic [3:0] hart_clk = '0;
  logic scan_clk = 1'b0;
  logic enc_rst_n = 1'b0;
  logic [3:0] hart_rst_n = '0;

  always #0.5555 enc_clk = !enc_clk;
  always #5 scan_clk = !scan_clk;

  // the hart clocks start apart, as they are asynchronous
  for (genvar h = 0; h < 4; h++) begin : g_hart_clock
    initial begin
      #(0.1 + 0.23 * h);
      forever #0.6665 hart_clk[h] = !hart_clk[h];
    end
  end

  // idle inputs
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  logic [3:0] retire_valid = '0;
  logic [179:0] retire_data = '0;
  logic axi_awready = 1'b0;
  logic axi_wready = 1'b0;
  logic axi_bvalid = 1'b0;
  logic [3:0] axi_bid = '0;
  logic [1:0] axi_bresp = '0;
  logic dbg_req_valid = 1'b0;
  logic [31:0] dbg_req_data = '0;
  logic dbg_rsp_ready = 1'b1;

  logic [17:0] scan_out;
  logic axi_awvalid;
  logic [3:0] axi_awid;
  logic [47:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [3:0] axi_awcache;
  logic [2:0] axi_awprot;
  logic axi_wvalid;
  logic [127:0] axi_wdata;
  logic axi_wlast;
  logic axi_bready;
  logic dbg_req_ready;
  logic dbg_rsp_valid;
  logic [31:0] dbg_rsp_data;

  te_top dut (
    .enc_clk(enc_clk),
    .enc_rst_n(enc_rst_n),
    .hart0_clk(hart_clk[0]),
    .hart1_clk(hart_clk[1]),
    .hart2_clk(hart_clk[2]),
    .hart3_clk(hart_clk[3]),
    .hart0_rst_n(hart_rst_n[0]),
    .hart1_rst_n(hart_rst_n[1]),
    .hart2_rst_n(hart_rst_n[2]),
    .hart3_rst_n(hart_rst_n[3]),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .hart0_retire_valid(retire_valid[0]),
    .hart0_retire_data(retire_data),
    .hart1_retire_valid(retire_valid[1]),
    .hart1_retire_data(retire_data),
    .hart2_retire_valid(retire_valid[2]),
    .hart2_retire_data(retire_data),
    .hart3_retire_valid(retire_valid[3]),
    .hart3_retire_data(retire_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .dbg_req_valid(dbg_req_valid),
    .dbg_req_ready(dbg_req_ready),
    .dbg_req_data(dbg_req_data),
    .dbg_rsp_valid(dbg_rsp_valid),
    .dbg_rsp_ready(dbg_rsp_ready),
    .dbg_rsp_data(dbg_rsp_data)
  );

  // control outputs
  // axi_wlast frames a beat only with axi_wvalid, and is not checked.
  logic checking = 1'b0;

  reset_monitor #(
    .WIDTH(5),
    .NAMES("axi_awvalid axi_wvalid axi_bready dbg_req_ready dbg_rsp_valid")
  ) u_monitor (
    .clk(enc_clk),
    .in_reset(!enc_rst_n),
    .checking(checking),
    .control({axi_awvalid, axi_wvalid, axi_bready, dbg_req_ready, dbg_rsp_valid})
  );

  initial begin
    repeat (8) @(posedge hart_clk[0]);
    checking = 1'b1;
    repeat (8) @(posedge hart_clk[0]);
    #0.3;
    enc_rst_n = 1'b1;
    hart_rst_n = '1;
    repeat (200) @(posedge enc_clk);
    @(posedge enc_clk);
    if (u_monitor.report("te_top") != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
