`timescale 1ns / 1ps

module sdmx_xcheck_tb;

  localparam int SWEEP_MAX = 300;
  localparam int REG_LIMIT = 120;
  localparam int REPORT_LIMIT = 20;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic checking = 1'b0;
  int   reset_ns = 40;
  int   failures = 0;
  int   samples = 0;

  always #0.5 clk_core = ~clk_core;
  always #2.5 clk_reg = ~clk_reg;

  // inputs
  logic [11:0]  scan_in = '0;
  logic [3:0]   upl_rx_tvalid = '0;
  logic [127:0] upl_rx_tdata = '0;
  logic [15:0]  upl_rx_tkeep = '0;
  logic [3:0]   upl_rx_tlast = '0;
  logic [3:0]   upl_rx_tuser = '0;
  logic [3:0]   upl_tx_tready = '1;
  logic [3:0]   host_rx_tvalid = '0;
  logic [127:0] host_rx_tdata = '0;
  logic [15:0]  host_rx_tkeep = '0;
  logic [3:0]   host_rx_tlast = '0;
  logic [13:0]  host_rx_tuser = '0;
  logic [3:0]   host_crd_valid = '0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;

  // outputs
  logic [11:0]  scan_out;
  logic [3:0]   upl_tx_tvalid;
  logic [127:0] upl_tx_tdata [4];
  logic [15:0]  upl_tx_tkeep [4];
  logic [3:0]   upl_tx_tlast;
  logic [3:0]   upl_tx_tuser;
  logic [3:0]   host_rx_tready;
  logic [3:0]   host_tx_tvalid;
  logic [127:0] host_tx_tdata [4];
  logic [15:0]  host_tx_tkeep [4];
  logic [3:0]   host_tx_tlast;
  logic [38:0]  host_tx_tuser [4];
  logic [3:0]   host_crd_ready;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  sdmx_top u_dut (
    .clk_core        (clk_core),
    .clk_reg         (clk_reg),
    .rst_core_n      (rst_core_n),
    .rst_reg_n       (rst_reg_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .upl0_rx_tvalid  (upl_rx_tvalid[0]),
    .upl0_rx_tdata   (upl_rx_tdata),
    .upl0_rx_tkeep   (upl_rx_tkeep),
    .upl0_rx_tlast   (upl_rx_tlast[0]),
    .upl0_rx_tuser   (upl_rx_tuser[0]),
    .upl0_tx_tvalid  (upl_tx_tvalid[0]),
    .upl0_tx_tready  (upl_tx_tready[0]),
    .upl0_tx_tdata   (upl_tx_tdata[0]),
    .upl0_tx_tkeep   (upl_tx_tkeep[0]),
    .upl0_tx_tlast   (upl_tx_tlast[0]),
    .upl0_tx_tuser   (upl_tx_tuser[0]),
    .upl1_rx_tvalid  (upl_rx_tvalid[1]),
    .upl1_rx_tdata   (upl_rx_tdata),
    .upl1_rx_tkeep   (upl_rx_tkeep),
    .upl1_rx_tlast   (upl_rx_tlast[1]),
    .upl1_rx_tuser   (upl_rx_tuser[1]),
    .upl1_tx_tvalid  (upl_tx_tvalid[1]),
    .upl1_tx_tready  (upl_tx_tready[1]),
    .upl1_tx_tdata   (upl_tx_tdata[1]),
    .upl1_tx_tkeep   (upl_tx_tkeep[1]),
    .upl1_tx_tlast   (upl_tx_tlast[1]),
    .upl1_tx_tuser   (upl_tx_tuser[1]),
    .upl2_rx_tvalid  (upl_rx_tvalid[2]),
    .upl2_rx_tdata   (upl_rx_tdata),
    .upl2_rx_tkeep   (upl_rx_tkeep),
    .upl2_rx_tlast   (upl_rx_tlast[2]),
    .upl2_rx_tuser   (upl_rx_tuser[2]),
    .upl2_tx_tvalid  (upl_tx_tvalid[2]),
    .upl2_tx_tready  (upl_tx_tready[2]),
    .upl2_tx_tdata   (upl_tx_tdata[2]),
    .upl2_tx_tkeep   (upl_tx_tkeep[2]),
    .upl2_tx_tlast   (upl_tx_tlast[2]),
    .upl2_tx_tuser   (upl_tx_tuser[2]),
    .upl3_rx_tvalid  (upl_rx_tvalid[3]),
    .upl3_rx_tdata   (upl_rx_tdata),
    .upl3_rx_tkeep   (upl_rx_tkeep),
    .upl3_rx_tlast   (upl_rx_tlast[3]),
    .upl3_rx_tuser   (upl_rx_tuser[3]),
    .upl3_tx_tvalid  (upl_tx_tvalid[3]),
    .upl3_tx_tready  (upl_tx_tready[3]),
    .upl3_tx_tdata   (upl_tx_tdata[3]),
    .upl3_tx_tkeep   (upl_tx_tkeep[3]),
    .upl3_tx_tlast   (upl_tx_tlast[3]),
    .upl3_tx_tuser   (upl_tx_tuser[3]),
    .host0_rx_tvalid (host_rx_tvalid[0]),
    .host0_rx_tready (host_rx_tready[0]),
    .host0_rx_tdata  (host_rx_tdata),
    .host0_rx_tkeep  (host_rx_tkeep),
    .host0_rx_tlast  (host_rx_tlast[0]),
    .host0_rx_tuser  (host_rx_tuser),
    .host0_tx_tvalid (host_tx_tvalid[0]),
    .host0_tx_tdata  (host_tx_tdata[0]),
    .host0_tx_tkeep  (host_tx_tkeep[0]),
    .host0_tx_tlast  (host_tx_tlast[0]),
    .host0_tx_tuser  (host_tx_tuser[0]),
    .host0_crd_valid (host_crd_valid[0]),
    .host0_crd_ready (host_crd_ready[0]),
    .host1_rx_tvalid (host_rx_tvalid[1]),
    .host1_rx_tready (host_rx_tready[1]),
    .host1_rx_tdata  (host_rx_tdata),
    .host1_rx_tkeep  (host_rx_tkeep),
    .host1_rx_tlast  (host_rx_tlast[1]),
    .host1_rx_tuser  (host_rx_tuser),
    .host1_tx_tvalid (host_tx_tvalid[1]),
    .host1_tx_tdata  (host_tx_tdata[1]),
    .host1_tx_tkeep  (host_tx_tkeep[1]),
    .host1_tx_tlast  (host_tx_tlast[1]),
    .host1_tx_tuser  (host_tx_tuser[1]),
    .host1_crd_valid (host_crd_valid[1]),
    .host1_crd_ready (host_crd_ready[1]),
    .host2_rx_tvalid (host_rx_tvalid[2]),
    .host2_rx_tready (host_rx_tready[2]),
    .host2_rx_tdata  (host_rx_tdata),
    .host2_rx_tkeep  (host_rx_tkeep),
    .host2_rx_tlast  (host_rx_tlast[2]),
    .host2_rx_tuser  (host_rx_tuser),
    .host2_tx_tvalid (host_tx_tvalid[2]),
    .host2_tx_tdata  (host_tx_tdata[2]),
    .host2_tx_tkeep  (host_tx_tkeep[2]),
    .host2_tx_tlast  (host_tx_tlast[2]),
    .host2_tx_tuser  (host_tx_tuser[2]),
    .host2_crd_valid (host_crd_valid[2]),
    .host2_crd_ready (host_crd_ready[2]),
    .host3_rx_tvalid (host_rx_tvalid[3]),
    .host3_rx_tready (host_rx_tready[3]),
    .host3_rx_tdata  (host_rx_tdata),
    .host3_rx_tkeep  (host_rx_tkeep),
    .host3_rx_tlast  (host_rx_tlast[3]),
    .host3_rx_tuser  (host_rx_tuser),
    .host3_tx_tvalid (host_tx_tvalid[3]),
    .host3_tx_tdata  (host_tx_tdata[3]),
    .host3_tx_tkeep  (host_tx_tkeep[3]),
    .host3_tx_tlast  (host_tx_tlast[3]),
    .host3_tx_tuser  (host_tx_tuser[3]),
    .host3_crd_valid (host_crd_valid[3]),
    .host3_crd_ready (host_crd_ready[3]),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata)
  );

  task automatic fail(input string name, input int lane);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      if (lane < 0) begin
        $display("FAIL  %0.1f ns  %s unknown", $realtime, name);
      end else begin
        $display("FAIL  %0.1f ns  lane %0d %s unknown", $realtime, lane, name);
      end
    end
  endtask

  // Every sample is taken on a falling edge of clk_core, which never meets an edge of clk_reg.
  always @(negedge clk_core) begin
    if (checking) begin
      samples++;
      if ($isunknown(scan_out)) fail("scan_out", -1);
      if ($isunknown(reg_ack)) fail("reg_ack", -1);
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) fail("reg_rdata with reg_ack", -1);
      for (int lane = 0; lane < 4; lane++) begin
        if ($isunknown(upl_tx_tvalid[lane])) fail("upl_tx_tvalid", lane);
        if ($isunknown(upl_tx_tlast[lane])) fail("upl_tx_tlast", lane);
        if ($isunknown(host_rx_tready[lane])) fail("host_rx_tready", lane);
        if ($isunknown(host_tx_tvalid[lane])) fail("host_tx_tvalid", lane);
        if ($isunknown(host_tx_tlast[lane])) fail("host_tx_tlast", lane);
        if ($isunknown(host_crd_ready[lane])) fail("host_crd_ready", lane);
        if (upl_tx_tvalid[lane] === 1'b1) begin
          if ($isunknown({upl_tx_tdata[lane], upl_tx_tkeep[lane], upl_tx_tuser[lane]})) begin
            fail("upl_tx data with tvalid", lane);
          end
        end
        if (host_tx_tvalid[lane] === 1'b1) begin
          if ($isunknown({host_tx_tdata[lane], host_tx_tkeep[lane], host_tx_tuser[lane]})) begin
            fail("host_tx data with tvalid", lane);
          end
        end
      end
    end
  end

  // register read
  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    int waited = 0;
    @(posedge clk_reg);
    reg_req <= 1'b1;
    reg_we <= 1'b0;
    reg_addr <= address;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_LIMIT);
    value = reg_rdata;
    reg_req <= 1'b0;
    if (reg_ack !== 1'b1) begin
      failures++;
      $display("FAIL  read of 0x%03h not acknowledged within %0d cycles", address, REG_LIMIT);
    end else begin
      $display("note  read 0x%03h = 0x%08h after %0d clk_reg cycles", address, value, waited);
    end
  endtask

  initial begin
    logic [31:0] value;

    void'($value$plusargs("reset_ns=%d", reset_ns));
    $display("note  both resets low for %0d ns", reset_ns);

    // reset
    #(reset_ns);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    checking = 1'b1;

    // initial sweep, then a few idle cycles
    repeat (SWEEP_MAX + 20) @(posedge clk_core);

    // one register of each level
    read_register(12'h001, value);
    if (value !== 32'h1) begin
      failures++;
      $display("FAIL  STATUS reads 0x%08h after the sweep, init_done expected", value);
    end
    read_register(12'h402, value);
    read_register(12'hC02, value);
    repeat (50) @(posedge clk_core);

    if (failures > REPORT_LIMIT) begin
      $display("note  %0d more failures not listed", failures - REPORT_LIMIT);
    end
    $display("xcheck: %0d samples, %0d failures", samples, failures);
    if (failures == 0) begin
      $display("PASS");
    end
    $finish;
  end

endmodule
