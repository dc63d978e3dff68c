// Core of the laser-plane labeling engine: every unit and its SRAMs.
module ple_core
  import ple_pkg::*;
(
  input  logic        cam_pclk,
  input  logic [15:0] cam_data,
  input  logic        cam_lv,
  input  logic        cam_fv,
  output logic        host_clk,
  output logic [15:0] host_data,
  output logic        host_valid,
  output logic        host_fs,
  input  logic        host_ready,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode
);

  // CLOCKS AND RESETS
  logic clk_core;
  logic clk_pix;
  logic clk_spi;
  logic clk_host;
  logic host_phase;
  logic rst_core_n;
  logic rst_dp_n;
  logic rst_host_n;
  logic rst_pix_n;
  logic rst_fifo_rd_n;

  // SPI REQUESTS
  logic        request_valid;
  logic        request_read;
  logic [14:0] request_address;
  logic [15:0] request_data;
  logic        reply_valid;
  logic [15:0] reply_data;

  // CONFIGURATION
  logic        cfg_enable;
  logic [7:0]  cfg_threshold;
  logic [15:0] cfg_w_min;
  logic [15:0] cfg_w_max;
  logic [5:0]  cfg_vote_margin;
  logic        cfg_write;
  logic [14:0] cfg_addr;
  logic [15:0] cfg_data;
  logic        ctrl_pixel_reset;
  logic        ctrl_datapath_reset;
  logic [7:0]  tolerance_value;

  // COEFFICIENT ACCESS
  logic        coef_req;
  logic        coef_write;
  logic [3:0]  coef_plane;
  logic [5:0]  coef_band;
  logic [63:0] coef_wdata;
  logic        coef_ack;
  logic [63:0] coef_rdata;

  // COUNTER INCREMENTS AND STATUS
  logic count_tested;
  logic count_busy;
  logic count_peak_dropped;
  logic count_peak_refused;
  logic count_fifo_overflow;
  logic status_overflow;
  logic count_id_exhausted;
  logic count_row_dropped;
  logic count_frame;
  logic count_frame_truncated;
  logic frame_open;

  // PIXEL PATH
  logic                   camera_entry_valid;
  logic [ENTRY_WIDTH-1:0] camera_entry;
  logic                   fifo_valid;
  logic [ENTRY_WIDTH-1:0] fifo_entry;
  logic                   fifo_ready;

  // PEAK STREAM
  logic        push_valid;
  logic [1:0]  push_kind;
  logic [9:0]  push_row;
  logic [14:0] push_u;
  logic        push_truncated;
  logic        push_first;
  logic        queue_valid;
  logic [1:0]  queue_kind;
  logic [9:0]  queue_row;
  logic [14:0] queue_u;
  logic        queue_truncated;
  logic        queue_pop;

  // TESTER TO SCORER
  logic               issue_valid;
  logic [1:0]         issue_kind;
  logic [9:0]         issue_row;
  logic [14:0]        issue_u;
  logic               issue_truncated;
  logic               result_valid;
  logic [2:0]         result_phase;
  logic [LANES-1:0]   result_candidate;
  logic [LANES*16-1:0] result_w;

  // SCORER TO LINKER
  logic        score_valid;
  logic [1:0]  score_kind;
  logic [9:0]  score_row;
  logic [14:0] score_u;
  logic        score_truncated;
  logic        score_best1_valid;
  logic [3:0]  score_best1_plane;
  logic [15:0] score_best1_w;
  logic        score_best2_valid;
  logic [3:0]  score_best2_plane;
  logic [15:0] score_best2_w;
  logic        link_room;

  // LINKER TO PEAK BUFFER
  logic        claim_valid;
  logic [9:0]  claim_row;
  logic        claim_gap;
  logic        claim_frame_start;
  logic        store_valid;
  logic [4:0]  store_slot;
  logic [3:0]  store_index;
  logic [63:0] store_entry;
  logic        release_valid;
  logic        release_provisional;
  logic        held_valid;
  logic [9:0]  held_row;
  logic [31:0] slot_occupied;
  logic [4:0]  claim_slot;

  // PEAK BUFFER TO OUTPUT STAGE
  logic        ready_valid;
  logic [4:0]  ready_slot;
  logic [4:0]  ready_count;
  logic [9:0]  ready_row;
  logic        ready_provisional;
  logic        ready_gap;
  logic        ready_frame_start;
  logic        ready_pop;
  logic        read_request;
  logic [4:0]  read_slot;
  logic [3:0]  read_index;
  logic        read_accept;
  logic        read_data_valid;
  logic [63:0] read_data;

  // LABEL FINDS
  logic        find_valid;
  logic [7:0]  find_id;
  logic        find_done;
  logic [3:0]  find_label;
  logic [5:0]  find_count;
  logic        deref_valid;
  logic [7:0]  deref_id;
  logic        deref_ready;

  // OUTPUT STAGE TO HOST PORT
  logic        out_word_valid;
  logic [15:0] out_word;
  logic        out_word_fs;
  logic        out_word_pop;
  logic [15:0] host_data_functional;

  // CLOCKS
  ple_clocks u_clocks (
    .core_clk            (core_clk),
    .cam_pclk            (cam_pclk),
    .spi_sclk            (spi_sclk),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .rst_n               (rst_n),
    .ctrl_pixel_reset    (ctrl_pixel_reset),
    .ctrl_datapath_reset (ctrl_datapath_reset),
    .clk_core            (clk_core),
    .clk_pix             (clk_pix),
    .clk_spi             (clk_spi),
    .clk_host            (clk_host),
    .host_clk            (host_clk),
    .host_phase          (host_phase),
    .rst_core_n          (rst_core_n),
    .rst_dp_n            (rst_dp_n),
    .rst_host_n          (rst_host_n),
    .rst_pix_n           (rst_pix_n),
    .rst_fifo_rd_n       (rst_fifo_rd_n)
  );

  // SPI AND REGISTERS
  ple_spi_slave u_spi (
    .clk_spi         (clk_spi),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .test_mode       (test_mode),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .request_valid   (request_valid),
    .request_read    (request_read),
    .request_address (request_address),
    .request_data    (request_data),
    .reply_valid     (reply_valid),
    .reply_data      (reply_data)
  );

  ple_register_file u_regs (
    .clk                   (clk_core),
    .rst_n                 (rst_core_n),
    .request_valid         (request_valid),
    .request_read          (request_read),
    .request_address       (request_address),
    .request_data          (request_data),
    .reply_valid           (reply_valid),
    .reply_data            (reply_data),
    .tolerance_value       (tolerance_value),
    .frame_open            (frame_open),
    .count_tested          (count_tested),
    .count_busy            (count_busy),
    .count_peak_dropped    (count_peak_dropped),
    .count_peak_refused    (count_peak_refused),
    .count_fifo_overflow   (count_fifo_overflow),
    .status_overflow       (status_overflow),
    .count_id_exhausted    (count_id_exhausted),
    .count_row_dropped     (count_row_dropped),
    .count_frame           (count_frame),
    .count_frame_truncated (count_frame_truncated),
    .coef_req              (coef_req),
    .coef_write            (coef_write),
    .coef_plane            (coef_plane),
    .coef_band             (coef_band),
    .coef_wdata            (coef_wdata),
    .coef_ack              (coef_ack),
    .coef_rdata            (coef_rdata),
    .cfg_enable            (cfg_enable),
    .cfg_threshold         (cfg_threshold),
    .cfg_w_min             (cfg_w_min),
    .cfg_w_max             (cfg_w_max),
    .cfg_vote_margin       (cfg_vote_margin),
    .cfg_write             (cfg_write),
    .cfg_addr              (cfg_addr),
    .cfg_data              (cfg_data),
    .ctrl_pixel_reset      (ctrl_pixel_reset),
    .ctrl_datapath_reset   (ctrl_datapath_reset)
  );

  // CAMERA AND PIXEL FIFO
  ple_camera_port u_camera (
    .clk_pix     (clk_pix),
    .rst_pix_n   (rst_pix_n),
    .cam_data    (cam_data),
    .cam_lv      (cam_lv),
    .cam_fv      (cam_fv),
    .entry_valid (camera_entry_valid),
    .entry       (camera_entry)
  );

  ple_pixel_fifo u_pixel_fifo (
    .clk_pix             (clk_pix),
    .rst_pix_n           (rst_pix_n),
    .write_valid         (camera_entry_valid),
    .write_entry         (camera_entry),
    .clk_core            (clk_core),
    .rst_fifo_rd_n       (rst_fifo_rd_n),
    .read_valid          (fifo_valid),
    .read_entry          (fifo_entry),
    .read_ready          (fifo_ready),
    .count_fifo_overflow (count_fifo_overflow),
    .status_overflow     (status_overflow)
  );

  // PEAK EXTRACTION
  ple_peak_extractor u_extractor (
    .clk                   (clk_core),
    .rst_n                 (rst_dp_n),
    .fifo_valid            (fifo_valid),
    .fifo_entry            (fifo_entry),
    .fifo_ready            (fifo_ready),
    .cfg_enable            (cfg_enable),
    .cfg_threshold         (cfg_threshold),
    .ctrl_pixel_reset      (ctrl_pixel_reset),
    .push_valid            (push_valid),
    .push_kind             (push_kind),
    .push_row              (push_row),
    .push_u                (push_u),
    .push_truncated        (push_truncated),
    .push_first            (push_first),
    .count_peak_dropped    (count_peak_dropped),
    .count_frame           (count_frame),
    .count_frame_truncated (count_frame_truncated),
    .frame_open            (frame_open)
  );

  ple_peak_queue u_peak_queue (
    .clk             (clk_core),
    .rst_n           (rst_dp_n),
    .push_valid      (push_valid),
    .push_kind       (push_kind),
    .push_row        (push_row),
    .push_u          (push_u),
    .push_truncated  (push_truncated),
    .push_first      (push_first),
    .peak_refused    (count_peak_refused),
    .queue_valid     (queue_valid),
    .queue_kind      (queue_kind),
    .queue_row       (queue_row),
    .queue_u         (queue_u),
    .queue_truncated (queue_truncated),
    .queue_pop       (queue_pop)
  );

  // PLANE TEST AND SCORING
  ple_plane_tester u_tester (
    .clk              (clk_core),
    .rst_core_n       (rst_core_n),
    .rst_dp_n         (rst_dp_n),
    .test_mode        (test_mode),
    .queue_valid      (queue_valid),
    .queue_kind       (queue_kind),
    .queue_row        (queue_row),
    .queue_u          (queue_u),
    .queue_truncated  (queue_truncated),
    .queue_pop        (queue_pop),
    .link_room        (link_room),
    .score_valid      (score_valid),
    .cfg_w_min        (cfg_w_min),
    .cfg_w_max        (cfg_w_max),
    .coef_req         (coef_req),
    .coef_write       (coef_write),
    .coef_plane       (coef_plane),
    .coef_band        (coef_band),
    .coef_wdata       (coef_wdata),
    .coef_ack         (coef_ack),
    .coef_rdata       (coef_rdata),
    .count_tested     (count_tested),
    .count_busy       (count_busy),
    .issue_valid      (issue_valid),
    .issue_kind       (issue_kind),
    .issue_row        (issue_row),
    .issue_u          (issue_u),
    .issue_truncated  (issue_truncated),
    .result_valid     (result_valid),
    .result_phase     (result_phase),
    .result_candidate (result_candidate),
    .result_w         (result_w)
  );

  ple_continuity_scorer u_scorer (
    .clk               (clk_core),
    .rst_core_n        (rst_core_n),
    .rst_dp_n          (rst_dp_n),
    .test_mode         (test_mode),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .tolerance_value   (tolerance_value),
    .issue_valid       (issue_valid),
    .issue_kind        (issue_kind),
    .issue_row         (issue_row),
    .issue_u           (issue_u),
    .issue_truncated   (issue_truncated),
    .result_valid      (result_valid),
    .result_phase      (result_phase),
    .result_candidate  (result_candidate),
    .result_w          (result_w),
    .score_valid       (score_valid),
    .score_kind        (score_kind),
    .score_row         (score_row),
    .score_u           (score_u),
    .score_truncated   (score_truncated),
    .score_best1_valid (score_best1_valid),
    .score_best1_plane (score_best1_plane),
    .score_best1_w     (score_best1_w),
    .score_best2_valid (score_best2_valid),
    .score_best2_plane (score_best2_plane),
    .score_best2_w     (score_best2_w)
  );

  // LINKING AND PEAK BUFFER
  ple_segment_linker u_linker (
    .clk                 (clk_core),
    .rst_n               (rst_dp_n),
    .test_mode           (test_mode),
    .score_valid         (score_valid),
    .score_kind          (score_kind),
    .score_row           (score_row),
    .score_u             (score_u),
    .score_truncated     (score_truncated),
    .score_best1_valid   (score_best1_valid),
    .score_best1_plane   (score_best1_plane),
    .score_best1_w       (score_best1_w),
    .score_best2_valid   (score_best2_valid),
    .score_best2_plane   (score_best2_plane),
    .score_best2_w       (score_best2_w),
    .link_room           (link_room),
    .cfg_vote_margin     (cfg_vote_margin),
    .count_id_exhausted  (count_id_exhausted),
    .count_row_dropped   (count_row_dropped),
    .claim_valid         (claim_valid),
    .claim_row           (claim_row),
    .claim_gap           (claim_gap),
    .claim_frame_start   (claim_frame_start),
    .store_valid         (store_valid),
    .store_slot          (store_slot),
    .store_index         (store_index),
    .store_entry         (store_entry),
    .release_valid       (release_valid),
    .release_provisional (release_provisional),
    .held_valid          (held_valid),
    .held_row            (held_row),
    .slot_occupied       (slot_occupied),
    .claim_slot          (claim_slot),
    .find_valid          (find_valid),
    .find_id             (find_id),
    .find_done           (find_done),
    .find_label          (find_label),
    .find_count          (find_count),
    .deref_valid         (deref_valid),
    .deref_id            (deref_id),
    .deref_ready         (deref_ready)
  );

  ple_peak_buffer u_peak_buffer (
    .clk                 (clk_core),
    .rst_n               (rst_dp_n),
    .test_mode           (test_mode),
    .claim_valid         (claim_valid),
    .claim_row           (claim_row),
    .claim_gap           (claim_gap),
    .claim_frame_start   (claim_frame_start),
    .store_valid         (store_valid),
    .store_slot          (store_slot),
    .store_index         (store_index),
    .store_entry         (store_entry),
    .release_valid       (release_valid),
    .release_provisional (release_provisional),
    .held_valid          (held_valid),
    .held_row            (held_row),
    .slot_occupied       (slot_occupied),
    .claim_slot          (claim_slot),
    .ready_valid         (ready_valid),
    .ready_slot          (ready_slot),
    .ready_count         (ready_count),
    .ready_row           (ready_row),
    .ready_provisional   (ready_provisional),
    .ready_gap           (ready_gap),
    .ready_frame_start   (ready_frame_start),
    .ready_pop           (ready_pop),
    .read_request        (read_request),
    .read_slot           (read_slot),
    .read_index          (read_index),
    .read_accept         (read_accept),
    .read_data_valid     (read_data_valid),
    .read_data           (read_data)
  );

  // OUTPUT
  ple_output_stage u_output (
    .clk               (clk_core),
    .rst_n             (rst_dp_n),
    .host_phase        (host_phase),
    .ready_valid       (ready_valid),
    .ready_slot        (ready_slot),
    .ready_count       (ready_count),
    .ready_row         (ready_row),
    .ready_provisional (ready_provisional),
    .ready_gap         (ready_gap),
    .ready_frame_start (ready_frame_start),
    .ready_pop         (ready_pop),
    .read_request      (read_request),
    .read_slot         (read_slot),
    .read_index        (read_index),
    .read_accept       (read_accept),
    .read_data_valid   (read_data_valid),
    .read_data         (read_data),
    .find_valid        (find_valid),
    .find_id           (find_id),
    .find_done         (find_done),
    .find_label        (find_label),
    .find_count        (find_count),
    .deref_valid       (deref_valid),
    .deref_id          (deref_id),
    .deref_ready       (deref_ready),
    .out_word_valid    (out_word_valid),
    .out_word          (out_word),
    .out_word_fs       (out_word_fs),
    .out_word_pop      (out_word_pop)
  );

  ple_host_port u_host (
    .clk_host       (clk_host),
    .rst_host_n     (rst_host_n),
    .out_word_valid (out_word_valid),
    .out_word       (out_word),
    .out_word_fs    (out_word_fs),
    .out_word_pop   (out_word_pop),
    .host_data      (host_data_functional),
    .host_valid     (host_valid),
    .host_fs        (host_fs),
    .host_ready     (host_ready)
  );

  // SCAN OUTPUTS
  // The chain tails are tied low here and connected when the flow stitches the chains.
  ple_scan_mux u_scan_out_mux_0 (
    .functional_in (host_data_functional[0]),
    .scan_in       (1'b0),
    .test_mode     (test_mode),
    .data_out      (host_data[0])
  );

  ple_scan_mux u_scan_out_mux_1 (
    .functional_in (host_data_functional[1]),
    .scan_in       (1'b0),
    .test_mode     (test_mode),
    .data_out      (host_data[1])
  );

  ple_scan_mux u_scan_out_mux_2 (
    .functional_in (host_data_functional[2]),
    .scan_in       (1'b0),
    .test_mode     (test_mode),
    .data_out      (host_data[2])
  );

  ple_scan_mux u_scan_out_mux_3 (
    .functional_in (host_data_functional[3]),
    .scan_in       (1'b0),
    .test_mode     (test_mode),
    .data_out      (host_data[3])
  );

  ple_scan_mux u_scan_out_mux_4 (
    .functional_in (host_data_functional[4]),
    .scan_in       (1'b0),
    .test_mode     (test_mode),
    .data_out      (host_data[4])
  );

  ple_scan_mux u_scan_out_mux_5 (
    .functional_in (host_data_functional[5]),
    .scan_in       (1'b0),
    .test_mode     (test_mode),
    .data_out      (host_data[5])
  );

  ple_scan_mux u_scan_out_mux_6 (
    .functional_in (host_data_functional[6]),
    .scan_in       (1'b0),
    .test_mode     (test_mode),
    .data_out      (host_data[6])
  );

  ple_scan_mux u_scan_out_mux_7 (
    .functional_in (host_data_functional[7]),
    .scan_in       (1'b0),
    .test_mode     (test_mode),
    .data_out      (host_data[7])
  );

  assign host_data[15:8] = host_data_functional[15:8];

endmodule
