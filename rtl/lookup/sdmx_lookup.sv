module sdmx_lookup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        ntc_valid,
  output logic [63:0] ntc_data,
  output logic        init_done,

  input  logic        lk0_n2h_req_valid,
  input  logic [5:0]  lk0_n2h_req_tag,
  input  logic [5:0]  lk0_n2h_req_chan,
  input  logic        lk0_n2h_req_key,
  input  logic [47:0] lk0_n2h_req_mac,
  input  logic        lk0_n2h_req_learn,
  input  logic [47:0] lk0_n2h_req_smac,
  input  logic [7:0]  lk0_n2h_req_dest,
  output logic        lk0_n2h_credit,
  output logic        lk0_n2h_rsp_valid,
  output logic [5:0]  lk0_n2h_rsp_tag,
  output logic        lk0_n2h_rsp_hit,
  output logic [7:0]  lk0_n2h_rsp_dest,

  input  logic        lk0_h2n_req_valid,
  input  logic [5:0]  lk0_h2n_req_tag,
  input  logic [5:0]  lk0_h2n_req_chan,
  input  logic        lk0_h2n_req_key,
  input  logic [47:0] lk0_h2n_req_mac,
  input  logic        lk0_h2n_req_learn,
  input  logic [47:0] lk0_h2n_req_smac,
  input  logic [7:0]  lk0_h2n_req_dest,
  output logic        lk0_h2n_credit,
  output logic        lk0_h2n_rsp_valid,
  output logic [5:0]  lk0_h2n_rsp_tag,
  output logic        lk0_h2n_rsp_hit,
  output logic [7:0]  lk0_h2n_rsp_dest,

  input  logic        lk1_n2h_req_valid,
  input  logic [5:0]  lk1_n2h_req_tag,
  input  logic [5:0]  lk1_n2h_req_chan,
  input  logic        lk1_n2h_req_key,
  input  logic [47:0] lk1_n2h_req_mac,
  input  logic        lk1_n2h_req_learn,
  input  logic [47:0] lk1_n2h_req_smac,
  input  logic [7:0]  lk1_n2h_req_dest,
  output logic        lk1_n2h_credit,
  output logic        lk1_n2h_rsp_valid,
  output logic [5:0]  lk1_n2h_rsp_tag,
  output logic        lk1_n2h_rsp_hit,
  output logic [7:0]  lk1_n2h_rsp_dest,

  input  logic        lk1_h2n_req_valid,
  input  logic [5:0]  lk1_h2n_req_tag,
  input  logic [5:0]  lk1_h2n_req_chan,
  input  logic        lk1_h2n_req_key,
  input  logic [47:0] lk1_h2n_req_mac,
  input  logic        lk1_h2n_req_learn,
  input  logic [47:0] lk1_h2n_req_smac,
  input  logic [7:0]  lk1_h2n_req_dest,
  output logic        lk1_h2n_credit,
  output logic        lk1_h2n_rsp_valid,
  output logic [5:0]  lk1_h2n_rsp_tag,
  output logic        lk1_h2n_rsp_hit,
  output logic [7:0]  lk1_h2n_rsp_dest,

  input  logic        lk2_n2h_req_valid,
  input  logic [5:0]  lk2_n2h_req_tag,
  input  logic [5:0]  lk2_n2h_req_chan,
  input  logic        lk2_n2h_req_key,
  input  logic [47:0] lk2_n2h_req_mac,
  input  logic        lk2_n2h_req_learn,
  input  logic [47:0] lk2_n2h_req_smac,
  input  logic [7:0]  lk2_n2h_req_dest,
  output logic        lk2_n2h_credit,
  output logic        lk2_n2h_rsp_valid,
  output logic [5:0]  lk2_n2h_rsp_tag,
  output logic        lk2_n2h_rsp_hit,
  output logic [7:0]  lk2_n2h_rsp_dest,

  input  logic        lk2_h2n_req_valid,
  input  logic [5:0]  lk2_h2n_req_tag,
  input  logic [5:0]  lk2_h2n_req_chan,
  input  logic        lk2_h2n_req_key,
  input  logic [47:0] lk2_h2n_req_mac,
  input  logic        lk2_h2n_req_learn,
  input  logic [47:0] lk2_h2n_req_smac,
  input  logic [7:0]  lk2_h2n_req_dest,
  output logic        lk2_h2n_credit,
  output logic        lk2_h2n_rsp_valid,
  output logic [5:0]  lk2_h2n_rsp_tag,
  output logic        lk2_h2n_rsp_hit,
  output logic [7:0]  lk2_h2n_rsp_dest,

  input  logic        lk3_n2h_req_valid,
  input  logic [5:0]  lk3_n2h_req_tag,
  input  logic [5:0]  lk3_n2h_req_chan,
  input  logic        lk3_n2h_req_key,
  input  logic [47:0] lk3_n2h_req_mac,
  input  logic        lk3_n2h_req_learn,
  input  logic [47:0] lk3_n2h_req_smac,
  input  logic [7:0]  lk3_n2h_req_dest,
  output logic        lk3_n2h_credit,
  output logic        lk3_n2h_rsp_valid,
  output logic [5:0]  lk3_n2h_rsp_tag,
  output logic        lk3_n2h_rsp_hit,
  output logic [7:0]  lk3_n2h_rsp_dest,

  input  logic        lk3_h2n_req_valid,
  input  logic [5:0]  lk3_h2n_req_tag,
  input  logic [5:0]  lk3_h2n_req_chan,
  input  logic        lk3_h2n_req_key,
  input  logic [47:0] lk3_h2n_req_mac,
  input  logic        lk3_h2n_req_learn,
  input  logic [47:0] lk3_h2n_req_smac,
  input  logic [7:0]  lk3_h2n_req_dest,
  output logic        lk3_h2n_credit,
  output logic        lk3_h2n_rsp_valid,
  output logic [5:0]  lk3_h2n_rsp_tag,
  output logic        lk3_h2n_rsp_hit,
  output logic [7:0]  lk3_h2n_rsp_dest
);

  // scan chains are stitched after synthesis
  assign scan_out = 2'b00;

  // reset input flop
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // write engine to pipes
  logic         engine_write;
  logic [3:0]   engine_ways;
  logic [127:0] engine_wdata;
  logic [7:0]   engine_addr;
  logic         engine_learn;
  logic [1:0]   engine_way;
  logic [5:0]   engine_chan;
  logic [47:0]  engine_mac;

  logic         west_free;
  logic         west_grant;
  logic         west_force;
  logic [127:0] west_word;
  logic         west_hit;
  logic [1:0]   west_hit_state;
  logic [7:0]   west_hit_dest;
  logic [2:0]   west_target;
  logic         west_full;
  logic         west_learn_valid;
  logic [5:0]   west_learn_chan;
  logic [47:0]  west_learn_mac;
  logic [7:0]   west_learn_dest;
  logic         west_ev_key;
  logic         west_ev_hit;
  logic [3:0]   west_ce;
  logic [3:0]   west_we;
  logic [7:0]   west_addr;
  logic [511:0] west_rdata;

  logic         east_free;
  logic         east_grant;
  logic         east_force;
  logic [127:0] east_word;
  logic         east_hit;
  logic [1:0]   east_hit_state;
  logic [7:0]   east_hit_dest;
  logic [2:0]   east_target;
  logic         east_full;
  logic         east_learn_valid;
  logic [5:0]   east_learn_chan;
  logic [47:0]  east_learn_mac;
  logic [7:0]   east_learn_dest;
  logic         east_ev_key;
  logic         east_ev_hit;
  logic [3:0]   east_ce;
  logic [3:0]   east_we;
  logic [7:0]   east_addr;
  logic [511:0] east_rdata;

  // pipe W, slices 0 and 2
  sdmx_lookup_pipe u_pipe_w (
    .clk              (clk),
    .rst_n            (reset_n),
    .test_mode        (test_mode),
    .init_done        (init_done),
    .req_valid        ({lk2_h2n_req_valid, lk2_n2h_req_valid, lk0_h2n_req_valid, lk0_n2h_req_valid}),
    .req_tag          ({lk2_h2n_req_tag, lk2_n2h_req_tag, lk0_h2n_req_tag, lk0_n2h_req_tag}),
    .req_chan         ({lk2_h2n_req_chan, lk2_n2h_req_chan, lk0_h2n_req_chan, lk0_n2h_req_chan}),
    .req_key          ({lk2_h2n_req_key, lk2_n2h_req_key, lk0_h2n_req_key, lk0_n2h_req_key}),
    .req_mac          ({lk2_h2n_req_mac, lk2_n2h_req_mac, lk0_h2n_req_mac, lk0_n2h_req_mac}),
    .req_learn        ({lk2_h2n_req_learn, lk2_n2h_req_learn, lk0_h2n_req_learn, lk0_n2h_req_learn}),
    .req_smac         ({lk2_h2n_req_smac, lk2_n2h_req_smac, lk0_h2n_req_smac, lk0_n2h_req_smac}),
    .req_dest         ({lk2_h2n_req_dest, lk2_n2h_req_dest, lk0_h2n_req_dest, lk0_n2h_req_dest}),
    .credit           ({lk2_h2n_credit, lk2_n2h_credit, lk0_h2n_credit, lk0_n2h_credit}),
    .rsp_valid        ({lk2_h2n_rsp_valid, lk2_n2h_rsp_valid, lk0_h2n_rsp_valid, lk0_n2h_rsp_valid}),
    .rsp_tag          ({lk2_h2n_rsp_tag, lk2_n2h_rsp_tag, lk0_h2n_rsp_tag, lk0_n2h_rsp_tag}),
    .rsp_hit          ({lk2_h2n_rsp_hit, lk2_n2h_rsp_hit, lk0_h2n_rsp_hit, lk0_n2h_rsp_hit}),
    .rsp_dest         ({lk2_h2n_rsp_dest, lk2_n2h_rsp_dest, lk0_h2n_rsp_dest, lk0_n2h_rsp_dest}),
    .bank_ce          (west_ce),
    .bank_we          (west_we),
    .bank_addr        (west_addr),
    .bank_rdata       (west_rdata),
    .engine_free      (west_free),
    .engine_grant     (west_grant),
    .engine_force     (west_force),
    .engine_write     (engine_write),
    .engine_ways      (engine_ways),
    .engine_addr      (engine_addr),
    .engine_learn     (engine_learn),
    .engine_way       (engine_way),
    .engine_chan      (engine_chan),
    .engine_mac       (engine_mac),
    .engine_word      (west_word),
    .engine_hit       (west_hit),
    .engine_hit_state (west_hit_state),
    .engine_hit_dest  (west_hit_dest),
    .engine_target    (west_target),
    .engine_full      (west_full),
    .learn_valid      (west_learn_valid),
    .learn_chan       (west_learn_chan),
    .learn_mac        (west_learn_mac),
    .learn_dest       (west_learn_dest),
    .ev_key           (west_ev_key),
    .ev_hit           (west_ev_hit)
  );

  // table copy W
  sdmx_sram_256x128 u_bank_w0 (
    .clk   (clk),
    .ce    (west_ce[0]),
    .we    (west_we[0]),
    .addr  (west_addr),
    .wdata (engine_wdata),
    .rdata (west_rdata[127:0])
  );

  sdmx_sram_256x128 u_bank_w1 (
    .clk   (clk),
    .ce    (west_ce[1]),
    .we    (west_we[1]),
    .addr  (west_addr),
    .wdata (engine_wdata),
    .rdata (west_rdata[255:128])
  );

  sdmx_sram_256x128 u_bank_w2 (
    .clk   (clk),
    .ce    (west_ce[2]),
    .we    (west_we[2]),
    .addr  (west_addr),
    .wdata (engine_wdata),
    .rdata (west_rdata[383:256])
  );

  sdmx_sram_256x128 u_bank_w3 (
    .clk   (clk),
    .ce    (west_ce[3]),
    .we    (west_we[3]),
    .addr  (west_addr),
    .wdata (engine_wdata),
    .rdata (west_rdata[511:384])
  );

  // pipe E, slices 1 and 3
  sdmx_lookup_pipe u_pipe_e (
    .clk              (clk),
    .rst_n            (reset_n),
    .test_mode        (test_mode),
    .init_done        (init_done),
    .req_valid        ({lk3_h2n_req_valid, lk3_n2h_req_valid, lk1_h2n_req_valid, lk1_n2h_req_valid}),
    .req_tag          ({lk3_h2n_req_tag, lk3_n2h_req_tag, lk1_h2n_req_tag, lk1_n2h_req_tag}),
    .req_chan         ({lk3_h2n_req_chan, lk3_n2h_req_chan, lk1_h2n_req_chan, lk1_n2h_req_chan}),
    .req_key          ({lk3_h2n_req_key, lk3_n2h_req_key, lk1_h2n_req_key, lk1_n2h_req_key}),
    .req_mac          ({lk3_h2n_req_mac, lk3_n2h_req_mac, lk1_h2n_req_mac, lk1_n2h_req_mac}),
    .req_learn        ({lk3_h2n_req_learn, lk3_n2h_req_learn, lk1_h2n_req_learn, lk1_n2h_req_learn}),
    .req_smac         ({lk3_h2n_req_smac, lk3_n2h_req_smac, lk1_h2n_req_smac, lk1_n2h_req_smac}),
    .req_dest         ({lk3_h2n_req_dest, lk3_n2h_req_dest, lk1_h2n_req_dest, lk1_n2h_req_dest}),
    .credit           ({lk3_h2n_credit, lk3_n2h_credit, lk1_h2n_credit, lk1_n2h_credit}),
    .rsp_valid        ({lk3_h2n_rsp_valid, lk3_n2h_rsp_valid, lk1_h2n_rsp_valid, lk1_n2h_rsp_valid}),
    .rsp_tag          ({lk3_h2n_rsp_tag, lk3_n2h_rsp_tag, lk1_h2n_rsp_tag, lk1_n2h_rsp_tag}),
    .rsp_hit          ({lk3_h2n_rsp_hit, lk3_n2h_rsp_hit, lk1_h2n_rsp_hit, lk1_n2h_rsp_hit}),
    .rsp_dest         ({lk3_h2n_rsp_dest, lk3_n2h_rsp_dest, lk1_h2n_rsp_dest, lk1_n2h_rsp_dest}),
    .bank_ce          (east_ce),
    .bank_we          (east_we),
    .bank_addr        (east_addr),
    .bank_rdata       (east_rdata),
    .engine_free      (east_free),
    .engine_grant     (east_grant),
    .engine_force     (east_force),
    .engine_write     (engine_write),
    .engine_ways      (engine_ways),
    .engine_addr      (engine_addr),
    .engine_learn     (engine_learn),
    .engine_way       (engine_way),
    .engine_chan      (engine_chan),
    .engine_mac       (engine_mac),
    .engine_word      (east_word),
    .engine_hit       (east_hit),
    .engine_hit_state (east_hit_state),
    .engine_hit_dest  (east_hit_dest),
    .engine_target    (east_target),
    .engine_full      (east_full),
    .learn_valid      (east_learn_valid),
    .learn_chan       (east_learn_chan),
    .learn_mac        (east_learn_mac),
    .learn_dest       (east_learn_dest),
    .ev_key           (east_ev_key),
    .ev_hit           (east_ev_hit)
  );

  // table copy E
  sdmx_sram_256x128 u_bank_e0 (
    .clk   (clk),
    .ce    (east_ce[0]),
    .we    (east_we[0]),
    .addr  (east_addr),
    .wdata (engine_wdata),
    .rdata (east_rdata[127:0])
  );

  sdmx_sram_256x128 u_bank_e1 (
    .clk   (clk),
    .ce    (east_ce[1]),
    .we    (east_we[1]),
    .addr  (east_addr),
    .wdata (engine_wdata),
    .rdata (east_rdata[255:128])
  );

  sdmx_sram_256x128 u_bank_e2 (
    .clk   (clk),
    .ce    (east_ce[2]),
    .we    (east_we[2]),
    .addr  (east_addr),
    .wdata (engine_wdata),
    .rdata (east_rdata[383:256])
  );

  sdmx_sram_256x128 u_bank_e3 (
    .clk   (clk),
    .ce    (east_ce[3]),
    .we    (east_we[3]),
    .addr  (east_addr),
    .wdata (engine_wdata),
    .rdata (east_rdata[511:384])
  );

  // learn queue
  logic        learn_valid;
  logic [5:0]  learn_chan;
  logic [47:0] learn_mac;
  logic [7:0]  learn_dest;
  logic [7:0]  learn_word;
  logic        learn_pop;
  logic [1:0]  learn_drops;

  sdmx_lookup_learn_queue u_learn_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .test_mode  (test_mode),
    .west_valid (west_learn_valid),
    .west_chan  (west_learn_chan),
    .west_mac   (west_learn_mac),
    .west_dest  (west_learn_dest),
    .east_valid (east_learn_valid),
    .east_chan  (east_learn_chan),
    .east_mac   (east_learn_mac),
    .east_dest  (east_learn_dest),
    .head_valid (learn_valid),
    .head_chan  (learn_chan),
    .head_mac   (learn_mac),
    .head_dest  (learn_dest),
    .head_word  (learn_word),
    .pop        (learn_pop),
    .drops      (learn_drops)
  );

  // write engine
  logic [31:0] age_period;
  logic        access_start;
  logic        access_we;
  logic        access_copy;
  logic [10:0] access_index;
  logic [63:0] access_wdata;
  logic        access_done;
  logic [63:0] access_rdata;
  logic        ev_learned;
  logic        ev_moved;
  logic        ev_aged;
  logic        ev_table_full;

  sdmx_lookup_engine u_engine (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .init_done      (init_done),
    .learn_valid    (learn_valid),
    .learn_chan     (learn_chan),
    .learn_mac      (learn_mac),
    .learn_dest     (learn_dest),
    .learn_word     (learn_word),
    .learn_pop      (learn_pop),
    .age_period     (age_period),
    .access_start   (access_start),
    .access_we      (access_we),
    .access_copy    (access_copy),
    .access_index   (access_index),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .west_free      (west_free),
    .east_free      (east_free),
    .west_grant     (west_grant),
    .east_grant     (east_grant),
    .west_force     (west_force),
    .east_force     (east_force),
    .write          (engine_write),
    .write_ways     (engine_ways),
    .wdata          (engine_wdata),
    .op_addr        (engine_addr),
    .op_learn       (engine_learn),
    .op_way         (engine_way),
    .op_chan        (engine_chan),
    .op_mac         (engine_mac),
    .west_word      (west_word),
    .west_hit       (west_hit),
    .west_hit_state (west_hit_state),
    .west_hit_dest  (west_hit_dest),
    .west_target    (west_target),
    .west_full      (west_full),
    .east_word      (east_word),
    .east_hit       (east_hit),
    .east_hit_state (east_hit_state),
    .east_hit_dest  (east_hit_dest),
    .east_target    (east_target),
    .east_full      (east_full),
    .ntc_valid      (ntc_valid),
    .ntc_data       (ntc_data),
    .ev_learned     (ev_learned),
    .ev_moved       (ev_moved),
    .ev_aged        (ev_aged),
    .ev_table_full  (ev_table_full)
  );

  // registers
  sdmx_lookup_cfg u_cfg (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .init_done      (init_done),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .age_period     (age_period),
    .access_start   (access_start),
    .access_we      (access_we),
    .access_copy    (access_copy),
    .access_index   (access_index),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .ev_learn_drops (learn_drops),
    .ev_table_full  (ev_table_full),
    .ev_key_west    (west_ev_key),
    .ev_key_east    (east_ev_key),
    .ev_hit_west    (west_ev_hit),
    .ev_hit_east    (east_ev_hit),
    .ev_learned     (ev_learned),
    .ev_moved       (ev_moved),
    .ev_aged        (ev_aged)
  );

endmodule
