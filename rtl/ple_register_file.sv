// Register file: configuration, status, counters and the coefficient window.
module ple_register_file
  import ple_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request_valid,
  input  logic        request_read,
  input  logic [14:0] request_address,
  input  logic [15:0] request_data,
  output logic        reply_valid,
  output logic [15:0] reply_data,
  input  logic [7:0]  tolerance_value,
  input  logic        frame_open,
  input  logic        count_tested,
  input  logic        count_busy,
  input  logic        count_peak_dropped,
  input  logic        count_peak_refused,
  input  logic        count_fifo_overflow,
  input  logic        status_overflow,
  input  logic        count_id_exhausted,
  input  logic        count_row_dropped,
  input  logic        count_frame,
  input  logic        count_frame_truncated,
  output logic        coef_req,
  output logic        coef_write,
  output logic [3:0]  coef_plane,
  output logic [5:0]  coef_band,
  output logic [63:0] coef_wdata,
  input  logic        coef_ack,
  input  logic [63:0] coef_rdata,
  output logic        cfg_enable,
  output logic [7:0]  cfg_threshold,
  output logic [15:0] cfg_w_min,
  output logic [15:0] cfg_w_max,
  output logic [5:0]  cfg_vote_margin,
  output logic        cfg_write,
  output logic [14:0] cfg_addr,
  output logic [15:0] cfg_data,
  output logic        ctrl_pixel_reset,
  output logic        ctrl_datapath_reset
);

  logic [2:0]  control_q;
  logic        overflow_q;
  logic [7:0]  threshold_q;
  logic [15:0] w_min_q;
  logic [15:0] w_max_q;
  logic [5:0]  vote_margin_q;
  logic [15:0] staging_q [3];
  logic [1:0]  coef_index_q;

  logic [31:0] peaks_tested_q;
  logic [31:0] busy_cycles_q;
  logic [15:0] peaks_dropped_q;
  logic [15:0] fifo_overflows_q;
  logic [15:0] ids_exhausted_q;
  logic [15:0] frames_q;
  logic [15:0] frames_truncated_q;
  logic [15:0] rows_dropped_q;
  logic [15:0] peaks_tested_hi_q;
  logic [15:0] busy_cycles_hi_q;

  logic        write_request;
  logic        read_request;
  logic        coefficient_access;
  logic        counter_clear;
  logic [15:0] read_value;
  logic [1:0]  dropped_increment;

  assign write_request = request_valid & ~request_read;
  assign read_request = request_valid & request_read;
  assign coefficient_access = request_address[14:12] == ADDR_COEFFICIENT_TOP;
  assign counter_clear = write_request && request_address == ADDR_COUNTER_CLEAR;

  // SATURATING COUNTERS
  function automatic logic [31:0] count_up32(input logic [31:0] value, input logic step);
    return (step && value != '1) ? value + 32'd1 : value;
  endfunction

  function automatic logic [15:0] count_up16(input logic [15:0] value, input logic [1:0] step);
    logic [16:0] sum;
    sum = {1'b0, value} + {15'd0, step};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  assign dropped_increment = {1'b0, count_peak_dropped} + {1'b0, count_peak_refused};

  // The clear wins over an increment in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peaks_tested_q <= '0;
      busy_cycles_q <= '0;
      peaks_dropped_q <= '0;
      fifo_overflows_q <= '0;
      ids_exhausted_q <= '0;
      frames_q <= '0;
      frames_truncated_q <= '0;
      rows_dropped_q <= '0;
      peaks_tested_hi_q <= '0;
      busy_cycles_hi_q <= '0;
    end else if (counter_clear) begin
      peaks_tested_q <= '0;
      busy_cycles_q <= '0;
      peaks_dropped_q <= '0;
      fifo_overflows_q <= '0;
      ids_exhausted_q <= '0;
      frames_q <= '0;
      frames_truncated_q <= '0;
      rows_dropped_q <= '0;
      peaks_tested_hi_q <= '0;
      busy_cycles_hi_q <= '0;
    end else begin
      peaks_tested_q <= count_up32(peaks_tested_q, count_tested);
      busy_cycles_q <= count_up32(busy_cycles_q, count_busy);
      peaks_dropped_q <= count_up16(peaks_dropped_q, dropped_increment);
      fifo_overflows_q <= count_up16(fifo_overflows_q, {1'b0, count_fifo_overflow});
      ids_exhausted_q <= count_up16(ids_exhausted_q, {1'b0, count_id_exhausted});
      frames_q <= count_up16(frames_q, {1'b0, count_frame});
      frames_truncated_q <= count_up16(frames_truncated_q, {1'b0, count_frame_truncated});
      rows_dropped_q <= count_up16(rows_dropped_q, {1'b0, count_row_dropped});
      if (read_request && request_address == ADDR_PEAKS_TESTED_LO) begin
        peaks_tested_hi_q <= peaks_tested_q[31:16];
      end
      if (read_request && request_address == ADDR_BUSY_CYCLES_LO) begin
        busy_cycles_hi_q <= busy_cycles_q[31:16];
      end
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_q <= '0;
      overflow_q <= 1'b0;
      threshold_q <= THRESHOLD_RESET;
      w_min_q <= W_MIN_RESET;
      w_max_q <= W_MAX_RESET;
      vote_margin_q <= VOTE_MARGIN_RESET;
      for (int i = 0; i < 3; i++) begin
        staging_q[i] <= '0;
      end
    end else begin
      if (write_request) begin
        case (request_address)
          ADDR_CONTROL: control_q <= request_data[2:0];
          ADDR_THRESHOLD: threshold_q <= request_data[7:0];
          ADDR_W_MIN: w_min_q <= request_data;
          ADDR_W_MAX: w_max_q <= request_data;
          ADDR_VOTE_MARGIN: vote_margin_q <= request_data[5:0];
          default: ;
        endcase
        if (coefficient_access && request_address[1:0] != 2'd3) begin
          staging_q[request_address[1:0]] <= request_data;
        end
      end
      // A new overflow wins over a write-1-to-clear in the same cycle
      if (status_overflow) begin
        overflow_q <= 1'b1;
      end else if (write_request && request_address == ADDR_STATUS && request_data[0]) begin
        overflow_q <= 1'b0;
      end
    end
  end

  assign cfg_enable = control_q[0];
  assign ctrl_pixel_reset = control_q[1];
  assign ctrl_datapath_reset = control_q[2];
  assign cfg_threshold = threshold_q;
  assign cfg_w_min = w_min_q;
  assign cfg_w_max = w_max_q;
  assign cfg_vote_margin = vote_margin_q;

  // CONFIGURATION WRITE BUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_data <= '0;
    end else begin
      cfg_write <= write_request;
      if (write_request) begin
        cfg_addr <= request_address;
        cfg_data <= request_data;
      end
    end
  end

  // COEFFICIENT ACCESS
  // Writes of a, b and c only stage the field; the write of d stores the whole word at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_req <= 1'b0;
      coef_write <= 1'b0;
      coef_plane <= '0;
      coef_band <= '0;
      coef_wdata <= '0;
      coef_index_q <= '0;
    end else if (coef_ack) begin
      coef_req <= 1'b0;
    end else if (request_valid && coefficient_access && (request_read || request_address[1:0] == 2'd3)) begin
      coef_req <= 1'b1;
      coef_write <= ~request_read;
      coef_plane <= request_address[11:8];
      coef_band <= request_address[7:2];
      coef_wdata <= {request_data, staging_q[2], staging_q[1], staging_q[0]};
      coef_index_q <= request_address[1:0];
    end
  end

  // READ REPLY
  always_comb begin
    read_value = 16'd0;
    case (request_address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value = {13'd0, control_q};
      ADDR_STATUS: read_value = {14'd0, frame_open, overflow_q};
      ADDR_THRESHOLD: read_value = {8'd0, threshold_q};
      ADDR_W_MIN: read_value = w_min_q;
      ADDR_W_MAX: read_value = w_max_q;
      ADDR_TOLERANCE: read_value = {8'd0, tolerance_value};
      ADDR_VOTE_MARGIN: read_value = {10'd0, vote_margin_q};
      ADDR_PEAKS_TESTED_LO: read_value = peaks_tested_q[15:0];
      ADDR_PEAKS_TESTED_HI: read_value = peaks_tested_hi_q;
      ADDR_BUSY_CYCLES_LO: read_value = busy_cycles_q[15:0];
      ADDR_BUSY_CYCLES_HI: read_value = busy_cycles_hi_q;
      ADDR_PEAKS_DROPPED: read_value = peaks_dropped_q;
      ADDR_FIFO_OVERFLOWS: read_value = fifo_overflows_q;
      ADDR_IDS_EXHAUSTED: read_value = ids_exhausted_q;
      ADDR_FRAMES: read_value = frames_q;
      ADDR_FRAMES_TRUNCATED: read_value = frames_truncated_q;
      ADDR_ROWS_DROPPED: read_value = rows_dropped_q;
      default: read_value = 16'd0;
    endcase
  end

  // The value is registered in the request cycle and answered one cycle later, so the request fans out to a
  // single register.
  logic        read_pending;
  logic [15:0] read_value_q;

  always_ff @(posedge clk) begin
    read_value_q <= read_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      reply_valid <= 1'b0;
      reply_data <= '0;
    end else begin
      read_pending <= read_request && !coefficient_access;
      reply_valid <= read_pending || (coef_ack && coef_req && !coef_write);
      if (read_pending) begin
        reply_data <= read_value_q;
      end else if (coef_ack && coef_req && !coef_write) begin
        reply_data <= coef_rdata[16 * coef_index_q +: 16];
      end
    end
  end

endmodule
