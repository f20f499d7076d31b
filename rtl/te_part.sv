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

  logic enc_reset_n;
  logic hart_reset_n;

  te_reset_sync u_enc_reset (
    .clk(enc_clk),
    .rst_n_in(enc_rst_n),
    .test_mode(test_mode),
    .rst_n_out(enc_reset_n)
  );

  te_reset_sync u_hart_reset (
    .clk(hart_clk),
    .rst_n_in(hart_rst_n),
    .test_mode(test_mode),
    .rst_n_out(hart_reset_n)
  );

  // configuration registers
  // The configuration ports are quasi-static and are registered here before
  // any use, so a change takes effect one cycle later. Every input is delayed
  // alike, so a flush and a falling enable in one cycle stay together.
  logic config_enable;
  logic config_bp_enable;
  logic config_jtc_enable;
  logic config_ras_enable;
  logic [15:0] config_sync_interval;
  logic config_sync;
  logic config_flush;

  always_ff @(posedge enc_clk) begin
    if (!enc_reset_n) begin
      config_enable <= 1'b0;
      config_bp_enable <= 1'b1;
      config_jtc_enable <= 1'b1;
      config_ras_enable <= 1'b1;
      config_sync_interval <= '0;
      config_sync <= 1'b0;
      config_flush <= 1'b0;
    end else begin
      config_enable <= cfg_enable;
      config_bp_enable <= cfg_bp_enable;
      config_jtc_enable <= cfg_jtc_enable;
      config_ras_enable <= cfg_ras_enable;
      config_sync_interval <= cfg_sync_interval;
      config_sync <= cfg_sync;
      config_flush <= cfg_flush;
    end
  end

  // retire FIFO
  logic enc_ready;
  logic fifo_read;
  logic hart_in_reset;
  logic fifo_not_empty;
  logic [te_part_pkg::ENTRY_BITS-1:0] fifo_data;

  te_retire_fifo u_fifo (
    .hart_clk(hart_clk),
    .hart_reset_n(hart_reset_n),
    .enc_rst_n(enc_rst_n),
    .enc_clk(enc_clk),
    .enc_reset_n(enc_reset_n),
    .hart_rst_n(hart_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .retire_valid(retire_valid),
    .retire_data(retire_data),
    .enc_ready(enc_ready),
    .read(fifo_read),
    .hart_in_reset(hart_in_reset),
    .not_empty(fifo_not_empty),
    .read_data(fifo_data)
  );

  // E0
  logic advance;
  logic item_valid;
  te_part_pkg::te_item_t item;

  te_intake u_intake (
    .enc_clk(enc_clk),
    .enc_reset_n(enc_reset_n),
    .scan_en(scan_en),
    .advance(advance),
    .cfg_enable(config_enable),
    .cfg_flush(config_flush),
    .hart_in_reset(hart_in_reset),
    .fifo_not_empty(fifo_not_empty),
    .fifo_data(fifo_data),
    .fifo_read(fifo_read),
    .enc_ready(enc_ready),
    .item_valid(item_valid),
    .item(item)
  );

  // E1
  logic [COUNTER_BANKS-1:0] counter_read;
  logic [COUNTER_BANKS-1:0][te_part_pkg::ROW_BITS-1:0] counter_row;
  logic cache_read;
  logic [te_part_pkg::JTC_INDEX_BITS-1:0] cache_index;
  logic decoded_valid;
  te_part_pkg::te_decoded_t decoded;

  te_group_decode u_decode (
    .enc_clk(enc_clk),
    .enc_reset_n(enc_reset_n),
    .scan_en(scan_en),
    .advance(advance),
    .cfg_bp_enable(config_bp_enable),
    .cfg_jtc_enable(config_jtc_enable),
    .cfg_ras_enable(config_ras_enable),
    .cfg_sync_interval(config_sync_interval),
    .cfg_sync(config_sync),
    .item_valid(item_valid),
    .item(item),
    .counter_read(counter_read),
    .counter_row(counter_row),
    .cache_read(cache_read),
    .cache_index(cache_index),
    .decoded_valid(decoded_valid),
    .decoded(decoded),
    .status_groups(status_groups),
    .status_dropped(status_dropped)
  );

  // E2
  logic predict_active;
  logic [1:0] branch_hit;
  logic cache_hit;
  logic [1:0] stack_hit;

  assign predict_active = decoded_valid && !decoded.info.token;

  te_counter_predictor u_counters (
    .enc_clk(enc_clk),
    .enc_reset_n(enc_reset_n),
    .scan_en(scan_en),
    .advance(advance),
    .read_enable(counter_read),
    .read_row(counter_row),
    .active(predict_active),
    .sync(decoded.info.sync),
    .bank_first(decoded.bank_first),
    .bank_second(decoded.bank_second),
    .bank_row(decoded.bank_row),
    .bank(decoded.branch_bank),
    .column(decoded.branch_column),
    .column_select(decoded.branch_column_select),
    .taken(decoded.branch_taken),
    .hit(branch_hit)
  );

  te_jump_cache u_cache (
    .enc_clk(enc_clk),
    .enc_reset_n(enc_reset_n),
    .scan_en(scan_en),
    .advance(advance),
    .read_enable(cache_read),
    .read_index(cache_index),
    .active(predict_active),
    .sync(decoded.info.sync),
    .served(decoded.cache_served),
    .index(decoded.cache_index),
    .tag(decoded.cache_tag),
    .target(decoded.cache_target),
    .hit(cache_hit)
  );

  te_return_stack u_stack (
    .enc_clk(enc_clk),
    .enc_reset_n(enc_reset_n),
    .scan_en(scan_en),
    .advance(advance),
    .active(predict_active),
    .sync(decoded.info.sync),
    .served(decoded.stack_served),
    .push(decoded.stack_push),
    .value(decoded.stack_value),
    .hit(stack_hit)
  );

  logic outcome_valid;
  te_part_pkg::te_outcome_t outcome;

  te_outcome u_outcome (
    .enc_clk(enc_clk),
    .enc_reset_n(enc_reset_n),
    .scan_en(scan_en),
    .advance(advance),
    .decoded_valid(decoded_valid),
    .decoded(decoded),
    .branch_hit(branch_hit),
    .cache_hit(cache_hit),
    .stack_hit(stack_hit),
    .outcome_valid(outcome_valid),
    .outcome(outcome)
  );

  // E3
  logic [te_part_pkg::POSITIONS-1:0] ordered_valid;
  te_part_pkg::te_ordered_t ordered;

  te_event_order u_order (
    .enc_clk(enc_clk),
    .enc_reset_n(enc_reset_n),
    .scan_en(scan_en),
    .advance(advance),
    .outcome_valid(outcome_valid),
    .outcome(outcome),
    .ordered_valid(ordered_valid),
    .ordered(ordered)
  );

  // E4
  logic [te_part_pkg::POSITIONS-1:0] handed;
  logic [te_part_pkg::POSITIONS-1:0] pending;
  te_part_pkg::te_differenced_t differenced;

  te_address_diff u_diff (
    .enc_clk(enc_clk),
    .enc_reset_n(enc_reset_n),
    .scan_en(scan_en),
    .advance(advance),
    .ordered_valid(ordered_valid),
    .ordered(ordered),
    .handed(handed),
    .pending(pending),
    .differenced(differenced)
  );

  // E5
  logic admit;
  logic packet_valid;
  te_part_pkg::te_flit_t packet_header;
  te_part_pkg::te_flit_t packet_body;
  logic packet_long;
  logic packet_marker;
  logic packet_flush_done;

  te_packet_format u_format (
    .enc_clk(enc_clk),
    .enc_reset_n(enc_reset_n),
    .scan_en(scan_en),
    .pending(pending),
    .differenced(differenced),
    .handed(handed),
    .advance(advance),
    .admit(admit),
    .packet_valid(packet_valid),
    .packet_header(packet_header),
    .packet_body(packet_body),
    .packet_long(packet_long),
    .packet_marker(packet_marker),
    .packet_flush_done(packet_flush_done)
  );

  // E6
  te_link_queue u_queue (
    .enc_clk(enc_clk),
    .enc_reset_n(enc_reset_n),
    .scan_en(scan_en),
    .packet_valid(packet_valid),
    .packet_header(packet_header),
    .packet_body(packet_body),
    .packet_long(packet_long),
    .packet_marker(packet_marker),
    .packet_flush_done(packet_flush_done),
    .admit(admit),
    .link_valid(link_valid),
    .link_ready(link_ready),
    .link_data(link_data),
    .link_last(link_last),
    .status_flush_done(status_flush_done),
    .status_packets(status_packets)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
