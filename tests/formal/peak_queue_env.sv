// Peak queue under any stream that the extractor can push, for a bounded model check.
module peak_queue_env
  import ple_pkg::*;
(
  input logic        clk,
  input logic        push_valid,
  input logic [1:0]  push_kind,
  input logic [9:0]  push_row,
  input logic [14:0] push_u,
  input logic        push_truncated,
  input logic        push_first,
  input logic        queue_pop
);

  logic        rst_n;
  logic        in_frame;
  logic        peak_refused;
  logic        queue_valid;
  logic [1:0]  queue_kind;
  logic [9:0]  queue_row;
  logic [14:0] queue_u;
  logic        queue_truncated;

  // RESET AND FRAME STATE
  initial rst_n = 1'b0;
  initial in_frame = 1'b0;

  always_ff @(posedge clk) begin
    rst_n <= 1'b1;
    if (push_valid && (push_kind == KIND_FRAME_START || (push_first && push_kind == KIND_PEAK))) begin
      in_frame <= 1'b1;
    end else if (push_valid && push_kind == KIND_FRAME_END) begin
      in_frame <= 1'b0;
    end
  end

  // STREAM RULES
  // Frame starts come between frames, and peaks, row ends and frame ends inside one. A two-item
  // push is a frame start with a peak behind it, or a row end with the frame end behind it.
  always_comb begin
    if (!rst_n) begin
      assume (!push_valid);
    end
    if (push_valid && push_first) begin
      assume (push_kind == KIND_PEAK || push_kind == KIND_FRAME_END);
    end
    if (push_valid && (push_kind == KIND_FRAME_START || (push_first && push_kind == KIND_PEAK))) begin
      assume (!in_frame);
    end
    if (push_valid && push_kind != KIND_FRAME_START && !(push_first && push_kind == KIND_PEAK)) begin
      assume (in_frame);
    end
  end

  ple_peak_queue u_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .push_valid      (push_valid),
    .push_kind       (push_kind),
    .push_row        (push_row),
    .push_u          (push_u),
    .push_truncated  (push_truncated),
    .push_first      (push_first),
    .peak_refused    (peak_refused),
    .queue_valid     (queue_valid),
    .queue_kind      (queue_kind),
    .queue_row       (queue_row),
    .queue_u         (queue_u),
    .queue_truncated (queue_truncated),
    .queue_pop       (queue_pop)
  );

  // The check must reach a full queue, or it proves nothing
  always_ff @(posedge clk) begin
    if (rst_n) begin
      cover (u_queue.used_q == 5'd16);
    end
  end

endmodule
