module ring_count (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic [1:0]  scan_in,
  input logic        in_valid,
  input logic [58:0] in_entry,
  input logic        out_credit,
  input logic [4:0]  cfg_shift,
  input logic        clear_start,
  input logic        adv_valid,
  input logic [31:0] adv_bucket
);

  logic first;

  formal_clock clock (
    .clk   (clk),
    .first (first)
  );

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  logic [1:0]  scan_out;
  logic        in_credit;
  logic        out_valid;
  logic [58:0] out_entry;
  logic [6:0]  status;
  logic [31:0] stat_next;

  fqs_bank bank (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_entry      (in_entry),
    .in_credit     (in_credit),
    .out_valid     (out_valid),
    .out_entry     (out_entry),
    .out_credit    (out_credit),
    .cfg_shift     (cfg_shift),
    .clear_start   (clear_start),
    .adv_valid     (adv_valid),
    .adv_bucket    (adv_bucket),
    .stat_clearing (status[0]),
    .stat_inflight (status[1]),
    .stat_busy     (status[2]),
    .stat_held     (status[3]),
    .stat_current  (status[4]),
    .stat_far_due  (status[5]),
    .stat_empty    (status[6]),
    .stat_next     (stat_next)
  );

  // The mutant's compare, which drops bit 0 of the count of ring 4, differs
  // from the design's only at a count of 49.
  always_comb begin
    if (!first) begin
      assert (({bank.u_rings.ring_count[4][5:1], 1'b0} == 6'd48) == (bank.u_rings.ring_count[4] == 6'd48));
    end
  end

  // supporting invariants
  // No ring counts more than 48 entries with the push in S2, a ring counts
  // its head buffer, its macro words and its prefetches in flight, and a
  // head buffer never overfills.
  always_comb begin
    if (!first) begin
      assert (!bank.u_state.walking || (!bank.u_state.s1_valid && !bank.u_state.s2_valid));
      assert (bank.u_state.slot_select != 8'd0 && (bank.u_state.slot_select & (bank.u_state.slot_select - 8'd1)) == 8'd0);
    end
  end

  for (genvar r = 0; r < 8; r++) begin : g_ring
    logic [7:0] in_s2;
    logic [7:0] in_flight;
    logic [7:0] held;

    assign in_s2 = 8'(bank.u_state.s2_valid && bank.u_state.s2_near && bank.u_state.s2_slot == 3'(r));
    assign in_flight = 8'(bank.u_rings.issue_valid && bank.u_rings.issue_slot == 3'(r))
                     + 8'(bank.u_rings.landing_valid && bank.u_rings.landing_slot == 3'(r));
    assign held = 8'(bank.u_rings.g_ring[r].u_head.count) + 8'(bank.u_rings.macro_count[r]) + in_flight;

    always_comb begin
      if (!first) begin
        assert (8'(bank.u_rings.ring_count[r]) + in_s2 <= 8'd48);
        assert (8'(bank.u_rings.ring_count[r]) == held);
        assert (8'(bank.u_rings.g_ring[r].u_head.count) + in_flight <= 8'd6);
        assert (bank.u_rings.g_ring[r].u_head.nonempty == (bank.u_rings.g_ring[r].u_head.count != 3'd0));
        assert (bank.u_rings.g_ring[r].u_head.full == (bank.u_rings.g_ring[r].u_head.count == 3'd6));
        assert (bank.u_rings.g_ring[r].u_head.almost_full == (bank.u_rings.g_ring[r].u_head.count >= 3'd5));
        assert (bank.u_rings.g_ring[r].u_head.three_free == (bank.u_rings.g_ring[r].u_head.count <= 3'd3));
      end
    end
  end

endmodule
