// Pad ring of the chip around the labeling engine core.
module ple_chip (
  input  logic        cam_pclk,
  input  logic [15:0] cam_data,
  input  logic        cam_lv,
  input  logic        cam_fv,
  output logic        host_clk,
  output logic [15:0] host_data,
  output logic        host_valid,
  output logic        host_fs,
  input  logic        host_ready,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode
);

  // PAD TO CORE NETS
  logic        in_cam_pclk;
  logic [15:0] in_cam_data;
  logic        in_cam_lv;
  logic        in_cam_fv;
  logic        out_host_clk;
  logic [15:0] out_host_data;
  logic        out_host_valid;
  logic        out_host_fs;
  logic        in_host_ready;
  logic        in_spi_sclk;
  logic        in_spi_cs_n;
  logic        in_spi_mosi;
  logic        out_spi_miso;
  logic        in_core_clk;
  logic        in_rst_n;
  logic        in_scan_clk;
  logic        in_scan_en;
  logic        in_test_mode;

  // CAMERA PADS
  sg13g2_IOPadIn      u_pad_cam_pclk (.pad(cam_pclk), .p2c(in_cam_pclk));
  sg13g2_IOPadIn      u_pad_cam_data_0 (.pad(cam_data[0]), .p2c(in_cam_data[0]));
  sg13g2_IOPadIn      u_pad_cam_data_1 (.pad(cam_data[1]), .p2c(in_cam_data[1]));
  sg13g2_IOPadIn      u_pad_cam_data_2 (.pad(cam_data[2]), .p2c(in_cam_data[2]));
  sg13g2_IOPadIn      u_pad_cam_data_3 (.pad(cam_data[3]), .p2c(in_cam_data[3]));
  sg13g2_IOPadIn      u_pad_cam_data_4 (.pad(cam_data[4]), .p2c(in_cam_data[4]));
  sg13g2_IOPadIn      u_pad_cam_data_5 (.pad(cam_data[5]), .p2c(in_cam_data[5]));
  sg13g2_IOPadIn      u_pad_cam_data_6 (.pad(cam_data[6]), .p2c(in_cam_data[6]));
  sg13g2_IOPadIn      u_pad_cam_data_7 (.pad(cam_data[7]), .p2c(in_cam_data[7]));
  sg13g2_IOPadIn      u_pad_cam_data_8 (.pad(cam_data[8]), .p2c(in_cam_data[8]));
  sg13g2_IOPadIn      u_pad_cam_data_9 (.pad(cam_data[9]), .p2c(in_cam_data[9]));
  sg13g2_IOPadIn      u_pad_cam_data_10 (.pad(cam_data[10]), .p2c(in_cam_data[10]));
  sg13g2_IOPadIn      u_pad_cam_data_11 (.pad(cam_data[11]), .p2c(in_cam_data[11]));
  sg13g2_IOPadIn      u_pad_cam_data_12 (.pad(cam_data[12]), .p2c(in_cam_data[12]));
  sg13g2_IOPadIn      u_pad_cam_data_13 (.pad(cam_data[13]), .p2c(in_cam_data[13]));
  sg13g2_IOPadIn      u_pad_cam_data_14 (.pad(cam_data[14]), .p2c(in_cam_data[14]));
  sg13g2_IOPadIn      u_pad_cam_data_15 (.pad(cam_data[15]), .p2c(in_cam_data[15]));
  sg13g2_IOPadIn      u_pad_cam_lv (.pad(cam_lv), .p2c(in_cam_lv));
  sg13g2_IOPadIn      u_pad_cam_fv (.pad(cam_fv), .p2c(in_cam_fv));

  // HOST PADS
  sg13g2_IOPadOut16mA u_pad_host_clk (.pad(host_clk), .c2p(out_host_clk));
  sg13g2_IOPadOut16mA u_pad_host_data_0 (.pad(host_data[0]), .c2p(out_host_data[0]));
  sg13g2_IOPadOut16mA u_pad_host_data_1 (.pad(host_data[1]), .c2p(out_host_data[1]));
  sg13g2_IOPadOut16mA u_pad_host_data_2 (.pad(host_data[2]), .c2p(out_host_data[2]));
  sg13g2_IOPadOut16mA u_pad_host_data_3 (.pad(host_data[3]), .c2p(out_host_data[3]));
  sg13g2_IOPadOut16mA u_pad_host_data_4 (.pad(host_data[4]), .c2p(out_host_data[4]));
  sg13g2_IOPadOut16mA u_pad_host_data_5 (.pad(host_data[5]), .c2p(out_host_data[5]));
  sg13g2_IOPadOut16mA u_pad_host_data_6 (.pad(host_data[6]), .c2p(out_host_data[6]));
  sg13g2_IOPadOut16mA u_pad_host_data_7 (.pad(host_data[7]), .c2p(out_host_data[7]));
  sg13g2_IOPadOut16mA u_pad_host_data_8 (.pad(host_data[8]), .c2p(out_host_data[8]));
  sg13g2_IOPadOut16mA u_pad_host_data_9 (.pad(host_data[9]), .c2p(out_host_data[9]));
  sg13g2_IOPadOut16mA u_pad_host_data_10 (.pad(host_data[10]), .c2p(out_host_data[10]));
  sg13g2_IOPadOut16mA u_pad_host_data_11 (.pad(host_data[11]), .c2p(out_host_data[11]));
  sg13g2_IOPadOut16mA u_pad_host_data_12 (.pad(host_data[12]), .c2p(out_host_data[12]));
  sg13g2_IOPadOut16mA u_pad_host_data_13 (.pad(host_data[13]), .c2p(out_host_data[13]));
  sg13g2_IOPadOut16mA u_pad_host_data_14 (.pad(host_data[14]), .c2p(out_host_data[14]));
  sg13g2_IOPadOut16mA u_pad_host_data_15 (.pad(host_data[15]), .c2p(out_host_data[15]));
  sg13g2_IOPadOut16mA u_pad_host_valid (.pad(host_valid), .c2p(out_host_valid));
  sg13g2_IOPadOut16mA u_pad_host_fs (.pad(host_fs), .c2p(out_host_fs));
  sg13g2_IOPadIn      u_pad_host_ready (.pad(host_ready), .p2c(in_host_ready));

  // SPI PADS
  sg13g2_IOPadIn      u_pad_spi_sclk (.pad(spi_sclk), .p2c(in_spi_sclk));
  sg13g2_IOPadIn      u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(in_spi_cs_n));
  sg13g2_IOPadIn      u_pad_spi_mosi (.pad(spi_mosi), .p2c(in_spi_mosi));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(out_spi_miso));

  // CLOCK, RESET AND TEST PADS
  sg13g2_IOPadIn      u_pad_core_clk (.pad(core_clk), .p2c(in_core_clk));
  sg13g2_IOPadIn      u_pad_rst_n (.pad(rst_n), .p2c(in_rst_n));
  sg13g2_IOPadIn      u_pad_scan_clk (.pad(scan_clk), .p2c(in_scan_clk));
  sg13g2_IOPadIn      u_pad_scan_en (.pad(scan_en), .p2c(in_scan_en));
  sg13g2_IOPadIn      u_pad_test_mode (.pad(test_mode), .p2c(in_test_mode));

  // CORE SUPPLY PADS
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_west ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_north ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_south_1 ();

  // I/O SUPPLY PADS
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_1 ();

  // CORNERS
  (* keep *) sg13g2_Corner u_corner_south_west ();
  (* keep *) sg13g2_Corner u_corner_south_east ();
  (* keep *) sg13g2_Corner u_corner_north_east ();
  (* keep *) sg13g2_Corner u_corner_north_west ();

  // CORE
  ple_core u_core (
    .cam_pclk(in_cam_pclk),
    .cam_data(in_cam_data),
    .cam_lv(in_cam_lv),
    .cam_fv(in_cam_fv),
    .host_clk(out_host_clk),
    .host_data(out_host_data),
    .host_valid(out_host_valid),
    .host_fs(out_host_fs),
    .host_ready(in_host_ready),
    .spi_sclk(in_spi_sclk),
    .spi_cs_n(in_spi_cs_n),
    .spi_mosi(in_spi_mosi),
    .spi_miso(out_spi_miso),
    .core_clk(in_core_clk),
    .rst_n(in_rst_n),
    .scan_clk(in_scan_clk),
    .scan_en(in_scan_en),
    .test_mode(in_test_mode)
  );

endmodule
