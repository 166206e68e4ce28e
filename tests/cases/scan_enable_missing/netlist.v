// Two chains in the form the stitch leaves them. The third flop of chain 1 has its scan enable tied low.
module scan_case (core_clk,
    core_rst_n,
    ring_clk,
    ring_rst_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input core_clk;
 input core_rst_n;
 input ring_clk;
 input ring_rst_n;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire low;
 wire high;
 wire gated_clk;
 wire clknet_core;
 wire clknet_ring;
 wire ring_0;
 wire ring_1;
 wire ring_2;
 wire lockup_0;
 wire core_0;
 wire core_1;
 wire core_2;
 wire core_3;
 wire core_4;
 wire core_5;
 wire core_6;
 wire scan_in_buffered;

 sg13g2_tielo tie_low (.L_LO(low));
 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_buf_8 clkbuf_core (.A(core_clk),
    .X(clknet_core));
 sg13g2_buf_8 clkbuf_ring (.A(ring_clk),
    .X(clknet_ring));
 sg13g2_slgcp_1 clock_gate (.GATE(low),
    .CLK(clknet_core),
    .SCE(scan_en),
    .GCLK(gated_clk));

 sg13g2_sdfrbp_1 ring_flop_0 (.CLK(clknet_ring),
    .D(low),
    .RESET_B(ring_rst_n),
    .SCD(scan_in[0]),
    .SCE(scan_en),
    .Q(ring_0));
 sg13g2_sdfrbp_1 ring_flop_1 (.CLK(clknet_ring),
    .D(low),
    .RESET_B(ring_rst_n),
    .SCD(ring_0),
    .SCE(scan_en),
    .Q(ring_1));
 sg13g2_sdfrbp_1 ring_flop_2 (.CLK(clknet_ring),
    .D(low),
    .RESET_B(ring_rst_n),
    .SCD(ring_1),
    .SCE(scan_en),
    .Q(ring_2));
 sg13g2_dllrq_1 scan_lockup_0 (.D(ring_2),
    .GATE_N(clknet_ring),
    .RESET_B(high),
    .Q(lockup_0));
 sg13g2_sdfrbp_1 core_flop_0 (.CLK(gated_clk),
    .D(low),
    .RESET_B(core_rst_n),
    .SCD(lockup_0),
    .SCE(scan_en),
    .Q(core_0));
 sg13g2_sdfrbp_1 core_flop_1 (.CLK(gated_clk),
    .D(low),
    .RESET_B(core_rst_n),
    .SCD(core_0),
    .SCE(scan_en),
    .Q(core_1));
 sg13g2_buf_1 output_0 (.A(core_1),
    .X(scan_out[0]));

 sg13g2_buf_1 input_1 (.A(scan_in[1]),
    .X(scan_in_buffered));
 sg13g2_sdfrbp_1 core_flop_2 (.CLK(clknet_core),
    .D(low),
    .RESET_B(core_rst_n),
    .SCD(scan_in_buffered),
    .SCE(scan_en),
    .Q(core_2));
 sg13g2_sdfrbp_1 core_flop_3 (.CLK(clknet_core),
    .D(low),
    .RESET_B(core_rst_n),
    .SCD(core_2),
    .SCE(scan_en),
    .Q(core_3));
 sg13g2_sdfrbp_1 core_flop_4 (.CLK(clknet_core),
    .D(low),
    .RESET_B(core_rst_n),
    .SCD(core_3),
    .SCE(low),
    .Q(core_4));
 sg13g2_sdfrbp_1 core_flop_5 (.CLK(clknet_core),
    .D(low),
    .RESET_B(core_rst_n),
    .SCD(core_4),
    .SCE(scan_en),
    .Q(core_5));
 sg13g2_sdfrbp_1 core_flop_6 (.CLK(clknet_core),
    .D(low),
    .RESET_B(core_rst_n),
    .SCD(core_5),
    .SCE(scan_en),
    .Q(core_6));
 sg13g2_buf_1 output_1 (.A(core_6),
    .X(scan_out[1]));
endmodule
