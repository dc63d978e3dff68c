// Peak buffer of 32 row slots in two SRAMs, with slot state and the release queue.
module ple_peak_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        claim_valid,
  input  logic [9:0]  claim_row,
  input  logic        claim_gap,
  input  logic        claim_frame_start,
  input  logic        store_valid,
  input  logic [4:0]  store_slot,
  input  logic [3:0]  store_index,
  input  logic [63:0] store_entry,
  input  logic        release_valid,
  input  logic        release_provisional,
  output logic        held_valid,
  output logic [9:0]  held_row,
  output logic [31:0] slot_occupied,
  output logic [4:0]  claim_slot,

  output logic        ready_valid,
  output logic [4:0]  ready_slot,
  output logic [4:0]  ready_count,
  output logic [9:0]  ready_row,
  output logic        ready_provisional,
  output logic        ready_gap,
  output logic        ready_frame_start,
  input  logic        ready_pop,

  input  logic        read_request,
  input  logic [4:0]  read_slot,
  input  logic [3:0]  read_index,
  output logic        read_accept,
  output logic        read_data_valid,
  output logic [63:0] read_data
);

  // SLOT STATE
  logic [4:0]  slot_count [32];
  logic [31:0] slot_provisional;
  logic [31:0] slot_gap;
  logic [31:0] slot_frame_start;

  // RELEASE QUEUE
  // Rows enter at their claim. Entries between the output and release pointers are released, those between the
  // release and claim pointers are held. A row's slot is its place in the queue, so the slots are taken in turn
  // across rows and frames, and the next claim's slot is occupied only while 32 rows wait unsent.
  logic [9:0]  queue_row [32];
  logic [5:0]  claim_pointer;
  logic [5:0]  release_pointer;
  logic [5:0]  output_pointer;
  logic [4:0]  held_slot;

  // HEAD OF THE RELEASED ROWS
  // The head row is looked up a cycle ahead of the ready registers, so a pop hides the ready row for two cycles.
  logic        head_valid;
  logic [9:0]  head_row;
  logic [4:0]  head_slot;

  assign claim_slot = claim_pointer[4:0];
  assign held_slot = release_pointer[4:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_pointer <= '0;
      release_pointer <= '0;
      output_pointer <= '0;
      slot_occupied <= '0;
      slot_provisional <= '0;
      slot_gap <= '0;
      slot_frame_start <= '0;
      held_valid <= 1'b0;
      held_row <= '0;
      head_valid <= 1'b0;
      head_row <= '0;
      head_slot <= '0;
      ready_valid <= 1'b0;
      ready_slot <= '0;
      ready_count <= '0;
      ready_row <= '0;
      ready_provisional <= 1'b0;
      ready_gap <= 1'b0;
      ready_frame_start <= 1'b0;
      for (int i = 0; i < 32; i++) begin
        queue_row[i] <= '0;
        slot_count[i] <= '0;
      end
    end else begin
      if (claim_valid) begin
        queue_row[claim_pointer[4:0]] <= claim_row;
        claim_pointer <= claim_pointer + 6'd1;
        slot_occupied[claim_slot] <= 1'b1;
        slot_count[claim_slot] <= '0;
        slot_provisional[claim_slot] <= 1'b0;
        slot_gap[claim_slot] <= claim_gap;
        slot_frame_start[claim_slot] <= claim_frame_start;
      end
      if (store_valid) begin
        slot_count[store_slot] <= slot_count[store_slot] + 5'd1;
      end
      if (release_valid) begin
        release_pointer <= release_pointer + 6'd1;
        slot_provisional[held_slot] <= release_provisional;
      end
      if (ready_pop) begin
        output_pointer <= output_pointer + 6'd1;
        slot_occupied[ready_slot] <= 1'b0;
      end

      held_valid <= (release_pointer != claim_pointer);
      held_row <= queue_row[release_pointer[4:0]];
      head_valid <= (output_pointer != release_pointer) && !ready_pop;
      head_row <= queue_row[output_pointer[4:0]];
      head_slot <= output_pointer[4:0];
      ready_valid <= head_valid && !ready_pop;
      ready_slot <= head_slot;
      ready_count <= slot_count[head_slot];
      ready_row <= head_row;
      ready_provisional <= slot_provisional[head_slot];
      ready_gap <= slot_gap[head_slot];
      ready_frame_start <= slot_frame_start[head_slot];
    end
  end

  // SRAM ACCESS
  // A store always goes ahead; a read waits while a store uses the same SRAM.
  logic [1:0]  sram_enable;
  logic [1:0]  sram_write;
  logic [7:0]  sram_address [2];
  logic [63:0] sram_write_data [2];
  logic [63:0] sram_read_data [2];
  logic [63:0] sram_read_data_q [2];
  logic [1:0]  read_pending;
  logic [1:0]  read_select;
  logic        read_select_q;

  assign read_accept = read_request && !(store_valid && store_slot[4] == read_slot[4]);

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (store_valid && store_slot[4] == k[0]) begin
        sram_address[k] <= {store_slot[3:0], store_index};
      end else begin
        sram_address[k] <= {read_slot[3:0], read_index};
      end
      sram_write_data[k] <= store_entry;
      sram_read_data_q[k] <= sram_read_data[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= '0;
      sram_write <= '0;
      read_pending <= '0;
      read_select <= '0;
      read_select_q <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        sram_enable[k] <= (store_valid && store_slot[4] == k[0]) || (read_accept && read_slot[4] == k[0]);
        sram_write[k] <= store_valid && store_slot[4] == k[0];
      end
      read_pending <= {read_pending[0], read_accept};
      read_select <= {read_select[0], read_slot[4]};
      read_select_q <= read_select[1];
      read_data_valid <= read_pending[1];
    end
  end

  assign read_data = read_select_q ? sram_read_data_q[1] : sram_read_data_q[0];

  ple_sram_1p_256x64 u_buffer_sram_0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .read       (sram_enable[0] && !sram_write[0]),
    .address    (sram_address[0]),
    .write_data (sram_write_data[0]),
    .write_mask ({64{1'b1}}),
    .read_data  (sram_read_data[0])
  );

  ple_sram_1p_256x64 u_buffer_sram_1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .read       (sram_enable[1] && !sram_write[1]),
    .address    (sram_address[1]),
    .write_data (sram_write_data[1]),
    .write_mask ({64{1'b1}}),
    .read_data  (sram_read_data[1])
  );

  // CHECKS
  always_ff @(posedge clk) begin
    overflow_check: assert (!(claim_valid && claim_pointer == output_pointer + 6'd32));
    release_check: assert (!(release_valid && release_pointer == claim_pointer));
    pop_check: assert (!(ready_pop && output_pointer == release_pointer));
  end

endmodule
