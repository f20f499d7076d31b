module te_stage_buffer
  import te_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         in_valid,
  input  logic [63:0]  in_flit0,
  input  logic [63:0]  in_flit1,
  input  logic         in_mark,
  input  logic         in_flush,
  input  logic         in_partial,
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

  // beats from the funnel
  logic         beat_valid;
  logic [10:0]  fill_pointer;
  logic [10:0]  fill_next;

  assign beat_valid = in_valid & !discard;
  assign fill_next = fill_pointer + {10'd0, beat_valid};

  // write buffer, beat n in slot n mod 4 beside its bank
  logic [2:0]   wb_count;
  logic [STAGE_BANKS-1:0][127:0] wb_entry;
  logic [STAGE_BANKS-1:0] wb_clk;

  for (genvar i = 0; i < STAGE_BANKS; i++) begin : g_write_buffer
    te_clock_gate u_entry_gate (
      .clk(clk),
      .enable(beat_valid && fill_pointer[1:0] == 2'(i)),
      .test_enable(test_enable),
      .gated_clk(wb_clk[i])
    );

    logic [127:0] slot;

    always_ff @(posedge wb_clk[i]) begin
      slot <= {in_flit1, in_flit0};
    end

    assign wb_entry[i] = slot;
  end

  // bank arbitration, burst reads first
  logic [1:0]   read_bank;
  logic [1:0]   first_bank;
  logic [1:0]   second_bank;
  logic         write_first;
  logic         write_second;
  logic [1:0]   bank_writes;
  logic [7:0]   row_next;
  logic [1:0]   read_bank_held;
  logic [STAGE_BANKS-1:0][127:0] bank_data;

  assign read_bank = read_pointer[1:0];
  assign first_bank = written_pointer[1:0];
  assign second_bank = first_bank + 2'd1;
  assign row_next = written_pointer[9:2] + 8'd1;

  // a second beat goes in the same cycle when its bank is free as well, which
  // makes up for a write that lost its bank to a read
  assign write_first = wb_count != 3'd0 && !(read_enable && read_bank == first_bank);
  assign write_second = write_first && wb_count >= 3'd2 && !(read_enable && read_bank == second_bank);
  assign bank_writes = {write_second, write_first ^ write_second};

  for (genvar b = 0; b < STAGE_BANKS; b++) begin : g_bank
    logic bank_read_select;
    logic bank_write_select;
    logic [7:0] write_row;

    assign bank_read_select = read_enable && read_bank == 2'(b);
    assign bank_write_select = (write_first && first_bank == 2'(b)) || (write_second && second_bank == 2'(b));
    // banks below the first one hold the next row of beats
    assign write_row = 2'(b) < first_bank ? row_next : written_pointer[9:2];

    te_stage_ram u_ram (
      .clk(clk),
      .enable(bank_read_select | bank_write_select),
      .write(bank_write_select),
      .address(bank_write_select ? write_row : read_pointer[9:2]),
      .write_data(wb_entry[b]),
      .read_data(bank_data[b])
    );
  end

  assign read_data = bank_data[read_bank_held];

  // room for the funnel
  logic [10:0] occupied;
  logic        space;

  assign occupied = fill_pointer - read_pointer;
  // the margin covers the funnel output register and one grant
  assign room = space && ({1'b0, wb_count} + {3'd0, in_valid || in_mark}) <= 4'd3;

  assign pending = fill_pointer != issue_pointer || in_partial;
  assign staging_empty = fill_pointer == read_pointer && !in_partial && !in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pointer <= '0;
      written_pointer <= '0;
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
        fill_pointer <= issue_pointer;
        written_pointer <= issue_pointer;
        wb_count <= '0;
      end else begin
        fill_pointer <= fill_next;
        written_pointer <= written_pointer + {9'd0, bank_writes};
        wb_count <= wb_count + {2'd0, beat_valid} - {1'd0, bank_writes};
      end
    end
  end

endmodule
