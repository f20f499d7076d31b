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

  // test clock muxes
  logic                clk;
  logic [HARTS-1:0]    hart_clk_in;
  logic [HARTS-1:0]    hart_rst_n_in;
  logic [HARTS-1:0]    hart_clk;

  assign hart_clk_in = {hart3_clk, hart2_clk, hart1_clk, hart0_clk};
  assign hart_rst_n_in = {hart3_rst_n, hart2_rst_n, hart1_rst_n, hart0_rst_n};

  te_clock_mux u_enc_clock_mux (
    .func_clk(enc_clk),
    .test_clk(scan_clk),
    .test_mode(test_mode),
    .clk(clk)
  );

  for (genvar h = 0; h < HARTS; h++) begin : g_hart_clock_mux
    te_clock_mux u_clock_mux (
      .func_clk(hart_clk_in[h]),
      .test_clk(scan_clk),
      .test_mode(test_mode),
      .clk(hart_clk[h])
    );
  end

  // top reset
  logic rst_n;

  te_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(enc_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n)
  );

  // partitions
  logic [HARTS-1:0]                  retire_valid;
  logic [HARTS-1:0][GROUP_BITS-1:0]  retire_data;
  logic [HARTS-1:0]                  link_valid;
  logic [HARTS-1:0]                  link_ready;
  logic [HARTS-1:0][63:0]            link_data;
  logic [HARTS-1:0]                  link_last;
  logic [HARTS-1:0]                  cfg_enable;
  logic                              cfg_bp_enable;
  logic                              cfg_jtc_enable;
  logic                              cfg_ras_enable;
  logic [15:0]                       cfg_sync_interval;
  logic                              cfg_sync;
  logic                              cfg_flush;
  logic [HARTS-1:0]                  flush_done;
  logic [HARTS-1:0][31:0]            part_groups;
  logic [HARTS-1:0][31:0]            part_dropped;
  logic [HARTS-1:0][31:0]            part_packets;

  assign retire_valid = {hart3_retire_valid, hart2_retire_valid, hart1_retire_valid, hart0_retire_valid};
  assign retire_data = {hart3_retire_data, hart2_retire_data, hart1_retire_data, hart0_retire_data};

  te_part u_part0 (
    .enc_clk(clk),
    .enc_rst_n(enc_rst_n),
    .hart_clk(hart_clk[0]),
    .hart_rst_n(hart_rst_n_in[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .retire_valid(retire_valid[0]),
    .retire_data(retire_data[0]),
    .link_valid(link_valid[0]),
    .link_ready(link_ready[0]),
    .link_data(link_data[0]),
    .link_last(link_last[0]),
    .cfg_enable(cfg_enable[0]),
    .cfg_bp_enable(cfg_bp_enable),
    .cfg_jtc_enable(cfg_jtc_enable),
    .cfg_ras_enable(cfg_ras_enable),
    .cfg_sync_interval(cfg_sync_interval),
    .cfg_sync(cfg_sync),
    .cfg_flush(cfg_flush),
    .status_flush_done(flush_done[0]),
    .status_groups(part_groups[0]),
    .status_dropped(part_dropped[0]),
    .status_packets(part_packets[0])
  );

  te_part u_part1 (
    .enc_clk(clk),
    .enc_rst_n(enc_rst_n),
    .hart_clk(hart_clk[1]),
    .hart_rst_n(hart_rst_n_in[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .retire_valid(retire_valid[1]),
    .retire_data(retire_data[1]),
    .link_valid(link_valid[1]),
    .link_ready(link_ready[1]),
    .link_data(link_data[1]),
    .link_last(link_last[1]),
    .cfg_enable(cfg_enable[1]),
    .cfg_bp_enable(cfg_bp_enable),
    .cfg_jtc_enable(cfg_jtc_enable),
    .cfg_ras_enable(cfg_ras_enable),
    .cfg_sync_interval(cfg_sync_interval),
    .cfg_sync(cfg_sync),
    .cfg_flush(cfg_flush),
    .status_flush_done(flush_done[1]),
    .status_groups(part_groups[1]),
    .status_dropped(part_dropped[1]),
    .status_packets(part_packets[1])
  );

  te_part u_part2 (
    .enc_clk(clk),
    .enc_rst_n(enc_rst_n),
    .hart_clk(hart_clk[2]),
    .hart_rst_n(hart_rst_n_in[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .retire_valid(retire_valid[2]),
    .retire_data(retire_data[2]),
    .link_valid(link_valid[2]),
    .link_ready(link_ready[2]),
    .link_data(link_data[2]),
    .link_last(link_last[2]),
    .cfg_enable(cfg_enable[2]),
    .cfg_bp_enable(cfg_bp_enable),
    .cfg_jtc_enable(cfg_jtc_enable),
    .cfg_ras_enable(cfg_ras_enable),
    .cfg_sync_interval(cfg_sync_interval),
    .cfg_sync(cfg_sync),
    .cfg_flush(cfg_flush),
    .status_flush_done(flush_done[2]),
    .status_groups(part_groups[2]),
    .status_dropped(part_dropped[2]),
    .status_packets(part_packets[2])
  );

  te_part u_part3 (
    .enc_clk(clk),
    .enc_rst_n(enc_rst_n),
    .hart_clk(hart_clk[3]),
    .hart_rst_n(hart_rst_n_in[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .retire_valid(retire_valid[3]),
    .retire_data(retire_data[3]),
    .link_valid(link_valid[3]),
    .link_ready(link_ready[3]),
    .link_data(link_data[3]),
    .link_last(link_last[3]),
    .cfg_enable(cfg_enable[3]),
    .cfg_bp_enable(cfg_bp_enable),
    .cfg_jtc_enable(cfg_jtc_enable),
    .cfg_ras_enable(cfg_ras_enable),
    .cfg_sync_interval(cfg_sync_interval),
    .cfg_sync(cfg_sync),
    .cfg_flush(cfg_flush),
    .status_flush_done(flush_done[3]),
    .status_groups(part_groups[3]),
    .status_dropped(part_dropped[3]),
    .status_packets(part_packets[3])
  );

  // scan chains of the top are stitched after placement
  assign scan_out[17:16] = 2'b00;

  // funnel
  logic         room;
  logic         discard;
  logic         discard_start;
  logic         idle_request;
  logic         idle_taken;
  logic         stage_valid;
  logic [63:0]  stage_flit0;
  logic [63:0]  stage_flit1;
  logic         stage_mark;
  logic         stage_flush;
  logic         stage_packet;
  logic         stage_partial;
  logic [63:0]  timestamp;

  te_funnel u_funnel (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .link_valid(link_valid),
    .link_ready(link_ready),
    .link_data(link_data),
    .link_last(link_last),
    .room(room),
    .discard(discard),
    .flush_start(cfg_flush),
    .flush_done(flush_done),
    .idle_request(idle_request),
    .idle_taken(idle_taken),
    .out_valid(stage_valid),
    .out_flit0(stage_flit0),
    .out_flit1(stage_flit1),
    .out_mark(stage_mark),
    .out_flush(stage_flush),
    .out_packet(stage_packet),
    .carry_valid(stage_partial),
    .timestamp(timestamp)
  );

  // staging buffer
  logic [10:0]  issue_pointer;
  logic         read_enable;
  logic [10:0]  read_pointer;
  logic [127:0] read_data;
  logic [10:0]  written_pointer;
  logic         pending;
  logic         staging_empty;
  logic         mark_valid;
  logic         mark_flush;
  logic [10:0]  mark_target;

  te_stage_buffer u_stage_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .in_valid(stage_valid),
    .in_flit0(stage_flit0),
    .in_flit1(stage_flit1),
    .in_mark(stage_mark),
    .in_flush(stage_flush),
    .in_partial(stage_partial),
    .room(room),
    .discard(discard),
    .discard_start(discard_start),
    .issue_pointer(issue_pointer),
    .read_enable(read_enable),
    .read_pointer(read_pointer),
    .read_data(read_data),
    .written_pointer(written_pointer),
    .pending(pending),
    .staging_empty(staging_empty),
    .mark_valid(mark_valid),
    .mark_flush(mark_flush),
    .mark_target(mark_target)
  );

  // write master
  logic [47:4]  sink_base;
  logic [31:4]  sink_size;
  logic [7:0]   burst_length;
  logic [3:0]   burst_id;
  logic [3:0]   burst_cache;
  logic [2:0]   burst_prot;
  logic [15:0]  idle_timeout;
  logic         tracing_start;
  logic [47:0]  write_pointer;
  logic         wrapped_event;
  logic         flush_complete;
  logic         error_event;
  logic [1:0]   error_response;
  logic [3:0]   error_id;

  te_axi_master u_axi_master (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .sink_base(sink_base),
    .sink_size(sink_size),
    .burst_length(burst_length),
    .burst_id(burst_id),
    .burst_cache(burst_cache),
    .burst_prot(burst_prot),
    .idle_timeout(idle_timeout),
    .discard(discard),
    .discard_start(discard_start),
    .tracing_start(tracing_start),
    .written_pointer(written_pointer),
    .pending(pending),
    .staging_empty(staging_empty),
    .new_packet(stage_packet),
    .mark_valid(mark_valid),
    .mark_flush(mark_flush),
    .mark_target(mark_target),
    .issue_pointer(issue_pointer),
    .read_enable(read_enable),
    .read_pointer(read_pointer),
    .read_data(read_data),
    .idle_request(idle_request),
    .idle_taken(idle_taken),
    .write_pointer(write_pointer),
    .wrapped_event(wrapped_event),
    .flush_complete(flush_complete),
    .error_event(error_event),
    .error_response(error_response),
    .error_id(error_id),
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
    .axi_bresp(axi_bresp)
  );

  // debug link and registers
  logic         access_valid;
  logic         access_write;
  logic [15:0]  access_address;
  logic [31:0]  access_data;
  logic [1:0]   access_status;
  logic [31:0]  access_read_data;

  te_debug_port u_debug_port (
    .clk(clk),
    .rst_n(rst_n),
    .dbg_req_valid(dbg_req_valid),
    .dbg_req_ready(dbg_req_ready),
    .dbg_req_data(dbg_req_data),
    .dbg_rsp_valid(dbg_rsp_valid),
    .dbg_rsp_ready(dbg_rsp_ready),
    .dbg_rsp_data(dbg_rsp_data),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .access_status(access_status),
    .access_read_data(access_read_data)
  );

  te_config_regs u_config_regs (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .access_status(access_status),
    .access_read_data(access_read_data),
    .staging_empty(staging_empty),
    .write_pointer(write_pointer),
    .timestamp(timestamp),
    .part_groups(part_groups),
    .part_dropped(part_dropped),
    .part_packets(part_packets),
    .error_event(error_event),
    .error_response_in(error_response),
    .error_id_in(error_id),
    .wrapped_event(wrapped_event),
    .flush_complete(flush_complete),
    .cfg_enable(cfg_enable),
    .cfg_bp_enable(cfg_bp_enable),
    .cfg_jtc_enable(cfg_jtc_enable),
    .cfg_ras_enable(cfg_ras_enable),
    .cfg_sync_interval(cfg_sync_interval),
    .cfg_sync(cfg_sync),
    .cfg_flush(cfg_flush),
    .sink_base(sink_base),
    .sink_size(sink_size),
    .burst_length(burst_length),
    .burst_id(burst_id),
    .burst_cache(burst_cache),
    .burst_prot(burst_prot),
    .idle_timeout(idle_timeout),
    .discard(discard),
    .discard_start(discard_start),
    .tracing_start(tracing_start)
  );

endmodule
