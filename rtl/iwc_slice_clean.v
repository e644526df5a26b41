// Lines with a write in flight, from the decision until the push leaves the slice.
module iwc_slice_clean (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire [39:0]  match_line,
  output wire [11:0]  match,
  output wire [7:0]   busy_ways,
  output wire [11:0]  free_sel,
  output wire         any_free,

  input  wire         write_load,
  input  wire         write,
  input  wire [11:0]  write_sel,
  input  wire [3:0]   write_tag,
  input  wire [39:0]  write_line,
  input  wire [1:0]   write_class,
  input  wire [2:0]   write_way,
  input  wire [63:0]  write_be,
  input  wire         write_full,
  input  wire         write_whole,
  input  wire         write_granted,

  input  wire         grant,
  input  wire         reclaim_done,
  input  wire [11:0]  op_sel,
  input  wire [11:0]  withdraw,
  input  wire         commit,
  input  wire [3:0]   commit_tag,
  output wire [11:0]  committing,
  input  wire         leave,
  input  wire [3:0]   leave_index,

  input  wire [3:0]   grant_index,
  output reg  [3:0]   grant_tag,
  output reg  [39:0]  grant_line,
  output reg  [2:0]   grant_way,
  output reg          grant_whole,
  output reg  [1:0]   grant_class,

  output reg  [3:0]   push_index,
  output reg  [39:0]  push_line,
  output reg  [2:0]   push_way,
  output reg  [1:0]   push_class,
  output reg  [63:0]  push_be,

  input  wire [3:0]   claim_index,
  output reg  [39:0]  claim_line,

  input  wire [11:0]  tag_sel,
  output reg  [3:0]   tag_of_sel,

  output reg  [11:0]  valid,
  output reg  [11:0]  granted,
  output reg  [11:0]  committed,
  output reg  [11:0]  reclaim,
  output wire [23:0]  entry_class
);

  // Ten uncommitted writes and at most two pushes after their commit
  localparam ENTRIES = 12;

  reg  [11:0] whole;
  wire [11:0] full;
  wire [11:0] written;
  wire [11:0] leave_sel;

  assign written   = write ? write_sel : 12'd0;
  assign leave_sel = leave ? (12'd1 << leave_index) : 12'd0;

  // STATE
  always @(posedge clk) begin
    if (!rst_n) begin
      valid     <= 12'd0;
      granted   <= 12'd0;
      committed <= 12'd0;
      reclaim   <= 12'd0;
      whole     <= 12'd0;
    end else begin
      valid     <= (valid & ~leave_sel) | written;
      granted   <= (written & {12{write_granted}}) | (~written & ~withdraw & (granted | ({12{grant}} & op_sel)));
      committed <= ~written & (committed | committing);
      reclaim   <= ~written & (withdraw | (reclaim & ~({12{reclaim_done}} & op_sel)));
      whole     <= (written & {12{write_whole}}) | (~written & ((withdraw & full) | (~withdraw & whole)));
    end
  end

  // FIELDS
  wire [479:0] line_all;
  wire [767:0] be_all;
  wire [35:0]  way_all;
  wire [47:0]  tag_all;

  genvar e;
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
      wire        gated_clk;
      reg  [39:0] line_q;
      reg  [63:0] be_q;
      reg  [2:0]  way_q;
      reg  [1:0]  class_q;
      reg  [3:0]  tag_q;
      reg         full_q;

      iwc_clock_gate u_gate (
        .CLK  (clk),
        .ENA  ((write_load & write_sel[e]) | ~rst_n),
        .SE   (scan_en),
        .GCLK (gated_clk)
      );

      always @(posedge gated_clk) begin
        line_q  <= write_line;
        be_q    <= write_be;
        way_q   <= write_way;
        class_q <= write_class;
        tag_q   <= write_tag;
        full_q  <= write_full;
      end

      assign line_all[40*e +: 40]  = line_q;
      assign be_all[64*e +: 64]    = be_q;
      assign way_all[3*e +: 3]     = way_q;
      assign tag_all[4*e +: 4]     = tag_q;
      assign entry_class[2*e +: 2] = class_q;
      assign full[e]               = full_q;

      // A push_go names the one ready write with its tag that has not committed
      assign committing[e] = commit & valid[e] & granted[e] & ~committed[e] & (tag_q == commit_tag);
    end
  endgenerate

  assign free_sel = ~valid & (valid + 12'd1);
  assign any_free = ~(&valid);

  // LINE MATCH AND BUSY WAYS
  reg [11:0] match_or;
  reg [7:0]  busy_or;
  integer    index;

  always @* begin
    match_or = 12'd0;
    busy_or  = 8'd0;
    for (index = 0; index < ENTRIES; index = index + 1) begin
      if (valid[index] && line_all[40*index +: 40] == match_line) begin
        match_or[index] = 1'b1;
      end
      if (valid[index] && line_all[40*index+3 +: 5] == match_line[7:3]) begin
        busy_or = busy_or | (8'd1 << way_all[3*index +: 3]);
      end
    end
  end

  assign match     = match_or;
  assign busy_ways = busy_or;

  // READ PORTS
  always @* begin
    grant_tag   = 4'd0;
    grant_line  = 40'd0;
    grant_way   = 3'd0;
    grant_whole = 1'b0;
    grant_class = 2'd0;
    push_index  = 4'd0;
    push_line   = 40'd0;
    push_way    = 3'd0;
    push_class  = 2'd0;
    push_be     = 64'd0;
    claim_line  = 40'd0;
    tag_of_sel  = 4'd0;
    for (index = 0; index < ENTRIES; index = index + 1) begin
      if (grant_index == index[3:0]) begin
        grant_tag   = grant_tag | tag_all[4*index +: 4];
        grant_line  = grant_line | line_all[40*index +: 40];
        grant_way   = grant_way | way_all[3*index +: 3];
        grant_whole = grant_whole | whole[index];
        grant_class = grant_class | entry_class[2*index +: 2];
      end
      if (committing[index]) begin
        push_index = push_index | index[3:0];
        push_line  = push_line | line_all[40*index +: 40];
        push_way   = push_way | way_all[3*index +: 3];
        push_class = push_class | entry_class[2*index +: 2];
        push_be    = push_be | (whole[index] ? 64'hffff_ffff_ffff_ffff : be_all[64*index +: 64]);
      end
      if (claim_index == index[3:0]) begin
        claim_line = claim_line | line_all[40*index +: 40];
      end
      if (tag_sel[index]) begin
        tag_of_sel = tag_of_sel | tag_all[4*index +: 4];
      end
    end
  end

endmodule
