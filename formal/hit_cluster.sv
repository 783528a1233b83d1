module hit_cluster
  import rpc_pkg::*;
#(
  parameter int NUM_STREAMS = 24,
  parameter bit MUTANT = 1'b0,
  localparam int STREAM_W = $clog2(NUM_STREAMS)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   get_valid,
  input  logic [DESC_W-1:0]      get_data,
  input  logic                   g1_hold,
  input  logic                   fill_force_soon,
  input  logic                   count_issue,
  input  logic [1:0]             count_fill,
  input  logic                   count_snoop_match,
  input  logic                   count_cpl_err,
  input  logic [5:0]             stream_count,

  input  logic                   g3_line_valid,
  input  logic [TAG_WORD_W-1:0]  g3_tag,
  input  logic                   g3_stream_valid,
  input  logic [STREAM_W-1:0]    g3_stream,
  input  logic                   g3_head_below,
  input  logic                   g3_next_above,
  input  logic [GEN_W-1:0]       g3_gen,
  input  logic                   snoop_reset_active,
  input  logic [DATA_W-1:0]      g3_data,

  output logic                   rsp_valid,
  input  logic                   rsp_ready,
  output logic [DATA_W-1:0]      rsp_data,
  output logic [HDR_W-1:0]       rsp_hdr
);

  logic                     get_ready;
  logic                     rsp_transfer;
  logic                     ports_open_early;
  logic                     ports_open;
  logic                     g1_lookup;
  logic                     g1_advance;
  logic [SLOT_W-1:0]        g1_slot;
  logic [SOURCE_W-1:0]      g1_source;
  logic                     g2_valid;
  logic                     g2_train;
  logic [LINE_W-1:0]        g2_line;
  logic [SOURCE_W-1:0]      g2_source;
  logic [DEPTH_W-1:0]       g2_window;
  logic                     g3_valid;
  logic [KIND_W-1:0]        g3_kind;
  logic                     g3_lookup;
  logic                     g3_enabled;
  logic                     g3_train;
  logic [LINE_W-1:0]        g3_line;
  logic [SOURCE_W-1:0]      g3_source;
  logic [DEPTH_W-1:0]       g3_depth;
  logic [DESC_ID_W-1:0]     g3_request_id;
  logic [DESC_LENGTH_W-1:0] g3_length;
  logic [OFFSET_W-1:0]      g3_offset;
  logic                     g3_write;
  logic [DESC_REG_W-1:0]    g3_reg;
  logic [31:0]              g3_write_data;
  logic                     g4_read;
  logic [31:0]              g4_read_data;
  logic                     g3_in_window;
  logic                     g4_valid;
  logic [HDR_W-1:0]         g4_hdr;
  logic                     count_hit;
  logic                     count_miss;

  rpc_get_front #(.NUM_STREAMS(NUM_STREAMS)) u_get_front (.*);

  // the unit under proof, wired as in taiyi_rpc
  if (MUTANT) begin : g_unit
    rpc_hit_mutant #(.NUM_STREAMS(NUM_STREAMS)) u_hit (.*);
  end else begin : g_unit
    rpc_hit #(.NUM_STREAMS(NUM_STREAMS)) u_hit (.*);
  end

  rpc_response u_response (.*);

  // every other output of the three units, in one word
  localparam int BLOCK_W = $bits({get_ready, rsp_transfer, ports_open_early, ports_open, g1_lookup, g1_advance, g1_slot,
                                  g1_source, g2_valid, g2_train, g2_line, g2_source, g2_window, g3_valid, g3_kind,
                                  g3_lookup, g3_enabled, g3_train, g3_line, g3_source, g3_depth, g3_request_id,
                                  g3_length, g3_offset, g3_write, g3_reg, g3_write_data, g3_in_window});

  logic [BLOCK_W-1:0] block_out;

  assign block_out = {get_ready, rsp_transfer, ports_open_early, ports_open, g1_lookup, g1_advance, g1_slot,
                      g1_source, g2_valid, g2_train, g2_line, g2_source, g2_window, g3_valid, g3_kind, g3_lookup,
                      g3_enabled, g3_train, g3_line, g3_source, g3_depth, g3_request_id, g3_length, g3_offset,
                      g3_write, g3_reg, g3_write_data, g3_in_window};

endmodule
