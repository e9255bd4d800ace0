module sfb_draw (
  input  logic        clk,
  input  logic        reset_q,
  input  logic        ready,
  input  logic        draw_load,
  input  logic [15:0] seed,
  output logic [15:0] draw
);

  localparam logic [15:0] SEED_RESET = 16'hACE1;
  localparam logic [31:0] TAPS = 32'h8020_0003;

  logic [31:0] state;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      state <= {SEED_RESET, ~SEED_RESET};
    end else if (draw_load) begin
      state <= {seed, ~seed};
    end else if (ready) begin
      state <= (state >> 1) ^ (state[0] ? TAPS : 32'h0000_0000);
    end
  end

  assign draw = state[15:0];

endmodule
