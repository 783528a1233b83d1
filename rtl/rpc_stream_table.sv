module rpc_stream_table
  import rpc_pkg::*;
#(
  parameter int NUM_STREAMS = 32,
  localparam int STREAM_W = $clog2(NUM_STREAMS),
  localparam int SNOOP_COPIES = (NUM_STREAMS + SNOOP_GROUP - 1) / SNOOP_GROUP
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   snoop_rst_n,
  input  logic                   scan_en,

  input  logic                   g1_advance,
  input  logic [SOURCE_W-1:0]    g1_source,

  input  logic                   g2_valid,
  input  logic [LINE_W-1:0]      g2_line,
  input  logic [SOURCE_W-1:0]    g2_source,
  input  logic [STRIDE_W-1:0]    g2_stride,

  input  logic                   g3_lookup,
  input  logic                   g3_enabled,
  input  logic                   g3_train,
  input  logic [SOURCE_W-1:0]    g3_source,
  input  logic [DEPTH_W-1:0]     g3_depth,
  input  logic                   g3_on_stride,
  input  logic [STRIDE_W-1:0]    g3_stride,
  input  logic [LINE_W-1:0]      g3_alloc_head,
  input  logic                   g3_alloc_outside,
  input  logic                   g3_in_window,
  input  logic                   g3_write,
  input  logic [DESC_REG_W-1:0]  g3_reg,
  input  logic [31:0]            g3_write_data,

  input  logic [SNOOP_COPIES-1:0] snoop_valid,
  input  logic [LINE_W-1:0]      snoop_line [SNOOP_COPIES],

  input  logic [NUM_STREAMS-1:0] grant,
  output logic [NUM_STREAMS-1:0] eligible,
  output logic [LINE_W-1:0]      issue_line,
  output logic [GEN_W-1:0]       issue_gen,

  output logic                   g3_stream_valid,
  output logic [STREAM_W-1:0]    g3_stream,
  output logic                   g3_head_below,
  output logic                   g3_next_above,
  output logic [GEN_W-1:0]       g3_gen,
  output logic                   snoop_reset_active,

  output logic [NUM_STREAMS-1:0] retire,
  output logic                   flush,
  output logic [5:0]             stream_count,
  output logic                   count_snoop_match
);

  localparam int N = NUM_STREAMS;

  logic reset;
  logic snoop_reset;
  logic snoop_reset_last;
  logic issue_block;

  // issue_block equals snoop_reset_active or reset, from one register to keep the arbiter's start early
  always_ff @(posedge clk) begin
    reset <= !rst_n;
    snoop_reset <= !snoop_rst_n;
    snoop_reset_last <= snoop_reset;
    issue_block <= !rst_n || !snoop_rst_n || snoop_reset;
  end

  // a snoop-domain reset bumps every stream when it takes the core half and again when it leaves
  logic bump_all;

  assign snoop_reset_active = snoop_reset || snoop_reset_last;
  assign bump_all = snoop_reset != snoop_reset_last;

  // entries
  logic [N-1:0]        valid;
  logic [N-1:0]        ready;
  logic [SOURCE_W-1:0] source [N];
  logic [LINE_W-1:0]   low [N];
  logic [LINE_W-1:0]   high [N];
  logic [STRIDE_W-1:0] stride [N];
  logic [LIMIT_W-1:0]  limit [N];
  logic [GEN_W-1:0]    gen [N];

  // per-entry views: the window is kept as low and high bounds, head is the low one for a positive stride
  logic [N-1:0]        negative;
  logic [LINE_W-1:0]   next [N];
  logic [LINE_W-1:0]   next_plus [N];
  logic [N-1:0]        at_end;
  logic [N-1:0]        exhausted;
  logic [N-1:0]        room;
  logic [N-1:0]        room_after_issue;
  logic [N-1:0]        match;
  logic [N-1:0]        own1;
  logic [N-1:0]        own3;

  for (genvar e = 0; e < N; e++) begin : g_view
    localparam int COPY = e / SNOOP_GROUP;

    logic [LIMIT_W-1:0]  span;
    logic [STRIDE_W-2:0] magnitude;
    logic [STRIDE_W:0]   low_sum;

    assign negative[e] = stride[e][STRIDE_W-1];
    assign next[e] = negative[e] ? low[e] : high[e];
    assign next_plus[e] = next[e] + {{(LINE_W-STRIDE_W){stride[e][STRIDE_W-1]}}, stride[e]};

    // an issue whose step would leave the line address space is the stream's last, and next-issue stays on it.
    // a stride moves at most 2^(STRIDE_W-1) lines, so the step leaves the space only from next-issue's last block
    // of that many lines at either end: the bits above the block are all ones (upward) or all zeros (downward), and
    // the sum of the bits inside the block and the stride carries out of it. this is the carry of the full add,
    // taken without the carry chain through the upper bits.
    assign low_sum = {2'b00, next[e][STRIDE_W-2:0]} + {stride[e][STRIDE_W-1], stride[e]};
    assign at_end[e] = negative[e] ? ((~|low[e][LINE_W-1:STRIDE_W-1]) && low_sum[STRIDE_W])
                                   : ((&high[e][LINE_W-1:STRIDE_W-1]) && low_sum[STRIDE_W-1]);
    assign magnitude = negative[e] ? -stride[e][STRIDE_W-2:0] : stride[e][STRIDE_W-2:0];
    assign span = high[e][LIMIT_W-1:0] - low[e][LIMIT_W-1:0];
    assign room[e] = span < limit[e];
    assign room_after_issue[e] = ({1'b0, span} + {{(LIMIT_W-STRIDE_W+2){1'b0}}, magnitude}) < {1'b0, limit[e]};

    // snoop compare from head up to and including next-issue
    assign match[e] = snoop_valid[COPY] && valid[e] && (low[e] <= snoop_line[COPY]) && (snoop_line[COPY] <= high[e]);

    assign own1[e] = valid[e] && (source[e] == g1_source);
    assign own3[e] = valid[e] && (source[e] == g3_source);
  end

  // G3 decisions
  logic                has_line;
  logic                advance;
  logic                jump;
  logic                allocate;
  logic [N-1:0]        free_entries;
  logic [N-1:0]        first_free;
  logic [N-1:0]        victim;
  logic [N-1:0]        target;
  logic [STREAM_W-1:0] victim_index;
  logic [STREAM_W-1:0] target_index;
  logic [LINE_W-1:0]   new_head;
  logic [LINE_W-1:0]   next_or_jump;
  logic [STRIDE_W-2:0] alloc_magnitude;
  logic [LIMIT_W-1:0]  alloc_limit;
  logic [GEN_W-1:0]    alloc_gen;

  // G3 stream view registers, declared here for the decisions below
  logic [N-1:0]        sel3;
  logic                adopt3;
  logic                stale3;
  logic                valid3;
  logic                negative3;
  logic [STREAM_W-1:0] index3;
  logic                head_below3;
  logic                next_above3;
  logic                at_next3;
  logic [LINE_W-1:0]   next3;
  logic [LINE_W-1:0]   next_plus3;
  logic                issued3;
  logic                beyond3;
  logic                stride_match3;
  logic [LINE_W-1:0]   line_plus3;
  logic                outside3;
  logic [GEN_W-1:0]    gen3;
  logic                stale;
  logic                line_plus_nearer;

  assign stale = stale3 || ((|(retire & sel3)) && !adopt3);
  assign g3_stream_valid = valid3 && !stale;
  assign g3_stream = index3;
  assign g3_head_below = head_below3;
  assign g3_next_above = next_above3;
  assign g3_gen = gen3;

  // head moves to the line after the get, or to next-issue if that is nearer
  // a get at next-issue stays on its stream and moves head there, so a consumer that has caught up does not re-allocate
  assign has_line = g3_in_window || (g3_stream_valid && at_next3);
  assign advance = g3_lookup && g3_enabled && has_line;
  // both compares run in parallel and the issue of the last edge only selects
  logic nearer_than_next;
  logic nearer_than_next_plus;

  assign nearer_than_next = !outside3 && (negative3 ? (line_plus3 > next3) : (line_plus3 < next3));
  assign nearer_than_next_plus = !outside3 && (negative3 ? (line_plus3 > next_plus3) : (line_plus3 < next_plus3));
  assign line_plus_nearer = issued3 ? nearer_than_next_plus : nearer_than_next;

  // a jump moves head to line_plus3 as well, selected on the inner leg because jump settles before the compare
  assign next_or_jump = jump ? line_plus3 : (issued3 ? next_plus3 : next3);
  assign new_head = line_plus_nearer ? line_plus3 : next_or_jump;

  // a get on its stream's stride beyond next-issue jumps the stream instead of re-allocating it.
  // the stride compare is made at G2 and registered, to keep it off the window gate enables.
  // neither is made when the line plus the stride lies outside the line address space
  assign jump = g3_train && g3_on_stride && g3_stream_valid && beyond3 && stride_match3 && !outside3;
  assign allocate = g3_train && g3_on_stride && !has_line && !jump && !g3_alloc_outside;
  assign free_entries = ~valid;

  always_comb begin
    logic seen;

    seen = 1'b0;
    for (int e = 0; e < N; e++) begin
      first_free[e] = free_entries[e] && !seen;
      seen = seen || free_entries[e];
    end
    for (int e = 0; e < N; e++) begin
      victim[e] = (victim_index == STREAM_W'(e));
    end
  end

  // the source's own stream is replaced, else a free entry is used, else the victim
  always_comb begin
    if (|own3) begin
      target = own3;
    end else if (|free_entries) begin
      target = first_free;
    end else begin
      target = victim;
    end
    target_index = '0;
    alloc_gen = '0;
    for (int e = 0; e < N; e++) begin
      if (target[e]) begin
        target_index = target_index | STREAM_W'(e);
        alloc_gen = alloc_gen | (gen[e] + 1'b1);
      end
    end
  end

  assign alloc_magnitude = g3_stride[STRIDE_W-1] ? -g3_stride[STRIDE_W-2:0] : g3_stride[STRIDE_W-2:0];
  assign alloc_limit = g3_depth * alloc_magnitude;

  always_ff @(posedge clk) begin
    if (reset) begin
      victim_index <= '0;
    end else if (allocate && !(|own3) && !(|free_entries)) begin
      victim_index <= (victim_index == STREAM_W'(N - 1)) ? '0 : victim_index + 1'b1;
    end
  end

  // frees by a configuration write, once every older get has passed G3
  logic [N-1:0] config_free;

  for (genvar e = 0; e < N; e++) begin : g_free
    logic source_disabled;

    assign source_disabled = (g3_reg[7:2] == REG_SRC_EN0[7:2]) && (source[e][6:5] == g3_reg[1:0]) && !g3_write_data[source[e][4:0]];
    assign config_free[e] = g3_write && valid[e] && (((g3_reg == REG_CTRL) && !g3_write_data[0]) || source_disabled);
  end

  // entry update
  logic [N-1:0] allocated;
  logic [N-1:0] bumped;
  logic [N-1:0] moved;
  logic [N-1:0] jumped;
  logic [N-1:0] event_now;
  logic [N-1:0] wrapped;

  assign allocated = allocate ? target : '0;
  assign bumped = valid & (match | {N{bump_all}}) & ~config_free;
  assign moved = (advance || jump) ? sel3 : '0;
  assign jumped = jump ? sel3 : '0;
  assign event_now = config_free | allocated | bumped;

  for (genvar e = 0; e < N; e++) begin : g_entry
    logic gen_step;
    logic window_change;
    logic window_gclk;
    logic alloc_gclk;
    logic [LINE_W-1:0]   low_q;
    logic [LINE_W-1:0]   high_q;
    logic [SOURCE_W-1:0] source_q;
    logic [STRIDE_W-1:0] stride_q;
    logic [LIMIT_W-1:0]  limit_q;
    logic [GEN_W-1:0]    gen_q;

    assign low[e] = low_q;
    assign high[e] = high_q;
    assign source[e] = source_q;
    assign stride[e] = stride_q;
    assign limit[e] = limit_q;
    assign gen[e] = gen_q;

    assign gen_step = allocated[e] || bumped[e];
    assign wrapped[e] = gen_step && (gen[e] == '1);
    assign window_change = gen_step || grant[e] || moved[e];

    always_ff @(posedge clk) begin
      if (reset) begin
        valid[e] <= 1'b0;
        ready[e] <= 1'b0;
        exhausted[e] <= 1'b0;
        gen_q <= '0;
      end else begin
        if (gen_step) begin
          gen_q <= gen_q + 1'b1;
        end
        if (config_free[e]) begin
          valid[e] <= 1'b0;
        end else if (allocated[e]) begin
          valid[e] <= 1'b1;
        end
        if (allocated[e] || bumped[e] || jumped[e]) begin
          exhausted[e] <= 1'b0;
        end else if (grant[e]) begin
          exhausted[e] <= at_end[e];
        end
        if (config_free[e]) begin
          ready[e] <= 1'b0;
        end else if (allocated[e]) begin
          ready[e] <= (alloc_limit != '0);
        end else if (bumped[e]) begin
          ready[e] <= (limit[e] != '0);
        end else begin
          ready[e] <= valid[e] && (grant[e] ? room_after_issue[e] : room[e]);
        end
      end
    end

    rpc_clock_gate u_window_gate (
      .clk     (clk),
      .enable  (window_change),
      .scan_en (scan_en),
      .gclk    (window_gclk)
    );

    // a bump wins over an issue, a head advance and a jump at the same edge, and a jump's next-issue over an issue's
    always_ff @(posedge window_gclk) begin
      if (allocated[e]) begin
        low_q <= g3_alloc_head;
        high_q <= g3_alloc_head;
      end else if (bumped[e]) begin
        if (negative[e]) begin
          low_q <= high[e];
        end else begin
          high_q <= low[e];
        end
      end else begin
        if (grant[e] && !at_end[e]) begin
          if (negative[e]) begin
            low_q <= next_plus[e];
          end else begin
            high_q <= next_plus[e];
          end
        end
        if (moved[e]) begin
          if (negative[e] || jumped[e]) begin
            high_q <= new_head;
          end
          if (!negative[e] || jumped[e]) begin
            low_q <= new_head;
          end
        end
      end
    end

    rpc_clock_gate u_alloc_gate (
      .clk     (clk),
      .enable  (allocated[e]),
      .scan_en (scan_en),
      .gclk    (alloc_gclk)
    );

    always_ff @(posedge alloc_gclk) begin
      source_q <= g3_source;
      stride_q <= g3_stride;
      limit_q <= alloc_limit;
    end
  end

  // retire and flush act on reads, fills and line-valid flops in the cycle after the event
  logic [N-1:0] matched;

  always_ff @(posedge clk) begin
    if (reset) begin
      retire <= '0;
      flush <= 1'b0;
      matched <= '0;
      count_snoop_match <= 1'b0;
    end else begin
      retire <= event_now;
      flush <= |wrapped;
      matched <= match;
      count_snoop_match <= |matched;
    end
  end

  // the issue mask holds every stream retired at the last edge
  assign eligible = issue_block ? '0 : (ready & ~retire & ~exhausted);

  always_comb begin
    issue_line = '0;
    issue_gen = '0;
    for (int e = 0; e < N; e++) begin
      issue_line = issue_line | (grant[e] ? next[e] : '0);
      issue_gen = issue_gen | (grant[e] ? gen[e] : '0);
    end
  end

  // stream count
  logic [5:0] valid_count;

  always_comb begin
    valid_count = '0;
    for (int e = 0; e < N; e++) begin
      valid_count = valid_count + 6'(valid[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_count <= '0;
    end else begin
      stream_count <= valid_count;
    end
  end

  // G2: stream found at G1, or an allocation of the same source adopted at the end of G1
  logic [N-1:0]        sel2;
  logic [N-1:0]        sel2_low;
  logic [N-1:0]        sel2_high;
  logic                adopt2;
  logic [STRIDE_W-1:0] stride2;
  logic                adopt_at_g1;
  logic                adopt_at_g2;
  logic [STRIDE_W-1:0] own_stride1;

  assign adopt_at_g1 = allocate && (g3_source == g1_source);
  assign adopt_at_g2 = allocate && (g3_source == g2_source);

  always_comb begin
    own_stride1 = '0;
    for (int e = 0; e < N; e++) begin
      if (own1[e]) begin
        own_stride1 = own_stride1 | stride[e];
      end
    end
  end

  // sel2 is built three times, for the low and high bound selects and for the rest, and marked keep so that
  // synthesis does not merge the copies
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      sel2 <= '0;
      sel2_low <= '0;
      sel2_high <= '0;
      adopt2 <= 1'b0;
    end else if (g1_advance) begin
      sel2 <= adopt_at_g1 ? target : own1;
      sel2_low <= adopt_at_g1 ? target : own1;
      sel2_high <= adopt_at_g1 ? target : own1;
      adopt2 <= adopt_at_g1;
    end
  end

  // the stride is taken at G1 so that the G2 adds start from a flop, and an entry's stride only changes at an
  // allocation, which is either adopted here or makes the G2 view stale
  always_ff @(posedge clk) begin
    if (g1_advance) begin
      stride2 <= adopt_at_g1 ? g3_stride : own_stride1;
    end
  end

  logic                stale2;
  logic                valid2;
  logic [LINE_W-1:0]   low2;
  logic [LINE_W-1:0]   high2;
  logic [GEN_W-1:0]    gen2;
  logic [STREAM_W-1:0] index2;
  logic                negative2;
  logic [LINE_W-1:0]   head2;
  logic [LINE_W-1:0]   next2;
  logic                issued2;
  logic                same_stream;

  always_comb begin
    valid2 = 1'b0;
    low2 = '0;
    high2 = '0;
    gen2 = '0;
    index2 = '0;
    for (int e = 0; e < N; e++) begin
      if (sel2[e]) begin
        valid2 = valid2 | valid[e];
        gen2 = gen2 | gen[e];
        index2 = index2 | STREAM_W'(e);
      end
      if (sel2_low[e]) begin
        low2 = low2 | low[e];
      end
      if (sel2_high[e]) begin
        high2 = high2 | high[e];
      end
    end
  end

  assign stale2 = (|(retire & sel2)) && !adopt2;
  assign negative2 = stride2[STRIDE_W-1];
  assign head2 = negative2 ? high2 : low2;
  assign next2 = negative2 ? low2 : high2;
  assign issued2 = |(grant & ~at_end & sel2);
  assign same_stream = |(sel2 & sel3);

  // window bounds of the G2 get, compared a cycle early with every value that head and next-issue can take at G3
  function automatic logic line_at_or_past(input logic backward, input logic [LINE_W-1:0] bound,
                                           input logic [LINE_W-1:0] line);
    return backward ? (line <= bound) : (bound <= line);
  endfunction

  function automatic logic line_short_of(input logic backward, input logic [LINE_W-1:0] bound,
                                         input logic [LINE_W-1:0] line);
    return backward ? (bound < line) : (line < bound);
  endfunction

  logic [LINE_W-1:0] next_plus2;
  logic [LINE_W+1:0] line_less_stride;
  logic              head_below_head;
  logic              head_below_line_plus;
  logic              head_below_next;
  logic              head_below_next_plus;
  logic              head_below_advanced;
  logic              next_above_next;
  logic              next_above_next_plus;
  logic              at_next;
  logic              at_next_plus;
  logic              at_line_plus;
  logic              beyond_next;
  logic              beyond_next_plus;
  logic              older_jump;

  assign next_plus2 = next2 + {{(LINE_W-STRIDE_W){stride2[STRIDE_W-1]}}, stride2};
  assign head_below_head = line_at_or_past(negative2, head2, g2_line);
  assign head_below_line_plus = line_at_or_past(negative2, line_plus3, g2_line);
  assign head_below_next = line_at_or_past(negative2, next3, g2_line);
  assign head_below_next_plus = line_at_or_past(negative2, next_plus3, g2_line);
  assign next_above_next = line_short_of(negative2, next2, g2_line);

  // the line less the stride is compared with next-issue to keep the add off the select, with two bits of headroom
  assign line_less_stride = {2'b00, g2_line} - {{(LINE_W-STRIDE_W+2){stride2[STRIDE_W-1]}}, stride2};
  assign next_above_next_plus = negative2 ? ($signed({2'b00, next2}) < $signed(line_less_stride))
                                          : ($signed(line_less_stride) < $signed({2'b00, next2}));
  assign at_next = (g2_line == next2);
  assign at_next_plus = (line_less_stride[LINE_W-1:0] == next2);
  assign beyond_next = !next_above_next && !at_next;
  assign beyond_next_plus = !next_above_next_plus && !at_next_plus;

  // an older get that jumps the stream at the end of G2 leaves head and next-issue both at its line plus the stride
  assign older_jump = jump && same_stream;
  assign at_line_plus = (g2_line == line_plus3);

  // the same choice as new_head, applied to the compare results
  assign head_below_advanced = line_plus_nearer ? head_below_line_plus
                             : (issued3 ? head_below_next_plus : head_below_next);

  // G3 stream view, exact for the cycle in which the get is checked
  logic g3_gclk;

  always_ff @(posedge clk) begin
    if (reset) begin
      sel3 <= '0;
      adopt3 <= 1'b0;
      stale3 <= 1'b0;
      valid3 <= 1'b0;
      issued3 <= 1'b0;
    end else if (g2_valid) begin
      if (adopt_at_g2) begin
        sel3 <= target;
        adopt3 <= 1'b1;
        stale3 <= 1'b0;
        valid3 <= 1'b1;
        issued3 <= 1'b0;
      end else begin
        sel3 <= sel2;
        adopt3 <= 1'b0;
        stale3 <= stale2;
        valid3 <= valid2;
        issued3 <= issued2 && !older_jump;
      end
    end else begin
      valid3 <= 1'b0;
    end
  end

  rpc_clock_gate u_g3_gate (
    .clk     (clk),
    .enable  (g2_valid),
    .scan_en (scan_en),
    .gclk    (g3_gclk)
  );

  // an adopted stream's window is empty, so its line plus the stride is set to next-issue and head can only move there
  // a younger get on stride lies one stride after the allocating get, at the adopted next-issue, so it never jumps
  always_ff @(posedge g3_gclk) begin
    if (adopt_at_g2) begin
      line_plus3 <= g3_alloc_head;
      outside3 <= 1'b0;
      index3 <= target_index;
      negative3 <= g3_stride[STRIDE_W-1];
      stride_match3 <= 1'b0;
      head_below3 <= 1'b0;
      next_above3 <= 1'b0;
      at_next3 <= (g2_line == g3_alloc_head);
      beyond3 <= 1'b0;
      next3 <= g3_alloc_head;
      next_plus3 <= g3_alloc_head;
      gen3 <= alloc_gen;
    end else begin
      {outside3, line_plus3} <= {1'b0, g2_line} + {{(LINE_W-STRIDE_W+1){stride2[STRIDE_W-1]}}, stride2};
      index3 <= index2;
      negative3 <= negative2;
      stride_match3 <= (g2_stride == stride2);
      head_below3 <= older_jump ? head_below_line_plus
                   : ((advance && same_stream) ? head_below_advanced : head_below_head);
      next_above3 <= older_jump ? 1'b0 : (issued2 ? next_above_next_plus : next_above_next);
      at_next3 <= older_jump ? at_line_plus : (issued2 ? at_next_plus : at_next);
      beyond3 <= older_jump ? (head_below_line_plus && !at_line_plus)
               : (issued2 ? beyond_next_plus : beyond_next);
      next3 <= older_jump ? line_plus3 : next2;
      next_plus3 <= next_plus2;
      gen3 <= gen2;
    end
  end

  // checks
  logic [N-1:0]        window_inverted;
  logic [LINE_W-1:0]   next_of_sel3;
  logic [STRIDE_W-1:0] stride_of_sel2;

  for (genvar e = 0; e < N; e++) begin : g_check
    assign window_inverted[e] = valid[e] && (low[e] > high[e]);

    // a jump steps no generation, retires nothing and leaves head and next-issue at the line plus the stride
    assert property (@(posedge clk) disable iff (reset || !rst_n)
                     $past(jumped[e] && !bumped[e]) |-> ((gen[e] == $past(gen[e])) && !retire[e]
                                                         && (low[e] == $past(g3_alloc_head))
                                                         && (high[e] == $past(g3_alloc_head))));
  end

  always_comb begin
    next_of_sel3 = '0;
    stride_of_sel2 = '0;
    for (int e = 0; e < N; e++) begin
      if (sel3[e]) begin
        next_of_sel3 = next_of_sel3 | next[e];
      end
      if (sel2[e]) begin
        stride_of_sel2 = stride_of_sel2 | stride[e];
      end
    end
  end

  // a get at its stream's next-issue never re-allocates the stream
  assert property (@(posedge clk) disable iff (reset || !rst_n)
                   (g3_stream_valid && $past(g2_valid) && ($past(g2_line) == next_of_sel3)) |-> !allocate);

  // the stride taken at G1 is that of the G2 stream
  assert property (@(posedge clk) disable iff (reset || !rst_n)
                   (g2_valid && valid2 && !stale2) |-> (stride2 == stride_of_sel2));

  // a snoop that matches a stream blocks that stream's issue in the next cycle
  assert property (@(posedge clk) disable iff (reset || !rst_n) !(|($past(match) & grant)));

  // head never passes next-issue
  assert property (@(posedge clk) disable iff (reset || !rst_n) window_inverted == '0);

  // a stream that has issued the last line before an end of the line address space issues no more
  assert property (@(posedge clk) disable iff (reset || !rst_n) (grant & exhausted) == '0);

  // one stream per source
  assert property (@(posedge clk) disable iff (reset || !rst_n) (own3 & (own3 - 1'b1)) == '0);

endmodule
