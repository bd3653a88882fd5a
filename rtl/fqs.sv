module fqs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   act_valid,
  input  logic [511:0] act_data,
  output logic [7:0]   act_ready,
  output logic [3:0]   disp_valid,
  output logic [255:0] disp_data,
  input  logic [3:0]   disp_credit,
  output logic         disp_live,
  output logic         bar_req,
  output logic [31:0]  bar_next,
  output logic         bar_empty,
  input  logic         bar_ack,
  input  logic [31:0]  bar_bucket,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int RESET_BANK = 0;
  localparam int RESET_LANE = 8;
  localparam int RESET_CONFIG = 16;
  localparam int RESET_ARBITER = 17;
  localparam int RESET_COLUMN = 18;
  localparam int RESET_MERGE = 22;
  localparam int RESET_DISPATCH = 23;
  localparam int RESET_ADVANCE = 27;
  localparam int RESET_UNITS = 28;

  logic                   port_enable;
  logic [RESET_UNITS-1:0] unit_rst_n;

  logic [7:0]             ready_raw;
  logic [7:0]             accept_lane;
  logic [7:0]             head_request;
  logic [7:0][2:0]        head_bank;
  logic [7:0][58:0]       head_entry;
  logic [7:0]             head_config_lane;
  logic [7:0]             lane_grant;
  logic [7:0]             lane_work;
  logic                   open_next;
  logic                   config_accept;
  logic                   head_config;
  logic                   config_pop;
  logic [7:0]             config_pop_lane;
  logic                   lanes_stopped;
  logic                   config_clearing;
  logic                   start_valid;
  logic [31:0]            start_bucket;
  logic                   start_done;

  logic [7:0][58:0]       spine_entry;
  logic [7:0]             spine_valid;
  logic [7:0]             bank_waiting;

  logic [7:0]             in_valid;
  logic [7:0][58:0]       in_entry;
  logic [7:0]             in_credit;
  logic [7:0]             out_valid;
  logic [7:0][58:0]       out_entry;
  logic [7:0]             out_credit;
  logic [4:0]             cfg_shift;
  logic                   clear_start;
  logic                   adv_valid;
  logic [31:0]            adv_bucket;
  logic [7:0]             stat_clearing;
  logic [7:0]             stat_inflight;
  logic [7:0]             stat_busy;
  logic [7:0]             stat_held;
  logic [7:0]             stat_current;
  logic [7:0]             stat_far_due;
  logic [7:0]             stat_empty;
  logic [7:0][31:0]       stat_next;
  // the bank chains are joined with the top's own flops at scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][1:0]        bank_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [3:0]             lane_ready;
  logic [3:0]             lane_load;
  logic [3:0][63:0]       lane_word;
  logic [3:0]             valid_raw;
  logic                   merge_busy;
  logic                   live;
  logic                   live_next;
  logic                   drained;
  logic                   empty;
  logic                   banks_clearing;
  logic                   bar_req_raw;
  logic                   bar_empty_raw;
  logic [3:0][31:0]       next_pair_q;
  logic [1:0][31:0]       next_half_q;
  logic [31:0]            next_lowest_q;

  // reset
  fqs_reset_sync #(
    .UNITS (RESET_UNITS)
  ) u_reset_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .port_enable (port_enable),
    .unit_rst_n  (unit_rst_n)
  );

  // west ports
  for (genvar i = 0; i < 8; i++) begin : g_lane
    fqs_ingress #(
      .CONFIG_LANE (i == 0)
    ) u_ingress (
      .clk           (clk),
      .rst_n         (unit_rst_n[RESET_LANE + i]),
      .scan_en       (scan_en),
      .act_valid     (act_valid[i]),
      .act_data      (act_data[64*i +: 64]),
      .act_ready     (ready_raw[i]),
      .open_next     (open_next),
      .config_accept (accept_lane[i]),
      .head_request  (head_request[i]),
      .head_bank     (head_bank[i]),
      .head_entry    (head_entry[i]),
      .head_config   (head_config_lane[i]),
      .grant         (lane_grant[i]),
      .config_pop    (config_pop_lane[i]),
      .work          (lane_work[i])
    );
  end

  assign act_ready = ready_raw & {8{port_enable}};
  assign config_pop_lane = {7'd0, config_pop};
  assign config_accept = accept_lane != 8'd0;
  assign head_config = head_config_lane != 8'd0;

  fqs_config u_config (
    .clk            (clk),
    .rst_n          (unit_rst_n[RESET_CONFIG]),
    .live_next      (live_next),
    .config_accept  (config_accept),
    .accept_op      (act_data[5:2]),
    .head_config    (head_config),
    .head_op        (head_entry[0][3:0]),
    .head_value     (head_entry[0][45:14]),
    .drained        (drained),
    .empty          (empty),
    .banks_clearing (banks_clearing),
    .start_done     (start_done),
    .open_next      (open_next),
    .config_pop     (config_pop),
    .stopped        (lanes_stopped),
    .clearing       (config_clearing),
    .cfg_shift      (cfg_shift),
    .clear_start    (clear_start),
    .start_valid    (start_valid),
    .start_bucket   (start_bucket)
  );

  // crossbar
  fqs_xbar_arbiter u_xbar_arbiter (
    .clk          (clk),
    .rst_n        (unit_rst_n[RESET_ARBITER]),
    .scan_en      (scan_en),
    .lane_request (head_request),
    .lane_bank    (head_bank),
    .lane_entry   (head_entry),
    .lane_grant   (lane_grant),
    .bank_credit  (in_credit),
    .spine_entry  (spine_entry),
    .spine_valid  (spine_valid),
    .bank_waiting (bank_waiting)
  );

  for (genvar c = 0; c < 4; c++) begin : g_column
    fqs_xbar_column u_xbar_column (
      .clk         (clk),
      .rst_n       (unit_rst_n[RESET_COLUMN + c]),
      .scan_en     (scan_en),
      .spine_entry (spine_entry[2*c +: 2]),
      .spine_valid (spine_valid[2*c +: 2]),
      .in_valid    (in_valid[2*c +: 2]),
      .in_entry    (in_entry[2*c +: 2])
    );
  end

  // banks
  fqs_bank u_bank0 (
    .clk           (clk),
    .rst_n         (unit_rst_n[RESET_BANK + 0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (bank_scan_out[0]),
    .in_valid      (in_valid[0]),
    .in_entry      (in_entry[0]),
    .in_credit     (in_credit[0]),
    .out_valid     (out_valid[0]),
    .out_entry     (out_entry[0]),
    .out_credit    (out_credit[0]),
    .cfg_shift     (cfg_shift),
    .clear_start   (clear_start),
    .adv_valid     (adv_valid),
    .adv_bucket    (adv_bucket),
    .stat_clearing (stat_clearing[0]),
    .stat_inflight (stat_inflight[0]),
    .stat_busy     (stat_busy[0]),
    .stat_held     (stat_held[0]),
    .stat_current  (stat_current[0]),
    .stat_far_due  (stat_far_due[0]),
    .stat_empty    (stat_empty[0]),
    .stat_next     (stat_next[0])
  );

  fqs_bank u_bank1 (
    .clk           (clk),
    .rst_n         (unit_rst_n[RESET_BANK + 1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (bank_scan_out[1]),
    .in_valid      (in_valid[1]),
    .in_entry      (in_entry[1]),
    .in_credit     (in_credit[1]),
    .out_valid     (out_valid[1]),
    .out_entry     (out_entry[1]),
    .out_credit    (out_credit[1]),
    .cfg_shift     (cfg_shift),
    .clear_start   (clear_start),
    .adv_valid     (adv_valid),
    .adv_bucket    (adv_bucket),
    .stat_clearing (stat_clearing[1]),
    .stat_inflight (stat_inflight[1]),
    .stat_busy     (stat_busy[1]),
    .stat_held     (stat_held[1]),
    .stat_current  (stat_current[1]),
    .stat_far_due  (stat_far_due[1]),
    .stat_empty    (stat_empty[1]),
    .stat_next     (stat_next[1])
  );

  fqs_bank u_bank2 (
    .clk           (clk),
    .rst_n         (unit_rst_n[RESET_BANK + 2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (bank_scan_out[2]),
    .in_valid      (in_valid[2]),
    .in_entry      (in_entry[2]),
    .in_credit     (in_credit[2]),
    .out_valid     (out_valid[2]),
    .out_entry     (out_entry[2]),
    .out_credit    (out_credit[2]),
    .cfg_shift     (cfg_shift),
    .clear_start   (clear_start),
    .adv_valid     (adv_valid),
    .adv_bucket    (adv_bucket),
    .stat_clearing (stat_clearing[2]),
    .stat_inflight (stat_inflight[2]),
    .stat_busy     (stat_busy[2]),
    .stat_held     (stat_held[2]),
    .stat_current  (stat_current[2]),
    .stat_far_due  (stat_far_due[2]),
    .stat_empty    (stat_empty[2]),
    .stat_next     (stat_next[2])
  );

  fqs_bank u_bank3 (
    .clk           (clk),
    .rst_n         (unit_rst_n[RESET_BANK + 3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (bank_scan_out[3]),
    .in_valid      (in_valid[3]),
    .in_entry      (in_entry[3]),
    .in_credit     (in_credit[3]),
    .out_valid     (out_valid[3]),
    .out_entry     (out_entry[3]),
    .out_credit    (out_credit[3]),
    .cfg_shift     (cfg_shift),
    .clear_start   (clear_start),
    .adv_valid     (adv_valid),
    .adv_bucket    (adv_bucket),
    .stat_clearing (stat_clearing[3]),
    .stat_inflight (stat_inflight[3]),
    .stat_busy     (stat_busy[3]),
    .stat_held     (stat_held[3]),
    .stat_current  (stat_current[3]),
    .stat_far_due  (stat_far_due[3]),
    .stat_empty    (stat_empty[3]),
    .stat_next     (stat_next[3])
  );

  fqs_bank u_bank4 (
    .clk           (clk),
    .rst_n         (unit_rst_n[RESET_BANK + 4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[9:8]),
    .scan_out      (bank_scan_out[4]),
    .in_valid      (in_valid[4]),
    .in_entry      (in_entry[4]),
    .in_credit     (in_credit[4]),
    .out_valid     (out_valid[4]),
    .out_entry     (out_entry[4]),
    .out_credit    (out_credit[4]),
    .cfg_shift     (cfg_shift),
    .clear_start   (clear_start),
    .adv_valid     (adv_valid),
    .adv_bucket    (adv_bucket),
    .stat_clearing (stat_clearing[4]),
    .stat_inflight (stat_inflight[4]),
    .stat_busy     (stat_busy[4]),
    .stat_held     (stat_held[4]),
    .stat_current  (stat_current[4]),
    .stat_far_due  (stat_far_due[4]),
    .stat_empty    (stat_empty[4]),
    .stat_next     (stat_next[4])
  );

  fqs_bank u_bank5 (
    .clk           (clk),
    .rst_n         (unit_rst_n[RESET_BANK + 5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:10]),
    .scan_out      (bank_scan_out[5]),
    .in_valid      (in_valid[5]),
    .in_entry      (in_entry[5]),
    .in_credit     (in_credit[5]),
    .out_valid     (out_valid[5]),
    .out_entry     (out_entry[5]),
    .out_credit    (out_credit[5]),
    .cfg_shift     (cfg_shift),
    .clear_start   (clear_start),
    .adv_valid     (adv_valid),
    .adv_bucket    (adv_bucket),
    .stat_clearing (stat_clearing[5]),
    .stat_inflight (stat_inflight[5]),
    .stat_busy     (stat_busy[5]),
    .stat_held     (stat_held[5]),
    .stat_current  (stat_current[5]),
    .stat_far_due  (stat_far_due[5]),
    .stat_empty    (stat_empty[5]),
    .stat_next     (stat_next[5])
  );

  fqs_bank u_bank6 (
    .clk           (clk),
    .rst_n         (unit_rst_n[RESET_BANK + 6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[13:12]),
    .scan_out      (bank_scan_out[6]),
    .in_valid      (in_valid[6]),
    .in_entry      (in_entry[6]),
    .in_credit     (in_credit[6]),
    .out_valid     (out_valid[6]),
    .out_entry     (out_entry[6]),
    .out_credit    (out_credit[6]),
    .cfg_shift     (cfg_shift),
    .clear_start   (clear_start),
    .adv_valid     (adv_valid),
    .adv_bucket    (adv_bucket),
    .stat_clearing (stat_clearing[6]),
    .stat_inflight (stat_inflight[6]),
    .stat_busy     (stat_busy[6]),
    .stat_held     (stat_held[6]),
    .stat_current  (stat_current[6]),
    .stat_far_due  (stat_far_due[6]),
    .stat_empty    (stat_empty[6]),
    .stat_next     (stat_next[6])
  );

  fqs_bank u_bank7 (
    .clk           (clk),
    .rst_n         (unit_rst_n[RESET_BANK + 7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:14]),
    .scan_out      (bank_scan_out[7]),
    .in_valid      (in_valid[7]),
    .in_entry      (in_entry[7]),
    .in_credit     (in_credit[7]),
    .out_valid     (out_valid[7]),
    .out_entry     (out_entry[7]),
    .out_credit    (out_credit[7]),
    .cfg_shift     (cfg_shift),
    .clear_start   (clear_start),
    .adv_valid     (adv_valid),
    .adv_bucket    (adv_bucket),
    .stat_clearing (stat_clearing[7]),
    .stat_inflight (stat_inflight[7]),
    .stat_busy     (stat_busy[7]),
    .stat_held     (stat_held[7]),
    .stat_current  (stat_current[7]),
    .stat_far_due  (stat_far_due[7]),
    .stat_empty    (stat_empty[7]),
    .stat_next     (stat_next[7])
  );

  // east ports
  fqs_merge u_merge (
    .clk        (clk),
    .rst_n      (unit_rst_n[RESET_MERGE]),
    .scan_en    (scan_en),
    .out_valid  (out_valid),
    .out_entry  (out_entry),
    .out_credit (out_credit),
    .lane_ready (lane_ready),
    .lane_load  (lane_load),
    .lane_word  (lane_word),
    .busy       (merge_busy)
  );

  for (genvar j = 0; j < 4; j++) begin : g_dispatch
    fqs_dispatch u_dispatch (
      .clk         (clk),
      .rst_n       (unit_rst_n[RESET_DISPATCH + j]),
      .scan_en     (scan_en),
      .live        (live),
      .disp_credit (disp_credit[j]),
      .load        (lane_load[j]),
      .word        (lane_word[j]),
      .ready       (lane_ready[j]),
      .disp_valid  (valid_raw[j]),
      .disp_data   (disp_data[64*j +: 64])
    );
  end

  assign disp_valid = valid_raw & {4{port_enable}};
  assign disp_live = live && port_enable;

  // barrier and bucket advance
  fqs_advance u_advance (
    .clk             (clk),
    .rst_n           (unit_rst_n[RESET_ADVANCE]),
    .stat_clearing   (stat_clearing),
    .stat_inflight   (stat_inflight),
    .stat_busy       (stat_busy),
    .stat_held       (stat_held),
    .stat_current    (stat_current),
    .stat_far_due    (stat_far_due),
    .stat_empty      (stat_empty),
    .act_valid       (act_valid),
    .lane_request    (head_request),
    .lane_bank       (head_bank),
    .lane_work       (lane_work),
    .lanes_stopped   (lanes_stopped),
    .config_clearing (config_clearing),
    .bank_waiting    (bank_waiting),
    .merge_busy      (merge_busy || valid_raw != 4'd0),
    .bar_ack         (bar_ack),
    .bar_bucket      (bar_bucket),
    .start_valid     (start_valid),
    .start_bucket    (start_bucket),
    .start_done      (start_done),
    .live            (live),
    .live_next       (live_next),
    .drained         (drained),
    .empty           (empty),
    .banks_clearing  (banks_clearing),
    .bar_req         (bar_req_raw),
    .bar_empty       (bar_empty_raw),
    .adv_valid       (adv_valid),
    .adv_bucket      (adv_bucket)
  );

  // Lowest bucket held, one compare per stage. These registers stay outside
  // the advance controller so that each stage is placed between the banks it
  // compares rather than at the spine centre. The controller delays bar_req
  // and bar_empty to match the four stages.
  always_ff @(posedge clk) begin
    if (!unit_rst_n[RESET_ADVANCE]) begin
      next_pair_q <= {4{32'hffff_ffff}};
      next_half_q <= {2{32'hffff_ffff}};
      next_lowest_q <= 32'hffff_ffff;
      bar_next <= 32'hffff_ffff;
    end else begin
      for (int k = 0; k < 4; k++) begin
        next_pair_q[k] <= (stat_next[2*k] < stat_next[2*k+1]) ? stat_next[2*k] : stat_next[2*k+1];
      end
      for (int k = 0; k < 2; k++) begin
        next_half_q[k] <= (next_pair_q[2*k] < next_pair_q[2*k+1]) ? next_pair_q[2*k] : next_pair_q[2*k+1];
      end
      next_lowest_q <= (next_half_q[0] < next_half_q[1]) ? next_half_q[0] : next_half_q[1];
      bar_next <= next_lowest_q;
    end
  end

  assign bar_req = bar_req_raw && port_enable;
  assign bar_empty = bar_empty_raw && port_enable;
  assign scan_out = '0;

endmodule
