module te_jump_cache
  import te_pkg::*;
  import te_part_pkg::*;
(
  input  logic                      enc_clk,
  input  logic                      enc_reset_n,
  input  logic                      scan_en,
  input  logic                      advance,

  input  logic                      read_enable,
  input  logic [JTC_INDEX_BITS-1:0] read_index,

  input  logic                      active,
  input  logic                      sync,
  input  logic                      served,
  input  logic [JTC_INDEX_BITS-1:0] index,
  input  logic [JTC_TAG_BITS-1:0]   tag,
  input  te_address_t               target,

  output logic                      hit
);

  logic [63:0] ram_data;
  logic [63:0] entry;
  logic [63:0] current;
  logic [JTC_ENTRIES-1:0] entry_valid;
  logic current_valid;
  logic write;
  logic bypass_valid;
  logic bypass_hit;
  logic [JTC_INDEX_BITS-1:0] bypass_index;
  logic [63:0] bypass_entry;

  assign entry = {tag, target};

  te_jtc_ram u_ram (
    .clk(enc_clk),
    .read_enable(read_enable),
    .read_index(read_index),
    .read_data(ram_data),
    .write_enable(advance && write),
    .write_index(index),
    .write_data(entry)
  );

  // a sync group sees every entry invalid
  assign bypass_hit = bypass_valid && bypass_index == index && !sync;
  assign current = bypass_hit ? bypass_entry : ram_data;
  assign current_valid = bypass_hit || (entry_valid[index] && !sync);
  assign hit = current_valid && current == entry;
  assign write = active && served && !hit;

  logic bypass_clk;

  te_clock_gate u_bypass_gate (
    .clk(enc_clk),
    .enable(advance && write),
    .test_enable(scan_en),
    .gated_clk(bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_index <= index;
    bypass_entry <= entry;
  end

  always_ff @(posedge enc_clk) begin
    if (!enc_reset_n) begin
      bypass_valid <= 1'b0;
    end else if (advance) begin
      bypass_valid <= write;
    end
  end

  always_ff @(posedge enc_clk) begin
    if (!enc_reset_n) begin
      entry_valid <= '0;
    end else if (advance && active) begin
      for (int e = 0; e < JTC_ENTRIES; e++) begin
        entry_valid[e] <= (entry_valid[e] && !sync) || (write && index == JTC_INDEX_BITS'(e));
      end
    end
  end

endmodule
