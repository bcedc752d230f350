module sdmx_xbar_output #(
  parameter int OUTPUT = 0,
  parameter bit HOST_LANE = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              init_done,
  input  logic [7:0]        src_req,
  input  logic [7:0][7:0]   src_req_dest,
  input  logic [7:0][7:0]   src_accept,
  input  logic [7:0]        src_last_soon,
  input  logic [7:0]        other_owners,
  input  logic [7:0]        src_tvalid,
  input  logic [7:0][127:0] src_tdata,
  input  logic [7:0]        src_tfirst,
  input  logic [7:0]        src_tlast,
  input  logic [7:0][3:0]   src_tbytes,
  input  logic [7:0]        src_terr,
  input  logic [7:0][7:0]   src_tdest,
  input  logic [7:0][30:0]  src_tmeta,
  output logic [7:0]        grant,
  output logic [7:0]        drop,
  output logic [7:0]        hold,
  output logic [7:0]        first_due,
  output logic [7:0]        owner,
  output logic              xd_tvalid,
  output logic [127:0]      xd_tdata,
  output logic              xd_tfirst,
  output logic              xd_tlast,
  output logic [3:0]        xd_tbytes,
  output logic              xd_terr,
  output logic [30:0]       xd_tmeta,
  input  logic              xd_credit,
  input  logic              crd_valid,
  output logic              crd_ready,
  output logic [6:0]        frame_credits,
  output logic [31:0]       nocredit_count
);

  sdmx_xbar_arbiter #(
    .OUTPUT    (OUTPUT),
    .HOST_LANE (HOST_LANE)
  ) u_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .init_done      (init_done),
    .src_req        (src_req),
    .src_req_dest   (src_req_dest),
    .src_accept     (src_accept),
    .src_last_soon  (src_last_soon),
    .other_owners   (other_owners),
    .beat_sent      (xd_tvalid),
    .dest_credit    (xd_credit),
    .crd_valid      (crd_valid),
    .crd_ready      (crd_ready),
    .grant          (grant),
    .drop           (drop),
    .hold           (hold),
    .first_due      (first_due),
    .owner          (owner),
    .frame_credits  (frame_credits),
    .nocredit_count (nocredit_count)
  );

  sdmx_xbar_outmux #(
    .OUTPUT (OUTPUT)
  ) u_outmux (
    .clk        (clk),
    .rst_n      (rst_n),
    .src_tvalid (src_tvalid),
    .src_tdata  (src_tdata),
    .src_tfirst (src_tfirst),
    .src_tlast  (src_tlast),
    .src_tbytes (src_tbytes),
    .src_terr   (src_terr),
    .src_tdest  (src_tdest),
    .src_tmeta  (src_tmeta),
    .xd_tvalid  (xd_tvalid),
    .xd_tdata   (xd_tdata),
    .xd_tfirst  (xd_tfirst),
    .xd_tlast   (xd_tlast),
    .xd_tbytes  (xd_tbytes),
    .xd_terr    (xd_terr),
    .xd_tmeta   (xd_tmeta)
  );

endmodule
