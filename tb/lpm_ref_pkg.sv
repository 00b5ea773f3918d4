// ---------------------------------------------------------------------------
// lpm_ref_pkg.sv
// Reference model of tables, walk and search
// ---------------------------------------------------------------------------

package lpm_ref_pkg;

  // -------------------------------------------------------------------------
  // Codes and spaces
  // -------------------------------------------------------------------------

  localparam logic [2:0] STATUS_HIT         = 3'd0;
  localparam logic [2:0] STATUS_MISS        = 3'd1;
  localparam logic [2:0] STATUS_ECC_ERROR   = 3'd2;
  localparam logic [2:0] STATUS_WRITE_DONE  = 3'd4;
  localparam logic [2:0] STATUS_WRITE_RETRY = 3'd5;
  localparam logic [2:0] STATUS_BAD_COMMAND = 3'd6;

  localparam logic [3:0] OPCODE_LOOKUP     = 4'h0;
  localparam logic [3:0] OPCODE_WRITE_DIR  = 4'h1;
  localparam logic [3:0] OPCODE_WRITE_TBM  = 4'h2;
  localparam logic [3:0] OPCODE_WRITE_NODE = 4'h3;

  // Table spaces use the write opcodes as their numbers
  localparam int SPACE_DIR  = 1;
  localparam int SPACE_TBM  = 2;
  localparam int SPACE_NODE = 3;

  localparam int STRIDES = 6;

  function automatic longint space_key(int space, bit [19:0] address);
    return (longint'(space) << 20) | longint'(address);
  endfunction

  function automatic int stride_start(int stride);
    return 8 + 4 * stride;
  endfunction

  // -------------------------------------------------------------------------
  // Random numbers
  // -------------------------------------------------------------------------

  class lpm_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'd1;
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + int'(below(int'(high - low + 1)));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // -------------------------------------------------------------------------
  // SEC-DED (72,64)
  // -------------------------------------------------------------------------

  typedef bit [6:0][63:0] check_masks_t;

  // Data bit i sits at the (i+1)-th code position from 3 that is not a power of two
  function automatic check_masks_t build_check_masks();
    check_masks_t masks;
    int position;
    masks = '0;
    position = 2;
    for (int i = 0; i < 64; i++) begin
      position++;
      while ((position & (position - 1)) == 0)
        position++;
      for (int j = 0; j < 7; j++)
        masks[j][i] = position[j];
    end
    return masks;
  endfunction

  localparam check_masks_t CHECK_MASKS = build_check_masks();

  function automatic bit [6:0] hamming_bits(bit [63:0] data);
    bit [6:0] check;
    for (int j = 0; j < 7; j++)
      check[j] = ^(data & CHECK_MASKS[j]);
    return check;
  endfunction

  function automatic bit [71:0] secded_encode(bit [63:0] data);
    bit [6:0] check;
    check = hamming_bits(data);
    return {^{check, data}, check, data};
  endfunction

  typedef struct packed {
    bit [63:0] data;
    bit        corrected;
    bit        uncorrectable;
  } decoded_t;

  function automatic int data_index_of_position(int position);
    return position - $clog2(position + 1) - 1;
  endfunction

  function automatic decoded_t secded_decode(bit [71:0] word);
    decoded_t decoded;
    bit [6:0] syndrome;
    bit       parity;
    int       position;
    syndrome = word[70:64] ^ hamming_bits(word[63:0]);
    parity   = ^word;
    position = int'(syndrome);
    decoded.data          = word[63:0];
    decoded.corrected     = 1'b0;
    decoded.uncorrectable = 1'b0;
    if (parity) begin
      if ((position & (position - 1)) == 0) begin
        decoded.corrected = 1'b1;
      end else if (position <= 71) begin
        decoded.data[data_index_of_position(position)] ^= 1'b1;
        decoded.corrected = 1'b1;
      end else begin
        decoded.uncorrectable = 1'b1;
      end
    end else if (syndrome != 0) begin
      decoded.uncorrectable = 1'b1;
    end
    return decoded;
  endfunction

  // -------------------------------------------------------------------------
  // Node formats
  // -------------------------------------------------------------------------

  function automatic bit [63:0] make_dir_entry(bit result_valid, bit [15:0] result,
                                               bit tbm_valid, bit [7:0] tbm_index);
    bit [63:0] entry;
    entry        = '0;
    entry[15:0]  = result;
    entry[16]    = result_valid;
    entry[24:17] = tbm_index;
    entry[25]    = tbm_valid;
    return entry;
  endfunction

  function automatic bit [63:0] make_node(bit [14:0] internal, bit [15:0] external,
                                          bit [16:0] child, bit [15:0] result);
    return {result, child, external, internal};
  endfunction

  function automatic int popcount(bit [15:0] bits);
    int count;
    count = 0;
    for (int i = 0; i < 16; i++)
      count += int'(bits[i]);
    return count;
  endfunction

  function automatic int internal_bit(int length, bit [3:0] nibble);
    return (1 << length) - 1 + int'(nibble >> (4 - length));
  endfunction

  typedef struct packed {
    bit        best_valid;
    bit [15:0] best;
    bit        has_child;
    bit [16:0] child;
  } evaluation_t;

  // An L4 node marks /32 prefixes in its external bitmap, not children
  function automatic evaluation_t evaluate_node(bit [63:0] node, bit [3:0] nibble, bit last,
                                                bit best_valid, bit [15:0] best);
    evaluation_t result;
    bit [14:0] internal;
    bit [15:0] external;
    bit [15:0] below;
    internal = node[14:0];
    external = node[30:15];
    below    = 16'((32'd1 << nibble) - 1);
    result.best_valid = best_valid;
    result.best       = best;
    result.has_child  = 1'b0;
    result.child      = '0;
    for (int length = 3; length >= 0; length--) begin
      int index;
      index = internal_bit(length, nibble);
      if (internal[index]) begin
        result.best_valid = 1'b1;
        result.best = node[63:48] + 16'(popcount({1'b0, internal} & 16'((32'd1 << index) - 1)));
        break;
      end
    end
    if (last) begin
      if (external[nibble]) begin
        result.best_valid = 1'b1;
        result.best = node[63:48] + 16'(popcount({1'b0, internal})) + 16'(popcount(external & below));
      end
    end else if (external[nibble]) begin
      result.has_child = 1'b1;
      result.child     = node[47:31] + 17'(popcount(external & below));
    end
    return result;
  endfunction

  // -------------------------------------------------------------------------
  // Prefixes, writes and outcomes
  // -------------------------------------------------------------------------

  typedef struct {
    bit [31:0] value;
    int        length;
    bit [15:0] route;
    bit [7:0]  next_hop;
    int        added_by;
    int        removed_by;
  } prefix_t;

  localparam int WRITE_PLANNED = 0;
  localparam int WRITE_PENDING = 1;
  localparam int WRITE_DONE    = 2;
  localparam int WRITE_VOID    = 3;

  typedef struct {
    longint    order;
    int        state;
    int        space;
    bit [19:0] address;
    bit [71:0] word;
    bit        repeated;
  } write_t;

  typedef struct {
    int        stride;
    bit [31:0] bits;
    bit [19:0] address;
  } node_info_t;

  typedef struct packed {
    bit [2:0]  status;
    bit [15:0] result;
    bit [2:0]  depth;
    bit        corrected;
  } outcome_t;

  typedef outcome_t outcome_queue_t[$];

  typedef struct {
    int        step;
    bit        best_valid;
    bit [15:0] best;
    bit [19:0] address;
    int        depth;
    bit        corrected;
  } walk_state_t;

  // -------------------------------------------------------------------------
  // Reference tables
  // -------------------------------------------------------------------------

  class lpm_ref;
    lpm_random  random;

    // Layout options
    bit [15:0]  route_base;
    bit [7:0]   tbm_base;
    bit [16:0]  level_base [5];
    int         tbm_slash8_percent;

    prefix_t    prefixes [$];
    node_info_t nodes [$];
    write_t     writes [$];
    bit [71:0]  initial_word [longint];
    bit [71:0]  current_word [longint];
    int         history [longint][$];
    bit [71:0]  poison [bit [19:0]];
    bit         slash8_in_tbm [256];
    bit [15:0]  route_next;
    bit [7:0]   hop_of_route [bit [15:0]];
    int         pending_writes;
    int         first_open;

    function new(bit [63:0] seed);
      random = new(seed);
      route_base = 16'd1;
      tbm_base = 8'd0;
      foreach (level_base[level])
        level_base[level] = '0;
      tbm_slash8_percent = 0;
      foreach (slash8_in_tbm[entry])
        slash8_in_tbm[entry] = 1'b0;
      route_next = route_base;
      pending_writes = 0;
      first_open = 0;
    endfunction

    // ---- Prefix list ----

    static function bit [31:0] mask_of(int length);
      return (length == 0) ? 32'd0 : ~((32'd1 << (32 - length)) - 1);
    endfunction

    static function bit covers(bit [31:0] value, int length, bit [31:0] key);
      return ((key ^ value) & mask_of(length)) == 0;
    endfunction

    function void add_prefix(bit [31:0] value, int length, bit [7:0] next_hop);
      prefix_t entry;
      value &= mask_of(length);
      foreach (prefixes[i])
        if (prefixes[i].value == value && prefixes[i].length == length)
          return;
      entry.value      = value;
      entry.length     = length;
      entry.route      = '0;
      entry.next_hop   = next_hop;
      entry.added_by   = -1;
      entry.removed_by = -1;
      prefixes.push_back(entry);
    endfunction

    function bit active_at(int index, longint order);
      int added;
      int removed;
      added   = prefixes[index].added_by;
      removed = prefixes[index].removed_by;
      if (added >= 0 && !(writes[added].state == WRITE_DONE && writes[added].order < order))
        return 1'b0;
      if (removed >= 0 && writes[removed].state == WRITE_DONE && writes[removed].order < order)
        return 1'b0;
      return 1'b1;
    endfunction

    // Linear search of the list as one request saw it
    function outcome_t search_at(bit [31:0] key, longint order);
      outcome_t outcome;
      int best_length;
      best_length = -1;
      outcome = '0;
      outcome.status = STATUS_MISS;
      foreach (prefixes[i]) begin
        if (prefixes[i].length > best_length && covers(prefixes[i].value, prefixes[i].length, key)
            && active_at(i, order)) begin
          best_length    = prefixes[i].length;
          outcome.status = STATUS_HIT;
          outcome.result = prefixes[i].route;
        end
      end
      return outcome;
    endfunction

    // Linear search of the intended list
    function outcome_t search(bit [31:0] key);
      outcome_t outcome;
      int best_length;
      best_length = -1;
      outcome = '0;
      outcome.status = STATUS_MISS;
      foreach (prefixes[i]) begin
        if (prefixes[i].removed_by < 0 && prefixes[i].length > best_length
            && covers(prefixes[i].value, prefixes[i].length, key)) begin
          best_length    = prefixes[i].length;
          outcome.status = STATUS_HIT;
          outcome.result = prefixes[i].route;
        end
      end
      return outcome;
    endfunction

    function bit [15:0] take_routes(int count);
      bit [15:0] first;
      first = route_next;
      route_next += 16'(count);
      return first;
    endfunction

    // ---- Table build ----

    function int deepest_stride(int length);
      if (length >= 12)
        return (length >= 32) ? 5 : (length - 8) / 4;
      if (length >= 9)
        return 0;
      return -1;
    endfunction

    function bit [63:0] dir_entry_for(int entry, ref int tbm_index_of [longint]);
      bit        valid;
      bit [15:0] result;
      int        best_length;
      longint    tbm_key;
      valid = 1'b0;
      result = '0;
      best_length = -1;
      foreach (prefixes[i]) begin
        if (prefixes[i].removed_by < 0 && prefixes[i].length <= 8 && prefixes[i].length > best_length
            && !(prefixes[i].length == 8 && slash8_in_tbm[entry])
            && covers(prefixes[i].value, prefixes[i].length, {entry[7:0], 24'd0})) begin
          best_length = prefixes[i].length;
          valid = 1'b1;
          result = prefixes[i].route;
        end
      end
      tbm_key = longint'(entry);
      if (tbm_index_of.exists(tbm_key))
        return make_dir_entry(valid, result, 1'b1, 8'(tbm_index_of[tbm_key]));
      return make_dir_entry(valid, result, 1'b0, 8'd0);
    endfunction

    // Stride 0 is the TBM level and strides 1 to 5 are L0 to L4
    function void build();
      int        present [longint];
      int        index_of [longint];
      int        tbm_index_of [longint];
      int        count [STRIDES];
      longint    node_key;
      bit [31:0] bits;

      // Node presence
      foreach (slash8_in_tbm[entry])
        slash8_in_tbm[entry] = 1'b0;
      foreach (prefixes[i]) begin
        int last;
        last = deepest_stride(prefixes[i].length);
        for (int stride = 0; stride <= last; stride++) begin
          bits = prefixes[i].value >> (32 - stride_start(stride));
          present[(longint'(stride) << 32) | longint'(bits)] = 1;
        end
      end
      foreach (prefixes[i]) begin
        if (prefixes[i].length == 8) begin
          bits = prefixes[i].value >> 24;
          if (present.exists(longint'(bits)) && random.chance(tbm_slash8_percent))
            slash8_in_tbm[bits[7:0]] = 1'b1;
        end
      end

      // Node indices, children of one parent consecutive
      foreach (count[stride])
        count[stride] = 0;
      foreach (present[key]) begin
        int stride;
        stride = int'(key >> 32);
        bits   = 32'(key);
        if (stride == 0) begin
          index_of[key] = int'(8'(tbm_base + 8'(count[0])));
          tbm_index_of[longint'(bits)] = index_of[key];
        end else begin
          index_of[key] = int'(17'(level_base[stride - 1] + 17'(count[stride])));
        end
        count[stride]++;
      end

      // Routes of the direct table
      route_next = route_base;
      foreach (prefixes[i]) begin
        if (prefixes[i].length <= 8 && !(prefixes[i].length == 8 && slash8_in_tbm[prefixes[i].value[31:24]])) begin
          prefixes[i].route = take_routes(1);
          hop_of_route[prefixes[i].route] = prefixes[i].next_hop;
        end
      end

      // Nodes and their result blocks
      nodes.delete();
      foreach (present[key]) begin
        node_info_t info;
        bit [63:0]  node;
        int         stride;
        stride       = int'(key >> 32);
        info.stride  = stride;
        info.bits    = 32'(key);
        info.address = (stride == 0) ? 20'(index_of[key]) : {3'(stride - 1), 17'(index_of[key])};
        nodes.push_back(info);
        node = assemble_node(info, present, index_of, 1'b1);
        if (stride == 0)
          set_initial(SPACE_TBM, info.address, {8'd0, node});
        else
          set_initial(SPACE_NODE, info.address, secded_encode(node));
      end

      for (int entry = 0; entry < 256; entry++)
        set_initial(SPACE_DIR, 20'(entry), {8'd0, dir_entry_for(entry, tbm_index_of)});
    endfunction

    function void set_initial(int space, bit [19:0] address, bit [71:0] word);
      initial_word[space_key(space, address)] = word;
      current_word[space_key(space, address)] = word;
    endfunction

    // Prefixes held by a node
    function bit in_node(int index, node_info_t info);
      int start;
      int length;
      start  = stride_start(info.stride);
      length = prefixes[index].length;
      if (prefixes[index].removed_by >= 0)
        return 1'b0;
      if ((prefixes[index].value >> (32 - start)) != info.bits)
        return 1'b0;
      if (info.stride == 0 && length == 8)
        return slash8_in_tbm[info.bits[7:0]];
      if (info.stride == 5 && length == 32)
        return 1'b1;
      return length >= start && length <= start + 3 && !(info.stride == 0 && length == 8);
    endfunction

    function int node_slot(int index, node_info_t info);
      int        start;
      int        length;
      bit [31:0] bits;
      start  = stride_start(info.stride);
      length = prefixes[index].length;
      bits   = prefixes[index].value >> (32 - start - 4);
      if (length == 32)
        return 15 + int'(bits[3:0]);
      return internal_bit(length - start, bits[3:0]);
    endfunction

    // Node word, with a fresh result block when allocated
    function bit [63:0] assemble_node(node_info_t info, ref int present [longint],
                                      ref int index_of [longint], input bit allocate);
      bit [14:0] internal;
      bit [15:0] external;
      bit [16:0] child;
      bit [15:0] result;
      bit        first_child;
      int        slot_prefix [31];
      int        rank;
      internal = '0;
      external = '0;
      child    = '0;
      first_child = 1'b1;
      foreach (slot_prefix[slot])
        slot_prefix[slot] = -1;
      foreach (prefixes[i]) begin
        if (in_node(i, info)) begin
          int slot;
          slot = node_slot(i, info);
          slot_prefix[slot] = i;
          if (slot < 15)
            internal[slot] = 1'b1;
          else
            external[slot - 15] = 1'b1;
        end
      end
      if (info.stride < 5) begin
        for (int nibble = 0; nibble < 16; nibble++) begin
          longint child_key;
          child_key = (longint'(info.stride + 1) << 32) | longint'({info.bits, 4'(nibble)});
          if (present.exists(child_key)) begin
            external[nibble] = 1'b1;
            if (first_child)
              child = 17'(index_of[child_key]);
            first_child = 1'b0;
          end
        end
      end
      result = '0;
      if (allocate) begin
        result = take_routes(popcount({1'b0, internal}) + ((info.stride == 5) ? popcount(external) : 0));
        rank = 0;
        for (int slot = 0; slot < 31; slot++) begin
          if (slot_prefix[slot] >= 0) begin
            prefixes[slot_prefix[slot]].route = result + 16'(rank);
            hop_of_route[result + 16'(rank)] = prefixes[slot_prefix[slot]].next_hop;
            rank++;
          end
        end
      end
      return make_node(internal, external, child, result);
    endfunction

    // ---- Word access and walks ----

    function bit [71:0] read_current(int space, bit [19:0] address);
      longint key;
      key = space_key(space, address);
      return current_word.exists(key) ? current_word[key] : 72'd0;
    endfunction

    // A walk may meet the newest word written before its lookup and any word written while it ran.
    // A stored error stays only in a word that was never rewritten.
    function void word_choices(int space, bit [19:0] address, longint accepted, longint answered,
                               ref bit [71:0] choices [$], ref bit original [$]);
      longint    key;
      bit [71:0] base;
      bit        base_original;
      key = space_key(space, address);
      choices.delete();
      original.delete();
      base = initial_word.exists(key) ? initial_word[key] : 72'd0;
      base_original = 1'b1;
      if (history.exists(key)) begin
        foreach (history[key][i]) begin
          write_t entry;
          entry = writes[history[key][i]];
          if (entry.state == WRITE_DONE && entry.order < accepted) begin
            base = entry.word;
            base_original = 1'b0;
          end
        end
        choices.push_back(base);
        original.push_back(base_original);
        foreach (history[key][i]) begin
          write_t entry;
          entry = writes[history[key][i]];
          if (entry.state == WRITE_DONE && entry.order > accepted && entry.order <= answered) begin
            choices.push_back(entry.word);
            original.push_back(1'b0);
          end
        end
      end else begin
        choices.push_back(base);
        original.push_back(1'b1);
      end
    endfunction

    function bit never_rewritten(int space, bit [19:0] address);
      longint key;
      key = space_key(space, address);
      if (history.exists(key))
        foreach (history[key][i])
          if (writes[history[key][i]].state != WRITE_VOID)
            return 1'b0;
      return 1'b1;
    endfunction

    // Every outcome of a lookup. A negative order walks the intended tables alone.
    function outcome_queue_t walk_all(bit [31:0] key, longint accepted, longint answered);
      outcome_queue_t outcomes;
      walk_state_t    work [$];
      walk_state_t    start;
      start.step       = 0;
      start.best_valid = 1'b0;
      start.best       = '0;
      start.address    = 20'(key[31:24]);
      start.depth      = 0;
      start.corrected  = 1'b0;
      work.push_back(start);
      while (work.size() > 0) begin
        walk_state_t state;
        bit [71:0]   choices [$];
        bit          original [$];
        int          space;
        state = work.pop_front();
        space = (state.step == 0) ? SPACE_DIR : (state.step == 1) ? SPACE_TBM : SPACE_NODE;
        if (accepted < 0) begin
          choices.delete();
          original.delete();
          choices.push_back(read_current(space, state.address));
          original.push_back(never_rewritten(space, state.address));
        end else begin
          word_choices(space, state.address, accepted, answered, choices, original);
        end
        foreach (choices[c]) begin
          walk_state_t next;
          outcome_t    outcome;
          bit          finished;
          next = state;
          finished = 1'b0;
          outcome = '0;
          if (state.step == 0) begin
            bit [63:0] entry;
            entry = choices[c][63:0];
            next.best_valid = entry[16];
            next.best       = entry[15:0];
            next.step       = 1;
            next.address    = 20'(entry[24:17]);
            finished        = !entry[25];
          end else begin
            bit [63:0]   node;
            evaluation_t evaluation;
            int          level;
            level = state.step - 2;
            if (state.step == 1) begin
              node = choices[c][63:0];
            end else begin
              decoded_t  decoded;
              bit [71:0] word;
              word = choices[c];
              if (original[c] && poison.exists(state.address))
                word ^= poison[state.address];
              decoded = secded_decode(word);
              next.depth++;
              next.corrected |= decoded.corrected;
              node = decoded.data;
              if (decoded.uncorrectable) begin
                outcome.status    = STATUS_ECC_ERROR;
                outcome.result    = '0;
                outcome.depth     = 3'(next.depth);
                outcome.corrected = next.corrected;
                add_outcome(outcomes, outcome);
                continue;
              end
            end
            evaluation = evaluate_node(node, key[23 - 4 * (state.step - 1) -: 4], state.step == 6,
                                       state.best_valid, state.best);
            next.best_valid = evaluation.best_valid;
            next.best       = evaluation.best;
            next.step       = state.step + 1;
            next.address    = {3'(level + 1), evaluation.child};
            finished        = !evaluation.has_child;
          end
          if (finished) begin
            outcome.status    = next.best_valid ? STATUS_HIT : STATUS_MISS;
            outcome.result    = next.best_valid ? next.best : 16'd0;
            outcome.depth     = 3'(next.depth);
            outcome.corrected = next.corrected;
            add_outcome(outcomes, outcome);
          end else begin
            work.push_back(next);
          end
        end
      end
      return outcomes;
    endfunction

    static function void add_outcome(ref outcome_queue_t outcomes, input outcome_t outcome);
      foreach (outcomes[i])
        if (outcomes[i] == outcome)
          return;
      outcomes.push_back(outcome);
    endfunction

    function outcome_t walk(bit [31:0] key);
      outcome_queue_t outcomes;
      outcomes = walk_all(key, -1, -1);
      return outcomes[0];
    endfunction

    // Host next-hop table
    function bit [7:0] next_hop(bit [15:0] route);
      return hop_of_route.exists(route) ? hop_of_route[route] : 8'hFF;
    endfunction

    // ---- Writes ----

    function bit address_busy(int space, bit [19:0] address);
      longint key;
      key = space_key(space, address);
      if (!history.exists(key))
        return 1'b0;
      // A write answered retry holds its node until it is sent again
      foreach (history[key][i])
        if (writes[history[key][i]].state inside {WRITE_PLANNED, WRITE_PENDING}
            || (writes[history[key][i]].state == WRITE_VOID && !writes[history[key][i]].repeated))
          return 1'b1;
      return 1'b0;
    endfunction

    function int add_write(int space, bit [19:0] address, bit [71:0] word);
      write_t entry;
      longint key;
      entry.order = -1;
      entry.state    = WRITE_PLANNED;
      entry.space    = space;
      entry.address  = address;
      entry.word     = word;
      entry.repeated = 1'b0;
      writes.push_back(entry);
      key = space_key(space, address);
      history[key].push_back(writes.size() - 1);
      current_word[key] = word;
      return writes.size() - 1;
    endfunction

    function void write_accepted(int index, longint order);
      writes[index].order = order;
      writes[index].state    = WRITE_PENDING;
      pending_writes++;
    endfunction

    function void write_resolved(int index, bit done);
      if (writes[index].state == WRITE_PENDING)
        pending_writes--;
      writes[index].state = done ? WRITE_DONE : WRITE_VOID;
    endfunction

    // A write answered with retry is sent again as a new write with the same effect
    function int repeat_write(int index);
      int copy;
      writes[index].repeated = 1'b1;
      copy = add_write(writes[index].space, writes[index].address, writes[index].word);
      foreach (prefixes[i]) begin
        if (prefixes[i].added_by == index)
          prefixes[i].added_by = copy;
        if (prefixes[i].removed_by == index)
          prefixes[i].removed_by = copy;
      end
      return copy;
    endfunction

    // Writes are accepted in the order they are planned, so the first pending one is the oldest
    function longint oldest_pending();
      while (first_open < writes.size() && writes[first_open].state inside {WRITE_DONE, WRITE_VOID})
        first_open++;
      if (pending_writes == 0)
        return 64'h7FFF_FFFF_FFFF_FFFF;
      for (int i = first_open; i < writes.size(); i++)
        if (writes[i].state == WRITE_PENDING)
          return writes[i].order;
      return 64'h7FFF_FFFF_FFFF_FFFF;
    endfunction

    function bit writes_resolved_up_to(longint order);
      if (pending_writes == 0)
        return 1'b1;
      return order < oldest_pending();
    endfunction

    // ---- Route updates, one node each ----

    // Node prefixes renumbered, one added or dropped
    function void renumber(node_info_t info, int write_index, int toggle_length, bit [31:0] toggle_value,
                           bit [7:0] next_hop);
      prefix_t entry;
      int      total;
      bit      found;
      total = prefixes.size();
      found = 1'b0;
      for (int i = 0; i < total; i++) begin
        if (in_node(i, info)) begin
          prefixes[i].removed_by = write_index;
          if (prefixes[i].length == toggle_length && prefixes[i].value == toggle_value) begin
            found = 1'b1;
          end else begin
            entry = prefixes[i];
            entry.added_by   = write_index;
            entry.removed_by = -1;
            prefixes.push_back(entry);
          end
        end
      end
      if (!found && toggle_length >= 0) begin
        entry.value      = toggle_value;
        entry.length     = toggle_length;
        entry.route      = '0;
        entry.next_hop   = next_hop;
        entry.added_by   = write_index;
        entry.removed_by = -1;
        prefixes.push_back(entry);
      end
    endfunction

    // Route update in one TBM or RLDRAM node
    function int plan_node_update(bit rldram_only = 1'b0);
      node_info_t info;
      int         space;
      int         tries;
      tries = 0;
      do begin
        info = nodes[random.below(nodes.size())];
        space = (info.stride == 0) ? SPACE_TBM : SPACE_NODE;
        tries++;
      end while ((address_busy(space, info.address) || (rldram_only && info.stride == 0)) && tries < 64);
      if (address_busy(space, info.address) || (rldram_only && info.stride == 0))
        return -1;
      return update_node(info);
    endfunction

    // Route update in a chosen node, also while an earlier write to it is pending
    function int update_node(node_info_t info);
      bit [63:0]  old_node;
      bit [63:0]  node;
      bit [31:0]  value;
      int         length;
      int         write_index;
      int         start;
      int         space;
      space = (info.stride == 0) ? SPACE_TBM : SPACE_NODE;
      start = stride_start(info.stride);
      if (info.stride == 5 && random.chance(40)) begin
        length = 32;
      end else begin
        length = start + random.range((info.stride == 0) ? 1 : 0, 3);
      end
      value = (info.bits << (32 - start)) | (32'(random.next()) & ~mask_of(start));
      value &= mask_of(length);
      old_node = 64'(read_current(space, info.address));
      write_index = add_write(space, info.address, '0);
      renumber(info, write_index, length, value, 8'(random.below(256)));
      node = rebuild_node(info, old_node);
      writes[write_index].word = (space == SPACE_TBM) ? {8'd0, node} : secded_encode(node);
      current_word[space_key(space, info.address)] = writes[write_index].word;
      return write_index;
    endfunction

    // Old children kept, fresh result block
    function bit [63:0] rebuild_node(node_info_t info, bit [63:0] old_node);
      bit [14:0] internal;
      bit [15:0] slash32;
      bit [15:0] result;
      int        slot_prefix [31];
      int        rank;
      internal = '0;
      slash32  = '0;
      foreach (slot_prefix[slot])
        slot_prefix[slot] = -1;
      foreach (prefixes[i]) begin
        if (in_node(i, info)) begin
          int slot;
          slot = node_slot(i, info);
          slot_prefix[slot] = i;
          if (slot < 15)
            internal[slot] = 1'b1;
          else
            slash32[slot - 15] = 1'b1;
        end
      end
      result = take_routes(popcount({1'b0, internal}) + popcount(slash32));
      rank = 0;
      for (int slot = 0; slot < 31; slot++) begin
        if (slot_prefix[slot] >= 0) begin
          prefixes[slot_prefix[slot]].route = result + 16'(rank);
          hop_of_route[result + 16'(rank)] = prefixes[slot_prefix[slot]].next_hop;
          rank++;
        end
      end
      if (info.stride == 5)
        return make_node(internal, slash32, old_node[47:31], result);
      return make_node(internal, old_node[30:15], old_node[47:31], result);
    endfunction

    // Route update of one direct-table /8
    function int plan_dir_update();
      int        entry;
      int        write_index;
      int        tries;
      bit [71:0] old_word;
      bit [63:0] old_entry;
      bit [63:0] new_entry;
      bit        valid;
      bit [15:0] result;
      int        best_length;
      bit        found;
      tries = 0;
      do begin
        entry = int'(random.below(256));
        tries++;
      end while ((address_busy(SPACE_DIR, 20'(entry)) || slash8_in_tbm[entry]) && tries < 64);
      if (address_busy(SPACE_DIR, 20'(entry)) || slash8_in_tbm[entry])
        return -1;
      old_word = read_current(SPACE_DIR, 20'(entry));
      old_entry = old_word[63:0];
      write_index = add_write(SPACE_DIR, 20'(entry), '0);
      found = 1'b0;
      foreach (prefixes[i]) begin
        if (prefixes[i].removed_by < 0 && prefixes[i].length == 8 && prefixes[i].value[31:24] == entry[7:0]) begin
          prefixes[i].removed_by = write_index;
          found = 1'b1;
        end
      end
      if (!found) begin
        prefix_t added;
        added.value      = {entry[7:0], 24'd0};
        added.length     = 8;
        added.route      = take_routes(1);
        added.next_hop   = 8'(random.below(256));
        added.added_by   = write_index;
        added.removed_by = -1;
        hop_of_route[added.route] = added.next_hop;
        prefixes.push_back(added);
      end
      valid = 1'b0;
      result = '0;
      best_length = -1;
      foreach (prefixes[i]) begin
        if (prefixes[i].removed_by < 0 && prefixes[i].length <= 8 && prefixes[i].length > best_length
            && covers(prefixes[i].value, prefixes[i].length, {entry[7:0], 24'd0})) begin
          best_length = prefixes[i].length;
          valid = 1'b1;
          result = prefixes[i].route;
        end
      end
      new_entry = make_dir_entry(valid, result, old_entry[25], old_entry[24:17]);
      writes[write_index].word = {8'd0, new_entry};
      current_word[space_key(SPACE_DIR, 20'(entry))] = writes[write_index].word;
      return write_index;
    endfunction

    // Write to an unread bank group
    function int plan_spare_write();
      bit [19:0] address;
      int        tries;
      tries = 0;
      do begin
        address = {3'(random.range(5, 7)), 17'(random.next())};
        tries++;
      end while (address_busy(SPACE_NODE, address) && tries < 64);
      if (address_busy(SPACE_NODE, address))
        return -1;
      return add_write(SPACE_NODE, address, secded_encode(random.next()));
    endfunction

    // Expected RLDRAM image
    function void final_image(ref bit [71:0] image [bit [19:0]]);
      image.delete();
      foreach (current_word[key])
        if ((key >> 20) == longint'(SPACE_NODE))
          image[20'(key)] = current_word[key];
    endfunction
  endclass

  // -------------------------------------------------------------------------
  // Channel states and STATUS
  // -------------------------------------------------------------------------

  localparam int CHANNELS = 4;

  localparam bit [7:0] ADDRESS_CONTROL = 8'h01;
  localparam bit [7:0] ADDRESS_STATUS  = 8'h02;
  localparam bit [7:0] ADDRESS_RELEASE = 8'h03;

  // States of the channel table, as counted over the reads
  localparam int STATE_RUNNING    = 0;
  localparam int STATE_DRAIN_LOW  = 1;
  localparam int STATE_DRAIN_HIGH = 2;
  localparam int STATE_STOPPED    = 3;
  localparam int STATE_IN_RESET   = 4;
  localparam int STATE_WAITING    = 5;
  localparam int STATE_OUT        = 6;
  localparam int STATE_RESTARTING = 7;
  localparam int STATES           = 8;

  // Rows of the channel table as {stopped, in reset, out of service, running, stop request}
  localparam bit [7:0][4:0] TABLE_ROWS = {5'b00010, 5'b00000, 5'b00001, 5'b10001,
                                          5'b01001, 5'b01101, 5'b00101, 5'b10101};

  // Ring accesses follow one another, so each write has taken effect before
  // the next read is taken. The ports do not show the cycle at which stop_req
  // changes, so a channel's stop request bit is predicted as 0 when no stop
  // or reset has been requested since it last read 0, as 1 when it last read
  // 1 and its stop bit has stayed set or it has stayed out of service since,
  // and is left free otherwise.
  class lpm_status_model;
    int       errors;
    int       error_limit;

    // What the ring has written
    bit [3:0] stop_bit;
    bit [3:0] reset_asked;

    // What the reads have shown
    bit [3:0] asked;
    bit [3:0] asked_since_read;
    bit [3:0] last_high;
    bit [3:0] may_fall;
    bit [3:0] out_of_service;
    bit [3:0] reset_seen;
    bit [3:0] restarting;
    bit [3:0] high_at_reset;

    // Counts
    int       read_count;
    int       exact_count;
    int       state_count [STATES];
    int       out_reads;

    function new();
      errors      = 0;
      error_limit = 30;
      read_count  = 0;
      exact_count = 0;
      out_reads   = 0;
      foreach (state_count[s])
        state_count[s] = 0;
      high_at_reset = '0;
      clear();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit)
        $display("ERROR %0t STATUS %s", $time, message);
    endfunction

    function void clear();
      stop_bit         = '0;
      reset_asked      = '0;
      asked            = '0;
      asked_since_read = '0;
      last_high        = '0;
      may_fall         = '0;
      out_of_service   = '0;
      reset_seen       = '0;
      restarting       = '0;
    endfunction

    function void chip_reset();
      high_at_reset = last_high;
      clear();
    endfunction

    // A fall is allowed while the stop bit is clear and the channel is not
    // known to be out of service
    function void note_fall_allowed();
      may_fall |= ~stop_bit & ~out_of_service;
    endfunction

    // One answered ring access to this node
    function void ring_access(bit write, bit [7:0] address, bit [31:0] data, bit [31:0] reply);
      if (write && address == ADDRESS_CONTROL) begin
        stop_bit          = data[3:0];
        reset_asked      |= data[7:4];
        asked            |= data[3:0] | data[7:4];
        asked_since_read |= data[3:0] | data[7:4];
        note_fall_allowed();
      end else if (write && address == ADDRESS_RELEASE) begin
        out_of_service &= ~data[3:0];
        note_fall_allowed();
      end else if (!write && address == ADDRESS_CONTROL) begin
        reset_asked &= reply[7:4];
      end else if (!write && address == ADDRESS_STATUS) begin
        check_read(reply);
      end
    endfunction

    function void check_read(bit [31:0] value);
      read_count++;
      note_fall_allowed();
      if (value[31:24] != 0)
        fail($sformatf("%h: STATUS[31:24] reads %h, not 0", value, value[31:24]));

      for (int n = 0; n < CHANNELS; n++) begin
        bit [4:0] row;
        bit       legal;
        bit       high;
        int       state;
        row  = {value[n], value[4 + n], value[8 + n], value[12 + n], value[20 + n]};
        high = value[20 + n];

        // Table of channel states
        legal = 1'b0;
        for (int r = 0; r < 8; r++)
          legal |= (TABLE_ROWS[r] == row);
        if (!legal)
          fail($sformatf("%h: channel %0d reads stopped %b, in reset %b, out of service %b, running %b and stop request (STATUS[23:20]) %b, which is no state of the channel table",
                         value, n, row[4], row[3], row[2], row[1], row[0]));

        // Prediction from the requests and the last read
        if (high && !asked[n])
          fail($sformatf("%h: STATUS[23:20] shows channel %0d's stop request, but no stop or reset was requested since it last read 0",
                         value, n));
        if (!high && last_high[n] && !may_fall[n])
          fail($sformatf("%h: STATUS[23:20] shows no stop request for channel %0d, but it read 1 before and since then its stop bit has stayed set or it has stayed out of service",
                         value, n));
        exact_count += int'(!asked[n] || (last_high[n] && !may_fall[n]) || row[4:1] != 0);

        // State, for the counts
        if (value[12 + n])
          state = STATE_RUNNING;
        else if (value[4 + n])
          state = STATE_IN_RESET;
        else if (value[n])
          state = value[8 + n] ? STATE_OUT : STATE_STOPPED;
        else if (value[8 + n] || (high && reset_seen[n]))
          state = STATE_WAITING;
        else if (high)
          state = STATE_DRAIN_HIGH;
        else if (!asked_since_read[n] && (last_high[n] || restarting[n]))
          state = STATE_RESTARTING;
        else
          state = STATE_DRAIN_LOW;
        state_count[state]++;
        out_reads += int'(value[8 + n]);

        // What the next read is judged against
        reset_seen[n]       |= value[4 + n];
        out_of_service[n]    = value[8 + n];
        restarting[n]        = (state == STATE_RESTARTING);
        asked_since_read[n]  = 1'b0;
        if (high) begin
          last_high[n] = 1'b1;
          may_fall[n]  = 1'b0;
        end else begin
          last_high[n]  = 1'b0;
          reset_seen[n] = 1'b0;
          asked[n]      = stop_bit[n] | reset_asked[n];
        end
      end
    endfunction

    function void report();
      $display("CHECKED STATUS reads %0d, stop request bits with one allowed value %0d, of channels out of service %0d",
               read_count, exact_count, out_reads);
      $display("CHECKED STATUS states: running %0d, draining before stop_req %0d, draining after %0d, stopped %0d, in reset %0d, waiting for stop_ack %0d, out of service %0d, restarting %0d",
               state_count[STATE_RUNNING], state_count[STATE_DRAIN_LOW], state_count[STATE_DRAIN_HIGH],
               state_count[STATE_STOPPED], state_count[STATE_IN_RESET], state_count[STATE_WAITING],
               state_count[STATE_OUT], state_count[STATE_RESTARTING]);
    endfunction
  endclass

endpackage
