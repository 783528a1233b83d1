module mutant_hit_reset
  import rpc_pkg::*;
#(
  parameter int NUM_STREAMS = 24,
  parameter int MIN_RESET = 3,
  localparam int STREAM_W = $clog2(NUM_STREAMS),
  localparam int DEPTH = RSP_QUEUE_DEPTH
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  get_valid,
  input  logic [DESC_W-1:0]     get_data,
  input  logic                  g1_hold,
  input  logic                  fill_force_soon,
  input  logic                  count_issue,
  input  logic [1:0]            count_fill,
  input  logic                  count_snoop_match,
  input  logic                  count_cpl_err,
  input  logic [5:0]            stream_count,
  input  logic                  g3_line_valid,
  input  logic [TAG_WORD_W-1:0] g3_tag,
  input  logic                  g3_stream_valid,
  input  logic [STREAM_W-1:0]   g3_stream,
  input  logic                  g3_head_below,
  input  logic                  g3_next_above,
  input  logic [GEN_W-1:0]      g3_gen,
  input  logic                  snoop_reset_active,
  input  logic [DATA_W-1:0]     g3_data,
  input  logic                  rsp_ready
);

  // both clusters
  logic              gold_rsp_valid,  mutant_rsp_valid;
  logic [DATA_W-1:0] gold_rsp_data,   mutant_rsp_data;
  logic [HDR_W-1:0]  gold_rsp_hdr,    mutant_rsp_hdr;

  hit_cluster #(.NUM_STREAMS(NUM_STREAMS), .MUTANT(1'b0)) gold (
    .*,
    .rsp_valid (gold_rsp_valid),
    .rsp_data  (gold_rsp_data),
    .rsp_hdr   (gold_rsp_hdr)
  );

  hit_cluster #(.NUM_STREAMS(NUM_STREAMS), .MUTANT(1'b1)) mutant (
    .*,
    .rsp_valid (mutant_rsp_valid),
    .rsp_data  (mutant_rsp_data),
    .rsp_hdr   (mutant_rsp_hdr)
  );

  // reset rules
  // rst_n is the synchronized core reset, low at the first edge and, once low, for at least MIN_RESET edges (the
  // interface requires 16 cycles, and the synchronizer alone gives 2 edges)
  logic       started = 1'b0;
  logic [4:0] low_edges = '0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (rst_n) begin
      low_edges <= '0;
    end else if (low_edges != 5'd31) begin
      low_edges <= low_edges + 5'd1;
    end
  end

  always_comb begin
    if (!started || ((low_edges != '0) && (low_edges < 5'(MIN_RESET)))) begin
      assume (!rst_n);
    end
  end

  // the unit's outputs differ
  logic differ;

  assign differ = (gold.g_unit.u_hit.g4_valid != mutant.g_unit.u_hit.g4_valid)
               || (gold.g_unit.u_hit.count_hit != mutant.g_unit.u_hit.count_hit)
               || (gold.g_unit.u_hit.count_miss != mutant.g_unit.u_hit.count_miss);

  // register correspondence
  // every register of the three units is compared, but the unit's control outputs may differ in the first two
  // cycles of a reset and the response output register may differ while rsp_valid is low
  logic same_front;
  logic same_response;
  logic same_live_entries;

  assign same_front = (gold.u_get_front.reset == mutant.u_get_front.reset)
                   && (gold.u_get_front.open_count == mutant.u_get_front.open_count)
                   && (gold.u_get_front.ports_open_early == mutant.u_get_front.ports_open_early)
                   && (gold.u_get_front.ports_open == mutant.u_get_front.ports_open)
                   && (gold.u_get_front.space == mutant.u_get_front.space)
                   && (gold.u_get_front.get_ready == mutant.u_get_front.get_ready)
                   && (gold.u_get_front.g1_valid == mutant.u_get_front.g1_valid)
                   && (gold.u_get_front.opcode == mutant.u_get_front.opcode)
                   && (gold.u_get_front.g1_reg == mutant.u_get_front.g1_reg)
                   && (gold.u_get_front.request_id == mutant.u_get_front.request_id)
                   && (gold.u_get_front.length == mutant.u_get_front.length)
                   && (gold.u_get_front.address == mutant.u_get_front.address)
                   && (gold.u_get_front.g1_source == mutant.u_get_front.g1_source)
                   && (gold.u_get_front.prefetch_en == mutant.u_get_front.prefetch_en)
                   && (gold.u_get_front.depth == mutant.u_get_front.depth)
                   && (gold.u_get_front.window == mutant.u_get_front.window)
                   && (gold.u_get_front.src_en == mutant.u_get_front.src_en)
                   && (gold.u_get_front.g2_valid == mutant.u_get_front.g2_valid)
                   && (gold.u_get_front.g2_line == mutant.u_get_front.g2_line)
                   && (gold.u_get_front.g2_source == mutant.u_get_front.g2_source)
                   && (gold.u_get_front.g2_window == mutant.u_get_front.g2_window)
                   && (gold.u_get_front.g2_kind == mutant.u_get_front.g2_kind)
                   && (gold.u_get_front.g2_enabled == mutant.u_get_front.g2_enabled)
                   && (gold.u_get_front.g2_depth == mutant.u_get_front.g2_depth)
                   && (gold.u_get_front.g2_request_id == mutant.u_get_front.g2_request_id)
                   && (gold.u_get_front.g2_length == mutant.u_get_front.g2_length)
                   && (gold.u_get_front.g2_offset == mutant.u_get_front.g2_offset)
                   && (gold.u_get_front.g2_reg == mutant.u_get_front.g2_reg)
                   && (gold.u_get_front.g2_value == mutant.u_get_front.g2_value)
                   && (gold.u_get_front.g3_valid == mutant.u_get_front.g3_valid)
                   && (gold.u_get_front.g3_kind == mutant.u_get_front.g3_kind)
                   && (gold.u_get_front.g3_enabled == mutant.u_get_front.g3_enabled)
                   && (gold.u_get_front.g3_train_q == mutant.u_get_front.g3_train_q)
                   && (gold.u_get_front.g3_line == mutant.u_get_front.g3_line)
                   && (gold.u_get_front.g3_source == mutant.u_get_front.g3_source)
                   && (gold.u_get_front.g3_depth == mutant.u_get_front.g3_depth)
                   && (gold.u_get_front.g3_request_id == mutant.u_get_front.g3_request_id)
                   && (gold.u_get_front.g3_length == mutant.u_get_front.g3_length)
                   && (gold.u_get_front.g3_offset == mutant.u_get_front.g3_offset)
                   && (gold.u_get_front.g3_reg == mutant.u_get_front.g3_reg)
                   && (gold.u_get_front.g3_write_data == mutant.u_get_front.g3_write_data)
                   && (gold.u_get_front.g4_read == mutant.u_get_front.g4_read)
                   && (gold.u_get_front.g4_reg == mutant.u_get_front.g4_reg)
                   && (gold.u_get_front.g4_value == mutant.u_get_front.g4_value)
                   && (gold.u_get_front.hit_count == mutant.u_get_front.hit_count)
                   && (gold.u_get_front.miss_count == mutant.u_get_front.miss_count)
                   && (gold.u_get_front.issue_count == mutant.u_get_front.issue_count)
                   && (gold.u_get_front.fill_count == mutant.u_get_front.fill_count)
                   && (gold.u_get_front.snoop_match_count == mutant.u_get_front.snoop_match_count)
                   && (gold.u_get_front.cpl_err_count == mutant.u_get_front.cpl_err_count);

  assign same_response = (gold.u_response.reset == mutant.u_response.reset)
                      && (gold.u_response.g4_data == mutant.u_response.g4_data)
                      && (gold.u_response.write_ptr == mutant.u_response.write_ptr)
                      && (gold.u_response.read_ptr == mutant.u_response.read_ptr)
                      && (gold.u_response.count == mutant.u_response.count)
                      && (gold.u_response.rsp_valid == mutant.u_response.rsp_valid)
                      && (gold.g_unit.u_hit.g4_hdr == mutant.g_unit.u_hit.g4_hdr);

  // queue entries are compared from the read pointer for as many as the queue holds
  always_comb begin
    same_live_entries = 1'b1;
    for (int i = 0; i < DEPTH; i++) begin
      if (((i + 2 * DEPTH - int'(gold.u_response.read_ptr)) % DEPTH) < int'(gold.u_response.count)) begin
        same_live_entries = same_live_entries && (gold.u_response.entry[i] == mutant.u_response.entry[i]);
      end
    end
  end

  // descriptors between the get link and the response output
  int in_flight;

  assign in_flight = int'(gold.u_get_front.g1_valid) + int'(gold.u_get_front.g2_valid) + int'(gold.u_get_front.g3_valid)
                   + int'(gold.g_unit.u_hit.g4_valid) + int'(gold.u_response.count) + int'(gold.u_response.rsp_valid);

  // both clusters start from one state, any state
  always_comb begin
    if (!started) begin
      assume (same_front && same_response && !differ);
      assume (gold.u_response.entry == mutant.u_response.entry);
      assume ({gold_rsp_hdr, gold_rsp_data} == {mutant_rsp_hdr, mutant_rsp_data});
    end
  end

  // outputs
  always_comb begin
    assert (gold.block_out == mutant.block_out);
    assert (gold_rsp_valid == mutant_rsp_valid);
    assert (!gold_rsp_valid || (gold_rsp_hdr == mutant_rsp_hdr));
    assert (!gold_rsp_valid || (gold_rsp_data == mutant_rsp_data));
    assert (gold.u_get_front.reset || !differ);  // the counters are in reset
  end

  // induction invariant
  always_comb begin
    assert (same_front);
    assert (same_response);
    assert (same_live_entries);
    if (started) begin
      assert (gold.u_get_front.reset == (low_edges != '0));
      assert (gold.u_response.reset == (low_edges != '0));
      assert (gold.g_unit.u_hit.reset == (low_edges != '0));
    end
    if (started && !gold.u_response.reset) begin
      assert ((gold.u_response.read_ptr < DEPTH) && (gold.u_response.write_ptr < DEPTH));
      assert (int'(gold.u_response.write_ptr) == (int'(gold.u_response.read_ptr) + int'(gold.u_response.count)) % DEPTH);
      assert (int'(gold.u_get_front.space) + in_flight <= DEPTH + 1);
    end
    if (differ) begin
      assert ((low_edges == 5'd1) || ((low_edges == 5'd2) && !gold.u_get_front.g3_valid));
    end
  end

  // the unit's outputs differ in a reset that follows traffic, and the response output register differs while
  // rsp_valid is low
  logic released = 1'b0;

  always_ff @(posedge clk) begin
    released <= released || rst_n;
  end

  always_comb begin
    cover (differ && released);
    cover (released && !gold_rsp_valid && ({gold_rsp_hdr, gold_rsp_data} != {mutant_rsp_hdr, mutant_rsp_data}));
  end

endmodule
