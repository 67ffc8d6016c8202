// Chip top: pad cells, scan port sharing and the forwarded host clock.
module stanwood (
  input  logic       adc_clk,
  input  logic [7:0] adc_d0,
  input  logic [7:0] adc_d1,
  input  logic [7:0] adc_d2,
  input  logic [7:0] adc_d3,
  output logic [7:0] host_data,
  output logic       host_valid,
  output logic       host_clk,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic       line_sync,
  input  logic       frame_sync,
  output logic       status_lock,
  output logic       status_irq,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en
);

  logic       core_clk;
  logic [7:0] adc_d0_core;
  logic [7:0] adc_d1_core;
  logic [7:0] adc_d2_core;
  logic [7:0] adc_d3_core;
  logic [7:0] host_data_core;
  logic [7:0] host_data_pad;
  logic       host_valid_core;
  logic       host_clk_pad;
  logic       spi_sck_core;
  logic       spi_cs_n_core;
  logic       spi_mosi_core;
  logic       spi_miso_core;
  logic       spi_miso_enable;
  logic       line_sync_core;
  logic       frame_sync_core;
  logic       status_lock_core;
  logic       status_irq_core;
  logic       rst_n_core;
  logic       test_mode_core;
  logic       scan_en_core;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // CORE
  stanwood_core u_core (
    .clk          (core_clk),
    .rst_n        (rst_n_core),
    .test_mode    (test_mode_core),
    .scan_en      (scan_en_core),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .adc_d0       (adc_d0_core),
    .adc_d1       (adc_d1_core),
    .adc_d2       (adc_d2_core),
    .adc_d3       (adc_d3_core),
    .host_data    (host_data_core),
    .host_valid   (host_valid_core),
    .spi_sck      (spi_sck_core),
    .spi_cs_n     (spi_cs_n_core),
    .spi_mosi     (spi_mosi_core),
    .spi_miso     (spi_miso_core),
    .line_sync    (line_sync_core),
    .frame_sync   (frame_sync_core),
    .status_lock  (status_lock_core),
    .status_irq   (status_irq_core)
  );

  // SCAN PORT SHARING
  // In test mode adc_d3[3:0] carry the chain inputs and host_data[3:0] the chain outputs.
  assign scan_in = adc_d3_core[3:0];
  assign host_data_pad = test_mode_core ? {host_data_core[7:4], scan_out} : host_data_core;

  // SHARED SPI OUTPUT
  // spi_miso drives its pin only while the chip is selected, in test mode too, so that other
  // devices can share the line.
  assign spi_miso_enable = ~spi_cs_n_core;

  // FORWARDED HOST CLOCK
  // The inverted core clock lets the host sample in the middle of each byte. Its pad is the 30 mA
  // driver, whose edges into the board's 10 pF (about 2.4 ns at the slow corner) leave the clock
  // at full swing in a 4 ns half period, where the 16 mA pad's take about 3.7 ns.
  assign host_clk_pad = ~core_clk;

  // INPUT PADS
  sg13g2_IOPadIn u_pad_adc_clk (.pad(adc_clk), .p2c(core_clk));

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_adc_pads
    sg13g2_IOPadIn u_pad_adc_d0 (.pad(adc_d0[bit_index]), .p2c(adc_d0_core[bit_index]));
    sg13g2_IOPadIn u_pad_adc_d1 (.pad(adc_d1[bit_index]), .p2c(adc_d1_core[bit_index]));
    sg13g2_IOPadIn u_pad_adc_d2 (.pad(adc_d2[bit_index]), .p2c(adc_d2_core[bit_index]));
    sg13g2_IOPadIn u_pad_adc_d3 (.pad(adc_d3[bit_index]), .p2c(adc_d3_core[bit_index]));
  end

  sg13g2_IOPadIn u_pad_spi_sck    (.pad(spi_sck),    .p2c(spi_sck_core));
  sg13g2_IOPadIn u_pad_spi_cs_n   (.pad(spi_cs_n),   .p2c(spi_cs_n_core));
  sg13g2_IOPadIn u_pad_spi_mosi   (.pad(spi_mosi),   .p2c(spi_mosi_core));
  sg13g2_IOPadIn u_pad_line_sync  (.pad(line_sync),  .p2c(line_sync_core));
  sg13g2_IOPadIn u_pad_frame_sync (.pad(frame_sync), .p2c(frame_sync_core));
  sg13g2_IOPadIn u_pad_rst_n      (.pad(rst_n),      .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_test_mode  (.pad(test_mode),  .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_scan_en    (.pad(scan_en),    .p2c(scan_en_core));

  // OUTPUT PADS
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_host_pads
    sg13g2_IOPadOut16mA u_pad_host_data (.pad(host_data[bit_index]), .c2p(host_data_pad[bit_index]));
  end

  sg13g2_IOPadOut16mA u_pad_host_valid  (.pad(host_valid),  .c2p(host_valid_core));
  sg13g2_IOPadOut30mA u_pad_host_clk    (.pad(host_clk),    .c2p(host_clk_pad));
  sg13g2_IOPadTriOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core), .c2p_en(spi_miso_enable));
  sg13g2_IOPadOut16mA u_pad_status_lock (.pad(status_lock), .c2p(status_lock_core));
  sg13g2_IOPadOut16mA u_pad_status_irq  (.pad(status_irq),  .c2p(status_irq_core));

  // SUPPLY PADS
  // The supply nets are joined by abutment in the ring and by the power grid, not in this netlist.
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north1 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_west ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_south ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_east ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north1 ();

endmodule
