module sfb_stats (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [31:0] strobe,
  input  logic [31:0] clear,
  input  logic [4:0]  select,
  output logic [31:0] read_data
);

  logic [31:0] counter_value [32];
  logic [4:0]  read_select;
  logic [31:0] group_value [4];
  logic [1:0]  group_select;

  for (genvar i = 0; i < 32; i++) begin : g_counter
    sfb_stat_counter u_counter (
      .clk     (clk),
      .reset_n (reset_n),
      .count   (strobe[i]),
      .clear   (clear[i]),
      .value   (counter_value[i])
    );
  end

  // three-stage read mux
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_select <= '0;
      for (int g = 0; g < 4; g++) begin
        group_value[g] <= '0;
      end
      group_select <= '0;
      read_data <= '0;
    end else begin
      read_select <= select;
      for (int g = 0; g < 4; g++) begin
        group_value[g] <= counter_value[{g[1:0], read_select[2:0]}];
      end
      group_select <= read_select[4:3];
      read_data <= group_value[group_select];
    end
  end

endmodule
