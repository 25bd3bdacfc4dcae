// sequential primitives of the sky130_fd_sc_hd models as modules with nonblocking updates.
// the kit's table primitives update with blocking assignments in Verilator, so in a netlist
// with no delays a register chain passes data through several stages on one edge. the kit's
// primitives file is used without these seven.

module sky130_fd_sc_hd__udp_dff$P (output reg Q, input D, input CLK);
  always @(posedge CLK) Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dff$PR (output reg Q, input D, input CLK, input RESET);
  always @(posedge CLK or posedge RESET)
    if (RESET) Q <= 1'b0;
    else Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dff$PS (output reg Q, input D, input CLK, input SET);
  always @(posedge CLK or posedge SET)
    if (SET) Q <= 1'b1;
    else Q <= D;
endmodule

// set wins over reset
module sky130_fd_sc_hd__udp_dff$NSR (output reg Q, input SET, input RESET, input CLK_N, input D);
  always @(posedge CLK_N or posedge SET or posedge RESET)
    if (SET) Q <= 1'b1;
    else if (RESET) Q <= 1'b0;
    else Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dlatch$P (output reg Q, input D, input GATE);
  always @(D or GATE)
    if (GATE) Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dlatch$lP (output reg Q, input D, input GATE);
  always @(D or GATE)
    if (GATE) Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dlatch$PR (output reg Q, input D, input GATE, input RESET);
  always @(D or GATE or RESET)
    if (RESET) Q <= 1'b0;
    else if (GATE) Q <= D;
endmodule
