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
  logic        next_valid;
  logic [ENTRY_WIDTH-1:0] next_entry;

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

  // ENTRY
  // One entry a cycle at most, so nothing waits. A frame end also ends the line that is
  // still open, and a frame start carries the pixel pair of its first cycle.
  always_comb begin
    next_valid = 1'b1;
    next_entry = '0;
    if (frame_end) begin
      next_entry[17:16] = ENTRY_FRAME_END;
    end else if (line_end) begin
      next_entry[17:16] = ENTRY_LINE_END;
    end else if (frame_start) begin
      next_entry[17:16] = ENTRY_FRAME_START;
      next_entry[ENTRY_FIRST_PAIR_BIT] = pixels;
      next_entry[15:0] = pixels ? data_q : 16'd0;
    end else if (pixels) begin
      next_entry[17:16] = ENTRY_PIXELS;
      next_entry[15:0] = data_q;
    end else begin
      next_valid = 1'b0;
    end
  end

  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      entry_valid <= 1'b0;
      entry <= '0;
    end else begin
      entry_valid <= next_valid;
      entry <= next_entry;
    end
  end

  // A line end, a frame end and a frame start are only merged in the pairs above, which
  // leaves no cycle with two events that one entry cannot hold
  always_ff @(posedge clk_pix) begin
    if (rst_pix_n) begin
      assert (!(line_end && frame_start));
      assert (!(frame_end && (frame_start || pixels)));
    end
  end

endmodule
