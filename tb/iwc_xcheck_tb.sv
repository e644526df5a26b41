// Short run from an all-unknown start that flags any unknown control output once reset has acted.
`timescale 1ns / 1ps

module iwc_xcheck_tb;

  localparam real PERIOD_NS = 0.8695;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int  CYCLES = 700;
  localparam int  WRITES = 60;
  localparam int  LINES = 12;
  localparam int  LLC_POOL = 16;
  localparam int  CLAIM_POOL = 8;
  localparam int  FIRST_EDGE = 8;
  localparam int  MESH_RESET_CYCLES = 16;
  localparam int  MESH_RESET_RING_CYCLES = 3;
  localparam real MESH_RESET_NS = MESH_RESET_CYCLES * PERIOD_NS > MESH_RESET_RING_CYCLES * RING_PERIOD_NS ?
                                  MESH_RESET_CYCLES * PERIOD_NS : MESH_RESET_RING_CYCLES * RING_PERIOD_NS;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  MID_RESET_CYCLE = 300;
  localparam bit [2:0] NODE_ID = 3'd5;

  // PORTS
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;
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
  logic [2:0]   ring_node_id;
  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;
  logic         scan_en;
  logic         test_mode;
  logic [39:0]  scan_in;
  wire  [39:0]  scan_out;

  iwc dut (.*);

  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  // RANDOM NUMBERS
  bit [31:0] state = 32'h1234_5678;
  bit        idle_x = $test$plusargs("idle_x");
  bit        status_reads = $test$plusargs("status_reads");

  function automatic bit [31:0] next();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit [511:0] line_data();
    bit [511:0] data;
    for (int word = 0; word < 16; word++)
      data[word * 32 +: 32] = next();
    return data;
  endfunction

  // RESET
  // Every input starts unknown. Both resets fall shortly after time zero, and the checks
  // start at the first edge of each clock that samples its reset low. scan_in is never
  // driven, because the functional mode must not depend on it. With +status_reads both
  // resets last exactly their minimum length, a mesh reset alone of minimum length follows
  // in traffic, and the ring reads the status on every free ring cycle.
  bit mesh_armed;
  bit ring_armed;
  int mesh_edge = -1;
  int cycle;

  initial begin
    #(PERIOD_NS * 0.3);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    ring_node_id = NODE_ID;
    iw_valid = 1'b0;
    wu_credit = 1'b0;
    cl_req_credit = 1'b0;
    cl_gnt_valid = 1'b0;
    cl_rcl_valid = 1'b0;
    ring_in_valid = 1'b0;
    fork
      begin
        if (status_reads) begin
          #(MESH_RESET_NS);
          rst_n = 1'b1;
        end else begin
          repeat (int'($ceil(MESH_RESET_NS / PERIOD_NS)) + 4) @(posedge clk);
          #(PERIOD_NS / 2.0) rst_n = 1'b1;
        end
      end
      begin
        if (status_reads) begin
          #(RING_PERIOD_NS * RING_RESET_CYCLES);
          ring_rst_n = 1'b1;
        end else begin
          repeat (5) @(posedge ring_clk);
          #(RING_PERIOD_NS / 2.0) ring_rst_n = 1'b1;
        end
      end
    join
    if (status_reads) begin
      wait (cycle == MID_RESET_CYCLE);
      #(PERIOD_NS * 0.3);
      rst_n = 1'b0;
      #(MESH_RESET_NS);
      rst_n = 1'b1;
    end
  end

  always @(posedge clk) if (rst_n === 1'b0) mesh_armed <= 1'b1;
  always @(posedge ring_clk) if (ring_rst_n === 1'b0) ring_armed <= 1'b1;

  // CHECKS
  // The first unknown sample of each output is reported, and the count of all of them.
  int unknown_samples;
  int unknown_count [string];

  task automatic unknown(string name, logic [511:0] value, string domain);
    unknown_samples++;
    if (!unknown_count.exists(name))
      $display("XCHECK unknown %s = %0h at %s cycle %0d (%0t)", name, value, domain, cycle, $time);
    unknown_count[name]++;
  endtask

  always @(negedge clk) begin
    if (mesh_armed) begin
      if ($isunknown(iw_credit)) unknown("iw_credit", iw_credit, "clk");
      if ($isunknown(wu_valid)) unknown("wu_valid", wu_valid, "clk");
      if ($isunknown(cl_req_valid)) unknown("cl_req_valid", cl_req_valid, "clk");
      if ($isunknown(cl_rcl_ack)) unknown("cl_rcl_ack", cl_rcl_ack, "clk");
      if (cl_req_valid === 1'b1 && $isunknown(cl_req_id)) unknown("cl_req_id", cl_req_id, "clk");
      if (cl_req_valid === 1'b1 && $isunknown(cl_req_line)) unknown("cl_req_line", cl_req_line, "clk");
      if (cl_rcl_ack === 1'b1 && $isunknown(cl_rcl_ack_id)) unknown("cl_rcl_ack_id", cl_rcl_ack_id, "clk");
      if (wu_valid === 1'b1 && $isunknown({wu_be, wu_line, wu_class, wu_poison}))
        unknown("wu_be/wu_line/wu_class/wu_poison", {wu_be, wu_line, wu_class, wu_poison}, "clk");
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      if ($isunknown(ring_out_valid)) unknown("ring_out_valid", ring_out_valid, "ring_clk");
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) unknown("ring_out_data", ring_out_data, "ring_clk");
    end
  end

  // ROOT COMPLEX
  // Writes go to a few lines of all slices, as full lines, partial lines and ordering
  // markers. Fields whose valid is low carry random values, or unknown ones with +idle_x.
  // The RTL does not survive +idle_x, because a shift by an unknown slice number is
  // unknown in every bit even when the shifted valid is low.
  bit [39:0] lines [LINES];
  int credits;
  int credits_received;
  int writes_sent;

  initial
    for (int index = 0; index < LINES; index++)
      lines[index] = {24'h0, 8'(index), 8'(next())};

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      credits <= 0;
    end else begin
      automatic int count = credits + (iw_credit === 1'b1);
      automatic bit [63:0] be;
      credits_received += (iw_credit === 1'b1);
      iw_valid <= 1'b0;
      iw_data <= idle_x ? 'x : line_data();
      iw_be <= idle_x ? 'x : {next(), next()};
      iw_addr <= idle_x ? 'x : {next(), next()};
      iw_stream <= idle_x ? 'x : 4'(next());
      if (count > 0 && writes_sent < WRITES && next() % 4 != 0) begin
        case (next() % 8)
          0:       be = '0;
          1, 2, 3: be = {next(), next()};
          default: be = '1;
        endcase
        iw_valid <= 1'b1;
        iw_data <= line_data();
        iw_be <= be;
        iw_addr <= {lines[next() % LINES], 6'h00};
        iw_stream <= 4'(next() % 4);
        writes_sent++;
        count--;
      end
      credits <= count;
    end
    if (rst_n === 1'b0) begin
      iw_valid <= 1'b0;
      iw_data <= idle_x ? 'x : line_data();
      iw_be <= idle_x ? 'x : {next(), next()};
      iw_addr <= idle_x ? 'x : {next(), next()};
      iw_stream <= idle_x ? 'x : 4'(next());
    end
  end

  // LLC
  int llc_initial;
  int llc_returns [$];
  int write_updates;

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      mesh_edge <= -1;
      llc_initial <= LLC_POOL;
      llc_returns.delete();
      wu_credit <= 1'b0;
    end else begin
      mesh_edge <= mesh_edge + 1;
      wu_credit <= 1'b0;
      if (wu_valid === 1'b1) begin
        write_updates++;
        llc_returns.push_back(cycle + 3);
      end
      if (mesh_edge >= FIRST_EDGE - 1 && llc_initial > 0) begin
        wu_credit <= 1'b1;
        llc_initial <= llc_initial - 1;
      end else if (llc_returns.size() > 0 && llc_returns[0] <= cycle) begin
        void'(llc_returns.pop_front());
        wu_credit <= 1'b1;
      end
    end
  end

  // HOME AGENT
  // Grants follow each claim after a few cycles and return its credit. Two owned lines are
  // recalled once traffic has started.
  int claim_initial;
  int claims;
  int acks;
  int recalls_sent;
  int grant_due [$];
  bit [5:0] grant_id [$];
  bit [39:0] owned [$];
  bit [3:0] recall_busy;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      claim_initial <= CLAIM_POOL;
      grant_due.delete();
      grant_id.delete();
      owned.delete();
      recall_busy <= '0;
      cl_req_credit <= 1'b0;
      cl_gnt_valid <= 1'b0;
      cl_gnt_id <= idle_x ? 'x : 6'(next());
      cl_rcl_valid <= 1'b0;
      cl_rcl_line <= idle_x ? 'x : {next(), next()};
      cl_rcl_id <= idle_x ? 'x : 2'(next());
    end else begin
      cl_req_credit <= 1'b0;
      cl_gnt_valid <= 1'b0;
      cl_gnt_id <= idle_x ? 'x : 6'(next());
      cl_rcl_valid <= 1'b0;
      cl_rcl_line <= idle_x ? 'x : {next(), next()};
      cl_rcl_id <= idle_x ? 'x : 2'(next());
      if (cl_req_valid === 1'b1) begin
        claims++;
        grant_due.push_back(cycle + 3 + next() % 4);
        grant_id.push_back(cl_req_id);
        owned.push_back(cl_req_line);
      end
      if (cl_rcl_ack === 1'b1) begin
        acks++;
        recall_busy[cl_rcl_ack_id] <= 1'b0;
      end
      if (mesh_edge >= FIRST_EDGE - 1 && claim_initial > 0) begin
        cl_req_credit <= 1'b1;
        claim_initial <= claim_initial - 1;
      end
      if (grant_due.size() > 0 && grant_due[0] <= cycle) begin
        void'(grant_due.pop_front());
        cl_gnt_valid <= 1'b1;
        cl_gnt_id <= grant_id.pop_front();
        if (claim_initial == 0)
          cl_req_credit <= 1'b1;
      end else if (recalls_sent < 2 && owned.size() > 2 && writes_sent > WRITES / 2 && recall_busy == '0) begin
        cl_rcl_valid <= 1'b1;
        cl_rcl_line <= owned[recalls_sent];
        cl_rcl_id <= 2'(recalls_sent);
        recall_busy[recalls_sent] <= 1'b1;
        recalls_sent++;
      end
    end
  end

  // RING
  // Once the node is out of reset, a configuration write and a status read for this node
  // and a packet for another node go round. With +status_reads every ring cycle from the
  // third on that carries none of them reads the status or one of its counts.
  int ring_edge;
  int ring_forwarded;
  int status_answers;
  bit [31:0] ring_packets [3];

  initial begin
    ring_packets[0] = {1'b0, NODE_ID, 1'b1, 3'b000, 8'h08, 16'h00e4};
    ring_packets[1] = {1'b0, NODE_ID, 1'b0, 3'b000, 8'h10, 16'h0000};
    ring_packets[2] = {1'b0, NODE_ID + 3'd1, 1'b1, 3'b000, 8'h00, 16'h000f};
  end

  always @(posedge ring_clk) begin
    ring_in_valid <= 1'b0;
    ring_in_data <= idle_x ? 'x : next();
    if (ring_rst_n !== 1'b1) begin
      ring_edge <= -1;
    end else begin
      ring_edge <= ring_edge + 1;
      if (ring_out_valid === 1'b1) begin
        ring_forwarded++;
        if (ring_out_data[31] === 1'b1 && ring_out_data[23:16] >= 8'h10 && ring_out_data[23:16] <= 8'h14)
          status_answers++;
      end
      if (ring_edge >= 4 && ring_edge < 10 && ring_edge % 2 == 0) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_packets[(ring_edge - 4) / 2];
      end else if (status_reads && ring_edge >= 2) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= {1'b0, NODE_ID, 1'b0, 3'b000, 8'h10 + 8'(ring_edge % 5), 16'(next())};
      end
    end
  end

  // END OF RUN
  // A run without traffic on every link would pass for nothing, so it fails too.
  initial begin
    bit quiet;
    repeat (CYCLES) @(posedge clk);
    $display("XCHECK traffic: %0d credits, %0d writes, %0d write-updates, %0d claims, %0d recall acks, %0d ring packets, %0d status reads",
             credits_received, writes_sent, write_updates, claims, acks, ring_forwarded, status_answers);
    quiet = credits_received < 10 || writes_sent < WRITES / 2 || write_updates == 0 || claims == 0 || acks < 2
            || ring_forwarded < 3 || (status_reads && status_answers < 40);
    foreach (unknown_count[name])
      $display("XCHECK count %s %0d", name, unknown_count[name]);
    if (unknown_samples > 0)
      $error("XCHECK FAIL %0d unknown samples", unknown_samples);
    if (quiet)
      $error("XCHECK FAIL too little traffic to judge");
    if (unknown_samples == 0 && !quiet)
      $display("XCHECK PASS");
    $finish;
  end

endmodule
