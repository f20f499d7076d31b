module te_event_order
  import te_pkg::*;
  import te_part_pkg::*;
(
  input  logic                 enc_clk,
  input  logic                 enc_reset_n,
  input  logic                 scan_en,
  input  logic                 advance,

  input  logic                 outcome_valid,
  input  te_outcome_t          outcome,

  output logic [POSITIONS-1:0] ordered_valid,
  output te_ordered_t          ordered
);

  localparam logic [HITS_BITS-1:0] HITS_LAST = HITS_MAX - 1'b1;

  logic [HITS_BITS-1:0] hits;
  logic group;
  logic sync;

  assign group = outcome_valid && !outcome.info.token;
  assign sync = group && outcome.info.sync;

  // hits before each slot
  logic [SLOTS:0][2:0] hits_before;
  logic [SLOTS:0][HITS_BITS-1:0] running;

  for (genvar i = 0; i <= SLOTS; i++) begin : g_running
    assign hits_before[i] = 3'($countones(outcome.slot_hit & SLOTS'((1 << i) - 1)));
    assign running[i] = hits + HITS_BITS'(hits_before[i]);
  end

  // packets in program order
  // A slot marked first has no packet before it in the group, so its packet
  // also carries the pending count.
  logic first [SLOTS+1];
  logic [2:0] local_hits [SLOTS+1];
  logic [SLOTS-1:0] full;
  logic [SLOTS-1:0] slot_packet;
  logic [SLOTS-1:0][HITS_BITS-1:0] slot_hits;

  assign first[0] = !outcome.info.sync;
  assign local_hits[0] = 3'd0;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    assign full[i] = outcome.slot_hit[i] && first[i] && running[i] == HITS_LAST;
    assign slot_packet[i] = outcome.slot_event[i] || full[i];
    assign first[i+1] = first[i] && !slot_packet[i];
    assign local_hits[i+1] = slot_packet[i] ? 3'd0 : local_hits[i] + 3'(outcome.slot_hit[i]);
    assign slot_hits[i] = full[i] ? HITS_MAX : first[i] ? running[i] : HITS_BITS'(local_hits[i]);
  end

  logic tail_packet;
  logic tail_marker;
  logic [HITS_BITS-1:0] group_hits;
  logic [HITS_BITS-1:0] hits_next;

  assign tail_packet = outcome.info.token ? outcome.info.count_packet || outcome.info.trap_token : outcome.info.trap;
  assign tail_marker = outcome.info.token && !outcome.info.count_packet && outcome.info.flush_done;
  assign group_hits = first[SLOTS] ? running[SLOTS] : HITS_BITS'(local_hits[SLOTS]);

  always_comb begin
    if (outcome.info.token) begin
      hits_next = tail_packet ? '0 : hits;
    end else begin
      hits_next = tail_packet ? '0 : group_hits;
    end
  end

  always_ff @(posedge enc_clk) begin
    if (!enc_reset_n) begin
      hits <= '0;
    end else if (advance && outcome_valid) begin
      hits <= hits_next;
    end
  end

  // positions
  logic [POSITIONS-1:0] valid_next;
  te_event_t [POSITIONS-1:0] events;

  assign valid_next[POS_SYNC] = sync;
  assign events[POS_SYNC].kind = PKT_SYNC;
  assign events[POS_SYNC].info = 2'd0;
  assign events[POS_SYNC].hits = hits;
  assign events[POS_SYNC].resume = outcome.info.address;

  for (genvar i = 0; i < SLOTS; i++) begin : g_event
    assign valid_next[i+1] = group && slot_packet[i];
    assign events[i+1].kind = full[i] ? PKT_COUNT : outcome.slot_type[i];
    assign events[i+1].info = full[i] ? COUNT_FULL : outcome.slot_info[i];
    assign events[i+1].hits = slot_hits[i];
    assign events[i+1].resume = outcome.slot_next[i];
  end

  assign valid_next[POS_TAIL] = outcome_valid && (tail_packet || tail_marker);
  // A trap group's tail is the COUNT at the trap point, with the group's hits.
  // The trap token after it makes the TRAP, whose hits are then 0.
  assign events[POS_TAIL].kind = outcome.info.trap_token ? PKT_TRAP : PKT_COUNT;
  assign events[POS_TAIL].info = outcome.info.trap_token ? {outcome.info.trap_interrupt, 1'b0}
                                : outcome.info.token ? outcome.info.count_reason : COUNT_TRAP;
  assign events[POS_TAIL].hits = outcome.info.token ? hits : group_hits;
  assign events[POS_TAIL].resume = outcome.info.tail;

  te_ordered_t ordered_next;

  always_comb begin
    ordered_next.position = events;
    ordered_next.info.marker = tail_marker;
    ordered_next.info.flush_done = outcome.info.token && outcome.info.flush_done;
    ordered_next.info.reasons = outcome.info.reasons;
    ordered_next.info.dropped = outcome.info.dropped;
    ordered_next.info.enables = outcome.info.enables;
    ordered_next.info.priv = outcome.info.priv;
    ordered_next.info.virt = outcome.info.virt;
    ordered_next.info.cause = outcome.info.cause;
  end

  logic ordered_clk;

  te_clock_gate u_gate (
    .clk(enc_clk),
    .enable(advance && outcome_valid),
    .test_enable(scan_en),
    .gated_clk(ordered_clk)
  );

  always_ff @(posedge ordered_clk) begin
    ordered <= ordered_next;
  end

  always_ff @(posedge enc_clk) begin
    if (!enc_reset_n) begin
      ordered_valid <= '0;
    end else if (advance) begin
      ordered_valid <= valid_next;
    end
  end

endmodule
