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
  logic        empty;
  logic        load;
  item_t       head;
  logic        push_peak;
  logic        push_marker;

  // first item of a two-item push
  logic        first_valid;
  logic        first_row_end;
  item_t       first_item;
  logic        first_merge;
  logic        first_accept;
  logic [15:0] first_write_entry;
  logic [15:0] first_write_row;
  logic [15:0] first_write_band;
  logic [15:0] first_write_last;

  // state between the two items
  logic [4:0]  used_between;
  logic [15:0] select_between;
  logic [15:0] tail_select_between;
  logic [1:0]  tail_kind_between;
  logic        tail_empty_between;
  logic [1:0]  before_tail_kind_between;
  logic [1:0]  third_tail_kind_between;
  logic        peak_since_marker_between;

  // second item, or the only one
  logic [9:0]  second_row;
  item_t       push_item;
  logic        tail_stays;
  logic [15:0] write_entry;
  logic [15:0] write_row;
  logic [15:0] write_band;
  logic [15:0] write_last;
  logic [15:0] write_end;
  logic        merge_row_end;
  logic        merge_frame_end;
  logic        drop_empty_frame;
  logic        merged;
  logic        accept;

  assign tail_select = {write_select_q[0], write_select_q[15:1]};
  assign empty = used_q == 5'd0;
  assign load = ~empty & (~queue_valid | queue_pop);
  assign head = memory_q[read_pointer_q];

  assign push_peak = push_valid & (push_kind == KIND_PEAK);
  assign push_marker = push_valid & (push_kind != KIND_PEAK);

  // MARKER FIELDS
  // Markers carry the band that they open in u, row ends whether their row queued a peak, and
  // whether row 1023 has ended.
  function automatic logic [14:0] row_end_fields(input logic [9:0] row, input logic peak_since_marker);
    logic opens_band;
    opens_band = row[3:0] == 4'hF && row[9:4] != 6'h3F;
    return {6'd0, row == 10'h3FF, ~peak_since_marker, opens_band, row[9:4] + 6'd1};
  endfunction

  // TWO-ITEM PUSHES
  // With push_first the push holds a frame start (of push_row) before a peak of row 0, or a row
  // end (of push_row) before the frame end. The first item is taken as a push of its own, and
  // the second as one in the same cycle after it, so both merge as they would one cycle apart.
  assign first_valid = push_valid & push_first;
  assign first_row_end = push_kind == KIND_FRAME_END;
  assign second_row = !push_first ? push_row : first_row_end ? push_row + 10'd1 : 10'd0;

  always_comb begin
    first_item = '{kind: KIND_FRAME_START, row: push_row, u: {8'd0, 1'b1, 6'd0}, truncated: 1'b0};
    if (first_row_end) begin
      first_item.kind = KIND_ROW_END;
      first_item.u = row_end_fields(push_row, peak_since_marker_q);
    end
  end

  assign first_merge = first_valid && first_row_end && used_q >= 5'd2 &&
                       ((tail_kind_q == KIND_ROW_END && tail_empty_q) || tail_kind_q == KIND_FRAME_START);
  assign first_accept = first_valid & ~first_merge & ~used_q[4];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      first_write_entry[i] = first_accept && write_select_q[i];
      first_write_row[i] = first_write_entry[i] || (first_merge && tail_kind_q == KIND_ROW_END && tail_select[i]);
      first_write_band[i] = first_write_entry[i] || (first_merge && first_item.u[MARKER_OPENS_BIT] && tail_select[i]);
      first_write_last[i] = first_write_entry[i] || (first_merge && tail_select[i]);
    end
  end

  always_comb begin
    used_between = used_q + 5'(first_accept);
    select_between = write_select_q;
    tail_select_between = tail_select;
    tail_kind_between = tail_kind_q;
    tail_empty_between = tail_empty_q;
    before_tail_kind_between = before_tail_kind_q;
    third_tail_kind_between = third_tail_kind_q;
    peak_since_marker_between = first_valid ? 1'b0 : peak_since_marker_q;
    if (first_accept) begin
      select_between = {write_select_q[14:0], write_select_q[15]};
      tail_select_between = write_select_q;
      tail_kind_between = first_item.kind;
      tail_empty_between = first_item.u[MARKER_EMPTY_BIT];
      before_tail_kind_between = tail_kind_q;
      third_tail_kind_between = before_tail_kind_q;
    end
  end

  always_comb begin
    push_item = '{kind: push_kind, row: second_row, u: push_u, truncated: push_truncated};
    case (push_kind)
      KIND_ROW_END: push_item.u = row_end_fields(second_row, peak_since_marker_between);
      KIND_FRAME_START: push_item.u = {8'd0, 1'b1, 6'd0};
      KIND_FRAME_END: push_item.u = '0;
      default: begin
      end
    endcase
  end

  // MARKER MERGES
  // A marker that follows an empty row or an empty frame is merged into the entries before it,
  // so markers at any line and frame rate take a bounded number of entries. The merged entries
  // leave the tester, scorer and linker in the state that the separate markers would. A merge
  // writes only the fields that change, from the pushed item.
  assign tail_stays = used_between >= 5'd2;
  assign merge_row_end = push_valid && push_kind == KIND_ROW_END && tail_stays &&
                         ((tail_kind_between == KIND_ROW_END && tail_empty_between) ||
                          tail_kind_between == KIND_FRAME_START);
  assign merge_frame_end = push_valid && push_kind == KIND_FRAME_END && tail_stays &&
                           tail_kind_between == KIND_ROW_END && tail_empty_between;
  assign drop_empty_frame = push_valid && push_kind == KIND_FRAME_END && used_between >= 5'd3 &&
                            tail_kind_between == KIND_FRAME_START && before_tail_kind_between == KIND_FRAME_END &&
                            third_tail_kind_between == KIND_FRAME_START;
  assign merged = merge_row_end | merge_frame_end | drop_empty_frame;
  assign accept = push_valid & ~merged & (push_peak ? used_between <= PEAK_LIMIT : ~used_between[4]);

  // Each field has one write enable an entry for each item, and the second item's wins
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      write_entry[i] = accept && select_between[i];
      write_row[i] = write_entry[i] ||
                     (((merge_row_end && tail_kind_between == KIND_ROW_END) || merge_frame_end) &&
                      tail_select_between[i]);
      write_band[i] = write_entry[i] || (merge_row_end && push_item.u[MARKER_OPENS_BIT] && tail_select_between[i]);
      write_last[i] = write_entry[i] || (merge_row_end && tail_select_between[i]);
      write_end[i] = write_entry[i] || (merge_frame_end && tail_select_between[i]);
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
        if (write_entry[i]) begin
          memory_q[i].u[14:MARKER_LAST_ROW_BIT+1] <= push_item.u[14:MARKER_LAST_ROW_BIT+1];
          memory_q[i].u[MARKER_EMPTY_BIT] <= push_item.u[MARKER_EMPTY_BIT];
        end else if (first_write_entry[i]) begin
          memory_q[i].u[14:MARKER_LAST_ROW_BIT+1] <= first_item.u[14:MARKER_LAST_ROW_BIT+1];
          memory_q[i].u[MARKER_EMPTY_BIT] <= first_item.u[MARKER_EMPTY_BIT];
        end
        if (write_row[i]) begin
          memory_q[i].row <= push_item.row;
        end else if (first_write_row[i]) begin
          memory_q[i].row <= first_item.row;
        end
        if (write_band[i]) begin
          memory_q[i].u[MARKER_OPENS_BIT:0] <= push_item.u[MARKER_OPENS_BIT:0];
        end else if (first_write_band[i]) begin
          memory_q[i].u[MARKER_OPENS_BIT:0] <= first_item.u[MARKER_OPENS_BIT:0];
        end
        if (write_last[i]) begin
          memory_q[i].u[MARKER_LAST_ROW_BIT] <= push_item.u[MARKER_LAST_ROW_BIT];
        end else if (first_write_last[i]) begin
          memory_q[i].u[MARKER_LAST_ROW_BIT] <= first_item.u[MARKER_LAST_ROW_BIT];
        end
        if (write_end[i]) begin
          memory_q[i].kind <= push_item.kind;
          memory_q[i].truncated <= push_item.truncated;
        end else if (first_write_entry[i]) begin
          memory_q[i].kind <= first_item.kind;
          memory_q[i].truncated <= first_item.truncated;
        end
      end

      // The dropped frame start leaves a frame end behind a frame start at the tail. The kind
      // before them is not needed again until two more entries have been written.
      write_select_q <= select_between;
      tail_kind_q <= tail_kind_between;
      tail_empty_q <= tail_empty_between;
      before_tail_kind_q <= before_tail_kind_between;
      third_tail_kind_q <= third_tail_kind_between;
      if (accept) begin
        write_select_q <= {select_between[14:0], select_between[15]};
        tail_kind_q <= push_kind;
        tail_empty_q <= push_item.u[MARKER_EMPTY_BIT];
        before_tail_kind_q <= tail_kind_between;
        third_tail_kind_q <= before_tail_kind_between;
      end else if (merge_frame_end) begin
        tail_kind_q <= KIND_FRAME_END;
      end else if (drop_empty_frame) begin
        write_select_q <= tail_select_between;
        tail_kind_q <= KIND_FRAME_END;
        tail_empty_q <= 1'b0;
        before_tail_kind_q <= KIND_FRAME_START;
        third_tail_kind_q <= KIND_PEAK;
      end
      used_q <= used_between + 5'(accept) - 5'(drop_empty_frame) - 5'(load);

      peak_since_marker_q <= peak_since_marker_between;
      if (push_marker) begin
        peak_since_marker_q <= 1'b0;
      end else if (push_peak && accept) begin
        peak_since_marker_q <= 1'b1;
      end

      peak_refused <= push_peak & ~accept;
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
      markers_never_refused: assert (!(push_marker && !accept && !merged));
      first_markers_never_refused: assert (!(first_valid && !first_accept && !first_merge));
      merges_keep_tail: assert (!((merge_row_end || merge_frame_end) && load && used_between == 5'd1));
      used_in_range: assert (used_q <= 5'd16);
      one_write_select: assert (write_select_q != 16'd0 && (write_select_q & (write_select_q - 16'd1)) == 16'd0);
    end
  end

endmodule
