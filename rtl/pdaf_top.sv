// Konstanz-PDAF top level

module pdaf_top (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,

  input  logic [159:0] s_axis_pix_tdata,
  input  logic         s_axis_pix_tvalid,
  input  logic         s_axis_pix_tlast,
  input  logic         s_axis_pix_tuser,
  output logic         s_axis_pix_tready,

  output logic [63:0]  m_axis_est_tdata,
  output logic         m_axis_est_tvalid,
  output logic         m_axis_est_tlast,
  output logic         m_axis_est_tuser,
  input  logic         m_axis_est_tready,

  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_core_in,
  output logic [15:0]  scan_core_out,
  input  logic         scan_ring_in,
  output logic         scan_ring_out
);

endmodule
