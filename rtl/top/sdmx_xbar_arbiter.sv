module sdmx_xbar_arbiter #(
  parameter int OUTPUT = 0,
  parameter bit HOST_LANE = 1'b0
) (
  input  logic            clk,
  input  logic            rst_n,
  // init_done and crd_valid only serve host lanes
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic            init_done,
  input  logic            crd_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]      src_req,
  input  logic [7:0][7:0] src_req_dest,
  input  logic [7:0][7:0] src_accept,
  input  logic [7:0]      src_last_soon,
  input  logic [7:0]      other_owners,
  input  logic            beat_sent,
  input  logic            dest_credit,
  output logic            crd_ready,
  output logic [7:0]      grant,
  output logic [7:0]      drop,
  output logic [7:0]      hold,
  output logic [7:0]      first_due,
  output logic [7:0]      owner,
  output logic [6:0]      frame_credits,
  output logic [31:0]     nocredit_count
);

  localparam logic [4:0] FIFO_BEATS = 5'd16;

  // A hold decided in cycle h stops the owner's beat of cycle h+3 at the earliest. Up to 7 beats
  // are not yet counted then: the one in the output register, the 3 already leaving the source
  // and the 3 tail beats after a last_soon, which ignore hold. Holding below 8 free keeps the
  // destination FIFO from overflowing.
  localparam logic [4:0] HOLD_BELOW = 5'd8;

  logic [7:0] request_q;
  logic [7:0] accept_q;
  logic [7:0] last_soon_q;
  logic [7:0] others_q;
  logic [7:0] owner_q;
  logic       owned_q;
  logic [2:0] wait_q;
  logic [7:0] after_q;
  logic [7:0] grant_q;
  logic [7:0] drop_q;
  logic [4:0] space_q;

  logic [7:0] recent_drop;
  logic [7:0] eligible;
  logic [7:0] candidates;
  logic [7:0] pick;
  logic [7:0] pick_after;
  logic       accept_check;
  logic       accepted;
  logic       owner_last;
  logic       refused;
  logic       returned;
  logic [7:0] others_next;
  logic [7:0] taken;
  logic [7:0] withdrawn;
  logic       withdraw;
  logic [7:0] drop_sent;
  logic       released;
  logic       decide;
  logic       has_credit;
  logic [7:0] grant_next;
  logic [7:0] drop_next;
  logic [7:0] owner_next;
  logic       space_low;
  logic [7:0] hold_next;
  logic [7:0] hold_q;
  logic [2:0] held_q;
  logic [2:0] soon_seen_q;
  logic       tail_near;
  logic [1:0] relief;

  // input flops
  // Only the last_soon bits of this output's owner and of the other owners are kept. The mask
  // also stops synthesis from merging the eight outputs' copies into one flop that feeds both
  // regions.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= '0;
      accept_q <= '0;
      last_soon_q <= '0;
      others_q <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        request_q[s] <= src_req[s] & src_req_dest[s][OUTPUT];
        accept_q[s] <= src_accept[s][OUTPUT];
      end
      last_soon_q <= src_last_soon & (owner_next | others_next);
      others_q <= others_next;
    end
  end

  // other outputs' owners
  // The other owner flops are registered again here, so that no arbiter logic spans two outputs,
  // which may lie a region apart. Owners released by last_soon in that cycle or in this one are
  // cleared with this output's own last_soon_q.
  assign others_next = other_owners & ~last_soon_q;
  assign taken = others_q & ~last_soon_q;

  // A grant or drop decided with that view can meet another output's grant of the cycle before.
  // It is withdrawn at the grant flop before it reaches the source, and the output is free again.
  assign withdrawn = grant_q & others_q;
  assign withdraw = |withdrawn;
  assign drop_sent = drop_q & ~others_q;

  // owner state
  assign accept_check = wait_q[2];
  assign accepted = |(accept_q & owner_q);
  assign owner_last = |(last_soon_q & owner_q);
  assign refused = accept_check & ~accepted;
  assign returned = refused | withdraw;
  assign released = returned | ((owned_q | accept_check) & owner_last);
  assign decide = (~|owner_q | released) & |eligible;

  // priority select
  // A source that another output has granted and not yet released would refuse this grant, and
  // the hold sent with the pending grant would stall its other copy, so it is skipped. Its release
  // cycle is already open, so that outputs can still grant its next frame together.
  assign eligible = request_q & ~recent_drop & ~taken;

  always_comb begin
    candidates = eligible & after_q;
    if (candidates == '0) begin
      candidates = eligible;
    end

    pick = '0;
    for (int s = 7; s >= 0; s--) begin
      if (candidates[s]) begin
        pick = 8'd1 << s;
      end
    end
  end

  always_comb begin
    pick_after = '0;
    for (int s = 1; s < 8; s++) begin
      pick_after[s] = pick_after[s-1] | pick[s-1];
    end
  end

  // grant or drop
  assign grant_next = (decide & has_credit) ? pick : '0;
  assign drop_next = (decide & ~has_credit) ? pick : '0;

  always_comb begin
    owner_next = owner_q;
    if (decide & has_credit) begin
      owner_next = pick;
    end else if (released) begin
      owner_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_q <= '0;
      owned_q <= 1'b0;
      wait_q <= '0;
      after_q <= '0;
      grant_q <= '0;
      drop_q <= '0;
    end else begin
      owner_q <= owner_next;
      owned_q <= (owned_q | (accept_check & accepted)) & ~released & ~|grant_next;
      wait_q <= {wait_q[1:0], |grant_q & ~withdraw};
      grant_q <= grant_next;
      drop_q <= drop_next;
      if (decide) begin
        after_q <= pick_after;
      end
    end
  end

  assign grant = grant_q & ~others_q;
  assign drop = drop_sent;
  assign owner = owner_q;
  assign first_due = accept_check ? (accept_q & owner_q) : '0;

  // destination fifo space
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space_q <= FIFO_BEATS;
    end else begin
      space_q <= space_q - {4'd0, beat_sent} + {4'd0, dest_credit};
    end
  end

  // hold history
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= '0;
      soon_seen_q <= '0;
    end else begin
      held_q <= {held_q[1:0], |hold};
      soon_seen_q <= {soon_seen_q[1:0], owner_last};
    end
  end

  // Each hold decided 3 or 4 cycles ago and not withdrawn has already kept one of the 7
  // uncounted beats away, and counts as a free entry. Without this a hold stays up for the whole
  // loop and cuts 5 beats where 1 or 2 would do. Those slots may carry tail beats that ignored
  // the hold, so nothing is counted within 4 cycles of the owner's last_soon.
  assign tail_near = owner_last | |soon_seen_q;
  assign relief = tail_near ? 2'd0 : {1'b0, held_q[2]} + {1'b0, held_q[1]};
  assign space_low = space_q < HOLD_BELOW - {3'd0, relief};
  assign hold_next = space_low ? owner_next : '0;

  // The hold is registered next to the output, and the OR over the eight outputs goes straight
  // to the source's hold input flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= '0;
    end else begin
      hold_q <= hold_next;
    end
  end

  assign hold = hold_q & ~withdrawn;

  // host lane frame credits
  if (HOST_LANE) begin : g_host
    logic        ready_q;
    logic        credit_in_q;
    logic [6:0]  credits_q;
    logic [7:0]  drop_d1_q;
    logic [7:0]  drop_d2_q;
    logic [31:0] nocredit_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_q <= 1'b0;
        credit_in_q <= 1'b0;
        credits_q <= '0;
        drop_d1_q <= '0;
        drop_d2_q <= '0;
        nocredit_q <= '0;
      end else begin
        ready_q <= init_done;
        credit_in_q <= crd_valid & ready_q;
        credits_q <= credits_q + {6'd0, credit_in_q} + {6'd0, returned} - {6'd0, |grant_next};
        drop_d1_q <= drop_sent;
        drop_d2_q <= drop_d1_q;
        if (|drop_sent) begin
          nocredit_q <= nocredit_q + 32'd1;
        end
      end
    end

    // A dropped source still shows its request for three cycles, until its new req_dest is
    // back in request_q. Masking it avoids a second drop of the frame behind it.
    assign recent_drop = drop_sent | drop_d1_q | drop_d2_q;
    assign has_credit = (credits_q != '0) | credit_in_q | returned;
    assign crd_ready = ready_q;
    assign frame_credits = credits_q;
    assign nocredit_count = nocredit_q;
  end else begin : g_uplink
    assign recent_drop = '0;
    assign has_credit = 1'b1;
    assign crd_ready = 1'b0;
    assign frame_credits = '0;
    assign nocredit_count = '0;
  end

  // checks
  space_never_negative: assert property (@(posedge clk) disable iff (!rst_n)
    !(space_q == '0 && beat_sent && !dest_credit))
    else $error("output %0d: beat sent with no space in the destination fifo", OUTPUT);

  space_bound: assert property (@(posedge clk) disable iff (!rst_n) space_q <= FIFO_BEATS)
    else $error("output %0d: more credits than fifo entries", OUTPUT);

  one_owner: assert property (@(posedge clk) disable iff (!rst_n)
    (owner_q & (owner_q - 8'd1)) == '0)
    else $error("output %0d: two owners", OUTPUT);

endmodule
