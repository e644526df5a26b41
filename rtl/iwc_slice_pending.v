// Pending-write entries that hold parked writes with their cause, and pick the oldest replay.
module iwc_slice_pending #(
  parameter PENDING_ENTRIES = 8
) (
  input  wire                        clk,
  input  wire                        rst_n,
  input  wire                        scan_en,

  input  wire [4:0]                  lookup_set,
  output wire                        set_block,
  output wire                        any_free,
  output wire [PENDING_ENTRIES-1:0]  free_sel,

  output reg                         replay_req,
  output wire [PENDING_ENTRIES-1:0]  replay_sel,
  input  wire                        replay_issue,
  output wire [511:0]                replay_data,
  output wire [63:0]                 replay_be,
  output wire [39:0]                 replay_line,
  output wire [1:0]                  replay_class,
  output wire [3:0]                  replay_tag,
  output wire                        replay_full,
  output wire                        replay_resv_valid,
  output wire [7:0]                  replay_resv_way,

  input  wire                        load_new,
  input  wire                        park,
  input  wire                        park_new,
  input  wire                        done,
  input  wire [PENDING_ENTRIES-1:0]  target,
  input  wire [11:0]                 park_wait,
  input  wire                        park_need_way,
  input  wire                        park_need_claim,
  input  wire                        park_resv_valid,
  input  wire [7:0]                  park_resv_way,
  input  wire [511:0]                park_data,
  input  wire [63:0]                 park_be,
  input  wire [39:0]                 park_line,
  input  wire [1:0]                  park_class,
  input  wire [3:0]                  park_tag,
  input  wire                        park_full,

  input  wire [11:0]                 clean_valid,
  input  wire [3:0]                  slot_ok,        // as after this cycle's grant
  input  wire                        event_valid,
  input  wire                        event_all,
  input  wire [4:0]                  event_set
);

  localparam N = PENDING_ENTRIES;
  localparam WIDTH = 623;

  // CONTROL STATE
  wire [N-1:0]       valid;
  wire [N-1:0]       resv_valid;
  wire [8*N-1:0]     resv_way;
  wire [N-1:0]       ready;
  wire [N-1:0]       ready_next_all;
  wire [N*N-1:0]     older;
  wire [5*N-1:0]     set_all;
  wire [WIDTH*N-1:0] word_all;

  wire [N-1:0] park_sel;
  wire [N-1:0] new_sel;
  wire [N-1:0] done_sel;
  wire [N-1:0] issue_sel;

  assign park_sel  = park ? target : {N{1'b0}};
  assign new_sel   = (park & park_new) ? target : {N{1'b0}};
  assign done_sel  = done ? target : {N{1'b0}};
  assign issue_sel = replay_issue ? replay_sel : {N{1'b0}};

  genvar j;
  genvar k;
  generate
    for (j = 0; j < N; j = j + 1) begin : g_entry
      // STORAGE
      wire             gated_clk;
      reg  [WIDTH-1:0] word;

      iwc_clock_gate u_gate (
        .CLK  (clk),
        .ENA  ((load_new & target[j]) | ~rst_n),
        .SE   (scan_en),
        .GCLK (gated_clk)
      );

      always @(posedge gated_clk) begin
        word <= {park_full, park_tag, park_class, park_line, park_be, park_data};
      end

      assign word_all[WIDTH*j +: WIDTH] = word;
      assign set_all[5*j +: 5]          = word[583:579];

      // CAUSE
      reg         valid_q;
      reg         in_pipe_q;
      reg         need_way_q;
      reg         need_claim_q;
      reg         resv_valid_q;
      reg  [7:0]  resv_way_q;
      reg  [11:0] wait_q;
      reg         ready_q;
      reg  [N-1:0] older_q;
      wire [N-1:0] same_set_older;
      wire [1:0]  cls;
      wire        woken;
      wire        ready_next;

      assign cls = word[617:616];

      for (k = 0; k < N; k = k + 1) begin : g_other
        assign same_set_older[k] = valid[k] & ~done_sel[k] & older_q[k] & (set_all[5*k +: 5] == set_all[5*j +: 5]);
      end

      assign woken      = event_valid & (event_all | (event_set == set_all[5*j +: 5]));
      assign ready_next = valid_q & ~in_pipe_q & ~issue_sel[j] & ~park_sel[j]
                        & ~(|(wait_q & clean_valid))
                        & ~need_way_q
                        & (~need_claim_q | slot_ok[cls])
                        & ~(|same_set_older);

      always @(posedge clk) begin
        if (!rst_n) begin
          valid_q      <= 1'b0;
          in_pipe_q    <= 1'b0;
          need_way_q   <= 1'b0;
          need_claim_q <= 1'b0;
          resv_valid_q <= 1'b0;
          ready_q      <= 1'b0;
        end else begin
          valid_q   <= new_sel[j] | (valid_q & ~done_sel[j]);
          in_pipe_q <= issue_sel[j];
          ready_q   <= ready_next;
          if (park_sel[j]) begin
            need_way_q   <= park_need_way;
            need_claim_q <= park_need_claim;
            resv_valid_q <= park_resv_valid;
          end else begin
            need_way_q <= need_way_q & ~woken;
          end
        end
      end

      always @(posedge clk) begin
        if (park_sel[j]) begin
          wait_q     <= park_wait;
          resv_way_q <= park_resv_way;
        end else begin
          wait_q <= wait_q & clean_valid;
        end
      end

      // A new entry is younger than every entry already held
      always @(posedge clk) begin
        if (new_sel[j]) begin
          older_q <= valid & ~new_sel;
        end else begin
          older_q <= older_q & ~new_sel;
        end
      end

      assign valid[j]              = valid_q;
      assign resv_valid[j]         = resv_valid_q;
      assign resv_way[8*j +: 8]    = resv_way_q;
      assign ready[j]              = ready_q;
      assign ready_next_all[j]     = ready_next;
      assign older[N*j +: N]       = older_q;
    end
  endgenerate

  // FREE ENTRY
  assign free_sel = ~valid & (valid + {{(N-1){1'b0}}, 1'b1});
  assign any_free = ~(&valid);

  // SET BLOCK FOR A NEW WRITE
  reg set_block_or;
  integer index;

  always @* begin
    set_block_or = 1'b0;
    for (index = 0; index < N; index = index + 1) begin
      if (valid[index] && set_all[5*index +: 5] == lookup_set) begin
        set_block_or = 1'b1;
      end
    end
  end

  assign set_block = set_block_or;

  // OLDEST READY ENTRY
  wire [N-1:0] oldest;

  generate
    for (j = 0; j < N; j = j + 1) begin : g_pick
      assign oldest[j] = ready[j] & ~(|(ready & older[N*j +: N]));
    end
  endgenerate

  // The request is a register of its own, equal to the OR of the ready bits, because it
  // selects the S1 line and the S2 data among many loads.
  always @(posedge clk) begin
    if (!rst_n) begin
      replay_req <= 1'b0;
    end else begin
      replay_req <= |ready_next_all;
    end
  end
  assign replay_sel = oldest;

  // REPLAY READ-OUT
  reg [WIDTH-1:0] replay_word;
  reg [7:0]       replay_way_or;
  reg             replay_resv_or;

  always @* begin
    replay_word    = {WIDTH{1'b0}};
    replay_way_or  = 8'd0;
    replay_resv_or = 1'b0;
    for (index = 0; index < N; index = index + 1) begin
      if (oldest[index]) begin
        replay_word    = replay_word | word_all[WIDTH*index +: WIDTH];
        replay_way_or  = replay_way_or | resv_way[8*index +: 8];
        replay_resv_or = replay_resv_or | resv_valid[index];
      end
    end
  end

  assign replay_data       = replay_word[511:0];
  assign replay_be         = replay_word[575:512];
  assign replay_line       = replay_word[615:576];
  assign replay_class      = replay_word[617:616];
  assign replay_tag        = replay_word[621:618];
  assign replay_full       = replay_word[622];
  assign replay_resv_valid = replay_resv_or;
  assign replay_resv_way   = replay_way_or;

endmodule
