module te_return_stack
  import te_pkg::*;
  import te_part_pkg::*;
(
  input  logic              enc_clk,
  input  logic              enc_reset_n,
  input  logic              scan_en,
  input  logic              advance,

  input  logic              active,
  input  logic              sync,
  input  logic [1:0]        served,
  input  logic [1:0]        push,
  input  te_address_t [1:0] value,

  output logic [1:0]        hit
);

  localparam logic [STACK_COUNT_BITS-1:0] FULL = STACK_COUNT_BITS'(RAS_DEPTH);

  function automatic logic [RAS_DEPTH-1:0] rotate_up(logic [RAS_DEPTH-1:0] select);
    rotate_up = {select[RAS_DEPTH-2:0], select[RAS_DEPTH-1]};
  endfunction

  function automatic logic [RAS_DEPTH-1:0] rotate_down(logic [RAS_DEPTH-1:0] select);
    rotate_down = {select[0], select[RAS_DEPTH-1:1]};
  endfunction

  // the top of the stack is kept one-hot, so reads are AND-OR trees
  te_address_t [RAS_DEPTH-1:0] entry;
  logic [RAS_DEPTH-1:0] top;
  logic [STACK_COUNT_BITS-1:0] depth;

  te_address_t top_entry;
  te_address_t below_entry;

  always_comb begin
    top_entry = '0;
    below_entry = '0;
    for (int e = 0; e < RAS_DEPTH; e++) begin
      top_entry = top_entry | (entry[e] & {ADDR_BITS{top[e]}});
      below_entry = below_entry | (entry[e] & {ADDR_BITS{top[(e + 1) % RAS_DEPTH]}});
    end
  end

  // first operation
  logic [STACK_COUNT_BITS-1:0] depth_start;
  logic push_first;
  logic pop_first;
  logic [RAS_DEPTH-1:0] top_first;
  logic [STACK_COUNT_BITS-1:0] depth_first;

  assign depth_start = sync ? '0 : depth;
  assign push_first = served[0] && push[0];
  assign pop_first = served[0] && !push[0];
  assign hit[0] = pop_first && depth_start != '0 && top_entry == value[0];

  always_comb begin
    top_first = top;
    depth_first = depth_start;
    if (push_first) begin
      top_first = rotate_up(top);
      depth_first = (depth_start == FULL) ? FULL : depth_start + 1'b1;
    end else if (pop_first && depth_start != '0) begin
      top_first = rotate_down(top);
      depth_first = depth_start - 1'b1;
    end
  end

  // second operation sees the first one
  te_address_t second_entry;
  logic push_second;
  logic pop_second;
  logic [RAS_DEPTH-1:0] top_second;
  logic [STACK_COUNT_BITS-1:0] depth_second;

  assign push_second = served[1] && push[1];
  assign pop_second = served[1] && !push[1];

  always_comb begin
    if (push_first) begin
      second_entry = value[0];
    end else if (pop_first) begin
      second_entry = below_entry;
    end else begin
      second_entry = top_entry;
    end
  end

  assign hit[1] = pop_second && depth_first != '0 && second_entry == value[1];

  always_comb begin
    top_second = top_first;
    depth_second = depth_first;
    if (push_second) begin
      top_second = rotate_up(top_first);
      depth_second = (depth_first == FULL) ? FULL : depth_first + 1'b1;
    end else if (pop_second && depth_first != '0) begin
      top_second = rotate_down(top_first);
      depth_second = depth_first - 1'b1;
    end
  end

  always_ff @(posedge enc_clk) begin
    if (!enc_reset_n) begin
      top <= RAS_DEPTH'(1);
      depth <= '0;
    end else if (advance && active) begin
      top <= top_second;
      depth <= depth_second;
    end
  end

  // The two writes of a group go to neighbouring entries, so the entries
  // take their data from three ports by position instead of each having its
  // own multiplexer. Port 2 is the last entry of an odd-sized stack.
  function automatic int entry_port(int e);
    entry_port = (RAS_DEPTH % 2 == 1 && e == RAS_DEPTH - 1) ? 2 : e % 2;
  endfunction

  te_address_t [2:0] port;

  for (genvar p = 0; p < 3; p++) begin : g_port
    logic first_here;

    always_comb begin
      first_here = 1'b0;
      for (int e = 0; e < RAS_DEPTH; e++) begin
        if (entry_port(e) == p) begin
          first_here = first_here | top_first[e];
        end
      end
    end

    assign port[p] = (push_first && first_here) ? value[0] : value[1];
  end

  // entries, each on its own gated clock
  for (genvar e = 0; e < RAS_DEPTH; e++) begin : g_entry
    logic write_first;
    logic write_second;
    logic entry_clk;
    te_address_t stored;

    assign write_first = push_first && top_first[e];
    assign write_second = push_second && top_second[e];

    te_clock_gate u_gate (
      .clk(enc_clk),
      .enable(advance && active && (write_first || write_second)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= port[entry_port(e)];
    end

    assign entry[e] = stored;
  end

endmodule
