module sdmx_core_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cross_rst_n,
  input  logic             access_toggle,
  input  logic             access_we,
  input  logic [11:0]      access_addr,
  input  logic [31:0]      access_wdata,
  output logic             done_toggle,
  output logic [31:0]      done_rdata,
  output logic [4:0]       cfg_req,
  output logic [4:0]       cfg_we,
  output logic [4:0][7:0]  cfg_addr,
  output logic [4:0][31:0] cfg_wdata,
  input  logic [4:0]       cfg_ack,
  input  logic [4:0][31:0] cfg_rdata,
  input  logic [4:0]       partition_done,
  output logic             init_done,
  input  logic             notice_drop,
  input  logic [3:0][6:0]  host_credits,
  input  logic [3:0][31:0] host_nocredit
);

  localparam logic [31:0] CHIP_ID = 32'h5D4D0001;

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] SCRATCH = 8'h02;
  localparam logic [7:0] NOTICE_DROPS = 8'h13;
  localparam logic [5:0] HOST_NOCREDIT = 6'h08;
  localparam logic [5:0] HOST_CREDITS = 6'h09;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] DECODE = 2'd1;
  localparam logic [1:0] ISSUE = 2'd2;
  localparam logic [1:0] WAIT = 2'd3;

  // targets: bits 3:0 slices, bit 4 lookup
  localparam int LOOKUP = 4;

  logic             access_sync;
  logic             seen_q;
  logic [1:0]       state_q;
  logic             we_q;
  logic [11:0]      addr_q;
  logic [31:0]      wdata_q;
  logic [4:0]       targets_q;
  logic [4:0]       pending_q;
  logic [4:0]       busy_q;
  logic [4:0]       cfg_req_q;
  logic [4:0]       cfg_ack_q;
  logic [4:0][31:0] cfg_rdata_q;
  logic [4:0]       partition_done_q;
  logic [31:0]      scratch_q;
  logic [31:0]      notice_drops_q;

  logic             new_access;
  logic             top_region;
  logic [4:0]       decode_targets;
  logic             issue;
  logic [4:0]       acked;
  logic             finish_top;
  logic             finish_cfg;
  logic [31:0]      top_rdata;
  logic [31:0]      cfg_result;

  // handshake from clk_reg
  sdmx_sync #(
    .WIDTH (1)
  ) u_access_sync (
    .clk (clk),
    .d   (access_toggle),
    .q   (access_sync)
  );

  assign new_access = (state_q == IDLE) & (access_sync != seen_q);

  always_ff @(posedge clk) begin
    if (new_access) begin
      we_q <= access_we;
      addr_q <= access_addr;
      wdata_q <= access_wdata;
    end
  end

  // decode
  assign top_region = addr_q[11:8] == 4'h0;

  always_comb begin
    decode_targets = '0;
    case (addr_q[11:8])
      4'h4, 4'h5, 4'h6, 4'h7: decode_targets[{1'b0, addr_q[9:8]}] = 1'b1;
      4'h8: decode_targets[3:0] = we_q ? 4'b1111 : 4'b0001;
      4'hC: decode_targets[LOOKUP] = 1'b1;
      default: decode_targets = '0;
    endcase
  end

  assign finish_top = (state_q == DECODE) & (decode_targets == '0);
  assign issue = (state_q == ISSUE) & ((targets_q & busy_q) == '0);
  assign acked = pending_q & cfg_ack_q;
  assign finish_cfg = (state_q == WAIT) & ((pending_q & ~cfg_ack_q) == '0);

  always_ff @(posedge clk) begin
    if (!cross_rst_n) begin
      state_q <= IDLE;
      seen_q <= 1'b0;
      done_toggle <= 1'b0;
      targets_q <= '0;
      pending_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (new_access) begin
            seen_q <= access_sync;
            state_q <= DECODE;
          end
        end
        DECODE: begin
          targets_q <= decode_targets;
          state_q <= finish_top ? IDLE : ISSUE;
        end
        ISSUE: begin
          if (issue) begin
            pending_q <= targets_q;
            state_q <= WAIT;
          end
        end
        WAIT: begin
          pending_q <= pending_q & ~cfg_ack_q;
          if (finish_cfg) begin
            state_q <= IDLE;
          end
        end
      endcase
      if (finish_top | finish_cfg) begin
        done_toggle <= ~done_toggle;
      end
    end
  end

  // top registers
  always_comb begin
    top_rdata = '0;
    if (top_region & ~we_q) begin
      if (addr_q[7:2] == HOST_NOCREDIT) begin
        top_rdata = host_nocredit[addr_q[1:0]];
      end else if (addr_q[7:2] == HOST_CREDITS) begin
        top_rdata = {25'd0, host_credits[addr_q[1:0]]};
      end else begin
        case (addr_q[7:0])
          ID: top_rdata = CHIP_ID;
          STATUS: top_rdata = {31'd0, init_done};
          SCRATCH: top_rdata = scratch_q;
          NOTICE_DROPS: top_rdata = notice_drops_q;
          default: top_rdata = '0;
        endcase
      end
    end
  end

  always_comb begin
    cfg_result = '0;
    for (int t = 0; t < 5; t++) begin
      cfg_result = cfg_result | ({32{acked[t] & ~we_q}} & cfg_rdata_q[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (finish_top) begin
      done_rdata <= top_rdata;
    end else if (finish_cfg) begin
      done_rdata <= cfg_result;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch_q <= '0;
      notice_drops_q <= '0;
      partition_done_q <= '0;
      init_done <= 1'b0;
    end else begin
      if (finish_top & top_region & we_q & (addr_q[7:0] == SCRATCH)) begin
        scratch_q <= wdata_q;
      end
      if (notice_drop) begin
        notice_drops_q <= notice_drops_q + 32'd1;
      end
      partition_done_q <= partition_done;
      init_done <= &partition_done_q;
    end
  end

  // Busy follows each partition through its own cfg_ack and sees only the core reset. An access
  // abandoned by a register reset keeps its partition busy until the late ack, so the next
  // cfg_req never overtakes it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
      cfg_req_q <= '0;
      cfg_ack_q <= '0;
    end else begin
      busy_q <= (busy_q & ~cfg_ack_q) | (issue ? targets_q : '0);
      cfg_req_q <= issue ? targets_q : '0;
      cfg_ack_q <= cfg_ack;
    end
  end

  // partition ports
  always_ff @(posedge clk) begin
    cfg_rdata_q <= cfg_rdata;
    for (int t = 0; t < 5; t++) begin
      cfg_we[t] <= we_q;
      cfg_addr[t] <= addr_q[7:0];
      cfg_wdata[t] <= wdata_q;
    end
  end

  assign cfg_req = cfg_req_q;

endmodule
