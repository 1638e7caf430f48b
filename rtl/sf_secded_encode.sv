// SEC-DED entry encoder

module sf_secded_encode
  import sf_pkg::*;
(
  input  logic [DATA_BITS-1:0]  data,
  output logic [ENTRY_BITS-1:0] word
);

  localparam int HAMMING_BITS = CHECK_BITS - 1;

  // Hamming position of a data bit: 3, 5, 6, 7, 9 and upward, skipping powers of two
  function automatic int data_position(input int index);
    int count;
    int position;
    count = 0;
    position = 0;
    for (int candidate = 3; candidate < 64; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        if (count == index) begin
          position = candidate;
        end
        count++;
      end
    end
    return position;
  endfunction

  // data bits covered by one check bit
  function automatic logic [DATA_BITS-1:0] cover_mask(input int check_index);
    logic [DATA_BITS-1:0] mask;
    for (int index = 0; index < DATA_BITS; index++) begin
      mask[index] = ((data_position(index) >> check_index) & 1) != 0;
    end
    return mask;
  endfunction

  logic [HAMMING_BITS-1:0] check;

  for (genvar check_index = 0; check_index < HAMMING_BITS; check_index++) begin : g_check
    localparam logic [DATA_BITS-1:0] COVER = cover_mask(check_index);
    assign check[check_index] = ^(data & COVER);
  end

  // place data, Hamming checks and overall parity
  assign word[DATA_BITS-1:0] = data;
  assign word[ENTRY_BITS-2:DATA_BITS] = check;
  assign word[ENTRY_BITS-1] = ^{check, data};

endmodule
