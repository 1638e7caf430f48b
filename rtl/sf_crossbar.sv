// Request crossbar

module sf_crossbar
  import sf_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,

  // request heads of the core ports, each offered to the one-hot slice of its address bits [7:6]
  input  logic [CORES-1:0][SLICES-1:0] request_target,
  input  logic [CORES-1:0][1:0]    request_opcode,
  input  logic [CORES-1:0][41:0]   request_line,
  output logic [CORES-1:0]         request_take,

  // request pins of the slices
  output logic [SLICES-1:0]        slice_valid,
  input  logic [SLICES-1:0]        slice_ready,
  output logic [SLICES-1:0][1:0]   slice_opcode,
  output logic [SLICES-1:0][2:0]   slice_core,
  output logic [SLICES-1:0][39:0]  slice_line
);

  logic [SLICES-1:0][CORES-1:0] wanted;
  logic [SLICES-1:0][CORES-1:0] grant;
  logic [CORES-1:0][39:0]       request_tag_set;

  // the slice's part of the line address: tag and set
  for (genvar core = 0; core < CORES; core++) begin : g_tag_set
    assign request_tag_set[core] = request_line[core][41:2];
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice

    // cores whose head goes to this slice, while its queue has room
    for (genvar core = 0; core < CORES; core++) begin : g_core
      assign wanted[slice][core] = request_target[core][slice] & slice_ready[slice];
    end

    sf_round_robin #(
      .WIDTH (CORES)
    ) u_arbiter (
      .clk     (clk),
      .reset_n (reset_n),
      .request (wanted[slice]),
      .advance (slice_valid[slice]),
      .grant   (grant[slice])
    );

    assign slice_valid[slice] = |wanted[slice];

    // drive the winner straight into the slice's queue entry
    logic [1:0]  opcode;
    logic [2:0]  winner;
    logic [39:0] tag_set;

    always_comb begin
      opcode = '0;
      winner = '0;
      tag_set = '0;
      for (int core = 0; core < CORES; core++) begin
        if (grant[slice][core]) begin
          opcode = opcode | request_opcode[core];
          winner = winner | 3'(core);
          tag_set = tag_set | request_tag_set[core];
        end
      end
    end

    assign slice_opcode[slice] = opcode;
    assign slice_core[slice] = winner;
    assign slice_line[slice] = tag_set;

  end

  // pop every head that won
  always_comb begin
    request_take = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      request_take = request_take | grant[slice];
    end
  end

endmodule
