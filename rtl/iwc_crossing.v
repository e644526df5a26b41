// Toggle handshake that carries one held word between two clock domains.
module iwc_crossing #(
  parameter WIDTH      = 8,
  parameter ECHO_RESET = 0,        // the receiver's reset clears the echo
  parameter USE_FILLED = 1         // take only a word sent since the sender's reset
) (
  input  wire             send_clk,
  input  wire             send_rst_n,
  input  wire             send_request,    // send_data must go again
  input  wire [WIDTH-1:0] send_data,
  output wire [WIDTH-1:0] send_hold,       // stable while a transfer is open
  output wire             send_load,       // send_data goes into send_hold in this cycle
  input  wire             recv_clk,
  input  wire             recv_rst_n,
  output wire             recv_take        // capture send_hold in this cycle
);

  reg             req;
  reg             open;
  reg             pending;
  reg             filled;          // hold carries a word sent since the reset
  reg [WIDTH-1:0] hold;
  reg             ack;
  reg             need;
  wire            ack_seen;
  wire            need_seen;
  wire            req_seen;

  // SENDER
  iwc_sync u_ack_sync (
    .clk (send_clk),
    .d   (ack),
    .q   (ack_seen)
  );

  iwc_sync u_need_sync (
    .clk (send_clk),
    .d   (need),
    .q   (need_seen)
  );

  // A new word may go only once the receiver has echoed the last toggle
  wire quiet = (req == ack_seen);
  wire done  = open & quiet;
  wire start = quiet & ~open & (pending | need_seen);

  // The reset can toggle req. It also clears filled, so a receiver that reads
  // filled echoes that toggle without taking a word, and hold keeps its last
  // word so that a transfer in flight is never torn. The reset must outlast the
  // handshake's round trip, so that no toggle sent before it is unechoed when
  // the sender starts again.
  always @(posedge send_clk) begin
    if (!send_rst_n) begin
      req     <= 1'b0;
      open    <= 1'b0;
      pending <= 1'b1;
      filled  <= 1'b0;
    end else begin
      if (start) begin
        req    <= ~req;
        open   <= 1'b1;
        filled <= 1'b1;
      end else if (done) begin
        open <= 1'b0;
      end
      pending <= send_request | (pending & ~start);
    end
  end

  always @(posedge send_clk) begin
    if (send_rst_n && start)
      hold <= send_data;
  end

  assign send_load = start;
  assign send_hold = hold;

  // RECEIVER
  iwc_sync u_req_sync (
    .clk (recv_clk),
    .d   (req),
    .q   (req_seen)
  );

  // The echo follows the request through a receiver reset, so that a short
  // receiver reset never takes a word that the sender is changing. A receiver
  // whose reset outlasts both synchronizers clears it instead (ECHO_RESET),
  // so that the sender leaves its own reset with a known echo.
  always @(posedge recv_clk) begin
    if (ECHO_RESET && !recv_rst_n)
      ack <= 1'b0;
    else
      ack <= req_seen;
  end

  // filled is read without a synchronizer, like hold. It falls only in the
  // sender's reset, after which the sender sends its word again. A receiver
  // whose clock is slower than the take takes to settle does without it, because
  // the sender's reset could then drop it on the take's own edge; the words it
  // then takes again are words that were sent.
  assign recv_take = (req_seen ^ ack) & (filled | (USE_FILLED == 0));

  always @(posedge recv_clk) begin
    if (!recv_rst_n)
      need <= 1'b1;
    else if (recv_take)
      need <= 1'b0;
  end

endmodule
