`timescale 1ns/1ps

package rpc_ref_model_pkg;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int SOURCES = 128;
  localparam int TAGS = 64;
  localparam int SLOTS = 512;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  localparam int ST_HIT = 0;
  localparam int ST_MISS = 1;
  localparam int ST_WRITE_ACK = 2;
  localparam int ST_READ_DATA = 3;
  localparam int ST_ERROR = 4;

  localparam int OP_GET = 1;
  localparam int OP_CFG_WRITE = 2;
  localparam int OP_CFG_READ = 3;

  localparam int REG_CTRL = 'h00;
  localparam int REG_DEPTH = 'h01;
  localparam int REG_STRIDE_WINDOW = 'h02;
  localparam int REG_SRC_EN0 = 'h04;
  localparam int REG_STREAM_COUNT = 'h08;
  localparam int REG_STREAM_CAPACITY = 'h09;
  localparam int REG_HIT_COUNT = 'h10;
  localparam int REG_MISS_COUNT = 'h11;
  localparam int REG_ISSUE_COUNT = 'h12;
  localparam int REG_FILL_COUNT = 'h13;
  localparam int REG_SNOOP_MATCH_COUNT = 'h14;
  localparam int REG_CPL_ERR_COUNT = 'h15;

  int unsigned n_fail;
  int unsigned n_checks;

  function automatic void fail(string msg);
    n_fail++;
    if (n_fail <= 40)
      $display("ERROR %0.3f ns: %s", real'(now_ps()) / 1000.0, msg);
  endfunction

  function automatic void checked(int n = 1);
    n_checks += n;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime);
  endfunction

  // xorshift generator, so runs repeat whatever the simulator's own seed
  class rpc_rng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9e37_79b9_7f4a_7c15 + 64'h2545_f491_4f6c_dd1d;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit percent(int p);
      return int'(next() % 100) < p;
    endfunction

    function logic [511:0] wide();
      logic [511:0] w;
      for (int i = 0; i < 16; i++)
        w[32*i +: 32] = next();
      return w;
    endfunction
  endclass

  // bench address plan: line bits 28 to 20 hold source + 1, so every line has one owner
  function automatic int owner(longint line);
    int field;
    field = int'((line >> 20) & 'h1ff);
    if (field >= 1 && field <= SOURCES)
      return field - 1;
    return -1;
  endfunction

  function automatic longint region_line(int source, longint index, longint high = 0);
    return (high << 29) | (longint'(source + 1) << 20) | (index & 'hfffff);
  endfunction

  // lines of field SHARED_FIELD may be read by the streams of several sources
  localparam int SHARED_FIELD = 'h1f0;

  function automatic bit shared(longint line);
    return int'((line >> 20) & 'h1ff) == SHARED_FIELD;
  endfunction

  function automatic longint shared_line(longint index);
    return (longint'(SHARED_FIELD) << 20) | (index & 'hfffff);
  endfunction

  // host memory contents: the line, its version and a hash of both
  function automatic logic [511:0] line_data(longint line, int version);
    logic [511:0] d;
    longint unsigned x;
    d[31:0] = line[31:0];
    d[63:32] = {version[15:0], 6'd0, line[41:32]};
    for (int i = 2; i < 16; i++) begin
      x = line * 64'h9e37_79b9_7f4a_7c15 + longint'(version) * 64'hc2b2_ae3d_27d4_eb4f + longint'(i) * 64'h1656_67b1_9e37_79f9;
      x ^= x >> 29;
      x *= 64'hbf58_476d_1ce4_e5b9;
      x ^= x >> 32;
      d[32*i +: 32] = x[31:0];
    end
    return d;
  endfunction

  function automatic logic [127:0] get_desc(int source, longint line, int offset, int length, int request_id,
                                            logic [127:0] noise = '0);
    logic [127:0] d;
    d = noise;
    d[127:124] = 4'h1;
    d[79:64] = request_id[15:0];
    d[62:56] = length[6:0];
    d[54:48] = source[6:0];
    d[47:0] = {line[41:0], offset[5:0]};
    return d;
  endfunction

  function automatic logic [127:0] cfg_desc(int opcode, int address, int value, int request_id,
                                            logic [127:0] noise = '0);
    logic [127:0] d;
    d = noise;
    d[127:124] = opcode[3:0];
    d[87:80] = address[7:0];
    d[79:64] = request_id[15:0];
    d[31:0] = value;
    return d;
  endfunction

  typedef struct packed {
    longint line;
    bit write;
  } snoop_item_t;

  typedef struct packed {
    longint t_start;
    longint t_end;
    int id;
  } interval_t;

  typedef struct packed {
    longint t_from;
    longint cutoff;
  } kill_t;

  typedef struct packed {
    longint anchor;
    longint stride;
    longint t;
    int depth;
  } candidate_t;

  typedef struct packed {
    longint line;
    longint t;
  } get_rec_t;

  typedef struct packed {
    int version;
    longint t_write;
    longint t_snoop;
  } write_rec_t;

  typedef struct packed {
    int version;
    longint t_present;
    longint t_complete;
    int source;
  } delivery_t;

  typedef struct packed {
    longint t_done;
    int version;
  } snoop_mark_t;

  typedef struct packed {
    longint t_present;
    longint t_complete;
    int source;
  } fill_rec_t;

  typedef struct packed {
    longint line;
    longint t_from;
    longint t_to;
    int version;
  } old_window_t;

  typedef struct packed {
    longint line;
    longint t;
  } slot_event_t;

  // an on-stride get that may have re-allocated its source's stream, decided by the first read after it, or one
  // that can only advance or jump the stream (jump set, no interval)
  typedef struct packed {
    longint t;
    longint line;
    longint stride0;
    longint stride1;
    int id;
    bit jump;
    bit resolved;
  } replace_rec_t;

  class rpc_line_state;
    longint line;
    int version;
    write_rec_t writes[$];
    delivery_t deliveries[$];
    snoop_mark_t snoops[$];
    longint read_times[$];
    int read_source[$];
    longint read_stride;
  endclass

  class rpc_source_state;
    int hyp_count;
    bit hyp_valid[8];
    longint hyp_last[8];
    longint hyp_stride[8];
    candidate_t candidates[$];
    get_rec_t gets[$];
    longint gets_pruned_before;
    interval_t disturb[$];
    longint disturb_pruned_before;
    kill_t kills[$];
    kill_t retires[$];
    longint last_free;
    longint disabled_since;
    int reads;
    longint recent_reads[$];
    longint recent_read_t[$];
    replace_rec_t replaces[$];

    // since the last free: the one stride of every on-stride get, and the farthest lines of all gets
    bit stride_known;
    bit stride_mixed;
    longint stream_stride;
    bit front_valid;
    longint front_high;
    longint front_low;
  endclass

  class rpc_snoop_rec;
    int id;
    longint line;
    int source;
    int version;
    longint t_accept;
    longint t_done;
    bit certain_match;
    bit certain_nonmatch;
    bit shared;
  endclass

  class rpc_pending;
    logic [127:0] desc;
    longint t_accept;
    int opcode;
    int expected;
    bit must_miss;
    bit expect_hit;
    longint t_read;
    int source;
    longint line;
    int address;
    bit has_value;
    int value;
    int mask;
    bit has_bounds;
    longint low;
    longint high;
    bit exact_counter;
  endclass

  class rpc_ref_model;
    longint period_ps = 1176;
    int grace_cycles = 8;
    int certain_margin_cycles = 16;
    int fill_margin_cycles = 64;
    int snp_reset_margin_cycles = 8;
    bit check_certain_hits;
    int capacity = -1;
    int planned_capacity = 24;
    rpc_rng rng;
    int old_data_percent = 50;

    // registers as the descriptors have set them
    bit ctrl_en;
    int depth;
    int window;
    logic [31:0] src_en[4];

    // counters since the last core reset
    int unsigned hit_count;
    int unsigned miss_count;
    longint ev_issue[$];
    longint ev_fill[$];
    longint ev_cpl_err[$];
    longint ev_snoop_accept[$];
    longint ev_snoop_nonmatch[$];
    longint ev_snoop_certain[$];
    fill_rec_t fill_recs[$];

    // run statistics
    int unsigned total_hits;
    int unsigned total_misses;
    int unsigned total_responses;
    int unsigned total_good_completions;
    int unsigned total_reads;
    int unsigned certain_expected;
    int unsigned certain_by_source[SOURCES];
    int read_order[$];
    int unsigned certain_missed;
    int unsigned snoops_accepted;
    int unsigned snoops_done;
    int unsigned snoops_certain;
    int unsigned replaces_certain;
    int max_hit_latency;
    int last_latency;
    int last_status;
    int last_request_id;
    bit last_was_get;

    rpc_pending pending[$];
    int read_values[int];
    bit watched[int];
    int watched_status[int];
    int watched_version[int];
    longint watched_accept[int];

    bit out_valid[TAGS];
    longint out_line[TAGS];
    longint out_t[TAGS];
    int out_source[TAGS];
    bit shared_readers[SOURCES];

    rpc_line_state lines[longint];
    rpc_source_state sources[SOURCES];
    interval_t global_disturb[$];
    kill_t global_kills[$];
    interval_t miss_windows[$];
    old_window_t old_windows[$];
    slot_event_t slot_events[SLOTS][$];
    longint slot_pruned_before[SLOTS];

    rpc_snoop_rec snoops[$];
    int next_id;

    bit core_in_reset;
    longint core_reset_start_t;
    int core_reset_interval;
    bit snp_in_reset;
    longint snp_reset_start_t;
    int snp_reset_interval;
    int snp_reset_window;

    bit alloc_sources[SOURCES];
    int victim_interval;
    bit stream_floor_valid;
    bit read_sources[SOURCES];
    int ctrl_interval;
    int src_interval[SOURCES];

    function new(longint unsigned seed);
      rng = new(seed ^ 64'h5eed);
      for (int s = 0; s < SOURCES; s++)
        sources[s] = new();
      next_id = 1;
      victim_interval = -1;
      ctrl_interval = -1;
      for (int s = 0; s < SOURCES; s++)
        src_interval[s] = -1;
      clear_core_state(0);
    endfunction

    function longint cycles(int n);
      return longint'(n) * period_ps;
    endfunction

    function rpc_line_state line_state(longint line);
      if (!lines.exists(line)) begin
        rpc_line_state ls;
        ls = new();
        ls.line = line;
        ls.version = 0;
        ls.read_stride = 0;
        lines[line] = ls;
      end
      return lines[line];
    endfunction

    // everything that a core reset clears
    function void clear_core_state(longint t);
      ctrl_en = 1;
      depth = 'h40;
      window = 'h10;
      for (int k = 0; k < 4; k++)
        src_en[k] = '1;
      hit_count = 0;
      miss_count = 0;
      ev_issue.delete();
      ev_fill.delete();
      ev_cpl_err.delete();
      ev_snoop_accept.delete();
      ev_snoop_nonmatch.delete();
      ev_snoop_certain.delete();
      fill_recs.delete();
      pending.delete();
      for (int g = 0; g < TAGS; g++)
        out_valid[g] = 0;
      foreach (lines[l])
        lines[l].deliveries.delete();
      for (int s = 0; s < SOURCES; s++) begin
        sources[s].hyp_count = 1;
        sources[s].hyp_valid[0] = 0;
        sources[s].hyp_last[0] = 0;
        sources[s].hyp_stride[0] = 0;
        sources[s].candidates.delete();
        sources[s].last_free = t;
        sources[s].disabled_since = NEVER;
        stream_freed(s);
        alloc_sources[s] = 0;
        read_sources[s] = 0;
      end
      stream_floor_valid = 1;
      if (victim_interval >= 0)
        close_global(victim_interval, t);
      victim_interval = -1;
      ctrl_interval = -1;
      for (int s = 0; s < SOURCES; s++)
        src_interval[s] = -1;
    endfunction

    // disturbance intervals

    function int open_global(longint t);
      interval_t iv;
      iv.t_start = t;
      iv.t_end = NEVER;
      iv.id = next_id++;
      global_disturb.push_back(iv);
      return iv.id;
    endfunction

    function void close_global(int id, longint t);
      foreach (global_disturb[i])
        if (global_disturb[i].id == id && global_disturb[i].t_end == NEVER)
          global_disturb[i].t_end = t + cycles(grace_cycles);
    endfunction

    function int open_source(int s, longint t, longint t_end = NEVER);
      interval_t iv;
      iv.t_start = t;
      iv.t_end = t_end;
      iv.id = next_id++;
      sources[s].disturb.push_back(iv);
      if (sources[s].disturb.size() > 400) begin
        sources[s].disturb_pruned_before = sources[s].disturb[0].t_end;
        void'(sources[s].disturb.pop_front());
      end
      return iv.id;
    endfunction

    function void close_source(int s, int id, longint t);
      foreach (sources[s].disturb[i])
        if (sources[s].disturb[i].id == id && sources[s].disturb[i].t_end == NEVER)
          sources[s].disturb[i].t_end = t + cycles(grace_cycles);
    endfunction

    // no event that can retire or move the stream of s falls in [t0, t1]
    function bit clean(int s, longint t0, longint t1, int skip_id = -1);
      if (t0 <= sources[s].disturb_pruned_before)
        return 0;
      foreach (sources[s].disturb[i])
        if (sources[s].disturb[i].id != skip_id && sources[s].disturb[i].t_start <= t1 &&
            sources[s].disturb[i].t_end >= t0 && sources[s].disturb[i].t_end >= sources[s].disturb[i].t_start)
          return 0;
      foreach (global_disturb[i])
        if (global_disturb[i].t_start <= t1 && global_disturb[i].t_end >= t0)
          return 0;
      return 1;
    endfunction

    // every get of s in (t0, t1) lies at least one stride before line
    function bit consumer_behind(int s, longint line, longint stride, longint t0, longint t1);
      longint step;
      if (stride == 0)
        return 0;
      if (t0 <= sources[s].gets_pruned_before)
        return 0;
      step = stride > 0 ? stride : -stride;
      foreach (sources[s].gets[i]) begin
        if (sources[s].gets[i].t > t0 && sources[s].gets[i].t < t1) begin
          longint ahead;
          ahead = stride > 0 ? line - sources[s].gets[i].line : sources[s].gets[i].line - line;
          if (ahead < step)
            return 0;
        end
      end
      return 1;
    endfunction

    // no other line used the slot in (t0, t1)
    function bit slot_quiet(longint line, longint t0, longint t1);
      int slot;
      slot = int'(line & (SLOTS - 1));
      if (t0 <= slot_pruned_before[slot])
        return 0;
      foreach (slot_events[slot][i])
        if (slot_events[slot][i].line != line && slot_events[slot][i].t > t0 && slot_events[slot][i].t < t1)
          return 0;
      return 1;
    endfunction

    function void slot_event(longint line, longint t);
      slot_event_t e;
      int slot;
      slot = int'(line & (SLOTS - 1));
      e.line = line;
      e.t = t;
      slot_events[slot].push_back(e);
      if (slot_events[slot].size() > 32) begin
        slot_pruned_before[slot] = slot_events[slot][0].t;
        void'(slot_events[slot].pop_front());
      end
    endfunction

    // latest read of line presented before t
    function longint read_before(longint line, longint t);
      rpc_line_state ls;
      longint best;
      best = -1;
      if (!lines.exists(line))
        return -1;
      ls = lines[line];
      foreach (ls.read_times[i])
        if (ls.read_times[i] < t && ls.read_times[i] > best)
          best = ls.read_times[i];
      return best;
    endfunction

    // line was read by its stream, which still holds it in its window at t
    function bit in_window_certain(int s, longint line, longint t, output longint t_read);
      rpc_line_state ls;
      t_read = read_before(line, t);
      if (t_read < 0)
        return 0;
      ls = lines[line];
      if (!clean(s, t_read, t - 1))
        return 0;
      if (!consumer_behind(s, line, ls.read_stride, t_read, t))
        return 0;
      return 1;
    endfunction

    int debug_count;
    int debug_source = -1;

    function bit certain_hit(int s, longint line, longint t);
      longint t_read;
      rpc_line_state ls;
      bit filled;
      if (!in_window_certain(s, line, t, t_read)) begin
        if (debug_count > 0 && (debug_source < 0 || debug_source == s)) begin
          debug_count--;
          $display("debug certain_hit line %0h: read %0d clean %0d behind %0d pruned %0d", line, t_read,
                   t_read >= 0 ? clean(s, t_read, t - 1) : 0,
                   t_read >= 0 ? consumer_behind(s, line, lines[line].read_stride, t_read, t) : 0,
                   sources[s].disturb_pruned_before);
          foreach (sources[s].disturb[i])
            if (t_read >= 0 && sources[s].disturb[i].t_start < t && sources[s].disturb[i].t_end >= t_read &&
                sources[s].disturb[i].t_end >= sources[s].disturb[i].t_start)
              $display("  source interval %0d..%0d id %0d (get at %0d)", sources[s].disturb[i].t_start,
                       sources[s].disturb[i].t_end, sources[s].disturb[i].id, t);
          foreach (global_disturb[i])
            $display("  global interval %0d..%0d id %0d", global_disturb[i].t_start, global_disturb[i].t_end,
                     global_disturb[i].id);
        end
        return 0;
      end
      if (!slot_quiet(line, t_read, t)) begin
        if (debug_count > 0 && (debug_source < 0 || debug_source == s)) begin
          debug_count--;
          $display("debug certain_hit line %0h: slot used by another line", line);
        end
        return 0;
      end
      ls = lines[line];
      filled = 0;
      foreach (ls.deliveries[i])
        if (ls.deliveries[i].t_present == t_read && ls.deliveries[i].t_complete + cycles(certain_margin_cycles) <= t)
          filled = 1;
      return filled;
    endfunction

    // decided when the response arrives, once the first read after each earlier get has shown whether it replaced the
    // stream; events after the transfer count only if they reach the check (another line's issue in the slot, a reset)
    function bit still_certain(rpc_pending p);
      longint t_check;
      if (!certain_hit(p.source, p.line, p.t_accept))
        return 0;
      p.t_read = read_before(p.line, p.t_accept);
      t_check = p.t_accept + cycles(5) + period_ps / 2;
      if (!slot_quiet(p.line, p.t_read, t_check))
        return 0;
      foreach (global_disturb[i])
        if (global_disturb[i].t_start > p.t_accept && global_disturb[i].t_start < t_check)
          return 0;
      certain_expected++;
      certain_by_source[p.source]++;
      return 1;
    endfunction

    function longint cutoff(int s, longint t);
      longint c;
      c = -1;
      foreach (global_kills[i])
        if (global_kills[i].t_from <= t && global_kills[i].cutoff > c)
          c = global_kills[i].cutoff;
      foreach (sources[s].kills[i])
        if (sources[s].kills[i].t_from <= t && sources[s].kills[i].cutoff > c)
          c = sources[s].kills[i].cutoff;
      return c;
    endfunction

    function int min_version(longint line, longint t);
      int v;
      rpc_line_state ls;
      v = 0;
      if (!lines.exists(line))
        return 0;
      ls = lines[line];
      foreach (ls.snoops[i])
        if (ls.snoops[i].t_done < t && ls.snoops[i].version > v)
          v = ls.snoops[i].version;
      return v;
    endfunction

    function bit source_enabled(int s);
      return src_en[s / 32][s % 32];
    endfunction

    function int count_alloc_sources();
      int n;
      n = 0;
      for (int s = 0; s < SOURCES; s++)
        n += alloc_sources[s];
      return n;
    endfunction

    function int count_read_sources();
      int n;
      n = 0;
      for (int s = 0; s < SOURCES; s++)
        n += read_sources[s];
      return n;
    endfunction

    function int effective_capacity();
      return capacity > 0 ? capacity : planned_capacity;
    endfunction

    function int count_upto(ref longint q[$], input longint t, input bit inclusive);
      int n;
      n = 0;
      foreach (q[i])
        if (inclusive ? q[i] <= t : q[i] < t)
          n++;
      return n;
    endfunction

    // detector

    function void train(int s, longint line, longint t, output bit on_any, output longint strides[$]);
      rpc_source_state ss;
      int count;
      bit nv[8];
      longint nl[8];
      longint ns[8];
      bit branch;
      ss = sources[s];
      on_any = 0;
      strides.delete();
      branch = (window == 0);
      count = 0;
      for (int h = 0; h < ss.hyp_count; h++) begin
        bit v;
        longint last;
        longint stride;
        longint d;
        longint magnitude;
        v = ss.hyp_valid[h];
        last = ss.hyp_last[h];
        stride = ss.hyp_stride[h];
        if (branch && count < 8) begin
          nv[count] = v;
          nl[count] = last;
          ns[count] = stride;
          count++;
        end
        if (!v) begin
          v = 1;
          last = line;
          stride = 0;
        end else begin
          d = line - last;
          magnitude = d < 0 ? -d : d;
          if (d == 0) begin
          end else if (d == stride && magnitude <= window) begin
            last = line;
            on_any = 1;
            strides.push_back(stride);
          end else begin
            last = line;
            stride = magnitude <= window ? d : 0;
          end
        end
        if (count < 8) begin
          nv[count] = v;
          nl[count] = last;
          ns[count] = stride;
          count++;
        end
      end

      // merge equal hypotheses
      ss.hyp_count = 0;
      for (int i = 0; i < count; i++) begin
        bit seen;
        seen = 0;
        for (int j = 0; j < ss.hyp_count; j++)
          if (ss.hyp_valid[j] == nv[i] && ss.hyp_last[j] == nl[i] && ss.hyp_stride[j] == ns[i])
            seen = 1;
        if (!seen && ss.hyp_count < 8) begin
          ss.hyp_valid[ss.hyp_count] = nv[i];
          ss.hyp_last[ss.hyp_count] = nl[i];
          ss.hyp_stride[ss.hyp_count] = ns[i];
          ss.hyp_count++;
        end
      end
    endfunction

    // stream tracking
    function void stream_freed(int s);
      sources[s].stride_known = 0;
      sources[s].stride_mixed = 0;
      sources[s].front_valid = 0;
    endfunction

    function void on_stride_seen(int s, longint strides[$]);
      rpc_source_state ss;
      ss = sources[s];
      if (strides.size() != 1 || ss.hyp_count != 1 || (ss.stride_known && ss.stream_stride != strides[0]))
        ss.stride_mixed = 1;
      ss.stride_known = 1;
      ss.stream_stride = strides[0];
    endfunction

    // With one stride in every on-stride get since the last free, the source's stream has that stride, and its head
    // lies at most one stride past the farthest get. A get one stride past every earlier get then advances or jumps
    // the stream and never re-allocates it. A bump or victim choice after its G1 has an interval of its own.
    function bit keeps_stream(int s, longint line, longint stride);
      rpc_source_state ss;
      ss = sources[s];
      if (!ss.stride_known || ss.stride_mixed || ss.stream_stride != stride || !ss.front_valid)
        return 0;
      return stride > 0 ? line - ss.front_high >= stride : line - ss.front_low <= stride;
    endfunction

    function void add_candidate(int s, longint line, longint stride, longint t);
      rpc_source_state ss;
      candidate_t c;
      longint step;
      ss = sources[s];
      step = stride > 0 ? stride : -stride;
      foreach (ss.candidates[i]) begin
        longint diff;
        diff = line - ss.candidates[i].anchor;
        if (ss.candidates[i].stride == stride && ss.candidates[i].t > ss.last_free && diff % step == 0) begin
          if (ss.candidates[i].depth < depth)
            ss.candidates[i].depth = depth;
          if (stride > 0 ? diff < 0 : diff > 0)
            ss.candidates[i].anchor = line;
          return;
        end
      end
      c.anchor = line;
      c.stride = stride;
      c.t = t;
      c.depth = depth;
      ss.candidates.push_back(c);
      if (ss.candidates.size() > 24)
        void'(ss.candidates.pop_front());
    endfunction

    // descriptors

    function void get_accepted(logic [127:0] d, longint t);
      rpc_pending p;
      int opcode;
      p = new();
      p.desc = d;
      p.t_accept = t;
      opcode = int'(d[127:124]);
      p.opcode = opcode;
      if (watched.exists(int'(d[79:64])))
        watched_accept[int'(d[79:64])] = t;
      p.source = int'(d[54:48]);
      if (opcode == OP_GET) begin
        int length;
        int offset;
        longint line;
        length = int'(d[62:56]);
        offset = int'(d[5:0]);
        line = longint'(d[47:6]);
        p.line = line;
        if (length == 0 || length > 64) begin
          p.expected = ST_ERROR;
          record_get(p.source, line, t);
        end else if (offset + length > 64) begin
          p.expected = ST_MISS;
          record_get(p.source, line, t);
        end else begin
          p.expected = ST_HIT;
          get_checked(p, line, t);
        end
      end else if (opcode == OP_CFG_WRITE) begin
        p.expected = ST_WRITE_ACK;
        cfg_write(int'(d[87:80]), d[31:0], t);
      end else if (opcode == OP_CFG_READ) begin
        p.expected = ST_READ_DATA;
        cfg_read(p, int'(d[87:80]), t);
      end else begin
        p.expected = ST_ERROR;
      end
      pending.push_back(p);
    endfunction

    function void get_checked(rpc_pending p, longint line, longint t);
      int s;
      bit enabled;
      bit on_any;
      longint strides[$];
      s = p.source;
      enabled = ctrl_en && source_enabled(s);
      p.must_miss = !enabled;
      foreach (miss_windows[i])
        if (t >= miss_windows[i].t_start && t <= miss_windows[i].t_end)
          p.must_miss = 1;

      p.expect_hit = enabled && !p.must_miss && check_certain_hits && owner(line) == s;
      if (shared(line))
        shared_readers[s] = 1;

      if (debug_source == s)
        $display("debug get source %0d line %0h at %0d: enabled %0d window %0d must_miss %0d hyps %0d last %0h stride %0d",
                 s, line, t, enabled, window, p.must_miss, sources[s].hyp_count, sources[s].hyp_last[0],
                 sources[s].hyp_stride[0]);
      if (enabled) begin
        train(s, line, t, on_any, strides);
        if (on_any) begin
          replace_rec_t rr;
          foreach (strides[i])
            add_candidate(s, line, strides[i], t);
          // a re-allocation or a jump acts at the end of G3, so a read presented more than 4 edges after the get is
          // the first one after it
          rr.t = t;
          rr.line = line;
          rr.stride0 = strides[0];
          rr.stride1 = strides.size() > 1 ? strides[1] : strides[0];
          rr.jump = strides.size() == 1 && sources[s].hyp_count == 1 && keeps_stream(s, line, strides[0]);
          rr.id = rr.jump ? -1 : open_source(s, t, t + cycles(4) + period_ps / 2);
          rr.resolved = 0;
          on_stride_seen(s, strides);
          sources[s].replaces.push_back(rr);
          if (sources[s].replaces.size() > 64)
            void'(sources[s].replaces.pop_front());
          if (!alloc_sources[s]) begin
            alloc_sources[s] = 1;
            if (count_alloc_sources() > effective_capacity() && victim_interval < 0)
              victim_interval = open_global(t);
          end
        end
      end

      record_get(s, line, t);
    endfunction

    // gets that may move head, including those that do not train
    function void record_get(int s, longint line, longint t);
      get_rec_t g;
      g.line = line;
      g.t = t;
      if (!sources[s].front_valid || line > sources[s].front_high)
        sources[s].front_high = line;
      if (!sources[s].front_valid || line < sources[s].front_low)
        sources[s].front_low = line;
      sources[s].front_valid = 1;
      sources[s].gets.push_back(g);
      if (sources[s].gets.size() > 256) begin
        sources[s].gets_pruned_before = sources[s].gets[0].t;
        void'(sources[s].gets.pop_front());
      end
    endfunction

    function void cfg_write(int address, logic [31:0] value, longint t);
      if (address == REG_CTRL) begin
        if (ctrl_en && !value[0]) begin
          ctrl_en = 0;
          ctrl_interval = open_global(t);
          for (int s = 0; s < SOURCES; s++) begin
            add_retire(s, t, t + cycles(grace_cycles));
            sources[s].last_free = t;
            stream_freed(s);
            alloc_sources[s] = 0;
            read_sources[s] = 0;
          end
          stream_floor_valid = 1;
          if (victim_interval >= 0)
            close_global(victim_interval, t);
          victim_interval = -1;
        end else if (!ctrl_en && value[0]) begin
          kill_t k;
          ctrl_en = 1;
          close_global(ctrl_interval, t);
          ctrl_interval = -1;
          k.t_from = t;
          k.cutoff = t;
          global_kills.push_back(k);
        end
      end else if (address == REG_DEPTH) begin
        depth = int'(value[6:0]);
      end else if (address == REG_STRIDE_WINDOW) begin
        window = int'(value[6:0]);
      end else if (address >= REG_SRC_EN0 && address < REG_SRC_EN0 + 4) begin
        int k;
        k = address - REG_SRC_EN0;
        for (int i = 0; i < 32; i++) begin
          int s;
          s = 32 * k + i;
          if (src_en[k][i] && !value[i]) begin
            add_retire(s, t, t + cycles(grace_cycles));
            src_interval[s] = open_source(s, t);
            sources[s].last_free = t;
            sources[s].disabled_since = t;
            stream_freed(s);
            if (count_alloc_sources() > effective_capacity() || victim_interval >= 0)
              stream_floor_valid = 0;
            alloc_sources[s] = 0;
            read_sources[s] = 0;
          end else if (!src_en[k][i] && value[i]) begin
            kill_t kl;
            close_source(s, src_interval[s], t);
            src_interval[s] = -1;
            sources[s].disabled_since = NEVER;
            kl.t_from = t;
            kl.cutoff = t;
            sources[s].kills.push_back(kl);
          end
        end
        src_en[k] = value;
      end
    endfunction

    function void cfg_read(rpc_pending p, int address, longint t);
      p.address = address;
      p.mask = 32'hffff_ffff;
      case (address)
        REG_CTRL: begin
          p.has_value = 1;
          p.value = {31'd0, ctrl_en};
          p.mask = 1;
        end
        REG_DEPTH: begin
          p.has_value = 1;
          p.value = depth;
          p.mask = 'h7f;
        end
        REG_STRIDE_WINDOW: begin
          p.has_value = 1;
          p.value = window;
          p.mask = 'h7f;
        end
        REG_SRC_EN0, REG_SRC_EN0 + 1, REG_SRC_EN0 + 2, REG_SRC_EN0 + 3: begin
          p.has_value = 1;
          p.value = src_en[address - REG_SRC_EN0];
        end
        REG_STREAM_COUNT: begin
          int high;
          int low;
          p.mask = 'h3f;
          p.has_bounds = 1;
          high = count_alloc_sources();
          if (high > effective_capacity())
            high = effective_capacity();
          low = count_read_sources();
          if (low > effective_capacity())
            low = effective_capacity();
          if (!stream_floor_valid)
            low = 0;
          if (!ctrl_en)
            high = 0;
          if (low > high)
            low = high;
          p.low = low;
          p.high = high;
        end
        REG_STREAM_CAPACITY: begin
          p.mask = 'h3f;
          if (capacity > 0) begin
            p.has_value = 1;
            p.value = capacity;
          end
        end
        REG_HIT_COUNT, REG_MISS_COUNT: begin
          p.exact_counter = 1;
        end
        REG_ISSUE_COUNT: begin
          p.has_bounds = 1;
          p.low = count_upto(ev_issue, t, 1);
        end
        REG_FILL_COUNT: begin
          int n;
          p.has_bounds = 1;
          n = 0;
          foreach (fill_recs[i])
            if (fill_recs[i].t_complete + cycles(fill_margin_cycles) <= t &&
                fill_recs[i].source >= 0 &&
                clean(fill_recs[i].source, fill_recs[i].t_present, fill_recs[i].t_complete + cycles(fill_margin_cycles)))
              n++;
          p.low = n;
        end
        REG_SNOOP_MATCH_COUNT: begin
          p.has_bounds = 1;
          p.low = count_upto(ev_snoop_certain, t, 1);
        end
        REG_CPL_ERR_COUNT: begin
          p.has_bounds = 1;
          p.low = count_upto(ev_cpl_err, t, 1);
        end
        default: begin
          p.has_value = 1;
          p.value = 0;
        end
      endcase
    endfunction

    // responses

    function void response(logic [63:0] hdr, logic [511:0] data, longint t);
      rpc_pending p;
      int status;
      string who;
      total_responses++;
      if (pending.size() == 0) begin
        fail($sformatf("response with no descriptor waiting (request_id %0h status %0d)", hdr[15:0], hdr[18:16]));
        return;
      end
      p = pending.pop_front();
      status = int'(hdr[18:16]);
      last_status = status;
      last_request_id = int'(p.desc[79:64]);
      last_was_get = (p.opcode == OP_GET);
      last_latency = int'((t - p.t_accept + period_ps / 2) / period_ps);
      who = $sformatf("request_id %04h opcode %0d", p.desc[79:64], p.opcode);

      checked(5);
      if (hdr[15:0] !== p.desc[79:64])
        fail($sformatf("%s: response request_id %04h", who, hdr[15:0]));
      if (hdr[25:19] !== p.desc[54:48])
        fail($sformatf("%s: response source %0h, descriptor %0h", who, hdr[25:19], p.desc[54:48]));
      if (hdr[32:26] !== p.desc[62:56])
        fail($sformatf("%s: response length %0h, descriptor %0h", who, hdr[32:26], p.desc[62:56]));
      if (hdr[38:33] !== p.desc[5:0])
        fail($sformatf("%s: response offset %0h, descriptor %0h", who, hdr[38:33], p.desc[5:0]));
      if (hdr[63:39] !== '0)
        fail($sformatf("%s: response reserved bits %0h", who, hdr[63:39]));

      if (p.opcode == OP_GET && watched.exists(last_request_id)) begin
        watched_status[last_request_id] = status;
        watched_version[last_request_id] = int'(data[63:48]);
        watched.delete(last_request_id);
      end

      if (p.opcode == OP_GET && p.expected == ST_HIT) begin
        if (status == ST_HIT) begin
          hit_count++;
          total_hits++;
          if (p.expect_hit)
            void'(still_certain(p));
          check_hit(p, data, t, who);
          if (last_latency > max_hit_latency)
            max_hit_latency = last_latency;
        end else if (status == ST_MISS) begin
          miss_count++;
          total_misses++;
          if (p.expect_hit && still_certain(p)) begin
            certain_missed++;
            fail($sformatf("%s: source %0d line %0h missed although its fill was written and the line is in the window",
                           who, p.source, p.line));
          end
        end else
          fail($sformatf("%s: get answered with status %0d", who, status));
        return;
      end

      if (status != p.expected) begin
        fail($sformatf("%s: status %0d, expected %0d", who, status, p.expected));
        return;
      end
      if (status == ST_MISS) begin
        miss_count++;
        total_misses++;
      end
      if (status == ST_READ_DATA)
        check_read(p, data[31:0], t, who);
    endfunction

    function void check_hit(rpc_pending p, logic [511:0] data, longint t, string who);
      int version;
      int need;
      longint c;
      bit found;
      rpc_line_state ls;
      checked(4);
      if (p.must_miss) begin
        fail($sformatf("%s: source %0d line %0h hit while prefetch, its source or the snoop domain was off", who,
                       p.source, p.line));
        return;
      end
      version = int'(data[63:48]);
      if (data !== line_data(p.line, version)) begin
        fail($sformatf("%s: hit data for line %0h is not a whole host line of that address (word0 %08h word1 %08h)",
                       who, p.line, data[31:0], data[63:32]));
        return;
      end
      need = min_version(p.line, p.t_accept);
      if (version < need) begin
        fail($sformatf("%s: line %0h hit with version %0d, older than version %0d snooped before the get", who, p.line,
                       version, need));
        return;
      end
      if (owner(p.line) != p.source && !(shared(p.line) && read_by(p.source, p.line))) begin
        fail($sformatf("%s: source %0d hit on line %0h that its stream never read", who, p.source, p.line));
        return;
      end

      // a shared line may hold the copy of either stream that read it, so each delivery is judged by both sources
      c = cutoff(p.source, p.t_accept);
      found = 0;
      if (lines.exists(p.line)) begin
        ls = lines[p.line];
        foreach (ls.deliveries[i])
          if (ls.deliveries[i].version == version && ls.deliveries[i].t_present > c && ls.deliveries[i].t_complete < t &&
              (ls.deliveries[i].source == p.source || ls.deliveries[i].source < 0 ||
               ls.deliveries[i].t_present > cutoff(ls.deliveries[i].source, p.t_accept)))
            found = 1;
      end
      if (!found)
        fail($sformatf("%s: line %0h hit with version %0d, but no live read delivered it (reads before %0.3f ns are retired)",
                       who, p.line, version, real'(c) / 1000.0));
    endfunction

    function void check_read(rpc_pending p, logic [31:0] value, longint t, string who);
      longint high;
      read_values[int'(p.desc[79:64])] = int'(value);
      checked();
      if (p.address == REG_STREAM_CAPACITY && capacity <= 0) begin
        capacity = int'(value[5:0]);
        if (capacity < 1)
          fail($sformatf("%s: STREAM_CAPACITY reads %0d", who, capacity));
        return;
      end
      if (p.has_value) begin
        if ((value & p.mask) !== (p.value & p.mask))
          fail($sformatf("%s: register %02h reads %08h, expected %08h (mask %08h)", who, p.address, value, p.value,
                         p.mask));
        return;
      end
      if (p.exact_counter) begin
        int unsigned wanted;
        wanted = p.address == REG_HIT_COUNT ? hit_count : miss_count;
        if (value !== wanted)
          fail($sformatf("%s: %s reads %0d, expected %0d", who, p.address == REG_HIT_COUNT ? "HIT_COUNT" : "MISS_COUNT",
                         value, wanted));
        return;
      end
      if (p.has_bounds) begin
        case (p.address)
          REG_ISSUE_COUNT: high = count_upto(ev_issue, t, 0);
          REG_FILL_COUNT: high = count_upto(ev_fill, t, 0) - retired_fills(t);
          REG_SNOOP_MATCH_COUNT: high = count_upto(ev_snoop_accept, t, 0) - count_upto(ev_snoop_nonmatch, t, 0);
          REG_CPL_ERR_COUNT: high = count_upto(ev_cpl_err, t, 0);
          default: high = p.high;
        endcase
        if (longint'(value & p.mask) < p.low || longint'(value & p.mask) > high)
          fail($sformatf("%s: register %02h reads %0d, outside %0d to %0d", who, p.address, value & p.mask, p.low,
                         high));
      end
    endfunction

    // A re-allocation and a jump both restart the reads at the get's line plus the stride, so the first read of a
    // source after a possible re-allocation shows only whether one of them happened. Where neither did, or where the
    // stream had read nothing beyond the get's line (a jump, or an allocation that leaves the same lines to read), the
    // get no longer counts as a retire event. Where it had, the get lay behind head, and the restart proves a
    // re-allocation.
    function bit resolve_replaces(int s, longint line, longint t, output bit jumped);
      rpc_source_state ss;
      bit restart;
      bit reallocation_restart;
      ss = sources[s];
      restart = 0;
      jumped = 0;
      reallocation_restart = 0;
      foreach (ss.replaces[i]) begin
        replace_rec_t rr;
        bit same;
        rr = ss.replaces[i];
        if (rr.resolved || rr.t + cycles(4) + period_ps / 2 >= t)
          continue;
        ss.replaces[i].resolved = 1;
        if (rr.jump) begin
          if (line == rr.line + rr.stride0) begin
            restart = 1;
            jumped = 1;
          end
          continue;
        end
        same = 0;
        if (rr.stride0 == rr.stride1 && line == rr.line + rr.stride0 && replaced_for_sure(s, rr, t)) begin
          kill_t k;
          k.t_from = rr.t + 1;
          k.cutoff = rr.t + cycles(4) + period_ps / 2;
          ss.kills.push_back(k);
          replaces_certain++;
        end
        if (line == rr.line + rr.stride0 || line == rr.line + rr.stride1) begin
          longint far;
          longint step;
          bit any;
          restart = 1;
          reallocation_restart = 1;
          far = rr.line;
          any = 0;
          foreach (ss.recent_reads[j])
            if (ss.recent_read_t[j] < rr.t && (rr.stride0 > 0 ? ss.recent_reads[j] > far : ss.recent_reads[j] < far))
              any = 1;
          if (rr.stride0 == rr.stride1 && !any)
            same = 1;
        end else begin
          same = 1;
        end
        if (same)
          foreach (ss.disturb[j])
            if (ss.disturb[j].id == rr.id)
              ss.disturb[j].t_end = ss.disturb[j].t_start - 1;
      end
      jumped = jumped && !reallocation_restart;
      return restart;
    endfunction

    // the stream of the current life had read beyond the get's line and nothing else could have moved it back, so a
    // read that restarts at the get's line plus the stride proves the replacement
    function bit replaced_for_sure(int s, replace_rec_t rr, longint t);
      rpc_source_state ss;
      longint life;
      bit beyond;
      ss = sources[s];
      life = 0;
      if (rr.t <= ss.disturb_pruned_before)
        return 0;
      foreach (ss.disturb[i])
        if (ss.disturb[i].id != rr.id && ss.disturb[i].t_end >= ss.disturb[i].t_start) begin
          if (ss.disturb[i].t_end < rr.t && ss.disturb[i].t_end > life)
            life = ss.disturb[i].t_end;
          else if (ss.disturb[i].t_start <= t && ss.disturb[i].t_end >= rr.t)
            return 0;
        end
      foreach (global_disturb[i]) begin
        if (global_disturb[i].t_end < rr.t && global_disturb[i].t_end > life)
          life = global_disturb[i].t_end;
        else if (global_disturb[i].t_start <= t && global_disturb[i].t_end >= rr.t)
          return 0;
      end
      if (life == 0 || ss.recent_read_t.size() == 0 || ss.recent_read_t[0] > life)
        return 0;
      beyond = 0;
      foreach (ss.recent_reads[j])
        if (ss.recent_read_t[j] > life && ss.recent_read_t[j] < rr.t &&
            (rr.stride0 > 0 ? ss.recent_reads[j] > rr.line : ss.recent_reads[j] < rr.line))
          beyond = 1;
      return beyond;
    endfunction

    // completions accepted before t of reads that a retire event certainly reached first
    function int retired_fills(longint t);
      int n;
      n = 0;
      foreach (fill_recs[i]) begin
        int s;
        bit retired;
        s = fill_recs[i].source;
        if (s < 0 || fill_recs[i].t_complete >= t)
          continue;
        retired = 0;
        foreach (sources[s].retires[j])
          if (fill_recs[i].t_present < sources[s].retires[j].cutoff && fill_recs[i].t_complete > sources[s].retires[j].t_from)
            retired = 1;
        n += retired;
      end
      return n;
    endfunction

    function void add_retire(int s, longint t_cut, longint t_by);
      kill_t r;
      r.cutoff = t_cut;
      r.t_from = t_by;
      sources[s].retires.push_back(r);
      if (sources[s].retires.size() > 64)
        void'(sources[s].retires.pop_front());
    endfunction

    // host side

    // the read continues a stream that an on-stride get of s could have allocated
    function bit explain(int s, longint line, longint t, output longint stride, output longint fitting[$]);
      bit explained;
      explained = 0;
      stride = 0;
      fitting.delete();
      for (int i = sources[s].candidates.size() - 1; i >= 0; i--) begin
        candidate_t c;
        longint k;
        longint far;
        longint ahead;
        c = sources[s].candidates[i];
        if (c.t >= t)
          continue;
        if (c.t <= sources[s].last_free && t > sources[s].last_free + cycles(grace_cycles))
          continue;
        if ((line - c.anchor) % c.stride != 0)
          continue;
        k = (line - c.anchor) / c.stride;
        if (k < 1)
          continue;
        far = c.anchor;
        foreach (sources[s].gets[j])
          if (sources[s].gets[j].t >= c.t && sources[s].gets[j].t < t)
            if (c.stride > 0 ? sources[s].gets[j].line > far : sources[s].gets[j].line < far)
              far = sources[s].gets[j].line;
        ahead = c.stride > 0 ? line - far : far - line;
        if (ahead > longint'(c.depth + 1) * (c.stride > 0 ? c.stride : -c.stride) - 1)
          continue;
        if (!explained)
          stride = c.stride;
        explained = 1;
        fitting.push_back(c.stride);
      end
      return explained;
    endfunction

    // latest read of line by the stream of s, or -1
    function longint last_read_by(int s, longint line);
      rpc_line_state ls;
      longint best;
      best = -1;
      if (!lines.exists(line))
        return -1;
      ls = lines[line];
      foreach (ls.read_times[i])
        if (ls.read_source[i] == s && ls.read_times[i] > best)
          best = ls.read_times[i];
      return best;
    endfunction

    function bit read_by(int s, longint line);
      return last_read_by(s, line) >= 0;
    endfunction

    // the port does not say which stream presented a read of a shared line: take the source whose stream it
    // continues in order, and of those one that has not read the line yet
    function int shared_reader(longint line, longint t);
      int best;
      int best_rank;
      best = -1;
      best_rank = 0;
      for (int s = 0; s < SOURCES; s++) begin
        longint stride;
        longint fitting[$];
        longint previous;
        int rank;
        if (!shared_readers[s] || !explain(s, line, t, stride, fitting))
          continue;
        rank = 1;
        previous = last_read_by(s, line);
        if (previous < 0 || !clean(s, previous, t))
          rank += 2;
        if (sources[s].recent_reads.size() == 0)
          rank += 1;
        else
          foreach (fitting[i])
            if (line == sources[s].recent_reads[sources[s].recent_reads.size() - 1] + fitting[i])
              rank += 1;
        if (rank > best_rank) begin
          best = s;
          best_rank = rank;
        end
      end
      return best;
    endfunction

    function void read_presented(longint line, int tag, longint t);
      int s;
      bit restart;
      bit jumped;
      longint fitting[$];
      rpc_line_state ls;
      bit explained;
      longint stride;
      longint previous;
      total_reads++;
      ev_issue.push_back(t);
      checked(2);
      s = owner(line);
      if (s < 0 && shared(line))
        s = shared_reader(line, t);
      if (s < 0) begin
        fail($sformatf("read of line %0h, which no source's gets lead to", line));
        return;
      end
      if (!ctrl_en && t > sources[s].last_free + cycles(grace_cycles))
        fail($sformatf("read of line %0h while PREFETCH_EN is 0", line));
      if (!source_enabled(s) && t > sources[s].last_free + cycles(grace_cycles))
        fail($sformatf("read of line %0h for disabled source %0d", line, s));
      if (snp_in_reset && t > snp_reset_start_t + cycles(snp_reset_margin_cycles))
        fail($sformatf("read of line %0h while the snoop domain is in reset", line));

      restart = resolve_replaces(s, line, t, jumped);

      explained = explain(s, line, t, stride, fitting);
      if (!explained) begin
        fail($sformatf("read of line %0h (source %0d) is not on the stride of a stream that the gets allocated, or is beyond its depth",
                       line, s));
        if (debug_count > 0) begin
          debug_count--;
          foreach (sources[s].candidates[i])
            $display("  candidate anchor %0h stride %0d depth %0d at %0d (last free %0d)", sources[s].candidates[i].anchor,
                     sources[s].candidates[i].stride, sources[s].candidates[i].depth, sources[s].candidates[i].t,
                     sources[s].last_free);
          foreach (sources[s].gets[i])
            if (sources[s].gets[i].t > t - cycles(400))
              $display("  get %0h at %0d", sources[s].gets[i].line, sources[s].gets[i].t);
        end
      end

      // a stream reads its lines in order, one stride apart, until something moves it
      if (explained && !restart && sources[s].recent_reads.size() > 0) begin
        longint previous_line;
        longint previous_t;
        bit in_order;
        previous_line = sources[s].recent_reads[sources[s].recent_reads.size() - 1];
        previous_t = sources[s].recent_read_t[sources[s].recent_read_t.size() - 1];
        checked();
        in_order = 0;
        foreach (fitting[i])
          if (line == previous_line + fitting[i])
            in_order = 1;
        if (!in_order && clean(s, previous_t, t))
          fail($sformatf("source %0d read line %0h after line %0h with nothing in between that moves its stream (stride %0d)",
                         s, line, previous_line, stride));
      end

      // a jump keeps the generation, and within one generation next-issue only moves in the direction of the stride
      if (explained && restart && jumped && sources[s].recent_reads.size() > 0) begin
        longint previous_line;
        longint previous_t;
        previous_line = sources[s].recent_reads[sources[s].recent_reads.size() - 1];
        previous_t = sources[s].recent_read_t[sources[s].recent_read_t.size() - 1];
        checked();
        if ((stride > 0 ? line <= previous_line : line >= previous_line) && clean(s, previous_t, t))
          fail($sformatf("source %0d read line %0h after line %0h, behind it, when a get jumped its stream (stride %0d)",
                         s, line, previous_line, stride));
      end

      ls = line_state(line);
      previous = last_read_by(s, line);
      if (previous >= 0 && clean(s, previous, t))
        fail($sformatf("line %0h read again without a snoop, reset or replacement since its read at %0.3f ns", line,
                       real'(previous) / 1000.0));
      ls.read_times.push_back(t);
      ls.read_source.push_back(s);
      if (ls.read_times.size() > 8) begin
        void'(ls.read_times.pop_front());
        void'(ls.read_source.pop_front());
      end
      if (explained)
        ls.read_stride = stride;
      slot_event(line, t);
      sources[s].reads++;
      read_order.push_back(s);
      sources[s].recent_reads.push_back(line);
      sources[s].recent_read_t.push_back(t);
      if (sources[s].recent_reads.size() > 256) begin
        void'(sources[s].recent_reads.pop_front());
        void'(sources[s].recent_read_t.pop_front());
      end
      if (t > sources[s].last_free + cycles(grace_cycles))
        read_sources[s] = 1;
      out_valid[tag] = 1;
      out_line[tag] = line;
      out_t[tag] = t;
      out_source[tag] = s;
    endfunction

    function void completion(int tag, bit err, logic [511:0] data, longint t);
      longint line;
      int version;
      delivery_t dv;
      fill_rec_t fr;
      rpc_line_state ls;
      if (!out_valid[tag] || err) begin
        ev_cpl_err.push_back(t);
        if (out_valid[tag])
          out_valid[tag] = 0;
        return;
      end
      out_valid[tag] = 0;
      line = out_line[tag];
      version = int'(data[63:48]);
      if (data !== line_data(line, version)) begin
        fail($sformatf("bench host returned a malformed line %0h", line));
        return;
      end
      ls = line_state(line);
      dv.version = version;
      dv.t_present = out_t[tag];
      dv.t_complete = t;
      dv.source = out_source[tag];
      ls.deliveries.push_back(dv);
      if (ls.deliveries.size() > 16)
        void'(ls.deliveries.pop_front());
      ev_fill.push_back(t);
      fr.t_present = out_t[tag];
      fr.t_complete = t;
      fr.source = out_source[tag];
      fill_recs.push_back(fr);
      slot_event(line, t);
      total_good_completions++;
    endfunction

    function bit tag_outstanding(int tag);
      return out_valid[tag];
    endfunction

    // host memory

    function void mem_write(longint line, longint t);
      rpc_line_state ls;
      write_rec_t w;
      ls = line_state(line);
      ls.version++;
      w.version = ls.version;
      w.t_write = t;
      w.t_snoop = NEVER;
      ls.writes.push_back(w);
      if (ls.writes.size() > 64)
        void'(ls.writes.pop_front());
    endfunction

    function void add_old_window(longint line, longint t_from, longint t_to, int version);
      old_window_t w;
      w.line = line;
      w.t_from = t_from;
      w.t_to = t_to;
      w.version = version;
      old_windows.push_back(w);
    endfunction

    // version that the bridge returns for a read presented at t
    function int host_version(longint line, longint t);
      rpc_line_state ls;
      int newest;
      int guaranteed;
      if (!lines.exists(line))
        return 0;
      foreach (old_windows[i])
        if (old_windows[i].line == line && t >= old_windows[i].t_from && t <= old_windows[i].t_to)
          return old_windows[i].version;
      ls = lines[line];
      newest = 0;
      guaranteed = 0;
      foreach (ls.writes[i]) begin
        if (ls.writes[i].t_write <= t && ls.writes[i].version > newest)
          newest = ls.writes[i].version;
        if (ls.writes[i].t_snoop <= t && ls.writes[i].version > guaranteed)
          guaranteed = ls.writes[i].version;
      end
      if (ls.writes.size() > 0 && ls.writes[0].version > 1 && guaranteed == 0)
        guaranteed = ls.writes[0].version - 1;
      return rng.percent(old_data_percent) ? guaranteed : newest;
    endfunction

    function int current_version(longint line);
      if (!lines.exists(line))
        return 0;
      return lines[line].version;
    endfunction

    // snoops

    function void snoop_accepted(longint line, longint t);
      rpc_snoop_rec r;
      rpc_line_state ls;
      r = new();
      r.id = next_id++;
      r.line = line;
      r.source = owner(line);
      r.t_accept = t;
      r.t_done = NEVER;
      ls = line_state(line);
      r.version = ls.version;
      foreach (ls.writes[i])
        if (ls.writes[i].t_snoop == NEVER)
          ls.writes[i].t_snoop = t;
      snoops.push_back(r);
      snoops_accepted++;
      ev_snoop_accept.push_back(t);
      r.shared = shared(line);
      if (r.shared) begin
        for (int s = 0; s < SOURCES; s++)
          if (shared_readers[s])
            open_shared(s, r.id, t);
      end else if (r.source < 0) begin
        r.certain_nonmatch = 1;
        ev_snoop_nonmatch.push_back(t);
      end else begin
        interval_t iv;
        iv.t_start = t;
        iv.t_end = NEVER;
        iv.id = r.id;
        sources[r.source].disturb.push_back(iv);
      end
    endfunction

    // a snoop of a shared line may bump the stream of every source that reads such lines
    function void open_shared(int s, int id, longint t);
      interval_t iv;
      iv.t_start = t;
      iv.t_end = NEVER;
      iv.id = id;
      sources[s].disturb.push_back(iv);
    endfunction

    function void close_shared(int id, longint t);
      for (int s = 0; s < SOURCES; s++)
        if (shared_readers[s])
          close_source(s, id, t);
    endfunction

    function void snoop_done(longint t);
      rpc_snoop_rec r;
      rpc_line_state ls;
      snoop_mark_t m;
      checked();
      if (snoops.size() == 0) begin
        fail("snp_done with no accepted snoop waiting");
        return;
      end
      r = snoops.pop_front();
      r.t_done = t;
      snoops_done++;
      m.t_done = t;
      m.version = r.version;
      ls = line_state(r.line);
      ls.snoops.push_back(m);
      if (r.shared)
        close_shared(r.id, t);
      if (r.source >= 0) begin
        int s;
        longint t_read;
        s = r.source;
        close_source(s, r.id, t);
        t_read = read_before(r.line, r.t_accept);
        if (t_read >= 0 && clean(s, t_read, t, r.id) &&
            consumer_behind(s, r.line, lines[r.line].read_stride, t_read, t + 1)) begin
          kill_t k;
          r.certain_match = 1;
          snoops_certain++;
          ev_snoop_certain.push_back(t);
          k.t_from = t;
          k.cutoff = r.t_accept;
          sources[s].kills.push_back(k);
          add_retire(s, r.t_accept, t);
        end else if (core_in_reset && core_reset_start_t + cycles(4) < r.t_accept ||
                     !ctrl_en && sources[s].last_free + cycles(grace_cycles) < r.t_accept ||
                     !source_enabled(s) && sources[s].last_free + cycles(grace_cycles) < r.t_accept) begin
          r.certain_nonmatch = 1;
          ev_snoop_nonmatch.push_back(r.t_accept);
        end
      end
    endfunction

    function int snoops_waiting();
      return snoops.size();
    endfunction

    // resets

    function void core_reset_start(longint t);
      core_in_reset = 1;
      core_reset_start_t = t;
      core_reset_interval = open_global(t);
      clear_core_state(t);
    endfunction

    function void core_reset_end(longint t);
      kill_t k;
      core_in_reset = 0;
      close_global(core_reset_interval, t + cycles(8));
      k.t_from = t;
      k.cutoff = t;
      global_kills.push_back(k);
      clear_core_state(t);
    endfunction

    function void snp_reset_start(longint t);
      interval_t w;
      snp_in_reset = 1;
      snp_reset_start_t = t;
      snp_reset_interval = open_global(t);
      w.t_start = t + cycles(snp_reset_margin_cycles);
      w.t_end = NEVER;
      w.id = next_id++;
      miss_windows.push_back(w);
      snp_reset_window = w.id;
    endfunction

    // snoops still waiting when the snoop port closes are dropped without snp_done
    function void snp_reset_drop(longint t);
      while (snoops.size() > 0) begin
        rpc_snoop_rec r;
        r = snoops.pop_front();
        if (r.source >= 0)
          close_source(r.source, r.id, t);
        if (r.shared)
          close_shared(r.id, t);
      end
    endfunction

    function void snp_reset_end(longint t);
      kill_t k;
      snp_in_reset = 0;
      close_global(snp_reset_interval, t + cycles(snp_reset_margin_cycles));
      foreach (miss_windows[i])
        if (miss_windows[i].id == snp_reset_window)
          miss_windows[i].t_end = t;
      k.t_from = snp_reset_start_t + cycles(snp_reset_margin_cycles);
      k.cutoff = t;
      global_kills.push_back(k);
    endfunction

    // bench queries

    function int reads_of(int s);
      return sources[s].reads;
    endfunction

    function int pending_count();
      return pending.size();
    endfunction

    function int outstanding_reads();
      int n;
      n = 0;
      for (int g = 0; g < TAGS; g++)
        n += out_valid[g];
      return n;
    endfunction
  endclass

  rpc_ref_model sb;

endpackage
