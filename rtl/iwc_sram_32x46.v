// Wrapper for the kit's 32-word by 46-bit single-port SRAM macro.
module iwc_sram_32x46 (
  output wire [45:0] rd_out,
  input  wire [4:0]  addr_in,
  input  wire        we_in,
  input  wire [45:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  fakeram_32x46 u_ram (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

endmodule
