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
  logic [15:0]              stage_w [STAGES];
  logic [16:0]              stage_remainder [STAGES];
  logic [15:0]              stage_quotient [STAGES];
  logic                     stage_saturate [STAGES];
  logic [PAYLOAD_WIDTH-1:0] stage_payload [STAGES];

  // STAGE INPUTS
  // A divisor of 256 or less (zero included) gives a quotient of 65536 or more, so it saturates.
  logic [15:0]              input_w [STAGES];
  logic [16:0]              input_remainder [STAGES];
  logic [15:0]              input_quotient [STAGES];

  always_comb begin
    input_w[0] = in_w;
    input_remainder[0] = 17'd256;
    input_quotient[0] = '0;
    for (int s = 1; s < STAGES; s++) begin
      input_w[s] = stage_w[s-1];
      input_remainder[s] = stage_remainder[s-1];
      input_quotient[s] = stage_quotient[s-1];
    end
  end

  // LONG DIVISION
  logic [16:0] next_remainder [STAGES];
  logic [15:0] next_quotient [STAGES];

  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      logic [17:0] shifted;
      logic [16:0] remainder;
      logic [15:0] quotient;
      remainder = input_remainder[s];
      quotient = input_quotient[s];
      for (int b = 0; b < 2; b++) begin
        shifted = {remainder, 1'b0};
        quotient = {quotient[14:0], 1'b0};
        if (shifted >= {2'b00, input_w[s]}) begin
          shifted = shifted - {2'b00, input_w[s]};
          quotient[0] = 1'b1;
        end
        remainder = shifted[16:0];
      end
      next_remainder[s] = remainder;
      next_quotient[s] = quotient;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STAGES; s++) begin
      stage_w[s] <= input_w[s];
      stage_remainder[s] <= next_remainder[s];
      stage_quotient[s] <= next_quotient[s];
    end
    stage_saturate[0] <= (in_w <= 16'd256);
    stage_payload[0] <= in_payload;
    for (int s = 1; s < STAGES; s++) begin
      stage_saturate[s] <= stage_saturate[s-1];
      stage_payload[s] <= stage_payload[s-1];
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
