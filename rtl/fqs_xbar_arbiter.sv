module fqs_xbar_arbiter #(
  parameter int IN_DEPTH = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [7:0]      lane_request,
  input  logic [7:0][2:0] lane_bank,
  input  logic [7:0][58:0] lane_entry,
  output logic [7:0]      lane_grant,
  input  logic [7:0]      bank_credit,
  output logic [7:0][58:0] spine_entry,
  output logic [7:0]      spine_valid,
  output logic [7:0]      bank_waiting
);

  logic [7:0][7:0] request;
  logic [7:0][7:0] grant;
  logic [7:0][3:0] credit_q;
  logic [7:0][2:0] pointer_q;

  // per bank round robin over the lanes whose head targets it
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [7:0] upper;
    logic [7:0] pick_upper;
    logic [7:0] pick_any;
    logic [7:0] pick;
    logic [2:0] winner;
    logic       granted;
    logic [58:0] selected;
    logic        bank_clk;
    logic [58:0] entry_q;

    for (genvar i = 0; i < 8; i++) begin : g_request
      assign request[b][i] = lane_request[i] && lane_bank[i] == 3'(b);
    end

    assign upper = request[b] & (8'hff << pointer_q[b]);
    assign pick_upper = upper & (~upper + 8'd1);
    assign pick_any = request[b] & (~request[b] + 8'd1);
    assign pick = (upper != 8'd0) ? pick_upper : pick_any;
    assign grant[b] = (credit_q[b] != 4'd0) ? pick : 8'd0;
    assign granted = grant[b] != 8'd0;

    always_comb begin
      winner = 3'd0;
      for (int i = 0; i < 8; i++) begin
        if (pick[i]) begin
          winner = 3'(i);
        end
      end
    end

    // credits towards the bank input
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q[b] <= 4'(IN_DEPTH);
        pointer_q[b] <= 3'd0;
        spine_valid[b] <= 1'b0;
      end else begin
        credit_q[b] <= credit_q[b] + {3'd0, bank_credit[b]} - {3'd0, granted};
        if (granted) begin
          pointer_q[b] <= winner + 3'd1;
        end
        spine_valid[b] <= granted;
      end
    end

    // The granted entry is selected here and registered per bank, so that only
    // registered entries run along the spine to their column.
    always_comb begin
      selected = '0;
      for (int i = 0; i < 8; i++) begin
        selected = selected | (lane_entry[i] & {59{grant[b][i]}});
      end
    end

    fqs_clock_gate u_gate (
      .clk         (clk),
      .enable      (granted || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      entry_q <= selected;
    end

    assign spine_entry[b] = entry_q;

    assign bank_waiting[b] = credit_q[b] != 4'(IN_DEPTH);

    // checks start once a reset has been seen, since flops power up at random
    bit checks_on = 1'b0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        checks_on <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (checks_on && rst_n) begin
        assert (credit_q[b] <= 4'(IN_DEPTH));
      end
    end
  end

  // lane grants back to the ingress heads
  for (genvar i = 0; i < 8; i++) begin : g_lane
    logic [7:0] column;

    for (genvar b = 0; b < 8; b++) begin : g_column
      assign column[b] = grant[b][i];
    end

    assign lane_grant[i] = column != 8'd0;
  end

endmodule
