module te_intake
  import te_pkg::*;
  import te_part_pkg::*;
(
  input  logic                  enc_clk,
  input  logic                  enc_reset_n,
  input  logic                  scan_en,
  input  logic                  advance,

  input  logic                  cfg_enable,
  input  logic                  cfg_flush,

  input  logic                  hart_in_reset,
  input  logic                  fifo_not_empty,
  input  logic [ENTRY_BITS-1:0] fifo_data,
  output logic                  fifo_read,
  output logic                  enc_ready,

  output logic                  item_valid,
  output te_item_t              item
);

  logic enable_last;
  logic hart_reset_last;
  logic end_pending;
  logic flush_pending;
  logic reset_pending;
  logic enable_pending;
  logic trap_insert;
  logic stream_insert;
  logic token_insert;
  logic group_load;
  logic start_end;
  logic start_reset;
  te_item_t item_next;

  // A hart reset still seen when the encoder reset ends was covered by the
  // encoder reset, so it makes no token. hart_reset_last resets to 1 for that.
  assign start_reset = hart_in_reset && !hart_reset_last;
  assign start_end = (enable_last && !cfg_enable) || start_reset;

  // Tokens go ahead of the FIFO. A trap group in E0 is followed at once by
  // its trap token, which makes the TRAP after the group's trap point.
  assign trap_insert = item_valid && !item.token && item.group[G_TRAP];
  assign stream_insert = !trap_insert && (end_pending || flush_pending);
  assign token_insert = trap_insert || stream_insert;
  assign fifo_read = advance && !token_insert && fifo_not_empty && !hart_in_reset;
  assign group_load = fifo_read && cfg_enable;

  always_ff @(posedge enc_clk) begin
    if (!enc_reset_n) begin
      enable_last <= 1'b0;
      hart_reset_last <= 1'b1;
      end_pending <= 1'b0;
      flush_pending <= 1'b0;
      reset_pending <= 1'b0;
      enable_pending <= 1'b1;
      enc_ready <= 1'b0;
    end else begin
      enable_last <= cfg_enable;
      hart_reset_last <= hart_in_reset;

      if (advance && stream_insert) begin
        end_pending <= start_end;
        flush_pending <= cfg_flush;
        reset_pending <= start_reset;
      end else begin
        end_pending <= end_pending || start_end;
        flush_pending <= flush_pending || cfg_flush;
        reset_pending <= reset_pending || start_reset;
      end

      if (!cfg_enable) begin
        enable_pending <= 1'b1;
      end else if (group_load) begin
        enable_pending <= 1'b0;
      end

      // the hart side accepts again once the end token of a hart reset is in E0
      enc_ready <= !hart_in_reset && !reset_pending && !start_reset;
    end
  end

  always_comb begin
    item_next.token = token_insert;
    item_next.trap = trap_insert;
    item_next.end_stream = stream_insert && end_pending;
    item_next.flush = stream_insert && flush_pending && !end_pending;
    item_next.flush_done = stream_insert && flush_pending;
    item_next.hart_reset = stream_insert && reset_pending;
    item_next.enabled = enable_pending;
    item_next.dropped = fifo_data[GROUP_BITS +: DROP_BITS];
    item_next.group = fifo_data[GROUP_BITS-1:0];
  end

  // group register
  logic item_clk;

  te_clock_gate u_gate (
    .clk(enc_clk),
    .enable(advance && (token_insert || group_load)),
    .test_enable(scan_en),
    .gated_clk(item_clk)
  );

  always_ff @(posedge item_clk) begin
    item <= item_next;
  end

  always_ff @(posedge enc_clk) begin
    if (!enc_reset_n) begin
      item_valid <= 1'b0;
    end else if (advance) begin
      item_valid <= token_insert || group_load;
    end
  end

endmodule
