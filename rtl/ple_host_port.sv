// Host port: sends one output word per host clock and pauses on host_ready.
module ple_host_port (
  input  logic        clk_host,
  input  logic        rst_host_n,

  input  logic        out_word_valid,
  input  logic [15:0] out_word,
  input  logic        out_word_fs,
  output logic        out_word_pop,

  output logic [15:0] host_data,
  output logic        host_valid,
  output logic        host_fs,
  input  logic        host_ready
);

  // READY AND SEND
  // A word leaves only when host_ready was 1 at the previous edge, so a 0 sampled at edge n stops words from
  // edge n+2 on.
  logic ready_q;
  logic send;

  assign send = out_word_valid && ready_q;

  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      ready_q <= 1'b0;
      host_valid <= 1'b0;
      host_fs <= 1'b0;
      host_data <= '0;
      out_word_pop <= 1'b0;
    end else begin
      ready_q <= host_ready;
      host_valid <= send;
      host_fs <= send && out_word_fs;
      out_word_pop <= send;
      if (send) begin
        host_data <= out_word;
      end
    end
  end

endmodule
