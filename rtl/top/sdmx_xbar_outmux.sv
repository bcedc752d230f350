module sdmx_xbar_outmux #(
  parameter int OUTPUT = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [7:0]        src_tvalid,
  input  logic [7:0][127:0] src_tdata,
  input  logic [7:0]        src_tfirst,
  input  logic [7:0]        src_tlast,
  input  logic [7:0][3:0]   src_tbytes,
  input  logic [7:0]        src_terr,
  input  logic [7:0][7:0]   src_tdest,
  input  logic [7:0][30:0]  src_tmeta,
  output logic              xd_tvalid,
  output logic [127:0]      xd_tdata,
  output logic              xd_tfirst,
  output logic              xd_tlast,
  output logic [3:0]        xd_tbytes,
  output logic              xd_terr,
  output logic [30:0]       xd_tmeta
);

  logic [7:0]   select;
  logic [127:0] tdata;
  logic         tfirst;
  logic         tlast;
  logic [3:0]   tbytes;
  logic         terr;
  logic [30:0]  tmeta;

  // The source ports reach this select with no register in between, from the far region too,
  // because the 6-cycle transit has no cycle to spare.
  always_comb begin
    tdata = '0;
    tfirst = 1'b0;
    tlast = 1'b0;
    tbytes = '0;
    terr = 1'b0;
    tmeta = '0;
    for (int s = 0; s < 8; s++) begin
      select[s] = src_tvalid[s] & src_tdest[s][OUTPUT];
      tdata = tdata | ({128{select[s]}} & src_tdata[s]);
      tfirst = tfirst | (select[s] & src_tfirst[s]);
      tlast = tlast | (select[s] & src_tlast[s]);
      tbytes = tbytes | ({4{select[s]}} & src_tbytes[s]);
      terr = terr | (select[s] & src_terr[s]);
      tmeta = tmeta | ({31{select[s]}} & src_tmeta[s]);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xd_tvalid <= 1'b0;
    end else begin
      xd_tvalid <= |select;
    end
  end

  always_ff @(posedge clk) begin
    xd_tdata <= tdata;
    xd_tfirst <= tfirst;
    xd_tlast <= tlast;
    xd_tbytes <= tbytes;
    xd_terr <= terr;
    xd_tmeta <= tmeta;
  end

  one_source: assert property (@(posedge clk) disable iff (!rst_n) (select & (select - 8'd1)) == '0)
    else $error("output %0d: two sources drive one beat", OUTPUT);

endmodule
