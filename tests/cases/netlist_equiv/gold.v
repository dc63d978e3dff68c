// Netlist-equivalence check case, written for the check's own tests: one
// scan flop with its next state from a nand gate, and an inverter pair on
// its output.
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
wire qn;
sg13g2_nand2_1 \u_logic/_1_  (.A(a), .B(b), .Y(n1)) ;
sg13g2_sdfrbpq_1 \u_logic/state_q$_DFF_PN0_  (.CLK(clk), .D(n1), .RESET_B(rst_n), .SCD(si), .SCE(se), .Q(q)) ;
sg13g2_inv_1 \u_logic/_2_  (.A(q), .Y(qn)) ;
sg13g2_inv_2 \u_logic/_3_  (.A(qn), .Y(y)) ;
endmodule
