module te_retire_fifo
  import te_pkg::*;
  import te_part_pkg::*;
(
  input  logic                  hart_clk,
  input  logic                  hart_reset_n,
  input  logic                  enc_rst_n,
  input  logic                  enc_clk,
  input  logic                  enc_reset_n,
  input  logic                  hart_rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,

  input  logic                  retire_valid,
  input  logic [GROUP_BITS-1:0] retire_data,

  input  logic                  enc_ready,
  input  logic                  read,
  output logic                  hart_in_reset,
  output logic                  not_empty,
  output logic [ENTRY_BITS-1:0] read_data
);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer_enc;
  logic [POINTER_BITS-1:0] read_pointer_hart;
  wire [FIFO_DEPTH-1:0][ENTRY_BITS-1:0] storage;

  function automatic logic [POINTER_BITS-1:0] gray_to_binary(logic [POINTER_BITS-1:0] gray);
    for (int i = 0; i < POINTER_BITS; i++) begin
      gray_to_binary[i] = ^(gray >> i);
    end
  endfunction

  function automatic logic [POINTER_BITS-1:0] gray_increment(logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary = gray_to_binary(gray) + 1'b1;
    gray_increment = binary ^ (binary >> 1);
  endfunction

  // hart side
  logic enc_running;
  logic enc_ready_hart;
  logic full;
  logic write;
  logic lost;
  logic [POINTER_BITS-1:0] write_binary;
  logic [DROP_BITS-1:0] drop_count;

  // The encoder reset stops writes as it asserts, so no group is taken into
  // the FIFO that it empties; its release is synchronized.
  te_reset_sync u_enc_reset_hart (
    .clk(hart_clk),
    .rst_n_in(enc_rst_n),
    .test_mode(test_mode),
    .rst_n_out(enc_running)
  );

  te_sync u_ready_to_hart (
    .clk(hart_clk),
    .async_in(enc_ready),
    .sync_out(enc_ready_hart)
  );

  te_sync #(.WIDTH(POINTER_BITS)) u_read_pointer_to_hart (
    .clk(hart_clk),
    .async_in(read_pointer),
    .sync_out(read_pointer_hart)
  );

  assign full = write_pointer == {~read_pointer_hart[POINTER_BITS-1:POINTER_BITS-2], read_pointer_hart[POINTER_BITS-3:0]};
  assign write = retire_valid && hart_reset_n && enc_running && enc_ready_hart && !full;
  assign lost = retire_valid && hart_reset_n && !write;
  assign write_binary = gray_to_binary(write_pointer);

  // The write pointer moves only on writes and is cleared only while the
  // encoder reset is seen. A hart reset leaves it alone, and the encoder side
  // empties the FIFO by following it. It is kept in Gray code only, so a write
  // enable that goes metastable on an asynchronous hart reset moves one bit.
  always_ff @(posedge hart_clk) begin
    if (!enc_running) begin
      write_pointer <= '0;
    end else if (write) begin
      write_pointer <= gray_increment(write_pointer);
    end
  end

  always_ff @(posedge hart_clk) begin
    if (!hart_reset_n) begin
      drop_count <= '0;
    end else if (write) begin
      drop_count <= '0;
    end else if (lost && drop_count != '1) begin
      drop_count <= drop_count + 1'b1;
    end
  end

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = write && write_binary[POINTER_BITS-2:0] == entry;

    te_clock_gate u_gate (
      .clk(hart_clk),
      .enable(entry_write),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [ENTRY_BITS-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= {drop_count, retire_data};
    end

    assign storage[entry] = stored;
  end

  // encoder side
  logic hart_running;

  te_sync u_hart_reset_to_enc (
    .clk(enc_clk),
    .async_in(hart_rst_n),
    .sync_out(hart_running)
  );

  te_sync #(.WIDTH(POINTER_BITS)) u_write_pointer_to_enc (
    .clk(enc_clk),
    .async_in(write_pointer),
    .sync_out(write_pointer_enc)
  );

  assign hart_in_reset = !hart_running;

  // read pointer
  always_ff @(posedge enc_clk) begin
    if (!enc_reset_n) begin
      read_pointer <= '0;
    end else if (!hart_running) begin
      read_pointer <= write_pointer_enc;
    end else if (read) begin
      read_pointer <= gray_increment(read_pointer);
    end
  end

  logic [POINTER_BITS-1:0] read_binary;

  assign read_binary = gray_to_binary(read_pointer);
  assign not_empty = read_pointer != write_pointer_enc;

  always_comb begin
    read_data = '0;
    for (int e = 0; e < FIFO_DEPTH; e++) begin
      if (read_binary[POINTER_BITS-2:0] == (POINTER_BITS-1)'(e)) begin
        read_data = read_data | storage[e];
      end
    end
  end

endmodule
