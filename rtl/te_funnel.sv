module te_funnel
  import te_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic [HARTS-1:0]       link_valid,
  output logic [HARTS-1:0]       link_ready,
  input  logic [HARTS-1:0][63:0] link_data,
  input  logic [HARTS-1:0]       link_last,

  input  logic                   room,
  input  logic                   discard,
  input  logic                   flush_start,
  input  logic [HARTS-1:0]       flush_done,
  input  logic                   idle_request,
  output logic                   idle_taken,

  output logic                   out_valid,
  output logic [63:0]            out_flit0,
  output logic [63:0]            out_flit1,
  output logic                   out_mark,
  output logic                   out_flush,
  output logic                   out_packet,
  output logic                   carry_valid,
  output logic [63:0]            timestamp
);

  logic [HARTS-1:0]       head_valid;
  logic [HARTS-1:0]       head_long;
  logic [HARTS-1:0]       head_sync;
  logic [HARTS-1:0][63:0] head_flit0;
  logic [HARTS-1:0][63:0] head_flit1;
  logic [HARTS-1:0]       pop;
  logic [HARTS-1:0][2:0]  packets;

  // per-link packet buffers
  for (genvar h = 0; h < HARTS; h++) begin : g_link
    te_link_buffer u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .link_valid(link_valid[h]),
      .link_ready(link_ready[h]),
      .link_data(link_data[h]),
      .link_last(link_last[h]),
      .head_valid(head_valid[h]),
      .head_long(head_long[h]),
      .head_flit0(head_flit0[h]),
      .head_flit1(head_flit1[h]),
      .pop(pop[h]),
      .packets(packets[h])
    );

    assign head_sync[h] = head_flit0[h][63:61] == PKT_SYNC;
  end

  // flush point tracking
  logic                  flush_active;
  logic [HARTS-1:0]      flush_seen;
  logic [HARTS-1:0][2:0] flush_remaining;
  logic [HARTS-1:0]      flush_drained;
  logic [HARTS-1:0]      hold;
  logic                  flush_ready;

  for (genvar h = 0; h < HARTS; h++) begin : g_drained
    assign flush_drained[h] = flush_remaining[h] == 3'd0;
  end

  assign flush_ready = flush_active & (&flush_seen) & (&flush_drained);

  // round-robin arbitration
  logic [HARTS-1:0] start;
  logic             lock_valid;
  logic [HARTS-1:0] eligible;
  logic [HARTS-1:0] time_needed;
  logic [HARTS-1:0] first_select;
  logic [HARTS-1:0] second_select;
  logic [1:0]       first;
  logic [1:0]       second;

  // one fixed-priority pick per start position, so the rotation costs a single and-or level
  always_comb begin
    int ahead;
    first_select = '0;
    second_select = '0;
    for (int s = 0; s < HARTS; s++) begin
      ahead = 0;
      for (int k = 0; k < HARTS; k++) begin
        if (eligible[(s + k) % HARTS]) begin
          if (ahead == 0) begin
            first_select[(s + k) % HARTS] = first_select[(s + k) % HARTS] | start[s];
          end else if (ahead == 1) begin
            second_select[(s + k) % HARTS] = second_select[(s + k) % HARTS] | start[s];
          end
          ahead = ahead + 1;
        end
      end
    end
  end

  function automatic logic [1:0] encode(input logic [HARTS-1:0] select);
    logic [1:0] index;
    index = '0;
    for (int h = 0; h < HARTS; h++) begin
      if (select[h]) begin
        index = index | 2'(h);
      end
    end
    return index;
  endfunction

  logic [9:0] gap;
  logic       gap_over;

  assign gap_over = gap[9];
  assign eligible = head_valid & ~hold;
  assign first = encode(first_select);
  assign second = encode(second_select);

  for (genvar h = 0; h < HARTS; h++) begin : g_class
    // the hart that was just sent a TIME packet needs no second one for its SYNC
    assign time_needed[h] = !discard && (gap_over || (head_sync[h] && !(lock_valid && start[h])));
  end

  // grant decision
  logic mark;
  logic take;
  logic need_time;
  logic first_long;
  logic second_long;
  logic emit_time;
  logic grant_first;
  logic pair;
  logic grant_second;
  logic second_time;
  logic stored;
  logic stored_second;

  assign mark = (flush_ready | idle_request) & (room | discard);
  assign take = (room | discard) & !mark & (|eligible);
  assign need_time = |(first_select & time_needed);
  assign first_long = |(first_select & head_long);
  assign second_long = |(second_select & head_long);
  assign emit_time = take & need_time;
  assign grant_first = take & !need_time;
  // a second packet, or the TIME packet of a second SYNC, fits in the beat only
  // after a one-flit first packet with no carried flit
  assign pair = grant_first & !first_long & !carry_valid;
  assign grant_second = pair & (|(second_select & ~time_needed));
  assign second_time = pair & (|(second_select & time_needed));
  assign stored = (grant_first | emit_time) & !discard;
  assign stored_second = (grant_second | second_time) & !discard;
  assign idle_taken = mark;
  assign pop = (first_select & {HARTS{grant_first}}) | (second_select & {HARTS{grant_second}});

  // header stamping
  logic [63:0] first_flit0;
  logic [63:0] first_flit1;
  logic [63:0] second_flit0;
  logic [63:0] second_flit1;
  logic [63:0] first_header;
  logic [63:0] second_header;
  logic [63:0] time_header;
  logic [63:0] second_time_header;
  logic [63:0] trail_flit0;
  logic [63:0] trail_flit1;
  logic        trail_long;
  logic [63:0] lead_flit0;
  logic [63:0] lead_flit1;
  logic        lead_long;

  always_comb begin
    first_flit0 = '0;
    first_flit1 = '0;
    second_flit0 = '0;
    second_flit1 = '0;
    for (int h = 0; h < HARTS; h++) begin
      first_flit0 = first_flit0 | ({64{first_select[h]}} & head_flit0[h]);
      first_flit1 = first_flit1 | ({64{first_select[h]}} & head_flit1[h]);
      second_flit0 = second_flit0 | ({64{second_select[h]}} & head_flit0[h]);
      second_flit1 = second_flit1 | ({64{second_select[h]}} & head_flit1[h]);
    end
  end

  assign first_header = {first_flit0[63:61], first, gap[8:0], first_flit0[49:0]};
  assign second_header = {second_flit0[63:61], second, 9'd0, second_flit0[49:0]};
  assign time_header = {PKT_TIME, first, 9'd0, 1'b1, 49'd0};
  assign second_time_header = {PKT_TIME, second, 9'd0, 1'b1, 49'd0};

  // the packet stored first, a TIME packet or the granted one
  assign lead_flit0 = emit_time ? time_header : first_header;
  assign lead_flit1 = emit_time ? timestamp : first_flit1;
  assign lead_long = emit_time | first_long;

  // the packet stored second
  assign trail_flit0 = second_time ? second_time_header : second_header;
  assign trail_flit1 = second_time ? timestamp : second_flit1;
  assign trail_long = second_time | second_long;

  // beat packing
  logic        beat;
  logic [63:0] next_flit0;
  logic [63:0] next_flit1;
  logic        carry_load;
  logic        carry_next;
  logic [63:0] carry_flit;
  logic [63:0] carry_data;

  // the carried flit goes ahead of this cycle's packets, and a mark completes it with a PAD flit
  always_comb begin
    if (carry_valid) begin
      beat = (stored | mark) & !discard;
      next_flit0 = carry_flit;
      next_flit1 = mark ? 64'd0 : lead_flit0;
      carry_data = lead_flit1;
      carry_load = stored & lead_long;
      carry_next = !discard && !mark && (stored ? lead_long : 1'b1);
    end else begin
      beat = stored & (lead_long | stored_second);
      next_flit0 = lead_flit0;
      next_flit1 = lead_long ? lead_flit1 : trail_flit0;
      carry_data = stored_second ? trail_flit1 : lead_flit0;
      carry_load = stored & (stored_second ? trail_long : !lead_long);
      carry_next = carry_load;
    end
  end

  // output and carry registers
  logic flit_clk;
  logic carry_clk;

  te_clock_gate u_flit_gate (
    .clk(clk),
    .enable(beat),
    .test_enable(test_enable),
    .gated_clk(flit_clk)
  );

  te_clock_gate u_carry_gate (
    .clk(clk),
    .enable(carry_load),
    .test_enable(test_enable),
    .gated_clk(carry_clk)
  );

  always_ff @(posedge flit_clk) begin
    out_flit0 <= next_flit0;
    out_flit1 <= next_flit1;
  end

  always_ff @(posedge carry_clk) begin
    carry_flit <= carry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_mark <= 1'b0;
      out_flush <= 1'b0;
      out_packet <= 1'b0;
      carry_valid <= 1'b0;
    end else begin
      out_valid <= beat;
      out_mark <= mark;
      out_flush <= mark & flush_ready;
      out_packet <= stored;
      carry_valid <= carry_next;
    end
  end

  // arbitration state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 4'b0001;
      lock_valid <= 1'b0;
    end else if (emit_time) begin
      start <= first_select;
      lock_valid <= 1'b1;
    end else if (second_time) begin
      start <= second_select;
      lock_valid <= 1'b1;
    end else if (grant_first) begin
      start <= grant_second ? {second_select[HARTS-2:0], second_select[HARTS-1]}
                            : {first_select[HARTS-2:0], first_select[HARTS-1]};
      lock_valid <= 1'b0;
    end
  end

  // time, in 16-bit segments with the carries looked ahead by a cycle
  logic [3:1] segment_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timestamp <= '0;
      segment_carry <= '0;
      gap <= '0;
    end else begin
      timestamp[15:0] <= timestamp[15:0] + 16'd1;
      for (int k = 1; k < 4; k++) begin
        timestamp[16*k +: 16] <= timestamp[16*k +: 16] + {15'd0, segment_carry[k]};
      end
      segment_carry[1] <= timestamp[15:0] == 16'hFFFE;
      segment_carry[2] <= timestamp[15:0] == 16'hFFFE && timestamp[31:16] == 16'hFFFF;
      segment_carry[3] <= timestamp[15:0] == 16'hFFFE && timestamp[47:16] == 32'hFFFF_FFFF;
      if (stored) begin
        gap <= 10'd1;
      end else if (!gap_over) begin
        gap <= gap + 10'd1;
      end
    end
  end

  // flush bookkeeping
  logic [HARTS-1:0] flush_done_held;
  logic             flush_clear;
  logic             flush_active_next;
  logic [HARTS-1:0] flush_seen_next;
  logic [HARTS-1:0][2:0] flush_remaining_next;

  logic [HARTS-1:0] drained_kept;
  logic [HARTS-1:0] drained_after_pop;

  assign flush_clear = mark & flush_ready;

  for (genvar h = 0; h < HARTS; h++) begin : g_drain
    assign drained_kept[h] = flush_done_held[h] ? packets[h] == 3'd0 : flush_drained[h];
    assign drained_after_pop[h] = flush_done_held[h] ? packets[h] == 3'd1 : flush_remaining[h] <= 3'd1;
  end
  assign flush_active_next = flush_clear ? 1'b0 : flush_active | flush_start;

  always_comb begin
    for (int h = 0; h < HARTS; h++) begin
      flush_seen_next[h] = flush_seen[h];
      flush_remaining_next[h] = flush_remaining[h];
      if (flush_clear) begin
        flush_seen_next[h] = 1'b0;
      end else if (flush_done_held[h]) begin
        flush_seen_next[h] = 1'b1;
        flush_remaining_next[h] = pop[h] ? packets[h] - 3'd1 : packets[h];
      end else if (pop[h] && !flush_drained[h]) begin
        flush_remaining_next[h] = flush_remaining[h] - 3'd1;
      end
    end
  end

  // the answer is counted a cycle after its pulse, when the packet count already holds it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_active <= 1'b0;
      flush_done_held <= '0;
      flush_seen <= '0;
      flush_remaining <= '0;
      hold <= '0;
    end else begin
      flush_done_held <= flush_done & {HARTS{flush_active | flush_start}};
      flush_active <= flush_active_next;
      flush_seen <= flush_seen_next;
      flush_remaining <= flush_remaining_next;
      // packets that arrive after the partition answered wait until the flush point is stored
      for (int h = 0; h < HARTS; h++) begin
        hold[h] <= flush_active_next && flush_seen_next[h] && (pop[h] ? drained_after_pop[h] : drained_kept[h]);
      end
    end
  end

endmodule
