module near_write (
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

  // one word of near macro 1, chosen freely in the first step and then held
  logic [6:0] tracked;
  logic [8:0] tracked_word;

  always_ff @(posedge clk) begin
    tracked <= tracked;
  end

  assign tracked_word = 9'd128 + 9'(tracked);

  // The mutant's enable of macro 1 drops the push term, so it writes the
  // push entry to the next free word of the push slot's ring in every cycle
  // in which that word lies in macro 1 and no entry goes to a macro.
  logic       design_enable;
  logic       mutant_enable;
  logic [6:0] write_address;
  logic       read_enable;
  logic [6:0] read_address;
  logic       written;
  logic       overwritten;
  logic       read;

  assign design_enable = bank.u_rings.g_near_ram[1].u_ram.u_macro.wen_in;
  assign write_address = bank.u_rings.g_near_ram[1].u_ram.u_macro.waddr_in;
  assign read_enable = bank.u_rings.g_near_ram[1].u_ram.u_macro.ren_in;
  assign read_address = bank.u_rings.g_near_ram[1].u_ram.u_macro.raddr_in;
  assign mutant_enable = (bank.u_rings.macro_write_word[8:7] == 2'd1);
  assign written = design_enable && write_address == tracked;
  assign overwritten = mutant_enable && !design_enable && write_address == tracked;
  assign read = read_enable && read_address == tracked;

  // The tracked word differs between the two macros from an extra write of
  // the mutant until the design writes it. The read word of macro 1 differs
  // after a read of the tracked word while it differs, or while the mutant
  // writes it, since a read of the word written on the same edge is undefined.
  logic differs = 1'b0;
  logic read_differs = 1'b0;

  always_ff @(posedge clk) begin
    if (written) begin
      differs <= 1'b0;
    end else if (overwritten) begin
      differs <= 1'b1;
    end
    if (read_enable) begin
      read_differs <= read && (differs || overwritten);
    end
  end

  // A head buffer takes a word of macro 1 only from a read in the cycle
  // before, so no entry that enters a ring differs.
  always_comb begin
    if (!first) begin
      assert (!(bank.u_rings.landing_valid && bank.u_rings.landing_macro == 2'd1 && read_differs));
    end
  end

  // supporting invariants
  always_comb begin
    if (!first) begin
      assert (!bank.u_state.walking || (!bank.u_state.s1_valid && !bank.u_state.s2_valid));
      assert (bank.u_state.slot_select != 8'd0 && (bank.u_state.slot_select & (bank.u_state.slot_select - 8'd1)) == 8'd0);
      assert (bank.u_state.slot_from == ~(bank.u_state.slot_select - 8'd1));
    end
  end

  for (genvar r = 0; r < 8; r++) begin : g_ring
    localparam logic [8:0] FirstWord = 9'(48 * r);
    localparam logic [8:0] LastWord = 9'(48 * r + 47);

    logic [7:0] in_s2;
    logic [7:0] in_flight;
    logic [7:0] held;
    logic       issued;
    logic       landing;
    logic [8:0] read_word;
    logic [8:0] write_word;
    logic [5:0] macro_count;
    logic [8:0] free_word;
    logic [8:0] previous_word;
    logic       tracked_here;
    logic [8:0] tracked_offset;

    assign issued = bank.u_rings.issue_valid && bank.u_rings.issue_slot == 3'(r);
    assign landing = bank.u_rings.landing_valid && bank.u_rings.landing_slot == 3'(r);
    assign in_s2 = 8'(bank.u_state.s2_valid && bank.u_state.s2_near && bank.u_state.s2_slot == 3'(r));
    assign in_flight = 8'(issued) + 8'(landing);
    assign held = 8'(bank.u_rings.g_ring[r].u_head.count) + 8'(bank.u_rings.macro_count[r]) + in_flight;
    assign read_word = bank.u_rings.read_word[r];
    assign write_word = bank.u_rings.write_word[r];
    assign macro_count = bank.u_rings.macro_count[r];
    assign free_word = (read_word + 9'(macro_count) > LastWord) ? read_word + 9'(macro_count) - 9'd48 : read_word + 9'(macro_count);
    assign previous_word = (read_word == FirstWord) ? LastWord : read_word - 9'd1;
    assign tracked_here = (tracked_word >= FirstWord) && (tracked_word <= LastWord);
    assign tracked_offset = (tracked_word >= read_word) ? tracked_word - read_word : tracked_word + 9'd48 - read_word;

    always_comb begin
      if (!first) begin
        // ring count, as in the ring count proof
        assert (8'(bank.u_rings.ring_count[r]) + in_s2 <= 8'd48);
        assert (8'(bank.u_rings.ring_count[r]) == held);
        assert (8'(bank.u_rings.g_ring[r].u_head.count) + in_flight <= 8'd6);
        assert (bank.u_rings.g_ring[r].u_head.nonempty == (bank.u_rings.g_ring[r].u_head.count != 3'd0));
        assert (bank.u_rings.g_ring[r].u_head.full == (bank.u_rings.g_ring[r].u_head.count == 3'd6));
        assert (bank.u_rings.g_ring[r].u_head.almost_full == (bank.u_rings.g_ring[r].u_head.count >= 3'd5));
        assert (bank.u_rings.g_ring[r].u_head.three_free == (bank.u_rings.g_ring[r].u_head.count <= 3'd3));

        // macro words of the ring
        // The words from the read word up to the write word hold the ring's
        // entries in the macros, and the word read last sits just before them.
        assert (read_word >= FirstWord && read_word <= LastWord);
        assert (write_word == free_word);
        assert (!issued || bank.u_rings.issue_word == previous_word);

        // The ring keeps a free word besides the one in flight, because its
        // head buffer and the word landing never both stand empty while it
        // holds 48 entries.
        assert (9'(macro_count) + 9'(issued) <= 9'd47);
        assert (macro_count == 6'd0 || bank.u_rings.g_ring[r].u_head.count != 3'd0 || in_flight != 8'd0);

        // a differing word is free and not in flight
        if (differs && tracked_here) begin
          assert (tracked_offset >= 9'(macro_count));
          assert (!(issued && bank.u_rings.issue_word == tracked_word));
        end
      end
    end
  end

endmodule
