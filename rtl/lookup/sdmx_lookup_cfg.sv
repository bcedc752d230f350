module sdmx_lookup_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        init_done,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic [31:0] age_period,
  output logic        access_start,
  output logic        access_we,
  output logic        access_copy,
  output logic [10:0] access_index,
  output logic [63:0] access_wdata,
  input  logic        access_done,
  input  logic [63:0] access_rdata,

  input  logic [1:0]  ev_learn_drops,
  input  logic        ev_table_full,
  input  logic        ev_key_west,
  input  logic        ev_key_east,
  input  logic        ev_hit_west,
  input  logic        ev_hit_east,
  input  logic        ev_learned,
  input  logic        ev_moved,
  input  logic        ev_aged
);

  localparam logic [7:0] ADDR_LK_ID      = 8'h00;
  localparam logic [7:0] ADDR_LK_STATUS  = 8'h02;
  localparam logic [7:0] ADDR_AGE_PERIOD = 8'h04;
  localparam logic [7:0] ADDR_LK_CMD     = 8'h08;
  localparam logic [7:0] ADDR_LK_INDEX   = 8'h09;
  localparam logic [7:0] ADDR_LK_WDATA0  = 8'h0A;
  localparam logic [7:0] ADDR_LK_WDATA1  = 8'h0B;
  localparam logic [7:0] ADDR_LK_RDATA0  = 8'h0C;
  localparam logic [7:0] ADDR_LK_RDATA1  = 8'h0D;

  localparam logic [31:0] LK_ID = 32'h4C4B0001;

  localparam int COUNTERS = 7;

  // access input flops
  logic        request;
  logic        request_we;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    request_we <= cfg_we;
    request_addr <= cfg_addr;
    request_wdata <= cfg_wdata;
  end

  // write decode
  logic write_strobe;
  logic command_write;

  assign write_strobe = request & request_we;
  assign command_write = write_strobe & (request_addr == ADDR_LK_CMD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_period <= '0;
      access_index <= '0;
      access_wdata <= '0;
      access_start <= 1'b0;
      access_we <= 1'b0;
      access_copy <= 1'b0;
    end else begin
      if (write_strobe & (request_addr == ADDR_AGE_PERIOD)) begin
        age_period <= request_wdata;
      end
      if (write_strobe & (request_addr == ADDR_LK_INDEX)) begin
        access_index <= request_wdata[10:0];
      end
      if (write_strobe & (request_addr == ADDR_LK_WDATA0)) begin
        access_wdata[31:0] <= request_wdata;
      end
      if (write_strobe & (request_addr == ADDR_LK_WDATA1)) begin
        access_wdata[63:32] <= request_wdata;
      end
      access_start <= command_write;
      if (command_write) begin
        access_we <= request_wdata[0];
        access_copy <= request_wdata[1];
      end
    end
  end

  // read data of the last table read
  logic        read_result_clk;
  logic [63:0] read_result;

  sdmx_clkgate u_result_gate (
    .clk     (clk),
    .en      ((access_done & !access_we) | !rst_n),
    .test_en (test_mode),
    .gclk    (read_result_clk)
  );

  always_ff @(posedge read_result_clk) begin
    if (!rst_n) begin
      read_result <= '0;
    end else begin
      read_result <= access_rdata;
    end
  end

  // event counters
  logic [COUNTERS-1:0][1:0] increment;
  logic [COUNTERS-1:0][31:0] counter;

  assign increment[0] = ev_learn_drops;
  assign increment[1] = {1'b0, ev_table_full};
  assign increment[2] = {1'b0, ev_key_west} + {1'b0, ev_key_east};
  assign increment[3] = {1'b0, ev_hit_west} + {1'b0, ev_hit_east};
  assign increment[4] = {1'b0, ev_learned};
  assign increment[5] = {1'b0, ev_moved};
  assign increment[6] = {1'b0, ev_aged};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    sdmx_lookup_counter u_counter (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .increment (increment[i]),
      .count     (counter[i])
    );
  end

  // read mux
  logic [31:0] read_value;

  always_comb begin
    case (request_addr)
      ADDR_LK_ID:      read_value = LK_ID;
      ADDR_LK_STATUS:  read_value = {31'd0, init_done};
      ADDR_AGE_PERIOD: read_value = age_period;
      ADDR_LK_INDEX:   read_value = {21'd0, access_index};
      ADDR_LK_WDATA0:  read_value = access_wdata[31:0];
      ADDR_LK_WDATA1:  read_value = access_wdata[63:32];
      ADDR_LK_RDATA0:  read_value = read_result[31:0];
      ADDR_LK_RDATA1:  read_value = read_result[63:32];
      8'h10:           read_value = counter[0];
      8'h11:           read_value = counter[1];
      8'h12:           read_value = counter[2];
      8'h13:           read_value = counter[3];
      8'h14:           read_value = counter[4];
      8'h15:           read_value = counter[5];
      8'h16:           read_value = counter[6];
      default:         read_value = '0;
    endcase
  end

  // answer, a table command answers when the engine is done
  logic answer;

  assign answer = (request & !command_write) | access_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= answer;
    end
  end

  always_ff @(posedge clk) begin
    if (answer) begin
      cfg_rdata <= read_value;
    end
  end

endmodule
