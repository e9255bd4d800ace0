module sfb_decide #(
  parameter int LEVELS = 4
) (
  input  logic                         clk,
  input  logic                         reset_q,
  input  logic                         p2_enqueue,
  input  logic                         p2_dequeue,
  input  logic                         p2_ecn,
  input  logic                         p2_generation,
  input  logic [1:0][LEVELS-1:0][15:0] bin_p,
  input  logic [1:0][LEVELS-1:0]       bin_empty,
  input  logic [15:0]                  draw,
  input  logic [15:0]                  tokens,
  output logic                         take,
  output logic                         vd_valid,
  output logic                         vd_mark,
  output logic                         vd_drop,
  output logic                         vd_generation,
  output logic                         st_enqueue,
  output logic                         st_dequeue,
  output logic                         st_pass,
  output logic                         st_mark,
  output logic                         st_drop_prob,
  output logic                         st_drop_penalty,
  output logic                         st_underflow
);

  localparam int ROW_SPLIT = (LEVELS + 1) / 2;

  // minimum by parallel compares, one level of comparators instead of a chain
  function automatic logic [15:0] row_minimum(input logic [LEVELS-1:0][15:0] values, input int first, input int last);
    logic [15:0] result;
    logic        smallest;
    result = '0;
    for (int i = first; i <= last; i++) begin
      smallest = 1'b1;
      for (int j = first; j <= last; j++) begin
        if (j < i) begin
          smallest &= values[i] < values[j];
        end
        if (j > i) begin
          smallest &= values[i] <= values[j];
        end
      end
      result |= smallest ? values[i] : 16'h0000;
    end
    return result;
  endfunction

  logic [6:3]              stage_enqueue;
  logic [6:3]              stage_dequeue;
  logic [6:3]              stage_ecn;
  logic [6:3]              stage_generation;
  logic [LEVELS-1:0][15:0] level_p;
  logic                    underflow;

  logic                    p7_enqueue;
  logic                    p7_dequeue;
  logic                    p7_ecn;
  logic                    p7_generation;
  logic                    p7_underflow;
  logic [15:0]             p7_row0;
  logic [15:0]             p7_row1;

  logic                    penalty;
  logic                    chance;
  logic                    has_token;
  logic                    drop_penalty;
  logic                    probabilistic;
  logic                    pass;

  // p3 to p6 event tags
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      stage_enqueue <= '0;
      stage_dequeue <= '0;
      stage_generation <= '0;
    end else begin
      stage_enqueue <= {stage_enqueue[5:3], p2_enqueue};
      stage_dequeue <= {stage_dequeue[5:3], p2_dequeue};
      stage_generation <= {stage_generation[5:3], p2_generation};
    end
  end

  always_ff @(posedge clk) begin
    stage_ecn <= {stage_ecn[5:3], p2_ecn};
  end

  // p7 partial minimums, the generation tag naming the set that was active at hashing
  assign level_p = stage_generation[6] ? bin_p[1] : bin_p[0];
  assign underflow = stage_dequeue[6] & |(stage_generation[6] ? bin_empty[1] : bin_empty[0]);

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      p7_enqueue <= 1'b0;
      p7_dequeue <= 1'b0;
      p7_generation <= 1'b0;
    end else begin
      p7_enqueue <= stage_enqueue[6];
      p7_dequeue <= stage_dequeue[6];
      p7_generation <= stage_generation[6];
    end
  end

  always_ff @(posedge clk) begin
    p7_ecn <= stage_ecn[6];
    p7_underflow <= underflow;
    p7_row0 <= row_minimum(level_p, 0, ROW_SPLIT - 1);
    p7_row1 <= row_minimum(level_p, ROW_SPLIT, LEVELS - 1);
  end

  // p8 verdict
  // pmin is not formed, the penalty test and the draw compare use both partial minimums
  assign penalty = p7_row0 == 16'hFFFF && p7_row1 == 16'hFFFF;
  assign chance = draw < p7_row0 && draw < p7_row1;
  assign has_token = tokens != 16'd0;
  assign take = p7_enqueue & penalty & has_token;
  assign drop_penalty = p7_enqueue & penalty & !has_token;
  assign probabilistic = p7_enqueue & !penalty & chance;
  assign pass = p7_enqueue & !drop_penalty & !probabilistic;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      vd_valid <= 1'b0;
      vd_mark <= 1'b0;
      vd_drop <= 1'b0;
      vd_generation <= 1'b0;
      st_enqueue <= 1'b0;
      st_dequeue <= 1'b0;
      st_pass <= 1'b0;
      st_mark <= 1'b0;
      st_drop_prob <= 1'b0;
      st_drop_penalty <= 1'b0;
      st_underflow <= 1'b0;
    end else begin
      vd_valid <= p7_enqueue | p7_dequeue;
      vd_mark <= probabilistic & p7_ecn;
      vd_drop <= (probabilistic & !p7_ecn) | drop_penalty;
      vd_generation <= p7_generation;
      st_enqueue <= p7_enqueue;
      st_dequeue <= p7_dequeue;
      st_pass <= pass;
      st_mark <= probabilistic & p7_ecn;
      st_drop_prob <= probabilistic & !p7_ecn;
      st_drop_penalty <= drop_penalty;
      st_underflow <= p7_underflow;
    end
  end

endmodule
