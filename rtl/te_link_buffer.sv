module te_link_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        link_valid,
  output logic        link_ready,
  input  logic [63:0] link_data,
  input  logic        link_last,

  output logic        head_valid,
  output logic        head_long,
  output logic [63:0] head_flit0,
  output logic [63:0] head_flit1,
  input  logic        pop,
  output logic [2:0]  packets
);

  localparam int DEPTH = 4;

  logic [1:0] write_index;
  logic [1:0] read_index;
  logic [2:0] count;
  logic       push;
  logic [2:0] count_next;
  logic [2:0] packets_next;
  logic [DEPTH-1:0][63:0] entry_data;
  logic [DEPTH-1:0]       entry_last;
  logic [DEPTH-1:0] entry_clk;

  assign push = link_valid & link_ready;

  // flit storage, one gated entry per slot
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    te_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && write_index == 2'(i)),
      .test_enable(test_enable),
      .gated_clk(entry_clk[i])
    );

    logic [63:0] slot_data;
    logic        slot_last;

    always_ff @(posedge entry_clk[i]) begin
      slot_data <= link_data;
      slot_last <= link_last;
    end

    assign entry_data[i] = slot_data;
    assign entry_last[i] = slot_last;
  end

  // head packet
  logic [1:0] next_index;

  assign next_index = read_index + 2'd1;
  assign head_long = !entry_last[read_index];
  assign head_flit0 = entry_data[read_index];
  assign head_flit1 = entry_data[next_index];

  // occupancy, with the late pop applied by the last mux
  logic [2:0] count_kept;
  logic [2:0] packets_kept;
  logic [1:0] read_step;

  assign count_kept = count + {2'd0, push};
  assign packets_kept = packets + {2'd0, push & link_last};
  assign read_step = head_long ? 2'd2 : 2'd1;
  assign count_next = pop ? count_kept - {1'b0, read_step} : count_kept;
  assign packets_next = pop ? packets_kept - 3'd1 : packets_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      packets <= '0;
      head_valid <= 1'b0;
      link_ready <= 1'b0;
    end else begin
      write_index <= write_index + {1'b0, push};
      if (pop) begin
        read_index <= read_index + read_step;
      end
      count <= count_next;
      packets <= packets_next;
      head_valid <= pop ? packets_kept > 3'd1 : packets_kept != 3'd0;
      // ready is registered, so it is dropped one flit before the buffer fills
      link_ready <= !(count == 3'(DEPTH) || (count == 3'(DEPTH - 1) && push)) || pop;
    end
  end

endmodule
