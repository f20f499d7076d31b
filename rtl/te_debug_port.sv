module te_debug_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        dbg_req_valid,
  output logic        dbg_req_ready,
  input  logic [31:0] dbg_req_data,
  output logic        dbg_rsp_valid,
  input  logic        dbg_rsp_ready,
  output logic [31:0] dbg_rsp_data,

  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_data,
  input  logic [1:0]  access_status,
  input  logic [31:0] access_read_data
);

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_BAD_OP = 2'd1;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    DATA,
    ACCESS,
    HEADER,
    VALUE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        ready;
  logic [3:0]  op;
  logic [11:0] tag;
  logic [1:0]  status;
  logic [31:0] value;
  logic        request;
  logic        response;

  assign request = dbg_req_valid & dbg_req_ready;
  assign response = dbg_rsp_valid & dbg_rsp_ready;

  // ready is forced low straight from the reset synchronizer
  assign dbg_req_ready = ready & rst_n;

  assign access_valid = state == ACCESS;
  assign access_write = op == OP_WRITE;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (request) begin
          state_next = DECODE;
        end
      end
      DECODE: begin
        if (op == OP_WRITE) begin
          state_next = DATA;
        end else if (op == OP_READ) begin
          state_next = ACCESS;
        end else begin
          state_next = HEADER;
        end
      end
      DATA: begin
        if (request) begin
          state_next = ACCESS;
        end
      end
      ACCESS: begin
        state_next = HEADER;
      end
      HEADER: begin
        if (response && op == OP_READ && status == STATUS_DONE) begin
          state_next = VALUE;
        end else if (response) begin
          state_next = IDLE;
        end
      end
      VALUE: begin
        if (response) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ready <= 1'b1;
      op <= '0;
      tag <= '0;
      access_address <= '0;
      access_data <= '0;
      status <= '0;
      value <= '0;
      dbg_rsp_valid <= 1'b0;
      dbg_rsp_data <= '0;
    end else begin
      state <= state_next;
      // ready matches state_next being IDLE or DATA, written so that dbg_req_valid passes one gate
      if (ready) begin
        ready <= !dbg_req_valid;
      end else begin
        ready <= (state == DECODE && op == OP_WRITE)
              || (response && (state == VALUE || (state == HEADER && !(op == OP_READ && status == STATUS_DONE))));
      end

      if (state == IDLE && request) begin
        op <= dbg_req_data[31:28];
        tag <= dbg_req_data[27:16];
        access_address <= dbg_req_data[15:0];
      end
      if (state == DATA && request) begin
        access_data <= dbg_req_data;
      end
      if (state == DECODE) begin
        status <= STATUS_BAD_OP;
      end
      if (state == ACCESS) begin
        status <= access_status;
        value <= access_read_data;
      end

      // response words
      if ((state == DECODE && op != OP_WRITE && op != OP_READ) || state == ACCESS) begin
        dbg_rsp_valid <= 1'b1;
        dbg_rsp_data <= {op, tag, state == DECODE ? STATUS_BAD_OP : access_status, access_address[13:0]};
      end else if (state == HEADER && response && op == OP_READ && status == STATUS_DONE) begin
        dbg_rsp_data <= value;
      end else if (response) begin
        dbg_rsp_valid <= 1'b0;
      end
    end
  end

endmodule
