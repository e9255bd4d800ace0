module sfb_stat_counter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        count,
  input  logic        clear,
  output logic [31:0] value
);

  logic [15:0] low;
  logic [15:0] high;
  logic        low_full;

  // the carry into the high half is a flag kept beside the low half, so no
  // path crosses all 32 bits and the count stays exact in every cycle
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      low <= '0;
      high <= '0;
      low_full <= 1'b0;
    end else if (count) begin
      low <= low + 16'd1;
      low_full <= low == 16'hFFFE;
      high <= high + {15'd0, low_full};
    end
  end

  assign value = {high, low};

endmodule
