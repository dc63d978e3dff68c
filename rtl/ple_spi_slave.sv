// SPI mode 0 slave with the request and reply crossing to clk_core by toggle synchronizers.
module ple_spi_slave (
  input  logic        clk_spi,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        test_mode,
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        request_valid,
  output logic        request_read,
  output logic [14:0] request_address,
  output logic [15:0] request_data,
  input  logic        reply_valid,
  input  logic [15:0] reply_data
);

  // SPI SIDE
  logic        frame_rst_n;
  logic [5:0]  bit_count_q;
  logic [29:0] shift_q;
  logic        read_frame_q;
  logic        armed_at_spi;
  logic        frame_valid_q;        // the core was ready when this frame began
  logic        spi_request_toggle_q;
  logic        spi_request_read_q;
  logic [14:0] spi_request_address_q;
  logic [15:0] spi_request_data_q;
  logic        reply_toggle_at_spi;
  logic [14:0] miso_shift_q;
  logic        miso_q;

  // CORE SIDE
  logic        cs_high_at_core;
  logic        armed_q;
  logic        request_toggle_at_core;
  logic        request_seen_q;
  logic        reply_toggle_q;
  logic [15:0] reply_data_q;

  // FRAME RESET
  // The shift logic is cleared while spi_cs_n is high and while the core is in reset.
  assign frame_rst_n = (~spi_cs_n & rst_core_n) | test_mode;

  // A frame is served only if the core had seen spi_cs_n high before its first edge, so the
  // tail of a frame that began during reset is never decoded.
  ple_sync u_armed_sync (
    .clk      (clk_spi),
    .rst_n    (frame_rst_n),
    .data_in  (armed_q),
    .data_out (armed_at_spi)
  );

  // SHIFT LOGIC
  always_ff @(posedge clk_spi or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count_q <= '0;
      shift_q <= '0;
      read_frame_q <= 1'b0;
      frame_valid_q <= 1'b0;
    end else begin
      if (bit_count_q != 6'd40) begin
        bit_count_q <= bit_count_q + 6'd1;
      end
      if (bit_count_q < 6'd32) begin
        shift_q <= {shift_q[28:0], spi_mosi};
      end
      if (bit_count_q == 6'd0) begin
        read_frame_q <= spi_mosi;
      end
      if (bit_count_q == 6'd2) begin
        frame_valid_q <= armed_at_spi;
      end
    end
  end

  // HELD REQUEST
  always_ff @(posedge clk_spi or negedge rst_core_n) begin
    if (!rst_core_n) begin
      spi_request_toggle_q <= 1'b0;
      spi_request_read_q <= 1'b0;
      spi_request_address_q <= '0;
      spi_request_data_q <= '0;
    end else if (frame_valid_q) begin
      if (bit_count_q == 6'd15 && read_frame_q) begin
        spi_request_toggle_q <= ~spi_request_toggle_q;
        spi_request_read_q <= 1'b1;
        spi_request_address_q <= {shift_q[13:0], spi_mosi};
      end else if (bit_count_q == 6'd31 && !read_frame_q) begin
        spi_request_toggle_q <= ~spi_request_toggle_q;
        spi_request_read_q <= 1'b0;
        spi_request_address_q <= shift_q[29:15];
        spi_request_data_q <= {shift_q[14:0], spi_mosi};
      end
    end
  end

  // READ DATA
  // MISO changes after the rising edge and holds a whole period: bit 15 leaves at edge 23.
  ple_sync u_reply_sync (
    .clk      (clk_spi),
    .rst_n    (rst_core_n),
    .data_in  (reply_toggle_q),
    .data_out (reply_toggle_at_spi)
  );

  always_ff @(posedge clk_spi or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso_q <= 1'b0;
      miso_shift_q <= '0;
    end else if (bit_count_q == 6'd23) begin
      if (frame_valid_q && read_frame_q && reply_toggle_at_spi == spi_request_toggle_q) begin
        miso_q <= reply_data_q[15];
        miso_shift_q <= reply_data_q[14:0];
      end else begin
        miso_q <= 1'b0;
        miso_shift_q <= '0;
      end
    end else if (bit_count_q > 6'd23 && bit_count_q < 6'd39) begin
      miso_q <= miso_shift_q[14];
      miso_shift_q <= {miso_shift_q[13:0], 1'b0};
    end else begin
      miso_q <= 1'b0;
    end
  end

  assign spi_miso = miso_q;

  // CORE SIDE
  ple_sync u_cs_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .data_in  (spi_cs_n),
    .data_out (cs_high_at_core)
  );

  ple_sync u_request_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .data_in  (spi_request_toggle_q),
    .data_out (request_toggle_at_core)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      armed_q <= 1'b0;
      request_seen_q <= 1'b0;
      request_valid <= 1'b0;
      request_read <= 1'b0;
      request_address <= '0;
      request_data <= '0;
      reply_toggle_q <= 1'b0;
      reply_data_q <= '0;
    end else begin
      if (cs_high_at_core) begin
        armed_q <= 1'b1;
      end
      request_seen_q <= request_toggle_at_core;
      request_valid <= request_toggle_at_core ^ request_seen_q;
      if (request_toggle_at_core ^ request_seen_q) begin
        request_read <= spi_request_read_q;
        request_address <= spi_request_address_q;
        request_data <= spi_request_data_q;
      end
      // A write is answered at once, so the toggles stay paired for the next read
      if (reply_valid || (request_valid && !request_read)) begin
        reply_toggle_q <= ~reply_toggle_q;
      end
      if (reply_valid) begin
        reply_data_q <= reply_data;
      end
    end
  end

endmodule
