// Scan bad input: a ring chain whose last flop is a synchronizer's first stage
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
 wire meta_qn;
 wire tail;

 DLLx1_ASAP7_75t_L scan_lockup_scan_ring_out_head (.CLK(clk_ring),
    .D(scan_ring_in),
    .Q(head));
 SDFHx1_ASAP7_75t_L \u_data.word$_DFF_P_  (.CLK(clk_ring),
    .D(1'b0),
    .QN(data_qn),
    .SE(scan_en),
    .SI(head));
 SDFHx1_ASAP7_75t_L \u_ack_sync.meta$_DFF_P_  (.CLK(clk_ring),
    .D(1'b0),
    .QN(meta_qn),
    .SE(scan_en),
    .SI(data_qn));
 DLLx1_ASAP7_75t_L scan_lockup_scan_ring_out_tail (.CLK(clk_ring),
    .D(meta_qn),
    .Q(tail));
 BUFx2_ASAP7_75t_L output1 (.A(tail),
    .Y(scan_ring_out));
endmodule
