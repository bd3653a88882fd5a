module fqs_bank_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reserve,
  input  logic        retire_valid,
  input  logic        dispatch,
  input  logic [58:0] retire_entry,
  input  logic        out_credit,
  output logic        credit_available,
  output logic        out_valid,
  output logic [58:0] out_entry
);

  localparam logic [2:0] OutDepth = 3'd4;

  logic [2:0] credits;
  logic [2:0] credits_returned;
  logic [2:0] credits_next;
  logic       refund;
  logic       entry_clk;

  // A retire takes its credit in S0. A stale one gives it back in S1.
  // Both arrive late, so they only select among prepared sums.
  assign refund = retire_valid & ~dispatch;
  assign credits_returned = credits + 3'(out_credit);

  always_comb begin
    if (refund && !reserve) begin
      credits_next = credits_returned + 3'd1;
    end else if (reserve && !refund) begin
      credits_next = credits_returned - 3'd1;
    end else begin
      credits_next = credits_returned;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= OutDepth;
      credit_available <= 1'b1;
    end else begin
      credits <= credits_next;
      credit_available <= (credits_next != 3'd0);
    end
  end

  // output register
  // The gate opens on every retire, stale ones too, since dispatch comes from the read data and is
  // too late for a clock gate's enable. The entry is read only while out_valid is high.
  fqs_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (retire_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (!rst_n) begin
      out_entry <= '0;
    end else begin
      out_entry <= retire_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= dispatch;
    end
  end

  // checks start once a reset has been seen, since flops power up at random
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(reserve && credits == 3'd0));
      assert (credits <= OutDepth);
    end
  end

endmodule
