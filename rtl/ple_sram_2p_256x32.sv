// Two-port 256x32 SRAM wrapper: port A reads and writes, port B only reads.
module ple_sram_2p_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic        a_read,
  input  logic [7:0]  a_address,
  input  logic [31:0] a_write_data,
  input  logic [31:0] a_write_mask,
  output logic [31:0] a_read_data,
  input  logic        b_enable,
  input  logic        b_read,
  input  logic [7:0]  b_address,
  output logic [31:0] b_read_data
);

  logic a_memory_enable;
  logic b_memory_enable;

  // Scan shift must never write or read the array
  assign a_memory_enable = a_enable & ~test_mode;
  assign b_memory_enable = b_enable & ~test_mode;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_memory_enable),
    .A_WEN       (a_write),
    .A_REN       (a_read),
    .A_ADDR      (a_address),
    .A_DIN       (a_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_read_data),
    .A_BM        (a_write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_memory_enable),
    .B_WEN       (1'b0),
    .B_REN       (b_read),
    .B_ADDR      (b_address),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_read_data),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
