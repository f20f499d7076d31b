package te_model;

  localparam int RAS_DEPTH = te_pkg::RAS_DEPTH;
  localparam int HITS_LIMIT = 4095;

  typedef bit [46:0] haddr_t;
  typedef bit [179:0] group_t;

  // packet types
  localparam bit [2:0] PAD = 3'd0;
  localparam bit [2:0] SYNC = 3'd1;
  localparam bit [2:0] BRANCH = 3'd2;
  localparam bit [2:0] TARGET = 3'd3;
  localparam bit [2:0] TRAP = 3'd4;
  localparam bit [2:0] COUNT = 3'd5;
  localparam bit [2:0] TIME = 3'd6;

  localparam bit [1:0] TARGET_CACHE = 2'd0;
  localparam bit [1:0] TARGET_RETURN = 2'd1;
  localparam bit [1:0] TARGET_UNPREDICTED = 2'd2;
  localparam bit [1:0] TARGET_XRET = 2'd3;

  localparam bit [1:0] COUNT_FULL = 2'd0;
  localparam bit [1:0] COUNT_FLUSH = 2'd1;
  localparam bit [1:0] COUNT_END = 2'd2;
  localparam bit [1:0] COUNT_TRAP = 2'd3;

  // sync reason bits
  localparam int R_ENC_RESET = 0;
  localparam int R_HART_RESET = 1;
  localparam int R_OVERFLOW = 2;
  localparam int R_ENABLE = 3;
  localparam int R_CONFIG = 4;
  localparam int R_PERIODIC = 5;
  localparam int R_REQUEST = 6;

  // instruction kinds
  localparam bit [2:0] K_OTHER = 3'd0;
  localparam bit [2:0] K_BRANCH = 3'd1;
  localparam bit [2:0] K_JUMP = 3'd2;
  localparam bit [2:0] K_CALL = 3'd3;
  localparam bit [2:0] K_IJUMP = 3'd4;
  localparam bit [2:0] K_ICALL = 3'd5;
  localparam bit [2:0] K_RETURN = 3'd6;
  localparam bit [2:0] K_XRET = 3'd7;

  typedef struct {
    bit [63:0] header;
    bit [63:0] flit1;
    bit        two_flits;
  } packet_t;

  // group fields
  function automatic int group_count(group_t g);
    return int'(g[2:0]);
  endfunction

  function automatic bit [2:0] slot_kind(group_t g, int i);
    return g[3 + 6*i +: 3];
  endfunction

  function automatic bit [1:0] slot_size(group_t g, int i);
    return g[6 + 6*i +: 2];
  endfunction

  function automatic bit slot_taken(group_t g, int i);
    return g[8 + 6*i];
  endfunction

  function automatic haddr_t group_addr(group_t g);
    return g[73:27];
  endfunction

  function automatic haddr_t group_target(group_t g, int i);
    return i == 0 ? g[120:74] : g[167:121];
  endfunction

  function automatic bit group_trap(group_t g);
    return g[168];
  endfunction

  function automatic bit group_interrupt(group_t g);
    return g[169];
  endfunction

  function automatic bit [6:0] group_cause(group_t g);
    return g[176:170];
  endfunction

  function automatic bit [1:0] group_priv(group_t g);
    return g[178:177];
  endfunction

  function automatic bit group_virt(group_t g);
    return g[179];
  endfunction

  function automatic group_t make_slot(group_t g, int i, bit [2:0] kind, bit [1:0] size, bit taken);
    group_t result = g;
    result[3 + 6*i +: 6] = {taken, size, kind};
    return result;
  endfunction

  // resume address of a group
  function automatic haddr_t group_resume(group_t g);
    haddr_t a = group_addr(g);
    int used = 0;
    for (int i = 0; i < group_count(g); i++) begin
      if (slot_taken(g, i)) begin
        a = group_target(g, used);
        used++;
      end else begin
        a = a + haddr_t'(slot_size(g, i)) + 1;
      end
    end
    if (group_trap(g))
      a = group_target(g, used);
    return a;
  endfunction

  // predictor indexing
  function automatic int counter_column(haddr_t h);
    return int'(h[4:0]);
  endfunction

  function automatic int counter_bank(haddr_t h);
    return int'(h[6:5]);
  endfunction

  function automatic int counter_row(haddr_t h);
    bit [6:0] row = h[13:7] ^ h[20:14] ^ h[27:21] ^ h[34:28] ^ h[41:35] ^ {2'b00, h[46:42]};
    return int'(row);
  endfunction

  function automatic int jtc_index(haddr_t h);
    return int'(h[5:0] ^ h[11:6]);
  endfunction

  function automatic bit [16:0] jtc_tag_of(haddr_t h);
    return h[28:12];
  endfunction

  // header fields
  function automatic bit [2:0] header_type(bit [63:0] header);
    return header[63:61];
  endfunction

  function automatic int header_hart(bit [63:0] header);
    return int'(header[60:59]);
  endfunction

  function automatic int header_delta(bit [63:0] header);
    return int'(header[58:50]);
  endfunction

  function automatic bit header_long(bit [63:0] header);
    return header[49];
  endfunction

  function automatic int header_hits(bit [63:0] header);
    return int'(header[48:37]);
  endfunction

  function automatic bit [1:0] header_info(bit [63:0] header);
    return header[36:35];
  endfunction

  function automatic bit [6:0] sync_reasons(bit [63:0] header);
    return header[31:25];
  endfunction

  function automatic int sync_dropped(bit [63:0] header);
    return int'(header[24:17]);
  endfunction

  function automatic bit [2:0] sync_enables(bit [63:0] header);
    return header[16:14];
  endfunction

  function automatic bit fits_short(haddr_t diff);
    return diff[46:31] == '0 || diff[46:31] == '1;
  endfunction

  function automatic string type_name(bit [2:0] kind);
    case (kind)
      PAD: return "PAD";
      SYNC: return "SYNC";
      BRANCH: return "BRANCH";
      TARGET: return "TARGET";
      TRAP: return "TRAP";
      COUNT: return "COUNT";
      TIME: return "TIME";
      default: return "BAD";
    endcase
  endfunction

  function automatic string reason_names(bit [6:0] reasons);
    string names[7] = '{"enc_reset", "hart_reset", "overflow", "enable", "config", "periodic", "request"};
    string s = "";
    for (int i = 0; i < 7; i++)
      if (reasons[i])
        s = {s, s == "" ? "" : "+", names[i]};
    return s == "" ? "none" : s;
  endfunction

  function automatic string packet_text(packet_t p);
    bit [2:0] kind = header_type(p.header);
    string s = $sformatf("%s hits=%0d info=%0d priv=%0d virt=%0d", type_name(kind), header_hits(p.header),
                         header_info(p.header), p.header[34:33], p.header[32]);
    if (kind == SYNC)
      return $sformatf("%s reasons=%s dropped=%0d enables=%b addr=%h", s, reason_names(sync_reasons(p.header)),
                       sync_dropped(p.header), sync_enables(p.header), p.flit1[46:0]);
    if (p.two_flits)
      return $sformatf("%s diff=%h cause=%0d", s, p.flit1[46:0], p.flit1[63:57]);
    return $sformatf("%s diff=%h", s, p.header[31:0]);
  endfunction

  class te_hart_model;

    bit [63:0] rows [4][128];
    bit        row_valid [4][128];
    bit        jtc_valid [64];
    bit [16:0] jtc_tag [64];
    haddr_t    jtc_target [64];
    haddr_t    ras [$];

    int        hits;
    haddr_t    last_reported;
    haddr_t    last_resume;
    bit [1:0]  last_priv;
    bit        last_virt;
    bit [2:0]  enables;
    int        groups_since_sync;
    packet_t   out [$];

    function new();
      enables = 3'b111;
      clear_tables();
    endfunction

    function te_hart_model clone();
      te_hart_model c = new();
      c.rows = rows;
      c.row_valid = row_valid;
      c.jtc_valid = jtc_valid;
      c.jtc_tag = jtc_tag;
      c.jtc_target = jtc_target;
      c.ras = ras;
      c.hits = hits;
      c.last_reported = last_reported;
      c.last_resume = last_resume;
      c.last_priv = last_priv;
      c.last_virt = last_virt;
      c.enables = enables;
      c.groups_since_sync = groups_since_sync;
      c.out = out;
      return c;
    endfunction

    function void clear_tables();
      foreach (row_valid[b, r])
        row_valid[b][r] = 0;
      foreach (jtc_valid[i])
        jtc_valid[i] = 0;
      ras.delete();
    endfunction

    // packet assembly
    function void emit(bit [2:0] kind, bit [1:0] info, haddr_t resume, bit [6:0] cause = 0);
      packet_t p;
      haddr_t diff = resume - last_reported;
      p.header = '0;
      p.header[63:61] = kind;
      p.header[48:37] = 12'(hits);
      p.header[36:35] = info;
      p.header[34:33] = last_priv;
      p.header[32] = last_virt;
      p.header[31:0] = diff[31:0];
      p.two_flits = kind == TRAP || !fits_short(diff);
      p.header[49] = p.two_flits;
      p.flit1 = p.two_flits ? {cause, 10'b0, diff} : '0;
      out.push_back(p);
      hits = 0;
      last_reported = resume;
    endfunction

    function void hit(haddr_t next);
      hits++;
      if (hits == HITS_LIMIT)
        emit(COUNT, COUNT_FULL, next);
    endfunction

    // SYNC before a group
    function void sync(group_t g, bit [6:0] reasons, int dropped, bit [2:0] new_enables);
      packet_t p;
      p.header = '0;
      p.header[63:61] = SYNC;
      p.header[49] = 1;
      p.header[48:37] = 12'(hits);
      p.header[34:33] = group_priv(g);
      p.header[32] = group_virt(g);
      p.header[31:25] = reasons;
      p.header[24:17] = 8'(dropped);
      p.header[16:14] = new_enables;
      p.flit1 = {17'b0, group_addr(g)};
      p.two_flits = 1;
      out.push_back(p);
      hits = 0;
      last_reported = group_addr(g);
      enables = new_enables;
      groups_since_sync = 0;
      clear_tables();
    endfunction

    // COUNT flush or END
    function void close(bit [1:0] reason);
      emit(COUNT, reason, last_resume);
    endfunction

    function bit [1:0] read_counter(int bank, int row, int column);
      bit [63:0] word = row_valid[bank][row] ? rows[bank][row] : {32{2'b01}};
      return word[2*column +: 2];
    endfunction

    function void write_counter(int bank, int row, int column, bit [1:0] value);
      bit [63:0] word = row_valid[bank][row] ? rows[bank][row] : {32{2'b01}};
      word[2*column +: 2] = value;
      rows[bank][row] = word;
      row_valid[bank][row] = 1;
    endfunction

    function void encode(group_t g);
      haddr_t a = group_addr(g);
      int used = 0;
      int branches = 0;
      int first_bank = 0;
      int first_row = 0;
      int indirects = 0;
      bit bp_enable = enables[2];
      bit jtc_enable = enables[1];
      bit ras_enable = enables[0];

      last_priv = group_priv(g);
      last_virt = group_virt(g);

      for (int i = 0; i < group_count(g); i++) begin
        bit [2:0] kind = slot_kind(g, i);
        bit taken = slot_taken(g, i);
        haddr_t sequential = a + haddr_t'(slot_size(g, i)) + 1;
        haddr_t next = sequential;
        if (taken) begin
          next = group_target(g, used);
          used++;
        end

        case (kind)
          K_BRANCH: begin
            int bank = counter_bank(a);
            int row = counter_row(a);
            int column = counter_column(a);
            bit served = bp_enable && (branches == 0 || bank != first_bank || row == first_row);
            if (branches == 0) begin
              first_bank = bank;
              first_row = row;
            end
            branches++;
            if (served) begin
              bit [1:0] counter = read_counter(bank, row, column);
              bit predicted = counter[1];
              if (taken && counter != 2'd3)
                counter++;
              else if (!taken && counter != 2'd0)
                counter--;
              write_counter(bank, row, column, counter);
              if (predicted == taken)
                hit(next);
              else
                emit(BRANCH, {taken, 1'b0}, next);
            end else begin
              emit(BRANCH, {taken, 1'b1}, next);
            end
          end

          K_CALL: begin
            if (ras_enable)
              push(sequential);
          end

          K_IJUMP, K_ICALL: begin
            if (jtc_enable && indirects == 0) begin
              int index = jtc_index(a);
              if (jtc_valid[index] && jtc_tag[index] == jtc_tag_of(a) && jtc_target[index] == next) begin
                hit(next);
              end else begin
                emit(TARGET, TARGET_CACHE, next);
                jtc_valid[index] = 1;
                jtc_tag[index] = jtc_tag_of(a);
                jtc_target[index] = next;
              end
            end else begin
              emit(TARGET, TARGET_UNPREDICTED, next);
            end
            indirects++;
            if (kind == K_ICALL && ras_enable)
              push(sequential);
          end

          K_RETURN: begin
            if (ras_enable) begin
              if (ras.size() != 0 && ras.pop_back() == next)
                hit(next);
              else
                emit(TARGET, TARGET_RETURN, next);
            end else begin
              emit(TARGET, TARGET_UNPREDICTED, next);
            end
          end

          K_XRET:
            emit(TARGET, TARGET_XRET, next);

          default: ;
        endcase

        a = next;
      end

      // trap point, then the handler
      if (group_trap(g)) begin
        emit(COUNT, COUNT_TRAP, a);
        a = group_target(g, used);
        emit(TRAP, {group_interrupt(g), 1'b0}, a, group_cause(g));
      end

      last_resume = a;
      groups_since_sync++;
    endfunction

    function void push(haddr_t value);
      if (ras.size() == RAS_DEPTH)
        void'(ras.pop_front());
      ras.push_back(value);
    endfunction

  endclass

endpackage
