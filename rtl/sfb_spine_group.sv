module sfb_spine_group (
  input  logic        clk,
  input  logic        reset_n,

  // event and control side
  input  logic        ev_valid,
  input  logic        ev_dequeue,
  input  logic        ev_ecn,
  input  logic        ev_generation,
  input  logic [63:0] ev_signature,
  input  logic        rehash_request,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,

  // verdict and control side
  output logic        vd_valid,
  output logic        vd_mark,
  output logic        vd_drop,
  output logic        vd_generation,
  output logic        vd_ready,
  output logic [7:0]  stat_strobe,
  output logic        rehash_busy,
  output logic [15:0] cfg_rdata,

  // partition
  output logic        part_reset_n,
  output logic        part_ev_valid,
  output logic        part_ev_dequeue,
  output logic        part_ev_ecn,
  output logic        part_ev_generation,
  output logic [63:0] part_ev_signature,
  output logic        part_rehash_request,
  output logic        part_cfg_valid,
  output logic        part_cfg_write,
  output logic [7:0]  part_cfg_addr,
  output logic [15:0] part_cfg_wdata,
  input  logic        part_vd_valid,
  input  logic        part_vd_mark,
  input  logic        part_vd_drop,
  input  logic        part_vd_generation,
  input  logic        part_vd_ready,
  input  logic        part_st_enqueue,
  input  logic        part_st_dequeue,
  input  logic        part_st_pass,
  input  logic        part_st_mark,
  input  logic        part_st_drop_prob,
  input  logic        part_st_drop_penalty,
  input  logic        part_st_underflow,
  input  logic        part_st_swap,
  input  logic        part_rehash_busy,
  input  logic [15:0] part_cfg_rdata
);

  // partition reset station
  always_ff @(posedge clk) begin
    if (!reset_n)
      part_reset_n <= 1'b0;
    else
      part_reset_n <= 1'b1;
  end

  // outbound station T2
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      part_ev_valid <= 1'b0;
      part_ev_dequeue <= 1'b0;
      part_ev_ecn <= 1'b0;
      part_ev_generation <= 1'b0;
      part_ev_signature <= '0;
      part_rehash_request <= 1'b0;
      part_cfg_valid <= 1'b0;
      part_cfg_write <= 1'b0;
      part_cfg_addr <= '0;
      part_cfg_wdata <= '0;
    end else begin
      part_ev_valid <= ev_valid;
      part_ev_dequeue <= ev_dequeue;
      part_ev_ecn <= ev_ecn;
      part_ev_generation <= ev_generation;
      part_ev_signature <= ev_signature;
      part_rehash_request <= rehash_request;
      part_cfg_valid <= cfg_valid;
      part_cfg_write <= cfg_write;
      part_cfg_addr <= cfg_addr;
      part_cfg_wdata <= cfg_wdata;
    end
  end

  // inbound station T3
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      vd_valid <= 1'b0;
      vd_mark <= 1'b0;
      vd_drop <= 1'b0;
      vd_generation <= 1'b0;
      vd_ready <= 1'b0;
      stat_strobe <= '0;
      rehash_busy <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      vd_valid <= part_vd_valid;
      vd_mark <= part_vd_mark;
      vd_drop <= part_vd_drop;
      vd_generation <= part_vd_generation;
      vd_ready <= part_vd_ready;
      stat_strobe[0] <= part_st_enqueue;
      stat_strobe[1] <= part_st_dequeue;
      stat_strobe[2] <= part_st_pass;
      stat_strobe[3] <= part_st_mark;
      stat_strobe[4] <= part_st_drop_prob;
      stat_strobe[5] <= part_st_drop_penalty;
      stat_strobe[6] <= part_st_underflow;
      stat_strobe[7] <= part_st_swap;
      rehash_busy <= part_rehash_busy;
      cfg_rdata <= part_cfg_rdata;
    end
  end

endmodule
