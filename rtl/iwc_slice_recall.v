// Recall table, one entry per recall ID, with the withdraw race window and the acknowledge port.
module iwc_slice_recall (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         rcl_valid,
  input  wire [39:0]  rcl_line,
  input  wire [1:0]   rcl_id,

  output wire         lookup_req,
  output wire [3:0]   lookup_sel,
  output reg  [39:0]  lookup_line,
  input  wire         lookup_issue,

  input  wire         done,
  input  wire [3:0]   done_sel,
  input  wire         done_ack,
  input  wire         done_withdraw,
  input  wire         done_wait,
  input  wire [11:0]  done_inflight,

  input  wire [11:0]  committing,
  input  wire [11:0]  clean_valid,
  output wire [11:0]  withdrawn,

  output reg          ack_valid,
  output reg  [1:0]   ack_id
);

  wire [3:0]  capture;
  wire [3:0]  done_here;
  wire [3:0]  issue_here;
  wire [3:0]  ack_req;
  wire [3:0]  ack_sel;
  wire [47:0] withdrawn_all;
  wire [159:0] line_all;

  wire [3:0]  id_decoded;
  wire [3:0]  lookup_pending;
  wire [3:0]  racing;

  assign id_decoded = 4'd1 << rcl_id;
  assign done_here  = done ? done_sel : 4'd0;
  assign issue_here = lookup_issue ? lookup_sel : 4'd0;

  genvar r;
  generate
    for (r = 0; r < 4; r = r + 1) begin : g_entry
      // LINE
      wire        gated_clk;
      reg  [39:0] line_q;

      assign capture[r] = rcl_valid & id_decoded[r];

      iwc_clock_gate u_gate (
        .CLK  (clk),
        .ENA  (capture[r] | ~rst_n),
        .SE   (scan_en),
        .GCLK (gated_clk)
      );

      always @(posedge gated_clk) begin
        line_q <= rcl_line;
      end

      assign line_all[40*r +: 40] = line_q;

      // STATE
      // A withdraw waits four cycles, in which a push_go for its tag means the write committed.
      reg        lookup_q;
      reg        race_q;
      reg        wait_q;
      reg        ack_q;
      reg  [1:0] count_q;
      reg        seen_q;
      reg  [11:0] entry_q;
      wire       seen_now;
      wire       race_end;
      wire       left;

      assign seen_now  = seen_q | (|(entry_q & committing));
      assign race_end  = race_q & (count_q == 2'd3);
      assign left      = wait_q & ~(|(entry_q & clean_valid));

      always @(posedge clk) begin
        if (!rst_n) begin
          lookup_q  <= 1'b0;
          race_q    <= 1'b0;
          wait_q    <= 1'b0;
          ack_q     <= 1'b0;
          count_q   <= 2'd0;
          seen_q    <= 1'b0;
        end else begin
          lookup_q  <= capture[r] | (lookup_q & ~issue_here[r]);
          race_q    <= (done_here[r] & done_withdraw) | (race_q & ~race_end);
          wait_q    <= (done_here[r] & done_wait) | (race_end & seen_now) | (wait_q & ~left);
          ack_q     <= (done_here[r] & done_ack) | (race_end & ~seen_now) | left | (ack_q & ~ack_sel[r]);
          count_q   <= race_q ? count_q + 2'd1 : 2'd0;
          seen_q    <= race_q & seen_now;
        end
      end

      always @(posedge clk) begin
        if (done_here[r]) begin
          entry_q <= done_inflight;
        end
      end

      assign ack_req[r]                = ack_q;
      assign lookup_pending[r]         = lookup_q;
      assign racing[r]                 = race_q;
      assign withdrawn_all[12*r +: 12] = (race_end & ~seen_now) ? entry_q : 12'd0;
    end
  endgenerate

  // LOOKUP REQUEST
  // Lookups wait while a withdraw is open, so that a second recall of the same line sees
  // the outcome of the first one instead of withdrawing the same write again.
  assign lookup_req     = (|lookup_pending) & ~(|racing);
  assign lookup_sel     = lookup_pending & (~lookup_pending + 4'd1);

  integer index;

  always @* begin
    lookup_line = 40'd0;
    for (index = 0; index < 4; index = index + 1) begin
      if (lookup_sel[index]) begin
        lookup_line = lookup_line | line_all[40*index +: 40];
      end
    end
  end

  assign withdrawn = withdrawn_all[11:0] | withdrawn_all[23:12] | withdrawn_all[35:24] | withdrawn_all[47:36];

  // ACKNOWLEDGE
  reg [1:0] ack_index;

  assign ack_sel = ack_req & (~ack_req + 4'd1);

  always @* begin
    ack_index = 2'd0;
    for (index = 0; index < 4; index = index + 1) begin
      if (ack_sel[index]) begin
        ack_index = ack_index | index[1:0];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
      ack_id    <= 2'd0;
    end else begin
      ack_valid <= |ack_req;
      if (|ack_req) begin
        ack_id <= ack_index;
      end
    end
  end

endmodule
