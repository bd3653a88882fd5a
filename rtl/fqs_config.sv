module fqs_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        live_next,
  input  logic        config_accept,
  input  logic [3:0]  accept_op,
  input  logic        head_config,
  input  logic [3:0]  head_op,
  input  logic [31:0] head_value,
  input  logic        drained,
  input  logic        empty,
  input  logic        banks_clearing,
  input  logic        start_done,
  output logic        open_next,
  output logic        config_pop,
  output logic        stopped,
  output logic        clearing,
  output logic [4:0]  cfg_shift,
  output logic        clear_start,
  output logic        start_valid,
  output logic [31:0] start_bucket
);

  localparam logic [3:0] OP_SHIFT = 4'd0;
  localparam logic [3:0] OP_START = 4'd1;
  localparam logic [3:0] OP_CLEAR = 4'd2;

  // Banks raise stat_clearing a few cycles after clear_start, so it is not
  // read until this many cycles have passed. The count includes the extra
  // register of banks_clearing in the advance controller.
  localparam logic [2:0] CLEAR_SETTLE = 3'd6;

  // empty and drained reach this unit through the advance controller's
  // gathering register and one more register that needs two cycles in a
  // row, so they show an activation accepted in cycle t from cycle t+3 on.
  // A word taken in cycle t enters WAIT in cycle t+1; ops 0 to 2 are judged
  // from cycle t+3, when the status covers every activation accepted in or
  // before cycle t.
  localparam logic [1:0] JUDGE_DELAY = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    CLEAR
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic [2:0]  settle_q;
  logic [1:0]  judge_q;
  logic        judged;
  logic        shift_load;
  logic        clear_fire;
  logic        start_request;
  logic        clear_pending_q;

  assign judged = judge_q == 2'd0;

  always_comb begin
    state_next = state_q;
    config_pop = 1'b0;
    start_request = 1'b0;
    shift_load = 1'b0;
    clear_fire = 1'b0;
    case (state_q)
      IDLE: begin
        if (config_accept) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (head_config) begin
          case (head_op)
            OP_SHIFT: begin
              if (judged && empty) begin
                shift_load = 1'b1;
                config_pop = 1'b1;
                state_next = IDLE;
              end
            end
            OP_START: begin
              if (start_done) begin
                config_pop = 1'b1;
                state_next = IDLE;
              end else if (judged && empty) begin
                start_request = 1'b1;
              end
            end
            OP_CLEAR: begin
              if (judged && drained) begin
                clear_fire = 1'b1;
                config_pop = 1'b1;
                state_next = CLEAR;
              end
            end
            default: begin
              config_pop = 1'b1;
              state_next = IDLE;
            end
          endcase
        end
      end
      default: begin
        if (settle_q == 3'd0 && !banks_clearing) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  assign open_next = live_next && state_next == IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      settle_q <= 3'd0;
      judge_q <= 2'd0;
      cfg_shift <= 5'd0;
      clear_start <= 1'b0;
      start_valid <= 1'b0;
    end else begin
      state_q <= state_next;
      if (clear_fire) begin
        settle_q <= CLEAR_SETTLE;
      end else if (settle_q != 3'd0) begin
        settle_q <= settle_q - 3'd1;
      end
      if (config_accept) begin
        judge_q <= JUDGE_DELAY;
      end else if (judge_q != 2'd0) begin
        judge_q <= judge_q - 2'd1;
      end
      if (shift_load) begin
        cfg_shift <= head_value[4:0];
      end
      clear_start <= clear_fire;
      start_valid <= start_request;
    end
  end

  // the start bucket is registered with its request, since the advance
  // controller that takes it sits at the spine centre
  always_ff @(posedge clk) begin
    if (start_request) begin
      start_bucket <= head_value;
    end
  end

  // a clear holds bar_req low from the cycle after its word is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending_q <= 1'b0;
    end else if (config_accept && accept_op == OP_CLEAR) begin
      clear_pending_q <= 1'b1;
    end else if (clear_fire) begin
      clear_pending_q <= 1'b0;
    end
  end

  assign stopped = state_q != IDLE;
  assign clearing = clear_pending_q || state_q == CLEAR;

endmodule
