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
  output logic        peak_refused,
  output logic        queue_valid,
  output logic [1:0]  queue_kind,
  output logic [9:0]  queue_row,
  output logic [14:0] queue_u,
  output logic        queue_truncated,
  input  logic        queue_pop
);

  localparam int ITEM_WIDTH = 28;

  logic [ITEM_WIDTH-1:0] memory_q [16];
  logic [4:0] write_pointer_q;
  logic [4:0] read_pointer_q;
  logic [4:0] used;
  logic       room_for_peak;
  logic       accept;
  logic       empty;
  logic       load;
  logic [ITEM_WIDTH-1:0] head;

  // A peak needs three free entries, so the markers behind it always fit
  assign used = write_pointer_q - read_pointer_q;
  assign room_for_peak = used <= 5'd13;
  assign accept = push_valid & ((push_kind != KIND_PEAK) ? ~used[4] : room_for_peak);
  assign empty = used == 5'd0;
  assign load = ~empty & (~queue_valid | queue_pop);
  assign head = memory_q[read_pointer_q[3:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        memory_q[i] <= '0;
      end
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      peak_refused <= 1'b0;
      queue_valid <= 1'b0;
      queue_kind <= KIND_PEAK;
      queue_row <= '0;
      queue_u <= '0;
      queue_truncated <= 1'b0;
    end else begin
      if (accept) begin
        memory_q[write_pointer_q[3:0]] <= {push_kind, push_row, push_u, push_truncated};
        write_pointer_q <= write_pointer_q + 5'd1;
      end
      peak_refused <= push_valid & (push_kind == KIND_PEAK) & ~room_for_peak;
      if (load) begin
        {queue_kind, queue_row, queue_u, queue_truncated} <= head;
        read_pointer_q <= read_pointer_q + 5'd1;
        queue_valid <= 1'b1;
      end else if (queue_pop) begin
        queue_valid <= 1'b0;
      end
    end
  end

  // Markers are never refused
  always_ff @(posedge clk) begin
    if (push_valid && push_kind != KIND_PEAK) begin
      assert (!used[4]);
    end
  end

endmodule
