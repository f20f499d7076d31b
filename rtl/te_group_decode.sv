module te_group_decode
  import te_pkg::*;
  import te_part_pkg::*;
(
  input  logic                                      enc_clk,
  input  logic                                      enc_reset_n,
  input  logic                                      scan_en,
  input  logic                                      advance,

  input  logic                                      cfg_bp_enable,
  input  logic                                      cfg_jtc_enable,
  input  logic                                      cfg_ras_enable,
  input  logic [15:0]                               cfg_sync_interval,
  input  logic                                      cfg_sync,

  input  logic                                      item_valid,
  input  te_item_t                                  item,

  output logic [COUNTER_BANKS-1:0]                  counter_read,
  output logic [COUNTER_BANKS-1:0][ROW_BITS-1:0]    counter_row,
  output logic                                      cache_read,
  output logic [JTC_INDEX_BITS-1:0]                 cache_index,

  output logic                                      decoded_valid,
  output te_decoded_t                               decoded,

  output logic [31:0]                               status_groups,
  output logic [31:0]                               status_dropped
);

  logic stream_open;
  logic [REASON_BITS-1:0] reasons_pending;
  logic [2:0] enables;
  logic [15:0] since_sync;
  logic [15:0] since_next;
  logic periodic_due;
  logic request;
  te_address_t last_resume;
  logic [1:0] last_priv;
  logic last_virt;

  logic is_group;
  logic [2:0] cfg_enables;
  logic overflow;
  logic periodic;
  logic config_change;
  logic sync;
  logic [REASON_BITS-1:0] reasons;
  logic [2:0] group_enables;

  assign is_group = item_valid && !item.token;
  assign cfg_enables = {cfg_bp_enable, cfg_jtc_enable, cfg_ras_enable};

  // sync decision
  assign overflow = item.dropped != '0;
  assign periodic = periodic_due;
  assign config_change = cfg_enables != enables;
  assign sync = !stream_open || item.enabled || overflow || periodic || config_change || request;

  always_comb begin
    reasons = reasons_pending;
    reasons[REASON_OVERFLOW] = overflow;
    reasons[REASON_ENABLE] = item.enabled;
    reasons[REASON_CONFIG] = config_change;
    reasons[REASON_PERIODIC] = periodic;
    reasons[REASON_REQUEST] = request;
  end

  // a sync group already runs with the enables that it reports
  assign group_enables = sync ? cfg_enables : enables;

  // slots and predictor requests
  logic [SLOTS-1:0][2:0] slot_class;
  logic [SLOTS-1:0] slot_second;
  logic [SLOTS-1:0] slot_taken;
  te_address_t [SLOTS-1:0] slot_next;
  te_address_t point;
  te_address_t resume;
  logic [1:0] branch_served;
  logic [1:0][BANK_BITS-1:0] branch_bank;
  logic [1:0][ROW_BITS-1:0] branch_row;
  logic [1:0][COLUMN_BITS-1:0] branch_column;
  logic [1:0] branch_taken;
  logic cache_served;
  logic [JTC_TAG_BITS-1:0] cache_tag;
  te_address_t cache_target;
  logic [1:0] stack_served;
  logic [1:0] stack_push;
  te_address_t [1:0] stack_value;

  te_slot_decode u_slots (
    .group(item.group),
    .bp_enable(group_enables[2]),
    .jtc_enable(group_enables[1]),
    .ras_enable(group_enables[0]),
    .slot_class(slot_class),
    .slot_second(slot_second),
    .slot_taken(slot_taken),
    .slot_next(slot_next),
    .point(point),
    .resume(resume),
    .branch_served(branch_served),
    .branch_bank(branch_bank),
    .branch_row(branch_row),
    .branch_column(branch_column),
    .branch_taken(branch_taken),
    .cache_served(cache_served),
    .cache_index(cache_index),
    .cache_tag(cache_tag),
    .cache_target(cache_target),
    .stack_served(stack_served),
    .stack_push(stack_push),
    .stack_value(stack_value)
  );

  // macro reads on advance only
  logic [COUNTER_BANKS-1:0] bank_first;
  logic [COUNTER_BANKS-1:0] bank_second;

  for (genvar bank = 0; bank < COUNTER_BANKS; bank++) begin : g_read
    assign bank_first[bank] = branch_served[0] && branch_bank[0] == bank;
    assign bank_second[bank] = branch_served[1] && branch_bank[1] == bank;
    assign counter_read[bank] = advance && is_group && (bank_first[bank] || bank_second[bank]);
    assign counter_row[bank] = bank_first[bank] ? branch_row[0] : branch_row[1];
  end

  assign cache_read = advance && is_group && cache_served;

  // stream state, in program order
  always_ff @(posedge enc_clk) begin
    if (!enc_reset_n) begin
      stream_open <= 1'b0;
      reasons_pending <= '0;
      reasons_pending[REASON_ENC_RESET] <= 1'b1;
      enables <= 3'b111;
      request <= 1'b0;
    end else begin
      if (advance && is_group) begin
        stream_open <= 1'b1;
        if (sync) begin
          reasons_pending <= '0;
          enables <= cfg_enables;
        end
      end else if (advance && item_valid) begin
        if (item.end_stream) begin
          stream_open <= 1'b0;
        end
        if (item.hart_reset) begin
          reasons_pending[REASON_HART_RESET] <= 1'b1;
        end
      end

      if (cfg_sync) begin
        request <= 1'b1;
      end else if (advance && is_group && sync) begin
        request <= 1'b0;
      end
    end
  end

  // Groups since the last sync. The interval is compared with the held and
  // the stepped count in parallel, and the sync decision only picks a result.
  logic [15:0] since_step;
  logic since_step_carry;
  logic [15:0] unused_held_difference;
  logic [15:0] unused_step_difference;
  logic held_reached;
  logic step_reached;
  logic first_reached;
  logic interval_reached;

  te_adder #(.WIDTH(16)) u_since_step (
    .a(since_sync),
    .b('0),
    .carry_in(1'b1),
    .sum(since_step),
    .carry_out(since_step_carry)
  );

  te_adder #(.WIDTH(16)) u_held_compare (
    .a(since_sync),
    .b(~cfg_sync_interval),
    .carry_in(1'b1),
    .sum(unused_held_difference),
    .carry_out(held_reached)
  );

  te_adder #(.WIDTH(16)) u_step_compare (
    .a(since_step),
    .b(~cfg_sync_interval),
    .carry_in(1'b1),
    .sum(unused_step_difference),
    .carry_out(step_reached)
  );

  assign first_reached = cfg_sync_interval[15:1] == '0;

  always_comb begin
    if (!(advance && is_group)) begin
      since_next = since_sync;
      interval_reached = held_reached;
    end else if (sync) begin
      since_next = 16'd1;
      interval_reached = first_reached;
    end else if (since_step_carry) begin
      since_next = since_sync;
      interval_reached = held_reached;
    end else begin
      since_next = since_step;
      interval_reached = step_reached;
    end
  end

  always_ff @(posedge enc_clk) begin
    if (!enc_reset_n) begin
      since_sync <= '0;
      periodic_due <= 1'b0;
    end else begin
      since_sync <= since_next;
      periodic_due <= cfg_sync_interval != '0 && interval_reached;
    end
  end

  // last group, for token packets
  logic last_clk;

  te_clock_gate u_last_gate (
    .clk(enc_clk),
    .enable(!enc_reset_n || (advance && is_group)),
    .test_enable(scan_en),
    .gated_clk(last_clk)
  );

  always_ff @(posedge last_clk) begin
    if (!enc_reset_n) begin
      last_resume <= '0;
      last_priv <= '0;
      last_virt <= 1'b0;
    end else begin
      last_resume <= resume;
      last_priv <= item.group[G_PRIV_LSB +: 2];
      last_virt <= item.group[G_VIRT];
    end
  end

  // E1 register
  te_decoded_t decoded_next;

  always_comb begin
    decoded_next.info.token = item.token;
    decoded_next.info.count_packet = item.token && stream_open && (item.end_stream || item.flush);
    decoded_next.info.count_reason = item.end_stream ? COUNT_END : COUNT_FLUSH;
    decoded_next.info.flush_done = item.token && item.flush_done;
    decoded_next.info.sync = !item.token && sync;
    decoded_next.info.reasons = reasons;
    decoded_next.info.dropped = item.dropped;
    decoded_next.info.enables = group_enables;
    decoded_next.info.priv = item.token ? last_priv : item.group[G_PRIV_LSB +: 2];
    decoded_next.info.virt = item.token ? last_virt : item.group[G_VIRT];
    decoded_next.info.trap = !item.token && item.group[G_TRAP];
    // A trap token reports the handler, which its group left in last_resume,
    // and takes the cause from that group, in E1 as the token arrives.
    decoded_next.info.trap_interrupt = item.trap ? decoded.info.trap_interrupt : item.group[G_INTERRUPT];
    decoded_next.info.cause = item.trap ? decoded.info.cause : item.group[G_CAUSE_LSB +: 7];
    decoded_next.info.address = item.group[G_ADDR_LSB +: ADDR_BITS];
    decoded_next.info.trap_token = item.token && item.trap;
    decoded_next.info.tail = item.token ? last_resume : point;
    decoded_next.slot_class = item.token ? '0 : slot_class;
    decoded_next.slot_second = slot_second;
    decoded_next.slot_taken = slot_taken;
    decoded_next.slot_next = slot_next;
    decoded_next.branch_bank = branch_bank;
    decoded_next.branch_column = branch_column;
    for (int k = 0; k < 2; k++) begin
      decoded_next.branch_column_select[k] = COUNTER_COLUMNS'(1) << branch_column[k];
    end
    decoded_next.bank_first = item.token ? '0 : bank_first;
    decoded_next.bank_second = item.token ? '0 : bank_second;
    decoded_next.bank_row = counter_row;
    decoded_next.branch_taken = branch_taken;
    decoded_next.cache_served = !item.token && cache_served;
    decoded_next.cache_index = cache_index;
    decoded_next.cache_tag = cache_tag;
    decoded_next.cache_target = cache_target;
    decoded_next.stack_served = item.token ? 2'b00 : stack_served;
    decoded_next.stack_push = stack_push;
    decoded_next.stack_value = stack_value;
  end

  logic decoded_clk;

  te_clock_gate u_gate (
    .clk(enc_clk),
    .enable(advance && item_valid),
    .test_enable(scan_en),
    .gated_clk(decoded_clk)
  );

  always_ff @(posedge decoded_clk) begin
    decoded <= decoded_next;
  end

  always_ff @(posedge enc_clk) begin
    if (!enc_reset_n) begin
      decoded_valid <= 1'b0;
    end else if (advance) begin
      decoded_valid <= item_valid;
    end
  end

  // status counters
  logic [31:0] groups_next;
  logic [31:0] dropped_next;
  logic unused_groups_carry;
  logic unused_dropped_carry;

  te_adder #(.WIDTH(32)) u_groups (
    .a(status_groups),
    .b('0),
    .carry_in(1'b1),
    .sum(groups_next),
    .carry_out(unused_groups_carry)
  );

  te_adder #(.WIDTH(32)) u_dropped (
    .a(status_dropped),
    .b(32'(item.dropped)),
    .carry_in(1'b0),
    .sum(dropped_next),
    .carry_out(unused_dropped_carry)
  );

  always_ff @(posedge enc_clk) begin
    if (!enc_reset_n) begin
      status_groups <= '0;
      status_dropped <= '0;
    end else if (advance && is_group) begin
      status_groups <= groups_next;
      status_dropped <= dropped_next;
    end
  end

endmodule
