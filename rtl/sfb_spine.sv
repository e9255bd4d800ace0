module sfb_spine (
  input  logic         clk,
  input  logic         reset_n,

  // event and verdict ports
  input  logic [3:0]   ev_valid,
  input  logic [3:0]   ev_dequeue,
  input  logic [3:0]   ev_ecn,
  input  logic [3:0]   ev_generation,
  input  logic [255:0] ev_signature,
  output logic [3:0]   vd_valid,
  output logic [3:0]   vd_mark,
  output logic [3:0]   vd_drop,
  output logic [3:0]   vd_generation,
  output logic         vd_ready,

  // control side
  input  logic         rehash_request,
  input  logic [3:0]   cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [15:0]  cfg_wdata,
  output logic [63:0]  cfg_rdata,
  output logic [31:0]  stat_strobe,
  output logic [3:0]   rehash_busy,

  // partitions
  output logic [3:0]   part_reset_n,
  output logic [3:0]   part_ev_valid,
  output logic [3:0]   part_ev_dequeue,
  output logic [3:0]   part_ev_ecn,
  output logic [3:0]   part_ev_generation,
  output logic [255:0] part_ev_signature,
  output logic [3:0]   part_rehash_request,
  output logic [3:0]   part_cfg_valid,
  output logic [3:0]   part_cfg_write,
  output logic [31:0]  part_cfg_addr,
  output logic [63:0]  part_cfg_wdata,
  input  logic [3:0]   part_vd_valid,
  input  logic [3:0]   part_vd_mark,
  input  logic [3:0]   part_vd_drop,
  input  logic [3:0]   part_vd_generation,
  input  logic [3:0]   part_vd_ready,
  input  logic [3:0]   part_st_enqueue,
  input  logic [3:0]   part_st_dequeue,
  input  logic [3:0]   part_st_pass,
  input  logic [3:0]   part_st_mark,
  input  logic [3:0]   part_st_drop_prob,
  input  logic [3:0]   part_st_drop_penalty,
  input  logic [3:0]   part_st_underflow,
  input  logic [3:0]   part_st_swap,
  input  logic [3:0]   part_rehash_busy,
  input  logic [63:0]  part_cfg_rdata
);

  logic [3:0]   event_valid;
  logic [3:0]   event_dequeue;
  logic [3:0]   event_ecn;
  logic [3:0]   event_generation;
  logic [255:0] event_signature;
  logic [3:0]   verdict_valid;
  logic [3:0]   verdict_mark;
  logic [3:0]   verdict_drop;
  logic [3:0]   verdict_generation;
  logic [3:0]   verdict_ready;

  // event port register T1
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_valid <= '0;
      event_dequeue <= '0;
      event_ecn <= '0;
      event_generation <= '0;
      event_signature <= '0;
    end else begin
      event_valid <= ev_valid & {4{vd_ready}};
      event_dequeue <= ev_dequeue;
      event_ecn <= ev_ecn;
      event_generation <= ev_generation;
      event_signature <= ev_signature;
    end
  end

  // stations T2 and T3 beside each partition
  for (genvar g = 0; g < 4; g++) begin : g_group
    sfb_spine_group u_group (
      .clk                  (clk),
      .reset_n              (reset_n),
      .ev_valid             (event_valid[g]),
      .ev_dequeue           (event_dequeue[g]),
      .ev_ecn               (event_ecn[g]),
      .ev_generation        (event_generation[g]),
      .ev_signature         (event_signature[64*g +: 64]),
      .rehash_request       (rehash_request),
      .cfg_valid            (cfg_valid[g]),
      .cfg_write            (cfg_write),
      .cfg_addr             (cfg_addr),
      .cfg_wdata            (cfg_wdata),
      .vd_valid             (verdict_valid[g]),
      .vd_mark              (verdict_mark[g]),
      .vd_drop              (verdict_drop[g]),
      .vd_generation        (verdict_generation[g]),
      .vd_ready             (verdict_ready[g]),
      .stat_strobe          (stat_strobe[8*g +: 8]),
      .rehash_busy          (rehash_busy[g]),
      .cfg_rdata            (cfg_rdata[16*g +: 16]),
      .part_reset_n         (part_reset_n[g]),
      .part_ev_valid        (part_ev_valid[g]),
      .part_ev_dequeue      (part_ev_dequeue[g]),
      .part_ev_ecn          (part_ev_ecn[g]),
      .part_ev_generation   (part_ev_generation[g]),
      .part_ev_signature    (part_ev_signature[64*g +: 64]),
      .part_rehash_request  (part_rehash_request[g]),
      .part_cfg_valid       (part_cfg_valid[g]),
      .part_cfg_write       (part_cfg_write[g]),
      .part_cfg_addr        (part_cfg_addr[8*g +: 8]),
      .part_cfg_wdata       (part_cfg_wdata[16*g +: 16]),
      .part_vd_valid        (part_vd_valid[g]),
      .part_vd_mark         (part_vd_mark[g]),
      .part_vd_drop         (part_vd_drop[g]),
      .part_vd_generation   (part_vd_generation[g]),
      .part_vd_ready        (part_vd_ready[g]),
      .part_st_enqueue      (part_st_enqueue[g]),
      .part_st_dequeue      (part_st_dequeue[g]),
      .part_st_pass         (part_st_pass[g]),
      .part_st_mark         (part_st_mark[g]),
      .part_st_drop_prob    (part_st_drop_prob[g]),
      .part_st_drop_penalty (part_st_drop_penalty[g]),
      .part_st_underflow    (part_st_underflow[g]),
      .part_st_swap         (part_st_swap[g]),
      .part_rehash_busy     (part_rehash_busy[g]),
      .part_cfg_rdata       (part_cfg_rdata[16*g +: 16])
    );
  end

  // verdict port register T4
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      vd_valid <= '0;
      vd_mark <= '0;
      vd_drop <= '0;
      vd_generation <= '0;
      vd_ready <= 1'b0;
    end else begin
      vd_valid <= verdict_valid;
      vd_mark <= verdict_mark;
      vd_drop <= verdict_drop;
      vd_generation <= verdict_generation;
      vd_ready <= &verdict_ready;
    end
  end

endmodule
