// SEC-DED entry decoder

module sf_secded_decode
  import sf_pkg::*;
(
  input  logic [ENTRY_BITS-1:0] word,
  output logic [ENTRY_BITS-1:0] corrected_word,
  output logic                  corrected,
  output logic                  uncorrectable,
  output logic [CHECK_BITS-1:0] syndrome
);

  localparam int HAMMING_BITS = CHECK_BITS - 1;

  // Hamming position of a word bit; the overall parity bit stands at 0
  function automatic int word_position(input int index);
    int count;
    int position;
    count = 0;
    position = 0;
    if (index >= DATA_BITS && index < ENTRY_BITS - 1) begin
      position = 1 << (index - DATA_BITS);
    end
    for (int candidate = 3; candidate < 64; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        if (index < DATA_BITS && count == index) begin
          position = candidate;
        end
        count++;
      end
    end
    return position;
  endfunction

  // word bits whose position has one syndrome bit set
  function automatic logic [ENTRY_BITS-1:0] cover_mask(input int syndrome_index);
    logic [ENTRY_BITS-1:0] mask;
    for (int index = 0; index < ENTRY_BITS; index++) begin
      mask[index] = ((word_position(index) >> syndrome_index) & 1) != 0;
    end
    return mask;
  endfunction

  logic [HAMMING_BITS-1:0] position_sum;
  logic                    parity;
  logic [ENTRY_BITS-1:0]   flip;

  for (genvar syndrome_index = 0; syndrome_index < HAMMING_BITS; syndrome_index++) begin : g_syndrome
    localparam logic [ENTRY_BITS-1:0] COVER = cover_mask(syndrome_index);
    assign position_sum[syndrome_index] = ^(word & COVER);
  end

  assign parity = ^word;

  // flip the one bit that the syndrome points at
  for (genvar index = 0; index < ENTRY_BITS; index++) begin : g_flip
    localparam logic [HAMMING_BITS-1:0] POSITION = HAMMING_BITS'(word_position(index));
    assign flip[index] = parity && (position_sum == POSITION);
  end

  assign corrected_word = word ^ flip;
  assign corrected = parity;
  assign uncorrectable = !parity && (position_sum != '0);
  assign syndrome = {parity, position_sum};

endmodule
