// Directed bench of one slice, with the top's dispatch, commit queue and the home agent around it.
`timescale 1ns/1ps

module iwc_slice_tb;

  // CLOCK AND RESET
  real period_ns;
  bit  clk;
  bit  rst_n;
  longint unsigned cycle;

  initial begin
    period_ns = 0.8695;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic         wr_valid;
  logic [511:0] wr_data;
  logic [63:0]  wr_be;
  logic [39:0]  wr_line;
  logic [1:0]   wr_class;
  logic [3:0]   wr_tag;
  logic         push_go;
  logic [3:0]   push_tag;
  logic         clm_credit;
  logic         gnt_valid;
  logic [2:0]   gnt_entry;
  logic         rcl_valid;
  logic [39:0]  rcl_line;
  logic [1:0]   rcl_id;
  logic [31:0]  cfg_way_mask;
  logic [15:0]  cfg_claim_limit;
  logic         cfg_inject;

  wire          wr_slot;
  wire          rdy_valid;
  wire  [3:0]   rdy_tag;
  wire          wd_valid;
  wire  [3:0]   wd_tag;
  wire          push_valid;
  wire  [511:0] push_data;
  wire  [63:0]  push_be;
  wire  [39:0]  push_line;
  wire  [1:0]   push_class;
  wire          push_poison;
  wire          clm_valid;
  wire  [39:0]  clm_line;
  wire  [2:0]   clm_entry;
  wire          ack_valid;
  wire  [1:0]   ack_id;
  wire          parity_error;
  wire          init_done;
  wire  [3:0]   scan_out;

  iwc_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out),
    .wr_valid        (wr_valid),
    .wr_data         (wr_data),
    .wr_be           (wr_be),
    .wr_line         (wr_line),
    .wr_class        (wr_class),
    .wr_tag          (wr_tag),
    .wr_slot         (wr_slot),
    .rdy_valid       (rdy_valid),
    .rdy_tag         (rdy_tag),
    .wd_valid        (wd_valid),
    .wd_tag          (wd_tag),
    .push_go         (push_go),
    .push_tag        (push_tag),
    .push_valid      (push_valid),
    .push_data       (push_data),
    .push_be         (push_be),
    .push_line       (push_line),
    .push_class      (push_class),
    .push_poison     (push_poison),
    .clm_valid       (clm_valid),
    .clm_line        (clm_line),
    .clm_entry       (clm_entry),
    .clm_credit      (clm_credit),
    .gnt_valid       (gnt_valid),
    .gnt_entry       (gnt_entry),
    .rcl_valid       (rcl_valid),
    .rcl_line        (rcl_line),
    .rcl_id          (rcl_id),
    .ack_valid       (ack_valid),
    .ack_id          (ack_id),
    .cfg_way_mask    (cfg_way_mask),
    .cfg_claim_limit (cfg_claim_limit),
    .cfg_inject      (cfg_inject),
    .parity_error    (parity_error),
    .init_done       (init_done)
  );

  // RANDOM
  int unsigned seed;

  function automatic int unsigned rand_next();
    seed = seed * 1103515245 + 12345;
    return (seed >> 8) & 32'h00ff_ffff;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand_next() % unsigned'(high - low + 1));
  endfunction

  function automatic logic [511:0] rand_data();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = {rand_next()[15:0], rand_next()[15:0]};
    end
    return value;
  endfunction

  // FAILURE
  int errors;

  task automatic fail(string text);
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    errors++;
    if (errors > 10) begin
      $finish;
    end
  endtask

  // WRITES
  localparam int MAXW = 8192;

  logic [39:0]  w_line   [MAXW];
  logic [511:0] w_data   [MAXW];
  logic [63:0]  w_be     [MAXW];
  logic [1:0]   w_class  [MAXW];
  int           w_stream [MAXW];
  logic [511:0] w_expect [MAXW];
  logic         w_poison [MAXW];
  int           w_tag    [MAXW];
  int           w_state  [MAXW];
  longint       w_sent   [MAXW];
  int           n_writes;
  int           n_sent;
  int           n_pushed;

  localparam int CREATED    = 0;
  localparam int DISPATCHED = 1;
  localparam int READY      = 2;
  localparam int COMMITTED  = 3;
  localparam int PUSHED     = 4;

  logic [511:0] image [logic [39:0]];

  function automatic void add_write(logic [39:0] line, logic [511:0] data, logic [63:0] be, logic [1:0] cls,
                                    int stream);
    w_line[n_writes]   = line;
    w_data[n_writes]   = data;
    w_be[n_writes]     = be;
    w_class[n_writes]  = cls;
    w_stream[n_writes] = stream;
    w_state[n_writes]  = CREATED;
    w_poison[n_writes] = 1'b0;
    n_writes++;
  endfunction

  // The line as the LLC must see it: every write to it so far, in arrival order
  function automatic void record_arrival(int id);
    logic [511:0] value;
    value = image.exists(w_line[id]) ? image[w_line[id]] : '0;
    for (int b = 0; b < 64; b++) begin
      if (w_be[id][b]) begin
        value[8*b +: 8] = w_data[id][8*b +: 8];
      end
    end
    image[w_line[id]] = value;
    w_expect[id]      = value;
  endfunction

  logic [143:0] recall_log [$];
  int           recall_index [4];

  // Prints the writes to one line, for a failure report
  function automatic void history(logic [39:0] line);
    for (int e = 0; e < n_writes; e++) begin
      if (w_line[e] == line) begin
        $display("  write %0d sent %0d state %0d be %h byte0 %h", e, w_sent[e], w_state[e], w_be[e], w_data[e][7:0]);
      end
    end
    foreach (recall_log[i]) begin
      if (recall_log[i][39:0] == line) begin
        $display("  recall at %0d acked at %0d", recall_log[i][103:64], recall_log[i][143:104]);
      end
    end
  endfunction

  // TOP: DISPATCH
  int     slot_credits;
  int     tag_owner [10];
  int     tag_ready [10];
  int     uncommitted [$];
  longint first_dispatch;
  longint last_dispatch;
  int     window_count;
  bit     check_latency;

  function automatic int free_tag();
    for (int t = 0; t < 10; t++) begin
      if (tag_owner[t] < 0) begin
        return t;
      end
    end
    return -1;
  endfunction

  // TOP: COMMIT
  bit     ready_bit [10];
  int     withdraw_capture;
  bit     push_go_last;
  longint push_due [$];
  int     push_id  [$];
  bit     poison_seen;

  // HOME AGENT
  int     ha_latency_low;
  int     ha_latency_high;
  int     ha_credit_low;
  int     ha_credit_high;
  bit     owned [logic [39:0]];
  bit     claim_open [8];
  logic [39:0] claim_line_of [8];
  longint grant_at [8];
  int     claim_class [8];
  int     class_claims [4];
  longint credit_at [$];
  int     recall_busy [4];
  logic [39:0] recall_line_of [4];
  int     n_recalls;
  int     n_acks;
  longint grant_sent_at [logic [39:0]];

  // RECALL REQUESTS FROM THE TEST
  logic [39:0] recall_queue [$];

  // CLAIM LOG
  logic [39:0] claim_lines [$];
  longint      claim_cycles [$];

  // MAIN LOOP
  always @(posedge clk) begin
    if (!rst_n) begin
      wr_valid     <= 1'b0;
      push_go      <= 1'b0;
      gnt_valid    <= 1'b0;
      clm_credit   <= 1'b0;
      rcl_valid    <= 1'b0;
      cfg_inject   <= 1'b0;
    end else begin
      int     chosen;
      bit     blocked_stream [int];
      int     id;

      blocked_stream.delete();
      // Commit: oldest ready write whose stream has no older uncommitted write
      chosen = -1;
      if (!push_go_last) begin
        foreach (uncommitted[i]) begin
          id = uncommitted[i];
          if (!blocked_stream.exists(w_stream[id])) begin
            if (w_state[id] == READY && ready_bit[w_tag[id]] && chosen < 0) begin
              chosen = i;
            end
            blocked_stream[w_stream[id]] = 1'b1;
          end
        end
      end
      if (withdraw_capture >= 0) begin
        if (!(chosen >= 0 && w_tag[uncommitted[chosen]] == withdraw_capture)) begin
          ready_bit[withdraw_capture] = 1'b0;
          if (tag_owner[withdraw_capture] >= 0 && w_state[tag_owner[withdraw_capture]] == READY) begin
            w_state[tag_owner[withdraw_capture]] = DISPATCHED;
          end
        end
        withdraw_capture = -1;
      end
      push_go <= 1'b0;
      push_go_last = 1'b0;
      if (chosen >= 0) begin
        id = uncommitted[chosen];
        uncommitted.delete(chosen);
        w_state[id] = COMMITTED;
        ready_bit[w_tag[id]] = 1'b0;
        tag_owner[w_tag[id]] = -1;
        push_go  <= 1'b1;
        push_tag <= 4'(w_tag[id]);
        push_go_last = 1'b1;
        push_due.push_back(longint'(cycle) + 6);
        push_id.push_back(id);
      end

      // Ready reports
      if (rdy_valid) begin
        id = tag_owner[rdy_tag];
        if (rdy_tag > 9 || id < 0) begin
          fail($sformatf("ready for tag %0d that has no uncommitted write", rdy_tag));
        end else if (w_state[id] != DISPATCHED) begin
          fail($sformatf("ready for tag %0d (write %0d) in state %0d", rdy_tag, id, w_state[id]));
        end else begin
          if (!owned.exists(w_line[id]) || !owned[w_line[id]]) begin
            fail($sformatf("write %0d reported ready on line %h that is not owned", id, w_line[id]));
            history(w_line[id]);
          end
          for (int e = 0; e < id; e++) begin
            if (w_line[e] == w_line[id] && w_state[e] != PUSHED) begin
              fail($sformatf("write %0d ready before the push of older write %0d to line %h", id, e, w_line[id]));
            end
          end
          if (check_latency && longint'(cycle) - w_sent[id] != 4) begin
            fail($sformatf("hit %0d reported ready %0d cycles after dispatch, the path gives 4", id,
                           longint'(cycle) - w_sent[id]));
          end
          w_state[id] = READY;
          ready_bit[rdy_tag] = 1'b1;
          tag_ready[rdy_tag] = id;
        end
      end

      // Withdraws
      if (wd_valid) begin
        withdraw_capture = wd_tag;
        id = (wd_tag > 9) ? -1 : tag_ready[wd_tag];
        if (wd_tag > 9 || id < 0 || !(w_state[id] == READY || w_state[id] == COMMITTED)) begin
          fail($sformatf("withdraw of tag %0d with no ready write", wd_tag));
        end
      end

      // Pushes
      if (push_valid) begin
        if (push_due.size() == 0 || push_due[0] != longint'(cycle)) begin
          fail("push_valid without a push_go four edges earlier");
        end else begin
          id = push_id.pop_front();
          void'(push_due.pop_front());
          if (push_line != w_line[id] || push_class != w_class[id]) begin
            fail($sformatf("push of write %0d: line %h class %0d, expected %h %0d", id, push_line, push_class,
                           w_line[id], w_class[id]));
          end
          if (push_be != '1 && push_be != w_be[id]) begin
            fail($sformatf("push of write %0d: byte enables %h", id, push_be));
          end
          if (w_be[id] == '1 && push_be != '1) begin
            fail($sformatf("push of full write %0d is not whole", id));
          end
          for (int b = 0; b < 64; b++) begin
            if (push_be[b] && push_data[8*b +: 8] != w_expect[id][8*b +: 8]) begin
              fail($sformatf("push of write %0d line %h byte %0d: %h, expected %h (be %h)", id, w_line[id], b,
                             push_data[8*b +: 8], w_expect[id][8*b +: 8], push_be));
              history(w_line[id]);
              break;
            end
          end
          if (push_poison !== w_poison[id]) begin
            fail($sformatf("push of write %0d: poison %b, expected %b", id, push_poison, w_poison[id]));
          end
          if (push_poison) begin
            poison_seen = 1'b1;
          end
          if (!owned.exists(w_line[id]) || !owned[w_line[id]]) begin
            fail($sformatf("push of write %0d on line %h that is not owned", id, w_line[id]));
          end
          w_state[id] = PUSHED;
          n_pushed++;
        end
      end else if (push_due.size() > 0 && push_due[0] == longint'(cycle)) begin
        fail("push_go without push_valid four edges later");
        void'(push_due.pop_front());
        void'(push_id.pop_front());
      end

      // Dispatch
      if (wr_slot) begin
        slot_credits++;
      end
      wr_valid <= 1'b0;
      if (init_done && n_sent < n_writes && slot_credits > 0 && free_tag() >= 0
          && uncommitted.size() < 10) begin
        int t;
        id = n_sent;
        t  = free_tag();
        w_tag[id]    = t;
        tag_owner[t] = id;
        w_state[id]  = DISPATCHED;
        w_sent[id]   = longint'(cycle);
        record_arrival(id);
        uncommitted.push_back(id);
        slot_credits--;
        n_sent++;
        wr_valid <= 1'b1;
        wr_data  <= w_data[id];
        wr_be    <= w_be[id];
        wr_line  <= w_line[id];
        wr_class <= w_class[id];
        wr_tag   <= 4'(t);
        if (window_count == 0) begin
          first_dispatch = longint'(cycle);
        end
        last_dispatch = longint'(cycle);
        window_count++;
      end

      // Home agent: recalls and acknowledges
      if (ack_valid) begin
        if (recall_busy[ack_id] == 0) begin
          fail($sformatf("acknowledge for recall ID %0d that is not outstanding", ack_id));
        end
        recall_busy[ack_id] = 0;
        recall_log[recall_index[ack_id]][143:104] = 40'(cycle);
        // a grant sent after the recall makes the line owned again
        if (!grant_sent_at.exists(recall_line_of[ack_id])
            || grant_sent_at[recall_line_of[ack_id]] < longint'(recall_log[recall_index[ack_id]][103:64])) begin
          owned[recall_line_of[ack_id]] = 1'b0;
        end
        n_acks++;
      end
      // Home agent: claims, grants, credits
      if (clm_valid) begin
        claim_lines.push_back(clm_line);
        claim_cycles.push_back(longint'(cycle));
        if (claim_open[clm_entry]) begin
          fail($sformatf("claim on entry %0d that is already open", clm_entry));
        end
        // the claim belongs to the oldest write of its line that is not yet ready
        claim_class[clm_entry] = -1;
        for (int e = 0; e < n_sent; e++) begin
          if (w_line[e] == clm_line && w_state[e] == DISPATCHED && claim_class[clm_entry] < 0) begin
            claim_class[clm_entry] = int'(w_class[e]);
          end
        end
        if (claim_class[clm_entry] < 0) begin
          fail($sformatf("claim of line %h with no write waiting for it", clm_line));
        end else begin
          class_claims[claim_class[clm_entry]]++;
          if (class_claims[claim_class[clm_entry]] > int'(cfg_claim_limit[4*claim_class[clm_entry] +: 4])) begin
            fail($sformatf("class %0d has %0d claims open, over its limit", claim_class[clm_entry],
                           class_claims[claim_class[clm_entry]]));
          end
        end
        claim_open[clm_entry]    = 1'b1;
        claim_line_of[clm_entry] = clm_line;
        grant_at[clm_entry]      = longint'(cycle) + rand_range(ha_latency_low, ha_latency_high);
        credit_at.push_back(longint'(cycle) + rand_range(ha_credit_low, ha_credit_high));
      end
      gnt_valid <= 1'b0;
      for (int e = 0; e < 8; e++) begin
        if (claim_open[e] && grant_at[e] <= longint'(cycle)) begin
          gnt_valid <= 1'b1;
          gnt_entry <= 3'(e);
          claim_open[e] = 1'b0;
          if (claim_class[e] >= 0) begin
            class_claims[claim_class[e]]--;
          end
          owned[claim_line_of[e]] = 1'b1;
          grant_sent_at[claim_line_of[e]] = longint'(cycle);
          break;
        end
      end
      clm_credit <= 1'b0;
      if (credit_at.size() > 0 && credit_at[0] <= longint'(cycle)) begin
        clm_credit <= 1'b1;
        void'(credit_at.pop_front());
      end

      rcl_valid <= 1'b0;
      if (recall_queue.size() > 0) begin
        logic [39:0] line;
        line = recall_queue[0];
        for (int r = 0; r < 4; r++) begin
          if (recall_busy[r] == 0
              && !(grant_sent_at.exists(line) && grant_sent_at[line] + 2 > longint'(cycle))) begin
            recall_busy[r]    = 1;
            recall_line_of[r] = line;
            recall_index[r]   = recall_log.size();
            recall_log.push_back({40'd0, 40'(cycle), 24'd0, line});
            rcl_valid <= 1'b1;
            rcl_line  <= line;
            rcl_id    <= 2'(r);
            void'(recall_queue.pop_front());
            n_recalls++;
            break;
          end
        end
      end
    end
  end

  // TEST HELPERS
  task automatic reset_all();
    rst_n = 1'b0;
    for (int t = 0; t < 10; t++) begin
      tag_owner[t] = -1;
      tag_ready[t] = -1;
      ready_bit[t] = 1'b0;
    end
    for (int r = 0; r < 4; r++) begin
      recall_busy[r] = 0;
    end
    slot_credits     = 2;
    withdraw_capture = -1;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    wait (init_done);
    @(posedge clk);
  endtask

  // Waits until every write and recall so far has finished
  task automatic drain(string what);
    longint start;
    start = longint'(cycle);
    while (n_pushed < n_writes || n_acks < n_recalls || recall_queue.size() > 0) begin
      @(posedge clk);
      if (longint'(cycle) - start > 40000) begin
        fail($sformatf("%s: stuck with %0d of %0d writes pushed, %0d of %0d recalls acknowledged", what,
                       n_pushed, n_writes, n_acks, n_recalls));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // A line of set s with a distinct upper part
  function automatic logic [39:0] make_line(int upper, int set);
    logic [39:0] line;
    line[7:3]  = 5'(set);
    line[39:8] = 32'(upper * 7 + 1);
    line[2:0]  = 3'(upper);
    return line;
  endfunction

  function automatic logic [63:0] rand_be();
    logic [63:0] be;
    case (rand_range(0, 3))
      0: be = {rand_next()[15:0], rand_next()[15:0], rand_next()[15:0], rand_next()[15:0]};
      1: be = 64'hffff_ffff_0000_0000;
      2: be = 64'h0000_0000_0000_00ff << (8 * rand_range(0, 7));
      default: be = 64'h0000_0000_0000_0001 << rand_range(0, 63);
    endcase
    if (be == '0) begin
      be = 64'h1;
    end
    return be;
  endfunction

  // TESTS
  task automatic test_hits();
    logic [39:0] lines [16];
    int   count;
    real  rate;
    for (int i = 0; i < 16; i++) begin
      lines[i] = make_line(100 + i, i % 8);
      add_write(lines[i], rand_data(), '1, 2'd0, 0);
    end
    drain("hits warm-up");
    // alone, a hit is ready two edges after the slice captures it
    check_latency = 1'b1;
    for (int i = 0; i < 16; i++) begin
      add_write(lines[i], rand_data(), (i % 2 == 0) ? '1 : rand_be(), 2'd0, 0);
      drain("single hit");
      repeat (4) @(posedge clk);
    end
    check_latency = 1'b0;
    window_count = 0;
    count = 400;
    for (int i = 0; i < count; i++) begin
      add_write(lines[i % 16], rand_data(), '1, 2'd0, 0);
    end
    drain("hits");
    rate = 100.0 * real'(window_count - 1) / real'(last_dispatch - first_dispatch);
    $display("FIGURE slice_rate_pct %.1f", rate);
    if (rate < 50.0) begin
      fail($sformatf("one slice runs at %.1f%% on full-line hits", rate));
    end
    // a partial hit among full-rate hits merges before its push reads the line
    for (int i = 0; i < 200; i++) begin
      add_write(lines[i % 16], rand_data(), (i % 5 == 4) ? rand_be() : '1, 2'd0, 0);
    end
    drain("mixed hits");
    // partial hits alone
    window_count = 0;
    for (int i = 0; i < 200; i++) begin
      add_write(lines[i % 16], rand_data(), rand_be(), 2'd0, 0);
    end
    drain("partial hits");
    rate = 100.0 * real'(window_count - 1) / real'(last_dispatch - first_dispatch);
    $display("partial hit rate %.1f%%", rate);
    if (rate < 25.0) begin
      fail($sformatf("partial hits run at %.1f%%", rate));
    end
  endtask

  task automatic test_miss();
    cfg_way_mask    = 32'h0f0f_f0f0 | 32'h0000_0300;
    cfg_claim_limit = 16'h1238;
    ha_latency_low  = 3;
    ha_latency_high = 60;
    for (int i = 0; i < 1500; i++) begin
      add_write(make_line(rand_range(0, 200), rand_range(0, 3)), rand_data(),
                (rand_range(0, 3) == 0) ? rand_be() : '1, 2'(rand_range(0, 3)), rand_range(0, 3));
    end
    drain("misses");
  endtask

  task automatic test_same_line();
    logic [39:0] line;
    ha_latency_low  = 5;
    ha_latency_high = 30;
    for (int i = 0; i < 800; i++) begin
      line = make_line(rand_range(0, 5), 3);
      add_write(line, rand_data(), (rand_range(0, 1) == 0) ? rand_be() : '1, 2'(rand_range(0, 1)),
                rand_range(0, 1));
    end
    drain("same line");
  endtask

  task automatic test_recall();
    logic [39:0] line;
    ha_latency_low  = 2;
    ha_latency_high = 25;
    // absent line, owned idle line, claimed line
    recall_queue.push_back(make_line(900, 1));
    drain("recall absent");
    line = make_line(901, 2);
    add_write(line, rand_data(), '1, 2'd0, 0);
    drain("recall owned warm-up");
    recall_queue.push_back(line);
    drain("recall owned");
    add_write(line, rand_data(), rand_be(), 2'd0, 0);
    drain("write after recall");
    // recalls against traffic
    for (int round = 0; round < 60; round++) begin
      for (int i = 0; i < 12; i++) begin
        add_write(make_line(rand_range(0, 24), rand_range(0, 1)), rand_data(),
                  (rand_range(0, 2) == 0) ? rand_be() : '1, 2'(rand_range(0, 3)), rand_range(0, 2));
      end
      repeat (rand_range(0, 30)) @(posedge clk);
      for (int i = 0; i < rand_range(1, 4); i++) begin
        recall_queue.push_back(make_line(rand_range(0, 24), rand_range(0, 1)));
        repeat (rand_range(0, 6)) @(posedge clk);
      end
    end
    drain("recalls in traffic");
  endtask

  // Two streams that each write the other's line first: a recall must withdraw the ready write
  task automatic test_withdraw();
    logic [39:0] x;
    logic [39:0] y;
    ha_latency_low  = 3;
    ha_latency_high = 3;
    for (int round = 0; round < 60; round++) begin
      x = make_line(300 + round, 4);
      y = make_line(400 + round, 5);
      add_write(x, rand_data(), '1, 2'd1, 0);
      drain("withdraw warm-up");
      // y misses and holds stream 0, so the hit on x waits for its commit
      ha_latency_low  = 40;
      ha_latency_high = 40;
      add_write(y, rand_data(), '1, 2'd1, 0);
      add_write(x, rand_data(), (round % 2 == 0) ? rand_be() : '1, 2'd1, 0);
      repeat (rand_range(6, 60)) @(posedge clk);
      recall_queue.push_back(x);
      drain("withdraw");
      ha_latency_low  = 3;
      ha_latency_high = 3;
    end
  endtask

  task automatic test_parity();
    logic [39:0] line;
    int id;
    ha_latency_low  = 3;
    ha_latency_high = 6;
    line = make_line(500, 6);
    add_write(line, rand_data(), '1, 2'd0, 0);
    drain("parity warm-up");
    // arm the flip, then a full write: its push reads back a bad byte 0
    @(posedge clk);
    cfg_inject <= 1'b1;
    @(posedge clk);
    cfg_inject <= 1'b0;
    repeat (4) @(posedge clk);
    id = n_writes;
    add_write(line, rand_data(), '1, 2'd0, 0);
    w_poison[id] = 1'b1;
    drain("parity flip");
    if (!parity_error) begin
      fail("parity_error is not set after a flipped write");
    end
    // a merge that leaves byte 0 alone keeps the bad parity
    id = n_writes;
    add_write(line, rand_data(), 64'hffff_ffff_ffff_ff00, 2'd0, 0);
    w_poison[id] = 1'b1;
    drain("parity kept");
    if (!poison_seen) begin
      fail("no poisoned push seen");
    end
    // a write of byte 0 replaces it
    add_write(line, rand_data(), 64'h0000_0000_0000_0001, 2'd0, 0);
    drain("parity replaced");
  endtask

  task automatic test_random();
    cfg_way_mask    = 32'h3c0f_f0ff;
    cfg_claim_limit = 16'h2418;
    ha_latency_low  = 1;
    ha_latency_high = 40;
    for (int round = 0; round < 100; round++) begin
      for (int i = 0; i < 20; i++) begin
        add_write(make_line(rand_range(0, 60), rand_range(0, 5)), rand_data(),
                  (rand_range(0, 2) == 0) ? rand_be() : '1, 2'(rand_range(0, 3)), rand_range(0, 5));
      end
      if (rand_range(0, 3) == 0) begin
        recall_queue.push_back(make_line(rand_range(0, 60), rand_range(0, 5)));
      end
      if (rand_range(0, 9) == 0) begin
        cfg_way_mask = {rand_next()[7:0] | 8'h01, rand_next()[7:0] | 8'h10, 8'hff, rand_next()[7:0] | 8'h80};
      end
      repeat (rand_range(10, 60)) @(posedge clk);
    end
    drain("random");
  endtask

  // The sizing parameter's limit: one set, a narrow mask, claim limit one, many streams
  task automatic test_narrow();
    cfg_way_mask    = 32'h0102_0408;
    cfg_claim_limit = 16'h1111;
    ha_latency_low  = 1;
    ha_latency_high = 20;
    for (int i = 0; i < 600; i++) begin
      add_write(make_line(rand_range(0, 12), 9), rand_data(), (rand_range(0, 2) == 0) ? rand_be() : '1,
                2'(rand_range(0, 3)), rand_range(0, 3));
      if (rand_range(0, 30) == 0) begin
        recall_queue.push_back(make_line(rand_range(0, 12), 9));
      end
    end
    drain("narrow");
  endtask

  // A later write to a set parks behind an older parked write there, so it cannot take the
  // only way of the older write's class while that write waits on a recalled line.
  task automatic test_set_order();
    logic [39:0] m;
    logic [39:0] l;
    logic [39:0] k;
    int          first;
    cfg_way_mask    = 32'hffff_0201;
    cfg_claim_limit = 16'h8888;
    repeat (20) @(posedge clk);
    for (int round = 0; round < 20; round++) begin
      m = make_line(600 + round, 4);
      l = make_line(700 + round, 9);
      k = make_line(800 + round, 9);
      ha_latency_low  = 60;
      ha_latency_high = 60;
      add_write(m, rand_data(), '1, 2'd0, 0);
      repeat (12) @(posedge clk);
      ha_latency_low  = 3;
      ha_latency_high = 3;
      add_write(l, rand_data(), '1, 2'd0, 0);
      repeat (12) @(posedge clk);
      first = n_writes - 1;
      add_write(l, rand_data(), rand_be(), 2'd1, 1);
      add_write(k, rand_data(), '1, 2'd1, 1);
      // recall the line as the first write commits, so that the parked one misses on replay
      while (w_state[first] < COMMITTED) begin
        @(posedge clk);
      end
      recall_queue.push_back(l);
      drain("set order");
    end
  endtask

  // Misses to new lines of one set, one after another, must each take a way that the burst has
  // not used, and the same lines then hit once they have been pushed. A walk that misses the
  // allocation of the pair before picks a way freed by an earlier write of the burst.
  task automatic rewrite_burst(int count, int set, int upper);
    logic [39:0] lines [8];
    int          first_claims [8];
    int          second_claims [8];
    int          claims_before;
    string       unclaimed;
    string       missed;
    for (int i = 0; i < count; i++) begin
      lines[i]         = make_line(upper + i, set);
      first_claims[i]  = 0;
      second_claims[i] = 0;
    end

    // first pass
    claims_before = claim_lines.size();
    for (int i = 0; i < count; i++) begin
      add_write(lines[i], rand_data(), '1, 2'd0, 0);
    end
    drain("rewrite first pass");
    for (int c = claims_before; c < claim_lines.size(); c++) begin
      for (int i = 0; i < count; i++) begin
        first_claims[i] += int'(claim_lines[c] == lines[i]);
      end
    end

    // second pass
    claims_before = claim_lines.size();
    for (int i = 0; i < count; i++) begin
      add_write(lines[i], rand_data(), '1, 2'd0, 0);
    end
    drain("rewrite second pass");
    for (int c = claims_before; c < claim_lines.size(); c++) begin
      for (int i = 0; i < count; i++) begin
        second_claims[i] += int'(claim_lines[c] == lines[i]);
      end
    end

    $display("burst of %0d in set %0d, grants after %0d: claims of each line in the two passes", count, set,
             ha_latency_low);
    unclaimed = "";
    missed    = "";
    for (int i = 0; i < count; i++) begin
      $display("  line %0d %h: %0d %0d", i, lines[i], first_claims[i], second_claims[i]);
      if (first_claims[i] != 1) begin
        unclaimed = $sformatf("%s %0d", unclaimed, i);
      end
      if (second_claims[i] != 0) begin
        missed = $sformatf("%s %0d", missed, i);
      end
    end
    if (unclaimed != "") begin
      fail($sformatf("burst of %0d in set %0d: lines%s did not send one claim in the first pass", count, set,
                     unclaimed));
    end
    if (missed != "") begin
      fail($sformatf("burst of %0d in set %0d: lines%s missed on their rewrite", count, set, missed));
    end
  endtask

  // Whether a freed way comes back inside the burst depends on when its push leaves. Grants
  // come five edges after the claim in the first round and after other delays in the rest.
  task automatic test_rewrite();
    int latencies [6];
    latencies      = '{5, 0, 1, 3, 4, 6};
    ha_credit_low  = 1;
    ha_credit_high = 1;
    foreach (latencies[l]) begin
      ha_latency_low  = latencies[l];
      ha_latency_high = latencies[l];
      rewrite_burst(7, 2 * l, 1000 + 16 * l);
      rewrite_burst(8, 2 * l + 1, 1008 + 16 * l);
    end
  endtask

  // A write parked for the claim slot of its class replays ahead of a new write once the grant
  // frees the slot. The new write is sent at a range of times around that grant.
  task automatic test_slot_order();
    logic [39:0] held;
    logic [39:0] parked;
    logic [39:0] later;
    int          claims_before;
    int          parked_claim;
    int          later_claim;
    longint      claimed_at;
    cfg_claim_limit = 16'h8881;
    ha_credit_low   = 1;
    ha_credit_high  = 1;
    for (int delay = 0; delay < 24; delay++) begin
      held   = make_line(3000 + 8 * delay, 1);
      parked = make_line(3001 + 8 * delay, 2);
      later  = make_line(3002 + 8 * delay, 3);
      claims_before = claim_lines.size();
      ha_latency_low  = 30;
      ha_latency_high = 30;
      add_write(held, rand_data(), '1, 2'd0, 0);
      while (claim_lines.size() == claims_before) begin
        @(posedge clk);
      end
      claimed_at      = longint'(cycle);
      ha_latency_low  = 3;
      ha_latency_high = 3;
      repeat (4) @(posedge clk);
      add_write(parked, rand_data(), '1, 2'd0, 1);
      while (longint'(cycle) < claimed_at + 14 + delay) begin
        @(posedge clk);
      end
      add_write(later, rand_data(), '1, 2'd0, 2);
      drain("slot order");
      parked_claim = -1;
      later_claim  = -1;
      for (int c = claims_before; c < claim_lines.size(); c++) begin
        if (claim_lines[c] == parked) begin
          parked_claim = c;
        end
        if (claim_lines[c] == later) begin
          later_claim = c;
        end
      end
      if (later_claim < parked_claim) begin
        fail($sformatf("new write to %h sent %0d cycles after the first claim took the claim slot ahead of %h",
                       later, 14 + delay, parked));
      end
    end
  endtask

  // A write parked only behind an older parked write of its set replays ahead of a new write
  // once the older one finishes. The older write waits on the claim slot of class 0, and the
  // new write, of another set, is sent at a range of times around the older write's replay.
  // A new write taken before that replay goes ahead of both, so only a claim that falls
  // between those of the two parked writes is a fault.
  task automatic test_set_ready();
    logic [39:0] held;
    logic [39:0] first;
    logic [39:0] second;
    logic [39:0] later;
    int          claims_before;
    int          first_claim;
    int          second_claim;
    int          later_claim;
    longint      claimed_at;
    longint      sent_at;
    int          ahead;
    int          behind;
    cfg_claim_limit = 16'h8881;
    ahead           = 0;
    behind          = 0;
    ha_credit_low   = 1;
    ha_credit_high  = 1;
    for (int delay = 0; delay < 32; delay++) begin
      held   = make_line(4000 + 8 * delay, 1);
      first  = make_line(4001 + 8 * delay, 4);
      second = make_line(4002 + 8 * delay, 4);
      later  = make_line(4003 + 8 * delay, 6);
      claims_before = claim_lines.size();

      // the held claim fills the slot of class 0
      ha_latency_low  = 30;
      ha_latency_high = 30;
      add_write(held, rand_data(), '1, 2'd0, 0);
      while (claim_lines.size() == claims_before) begin
        @(posedge clk);
      end
      claimed_at      = longint'(cycle);
      ha_latency_low  = 3;
      ha_latency_high = 3;

      // both writes of set 4 park, the second only for the first
      repeat (4) @(posedge clk);
      add_write(first, rand_data(), '1, 2'd0, 1);
      repeat (6) @(posedge clk);
      add_write(second, rand_data(), '1, 2'd1, 2);

      while (longint'(cycle) < claimed_at + 20 + delay) begin
        @(posedge clk);
      end
      sent_at = longint'(cycle);
      add_write(later, rand_data(), '1, 2'd1, 3);
      drain("set ready");

      first_claim  = -1;
      second_claim = -1;
      later_claim  = -1;
      for (int c = claims_before; c < claim_lines.size(); c++) begin
        if (claim_lines[c] == first) begin
          first_claim = c;
        end
        if (claim_lines[c] == second) begin
          second_claim = c;
        end
        if (claim_lines[c] == later) begin
          later_claim = c;
        end
      end
      if (first_claim < 0 || second_claim < 0 || later_claim < 0) begin
        fail($sformatf("set ready, offset %0d: claims of the three writes not all seen (%0d %0d %0d)",
                       20 + delay, first_claim, second_claim, later_claim));
      end else if (later_claim < first_claim) begin
        ahead++;
      end else if (later_claim > second_claim) begin
        behind++;
      end else begin
        fail($sformatf("new write to %h sent %0d cycles after the held claim went between %h and %h",
                       later, 20 + delay, first, second));
        $display("  claims after the held one: %h at +%0d, %h at +%0d, %h at +%0d, new write sent at +%0d",
                 first, claim_cycles[first_claim] - claimed_at, later, claim_cycles[later_claim] - claimed_at,
                 second, claim_cycles[second_claim] - claimed_at, sent_at - claimed_at);
      end
    end
    $display("set ready: the new write claimed ahead of both parked writes at %0d offsets, behind both at %0d",
             ahead, behind);
  endtask

  // MAIN
  initial begin
    string test;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test)) begin
      test = "hits";
    end
    cfg_way_mask    = 32'hffff_ffff;
    cfg_claim_limit = 16'h8888;
    cfg_inject      = 1'b0;
    ha_latency_low  = 4;
    ha_latency_high = 12;
    ha_credit_low   = 1;
    ha_credit_high  = 6;
    reset_all();
    case (test)
      "hits":     test_hits();
      "miss":     test_miss();
      "sameline": test_same_line();
      "recall":   test_recall();
      "withdraw": test_withdraw();
      "parity":   test_parity();
      "random":   test_random();
      "narrow":   test_narrow();
      "setorder": test_set_order();
      "rewrite":  test_rewrite();
      "slotorder": test_slot_order();
      "setready":  test_set_ready();
      default:    fail($sformatf("unknown test %s", test));
    endcase
    repeat (20) @(posedge clk);
    $display("writes %0d, recalls %0d, cycles %0d", n_writes, n_recalls, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // No control output is unknown once reset has acted
  int reset_age;

  always @(posedge clk) begin
    reset_age <= rst_n ? reset_age + 1 : 0;
    if (reset_age > 2 && $isunknown({wr_slot, rdy_valid, rdy_tag, wd_valid, wd_tag, push_valid, push_poison,
                                      clm_valid, clm_entry, ack_valid, ack_id, parity_error, init_done})) begin
      fail("a control output is unknown after reset");
    end
  end

  // WATCHDOG
  initial begin
    #(2_000_000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
