// Two-entry input queue that captures each dispatched write.
module iwc_slice_queue (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         wr_valid,
  input  wire [511:0] wr_data,
  input  wire [63:0]  wr_be,
  input  wire [39:0]  wr_line,
  input  wire [1:0]   wr_class,
  input  wire [3:0]   wr_tag,

  input  wire         pop,
  output wire         head_valid,
  output wire [511:0] head_data,
  output wire [63:0]  head_be,
  output wire [39:0]  head_line,
  output wire [1:0]   head_class,
  output wire [3:0]   head_tag,
  output wire         head_full,
  output reg          wr_slot
);

  // POINTERS
  reg       write_ptr;
  reg       read_ptr;
  reg [1:0] valid;

  wire load0;
  wire load1;

  assign load0 = wr_valid & ~write_ptr;
  assign load1 = wr_valid & write_ptr;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 1'b0;
      read_ptr  <= 1'b0;
      valid     <= 2'b00;
      wr_slot   <= 1'b0;
    end else begin
      if (wr_valid) begin
        write_ptr <= ~write_ptr;
      end
      if (pop) begin
        read_ptr <= ~read_ptr;
      end
      valid[0] <= load0 | (valid[0] & ~(pop & ~read_ptr));
      valid[1] <= load1 | (valid[1] & ~(pop & read_ptr));
      wr_slot  <= pop;
    end
  end

  // ENTRY STORAGE
  // Each entry has one clock gate for each eighth of the data, as the top's FIFO has, and the
  // fields above the byte enables ride with the fifth. With one gate for all 622 bits, the gate
  // stood five tree levels above its registers, and the enable from wr_valid missed its
  // clock gating check at sign-off.
  wire [7:0]   gated_clk0;
  wire [7:0]   gated_clk1;
  reg  [621:0] entry0;
  reg  [621:0] entry1;
  wire [621:0] head;
  wire [621:0] incoming = {wr_tag, wr_class, wr_line, wr_be, wr_data};

  genvar part_index;
  generate
    for (part_index = 0; part_index < 8; part_index = part_index + 1) begin : part
      iwc_clock_gate u_gate0 (
        .CLK  (clk),
        .ENA  (load0 | ~rst_n),
        .SE   (scan_en),
        .GCLK (gated_clk0[part_index])
      );

      iwc_clock_gate u_gate1 (
        .CLK  (clk),
        .ENA  (load1 | ~rst_n),
        .SE   (scan_en),
        .GCLK (gated_clk1[part_index])
      );

      always @(posedge gated_clk0[part_index]) begin
        entry0[64 * part_index +: 64]     <= incoming[64 * part_index +: 64];
        entry0[512 + 8 * part_index +: 8] <= incoming[512 + 8 * part_index +: 8];
      end

      always @(posedge gated_clk1[part_index]) begin
        entry1[64 * part_index +: 64]     <= incoming[64 * part_index +: 64];
        entry1[512 + 8 * part_index +: 8] <= incoming[512 + 8 * part_index +: 8];
      end
    end
  endgenerate

  always @(posedge gated_clk0[4]) begin
    entry0[621:576] <= incoming[621:576];
  end

  always @(posedge gated_clk1[4]) begin
    entry1[621:576] <= incoming[621:576];
  end

  // HEAD
  assign head       = read_ptr ? entry1 : entry0;
  assign head_valid = read_ptr ? valid[1] : valid[0];
  assign head_data  = head[511:0];
  assign head_be    = head[575:512];
  assign head_line  = head[615:576];
  assign head_class = head[617:616];
  assign head_tag   = head[621:618];
  assign head_full  = read_ptr ? (&entry1[575:512]) : (&entry0[575:512]);

endmodule
