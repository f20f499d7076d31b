module te_outcome
  import te_pkg::*;
  import te_part_pkg::*;
(
  input  logic        enc_clk,
  input  logic        enc_reset_n,
  input  logic        scan_en,
  input  logic        advance,

  input  logic        decoded_valid,
  input  te_decoded_t decoded,
  input  logic [1:0]  branch_hit,
  input  logic        cache_hit,
  input  logic [1:0]  stack_hit,

  output logic        outcome_valid,
  output te_outcome_t outcome
);

  logic [SLOTS-1:0] slot_hit;
  logic [SLOTS-1:0] slot_event;
  logic [SLOTS-1:0][2:0] slot_type;
  logic [SLOTS-1:0][1:0] slot_info;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic [2:0] slot_class;
    logic second;
    logic taken;
    logic hit;
    logic [2:0] kind;
    logic [1:0] info;

    assign slot_class = decoded.slot_class[i];
    assign second = decoded.slot_second[i];
    assign taken = decoded.slot_taken[i];

    always_comb begin
      hit = 1'b0;
      kind = PKT_TARGET;
      info = TARGET_UNPREDICTED;
      case (slot_class)
        CLASS_BRANCH: begin
          hit = branch_hit[second];
          kind = PKT_BRANCH;
          info = {taken, 1'b0};
        end
        CLASS_BRANCH_UNPREDICTED: begin
          kind = PKT_BRANCH;
          info = {taken, 1'b1};
        end
        CLASS_CACHE: begin
          hit = cache_hit;
          info = TARGET_CACHE;
        end
        CLASS_RETURN: begin
          hit = stack_hit[second];
          info = TARGET_RETURN;
        end
        CLASS_XRET: begin
          info = TARGET_XRET;
        end
        default: begin
          info = TARGET_UNPREDICTED;
        end
      endcase
    end

    assign slot_hit[i] = hit;
    assign slot_event[i] = slot_class != CLASS_NONE && !hit;
    assign slot_type[i] = kind;
    assign slot_info[i] = info;
  end

  te_outcome_t outcome_next;

  always_comb begin
    outcome_next.info = decoded.info;
    outcome_next.slot_hit = slot_hit;
    outcome_next.slot_event = slot_event;
    outcome_next.slot_type = slot_type;
    outcome_next.slot_info = slot_info;
    outcome_next.slot_next = decoded.slot_next;
  end

  logic outcome_clk;

  te_clock_gate u_gate (
    .clk(enc_clk),
    .enable(advance && decoded_valid),
    .test_enable(scan_en),
    .gated_clk(outcome_clk)
  );

  always_ff @(posedge outcome_clk) begin
    outcome <= outcome_next;
  end

  always_ff @(posedge enc_clk) begin
    if (!enc_reset_n) begin
      outcome_valid <= 1'b0;
    end else if (advance) begin
      outcome_valid <= decoded_valid;
    end
  end

endmodule
