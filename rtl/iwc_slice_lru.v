// Tree pseudo-LRU of each set and the victim choice within the allowed ways.
module iwc_slice_lru (
  input  wire       clk,

  input  wire [4:0] lookup_set,
  input  wire [7:0] allowed,
  output wire [7:0] victim,
  output wire       victim_ok,

  input  wire       touch,
  input  wire [4:0] touch_set,
  input  wire [2:0] touch_way,

  input  wire       clear,
  input  wire [4:0] clear_set
);

  // Bit 0 selects the half of the next victim (1 for ways 4 to 7), bits 1 and 2 the
  // pair within the lower and upper half, and bits 3 to 6 the way within each pair.
  reg  [6:0] tree [0:31];
  wire [6:0] bits;

  // The touch of the last decision is written one cycle after it. A lookup in that cycle
  // walks the bits that the touch writes when it is to the same set, so that each walk sees
  // every allocation and hit decided before it.
  reg        touch_q;
  reg  [4:0] touch_set_q;
  reg  [2:0] touched;
  reg  [6:0] updated;

  assign bits = (touch_q && touch_set_q == lookup_set) ? updated : tree[lookup_set];

  // VICTIM WALK
  wire       low_any;
  wire       high_any;
  wire       go_high;
  wire [3:0] half;
  wire       half_bit;
  wire       go_upper_pair;
  wire [1:0] pair;
  wire       leaf_bit;
  wire       go_odd;
  wire [2:0] index;

  assign low_any       = |allowed[3:0];
  assign high_any      = |allowed[7:4];
  assign go_high       = high_any & (bits[0] | ~low_any);
  assign half          = go_high ? allowed[7:4] : allowed[3:0];
  assign half_bit      = go_high ? bits[2] : bits[1];
  assign go_upper_pair = (|half[3:2]) & (half_bit | ~(|half[1:0]));
  assign pair          = go_upper_pair ? half[3:2] : half[1:0];
  assign leaf_bit      = bits[3 + {go_high, go_upper_pair}];
  assign go_odd        = pair[1] & (leaf_bit | ~pair[0]);
  assign index         = {go_high, go_upper_pair, go_odd};
  assign victim_ok     = low_any | high_any;
  assign victim        = victim_ok ? (8'd1 << index) : 8'd0;

  // UPDATE
  // The touch is registered off the decision's path and written in the next cycle.
  always @(posedge clk) begin
    touch_q     <= touch & ~clear;
    touch_set_q <= touch_set;
    touched     <= touch_way;
  end

  // Point every node on the touched way's path away from it
  always @* begin
    updated = tree[touch_set_q];
    updated[0] = ~touched[2];
    if (touched[2]) begin
      updated[2] = ~touched[1];
    end else begin
      updated[1] = ~touched[1];
    end
    updated[3 + touched[2:1]] = ~touched[0];
  end

  // The tree is cleared by the tag clear after reset, one set a cycle
  integer set_index;

  always @(posedge clk) begin
    for (set_index = 0; set_index < 32; set_index = set_index + 1) begin
      if (clear && clear_set == set_index[4:0]) begin
        tree[set_index] <= 7'd0;
      end else if (touch_q && touch_set_q == set_index[4:0]) begin
        tree[set_index] <= updated;
      end
    end
  end

endmodule
