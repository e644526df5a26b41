// Claim table of eight entries with per-class claim slots, claim requests and grants.
module iwc_slice_claim (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [15:0] claim_limit,
  output wire [3:0]  slot_ok,
  output wire [3:0]  slot_next,        // slot_ok once this cycle's grant has landed
  output wire [7:0]  free_sel,

  input  wire        alloc,
  input  wire [7:0]  alloc_sel,
  input  wire [1:0]  alloc_class,
  input  wire [3:0]  alloc_index,

  input  wire        gnt_valid,
  input  wire [2:0]  gnt_entry,
  output wire        grant_req,
  output wire [7:0]  grant_sel,
  output wire [3:0]  grant_index,
  input  wire        grant_done,
  input  wire [7:0]  grant_done_sel,

  input  wire        credit_in,
  output wire [3:0]  send_index,
  input  wire [39:0] send_line,
  output reg         clm_valid,
  output reg  [39:0] clm_line,
  output reg  [2:0]  clm_entry
);

  reg [7:0]  valid;
  reg [7:0]  sent;
  reg [7:0]  granted;
  reg [15:0] entry_class;
  reg [31:0] clean_index;
  reg [1:0]  credits;

  // SLOTS
  // Open claims of each class are counted as they are made and granted, so that the slot
  // check is a short compare in the issue stage.
  reg  [1:0]  released_class;
  integer     entry;

  always @* begin
    released_class = 2'd0;
    for (entry = 0; entry < 8; entry = entry + 1) begin
      if (grant_done_sel[entry]) begin
        released_class = released_class | entry_class[2*entry +: 2];
      end
    end
  end

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_slot
      reg [3:0] open_count;

      always @(posedge clk) begin
        if (!rst_n) begin
          open_count <= 4'd0;
        end else if (alloc && alloc_class == c) begin
          open_count <= open_count + 4'd1;
        end else if (grant_done && released_class == c) begin
          open_count <= open_count - 4'd1;
        end
      end

      assign slot_ok[c] = ~(&valid) & (open_count < claim_limit[4*c +: 4]);

      // A parked write waits on slot_next, so that a slot freed by the grant in S2 is seen
      // by the next S1 together with the new writes
      wire       released = grant_done && released_class == c;
      wire [3:0] count_after = open_count - {3'd0, released};

      assign slot_next[c] = (~(&valid) | grant_done) & (count_after < claim_limit[4*c +: 4]);
    end
  endgenerate

  assign free_sel = ~valid & (valid + 8'd1);

  // GRANTS
  // A grant is captured straight into the entry, so that a grant and a recall that arrive
  // together reach the issue stage in the same cycle, where the grant goes first.
  wire [7:0] granted_open;
  wire [7:0] gnt_decoded;

  assign gnt_decoded  = gnt_valid ? (8'd1 << gnt_entry) : 8'd0;
  assign granted_open = valid & granted;
  assign grant_req    = |granted_open;
  assign grant_sel    = granted_open & (~granted_open + 8'd1);

  // REQUESTS
  wire [7:0] unsent;
  wire [7:0] send_sel;
  wire       send;

  assign unsent   = valid & ~sent;
  assign send_sel = unsent & (~unsent + 8'd1);
  assign send     = (|unsent) & (credits != 2'd0);

  // ENTRY FIELDS
  reg [3:0] grant_index_or;
  reg [3:0] send_index_or;
  reg [2:0] send_entry;

  always @* begin
    grant_index_or = 4'd0;
    send_index_or  = 4'd0;
    send_entry     = 3'd0;
    for (entry = 0; entry < 8; entry = entry + 1) begin
      if (grant_sel[entry]) begin
        grant_index_or = grant_index_or | clean_index[4*entry +: 4];
      end
      if (send_sel[entry]) begin
        send_index_or = send_index_or | clean_index[4*entry +: 4];
        send_entry    = send_entry | entry[2:0];
      end
    end
  end

  assign grant_index = grant_index_or;
  assign send_index  = send_index_or;

  // TABLE
  always @(posedge clk) begin
    if (!rst_n) begin
      valid   <= 8'd0;
      sent    <= 8'd0;
      granted <= 8'd0;
      credits <= 2'd2;
    end else begin
      valid   <= (valid & ~({8{grant_done}} & grant_done_sel)) | ({8{alloc}} & alloc_sel);
      sent    <= (sent | ({8{send}} & send_sel)) & ~({8{alloc}} & alloc_sel);
      granted <= (granted | (gnt_decoded & valid & sent)) & ~({8{alloc}} & alloc_sel);
      credits <= credits + {1'b0, credit_in} - {1'b0, send};
    end
  end

  always @(posedge clk) begin
    for (entry = 0; entry < 8; entry = entry + 1) begin
      if (alloc && alloc_sel[entry]) begin
        entry_class[2*entry +: 2] <= alloc_class;
        clean_index[4*entry +: 4] <= alloc_index;
      end
    end
  end

  // REQUEST PORT
  always @(posedge clk) begin
    if (!rst_n) begin
      clm_valid <= 1'b0;
      clm_line  <= 40'd0;
      clm_entry <= 3'd0;
    end else begin
      clm_valid <= send;
      if (send) begin
        clm_line  <= send_line;
        clm_entry <= send_entry;
      end
    end
  end

endmodule
