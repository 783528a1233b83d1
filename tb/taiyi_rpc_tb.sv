`timescale 1ns/1ps

module taiyi_rpc_tb #(
  parameter int NUM_STREAMS = 24
);
  import rpc_ref_model_pkg::*;

  logic         clk_core = 0;
  logic         clk_snp = 0;
  logic         rst_core_n = 1;
  logic         rst_snp_n = 1;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  logic         get_valid;
  logic         get_ready;
  logic [127:0] get_data;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [511:0] rsp_data;
  logic [63:0]  rsp_hdr;
  logic         hrq_valid;
  logic [95:0]  hrq_data;
  logic         hrq_credit;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [5:0]   cpl_tag;
  logic         cpl_err;
  logic [511:0] cpl_data;
  logic         snp_valid;
  logic         snp_ready;
  logic [41:0]  snp_addr;
  logic         snp_done;

  taiyi_rpc dut (
    .clk_core   (clk_core),
    .clk_snp    (clk_snp),
    .rst_core_n (rst_core_n),
    .rst_snp_n  (rst_snp_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .get_valid  (get_valid),
    .get_ready  (get_ready),
    .get_data   (get_data),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_data   (rsp_data),
    .rsp_hdr    (rsp_hdr),
    .hrq_valid  (hrq_valid),
    .hrq_data   (hrq_data),
    .hrq_credit (hrq_credit),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (cpl_ready),
    .cpl_tag    (cpl_tag),
    .cpl_err    (cpl_err),
    .cpl_data   (cpl_data),
    .snp_valid  (snp_valid),
    .snp_ready  (snp_ready),
    .snp_addr   (snp_addr),
    .snp_done   (snp_done)
  );

  rpc_tb_rx rx (
    .clk_core  (clk_core),
    .get_valid (get_valid),
    .get_ready (get_ready),
    .get_data  (get_data),
    .rsp_valid (rsp_valid),
    .rsp_ready (rsp_ready)
  );

  rpc_tb_host host (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .hrq_valid  (hrq_valid),
    .hrq_data   (hrq_data),
    .hrq_credit (hrq_credit),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (cpl_ready),
    .cpl_tag    (cpl_tag),
    .cpl_err    (cpl_err),
    .cpl_data   (cpl_data)
  );

  rpc_tb_snoop agent (
    .clk_snp   (clk_snp),
    .rst_snp_n (rst_snp_n),
    .snp_valid (snp_valid),
    .snp_ready (snp_ready),
    .snp_addr  (snp_addr),
    .snp_done  (snp_done)
  );

  string test_name;
  string part;
  int seed;
  real period_ns;
  real snp_period_ns;
  rpc_rng rng;
  int request_id;
  int capacity;
  int min_checks = 2000;
  longint region_high[SOURCES];

  // clocks, the snoop clock scaled with the core clock and started at a seed-dependent phase
  initial begin
    real p;
    if (!$value$plusargs("period_ns=%f", p))
      p = 1.176;
    period_ns = p;
    snp_period_ns = p * 1667.0 / 1176.0;
  end

  initial begin
    #0.05;
    forever begin
      #(period_ns / 2.0) clk_core = 1;
      #(period_ns / 2.0) clk_core = 0;
    end
  end

  initial begin
    #0.05;
    #(real'(seed % 97) * snp_period_ns / 97.0);
    forever begin
      #(snp_period_ns / 2.0) clk_snp = 1;
      #(snp_period_ns / 2.0) clk_snp = 0;
    end
  end

  // core-domain monitor

  logic         m_get_valid;
  logic         m_get_ready;
  logic [127:0] m_get_data;
  logic         m_rsp_valid;
  logic         m_rsp_ready;
  logic [63:0]  m_rsp_hdr;
  logic [511:0] m_rsp_data;
  logic         m_hrq_valid;
  logic [95:0]  m_hrq_data;
  logic         m_cpl_valid;
  logic         m_cpl_ready;
  logic [5:0]   m_cpl_tag;
  logic         m_cpl_err;
  logic [511:0] m_cpl_data;

  always @(negedge clk_core) begin
    m_get_valid <= get_valid;
    m_get_ready <= get_ready;
    m_get_data <= get_data;
    m_rsp_valid <= rsp_valid;
    m_rsp_ready <= rsp_ready;
    m_rsp_hdr <= rsp_hdr;
    m_rsp_data <= rsp_data;
    m_hrq_valid <= hrq_valid;
    m_hrq_data <= hrq_data;
    m_cpl_valid <= cpl_valid;
    m_cpl_ready <= cpl_ready;
    m_cpl_tag <= cpl_tag;
    m_cpl_err <= cpl_err;
    m_cpl_data <= cpl_data;
  end

  longint core_edge;
  int core_low;
  int core_open = -1;
  bit core_seen_reset;
  int core_resets;
  longint dropped_gets;
  longint first_get_edge = -1;
  longint first_cpl_edge = -1;
  bit expect_open_at_8;
  bit open_check_armed;
  bit rsp_stalled;
  logic [63:0] stalled_hdr;
  logic [511:0] stalled_data;
  bit rsp_seen;
  bit hrq_seen;

  bit window_on;
  longint window_cycles;
  longint window_hits;
  longint window_fills;

  bit latency_strict;
  int latency_hits;
  int latency_max;

  int paced_source = -1;
  int paced_cycles;
  int paced_gets;
  int paced_off;
  longint paced_last_t;

  bit ends_active;
  bit ends_last_entry;
  rpc_pending ends_pending[$];
  longint ends_reads[$];
  longint ends_low;
  longint ends_high;
  int ends_status[int];
  int ends_version[int];

  always @(posedge clk_core) begin
    longint t;
    bit closed;
    t = now_ps();
    core_edge++;
    if (!rst_core_n) begin
      core_low++;
      core_open = -1;
    end else begin
      core_low = 0;
      if (core_open >= 0)
        core_open++;
      else
        core_open = 0;
    end

    // the reset asserts asynchronously, so the ports are closed from the first edge that sees it up to edge 7 after it
    closed = core_seen_reset && (core_low >= 2 || (core_open >= 0 && core_open <= 7));
    if (closed) begin
      checked();
      if (m_get_valid && m_get_ready)
        fail($sformatf("get accepted while the core is in reset or before edge 8 (edge %0d after the release)", core_open));
      if (m_cpl_valid && m_cpl_ready)
        fail($sformatf("completion accepted while the core is in reset or before edge 8 (edge %0d after the release)",
                       core_open));
      if (m_rsp_valid)
        fail("rsp_valid high while the core is in reset or before any get after it");
      if (m_hrq_valid)
        fail("hrq_valid high while the core is in reset or before edge 8");
      if (core_low >= 2 && (m_get_ready || m_cpl_ready))
        fail("get_ready or cpl_ready high while the core is in reset");
    end else if (core_seen_reset) begin
      if (m_cpl_valid && m_cpl_ready) begin
        bit good;
        good = !m_cpl_err && sb.tag_outstanding(int'(m_cpl_tag));
        if (!ends_active)
          sb.completion(int'(m_cpl_tag), m_cpl_err, m_cpl_data, t);
        if (window_on && good)
          window_fills++;
        if (first_cpl_edge < 0)
          first_cpl_edge = core_open;
      end
      if (m_hrq_valid) begin
        hrq_seen = 1;
        if (ends_active)
          ends_read(longint'(m_hrq_data[41:0]));
        else
          sb.read_presented(longint'(m_hrq_data[41:0]), int'(m_hrq_data[47:42]), t);
      end
      if (m_rsp_valid && m_rsp_ready) begin
        rsp_seen = 1;
        if (ends_active)
          ends_response(m_rsp_hdr, m_rsp_data, t);
        else
          sb.response(m_rsp_hdr, m_rsp_data, t);
        if (!ends_active && sb.last_was_get && sb.last_status == ST_HIT) begin
          latency_hits++;
          if (sb.last_latency > latency_max)
            latency_max = sb.last_latency;
          if (latency_strict) begin
            checked();
            if (sb.last_latency > 7)
              fail($sformatf("uncontended hit took %0d cycles (request_id %04h)", sb.last_latency, sb.last_request_id));
          end
          if (window_on)
            window_hits++;
        end
      end
      if (m_get_valid && m_get_ready) begin
        if (ends_active)
          ends_get(m_get_data, t);
        else
          sb.get_accepted(m_get_data, t);
        if (first_get_edge < 0)
          first_get_edge = core_open;
        if (m_get_data[127:124] == 4'(OP_GET) && int'(m_get_data[54:48]) == paced_source) begin
          if (paced_gets > 0 && t - paced_last_t != paced_cycles * sb.period_ps)
            paced_off++;
          paced_gets++;
          paced_last_t = t;
        end
      end
    end
    if (window_on)
      window_cycles++;

    // a response held by back pressure keeps its header and defined data
    if (core_seen_reset && !closed && rsp_stalled && rst_core_n && core_open > 8) begin
      checked();
      if (!m_rsp_valid)
        fail("rsp_valid fell before its transfer");
      else if (m_rsp_hdr !== stalled_hdr)
        fail("rsp_hdr changed before its transfer");
      else if (m_rsp_hdr[18:16] == 3'(ST_HIT) && m_rsp_data !== stalled_data)
        fail("rsp_data of a hit changed before its transfer");
      else if (m_rsp_hdr[18:16] == 3'(ST_READ_DATA) && m_rsp_data[31:0] !== stalled_data[31:0])
        fail("rsp_data of a read changed before its transfer");
    end
    rsp_stalled = core_seen_reset && m_rsp_valid && !m_rsp_ready && rst_core_n;
    stalled_hdr = m_rsp_hdr;
    stalled_data = m_rsp_data;

    // reserved fields are 0 in every cycle once the port has been used
    if (rsp_seen && m_rsp_hdr[63:39] !== '0)
      fail($sformatf("rsp_hdr reserved bits %0h", m_rsp_hdr[63:39]));
    if (hrq_seen && m_hrq_data[95:48] !== '0)
      fail($sformatf("hrq_data reserved bits %0h", m_hrq_data[95:48]));

    if (core_low == 1) begin
      dropped_gets += sb.pending_count();
      sb.core_reset_start(t);
      core_seen_reset = 1;
      core_resets++;
      first_get_edge = -1;
      first_cpl_edge = -1;
    end
    if (core_open == 0 && core_seen_reset)
      sb.core_reset_end(t);
    // the get held through the reset and the completion presented at edge 8 are taken
    if (core_open == 0)
      open_check_armed = expect_open_at_8;
    if (core_open == 64 && open_check_armed) begin
      checked(2);
      if (first_get_edge < 8)
        fail("no get was accepted within 64 edges of a core reset");
      if (first_cpl_edge < 8)
        fail("the completion presented at edge 8 was not accepted within 64 edges");
      $display("after a core reset the first get was accepted at edge %0d and the first completion at edge %0d",
               first_get_edge, first_cpl_edge);
    end
  end

  // common steps

  task automatic core_wait(int n);
    repeat (n) @(posedge clk_core);
    #0.2;
  endtask

  task automatic snp_wait(int n);
    repeat (n) @(posedge clk_snp);
    #0.2;
  endtask

  function automatic int new_id();
    request_id = (request_id + 1) & 'hffff;
    return request_id;
  endfunction

  function automatic logic [127:0] noise();
    return {rng.next(), rng.next(), rng.next(), rng.next()};
  endfunction

  // sources with different s % 4 use different quarters of the line buffer's slots
  function automatic longint line_of(int s, longint index);
    return region_line(s, index + 128 * (s % 4), region_high[s]);
  endfunction

  task automatic get(int s, longint index, int gap = 0, int offset = 0, int length = 64);
    rx.push(get_desc(s, line_of(s, index), offset, length, new_id(), noise()), gap);
  endtask

  task automatic get_line(int s, longint line, int gap = 0);
    rx.push(get_desc(s, line, 0, 64, new_id(), noise()), gap);
  endtask

  task automatic get_random_part(int s, longint index, int gap = 0);
    int offset;
    offset = rng.range(0, 63);
    get(s, index, gap, offset, rng.range(1, 64 - offset));
  endtask

  task automatic train(int s, longint start, int stride, int gap = 2);
    for (int i = 0; i < 3; i++)
      get(s, start + i * stride, gap);
  endtask

  task automatic consume(int s, longint start, int stride, int count, int gap);
    for (int i = 0; i < count; i++)
      get_random_part(s, start + i * stride, gap);
  endtask

  task automatic idle_wait(int limit = 20000);
    int n;
    n = 0;
    while ((rx.queue.size() > 0 || sb.pending_count() > 0 || ends_pending.size() > 0) && n < limit) begin
      core_wait(1);
      n++;
    end
    if (n >= limit)
      fail($sformatf("%0d descriptors still waiting for a response after %0d cycles",
                     sb.pending_count() + ends_pending.size(), limit));
  endtask

  task automatic send_cfg(int opcode, int address, int value, int gap = 0);
    rx.push(cfg_desc(opcode, address, value, new_id(), noise()), gap);
  endtask

  task automatic cfg_write(int address, int value);
    send_cfg(OP_CFG_WRITE, address, value);
    idle_wait();
  endtask

  task automatic cfg_read(int address, output int value);
    int id;
    int n;
    id = new_id();
    rx.push(cfg_desc(OP_CFG_READ, address, 0, id, noise()), 0);
    n = 0;
    while (!sb.read_values.exists(id) && n < 20000) begin
      core_wait(1);
      n++;
    end
    if (!sb.read_values.exists(id)) begin
      fail($sformatf("no response to the read of register %02h", address));
      value = 0;
    end else begin
      value = sb.read_values[id];
      sb.read_values.delete(id);
    end
  endtask

  task automatic expect_reg(int address, int value, int mask, string what);
    int v;
    cfg_read(address, v);
    checked();
    if ((v & mask) != (value & mask))
      fail($sformatf("%s: register %02h reads %0h, expected %0h", what, address, v & mask, value & mask));
  endtask

  task automatic read_counters();
    int v;
    for (int r = REG_HIT_COUNT; r <= REG_CPL_ERR_COUNT; r++)
      cfg_read(r, v);
    cfg_read(REG_STREAM_COUNT, v);
  endtask

  task automatic wait_reads(int s, int n, int limit, string what);
    int k;
    k = 0;
    while (sb.reads_of(s) < n && k < limit) begin
      core_wait(1);
      k++;
    end
    checked();
    if (sb.reads_of(s) < n)
      fail($sformatf("%s: source %0d has %0d reads, expected at least %0d", what, s, sb.reads_of(s), n));
  endtask

  task automatic snoop(longint line, bit write = 1);
    snoop_item_t item;
    item.line = line;
    item.write = write;
    agent.queue.push_back(item);
  endtask

  task automatic snoop_wait_accept(longint line, output longint t_accept);
    longint accepted_at_start;
    int n;
    accepted_at_start = agent.accepted;
    snoop(line);
    n = 0;
    while (agent.accepted == accepted_at_start && n < 2000) begin
      core_wait(1);
      n++;
    end
    t_accept = agent.last_accept_t;
  endtask

  task automatic snoops_drain(int limit = 20000);
    int n;
    n = 0;
    while ((agent.queue.size() > 0 || agent.waiting() > 0) && n < limit) begin
      core_wait(1);
      n++;
    end
    checked();
    if (n >= limit)
      fail($sformatf("%0d snoops never acknowledged", agent.waiting() + agent.queue.size()));
  endtask

  task automatic credits_stop();
    host.credit_manual = 1;
    host.credit_grants = 0;
  endtask

  task automatic credits_normal();
    host.credit_manual = 0;
  endtask

  // wait until the block holds no credit and no read is outstanding
  task automatic host_drain(int limit = 20000);
    int n;
    credits_stop();
    n = 0;
    while ((host.outstanding() > 0 || host.presenting) && n < limit) begin
      core_wait(1);
      n++;
    end
    checked();
    if (n >= limit)
      fail($sformatf("%0d reads never completed", host.outstanding()));
  endtask

  task automatic quiesce();
    idle_wait();
    snoops_drain();
    host_drain();
    core_wait(20);
  endtask

  task automatic core_reset(real phase, int cycles = 16);
    @(posedge clk_core);
    #(phase * period_ns);
    rst_core_n = 0;
    #(real'(cycles) * period_ns);
    rst_core_n = 1;
  endtask

  task automatic snp_reset(real phase, int cycles = 16);
    @(posedge clk_snp);
    #(phase * snp_period_ns);
    rst_snp_n = 0;
    sb.snp_reset_start(now_ps());
    #(real'(cycles) * snp_period_ns);
    rst_snp_n = 1;
    sb.snp_reset_end(now_ps());
  endtask

  task automatic both_reset(real phase, bit together);
    @(posedge clk_core);
    #(phase * period_ns);
    rst_core_n = 0;
    rst_snp_n = 0;
    sb.snp_reset_start(now_ps());
    if (together) begin
      #(16.0 * snp_period_ns);
      rst_core_n = 1;
      rst_snp_n = 1;
      sb.snp_reset_end(now_ps());
    end else begin
      #(16.0 * period_ns);
      rst_core_n = 1;
      #(16.0 * snp_period_ns - 16.0 * period_ns);
      rst_snp_n = 1;
      sb.snp_reset_end(now_ps());
    end
  endtask

  // wait for edge 8 after a core reset
  task automatic core_wait_open();
    int n;
    n = 0;
    while (!(rst_core_n && core_open >= 8) && n < 1000) begin
      core_wait(1);
      n++;
    end
  endtask

  task automatic read_capacity();
    int v;
    cfg_read(REG_STREAM_CAPACITY, v);
    capacity = v & 'h3f;
    checked();
    if (capacity != NUM_STREAMS) begin
      fail($sformatf("STREAM_CAPACITY reads %0d, expected NUM_STREAMS = %0d", capacity, NUM_STREAMS));
      capacity = NUM_STREAMS;
    end
  endtask

  task automatic power_up();
    rst_core_n = 0;
    rst_snp_n = 0;
    sb.snp_reset_start(0);
    #(20.0 * snp_period_ns);
    rst_core_n = 1;
    rst_snp_n = 1;
    sb.snp_reset_end(now_ps());
    core_wait_open();
    core_wait(4);
    read_capacity();
  endtask

  task automatic finish_run();
    int v;
    quiesce();
    read_counters();
    idle_wait();
    checked();
    if (sb.snoops_waiting() != 0)
      fail($sformatf("%0d accepted snoops never received snp_done", sb.snoops_waiting()));
    if (n_checks < min_checks)
      fail($sformatf("only %0d checks ran, fewer than %0d", n_checks, min_checks));
    $display("SUMMARY test %s%s%s seed %0d: %0d checks, %0d responses (%0d hits, %0d misses), %0d reads, %0d good completions",
             test_name, part == "" ? "" : " part ", part, seed, n_checks, sb.total_responses, sb.total_hits,
             sb.total_misses, sb.total_reads, sb.total_good_completions);
    $display("SUMMARY snoops %0d accepted, %0d done, %0d dropped, %0d certain matches; certain hits %0d expected, %0d missed; core resets %0d, gets dropped %0d",
             agent.accepted, agent.done, agent.dropped, sb.snoops_certain, sb.certain_expected, sb.certain_missed,
             core_resets, dropped_gets);
    if (n_fail == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", n_fail);
    $finish;
  endtask

  longint watchdog_ns = 200000;

  initial begin
    #1;
    wait (watchdog_ns > 0);
    #(real'(watchdog_ns));
    fail($sformatf("watchdog: test %s did not finish in %0d ns", test_name, watchdog_ns));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // workload: one hit and one fill a cycle with the host at its longest latency

  task automatic test_workload();
    int src[3];
    longint start[3];
    int warm;
    int rounds;
    longint a0;
    longint a1;
    int v;
    real hit_rate;
    real fill_rate;
    watchdog_ns = 100000;
    sb.check_certain_hits = 1;
    sb.certain_margin_cycles = 48;
    host.latency_min = 56;
    host.latency_max = 56;
    host.credit_limit = 128;
    warm = 30;
    rounds = 700;

    // an odd number of sources with alternating line parity keeps consecutive lookups in alternate banks
    for (int i = 0; i < 3; i++) begin
      src[i] = 10 + i;
      start[i] = 'h2000 + i;
    end
    for (int k = 0; k < 3; k++)
      for (int i = 0; i < 3; i++)
        get(src[i], start[i] + k, 1);
    for (int k = 3; k < warm; k++)
      for (int i = 0; i < 3; i++)
        get(src[i], start[i] + k, 3);
    idle_wait();
    for (int i = 0; i < 3; i++)
      wait_reads(src[i], 60, 3000, "workload warm-up");
    core_wait(150);

    a0 = rx.accepted + 300;
    a1 = rx.accepted + 3 * rounds - 200;
    for (int k = warm; k < warm + rounds; k++)
      for (int i = 0; i < 3; i++)
        get(src[i], start[i] + k, 0);
    while (rx.accepted < a0)
      core_wait(1);
    window_on = 1;
    while (rx.accepted < a1)
      core_wait(1);
    window_on = 0;
    idle_wait();

    hit_rate = 64.0 * real'(window_hits) / real'(window_cycles);
    fill_rate = 64.0 * real'(window_fills) / real'(window_cycles);
    $display("workload window: %0d cycles, %0d hits, %0d fills", window_cycles, window_hits, window_fills);
    $display("FIGURE hit_bytes_per_cycle %0.2f", hit_rate);
    $display("FIGURE fill_bytes_per_cycle %0.2f", fill_rate);
    checked(3);
    if (window_cycles < 1000)
      fail($sformatf("workload window only %0d cycles", window_cycles));
    if (sb.certain_expected < 1000)
      fail($sformatf("only %0d gets of the workload were certain hits", sb.certain_expected));
    expect_reg(REG_STREAM_COUNT, 3, 'h3f, "three sequential sources");
    expect_reg(REG_HIT_COUNT, int'(sb.hit_count), -1, "hit count");
  endtask

  // latency: uncontended hits of slow consumers

  task automatic test_latency();
    int v;
    watchdog_ns = 60000;
    min_checks = 1200;
    sb.check_certain_hits = 1;
    host.latency_min = 10;
    host.latency_max = 40;
    cfg_write(REG_DEPTH, 16);

    train(5, 'h1000, 1, 6);
    train(6, 'h8000, -2, 6);
    idle_wait();
    wait_reads(5, 16, 3000, "latency stream");
    wait_reads(6, 16, 3000, "latency stream");
    core_wait(100);
    latency_strict = 1;
    for (int i = 3; i < 63; i++) begin
      get_random_part(5, 'h1000 + i, 11);
      if (i < 43)
        get_random_part(6, 'h8000 - 2 * i, 4);
    end
    idle_wait();
    latency_strict = 0;
    checked(2);
    if (latency_hits < 80)
      fail($sformatf("only %0d hits measured", latency_hits));
    if (sb.certain_expected < 80)
      fail($sformatf("only %0d gets were certain hits", sb.certain_expected));
    $display("FIGURE hit_latency_cycles %0d", latency_max);

    // decode of bad descriptors, from a source without a stream
    get(7, 'h100, 0, 40, 30);
    get(7, 'h101, 0, 63, 2);
    get(7, 'h102, 0, 0, 0);
    get(7, 'h103, 0, 0, 65);
    get(7, 'h104, 0, 5, 127);
    get(7, 'h105, 0, 63, 1);
    get(7, 'h106, 0, 0, 64);
    for (int op = 0; op < 16; op++)
      if (op < 1 || op > 3)
        rx.push(cfg_desc(op, rng.range(0, 255), rng.next(), new_id(), noise()), 0);
    idle_wait();
    expect_reg(REG_STREAM_COUNT, 2, 'h3f, "two trained sources");
    read_counters();
  endtask

  // snoops: non-matching snoops during hits, snoops raced against the issue of next-issue, re-reads after a snoop

  task automatic drain_credits(int sink, longint base);
    int n;
    credits_stop();
    cfg_write(REG_DEPTH, 127);
    train(sink, base, 1, 2);
    idle_wait();
    n = 0;
    while (host.held > 0 && n < 5000) begin
      core_wait(1);
      n++;
    end
    checked();
    if (host.held > 0)
      fail($sformatf("a stream with work left %0d credits unused", host.held));
    cfg_write(REG_SRC_EN0 + sink / 32, ~(1 << (sink % 32)));
    core_wait(10);
    cfg_write(REG_SRC_EN0 + sink / 32, -1);
  endtask

  task automatic test_snoop_race();
    int a;
    int b;
    int trials_inside;
    longint far_line;
    longint t_accept;
    longint accepted_before;
    longint stalls_before;
    watchdog_ns = 150000;
    sb.check_certain_hits = 1;
    host.latency_min = 8;
    host.latency_max = 30;
    cfg_write(REG_DEPTH, 24);

    // non-matching snoops while two streams hit
    a = 20;
    b = 21;
    train(a, 'h4000, 1, 3);
    train(b, 'h9000, -1, 3);
    idle_wait();
    wait_reads(a, 24, 3000, "snoop stream");
    wait_reads(b, 24, 3000, "snoop stream");
    core_wait(80);
    for (int i = 3; i < 83; i++) begin
      get_random_part(a, 'h4000 + i, 5);
      get_random_part(b, 'h9000 - i, 5);
    end
    for (int i = 0; i < 40; i++) begin
      far_line = (longint'('h1ff) << 20) | longint'(rng.range(0, 'hfffff));
      snoop(far_line);
      snp_wait(rng.range(2, 12));
    end
    idle_wait();
    snoops_drain();
    expect_reg(REG_SNOOP_MATCH_COUNT, 0, -1, "snoops outside every window");
    checked();
    if (sb.certain_expected < 120)
      fail($sformatf("only %0d certain hits beside non-matching snoops", sb.certain_expected));

    // matching snoops of lines in the windows, at random times, with the host returning old data when it may
    for (int i = 83; i < 163; i++) begin
      get_random_part(a, 'h4000 + i, 6);
      get_random_part(b, 'h9000 - i, 6);
      if (i % 8 == 0) begin
        while (rx.queue.size() > 2)
          core_wait(1);
        snoop(line_of(a, 'h4000 + i + rng.range(12, 20)));
        snoop(line_of(b, 'h9000 - i - rng.range(12, 20)));
      end
    end
    idle_wait();
    snoops_drain();
    checked();
    if (sb.snoops_certain < 6)
      fail($sformatf("only %0d snoops certainly matched a stream", sb.snoops_certain));

    // a snoop for next-issue timed into the issue of that line, with old data returned for reads up to the bump
    drain_credits(29, 'h7000);
    cfg_write(REG_DEPTH, 8);
    trials_inside = 0;
    for (int k = 0; k < 16; k++) begin
      int s;
      longint base;
      longint target;
      int old_version;
      s = 40 + k;
      base = 'h3000;
      for (int n = 0; n < 200 && host.held > 0; n++)
        core_wait(1);
      train(s, base, 1, 3);
      idle_wait();
      host.credit_grants = 4;
      wait_reads(s, 4, 2000, "race setup");
      core_wait(60);
      target = line_of(s, base + 7);
      old_version = sb.current_version(target);
      accepted_before = agent.accepted;
      snoop(target);
      core_wait(k);
      host.credit_grants = 1;
      for (int n = 0; n < 100 && agent.accepted == accepted_before; n++)
        core_wait(1);
      t_accept = agent.last_accept_t;
      sb.add_old_window(target, t_accept, t_accept + 5 * sb.period_ps, old_version);
      snoops_drain();
      core_wait(70);
      for (int i = 3; i <= 7; i++)
        get(s, base + i, 2);
      idle_wait();
      if (sb.lines.exists(target)) begin
        rpc_line_state ls;
        ls = sb.lines[target];
        foreach (ls.read_times[r])
          if (ls.read_times[r] >= t_accept && ls.read_times[r] <= t_accept + 5 * sb.period_ps)
            trials_inside++;
      end
      cfg_write(REG_SRC_EN0 + s / 32, ~(1 << (s % 32)));
      core_wait(20);
      cfg_write(REG_SRC_EN0 + s / 32, -1);
    end
    $display("snoop race: %0d of 16 trials issued the snooped line up to the bump", trials_inside);
    checked();
    if (trials_inside < 2)
      fail($sformatf("the sweep issued the snooped line up to the bump in only %0d trials", trials_inside));
    host_drain();
    credits_normal();

    // a line read again right after its snoop, with the host returning the oldest data it may
    sb.old_data_percent = 100;
    cfg_write(REG_DEPTH, 16);
    train(24, 'h6000, 1, 3);
    idle_wait();
    wait_reads(24, 16, 3000, "re-read stream");
    core_wait(80);
    for (int r = 0; r < 6; r++) begin
      longint next;
      next = 'h6003 + 6 * r;
      consume(24, next, 1, 4, 6);
      idle_wait();
      snoop_wait_accept(line_of(24, next + 5), t_accept);
      snoops_drain();
      get(24, next + 5, 0);
      get(24, next + 4, 0);
      get(24, next + 5, 40);
      idle_wait();
      core_wait(30);
    end
    sb.old_data_percent = 50;

    // back-to-back snoops fill the snoop queue
    agent.max_waiting = 16;
    stalls_before = agent.stalls;
    for (int i = 0; i < 12; i++)
      snoop((longint'('h1ff) << 20) | longint'('h500 + i));
    snoops_drain();
    agent.max_waiting = 4;
    checked();
    if (agent.stalls == stalls_before)
      fail("twelve snoops back to back never found the snoop queue full");
    read_counters();
  endtask

  // generation wrap with old lines left valid, then gets raced against their issue and their fill

  task automatic test_snoop_wrap();
    int w;
    longint base;
    longint h;
    longint t_accept;
    int v;
    watchdog_ns = 150000;
    w = 50;
    base = 'h5000;
    host.latency_min = 8;
    host.latency_max = 20;
    sb.check_certain_hits = 1;

    train(w, base, 1, 4);
    idle_wait();
    wait_reads(w, 64, 3000, "wrap stream");
    core_wait(120);
    for (int i = 3; i < 6; i++)
      get(w, base + i, 6);
    idle_wait();
    drain_credits(51, 'h7000);
    cfg_write(REG_STRIDE_WINDOW, 0);
    h = base + 6;

    // 255 bumps of one stream, each by a snoop of the only line it holds in flight
    for (int i = 0; i < 255; i++) begin
      int r;
      snoop_wait_accept(line_of(w, h), t_accept);
      snoops_drain();
      core_wait(10);
      if (i == 0) begin
        for (int k = 2; k < 40; k++)
          snoop(line_of(w, h + k));
        snoops_drain();
        core_wait(10);
      end
      r = sb.reads_of(w);
      host.credit_grants = 1;
      wait_reads(w, r + 1, 200, "re-issue after a bump");
      core_wait(2);
    end
    cfg_read(REG_SNOOP_MATCH_COUNT, v);
    checked();
    if (v != 255)
      fail($sformatf("255 snoops each matched the stream, SNOOP_MATCH_COUNT reads %0d", v));

    // the 256th step of the generation: a replacement with a stride of 2 lines, whose window covers old lines
    cfg_write(REG_STRIDE_WINDOW, 'h10);
    get(w, h + 10, 2);
    get(w, h + 12, 2);
    get(w, h + 14, 2);
    idle_wait();
    cfg_write(REG_STRIDE_WINDOW, 0);
    host.credit_grants = 1;
    wait_reads(w, sb.reads_of(w) + 1, 200, "first read after the replacement");
    core_wait(30);

    // old lines inside the window that the stream never issued
    for (int k = 0; k < 9; k++) begin
      host.credit_grants = 1;
      wait_reads(w, sb.reads_of(w) + 1, 200, "issue of the next even line");
      core_wait(30);
      get(w, h + 17 + 2 * k, 0);
      idle_wait();
    end

    // gets raced against the issue of old lines
    for (int k = 0; k < 6; k++) begin
      int offset;
      offset = k - 3;
      if (offset < 0) begin
        get(w, h + 36 + 2 * k, 0);
        core_wait(-offset);
        host.credit_grants = 1;
      end else begin
        host.credit_grants = 1;
        core_wait(offset);
        get(w, h + 36 + 2 * k, 0);
      end
      idle_wait();
      core_wait(30);
    end

    // and against their fill
    for (int k = 6; k < 12; k++) begin
      longint fill_edge;
      int offset;
      offset = k - 8;
      fill_edge = host.edge_count + 40;
      host.hold_line(line_of(w, h + 36 + 2 * k), fill_edge);
      host.credit_grants = 1;
      while (host.edge_count < fill_edge - 1 + offset)
        core_wait(1);
      get(w, h + 36 + 2 * k, 0);
      idle_wait();
      core_wait(10);
    end
    core_wait(60);
    cfg_write(REG_STRIDE_WINDOW, 'h10);
    credits_normal();
    caught_up_streams();
    read_counters();
  endtask

  // snoops at the ends of the line space

  // the model's address plan gives no owner to lines at the ends of the space, so while ends_active is set the
  // monitor hands the gets, responses and reads to the checks below instead of the model
  function automatic void ends_get(logic [127:0] d, longint t);
    rpc_pending p;
    p = new();
    p.desc = d;
    p.t_accept = t;
    p.opcode = int'(d[127:124]);
    p.source = int'(d[54:48]);
    p.line = longint'(d[47:6]);
    ends_pending.push_back(p);
  endfunction

  function automatic void ends_response(logic [63:0] hdr, logic [511:0] data, longint t);
    rpc_pending p;
    int id;
    int status;
    int version;
    checked(5);
    if (ends_pending.size() == 0) begin
      fail($sformatf("response with no descriptor waiting (request_id %0h status %0d)", hdr[15:0], hdr[18:16]));
      return;
    end
    p = ends_pending.pop_front();
    id = int'(p.desc[79:64]);
    status = int'(hdr[18:16]);
    if (hdr[15:0] !== p.desc[79:64] || hdr[25:19] !== p.desc[54:48] || hdr[32:26] !== p.desc[62:56] ||
        hdr[38:33] !== p.desc[5:0] || hdr[63:39] !== '0)
      fail($sformatf("request_id %04h: response header %016h does not match the descriptor", id, hdr));
    case (p.opcode)
      OP_GET: begin
        version = int'(data[63:48]);
        if (status != ST_HIT && status != ST_MISS)
          fail($sformatf("request_id %04h: get of line %0h answered with status %0d", id, p.line, status));
        else if (status == ST_HIT && data !== line_data(p.line, version))
          fail($sformatf("request_id %04h: hit data for line %0h is not a whole host line of that address", id, p.line));
        else if (status == ST_HIT && version < sb.min_version(p.line, p.t_accept))
          fail($sformatf("request_id %04h: line %0h hit with version %0d, older than version %0d snooped before the get",
                         id, p.line, version, sb.min_version(p.line, p.t_accept)));
        ends_status[id] = status;
        ends_version[id] = version;
      end
      OP_CFG_WRITE: begin
        if (status != ST_WRITE_ACK)
          fail($sformatf("request_id %04h: configuration write answered with status %0d", id, status));
      end
      OP_CFG_READ: begin
        if (status != ST_READ_DATA)
          fail($sformatf("request_id %04h: configuration read answered with status %0d", id, status));
        sb.read_values[id] = int'(data[31:0]);
      end
      default: fail($sformatf("request_id %04h: response to opcode %0d", id, p.opcode));
    endcase
  endfunction

  function automatic void ends_read(longint line);
    checked();
    ends_reads.push_back(line);
    if (line < ends_low || line > ends_high)
      fail($sformatf("read of line %0h outside the stream's lines %0h to %0h, past the end of the line space", line,
                     ends_low, ends_high));
  endfunction

  task automatic ends_get_line(int s, longint line, output int status, output int version);
    int id;
    int n;
    id = new_id();
    rx.push(get_desc(s, line, 0, 64, id, noise()), 0);
    n = 0;
    while (!ends_status.exists(id) && n < 2000) begin
      core_wait(1);
      n++;
    end
    checked();
    if (!ends_status.exists(id)) begin
      fail($sformatf("no response to the get of line %0h", line));
      status = -1;
      version = -1;
      return;
    end
    status = ends_status[id];
    version = ends_version[id];
    ends_status.delete(id);
    ends_version.delete(id);
  endtask

  // a stream of depth 8 that reads up to the end of the space, then a snoop of a line in its window whose read is
  // still out, with the host write made before the snoop
  task automatic space_end(int s, int stride);
    longint end_line;
    longint head;
    longint snooped;
    longint reads_before;
    longint restart;
    int tag;
    int status;
    int version;
    int old_count;
    int new_count;
    string what;
    string outcome;
    end_line = stride < 0 ? 0 : (longint'(1) << 42) - 1;
    head = end_line - 7 * stride;
    snooped = head + 4 * stride;
    what = $sformatf("stride %0d stream to line %0h", stride, end_line);

    credits_stop();
    both_reset(0.5, 1);
    core_wait_open();
    core_wait(8);
    ends_low = stride < 0 ? end_line : head;
    ends_high = stride < 0 ? head : end_line;
    ends_reads.delete();

    // streams of depth 0 in every entry but one, so the stream under test takes the last
    if (ends_last_entry) begin
      cfg_write(REG_DEPTH, 0);
      for (int f = 0; f < capacity - 1; f++)
        train(8 + f, 0, 1, 0);
      idle_wait();
      expect_reg(REG_STREAM_COUNT, capacity - 1, 'h3f, $sformatf("%s: streams of depth 0", what));
    end
    cfg_write(REG_DEPTH, 8);

    // eight credits, then three gets one a cycle, the third on stride
    host.credit_grants = 8;
    for (int n = 0; n < 100 && host.held < 8; n++)
      core_wait(1);
    host.hold_line(snooped, host.edge_count + 1000000);
    for (int i = 3; i > 0; i--)
      get_line(s, head - i * stride, 0);

    // reads from head to the end of the space, every one completed but the snooped line's
    for (int n = 0; n < 200 && ends_reads.size() < 8; n++)
      core_wait(1);
    checked();
    if (ends_reads.size() < 8)
      fail($sformatf("%s: %0d reads for 8 credits", what, ends_reads.size()));
    else
      for (int i = 0; i < 8; i++)
        if (ends_reads[i] != head + i * stride)
          fail($sformatf("%s: read %0d is line %0h, expected %0h", what, i, ends_reads[i], head + i * stride));
    idle_wait();
    if (ends_last_entry)
      expect_reg(REG_STREAM_COUNT, capacity, 'h3f, $sformatf("%s: full stream table", what));
    for (int n = 0; n < 200 && host.outstanding() > 1; n++)
      core_wait(1);
    checked();
    if (!host.line_outstanding(snooped, tag) || host.outstanding() != 1) begin
      fail($sformatf("%s: %0d reads outstanding, expected only that of line %0h", what, host.outstanding(), snooped));
      return;
    end
    host.hold_tag(tag, host.edge_count + 1000000);
    host.release_at.delete(snooped);
    core_wait(20);

    // the snoop must match the stream
    cfg_read(REG_SNOOP_MATCH_COUNT, old_count);
    snoop(snooped);
    snoops_drain();
    cfg_read(REG_SNOOP_MATCH_COUNT, new_count);
    checked();
    if (new_count != old_count + 1)
      fail($sformatf("%s: the snoop of line %0h in the window took SNOOP_MATCH_COUNT from %0d to %0d", what, snooped,
                     old_count, new_count));

    // no read of head since the bump
    ends_get_line(s, head, status, version);
    checked();
    if (status == ST_HIT)
      fail($sformatf("%s: get of line %0h hit after the snoop retired the stream, with no read of it since", what, head));

    // more credits, for reads of the lines again
    host.credit_grants = 8;
    core_wait(40);
    for (int n = 0; n < 200 && host.outstanding() > 1; n++)
      core_wait(1);
    core_wait(20);

    // the old read completes with the data from before the write, and must be written nowhere
    cfg_read(REG_FILL_COUNT, old_count);
    host.hold_tag(tag, 0);
    wait_completed(tag, what);
    cfg_read(REG_FILL_COUNT, new_count);
    checked();
    if (new_count != old_count)
      fail($sformatf("%s: the read of line %0h issued before its snoop was written (FILL_COUNT %0d to %0d)", what,
                     snooped, old_count, new_count));

    ends_get_line(s, snooped, status, version);
    checked();
    if (status == ST_HIT && version != sb.current_version(snooped))
      fail($sformatf("%s: get of line %0h after snp_done hit with version %0d, not version %0d written before the snoop",
                     what, snooped, version, sb.current_version(snooped)));
    if (status != ST_HIT)
      outcome = "missed";
    else if (version == sb.current_version(snooped))
      outcome = "hit with the new data";
    else
      outcome = $sformatf("hit with the old data (version %0d)", version);

    // head at the end of the space, with credits and room in the window
    get_line(s, end_line - stride, 0);
    idle_wait();
    reads_before = ends_reads.size();
    host.credit_grants = 4;
    core_wait(60);
    checked();
    if (ends_reads.size() != reads_before)
      fail($sformatf("%s: %0d reads with next-issue past the end of the line space", what,
                     ends_reads.size() - reads_before));

    // a get of the end line leaves head in the space, so a new run of the source allocates its stream again
    get_line(s, end_line, 0);
    idle_wait();
    restart = end_line - 40 * stride;
    if (stride < 0)
      ends_high = restart;
    else
      ends_low = restart;
    reads_before = ends_reads.size();
    for (int i = 0; i < 3; i++)
      get_line(s, restart + i * stride, 0);
    idle_wait();
    core_wait(60);
    checked();
    if (ends_reads.size() == reads_before)
      fail($sformatf("%s: no read after a new run at line %0h that followed a get of line %0h", what, restart,
                     end_line));
    else if (ends_reads[reads_before] != restart + 3 * stride)
      fail($sformatf("%s: the first read after a new run at line %0h is line %0h, expected %0h", what, restart,
                     ends_reads[reads_before], restart + 3 * stride));
    $display("%s: %0d reads, and the get of line %0h after snp_done %s", what, ends_reads.size(), snooped, outcome);
    host_drain();
    host.hold_tag(tag, 0);
  endtask

  task automatic ends_wait_reads(int count, int limit);
    for (int n = 0; n < limit && ends_reads.size() < count; n++)
      core_wait(1);
  endtask

  // a stream in every entry of the stream table in turn, from 130 lines before the end of the space up to its last
  // line, so next-issue crosses into the last 128 lines, where the end flag is formed. Each source first takes the
  // lowest free entry with a stream of depth 0 and stride 2, and its run replaces that stream in place, so the run of
  // source 8 + k is held in entry k.
  task automatic space_end_entries(int stride);
    longint end_line;
    longint first;
    int wrong_runs;
    end_line = stride < 0 ? 0 : (longint'(1) << 42) - 1;
    first = end_line - 130 * stride;

    credits_stop();
    both_reset(0.5, 1);
    core_wait_open();
    core_wait(8);
    ends_low = stride < 0 ? end_line : first;
    ends_high = stride < 0 ? first : end_line;
    ends_reads.delete();

    // an entry for each source
    cfg_write(REG_DEPTH, 0);
    for (int k = 0; k < capacity; k++)
      train(8 + k, 0, 2, 0);
    idle_wait();
    expect_reg(REG_STREAM_COUNT, capacity, 'h3f, $sformatf("stride %0d runs to line %0h: streams of depth 0", stride,
                                                          end_line));
    cfg_write(REG_DEPTH, 127);
    credits_normal();

    wrong_runs = 0;
    for (int k = 0; k < capacity; k++) begin
      int s;
      int reads_before;
      int made;
      bit wrong;
      string what;
      s = 8 + k;
      what = $sformatf("stride %0d stream of source %0d in entry %0d", stride, s, k);
      reads_before = ends_reads.size();

      // a full window of 127 lines, then head moved to next-issue for the last 4
      for (int i = 3; i > 0; i--)
        get_line(s, first - i * stride, 0);
      ends_wait_reads(reads_before + 127, 400);
      get_line(s, first + 126 * stride, 0);
      ends_wait_reads(reads_before + 131, 200);

      // head at the end of the space, with credits and room in the window
      get_line(s, end_line - stride, 0);
      idle_wait();
      core_wait(30);

      made = ends_reads.size() - reads_before;
      wrong = 0;
      checked();
      if (made != 131) begin
        fail($sformatf("%s: %0d reads from line %0h, expected 131 up to line %0h", what, made, first, end_line));
        wrong = 1;
      end
      for (int i = 0; i < made && i < 131 && !wrong; i++) begin
        checked();
        if (ends_reads[reads_before + i] != first + i * stride) begin
          fail($sformatf("%s: read %0d is line %0h, expected %0h", what, i, ends_reads[reads_before + i],
                         first + i * stride));
          wrong = 1;
        end
      end
      wrong_runs += wrong;
    end
    expect_reg(REG_STREAM_COUNT, capacity, 'h3f, $sformatf("stride %0d runs to line %0h: streams after the runs", stride,
                                                          end_line));
    $display("stride %0d runs to line %0h in %0d entries: %0d reads, %0d runs wrong", stride, end_line, capacity,
             ends_reads.size(), wrong_runs);
  endtask

  task automatic test_snoop_edges();
    host.latency_min = 4;
    host.latency_max = 4;
    ends_active = 1;
    space_end(6, -1);
    space_end(5, 1);
    space_end_entries(1);
    space_end_entries(-1);

    // the model takes over again after a core reset
    core_reset(0.5);
    core_wait_open();
    ends_active = 0;
    credits_normal();
    core_wait(4);
  endtask

  // a consumer that starts cold with one get every 2 cycles reaches next-issue before the stream has issued that
  // line. Each such get must stay on the stream, so the source allocates once, no read is retired, the gets hit
  // once the stream is ahead, and no generation wrap clears the lines that another stream holds.
  task automatic paced_consumer(int s, longint first, int stride, int count, int keeper, ref longint keeper_next);
    int start_counts[4];
    int end_counts[4];
    int ids[$];
    int id;
    int hits;
    int late_hits;
    int streams;
    int version;
    longint line;
    longint certain_before;
    string what;
    what = $sformatf("paced consumer, stride %0d", stride);
    for (int r = 0; r < 4; r++)
      cfg_read(REG_HIT_COUNT + r, start_counts[r]);
    cfg_read(REG_STREAM_COUNT, streams);
    certain_before = sb.certain_expected;

    // gets exactly 2 cycles apart, the first three train
    paced_source = s;
    paced_cycles = 2;
    paced_gets = 0;
    paced_off = 0;
    for (int i = 0; i < count; i++) begin
      int offset;
      id = new_id();
      if (i >= count - 100) begin
        sb.watched[id] = 1;
        ids.push_back(id);
      end
      offset = rng.range(0, 63);
      rx.push(get_desc(s, line_of(s, first + i * stride), offset, rng.range(1, 64 - offset), id, noise()), 1);
    end
    idle_wait();
    paced_source = -1;

    // the stream fills its window behind the last get, then every read completes
    core_wait(100);
    for (int n = 0; n < 2000 && (host.outstanding() > 0 || host.presenting); n++)
      core_wait(1);
    core_wait(10);
    for (int r = 0; r < 4; r++)
      cfg_read(REG_HIT_COUNT + r, end_counts[r]);

    late_hits = 0;
    foreach (ids[i]) begin
      checked();
      if (!sb.watched_status.exists(ids[i]))
        fail($sformatf("%s: no response to get %0d", what, count - 100 + i));
      else if (sb.watched_status[ids[i]] == ST_HIT)
        late_hits++;
      sb.watched_status.delete(ids[i]);
      sb.watched_version.delete(ids[i]);
    end
    hits = end_counts[0] - start_counts[0];
    $display("%s: %0d gets (%0d not 2 cycles after the one before), %0d hits (%0d of the last 100, %0d certain),",
             what, paced_gets, paced_off, hits, late_hits, sb.certain_expected - certain_before,
             " %0d reads, %0d fills", end_counts[2] - start_counts[2], end_counts[3] - start_counts[3]);

    // with one allocation the reads run once from the allocation head to the end of the window behind the last
    // get, and none of them is retired
    checked(6);
    if (paced_gets != count || paced_off != 0)
      fail($sformatf("%s: %0d of %0d gets were not accepted 2 cycles after the one before", what, paced_off, paced_gets));
    if (end_counts[2] - start_counts[2] != count - 3 + sb.depth)
      fail($sformatf("%s: %0d reads, expected %0d (allocation at get 3, DEPTH %0d)", what,
                     end_counts[2] - start_counts[2], count - 3 + sb.depth, sb.depth));
    if (end_counts[3] - start_counts[3] != end_counts[2] - start_counts[2])
      fail($sformatf("%s: %0d fills for %0d reads, so the stream was replaced while reads were out", what,
                     end_counts[3] - start_counts[3], end_counts[2] - start_counts[2]));
    if (hits + (end_counts[1] - start_counts[1]) != count)
      fail($sformatf("%s: HIT_COUNT and MISS_COUNT rose by %0d and %0d for %0d gets", what, hits,
                     end_counts[1] - start_counts[1], count));
    if (late_hits != 100 || hits < count - 40)
      fail($sformatf("%s: %0d hits, %0d of them in the last 100 gets", what, hits, late_hits));
    if (sb.certain_expected - certain_before < count - 60)
      fail($sformatf("%s: the model expected only %0d certain hits", what, sb.certain_expected - certain_before));
    expect_reg(REG_STREAM_COUNT, streams + 1, 'h3f, $sformatf("%s: one more stream", what));

    // lines that the keeper stream buffered before must still hit
    for (int k = 0; k < 8; k++) begin
      line = line_of(keeper, keeper_next + k);
      version = sb.current_version(line);
      get_watched(keeper, line, id);
      expect_watched(id, ST_HIT, version, $sformatf("%s: keeper line %0d after the consumer", what, k));
    end
    keeper_next += 8;
  endtask

  task automatic caught_up_streams();
    int sources[2];
    longint firsts[2];
    int strides[2];
    int consumers;
    int keeper;
    longint keeper_next;
    cfg_write(REG_CTRL, 0);
    cfg_write(REG_CTRL, 1);
    host.latency_min = 8;
    host.latency_max = 20;
    credits_normal();

    // sources 60 and 64 use slots 0 to 340, the keeper (63) slots 400 to 471
    sources = '{60, 64};
    firsts = '{'h1000, 'h1154};
    strides = '{1, -1};
    keeper = 63;
    cfg_write(REG_DEPTH, 48);
    train(keeper, 'h2010, 1, 2);
    idle_wait();
    wait_reads(keeper, 48, 2000, "keeper stream");
    core_wait(60);
    for (int i = 3; i < 8; i++)
      get(keeper, 'h2010 + i, 2);
    idle_wait();
    core_wait(60);
    keeper_next = 'h2018;

    // one call site in a loop with a run-time bound, so the task is built once
    cfg_write(REG_DEPTH, 32);
    consumers = 2;
    for (int c = 0; c < consumers; c++)
      paced_consumer(sources[c], firsts[c], strides[c], 300, keeper, keeper_next);
    cfg_write(REG_DEPTH, 'h40);
  endtask

  function automatic bit was_read(longint line);
    return sb.lines.exists(line) && sb.lines[line].read_times.size() > 0;
  endfunction

  // A consumer that starts cold with one get a cycle stays level with its stream, and each get past next-issue jumps
  // the stream without a generation step. A re-allocation at every second get instead wraps the generation within
  // 512 gets and clears every line-valid flop, so the keeper's buffered lines must still hit after 700 gets, no read
  // of the consumer may be retired, and once the consumer slows to one get every 2 cycles its gets must hit again.
  // Credits are withheld while the consumer passes the keeper's slots, because its own issues there would clear them.
  task automatic full_rate_consumer();
    int consumer;
    int keeper;
    int burst;
    int slow;
    int start_counts[4];
    int end_counts[4];
    int ids[$];
    int id;
    int burst_hits;
    int slow_hits;
    int late_misses;
    int streams;
    int reads_before;
    int reads_out_of_order;
    longint first;
    longint keeper_first;
    longint accepted_start;
    longint certain_before;
    longint last_read_t;
    longint line;
    consumer = 68;
    keeper = 71;
    burst = 700;
    slow = 120;
    cfg_write(REG_CTRL, 0);
    cfg_write(REG_CTRL, 1);
    credits_normal();
    sb.check_certain_hits = 1;

    // a fixed host latency returns the completions in issue order, so with a stride of 1 no fill waits long enough
    // to hold G1, and every get of the burst can be taken in the cycle after the one before
    host.latency_min = 16;
    host.latency_max = 16;

    // consumer lines start at slot 0, the keeper holds slots 408 to 455
    first = 'h3000;
    keeper_first = 'h2010;
    cfg_write(REG_DEPTH, 48);
    train(keeper, keeper_first, 1, 2);
    idle_wait();
    wait_reads(keeper, 48, 2000, "full rate: keeper stream");
    core_wait(60);
    for (int k = 3; k < 8; k++) begin
      get_watched(keeper, line_of(keeper, keeper_first + k), id);
      ids.push_back(id);
    end
    foreach (ids[i])
      expect_watched(ids[i], ST_HIT, sb.current_version(line_of(keeper, keeper_first + 3 + i)),
                     $sformatf("full rate: keeper line %0d before the consumer", 3 + i));
    ids.delete();
    cfg_write(REG_DEPTH, 32);
    core_wait(60);

    for (int r = 0; r < 4; r++)
      cfg_read(REG_HIT_COUNT + r, start_counts[r]);
    cfg_read(REG_STREAM_COUNT, streams);
    certain_before = sb.certain_expected;
    reads_before = sb.reads_of(consumer);

    // one get a cycle, then one every 2 cycles without a pause
    paced_source = consumer;
    paced_cycles = 1;
    paced_gets = 0;
    paced_off = 0;
    accepted_start = rx.accepted + rx.queue.size();
    for (int i = 0; i < burst + slow; i++) begin
      int offset;
      id = new_id();
      sb.watched[id] = 1;
      ids.push_back(id);
      offset = rng.range(0, 63);
      rx.push(get_desc(consumer, line_of(consumer, first + i), offset, rng.range(1, 64 - offset), id, noise()),
              i < burst ? 0 : 1);
    end
    while (rx.accepted < accepted_start + 280)
      core_wait(1);
    credits_stop();
    while (rx.accepted < accepted_start + 480)
      core_wait(1);
    credits_normal();
    while (rx.accepted < accepted_start + burst)
      core_wait(1);
    paced_source = -1;
    idle_wait();

    // the stream fills its window ahead of the last get, then every read completes
    core_wait(100);
    for (int n = 0; n < 2000 && (host.outstanding() > 0 || host.presenting); n++)
      core_wait(1);
    core_wait(10);
    for (int r = 0; r < 4; r++)
      cfg_read(REG_HIT_COUNT + r, end_counts[r]);

    burst_hits = 0;
    slow_hits = 0;
    late_misses = 0;
    foreach (ids[i]) begin
      checked();
      if (!sb.watched_status.exists(ids[i])) begin
        fail($sformatf("full rate: no response to get %0d of the consumer", i));
        continue;
      end
      if (sb.watched_status[ids[i]] == ST_HIT) begin
        if (i < burst)
          burst_hits++;
        else
          slow_hits++;
      end else if (i >= burst + slow - 60) begin
        late_misses++;
      end
      sb.watched_status.delete(ids[i]);
      sb.watched_version.delete(ids[i]);
    end

    // the jump at the fifth get takes next-issue past line 4 while line 3 is issued, and then one line is issued a
    // cycle until the credits run out
    checked(2);
    if (!was_read(line_of(consumer, first + 3)) || was_read(line_of(consumer, first + 4)))
      fail("full rate: the consumer's stream did not read line 3 and skip line 4 at the jump of the fifth get");
    for (int i = 5; i < 250; i++)
      if (!was_read(line_of(consumer, first + i))) begin
        fail($sformatf("full rate: the consumer's stream did not read line %0d while it had credits", i));
        break;
      end

    // one life: every line read at most once, in line order, and never in the keeper's slots
    reads_out_of_order = 0;
    last_read_t = -1;
    for (int i = 0; i < burst + slow + 32; i++) begin
      line = line_of(consumer, first + i);
      if (!was_read(line))
        continue;
      checked();
      if (sb.lines[line].read_times.size() > 1 || sb.lines[line].read_times[0] <= last_read_t)
        reads_out_of_order++;
      last_read_t = sb.lines[line].read_times[$];
      if (i % 512 >= 408 && i % 512 < 456)
        fail($sformatf("full rate: the consumer read line %0h in a slot of the keeper", line));
    end

    $display("full rate consumer: %0d gets one a cycle (%0d not 1 cycle after the one before, %0d hits), %0d gets 2 cycles apart (%0d hits, %0d misses in the last 60),",
             paced_gets, paced_off, burst_hits, slow, slow_hits, late_misses,
             " %0d reads, %0d fills, %0d certain hits", end_counts[2] - start_counts[2], end_counts[3] - start_counts[3],
             sb.certain_expected - certain_before);
    checked(8);
    if (paced_gets != burst || paced_off != 0)
      fail($sformatf("full rate: %0d of %0d gets of the burst were not accepted 1 cycle after the one before", paced_off,
                     paced_gets));
    if (end_counts[0] - start_counts[0] + end_counts[1] - start_counts[1] != burst + slow)
      fail($sformatf("full rate: HIT_COUNT and MISS_COUNT rose by %0d and %0d for %0d gets",
                     end_counts[0] - start_counts[0], end_counts[1] - start_counts[1], burst + slow));
    if (end_counts[3] - start_counts[3] != end_counts[2] - start_counts[2])
      fail($sformatf("full rate: %0d fills for %0d reads, so reads of the consumer's stream were retired",
                     end_counts[3] - start_counts[3], end_counts[2] - start_counts[2]));
    if (end_counts[2] - start_counts[2] != sb.reads_of(consumer) - reads_before)
      fail($sformatf("full rate: ISSUE_COUNT rose by %0d for %0d reads of the consumer", end_counts[2] - start_counts[2],
                     sb.reads_of(consumer) - reads_before));
    if (reads_out_of_order != 0)
      fail($sformatf("full rate: %0d lines of the consumer read twice or out of line order", reads_out_of_order));
    if (sb.sources[consumer].recent_reads[$] != line_of(consumer, first + burst + slow - 1 + 32))
      fail($sformatf("full rate: last read %0h, expected %0h (DEPTH lines past the last get)",
                     sb.sources[consumer].recent_reads[$], line_of(consumer, first + burst + slow - 1 + 32)));
    if (late_misses != 0)
      fail($sformatf("full rate: %0d of the last 60 gets 2 cycles apart missed", late_misses));
    if (sb.certain_expected - certain_before < 60)
      fail($sformatf("full rate: the model expected only %0d certain hits", sb.certain_expected - certain_before));
    expect_reg(REG_STREAM_COUNT, streams + 1, 'h3f, "full rate: one more stream");

    // lines that the keeper buffered before the burst
    ids.delete();
    for (int k = 8; k < 24; k++) begin
      get_watched(keeper, line_of(keeper, keeper_first + k), id);
      ids.push_back(id);
    end
    foreach (ids[i])
      expect_watched(ids[i], ST_HIT, sb.current_version(line_of(keeper, keeper_first + 8 + i)),
                     $sformatf("full rate: keeper line %0d after the consumer", 8 + i));
    host.latency_min = 8;
    host.latency_max = 20;
    cfg_write(REG_DEPTH, 'h40);
  endtask

  // detector and stream table ordering: interleaved sources, snoops in every get stage, overtaking, replacement

  task automatic expect_first_reads(int s, longint first, int stride, int count, string what);
    checked();
    if (sb.sources[s].recent_reads.size() < count) begin
      fail($sformatf("%s: source %0d made %0d reads, expected %0d", what, s, sb.sources[s].recent_reads.size(), count));
      return;
    end
    for (int i = 0; i < count; i++)
      if (sb.sources[s].recent_reads[i] != line_of(s, first + i * stride)) begin
        fail($sformatf("%s: read %0d of source %0d is line %0h, expected %0h (stride %0d)", what, i, s,
                       sb.sources[s].recent_reads[i], line_of(s, first + i * stride), stride));
        return;
      end
  endtask

  task automatic expect_first_reads_from(int s, int from, longint first, int stride, int count, string what);
    int n;
    checked();
    n = sb.sources[s].recent_reads.size();
    if (sb.reads_of(s) - from < count || n < count) begin
      fail($sformatf("%s: source %0d made %0d reads, expected %0d", what, s, sb.reads_of(s) - from, count));
      return;
    end
    for (int i = 0; i < count; i++)
      if (sb.sources[s].recent_reads[n - (sb.reads_of(s) - from) + i] != line_of(s, first + i * stride)) begin
        fail($sformatf("%s: read %0d of source %0d is line %0h, expected %0h", what, i, s,
                       sb.sources[s].recent_reads[n - (sb.reads_of(s) - from) + i], line_of(s, first + i * stride)));
        return;
      end
  endtask

  task automatic get_watched(int s, longint line, output int id);
    id = new_id();
    sb.watched[id] = 1;
    rx.push(get_desc(s, line, 0, 64, id, noise()), 0);
  endtask

  task automatic expect_watched(int id, int status, int version, string what);
    int n;
    n = 0;
    while (!sb.watched_status.exists(id) && n < 2000) begin
      core_wait(1);
      n++;
    end
    checked();
    if (!sb.watched_status.exists(id)) begin
      fail($sformatf("%s: no response", what));
      return;
    end
    if (sb.watched_status[id] != status || (status == ST_HIT && sb.watched_version[id] != version))
      fail($sformatf("%s: status %0d with version %0d, expected status %0d with version %0d", what,
                     sb.watched_status[id], sb.watched_version[id], status, version));
    sb.watched_status.delete(id);
    sb.watched_version.delete(id);
  endtask

  task automatic wait_completed(int tag, string what);
    int n;
    n = 0;
    while (host.rd_valid[tag] && n < 500) begin
      core_wait(1);
      n++;
    end
    checked();
    if (host.rd_valid[tag])
      fail($sformatf("%s: tag %0d never completed", what, tag));
    core_wait(20);
  endtask

  // two streams of different sources issue one line in consecutive cycles, with a host write between the two reads,
  // and the completions return in either order; each copy must hit for its own source with its own data
  task automatic shared_copies(int a, int b, int sink, longint index, bit older_first);
    longint line;
    longint reads_before;
    longint apart;
    int tags[$];
    int older;
    int younger;
    int x;
    int y;
    int v_old;
    int id;
    int first_tag;
    int second_tag;
    int first_source;
    int second_source;
    int first_version;
    int second_version;
    longint last_a;
    longint last_b;
    snoop_item_t item;
    string what;
    line = shared_line(index);
    what = older_first ? "shared line, older completion first" : "shared line, younger completion first";
    cfg_write(REG_CTRL, 0);
    cfg_write(REG_CTRL, 1);
    drain_credits(sink, 'h7800);
    cfg_write(REG_DEPTH, 2);
    sb.old_data_percent = 0;
    host.hold_line(line, host.edge_count + 1000000);

    // a with a stride of +1 and b with -1 both allocate a stream at line
    for (int i = 3; i > 0; i--) begin
      get_line(a, line - i, 2);
      get_line(b, line + i, 2);
    end
    idle_wait();
    core_wait(10);
    reads_before = host.reads_seen;
    host.credit_grants = 4;
    for (int n = 0; n < 100 && host.reads_seen < reads_before + 4; n++)
      core_wait(1);
    core_wait(2);
    for (int g = 0; g < 64; g++)
      if (host.rd_valid[g] && host.rd_line[g] == line)
        tags.push_back(g);
    checked(3);
    if (tags.size() != 2 || host.reads_seen != reads_before + 4) begin
      fail($sformatf("%s: %0d reads of the line among %0d reads, expected 2 among 4", what, tags.size(),
                     host.reads_seen - reads_before));
      host.hold_line(line, 0);
      return;
    end
    older = host.rd_t[tags[0]] < host.rd_t[tags[1]] ? tags[0] : tags[1];
    younger = older == tags[0] ? tags[1] : tags[0];
    apart = host.rd_t[younger] - host.rd_t[older];
    if (apart != sb.period_ps)
      fail($sformatf("%s: the two reads of the line came %0d ps apart, not in consecutive cycles", what, apart));
    host.hold_tag(older, NEVER);
    host.hold_tag(younger, NEVER);
    host.hold_line(line, 0);

    // the host line changes between the two reads, so the copies differ
    v_old = sb.current_version(line);
    sb.mem_write(line, host.rd_t[older] + 1);

    // the arbiter serves the two streams in turn, so the stream of the older read also made the third read
    last_a = sb.sources[a].recent_read_t.size() > 0 ? sb.sources[a].recent_reads[$] : -1;
    last_b = sb.sources[b].recent_read_t.size() > 0 ? sb.sources[b].recent_reads[$] : -1;
    if (last_a != line + 1 || last_b != line - 1) begin
      fail($sformatf("%s: the streams went on to lines %0h and %0h, expected %0h and %0h", what, last_a, last_b,
                     line + 1, line - 1));
      host.hold_tag(older, 0);
      host.hold_tag(younger, 0);
      return;
    end
    x = sb.sources[a].recent_read_t[$] < sb.sources[b].recent_read_t[$] ? a : b;
    y = x == a ? b : a;
    $display("%s: source %0d read the line first (tag %0d), source %0d one cycle later (tag %0d)", what, x, older, y,
             younger);

    if (older_first) begin
      first_tag = older;
      first_source = x;
      first_version = v_old;
      second_tag = younger;
      second_source = y;
      second_version = v_old + 1;
    end else begin
      first_tag = younger;
      first_source = y;
      first_version = v_old + 1;
      second_tag = older;
      second_source = x;
      second_version = v_old;
    end

    // the first copy hits for its source while the other read is still out
    host.hold_tag(first_tag, 0);
    wait_completed(first_tag, what);
    get_watched(first_source, line, id);
    expect_watched(id, ST_HIT, first_version, $sformatf("%s: get of source %0d with the other read out", what,
                                                        first_source));

    // the second fill replaces it, because that read is live as well
    host.hold_tag(second_tag, 0);
    wait_completed(second_tag, what);
    get_watched(second_source, line, id);
    expect_watched(id, ST_HIT, second_version, $sformatf("%s: get of source %0d after both fills", what,
                                                         second_source));

    // the write's snoop, after which the old copy never hits
    item.line = line;
    item.write = 0;
    agent.queue.push_back(item);
    snoops_drain();
    get_line(a, line, 0);
    get_line(b, line, 0);
    idle_wait();
    sb.old_data_percent = 50;
    credits_normal();
    cfg_write(REG_CTRL, 0);
    cfg_write(REG_CTRL, 1);
  endtask

  // with a stride of 2 lines, a get of the odd line below next-issue moves head to next-issue, and a get of
  // next-issue right behind it is in the window only if that line was issued by the edge that starts its G3; with
  // the consumer paused the stream then reads DEPTH lines beyond head, so its last read shows where head went, and
  // one credit, given at a different time in each trial, sets the issue edge
  task automatic issue_edge_sweep();
    int aligned;
    int late;
    aligned = 0;
    late = 0;
    cfg_write(REG_CTRL, 0);
    cfg_write(REG_CTRL, 1);
    drain_credits(110, 'h7c00);
    cfg_write(REG_DEPTH, 4);
    for (int k = 0; k < 8; k++) begin
      int s;
      int d;
      int id_odd;
      int id_next;
      longint m;
      longint t_read;
      longint expected;
      s = 100 + k;
      d = k - 3;
      m = line_of(s, 'h3000 + 12);
      for (int i = 0; i < 3; i++)
        get(s, 'h3000 + 2 * i, 0);
      idle_wait();
      host.credit_grants = 3 - host.held;
      wait_reads(s, 3, 300, "issue edge stream");
      core_wait(40);
      checked();
      if (host.held != 0)
        fail($sformatf("issue edge trial %0d: %0d credits left before the trial", k, host.held));
      if (d < 0) begin
        host.credit_grants = 1;
        core_wait(-d);
      end
      get_watched(s, m - 1, id_odd);
      get_watched(s, m, id_next);
      if (d >= 0) begin
        core_wait(d);
        host.credit_grants = 1;
      end
      expect_watched(id_odd, ST_MISS, 0, "odd line below next-issue");
      expect_watched(id_next, ST_MISS, 0, "next-issue in its issue cycle");
      wait_reads(s, 4, 300, "issue of next-issue");
      t_read = sb.sources[s].recent_read_t[3];
      checked(2);
      if (sb.reads_of(s) != 4 || sb.sources[s].recent_reads[3] != m) begin
        fail($sformatf("issue edge trial %0d: reads %p, the fourth is not next-issue %0h", k,
                       sb.sources[s].recent_reads, m));
        continue;
      end
      if (t_read <= sb.watched_accept[id_next] + 3 * sb.period_ps) begin
        aligned++;
        expected = m + 8;
      end else begin
        late++;
        expected = m + 6;
      end
      host.credit_grants = 4;
      core_wait(60);
      if (sb.sources[s].recent_reads[$] != expected)
        fail($sformatf("issue edge trial %0d: read of next-issue %0d cycles after its get, last read %0h, expected %0h",
                       k, (t_read - sb.watched_accept[id_next]) / sb.period_ps, sb.sources[s].recent_reads[$],
                       expected));
      core_wait(20);
    end
    $display("issue edge sweep: %0d trials issued next-issue by the G3 of its get, %0d later", aligned, late);
    checked(2);
    if (aligned == 0 || late == 0)
      fail($sformatf("the issue edge sweep had %0d trials at or before G3 and %0d after", aligned, late));
    credits_normal();
    cfg_write(REG_CTRL, 0);
    cfg_write(REG_CTRL, 1);
  endtask

  // a get off the stride of a stride -1 stream and three lines past its next-issue leaves the stream as it was.
  // One credit, given at a different time in each trial, moves next-issue on by one line around the get's G2.
  // A line in the window must still hit afterwards, and the stream must stop DEPTH lines past head.
  task automatic beyond_next_sweep();
    int offsets[$];
    int early;
    int aligned;
    int late;
    cfg_write(REG_CTRL, 0);
    cfg_write(REG_CTRL, 1);
    drain_credits(111, 'h7e00);
    cfg_write(REG_DEPTH, 8);
    for (int k = 0; k < 8; k++) begin
      int s;
      int d;
      int id_beyond;
      int id_head;
      longint top;
      longint t_read;
      s = 112 + k;
      d = k - 3;
      top = 'h3420;
      for (int i = 0; i < 3; i++)
        get(s, top - i, 0);
      idle_wait();
      host.credit_grants = 4 - host.held;
      wait_reads(s, 4, 300, "beyond next-issue stream");
      core_wait(40);
      checked();
      if (host.held != 0)
        fail($sformatf("beyond next-issue trial %0d: %0d credits left before the trial", k, host.held));

      // next-issue is top - 7, the get is at top - 10
      if (d < 0) begin
        host.credit_grants = 1;
        core_wait(-d);
      end
      get_watched(s, line_of(s, top - 10), id_beyond);
      if (d >= 0) begin
        core_wait(d);
        host.credit_grants = 1;
      end
      expect_watched(id_beyond, ST_MISS, 0, $sformatf("beyond next-issue trial %0d: get past next-issue", k));
      wait_reads(s, 5, 300, "issue around the get");
      t_read = sb.sources[s].recent_read_t[4];
      offsets.push_back(int'((t_read - sb.watched_accept[id_beyond]) / sb.period_ps));
      core_wait(20);
      get_watched(s, line_of(s, top - 3), id_head);
      expect_watched(id_head, ST_HIT, sb.current_version(line_of(s, top - 3)),
                     $sformatf("beyond next-issue trial %0d: head line after a get past next-issue", k));
      host.credit_grants = 8;
      core_wait(60);
      checked();
      if (sb.sources[s].recent_reads[$] != line_of(s, top - 11))
        fail($sformatf("beyond next-issue trial %0d: last read %0h, expected %0h (DEPTH lines past head)", k,
                       sb.sources[s].recent_reads[$], line_of(s, top - 11)));
      core_wait(20);
    end
    $display("beyond next-issue sweep: read of next-issue %p cycles after the get", offsets);

    // a read 3 cycles after the get's transfer was granted in the get's G2
    foreach (offsets[i]) begin
      early += (offsets[i] < 3);
      aligned += (offsets[i] == 3);
      late += (offsets[i] > 3);
    end
    checked();
    if (early == 0 || aligned == 0 || late == 0)
      fail($sformatf("the sweep put no issue in the G2 of the get or none on either side (%p)", offsets));
    credits_normal();
    cfg_write(REG_CTRL, 0);
    cfg_write(REG_CTRL, 1);
  endtask

  task automatic test_protocol();
    int a;
    int b;
    int c;
    int d;
    int e;
    int p;
    int o;
    int streams;
    longint t_accept;
    longint next;
    longint c0;
    longint boundary;
    int fresh;
    int q;
    int reads_before;
    watchdog_ns = 150000;
    sb.check_certain_hits = 1;
    host.latency_min = 8;
    host.latency_max = 24;
    cfg_write(REG_DEPTH, 12);

    // A0 B0 A1 B1 A2 B2 in consecutive cycles
    a = 80;
    b = 81;
    get(a, 'h100, 0);
    get(b, 'h900, 0);
    get(a, 'h101, 0);
    get(b, 'h903, 0);
    get(a, 'h102, 0);
    get(b, 'h906, 0);
    idle_wait();
    wait_reads(a, 12, 2000, "A after A, B, A");
    wait_reads(b, 12, 2000, "B after A, B, A");
    expect_first_reads(a, 'h103, 1, 12, "A, B, A");
    expect_first_reads(b, 'h909, 3, 12, "A, B, A");

    // A A B A B B with strides -1 and 2
    c = 82;
    d = 83;
    get(c, 'h500, 0);
    get(c, 'h4ff, 0);
    get(d, 'h700, 0);
    get(c, 'h4fe, 0);
    get(d, 'h702, 0);
    get(d, 'h704, 0);
    idle_wait();
    wait_reads(c, 12, 2000, "C after A, A, B, A");
    wait_reads(d, 12, 2000, "D after A, A, B, A");
    expect_first_reads(c, 'h4fd, -1, 12, "A, A, B, A, B, B");
    expect_first_reads(d, 'h706, 2, 12, "A, A, B, A, B, B");

    // back-to-back gets of one source across the threshold make one stream
    e = 84;
    for (int i = 0; i < 6; i++)
      get(e, 'h300 + i, 0);
    idle_wait();
    core_wait(60);
    expect_reg(REG_STREAM_COUNT, 5, 'h3f, "one stream for each of five sources");

    // interleaved consumers hit
    for (int i = 0; i < 40; i++) begin
      get_random_part(a, 'h103 + i, 2);
      get_random_part(b, 'h909 + 3 * i, 2);
      get_random_part(c, 'h4fd - i, 2);
      get_random_part(d, 'h706 + 2 * i, 2);
    end
    idle_wait();
    checked();
    if (sb.certain_expected < 100)
      fail($sformatf("only %0d certain hits from four interleaved consumers", sb.certain_expected));

    // a snoop of the consumer's next line, timed so that its bump falls in each stage of the get; the block holds
    // no credit until the get has passed, so nothing can issue in between, and the stream must then go on reading,
    // whichever stage the bump met
    p = 85;
    cfg_write(REG_DEPTH, 16);
    train(p, 'h2000, 1, 3);
    idle_wait();
    wait_reads(p, 16, 2000, "snoop stage stream");
    core_wait(60);
    next = 'h2003;
    for (int dly = 0; dly < 12; dly++) begin
      int r0;
      drain_credits(89, 'h7000 + 'h100 * dly);
      cfg_write(REG_DEPTH, 16);
      consume(p, next, 1, 3, 6);
      idle_wait();
      core_wait(10);
      next += 3;
      r0 = sb.reads_of(p);
      snoop(line_of(p, next));
      core_wait(dly);
      get(p, next, 0);
      snoops_drain();
      idle_wait();
      next += 1;
      host.credit_grants = 8;
      core_wait(60);
      checked();
      if (sb.reads_of(p) <= r0)
        fail($sformatf("stream of source %0d made no read after the snoop of trial %0d", p, dly));
    end
    credits_normal();

    // lines of an earlier life inside a replacement's window never hit
    q = 87;
    cfg_write(REG_DEPTH, 32);
    train(q, 'h4000, 1, 3);
    idle_wait();
    wait_reads(q, 32, 2000, "stride 1 life");
    core_wait(80);
    drain_credits(88, 'h6000);
    cfg_write(REG_DEPTH, 8);
    snoop_wait_accept(line_of(q, 'h400c), t_accept);
    snoops_drain();
    core_wait(10);
    get(q, 'h4005, 2);
    get(q, 'h4007, 2);
    get(q, 'h4009, 2);
    idle_wait();
    reads_before = sb.reads_of(q);
    host.credit_grants = 3;
    wait_reads(q, reads_before + 3, 500, "stride 2 life");
    core_wait(40);
    expect_first_reads_from(q, reads_before, 'h400b, 2, 3, "replacement with a stride of 2");
    get(q, 'h400c, 0);
    get(q, 'h400e, 0);
    get(q, 'h4010, 0);
    idle_wait();
    credits_normal();

    // a consumer overtakes its stream at full rate and goes on at a lower rate without a pause
    o = 86;
    cfg_write(REG_DEPTH, 16);
    host.latency_min = 8;
    host.latency_max = 16;
    host.credit_percent = 25;
    boundary = rx.accepted + rx.queue.size() + 28;
    train(o, 'h8000, 1, 2);
    for (int i = 3; i < 28; i++)
      get(o, 'h8000 + i, 0);
    for (int i = 28; i < 64; i++)
      get_random_part(o, 'h8000 + i, 3);
    while (rx.accepted < boundary)
      core_wait(1);
    host.credit_percent = 100;
    c0 = sb.certain_expected;
    idle_wait();
    checked();
    if (sb.certain_expected - c0 < 20)
      fail($sformatf("after overtaking its stream the consumer had only %0d certain hits", sb.certain_expected - c0));

    // replacement while gets of the possible victims are in flight
    streams = 7;
    fresh = capacity - streams + 8;
    for (int j = 0; j < fresh; j++) begin
      for (int step = 0; step < 3; step++) begin
        get(j, 'h100 * j + step, 0);
        if (j > 0)
          get(j - 1, 'h100 * (j - 1) + 3 + step, 0);
      end
    end
    idle_wait();
    core_wait(100);
    expect_reg(REG_STREAM_COUNT, capacity, 'h3f, "full stream table after replacements");
    host.credit_percent = 100;

    // one line in two streams
    shared_copies(90, 91, 94, 'h2c0, 1);
    shared_copies(92, 93, 95, 'h3a0, 0);
    issue_edge_sweep();
    beyond_next_sweep();
    read_counters();
  endtask

  // resets of the core domain

  task automatic traffic(int first, int count, int gets_each, int gap);
    for (int i = 0; i < count; i++)
      train(first + i, 'h1000 * (i + 1), 1, 0);
    for (int k = 3; k < 3 + gets_each; k++)
      for (int i = 0; i < count; i++)
        get_random_part(first + i, 'h1000 * (i + 1) + k, gap);
  endtask

  task automatic hits_resume(int s, longint base, string what);
    longint c0;
    train(s, base, 1, 3);
    idle_wait();
    wait_reads(s, 16, 3000, what);
    core_wait(100);
    c0 = sb.certain_expected;
    consume(s, base + 3, 1, 20, 8);
    idle_wait();
    checked();
    if (sb.certain_expected - c0 < 12)
      fail($sformatf("%s: only %0d certain hits after the reset", what, sb.certain_expected - c0));
  endtask

  task automatic test_resets_core();
    longint t_accept;
    longint a0;
    watchdog_ns = 200000;
    sb.check_certain_hits = 1;
    host.latency_min = 8;
    host.latency_max = 40;
    cfg_write(REG_DEPTH, 16);

    // in mid-traffic, with a get and a completion waiting for edge 8
    for (int r = 0; r < 3; r++) begin
      host.error_percent = 5;
      traffic(10 + 3 * r, 3, 40, 1);
      for (int i = 0; i < 6; i++)
        snoop(line_of(10 + 3 * r, 'h1000 + 8 + i));
      core_wait(rng.range(60, 250));
      for (int i = 0; i < 20; i++)
        get(60, i, 0);
      host.stray_at_open = 1;
      expect_open_at_8 = 1;
      core_reset(real'(rng.range(1, 99)) / 100.0);
      core_wait_open();
      core_wait(4);
      host.stray_at_open = 0;
      expect_open_at_8 = 0;
      host.error_percent = 0;
      idle_wait();
      snoops_drain();
      read_counters();
      hits_resume(10 + 3 * r + 43, 'h9000, "reads and hits after a core reset in mid-traffic");
    end

    // rst_core_n in every cycle of a snoop's life, with more snoops behind it
    for (int k = 0; k < 14; k++) begin
      snoop((longint'('h1ff) << 20) | 'h100 + k);
      snoop((longint'('h1ff) << 20) | 'h200 + k);
      snoop(line_of(23, 'h9005));
      snoop_wait_accept((longint'('h1ff) << 20) | 'h300 + k, t_accept);
      core_wait(k);
      core_reset(real'(rng.range(1, 99)) / 100.0);
      snoop((longint'('h1ff) << 20) | 'h400 + k);
      core_wait_open();
      snoops_drain();
      checked();
      if (agent.accepted != agent.done)
        fail($sformatf("%0d snoops accepted, %0d acknowledged", agent.accepted, agent.done));
    end

    // while idle with every credit held by the block
    host.credit_limit = 64;
    hits_resume(24, 'h3000, "stream before an idle reset");
    core_wait(200);
    core_reset(0.5);
    core_wait_open();
    hits_resume(25, 'h4000, "reads and hits after an idle core reset");

    // credits from edge 8 on all count
    credits_stop();
    fork
      core_reset(0.3);
      begin
        core_wait(4);
        host.credit_grants = 5;
      end
    join
    core_wait_open();
    checked();
    train(26, 'h5000, 1, 2);
    idle_wait();
    core_wait(150);
    checked(2);
    if (host.credits_counted < 5)
      fail("the bench host did not grant its five credits");
    if (sb.reads_of(26) != 5)
      fail($sformatf("five credits granted from edge 8 gave %0d reads", sb.reads_of(26)));
    credits_normal();
    core_wait(100);

    // gets in every stage when the reset comes
    for (int j = 0; j < 8; j++) begin
      a0 = rx.accepted;
      for (int i = 0; i < 20; i++)
        get_random_part(27, 'h6000 + i, 0);
      while (rx.accepted < a0 + 4 + j)
        core_wait(1);
      core_reset(real'(rng.range(1, 99)) / 100.0);
      core_wait_open();
      idle_wait();
    end
    checked();
    if (dropped_gets < 8)
      fail($sformatf("only %0d gets were in flight across the resets", dropped_gets));
    hits_resume(28, 'h7000, "reads and hits after resets with gets in flight");
  endtask

  // resets of the snoop domain, alone and with the core

  task automatic test_resets_snoop();
    watchdog_ns = 200000;
    sb.check_certain_hits = 1;
    host.latency_min = 8;
    host.latency_max = 40;
    cfg_write(REG_DEPTH, 16);

    for (int r = 0; r < 4; r++) begin
      int s;
      s = 10 + 2 * r;
      train(s, 'h1000, 1, 2);
      train(s + 1, 'h2000, -1, 2);
      idle_wait();
      wait_reads(s, 16, 3000, "snoop reset stream");
      core_wait(80);
      consume(s, 'h1003, 1, 60, 2);
      consume(s + 1, 'h2000 - 3, -1, 60, 2);
      for (int i = 0; i < 6; i++)
        snoop(line_of(s, 'h1003 + 10 + i));
      snp_wait(rng.range(1, 6));
      fork
        snp_reset(real'(rng.range(1, 99)) / 100.0);
        begin
          // host writes of buffered lines while the snoop port is closed, snooped after it
          snp_wait(5);
          for (int i = 0; i < 4; i++) begin
            longint line;
            snoop_item_t item;
            line = line_of(s, 'h1003 + 30 + i);
            sb.mem_write(line, now_ps());
            item.line = line;
            item.write = 0;
            agent.queue.push_back(item);
          end
        end
      join
      idle_wait();
      snoops_drain();
      read_counters();
      hits_resume(s + 42, 'h3000, "reads and hits after a snoop-domain reset");
    end

    // both resets, released together and apart
    for (int r = 0; r < 2; r++) begin
      traffic(30 + 3 * r, 3, 30, 1);
      for (int i = 0; i < 5; i++)
        snoop(line_of(30 + 3 * r, 'h1000 + 6 + i));
      core_wait(rng.range(60, 200));
      both_reset(real'(rng.range(1, 99)) / 100.0, r == 0);
      core_wait_open();
      idle_wait();
      snoops_drain();
      read_counters();
      hits_resume(70 + r, 'h5000, "reads and hits after both resets");
    end

    // idle
    core_wait(50);
    snp_reset(0.5);
    snp_wait(12);
    hits_resume(75, 'h6000, "reads and hits after an idle snoop-domain reset");
  endtask

  // every valid held high across resets asserted at each phase of a cycle

  task automatic keep_links_busy();
    while (rx.queue.size() < 40) begin
      int k;
      k = rng.range(0, 3);
      if (k == 0)
        rx.push(cfg_desc(OP_CFG_READ, 'h30 + rng.range(0, 15), 0, new_id(), noise()), 0);
      else
        get_random_part(rng.range(100, 110), rng.range(0, 'hfff), 0);
    end
    while (agent.queue.size() < 6)
      snoop((longint'('h1ff) << 20) | longint'(rng.range(0, 'hffff)));
  endtask

  task automatic test_resets_phase();
    real phase;
    watchdog_ns = 150000;
    min_checks = 1500;
    agent.hold_valid = 1;
    for (int p = 0; p < 10; p++) begin
      phase = 0.05 + 0.1 * real'(p);

      keep_links_busy();
      core_wait(20);
      host.hold_valid_in_reset = 1;
      host.stray_at_open = 1;
      expect_open_at_8 = 1;
      @(posedge clk_core);
      #(phase * period_ns);
      rst_core_n = 0;
      #(14.0 * period_ns);
      host.hold_valid_in_reset = 0;
      #(2.0 * period_ns);
      rst_core_n = 1;
      keep_links_busy();
      core_wait_open();
      core_wait(4);
      host.stray_at_open = 0;
      expect_open_at_8 = 0;

      keep_links_busy();
      core_wait(20);
      @(posedge clk_snp);
      #(phase * snp_period_ns);
      rst_snp_n = 0;
      sb.snp_reset_start(now_ps());
      #(16.0 * snp_period_ns);
      rst_snp_n = 1;
      sb.snp_reset_end(now_ps());
      keep_links_busy();
      snp_wait(12);

      keep_links_busy();
      core_wait(10);
      host.hold_valid_in_reset = 1;
      @(posedge clk_snp);
      #(phase * snp_period_ns);
      rst_core_n = 0;
      rst_snp_n = 0;
      sb.snp_reset_start(now_ps());
      #(14.0 * period_ns);
      host.hold_valid_in_reset = 0;
      #(2.0 * period_ns);
      rst_core_n = 1;
      #(16.0 * snp_period_ns - 16.0 * period_ns);
      rst_snp_n = 1;
      sb.snp_reset_end(now_ps());
      keep_links_busy();
      core_wait_open();
      core_wait(20);
    end
    agent.hold_valid = 0;
    rx.ready_percent = 100;
    idle_wait();
    snoops_drain();
  endtask

  // configuration registers with streams active and reads in flight

  task automatic test_config();
    int v;
    int unmapped[$];
    int reg_list[$];
    int reads_at_start;
    watchdog_ns = 200000;
    sb.check_certain_hits = 1;
    host.latency_min = 8;
    host.latency_max = 30;

    // reset values and unmapped addresses
    expect_reg(REG_CTRL, 1, 'h1, "CTRL reset value");
    expect_reg(REG_DEPTH, 'h40, 'h7f, "DEPTH reset value");
    expect_reg(REG_STRIDE_WINDOW, 'h10, 'h7f, "STRIDE_WINDOW reset value");
    for (int k = 0; k < 4; k++)
      expect_reg(REG_SRC_EN0 + k, -1, -1, "SRC_EN reset value");
    expect_reg(REG_STREAM_COUNT, 0, 'h3f, "STREAM_COUNT reset value");
    for (int r = REG_HIT_COUNT; r <= REG_CPL_ERR_COUNT; r++)
      expect_reg(r, 0, -1, "counter reset value");
    unmapped = '{'h03, 'h0a, 'h0b, 'h0c, 'h0d, 'h0e, 'h0f, 'h16, 'h17, 'h18, 'h1f, 'h20, 'h40, 'h7f, 'h80, 'h90, 'hc3,
                 'hfe, 'hff};
    foreach (unmapped[i])
      expect_reg(unmapped[i], 0, -1, "unmapped address");

    // read-write registers take what is written
    reg_list = '{REG_CTRL, REG_DEPTH, REG_STRIDE_WINDOW, REG_SRC_EN0, REG_SRC_EN0 + 1, REG_SRC_EN0 + 2, REG_SRC_EN0 + 3};
    for (int i = 0; i < 40; i++) begin
      int r;
      r = reg_list[rng.range(0, reg_list.size() - 1)];
      send_cfg(OP_CFG_WRITE, r, rng.next());
      send_cfg(OP_CFG_READ, r, rng.next());
    end
    foreach (reg_list[i]) begin
      send_cfg(OP_CFG_WRITE, reg_list[i], 0);
      send_cfg(OP_CFG_READ, reg_list[i], 0);
      send_cfg(OP_CFG_WRITE, reg_list[i], -1);
      send_cfg(OP_CFG_READ, reg_list[i], 0);
    end
    idle_wait();

    // writes to read-only and unmapped registers are acknowledged and change nothing
    for (int r = REG_STREAM_COUNT; r <= REG_STREAM_CAPACITY; r++)
      send_cfg(OP_CFG_WRITE, r, rng.next());
    for (int r = REG_HIT_COUNT; r <= REG_CPL_ERR_COUNT; r++)
      send_cfg(OP_CFG_WRITE, r, rng.next());
    foreach (unmapped[i])
      send_cfg(OP_CFG_WRITE, unmapped[i], rng.next());
    idle_wait();
    foreach (unmapped[i])
      expect_reg(unmapped[i], 0, -1, "unmapped register after a write");
    expect_reg(REG_STREAM_CAPACITY, capacity, 'h3f, "STREAM_CAPACITY after a write");
    read_counters();

    cfg_write(REG_CTRL, 1);
    cfg_write(REG_DEPTH, 'h40);
    cfg_write(REG_STRIDE_WINDOW, 'h10);
    for (int k = 0; k < 4; k++)
      cfg_write(REG_SRC_EN0 + k, -1);

    // a stream issues exactly DEPTH lines ahead of a paused consumer, with the depth it was allocated with
    train(1, 'h1000, 1, 2);
    idle_wait();
    wait_reads(1, 64, 3000, "DEPTH 64");
    core_wait(100);
    checked();
    if (sb.reads_of(1) != 64)
      fail($sformatf("a stream of DEPTH 64 made %0d reads", sb.reads_of(1)));
    cfg_write(REG_DEPTH, 4);
    train(2, 'h2000, 1, 2);
    consume(1, 'h1003, 1, 2, 4);
    idle_wait();
    core_wait(100);
    checked(2);
    if (sb.reads_of(2) != 4)
      fail($sformatf("a stream allocated after DEPTH was set to 4 made %0d reads", sb.reads_of(2)));
    if (sb.reads_of(1) != 66)
      fail($sformatf("a stream allocated with DEPTH 64 made %0d reads after its consumer took 2 lines", sb.reads_of(1)));
    cfg_write(REG_DEPTH, 0);
    train(3, 'h3000, 1, 2);
    consume(3, 'h3003, 1, 4, 4);
    idle_wait();
    core_wait(60);
    checked();
    if (sb.reads_of(3) != 0)
      fail($sformatf("a stream of DEPTH 0 made %0d reads", sb.reads_of(3)));
    cfg_write(REG_DEPTH, 127);
    train(4, 'h4000, 2, 2);
    idle_wait();
    wait_reads(4, 127, 4000, "DEPTH 127");
    core_wait(100);
    checked();
    if (sb.reads_of(4) != 127)
      fail($sformatf("a stream of DEPTH 127 made %0d reads", sb.reads_of(4)));
    expect_reg(REG_STREAM_COUNT, 4, 'h3f, "four streams");
    cfg_write(REG_DEPTH, 16);

    // the stride window bounds what is learned, and 0 stops training
    cfg_write(REG_STRIDE_WINDOW, 2);
    train(5, 'h5000, 3, 2);
    train(6, 'h6000, -2, 2);
    idle_wait();
    core_wait(80);
    checked();
    if (sb.reads_of(5) != 0)
      fail($sformatf("stride 3 outside a window of 2 made %0d reads", sb.reads_of(5)));
    expect_first_reads(6, 'h6000 - 6, -2, 16, "stride -2 inside a window of 2");
    cfg_write(REG_STRIDE_WINDOW, 0);
    train(7, 'h7000, 1, 2);
    get(7, 'h7003, 2);
    idle_wait();
    core_wait(80);
    checked();
    if (sb.reads_of(7) != 0)
      fail($sformatf("a source trained with STRIDE_WINDOW 0 made %0d reads", sb.reads_of(7)));
    cfg_write(REG_STRIDE_WINDOW, 'h10);
    expect_reg(REG_STREAM_COUNT, 5, 'h3f, "five streams");

    // SRC_EN cleared for one stream with reads in flight, while another stream hits
    cfg_write(REG_DEPTH, 16);
    train(8, 'h8000, 1, 2);
    train(9, 'h9000, 1, 2);
    idle_wait();
    wait_reads(9, 16, 3000, "SRC_EN stream");
    core_wait(80);
    host.latency_min = 30;
    host.latency_max = 56;
    consume(8, 'h8003, 1, 4, 2);
    consume(9, 'h9003, 1, 4, 2);
    get(8, 'h8007, 0);
    send_cfg(OP_CFG_WRITE, REG_SRC_EN0, ~(1 << 8));
    get(8, 'h8008, 0);
    get(8, 'h8009, 0);
    consume(9, 'h9007, 1, 30, 6);
    consume(8, 'h800a, 1, 10, 3);
    idle_wait();
    expect_reg(REG_STREAM_COUNT, 6, 'h3f, "a disabled source's stream is freed");
    cfg_write(REG_SRC_EN0, -1);
    hits_resume(8, 'h8100, "source enabled again");
    host.latency_min = 8;
    host.latency_max = 30;

    // PREFETCH_EN cleared with reads in flight, gets around the write, and set again
    host.error_percent = 10;
    host.stray_percent = 5;
    consume(9, 'h9025, 1, 3, 4);
    get(9, 'h9028, 0);
    send_cfg(OP_CFG_WRITE, REG_CTRL, 0);
    get(9, 'h9029, 0);
    consume(9, 'h902a, 1, 10, 2);
    idle_wait();
    core_wait(60);
    reads_at_start = sb.total_reads;
    expect_reg(REG_STREAM_COUNT, 0, 'h3f, "PREFETCH_EN 0 frees every stream");
    train(10, 'ha000, 1, 2);
    consume(10, 'ha003, 1, 6, 2);
    idle_wait();
    core_wait(60);
    checked();
    if (sb.total_reads != reads_at_start)
      fail($sformatf("%0d reads while PREFETCH_EN was 0", sb.total_reads - reads_at_start));
    cfg_write(REG_CTRL, 1);
    host.error_percent = 0;
    host.stray_percent = 0;
    hits_resume(11, 'hb000, "PREFETCH_EN set again");
    read_counters();

    // completions with errors, and with tags that are not outstanding while the block holds no credit
    host.error_percent = 30;
    train(12, 'hc000, 1, 2);
    consume(12, 'hc003, 1, 40, 5);
    idle_wait();
    drain_credits(13, 'hd000);
    host.stray_percent = 30;
    core_wait(200);
    host.stray_percent = 0;
    read_counters();
    host_drain();
    credits_normal();
    host.error_percent = 0;
    host.stray_percent = 0;
    checked();
    if (host.errors_sent < 3 || host.strays_sent < 2)
      fail($sformatf("only %0d error and %0d stray completions were sent", host.errors_sent, host.strays_sent));
    slot_clears();
    earlier_lives();
    read_counters();
  endtask

  // in every stream table entry a stride 1 life fills 8 lines, then a replacement with a stride of -2 puts the odd
  // ones in its window without issuing them. Those lines come from an earlier generation, so each get of one misses.
  task automatic earlier_lives();
    longint base[SOURCES];
    int reads_before[SOURCES];
    int ids[SOURCES][3];
    cfg_write(REG_CTRL, 0);
    cfg_write(REG_CTRL, 1);
    credits_normal();
    cfg_write(REG_DEPTH, 8);
    for (int s = 0; s < capacity; s++) begin
      base[s] = 'h6a00 + 20 * s;
      reads_before[s] = sb.reads_of(s);
    end
    for (int k = 0; k < 3; k++)
      for (int s = 0; s < capacity; s++)
        get_line(s, region_line(s, base[s] + k, region_high[s]), 0);
    idle_wait();
    for (int s = 0; s < capacity; s++)
      wait_reads(s, reads_before[s] + 8, 2000, "first life");
    core_wait(80);
    expect_reg(REG_STREAM_COUNT, capacity, 'h3f, "first lives");

    // gets of base + 16, + 14 and + 12 replace the stream with head base + 10 and a DEPTH of 4
    cfg_write(REG_DEPTH, 4);
    for (int k = 0; k < 3; k++)
      for (int s = 0; s < capacity; s++)
        get_line(s, region_line(s, base[s] + 16 - 2 * k, region_high[s]), 0);
    idle_wait();
    for (int s = 0; s < capacity; s++)
      wait_reads(s, reads_before[s] + 12, 2000, "second life");
    core_wait(80);
    for (int s = 0; s < capacity; s++) begin
      int n;
      n = sb.sources[s].recent_reads.size();
      checked();
      if (sb.reads_of(s) != reads_before[s] + 12)
        fail($sformatf("source %0d made %0d reads in two lives, expected 12", s, sb.reads_of(s) - reads_before[s]));
      else
        for (int i = 0; i < 4; i++)
          if (sb.sources[s].recent_reads[n - 4 + i] != region_line(s, base[s] + 10 - 2 * i, region_high[s]))
            fail($sformatf("read %0d of the second life of source %0d is line %0h, expected %0h", i, s,
                           sb.sources[s].recent_reads[n - 4 + i], region_line(s, base[s] + 10 - 2 * i, region_high[s])));
    end

    for (int s = 0; s < capacity; s++)
      for (int k = 0; k < 3; k++)
        get_watched(s, region_line(s, base[s] + 9 - 2 * k, region_high[s]), ids[s][k]);
    for (int s = 0; s < capacity; s++)
      for (int k = 0; k < 3; k++)
        expect_watched(ids[s][k], ST_MISS, 0, $sformatf("line %0d of the first life of source %0d in the second window",
                                                        9 - 2 * k, s));
    cfg_write(REG_CTRL, 0);
    cfg_write(REG_CTRL, 1);
    cfg_write(REG_DEPTH, 'h40);
  endtask

  // in every slot a line of one source is filled, a line of another source is issued into the slot with its
  // completion held, and a get of the first line must then miss, because the issue cleared the slot; each owner
  // holds 64 slots in its window, and each round checks 8 of them for every owner
  task automatic slot_clears();
    int owner[8];
    int intruder[8];
    int ids[$];
    longint base[8];
    host.latency_min = 8;
    host.latency_max = 20;
    cfg_write(REG_CTRL, 0);
    cfg_write(REG_CTRL, 1);
    cfg_write(REG_DEPTH, 64);
    for (int o = 0; o < 8; o++) begin
      owner[o] = 96 + o;
      base[o] = 512 + 64 * (o / 4);
    end
    for (int k = 3; k > 0; k--)
      for (int o = 0; o < 8; o++)
        get(owner[o], base[o] - k, 0);
    idle_wait();
    for (int o = 0; o < 8; o++)
      wait_reads(owner[o], 64, 3000, "slot owner");
    core_wait(100);
    cfg_write(REG_DEPTH, 8);
    for (int r = 0; r < 8; r++) begin
      int reads_start[8];
      host.completions_held = 1;
      for (int o = 0; o < 8; o++) begin
        intruder[o] = 64 + 8 * (r % 2) + o;
        reads_start[o] = sb.reads_of(intruder[o]);
      end
      for (int k = 3; k > 0; k--)
        for (int o = 0; o < 8; o++)
          get(intruder[o], base[o] + 8 * r - k, 0);
      idle_wait();
      for (int n = 0; n < 500 && host.outstanding() < 64; n++)
        core_wait(1);
      for (int o = 0; o < 8; o++) begin
        checked();
        if (sb.reads_of(intruder[o]) - reads_start[o] != 8)
          fail($sformatf("slot round %0d: source %0d made %0d reads, expected 8", r, intruder[o],
                         sb.reads_of(intruder[o]) - reads_start[o]));
      end
      ids.delete();
      for (int o = 0; o < 8; o++)
        for (int j = 0; j < 8; j++) begin
          int id;
          get_watched(owner[o], line_of(owner[o], base[o] + 8 * r + j), id);
          ids.push_back(id);
        end
      foreach (ids[i])
        expect_watched(ids[i], ST_MISS, 0, $sformatf("slot round %0d: get of source %0d line %0d after another line was issued into its slot",
                                                     r, owner[i / 8], base[i / 8] + 8 * r + i % 8));
      host.completions_held = 0;
      send_cfg(OP_CFG_WRITE, REG_SRC_EN0 + 2, ~(32'hff << (8 * (r % 2))));
      send_cfg(OP_CFG_WRITE, REG_SRC_EN0 + 2, -1);
      idle_wait();
      for (int o = 0; o < 8; o++)
        wait_reads(owner[o], 64 + 8 * (r + 1), 1000, "slot owner after its gets");
      for (int n = 0; n < 500 && host.outstanding() > 0; n++)
        core_wait(1);
      core_wait(20);
    end
    cfg_write(REG_CTRL, 0);
    cfg_write(REG_CTRL, 1);
    cfg_write(REG_DEPTH, 'h40);
  endtask

  // every entry holds a stream of the given direction with a full window, and a snoop of a line in each window
  // empties it, so the next read of each stream is its head again
  task automatic bump_restart(int sign);
    int stride[SOURCES];
    longint head[SOURCES];
    int reads_before[SOURCES];
    cfg_write(REG_CTRL, 0);
    cfg_write(REG_CTRL, 1);
    drain_credits(capacity, 'h7400 + 'h100 * sign);
    cfg_write(REG_DEPTH, 4);
    for (int s = 0; s < capacity; s++) begin
      stride[s] = sign * (1 + s % 3);
      head[s] = 'h9000 + 64 * s + (sign < 0 ? 32 : 0) + 3 * stride[s];
    end
    for (int k = 0; k < 3; k++)
      for (int s = 0; s < capacity; s++)
        rx.push(get_desc(s, region_line(s, head[s] + (k - 3) * stride[s], region_high[s]), 0, 64, new_id(), noise()), 0);
    idle_wait();
    host.credit_grants = 4 * capacity;
    core_wait(4 * capacity + 100);
    for (int s = 0; s < capacity; s++) begin
      checked();
      if (sb.reads_of(s) < 4 || sb.sources[s].recent_reads[$] != region_line(s, head[s] + 3 * stride[s], region_high[s]))
        fail($sformatf("stride %0d stream of source %0d did not read the four lines from %0h", stride[s], s,
                       region_line(s, head[s], region_high[s])));
    end
    for (int s = 0; s < capacity; s++)
      snoop(region_line(s, head[s] + stride[s], region_high[s]));
    snoops_drain();
    core_wait(10);
    for (int s = 0; s < capacity; s++)
      reads_before[s] = sb.reads_of(s);
    host.credit_grants = capacity;
    core_wait(capacity + 100);
    for (int s = 0; s < capacity; s++) begin
      checked();
      if (sb.reads_of(s) != reads_before[s] + 1)
        fail($sformatf("after the snoop the stride %0d stream of source %0d made %0d reads for one credit each",
                       stride[s], s, sb.reads_of(s) - reads_before[s]));
      else if (sb.sources[s].recent_reads[$] != region_line(s, head[s], region_high[s]))
        fail($sformatf("after the snoop the stride %0d stream of source %0d read line %0h, not its head %0h", stride[s],
                       s, sb.sources[s].recent_reads[$], region_line(s, head[s], region_high[s])));
    end
    credits_normal();
    cfg_write(REG_CTRL, 0);
    cfg_write(REG_CTRL, 1);
    cfg_write(REG_DEPTH, 'h40);
  endtask

  // every entry of the stream table in use at once, then freed by configuration writes

  task automatic table_entries();
    int stride[SOURCES];
    longint start[SOURCES];
    int big[8];
    longint c0;
    int left;
    int first;
    int behind_id[SOURCES];
    int fills_before;
    int fills_after;
    big = '{1, -1, 3, -2, 17, -17, 33, -37};
    host.latency_min = 8;
    host.latency_max = 40;

    // streams with work are served round robin
    sb.check_certain_hits = 1;
    drain_credits(capacity, 'h7000);
    cfg_write(REG_DEPTH, 4);
    cfg_write(REG_STRIDE_WINDOW, 127);
    for (int s = 0; s < capacity; s++) begin
      stride[s] = s < 8 ? big[s] : (s % 2 == 0 ? 1 : -1);
      start[s] = 'h4000 + 16 * s + (stride[s] < 0 ? 12 * (-stride[s]) : 0);
    end
    for (int k = 0; k < 3; k++)
      for (int s = 0; s < capacity; s++)
        rx.push(get_desc(s, region_line(s, start[s] + k * stride[s], region_high[s]), 0, 64, new_id(), noise()), 0);
    idle_wait();
    core_wait(20);
    first = sb.read_order.size();
    host.credit_grants = 4 * capacity;
    core_wait(400);
    credits_normal();
    for (int round = 0; round < 4; round++) begin
      bit seen[SOURCES];
      for (int s = 0; s < SOURCES; s++)
        seen[s] = 0;
      checked();
      for (int i = 0; i < capacity && first + round * capacity + i < sb.read_order.size(); i++) begin
        int s;
        s = sb.read_order[first + round * capacity + i];
        if (seen[s])
          fail($sformatf("round %0d of round-robin issue served source %0d twice among %0d streams with work", round, s,
                         capacity));
        seen[s] = 1;
      end
    end
    checked();
    if (sb.read_order.size() - first != 4 * capacity)
      fail($sformatf("%0d streams of DEPTH 4 made %0d reads", capacity, sb.read_order.size() - first));
    for (int s = 0; s < capacity; s++) begin
      checked();
      if (sb.reads_of(s) != 4)
        fail($sformatf("stream of source %0d (stride %0d, DEPTH 4) made %0d reads ahead of its paused consumer", s,
                       stride[s], sb.reads_of(s)));
    end
    c0 = sb.certain_expected;
    for (int k = 3; k < 12; k++)
      for (int s = 0; s < capacity; s++)
        rx.push(get_desc(s, region_line(s, start[s] + k * stride[s], region_high[s]), 0, 64, new_id(), noise()),
                1);
    idle_wait();
    checked();
    if (sb.certain_expected - c0 < 3 * capacity)
      fail($sformatf("with every stream table entry in use only %0d gets were certain hits", sb.certain_expected - c0));
    expect_reg(REG_STREAM_COUNT, capacity, 'h3f, "one stream for each of capacity sources");

    // every consumer jumps past its stream, in two passes 64 lines apart, and its hits must come back
    for (int pass = 0; pass < 2; pass++) begin
      int hits_before[SOURCES];
      longint base[SOURCES];
      cfg_write(REG_CTRL, 0);
      cfg_write(REG_CTRL, 1);
      for (int s = 0; s < capacity; s++)
        base[s] = start[s] + 200 + 64 * pass;
      for (int k = 0; k < 12; k++)
        for (int s = 0; s < capacity; s++)
          rx.push(get_desc(s, region_line(s, base[s] + k * stride[s], region_high[s]), 0, 64, new_id(), noise()),
                  k < 3 ? 0 : 1);
      idle_wait();
      for (int s = 0; s < capacity; s++) begin
        hits_before[s] = sb.certain_by_source[s];
        base[s] += 30 * stride[s];
      end
      for (int k = 0; k < 12; k++)
        for (int s = 0; s < capacity; s++)
          rx.push(get_desc(s, region_line(s, base[s] + k * stride[s], region_high[s]), 0, 64, new_id(), noise()), 1);
      idle_wait();
      for (int s = 0; s < capacity; s++) begin
        checked();
        // long strides cross other sources' slots, so their lines are seldom certain
        if (stride[s] >= -3 && stride[s] <= 3 && sb.certain_by_source[s] - hits_before[s] < 2)
          fail($sformatf("source %0d (stride %0d) had %0d certain hits after jumping past its stream", s, stride[s],
                         sb.certain_by_source[s] - hits_before[s]));
      end

      // the last line taken lies behind head, outside the window, so a second get of it misses; the passes are 64
      // lines apart, so head bit 6 differs between them
      for (int s = 0; s < capacity; s++)
        get_watched(s, region_line(s, base[s] + 11 * stride[s], region_high[s]), behind_id[s]);
      for (int s = 0; s < capacity; s++)
        expect_watched(behind_id[s], ST_MISS, 0, $sformatf("pass %0d: second get of the last line of source %0d (stride %0d)",
                                                           pass, s, stride[s]));
    end
    expect_reg(REG_STREAM_COUNT, capacity, 'h3f, "one stream for each of capacity sources after the jumps");

    // writes to other registers free nothing, clearing the enables frees everything
    cfg_write(REG_DEPTH, 'h40);
    cfg_write(REG_STRIDE_WINDOW, 'h10);
    cfg_write(REG_CTRL, 1);
    expect_reg(REG_STREAM_COUNT, capacity, 'h3f, "streams after writes of other registers");
    left = capacity;
    for (int k = 0; k < 4; k++) begin
      cfg_write(REG_SRC_EN0 + k, 0);
      left -= capacity - 32 * k < 0 ? 0 : (capacity - 32 * k > 32 ? 32 : capacity - 32 * k);
      expect_reg(REG_STREAM_COUNT, left, 'h3f, "streams left as source enables are cleared");
    end
    for (int k = 0; k < 4; k++)
      cfg_write(REG_SRC_EN0 + k, -1);
    bump_restart(-1);
    bump_restart(1);
    sb.check_certain_hits = 0;

    // with completions held every one of the 64 tags is used, after each has been used before; PREFETCH_EN is
    // cleared before they return, so none of them may fill
    host.credit_limit = 100;
    host.completions_held = 1;
    cfg_write(REG_DEPTH, 127);
    train(capacity + 1, 'h100, 1, 0);
    idle_wait();
    core_wait(200);
    checked();
    if (host.outstanding() != 64)
      fail($sformatf("a stream with work and free credits holds %0d reads outstanding, not 64", host.outstanding()));
    credits_stop();
    cfg_write(REG_CTRL, 0);
    core_wait(20);
    cfg_read(REG_FILL_COUNT, fills_before);
    host.completions_held = 0;
    host_drain();
    core_wait(20);
    cfg_read(REG_FILL_COUNT, fills_after);
    checked();
    if (fills_after != fills_before)
      fail($sformatf("%0d of 64 reads retired by clearing PREFETCH_EN filled their lines", fills_after - fills_before));
    read_counters();
    cfg_write(REG_CTRL, 1);
    host.credit_limit = 64;
    credits_normal();

  endtask

  // back pressure on every link, error completions, and more sources than the stream table holds

  task automatic test_stress();
    int count;
    int position[SOURCES];
    int stride[SOURCES];
    int strides[6];
    watchdog_ns = 200000;
    table_entries();
    strides = '{1, -1, 2, 3, -2, 5};
    count = capacity + 8;
    if (count > SOURCES)
      count = SOURCES;
    host.latency_min = 1;
    host.latency_max = 56;
    host.credit_limit = 16;
    host.credit_percent = 60;
    host.error_percent = 10;
    host.stray_percent = 3;
    rx.ready_percent = 50;
    cfg_write(REG_DEPTH, 12);
    for (int s = 0; s < count; s++) begin
      position[s] = 'h800;
      stride[s] = strides[s % 6];
    end
    for (int round = 0; round < 70; round++) begin
      for (int i = 0; i < count; i++) begin
        int s;
        s = rng.range(0, count - 1);
        get_random_part(s, position[s], rng.range(0, 2));
        position[s] += stride[s];
        if (rng.percent(8))
          snoop(line_of(s, position[s] + stride[s] * rng.range(0, 10)));
        if (rng.percent(2))
          snoop((longint'('h1ff) << 20) | longint'(rng.range(0, 'hffff)));
      end
      if (round % 10 == 9) begin
        cfg_write(REG_DEPTH, rng.range(4, 40));
        idle_wait();
      end
    end
    idle_wait();
    rx.ready_percent = 100;
    host.error_percent = 0;
    host.stray_percent = 0;
    host.credit_limit = 64;
    host.credit_percent = 100;
    snoops_drain();
    read_counters();
    expect_reg(REG_STREAM_COUNT, capacity, 'h3f, "stream table full after replacements");
  endtask

  // everything at random, resets included

  task automatic test_random();
    int count;
    int position[SOURCES];
    int stride[SOURCES];
    watchdog_ns = 200000;
    count = 12;
    host.latency_min = 1;
    host.latency_max = 56;
    host.error_percent = 4;
    host.stray_percent = 2;
    rx.ready_percent = 80;
    for (int s = 0; s < count; s++) begin
      position[s] = rng.range(0, 'hffff);
      stride[s] = rng.range(-4, 4);
      if (stride[s] == 0)
        stride[s] = 1;
    end
    for (int round = 0; round < 24; round++) begin
      int action;
      for (int i = 0; i < 30; i++) begin
        int s;
        s = rng.range(0, count - 1);
        if (rng.percent(3))
          position[s] = rng.range(0, 'hffff);
        get_random_part(s, position[s], rng.range(0, 4));
        position[s] += stride[s];
        if (rng.percent(6))
          snoop(line_of(s, position[s] + stride[s] * rng.range(0, 12)));
      end
      action = rng.range(0, 9);
      case (action)
        0: send_cfg(OP_CFG_WRITE, REG_DEPTH, rng.range(0, 127));
        1: send_cfg(OP_CFG_WRITE, REG_STRIDE_WINDOW, rng.range(0, 8));
        2: send_cfg(OP_CFG_WRITE, REG_SRC_EN0, ~(1 << rng.range(0, count - 1)));
        3: send_cfg(OP_CFG_WRITE, REG_SRC_EN0, -1);
        4: begin
          send_cfg(OP_CFG_WRITE, REG_CTRL, 0);
          send_cfg(OP_CFG_WRITE, REG_CTRL, 1);
        end
        5: begin
          core_wait(rng.range(10, 100));
          core_reset(real'(rng.range(1, 99)) / 100.0);
          core_wait_open();
        end
        6: begin
          core_wait(rng.range(10, 100));
          snp_reset(real'(rng.range(1, 99)) / 100.0);
        end
        7: send_cfg(OP_CFG_READ, rng.range(0, 'h16), 0);
        default: send_cfg(OP_CFG_WRITE, REG_STRIDE_WINDOW, 'h10);
      endcase
      if (round % 6 == 5) begin
        idle_wait();
        read_counters();
      end
    end
    idle_wait();
    host.error_percent = 0;
    host.stray_percent = 0;
    rx.ready_percent = 100;
    snoops_drain();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "snoop": begin
        if (part == "wrap") begin
          test_snoop_wrap();
          full_rate_consumer();
          test_snoop_edges();
        end else if (part == "edges") begin
          watchdog_ns = 60000;
          min_checks = 100;
          test_snoop_edges();
        end
        else
          test_snoop_race();
      end
      "protocol": test_protocol();
      "resets": begin
        if (part == "snoop")
          test_resets_snoop();
        else if (part == "phase")
          test_resets_phase();
        else
          test_resets_core();
      end
      "config": test_config();
      "stress": test_stress();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("part=%s", part))
      part = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    ends_last_entry = $test$plusargs("ends_last_entry");
    rng = new(longint'(seed));
    sb = new(longint'(seed) * 7 + 3);
    sb.planned_capacity = NUM_STREAMS;
    if ($value$plusargs("debug=%d", sb.debug_count))
      $display("debug output for %0d events", sb.debug_count);
    if ($value$plusargs("debug_source=%d", sb.debug_source))
      $display("debug output for source %0d", sb.debug_source);
    #0.01;
    sb.period_ps = longint'(period_ns * 1000.0);
    rx.rng = new(longint'(seed) * 11 + 1);
    host.rng = new(longint'(seed) * 13 + 2);
    for (int s = 0; s < SOURCES; s++)
      region_high[s] = longint'(rng.range(0, 'h1fff));
    power_up();
    run_test();
    finish_run();
  end

endmodule
