// Register ring node with its handshakes to the mesh clock.
module iwc_ring (
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        ring_in_valid,
  input  wire [31:0] ring_in_data,
  input  wire [2:0]  ring_node_id,
  output reg         ring_out_valid,
  output reg  [31:0] ring_out_data,

  input  wire        clk,
  input  wire        rst_n,
  output wire        image_take,      // mesh clock
  output wire [87:0] image,
  input  wire        status_change,   // mesh clock
  input  wire [77:0] status
);

  reg        live;
  reg [31:0] way_mask;        // class c in bits 8c+7:8c
  reg [15:0] claim_limit;     // class c in bits 4c+3:4c
  reg [15:0] class_map_lo;
  reg [15:0] class_map_hi;
  reg [7:0]  parity_inject;
  reg [77:0] status_copy;       // error_status without its bits 7:6, then the counts
  wire       image_load;
  wire       status_take;
  wire [77:0] status_hold;

  // PACKET DECODE
  wire        take_packet  = ring_in_valid & live;
  wire        for_node     = ~ring_in_data[31] & (ring_in_data[30:28] == ring_node_id);
  wire        write        = take_packet & for_node & ring_in_data[27];
  wire        read         = for_node & ~ring_in_data[27];
  wire [7:0]  address      = ring_in_data[23:16];
  wire [15:0] write_data   = ring_in_data[15:0];
  wire        config_write = write & (address <= 8'h0a);

  // READ MUX
  reg [15:0] read_value;

  always @* begin
    case (address)
      8'h00:   read_value = {8'h00, way_mask[7:0]};
      8'h01:   read_value = {8'h00, way_mask[15:8]};
      8'h02:   read_value = {8'h00, way_mask[23:16]};
      8'h03:   read_value = {8'h00, way_mask[31:24]};
      8'h04:   read_value = {12'h000, claim_limit[3:0]};
      8'h05:   read_value = {12'h000, claim_limit[7:4]};
      8'h06:   read_value = {12'h000, claim_limit[11:8]};
      8'h07:   read_value = {12'h000, claim_limit[15:12]};
      8'h08:   read_value = class_map_lo;
      8'h09:   read_value = class_map_hi;
      8'h0a:   read_value = {8'h00, parity_inject};
      8'h10:   read_value = {status_copy[13:6], 2'b00, status_copy[5:0]};
      8'h11:   read_value = status_copy[29:14];
      8'h12:   read_value = status_copy[45:30];
      8'h13:   read_value = status_copy[61:46];
      8'h14:   read_value = status_copy[77:62];
      default: read_value = 16'h0000;
    endcase
  end

  // FORWARDING
  // Packets count from the third edge after ring_rst_n is sampled high, the
  // first edge out of reset after the synchronizer
  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      live <= 1'b0;
    else
      live <= 1'b1;
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 32'h0000_0000;
    end else begin
      ring_out_valid <= take_packet;
      if (!take_packet)
        ring_out_data <= 32'h0000_0000;
      else if (read)
        ring_out_data <= {1'b1, ring_in_data[30:16], read_value};
      else
        ring_out_data <= ring_in_data;
    end
  end

  // CONFIGURATION REGISTERS
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      way_mask     <= 32'hffff_ffff;
      claim_limit  <= 16'h8888;
      class_map_lo <= 16'h0000;
      class_map_hi <= 16'h0000;
    end else if (write) begin
      case (address)
        8'h00: way_mask[7:0]      <= write_data[7:0];
        8'h01: way_mask[15:8]     <= write_data[7:0];
        8'h02: way_mask[23:16]    <= write_data[7:0];
        8'h03: way_mask[31:24]    <= write_data[7:0];
        8'h04: claim_limit[3:0]   <= write_data[3:0];
        8'h05: claim_limit[7:4]   <= write_data[3:0];
        8'h06: claim_limit[11:8]  <= write_data[3:0];
        8'h07: claim_limit[15:12] <= write_data[3:0];
        8'h08: class_map_lo       <= write_data;
        8'h09: class_map_hi       <= write_data;
        default: ;
      endcase
    end
  end

  // Arm bits are dropped as soon as an image that holds them leaves. An echo that
  // meets a mesh reset cannot tell whether the mesh took the image before it, and
  // sending the arm again could flip a second write.
  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      parity_inject <= 8'h00;
    else if (write && address == 8'h0a)
      parity_inject <= write_data[7:0];
    else if (image_load)
      parity_inject <= 8'h00;
  end

  // IMAGE TO THE MESH
  iwc_crossing #(
    .WIDTH      (88),
    .ECHO_RESET (0)
  ) u_image (
    .send_clk     (ring_clk),
    .send_rst_n   (ring_rst_n),
    .send_request (config_write),
    .send_data    ({parity_inject, class_map_hi, class_map_lo, claim_limit, way_mask}),
    .send_hold    (image),
    .send_load    (image_load),
    .recv_clk     (clk),
    .recv_rst_n   (rst_n),
    .recv_take    (image_take)
  );

  // STATUS FROM THE MESH
  // The ring's reset outlasts the status synchronizers, so the echo takes it
  iwc_crossing #(
    .WIDTH      (78),
    .ECHO_RESET (1),
    .USE_FILLED (0)
  ) u_status (
    .send_clk     (clk),
    .send_rst_n   (rst_n),
    .send_request (status_change),
    .send_data    (status),
    .send_hold    (status_hold),
    /* verilator lint_off PINCONNECTEMPTY */
    .send_load    (),
    /* verilator lint_on PINCONNECTEMPTY */
    .recv_clk     (ring_clk),
    .recv_rst_n   (ring_rst_n),
    .recv_take    (status_take)
  );

  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      status_copy <= 78'h0;
    else if (status_take)
      status_copy <= status_hold;
  end

endmodule
