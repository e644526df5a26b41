// Commit queue that makes writes visible in stream order and returns credits.
module iwc_commit (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        alloc_valid,
  input  wire [3:0]  alloc_stream,
  input  wire [2:0]  alloc_slice,
  input  wire        alloc_marker,
  output wire [3:0]  alloc_tag,

  input  wire [7:0]  rdy_valid,
  input  wire [31:0] rdy_tag,
  input  wire [7:0]  wd_valid,
  input  wire [31:0] wd_tag,
  input  wire [7:0]  init_done,
  input  wire        image_loaded,

  input  wire        llc_ready,
  output wire        commit_push,     // a write with data commits in this cycle

  output reg         iw_credit,
  output reg  [7:0]  push_go,
  output reg  [3:0]  push_tag
);

  localparam ENTRIES = 10;
  localparam POOL    = 4'd10;

  reg [ENTRIES-1:0] valid;
  reg [ENTRIES-1:0] ready;
  reg [ENTRIES-1:0] marker;
  reg [3:0]         stream [0:ENTRIES-1];
  reg [7:0]         slice  [0:ENTRIES-1];   // one-hot
  reg [ENTRIES-1:0] older  [0:ENTRIES-1];   // bit j: entry j arrived first
  reg [ENTRIES-1:0] waits  [0:ENTRIES-1];   // bit j: entry j is older and of the same stream
  reg [ENTRIES-1:0] peer   [0:ENTRIES-1];   // bit j: entry j is of the same slice
  integer           row;
  integer           port;

  // FREE ENTRY
  // The entry for the next write is chosen a cycle ahead. An entry freed by
  // a commit joins the choice one cycle later, which is before the root
  // complex can use the credit that the commit returns.
  reg  [ENTRIES-1:0] free_pick;
  reg  [3:0]         free_tag;
  reg  [ENTRIES-1:0] pick_next;
  reg  [3:0]         tag_choice;
  reg                pick_seen;
  wire [ENTRIES-1:0] alloc_here = alloc_valid ? free_pick : {ENTRIES{1'b0}};
  wire [ENTRIES-1:0] taken      = valid | alloc_here;

  always @* begin
    pick_seen = 1'b0;
    for (row = 0; row < ENTRIES; row = row + 1) begin
      pick_next[row] = ~taken[row] & ~pick_seen;
      pick_seen      = pick_seen | ~taken[row];
    end
    tag_choice = 4'd0;
    for (row = 0; row < ENTRIES; row = row + 1) begin
      if (pick_next[row])
        tag_choice = tag_choice | row[3:0];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      free_pick <= {{(ENTRIES-1){1'b0}}, 1'b1};
      free_tag  <= 4'd0;
    end else begin
      free_pick <= pick_next;
      free_tag  <= tag_choice;
    end
  end

  assign alloc_tag = free_tag;

  // READY AND WITHDRAW
  // A withdraw can arrive for a tag that committed two cycles before and was
  // given to a new write since. That write is not ready so early unless it
  // is a marker, so markers ignore withdraws.
  reg [7:0]  wd_valid_q;
  reg [31:0] wd_tag_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      wd_valid_q <= 8'h00;
      wd_tag_q   <= 32'h0;
    end else begin
      wd_valid_q <= wd_valid;
      wd_tag_q   <= wd_tag;
    end
  end

  reg [ENTRIES-1:0] ready_set;
  reg [ENTRIES-1:0] ready_clear;

  always @* begin
    ready_set   = {ENTRIES{1'b0}};
    ready_clear = {ENTRIES{1'b0}};
    for (row = 0; row < ENTRIES; row = row + 1) begin
      for (port = 0; port < 8; port = port + 1) begin
        if (rdy_valid[port] && rdy_tag[4 * port +: 4] == row[3:0])
          ready_set[row] = 1'b1;
        if (wd_valid_q[port] && wd_tag_q[4 * port +: 4] == row[3:0])
          ready_clear[row] = 1'b1;
      end
    end
  end

  // INITIAL CREDITS
  // Nothing commits until the last initial credit has gone out, because
  // iw_credit carries one credit a cycle. A marker accepted on an early
  // credit is ready at once and would otherwise lose its credit.
  reg [7:0] init_done_q;
  reg [3:0] init_left;

  wire init_pulse = (&init_done_q) & image_loaded & (|init_left);
  wire init_over  = ~|init_left;

  always @(posedge clk) begin
    if (!rst_n) begin
      init_done_q <= 8'h00;
      init_left   <= POOL;
    end else begin
      init_done_q <= init_done;
      if (init_pulse)
        init_left <= init_left - 4'd1;
    end
  end

  // COMMIT SELECT
  // head: no older write of the stream is uncommitted. busy: the entry's
  // slice took a push_go in the last cycle. Both are formed a cycle ahead to
  // keep the select shallow. The matrices are read under valid, so columns
  // of free entries may hold stale bits until the entry is allocated again.
  reg  [ENTRIES-1:0] head;
  reg  [ENTRIES-1:0] busy;
  reg  [ENTRIES-1:0] grant;
  wire [ENTRIES-1:0] eligible = valid & ready & head & {ENTRIES{init_over}}
                              & (marker | ({ENTRIES{llc_ready}} & ~busy));

  always @* begin
    for (row = 0; row < ENTRIES; row = row + 1)
      grant[row] = eligible[row] & ~|(older[row] & eligible);
  end

  reg [7:0] go_next;
  reg [3:0] tag_next;

  always @* begin
    go_next  = 8'h00;
    tag_next = 4'd0;
    for (row = 0; row < ENTRIES; row = row + 1) begin
      if (grant[row] && !marker[row])
        go_next = go_next | slice[row];
      if (grant[row])
        tag_next = tag_next | row[3:0];
    end
  end

  wire commit_any = |grant;

  assign commit_push = |(grant & ~marker);

  // ENTRY STATE
  reg  [ENTRIES-1:0] same_stream;    // uncommitted writes of the arriving stream
  reg  [ENTRIES-1:0] same_slice;     // entries of the arriving write's slice
  reg  [ENTRIES-1:0] head_next;
  reg  [ENTRIES-1:0] busy_next;
  wire [7:0]         alloc_onehot = 8'h01 << alloc_slice;
  wire [ENTRIES-1:0] pushed       = grant & ~marker;

  always @* begin
    for (row = 0; row < ENTRIES; row = row + 1) begin
      same_stream[row] = valid[row] & (stream[row] == alloc_stream);
      same_slice[row]  = |(slice[row] & alloc_onehot);
    end
    for (row = 0; row < ENTRIES; row = row + 1) begin
      if (alloc_here[row]) begin
        head_next[row] = ~|(same_stream & ~grant);
        busy_next[row] = |(same_slice & pushed);
      end else begin
        head_next[row] = ~|(waits[row] & valid & ~grant);
        busy_next[row] = |(peer[row] & pushed);
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      valid  <= {ENTRIES{1'b0}};
      ready  <= {ENTRIES{1'b0}};
      marker <= {ENTRIES{1'b0}};
      head   <= {ENTRIES{1'b0}};
      busy   <= {ENTRIES{1'b0}};
    end else begin
      valid  <= (valid & ~grant) | alloc_here;
      ready  <= (alloc_here & {ENTRIES{alloc_marker}})
              | (~alloc_here & (ready_set | (ready & ~(ready_clear & ~marker))));
      marker <= (alloc_here & {ENTRIES{alloc_marker}}) | (~alloc_here & marker);
      head   <= head_next;
      busy   <= busy_next;
    end
  end

  always @(posedge clk) begin
    for (row = 0; row < ENTRIES; row = row + 1) begin
      if (!rst_n) begin
        stream[row] <= 4'd0;
        slice[row]  <= 8'h00;
        older[row]  <= {ENTRIES{1'b0}};
        waits[row]  <= {ENTRIES{1'b0}};
        peer[row]   <= {ENTRIES{1'b0}};
      end else if (alloc_here[row]) begin
        stream[row] <= alloc_stream;
        slice[row]  <= alloc_onehot;
        older[row]  <= valid;
        waits[row]  <= same_stream;
        peer[row]   <= same_slice;
      end else begin
        older[row]  <= older[row] & ~alloc_here;
        waits[row]  <= waits[row] & ~alloc_here;
        peer[row]   <= (peer[row] & ~alloc_here) | (alloc_here & {ENTRIES{same_slice[row]}});
      end
    end
  end

  // OUTPUT REGISTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      iw_credit <= 1'b0;
      push_go   <= 8'h00;
      push_tag  <= 4'd0;
    end else begin
      iw_credit <= commit_any | init_pulse;
      push_go   <= go_next;
      push_tag  <= tag_next;
    end
  end

endmodule
