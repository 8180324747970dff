// Runs the memory BIST of the netlist through the TAP and prints each macro's result.
module mbist_netlist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rma_tb_pkg::*;

  localparam bit [3:0]  IR_IDCODE       = 4'h1;
  localparam bit [3:0]  IR_MBIST_CTRL   = 4'h8;
  localparam bit [3:0]  IR_MBIST_STATUS = 4'h9;
  localparam bit [31:0] IDCODE_VALUE    = 32'h1524_D001;
  localparam int        CYCLE_LIMIT     = 15000;
  localparam real       CLK_NS          = 0.889;

  localparam string MACRO_NAMES [10] = '{"g_tag[0]", "g_tag[1]", "g_tag[2]", "g_tag[3]", "g_dsc[0]", "g_dsc[1]",
                                         "g_dsc[2]", "g_dsc[3]", "g_pay[0]", "g_pay[1]"};
  localparam string MACRO_KINDS [3] = '{"256x32", "256x128", "64x256"};

  // CLOCKS AND RESETS
  // clk at 1.125 GHz and apb_pclk at 200 MHz; the TAP driver makes TCK
  logic clk         = 1'b0;
  logic apb_pclk    = 1'b0;
  logic rst_n       = 1'b1;
  logic apb_presetn = 1'b1;
  logic tap_trst_n  = 1'b1;
  logic tap_tck;
  logic tap_tms;
  logic tap_tdi;
  logic tap_tdo;

  always begin
    #0.444 clk = 1'b1;
    #0.445 clk = 1'b0;
  end

  initial begin
    #1.3;
    forever #2.5 apb_pclk = ~apb_pclk;
  end

  rma_tb_tap u_tap (
    .tck (tap_tck),
    .tms (tap_tms),
    .tdi (tap_tdi),
    .tdo (tap_tdo)
  );

  // Functional inputs idle, scan and test off
  rma dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .lnk_req_valid  (1'b0),
    .lnk_req_sop    (1'b0),
    .lnk_req_eop    (1'b0),
    .lnk_req_data   (256'b0),
    .lnk_rsp_credit (1'b0),
    .mem_req_credit (1'b0),
    .mem_rsp_valid  (1'b0),
    .mem_rsp_sop    (1'b0),
    .mem_rsp_eop    (1'b0),
    .mem_rsp_data   (256'b0),
    .fill_valid     (1'b0),
    .fill_last      (1'b0),
    .fill_data      (128'b0),
    .miss_credit    (1'b0),
    .rvk_valid      (1'b0),
    .rvk_data       (64'b0),
    .rvk_ack_credit (1'b0),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'b0),
    .apb_pwdata     (32'b0),
    .tap_tck        (tap_tck),
    .tap_trst_n     (tap_trst_n),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .scan_in        (16'b0),
    .scan_en        (1'b0),
    .test_mode      (1'b0)
  );

  int errors = 0;

  function automatic void report_error(string message);
    errors++;
    $display("MBIST NETLIST ERROR: %0s", message);
  endfunction

  // TAP ACCESS
  task automatic instruction(bit [3:0] code);
    bit [3:0] captured;
    u_tap.scan_ir(code, captured);
    if (captured != 4'b0101)
      report_error($sformatf("IR captures %b, expected 0101", captured));
  endtask

  task automatic scan(int length, bit [127:0] value, output bit [127:0] captured, output realtime capture_time,
                      output realtime update_time);
    u_tap.scan_dr(length, value, captured, capture_time, update_time);
  endtask

  // SEQUENCE
  initial begin
    string      planted;
    int         planted_macro;
    int         cycles;
    bit [127:0] value;
    bit [91:0]  status;
    bit [9:0]   expected_fail;
    realtime    started;
    realtime    capture_time;
    realtime    update_time;
    int         address;

    // A stuck-at bit in one macro model, before any clock edge
    planted_macro = -1;
    if ($value$plusargs("fault=%s", planted)) begin
      for (int macro = 0; macro < 10; macro++)
        if (MACRO_NAMES[macro] == planted)
          planted_macro = macro;
      if (planted_macro < 0)
        $fatal(1, "no macro named %0s", planted);
      void'($value$plusargs("fault_addr=%d", fault_addr));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_value=%d", fault_value));
      fault_inst = planted;
      $display("fault planted in %0s (%0s) address %0d bit %0d stuck at %0d", planted,
               MACRO_KINDS[planted_macro < 4 ? 0 : planted_macro < 8 ? 1 : 2], fault_addr, fault_bit, fault_value);
    end

    // RESETS
    // All three together, rst_n for twice its 32-cycle minimum
    #0.1;
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    tap_trst_n  = 1'b0;
    #(64 * CLK_NS);
    tap_trst_n  = 1'b1;
    apb_presetn = 1'b1;
    @(posedge clk);
    rst_n       = 1'b1;
    #(64 * CLK_NS);

    // IDCODE, THEN START
    u_tap.running = 1'b1;
    u_tap.go_idle_from_reset();
    scan(32, '0, value, capture_time, update_time);
    if (value[31:0] != IDCODE_VALUE)
      report_error($sformatf("IDCODE reads %08h, expected %08h", value[31:0], IDCODE_VALUE));
    instruction(IR_MBIST_CTRL);
    scan(8, 128'h1, value, capture_time, started);

    // POLL
    // Busy until done; the count runs from the Update-DR that starts the run
    // to the capture that first reads done, in clk periods
    do begin
      scan(8, '0, value, capture_time, update_time);
      if (value[1:0] == 2'b00 || value[7:2] != 6'd0)
        report_error($sformatf("MBIST_CTRL reads %b during the run", value[7:0]));
      if ((capture_time - started) / CLK_NS > 2.0 * CYCLE_LIMIT) begin
        report_error($sformatf("MBIST not done %0d cycles after its start", 2 * CYCLE_LIMIT));
        break;
      end
    end while (!value[1] && errors == 0);
    cycles = int'((capture_time - started) / CLK_NS + 0.5);

    // RESULTS
    instruction(IR_MBIST_STATUS);
    scan(92, '0, value, capture_time, update_time);
    status = value[91:0];
    expected_fail = (planted_macro < 0) ? 10'd0 : 10'(1 << planted_macro);
    $display("MBIST_STATUS %023h: done %0d, pass_all %0d", status, status[0], status[1]);
    for (int macro = 0; macro < 10; macro++) begin
      address = status[12 + 8 * macro +: 8];
      $display("macro %0d %0s %0s: %0s", macro, MACRO_NAMES[macro], MACRO_KINDS[macro < 4 ? 0 : macro < 8 ? 1 : 2],
               status[2 + macro] ? $sformatf("fail, first failing address %0d", address) : "pass");
      if (status[2 + macro] != expected_fail[macro])
        report_error($sformatf("macro %0d %0s reads %0s", macro, MACRO_NAMES[macro], status[2 + macro] ? "fail" : "pass"));
      else if (macro == planted_macro && address != fault_addr)
        report_error($sformatf("macro %0d reports address %0d, the fault sits at %0d", macro, address, fault_addr));
      else if (macro != planted_macro && address != 0)
        report_error($sformatf("passing macro %0d reports address %0d", macro, address));
    end
    if (!status[0] || status[1] != (planted_macro < 0))
      report_error($sformatf("done %0d and pass_all %0d", status[0], status[1]));
    $display("MBIST cycles %0d (limit %0d)", cycles, CYCLE_LIMIT);
    if (cycles >= CYCLE_LIMIT)
      report_error($sformatf("MBIST took %0d cycles", cycles));

    if (errors == 0)
      $display("MBIST NETLIST PASS");
    else
      $display("MBIST NETLIST FAIL: %0d errors", errors);
    $finish;
  end

endmodule
