// Inbound write port, ingress FIFO and dispatch to the slices.
module iwc_ingress (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         iw_valid,
  input  wire [511:0] iw_data,
  input  wire [63:0]  iw_be,
  input  wire [45:0]  iw_addr,
  input  wire [3:0]   iw_stream,
  input  wire         iw_credit,      // the port's own output register

  input  wire [31:0]  class_map,

  input  wire [3:0]   alloc_tag,
  output wire         alloc_valid,
  output wire [3:0]   alloc_stream,
  output wire [2:0]   alloc_slice,
  output wire         alloc_marker,

  output reg  [7:0]   wr_valid,
  output reg  [511:0] wr_data,
  output reg  [63:0]  wr_be,
  output reg  [39:0]  wr_line,
  output reg  [1:0]   wr_class,
  output reg  [3:0]   wr_tag,
  output reg  [511:0] wr_data_east,   // copy for the east columns
  output reg  [63:0]  wr_be_east,
  output reg  [39:0]  wr_line_east,
  output reg  [1:0]   wr_class_east,
  output reg  [3:0]   wr_tag_east,
  input  wire [7:0]   wr_slot,

  output wire         misaligned,
  output wire         no_credit
);

  localparam DEPTH = 10;

  // PORT REGISTERS
  reg         in_valid;
  reg [511:0] in_data;
  reg [63:0]  in_be;
  reg [45:0]  in_addr;
  reg [3:0]   in_stream;

  always @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= iw_valid;
  end

  always @(posedge clk) begin
    in_data   <= iw_data;
    in_be     <= iw_be;
    in_addr   <= iw_addr;
    in_stream <= iw_stream;
  end

  // POSTED CREDITS
  // A credit counts as held from the cycle in which iw_credit is high
  reg  [3:0] held;
  wire       held_any = |held;
  wire       accept   = in_valid & held_any;

  always @(posedge clk) begin
    if (!rst_n)
      held <= 4'd0;
    else
      held <= held + {3'b000, iw_credit} - {3'b000, accept};
  end

  assign no_credit = in_valid & ~held_any;

  // CLASSIFY
  wire        unaligned = |in_addr[5:0];
  wire        marker    = unaligned | ~|in_be;
  wire        write_in  = accept & ~marker;
  wire [39:0] in_line   = in_addr[45:6];
  wire [2:0]  in_slice;
  wire [1:0]  in_class  = class_map[{in_stream, 1'b0} +: 2];

  iwc_hash u_hash (
    .line  (in_line),
    .slice (in_slice)
  );

  assign misaligned   = accept & unaligned;
  assign alloc_valid  = accept;
  assign alloc_stream = in_stream;
  assign alloc_slice  = in_slice;
  assign alloc_marker = marker;

  // INGRESS FIFO
  // Entry layout: slice, tag, class, line, byte enables, data
  localparam WIDTH = 3 + 4 + 2 + 40 + 64 + 512;

  wire [WIDTH-1:0] in_entry = {in_slice, alloc_tag, in_class, in_line, in_be, in_data};
  wire [WIDTH-1:0] head_chain [0:DEPTH];
  reg  [DEPTH-1:0] head;        // one-hot
  reg  [DEPTH-1:0] tail;        // one-hot
  reg  [3:0]       count;
  reg              empty;

  // Head and empty are kept once for the control and once more for each eighth of the data
  // and for the fields above the byte enables (copy 8), so that each copy selects about 72
  // bits. A single head's fan-out tree took about 0.3 ns of the head-to-dispatch paths.
  reg  [DEPTH-1:0] head_copy  [0:8];
  reg  [8:0]       empty_copy;

  assign head_chain[0] = {WIDTH{1'b0}};

  // The tail entry is written on every accepted transfer that finds room, markers
  // included, because the tail only moves on a real push. This keeps the OR of the
  // byte enables off the gate enables.
  wire full = ~empty & (count == DEPTH);
  wire fill = accept & ~full;

  // Each entry has one clock gate for each eighth of the data, so that a gated
  // clock stays within its byte lanes of the hub; the fields above the byte
  // enables ride with the fifth, beside the control pins.
  genvar slot_index;
  genvar part_index;
  generate
    for (slot_index = 0; slot_index < DEPTH; slot_index = slot_index + 1) begin : fifo
      wire [7:0]       entry_clk;
      wire             entry_enable = (fill & tail[slot_index]) | ~rst_n;
      reg  [WIDTH-1:0] entry;

      for (part_index = 0; part_index < 8; part_index = part_index + 1) begin : part
        iwc_clock_gate u_gate (
          .CLK  (clk),
          .ENA  (entry_enable),
          .SE   (scan_en),
          .GCLK (entry_clk[part_index])
        );

        always @(posedge entry_clk[part_index]) begin
          entry[64 * part_index +: 64]     <= in_entry[64 * part_index +: 64];
          entry[512 + 8 * part_index +: 8] <= in_entry[512 + 8 * part_index +: 8];
        end
      end

      always @(posedge entry_clk[4]) begin
        entry[WIDTH-1:576] <= in_entry[WIDTH-1:576];
      end

      wire [WIDTH-1:0] select;

      for (part_index = 0; part_index < 8; part_index = part_index + 1) begin : lane
        assign select[64 * part_index +: 64]     = {64{head_copy[part_index][slot_index]}};
        assign select[512 + 8 * part_index +: 8] = {8{head_copy[part_index][slot_index]}};
      end

      assign select[WIDTH-4:576]     = {(WIDTH-579){head_copy[8][slot_index]}};
      assign select[WIDTH-1:WIDTH-3] = {3{head[slot_index]}};

      assign head_chain[slot_index + 1] = head_chain[slot_index]
                                        | (select & entry);
    end
  endgenerate

  wire [WIDTH-1:0] head_entry = head_chain[DEPTH];
  wire [2:0]       head_slice = head_entry[WIDTH-1 -: 3];

  // DISPATCH
  reg  [1:0] slot [0:7];
  reg  [7:0] slot_free;
  integer    slice_index;

  always @* begin
    for (slice_index = 0; slice_index < 8; slice_index = slice_index + 1)
      slot_free[slice_index] = |slot[slice_index];
  end

  // The FIFO head and the bypass are checked apart, so that the pointers do
  // not wait for the address hash
  wire [7:0] bypass_to   = ({7'h00, write_in} << in_slice) & slot_free;
  wire [7:0] head_to     = (8'h01 << head_slice) & slot_free;
  wire [7:0] dispatch_to = empty ? bypass_to : head_to;
  wire       bypass      = |bypass_to;
  wire       head_sent   = |head_to;

  // The dispatch register is kept twice, one copy for the west columns and one for the east,
  // because a single copy missed setup at the far slices by 80 ps at placement.
  // The data is loaded whether or not a slot is free; wr_valid alone says
  // that it was sent, which keeps the slot check off the wide select
  // Each copy has one clock gate for each eighth of the data, as the FIFO has; the
  // fields above the byte enables ride with the fifth.
  wire [WIDTH-4:0] next_entry;
  wire             dispatch_enable = in_valid | ~empty | ~rst_n;

  // BYPASS
  generate
    for (part_index = 0; part_index < 8; part_index = part_index + 1) begin : bypass_lane
      assign next_entry[64 * part_index +: 64] = empty_copy[part_index] ? in_entry[64 * part_index +: 64]
                                                                        : head_entry[64 * part_index +: 64];
      assign next_entry[512 + 8 * part_index +: 8] = empty_copy[part_index] ? in_entry[512 + 8 * part_index +: 8]
                                                                            : head_entry[512 + 8 * part_index +: 8];
    end
  endgenerate

  assign next_entry[WIDTH-4:576] = empty_copy[8] ? in_entry[WIDTH-4:576] : head_entry[WIDTH-4:576];
  wire [7:0]       west_clk;
  wire [7:0]       east_clk;

  generate
    for (part_index = 0; part_index < 8; part_index = part_index + 1) begin : dispatch
      iwc_clock_gate u_west_gate (
        .CLK  (clk),
        .ENA  (dispatch_enable),
        .SE   (scan_en),
        .GCLK (west_clk[part_index])
      );

      iwc_clock_gate u_east_gate (
        .CLK  (clk),
        .ENA  (dispatch_enable),
        .SE   (scan_en),
        .GCLK (east_clk[part_index])
      );

      always @(posedge west_clk[part_index]) begin
        wr_data[64 * part_index +: 64] <= next_entry[64 * part_index +: 64];
        wr_be[8 * part_index +: 8]     <= next_entry[512 + 8 * part_index +: 8];
      end

      always @(posedge east_clk[part_index]) begin
        wr_data_east[64 * part_index +: 64] <= next_entry[64 * part_index +: 64];
        wr_be_east[8 * part_index +: 8]     <= next_entry[512 + 8 * part_index +: 8];
      end
    end
  endgenerate

  always @(posedge west_clk[4]) begin
    wr_tag   <= next_entry[WIDTH-4 -: 4];
    wr_class <= next_entry[WIDTH-8 -: 2];
    wr_line  <= next_entry[WIDTH-10 -: 40];
  end

  always @(posedge east_clk[4]) begin
    wr_tag_east   <= next_entry[WIDTH-4 -: 4];
    wr_class_east <= next_entry[WIDTH-8 -: 2];
    wr_line_east  <= next_entry[WIDTH-10 -: 40];
  end

  always @(posedge clk) begin
    if (!rst_n)
      wr_valid <= 8'h00;
    else
      wr_valid <= dispatch_to;
  end

  // FIFO POINTERS
  // The slot check settles late, so both next counts are formed and the
  // check only selects
  wire [3:0] count_held = count + {3'b000, write_in};
  wire [3:0] count_sent = count + {3'b000, write_in} - 4'd1;
  wire       pop        = head_sent & ~empty;
  wire       push       = write_in & ~(bypass & empty);

  wire       empty_next = empty ? (~write_in | bypass)
                                : (head_sent & (count == 4'd1) & ~write_in);

  always @(posedge clk) begin
    if (!rst_n) begin
      head  <= {{(DEPTH-1){1'b0}}, 1'b1};
      tail  <= {{(DEPTH-1){1'b0}}, 1'b1};
      count <= 4'd0;
      empty <= 1'b1;
    end else begin
      if (pop)
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      if (push)
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      if (empty)
        count <= {3'b000, write_in & ~bypass};
      else
        count <= head_sent ? count_sent : count_held;
      empty <= empty_next;
    end
  end

  // POINTER COPIES
  genvar copy_index;
  generate
    for (copy_index = 0; copy_index < 9; copy_index = copy_index + 1) begin : pointer_copy
      always @(posedge clk) begin
        if (!rst_n) begin
          head_copy[copy_index]  <= {{(DEPTH-1){1'b0}}, 1'b1};
          empty_copy[copy_index] <= 1'b1;
        end else begin
          if (pop)
            head_copy[copy_index] <= {head_copy[copy_index][DEPTH-2:0], head_copy[copy_index][DEPTH-1]};
          empty_copy[copy_index] <= empty_next;
        end
      end
    end
  endgenerate

  // SLOT CREDITS
  always @(posedge clk) begin
    for (slice_index = 0; slice_index < 8; slice_index = slice_index + 1) begin
      if (!rst_n)
        slot[slice_index] <= 2'd2;
      else if (dispatch_to[slice_index] && !wr_slot[slice_index])
        slot[slice_index] <= slot[slice_index] - 2'd1;
      else if (!dispatch_to[slice_index] && wr_slot[slice_index])
        slot[slice_index] <= slot[slice_index] + 2'd1;
    end
  end

endmodule
