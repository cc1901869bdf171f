// Scan bad input: a ring chain whose second flop has its scan enable tied low
module pdaf_tile (clk_ring,
    scan_en,
    scan_ring_in,
    scan_ring_out);
 input clk_ring;
 input scan_en;
 input scan_ring_in;
 output scan_ring_out;

 wire head;
 wire data_qn;
 wire flag_qn;
 wire tail;

 DLLx1_ASAP7_75t_L scan_lockup_scan_ring_out_head (.CLK(clk_ring),
    .D(scan_ring_in),
    .Q(head));
 SDFHx1_ASAP7_75t_L \u_data.word$_DFF_P_  (.CLK(clk_ring),
    .D(1'b0),
    .QN(data_qn),
    .SE(scan_en),
    .SI(head));
 SDFHx1_ASAP7_75t_L \u_data.flag$_DFF_P_  (.CLK(clk_ring),
    .D(1'b0),
    .QN(flag_qn),
    .SE(1'b0),
    .SI(data_qn));
 DLLx1_ASAP7_75t_L scan_lockup_scan_ring_out_tail (.CLK(clk_ring),
    .D(flag_qn),
    .Q(tail));
 BUFx2_ASAP7_75t_L output1 (.A(tail),
    .Y(scan_ring_out));
endmodule
