module sfb_part_regs (
  input  logic        clk,
  input  logic        reset_q,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic [15:0] cfg_rdata,
  input  logic        ready,
  input  logic        generation,
  input  logic        active,
  input  logic        swap_pending,
  input  logic        scrub_walking,
  input  logic [3:0]  now,
  input  logic [15:0] tokens,
  output logic [10:0] threshold_next,
  output logic [15:0] p_increment_next,
  output logic [15:0] p_decrement_next,
  output logic [3:0]  freeze_ticks_next,
  output logic [15:0] tick_cycles,
  output logic [15:0] bucket_interval,
  output logic [15:0] bucket_depth,
  output logic        draw_load,
  output logic        key_load,
  output logic [15:0] seed
);

  localparam logic [7:0] ADDR_THRESHOLD = 8'h00;
  localparam logic [7:0] ADDR_P_INCREMENT = 8'h01;
  localparam logic [7:0] ADDR_P_DECREMENT = 8'h02;
  localparam logic [7:0] ADDR_FREEZE_TICKS = 8'h03;
  localparam logic [7:0] ADDR_TICK_CYCLES = 8'h04;
  localparam logic [7:0] ADDR_BUCKET_INTERVAL = 8'h05;
  localparam logic [7:0] ADDR_BUCKET_DEPTH = 8'h06;
  localparam logic [7:0] ADDR_DRAW_SEED = 8'h07;
  localparam logic [7:0] ADDR_KEY_SEED = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_TOKENS = 8'h11;

  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [15:0] access_data;
  logic        write_strobe;

  logic [10:0] threshold;
  logic [15:0] p_increment;
  logic [15:0] p_decrement;
  logic [3:0]  freeze_ticks;
  logic [15:0] tick_cycles_next;
  logic [15:0] bucket_interval_next;
  logic [15:0] bucket_depth_next;
  logic [15:0] draw_seed;
  logic [15:0] draw_seed_next;
  logic [15:0] key_seed;
  logic [15:0] key_seed_next;
  logic [15:0] read_value;

  // registered access
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_write <= cfg_write;
    access_addr <= cfg_addr;
    access_data <= cfg_wdata;
  end

  assign write_strobe = access_valid & access_write;

  // register next values, also loaded into the bin pipelines' copies
  always_comb begin
    threshold_next = threshold;
    p_increment_next = p_increment;
    p_decrement_next = p_decrement;
    freeze_ticks_next = freeze_ticks;
    tick_cycles_next = tick_cycles;
    bucket_interval_next = bucket_interval;
    bucket_depth_next = bucket_depth;
    draw_seed_next = draw_seed;
    key_seed_next = key_seed;

    if (!reset_q) begin
      threshold_next = 11'd16;
      p_increment_next = 16'h0400;
      p_decrement_next = 16'h0080;
      freeze_ticks_next = 4'd2;
      tick_cycles_next = 16'h00FF;
      bucket_interval_next = 16'h003F;
      bucket_depth_next = 16'd16;
      draw_seed_next = 16'hACE1;
      key_seed_next = 16'h0000;
    end else if (write_strobe) begin
      case (access_addr)
        ADDR_THRESHOLD: threshold_next = access_data[10:0];
        ADDR_P_INCREMENT: p_increment_next = access_data;
        ADDR_P_DECREMENT: p_decrement_next = access_data;
        ADDR_FREEZE_TICKS: freeze_ticks_next = access_data[3:0];
        ADDR_TICK_CYCLES: tick_cycles_next = access_data;
        ADDR_BUCKET_INTERVAL: bucket_interval_next = access_data;
        ADDR_BUCKET_DEPTH: bucket_depth_next = access_data;
        ADDR_DRAW_SEED: draw_seed_next = access_data;
        ADDR_KEY_SEED: key_seed_next = access_data;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    threshold <= threshold_next;
    p_increment <= p_increment_next;
    p_decrement <= p_decrement_next;
    freeze_ticks <= freeze_ticks_next;
    tick_cycles <= tick_cycles_next;
    bucket_interval <= bucket_interval_next;
    bucket_depth <= bucket_depth_next;
    draw_seed <= draw_seed_next;
    key_seed <= key_seed_next;
  end

  // generator loads
  assign draw_load = write_strobe && access_addr == ADDR_DRAW_SEED;
  assign key_load = write_strobe && access_addr == ADDR_KEY_SEED;
  assign seed = access_data;

  // read data
  always_comb begin
    case (access_addr)
      ADDR_THRESHOLD: read_value = {5'b0, threshold};
      ADDR_P_INCREMENT: read_value = p_increment;
      ADDR_P_DECREMENT: read_value = p_decrement;
      ADDR_FREEZE_TICKS: read_value = {12'b0, freeze_ticks};
      ADDR_TICK_CYCLES: read_value = tick_cycles;
      ADDR_BUCKET_INTERVAL: read_value = bucket_interval;
      ADDR_BUCKET_DEPTH: read_value = bucket_depth;
      ADDR_DRAW_SEED: read_value = draw_seed;
      ADDR_KEY_SEED: read_value = key_seed;
      ADDR_STATUS: read_value = {4'b0, now, 3'b0, scrub_walking, swap_pending, active, generation, ready};
      ADDR_TOKENS: read_value = tokens;
      default: read_value = 16'h0000;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      cfg_rdata <= 16'h0000;
    end else if (access_valid && !access_write) begin
      cfg_rdata <= read_value;
    end
  end

endmodule
