// Four-state check that no control output of the chip is unknown once reset has acted.
`timescale 1ns/1ps
module xprop_tb;

  logic       adc_clk = 1'b0;
  logic [7:0] adc_d0 = 8'd16;
  logic [7:0] adc_d1 = 8'd16;
  logic [7:0] adc_d2 = 8'd16;
  logic [7:0] adc_d3 = 8'd16;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  logic       line_sync = 1'b0;
  logic       frame_sync = 1'b0;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  wire  [7:0] host_data;
  wire        host_valid;
  wire        host_clk;
  wire        spi_miso;
  wire        status_lock;
  wire        status_irq;

  stanwood dut (.*);

  always #5 adc_clk = ~adc_clk;

  // CONTROL OUTPUTS
  int errors = 0;

  // spi_miso is released, so Z and nothing else, while spi_cs_n is high, and known while it is low.
  task automatic check_outputs(input string when);
    if ($isunknown({host_valid, host_data, status_lock, status_irq, host_clk})
        || (spi_cs_n ? spi_miso !== 1'bz : $isunknown(spi_miso))) begin
      $error("control output unknown, or spi_miso not released with spi_cs_n high, %s: host_valid=%b host_data=%b spi_cs_n=%b spi_miso=%b status_lock=%b status_irq=%b",
             when, host_valid, host_data, spi_cs_n, spi_miso, status_lock, status_irq);
      errors++;
    end
  endtask

  // SPI FRAME
  task automatic spi_frame(input logic [7:0] command, input logic [23:0] payload, input int bits);
    logic [31:0] frame;
    frame = {command, payload};
    spi_cs_n = 1'b0;
    #25;
    for (int index = 0; index < bits; index++) begin
      spi_mosi = frame[31 - index];
      #25 spi_sck = 1'b1;
      check_outputs("inside a frame");
      #25 spi_sck = 1'b0;
    end
    #25 spi_cs_n = 1'b1;
    #100;
  endtask

  initial begin
    #1 rst_n = 1'b0;
    repeat (20) @(posedge adc_clk);
    rst_n = 1'b1;
    repeat (10) @(posedge adc_clk);
    check_outputs("after reset");

    // a read, a write of RUN and a frame with syncs
    spi_frame(8'h00, 24'h000000, 32);
    spi_frame(8'h81, 24'h000100, 24);
    repeat (40) @(posedge adc_clk);
    frame_sync = 1'b1;
    repeat (4) @(posedge adc_clk);
    frame_sync = 1'b0;
    line_sync = 1'b1;
    repeat (4) @(posedge adc_clk);
    line_sync = 1'b0;
    for (int cycle = 0; cycle < 400; cycle++) begin
      adc_d0 = (cycle % 4 == 0) ? 8'd120 : 8'd16;
      @(posedge adc_clk);
      #1 check_outputs("while running");
    end

    if (errors == 0) $display("XPROP PASS");
    else $display("XPROP FAIL: %0d wrong or unknown outputs", errors);
    $finish;
  end

endmodule
