// Peak extractor: 11-pixel peak window, 7-tap centroid and frame markers.
module ple_peak_extractor
  import ple_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   fifo_valid,
  input  logic [ENTRY_WIDTH-1:0] fifo_entry,
  output logic                   fifo_ready,
  input  logic                   cfg_enable,
  input  logic [7:0]             cfg_threshold,
  input  logic                   ctrl_pixel_reset,
  output logic                   push_valid,
  output logic [1:0]             push_kind,
  output logic [9:0]             push_row,
  output logic [14:0]            push_u,
  output logic                   push_truncated,
  output logic                   push_first,
  output logic                   count_peak_dropped,
  output logic                   count_frame,
  output logic                   count_frame_truncated,
  output logic                   frame_open
);

  // Window slots: pixel pairs, markers and the bubbles that push a finished row through
  localparam logic [2:0] SLOT_BUBBLE = 3'd0;
  localparam logic [2:0] SLOT_PAIR = 3'd1;
  localparam logic [2:0] SLOT_ROW_END = 3'd2;
  localparam logic [2:0] SLOT_FRAME_END = 3'd3;
  localparam logic [2:0] SLOT_FRAME_TRUNCATED = 3'd4;
  localparam logic [2:0] SLOT_FRAME_START = 3'd5;
  localparam logic [2:0] SLOT_PAIR_START = 3'd6;        // a frame start, then the frame's first pair
  localparam logic [2:0] SLOT_ROW_FRAME_END = 3'd7;     // a row end, then the frame end
  localparam int DIVIDER_STAGES = 6;    // the quotient is at most 48

  // INPUT STAGE STATE
  logic        frame_open_q;
  logic        row_active_q;         // pixel pairs taken since the last line end
  logic [10:0] input_row_q;
  logic [9:0]  input_pair_q;
  logic        pending_row_end_q;
  logic        pending_frame_end_q;
  logic        pending_truncated_q;
  logic        pending_frame_start_q;
  logic        pending_first_pair_q;
  logic [15:0] pending_pixels_q;
  logic        pending_any;
  logic        take;
  logic [1:0]  entry_kind;
  logic        rows_left;
  logic        slot_in_valid;
  logic [2:0]  slot_in_kind;
  logic [15:0] slot_in_pixels;
  logic        first_pair;

  // WINDOW
  logic [2:0]  slot_kind_q [7];
  logic [15:0] slot_pixels_q [7];
  logic        shift;
  logic        flush;
  logic        shifted_q;

  // DECISION
  logic [7:0]  pixel [-6:7];
  logic        pixel_valid [-6:7];
  logic        right_run [4:6];
  logic        left_run [0:2];
  logic        peak_even;
  logic        peak_odd;
  logic [9:0]  decision_row_q;
  logic [9:0]  decision_pair_q;
  logic        center_pair;
  logic        center_start;
  logic        center_marker;
  logic [7:0]  tap [7];

  // CENTROID AND DIVIDER PIPELINE
  logic        d_valid_q;
  logic [1:0]  d_kind_q;
  logic        d_first_q;
  logic        d_truncated_q;
  logic [9:0]  d_row_q;
  logic [10:0] d_column_q;
  logic [7:0]  d_tap_q [7];
  logic signed [12:0] numerator;
  logic [10:0] denominator;
  logic [11:0] numerator_magnitude;

  logic        stage_valid_q [DIVIDER_STAGES+1];
  logic [1:0]  stage_kind_q [DIVIDER_STAGES+1];
  logic        stage_first_q [DIVIDER_STAGES+1];
  logic        stage_truncated_q [DIVIDER_STAGES+1];
  logic [9:0]  stage_row_q [DIVIDER_STAGES+1];
  logic [10:0] stage_column_q [DIVIDER_STAGES+1];
  logic        stage_negative_q [DIVIDER_STAGES+1];
  logic [15:0] stage_remainder_q [DIVIDER_STAGES+1];
  logic [10:0] stage_divisor_q [DIVIDER_STAGES+1];
  logic [5:0]  stage_quotient_q [DIVIDER_STAGES+1];

  // OUTPUT STAGE
  logic [4:0]  row_peaks_q;
  logic        last_valid;
  logic [1:0]  last_kind;
  logic        last_first;
  logic [5:0]  quotient;
  logic [14:0] column_u;
  logic [14:0] peak_u;

  // INPUT STAGE
  // Truncations expand into several markers, so input waits while any of them is pending.
  assign pending_any = pending_row_end_q | pending_frame_end_q | pending_frame_start_q;
  assign fifo_ready = ~pending_any;
  assign take = fifo_valid & ~pending_any & ~ctrl_pixel_reset;
  assign entry_kind = fifo_entry[17:16];
  assign rows_left = ~input_row_q[10];
  assign first_pair = fifo_entry[ENTRY_FIRST_PAIR_BIT];

  // A frame start that carries its first pair, and a frame end that ends a row, take one slot
  // each, so that frames as short as one cycle pass at the camera's entry rate.
  always_comb begin
    slot_in_valid = 1'b0;
    slot_in_kind = SLOT_BUBBLE;
    slot_in_pixels = pending_frame_start_q ? pending_pixels_q : fifo_entry[15:0];
    if (pending_row_end_q) begin
      slot_in_valid = 1'b1;
      slot_in_kind = SLOT_ROW_END;
    end else if (pending_frame_end_q) begin
      slot_in_valid = 1'b1;
      slot_in_kind = pending_truncated_q ? SLOT_FRAME_TRUNCATED : SLOT_FRAME_END;
    end else if (pending_frame_start_q) begin
      slot_in_valid = 1'b1;
      slot_in_kind = pending_first_pair_q ? SLOT_PAIR_START : SLOT_FRAME_START;
    end else if (ctrl_pixel_reset) begin
      if (frame_open_q) begin
        slot_in_valid = 1'b1;
        slot_in_kind = row_active_q ? SLOT_ROW_END : SLOT_FRAME_TRUNCATED;
      end
    end else if (take) begin
      case (entry_kind)
        ENTRY_PIXELS: begin
          slot_in_valid = frame_open_q & rows_left & (input_pair_q < 10'(PAIRS_PER_LINE));
          slot_in_kind = SLOT_PAIR;
        end
        ENTRY_LINE_END: begin
          slot_in_valid = frame_open_q & rows_left;
          slot_in_kind = SLOT_ROW_END;
        end
        ENTRY_FRAME_END: begin
          slot_in_valid = frame_open_q;
          slot_in_kind = row_active_q ? SLOT_ROW_FRAME_END : SLOT_FRAME_END;
        end
        default: begin
          if (frame_open_q) begin
            slot_in_valid = 1'b1;
            slot_in_kind = row_active_q ? SLOT_ROW_END : SLOT_FRAME_TRUNCATED;
          end else begin
            slot_in_valid = cfg_enable;
            slot_in_kind = first_pair ? SLOT_PAIR_START : SLOT_FRAME_START;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open_q <= 1'b0;
      row_active_q <= 1'b0;
      input_row_q <= '0;
      input_pair_q <= '0;
      pending_row_end_q <= 1'b0;
      pending_frame_end_q <= 1'b0;
      pending_truncated_q <= 1'b0;
      pending_frame_start_q <= 1'b0;
      pending_first_pair_q <= 1'b0;
      pending_pixels_q <= '0;
    end else if (pending_any) begin
      if (pending_row_end_q) begin
        pending_row_end_q <= 1'b0;
      end else if (pending_frame_end_q) begin
        pending_frame_end_q <= 1'b0;
      end else begin
        pending_frame_start_q <= 1'b0;
        input_pair_q <= {9'd0, pending_first_pair_q};
        row_active_q <= pending_first_pair_q;
      end
    end else if (ctrl_pixel_reset) begin
      if (frame_open_q) begin
        frame_open_q <= 1'b0;
        row_active_q <= 1'b0;
        pending_frame_end_q <= row_active_q;
        pending_truncated_q <= 1'b1;
      end
    end else if (take) begin
      case (entry_kind)
        ENTRY_PIXELS: begin
          if (frame_open_q && rows_left && input_pair_q < 10'(PAIRS_PER_LINE)) begin
            input_pair_q <= input_pair_q + 10'd1;
            row_active_q <= 1'b1;
          end
        end
        ENTRY_LINE_END: begin
          if (frame_open_q && rows_left) begin
            input_row_q <= input_row_q + 11'd1;
          end
          input_pair_q <= '0;
          row_active_q <= 1'b0;
        end
        ENTRY_FRAME_END: begin
          frame_open_q <= 1'b0;
          row_active_q <= 1'b0;
        end
        default: begin
          if (frame_open_q) begin
            pending_frame_end_q <= row_active_q;
            pending_truncated_q <= 1'b1;
            pending_frame_start_q <= cfg_enable;
            pending_first_pair_q <= first_pair;
            pending_pixels_q <= fifo_entry[15:0];
          end
          frame_open_q <= cfg_enable;
          input_row_q <= '0;
          input_pair_q <= {9'd0, !frame_open_q && cfg_enable && first_pair};
          row_active_q <= !frame_open_q && cfg_enable && first_pair;
        end
      endcase
    end
  end

  assign frame_open = frame_open_q;

  // WINDOW SHIFT
  // Pairs shift in as they come. Once a row has ended, bubbles push its last pairs and its
  // marker to the decision slot even when no entry arrives.
  function automatic logic is_pair(input logic [2:0] kind);
    return kind == SLOT_PAIR || kind == SLOT_PAIR_START;
  endfunction

  function automatic logic is_marker(input logic [2:0] kind);
    return kind != SLOT_BUBBLE && !is_pair(kind);
  endfunction

  assign flush = !is_pair(slot_kind_q[6]) &&
                 (is_marker(slot_kind_q[4]) || is_marker(slot_kind_q[5]) || is_marker(slot_kind_q[6]));
  assign shift = slot_in_valid | flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 7; i++) begin
        slot_kind_q[i] <= SLOT_BUBBLE;
        slot_pixels_q[i] <= '0;
      end
      shifted_q <= 1'b0;
    end else begin
      if (shift) begin
        for (int i = 0; i < 6; i++) begin
          slot_kind_q[i] <= slot_kind_q[i+1];
          slot_pixels_q[i] <= slot_pixels_q[i+1];
        end
        slot_kind_q[6] <= slot_in_valid ? slot_in_kind : SLOT_BUBBLE;
        slot_pixels_q[6] <= (slot_in_valid && is_pair(slot_in_kind)) ? slot_in_pixels : 16'd0;
      end
      shifted_q <= shift;
    end
  end

  // PEAK DECISION
  // A neighbour counts only while every slot between it and the centre holds a pair of the
  // same row, so pixels beyond the row ends drop out of the comparison and the centroid.
  always_comb begin
    right_run[4] = slot_kind_q[4] == SLOT_PAIR;
    right_run[5] = right_run[4] && slot_kind_q[5] == SLOT_PAIR;
    right_run[6] = right_run[5] && slot_kind_q[6] == SLOT_PAIR;
    left_run[2] = is_pair(slot_kind_q[2]);
    left_run[1] = left_run[2] && slot_kind_q[2] == SLOT_PAIR && is_pair(slot_kind_q[1]);
    left_run[0] = left_run[1] && slot_kind_q[1] == SLOT_PAIR && is_pair(slot_kind_q[0]);
    for (int x = -6; x <= 7; x++) begin
      pixel[x] = slot_pixels_q[3 + (x + 6) / 2 - 3][((x + 6) % 2) * 8 +: 8];
    end
    for (int x = -6; x <= 7; x++) begin
      if (x < 0) begin
        pixel_valid[x] = left_run[3 + (x + 6) / 2 - 3];
      end else if (x > 1) begin
        pixel_valid[x] = right_run[3 + (x + 6) / 2 - 3];
      end else begin
        pixel_valid[x] = 1'b1;
      end
    end
  end

  always_comb begin
    peak_even = pixel[0] > cfg_threshold;
    peak_odd = pixel[1] > cfg_threshold;
    for (int k = 1; k <= 5; k++) begin
      if (pixel_valid[-k] && pixel[0] <= pixel[-k]) begin
        peak_even = 1'b0;
      end
      if (pixel_valid[k] && pixel[0] < pixel[k]) begin
        peak_even = 1'b0;
      end
      if (pixel_valid[1 - k] && pixel[1] <= pixel[1 - k]) begin
        peak_odd = 1'b0;
      end
      if (pixel_valid[1 + k] && pixel[1] < pixel[1 + k]) begin
        peak_odd = 1'b0;
      end
    end
  end

  // Peaks lie at least 6 px apart, so at most one of the two columns is a peak
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      if (peak_odd) begin
        tap[k] = pixel_valid[k - 2] ? pixel[k - 2] : 8'd0;
      end else begin
        tap[k] = pixel_valid[k - 3] ? pixel[k - 3] : 8'd0;
      end
    end
  end

  assign center_pair = shifted_q && is_pair(slot_kind_q[3]);
  assign center_start = shifted_q && slot_kind_q[3] == SLOT_PAIR_START;
  assign center_marker = shifted_q && is_marker(slot_kind_q[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_row_q <= '0;
      decision_pair_q <= '0;
      d_valid_q <= 1'b0;
      d_kind_q <= KIND_PEAK;
      d_first_q <= 1'b0;
      d_truncated_q <= 1'b0;
      d_row_q <= '0;
      d_column_q <= '0;
      for (int k = 0; k < 7; k++) begin
        d_tap_q[k] <= '0;
      end
    end else begin
      // A frame start with its first pair goes on with the pair's peak, if any, as one item,
      // and a row end with its frame end as one item carrying the row end's row.
      d_valid_q <= (center_pair && (peak_even || peak_odd)) || center_start || center_marker;
      d_first_q <= (center_start && (peak_even || peak_odd)) ||
                   (center_marker && slot_kind_q[3] == SLOT_ROW_FRAME_END);
      d_truncated_q <= slot_kind_q[3] == SLOT_FRAME_TRUNCATED;
      d_row_q <= decision_row_q;
      d_column_q <= {center_start ? 10'd0 : decision_pair_q, peak_odd};
      for (int k = 0; k < 7; k++) begin
        d_tap_q[k] <= tap[k];
      end
      case (slot_kind_q[3])
        SLOT_ROW_END: d_kind_q <= KIND_ROW_END;
        SLOT_FRAME_START: d_kind_q <= KIND_FRAME_START;
        SLOT_PAIR_START: d_kind_q <= (peak_even || peak_odd) ? KIND_PEAK : KIND_FRAME_START;
        SLOT_FRAME_END, SLOT_FRAME_TRUNCATED, SLOT_ROW_FRAME_END: d_kind_q <= KIND_FRAME_END;
        default: d_kind_q <= KIND_PEAK;
      endcase
      if (center_start) begin
        decision_pair_q <= 10'd1;
      end else if (center_pair) begin
        decision_pair_q <= decision_pair_q + 10'd1;
      end else if (center_marker) begin
        decision_pair_q <= '0;
      end
      if (center_start || (center_marker && slot_kind_q[3] == SLOT_FRAME_START)) begin
        decision_row_q <= '0;
      end else if (center_marker && (slot_kind_q[3] == SLOT_ROW_END || slot_kind_q[3] == SLOT_ROW_FRAME_END)) begin
        decision_row_q <= decision_row_q + 10'd1;
      end
    end
  end

  // CENTROID SUMS
  assign numerator = 13'sd3 * ($signed({5'd0, d_tap_q[6]}) - $signed({5'd0, d_tap_q[0]})) +
                     13'sd2 * ($signed({5'd0, d_tap_q[5]}) - $signed({5'd0, d_tap_q[1]})) +
                     ($signed({5'd0, d_tap_q[4]}) - $signed({5'd0, d_tap_q[2]}));
  assign denominator = 11'(d_tap_q[0]) + 11'(d_tap_q[1]) + 11'(d_tap_q[2]) + 11'(d_tap_q[3]) +
                       11'(d_tap_q[4]) + 11'(d_tap_q[5]) + 11'(d_tap_q[6]);
  assign numerator_magnitude = numerator[12] ? 12'(-numerator) : numerator[11:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q[0] <= 1'b0;
      stage_kind_q[0] <= KIND_PEAK;
      stage_first_q[0] <= 1'b0;
      stage_truncated_q[0] <= 1'b0;
      stage_row_q[0] <= '0;
      stage_column_q[0] <= '0;
      stage_negative_q[0] <= 1'b0;
      stage_remainder_q[0] <= '0;
      stage_divisor_q[0] <= '0;
      stage_quotient_q[0] <= '0;
    end else begin
      stage_valid_q[0] <= d_valid_q;
      stage_kind_q[0] <= d_kind_q;
      stage_first_q[0] <= d_first_q;
      stage_truncated_q[0] <= d_truncated_q;
      stage_row_q[0] <= d_row_q;
      stage_column_q[0] <= d_column_q;
      stage_negative_q[0] <= numerator[12];
      stage_remainder_q[0] <= {numerator_magnitude, 4'd0};
      stage_divisor_q[0] <= denominator;
      stage_quotient_q[0] <= '0;
    end
  end

  // RESTORING DIVIDER, ONE QUOTIENT BIT PER STAGE
  for (genvar s = 0; s < DIVIDER_STAGES; s++) begin : g_divider
    localparam int BIT = DIVIDER_STAGES - 1 - s;
    logic [16:0] shifted_divisor;
    logic        fits;

    assign shifted_divisor = 17'(stage_divisor_q[s]) << BIT;
    assign fits = {1'b0, stage_remainder_q[s]} >= shifted_divisor;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid_q[s+1] <= 1'b0;
        stage_kind_q[s+1] <= KIND_PEAK;
        stage_first_q[s+1] <= 1'b0;
        stage_truncated_q[s+1] <= 1'b0;
        stage_row_q[s+1] <= '0;
        stage_column_q[s+1] <= '0;
        stage_negative_q[s+1] <= 1'b0;
        stage_remainder_q[s+1] <= '0;
        stage_divisor_q[s+1] <= '0;
        stage_quotient_q[s+1] <= '0;
      end else begin
        stage_valid_q[s+1] <= stage_valid_q[s];
        stage_kind_q[s+1] <= stage_kind_q[s];
        stage_first_q[s+1] <= stage_first_q[s];
        stage_truncated_q[s+1] <= stage_truncated_q[s];
        stage_row_q[s+1] <= stage_row_q[s];
        stage_column_q[s+1] <= stage_column_q[s];
        stage_negative_q[s+1] <= stage_negative_q[s];
        stage_divisor_q[s+1] <= stage_divisor_q[s];
        stage_remainder_q[s+1] <= fits ? 16'(17'(stage_remainder_q[s]) - shifted_divisor) : stage_remainder_q[s];
        stage_quotient_q[s+1] <= stage_quotient_q[s] | (fits ? 6'(1 << BIT) : 6'd0);
      end
    end
  end

  // OUTPUT STAGE
  assign last_valid = stage_valid_q[DIVIDER_STAGES];
  assign last_kind = stage_kind_q[DIVIDER_STAGES];
  assign last_first = stage_first_q[DIVIDER_STAGES];
  assign quotient = stage_quotient_q[DIVIDER_STAGES];
  assign column_u = {stage_column_q[DIVIDER_STAGES], 4'd0};
  assign peak_u = stage_negative_q[DIVIDER_STAGES] ? column_u - 15'(quotient) : column_u + 15'(quotient);

  // Only the first 16 peaks of a row go on. A peak behind its frame start is the first of row 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_peaks_q <= '0;
      push_valid <= 1'b0;
      push_first <= 1'b0;
      push_kind <= KIND_PEAK;
      push_row <= '0;
      push_u <= '0;
      push_truncated <= 1'b0;
      count_peak_dropped <= 1'b0;
      count_frame <= 1'b0;
      count_frame_truncated <= 1'b0;
    end else begin
      push_valid <= last_valid && (last_kind != KIND_PEAK || last_first || !row_peaks_q[4]);
      push_first <= last_first;
      push_kind <= last_kind;
      push_row <= stage_row_q[DIVIDER_STAGES];
      push_u <= (last_kind == KIND_PEAK) ? peak_u : 15'd0;
      push_truncated <= stage_truncated_q[DIVIDER_STAGES];
      count_peak_dropped <= last_valid && last_kind == KIND_PEAK && !last_first && row_peaks_q[4];
      count_frame <= last_valid && last_kind == KIND_FRAME_END && !stage_truncated_q[DIVIDER_STAGES];
      count_frame_truncated <= last_valid && last_kind == KIND_FRAME_END && stage_truncated_q[DIVIDER_STAGES];
      if (last_valid && last_kind != KIND_PEAK) begin
        row_peaks_q <= '0;
      end else if (last_valid && last_first) begin
        row_peaks_q <= 5'd1;
      end else if (last_valid && !row_peaks_q[4]) begin
        row_peaks_q <= row_peaks_q + 5'd1;
      end
    end
  end

  // The centroid quotient never exceeds 48 because |num| <= 3 * den
  always_ff @(posedge clk) begin
    if (last_valid && last_kind == KIND_PEAK) begin
      assert (quotient <= 6'd48);
    end
  end

endmodule
