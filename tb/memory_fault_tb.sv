`timescale 1ns/1ps

module memory_fault_tb;

  // REGISTERS
  localparam logic [6:0]  ID                  = 7'h00;
  localparam logic [6:0]  MBIST_CONTROL       = 7'h50;
  localparam logic [6:0]  MBIST_INJECT        = 7'h51;
  localparam logic [6:0]  MBIST_STATUS        = 7'h52;
  localparam logic [6:0]  MBIST_FAIL_ADDR     = 7'h53;
  localparam logic [6:0]  MBIST_FAIL_INFO     = 7'h54;
  localparam logic [15:0] START               = 16'h4D01;
  localparam logic [15:0] INJECT              = 16'h0002;
  localparam int          BUSY                = 9;
  localparam int          DONE                = 10;
`ifdef STANWOOD_2K
  localparam logic [15:0] ID_VALUE            = 16'h534B;
`else
  localparam logic [15:0] ID_VALUE            = 16'h5350;
`endif

  // TIMING
  localparam real SPI_HALF_NS = 25.0;     // 20 MHz
  localparam real SPI_LEAD_NS = 10.0;     // spi_cs_n falling to the first rising edge
  localparam real SPI_GAP_NS  = 60.0;
  localparam real POLL_NS     = 10000.0;
`ifdef STANWOOD_2K
  localparam real LIMIT_NS    = 500000.0;  // twice the 245.8 us of a full test at 125 MHz
`else
  localparam real LIMIT_NS    = 400000.0;  // twice the 180.3 us of a full test at 125 MHz
`endif

  // PINS
  logic       adc_clk = 1'b0;
  logic [7:0] adc_d0 = 8'h00;
  logic [7:0] adc_d1 = 8'h00;
  logic [7:0] adc_d2 = 8'h00;
  logic [7:0] adc_d3 = 8'h00;
  logic       line_sync = 1'b0;
  logic       frame_sync = 1'b0;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  wire  [7:0] host_data;
  wire        host_valid;
  wire        host_clk;
  wire        spi_miso;
  wire        status_lock;
  wire        status_irq;

  stanwood dut (
    .adc_clk     (adc_clk),
    .adc_d0      (adc_d0),
    .adc_d1      (adc_d1),
    .adc_d2      (adc_d2),
    .adc_d3      (adc_d3),
    .host_data   (host_data),
    .host_valid  (host_valid),
    .host_clk    (host_clk),
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .line_sync   (line_sync),
    .frame_sync  (frame_sync),
    .status_lock (status_lock),
    .status_irq  (status_irq),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en)
  );

  // CLOCK
  real period_ns = 8.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) adc_clk = 1'b1;
      #(period_ns / 2.0) adc_clk = 1'b0;
    end
  end

  // SPI MASTER
  // Mode 0: MOSI changes 5 ns after each rising edge and MISO is sampled at the rising edge.
  task automatic spi_frame(input logic [31:0] bits, input int count, output logic [31:0] sampled);
    sampled = '0;
    spi_mosi = bits[count-1];
    spi_cs_n = 1'b0;
    #(SPI_LEAD_NS);
    for (int index = 0; index < count; index++) begin
      #(SPI_HALF_NS - (index == 0 ? SPI_LEAD_NS : 0.0));
      spi_sck = 1'b1;
      sampled = {sampled[30:0], spi_miso};
      #5.0;
      if (index < count - 1) spi_mosi = bits[count-2-index];
      #(SPI_HALF_NS - 5.0);
      spi_sck = 1'b0;
    end
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_GAP_NS);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [31:0] unused;
    spi_frame({8'h00, 1'b1, address, data}, 24, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    logic [31:0] sampled;
    spi_frame({1'b0, address, 8'h00, 16'h0000}, 32, sampled);
    data = sampled[15:0];
  endtask

  // NET FAULT
  // A net of the netlist is held at a value for the whole run by a force statement that the driver
  // writes, since a hierarchical path cannot come from a plusarg.
`ifdef MEMORY_FAULT_NET
  initial begin
    `include "memory_fault_net.svh"
  end
`endif

  // RUN
  // The design's assertions wait for the reset, since before it they see the power-up state.
  initial $assertoff;

  int errors = 0;
  string fault_name = "none";

  task automatic expect_register(input string name, input logic [15:0] value, input string plusarg);
    logic [15:0] expected;
    if (!$value$plusargs({plusarg, "=%h"}, expected)) begin
      $display("ERROR no +%s= given", plusarg);
      errors++;
    end else if (value !== expected) begin
      $display("ERROR %s is 0x%04h, expected 0x%04h", name, value, expected);
      errors++;
    end
  endtask

  initial begin
    logic [15:0] value;
    logic [15:0] status;
    logic [15:0] fail_addr;
    logic [15:0] fail_info;
    real         started;
    logic [15:0] command;
    int          inject_macro;
    int          inject_addr;
    int          inject_element;
    int          inject_background;
    string       case_name;
    if (!$value$plusargs("case=%s", case_name)) case_name = "unnamed";
    void'($value$plusargs("fault=%s", fault_name));

    // The reset is given a falling edge, since a flop with an asynchronous reset acts only on one.
    #1.0 rst_n = 1'b1;
    #20.0 rst_n = 1'b0;
    repeat (4) @(posedge adc_clk);
    #3.0 rst_n = 1'b1;
    $asserton;
    #200.0;

    spi_read(ID, value);
    if (value !== ID_VALUE) begin
      $display("ERROR ID is 0x%04h, expected 0x%04h", value, ID_VALUE);
      errors++;
    end
    spi_read(MBIST_STATUS, value);
    if (value !== 16'h0000) begin
      $display("ERROR MBIST_STATUS is 0x%04h after reset", value);
      errors++;
    end

    // An injection is asked for by +inject_macro, with the address, element and background.
    command = START;
    if ($value$plusargs("inject_macro=%d", inject_macro)) begin
      if (!$value$plusargs("inject_addr=%d", inject_addr)) inject_addr = 0;
      if (!$value$plusargs("inject_element=%d", inject_element)) inject_element = 0;
      if (!$value$plusargs("inject_background=%d", inject_background)) inject_background = 0;
      spi_write(MBIST_INJECT, {2'b01, 4'(inject_macro), 10'(inject_addr)});
      command = START | INJECT | {8'h00, 1'(inject_background), 3'(inject_element), 4'h0};
    end
    spi_write(MBIST_CONTROL, command);
    started = $realtime;
    spi_read(MBIST_STATUS, status);
    // A test stopped early by an injection may already be done.
    if (status[BUSY] !== 1'b1 && status[DONE] !== 1'b1) begin
      $display("ERROR MBIST_STATUS is 0x%04h after the start: no test in progress or done", status);
      errors++;
    end
    while (status[BUSY] === 1'b1 && $realtime - started < LIMIT_NS) begin
      #(POLL_NS);
      spi_read(MBIST_STATUS, status);
    end
    if (status[BUSY] !== 1'b0) begin
      $display("ERROR test still busy %0.0f us after the start (MBIST_STATUS 0x%04h)", LIMIT_NS / 1000.0, status);
      errors++;
    end
    $display("test ended %0.1f us after the start", ($realtime - started) / 1000.0);

    spi_read(MBIST_FAIL_ADDR, fail_addr);
    spi_read(MBIST_FAIL_INFO, fail_info);
    $display("MBIST_STATUS 0x%04h MBIST_FAIL_ADDR 0x%04h MBIST_FAIL_INFO 0x%04h", status, fail_addr, fail_info);
    expect_register("MBIST_STATUS", status, "expect_status");
    expect_register("MBIST_FAIL_ADDR", fail_addr, "expect_fail_addr");
    expect_register("MBIST_FAIL_INFO", fail_info, "expect_fail_info");

    $display("MEMORY FAULT %s case %s fault %s: status 0x%04h fail_addr 0x%04h fail_info 0x%04h",
             errors == 0 ? "PASS" : "FAIL", case_name, fault_name, status, fail_addr, fail_info);
    $finish;
  end

endmodule
