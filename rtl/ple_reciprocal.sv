// Pipelined reciprocal 2^24 / w saturated to 16 bits, two quotient bits per stage.
module ple_reciprocal #(
  parameter int PAYLOAD_WIDTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     in_valid,
  input  logic [15:0]              in_w,
  input  logic [PAYLOAD_WIDTH-1:0] in_payload,
  output logic                     out_valid,
  output logic [15:0]              out_depth,
  output logic [PAYLOAD_WIDTH-1:0] out_payload
);

  localparam int STAGES = 8;

  // PIPELINE REGISTERS
  logic                     stage_valid [STAGES];
  logic [15:0]              stage_w [STAGES-1];
  logic [17:0]              stage_w3 [STAGES-1];
  logic [15:0]              stage_remainder [STAGES];
  logic [15:0]              stage_quotient [STAGES];
  logic                     stage_saturate [STAGES];
  logic [PAYLOAD_WIDTH-1:0] stage_payload [STAGES];

  // FIRST STAGE
  // The dividend 2^24 starts as the remainder 256 against a divisor above 256, so the first two quotient bits are
  // floor(1024 / w) and come from constant compares. A divisor of 256 or less (zero included) gives a quotient of
  // 65536 or more, so it saturates and its quotient bits are not used.
  logic [1:0]  first_digit;
  logic [15:0] first_remainder;
  logic [17:0] first_w3;

  assign first_w3 = {2'b00, in_w} + {1'b0, in_w, 1'b0};

  always_comb begin
    if (in_w <= 16'd341) begin
      first_digit = 2'd3;
      first_remainder = 16'd1024 - first_w3[15:0];
    end else if (in_w <= 16'd512) begin
      first_digit = 2'd2;
      first_remainder = 16'd1024 - {in_w[14:0], 1'b0};
    end else if (in_w <= 16'd1024) begin
      first_digit = 2'd1;
      first_remainder = 16'd1024 - in_w;
    end else begin
      first_digit = 2'd0;
      first_remainder = 16'd1024;
    end
  end

  // RADIX-4 STAGES
  // The three trial subtractions of w, 2w and 3w run side by side, so a stage has one adder in depth.
  logic [15:0] next_remainder [STAGES];
  logic [15:0] next_quotient [STAGES];

  always_comb begin
    next_remainder[0] = first_remainder;
    next_quotient[0] = {14'd0, first_digit};
    for (int s = 1; s < STAGES; s++) begin
      logic [17:0] shifted;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [18:0] trial_1;
      logic [18:0] trial_2;
      logic [18:0] trial_3;
      /* verilator lint_on UNUSEDSIGNAL */
      shifted = {stage_remainder[s-1], 2'b00};
      trial_1 = {1'b0, shifted} - {3'b000, stage_w[s-1]};
      trial_2 = {1'b0, shifted} - {2'b00, stage_w[s-1], 1'b0};
      trial_3 = {1'b0, shifted} - {1'b0, stage_w3[s-1]};
      if (!trial_3[18]) begin
        next_remainder[s] = 16'(trial_3);
        next_quotient[s] = {stage_quotient[s-1][13:0], 2'd3};
      end else if (!trial_2[18]) begin
        next_remainder[s] = 16'(trial_2);
        next_quotient[s] = {stage_quotient[s-1][13:0], 2'd2};
      end else if (!trial_1[18]) begin
        next_remainder[s] = 16'(trial_1);
        next_quotient[s] = {stage_quotient[s-1][13:0], 2'd1};
      end else begin
        next_remainder[s] = shifted[15:0];
        next_quotient[s] = {stage_quotient[s-1][13:0], 2'd0};
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_w[0] <= in_w;
    stage_w3[0] <= first_w3;
    stage_saturate[0] <= (in_w <= 16'd256);
    stage_payload[0] <= in_payload;
    for (int s = 1; s < STAGES - 1; s++) begin
      stage_w[s] <= stage_w[s-1];
      stage_w3[s] <= stage_w3[s-1];
    end
    for (int s = 1; s < STAGES; s++) begin
      stage_saturate[s] <= stage_saturate[s-1];
      stage_payload[s] <= stage_payload[s-1];
    end
    for (int s = 0; s < STAGES; s++) begin
      stage_remainder[s] <= next_remainder[s];
      stage_quotient[s] <= next_quotient[s];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= in_valid;
      for (int s = 1; s < STAGES; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  // RESULT
  assign out_valid = stage_valid[STAGES-1];
  assign out_depth = stage_saturate[STAGES-1] ? 16'hffff : stage_quotient[STAGES-1];
  assign out_payload = stage_payload[STAGES-1];

endmodule
