// Slice pipeline control: issue, line match, the allocate, merge or park decision, and the tag SRAMs.
module iwc_slice_ctrl #(
  parameter PENDING_ENTRIES = 8
) (
  input  wire                        clk,
  input  wire                        rst_n,

  input  wire [31:0]                 way_mask,
  input  wire                        mask_change,

  // input queue head
  input  wire                        q_valid,
  input  wire [39:0]                 q_line,
  input  wire [1:0]                  q_class,
  input  wire [3:0]                  q_tag,
  input  wire                        q_full,

  // pending entries
  input  wire                        pd_replay_req,
  input  wire [PENDING_ENTRIES-1:0]  pd_replay_sel,
  input  wire [39:0]                 pd_line,
  input  wire [1:0]                  pd_class,
  input  wire [3:0]                  pd_tag,
  input  wire                        pd_full,
  input  wire                        pd_resv_valid,
  input  wire [7:0]                  pd_resv_way,
  input  wire                        pd_any_free,
  input  wire [PENDING_ENTRIES-1:0]  pd_free_sel,
  input  wire                        pd_set_block,

  // recall lookups
  input  wire                        rc_lookup_req,
  input  wire [3:0]                  rc_lookup_sel,
  input  wire [39:0]                 rc_lookup_line,

  // claim table
  input  wire                        cl_grant_req,
  input  wire [7:0]                  cl_grant_sel,
  input  wire [3:0]                  cl_grant_index,
  input  wire [7:0]                  cl_free_sel,
  input  wire [3:0]                  cl_slot_ok,

  // clean table
  input  wire [11:0]                 cn_valid,
  input  wire [11:0]                 cn_granted,
  input  wire [11:0]                 cn_committed,
  input  wire [11:0]                 cn_reclaim,
  input  wire [23:0]                 cn_class,
  input  wire [11:0]                 cn_match,
  input  wire [7:0]                  cn_busy,
  input  wire [11:0]                 cn_free_sel,
  input  wire                        cn_any_free,
  input  wire [11:0]                 cn_committing,
  input  wire [3:0]                  cn_grant_tag,
  input  wire [39:0]                 cn_grant_line,
  input  wire [2:0]                  cn_grant_way,
  input  wire                        cn_grant_whole,
  input  wire [1:0]                  cn_grant_class,

  // replacement
  output wire [7:0]                  lru_allowed,
  input  wire [7:0]                  lru_victim,
  input  wire                        lru_victim_ok,
  output wire                        lru_touch,
  output wire [2:0]                  lru_touch_way,
  output wire                        lru_clear,
  output wire [4:0]                  lru_clear_set,

  // push side
  input  wire                        push_block,
  input  wire                        leave,
  input  wire [4:0]                  leave_set,

  // tag SRAMs
  input  wire [367:0]                tag_rd,
  output reg  [4:0]                  tag_addr,
  output reg  [7:0]                  tag_ce,
  output reg  [7:0]                  tag_we,
  output reg  [45:0]                 tag_wd,

  // S1
  output wire                        pick_new,
  output wire                        pick_replay,
  output wire                        pick_recall,
  output wire [39:0]                 s1_line,

  // S2 state
  output reg                         s2_valid,
  output reg  [39:0]                 s2_line,
  output reg  [1:0]                  s2_class,
  output reg  [3:0]                  s2_tag,
  output reg                         s2_full,
  output reg  [PENDING_ENTRIES-1:0]  s2_pend_sel,
  output reg  [3:0]                  s2_recall_sel,
  output reg  [7:0]                  s2_claim_sel,
  output reg  [3:0]                  s2_claim_index,
  output reg  [7:0]                  s2_grant_sel,
  output reg  [11:0]                 s2_clean_sel,
  output reg  [11:0]                 s2_op_sel,

  // S2 decision
  output wire                        write_op,
  output wire                        new_write_op,
  output wire                        clean_write,
  output wire                        clean_whole,
  output wire                        clean_granted,
  output wire [2:0]                  way_index,
  output wire                        grant_op,
  output wire                        reclaim_op,
  output wire                        claim_alloc,
  output wire                        park,
  output wire                        park_new,
  output wire                        replay_done,
  output wire [11:0]                 park_wait,
  output wire                        park_need_way,
  output wire                        park_need_claim,
  output wire                        park_resv_valid,
  output wire [7:0]                  park_resv_way,
  output wire                        recall_done,
  output wire                        recall_ack,
  output wire                        recall_withdraw,
  output wire                        recall_wait,
  output wire [11:0]                 inflight,
  input  wire [3:0]                  inflight_tag,
  output wire                        data_write,
  output wire                        data_rmw,

  // pair state
  output reg                         rmw_q,
  output reg                         merge_q,
  output reg  [2:0]                  rmw_way_q,
  output reg  [4:0]                  rmw_set_q,
  output wire                        data_busy,

  // wake-up events
  output reg                         event_valid,
  output reg                         event_all,
  output reg  [4:0]                  event_set,

  // ports
  output reg                         rdy_valid,
  output reg  [3:0]                  rdy_tag,
  output reg                         wd_valid,
  output reg  [3:0]                  wd_tag,
  output reg                         init_done
);


  // Tag entry: line [39:0], valid 40, dirty 41, owned 42, partial 43, class [45:44]
  localparam VALID   = 40;
  localparam OWNED   = 42;
  localparam PARTIAL = 43;
  localparam CLASS   = 44;

  // S2 REGISTERS
  reg        s2_write;
  reg        s2_recall;
  reg        s2_grant;
  reg        s2_reclaim;
  reg        s2_replay;
  reg        s2_whole;
  reg        s2_set_block;
  reg        s2_resv;
  reg [7:0]  s2_victim;
  reg        s2_victim_ok;
  reg        s2_claim_ok;
  reg [11:0] s2_match;

  // TAG CLEAR
  // The port has a register of its own, away from the fan-out of the internal copy.
  reg [4:0] init_count;
  reg       cleared;

  always @(posedge clk) begin
    if (!rst_n) begin
      init_count <= 5'd0;
      cleared    <= 1'b0;
      init_done  <= 1'b0;
    end else if (!cleared) begin
      init_count <= init_count + 5'd1;
      cleared    <= &init_count;
      init_done  <= &init_count;
    end
  end

  assign lru_clear     = ~cleared;
  assign lru_clear_set = init_count;

  // ISSUE
  // One operation owns each pair of cycles: S1 reads the tags, S2 decides and writes.
  wire       can_issue;
  wire [11:0] reclaim_ready;
  wire [11:0] reclaim_sel;
  wire       want_reclaim;
  wire       pick_grant;
  wire       pick_reclaim;
  wire       pick_write;
  wire       pick_lookup;
  wire       pick_any;

  genvar i;
  generate
    for (i = 0; i < 12; i = i + 1) begin : g_reclaim
      assign reclaim_ready[i] = cn_valid[i] & cn_reclaim[i] & cl_slot_ok[cn_class[2*i +: 2]];
    end
  endgenerate

  assign reclaim_sel  = reclaim_ready & (~reclaim_ready + 12'd1);
  assign want_reclaim = |reclaim_ready;

  assign can_issue    = cleared & ~s2_valid & ~rmw_q & ~push_block;
  assign pick_grant   = can_issue & cl_grant_req;
  assign pick_reclaim = can_issue & ~cl_grant_req & want_reclaim;
  assign pick_recall  = can_issue & ~cl_grant_req & ~want_reclaim & rc_lookup_req;
  assign pick_replay  = can_issue & ~cl_grant_req & ~want_reclaim & ~rc_lookup_req & pd_replay_req
                      & cn_any_free;
  assign pick_new     = can_issue & ~cl_grant_req & ~want_reclaim & ~rc_lookup_req & ~pd_replay_req
                      & q_valid & pd_any_free & cn_any_free;
  assign pick_write   = pick_replay | pick_new;
  assign pick_lookup  = pick_recall | pick_write;
  assign pick_any     = pick_grant | pick_reclaim | pick_lookup;

  // S1 LINE
  // The source is chosen from the request flags alone, which keeps the tag address shallow.
  wire [1:0] s1_class;
  wire       s1_full;
  wire [3:0] s1_tag;

  assign s1_line  = rc_lookup_req ? rc_lookup_line : (pd_replay_req ? pd_line : q_line);
  assign s1_class = pd_replay_req ? pd_class : q_class;
  assign s1_tag   = pd_replay_req ? pd_tag : q_tag;
  assign s1_full  = pd_replay_req ? pd_full : q_full;

  assign lru_allowed = way_mask[8*s1_class +: 8] & ~cn_busy;

  // Clean entry indexes
  reg [3:0] reclaim_index;
  reg [1:0] reclaim_class;
  reg [3:0] free_index;
  integer   index;

  always @* begin
    reclaim_index = 4'd0;
    reclaim_class = 2'd0;
    free_index    = 4'd0;
    for (index = 0; index < 12; index = index + 1) begin
      if (reclaim_sel[index]) begin
        reclaim_index = reclaim_index | index[3:0];
        reclaim_class = reclaim_class | cn_class[2*index +: 2];
      end
      if (cn_free_sel[index]) begin
        free_index = free_index | index[3:0];
      end
    end
  end

  // S1 TO S2
  // The S2 registers load in every cycle and matter only in the cycle after an issue. Their
  // sources are chosen by the request flags, which the issue priority agrees with.
  wire use_resv;

  assign use_resv = pd_replay_req & pd_resv_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      s2_valid   <= 1'b0;
      s2_write   <= 1'b0;
      s2_recall  <= 1'b0;
      s2_grant   <= 1'b0;
      s2_reclaim <= 1'b0;
      s2_replay  <= 1'b0;
    end else begin
      s2_valid   <= pick_any;
      s2_write   <= pick_write;
      s2_recall  <= pick_recall;
      s2_grant   <= pick_grant;
      s2_reclaim <= pick_reclaim;
      s2_replay  <= pick_replay;
    end
  end

  always @(posedge clk) begin
    s2_line        <= cl_grant_req ? cn_grant_line : s1_line;
    s2_class       <= cl_grant_req ? cn_grant_class : (want_reclaim ? reclaim_class : s1_class);
    s2_tag         <= cl_grant_req ? cn_grant_tag : s1_tag;
    s2_full        <= s1_full;
    s2_whole       <= cn_grant_whole;
    s2_pend_sel    <= pd_replay_req ? pd_replay_sel : pd_free_sel;
    s2_recall_sel  <= rc_lookup_sel;
    s2_claim_sel   <= cl_free_sel;
    s2_claim_index <= want_reclaim ? reclaim_index : free_index;
    s2_grant_sel   <= cl_grant_sel;
    s2_clean_sel   <= cn_free_sel;
    s2_op_sel      <= cl_grant_req ? (12'd1 << cl_grant_index) : reclaim_sel;
    s2_match       <= cn_match;
    s2_set_block   <= ~pd_replay_req & pd_set_block;
    s2_resv        <= use_resv;
    s2_victim      <= cl_grant_req ? (8'd1 << cn_grant_way) : (use_resv ? pd_resv_way : lru_victim);
    s2_victim_ok   <= use_resv | lru_victim_ok;
    s2_claim_ok    <= cl_slot_ok[s1_class];
  end

  // TAG COMPARE
  // Bits 7:3 of a stored line always equal its set, so they are left out.
  wire [7:0] hit_way;
  wire [7:0] owned_way;
  wire [7:0] partial_way;
  wire [7:0] class_differs;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_way
      wire [45:0] entry;

      assign entry            = tag_rd[46*i +: 46];
      assign hit_way[i]       = entry[VALID] & (entry[39:8] == s2_line[39:8]) & (entry[2:0] == s2_line[2:0]);
      assign owned_way[i]     = hit_way[i] & entry[OWNED];
      assign partial_way[i]   = owned_way[i] & entry[PARTIAL];
      assign class_differs[i] = owned_way[i] & (entry[CLASS +: 2] != s2_class);
    end
  endgenerate

  wire hit_any;
  wire hit_owned;
  wire hit_partial;

  assign hit_any     = |hit_way;
  assign hit_owned   = |owned_way;
  assign hit_partial = |partial_way;

  // WRITE DECISION
  wire is_write;
  wire park_line;
  wire way_ok;
  wire hit_go;
  wire alloc_go;
  wire tag_change;
  wire [7:0] way_sel;

  assign inflight   = s2_match & cn_valid;
  assign is_write   = s2_valid & s2_write;
  assign park_line  = (|inflight) | s2_set_block;
  assign way_ok     = hit_any | s2_victim_ok;
  assign hit_go     = is_write & ~park_line & hit_owned;
  assign alloc_go   = is_write & ~park_line & ~hit_owned & way_ok & s2_claim_ok;
  assign park       = is_write & ~hit_go & ~alloc_go;
  assign way_sel    = hit_any ? hit_way : s2_victim;
  assign tag_change = hit_go & ((s2_full & hit_partial) | (|class_differs));

  assign way_index[0] = way_sel[1] | way_sel[3] | way_sel[5] | way_sel[7];
  assign way_index[1] = way_sel[2] | way_sel[3] | way_sel[6] | way_sel[7];
  assign way_index[2] = |way_sel[7:4];

  // Fields load into the chosen free entries on every write decision, so that the clock
  // gates see registered enables; only the valid bits follow the decision.
  assign write_op      = s2_valid & s2_write;
  assign new_write_op  = s2_valid & s2_write & ~s2_replay;
  assign clean_write   = hit_go | alloc_go;
  assign clean_granted = hit_go;
  assign clean_whole   = s2_full | (hit_go & ~hit_partial);
  assign data_write    = (hit_go & s2_full) | alloc_go;
  assign data_rmw      = hit_go & ~s2_full;
  assign lru_touch     = hit_go | alloc_go;
  assign lru_touch_way = way_index;

  // Parked writes keep their entry and age; a replay that goes ahead frees it
  assign park_new        = ~s2_replay;
  assign replay_done     = s2_replay & (hit_go | alloc_go);
  assign park_wait       = inflight;
  assign park_need_way   = ~park_line & ~way_ok & ~event_valid;
  assign park_need_claim = ~park_line & way_ok & ~s2_claim_ok;
  assign park_resv_valid = park_need_claim | (park_line & s2_resv);
  assign park_resv_way   = park_line ? s2_victim : way_sel;

  // RECALL DECISION
  // A committed write is seen from its flag or from a push_go captured in this cycle.
  wire       is_recall;
  wire       recall_granted;
  wire       recall_committed;
  wire       recall_inval;

  assign is_recall        = s2_valid & s2_recall;
  assign recall_granted   = |(inflight & cn_granted);
  assign recall_committed = |(inflight & (cn_committed | cn_committing));
  assign recall_inval     = is_recall & hit_any & ~((|inflight) & ~recall_granted);
  assign recall_done      = is_recall;
  assign recall_ack       = ~recall_granted;
  assign recall_withdraw  = recall_granted & ~recall_committed;
  assign recall_wait      = recall_granted & recall_committed;

  // GRANT AND RECLAIM
  assign grant_op    = s2_valid & s2_grant;
  assign reclaim_op  = s2_valid & s2_reclaim;
  assign claim_alloc = alloc_go | reclaim_op;

  // TAG SRAM PORT
  wire [7:0] tag_write_way;
  wire       new_owned;
  wire       new_partial;
  wire       new_dirty;

  assign tag_write_way = ({8{alloc_go}} & way_sel)
                       | ({8{tag_change | recall_inval}} & hit_way)
                       | ({8{grant_op}} & s2_victim);
  // A write's tag write is either an allocation (no owned hit) or a class or partial change
  // of an owned hit, so the fields follow the hit alone and not the whole decision.
  assign new_owned     = grant_op | hit_owned;
  assign new_partial   = grant_op ? ~s2_whole : (~s2_full & (~hit_owned | hit_partial));
  assign new_dirty     = is_write & ~hit_owned;

  always @* begin
    if (!cleared) begin
      tag_addr = init_count;
      tag_ce   = 8'hff;
      tag_we   = 8'hff;
      tag_wd   = 46'd0;
    end else if (s2_valid) begin
      tag_addr = s2_line[7:3];
      tag_ce   = tag_write_way;
      tag_we   = tag_write_way;
      tag_wd   = {s2_class, new_partial, new_owned, new_dirty, ~is_recall, s2_line};
    end else begin
      tag_addr = s1_line[7:3];
      tag_ce   = {8{pick_lookup}};
      tag_we   = 8'h00;
      tag_wd   = 46'd0;
    end
  end

  // PAIR STATE
  // A partial hit reads the old line in its own write cycle and writes the merged line two
  // cycles later. No operation issues in the cycle between, so the merge write never meets
  // another S2 access, and the push read of the line can only come after it.
  always @(posedge clk) begin
    if (!rst_n) begin
      rmw_q     <= 1'b0;
      merge_q   <= 1'b0;
      rmw_way_q <= 3'd0;
      rmw_set_q <= 5'd0;
    end else begin
      rmw_q   <= data_rmw;
      merge_q <= rmw_q;
      if (data_rmw) begin
        rmw_way_q <= way_index;
        rmw_set_q <= s2_line[7:3];
      end
    end
  end

  assign data_busy = (s2_valid & s2_write) | merge_q;

  // WAKE-UP EVENTS
  always @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_all   <= 1'b0;
      event_set   <= 5'd0;
    end else begin
      event_valid <= leave | mask_change;
      event_all   <= mask_change;
      event_set   <= leave_set;
    end
  end

  // READY AND WITHDRAW PORTS
  always @(posedge clk) begin
    if (!rst_n) begin
      rdy_valid <= 1'b0;
      rdy_tag   <= 4'd0;
      wd_valid  <= 1'b0;
      wd_tag    <= 4'd0;
    end else begin
      rdy_valid <= hit_go | grant_op;
      wd_valid  <= is_recall & recall_withdraw;
      if (hit_go | grant_op) begin
        rdy_tag <= s2_tag;
      end
      if (is_recall & recall_withdraw) begin
        wd_tag <= inflight_tag;
      end
    end
  end

endmodule
