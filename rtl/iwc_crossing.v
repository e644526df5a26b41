// Toggle handshake that carries one held word between two clock domains.
module iwc_crossing #(
  parameter WIDTH = 8
) (
  input  wire             send_clk,
  input  wire             send_rst_n,
  input  wire             send_request,    // send_data must go again
  input  wire [WIDTH-1:0] send_data,
  output wire [WIDTH-1:0] send_hold,       // stable while a transfer is open
  output wire             send_done,       // the receiver has taken send_hold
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

  // The reset can toggle req. It also clears filled, so the receiver echoes
  // that toggle without taking a word, and hold keeps its last word so that
  // a transfer in flight is never torn.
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

  // An echo while the receiver still asks for a word was taken in its reset
  assign send_done = done & ~need_seen;
  assign send_hold = hold;

  // RECEIVER
  iwc_sync u_req_sync (
    .clk (recv_clk),
    .d   (req),
    .q   (req_seen)
  );

  // The echo has no reset, so that a reset of the receiver alone does not
  // disturb a transfer in flight
  always @(posedge recv_clk) begin
    ack <= req_seen;
  end

  // filled is read without a synchronizer, like hold. It falls only in the
  // sender's reset, after which the sender sends its word again.
  assign recv_take = (req_seen ^ ack) & filled;

  always @(posedge recv_clk) begin
    if (!recv_rst_n)
      need <= 1'b1;
    else if (recv_take)
      need <= 1'b0;
  end

endmodule
