module te_axi_master
  import te_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic [47:4]  sink_base,
  input  logic [31:4]  sink_size,
  input  logic [7:0]   burst_length,
  input  logic [3:0]   burst_id,
  input  logic [3:0]   burst_cache,
  input  logic [2:0]   burst_prot,
  input  logic [15:0]  idle_timeout,
  input  logic         discard,
  input  logic         discard_start,
  input  logic         tracing_start,

  input  logic [10:0]  written_pointer,
  input  logic         pending,
  input  logic         staging_empty,
  input  logic         new_packet,
  input  logic         mark_valid,
  input  logic         mark_flush,
  input  logic [10:0]  mark_target,
  output logic [10:0]  issue_pointer,
  output logic         read_enable,
  output logic [10:0]  read_pointer,
  input  logic [127:0] read_data,
  output logic         idle_request,
  input  logic         idle_taken,

  output logic [47:0]  write_pointer,
  output logic         wrapped_event,
  output logic         flush_complete,
  output logic         error_event,
  output logic [1:0]   error_response,
  output logic [3:0]   error_id,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [3:0]   axi_awid,
  output logic [47:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [127:0] axi_wdata,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp
);

  localparam int QUEUE_DEPTH = 4;
  localparam logic [8:0] MAX_BEATS = 9'd256;

  // burst length candidate from the next address
  logic [47:4] next_address;
  logic [27:0] remaining;
  logic [8:0]  to_end;
  logic        end_near;
  logic [8:0]  to_boundary;
  logic [8:0]  configured;
  logic [8:0]  shortest;
  logic [8:0]  length_candidate;
  logic        length_hits_end;
  logic [47:12] page_next;
  logic [29:12] page_low_next;
  logic         page_low_carry;
  logic [27:8]  remaining_high_less;

  // remaining counts the beats left before the end of the region, so no wide subtraction is needed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      to_end <= '0;
      end_near <= 1'b0;
      to_boundary <= '0;
      configured <= '0;
    end else begin
      to_end <= remaining > 28'(MAX_BEATS) ? MAX_BEATS : remaining[8:0];
      end_near <= remaining <= 28'(MAX_BEATS);
      to_boundary <= MAX_BEATS - {1'b0, next_address[11:4]};
      configured <= {1'b0, burst_length} + 9'd1;
    end
  end

  logic [8:0]  shorter;
  logic        end_first;

  assign shorter = to_end < configured ? to_end : configured;
  assign shortest = to_boundary < shorter ? to_boundary : shorter;
  assign end_first = end_near && to_end <= configured && to_end <= to_boundary;

  // burst length after a partial-write cut
  logic [10:0] partial_left;
  logic [8:0]  want;
  logic        want_wraps;
  logic        partial_cut;
  logic [8:0]  offset_sum;
  logic [8:0]  remaining_low;
  logic [8:0]  burst_beats;
  logic [10:0] issue_after;
  logic        burst_wraps;
  logic [47:4] advanced_address;
  logic [27:0] advanced_remaining;

  assign partial_cut = partial_left != 11'd0 && partial_left < {2'd0, length_candidate};
  assign offset_sum = {1'b0, next_address[11:4]} + want;
  assign remaining_low = {1'b0, remaining[7:0]} - want;

  // burst issue
  logic [10:0] staged;
  logic [2:0]  bursts_issued;
  logic [2:0]  bursts_done;
  logic [2:0]  outstanding;
  logic [2:0]  cooldown;
  logic        raise;
  logic [10:0] issue_next;
  logic        response;

  assign outstanding = bursts_issued - bursts_done;
  assign raise = !axi_awvalid && !discard && cooldown == 3'd0 && outstanding < 3'd4
              && burst_beats != 9'd0 && staged >= {2'd0, burst_beats};
  // issue_after is prepared with burst_beats, and the refill time keeps issue_pointer still meanwhile
  assign issue_next = raise ? issue_after : issue_pointer;
  assign response = axi_bvalid & axi_bready;
  assign write_pointer = {next_address, 4'd0};

  // length, cut and address pipeline, one register stage each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_candidate <= '0;
      length_hits_end <= 1'b0;
      page_next <= '0;
      page_low_next <= '0;
      page_low_carry <= 1'b0;
      remaining_high_less <= '0;
      want <= '0;
      want_wraps <= 1'b0;
      burst_beats <= '0;
      issue_after <= '0;
      burst_wraps <= 1'b0;
      advanced_address <= '0;
      advanced_remaining <= '0;
      staged <= '0;
    end else begin
      length_candidate <= shortest;
      length_hits_end <= end_first;
      // the page increment takes two cycles, both inside the refill time after a new address
      {page_low_carry, page_low_next} <= {1'b0, next_address[29:12]} + 19'd1;
      page_next <= {next_address[47:30] + {17'd0, page_low_carry}, page_low_next};
      remaining_high_less <= remaining[27:8] - 20'd1;
      want <= partial_cut ? partial_left[8:0] : length_candidate;
      want_wraps <= !partial_cut && length_hits_end;
      burst_beats <= want;
      issue_after <= issue_pointer + {2'd0, want};
      burst_wraps <= want_wraps;
      // a burst never crosses a 4 KB page, so the page number moves by one at most
      advanced_address <= offset_sum[8] ? {page_next, 8'd0} : {next_address[47:12], offset_sum[7:0]};
      // likewise the remaining count borrows at most one from its upper part
      advanced_remaining <= {remaining_low[8] ? remaining_high_less : remaining[27:8], remaining_low[7:0]};
      staged <= written_pointer - issue_pointer;
    end
  end

  // a new address is followed by four cycles for the pipeline to refill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_address <= '0;
      remaining <= 28'h000_1000;
      issue_pointer <= '0;
      bursts_issued <= '0;
      bursts_done <= '0;
      cooldown <= '0;
      wrapped_event <= 1'b0;
      axi_awvalid <= 1'b0;
      axi_awaddr <= '0;
      axi_awlen <= '0;
      axi_awid <= '0;
      axi_awcache <= '0;
      axi_awprot <= '0;
    end else begin
      wrapped_event <= raise & burst_wraps;
      bursts_done <= bursts_done + {2'd0, response};
      issue_pointer <= issue_next;

      if (raise) begin
        next_address <= burst_wraps ? sink_base : advanced_address;
        remaining <= burst_wraps ? sink_size : advanced_remaining;
        bursts_issued <= bursts_issued + 3'd1;
        cooldown <= 3'd4;
      end else if (tracing_start && staging_empty) begin
        next_address <= sink_base;
        remaining <= sink_size;
        cooldown <= 3'd4;
      end else if (cooldown != 3'd0) begin
        cooldown <= cooldown - 3'd1;
      end

      if (raise) begin
        axi_awvalid <= 1'b1;
        axi_awaddr <= {next_address, 4'd0};
        axi_awlen <= 8'(burst_beats - 9'd1);
        axi_awid <= burst_id;
        axi_awcache <= burst_cache;
        axi_awprot <= burst_prot;
      end else if (axi_awready) begin
        axi_awvalid <= 1'b0;
      end
    end
  end

  // partial writes on marks
  logic [10:0] mark_distance;

  assign mark_distance = raise ? mark_target - issue_after : mark_target - issue_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_left <= '0;
    end else if (discard_start) begin
      partial_left <= '0;
    end else if (mark_valid) begin
      partial_left <= mark_distance;
    end else if (raise) begin
      partial_left <= partial_left > {2'd0, burst_beats} ? partial_left - {2'd0, burst_beats} : 11'd0;
    end
  end

  // flush completion
  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_ISSUE,
    FLUSH_RESPONSE
  } flush_state_t;

  flush_state_t flush_state;
  logic [10:0]  flush_left;
  logic [2:0]   flush_burst;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      flush_left <= '0;
      flush_burst <= '0;
      flush_complete <= 1'b0;
    end else begin
      flush_complete <= 1'b0;
      if (mark_valid && mark_flush) begin
        flush_state <= FLUSH_ISSUE;
        flush_left <= discard_start ? 11'd0 : mark_distance;
      end else begin
        case (flush_state)
          FLUSH_ISSUE: begin
            if (discard_start) begin
              flush_left <= '0;
            end else if (flush_left == 11'd0) begin
              // bursts raised from now on carry data after the flush point
              flush_state <= FLUSH_RESPONSE;
              flush_burst <= bursts_issued;
            end else if (raise) begin
              flush_left <= flush_left > {2'd0, burst_beats} ? flush_left - {2'd0, burst_beats} : 11'd0;
            end
          end
          FLUSH_RESPONSE: begin
            if (bursts_done == flush_burst) begin
              flush_state <= FLUSH_IDLE;
              flush_complete <= 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // idle timeout
  logic        idle_armed;
  logic [15:0] idle_count;

  logic        idle_expired;
  logic        idle_taken_held;

  // the request is a flop, so it is masked in the cycle after a mark took it
  assign idle_request = idle_expired & ~idle_taken_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_expired <= 1'b0;
      idle_taken_held <= 1'b0;
    end else begin
      idle_expired <= idle_armed && pending && idle_timeout != 16'd0 && idle_count >= idle_timeout;
      idle_taken_held <= idle_taken;
    end
  end

  // The count runs from the last packet whatever the timeout, and saturates,
  // so a timeout written below the time already waited expires at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_armed <= 1'b0;
      idle_count <= '0;
    end else if (new_packet) begin
      idle_armed <= 1'b1;
      idle_count <= '0;
    end else if (idle_taken || !pending) begin
      idle_armed <= 1'b0;
    end else if (idle_armed && idle_count != '1) begin
      idle_count <= idle_count + 16'd1;
    end
  end

  // responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      error_event <= 1'b0;
      error_response <= '0;
      error_id <= '0;
    end else begin
      axi_bready <= 1'b1;
      error_event <= response && axi_bresp != 2'd0;
      if (response) begin
        error_response <= axi_bresp;
        error_id <= axi_bid;
      end
    end
  end


  // write data order follows the raised bursts
  logic [8:0] queue_length [QUEUE_DEPTH];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic [7:0] beat_count;
  logic       read_last;
  logic [2:0] occupancy;
  logic       inflight;
  logic       inflight_last;
  logic [1:0][128:0] pair_entry;
  logic [1:0]   pair_clk;
  logic         pair_write;
  logic         pair_read;
  logic [1:0]   pair_count;
  logic         out_free;
  logic         take_pair;
  logic         take_incoming;
  logic         store_incoming;

  assign occupancy = {2'd0, axi_wvalid} + {1'b0, pair_count} + {2'd0, inflight};
  // reads never wait for wready, so three registers are needed to keep one beat per cycle
  assign read_enable = queue_count != 3'd0 && occupancy <= 3'd2;
  assign read_last = {1'b0, beat_count} == queue_length[queue_read] - 9'd1;

  always_ff @(posedge clk) begin
    if (raise) begin
      queue_length[queue_write] <= burst_beats;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      beat_count <= '0;
      read_pointer <= '0;
      inflight <= 1'b0;
      inflight_last <= 1'b0;
    end else begin
      queue_write <= queue_write + {1'b0, raise};
      queue_read <= queue_read + {1'b0, read_enable & read_last};
      queue_count <= queue_count + {2'd0, raise} - {2'd0, read_enable & read_last};
      inflight <= read_enable;
      inflight_last <= read_last;
      if (read_enable) begin
        read_pointer <= read_pointer + 11'd1;
        beat_count <= read_last ? 8'd0 : beat_count + 8'd1;
      end
    end
  end

  // read-ahead pair behind the output register

  for (genvar i = 0; i < 2; i++) begin : g_pair
    te_clock_gate u_pair_gate (
      .clk(clk),
      .enable(inflight && pair_write == 1'(i)),
      .test_enable(test_enable),
      .gated_clk(pair_clk[i])
    );

    logic [128:0] slot;

    always_ff @(posedge pair_clk[i]) begin
      slot <= {inflight_last, read_data};
    end

    assign pair_entry[i] = slot;
  end

  logic         next_valid;
  logic [128:0] next_beat;

  // the next beat is chosen from registers and the SRAM, and wready only enables the load
  assign next_valid = pair_count != 2'd0 || inflight;
  assign next_beat = pair_count != 2'd0 ? pair_entry[pair_read] : {inflight_last, read_data};
  assign out_free = !axi_wvalid || axi_wready;
  assign take_pair = out_free && pair_count != 2'd0;
  assign take_incoming = out_free && pair_count == 2'd0 && inflight;
  assign store_incoming = inflight && !take_incoming;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_write <= 1'b0;
      pair_read <= 1'b0;
      pair_count <= '0;
      axi_wvalid <= 1'b0;
      axi_wlast <= 1'b0;
      axi_wdata <= '0;
    end else begin
      pair_write <= pair_write ^ store_incoming;
      pair_read <= pair_read ^ take_pair;
      pair_count <= pair_count + {1'b0, store_incoming} - {1'b0, take_pair};
      if (out_free) begin
        axi_wvalid <= next_valid;
      end
      if (out_free && next_valid) begin
        axi_wlast <= next_beat[128];
        axi_wdata <= next_beat[127:0];
      end
    end
  end

endmodule
