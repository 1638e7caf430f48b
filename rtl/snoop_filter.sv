// Catfish-SF snoop filter top

module snoop_filter
  import sf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // core 0
  input  logic        core0_req_valid,
  output logic        core0_req_ready,
  input  logic [63:0] core0_req_data,
  output logic        core0_snp_valid,
  input  logic        core0_snp_ready,
  output logic [63:0] core0_snp_data,
  input  logic        core0_rsp_valid,
  output logic        core0_rsp_ready,
  input  logic [63:0] core0_rsp_data,

  // core 1
  input  logic        core1_req_valid,
  output logic        core1_req_ready,
  input  logic [63:0] core1_req_data,
  output logic        core1_snp_valid,
  input  logic        core1_snp_ready,
  output logic [63:0] core1_snp_data,
  input  logic        core1_rsp_valid,
  output logic        core1_rsp_ready,
  input  logic [63:0] core1_rsp_data,

  // core 2
  input  logic        core2_req_valid,
  output logic        core2_req_ready,
  input  logic [63:0] core2_req_data,
  output logic        core2_snp_valid,
  input  logic        core2_snp_ready,
  output logic [63:0] core2_snp_data,
  input  logic        core2_rsp_valid,
  output logic        core2_rsp_ready,
  input  logic [63:0] core2_rsp_data,

  // core 3
  input  logic        core3_req_valid,
  output logic        core3_req_ready,
  input  logic [63:0] core3_req_data,
  output logic        core3_snp_valid,
  input  logic        core3_snp_ready,
  output logic [63:0] core3_snp_data,
  input  logic        core3_rsp_valid,
  output logic        core3_rsp_ready,
  input  logic [63:0] core3_rsp_data,

  // core 4
  input  logic        core4_req_valid,
  output logic        core4_req_ready,
  input  logic [63:0] core4_req_data,
  output logic        core4_snp_valid,
  input  logic        core4_snp_ready,
  output logic [63:0] core4_snp_data,
  input  logic        core4_rsp_valid,
  output logic        core4_rsp_ready,
  input  logic [63:0] core4_rsp_data,

  // core 5
  input  logic        core5_req_valid,
  output logic        core5_req_ready,
  input  logic [63:0] core5_req_data,
  output logic        core5_snp_valid,
  input  logic        core5_snp_ready,
  output logic [63:0] core5_snp_data,
  input  logic        core5_rsp_valid,
  output logic        core5_rsp_ready,
  input  logic [63:0] core5_rsp_data,

  // core 6
  input  logic        core6_req_valid,
  output logic        core6_req_ready,
  input  logic [63:0] core6_req_data,
  output logic        core6_snp_valid,
  input  logic        core6_snp_ready,
  output logic [63:0] core6_snp_data,
  input  logic        core6_rsp_valid,
  output logic        core6_rsp_ready,
  input  logic [63:0] core6_rsp_data,

  // core 7
  input  logic        core7_req_valid,
  output logic        core7_req_ready,
  input  logic [63:0] core7_req_data,
  output logic        core7_snp_valid,
  input  logic        core7_snp_ready,
  output logic [63:0] core7_snp_data,
  input  logic        core7_rsp_valid,
  output logic        core7_rsp_ready,
  input  logic [63:0] core7_rsp_data,

  // home port
  output logic        home_out_valid,
  input  logic        home_out_ready,
  output logic [63:0] home_out_data,
  input  logic        home_in_valid,
  output logic        home_in_ready,
  input  logic [63:0] home_in_data,

  // test
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        test_scan_en,
  input  logic [19:0] test_scan_in,
  output logic [19:0] test_scan_out,
  input  logic        test_mbist_en,
  output logic        test_mbist_done,
  output logic        test_mbist_fail
);

endmodule
