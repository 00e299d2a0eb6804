module blackbuck_cmd #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        clk_reg,
  input  logic        rst_n,
  input  logic        reg_rst_n,

  input  logic        luma_valid,
  output logic        luma_ready,
  input  logic [79:0] luma_data,
  input  logic        orig_valid,
  output logic        orig_ready,
  input  logic [79:0] orig_data,
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [31:0] desc_data,

  output logic        coef_valid,
  input  logic        coef_ready,
  output logic [63:0] coef_data,
  output logic [15:0] coef_info,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [79:0] rec_data,
  output logic        dec_valid,
  input  logic        dec_ready,
  // the data register loads on the port's ready and stays ungated, as in cmd_east
  (* ungated *)
  output logic [31:0] dec_data,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  import cmd_pkg::*;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // reset synchronizers
  logic core_rst_n;
  logic regs_rst_n;

  cmd_sync u_core_reset (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  cmd_sync u_reg_reset (
    .clk (clk_reg),
    .d   (reg_rst_n),
    .q   (regs_rst_n)
  );

  // reset distribution
  // the synchronized core reset is registered once more beside each unit, so that no
  // reset net spans the block in one cycle; kit flops, because synthesis merges equal registers
  localparam int RESET_WEST = 0;
  localparam int RESET_FETCH = 1;
  localparam int RESET_NEIGHBOR = 2;
  localparam int RESET_MODEL = 3;
  localparam int RESET_RANK = 4;
  localparam int RESET_XFORM = 5;
  localparam int RESET_EAST = 6;
  localparam int RESET_CTRL = 7;
  localparam int RESET_LANE = 8;
  localparam int RESET_COPIES = RESET_LANE + LANES;

  logic                    core_rst;
  logic [RESET_COPIES-1:0] unit_rst_n;

  assign core_rst = !core_rst_n;

  for (genvar copy = 0; copy < RESET_COPIES; copy++) begin : g_reset
    DFFHQNx1_ASAP7_75t_R u_copy (
      .CLK (clk),
      .D   (core_rst),
      .QN  (unit_rst_n[copy])
    );
  end

  // handshake outputs
  // the units' own gating follows their reset copies, a cycle late, so the ports are
  // also gated here by the synchronizer output itself
  logic west_luma_ready;
  logic west_orig_ready;
  logic west_desc_ready;
  logic east_coef_valid;
  logic east_rec_valid;
  logic east_dec_valid;

  assign luma_ready = west_luma_ready & core_rst_n;
  assign orig_ready = west_orig_ready & core_rst_n;
  assign desc_ready = west_desc_ready & core_rst_n;
  assign coef_valid = east_coef_valid & core_rst_n;
  assign rec_valid = east_rec_valid & core_rst_n;
  assign dec_valid = east_dec_valid & core_rst_n;

  // west intake
  logic         bank_write_set;
  logic [3:0]   bank_write_enable;
  logic [7:0]   bank_write_address;
  logic [239:0] bank_write_data;
  logic [1:0]   set_full;
  logic         set_release;
  logic         set_release_index;
  logic         queue_valid;
  logic         queue_ready;
  logic [31:0]  queue_data;

  cmd_west u_west (
    .clk                (clk),
    .rst_n              (unit_rst_n[RESET_WEST]),
    .luma_valid         (luma_valid),
    .luma_ready         (west_luma_ready),
    .luma_data          (luma_data),
    .orig_valid         (orig_valid),
    .orig_ready         (west_orig_ready),
    .orig_data          (orig_data),
    .desc_valid         (desc_valid),
    .desc_ready         (west_desc_ready),
    .desc_data          (desc_data),
    .bank_write_set     (bank_write_set),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .set_full           (set_full),
    .set_release        (set_release),
    .set_release_index  (set_release_index),
    .queue_valid        (queue_valid),
    .queue_ready        (queue_ready),
    .queue_data         (queue_data)
  );

  // luma banks and broadcast
  logic         pass_start;
  logic         pass_set;
  logic [31:0]  pass_desc;
  logic         pass_busy;
  logic         bc_valid;
  logic         bc_first;
  logic         bc_last;
  logic [4:0]   bc_x;
  logic [4:0]   bc_y;
  logic [39:0]  bc_cb;
  logic [39:0]  bc_cr;
  logic [199:0] bc_luma;
  logic [39:0]  bc_ld;

  cmd_luma_fetch u_luma_fetch (
    .clk                (clk),
    .rst_n              (unit_rst_n[RESET_FETCH]),
    .scan_en            (scan_en),
    .bank_write_set     (bank_write_set),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .pass_start         (pass_start),
    .pass_set           (pass_set),
    .pass_desc          (pass_desc),
    .pass_busy          (pass_busy),
    .bc_valid           (bc_valid),
    .bc_first           (bc_first),
    .bc_last            (bc_last),
    .bc_x               (bc_x),
    .bc_y               (bc_y),
    .bc_cb              (bc_cb),
    .bc_cr              (bc_cr),
    .bc_luma            (bc_luma),
    .bc_ld              (bc_ld)
  );

  // references and edge stores
  logic              gather_start;
  logic [31:0]       gather_desc;
  logic              gather_done;
  logic              capture_enable;
  logic [RING*10-1:0] ring_cb;
  logic [RING*10-1:0] ring_cr;
  logic [RING*10-1:0] ring_t;
  logic              rc_valid;
  logic              rc_second;
  logic              rc_plane;
  logic [4:0]        rc_x;
  logic [4:0]        rc_y;
  logic [39:0]       rc_data;
  logic              win_valid;
  logic              win_second;
  logic              edge_done;

  cmd_neighbor u_neighbor (
    .clk            (clk),
    .rst_n          (unit_rst_n[RESET_NEIGHBOR]),
    .scan_en        (scan_en),
    .gather_start   (gather_start),
    .gather_desc    (gather_desc),
    .gather_done    (gather_done),
    .ring_cb        (ring_cb),
    .ring_cr        (ring_cr),
    .ring_t         (ring_t),
    .capture_enable (capture_enable),
    .bc_first       (bc_first),
    .bc_valid       (bc_valid),
    .bc_x           (bc_x),
    .bc_y           (bc_y),
    .bc_ld          (bc_ld),
    .rc_valid       (rc_valid),
    .rc_second      (rc_second),
    .rc_plane       (rc_plane),
    .rc_x           (rc_x),
    .rc_y           (rc_y),
    .rc_data        (rc_data),
    .win_valid      (win_valid),
    .win_second     (win_second),
    .edge_done      (edge_done)
  );

  // linear models
  logic             model_start;
  logic [31:0]      model_desc;
  logic             model_done;
  logic [6*110-1:0] models;

  cmd_model u_model (
    .clk         (clk),
    .rst_n       (unit_rst_n[RESET_MODEL]),
    .model_start (model_start),
    .model_desc  (model_desc),
    .ring_cb     (ring_cb),
    .ring_cr     (ring_cr),
    .ring_t      (ring_t),
    .model_done  (model_done),
    .models      (models)
  );

  // candidate lanes
  logic [LANES-1:0]     lane_enable;
  logic [LANES*4-1:0]   lane_cand;
  logic [LANES*110-1:0] lane_model;
  logic [31:0]          lane_desc;
  logic [LANES-1:0]     satd_valid;
  logic [LANES*24-1:0]  satd;
  logic [LANES-1:0]     fd_valid;
  logic [LANES-1:0]     fd_first;
  logic [LANES-1:0]     fd_last;
  logic [LANES*5-1:0]   fd_x;
  logic [LANES*5-1:0]   fd_y;
  logic [LANES*40-1:0]  fd_pred_cb;
  logic [LANES*40-1:0]  fd_pred_cr;
  logic [LANES*40-1:0]  fd_orig_cb;
  logic [LANES*40-1:0]  fd_orig_cr;

  // candidates each lane implements, 11 bits a lane from lane 0
  // with three lanes the plan gives lane 1 only DC, HOR, TS_L, TS2 and TS2_T
  // and lane 2 only HOR, VER and BI, and lane 0 takes every feed pass
  localparam logic [LANES*11-1:0] LANE_CANDIDATES = (LANES == 3) ? (LANES*11)'({11'h01c, 11'h546, 11'h7ff})
                                                  : {LANES{11'h01f}} | (LANES*11)'({22{1'b1}});

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cmd_lane #(
      .CANDIDATES (LANE_CANDIDATES[lane*11 +: 11])
    ) u_lane (
      .clk        (clk),
      .rst_n      (unit_rst_n[RESET_LANE + lane]),
      .enable     (lane_enable[lane]),
      .cand       (lane_cand[lane*4 +: 4]),
      .desc       (lane_desc),
      .model      (lane_model[lane*110 +: 110]),
      .ring_cb    (ring_cb),
      .ring_cr    (ring_cr),
      .bc_valid   (bc_valid),
      .bc_first   (bc_first),
      .bc_last    (bc_last),
      .bc_x       (bc_x),
      .bc_y       (bc_y),
      .bc_cb      (bc_cb),
      .bc_cr      (bc_cr),
      .bc_luma    (bc_luma),
      .satd_valid (satd_valid[lane]),
      .satd       (satd[lane*24 +: 24]),
      .fd_valid   (fd_valid[lane]),
      .fd_first   (fd_first[lane]),
      .fd_last    (fd_last[lane]),
      .fd_x       (fd_x[lane*5 +: 5]),
      .fd_y       (fd_y[lane*5 +: 5]),
      .fd_pred_cb (fd_pred_cb[lane*40 +: 40]),
      .fd_pred_cr (fd_pred_cr[lane*40 +: 40]),
      .fd_orig_cb (fd_orig_cb[lane*40 +: 40]),
      .fd_orig_cr (fd_orig_cr[lane*40 +: 40])
    );
  end

  // ranking
  config_t    core_config;
  logic       rank_clear;
  logic [3:0] rank_first;
  logic [3:0] rank_second;

  cmd_rank #(
    .LANES (LANES)
  ) u_rank (
    .clk         (clk),
    .rst_n       (unit_rst_n[RESET_RANK]),
    .rank_clear  (rank_clear),
    .satd_valid  (satd_valid),
    .satd        (satd),
    .lane_cand   (lane_cand),
    .lambda_satd (core_config.lambda_satd),
    .mode_bits   (core_config.mode_bits),
    .rank_first  (rank_first),
    .rank_second (rank_second)
  );

  // transform path
  logic         unit_start;
  logic [31:0]  unit_desc;
  logic [3:0]   unit_first;
  logic [3:0]   unit_second;
  logic         unit_duplicate;
  logic         xform_ready;
  logic         feed_second;
  logic         cw_enable;
  logic         cw_buffer;
  logic [7:0]   cw_address;
  logic [127:0] cw_data;
  logic [8:0]   coef_read_pointer;
  logic         tw_enable;
  logic         tw_plane;
  logic [8:0]   tw_word;
  logic [79:0]  tw_data;
  logic         rec_idle;
  logic         dq_push;
  logic [63:0]  dq_data;
  logic         dq_full;
  logic         rec_release;

  cmd_xform u_xform (
    .clk               (clk),
    .rst_n             (unit_rst_n[RESET_XFORM]),
    .scan_en           (scan_en),
    .unit_start        (unit_start),
    .unit_desc         (unit_desc),
    .unit_first        (unit_first),
    .unit_second       (unit_second),
    .unit_duplicate    (unit_duplicate),
    .unit_config       (core_config),
    .xform_ready       (xform_ready),
    .feed_second       (feed_second),
    .fd_valid          (fd_valid[0]),
    .fd_first          (fd_first[0]),
    .fd_last           (fd_last[0]),
    .fd_x              (fd_x[4:0]),
    .fd_y              (fd_y[4:0]),
    .fd_pred_cb        (fd_pred_cb[39:0]),
    .fd_pred_cr        (fd_pred_cr[39:0]),
    .fd_orig_cb        (fd_orig_cb[39:0]),
    .fd_orig_cr        (fd_orig_cr[39:0]),
    .cw_enable         (cw_enable),
    .cw_buffer         (cw_buffer),
    .cw_address        (cw_address),
    .cw_data           (cw_data),
    .coef_read_pointer (coef_read_pointer),
    .tw_enable         (tw_enable),
    .tw_plane          (tw_plane),
    .tw_word           (tw_word),
    .tw_data           (tw_data),
    .rec_idle          (rec_idle),
    .rc_valid          (rc_valid),
    .rc_second         (rc_second),
    .rc_plane          (rc_plane),
    .rc_x              (rc_x),
    .rc_y              (rc_y),
    .rc_data           (rc_data),
    .win_valid         (win_valid),
    .win_second        (win_second),
    .dq_push           (dq_push),
    .dq_data           (dq_data),
    .dq_full           (dq_full),
    .rec_release       (rec_release)
  );

  // east streams, CTU and coefficient buffers
  logic [31:0] units_sent;

  cmd_east u_east (
    .clk               (clk),
    .rst_n             (unit_rst_n[RESET_EAST]),
    .cw_enable         (cw_enable),
    .cw_buffer         (cw_buffer),
    .cw_address        (cw_address),
    .cw_data           (cw_data),
    .coef_read_pointer (coef_read_pointer),
    .tw_enable         (tw_enable),
    .tw_plane          (tw_plane),
    .tw_word           (tw_word),
    .tw_data           (tw_data),
    .rec_idle          (rec_idle),
    .dq_push           (dq_push),
    .dq_data           (dq_data),
    .dq_full           (dq_full),
    .rec_release       (rec_release),
    .coef_valid        (east_coef_valid),
    .coef_ready        (coef_ready),
    .coef_data         (coef_data),
    .coef_info         (coef_info),
    .rec_valid         (east_rec_valid),
    .rec_ready         (rec_ready),
    .rec_data          (rec_data),
    .dec_valid         (east_dec_valid),
    .dec_ready         (dec_ready),
    .dec_data          (dec_data),
    .units_sent        (units_sent)
  );

  // sequencer
  config_t register_config;
  logic    commit_pending;
  logic    commit_ack;
  logic    core_idle;

  cmd_ctrl #(
    .LANES           (LANES),
    .LANE_CANDIDATES (LANE_CANDIDATES)
  ) u_ctrl (
    .clk               (clk),
    .rst_n             (unit_rst_n[RESET_CTRL]),
    .queue_valid       (queue_valid),
    .queue_ready       (queue_ready),
    .queue_data        (queue_data),
    .set_full          (set_full),
    .set_release       (set_release),
    .set_release_index (set_release_index),
    .register_config   (register_config),
    .commit_pending    (commit_pending),
    .commit_ack        (commit_ack),
    .core_config       (core_config),
    .core_idle         (core_idle),
    .pass_start        (pass_start),
    .pass_set          (pass_set),
    .pass_desc         (pass_desc),
    .pass_busy         (pass_busy),
    .gather_start      (gather_start),
    .gather_desc       (gather_desc),
    .gather_done       (gather_done),
    .capture_enable    (capture_enable),
    .edge_done         (edge_done),
    .model_start       (model_start),
    .model_desc        (model_desc),
    .model_done        (model_done),
    .models            (models),
    .lane_enable       (lane_enable),
    .lane_cand         (lane_cand),
    .lane_model        (lane_model),
    .lane_desc         (lane_desc),
    .satd_valid        (satd_valid),
    .rank_clear        (rank_clear),
    .rank_first        (rank_first),
    .rank_second       (rank_second),
    .unit_start        (unit_start),
    .unit_desc         (unit_desc),
    .unit_first        (unit_first),
    .unit_second       (unit_second),
    .unit_duplicate    (unit_duplicate),
    .xform_ready       (xform_ready),
    .feed_second       (feed_second),
    .win_valid         (win_valid)
  );

  // registers on clk_reg
  cmd_regs u_regs (
    .clk_reg         (clk_reg),
    .rst_n           (regs_rst_n),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .register_config (register_config),
    .commit_pending  (commit_pending),
    .commit_ack      (commit_ack),
    .core_idle       (core_idle),
    .units_sent      (units_sent)
  );

endmodule
