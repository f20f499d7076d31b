`timescale 1ns/1ps

module te_tb;
  import te_model::*;
  import te_stimulus::*;
  import te_check::*;

  // register map
  localparam bit [15:0] REG_ID = 16'h000;
  localparam bit [15:0] REG_TRACE_CTRL = 16'h004;
  localparam bit [15:0] REG_SYNC_INTERVAL = 16'h008;
  localparam bit [15:0] REG_COMMAND = 16'h00c;
  localparam bit [15:0] REG_STATUS = 16'h010;
  localparam bit [15:0] REG_SINK_BASE_LO = 16'h014;
  localparam bit [15:0] REG_SINK_BASE_HI = 16'h018;
  localparam bit [15:0] REG_SINK_SIZE = 16'h01c;
  localparam bit [15:0] REG_SINK_WPTR_LO = 16'h020;
  localparam bit [15:0] REG_SINK_WPTR_HI = 16'h024;
  localparam bit [15:0] REG_AXI_CTRL = 16'h028;
  localparam bit [15:0] REG_IDLE_TIMEOUT = 16'h02c;
  localparam bit [15:0] REG_TIME_LO = 16'h030;
  localparam bit [15:0] REG_TIME_HI = 16'h034;

  localparam real SCAN_PERIOD_NS = 10.0;

  // Inputs change this long after the clock edge, so that no build of the bench lets the design sample them early.
  localparam real DRIVE_NS = 0.1;

  localparam bit [3:0] OP_WRITE = 4'd1;
  localparam bit [3:0] OP_READ = 4'd2;
  localparam int ST_DONE = 0;
  localparam int ST_BAD_OP = 1;
  localparam int ST_BAD_ADDRESS = 2;
  localparam int ST_REFUSED = 3;

  localparam bit [31:0] STATUS_TRACING = 32'h001;
  localparam bit [31:0] STATUS_BUSY = 32'h002;
  localparam bit [31:0] STATUS_ERROR = 32'h004;
  localparam bit [31:0] STATUS_WRAPPED = 32'h200;
  localparam bit [31:0] STATUS_EMPTY = 32'h400;

  function automatic bit [15:0] reg_hart(int hart, int offset);
    return 16'h040 + 16'(16 * hart + offset);
  endfunction

  // run options
  string  test_name;
  int     seed;
  real    period_ns;
  real    hart_period_ns [4];
  real    hart_phase_ns [4];
  real    run_limit_ns = 0;

  // clocks, resets and ports
  logic         enc_clk = 0;
  logic         scan_clk;
  logic         test_mode = 0;
  bit           test_clocking = 0;
  logic         hart_clk [4] = '{0, 0, 0, 0};
  logic         enc_rst_n = 0;
  logic         hart_rst_n [4] = '{0, 0, 0, 0};
  bit           clocks_on = 0;
  realtime      enc_edge_ns = 0;
  realtime      hart_edge_ns [4];

  logic         hart_retire_valid [4];
  logic [179:0] hart_retire_data [4];

  logic         axi_awvalid;
  logic         axi_awready;
  logic [3:0]   axi_awid;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [127:0] axi_wdata;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;

  logic         dbg_req_valid;
  logic         dbg_req_ready;
  logic [31:0]  dbg_req_data;
  logic         dbg_rsp_valid;
  logic         dbg_rsp_ready;
  logic [31:0]  dbg_rsp_data;

  logic [17:0]  scan_out;

  te_top dut (
    .enc_clk            (enc_clk),
    .enc_rst_n          (enc_rst_n),
    .hart0_clk          (hart_clk[0]),
    .hart1_clk          (hart_clk[1]),
    .hart2_clk          (hart_clk[2]),
    .hart3_clk          (hart_clk[3]),
    .hart0_rst_n        (hart_rst_n[0]),
    .hart1_rst_n        (hart_rst_n[1]),
    .hart2_rst_n        (hart_rst_n[2]),
    .hart3_rst_n        (hart_rst_n[3]),
    .scan_clk           (scan_clk),
    .scan_en            (1'b0),
    .test_mode          (test_mode),
    .scan_in            (18'b0),
    .scan_out           (scan_out),
    .hart0_retire_valid (hart_retire_valid[0]),
    .hart0_retire_data  (hart_retire_data[0]),
    .hart1_retire_valid (hart_retire_valid[1]),
    .hart1_retire_data  (hart_retire_data[1]),
    .hart2_retire_valid (hart_retire_valid[2]),
    .hart2_retire_data  (hart_retire_data[2]),
    .hart3_retire_valid (hart_retire_valid[3]),
    .hart3_retire_data  (hart_retire_data[3]),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awid           (axi_awid),
    .axi_awaddr         (axi_awaddr),
    .axi_awlen          (axi_awlen),
    .axi_awcache        (axi_awcache),
    .axi_awprot         (axi_awprot),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wlast          (axi_wlast),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bid            (axi_bid),
    .axi_bresp          (axi_bresp),
    .dbg_req_valid      (dbg_req_valid),
    .dbg_req_ready      (dbg_req_ready),
    .dbg_req_data       (dbg_req_data),
    .dbg_rsp_valid      (dbg_rsp_valid),
    .dbg_rsp_ready      (dbg_rsp_ready),
    .dbg_rsp_data       (dbg_rsp_data)
  );

  // bench state
  te_random   rng;
  te_random   bus_rng;
  te_random   request_rng;
  te_random   response_rng;
  te_random   hart_rng [4];
  te_record   record;
  te_stream   stream;
  te_source   source [4];
  te_scripts  scripts;

  longint     enc_cycle = 0;
  longint     epoch_release = 0;
  int         reset_cycles = 0;
  int         since_release_enc = 0;

  // clock generation
  function automatic real high_ns(real period);
    return real'(int'(period * 1000.0) / 2) / 1000.0;
  endfunction

  initial begin
    enc_clk = 0;
    wait (clocks_on);
    forever begin
      enc_clk = 1;
      enc_edge_ns = $realtime;
      if (test_clocking) begin
        scan_clk = 1;
        for (int h = 0; h < 4; h++) begin
          hart_clk[h] = 1;
          hart_edge_ns[h] = $realtime;
        end
      end
      #(high_ns(period_ns));
      enc_clk = 0;
      if (test_clocking) begin
        scan_clk = 0;
        for (int h = 0; h < 4; h++)
          hart_clk[h] = 0;
      end
      #(period_ns - high_ns(period_ns));
    end
  end

  for (genvar h = 0; h < 4; h++) begin : hart_clock
    initial begin
      hart_clk[h] = 0;
      wait (clocks_on);
      #(hart_phase_ns[h]);
      forever begin
        // in test mode the encoder clock loop drives every clock pin
        if (test_clocking) begin
          wait (!test_clocking);
          #(hart_phase_ns[h]);
        end
        hart_clk[h] = 1;
        hart_edge_ns[h] = $realtime;
        #(high_ns(hart_period_ns[h]));
        hart_clk[h] = 0;
        #(hart_period_ns[h] - high_ns(hart_period_ns[h]));
      end
    end
  end

  always @(posedge enc_clk) begin
    enc_cycle <= enc_cycle + 1;
    if (!enc_rst_n) begin
      reset_cycles <= reset_cycles + 1;
      since_release_enc <= 0;
    end else begin
      reset_cycles <= 0;
      since_release_enc <= since_release_enc + 1;
    end
  end

  // ports that must be quiet in reset
  always @(posedge enc_clk) begin
    if (!enc_rst_n && reset_cycles >= 3) begin
      if (dbg_req_ready)
        fail($sformatf("cycle %0d: dbg_req_ready high while enc_rst_n is low", enc_cycle));
      if (dbg_rsp_valid)
        fail($sformatf("cycle %0d: dbg_rsp_valid high while enc_rst_n is low", enc_cycle));
      if (axi_awvalid || axi_wvalid || axi_bready)
        fail($sformatf("cycle %0d: AXI valid or BREADY high while enc_rst_n is low", enc_cycle));
    end
    if (enc_rst_n && since_release_enc >= 4 && axi_bready !== 1'b1)
      fail($sformatf("cycle %0d: axi_bready low out of reset", enc_cycle));
  end

  // retire ports
  bit       offering [4] = '{0, 0, 0, 0};
  realtime  offer_from [4] = '{0, 0, 0, 0};
  int       stall_pct [4];
  bit       offer_valid [4] = '{0, 0, 0, 0};
  group_t   offer_data [4];
  int       since_release_hart [4];
  longint   offered_groups [4];

  for (genvar h = 0; h < 4; h++) begin : retire_port
    always @(posedge hart_clk[h]) begin
      group_t g;
      if (!hart_rst_n[h])
        since_release_hart[h] = 0;
      else if (since_release_hart[h] < 3)
        since_release_hart[h] = since_release_hart[h] + 1;
      if (offer_valid[h]) begin
        offer_t o;
        o.data = offer_data[h];
        o.cycle = enc_cycle;
        o.ignored = !hart_rst_n[h] || since_release_hart[h] <= (test_mode ? 0 : 2);
        record.offers[h].push_back(o);
        offered_groups[h]++;
      end
      offer_valid[h] = 0;
      g = '0;
      if (offering[h] && $realtime + hart_period_ns[h] >= offer_from[h] && !(stall_pct[h] > 0 && hart_rng[h].percent(stall_pct[h])))
        offer_valid[h] = source[h].next(g);
      offer_data[h] = g;
      hart_retire_valid[h] <= #(DRIVE_NS) offer_valid[h];
      hart_retire_data[h] <= #(DRIVE_NS) offer_valid[h] ? g : {hart_rng[h].next(), hart_rng[h].next(), hart_rng[h].next()};
    end
  end

  // register mirror
  bit [31:0] m_trace_ctrl;
  int        m_interval;
  bit [47:0] m_base;
  bit [31:0] m_size;
  bit [31:0] m_axi_ctrl;
  bit [31:0] m_axi_ctrl_before;
  bit        axi_ctrl_settling = 0;
  bit [31:0] m_idle;
  bit        m_error;
  bit        staging_known_empty;

  function automatic bit hart_enabled(int h);
    return m_trace_ctrl[0] && m_trace_ctrl[4 + h] && !m_error;
  endfunction

  function automatic bit [2:0] enables_of(bit [31:0] trace_ctrl);
    return {trace_ctrl[8], trace_ctrl[9], trace_ctrl[10]};
  endfunction

  function automatic void mirror_reset();
    m_trace_ctrl = 32'h0000_07f0;
    m_interval = 32'h1000;
    m_base = 0;
    m_size = 32'h0001_0000;
    m_axi_ctrl = 32'h0000_300f;
    axi_ctrl_settling = 0;
    m_idle = 32'h100;
    m_error = 0;
    staging_known_empty = 1;
  endfunction

  // AXI sink
  int         aw_ready_pct;
  int         w_ready_pct;
  bit         axi_hold;
  int         b_delay_min;
  int         b_delay_max;
  int         error_burst;
  bit [1:0]   error_resp;
  longint     error_cycle;
  int         errors_seen;

  bit [47:0]  aw_addr_q [$];
  int         aw_len_q [$];
  bit         aw_partial_q [$];
  longint     aw_cycle_q [$];
  bit         flush_pending;
  bit [3:0]   aw_id_q [$];
  int         aw_number_q [$];
  bit [127:0] w_data_q [$];
  bit         w_last_q [$];
  longint     w_cycle_q [$];
  bit [3:0]   b_id_q [$];
  bit [1:0]   b_resp_q [$];
  longint     b_time_q [$];
  int         beats_in_burst;
  longint     burst_first_cycle;
  longint     burst_first_packet = 0;
  int         outstanding;
  int         bursts_accepted;
  int         bursts_done;
  longint     beats_written;
  bit [127:0] sink_memory [longint];
  bit [47:0]  expect_addr;
  bit         expect_known;
  int         sink_wraps;
  int         min_beat_pct;
  bit         measure_beats;
  longint     measured_beats = 0;
  longint     first_measured_cycle = 0;
  longint     last_measured_cycle = 0;
  longint     last_aw_cycle;

  bit         prev_awvalid;
  bit         prev_awready;
  bit [66:0]  prev_aw;
  bit         prev_wvalid;
  bit         prev_wready;
  bit [128:0] prev_w;
  bit         burst_open;

  function automatic void sink_clear();
    aw_addr_q.delete();
    aw_len_q.delete();
    aw_partial_q.delete();
    aw_cycle_q.delete();
    aw_id_q.delete();
    aw_number_q.delete();
    w_data_q.delete();
    w_last_q.delete();
    w_cycle_q.delete();
    b_id_q.delete();
    b_resp_q.delete();
    b_time_q.delete();
    beats_in_burst = 0;
    outstanding = 0;
    prev_awvalid = 0;
    prev_wvalid = 0;
    burst_open = 0;
  endfunction

  function automatic void sink_expect_base();
    expect_addr = m_base;
    expect_known = 1;
  endfunction

  // full burst at an address, cut at the 4 KB boundary and the region end
  function automatic longint full_burst(bit [31:0] axi_ctrl, bit [47:0] addr);
    longint limit = 16 * longint'(axi_ctrl[7:0] + 1);
    longint region_end = longint'(m_base) + longint'(m_size);
    if (limit > 48'h1000 - 48'(addr[11:0]))
      limit = 48'h1000 - 48'(addr[11:0]);
    if (limit > region_end - longint'(addr))
      limit = region_end - longint'(addr);
    return limit;
  endfunction

  function automatic bit aw_matches(bit [31:0] axi_ctrl, bit [3:0] id, bit [3:0] cache, bit [2:0] prot);
    return id == axi_ctrl[11:8] && cache == axi_ctrl[15:12] && prot == axi_ctrl[18:16];
  endfunction

  function automatic void sink_aw(bit [47:0] addr, int len, bit [3:0] id, bit [3:0] cache, bit [2:0] prot);
    longint bytes = 16 * longint'(len + 1);
    bit [31:0] previous = axi_ctrl_settling ? m_axi_ctrl_before : m_axi_ctrl;
    longint limit = full_burst(m_axi_ctrl, addr);
    longint previous_limit = full_burst(previous, addr);
    bit [47:0] region_end = m_base + 48'(m_size);
    if (trace_aw)
      $display("  AW cycle %0d addr %h len %0d id %0d", enc_cycle, addr, len, id);
    if (addr[3:0] != 0)
      fail($sformatf("cycle %0d: AWADDR %h is not 16-byte aligned", enc_cycle, addr));
    if (expect_known && addr != expect_addr)
      fail($sformatf("cycle %0d: burst at %h, expected %h", enc_cycle, addr, expect_addr));
    if (len > int'(m_axi_ctrl[7:0]) && len > int'(previous[7:0]))
      fail($sformatf("cycle %0d: burst of %0d beats at %h, AXI_CTRL allows %0d", enc_cycle, len + 1, addr, m_axi_ctrl[7:0] + 1));
    if ({1'b0, addr[11:0]} + 13'(bytes) > 13'h1000)
      fail($sformatf("cycle %0d: burst of %0d beats at %h crosses a 4 KB boundary", enc_cycle, len + 1, addr));
    if (addr < m_base || longint'(addr) + bytes > longint'(region_end))
      fail($sformatf("cycle %0d: burst of %0d beats at %h leaves the sink region %h + %h", enc_cycle, len + 1, addr, m_base, m_size));
    if (!aw_matches(m_axi_ctrl, id, cache, prot) && !aw_matches(previous, id, cache, prot))
      fail($sformatf("cycle %0d: AWID %h AWCACHE %h AWPROT %h do not match AXI_CTRL %h", enc_cycle, id, cache, prot, m_axi_ctrl));
    outstanding++;
    if (outstanding > 4)
      fail($sformatf("cycle %0d: %0d bursts await responses", enc_cycle, outstanding));
    expect_addr = addr + 48'(bytes);
    if (expect_addr == region_end) begin
      expect_addr = m_base;
      sink_wraps++;
    end
    aw_addr_q.push_back(addr);
    aw_len_q.push_back(len);
    aw_partial_q.push_back(bytes < limit && bytes < previous_limit && !flush_pending);
    aw_cycle_q.push_back(enc_cycle);
    aw_id_q.push_back(id);
    aw_number_q.push_back(bursts_accepted);
    bursts_accepted++;
    last_aw_cycle = enc_cycle;
  endfunction

  // pairs W beats with their bursts in order
  function automatic void sink_drain();
    while (aw_addr_q.size() != 0 && w_data_q.size() != 0) begin
      bit [47:0] addr = aw_addr_q[0] + 48'(16 * beats_in_burst);
      bit last = w_last_q.pop_front();
      bit [127:0] data = w_data_q.pop_front();
      longint cycle = w_cycle_q.pop_front();
      if (beats_in_burst == 0) begin
        burst_first_cycle = cycle;
        burst_first_packet = stream.packets;
      end
      sink_memory[longint'(addr >> 4)] = data;
      stream.beat(data, cycle);
      beats_written++;
      if (measure_beats) begin
        if (measured_beats == 0)
          first_measured_cycle = cycle;
        last_measured_cycle = cycle;
        measured_beats++;
      end
      beats_in_burst++;
      if (last != (beats_in_burst == aw_len_q[0] + 1))
        fail($sformatf("cycle %0d: WLAST %0d on beat %0d of a %0d-beat burst", cycle, last, beats_in_burst, aw_len_q[0] + 1));
      if (beats_in_burst == aw_len_q[0] + 1) begin
        int pct = int'(100 * longint'(beats_in_burst) / (cycle - burst_first_cycle + 1));
        if (aw_partial_q[0] && (m_idle == 0 || !stream.quiet_before(aw_cycle_q[0], longint'(m_idle), int'(stream.packets - burst_first_packet))))
          fail($sformatf("cycle %0d: partial burst of %0d beats at %h with no flush and no idle spell of %0d cycles before it",
                         aw_cycle_q[0], aw_len_q[0] + 1, aw_addr_q[0], m_idle));
        if (measure_beats && pct < min_beat_pct)
          min_beat_pct = pct;
        b_id_q.push_back(aw_id_q[0]);
        b_resp_q.push_back(aw_number_q[0] == error_burst ? error_resp : 2'b00);
        b_time_q.push_back(enc_cycle + longint'(bus_rng.range(b_delay_min, b_delay_max)));
        void'(aw_addr_q.pop_front());
        void'(aw_len_q.pop_front());
        void'(aw_partial_q.pop_front());
        void'(aw_cycle_q.pop_front());
        void'(aw_id_q.pop_front());
        void'(aw_number_q.pop_front());
        beats_in_burst = 0;
        bursts_done++;
      end
    end
  endfunction

  always @(posedge enc_clk) begin
    if (!enc_rst_n) begin
      sink_clear();
      axi_awready <= #(DRIVE_NS) 0;
      axi_wready <= #(DRIVE_NS) 0;
      axi_bvalid <= #(DRIVE_NS) 0;
      axi_bid <= #(DRIVE_NS) 0;
      axi_bresp <= #(DRIVE_NS) 0;
    end else begin
      // handshake rules
      if (prev_awvalid && !prev_awready && (!axi_awvalid || prev_aw != {axi_awaddr, axi_awlen, axi_awid, axi_awcache, axi_awprot}))
        fail($sformatf("cycle %0d: AW changed or dropped before AWREADY", enc_cycle));
      if (prev_wvalid && !prev_wready && (!axi_wvalid || prev_w != {axi_wdata, axi_wlast}))
        fail($sformatf("cycle %0d: W changed or dropped before WREADY", enc_cycle));
      if (burst_open && axi_wready && !axi_wvalid)
        fail($sformatf("cycle %0d: no W beat within a burst while WREADY is high", enc_cycle));
      prev_awvalid = axi_awvalid;
      prev_awready = axi_awready;
      prev_aw = {axi_awaddr, axi_awlen, axi_awid, axi_awcache, axi_awprot};
      prev_wvalid = axi_wvalid;
      prev_wready = axi_wready;
      prev_w = {axi_wdata, axi_wlast};

      if (axi_awvalid && axi_awready)
        sink_aw(axi_awaddr, int'(axi_awlen), axi_awid, axi_awcache, axi_awprot);
      if (axi_wvalid && axi_wready) begin
        w_data_q.push_back(axi_wdata);
        w_last_q.push_back(axi_wlast);
        w_cycle_q.push_back(enc_cycle);
        burst_open = !axi_wlast;
      end
      sink_drain();

      if (axi_bvalid && axi_bready) begin
        if (axi_bresp != 0) begin
          errors_seen++;
          error_cycle = enc_cycle;
          sink_error(enc_cycle);
        end
        void'(b_id_q.pop_front());
        void'(b_resp_q.pop_front());
        void'(b_time_q.pop_front());
        outstanding--;
      end
      if (b_id_q.size() != 0 && b_time_q[0] <= enc_cycle) begin
        axi_bvalid <= #(DRIVE_NS) 1;
        axi_bid <= #(DRIVE_NS) b_id_q[0];
        axi_bresp <= #(DRIVE_NS) b_resp_q[0];
      end else begin
        axi_bvalid <= #(DRIVE_NS) 0;
      end
      axi_awready <= #(DRIVE_NS) !axi_hold && (aw_ready_pct >= 100 || bus_rng.percent(aw_ready_pct));
      axi_wready <= #(DRIVE_NS) !axi_hold && (w_ready_pct >= 100 || bus_rng.percent(w_ready_pct));
    end
  end

  function automatic void sink_error(longint cycle);
    for (int h = 0; h < 4; h++)
      if (hart_enabled(h))
        record.add_event(EV_DISABLE, h, cycle);
    m_error = 1;
    m_trace_ctrl[0] = 0;
  endfunction

  // debug link
  typedef struct {
    bit [3:0]  op;
    bit [11:0] tag;
    bit [15:0] addr;
    int        expect_status;
    int        id;
  } dbg_expect_t;

  bit [31:0]   dbg_words [$];
  dbg_expect_t dbg_expects [$];
  bit [31:0]   dbg_data [int];
  int          dbg_status [int];
  longint      dbg_cycle [int];
  int          dbg_next_id;
  bit [11:0]   dbg_tag;
  bit          dbg_second;
  int          dbg_gap_pct;
  bit          first_word_due = 0;
  int          dbg_ready_pct;

  always @(posedge enc_clk) begin
    if (dbg_req_valid && dbg_req_ready) begin
      if (!enc_rst_n || enc_cycle - epoch_release < (test_mode ? 0 : 2))
        fail($sformatf("cycle %0d: debug word accepted in reset or before the reset synchronizer released", enc_cycle));
      void'(dbg_words.pop_front());
    end
    // With the synchronizer bypassed, the word that waits through the reset goes in the first cycle after it.
    if (first_word_due && enc_rst_n && dbg_req_valid) begin
      if (test_mode && !dbg_req_ready)
        fail($sformatf("cycle %0d: debug word not accepted in the first cycle after enc_rst_n in test mode", enc_cycle));
      first_word_due = 0;
    end
    if (!(dbg_req_valid && !dbg_req_ready)) begin
      if (dbg_words.size() != 0 && !(dbg_gap_pct > 0 && request_rng.percent(dbg_gap_pct))) begin
        dbg_req_valid <= #(DRIVE_NS) 1;
        dbg_req_data <= #(DRIVE_NS) dbg_words[0];
      end else begin
        dbg_req_valid <= #(DRIVE_NS) 0;
        dbg_req_data <= #(DRIVE_NS) request_rng.next();
      end
    end
  end

  always @(posedge enc_clk) begin
    if (enc_rst_n && dbg_rsp_valid && dbg_rsp_ready)
      dbg_response(dbg_rsp_data);
    dbg_rsp_ready <= #(DRIVE_NS) dbg_ready_pct >= 100 || response_rng.percent(dbg_ready_pct);
  end

  function automatic void dbg_response(bit [31:0] word);
    dbg_expect_t e;
    if (dbg_expects.size() == 0) begin
      fail($sformatf("cycle %0d: debug response word %h with no request outstanding", enc_cycle, word));
      return;
    end
    e = dbg_expects[0];
    if (dbg_second) begin
      dbg_second = 0;
      dbg_data[e.id] = word;
      dbg_status[e.id] = ST_DONE;
      dbg_cycle[e.id] = enc_cycle;
      void'(dbg_expects.pop_front());
      return;
    end
    if (word[31:28] != e.op || word[27:16] != e.tag || word[13:0] != e.addr[13:0] ||
        (e.expect_status >= 0 && int'(word[15:14]) != e.expect_status))
      fail($sformatf("cycle %0d: debug response %h (op %0d tag %h status %0d address %h) to op %0d tag %h address %h, status %0d expected",
                     enc_cycle, word, word[31:28], word[27:16], word[15:14], word[13:0], e.op, e.tag, e.addr, e.expect_status));
    if (word[15:14] == 2'd0 && e.op == OP_READ) begin
      dbg_second = 1;
      return;
    end
    dbg_data[e.id] = 0;
    dbg_status[e.id] = int'(word[15:14]);
    dbg_cycle[e.id] = enc_cycle;
    void'(dbg_expects.pop_front());
  endfunction

  function automatic int dbg_submit(bit [3:0] op, bit [15:0] addr, bit [31:0] data, int expect_status, bit with_data);
    dbg_expect_t e;
    e.op = op;
    e.tag = dbg_tag;
    e.addr = addr;
    e.expect_status = expect_status;
    e.id = dbg_next_id;
    dbg_tag = dbg_tag + 12'd37;
    dbg_next_id++;
    dbg_words.push_back({op, e.tag, addr});
    if (with_data)
      dbg_words.push_back(data);
    if (op == OP_WRITE && ((addr == REG_COMMAND && data[0]) || (addr == REG_TRACE_CTRL && m_trace_ctrl[0] && !data[0])))
      flush_pending = 1;
    dbg_expects.push_back(e);
    return e.id;
  endfunction

  task automatic dbg_wait(int id, output bit [31:0] data, output int status, output longint cycle);
    longint start = enc_cycle;
    while (!dbg_status.exists(id)) begin
      @(posedge enc_clk);
      if (enc_cycle - start > 4000)
        abort($sformatf("debug request %0d has no response after %0d cycles", id, enc_cycle - start));
    end
    data = dbg_data[id];
    status = dbg_status[id];
    cycle = dbg_cycle[id];
  endtask

  task automatic reg_read(bit [15:0] addr, output bit [31:0] value, input int expect_status = ST_DONE);
    int status;
    longint cycle;
    dbg_wait(dbg_submit(OP_READ, addr, 0, expect_status, 0), value, status, cycle);
  endtask

  task automatic reg_write(bit [15:0] addr, bit [31:0] value, input int expect_status = ST_DONE);
    bit [31:0] unused;
    int status;
    longint cycle;
    dbg_wait(dbg_submit(OP_WRITE, addr, value, expect_status, 1), unused, status, cycle);
    if (status == ST_DONE)
      mirror_write(addr, value, cycle);
  endtask

  task automatic reg_expect(bit [15:0] addr, bit [31:0] expected, bit [31:0] mask = 32'hffff_ffff);
    bit [31:0] value;
    reg_read(addr, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, value, expected, mask));
  endtask

  function automatic void mirror_write(bit [15:0] addr, bit [31:0] value, longint cycle);
    case (addr)
      REG_TRACE_CTRL: begin
        bit enabled_before [4];
        bit [2:0] old_enables = enables_of(m_trace_ctrl);
        bit was_enabled = m_trace_ctrl[0];
        for (int h = 0; h < 4; h++)
          enabled_before[h] = hart_enabled(h);
        m_trace_ctrl = value & 32'h0000_07f1;
        for (int h = 0; h < 4; h++) begin
          if (!enabled_before[h] && hart_enabled(h))
            record.add_event(EV_ENABLE, h, cycle);
          if (enabled_before[h] && !hart_enabled(h))
            record.add_event(EV_DISABLE, h, cycle, was_enabled && !value[0]);
        end
        if (enables_of(m_trace_ctrl) != old_enables)
          record.add_config(cycle, enables_of(m_trace_ctrl), m_interval);
        if (!was_enabled && value[0] && staging_known_empty)
          sink_expect_base();
        if (value[0])
          staging_known_empty = 0;
      end
      REG_SYNC_INTERVAL: begin
        m_interval = int'(value[15:0]);
        record.add_config(cycle, enables_of(m_trace_ctrl), m_interval);
      end
      REG_COMMAND: begin
        if (value[0])
          record.add_event(EV_FLUSH, -1, cycle);
        if (value[1])
          record.add_event(EV_SYNC_REQUEST, -1, cycle);
      end
      REG_STATUS: begin
        if (value[2])
          m_error = 0;
      end
      REG_SINK_BASE_LO:
        m_base[31:0] = {value[31:4], 4'b0};
      REG_SINK_BASE_HI:
        m_base[47:32] = value[15:0];
      REG_SINK_SIZE:
        m_size = {value[31:4], 4'b0};
      REG_AXI_CTRL:
        m_axi_ctrl = value & 32'h0007_ffff;
      REG_IDLE_TIMEOUT:
        m_idle = value & 32'hffff;
      default: ;
    endcase
  endfunction

  // flush completion
  task automatic wait_flush(string what, int limit = 20000, bit need_empty = 1);
    bit [31:0] value;
    longint start = enc_cycle;
    longint done;
    do begin
      repeat (8) @(posedge enc_clk);
      reg_read(REG_STATUS, value);
      if (enc_cycle - start > limit)
        abort($sformatf("%s: STATUS %h still busy after %0d cycles", what, value, enc_cycle - start));
    end while (value[1] || (need_empty && !value[10]));
    done = enc_cycle;
    foreach (record.events[k])
      if (record.events[k].done < 0 && record.events[k].cycle < done &&
          (record.events[k].kind == EV_FLUSH || (record.events[k].kind == EV_DISABLE && record.events[k].with_flush)))
        record.events[k].done = done;
    staging_known_empty = need_empty && !m_trace_ctrl[0];
    flush_pending = 0;
  endtask

  // tracing on and off
  task automatic set_trace_ctrl(bit [31:0] value);
    reg_write(REG_TRACE_CTRL, value);
  endtask

  task automatic configure_sink(bit [47:0] base, bit [31:0] size, bit [31:0] axi_ctrl);
    reg_write(REG_SINK_BASE_LO, base[31:0]);
    reg_write(REG_SINK_BASE_HI, {16'b0, base[47:32]});
    reg_write(REG_SINK_SIZE, size);
    reg_write(REG_AXI_CTRL, axi_ctrl);
  endtask

  task automatic enable_all(bit [2:0] predictors = 3'b111, bit [3:0] mask = 4'hf);
    set_trace_ctrl({21'b0, predictors[0], predictors[1], predictors[2], mask, 3'b0, 1'b1});
  endtask

  task automatic disable_tracing(string what);
    set_trace_ctrl(m_trace_ctrl & ~32'h1);
    wait_flush(what);
  endtask

  // resets
  task automatic avoid_hart_edges();
    bit near;
    do begin
      near = 0;
      for (int h = 0; h < 4; h++) begin
        realtime since = $realtime - hart_edge_ns[h];
        if (since < 0.05 || hart_period_ns[h] - since < 0.05)
          near = 1;
      end
      if (near)
        #0.1;
    end while (near);
  endtask

  task automatic power_up();
    enc_rst_n = 0;
    for (int h = 0; h < 4; h++)
      hart_rst_n[h] = 0;
    clocks_on = 1;
    #25;
    @(posedge enc_clk);
    #(0.3 * period_ns);
    avoid_hart_edges();
    enc_rst_n = 1;
    for (int h = 0; h < 4; h++)
      hart_rst_n[h] = 1;
    epoch_release = enc_cycle;
    stream.epoch_base = epoch_release;
    for (int h = 0; h < 4; h++) begin
      record.add_event(EV_HART_RESET, h, 0);
      record.events[$].released = epoch_release;
      record.events[$].power_up = 1;
    end
    repeat (4) @(posedge enc_clk);
  endtask

  task automatic enc_reset(real phase, real hold_ns, bit enable_first = 0);
    bit [31:0] trace_ctrl = m_trace_ctrl | 32'h1;
    @(posedge enc_clk);
    #(phase * period_ns);
    enc_reset_assert();
    #(hold_ns);
    enc_reset_release(enable_first ? trace_ctrl : 0);
  endtask

  task automatic enc_reset_assert();
    enc_rst_n = 0;
    stream.restart(STORED_EPOCH, enc_cycle, enc_cycle);
    dbg_expects.delete();
    dbg_words.delete();
    dbg_second = 0;
    mirror_reset();
    expect_known = 0;
    flush_pending = 0;
  endtask

  // a nonzero trace_ctrl is written in the first cycle after the release, else ID is read
  task automatic enc_reset_release(bit [31:0] trace_ctrl);
    bit [31:0] value;
    int id;
    int status;
    longint cycle;
    int gap_pct = dbg_gap_pct;
    bit enable_first = trace_ctrl != 0;

    // request waiting for the first cycle after release
    dbg_gap_pct = 0;
    if (enable_first)
      id = dbg_submit(OP_WRITE, REG_TRACE_CTRL, trace_ctrl, ST_DONE, 1);
    else
      id = dbg_submit(OP_READ, REG_ID, 0, ST_DONE, 0);
    first_word_due = 1;
    @(posedge enc_clk);
    #(0.4 * period_ns);
    enc_rst_n = 1;
    epoch_release = enc_cycle;
    stream.epoch_base = epoch_release;
    record.add_config(enc_cycle, 3'b111, 4096);
    dbg_wait(id, value, status, cycle);
    dbg_gap_pct = gap_pct;
    if (enable_first)
      mirror_write(REG_TRACE_CTRL, trace_ctrl, cycle);
    else if (value != 32'h5445_0001)
      fail($sformatf("ID reads %h after enc_rst_n", value));
  endtask

  // Every reset is asserted while the clock pins move to scan_clk, as a tester does.
  task automatic enter_test_mode();
    stop_harts();
    @(posedge enc_clk);
    #(0.3 * period_ns);
    enc_rst_n = 0;
    for (int h = 0; h < 4; h++) begin
      hart_rst_n[h] = 0;
      record.add_event(EV_HART_RESET, h, enc_cycle);
      record.events[$].power_up = 1;
    end
    stream.restart(STORED_EPOCH, enc_cycle, enc_cycle);
    dbg_expects.delete();
    dbg_words.delete();
    dbg_second = 0;
    mirror_reset();
    expect_known = 0;
    flush_pending = 0;
    repeat (4) @(posedge enc_clk);

    test_mode = 1;
    test_clocking = 1;
    period_ns = SCAN_PERIOD_NS;
    for (int h = 0; h < 4; h++)
      hart_period_ns[h] = SCAN_PERIOD_NS;
    repeat (10) @(posedge enc_clk);

    #(0.3 * period_ns);
    enc_rst_n = 1;
    for (int h = 0; h < 4; h++) begin
      hart_rst_n[h] = 1;
      record.events[record.events.size() - 4 + h].released = enc_cycle;
    end
    epoch_release = enc_cycle;
    stream.epoch_base = epoch_release;
    record.add_config(enc_cycle, 3'b111, 4096);
    repeat (4) @(posedge enc_clk);
  endtask

  // all four hart resets together, with the same groups on every port
  task automatic test_mode_hart_reset(int hold_cycles);
    @(posedge enc_clk);
    #(0.3 * period_ns);
    for (int h = 0; h < 4; h++) begin
      hart_rst_n[h] = 0;
      record.add_event(EV_HART_RESET, h, enc_cycle);
    end
    repeat (hold_cycles) @(posedge enc_clk);
    #(0.3 * period_ns);
    for (int h = 0; h < 4; h++) begin
      hart_rst_n[h] = 1;
      record.events[record.events.size() - 4 + h].released = enc_cycle;
    end
  endtask

  // first SYNC after a given cycle, the same on every hart
  function automatic void compare_harts(longint after, string what);
    stored_t first [4];
    for (int h = 0; h < 4; h++) begin
      first[h].kind = STORED_EPOCH;
      foreach (record.packets[h][k])
        if (record.packets[h][k].kind == STORED_PACKET && record.packets[h][k].cycle > after &&
            header_type(record.packets[h][k].packet.header) == SYNC) begin
          first[h] = record.packets[h][k];
          break;
        end
      if (first[h].kind != STORED_PACKET) begin
        fail($sformatf("%s: hart %0d has no SYNC after cycle %0d", what, h, after));
        return;
      end
    end
    for (int h = 1; h < 4; h++)
      if ((first[h].packet.header & ~(64'h7ff << 50)) != (first[0].packet.header & ~(64'h7ff << 50)) ||
          first[h].packet.flit1 != first[0].packet.flit1) begin
        fail($sformatf("%s: hart %0d opens with %s, hart 0 with %s", what, h, packet_text(first[h].packet), packet_text(first[0].packet)));
        return;
      end
    $display("%s: every hart opens with %s", what, packet_text(first[0].packet));
  endfunction

  task automatic hart_reset(int h, int hold_cycles);
    int id;
    bit [31:0] value;
    bit [31:0] previous;
    int status;
    longint cycle;
    reg_read(reg_hart(h, 0), previous);
    @(posedge hart_clk[h]);
    #(hart_period_ns[h] * (0.1 + 0.8 * real'(rng.below(1000)) / 1000.0));
    hart_rst_n[h] = 0;
    record.add_event(EV_HART_RESET, h, enc_cycle);
    repeat (hold_cycles)
      @(posedge hart_clk[h]);
    #(hart_period_ns[h] * (0.1 + 0.8 * real'(rng.below(1000)) / 1000.0));
    id = dbg_submit(OP_READ, reg_hart(h, 0), 0, ST_DONE, 0);
    hart_rst_n[h] = 1;
    record.events[$].released = enc_cycle;
    dbg_wait(id, value, status, cycle);
    if (value < previous)
      fail($sformatf("HART_GROUPS of hart %0d went from %0d to %0d across its hart reset", h, previous, value));
  endtask

  // run control
  task automatic abort(string message);
    fail(message);
    $display("BENCH FAIL run %s stopped after %0d failures", test_name, fail_count);
    $finish;
  endtask

  initial begin
    #1;
    wait (run_limit_ns > 0);
    #(run_limit_ns);
    abort($sformatf("watchdog: run %s passed %0.0f ns", test_name, run_limit_ns));
  end

  task automatic start_programs(profile_t profile, int stall);
    for (int h = 0; h < 4; h++) begin
      haddr_t bases [4] = '{47'h0000_0080_0000, 47'h7fff_fff8_0000, 47'h0000_00a0_0000, 47'h0000_ffff_f000};
      te_program code = new(hart_rng[h], profile, bases[h], h == 2);
      source[h].former = new(hart_rng[h], code);
      stall_pct[h] = stall;
      offering[h] = 1;
    end
  endtask

  task automatic stop_harts();
    for (int h = 0; h < 4; h++)
      offering[h] = 0;
    repeat (60) @(posedge enc_clk);
  endtask

  task automatic wait_ns(real ns);
    #(ns);
    @(posedge enc_clk);
  endtask

  task automatic basic_setup(int interval = 4096);
    configure_sink(48'h0000_8000_0000, 32'h0001_0000, 32'h0000_300f);
    if (interval != 4096)
      reg_write(REG_SYNC_INTERVAL, interval);
  endtask

  // end of run
  longint final_disable;
  bit     trace_aw;
  int     verbose_hart;
  bit     strict_counters;
  bit     check_dropped;
  bit     no_loss;
  bit [31:0] reg_groups [4];
  bit [31:0] reg_dropped [4];
  bit [31:0] reg_packets [4];
  int     encoded_groups [4];
  int     dropped_groups [4];

  task automatic finish_run(bit disable_first = 1);
    te_hart_check check [4];

    stop_harts();
    if (disable_first) begin
      final_disable = enc_cycle;
      disable_tracing("final disable");
    end
    repeat (20) @(posedge enc_clk);
    for (int h = 0; h < 4; h++) begin
      reg_read(reg_hart(h, 0), reg_groups[h]);
      reg_read(reg_hart(h, 4), reg_dropped[h]);
      reg_read(reg_hart(h, 8), reg_packets[h]);
    end
    if (stream.in_packet)
      fail("stream ends inside a packet after the final flush");

    for (int h = 0; h < 4; h++) begin
      check[h] = new(record, h);
      if (verbose_hart == h) begin
        check[h].verbose = 1;
        foreach (record.packets[h][k])
          if (record.packets[h][k].kind == STORED_PACKET)
            $display("  hart %0d packet %0d: %s at flit %0d, cycle %0d, arrival %0d", h, k, packet_text(record.packets[h][k].packet),
                     record.packets[h][k].index, record.packets[h][k].cycle, record.packets[h][k].arrival);
          else
            $display("  hart %0d marker %0d: kind %0d at cycle %0d", h, k, record.packets[h][k].kind, record.packets[h][k].cycle);
        foreach (record.events[k])
          $display("  event %0d: kind %0d hart %0d cycle %0d released %0d done %0d", k, record.events[k].kind, record.events[k].hart,
                   record.events[k].cycle, record.events[k].released, record.events[k].done);
        foreach (record.offers[h][k])
          $display("  offer %0d: %s", k, check[h].group_text(k));
      end
      check[h].check_all();
      check[h].finish(final_disable, no_loss);
      encoded_groups[h] = check[h].epoch_groups;
      dropped_groups[h] = check[h].total_dropped;
      if (check[h].failures == 0 && strict_counters) begin
        if (reg_groups[h] > 32'(check[h].epoch_groups + check[h].slack) || reg_groups[h] + 32'(check[h].slack) < 32'(check[h].epoch_groups))
          fail($sformatf("HART_GROUPS of hart %0d reads %0d, the trace holds %0d groups (%0d undecidable)", h, reg_groups[h],
                         check[h].epoch_groups, check[h].slack));
        if (reg_packets[h] != 32'(check[h].epoch_packets))
          fail($sformatf("HART_PACKETS of hart %0d reads %0d, the trace holds %0d packets", h, reg_packets[h], check[h].epoch_packets));
        if (check_dropped && reg_dropped[h] != 32'(check[h].epoch_dropped))
          fail($sformatf("HART_DROPPED of hart %0d reads %0d, the SYNC packets report %0d", h, reg_dropped[h], check[h].epoch_dropped));
      end
      $display("hart %0d: %0d groups offered, %0d encoded, %0d packets, %0d dropped; registers %0d %0d %0d",
               h, offered_groups[h], check[h].total_groups, check[h].epoch_packets, check[h].total_dropped,
               reg_groups[h], reg_packets[h], reg_dropped[h]);
    end
    $display("stream: %0d flits, %0d packets, %0d TIME packets, %0d bursts, %0d wraps", stream.flits, stream.packets,
             stream.time_packets, bursts_done, sink_wraps);
  endtask

  task automatic verdict();
    $display("FIGURE cycles %0d", enc_cycle);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL run %s with %0d failures", test_name, fail_count);
    $finish;
  endtask

  // group sources
  task automatic start_scripts(int stall);
    for (int h = 0; h < 4; h++) begin
      source[h].former = null;
      stall_pct[h] = stall;
      offering[h] = 1;
    end
  endtask

  task automatic wait_scripts(real limit_ns);
    realtime start = $realtime;
    bit busy;
    do begin
      wait_ns(100);
      busy = 0;
      for (int h = 0; h < 4; h++)
        if (source[h].scripted.size() != 0)
          busy = 1;
      if ($realtime - start > limit_ns)
        abort("scripted groups not retired in time");
    end while (busy);
  endtask

  function automatic real groups_per_us();
    real rate = 0;
    for (int h = 0; h < 4; h++)
      if (offered_groups[h] > 0)
        rate += real'(encoded_groups[h]) * 1000.0 / (real'(offered_groups[h]) * hart_period_ns[h]);
    return rate;
  endfunction

  // sustained workload
  task automatic test_workload();
    longint start;
    run_limit_ns = 60000;
    no_loss = 1;
    w_ready_pct = 90;
    power_up();
    basic_setup();
    enable_all();
    start = enc_cycle;
    start_programs(workload_profile(), 0);
    wait_ns(4500);
    reg_expect(REG_STATUS, STATUS_TRACING, STATUS_TRACING | STATUS_BUSY | STATUS_ERROR);
    wait_ns(4500);
    finish_run();
    $display("FIGURE retire_groups_per_us %0d", int'($floor(groups_per_us())));
    $display("FIGURE packets_per_group %0.3f", real'(stream.packets) / real'(offered_groups[0] + offered_groups[1] + offered_groups[2] + offered_groups[3]));
    $display("FIGURE flits_per_cycle %0.3f", real'(stream.flits) / real'(enc_cycle - start));
  endtask

  // harts at the enc_clk period
  task automatic test_peak();
    profile_t profile = workload_profile();
    int dropped = 0;
    int lost = 0;
    run_limit_ns = 40000;
    no_loss = 1;
    for (int h = 0; h < 4; h++)
      hart_period_ns[h] = period_ns;
    profile.trap_permille = 0;
    power_up();
    basic_setup(0);
    enable_all();
    start_programs(profile, 0);
    for (int h = 0; h < 4; h++)
      source[h].former.max_packets = 1;
    wait_ns(5000);
    finish_run();
    for (int h = 0; h < 4; h++) begin
      dropped += reg_dropped[h] > 32'(dropped_groups[h]) ? int'(reg_dropped[h]) : dropped_groups[h];
      lost += int'(offered_groups[h]) - encoded_groups[h];
    end
    $display("FIGURE peak_dropped_groups %0d", dropped > lost ? dropped : lost);
    $display("FIGURE peak_groups_per_us %0d", int'($floor(groups_per_us())));
  endtask

  // funnel at two flits per cycle
  task automatic test_burst();
    longint start;
    int event_permille = 333;
    int long_permille = 1000;
    run_limit_ns = 40000;
    power_up();
    basic_setup(0);
    enable_all(3'b011);
    void'($value$plusargs("event_permille=%d", event_permille));
    void'($value$plusargs("long_permille=%d", long_permille));
    for (int h = 0; h < 4; h++)
      scripts.event_mix(source[h].scripted, 47'h0000_0100_0000 + haddr_t'(h) * 47'h0100_0000, 3200, event_permille, long_permille);
    measure_beats = 1;
    start = enc_cycle;
    start_scripts(0);
    wait_scripts(20000);
    finish_run();
    $display("FIGURE axi_beat_pct %0d", min_beat_pct);
    $display("FIGURE axi_beats_per_cycle %0.3f", real'(measured_beats) / real'(last_measured_cycle - first_measured_cycle + 1));
    $display("FIGURE flits_per_cycle %0.3f", real'(stream.flits) / real'(enc_cycle - start));
  endtask

  // sustained sink rate
  int     sustain_window = 0;
  longint sustain_first = -1;
  longint sustain_beats = 0;

  always @(posedge enc_clk) begin
    if (sustain_window > 0 && enc_rst_n && axi_wvalid && axi_wready) begin
      if (sustain_first < 0)
        sustain_first = enc_cycle;
      if (enc_cycle < sustain_first + sustain_window)
        sustain_beats++;
    end
  end

  // second window, with six-beat bursts
  int     short_window = 0;
  longint short_first = -1;
  longint short_beats = 0;
  int     short_bursts = 0;
  int     short_full_bursts = 0;

  always @(posedge enc_clk) begin
    if (short_window > 0 && enc_rst_n) begin
      if (short_first < 0 && axi_wvalid && axi_wready)
        short_first = enc_cycle;
      if (short_first >= 0 && enc_cycle < short_first + short_window) begin
        if (axi_wvalid && axi_wready)
          short_beats++;
        if (axi_awvalid && axi_awready) begin
          short_bursts++;
          if (axi_awlen == m_axi_ctrl[7:0])
            short_full_bursts++;
        end
      end
    end
  end

  // flits that the offered groups make when none is dropped
  function automatic longint offered_flits(longint from, longint to);
    longint flits = 0;
    for (int h = 0; h < 4; h++) begin
      te_hart_model probe = new();
      probe.enables = enables_of(m_trace_ctrl);
      foreach (record.offers[h][q]) begin
        if (record.offers[h][q].ignored)
          continue;
        probe.encode(record.offers[h][q].data);
        if (record.offers[h][q].cycle >= from && record.offers[h][q].cycle < to)
          foreach (probe.out[k])
            flits += probe.out[k].two_flits ? 2 : 1;
        probe.out.delete();
      end
    end
    return flits;
  endfunction

  task automatic wait_saturated(longint last_cycle);
    while (enc_cycle < last_cycle) begin
      @(posedge enc_clk);
      for (int h = 0; h < 4; h++)
        if (source[h].scripted.size() == 0)
          abort($sformatf("hart %0d ran out of groups before the end of the window", h));
    end
  endtask

  // funnel saturated, sink always ready
  task automatic test_sustained();
    int event_permille = 500;
    int long_permille = 500;
    int groups = 10500;
    int more_groups = 3500;
    haddr_t resume [4];
    bit [31:0] short_ctrl = 32'h0000_3005;
    longint offered;
    longint short_offered;
    real short_pct;
    run_limit_ns = 40000;
    b_delay_max = 0;
    void'($value$plusargs("event_permille=%d", event_permille));
    void'($value$plusargs("long_permille=%d", long_permille));
    power_up();
    basic_setup(0);
    enable_all(3'b011);
    for (int h = 0; h < 4; h++) begin
      scripts.event_mix(source[h].scripted, 47'h0000_0200_0000 + haddr_t'(h) * 47'h0100_0000, groups, event_permille, long_permille);
      resume[h] = scripts.b.pc;
    end

    // groups for the six-beat window
    for (int h = 0; h < 4; h++)
      scripts.event_mix(source[h].scripted, resume[h], more_groups, event_permille, long_permille);
    sustain_window = 10000;
    start_scripts(0);

    while (sustain_first < 0)
      wait_saturated(enc_cycle + 1);
    wait_saturated(sustain_first + sustain_window);
    offered = offered_flits(sustain_first, sustain_first + sustain_window);

    // Bursts of either length are legal from the request on, because the write can take effect before its response arrives.
    m_axi_ctrl_before = m_axi_ctrl;
    m_axi_ctrl = short_ctrl;
    axi_ctrl_settling = 1;
    reg_write(REG_AXI_CTRL, short_ctrl);
    wait_saturated(enc_cycle + 200);
    axi_ctrl_settling = 0;
    wait_saturated(enc_cycle + 300);

    // The harts pause until the staging buffer is empty, so that the window starts from a restart under six-beat bursts. A stream
    // that keeps running holds the spacing of burst reads and funnel writes that the 16-beat bursts set, which hides bank conflicts.
    for (int h = 0; h < 4; h++)
      offering[h] = 0;
    wait_flush("six-beat restart", 5000);
    repeat (20) @(posedge enc_clk);
    short_window = 4000;
    for (int h = 0; h < 4; h++)
      offering[h] = 1;
    while (short_first < 0)
      wait_saturated(enc_cycle + 1);
    wait_saturated(short_first + short_window);
    short_offered = offered_flits(short_first, short_first + short_window);
    finish_run();

    $display("sustained window: cycles %0d to %0d, %0d W beats, %0d flits offered", sustain_first, sustain_first + sustain_window - 1,
             sustain_beats, offered);
    if (offered <= 2 * longint'(sustain_window))
      fail($sformatf("the harts offered %0d flits in %0d cycles, which does not saturate the funnel", offered, sustain_window));
    $display("FIGURE sustained_offered_flits_per_cycle %0.3f", real'(offered) / real'(sustain_window));
    $display("FIGURE sustained_beat_pct %0.2f", 100.0 * real'(sustain_beats) / real'(sustain_window));

    short_pct = 100.0 * real'(short_beats) / real'(short_window);
    $display("six-beat window: cycles %0d to %0d, %0d W beats (%0.2f%%), %0d bursts of which %0d full, %0d flits offered",
             short_first, short_first + short_window - 1, short_beats, short_pct, short_bursts, short_full_bursts, short_offered);
    if (short_offered <= 2 * longint'(short_window))
      fail($sformatf("the harts offered %0d flits in %0d cycles of six-beat bursts, which does not saturate the funnel", short_offered, short_window));
    if (short_full_bursts == 0)
      fail("no six-beat burst in the window after AXI_CTRL was written");
    if (100 * short_beats < 99 * longint'(short_window))
      fail($sformatf("with six-beat bursts %0d of %0d cycles carry a W beat (%0.2f%%), below 99%%", short_beats, short_window, short_pct));
  endtask

  // enc_rst_n alone in mid-traffic
  task automatic test_enc_reset();
    longint enc_reset_cycle;
    longint hart_reset_cycle;
    run_limit_ns = 90000;
    check_dropped = 0;
    aw_ready_pct = 80;
    w_ready_pct = 80;
    power_up();
    basic_setup();
    enable_all();
    start_programs(mixed_profile(), 10);
    for (int n = 0; n < 2; n++) begin
      wait_ns(1500 + rng.below(500));
      for (int h = 0; h < 4; h++)
        stall_pct[h] = 0;
      enc_reset(0.1 + 0.8 * real'(rng.below(100)) / 100.0, 11.0 + real'(rng.below(8)));
      for (int h = 0; h < 4; h++)
        stall_pct[h] = 10;
      reg_expect(REG_TRACE_CTRL, 32'h0000_07f0);
      reg_expect(REG_SYNC_INTERVAL, 32'h0000_1000);
      reg_expect(REG_SINK_SIZE, 32'h0001_0000);
      reg_expect(REG_SINK_BASE_LO, 0);
      reg_expect(REG_AXI_CTRL, 32'h0000_300f);
      reg_expect(REG_STATUS, 0, ~STATUS_EMPTY);
      for (int h = 0; h < 4; h++) begin
        reg_expect(reg_hart(h, 0), 0);
        reg_expect(reg_hart(h, 8), 0);
      end
      basic_setup();
      enable_all();
    end
    wait_ns(1500);
    reset_drop_case();

    // Test mode puts scan_clk on every clock pin and bypasses the reset synchronizers, so the four partitions
    // leave each reset in the same cycle and, given the same groups, must open their streams alike.
    enter_test_mode();
    basic_setup();
    enable_all(3'b011);
    begin
      group_t groups [$];
      scripts.event_mix(groups, 47'h0000_0300_0000, 1200, 150, 500);
      for (int h = 0; h < 4; h++) begin
        source[h].former = null;
        source[h].scripted = groups;
        stall_pct[h] = 0;
        offering[h] = 1;
      end
    end
    repeat (150) @(posedge enc_clk);
    enc_reset_cycle = enc_cycle;
    enc_reset(0.3, 9.0 * SCAN_PERIOD_NS, 1);
    repeat (150) @(posedge enc_clk);
    hart_reset_cycle = enc_cycle;
    test_mode_hart_reset(9);
    repeat (150) @(posedge enc_clk);
    finish_run();
    compare_harts(enc_reset_cycle, "enc_rst_n in test mode");
    compare_harts(hart_reset_cycle, "hart resets in test mode");
    check_reset_drops();
  endtask

  // groups offered as enc_rst_n falls
  localparam int DROP_ROUNDS = 4;

  longint drop_release [DROP_ROUNDS];
  int     drop_offered [DROP_ROUNDS][4];
  real    drop_offset [DROP_ROUNDS][4];
  haddr_t drop_resume [DROP_ROUNDS][4];

  function automatic realtime next_hart_edge(int h, realtime after);
    realtime next = hart_edge_ns[h];
    while (next <= after)
      next += hart_period_ns[h];
    return next;
  endfunction

  // no clock edge within 40 ps of the fall
  function automatic bit clear_of_edges(realtime fall);
    realtime enc_edge = enc_edge_ns;
    while (enc_edge + period_ns < fall + 0.04)
      enc_edge += period_ns;
    if (fall - enc_edge < 0.04 || enc_edge + period_ns - fall < 0.04)
      return 0;
    for (int h = 0; h < 4; h++)
      if (next_hart_edge(h, fall - 0.04) < fall + 0.04)
        return 0;
    return 1;
  endfunction

  // Each round puts one or three groups on every port, on consecutive hart edges from 40 ps to 2.7 ns after enc_rst_n
  // falls. Hart 'round' takes a random offset, the other harts whatever their phase gives.
  task automatic reset_drop_case();
    for (int round = 0; round < DROP_ROUNDS; round++) begin
      int lead = round;
      realtime start;
      realtime fall;
      stop_harts();
      for (int h = 0; h < 4; h++) begin
        source[h].former = null;
        stall_pct[h] = 0;
      end

      do begin
        @(posedge hart_clk[lead]);
        start = $realtime;
        fall = start + 3 * hart_period_ns[lead] - (0.04 + real'(rng.below(2661)) / 1000.0);
      end while (!clear_of_edges(fall));

      for (int h = 0; h < 4; h++) begin
        realtime first = next_hart_edge(h, fall + 0.04);
        if (h == lead)
          first = start + 3 * hart_period_ns[h];
        else if (first + hart_period_ns[h] <= fall + 2.7 && rng.percent(50))
          first += hart_period_ns[h];
        drop_offset[round][h] = first - fall;
        drop_offered[round][h] = rng.percent(50) ? 1 : 3;
        for (int n = 0; n < drop_offered[round][h]; n++) begin
          scripts.b.start(47'h0000_0d00_0000 + haddr_t'(h) * 47'h0010_0000 + haddr_t'(round * 64 + n * 4));
          scripts.b.add(K_OTHER, 1, 0);
          scripts.b.add(K_BRANCH, 1, 0);
          source[h].scripted.push_back(scripts.b.finish());
        end
        offer_from[h] = first - 0.02;
        offering[h] = 1;
      end

      #(fall - $realtime);
      enc_reset_assert();
      #(22.0 + real'(rng.below(5000)) / 1000.0);
      enc_reset_release(0);
      drop_release[round] = enc_cycle;
      for (int h = 0; h < 4; h++) begin
        if (source[h].scripted.size() != 0)
          abort($sformatf("hart %0d kept %0d groups through enc_rst_n", h, source[h].scripted.size()));
        offer_from[h] = 0;
      end

      // one group after the release on every hart, written out before the next round
      basic_setup();
      enable_all();
      for (int h = 0; h < 4; h++) begin
        drop_resume[round][h] = 47'h0000_0e00_0000 + haddr_t'(h) * 47'h0010_0000 + haddr_t'(round * 64);
        scripts.b.start(drop_resume[round][h]);
        scripts.b.add(K_OTHER, 1, 0);
        source[h].scripted.push_back(scripts.b.finish());
      end
      wait_scripts(2000);
      repeat (40) @(posedge enc_clk);
      reg_write(REG_COMMAND, 32'h1);
      wait_flush("groups after enc_rst_n");
    end
  endtask

  function automatic void check_reset_drops();
    for (int round = 0; round < DROP_ROUNDS; round++)
      for (int h = 0; h < 4; h++) begin
        stored_t sync;
        sync.kind = STORED_EPOCH;
        foreach (record.packets[h][k])
          if (record.packets[h][k].kind == STORED_PACKET && record.packets[h][k].cycle > drop_release[round] &&
              header_type(record.packets[h][k].packet.header) == SYNC) begin
            sync = record.packets[h][k];
            break;
          end
        if (sync.kind != STORED_PACKET || sync.packet.flit1[46:0] != drop_resume[round][h]) begin
          fail($sformatf("hart %0d: the first group after enc_rst_n in round %0d (at %h) has no SYNC", h, round, drop_resume[round][h]));
          continue;
        end
        if (!sync_reasons(sync.packet.header)[R_ENC_RESET] || sync_dropped(sync.packet.header) != drop_offered[round][h])
          fail($sformatf("hart %0d: %s after enc_rst_n, but %0d groups were offered from %0.3f ns after it fell", h,
                         packet_text(sync.packet), drop_offered[round][h], drop_offset[round][h]));
        else
          $display("hart %0d: %0d of %0d groups dropped from %0.3f ns after enc_rst_n fell in round %0d", h,
                   sync_dropped(sync.packet.header), drop_offered[round][h], drop_offset[round][h], round);
      end
  endfunction

  // each hart reset alone
  task automatic test_hart_reset();
    profile_t profile = workload_profile();
    run_limit_ns = 40000;
    profile.trip_min = 10;
    profile.trip_max = 60;
    power_up();
    basic_setup();
    enable_all();
    start_programs(profile, 10);
    for (int round = 0; round < 2; round++)
      for (int k = 0; k < 4; k++) begin
        int h = (k + round * 2) % 4;
        wait_ns(300 + rng.below(400));
        stall_pct[h] = 0;
        hart_reset(h, 8 + rng.below(12));
        repeat (8)
          @(posedge hart_clk[h]);
        stall_pct[h] = 10;
      end
    wait_ns(1000);

    // a hart reset while the sink holds the trace back, so that the END waits in the partition
    stop_harts();
    enable_all(3'b011);
    for (int h = 0; h < 4; h++)
      scripts.event_mix(source[h].scripted, 47'h0000_0700_0000 + haddr_t'(h) * 47'h0010_0000, 1800, 333, 1000);
    axi_hold = 1;
    fork
      run_scripts(4'b1111, 0);
      begin
        wait_ns(1300);
        hart_reset(2, 8);
        wait_ns(60);
        hart_reset(1, 8);
        wait_ns(500);
        axi_hold = 0;
      end
    join
    finish_run();
  endtask

  // back-pressure and FIFO overflow
  task automatic test_overflow();
    group_t g;
    run_limit_ns = 60000;
    aw_ready_pct = 50;
    w_ready_pct = 60;
    b_delay_max = 20;
    power_up();
    basic_setup();
    enable_all();
    start_programs(mixed_profile(), 5);
    wait_ns(1500);
    enable_all(3'b011);
    for (int h = 0; h < 4; h++)
      for (int n = 0; n < 3000; n++)
        if (n % 3 == 2)
          source[h].scripted.push_back(scripts.worst_trap(47'h0000_0100_0000 + haddr_t'(h) * 47'h0010_0000, n));
        else
          source[h].scripted.push_back(scripts.worst(47'h0000_0100_0000 + haddr_t'(h) * 47'h0010_0000, n));
    axi_hold = 1;
    wait_ns(2500);
    axi_hold = 0;
    aw_ready_pct = 100;
    w_ready_pct = 100;
    wait_ns(1500);
    enable_all();
    wait_ns(600);
    closed_flush_case();
    finish_run();
  endtask

  // Hart 0 is masked off while its last packets and its END wait in the partition behind a held funnel, and tracing is
  // then disabled. Its stream is closed, so the flush reaches it with no packet, and the END must still be written
  // before STATUS.busy clears. With IDLE_TIMEOUT at 0 nothing else would write it.
  task automatic closed_flush_case();
    haddr_t pc = 47'h0000_0f00_0000;
    bit [31:0] value;
    bit [31:0] sent = 0;
    bit [31:0] previous;
    longint closed;
    bit written = 0;

    stop_harts();
    reg_write(REG_IDLE_TIMEOUT, 0);
    reg_write(REG_SYNC_INTERVAL, 0);
    enable_all(3'b011);
    scripts.b.start(pc);
    scripts.b.add(K_XRET, 1, 1, pc + 47'h40);
    source[0].scripted.push_back(scripts.b.finish());
    pc = scripts.b.pc;
    run_scripts(4'b0001, 0);
    reg_write(REG_COMMAND, 32'h1);
    wait_flush("before the closed stream");

    // harts 1 to 3 fill the staging buffer until no flit leaves a partition
    axi_hold = 1;
    for (int h = 1; h < 4; h++) begin
      for (int n = 0; n < 2000; n++)
        source[h].scripted.push_back(scripts.worst(47'h0000_0f40_0000 + haddr_t'(h) * 47'h0010_0000, n));
      source[h].former = null;
      stall_pct[h] = 0;
      offering[h] = 1;
    end
    do begin
      previous = sent;
      sent = 0;
      repeat (200) @(posedge enc_clk);
      for (int h = 1; h < 4; h++) begin
        reg_read(reg_hart(h, 8), value);
        sent += value;
      end
      if (source[1].scripted.size() == 0)
        abort("closed stream: the funnel still takes packets after every filler group was offered");
    end while (sent != previous);
    for (int h = 1; h < 4; h++) begin
      offering[h] = 0;
      source[h].scripted.delete();
    end

    // Seven one-flit TARGET packets and the END wait in partition 0. The top's link buffer takes four of them, so the
    // flush finds exactly four flits queued ahead of it.
    for (int n = 0; n < 7; n++) begin
      scripts.b.start(pc);
      scripts.b.add(K_XRET, 1, 1, pc + 47'h40);
      source[0].scripted.push_back(scripts.b.finish());
      pc = scripts.b.pc;
    end
    run_scripts(4'b0001, 0);
    set_trace_ctrl(m_trace_ctrl & ~32'h10);
    closed = enc_cycle;
    repeat (40) @(posedge enc_clk);

    set_trace_ctrl(m_trace_ctrl & ~32'h1);
    repeat (20) @(posedge enc_clk);
    axi_hold = 0;
    wait_flush("disable behind a closed stream", 20000, 0);
    foreach (record.packets[0][k])
      if (record.packets[0][k].kind == STORED_PACKET && record.packets[0][k].cycle > closed &&
          header_type(record.packets[0][k].packet.header) == COUNT && header_info(record.packets[0][k].packet.header) == COUNT_END)
        written = 1;
    if (!written)
      fail($sformatf("hart 0: the END of its stream, closed at cycle %0d, is not written when STATUS.busy clears after the disable", closed));

    reg_write(REG_IDLE_TIMEOUT, 32'h100);
    wait_flush("after the closed stream");
    enable_all();
  endtask

  task automatic expect_error(bit [1:0] resp);
    longint start = enc_cycle;
    while (errors_seen == 0) begin
      @(posedge enc_clk);
      if (enc_cycle - start > 20000)
        abort("no error response was given");
    end
    repeat (30) @(posedge enc_clk);
    reg_expect(REG_STATUS, {23'b0, m_axi_ctrl[11:8], resp, 3'b100}, STATUS_TRACING | STATUS_ERROR | 32'h1f8);
    reg_expect(REG_TRACE_CTRL, m_trace_ctrl);
    wait_ns(400);
    if (last_aw_cycle > error_cycle + 2)
      fail($sformatf("burst issued at cycle %0d after the error response at cycle %0d", last_aw_cycle, error_cycle));
    reg_expect(REG_STATUS, STATUS_EMPTY, STATUS_EMPTY | STATUS_BUSY);
    reg_write(REG_STATUS, STATUS_ERROR);
    reg_expect(REG_STATUS, 0, STATUS_ERROR);
    errors_seen = 0;
    error_burst = -1;
  endtask

  // error responses and restart
  task automatic test_axi_error();
    run_limit_ns = 40000;
    strict_counters = 0;
    b_delay_max = 10;
    power_up();
    basic_setup();
    enable_all();
    start_programs(mixed_profile(), 10);
    wait_ns(1200);
    error_resp = 2'b10;
    error_burst = bursts_accepted + 2;
    expect_error(2'b10);

    configure_sink(48'h0000_9000_0040, 32'h0000_8000, 32'h0001_350f);
    staging_known_empty = 1;
    stream.restart(STORED_BREAK, enc_cycle, epoch_release);
    axi_hold = 1;
    enable_all();
    reg_expect(REG_SINK_WPTR_LO, m_base[31:0]);
    reg_expect(REG_SINK_WPTR_HI, {16'b0, m_base[47:32]});
    axi_hold = 0;
    wait_ns(1200);
    error_resp = 2'b11;
    error_burst = bursts_accepted + 1;
    expect_error(2'b11);

    staging_known_empty = 1;
    stream.restart(STORED_BREAK, enc_cycle, epoch_release);
    enable_all();
    wait_ns(1000);
    finish_run();
  endtask

  // 4 KB boundaries and sink wrap
  task automatic test_wrap();
    bit [31:0] value;
    longint phase_start;
    run_limit_ns = 50000;
    stream.keep_flits = 1;
    power_up();
    configure_sink(48'h0000_1234_5e80, 32'h0000_1a30, 32'h0002_f306);
    reg_write(REG_SYNC_INTERVAL, 302);
    enable_all();
    start_programs(noisy_profile(), 45);
    while (sink_wraps == 0)
      wait_ns(50);
    reg_expect(REG_STATUS, STATUS_WRAPPED, STATUS_WRAPPED);
    reg_write(REG_STATUS, STATUS_WRAPPED);
    reg_read(REG_STATUS, value);
    if (value[9])
      fail("STATUS.wrapped still set after it was cleared");
    wait_ns(2000);
    stop_harts();
    disable_tracing("wrap, first region");

    configure_sink(48'h0000_0042_0f00, 32'h0000_3000, 32'h0000_30ff);
    phase_start = stream.flits;
    enable_all();
    for (int h = 0; h < 4; h++)
      offering[h] = 1;
    wait_ns(3500);
    stop_harts();
    disable_tracing("wrap, second region");

    configure_sink(48'h00a5_ffff_e9c0, 32'h0000_5a30, 32'h0003_a4ff);
    phase_start = stream.flits;
    enable_all();
    for (int h = 0; h < 4; h++)
      offering[h] = 1;
    wait_ns(6000);
    stop_harts();
    disable_tracing("wrap, third region");
    reg_expect(REG_SINK_WPTR_LO, expect_addr[31:0]);
    reg_expect(REG_SINK_WPTR_HI, {16'b0, expect_addr[47:32]});
    decode_surviving(phase_start);

    // a region larger than 64 KB, not wrapped
    configure_sink(48'h0000_0000_ff00, 32'h0001_1000, 32'h0000_300f);
    enable_all();
    for (int h = 0; h < 4; h++)
      offering[h] = 1;
    wait_ns(3000);
    stop_harts();
    final_disable = enc_cycle;
    disable_tracing("wrap, large region");
    finish_run(0);
  endtask

  // decode of the surviving region
  task automatic decode_surviving(longint phase_start);
    longint region = longint'(m_size) / 8;
    longint oldest = stream.flits - region;
    bit [47:0] address = expect_addr;
    te_record survivor = new();
    int decoded = 0;
    if (stream.flits - phase_start < region) begin
      fail("the second region did not wrap");
      return;
    end
    for (longint k = 0; k < region; k += 2) begin
      bit [127:0] beat = sink_memory.exists(longint'(address >> 4)) ? sink_memory[longint'(address >> 4)] : '0;
      if (beat != {stream.flit_log[oldest + k + 1], stream.flit_log[oldest + k]}) begin
        fail($sformatf("sink beat at %h holds %h, the stream has %h there", address, beat,
                       {stream.flit_log[oldest + k + 1], stream.flit_log[oldest + k]}));
        break;
      end
      address += 16;
      if (address == m_base + 48'(m_size))
        address = m_base;
    end
    survivor.offers = record.offers;
    survivor.events = record.events;
    survivor.config_cycle = record.config_cycle;
    survivor.config_enables = record.config_enables;
    survivor.config_interval = record.config_interval;
    for (int h = 0; h < 4; h++) begin
      bit started = 0;
      foreach (record.packets[h][k]) begin
        stored_t s = record.packets[h][k];
        if (s.kind != STORED_PACKET || s.index < oldest)
          continue;
        if (!started && header_type(s.packet.header) != SYNC)
          continue;
        started = 1;
        survivor.packets[h].push_back(s);
      end
    end
    for (int h = 0; h < 4; h++) begin
      te_hart_check check = new(survivor, h);
      check.relaxed = 1;
      check.verbose = verbose_hart == h;
      check.check_all();
      decoded += check.epoch_packets;
      if (survivor.packets[h].size() == 0)
        fail($sformatf("hart %0d has no SYNC in the surviving region", h));
    end
    $display("surviving region: %0d flits from %h, %0d packets decoded from the first SYNC of each hart", region, expect_addr, decoded);
  endtask

  // registers and configuration traffic
  task automatic test_config();
    bit [31:0] value;
    int ids [$];
    bit [15:0] bad_addresses [$] = '{16'h0002, 16'h0011, 16'h0038, 16'h003c, 16'h004c, 16'h007c, 16'h0080, 16'h0100, 16'h8004, 16'hfffc};
    bit [15:0] read_only [$] = '{REG_ID, REG_SINK_WPTR_LO, REG_SINK_WPTR_HI, REG_TIME_LO, REG_TIME_HI};
    bit [2:0] predictors [5] = '{3'b011, 3'b101, 3'b110, 3'b000, 3'b111};
    run_limit_ns = 60000;
    dbg_ready_pct = 50;
    dbg_gap_pct = 30;
    power_up();

    // reset values
    reg_expect(REG_ID, 32'h5445_0001);
    reg_expect(REG_TRACE_CTRL, 32'h0000_07f0);
    reg_expect(REG_SYNC_INTERVAL, 32'h0000_1000);
    reg_expect(REG_COMMAND, 0);
    reg_expect(REG_STATUS, 0, ~STATUS_EMPTY);
    reg_expect(REG_SINK_BASE_LO, 0);
    reg_expect(REG_SINK_BASE_HI, 0);
    reg_expect(REG_SINK_SIZE, 32'h0001_0000);
    reg_expect(REG_SINK_WPTR_LO, 0);
    reg_expect(REG_SINK_WPTR_HI, 0);
    reg_expect(REG_AXI_CTRL, 32'h0000_300f);
    reg_expect(REG_IDLE_TIMEOUT, 32'h0000_0100);
    for (int h = 0; h < 4; h++)
      for (int k = 0; k < 3; k++)
        reg_expect(reg_hart(h, 4 * k), 0);
    check_time();

    // read-write fields
    check_rw(REG_TRACE_CTRL, 32'h0000_07f0);
    check_rw(REG_SYNC_INTERVAL, 32'h0000_ffff);
    check_rw(REG_SINK_BASE_LO, 32'hffff_fff0);
    check_rw(REG_SINK_BASE_HI, 32'h0000_ffff);
    check_rw(REG_SINK_SIZE, 32'hffff_fff0);
    check_rw(REG_AXI_CTRL, 32'h0007_ffff);
    check_rw(REG_IDLE_TIMEOUT, 32'h0000_ffff);

    // read-only registers refuse writes and keep their value
    foreach (read_only[k]) begin
      reg_write(read_only[k], rng.next(), ST_REFUSED);
      if (read_only[k] == REG_ID)
        reg_expect(REG_ID, 32'h5445_0001);
    end
    for (int h = 0; h < 4; h++)
      for (int k = 0; k < 3; k++) begin
        reg_write(reg_hart(h, 4 * k), rng.next(), ST_REFUSED);
        reg_expect(reg_hart(h, 4 * k), 0);
      end
    reg_expect(REG_SINK_WPTR_LO, 0);

    // bad opcodes and addresses
    for (int op = 0; op < 16; op++) begin
      if (op == OP_WRITE || op == OP_READ)
        continue;
      ids.push_back(dbg_submit(4'(op), 16'(rng.below(64) * 4), 0, ST_BAD_OP, 0));
    end
    foreach (bad_addresses[k]) begin
      ids.push_back(dbg_submit(OP_READ, bad_addresses[k], 0, ST_BAD_ADDRESS, 0));
      ids.push_back(dbg_submit(OP_WRITE, bad_addresses[k], 32'h0000_0001, ST_BAD_ADDRESS, 1));
    end
    ids.push_back(dbg_submit(OP_READ, REG_ID, 0, ST_DONE, 0));
    wait_all(ids);
    reg_expect(REG_TRACE_CTRL, m_trace_ctrl);
    reg_expect(REG_IDLE_TIMEOUT, m_idle);

    // refusals while tracing
    configure_sink(48'h0000_7000_0000, 32'h0000_4000, 32'h0000_300f);
    reg_write(REG_SYNC_INTERVAL, 64);
    reg_write(REG_IDLE_TIMEOUT, 80);
    enable_all();
    reg_expect(REG_STATUS, STATUS_TRACING, STATUS_TRACING);
    start_programs(mixed_profile(), 20);
    wait_ns(600);
    reg_write(REG_SINK_BASE_LO, 32'h1000, ST_REFUSED);
    reg_write(REG_SINK_BASE_HI, 32'h1, ST_REFUSED);
    reg_write(REG_SINK_SIZE, 32'h2000, ST_REFUSED);
    reg_expect(REG_SINK_BASE_LO, m_base[31:0]);
    reg_expect(REG_SINK_SIZE, m_size);

    // predictor enables while tracing
    foreach (predictors[k]) begin
      enable_all(predictors[k]);
      wait_ns(300);
    end

    // sync interval from a fresh count
    reg_write(REG_SYNC_INTERVAL, 0);
    wait_ns(300);
    reg_write(REG_COMMAND, 32'h2);
    wait_ns(30);
    reg_write(REG_SYNC_INTERVAL, 43);
    wait_ns(300);

    // flushes, the second while the first is held
    reg_write(REG_COMMAND, 32'h1);
    wait_flush("flush while tracing", 20000, 0);
    axi_hold = 1;
    wait_ns(30);
    reg_write(REG_COMMAND, 32'h1);
    reg_write_raw(REG_COMMAND, 32'h1, ST_DONE);
    reg_expect(REG_STATUS, STATUS_BUSY, STATUS_BUSY);
    axi_hold = 0;
    wait_flush("second flush", 20000, 0);
    reg_write(REG_COMMAND, 32'hffff_ffff);
    wait_flush("flush and sync with other bits set", 20000, 0);
    reg_expect(REG_COMMAND, 0);

    // one hart masked off and back on
    set_trace_ctrl(m_trace_ctrl & ~32'h40);
    wait_ns(400);
    set_trace_ctrl(m_trace_ctrl | 32'h40);
    wait_ns(400);

    // idle timeout
    stream.idle_limit = 80 + 40;
    stop_harts();
    repeat (80 + 400) @(posedge enc_clk);
    begin
      int sent = 0;
      for (int h = 0; h < 4; h++) begin
        reg_read(reg_hart(h, 8), value);
        sent += int'(value);
      end
      if (sent != stream.packets)
        fail($sformatf("after the idle timeout the sink holds %0d packets of %0d sent", stream.packets, sent));
    end
    reg_expect(REG_STATUS, STATUS_EMPTY | STATUS_TRACING, STATUS_EMPTY | STATUS_TRACING | STATUS_BUSY);
    reg_expect(REG_SINK_WPTR_LO, expect_addr[31:0]);

    // no partial burst with the timeout off
    reg_write(REG_IDLE_TIMEOUT, 0);
    for (int h = 0; h < 4; h++)
      offering[h] = 1;
    wait_ns(150);
    stop_harts();
    reg_read(REG_STATUS, value);
    if (!value[10]) begin
      longint written = beats_written;
      repeat (700)
        @(posedge enc_clk);
      reg_expect(REG_STATUS, 0, STATUS_EMPTY);
      if (beats_written != written)
        fail($sformatf("%0d beats written with IDLE_TIMEOUT at 0 and no new packet", beats_written - written));
    end

    // only the W1C bits of STATUS are written
    reg_write(REG_STATUS, 32'hffff_ffff);
    reg_expect(REG_STATUS, STATUS_TRACING, STATUS_TRACING | STATUS_ERROR | STATUS_WRAPPED);
    reg_write(REG_IDLE_TIMEOUT, 80);

    // base and size are refused while data is staged
    for (int h = 0; h < 4; h++)
      offering[h] = 1;
    stream.idle_limit = -1;
    axi_hold = 1;
    wait_ns(200);
    set_trace_ctrl(m_trace_ctrl & ~32'h1);
    reg_expect(REG_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_EMPTY);
    reg_write(REG_SINK_BASE_LO, 32'h2000, ST_REFUSED);
    reg_write(REG_SINK_SIZE, 32'h2000, ST_REFUSED);
    axi_hold = 0;
    wait_flush("disable with data staged");

    // new AXI fields
    configure_sink(48'h0000_7000_0100, 32'h0000_2000, 32'h0005_a903);
    enable_all();
    wait_ns(800);
    check_time();

    stop_harts();
    disable_tracing("before the busy rounds");
    configure_sink(48'h0000_7000_0100, 32'h0000_4000, 32'h0000_300f);
    busy_case(20);

    // Slow two-flit packets, one at a time, must keep the idle timer from expiring.
    reg_write(REG_IDLE_TIMEOUT, 64);
    stream.idle_limit = 64 + 40;
    enable_all(3'b011);
    scripts.spaced_events(source[1].scripted, 47'h0000_0900_0000, 1200, 24, 500);
    run_scripts(4'b0010, 0);
    scripts.event_mix(source[1].scripted, 47'h0000_0a00_0000, 120, 1000, 1000);
    run_scripts(4'b0010, 95);
    stream.idle_limit = -1;
    idle_case();
    finish_run();
  endtask

  // Each round disables tracing while the flush of the previous disable still waits for its responses, re-enabling in
  // between, and then reads STATUS back to back. Busy must stay set until the second flush is done.
  task automatic busy_case(int rounds);
    int gap_pct = dbg_gap_pct;
    int ready_pct = dbg_ready_pct;
    enable_all();
    for (int h = 0; h < 4; h++) begin
      stall_pct[h] = 85;
      offering[h] = 1;
    end
    b_delay_min = 200;
    b_delay_max = 400;
    // an enable can find the staging buffer empty and restart the sink pointer at the base
    expect_known = 0;
    dbg_gap_pct = 0;
    dbg_ready_pct = 100;
    wait_ns(500);

    for (int round = 0; round < rounds; round++) begin
      bit [31:0] trace_ctrl = m_trace_ctrl | 32'h1;
      longint start = enc_cycle;
      int reads [$];
      longint cleared = -1;
      longint last_cycle = -1;
      int after_clear = 0;
      set_trace_ctrl(trace_ctrl & ~32'h1);
      repeat (rng.range(5, 30)) @(posedge enc_clk);
      set_trace_ctrl(trace_ctrl);
      repeat (rng.range(50, 150)) @(posedge enc_clk);
      set_trace_ctrl(trace_ctrl & ~32'h1);
      record.add_event(EV_FLUSH, -1, enc_cycle);
      record.events[$].queued = 1;
      repeat (rng.range(5, 40)) @(posedge enc_clk);
      set_trace_ctrl(trace_ctrl);

      // three reads in flight keep the link busy
      repeat (3)
        reads.push_back(dbg_submit(OP_READ, REG_STATUS, 0, ST_DONE, 0));
      while (after_clear < 12) begin
        bit [31:0] value;
        int status;
        longint cycle;
        dbg_wait(reads.pop_front(), value, status, cycle);
        reads.push_back(dbg_submit(OP_READ, REG_STATUS, 0, ST_DONE, 0));
        if (cleared < 0 && last_cycle < 0 && !value[1])
          fail($sformatf("busy round %0d: STATUS reads %h right after the second disable", round, value));
        if (cleared >= 0) begin
          after_clear++;
          if (value[1]) begin
            fail($sformatf("busy round %0d: STATUS.busy read 0 at cycle %0d and 1 again at cycle %0d with no request between",
                           round, cleared, cycle));
            break;
          end
        end else if (!value[1]) begin
          cleared = cycle;
        end
        if (cycle - last_cycle > 20 && last_cycle >= 0)
          fail($sformatf("busy round %0d: STATUS reads %0d cycles apart", round, cycle - last_cycle));
        last_cycle = cycle;
        if (cleared < 0 && enc_cycle > start + 30000)
          abort($sformatf("busy round %0d: STATUS.busy still set after 30000 cycles", round));
      end
      wait_all(reads);
      $display("busy round %0d: STATUS.busy set from the first disable at cycle %0d until cycle %0d", round, start, cleared);
      foreach (record.events[k])
        if (record.events[k].done < 0 && record.events[k].cycle < cleared &&
            (record.events[k].kind == EV_FLUSH || (record.events[k].kind == EV_DISABLE && record.events[k].with_flush)))
          record.events[k].done = cleared;
      flush_pending = 0;
    end

    b_delay_min = 0;
    b_delay_max = 6;
    dbg_gap_pct = gap_pct;
    dbg_ready_pct = ready_pct;
    stop_harts();
    disable_tracing("after the busy rounds");
  endtask

  // A lowered IDLE_TIMEOUT counts from the last packet. The first round lowers it below the time already waited, so the
  // partial burst is due at once, and the second round to a value that the wait has not reached yet.
  task automatic idle_case();
    haddr_t pc = 47'h0000_0a80_0000;
    repeat (200) @(posedge enc_clk);
    reg_write(REG_IDLE_TIMEOUT, 2000);
    for (int round = 0; round < 2; round++) begin
      int waited = round == 0 ? rng.range(250, 800) : rng.range(100, 200);
      int lowered = round == 0 ? rng.range(13, 100) : waited + rng.range(200, 400);
      int bursts = bursts_accepted;
      longint offered;
      longint written;
      longint due;

      // one BRANCH, of one flit then of two
      scripts.b.start(pc);
      if (round == 1)
        scripts.b.add(K_JUMP, 1, 1, pc + (47'd1 << 36));
      scripts.b.add(K_BRANCH, 1, 0);
      pc = scripts.b.pc;
      source[1].former = null;
      source[1].scripted.push_back(scripts.b.finish());
      stall_pct[1] = 0;
      offering[1] = 1;
      while (source[1].scripted.size() != 0)
        @(posedge enc_clk);
      offering[1] = 0;
      offered = enc_cycle;

      repeat (waited) @(posedge enc_clk);
      if (bursts_accepted != bursts)
        fail($sformatf("idle round %0d: burst written %0d cycles after the packet with IDLE_TIMEOUT at 2000", round, last_aw_cycle - offered));
      // The mirror takes the new value first, because the burst can start before the write's response arrives.
      m_idle = lowered;
      reg_write(REG_IDLE_TIMEOUT, lowered);
      written = enc_cycle;
      due = round == 0 ? written + 24 : offered + lowered + 40;
      while (bursts_accepted == bursts && enc_cycle < due + 1000)
        @(posedge enc_clk);
      if (bursts_accepted == bursts || last_aw_cycle > due)
        fail($sformatf("idle round %0d: IDLE_TIMEOUT lowered from 2000 to %0d at cycle %0d, %0d cycles after the packet, and %s", round,
                       lowered, written, written - offered,
                       bursts_accepted == bursts ? "no burst followed" : $sformatf("the burst came at cycle %0d", last_aw_cycle)));
      else
        $display("idle round %0d: IDLE_TIMEOUT lowered from 2000 to %0d, %0d cycles after the packet, and the burst came %0d cycles later",
                 round, lowered, written - offered, last_aw_cycle - written);
      if (round == 1 && bursts_accepted != bursts && last_aw_cycle < offered + lowered)
        fail($sformatf("idle round 1: burst at cycle %0d, before IDLE_TIMEOUT %0d had passed from the packet offered at cycle %0d",
                       last_aw_cycle, lowered, offered));
      reg_write(REG_IDLE_TIMEOUT, 2000);
    end
  endtask

  task automatic wait_all(int ids [$]);
    bit [31:0] data;
    int status;
    longint cycle;
    foreach (ids[k])
      dbg_wait(ids[k], data, status, cycle);
  endtask

  task automatic reg_write_raw(bit [15:0] addr, bit [31:0] value, int expect_status);
    bit [31:0] data;
    int status;
    longint cycle;
    dbg_wait(dbg_submit(OP_WRITE, addr, value, expect_status, 1), data, status, cycle);
  endtask

  task automatic check_rw(bit [15:0] addr, bit [31:0] mask);
    bit [31:0] patterns [3] = '{32'hffff_ffff, 32'h5a5a_a5a5, rng.next()};
    bit [31:0] original;
    reg_read(addr, original);
    foreach (patterns[k]) begin
      bit [31:0] value = patterns[k] & (addr == REG_TRACE_CTRL ? ~32'h1 : 32'hffff_ffff);
      if (addr == REG_SINK_SIZE && (value & mask) == 0)
        value = 32'h100;
      reg_write_raw(addr, value, ST_DONE);
      reg_expect(addr, value & mask);
    end
    reg_write_raw(addr, original, ST_DONE);
    reg_expect(addr, original);
  endtask

  task automatic check_time();
    bit [31:0] low;
    bit [31:0] high;
    longint first = enc_cycle - epoch_release;
    longint after;
    reg_read(REG_TIME_LO, low);
    reg_read(REG_TIME_HI, high);
    after = enc_cycle - epoch_release;
    if (high != 0 || longint'(low) + TOLERANCE < first || longint'(low) > after + 2)
      fail($sformatf("TIME reads %h_%h between cycles %0d and %0d of the epoch", high, low, first, after));
  endtask

  task automatic run_scripts(bit [3:0] mask, int stall, real limit_ns = 20000);
    for (int h = 0; h < 4; h++) begin
      source[h].former = null;
      stall_pct[h] = stall;
      offering[h] = mask[h];
    end
    wait_scripts(limit_ns);
    stop_harts();
  endtask

  task automatic test_predictor();
    run_limit_ns = 60000;
    power_up();
    basic_setup(99);
    enable_all();

    // One hart at a time runs at the enc_clk period, so that its groups meet in E2 on consecutive cycles.
    for (int h = 0; h < 4; h++) begin
      haddr_t base = 47'h0000_2000_0000 + haddr_t'(h) * 47'h0010_0000;
      hart_period_ns[h] = period_ns;
      scripts.cache_runs(source[h].scripted, base + 47'h0000_4321 + haddr_t'(h * 5), 120, 0);
      for (int bank = 0; bank < 4; bank++)
        scripts.counter_runs(source[h].scripted, base + 47'h0000_0100 + haddr_t'(32 * bank), 60);
      run_scripts(4'b0001 << h, 0);
      hart_period_ns[h] = 1.333;
    end

    // every case on every hart, two harts at a time
    for (int pair = 0; pair < 2; pair++) begin
      for (int h = 2 * pair; h < 2 * pair + 2; h++) begin
        haddr_t base = 47'h0000_3000_0000 + haddr_t'(h) * 47'h0010_0000;
        for (int bank = 0; bank < 4; bank++)
          scripts.bank_pairs(source[h].scripted, base + haddr_t'(32 * ((bank + h) % 4)), 80);
        for (int n = 0; n < 2; n++) begin
          scripts.traps(source[h].scripted, base + 47'h8000 + haddr_t'(n * 4096), 47'h7fff_c000_0000 + haddr_t'(n * 64));
          scripts.short_loop(source[h].scripted, base + 47'h0001_0010, 7, 3);
        end
        scripts.one_row(source[h].scripted, base + 47'h0003_3300 + haddr_t'(32 * h), 150);
        scripts.deep_calls(source[h].scripted, base + 47'h0004_0000, RAS_DEPTH + 4 + h);
        scripts.cache_runs(source[h].scripted, base + 47'h0005_4321, 40);
      end
      fork
        run_scripts(4'b0011 << (2 * pair), 70);
        begin
          wait_ns(800);
          reg_write(REG_COMMAND, 32'h2);
        end
      join
    end

    // rows of branches that follow a target
    for (int h = 0; h < 4; h++)
      scripts.row_carries(source[h].scripted, 7, 47);
    run_scripts(4'b1111, 60);

    // a SYNC before every group
    reg_write(REG_SYNC_INTERVAL, 1);
    for (int h = 0; h < 4; h++) begin
      haddr_t base = 47'h0000_0400_0000 + haddr_t'(h) * 47'h0010_0000;
      scripts.counter_runs(source[h].scripted, base, 40);
      scripts.cache_runs(source[h].scripted, base + 47'h4321, 20);
      scripts.deep_calls(source[h].scripted, base + 47'h8000, 6);
      scripts.one_row(source[h].scripted, base + 47'h3300, 40);
    end
    run_scripts(4'b1111, 92);

    // slot address carries, every branch reported
    reg_write(REG_SYNC_INTERVAL, 4096);
    enable_all(3'b011);
    for (int h = 0; h < 4; h++)
      scripts.carries(source[h].scripted, 5, 47);
    run_scripts(4'b1111, 85);

    // slots at and above count are ignored
    for (int h = 0; h < 4; h++)
      scripts.ignored_slots(source[h].scripted, 47'h0000_3800_0000 + haddr_t'(h) * 47'h0010_0000, 60);
    run_scripts(4'b1111, 50);

    jump_cache_case();
    trap_flush_case();
    trap_point_case();
    finish_run();
    for (int h = 0; h < 4; h++) begin
      int matched = check_sequence(record, h, cache_expect[h], "jump target cache");
      if (matched == cache_expect[h].size())
        $display("hart %0d jump target cache: %0d packets as expected, %0d misses and %0d hits in %0d groups",
                 h, matched, cache_misses, cache_hits, cache_groups);
    end
    check_trap_points();
  endtask

  // Flushes while every hart retires trap groups at the enc_clk period, so that a flush often meets a trap group in E0.
  task automatic trap_flush_case();
    for (int h = 0; h < 4; h++) begin
      hart_period_ns[h] = period_ns;
      for (int n = 0; n < 16; n++)
        scripts.traps(source[h].scripted, 47'h0000_0c00_0000 + haddr_t'(h) * 47'h0010_0000 + haddr_t'(n * 4096),
                      47'h7fff_d000_0000 + haddr_t'(n * 64));
    end
    fork
      run_scripts(4'b1111, 20);
      repeat (8) begin
        repeat (rng.range(10, 40)) @(posedge enc_clk);
        reg_write(REG_COMMAND, 32'h1);
        wait_flush("flush among trap groups", 20000, 0);
      end
    join
    for (int h = 0; h < 4; h++)
      hart_period_ns[h] = 1.333;
  endtask

  // trap points
  expected_t trap_expect [4][$];

  function automatic expected_t expect_sync(haddr_t address, string note);
    expected_t e = expect_packet(SYNC, 0, -1, address, note);
    e.reasons = 7'b1 << R_REQUEST;
    e.enables = 3'b111;
    return e;
  endfunction

  // Harts 0 and 1 take the same interrupt at 0x40100, hart 0 after running the instruction there and hart 1 before it.
  // Hart 2 traps at the far target of a jump, and hart 3 at the entry of a call that its return stack keeps.
  task automatic trap_point_case();
    haddr_t far = 47'h0005_0002 + (47'd1 << 40);
    group_t g;
    enable_all();
    reg_write(REG_COMMAND, 32'h2);

    for (int h = 0; h < 2; h++) begin
      scripts.b.start(47'h4_0000);
      scripts.b.add(K_BRANCH, 1, 1, 47'h4_0100);
      source[h].scripted.push_back(scripts.b.finish());
      scripts.b.start(47'h4_0100);
      if (h == 0)
        scripts.b.add(K_OTHER, 0, 0);
      scripts.b.trap(1, 7'd7, 47'h8_0000);
      source[h].scripted.push_back(scripts.b.finish());
      scripts.b.start(47'h8_0000, 2'd3);
      scripts.b.add(K_OTHER, 1, 0);
      scripts.b.add(K_XRET, 1, 1, 47'h9_0000);
      source[h].scripted.push_back(scripts.b.finish());

      trap_expect[h].delete();
      trap_expect[h].push_back(expect_sync(47'h4_0000, "the requested SYNC"));
      trap_expect[h].push_back(expect_packet(BRANCH, 2'b10, 0, 47'h4_0100, "the untrained branch at 40000"));
      trap_expect[h].push_back(expect_packet(COUNT, COUNT_TRAP, 0, h == 0 ? 47'h4_0101 : 47'h4_0100,
                                             h == 0 ? "the interrupt after the instruction at 40100" : "the interrupt at 40100"));
      trap_expect[h].push_back(expect_packet(TRAP, 2'b10, 0, 47'h8_0000, "the interrupt's handler"));
      trap_expect[h].push_back(expect_packet(TARGET, TARGET_XRET, 0, 47'h9_0000, "the trap return"));
      trap_expect[h].push_back(expect_packet(COUNT, COUNT_END, 0, 47'h9_0000, "the END of the final disable"));
    end

    // two-flit trap point, with the hit before it
    scripts.b.start(47'h5_0000);
    scripts.b.add(K_BRANCH, 1, 0);
    source[2].scripted.push_back(scripts.b.finish());
    scripts.b.start(47'h5_0002);
    scripts.b.add(K_JUMP, 1, 1, far);
    scripts.b.trap(0, 7'd13, 47'h8_0000);
    source[2].scripted.push_back(scripts.b.finish());
    scripts.b.start(47'h8_0000, 2'd3);
    scripts.b.add(K_OTHER, 1, 0);
    scripts.b.add(K_XRET, 1, 1, far);
    source[2].scripted.push_back(scripts.b.finish());
    trap_expect[2].delete();
    trap_expect[2].push_back(expect_sync(47'h5_0000, "the requested SYNC"));
    trap_expect[2].push_back(expect_packet(COUNT, COUNT_TRAP, 1, far, "the exception at the jump target"));
    trap_expect[2].push_back(expect_packet(TRAP, 2'b00, 0, 47'h8_0000, "the exception's handler"));
    trap_expect[2].push_back(expect_packet(TARGET, TARGET_XRET, 0, far, "the trap return"));
    trap_expect[2].push_back(expect_packet(COUNT, COUNT_END, 0, far, "the END of the final disable"));

    // call, trap at its target, return predicted afterwards
    scripts.b.start(47'h5_0000);
    scripts.b.add(K_CALL, 1, 1, 47'h6_0000);
    scripts.b.add(K_RETURN, 0, 1, 47'h5_0002);
    source[3].scripted.push_back(scripts.b.finish());
    scripts.b.start(47'h5_0002);
    scripts.b.add(K_CALL, 1, 1, 47'h6_0010);
    scripts.b.trap(1, 7'd11, 47'h8_0000);
    source[3].scripted.push_back(scripts.b.finish());
    scripts.b.start(47'h8_0000, 2'd3);
    scripts.b.add(K_OTHER, 1, 0);
    scripts.b.add(K_XRET, 1, 1, 47'h6_0010);
    source[3].scripted.push_back(scripts.b.finish());
    scripts.b.start(47'h6_0010);
    scripts.b.add(K_RETURN, 0, 1, 47'h5_0004);
    source[3].scripted.push_back(scripts.b.finish());
    scripts.b.start(47'h5_0004);
    scripts.b.add(K_BRANCH, 1, 1, 47'h5_0000);
    source[3].scripted.push_back(scripts.b.finish());
    trap_expect[3].delete();
    trap_expect[3].push_back(expect_sync(47'h5_0000, "the requested SYNC"));
    trap_expect[3].push_back(expect_packet(COUNT, COUNT_TRAP, 1, 47'h6_0010, "the interrupt at the call's target"));
    trap_expect[3].push_back(expect_packet(TRAP, 2'b10, 0, 47'h8_0000, "the interrupt's handler"));
    trap_expect[3].push_back(expect_packet(TARGET, TARGET_XRET, 0, 47'h6_0010, "the trap return"));
    trap_expect[3].push_back(expect_packet(BRANCH, 2'b10, 1, 47'h5_0000, "the branch after the predicted return"));
    trap_expect[3].push_back(expect_packet(COUNT, COUNT_END, 0, 47'h5_0000, "the END of the final disable"));

    run_scripts(4'b1111, 50);
  endtask

  function automatic void check_trap_points();
    packet_t trace [2][$];
    for (int h = 0; h < 4; h++) begin
      int matched = check_sequence(record, h, trap_expect[h], "trap point");
      if (matched == trap_expect[h].size())
        $display("hart %0d trap point: %0d packets as expected", h, matched);
    end

    // The two interrupts at 40100 must be told apart. The SYNC is left out, since its hits are those of earlier groups.
    for (int h = 0; h < 2; h++) begin
      bit started = 0;
      foreach (record.packets[h][k]) begin
        stored_t s = record.packets[h][k];
        if (s.kind != STORED_PACKET)
          continue;
        if (started)
          trace[h].push_back(s.packet);
        if (header_type(s.packet.header) == SYNC && s.packet.flit1[46:0] == 47'h4_0000)
          started = 1;
      end
    end
    if (trace[0].size() == trace[1].size()) begin
      bit same = 1;
      foreach (trace[0][k])
        if ((trace[0][k].header & ~(64'h7ff << 50)) != (trace[1][k].header & ~(64'h7ff << 50)) ||
            (trace[0][k].two_flits && trace[0][k].flit1 != trace[1][k].flit1))
          same = 0;
      if (same)
        fail($sformatf("harts 0 and 1 store the same %0d packets after 40000, although only hart 0 ran the instruction at 40100 before its interrupt",
                       trace[0].size()));
    end
  endfunction

  // jump target cache across groups and requested SYNCs
  localparam int CACHE_JUMPS = 64;
  localparam int CACHE_ROUNDS = 5;
  localparam int CACHE_SYNC_ROUND = 3;

  // Round r visits jump (k * step + offset) mod 64 in place k. The odd steps make each order a permutation, and no round
  // starts with the entry that ended the round before, so every hit is read after other groups have passed the cache.
  int        cache_step [CACHE_ROUNDS] = '{1, 5, 63, 13, 27};
  int        cache_offset [CACHE_ROUNDS] = '{0, 7, 20, 3, 40};
  bit        cache_round_hits [CACHE_ROUNDS] = '{0, 1, 1, 0, 1};
  expected_t cache_expect [4][$];
  int        cache_misses;
  int        cache_hits;
  int        cache_groups;

  function automatic int cache_jump(int round, int position);
    return (position * cache_step[round] + cache_offset[round]) % CACHE_JUMPS;
  endfunction

  task automatic jump_cache_case();
    cache_misses = 0;
    cache_hits = 0;
    cache_groups = 0;

    // One hart runs at a time, with every other hart cycle idle on average. A miss makes two packets, so back-to-back groups
    // would fill the retire FIFO and the SYNC that reports the overflow would clear the cache.
    for (int h = 0; h < 4; h++) begin
      haddr_t base = 47'h0000_0b00_0000 + haddr_t'(h) * 47'h0010_0000;
      haddr_t leave = base + 47'h0008_0000;
      haddr_t jumps [$];
      haddr_t targets [$];
      bit entry_used [64] = '{default: 0};
      cache_expect[h].delete();

      // One jump on every entry, distinct tags, one target two flits away. Jump j has j in halfword address bits
      // [11:6] and 2j mod 64 in bits [5:0]: the two halves overlap, so the 64 jumps take all 64 entries only
      // through the XOR of the halves. ORed halves would put them on 28 entries, ANDed on 21, the low half alone on 32.
      for (int j = 0; j < CACHE_JUMPS; j++) begin
        haddr_t jump = base + haddr_t'(j) * 47'h1040 + haddr_t'((2 * j) % 64);
        jumps.push_back(jump);
        targets.push_back(j == CACHE_JUMPS - 1 ? jump + (47'd1 << 36) : jump + 47'h4000 + haddr_t'(6 * j));
        if (entry_used[jtc_index(jump)])
          abort($sformatf("jump target cache case: jumps at %h share entry %0d", jump, jtc_index(jump)));
        entry_used[jtc_index(jump)] = 1;
      end

      for (int r = 0; r < CACHE_ROUNDS; r++) begin
        bit hit = cache_round_hits[r];
        int order [$];
        haddr_t after = r + 1 < CACHE_ROUNDS ? jumps[cache_jump(r + 1, 0)] : leave;
        for (int k = 0; k < CACHE_JUMPS; k++)
          order.push_back(cache_jump(r, k));

        if (r == 0 || r == CACHE_SYNC_ROUND) begin
          expected_t sync = expect_packet(SYNC, 0, r == 0 ? -1 : 0, jumps[order[0]], $sformatf("the requested SYNC before round %0d", r));
          sync.reasons = 7'b1 << R_REQUEST;
          sync.enables = enables_of(m_trace_ctrl);
          cache_expect[h].push_back(sync);
          if (r != 0)
            run_scripts(4'b0001 << h, 50);
          reg_write(REG_COMMAND, 32'h2);
        end
        scripts.jump_round(source[h].scripted, jumps, targets, order, after);

        // expected packets
        foreach (order[k]) begin
          int j = order[k];
          haddr_t resume = k + 1 < order.size() ? jumps[order[k + 1]] : after;
          string note = $sformatf("round %0d, the %s at %h (entry %0d)", r, j % 2 == 0 ? "jump" : "call", jumps[j], jtc_index(jumps[j]));
          if (!hit)
            cache_expect[h].push_back(expect_packet(TARGET, TARGET_CACHE, 0, targets[j], {note, " misses"}));
          cache_expect[h].push_back(expect_packet(TARGET, TARGET_XRET, hit ? 1 : 0, resume, {note, hit ? " hits" : " misses"}));
          if (h == 0) begin
            cache_groups++;
            if (hit)
              cache_hits++;
            else
              cache_misses++;
          end
        end
      end
      run_scripts(4'b0001 << h, 50);
    end
  endtask

  // long predicted loops, deep calls, shifting group boundaries
  task automatic test_counts();
    run_limit_ns = 60000;
    power_up();
    basic_setup(0);
    enable_all();
    for (int h = 0; h < 4; h++) begin
      haddr_t base = 47'h0000_0600_0000 + haddr_t'(h) * 47'h0010_0000;
      for (int n = 0; n < 2; n++)
        scripts.deep_calls(source[h].scripted, base + haddr_t'(n * 64), RAS_DEPTH + 4 + 2 * h);
    end
    scripts.predicted_loop(source[0].scripted, 47'h0000_0444_0000, 4500, 1);
    scripts.short_loop(source[1].scripted, 47'h0000_0555_0002, 50, 40);
    scripts.predicted_loop(source[2].scripted, 47'h0000_0666_8000, 2500, 1);
    scripts.predicted_loop(source[3].scripted, 47'h0000_0777_0000, 5200, 0);
    start_scripts(0);
    stall_pct[1] = 30;
    while (offered_groups[3] < 3000)
      wait_ns(100);
    reg_write(REG_COMMAND, 32'h1);
    wait_flush("flush with hits pending", 20000, 0);
    wait_scripts(20000);
    finish_run();
  endtask

  initial begin
    test_name = "workload";
    seed = 1;
    period_ns = 1.111;
    run_limit_ns = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose_hart = -1;
    trace_aw = $test$plusargs("trace_aw");
    void'($value$plusargs("verbose_hart=%d", verbose_hart));

    rng = new(64'(seed) * 64'd1000003 + 64'(test_name.len()));
    bus_rng = new(rng.next());
    // Processes on one clock edge run in an order that each build may choose, so none of them shares a generator.
    request_rng = new(bus_rng.next());
    response_rng = new(bus_rng.next());
    for (int h = 0; h < 4; h++) begin
      hart_rng[h] = new(rng.next());
      source[h] = new();
      hart_period_ns[h] = 1.333;
      hart_phase_ns[h] = 0.05 + real'(rng.below(1200)) / 1000.0;
      hart_edge_ns[h] = 0;
      offering[h] = 0;
      stall_pct[h] = 0;
      offer_valid[h] = 0;
      offer_data[h] = '0;
      since_release_hart[h] = 0;
      offered_groups[h] = 0;
      hart_retire_valid[h] = 0;
      hart_retire_data[h] = '0;
    end
    record = new();
    stream = new(record);
    scripts = new(rng);
    record.add_config(0, 3'b111, 4096);
    mirror_reset();

    enc_cycle = 0;
    epoch_release = 0;
    reset_cycles = 0;
    since_release_enc = 0;
    scan_clk = 0;
    aw_ready_pct = 100;
    w_ready_pct = 100;
    axi_hold = 0;
    b_delay_min = 0;
    b_delay_max = 6;
    error_burst = -1;
    error_resp = 2'b10;
    error_cycle = -1;
    errors_seen = 0;
    flush_pending = 0;
    bursts_accepted = 0;
    bursts_done = 0;
    beats_written = 0;
    expect_known = 0;
    expect_addr = 0;
    sink_wraps = 0;
    min_beat_pct = 100;
    measure_beats = 0;
    last_aw_cycle = 0;
    burst_first_cycle = 0;
    sink_clear();
    axi_awready = 0;
    axi_wready = 0;
    axi_bvalid = 0;
    axi_bid = 0;
    axi_bresp = 0;
    dbg_req_valid = 0;
    dbg_req_data = 0;
    dbg_rsp_ready = 0;
    dbg_next_id = 0;
    dbg_tag = 12'h5a1;
    dbg_second = 0;
    dbg_gap_pct = 20;
    dbg_ready_pct = 70;
    final_disable = -1;
    strict_counters = 1;
    check_dropped = 1;
    no_loss = 0;
    enc_rst_n = 0;
    for (int h = 0; h < 4; h++)
      hart_rst_n[h] = 0;
    clocks_on = 0;

    case (test_name)
      "workload": test_workload();
      "peak": test_peak();
      "burst": test_burst();
      "sustained": test_sustained();
      "enc_reset": test_enc_reset();
      "hart_reset": test_hart_reset();
      "overflow": test_overflow();
      "axi_error": test_axi_error();
      "wrap": test_wrap();
      "config": test_config();
      "predictor": test_predictor();
      "counts": test_counts();
      default: abort($sformatf("unknown test %s", test_name));
    endcase
    verdict();
  end

endmodule
