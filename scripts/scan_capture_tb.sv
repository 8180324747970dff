// Loads scan patterns, pulses one capture clock and unloads the response, through the ports or directly.
`timescale 1ns / 1ps

module scan_capture_tb;

  import scan_capture_pkg::*;

  localparam int CHAINS = 16;

  logic              clk         = 1'b0;
  logic              apb_pclk    = 1'b0;
  logic              scan_en     = 1'b1;
  logic [CHAINS-1:0] scan_in     = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] shift_bits [`CAPTURE_SHIFT];

  // FUNCTIONAL INPUTS
  // Held at a value of each pattern through load, capture and unload
  logic         lnk_req_valid;
  logic         lnk_req_sop;
  logic         lnk_req_eop;
  logic [255:0] lnk_req_data;
  logic         lnk_rsp_credit;
  logic         mem_req_credit;
  logic         mem_rsp_valid;
  logic         mem_rsp_sop;
  logic         mem_rsp_eop;
  logic [255:0] mem_rsp_data;
  logic         fill_valid;
  logic         fill_last;
  logic [127:0] fill_data;
  logic         miss_credit;
  logic         rvk_valid;
  logic [63:0]  rvk_data;
  logic         rvk_ack_credit;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;

  // Capture mode: rst_n held high as the capture constraints state, the
  // TAP held in reset with TCK stopped
  rma dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (1'b1),
    .lnk_req_valid  (lnk_req_valid),
    .lnk_req_sop    (lnk_req_sop),
    .lnk_req_eop    (lnk_req_eop),
    .lnk_req_data   (lnk_req_data),
    .lnk_rsp_credit (lnk_rsp_credit),
    .mem_req_credit (mem_req_credit),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_sop    (mem_rsp_sop),
    .mem_rsp_eop    (mem_rsp_eop),
    .mem_rsp_data   (mem_rsp_data),
    .fill_valid     (fill_valid),
    .fill_last      (fill_last),
    .fill_data      (fill_data),
    .miss_credit    (miss_credit),
    .rvk_valid      (rvk_valid),
    .rvk_data       (rvk_data),
    .rvk_ack_credit (rvk_ack_credit),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .tap_tck        (1'b0),
    .tap_trst_n     (1'b0),
    .tap_tms        (1'b1),
    .tap_tdi        (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (1'b1)
  );

  // A fixed function of the pattern number, so both runs see the same inputs
  function automatic logic [31:0] mix(int unsigned value);
    logic [31:0] state;
    state = value * 32'h9E37_79B9 + 32'h7F4A_7C15;
    for (int round = 0; round < 3; round++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
    end
    return state;
  endfunction

  task automatic apply_inputs(int pattern);
    logic [767:0] bits;
    for (int word = 0; word < 24; word++)
      bits[32*word +: 32] = mix(1000 * pattern + word);
    {lnk_req_valid, lnk_req_sop, lnk_req_eop, lnk_req_data, lnk_rsp_credit, mem_req_credit, mem_rsp_valid,
     mem_rsp_sop, mem_rsp_eop, mem_rsp_data, fill_valid, fill_last, fill_data, miss_credit, rvk_valid, rvk_data,
     rvk_ack_credit, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = bits[763:0];
  endtask

  // One 10 ns tester cycle; a clock left out stays low
  task automatic pulse(bit on_clk, bit on_apb);
    #2;
    clk      = on_clk;
    apb_pclk = on_apb;
    #5;
    clk      = 1'b0;
    apb_pclk = 1'b0;
    #3;
  endtask

  // Scan enable falls and rises while every clock is low
  task automatic capture(bit on_clk, bit on_apb);
    scan_en = 1'b0;
    #5;
    pulse(on_clk, on_apb);
    scan_en = 1'b1;
    #5;
  endtask

  initial begin
    string mode;
    string domain;
    string folder;
    int    patterns;
    int    length;
    int    observed;
    bit    on_clk;
    bit    on_apb;

    if (!$value$plusargs("mode=%s", mode) || !$value$plusargs("domain=%s", domain) ||
        !$value$plusargs("folder=%s", folder) || !$value$plusargs("patterns=%d", patterns) ||
        !$value$plusargs("length=%d", length))
      $fatal(1, "scan_capture_tb needs +mode, +domain, +folder, +patterns and +length");
    on_clk = domain == "clk";
    on_apb = domain == "apb_pclk";
    if (on_clk == on_apb)
      $fatal(1, "no capture clock named %0s", domain);

    // PORTS
    // Shift in through the chains, capture, and shift the response out
    if (mode == "tester") begin
      $readmemb({folder, "/shift_", domain, ".mem"}, shift_bits);
      observed = $fopen({folder, "/observed_", domain, ".txt"}, "w");
      for (int pattern = 0; pattern < patterns; pattern++) begin
        apply_inputs(pattern);
        for (int cycle = 0; cycle < length; cycle++) begin
          scan_in = shift_bits[pattern * length + cycle];
          pulse(1'b1, 1'b1);
        end
        scan_in = '0;
        capture(on_clk, on_apb);
        for (int cycle = 0; cycle < length; cycle++) begin
          $fwrite(observed, "%b\n", scan_out);
          pulse(1'b1, 1'b1);
        end
      end
      $fclose(observed);

    // DIRECT
    // A few shift cycles settle the flops off the chains, then every scan
    // flop is loaded with what the shift would give, takes one capture
    // edge as in function, and is read back
    end else if (mode == "reference") begin
      for (int pattern = 0; pattern < patterns; pattern++) begin
        apply_inputs(pattern);
        functional = 1'b0;
        for (int cycle = 0; cycle < 4; cycle++)
          pulse(1'b1, 1'b1);
        $readmemb($sformatf("%0s/load_%0s_%0d.mem", folder, domain, pattern), load_value);
        load_strobe = 1'b1;
        #1;
        load_strobe = 1'b0;
        #1;
        functional = 1'b1;
        capture(on_clk, on_apb);
        dump_strobe = 1'b1;
        #1;
        dump_strobe = 1'b0;
        $writememb($sformatf("%0s/captured_%0s_%0d.mem", folder, domain, pattern), captured);
      end
    end else begin
      $fatal(1, "no mode named %0s", mode);
    end
    $display("SCAN CAPTURE RUN DONE %0s %0s", mode, domain);
    $finish;
  end

endmodule
