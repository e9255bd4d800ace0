module sfb_bucket (
  input  logic        clk,
  input  logic        reset_q,
  input  logic        ready,
  input  logic [15:0] bucket_interval,
  input  logic [15:0] bucket_depth,
  input  logic        take,
  output logic [15:0] tokens
);

  logic [15:0] interval_count;
  logic        add;
  logic [16:0] raised;
  logic [15:0] lowered;
  logic [15:0] hold_level;
  logic [15:0] raise_level;
  logic [15:0] lower_level;

  // refill
  assign add = interval_count >= bucket_interval;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      interval_count <= '0;
    end else if (ready) begin
      if (add) begin
        interval_count <= '0;
      end else begin
        interval_count <= interval_count + 16'd1;
      end
    end
  end

  // token level
  // the outcomes are clamped to the depth ahead of the late take, which only selects among them
  // a take comes only with a token in the bucket, so the lowered level cannot wrap
  assign raised = {1'b0, tokens} + 17'd1;
  assign lowered = tokens - 16'd1;
  assign hold_level = tokens > bucket_depth ? bucket_depth : tokens;
  assign raise_level = raised > {1'b0, bucket_depth} ? bucket_depth : raised[15:0];
  assign lower_level = lowered > bucket_depth ? bucket_depth : lowered;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      tokens <= 16'd16;
    end else if (ready) begin
      if (add == take) begin
        tokens <= hold_level;
      end else if (add) begin
        tokens <= raise_level;
      end else begin
        tokens <= lower_level;
      end
    end
  end

endmodule
