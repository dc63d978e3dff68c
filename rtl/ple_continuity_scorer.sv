// Continuity scorer with the depth-map buffers and the candidate ranking.
module ple_continuity_scorer
  import ple_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_core_n,
  input  logic                       rst_dp_n,
  input  logic                       test_mode,

  // CONFIGURATION WRITE BUS
  input  logic                       cfg_write,
  input  logic [14:0]                cfg_addr,
  input  logic [15:0]                cfg_data,
  output logic [7:0]                 tolerance_value,

  // ISSUE FROM TESTER
  input  logic                       issue_valid,
  input  logic [1:0]                 issue_kind,
  input  logic [9:0]                 issue_row,
  input  logic [14:0]                issue_u,
  input  logic                       issue_truncated,

  // RESULTS FROM TESTER
  input  logic                       result_valid,
  input  logic [2:0]                 result_phase,
  input  logic [LANES-1:0]           result_candidate,
  input  logic [LANES*16-1:0]        result_w,

  // TO LINKER
  output logic                       score_valid,
  output logic [1:0]                 score_kind,
  output logic [9:0]                 score_row,
  output logic [14:0]                score_u,
  output logic                       score_truncated,
  output logic                       score_best1_valid,
  output logic [3:0]                 score_best1_plane,
  output logic [15:0]                score_best1_w,
  output logic                       score_best2_valid,
  output logic [3:0]                 score_best2_plane,
  output logic [15:0]                score_best2_w
);

  localparam int CYCLES = 16 / LANES;
  localparam int LATENCY = CYCLES + 9;          // queue pop to score_valid
  localparam logic [2:0] LAST_PHASE = 3'(CYCLES - 1);

  // Stream entry held from issue to output
  typedef struct packed {
    logic [1:0]  kind;
    logic [9:0]  row;
    logic [14:0] u;
    logic        truncated;
    logic [4:0]  map_cell;
  } entry_t;

  // Ranked candidate; a lower {invalid, distant, distance, plane} is better
  typedef struct packed {
    logic        invalid;
    logic        distant;
    logic [7:0]  distance;                  // within the tolerance, so at most 255
    logic [3:0]  plane;
    logic [15:0] w;
  } candidate_t;

  logic [7:0]         tolerance;
  logic               cfg_data_unused;

  entry_t             entries [8];
  logic [2:0]         write_pointer;
  logic [2:0]         read_pointer;
  entry_t             head;
  logic [4:0]         issue_cell;
  logic [8:0]         issue_column_scaled;
  logic               issue_is_peak;
  logic [LATENCY-1:2] item_delay;               // item_delay[j]: an item popped j cycles ago
  logic               item_out;

  logic               read_buffer;              // 0: buffer A (SRAMs 0, 1) is read, B is written
  logic [63:0]        valid_a;
  logic [63:0]        valid_b;
  logic [5:0]         fill_band;                // band that the write buffer is filling
  logic               fill_open;

  logic [3:0]         map_enable;
  logic [3:0]         map_write;
  logic [3:0]         map_read;
  logic [7:0]         map_address [2];          // per buffer
  logic [15:0]        map_data;
  logic [3:0]         map_lanes;
  logic [3:0]         map_enable_next;
  logic [3:0]         map_write_next;
  logic [3:0]         map_read_next;
  logic [7:0]         map_address_next [2];
  logic [15:0]        map_data_next;
  logic [3:0]         map_lanes_next;
  logic [63:0]        map_write_data;
  logic [63:0]        map_write_mask;
  logic [63:0]        map_read_data [4];
  logic [63:0]        map_word [4];
  logic [15:0]        map_zero;                 // map_word lane is zero, by SRAM and lane

  logic [1:0]         lookup_sram;
  logic [1:0]         lookup_lane;
  logic               lookup_valid;
  logic [1:0]         held_sram;
  logic [1:0]         held_lane;
  logic               held_valid;
  logic [15:0]        held_select;              // one-hot of held_sram and held_lane
  logic [6:2]         lookup_delay;
  logic [15:0]        map_value;
  logic               map_empty;

  logic               clear_active;
  logic [2:0]         clear_word;
  logic [1:0]         clear_sram;
  logic [4:0]         clear_band;
  logic               clear_start;
  logic [1:0]         start_sram;
  logic               clear_go;
  logic [1:0]         clear_target;
  logic [7:0]         clear_address;

  logic               out_is_peak;
  logic [4:0]         score_cell;
  logic               score_opens_band;         // frame start, or a row end before a new band
  logic [5:0]         score_band;               // the band that the marker opens
  logic               peak_write;

  logic [LANES-1:0] key_invalid;
  logic [LANES-1:0] key_distant;
  logic [7:0]         key_distance [LANES];
  logic [15:0]        key_w [LANES];
  logic               key_valid;
  logic [2:0]         key_phase;
  logic [9:0]         lane_key [LANES];
  logic [LANES-1:0] lane_beats [LANES];
  logic [1:0]         lane_rank [LANES];
  candidate_t         lane_candidate [LANES];
  candidate_t         cycle_first_next;
  candidate_t         cycle_second_next;
  candidate_t         cycle_first;
  candidate_t         cycle_second;
  logic               cycle_valid;
  logic [2:0]         cycle_phase;
  candidate_t         best_first;
  candidate_t         best_second;
  candidate_t         best_first_next;
  candidate_t         best_second_next;
  logic               new_beats_first;
  logic               new_beats_second;
  logic               next_beats_first;

  // TOLERANCE REGISTER
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tolerance <= TOLERANCE_RESET;
    end else if (cfg_write && cfg_addr == ADDR_TOLERANCE) begin
      tolerance <= cfg_data[7:0];
    end
  end

  assign tolerance_value = tolerance;
  assign cfg_data_unused = |cfg_data[15:8];

  // MAP CELL
  // floor(u / 640) is taken as (u[14:7] * 205) / 1024, exact for every 15-bit u.
  assign issue_column_scaled = 9'((18'(issue_u[14:7]) * 18'd205) >> 10);
  assign issue_cell = issue_column_scaled > 9'd31 ? 5'd31 : issue_column_scaled[4:0];
  assign issue_is_peak = issue_valid && issue_kind == KIND_PEAK;

  // ENTRY QUEUE
  // Every item leaves LATENCY cycles after its pop, so a delay line times the output and the
  // tester keeps at most eight items in flight.
  always_ff @(posedge clk) begin
    if (issue_valid) begin
      entries[write_pointer] <= '{kind: issue_kind, row: issue_row, u: issue_u, truncated: issue_truncated, map_cell: issue_cell};
    end
  end

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      item_delay <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(issue_valid);
      read_pointer <= read_pointer + 3'(item_out);
      item_delay <= {item_delay[LATENCY-2:2], issue_valid};
    end
  end

  assign item_out = item_delay[LATENCY-1];
  assign head = entries[read_pointer];
  assign out_is_peak = head.kind == KIND_PEAK;

  // BUFFER ROLES AND VALID BITS
  // Roles and valid bits follow the output registers, so every peak before a frame start has
  // been written and every peak after it is read from the swapped buffers.
  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      read_buffer <= 1'b0;
      valid_a <= '0;
      valid_b <= '0;
      fill_band <= 6'd0;
      fill_open <= 1'b0;
    end else if (score_valid) begin
      case (score_kind)
        KIND_FRAME_START: begin
          read_buffer <= !read_buffer;
          if (read_buffer) begin
            valid_b <= 64'd1 << score_band;
          end else begin
            valid_a <= 64'd1 << score_band;
          end
          fill_band <= score_band;
          fill_open <= !score_u[MARKER_LAST_ROW_BIT];
        end
        KIND_ROW_END: begin
          if (score_u[MARKER_OPENS_BIT]) begin
            fill_band <= score_band;
            fill_open <= 1'b1;
            if (read_buffer) begin
              valid_a[score_band] <= 1'b1;
            end else begin
              valid_b[score_band] <= 1'b1;
            end
          end
          if (score_u[MARKER_LAST_ROW_BIT]) begin
            fill_open <= 1'b0;
          end
        end
        KIND_FRAME_END: begin
          // A truncated frame drops the band that was still filling. A frame end merged over
          // empty rows that opened a band has left that band not valid, and one merged over the
          // end of row 1023 has none filling.
          if (score_truncated && fill_open && !score_u[MARKER_OPENS_BIT] && !score_u[MARKER_LAST_ROW_BIT]) begin
            if (read_buffer) begin
              valid_a[fill_band] <= 1'b0;
            end else begin
              valid_b[fill_band] <= 1'b0;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // BAND CLEAR
  // A clear writes eight words in eight cycles, and the tester holds its pops to keep peak writes out.
  assign clear_start = score_valid && score_opens_band;
  assign start_sram = {score_kind == KIND_FRAME_START ? read_buffer : !read_buffer, score_band[5]};
  assign clear_go = clear_start || clear_active;
  assign clear_target = clear_start ? start_sram : clear_sram;
  assign clear_address = clear_start ? {score_band[4:0], 3'd0} : {clear_band, clear_word};

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      clear_active <= 1'b0;
      clear_word <= 3'd0;
    end else if (clear_start) begin
      clear_active <= 1'b1;
      clear_word <= 3'd1;
    end else if (clear_active) begin
      clear_active <= clear_word != 3'd7;
      clear_word <= clear_word + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_start) begin
      clear_sram <= start_sram;
      clear_band <= score_band[4:0];
    end
  end

  // MAP SRAM CONTROL
  // The read buffer is only read and the write buffer only written, so one cycle can do both.
  assign peak_write = score_best1_valid;

  always_comb begin
    map_enable_next = 4'd0;
    map_write_next = 4'd0;
    map_read_next = 4'd0;
    map_address_next = map_address;
    map_data_next = map_data;
    map_lanes_next = map_lanes;

    if (issue_is_peak) begin
      map_enable_next[{read_buffer, issue_row[9]}] = 1'b1;
      map_read_next[{read_buffer, issue_row[9]}] = 1'b1;
      map_address_next[read_buffer] = {issue_row[8:4], issue_cell[4:2]};
    end

    if (clear_go) begin
      map_enable_next[clear_target] = 1'b1;
      map_write_next[clear_target] = 1'b1;
      map_address_next[clear_target[1]] = clear_address;
      map_data_next = 16'd0;
      map_lanes_next = 4'b1111;
    end else if (peak_write) begin
      map_enable_next[{!read_buffer, score_row[9]}] = 1'b1;
      map_write_next[{!read_buffer, score_row[9]}] = 1'b1;
      map_address_next[!read_buffer] = {score_row[8:4], score_cell[4:2]};
      map_data_next = score_best1_w;
      map_lanes_next = 4'b0001 << score_cell[1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      map_enable <= 4'd0;
      map_write <= 4'd0;
      map_read <= 4'd0;
    end else begin
      map_enable <= map_enable_next;
      map_write <= map_write_next;
      map_read <= map_read_next;
    end
  end

  always_ff @(posedge clk) begin
    map_address <= map_address_next;
    map_data <= map_data_next;
    map_lanes <= map_lanes_next;
  end

  assign map_write_data = {4{map_data}};
  assign map_write_mask = {{16{map_lanes[3]}}, {16{map_lanes[2]}}, {16{map_lanes[1]}}, {16{map_lanes[0]}}};

  // DEPTH MAP SRAMS
  ple_sram_1p_256x64 u_map_sram_0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (map_enable[0]),
    .write      (map_write[0]),
    .read       (map_read[0]),
    .address    (map_address[0]),
    .write_data (map_write_data),
    .write_mask (map_write_mask),
    .read_data  (map_read_data[0])
  );

  ple_sram_1p_256x64 u_map_sram_1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (map_enable[1]),
    .write      (map_write[1]),
    .read       (map_read[1]),
    .address    (map_address[0]),
    .write_data (map_write_data),
    .write_mask (map_write_mask),
    .read_data  (map_read_data[1])
  );

  ple_sram_1p_256x64 u_map_sram_2 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (map_enable[2]),
    .write      (map_write[2]),
    .read       (map_read[2]),
    .address    (map_address[1]),
    .write_data (map_write_data),
    .write_mask (map_write_mask),
    .read_data  (map_read_data[2])
  );

  ple_sram_1p_256x64 u_map_sram_3 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (map_enable[3]),
    .write      (map_write[3]),
    .read       (map_read[3]),
    .address    (map_address[1]),
    .write_data (map_write_data),
    .write_mask (map_write_mask),
    .read_data  (map_read_data[3])
  );

  // MAP LOOKUP
  // The cell value is taken six cycles after the pop, just before the first lane result.
  // The zero test is made per lane as the word is taken and is picked with a one-hot copy of the lane select,
  // to keep map_empty off the wide lane multiplexer.
  always_ff @(posedge clk) begin
    map_word <= map_read_data;
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 4; k++) begin
        map_zero[4*i + k] <= (map_read_data[i][16*k +: 16] == 16'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_is_peak) begin
      lookup_sram <= {read_buffer, issue_row[9]};
      lookup_lane <= issue_cell[1:0];
      lookup_valid <= read_buffer ? valid_b[issue_row[9:4]] : valid_a[issue_row[9:4]];
    end
    if (lookup_delay[3]) begin
      held_sram <= lookup_sram;
      held_lane <= lookup_lane;
      held_valid <= lookup_valid;
      held_select <= 16'd1 << {lookup_sram, lookup_lane};
    end
    if (lookup_delay[6]) begin
      map_value <= held_valid ? map_word[held_sram][16*held_lane +: 16] : 16'd0;
      map_empty <= !held_valid || (map_zero & held_select) != 16'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      lookup_delay <= '0;
    end else begin
      lookup_delay <= {lookup_delay[5:2], issue_is_peak};
    end
  end

  // RANKING KEYS
  generate
    for (genvar lane = 0; lane < LANES; lane++) begin : g_key
      logic [15:0] w;
      logic [15:0] distance;
      logic        near;

      assign w = result_w[16*lane +: 16];
      assign distance = w >= map_value ? w - map_value : map_value - w;
      assign near = !map_empty && distance <= {8'd0, tolerance};

      // Beyond the tolerance only the plane number ranks
      always_ff @(posedge clk) begin
        key_invalid[lane] <= !result_candidate[lane];
        key_distant[lane] <= !near;
        key_distance[lane] <= near ? distance[7:0] : 8'd0;
        key_w[lane] <= w;
      end
    end
  endgenerate

  // BEST TWO OF THE CYCLE
  // Lanes of one cycle test planes in lane order, so a tie goes to the lower lane.
  generate
    for (genvar lane = 0; lane < LANES; lane++) begin : g_rank
      assign lane_key[lane] = {key_invalid[lane], key_distant[lane], key_distance[lane]};
      assign lane_candidate[lane] = '{invalid: key_invalid[lane], distant: key_distant[lane], distance: key_distance[lane], plane: 4'(lane * CYCLES) + 4'(key_phase), w: key_w[lane]};

      for (genvar other = 0; other < LANES; other++) begin : g_other
        if (other < lane) begin : g_lower
          assign lane_beats[lane][other] = lane_key[lane] < lane_key[other];
        end else if (other > lane) begin : g_higher
          assign lane_beats[lane][other] = !(lane_key[other] < lane_key[lane]);
        end else begin : g_self
          assign lane_beats[lane][other] = 1'b0;
        end
      end

      always_comb begin
        lane_rank[lane] = 2'd0;
        for (int other = 0; other < LANES; other++) begin
          lane_rank[lane] = lane_rank[lane] + 2'(lane_beats[other][lane]);
        end
      end
    end
  endgenerate

  always_comb begin
    cycle_first_next = '0;
    cycle_second_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_rank[lane] == 2'd0) begin
        cycle_first_next = cycle_first_next | lane_candidate[lane];
      end
      if (lane_rank[lane] == 2'd1) begin
        cycle_second_next = cycle_second_next | lane_candidate[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    cycle_first <= cycle_first_next;
    cycle_second <= cycle_second_next;
    cycle_phase <= key_phase;
  end

  // MERGE WITH THE BEST SO FAR
  assign new_beats_first = {cycle_first.invalid, cycle_first.distant, cycle_first.distance, cycle_first.plane} < {best_first.invalid, best_first.distant, best_first.distance, best_first.plane};
  assign new_beats_second = {cycle_first.invalid, cycle_first.distant, cycle_first.distance, cycle_first.plane} < {best_second.invalid, best_second.distant, best_second.distance, best_second.plane};
  assign next_beats_first = {cycle_second.invalid, cycle_second.distant, cycle_second.distance, cycle_second.plane} < {best_first.invalid, best_first.distant, best_first.distance, best_first.plane};

  always_comb begin
    if (cycle_phase == 3'd0) begin
      best_first_next = cycle_first;
      best_second_next = cycle_second;
    end else if (new_beats_first) begin
      best_first_next = cycle_first;
      best_second_next = next_beats_first ? cycle_second : best_first;
    end else begin
      best_first_next = best_first;
      best_second_next = new_beats_second ? cycle_first : best_second;
    end
  end

  always_ff @(posedge clk) begin
    if (cycle_valid) begin
      best_first <= best_first_next;
      best_second <= best_second_next;
    end
  end

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      key_valid <= 1'b0;
      cycle_valid <= 1'b0;
    end else begin
      key_valid <= result_valid;
      cycle_valid <= key_valid;
    end
  end

  always_ff @(posedge clk) begin
    key_phase <= result_phase;
  end

  // OUTPUT
  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      score_valid <= 1'b0;
      score_best1_valid <= 1'b0;
      score_best2_valid <= 1'b0;
    end else begin
      score_valid <= item_out;
      score_best1_valid <= item_out && out_is_peak && !best_first_next.invalid;
      score_best2_valid <= item_out && out_is_peak && !best_second_next.invalid;
    end
  end

  always_ff @(posedge clk) begin
    if (item_out) begin
      score_kind <= head.kind;
      score_row <= head.row;
      score_u <= head.u;
      score_truncated <= head.truncated;
      score_cell <= head.map_cell;
      score_opens_band <= (head.kind == KIND_FRAME_START) || (head.kind == KIND_ROW_END && head.u[MARKER_OPENS_BIT]);
      score_band <= head.u[5:0];
      score_best1_plane <= best_first_next.plane;
      score_best1_w <= best_first_next.w;
      score_best2_plane <= best_second_next.plane;
      score_best2_w <= best_second_next.w;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_dp_n) begin
      peak_result_aligned: assert (!(item_out && out_is_peak) || (cycle_valid && cycle_phase == LAST_PHASE));
      clear_without_peak_write: assert (!(clear_go && peak_write));
      clears_apart: assert (!(clear_start && clear_active));
      swap_between_peaks: assert (!(issue_is_peak && score_valid && score_kind == KIND_FRAME_START));
    end
  end

endmodule
