// Eight-entry request flit FIFO behind the west input register, bypassed while empty.
module rma_ingress_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // FROM INPUT REGISTER
  input  logic         in_valid,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [255:0] in_data,

  // TAKEN BY THE INPUT REGISTER AT THIS EDGE
  input  logic         arriving_valid,
  input  logic         arriving_sop,
  input  logic [7:0]   arriving_set,

  // HEAD
  output logic         head_valid,
  output logic         head_sop,
  output logic         head_eop,
  output logic [255:0] head_data,
  input  logic         pop,

  // HEAD AFTER THIS EDGE
  output logic         next_head_valid,
  output logic         next_head_sop,
  output logic [7:0]   next_head_set,

  output logic         header_waiting
);

  localparam int DEPTH = 8;
  localparam int SET_LSB = 72;     // region[7:0] of the request header

  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_sop;
  logic [DEPTH-1:0] entry_eop;
  logic [255:0]     entry_data [DEPTH];
  logic [2:0]       write_index;
  logic [2:0]       read_index;
  logic             empty;
  logic             push;
  logic             pop_entry;
  logic [DEPTH-1:0] entry_valid_next;
  logic             empty_next;
  logic [7:0]       entry_set [DEPTH];

  // HEAD SELECT
  assign head_valid = empty ? in_valid : 1'b1;
  assign head_sop   = empty ? in_sop : entry_sop[read_index];
  assign head_eop   = empty ? in_eop : entry_eop[read_index];

  // Each 32-bit slice of the head data is selected by its own copy of the read index and
  // of the emptiness. With one register for the whole bus, R13's worst setup path at SS ran
  // from read_index[1] through five buffer levels to the payload buffer's staging register
  // (sign-off timing report, +3.4 ps). The copies carry keep, as synthesis would otherwise
  // merge them into one register.
  localparam int SLICES = 8;
  localparam int SLICE_BITS = 256 / SLICES;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic [2:0] slice_read_index;
    logic       slice_empty;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_read_index <= '0;
        slice_empty      <= 1'b1;
      end else begin
        slice_empty <= empty_next;
        if (pop_entry) begin
          slice_read_index <= slice_read_index + 3'd1;
        end
      end
    end

    assign head_data[slice * SLICE_BITS +: SLICE_BITS] =
      slice_empty ? in_data[slice * SLICE_BITS +: SLICE_BITS]
                  : entry_data[slice_read_index][slice * SLICE_BITS +: SLICE_BITS];

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (slice_read_index == read_index);
        assert (slice_empty == empty);
      end
    end
  end

  // A flit from the input register is stored unless it leaves through the bypass.
  assign push      = in_valid & ~(empty & pop);
  assign pop_entry = pop & ~empty;

  // POINTERS
  always_comb begin
    entry_valid_next = entry_valid;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (push && write_index == 3'(entry)) begin
        entry_valid_next[entry] = 1'b1;
      end else if (pop_entry && read_index == 3'(entry)) begin
        entry_valid_next[entry] = 1'b0;
      end
    end
  end

  assign empty_next = ~|entry_valid_next;

  // The bypass select is a register of next cycle's emptiness, so that the eight valid
  // bits stay off the header path to the macro address (routed timing, Review of the
  // changes after placement, A1).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      empty       <= 1'b1;
      write_index <= '0;
      read_index  <= '0;
    end else begin
      entry_valid <= entry_valid_next;
      empty       <= empty_next;
      if (push) begin
        write_index <= write_index + 3'd1;
      end
      if (pop_entry) begin
        read_index <= read_index + 3'd1;
      end
    end
  end

  // ENTRIES
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         load;
    logic         entry_clock;
    logic         sop;
    logic         eop;
    logic [255:0] data;

    // The gate opens for every flit from the input register, so that its
    // enable waits for no pop. A flit that takes the bypass lands in the free
    // entry at the write index, which the pointers never mark valid.
    assign load = in_valid & (write_index == 3'(entry));

    rma_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      sop  <= in_sop;
      eop  <= in_eop;
      data <= in_data;
    end

    assign entry_sop[entry]  = sop;
    assign entry_eop[entry]  = eop;
    assign entry_data[entry] = data;
    assign entry_set[entry]  = data[SET_LSB +: 8];
  end

  // HEAD AFTER THIS EDGE
  // Both candidates for the next read index are looked up, and the late pop selects.
  // An entry loaded at this edge is taken from the input register.
  logic [2:0] read_index_step;
  logic       stay_sop;
  logic       step_sop;
  logic [7:0] stay_set;
  logic [7:0] step_set;
  logic       stay_loaded;
  logic       step_loaded;
  logic       stored_sop;
  logic [7:0] stored_set;

  assign read_index_step = read_index + 3'd1;
  assign stay_loaded     = in_valid & (write_index == read_index);
  assign step_loaded     = in_valid & (write_index == read_index_step);
  assign stay_sop        = stay_loaded ? in_sop : entry_sop[read_index];
  assign step_sop        = step_loaded ? in_sop : entry_sop[read_index_step];
  assign stay_set        = stay_loaded ? in_data[SET_LSB +: 8] : entry_set[read_index];
  assign step_set        = step_loaded ? in_data[SET_LSB +: 8] : entry_set[read_index_step];
  assign stored_sop      = pop_entry ? step_sop : stay_sop;
  assign stored_set      = pop_entry ? step_set : stay_set;

  assign next_head_valid = empty_next ? arriving_valid : 1'b1;
  assign next_head_sop   = empty_next ? arriving_sop : stored_sop;
  assign next_head_set   = empty_next ? arriving_set : stored_set;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (empty == ~|entry_valid);
    end
  end

  // Any queued flit, payload included, means the headers behind it already run late.
  assign header_waiting = ~empty | (in_valid & in_sop);

endmodule
