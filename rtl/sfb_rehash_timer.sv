module sfb_rehash_timer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        enable,
  input  logic        ready,
  input  logic [31:0] cycles,
  output logic        request
);

  logic [15:0] low;
  logic [15:0] high;
  logic        low_full;
  logic        at_last;

  // {high, low} holds the count plus one, so the count is at REHASH_CYCLES - 1
  // when it equals REHASH_CYCLES and no decrement is needed
  assign at_last = high == cycles[31:16] && low == cycles[15:0];

  // split count with a registered carry
  always_ff @(posedge clk) begin
    if (!reset_n || !enable || (ready && at_last)) begin
      low <= 16'd1;
      high <= '0;
      low_full <= 1'b0;
    end else if (ready) begin
      low <= low + 16'd1;
      low_full <= low == 16'hFFFE;
      high <= high + {15'd0, low_full};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      request <= 1'b0;
    else
      request <= enable && ready && at_last;
  end

endmodule
