module sdmx_xbar (
  input  logic              clk,
  input  logic [1:0]        rst_n,
  input  logic              init_done,

  input  logic [7:0]        src_req,
  input  logic [7:0][7:0]   src_req_dest,
  input  logic [7:0]        src_last_soon,
  input  logic [7:0][7:0]   src_accept,
  input  logic [7:0]        src_tvalid,
  input  logic [7:0][127:0] src_tdata,
  input  logic [7:0]        src_tfirst,
  input  logic [7:0]        src_tlast,
  input  logic [7:0][3:0]   src_tbytes,
  input  logic [7:0]        src_terr,
  input  logic [7:0][7:0]   src_tdest,
  input  logic [7:0][30:0]  src_tmeta,
  output logic [7:0][7:0]   src_grant,
  output logic [7:0][7:0]   src_drop,
  output logic [7:0]        src_hold,

  output logic [7:0]        dst_tvalid,
  output logic [7:0][127:0] dst_tdata,
  output logic [7:0]        dst_tfirst,
  output logic [7:0]        dst_tlast,
  output logic [7:0][3:0]   dst_tbytes,
  output logic [7:0]        dst_terr,
  output logic [7:0][30:0]  dst_tmeta,
  input  logic [7:0]        dst_credit,

  input  logic [3:0]        crd_valid,
  output logic [3:0]        crd_ready,
  output logic [3:0][6:0]   frame_credits,
  output logic [3:0][31:0]  nocredit_count
);

  logic [7:0][7:0] grant_by_output;
  logic [7:0][7:0] drop_by_output;
  logic [7:0][7:0] hold_by_output;
  logic [7:0][7:0] first_due_by_output;
  logic [7:0][7:0] owner_by_output;
  logic [7:0][7:0] other_owners_by_output;
  logic [2:0][7:0] hold_history_q;
  logic [7:0][7:0] grant_history_q;

  // uplink outputs leave their frame credit pins open
  /* verilator lint_off PINCONNECTEMPTY */

  // region a: outputs 0, 1, 4, 5
  sdmx_xbar_output #(
    .OUTPUT    (0),
    .HOST_LANE (1'b1)
  ) u_out0 (
    .clk            (clk),
    .rst_n          (rst_n[0]),
    .init_done      (init_done),
    .src_req        (src_req),
    .src_req_dest   (src_req_dest),
    .src_accept     (src_accept),
    .src_last_soon  (src_last_soon),
    .other_owners   (other_owners_by_output[0]),
    .src_tvalid     (src_tvalid),
    .src_tdata      (src_tdata),
    .src_tfirst     (src_tfirst),
    .src_tlast      (src_tlast),
    .src_tbytes     (src_tbytes),
    .src_terr       (src_terr),
    .src_tdest      (src_tdest),
    .src_tmeta      (src_tmeta),
    .grant          (grant_by_output[0]),
    .drop           (drop_by_output[0]),
    .first_due      (first_due_by_output[0]),
    .owner          (owner_by_output[0]),
    .hold           (hold_by_output[0]),
    .xd_tvalid      (dst_tvalid[0]),
    .xd_tdata       (dst_tdata[0]),
    .xd_tfirst      (dst_tfirst[0]),
    .xd_tlast       (dst_tlast[0]),
    .xd_tbytes      (dst_tbytes[0]),
    .xd_terr        (dst_terr[0]),
    .xd_tmeta       (dst_tmeta[0]),
    .xd_credit      (dst_credit[0]),
    .crd_valid      (crd_valid[0]),
    .crd_ready      (crd_ready[0]),
    .frame_credits  (frame_credits[0]),
    .nocredit_count (nocredit_count[0])
  );

  sdmx_xbar_output #(
    .OUTPUT    (1),
    .HOST_LANE (1'b1)
  ) u_out1 (
    .clk            (clk),
    .rst_n          (rst_n[0]),
    .init_done      (init_done),
    .src_req        (src_req),
    .src_req_dest   (src_req_dest),
    .src_accept     (src_accept),
    .src_last_soon  (src_last_soon),
    .other_owners   (other_owners_by_output[1]),
    .src_tvalid     (src_tvalid),
    .src_tdata      (src_tdata),
    .src_tfirst     (src_tfirst),
    .src_tlast      (src_tlast),
    .src_tbytes     (src_tbytes),
    .src_terr       (src_terr),
    .src_tdest      (src_tdest),
    .src_tmeta      (src_tmeta),
    .grant          (grant_by_output[1]),
    .drop           (drop_by_output[1]),
    .first_due      (first_due_by_output[1]),
    .owner          (owner_by_output[1]),
    .hold           (hold_by_output[1]),
    .xd_tvalid      (dst_tvalid[1]),
    .xd_tdata       (dst_tdata[1]),
    .xd_tfirst      (dst_tfirst[1]),
    .xd_tlast       (dst_tlast[1]),
    .xd_tbytes      (dst_tbytes[1]),
    .xd_terr        (dst_terr[1]),
    .xd_tmeta       (dst_tmeta[1]),
    .xd_credit      (dst_credit[1]),
    .crd_valid      (crd_valid[1]),
    .crd_ready      (crd_ready[1]),
    .frame_credits  (frame_credits[1]),
    .nocredit_count (nocredit_count[1])
  );

  sdmx_xbar_output #(
    .OUTPUT    (4),
    .HOST_LANE (1'b0)
  ) u_out4 (
    .clk            (clk),
    .rst_n          (rst_n[0]),
    .init_done      (init_done),
    .src_req        (src_req),
    .src_req_dest   (src_req_dest),
    .src_accept     (src_accept),
    .src_last_soon  (src_last_soon),
    .other_owners   (other_owners_by_output[4]),
    .src_tvalid     (src_tvalid),
    .src_tdata      (src_tdata),
    .src_tfirst     (src_tfirst),
    .src_tlast      (src_tlast),
    .src_tbytes     (src_tbytes),
    .src_terr       (src_terr),
    .src_tdest      (src_tdest),
    .src_tmeta      (src_tmeta),
    .grant          (grant_by_output[4]),
    .drop           (drop_by_output[4]),
    .first_due      (first_due_by_output[4]),
    .owner          (owner_by_output[4]),
    .hold           (hold_by_output[4]),
    .xd_tvalid      (dst_tvalid[4]),
    .xd_tdata       (dst_tdata[4]),
    .xd_tfirst      (dst_tfirst[4]),
    .xd_tlast       (dst_tlast[4]),
    .xd_tbytes      (dst_tbytes[4]),
    .xd_terr        (dst_terr[4]),
    .xd_tmeta       (dst_tmeta[4]),
    .xd_credit      (dst_credit[4]),
    .crd_valid      (1'b0),
    .crd_ready      (),
    .frame_credits  (),
    .nocredit_count ()
  );

  sdmx_xbar_output #(
    .OUTPUT    (5),
    .HOST_LANE (1'b0)
  ) u_out5 (
    .clk            (clk),
    .rst_n          (rst_n[0]),
    .init_done      (init_done),
    .src_req        (src_req),
    .src_req_dest   (src_req_dest),
    .src_accept     (src_accept),
    .src_last_soon  (src_last_soon),
    .other_owners   (other_owners_by_output[5]),
    .src_tvalid     (src_tvalid),
    .src_tdata      (src_tdata),
    .src_tfirst     (src_tfirst),
    .src_tlast      (src_tlast),
    .src_tbytes     (src_tbytes),
    .src_terr       (src_terr),
    .src_tdest      (src_tdest),
    .src_tmeta      (src_tmeta),
    .grant          (grant_by_output[5]),
    .drop           (drop_by_output[5]),
    .first_due      (first_due_by_output[5]),
    .owner          (owner_by_output[5]),
    .hold           (hold_by_output[5]),
    .xd_tvalid      (dst_tvalid[5]),
    .xd_tdata       (dst_tdata[5]),
    .xd_tfirst      (dst_tfirst[5]),
    .xd_tlast       (dst_tlast[5]),
    .xd_tbytes      (dst_tbytes[5]),
    .xd_terr        (dst_terr[5]),
    .xd_tmeta       (dst_tmeta[5]),
    .xd_credit      (dst_credit[5]),
    .crd_valid      (1'b0),
    .crd_ready      (),
    .frame_credits  (),
    .nocredit_count ()
  );

  // region b: outputs 2, 3, 6, 7
  sdmx_xbar_output #(
    .OUTPUT    (2),
    .HOST_LANE (1'b1)
  ) u_out2 (
    .clk            (clk),
    .rst_n          (rst_n[1]),
    .init_done      (init_done),
    .src_req        (src_req),
    .src_req_dest   (src_req_dest),
    .src_accept     (src_accept),
    .src_last_soon  (src_last_soon),
    .other_owners   (other_owners_by_output[2]),
    .src_tvalid     (src_tvalid),
    .src_tdata      (src_tdata),
    .src_tfirst     (src_tfirst),
    .src_tlast      (src_tlast),
    .src_tbytes     (src_tbytes),
    .src_terr       (src_terr),
    .src_tdest      (src_tdest),
    .src_tmeta      (src_tmeta),
    .grant          (grant_by_output[2]),
    .drop           (drop_by_output[2]),
    .first_due      (first_due_by_output[2]),
    .owner          (owner_by_output[2]),
    .hold           (hold_by_output[2]),
    .xd_tvalid      (dst_tvalid[2]),
    .xd_tdata       (dst_tdata[2]),
    .xd_tfirst      (dst_tfirst[2]),
    .xd_tlast       (dst_tlast[2]),
    .xd_tbytes      (dst_tbytes[2]),
    .xd_terr        (dst_terr[2]),
    .xd_tmeta       (dst_tmeta[2]),
    .xd_credit      (dst_credit[2]),
    .crd_valid      (crd_valid[2]),
    .crd_ready      (crd_ready[2]),
    .frame_credits  (frame_credits[2]),
    .nocredit_count (nocredit_count[2])
  );

  sdmx_xbar_output #(
    .OUTPUT    (3),
    .HOST_LANE (1'b1)
  ) u_out3 (
    .clk            (clk),
    .rst_n          (rst_n[1]),
    .init_done      (init_done),
    .src_req        (src_req),
    .src_req_dest   (src_req_dest),
    .src_accept     (src_accept),
    .src_last_soon  (src_last_soon),
    .other_owners   (other_owners_by_output[3]),
    .src_tvalid     (src_tvalid),
    .src_tdata      (src_tdata),
    .src_tfirst     (src_tfirst),
    .src_tlast      (src_tlast),
    .src_tbytes     (src_tbytes),
    .src_terr       (src_terr),
    .src_tdest      (src_tdest),
    .src_tmeta      (src_tmeta),
    .grant          (grant_by_output[3]),
    .drop           (drop_by_output[3]),
    .first_due      (first_due_by_output[3]),
    .owner          (owner_by_output[3]),
    .hold           (hold_by_output[3]),
    .xd_tvalid      (dst_tvalid[3]),
    .xd_tdata       (dst_tdata[3]),
    .xd_tfirst      (dst_tfirst[3]),
    .xd_tlast       (dst_tlast[3]),
    .xd_tbytes      (dst_tbytes[3]),
    .xd_terr        (dst_terr[3]),
    .xd_tmeta       (dst_tmeta[3]),
    .xd_credit      (dst_credit[3]),
    .crd_valid      (crd_valid[3]),
    .crd_ready      (crd_ready[3]),
    .frame_credits  (frame_credits[3]),
    .nocredit_count (nocredit_count[3])
  );

  sdmx_xbar_output #(
    .OUTPUT    (6),
    .HOST_LANE (1'b0)
  ) u_out6 (
    .clk            (clk),
    .rst_n          (rst_n[1]),
    .init_done      (init_done),
    .src_req        (src_req),
    .src_req_dest   (src_req_dest),
    .src_accept     (src_accept),
    .src_last_soon  (src_last_soon),
    .other_owners   (other_owners_by_output[6]),
    .src_tvalid     (src_tvalid),
    .src_tdata      (src_tdata),
    .src_tfirst     (src_tfirst),
    .src_tlast      (src_tlast),
    .src_tbytes     (src_tbytes),
    .src_terr       (src_terr),
    .src_tdest      (src_tdest),
    .src_tmeta      (src_tmeta),
    .grant          (grant_by_output[6]),
    .drop           (drop_by_output[6]),
    .first_due      (first_due_by_output[6]),
    .owner          (owner_by_output[6]),
    .hold           (hold_by_output[6]),
    .xd_tvalid      (dst_tvalid[6]),
    .xd_tdata       (dst_tdata[6]),
    .xd_tfirst      (dst_tfirst[6]),
    .xd_tlast       (dst_tlast[6]),
    .xd_tbytes      (dst_tbytes[6]),
    .xd_terr        (dst_terr[6]),
    .xd_tmeta       (dst_tmeta[6]),
    .xd_credit      (dst_credit[6]),
    .crd_valid      (1'b0),
    .crd_ready      (),
    .frame_credits  (),
    .nocredit_count ()
  );

  sdmx_xbar_output #(
    .OUTPUT    (7),
    .HOST_LANE (1'b0)
  ) u_out7 (
    .clk            (clk),
    .rst_n          (rst_n[1]),
    .init_done      (init_done),
    .src_req        (src_req),
    .src_req_dest   (src_req_dest),
    .src_accept     (src_accept),
    .src_last_soon  (src_last_soon),
    .other_owners   (other_owners_by_output[7]),
    .src_tvalid     (src_tvalid),
    .src_tdata      (src_tdata),
    .src_tfirst     (src_tfirst),
    .src_tlast      (src_tlast),
    .src_tbytes     (src_tbytes),
    .src_terr       (src_terr),
    .src_tdest      (src_tdest),
    .src_tmeta      (src_tmeta),
    .grant          (grant_by_output[7]),
    .drop           (drop_by_output[7]),
    .first_due      (first_due_by_output[7]),
    .owner          (owner_by_output[7]),
    .hold           (hold_by_output[7]),
    .xd_tvalid      (dst_tvalid[7]),
    .xd_tdata       (dst_tdata[7]),
    .xd_tfirst      (dst_tfirst[7]),
    .xd_tlast       (dst_tlast[7]),
    .xd_tbytes      (dst_tbytes[7]),
    .xd_terr        (dst_terr[7]),
    .xd_tmeta       (dst_tmeta[7]),
    .xd_credit      (dst_credit[7]),
    .crd_valid      (1'b0),
    .crd_ready      (),
    .frame_credits  (),
    .nocredit_count ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // grants and drops to sources
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < 8; k++) begin
        src_grant[s][k] = grant_by_output[k][s];
        src_drop[s][k] = drop_by_output[k][s];
      end
    end
  end

  // sources granted by other outputs
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      other_owners_by_output[k] = '0;
      for (int j = 0; j < 8; j++) begin
        if (j != k) begin
          other_owners_by_output[k] = other_owners_by_output[k] | owner_by_output[j];
        end
      end
    end
  end

  // per-source hold
  always_comb begin
    src_hold = '0;
    for (int k = 0; k < 8; k++) begin
      src_hold = src_hold | hold_by_output[k];
    end
  end

  // transit checks
  always_ff @(posedge clk) begin
    hold_history_q <= {hold_history_q[1:0], src_hold};
    grant_history_q <= src_grant;
  end

  // Three cycles after its grant flop an output sees the owner's accept in its input flop. The
  // first beat left the source with the accept, so it must be in the output register now.
  for (genvar k = 0; k < 8; k++) begin : g_check
    first_beat_with_accept: assert property (@(posedge clk) disable iff (!rst_n[0])
      (first_due_by_output[k] & ~hold_history_q[2]) == '0 || (dst_tvalid[k] && dst_tfirst[k]))
      else $error("output %0d: first beat not in the output register with its accept", k);
  end

  // Withdrawal leaves the grants that reach one source in a single cycle.
  for (genvar s = 0; s < 8; s++) begin : g_grant_check
    grants_together: assert property (@(posedge clk) disable iff (!rst_n[0])
      grant_history_q[s] == '0 || (src_grant[s] & ~grant_history_q[s]) == '0)
      else $error("source %0d: granted by a second output one cycle after the first", s);
  end

endmodule
