// Shifts random bits through every scan chain of the netlist and checks each scan output and lockup latch.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 64;    // cycles compared after the longest chain has filled

  logic              scan_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int          length [CHAINS];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  bit          sent [CHAINS][$];
  logic [63:0] pattern_in [CHAINS];
  logic [63:0] pattern_out [CHAINS];

  // Written by scan_shift.py from the stitching report
  `include "scan_shift_probes.svh"

  int lockup_compared [LOCKUPS];
  int lockup_mismatches [LOCKUPS];

  // Shift mode: one tester clock on clk and apb_pclk, scan and test enables
  // high, every other input left open
  rma dut (
    .clk        (scan_clock),
    .apb_pclk   (scan_clock),
    .tap_tck    (1'b0),
    .rst_n      (1'b1),
    .apb_presetn(1'b1),
    .tap_trst_n (1'b0),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #5 scan_clock = ~scan_clock;

  initial begin
    int    cycles;
    int    failed;
    int    seen;
    int    index;
    bit    chain_failed;
    string lockups;

    // CHAIN LENGTHS
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]))
        $fatal(1, "no length given for chain %0d", chain);
      cycles = (length[chain] > cycles) ? length[chain] : cycles;
    end
    cycles += MARGIN;

    // SHIFT
    // A bit sent before edge k leaves a chain of n flops after edge
    // k + n - 1, inverted once per flop since the chain runs through QN.
    // A lockup latch behind p flops shows the same bit as a chain of p
    // flops while its clock is low, so both are sampled in the low phase.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
        sent[chain].push_back(scan_in[chain]);
      end
      @(posedge scan_clock);
      @(negedge scan_clock);
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] - 1) begin
          seen = compared[chain];
          if (seen < 64) begin
            pattern_in[chain][63 - seen]  = sent[chain][cycle - length[chain] + 1];
            pattern_out[chain][63 - seen] = scan_out[chain];
          end
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - length[chain] + 1] ^ length[chain][0]))
            mismatches[chain]++;
        end
      end
      for (int lockup = 0; lockup < LOCKUPS_USED; lockup++) begin
        index = cycle - lockup_position[lockup] + 1;
        if (index >= 0) begin
          lockup_compared[lockup]++;
          if (lockup_q[lockup] !== (sent[lockup_chain[lockup]][index] ^ lockup_position[lockup][0]))
            lockup_mismatches[lockup]++;
        end
      end
    end

    // RESULTS
    // Patterns are the first 64 bits compared, the earliest on the left; an
    // odd chain gives its input back inverted.
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_failed = mismatches[chain] != 0 || compared[chain] < MARGIN;
      lockups = "";
      for (int lockup = 0; lockup < LOCKUPS_USED; lockup++) begin
        if (lockup_chain[lockup] == chain) begin
          lockups = {lockups, $sformatf(" %0s after flop %0d, %0d bits, %0d wrong;", lockup_name[lockup],
                                        lockup_position[lockup], lockup_compared[lockup], lockup_mismatches[lockup])};
          if (lockup_mismatches[lockup] != 0 || lockup_compared[lockup] < MARGIN)
            chain_failed = 1'b1;
        end
      end
      if (lockups == "")
        lockups = " none;";
      $display("chain %0d: %0d flops (%0d clk, %0d apb_pclk), %0d bits compared, %0d wrong", chain, length[chain],
               length[chain] - APB_FLOPS[chain], APB_FLOPS[chain], compared[chain], mismatches[chain]);
      $display("  lockup latches:%0s", lockups.substr(0, lockups.len() - 2));
      $display("  in  %016h", pattern_in[chain]);
      if (length[chain][0])
        $display("  out %016h (odd length, inverted)", pattern_out[chain]);
      else
        $display("  out %016h", pattern_out[chain]);
      if (chain_failed)
        failed++;
    end
    if (failed != 0)
      $display("SCAN SHIFT FAIL: %0d chains", failed);
    else
      $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
