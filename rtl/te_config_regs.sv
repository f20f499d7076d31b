module te_config_regs
  import te_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic                   access_valid,
  input  logic                   access_write,
  input  logic [15:0]            access_address,
  input  logic [31:0]            access_data,
  output logic [1:0]             access_status,
  output logic [31:0]            access_read_data,

  input  logic                   staging_empty,
  input  logic [47:0]            write_pointer,
  input  logic [63:0]            timestamp,
  input  logic [HARTS-1:0][31:0] part_groups,
  input  logic [HARTS-1:0][31:0] part_dropped,
  input  logic [HARTS-1:0][31:0] part_packets,
  input  logic                   error_event,
  input  logic [1:0]             error_response_in,
  input  logic [3:0]             error_id_in,
  input  logic                   wrapped_event,
  input  logic                   flush_complete,

  output logic [HARTS-1:0]       cfg_enable,
  output logic                   cfg_bp_enable,
  output logic                   cfg_jtc_enable,
  output logic                   cfg_ras_enable,
  output logic [15:0]            cfg_sync_interval,
  output logic                   cfg_sync,
  output logic                   cfg_flush,

  output logic [47:4]            sink_base,
  output logic [31:4]            sink_size,
  output logic [7:0]             burst_length,
  output logic [3:0]             burst_id,
  output logic [3:0]             burst_cache,
  output logic [2:0]             burst_prot,
  output logic [15:0]            idle_timeout,
  output logic                   discard,
  output logic                   discard_start,
  output logic                   tracing_start
);

  localparam logic [31:0] BLOCK_ID = 32'h5445_0001;

  localparam logic [4:0] REG_ID = 5'h00;
  localparam logic [4:0] REG_TRACE_CTRL = 5'h01;
  localparam logic [4:0] REG_SYNC_INTERVAL = 5'h02;
  localparam logic [4:0] REG_COMMAND = 5'h03;
  localparam logic [4:0] REG_STATUS = 5'h04;
  localparam logic [4:0] REG_SINK_BASE_LO = 5'h05;
  localparam logic [4:0] REG_SINK_BASE_HI = 5'h06;
  localparam logic [4:0] REG_SINK_SIZE = 5'h07;
  localparam logic [4:0] REG_SINK_WPTR_LO = 5'h08;
  localparam logic [4:0] REG_SINK_WPTR_HI = 5'h09;
  localparam logic [4:0] REG_AXI_CTRL = 5'h0A;
  localparam logic [4:0] REG_IDLE_TIMEOUT = 5'h0B;
  localparam logic [4:0] REG_TIME_LO = 5'h0C;
  localparam logic [4:0] REG_TIME_HI = 5'h0D;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;
  localparam logic [1:0] STATUS_REFUSED = 2'd3;

  // register state
  logic             enable;
  logic [HARTS-1:0] hart_mask;
  logic             bp_enable;
  logic             jtc_enable;
  logic             ras_enable;
  logic [15:0]      sync_interval;
  logic [31:4]      base_low;
  logic [15:0]      base_high;
  logic [18:0]      axi_control;
  logic             busy;
  logic             flush_queued;
  logic             error;
  logic [1:0]       error_response;
  logic [3:0]       error_id;
  logic             wrapped;
  logic             tracing;

  assign tracing = enable & ~error;

  // address decode
  logic [4:0] word;
  logic       hart_space;
  logic [1:0] hart;
  logic [1:0] hart_register;
  logic       mapped;

  assign word = access_address[6:2];
  assign hart_space = access_address[6];
  assign hart = access_address[5:4];
  assign hart_register = access_address[3:2];
  assign mapped = access_address[15:7] == 9'd0 && access_address[1:0] == 2'd0
               && (hart_space ? hart_register != 2'd3 : word <= REG_TIME_HI);

  // write refusals
  logic read_only;
  logic sink_locked;
  logic refused;

  assign read_only = hart_space || word == REG_ID || word == REG_SINK_WPTR_LO
                  || word == REG_SINK_WPTR_HI || word == REG_TIME_LO || word == REG_TIME_HI;
  assign sink_locked = tracing || !staging_empty;

  always_comb begin
    refused = read_only;
    if (!hart_space) begin
      if (word == REG_SINK_BASE_LO || word == REG_SINK_BASE_HI) begin
        refused = sink_locked;
      end else if (word == REG_SINK_SIZE) begin
        refused = sink_locked || access_data[31:4] == 28'd0;
      end
    end
  end

  assign access_status = !mapped ? STATUS_BAD_ADDRESS
                       : access_write && refused ? STATUS_REFUSED
                       : STATUS_DONE;

  // read data
  always_comb begin
    access_read_data = '0;
    if (hart_space) begin
      case (hart_register)
        2'd0: access_read_data = part_groups[hart];
        2'd1: access_read_data = part_dropped[hart];
        default: access_read_data = part_packets[hart];
      endcase
    end else begin
      case (word)
        REG_ID: access_read_data = BLOCK_ID;
        REG_TRACE_CTRL: access_read_data = {21'd0, ras_enable, jtc_enable, bp_enable, hart_mask, 3'd0, enable};
        REG_SYNC_INTERVAL: access_read_data = {16'd0, sync_interval};
        REG_STATUS: access_read_data = {21'd0, staging_empty, wrapped, error_id, error_response, error, busy, tracing};
        REG_SINK_BASE_LO: access_read_data = {base_low, 4'd0};
        REG_SINK_BASE_HI: access_read_data = {16'd0, base_high};
        REG_SINK_SIZE: access_read_data = {sink_size, 4'd0};
        REG_SINK_WPTR_LO: access_read_data = write_pointer[31:0];
        REG_SINK_WPTR_HI: access_read_data = {16'd0, write_pointer[47:32]};
        REG_AXI_CTRL: access_read_data = {13'd0, axi_control};
        REG_IDLE_TIMEOUT: access_read_data = {16'd0, idle_timeout};
        REG_TIME_LO: access_read_data = timestamp[31:0];
        REG_TIME_HI: access_read_data = timestamp[63:32];
        default: access_read_data = '0;
      endcase
    end
  end

  // accepted writes
  logic write;
  logic write_trace_ctrl;
  logic write_command;
  logic write_status;

  assign write = access_valid && access_write && access_status == STATUS_DONE;
  assign write_trace_ctrl = write && !hart_space && word == REG_TRACE_CTRL;
  assign write_command = write && !hart_space && word == REG_COMMAND;
  assign write_status = write && !hart_space && word == REG_STATUS;

  // static configuration, clocked only for writes and reset
  logic config_clk;

  te_clock_gate u_config_gate (
    .clk(clk),
    .enable(write | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      hart_mask <= '1;
      bp_enable <= 1'b1;
      jtc_enable <= 1'b1;
      ras_enable <= 1'b1;
      sync_interval <= 16'h1000;
      base_low <= '0;
      base_high <= '0;
      sink_size <= 28'h000_1000;
      axi_control <= 19'h0_300F;
      idle_timeout <= 16'h0100;
    end else if (!hart_space) begin
      case (word)
        REG_TRACE_CTRL: begin
          hart_mask <= access_data[7:4];
          bp_enable <= access_data[8];
          jtc_enable <= access_data[9];
          ras_enable <= access_data[10];
        end
        REG_SYNC_INTERVAL: sync_interval <= access_data[15:0];
        REG_SINK_BASE_LO: base_low <= access_data[31:4];
        REG_SINK_BASE_HI: base_high <= access_data[15:0];
        REG_SINK_SIZE: sink_size <= access_data[31:4];
        REG_AXI_CTRL: axi_control <= access_data[18:0];
        REG_IDLE_TIMEOUT: idle_timeout <= access_data[15:0];
        default: begin
        end
      endcase
    end
  end

  // enable, error and discard
  logic enable_next;
  logic error_next;
  logic tracing_next;

  always_comb begin
    enable_next = enable;
    if (write_trace_ctrl) begin
      enable_next = access_data[0];
    end
    if (error_event) begin
      enable_next = 1'b0;
    end
  end

  assign error_next = error_event | (error & ~(write_status & access_data[2]));
  assign tracing_next = enable_next & ~error_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      error <= 1'b0;
      error_response <= '0;
      error_id <= '0;
      wrapped <= 1'b0;
      discard <= 1'b0;
      discard_start <= 1'b0;
      tracing_start <= 1'b0;
    end else begin
      enable <= enable_next;
      error <= error_next;
      if (error_event && !error) begin
        error_response <= error_response_in;
        error_id <= error_id_in;
      end else if (!error_next) begin
        error_response <= '0;
        error_id <= '0;
      end

      if (wrapped_event) begin
        wrapped <= 1'b1;
      end else if (write_status && access_data[9]) begin
        wrapped <= 1'b0;
      end

      // after an error response every packet is dropped until tracing restarts
      if (error_event) begin
        discard <= 1'b1;
      end else if (tracing_next) begin
        discard <= 1'b0;
      end
      discard_start <= error_event;
      tracing_start <= tracing_next & ~tracing;
    end
  end

  // flush sequence
  logic flush_command;
  logic flush_disable;
  logic flush_follows;
  logic flush_begin;

  assign flush_command = write_command & access_data[0];
  assign flush_disable = write_trace_ctrl & enable & ~access_data[0];
  // a disable during a running flush gets its own flush as that one
  // completes, and busy stays set across the two
  assign flush_follows = busy && flush_complete && (flush_queued || flush_disable);
  assign flush_begin = (!busy && (flush_command || flush_disable)) || flush_follows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      flush_queued <= 1'b0;
      cfg_flush <= 1'b0;
      cfg_sync <= 1'b0;
    end else begin
      cfg_flush <= flush_begin;
      cfg_sync <= write_command & access_data[1];
      if (flush_begin) begin
        busy <= 1'b1;
        flush_queued <= 1'b0;
      end else if (flush_complete) begin
        busy <= 1'b0;
      end
      if (busy && flush_disable && !flush_complete) begin
        flush_queued <= 1'b1;
      end
    end
  end

  // partition configuration
  for (genvar h = 0; h < HARTS; h++) begin : g_enable
    assign cfg_enable[h] = enable & hart_mask[h] & ~error;
  end

  assign cfg_bp_enable = bp_enable;
  assign cfg_jtc_enable = jtc_enable;
  assign cfg_ras_enable = ras_enable;
  assign cfg_sync_interval = sync_interval;
  assign sink_base = {base_high, base_low};
  assign burst_length = axi_control[7:0];
  assign burst_id = axi_control[11:8];
  assign burst_cache = axi_control[15:12];
  assign burst_prot = axi_control[18:16];

endmodule
