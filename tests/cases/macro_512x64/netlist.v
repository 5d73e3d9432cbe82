module palila_rdm (clk, addr, dout);
  input clk;
  input [8:0] addr;
  output [63:0] dout;

  RM_IHPSG13_1P_512x64_c2_bm_bist \u_port0.u_event_fifo.u_bank0.u_macro  (
    .A_CLK(clk),
    .A_ADDR(addr),
    .A_DOUT(dout)
  );
endmodule
