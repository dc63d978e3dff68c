// The gold case after a layout ECO: a buffer on the flop's clock, the
// output inverter pair replaced by a buffer, an antenna diode and a resized
// nand gate. Equal to the gold case.
module ple_core (a, b, clk, rst_n, se, si, y);
input a;
input b;
input clk;
input rst_n;
input se;
input si;
output y;
wire n1;
wire q;
wire clk_buf;
sg13g2_nand2_2 \u_logic/_1_  (.A(b), .B(a), .Y(n1)) ;
sg13g2_buf_4 clkbuf_0_clk (.A(clk), .X(clk_buf)) ;
sg13g2_sdfrbpq_1 \u_logic/state_q$_DFF_PN0_  (.CLK(clk_buf), .D(n1), .RESET_B(rst_n), .SCD(si), .SCE(se), .Q(q)) ;
sg13g2_buf_1 \u_logic/_3_  (.A(q), .X(y)) ;
sg13g2_antennanp ANTENNA_1 (.A(n1)) ;
endmodule
