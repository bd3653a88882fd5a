module ring_idle_wrap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic [4:0]  cfg_shift,
  input  logic [31:0] current_bucket,
  input  logic [31:0] bucket_limit,
  input  logic [7:0]  slot_select,
  input  logic [7:0]  slot_from,
  input  logic        take_retire,
  input  logic        take_recirc,
  input  logic        push_near,
  input  logic        push_far,
  input  logic [2:0]  push_slot,
  input  logic [58:0] push_entry,
  input  logic [31:0] push_bucket,
  input  logic [2:0]  other_slot,
  input  logic [58:0] other_entry,
  input  logic [31:0] other_bucket,
  input  logic        recirc_in_s1,
  output logic        retire_ready,
  output logic [58:0] retire_entry,
  output logic        recirc_valid,
  output logic [58:0] recirc_entry,
  output logic [31:0] recirc_bucket,
  output logic [7:0]  ring_full,
  output logic [7:0]  ring_almost_full,
  output logic [7:0]  ring_nonempty,
  output logic        pass_active,
  output logic        far_has,
  output logic [31:0] far_min
);

  // The second design takes other push fields whenever neither push is made.
  logic        push;
  logic [2:0]  slot;
  logic [58:0] entry;
  logic [31:0] bucket;

  assign push = push_near | push_far;

`ifdef OTHER_FIELDS
  assign slot = push ? push_slot : other_slot;
  assign entry = push ? push_entry : other_entry;
  assign bucket = push ? push_bucket : other_bucket;
`else
  assign slot = push ? push_slot : push_slot;
  assign entry = push ? push_entry : push_entry;
  assign bucket = push ? push_bucket : push_bucket;
`endif

  // the bank's head-buffer depth
  fqs_ring_ctrl #(
    .HEAD_DEPTH (6)
  ) u (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .flush            (flush),
    .cfg_shift        (cfg_shift),
    .current_bucket   (current_bucket),
    .bucket_limit     (bucket_limit),
    .slot_select      (slot_select),
    .slot_from        (slot_from),
    .take_retire      (take_retire),
    .retire_ready     (retire_ready),
    .retire_entry     (retire_entry),
    .take_recirc      (take_recirc),
    .recirc_valid     (recirc_valid),
    .recirc_entry     (recirc_entry),
    .recirc_bucket    (recirc_bucket),
    .ring_full        (ring_full),
    .ring_almost_full (ring_almost_full),
    .ring_nonempty    (ring_nonempty),
    .push_near        (push_near),
    .push_far         (push_far),
    .push_slot        (slot),
    .push_entry       (entry),
    .push_bucket      (bucket),
    .recirc_in_s1     (recirc_in_s1),
    .pass_active      (pass_active),
    .far_has          (far_has),
    .far_min          (far_min)
  );

endmodule
