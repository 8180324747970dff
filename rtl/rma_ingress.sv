// West request ingress: input register, link credits, header decode and payload length enforcement.
module rma_ingress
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

  // HEADER TO LOOKUP
  output logic         hdr_valid,
  output req_hdr_t     hdr,
  input  logic         hdr_ready,
  output logic         ing_empty,
  output logic [7:0]   next_header_set,  // region[7:0] of the head after this edge
  output logic         payload_owed,     // two or more payload flits still owed

  // PAYLOAD TO BUFFER
  output logic         flit_valid,
  output logic [255:0] flit_data,
  output logic         flit_pair_end,
  input  logic         flit_ready,

  // COUNTER EVENTS
  output logic         count_request,
  output logic         count_extra,
  output logic         count_short
);

  // INPUT REGISTER
  logic         input_valid;
  logic         input_sop;
  logic         input_eop;
  logic [255:0] input_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= lnk_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_sop  <= lnk_req_sop;
    input_eop  <= lnk_req_eop;
    input_data <= lnk_req_data;
  end

  // FIFO
  logic         head_valid;
  logic         head_sop;
  logic         head_eop;
  logic [255:0] head_data;
  logic         pop;
  logic         header_waiting;
  logic         next_head_valid;
  logic         next_head_sop;

  rma_ingress_fifo u_fifo (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .in_valid        (input_valid),
    .in_sop          (input_sop),
    .in_eop          (input_eop),
    .in_data         (input_data),
    .arriving_valid  (lnk_req_valid),
    .arriving_sop    (lnk_req_sop),
    .arriving_set    (lnk_req_data[HDR_KEY_LSB + 8 +: 8]),
    .head_valid      (head_valid),
    .head_sop        (head_sop),
    .head_eop        (head_eop),
    .head_data       (head_data),
    .pop             (pop),
    .next_head_valid (next_head_valid),
    .next_head_sop   (next_head_sop),
    .next_head_set   (next_header_set),
    .header_waiting  (header_waiting)
  );

  assign ing_empty = ~header_waiting;

  // HEADER DECODE
  logic [7:0]  opcode;
  logic [15:0] length;
  logic        is_read;
  logic        is_write;
  logic        is_atomic;
  logic        length_zero;
  logic        over_256;
  logic        over_32;
  logic        malformed;
  logic [3:0]  write_flits;
  logic [3:0]  flits;

  assign opcode = head_data[HDR_OPCODE_LSB +: 8];
  assign length = head_data[HDR_LEN_LSB +: 16];

  assign is_read   = opcode == OP_READ;
  assign is_write  = opcode == OP_WRITE;
  assign is_atomic = opcode == OP_ATOMIC;

  assign length_zero = length == 16'd0;
  assign over_256    = |length[15:9] | (length[8] & |length[7:0]);
  assign over_32     = |length[15:6] | (length[5] & |length[4:0]);
  assign malformed   = ~(is_read | is_write | is_atomic) | length_zero | over_256 | (is_atomic & over_32);

  // ceil(length / 32), only used for legal lengths of 1 to 256
  assign write_flits = length[8:5] + {3'b000, |length[4:0]};

  always_comb begin
    flits = 4'd0;
    if (!malformed && is_write) begin
      flits = write_flits;
    end else if (!malformed && is_atomic) begin
      flits = 4'd1;
    end
  end

  assign hdr.opcode    = opcode;
  assign hdr.rid       = head_data[HDR_RID_LSB +: 12];
  assign hdr.tag       = head_data[HDR_TAG_LSB +: 16];
  assign hdr.len       = length;
  assign hdr.region    = head_data[HDR_KEY_LSB + 8 +: 24];
  assign hdr.gen       = head_data[HDR_KEY_LSB +: 8];
  assign hdr.addr      = head_data[HDR_ADDR_LSB +: 64];
  assign hdr.flits     = flits;
  assign hdr.malformed = malformed;

  // LENGTH ENFORCEMENT
  logic [3:0] flits_left;   // implied payload flits not yet sent to the buffer
  logic       padding;      // eop seen early, zero flits owed
  logic       odd;          // next payload flit is the odd half of a pair
  logic       extra_seen;   // dropped flit of this packet already counted
  logic       idle;
  logic       take_header;
  logic       drop;
  logic       take_payload;
  logic       send_pad;
  logic       early_header;
  logic [3:0] flits_left_next;
  logic       header_next;

  assign idle = flits_left == 4'd0;
  assign take_header  = hdr_valid & hdr_ready;
  assign drop         = head_valid & ~head_sop & idle;
  assign take_payload = head_valid & ~head_sop & ~idle & ~padding & flit_ready;
  assign send_pad     = ~idle & padding & flit_ready;

  // A header before the eop of the packet ahead of it ends that packet short.
  assign early_header = head_valid & head_sop & ~idle & ~padding;

  assign pop = take_header | drop | take_payload;

  assign flit_valid    = take_payload | send_pad;
  assign flit_data     = head_data & {256{~padding}};
  assign flit_pair_end = odd | (flits_left == 4'd1);

  always_comb begin
    if (take_header) begin
      flits_left_next = flits;
    end else if (flit_valid) begin
      flits_left_next = flits_left - 4'd1;
    end else begin
      flits_left_next = flits_left;
    end
  end

  // Header present and payload owed are registered one cycle early, so that the cache
  // port's address select and fill start come from flops (Review of the changes after
  // placement, A1 and A2). With two flits owed no header can reach the lookup next cycle.
  assign header_next = next_head_valid & next_head_sop & (flits_left_next == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_valid    <= 1'b0;
      payload_owed <= 1'b0;
    end else begin
      hdr_valid    <= header_next;
      payload_owed <= flits_left_next > 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (hdr_valid == (head_valid & head_sop & idle));
      assert (payload_owed == (flits_left > 4'd1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flits_left <= '0;
      padding    <= 1'b0;
      odd        <= 1'b0;
      extra_seen <= 1'b0;
    end else begin
      flits_left <= flits_left_next;
      if (take_header) begin
        padding    <= head_eop;
        odd        <= 1'b0;
        extra_seen <= 1'b0;
      end else begin
        if (flit_valid) begin
          odd <= ~odd;
        end
        if ((take_payload && head_eop) || early_header) begin
          padding <= 1'b1;
        end
        if (drop) begin
          extra_seen <= ~head_eop;
        end
      end
    end
  end

  // COUNTER EVENTS
  logic short_event;

  assign short_event = (take_header & head_eop & (flits != 4'd0))
                     | (take_payload & head_eop & (flits_left != 4'd1))
                     | early_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_request <= 1'b0;
      count_extra   <= 1'b0;
      count_short   <= 1'b0;
    end else begin
      count_request <= take_header;
      count_extra   <= drop & ~extra_seen;
      count_short   <= short_event;
    end
  end

  // LINK CREDITS
  logic       credit_started;
  logic [3:0] credits_owed;
  logic [3:0] credits_due;
  logic       credit_grant;

  // The eight initial credits are owed from the first cycle of credit_en.
  assign credits_due  = credits_owed + {3'b000, pop} + ((credit_en & ~credit_started) ? 4'd8 : 4'd0);
  assign credit_grant = credits_due != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_started <= 1'b0;
      credits_owed   <= '0;
      lnk_req_credit <= 1'b0;
    end else begin
      credit_started <= credit_en;
      credits_owed   <= credits_due - {3'b000, credit_grant};
      lnk_req_credit <= credit_grant;
    end
  end

endmodule
