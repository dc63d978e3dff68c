// Camera pin registers and frame, line and pixel entries for the pixel FIFO.
module ple_camera_port
  import ple_pkg::*;
(
  input  logic                   clk_pix,
  input  logic                   rst_pix_n,
  input  logic [15:0]            cam_data,
  input  logic                   cam_lv,
  input  logic                   cam_fv,
  output logic                   entry_valid,
  output logic [ENTRY_WIDTH-1:0] entry
);

  logic [15:0] data_q;
  logic        lv_q;
  logic        fv_q;
  logic [1:0]  settle_q;
  logic        low_seen_q;          // cam_fv seen low since reset or the last frame start
  logic        in_frame_q;
  logic        line_active_q;

  logic        frame_start;
  logic        frame_end;
  logic        pixels;
  logic        line_end;
  logic        first_valid;
  logic        second_valid;
  logic [ENTRY_WIDTH-1:0] first_entry;
  logic [ENTRY_WIDTH-1:0] second_entry;

  logic [ENTRY_WIDTH-1:0] order_q [4];
  logic [2:0]  write_pointer_q;
  logic [2:0]  read_pointer_q;
  logic        order_empty;
  logic [2:0]  write_pointer_next;

  // PIN REGISTERS
  // cam_fv resets high so that a frame already running when the reset ends is not taken as a start.
  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      data_q <= '0;
      lv_q <= 1'b0;
      fv_q <= 1'b1;
    end else begin
      data_q <= cam_data;
      lv_q <= cam_lv;
      fv_q <= cam_fv;
    end
  end

  // FRAME AND LINE EVENTS
  // A frame start needs cam_fv low after two settling cycles, so a frame that rises while the
  // pixel reset ends is dropped whole.
  assign frame_start = fv_q & low_seen_q & ~in_frame_q;
  assign frame_end = ~fv_q & in_frame_q;
  assign pixels = fv_q & lv_q & (in_frame_q | frame_start);
  assign line_end = line_active_q & ~pixels;

  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      settle_q <= 2'd0;
      low_seen_q <= 1'b0;
      in_frame_q <= 1'b0;
      line_active_q <= 1'b0;
    end else begin
      if (settle_q != 2'd3) begin
        settle_q <= settle_q + 2'd1;
      end
      if (frame_start) begin
        low_seen_q <= 1'b0;
      end else if (!fv_q && settle_q == 2'd3) begin
        low_seen_q <= 1'b1;
      end
      if (frame_start) begin
        in_frame_q <= 1'b1;
      end else if (frame_end) begin
        in_frame_q <= 1'b0;
      end
      line_active_q <= pixels;
    end
  end

  // EVENT ORDER
  // A cycle carries at most two entries: a line end with a frame end, or a frame start with
  // the first pixel pair.
  always_comb begin
    first_valid = 1'b1;
    first_entry = {ENTRY_LINE_END, 16'd0};
    if (line_end) begin
      first_entry = {ENTRY_LINE_END, 16'd0};
    end else if (frame_end) begin
      first_entry = {ENTRY_FRAME_END, 16'd0};
    end else if (frame_start) begin
      first_entry = {ENTRY_FRAME_START, 16'd0};
    end else if (pixels) begin
      first_entry = {ENTRY_PIXELS, data_q};
    end else begin
      first_valid = 1'b0;
    end
  end

  assign second_valid = (line_end & frame_end) | (frame_start & pixels);
  assign second_entry = frame_end ? {ENTRY_FRAME_END, 16'd0} : {ENTRY_PIXELS, data_q};

  // ORDER QUEUE
  assign order_empty = write_pointer_q == read_pointer_q;
  assign write_pointer_next = write_pointer_q + {1'b0, second_valid, first_valid & ~second_valid};

  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      for (int i = 0; i < 4; i++) begin
        order_q[i] <= '0;
      end
      write_pointer_q <= 3'd0;
      read_pointer_q <= 3'd0;
      entry_valid <= 1'b0;
      entry <= '0;
    end else begin
      if (first_valid) begin
        order_q[write_pointer_q[1:0]] <= first_entry;
      end
      if (second_valid) begin
        order_q[write_pointer_q[1:0] + 2'd1] <= second_entry;
      end
      write_pointer_q <= write_pointer_next;
      entry_valid <= ~order_empty;
      if (!order_empty) begin
        entry <= order_q[read_pointer_q[1:0]];
        read_pointer_q <= read_pointer_q + 3'd1;
      end
    end
  end

  // Two-entry cycles happen only at frame edges, and the three cycles of cam_fv low that the
  // interface asks for between frames with lines at their edges leave room
  always_ff @(posedge clk_pix) begin
    assert (write_pointer_q - read_pointer_q <= 3'd4);
  end

endmodule
