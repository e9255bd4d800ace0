module sfb_ahb_slave (
  input  logic        hclk,
  input  logic        reset_n,
  input  logic        core_reset_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // handshake with the register block
  output logic        request,
  output logic [15:2] held_address,
  output logic        held_write,
  output logic [31:0] held_write_data,
  input  logic        acknowledge,
  input  logic [31:0] held_read_data
);

  typedef enum logic [2:0] {
    Idle,
    DataPhase,
    WaitAcknowledgeLow,
    Pending,
    ErrorFirst,
    ErrorSecond
  } state_t;

  state_t      state;
  logic        core_running;
  logic        acknowledge_seen;
  logic        address_phase;
  logic        transfer_allowed;
  logic        hreadyout;
  logic        hresp;

  sfb_sync u_core_reset_sync (
    .clk      (hclk),
    .data_in  (core_reset_n),
    .data_out (core_running)
  );

  sfb_sync u_acknowledge_sync (
    .clk      (hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  assign address_phase = ahb_hsel && ahb_hready && ahb_htrans[1] && (state == Idle || state == ErrorSecond);
  assign transfer_allowed = ahb_hsize == 3'b010 && core_running;

  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      state <= Idle;
      request <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      case (state)
        Idle, ErrorSecond: begin
          ahb_hrdata <= '0;
          if (address_phase && transfer_allowed) begin
            state <= DataPhase;
            hreadyout <= 1'b0;
            hresp <= 1'b0;
          end else if (address_phase) begin
            state <= ErrorFirst;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else begin
            state <= Idle;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
          end
        end
        DataPhase, WaitAcknowledgeLow: begin
          if (!core_running) begin
            state <= ErrorFirst;
            hresp <= 1'b1;
          end else if (!acknowledge_seen) begin
            state <= Pending;
            request <= 1'b1;
          end else begin
            state <= WaitAcknowledgeLow;
          end
        end
        Pending: begin
          if (acknowledge_seen) begin
            state <= Idle;
            request <= 1'b0;
            hreadyout <= 1'b1;
            ahb_hrdata <= held_read_data;
          end else if (!core_running) begin
            state <= ErrorFirst;
            request <= 1'b0;
            hresp <= 1'b1;
          end
        end
        ErrorFirst: begin
          state <= ErrorSecond;
          hreadyout <= 1'b1;
        end
        default: begin
          state <= Idle;
          request <= 1'b0;
          hreadyout <= 1'b1;
          hresp <= 1'b0;
        end
      endcase
    end
  end

  // held request registers, no reset
  always_ff @(posedge hclk) begin
    if (reset_n && address_phase && transfer_allowed) begin
      held_address <= ahb_haddr[15:2];
      held_write <= ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (reset_n && state == DataPhase && held_write)
      held_write_data <= ahb_hwdata;
  end

  // the synchronized reset asserts without a clock, so the outputs take
  // their reset values as soon as hresetn falls
  assign ahb_hreadyout = hreadyout || !reset_n;
  assign ahb_hresp = hresp && reset_n;

endmodule
