`timescale 1ns/1ps

module x_after_reset_tb;

  real reset_ns = 20.0;
  int idle_cycles = 200;
  int core_samples = 0;
  int fabric_samples = 0;
  int unknowns = 0;
  int verdicts = 0;
  bit released = 0;

  logic clk = 0;
  logic hclk = 0;
  logic rst_n;
  logic hresetn;
  logic [3:0] ev_valid = 0;
  logic [3:0] ev_dequeue = 0;
  logic [3:0] ev_ecn = 0;
  logic [3:0] ev_generation = 0;
  logic [255:0] ev_signature = 0;
  wire [3:0] vd_valid;
  wire [3:0] vd_mark;
  wire [3:0] vd_drop;
  wire [3:0] vd_generation;
  wire vd_ready;
  logic ahb_hsel = 0;
  logic [15:0] ahb_haddr = 0;
  logic [1:0] ahb_htrans = 0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 0;
  logic [31:0] ahb_hwdata = 0;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire [19:0] scan_out;

  sfb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .ev_valid(ev_valid),
    .ev_dequeue(ev_dequeue),
    .ev_ecn(ev_ecn),
    .ev_generation(ev_generation),
    .ev_signature(ev_signature),
    .vd_valid(vd_valid),
    .vd_mark(vd_mark),
    .vd_drop(vd_drop),
    .vd_generation(vd_generation),
    .vd_ready(vd_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(1'b0),
    .scan_in(20'b0),
    .scan_out(scan_out)
  );

  real clk_ns = 0.833;
  real hclk_ns = 2.0;

  // samples
  always @(negedge clk) begin
    if (released) begin
      core_samples++;
      verdicts += $countones(vd_valid);
      if ((^{vd_valid, vd_ready, vd_mark, vd_drop}) === 1'bx) begin
        unknowns++;
        if (unknowns <= 5) begin
          $display("x_after_reset: at %0.3f ns vd_valid %b vd_ready %b vd_mark %b vd_drop %b", $realtime, vd_valid, vd_ready, vd_mark, vd_drop);
        end
      end
    end
  end

  always @(negedge hclk) begin
    if (released) begin
      fabric_samples++;
      if ((^{ahb_hreadyout, ahb_hresp}) === 1'bx) begin
        unknowns++;
        if (unknowns <= 5) begin
          $display("x_after_reset: at %0.3f ns ahb_hreadyout %b ahb_hresp %b", $realtime, ahb_hreadyout, ahb_hresp);
        end
      end
    end
  end

  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data);
    int waited = 0;
    @(posedge hclk);
    ahb_hsel <= 1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_hsize <= 3'd2;
    ahb_haddr <= address;
    @(posedge hclk);
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= data;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < 100);
  endtask

  initial begin
    void'($value$plusargs("reset_ns=%f", reset_ns));
    if (reset_ns > 0) begin
      rst_n = 0;
      hresetn = 0;
      #(reset_ns);
    end
    rst_n = 1;
    hresetn = 1;
    released = 1;

    // idle, then events once ready
    repeat (idle_cycles) @(posedge clk);
    for (int cycle = 0; cycle < 1000 && vd_ready !== 1'b1; cycle++) begin
      @(posedge clk);
    end
    for (int event_index = 0; event_index < 16; event_index++) begin
      @(posedge clk);
      ev_valid <= 4'b1111;
      ev_dequeue <= event_index[0] ? 4'b0101 : 4'b0000;
      ev_ecn <= event_index[1] ? 4'b0011 : 4'b1100;
      ev_signature <= {8{event_index[7:0] * 8'd37, 24'h5a_c3e1}};
    end
    @(posedge clk);
    ev_valid <= 0;

    // register accesses
    transfer(1, 16'h0004, 32'h1);
    transfer(0, 16'h0000, 32'h0);
    transfer(0, 16'h1040, 32'h0);
    repeat (40) @(posedge clk);

    $display("x_after_reset: %0d core and %0d fabric samples after release, %0d unknown, %0d verdicts, vd_ready %b",
      core_samples, fabric_samples, unknowns, verdicts, vd_ready);
    $display("x_after_reset: finished");
    $finish;
  end

  // clocks, at the design's periods when given
  initial begin
    void'($value$plusargs("clk_ns=%f", clk_ns));
    forever #(clk_ns / 2) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("hclk_ns=%f", hclk_ns));
    forever #(hclk_ns / 2) hclk = ~hclk;
  end

endmodule
