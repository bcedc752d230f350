module sdmx_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        access_toggle,
  output logic        access_we,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        done_toggle,
  input  logic [31:0] done_rdata,
  input  logic        notice_valid,
  input  logic [63:0] notice_data,
  output logic        notice_pop
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] CORE = 2'd1;
  localparam logic [1:0] ACK = 2'd2;
  localparam logic [1:0] SETTLE = 2'd3;

  localparam logic [11:0] NOTICE_POP = 12'h010;
  localparam logic [11:0] NOTICE_MAC_HI = 12'h011;
  localparam logic [11:0] NOTICE_MAC_LO = 12'h012;

  logic        req_q;
  logic        we_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic [1:0]  state_q;
  logic [47:0] notice_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        done_sync;

  logic        start;
  logic        notice_register;
  logic        local_access;
  logic        core_access;
  logic        core_done;
  logic [31:0] local_rdata;

  // port flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    we_q <= reg_we;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // notice registers are answered in clk_reg, the rest in clk_core
  assign start = (state_q == IDLE) & req_q;
  assign notice_register = addr_q == NOTICE_POP | addr_q == NOTICE_MAC_HI | addr_q == NOTICE_MAC_LO;
  assign local_access = start & notice_register;
  assign core_access = start & ~local_access;
  assign notice_pop = local_access & ~we_q & (addr_q == NOTICE_POP) & notice_valid;

  always_comb begin
    case (addr_q)
      NOTICE_POP: begin
        local_rdata = {notice_valid, 5'd0, notice_data[63:62], 2'd0, notice_data[61:56], 8'd0,
                       notice_data[55:48]};
        local_rdata = notice_valid ? local_rdata : '0;
      end
      NOTICE_MAC_HI: local_rdata = {16'd0, notice_q[47:32]};
      default: local_rdata = notice_q[31:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_q <= '0;
    end else if (notice_pop) begin
      notice_q <= notice_data[47:0];
    end
  end

  // handshake to clk_core
  sdmx_sync #(
    .WIDTH (1)
  ) u_done_sync (
    .clk (clk),
    .d   (done_toggle),
    .q   (done_sync)
  );

  assign core_done = (state_q == CORE) & (done_sync == access_toggle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_toggle <= 1'b0;
    end else if (core_access) begin
      access_toggle <= ~access_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (core_access) begin
      access_we <= we_q;
      access_addr <= addr_q;
      access_wdata <= wdata_q;
    end
  end

  // The port flops still show the finished request in the two cycles after reg_ack, so the
  // next request is taken from the third cycle on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (local_access) begin
            state_q <= ACK;
          end else if (core_access) begin
            state_q <= CORE;
          end
        end
        CORE: begin
          if (core_done) begin
            state_q <= ACK;
          end
        end
        ACK: state_q <= SETTLE;
        default: state_q <= IDLE;
      endcase
    end
  end

  // reply
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= local_access | core_done;
    end
  end

  always_ff @(posedge clk) begin
    if (local_access) begin
      rdata_q <= local_rdata;
    end else if (core_done) begin
      rdata_q <= done_rdata;
    end
  end

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;

endmodule
