`timescale 1ns/1ps

module sfb_part_tb;

  localparam int READY_DELAY = 134;
  localparam int SCRUB_WORDS = 128;
  localparam int RESET_CYCLES = 24;
  localparam int TRACE_CYCLES = 8192;
  localparam logic [7:0] STATUS = 8'h10;

  real period_ns = 0.833;
  string test_name = "rehash_clear";

  logic clk = 0;
  logic rst_n = 0;
  logic ev_valid = 0;
  logic ev_dequeue = 0;
  logic ev_ecn = 0;
  logic ev_generation = 0;
  logic [63:0] ev_signature = 0;
  wire vd_valid;
  wire vd_mark;
  wire vd_drop;
  wire vd_generation;
  wire vd_ready;
  logic cfg_valid = 0;
  logic cfg_write = 0;
  logic [7:0] cfg_addr = 0;
  logic [15:0] cfg_wdata = 0;
  wire [15:0] cfg_rdata;
  wire st_enqueue;
  wire st_dequeue;
  wire st_pass;
  wire st_mark;
  wire st_drop_prob;
  wire st_drop_penalty;
  wire st_underflow;
  wire st_swap;
  logic rehash_request = 0;
  wire rehash_busy;
  logic scan_en = 0;
  logic [3:0] scan_in = 0;
  wire [3:0] scan_out;

  sfb_part dut (
    .clk(clk),
    .rst_n(rst_n),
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
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .st_enqueue(st_enqueue),
    .st_dequeue(st_dequeue),
    .st_pass(st_pass),
    .st_mark(st_mark),
    .st_drop_prob(st_drop_prob),
    .st_drop_penalty(st_drop_penalty),
    .st_underflow(st_underflow),
    .st_swap(st_swap),
    .rehash_request(rehash_request),
    .rehash_busy(rehash_busy),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock
  initial begin
    longint edges = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      edges++;
      #(edges * period_ns / 2.0 - $realtime);
      clk = ~clk;
    end
  end

  longint cycle = 0;
  bit failed = 0;

  // $finish lets the current time step run on, so only the first failure prints
  function automatic void fail(string message);
    if (!failed)
      $display("BENCH FAIL %s: %s (cycle %0d)", test_name, message, cycle);
    failed = 1;
    $finish;
  endfunction

  // watchdog
  initial begin
    #1;
    #(TRACE_CYCLES * period_ns);
    fail("watchdog");
  end

  // trace
  // Cycle n runs from rising edge n to edge n + 1. Inputs change at the
  // falling edge inside it, and outputs are sampled at the edge that ends it.
  logic ready_at[TRACE_CYCLES];
  logic busy_at[TRACE_CYCLES];
  logic swap_at[TRACE_CYCLES];
  logic quiet_at[TRACE_CYCLES];
  logic [15:0] rdata_at[TRACE_CYCLES];

  always @(posedge clk) begin
    if (cycle >= TRACE_CYCLES - 1)
      fail("watchdog, trace full");
    ready_at[cycle] = vd_ready;
    busy_at[cycle] = rehash_busy;
    swap_at[cycle] = st_swap;
    quiet_at[cycle] = !(vd_valid | st_enqueue | st_dequeue | st_pass | st_mark | st_drop_prob | st_drop_penalty
                        | st_underflow);
    rdata_at[cycle] = cfg_rdata;
    cycle++;
  end

  // stimulus
  task automatic at_cycle(longint n);
    if (cycle > n)
      fail($sformatf("stimulus for cycle %0d is late", n));
    while (cycle < n)
      @(negedge clk);
  endtask

  task automatic request(longint from, longint to);
    at_cycle(from);
    rehash_request = 1;
    at_cycle(to + 1);
    rehash_request = 0;
  endtask

  // expectations of one reset period
  // A swap accepted in cycle accepted[i] takes effect at the end of cycle
  // taken[i]. A taken of -1 means still pending when the period ends.
  longint reset_from;
  longint release_cycle;
  longint ready_from;
  longint accepted[$];
  longint taken[$];
  longint scrub_cycles = -1;
  int swaps_checked = 0;
  int periods_checked = 0;

  function automatic string at(longint n);
    return $sformatf("cycle %0d (release + %0d)", n, n - release_cycle);
  endfunction

  task automatic begin_reset();
    rst_n = 0;
    reset_from = cycle;
  endtask

  task automatic end_reset();
    at_cycle(reset_from + RESET_CYCLES);
    rst_n = 1;
    release_cycle = cycle;
    ready_from = release_cycle + READY_DELAY;
    accepted.delete();
    taken.delete();
  endtask

  task automatic reset_partition();
    begin_reset();
    end_reset();
  endtask

  task automatic wait_busy_low();
    do
      @(negedge clk);
    while (busy_at[cycle - 1] !== 1'b0);
  endtask

  function automatic void expect_swap(longint request_cycle, longint swap_cycle);
    accepted.push_back(request_cycle);
    taken.push_back(swap_cycle);
  endfunction

  // first cycle from `from` on in which rehash_busy is low
  function automatic longint busy_fall(longint from);
    for (longint n = from; n < cycle; n++)
      if (busy_at[n] === 1'b0)
        return n;
    fail($sformatf("rehash_busy still high at %s", at(cycle - 1)));
    return -1;
  endfunction

  // the scrub after the swap taken in cycle k ends with rehash_busy low
  function automatic longint scrub_end(longint k);
    longint walk_end = busy_fall(k + 1);
    longint length = walk_end - k;
    if (length < SCRUB_WORDS || length > SCRUB_WORDS + 2)
      fail($sformatf("scrub after the swap of %s ends %0d cycles later, expected %0d to %0d", at(k), length,
                     SCRUB_WORDS, SCRUB_WORDS + 2));
    if (scrub_cycles < 0)
      scrub_cycles = length;
    else if (length != scrub_cycles)
      fail($sformatf("scrub after the swap of %s ends %0d cycles later, an earlier one %0d", at(k), length,
                     scrub_cycles));
    return walk_end;
  endfunction

  // checks cycles first to last of the period against its expectations
  function automatic void check_period(longint first, longint last);
    longint walk_end[$];
    int generation = 0;

    foreach (taken[i])
      walk_end.push_back((taken[i] < 0) ? last + 1 : busy_fall(taken[i] + 1));

    for (longint n = first; n <= last && !failed; n++) begin
      logic ready_expected;
      logic busy_expected;
      logic pending_expected;
      logic swap_expected;
      logic [15:0] status;

      ready_expected = n >= ready_from;
      busy_expected = 0;
      pending_expected = 0;
      swap_expected = 0;

      foreach (accepted[i]) begin
        if (n > accepted[i] && n < walk_end[i])
          busy_expected = 1;
        if (n > accepted[i] && (taken[i] < 0 || n <= taken[i]))
          pending_expected = 1;
        if (taken[i] >= 0 && n == taken[i] + 1)
          swap_expected = 1;
      end

      if ($isunknown({ready_at[n], busy_at[n], swap_at[n], quiet_at[n]}))
        fail($sformatf("unknown output in %s", at(n)));
      if (!quiet_at[n])
        fail($sformatf("verdict or statistics strobe without an event in %s", at(n)));
      if (ready_at[n] !== ready_expected)
        fail($sformatf("vd_ready %b in %s, expected %b", ready_at[n], at(n), ready_expected));
      if (busy_at[n] !== busy_expected)
        fail($sformatf("rehash_busy %b in %s, expected %b", busy_at[n], at(n), busy_expected));
      if (swap_at[n] !== swap_expected)
        fail($sformatf("st_swap %b in %s, expected %b", swap_at[n], at(n), swap_expected));

      // STATUS as in cycle n, read on cfg_rdata in n + 1
      if (swap_expected)
        generation ^= 1;
      if (n < release_cycle + 2 || n + 1 > last)
        continue;
      status = rdata_at[n + 1];
      if ($isunknown(status))
        fail($sformatf("unknown STATUS for %s", at(n)));
      if (status[0] !== ready_at[n])
        fail($sformatf("STATUS ready %b in %s, vd_ready %b", status[0], at(n), ready_at[n]));
      if (status[3] !== pending_expected)
        fail($sformatf("STATUS swap pending %b in %s, expected %b", status[3], at(n), pending_expected));
      if (status[4] !== (busy_expected && !pending_expected))
        fail($sformatf("STATUS scrub walking %b in %s, expected %b", status[4], at(n),
                       busy_expected && !pending_expected));
      if (status[1] !== generation[0] || status[2] !== generation[0])
        fail($sformatf("STATUS generation %b and active set %b in %s, expected %0d", status[1], status[2], at(n),
                       generation));
      if (!ready_expected && status[11:8] !== 4'd0)
        fail($sformatf("time base %0d before ready in %s", status[11:8], at(n)));
    end

    foreach (taken[i])
      if (taken[i] >= 0 && !failed) begin
        void'(scrub_end(taken[i]));
        swaps_checked++;
      end
    periods_checked++;
  endfunction

  // tests
  // a request kept through the clear, one discarded while pending, two discarded
  // while the scrub walks
  task automatic clear_early();
    reset_partition();
    expect_swap(release_cycle + 10, ready_from);
    request(release_cycle + 10, release_cycle + 10);
    request(release_cycle + 60, release_cycle + 61);
    request(ready_from + 50, ready_from + 50);
    request(ready_from + SCRUB_WORDS - 1, ready_from + SCRUB_WORDS - 1);
    at_cycle(ready_from + SCRUB_WORDS + 200);
    check_period(reset_from + 2, cycle - 1);
  endtask

  // a request in the last cycle of the clear
  task automatic clear_late();
    reset_partition();
    expect_swap(ready_from - 1, ready_from);
    request(ready_from - 1, ready_from - 1);
    at_cycle(ready_from + SCRUB_WORDS + 40);
    check_period(reset_from + 2, cycle - 1);
  endtask

  // a request in the first ready cycle
  task automatic ready_first();
    reset_partition();
    expect_swap(ready_from, ready_from + 1);
    request(ready_from, ready_from);
    at_cycle(ready_from + SCRUB_WORDS + 40);
    check_period(reset_from + 2, cycle - 1);
  endtask

  // Requests up to the first cycle that samples rst_n high are cleared,
  // because the partition registers rst_n before use.
  task automatic reset_edge();
    begin_reset();
    rehash_request = 1;
    end_reset();
    at_cycle(release_cycle + 1);
    rehash_request = 0;
    at_cycle(ready_from + 100);
    check_period(reset_from + 2, cycle - 1);

    reset_partition();
    expect_swap(release_cycle + 1, ready_from);
    request(release_cycle + 1, release_cycle + 1);
    at_cycle(ready_from + SCRUB_WORDS + 40);
    check_period(reset_from + 2, cycle - 1);
  endtask

  // a reset while a swap waits for the clear cancels it
  task automatic reset_pending();
    longint previous_from;
    reset_partition();
    expect_swap(release_cycle + 10, -1);
    request(release_cycle + 10, release_cycle + 10);
    at_cycle(release_cycle + 50);
    previous_from = reset_from;
    begin_reset();
    at_cycle(reset_from + 2);
    check_period(previous_from + 2, reset_from + 1);
    end_reset();
    at_cycle(ready_from + 200);
    check_period(reset_from + 2, cycle - 1);
  endtask

  // Swaps on a ready partition. A request held high over the end of a scrub is
  // sampled in the one cycle in which rehash_busy is low.
  task automatic ready_swaps();
    longint first;
    longint walk_end;
    reset_partition();
    first = ready_from + 20;
    expect_swap(first, first + 1);
    request(first, first + 1);
    request(first + 60, first + 60);
    request(first + 100, first + SCRUB_WORDS + 10);
    walk_end = scrub_end(first + 1);
    expect_swap(walk_end, walk_end + 1);
    at_cycle(walk_end + SCRUB_WORDS);
    wait_busy_low();
    walk_end = cycle - 1;
    expect_swap(walk_end + 5, walk_end + 6);
    request(walk_end + 5, walk_end + 5);
    at_cycle(walk_end + SCRUB_WORDS + 40);
    check_period(reset_from + 2, cycle - 1);
  endtask

  initial begin
    string tests;
    string tests_run[$];
    int start = 0;

    // every cycle reads STATUS
    cfg_addr = STATUS;
    cfg_valid = 1;

    if ($value$plusargs("test=%s", tests)) begin
      for (int i = 0; i <= tests.len(); i++)
        if (i == tests.len() || tests[i] == ",") begin
          tests_run.push_back(tests.substr(start, i - 1));
          start = i + 1;
        end
    end else begin
      tests_run.push_back("rehash_clear");
    end

    @(negedge clk);
    foreach (tests_run[i]) begin
      test_name = tests_run[i];
      case (test_name)
        "rehash_clear": begin
          clear_early();
          clear_late();
          ready_first();
        end
        "rehash_reset": begin
          reset_edge();
          reset_pending();
        end
        "rehash_ready":
          ready_swaps();
        default:
          fail($sformatf("unknown test %s", test_name));
      endcase
      $display("checked %s; %0d reset periods, %0d swaps, scrub %0d cycles", test_name, periods_checked,
               swaps_checked, scrub_cycles);
    end
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
