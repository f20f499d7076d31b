package te_check;
  import te_model::*;

  int fail_count = 0;
  int fail_lines = 0;

  function automatic void fail(string message);
    fail_count++;
    if (fail_lines < 40) begin
      $display("BENCH FAIL %s", message);
      fail_lines++;
    end
  endfunction

  // in enc_clk cycles of the bench
  localparam longint TOLERANCE = 6;
  localparam longint MARGIN = 16;

  typedef struct {
    group_t  data;
    longint  cycle;
    bit      ignored;
  } offer_t;

  typedef enum int {
    EV_ENABLE,
    EV_DISABLE,
    EV_HART_RESET,
    EV_FLUSH,
    EV_SYNC_REQUEST
  } event_kind_t;

  typedef struct {
    event_kind_t kind;
    int          hart;
    longint      cycle;
    longint      released;
    longint      done;
    bit          with_flush;
    bit          power_up;
    bit          queued;
  } event_t;

  typedef enum int {STORED_PACKET, STORED_BREAK, STORED_EPOCH} stored_kind_t;

  typedef struct {
    stored_kind_t kind;
    packet_t      packet;
    int           hart;
    longint       cycle;
    longint       arrival;
    longint       index;
  } stored_t;

  // run record
  class te_record;
    offer_t   offers [4][$];
    stored_t  packets [4][$];
    event_t   events [$];
    longint   config_cycle [$];
    bit [2:0] config_enables [$];
    int       config_interval [$];

    function void add_event(event_kind_t kind, int hart, longint cycle, bit with_flush = 0);
      event_t e;
      e.kind = kind;
      e.hart = hart;
      e.cycle = cycle;
      e.released = cycle;
      e.done = -1;
      e.with_flush = with_flush;
      e.power_up = 0;
      e.queued = 0;
      events.push_back(e);
    endfunction

    function void add_config(longint cycle, bit [2:0] enables, int interval);
      config_cycle.push_back(cycle);
      config_enables.push_back(enables);
      config_interval.push_back(interval);
    endfunction

    // configurations a group may see
    function void config_window(longint from, longint to, ref bit [2:0] enables [$], ref int intervals [$]);
      int first = 0;
      enables.delete();
      intervals.delete();
      for (int k = 0; k < config_cycle.size(); k++)
        if (config_cycle[k] <= from)
          first = k;
      for (int k = first; k < config_cycle.size(); k++) begin
        if (k > first && config_cycle[k] > to)
          break;
        enables.push_back(config_enables[k]);
        intervals.push_back(config_interval[k]);
      end
    endfunction
  endclass

  // stored stream parser
  class te_stream;
    te_record  record;
    longint    epoch_base;
    bit        in_packet;
    bit [63:0] header;
    longint    header_index;
    longint    flits;
    longint    previous_time;
    bit        time_known;
    bit        time_pending;
    longint    time_value;
    longint    packets;
    longint    time_packets;
    bit [63:0] flit_log [$];
    bit        keep_flits;
    longint    idle_limit;
    longint    last_stored;
    longint    last_arrival;
    longint    recent [$];

    function new(te_record record);
      this.record = record;
      keep_flits = 0;
      idle_limit = -1;
      last_stored = -1;
      restart(STORED_EPOCH, 0, 0);
      for (int h = 0; h < 4; h++)
        record.packets[h].delete();
    endfunction

    function void restart(stored_kind_t kind, longint cycle, longint base);
      stored_t s;
      in_packet = 0;
      time_known = 0;
      time_pending = 0;
      last_stored = -1;
      epoch_base = base;
      s.kind = kind;
      s.cycle = cycle;
      s.arrival = cycle;
      s.index = flits;
      s.packet.header = 0;
      s.packet.flit1 = 0;
      s.packet.two_flits = 0;
      for (int h = 0; h < 4; h++) begin
        s.hart = h;
        record.packets[h].push_back(s);
      end
    endfunction

    // an idle spell that starts at one of the last 'count' packets and ends before 'issued'
    function bit quiet_before(longint issued, longint idle, int count);
      for (int k = recent.size() - count - 1; k < recent.size(); k++) begin
        longint expiry;
        if (k < 0)
          continue;
        expiry = recent[k] + idle;
        if (expiry > issued + TOLERANCE)
          continue;
        if (k + 1 == recent.size() || recent[k + 1] + TOLERANCE >= expiry)
          return 1;
      end
      return 0;
    endfunction

    function void beat(bit [127:0] data, longint cycle);
      flit(data[63:0], 0, cycle);
      flit(data[127:64], 1, cycle);
    endfunction

    function void flit(bit [63:0] value, int lane, longint cycle);
      if (keep_flits)
        flit_log.push_back(value);
      flits++;
      if (in_packet) begin
        in_packet = 0;
        packet(header, value, header_index, cycle);
        return;
      end
      if (value == 0) begin
        if (lane == 0)
          fail($sformatf("stream: PAD flit in lane 0 at flit %0d", flits - 1));
        return;
      end
      if (header_type(value) == PAD || header_type(value) == 3'd7) begin
        fail($sformatf("stream: header %h at flit %0d has no valid type", value, flits - 1));
        return;
      end
      if ((header_type(value) == SYNC || header_type(value) == TRAP || header_type(value) == TIME) && !header_long(value))
        fail($sformatf("stream: %s header at flit %0d without the long bit", type_name(header_type(value)), flits - 1));
      if (header_long(value)) begin
        in_packet = 1;
        header = value;
        header_index = flits - 1;
      end else begin
        packet(value, 0, flits - 1, cycle);
      end
    endfunction

    function void packet(bit [63:0] h, bit [63:0] f1, longint index, longint cycle);
      bit [2:0] kind = header_type(h);
      longint t;
      stored_t s;

      if (kind == TIME) begin
        if (time_known && longint'(f1) < previous_time)
          fail($sformatf("stream: TIME %0d at flit %0d is earlier than the previous packet at %0d", f1, index, previous_time));
        if (epoch_base + longint'(f1) > cycle + TOLERANCE)
          fail($sformatf("stream: TIME %0d at flit %0d lies after its arrival (cycle %0d of the epoch)", f1, index, cycle - epoch_base));
        time_pending = 1;
        time_value = longint'(f1);
        time_packets++;
        return;
      end

      if (time_pending) begin
        t = time_value + header_delta(h);
        if (kind != SYNC && time_known && t - previous_time <= 511)
          fail($sformatf("stream: TIME before a %s at flit %0d whose delta %0d would have fitted", type_name(kind), index, t - previous_time));
      end else begin
        if (!time_known)
          fail($sformatf("stream: %s at flit %0d starts a stream without a TIME packet", type_name(kind), index));
        if (kind == SYNC)
          fail($sformatf("stream: SYNC at flit %0d without a TIME packet right before it", index));
        t = previous_time + header_delta(h);
      end
      previous_time = t;
      time_known = 1;
      time_pending = 0;
      if (epoch_base + t > cycle + TOLERANCE)
        fail($sformatf("stream: %s at flit %0d has time %0d after its arrival (%0d)", type_name(kind), index, t, cycle - epoch_base));

      // a quiet spell longer than the idle timeout must have written the packet before it
      if (idle_limit > 0 && last_stored >= 0 && epoch_base + t - last_stored > idle_limit && last_arrival > last_stored + idle_limit)
        fail($sformatf("stream: packet stored at cycle %0d written at cycle %0d, although none followed for %0d cycles", last_stored,
                       last_arrival, epoch_base + t - last_stored));
      last_stored = epoch_base + t;
      last_arrival = cycle;
      recent.push_back(last_stored);
      if (recent.size() > 64)
        void'(recent.pop_front());

      s.kind = STORED_PACKET;
      s.packet.header = h;
      s.packet.flit1 = f1;
      s.packet.two_flits = header_long(h);
      s.hart = header_hart(h);
      s.cycle = epoch_base + t;
      s.arrival = cycle;
      s.index = index;
      record.packets[s.hart].push_back(s);
      packets++;
    endfunction
  endclass

  // packets that a directed sequence must produce
  typedef struct {
    bit [2:0] kind;
    bit [1:0] info;
    int       hits;
    haddr_t   address;
    bit [6:0] reasons;
    bit [2:0] enables;
    string    note;
  } expected_t;

  function automatic expected_t expect_packet(bit [2:0] kind, bit [1:0] info, int hits, haddr_t address, string note);
    expected_t e;
    e.kind = kind;
    e.info = info;
    e.hits = hits;
    e.address = address;
    e.reasons = 0;
    e.enables = 0;
    e.note = note;
    return e;
  endfunction

  function automatic string expected_text(expected_t e);
    if (e.kind == SYNC)
      return $sformatf("SYNC at %h with reasons %s and enables %b", e.address, reason_names(e.reasons), e.enables);
    return $sformatf("%s info=%0d hits=%0d resuming at %h", type_name(e.kind), e.info, e.hits, e.address);
  endfunction

  // The sequence starts at the first SYNC on its first address. Each later packet is decoded from the
  // previous resume address, so a lost or extra packet shows at the first place where the two differ.
  function automatic int check_sequence(te_record record, int hart, expected_t expected [$], string what);
    int start = -1;
    int n;
    haddr_t last = 0;
    foreach (record.packets[hart][k])
      if (record.packets[hart][k].kind == STORED_PACKET && header_type(record.packets[hart][k].packet.header) == SYNC &&
          record.packets[hart][k].packet.flit1[46:0] == expected[0].address) begin
        start = k;
        break;
      end
    if (start < 0) begin
      fail($sformatf("hart %0d, %s: no SYNC at %h opens the sequence", hart, what, expected[0].address));
      return 0;
    end
    n = start;
    foreach (expected[k]) begin
      stored_t s;
      bit [63:0] header;
      haddr_t address;
      bit same;
      if (n >= record.packets[hart].size() || record.packets[hart][n].kind != STORED_PACKET) begin
        fail($sformatf("hart %0d, %s: the stream ends before %s (%s)", hart, what, expected_text(expected[k]), expected[k].note));
        return k;
      end
      s = record.packets[hart][n];
      header = s.packet.header;
      if (header_type(header) == SYNC)
        address = s.packet.flit1[46:0];
      else if (s.packet.two_flits)
        address = last + s.packet.flit1[46:0];
      else
        address = last + {{15{header[31]}}, header[31:0]};
      same = header_type(header) == expected[k].kind && address == expected[k].address &&
             (expected[k].hits < 0 || header_hits(header) == expected[k].hits);
      if (expected[k].kind == SYNC)
        same = same && (sync_reasons(header) & expected[k].reasons) == expected[k].reasons && sync_enables(header) == expected[k].enables;
      else
        same = same && header_info(header) == expected[k].info;
      if (!same) begin
        fail($sformatf("hart %0d, %s: %s must give %s, seen %s resuming at %h", hart, what, expected[k].note, expected_text(expected[k]),
                       packet_text(s.packet), address));
        return k;
      end
      last = address;
      n++;
    end
    return expected.size();
  endfunction

  // per-hart alignment with the model
  class te_hart_check;
    te_record      record;
    int            hart;
    te_hart_model  model;
    int            next_group;
    int            next_packet;
    bit            open;
    bit            enc_reset_due;
    bit            silent;
    bit            relaxed;
    bit            failed;
    string         message;
    int            budget;
    int            depth;
    int            failures;
    bit            encoded [int];
    bit            used [int];
    bit            ended [int];
    bit            verbose;
    longint        epoch_cycle;
    int            epoch_groups;
    int            epoch_packets;
    int            epoch_dropped;
    int            total_groups;
    int            total_dropped;
    int            slack;
    longint        reset_end;

    function new(te_record record, int hart);
      this.record = record;
      this.hart = hart;
      model = new();
      next_group = 0;
      next_packet = 0;
      open = 0;
      enc_reset_due = 1;
      silent = 0;
      relaxed = 0;
      verbose = 0;
      failed = 0;
      budget = -1;
      depth = 0;
      failures = 0;
      epoch_cycle = 0;
      epoch_groups = 0;
      epoch_packets = 0;
      epoch_dropped = 0;
      total_groups = 0;
      total_dropped = 0;
      slack = 0;
      reset_end = -1;
    endfunction

    function te_hart_check clone();
      te_hart_check c = new(record, hart);
      c.relaxed = relaxed;
      c.model = model.clone();
      c.next_group = next_group;
      c.next_packet = next_packet;
      c.open = open;
      c.enc_reset_due = enc_reset_due;
      c.encoded = encoded;
      c.used = used;
      c.ended = ended;
      c.reset_end = reset_end;
      c.epoch_cycle = epoch_cycle;
      c.epoch_groups = epoch_groups;
      c.epoch_packets = epoch_packets;
      c.epoch_dropped = epoch_dropped;
      c.total_groups = total_groups;
      c.total_dropped = total_dropped;
      return c;
    endfunction

    function void error(string text);
      if (failed)
        return;
      failed = 1;
      message = text;
      if (!silent)
        fail($sformatf("hart %0d: %s", hart, text));
    endfunction

    function string group_text(int q);
      group_t g = record.offers[hart][q].data;
      string slots = "";
      for (int k = 0; k < group_count(g); k++)
        slots = {slots, $sformatf(" %0d%s", slot_kind(g, k), slot_taken(g, k) ? "t" : "")};
      return $sformatf("group %0d (cycle %0d, addr %h, slots%s%s)", q, record.offers[hart][q].cycle, group_addr(g),
                       slots, group_trap(g) ? ", trap" : "");
    endfunction

    function string stored_text(int k);
      stored_t s = record.packets[hart][k];
      return $sformatf("%s at flit %0d, cycle %0d", packet_text(s.packet), s.index, s.cycle);
    endfunction

    // funnel fields masked
    function bit same_packet(packet_t expected, packet_t seen, bit mask_mode);
      bit [63:0] mask = ~(64'h7ff << 50);
      if (mask_mode)
        mask[34:32] = 0;
      if ((expected.header & mask) != (seen.header & mask))
        return 0;
      if (expected.two_flits && expected.flit1 != seen.flit1)
        return 0;
      return 1;
    endfunction

    function bit unused_event(int k, event_kind_t kind);
      event_t e = record.events[k];
      return e.kind == kind && (e.hart == hart || e.hart < 0) && !used.exists(k);
    endfunction

    // A flush that a disable queues behind a running flush starts when that one completes, so it is answered by a COUNT
    // flush at any time until busy clears, or by nothing when the stream is closed by then.
    function bit answerable_flush(int k, stored_t s);
      event_t e = record.events[k];
      if (!unused_event(k, EV_FLUSH) || e.cycle >= s.cycle + TOLERANCE)
        return 0;
      return !e.queued || e.done < 0 || s.arrival <= e.done;
    endfunction

    function void mark_encoded(int q);
      encoded[q] = 1;
      epoch_groups++;
      total_groups++;
    endfunction

    // packets due before a group
    function void boundary_checks(int q, longint upper);
      offer_t o = record.offers[hart][q];
      bit [2:0] enables [$];
      int intervals [$];
      bit need_periodic = 1;
      bit any_interval = 0;
      bit need_config = 1;

      if (o.ignored) begin
        error($sformatf("stream still open at %s, which was offered while the hart was in reset", group_text(q)));
        return;
      end

      foreach (record.events[k]) begin
        event_t e = record.events[k];
        if (relaxed || e.cycle + MARGIN >= o.cycle)
          continue;
        if (unused_event(k, EV_DISABLE) || (unused_event(k, EV_HART_RESET) && !ended.exists(k))) begin
          error($sformatf("%s encoded after the hart was disabled or reset at cycle %0d without an END", group_text(q), e.cycle));
          return;
        end
        if (unused_event(k, EV_FLUSH) && !e.queued) begin
          error($sformatf("no COUNT flush for the flush at cycle %0d before %s", e.cycle, group_text(q)));
          return;
        end
        if (unused_event(k, EV_SYNC_REQUEST)) begin
          error($sformatf("no SYNC for COMMAND.sync at cycle %0d before %s", e.cycle, group_text(q)));
          return;
        end
      end

      record.config_window(o.cycle - MARGIN, upper, enables, intervals);
      foreach (intervals[k]) begin
        if (intervals[k] == 0 || model.groups_since_sync < intervals[k])
          need_periodic = 0;
        if (enables[k] == model.enables)
          need_config = 0;
      end
      if (need_periodic) begin
        error($sformatf("periodic SYNC missing before %s, %0d groups since the last SYNC", group_text(q), model.groups_since_sync));
        return;
      end
      if (need_config)
        error($sformatf("config SYNC missing before %s, enables %b still in use", group_text(q), model.enables));
    endfunction

    // one group against the stream
    function void compare_group(int q);
      packet_t expected [$] = model.out;
      model.out.delete();
      foreach (expected[k]) begin
        stored_t s;
        if (next_packet >= record.packets[hart].size()) begin
          if (budget < 0)
            error($sformatf("stream ends before %s of %s", packet_text(expected[k]), group_text(q)));
          return;
        end
        s = record.packets[hart][next_packet];
        if (s.kind != STORED_PACKET)
          return;
        if (!same_packet(expected[k], s.packet, 0)) begin
          error($sformatf("%s: expected %s, seen %s", group_text(q), packet_text(expected[k]), stored_text(next_packet)));
          return;
        end
        if (s.cycle + TOLERANCE < record.offers[hart][q].cycle) begin
          error($sformatf("%s stored at cycle %0d before its group was offered", stored_text(next_packet), s.cycle));
          return;
        end
        epoch_packets++;
        next_packet++;
        if (budget > 0)
          budget--;
      end
    endfunction

    function void encode_group(int q);
      if (verbose && !silent)
        $display("  hart %0d encode %s", hart, group_text(q));
      model.encode(record.offers[hart][q].data);
      mark_encoded(q);
      next_group = q + 1;
      compare_group(q);
    endfunction

    function bit [6:0] sync_reasons_of(int k);
      return sync_reasons(record.packets[hart][k].packet.header);
    endfunction

    // SYNC fields and reasons
    function void apply_sync(int q, bit was_open, int count_before);
      stored_t s = record.packets[hart][next_packet];
      bit [6:0] reasons = sync_reasons(s.packet.header);
      int dropped = sync_dropped(s.packet.header);
      bit [2:0] enables = sync_enables(s.packet.header);
      offer_t o = record.offers[hart][q];
      bit [6:0] required = 0;
      bit [6:0] allowed = 0;
      bit [2:0] window_enables [$];
      int window_intervals [$];
      bit periodic_any = 0;
      bit periodic_all = 1;
      bit enables_known = 0;
      int hart_reset_event = -1;
      bit enable_event = 0;

      // enc_reset
      if (enc_reset_due) begin
        required[R_ENC_RESET] = 1;
        allowed[R_ENC_RESET] = 1;
      end

      // hart_reset and enable
      foreach (record.events[k]) begin
        event_t e = record.events[k];
        if (unused_event(k, EV_HART_RESET) && e.cycle < s.cycle + TOLERANCE) begin
          allowed[R_HART_RESET] = 1;
          if (!e.power_up && e.released < o.cycle)
            required[R_HART_RESET] = 1;
          hart_reset_event = k;
        end
        if (unused_event(k, EV_ENABLE) && e.cycle < s.cycle + TOLERANCE) begin
          allowed[R_ENABLE] = 1;
          required[R_ENABLE] = 1;
          enable_event = 1;
        end
        if (unused_event(k, EV_SYNC_REQUEST) && e.cycle < s.cycle + TOLERANCE) begin
          allowed[R_REQUEST] = 1;
          if (was_open && e.cycle + MARGIN < o.cycle)
            required[R_REQUEST] = 1;
        end
      end

      // overflow
      if (dropped > 0) begin
        required[R_OVERFLOW] = 1;
        allowed[R_OVERFLOW] = 1;
      end

      // enables and config
      record.config_window(o.cycle - MARGIN, s.cycle + TOLERANCE, window_enables, window_intervals);
      foreach (window_enables[k])
        if (window_enables[k] == enables)
          enables_known = 1;
      if (!enables_known && !relaxed)
        error($sformatf("SYNC at %s carries enables %b, which TRACE_CTRL did not hold", group_text(q), enables));
      if (enables != model.enables) begin
        allowed[R_CONFIG] = 1;
        if (was_open)
          required[R_CONFIG] = 1;
      end

      // periodic
      foreach (window_intervals[k]) begin
        if (window_intervals[k] != 0 && count_before >= window_intervals[k])
          periodic_any = 1;
        else
          periodic_all = 0;
      end
      if (periodic_any)
        allowed[R_PERIODIC] = 1;
      if (periodic_all && was_open)
        required[R_PERIODIC] = 1;

      if (!relaxed && ((reasons & required) != required || (reasons & ~allowed) != 0))
        error($sformatf("SYNC at %s has reasons %s, required %s, allowed %s (%s)", group_text(q), reason_names(reasons),
                        reason_names(required), reason_names(allowed), stored_text(next_packet)));

      // first group after a hart reset
      if (!relaxed && reasons[R_HART_RESET] && hart_reset_event >= 0 && !enable_event && dropped < 255 && !record.events[hart_reset_event].power_up) begin
        int first = -1;
        for (int k = 0; k < record.offers[hart].size(); k++)
          if (record.offers[hart][k].cycle >= record.events[hart_reset_event].released && !record.offers[hart][k].ignored) begin
            first = k;
            break;
          end
        if (first >= 0 && q - dropped != first)
          error($sformatf("SYNC after the hart reset at %s with %0d dropped, but the first group the port could take was %0d",
                          group_text(q), dropped, first));
      end

      // The reset sequence ends when the END enters the link queue, which can be well before it is stored.
      if (!relaxed && reasons[R_HART_RESET] && reset_end >= 0 && o.cycle + 10 * MARGIN < reset_end)
        error($sformatf("%s was taken before the hart reset sequence ended with the END stored at cycle %0d", group_text(q), reset_end));
      if (reasons[R_HART_RESET])
        reset_end = -1;

      // events this SYNC reports
      foreach (record.events[k]) begin
        event_t e = record.events[k];
        if (e.cycle >= s.cycle + TOLERANCE)
          continue;
        if ((reasons[R_HART_RESET] || !was_open) && unused_event(k, EV_HART_RESET))
          used[k] = 1;
        if (unused_event(k, EV_ENABLE))
          used[k] = 1;
        if (unused_event(k, EV_SYNC_REQUEST) && (reasons[R_REQUEST] || (!was_open && e.cycle + MARGIN < o.cycle)))
          used[k] = 1;
        if (!was_open && ((unused_event(k, EV_FLUSH) && !e.queued) || unused_event(k, EV_DISABLE)) && e.cycle + MARGIN < o.cycle)
          used[k] = 1;
      end

      if (verbose && !silent)
        $display("  hart %0d SYNC at %s: %s", hart, group_text(q), stored_text(next_packet));

      // whole packet, then the group
      model.sync(o.data, reasons, dropped, enables);
      if (!same_packet(model.out[0], s.packet, 0))
        error($sformatf("SYNC at %s: expected %s, seen %s", group_text(q), packet_text(model.out[0]), stored_text(next_packet)));
      model.out.delete();
      if (record.packets[hart][next_packet].cycle + TOLERANCE < o.cycle)
        error($sformatf("%s stored before its group was offered at cycle %0d", stored_text(next_packet), o.cycle));
      epoch_packets++;
      epoch_dropped += dropped;
      total_dropped += dropped;
      next_packet++;
      if (budget > 0)
        budget--;
      open = 1;
      enc_reset_due = 0;
      encode_group(q);
    endfunction

    function bit candidate_ok(int q, stored_t s, int dropped);
      offer_t o;
      if (q < 0 || q >= record.offers[hart].size())
        return 0;
      o = record.offers[hart][q];
      if (o.ignored || encoded.exists(q))
        return 0;
      if (group_addr(o.data) != s.packet.flit1[46:0] || group_priv(o.data) != s.packet.header[34:33] || group_virt(o.data) != s.packet.header[32])
        return 0;
      if (o.cycle > s.cycle + TOLERANCE)
        return 0;
      if (dropped < 255)
        for (int k = q - dropped; k < q; k++)
          if (k < 0 || record.offers[hart][k].ignored || encoded.exists(k))
            return 0;
      return 1;
    endfunction

    // lookahead among candidates
    function int choose(int candidates [$], int skip_to [$]);
      int chosen = -1;
      int last = -1;
      int furthest = 0;
      int reached = -1;
      if (candidates.size() == 1 || depth >= 2)
        return 0;
      foreach (candidates[c]) begin
        te_hart_check trial;
        if (chosen >= 0 && c - chosen > 12)
          break;
        trial = clone();
        trial.silent = 1;
        trial.depth = depth + 1;
        trial.budget = depth == 0 ? 48 : 8;
        trial.advance_to(skip_to[c]);
        trial.apply_sync(candidates[c], open, trial.model.groups_since_sync);
        if (!trial.failed)
          trial.run();
        if (verbose && !silent)
          $display("  hart %0d trial of group %0d: %s", hart, candidates[c], trial.failed ? trial.message : "passes");
        // A trial that fails far downstream may have met an ambiguity of its own, so the furthest one wins.
        if (trial.failed) begin
          if (trial.next_packet > reached && chosen < 0) begin
            reached = trial.next_packet;
            furthest = c;
          end
          continue;
        end
        // The trace can't tell these groups apart, and HART_GROUPS may differ by the distance.
        if (chosen >= 0) begin
          last = c;
          continue;
        end
        chosen = c;
        if (depth > 0)
          break;
      end
      if (chosen >= 0 && last > chosen)
        slack += candidates[last] - candidates[chosen];
      return chosen < 0 ? furthest : chosen;
    endfunction

    // groups without packets
    function void advance_to(int k);
      while (next_group < k) begin
        model.encode(record.offers[hart][next_group].data);
        model.out.delete();
        mark_encoded(next_group);
        next_group++;
      end
    endfunction

    function void resync_closed();
      stored_t s = record.packets[hart][next_packet];
      int dropped = sync_dropped(s.packet.header);
      int candidates [$];
      int skip_to [$];
      int c;
      longint lower = 0;

      if (header_type(s.packet.header) != SYNC) begin
        error($sformatf("%s in a closed stream, a SYNC was expected", stored_text(next_packet)));
        return;
      end
      if (header_hits(s.packet.header) != 0 && !relaxed)
        error($sformatf("%s opens a stream with hits", stored_text(next_packet)));

      // not older than the enable or reset
      if (relaxed)
        lower = s.cycle - 1000;
      foreach (record.events[k]) begin
        event_t e = record.events[k];
        if (relaxed || e.cycle >= s.cycle + TOLERANCE)
          continue;
        if (unused_event(k, EV_ENABLE) && e.cycle - 16 > lower)
          lower = e.cycle - 16;
        if (unused_event(k, EV_HART_RESET) && e.released > lower)
          lower = e.released;
      end

      for (int q = next_group; q < record.offers[hart].size(); q++) begin
        if (record.offers[hart][q].cycle > s.cycle + TOLERANCE)
          break;
        if (record.offers[hart][q].cycle < lower)
          continue;
        if (candidate_ok(q, s, dropped)) begin
          candidates.push_back(q);
          skip_to.push_back(next_group);
        end
      end
      if (candidates.size() == 0) begin
        error($sformatf("%s matches no group offered before it", stored_text(next_packet)));
        return;
      end
      // mid-stream decode keeps the hits
      if (relaxed)
        model.hits = header_hits(s.packet.header);
      c = choose(candidates, skip_to);
      next_group = candidates[c];
      apply_sync(next_group, 0, model.groups_since_sync);
    endfunction

    // The encoded groups end at boundary k, and the SYNC's group is k plus the dropped count.
    function void resync_overflow();
      stored_t s = record.packets[hart][next_packet];
      int dropped = sync_dropped(s.packet.header);
      int candidates [$];
      int skip_to [$];
      te_hart_model probe = model.clone();
      int k = next_group;
      int c;

      while (1) begin
        if (verbose && !silent && k < record.offers[hart].size())
          $display("  hart %0d overflow search: boundary %0d hits %0d, group %0d: %s", hart, k, probe.hits, k + dropped,
                   k + dropped < record.offers[hart].size() ? group_text(k + dropped) : "none");
        if (probe.hits == header_hits(s.packet.header)) begin
          if (dropped < 255) begin
            if (candidate_ok(k + dropped, s, dropped)) begin
              candidates.push_back(k + dropped);
              skip_to.push_back(k);
            end
          end else begin
            for (int q = k + 255; q < record.offers[hart].size() && record.offers[hart][q].cycle <= s.cycle + TOLERANCE; q++)
              if (candidate_ok(q, s, dropped)) begin
                candidates.push_back(q);
                skip_to.push_back(k);
              end
          end
        end
        if (k >= record.offers[hart].size() || record.offers[hart][k].ignored || record.offers[hart][k].cycle > s.cycle + TOLERANCE)
          break;
        probe.encode(record.offers[hart][k].data);
        if (probe.out.size() != 0)
          break;
        k++;
      end
      if (candidates.size() == 0) begin
        error($sformatf("%s: no group %0d after the groups encoded since the last packet fits", stored_text(next_packet), dropped));
        return;
      end
      c = choose(candidates, skip_to);
      advance_to(skip_to[c]);
      next_group = candidates[c];
      apply_sync(next_group, 1, model.groups_since_sync);
    endfunction

    function void apply_close(bit [1:0] reason);
      stored_t s = record.packets[hart][next_packet];
      longint disable_cycle = -1;
      int flush_event = -1;

      if (relaxed) begin
        if (reason == COUNT_END)
          open = 0;
      end else if (reason == COUNT_FLUSH) begin
        foreach (record.events[k])
          if (answerable_flush(k, s)) begin
            flush_event = k;
            break;
          end
        if (flush_event < 0) begin
          error($sformatf("%s without a flush request", stored_text(next_packet)));
          return;
        end
        used[flush_event] = 1;
        if (record.events[flush_event].done >= 0 && s.arrival > record.events[flush_event].done)
          error($sformatf("%s written after STATUS.busy cleared at cycle %0d", stored_text(next_packet), record.events[flush_event].done));
      end else begin
        foreach (record.events[k])
          if ((unused_event(k, EV_DISABLE) || (unused_event(k, EV_HART_RESET) && !ended.exists(k))) &&
              record.events[k].cycle < s.cycle + TOLERANCE) begin
            if (disable_cycle < 0)
              disable_cycle = record.events[k].cycle;
            if (record.events[k].kind == EV_DISABLE) begin
              used[k] = 1;
            end else begin
              ended[k] = 1;
              reset_end = s.cycle;
            end
            if (record.events[k].done >= 0 && s.arrival > record.events[k].done)
              error($sformatf("%s written after STATUS.busy cleared at cycle %0d", stored_text(next_packet), record.events[k].done));
          end
        if (disable_cycle < 0) begin
          error($sformatf("%s while the hart was neither disabled nor reset", stored_text(next_packet)));
          return;
        end
        foreach (record.events[k])
          if (unused_event(k, EV_FLUSH) && !record.events[k].queued && record.events[k].cycle < s.cycle + TOLERANCE) begin
            if (record.events[k].cycle + MARGIN < disable_cycle) begin
              error($sformatf("no COUNT flush for the flush at cycle %0d before %s", record.events[k].cycle, stored_text(next_packet)));
              return;
            end
            used[k] = 1;
          end
        open = 0;
      end
      if (verbose && !silent)
        $display("  hart %0d close after group %0d: %s", hart, next_group - 1, stored_text(next_packet));
      model.close(reason);
      model.out.delete();
      epoch_packets++;
      next_packet++;
      if (budget > 0)
        budget--;
    endfunction

    // SYNC, flush or END position
    function bit fits_at(te_hart_model probe, int k);
      stored_t s = record.packets[hart][next_packet];
      if (header_type(s.packet.header) == SYNC) begin
        offer_t o;
        bit [2:0] enables [$];
        int intervals [$];
        bit any = 0;
        bit all = 1;
        if (k >= record.offers[hart].size())
          return 0;
        o = record.offers[hart][k];
        if (o.ignored || group_addr(o.data) != s.packet.flit1[46:0] || header_hits(s.packet.header) != probe.hits ||
            group_priv(o.data) != s.packet.header[34:33] || group_virt(o.data) != s.packet.header[32])
          return 0;
        record.config_window(o.cycle - MARGIN, s.cycle + TOLERANCE, enables, intervals);
        foreach (intervals[n])
          if (intervals[n] != 0 && probe.groups_since_sync >= intervals[n])
            any = 1;
          else
            all = 0;
        if (sync_reasons(s.packet.header)[R_PERIODIC])
          return any;
        return !all;
      end else begin
        te_hart_model closing = probe.clone();
        closing.close(header_info(s.packet.header));
        return same_packet(closing.out[0], s.packet, 1);
      end
    endfunction

    // event the packet answers
    function longint answer_bound();
      stored_t s = record.packets[hart][next_packet];
      bit [6:0] reasons = sync_reasons(s.packet.header);
      longint bound = -1;
      if (relaxed || (header_type(s.packet.header) == SYNC && reasons[R_PERIODIC]))
        return -1;
      if (header_type(s.packet.header) == SYNC) begin
        if (reasons[R_REQUEST])
          foreach (record.events[k])
            if (unused_event(k, EV_SYNC_REQUEST) && record.events[k].cycle < s.cycle + TOLERANCE && record.events[k].cycle > bound)
              bound = record.events[k].cycle;
        if (reasons[R_CONFIG])
          foreach (record.config_cycle[k])
            if (record.config_cycle[k] < s.cycle + TOLERANCE && record.config_cycle[k] > bound)
              bound = record.config_cycle[k];
        return bound;
      end
      foreach (record.events[k]) begin
        event_t e = record.events[k];
        if (e.cycle >= s.cycle + TOLERANCE)
          continue;
        if (header_info(s.packet.header) == COUNT_FLUSH && answerable_flush(k, s)) begin
          longint at = e.queued ? e.done : e.cycle;
          if (at >= 0 && (bound < 0 || at < bound))
            bound = at;
        end
        if (header_info(s.packet.header) == COUNT_END && (unused_event(k, EV_DISABLE) || (unused_event(k, EV_HART_RESET) && !ended.exists(k))) &&
            e.cycle > bound)
          bound = e.cycle;
      end
      return bound;
    endfunction

    // The latest fitting place before the answered event is tried first, then earlier ones by lookahead.
    function bit place_boundary_packet();
      stored_t s = record.packets[hart][next_packet];
      te_hart_model probe = model.clone();
      longint bound = answer_bound();
      int fits [$];
      int order [$];
      int k = next_group;
      int chosen = -1;
      int last = -1;
      int furthest = 0;
      int reached = -1;

      while (1) begin
        if (k > 0 && k > next_group && bound >= 0 && record.offers[hart][k - 1].cycle > bound + MARGIN)
          break;
        if (fits_at(probe, k))
          fits.push_back(k);
        if (k >= record.offers[hart].size() || record.offers[hart][k].ignored || record.offers[hart][k].cycle > s.cycle + TOLERANCE)
          break;
        probe.encode(record.offers[hart][k].data);
        if (probe.out.size() != 0)
          break;
        k++;
      end
      if (fits.size() == 0)
        return 0;

      // preference order
      foreach (fits[n])
        order.push_back(bound >= 0 ? fits[fits.size() - 1 - n] : fits[n]);
      if (order.size() > 1 && depth < 2) begin
        foreach (order[n]) begin
          te_hart_check trial;
          if (chosen >= 0 && n - chosen > 12)
            break;
          trial = clone();
          trial.silent = 1;
          trial.depth = depth + 1;
          trial.budget = depth == 0 ? 48 : 8;
          trial.close_boundary(order[n]);
          if (!trial.failed)
            trial.run();
          if (trial.failed) begin
            if (trial.next_packet > reached && chosen < 0) begin
              reached = trial.next_packet;
              furthest = n;
            end
            continue;
          end
          if (chosen < 0)
            chosen = n;
          else
            last = n;
          if (depth > 0)
            break;
        end
        if (chosen >= 0 && last > chosen)
          slack += order[chosen] > order[last] ? order[chosen] - order[last] : order[last] - order[chosen];
      end
      close_boundary(order[chosen < 0 ? furthest : chosen]);
      return 1;
    endfunction

    function void close_boundary(int chosen);
      stored_t s = record.packets[hart][next_packet];
      while (next_group < chosen) begin
        boundary_checks(next_group, s.cycle + TOLERANCE);
        if (failed)
          return;
        model.encode(record.offers[hart][next_group].data);
        model.out.delete();
        mark_encoded(next_group);
        next_group++;
      end
      if (header_type(s.packet.header) == SYNC)
        apply_sync(next_group, 1, model.groups_since_sync);
      else
        apply_close(header_info(s.packet.header));
    endfunction

    // next packet of an open stream
    function void step_open();
      stored_t s = record.packets[hart][next_packet];
      bit [2:0] kind = header_type(s.packet.header);
      bit [6:0] reasons = kind == SYNC ? sync_reasons(s.packet.header) : 7'b0;

      if (kind == SYNC && (reasons[R_HART_RESET] || reasons[R_ENABLE] || reasons[R_ENC_RESET])) begin
        error($sformatf("%s in an open stream, the END is missing", stored_text(next_packet)));
        return;
      end
      if (kind == SYNC && sync_dropped(s.packet.header) != 0) begin
        resync_overflow();
        return;
      end
      if ((kind == SYNC || (kind == COUNT && (header_info(s.packet.header) == COUNT_FLUSH || header_info(s.packet.header) == COUNT_END))) &&
          place_boundary_packet())
        return;

      while (!failed) begin
        if (next_group >= record.offers[hart].size()) begin
          error($sformatf("%s follows the last group", stored_text(next_packet)));
          return;
        end
        boundary_checks(next_group, s.cycle + TOLERANCE);
        if (failed)
          return;
        if (verbose && !silent)
          $display("  hart %0d encode %s before %s", hart, group_text(next_group), stored_text(next_packet));
        model.encode(record.offers[hart][next_group].data);
        mark_encoded(next_group);
        next_group++;
        if (model.out.size() != 0) begin
          compare_group(next_group - 1);
          return;
        end
      end
    endfunction

    function void new_epoch(stored_t s);
      open = 0;
      enc_reset_due = 1;
      model = new();
      foreach (record.events[k])
        if (record.events[k].cycle < s.cycle && (record.events[k].hart == hart || record.events[k].hart < 0)) begin
          if (record.events[k].kind == EV_HART_RESET)
            record.events[k].power_up = 1;
          else
            used[k] = 1;
        end
      while (next_group < record.offers[hart].size() && record.offers[hart][next_group].cycle <= s.cycle)
        next_group++;
      epoch_cycle = s.cycle;
      epoch_groups = 0;
      epoch_packets = 0;
      epoch_dropped = 0;
    endfunction

    function void stream_break(stored_t s);
      open = 0;
      model.hits = 0;
      foreach (record.events[k])
        if (record.events[k].cycle < s.cycle && (unused_event(k, EV_DISABLE) || unused_event(k, EV_FLUSH)))
          used[k] = 1;
    endfunction

    function void run();
      while (next_packet < record.packets[hart].size() && !failed && budget != 0) begin
        stored_t s = record.packets[hart][next_packet];
        if (s.kind == STORED_EPOCH) begin
          if (budget > 0)
            return;
          new_epoch(s);
          next_packet++;
          continue;
        end
        if (s.kind == STORED_BREAK) begin
          if (budget > 0)
            return;
          stream_break(s);
          next_packet++;
          continue;
        end
        if (budget > 0 && !open)
          return;
        if (!open)
          resync_closed();
        else
          step_open();
      end
    endfunction

    // recovers at the next SYNC
    function void check_all();
      while (1) begin
        run();
        if (!failed)
          return;
        failures++;
        if (failures >= 4)
          return;
        failed = 0;
        open = 0;
        next_packet++;
        while (next_packet < record.packets[hart].size() && !(record.packets[hart][next_packet].kind == STORED_PACKET &&
               header_type(record.packets[hart][next_packet].packet.header) == SYNC))
          next_packet++;
        model.groups_since_sync = 0;
      end
    endfunction

    // after the final disable
    function void finish(longint final_disable, bit no_loss);
      if (failures != 0)
        return;
      if (final_disable >= 0 && open)
        fail($sformatf("hart %0d: no END after the final disable at cycle %0d", hart, final_disable));
      foreach (record.events[k])
        if (unused_event(k, EV_FLUSH) && !record.events[k].queued && open)
          fail($sformatf("hart %0d: no COUNT flush for the flush at cycle %0d", hart, record.events[k].cycle));
      if (no_loss)
        foreach (record.offers[hart][q])
          if (!record.offers[hart][q].ignored && !encoded.exists(q) && record.offers[hart][q].cycle > epoch_cycle &&
              (final_disable < 0 || record.offers[hart][q].cycle + 64 < final_disable)) begin
            fail($sformatf("hart %0d: %s was never encoded", hart, group_text(q)));
            break;
          end
    endfunction
  endclass

endpackage
