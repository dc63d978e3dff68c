// Segment linker with the union-find segment table and its port A sequencer.
module ple_segment_linker
  import ple_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        score_valid,
  input  logic [1:0]  score_kind,
  input  logic [9:0]  score_row,
  input  logic [14:0] score_u,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        score_truncated,     // frame accounting is done upstream
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        score_best1_valid,
  input  logic [3:0]  score_best1_plane,
  input  logic [15:0] score_best1_w,
  input  logic        score_best2_valid,
  input  logic [3:0]  score_best2_plane,
  input  logic [15:0] score_best2_w,
  output logic        link_room,

  input  logic [5:0]  cfg_vote_margin,
  output logic        count_id_exhausted,
  output logic        count_row_dropped,

  output logic        claim_valid,
  output logic [9:0]  claim_row,
  output logic        claim_gap,
  output logic        claim_frame_start,
  output logic        store_valid,
  output logic [4:0]  store_slot,
  output logic [3:0]  store_index,
  output logic [63:0] store_entry,
  output logic        release_valid,
  output logic        release_provisional,
  input  logic        held_valid,
  input  logic [9:0]  held_row,
  input  logic [31:0] slot_occupied,
  input  logic [4:0]  claim_slot,

  input  logic        find_valid,
  input  logic [7:0]  find_id,
  output logic        find_done,
  output logic [3:0]  find_label,
  output logic [5:0]  find_count,
  input  logic        deref_valid,
  input  logic [7:0]  deref_id,
  output logic        deref_ready
);

  // TABLE WORD FIELDS
  localparam int PARENT_MSB = 31;
  localparam int PARENT_LSB = 24;
  localparam int LABEL_MSB = 23;
  localparam int LABEL_LSB = 20;
  localparam int COUNT_MSB = 19;
  localparam int COUNT_LSB = 14;
  localparam int CLOSED_BIT = 13;
  localparam int RESOLVED_BIT = 12;
  localparam int REFS_MSB = 11;
  localparam int REFS_LSB = 2;

  // SEQUENCER OPERATIONS
  localparam logic [3:0] OP_NONE = 4'd0;
  localparam logic [3:0] OP_JOIN = 4'd1;
  localparam logic [3:0] OP_MERGE_X = 4'd2;
  localparam logic [3:0] OP_MERGE_Y = 4'd3;
  localparam logic [3:0] OP_NEW = 4'd4;
  localparam logic [3:0] OP_ALONE = 4'd5;
  localparam logic [3:0] OP_CLOSE = 4'd6;
  localparam logic [3:0] OP_FREEZE = 4'd7;
  localparam logic [3:0] OP_DEREF = 4'd8;

  // MATCH RESULTS
  localparam logic [1:0] MATCH_NONE = 2'd0;
  localparam logic [1:0] MATCH_JOIN = 2'd1;
  localparam logic [1:0] MATCH_MERGE = 2'd2;

  // LINKER STATES
  localparam logic [2:0] ST_RUN = 3'd0;
  localparam logic [2:0] ST_DRAIN = 3'd1;
  localparam logic [2:0] ST_CLOSE = 3'd2;
  localparam logic [2:0] ST_SETTLE = 3'd3;
  localparam logic [2:0] ST_VISIT = 3'd4;
  localparam logic [2:0] ST_FREEZE = 3'd5;
  localparam logic [2:0] ST_FINISH = 3'd6;

  typedef struct packed {
    logic [1:0]  kind;
    logic [9:0]  row;
    logic [14:0] u;
    logic        best1_valid;
    logic [3:0]  best1_plane;
    logic [15:0] best1_w;
    logic [3:0]  best2_plane;        // equal to best1_plane when best2 is absent
    logic [15:0] best2_w;
  } item_t;

  typedef struct packed {
    logic [3:0]  index;
    logic [3:0]  cur_index;
    logic [14:0] u;
    logic        best1_valid;
    logic [3:0]  best1_plane;
    logic [15:0] best1_w;
    logic [3:0]  best2_plane;        // equal to best1_plane when best2 is absent
    logic [15:0] best2_w;
    logic [7:0]  x_id;
    logic [9:0]  first_row_x;
    logic [9:0]  first_row_y;
    logic        new_resolved;
  } context_t;

  function automatic logic [9:0] vote_step(input logic [3:0] label, input logic [5:0] count, input logic [3:0] plane);
    logic [9:0] result;
    if (count == 6'd0) begin
      result = {plane, 6'd1};
    end else if (label == plane) begin
      result = {label, (count == 6'd63) ? count : count + 6'd1};
    end else begin
      result = {label, count - 6'd1};
    end
    return result;
  endfunction

  // INPUT FIFO
  // The tester pops while its one-cycle-old copy of link_room is 1, so the count is at most 5 then, and it keeps
  // at most 8 items in flight. The FIFO therefore never holds more than 5 + 7 + 1 = 13 items.
  localparam int FIFO_DEPTH = 13;
  localparam logic [4:0] ROOM_LIMIT = 5'd4;

  item_t       fifo_memory [FIFO_DEPTH];
  logic [3:0]  fifo_write_pointer;
  logic [3:0]  fifo_read_pointer;
  logic [4:0]  fifo_count;
  logic        fifo_pop;
  logic [4:0]  fifo_count_next;
  item_t       fifo_input;

  assign fifo_input = '{kind: score_kind, row: score_row, u: score_u,
                        best1_valid: score_best1_valid, best1_plane: score_best1_plane, best1_w: score_best1_w,
                        best2_plane: score_best2_valid ? score_best2_plane : score_best1_plane,
                        best2_w: score_best2_w};
  assign fifo_count_next = fifo_count + {4'd0, score_valid} - {4'd0, fifo_pop};

  always_ff @(posedge clk) begin
    if (score_valid) begin
      fifo_memory[fifo_write_pointer] <= fifo_input;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
      link_room <= 1'b0;
    end else begin
      if (score_valid) begin
        fifo_write_pointer <= (fifo_write_pointer == 4'(FIFO_DEPTH - 1)) ? 4'd0 : fifo_write_pointer + 4'd1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= (fifo_read_pointer == 4'(FIFO_DEPTH - 1)) ? 4'd0 : fifo_read_pointer + 4'd1;
      end
      fifo_count <= fifo_count_next;
      link_room <= (fifo_count_next <= ROOM_LIMIT);
    end
  end

  // ROW REGISTERS
  logic [15:0] prev_valid;
  logic [14:0] prev_u [16];
  logic [7:0]  prev_root [16];
  logic [9:0]  prev_first_row [16];
  logic [15:0] cur_valid;
  logic [14:0] cur_u [16];
  logic [7:0]  cur_root [16];
  logic [9:0]  cur_first_row [16];
  logic [15:0] cur_resolved;
  logic [4:0]  cur_count;
  logic [4:0]  store_count;

  // ITEM AND MATCH STAGES
  item_t       item;
  logic        item_valid;
  logic        item_done;
  logic        row_open;
  logic        row_drop;
  logic        gap_pending;
  logic        frame_start_pending;
  logic [4:0]  row_slot;
  logic [2:0]  state;
  logic [1:0]  settle_count;
  logic        marker_frame_end;
  logic        marker_frame_start;
  logic [9:0]  marker_row;
  logic        claim_step;

  logic        match_valid;
  logic [1:0]  match_kind;
  logic [7:0]  match_x;
  logic [7:0]  match_y;
  logic [9:0]  match_first_row_x;
  logic [9:0]  match_first_row_y;
  /* verilator lint_off UNUSEDSIGNAL */
  item_t       match_item;               // the kind is always a peak here
  /* verilator lint_on UNUSEDSIGNAL */
  logic        match_load;

  logic [15:0] hit;
  logic        hit_ready;
  logic        hit_first_found;
  logic        hit_second_found;
  logic [3:0]  hit_first;
  logic [3:0]  hit_second;
  logic [15:0] distance_ok;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [15:0] difference;
      difference = {1'b0, item.u} - {1'b0, prev_u[i]};
      distance_ok[i] = difference[15] ? (difference >= 16'hffe0) : (difference <= 16'd32);
    end
  end

  // The match vector is registered, so a peak is matched one cycle after it is loaded or prev changes.
  always_ff @(posedge clk) begin
    hit <= prev_valid & distance_ok;
  end

  always_comb begin
    hit_first_found = 1'b0;
    hit_second_found = 1'b0;
    hit_first = '0;
    hit_second = '0;
    for (int i = 0; i < 16; i++) begin
      if (hit[i] && hit_first_found && !hit_second_found) begin
        hit_second_found = 1'b1;
        hit_second = 4'(i);
      end
      if (hit[i] && !hit_first_found) begin
        hit_first_found = 1'b1;
        hit_first = 4'(i);
      end
    end
  end

  // SEQUENCER PIPELINE REGISTERS
  logic        a_enable_q;
  logic        a_write_q;
  logic [7:0]  a_address_q;
  logic [31:0] a_write_data_q;
  logic [31:0] a_read_data;
  logic [31:0] a_read_data_q;
  logic [3:0]  issue_op;
  logic [7:0]  issue_id;
  context_t    issue_context;
  logic [3:0]  read_op;
  logic [7:0]  read_id;
  context_t    read_context;
  logic [3:0]  compare_op;
  logic [7:0]  compare_id;
  context_t    compare_context;
  logic        last_write_valid;
  logic [7:0]  last_write_address;
  logic [31:0] last_write_data;
  logic        last_write_hit;            // the last write is to compare_id
  logic [31:0] merge_x_word;
  logic        second_write_valid;
  logic [7:0]  second_write_address;
  logic [31:0] second_write_data;
  logic        merge_y_valid;
  logic        chain_valid;
  logic [7:0]  chain_id;

  // COMPLETION REGISTERS
  logic        completion_valid;
  logic        completion_entry;
  logic        completion_merged;
  logic        completion_merge_op;
  logic [7:0]  completion_segment;
  logic [7:0]  completion_child;
  logic        completion_resolved;
  logic [9:0]  completion_first_row;
  logic [3:0]  completion_cur_index;
  logic [14:0] completion_u;

  // FREE MAP
  logic [255:0] free_map;
  logic [255:0] free_view;                // free_map with the pending free applied
  logic         release_pending;
  logic [7:0]   release_id;
  logic [7:0]   free_id_q;
  logic         free_id_valid_q;
  logic         allocation_block;
  logic [7:0]   lowest_free;
  logic         lowest_free_valid;
  logic [15:0]  group_any;
  logic [3:0]   group_low [16];

  // A free from the compare stage is registered and reaches free_map one cycle later, to keep the compare
  // logic off the 256 map enables. The search sees it at once through free_view, so ids are allocated as if
  // the map had been written directly.
  always_comb begin
    free_view = free_map;
    for (int i = 1; i < 256; i++) begin
      if (release_pending && release_id == 8'(i)) begin
        free_view[i] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |free_view[16*g +: 16];
      group_low[g] = '0;
      for (int i = 15; i >= 0; i--) begin
        if (free_view[16*g + i]) begin
          group_low[g] = 4'(i);
        end
      end
    end
    lowest_free = '0;
    lowest_free_valid = |group_any;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        lowest_free = {4'(g), group_low[g]};
      end
    end
  end

  // DEREFERENCE QUEUE
  logic [7:0]  deref_memory [4];
  logic [1:0]  deref_write_pointer;
  logic [1:0]  deref_read_pointer;
  logic [2:0]  deref_count;
  logic        deref_pop;

  always_ff @(posedge clk) begin
    if (deref_valid) begin
      deref_memory[deref_write_pointer] <= deref_id;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deref_write_pointer <= '0;
      deref_read_pointer <= '0;
      deref_count <= '0;
      deref_ready <= 1'b0;
    end else begin
      if (deref_valid) begin
        deref_write_pointer <= deref_write_pointer + 2'd1;
      end
      if (deref_pop) begin
        deref_read_pointer <= deref_read_pointer + 2'd1;
      end
      deref_count <= deref_count + {2'd0, deref_valid} - {2'd0, deref_pop};
      deref_ready <= (deref_count + {2'd0, deref_valid} - {2'd0, deref_pop}) <= 3'd2;
    end
  end

  // COMPARE STAGE
  // The read data is the table as it was before the two writes issued since the read, so both are forwarded.
  logic [31:0] compare_word;
  logic [31:0] merge_x_current;
  logic        compare_write_valid;
  logic [7:0]  compare_write_address;
  logic [31:0] compare_write_data;
  logic        compare_second_valid;
  logic [7:0]  compare_second_address;
  logic [31:0] compare_second_data;
  logic        compare_free_valid;
  logic [7:0]  compare_free_id;
  logic        compare_chain_valid;
  logic [7:0]  compare_chain_id;
  logic        compare_completion;
  logic        compare_entry;
  logic        compare_merged;
  logic [7:0]  compare_segment;
  logic [7:0]  compare_child;
  logic        compare_resolved;
  logic [9:0]  compare_first_row;

  always_comb begin
    if (a_enable_q && a_write_q && a_address_q == compare_id) begin
      compare_word = a_write_data_q;
    end else if (last_write_hit) begin
      compare_word = last_write_data;
    end else begin
      compare_word = a_read_data_q;
    end
    if (a_enable_q && a_write_q && a_address_q == compare_context.x_id) begin
      merge_x_current = a_write_data_q;
    end else begin
      merge_x_current = merge_x_word;
    end
  end

  always_comb begin
    logic [3:0]  label;
    logic [5:0]  count;
    logic        resolved;
    logic [9:0]  refs;
    logic [9:0]  vote;
    logic [31:0] x_word;
    logic [31:0] y_word;
    logic [31:0] parent_word;
    logic [31:0] child_word;
    logic [7:0]  parent_id;
    logic [7:0]  child_id;
    logic        y_parent;
    logic [6:0]  count_sum;

    compare_write_valid = 1'b0;
    compare_write_address = compare_id;
    compare_write_data = compare_word;
    compare_second_valid = 1'b0;
    compare_second_address = compare_id;
    compare_second_data = compare_word;
    compare_free_valid = 1'b0;
    compare_free_id = compare_id;
    compare_chain_valid = 1'b0;
    compare_chain_id = compare_word[PARENT_MSB:PARENT_LSB];
    compare_completion = 1'b0;
    compare_entry = 1'b0;
    compare_merged = 1'b0;
    compare_segment = compare_id;
    compare_child = compare_id;
    compare_resolved = compare_word[RESOLVED_BIT];
    compare_first_row = compare_context.first_row_x;

    label = compare_word[LABEL_MSB:LABEL_LSB];
    count = compare_word[COUNT_MSB:COUNT_LSB];
    resolved = compare_word[RESOLVED_BIT];
    refs = compare_word[REFS_MSB:REFS_LSB];
    vote = {label, count};
    x_word = merge_x_current;
    y_word = compare_word;
    parent_word = x_word;
    child_word = y_word;
    parent_id = compare_context.x_id;
    child_id = compare_id;
    y_parent = 1'b0;
    count_sum = '0;

    case (compare_op)
      OP_JOIN: begin
        if (!resolved && compare_context.best1_valid) begin
          vote = vote_step(label, count, compare_context.best1_plane);
          resolved = (vote[5:0] >= cfg_vote_margin);
        end
        compare_write_valid = 1'b1;
        compare_write_data = {compare_id, vote, compare_word[CLOSED_BIT], resolved, refs + 10'd1, 2'b00};
        compare_completion = 1'b1;
        compare_entry = 1'b1;
        compare_resolved = resolved;
      end

      OP_MERGE_Y: begin
        compare_completion = 1'b1;
        compare_entry = 1'b1;
        if (x_word[RESOLVED_BIT] && y_word[RESOLVED_BIT]) begin
          // Two resolved roots stay apart and the peak joins X. A resolved root that became a child would hand its
          // unsent peaks the parent's vote, which may be a count of 0, and their label would then depend on when
          // the output stage finds them.
          compare_write_valid = 1'b1;
          compare_write_address = compare_context.x_id;
          compare_write_data = {x_word[31:REFS_LSB+10], x_word[REFS_MSB:REFS_LSB] + 10'd1, 2'b00};
          compare_segment = compare_context.x_id;
          compare_resolved = 1'b1;
        end else begin
          y_parent = y_word[RESOLVED_BIT] && !x_word[RESOLVED_BIT];
          parent_word = y_parent ? y_word : x_word;
          child_word = y_parent ? x_word : y_word;
          parent_id = y_parent ? compare_id : compare_context.x_id;
          child_id = y_parent ? compare_context.x_id : compare_id;
          resolved = parent_word[RESOLVED_BIT];
          vote = parent_word[LABEL_MSB:COUNT_LSB];
          if (!resolved) begin
            if (x_word[LABEL_MSB:LABEL_LSB] == y_word[LABEL_MSB:LABEL_LSB]) begin
              count_sum = {1'b0, x_word[COUNT_MSB:COUNT_LSB]} + {1'b0, y_word[COUNT_MSB:COUNT_LSB]};
              vote = {x_word[LABEL_MSB:LABEL_LSB], count_sum[6] ? 6'd63 : count_sum[5:0]};
            end else if (x_word[COUNT_MSB:COUNT_LSB] >= y_word[COUNT_MSB:COUNT_LSB]) begin
              vote = {x_word[LABEL_MSB:LABEL_LSB], x_word[COUNT_MSB:COUNT_LSB] - y_word[COUNT_MSB:COUNT_LSB]};
            end else begin
              vote = {y_word[LABEL_MSB:LABEL_LSB], y_word[COUNT_MSB:COUNT_LSB] - x_word[COUNT_MSB:COUNT_LSB]};
            end
            resolved = (vote[5:0] >= cfg_vote_margin);
          end
          if (!resolved && compare_context.best1_valid) begin
            vote = vote_step(vote[9:6], vote[5:0], compare_context.best1_plane);
            resolved = (vote[5:0] >= cfg_vote_margin);
          end
          // The parent takes a reference for the peak and one for the child. The child is unresolved, so its
          // peak in the previous row is still held, and the child is freed when its last reference is released.
          refs = parent_word[REFS_MSB:REFS_LSB] + 10'd2;
          compare_write_valid = 1'b1;
          compare_write_address = parent_id;
          compare_write_data = {parent_id, vote, parent_word[CLOSED_BIT], resolved, refs, 2'b00};
          compare_second_valid = 1'b1;
          compare_second_address = child_id;
          compare_second_data = {parent_id, child_word[LABEL_MSB:LABEL_LSB], child_word[COUNT_MSB:COUNT_LSB], 1'b1,
                                 child_word[RESOLVED_BIT], child_word[REFS_MSB:REFS_LSB], 2'b00};
          compare_merged = 1'b1;
          compare_segment = parent_id;
          compare_child = child_id;
          compare_resolved = resolved;
          compare_first_row = (compare_context.first_row_y < compare_context.first_row_x) ?
                              compare_context.first_row_y : compare_context.first_row_x;
        end
      end

      OP_NEW: begin
        compare_completion = 1'b1;
        compare_entry = 1'b1;
        compare_resolved = compare_context.new_resolved;
      end

      OP_ALONE: begin
        compare_completion = 1'b1;
        compare_segment = 8'd0;
      end

      OP_CLOSE: begin
        compare_write_valid = 1'b1;
        compare_write_data = {compare_word[31:CLOSED_BIT+1], 2'b11, compare_word[REFS_MSB:0]};
        compare_free_valid = (refs == 10'd0);
      end

      OP_FREEZE: begin
        compare_write_valid = 1'b1;
        compare_write_data = {compare_word[31:RESOLVED_BIT+1], 1'b1, compare_word[RESOLVED_BIT-1:0]};
      end

      OP_DEREF: begin
        compare_write_valid = 1'b1;
        compare_write_data = {compare_word[31:REFS_LSB+10], refs - 10'd1, 2'b00};
        compare_free_valid = compare_word[CLOSED_BIT] && (refs == 10'd1);
        compare_chain_valid = compare_free_valid && (compare_word[PARENT_MSB:PARENT_LSB] != compare_id);
      end

      default: begin
      end
    endcase
  end

  // LINKER REQUEST
  logic        request_valid;
  logic [3:0]  request_op;
  logic [7:0]  request_id;
  logic [31:0] request_data;
  context_t    request_context;
  logic        request_accept;
  logic        request_exhausted;
  logic        close_request;
  logic [7:0]  close_id;
  logic        freeze_request;
  logic [7:0]  freeze_id;
  logic        new_resolved;

  assign new_resolved = ({5'd0, match_item.best1_valid} >= cfg_vote_margin);

  always_comb begin
    request_valid = 1'b0;
    request_op = OP_NONE;
    request_id = match_x;
    request_data = '0;
    request_exhausted = 1'b0;
    request_context.index = store_count[3:0];
    request_context.cur_index = cur_count[3:0];
    request_context.u = match_item.u;
    request_context.best1_valid = match_item.best1_valid;
    request_context.best1_plane = match_item.best1_plane;
    request_context.best1_w = match_item.best1_w;
    request_context.best2_plane = match_item.best2_plane;
    request_context.best2_w = match_item.best2_w;
    request_context.x_id = match_x;
    request_context.first_row_x = match_first_row_x;
    request_context.first_row_y = match_first_row_y;
    request_context.new_resolved = new_resolved;
    if (match_valid) begin
      case (match_kind)
        MATCH_JOIN: begin
          request_valid = 1'b1;
          request_op = OP_JOIN;
        end
        MATCH_MERGE: begin
          request_valid = 1'b1;
          request_op = OP_MERGE_X;
        end
        default: begin
          request_valid = !allocation_block;
          request_id = free_id_q;
          request_context.x_id = free_id_q;
          request_context.first_row_x = match_item.row;
          if (free_id_valid_q) begin
            request_op = OP_NEW;
            request_data = {free_id_q, match_item.best1_valid ? match_item.best1_plane : 4'd0,
                            {5'd0, match_item.best1_valid}, 1'b0, new_resolved, 10'd1, 2'b00};
          end else begin
            request_op = OP_ALONE;
            request_exhausted = 1'b1;
          end
        end
      endcase
    end else if (close_request) begin
      request_valid = 1'b1;
      request_op = OP_CLOSE;
      request_id = close_id;
    end else if (freeze_request) begin
      request_valid = 1'b1;
      request_op = OP_FREEZE;
      request_id = freeze_id;
    end
  end

  // MERGE Y CONTEXT
  // No match is loaded while a merge is in flight, so the match registers still hold the merging peak. Only the
  // two counters have moved on, by one each.
  context_t merge_y_context;

  always_comb begin
    merge_y_context = request_context;
    merge_y_context.index = store_count[3:0] - 4'd1;
    merge_y_context.cur_index = cur_count[3:0] - 4'd1;
  end

  // PORT A ARBITER
  // Priority: the compare stage's write, a merge's second write and Y read, a dereference chain, the linker, the
  // output stage's reference releases. The slot after a merge's Y read stays free because its write slot is taken.
  logic        next_enable;
  logic        next_write;
  logic [7:0]  next_address;
  logic [31:0] next_data;
  logic [3:0]  next_op;
  logic [7:0]  next_id;
  context_t    next_context;
  logic        take_second;
  logic        take_y;
  logic        take_chain;
  logic        read_writes;
  logic        deref_busy;
  logic        merge_ok;

  assign read_writes = (read_op == OP_JOIN) || (read_op == OP_MERGE_Y) || (read_op == OP_CLOSE) ||
                       (read_op == OP_FREEZE) || (read_op == OP_DEREF);
  assign merge_ok = !read_writes;
  assign deref_busy = chain_valid || (issue_op == OP_DEREF) || (read_op == OP_DEREF) || (compare_op == OP_DEREF);

  always_comb begin
    next_enable = 1'b0;
    next_write = 1'b0;
    next_address = request_id;
    next_data = request_data;
    next_op = OP_NONE;
    next_id = request_id;
    next_context = request_context;
    take_second = 1'b0;
    take_y = 1'b0;
    take_chain = 1'b0;
    request_accept = 1'b0;
    deref_pop = 1'b0;
    if (compare_write_valid) begin
      next_enable = 1'b1;
      next_write = 1'b1;
      next_address = compare_write_address;
      next_data = compare_write_data;
    end else if (second_write_valid) begin
      next_enable = 1'b1;
      next_write = 1'b1;
      next_address = second_write_address;
      next_data = second_write_data;
      take_second = 1'b1;
    end else if (merge_y_valid) begin
      next_enable = 1'b1;
      next_address = match_y;
      next_op = OP_MERGE_Y;
      next_id = match_y;
      next_context = merge_y_context;
      take_y = 1'b1;
    end else if (read_op == OP_MERGE_X) begin
      next_enable = 1'b0;
    end else if (chain_valid) begin
      next_enable = 1'b1;
      next_address = chain_id;
      next_op = OP_DEREF;
      next_id = chain_id;
      take_chain = 1'b1;
    end else if (request_valid && (request_op != OP_MERGE_X || merge_ok)) begin
      request_accept = 1'b1;
      next_op = request_op;
      next_enable = (request_op != OP_ALONE);
      next_write = (request_op == OP_NEW);
    end else if (deref_count != 3'd0 && !deref_busy) begin
      deref_pop = 1'b1;
      next_enable = 1'b1;
      next_address = deref_memory[deref_read_pointer];
      next_op = OP_DEREF;
      next_id = deref_memory[deref_read_pointer];
    end
  end

  // SEGMENT TABLE
  logic        b_enable_q;
  logic [7:0]  b_address_q;
  logic [31:0] b_read_data;

  ple_sram_2p_256x32 u_segment_table (
    .clk          (clk),
    .test_mode    (test_mode),
    .a_enable     (a_enable_q),
    .a_write      (a_write_q),
    .a_read       (a_enable_q && !a_write_q),
    .a_address    (a_address_q),
    .a_write_data (a_write_data_q),
    .a_write_mask ({32{1'b1}}),
    .a_read_data  (a_read_data),
    .b_enable     (b_enable_q),
    .b_read       (b_enable_q),
    .b_address    (b_address_q),
    .b_read_data  (b_read_data)
  );

  // SEQUENCER REGISTERS
  always_ff @(posedge clk) begin
    a_read_data_q <= a_read_data;
    issue_context <= next_context;
    read_context <= issue_context;
    compare_context <= read_context;
    if (compare_op == OP_MERGE_X) begin
      merge_x_word <= compare_word;
    end
    if (compare_second_valid) begin
      second_write_address <= compare_second_address;
      second_write_data <= compare_second_data;
    end
    if (compare_chain_valid) begin
      chain_id <= compare_chain_id;
    end
    last_write_address <= a_address_q;
    last_write_data <= a_write_data_q;
    last_write_hit <= a_enable_q && a_write_q && a_address_q == read_id;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_enable_q <= 1'b0;
      a_write_q <= 1'b0;
      a_address_q <= '0;
      a_write_data_q <= '0;
      issue_op <= OP_NONE;
      issue_id <= '0;
      read_op <= OP_NONE;
      read_id <= '0;
      compare_op <= OP_NONE;
      compare_id <= '0;
      last_write_valid <= 1'b0;
      second_write_valid <= 1'b0;
      merge_y_valid <= 1'b0;
      chain_valid <= 1'b0;
    end else begin
      a_enable_q <= next_enable;
      a_write_q <= next_write;
      a_address_q <= next_address;
      a_write_data_q <= next_data;
      issue_op <= next_op;
      issue_id <= next_id;
      read_op <= issue_op;
      read_id <= issue_id;
      compare_op <= read_op;
      compare_id <= read_id;
      last_write_valid <= a_enable_q && a_write_q;
      if (compare_second_valid) begin
        second_write_valid <= 1'b1;
      end else if (take_second) begin
        second_write_valid <= 1'b0;
      end
      if (request_accept && request_op == OP_MERGE_X) begin
        merge_y_valid <= 1'b1;
      end else if (take_y) begin
        merge_y_valid <= 1'b0;
      end
      if (compare_chain_valid) begin
        chain_valid <= 1'b1;
      end else if (take_chain) begin
        chain_valid <= 1'b0;
      end
    end
  end

  // FREE MAP REGISTERS
  logic allocate;

  assign allocate = request_accept && request_op == OP_NEW;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= {{255{1'b1}}, 1'b0};
      release_pending <= 1'b0;
      release_id <= '0;
      free_id_q <= '0;
      free_id_valid_q <= 1'b0;
      allocation_block <= 1'b1;
    end else begin
      release_pending <= compare_free_valid;
      release_id <= compare_free_id;

      // Id 0 is written outside reset too, because a synthesis reader can leave a reset-only bit undriven.
      free_map[0] <= 1'b0;
      for (int i = 1; i < 256; i++) begin
        if (allocate && request_id == 8'(i)) begin
          free_map[i] <= 1'b0;
        end else if (release_pending && release_id == 8'(i)) begin
          free_map[i] <= 1'b1;
        end
      end
      free_id_q <= lowest_free;
      free_id_valid_q <= lowest_free_valid;
      allocation_block <= allocate;
    end
  end

  // COMPLETION
  always_ff @(posedge clk) begin
    completion_segment <= compare_segment;
    completion_child <= compare_child;
    completion_resolved <= compare_resolved;
    completion_first_row <= compare_first_row;
    completion_cur_index <= compare_context.cur_index;
    completion_u <= compare_context.u;
    store_index <= compare_context.index;
    store_entry <= {compare_context.u, compare_segment, compare_context.best1_valid, compare_context.best1_plane,
                    compare_context.best1_w, compare_context.best2_plane, compare_context.best2_w};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completion_valid <= 1'b0;
      completion_entry <= 1'b0;
      completion_merged <= 1'b0;
      completion_merge_op <= 1'b0;
      store_valid <= 1'b0;
      store_slot <= '0;
    end else begin
      completion_valid <= compare_completion;
      completion_entry <= compare_completion && compare_entry;
      completion_merged <= compare_completion && compare_merged;
      completion_merge_op <= (compare_op == OP_MERGE_Y);
      store_valid <= compare_completion;
      store_slot <= row_slot;
    end
  end

  // FIRST ROW OF THE OLDEST UNRESOLVED ROOT
  // A two-stage tree: the minimum of each group of four entries, then of the groups and r + 1. The result
  // lags the row registers by two cycles, which the settle wait before every visit covers.
  logic [10:0] group_oldest [4];
  logic [10:0] oldest_open_row;
  logic [10:0] oldest_open_q;

  function automatic logic [10:0] row_min(input logic [10:0] left, input logic [10:0] right);
    return (right < left) ? right : left;
  endfunction

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      logic [10:0] open_row [4];
      for (int k = 0; k < 4; k++) begin
        open_row[k] = (cur_valid[4*g + k] && !cur_resolved[4*g + k]) ? {1'b0, cur_first_row[4*g + k]} : 11'h7FF;
      end
      group_oldest[g] <= row_min(row_min(open_row[0], open_row[1]), row_min(open_row[2], open_row[3]));
    end
  end

  assign oldest_open_row = row_min({1'b0, marker_row} + 11'd1,
                                   row_min(row_min(group_oldest[0], group_oldest[1]),
                                           row_min(group_oldest[2], group_oldest[3])));

  // CLOSE AND FREEZE SELECTION
  // The next root to close or freeze is picked into registers, so a step is taken only when the pick is fresh,
  // two cycles after the mask or the resolved bits last changed.
  logic [31:0] close_mask;
  logic [7:0]  all_root [32];
  logic [4:0]  close_pick;
  logic [7:0]  close_pick_id;
  logic        close_pick_held;
  logic        close_held;
  logic        close_fresh;
  logic        close_step;
  logic [15:0] freeze_mask;
  logic [3:0]  freeze_pick;
  logic        freeze_any;
  logic        freeze_fresh;
  logic [9:0]  visit_row;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      all_root[i] = prev_root[i];
      all_root[16 + i] = cur_root[i];
    end
    close_pick = '0;
    for (int i = 31; i >= 0; i--) begin
      if (close_mask[i]) begin
        close_pick = 5'(i);
      end
    end
    close_pick_id = all_root[close_pick];

    // A previous-row root that a current entry still names stays open at a row end
    close_pick_held = 1'b0;
    for (int j = 0; j < 16; j++) begin
      if (cur_valid[j] && cur_root[j] == close_pick_id) begin
        close_pick_held = 1'b1;
      end
    end

    for (int i = 0; i < 16; i++) begin
      freeze_mask[i] = cur_valid[i] && !cur_resolved[i] && (cur_first_row[i] <= visit_row);
    end
    freeze_pick = '0;
    for (int i = 15; i >= 0; i--) begin
      if (freeze_mask[i]) begin
        freeze_pick = 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    close_id <= close_pick_id;
    close_held <= close_pick_held;
    freeze_id <= cur_root[freeze_pick];
    freeze_any <= (freeze_mask != 16'd0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_fresh <= 1'b0;
      freeze_fresh <= 1'b0;
    end else begin
      close_fresh <= (state == ST_CLOSE) && !close_step;
      freeze_fresh <= (state == ST_FREEZE) && !(freeze_request && request_accept);
    end
  end

  assign close_request = (state == ST_CLOSE) && close_fresh && (close_mask != 32'd0) &&
                         (marker_frame_end || !close_held);
  assign close_step = (state == ST_CLOSE) && close_fresh && (close_mask != 32'd0) &&
                      (request_accept || !close_request);
  assign freeze_request = (state == ST_FREEZE) && freeze_fresh && freeze_any;

  // LINKER CONTROL
  logic linker_busy;
  logic merge_busy;
  logic marker_item;

  assign linker_busy = match_valid || merge_y_valid || second_write_valid || completion_valid ||
                       (issue_op != OP_NONE && issue_op != OP_DEREF) ||
                       (read_op != OP_NONE && read_op != OP_DEREF) ||
                       (compare_op != OP_NONE && compare_op != OP_DEREF);
  assign merge_busy = (match_valid && match_kind == MATCH_MERGE) || merge_y_valid || second_write_valid ||
                      completion_merge_op ||
                      issue_op == OP_MERGE_X || issue_op == OP_MERGE_Y ||
                      read_op == OP_MERGE_X || read_op == OP_MERGE_Y ||
                      compare_op == OP_MERGE_X || compare_op == OP_MERGE_Y;
  assign marker_item = item_valid && item.kind != KIND_PEAK;
  assign claim_step = item_valid && item.kind == KIND_PEAK && state == ST_RUN && !row_open;
  assign match_load = item_valid && item.kind == KIND_PEAK && state == ST_RUN && row_open && !row_drop &&
                      hit_ready && !merge_busy && (!match_valid || request_accept);
  assign item_done = (item_valid && item.kind == KIND_PEAK && state == ST_RUN && row_open && row_drop) ||
                     match_load ||
                     (state == ST_FINISH);
  assign fifo_pop = (fifo_count != 5'd0) && (!item_valid || item_done);

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      item <= fifo_memory[fifo_read_pointer];
    end
    if (match_load) begin
      match_item <= item;
      match_x <= prev_root[hit_first];
      match_y <= prev_root[hit_second];
      match_first_row_x <= prev_first_row[hit_first];
      match_first_row_y <= prev_first_row[hit_second];
    end
    if (state == ST_RUN && marker_item && !match_valid) begin
      marker_frame_end <= (item.kind == KIND_FRAME_END);
      marker_frame_start <= (item.kind == KIND_FRAME_START);
      marker_row <= item.row;
    end
    if (state == ST_VISIT) begin
      visit_row <= held_row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
      hit_ready <= 1'b0;
      match_valid <= 1'b0;
      match_kind <= MATCH_NONE;
    end else begin
      hit_ready <= !fifo_pop && state != ST_FINISH;
      if (fifo_pop) begin
        item_valid <= 1'b1;
      end else if (item_done) begin
        item_valid <= 1'b0;
      end
      if (match_load) begin
        match_valid <= 1'b1;
        if (!hit_first_found) begin
          match_kind <= MATCH_NONE;
        end else if (!hit_second_found || prev_root[hit_first] == prev_root[hit_second]) begin
          match_kind <= MATCH_JOIN;
        end else begin
          match_kind <= MATCH_MERGE;
        end
      end else if (request_accept && match_valid) begin
        match_valid <= 1'b0;
      end
    end
  end

  // ROW END, FRAME END AND FRAME START
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_RUN;
      settle_count <= '0;
      close_mask <= '0;
      row_open <= 1'b0;
      row_drop <= 1'b0;
      gap_pending <= 1'b0;
      frame_start_pending <= 1'b0;
      row_slot <= '0;
      claim_valid <= 1'b0;
      claim_row <= '0;
      claim_gap <= 1'b0;
      claim_frame_start <= 1'b0;
      release_valid <= 1'b0;
      release_provisional <= 1'b0;
      count_row_dropped <= 1'b0;
      count_id_exhausted <= 1'b0;
      store_count <= '0;
    end else begin
      claim_valid <= 1'b0;
      release_valid <= 1'b0;
      release_provisional <= 1'b0;
      count_row_dropped <= 1'b0;
      count_id_exhausted <= request_accept && request_exhausted;
      if (request_accept && match_valid) begin
        store_count <= store_count + 5'd1;
      end

      case (state)
        ST_RUN: begin
          if (claim_step) begin
            row_open <= 1'b1;
            store_count <= '0;
            if (slot_occupied[claim_slot]) begin
              row_drop <= 1'b1;
              gap_pending <= 1'b1;
              count_row_dropped <= 1'b1;
            end else begin
              claim_valid <= 1'b1;
              claim_row <= item.row;
              claim_gap <= gap_pending;
              claim_frame_start <= frame_start_pending;
              gap_pending <= 1'b0;
              frame_start_pending <= 1'b0;
              row_slot <= claim_slot;
            end
          end else if (marker_item && !match_valid) begin
            state <= ST_DRAIN;
          end
        end

        ST_DRAIN: begin
          if (!linker_busy) begin
            if (marker_frame_start) begin
              frame_start_pending <= 1'b1;
              state <= ST_FINISH;
            end else begin
              close_mask <= marker_frame_end ? {cur_valid, prev_valid} : {16'd0, prev_valid};
              state <= ST_CLOSE;
            end
          end
        end

        ST_CLOSE: begin
          if (close_mask == 32'd0) begin
            settle_count <= 2'd2;
            state <= ST_SETTLE;
          end else if (close_step) begin
            for (int i = 0; i < 32; i++) begin
              if (all_root[i] == close_id) begin
                close_mask[i] <= 1'b0;
              end
            end
          end
        end

        // Released rows and frozen roots reach the held-row and oldest-row registers two cycles later.
        ST_SETTLE: begin
          if (settle_count == 2'd0) begin
            state <= ST_VISIT;
          end else begin
            settle_count <= settle_count - 2'd1;
          end
        end

        ST_VISIT: begin
          if (!held_valid) begin
            state <= ST_FINISH;
          end else if (marker_frame_end || {1'b0, held_row} < oldest_open_q) begin
            release_valid <= 1'b1;
            settle_count <= 2'd1;
            state <= ST_SETTLE;
          end else if ({1'b0, held_row} + 11'd30 <= {1'b0, marker_row}) begin
            state <= ST_FREEZE;
          end else begin
            state <= ST_FINISH;
          end
        end

        ST_FREEZE: begin
          if (freeze_fresh && !freeze_any) begin
            release_valid <= 1'b1;
            release_provisional <= 1'b1;
            settle_count <= 2'd1;
            state <= ST_SETTLE;
          end
        end

        ST_FINISH: begin
          row_open <= 1'b0;
          row_drop <= 1'b0;
          state <= ST_RUN;
        end

        default: begin
          state <= ST_RUN;
        end
      endcase
    end
  end

  // ROW REGISTER UPDATES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_valid <= '0;
      cur_valid <= '0;
      cur_resolved <= '0;
      cur_count <= '0;
      oldest_open_q <= '0;
      for (int i = 0; i < 16; i++) begin
        prev_u[i] <= '0;
        prev_root[i] <= '0;
        prev_first_row[i] <= '0;
        cur_u[i] <= '0;
        cur_root[i] <= '0;
        cur_first_row[i] <= '0;
      end
    end else begin
      oldest_open_q <= oldest_open_row;
      if (request_accept && match_valid && request_op != OP_ALONE) begin
        cur_count <= cur_count + 5'd1;
      end

      if (completion_valid) begin
        for (int i = 0; i < 16; i++) begin
          if (completion_merged && (prev_root[i] == completion_child || prev_root[i] == completion_segment)) begin
            prev_root[i] <= completion_segment;
            prev_first_row[i] <= completion_first_row;
          end
          if (completion_merged && (cur_root[i] == completion_child || cur_root[i] == completion_segment)) begin
            cur_root[i] <= completion_segment;
            cur_first_row[i] <= completion_first_row;
          end
          if (cur_root[i] == completion_child || cur_root[i] == completion_segment) begin
            if (completion_entry && completion_resolved) begin
              cur_resolved[i] <= 1'b1;
            end
          end
        end
        if (completion_entry) begin
          cur_valid[completion_cur_index] <= 1'b1;
          cur_u[completion_cur_index] <= completion_u;
          cur_root[completion_cur_index] <= completion_segment;
          cur_first_row[completion_cur_index] <= completion_first_row;
          cur_resolved[completion_cur_index] <= completion_resolved;
        end
      end

      if (freeze_request && request_accept) begin
        for (int i = 0; i < 16; i++) begin
          if (cur_valid[i] && cur_root[i] == freeze_id) begin
            cur_resolved[i] <= 1'b1;
          end
        end
      end

      if (state == ST_FINISH) begin
        cur_valid <= '0;
        cur_resolved <= '0;
        cur_count <= '0;
        if (marker_frame_end || marker_frame_start) begin
          prev_valid <= '0;
        end else begin
          prev_valid <= cur_valid;
          prev_u <= cur_u;
          prev_root <= cur_root;
          prev_first_row <= cur_first_row;
        end
      end
    end
  end

  // PORT B FINDS
  // Port B stays off in a cycle where port A writes the same id, and the word comes from port A's write instead.
  logic        find_hop;
  logic        find_read;
  logic        find_capture;
  logic        find_forward_valid;
  logic [31:0] find_forward_data;
  logic        find_forward_valid_2;
  logic [31:0] find_forward_data_2;
  logic [31:0] b_read_data_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] find_current;             // flags and references are not needed by a find
  /* verilator lint_on UNUSEDSIGNAL */
  logic        find_next;
  logic [7:0]  find_next_id;
  logic        find_conflict;

  assign find_current = find_forward_valid_2 ? find_forward_data_2 : b_read_data_q;
  assign find_next = find_valid || (find_hop && find_current[PARENT_MSB:PARENT_LSB] != b_address_q);
  assign find_next_id = find_valid ? find_id : find_current[PARENT_MSB:PARENT_LSB];

  // Port A writes in the next cycle: the compare stage's write, else a merge's second write, else a new id.
  assign find_conflict = compare_write_valid ? (compare_write_address == find_next_id) :
                         second_write_valid ? (second_write_address == find_next_id) :
                         (allocate && free_id_q == find_next_id);

  always_ff @(posedge clk) begin
    b_read_data_q <= b_read_data;
    find_forward_data_2 <= find_forward_data;
    if (a_enable_q && a_write_q && a_address_q == b_address_q) begin
      find_forward_data <= a_write_data_q;
    end else begin
      find_forward_data <= last_write_data;
    end
    if (find_hop) begin
      find_label <= find_current[LABEL_MSB:LABEL_LSB];
      find_count <= find_current[COUNT_MSB:COUNT_LSB];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_enable_q <= 1'b0;
      b_address_q <= '0;
      find_read <= 1'b0;
      find_capture <= 1'b0;
      find_hop <= 1'b0;
      find_forward_valid <= 1'b0;
      find_forward_valid_2 <= 1'b0;
      find_done <= 1'b0;
    end else begin
      b_enable_q <= find_next && !find_conflict;
      if (find_next) begin
        b_address_q <= find_next_id;
      end
      find_read <= find_next;
      find_capture <= find_read;
      find_hop <= find_capture;
      find_forward_valid <= (a_enable_q && a_write_q && a_address_q == b_address_q) ||
                            (last_write_valid && last_write_address == b_address_q);
      find_forward_valid_2 <= find_forward_valid;
      find_done <= find_hop && find_current[PARENT_MSB:PARENT_LSB] == b_address_q;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    input_overflow_check: assert (!(score_valid && fifo_count == 5'(FIFO_DEPTH)));
    // The peak buffer moves claim_slot on in the cycle after a claim, while row_open bars the next claim.
    claim_slot_check: assert (!(claim_step && claim_valid));
    merge_slot_check: assert (!(merge_y_valid && (compare_write_valid || second_write_valid)));
    merge_match_check: assert (!(merge_y_valid && (match_valid || match_load)));
    join_root_check: assert (!(compare_op == OP_JOIN && compare_word[PARENT_MSB:PARENT_LSB] != compare_id));
    underflow_check: assert (!(compare_op == OP_DEREF && compare_word[REFS_MSB:REFS_LSB] == 10'd0));
    find_busy_check: assert (!(find_valid && (find_read || find_capture || find_hop)));
    deref_overflow_check: assert (!(deref_valid && deref_count == 3'd4));
    resolved_vote_check: assert (!(compare_write_valid && compare_write_address == compare_id && compare_word[RESOLVED_BIT] &&
                                   compare_write_data[PARENT_MSB:COUNT_LSB] != compare_word[PARENT_MSB:COUNT_LSB]));
    resolved_parent_check: assert (!(compare_op == OP_MERGE_Y && compare_write_address == compare_context.x_id &&
                                     merge_x_current[RESOLVED_BIT] &&
                                     compare_write_data[PARENT_MSB:COUNT_LSB] != merge_x_current[PARENT_MSB:COUNT_LSB]));
    resolved_child_check: assert (!(compare_second_valid && compare_second_data[RESOLVED_BIT]));
    child_refs_check: assert (!(compare_second_valid && compare_second_data[REFS_MSB:REFS_LSB] == 10'd0));
  end

endmodule
