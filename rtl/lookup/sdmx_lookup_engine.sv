module sdmx_lookup_engine (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  output logic          init_done,

  input  logic          learn_valid,
  input  logic [5:0]    learn_chan,
  input  logic [47:0]   learn_mac,
  input  logic [7:0]    learn_dest,
  input  logic [7:0]    learn_word,
  output logic          learn_pop,

  input  logic [31:0]   age_period,

  input  logic          access_start,
  input  logic          access_we,
  input  logic          access_copy,
  input  logic [10:0]   access_index,
  input  logic [63:0]   access_wdata,
  output logic          access_done,
  output logic [63:0]   access_rdata,

  input  logic          west_free,
  input  logic          east_free,
  output logic          west_grant,
  output logic          east_grant,
  output logic          west_force,
  output logic          east_force,
  output logic          write,
  output logic [3:0]    write_ways,
  output logic [127:0]  wdata,
  output logic [7:0]    op_addr,
  output logic          op_learn,
  output logic [1:0]    op_way,
  output logic [5:0]    op_chan,
  output logic [47:0]   op_mac,

  input  logic [127:0]  west_word,
  input  logic          west_hit,
  input  logic [1:0]    west_hit_state,
  input  logic [7:0]    west_hit_dest,
  input  logic [2:0]    west_target,
  input  logic          west_full,
  input  logic [127:0]  east_word,
  input  logic          east_hit,
  input  logic [1:0]    east_hit_state,
  input  logic [7:0]    east_hit_dest,
  input  logic [2:0]    east_target,
  input  logic          east_full,

  output logic          ntc_valid,
  output logic [63:0]   ntc_data,

  output logic          ev_learned,
  output logic          ev_moved,
  output logic          ev_aged,
  output logic          ev_table_full
);

  localparam logic [2:0] SWEEP   = 3'd0;
  localparam logic [2:0] IDLE    = 3'd1;
  localparam logic [2:0] REQUEST = 3'd2;
  localparam logic [2:0] WAIT    = 3'd3;
  localparam logic [2:0] UPDATE  = 3'd4;
  localparam logic [2:0] WRITE   = 3'd5;

  localparam logic [1:0] OP_LEARN  = 2'd0;
  localparam logic [1:0] OP_AGE    = 2'd1;
  localparam logic [1:0] OP_ACCESS = 2'd2;

  localparam logic [1:0] NOTICE_LEARNED = 2'd0;
  localparam logic [1:0] NOTICE_MOVED   = 2'd1;
  localparam logic [1:0] NOTICE_AGED    = 2'd2;

  logic [2:0] state;
  logic [1:0] op;
  logic       op_half;
  logic [1:0] wait_count;
  logic       from_east;

  // register access bookkeeping
  logic       access_pending;
  logic [4:0] access_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_wait <= '0;
    end else begin
      if (access_start) begin
        access_pending <= 1'b1;
        access_wait <= '0;
      end else begin
        if (access_done) begin
          access_pending <= 1'b0;
        end
        if (access_pending & init_done & !access_wait[4]) begin
          access_wait <= access_wait + 5'd1;
        end
      end
    end
  end

  // read slot, west preferred
  logic request_west;
  logic request_east;
  logic force_read;
  logic granted;

  assign request_west = (state == REQUEST) & !((op == OP_ACCESS) & !access_we & access_copy);
  assign request_east = (state == REQUEST) & !((op == OP_ACCESS) & !access_we & !access_copy);
  assign force_read = (state == REQUEST) & (op == OP_ACCESS) & access_wait[4];

  assign west_grant = request_west & (west_free | force_read);
  assign east_grant = request_east & (east_free | force_read) & !west_grant;
  assign west_force = force_read & request_west;
  assign east_force = force_read & request_east & !request_west;
  assign granted = west_grant | east_grant;

  assign learn_pop = granted & (op == OP_LEARN);

  // aging timer, in byte segments as in the event counters
  logic [31:0] age_count;
  logic [31:0] age_next;
  logic [31:0] age_load;
  logic [2:0]  age_zero;
  logic [3:0]  age_borrow;
  logic        age_fire;
  logic        age_due;
  logic [9:0]  age_index;

  assign age_fire = (age_period != 32'd0) & (age_count[31:1] == 31'd0);
  assign age_borrow[0] = 1'b1;

  for (genvar s = 0; s < 4; s++) begin : g_age_segment
    if (s < 3) begin : g_borrow
      assign age_borrow[s+1] = age_borrow[s] & age_zero[s];
    end

    assign age_next[8*s +: 8] = age_count[8*s +: 8] - {7'd0, age_borrow[s]};
  end

  always_comb begin
    if (age_period == 32'd0) begin
      age_load = '0;
    end else if (age_fire) begin
      age_load = age_period;
    end else begin
      age_load = age_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_count <= '0;
      age_zero <= 3'b111;
      age_due <= 1'b0;
    end else begin
      age_count <= age_load;
      for (int s = 0; s < 3; s++) begin
        age_zero[s] <= (age_load[8*s +: 8] == 8'd0);
      end
      // a step that falls due while one is pending merges with it, so short periods run
      // at the pace of the engine
      if (age_fire) begin
        age_due <= 1'b1;
      end else if (granted & (op == OP_AGE)) begin
        age_due <= 1'b0;
      end
    end
  end

  // learn key
  logic learn_start;
  logic learn_clk;

  assign learn_start = (state == IDLE) & !access_pending & !age_due & learn_valid;

  sdmx_clkgate u_learn_gate (
    .clk     (clk),
    .en      (learn_start),
    .test_en (test_mode),
    .gclk    (learn_clk)
  );

  logic [7:0] op_dest;

  always_ff @(posedge learn_clk) begin
    op_chan <= learn_chan;
    op_mac <= learn_mac;
    op_dest <= learn_dest;
  end

  assign op_learn = (op == OP_LEARN);

  // read result
  logic         capture;
  logic         capture_clk;
  logic [127:0] word;
  logic         hit;
  logic [1:0]   hit_state;
  logic [7:0]   hit_dest;
  logic [2:0]   target;
  logic         full;

  assign capture = (state == WAIT) & (wait_count == 2'd3);

  sdmx_clkgate u_capture_gate (
    .clk     (clk),
    .en      (capture),
    .test_en (test_mode),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    word <= from_east ? east_word : west_word;
    hit <= from_east ? east_hit : west_hit;
    hit_state <= from_east ? east_hit_state : west_hit_state;
    hit_dest <= from_east ? east_hit_dest : west_hit_dest;
    target <= from_east ? east_target : west_target;
    full <= from_east ? east_full : west_full;
  end

  // learn outcome
  logic learn_static;
  logic learn_moved;
  logic learn_refresh;
  logic learn_new;
  logic learn_full;

  assign learn_static = hit & (hit_state == 2'd3);
  assign learn_moved = hit & !learn_static & (hit_dest != op_dest);
  assign learn_refresh = hit & !learn_static & !learn_moved & (hit_state != 2'd2);
  assign learn_new = !hit & !full;
  assign learn_full = !hit & full;

  // aging outcome
  logic [1:0] state_low;
  logic [1:0] state_high;
  logic       aged_low;
  logic       aged_high;
  logic       age_change;

  assign state_low = word[63:62];
  assign state_high = word[127:126];
  assign aged_low = (state_low == 2'd1);
  assign aged_high = (state_high == 2'd1);
  assign age_change = aged_low | aged_high | (state_low == 2'd2) | (state_high == 2'd2);

  // new word
  logic [63:0]  entry_new;
  logic         write_half;
  logic [1:0]   write_way;
  logic         need_write;
  logic [127:0] word_new;
  logic [1:0]   state_low_new;
  logic [1:0]   state_high_new;

  assign entry_new = (op == OP_ACCESS) ? access_wdata : {2'd2, op_chan, op_dest, op_mac};
  assign write_half = (op == OP_LEARN) ? target[0] : op_half;
  assign write_way = (op == OP_LEARN) ? target[2:1] : op_way;
  assign state_low_new = (aged_low | (state_low == 2'd2)) ? (state_low - 2'd1) : state_low;
  assign state_high_new = (aged_high | (state_high == 2'd2)) ? (state_high - 2'd1) : state_high;

  // a learn or aging step that changes nothing writes nothing, to spare both pipes a stall
  always_comb begin
    case (op)
      OP_LEARN:  need_write = learn_moved | learn_refresh | learn_new;
      OP_AGE:    need_write = age_change;
      default:   need_write = access_we;
    endcase
  end

  always_comb begin
    if (op == OP_AGE) begin
      word_new = {state_high_new, word[125:64], state_low_new, word[61:0]};
    end else if (write_half) begin
      word_new = {entry_new, word[63:0]};
    end else begin
      word_new = {word[127:64], entry_new};
    end
  end

  logic wdata_clk;

  sdmx_clkgate u_wdata_gate (
    .clk     (clk),
    .en      ((state == SWEEP) | (state == UPDATE)),
    .test_en (test_mode),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata <= (state == SWEEP) ? 128'd0 : word_new;
  end

  // state machine
  logic [3:0] write_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SWEEP;
      op <= OP_LEARN;
      op_addr <= '0;
      op_way <= '0;
      op_half <= 1'b0;
      wait_count <= '0;
      from_east <= 1'b0;
      write_select <= '0;
      init_done <= 1'b0;
      age_index <= '0;
    end else begin
      case (state)
        SWEEP: begin
          op_addr <= op_addr + 8'd1;
          if (op_addr == 8'd255) begin
            state <= IDLE;
            init_done <= 1'b1;
          end
        end
        IDLE: begin
          if (access_pending) begin
            state <= REQUEST;
            op <= OP_ACCESS;
            op_addr <= access_index[8:1];
            op_way <= access_index[10:9];
            op_half <= access_index[0];
          end else if (age_due) begin
            state <= REQUEST;
            op <= OP_AGE;
            op_addr <= age_index[7:0];
            op_way <= age_index[9:8];
          end else if (learn_valid) begin
            state <= REQUEST;
            op <= OP_LEARN;
            op_addr <= learn_word;
          end
        end
        REQUEST: begin
          if (granted) begin
            state <= WAIT;
            wait_count <= '0;
            from_east <= !west_grant;
          end else if ((op != OP_ACCESS) & access_pending) begin
            // nothing is read yet, so a learn or an aging step can make way for a register access
            state <= IDLE;
          end
        end
        WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd3) begin
            state <= UPDATE;
          end
        end
        UPDATE: begin
          write_select <= 4'b0001 << write_way;
          if (op == OP_AGE) begin
            age_index <= age_index + 10'd1;
          end
          state <= need_write ? WRITE : IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign write = (state == SWEEP) | (state == WRITE);
  assign write_ways = (state == SWEEP) ? 4'b1111 : write_select;

  // register access result
  assign access_done = (op == OP_ACCESS) & (((state == UPDATE) & !access_we) | (state == WRITE));
  assign access_rdata = op_half ? word[127:64] : word[63:0];

  // notices, the second age-out of a word follows in the write cycle
  logic        notice;
  logic [63:0] notice_data;
  logic        update_learn;
  logic        update_age;

  assign update_learn = (state == UPDATE) & (op == OP_LEARN);
  assign update_age = (state == UPDATE) & (op == OP_AGE);

  always_comb begin
    notice = 1'b0;
    notice_data = {NOTICE_LEARNED, op_chan, op_dest, op_mac};
    ev_learned = 1'b0;
    ev_moved = 1'b0;
    ev_aged = 1'b0;
    ev_table_full = update_learn & learn_full;
    if (update_learn & learn_new) begin
      notice = 1'b1;
      ev_learned = 1'b1;
    end else if (update_learn & learn_moved) begin
      notice = 1'b1;
      notice_data[63:62] = NOTICE_MOVED;
      ev_moved = 1'b1;
    end else if (update_age & aged_low) begin
      notice = 1'b1;
      notice_data = {NOTICE_AGED, word[61:0]};
      ev_aged = 1'b1;
    end else if ((update_age & aged_high) | ((state == WRITE) & (op == OP_AGE) & aged_low & aged_high)) begin
      notice = 1'b1;
      notice_data = {NOTICE_AGED, word[125:64]};
      ev_aged = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ntc_valid <= 1'b0;
    end else begin
      ntc_valid <= notice;
    end
  end

  always_ff @(posedge clk) begin
    ntc_data <= notice_data;
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(write && (west_grant || east_grant)))
    else $error("engine write and read in one cycle");

endmodule
