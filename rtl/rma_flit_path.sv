// Request flit path: west ingress, payload buffer and east egress.
module rma_flit_path
  import rma_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         credit_en,
  input  logic         scan_en,

  // LINK REQUEST
  input  logic         lnk_req_valid,
  input  logic         lnk_req_sop,
  input  logic         lnk_req_eop,
  input  logic [255:0] lnk_req_data,
  output logic         lnk_req_credit,

  // MEMORY REQUEST
  output logic         mem_req_valid,
  output logic         mem_req_sop,
  output logic         mem_req_eop,
  output logic [255:0] mem_req_data,
  input  logic         mem_req_credit,

  // HEADER TO LOOKUP
  output logic         hdr_valid,
  output req_hdr_t     hdr,
  input  logic         hdr_ready,
  output logic         ing_empty,
  output logic [7:0]   next_header_set,
  output logic         payload_owed,

  // DISPATCH FROM LOOKUP
  input  logic         dsp_valid,
  output logic         dsp_ready,
  input  logic         dsp_forward,
  input  logic [7:0]   dsp_index,
  input  req_hdr_t     dsp_hdr,

  // PAYLOAD MACROS
  output logic [1:0]   pay_ce,
  output logic [1:0]   pay_we,
  output logic [5:0]   pay_addr,
  output logic [511:0] pay_wd,
  input  logic [511:0] pay_rd,

  output logic [NUM_COUNTERS-1:0] cnt_evt
);

  // INGRESS
  logic         flit_valid;
  logic [255:0] flit_data;
  logic         flit_pair_end;
  logic         flit_ready;
  logic         count_request;
  logic         count_extra;
  logic         count_short;

  rma_ingress u_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .credit_en      (credit_en),
    .scan_en        (scan_en),
    .lnk_req_valid  (lnk_req_valid),
    .lnk_req_sop    (lnk_req_sop),
    .lnk_req_eop    (lnk_req_eop),
    .lnk_req_data   (lnk_req_data),
    .lnk_req_credit (lnk_req_credit),
    .hdr_valid      (hdr_valid),
    .hdr            (hdr),
    .hdr_ready      (hdr_ready),
    .ing_empty      (ing_empty),
    .next_header_set (next_header_set),
    .payload_owed   (payload_owed),
    .flit_valid     (flit_valid),
    .flit_data      (flit_data),
    .flit_pair_end  (flit_pair_end),
    .flit_ready     (flit_ready),
    .count_request  (count_request),
    .count_extra    (count_extra),
    .count_short    (count_short)
  );

  // PAYLOAD BUFFER
  logic         claim;
  logic [2:0]   claim_pairs;
  logic         skip_idle;
  logic         stage_valid;
  logic [255:0] stage_data;
  logic         take;
  logic         take_last;
  logic         credit_some;
  logic         credit_two;

  assign claim_pairs = dsp_hdr.flits[3:1] + {2'b00, dsp_hdr.flits[0]};

  rma_payload_buffer u_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .flit_valid    (flit_valid),
    .flit_data     (flit_data),
    .flit_pair_end (flit_pair_end),
    .flit_ready    (flit_ready),
    .claim         (claim),
    .claim_forward (dsp_forward),
    .claim_pairs   (claim_pairs),
    .skip_idle     (skip_idle),
    .stage_valid   (stage_valid),
    .stage_data    (stage_data),
    .take          (take),
    .take_last     (take_last),
    .credit_some   (credit_some),
    .credit_two    (credit_two),
    .pay_ce        (pay_ce),
    .pay_we        (pay_we),
    .pay_addr      (pay_addr),
    .pay_wd        (pay_wd),
    .pay_rd        (pay_rd)
  );

  // EGRESS
  rma_egress u_egress (
    .clk            (clk),
    .rst_n          (rst_n),
    .dsp_valid      (dsp_valid),
    .dsp_ready      (dsp_ready),
    .dsp_forward    (dsp_forward),
    .dsp_index      (dsp_index),
    .dsp_hdr        (dsp_hdr),
    .claim          (claim),
    .skip_idle      (skip_idle),
    .stage_valid    (stage_valid),
    .stage_data     (stage_data),
    .take           (take),
    .take_last      (take_last),
    .credit_some    (credit_some),
    .credit_two     (credit_two),
    .mem_req_valid  (mem_req_valid),
    .mem_req_sop    (mem_req_sop),
    .mem_req_eop    (mem_req_eop),
    .mem_req_data   (mem_req_data),
    .mem_req_credit (mem_req_credit)
  );

  // COUNTER EVENTS
  always_comb begin
    cnt_evt                    = '0;
    cnt_evt[CNT_REQUESTS]      = count_request;
    cnt_evt[CNT_PAYLOAD_EXTRA] = count_extra;
    cnt_evt[CNT_PAYLOAD_SHORT] = count_short;
  end

endmodule
