module formal_clock (
  input  clk,
  output first
);

  // low in the first step, toggling in every step after it
  reg started = 1'b0;
  reg previous_clk = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    previous_clk <= clk;
  end

  always @* begin
    if (!started) begin
      assume (!clk);
    end else begin
      assume (clk != previous_clk);
    end
  end

  assign first = !started;

endmodule
