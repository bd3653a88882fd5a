`timescale 1ns/1ps

module fqs_tb;

  localparam logic [31:0] ALL_ONES = 32'hffff_ffff;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [7:0]   act_valid = '0;
  logic [511:0] act_data = '0;
  wire  [7:0]   act_ready;
  wire  [3:0]   disp_valid;
  wire  [255:0] disp_data;
  logic [3:0]   disp_credit = '0;
  wire          disp_live;
  wire          bar_req;
  wire  [31:0]  bar_next;
  wire          bar_empty;
  logic         bar_ack = 1'b0;
  logic [31:0]  bar_bucket = '0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  fqs dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .act_valid  (act_valid),
    .act_data   (act_data),
    .act_ready  (act_ready),
    .disp_valid (disp_valid),
    .disp_data  (disp_data),
    .disp_credit(disp_credit),
    .disp_live  (disp_live),
    .bar_req    (bar_req),
    .bar_next   (bar_next),
    .bar_empty  (bar_empty),
    .bar_ack    (bar_ack),
    .bar_bucket (bar_bucket),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run options
  real   period_ns;
  string test_name;
  int    seed;
  int    max_cycles;
  bit    debug = 1'b0;
  int    watch = -1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    debug = $test$plusargs("debug");
    if (!$value$plusargs("watch=%h", watch))
      watch = -1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // random numbers of the bench's own, so that a run does not depend on the simulator's generator
  logic [31:0] rng_state = 32'h1234_5678;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int unsigned rnd_range(int unsigned low, int unsigned high);
    return low + (rnd() % (high - low + 1));
  endfunction

  // words
  function automatic logic [63:0] act_word(logic [15:0] vertex, logic [31:0] distance, logic [13:0] tag);
    return {vertex, distance, tag, 2'b00};
  endfunction

  function automatic logic [63:0] cfg_word(logic [3:0] op, logic [31:0] value);
    return {16'h0, value, 10'h0, op, 2'b01};
  endfunction

  function automatic logic [15:0] vtx(int bank, int index);
    return {index[12:0], bank[2:0]};
  endfunction

  function automatic logic [31:0] near_top(logic [31:0] b);
    return (b > ALL_ONES - 7) ? ALL_ONES : b + 7;
  endfunction

  function automatic logic [31:0] max32(logic [31:0] a, logic [31:0] b);
    return (a > b) ? a : b;
  endfunction

  // verdict
  int cyc = 0;
  bit finished = 1'b0;

  function automatic void fail(string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL: %s (test %s, cycle %0d)", reason, test_name, cyc);
      $error("%s", reason);
      $finish;
    end
  endfunction

  function automatic void pass();
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  endfunction

  // -------------------------------------------------------------------------------------------
  // sampled values, one set per rising edge
  logic [7:0]   s_act_valid, s_act_ready;
  logic [511:0] s_act_data;
  logic [3:0]   s_disp_valid, s_disp_credit;
  logic [255:0] s_disp_data;
  logic         s_disp_live, s_bar_req, s_bar_empty, s_bar_ack, s_rst_n;
  logic [31:0]  s_bar_next, s_bar_bucket;
  logic         p_bar_req, p_bar_empty;
  logic [31:0]  p_bar_next;
  event         sampled;

  // bar_req history, bit 0 is the newest sample
  logic [63:0]  req_hist = '0;
  int           last_req_high = -1;

  // lanes
  logic [63:0]  lane_q[8][$];
  bit           lane_offered[8];
  bit           lane_parity = 1'b0;
  int           lane_gap_pct = 0;
  int           last_valid_cycle = -100;
  int           accepts_total = 0;
  int           accept_cycle_last = -1;

  // model of the block seen from outside
  logic [31:0]  model_b = '0;
  logic [4:0]   model_shift = '0;
  int           b_set_cycle = 0;
  int           epoch = 0;

  typedef struct {
    logic [63:0] word;
    int          cyc;
    int          lane;
    int          epoch;
    logic [4:0]  shift;
    logic [31:0] bucket;
    logic [31:0] b_acc;
    logic [31:0] deadline;
    bit          far_cand;
    bit          optional;
    bit          dispatched;
    bit          discharged;
    bit          token_used;
    int          disp_cycle;
    logic [31:0] disp_b;
  } rec_t;

  rec_t         recs[$];
  int           vlist[65536][$];
  int           vepoch[65536];
  int           vdisp_count[65536];
  int           vlast_disp_cyc[65536];
  logic [31:0]  vlast_disp_b[65536];
  int           obligations[$];
  int           discarded_words = 0;

  // per bank bound on far-ring use, so that checks which assume no held bank are exact
  int           far_cand[8];
  int           overflow_cand[8];
  int           ring_count[logic [34:0]];
  bit           hold_seen[8];
  bit           any_hold_seen = 1'b0;
  bit           hold_expected = 1'b0;

  // configuration in progress
  bit           cfg_pending = 1'b0;
  logic [3:0]   cfg_op;
  logic [31:0]  cfg_value;
  int           cfg_cycle;
  int           cfg_count = 0;
  int           clear_end_cycle = -1;
  bit           clear_taken = 1'b0;

  // reset tracking
  bit           first_reset_seen = 1'b0;
  bit           resetting = 1'b0;
  int           reset_fall_cycle = -1000;
  int           reset_rise_cycle = -1;
  bit           reset_rising = 1'b0;
  int           ready_rise_cycle = -1;
  int           live_rise_cycle = -1;
  bit           in_post_reset_clear = 1'b0;
  logic [4:0]   pre_fall_high;
  int           fall_edge[5];
  int           reset_count = 0;
  logic [4:0]   ports_now_prev = '0;
  logic [4:0]   ports_now_prev2 = '0;
  logic [3:0]   open_valid_hist = '0;
  int           lane_last_accept[8];
  logic [7:0]   rise_accepts = '0;

  // barrier
  typedef enum int {BAR_OFF, BAR_AUTO, BAR_FALL, BAR_MANUAL} bar_mode_t;
  bar_mode_t    bar_mode = BAR_OFF;
  int           bar_pct = 100;
  int           bar_step = 0;
  bit           manual_ack = 1'b0;
  logic [31:0]  manual_bucket;
  bit           manual_now = 1'b0;
  int           ack_count = 0;
  int           fall_ack_count = 0;
  int           last_ack_cycle = -100;
  bit           ack_in_reset_ok = 1'b0;
  bit           ack_sent_prev = 1'b0;

  // receiver on the east edge
  int           rx_entries = 8;
  int           rx_delay_min = 2;
  int           rx_delay_max = 2;
  bit           rx_hold = 1'b0;
  bit           rx_spurious = 1'b0;
  int           rx_occ[4];
  int           rx_owed[4];
  int           rx_free_at[4][$];
  bit           rx_seen_low[4];
  int           dut_credit[4];
  int           dispatch_total = 0;

  // dispatch logs
  logic [63:0]  disp_log[$];
  int           disp_cycle_log[$];
  logic [63:0]  expected[$];

  // -------------------------------------------------------------------------------------------
  // bookkeeping helpers

  function automatic void touch_vertex(int v);
    if (vepoch[v] != epoch) begin
      vlist[v].delete();
      vepoch[v] = epoch;
      vdisp_count[v] = 0;
      vlast_disp_cyc[v] = -1;
      vlast_disp_b[v] = '0;
    end
  endfunction

  function automatic logic [34:0] ring_key(int bank, logic [31:0] bucket);
    return {bank[2:0], bucket};
  endfunction

  function automatic void forget_holds();
    for (int k = 0; k < 8; k++) begin
      far_cand[k] = 0;
      overflow_cand[k] = 0;
      hold_seen[k] = 1'b0;
    end
    any_hold_seen = 1'b0;
    ring_count.delete();
  endfunction

  function automatic void note_hold(int bank);
    if (!hold_seen[bank] && far_cand[bank] + overflow_cand[bank] >= 128) begin
      hold_seen[bank] = 1'b1;
      any_hold_seen = 1'b1;
      if (!hold_expected)
        $display("note: bank %0d may hold its input from cycle %0d on", bank, cyc);
    end
  endfunction

  function automatic void make_optional();
    foreach (recs[i])
      if (recs[i].epoch == epoch)
        recs[i].optional = 1'b1;
    obligations.delete();
  endfunction

  // accepted activation
  function automatic void on_activation(int lane, logic [63:0] word);
    rec_t r;
    int id;
    int v;
    int bank;
    logic [34:0] key;
    v = word[63:48];
    bank = word[50:48];
    r.word = word;
    r.cyc = cyc;
    r.lane = lane;
    r.epoch = epoch;
    r.shift = model_shift;
    r.bucket = word[47:16] >> model_shift;
    r.b_acc = model_b;
    r.deadline = max32(r.bucket, model_b);
    r.far_cand = r.bucket > near_top(model_b);
    r.optional = resetting;
    r.dispatched = 1'b0;
    r.discharged = 1'b0;
    r.token_used = 1'b0;
    r.disp_cycle = -1;
    r.disp_b = '0;
    id = recs.size();
    recs.push_back(r);
    if (v == watch)
      $display("watch: cycle %0d lane %0d accepted %h bucket %h B %h", cyc, lane, word, r.bucket, model_b);
    touch_vertex(v);
    vlist[v].push_back(id);
    if (!r.optional)
      obligations.push_back(id);
    if (r.far_cand) begin
      far_cand[bank]++;
    end else begin
      key = ring_key(bank, r.deadline);
      if (ring_count.exists(key))
        ring_count[key]++;
      else
        ring_count[key] = 1;
      if (ring_count[key] > 47)
        overflow_cand[bank]++;
    end
    note_hold(bank);
  endfunction

  // accepted word on a lane
  function automatic void on_accept(int lane, logic [63:0] word);
    accepts_total++;
    accept_cycle_last = cyc;
    if (cfg_pending && cyc > cfg_cycle && !resetting)
      fail($sformatf("lane %0d accepted a word while the configuration word of cycle %0d was pending", lane, cfg_cycle));
    if (word[1:0] == 2'd0) begin
      on_activation(lane, word);
    end else if (word[1:0] == 2'd1 && lane == 0) begin
      cfg_pending = 1'b1;
      cfg_op = word[5:2];
      cfg_value = word[47:16];
      cfg_cycle = cyc;
      cfg_count++;
      if (cfg_op == 4'd2)
        clear_taken = 1'b1;
    end else begin
      discarded_words++;
    end
  endfunction

  // configuration applied, seen as act_ready opening again
  function automatic void on_cfg_applied();
    cfg_pending = 1'b0;
    if (cfg_op == 4'd0 || cfg_op == 4'd1) begin
      foreach (obligations[i])
        if (!recs[obligations[i]].discharged && !recs[obligations[i]].optional)
          fail($sformatf("configuration op %0d applied at cycle %0d while the activation of cycle %0d (word %h) was still held",
                         cfg_op, cyc, recs[obligations[i]].cyc, recs[obligations[i]].word));
    end
    if (cfg_op == 4'd0)
      model_shift = cfg_value[4:0];
    if (cfg_op == 4'd1) begin
      model_b = cfg_value;
      b_set_cycle = cyc;
      forget_holds();
    end
    if (cfg_op == 4'd2) begin
      clear_end_cycle = cyc;
      forget_holds();
    end
  endfunction

  // bar_req stayed low in every cycle from first to last
  function automatic bit req_low_since(int first);
    return last_req_high < first;
  endfunction

  function automatic bit req_low_recent(int count);
    for (int i = 0; i < count; i++)
      if (req_hist[i])
        return 1'b0;
    return 1'b1;
  endfunction

  // dispatched word
  function automatic void on_dispatch(int lane, logic [63:0] word);
    int v;
    int bank;
    int id;
    int tok;
    int oldest;
    logic [31:0] bucket;
    logic [34:0] key;
    v = word[63:48];
    bank = word[50:48];
    dispatch_total++;
    disp_log.push_back(word);
    disp_cycle_log.push_back(cyc);
    if (word[1:0] != 2'd0)
      fail($sformatf("lane %0d dispatched word %h of type %0d", lane, word, word[1:0]));
    if (!s_disp_live && !resetting)
      fail($sformatf("lane %0d dispatched word %h while disp_live was low", lane, word));
    touch_vertex(v);

    // the word must be an accepted activation not yet dispatched
    id = -1;
    foreach (vlist[v][i]) begin
      if (id < 0 && !recs[vlist[v][i]].dispatched && recs[vlist[v][i]].word == word)
        id = vlist[v][i];
    end
    if (id < 0)
      fail($sformatf("lane %0d dispatched word %h (vertex %h), which is no accepted and undispatched activation since the last reset",
                     lane, word, v));
    if (v == watch)
      $display("watch: cycle %0d lane %0d dispatched %h B %h", cyc, lane, word, model_b);
    recs[id].dispatched = 1'b1;
    recs[id].disp_cycle = cyc;
    recs[id].disp_b = model_b;
    bucket = recs[id].bucket;

    // dispatch order
    if (bucket > model_b)
      fail($sformatf("word %h of bucket %h dispatched while the current bucket is %h", word, bucket, model_b));
    if (bucket < model_b && recs[id].cyc < b_set_cycle - 2) begin
      if (!hold_seen[bank] || !req_low_since(b_set_cycle + 1))
        fail($sformatf("word %h (bucket %h, accepted in cycle %0d) dispatched in bucket %h, set in cycle %0d, so it was placed before that advance and belongs to an earlier bucket",
                       word, bucket, recs[id].cyc, model_b, b_set_cycle));
    end
    if (!req_low_recent(5))
      fail($sformatf("word %h dispatched while bar_req was high in one of the 5 cycles before", word));

    // a vertex is dispatched again only after a new activation of it
    vdisp_count[v]++;
    oldest = (vdisp_count[v] > 1 && !any_hold_seen) ? max32(vlast_disp_cyc[v], vlast_disp_b[v]) - 400 : -1000000;
    tok = -1;
    foreach (vlist[v][i]) begin
      int j;
      j = vlist[v][i];
      if (tok < 0 && !recs[j].token_used && recs[j].cyc < cyc && recs[j].cyc >= oldest)
        tok = j;
    end
    if (tok < 0)
      fail($sformatf("vertex %h dispatched (%0d times since reset) with no activation that could have queued it again since its dispatch in cycle %0d",
                     v, vdisp_count[v], vlast_disp_cyc[v]));
    recs[tok].token_used = 1'b1;
    vlast_disp_cyc[v] = cyc;
    vlast_disp_b[v] = max32(recs[id].cyc, b_set_cycle);

    // every earlier activation of the vertex is covered
    foreach (vlist[v][i])
      if (recs[vlist[v][i]].cyc < cyc)
        recs[vlist[v][i]].discharged = 1'b1;

    if (recs[id].far_cand && far_cand[bank] > 0)
      far_cand[bank]--;
    key = ring_key(bank, model_b);
    if (ring_count.exists(key) && ring_count[key] > 0)
      ring_count[key]--;
  endfunction

  // an advance of the current bucket
  function automatic void on_advance(logic [31:0] new_b);
    logic [31:0] old_b;
    int keep[$];
    old_b = model_b;
    foreach (obligations[i]) begin
      int id;
      int bank;
      id = obligations[i];
      bank = recs[id].word[50:48];
      if (recs[id].discharged || recs[id].optional)
        continue;
      if (recs[id].cyc >= cyc - 2) begin
        recs[id].deadline = max32(recs[id].bucket, new_b);
      end else if (recs[id].deadline <= old_b) begin
        if (hold_seen[bank])
          recs[id].deadline = max32(recs[id].bucket, new_b);
        else
          fail($sformatf("advance from bucket %h to %h in cycle %0d while the activation %h of cycle %0d (bucket %h) was never dispatched",
                         old_b, new_b, cyc, recs[id].word, recs[id].cyc, recs[id].deadline));
      end
      keep.push_back(id);
    end
    obligations = keep;
    model_b = new_b;
    b_set_cycle = cyc;
    foreach (ring_count[key])
      if (key[31:0] < new_b)
        ring_count.delete(key);
  endfunction

  // every kept activation has been dispatched
  function automatic int open_obligations();
    int n;
    n = 0;
    foreach (obligations[i])
      if (!recs[obligations[i]].discharged && !recs[obligations[i]].optional)
        n++;
    return n;
  endfunction

  function automatic void check_all_dispatched();
    foreach (recs[i])
      if (recs[i].epoch == epoch && !recs[i].optional && !recs[i].dispatched)
        fail($sformatf("activation %h accepted in cycle %0d was never dispatched", recs[i].word, recs[i].cyc));
  endfunction

  // -------------------------------------------------------------------------------------------
  // monitor at every rising edge
  always @(posedge clk) begin
    logic [4:0] ports_now;
    logic [4:0] steady_now;
    bit open_valid;
    cyc++;
    p_bar_req = s_bar_req;
    p_bar_next = s_bar_next;
    p_bar_empty = s_bar_empty;
    s_act_valid = act_valid;
    s_act_ready = act_ready;
    s_act_data = act_data;
    s_disp_valid = disp_valid;
    s_disp_data = disp_data;
    s_disp_credit = disp_credit;
    s_disp_live = disp_live;
    s_bar_req = bar_req;
    s_bar_next = bar_next;
    s_bar_empty = bar_empty;
    s_bar_ack = bar_ack;
    s_bar_bucket = bar_bucket;
    s_rst_n = rst_n;
    req_hist = {req_hist[62:0], s_bar_req === 1'b1};
    if (s_bar_req === 1'b1)
      last_req_high = cyc;
    open_valid = |s_act_valid && !cfg_pending && !resetting;

    if (cyc > max_cycles && max_cycles > 0)
      fail($sformatf("watchdog: the run did not end within %0d cycles (words waiting on lanes %0d %0d %0d %0d %0d %0d %0d %0d, act_ready %b, bar_req %b, bar_empty %b, bar_next %h, B %h, %0d activations open)",
                     max_cycles, lane_q[0].size(), lane_q[1].size(), lane_q[2].size(), lane_q[3].size(), lane_q[4].size(),
                     lane_q[5].size(), lane_q[6].size(), lane_q[7].size(), s_act_ready, s_bar_req, s_bar_empty, s_bar_next,
                     model_b, open_obligations()));

    // reset: ports fall within three edges, stay low, and come back after the clear
    ports_now = {|s_act_ready, |s_disp_valid, s_disp_live, s_bar_req, s_bar_empty};
    steady_now = {&s_act_ready, 1'b0, s_disp_live, s_bar_req, s_bar_empty};
    if (!s_rst_n && !resetting) begin
      resetting = 1'b1;
      reset_fall_cycle = cyc;
      reset_count++;
      pre_fall_high = first_reset_seen ? (ports_now_prev & ports_now_prev2) : 5'b0;
      if (s_bar_ack || ack_sent_prev || open_valid_hist[1:0] != 2'b00 || open_valid)
        pre_fall_high[1] = 1'b0;
      for (int i = 0; i < 5; i++)
        fall_edge[i] = -1;
      first_reset_seen = 1'b1;
      reset_rising = 1'b0;
    end
    if (resetting) begin
      if (cyc == reset_fall_cycle + 1 && (s_bar_ack || open_valid))
        pre_fall_high[1] = 1'b0;
      for (int i = 0; i < 5; i++)
        if (pre_fall_high[i] && fall_edge[i] < 0 && !ports_now[i])
          fall_edge[i] = cyc;
      if (cyc >= reset_fall_cycle + 2 && !reset_rising) begin
        if (ports_now !== 5'b0)
          fail($sformatf("ports {act_ready, disp_valid, disp_live, bar_req, bar_empty} = %b on the third edge after rst_n fell, or later in reset",
                         ports_now));
      end
      if (cyc == reset_fall_cycle + 2) begin
        int edge_seen;
        edge_seen = -1;
        for (int i = 0; i < 5; i++)
          if (pre_fall_high[i]) begin
            if (edge_seen < 0)
              edge_seen = fall_edge[i];
            else if (fall_edge[i] != edge_seen)
              fail($sformatf("ports fell on different edges after rst_n fell (steady high before: %b, edges %0d %0d %0d %0d %0d)",
                             pre_fall_high, fall_edge[4], fall_edge[3], fall_edge[2], fall_edge[1], fall_edge[0]));
          end
        epoch++;
        make_optional();
        forget_holds();
        cfg_pending = 1'b0;
        model_b = '0;
        model_shift = '0;
        b_set_cycle = cyc;
        clear_end_cycle = -1;
        for (int j = 0; j < 4; j++)
          dut_credit[j] = 0;
      end
      if (s_rst_n && !reset_rising && cyc > reset_fall_cycle + 2) begin
        reset_rising = 1'b1;
        reset_rise_cycle = cyc;
        if (cyc - reset_fall_cycle < 8)
          fail("bench: rst_n was low for fewer than 8 edges");
      end
      if (reset_rising) begin
        if (|s_act_ready && !(&s_act_ready))
          fail($sformatf("act_ready rose on some lanes only (%b) after reset", s_act_ready));
        if (|s_disp_valid)
          fail("disp_valid high before the post-reset clear ended");
        if (s_bar_req)
          fail("bar_req high before the post-reset clear ended");
        if (s_bar_empty)
          fail("bar_empty high before the post-reset clear ended");
        if (&s_act_ready) begin
          resetting = 1'b0;
          ready_rise_cycle = cyc;
          rise_accepts = '0;
          b_set_cycle = cyc;
          last_ack_cycle = -100;
        end else if (cyc - reset_rise_cycle >= 150) begin
          fail($sformatf("act_ready not high 150 cycles after rst_n rose in cycle %0d", reset_rise_cycle));
        end
      end
    end
    if (reset_rising && live_rise_cycle < reset_rise_cycle) begin
      if (s_disp_live)
        live_rise_cycle = cyc;
      else if (cyc - reset_rise_cycle >= 150)
        fail($sformatf("disp_live not high 150 cycles after rst_n rose in cycle %0d", reset_rise_cycle));
    end

    if (first_reset_seen && !resetting) begin
      // east edge: credits, receiver and scoreboard
      for (int j = 0; j < 4; j++) begin
        if (s_disp_valid[j] === 1'b1) begin
          if (dut_credit[j] <= 0)
            fail($sformatf("dispatch lane %0d sent a word with no credit", j));
          dut_credit[j]--;
          rx_occ[j]++;
          if (rx_occ[j] > rx_entries)
            fail($sformatf("receiver overflow on dispatch lane %0d: %0d words held in %0d entries", j, rx_occ[j], rx_entries));
          rx_free_at[j].push_back(cyc + rnd_range(rx_delay_min, rx_delay_max) - 1);
          on_dispatch(j, s_disp_data[64*j +: 64]);
        end
        if (s_disp_live && s_disp_credit[j]) begin
          dut_credit[j]++;
          if (dut_credit[j] > 15)
            fail($sformatf("bench: more than 15 credits outstanding on dispatch lane %0d", j));
        end
        if (!s_disp_live)
          dut_credit[j] = 0;
      end

      // west edge
      if (cfg_pending && cyc > cfg_cycle + 1 && |s_act_ready)
        on_cfg_applied();
      for (int i = 0; i < 8; i++) begin
        if (s_act_valid[i] && s_act_ready[i]) begin
          if (lane_q[i].size() == 0 || lane_q[i][0] != s_act_data[64*i +: 64])
            fail("bench: lane queue out of step");
          void'(lane_q[i].pop_front());
          lane_offered[i] = 1'b0;
          lane_last_accept[i] = cyc;
          if (cyc == ready_rise_cycle)
            rise_accepts[i] = 1'b1;
          on_accept(i, s_act_data[64*i +: 64]);
        end
      end

      // activations taken with the clear word, or before it, may be discarded
      if (clear_taken) begin
        clear_taken = 1'b0;
        make_optional();
      end
      if (cfg_pending && cyc == cfg_cycle + 1 && s_act_ready !== 8'h00)
        fail($sformatf("act_ready = %b in the cycle after a configuration word was accepted", s_act_ready));
      if (cfg_pending && cfg_op == 4'd2 && cyc >= cfg_cycle + 2 && s_bar_req && !any_hold_seen)
        fail("bar_req high while a configured clear was in progress");

      // south edge
      if (s_bar_ack) begin
        if (!ack_in_reset_ok) begin
          if (!p_bar_req)
            fail("bench: bar_ack raised although bar_req was low in the previous cycle");
          if (s_bar_bucket <= model_b)
            fail("bench: bar_bucket not above the current bucket");
          if (!p_bar_empty && s_bar_bucket > p_bar_next)
            fail("bench: bar_bucket above bar_next");
        end
        ack_count++;
        last_ack_cycle = cyc;
        on_advance(s_bar_bucket);
      end
      // bar_req in the cycle of an ack still describes the old bucket
      if (s_bar_req && cyc != last_ack_cycle) begin
        if (cyc - last_ack_cycle >= 1 && cyc - last_ack_cycle <= 8)
          fail($sformatf("bar_req high %0d cycles after the bar_ack of cycle %0d", cyc - last_ack_cycle, last_ack_cycle));
        if (!any_hold_seen && open_valid_hist[1])
          fail($sformatf("bar_req high in cycle %0d although act_valid was high on an open lane in cycle %0d", cyc, cyc - 2));
        if (s_bar_empty) begin
          if (s_bar_next !== ALL_ONES)
            fail($sformatf("bar_next = %h with bar_empty high", s_bar_next));
          foreach (obligations[i]) begin
            int id;
            id = obligations[i];
            if (!recs[id].discharged && !recs[id].optional && recs[id].cyc < cyc - 2)
              fail($sformatf("bar_req and bar_empty high while the activation %h of cycle %0d was never dispatched", recs[id].word, recs[id].cyc));
          end
          if (accept_cycle_last < cyc - 2)
            forget_holds();
        end else begin
          if (s_bar_next <= model_b)
            fail($sformatf("bar_req high with bar_next %h at or below the current bucket %h", s_bar_next, model_b));
          foreach (obligations[i]) begin
            int id;
            int bank;
            id = obligations[i];
            bank = recs[id].word[50:48];
            if (!recs[id].discharged && !recs[id].optional && recs[id].cyc < cyc - 2 && !hold_seen[bank] && s_bar_next > recs[id].deadline)
              fail($sformatf("bar_next %h above bucket %h of the undispatched activation %h", s_bar_next, recs[id].deadline, recs[id].word));
          end
        end
      end

      // receiver: entries free after their delay, credits go back one a cycle
      for (int j = 0; j < 4; j++) begin
        if (s_disp_credit[j] && rx_owed[j] > 0)
          rx_owed[j]--;
        if (!rx_hold) begin
          while (rx_free_at[j].size() > 0 && rx_free_at[j][0] <= cyc) begin
            void'(rx_free_at[j].pop_front());
            rx_occ[j]--;
            if (s_disp_live)
              rx_owed[j]++;
          end
        end
        if (!s_disp_live) begin
          rx_seen_low[j] = 1'b1;
          rx_owed[j] = 0;
        end else if (rx_seen_low[j]) begin
          rx_seen_low[j] = 1'b0;
          rx_owed[j] = rx_entries - rx_occ[j];
        end
      end
    end else begin
      // in reset the receiver keeps freeing entries but returns nothing
      for (int j = 0; j < 4; j++) begin
        rx_seen_low[j] = 1'b1;
        rx_owed[j] = 0;
        while (rx_free_at[j].size() > 0 && rx_free_at[j][0] <= cyc && !rx_hold) begin
          void'(rx_free_at[j].pop_front());
          rx_occ[j]--;
        end
      end
      for (int i = 0; i < 8; i++)
        if (s_act_valid[i] && s_act_ready[i]) begin
          if (cyc >= reset_fall_cycle + 2 || !first_reset_seen)
            fail($sformatf("lane %0d accepted a word in reset", i));
          void'(lane_q[i].pop_front());
          lane_offered[i] = 1'b0;
          on_accept(i, s_act_data[64*i +: 64]);
        end
      // outputs mean nothing before the power-up reset has acted
      for (int j = 0; j < 4; j++)
        if (s_disp_valid[j] === 1'b1 && reset_count > 1) begin
          if (cyc >= reset_fall_cycle + 2 || !first_reset_seen)
            fail($sformatf("dispatch lane %0d sent a word in reset", j));
          dut_credit[j]--;
          rx_occ[j]++;
          rx_free_at[j].push_back(cyc + rnd_range(rx_delay_min, rx_delay_max) - 1);
          on_dispatch(j, s_disp_data[64*j +: 64]);
        end
      if (s_bar_ack && !ack_in_reset_ok)
        fail("bench: bar_ack raised in reset");
    end

    if (|s_act_valid && !cfg_pending)
      last_valid_cycle = cyc;
    open_valid_hist = {open_valid_hist[2:0], open_valid};
    ports_now_prev2 = ports_now_prev;
    ports_now_prev = steady_now;
    ack_sent_prev = s_bar_ack;
    if (debug)
      $display("%0d av %b ar %b cfg %b/%0d ack %b/%h | rst %b live %b valid %b credit %b owed %0d %0d %0d %0d occ %0d %0d %0d %0d dutcred %0d %0d %0d %0d req %b next %h empty %b B %h",
               cyc, s_act_valid, s_act_ready, cfg_pending, cfg_op, s_bar_ack, s_bar_bucket, s_rst_n, s_disp_live, s_disp_valid, s_disp_credit, rx_owed[0], rx_owed[1], rx_owed[2], rx_owed[3],
               rx_occ[0], rx_occ[1], rx_occ[2], rx_occ[3], dut_credit[0], dut_credit[1], dut_credit[2], dut_credit[3],
               s_bar_req, s_bar_next, s_bar_empty, model_b);
    -> sampled;
  end

  // -------------------------------------------------------------------------------------------
  // drivers, between rising edges
  always @(negedge clk) begin
    logic [7:0] valid;
    logic ack;
    logic [31:0] bucket;

    // lanes
    valid = '0;
    for (int i = 0; i < 8; i++) begin
      bit offer;
      offer = lane_q[i].size() > 0;
      if (offer && !lane_offered[i]) begin
        if (lane_parity && (cyc[0] != ((i >> 2) & 1)))
          offer = 1'b0;
        if (lane_gap_pct > 0 && (rnd() % 100) < lane_gap_pct)
          offer = 1'b0;
      end
      if (offer) begin
        lane_offered[i] = 1'b1;
        valid[i] = 1'b1;
        act_data[64*i +: 64] = lane_q[i][0];
      end else begin
        act_data[64*i +: 64] = {rnd(), rnd()};
      end
    end
    act_valid = valid;

    // receiver credits
    for (int j = 0; j < 4; j++) begin
      disp_credit[j] = (rx_owed[j] > 0) || (rx_spurious && disp_live === 1'b0 && (rnd() % 2 == 0));
    end

    // barrier
    ack = 1'b0;
    bucket = '0;
    if (manual_ack && (manual_now || s_bar_req)) begin
      ack = 1'b1;
      bucket = manual_bucket;
      manual_ack = 1'b0;
      manual_now = 1'b0;
    end else if (!resetting && s_bar_req && !ack_sent_prev && !bar_ack) begin
      if (bar_mode == BAR_AUTO && !s_bar_empty && (rnd() % 100) < bar_pct) begin
        ack = 1'b1;
        bucket = pick_bucket();
      end
      if (bar_mode == BAR_FALL && !s_bar_empty && bar_req === 1'b0) begin
        ack = 1'b1;
        bucket = pick_bucket();
        fall_ack_count++;
      end
    end
    bar_ack = ack;
    bar_bucket = ack ? bucket : {rnd()};
  end

  // the bucket the barrier names: bar_next, or a step above the current bucket
  function automatic logic [31:0] pick_bucket();
    logic [31:0] span;
    if (bar_step == 0)
      return s_bar_next;
    if (bar_step > 0) begin
      if (s_bar_next - model_b > bar_step)
        return model_b + bar_step;
      return s_bar_next;
    end
    span = s_bar_next - model_b;
    return model_b + 1 + (rnd() % span);
  endfunction

  // -------------------------------------------------------------------------------------------
  // sequencing helpers

  task automatic tick(int n = 1);
    repeat (n) @(sampled);
  endtask

  task automatic push(int lane, logic [63:0] word);
    lane_q[lane].push_back(word);
  endtask

  function automatic bit lanes_empty();
    for (int i = 0; i < 8; i++)
      if (lane_q[i].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // words offered on lanes stopped by a pending configuration word count as taken when stopped_offers is set
  bit stopped_offers = 1'b0;

  task automatic wait_accepted(int limit = 20000);
    int start;
    start = cyc;
    while (!lanes_empty() && !(stopped_offers && cfg_pending)) begin
      if (cyc - start > limit)
        fail($sformatf("words still waiting on lanes after %0d cycles", limit));
      tick();
    end
  endtask

  // rst_n low for a number of rising edges, falling and rising at a fraction of the period
  task automatic apply_reset(int edges = 8, real fall_phase = 0.3, real rise_phase = 0.6);
    #(fall_phase * period_ns);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    #(rise_phase * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic wait_live(int limit = 400);
    int start;
    start = cyc;
    while (resetting || !first_reset_seen) begin
      if (cyc - start > limit)
        fail("the block did not come out of reset");
      tick();
    end
  endtask

  task automatic reset_block(int edges = 8);
    tick();
    apply_reset(edges);
    tick();
    wait_live();
  endtask

  // bar_req high for four cycles in a row after every word was taken
  task automatic wait_req(int count = 4, int limit = 6000);
    int start;
    int run;
    wait_accepted();
    start = cyc;
    run = 0;
    while (run < count) begin
      if (cyc - start > limit)
        fail($sformatf("bar_req did not stay high for %0d cycles within %0d cycles", count, limit));
      tick();
      run = (s_bar_req && cyc >= last_valid_cycle + 2) ? run + 1 : 0;
    end
  endtask

  task automatic compare_dispatches(string where);
    logic [63:0] seen[$];
    logic [63:0] want[$];
    seen = disp_log;
    want = expected;
    seen.sort();
    want.sort();
    if (seen.size() != want.size() || seen != want) begin
      foreach (want[i]) $display("  expected %h", want[i]);
      foreach (seen[i]) $display("  seen     %h", seen[i]);
      fail($sformatf("%s: %0d words dispatched, %0d expected, or different words", where, seen.size(), want.size()));
    end
    disp_log.delete();
    disp_cycle_log.delete();
    expected.delete();
  endtask

  task automatic quiesce(string where);
    wait_req();
    compare_dispatches(where);
  endtask

  task automatic expect_word(logic [63:0] word);
    expected.push_back(word);
  endtask

  // one advance by the barrier, in the cycle after bar_req was seen high;
  // bar_next may still rise while a far pass drops stale entries, so the
  // barrier waits until the bucket asked for is legal
  task automatic advance(logic [31:0] bucket);
    int start;
    wait_accepted();
    start = cyc;
    while (!(s_bar_req && (s_bar_empty || s_bar_next >= bucket) && cyc >= last_valid_cycle + 2 && cyc >= last_ack_cycle + 9)) begin
      if (cyc - start > 6000)
        fail($sformatf("no bar_req for the advance to %h", bucket));
      tick();
    end
    manual_bucket = bucket;
    manual_ack = 1'b1;
    manual_now = 1'b1;
    while (manual_ack)
      tick();
    tick();
  endtask

  task automatic check_next(logic [31:0] next, logic empty, string where);
    if (!s_bar_req || s_bar_next !== next || s_bar_empty !== empty)
      fail($sformatf("%s: bar_req %b bar_next %h bar_empty %b, expected bar_next %h bar_empty %b",
                     where, s_bar_req, s_bar_next, s_bar_empty, next, empty));
  endtask

  // the barrier moves the window until the block is empty
  task automatic drain(int limit = 20000);
    int start;
    int run;
    bar_mode_t old_mode;
    old_mode = bar_mode;
    bar_mode = BAR_AUTO;
    wait_accepted(limit);
    start = cyc;
    run = 0;
    while (run < 4) begin
      if (cyc - start > limit)
        fail($sformatf("the block did not drain within %0d cycles (bar_req %b, bar_next %h, bar_empty %b, %0d activations open)",
                       limit, s_bar_req, s_bar_next, s_bar_empty, open_obligations()));
      tick();
      run = (s_bar_req && s_bar_empty && cyc >= last_valid_cycle + 2) ? run + 1 : 0;
    end
    if (open_obligations() != 0)
      fail("the block reads empty with activations never dispatched");
    bar_mode = old_mode;
    disp_log.delete();
    disp_cycle_log.delete();
  endtask

  // a configuration word on lane 0, then wait until the lanes open again
  task automatic configure(logic [3:0] op, logic [31:0] value, bit wait_done = 1'b1);
    int count;
    count = cfg_count;
    push(0, cfg_word(op, value));
    if (wait_done) begin
      while (cfg_count == count)
        tick();
      while (cfg_pending)
        tick();
      tick();
    end
  endtask

  function automatic void set_receiver(int entries, int dmin, int dmax);
    rx_entries = entries;
    rx_delay_min = dmin;
    rx_delay_max = dmax;
  endfunction

  // -------------------------------------------------------------------------------------------
  // -------------------------------------------------------------------------------------------
  // traffic generators

  int feed_count[8];

  // lane i sends distinct vertices of bank i in the current bucket
  task automatic feed_spread(int depth);
    for (int i = 0; i < 8; i++)
      while (lane_q[i].size() < depth) begin
        logic [31:0] distance;
        distance = (model_b << model_shift) + (rnd() % (32'd1 << model_shift));
        push(i, act_word(vtx(i, feed_count[i] % 8192), distance, rnd()));
        feed_count[i]++;
      end
  endtask

  task automatic feed_for(int cycles, int depth);
    repeat (cycles) begin
      feed_spread(depth);
      tick();
    end
  endtask

  task automatic clear_lanes_when_idle();
    wait_accepted();
  endtask

  // one random word for the random and reset runs
  function automatic logic [63:0] random_word(int lane, int pool);
    int unsigned r;
    logic [31:0] bucket;
    logic [31:0] distance;
    logic [15:0] vertex;
    r = rnd() % 1000;
    vertex = rnd() % pool;
    if (r < 30)
      bucket = model_b + 8 + (rnd() % 40);
    else if (r < 80 && model_b > 4)
      bucket = model_b - (rnd() % 4);
    else
      bucket = model_b + (rnd() % 6);
    distance = (bucket << model_shift) | (rnd() % (32'd1 << model_shift));
    if (r >= 990)
      return {rnd(), rnd()} & ~64'h3 | 64'h2 | (r & 1);
    if (r >= 980 && lane != 0)
      return {rnd(), rnd()} & ~64'h3 | 64'h1;
    return act_word(vertex, distance, rnd());
  endfunction

  task automatic feed_random(int cycles, int pool, int depth);
    repeat (cycles) begin
      for (int i = 0; i < 8; i++)
        while (lane_q[i].size() < depth)
          push(i, random_word(i, pool));
      tick();
    end
  endtask

  // one vertex in each state word of every bank; a word holds the same nibble in all four macros,
  // so that an update of one macro that strays into another is seen as a merge
  function automatic logic [15:0] word_vertex(int bank, int macro, int word);
    return vtx(bank, macro * 2048 + word * 16 + (word * 5 + bank) % 16);
  endfunction

  // lane k sends bank k its vertices macro by macro, queued in buckets B+1 to B+7
  // (at most 40 entries to a ring); planned when asked
  task automatic fill_state_words(int parity, logic [13:0] tag_base, bit record);
    for (int bank = 0; bank < 8; bank++)
      for (int macro = 0; macro < 4; macro++)
        for (int word = parity; word < 128; word += 2) begin
          logic [31:0] bucket;
          logic [63:0] w;
          bucket = model_b + 1 + (word / 2) % 7;
          w = act_word(word_vertex(bank, macro, word), bucket << model_shift, tag_base + 14'(macro * 128 + word));
          push(bank, w);
          if (record)
            plan(w, bucket);
        end
  endtask

  // -------------------------------------------------------------------------------------------
  // sustained workload, also the power workload
  task automatic test_workload();
    int acc0, disp0, first;
    real activations, dispatches;
    max_cycles = 8000;
    set_receiver(8, 2, 2);
    configure(4'd0, 32'd4);
    lane_parity = 1'b1;
    bar_mode = BAR_AUTO;
    feed_for(300, 3);
    acc0 = accepts_total;
    disp0 = dispatch_total;
    first = cyc;
    feed_for(2400, 3);
    activations = real'(accepts_total - acc0) / real'(cyc - first);
    dispatches = real'(dispatch_total - disp0) / real'(cyc - first);
    $display("window of %0d cycles from cycle %0d: %0d activations in, %0d dispatched", cyc - first, first,
             accepts_total - acc0, dispatch_total - disp0);
    $display("FIGURE activations_per_cycle %0.3f", activations);
    $display("FIGURE dispatches_per_cycle %0.3f", dispatches);
    if (activations < 4.0 || dispatches < 4.0)
      fail($sformatf("%0.3f activations and %0.3f dispatches per cycle in the steady window, below the sustained 4", activations,
                     dispatches));
    lane_parity = 1'b0;
    drain();
    check_all_dispatched();
  endtask

  // -------------------------------------------------------------------------------------------
  // uncontended latency into an empty current bucket
  // Each bank is measured with the current bucket in each of its eight rings, since every ring has its own
  // path from S2 into its head buffer.
  localparam int EMPTY_BUCKET_LATENCY = 11;

  task automatic test_latency();
    int worst;
    max_cycles = 6000;
    set_receiver(8, 2, 2);
    worst = 0;
    wait_req(8);
    for (int step = 0; step < 8; step++) begin
      if (step > 0) begin
        advance(model_b + 9);
        wait_req(4);
      end
      for (int i = 0; i < 8; i++) begin
        logic [63:0] word;
        int bank, start, accepted_at, latency;
        bank = (i * 3 + 1 + step) % 8;
        word = act_word(vtx(bank, 100 + step * 8 + i), model_b, 14'(step * 8 + i));
        push(i, word);
        start = cyc;
        while (disp_log.size() == 0) begin
          if (cyc - start > 200)
            fail($sformatf("the activation on lane %0d was not dispatched within 200 cycles", i));
          tick();
        end
        accepted_at = recs[recs.size() - 1].cyc;
        latency = disp_cycle_log[0] - accepted_at;
        $display("lane %0d to bank %0d, ring %0d: accepted in cycle %0d, disp_valid in cycle %0d, %0d cycles", i, bank,
                 model_b % 8, accepted_at, disp_cycle_log[0], latency);
        if (latency > worst)
          worst = latency;
        if (latency != EMPTY_BUCKET_LATENCY)
          fail($sformatf("lane %0d to bank %0d with the current bucket in ring %0d: disp_valid %0d cycles after acceptance, not %0d",
                         i, bank, model_b % 8, latency, EMPTY_BUCKET_LATENCY));
        expect_word(word);
        quiesce("latency");
      end
    end
    $display("FIGURE empty_bucket_latency_cycles %0d", worst);
  endtask

  // -------------------------------------------------------------------------------------------
  // merges, stale entries, one vertex and one state word back to back, oldest entry of a ring
  logic [63:0] plan_word[$];
  logic [31:0] plan_bucket[$];
  logic [31:0] ghost_bucket[$];

  task automatic plan(logic [63:0] word, logic [31:0] bucket);
    plan_word.push_back(word);
    plan_bucket.push_back(bucket);
  endtask

  localparam logic [32:0] NONE = 33'h1_0000_0000;

  function automatic logic [32:0] plan_next(logic [31:0] above);
    logic [32:0] next;
    next = NONE;
    foreach (plan_bucket[i])
      if (plan_bucket[i] > above && plan_bucket[i] < next)
        next = plan_bucket[i];
    foreach (ghost_bucket[i])
      if (ghost_bucket[i] > above && ghost_bucket[i] < next)
        next = ghost_bucket[i];
    return next;
  endfunction

  // walk the window through the planned buckets, checking each bucket's dispatches and bar_next
  task automatic run_plan(string where);
    logic [32:0] next;
    foreach (plan_bucket[i])
      if (plan_bucket[i] == model_b)
        expect_word(plan_word[i]);
    quiesce($sformatf("%s, bucket %h", where, model_b));
    next = plan_next(model_b);
    check_next(next[31:0] | {32{next[32]}}, next[32], $sformatf("%s, bucket %h", where, model_b));
    while (!next[32]) begin
      advance(next[31:0]);
      foreach (plan_bucket[i])
        if (plan_bucket[i] == model_b)
          expect_word(plan_word[i]);
      quiesce($sformatf("%s, bucket %h", where, model_b));
      next = plan_next(model_b);
      check_next(next[31:0] | {32{next[32]}}, next[32], $sformatf("%s, after bucket %h", where, model_b));
    end
    plan_word.delete();
    plan_bucket.delete();
    ghost_bucket.delete();
  endtask

  task automatic test_merge();
    logic [63:0] w;
    max_cycles = 12000;
    set_receiver(8, 2, 4);

    // equal, lower and higher buckets from one lane
    w = act_word(vtx(1, 1), 3, 1);  push(0, w);  plan(w, 3);
    w = act_word(vtx(1, 1), 3, 2);  push(0, w);
    w = act_word(vtx(1, 2), 5, 3);  push(0, w);  ghost_bucket.push_back(5);
    w = act_word(vtx(1, 2), 4, 4);  push(0, w);  plan(w, 4);
    w = act_word(vtx(1, 3), 2, 5);  push(0, w);  plan(w, 2);
    w = act_word(vtx(1, 3), 6, 6);  push(0, w);

    // one vertex back to back
    w = act_word(vtx(2, 4), 7, 7);  push(3, w);  ghost_bucket.push_back(7);
    w = act_word(vtx(2, 4), 6, 8);  push(3, w);  ghost_bucket.push_back(6);
    w = act_word(vtx(2, 4), 5, 9);  push(3, w);  plan(w, 5);
    w = act_word(vtx(2, 4), 6, 10); push(3, w);

    // sixteen vertices of one state word, twice each, from four lanes
    for (int k = 0; k < 16; k++) begin
      logic [31:0] first;
      first = 1 + (k % 3);
      w = act_word(vtx(5, 32 + k), first, 14'(100 + k));
      push(4 + (k % 4), w);
      if (k % 2 == 0) begin
        plan(w, first);
        push(4 + (k % 4), act_word(vtx(5, 32 + k), first + 1, 14'(200 + k)));
      end else begin
        ghost_bucket.push_back(first);
        w = act_word(vtx(5, 32 + k), first - 1, 14'(200 + k));
        push(4 + (k % 4), w);
        plan(w, first - 1);
      end
    end
    run_plan("merges");

    // oldest entry of a ring is dispatched
    advance(model_b + 1);
    begin
      logic [31:0] b;
      logic [63:0] older, lower, newer;
      b = model_b;
      older = act_word(vtx(3, 5), b + 2, 14'h101);
      lower = act_word(vtx(3, 5), b + 1, 14'h102);
      newer = act_word(vtx(3, 5), b + 2, 14'h103);
      push(2, older);
      push(2, lower);
      quiesce("oldest entry, setup");
      check_next(b + 1, 1'b0, "oldest entry, setup");
      advance(b + 1);
      expect_word(lower);
      quiesce("oldest entry, lower bucket");
      check_next(b + 2, 1'b0, "oldest entry, stale entry left");
      push(2, newer);
      quiesce("oldest entry, second entry");
      advance(b + 2);
      expect_word(older);
      quiesce("oldest entry, two entries of one vertex in one ring");
      check_next(ALL_ONES, 1'b1, "oldest entry, end");
    end

    // one vertex back to back in the current bucket while it retires; the order against RET is free
    for (int n = 0; n < 6; n++)
      push(1, act_word(vtx(6, 9), model_b, 14'(300 + n)));
    for (int n = 0; n < 16; n++)
      push(2 + (n % 4), act_word(vtx(6, 48 + n), model_b + (n % 2), 14'(400 + n)));
    drain();
    disp_log.delete();
    disp_cycle_log.delete();
  endtask

  // -------------------------------------------------------------------------------------------
  // full near ring, full far ring and a held bank, exhausted credits
  task automatic test_rings();
    int waiting_acks;
    int start;
    max_cycles = 20000;
    set_receiver(8, 2, 3);

    // near-ring overflow, then advances in bucket order
    advance(5);
    for (int i = 0; i < 60; i++)
      plan(act_word(vtx(3, 200 + i), 6, 14'(i)), 6);
    for (int i = 0; i < 10; i++)
      plan(act_word(vtx(3, 300 + i), 7, 14'(i)), 7);
    for (int i = 0; i < 5; i++)
      plan(act_word(vtx(3, 400 + i), 5, 14'(i)), 5);
    foreach (plan_word[i])
      push(1 + (i % 3), plan_word[i]);
    run_plan("near-ring overflow");

    // a level larger than one bank's rings, with the far ring full and lanes waiting
    hold_expected = 1'b1;
    begin
      logic [31:0] b;
      b = model_b;
      for (int i = 0; i < 200; i++)
        push(1, act_word(vtx(1, 1000 + i), b + 1, 14'(i)));
      for (int i = 0; i < 20; i++)
        push(1, act_word(vtx(4, 1000 + i), b + 1, 14'(i)));
      for (int i = 0; i < 20; i++)
        push(2, act_word(vtx(1, 2000 + i), b + 2, 14'(i)));
      for (int i = 0; i < 30; i++)
        push(5, act_word(vtx(6, 1000 + i), b + 1, 14'(i)));
    end
    bar_mode = BAR_AUTO;
    waiting_acks = 0;
    start = ack_count;
    while (!lanes_empty()) begin
      if (s_bar_ack && lane_q[1].size() > 0)
        waiting_acks++;
      if (cyc > max_cycles - 8000)
        fail("the level larger than one bank's rings did not enter");
      tick();
    end
    $display("level larger than the rings: %0d advances while lane 1 still had words waiting", waiting_acks);
    drain();
    check_all_dispatched();
    bar_mode = BAR_OFF;
    hold_expected = 1'b0;

    // exhausted dispatch credits: exactly the returned credits go out, bar_req stays low
    wait_req(4);
    rx_hold = 1'b1;
    start = dispatch_total;
    for (int i = 0; i < 48; i++)
      push(i % 8, act_word(vtx(i % 8, 3000 + i), model_b, 14'(i)));
    wait_accepted();
    begin
      int since;
      since = cyc;
      bar_mode = BAR_AUTO;
      tick(400);
      if (!req_low_since(since + 2))
        fail("bar_req high while current-bucket work waited for dispatch credits");
    end
    if (dispatch_total - start != 4 * rx_entries)
      fail($sformatf("%0d words dispatched with %0d credits returned", dispatch_total - start, 4 * rx_entries));
    rx_hold = 1'b0;
    drain();
    check_all_dispatched();
    disp_log.delete();
    disp_cycle_log.delete();

    // every bank's far ring filled to exactly its 128 entries, with more words behind them
    hold_expected = 1'b1;
    wait_req(4);
    begin
      logic [31:0] b;
      b = model_b;
      for (int bank = 0; bank < 8; bank++)
        for (int i = 0; i < 136; i++)
          push(bank, act_word(vtx(bank, 5000 + i), b + 20 + (i % 3), 14'(i)));
    end
    drain();
    check_all_dispatched();
    hold_expected = 1'b0;
    disp_log.delete();
    disp_cycle_log.delete();
  endtask

  // -------------------------------------------------------------------------------------------
  // window advances, stale far entries, advances next to acceptances, buckets near 2^32-1
  task automatic aimed_advance(int lane, logic [63:0] word, int offset, logic [31:0] bucket);
    int accepted_at;
    wait_req(4);
    if (offset == 0) begin
      manual_bucket = bucket;
      manual_ack = 1'b1;
      manual_now = 1'b1;
      push(lane, word);
      tick();
      if (lane_q[lane].size() != 0)
        fail("aimed advance: the word was not taken in the cycle of the advance");
    end else begin
      push(lane, word);
      wait_accepted();
      accepted_at = cyc;
      tick(offset - 1);
      manual_bucket = bucket;
      manual_ack = 1'b1;
      manual_now = 1'b1;
      tick();
      if (last_ack_cycle != accepted_at + offset)
        fail("aimed advance: the advance missed its cycle");
    end
  endtask

  task automatic test_window();
    logic [31:0] b;
    max_cycles = 20000;
    set_receiver(8, 2, 3);

    // by one, by more than eight, far recirculation
    plan(act_word(vtx(0, 10), 3, 1), 3);
    plan(act_word(vtx(1, 11), 12, 2), 12);
    plan(act_word(vtx(4, 12), 12, 3), 12);
    plan(act_word(vtx(2, 13), 30, 4), 30);
    plan(act_word(vtx(3, 14), 100, 5), 100);
    plan(act_word(vtx(3, 15), 101, 6), 101);
    plan(act_word(vtx(3, 16), 13, 7), 13);
    foreach (plan_word[i])
      push(i % 8, plan_word[i]);
    run_plan("window");

    // a far entry superseded by a near one is never dispatched again
    b = model_b;
    begin
      logic [63:0] far_word, near_word;
      far_word = act_word(vtx(6, 7), b + 110, 14'h1f);
      near_word = act_word(vtx(6, 7), b + 1, 14'h2e);
      push(3, far_word);
      push(3, near_word);
      quiesce("superseded far entry, setup");
      check_next(b + 1, 1'b0, "superseded far entry, setup");
      advance(b + 1);
      expect_word(near_word);
      quiesce("superseded far entry, near dispatch");
      check_next(b + 110, 1'b0, "superseded far entry, stale far entry");
      advance(b + 103);
      quiesce("superseded far entry, recirculated");
      check_next(ALL_ONES, 1'b1, "superseded far entry, discarded");
      advance(b + 110);
      quiesce("superseded far entry, its bucket");
    end

    // the last current-bucket entry waits for a credit while the barrier watches
    wait_req(4);
    rx_hold = 1'b1;
    for (int i = 0; i < 4 * rx_entries + 1; i++)
      push(i % 8, act_word(vtx(i % 8, 500 + i), model_b, 14'(i)));
    wait_accepted();
    begin
      int since;
      since = cyc;
      bar_mode = BAR_AUTO;
      tick(300);
      if (!req_low_since(since + 2))
        fail("bar_req high while the last current-bucket entry waited for a dispatch credit");
      if (disp_log.size() != 4 * rx_entries)
        fail($sformatf("%0d words dispatched with %0d credits", disp_log.size(), 4 * rx_entries));
    end
    rx_hold = 1'b0;
    drain();
    bar_mode = BAR_OFF;
    disp_log.delete();
    disp_cycle_log.delete();

    // advances in the cycle of an acceptance and one and two cycles after it
    b = model_b;
    begin
      logic [63:0] w1, w2, w3;
      w1 = act_word(vtx(4, 40), b + 1, 14'h41);
      aimed_advance(4, w1, 1, b + 3);
      expect_word(w1);
      quiesce("advance one cycle after an acceptance");
      b = model_b;
      w2 = act_word(vtx(5, 41), b + 9, 14'h42);
      aimed_advance(5, w2, 2, b + 3);
      quiesce("advance two cycles after an acceptance");
      check_next(b + 9, 1'b0, "advance two cycles after an acceptance");
      advance(b + 9);
      expect_word(w2);
      quiesce("advance two cycles after an acceptance, its bucket");
      b = model_b;
      w3 = act_word(vtx(6, 42), b + 1, 14'h43);
      aimed_advance(6, w3, 0, b + 2);
      expect_word(w3);
      quiesce("advance in the cycle of an acceptance");
    end

    // buckets near 2^32-1
    configure(4'd1, 32'hffff_fff0);
    plan(act_word(vtx(0, 60), 32'hffff_fff2, 1), 32'hffff_fff2);
    plan(act_word(vtx(1, 61), 32'hffff_fffa, 2), 32'hffff_fffa);
    plan(act_word(vtx(2, 62), 32'hffff_ffff, 3), 32'hffff_ffff);
    plan(act_word(vtx(3, 63), 32'd5, 4), 32'hffff_fff0);
    plan(act_word(vtx(3, 64), 32'hffff_fff7, 5), 32'hffff_fff7);
    plan(act_word(vtx(3, 65), 32'hffff_fff8, 6), 32'hffff_fff8);
    foreach (plan_word[i])
      push(i % 8, plan_word[i]);
    run_plan("top of the bucket range");
    begin
      logic [63:0] w1, w2;
      w1 = act_word(vtx(5, 66), 32'hffff_ffff, 7);
      w2 = act_word(vtx(6, 67), 32'h0, 8);
      push(5, w1);
      push(6, w2);
      expect_word(w1);
      expect_word(w2);
      quiesce("current bucket all ones");
      check_next(ALL_ONES, 1'b1, "current bucket all ones");
    end
    configure(4'd1, 32'd0);

    // A pass is due in every bank from the advance on, and recirculation goes ahead of new
    // activations, so the far entry that it places is the one dispatched and the later
    // activation of the same vertex, offered during the pass, merges with it.
    begin
      logic [63:0] later[8];
      b = model_b;
      for (int bank = 0; bank < 8; bank++) begin
        for (int i = 0; i < 100; i++) begin
          plan(act_word(vtx(bank, 6000 + i), b + 30, 14'(i)), b + 30);
          push(bank, plan_word[plan_word.size() - 1]);
        end
        plan(act_word(vtx(bank, 6200), b + 20, 14'(16'h3a0 + bank)), b + 20);
        push(bank, plan_word[plan_word.size() - 1]);
        later[bank] = act_word(vtx(bank, 6200), b + 20, 14'(16'h3b0 + bank));
      end
      quiesce("recirculation ahead of new activations, setup");
      check_next(b + 20, 1'b0, "recirculation ahead of new activations, setup");
      advance(b + 19);
      tick(4);
      for (int bank = 0; bank < 8; bank++)
        push(bank, later[bank]);
      run_plan("recirculation ahead of new activations");
    end
  endtask

  // activations on lanes 1 to 7 taken a set number of cycles before a configuration word
  function automatic int accepted_at(logic [63:0] word);
    int at;
    at = -1;
    foreach (recs[i])
      if (recs[i].word == word && recs[i].epoch == epoch)
        at = recs[i].cyc;
    return at;
  endfunction

  // idle block with the given shift and current bucket, every credit back with the block
  task automatic start_idle(logic [4:0] shift, logic [31:0] b, string where);
    int start;
    configure(4'd0, 32'(shift));
    configure(4'd1, b);
    wait_req(4);
    check_next(ALL_ONES, 1'b1, where);
    compare_dispatches(where);
    start = cyc;
    for (int j = 0; j < 4; j++)
      while (dut_credit[j] != rx_entries) begin
        if (cyc - start > 40)
          fail($sformatf("%s: dispatch lane %0d holds %0d of %0d credits while idle", where, j, dut_credit[j], rx_entries));
        tick();
      end
    if (model_shift != shift || model_b != b)
      fail($sformatf("bench: %s: shift %0d and bucket %h not set", where, model_shift, model_b));
  endtask

  // lanes 1 to 7 take their words exactly gap cycles before lane 0 takes the configuration word
  task automatic offer_before_config(int gap, logic [3:0] op, logic [31:0] value, logic [63:0] words[8], string where);
    int count;
    int start;
    if (!lanes_empty() || cfg_pending || s_act_ready !== 8'hff)
      fail($sformatf("bench: %s: lanes not open before the activations (act_ready %b)", where, s_act_ready));
    count = cfg_count;
    for (int lane = 1; lane < 8; lane++)
      push(lane, words[lane]);
    tick(gap);
    push(0, cfg_word(op, value));
    start = cyc;
    while (cfg_count == count) begin
      if (cyc - start > 20)
        fail($sformatf("%s: the configuration word was not taken", where));
      tick();
    end
    wait_accepted(40);
    for (int lane = 1; lane < 8; lane++)
      if (accepted_at(words[lane]) != cfg_cycle - gap)
        fail($sformatf("bench: %s: lane %0d took its activation in cycle %0d and lane 0 the configuration word in cycle %0d, not %0d cycles apart",
                       where, lane, accepted_at(words[lane]), cfg_cycle, gap));
    $display("config: %s, activations taken in cycle %0d, configuration word in cycle %0d", where, cfg_cycle - gap, cfg_cycle);
  endtask

  task automatic wait_applied(int limit, string where);
    int start;
    start = cyc;
    while (cfg_pending) begin
      if (cyc - start > limit)
        fail($sformatf("%s: the configuration word of cycle %0d was not applied within %0d cycles", where, cfg_cycle, limit));
      tick();
    end
    tick();
  endtask

  task automatic config_with_activations();
    logic [3:0] ops[4] = '{4'd0, 4'd1, 4'd2, 4'd5};
    logic [15:0] clear_vertex[8] = '{16'd0, 16'd25, 16'd2, 16'd515, 16'd532, 16'd541, 16'd518, 16'd535};
    bar_mode = BAR_OFF;
    foreach (ops[n])
      for (int gap = 0; gap < 4; gap++) begin
        logic [63:0] words[8];
        logic [63:0] again[8];
        logic [13:0] tag;
        string where;
        where = $sformatf("op %0d, activations %0d cycles before it", ops[n], gap);
        tag = 14'(ops[n] * 256 + gap * 16);
        case (ops[n])

          // placed under shift 0 in buckets 2 to 8, then shift 3 once they have left
          4'd0: begin
            logic [63:0] probe;
            start_idle(5'd0, 32'd0, where);
            for (int lane = 1; lane < 8; lane++) begin
              words[lane] = act_word(vtx(lane, 3000 + gap * 8 + lane), 32'(1 + lane), tag + 14'(lane));
              plan(words[lane], 32'(1 + lane));
            end
            offer_before_config(gap, 4'd0, 32'd3, words, where);
            run_plan(where);
            wait_applied(200, where);
            if (model_shift != 5'd3)
              fail($sformatf("%s: shift not applied", where));
            probe = act_word(vtx(1, 3100 + gap), ((model_b + 1) << 3) | 32'd5, tag + 14'h8);
            push(1, probe);
            plan(probe, model_b + 1);
            run_plan({where, ", later activation under shift 3"});
          end

          // placed in buckets 14 to 20 under B 12, then B 32 once they have left
          4'd1: begin
            logic [63:0] above, below;
            start_idle(5'd0, 32'd12, where);
            for (int lane = 1; lane < 8; lane++) begin
              words[lane] = act_word(vtx(lane, 3200 + gap * 8 + lane), 32'(13 + lane), tag + 14'(lane));
              plan(words[lane], 32'(13 + lane));
            end
            offer_before_config(gap, 4'd1, 32'd32, words, where);
            run_plan(where);
            wait_applied(200, where);
            if (model_b != 32'd32)
              fail($sformatf("%s: start bucket not applied (B %h)", where, model_b));
            above = act_word(vtx(1, 3300 + gap), 32'd33, tag + 14'h8);
            below = act_word(vtx(2, 3300 + gap), 32'd5, tag + 14'h9);
            push(1, above);
            push(2, below);
            plan(above, 32'd33);
            plan(below, 32'd32);
            run_plan({where, ", later activations under B 32"});
          end

          // the clear empties the bucket-3 entries, so the bucket-5 ones find their vertices idle
          4'd2: begin
            start_idle(5'd0, 32'd0, where);
            for (int lane = 1; lane < 8; lane++)
              words[lane] = act_word(clear_vertex[lane], 32'd3, tag + 14'(lane));
            offer_before_config(gap, 4'd2, 32'd0, words, where);
            wait_applied(400, where);
            for (int lane = 1; lane < 8; lane++) begin
              again[lane] = act_word(clear_vertex[lane], 32'd5, tag + 14'(8 + lane));
              push(lane, again[lane]);
              plan(again[lane], 32'd5);
            end
            run_plan(where);
          end

          // no effect: applied at once, work dispatched in buckets 40 to 46
          default: begin
            start_idle(5'd0, 32'd40, where);
            for (int lane = 1; lane < 8; lane++) begin
              words[lane] = act_word(vtx(lane, 3400 + gap * 8 + lane), 32'(39 + lane), tag + 14'(lane));
              plan(words[lane], 32'(39 + lane));
            end
            offer_before_config(gap, ops[n], rnd(), words, where);
            wait_applied(40, where);
            run_plan(where);
            if (model_shift != 5'd0 || model_b != 32'd46)
              fail($sformatf("%s: shift %0d and B %h after a word of no effect", where, model_shift, model_b));
          end
        endcase
      end
  endtask

  // Lane 0 takes one activation gap cycles before its own configuration word, and no other lane takes
  // any, since other work in flight would cover the status in the cycles that a short judging wait reads.
  task automatic offer_on_lane_zero(int gap, logic [3:0] op, logic [31:0] value, logic [63:0] word, string where);
    int count;
    int start;
    if (!lanes_empty() || cfg_pending || s_act_ready !== 8'hff)
      fail($sformatf("bench: %s: lanes not open before the activation (act_ready %b)", where, s_act_ready));
    count = cfg_count;
    push(0, word);
    start = cyc;
    while (accepted_at(word) < 0) begin
      if (cyc - start > 20)
        fail($sformatf("%s: lane 0 did not take its activation", where));
      tick();
    end
    tick(gap - 1);

    push(0, cfg_word(op, value));
    start = cyc;
    while (cfg_count == count) begin
      if (cyc - start > 20)
        fail($sformatf("%s: the configuration word was not taken", where));
      tick();
    end
    if (accepted_at(word) != cfg_cycle - gap)
      fail($sformatf("bench: %s: lane 0 took its activation in cycle %0d and the configuration word in cycle %0d, not %0d cycles apart",
                     where, accepted_at(word), cfg_cycle, gap));
    $display("config: %s, lane 0 took its activation in cycle %0d and the configuration word in cycle %0d", where,
             cfg_cycle - gap, cfg_cycle);
  endtask

  // lane 0 sends four activations to bank 3 while lanes 1 to 7 send it three each, so lane 0 is full
  // when its configuration word arrives and its last activations leave it after the word is taken
  task automatic offer_behind_contention(logic [3:0] op, logic [31:0] value, int lanes[$], logic [63:0] words[$], string where);
    int count;
    int start;
    int first;
    if (!lanes_empty() || cfg_pending || s_act_ready !== 8'hff)
      fail($sformatf("bench: %s: lanes not open before the activations (act_ready %b)", where, s_act_ready));
    count = cfg_count;
    foreach (words[k])
      push(lanes[k], words[k]);
    push(0, cfg_word(op, value));
    start = cyc;
    while (cfg_count == count) begin
      if (cyc - start > 100)
        fail($sformatf("%s: the configuration word was not taken", where));
      tick();
    end

    first = cfg_cycle;
    foreach (words[k]) begin
      if (accepted_at(words[k]) < 0 || accepted_at(words[k]) >= cfg_cycle)
        fail($sformatf("bench: %s: lane %0d took %h in cycle %0d, not before the configuration word in cycle %0d",
                       where, lanes[k], words[k], accepted_at(words[k]), cfg_cycle));
      if (lanes[k] == 0 && accepted_at(words[k]) < first)
        first = accepted_at(words[k]);
    end
    if (cfg_cycle - first < 8)
      fail($sformatf("bench: %s: lane 0 took its first activation in cycle %0d and the word in cycle %0d, so it was not backed up",
                     where, first, cfg_cycle));
    $display("config: %s, lane 0 took its first activation in cycle %0d and the configuration word in cycle %0d", where, first,
             cfg_cycle);
  endtask

  task automatic config_after_lane_zero();
    logic [3:0] ops[4] = '{4'd0, 4'd1, 4'd2, 4'd5};
    bar_mode = BAR_OFF;
    foreach (ops[n])
      for (int gap = 1; gap <= 5; gap++) begin
        logic [63:0] words[$];
        int lanes[$];
        logic [31:0] buckets[$];
        logic [31:0] old_b;
        logic [31:0] value;
        logic [13:0] tag;
        string where;
        logic [31:0] top;
        bit late;
        int total;
        late = gap == 5;
        if (late)
          where = $sformatf("op %0d, lane 0 backed up behind bank 3", ops[n]);
        else
          where = $sformatf("op %0d, lane 0 activation %0d cycles before it", ops[n], gap);
        tag = 14'(14'h3000 + ops[n] * 256 + gap * 32);
        case (ops[n])
          4'd0: begin old_b = 32'd0; value = 32'd3; end
          4'd1: begin old_b = 32'd12; value = 32'd32; end
          4'd2: begin old_b = 32'd0; value = 32'd0; end
          default: begin old_b = 32'd40; value = rnd(); end
        endcase
        start_idle(5'd0, old_b, where);

        // words, and their buckets under the old configuration
        total = late ? 25 : 1;
        top = old_b;
        for (int k = 0; k < total; k++) begin
          int lane;
          int bank;
          logic [31:0] bucket;
          lane = (k < 4) ? 0 : 1 + (k - 4) / 3;
          bank = late ? 3 : (3 * gap) % 8;
          bucket = (ops[n] == 4'd2) ? 32'd3 : old_b + 32'(1 + k % 7);
          lanes.push_back(lane);
          buckets.push_back(bucket);
          words.push_back(act_word(vtx(bank, 5000 + (n * 5 + gap - 1) * 32 + k), bucket, tag + 14'(k)));
          top = max32(top, bucket);
        end
        if (late)
          offer_behind_contention(ops[n], value, lanes, words, where);
        else
          offer_on_lane_zero(gap, ops[n], value, words[0], where);

        case (ops[n])

          // buckets 1 to 7 under shift 0, bucket 0 under shift 3
          4'd0: begin
            logic [63:0] probe;
            foreach (words[k])
              plan(words[k], buckets[k]);
            run_plan(where);
            wait_applied(200, where);
            if (model_shift != 5'd3)
              fail($sformatf("%s: shift not applied", where));
            probe = act_word(vtx(2, 5900 + gap), ((model_b + 1) << 3) | 32'd5, tag + 14'h1f);
            push(0, probe);
            plan(probe, model_b + 1);
            run_plan({where, ", later activation under shift 3"});
          end

          // buckets 13 to 19 under B 12, bucket 32 under B 32
          4'd1: begin
            logic [63:0] above, below;
            foreach (words[k])
              plan(words[k], buckets[k]);
            run_plan(where);
            wait_applied(200, where);
            if (model_b != 32'd32)
              fail($sformatf("%s: start bucket not applied (B %h)", where, model_b));
            above = act_word(vtx(1, 5900 + gap), 32'd33, tag + 14'h1e);
            below = act_word(vtx(2, 5900 + gap), 32'd5, tag + 14'h1f);
            push(0, above);
            push(4, below);
            plan(above, 32'd33);
            plan(below, 32'd32);
            run_plan({where, ", later activations under B 32"});
          end

          // every bucket-3 entry is cleared, so the same vertices are queued again in bucket 5
          4'd2: begin
            wait_applied(400, where);
            foreach (words[k]) begin
              logic [63:0] again;
              again = act_word(words[k][63:48], 32'd5, words[k][15:2] ^ 14'h1000);
              push(lanes[k], again);
              plan(again, 32'd5);
            end
            run_plan(where);
          end

          // no effect, applied once lane 0 has let its activations go
          default: begin
            wait_applied(late ? 100 : 40, where);
            foreach (words[k])
              plan(words[k], buckets[k]);
            run_plan(where);
            if (model_shift != 5'd0 || model_b != top)
              fail($sformatf("%s: shift %0d and B %h after a word of no effect", where, model_shift, model_b));
          end
        endcase
      end
  endtask

  // Bank 3's far ring is filled from lane 1 with 128 entries in buckets 8 to 15, the bucket-8 ones
  // oldest, and ten activations in buckets 2 to 4 stall behind it. The first advance starts a far
  // pass that frees room, and the stalled activations enter with B 1.
  task automatic config_behind_held();
    logic [3:0] ops[4] = '{4'd0, 4'd1, 4'd2, 4'd5};
    logic [31:0] values[4] = '{32'd3, 32'd40, 32'd0, 32'h5a5a};
    bar_mode = BAR_OFF;
    hold_expected = 1'b1;
    stopped_offers = 1'b1;
    foreach (ops[n]) begin
      logic [63:0] held[10];
      logic [13:0] tag;
      string where;
      int count;
      int start;
      int run;
      bit keep;
      where = $sformatf("op %0d behind a held bank", ops[n]);
      tag = 14'(14'h2000 + ops[n] * 256);
      keep = ops[n] != 4'd2;
      start_idle(5'd0, 32'd0, where);

      // bank 3 held
      for (int i = 0; i < 128; i++) begin
        logic [63:0] word;
        word = act_word(vtx(3, 4000 + i), 32'(8 + i / 16), tag + 14'(i));
        push(1, word);
        if (keep)
          plan(word, 32'(8 + i / 16));
      end
      for (int i = 0; i < 10; i++) begin
        held[i] = act_word(vtx(3, 4200 + i), 32'(2 + i % 3), tag + 14'(128 + i));
        push(1, held[i]);
        if (keep)
          plan(held[i], 32'(2 + i % 3));
      end
      wait_accepted(600);
      start = cyc;
      run = 0;
      while (run < 8) begin
        if (cyc - start > 1000)
          fail($sformatf("%s: bar_req stayed low with bank 3 held", where));
        tick();
        run = s_bar_req ? run + 1 : 0;
      end
      check_next(32'd8, 1'b0, {where, ", before the word"});

      // the word, then a reserved word offered on a lane that it stops
      count = cfg_count;
      push(0, cfg_word(ops[n], values[n]));
      start = cyc;
      while (cfg_count == count) begin
        if (cyc - start > 20)
          fail($sformatf("%s: the configuration word was not taken", where));
        tick();
      end
      push(2, {rnd(), rnd()} | 64'h2);

      // ops 0 to 2 wait for the stalled activations, and the barrier can still advance
      if (ops[n] != 4'd5) begin
        tick(40);
        if (!cfg_pending)
          fail($sformatf("%s: the configuration word of cycle %0d applied while bank 3 was held with activations stalled behind it",
                         where, cfg_cycle));
        start = cyc;
        run = 0;
        while (run < 4) begin
          if (cyc - start > 1000)
            fail($sformatf("%s: bar_req stayed low from cycle %0d while the configuration word of cycle %0d waited behind held bank 3",
                           where, start, cfg_cycle));
          tick();
          run = s_bar_req ? run + 1 : 0;
        end
        check_next(32'd8, 1'b0, {where, ", word waiting"});
      end

      case (ops[n])

        // the stalled activations are placed under shift 0, and the shift waits for the last bucket
        4'd0: begin
          logic [63:0] probe;
          advance(32'd1);
          run_plan(where);
          wait_applied(200, where);
          $display("config: %s, word taken in cycle %0d, lanes open in cycle %0d, B %h", where, cfg_cycle, cyc - 1, model_b);
          if (model_shift != 5'd3)
            fail($sformatf("%s: shift not applied", where));
          probe = act_word(vtx(3, 4300), ((model_b + 1) << 3) | 32'd5, tag + 14'h1ff);
          push(1, probe);
          plan(probe, model_b + 1);
          run_plan({where, ", later activation under shift 3"});
        end

        // the stalled activations are placed with B 1, and B 40 waits for the last bucket
        4'd1: begin
          logic [63:0] above, below;
          advance(32'd1);
          run_plan(where);
          wait_applied(200, where);
          $display("config: %s, word taken in cycle %0d, lanes open in cycle %0d, B %h", where, cfg_cycle, cyc - 1, model_b);
          if (model_b != 32'd40)
            fail($sformatf("%s: start bucket not applied (B %h)", where, model_b));
          above = act_word(vtx(3, 4300), 32'd41, tag + 14'h1fe);
          below = act_word(vtx(5, 4300), 32'd5, tag + 14'h1ff);
          push(1, above);
          push(2, below);
          plan(above, 32'd41);
          plan(below, 32'd40);
          run_plan({where, ", later activations under B 40"});
        end

        // One advance releases the bank and the clear then takes everything, the stalled activations
        // included. Nothing is current in bucket 1, so nothing may be dispatched.
        4'd2: begin
          advance(32'd1);
          wait_applied(400, where);
          $display("config: %s, word taken in cycle %0d, lanes open in cycle %0d, B %h", where, cfg_cycle, cyc - 1, model_b);
          compare_dispatches({where, ", through the clear"});
          wait_req(4);
          check_next(ALL_ONES, 1'b1, {where, ", after the clear"});
          for (int i = 0; i < 10; i++) begin
            logic [63:0] again;
            again = act_word(held[i][63:48], 32'(4 + i % 3), tag + 14'(160 + i));
            push(1 + i % 7, again);
            plan(again, 32'(4 + i % 3));
          end
          for (int i = 0; i < 4; i++) begin
            logic [63:0] again;
            again = act_word(vtx(3, 4000 + i * 16), 32'(1 + i), tag + 14'(176 + i));
            push(1 + i, again);
            plan(again, 32'(1 + i));
          end
          run_plan(where);
        end

        // no effect: applied at once, while bank 3 is still held
        default: begin
          logic [63:0] probe;
          wait_applied(40, where);
          $display("config: %s, word taken in cycle %0d, lanes open in cycle %0d, B %h", where, cfg_cycle, cyc - 1, model_b);
          probe = act_word(vtx(5, 4300), 32'd0, tag + 14'h1ff);
          push(2, probe);
          expect_word(probe);
          quiesce({where, ", activation while held"});
          check_next(32'd8, 1'b0, {where, ", still held"});
          advance(32'd1);
          run_plan(where);
        end
      endcase
    end
    stopped_offers = 1'b0;
    hold_expected = 1'b0;
  endtask

  // -------------------------------------------------------------------------------------------
  // configuration words among traffic
  task automatic test_config();
    int count;
    max_cycles = 25000;
    set_receiver(8, 2, 4);
    bar_mode = BAR_AUTO;

    // set shift among traffic
    for (int i = 0; i < 20; i++)
      push(0, act_word(vtx(i % 8, 100 + i), rnd() % 40, rnd()));
    push(0, cfg_word(4'd0, 32'd3));
    for (int i = 0; i < 20; i++)
      push(0, act_word(vtx(i % 8, 200 + i), rnd() % 40, rnd()));
    for (int l = 1; l < 8; l++)
      for (int i = 0; i < 30; i++)
        push(l, act_word(vtx((i + l) % 8, 300 + l * 40 + i), rnd() % 40, rnd()));
    drain();
    check_all_dispatched();
    if (model_shift != 3)
      fail("bench: shift not applied");

    // set start bucket among traffic
    for (int i = 0; i < 10; i++)
      push(0, act_word(vtx(i % 8, 700 + i), model_b * 8 + rnd() % 400, rnd()));
    push(0, cfg_word(4'd1, 32'd60));
    for (int i = 0; i < 10; i++)
      push(0, act_word(vtx(i % 8, 800 + i), rnd() % 600, rnd()));
    for (int l = 1; l < 8; l++)
      for (int i = 0; i < 20; i++)
        push(l, act_word(vtx((i + l) % 8, 900 + l * 40 + i), rnd() % 600, rnd()));
    drain();
    check_all_dispatched();
    if (model_b < 60)
      fail("bench: start bucket not applied");

    // clear among traffic, with a seed activation offered while the lanes are stopped
    bar_mode = BAR_OFF;
    begin
      logic [31:0] b;
      logic [63:0] seed, again;
      int seed_at;
      b = model_b;
      for (int l = 1; l < 8; l++)
        for (int i = 0; i < 12; i++)
          push(l, act_word(vtx((i + l) % 8, 1300 + l * 20 + i), (b + 2 + i % 4) << model_shift, rnd()));
      push(1, act_word(vtx(2, 77), (b + 3) << model_shift, 14'h77));
      wait_accepted();
      for (int l = 1; l < 8; l++)
        for (int i = 0; i < 6; i++)
          push(l, act_word(vtx((i + l) % 8, 1500 + l * 20 + i), (b + 1 + i % 3) << model_shift, rnd()));
      count = cfg_count;
      push(0, cfg_word(4'd2, 32'h0));
      seed = act_word(vtx(4, 99), (b + 1) << model_shift, 14'h99);
      again = act_word(vtx(2, 77), (b + 5) << model_shift, 14'h78);
      push(0, seed);
      push(0, again);
      while (cfg_count == count)
        tick();
      while (cfg_pending)
        tick();
      $display("clear: lanes stopped from cycle %0d to cycle %0d", cfg_cycle + 1, clear_end_cycle);
      wait_accepted();
      begin
        logic [63:0] current;
        int start;
        current = act_word(vtx(6, 98), b << model_shift, 14'h98);
        push(6, current);
        start = cyc;
        while (!(current inside {disp_log})) begin
          if (cyc - start > 200)
            fail("a current-bucket activation after the clear was not dispatched: the clear moved the current bucket or the shift");
          tick();
        end
      end
      seed_at = -1;
      foreach (recs[i])
        if (recs[i].word == seed && recs[i].epoch == epoch)
          seed_at = recs[i].cyc;
      if (seed_at != clear_end_cycle)
        fail($sformatf("the seed offered while the lanes were stopped was taken in cycle %0d, not in the first cycle of act_ready (%0d)",
                       seed_at, clear_end_cycle));
      bar_mode = BAR_AUTO;
      drain();
      foreach (recs[i])
        if ((recs[i].word == seed || recs[i].word == again) && !recs[i].dispatched)
          fail($sformatf("activation %h accepted after the clear was not dispatched", recs[i].word));
    end

    // ops 3 to 15, type 1 on other lanes and reserved types among traffic
    for (int op = 3; op < 16; op++) begin
      push(0, act_word(vtx(op % 8, 2000 + op), (model_b + op % 3) << model_shift, rnd()));
      push(0, cfg_word(4'(op), rnd()));
      for (int l = 1; l < 8; l++) begin
        push(l, act_word(vtx((op + l) % 8, 2100 + op * 8 + l), (model_b + l % 3) << model_shift, rnd()));
        push(l, {rnd(), rnd()} & ~64'h3 | 64'h1);
        push(l, {rnd(), rnd()} | 64'h2);
      end
      push(0, {rnd(), rnd()} | 64'h3);
    end
    drain();
    check_all_dispatched();

    // every state word of every bank queued, cleared, then queued again; a word left uncleared
    // would merge its new activation away
    bar_mode = BAR_OFF;
    for (int parity = 0; parity < 2; parity++) begin
      fill_state_words(parity, 14'h1000, 1'b0);
      wait_req(4);
      configure(4'd2, 32'h0);
      fill_state_words(parity, 14'h2000, 1'b1);
      run_plan($sformatf("state words after a clear, parity %0d", parity));
    end

    // clear with far entries in every bank, then far entries above the old far minimum
    // (a far minimum kept through the clear would still name a cleared bucket)
    begin
      logic [31:0] b;
      b = model_b;
      for (int bank = 0; bank < 8; bank++)
        for (int i = 0; i < 6 + 10 * (bank == 0); i++)
          push(bank, act_word(vtx(bank, 7000 + i), (b + 20 + bank + i % 3) << model_shift, 14'(i)));
      push(1, act_word(vtx(0, 7100), (b + 3) << model_shift, 14'h71));
      wait_req(4);
      check_next(b + 3, 1'b0, "clear with far entries, before the clear");
      configure(4'd2, 32'h0);
      wait_req(4);
      check_next(ALL_ONES, 1'b1, "clear with far entries, after the clear");
      b = model_b;
      for (int bank = 0; bank < 8; bank++) begin
        plan(act_word(vtx(bank, 7200 + bank), (b + 40 + bank) << model_shift, 14'(bank)), b + 40 + bank);
        push(bank, plan_word[plan_word.size() - 1]);
      end
      run_plan("far entries after a clear");
    end

    config_with_activations();
    config_after_lane_zero();
    config_behind_held();
  endtask

  // -------------------------------------------------------------------------------------------
  // credits across a reset of the block alone
  task automatic test_credits();
    int first, disp0;
    real rate;
    max_cycles = 12000;
    set_receiver(6, 2, 40);
    bar_mode = BAR_AUTO;
    feed_for(400, 3);

    // reset in mid-traffic with receiver entries still occupied and credits pulsed while disp_live is low
    rx_spurious = 1'b1;
    apply_reset(8, 0.37, 0.5);
    wait_live();
    rx_spurious = 1'b0;
    $display("credits: reset ended in cycle %0d, receiver entries held %0d %0d %0d %0d", cyc, rx_occ[0], rx_occ[1], rx_occ[2], rx_occ[3]);

    // a slow receiver makes every lane spend all its credits
    set_receiver(6, 60, 90);
    feed_for(600, 3);

    // full throughput again
    set_receiver(6, 2, 2);
    feed_for(300, 3);
    first = cyc;
    disp0 = dispatch_total;
    feed_for(600, 3);
    rate = real'(dispatch_total - disp0) / real'(cyc - first);
    $display("credits: %0.3f dispatches per cycle after the reset with six entries per lane", rate);
    if (rate < 3.9)
      fail($sformatf("%0.3f dispatches per cycle after the reset, not full throughput", rate));

    // disp_live once more
    rx_spurious = 1'b1;
    set_receiver(6, 2, 20);
    apply_reset(8, 0.81, 0.2);
    wait_live();
    rx_spurious = 1'b0;
    feed_for(200, 3);
    drain();
    check_all_dispatched();
  endtask

  // -------------------------------------------------------------------------------------------
  // resets in mid-traffic, in the clear, during transfers, while idle, with bar_ack in reset
  task automatic check_first_access(bit [7:0] had_words);
    if ((had_words & ~rise_accepts) != 0)
      fail($sformatf("lanes %b offered words when act_ready rose in cycle %0d, but lanes %b took them in that cycle",
                     had_words, ready_rise_cycle, rise_accepts));
  endtask

  task automatic reset_with_words(int edges, real fall_phase, real rise_phase);
    bit [7:0] had_words;
    fork
      apply_reset(edges, fall_phase, rise_phase);
    join_none
    while (!resetting)
      tick();
    while (!reset_rising)
      tick();
    for (int i = 0; i < 8; i++)
      had_words[i] = lane_q[i].size() > 0;
    wait_live();
    tick();
    check_first_access(had_words);
  endtask

  task automatic test_reset();
    max_cycles = 30000;
    set_receiver(8, 2, 6);
    bar_mode = BAR_AUTO;
    bar_step = -1;

    // mid-traffic, each phase of the cycle, with an access in the first cycle after the clear
    for (int n = 0; n < 3; n++) begin
      feed_random(150 + 37 * n, 300, 2);
      reset_with_words(8, 0.15 + 0.3 * n, 0.9 - 0.3 * n);
    end
    feed_random(100, 300, 2);
    drain();

    // during a dispatch and during an advance
    feed_random(120, 300, 2);
    while (s_disp_valid == 0)
      tick();
    reset_with_words(8, 0.05, 0.5);
    feed_random(60, 300, 1);
    wait_accepted();
    bar_mode = BAR_OFF;
    push(3, act_word(vtx(3, 3), (model_b + 1) << model_shift, 3));
    wait_req(4);
    ack_in_reset_ok = 1'b1;
    manual_bucket = model_b + 1;
    manual_ack = 1'b1;
    manual_now = 1'b1;
    fork
      apply_reset(8, 0.7, 0.3);
    join_none
    tick(20);
    wait_live();
    ack_in_reset_ok = 1'b0;
    bar_mode = BAR_AUTO;
    drain();

    // during a configured clear
    feed_random(80, 300, 2);
    push(0, cfg_word(4'd2, 0));
    while (!cfg_pending)
      tick();
    tick(40);
    reset_with_words(8, 0.5, 0.5);
    drain();

    // while idle, with work held in later buckets; nothing old may come out
    bar_mode = BAR_OFF;
    for (int i = 0; i < 16; i++)
      push(i % 8, act_word(vtx(i % 8, 4000 + i), (model_b + 3 + i % 4) << model_shift, 14'(i)));
    wait_req(4);
    tick(200);
    reset_block(8);
    wait_req(4);
    check_next(ALL_ONES, 1'b1, "after a reset while idle");

    // bar_ack in reset is ignored
    ack_in_reset_ok = 1'b1;
    fork
      apply_reset(8, 0.4, 0.4);
    join_none
    while (!resetting)
      tick();
    tick(4);
    manual_bucket = 50;
    manual_ack = 1'b1;
    manual_now = 1'b1;
    tick(2);
    wait_live();
    ack_in_reset_ok = 1'b0;
    disp_log.delete();
    disp_cycle_log.delete();
    for (int i = 0; i < 16; i++)
      plan(act_word(vtx(i % 8, 4000 + i), 3 + i % 4, 14'(i + 16)), 3 + i % 4);
    foreach (plan_word[i])
      push(i % 8, plan_word[i]);
    run_plan("after bar_ack in reset");

    // every state word of every bank queued at a reset while idle, with the clock gates closed;
    // B is a multiple of 8 before and after, so a word left uncleared names the same bucket
    bar_mode = BAR_OFF;
    for (int parity = 0; parity < 2; parity++) begin
      configure(4'd1, 32'd8);
      fill_state_words(parity, 14'h1000, 1'b0);
      wait_req(4);
      tick(50);
      reset_block(8);
      fill_state_words(parity, 14'h2000, 1'b1);
      run_plan($sformatf("state words after a reset while idle, parity %0d", parity));
    end
  endtask

  // -------------------------------------------------------------------------------------------
  // a held bank released during an advance, with acks aimed at the fall of bar_req
  task automatic test_held();
    logic [63:0] held;
    int start;
    int run;
    max_cycles = 20000;
    set_receiver(8, 2, 3);
    hold_expected = 1'b1;
    for (int i = 0; i < 48; i++)
      push(0, act_word(vtx(0, 1000 + i), 1, 14'(i)));
    // the pass frees far space only at its last entries, once ring 1 has drained and bar_req is high again
    for (int i = 0; i < 124; i++)
      push(0, act_word(vtx(0, 1100 + i), 20, 14'(i)));
    for (int i = 0; i < 4; i++)
      push(0, act_word(vtx(0, 1300 + i), 8, 14'(i)));
    held = act_word(vtx(0, 2000), 1, 14'h3ff);
    push(0, held);
    for (int i = 0; i < 6; i++)
      push(0, act_word(vtx(0, 2100 + i), 2, 14'(i)));
    for (int i = 0; i < 4; i++)
      push(1, act_word(vtx(0, 2200 + i), 3, 14'(i)));
    for (int i = 0; i < 10; i++)
      push(2, act_word(vtx(5, 2300 + i), 1, 14'(i)));

    // the held bank must not keep bar_req low
    start = cyc;
    run = 0;
    while (run < 8) begin
      if (cyc - start > 4000)
        fail("bar_req stayed low with a bank held for far-ring space");
      tick();
      run = s_bar_req ? run + 1 : 0;
    end
    $display("held: bar_req high in cycle %0d with %0d words still on lane 0, bar_next %h", cyc, lane_q[0].size(), s_bar_next);
    check_next(1, 1'b0, "held bank");
    manual_bucket = 1;
    manual_ack = 1'b1;
    manual_now = 1'b1;
    tick(2);
    bar_mode = BAR_FALL;
    bar_step = 1;

    // Ring 1 drains long before the pass reaches the bucket-8 entries behind 124 bucket-20 ones, so for a while
    // no case of the barrier applies and bar_req must be high, which is when the release is aimed at.
    begin
      int acked;
      int drained_at;
      int count;
      acked = last_ack_cycle;
      drained_at = -1;
      while (drained_at < 0) begin
        count = 0;
        foreach (recs[i])
          if (recs[i].dispatched && recs[i].bucket == 1 && recs[i].word != held && recs[i].epoch == epoch)
            count++;
        if (count == 58)
          drained_at = cyc;
        if (cyc - acked > 3000)
          fail("held: ring 1 did not drain");
        tick();
      end
      if (drained_at + 3 < acked + 124) begin
        while (cyc < acked + 124)
          tick();
        if (req_low_since(drained_at + 3))
          fail($sformatf("held: bar_req stayed low from cycle %0d to %0d after ring 1 drained in cycle %0d, while the far ring could not yet have room (the pass meets the bucket-8 entries after 124 others) and no case of the barrier applied",
                         drained_at + 3, cyc, drained_at));
      end else begin
        $display("note: held: ring 1 drained in cycle %0d, too late to check bar_req before the far ring could gain room", drained_at);
      end
    end
    while (!lanes_empty()) begin
      if (cyc - start > 12000)
        fail("the held bank was never released");
      tick();
    end
    tick(300);
    $display("held: %0d advances aimed at a fall of bar_req", fall_ack_count);
    bar_mode = BAR_AUTO;
    bar_step = 0;
    drain();
    check_all_dispatched();
    foreach (recs[i])
      if (recs[i].word == held)
        $display("held: the held activation was dispatched in bucket %h", recs[i].disp_b);
    hold_expected = 1'b0;
  endtask

  // -------------------------------------------------------------------------------------------
  // random traffic against the scoreboard
  task automatic test_random();
    max_cycles = 20000;
    set_receiver(8, 2, 12);
    bar_pct = 40;
    bar_step = -1;
    lane_gap_pct = 40;
    configure(4'd0, rnd() % 3);
    for (int phase = 0; phase < 60; phase++) begin
      bar_mode = (phase % 3 == 2) ? BAR_FALL : BAR_AUTO;
      if (phase == 30)
        push(0, cfg_word(4'(3 + rnd() % 13), rnd()));
      feed_random(rnd_range(5, 80), 1200, 2);
      tick(rnd_range(0, 40));
    end
    lane_gap_pct = 0;
    drain();
    $display("random: %0d words accepted, %0d dispatched, %0d discarded, %0d advances", accepts_total, dispatch_total,
             discarded_words, ack_count);
  endtask

  // -------------------------------------------------------------------------------------------
  // case files written by the reference model
  task automatic run_case(string path);
    int fd;
    string line;
    int n;
    logic [63:0] op, a, b;
    int number;
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot read the case file %s", path));
    reset_block(8);
    set_receiver(8, 2, 2);
    bar_mode = BAR_OFF;
    disp_log.delete();
    disp_cycle_log.delete();
    expected.delete();
    number = 0;
    while ($fgets(line, fd)) begin
      number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n" || line[0] == "\r")
        continue;
      n = $sscanf(line, "%h %h %h", op, a, b);
      if (n < 1)
        continue;
      if (n != 3)
        fail($sformatf("%s line %0d: three fields expected", path, number));
      case (op)
        1: begin
          if (a > 7)
            fail($sformatf("%s line %0d: no lane %0d", path, number, a));
          push(int'(a), b);
        end
        2: quiesce($sformatf("%s line %0d", path, number));
        3: advance(a[31:0]);
        4: expect_word(a);
        5: check_next(a[31:0], b[0], $sformatf("%s line %0d", path, number));
        default: fail($sformatf("%s line %0d: unknown op %0d", path, number, op));
      endcase
    end
    $fclose(fd);
    if (expected.size() > 0 || !lanes_empty())
      quiesce($sformatf("%s end", path));
    $display("case %s passed", path);
  endtask

  task automatic test_cases();
    string index;
    string folder;
    string line;
    string name;
    int fd;
    int count;
    max_cycles = 400000;
    if (!$value$plusargs("cases=%s", index))
      index = "tests/cases/index.txt";
    folder = "";
    for (int i = index.len() - 1; i >= 0; i--)
      if (index[i] == "/") begin
        folder = index.substr(0, i);
        break;
      end
    fd = $fopen(index, "r");
    if (fd == 0)
      fail($sformatf("cannot read the case list %s", index));
    count = 0;
    while ($fgets(line, fd)) begin
      name = "";
      for (int i = 0; i < line.len(); i++)
        if (line[i] != " " && line[i] != "\n" && line[i] != "\r" && line[i] != "\t")
          name = {name, string'(line[i])};
      if (name.len() == 0 || name[0] == "#")
        continue;
      if (name[0] != "/")
        name = {folder, name};
      run_case(name);
      count++;
    end
    $fclose(fd);
    if (count == 0)
      fail($sformatf("the case list %s names no case", index));
    $display("%0d cases passed", count);
  endtask

  initial begin
    act_valid = '0;
    rst_n = 1'b0;
    rng_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (rng_state == 0)
      rng_state = 1;
    max_cycles = 60000;
    if (test_name == "credits")
      rx_entries = 6;
    for (int j = 0; j < 4; j++) begin
      rx_occ[j] = 0;
      rx_owed[j] = 0;
      rx_seen_low[j] = 1'b1;
      dut_credit[j] = 0;
    end
    for (int v = 0; v < 65536; v++)
      vepoch[v] = -1;
    forget_holds();
    repeat (8) @(posedge clk);
    #(0.6 * period_ns);
    rst_n = 1'b1;
    wait_live();
    case (test_name)
      "workload": test_workload();
      "latency":  test_latency();
      "merge":    test_merge();
      "rings":    test_rings();
      "window":   test_window();
      "config":   test_config();
      "credits":  test_credits();
      "reset":    test_reset();
      "held":     test_held();
      "random":   test_random();
      "cases":    test_cases();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    pass();
  end

endmodule
