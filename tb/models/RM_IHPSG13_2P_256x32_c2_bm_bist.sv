module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] memory [0:255];

  // BIST SELECT
  wire        a_clk     = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        a_men     = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        a_wen     = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        a_ren     = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [7:0]  a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] a_mask    = A_BIST_EN ? A_BIST_BM   : A_BM;
  wire        b_clk     = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire        b_men     = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire        b_wen     = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire        b_ren     = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [7:0]  b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_data    = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [31:0] b_mask    = B_BIST_EN ? B_BIST_BM   : B_BM;

  // ACCESS RECORDS
  // Each port notes the time, address and kind of its last access. Whichever port's
  // edge is evaluated second in a time step finds the other's record and checks it.
  realtime     a_time = -1.0;
  logic [7:0]  a_last_address = 8'd0;
  logic        a_last_write = 1'b0;
  realtime     b_time = -1.0;
  logic [7:0]  b_last_address = 8'd0;
  logic        b_last_write = 1'b0;

  function automatic logic meets(input realtime other_time, input logic [7:0] other_address,
                                 input logic other_write, input logic [7:0] address, input logic write);
    return other_time == $realtime && other_address == address && (other_write || write);
  endfunction

  // PORT A
  always @(posedge a_clk) begin
    if (a_men && (a_wen || a_ren)) begin
      a_time = $realtime;
      a_last_address = a_address;
      a_last_write = a_wen;
      assert (!meets(b_time, b_last_address, b_last_write, a_address, a_wen))
        else $error("segment table: ports A and B meet on address %0d in one cycle (A %s, B %s)",
                    a_address, a_wen ? "writes" : "reads", b_last_write ? "writes" : "reads");
    end
    if (a_men && a_wen) begin
      memory[a_address] <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
      if (a_ren)
        A_DOUT <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
    end else if (a_men && a_ren) begin
      A_DOUT <= memory[a_address];
    end
  end

  // SEGMENT RULES
  // Port A's writes are held to the table rules of the specification (Segment linking and
  // labels). An id is live from its allocation until a write leaves it closed with refs 0,
  // and each reset release that the bench reports frees every id. The refs bound is the
  // peak buffer's 512 entries, so a count that wraps below 0 is seen.
  bit          live [0:255];
  int unsigned resets_seen = 0;

  function automatic string describe_word(input logic [31:0] word);
    return $sformatf("parent %0d label %0d count %0d closed %0d resolved %0d refs %0d",
                     word[31:24], word[23:20], word[19:14], word[13], word[12], word[11:2]);
  endfunction

  always @(posedge a_clk) begin
    logic [31:0] old_word;
    logic [31:0] new_word;
    string       fault;
    if (resets_seen != ple_bench_state::linker_resets) begin
      resets_seen = ple_bench_state::linker_resets;
      for (int id = 0; id < 256; id++)
        live[id] = 1'b0;
    end
    if (a_men && a_wen) begin
      old_word = memory[a_address];
      new_word = (old_word & ~a_mask) | (a_data & a_mask);
      fault = "";
      if (a_address == 8'd0)
        fault = "id 0 is written";
      else if (new_word[1:0] != 2'b00)
        fault = "spare bits are not 0";
      else if (new_word[11:2] > 10'd512)
        fault = "refs exceed the peak buffer's 512 entries";
      else if (!live[a_address] && !(new_word[31:24] == a_address && new_word[11:2] == 10'd1 && !new_word[13]))
        fault = "a free id is written other than as a new root with refs 1";
      else if (new_word[12] && new_word[31:24] != a_address)
        fault = "a child is marked resolved";
      else if (live[a_address] && old_word[13] && !new_word[13])
        fault = "a closed id reopens";
      else if (live[a_address] && old_word[13] && new_word[11:2] > old_word[11:2])
        fault = "a closed id gains a reference";
      else if (live[a_address] && old_word[12] && old_word[31:24] == a_address
               && (new_word[31:14] != old_word[31:14] || !new_word[12]))
        fault = "a resolved root changes its parent, label or count";
      if (fault != "")
        $error("segment table: %s at id %0d, old word %s, new word %s", fault, a_address,
               describe_word(old_word), describe_word(new_word));
      live[a_address] = !(new_word[13] && new_word[11:2] == 10'd0);
    end
  end

  // PORT B
  // A read that meets a write of port A returns inverted data, because the macro has no
  // conflict handling and its output is undefined then.
  always @(posedge b_clk) begin
    if (b_men && (b_wen || b_ren)) begin
      b_time = $realtime;
      b_last_address = b_address;
      b_last_write = b_wen;
      assert (!meets(a_time, a_last_address, a_last_write, b_address, b_wen))
        else $error("segment table: ports A and B meet on address %0d in one cycle (A %s, B %s)",
                    b_address, a_last_write ? "writes" : "reads", b_wen ? "writes" : "reads");
      assert (!b_wen)
        else $error("segment table: port B writes address %0d, but port B only reads", b_address);
    end
    if (b_men && b_wen) begin
      memory[b_address] <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
      if (b_ren)
        B_DOUT <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
    end else if (b_men && b_ren) begin
      if (meets(a_time, a_last_address, a_last_write, b_address, 1'b0))
        B_DOUT <= ~memory[b_address];
      else
        B_DOUT <= memory[b_address];
    end
  end

endmodule
