// Mesh copy of the ring registers and the error status.
module iwc_regs (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        image_take,
  input  wire [87:0] image,
  output reg  [31:0] cfg_way_mask,
  output reg  [15:0] cfg_claim_limit,
  output reg  [7:0]  cfg_inject,       // one pulse per slice
  output wire [31:0] class_map,
  output reg         image_loaded,

  input  wire        misaligned,
  input  wire        no_credit,
  input  wire [1:0]  extra_credit,     // 0 to 2 in one cycle
  input  wire        stray_grant,
  input  wire [7:0]  parity_error,

  output wire [77:0] status,
  output reg         status_change
);

  // IMAGE COPY
  reg [31:0] copy_way_mask;
  reg [15:0] copy_claim_limit;
  reg [31:0] copy_class_map;
  reg        copy_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      copy_way_mask    <= 32'hffff_ffff;
      copy_claim_limit <= 16'h8888;
      copy_class_map   <= 32'h0000_0000;
      copy_valid       <= 1'b0;
      cfg_inject       <= 8'h00;
    end else begin
      if (image_take) begin
        copy_way_mask    <= image[31:0];
        copy_claim_limit <= image[47:32];
        copy_class_map   <= image[79:48];
        copy_valid       <= 1'b1;
      end
      cfg_inject <= image_take ? image[87:80] : 8'h00;
    end
  end

  assign class_map = copy_class_map;

  // SANITIZING
  reg [31:0] safe_way_mask;
  reg [15:0] safe_claim_limit;
  reg        mask_zero;
  reg        limit_zero;
  integer    class_index;

  always @* begin
    mask_zero  = 1'b0;
    limit_zero = 1'b0;
    for (class_index = 0; class_index < 4; class_index = class_index + 1) begin
      if (copy_way_mask[8 * class_index +: 8] == 8'h00) begin
        safe_way_mask[8 * class_index +: 8] = 8'hff;
        mask_zero = 1'b1;
      end else begin
        safe_way_mask[8 * class_index +: 8] = copy_way_mask[8 * class_index +: 8];
      end
      if (copy_claim_limit[4 * class_index +: 4] == 4'h0) begin
        safe_claim_limit[4 * class_index +: 4] = 4'h1;
        limit_zero = 1'b1;
      end else if (copy_claim_limit[4 * class_index +: 4] > 4'h8) begin
        safe_claim_limit[4 * class_index +: 4] = 4'h8;
      end else begin
        safe_claim_limit[4 * class_index +: 4] = copy_claim_limit[4 * class_index +: 4];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_way_mask    <= 32'hffff_ffff;
      cfg_claim_limit <= 16'h8888;
      image_loaded    <= 1'b0;
    end else begin
      cfg_way_mask    <= safe_way_mask;
      cfg_claim_limit <= safe_claim_limit;
      image_loaded    <= copy_valid;
    end
  end

  // ERROR STATUS
  // Events are registered first to keep the commit and grant logic off the
  // counters
  reg        misaligned_q;
  reg        no_credit_q;
  reg [1:0]  extra_credit_q;
  reg        stray_grant_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      misaligned_q   <= 1'b0;
      no_credit_q    <= 1'b0;
      extra_credit_q <= 2'd0;
      stray_grant_q  <= 1'b0;
    end else begin
      misaligned_q   <= misaligned;
      no_credit_q    <= no_credit;
      extra_credit_q <= extra_credit;
      stray_grant_q  <= stray_grant;
    end
  end

  reg [7:0]  parity_seen;
  reg [13:0] error_status;     // bits 15:8 and 5:0 of the register
  reg [15:0] misaligned_count;
  reg [15:0] no_credit_count;
  reg [15:0] extra_credit_count;
  reg [15:0] stray_grant_count;

  wire misaligned_full   = &misaligned_count;
  wire no_credit_full    = &no_credit_count;
  wire extra_credit_full = &extra_credit_count;
  wire stray_grant_full  = &stray_grant_count;
  wire extra_credit_any  = |extra_credit_q;

  // Two extra credits in one cycle from a count of 0xfffe still stop at 0xffff
  wire [16:0] extra_credit_sum = {1'b0, extra_credit_count} + {15'h0000, extra_credit_q};

  wire [13:0] error_next = error_status
                         | {parity_seen, limit_zero, mask_zero,
                            stray_grant_q, extra_credit_any, no_credit_q, misaligned_q};

  wire changed = (error_next != error_status)
               | (misaligned_q & ~misaligned_full)
               | (no_credit_q & ~no_credit_full)
               | (extra_credit_any & ~extra_credit_full)
               | (stray_grant_q & ~stray_grant_full);

  always @(posedge clk) begin
    if (!rst_n) begin
      parity_seen        <= 8'h00;
      error_status       <= 14'h0000;
      misaligned_count   <= 16'h0000;
      no_credit_count    <= 16'h0000;
      extra_credit_count <= 16'h0000;
      stray_grant_count  <= 16'h0000;
      status_change      <= 1'b0;
    end else begin
      parity_seen   <= parity_error;
      error_status  <= error_next;
      status_change <= changed;
      if (misaligned_q & ~misaligned_full)
        misaligned_count <= misaligned_count + 16'h0001;
      if (no_credit_q & ~no_credit_full)
        no_credit_count <= no_credit_count + 16'h0001;
      if (extra_credit_sum[16])
        extra_credit_count <= 16'hffff;
      else
        extra_credit_count <= extra_credit_sum[15:0];
      if (stray_grant_q & ~stray_grant_full)
        stray_grant_count <= stray_grant_count + 16'h0001;
    end
  end

  assign status = {stray_grant_count, extra_credit_count, no_credit_count,
                   misaligned_count, error_status};

endmodule
