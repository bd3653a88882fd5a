module fqs_xbar_column (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0][58:0] spine_entry,
  input  logic [1:0]       spine_valid,
  output logic [1:0]       in_valid,
  output logic [1:0][58:0] in_entry
);

  for (genvar j = 0; j < 2; j++) begin : g_bank
    logic        column_clk;
    logic [58:0] entry_q;

    fqs_clock_gate u_gate (
      .clk         (clk),
      .enable      (spine_valid[j] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      entry_q <= spine_entry[j];
    end

    assign in_entry[j] = entry_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_valid[j] <= 1'b0;
      end else begin
        in_valid[j] <= spine_valid[j];
      end
    end
  end

endmodule
