// Plane tester with peak issue, coefficient SRAMs and the lanes.
module ple_plane_tester
  import ple_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_core_n,
  input  logic                       rst_dp_n,
  input  logic                       test_mode,

  // PEAK QUEUE
  input  logic                       queue_valid,
  input  logic [1:0]                 queue_kind,
  input  logic [9:0]                 queue_row,
  input  logic [14:0]                queue_u,
  input  logic                       queue_truncated,
  output logic                       queue_pop,

  // FLOW CONTROL
  input  logic                       link_room,
  input  logic                       score_valid,

  // CONFIGURATION
  input  logic [15:0]                cfg_w_min,
  input  logic [15:0]                cfg_w_max,

  // COEFFICIENT ACCESS
  input  logic                       coef_req,
  input  logic                       coef_write,
  input  logic [3:0]                 coef_plane,
  input  logic [5:0]                 coef_band,
  input  logic [63:0]                coef_wdata,
  output logic                       coef_ack,
  output logic [63:0]                coef_rdata,

  // COUNTERS
  output logic                       count_tested,
  output logic                       count_busy,

  // ISSUE TO SCORER
  output logic                       issue_valid,
  output logic [1:0]                 issue_kind,
  output logic [9:0]                 issue_row,
  output logic [14:0]                issue_u,
  output logic                       issue_truncated,

  // RESULTS TO SCORER
  output logic                       result_valid,
  output logic [2:0]                 result_phase,
  output logic [LANES-1:0]           result_candidate,
  output logic [LANES*16-1:0]        result_w
);

  localparam int CYCLES = 16 / LANES;    // issue cycles per peak
  localparam int SRAMS = 4 / LANES;      // coefficient SRAMs per lane
  localparam int IN_FLIGHT_LIMIT = 8;           // items between pop and score_valid
  localparam logic [2:0] LAST_PHASE = 3'(CYCLES - 1);
  localparam logic [2:0] CLEAR_CYCLES = 3'd7;   // pops held while the scorer clears a band

  // Pipeline tag: valid and phase of the plane in each stage
  typedef struct packed {
    logic       valid;
    logic [2:0] phase;
  } tag_t;

  logic        link_room_q;
  logic        busy;
  logic [2:0]  phase;
  logic        slot_free;
  logic [3:0]  in_flight;
  logic        frame_hold;
  logic [2:0]  clear_hold;
  logic        queue_is_peak;
  logic        queue_clears_band;
  logic        pop_allowed;
  logic        peak_pop;
  logic [5:0]  peak_band;
  logic [3:0]  peak_v;
  logic [14:0] peak_u;
  logic [3:0]  lane_v;
  logic [14:0] lane_u;

  logic        coef_req_q;
  logic        coef_taken;
  logic        coef_pending;
  logic        coef_start;
  logic [2:0]  coef_stage;                      // access, macro output, pin register

  logic [3:0]  sram_enable;
  logic        sram_write;
  logic        sram_read;
  logic [7:0]  sram_address;
  logic [3:0]  sram_enable_next;
  logic        sram_write_next;
  logic        sram_read_next;
  logic [7:0]  sram_address_next;
  logic [63:0] sram_read_data [4];
  logic [63:0] pin_word [4];
  logic [2:0]  phase_next;

  tag_t        tag_dout;
  tag_t        tag_pin;
  tag_t        tag_m1;
  tag_t        tag_m2;
  tag_t        tag_m3;

  // ISSUE CONDITIONS
  assign slot_free = !busy || phase == LAST_PHASE;
  assign coef_pending = coef_req_q && !coef_taken;
  assign coef_start = coef_pending && slot_free;
  assign queue_is_peak = queue_kind == KIND_PEAK;

  // Row ends that open a new band, and frame starts, make the scorer clear eight map words.
  assign queue_clears_band = (queue_kind == KIND_FRAME_START) || (queue_kind == KIND_ROW_END && queue_u[MARKER_OPENS_BIT]);

  assign pop_allowed = link_room_q && in_flight < 4'(IN_FLIGHT_LIMIT) && !frame_hold && clear_hold == 3'd0;
  assign queue_pop = queue_valid && pop_allowed && (!queue_is_peak || (slot_free && !coef_pending));
  assign peak_pop = queue_pop && queue_is_peak;

  // ISSUE STATE
  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      link_room_q <= 1'b0;
      busy <= 1'b0;
      phase <= 3'd0;
      in_flight <= 4'd0;
      frame_hold <= 1'b0;
      clear_hold <= 3'd0;
    end else begin
      link_room_q <= link_room;
      busy <= peak_pop || (busy && phase != LAST_PHASE);
      phase <= phase_next;
      in_flight <= in_flight + 4'(queue_pop) - 4'(score_valid);

      // Peaks after a frame start wait for the buffer swap, which happens as the marker leaves
      if (queue_pop && queue_kind == KIND_FRAME_START) begin
        frame_hold <= 1'b1;
      end else if (in_flight == 4'd0) begin
        frame_hold <= 1'b0;
      end

      if (queue_pop && queue_clears_band) begin
        clear_hold <= CLEAR_CYCLES;
      end else if (clear_hold != 3'd0) begin
        clear_hold <= clear_hold - 3'd1;
      end
    end
  end

  assign phase_next = peak_pop ? 3'd0 : phase + 3'(busy);

  // ISSUED ITEM
  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      issue_valid <= 1'b0;
      count_tested <= 1'b0;
    end else begin
      issue_valid <= queue_pop;
      count_tested <= peak_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      issue_kind <= queue_kind;
      issue_row <= queue_row;
      issue_u <= queue_u;
      issue_truncated <= queue_truncated;
    end
    if (peak_pop) begin
      peak_band <= queue_row[9:4];
      peak_v <= queue_row[3:0];
      peak_u <= queue_u;
    end
  end

  assign count_busy = busy;

  // COEFFICIENT ACCESS
  // An access waits for a free slot and holds off the next peak, so a word changes only between peaks.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      coef_req_q <= 1'b0;
      coef_taken <= 1'b0;
      coef_stage <= 3'd0;
      coef_ack <= 1'b0;
    end else begin
      coef_req_q <= coef_req;
      if (coef_start) begin
        coef_taken <= 1'b1;
      end else if (!coef_req_q) begin
        coef_taken <= 1'b0;
      end
      coef_stage <= {coef_stage[1:0], coef_start};
      coef_ack <= coef_stage[2];
    end
  end

  always_ff @(posedge clk) begin
    if (coef_stage[2]) begin
      coef_rdata <= pin_word[coef_plane[3:2]];
    end
  end

  // SRAM CONTROL
  // Plane lane*CYCLES + phase sits in SRAM lane*SRAMS + phase[2], address {phase[1:0], band}.
  always_comb begin
    sram_enable_next = 4'd0;
    sram_write_next = 1'b0;
    sram_read_next = 1'b0;
    sram_address_next = sram_address;
    if (peak_pop || (busy && phase != LAST_PHASE)) begin
      sram_read_next = 1'b1;
      sram_address_next = {phase_next[1:0], peak_pop ? queue_row[9:4] : peak_band};
      if (SRAMS == 1) begin
        sram_enable_next = 4'b1111;
      end else begin
        sram_enable_next = phase_next[2] ? 4'b1010 : 4'b0101;
      end
    end else if (coef_start) begin
      sram_write_next = coef_write;
      sram_read_next = !coef_write;
      sram_address_next = {coef_plane[1:0], coef_band};
      sram_enable_next[coef_plane[3:2]] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sram_enable <= 4'd0;
      sram_write <= 1'b0;
      sram_read <= 1'b0;
      sram_address <= 8'd0;
    end else begin
      sram_enable <= sram_enable_next;
      sram_write <= sram_write_next;
      sram_read <= sram_read_next;
      sram_address <= sram_address_next;
    end
  end

  // COEFFICIENT SRAMS
  ple_sram_1p_256x64 u_coef_sram_0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (sram_enable[0]),
    .write      (sram_write),
    .read       (sram_read),
    .address    (sram_address),
    .write_data (coef_wdata),
    .write_mask ({64{1'b1}}),
    .read_data  (sram_read_data[0])
  );

  ple_sram_1p_256x64 u_coef_sram_1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (sram_enable[1]),
    .write      (sram_write),
    .read       (sram_read),
    .address    (sram_address),
    .write_data (coef_wdata),
    .write_mask ({64{1'b1}}),
    .read_data  (sram_read_data[1])
  );

  ple_sram_1p_256x64 u_coef_sram_2 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (sram_enable[2]),
    .write      (sram_write),
    .read       (sram_read),
    .address    (sram_address),
    .write_data (coef_wdata),
    .write_mask ({64{1'b1}}),
    .read_data  (sram_read_data[2])
  );

  ple_sram_1p_256x64 u_coef_sram_3 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (sram_enable[3]),
    .write      (sram_write),
    .read       (sram_read),
    .address    (sram_address),
    .write_data (coef_wdata),
    .write_mask ({64{1'b1}}),
    .read_data  (sram_read_data[3])
  );

  // TAG PIPELINE
  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      tag_dout <= '0;
      tag_pin <= '0;
      tag_m1 <= '0;
      tag_m2 <= '0;
      tag_m3 <= '0;
      result_valid <= 1'b0;
      result_phase <= 3'd0;
    end else begin
      tag_dout <= '{valid: busy, phase: phase};
      tag_pin <= tag_dout;
      tag_m1 <= tag_pin;
      tag_m2 <= tag_m1;
      tag_m3 <= tag_m2;
      result_valid <= tag_m3.valid;
      result_phase <= tag_m3.phase;
    end
  end

  // Row in band for the first multiply stage, column for the second
  always_ff @(posedge clk) begin
    if (tag_dout.valid && tag_dout.phase == 3'd0) begin
      lane_v <= peak_v;
    end
    if (tag_pin.valid && tag_pin.phase == 3'd0) begin
      lane_u <= peak_u;
    end
  end

  // LANES
  // Lane L reads SRAMs L*SRAMS up to L*SRAMS + SRAMS - 1.
  logic [SRAMS*64-1:0] lane_read_data [LANES];
  logic [SRAMS*64-1:0] lane_word [LANES];

  generate
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_wiring
      for (genvar index = 0; index < SRAMS; index++) begin : g_sram
        assign lane_read_data[lane][64*index +: 64] = sram_read_data[lane*SRAMS + index];
        assign pin_word[lane*SRAMS + index] = lane_word[lane][64*index +: 64];
      end
    end
  endgenerate

  ple_tester_lane #(
    .SRAMS (SRAMS)
  ) u_lane_0 (
    .clk         (clk),
    .read_data   (lane_read_data[0]),
    .read_select (tag_dout.phase[2]),
    .v           (lane_v),
    .u           (lane_u),
    .w_min       (cfg_w_min),
    .w_max       (cfg_w_max),
    .word        (lane_word[0]),
    .candidate   (result_candidate[0]),
    .w           (result_w[15:0])
  );

  ple_tester_lane #(
    .SRAMS (SRAMS)
  ) u_lane_1 (
    .clk         (clk),
    .read_data   (lane_read_data[1]),
    .read_select (tag_dout.phase[2]),
    .v           (lane_v),
    .u           (lane_u),
    .w_min       (cfg_w_min),
    .w_max       (cfg_w_max),
    .word        (lane_word[1]),
    .candidate   (result_candidate[1]),
    .w           (result_w[31:16])
  );

  generate
    if (LANES == 4) begin : g_four_lanes
      ple_tester_lane #(
        .SRAMS (SRAMS)
      ) u_lane_2 (
        .clk         (clk),
        .read_data   (lane_read_data[2]),
        .read_select (tag_dout.phase[2]),
        .v           (lane_v),
        .u           (lane_u),
        .w_min       (cfg_w_min),
        .w_max       (cfg_w_max),
        .word        (lane_word[2]),
        .candidate   (result_candidate[2]),
        .w           (result_w[47:32])
      );

      ple_tester_lane #(
        .SRAMS (SRAMS)
      ) u_lane_3 (
        .clk         (clk),
        .read_data   (lane_read_data[3]),
        .read_select (tag_dout.phase[2]),
        .v           (lane_v),
        .u           (lane_u),
        .w_min       (cfg_w_min),
        .w_max       (cfg_w_max),
        .word        (lane_word[3]),
        .candidate   (result_candidate[3]),
        .w           (result_w[63:48])
      );
    end
  endgenerate

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_dp_n) begin
      in_flight_bound: assert (in_flight <= 4'(IN_FLIGHT_LIMIT));
      one_access_at_a_time: assert (!(coef_start && coef_stage != 3'd0));
    end
  end

endmodule
