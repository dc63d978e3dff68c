// Output stage: reads released rows, labels each peak, computes its depth and queues the host words.
module ple_output_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        host_phase,

  input  logic        ready_valid,
  input  logic [4:0]  ready_slot,
  input  logic [4:0]  ready_count,
  input  logic [9:0]  ready_row,
  input  logic        ready_provisional,
  input  logic        ready_gap,
  input  logic        ready_frame_start,
  output logic        ready_pop,

  output logic        read_request,
  output logic [4:0]  read_slot,
  output logic [3:0]  read_index,
  input  logic        read_accept,
  input  logic        read_data_valid,
  input  logic [63:0] read_data,

  output logic        find_valid,
  output logic [7:0]  find_id,
  input  logic        find_done,
  input  logic [3:0]  find_label,
  input  logic [5:0]  find_count,
  output logic        deref_valid,
  output logic [7:0]  deref_id,
  input  logic        deref_ready,

  output logic        out_word_valid,
  output logic [15:0] out_word,
  output logic        out_word_fs,
  input  logic        out_word_pop
);

  // SLOT READER
  logic        slot_active;
  logic [4:0]  slot_number;
  logic [4:0]  slot_last;
  logic [9:0]  slot_row;
  logic        slot_provisional;
  logic        slot_gap;
  logic        slot_frame_start;
  logic [3:0]  slot_index;

  // ENTRY QUEUE
  // Queue places are taken when a read is accepted and filled in order when its data returns.
  logic [63:0] queue_entry [4];
  logic [9:0]  queue_row [4];
  logic        queue_provisional [4];
  logic        queue_gap [4];
  logic        queue_frame_start [4];
  logic [2:0]  queue_allocate_pointer;
  logic [2:0]  queue_return_pointer;
  logic [2:0]  queue_head_pointer;
  logic [2:0]  queue_used;
  logic        queue_take;
  logic        queue_available;

  assign queue_used = queue_allocate_pointer - queue_head_pointer;
  assign queue_available = (queue_head_pointer != queue_return_pointer);
  assign read_request = slot_active && (queue_used < 3'd4);
  assign read_slot = slot_number;
  assign read_index = slot_index;

  always_ff @(posedge clk) begin
    if (read_accept) begin
      queue_row[queue_allocate_pointer[1:0]] <= slot_row;
      queue_provisional[queue_allocate_pointer[1:0]] <= slot_provisional;
      queue_gap[queue_allocate_pointer[1:0]] <= slot_gap;
      queue_frame_start[queue_allocate_pointer[1:0]] <= slot_frame_start && (slot_index == 4'd0);
    end
    if (read_data_valid) begin
      queue_entry[queue_return_pointer[1:0]] <= read_data;
    end
    if (!slot_active && ready_valid && !ready_pop) begin
      slot_number <= ready_slot;
      slot_last <= ready_count - 5'd1;
      slot_row <= ready_row;
      slot_provisional <= ready_provisional;
      slot_gap <= ready_gap;
      slot_frame_start <= ready_frame_start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      slot_index <= '0;
      ready_pop <= 1'b0;
      queue_allocate_pointer <= '0;
      queue_return_pointer <= '0;
      queue_head_pointer <= '0;
    end else begin
      ready_pop <= 1'b0;
      if (!slot_active && ready_valid && !ready_pop) begin
        slot_active <= 1'b1;
        slot_index <= '0;
      end else if (read_accept) begin
        slot_index <= slot_index + 4'd1;
        if ({1'b0, slot_index} == slot_last) begin
          slot_active <= 1'b0;
          ready_pop <= 1'b1;
        end
      end
      if (read_accept) begin
        queue_allocate_pointer <= queue_allocate_pointer + 3'd1;
      end
      if (read_data_valid) begin
        queue_return_pointer <= queue_return_pointer + 3'd1;
      end
      if (queue_take) begin
        queue_head_pointer <= queue_head_pointer + 3'd1;
      end
    end
  end

  // PEAK IN PROGRESS
  localparam logic [1:0] PEAK_IDLE = 2'd0;
  localparam logic [1:0] PEAK_FIND = 2'd1;
  localparam logic [1:0] PEAK_ISSUE = 2'd2;

  logic [1:0]  peak_state;
  logic [63:0] peak_entry;
  logic [9:0]  peak_row;
  logic        peak_provisional;
  logic        peak_gap;
  logic        peak_frame_start;
  logic [14:0] peak_u;
  logic [7:0]  peak_segment;
  logic        best1_valid;
  logic [3:0]  best1_plane;
  logic [15:0] best1_w;
  logic [3:0]  best2_plane;
  logic [15:0] best2_w;

  assign peak_u = peak_entry[63:49];
  assign peak_segment = peak_entry[48:41];
  assign best1_valid = peak_entry[40];
  assign best1_plane = peak_entry[39:36];
  assign best1_w = peak_entry[35:20];
  assign best2_plane = peak_entry[19:16];
  assign best2_w = peak_entry[15:0];

  // LABEL AND DEPTH CHOICE
  logic        labeled;
  logic [3:0]  label;
  logic        has_depth;
  logic [15:0] depth_w;

  always_comb begin
    if (peak_segment == 8'd0) begin
      labeled = best1_valid;
      label = best1_valid ? best1_plane : 4'd0;
    end else begin
      labeled = (find_count != 6'd0);
      label = labeled ? find_label : 4'd0;
    end
    has_depth = 1'b0;
    depth_w = best1_w;
    if (labeled && best1_valid && best1_plane == label) begin
      has_depth = 1'b1;
    end else if (labeled && best1_valid && best2_plane != best1_plane && best2_plane == label) begin
      has_depth = 1'b1;
      depth_w = best2_w;
    end
  end

  // ISSUE TO THE RECIPROCAL
  // Three FIFO places are reserved for every peak that enters the reciprocal, so its words always fit.
  logic        issue_ready;
  logic        issue;
  logic [3:0]  reserved_words;
  logic        pop_now;
  logic        reciprocal_valid;
  logic [15:0] reciprocal_w;
  logic [33:0] reciprocal_payload;
  logic        result_valid;
  logic [15:0] result_depth;
  logic [33:0] result_payload;

  assign issue_ready = (peak_state == PEAK_ISSUE) || (peak_state == PEAK_FIND && find_done);
  assign issue = issue_ready && (reserved_words <= 4'd5) && (peak_segment == 8'd0 || deref_ready);
  assign queue_take = queue_available && (peak_state == PEAK_IDLE || issue);

  always_ff @(posedge clk) begin
    if (queue_take) begin
      peak_entry <= queue_entry[queue_head_pointer[1:0]];
      peak_row <= queue_row[queue_head_pointer[1:0]];
      peak_provisional <= queue_provisional[queue_head_pointer[1:0]];
      peak_gap <= queue_gap[queue_head_pointer[1:0]];
      peak_frame_start <= queue_frame_start[queue_head_pointer[1:0]];
      find_id <= queue_entry[queue_head_pointer[1:0]][48:41];
    end
    if (issue) begin
      deref_id <= peak_segment;
      reciprocal_w <= has_depth ? depth_w : 16'd0;
      reciprocal_payload <= {peak_frame_start, has_depth, !labeled, peak_u, peak_row, label, peak_provisional, peak_gap};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_state <= PEAK_IDLE;
      find_valid <= 1'b0;
      deref_valid <= 1'b0;
      reciprocal_valid <= 1'b0;
      reserved_words <= '0;
    end else begin
      find_valid <= 1'b0;
      deref_valid <= issue && (peak_segment != 8'd0);
      reciprocal_valid <= issue;
      if (queue_take) begin
        if (queue_entry[queue_head_pointer[1:0]][48:41] != 8'd0) begin
          find_valid <= 1'b1;
          peak_state <= PEAK_FIND;
        end else begin
          peak_state <= PEAK_ISSUE;
        end
      end else if (issue) begin
        peak_state <= PEAK_IDLE;
      end else if (peak_state == PEAK_FIND && find_done) begin
        peak_state <= PEAK_ISSUE;
      end
      reserved_words <= reserved_words + (issue ? 4'd3 : 4'd0) - {3'd0, pop_now};
    end
  end

  ple_reciprocal #(
    .PAYLOAD_WIDTH (34)
  ) u_reciprocal (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (reciprocal_valid),
    .in_w        (reciprocal_w),
    .in_payload  (reciprocal_payload),
    .out_valid   (result_valid),
    .out_depth   (result_depth),
    .out_payload (result_payload)
  );

  // OUTPUT FIFO
  // The head registers change only at the end of a host_phase 0 cycle, where clk_host falls, and the host
  // port's pop is acted on there.
  logic [16:0] fifo_memory [8];
  logic [2:0]  fifo_write_pointer;
  logic [2:0]  fifo_read_pointer;
  logic [3:0]  fifo_count;
  logic [2:0]  fifo_read_next;
  logic [3:0]  fifo_remaining;
  logic [16:0] word_0;
  logic [16:0] word_1;
  logic [16:0] word_2;

  assign pop_now = !host_phase && out_word_pop && out_word_valid;
  assign fifo_read_next = fifo_read_pointer + {2'd0, pop_now};
  assign fifo_remaining = fifo_count - {3'd0, pop_now};
  assign word_0 = {result_payload[33], result_payload[31], result_payload[30:16]};
  assign word_1 = {1'b0, result_payload[15:0]};
  assign word_2 = {1'b0, result_payload[32] ? result_depth : 16'd0};

  always_ff @(posedge clk) begin
    if (result_valid) begin
      fifo_memory[fifo_write_pointer] <= word_0;
      fifo_memory[fifo_write_pointer + 3'd1] <= word_1;
      fifo_memory[fifo_write_pointer + 3'd2] <= word_2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
      out_word_valid <= 1'b0;
      out_word <= '0;
      out_word_fs <= 1'b0;
    end else begin
      if (result_valid) begin
        fifo_write_pointer <= fifo_write_pointer + 3'd3;
      end
      fifo_read_pointer <= fifo_read_next;
      fifo_count <= fifo_remaining + (result_valid ? 4'd3 : 4'd0);
      if (!host_phase) begin
        out_word_valid <= (fifo_remaining != 4'd0) || result_valid;
        if (fifo_remaining == 4'd0) begin
          out_word <= word_0[15:0];
          out_word_fs <= word_0[16];
        end else begin
          out_word <= fifo_memory[fifo_read_next][15:0];
          out_word_fs <= fifo_memory[fifo_read_next][16];
        end
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    fifo_overflow_check: assert (!(result_valid && fifo_remaining > 4'd5));
    find_busy_check: assert (!(find_valid && peak_state != PEAK_FIND));
  end

endmodule
