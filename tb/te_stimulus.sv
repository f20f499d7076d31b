package te_stimulus;
  import te_model::*;

  class te_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 1;
      repeat (4)
        void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int n);
      if (n <= 1)
        return 0;
      return int'(next() % 64'(n));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int p);
      return below(100) < p;
    endfunction

    function bit permille(int p);
      return below(1000) < p;
    endfunction
  endclass

  // program profiles
  typedef struct {
    int functions;
    int blocks_min;
    int blocks_max;
    int others_max;
    int loop_weight;
    int bias_weight;
    int jump_weight;
    int call_weight;
    int icall_weight;
    int ijump_weight;
    int trip_min;
    int trip_max;
    int trip_fixed_pct;
    int strong_bias_pct;
    int weak_bias;
    int dominant_permille;
    int trap_permille;
    int far_pct;
    int group_weights[4];
  } profile_t;

  function automatic profile_t workload_profile();
    profile_t p;
    p.functions = 24;
    p.blocks_min = 3;
    p.blocks_max = 7;
    p.others_max = 5;
    p.loop_weight = 30;
    p.bias_weight = 30;
    p.jump_weight = 10;
    p.call_weight = 15;
    p.icall_weight = 8;
    p.ijump_weight = 7;
    p.trip_min = 6;
    p.trip_max = 14;
    p.trip_fixed_pct = 100;
    p.strong_bias_pct = 0;
    p.weak_bias = 100;
    p.dominant_permille = 980;
    p.trap_permille = 8;
    p.far_pct = 45;
    p.group_weights = '{5, 10, 25, 60};
    return p;
  endfunction

  function automatic profile_t mixed_profile();
    profile_t p = workload_profile();
    p.trip_min = 2;
    p.trip_max = 40;
    p.trip_fixed_pct = 60;
    p.strong_bias_pct = 80;
    p.weak_bias = 0;
    p.dominant_permille = 900;
    p.trap_permille = 15;
    p.far_pct = 30;
    p.group_weights = '{20, 25, 25, 30};
    return p;
  endfunction

  function automatic profile_t noisy_profile();
    profile_t p = mixed_profile();
    p.others_max = 2;
    p.bias_weight = 50;
    p.loop_weight = 15;
    p.trip_min = 1;
    p.trip_max = 6;
    p.trip_fixed_pct = 0;
    p.strong_bias_pct = 25;
    p.dominant_permille = 500;
    p.trap_permille = 30;
    p.far_pct = 60;
    return p;
  endfunction

  // block terminators
  typedef enum int {T_LOOP, T_BIAS, T_JUMP, T_CALL, T_ICALL, T_IJUMP, T_RETURN, T_DEPTH, T_XRET} term_t;

  class te_block;
    haddr_t    start;
    bit [1:0]  sizes [$];
    term_t     term;
    bit [1:0]  term_size;
    int        target;
    int        choices [$];
    int        bias;
    int        trip;
    int        trip_spread;
    int        fallthrough;
  endclass

  typedef struct {
    haddr_t   addr;
    bit [2:0] kind;
    bit [1:0] size;
    bit       taken;
    haddr_t   target;
    int       next_block;
    int       push_block;
    bit       pop;
    int       trip_left;
  } instr_t;

  class te_program_state;
    int        current;
    int        index;
    haddr_t    pc;
    int        stack [$];
    int        loop_left [int];
    bit        in_handler;
    int        saved_block;
    int        saved_index;
    haddr_t    saved_pc;
    bit [1:0]  priv;
    bit        have_peek;
    instr_t    peeked;
    bit [63:0] rng_state;
  endclass

  class te_program;
    te_random  rng;
    profile_t  profile;
    te_block   blocks [$];
    int        entries [$];
    int        handlers [$];
    bit [1:0]  handler_priv [$];
    bit        user_virt;

    // executor state
    int        current;
    int        index;
    haddr_t    pc;
    int        stack [$];
    int        loop_left [int];
    bit        in_handler;
    int        saved_block;
    int        saved_index;
    haddr_t    saved_pc;
    bit [1:0]  priv;
    bit        have_peek;
    instr_t    peeked;
    int        depth_limit;

    function new(te_random rng, profile_t profile, haddr_t base, bit virt);
      this.rng = rng;
      this.profile = profile;
      user_virt = virt;
      depth_limit = 0;
      build(base);
      reset_executor();
    endfunction

    function bit [1:0] random_size();
      int r = rng.below(100);
      if (r < 55)
        return 2'd1;
      if (r < 90)
        return 2'd0;
      return r < 95 ? 2'd2 : 2'd3;
    endfunction

    function haddr_t block_end(te_block b);
      haddr_t a = b.start;
      foreach (b.sizes[i])
        a += haddr_t'(b.sizes[i]) + 1;
      return a;
    endfunction

    function int pick_term(int f, int b, int last);
      int total;
      int r;
      int w [6];
      w[0] = profile.loop_weight;
      w[1] = profile.bias_weight;
      w[2] = profile.jump_weight;
      w[3] = f < profile.functions - 1 ? profile.call_weight : 0;
      w[4] = f < profile.functions - 1 ? profile.icall_weight : 0;
      w[5] = profile.ijump_weight;
      total = 0;
      foreach (w[i])
        total += w[i];
      r = rng.below(total);
      foreach (w[i]) begin
        if (r < w[i])
          return i;
        r -= w[i];
      end
      return 1;
    endfunction

    // calls go only to functions of higher index, so the call depth is bounded
    function void build(haddr_t base);
      int first [$];
      int count [$];
      haddr_t address = base;

      for (int f = 0; f < profile.functions; f++) begin
        int n = rng.range(profile.blocks_min, profile.blocks_max);
        if (rng.percent(profile.far_pct))
          address = address + (47'd1 << 34) + haddr_t'(rng.below(1 << 20) * 64);
        else
          address = address + haddr_t'(rng.range(64, 4096));
        first.push_back(blocks.size());
        count.push_back(n);
        entries.push_back(blocks.size());
        for (int b = 0; b < n; b++) begin
          te_block k = new();
          k.start = address;
          repeat (rng.below(profile.others_max + 1))
            k.sizes.push_back(random_size());
          k.term_size = rng.percent(70) ? 2'd1 : 2'd0;
          address = block_end(k) + haddr_t'(k.term_size) + 1;
          k.fallthrough = blocks.size() + 1;
          blocks.push_back(k);
        end
      end

      for (int f = 0; f < profile.functions; f++) begin
        int n = count[f];
        int base_block = first[f];
        for (int b = 0; b < n; b++) begin
          te_block k = blocks[base_block + b];
          if (b == n - 1) begin
            if (f == 0) begin
              k.term = T_JUMP;
              k.target = base_block;
            end else begin
              k.term = T_RETURN;
            end
            continue;
          end
          case (pick_term(f, b, n - 1))
            0: begin
              k.term = T_LOOP;
              k.target = base_block + rng.range(b > 2 ? b - 2 : 0, b);
              k.trip = rng.range(profile.trip_min, profile.trip_max);
              k.trip_spread = rng.percent(profile.trip_fixed_pct) ? 0 : k.trip / 2 + 1;
            end
            1: begin
              k.term = T_BIAS;
              k.target = base_block + rng.range(b + 1, n - 1);
              if (rng.percent(profile.strong_bias_pct))
                k.bias = rng.percent(50) ? 4 : 996;
              else if (profile.weak_bias > 0)
                k.bias = rng.percent(50) ? profile.weak_bias : 1000 - profile.weak_bias;
              else
                k.bias = rng.range(200, 800);
            end
            2: begin
              k.term = T_JUMP;
              k.target = base_block + rng.range(b + 1, n - 1);
            end
            3: begin
              k.term = T_CALL;
              k.target = entries[rng.range(f + 1, profile.functions - 1)];
            end
            4: begin
              k.term = T_ICALL;
              repeat (rng.range(1, 3))
                k.choices.push_back(entries[rng.range(f + 1, profile.functions - 1)]);
              k.bias = profile.dominant_permille;
            end
            default: begin
              k.term = T_IJUMP;
              repeat (rng.range(2, 3))
                k.choices.push_back(base_block + rng.range(b + 1, n - 1));
              k.bias = profile.dominant_permille;
            end
          endcase
        end

        // Every function gets a branch, because a loop without one makes no hits and the trace can't place it.
        begin
          bit has_branch = 0;
          for (int b = 0; b < n; b++)
            if (blocks[base_block + b].term == T_LOOP || blocks[base_block + b].term == T_BIAS)
              has_branch = 1;
          if (!has_branch && n > 1) begin
            blocks[base_block].term = T_BIAS;
            blocks[base_block].target = base_block + n - 1;
            blocks[base_block].bias = 4;
          end
        end
      end

      // trap handlers
      for (int i = 0; i < 2; i++) begin
        te_block k = new();
        te_block x = new();
        haddr_t h = 47'h7fff_8000_0000 + haddr_t'(i * 47'h0000_0100_0000) + haddr_t'(rng.below(256) * 32);
        k.start = h;
        repeat (rng.below(3))
          k.sizes.push_back(random_size());
        k.term = T_BIAS;
        k.term_size = 2'd1;
        k.bias = 900;
        k.target = blocks.size() + 1;
        k.fallthrough = blocks.size() + 1;
        x.start = block_end(k) + 2;
        repeat (rng.below(3))
          x.sizes.push_back(random_size());
        x.term = T_XRET;
        x.term_size = 2'd1;
        handlers.push_back(blocks.size());
        handler_priv.push_back(i == 0 ? 2'd3 : 2'd1);
        blocks.push_back(k);
        blocks.push_back(x);
      end
    endfunction

    function void reset_executor();
      current = entries[0];
      index = 0;
      pc = blocks[current].start;
      stack.delete();
      loop_left.delete();
      in_handler = 0;
      priv = 2'd0;
      have_peek = 0;
    endfunction

    function int pick_choice(te_block k);
      if (k.choices.size() == 1 || rng.permille(k.bias))
        return k.choices[0];
      return k.choices[rng.below(k.choices.size())];
    endfunction

    function instr_t peek();
      te_block k;
      instr_t ins;
      if (have_peek)
        return peeked;
      k = blocks[current];
      ins.addr = pc;
      ins.next_block = current;
      ins.push_block = -1;
      ins.pop = 0;
      ins.trip_left = -1;
      ins.target = 0;
      ins.taken = 0;
      if (index < k.sizes.size()) begin
        ins.kind = K_OTHER;
        ins.size = k.sizes[index];
      end else begin
        ins.size = k.term_size;
        case (k.term)
          T_LOOP: begin
            int left = loop_left.exists(current) ? loop_left[current] : 0;
            if (left == 0)
              left = k.trip_spread == 0 ? k.trip : rng.range(k.trip - k.trip_spread + 1, k.trip + k.trip_spread);
            left--;
            ins.kind = K_BRANCH;
            ins.taken = left > 0;
            ins.trip_left = left;
            ins.next_block = ins.taken ? k.target : k.fallthrough;
          end
          T_BIAS: begin
            ins.kind = K_BRANCH;
            ins.taken = rng.permille(k.bias);
            ins.next_block = ins.taken ? k.target : k.fallthrough;
          end
          T_DEPTH: begin
            ins.kind = K_BRANCH;
            ins.taken = stack.size() >= depth_limit;
            ins.next_block = ins.taken ? k.target : k.fallthrough;
          end
          T_JUMP: begin
            ins.kind = K_JUMP;
            ins.taken = 1;
            ins.next_block = k.target;
          end
          T_CALL: begin
            ins.kind = K_CALL;
            ins.taken = 1;
            ins.next_block = k.target;
            ins.push_block = k.fallthrough;
          end
          T_ICALL: begin
            ins.kind = K_ICALL;
            ins.taken = 1;
            ins.next_block = pick_choice(k);
            ins.push_block = k.fallthrough;
          end
          T_IJUMP: begin
            ins.kind = K_IJUMP;
            ins.taken = 1;
            ins.next_block = pick_choice(k);
          end
          T_RETURN: begin
            ins.kind = K_RETURN;
            ins.taken = 1;
            ins.pop = 1;
            ins.next_block = stack.size() > 0 ? stack[$] : entries[0];
          end
          default: begin
            ins.kind = K_XRET;
            ins.taken = 1;
            ins.next_block = -1;
          end
        endcase
        if (ins.kind == K_XRET)
          ins.target = saved_pc;
        else if (ins.taken)
          ins.target = blocks[ins.next_block].start;
      end
      peeked = ins;
      have_peek = 1;
      return ins;
    endfunction

    function void consume();
      instr_t ins = peek();
      have_peek = 0;
      if (ins.kind == K_OTHER) begin
        index++;
        pc = pc + haddr_t'(ins.size) + 1;
        return;
      end
      if (ins.trip_left >= 0)
        loop_left[current] = ins.trip_left;
      if (ins.push_block >= 0)
        stack.push_back(ins.push_block);
      if (ins.pop && stack.size() > 0)
        void'(stack.pop_back());
      if (ins.kind == K_XRET) begin
        current = saved_block;
        index = saved_index;
        pc = saved_pc;
        in_handler = 0;
        priv = 2'd0;
        return;
      end
      current = ins.next_block;
      index = 0;
      pc = blocks[current].start;
    endfunction

    function te_program_state save();
      te_program_state state = new();
      state.current = current;
      state.index = index;
      state.pc = pc;
      state.stack = stack;
      state.loop_left = loop_left;
      state.in_handler = in_handler;
      state.saved_block = saved_block;
      state.saved_index = saved_index;
      state.saved_pc = saved_pc;
      state.priv = priv;
      state.have_peek = have_peek;
      state.peeked = peeked;
      state.rng_state = rng.state;
      return state;
    endfunction

    function void restore(te_program_state state);
      current = state.current;
      index = state.index;
      pc = state.pc;
      stack = state.stack;
      loop_left = state.loop_left;
      in_handler = state.in_handler;
      saved_block = state.saved_block;
      saved_index = state.saved_index;
      saved_pc = state.saved_pc;
      priv = state.priv;
      have_peek = state.have_peek;
      peeked = state.peeked;
      rng.state = state.rng_state;
    endfunction

    // trap before the next instruction
    function haddr_t take_trap();
      int h = rng.below(handlers.size());
      have_peek = 0;
      saved_block = current;
      saved_index = index;
      saved_pc = pc;
      in_handler = 1;
      priv = handler_priv[h];
      current = handlers[h];
      index = 0;
      pc = blocks[current].start;
      return pc;
    endfunction
  endclass

  // retire group builder
  class te_group_builder;
    group_t   g;
    haddr_t   pc;
    int       slots;
    int       takens;
    int       branches;

    function void start(haddr_t addr, bit [1:0] priv = 0, bit virt = 0);
      g = '0;
      g[73:27] = addr;
      g[178:177] = priv;
      g[179] = virt;
      pc = addr;
      slots = 0;
      takens = 0;
      branches = 0;
    endfunction

    function bit fits(bit [2:0] kind, bit taken);
      if (slots == 4)
        return 0;
      if (kind == K_BRANCH && branches == 2)
        return 0;
      if (taken && takens == 2)
        return 0;
      return 1;
    endfunction

    function void add(bit [2:0] kind, bit [1:0] size, bit taken, haddr_t target = 0);
      g = make_slot(g, slots, kind, size, taken);
      if (taken) begin
        if (takens == 0)
          g[120:74] = target;
        else
          g[167:121] = target;
        takens++;
        pc = target;
      end else begin
        pc = pc + haddr_t'(size) + 1;
      end
      if (kind == K_BRANCH)
        branches++;
      slots++;
      g[2:0] = 3'(slots);
    endfunction

    function void trap(bit interrupt, bit [6:0] cause, haddr_t handler);
      if (takens == 0)
        g[120:74] = handler;
      else
        g[167:121] = handler;
      takens++;
      g[168] = 1;
      g[169] = interrupt;
      g[176:170] = cause;
      pc = handler;
    endfunction

    function group_t finish();
      return g;
    endfunction
  endclass

  // groups cut from a program
  class te_group_former;
    te_random         rng;
    te_program        code;
    te_group_builder  builder;
    int               weights [4];
    int               trap_permille;
    int               max_packets;
    te_hart_model     shadow;

    function new(te_random rng, te_program code);
      this.rng = rng;
      this.code = code;
      builder = new();
      weights = code.profile.group_weights;
      trap_permille = code.profile.trap_permille;
      max_packets = 0;
      shadow = new();
    endfunction

    function int pick_size();
      int total = weights[0] + weights[1] + weights[2] + weights[3];
      int r = rng.below(total);
      for (int i = 0; i < 4; i++) begin
        if (r < weights[i])
          return i + 1;
        r -= weights[i];
      end
      return 4;
    endfunction

    // A group that would exceed max_packets is formed again with fewer slots, from the saved program state.
    function group_t next_group();
      int size = pick_size();
      te_program_state state;
      te_hart_model probe;
      group_t g;
      if (max_packets <= 0)
        return form(size);
      while (1) begin
        state = code.save();
        g = form(size);
        probe = shadow.clone();
        probe.encode(g);
        if (probe.out.size() <= max_packets || group_count(g) <= 1) begin
          probe.out.delete();
          shadow = probe;
          return g;
        end
        code.restore(state);
        size = group_count(g) - 1;
      end
    endfunction

    function group_t form(int size);
      int trap_at = -1;
      bit virt = code.priv == 0 ? code.user_virt : 1'b0;
      builder.start(code.pc, code.priv, virt);
      if (!code.in_handler && rng.permille(trap_permille))
        trap_at = rng.range(0, size);
      while (builder.slots < size) begin
        instr_t ins;
        if (builder.slots == trap_at && builder.takens < 2)
          break;
        ins = code.peek();
        if (!builder.fits(ins.kind, ins.taken))
          break;
        builder.add(ins.kind, ins.size, ins.taken, ins.target);
        code.consume();
        if (ins.kind == K_XRET)
          break;
      end
      if (trap_at >= 0 && builder.slots == trap_at && builder.takens < 2 && !code.in_handler)
        builder.trap(rng.percent(50), 7'(rng.below(128)), code.take_trap());
      return builder.finish();
    endfunction
  endclass

  // directed groups first, then the program
  class te_source;
    group_t          scripted [$];
    te_group_former  former;

    function bit next(output group_t g);
      if (scripted.size() != 0) begin
        g = scripted.pop_front();
        return 1;
      end
      if (former != null) begin
        g = former.next_group();
        return 1;
      end
      g = '0;
      return 0;
    endfunction
  endclass

  // directed group sequences
  class te_scripts;
    te_random         rng;
    te_group_builder  b;

    function new(te_random rng);
      this.rng = rng;
      b = new();
    endfunction

    // random group sizes within the retire rules
    function void cut(instr_t stream [$], ref group_t out [$], input int max_size = 4);
      int k = 0;
      while (k < stream.size()) begin
        int size = rng.range(1, max_size);
        b.start(stream[k].addr);
        while (k < stream.size() && b.slots < size && b.fits(stream[k].kind, stream[k].taken)) begin
          b.add(stream[k].kind, stream[k].size, stream[k].taken, stream[k].target);
          k++;
        end
        out.push_back(b.finish());
      end
    endfunction

    function instr_t ins(haddr_t addr, bit [2:0] kind, bit [1:0] size, bit taken, haddr_t target = 0);
      instr_t i;
      i.addr = addr;
      i.kind = kind;
      i.size = size;
      i.taken = taken;
      i.target = target;
      i.next_block = 0;
      i.push_block = -1;
      i.pop = 0;
      i.trip_left = -1;
      return i;
    endfunction

    // three-instruction loop, branch at L+8
    function void short_loop(ref group_t out [$], input haddr_t l, int trips, int passes);
      instr_t stream [$];
      for (int n = 0; n < passes; n++) begin
        for (int t = 0; t < trips; t++) begin
          stream.push_back(ins(l, K_OTHER, 1, 0));
          stream.push_back(ins(l + 2, K_OTHER, 1, 0));
          stream.push_back(ins(l + 4, K_BRANCH, 1, t != trips - 1, l));
        end
        stream.push_back(ins(l + 6, K_OTHER, 0, 0));
        stream.push_back(ins(l + 7, K_JUMP, 1, 1, l));
      end
      cut(stream, out);
    endfunction

    // two branches in one bank
    function void bank_pairs(ref group_t out [$], input haddr_t x, int rounds);
      haddr_t other_row = x + 128 * haddr_t'(rng.range(1, 100));
      haddr_t same_row = x + haddr_t'(rng.range(1, 30));
      haddr_t alias_counter = x ^ ((47'd1 << 7) | (47'd1 << 14));
      for (int r = 0; r < rounds; r++) begin
        bit first = rng.percent(80);
        bit second = rng.percent(70);
        case (rng.below(4))
          0: begin
            b.start(x);
            b.add(K_BRANCH, 1, 0);
            b.add(K_JUMP, 1, 1, other_row);
            b.add(K_BRANCH, 1, second, x + 64);
            out.push_back(b.finish());
          end
          1: begin
            b.start(x);
            b.add(K_BRANCH, 1, first, same_row);
            if (!first)
              b.add(K_JUMP, 1, 1, same_row);
            b.add(K_BRANCH, 1, second, x);
            out.push_back(b.finish());
          end
          2: begin
            b.start(x);
            b.add(K_BRANCH, 0, first, x);
            b.add(K_BRANCH, 0, second, x + 3000);
            out.push_back(b.finish());
          end
          default: begin
            b.start(x);
            b.add(K_OTHER, 1, 0);
            b.add(K_BRANCH, 1, first, alias_counter);
            if (!first)
              b.add(K_JUMP, 1, 1, alias_counter);
            b.add(K_BRANCH, 1, second, x);
            out.push_back(b.finish());
          end
        endcase
      end
    endfunction

    // one cache index, changing targets
    function void cache_runs(ref group_t out [$], input haddr_t j, int rounds, bit with_pairs = 1);
      haddr_t targets [3];
      haddr_t alias_jump = j ^ (47'd1 << 12);
      foreach (targets[t])
        targets[t] = j + 47'h4000 + haddr_t'(t * 'h1000) + haddr_t'(rng.below(64));
      for (int r = 0; r < rounds; r++) begin
        haddr_t target = targets[rng.below(3)];
        repeat (rng.range(1, 4)) begin
          case (rng.below(6))
            0: begin
              b.start(alias_jump);
              b.add(K_IJUMP, 1, 1, rng.percent(50) ? target : target + 2);
            end
            1: begin
              b.start(j - 2);
              b.add(K_OTHER, 1, 0);
              b.add(K_ICALL, 1, 1, target);
              if (with_pairs)
                b.add(K_IJUMP, 1, 1, targets[0]);
            end
            default: begin
              b.start(j);
              b.add(K_IJUMP, 1, 1, target);
            end
          endcase
          out.push_back(b.finish());
        end
      end
    endfunction

    // one indirect jump or call per group, and a trap return to the next one
    function void jump_round(ref group_t out [$], input haddr_t jumps [$], haddr_t targets [$], int order [$], haddr_t leave);
      foreach (order[k]) begin
        int j = order[k];
        b.start(jumps[j], 2'd3);
        b.add(j % 2 == 0 ? K_IJUMP : K_ICALL, 1, 1, targets[j]);
        b.add(K_XRET, 1, 1, k + 1 < order.size() ? jumps[order[k + 1]] : leave);
        out.push_back(b.finish());
      end
    endfunction

    // calls past the stack depth
    function void deep_calls(ref group_t out [$], input haddr_t base, int depth);
      haddr_t callee = base + 47'h10000;
      for (int d = 0; d < depth; d++) begin
        b.start(base + haddr_t'(4 * d));
        if (rng.percent(30))
          b.add(K_ICALL, 1, 1, callee + haddr_t'(8 * d));
        else
          b.add(K_CALL, 1, 1, callee + haddr_t'(8 * d));
        out.push_back(b.finish());
      end
      for (int d = depth - 1; d >= 0; d--) begin
        b.start(callee + haddr_t'(8 * d) + 4);
        b.add(K_RETURN, 0, 1, base + haddr_t'(4 * d) + 2);
        out.push_back(b.finish());
      end
      // call and return in one group, wrong and empty returns
      b.start(base);
      b.add(K_CALL, 1, 1, callee);
      b.add(K_RETURN, 0, 1, base + 2);
      out.push_back(b.finish());
      b.start(base + 8);
      b.add(K_CALL, 1, 1, callee);
      b.add(K_RETURN, 0, 1, base + 40);
      out.push_back(b.finish());
      b.start(callee);
      b.add(K_OTHER, 1, 0);
      b.add(K_RETURN, 0, 1, base + 2);
      out.push_back(b.finish());
    endfunction

    // a trap after every slot position
    function void traps(ref group_t out [$], input haddr_t base, haddr_t handler);
      for (int count = 0; count <= 4; count++) begin
        for (int interrupt = 0; interrupt < 2; interrupt++) begin
          haddr_t a = base + haddr_t'(64 * (2 * count + interrupt));
          b.start(a);
          for (int s = 0; s < count; s++) begin
            case ((s + interrupt) % 3)
              0: b.add(K_OTHER, 1, 0);
              1: b.add(K_BRANCH, 1, 0);
              default: begin
                if (b.takens == 0)
                  b.add(K_JUMP, 1, 1, b.pc + 6);
                else
                  b.add(K_OTHER, 0, 0);
              end
            endcase
          end
          b.trap(interrupt[0], 7'(rng.below(128)), handler + haddr_t'(8 * count));
          out.push_back(b.finish());
          b.start(handler + haddr_t'(8 * count), interrupt ? 2'd3 : 2'd1);
          b.add(K_OTHER, 1, 0);
          b.add(K_XRET, 1, 1, a + 6);
          out.push_back(b.finish());
        end
      end
    endfunction

    // one branch per group on one counter, outcomes in runs
    function void counter_runs(ref group_t out [$], input haddr_t x, int groups);
      bit taken = 1;
      for (int n = 0; n < groups; n++) begin
        if (rng.percent(25))
          taken = !taken;
        b.start(x);
        b.add(K_BRANCH, 1, taken, x);
        out.push_back(b.finish());
      end
    endfunction

    // branches across one row
    function void one_row(ref group_t out [$], input haddr_t row_base, int rounds);
      for (int r = 0; r < rounds; r++) begin
        int first = rng.below(32);
        int second = rng.below(32);
        b.start(row_base + haddr_t'(first));
        b.add(K_BRANCH, 0, 1, row_base + haddr_t'(second));
        if (rng.percent(50))
          b.add(K_BRANCH, 0, rng.percent(80), row_base + haddr_t'(first));
        out.push_back(b.finish());
      end
    endfunction

    // loop predicted every time
    function void predicted_loop(ref group_t out [$], input haddr_t x, int groups, bit leave);
      b.start(x);
      b.add(K_BRANCH, 0, 1, x);
      b.add(K_BRANCH, 0, 1, x);
      for (int n = 0; n < groups; n++)
        out.push_back(b.finish());
      if (!leave)
        return;
      b.start(x);
      b.add(K_BRANCH, 0, 0);
      b.add(K_JUMP, 1, 1, x + 47'h100);
      out.push_back(b.finish());
    endfunction

    // slot addresses carrying across every bit, from the group address and from each target, for bp_enable low
    function void carries(ref group_t out [$], input int lowest, int highest);
      for (int k = lowest; k <= highest; k++) begin
        for (int jumps = 0; jumps < 3; jumps++) begin
          for (int slot = 1; slot < 4 - jumps; slot++) begin
            for (int offset = 0; offset < 3; offset++) begin
              bit [1:0] sizes [4];
              haddr_t a = k == 47 ? '0 : (47'd1 << k);
              foreach (sizes[n])
                sizes[n] = 2'(rng.below(4));
              for (int n = 0; n < slot; n++)
                a = a - haddr_t'(sizes[n]) - 1;
              a = a + haddr_t'(offset);
              if (jumps == 0) begin
                b.start(a);
              end else begin
                b.start(a ^ (47'd1 << 40));
                if (jumps == 2)
                  b.add(K_JUMP, 2'(rng.below(4)), 1, a ^ (47'd1 << 39));
                b.add(K_JUMP, 2'(rng.below(4)), 1, a);
              end
              for (int n = 0; n < slot; n++)
                b.add(n == 0 ? K_BRANCH : K_OTHER, sizes[n], 0);
              if (b.slots < 4)
                b.add(K_BRANCH, sizes[slot], 0);
              out.push_back(b.finish());
            end
          end
        end
      end
    endfunction

    // Groups of one or two slots whose ignored slots and unused targets hold taken transfers, for bp_enable low.
    function void ignored_slots(ref group_t out [$], input haddr_t base, int groups);
      bit [2:0] kinds [4] = '{K_XRET, K_BRANCH, K_RETURN, K_ICALL};
      haddr_t pc = base;
      for (int n = 0; n < groups; n++) begin
        group_t g;
        b.start(pc);
        b.add(K_BRANCH, 1, 0);
        if (n % 2 == 1)
          b.add(K_JUMP, 1, 1, b.pc + 47'h40);
        g = b.finish();
        for (int slot = b.slots; slot < 4; slot++)
          g = make_slot(g, slot, kinds[(n + slot) % 4], 2'(slot), 1);
        if (b.takens == 0)
          g[120:74] = pc ^ (47'd1 << 33);
        g[167:121] = pc ^ (47'd1 << 41);
        out.push_back(g);
        pc = b.pc;
      end
    endfunction

    // a second branch after a target that carries into the row bits, in the same row as the first
    function void row_carries(ref group_t out [$], input int lowest, int highest);
      for (int k = lowest; k <= highest; k++) begin
        for (int step = 0; step < 4; step++) begin
          haddr_t branch = (k == 47 ? '0 : (47'd1 << k)) + haddr_t'(rng.below(16));
          haddr_t target = branch - haddr_t'(step) - 1;
          repeat (3) begin
            b.start(branch ^ 47'd1);
            b.add(K_BRANCH, 0, 0);
            b.add(K_JUMP, 1, 1, target);
            b.add(K_OTHER, 2'(step), 0);
            b.add(K_BRANCH, 1, 0);
            out.push_back(b.finish());
          end
        end
      end
    endfunction

    // one packet every so many groups, for bp_enable low
    function void spaced_events(ref group_t out [$], input haddr_t base, int groups, int every, int long_permille);
      haddr_t pc = base;
      for (int n = 0; n < groups; n++) begin
        b.start(pc);
        if (n % every == 0) begin
          if (rng.permille(long_permille))
            b.add(K_JUMP, 1, 1, b.pc + (47'd1 << 36) + haddr_t'(rng.below(4096)));
          else
            b.add(K_OTHER, 1, 0);
          b.add(K_BRANCH, 1, 0);
        end else begin
          b.add(K_OTHER, 1, 0);
          b.add(K_OTHER, 0, 0);
        end
        b.add(K_OTHER, 1, 0);
        out.push_back(b.finish());
        pc = b.pc;
      end
    endfunction

    // one packet per event group, for bp_enable low
    function void event_mix(ref group_t out [$], input haddr_t base, int groups, int event_permille, int long_permille);
      haddr_t pc = base;
      for (int n = 0; n < groups; n++) begin
        b.start(pc);
        if (rng.permille(event_permille)) begin
          if (rng.permille(long_permille))
            b.add(K_JUMP, 1, 1, b.pc + (47'd1 << 36) + haddr_t'(rng.below(4096)));
          else
            b.add(K_OTHER, 1, 0);
          b.add(K_BRANCH, 1, 0);
        end else begin
          b.add(K_OTHER, 1, 0);
          b.add(K_OTHER, 0, 0);
        end
        b.add(K_OTHER, 1, 0);
        b.add(K_OTHER, 1, 0);
        out.push_back(b.finish());
        pc = b.pc;
      end
    endfunction

    // worst group, for bp_enable low
    function group_t worst(haddr_t base, int n);
      haddr_t far = base + (47'd1 << 40) + haddr_t'(n * 64);
      b.start(base + haddr_t'(n * 64));
      b.add(K_BRANCH, 1, 0);
      b.add(K_BRANCH, 1, 0);
      b.add(K_IJUMP, 1, 1, far);
      b.add(K_RETURN, 0, 1, base - (47'd1 << 40));
      return b.finish();
    endfunction

    // worst trap group, for bp_enable low: three slot packets, the trap point and the TRAP
    function group_t worst_trap(haddr_t base, int n);
      haddr_t far = base + (47'd1 << 40) + haddr_t'(n * 64);
      b.start(base + haddr_t'(n * 64));
      b.add(K_BRANCH, 1, 0);
      b.add(K_BRANCH, 1, 0);
      b.add(K_IJUMP, 1, 1, far);
      b.trap(n[0], 7'(n), base - (47'd1 << 40));
      return b.finish();
    endfunction
  endclass

endpackage
