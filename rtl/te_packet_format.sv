module te_packet_format
  import te_pkg::*;
  import te_part_pkg::*;
(
  input  logic                 enc_clk,
  input  logic                 enc_reset_n,
  input  logic                 scan_en,

  input  logic [POSITIONS-1:0] pending,
  input  te_differenced_t      differenced,
  output logic [POSITIONS-1:0] handed,
  output logic                 advance,

  input  logic                 admit,
  output logic                 packet_valid,
  output te_flit_t             packet_header,
  output te_flit_t             packet_body,
  output logic                 packet_long,
  output logic                 packet_marker,
  output logic                 packet_flush_done
);

  // one packet per cycle, in position order
  logic [POSITIONS-1:0] lowest;
  logic take;

  assign lowest = pending & (~pending + 1'b1);
  assign take = !packet_valid || admit;
  assign handed = take ? lowest : '0;

  // E0 to E4 hold until the last packet of the group is handed over
  assign advance = (pending & ~handed) == '0;

  te_packet_t packet;
  te_packet_t [POSITIONS-1:0] masked;
  logic tail;

  for (genvar p = 0; p < POSITIONS; p++) begin : g_select
    assign masked[p] = lowest[p] ? differenced.position[p] : '0;
  end

  always_comb begin
    packet = '0;
    for (int p = 0; p < POSITIONS; p++) begin
      packet = packet | masked[p];
    end
  end

  assign tail = lowest[POS_TAIL];

  logic [63:0] header;
  logic [63:0] body;
  logic [31:0] low_word;

  always_comb begin
    if (packet.kind == PKT_SYNC) begin
      low_word = {differenced.info.reasons, differenced.info.dropped, differenced.info.enables, 14'd0};
    end else begin
      low_word = packet.value[31:0];
    end
    header = '0;
    header[H_TYPE_LSB +: 3] = packet.kind;
    header[H_LONG] = packet.two_flits;
    header[H_HITS_LSB +: HITS_BITS] = packet.hits;
    header[H_INFO_LSB +: 2] = packet.info;
    header[H_PRIV_LSB +: 2] = differenced.info.priv;
    header[H_VIRT] = differenced.info.virt;
    header[31:0] = low_word;
    body = '0;
    body[63:57] = (packet.kind == PKT_TRAP) ? differenced.info.cause : 7'd0;
    body[ADDR_BITS-1:0] = packet.value;
  end

  logic packet_clk;

  te_clock_gate u_gate (
    .clk(enc_clk),
    .enable(handed != '0),
    .test_enable(scan_en),
    .gated_clk(packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet_header <= {header[63:57], header[49:0]};
    packet_body <= {body[63:57], body[49:0]};
    packet_long <= packet.two_flits;
    packet_marker <= tail && differenced.info.marker;
    packet_flush_done <= tail && differenced.info.flush_done;
  end

  always_ff @(posedge enc_clk) begin
    if (!enc_reset_n) begin
      packet_valid <= 1'b0;
    end else if (handed != '0) begin
      packet_valid <= 1'b1;
    end else if (admit) begin
      packet_valid <= 1'b0;
    end
  end

endmodule
