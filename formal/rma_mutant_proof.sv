// Cache port, tag compare and fill and revocation control as in the block, other inputs free.
module rma_mutant_proof
  import rma_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         credit_en,
  input  logic         scan_en,

  // HEADER FROM INGRESS
  input  logic         hdr_valid,
  input  req_hdr_t     hdr,
  input  logic         ing_empty,
  input  logic [7:0]   next_header_set,
  input  logic         payload_owed,
  input  logic         hold,

  // MACRO OUTPUTS, VALID BITS AND PLRU
  input  logic [127:0] tag_rd,
  input  logic [511:0] dsc_rd,
  input  logic [3:0]   valid_current,
  input  logic [3:0]   valid_held,
  input  logic [2:0]   plru_operation,

  // FILL AND REVOCATION CHANNELS
  input  logic         fill_valid,
  input  logic         fill_last,
  input  logic [127:0] fill_data,
  input  logic         rvk_valid,
  input  logic [43:0]  rvk_data,
  input  logic         rvk_ack_credit,

  // TABLE AND PIPELINE SNAPSHOTS
  input  logic         ot_snap_any,
  input  logic         pipe_snap_any
);

  logic         hdr_ready;
  logic         e2_advance;
  req_hdr_t     e2_header;
  logic [7:0]   header_set;
  logic         op_valid;
  logic         op_kind;
  logic [31:0]  op_key;
  logic [127:0] op_desc;
  logic [11:0]  op_owner;
  logic         op_ready;
  logic         op_decide;
  logic         op_revoke;
  logic [31:0]  op_key_held;
  logic [11:0]  op_owner_held;
  logic [3:0]   fill_way;
  logic         op_done;
  logic         op_refused;
  logic         slot_evt_valid;
  logic [1:0]   slot_evt_kind;
  logic [9:0]   slot_evt_slot;
  logic [3:0]   tag_ce;
  logic [3:0]   tag_we;
  logic [31:0]  tag_addr;
  logic [31:0]  tag_wd;
  logic [3:0]   dsc_ce;
  logic [3:0]   dsc_we;
  logic [31:0]  dsc_addr;
  logic [127:0] dsc_wd;
  logic [7:0]   compare_set;
  logic [3:0]   valid_set;
  logic [3:0]   valid_clear;
  logic         touch;
  logic [1:0]   touch_way;
  logic         hit;
  logic [1:0]   hit_way;
  desc_t        descriptor;
  logic         fill_credit;
  logic         rvk_credit;
  logic         rvk_ack_valid;
  logic [63:0]  rvk_ack_data;
  logic         count_fill_dropped;
  logic         count_revocation;

  logic [NUM_COUNTERS-1:0] cnt_evt;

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

  // E3 DECISIONS
  // The tag compare is here for op_done, which ends an operation two cycles after its grant.
  // Left free, op_done could end a fill at its grant and let the next operation ask for the
  // port in the cycle after the fill's write.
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
    .cnt_evt        (cnt_evt)
  );

  // FILL AND REVOCATION CONTROL
  rma_fill_rvk u_fill_rvk (
    .clk                (clk),
    .rst_n              (rst_n),
    .credit_en          (credit_en),
    .scan_en            (scan_en),
    .fill_valid         (fill_valid),
    .fill_last          (fill_last),
    .fill_data          (fill_data),
    .fill_credit        (fill_credit),
    .rvk_valid          (rvk_valid),
    .rvk_data           (rvk_data),
    .rvk_credit         (rvk_credit),
    .rvk_ack_valid      (rvk_ack_valid),
    .rvk_ack_data       (rvk_ack_data),
    .rvk_ack_credit     (rvk_ack_credit),
    .op_valid           (op_valid),
    .op_kind            (op_kind),
    .op_key             (op_key),
    .op_desc            (op_desc),
    .op_owner           (op_owner),
    .op_ready           (op_ready),
    .op_done            (op_done),
    .op_refused         (op_refused),
    .slot_evt_valid     (slot_evt_valid),
    .slot_evt_kind      (slot_evt_kind),
    .ot_snap_any        (ot_snap_any),
    .pipe_snap_any      (pipe_snap_any),
    .count_fill_dropped (count_fill_dropped),
    .count_revocation   (count_revocation)
  );

  // PROPERTY
  // The start state is free, so the check begins at the first clock edge with rst_n low.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // With a re-read pending, no operation may be waiting undecided, so grant_quiet and
  // grant_forced are 0 whatever the idle start.
  always_comb begin
    if (reset_seen) begin
      reread_blocks_grant: assert (!(u_cache_port.header_again && op_valid && !op_decide));
    end
  end

endmodule
