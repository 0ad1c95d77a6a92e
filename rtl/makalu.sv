// Chip top: the pad ring around the receiver core.
module makalu (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] sample_data,
  input  logic       sample_strobe,
  input  logic       sample_iq,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq,
  output logic [7:0] status,
  input  logic       tck,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  input  logic       trst_n,
  input  logic       test_mode,
  input  logic       scan_en
);

  // CORE SIDE OF THE PADS
  logic       clk_core;
  logic       rst_n_core;
  logic [7:0] sample_data_core;
  logic       sample_strobe_core;
  logic       sample_iq_core;
  logic       spi_sclk_core;
  logic       spi_cs_n_core;
  logic       spi_mosi_core;
  logic       spi_miso_core;
  logic       irq_core;
  logic [7:0] status_core;
  logic       tck_core;
  logic       tms_core;
  logic       tdi_core;
  logic       tdo_core;
  logic       trst_n_core;
  logic       test_mode_core;
  logic       scan_en_core;

  // INPUT PADS
  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_sample_data_0 (.pad(sample_data[0]), .p2c(sample_data_core[0]));
  sg13g2_IOPadIn u_pad_sample_data_1 (.pad(sample_data[1]), .p2c(sample_data_core[1]));
  sg13g2_IOPadIn u_pad_sample_data_2 (.pad(sample_data[2]), .p2c(sample_data_core[2]));
  sg13g2_IOPadIn u_pad_sample_data_3 (.pad(sample_data[3]), .p2c(sample_data_core[3]));
  sg13g2_IOPadIn u_pad_sample_data_4 (.pad(sample_data[4]), .p2c(sample_data_core[4]));
  sg13g2_IOPadIn u_pad_sample_data_5 (.pad(sample_data[5]), .p2c(sample_data_core[5]));
  sg13g2_IOPadIn u_pad_sample_data_6 (.pad(sample_data[6]), .p2c(sample_data_core[6]));
  sg13g2_IOPadIn u_pad_sample_data_7 (.pad(sample_data[7]), .p2c(sample_data_core[7]));
  sg13g2_IOPadIn u_pad_sample_strobe (.pad(sample_strobe), .p2c(sample_strobe_core));
  sg13g2_IOPadIn u_pad_sample_iq (.pad(sample_iq), .p2c(sample_iq_core));
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_core));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_core));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
  sg13g2_IOPadIn u_pad_tck (.pad(tck), .p2c(tck_core));
  sg13g2_IOPadIn u_pad_tms (.pad(tms), .p2c(tms_core));
  sg13g2_IOPadIn u_pad_tdi (.pad(tdi), .p2c(tdi_core));
  sg13g2_IOPadIn u_pad_trst_n (.pad(trst_n), .p2c(trst_n_core));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));

  // OUTPUT PADS
  sg13g2_IOPadOut16mA u_pad_spi_miso (.c2p(spi_miso_core), .pad(spi_miso));
  sg13g2_IOPadOut16mA u_pad_irq (.c2p(irq_core), .pad(irq));
  sg13g2_IOPadOut16mA u_pad_status_0 (.c2p(status_core[0]), .pad(status[0]));
  sg13g2_IOPadOut16mA u_pad_status_1 (.c2p(status_core[1]), .pad(status[1]));
  sg13g2_IOPadOut16mA u_pad_status_2 (.c2p(status_core[2]), .pad(status[2]));
  sg13g2_IOPadOut16mA u_pad_status_3 (.c2p(status_core[3]), .pad(status[3]));
  sg13g2_IOPadOut16mA u_pad_status_4 (.c2p(status_core[4]), .pad(status[4]));
  sg13g2_IOPadOut16mA u_pad_status_5 (.c2p(status_core[5]), .pad(status[5]));
  sg13g2_IOPadOut16mA u_pad_status_6 (.c2p(status_core[6]), .pad(status[6]));
  sg13g2_IOPadOut16mA u_pad_status_7 (.c2p(status_core[7]), .pad(status[7]));
  sg13g2_IOPadOut16mA u_pad_tdo (.c2p(tdo_core), .pad(tdo));

  // SUPPLY PADS
  // Supply pads connect only by abutment and global connection, so they are kept.
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s3 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s4 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s4 ();

  // CORE
  makalu_core u_core (
    .clk(clk_core),
    .rst_n(rst_n_core),
    .sample_data(sample_data_core),
    .sample_strobe(sample_strobe_core),
    .sample_iq(sample_iq_core),
    .spi_sclk(spi_sclk_core),
    .spi_cs_n(spi_cs_n_core),
    .spi_mosi(spi_mosi_core),
    .spi_miso(spi_miso_core),
    .irq(irq_core),
    .status(status_core),
    .tck(tck_core),
    .tms(tms_core),
    .tdi(tdi_core),
    .tdo(tdo_core),
    .trst_n(trst_n_core),
    .test_mode(test_mode_core),
    .scan_en(scan_en_core)
  );

endmodule
