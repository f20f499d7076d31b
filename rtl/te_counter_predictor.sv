module te_counter_predictor
  import te_pkg::*;
  import te_part_pkg::*;
(
  input  logic                                   enc_clk,
  input  logic                                   enc_reset_n,
  input  logic                                   scan_en,
  input  logic                                   advance,

  input  logic [COUNTER_BANKS-1:0]               read_enable,
  input  logic [COUNTER_BANKS-1:0][ROW_BITS-1:0] read_row,

  input  logic                                   active,
  input  logic                                   sync,
  input  logic [COUNTER_BANKS-1:0]               bank_first,
  input  logic [COUNTER_BANKS-1:0]               bank_second,
  input  logic [COUNTER_BANKS-1:0][ROW_BITS-1:0] bank_row,
  input  logic [1:0][BANK_BITS-1:0]              bank,
  input  logic [1:0][COLUMN_BITS-1:0]            column,
  input  logic [1:0][COUNTER_COLUMNS-1:0]        column_select,
  input  logic [1:0]                             taken,

  output logic [1:0]                             hit
);

  logic [COUNTER_BANKS-1:0][63:0] ram_data;
  logic [COUNTER_BANKS-1:0] first;
  logic [COUNTER_BANKS-1:0] second;
  logic [COUNTER_BANKS-1:0] write;
  logic [COUNTER_BANKS-1:0][ROW_BITS-1:0] write_row;
  logic [COUNTER_BANKS-1:0] stored_valid;
  logic [COUNTER_BANKS-1:0] bypass_hit;
  logic [COUNTER_BANKS-1:0] bypass_valid;
  logic [COUNTER_BANKS-1:0][1:0] bank_current;
  logic [COUNTER_BANKS-1:0][1:0] bank_second_value;
  logic same_counter;

  assign same_counter = bank[1] == bank[0] && column[1] == column[0];

  for (genvar b = 0; b < COUNTER_BANKS; b++) begin : g_bank
    logic [COUNTER_ROWS-1:0] row_select;
    logic [COUNTER_ROWS-1:0] valid_bits;
    logic [63:0] write_data;
    logic [63:0] write_mask;
    logic [COUNTER_COLUMNS-1:0] touched;
    logic [COUNTER_COLUMNS-1:0] column_mask;
    logic [ROW_BITS-1:0] last_row;
    logic last_full;
    logic [1:0] last_used;
    logic [1:0][COLUMN_BITS-1:0] last_column;
    logic [1:0][1:0] last_value;
    logic [1:0][1:0] current;
    logic [1:0] second_value;
    logic [1:0][1:0] new_value;

    te_counter_bank u_ram (
      .clk(enc_clk),
      .read_enable(read_enable[b]),
      .read_row(read_row[b]),
      .read_data(ram_data[b]),
      .write_enable(advance && write[b]),
      .write_row(write_row[b]),
      .write_data(write_data),
      .write_mask(write_mask)
    );

    // the bank decode and the row choice are registered with the group
    assign first[b] = active && bank_first[b];
    assign second[b] = active && bank_second[b];
    assign write[b] = first[b] || second[b];
    assign write_row[b] = bank_row[b];

    for (genvar r = 0; r < COUNTER_ROWS; r++) begin : g_row
      assign row_select[r] = write_row[b] == ROW_BITS'(r);
    end

    // a sync group sees every row at its initial value
    assign stored_valid[b] = (valid_bits & row_select) != '0 && !sync;
    assign bypass_hit[b] = bypass_valid[b] && last_row == write_row[b] && !sync;

    // An invalid row is written whole with 1 in its other counters. Its
    // bypass cannot hit, because the write that fills the bypass also sets
    // the valid bit.
    assign touched = ({COUNTER_COLUMNS{first[b]}} & column_select[0]) | ({COUNTER_COLUMNS{second[b]}} & column_select[1]);
    assign column_mask = stored_valid[b] ? touched : '1;

    // Bypass of the write made on the edge that read the next group's row.
    // It keeps the written counters, and whether the rest of the row was
    // written with the initial value.
    logic bypass_clk;

    te_clock_gate u_bypass_gate (
      .clk(enc_clk),
      .enable(advance && write[b]),
      .test_enable(scan_en),
      .gated_clk(bypass_clk)
    );

    always_ff @(posedge bypass_clk) begin
      last_row <= write_row[b];
      last_full <= !stored_valid[b];
      last_used <= {second[b], first[b]};
      last_column <= column;
      last_value <= new_value;
    end

    // Counters of this bank, as if both branches were in it. Each bank
    // updates its own row, so the bank choice stays off the write data.
    for (genvar k = 0; k < 2; k++) begin : g_counter
      logic [1:0] stored;
      logic newer_match;
      logic older_match;
      logic [1:0] bypassed;
      logic use_bypass;

      always_comb begin
        stored = '0;
        for (int c = 0; c < COUNTER_COLUMNS; c++) begin
          if (column_select[k][c]) begin
            stored = stored | ram_data[b][2*c +: 2];
          end
        end
      end

      assign newer_match = last_used[1] && last_column[1] == column[k];
      assign older_match = last_used[0] && last_column[0] == column[k];
      assign bypassed = newer_match ? last_value[1] : older_match ? last_value[0] : COUNTER_INIT;
      assign use_bypass = bypass_hit[b] && (newer_match || older_match || last_full);

      always_comb begin
        if (use_bypass) begin
          current[k] = bypassed;
        end else if (stored_valid[b]) begin
          current[k] = stored;
        end else begin
          current[k] = COUNTER_INIT;
        end
      end
    end

    // same counter twice, in program order
    assign second_value = same_counter ? new_value[0] : current[1];
    assign new_value[0] = counter_step(current[0], taken[0]);
    assign new_value[1] = counter_step(second_value, taken[1]);

    assign bank_current[b] = current[0];
    assign bank_second_value[b] = second_value;

    for (genvar c = 0; c < COUNTER_COLUMNS; c++) begin : g_write
      always_comb begin
        if (second[b] && column_select[1][c]) begin
          write_data[2*c +: 2] = new_value[1];
        end else if (first[b] && column_select[0][c]) begin
          write_data[2*c +: 2] = new_value[0];
        end else begin
          write_data[2*c +: 2] = COUNTER_INIT;
        end
      end

      assign write_mask[2*c +: 2] = {2{column_mask[c]}};
    end

    always_ff @(posedge enc_clk) begin
      if (!enc_reset_n) begin
        bypass_valid[b] <= 1'b0;
      end else if (advance) begin
        bypass_valid[b] <= write[b];
      end
    end

    // row valid bits
    logic valid_clk;

    te_clock_gate u_valid_gate (
      .clk(enc_clk),
      .enable(!enc_reset_n || (advance && active && (sync || write[b]))),
      .test_enable(scan_en),
      .gated_clk(valid_clk)
    );

    always_ff @(posedge valid_clk) begin
      if (!enc_reset_n) begin
        valid_bits <= '0;
      end else begin
        valid_bits <= (sync ? '0 : valid_bits) | (write[b] ? row_select : '0);
      end
    end
  end

  // hits, from the bank of each branch
  assign hit[0] = bank_current[bank[0]][1] == taken[0];
  assign hit[1] = bank_second_value[bank[1]][1] == taken[1];

endmodule
