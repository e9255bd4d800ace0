module sfb_reg_block
  import sfb_pkg::LEVELS;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        fabric_reset_n,

  // handshake with the AHB-Lite slave
  input  logic        request,
  input  logic [15:2] held_address,
  input  logic        held_write,
  input  logic [31:0] held_write_data,
  output logic        acknowledge,
  output logic [31:0] held_read_data,

  // top registers
  input  logic        vd_ready,
  input  logic [3:0]  rehash_busy,
  output logic        rehash_enable,
  output logic [31:0] rehash_cycles,
  output logic [31:0] stat_clear,
  output logic [4:0]  stat_select,
  input  logic [31:0] stat_read_data,

  // configuration bus
  output logic [3:0]  cfg_valid,
  output logic        cfg_write,
  output logic [7:0]  cfg_addr,
  output logic [15:0] cfg_wdata,
  input  logic [63:0] cfg_rdata
);

  localparam logic [31:0] Identity = 32'h5FB1_0000 + LEVELS;

  // a partition read returns five cycles after the issue step, through the
  // cfg_valid register, T2, the partition's two cycles and T3
  localparam int IssueStep = 0;
  localparam int CaptureStep = 5;

  logic        request_seen;
  logic        fabric_running;
  logic        start;
  logic [5:0]  step;
  logic [15:2] address;
  logic        write;
  logic [31:0] write_data;
  logic        top_hit;
  logic        stat_hit;
  logic        part_hit;
  logic [1:0]  part_index;
  logic [31:0] top_value;
  logic [31:0] read_value;

  sfb_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  sfb_sync u_fabric_reset_sync (
    .clk      (clk),
    .data_in  (fabric_reset_n),
    .data_out (fabric_running)
  );

  // one access per request
  assign start = request_seen && fabric_running && !acknowledge && step == '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step <= '0;
      acknowledge <= 1'b0;
    end else begin
      step <= {step[4:0], start};
      if (step[CaptureStep])
        acknowledge <= 1'b1;
      else if (!request_seen)
        acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address <= '0;
      write <= 1'b0;
      write_data <= '0;
    end else if (start) begin
      address <= held_address;
      write <= held_write;
      write_data <= held_write_data;
    end
  end

  // address decode
  assign top_hit = address[15:4] == '0;
  assign stat_hit = address[15:7] == 9'h002;
  assign part_hit = address[15:12] == 4'h1;
  assign part_index = address[11:10];

  // top register writes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rehash_enable <= 1'b0;
      rehash_cycles <= 32'h0001_0000;
    end else if (step[IssueStep] && write && top_hit) begin
      if (address[3:2] == 2'd1)
        rehash_enable <= write_data[0];
      if (address[3:2] == 2'd2)
        rehash_cycles <= write_data;
    end
  end

  // partition accesses and statistics clears
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_valid <= '0;
      stat_clear <= '0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        cfg_valid[g] <= step[IssueStep] && part_hit && part_index == g[1:0];
      end
      for (int i = 0; i < 32; i++) begin
        stat_clear[i] <= step[IssueStep] && write && stat_hit && address[6:2] == i[4:0];
      end
    end
  end

  assign cfg_write = write;
  assign cfg_addr = address[9:2];
  assign cfg_wdata = write_data[15:0];
  assign stat_select = address[6:2];

  // read data
  always_comb begin
    case (address[3:2])
      2'd0: top_value = Identity;
      2'd1: top_value = {31'd0, rehash_enable};
      2'd2: top_value = rehash_cycles;
      default: top_value = {24'd0, rehash_busy, 3'd0, vd_ready};
    endcase
  end

  always_comb begin
    if (part_hit)
      read_value = {16'd0, cfg_rdata[16*part_index +: 16]};
    else if (stat_hit)
      read_value = stat_read_data;
    else if (top_hit)
      read_value = top_value;
    else
      read_value = '0;
  end

  // held read data, no reset
  always_ff @(posedge clk) begin
    if (step[CaptureStep])
      held_read_data <= read_value;
  end

endmodule
