// Write-update push mux, LLC credits and the claim, grant and recall links.
module iwc_egress (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  // PUSH
  input  wire [7:0]    push_valid,
  input  wire [4095:0] push_data,
  input  wire [511:0]  push_be,
  input  wire [319:0]  push_line,
  input  wire [15:0]   push_class,
  input  wire [7:0]    push_poison,
  output reg           wu_valid,
  output reg  [511:0]  wu_data,
  output reg  [63:0]   wu_be,
  output reg  [39:0]   wu_line,
  output reg  [1:0]    wu_class,
  output reg           wu_poison,
  input  wire          wu_credit,
  input  wire          commit_push,
  output reg           llc_ready,

  // CLAIMS
  input  wire [7:0]    clm_valid,
  input  wire [319:0]  clm_line,
  input  wire [23:0]   clm_entry,
  output reg  [7:0]    clm_credit,
  output reg           cl_req_valid,
  output reg  [39:0]   cl_req_line,
  output reg  [5:0]    cl_req_id,
  input  wire          cl_req_credit,

  // GRANTS
  input  wire          cl_gnt_valid,
  input  wire [5:0]    cl_gnt_id,
  output reg  [7:0]    gnt_valid,
  output reg  [2:0]    gnt_entry,

  // RECALLS
  input  wire          cl_rcl_valid,
  input  wire [39:0]   cl_rcl_line,
  input  wire [1:0]    cl_rcl_id,
  output reg  [7:0]    rcl_valid,
  output reg  [39:0]   rcl_line,
  output reg  [1:0]    rcl_id,
  input  wire [7:0]    ack_valid,
  input  wire [15:0]   ack_id,
  output reg           cl_rcl_ack,
  output reg  [1:0]    cl_rcl_ack_id,

  output wire [1:0]    extra_credit,
  output wire          stray_grant
);

  integer slice_index;
  integer bit_index;

  // FIRST COUNTING CYCLE
  // Credits, grants and recalls count from the eighth edge after rst_n is
  // sampled high. The synchronizer takes two of those edges, so live rises
  // on the sixth edge out of reset and the port registers count from the next.
  reg [2:0] wake;
  reg       live;

  always @(posedge clk) begin
    if (!rst_n) begin
      wake <= 3'd0;
      live <= 1'b0;
    end else begin
      if (!live)
        wake <= wake + 3'd1;
      if (wake == 3'd5)
        live <= 1'b1;
    end
  end

  // PORT REGISTERS
  reg        wu_credit_q;
  reg        req_credit_q;
  reg        gnt_valid_q;
  reg [5:0]  gnt_id_q;
  reg        rcl_valid_q;
  reg [39:0] rcl_line_q;
  reg [1:0]  rcl_id_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      wu_credit_q  <= 1'b0;
      req_credit_q <= 1'b0;
      gnt_valid_q  <= 1'b0;
      gnt_id_q     <= 6'd0;
      rcl_valid_q  <= 1'b0;
      rcl_id_q     <= 2'd0;
    end else begin
      wu_credit_q  <= wu_credit & live;
      req_credit_q <= cl_req_credit & live;
      gnt_valid_q  <= cl_gnt_valid & live;
      gnt_id_q     <= cl_gnt_id;
      rcl_valid_q  <= cl_rcl_valid & live;
      rcl_id_q     <= cl_rcl_id;
    end
  end

  always @(posedge clk) begin
    rcl_line_q <= cl_rcl_line;
  end

  // PUSH CAPTURE
  // Layout of a push: poison, class, line, byte enables, data. The captured
  // registers are only read under push_valid_q, so each slice's are clocked
  // only when that slice pushes.
  localparam WIDTH = 1 + 2 + 40 + 64 + 512;

  reg  [7:0]       push_valid_q;
  wire [WIDTH-1:0] gated [0:7];

  always @(posedge clk) begin
    if (!rst_n)
      push_valid_q <= 8'h00;
    else
      push_valid_q <= push_valid;
  end

  // Each capture register has one clock gate for each eighth of the data; the
  // fields above the byte enables ride with the fifth.
  genvar source;
  genvar part;
  generate
    for (source = 0; source < 8; source = source + 1) begin : capture
      wire [7:0]       capture_clk;
      wire [WIDTH-1:0] incoming = {push_poison[source],
                                   push_class[2 * source +: 2],
                                   push_line[40 * source +: 40],
                                   push_be[64 * source +: 64],
                                   push_data[512 * source +: 512]};
      reg  [WIDTH-1:0] captured;

      for (part = 0; part < 8; part = part + 1) begin : lane
        iwc_clock_gate u_gate (
          .CLK  (clk),
          .ENA  (push_valid[source] | ~rst_n),
          .SE   (scan_en),
          .GCLK (capture_clk[part])
        );

        always @(posedge capture_clk[part]) begin
          captured[64 * part +: 64]     <= incoming[64 * part +: 64];
          captured[512 + 8 * part +: 8] <= incoming[512 + 8 * part +: 8];
        end
      end

      always @(posedge capture_clk[4]) begin
        captured[WIDTH-1:576] <= incoming[WIDTH-1:576];
      end

      assign gated[source] = {WIDTH{push_valid_q[source]}} & captured;
    end
  endgenerate

  // PUSH MUX
  // Slices 0 to 3 form the north row and 4 to 7 the south row, west to east.
  // Each column merges its two slices first. A byte lane then runs from both
  // ends of the hub towards the column nearest its pin, so every bit crosses
  // a cut of the hub at most once.
  wire [WIDTH-1:0] column_push [0:3];
  wire [WIDTH-1:0] eastward    [0:3];
  wire [WIDTH-1:0] westward    [1:3];

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : merge
      assign column_push[lane] = gated[lane] | gated[lane + 4];
    end
  endgenerate

  assign eastward[0] = column_push[0];
  assign eastward[1] = eastward[0] | column_push[1];
  assign eastward[2] = eastward[1] | column_push[2];
  assign eastward[3] = eastward[2] | column_push[3];
  assign westward[3] = column_push[3];
  assign westward[2] = westward[3] | column_push[2];
  assign westward[1] = westward[2] | column_push[1];

  wire [WIDTH-1:0] merged;

  generate
    for (lane = 0; lane < 64; lane = lane + 1) begin : byte_lane
      if (lane >= 48) begin : east_end
        assign merged[8 * lane +: 8] = eastward[3][8 * lane +: 8];
        assign merged[512 + lane]    = eastward[3][512 + lane];
      end else begin : meet
        assign merged[8 * lane +: 8] = eastward[lane / 16][8 * lane +: 8]
                                     | westward[lane / 16 + 1][8 * lane +: 8];
        assign merged[512 + lane]    = eastward[lane / 16][512 + lane]
                                     | westward[lane / 16 + 1][512 + lane];
      end
    end
  endgenerate

  // Line, class and poison pins sit at the middle of the edge
  assign merged[WIDTH-1:576] = eastward[1][WIDTH-1:576] | westward[2][WIDTH-1:576];

  always @(posedge clk) begin
    if (!rst_n)
      wu_valid <= 1'b0;
    else
      wu_valid <= |push_valid_q;
  end

  always @(posedge clk) begin
    wu_data   <= merged[511:0];
    wu_be     <= merged[575:512];
    wu_line   <= merged[615:576];
    wu_class  <= merged[617:616];
    wu_poison <= merged[618];
  end

  // LLC CREDITS
  // A commit is taken off the count a cycle later, so that the commit
  // decision only selects here. The count then runs one above the credits
  // held while such a commit is owed.
  reg  [4:0] llc_count;
  reg        llc_owed;
  wire [4:0] llc_sum   = llc_count + {4'h0, wu_credit_q} - {4'h0, llc_owed};
  wire       llc_extra = (llc_sum == 5'd17) & ~commit_push;

  always @(posedge clk) begin
    if (!rst_n) begin
      llc_count <= 5'd0;
      llc_owed  <= 1'b0;
      llc_ready <= 1'b0;
    end else begin
      llc_count <= llc_extra ? 5'd16 : llc_sum;
      llc_owed  <= commit_push;
      llc_ready <= (llc_sum > 5'd1) | ((llc_sum == 5'd1) & ~commit_push);
    end
  end

  // CLAIM BUFFERS
  // Two entries a slice, the older in the first
  reg [1:0]  claim_full  [0:7];
  reg [39:0] claim_line  [0:7][0:1];
  reg [2:0]  claim_entry [0:7][0:1];
  reg [7:0]  claim_ready;
  reg [7:0]  claim_pick;

  always @* begin
    for (slice_index = 0; slice_index < 8; slice_index = slice_index + 1)
      claim_ready[slice_index] = claim_full[slice_index][0];
  end

  always @(posedge clk) begin
    for (slice_index = 0; slice_index < 8; slice_index = slice_index + 1) begin
      if (!rst_n) begin
        claim_full[slice_index] <= 2'b00;
      end else if (claim_pick[slice_index]) begin
        claim_full[slice_index] <= {claim_full[slice_index][1] & clm_valid[slice_index],
                                    claim_full[slice_index][1] | clm_valid[slice_index]};
      end else if (clm_valid[slice_index]) begin
        claim_full[slice_index] <= {claim_full[slice_index][0], 1'b1};
      end
    end
  end

  always @(posedge clk) begin
    for (slice_index = 0; slice_index < 8; slice_index = slice_index + 1) begin
      if (claim_pick[slice_index]) begin
        if (claim_full[slice_index][1]) begin
          claim_line[slice_index][0]  <= claim_line[slice_index][1];
          claim_entry[slice_index][0] <= claim_entry[slice_index][1];
        end else begin
          claim_line[slice_index][0]  <= clm_line[40 * slice_index +: 40];
          claim_entry[slice_index][0] <= clm_entry[3 * slice_index +: 3];
        end
        claim_line[slice_index][1]  <= clm_line[40 * slice_index +: 40];
        claim_entry[slice_index][1] <= clm_entry[3 * slice_index +: 3];
      end else if (clm_valid[slice_index]) begin
        if (claim_full[slice_index][0]) begin
          claim_line[slice_index][1]  <= clm_line[40 * slice_index +: 40];
          claim_entry[slice_index][1] <= clm_entry[3 * slice_index +: 3];
        end else begin
          claim_line[slice_index][0]  <= clm_line[40 * slice_index +: 40];
          claim_entry[slice_index][0] <= clm_entry[3 * slice_index +: 3];
        end
      end
    end
  end

  // HOME AGENT CREDITS
  reg  [3:0] ha_count;
  reg        ha_ready;
  wire       claim_send = |claim_pick;
  wire       ha_extra   = req_credit_q & (ha_count == 4'd8) & ~claim_send;
  wire       ha_add     = req_credit_q & ~ha_extra;

  always @(posedge clk) begin
    if (!rst_n) begin
      ha_count <= 4'd0;
      ha_ready <= 1'b0;
    end else begin
      ha_count <= ha_count + {3'b000, ha_add} - {3'b000, claim_send};
      ha_ready <= ha_add | (ha_count > 4'd1) | ((ha_count == 4'd1) & ~claim_send);
    end
  end

  assign extra_credit = {1'b0, llc_extra} + {1'b0, ha_extra};

  // CLAIM ARBITER
  // Round robin: slices after the last one sent come first
  reg  [7:1] claim_after;      // slices after the last one sent
  reg  [7:0] claim_high;
  reg  [7:0] claim_any_low;
  reg  [7:0] claim_any_high;
  reg  [7:0] pick_after;
  wire [7:0] claim_request = claim_ready & {8{ha_ready}};

  always @* begin
    claim_high        = claim_request & {claim_after, 1'b0};
    claim_any_low[0]  = 1'b0;
    claim_any_high[0] = 1'b0;
    for (slice_index = 1; slice_index < 8; slice_index = slice_index + 1) begin
      claim_any_low[slice_index]  = claim_any_low[slice_index - 1] | claim_request[slice_index - 1];
      claim_any_high[slice_index] = claim_any_high[slice_index - 1] | claim_high[slice_index - 1];
    end
    if (|claim_high)
      claim_pick = claim_high & ~claim_any_high;
    else
      claim_pick = claim_request & ~claim_any_low;
    pick_after[0] = 1'b0;
    for (slice_index = 1; slice_index < 8; slice_index = slice_index + 1)
      pick_after[slice_index] = pick_after[slice_index - 1] | claim_pick[slice_index - 1];
  end

  reg [39:0] pick_line;
  reg [2:0]  pick_entry;
  reg [2:0]  pick_slice;

  always @* begin
    pick_line  = 40'h0;
    pick_entry = 3'd0;
    pick_slice = 3'd0;
    for (slice_index = 0; slice_index < 8; slice_index = slice_index + 1) begin
      pick_line  = pick_line  | ({40{claim_pick[slice_index]}} & claim_line[slice_index][0]);
      pick_entry = pick_entry | ({3{claim_pick[slice_index]}} & claim_entry[slice_index][0]);
      pick_slice = pick_slice | ({3{claim_pick[slice_index]}} & slice_index[2:0]);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      claim_after  <= 7'h00;
      clm_credit   <= 8'h00;
      cl_req_valid <= 1'b0;
      cl_req_id    <= 6'd0;
    end else begin
      if (claim_send)
        claim_after <= pick_after[7:1];
      clm_credit   <= claim_pick;
      cl_req_valid <= claim_send;
      cl_req_id    <= {pick_slice, pick_entry};
    end
  end

  always @(posedge clk) begin
    cl_req_line <= pick_line;
  end

  // OPEN CLAIMS AND GRANTS
  // A claim is marked open from its output register, a cycle before any
  // grant for it can reach the port register. A grant clears its bit without
  // waiting for the lookup, because clearing a clear bit changes nothing.
  reg  [63:0] claim_open;
  reg  [7:0]  grant_to;
  wire [63:0] open_set   = {63'h0, cl_req_valid} << cl_req_id;
  wire [63:0] open_clear = {63'h0, gnt_valid_q} << gnt_id_q;

  // Each slice checks its own eight open bits beside the decode of the ID
  always @* begin
    for (slice_index = 0; slice_index < 8; slice_index = slice_index + 1)
      grant_to[slice_index] = gnt_valid_q
                            & (gnt_id_q[5:3] == slice_index[2:0])
                            & claim_open[8 * slice_index + {29'h0, gnt_id_q[2:0]}];
  end

  // A grant seen last cycle that reached no slice had no open claim
  reg         grant_seen;

  always @(posedge clk) begin
    if (!rst_n)
      grant_seen <= 1'b0;
    else
      grant_seen <= gnt_valid_q;
  end

  assign stray_grant = grant_seen & ~|gnt_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      claim_open <= 64'h0;
      gnt_valid  <= 8'h00;
      gnt_entry  <= 3'd0;
    end else begin
      claim_open <= (claim_open & ~open_clear) | open_set;
      gnt_valid  <= grant_to;
      gnt_entry  <= gnt_id_q[2:0];
    end
  end

  // RECALL ROUTING
  wire [2:0] rcl_slice;

  iwc_hash u_hash (
    .line  (rcl_line_q),
    .slice (rcl_slice)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      rcl_valid <= 8'h00;
      rcl_id    <= 2'd0;
    end else begin
      rcl_valid <= {7'h00, rcl_valid_q} << rcl_slice;
      rcl_id    <= rcl_id_q;
    end
  end

  always @(posedge clk) begin
    rcl_line <= rcl_line_q;
  end

  // RECALL ACKNOWLEDGE
  // One recall is open per ID, so acknowledges from the slices never meet
  reg  [3:0] ack_pending;
  reg  [3:0] ack_arrive;
  reg  [3:0] ack_pick;
  reg  [1:0] ack_pick_id;
  reg        ack_lower;

  always @* begin
    ack_pick    = 4'h0;
    ack_pick_id = 2'd0;
    ack_lower   = 1'b0;
    for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin
      if (ack_pending[bit_index] && !ack_lower) begin
        ack_pick[bit_index] = 1'b1;
        ack_pick_id         = bit_index[1:0];
      end
      ack_lower = ack_lower | ack_pending[bit_index];
    end
  end

  always @* begin
    ack_arrive = 4'h0;
    for (slice_index = 0; slice_index < 8; slice_index = slice_index + 1) begin
      if (ack_valid[slice_index])
        ack_arrive = ack_arrive | (4'h1 << ack_id[2 * slice_index +: 2]);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ack_pending   <= 4'h0;
      cl_rcl_ack    <= 1'b0;
      cl_rcl_ack_id <= 2'd0;
    end else begin
      ack_pending   <= (ack_pending & ~ack_pick) | ack_arrive;
      cl_rcl_ack    <= |ack_pending;
      cl_rcl_ack_id <= ack_pick_id;
    end
  end

endmodule
