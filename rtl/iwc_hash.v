// Slice index of a line address.
module iwc_hash (
  input  wire [39:0] line,
  output wire [2:0]  slice
);

  // Bit 40 of the line address reads as zero
  wire [40:0] padded = {1'b0, line};

  reg [2:0] fold;
  integer group;

  always @* begin
    fold = padded[2:0];
    for (group = 0; group < 11; group = group + 1)
      fold = fold ^ padded[8 + 3 * group +: 3];
  end

  assign slice = fold;

endmodule
