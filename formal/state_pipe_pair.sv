module state_pipe_pair (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        clear_start,
  input logic        adv_valid,
  input logic [31:0] adv_bucket,
  input logic        head_valid,
  input logic [58:0] head_entry,
  input logic [31:0] head_bucket,
  input logic        recirc_valid,
  input logic [58:0] recirc_entry,
  input logic [31:0] recirc_bucket,
  input logic        retire_ready,
  input logic [58:0] retire_entry,
  input logic        credit_available,
  input logic [7:0]  ring_full,
  input logic [7:0]  ring_almost_full,
  input logic        pass_active,
  input logic        out_credit
);

  logic first;

  formal_clock clock (
    .clk   (clk),
    .first (first)
  );

  // Both pipelines see the same inputs, and every output that their bank
  // reads is compared.
  typedef struct packed {
    logic [31:0] current_bucket;
    logic [31:0] bucket_limit;
    logic [28:0] upper_next;
    logic [7:0]  slot_select;
    logic [7:0]  slot_from;
    logic        clearing;
    logic        walking;
    logic        take_new;
    logic        take_recirc;
    logic        take_retire;
    logic        push_near;
    logic        push_far;
    logic        recirc_in_s1;
    logic        retire_valid;
    logic        dispatch;
    logic [58:0] resolved_entry;
    logic        held;
    logic        new_busy;
    logic        retire_busy;
  } outputs_t;

  typedef struct packed {
    logic [2:0]  push_slot;
    logic [58:0] push_entry;
    logic [31:0] push_bucket;
  } push_t;

  outputs_t gold_out;
  outputs_t mutant_out;
  push_t    gold_push;
  push_t    mutant_push;

  fqs_state_pipe gold (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .clear_start      (clear_start),
    .adv_valid        (adv_valid),
    .adv_bucket       (adv_bucket),
    .current_bucket   (gold_out.current_bucket),
    .bucket_limit     (gold_out.bucket_limit),
    .upper_next       (gold_out.upper_next),
    .slot_select      (gold_out.slot_select),
    .slot_from        (gold_out.slot_from),
    .clearing         (gold_out.clearing),
    .walking          (gold_out.walking),
    .head_valid       (head_valid),
    .head_entry       (head_entry),
    .head_bucket      (head_bucket),
    .take_new         (gold_out.take_new),
    .recirc_valid     (recirc_valid),
    .recirc_entry     (recirc_entry),
    .recirc_bucket    (recirc_bucket),
    .take_recirc      (gold_out.take_recirc),
    .retire_ready     (retire_ready),
    .retire_entry     (retire_entry),
    .credit_available (credit_available),
    .take_retire      (gold_out.take_retire),
    .ring_full        (ring_full),
    .ring_almost_full (ring_almost_full),
    .pass_active      (pass_active),
    .push_near        (gold_out.push_near),
    .push_far         (gold_out.push_far),
    .push_slot        (gold_push.push_slot),
    .push_entry       (gold_push.push_entry),
    .push_bucket      (gold_push.push_bucket),
    .recirc_in_s1     (gold_out.recirc_in_s1),
    .retire_valid     (gold_out.retire_valid),
    .dispatch         (gold_out.dispatch),
    .resolved_entry   (gold_out.resolved_entry),
    .held             (gold_out.held),
    .new_busy         (gold_out.new_busy),
    .retire_busy      (gold_out.retire_busy)
  );

  mutant_fqs_state_pipe mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .clear_start      (clear_start),
    .adv_valid        (adv_valid),
    .adv_bucket       (adv_bucket),
    .current_bucket   (mutant_out.current_bucket),
    .bucket_limit     (mutant_out.bucket_limit),
    .upper_next       (mutant_out.upper_next),
    .slot_select      (mutant_out.slot_select),
    .slot_from        (mutant_out.slot_from),
    .clearing         (mutant_out.clearing),
    .walking          (mutant_out.walking),
    .head_valid       (head_valid),
    .head_entry       (head_entry),
    .head_bucket      (head_bucket),
    .take_new         (mutant_out.take_new),
    .recirc_valid     (recirc_valid),
    .recirc_entry     (recirc_entry),
    .recirc_bucket    (recirc_bucket),
    .take_recirc      (mutant_out.take_recirc),
    .retire_ready     (retire_ready),
    .retire_entry     (retire_entry),
    .credit_available (credit_available),
    .take_retire      (mutant_out.take_retire),
    .ring_full        (ring_full),
    .ring_almost_full (ring_almost_full),
    .pass_active      (pass_active),
    .push_near        (mutant_out.push_near),
    .push_far         (mutant_out.push_far),
    .push_slot        (mutant_push.push_slot),
    .push_entry       (mutant_push.push_entry),
    .push_bucket      (mutant_push.push_bucket),
    .recirc_in_s1     (mutant_out.recirc_in_s1),
    .retire_valid     (mutant_out.retire_valid),
    .dispatch         (mutant_out.dispatch),
    .resolved_entry   (mutant_out.resolved_entry),
    .held             (mutant_out.held),
    .new_busy         (mutant_out.new_busy),
    .retire_busy      (mutant_out.retire_busy)
  );

  // outputs
  // The push fields are compared only with a push, since the ring
  // controller reads them only then, as the ring_idle proof shows.
`ifdef S1_GATE
  // The S1 entry leaves the pipeline as resolved_entry, which the output
  // stage takes only with a retire, so it is compared with S1 valid and the
  // output stage of each design is compared as a whole.
  outputs_t mutant_seen;

  always_comb begin
    mutant_seen = mutant_out;
    if (!gold.s1_valid) begin
      mutant_seen.resolved_entry = gold_out.resolved_entry;
    end
    assert (gold_out == mutant_seen);
    if (gold_out.push_near || gold_out.push_far) begin
      assert (gold_push == mutant_push);
    end
  end
`else
  always_comb begin
    assert (gold_out == mutant_out);
    if (gold_out.push_near || gold_out.push_far) begin
      assert (gold_push == mutant_push);
    end
  end
`endif

  // Both designs start in one common state. Every register then stays equal,
  // or equal whenever it can be used.
`define SAME(path) \
  always_comb begin \
    if (first) assume (gold.path == mutant.path); \
    else assert (gold.path == mutant.path); \
  end

`define SAME_WHEN(condition, path) \
  always_comb begin \
    if (first) assume (gold.path == mutant.path); \
    else if (gold.condition) assert (gold.path == mutant.path); \
  end

  // Every macro pair reads one shared free word. That stands for two memories
  // that start equal and see the same writes, so the writes and the read
  // addresses are compared.
`define MACRO(path) \
  always_comb begin \
    assume (gold.path.fetched == mutant.path.fetched); \
    assert (gold.path.written == mutant.path.written); \
    assert (gold.path.written_address == mutant.path.written_address); \
    assert (gold.path.written_mask == mutant.path.written_mask); \
    assert (gold.path.written_data == mutant.path.written_data); \
    if (gold.path.ren_in && mutant.path.ren_in) begin \
      assert (gold.path.raddr_in == mutant.path.raddr_in); \
    end \
  end

  // state macros
  for (genvar m = 0; m < 4; m++) begin : g_state_macro
    `MACRO(g_state_ram[m].u_ram.u_macro)
`ifdef STATE_READ
    if (m == 1) begin : g_mutated
      `SAME_WHEN(s1_valid && gold.s1_macro_select[1], g_state_ram[m].u_ram.u_macro.rdata_out)
    end else begin : g_kept
      `SAME(g_state_ram[m].u_ram.u_macro.rdata_out)
    end
`else
    `SAME(g_state_ram[m].u_ram.u_macro.rdata_out)
`endif
  end

  // ahead of S2
  `SAME(advance_pending)
  `SAME(advance_bucket)
  `SAME(current_bucket)
  `SAME(bucket_limit)
  `SAME(upper_next)
  `SAME(slot_select)
  `SAME(slot_from)
  `SAME(walking)
  `SAME(walk_address)
  `SAME(clear_pending)
  `SAME(last_retire)
  `SAME(s1_valid)
`ifdef S1_GATE
  `SAME_WHEN(s1_valid, s1_kind)
  `SAME_WHEN(s1_valid, s1_entry)
  `SAME_WHEN(s1_valid, s1_bucket)
  `SAME_WHEN(s1_valid, s1_match_ahead)
  `SAME_WHEN(s1_valid, s1_match_last)
  `SAME_WHEN(s1_valid, s1_macro_select)
  `SAME_WHEN(s1_valid, s1_nibble_select)
`else
  `SAME(s1_kind)
  `SAME(s1_entry)
  `SAME(s1_bucket)
  `SAME(s1_match_ahead)
  `SAME(s1_match_last)
  `SAME(s1_macro_select)
  `SAME(s1_nibble_select)
`endif
  `SAME(s2_valid)
  `SAME(claims)
  `SAME(claims_full)
  `SAME(held)
  `SAME(release_count)

  // S2 and the word written one cycle earlier
  // A bypass from S2 is taken only with S2 valid behind a valid S1.
  always_comb begin
    if (!first && gold.s1_valid && gold.s1_match_ahead) begin
      assert (gold.s2_valid);
    end
  end

`ifdef S2_GATE
  `define S2_WHEN_VALID
`endif
`ifdef S1_GATE
  `define S2_WHEN_VALID
`endif

`ifdef S2_WHEN_VALID
  `SAME_WHEN(s2_valid, s2_kind)
  `SAME_WHEN(s2_valid, s2_entry)
  `SAME_WHEN(s2_valid, s2_bucket)
  `SAME_WHEN(s2_valid, s2_slot)
  `SAME_WHEN(s2_valid, s2_nibble_select)
`else
  `SAME(s2_kind)
  `SAME(s2_entry)
  `SAME(s2_bucket)
  `SAME(s2_slot)
  `SAME(s2_nibble_select)
`endif

  `SAME_WHEN(s2_valid, s2_word)
  `SAME_WHEN(s2_valid, s2_state)
  `SAME_WHEN(s2_valid, s2_write)
  `SAME_WHEN(s2_valid, s2_near)
  `SAME_WHEN(s2_valid, s2_far)
  `SAME_WHEN(s1_valid && gold.s1_match_last, last_word)

`ifdef S1_GATE
  // output stage of each design, wired as in the bank
  // Scan enable is held low, as in functional operation, because it opens
  // the output register's gate in every cycle.
  logic        gold_credit_available;
  logic        gold_out_valid;
  logic [58:0] gold_out_entry;
  logic        mutant_credit_available;
  logic        mutant_out_valid;
  logic [58:0] mutant_out_entry;

  always_comb begin
    assume (!scan_en);
  end

  fqs_bank_output gold_output (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .reserve          (gold_out.take_retire),
    .retire_valid     (gold_out.retire_valid),
    .dispatch         (gold_out.dispatch),
    .retire_entry     (gold_out.resolved_entry),
    .out_credit       (out_credit),
    .credit_available (gold_credit_available),
    .out_valid        (gold_out_valid),
    .out_entry        (gold_out_entry)
  );

  mutant_fqs_bank_output mutant_output (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .reserve          (mutant_out.take_retire),
    .retire_valid     (mutant_out.retire_valid),
    .dispatch         (mutant_out.dispatch),
    .retire_entry     (mutant_out.resolved_entry),
    .out_credit       (out_credit),
    .credit_available (mutant_credit_available),
    .out_valid        (mutant_out_valid),
    .out_entry        (mutant_out_entry)
  );

  always_comb begin
    if (first) begin
      assume (gold_output.credits == mutant_output.credits);
      assume (gold_credit_available == mutant_credit_available);
      assume (gold_out_valid == mutant_out_valid);
      assume (gold_out_entry == mutant_out_entry);
    end else begin
      assert (gold_output.credits == mutant_output.credits);
      assert (gold_credit_available == mutant_credit_available);
      assert (gold_out_valid == mutant_out_valid);
      assert (gold_out_entry == mutant_out_entry);
    end
  end
`endif

endmodule
