module te_slot_decode
  import te_pkg::*;
  import te_part_pkg::*;
(
  input  logic [GROUP_BITS-1:0]       group,
  input  logic                        bp_enable,
  input  logic                        jtc_enable,
  input  logic                        ras_enable,

  output logic [SLOTS-1:0][2:0]       slot_class,
  output logic [SLOTS-1:0]            slot_second,
  output logic [SLOTS-1:0]            slot_taken,
  output te_address_t [SLOTS-1:0]     slot_next,
  output te_address_t                 point,
  output te_address_t                 resume,

  output logic [1:0]                  branch_served,
  output logic [1:0][BANK_BITS-1:0]   branch_bank,
  output logic [1:0][ROW_BITS-1:0]    branch_row,
  output logic [1:0][COLUMN_BITS-1:0] branch_column,
  output logic [1:0]                  branch_taken,

  output logic                        cache_served,
  output logic [JTC_INDEX_BITS-1:0]   cache_index,
  output logic [JTC_TAG_BITS-1:0]     cache_tag,
  output te_address_t                 cache_target,

  output logic [1:0]                  stack_served,
  output logic [1:0]                  stack_push,
  output te_address_t [1:0]           stack_value
);

  logic [2:0] count;
  te_address_t address;
  te_address_t [1:0] target;
  logic [SLOTS-1:0] active;
  logic [SLOTS-1:0][2:0] kind;
  logic [SLOTS-1:0][1:0] size;

  assign count = group[G_COUNT_LSB +: 3];
  assign address = group[G_ADDR_LSB +: ADDR_BITS];
  assign target[0] = group[G_TARGET0_LSB +: ADDR_BITS];
  assign target[1] = group[G_TARGET1_LSB +: ADDR_BITS];

  for (genvar i = 0; i < SLOTS; i++) begin : g_field
    assign kind[i] = group[G_SLOT_LSB + SLOT_BITS * i + S_KIND_LSB +: 3];
    assign size[i] = group[G_SLOT_LSB + SLOT_BITS * i + S_SIZE_LSB +: 2];
    assign slot_taken[i] = group[G_SLOT_LSB + SLOT_BITS * i + S_TAKEN];
    assign active[i] = count > 3'(i);
  end

  // targets used before each slot
  logic [SLOTS:0] after_first;
  logic [SLOTS:0] after_second;

  always_comb begin
    after_first[0] = 1'b0;
    after_second[0] = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (active[i] && slot_taken[i]) begin
        after_first[i+1] = 1'b1;
        after_second[i+1] = after_first[i];
      end else begin
        after_first[i+1] = after_first[i];
        after_second[i+1] = after_second[i];
      end
    end
  end

  // halfwords since the base, summed per run in parallel
  logic [SLOTS-1:0][4:0] offset;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic [SLOTS:0][4:0] run;

      for (int start = 0; start <= SLOTS; start++) begin
        run[start] = 5'd0;
        for (int m = 0; m < SLOTS; m++) begin
          if (m >= start && m < i) begin
            run[start] = run[start] + 5'(size[m]) + 5'd1;
          end
        end
      end
      offset[i] = run[0];
      for (int m = 0; m < SLOTS; m++) begin
        if (m < i && active[m] && slot_taken[m]) begin
          offset[i] = run[m+1];
        end
      end
    end
  end

  // Each fall-through address is one add from its base, to keep the adders
  // from chaining. A slot's address is the previous slot's next address.
  te_address_t [SLOTS-1:0] base;
  te_address_t [SLOTS-1:0] slot_address;
  te_address_t [SLOTS-1:0] sequential;

  for (genvar i = 0; i < SLOTS; i++) begin : g_address
    logic unused_carry;

    assign base[i] = after_second[i] ? target[1] : after_first[i] ? target[0] : address;

    te_adder #(.WIDTH(ADDR_BITS)) u_sequential (
      .a(base[i]),
      .b(ADDR_BITS'(5'(offset[i] + 5'(size[i]) + 5'd1))),
      .carry_in(1'b0),
      .sum(sequential[i]),
      .carry_out(unused_carry)
    );

    assign slot_next[i] = !slot_taken[i] ? sequential[i] : after_first[i] ? target[1] : target[0];
    if (i == 0) begin : g_first
      assign slot_address[i] = address;
    end else begin : g_later
      assign slot_address[i] = slot_next[i-1];
    end
  end

  // The counter row hashes the bits above 6, so it is taken from the base and
  // from the base plus 128, chosen by the carry out of the low seven bits.
  // This keeps the 47-bit adds off the path to the macro read address.
  te_address_t [2:0] base_choice;
  logic [2:0][ROW_BITS-1:0] base_row;
  logic [2:0][ROW_BITS-1:0] base_row_up;

  assign base_choice[0] = address;
  assign base_choice[1] = target[0];
  assign base_choice[2] = target[1];

  for (genvar k = 0; k < 3; k++) begin : g_base_row
    te_address_t stepped;
    logic unused_carry;

    te_adder #(.WIDTH(ADDR_BITS - 7)) u_step (
      .a(base_choice[k][ADDR_BITS-1:7]),
      .b('0),
      .carry_in(1'b1),
      .sum(stepped[ADDR_BITS-1:7]),
      .carry_out(unused_carry)
    );

    assign stepped[6:0] = base_choice[k][6:0];
    assign base_row[k] = row_hash(base_choice[k]);
    assign base_row_up[k] = row_hash(stepped);
  end

  logic [SLOTS-1:0][1:0] choice;
  logic [SLOTS-1:0][7:0] slot_low;
  logic [SLOTS-1:0][ROW_BITS-1:0] slot_row;

  for (genvar i = 0; i < SLOTS; i++) begin : g_low
    te_address_t chosen;

    assign choice[i] = after_second[i] ? 2'd2 : after_first[i] ? 2'd1 : 2'd0;
    assign chosen = base_choice[choice[i]];

    te_adder #(.WIDTH(7)) u_low (
      .a(chosen[6:0]),
      .b(7'(offset[i])),
      .carry_in(1'b0),
      .sum(slot_low[i][6:0]),
      .carry_out(slot_low[i][7])
    );

    assign slot_row[i] = slot_low[i][7] ? base_row_up[choice[i]] : base_row[choice[i]];
  end

  te_address_t handler;

  assign handler = after_first[SLOTS] ? target[1] : target[0];

  // the first instruction that did not retire, where a trap is taken
  always_comb begin
    if (count == 3'd0) begin
      point = address;
    end else begin
      point = slot_next[count[1:0] - 2'd1];
    end
  end

  assign resume = group[G_TRAP] ? handler : point;

  // branches
  logic [1:0] branch_valid;
  logic [1:0][1:0] branch_slot;
  logic [SLOTS-1:0] branch_order;

  always_comb begin
    branch_valid = 2'b00;
    branch_slot = '0;
    branch_order = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (active[i] && kind[i] == KIND_BRANCH) begin
        if (!branch_valid[0]) begin
          branch_valid[0] = 1'b1;
          branch_slot[0] = 2'(i);
        end else if (!branch_valid[1]) begin
          branch_valid[1] = 1'b1;
          branch_slot[1] = 2'(i);
          branch_order[i] = 1'b1;
        end
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_branch
    logic [7:0] low;

    assign low = slot_low[branch_slot[k]];
    assign branch_column[k] = low[4:0];
    assign branch_bank[k] = low[6:5];
    assign branch_row[k] = slot_row[branch_slot[k]];
    assign branch_taken[k] = slot_taken[branch_slot[k]];
  end

  // second branch, own bank or same row
  assign branch_served[0] = bp_enable && branch_valid[0];
  assign branch_served[1] = bp_enable && branch_valid[1] && (branch_bank[1] != branch_bank[0] || branch_row[1] == branch_row[0]);

  // jump target cache, first indirect jump or call only
  logic cache_valid;
  logic [1:0] cache_slot;
  logic [SLOTS-1:0] cache_first;

  always_comb begin
    cache_valid = 1'b0;
    cache_slot = '0;
    cache_first = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (active[i] && (kind[i] == KIND_IJUMP || kind[i] == KIND_ICALL) && !cache_valid) begin
        cache_valid = 1'b1;
        cache_slot = 2'(i);
        cache_first[i] = 1'b1;
      end
    end
  end

  // cache index from a short add
  te_address_t cache_address;
  te_address_t cache_base;
  logic [11:0] cache_low;
  logic unused_cache_carry;

  assign cache_address = slot_address[cache_slot];
  assign cache_base = base_choice[choice[cache_slot]];

  te_adder #(.WIDTH(12)) u_cache_low (
    .a(cache_base[11:0]),
    .b(12'(offset[cache_slot])),
    .carry_in(1'b0),
    .sum(cache_low),
    .carry_out(unused_cache_carry)
  );

  assign cache_index = cache_low[5:0] ^ cache_low[11:6];
  assign cache_tag = cache_address[28:12];
  assign cache_target = slot_next[cache_slot];
  assign cache_served = jtc_enable && cache_valid;

  // return stack, two operations in program order
  logic [1:0] stack_valid;
  logic [1:0][1:0] stack_slot;
  logic [SLOTS-1:0] stack_first;
  logic [SLOTS-1:0] stack_second;

  always_comb begin
    stack_valid = 2'b00;
    stack_slot = '0;
    stack_first = '0;
    stack_second = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (active[i] && (kind[i] == KIND_CALL || kind[i] == KIND_ICALL || kind[i] == KIND_RETURN)) begin
        if (!stack_valid[0]) begin
          stack_valid[0] = 1'b1;
          stack_slot[0] = 2'(i);
          stack_first[i] = 1'b1;
        end else if (!stack_valid[1]) begin
          stack_valid[1] = 1'b1;
          stack_slot[1] = 2'(i);
          stack_second[i] = 1'b1;
        end
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_stack
    assign stack_served[k] = ras_enable && stack_valid[k];
    assign stack_push[k] = kind[stack_slot[k]] != KIND_RETURN;
    assign stack_value[k] = stack_push[k] ? sequential[stack_slot[k]] : slot_next[stack_slot[k]];
  end

  // classes
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_class[i] = CLASS_NONE;
      slot_second[i] = 1'b0;
      if (active[i]) begin
        case (kind[i])
          KIND_BRANCH: begin
            slot_second[i] = branch_order[i];
            if ((branch_slot[0] == 2'(i) && branch_served[0]) || (branch_order[i] && branch_served[1])) begin
              slot_class[i] = CLASS_BRANCH;
            end else begin
              slot_class[i] = CLASS_BRANCH_UNPREDICTED;
            end
          end
          KIND_IJUMP, KIND_ICALL: begin
            if (cache_first[i] && jtc_enable) begin
              slot_class[i] = CLASS_CACHE;
            end else begin
              slot_class[i] = CLASS_TARGET_UNPREDICTED;
            end
          end
          KIND_RETURN: begin
            slot_second[i] = stack_second[i];
            if ((stack_first[i] || stack_second[i]) && ras_enable) begin
              slot_class[i] = CLASS_RETURN;
            end else begin
              slot_class[i] = CLASS_TARGET_UNPREDICTED;
            end
          end
          KIND_XRET: begin
            slot_class[i] = CLASS_XRET;
          end
          default: begin
            slot_class[i] = CLASS_NONE;
          end
        endcase
      end
    end
  end

endmodule
