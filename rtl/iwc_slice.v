// One slice of the inbound write cache: 256 lines in 8 ways by 32 sets, hardened once.
module iwc_slice #(
  parameter PENDING_ENTRIES = 8
) (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [3:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [3:0]    scan_out,

  input  wire          wr_valid,
  input  wire [511:0]  wr_data,
  input  wire [63:0]   wr_be,
  input  wire [39:0]   wr_line,
  input  wire [1:0]    wr_class,
  input  wire [3:0]    wr_tag,
  output wire          wr_slot,

  output wire          rdy_valid,
  output wire [3:0]    rdy_tag,
  output wire          wd_valid,
  output wire [3:0]    wd_tag,

  input  wire          push_go,
  input  wire [3:0]    push_tag,
  output wire          push_valid,
  output wire [511:0]  push_data,
  output wire [63:0]   push_be,
  output wire [39:0]   push_line,
  output wire [1:0]    push_class,
  output wire          push_poison,

  output wire          clm_valid,
  output wire [39:0]   clm_line,
  output wire [2:0]    clm_entry,
  input  wire          clm_credit,
  input  wire          gnt_valid,
  input  wire [2:0]    gnt_entry,

  input  wire          rcl_valid,
  input  wire [39:0]   rcl_line,
  input  wire [1:0]    rcl_id,
  output wire          ack_valid,
  output wire [1:0]    ack_id,

  input  wire [31:0]   cfg_way_mask,
  input  wire [15:0]   cfg_claim_limit,
  input  wire          cfg_inject,
  output wire          parity_error,
  output wire          init_done
);

  localparam N = PENDING_ENTRIES;

  // Chains are stitched in layout
  assign scan_out = 4'd0;

  // RESET AND PORT REGISTERS
  reg        rst_n_q;
  reg        push_go_q;
  reg [3:0]  push_tag_q;
  reg        clm_credit_q;
  reg [31:0] way_mask_q;
  reg [31:0] way_mask_last;
  reg [15:0] claim_limit_q;
  reg        inject_q;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always @(posedge clk) begin
    if (!rst_n_q) begin
      push_go_q     <= 1'b0;
      push_tag_q    <= 4'd0;
      clm_credit_q  <= 1'b0;
      way_mask_q    <= 32'hffff_ffff;
      way_mask_last <= 32'hffff_ffff;
      claim_limit_q <= 16'h8888;
      inject_q      <= 1'b0;
    end else begin
      push_go_q     <= push_go;
      push_tag_q    <= push_tag;
      clm_credit_q  <= clm_credit;
      way_mask_q    <= cfg_way_mask;
      way_mask_last <= way_mask_q;
      claim_limit_q <= cfg_claim_limit;
      inject_q      <= cfg_inject;
    end
  end

  // A way-mask change wakes writes that wait for a way
  wire mask_change;

  assign mask_change = way_mask_q != way_mask_last;

  // INTERCONNECT
  wire         q_valid;
  wire [511:0] q_data;
  wire [63:0]  q_be;
  wire [39:0]  q_line;
  wire [1:0]   q_class;
  wire [3:0]   q_tag;
  wire         q_full;

  wire         pd_replay_req;
  wire [N-1:0] pd_replay_sel;
  wire [511:0] pd_data;
  wire [63:0]  pd_be;
  wire [39:0]  pd_line;
  wire [1:0]   pd_class;
  wire [3:0]   pd_tag;
  wire         pd_full;
  wire         pd_resv_valid;
  wire [7:0]   pd_resv_way;
  wire         pd_any_free;
  wire [N-1:0] pd_free_sel;
  wire         pd_set_block;

  wire         rc_lookup_req;
  wire [3:0]   rc_lookup_sel;
  wire [39:0]  rc_lookup_line;
  wire [11:0]  rc_withdrawn;

  wire         cl_grant_req;
  wire [7:0]   cl_grant_sel;
  wire [3:0]   cl_grant_index;
  wire [7:0]   cl_free_sel;
  wire [3:0]   cl_slot_ok;
  wire [3:0]   cl_slot_next;
  wire [3:0]   cl_send_index;

  wire [11:0]  cn_valid;
  wire [11:0]  cn_granted;
  wire [11:0]  cn_committed;
  wire [11:0]  cn_reclaim;
  wire [23:0]  cn_class;
  wire [11:0]  cn_match;
  wire [7:0]   cn_busy;
  wire [11:0]  cn_free_sel;
  wire         cn_any_free;
  wire [11:0]  cn_committing;
  wire [3:0]   cn_grant_tag;
  wire [39:0]  cn_grant_line;
  wire [2:0]   cn_grant_way;
  wire         cn_grant_whole;
  wire [1:0]   cn_grant_class;
  wire [3:0]   cn_push_index;
  wire [39:0]  cn_push_line;
  wire [2:0]   cn_push_way;
  wire [1:0]   cn_push_class;
  wire [63:0]  cn_push_be;
  wire [39:0]  cn_claim_line;
  wire [3:0]   cn_inflight_tag;

  wire [7:0]   lru_allowed;
  wire [7:0]   lru_victim;
  wire         lru_victim_ok;
  wire         lru_touch;
  wire [2:0]   lru_touch_way;
  wire         lru_clear;
  wire [4:0]   lru_clear_set;

  wire         pick_new;
  wire         pick_replay;
  wire         pick_recall;
  wire [39:0]  s1_line;
  wire         s2_valid;
  wire [39:0]  s2_line;
  wire [1:0]   s2_class;
  wire [3:0]   s2_tag;
  wire         s2_full;
  wire [N-1:0] s2_pend_sel;
  wire [3:0]   s2_recall_sel;
  wire [7:0]   s2_claim_sel;
  wire [3:0]   s2_claim_index;
  wire [7:0]   s2_grant_sel;
  wire [11:0]  s2_clean_sel;
  wire [11:0]  s2_op_sel;
  wire [511:0] s2_data;
  wire [63:0]  s2_be;

  wire         clean_write;
  wire         clean_whole;
  wire         clean_granted;
  wire [2:0]   way_index;
  wire         grant_op;
  wire         reclaim_op;
  wire         claim_alloc;
  wire         park;
  wire         park_new;
  wire         replay_done;
  wire [11:0]  park_wait;
  wire         park_need_way;
  wire         park_need_claim;
  wire         park_resv_valid;
  wire [7:0]   park_resv_way;
  wire         recall_done;
  wire         recall_ack;
  wire         recall_withdraw;
  wire         recall_wait;
  wire [11:0]  inflight;
  wire         data_write;
  wire         data_rmw;
  wire         rmw_q;
  wire         merge_q;
  wire [2:0]   rmw_way_q;
  wire [4:0]   rmw_set_q;
  wire         write_op;
  wire         new_write_op;
  wire         data_busy;
  wire         event_valid;
  wire         event_all;
  wire [4:0]   event_set;

  wire         push_block;
  wire         leave;
  wire [3:0]   leave_index;
  wire [4:0]   leave_set;

  wire [367:0] tag_rd;
  wire [4:0]   tag_addr;
  wire [7:0]   tag_ce;
  wire [7:0]   tag_we;
  wire [45:0]  tag_wd;

  wire [7:0]   sram_addr;
  wire         sram_ce;
  wire         sram_we;
  wire [511:0] sram_wd;
  wire [511:0] sram_rd;
  wire [63:0]  parity_wd;
  wire [63:0]  parity_rd;

  // UNITS
  iwc_slice_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .wr_valid   (wr_valid),
    .wr_data    (wr_data),
    .wr_be      (wr_be),
    .wr_line    (wr_line),
    .wr_class   (wr_class),
    .wr_tag     (wr_tag),
    .pop        (pick_new),
    .head_valid (q_valid),
    .head_data  (q_data),
    .head_be    (q_be),
    .head_line  (q_line),
    .head_class (q_class),
    .head_tag   (q_tag),
    .head_full  (q_full),
    .wr_slot    (wr_slot)
  );

  iwc_slice_ctrl #(
    .PENDING_ENTRIES (N)
  ) u_ctrl (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .way_mask        (way_mask_q),
    .mask_change     (mask_change),
    .q_valid         (q_valid),
    .q_line          (q_line),
    .q_class         (q_class),
    .q_tag           (q_tag),
    .q_full          (q_full),
    .pd_replay_req   (pd_replay_req),
    .pd_replay_sel   (pd_replay_sel),
    .pd_line         (pd_line),
    .pd_class        (pd_class),
    .pd_tag          (pd_tag),
    .pd_full         (pd_full),
    .pd_resv_valid   (pd_resv_valid),
    .pd_resv_way     (pd_resv_way),
    .pd_any_free     (pd_any_free),
    .pd_free_sel     (pd_free_sel),
    .pd_set_block    (pd_set_block),
    .rc_lookup_req   (rc_lookup_req),
    .rc_lookup_sel   (rc_lookup_sel),
    .rc_lookup_line  (rc_lookup_line),
    .cl_grant_req    (cl_grant_req),
    .cl_grant_sel    (cl_grant_sel),
    .cl_grant_index  (cl_grant_index),
    .cl_free_sel     (cl_free_sel),
    .cl_slot_ok      (cl_slot_ok),
    .cn_valid        (cn_valid),
    .cn_granted      (cn_granted),
    .cn_committed    (cn_committed),
    .cn_reclaim      (cn_reclaim),
    .cn_class        (cn_class),
    .cn_match        (cn_match),
    .cn_busy         (cn_busy),
    .cn_free_sel     (cn_free_sel),
    .cn_any_free     (cn_any_free),
    .cn_committing   (cn_committing),
    .cn_grant_tag    (cn_grant_tag),
    .cn_grant_line   (cn_grant_line),
    .cn_grant_way    (cn_grant_way),
    .cn_grant_whole  (cn_grant_whole),
    .cn_grant_class  (cn_grant_class),
    .lru_allowed     (lru_allowed),
    .lru_victim      (lru_victim),
    .lru_victim_ok   (lru_victim_ok),
    .lru_touch       (lru_touch),
    .lru_touch_way   (lru_touch_way),
    .lru_clear       (lru_clear),
    .lru_clear_set   (lru_clear_set),
    .push_block      (push_block),
    .leave           (leave),
    .leave_set       (leave_set),
    .tag_rd          (tag_rd),
    .tag_addr        (tag_addr),
    .tag_ce          (tag_ce),
    .tag_we          (tag_we),
    .tag_wd          (tag_wd),
    .pick_new        (pick_new),
    .pick_replay     (pick_replay),
    .pick_recall     (pick_recall),
    .s1_line         (s1_line),
    .s2_valid        (s2_valid),
    .s2_line         (s2_line),
    .s2_class        (s2_class),
    .s2_tag          (s2_tag),
    .s2_full         (s2_full),
    .s2_pend_sel     (s2_pend_sel),
    .s2_recall_sel   (s2_recall_sel),
    .s2_claim_sel    (s2_claim_sel),
    .s2_claim_index  (s2_claim_index),
    .s2_grant_sel    (s2_grant_sel),
    .s2_clean_sel    (s2_clean_sel),
    .s2_op_sel       (s2_op_sel),
    .write_op        (write_op),
    .new_write_op    (new_write_op),
    .clean_write     (clean_write),
    .clean_whole     (clean_whole),
    .clean_granted   (clean_granted),
    .way_index       (way_index),
    .grant_op        (grant_op),
    .reclaim_op      (reclaim_op),
    .claim_alloc     (claim_alloc),
    .park            (park),
    .park_new        (park_new),
    .replay_done     (replay_done),
    .park_wait       (park_wait),
    .park_need_way   (park_need_way),
    .park_need_claim (park_need_claim),
    .park_resv_valid (park_resv_valid),
    .park_resv_way   (park_resv_way),
    .recall_done     (recall_done),
    .recall_ack      (recall_ack),
    .recall_withdraw (recall_withdraw),
    .recall_wait     (recall_wait),
    .inflight        (inflight),
    .inflight_tag    (cn_inflight_tag),
    .data_write      (data_write),
    .data_rmw        (data_rmw),
    .rmw_q           (rmw_q),
    .merge_q         (merge_q),
    .rmw_way_q       (rmw_way_q),
    .rmw_set_q       (rmw_set_q),
    .data_busy       (data_busy),
    .event_valid     (event_valid),
    .event_all       (event_all),
    .event_set       (event_set),
    .rdy_valid       (rdy_valid),
    .rdy_tag         (rdy_tag),
    .wd_valid        (wd_valid),
    .wd_tag          (wd_tag),
    .init_done       (init_done)
  );

  iwc_slice_pending #(
    .PENDING_ENTRIES (N)
  ) u_pending (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .scan_en           (scan_en),
    .lookup_set        (s1_line[7:3]),
    .set_block         (pd_set_block),
    .any_free          (pd_any_free),
    .free_sel          (pd_free_sel),
    .replay_req        (pd_replay_req),
    .replay_sel        (pd_replay_sel),
    .replay_issue      (pick_replay),
    .replay_data       (pd_data),
    .replay_be         (pd_be),
    .replay_line       (pd_line),
    .replay_class      (pd_class),
    .replay_tag        (pd_tag),
    .replay_full       (pd_full),
    .replay_resv_valid (pd_resv_valid),
    .replay_resv_way   (pd_resv_way),
    .load_new          (new_write_op),
    .park              (park),
    .park_new          (park_new),
    .done              (replay_done),
    .target            (s2_pend_sel),
    .park_wait         (park_wait),
    .park_need_way     (park_need_way),
    .park_need_claim   (park_need_claim),
    .park_resv_valid   (park_resv_valid),
    .park_resv_way     (park_resv_way),
    .park_data         (s2_data),
    .park_be           (s2_be),
    .park_line         (s2_line),
    .park_class        (s2_class),
    .park_tag          (s2_tag),
    .park_full         (s2_full),
    .clean_valid       (cn_valid),
    .slot_ok           (cl_slot_next),
    .event_valid       (event_valid),
    .event_all         (event_all),
    .event_set         (event_set)
  );

  iwc_slice_clean u_clean (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .match_line    (s1_line),
    .match         (cn_match),
    .busy_ways     (cn_busy),
    .free_sel      (cn_free_sel),
    .any_free      (cn_any_free),
    .write_load    (write_op),
    .write         (clean_write),
    .write_sel     (s2_clean_sel),
    .write_tag     (s2_tag),
    .write_line    (s2_line),
    .write_class   (s2_class),
    .write_way     (way_index),
    .write_be      (s2_be),
    .write_full    (s2_full),
    .write_whole   (clean_whole),
    .write_granted (clean_granted),
    .grant         (grant_op),
    .reclaim_done  (reclaim_op),
    .op_sel        (s2_op_sel),
    .withdraw      (rc_withdrawn),
    .commit        (push_go_q),
    .commit_tag    (push_tag_q),
    .committing    (cn_committing),
    .leave         (leave),
    .leave_index   (leave_index),
    .grant_index   (cl_grant_index),
    .grant_tag     (cn_grant_tag),
    .grant_line    (cn_grant_line),
    .grant_way     (cn_grant_way),
    .grant_whole   (cn_grant_whole),
    .grant_class   (cn_grant_class),
    .push_index    (cn_push_index),
    .push_line     (cn_push_line),
    .push_way      (cn_push_way),
    .push_class    (cn_push_class),
    .push_be       (cn_push_be),
    .claim_index   (cl_send_index),
    .claim_line    (cn_claim_line),
    .tag_sel       (inflight),
    .tag_of_sel    (cn_inflight_tag),
    .valid         (cn_valid),
    .granted       (cn_granted),
    .committed     (cn_committed),
    .reclaim       (cn_reclaim),
    .entry_class   (cn_class)
  );

  iwc_slice_claim u_claim (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .claim_limit    (claim_limit_q),
    .slot_ok        (cl_slot_ok),
    .slot_next      (cl_slot_next),
    .free_sel       (cl_free_sel),
    .alloc          (claim_alloc),
    .alloc_sel      (s2_claim_sel),
    .alloc_class    (s2_class),
    .alloc_index    (s2_claim_index),
    .gnt_valid      (gnt_valid),
    .gnt_entry      (gnt_entry),
    .grant_req      (cl_grant_req),
    .grant_sel      (cl_grant_sel),
    .grant_index    (cl_grant_index),
    .grant_done     (grant_op),
    .grant_done_sel (s2_grant_sel),
    .credit_in      (clm_credit_q),
    .send_index     (cl_send_index),
    .send_line      (cn_claim_line),
    .clm_valid      (clm_valid),
    .clm_line       (clm_line),
    .clm_entry      (clm_entry)
  );

  iwc_slice_recall u_recall (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .rcl_valid     (rcl_valid),
    .rcl_line      (rcl_line),
    .rcl_id        (rcl_id),
    .lookup_req    (rc_lookup_req),
    .lookup_sel    (rc_lookup_sel),
    .lookup_line   (rc_lookup_line),
    .lookup_issue  (pick_recall),
    .done          (recall_done),
    .done_sel      (s2_recall_sel),
    .done_ack      (recall_ack),
    .done_withdraw (recall_withdraw),
    .done_wait     (recall_wait),
    .done_inflight (inflight),
    .committing    (cn_committing),
    .clean_valid   (cn_valid),
    .withdrawn     (rc_withdrawn),
    .ack_valid     (ack_valid),
    .ack_id        (ack_id)
  );

  iwc_slice_lru u_lru (
    .clk        (clk),
    .lookup_set (s1_line[7:3]),
    .allowed    (lru_allowed),
    .victim     (lru_victim),
    .victim_ok  (lru_victim_ok),
    .touch      (lru_touch),
    .touch_set  (s2_line[7:3]),
    .touch_way  (lru_touch_way),
    .clear      (lru_clear),
    .clear_set  (lru_clear_set)
  );

  iwc_slice_data u_data (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .s2_valid     (s2_valid),
    .q_valid      (q_valid),
    .q_data       (q_data),
    .q_be         (q_be),
    .replay_req   (pd_replay_req),
    .pd_data      (pd_data),
    .pd_be        (pd_be),
    .s2_data      (s2_data),
    .s2_be        (s2_be),
    .s2_set       (s2_line[7:3]),
    .rmw_set_q    (rmw_set_q),
    .data_write   (data_write),
    .data_rmw     (data_rmw),
    .way_index    (way_index),
    .rmw_q        (rmw_q),
    .merge_q      (merge_q),
    .rmw_way_q    (rmw_way_q),
    .data_busy    (data_busy),
    .inject       (inject_q),
    .push_go_q    (push_go_q),
    .cn_index     (cn_push_index),
    .cn_line      (cn_push_line),
    .cn_way       (cn_push_way),
    .cn_class     (cn_push_class),
    .cn_be        (cn_push_be),
    .push_block   (push_block),
    .leave        (leave),
    .leave_index  (leave_index),
    .leave_set    (leave_set),
    .sram_addr    (sram_addr),
    .sram_ce      (sram_ce),
    .sram_we      (sram_we),
    .sram_wd      (sram_wd),
    .parity_wd    (parity_wd),
    .sram_rd      (sram_rd),
    .parity_rd    (parity_rd),
    .push_valid   (push_valid),
    .push_data    (push_data),
    .push_be      (push_be),
    .push_line    (push_line),
    .push_class   (push_class),
    .push_poison  (push_poison),
    .parity_error (parity_error)
  );

  // TAG SRAMS
  genvar w;
  generate
    for (w = 0; w < 8; w = w + 1) begin : g_tag
      iwc_sram_32x46 u_tag (
        .rd_out  (tag_rd[46*w +: 46]),
        .addr_in (tag_addr),
        .we_in   (tag_we[w]),
        .wd_in   (tag_wd),
        .clk     (clk),
        .ce_in   (tag_ce[w])
      );
    end
  endgenerate

  // DATA AND PARITY SRAMS
  genvar d;
  generate
    for (d = 0; d < 4; d = d + 1) begin : g_data
      iwc_sram_256x128 u_data_ram (
        .rd_out  (sram_rd[128*d +: 128]),
        .addr_in (sram_addr),
        .we_in   (sram_we),
        .wd_in   (sram_wd[128*d +: 128]),
        .clk     (clk),
        .ce_in   (sram_ce)
      );
    end
  endgenerate

  iwc_sram_256x64 u_parity_ram (
    .rd_out  (parity_rd),
    .addr_in (sram_addr),
    .we_in   (sram_we),
    .wd_in   (parity_wd),
    .clk     (clk),
    .ce_in   (sram_ce)
  );

endmodule
