// Catfish-SF slice

module sf_slice
  import sf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_phase,

  // request from the crossbar
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [1:0]  req_opcode,
  input  logic [2:0]  req_core,
  input  logic [39:0] req_line,

  // command to the snoop fan-out and tracker
  output logic        cmd_valid,
  output logic [1:0]  cmd_snoop,
  output logic [7:0]  cmd_snoop_mask,
  output logic [31:0] cmd_snoop_tag,
  output logic        cmd_complete,
  output logic        cmd_grant_unique,
  output logic [1:0]  cmd_opcode,
  output logic [2:0]  cmd_requester,
  output logic [31:0] cmd_tag,
  output logic [7:0]  cmd_set,
  output logic [4:0]  cmd_slot,

  // set releases
  input  logic [1:0]  rel_valid,
  input  logic [15:0] rel_set,

  // error reports and recovery clear
  output logic        err_valid,
  output logic [7:0]  err_set,
  output logic [3:0]  err_way,
  output logic [6:0]  err_syndrome,
  output logic        err_corrected,
  input  logic        clr_valid,
  input  logic [7:0]  clr_set,

  // configuration
  input  logic        cfg_inject_valid,
  input  logic        cfg_inject_double,
  input  logic [5:0]  cfg_inject_bit_a,
  input  logic [5:0]  cfg_inject_bit_b,
  input  logic        cfg_writeback_enable,

  // credits
  input  logic        credit_command_valid,
  input  logic        credit_tracker_valid,
  input  logic [4:0]  credit_tracker_slot,

  output logic        init_done,

  // test
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic        mbist_fail
);

endmodule
