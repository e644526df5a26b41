`timescale 1ns / 1ps

module iwc_tb;
  import iwc_model_pkg::*;

  // SETTINGS

  real       period_ns = 0.8695;
  real       ring_period_ns = 10.0;
  real       ring_phase_ns;
  real       mesh_reset_ns;
  int        mesh_reset_cycles;
  string     test = "workload";
  int        seed = 1;
  bit        verbose;
  longint    cycle_limit;
  bit [2:0]  node_id;
  iwc_model  model;
  iwc_random random;

  localparam int RC_POOL = 10;
  localparam int LLC_POOL = 16;
  localparam int CLAIM_POOL = 8;
  localparam int RECALL_POOL = 4;
  localparam int FIRST_EDGE = 8;
  localparam int FIRST_RING_EDGE = 3;
  localparam int MESH_RESET_CYCLES = 16;
  localparam int MESH_RESET_RING_CYCLES = 3;
  localparam int RING_RESET_CYCLES = 4;
  localparam int OWNED_CREDIT_LIMIT = 9;
  localparam int OWNED_PATH_CYCLES = 6;
  localparam int PUSH_DELAY = 7;
  localparam real RANDOM_RATE_LOW = 94.0;
  localparam real RANDOM_RATE_HIGH = 96.5;

  // PORTS

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic         iw_valid;
  logic [511:0] iw_data;
  logic [63:0]  iw_be;
  logic [45:0]  iw_addr;
  logic [3:0]   iw_stream;
  wire          iw_credit;
  wire          wu_valid;
  wire  [511:0] wu_data;
  wire  [63:0]  wu_be;
  wire  [39:0]  wu_line;
  wire  [1:0]   wu_class;
  wire          wu_poison;
  logic         wu_credit;
  wire          cl_req_valid;
  wire  [39:0]  cl_req_line;
  wire  [5:0]   cl_req_id;
  logic         cl_req_credit;
  logic         cl_gnt_valid;
  logic [5:0]   cl_gnt_id;
  logic         cl_rcl_valid;
  logic [39:0]  cl_rcl_line;
  logic [1:0]   cl_rcl_id;
  wire          cl_rcl_ack;
  wire  [1:0]   cl_rcl_ack_id;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [39:0]  scan_in = '0;
  wire  [39:0]  scan_out;

  iwc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .iw_valid       (iw_valid),
    .iw_data        (iw_data),
    .iw_be          (iw_be),
    .iw_addr        (iw_addr),
    .iw_stream      (iw_stream),
    .iw_credit      (iw_credit),
    .wu_valid       (wu_valid),
    .wu_data        (wu_data),
    .wu_be          (wu_be),
    .wu_line        (wu_line),
    .wu_class       (wu_class),
    .wu_poison      (wu_poison),
    .wu_credit      (wu_credit),
    .cl_req_valid   (cl_req_valid),
    .cl_req_line    (cl_req_line),
    .cl_req_id      (cl_req_id),
    .cl_req_credit  (cl_req_credit),
    .cl_gnt_valid   (cl_gnt_valid),
    .cl_gnt_id      (cl_gnt_id),
    .cl_rcl_valid   (cl_rcl_valid),
    .cl_rcl_line    (cl_rcl_line),
    .cl_rcl_id      (cl_rcl_id),
    .cl_rcl_ack     (cl_rcl_ack),
    .cl_rcl_ack_id  (cl_rcl_ack_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_node_id   (node_id),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // MESH STATE

  longint cycle;
  int     mesh_edge = -1;
  bit     mesh_low_before;
  bit     reset_noise;
  bit     early_pulses;
  real    mesh_release_ns;
  real    worst_first_credit_ns;
  real    ring_release_ns;
  real    edge_ns;
  real    previous_edge_ns;
  bit [6:0] credit_pipe;

  // ROOT COMPLEX

  typedef struct {
    int         stream;
    bit [45:0]  address;
    bit [511:0] data;
    bit [63:0]  be;
    bit         flip;
  } send_t;

  send_t  rc_queue[$];
  int     rc_credits;
  int     rc_received;
  int     rc_sent;
  int     rc_idle_per_mille;
  int     rc_no_credit_writes;
  longint rc_first_credit;
  longint rc_last_accept;
  int     probe_latency;
  int     probe_credit = -1;        // count of iw_credit that returns the probe's credit
  bit [39:0] recent_lines[$];

  bit     meter_on;
  int     meter_skip;
  longint meter_first;
  longint meter_last;
  longint meter_count;

  // LLC

  int     llc_given;
  int     llc_used;
  int     llc_initial_left;
  longint llc_returns[$];
  bit     llc_starve;
  int     llc_delay_min = 1;
  int     llc_delay_max = 3;
  int     llc_extra;

  // HOME AGENT

  typedef struct {
    bit [39:0] line;
    longint    due;
  } claim_t;

  typedef struct {
    bit [39:0] line;
    bit        owned;
    longint    sent;
  } recall_t;

  claim_t    ha_open[int];
  bit        ha_owned[bit [39:0]];
  recall_t   ha_recalls[int];
  int        ha_given;
  int        ha_used;
  int        ha_initial_left;
  longint    ha_returns[$];
  bit        ha_starve;
  int        ha_stale[$];
  longint    ha_stale_release;
  int        ha_stale_delay;
  bit [39:0] reset_recalls[$];
  bit        ha_hold_all;
  bit        ha_hold_line[bit [39:0]];
  int        ha_grant_min = 0;
  int        ha_grant_max = 0;
  int        ha_credit_delay = 1;
  int        ha_recall_per_mille;
  bit [39:0] ha_recall_queue[$];
  int        ha_stray;
  int        ha_extra;
  int        slice_claim_limit;
  longint    ha_claim_cycle[bit [39:0]];
  longint    claims;
  longint    recalls_sent;

  // RING

  typedef struct {
    bit        valid;
    bit [31:0] data;
    bit [31:0] expected;
    bit        exact;
  } ring_slot_t;

  bit [31:0]  ring_queue[$];
  ring_slot_t ring_pipe[2];
  int         ring_edge = -1;
  bit         ring_low_before;
  bit         ring_noise;
  longint     ring_arrival_cycle;
  int         ring_arrivals;
  bit [7:0]   ring_response_address[$];
  bit [15:0]  ring_response_value[$];
  longint     ring_packets;

  // CLOCKS

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    model = new();
    void'($value$plusargs("reports=%d", model.max_reports));
    random = new(64'(seed) * 64'd7919 + 64'(test.len()));
    node_id = 3'(random.range(0, 7));
    // The ring clock's phase ends in 2 or 7 ps, so its edges never meet a clk edge at the base period.
    ring_phase_ns = 0.5 + 0.001 * (random.range(0, 8000) / 5 * 5 + 2);
    model.settle_cycles = longint'($ceil(8.0 * ring_period_ns / period_ns)) + 8 + 4;
    // The mesh reset lasts 16 clk cycles or 3 ring_clk cycles, whichever is longer, so that the
    // status crossing echoes any toggle sent before it.
    mesh_reset_ns = MESH_RESET_CYCLES * period_ns;
    if (MESH_RESET_RING_CYCLES * ring_period_ns > mesh_reset_ns)
      mesh_reset_ns = MESH_RESET_RING_CYCLES * ring_period_ns;
    mesh_reset_cycles = int'($ceil(mesh_reset_ns / period_ns));
    // The default image after a ring reset has no stated bound, so 15 ring_clk and 12 clk cycles are allowed.
    model.ring_reset_settle_cycles = longint'($ceil(15.0 * ring_period_ns / period_ns)) + 8 + 4;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(ring_phase_ns);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  // MESH SIDE OF THE PARTNERS

  always @(posedge clk) begin
    cycle++;
    model.now = cycle;
    previous_edge_ns = edge_ns;
    edge_ns = $realtime;
    if (!rst_n) begin
      mesh_in_reset();
    end else begin
      if (mesh_low_before) begin
        if (verbose)
          $display("cycle %0d: mesh reset released", cycle);
        model.mesh_release(cycle);
      end
      mesh_edge++;
      check_outputs();
      monitor_writeupdates();
      root_complex();
      llc_partner();
      home_agent();
    end
    mesh_low_before = !rst_n;
  end

  function automatic void mesh_in_reset();
    if (mesh_low_before) begin
      if (iw_credit !== 1'b0 || wu_valid !== 1'b0 || cl_req_valid !== 1'b0 || cl_rcl_ack !== 1'b0)
        model.fail($sformatf("outputs not low in mesh reset (iw_credit %b wu_valid %b cl_req_valid %b cl_rcl_ack %b)",
                             iw_credit, wu_valid, cl_req_valid, cl_rcl_ack));
    end
    if (!mesh_low_before) begin
      if (verbose)
        $display("cycle %0d: mesh reset sampled", cycle);
      model.mesh_reset();
      mesh_edge = -1;
      credit_pipe = 0;
      rc_credits = 0;
      rc_received = 0;
      rc_sent = 0;
      rc_first_credit = -1;
      llc_given = 0;
      llc_used = 0;
      llc_initial_left = LLC_POOL;
      llc_returns.delete();
      foreach (ha_open[id])
        ha_stale.push_back(id);
      ha_open.delete();
      ha_owned.delete();
      ha_recalls.delete();
      ha_given = 0;
      ha_used = 0;
      ha_initial_left = CLAIM_POOL;
      ha_returns.delete();
      ha_recall_queue.delete();
    end
    ha_stale_release = cycle + FIRST_EDGE + ha_stale_delay;
    iw_valid <= reset_noise && random.chance(500);
    iw_addr <= {random.next(), random.next()};
    iw_be <= '1;
    iw_stream <= 0;
    wu_credit <= reset_noise && random.chance(500);
    cl_req_credit <= reset_noise && random.chance(500);
    cl_gnt_valid <= reset_noise && random.chance(500);
    cl_gnt_id <= 6'(random.next());
    cl_rcl_valid <= reset_noise && random.chance(500);
    cl_rcl_line <= {random.next(), random.next()};
    cl_rcl_id <= 2'(random.next());
  endfunction

  // OUTPUT CHECKS

  function automatic void check_outputs();
    if ($isunknown({iw_credit, wu_valid, cl_req_valid, cl_rcl_ack}))
      model.fail($sformatf("unknown control output (iw_credit %b wu_valid %b cl_req_valid %b cl_rcl_ack %b)",
                           iw_credit, wu_valid, cl_req_valid, cl_rcl_ack));
    if (wu_valid === 1'b1 && $isunknown({wu_be, wu_line, wu_class, wu_poison, wu_data & expand(wu_be)}))
      model.fail("unknown write-update field");
    if (cl_req_valid === 1'b1 && $isunknown({cl_req_line, cl_req_id}))
      model.fail("unknown claim request field");
    if (cl_rcl_ack === 1'b1 && $isunknown(cl_rcl_ack_id))
      model.fail("unknown acknowledge ID");
  endfunction

  function automatic int open_in_slice(bit [2:0] slice);
    int count;
    count = 0;
    foreach (ha_open[id])
      if (id[5:3] == slice)
        count++;
    return count;
  endfunction

  function automatic bit claim_open(bit [39:0] line);
    foreach (ha_open[id])
      if (ha_open[id].line == line)
        return 1;
    return 0;
  endfunction

  function automatic bit line_owned(bit [39:0] line);
    if (ha_owned.exists(line))
      return 1;
    foreach (ha_recalls[id])
      if (ha_recalls[id].line == line && ha_recalls[id].owned)
        return 1;
    return 0;
  endfunction

  function automatic void monitor_writeupdates();
    if (wu_valid === 1'b1) begin
      if (llc_given - llc_used <= 0)
        model.fail($sformatf("write-update of line %h without an LLC credit", wu_line));
      llc_used++;
      if (llc_returns.size() > 0)
        llc_returns.push_back(llc_returns[$] > cycle + llc_delay_min ? llc_returns[$] :
                              cycle + random.range(llc_delay_min, llc_delay_max));
      else
        llc_returns.push_back(cycle + random.range(llc_delay_min, llc_delay_max));
      if (!line_owned(wu_line))
        model.fail($sformatf("write-update of line %h, which the block does not own", wu_line));
    end
    if (credit_pipe[PUSH_DELAY - 1]) begin
      if (wu_valid === 1'b1)
        model.commit_push(wu_line, wu_data, wu_be, wu_class, wu_poison);
      else
        model.commit_marker();
    end else if (wu_valid === 1'b1) begin
      model.fail($sformatf("write-update of line %h with no iw_credit %0d cycles before", wu_line, PUSH_DELAY));
      model.commit_push(wu_line, wu_data, wu_be, wu_class, wu_poison);
    end
    // the first RC_POOL credits after a reset are the initial ones and commit nothing
    credit_pipe = {credit_pipe[PUSH_DELAY - 2:0], iw_credit === 1'b1 && rc_received >= RC_POOL};
  endfunction

  // ROOT COMPLEX

  function automatic void root_complex();
    send_t w;
    if (iw_credit === 1'b1) begin
      rc_received++;
      rc_credits++;
      if (rc_first_credit < 0) begin
        rc_first_credit = cycle - 1;
        check_first_credit();
        if (ring_rst_n !== 1'b1 || ring_release_ns > previous_edge_ns)
          model.fail("first iw_credit after a mesh reset before the ring node left its reset to send the register image");
      end
      if (rc_received <= RC_POOL && cycle - 1 != rc_first_credit + rc_received - 1)
        model.fail($sformatf("initial credit %0d not in consecutive cycles", rc_received));
      if (rc_received > rc_sent + RC_POOL)
        model.fail("iw_credit beyond the posted pool");
      if (rc_received > RC_POOL && (rc_sent == rc_received - RC_POOL || rc_received == probe_credit))
        probe_latency = int'(cycle - 1 - rc_last_accept);
    end
    iw_valid <= 1'b0;
    if (rc_queue.size() > 0 && rc_credits > 0 && !random.chance(rc_idle_per_mille)) begin
      w = rc_queue.pop_front();
      iw_valid <= 1'b1;
      iw_stream <= 4'(w.stream);
      iw_addr <= w.address;
      iw_data <= w.data;
      iw_be <= w.be;
      rc_credits--;
      rc_sent++;
      rc_last_accept = cycle + 1;
      model.accept(w.stream, w.address, w.data, w.be, cycle + 1);
      if (w.flip)
        model.flip_on_write(w.address[45:6]);
      if (meter_on) begin
        if (meter_skip > 0)
          meter_skip--;
        else begin
          if (meter_count == 0)
            meter_first = cycle + 1;
          meter_last = cycle + 1;
          meter_count++;
        end
      end
    end else if (rc_no_credit_writes > 0 && rc_credits == 0 && rc_received >= RC_POOL) begin
      iw_valid <= 1'b1;
      iw_stream <= 4'(random.next());
      iw_addr <= {random.next(), random.next()} & ~46'h3f;
      iw_data <= random.line_data();
      iw_be <= '1;
      rc_no_credit_writes--;
      model.no_credit_write();
    end
  endfunction

  function automatic void check_first_credit();
    real start_ns;
    real bound_ns;
    start_ns = mesh_release_ns > ring_release_ns ? mesh_release_ns : ring_release_ns;
    bound_ns = 48.0 * period_ns + 8.0 * ring_period_ns;
    if (verbose)
      $display("cycle %0d: first iw_credit, %.1f ns after the release", cycle - 1, previous_edge_ns - start_ns);
    if (previous_edge_ns - start_ns > worst_first_credit_ns)
      worst_first_credit_ns = previous_edge_ns - start_ns;
    if (previous_edge_ns - start_ns > bound_ns + 0.01)
      model.fail($sformatf("first iw_credit %.2f ns after the reset release, bound %.2f ns",
                           previous_edge_ns - start_ns, bound_ns));
  endfunction

  // LLC

  function automatic void llc_partner();
    wu_credit <= 1'b0;
    if (early_pulses && mesh_edge == FIRST_EDGE - 2)
      wu_credit <= 1'b1;
    if (mesh_edge < FIRST_EDGE - 1)
      return;
    if (llc_initial_left > 0) begin
      wu_credit <= 1'b1;
      llc_initial_left--;
      llc_given++;
    end else if (!llc_starve && llc_returns.size() > 0 && llc_returns[0] <= cycle) begin
      void'(llc_returns.pop_front());
      wu_credit <= 1'b1;
      llc_given++;
    end else if (llc_extra > 0 && llc_given - llc_used == LLC_POOL) begin
      wu_credit <= 1'b1;
      llc_extra--;
      model.extra_credit();
    end
  endfunction

  // HOME AGENT

  function automatic void home_agent();
    claim_t claim;
    recall_t recall;
    int grant_id;
    longint grant_due;
    bit [39:0] granted;
    bit granting;
    bit [39:0] line;
    int free_id;

    // requests
    if (cl_req_valid === 1'b1) begin
      if (ha_given - ha_used <= 0)
        model.fail($sformatf("claim request for line %h without a claim credit", cl_req_line));
      ha_used++;
      claims++;
      if (cl_req_id[5:3] != slice_of(cl_req_line))
        model.fail($sformatf("claim ID %h for line %h names slice %0d, the hash gives %0d", cl_req_id, cl_req_line,
                             cl_req_id[5:3], slice_of(cl_req_line)));
      if (ha_open.exists(int'(cl_req_id)))
        model.fail($sformatf("claim ID %h reused while its claim is open", cl_req_id));
      if (!model.has_write(cl_req_line))
        model.fail($sformatf("claim request for line %h, which no uncommitted write needs", cl_req_line));
      if (claim_open(cl_req_line))
        model.fail($sformatf("claim request for line %h while its earlier claim is open", cl_req_line));
      ha_claim_cycle[cl_req_line] = cycle;
      claim.line = cl_req_line;
      claim.due = cycle + random.range(ha_grant_min, ha_grant_max);
      ha_open[int'(cl_req_id)] = claim;
      if (slice_claim_limit > 0 && open_in_slice(cl_req_id[5:3]) > slice_claim_limit)
        model.fail($sformatf("slice %0d has %0d claims open, the class limits allow %0d", cl_req_id[5:3],
                             open_in_slice(cl_req_id[5:3]), slice_claim_limit));
      ha_returns.push_back(cycle + ha_credit_delay);
    end

    // acknowledges
    if (cl_rcl_ack === 1'b1) begin
      if (!ha_recalls.exists(int'(cl_rcl_ack_id)))
        model.fail($sformatf("acknowledge with ID %0d and no recall outstanding", cl_rcl_ack_id));
      else begin
        model.recall_done(ha_recalls[int'(cl_rcl_ack_id)].line, ha_recalls[int'(cl_rcl_ack_id)].owned);
        ha_recalls.delete(int'(cl_rcl_ack_id));
      end
    end

    cl_gnt_valid <= 1'b0;
    cl_req_credit <= 1'b0;
    cl_rcl_valid <= 1'b0;

    // pulses one edge before counting starts, which the block must ignore
    if (early_pulses && mesh_edge == FIRST_EDGE - 2) begin
      cl_req_credit <= 1'b1;
      cl_gnt_valid <= 1'b1;
      cl_gnt_id <= 6'(random.next());
      cl_rcl_valid <= 1'b1;
      cl_rcl_line <= random_line();
      cl_rcl_id <= 2'(RECALL_POOL - 1);
      early_pulses = 0;
    end
    if (mesh_edge < FIRST_EDGE - 1)
      return;

    // grants
    granting = 0;
    if (ha_stale.size() > 0) begin
      if (cycle >= ha_stale_release) begin
        cl_gnt_valid <= 1'b1;
        cl_gnt_id <= 6'(ha_stale.pop_front());
        model.stray_grant();
      end
    end else begin
      grant_id = -1;
      grant_due = 0;
      if (!ha_hold_all)
        foreach (ha_open[id])
          if (ha_open[id].due <= cycle && !ha_hold_line.exists(ha_open[id].line) &&
              (grant_id < 0 || ha_open[id].due < grant_due)) begin
            grant_id = id;
            grant_due = ha_open[id].due;
          end
      if (grant_id >= 0) begin
        cl_gnt_valid <= 1'b1;
        cl_gnt_id <= 6'(grant_id);
        granted = ha_open[grant_id].line;
        granting = 1;
        ha_owned[granted] = 1;
        ha_open.delete(grant_id);
      end else if (ha_stray > 0) begin
        for (int id = 0; id < 64; id++)
          if (!ha_open.exists(id)) begin
            cl_gnt_valid <= 1'b1;
            cl_gnt_id <= 6'(id);
            ha_stray--;
            model.stray_grant();
            break;
          end
      end
    end

    // claim credits
    if (ha_stale.size() == 0) begin
      if (ha_initial_left > 0) begin
        cl_req_credit <= 1'b1;
        ha_initial_left--;
        ha_given++;
      end else if (!ha_starve && ha_returns.size() > 0 && ha_returns[0] <= cycle) begin
        void'(ha_returns.pop_front());
        cl_req_credit <= 1'b1;
        ha_given++;
      end else if (ha_extra > 0 && ha_given - ha_used == CLAIM_POOL) begin
        cl_req_credit <= 1'b1;
        ha_extra--;
        model.extra_credit();
      end
    end

    // recalls
    free_id = -1;
    for (int id = 0; id < RECALL_POOL; id++)
      if (!ha_recalls.exists(id)) begin
        free_id = id;
        break;
      end
    if (free_id < 0)
      return;
    if (ha_recall_queue.size() > 0) begin
      line = ha_recall_queue[0];
      if (granting && line == granted)
        return;
      void'(ha_recall_queue.pop_front());
    end else if (recent_lines.size() > 0 && random.chance(ha_recall_per_mille)) begin
      line = recent_lines[random.range(0, recent_lines.size() - 1)];
      if (granting && line == granted)
        return;
    end else
      return;
    cl_rcl_valid <= 1'b1;
    cl_rcl_line <= line;
    cl_rcl_id <= 2'(free_id);
    recall.line = line;
    recall.owned = ha_owned.exists(line);
    recall.sent = cycle;
    ha_recalls[free_id] = recall;
    ha_owned.delete(line);
    recalls_sent++;
  endfunction

  // RING PARTNER

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      if (ring_low_before && ring_out_valid !== 1'b0)
        model.fail("ring_out_valid high in ring reset");
      if (!ring_low_before) begin
        if (verbose)
          $display("cycle %0d: ring reset sampled", cycle);
        ring_pipe[0].valid = 0;
        ring_pipe[1].valid = 0;
      end
      ring_edge = -1;
      ring_in_valid <= ring_noise && random.chance(500);
      ring_in_data <= {1'b0, node_id, 1'b1, 3'b000, 8'(random.range(0, 9)), 16'(random.next())};
    end else begin
      if (ring_low_before) begin
        if (verbose)
          $display("cycle %0d: ring reset released", cycle);
        model.ring_reset_end(cycle);
      end
      ring_edge++;
      ring_arrive();
      ring_check();
      ring_pipe[1] = ring_pipe[0];
      ring_pipe[0].valid = 0;
      ring_in_valid <= 1'b0;
      if (ring_edge >= FIRST_RING_EDGE - 1 && ring_queue.size() > 0) begin
        ring_pipe[0].valid = 1;
        ring_pipe[0].data = ring_queue.pop_front();
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_pipe[0].data;
      end
    end
    ring_low_before = !ring_rst_n;
  end

  function automatic void ring_arrive();
    bit [31:0] packet;
    bit exact;
    bit [15:0] value;
    if (!ring_pipe[0].valid)
      return;
    packet = ring_pipe[0].data;
    ring_pipe[0].expected = packet;
    ring_pipe[0].exact = 1;
    ring_arrival_cycle = cycle;
    ring_arrivals++;
    ring_packets++;
    if (!packet[31] && packet[30:28] == node_id) begin
      if (packet[27])
        model.ring_write(packet[23:16], packet[15:0], cycle);
      else begin
        value = model.ring_expected(packet[23:16], exact);
        ring_pipe[0].expected = {1'b1, packet[30:16], value};
        ring_pipe[0].exact = exact;
      end
    end
  endfunction

  function automatic void ring_check();
    bit [31:0] expected;
    if (ring_low_before || !ring_pipe[1].valid) begin
      if (ring_out_valid !== 1'b0)
        model.fail($sformatf("ring_out_valid with no packet to forward (data %h)", ring_out_data));
      return;
    end
    expected = ring_pipe[1].expected;
    if (ring_out_valid !== 1'b1) begin
      model.fail($sformatf("ring packet %h not forwarded one ring cycle after it arrived", ring_pipe[1].data));
      return;
    end
    if (ring_pipe[1].exact ? ring_out_data !== expected : ring_out_data[31:16] !== expected[31:16])
      model.fail($sformatf("ring packet %h forwarded as %h, expected %h", ring_pipe[1].data, ring_out_data, expected));
    if (!ring_pipe[1].data[31] && ring_pipe[1].data[30:28] == node_id && !ring_pipe[1].data[27]) begin
      ring_response_address.push_back(ring_pipe[1].data[23:16]);
      ring_response_value.push_back(ring_out_data[15:0]);
    end
  endfunction

  // STEPS

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit [31:0] ring_packet(bit write, bit [7:0] address, bit [15:0] data);
    return {1'b0, node_id, write, 3'(random.next()), address, data};
  endfunction

  task automatic ring_write(bit [7:0] address, bit [15:0] data);
    ring_queue.push_back(ring_packet(1'b1, address, data));
  endtask

  task automatic ring_idle();
    int guard;
    guard = 0;
    while ((ring_queue.size() > 0 || ring_pipe[0].valid || ring_pipe[1].valid) && guard < 1000) begin
      @(negedge ring_clk);
      guard++;
    end
  endtask

  // Waits until a configuration write has surely reached the mesh copies.
  task automatic ring_settle();
    ring_idle();
    cycles(int'(model.settle_cycles));
  endtask

  task automatic ring_read(bit [7:0] address, output bit [15:0] value);
    int guard;
    ring_idle();
    ring_response_address.delete();
    ring_response_value.delete();
    ring_queue.push_back(ring_packet(1'b0, address, 16'(random.next())));
    guard = 0;
    while (ring_response_address.size() == 0 && guard < 200) begin
      @(negedge ring_clk);
      guard++;
    end
    if (ring_response_address.size() == 0) begin
      model.fail($sformatf("no ring response to a read of %h", address));
      value = 0;
    end else
      value = ring_response_value[0];
  endtask

  // Status and counts are compared once the mesh has had time to refresh the ring copy.
  task automatic check_status(string where);
    bit [15:0] value;
    bit exact;
    bit [15:0] expected;
    cycles(16 + int'($ceil(8.0 * ring_period_ns / period_ns)) + 4);
    for (int address = REG_STATUS; address <= REG_STRAY_GRANT; address++) begin
      ring_read(8'(address), value);
      expected = model.ring_expected(8'(address), exact);
      if (value !== expected)
        model.fail($sformatf("%s: ring register %h reads %h, expected %h", where, address, value, expected));
    end
  endtask

  task automatic expect_register(bit [7:0] address, bit [15:0] expected, string where);
    bit [15:0] value;
    ring_read(address, value);
    if (value !== expected)
      model.fail($sformatf("%s: ring register %h reads %h, expected %h", where, address, value, expected));
  endtask

  // RESETS

  // Both resets are asserted at a random point of a clk cycle and held for exactly their minimum length.
  task automatic assert_point(bit ring_domain);
    if (ring_domain) begin
      @(posedge ring_clk);
      #(ring_period_ns * (0.1 + 0.8 * random.range(0, 1000) / 1000.0));
    end else begin
      @(posedge clk);
      #(period_ns * (0.1 + 0.8 * random.range(0, 1000) / 1000.0));
    end
  endtask

  task automatic mesh_reset(bit noise = 0, bit [39:0] first_recall = 0);
    assert_point(0);
    mesh_low(noise, first_recall);
  endtask

  task automatic mesh_low(bit noise, bit [39:0] first_recall);
    real start_ns;
    start_ns = $realtime;
    rst_n = 1'b0;
    reset_noise = noise;
    @(negedge clk);
    @(negedge clk);
    if (first_recall != 0)
      ha_recall_queue.push_back(first_recall);
    foreach (reset_recalls[i])
      ha_recall_queue.push_back(reset_recalls[i]);
    reset_recalls.delete();
    #(start_ns + mesh_reset_ns - period_ns * 3 - $realtime);
    reset_noise = 0;
    #(start_ns + mesh_reset_ns - $realtime);
    rst_n = 1'b1;
    mesh_release_ns = $realtime;
  endtask

  task automatic ring_reset(bit noise = 0, bit probe = 0, bit on_clk = 0);
    assert_point(!on_clk);
    ring_low(noise, probe);
  endtask

  task automatic ring_low(bit noise, bit probe);
    real start_ns;
    start_ns = $realtime;
    ring_rst_n = 1'b0;
    ring_noise = noise;
    model.ring_reset_begin();
    if (probe)
      ring_queue.push_back(ring_packet(1'b0, REG_CLASS_MAP_LO, 0));
    #(ring_period_ns * (RING_RESET_CYCLES - 2));
    ring_noise = 0;
    #(start_ns + ring_period_ns * RING_RESET_CYCLES - $realtime);
    ring_rst_n = 1'b1;
    ring_release_ns = $realtime;
  endtask

  task automatic both_resets(bit noise = 0);
    assert_point(0);
    fork
      ring_low(noise, 1);
      mesh_low(noise, 0);
    join
  endtask

  task automatic wait_credits(string where);
    int guard;
    guard = 0;
    while (rc_received < RC_POOL && guard < 2000) begin
      cycles(1);
      guard++;
    end
    if (rc_received < RC_POOL)
      model.fail($sformatf("%s: %0d of %0d initial credits after the reset", where, rc_received, RC_POOL));
  endtask

  // Both resets fall just after time zero, so that their asynchronous assertion acts on a random start state.
  task automatic start();
    #(period_ns * 0.1);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (mesh_reset_cycles) @(posedge clk);
        #(period_ns / 2.0);
        rst_n = 1'b1;
        mesh_release_ns = $realtime;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #(ring_period_ns / 2.0);
        ring_rst_n = 1'b1;
        ring_release_ns = $realtime;
      end
    join
    wait_credits("start");
  endtask

  // TRAFFIC

  task automatic send(int stream, bit [39:0] line, bit [511:0] data, bit [63:0] be, bit [5:0] offset = 0,
                      bit flip = 0);
    send_t w;
    w.stream = stream;
    w.address = {line, offset};
    w.data = data;
    w.be = be;
    w.flip = flip;
    rc_queue.push_back(w);
    if (be != 0 && offset == 0) begin
      recent_lines.push_back(line);
      if (recent_lines.size() > 48)
        void'(recent_lines.pop_front());
    end
  endtask

  task automatic send_full(int stream, bit [39:0] line);
    send(stream, line, random.line_data(), '1);
  endtask

  function automatic bit idle();
    return rc_queue.size() == 0 && model.pending_count() == 0 && credit_pipe == 0 && ha_open.size() == 0 &&
           ha_recalls.size() == 0 && ha_recall_queue.size() == 0;
  endfunction

  task automatic drain(string where, int limit = 4000);
    int guard;
    if (verbose)
      $display("cycle %0d: %s", cycle, where);
    guard = 0;
    while (!idle() && guard < limit) begin
      cycles(1);
      guard++;
    end
    if (!idle()) begin
      model.fail($sformatf("%s: no progress after %0d cycles: %0d queued, %0d uncommitted, %0d claims open, %0d recalls outstanding, %0d posted credits",
                           where, limit, rc_queue.size(), model.pending_count(), ha_open.size(), ha_recalls.size(),
                           rc_credits));
      foreach (ha_recalls[id])
        if (cycle - ha_recalls[id].sent > 1000)
          model.fail($sformatf("%s: recall %0d of line %h sent at cycle %0d not acknowledged", where, id,
                               ha_recalls[id].line, ha_recalls[id].sent));
    end
    cycles(PUSH_DELAY + 2);
    model.check_drained(where);
  endtask

  function automatic bit [39:0] random_line();
    return {random.next(), random.next()};
  endfunction

  // A line near base in the given slice and set.
  function automatic bit [39:0] slice_line(bit [39:0] base, int slice, int set);
    bit [39:0] line;
    line = base;
    line[7:3] = 5'(set);
    line[2:0] = 0;
    line[2:0] = 3'(slice) ^ slice_of(line);
    return line;
  endfunction

  task automatic random_traffic(int writes, bit [39:0] pool[$], int streams, int burst_per_mille,
                                int partial_per_mille, int marker_per_mille);
    bit [39:0] line;
    int repeats;
    int stream;
    bit [63:0] be;
    int sent;
    sent = 0;
    while (sent < writes) begin
      line = pool[random.range(0, pool.size() - 1)];
      repeats = random.chance(burst_per_mille) ? random.range(2, 6) : 1;
      for (int r = 0; r < repeats && sent < writes; r++) begin
        stream = random.range(0, streams - 1);
        if (random.chance(marker_per_mille))
          send(stream, line, random.line_data(), '0);
        else begin
          be = random.chance(partial_per_mille) ? random.byte_enables() : '1;
          send(stream, line, random.line_data(), be);
        end
        sent++;
      end
      wait_queue(24);
    end
  endtask

  task automatic wait_queue(int depth);
    int guard;
    guard = 0;
    while (rc_queue.size() > depth && guard < 20000) begin
      cycles(1);
      guard++;
    end
    if (rc_queue.size() > depth) begin
      model.fail($sformatf("root complex stalled for %0d cycles with %0d writes queued", guard, rc_queue.size()));
      rc_queue.delete();
    end
  endtask

  // METERS

  task automatic meter_start(int skip = 0);
    meter_on = 1;
    meter_skip = skip;
    meter_count = 0;
  endtask

  function automatic real meter_rate();
    meter_on = 0;
    if (meter_count < 2 || meter_last == meter_first)
      return 0.0;
    return 100.0 * real'(meter_count - 1) / real'(meter_last - meter_first);
  endfunction

  task automatic figure(string name, real value);
    $display("FIGURE %s %.1f", name, value);
  endtask

  // TESTS

  longint claims_before;

  task automatic test_workload();
    int worst;
    real rate;
    bit [39:0] base;
    base = {random.next(), random.next()} & ~40'h7ff;
    ha_grant_min = 0;
    ha_grant_max = 0;
    llc_delay_min = 1;
    llc_delay_max = 2;

    // warm-up pass
    for (int i = 0; i < 2048; i++) begin
      send_full(i % 4, base + 40'(i));
      wait_queue(64);
    end
    drain("warm-up");

    // credit latency of an owned full line
    worst = 0;
    for (int i = 0; i < 16; i++) begin
      probe_latency = -1;
      send_full(i % 4, base + 40'(i * 131 % 2048));
      drain("latency probe");
      cycles(4);
      if (probe_latency < 0 || probe_latency > OWNED_CREDIT_LIMIT)
        model.fail($sformatf("credit of a write to an owned line returned after %0d cycles, limit %0d", probe_latency,
                             OWNED_CREDIT_LIMIT));
      if (probe_latency > worst)
        worst = probe_latency;
    end
    figure("owned_credit_cycles", real'(worst));

    // sustained full rate
    claims_before = claims;
    meter_start();
    for (int pass = 0; pass < 2; pass++)
      for (int i = 0; i < 2048; i++) begin
        send_full(i % 4, base + 40'(i));
        wait_queue(64);
      end
    drain("sustained");
    if (claims != claims_before)
      model.fail($sformatf("%0d claims while rewriting lines that the warm-up had claimed", claims - claims_before));
    rate = meter_rate();
    figure("write_rate_pct", rate);
    if (rate < 99.95)
      model.fail($sformatf("sustained write rate %.2f%%, the specification requires one write a cycle", rate));
  endtask

  task automatic test_slice();
    bit [39:0] lines[32];
    bit [39:0] base;
    real rate;
    base = random_line() & ~40'h7ff;
    for (int set = 0; set < 32; set++)
      lines[set] = slice_line(base, 0, set);
    for (int set = 0; set < 32; set++)
      send_full(set % 4, lines[set]);
    drain("slice warm-up");
    claims_before = claims;
    meter_start(24);
    for (int i = 0; i < 1600; i++) begin
      send_full(i % 4, lines[i % 32]);
      wait_queue(32);
    end
    drain("slice rate");
    if (claims != claims_before)
      model.fail($sformatf("%0d claims while rewriting owned lines of one slice", claims - claims_before));
    rate = meter_rate();
    figure("slice_rate_pct", rate);
    if (rate < 49.95)
      model.fail($sformatf("one slice on owned lines runs at %.2f%%, the specification requires one write in two cycles",
                           rate));
  endtask

  task automatic test_random();
    bit [39:0] pool[$];
    bit [39:0] base;
    bit [39:0] line;
    bit [39:0] order[$];
    int j;
    int set_use[bit [7:0]];
    bit [39:0] by_slice[8][$];
    int choices[$];
    int last;
    real rate;

    // cold start
    base = random_line() & ~40'h7ff;
    ha_grant_min = 0;
    ha_grant_max = 0;
    meter_start();
    for (int i = 0; i < 400; i++) begin
      send_full(i % 4, base + 40'(i));
      wait_queue(32);
    end
    drain("cold start");
    figure("cold_rate_pct", meter_rate());

    // spread rewrites of owned lines, at most four lines a set so that nothing is evicted
    while (pool.size() < 1024) begin
      line = random_line();
      if (set_use[{slice_of(line), set_of(line)}] < 4) begin
        set_use[{slice_of(line), set_of(line)}]++;
        pool.push_back(line);
      end
    end
    foreach (pool[i]) begin
      send_full(i % 16, pool[i]);
      wait_queue(32);
    end
    drain("random warm-up");
    claims_before = claims;
    meter_start();
    for (int pass = 0; pass < 2; pass++) begin
      order = pool;
      for (int i = order.size() - 1; i > 0; i--) begin
        j = random.range(0, i);
        line = order[i];
        order[i] = order[j];
        order[j] = line;
      end
      foreach (order[i]) begin
        send_full(random.range(0, 15), order[i]);
        wait_queue(24);
      end
    end
    drain("random spread");
    rate = meter_rate();
    figure("random_rate_pct", rate);
    if (rate < RANDOM_RATE_LOW || rate > RANDOM_RATE_HIGH)
      model.fail($sformatf("random spread traffic runs at %.1f%%, the specification gives %.1f%% to %.1f%%", rate,
                           RANDOM_RATE_LOW, RANDOM_RATE_HIGH));

    // the same lines in random order with no two writes in a row to one slice
    for (int s = 0; s < 8; s++)
      by_slice[s].delete();
    foreach (pool[i])
      by_slice[slice_of(pool[i])].push_back(pool[i]);
    order.delete();
    last = -1;
    forever begin
      choices.delete();
      for (int s = 0; s < 8; s++)
        if (s != last && by_slice[s].size() > 0)
          choices.push_back(s);
      if (choices.size() == 0)
        break;
      last = choices[random.range(0, choices.size() - 1)];
      j = random.range(0, by_slice[last].size() - 1);
      order.push_back(by_slice[last][j]);
      by_slice[last].delete(j);
    end
    meter_start();
    foreach (order[i]) begin
      send_full(random.range(0, 15), order[i]);
      wait_queue(24);
    end
    drain("spread without repeats");
    rate = meter_rate();
    figure("spread_rate_pct", rate);
    if (rate < 99.95)
      model.fail($sformatf("random spread traffic with no two writes in a row to one slice runs at %.2f%%, the specification requires one write a cycle",
                           rate));
    if (claims != claims_before)
      model.fail($sformatf("%0d claims while rewriting owned lines that fit their sets", claims - claims_before));

    // bursts, partial writes and markers
    pool = pool[0:95];
    ha_grant_max = 20;
    llc_delay_max = 12;
    rc_idle_per_mille = 100;
    ha_recall_per_mille = 4;
    random_traffic(3000, pool, 16, 150, 350, 60);
    drain("random mixed");
    ha_recall_per_mille = 0;

    // small footprint, heavy parking
    pool = pool[0:7];
    rc_idle_per_mille = 0;
    random_traffic(600, pool, 4, 300, 500, 80);
    drain("random same-line");
  endtask

  bit starving;

  task automatic test_starve();
    bit [39:0] pool[$];
    bit [39:0] base;
    int credits_before;
    base = random_line() & ~40'h7ff;
    for (int i = 0; i < 64; i++) begin
      pool.push_back(base + 40'(i));
      send_full(0, base + 40'(i));
    end
    drain("starve warm-up");

    // LLC pool empty, markers still commit
    llc_starve = 1;
    for (int i = 0; i < LLC_POOL; i++)
      send_full(1, pool[i]);
    cycles(80);
    if (rc_credits != RC_POOL)
      model.fail($sformatf("%0d writes held with %0d LLC credits", RC_POOL - rc_credits, LLC_POOL));
    send_full(1, pool[20]);
    send(1, pool[21], random.line_data(), '0);
    cycles(60);
    if (rc_credits != RC_POOL - 2)
      model.fail($sformatf("write or its stream's marker committed with the LLC pool empty (%0d credits held)",
                           rc_credits));
    for (int i = 0; i < 24; i++)
      send(2 + i % 3, pool[30 + i], random.line_data(), '0);
    cycles(120);
    if (rc_credits != RC_POOL - 2 || model.pending_count() != 2)
      model.fail($sformatf("markers of other streams did not commit with the LLC pool empty (%0d uncommitted)",
                           model.pending_count()));
    llc_starve = 0;
    drain("LLC starvation");

    // claim credits and grants withheld
    ha_starve = 1;
    ha_hold_all = 1;
    for (int i = 0; i < 12; i++)
      send_full(i % 3, base + 40'(256 + i));
    cycles(150);
    if (ha_used != ha_given)
      model.fail("claim credits left unused while claims wait");
    if (rc_credits != 0)
      model.fail($sformatf("posted pool not exhausted by writes waiting for claims (%0d credits)", rc_credits));
    credits_before = rc_received;
    ha_starve = 0;
    cycles(100);
    if (rc_received != credits_before)
      model.fail("credit returned for a write whose claim was never granted");
    ha_hold_all = 0;
    drain("claim starvation");

    // posted starvation with an owned line behind misses
    ha_grant_min = 60;
    ha_grant_max = 60;
    for (int i = 0; i < RC_POOL; i++)
      send_full(i % 2, base + 40'(512 + i));
    send_full(2, pool[1]);
    cycles(40);
    if (model.pending_count() != RC_POOL)
      model.fail("posted pool not held by writes to lines that are not owned");
    drain("posted starvation");
    ha_grant_min = 0;
    ha_grant_max = 8;

    // random starvation periods
    for (int i = 0; i < 64; i++)
      pool.push_back(random_line());
    starving = 1;
    fork
      begin
        random_traffic(1500, pool, 8, 100, 300, 100);
        starving = 0;
      end
      while (starving) begin
        llc_starve = random.chance(400);
        ha_starve = random.chance(400);
        rc_idle_per_mille = random.range(0, 600);
        cycles(random.range(10, 150));
      end
    join
    llc_starve = 0;
    ha_starve = 0;
    rc_idle_per_mille = 0;
    drain("random starvation");
  endtask

  task automatic own_line(bit [39:0] line, int stream = 0);
    send_full(stream, line);
    drain("own line");
  endtask

  // Class limits of 5 add up past the 8 claim table entries. Eight held claims fill the table of one slice,
  // five of class 0 and three of class 1, and a class-0 write to an owned line waits behind the oldest of them in
  // its stream while the line is recalled. The acknowledge must not wait for the table. The claim made again
  // waits for a free entry with its class below its limit, and then goes ahead of a parked new claim.
  task automatic withdraw_full_table(bit [39:0] base);
    string     where;
    bit [39:0] held[8];
    bit [39:0] x;
    bit [39:0] class_one_miss;
    bit [39:0] class_zero_miss;
    longint    recall_cycle;
    int        slice;
    int        guard;
    slice = random.range(0, 7);
    where = $sformatf("withdraw with a full claim table in slice %0d", slice);
    ring_write(REG_CLASS_MAP_LO, 16'h5500);
    ring_write(REG_CLAIM_LIMIT, 16'h0005);
    ring_write(REG_CLAIM_LIMIT + 1, 16'h0005);
    ring_settle();

    x = slice_line(base, slice, 8);
    class_one_miss = slice_line(base, slice, 9);
    class_zero_miss = slice_line(base, slice, 10);
    own_line(x, 0);
    ha_hold_line[x] = 1;
    ha_hold_line[class_one_miss] = 1;
    ha_hold_line[class_zero_miss] = 1;
    for (int i = 0; i < 8; i++) begin
      held[i] = slice_line(base, slice, i);
      ha_hold_line[held[i]] = 1;
      send_full(i < 5 ? i % 4 : 4 + i % 4, held[i]);
    end
    foreach (held[i])
      wait_claim(held[i], where);
    send(0, x, random.line_data(), random.byte_enables());
    send_full(7, class_one_miss);
    cycles(40);

    // the acknowledge leaves while the table is full
    recall_cycle = cycle;
    ha_recall_queue.push_back(x);
    guard = 0;
    while ((ha_recalls.size() > 0 || ha_recall_queue.size() > 0) && guard < 300) begin
      cycles(1);
      guard++;
    end
    if (ha_recalls.size() > 0 || ha_recall_queue.size() > 0)
      model.fail($sformatf("%s: recall of line %h waits for a claim table entry", where, x));
    send_full(1, class_zero_miss);
    cycles(100);
    if (claimed_since(x, recall_cycle) || claimed_since(class_one_miss, recall_cycle))
      model.fail($sformatf("%s: a claim request left while all 8 entries were open", where));

    // a class-1 grant frees an entry that class 0, at its limit, must leave to class 1
    ha_hold_line.delete(held[5]);
    wait_claimed(class_one_miss, recall_cycle, where);
    cycles(60);
    if (claimed_since(x, recall_cycle) || claimed_since(class_zero_miss, recall_cycle))
      model.fail($sformatf("%s: class 0 made a sixth claim against its limit of 5", where));

    // a class-0 grant: the claim made again goes ahead of the parked class-0 miss
    ha_hold_line.delete(held[0]);
    wait_claimed(x, recall_cycle, where);
    cycles(60);
    if (claimed_since(class_zero_miss, recall_cycle))
      model.fail($sformatf("%s: the parked miss of line %h took an entry while the table was full again", where,
                           class_zero_miss));

    ha_hold_line.delete();
    drain(where);
    ring_write(REG_CLASS_MAP_LO, 16'h0000);
    ring_write(REG_CLAIM_LIMIT, 16'h0008);
    ring_write(REG_CLAIM_LIMIT + 1, 16'h0008);
    ring_settle();
  endtask

  task automatic test_recall();
    bit [39:0] base;
    bit [39:0] x;
    bit [39:0] y;
    bit [39:0] pool[$];
    longint hold_start;
    base = random_line() & ~40'h7ff;

    // recall of an owned line at each offset from its write
    x = base + 40'd5;
    for (int offset = 0; offset < 20; offset++) begin
      own_line(x);
      send(offset % 3, x, random.line_data(), offset % 2 ? '1 : random.byte_enables());
      cycles(offset);
      ha_recall_queue.push_back(x);
      drain($sformatf("recall at offset %0d", offset));
    end

    // recall against an open claim
    for (int offset = 0; offset < 8; offset++) begin
      y = base + 40'(64 + offset);
      ha_hold_line[y] = 1;
      send_full(0, y);
      cycles(20 + offset);
      hold_start = cycle;
      ha_recall_queue.push_back(y);
      while (ha_recalls.size() > 0 || ha_recall_queue.size() > 0) begin
        cycles(1);
        if (cycle - hold_start > 200)
          break;
      end
      if (ha_recalls.size() > 0 || ha_recall_queue.size() > 0)
        model.fail($sformatf("recall of line %h with an open claim not acknowledged while the grant waits", y));
      ha_hold_line.delete(y);
      drain("recall of an open claim");
    end

    // recall against parked writes of a same-line burst
    x = base + 40'd9;
    for (int offset = 0; offset < 16; offset++) begin
      own_line(x);
      for (int i = 0; i < 5; i++)
        send(i % 2, x, random.line_data(), random.chance(500) ? '1 : random.byte_enables());
      cycles(offset);
      ha_recall_queue.push_back(x);
      drain($sformatf("recall of parked writes at offset %0d", offset));
    end

    // withdraw: the write to X waits behind a claim of Y in its stream while X is recalled
    for (int offset = 0; offset < 12; offset++) begin
      x = base + 40'(128 + offset);
      y = base + 40'(160 + offset);
      own_line(x);
      ha_hold_line[y] = 1;
      send_full(3, y);
      send(3, x, random.line_data(), offset % 2 ? '1 : random.byte_enables());
      cycles(offset + 12);
      hold_start = cycle;
      ha_recall_queue.push_back(x);
      while ((ha_recalls.size() > 0 || ha_recall_queue.size() > 0) && cycle - hold_start < 300)
        cycles(1);
      if (ha_recalls.size() > 0 || ha_recall_queue.size() > 0)
        model.fail($sformatf("recall of line %h waits for the older claim of line %h in its stream (deadlock across stacks)",
                             x, y));
      ha_hold_line.delete(y);
      drain("withdraw");
      if (!ha_claim_cycle.exists(x) || ha_claim_cycle[x] < hold_start)
        model.fail($sformatf("line %h was not claimed again after its recall", x));
    end

    // a withdraw under every recall ID in every slice, with recalls of absent lines taking the lower IDs
    for (int slice = 0; slice < 8; slice++)
      for (int id = 0; id < RECALL_POOL; id++) begin
        x = slice_line(base + 40'h8000, slice, 8 + id);
        y = slice_line(base + 40'h8000, (slice + 1) % 8, 16 + id);
        own_line(x, 3);
        ha_hold_line[y] = 1;
        send_full(3, y);
        send(3, x, random.line_data(), id % 2 ? '1 : random.byte_enables());
        cycles(30);
        for (int i = 0; i < id; i++)
          ha_recall_queue.push_back(slice_line(base + 40'h9000, i, 0));
        ha_recall_queue.push_back(x);
        hold_start = cycle;
        while ((ha_recalls.size() > 0 || ha_recall_queue.size() > 0) && cycle - hold_start < 300)
          cycles(1);
        if (ha_recalls.size() > 0 || ha_recall_queue.size() > 0)
          model.fail($sformatf("recall %0d of line %h in slice %0d waits for the older claim of line %h in its stream",
                               id, x, slice, y));
        ha_hold_line.delete(y);
        drain("withdraw under each recall ID");
      end

    withdraw_full_table(base + 40'h10000);

    // withdraw racing the commit: recall of a lone hit at each offset
    x = base + 40'd200;
    for (int offset = 0; offset < 14; offset++) begin
      own_line(x, 2);
      send(2, x, random.line_data(), offset % 2 ? '1 : random.byte_enables());
      send(2, x + 40'd1, random.line_data(), '1);
      cycles(offset);
      ha_recall_queue.push_back(x);
      drain($sformatf("withdraw race at offset %0d", offset));
    end

    // four recalls in a row, so that every recall ID reaches every slice
    for (int slice = 0; slice < 8; slice++)
      own_line(slice_line(base + 40'h4000, slice, 3), slice % 4);
    for (int round = 0; round < 8; round++) begin
      for (int id = 0; id < RECALL_POOL; id++)
        ha_recall_queue.push_back(slice_line(base + 40'h4000, (round + id) % 8, 3));
      drain("recall IDs across slices");
    end

    // random recalls in traffic
    for (int i = 0; i < 48; i++)
      pool.push_back(base + 40'(256 + i * 7));
    ha_grant_max = 12;
    ha_recall_per_mille = 40;
    rc_idle_per_mille = 200;
    llc_delay_max = 10;
    random_traffic(2500, pool, 8, 200, 400, 60);
    drain("random recalls");
    ha_recall_per_mille = 0;
  endtask

  task automatic one_way_classes();
    ring_write(REG_CLASS_MAP_LO, 16'haa55);
    ring_write(REG_WAY_MASK + 1, 16'h0001);
    ring_write(REG_WAY_MASK + 2, 16'h0002);
    ring_write(REG_CLAIM_LIMIT + 1, 16'h0001);
    ring_write(REG_CLAIM_LIMIT + 2, 16'h0001);
    ring_settle();
  endtask

  task automatic test_one_way();
    bit [39:0] base;
    bit [39:0] l;
    bit [39:0] l2;
    bit [39:0] l3;
    longint recall_at;
    bit [39:0] pool[$];
    base = random_line() & ~40'h7ff;
    one_way_classes();
    slice_claim_limit = 2;

    // a write parked behind a pending push of a line that is then recalled, while younger writes of its
    // stream and of another stream miss in its set (streams 0 to 3 use way 0, streams 4 to 7 way 1)
    for (int offset = 0; offset < 24; offset++) begin
      l = slice_line(base + 40'(offset * 2048), offset % 8, offset % 32);
      l2 = set_neighbour(l, 1);
      l3 = set_neighbour(l, 2);
      own_line(l, 0);
      send_full(0, l);
      send(4, l, random.line_data(), offset % 2 ? '1 : random.byte_enables());
      send_full(4, l2);
      send(5, l3, random.line_data(), offset % 3 ? '1 : random.byte_enables());
      cycles(offset);
      recall_at = cycle;
      ha_recall_queue.push_back(l);
      drain($sformatf("parked write on a recalled line, offset %0d", offset));
      if (ha_claim_cycle[l] > recall_at && ha_claim_cycle[l3] > recall_at && ha_claim_cycle[l3] < ha_claim_cycle[l])
        model.fail($sformatf("line %h of stream 5 claimed before the older write of line %h that was parked in its set",
                             l3, l));
    end

    // a one-way class evicts its own line, and a line outside a new mask still hits
    l = slice_line(base + 40'h20000, 5, 9);
    l2 = set_neighbour(l, 1);
    own_line(l, 0);
    own_line(l2, 0);
    claims_before = claims;
    own_line(l, 0);
    if (claims != claims_before + 1)
      model.fail($sformatf("%0d claims for a line that its one-way class had evicted, expected 1",
                           claims - claims_before));
    ring_write(REG_WAY_MASK + 1, 16'h0004);
    ring_settle();
    claims_before = claims;
    own_line(l, 0);
    own_line(l2, 0);
    own_line(l, 0);
    if (claims != claims_before + 1)
      model.fail($sformatf("%0d claims after a mask change, expected 1 for the line that missed",
                           claims - claims_before));
    ring_write(REG_WAY_MASK + 1, 16'h0001);
    ring_settle();

    // one set of one slice, many lines, both classes, recalls
    l = slice_line(base + 40'h40000, 3, 7);
    for (int i = 0; i < 6; i++)
      pool.push_back(set_neighbour(l, i));
    l = slice_line(base + 40'h80000, 3, 8);
    for (int i = 0; i < 6; i++)
      pool.push_back(set_neighbour(l, i));
    ha_grant_max = 10;
    ha_recall_per_mille = 20;
    random_traffic(1200, pool, 8, 150, 300, 50);
    drain("one-way classes");
    ha_recall_per_mille = 0;
    slice_claim_limit = 0;
  endtask

  task automatic test_config();
    bit [39:0] pool[$];
    bit [39:0] base;
    base = random_line() & ~40'h7ff;
    for (int i = 0; i < 24; i++)
      pool.push_back(slice_line(base, i % 2, i / 2));
    for (int i = 0; i < 24; i++)
      pool.push_back(random_line());
    ha_grant_max = 10;
    ha_recall_per_mille = 5;
    llc_delay_max = 6;

    // register access rules
    expect_register(REG_WAY_MASK, 16'h00ff, "reset value");
    expect_register(REG_CLAIM_LIMIT + 3, 16'h0008, "reset value");
    expect_register(8'h0b, 16'h0000, "unused address");
    expect_register(8'h7f, 16'h0000, "unused address");
    ring_queue.push_back({1'b0, node_id + 3'd1, 1'b1, 3'b101, 8'(REG_WAY_MASK), 16'h0003});
    ring_queue.push_back({1'b1, node_id, 1'b1, 3'b010, 8'(REG_WAY_MASK), 16'h0005});
    ring_queue.push_back({1'b1, node_id, 1'b0, 3'b010, 8'(REG_WAY_MASK), 16'h1234});
    ring_queue.push_back({1'b0, node_id + 3'd2, 1'b0, 3'b111, 8'(REG_CLAIM_LIMIT), 16'h4321});
    ring_write(REG_STATUS, 16'hffff);
    ring_write(REG_STRAY_GRANT, 16'h1234);
    ring_write(8'h0c, 16'h5555);
    expect_register(REG_WAY_MASK, 16'h00ff, "write to another node");
    expect_register(8'h0c, 16'h0000, "write to an unused address");
    check_status("writes to read-only registers");

    // masks, limits and maps changed in traffic
    for (int round = 0; round < 16; round++) begin
      fork
        random_traffic(150, pool, 16, 100, 300, 50);
        begin
          for (int change = 0; change < 3; change++) begin
            cycles(random.range(5, 60));
            case (random.range(0, 3))
              0: ring_write(8'(REG_WAY_MASK + random.range(0, 3)),
                            random.chance(250) ? 16'h0000 : 16'(random.next() & 32'hff));
              1: ring_write(8'(REG_CLAIM_LIMIT + random.range(0, 3)), 16'(random.range(0, 15)));
              2: ring_write(8'(REG_CLASS_MAP_LO + random.range(0, 1)), 16'(random.next()));
              default: begin
                ring_write(8'(REG_WAY_MASK + random.range(0, 3)), 16'(1 << random.range(0, 7)));
                ring_write(8'(REG_CLAIM_LIMIT + random.range(0, 3)), 16'h0001);
              end
            endcase
          end
        end
      join
      ring_idle();
    end
    drain("configuration changes");

    // both zero values, then claim limit one with a map change in traffic
    ring_write(REG_WAY_MASK + 2, 16'h0000);
    ring_write(REG_CLAIM_LIMIT + 1, 16'h0000);
    ring_write(REG_CLASS_MAP_LO, 16'h5555);
    ring_write(REG_CLASS_MAP_HI, 16'haaaa);
    ring_settle();
    random_traffic(300, pool, 16, 100, 300, 50);
    drain("zero mask and limit");
    check_status("zero mask and limit");
    for (int c = 0; c < 4; c++)
      ring_write(8'(REG_CLAIM_LIMIT + c), 16'h0001);
    ring_settle();
    fork
      random_traffic(400, pool, 16, 100, 300, 50);
      begin
        for (int change = 0; change < 6; change++) begin
          cycles(random.range(20, 80));
          ring_write(8'(REG_CLASS_MAP_LO + change % 2), 16'(random.next()));
        end
      end
    join
    drain("map change with claim limit one");
  endtask

  task automatic test_errors();
    bit [39:0] base;
    bit [39:0] a;
    bit [39:0] b;
    bit [39:0] c;
    int slice;
    int first;
    base = random_line() & ~40'h7ff;
    model.strict_whole = 1;

    // parity flip on a full line of every slice, kept through a merge, cleared by a write of byte 0
    first = random.range(0, 7);
    for (int round = 0; round < 8; round++) begin
      slice = (first + round) % 8;
      a = slice_line(base + 40'(round * 4096), slice, 1);
      b = slice_line(base + 40'(round * 4096), slice, 2);
      c = slice_line(base + 40'(round * 4096), slice, 3);
      own_line(a);
      ring_write(REG_PARITY, 16'(1 << slice));
      ring_settle();
      cycles(20);
      send(0, b, random.line_data(), '1, 0, 1);
      drain("parity flip");
      expect_register(REG_PARITY, 16'h0000, "parity arm after delivery");
      send(0, b, random.line_data(), ~64'h1);
      drain("merge keeps the flipped parity");
      send(1, b, random.line_data(), 64'h0000_0000_0000_00f0);
      drain("merge keeps the flipped parity");
      send(1, b, random.line_data(), 64'h0000_0000_0000_0003);
      drain("write of byte 0 replaces the parity");
      send(1, b, random.line_data(), 64'h0000_0000_ffff_0000);
      drain("clean line after the repair");

      // a partial miss writes good parity for the bytes it did not receive
      send(2, c, random.line_data(), 64'h0000_0000_0000_ff00);
      send(2, c, random.line_data(), 64'h00ff_0000_0000_0000);
      send(2, c, random.line_data(), '1);
      send(3, c, random.line_data(), 64'h0f00_0000_0000_0000);
      drain("partial miss parity");
      send(0, a, random.line_data(), 64'h0000_0000_0000_0f00);
      drain("untouched line");
      check_status("parity error");
    end

    // a mesh reset after the flip neither keeps the error nor arms the flip again
    mesh_reset();
    wait_credits("mesh reset after parity");
    send(0, slice_line(base + 40'h10000, slice, 4), random.line_data(), '1);
    send(0, slice_line(base + 40'h10000, slice, 5), random.line_data(), '1);
    drain("after the mesh reset");
    expect_register(REG_PARITY, 16'h0000, "parity arm after a mesh reset");
    check_status("after the mesh reset");

    // A mesh reset at each offset from the arm's arrival at the node. The image that holds the arm leaves on
    // the next ring edge and reaches the mesh before or during the reset, so no write after it may be flipped.
    for (int offset = 0; offset < 42; offset += 3) begin
      slice = random.range(0, 7);
      ring_write_arrived(REG_PARITY, 16'(1 << slice));
      while (cycle - ring_arrival_cycle < offset)
        cycles(1);
      mesh_reset();
      wait_credits("arm across a mesh reset");
      for (int i = 0; i < 3; i++)
        send(i, slice_line(base + 40'h20000 + 40'(offset * 64), slice, i), random.line_data(), '1);
      drain($sformatf("arm across a mesh reset at offset %0d", offset));
      expect_register(REG_PARITY, 16'h0000, "arm across a mesh reset");
    end
    check_status("arms across mesh resets");

    // port protocol errors
    for (int i = 0; i < 5; i++)
      send(i, base + 40'(300 + i), random.line_data(), '1, 6'(random.range(1, 63)));
    send(5, base + 40'd320, random.line_data(), '1);
    send(5, base + 40'd321, random.line_data(), '1, 6'h20);
    send(5, base + 40'd322, random.line_data(), 64'h00ff);
    drain("misaligned writes");
    llc_extra = 2;
    ha_extra = 3;
    cycles(40);
    ha_stray = 2;
    cycles(40);
    ha_hold_all = 1;
    for (int i = 0; i < RC_POOL; i++)
      send_full(i % 4, base + 40'(400 + i));
    cycles(60);
    rc_no_credit_writes = 7;
    cycles(60);
    ha_hold_all = 0;
    drain("protocol errors");
    for (int i = 0; i < 20; i++)
      send(i % 6, base + 40'(500 + i), random.line_data(), random.byte_enables());
    drain("traffic after protocol errors");
    check_status("protocol errors");
  endtask

  // Traffic that runs in the background of the reset tests.
  bit        background_on;
  bit [39:0] background_pool[$];

  task automatic background();
    while (background_on) begin
      if (rc_queue.size() < 4 && rst_n)
        random_traffic(4, background_pool, 16, 100, 300, 60);
      cycles(1);
    end
  endtask

  task automatic stop_background(string where);
    background_on = 0;
    cycles(2);
    drain(where);
  endtask

  task automatic test_reset();
    bit [39:0] base;
    bit [39:0] line;
    bit [15:0] map;
    base = random_line() & ~40'h7ff;
    for (int i = 0; i < 40; i++)
      background_pool.push_back(base + 40'(i * 3));
    ha_grant_max = 8;
    ha_recall_per_mille = 5;

    // configuration that a reset must keep
    ring_write(REG_CLASS_MAP_LO, 16'h1be4);
    ring_write(REG_CLASS_MAP_HI, 16'he41b);
    ring_write(REG_WAY_MASK + 3, 16'h000f);
    ring_settle();

    // first accesses after the start: recall at the first counting edge and a write with the first credit
    mesh_reset(0, base + 40'h700);
    wait_credits("first counting edge");
    drain("recall at the first counting edge");
    expect_register(REG_CLASS_MAP_LO, 16'h1be4, "ring register kept by a mesh reset");

    // mesh reset alone in mid-traffic, with a grant held across it
    for (int round = 0; round < 4; round++) begin
      background_on = 1;
      fork
        background();
      join_none
      cycles(random.range(30, 300));
      line = base + 40'h400 + 40'(round);
      ha_hold_line[line] = 1;
      send_full(1, line);
      cycles(40);
      ha_stale_delay = random.range(0, 20);
      rc_queue.delete();
      mesh_reset(round % 2);
      ha_hold_line.delete(line);
      send_full(round % 16, base + 40'h500 + 40'(round));
      wait_credits("mesh reset in traffic");
      stop_background("mesh reset in traffic");
      check_status("mesh reset in traffic");
    end
    ha_stale_delay = 0;

    // ring reset alone in mid-traffic
    for (int round = 0; round < 3; round++) begin
      background_on = 1;
      fork
        background();
      join_none
      cycles(random.range(30, 300));
      ring_reset(round % 2, 1);
      ring_settle();
      stop_background("ring reset in traffic");
      expect_register(REG_CLASS_MAP_LO, 16'h0000, "ring register after a ring reset");
      expect_register(REG_WAY_MASK + 3, 16'h00ff, "ring register after a ring reset");
      ring_write(REG_CLASS_MAP_LO, 16'h1be4);
      ring_write(REG_CLASS_MAP_HI, 16'he41b);
      ring_settle();
    end

    // both resets together in mid-traffic
    for (int round = 0; round < 3; round++) begin
      background_on = 1;
      fork
        background();
      join_none
      cycles(random.range(30, 300));
      rc_queue.delete();
      both_resets(round % 2);
      wait_credits("both resets");
      stop_background("both resets in traffic");
      expect_register(REG_CLASS_MAP_HI, 16'h0000, "ring register after both resets");
      ring_write(REG_CLASS_MAP_LO, 16'h1be4);
      ring_settle();
      check_status("both resets in traffic");
    end

    // pulses one edge early are ignored: no credit beyond either pool, no stray grant, no acknowledge
    early_pulses = 1;
    mesh_reset();
    wait_credits("pulses before the first counting edge");
    for (int i = 0; i < 20; i++)
      send_full(i % 4, base + 40'h800 + 40'(i));
    drain("pulses before the first counting edge");
    llc_starve = 1;
    for (int i = 0; i < 20; i++)
      send_full(i % 4, base + 40'h800 + 40'(i));
    cycles(300);
    llc_starve = 0;
    drain("LLC credit before the first counting edge");
    ha_starve = 1;
    for (int i = 0; i < 10; i++)
      send_full(i % 4, base + 40'h820 + 40'(i));
    cycles(300);
    ha_starve = 0;
    drain("claim credit before the first counting edge");
    check_status("pulses before the first counting edge");

    // markers and a write in the first cycles after a mesh reset
    for (int round = 0; round < 4; round++) begin
      mesh_reset();
      case (round)
        0: send(3, base + 40'h680, random.line_data(), '0);
        1: send(3, base + 40'h681, random.line_data(), '1, 6'h08);
        2: begin
          send(3, base + 40'h682, random.line_data(), '0);
          send(4, base + 40'h683, random.line_data(), '0);
          send(3, base + 40'h684, random.line_data(), '1);
        end
        default: begin
          send(5, base + 40'h685, random.line_data(), '1);
          for (int i = 0; i < 9; i++)
            send(6, base + 40'h686, random.line_data(), '0);
        end
      endcase
      drain($sformatf("first writes after a mesh reset, case %0d", round));
    end
    check_status("first writes after a mesh reset");

    // a class map that lands while rst_n is low reaches the writes sent on the first credits
    for (int round = 0; round < 4; round++) begin
      for (int s = 0; s < 8; s++)
        map[2*s +: 2] = 2'(random.range(1, 3));
      ring_idle();
      ring_write(REG_CLASS_MAP_LO, map);
      while (ring_queue.size() > 0)
        @(negedge ring_clk);
      mesh_reset();
      for (int s = 0; s < 8; s++)
        send(s, base + 40'h980 + 40'(8 * round + s), random.line_data(), '1);
      wait_credits("map written in a mesh reset");
      drain("map written in a mesh reset");
    end
    expect_register(REG_CLASS_MAP_LO, map, "map written in a mesh reset");

    // the mesh side waits for its image while the ring stays in reset well past the tag clear
    for (int round = 0; round < 2; round++) begin
      assert_point(1);
      fork
        begin
          ring_rst_n = 1'b0;
          model.ring_reset_begin();
          #(ring_period_ns * (10 + 2 * round));
          ring_rst_n = 1'b1;
          ring_release_ns = $realtime;
        end
        begin
          #(ring_period_ns * 0.5);
          mesh_low(0, 0);
        end
      join
      for (int s = 0; s < 4; s++)
        send(s, base + 40'h9a0 + 40'(4 * round + s), random.line_data(), '1);
      wait_credits("ring held in reset");
      drain("ring held in reset");
    end
    ring_write(REG_CLASS_MAP_LO, 16'h1be4);
    ring_settle();

    // recalls outstanding at a mesh reset are dropped, and all four credits are used at the first counting edge
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < RECALL_POOL; i++)
        own_line(base + 40'h9c0 + 40'(i));
      for (int i = 0; i < RECALL_POOL; i++)
        ha_recall_queue.push_back(base + 40'h9c0 + 40'(i));
      cycles(round + 1);
      for (int i = 0; i < RECALL_POOL; i++)
        reset_recalls.push_back(base + 40'h9c0 + 40'(i + round));
      mesh_reset();
      wait_credits("recall credits after a mesh reset");
      drain("recall credits after a mesh reset");
    end

    // mesh reset with a claim open and its grant delayed past the first counting edge
    line = base + 40'h600;
    ha_hold_line[line] = 1;
    send_full(2, line);
    cycles(40);
    ha_stale_delay = 30;
    mesh_reset();
    ha_hold_line.delete(line);
    wait_credits("grant delayed across a mesh reset");
    send_full(2, line);
    send_full(3, line + 40'd1);
    drain("grant delayed across a mesh reset");
    check_status("grant delayed across a mesh reset");
    ha_stale_delay = 0;
  endtask

  // SLICE SCENARIOS

  int pending_entries;

  task automatic wait_claim(bit [39:0] line, string where);
    int guard;
    guard = 0;
    while (!claim_open(line) && guard < 400) begin
      cycles(1);
      guard++;
    end
    if (!claim_open(line))
      model.fail($sformatf("%s: no claim request for line %h", where, line));
  endtask

  function automatic bit claimed_since(bit [39:0] line, longint since);
    return ha_claim_cycle.exists(line) && ha_claim_cycle[line] >= since;
  endfunction

  task automatic wait_claimed(bit [39:0] line, longint since, string where);
    int guard;
    guard = 0;
    while (!claimed_since(line, since) && guard < 400) begin
      cycles(1);
      guard++;
    end
    if (!claimed_since(line, since))
      model.fail($sformatf("%s: no claim request for line %h", where, line));
  endtask

  task automatic wait_committed(bit [39:0] line, string where);
    int guard;
    guard = 0;
    while ((rc_queue.size() > 0 || model.has_write(line)) && guard < 600) begin
      cycles(1);
      guard++;
    end
    if (rc_queue.size() > 0 || model.has_write(line))
      model.fail($sformatf("%s: write to line %h not committed after %0d cycles", where, line, guard));
  endtask

  // Class-2 misses park behind a held claim until a hit queued behind them stalls, which happens once the
  // slice has no pending-write entry left. The count sizes the reserved-way scenario.
  task automatic measure_pending(bit [39:0] base);
    bit [39:0] held;
    bit [39:0] hit;
    int guard;
    hit = slice_line(base, 0, 1);
    own_line(hit, 0);
    held = slice_line(base, 0, 2);
    ha_hold_line[held] = 1;
    send_full(8, held);
    wait_claim(held, "pending entries");
    pending_entries = 0;
    for (int i = 0; i < 10; i++) begin
      send_full(9, slice_line(base, 0, 3 + i));
      send_full(0, hit);
      guard = 0;
      while ((rc_queue.size() > 0 || model.has_write(hit)) && guard < 80) begin
        cycles(1);
        guard++;
      end
      if (rc_queue.size() > 0 || model.has_write(hit))
        break;
      pending_entries++;
    end
    pending_entries++;
    if (verbose)
      $display("cycle %0d: %0d pending-write entries", cycle, pending_entries);
    ha_hold_line.delete(held);
    drain("pending entries");
  endtask

  // Ten hits wait for LLC credits, so that every clean queue entry of the slice holds a ready write
  task automatic fill_clean(bit [39:0] base, int slice);
    bit [39:0] lines[10];
    int count;
    int guard;
    foreach (lines[i]) begin
      lines[i] = slice_line(base, slice, i);
      send_full(i % 4, lines[i]);
    end
    drain("clean queue warm-up");
    for (int round = 0; round < 3; round++) begin
      guard = 0;
      while (llc_returns.size() > 0 && guard < 100) begin
        cycles(1);
        guard++;
      end
      llc_starve = 1;
      count = llc_given - llc_used;
      for (int i = 0; i < count; i++)
        send_full(i % 4, lines[i % 10]);
      drain("LLC pool emptied");
      foreach (lines[i])
        send(i % 4, lines[i], random.line_data(), i % 3 == 1 ? random.byte_enables() : '1);
      cycles(60 + round);
      if (model.pending_count() != 10 || rc_credits != 0)
        model.fail($sformatf("slice %0d: %0d of 10 writes committed with the LLC pool empty", slice,
                             10 - model.pending_count()));
      llc_starve = 0;
      drain($sformatf("clean queue of slice %0d", slice));
    end
  endtask

  // Ten misses with their grants held fill the claim table, and the last two park for a claim slot. Each
  // pass places a class-1 and a class-2 claim at other table entries among claims of classes 0 and 3.
  task automatic fill_claims(bit [39:0] base, int slice);
    bit [39:0] line;
    int        stream;
    for (int pass = 0; pass < 4; pass++) begin
      ha_hold_all = 1;
      for (int i = 0; i < 10; i++) begin
        line = set_neighbour(slice_line(base, slice, 12 + i % 8), i / 8 + 2 * pass);
        if (i == 2 * pass)
          stream = 4;
        else if (i == 2 * pass + 1)
          stream = 8;
        else
          stream = (i + pass) % 2 ? 12 + i % 4 : i % 4;
        send_full(stream, line);
      end
      cycles(100);
      ha_hold_all = 0;
      drain($sformatf("claim table of slice %0d", slice));
    end
  endtask

  // A same-line burst of class 1 on an owned line commits while the one claim that class 1 may open in
  // the slice is held, first alone and then with another class-1 miss parked for the claim slot.
  task automatic held_claim_progress(bit [39:0] base, int slice);
    bit [39:0] held;
    bit [39:0] owned;
    int guard;
    owned = slice_line(base, slice, 21);
    own_line(owned, 6);
    for (int phase = 0; phase < 2; phase++) begin
      held = set_neighbour(slice_line(base, slice, 20), phase);
      ha_hold_line[held] = 1;
      send_full(4, held);
      wait_claim(held, "held claim");
      if (phase == 1) begin
        send_full(5, slice_line(base, slice, 22));
        cycles(20);
      end
      for (int i = 0; i < 16; i++)
        send(6 + i % 2, owned, random.line_data(), i % 3 == 1 ? random.byte_enables() : '1);
      guard = 0;
      while ((rc_queue.size() > 0 || model.pending_count() > phase + 1) && guard < 1500) begin
        cycles(1);
        guard++;
      end
      if (rc_queue.size() > 0 || model.pending_count() > phase + 1)
        model.fail($sformatf("slice %0d: writes to the owned line %h stalled while the claim of line %h in their class was held",
                             slice, owned, held));
      ha_hold_line.delete(held);
      drain($sformatf("held claim in slice %0d", slice));
    end
  endtask

  // Class-2 misses park for the claim slot with way 0 reserved and replay one at a time. While each
  // replayed claim is held, a write to the line that way 0 held before must miss, or it would overwrite
  // the claimed line's data.
  task automatic reserved_ways(bit [39:0] base, int slice);
    string     where;
    bit [39:0] old_lines[9];
    bit [39:0] fresh[9];
    bit        waiting[9];
    int        parked;
    int        next;
    int        current;
    int        guard;
    where = $sformatf("reserved ways of slice %0d", slice);
    foreach (old_lines[i]) begin
      old_lines[i] = slice_line(base, slice, 23 + i);
      fresh[i] = set_neighbour(old_lines[i], 1);
      send_full(8, old_lines[i]);
    end
    drain("reserved ways warm-up");
    parked = pending_entries < 1 ? 1 : (pending_entries > 8 ? 8 : pending_entries);
    foreach (fresh[i])
      ha_hold_line[fresh[i]] = 1;
    send_full(9, fresh[0]);
    wait_claim(fresh[0], where);
    send_full(12, old_lines[0]);
    wait_committed(old_lines[0], where);
    for (next = 1; next <= parked && next < 9; next++) begin
      send_full(9 + next % 3, fresh[next]);
      waiting[next] = 1;
    end
    cycles(20);

    current = 0;
    repeat (8) begin
      ha_hold_line.delete(fresh[current]);
      current = -1;
      guard = 0;
      while (current < 0 && guard < 400) begin
        cycles(1);
        guard++;
        foreach (waiting[j])
          if (waiting[j] && claim_open(fresh[j]))
            current = j;
      end
      if (current < 0) begin
        model.fail($sformatf("%s: no parked write claimed its line after a claim slot came free", where));
        break;
      end
      waiting[current] = 0;
      send_full(12 + current % 4, old_lines[current]);
      wait_committed(old_lines[current], where);
      if (next < 9) begin
        send_full(9 + next % 3, fresh[next]);
        waiting[next] = 1;
        next++;
      end
    end
    foreach (fresh[i])
      ha_hold_line.delete(fresh[i]);
    drain(where);
  endtask

  // A class-2 miss parks for way 0 while the line there waits for its grant, with older writes parked in
  // the entries below it. After that line's push it replays into way 0, so the old line must then miss.
  task automatic way_wait(bit [39:0] base, int slice);
    string     where;
    bit [39:0] held;
    bit [39:0] old_line;
    bit [39:0] line;
    int        last;
    where = $sformatf("way wait in slice %0d", slice);
    last = pending_entries > 7 ? 6 : pending_entries - 1;
    for (int entry = 0; entry <= last; entry++) begin
      held = slice_line(base, slice, 2 + entry);
      old_line = slice_line(base, slice, 24 + entry);
      line = set_neighbour(old_line, 1);
      ha_hold_line[held] = 1;
      ha_hold_line[old_line] = 1;
      ha_hold_line[line] = 1;
      send_full(0, held);
      wait_claim(held, where);
      for (int i = 0; i < entry; i++)
        send_full(1 + i % 3, held);
      send_full(8, old_line);
      wait_claim(old_line, where);
      send_full(9, line);
      cycles(20);
      ha_hold_line.delete(old_line);
      wait_claim(line, where);
      send_full(12, old_line);
      wait_committed(old_line, where);
      ha_hold_line.delete(line);
      ha_hold_line.delete(held);
      drain(where);
    end
  endtask

  // A withdrawn class-1 write waits for the claim slot that a held class-1 claim takes. That claim and a
  // class-0 claim are then granted a few cycles apart, so that the reclaim meets a grant at the issue.
  task automatic reclaim_meets_grant(bit [39:0] base, int slice);
    string     where;
    bit [39:0] line;
    bit [39:0] first;
    bit [39:0] other;
    longint    start;
    where = $sformatf("reclaim and grant in slice %0d", slice);
    ha_grant_min = 8;
    ha_grant_max = 8;
    for (int delay = 0; delay < 4; delay++) begin
      line = slice_line(base, slice, 4 * delay);
      first = slice_line(base, slice, 4 * delay + 1);
      other = slice_line(base, slice, 4 * delay + 2);
      own_line(line, 5);
      ha_hold_line[first] = 1;
      ha_hold_line[other] = 1;
      send_full(4, first);
      wait_claim(first, where);
      send_full(0, other);
      wait_claim(other, where);
      send_full(4, line);
      cycles(30);
      start = cycle;
      ha_recall_queue.push_back(line);
      while ((ha_recalls.size() > 0 || ha_recall_queue.size() > 0) && cycle - start < 300)
        cycles(1);
      if (ha_recalls.size() > 0 || ha_recall_queue.size() > 0)
        model.fail($sformatf("%s: recall of line %h waits for the older claim of line %h in its stream", where, line,
                             first));
      ha_hold_line.delete(first);
      cycles(delay);
      ha_hold_line.delete(other);
      drain(where);
      if (!ha_claim_cycle.exists(line) || ha_claim_cycle[line] < start)
        model.fail($sformatf("%s: line %h was not claimed again after its recall", where, line));
    end
    ha_grant_min = 0;
    ha_grant_max = 0;
  endtask

  // Eight hits wait behind a held claim of their stream in clean entries 1 to 8, and a lone hit in entry 9
  // commits at once. Its line is recalled at a range of offsets, some of which find the push still to leave.
  task automatic recall_after_commit(bit [39:0] base, bit [39:0] owned_base, int slice);
    string     where;
    bit [39:0] held;
    bit [39:0] targets[12];
    int        guard;
    where = $sformatf("recall after a commit in slice %0d", slice);
    foreach (targets[k]) begin
      targets[k] = slice_line(base, slice, 16 + k);
      send_full(2, targets[k]);
    end
    drain(where);
    held = slice_line(base, slice, 28);
    ha_hold_line[held] = 1;
    send_full(0, held);
    wait_claim(held, where);
    for (int i = 0; i < 8; i++)
      send_full(0, slice_line(owned_base, slice, i));
    cycles(30);
    foreach (targets[offset]) begin
      send(1, targets[offset], random.line_data(), offset % 3 ? '1 : random.byte_enables());
      cycles(offset);
      ha_recall_queue.push_back(targets[offset]);
      guard = 0;
      while ((ha_recalls.size() > 0 || ha_recall_queue.size() > 0 || rc_queue.size() > 0 ||
              model.has_write(targets[offset])) && guard < 400) begin
        cycles(1);
        guard++;
      end
      if (guard >= 400)
        model.fail($sformatf("%s: write or recall of line %h not done after %0d cycles", where, targets[offset], guard));
      cycles(8);
    end
    ha_hold_line.delete(held);
    drain(where);
  endtask

  // Lone hits beside writes parked for a way and a claim slot find the slice idle, so each returns its
  // credit after exactly the owned path. The growing gaps move each arrival to another cycle.
  task automatic lone_hits(bit [39:0] hits[10], string where);
    int held;
    int guard;
    guard = 0;
    while ((rc_queue.size() > 0 || credit_pipe != 0) && guard < 200) begin
      cycles(1);
      guard++;
    end
    cycles(PUSH_DELAY + 2);
    held = rc_sent - rc_received + RC_POOL;
    for (int gap = 0; gap < 6; gap++) begin
      cycles(gap);
      probe_latency = -1;
      probe_credit = rc_received + 1;
      send_full(gap % 4, hits[gap]);
      guard = 0;
      while (probe_latency < 0 && guard < 40) begin
        cycles(1);
        guard++;
      end
      probe_credit = -1;
      if (probe_latency != OWNED_PATH_CYCLES)
        model.fail($sformatf("%s: lone hit to line %h returned its credit after %0d cycles with %0d writes held, the owned path takes %0d",
                             where, hits[gap], probe_latency, held, OWNED_PATH_CYCLES));
      cycles(PUSH_DELAY + 4);
    end
  endtask

  // A parked write that waits for a way or a claim slot takes no issue slot, so hits in other sets keep
  // the slice at one write a pair. Class-1 writes parked behind a held claim fill the entries below, so
  // that over the eight rounds the write parked for a way sits in every entry, and so does the one
  // parked for a claim slot. The fillers drain before the hits start, and three writes stay held.
  task automatic parked_writes_idle(bit [39:0] base, int slice);
    string     where;
    bit [39:0] hits[10];
    bit [39:0] region;
    bit [39:0] first;
    bit [39:0] blocker;
    bit [39:0] way_write;
    bit [39:0] claim_write;
    bit [39:0] fillers[$];
    longint    start;
    int        guard;
    real       rate;
    where = $sformatf("parked writes in slice %0d", slice);
    foreach (hits[i]) begin
      hits[i] = slice_line(base, slice, i);
      send_full(i % 4, hits[i]);
    end
    drain(where);
    region = base ^ 40'h500000;
    for (int round = 0; round < 8; round++) begin
      first = set_neighbour(slice_line(region, slice, 26), round);
      blocker = set_neighbour(slice_line(region, slice, 24), 2 * round);
      way_write = set_neighbour(slice_line(region, slice, 24), 2 * round + 1);
      claim_write = set_neighbour(slice_line(region, slice, 25), round);
      fillers.delete();
      for (int i = 0; i < round; i++)
        fillers.push_back(set_neighbour(slice_line(region, slice, i < 5 ? 27 + i : 5 + i), round));

      // held claims of classes 1 and 2, then the parked writes in entry order
      start = cycle;
      ha_hold_line[first] = 1;
      ha_hold_line[blocker] = 1;
      send_full(4, first);
      wait_claim(first, where);
      send_full(8, blocker);
      wait_claim(blocker, where);
      foreach (fillers[i])
        send_full(5 + i % 3, fillers[i]);
      send_full(9, way_write);
      if (round < 7)
        send_full(10, claim_write);
      cycles(20);
      ha_hold_line.delete(first);
      wait_committed(first, where);
      foreach (fillers[i])
        wait_committed(fillers[i], where);
      // with the way write in entry 7, the claim-slot write takes entry 0 once the fillers have left
      if (round == 7) begin
        send_full(10, claim_write);
        cycles(20);
      end
      if (claimed_since(way_write, start) || claimed_since(claim_write, start))
        model.fail($sformatf("%s: a class-2 write claimed while its way or claim slot was held", where));

      // hits to owned lines of other sets
      meter_start(8);
      for (int i = 0; i < 48; i++)
        send_full(i % 4, hits[i % 10]);
      guard = 0;
      while ((rc_queue.size() > 0 || model.pending_count() > 3) && guard < 600) begin
        cycles(1);
        guard++;
      end
      rate = meter_rate();
      if (rate < 49.95)
        model.fail($sformatf("%s, round %0d: hits run at %.1f%% beside writes parked for a way and a claim slot, the slice takes one a pair",
                             where, round, rate));
      lone_hits(hits, $sformatf("%s, round %0d", where, round));
      ha_hold_line.delete(blocker);
      drain(where);
    end
  endtask

  // A partial hit right behind hits at the slice's full rate, so that its merge meets their data writes
  task automatic partial_behind_full(bit [39:0] base, int slice);
    bit [39:0] target;
    target = slice_line(base, slice, 10);
    own_line(target, 0);
    for (int run = 0; run < 8; run++) begin
      for (int i = 0; i < run; i++)
        send_full(i % 4, slice_line(base, slice, i));
      send(run % 4, target, random.line_data(), random.byte_enables());
      send_full((run + 1) % 4, slice_line(base, slice, 9));
      drain($sformatf("partial hit behind %0d full hits in slice %0d", run, slice));
    end
  endtask

  // Partial hits of other classes change the class of a whole line but leave it whole
  task automatic whole_across_classes(bit [39:0] base, int slice);
    bit [39:0] line;
    line = slice_line(base, slice, 11);
    send_full(0, line);
    send(12, line, random.line_data(), random.byte_enables());
    send(1, line, random.line_data(), random.byte_enables());
    send(13, line, random.line_data(), random.byte_enables());
    send(2, line, random.line_data(), random.byte_enables());
    drain($sformatf("whole line across classes in slice %0d", slice));
  endtask

  // A class-2 miss parks for a way while the line in way 0 of its set waits for a held grant. A mask that
  // adds one more way must wake it, so it claims before that grant. Every added way is tried in every
  // slice, four slices at a time to stay inside the posted pool.
  task automatic mask_wakes_parked(bit [39:0] base);
    string     where;
    bit [39:0] blockers[4];
    bit [39:0] parked[4];
    int        slice;
    longint    start;
    longint    restored;
    where = "mask change wakes a write parked for a way";
    ring_write(REG_CLAIM_LIMIT + 2, 16'h0002);
    ring_settle();
    for (int way = 1; way < 8; way++)
      for (int group = 0; group < 2; group++) begin
        start = cycle;
        for (int i = 0; i < 4; i++) begin
          slice = 4 * group + i;
          blockers[i] = set_neighbour(slice_line(base, slice, 6 + i), 2 * way);
          parked[i] = set_neighbour(slice_line(base, slice, 6 + i), 2 * way + 1);
          ha_hold_line[blockers[i]] = 1;
          send_full(8, blockers[i]);
        end
        foreach (blockers[i])
          wait_claim(blockers[i], where);
        foreach (parked[i])
          send_full(9, parked[i]);
        cycles(20);
        foreach (parked[i])
          if (claimed_since(parked[i], start))
            model.fail($sformatf("%s: line %h claimed while the one way of its class was busy", where, parked[i]));

        ring_write(REG_WAY_MASK + 2, 16'h0001 | 16'(1 << way));
        foreach (parked[i])
          wait_claimed(parked[i], start, $sformatf("%s, way %0d added", where, way));
        foreach (blockers[i])
          ha_hold_line.delete(blockers[i]);
        ring_write(REG_WAY_MASK + 2, 16'h0001);
        ring_idle();
        restored = cycle;
        drain(where);
        while (cycle < restored + model.settle_cycles)
          cycles(1);
      end
  endtask

  task automatic test_slices();
    bit [39:0] base;
    int first;
    int slice;
    base = random_line() & ~40'h7ff;

    // streams 4 to 7 in class 1 with one claim, 8 to 11 in class 2 on way 0 with one claim, 12 to 15 in class 3
    ring_write(REG_CLASS_MAP_LO, 16'h5500);
    ring_write(REG_CLASS_MAP_HI, 16'hffaa);
    ring_write(REG_WAY_MASK + 2, 16'h0001);
    ring_write(REG_CLAIM_LIMIT + 1, 16'h0001);
    ring_write(REG_CLAIM_LIMIT + 2, 16'h0001);
    ring_settle();
    model.strict_whole = 1;
    slice_claim_limit = 8;
    llc_delay_max = 6;

    measure_pending(base ^ 40'h100000);
    first = random.range(0, 7);
    for (int round = 0; round < 8; round++) begin
      slice = (first + round) % 8;
      fill_clean(base, slice);
      fill_claims(base, slice);
      held_claim_progress(base, slice);
      reserved_ways(base, slice);
      partial_behind_full(base, slice);
      whole_across_classes(base, slice);
      way_wait(base ^ 40'h200000, slice);
      reclaim_meets_grant(base ^ 40'h300000, slice);
      recall_after_commit(base ^ 40'h400000, base, slice);
      parked_writes_idle(base, slice);
    end
    mask_wakes_parked(base ^ 40'h600000);
  endtask

  task automatic ring_write_arrived(bit [7:0] address, bit [15:0] data);
    int target;
    ring_idle();
    target = ring_arrivals + 1;
    ring_write(address, data);
    while (ring_arrivals < target)
      cycles(1);
  endtask

  // Resets at every cycle of a transfer between the clocks.
  task automatic test_crossing();
    bit [39:0] base;
    int span;
    int step;
    int stream;
    base = random_line() & ~40'h7ff;
    span = int'(model.settle_cycles) + 4;
    step = 1;
    void'($value$plusargs("step=%d", step));

    // mesh reset during an image transfer: the reload must carry the new map
    for (int offset = 0; offset < span; offset += step) begin
      ring_write_arrived(REG_CLASS_MAP_LO, 16'(random.next()));
      while (cycle - ring_arrival_cycle < offset)
        cycles(1);
      mesh_reset();
      wait_credits("mesh reset in an image transfer");
      send(offset % 8, base + 40'(offset), random.line_data(), '1);
      drain("mesh reset in an image transfer");
    end

    // ring reset during an image transfer: the defaults must follow, then a new write must land
    for (int offset = 0; offset < span; offset += step) begin
      ring_write_arrived(REG_CLASS_MAP_LO, 16'(random.next()) | 16'h0001);
      while (cycle - ring_arrival_cycle < offset)
        cycles(1);
      ring_reset(0, 0, 1);
      ring_idle();
      cycles(int'(model.ring_reset_settle_cycles));
      send(0, base + 40'h100 + 40'(offset), random.line_data(), '1);
      drain("ring reset in an image transfer");
      expect_register(REG_CLASS_MAP_LO, 16'h0000, "ring reset in an image transfer");
      stream = random.range(0, 7);
      ring_write(REG_CLASS_MAP_LO, 16'(3 << (2 * stream)));
      ring_settle();
      send(stream, base + 40'h180 + 40'(offset), random.line_data(), '1);
      drain("register write after a ring reset");
    end

    // resets during a status transfer
    for (int offset = 0; offset < span; offset += 2 * step) begin
      ha_stray = 1;
      cycles(offset);
      if (offset % 4 == 0)
        mesh_reset();
      else
        ring_reset(0, 0, 1);
      wait_credits("reset in a status transfer");
      send(1, base + 40'h200 + 40'(offset), random.line_data(), '1);
      drain("reset in a status transfer");
      check_status("reset in a status transfer");
    end
  endtask

  // REWRITE OF A BURST

  // Full-line misses of one stream to new lines of one slice and set, sent one a cycle, must each take
  // a way that the burst has not used. Once every write has been pushed, the same lines hit.
  task automatic rewrite_burst(bit [39:0] base, int count);
    bit [39:0] lines[8];
    longint since;
    string missed;
    for (int i = 0; i < count; i++)
      lines[i] = set_neighbour(base, i);
    if (rc_credits < count)
      model.fail($sformatf("burst of %0d starts with %0d posted credits, so it cannot go one a cycle", count,
                           rc_credits));
    since = cycle;
    for (int i = 0; i < count; i++)
      send_full(0, lines[i]);
    drain("rewrite first pass");
    for (int i = 0; i < count; i++)
      if (!claimed_since(lines[i], since))
        model.fail($sformatf("burst of %0d: line %0d %h sent no claim in the first pass", count, i, lines[i]));
    since = cycle;
    for (int i = 0; i < count; i++)
      send_full(0, lines[i]);
    drain("rewrite second pass");
    missed = "";
    $display("burst of %0d in slice %0d set %0d, grant delay %0d: claims on the rewrite", count, slice_of(base),
             set_of(base), ha_grant_min);
    for (int i = 0; i < count; i++) begin
      $display("  line %0d %h: %s", i, lines[i], claimed_since(lines[i], since) ? "claimed" : "hit");
      if (claimed_since(lines[i], since))
        missed = $sformatf("%s %0d", missed, i);
    end
    if (missed != "")
      model.fail($sformatf("burst of %0d in slice %0d set %0d: lines%s claimed again on their rewrite", count,
                           slice_of(base), set_of(base), missed));
  endtask

  // A grant delay of 0 puts cl_gnt_valid in the cycle after the claim. Whether a freed way comes back
  // inside the burst depends on when its push leaves, so a few longer delays follow.
  task automatic test_rewrite();
    bit [39:0] base;
    ha_credit_delay = 0;
    llc_delay_min = 0;
    llc_delay_max = 0;
    for (int latency = 0; latency < 4; latency++) begin
      base = random_line() & ~40'h7ff;
      ha_grant_min = latency;
      ha_grant_max = latency;
      rewrite_burst(slice_line(base, random.range(0, 7), random.range(0, 31)), 7);
      rewrite_burst(slice_line(base ^ 40'h100000, random.range(0, 7), random.range(0, 31)), 8);
    end
  endtask

  // PARKED WRITES

  // Class 1 may open two claims in the slice and both are held, so a third class-1 miss parks for the
  // claim slot. While it waits it must take no issue slot, and lone hits in other sets return their
  // credit after the owned path. The limit is even so that its low bit takes part in the slot check.
  task automatic slot_wait_idle(bit [39:0] base, int slice);
    string     where;
    bit [39:0] hits[10];
    bit [39:0] held[2];
    bit [39:0] parked;
    longint    start;
    where = $sformatf("write parked for a class-1 claim slot in slice %0d", slice);
    foreach (hits[i]) begin
      hits[i] = slice_line(base, slice, i);
      send_full(i % 4, hits[i]);
    end
    drain(where);

    for (int round = 0; round < 4; round++) begin
      start = cycle;
      held[0] = set_neighbour(slice_line(base, slice, 20), round);
      held[1] = set_neighbour(slice_line(base, slice, 21), round);
      parked = set_neighbour(slice_line(base, slice, 22 + round), round);
      foreach (held[i]) begin
        ha_hold_line[held[i]] = 1;
        send_full(4 + i, held[i]);
        wait_claim(held[i], where);
      end
      send_full(6, parked);
      cycles(20 + round);
      if (claimed_since(parked, start))
        model.fail($sformatf("%s: line %h claimed while class 1 had both of its claims open", where, parked));

      lone_hits(hits, $sformatf("%s, round %0d", where, round));
      foreach (held[i])
        ha_hold_line.delete(held[i]);
      drain(where);
      if (!claimed_since(parked, start))
        model.fail($sformatf("%s: line %h not claimed once the held claims were granted", where, parked));
    end
  endtask

  // A class-0 miss parks for the one claim slot of its class, and a class-1 miss to the same set parks
  // behind it. Once the held claim is granted the first replays, and the second must replay in the next
  // issue slot. A new class-3 write to another set, sent at a range of offsets from the grant, must
  // never claim between the two. Pending entries are taken lowest first, so depth class-2 fillers hold
  // entries 0 up while the first write parks in entry depth, and leave before the second, which then
  // parks in entry 0. Each depth from 1 to 7 pairs entry 0 with another older entry.
  task automatic set_ready(bit [39:0] base, int slice, int depth);
    string     where;
    bit [39:0] held;
    bit [39:0] held_other;
    bit [39:0] fillers[$];
    bit [39:0] first;
    bit [39:0] second;
    bit [39:0] later;
    longint    start;
    longint    released;
    int        offset;
    int        ahead;
    int        behind;
    where = $sformatf("write parked behind an older write of its set in slice %0d, first in entry %0d", slice, depth);
    ahead = 0;
    behind = 0;
    for (int round = 0; round < 16; round++) begin
      offset = round - 4;
      held_other = set_neighbour(slice_line(base, slice, 10), round);
      fillers.delete();
      for (int i = 0; i < depth; i++)
        fillers.push_back(set_neighbour(slice_line(base, slice, i == 0 ? 11 : 15 + i), round));
      held = set_neighbour(slice_line(base, slice, 12), round);
      first = set_neighbour(slice_line(base, slice, 13), 2 * round);
      second = set_neighbour(slice_line(base, slice, 13), 2 * round + 1);
      later = set_neighbour(slice_line(base, slice, 14), round);

      // held claims of classes 2 and 0
      start = cycle;
      ha_hold_line[held_other] = 1;
      ha_hold_line[held] = 1;
      send_full(8, held_other);
      wait_claim(held_other, where);
      send_full(0, held);
      wait_claim(held, where);

      // class-2 fillers in entries 0 to depth-1, first in entry depth, then second in entry 0
      foreach (fillers[i]) begin
        send_full(9 + i % 3, fillers[i]);
        cycles(10);
      end
      send_full(1, first);
      cycles(10);
      ha_hold_line.delete(held_other);
      foreach (fillers[i])
        wait_claimed(fillers[i], start, where);
      cycles(10);
      send_full(4, second);
      cycles(10);
      if (claimed_since(first, start) || claimed_since(second, start))
        model.fail($sformatf("%s: a parked write claimed while the claim slot of class 0 was held", where));

      // the new write goes up to 4 cycles before the grant's release or up to 11 after it
      if (offset < 0) begin
        send_full(12, later);
        cycles(-offset);
      end
      released = cycle;
      ha_hold_line.delete(held);
      if (offset >= 0) begin
        cycles(offset);
        send_full(12, later);
      end
      drain(where);

      if (!claimed_since(first, released) || !claimed_since(second, released) || !claimed_since(later, released))
        model.fail($sformatf("%s, offset %0d: claims of the three writes not all seen", where, offset));
      else if (ha_claim_cycle[later] < ha_claim_cycle[first])
        ahead++;
      else if (ha_claim_cycle[later] > ha_claim_cycle[second])
        behind++;
      else
        model.fail($sformatf("%s: new write to %h sent at %0d cycles from the grant claimed between %h (+%0d) and %h (+%0d) at +%0d",
                             where, later, offset, first, ha_claim_cycle[first] - released, second,
                             ha_claim_cycle[second] - released, ha_claim_cycle[later] - released));
    end
    if (verbose)
      $display("cycle %0d: %s: new write ahead of both at %0d offsets, behind both at %0d", cycle, where, ahead,
               behind);
    if (ahead == 0 || behind == 0)
      model.fail($sformatf("%s: the new write went ahead of both parked writes %0d times and behind both %0d times, so the offsets miss the replay",
                           where, ahead, behind));
  endtask

  // streams 4 to 7 in class 1 with two claims, 8 to 11 in class 2 and 0 to 3 in class 0 with one each
  task automatic test_parked();
    bit [39:0] base;
    base = random_line() & ~40'h7ff;
    ring_write(REG_CLASS_MAP_LO, 16'h5500);
    ring_write(REG_CLASS_MAP_HI, 16'hffaa);
    ring_write(REG_CLAIM_LIMIT, 16'h0001);
    ring_write(REG_CLAIM_LIMIT + 1, 16'h0002);
    ring_write(REG_CLAIM_LIMIT + 2, 16'h0001);
    ring_settle();
    slice_claim_limit = 8;
    for (int slice = 0; slice < 8; slice++) begin
      slot_wait_idle(base, slice);
      for (int depth = 1; depth < 8; depth++)
        set_ready(base ^ 40'h100000 ^ (40'(depth) << 24), slice, depth);
    end
  endtask

  // REPLAY ORDER

  // Sign-off takes the parked writes and the rewrite bursts as one run. The parked writes go
  // first, so that with seed 12 they draw what their own run draws, and the rewrite bursts
  // follow at the reset configuration.
  task automatic test_replay();
    test_parked();
    drain("parked writes");
    ring_write(REG_CLASS_MAP_LO, 16'h0000);
    ring_write(REG_CLASS_MAP_HI, 16'h0000);
    ring_write(REG_CLAIM_LIMIT, 16'h0008);
    ring_write(REG_CLAIM_LIMIT + 1, 16'h0008);
    ring_write(REG_CLAIM_LIMIT + 2, 16'h0008);
    ring_settle();
    slice_claim_limit = 0;
    test_rewrite();
  endtask

  // MAIN

  initial begin
    #0;
    iw_valid = 0;
    wu_credit = 0;
    cl_req_credit = 0;
    cl_gnt_valid = 0;
    cl_rcl_valid = 0;
    ring_in_valid = 0;
    iw_addr = 0;
    iw_data = 0;
    iw_be = 0;
    iw_stream = 0;
    cl_gnt_id = 0;
    cl_rcl_line = 0;
    cl_rcl_id = 0;
    ring_in_data = 0;
    cycle_limit = 400000;
    void'($value$plusargs("cycles=%d", cycle_limit));
    fork
      watchdog();
    join_none
    start();
    case (test)
      "workload": test_workload();
      "slice": test_slice();
      "random": test_random();
      "starve": test_starve();
      "recall": test_recall();
      "oneway": test_one_way();
      "config": test_config();
      "errors": test_errors();
      "reset": test_reset();
      "crossing": test_crossing();
      "slices": test_slices();
      "rewrite": test_rewrite();
      "parked": test_parked();
      "replay": test_replay();
      default: model.fail($sformatf("unknown test %s", test));
    endcase
    drain("end of test");
    finish();
  end

  task automatic watchdog();
    while (cycle < cycle_limit)
      @(posedge clk);
    model.fail($sformatf("watchdog: test %s still running after %0d cycles", test, cycle_limit));
    finish();
  endtask

  function automatic void finish();
    $display("FIGURE first_credit_ns %.1f", worst_first_credit_ns);
    $display("FIGURE cycles %0d", cycle);
    $display("writes %0d, write-updates %0d, markers %0d, claims %0d, recalls %0d, lost in resets %0d, ring packets %0d",
             model.accepted_count, model.pushed_count, model.marker_count, claims, recalls_sent, model.lost_count,
             ring_packets);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", model.errors);
    $finish;
  endfunction

endmodule
