module sfb_part #(
  parameter int LEVELS = sfb_pkg::LEVELS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ev_valid,
  input  logic        ev_dequeue,
  input  logic        ev_ecn,
  input  logic        ev_generation,
  input  logic [63:0] ev_signature,
  output logic        vd_valid,
  output logic        vd_mark,
  output logic        vd_drop,
  output logic        vd_generation,
  output logic        vd_ready,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic [15:0] cfg_rdata,
  output logic        st_enqueue,
  output logic        st_dequeue,
  output logic        st_pass,
  output logic        st_mark,
  output logic        st_drop_prob,
  output logic        st_drop_penalty,
  output logic        st_underflow,
  output logic        st_swap,
  input  logic        rehash_request,
  output logic        rehash_busy,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out
);

  logic                         reset_q;
  logic                         ready;
  logic                         swap;
  logic                         active;
  logic                         generation;
  logic [1:0]                   epoch;
  logic                         swap_pending;
  logic                         scrub_walking;
  logic [3:0]                   now;
  logic                         walk_op;
  logic [6:0]                   walk_word;

  logic [1:0]                   p2_touch;
  logic [1:0]                   p2_tag;
  logic                         p2_enqueue;
  logic                         p2_dequeue;
  logic                         p2_clear;
  logic                         p2_ecn;
  logic                         p2_generation;
  logic [3:0]                   p2_now;
  logic [1:0][LEVELS-1:0][7:0]  p2_index;

  logic [10:0]                  threshold_next;
  logic [15:0]                  p_increment_next;
  logic [15:0]                  p_decrement_next;
  logic [3:0]                   freeze_ticks_next;
  logic [15:0]                  tick_cycles;
  logic [15:0]                  bucket_interval;
  logic [15:0]                  bucket_depth;
  logic                         draw_load;
  logic                         key_load;
  logic [15:0]                  seed;

  logic [1:0][LEVELS-1:0][15:0] bin_p;
  logic [1:0][LEVELS-1:0]       bin_empty;
  logic [15:0]                  draw;
  logic [15:0]                  tokens;
  logic                         take;

  sfb_part_control u_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset_q        (reset_q),
    .ev_valid       (ev_valid),
    .ev_dequeue     (ev_dequeue),
    .ev_ecn         (ev_ecn),
    .ev_generation  (ev_generation),
    .rehash_request (rehash_request),
    .rehash_busy    (rehash_busy),
    .st_swap        (st_swap),
    .tick_cycles    (tick_cycles),
    .ready          (ready),
    .swap           (swap),
    .active         (active),
    .generation     (generation),
    .epoch          (epoch),
    .swap_pending   (swap_pending),
    .scrub_walking  (scrub_walking),
    .now            (now),
    .walk_op        (walk_op),
    .walk_word      (walk_word),
    .p2_touch       (p2_touch),
    .p2_tag         (p2_tag),
    .p2_enqueue     (p2_enqueue),
    .p2_dequeue     (p2_dequeue),
    .p2_clear       (p2_clear),
    .p2_ecn         (p2_ecn),
    .p2_generation  (p2_generation),
    .p2_now         (p2_now)
  );

  sfb_part_regs u_regs (
    .clk               (clk),
    .reset_q           (reset_q),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata),
    .ready             (ready),
    .generation        (generation),
    .active            (active),
    .swap_pending      (swap_pending),
    .scrub_walking     (scrub_walking),
    .now               (now),
    .tokens            (tokens),
    .threshold_next    (threshold_next),
    .p_increment_next  (p_increment_next),
    .p_decrement_next  (p_decrement_next),
    .freeze_ticks_next (freeze_ticks_next),
    .tick_cycles       (tick_cycles),
    .bucket_interval   (bucket_interval),
    .bucket_depth      (bucket_depth),
    .draw_load         (draw_load),
    .key_load          (key_load),
    .seed              (seed)
  );

  sfb_hash #(
    .LEVELS (LEVELS)
  ) u_hash (
    .clk          (clk),
    .reset_q      (reset_q),
    .ev_signature (ev_signature),
    .walk_op      (walk_op),
    .walk_word    (walk_word),
    .swap         (swap),
    .active       (active),
    .key_load     (key_load),
    .seed         (seed),
    .index        (p2_index)
  );

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar set = 0; set < 2; set++) begin : g_set
      sfb_bin_pipe u_pipe (
        .clk               (clk),
        .reset_q           (reset_q),
        .index             (p2_index[set][level]),
        .touch             (p2_touch[set]),
        .tag               (p2_tag[set]),
        .enqueue           (p2_enqueue),
        .dequeue           (p2_dequeue),
        .clear             (p2_clear),
        .now               (p2_now),
        .epoch             (epoch[set]),
        .threshold_next    (threshold_next),
        .p_increment_next  (p_increment_next),
        .p_decrement_next  (p_decrement_next),
        .freeze_ticks_next (freeze_ticks_next),
        .bin_p             (bin_p[set][level]),
        .bin_empty         (bin_empty[set][level])
      );
    end
  end

  sfb_decide #(
    .LEVELS (LEVELS)
  ) u_decide (
    .clk             (clk),
    .reset_q         (reset_q),
    .p2_enqueue      (p2_enqueue),
    .p2_dequeue      (p2_dequeue),
    .p2_ecn          (p2_ecn),
    .p2_generation   (p2_generation),
    .bin_p           (bin_p),
    .bin_empty       (bin_empty),
    .draw            (draw),
    .tokens          (tokens),
    .take            (take),
    .vd_valid        (vd_valid),
    .vd_mark         (vd_mark),
    .vd_drop         (vd_drop),
    .vd_generation   (vd_generation),
    .st_enqueue      (st_enqueue),
    .st_dequeue      (st_dequeue),
    .st_pass         (st_pass),
    .st_mark         (st_mark),
    .st_drop_prob    (st_drop_prob),
    .st_drop_penalty (st_drop_penalty),
    .st_underflow    (st_underflow)
  );

  sfb_draw u_draw (
    .clk       (clk),
    .reset_q   (reset_q),
    .ready     (ready),
    .draw_load (draw_load),
    .seed      (seed),
    .draw      (draw)
  );

  sfb_bucket u_bucket (
    .clk             (clk),
    .reset_q         (reset_q),
    .ready           (ready),
    .bucket_interval (bucket_interval),
    .bucket_depth    (bucket_depth),
    .take            (take),
    .tokens          (tokens)
  );

  assign vd_ready = ready;
  assign scan_out = 4'b0000;

endmodule
