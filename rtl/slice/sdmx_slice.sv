// the range runs of the testbench set FRAMES from the simulator's command line
`ifndef SDMX_FRAMES
`define SDMX_FRAMES 16
`endif

module sdmx_slice #(
  parameter int FRAMES = `SDMX_FRAMES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]   scan_out,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic [1:0]   slice_id,

  input  logic         upl_rx_tvalid,
  input  logic [127:0] upl_rx_tdata,
  input  logic [15:0]  upl_rx_tkeep,
  input  logic         upl_rx_tlast,
  input  logic         upl_rx_tuser,

  output logic         upl_tx_tvalid,
  input  logic         upl_tx_tready,
  output logic [127:0] upl_tx_tdata,
  output logic [15:0]  upl_tx_tkeep,
  output logic         upl_tx_tlast,
  output logic         upl_tx_tuser,

  input  logic         host_rx_tvalid,
  output logic         host_rx_tready,
  input  logic [127:0] host_rx_tdata,
  input  logic [15:0]  host_rx_tkeep,
  input  logic         host_rx_tlast,
  input  logic [13:0]  host_rx_tuser,

  output logic         host_tx_tvalid,
  output logic [127:0] host_tx_tdata,
  output logic [15:0]  host_tx_tkeep,
  output logic         host_tx_tlast,
  output logic [38:0]  host_tx_tuser,

  output logic         lk_n2h_req_valid,
  output logic [5:0]   lk_n2h_req_tag,
  output logic [5:0]   lk_n2h_req_chan,
  output logic         lk_n2h_req_key,
  output logic [47:0]  lk_n2h_req_mac,
  output logic         lk_n2h_req_learn,
  output logic [47:0]  lk_n2h_req_smac,
  output logic [7:0]   lk_n2h_req_dest,
  input  logic         lk_n2h_credit,
  input  logic         lk_n2h_rsp_valid,
  input  logic [5:0]   lk_n2h_rsp_tag,
  input  logic         lk_n2h_rsp_hit,
  input  logic [7:0]   lk_n2h_rsp_dest,

  output logic         lk_h2n_req_valid,
  output logic [5:0]   lk_h2n_req_tag,
  output logic [5:0]   lk_h2n_req_chan,
  output logic         lk_h2n_req_key,
  output logic [47:0]  lk_h2n_req_mac,
  output logic         lk_h2n_req_learn,
  output logic [47:0]  lk_h2n_req_smac,
  output logic [7:0]   lk_h2n_req_dest,
  input  logic         lk_h2n_credit,
  input  logic         lk_h2n_rsp_valid,
  input  logic [5:0]   lk_h2n_rsp_tag,
  input  logic         lk_h2n_rsp_hit,
  input  logic [7:0]   lk_h2n_rsp_dest,

  output logic         xs_n2h_req,
  output logic [7:0]   xs_n2h_req_dest,
  output logic         xs_n2h_last_soon,
  output logic [7:0]   xs_n2h_accept,
  output logic         xs_n2h_tvalid,
  output logic [127:0] xs_n2h_tdata,
  output logic         xs_n2h_tfirst,
  output logic         xs_n2h_tlast,
  output logic [3:0]   xs_n2h_tbytes,
  output logic         xs_n2h_terr,
  output logic [7:0]   xs_n2h_tdest,
  output logic [30:0]  xs_n2h_tmeta,
  input  logic [7:0]   xs_n2h_grant,
  input  logic [7:0]   xs_n2h_drop,
  input  logic         xs_n2h_hold,

  output logic         xs_h2n_req,
  output logic [7:0]   xs_h2n_req_dest,
  output logic         xs_h2n_last_soon,
  output logic [7:0]   xs_h2n_accept,
  output logic         xs_h2n_tvalid,
  output logic [127:0] xs_h2n_tdata,
  output logic         xs_h2n_tfirst,
  output logic         xs_h2n_tlast,
  output logic [3:0]   xs_h2n_tbytes,
  output logic         xs_h2n_terr,
  output logic [7:0]   xs_h2n_tdest,
  output logic [30:0]  xs_h2n_tmeta,
  input  logic [7:0]   xs_h2n_grant,
  input  logic [7:0]   xs_h2n_drop,
  input  logic         xs_h2n_hold,

  input  logic         xd_host_tvalid,
  input  logic [127:0] xd_host_tdata,
  input  logic         xd_host_tfirst,
  input  logic         xd_host_tlast,
  input  logic [3:0]   xd_host_tbytes,
  input  logic         xd_host_terr,
  input  logic [30:0]  xd_host_tmeta,
  output logic         xd_host_credit,

  input  logic         xd_upl_tvalid,
  input  logic [127:0] xd_upl_tdata,
  input  logic         xd_upl_tfirst,
  input  logic         xd_upl_tlast,
  input  logic [3:0]   xd_upl_tbytes,
  input  logic         xd_upl_terr,
  input  logic [30:0]  xd_upl_tmeta,
  output logic         xd_upl_credit,

  output logic         init_done
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // reset and slice number input flops
  logic rst_input_n;
  logic rst_slice_n;
  logic [1:0] slice_number;

  always_ff @(posedge clk) begin
    rst_input_n <= rst_n;
    slice_number <= slice_id;
  end

  assign rst_slice_n = rst_input_n | test_mode;

  // tables
  logic svid_req;
  logic [11:0] svid_idx;
  logic svid_gnt;
  logic svid_rvalid;
  logic [6:0] svid_rdata;
  logic chn_a_req;
  logic [5:0] chn_a_idx;
  logic chn_a_gnt;
  logic chn_a_rvalid;
  logic [27:0] chn_a_rdata;
  logic chn_b_req;
  logic [5:0] chn_b_idx;
  logic chn_b_gnt;
  logic chn_b_rvalid;
  logic [27:0] chn_b_rdata;
  logic vpm_req;
  logic [7:0] vpm_idx;
  logic vpm_gnt;
  logic vpm_rvalid;
  logic [31:0] vpm_rdata;
  logic tbl_req;
  logic [1:0] tbl_sel;
  logic tbl_we;
  logic [11:0] tbl_index;
  logic [31:0] tbl_wdata;
  logic tbl_done;
  logic [31:0] tbl_rdata;

  sdmx_slice_tables u_tables (
    .clk          (clk),
    .rst_n        (rst_slice_n),
    .test_mode    (test_mode),
    .init_done    (init_done),
    .svid_req     (svid_req),
    .svid_idx     (svid_idx),
    .svid_gnt     (svid_gnt),
    .svid_rvalid  (svid_rvalid),
    .svid_rdata   (svid_rdata),
    .chn_a_req    (chn_a_req),
    .chn_a_idx    (chn_a_idx),
    .chn_a_gnt    (chn_a_gnt),
    .chn_a_rvalid (chn_a_rvalid),
    .chn_a_rdata  (chn_a_rdata),
    .chn_b_req    (chn_b_req),
    .chn_b_idx    (chn_b_idx),
    .chn_b_gnt    (chn_b_gnt),
    .chn_b_rvalid (chn_b_rvalid),
    .chn_b_rdata  (chn_b_rdata),
    .vpm_req      (vpm_req),
    .vpm_idx      (vpm_idx),
    .vpm_gnt      (vpm_gnt),
    .vpm_rvalid   (vpm_rvalid),
    .vpm_rdata    (vpm_rdata),
    .tbl_req      (tbl_req),
    .tbl_sel      (tbl_sel),
    .tbl_we       (tbl_we),
    .tbl_index    (tbl_index),
    .tbl_wdata    (tbl_wdata),
    .tbl_done     (tbl_done),
    .tbl_rdata    (tbl_rdata)
  );

  // configuration target
  logic ev_rx_frames;
  logic ev_rx_notag;
  logic ev_rx_unmapped;
  logic ev_rx_overflow;
  logic ev_rx_errdrop;
  logic ev_rx_runt;
  logic ev_rx_filtered;
  logic ev_hrx_frames;
  logic ev_hrx_badchan;
  logic ev_hrx_errdrop;
  logic ev_hrx_oversize;
  logic ev_hrx_filtered;
  logic ev_utx_frames;
  logic ev_htx_frames;

  sdmx_slice_cfg u_cfg (
    .clk             (clk),
    .rst_n           (rst_slice_n),
    .test_mode       (test_mode),
    .slice_id        (slice_number),
    .init_done       (init_done),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .tbl_req         (tbl_req),
    .tbl_sel         (tbl_sel),
    .tbl_we          (tbl_we),
    .tbl_index       (tbl_index),
    .tbl_wdata       (tbl_wdata),
    .tbl_done        (tbl_done),
    .tbl_rdata       (tbl_rdata),
    .ev_rx_frames    (ev_rx_frames),
    .ev_rx_notag     (ev_rx_notag),
    .ev_rx_unmapped  (ev_rx_unmapped),
    .ev_rx_overflow  (ev_rx_overflow),
    .ev_rx_errdrop   (ev_rx_errdrop),
    .ev_rx_runt      (ev_rx_runt),
    .ev_rx_filtered  (ev_rx_filtered),
    .ev_hrx_frames   (ev_hrx_frames),
    .ev_hrx_badchan  (ev_hrx_badchan),
    .ev_hrx_errdrop  (ev_hrx_errdrop),
    .ev_hrx_oversize (ev_hrx_oversize),
    .ev_hrx_filtered (ev_hrx_filtered),
    .ev_utx_frames   (ev_utx_frames),
    .ev_htx_frames   (ev_htx_frames)
  );

  // network to host
  logic n2h_wr_valid;
  logic n2h_wr_ready;
  logic [127:0] n2h_wr_data;
  logic n2h_wr_first;
  logic n2h_wr_last;
  logic [3:0] n2h_wr_bytes;
  logic n2h_wr_err;
  logic n2h_wr_tag_valid;
  logic [4:0] n2h_wr_tag;
  logic n2h_wr_tag_drop;
  logic n2h_dec_valid;
  logic [4:0] n2h_dec_tag;
  logic [7:0] n2h_dec_dest;
  logic [30:0] n2h_dec_meta;

  sdmx_slice_upl_rx u_upl_rx (
    .clk              (clk),
    .rst_n            (rst_slice_n),
    .init_done        (init_done),
    .slice_id         (slice_number),
    .upl_rx_tvalid    (upl_rx_tvalid),
    .upl_rx_tdata     (upl_rx_tdata),
    .upl_rx_tkeep     (upl_rx_tkeep),
    .upl_rx_tlast     (upl_rx_tlast),
    .upl_rx_tuser     (upl_rx_tuser),
    .svid_req         (svid_req),
    .svid_idx         (svid_idx),
    .svid_gnt         (svid_gnt),
    .svid_rvalid      (svid_rvalid),
    .svid_rdata       (svid_rdata),
    .chn_a_req        (chn_a_req),
    .chn_a_idx        (chn_a_idx),
    .chn_a_gnt        (chn_a_gnt),
    .chn_a_rvalid     (chn_a_rvalid),
    .chn_a_rdata      (chn_a_rdata),
    .lk_n2h_req_valid (lk_n2h_req_valid),
    .lk_n2h_req_tag   (lk_n2h_req_tag),
    .lk_n2h_req_chan  (lk_n2h_req_chan),
    .lk_n2h_req_key   (lk_n2h_req_key),
    .lk_n2h_req_mac   (lk_n2h_req_mac),
    .lk_n2h_req_learn (lk_n2h_req_learn),
    .lk_n2h_req_smac  (lk_n2h_req_smac),
    .lk_n2h_req_dest  (lk_n2h_req_dest),
    .lk_n2h_credit    (lk_n2h_credit),
    .lk_n2h_rsp_valid (lk_n2h_rsp_valid),
    .lk_n2h_rsp_tag   (lk_n2h_rsp_tag),
    .lk_n2h_rsp_hit   (lk_n2h_rsp_hit),
    .lk_n2h_rsp_dest  (lk_n2h_rsp_dest),
    .wr_valid         (n2h_wr_valid),
    .wr_data          (n2h_wr_data),
    .wr_first         (n2h_wr_first),
    .wr_last          (n2h_wr_last),
    .wr_bytes         (n2h_wr_bytes),
    .wr_err           (n2h_wr_err),
    .wr_ready         (n2h_wr_ready),
    .wr_tag_valid     (n2h_wr_tag_valid),
    .wr_tag           (n2h_wr_tag),
    .wr_tag_drop      (n2h_wr_tag_drop),
    .dec_valid        (n2h_dec_valid),
    .dec_tag          (n2h_dec_tag),
    .dec_dest         (n2h_dec_dest),
    .dec_meta         (n2h_dec_meta),
    .ev_rx_frames     (ev_rx_frames),
    .ev_rx_notag      (ev_rx_notag),
    .ev_rx_unmapped   (ev_rx_unmapped),
    .ev_rx_runt       (ev_rx_runt),
    .ev_rx_filtered   (ev_rx_filtered)
  );

  sdmx_buf #(
    .STORE_FWD (0),
    .FRAMES    (FRAMES)
  ) u_n2h_buf (
    .clk          (clk),
    .rst_n        (rst_slice_n),
    .test_mode    (test_mode),
    .wr_valid     (n2h_wr_valid),
    .wr_ready     (n2h_wr_ready),
    .wr_data      (n2h_wr_data),
    .wr_first     (n2h_wr_first),
    .wr_last      (n2h_wr_last),
    .wr_bytes     (n2h_wr_bytes),
    .wr_err       (n2h_wr_err),
    .wr_tag_valid (n2h_wr_tag_valid),
    .wr_tag       (n2h_wr_tag),
    .wr_tag_drop  (n2h_wr_tag_drop),
    .dec_valid    (n2h_dec_valid),
    .dec_tag      (n2h_dec_tag),
    .dec_dest     (n2h_dec_dest),
    .dec_meta     (n2h_dec_meta),
    .ev_overflow  (ev_rx_overflow),
    .ev_errdrop   (ev_rx_errdrop),
    .req          (xs_n2h_req),
    .req_dest     (xs_n2h_req_dest),
    .last_soon    (xs_n2h_last_soon),
    .accept       (xs_n2h_accept),
    .tvalid       (xs_n2h_tvalid),
    .tdata        (xs_n2h_tdata),
    .tfirst       (xs_n2h_tfirst),
    .tlast        (xs_n2h_tlast),
    .tbytes       (xs_n2h_tbytes),
    .terr         (xs_n2h_terr),
    .tdest        (xs_n2h_tdest),
    .tmeta        (xs_n2h_tmeta),
    .grant        (xs_n2h_grant),
    .drop         (xs_n2h_drop),
    .hold         (xs_n2h_hold)
  );

  sdmx_slice_host_tx u_host_tx (
    .clk            (clk),
    .rst_n          (rst_slice_n),
    .test_mode      (test_mode),
    .xd_host_tvalid (xd_host_tvalid),
    .xd_host_tdata  (xd_host_tdata),
    .xd_host_tfirst (xd_host_tfirst),
    .xd_host_tlast  (xd_host_tlast),
    .xd_host_tbytes (xd_host_tbytes),
    .xd_host_terr   (xd_host_terr),
    .xd_host_tmeta  (xd_host_tmeta),
    .xd_host_credit (xd_host_credit),
    .host_tx_tvalid (host_tx_tvalid),
    .host_tx_tdata  (host_tx_tdata),
    .host_tx_tkeep  (host_tx_tkeep),
    .host_tx_tlast  (host_tx_tlast),
    .host_tx_tuser  (host_tx_tuser),
    .vpm_req        (vpm_req),
    .vpm_idx        (vpm_idx),
    .vpm_gnt        (vpm_gnt),
    .vpm_rvalid     (vpm_rvalid),
    .vpm_rdata      (vpm_rdata),
    .ev_htx_frames  (ev_htx_frames)
  );

  // host to network
  logic h2n_wr_valid;
  logic h2n_wr_ready;
  logic [127:0] h2n_wr_data;
  logic h2n_wr_first;
  logic h2n_wr_last;
  logic [3:0] h2n_wr_bytes;
  logic h2n_wr_err;
  logic h2n_wr_tag_valid;
  logic [4:0] h2n_wr_tag;
  logic h2n_wr_tag_drop;
  logic h2n_dec_valid;
  logic [4:0] h2n_dec_tag;
  logic [7:0] h2n_dec_dest;
  logic [30:0] h2n_dec_meta;

  sdmx_slice_host_rx u_host_rx (
    .clk              (clk),
    .rst_n            (rst_slice_n),
    .init_done        (init_done),
    .slice_id         (slice_number),
    .host_rx_tvalid   (host_rx_tvalid),
    .host_rx_tdata    (host_rx_tdata),
    .host_rx_tkeep    (host_rx_tkeep),
    .host_rx_tlast    (host_rx_tlast),
    .host_rx_tuser    (host_rx_tuser),
    .host_rx_tready   (host_rx_tready),
    .chn_b_req        (chn_b_req),
    .chn_b_idx        (chn_b_idx),
    .chn_b_gnt        (chn_b_gnt),
    .chn_b_rvalid     (chn_b_rvalid),
    .chn_b_rdata      (chn_b_rdata),
    .lk_h2n_req_valid (lk_h2n_req_valid),
    .lk_h2n_req_tag   (lk_h2n_req_tag),
    .lk_h2n_req_chan  (lk_h2n_req_chan),
    .lk_h2n_req_key   (lk_h2n_req_key),
    .lk_h2n_req_mac   (lk_h2n_req_mac),
    .lk_h2n_req_learn (lk_h2n_req_learn),
    .lk_h2n_req_smac  (lk_h2n_req_smac),
    .lk_h2n_req_dest  (lk_h2n_req_dest),
    .lk_h2n_credit    (lk_h2n_credit),
    .lk_h2n_rsp_valid (lk_h2n_rsp_valid),
    .lk_h2n_rsp_tag   (lk_h2n_rsp_tag),
    .lk_h2n_rsp_hit   (lk_h2n_rsp_hit),
    .lk_h2n_rsp_dest  (lk_h2n_rsp_dest),
    .wr_valid         (h2n_wr_valid),
    .wr_ready         (h2n_wr_ready),
    .wr_data          (h2n_wr_data),
    .wr_first         (h2n_wr_first),
    .wr_last          (h2n_wr_last),
    .wr_bytes         (h2n_wr_bytes),
    .wr_err           (h2n_wr_err),
    .wr_tag_valid     (h2n_wr_tag_valid),
    .wr_tag           (h2n_wr_tag),
    .wr_tag_drop      (h2n_wr_tag_drop),
    .dec_valid        (h2n_dec_valid),
    .dec_tag          (h2n_dec_tag),
    .dec_dest         (h2n_dec_dest),
    .dec_meta         (h2n_dec_meta),
    .ev_hrx_frames    (ev_hrx_frames),
    .ev_hrx_badchan   (ev_hrx_badchan),
    .ev_hrx_oversize  (ev_hrx_oversize),
    .ev_hrx_filtered  (ev_hrx_filtered)
  );

  // The H2N buffer never drops at the first beat, so its overflow event has no counter.
  // verilator lint_off PINCONNECTEMPTY
  sdmx_buf #(
    .STORE_FWD (1),
    .FRAMES    (FRAMES)
  ) u_h2n_buf (
    .clk          (clk),
    .rst_n        (rst_slice_n),
    .test_mode    (test_mode),
    .wr_valid     (h2n_wr_valid),
    .wr_ready     (h2n_wr_ready),
    .wr_data      (h2n_wr_data),
    .wr_first     (h2n_wr_first),
    .wr_last      (h2n_wr_last),
    .wr_bytes     (h2n_wr_bytes),
    .wr_err       (h2n_wr_err),
    .wr_tag_valid (h2n_wr_tag_valid),
    .wr_tag       (h2n_wr_tag),
    .wr_tag_drop  (h2n_wr_tag_drop),
    .dec_valid    (h2n_dec_valid),
    .dec_tag      (h2n_dec_tag),
    .dec_dest     (h2n_dec_dest),
    .dec_meta     (h2n_dec_meta),
    .ev_overflow  (),
    .ev_errdrop   (ev_hrx_errdrop),
    .req          (xs_h2n_req),
    .req_dest     (xs_h2n_req_dest),
    .last_soon    (xs_h2n_last_soon),
    .accept       (xs_h2n_accept),
    .tvalid       (xs_h2n_tvalid),
    .tdata        (xs_h2n_tdata),
    .tfirst       (xs_h2n_tfirst),
    .tlast        (xs_h2n_tlast),
    .tbytes       (xs_h2n_tbytes),
    .terr         (xs_h2n_terr),
    .tdest        (xs_h2n_tdest),
    .tmeta        (xs_h2n_tmeta),
    .grant        (xs_h2n_grant),
    .drop         (xs_h2n_drop),
    .hold         (xs_h2n_hold)
  );
  // verilator lint_on PINCONNECTEMPTY

  sdmx_slice_upl_tx u_upl_tx (
    .clk           (clk),
    .rst_n         (rst_slice_n),
    .test_mode     (test_mode),
    .xd_upl_tvalid (xd_upl_tvalid),
    .xd_upl_tdata  (xd_upl_tdata),
    .xd_upl_tfirst (xd_upl_tfirst),
    .xd_upl_tlast  (xd_upl_tlast),
    .xd_upl_tbytes (xd_upl_tbytes),
    .xd_upl_terr   (xd_upl_terr),
    .xd_upl_tmeta  (xd_upl_tmeta),
    .xd_upl_credit (xd_upl_credit),
    .upl_tx_tvalid (upl_tx_tvalid),
    .upl_tx_tdata  (upl_tx_tdata),
    .upl_tx_tkeep  (upl_tx_tkeep),
    .upl_tx_tlast  (upl_tx_tlast),
    .upl_tx_tuser  (upl_tx_tuser),
    .upl_tx_tready (upl_tx_tready),
    .ev_utx_frames (ev_utx_frames)
  );

endmodule
