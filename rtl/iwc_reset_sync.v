// Reset synchronizer with asynchronous assertion and synchronous release.
module iwc_reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  output wire rst_out_n
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In test mode the raw reset passes so that scan controls it directly. The
  // synchronizer clears as soon as rst_in_n falls, so an OR stands for the mux;
  // a mux could be built with rst_in_n in a consensus term, which timing reads
  // as a path from rst_in_n in functional mode too.
  assign rst_out_n = stage2 | (test_mode & rst_in_n);

endmodule
