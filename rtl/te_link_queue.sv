module te_link_queue
  import te_pkg::*;
  import te_part_pkg::*;
(
  input  logic        enc_clk,
  input  logic        enc_reset_n,
  input  logic        scan_en,

  input  logic        packet_valid,
  input  te_flit_t    packet_header,
  input  te_flit_t    packet_body,
  input  logic        packet_long,
  input  logic        packet_marker,
  input  logic        packet_flush_done,
  output logic        admit,

  output logic        link_valid,
  input  logic        link_ready,
  output logic [63:0] link_data,
  output logic        link_last,

  output logic        status_flush_done,
  output logic [31:0] status_packets
);

  // entry 0 drives the link, and the valid bits fill from entry 0 up
  logic [QUEUE_FLITS-1:0] valid;
  te_flit_t [QUEUE_FLITS-1:0] flit;
  logic [QUEUE_FLITS-1:0] last;
  logic [QUEUE_FLITS-1:0] done;

  logic pop;
  logic [QUEUE_FLITS-1:0] kept;
  logic [QUEUE_FLITS-1:0] write_header;
  logic [QUEUE_FLITS-1:0] write_body;
  logic [QUEUE_FLITS-1:0] tail_entry;
  logic push;
  logic mark;

  // the reset synchronizer asserts at once, so no flit leaves in reset
  assign link_valid = valid[0] && enc_reset_n;
  assign link_data = flit_expand(flit[0]);
  assign link_last = last[0];
  assign pop = link_valid && link_ready;

  // room is judged without this cycle's pop, to keep link_ready off the stall path
  assign admit = packet_valid && (packet_marker || (packet_long ? !valid[QUEUE_FLITS-2] : !valid[QUEUE_FLITS-1]));
  assign push = admit && !packet_marker;
  assign mark = admit && packet_marker;

  assign kept = pop ? (valid >> 1) : valid;

  // a packet fills the first free entries after this cycle's pop
  for (genvar i = 0; i < QUEUE_FLITS; i++) begin : g_place
    if (i == 0) begin : g_bottom
      assign write_header[i] = push && !kept[i];
      assign write_body[i] = 1'b0;
    end else if (i == 1) begin : g_second
      assign write_header[i] = push && !kept[i] && kept[i-1];
      assign write_body[i] = push && packet_long && !kept[i] && !kept[i-1];
    end else begin : g_upper
      assign write_header[i] = push && !kept[i] && kept[i-1];
      assign write_body[i] = push && packet_long && !kept[i] && !kept[i-1] && kept[i-2];
    end

    if (i == QUEUE_FLITS - 1) begin : g_last
      assign tail_entry[i] = kept[i];
    end else begin : g_inner
      assign tail_entry[i] = kept[i] && !kept[i+1];
    end
  end

  // entries
  for (genvar i = 0; i < QUEUE_FLITS; i++) begin : g_entry
    logic shift;
    logic entry_clk;
    te_flit_t above_flit;
    logic above_last;
    logic above_done;

    if (i == QUEUE_FLITS - 1) begin : g_top
      assign shift = 1'b0;
      assign above_flit = '0;
      assign above_last = 1'b0;
      assign above_done = 1'b0;
    end else begin : g_lower
      assign shift = pop && valid[i+1];
      assign above_flit = flit[i+1];
      assign above_last = last[i+1];
      assign above_done = done[i+1];
    end

    te_clock_gate u_gate (
      .clk(enc_clk),
      .enable(write_header[i] || write_body[i] || shift),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write_header[i]) begin
        flit[i] <= packet_header;
        last[i] <= !packet_long;
      end else if (write_body[i]) begin
        flit[i] <= packet_body;
        last[i] <= 1'b1;
      end else begin
        flit[i] <= above_flit;
        last[i] <= above_last;
      end
    end

    // a flush with no packet tags the last flit queued ahead of it
    always_ff @(posedge enc_clk) begin
      if (write_header[i]) begin
        done[i] <= !packet_long && packet_flush_done;
      end else if (write_body[i]) begin
        done[i] <= packet_flush_done;
      end else begin
        done[i] <= (shift ? above_done : done[i]) || (mark && tail_entry[i]);
      end
    end
  end

  always_ff @(posedge enc_clk) begin
    if (!enc_reset_n) begin
      valid <= '0;
    end else begin
      valid <= kept | write_header | write_body;
    end
  end

  // flush answered when its flit leaves, or at once into an empty queue
  always_ff @(posedge enc_clk) begin
    if (!enc_reset_n) begin
      status_flush_done <= 1'b0;
    end else begin
      status_flush_done <= (pop && done[0]) || (mark && kept == '0);
    end
  end

  // packet count
  // The last flit's transfer is registered and counted a cycle later, to
  // keep the 32-bit increment out of the link_ready cone.
  logic packet_sent;
  logic [31:0] packets_next;
  logic unused_packets_carry;

  always_ff @(posedge enc_clk) begin
    if (!enc_reset_n) begin
      packet_sent <= 1'b0;
    end else begin
      packet_sent <= pop && last[0];
    end
  end

  te_adder #(.WIDTH(32)) u_packets (
    .a(status_packets),
    .b('0),
    .carry_in(1'b1),
    .sum(packets_next),
    .carry_out(unused_packets_carry)
  );

  always_ff @(posedge enc_clk) begin
    if (!enc_reset_n) begin
      status_packets <= '0;
    end else if (packet_sent) begin
      status_packets <= packets_next;
    end
  end

endmodule
