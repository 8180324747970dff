// Dumps the netlist's switching over a steady-state window of the write stream or of MBIST.
module ir_activity_window;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WINDOW_CYCLES     = 400;
  localparam int WRITE_SKIP_FLITS  = 1000;   // east flits before the window, about 110 packets into the stream
  localparam int MBIST_SKIP_CYCLES = 1400;   // from the first parallel write, in March C- on the solid background

  string  workload = "";
  string  dump_file = "";
  bit     armed = 1'b0;
  bit     dumping = 1'b0;
  longint flits = 0;
  longint run_cycles = 0;
  longint window_cycles = 0;
  longint link_flits = 0;
  longint memory_flits = 0;
  longint enabled [10];
  longint written [10];
  realtime window_start;

  // MACRO PINS
  // Tags 0 to 3, descriptors 0 to 3, payload 0 and 1, as the MBIST status orders them
  wire [9:0] macro_ce = {
    rma_tb.dut.\g_pay[1].u_sram.u_macro .ce_in, rma_tb.dut.\g_pay[0].u_sram.u_macro .ce_in,
    rma_tb.dut.\g_dsc[3].u_sram.u_macro .ce_in, rma_tb.dut.\g_dsc[2].u_sram.u_macro .ce_in,
    rma_tb.dut.\g_dsc[1].u_sram.u_macro .ce_in, rma_tb.dut.\g_dsc[0].u_sram.u_macro .ce_in,
    rma_tb.dut.\g_tag[3].u_sram.u_macro .ce_in, rma_tb.dut.\g_tag[2].u_sram.u_macro .ce_in,
    rma_tb.dut.\g_tag[1].u_sram.u_macro .ce_in, rma_tb.dut.\g_tag[0].u_sram.u_macro .ce_in};
  wire [9:0] macro_we = {
    rma_tb.dut.\g_pay[1].u_sram.u_macro .we_in, rma_tb.dut.\g_pay[0].u_sram.u_macro .we_in,
    rma_tb.dut.\g_dsc[3].u_sram.u_macro .we_in, rma_tb.dut.\g_dsc[2].u_sram.u_macro .we_in,
    rma_tb.dut.\g_dsc[1].u_sram.u_macro .we_in, rma_tb.dut.\g_dsc[0].u_sram.u_macro .we_in,
    rma_tb.dut.\g_tag[3].u_sram.u_macro .we_in, rma_tb.dut.\g_tag[2].u_sram.u_macro .we_in,
    rma_tb.dut.\g_tag[1].u_sram.u_macro .we_in, rma_tb.dut.\g_tag[0].u_sram.u_macro .we_in};

  initial begin
    void'($value$plusargs("activity=%s", workload));
    void'($value$plusargs("activity_file=%s", dump_file));
    if (workload != "" && workload != "write" && workload != "mbist")
      $fatal(1, "activity window: no workload named %0s", workload);
    if (workload != "" && dump_file == "")
      $fatal(1, "activity window: no +activity_file given");
  end

  function automatic void open_window();
    window_start = $realtime;
    dumping      = 1'b1;
    $dumpfile(dump_file);
    $dumpvars(0, rma_tb.dut);
  endfunction

  function automatic void close_window();
    string macros;
    macros = "";
    for (int i = 0; i < 10; i++)
      macros = {macros, $sformatf(" %0.3f/%0.3f", real'(enabled[i]) / window_cycles, real'(written[i]) / window_cycles)};
    $display("ACTIVITY WINDOW %0s: %0d cycles from %0.3f ns to %0.3f ns, link flits a cycle %0.4f, memory flits a cycle %0.4f",
             workload, window_cycles, window_start, $realtime, real'(link_flits) / window_cycles,
             real'(memory_flits) / window_cycles);
    $display("ACTIVITY MACROS %0s: enabled/written share of cycles, tag 0-3, descriptor 0-3, payload 0-1:%0s", workload, macros);
    $dumpflush;
    $finish;
  endfunction

  // WINDOW
  // The write window opens after a fixed count of east flits, well into the stream. The MBIST window
  // opens a fixed time after the first cycle in which all ten macros are written together, which only
  // the first checkerboard element of a parallel run does.
  always @(posedge rma_tb.clk) begin
    if (dumping) begin
      window_cycles++;
      link_flits   += rma_tb.lnk_req_valid;
      memory_flits += rma_tb.mem_req_valid;
      for (int i = 0; i < 10; i++) begin
        enabled[i] += macro_ce[i];
        written[i] += macro_ce[i] & macro_we[i];
      end
      if (window_cycles == WINDOW_CYCLES)
        close_window();
    end else if (workload == "write") begin
      flits += rma_tb.mem_req_valid;
      if (flits >= WRITE_SKIP_FLITS)
        open_window();
    end else if (workload == "mbist") begin
      armed |= &(macro_ce & macro_we);
      run_cycles += armed;
      if (run_cycles >= MBIST_SKIP_CYCLES)
        open_window();
    end
  end

endmodule
