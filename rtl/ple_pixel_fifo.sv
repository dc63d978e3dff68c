// Asynchronous 16-entry pixel FIFO from clk_pix to clk_core with row drop on overflow.
module ple_pixel_fifo
  import ple_pkg::*;
(
  input  logic                   clk_pix,
  input  logic                   rst_pix_n,
  input  logic                   write_valid,
  input  logic [ENTRY_WIDTH-1:0] write_entry,
  input  logic                   clk_core,
  input  logic                   rst_fifo_rd_n,
  output logic                   read_valid,
  output logic [ENTRY_WIDTH-1:0] read_entry,
  input  logic                   read_ready,
  output logic                   count_fifo_overflow,
  output logic                   status_overflow
);

  logic [ENTRY_WIDTH-1:0] memory_q [16];

  logic [4:0] write_binary_q;
  logic [4:0] write_gray_q;
  logic [4:0] read_gray_at_write;
  logic [4:0] write_binary_next;
  logic       full;
  logic       hold_valid_q;
  logic [ENTRY_WIDTH-1:0] hold_entry_q;
  logic       cut_q;                // the rest of the current line is being dropped
  logic       incoming_pixels;
  logic       incoming_marker;
  logic [ENTRY_WIDTH-1:0] incoming_entry;
  logic       write_enable;
  logic [ENTRY_WIDTH-1:0] write_data;
  logic       hold_load;
  logic       cut_set;
  logic       cut_clear;

  logic [4:0] read_binary_q;
  logic [4:0] read_gray_q;
  logic [4:0] write_gray_at_read;
  logic [4:0] read_binary_next;
  logic       empty;
  logic       read_load;
  logic [ENTRY_WIDTH-1:0] head_entry;
  logic       overflow_q;

  // WRITE SIDE
  assign full = write_gray_q == {~read_gray_at_write[4:3], read_gray_at_write[2:0]};
  assign incoming_pixels = write_valid & (write_entry[17:16] == ENTRY_PIXELS);
  assign incoming_marker = write_valid & (write_entry[17:16] != ENTRY_PIXELS);

  // A line end or a frame end carries the cut flag of its line to the core side
  always_comb begin
    incoming_entry = write_entry;
    if (write_entry[17:16] == ENTRY_LINE_END || write_entry[17:16] == ENTRY_FRAME_END) begin
      incoming_entry[15:0] = {15'd0, cut_q};
    end
  end

  // A waiting marker goes first, and markers that find the FIFO full wait in the holding register
  always_comb begin
    write_enable = 1'b0;
    write_data = incoming_entry;
    hold_load = 1'b0;
    cut_set = 1'b0;
    cut_clear = 1'b0;
    if (hold_valid_q) begin
      write_enable = ~full;
      write_data = hold_entry_q;
      hold_load = incoming_marker & ~full;
      cut_set = incoming_pixels;
      cut_clear = incoming_marker & ~full;
    end else if (incoming_pixels) begin
      write_enable = ~full & ~cut_q;
      cut_set = full;
    end else if (incoming_marker) begin
      write_enable = ~full;
      hold_load = full;
      cut_clear = 1'b1;
    end
  end

  assign write_binary_next = write_binary_q + {4'd0, write_enable};

  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      for (int i = 0; i < 16; i++) begin
        memory_q[i] <= '0;
      end
      write_binary_q <= 5'd0;
      write_gray_q <= 5'd0;
      hold_valid_q <= 1'b0;
      hold_entry_q <= '0;
      cut_q <= 1'b0;
    end else begin
      if (write_enable) begin
        memory_q[write_binary_q[3:0]] <= write_data;
      end
      write_binary_q <= write_binary_next;
      write_gray_q <= write_binary_next ^ (write_binary_next >> 1);
      if (hold_load) begin
        hold_entry_q <= incoming_entry;
      end
      hold_valid_q <= hold_load | (hold_valid_q & ~write_enable);
      if (cut_set) begin
        cut_q <= 1'b1;
      end else if (cut_clear) begin
        cut_q <= 1'b0;
      end
    end
  end

  ple_sync #(.WIDTH(5)) u_read_pointer_sync (
    .clk      (clk_pix),
    .rst_n    (rst_pix_n),
    .data_in  (read_gray_q),
    .data_out (read_gray_at_write)
  );

  // READ SIDE
  ple_sync #(.WIDTH(5)) u_write_pointer_sync (
    .clk      (clk_core),
    .rst_n    (rst_fifo_rd_n),
    .data_in  (write_gray_q),
    .data_out (write_gray_at_read)
  );

  assign empty = read_gray_q == write_gray_at_read;
  assign read_load = ~empty & (~read_valid | read_ready);
  assign read_binary_next = read_binary_q + {4'd0, read_load};
  assign head_entry = memory_q[read_binary_q[3:0]];

  always_ff @(posedge clk_core or negedge rst_fifo_rd_n) begin
    if (!rst_fifo_rd_n) begin
      read_binary_q <= 5'd0;
      read_gray_q <= 5'd0;
      read_valid <= 1'b0;
      read_entry <= '0;
      overflow_q <= 1'b0;
    end else begin
      read_binary_q <= read_binary_next;
      read_gray_q <= read_binary_next ^ (read_binary_next >> 1);
      if (read_load) begin
        read_entry <= head_entry;
        read_valid <= 1'b1;
      end else if (read_ready) begin
        read_valid <= 1'b0;
      end
      overflow_q <= read_load & head_entry[0] &
                    (head_entry[17:16] == ENTRY_LINE_END || head_entry[17:16] == ENTRY_FRAME_END);
    end
  end

  assign count_fifo_overflow = overflow_q;
  assign status_overflow = overflow_q;

  // A second marker while one waits is lost, which needs a stopped core for a whole line
  always_ff @(posedge clk_pix) begin
    if (hold_valid_q && full) begin
      assert (!incoming_marker);
    end
  end

endmodule
