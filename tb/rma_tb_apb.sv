module rma_tb_apb (
  input  logic        pclk,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  realtime setup_edge = 0.0;   // rising edge that ended the latest setup phase

  always @(posedge pclk) begin
    if (psel && !penable)
      setup_edge = $realtime;
  end

  initial begin
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
  end

  // One transfer. Signals change on the falling edge and the answer is read a
  // quarter period later, so no rising edge sees a change made at that edge.
  // With at_falling_edge set the caller stands at a falling edge and the setup
  // phase is taken by the next rising edge.
  task automatic transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                          input bit at_falling_edge, output bit [31:0] read_data, output bit error);
    int   waited;
    logic ready;
    if (!at_falling_edge)
      @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(negedge pclk);
    penable = 1'b1;
    waited  = 0;
    do begin
      #1.25;
      ready     = pready;
      read_data = prdata;
      error     = pslverr;
      @(negedge pclk);
      waited++;
      if (waited > 64) begin
        rma_tb_pkg::fail($sformatf("APB transfer to 0x%03h never completes", address));
        break;
      end
    end while (ready !== 1'b1);
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  task automatic write(input bit [11:0] address, input bit [31:0] data, input bit expect_error);
    bit [31:0] ignored;
    bit        error;
    transfer(1'b1, address, data, 1'b0, ignored, error);
    if (error != expect_error)
      rma_tb_pkg::fail($sformatf("APB write 0x%03h: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic read(input bit [11:0] address, output bit [31:0] data, input bit expect_error);
    bit error;
    transfer(1'b0, address, 32'd0, 1'b0, data, error);
    if (error != expect_error)
      rma_tb_pkg::fail($sformatf("APB read 0x%03h: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

endmodule
