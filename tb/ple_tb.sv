`timescale 1ns/1ps

module ple_tb;

  // SCRIPT OPERATIONS
  localparam logic [7:0] OP_HEADER        = 8'h01;
  localparam logic [7:0] OP_WATCHDOG      = 8'h02;
  localparam logic [7:0] OP_END           = 8'h03;
  localparam logic [7:0] OP_STEP          = 8'h04;
  localparam logic [7:0] OP_SPI_WRITE     = 8'h10;
  localparam logic [7:0] OP_SPI_READ      = 8'h11;
  localparam logic [7:0] OP_SPI_NONZERO   = 8'h12;
  localparam logic [7:0] OP_SPI_FIGURE    = 8'h13;
  localparam logic [7:0] OP_SPI_RAW       = 8'h14;
  localparam logic [7:0] OP_SPI_GAP       = 8'h15;
  localparam logic [7:0] OP_ARM           = 8'h16;
  localparam logic [7:0] OP_SPI_SKIPPED   = 8'h17;
  localparam logic [7:0] OP_CAM_FRAME     = 8'h20;
  localparam logic [7:0] OP_WAIT_CAM_IDLE = 8'h21;
  localparam logic [7:0] OP_WAIT_CAM_ROW  = 8'h22;
  localparam logic [7:0] OP_WAIT_CAM_STOP = 8'h23;
  localparam logic [7:0] OP_WAIT_PS       = 8'h30;
  localparam logic [7:0] OP_SYNC          = 8'h31;
  localparam logic [7:0] OP_WAIT_DRAIN    = 8'h32;
  localparam logic [7:0] OP_CUT           = 8'h33;
  localparam logic [7:0] OP_SUBSET        = 8'h34;
  localparam logic [7:0] OP_RESET_PULSE   = 8'h40;
  localparam logic [7:0] OP_HOST_READY    = 8'h41;
  localparam logic [7:0] OP_QUIET         = 8'h42;
  localparam logic [7:0] OP_RESET_LOW     = 8'h43;
  localparam logic [7:0] OP_CORE_STOP     = 8'h44;
  localparam logic [7:0] OP_TEST_MODE     = 8'h45;

  // CAMERA DESCRIPTOR OPERATIONS
  localparam logic [7:0] CAM_FRAME        = 8'h80;
  localparam logic [7:0] CAM_ROW          = 8'h81;
  localparam logic [7:0] CAM_SPAN         = 8'h82;
  localparam logic [7:0] CAM_STOP         = 8'h84;
  localparam logic [7:0] CAM_END          = 8'h85;
  localparam logic [7:0] CAM_IDLE         = 8'h86;

  // EXPECTED WORD KINDS
  localparam logic [3:0] KIND_WORD        = 4'h0;
  localparam logic [3:0] KIND_WORD_FS     = 4'h1;
  localparam logic [3:0] KIND_UNUSED      = 4'hE;
  localparam logic [3:0] KIND_SEGMENT     = 4'hF;

  localparam int STIMULUS_WORDS = 1 << 18;
  localparam int EXPECTED_WORDS = 1 << 17;
  localparam int ERROR_LIMIT = 5;

  // PORTS
  logic        core_clk;
  logic        rst_n;
  logic        cam_pclk;
  logic [15:0] cam_data;
  logic        cam_lv;
  logic        cam_fv;
  wire         host_clk;
  wire  [15:0] host_data;
  wire         host_valid;
  wire         host_fs;
  logic        host_ready;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  logic        scan_clk;
  logic        scan_en;
  logic        test_mode;

  ple_chip dut (.*);

  // RUN STATE
  logic [63:0] stimulus [0:STIMULUS_WORDS-1];
  logic [19:0] expected [0:EXPECTED_WORDS-1];
  string       test_name;
  real         core_period_ns;
  int          error_count;
  int          step;
  bit          run_done;

  task automatic report_error(input string message);
    error_count++;
    $display("ERROR at %0.1f ns, step %0d: %s", $realtime, step, message);
    if (error_count >= ERROR_LIMIT)
      finish_run();
  endtask

  task automatic finish_run();
    if (run_done)
      return;
    run_done = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // CLOCKS
  logic cam_clock_run;
  logic core_clock_run;

  // The core clock stops low when core_clock_run falls, after its high phase.
  initial begin
    core_period_ns = 7.5;
    if ($value$plusargs("period_ns=%f", core_period_ns))
      $display("core_clk period %0.3f ns", core_period_ns);
    core_clk = 1'b0;
    core_clock_run = 1'b1;
    forever begin
      #(core_period_ns / 2.0);
      if (core_clk)
        core_clk = 1'b0;
      else if (core_clock_run)
        core_clk = 1'b1;
    end
  end

  // The pixel clock stops low when cam_clock_run falls, after its high phase.
  initial begin
    cam_pclk = 1'b0;
    forever begin
      #5.0;
      if (cam_pclk)
        cam_pclk = 1'b0;
      else if (cam_clock_run)
        cam_pclk = 1'b1;
    end
  end

  // The scan clock stops low when scan_clock_run falls, after its high phase.
  logic scan_clock_run;

  initial begin
    scan_clock_run = 1'b0;
    forever begin
      #20.0;
      if (scan_clk)
        scan_clk = 1'b0;
      else if (scan_clock_run)
        scan_clk = 1'b1;
    end
  end

  // CAMERA
  logic [7:0] row_pixels [0:1279];
  int         camera_index;
  bit         camera_request;
  bit         camera_busy;
  int         camera_rows_done;
  bit         frame_rise_pending;    // cam_fv rises with the next camera cycle

  function automatic logic [7:0] op_of(input logic [63:0] word);
    return word[63:56];
  endfunction

  function automatic int field_a(input logic [63:0] word);
    return int'(word[55:32]);
  endfunction

  function automatic int field_b(input logic [63:0] word);
    return int'(word[31:0]);
  endfunction

  task automatic camera_cycle(input logic lv, input logic [15:0] data);
    @(posedge cam_pclk);
    #2.0;
    if (frame_rise_pending) begin
      cam_fv = 1'b1;
      frame_rise_pending = 1'b0;
    end
    cam_lv = lv;
    cam_data = lv ? data : 16'hFFFF;
  endtask

  task automatic camera_blank(input int cycles);
    repeat (cycles)
      camera_cycle(1'b0, 16'h0000);
  endtask

  task automatic camera_descriptor(input int start);
    int index;
    bit done;
    index = start;
    done = 1'b0;
    while (!done) begin
      logic [63:0] word;
      word = stimulus[index];
      index++;
      case (op_of(word))
        // With a[0] set, cam_fv rises in the first cycle that the descriptor drives next,
        // so a line can start in the first cam_fv cycle.
        CAM_FRAME: begin
          if (word[32]) begin
            frame_rise_pending = 1'b1;
          end else begin
            @(posedge cam_pclk);
            #2.0;
            cam_fv = 1'b1;
          end
          camera_rows_done = 0;
          camera_blank(field_b(word));
        end
        CAM_ROW: begin
          int width;
          int spans;
          bit hold;
          width = field_a(word) & 16'hFFFF;
          hold = word[48];
          spans = field_b(word) >>> 16;
          for (int column = 0; column < 1280; column++)
            row_pixels[column] = 8'd0;
          repeat (spans) begin
            logic [63:0] span;
            int first;
            int length;
            span = stimulus[index];
            index++;
            if (op_of(span) != CAM_SPAN)
              report_error($sformatf("camera descriptor word %0d is not a span", index - 1));
            first = field_a(span);
            length = field_b(span);
            for (int k = 0; k < length; k++) begin
              if (first + k < 1280)
                row_pixels[first + k] = stimulus[index + k / 8][8 * (k % 8) +: 8];
            end
            index += (length + 7) / 8;
          end
          for (int pair = 0; pair < width / 2; pair++) begin
            logic [15:0] data;
            data = (2 * pair + 1 < 1280) ? {row_pixels[2 * pair + 1], row_pixels[2 * pair]} : 16'hFFFF;
            camera_cycle(1'b1, data);
          end
          if (!hold) begin
            camera_cycle(1'b0, 16'h0000);
            camera_rows_done++;
            camera_blank((field_b(word) & 16'hFFFF) - 1);
          end
        end
        CAM_STOP: begin
          @(posedge cam_pclk);
          cam_clock_run = 1'b0;
          #(real'(field_b(word)) * 1.0e-3);
          if (word[32]) begin
            cam_lv = 1'b0;
            cam_fv = 1'b0;
            cam_data = 16'hFFFF;
          end
          cam_clock_run = 1'b1;
        end
        CAM_IDLE:
          camera_blank(field_b(word));
        CAM_END: begin
          @(posedge cam_pclk);
          #2.0;
          cam_fv = 1'b0;
          cam_lv = 1'b0;
          camera_blank(field_b(word));
          done = 1'b1;
        end
        default: begin
          report_error($sformatf("camera descriptor word %0d has unknown operation %02h", index - 1, op_of(word)));
          done = 1'b1;
        end
      endcase
    end
  endtask

  initial begin
    camera_request = 1'b0;
    camera_busy = 1'b0;
    camera_rows_done = 0;
    frame_rise_pending = 1'b0;
    cam_clock_run = 1'b1;
    cam_lv = 1'b0;
    cam_fv = 1'b0;
    cam_data = 16'hFFFF;
    forever begin
      wait (camera_request);
      camera_rows_done = 0;
      camera_busy = 1'b1;
      camera_request = 1'b0;
      camera_descriptor(camera_index);
      camera_busy = 1'b0;
    end
  end

  task automatic camera_start(input int index);
    wait (!camera_busy && !camera_request);
    camera_index = index;
    camera_request = 1'b1;
    wait (camera_busy);
  endtask

  // SPI MASTER
  // MOSI and chip select change 10 ns after a rising edge. MISO is read just before
  // the master raises spi_sclk, which is the value launched at the edge before.
  real          spi_gap_ns;
  realtime      spi_cs_rise_time;
  event         spi_edge_event;
  int           spi_edge_number;

  // miso_mode: 0 read data at edges 24 to 39 and 0 elsewhere, 1 always 0, 2 not checked
  task automatic spi_frame(input int bits, input logic [127:0] pattern, input int reset_edge,
                           input int miso_mode, input bit is_read, output logic [15:0] read_data);
    realtime wait_ns;
    read_data = 16'h0000;
    wait_ns = spi_cs_rise_time + spi_gap_ns - $realtime;
    if (wait_ns > 0.0)
      #(wait_ns);
    spi_cs_n = 1'b0;
    spi_mosi = pattern[127];
    if (reset_edge == -1) begin
      #10.0;
      rst_n = 1'b1;
      #10.0;
    end else begin
      #20.0;
    end
    for (int edge_index = 0; edge_index < bits; edge_index++) begin
      logic miso;
      miso = spi_miso;
      if (is_read && miso_mode == 0 && edge_index >= 24 && edge_index <= 39)
        read_data[39 - edge_index] = miso;
      else if (miso_mode != 2 && miso !== 1'b0)
        report_error($sformatf("spi_miso is %b before edge %0d, outside the read data bits", miso, edge_index));
      spi_sclk = 1'b1;
      spi_edge_number = edge_index;
      ->spi_edge_event;
      #10.0;
      spi_mosi = (edge_index + 1 < 128) ? pattern[126 - edge_index] : 1'b0;
      #10.0;
      spi_sclk = 1'b0;
      if (edge_index == reset_edge) begin
        #10.0;
        rst_n = 1'b1;
        #10.0;
      end else begin
        #20.0;
      end
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_cs_rise_time = $realtime;
    #20.0;
    if (miso_mode != 2 && spi_miso !== 1'b0)
      report_error("spi_miso is not 0 while spi_cs_n is high");
  endtask

  task automatic spi_write(input logic [14:0] address, input logic [15:0] data);
    logic [15:0] unused;
    spi_frame(32, {1'b0, address, data, 96'd0}, -2, 0, 1'b0, unused);
  endtask

  task automatic spi_read(input logic [14:0] address, output logic [15:0] data);
    spi_frame(40, {1'b1, address, 112'd0}, -2, 0, 1'b1, data);
  endtask

  // ARMED ACTIONS
  // An action waits for a chosen rising edge of the next SPI frames, then a delay.
  int      arm_action;
  int      arm_edge;
  longint  arm_delay_ps;
  longint  arm_parameter;

  initial begin
    arm_action = 0;
    forever begin
      @(spi_edge_event);
      if (arm_action != 0 && spi_edge_number == arm_edge) begin
        automatic int action = arm_action;
        automatic longint delay_ps = arm_delay_ps;
        automatic longint parameter_value = arm_parameter;
        arm_action = 0;
        fork
          begin
            #(real'(delay_ps) * 1.0e-3);
            case (action)
              1: begin
                camera_index = int'(parameter_value);
                camera_request = 1'b1;
              end
              2: begin
                rst_n = 1'b0;
                #(real'(parameter_value) * 1.0e-3);
                rst_n = 1'b1;
              end
              default: report_error($sformatf("unknown armed action %0d", action));
            endcase
          end
        join_none
      end
    end
  end

  // HOST SINK
  // Outputs are sampled at the falling edge of host_clk and taken as transferred at the
  // next rising edge, which must follow one core period later. A rising edge after a
  // stretched low phase (host_clk held in reset) transfers nothing. host_ready changes
  // 2 ns after a rising edge, well inside its input delay.
  int          ready_mode;
  logic        ready_level;
  int          ready_pause_max;
  int          ready_pause_left;
  logic [15:0] ready_lfsr;
  logic        sample_valid;
  logic        sample_fs;
  logic [15:0] sample_data;
  realtime     sample_time;
  logic [1:0]  ready_history;
  bit          quiet_check;
  bit          sink_enabled;
  longint      words_received;
  realtime     reset_fall_time;

  function automatic logic [15:0] lfsr_next(input logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  always @(negedge host_clk) begin
    sample_valid = host_valid;
    sample_fs = host_fs;
    sample_data = host_data;
    sample_time = $realtime;
  end

  always @(posedge host_clk) begin
    realtime low_time;
    low_time = $realtime - sample_time;
    if (sink_enabled && low_time > core_period_ns - 0.05 && low_time < core_period_ns + 0.05) begin
      if (sample_valid === 1'b1) begin
        if (ready_history[1] !== 1'b1)
          report_error("host_valid is 1 two edges after host_ready was sampled 0");
        if (quiet_check)
          report_error($sformatf("host word %04h while the datapath is held in reset", sample_data));
        check_word(sample_fs, sample_data);
      end else if (sample_valid !== 1'b0) begin
        report_error($sformatf("host_valid is %b", sample_valid));
      end
    end
    ready_history = {ready_history[0], host_ready};
    #2.0;
    if (ready_mode == 0) begin
      host_ready = ready_level;
    end else begin
      ready_lfsr = lfsr_next(ready_lfsr);
      if (ready_pause_left > 0) begin
        ready_pause_left--;
        host_ready = (ready_pause_left == 0);
      end else if (ready_lfsr[3:0] == 4'd0) begin
        ready_pause_left = 1 + int'(ready_lfsr[11:4]) % ready_pause_max;
        host_ready = 1'b0;
      end else begin
        host_ready = 1'b1;
      end
    end
  end

  // A reset restarts the ready history from the level that the chip will see.
  always @(negedge rst_n) begin
    reset_fall_time = $realtime;
    sample_time = -1.0;
    ready_history = {host_ready, host_ready};
  end

  // Held in reset, host_clk and host_valid must stay low.
  always @(posedge core_clk) begin
    if (sink_enabled && !rst_n && $realtime - reset_fall_time > 10.0) begin
      if (host_clk !== 1'b0 || host_valid !== 1'b0)
        report_error($sformatf("host_clk %b and host_valid %b during rst_n", host_clk, host_valid));
    end
  end

  // CHECKER
  int expected_count;
  int expected_index;
  int segment_start;
  int segment_number;
  bit trace_words;
  realtime last_word_time;

  // In subset mode the host may receive any in-order subset of the expected peaks, as
  // when the peak queue refuses peaks. A peak is found by its first two words.
  bit          subset_mode;
  int          subset_phase;
  logic [15:0] subset_word0;
  logic        subset_fs;
  int          skipped_peaks;

  function automatic string describe(input logic [15:0] word, input int position);
    case (position)
      0: return $sformatf("%04h (unlabeled %0d, u %0d)", word, word[15], word[14:0]);
      1: return $sformatf("%04h (row %0d, label %0d, provisional %0d, gap %0d)", word, word[15:6], word[5:2], word[1], word[0]);
      default: return $sformatf("%04h (depth %0d)", word, word);
    endcase
  endfunction

  task automatic check_subset(input logic fs, input logic [15:0] data);
    int k;
    case (subset_phase)
      0: begin
        subset_word0 = data;
        subset_fs = fs;
        subset_phase = 1;
      end
      1: begin
        k = expected_index;
        while (k + 2 < expected_count && expected[k][19:16] != KIND_SEGMENT
               && !(expected[k][15:0] === subset_word0 && expected[k + 1][15:0] === data))
          k += 3;
        if (k + 2 >= expected_count || expected[k][19:16] == KIND_SEGMENT) begin
          report_error($sformatf("host peak %s, %s is not among the peaks still expected in segment %0d",
                                 describe(subset_word0, 0), describe(data, 1), segment_number));
          subset_phase = 3;
        end else begin
          skipped_peaks += (k - expected_index) / 3;
          if (subset_fs !== (expected[k][19:16] == KIND_WORD_FS))
            report_error($sformatf("host_fs %b with %s", subset_fs, describe(subset_word0, 0)));
          expected_index = k + 2;
          subset_phase = 2;
        end
      end
      2: begin
        if (data !== expected[expected_index][15:0])
          report_error($sformatf("segment %0d: got %s after %s, expected %s", segment_number,
                                 describe(data, 2), describe(subset_word0, 0),
                                 describe(expected[expected_index][15:0], 2)));
        expected_index++;
        subset_phase = 0;
      end
      default:
        subset_phase = 0;
    endcase
  endtask

  task automatic check_word(input logic fs, input logic [15:0] data);
    logic [19:0] entry;
    int position;
    words_received++;
    last_word_time = $realtime;
    if (trace_words)
      $display("%0.1f ns: host word %04h fs %b, entry %0d", $realtime, data, fs, expected_index);
    if (subset_mode) begin
      check_subset(fs, data);
      return;
    end
    entry = expected[expected_index];
    position = (expected_index - segment_start) % 3;
    if (entry[19:16] != KIND_WORD && entry[19:16] != KIND_WORD_FS) begin
      report_error($sformatf("unexpected host word %s, fs %b, after the %0d words of segment %0d",
                             describe(data, 0), fs, expected_index - segment_start, segment_number));
      return;
    end
    if (data !== entry[15:0] || fs !== (entry[19:16] == KIND_WORD_FS)) begin
      report_error($sformatf("segment %0d peak %0d word %0d: got %s fs %b, expected %s fs %b",
                             segment_number, (expected_index - segment_start) / 3, position,
                             describe(data, position), fs, describe(entry[15:0], position),
                             entry[19:16] == KIND_WORD_FS));
    end
    expected_index++;
  endtask

  task automatic next_segment();
    while (expected[expected_index][19:16] != KIND_SEGMENT && expected_index < expected_count)
      expected_index++;
    expected_index++;
    segment_start = expected_index;
    segment_number++;
  endtask

  task automatic wait_drain(input int timeout_ns);
    realtime limit;
    limit = $realtime + real'(timeout_ns);
    while (expected[expected_index][19:16] != KIND_SEGMENT && $realtime < limit) begin
      @(posedge core_clk);
      if (subset_mode && subset_phase == 0 && $realtime - last_word_time > 10000.0)
        break;
    end
    if (subset_mode && subset_phase == 0 && expected[expected_index][19:16] != KIND_SEGMENT) begin
      while (expected[expected_index][19:16] != KIND_SEGMENT && expected_index < expected_count) begin
        expected_index += 3;
        skipped_peaks++;
      end
      next_segment();
    end else if (expected[expected_index][19:16] != KIND_SEGMENT) begin
      int missing;
      missing = 0;
      for (int k = expected_index; k < expected_count && expected[k][19:16] != KIND_SEGMENT; k++)
        missing++;
      report_error($sformatf("segment %0d: %0d words missing after %0d ns, next expected %s",
                             segment_number, missing, timeout_ns,
                             describe(expected[expected_index][15:0], (expected_index - segment_start) % 3)));
      next_segment();
    end else begin
      next_segment();
    end
  endtask

  // WATCHDOG
  realtime watchdog_limit_ns;

  initial begin
    watchdog_limit_ns = 50.0e6;
    forever begin
      #1000.0;
      if ($realtime > watchdog_limit_ns) begin
        report_error($sformatf("watchdog: run not finished after %0.0f ns", watchdog_limit_ns));
        finish_run();
      end
    end
  end

  // LINKER RESETS
  // The segment table model frees every id at each release of rst_n and of the datapath
  // soft reset. The release of CONTROL.datapath_reset is taken at its SPI write, while
  // the linker is still held.
  logic [15:0] control_written;

  always @(posedge rst_n) begin
    control_written = 16'h0000;
    ple_bench_state::linker_resets++;
  end

  // HOST CLOCK IN TEST MODE
  // Every clock root takes scan_clk in test mode and host_clk comes straight from the
  // divider on the core root, so host_clk must change at every rising scan_clk edge.
  // The divider is a scan flop in the netlist, so shift cycles are left out.
  logic host_clk_before;
  bit   host_clk_known;

  always @(negedge scan_clk) begin
    if (ple_bench_state::test_mode_steady && !scan_en) begin
      if (host_clk_known && host_clk === host_clk_before)
        report_error($sformatf("host_clk stays %b over a scan_clk cycle in test mode", host_clk));
      host_clk_before = host_clk;
      host_clk_known = 1'b1;
    end else begin
      host_clk_known = 1'b0;
    end
  end

  // SCRIPT
  task automatic run_script(input int start);
    int index;
    bit done;
    index = start;
    done = 1'b0;
    while (!done) begin
      logic [63:0] word;
      logic [15:0] data;
      int a;
      int b;
      word = stimulus[index];
      index++;
      a = field_a(word);
      b = field_b(word);
      case (op_of(word))
        OP_WATCHDOG:
          watchdog_limit_ns = real'(b) * 1000.0;
        OP_STEP: begin
          step = b;
          $display("%0.1f ns: step %0d", $realtime, b);
        end
        OP_SPI_WRITE: begin
          spi_write(a[14:0], b[15:0]);
          if (a[14:0] == 15'h0001) begin
            if (control_written[2] && !b[2])
              ple_bench_state::linker_resets++;
            control_written = b[15:0];
          end
        end
        OP_SPI_READ: begin
          spi_read(a[14:0], data);
          if ((data & b[31:16]) !== (b[15:0] & b[31:16]))
            report_error($sformatf("SPI read of %04h returned %04h, expected %04h (mask %04h)",
                                   a, data, b[15:0], b[31:16]));
        end
        OP_SPI_NONZERO: begin
          spi_read(a[14:0], data);
          if (data === 16'h0000)
            report_error($sformatf("SPI read of %04h returned 0, expected a nonzero count", a));
          else
            $display("register %04h reads %0d", a, data);
        end
        OP_SPI_FIGURE: begin
          logic [15:0] tested_low;
          logic [15:0] tested_high;
          logic [15:0] busy_low;
          logic [15:0] busy_high;
          longint tested;
          longint busy;
          spi_read(15'h0020, tested_low);
          spi_read(15'h0021, tested_high);
          spi_read(15'h0022, busy_low);
          spi_read(15'h0023, busy_high);
          tested = {tested_high, tested_low};
          busy = {busy_high, busy_low};
          $display("peaks tested %0d, busy cycles %0d", tested, busy);
          if (tested == 0)
            report_error("no peaks tested, so peak_interval_cycles cannot be measured");
          else if (busy % tested == 0)
            $display("FIGURE peak_interval_cycles %0d", busy / tested);
          else
            $display("FIGURE peak_interval_cycles %0.1f", real'(busy) / real'(tested));
        end
        OP_SPI_RAW: begin
          int reset_edge;
          reset_edge = (a >> 8) & 8'hFF;
          if (reset_edge == 8'hFF)
            reset_edge = -2;
          else if (reset_edge == 8'hFE)
            reset_edge = -1;
          spi_frame(a & 8'hFF, {stimulus[index], stimulus[index + 1]}, reset_edge, (a >> 16) & 3, a[18], data);
          index += 2;
          if (a[18] && ((a >> 16) & 3) == 0 && data !== b[15:0])
            report_error($sformatf("SPI raw read returned %04h, expected %04h", data, b[15:0]));
        end
        OP_SPI_GAP:
          spi_gap_ns = real'(b) * 1.0e-3;
        OP_SPI_SKIPPED: begin
          logic [15:0] expected_data;
          spi_read(a[14:0], data);
          expected_data = b[15:0] + 16'(int'(signed'(b[31:16])) * skipped_peaks);
          if (data !== expected_data)
            report_error($sformatf("SPI read of %04h returned %04h, expected %04h with %0d peaks refused",
                                   a[14:0], data, expected_data, skipped_peaks));
          if (a[23:16] != 0 && (skipped_peaks == 0 || skipped_peaks > a[23:16]))
            report_error($sformatf("%0d peaks refused, expected 1 to %0d", skipped_peaks, a[23:16]));
        end
        OP_ARM: begin
          arm_edge = (a >> 8) & 8'hFF;
          arm_delay_ps = b;
          arm_parameter = field_b(stimulus[index]);
          index++;
          arm_action = a & 8'hFF;
        end
        OP_CAM_FRAME:
          camera_start(b);
        OP_WAIT_CAM_IDLE:
          wait (!camera_busy && !camera_request);
        OP_WAIT_CAM_ROW: begin
          wait (camera_rows_done > a || !camera_busy);
          repeat (b)
            @(posedge cam_pclk);
        end
        OP_WAIT_CAM_STOP:
          wait (!cam_clock_run);
        OP_WAIT_PS:
          #(real'(b) * 1.0e-3);
        OP_SYNC: begin
          repeat (b) begin
            case (a)
              0: @(posedge core_clk);
              1: @(posedge cam_pclk);
              default: @(posedge host_clk);
            endcase
          end
        end
        OP_WAIT_DRAIN:
          wait_drain(b);
        OP_CUT:
          next_segment();
        OP_SUBSET: begin
          if (subset_phase != 0)
            report_error("subset mode ends inside a peak");
          subset_mode = b[0];
          subset_phase = 0;
          if (b[0])
            skipped_peaks = 0;
          else
            $display("%0d expected peaks were refused", skipped_peaks);
        end
        OP_RESET_PULSE: begin
          rst_n = 1'b0;
          #(real'(b) * 1.0e-3);
          rst_n = 1'b1;
        end
        OP_RESET_LOW:
          rst_n = 1'b0;
        OP_CORE_STOP: begin
          @(negedge core_clk);
          core_clock_run = 1'b0;
          #(real'(b) * 1.0e-3);
          core_clock_run = 1'b1;
        end
        OP_HOST_READY: begin
          ready_level = b[0];
          ready_pause_max = (b > 0) ? b : 1;
          ready_pause_left = 0;
          ready_mode = a;
        end
        OP_QUIET:
          quiet_check = b[0];
        // Host words are not defined in test mode, so the sink is off while test_mode is 1.
        // The SRAM models flag any access while test_mode_steady is 1, which rises 50 ns
        // after test_mode and falls before it, so the clock muxes switching stay outside.
        OP_TEST_MODE: begin
          scan_clock_run = b[2];
          if (b[0])
            sink_enabled = 1'b0;
          if (!b[0])
            ple_bench_state::test_mode_steady = 1'b0;
          test_mode = b[0];
          if (b[0])
            fork
              begin
                #50.0;
                if (test_mode)
                  ple_bench_state::test_mode_steady = 1'b1;
              end
            join_none
          scan_en = b[1];
          if (!b[0] && !sink_enabled) begin
            sample_time = -1.0;
            ready_history = {host_ready, host_ready};
            sink_enabled = 1'b1;
          end
        end
        OP_END:
          done = 1'b1;
        default: begin
          report_error($sformatf("script word %0d has unknown operation %02h", index - 1, op_of(word)));
          done = 1'b1;
        end
      endcase
    end
  endtask

  // MAIN
  initial begin
    logic [63:0] header;
    error_count = 0;
    step = 0;
    run_done = 1'b0;
    rst_n = 1'b0;
    host_ready = 1'b1;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b1;
    spi_gap_ns = 120.0;
    spi_cs_rise_time = 0.0;
    spi_edge_number = -1;
    ready_mode = 0;
    ready_level = 1'b1;
    ready_pause_max = 1;
    ready_pause_left = 0;
    ready_lfsr = 16'hACE1;
    sample_valid = 1'b0;
    sample_fs = 1'b0;
    sample_data = 16'h0000;
    sample_time = -1.0;
    ready_history = 2'b11;
    quiet_check = 1'b0;
    sink_enabled = 1'b0;
    words_received = 0;
    last_word_time = 0.0;
    subset_mode = 1'b0;
    subset_phase = 0;
    skipped_peaks = 0;
    expected_index = 0;
    segment_start = 0;
    segment_number = 0;
    reset_fall_time = 0.0;
    control_written = 16'h0000;
    host_clk_known = 1'b0;

    for (int k = 0; k < STIMULUS_WORDS; k++)
      stimulus[k] = '1;
    for (int k = 0; k < EXPECTED_WORDS; k++)
      expected[k] = {KIND_UNUSED, 16'h0000};

    trace_words = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) begin
      report_error("no +test=NAME given");
      finish_run();
    end
    $readmemh({"tests/cases/", test_name, ".stim.hex"}, stimulus);
    $readmemh({"tests/cases/", test_name, ".expect.hex"}, expected);
    header = stimulus[0];
    if (op_of(header) != OP_HEADER || field_a(header) != 24'h504C45) begin
      report_error($sformatf("tests/cases/%s.stim.hex is missing or has no header", test_name));
      finish_run();
    end
    expected_count = field_b(header);
    if (expected_count >= EXPECTED_WORDS || expected[expected_count][19:16] != KIND_UNUSED
        || (expected_count > 0 && expected[expected_count - 1][19:16] == KIND_UNUSED)) begin
      report_error($sformatf("tests/cases/%s.expect.hex does not hold %0d entries", test_name, expected_count));
      finish_run();
    end
    $display("run %s: %0d expected entries", test_name, expected_count);

    // Power-on reset, with the camera idle and chip select high. test_mode is
    // high for the first nanosecond, so that every reset bypassed in test mode
    // falls once while rst_n is low: a two-state simulator applies an
    // asynchronous reset only on its edge, and a net that starts low from a
    // random initial state would otherwise never reset its registers.
    #1.0;
    test_mode = 1'b0;
    #99.0;
    rst_n = 1'b1;
    sink_enabled = 1'b1;
    #200.0;

    run_script(1);

    // Every expected word must have arrived, and nothing more
    #2000.0;
    if (expected_index < expected_count)
      report_error($sformatf("%0d expected entries were never reached (segment %0d)",
                             expected_count - expected_index, segment_number));
    $display("%0d host words received and checked", words_received);
    finish_run();
  end

endmodule
