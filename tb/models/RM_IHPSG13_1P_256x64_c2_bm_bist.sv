module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] memory [0:255];

  // BIST SELECT
  wire        clk     = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        men     = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        wen     = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        ren     = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [63:0] mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  // ACCESS
  // Same behaviour as the kit's model: masked write, write-through read, output held otherwise.
  always @(posedge clk) begin
    if (men && wen) begin
      memory[address] <= (memory[address] & ~mask) | (data & mask);
      if (ren)
        A_DOUT <= (memory[address] & ~mask) | (data & mask);
    end else if (men && ren) begin
      A_DOUT <= memory[address];
    end
  end

  // TEST MODE
  // The SRAM wrappers block every access while test_mode is 1, so scan shift never changes
  // an array. A coefficient SRAM keeps its words through reset, and a map SRAM written in
  // test mode is hidden by the band valid bits, so no host word shows a missed block.
  always @(posedge clk) begin
    if (ple_bench_state::test_mode_steady && men && (wen || ren))
      $error("%s of address %0d while test_mode is 1", wen ? "write" : "read", address);
  end

endmodule
