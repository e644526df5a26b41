`timescale 1ns / 1fs

// Margin of every take at one receiver. The receiver reads the held word and its take
// without a synchronizer, so both must have been steady for a whole receiver period at
// any edge where the take is high. A change of the take between receiver edges can only
// come from the sender's qualifier (filled), and it fails at the next edge whether the take
// rose or fell, because half of the copy's flops may see either value.
module iwc_crossing_watch #(
  parameter int    WIDTH = 8,
  parameter string NAME = "crossing",
  parameter real   PERIOD_NS = 1.0      // of the receiver
) (
  input logic             clk,
  input logic             rst_n,
  input logic [WIDTH-1:0] word,
  input logic             take
);

  realtime edge_ns = -1.0;
  realtime word_change_ns = -1.0e6;
  realtime take_change_ns = -1.0e6;
  realtime closest_ns = 1.0e6;
  realtime closest_at_ns;
  bit      take_moved;
  longint  takes;
  longint  faults;

  always @(word)
    word_change_ns = $realtime;

  // The receiver's own edge runs first in its time step, so a take that moves then is its own.
  always @(take)
    if ($realtime != edge_ns) begin
      take_change_ns = $realtime;
      take_moved = 1'b1;
    end

  always @(posedge clk) begin
    realtime margin_ns;
    edge_ns = $realtime;
    if (rst_n === 1'b1 && (take === 1'b1 || take_moved)) begin
      takes++;
      margin_ns = $realtime - (word_change_ns > take_change_ns ? word_change_ns : take_change_ns);
      if (margin_ns < closest_ns) begin
        closest_ns = margin_ns;
        closest_at_ns = $realtime;
      end
      if (margin_ns < PERIOD_NS) begin
        faults++;
        if (faults <= 5)
          $display("%s take at %.3f ns, %.3f ns after the word changed and %.3f ns after the take moved",
                   NAME, $realtime, $realtime - word_change_ns, $realtime - take_change_ns);
      end
    end
    take_moved = 1'b0;
  end

endmodule

module iwc_crossing_tb;

  // SETTINGS
  localparam int MESH_RESET_CYCLES = 16;
  localparam int MESH_RESET_RING_CYCLES = 3;
  localparam int RING_RESET_CYCLES = 4;
  localparam bit [2:0] NODE_ID = 3'd2;
  localparam real PERIOD_NS = 0.8695;
  localparam real RING_PERIOD_NS = 10.0;

  real mesh_reset_ns;
  real ring_reset_ns;
  real step_ns = 0.01;
  real span_ns = 40.0;
  real recovery_ns = 60.0;
  int  mesh_reset_cycles;
  int  ring_reset_cycles = RING_RESET_CYCLES;

  // PORTS
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_pin_n = 1'b0;
  logic         ring_rst_pin_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;
  wire          image_take;
  wire  [87:0]  image;
  logic         status_change = 1'b1;
  logic [77:0]  status = '0;
  wire          rst_n;
  wire          ring_rst_n;

  iwc_reset_sync u_mesh_reset (
    .clk       (clk),
    .rst_in_n  (rst_pin_n),
    .test_mode (1'b0),
    .rst_out_n (rst_n)
  );

  iwc_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_pin_n),
    .test_mode (1'b0),
    .rst_out_n (ring_rst_n)
  );

  iwc_ring dut (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_node_id   (NODE_ID),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst_n          (rst_n),
    .image_take     (image_take),
    .image          (image),
    .status_change  (status_change),
    .status         (status)
  );

  // CHECKS
  iwc_crossing_watch #(.WIDTH(78), .NAME("status"), .PERIOD_NS(RING_PERIOD_NS)) u_status_watch (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .word  (dut.status_hold),
    .take  (dut.status_take)
  );

  iwc_crossing_watch #(.WIDTH(88), .NAME("image"), .PERIOD_NS(PERIOD_NS)) u_image_watch (
    .clk   (clk),
    .rst_n (rst_n),
    .word  (image),
    .take  (image_take)
  );

  // CLOCKS
  // Edges of clk fall on 250 fs modulo 500 fs and those of ring_clk on 123 fs, so the two
  // never share a time step, and every reset pin moves on 77 fs.
  localparam real RING_PHASE_NS = 0.300123;
  localparam real PIN_OFFSET_NS = 0.000077;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // TRAFFIC
  // The status changes in every mesh cycle, and every ring cycle writes one of the node's
  // configuration registers, so each crossing always has a new word to send.
  bit [31:0] state = 32'h2545_f491;

  function automatic bit [31:0] next();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  always @(posedge clk)
    status <= {next(), next(), next()};

  always @(posedge ring_clk) begin
    ring_in_valid <= 1'b1;
    ring_in_data <= {1'b0, NODE_ID, 1'b1, 3'b000, 8'(next() % 10), 16'(next())};
  end

  // SWEEPS
  // Each trial waits for the sender to load a new word, then asserts the reset at the next
  // offset, so the resets cover every point of a transfer in steps of step_ns.
  task automatic sweep(bit ring_side, output int trials);
    int count;
    real offset_ns;
    count = int'(span_ns / step_ns);
    trials = 0;
    for (int i = 0; i < count; i++) begin
      offset_ns = i * step_ns;
      if (ring_side)
        @(image);
      else
        @(dut.status_hold);
      #(offset_ns + PIN_OFFSET_NS);
      if (ring_side) begin
        ring_rst_pin_n = 1'b0;
        #(ring_reset_ns);
        ring_rst_pin_n = 1'b1;
      end else begin
        rst_pin_n = 1'b0;
        #(mesh_reset_ns);
        rst_pin_n = 1'b1;
      end
      trials++;
      #(recovery_ns);
    end
  endtask

  // MAIN
  initial begin
    int mesh_trials;
    int ring_trials;
    void'($value$plusargs("step_ns=%f", step_ns));
    void'($value$plusargs("span_ns=%f", span_ns));
    mesh_reset_ns = MESH_RESET_CYCLES * PERIOD_NS;
    if (MESH_RESET_RING_CYCLES * RING_PERIOD_NS > mesh_reset_ns)
      mesh_reset_ns = MESH_RESET_RING_CYCLES * RING_PERIOD_NS;
    // Counts given here replace the stated minimums, to show what shorter resets do.
    if ($value$plusargs("mesh_reset_cycles=%d", mesh_reset_cycles))
      mesh_reset_ns = mesh_reset_cycles * PERIOD_NS;
    void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));
    ring_reset_ns = ring_reset_cycles * RING_PERIOD_NS;

    // Power-up with both resets from time zero, the mesh released after the ring
    #(PIN_OFFSET_NS);
    #(ring_reset_ns) ring_rst_pin_n = 1'b1;
    #(PERIOD_NS * 8) rst_pin_n = 1'b1;
    #(recovery_ns);

    sweep(0, mesh_trials);
    sweep(1, ring_trials);

    $display("FIGURE mesh resets: %0d of %.3f ns, ring resets: %0d of %.3f ns, offsets in steps of %.3f ns over %.1f ns",
             mesh_trials, mesh_reset_ns, ring_trials, ring_reset_ns, step_ns, span_ns);
    $display("FIGURE status crossing: %0d takes, closest %.3f ns after a change (at %.3f ns), bound %.3f ns",
             u_status_watch.takes, u_status_watch.closest_ns, u_status_watch.closest_at_ns, RING_PERIOD_NS);
    $display("FIGURE image crossing: %0d takes, closest %.3f ns after a change (at %.3f ns), bound %.3f ns",
             u_image_watch.takes, u_image_watch.closest_ns, u_image_watch.closest_at_ns, PERIOD_NS);
    if (u_status_watch.takes < mesh_trials || u_image_watch.takes < ring_trials) begin
      $error("fewer takes than resets");
      $display("BENCH FAIL fewer takes than resets");
    end else if (u_status_watch.faults != 0 || u_image_watch.faults != 0) begin
      $error("takes within a receiver period of a change: status %0d, image %0d",
             u_status_watch.faults, u_image_watch.faults);
      $display("BENCH FAIL status %0d, image %0d", u_status_watch.faults, u_image_watch.faults);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
