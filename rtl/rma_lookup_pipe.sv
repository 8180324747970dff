// Lookup pipeline from decode to dispatch, with the cache port and its slot events.
module rma_lookup_pipe
  import rma_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // HEADER FROM INGRESS
  input  logic         hdr_valid,
  input  req_hdr_t     hdr,
  output logic         hdr_ready,
  input  logic         ing_empty,
  input  logic [7:0]   next_header_set,
  input  logic         payload_owed,

  // TAG MACROS
  output logic [3:0]   tag_ce,
  output logic [3:0]   tag_we,
  output logic [31:0]  tag_addr,
  output logic [31:0]  tag_wd,
  input  logic [127:0] tag_rd,

  // DESCRIPTOR MACROS
  output logic [3:0]   dsc_ce,
  output logic [3:0]   dsc_we,
  output logic [31:0]  dsc_addr,
  output logic [127:0] dsc_wd,
  input  logic [511:0] dsc_rd,

  // FILL AND REVOCATION OPERATIONS
  input  logic         op_valid,
  input  logic         op_kind,      // 0 fill, 1 revocation
  input  logic [31:0]  op_key,
  input  logic [127:0] op_desc,
  input  logic [11:0]  op_owner,
  output logic         op_ready,
  output logic         op_done,
  output logic         op_refused,

  // SLOT EVENTS
  output logic         slot_evt_valid,
  output logic [1:0]   slot_evt_kind,
  output logic [9:0]   slot_evt_slot,
  output logic         pipe_snap_any,

  // TABLE ALLOCATION
  input  logic         ot_free_valid,
  input  logic [7:0]   ot_free_index,
  output logic         ot_alloc_valid,
  output logic [9:0]   ot_alloc_slot,
  output logic [7:0]   ot_alloc_gen,
  output logic [11:0]  ot_alloc_rid,
  output logic [15:0]  ot_alloc_tag,
  output logic [7:0]   ot_alloc_opcode,
  output logic [15:0]  ot_alloc_len,
  output logic         ot_alloc_snapshot,
  output logic         ot_alloc_stale,

  // DISPATCH TO EGRESS
  output logic         dsp_valid,
  input  logic         dsp_ready,
  output logic         dsp_forward,
  output logic [7:0]   dsp_index,
  output req_hdr_t     dsp_hdr,

  // NACK TO RESPONSE PATH
  output logic         nack_valid,
  input  logic         nack_ready,
  output logic [7:0]   nack_status,
  output logic [7:0]   nack_opcode,
  output logic [11:0]  nack_rid,
  output logic [15:0]  nack_tag,

  // MISS NOTICE
  output logic         ntc_valid,
  output logic [63:0]  ntc_data,
  input  logic         cfg_notice_en,

  output logic [NUM_COUNTERS-1:0] cnt_evt
);

  logic         hold;
  logic         e2_advance;
  req_hdr_t     e2_header;

  logic         op_decide;
  logic         op_revoke;
  logic [31:0]  op_key_held;
  logic [11:0]  op_owner_held;
  logic [3:0]   fill_way;

  logic [7:0]   header_set;
  logic [7:0]   compare_set;
  logic [3:0]   valid_current;
  logic [3:0]   valid_held;
  logic [2:0]   plru_operation;
  logic [3:0]   valid_set;
  logic [3:0]   valid_clear;
  logic         touch;
  logic [1:0]   touch_way;

  logic         hit;
  logic [1:0]   hit_way;
  desc_t        descriptor;

  logic         e5_valid;
  req_hdr_t     e5_header;
  logic         e5_hit;
  logic [1:0]   e5_way;
  logic [7:0]   e5_status;
  logic         e5_forward;
  logic         e5_snapshot;
  logic         e5_stale;

  logic         check_snapshot_any;
  logic         dispatch_snapshot_any;

  logic [NUM_COUNTERS-1:0] cnt_evt_cache;
  logic [NUM_COUNTERS-1:0] cnt_evt_dispatch;

  // CACHE PORT AND E2
  rma_cache_port u_cache_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .hdr_valid       (hdr_valid),
    .hdr             (hdr),
    .hdr_ready       (hdr_ready),
    .ing_empty       (ing_empty),
    .next_header_set (next_header_set),
    .payload_owed    (payload_owed),
    .hold            (hold),
    .e2_advance      (e2_advance),
    .e2_header       (e2_header),
    .header_set      (header_set),
    .op_valid        (op_valid),
    .op_kind         (op_kind),
    .op_key          (op_key),
    .op_desc         (op_desc),
    .op_owner        (op_owner),
    .op_ready        (op_ready),
    .op_decide       (op_decide),
    .op_revoke       (op_revoke),
    .op_key_held     (op_key_held),
    .op_owner_held   (op_owner_held),
    .fill_way        (fill_way),
    .tag_ce          (tag_ce),
    .tag_we          (tag_we),
    .tag_addr        (tag_addr),
    .tag_wd          (tag_wd),
    .dsc_ce          (dsc_ce),
    .dsc_we          (dsc_we),
    .dsc_addr        (dsc_addr),
    .dsc_wd          (dsc_wd)
  );

  // E3 TAG COMPARE, FILL AND REVOCATION DECISIONS
  rma_tag_compare u_tag_compare (
    .clk            (clk),
    .rst_n          (rst_n),
    .tag_rd         (tag_rd),
    .dsc_rd         (dsc_rd),
    .e2_region      (e2_header.region),
    .e2_advance     (e2_advance),
    .op_decide      (op_decide),
    .op_revoke      (op_revoke),
    .op_key_held    (op_key_held),
    .op_owner_held  (op_owner_held),
    .compare_set    (compare_set),
    .valid_current  (valid_current),
    .valid_held     (valid_held),
    .plru_operation (plru_operation),
    .valid_set      (valid_set),
    .valid_clear    (valid_clear),
    .touch          (touch),
    .touch_way      (touch_way),
    .hit            (hit),
    .hit_way        (hit_way),
    .descriptor     (descriptor),
    .fill_way       (fill_way),
    .slot_evt_valid (slot_evt_valid),
    .slot_evt_kind  (slot_evt_kind),
    .slot_evt_slot  (slot_evt_slot),
    .op_done        (op_done),
    .op_refused     (op_refused),
    .cnt_evt        (cnt_evt_cache)
  );

  // VALID BITS AND PLRU
  rma_valid_plru u_valid_plru (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .header_set     (header_set),
    .valid_current  (valid_current),
    .operation_set  (op_key[15:8]),
    .valid_held     (valid_held),
    .plru_operation (plru_operation),
    .compare_set    (compare_set),
    .valid_set      (valid_set),
    .valid_clear    (valid_clear),
    .touch          (touch),
    .touch_way      (touch_way)
  );

  // E4 AND E5 CHECK
  rma_check u_check (
    .clk            (clk),
    .rst_n          (rst_n),
    .hold           (hold),
    .e2_advance     (e2_advance),
    .e2_header      (e2_header),
    .hit            (hit),
    .hit_way        (hit_way),
    .descriptor     (descriptor),
    .slot_evt_valid (slot_evt_valid),
    .slot_evt_kind  (slot_evt_kind),
    .slot_evt_slot  (slot_evt_slot),
    .e5_valid       (e5_valid),
    .e5_header      (e5_header),
    .e5_hit         (e5_hit),
    .e5_way         (e5_way),
    .e5_status      (e5_status),
    .e5_forward     (e5_forward),
    .e5_snapshot    (e5_snapshot),
    .e5_stale       (e5_stale),
    .snapshot_any   (check_snapshot_any)
  );

  // E6 DISPATCH
  rma_dispatch u_dispatch (
    .clk               (clk),
    .rst_n             (rst_n),
    .hold              (hold),
    .e5_valid          (e5_valid),
    .e5_header         (e5_header),
    .e5_hit            (e5_hit),
    .e5_way            (e5_way),
    .e5_status         (e5_status),
    .e5_forward        (e5_forward),
    .e5_snapshot       (e5_snapshot),
    .e5_stale          (e5_stale),
    .slot_evt_valid    (slot_evt_valid),
    .slot_evt_kind     (slot_evt_kind),
    .slot_evt_slot     (slot_evt_slot),
    .snapshot_any      (dispatch_snapshot_any),
    .ot_free_valid     (ot_free_valid),
    .ot_free_index     (ot_free_index),
    .ot_alloc_valid    (ot_alloc_valid),
    .ot_alloc_slot     (ot_alloc_slot),
    .ot_alloc_gen      (ot_alloc_gen),
    .ot_alloc_rid      (ot_alloc_rid),
    .ot_alloc_tag      (ot_alloc_tag),
    .ot_alloc_opcode   (ot_alloc_opcode),
    .ot_alloc_len      (ot_alloc_len),
    .ot_alloc_snapshot (ot_alloc_snapshot),
    .ot_alloc_stale    (ot_alloc_stale),
    .dsp_valid         (dsp_valid),
    .dsp_ready         (dsp_ready),
    .dsp_forward       (dsp_forward),
    .dsp_index         (dsp_index),
    .dsp_hdr           (dsp_hdr),
    .nack_valid        (nack_valid),
    .nack_ready        (nack_ready),
    .nack_status       (nack_status),
    .nack_opcode       (nack_opcode),
    .nack_rid          (nack_rid),
    .nack_tag          (nack_tag),
    .ntc_valid         (ntc_valid),
    .ntc_data          (ntc_data),
    .cfg_notice_en     (cfg_notice_en),
    .cnt_evt           (cnt_evt_dispatch)
  );

  // SNAPSHOTS IN THE PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_snap_any <= 1'b0;
    end else begin
      pipe_snap_any <= check_snapshot_any | dispatch_snapshot_any;
    end
  end

  assign cnt_evt = cnt_evt_cache | cnt_evt_dispatch;

endmodule
