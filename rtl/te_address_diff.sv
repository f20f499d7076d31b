module te_address_diff
  import te_pkg::*;
  import te_part_pkg::*;
(
  input  logic                 enc_clk,
  input  logic                 enc_reset_n,
  input  logic                 scan_en,
  input  logic                 advance,

  input  logic [POSITIONS-1:0] ordered_valid,
  input  te_ordered_t          ordered,

  input  logic [POSITIONS-1:0] handed,
  output logic [POSITIONS-1:0] pending,
  output te_differenced_t      differenced
);

  te_address_t last_reported;

  // previous resume per position
  te_address_t [POSITIONS-1:0] previous;
  te_address_t reported [POSITIONS+1];
  logic [POSITIONS-1:0] packet;

  // a marker makes no packet and reports no address
  always_comb begin
    packet = ordered_valid;
    packet[POS_TAIL] = ordered_valid[POS_TAIL] && !ordered.info.marker;
  end

  assign reported[0] = last_reported;

  for (genvar p = 0; p < POSITIONS; p++) begin : g_previous
    assign previous[p] = reported[p];
    assign reported[p+1] = packet[p] ? ordered.position[p].resume : reported[p];
  end

  te_address_t [POSITIONS-1:0] difference;
  logic [POSITIONS-1:0] fits;

  // the sync packet carries its address, not a difference
  assign difference[POS_SYNC] = '0;
  assign fits[POS_SYNC] = 1'b1;

  for (genvar p = POS_SYNC + 1; p < POSITIONS; p++) begin : g_difference
    logic unused_carry;

    te_adder #(.WIDTH(ADDR_BITS)) u_subtract (
      .a(ordered.position[p].resume),
      .b(~previous[p]),
      .carry_in(1'b1),
      .sum(difference[p]),
      .carry_out(unused_carry)
    );

    assign fits[p] = difference[p][ADDR_BITS-1:31] == '0 || difference[p][ADDR_BITS-1:31] == '1;
  end

  te_packet_t [POSITIONS-1:0] packets;

  for (genvar p = 0; p < POSITIONS; p++) begin : g_packet
    te_event_t source;

    assign source = ordered.position[p];
    assign packets[p].kind = source.kind;
    assign packets[p].info = source.info;
    assign packets[p].hits = source.hits;
    if (p == POS_SYNC) begin : g_sync
      assign packets[p].two_flits = 1'b1;
      assign packets[p].value = source.resume;
    end else begin : g_event
      assign packets[p].two_flits = source.kind == PKT_TRAP || !fits[p];
      assign packets[p].value = difference[p];
    end
  end

  te_differenced_t differenced_next;

  always_comb begin
    differenced_next.position = packets;
    differenced_next.info = ordered.info;
  end

  always_ff @(posedge enc_clk) begin
    if (!enc_reset_n) begin
      last_reported <= '0;
    end else if (advance && packet != '0) begin
      last_reported <= reported[POSITIONS];
    end
  end

  logic differenced_clk;

  te_clock_gate u_gate (
    .clk(enc_clk),
    .enable(advance && ordered_valid != '0),
    .test_enable(scan_en),
    .gated_clk(differenced_clk)
  );

  always_ff @(posedge differenced_clk) begin
    differenced <= differenced_next;
  end

  // packets still to hand over
  always_ff @(posedge enc_clk) begin
    if (!enc_reset_n) begin
      pending <= '0;
    end else if (advance) begin
      pending <= ordered_valid;
    end else begin
      pending <= pending & ~handed;
    end
  end

endmodule
