// Plane test lane from coefficient word to inverse depth and candidate flag.
module ple_tester_lane #(
  parameter int SRAMS = 1                       // coefficient SRAMs owned by the lane
) (
  input  logic                clk,
  input  logic [SRAMS*64-1:0] read_data,        // macro outputs
  input  logic                read_select,      // SRAM of the word at the macro outputs
  input  logic [3:0]          v,
  input  logic [14:0]         u,
  input  logic [15:0]         w_min,
  input  logic [15:0]         w_max,
  output logic [SRAMS*64-1:0] word,             // pin registers, also read back over SPI
  output logic                candidate,
  output logic [15:0]         w
);

  logic               word_select;
  logic        [63:0] coefficients;
  logic        [15:0] coef_a;
  logic signed [15:0] coef_b;
  logic signed [15:0] coef_c;
  logic signed [15:0] coef_d;
  logic signed [19:0] e_next;
  logic signed [19:0] cv_next;
  logic signed [19:0] e;
  logic signed [19:0] cv;
  logic        [15:0] a;
  logic        [35:0] rows [18];
  logic        [35:0] sum_next;
  logic        [35:0] carry_next;
  logic        [35:0] sum;
  logic        [35:0] carry;
  logic signed [19:0] w_full_next;
  logic signed [19:0] w_full;

  localparam logic [35:0] SIGN_CORRECTION = 36'hB_8008_0000;  // -(2^34 - 2^19) - 2^31, modulo 2^36

  // CARRY-SAVE REDUCTION
  // Full adders take three rows to two until two rows are left.
  function automatic logic [71:0] carry_save_sum(input logic [35:0] operands [18]);
    logic [35:0] level [18];
    logic [35:0] reduced [18];
    int          count;
    int          next_count;

    level = operands;
    count = 18;
    while (count > 2) begin
      next_count = 0;
      reduced = level;
      for (int group = 0; group + 3 <= count; group += 3) begin
        reduced[next_count] = level[group] ^ level[group + 1] ^ level[group + 2];
        reduced[next_count + 1] = ((level[group] & level[group + 1]) | (level[group] & level[group + 2]) | (level[group + 1] & level[group + 2])) << 1;
        next_count += 2;
      end
      for (int rest = count - count % 3; rest < count; rest++) begin
        reduced[next_count] = level[rest];
        next_count += 1;
      end
      level = reduced;
      count = next_count;
    end

    return {level[0], level[1]};
  endfunction

  // PIN REGISTERS
  // Every lane keeps its own copy of the word select beside its pin registers, so no register shared by the
  // lanes drives the multiplexers in front of the first multiply stage.
  always_ff @(posedge clk) begin
    word <= read_data;
    word_select <= read_select;
  end

  // WORD SELECT
  generate
    if (SRAMS == 2) begin : g_two_srams
      assign coefficients = word_select ? word[127:64] : word[63:0];
    end else begin : g_one_sram
      logic word_select_unused;
      assign word_select_unused = word_select;
      assign coefficients = word[63:0];
    end
  endgenerate

  assign coef_a = coefficients[15:0];
  assign coef_b = coefficients[31:16];
  assign coef_c = coefficients[47:32];
  assign coef_d = coefficients[63:48];

  // FIRST MULTIPLY STAGE
  // e = b + d*v and c*v both fit 20 bits signed for v up to 15.
  assign e_next = 20'(coef_b) + 20'(coef_d) * $signed({16'd0, v});
  assign cv_next = 20'(coef_c) * $signed({16'd0, v});

  always_ff @(posedge clk) begin
    e <= e_next;
    cv <= cv_next;
    a <= coef_a;
  end

  // SECOND MULTIPLY STAGE
  // acc = u*e + c*v*4096 + a*65536 is summed as 18 rows into carry-save form, with no carry chain
  // in this stage. Signed rows carry an inverted sign bit, and the last row holds the correction.
  always_comb begin
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      rows[bit_index] = 36'({~(u[bit_index] & e[19]), {19{u[bit_index]}} & e[18:0]}) << bit_index;
    end
    rows[15] = 36'({~cv[19], cv[18:0]}) << 12;
    rows[16] = 36'(a) << 16;
    rows[17] = SIGN_CORRECTION;
  end

  assign {sum_next, carry_next} = carry_save_sum(rows);

  always_ff @(posedge clk) begin
    sum <= sum_next;
    carry <= carry_next;
  end

  // ACCUMULATE
  assign w_full_next = 20'((sum + carry) >> 16);

  always_ff @(posedge clk) begin
    w_full <= w_full_next;
  end

  // RANGE CHECK
  always_ff @(posedge clk) begin
    candidate <= (w_full >= $signed({4'd0, w_min})) && (w_full <= $signed({4'd0, w_max}));
    w <= w_full[15:0];
  end

endmodule
