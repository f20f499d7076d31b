module te_stage_buffer
  import te_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic [1:0]   in_count,
  input  logic [63:0]  in_flit0,
  input  logic [63:0]  in_flit1,
  input  logic         in_mark,
  input  logic         in_flush,
  output logic         room,

  input  logic         discard,
  input  logic         discard_start,
  input  logic [10:0]  issue_pointer,

  input  logic         read_enable,
  input  logic [10:0]  read_pointer,
  output logic [127:0] read_data,

  output logic [10:0]  written_pointer,
  output logic         pending,
  output logic         staging_empty,
  output logic         mark_valid,
  output logic         mark_flush,
  output logic [10:0]  mark_target
);

  localparam int WB_DEPTH = 4;

  // flit packing
  logic [1:0]   flits;
  logic         half_valid;
  logic [63:0]  half_flit;
  logic         half_load;
  logic         half_set;
  logic         beat_valid;
  logic [127:0] beat;
  logic [10:0]  fill_pointer;
  logic [10:0]  fill_next;

  assign flits = discard ? 2'd0 : in_count;

  always_comb begin
    beat_valid = 1'b0;
    half_load = 1'b0;
    half_set = half_valid;
    if (half_valid) begin
      beat = {in_mark ? 64'd0 : in_flit0, half_flit};
      if (flits == 2'd2) begin
        beat_valid = 1'b1;
        half_load = 1'b1;
      end else if (flits == 2'd1 || in_mark) begin
        // a PAD flit fills lane 1 at a mark
        beat_valid = 1'b1;
        half_set = 1'b0;
      end
    end else begin
      beat = {in_flit1, in_flit0};
      if (flits == 2'd2) begin
        beat_valid = 1'b1;
      end else if (flits == 2'd1) begin
        half_load = 1'b1;
        half_set = 1'b1;
      end
    end
  end

  assign fill_next = fill_pointer + {10'd0, beat_valid};

  logic half_clk;

  te_clock_gate u_half_gate (
    .clk(clk),
    .enable(half_load),
    .test_enable(test_enable),
    .gated_clk(half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_flit <= half_valid ? in_flit1 : in_flit0;
  end

  // write buffer
  logic [1:0]   wb_write_index;
  logic [1:0]   wb_read_index;
  logic [2:0]   wb_count;
  logic [WB_DEPTH-1:0][127:0] wb_entry;
  logic [WB_DEPTH-1:0] wb_clk;
  logic         bank_write;

  for (genvar i = 0; i < WB_DEPTH; i++) begin : g_write_buffer
    te_clock_gate u_entry_gate (
      .clk(clk),
      .enable(beat_valid && wb_write_index == 2'(i)),
      .test_enable(test_enable),
      .gated_clk(wb_clk[i])
    );

    logic [127:0] slot;

    always_ff @(posedge wb_clk[i]) begin
      slot <= beat;
    end

    assign wb_entry[i] = slot;
  end

  // bank arbitration, burst reads first
  logic [1:0]   read_bank;
  logic [1:0]   write_bank;
  logic [1:0]   read_bank_held;
  logic [STAGE_BANKS-1:0][127:0] bank_data;

  assign read_bank = read_pointer[1:0];
  assign write_bank = written_pointer[1:0];
  assign bank_write = wb_count != 3'd0 && !(read_enable && read_bank == write_bank);

  for (genvar b = 0; b < STAGE_BANKS; b++) begin : g_bank
    logic bank_read_select;
    logic bank_write_select;

    assign bank_read_select = read_enable && read_bank == 2'(b);
    assign bank_write_select = bank_write && write_bank == 2'(b);

    te_stage_ram u_ram (
      .clk(clk),
      .enable(bank_read_select | bank_write_select),
      .write(bank_write_select),
      .address(bank_write_select ? written_pointer[9:2] : read_pointer[9:2]),
      .write_data(wb_entry[wb_read_index]),
      .read_data(bank_data[b])
    );
  end

  assign read_data = bank_data[read_bank_held];

  // room for the funnel
  logic [10:0] occupied;
  logic        space;

  assign occupied = fill_pointer - read_pointer;
  // the margin covers the half beat, the funnel output register and one grant
  assign room = space && ({1'b0, wb_count} + {3'd0, in_count != 2'd0 || in_mark}) <= 4'd3;

  assign pending = fill_pointer != issue_pointer || half_valid;
  assign staging_empty = fill_pointer == read_pointer && !half_valid && in_count == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      fill_pointer <= '0;
      written_pointer <= '0;
      wb_write_index <= '0;
      wb_read_index <= '0;
      wb_count <= '0;
      read_bank_held <= '0;
      space <= 1'b0;
      mark_valid <= 1'b0;
      mark_flush <= 1'b0;
      mark_target <= '0;
    end else begin
      if (read_enable) begin
        read_bank_held <= read_bank;
      end
      space <= occupied <= 11'd1020;
      mark_valid <= in_mark;
      mark_flush <= in_flush;
      mark_target <= discard_start ? issue_pointer : fill_next;

      // staged data is dropped after an error response
      if (discard_start) begin
        half_valid <= 1'b0;
        fill_pointer <= issue_pointer;
        written_pointer <= issue_pointer;
        wb_write_index <= '0;
        wb_read_index <= '0;
        wb_count <= '0;
      end else begin
        half_valid <= half_set;
        fill_pointer <= fill_next;
        written_pointer <= written_pointer + {10'd0, bank_write};
        wb_write_index <= wb_write_index + {1'b0, beat_valid};
        wb_read_index <= wb_read_index + {1'b0, bank_write};
        wb_count <= wb_count + {2'd0, beat_valid} - {2'd0, bank_write};
      end
    end
  end

endmodule
