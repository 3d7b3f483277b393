// Palatka-CGRA tile: ingress, flow lookup, header buffer, dispatch to four
// clusters, egress merge and APB configuration.
//
// Each reset enters the synchronizer of its own domain and passes two plain
// flops before any logic uses it. In the core domain two more stages reach
// the tile logic, while the cluster reset pins are driven one stage earlier,
// since every cluster adds its own pin register and so leaves reset on the
// same edge as the tile.
module cgra_tile
  import cgra_pkg::*;
(
  input  logic                   clk,
  input  logic                   apb_clk,
  input  logic                   rst_n,
  input  logic                   apb_rst_n,

  // ingress stream
  input  logic [BEAT_BITS-1:0]   s_axis_tdata,
  input  logic [USER_BITS-1:0]   s_axis_tuser,
  input  logic                   s_axis_tvalid,
  input  logic                   s_axis_tlast,
  output logic                   s_axis_tready,

  // egress stream
  output logic [BEAT_BITS-1:0]   m_axis_tdata,
  output logic [META_BITS-1:0]   m_axis_tuser,
  output logic                   m_axis_tvalid,
  output logic                   m_axis_tlast,
  input  logic                   m_axis_tready,

  // APB
  input  logic [15:0]            apb_paddr,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out
);

  localparam int OWN_CHAINS = TILE_CORE_CHAINS + TILE_APB_CHAINS;

  // core reset
  logic                 core_sync_n;
  logic                 core_stage1_n;
  logic                 core_stage2_n;
  logic                 core_stage3_n;
  logic                 ingress_rst_n;
  logic                 table_rst_n;
  logic                 buffer_rst_n;
  logic                 dispatch_rst_n;
  logic                 egress_rst_n;
  logic                 config_rst_n;
  logic [N_CLUSTER-1:0] cluster_rst_n;

  reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_sync_n)
  );

  // The third stage has the same input as the cluster reset registers, and the
  // last stage has one copy per unit to split the reset tree. Both are kept
  // apart in synthesis.
  (* keep *)
  always_ff @(posedge clk) begin
    core_stage1_n <= core_sync_n;
    core_stage2_n <= core_stage1_n;
    core_stage3_n <= core_stage2_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    ingress_rst_n <= core_stage3_n;
    table_rst_n <= core_stage3_n;
    buffer_rst_n <= core_stage3_n;
    dispatch_rst_n <= core_stage3_n;
    egress_rst_n <= core_stage3_n;
    config_rst_n <= core_stage3_n;
  end

  // one reset register by the pins of each cluster, kept apart in synthesis
  for (genvar index = 0; index < N_CLUSTER; index++) begin : g_cluster_reset
    (* keep *)
    always_ff @(posedge clk) begin
      cluster_rst_n[index] <= core_stage2_n;
    end
  end

  // APB reset
  logic apb_sync_n;
  logic apb_stage1_n;
  logic apb_logic_rst_n;

  reset_sync u_apb_reset_sync (
    .clk         (apb_clk),
    .rst_async_n (apb_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (apb_sync_n)
  );

  always_ff @(posedge apb_clk) begin
    apb_stage1_n <= apb_sync_n;
    apb_logic_rst_n <= apb_stage1_n;
  end

  // ingress
  logic                   table_ready;
  logic                   release_header;
  logic                   frame_valid;
  logic [1:0]             frame_beat;
  logic [PACKET_BITS-1:0] frame_packet;
  logic [BEAT_BITS-1:0]   frame_data;
  logic                   frame_malformed;
  logic [USER_BITS-1:0]   header_user;
  logic                   header_framed;

  tile_ingress u_ingress (
    .clk             (clk),
    .rst_n           (ingress_rst_n),
    .scan_en         (scan_en),
    .enable          (table_ready),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready   (s_axis_tready),
    .release_header  (release_header),
    .frame_valid     (frame_valid),
    .frame_beat      (frame_beat),
    .frame_packet    (frame_packet),
    .frame_data      (frame_data),
    .frame_malformed (frame_malformed),
    .header_user     (header_user)
  );

  assign header_framed = frame_valid && frame_beat == 2'd3;

  // flow lookup
  logic                     lookup_valid;
  logic [FT_INDEX_BITS-1:0] lookup_index;
  logic [FT_TAG_BITS-1:0]   lookup_tag;
  logic [12:0]              lookup_action;
  logic                     lookup_miss;
  logic [1:0]               lookup_context;
  logic [6:0]               lookup_row;
  logic                     table_valid;
  logic                     table_write;
  logic [FT_INDEX_BITS-1:0] table_index;
  logic [FT_ENTRY_BITS-1:0] table_wdata;
  logic                     table_done;
  logic [FT_ENTRY_BITS-1:0] table_rdata;

  flow_hash u_hash (
    .clk          (clk),
    .frame_valid  (frame_valid),
    .frame_beat   (frame_beat),
    .frame_data   (frame_data),
    .lookup_valid (lookup_valid),
    .lookup_index (lookup_index),
    .lookup_tag   (lookup_tag)
  );

  flow_table u_flow_table (
    .clk            (clk),
    .rst_n          (table_rst_n),
    .lookup_valid   (lookup_valid),
    .lookup_index   (lookup_index),
    .lookup_tag     (lookup_tag),
    .lookup_action  (lookup_action),
    .lookup_miss    (lookup_miss),
    .lookup_context (lookup_context),
    .lookup_row     (lookup_row),
    .config_valid   (table_valid),
    .config_write   (table_write),
    .config_index   (table_index),
    .config_wdata   (table_wdata),
    .config_done    (table_done),
    .config_rdata   (table_rdata),
    .ready          (table_ready)
  );

  // header buffer
  logic                   read_valid;
  logic                   read_bank;
  logic [HB_ROW_BITS-1:0] read_row;
  logic                   read_grant;
  logic [BEAT_BITS-1:0]   read_data;

  header_buffer u_header_buffer (
    .clk         (clk),
    .rst_n       (buffer_rst_n),
    .write_valid (frame_valid),
    .write_bank  (frame_packet[0]),
    .write_row   ({frame_packet[PACKET_BITS-1:1], frame_beat}),
    .write_data  (frame_data),
    .read_valid  (read_valid),
    .read_bank   (read_bank),
    .read_row    (read_row),
    .read_grant  (read_grant),
    .read_data   (read_data)
  );

  // dispatch
  logic [N_CLUSTER-1:0] hdr_in_valid;
  logic [BEAT_BITS-1:0] hdr_in_data;
  logic [DESC_BITS-1:0] hdr_in_desc;
  logic [N_CLUSTER-1:0] hdr_in_credit;
  logic [DESC_BITS-1:0] push_desc;

  assign push_desc = {header_user, lookup_row, lookup_context, frame_malformed, lookup_miss, lookup_action};

  dispatch u_dispatch (
    .clk           (clk),
    .rst_n         (dispatch_rst_n),
    .scan_en       (scan_en),
    .push          (header_framed),
    .push_desc     (push_desc),
    .release_header (release_header),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_row      (read_row),
    .read_grant    (read_grant),
    .read_data     (read_data),
    .hdr_in_valid  (hdr_in_valid),
    .hdr_in_data   (hdr_in_data),
    .hdr_in_desc   (hdr_in_desc),
    .hdr_in_credit (hdr_in_credit)
  );

  // egress
  logic [N_CLUSTER-1:0]                hdr_out_valid;
  logic [N_CLUSTER-1:0][BEAT_BITS-1:0] hdr_out_data;
  logic [N_CLUSTER-1:0][META_BITS-1:0] hdr_out_meta;
  logic [N_CLUSTER-1:0]                hdr_out_ready;
  logic                                header_sent;

  egress_merge u_egress (
    .clk           (clk),
    .rst_n         (egress_rst_n),
    .scan_en       (scan_en),
    .hdr_out_valid (hdr_out_valid),
    .hdr_out_data  (hdr_out_data),
    .hdr_out_meta  (hdr_out_meta),
    .hdr_out_ready (hdr_out_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .header_sent   (header_sent)
  );

  // configuration
  logic        request;
  logic [13:0] request_addr;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_data;

  logic [N_CLUSTER-1:0]       cfg_valid;
  logic [N_CLUSTER-1:0]       cfg_write;
  logic [N_CLUSTER-1:0][11:0] cfg_addr;
  logic [N_CLUSTER-1:0][31:0] cfg_wdata;
  logic [N_CLUSTER-1:0]       cfg_rvalid;
  logic [N_CLUSTER-1:0][31:0] cfg_rdata;

  apb_slave u_apb (
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_logic_rst_n),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .core_running  (config_rst_n),
    .acknowledge   (acknowledge),
    .response_data (response_data),
    .request       (request),
    .request_addr  (request_addr),
    .request_write (request_write),
    .request_wdata (request_wdata)
  );

  cfg_bus u_cfg_bus (
    .clk              (clk),
    .rst_n            (config_rst_n),
    .sync_rst_n       (core_stage2_n),
    .request          (request),
    .request_addr     (request_addr),
    .request_write    (request_write),
    .request_wdata    (request_wdata),
    .acknowledge      (acknowledge),
    .response_data    (response_data),
    .table_valid      (table_valid),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_wdata      (table_wdata),
    .table_done       (table_done),
    .table_rdata      (table_rdata),
    .table_ready      (table_ready),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rdata        (cfg_rdata),
    .header_framed    (header_framed),
    .header_malformed (frame_malformed),
    .header_missed    (lookup_miss),
    .header_sent      (header_sent)
  );

  // clusters, scan chains 7 + 6c + k
  cgra_cluster u_cluster0 (
    .clk           (clk),
    .rst_n         (cluster_rst_n[0]),
    .hdr_in_valid  (hdr_in_valid[0]),
    .hdr_in_data   (hdr_in_data),
    .hdr_in_desc   (hdr_in_desc),
    .hdr_in_credit (hdr_in_credit[0]),
    .hdr_out_valid (hdr_out_valid[0]),
    .hdr_out_data  (hdr_out_data[0]),
    .hdr_out_meta  (hdr_out_meta[0]),
    .hdr_out_ready (hdr_out_ready[0]),
    .cfg_valid     (cfg_valid[0]),
    .cfg_write     (cfg_write[0]),
    .cfg_addr      (cfg_addr[0]),
    .cfg_wdata     (cfg_wdata[0]),
    .cfg_rdata     (cfg_rdata[0]),
    .cfg_rvalid    (cfg_rvalid[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[OWN_CHAINS +: CLUSTER_CHAINS]),
    .scan_out      (scan_out[OWN_CHAINS +: CLUSTER_CHAINS])
  );

  cgra_cluster u_cluster1 (
    .clk           (clk),
    .rst_n         (cluster_rst_n[1]),
    .hdr_in_valid  (hdr_in_valid[1]),
    .hdr_in_data   (hdr_in_data),
    .hdr_in_desc   (hdr_in_desc),
    .hdr_in_credit (hdr_in_credit[1]),
    .hdr_out_valid (hdr_out_valid[1]),
    .hdr_out_data  (hdr_out_data[1]),
    .hdr_out_meta  (hdr_out_meta[1]),
    .hdr_out_ready (hdr_out_ready[1]),
    .cfg_valid     (cfg_valid[1]),
    .cfg_write     (cfg_write[1]),
    .cfg_addr      (cfg_addr[1]),
    .cfg_wdata     (cfg_wdata[1]),
    .cfg_rdata     (cfg_rdata[1]),
    .cfg_rvalid    (cfg_rvalid[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[OWN_CHAINS + CLUSTER_CHAINS +: CLUSTER_CHAINS]),
    .scan_out      (scan_out[OWN_CHAINS + CLUSTER_CHAINS +: CLUSTER_CHAINS])
  );

  cgra_cluster u_cluster2 (
    .clk           (clk),
    .rst_n         (cluster_rst_n[2]),
    .hdr_in_valid  (hdr_in_valid[2]),
    .hdr_in_data   (hdr_in_data),
    .hdr_in_desc   (hdr_in_desc),
    .hdr_in_credit (hdr_in_credit[2]),
    .hdr_out_valid (hdr_out_valid[2]),
    .hdr_out_data  (hdr_out_data[2]),
    .hdr_out_meta  (hdr_out_meta[2]),
    .hdr_out_ready (hdr_out_ready[2]),
    .cfg_valid     (cfg_valid[2]),
    .cfg_write     (cfg_write[2]),
    .cfg_addr      (cfg_addr[2]),
    .cfg_wdata     (cfg_wdata[2]),
    .cfg_rdata     (cfg_rdata[2]),
    .cfg_rvalid    (cfg_rvalid[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[OWN_CHAINS + 2 * CLUSTER_CHAINS +: CLUSTER_CHAINS]),
    .scan_out      (scan_out[OWN_CHAINS + 2 * CLUSTER_CHAINS +: CLUSTER_CHAINS])
  );

  cgra_cluster u_cluster3 (
    .clk           (clk),
    .rst_n         (cluster_rst_n[3]),
    .hdr_in_valid  (hdr_in_valid[3]),
    .hdr_in_data   (hdr_in_data),
    .hdr_in_desc   (hdr_in_desc),
    .hdr_in_credit (hdr_in_credit[3]),
    .hdr_out_valid (hdr_out_valid[3]),
    .hdr_out_data  (hdr_out_data[3]),
    .hdr_out_meta  (hdr_out_meta[3]),
    .hdr_out_ready (hdr_out_ready[3]),
    .cfg_valid     (cfg_valid[3]),
    .cfg_write     (cfg_write[3]),
    .cfg_addr      (cfg_addr[3]),
    .cfg_wdata     (cfg_wdata[3]),
    .cfg_rdata     (cfg_rdata[3]),
    .cfg_rvalid    (cfg_rvalid[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[OWN_CHAINS + 3 * CLUSTER_CHAINS +: CLUSTER_CHAINS]),
    .scan_out      (scan_out[OWN_CHAINS + 3 * CLUSTER_CHAINS +: CLUSTER_CHAINS])
  );

  // The tile's own chains are stitched by the scan insertion step.
  assign scan_out[OWN_CHAINS-1:0] = '0;

endmodule
