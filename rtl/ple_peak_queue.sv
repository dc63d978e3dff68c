// 16-entry show-ahead queue of peaks and markers between the extractor and the plane tester.
module ple_peak_queue
  import ple_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push_valid,
  input  logic [1:0]  push_kind,
  input  logic [9:0]  push_row,
  input  logic [14:0] push_u,
  input  logic        push_truncated,
  input  logic        push_first,
  output logic        peak_refused,
  output logic        queue_valid,
  output logic [1:0]  queue_kind,
  output logic [9:0]  queue_row,
  output logic [14:0] queue_u,
  output logic        queue_truncated,
  input  logic        queue_pop
);

  typedef struct packed {
    logic [1:0]  kind;
    logic [9:0]  row;
    logic [14:0] u;
    logic        truncated;
  } item_t;

  // A peak needs six free entries: its row end and four frame markers fit behind it after merging
  localparam logic [4:0] PEAK_LIMIT = 5'd10;

  item_t       memory_q [16];
  logic [15:0] write_select_q;      // one-hot of the next entry to write
  logic [3:0]  read_pointer_q;
  logic [4:0]  used_q;
  logic [1:0]  tail_kind_q;         // kinds of the last three entries written
  logic        tail_empty_q;
  logic [1:0]  before_tail_kind_q;
  logic [1:0]  third_tail_kind_q;
  logic        peak_since_marker_q;
  logic [15:0] tail_select;
  logic [15:0] next_select;
  logic        empty;
  logic        load;
  item_t       head;
  logic        tail_stays;
  logic        tail_empty_row_end;
  logic        tail_start;
  logic        push_peak;
  logic        push_marker;
  logic [14:0] row_end_u;
  item_t       push_item;
  item_t       first_item;

  // decisions
  logic        single;
  logic        start_peak;
  logic        end_pair;
  logic        merge_row_end;
  logic        merge_frame_end;
  logic        drop_empty_frame;
  logic        merged;
  logic        accept;
  logic        start_peak_accept;
  logic        pair_merge_both;
  logic        pair_into_start;
  logic        pair_drop;
  logic        pair_end_accept;
  logic        pair_merged_new;
  logic        pair_both_new;

  // write enables
  logic        push_at_write;
  logic        push_at_next;
  logic        first_at_write;
  logic        push_row_at_tail;
  logic        push_band_at_tail;
  logic        push_last_at_tail;
  logic        push_end_at_tail;
  logic        first_merge_at_tail;
  logic [15:0] write_push;
  logic [15:0] write_first;
  logic [15:0] write_row;
  logic [15:0] write_band;
  logic [15:0] write_last;
  logic [15:0] write_end;
  logic [15:0] first_band;
  logic [15:0] first_last;

  assign tail_select = {write_select_q[0], write_select_q[15:1]};
  assign next_select = {write_select_q[14:0], write_select_q[15]};
  assign empty = used_q == 5'd0;
  assign load = ~empty & (~queue_valid | queue_pop);
  assign head = memory_q[read_pointer_q];
  assign tail_stays = used_q >= 5'd2;
  assign tail_empty_row_end = tail_kind_q == KIND_ROW_END && tail_empty_q;
  assign tail_start = tail_kind_q == KIND_FRAME_START;

  assign push_peak = push_valid & (push_kind == KIND_PEAK);
  assign push_marker = push_valid & (push_kind != KIND_PEAK);

  // MARKER FIELDS
  // Markers carry the band that they open in u, row ends whether their row queued a peak, and
  // whether row 1023 has ended.
  always_comb begin
    row_end_u = {6'd0, push_row == 10'h3FF, ~peak_since_marker_q, 1'b0, push_row[9:4] + 6'd1};
    row_end_u[MARKER_OPENS_BIT] = push_row[3:0] == 4'hF && push_row[9:4] != 6'h3F;
  end

  // TWO-ITEM PUSHES
  // With push_first a push holds two items: a frame start (of push_row) before a peak of row 0,
  // or a row end (of push_row) before the frame end. They are stored as two pushes one cycle
  // apart would be, and each case of the pair is decided here from the registered state.
  always_comb begin
    first_item = '{kind: KIND_FRAME_START, row: push_row, u: {8'd0, 1'b1, 6'd0}, truncated: 1'b0};
    if (push_kind == KIND_FRAME_END) begin
      first_item.kind = KIND_ROW_END;
      first_item.u = row_end_u;
    end
  end

  always_comb begin
    push_item = '{kind: push_kind, row: push_row, u: push_u, truncated: push_truncated};
    case (push_kind)
      KIND_ROW_END: push_item.u = row_end_u;
      KIND_FRAME_START: push_item.u = {8'd0, 1'b1, 6'd0};
      KIND_FRAME_END: push_item.u = '0;
      default: begin
      end
    endcase
    if (push_first) begin
      push_item.row = push_kind == KIND_FRAME_END ? push_row + 10'd1 : 10'd0;
    end
  end

  // MARKER MERGES OF A SINGLE PUSH
  // A marker that follows an empty row or an empty frame is merged into the entries before it,
  // so markers at any line and frame rate take a bounded number of entries. The merged entries
  // leave the tester, scorer and linker in the state that the separate markers would. A merge
  // writes only the fields that change, from the pushed item.
  assign single = push_valid & ~push_first;
  assign merge_row_end = single && push_kind == KIND_ROW_END && tail_stays && (tail_empty_row_end || tail_start);
  assign merge_frame_end = single && push_kind == KIND_FRAME_END && tail_stays && tail_empty_row_end;
  assign drop_empty_frame = single && push_kind == KIND_FRAME_END && used_q >= 5'd3 && tail_start &&
                            before_tail_kind_q == KIND_FRAME_END && third_tail_kind_q == KIND_FRAME_START;
  assign merged = merge_row_end | merge_frame_end | drop_empty_frame;
  assign accept = single & ~merged & (push_peak ? used_q <= PEAK_LIMIT : ~used_q[4]);

  // FRAME START WITH A PEAK
  // The frame start never merges, and the peak behind it needs room after it.
  assign start_peak = push_valid & push_first & (push_kind == KIND_PEAK);
  assign start_peak_accept = start_peak && used_q < PEAK_LIMIT;

  // ROW END WITH THE FRAME END
  // The row end merges into an empty row end, and the frame end then into the same entry, or
  // into a frame start, after which the frame end is dropped or stored. A row end that is
  // stored takes the frame end into its own entry when its row queued no peak.
  assign end_pair = push_valid & push_first & (push_kind == KIND_FRAME_END);
  assign pair_merge_both = end_pair && tail_stays && tail_empty_row_end;
  assign pair_into_start = end_pair && tail_stays && tail_start;
  assign pair_drop = pair_into_start && used_q >= 5'd3 && before_tail_kind_q == KIND_FRAME_END &&
                     third_tail_kind_q == KIND_FRAME_START;
  assign pair_end_accept = pair_into_start && !pair_drop;
  assign pair_merged_new = end_pair && !pair_merge_both && !pair_into_start && !peak_since_marker_q &&
                           used_q != 5'd0;
  assign pair_both_new = end_pair && !pair_merge_both && !pair_into_start && !pair_merged_new;

  // WRITE ENABLES
  // Each field has one enable an entry for the pushed item and one for the first item, and the
  // pushed item's wins.
  assign push_at_write = accept | pair_end_accept;
  assign push_at_next = start_peak_accept | pair_both_new;
  assign first_at_write = start_peak | pair_merged_new | pair_both_new;
  assign push_row_at_tail = (merge_row_end && tail_kind_q == KIND_ROW_END) || merge_frame_end || pair_merge_both;
  assign push_band_at_tail = merge_row_end && push_item.u[MARKER_OPENS_BIT];
  assign push_last_at_tail = merge_row_end;
  assign push_end_at_tail = merge_frame_end || pair_merge_both;
  assign first_merge_at_tail = pair_merge_both || pair_into_start;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      write_push[i] = (push_at_write && write_select_q[i]) || (push_at_next && next_select[i]);
      write_first[i] = first_at_write && write_select_q[i];
      write_row[i] = write_push[i] || (push_row_at_tail && tail_select[i]) || (pair_merged_new && write_select_q[i]);
      write_band[i] = write_push[i] || (push_band_at_tail && tail_select[i]);
      write_last[i] = write_push[i] || (push_last_at_tail && tail_select[i]);
      write_end[i] = write_push[i] || (push_end_at_tail && tail_select[i]) || (pair_merged_new && write_select_q[i]);
      first_band[i] = write_first[i] || (first_merge_at_tail && first_item.u[MARKER_OPENS_BIT] && tail_select[i]);
      first_last[i] = write_first[i] || (first_merge_at_tail && tail_select[i]);
    end
  end

  // QUEUE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        memory_q[i] <= '0;
      end
      write_select_q <= 16'd1;
      read_pointer_q <= '0;
      used_q <= '0;
      tail_kind_q <= KIND_PEAK;
      tail_empty_q <= 1'b0;
      before_tail_kind_q <= KIND_PEAK;
      third_tail_kind_q <= KIND_PEAK;
      peak_since_marker_q <= 1'b0;
      peak_refused <= 1'b0;
      queue_valid <= 1'b0;
      queue_kind <= KIND_PEAK;
      queue_row <= '0;
      queue_u <= '0;
      queue_truncated <= 1'b0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (write_push[i]) begin
          memory_q[i].u[14:MARKER_LAST_ROW_BIT+1] <= push_item.u[14:MARKER_LAST_ROW_BIT+1];
          memory_q[i].u[MARKER_EMPTY_BIT] <= push_item.u[MARKER_EMPTY_BIT];
        end else if (write_first[i]) begin
          memory_q[i].u[14:MARKER_LAST_ROW_BIT+1] <= first_item.u[14:MARKER_LAST_ROW_BIT+1];
          memory_q[i].u[MARKER_EMPTY_BIT] <= first_item.u[MARKER_EMPTY_BIT];
        end
        if (write_row[i]) begin
          memory_q[i].row <= push_item.row;
        end else if (write_first[i]) begin
          memory_q[i].row <= first_item.row;
        end
        if (write_band[i]) begin
          memory_q[i].u[MARKER_OPENS_BIT:0] <= push_item.u[MARKER_OPENS_BIT:0];
        end else if (first_band[i]) begin
          memory_q[i].u[MARKER_OPENS_BIT:0] <= first_item.u[MARKER_OPENS_BIT:0];
        end
        if (write_last[i]) begin
          memory_q[i].u[MARKER_LAST_ROW_BIT] <= push_item.u[MARKER_LAST_ROW_BIT];
        end else if (first_last[i]) begin
          memory_q[i].u[MARKER_LAST_ROW_BIT] <= first_item.u[MARKER_LAST_ROW_BIT];
        end
        if (write_end[i]) begin
          memory_q[i].kind <= push_item.kind;
          memory_q[i].truncated <= push_item.truncated;
        end else if (write_first[i]) begin
          memory_q[i].kind <= first_item.kind;
          memory_q[i].truncated <= first_item.truncated;
        end
      end

      // TAIL STATE
      // The dropped frame start leaves a frame end behind a frame start at the tail. The kind
      // before them is not needed again until two more entries have been written.
      if (accept) begin
        write_select_q <= next_select;
        tail_kind_q <= push_kind;
        tail_empty_q <= push_item.u[MARKER_EMPTY_BIT];
        before_tail_kind_q <= tail_kind_q;
        third_tail_kind_q <= before_tail_kind_q;
      end else if (merge_frame_end || pair_merge_both) begin
        tail_kind_q <= KIND_FRAME_END;
      end else if (drop_empty_frame || pair_drop) begin
        write_select_q <= tail_select;
        tail_kind_q <= KIND_FRAME_END;
        tail_empty_q <= 1'b0;
        before_tail_kind_q <= KIND_FRAME_START;
        third_tail_kind_q <= KIND_PEAK;
      end else if (start_peak_accept) begin
        write_select_q <= {next_select[14:0], next_select[15]};
        tail_kind_q <= KIND_PEAK;
        tail_empty_q <= push_u[MARKER_EMPTY_BIT];
        before_tail_kind_q <= KIND_FRAME_START;
        third_tail_kind_q <= tail_kind_q;
      end else if (start_peak) begin
        write_select_q <= next_select;
        tail_kind_q <= KIND_FRAME_START;
        tail_empty_q <= 1'b0;
        before_tail_kind_q <= tail_kind_q;
        third_tail_kind_q <= before_tail_kind_q;
      end else if (pair_end_accept) begin
        write_select_q <= next_select;
        tail_kind_q <= KIND_FRAME_END;
        tail_empty_q <= 1'b0;
        before_tail_kind_q <= KIND_FRAME_START;
        third_tail_kind_q <= before_tail_kind_q;
      end else if (pair_merged_new) begin
        write_select_q <= next_select;
        tail_kind_q <= KIND_FRAME_END;
        tail_empty_q <= 1'b1;
        before_tail_kind_q <= tail_kind_q;
        third_tail_kind_q <= before_tail_kind_q;
      end else if (pair_both_new) begin
        write_select_q <= {next_select[14:0], next_select[15]};
        tail_kind_q <= KIND_FRAME_END;
        tail_empty_q <= 1'b0;
        before_tail_kind_q <= KIND_ROW_END;
        third_tail_kind_q <= tail_kind_q;
      end
      used_q <= used_q + 5'(accept) + 5'(start_peak) + 5'(start_peak_accept) + 5'(pair_end_accept) +
                5'(pair_merged_new) + 5'(2 * pair_both_new) - 5'(drop_empty_frame) - 5'(pair_drop) - 5'(load);

      if (push_marker || end_pair) begin
        peak_since_marker_q <= 1'b0;
      end else if ((push_peak && accept) || start_peak_accept) begin
        peak_since_marker_q <= 1'b1;
      end else if (start_peak) begin
        peak_since_marker_q <= 1'b0;
      end

      peak_refused <= (push_peak & single & ~accept) | (start_peak & ~start_peak_accept);
      if (load) begin
        {queue_kind, queue_row, queue_u, queue_truncated} <= head;
        read_pointer_q <= read_pointer_q + 4'd1;
        queue_valid <= 1'b1;
      end else if (queue_pop) begin
        queue_valid <= 1'b0;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      markers_never_refused: assert (!(single && push_marker && !accept && !merged));
      pair_markers_never_refused: assert (!((start_peak || pair_end_accept || pair_merged_new) && used_q[4]) &&
                                          !(pair_both_new && used_q >= 5'd15));
      merges_keep_tail: assert (!((merge_row_end || merge_frame_end || pair_merge_both || pair_into_start) &&
                                  load && used_q == 5'd1));
      used_in_range: assert (used_q <= 5'd16);
      one_write_select: assert (write_select_q != 16'd0 && (write_select_q & (write_select_q - 16'd1)) == 16'd0);
    end
  end

endmodule
