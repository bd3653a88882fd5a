module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

`ifdef ONE_STEP
  // A one-step proof loads every register on each step and compares the
  // enables instead, so the gate passes the clock through.
  assign GCLK = CLK;
`else
  logic open;

  always_latch begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end

  assign GCLK = CLK & open;
`endif

endmodule
