module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  // The word read is left free. The proof ties the two designs' words
  // together, so that both read one memory. It is driven through a gate
  // because a hierarchical reference to an undriven net gets a net of its own.
  logic [63:0] free_word;
  logic [63:0] fetched;

  assign fetched = ~free_word;

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= fetched;
    end
  end

  // what a write does to the memory, compared between the designs
  logic       written;
  logic [6:0] written_address;
  logic [63:0] written_mask;
  logic [63:0] written_data;

  assign written = wen_in;
  assign written_address = wen_in ? waddr_in : 7'd0;
  assign written_mask = wen_in ? wmask_in : 64'd0;
  assign written_data = wen_in ? (wdata_in & wmask_in) : 64'd0;

endmodule
