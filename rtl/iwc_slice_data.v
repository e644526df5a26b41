// Line data path: S2 data register, read-modify-write merge, byte parity, data SRAM port and push.
module iwc_slice_data (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  // S2 data sources
  input  wire          s2_valid,
  input  wire          q_valid,
  input  wire [511:0]  q_data,
  input  wire [63:0]   q_be,
  input  wire          replay_req,
  input  wire [511:0]  pd_data,
  input  wire [63:0]   pd_be,
  output reg  [511:0]  s2_data,
  output reg  [63:0]   s2_be,

  // S2 accesses
  input  wire [4:0]    s2_set,
  input  wire [4:0]    rmw_set_q,
  input  wire          data_write,
  input  wire          data_rmw,
  input  wire [2:0]    way_index,
  input  wire          rmw_q,
  input  wire          merge_q,
  input  wire [2:0]    rmw_way_q,
  input  wire          data_busy,
  input  wire          inject,

  // push
  input  wire          push_go_q,
  input  wire [3:0]    cn_index,
  input  wire [39:0]   cn_line,
  input  wire [2:0]    cn_way,
  input  wire [1:0]    cn_class,
  input  wire [63:0]   cn_be,
  output wire          push_block,
  output wire          leave,
  output wire [3:0]    leave_index,
  output wire [4:0]    leave_set,

  // data and parity SRAMs
  output wire [7:0]    sram_addr,
  output wire          sram_ce,
  output wire          sram_we,
  output wire [511:0]  sram_wd,
  output wire [63:0]   parity_wd,
  input  wire [511:0]  sram_rd,
  input  wire [63:0]   parity_rd,

  // ports
  output reg           push_valid,
  output reg  [511:0]  push_data,
  output reg  [63:0]   push_be,
  output reg  [39:0]   push_line,
  output reg  [1:0]    push_class,
  output reg           push_poison,
  output reg           parity_error
);

  // S2 DATA REGISTER
  // Outside S2 the register takes the write that S1 may issue, a replay before a new write,
  // so its enable is registered. A new write enters with its disabled bytes as zero. A merge
  // loads the old bytes of the line into the bytes the write does not enable.
  wire         s2_gated_clk;
  wire         take_replay;
  wire         take_new;
  reg  [511:0] s2_data_next;
  reg  [63:0]  old_parity;
  integer      byte_index;

  assign take_replay = ~rmw_q & replay_req;
  assign take_new    = ~rmw_q & ~replay_req;

  iwc_clock_gate u_s2_gate (
    .CLK  (clk),
    .ENA  ((~s2_valid & (q_valid | replay_req)) | rmw_q | ~rst_n),
    .SE   (scan_en),
    .GCLK (s2_gated_clk)
  );

  always @* begin
    for (byte_index = 0; byte_index < 64; byte_index = byte_index + 1) begin
      s2_data_next[8*byte_index +: 8] = ({8{take_new & q_be[byte_index]}} & q_data[8*byte_index +: 8])
                                      | ({8{take_replay}} & pd_data[8*byte_index +: 8])
                                      | ({8{rmw_q & s2_be[byte_index]}} & s2_data[8*byte_index +: 8])
                                      | ({8{rmw_q & ~s2_be[byte_index]}} & sram_rd[8*byte_index +: 8]);
    end
  end

  always @(posedge s2_gated_clk) begin
    s2_data    <= s2_data_next;
    s2_be      <= ({64{take_new}} & q_be) | ({64{take_replay}} & pd_be) | ({64{rmw_q}} & s2_be);
    old_parity <= parity_rd;
  end

  // PARITY
  // Even parity: each stored bit is the XOR of its byte.
  reg  [63:0] write_parity;
  reg  [63:0] read_parity;
  reg         inject_armed;
  wire        write_now;
  wire [63:0] kept_parity;

  always @* begin
    for (byte_index = 0; byte_index < 64; byte_index = byte_index + 1) begin
      write_parity[byte_index] = ^s2_data[8*byte_index +: 8];
      read_parity[byte_index]  = ^sram_rd[8*byte_index +: 8];
    end
  end

  // A merge keeps the stored parity of the bytes it does not write
  assign kept_parity = merge_q ? ((s2_be & write_parity) | (~s2_be & old_parity)) : write_parity;
  assign parity_wd   = kept_parity ^ {63'd0, inject_armed};
  assign write_now   = data_write | merge_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      inject_armed <= 1'b0;
    end else begin
      inject_armed <= inject | (inject_armed & ~write_now);
    end
  end

  // PUSH READ
  // The read goes in the first cycle after the request that no S2 access or merge uses.
  // When it must wait a cycle, the issue stage leaves that next cycle free.
  reg         request_valid;
  reg         request_deferred;
  reg         read_return;
  reg  [3:0]  request_index;
  reg  [39:0] request_line;
  reg  [2:0]  request_way;
  reg  [1:0]  request_class;
  reg  [63:0] request_be;
  reg         go_2;
  reg         go_3;
  reg  [3:0]  out_index;
  wire        push_read;
  wire        request_gated_clk;

  assign push_read  = (request_valid & ~data_busy) | request_deferred;
  assign push_block = request_valid & data_busy;

  iwc_clock_gate u_request_gate (
    .CLK  (clk),
    .ENA  (push_go_q | ~rst_n),
    .SE   (scan_en),
    .GCLK (request_gated_clk)
  );

  always @(posedge request_gated_clk) begin
    request_index <= cn_index;
    request_line  <= cn_line;
    request_way   <= cn_way;
    request_class <= cn_class;
    request_be    <= cn_be;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      request_valid    <= 1'b0;
      request_deferred <= 1'b0;
      read_return      <= 1'b0;
      go_2             <= 1'b0;
      go_3             <= 1'b0;
      push_valid       <= 1'b0;
    end else begin
      request_valid    <= push_go_q;
      request_deferred <= request_valid & data_busy;
      read_return      <= push_read;
      go_2             <= request_valid;
      go_3             <= go_2;
      push_valid       <= go_3;
    end
  end

  // DATA SRAM PORT
  assign sram_addr = push_read ? {request_line[7:3], request_way}
                   : (merge_q ? {rmw_set_q, rmw_way_q} : {s2_set, way_index});
  assign sram_ce   = push_read | write_now | data_rmw;
  assign sram_we   = write_now;
  assign sram_wd   = s2_data;

  // PARITY CHECK
  wire mismatch;

  assign mismatch = |(read_parity ^ parity_rd);

  always @(posedge clk) begin
    if (!rst_n) begin
      parity_error <= 1'b0;
    end else begin
      parity_error <= parity_error | ((rmw_q | read_return) & mismatch);
    end
  end

  // PUSH OUTPUT
  // Address fields follow the request one cycle before the data can return, so that a
  // second request two cycles later does not overwrite them.
  wire fields_gated_clk;
  wire data_gated_clk;

  iwc_clock_gate u_fields_gate (
    .CLK  (clk),
    .ENA  (go_2 | ~rst_n),
    .SE   (scan_en),
    .GCLK (fields_gated_clk)
  );

  iwc_clock_gate u_data_gate (
    .CLK  (clk),
    .ENA  (read_return | ~rst_n),
    .SE   (scan_en),
    .GCLK (data_gated_clk)
  );

  always @(posedge fields_gated_clk) begin
    push_line  <= {40{go_2}} & request_line;
    push_class <= {2{go_2}} & request_class;
    push_be    <= {64{go_2}} & request_be;
    out_index  <= {4{go_2}} & request_index;
  end

  always @(posedge data_gated_clk) begin
    push_data   <= {512{read_return}} & sram_rd;
    push_poison <= read_return & mismatch;
  end

  assign leave     = go_3;
  assign leave_index = out_index;
  assign leave_set = push_line[7:3];

endmodule
