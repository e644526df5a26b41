// Top level of the inbound write cache: eight slices and the hub.
module iwc (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ring_clk,
  input  wire         ring_rst_n,

  input  wire         iw_valid,
  input  wire [511:0] iw_data,
  input  wire [63:0]  iw_be,
  input  wire [45:0]  iw_addr,
  input  wire [3:0]   iw_stream,
  output wire         iw_credit,

  output wire         wu_valid,
  output wire [511:0] wu_data,
  output wire [63:0]  wu_be,
  output wire [39:0]  wu_line,
  output wire [1:0]   wu_class,
  output wire         wu_poison,
  input  wire         wu_credit,

  output wire         cl_req_valid,
  output wire [39:0]  cl_req_line,
  output wire [5:0]   cl_req_id,
  input  wire         cl_req_credit,
  input  wire         cl_gnt_valid,
  input  wire [5:0]   cl_gnt_id,
  input  wire         cl_rcl_valid,
  input  wire [39:0]  cl_rcl_line,
  input  wire [1:0]   cl_rcl_id,
  output wire         cl_rcl_ack,
  output wire [1:0]   cl_rcl_ack_id,

  input  wire         ring_in_valid,
  input  wire [31:0]  ring_in_data,
  input  wire [2:0]   ring_node_id,
  output wire         ring_out_valid,
  output wire [31:0]  ring_out_data,

  input  wire         scan_en,
  input  wire         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [39:0]  scan_out
);

  // RESETS
  wire mesh_rst_n;
  wire ring_reset_n;

  iwc_reset_sync u_mesh_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (mesh_rst_n)
  );

  iwc_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_reset_n)
  );

  // SCAN
  // Chains are stitched in layout: slice s uses scan bits 4s to 4s+3, the
  // hub's mesh chains bits 32 to 38 and the ring chain bit 39
  wire [31:0] slice_scan_out;

  // Slice chains reach the ports only in shift, so the long wires to the west edge carry no
  // functional path.
  assign scan_out[31:0] = slice_scan_out & {32{scan_en}};
  assign scan_out[39:32] = 8'h0;

  // SLICE RESETS
  // One register a slice splits the reset's run across the die.
  reg [7:0] slice_rst_n;

  always @(posedge clk) begin
    slice_rst_n <= {8{mesh_rst_n}};
  end

  // CONFIGURATION COPIES
  // The settings are registered once more near each half of the hub, because the run from the
  // register copy to the far slices missed setup at placement.
  reg [31:0] cfg_way_mask_west;
  reg [31:0] cfg_way_mask_east;
  reg [15:0] cfg_claim_limit_west;
  reg [15:0] cfg_claim_limit_east;

  always @(posedge clk) begin
    cfg_way_mask_west    <= cfg_way_mask;
    cfg_way_mask_east    <= cfg_way_mask;
    cfg_claim_limit_west <= cfg_claim_limit;
    cfg_claim_limit_east <= cfg_claim_limit;
  end

  // SLICE PORTS
  wire [7:0]    wr_valid;
  wire [511:0]  wr_data;
  wire [63:0]   wr_be;
  wire [39:0]   wr_line;
  wire [1:0]    wr_class;
  wire [3:0]    wr_tag;
  wire [511:0]  wr_data_east;
  wire [63:0]   wr_be_east;
  wire [39:0]   wr_line_east;
  wire [1:0]    wr_class_east;
  wire [3:0]    wr_tag_east;
  wire [7:0]    wr_slot;
  wire [7:0]    rdy_valid;
  wire [31:0]   rdy_tag;
  wire [7:0]    wd_valid;
  wire [31:0]   wd_tag;
  wire [7:0]    push_go;
  wire [3:0]    push_tag;
  wire [7:0]    push_valid;
  wire [4095:0] push_data;
  wire [511:0]  push_be;
  wire [319:0]  push_line;
  wire [15:0]   push_class;
  wire [7:0]    push_poison;
  wire [7:0]    clm_valid;
  wire [319:0]  clm_line;
  wire [23:0]   clm_entry;
  wire [7:0]    clm_credit;
  wire [7:0]    gnt_valid;
  wire [2:0]    gnt_entry;
  wire [7:0]    rcl_valid;
  wire [39:0]   rcl_line;
  wire [1:0]    rcl_id;
  wire [7:0]    ack_valid;
  wire [15:0]   ack_id;
  wire [31:0]   cfg_way_mask;
  wire [15:0]   cfg_claim_limit;
  wire [7:0]    cfg_inject;
  wire [7:0]    parity_error;
  wire [7:0]    init_done;

  // HUB SIGNALS
  wire         alloc_valid;
  wire [3:0]   alloc_stream;
  wire [2:0]   alloc_slice;
  wire         alloc_marker;
  wire [3:0]   alloc_tag;
  wire         commit_push;
  wire         llc_ready;
  wire [31:0]  class_map;
  wire         image_loaded;
  wire         image_take;
  wire [87:0]  image;
  wire [77:0]  status;
  wire         status_change;
  wire         misaligned;
  wire         no_credit;
  wire [1:0]   extra_credit;
  wire         stray_grant;

  // INGRESS
  iwc_ingress u_ingress (
    .clk          (clk),
    .rst_n        (mesh_rst_n),
    .scan_en      (scan_en),
    .iw_valid     (iw_valid),
    .iw_data      (iw_data),
    .iw_be        (iw_be),
    .iw_addr      (iw_addr),
    .iw_stream    (iw_stream),
    .iw_credit    (iw_credit),
    .class_map    (class_map),
    .alloc_tag    (alloc_tag),
    .alloc_valid  (alloc_valid),
    .alloc_stream (alloc_stream),
    .alloc_slice  (alloc_slice),
    .alloc_marker (alloc_marker),
    .wr_valid     (wr_valid),
    .wr_data      (wr_data),
    .wr_be        (wr_be),
    .wr_line      (wr_line),
    .wr_class     (wr_class),
    .wr_tag       (wr_tag),
    .wr_data_east  (wr_data_east),
    .wr_be_east    (wr_be_east),
    .wr_line_east  (wr_line_east),
    .wr_class_east (wr_class_east),
    .wr_tag_east   (wr_tag_east),
    .wr_slot      (wr_slot),
    .misaligned   (misaligned),
    .no_credit    (no_credit)
  );

  // COMMIT QUEUE
  iwc_commit u_commit (
    .clk          (clk),
    .rst_n        (mesh_rst_n),
    .alloc_valid  (alloc_valid),
    .alloc_stream (alloc_stream),
    .alloc_slice  (alloc_slice),
    .alloc_marker (alloc_marker),
    .alloc_tag    (alloc_tag),
    .rdy_valid    (rdy_valid),
    .rdy_tag      (rdy_tag),
    .wd_valid     (wd_valid),
    .wd_tag       (wd_tag),
    .init_done    (init_done),
    .image_loaded (image_loaded),
    .llc_ready    (llc_ready),
    .commit_push  (commit_push),
    .iw_credit    (iw_credit),
    .push_go      (push_go),
    .push_tag     (push_tag)
  );

  // EGRESS
  iwc_egress u_egress (
    .clk           (clk),
    .rst_n         (mesh_rst_n),
    .scan_en       (scan_en),
    .push_valid    (push_valid),
    .push_data     (push_data),
    .push_be       (push_be),
    .push_line     (push_line),
    .push_class    (push_class),
    .push_poison   (push_poison),
    .wu_valid      (wu_valid),
    .wu_data       (wu_data),
    .wu_be         (wu_be),
    .wu_line       (wu_line),
    .wu_class      (wu_class),
    .wu_poison     (wu_poison),
    .wu_credit     (wu_credit),
    .commit_push   (commit_push),
    .llc_ready     (llc_ready),
    .clm_valid     (clm_valid),
    .clm_line      (clm_line),
    .clm_entry     (clm_entry),
    .clm_credit    (clm_credit),
    .cl_req_valid  (cl_req_valid),
    .cl_req_line   (cl_req_line),
    .cl_req_id     (cl_req_id),
    .cl_req_credit (cl_req_credit),
    .cl_gnt_valid  (cl_gnt_valid),
    .cl_gnt_id     (cl_gnt_id),
    .gnt_valid     (gnt_valid),
    .gnt_entry     (gnt_entry),
    .cl_rcl_valid  (cl_rcl_valid),
    .cl_rcl_line   (cl_rcl_line),
    .cl_rcl_id     (cl_rcl_id),
    .rcl_valid     (rcl_valid),
    .rcl_line      (rcl_line),
    .rcl_id        (rcl_id),
    .ack_valid     (ack_valid),
    .ack_id        (ack_id),
    .cl_rcl_ack    (cl_rcl_ack),
    .cl_rcl_ack_id (cl_rcl_ack_id),
    .extra_credit  (extra_credit),
    .stray_grant   (stray_grant)
  );

  // REGISTER COPY AND ERROR STATUS
  iwc_regs u_regs (
    .clk             (clk),
    .rst_n           (mesh_rst_n),
    .image_take      (image_take),
    .image           (image),
    .cfg_way_mask    (cfg_way_mask),
    .cfg_claim_limit (cfg_claim_limit),
    .cfg_inject      (cfg_inject),
    .class_map       (class_map),
    .image_loaded    (image_loaded),
    .misaligned      (misaligned),
    .no_credit       (no_credit),
    .extra_credit    (extra_credit),
    .stray_grant     (stray_grant),
    .parity_error    (parity_error),
    .status          (status),
    .status_change   (status_change)
  );

  // REGISTER RING
  iwc_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_node_id   (ring_node_id),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst_n          (mesh_rst_n),
    .image_take     (image_take),
    .image          (image),
    .status_change  (status_change),
    .status         (status)
  );

  // SLICES
  iwc_slice u_slice0 (
    .clk             (clk),
    .rst_n           (slice_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0] & {4{scan_en}}),
    .scan_out        (slice_scan_out[3:0]),
    .wr_valid        (wr_valid[0]),
    .wr_data         (wr_data),
    .wr_be           (wr_be),
    .wr_line         (wr_line),
    .wr_class        (wr_class),
    .wr_tag          (wr_tag),
    .wr_slot         (wr_slot[0]),
    .rdy_valid       (rdy_valid[0]),
    .rdy_tag         (rdy_tag[3:0]),
    .wd_valid        (wd_valid[0]),
    .wd_tag          (wd_tag[3:0]),
    .push_go         (push_go[0]),
    .push_tag        (push_tag),
    .push_valid      (push_valid[0]),
    .push_data       (push_data[511:0]),
    .push_be         (push_be[63:0]),
    .push_line       (push_line[39:0]),
    .push_class      (push_class[1:0]),
    .push_poison     (push_poison[0]),
    .clm_valid       (clm_valid[0]),
    .clm_line        (clm_line[39:0]),
    .clm_entry       (clm_entry[2:0]),
    .clm_credit      (clm_credit[0]),
    .gnt_valid       (gnt_valid[0]),
    .gnt_entry       (gnt_entry),
    .rcl_valid       (rcl_valid[0]),
    .rcl_line        (rcl_line),
    .rcl_id          (rcl_id),
    .ack_valid       (ack_valid[0]),
    .ack_id          (ack_id[1:0]),
    .cfg_way_mask    (cfg_way_mask_west),
    .cfg_claim_limit (cfg_claim_limit_west),
    .cfg_inject      (cfg_inject[0]),
    .parity_error    (parity_error[0]),
    .init_done       (init_done[0])
  );

  iwc_slice u_slice1 (
    .clk             (clk),
    .rst_n           (slice_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4] & {4{scan_en}}),
    .scan_out        (slice_scan_out[7:4]),
    .wr_valid        (wr_valid[1]),
    .wr_data         (wr_data),
    .wr_be           (wr_be),
    .wr_line         (wr_line),
    .wr_class        (wr_class),
    .wr_tag          (wr_tag),
    .wr_slot         (wr_slot[1]),
    .rdy_valid       (rdy_valid[1]),
    .rdy_tag         (rdy_tag[7:4]),
    .wd_valid        (wd_valid[1]),
    .wd_tag          (wd_tag[7:4]),
    .push_go         (push_go[1]),
    .push_tag        (push_tag),
    .push_valid      (push_valid[1]),
    .push_data       (push_data[1023:512]),
    .push_be         (push_be[127:64]),
    .push_line       (push_line[79:40]),
    .push_class      (push_class[3:2]),
    .push_poison     (push_poison[1]),
    .clm_valid       (clm_valid[1]),
    .clm_line        (clm_line[79:40]),
    .clm_entry       (clm_entry[5:3]),
    .clm_credit      (clm_credit[1]),
    .gnt_valid       (gnt_valid[1]),
    .gnt_entry       (gnt_entry),
    .rcl_valid       (rcl_valid[1]),
    .rcl_line        (rcl_line),
    .rcl_id          (rcl_id),
    .ack_valid       (ack_valid[1]),
    .ack_id          (ack_id[3:2]),
    .cfg_way_mask    (cfg_way_mask_west),
    .cfg_claim_limit (cfg_claim_limit_west),
    .cfg_inject      (cfg_inject[1]),
    .parity_error    (parity_error[1]),
    .init_done       (init_done[1])
  );

  iwc_slice u_slice2 (
    .clk             (clk),
    .rst_n           (slice_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8] & {4{scan_en}}),
    .scan_out        (slice_scan_out[11:8]),
    .wr_valid        (wr_valid[2]),
    .wr_data         (wr_data_east),
    .wr_be           (wr_be_east),
    .wr_line         (wr_line_east),
    .wr_class        (wr_class_east),
    .wr_tag          (wr_tag_east),
    .wr_slot         (wr_slot[2]),
    .rdy_valid       (rdy_valid[2]),
    .rdy_tag         (rdy_tag[11:8]),
    .wd_valid        (wd_valid[2]),
    .wd_tag          (wd_tag[11:8]),
    .push_go         (push_go[2]),
    .push_tag        (push_tag),
    .push_valid      (push_valid[2]),
    .push_data       (push_data[1535:1024]),
    .push_be         (push_be[191:128]),
    .push_line       (push_line[119:80]),
    .push_class      (push_class[5:4]),
    .push_poison     (push_poison[2]),
    .clm_valid       (clm_valid[2]),
    .clm_line        (clm_line[119:80]),
    .clm_entry       (clm_entry[8:6]),
    .clm_credit      (clm_credit[2]),
    .gnt_valid       (gnt_valid[2]),
    .gnt_entry       (gnt_entry),
    .rcl_valid       (rcl_valid[2]),
    .rcl_line        (rcl_line),
    .rcl_id          (rcl_id),
    .ack_valid       (ack_valid[2]),
    .ack_id          (ack_id[5:4]),
    .cfg_way_mask    (cfg_way_mask_east),
    .cfg_claim_limit (cfg_claim_limit_east),
    .cfg_inject      (cfg_inject[2]),
    .parity_error    (parity_error[2]),
    .init_done       (init_done[2])
  );

  iwc_slice u_slice3 (
    .clk             (clk),
    .rst_n           (slice_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12] & {4{scan_en}}),
    .scan_out        (slice_scan_out[15:12]),
    .wr_valid        (wr_valid[3]),
    .wr_data         (wr_data_east),
    .wr_be           (wr_be_east),
    .wr_line         (wr_line_east),
    .wr_class        (wr_class_east),
    .wr_tag          (wr_tag_east),
    .wr_slot         (wr_slot[3]),
    .rdy_valid       (rdy_valid[3]),
    .rdy_tag         (rdy_tag[15:12]),
    .wd_valid        (wd_valid[3]),
    .wd_tag          (wd_tag[15:12]),
    .push_go         (push_go[3]),
    .push_tag        (push_tag),
    .push_valid      (push_valid[3]),
    .push_data       (push_data[2047:1536]),
    .push_be         (push_be[255:192]),
    .push_line       (push_line[159:120]),
    .push_class      (push_class[7:6]),
    .push_poison     (push_poison[3]),
    .clm_valid       (clm_valid[3]),
    .clm_line        (clm_line[159:120]),
    .clm_entry       (clm_entry[11:9]),
    .clm_credit      (clm_credit[3]),
    .gnt_valid       (gnt_valid[3]),
    .gnt_entry       (gnt_entry),
    .rcl_valid       (rcl_valid[3]),
    .rcl_line        (rcl_line),
    .rcl_id          (rcl_id),
    .ack_valid       (ack_valid[3]),
    .ack_id          (ack_id[7:6]),
    .cfg_way_mask    (cfg_way_mask_east),
    .cfg_claim_limit (cfg_claim_limit_east),
    .cfg_inject      (cfg_inject[3]),
    .parity_error    (parity_error[3]),
    .init_done       (init_done[3])
  );

  iwc_slice u_slice4 (
    .clk             (clk),
    .rst_n           (slice_rst_n[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16] & {4{scan_en}}),
    .scan_out        (slice_scan_out[19:16]),
    .wr_valid        (wr_valid[4]),
    .wr_data         (wr_data),
    .wr_be           (wr_be),
    .wr_line         (wr_line),
    .wr_class        (wr_class),
    .wr_tag          (wr_tag),
    .wr_slot         (wr_slot[4]),
    .rdy_valid       (rdy_valid[4]),
    .rdy_tag         (rdy_tag[19:16]),
    .wd_valid        (wd_valid[4]),
    .wd_tag          (wd_tag[19:16]),
    .push_go         (push_go[4]),
    .push_tag        (push_tag),
    .push_valid      (push_valid[4]),
    .push_data       (push_data[2559:2048]),
    .push_be         (push_be[319:256]),
    .push_line       (push_line[199:160]),
    .push_class      (push_class[9:8]),
    .push_poison     (push_poison[4]),
    .clm_valid       (clm_valid[4]),
    .clm_line        (clm_line[199:160]),
    .clm_entry       (clm_entry[14:12]),
    .clm_credit      (clm_credit[4]),
    .gnt_valid       (gnt_valid[4]),
    .gnt_entry       (gnt_entry),
    .rcl_valid       (rcl_valid[4]),
    .rcl_line        (rcl_line),
    .rcl_id          (rcl_id),
    .ack_valid       (ack_valid[4]),
    .ack_id          (ack_id[9:8]),
    .cfg_way_mask    (cfg_way_mask_west),
    .cfg_claim_limit (cfg_claim_limit_west),
    .cfg_inject      (cfg_inject[4]),
    .parity_error    (parity_error[4]),
    .init_done       (init_done[4])
  );

  iwc_slice u_slice5 (
    .clk             (clk),
    .rst_n           (slice_rst_n[5]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:20] & {4{scan_en}}),
    .scan_out        (slice_scan_out[23:20]),
    .wr_valid        (wr_valid[5]),
    .wr_data         (wr_data),
    .wr_be           (wr_be),
    .wr_line         (wr_line),
    .wr_class        (wr_class),
    .wr_tag          (wr_tag),
    .wr_slot         (wr_slot[5]),
    .rdy_valid       (rdy_valid[5]),
    .rdy_tag         (rdy_tag[23:20]),
    .wd_valid        (wd_valid[5]),
    .wd_tag          (wd_tag[23:20]),
    .push_go         (push_go[5]),
    .push_tag        (push_tag),
    .push_valid      (push_valid[5]),
    .push_data       (push_data[3071:2560]),
    .push_be         (push_be[383:320]),
    .push_line       (push_line[239:200]),
    .push_class      (push_class[11:10]),
    .push_poison     (push_poison[5]),
    .clm_valid       (clm_valid[5]),
    .clm_line        (clm_line[239:200]),
    .clm_entry       (clm_entry[17:15]),
    .clm_credit      (clm_credit[5]),
    .gnt_valid       (gnt_valid[5]),
    .gnt_entry       (gnt_entry),
    .rcl_valid       (rcl_valid[5]),
    .rcl_line        (rcl_line),
    .rcl_id          (rcl_id),
    .ack_valid       (ack_valid[5]),
    .ack_id          (ack_id[11:10]),
    .cfg_way_mask    (cfg_way_mask_west),
    .cfg_claim_limit (cfg_claim_limit_west),
    .cfg_inject      (cfg_inject[5]),
    .parity_error    (parity_error[5]),
    .init_done       (init_done[5])
  );

  iwc_slice u_slice6 (
    .clk             (clk),
    .rst_n           (slice_rst_n[6]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[27:24] & {4{scan_en}}),
    .scan_out        (slice_scan_out[27:24]),
    .wr_valid        (wr_valid[6]),
    .wr_data         (wr_data_east),
    .wr_be           (wr_be_east),
    .wr_line         (wr_line_east),
    .wr_class        (wr_class_east),
    .wr_tag          (wr_tag_east),
    .wr_slot         (wr_slot[6]),
    .rdy_valid       (rdy_valid[6]),
    .rdy_tag         (rdy_tag[27:24]),
    .wd_valid        (wd_valid[6]),
    .wd_tag          (wd_tag[27:24]),
    .push_go         (push_go[6]),
    .push_tag        (push_tag),
    .push_valid      (push_valid[6]),
    .push_data       (push_data[3583:3072]),
    .push_be         (push_be[447:384]),
    .push_line       (push_line[279:240]),
    .push_class      (push_class[13:12]),
    .push_poison     (push_poison[6]),
    .clm_valid       (clm_valid[6]),
    .clm_line        (clm_line[279:240]),
    .clm_entry       (clm_entry[20:18]),
    .clm_credit      (clm_credit[6]),
    .gnt_valid       (gnt_valid[6]),
    .gnt_entry       (gnt_entry),
    .rcl_valid       (rcl_valid[6]),
    .rcl_line        (rcl_line),
    .rcl_id          (rcl_id),
    .ack_valid       (ack_valid[6]),
    .ack_id          (ack_id[13:12]),
    .cfg_way_mask    (cfg_way_mask_east),
    .cfg_claim_limit (cfg_claim_limit_east),
    .cfg_inject      (cfg_inject[6]),
    .parity_error    (parity_error[6]),
    .init_done       (init_done[6])
  );

  iwc_slice u_slice7 (
    .clk             (clk),
    .rst_n           (slice_rst_n[7]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:28] & {4{scan_en}}),
    .scan_out        (slice_scan_out[31:28]),
    .wr_valid        (wr_valid[7]),
    .wr_data         (wr_data_east),
    .wr_be           (wr_be_east),
    .wr_line         (wr_line_east),
    .wr_class        (wr_class_east),
    .wr_tag          (wr_tag_east),
    .wr_slot         (wr_slot[7]),
    .rdy_valid       (rdy_valid[7]),
    .rdy_tag         (rdy_tag[31:28]),
    .wd_valid        (wd_valid[7]),
    .wd_tag          (wd_tag[31:28]),
    .push_go         (push_go[7]),
    .push_tag        (push_tag),
    .push_valid      (push_valid[7]),
    .push_data       (push_data[4095:3584]),
    .push_be         (push_be[511:448]),
    .push_line       (push_line[319:280]),
    .push_class      (push_class[15:14]),
    .push_poison     (push_poison[7]),
    .clm_valid       (clm_valid[7]),
    .clm_line        (clm_line[319:280]),
    .clm_entry       (clm_entry[23:21]),
    .clm_credit      (clm_credit[7]),
    .gnt_valid       (gnt_valid[7]),
    .gnt_entry       (gnt_entry),
    .rcl_valid       (rcl_valid[7]),
    .rcl_line        (rcl_line),
    .rcl_id          (rcl_id),
    .ack_valid       (ack_valid[7]),
    .ack_id          (ack_id[15:14]),
    .cfg_way_mask    (cfg_way_mask_east),
    .cfg_claim_limit (cfg_claim_limit_east),
    .cfg_inject      (cfg_inject[7]),
    .parity_error    (parity_error[7]),
    .init_done       (init_done[7])
  );

endmodule
