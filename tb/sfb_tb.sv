`timescale 1ns/1ps

module sfb_tb;

  import sfb_pkg::LEVELS;
  import sfb_model_pkg::*;

  localparam real HCLK_PERIOD = 2.0;
  localparam real HCLK_OFFSET = 0.378;
  localparam real RESET_VIEW_NS = 8.0;
  localparam real MIN_RESET_NS = 20.0;

  // vd_ready rises this many cycles after the first clk edge that samples
  // rst_n high, and hclk edge 3 after hresetn rises takes the first address
  // phase that is performed
  localparam int READY_CYCLES = 138;
  localparam int FIRST_PERFORMED_EDGE = 3;

  real period_ns = 0.833;
  string test_name = "workload";
  int seed = 1;

  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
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
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  logic scan_en = 0;
  logic [19:0] scan_in = 0;
  wire [19:0] scan_out;

  // one slave on the bus, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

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
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  // Edges are placed on absolute times, so the 1 ps rounding of each half
  // period does not add up into a slower clock.
  initial begin
    longint edges = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      edges++;
      #(edges * period_ns / 2.0 - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    #(HCLK_OFFSET);
    forever begin
      hclk = 1;
      #(HCLK_PERIOD / 2.0);
      hclk = 0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  task automatic fail(string message);
    $display("BENCH FAIL %s (time %0.3f ns, cycle %0d)", message, $realtime, cycle);
    $finish;
  endtask

  // watchdog
  real watchdog_ns = 200000.0;
  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail("watchdog");
  end

  // cycle count and reset history
  longint cycle = 0;
  bit core_reset_edge[longint];
  real rst_fall_time = -1000.0;
  real rst_rise_time = -1000.0;

  always @(posedge clk) begin
    cycle++;
    core_reset_edge[cycle] = !rst_n;
  end

  // Edge events, not a level list: Verilator treats a block on the level as
  // combinational logic and runs it again at unrelated times.
  always @(posedge rst_n)
    rst_rise_time = $realtime;

  always @(negedge rst_n)
    rst_fall_time = $realtime;

  sfb_predictor predictor = new();

  // queue manager view: events awaiting verdicts, packets held in the queue
  typedef struct packed {
    logic [63:0] signature;
    bit ecn;
    bit dequeue;
    longint cycle;
  } sent_t;

  typedef struct packed {
    logic [63:0] signature;
    bit ecn;
    bit generation;
  } packet_t;

  typedef struct packed {
    bit valid;
    bit dequeue;
    bit ecn;
    bit generation;
    logic [63:0] signature;
  } stimulus_t;

  sent_t awaiting[GROUPS][$];
  packet_t backlog[GROUPS][$];

  typedef struct {
    ports_t ports;
    bit core_reset;
    operation_t events[GROUPS];
  } observation_t;

  observation_t history[$];
  longint accepted_events = 0;
  int latency_min = 1000;
  int latency_max = 0;
  longint release_cycle = -1;
  bit ready_was = 0;
  int ready_delay_min = 1000;
  int ready_delay_max = 0;
  bit checking = 1;
  bit debug = 0;
  initial debug = $test$plusargs("debug");

  // timer setting known to hold from timer_steady_from on, -1 when unknown
  logic [31:0] rehash_written = 32'h0001_0000;
  bit rehash_known = 1;
  longint timer_steady_from = -1;
  longint timer_period = 0;

  // vd_generation per group, in the cycles that the events were accepted
  localparam int SPACING_MARGIN = 16;
  bit generation_known[GROUPS];
  bit generation_last[GROUPS];
  longint generation_cycle[GROUPS];
  longint flip_from[GROUPS] = '{default: -1};
  int spacing_pairs = 0;
  longint spacing_slack = -1;

  // A change of vd_generation between two verdicts of a group places a swap
  // between the two events' hash cycles. Two such changes under a steady timer
  // must leave room for at least one period between their swaps.
  task automatic note_generation(int g, longint accepted, bit generation);
    if (generation_known[g] && generation != generation_last[g]) begin
      if (flip_from[g] >= 0 && timer_steady_from >= 0 && flip_from[g] >= timer_steady_from + SPACING_MARGIN) begin
        longint widest = accepted - 1 - flip_from[g];
        spacing_pairs++;
        if (spacing_slack < 0 || widest - timer_period < spacing_slack)
          spacing_slack = widest - timer_period;
        if (widest < timer_period)
          fail($sformatf("group %0d swapped twice within %0d cycles (events accepted in cycles %0d and %0d), REHASH_CYCLES is %0d",
                         g, widest, flip_from[g], accepted, timer_period));
      end
      flip_from[g] = generation_cycle[g];
    end
    generation_known[g] = 1;
    generation_last[g] = generation;
    generation_cycle[g] = accepted;
  endtask

  // rank of the key sets
  localparam int INDEX_BITS = 8 * LEVELS;

  bit keys_after_reset = 1;
  int key_set_checks = 0;
  bit key_set_ranked[logic [71 * LEVELS - 1:0]];

  function automatic int key_set_rank(logic [70:0] keys[LEVELS]);
    logic [63:0] rows[INDEX_BITS];
    int rank = 0;
    for (int l = 0; l < LEVELS; l++)
      for (int i = 0; i < 8; i++)
        rows[8 * l + i] = keys[l][i +: 64];
    for (int column = 0; column < 64 && rank < INDEX_BITS; column++) begin
      int found = -1;
      for (int r = rank; r < INDEX_BITS; r++)
        if (rows[r][column]) begin
          found = r;
          break;
        end
      if (found < 0)
        continue;
      begin
        logic [63:0] row = rows[found];
        rows[found] = rows[rank];
        rows[rank] = row;
      end
      for (int r = rank + 1; r < INDEX_BITS; r++)
        if (rows[r][column])
          rows[r] ^= rows[rank];
      rank++;
    end
    return rank;
  endfunction

  // Every candidate that reset or swapped is checked, since candidates can
  // swap in different cycles while a timer write is still open. A key set
  // already ranked is not ranked again.
  task automatic check_key_sets(bit after_reset);
    for (int g = 0; g < GROUPS; g++) begin
      bit changed = after_reset;
      foreach (predictor.candidates[c])
        changed |= predictor.candidates[c].parts[g].swap_strobe;
      if (!changed)
        continue;
      for (int set = 0; set < 2; set++) begin
        foreach (predictor.candidates[c]) begin
          sfb_partition part = predictor.candidates[c].parts[g];
          logic [70:0] keys[LEVELS];
          logic [71 * LEVELS - 1:0] joined;
          int rank;
          if (!after_reset && !part.swap_strobe)
            continue;
          for (int l = 0; l < LEVELS; l++) begin
            keys[l] = part.keys[set][l];
            joined[71 * l +: 71] = keys[l];
          end
          if (key_set_ranked.exists(joined))
            continue;
          rank = key_set_rank(keys);
          if (rank != INDEX_BITS) begin
            string listed = "";
            string when = "after a swap";
            if (after_reset)
              when = "after reset";
            for (int l = 0; l < LEVELS; l++)
              listed = {listed, $sformatf(" %018h", keys[l])};
            fail($sformatf("group %0d set %0d: hash matrix rank %0d of %0d %s (keys of levels 0 up:%s)", g, set, rank,
                           INDEX_BITS, when, listed));
          end
          key_set_ranked[joined] = 1;
        end
        key_set_checks++;
      end
    end
  endtask

  // checker, in the middle of each clk cycle
  always @(negedge clk) begin
    #0.05;
    check_cycle();
  end

  task automatic check_cycle();
    observation_t seen;
    seen.core_reset = core_reset_edge.exists(cycle) ? core_reset_edge[cycle] : 1;
    seen.ports.ready = vd_ready;
    seen.ports.valid = vd_valid;
    seen.ports.mark = vd_mark;
    seen.ports.drop = vd_drop;
    seen.ports.generation = vd_generation;
    for (int g = 0; g < GROUPS; g++) begin
      seen.events[g] = '0;
      if (ev_valid[g] && vd_ready === 1'b1) begin
        seen.events[g].valid = 1;
        seen.events[g].dequeue = ev_dequeue[g];
        seen.events[g].ecn = ev_ecn[g];
        seen.events[g].event_generation = ev_generation[g];
        seen.events[g].signature = ev_signature[64 * g +: 64];
      end
    end

    if (cycle >= 3 && $isunknown({vd_valid, vd_ready}) || $isunknown(vd_valid & (vd_mark | vd_drop | vd_generation)))
      fail($sformatf("unknown value on vd_valid/vd_ready or a valid verdict: %b %b %b %b %b", vd_valid, vd_ready,
                     vd_mark, vd_drop, vd_generation));

    // reset and ready; outputs are judged once a reset edge has acted
    if (cycle < 3) begin
      history.push_back(seen);
      return;
    end
    if (seen.core_reset) begin
      if (vd_ready || vd_valid != 0)
        fail("vd_ready or vd_valid high while the core is in reset");
      release_cycle = -1;
      timer_steady_from = -1;
      rehash_written = 32'h0001_0000;
      rehash_known = 1;
      foreach (generation_known[g]) begin
        generation_known[g] = 0;
        flip_from[g] = -1;
      end
      foreach (awaiting[g])
        awaiting[g].delete();
      foreach (backlog[g])
        backlog[g].delete();
    end else if (release_cycle < 0) begin
      release_cycle = cycle;
    end
    if (vd_ready && !ready_was) begin
      longint delay;
      delay = cycle - release_cycle;
      if (seen.core_reset || delay != READY_CYCLES)
        fail($sformatf("vd_ready rose %0d cycles after rst_n was seen high, %0d expected", delay, READY_CYCLES));
      if (delay < ready_delay_min)
        ready_delay_min = delay;
      if (delay > ready_delay_max)
        ready_delay_max = delay;
    end
    if (!vd_ready && ready_was && !seen.core_reset)
      fail("vd_ready fell without a reset");
    ready_was = vd_ready;

    // verdicts in order per group
    for (int g = 0; g < GROUPS; g++) begin
      if (vd_valid[g]) begin
        sent_t sent;
        int latency;
        if (awaiting[g].size() == 0)
          fail($sformatf("verdict on group %0d with no event waiting", g));
        sent = awaiting[g].pop_front();
        note_generation(g, sent.cycle, vd_generation[g]);
        latency = cycle - sent.cycle;
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        if (!sent.dequeue)
          backlog[g].push_back('{sent.signature, sent.ecn, vd_generation[g]});
      end
      if (seen.events[g].valid) begin
        awaiting[g].push_back('{seen.events[g].signature, seen.events[g].ecn, seen.events[g].dequeue, cycle});
        accepted_events++;
      end
    end

    // the model runs one cycle behind, so every access of that cycle is known
    history.push_back(seen);
    if (history.size() > 1) begin
      observation_t past;
      past = history.pop_front();
      if (!predictor.step(past.events, past.core_reset, past.ports.ready, past.ports) && checking)
        fail(predictor.failure);
      if (predictor.spacing_failure != "")
        fail(predictor.spacing_failure);
      if (past.core_reset) begin
        keys_after_reset = 1;
      end else begin
        check_key_sets(keys_after_reset);
        keys_after_reset = 0;
      end
    end
  endtask

  // stimulus
  task automatic drive(stimulus_t stimulus[GROUPS]);
    @(negedge clk);
    for (int g = 0; g < GROUPS; g++) begin
      ev_valid[g] = stimulus[g].valid;
      ev_dequeue[g] = stimulus[g].dequeue;
      ev_ecn[g] = stimulus[g].ecn;
      ev_generation[g] = stimulus[g].generation;
      ev_signature[64 * g +: 64] = stimulus[g].signature;
    end
  endtask

  task automatic idle(int count);
    stimulus_t none[GROUPS];
    foreach (none[g])
      none[g] = '0;
    for (int i = 0; i < count; i++)
      drive(none);
  endtask

  // AHB-Lite master
  typedef struct {
    int id;
    bit write;
    logic [15:0] address;
    logic [2:0] size;
    logic [31:0] data;
  } transfer_t;

  typedef struct {
    transfer_t transfer;
    bit done;
    bit aborted;
    bit error;
    logic [31:0] rdata;
    longint first;
    longint last;
    real start_time;
    bit allow_okay;
    bit allow_error;
    bit expect_zero;
    bit posted_write;
    bit posted_read;
  } outcome_t;

  transfer_t ahb_queue[$];
  outcome_t outcomes[int];
  bit release_probed = 0;
  int fabric_probes = 0;
  int core_releases = 0;
  int next_transfer = 1;
  int transfers_done = 0;
  int transfers_error = 0;
  int transfers_ignored = 0;
  int transfers_aborted = 0;

  function automatic bit readable(logic [15:0] address);
    if (address[1:0] != 0)
      return 0;
    if (address <= 16'h00C)
      return 1;
    if (address >= 16'h100 && address < 16'h180)
      return 1;
    if (address >= 16'h1000 && address < 16'h2000)
      return address[9:2] <= 8'h08 || address[9:2] == 8'h10 || address[9:2] == 8'h11;
    return 0;
  endfunction

  function automatic bit writable(logic [15:0] address);
    if (address[1:0] != 0)
      return 0;
    if (address == 16'h004 || address == 16'h008)
      return 1;
    if (address >= 16'h100 && address < 16'h180)
      return 1;
    if (address >= 16'h1000 && address < 16'h2000)
      return address[9:2] <= 8'h08;
    return 0;
  endfunction

  function automatic int shift_class(logic [15:0] address);
    if (address == 16'h004 || address == 16'h008)
      return SHIFT_TIMER;
    if (address == 16'h00C)
      return SHIFT_LOOSE;
    if (address >= 16'h100 && address < 16'h180)
      return (address[4:2] == STAT_SWAP) ? SHIFT_LOOSE : SHIFT_NONE;
    if (address >= 16'h1000)
      return SHIFT_PART;
    return SHIFT_NONE;
  endfunction

  // outcome allowed for an address phase sampled now
  task automatic classify(inout outcome_t outcome, input int edges_after_release);
    real now = $realtime;
    bit core_either = 0;
    bit core_down = 0;
    transfer_t t = outcome.transfer;
    if (t.write && (t.address == 16'h004 || t.address == 16'h008))
      timer_steady_from = -1;
    if (!rst_n) begin
      if (now - rst_fall_time <= RESET_VIEW_NS)
        core_either = 1;
      else
        core_down = 1;
    end else if (now - rst_rise_time <= RESET_VIEW_NS) begin
      core_either = 1;
    end
    outcome.first = cycle;
    outcome.start_time = now;
    if (edges_after_release <= 2) begin
      outcome.allow_okay = 1;
      outcome.expect_zero = 1;
      transfers_ignored++;
      return;
    end
    if (t.size != 3'd2 || core_down) begin
      outcome.allow_error = 1;
      return;
    end
    outcome.allow_okay = 1;
    outcome.allow_error = core_either;
    if (t.write && writable(t.address)) begin
      predictor.post_write(t.id, t.address, t.data, cycle, shift_class(t.address));
      outcome.posted_write = 1;
    end else if (!t.write && readable(t.address)) begin
      predictor.post_read(t.id, t.address, cycle, shift_class(t.address));
      outcome.posted_read = 1;
    end else if (!t.write) begin
      outcome.expect_zero = 1;
    end
  endtask

  task automatic complete(inout outcome_t outcome, input bit error, input logic [31:0] rdata);
    outcome.done = 1;
    outcome.error = error;
    outcome.rdata = rdata;
    outcome.last = cycle;
    transfers_done++;
    if (debug)
      $display("debug transfer %0d %s 0x%04h cycles %0d to %0d error %b data %08h", outcome.transfer.id,
               outcome.transfer.write ? "write" : "read", outcome.transfer.address, outcome.first, cycle, error, rdata);
    if (rst_fall_time > outcome.start_time || rst_rise_time > outcome.start_time)
      outcome.allow_error = 1;
    if (error && !outcome.allow_error)
      fail($sformatf("transfer %0d to 0x%04h got ERROR, OKAY expected", outcome.transfer.id, outcome.transfer.address));
    if (!error && !outcome.allow_okay)
      fail($sformatf("transfer %0d to 0x%04h size %0d got OKAY, ERROR expected", outcome.transfer.id,
                     outcome.transfer.address, outcome.transfer.size));
    if (error)
      transfers_error++;
    if (error) begin
      if (outcome.posted_write)
        predictor.cancel_write(outcome.transfer.id);
      if (outcome.posted_read)
        predictor.drop_read(outcome.transfer.id);
      if (predictor.candidates.size() == 0)
        fail(predictor.failure);
      return;
    end
    if (outcome.posted_write) begin
      predictor.close_write(outcome.transfer.id, cycle);
      timer_written(outcome);
    end
    if (outcome.posted_read)
      predictor.close_read(outcome.transfer.id, cycle, rdata);
    if (!outcome.transfer.write && outcome.expect_zero && rdata !== 32'h0)
      fail($sformatf("read of 0x%04h returned 0x%08h, zero expected", outcome.transfer.address, rdata));
  endtask

  // A write cut by a core reset may have landed before it, so its value is
  // not trusted.
  function automatic void timer_written(outcome_t outcome);
    bit cut = rst_fall_time > outcome.start_time;
    if (outcome.transfer.address == 16'h008) begin
      rehash_written = outcome.transfer.data;
      rehash_known = !cut;
    end else if (outcome.transfer.address == 16'h004 && outcome.transfer.data[0] && rehash_known && !cut) begin
      timer_steady_from = cycle;
      timer_period = (rehash_written == 0) ? 64'h1_0000_0000 : longint'(rehash_written);
    end
  endfunction

  task automatic abort(inout outcome_t outcome);
    outcome.done = 1;
    outcome.aborted = 1;
    transfers_aborted++;
    if (outcome.posted_write && outcome.transfer.address == 16'h008)
      rehash_known = 0;
    if (outcome.posted_write)
      predictor.release_write(outcome.transfer.id, cycle + 24);
    if (outcome.posted_read)
      predictor.drop_read(outcome.transfer.id);
  endtask

  initial begin : master
    transfer_t address_phase;
    bit address_on = 0;
    transfer_t data_phase;
    bit data_on = 0;
    bit seen_ready = 1;
    bit seen_error = 0;
    logic [31:0] seen_rdata = 0;
    bit error_first = 0;
    bit error_earlier = 0;
    int edges_after_release = 0;
    int powered_edges = 0;
    int early_phases = 0;
    forever begin
      @(posedge hclk);
      // a clk edge at the same instant is counted first
      #0.001;
      if (!hresetn) begin
        edges_after_release = 0;
        early_phases = 0;
        if (data_on)
          abort(outcomes[data_phase.id]);
        data_on = 0;
        if (!address_on && ahb_queue.size() != 0) begin
          address_phase = ahb_queue.pop_front();
          address_on = 1;
        end
      end else begin
        edges_after_release++;
        if (seen_ready && address_on && edges_after_release <= FIRST_PERFORMED_EDGE)
          early_phases++;
        if (edges_after_release == FIRST_PERFORMED_EDGE && release_probed) begin
          if (early_phases != FIRST_PERFORMED_EDGE)
            fail($sformatf("%0d address phases on the first %0d hclk edges after hresetn rose, probes queued",
                           early_phases, FIRST_PERFORMED_EDGE));
          release_probed = 0;
          fabric_probes++;
        end
        if (seen_ready) begin
          if (data_on) begin
            if (seen_error && !error_earlier)
              fail("ERROR response without its first cycle (HREADYOUT low, HRESP high)");
            complete(outcomes[data_phase.id], seen_error, seen_rdata);
          end
          data_on = address_on;
          data_phase = address_phase;
          error_first = 0;
          if (address_on)
            classify(outcomes[address_phase.id], edges_after_release);
          address_on = 0;
          if (ahb_queue.size() != 0) begin
            address_phase = ahb_queue.pop_front();
            address_on = 1;
          end
        end
      end
      #0.049;
      ahb_hsel = address_on;
      ahb_htrans = address_on ? 2'b10 : 2'b00;
      ahb_haddr = address_on ? address_phase.address : ahb_haddr;
      ahb_hwrite = address_on ? address_phase.write : 1'b0;
      ahb_hsize = address_on ? address_phase.size : 3'd2;
      if (data_on && data_phase.write)
        ahb_hwdata = data_phase.data;
      @(negedge hclk);
      error_earlier = error_first;
      seen_ready = ahb_hreadyout;
      seen_error = ahb_hresp;
      seen_rdata = ahb_hrdata;
      if (powered_edges < 3) begin
        powered_edges++;
        seen_ready = 1;
        seen_error = 0;
        continue;
      end
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail("HREADYOUT or HRESP unknown");
      if (!hresetn && (!seen_ready || seen_error))
        fail("HREADYOUT low or HRESP high while hresetn is low");
      if (!hresetn)
        seen_ready = 1;
      if (hresetn && !data_on && (!seen_ready || seen_error))
        fail("HREADYOUT low or HRESP high with no transfer pending");
      if (hresetn && data_on && error_earlier && !(seen_ready && seen_error))
        fail("ERROR response longer than two cycles");
      error_first = hresetn && data_on && !seen_ready && seen_error;
    end
  end

  function automatic int ahb_push(bit write, logic [15:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    transfer_t t;
    outcome_t outcome;
    t.id = next_transfer++;
    t.write = write;
    t.address = address;
    t.size = size;
    t.data = data;
    outcome = '{default: 0};
    outcome.transfer = t;
    outcomes[t.id] = outcome;
    ahb_queue.push_back(t);
    return t.id;
  endfunction

  task automatic ahb_wait(int id);
    while (!outcomes[id].done)
      @(negedge hclk);
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    int id = ahb_push(1, address, data);
    ahb_wait(id);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    int id = ahb_push(0, address, 0);
    ahb_wait(id);
    data = outcomes[id].rdata;
  endtask

  // the model judges the data
  task automatic read_checked(logic [15:0] address);
    int id = ahb_push(0, address, 0);
    ahb_wait(id);
  endtask

  function automatic logic [15:0] part_address(int g, int number);
    return 16'h1000 + 16'(g) * 16'h400 + 16'(number) * 4;
  endfunction

  function automatic logic [15:0] stat_address(int g, int k);
    return 16'h100 + 16'(g) * 16'h20 + 16'(k) * 4;
  endfunction

  task automatic part_write_all(int number, logic [15:0] value);
    int ids[GROUPS];
    for (int g = 0; g < GROUPS; g++)
      ids[g] = ahb_push(1, part_address(g, number), {16'h0, value});
    for (int g = 0; g < GROUPS; g++)
      ahb_wait(ids[g]);
  endtask

  // model settles every open access: the window and the longest shift have passed
  task automatic settle();
    int open;
    do begin
      @(negedge clk);
      open = 0;
      foreach (predictor.candidates[c])
        open += predictor.candidates[c].writes.size() + predictor.candidates[c].reads.size();
    end while (open != 0 || ahb_queue.size() != 0);
    repeat (4) @(negedge clk);
  endtask

  task automatic read_all_registers();
    for (int a = 0; a < 16; a += 4)
      void'(ahb_push(0, 16'(a), 0));
    for (int g = 0; g < GROUPS; g++)
      for (int k = 0; k < 8; k++)
        void'(ahb_push(0, stat_address(g, k), 0));
    for (int g = 0; g < GROUPS; g++) begin
      for (int r = 0; r <= 8; r++)
        void'(ahb_push(0, part_address(g, r), 0));
      void'(ahb_push(0, part_address(g, REG_STATUS), 0));
      void'(ahb_push(0, part_address(g, REG_TOKENS), 0));
    end
    settle();
  endtask

  // resets
  // Release rst_n just after a falling edge of clk, so that the bench and the
  // core agree on the first edge that samples it high.
  task automatic core_release();
    @(negedge clk);
    #0.1;
    rst_n = 1;
    core_releases++;
  endtask

  // Release hresetn just after a falling edge of hclk. With the core up, ID
  // reads are queued one rising edge ahead, so that the master holds an
  // address phase at the release and the first three edges each sample one:
  // two are ignored and the third is performed.
  task automatic fabric_release();
    if (rst_n && $realtime - rst_rise_time > RESET_VIEW_NS + 2.0) begin
      repeat (FIRST_PERFORMED_EDGE)
        void'(ahb_push(0, 16'h000, 0));
      release_probed = 1;
    end
    @(posedge hclk);
    @(negedge hclk);
    #0.2;
    hresetn = 1;
  endtask

  task automatic core_reset_pulse(real length_ns);
    rst_n = 0;
    #(length_ns);
    core_release();
  endtask

  task automatic fabric_reset_pulse(real length_ns);
    hresetn = 0;
    #(length_ns);
    fabric_release();
  endtask

  task automatic wait_ready();
    int count = 0;
    @(negedge clk);
    while (!vd_ready) begin
      @(negedge clk);
      if (++count > 400)
        fail("vd_ready did not rise");
    end
  endtask

  // Registers that set a phase (the draw, the time base, the bucket) are
  // written while the partitions clear after a core reset: nothing steps
  // there, so the landing cycle cannot matter.
  task automatic configure_in_clear(logic [15:0] addresses[$], logic [31:0] values[$]);
    int ids[$];
    core_reset_pulse(MIN_RESET_NS);
    #(RESET_VIEW_NS + 1.0);
    foreach (addresses[i])
      ids.push_back(ahb_push(1, addresses[i], values[i]));
    foreach (ids[i])
      ahb_wait(ids[i]);
    if (vd_ready)
      fail("the writes made while the partitions clear ended after vd_ready rose");
    wait_ready();
  endtask

  task automatic part_in_clear(int number, logic [15:0] values[GROUPS]);
    logic [15:0] addresses[$];
    logic [31:0] data[$];
    for (int g = 0; g < GROUPS; g++) begin
      addresses.push_back(part_address(g, number));
      data.push_back({16'h0, values[g]});
    end
    configure_in_clear(addresses, data);
  endtask

  // signatures that hash to chosen bins, by solving the linear hash
  function automatic bit solve_signature(logic [70:0] keys[$], logic [7:0] targets[$], output logic [63:0] signature);
    logic [63:0] rows[$];
    bit values[$];
    int pivots[$];
    int rank = 0;
    foreach (keys[n])
      for (int i = 0; i < 8; i++) begin
        rows.push_back(keys[n][i +: 64]);
        values.push_back(targets[n][i]);
      end
    for (int column = 0; column < 64 && rank < rows.size(); column++) begin
      int found = -1;
      for (int r = rank; r < rows.size(); r++)
        if (rows[r][column]) begin
          found = r;
          break;
        end
      if (found < 0)
        continue;
      begin
        logic [63:0] row = rows[found];
        bit value = values[found];
        rows[found] = rows[rank];
        values[found] = values[rank];
        rows[rank] = row;
        values[rank] = value;
      end
      for (int r = 0; r < rows.size(); r++)
        if (r != rank && rows[r][column]) begin
          rows[r] ^= rows[rank];
          values[r] ^= values[rank];
        end
      pivots.push_back(column);
      rank++;
    end
    for (int r = rank; r < rows.size(); r++)
      if (values[r])
        return 0;
    signature = {$urandom, $urandom};
    for (int r = 0; r < rank; r++) begin
      logic [63:0] row = rows[r];
      row[pivots[r]] = 0;
      signature[pivots[r]] = values[r] ^ (^(row & signature));
    end
    return 1;
  endfunction

  // signature whose index in each level of one set is given; false when none is
  function automatic bit signature_for(int g, int set, logic [7:0] indexes[LEVELS], output logic [63:0] signature);
    logic [70:0] keys[$];
    logic [7:0] targets[$];
    sfb_partition part = predictor.front().parts[g];
    for (int l = 0; l < LEVELS; l++) begin
      keys.push_back(part.keys[set][l]);
      targets.push_back(indexes[l]);
    end
    if (solve_signature(keys, targets, signature))
      return 1;
    $display("note: no signature for group %0d set %0d, random one used", g, set);
    return 0;
  endfunction

  function automatic stimulus_t enqueue(logic [63:0] signature, bit ecn);
    stimulus_t s;
    s = '0;
    s.valid = 1;
    s.ecn = ecn;
    s.signature = signature;
    return s;
  endfunction

  function automatic stimulus_t dequeue(logic [63:0] signature, bit generation);
    stimulus_t s;
    s = '0;
    s.valid = 1;
    s.dequeue = 1;
    s.generation = generation;
    s.signature = signature;
    return s;
  endfunction

  // a task, not a function: Verilator may evaluate a function call in both
  // arms of a conditional, and this one pops the queue
  task automatic dequeue_oldest(int g, output stimulus_t stimulus);
    packet_t packet;
    stimulus = '0;
    if (backlog[g].size() == 0)
      return;
    packet = backlog[g].pop_front();
    stimulus = dequeue(packet.signature, packet.generation);
  endtask

  function automatic bit generation_now(int g);
    return predictor.front().parts[g].generation;
  endfunction

  task automatic start_up();
    rst_n = 0;
    hresetn = 0;
    #(30.0);
    hresetn = 1;
    #(3.0);
    core_release();
    wait_ready();
    repeat (8) @(negedge hclk);
  endtask

  // A run may chain tests, named in +test= and separated by commas. Each test
  // but the last hands the bench on to the next after its summary.
  string chained_tests[$];
  bit tests_split = 0;

  function automatic bit next_test();
    if (!tests_split) begin
      int start = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          chained_tests.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      tests_split = 1;
    end
    if (chained_tests.size() == 0)
      return 0;
    test_name = chained_tests.pop_front();
    return 1;
  endfunction

  task automatic finish(string summary);
    int unsigned part_shifts = 0;
    int unsigned timer_shifts = 0;
    idle(16);
    settle();
    checking = 0;
    if (predictor.candidates.size() == 0)
      fail(predictor.failure);
    foreach (predictor.candidates[c]) begin
      part_shifts |= predictor.candidates[c].part_shifts;
      timer_shifts |= predictor.candidates[c].timer_shifts;
    end
    $display("checked %s; %0d events, %0d verdicts compared, %0d transfers (%0d ERROR, %0d ignored, %0d cut), candidates at most %0d, vd_ready rise %0d to %0d cycles after %0d core releases, %0d fabric releases probed, register shifts %0h, timer shifts %0h (masks), swap spacing checked on %0d pairs%s, %0d key sets checked for rank %0d (%0d distinct)",
             summary, accepted_events, predictor.verdicts_checked, transfers_done, transfers_error, transfers_ignored,
             transfers_aborted, predictor.most_candidates, ready_delay_min, ready_delay_max, core_releases, fabric_probes,
             part_shifts, timer_shifts, spacing_pairs,
             (spacing_pairs == 0) ? "" : $sformatf(" (least margin over REHASH_CYCLES %0d cycles)", spacing_slack),
             key_set_checks, INDEX_BITS, key_set_ranked.num());
    if (chained_tests.size() != 0) begin
      checking = 1;
      return;
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // flows of the workload
  logic [63:0] flow_signature[GROUPS][$];
  bit flow_ecn[GROUPS][$];

  function automatic void make_flows(int count);
    for (int g = 0; g < GROUPS; g++) begin
      flow_signature[g].delete();
      flow_ecn[g].delete();
      for (int f = 0; f < count; f++) begin
        flow_signature[g].push_back({$urandom, $urandom});
        flow_ecn[g].push_back($urandom % 2);
      end
    end
  endfunction

  // flows 0 to 3 of a group are heavy and never slow down
  task automatic queue_manager_event(int g, int target, int heavy_percent, output stimulus_t stimulus);
    int flow;
    int dequeue_percent;
    int draw_percent;
    dequeue_percent = (backlog[g].size() > target) ? 60 : 35;
    draw_percent = $urandom % 100;
    if (backlog[g].size() != 0 && draw_percent < dequeue_percent) begin
      dequeue_oldest(g, stimulus);
      return;
    end
    draw_percent = $urandom % 100;
    if (draw_percent < heavy_percent)
      flow = $urandom % 4;
    else
      flow = 4 + $urandom % (flow_signature[g].size() - 4);
    stimulus = enqueue(flow_signature[g][flow], flow_ecn[g][flow]);
  endtask

  task automatic run_workload();
    int total = 9000;
    int steady_start = 3000;
    int steady_length = 2000;
    longint events_at_start;
    real time_at_start;
    real events_per_ns;
    void'($value$plusargs("cycles=%d", total));
    make_flows(1500);
    part_in_clear(REG_TICK_CYCLES, '{15, 15, 15, 15});
    reg_write(16'h008, 2600);
    reg_write(16'h004, 1);
    for (int i = 0; i < total; i++) begin
      stimulus_t stimulus[GROUPS];
      bit steady = (i >= steady_start && i < steady_start + steady_length);
      for (int g = 0; g < GROUPS; g++) begin
        if (!steady && $urandom % 16 == 0)
          stimulus[g] = '0;
        else
          queue_manager_event(g, 200, 40, stimulus[g]);
      end
      drive(stimulus);
      if (i == steady_start) begin
        events_at_start = accepted_events;
        time_at_start = $realtime;
      end
      if (i == steady_start + steady_length) begin
        events_per_ns = real'(accepted_events - events_at_start) / ($realtime - time_at_start);
        $display("FIGURE events_per_ns %0.3f", events_per_ns);
      end
      if (i % 1000 == 999)
        for (int g = 0; g < GROUPS; g++)
          void'(ahb_push(0, stat_address(g, $urandom % 8), 0));
    end
    idle(20);
    for (int g = 0; g < GROUPS; g++)
      for (int k = 0; k < 8; k++)
        void'(ahb_push(0, stat_address(g, k), 0));
    settle();
    // The full-rate stretch holds up a scrub past one request, which is dropped.
    for (int g = 0; g < GROUPS; g++) begin
      int swaps = predictor.front().stats[g][STAT_SWAP];
      int dropped = predictor.front().parts[g].discarded_requests;
      if (swaps < 2 || swaps + dropped < 3)
        fail($sformatf("group %0d saw %0d swaps and %0d dropped requests, two swaps of three requests wanted", g, swaps,
                       dropped));
    end
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_min != 12 || latency_max != 12)
      fail($sformatf("latency %0d to %0d cycles", latency_min, latency_max));
    finish($sformatf("workload of %0d cycles, %0d swaps per group (%0d requests dropped while busy), %0d drops and marks in group 0",
                     total, predictor.front().stats[0][STAT_SWAP], predictor.front().parts[0].discarded_requests,
                     predictor.front().stats[0][STAT_MARK] + predictor.front().stats[0][STAT_DROP_PROB]
                     + predictor.front().stats[0][STAT_DROP_PENALTY]));
  endtask

  // same-word sequences
  bit driven_valid[GROUPS][longint];

  task automatic drive_logged(stimulus_t stimulus[GROUPS]);
    drive(stimulus);
    for (int g = 0; g < GROUPS; g++)
      driven_valid[g][cycle] = stimulus[g].valid;
  endtask

  int same_word_sequences = 0;
  int same_word_reached = 0;
  int scrub_meetings = 0;
  int scrub_meetings_reached = 0;

  task automatic same_word_round(int round, int set_choice);
    stimulus_t plan[GROUPS][$];
    int longest = 0;
    for (int g = 0; g < GROUPS; g++) begin
      int pattern = (round + g) % 4;
      logic [6:0] words[LEVELS];
      int set = set_choice ? !predictor.front().parts[g].active : predictor.front().parts[g].active;
      bit odd[4];
      bit reached = 1;
      case (pattern)
        0: odd = '{0, 1, 1, 1};
        1: odd = '{0, 0, 0, 0};
        2: odd = '{0, 1, 0, 1};
        default: odd = '{1, 0, 0, 1};
      endcase
      for (int l = 0; l < LEVELS; l++)
        words[l] = (round % 3 == 0) ? 7'(g + 5) : 7'($urandom);
      for (int n = 0; n < 4; n++) begin
        logic [7:0] indexes[LEVELS];
        logic [63:0] signature;
        int gap = ($urandom % 3 == 0) ? $urandom % 4 : 0;
        for (int l = 0; l < LEVELS; l++)
          indexes[l] = {words[l], odd[n]};
        if (!signature_for(g, set, indexes, signature))
          reached = 0;
        if ($urandom % 4 == 0)
          plan[g].push_back(dequeue(signature, predictor.front().parts[g].generation));
        else
          plan[g].push_back(enqueue(signature, $urandom % 2));
        for (int k = 0; k < gap; k++)
          plan[g].push_back('0);
      end
      if (plan[g].size() > longest)
        longest = plan[g].size();
      same_word_sequences++;
      same_word_reached += reached;
    end
    for (int i = 0; i < longest; i++) begin
      stimulus_t stimulus[GROUPS];
      for (int g = 0; g < GROUPS; g++)
        stimulus[g] = (i < plan[g].size()) ? plan[g][i] : '0;
      drive_logged(stimulus);
    end
  endtask

  // the scrub word that an event driven next will follow
  function automatic int scrub_ahead(int g);
    sfb_model model = predictor.front();
    sfb_partition part = model.parts[g];
    longint processed = predictor.cycle_number - 1;
    int idles = 0;
    if (!part.walking)
      return -1;
    for (int i = 0; i < ENTRY + 1; i++)
      if (!part.pipe[i].valid)
        idles++;
    for (longint c = processed + 1; c <= cycle; c++)
      if (!(driven_valid[g].exists(c) && driven_valid[g][c]))
        idles++;
    return part.scrub_word + idles;
  endfunction

  task automatic run_same_word();
    part_write_all(REG_P_INCREMENT, 16'h5555);
    part_write_all(REG_P_DECREMENT, 16'h5555);
    part_write_all(REG_FREEZE_TICKS, 0);
    part_write_all(REG_BUCKET_DEPTH, 0);
    for (int g = 0; g < GROUPS; g++)
      reg_write(part_address(g, REG_THRESHOLD), g);
    settle();
    for (int round = 0; round < 120; round++)
      same_word_round(round, round % 5 == 4);
    idle(20);

    // scrub operations meeting events on the retired set
    reg_write(16'h008, 300);
    reg_write(16'h004, 1);
    for (int pass = 0; pass < 2; pass++) begin
      int guard = 0;
      while (!predictor.front().parts[0].walking) begin
        idle(1);
        if (++guard > 2000)
          fail("no swap started a scrub");
      end
      if (pass == 1)
        reg_write(16'h004, 0);
      for (int i = 0; i < 400; i++) begin
        stimulus_t stimulus[GROUPS];
        for (int g = 0; g < GROUPS; g++) begin
          int word = scrub_ahead(g);
          stimulus[g] = '0;
          if (i % 2 == 0 && word >= 1 && word <= 127) begin
            logic [7:0] indexes[LEVELS];
            logic [63:0] signature;
            int target = word - 1 + (i / 2) % 3;
            if (target > 127)
              target = 127;
            for (int l = 0; l < LEVELS; l++)
              indexes[l] = {7'(target), 1'($urandom)};
            if (signature_for(g, !predictor.front().parts[g].active, indexes, signature))
              scrub_meetings_reached++;
            stimulus[g] = enqueue(signature, $urandom % 2);
            scrub_meetings++;
          end
        end
        drive_logged(stimulus);
      end
      // events after the walk read what the scrub and the events left
      for (int round = 0; round < 40; round++)
        same_word_round(round, 1);
    end
    finish($sformatf("same-word sequences reached %0d of %0d planned sequences, %0d of %0d events next to a scrub of their word on their planned bins",
                     same_word_reached, same_word_sequences, scrub_meetings_reached, scrub_meetings));
  endtask

  // one unresponsive flow per group stays in the queue across swaps
  task automatic run_standing();
    logic [63:0] flow[GROUPS];
    int checks = 0;
    logic [31:0] value;
    for (int g = 0; g < GROUPS; g++)
      flow[g] = {$urandom, $urandom};
    part_in_clear(REG_TICK_CYCLES, '{7, 7, 7, 7});
    reg_write(16'h008, 700);
    reg_write(16'h004, 1);
    for (int i = 0; i < 3200; i++) begin
      stimulus_t stimulus[GROUPS];
      if (i % 200 == 199) begin
        idle(20);
        for (int g = 0; g < GROUPS; g++) begin
          sfb_partition part = predictor.front().parts[g];
          for (int l = 0; l < LEVELS; l++) begin
            bin_t bin = part.occupancy(part.active, l, flow[g]);
            if (bin.q != backlog[g].size())
              fail($sformatf("group %0d level %0d: model occupancy %0d, %0d packets queued", g, l, bin.q,
                             backlog[g].size()));
          end
          checks++;
        end
      end
      for (int g = 0; g < GROUPS; g++) begin
        stimulus[g] = '0;
        if ($urandom % 2 == 0) begin
          if (backlog[g].size() > 40 + 10 * g && $urandom % 2 == 0)
            dequeue_oldest(g, stimulus[g]);
          else
            stimulus[g] = enqueue(flow[g], g % 2);
        end
      end
      drive(stimulus);
    end
    idle(20);
    for (int g = 0; g < GROUPS; g++) begin
      reg_read(stat_address(g, STAT_UNDERFLOW), value);
      if (value != 0)
        fail($sformatf("group %0d counted %0d underflows", g, value));
      reg_read(stat_address(g, STAT_SWAP), value);
      if (value < 2)
        fail($sformatf("group %0d saw %0d swaps", g, value));
    end
    finish($sformatf("standing flows across %0d swaps, %0d occupancy checks", predictor.front().stats[0][STAT_SWAP],
                     checks));
  endtask

  // Queues deeper than 128 and 256 packets, across a swap. Each group holds 16
  // flows of 300 packets, so that bins of both halves of a word count past bits
  // 7 and 8. THRESHOLD lies above 128: bins raise p only once their count has
  // passed it. The standby set, which has counted every packet since reset, then
  // becomes active, so the verdicts after the swap come from the bins that took
  // those counts without being read for a verdict. The flows are then drained.
  task automatic run_deep_standing();
    localparam int FLOWS = 16;
    localparam int DEPTH = 300;
    logic [63:0] flows[GROUPS][FLOWS];
    logic [31:0] value;
    int deepest = 0;
    for (int g = 0; g < GROUPS; g++)
      for (int f = 0; f < FLOWS; f++)
        flows[g][f] = {$urandom, $urandom};
    part_write_all(REG_THRESHOLD, 200);
    part_write_all(REG_FREEZE_TICKS, 0);
    part_write_all(REG_P_INCREMENT, 16'h0400);
    settle();
    for (int i = 0; i < DEPTH; i++)
      for (int f = 0; f < FLOWS; f++) begin
        stimulus_t stimulus[GROUPS];
        for (int g = 0; g < GROUPS; g++)
          stimulus[g] = enqueue(flows[g][f], (f + g) % 2);
        drive(stimulus);
      end
    idle(20);
    for (int g = 0; g < GROUPS; g++) begin
      sfb_partition part = predictor.front().parts[g];
      for (int f = 0; f < FLOWS; f++)
        for (int l = 0; l < LEVELS; l++) begin
          bin_t bin = part.occupancy(!part.active, l, flows[g][f]);
          if (bin.q > deepest)
            deepest = bin.q;
        end
    end
    if (deepest < 257)
      fail($sformatf("the deepest standby bin counts %0d packets, fewer than planned", deepest));

    // one swap: the standby set becomes active
    for (int g = 0; g < GROUPS; g++)
      watch_flow[g] = flows[g][0];
    reg_write(16'h008, 700);
    reg_write(16'h004, 1);
    wait_swaps(1);
    reg_write(16'h004, 0);
    settle();

    // verdicts from the new active set, then the drain
    for (int i = 0; i < 4; i++)
      for (int f = 0; f < FLOWS; f++) begin
        stimulus_t stimulus[GROUPS];
        for (int g = 0; g < GROUPS; g++)
          stimulus[g] = enqueue(flows[g][f], (f + g) % 2);
        drive(stimulus);
      end
    idle(20);
    forever begin
      stimulus_t stimulus[GROUPS];
      int left = 0;
      for (int g = 0; g < GROUPS; g++) begin
        left += backlog[g].size();
        dequeue_oldest(g, stimulus[g]);
      end
      if (left == 0)
        break;
      drive(stimulus);
    end
    idle(20);
    for (int g = 0; g < GROUPS; g++) begin
      reg_read(stat_address(g, STAT_UNDERFLOW), value);
      if (value != 0)
        fail($sformatf("group %0d counted %0d underflows", g, value));
    end
    finish($sformatf("%0d flows a group, %0d packets each, deepest standby bin %0d, across %0d swap",
                     FLOWS, DEPTH, deepest, predictor.front().stats[0][STAT_SWAP]));
  endtask

  // a reset in each cycle of a transfer
  task automatic readback(logic [15:0] target);
    void'(ahb_push(0, 16'h000, 0));
    void'(ahb_push(0, 16'h004, 0));
    void'(ahb_push(0, 16'h008, 0));
    void'(ahb_push(0, target, 0));
    void'(ahb_push(0, part_address(3, REG_P_DECREMENT), 0));
    void'(ahb_push(0, stat_address(1, STAT_ENQUEUE), 0));
    settle();
  endtask

  int sweep_points = 0;

  task automatic sweep_transfer(bit core, bit write, int offset, output bit past_end);
    logic [15:0] target = part_address(1, REG_P_INCREMENT);
    int id;
    reg_write(target, 16'h0321);
    reg_write(16'h008, 32'h0000_1234);
    settle();
    @(posedge hclk);
    id = write ? ahb_push(1, target, 32'h0000_7654) : ahb_push(0, target, 0);
    while (outcomes[id].first == 0 && !outcomes[id].done)
      @(posedge clk);
    if (core) begin
      repeat (offset) @(posedge clk);
      #0.1;
    end else begin
      repeat (offset) @(posedge hclk);
      #0.3;
    end
    past_end = outcomes[id].done;
    if (core) begin
      core_reset_pulse(MIN_RESET_NS);
      wait_ready();
    end else begin
      fabric_reset_pulse(MIN_RESET_NS);
      repeat (4) @(posedge hclk);
    end
    ahb_wait(id);
    readback(target);
    sweep_points++;
  endtask

  task automatic run_reset_sweep();
    for (int core = 0; core < 2; core++)
      for (int write = 0; write < 2; write++) begin
        bit past_end = 0;
        for (int offset = 0; !past_end && offset < 40; offset++)
          sweep_transfer(core, write, offset, past_end);
      end
    finish($sformatf("%0d reset starts over reads and writes", sweep_points));
  endtask

  // limits of p, q, the stamp, the draw and the bucket
  task automatic enqueue_burst(int g, logic [63:0] signature, int count, bit ecn);
    for (int i = 0; i < count; i++) begin
      stimulus_t stimulus[GROUPS];
      foreach (stimulus[k])
        stimulus[k] = '0;
      stimulus[g] = enqueue(signature, ecn);
      drive(stimulus);
    end
  endtask

  task automatic dequeue_burst(int g, logic [63:0] signature, int count);
    for (int i = 0; i < count; i++) begin
      stimulus_t stimulus[GROUPS];
      foreach (stimulus[k])
        stimulus[k] = '0;
      stimulus[g] = dequeue(signature, generation_now(g));
      drive(stimulus);
    end
  endtask

  // a signature whose indexes in the active set are all empty
  function automatic logic [63:0] fresh_signature(int g);
    sfb_partition part = predictor.front().parts[g];
    for (int tries = 0; tries < 1000; tries++) begin
      logic [63:0] signature = {$urandom, $urandom};
      bit empty = 1;
      for (int s = 0; s < 2; s++)
        for (int l = 0; l < LEVELS; l++)
          if (part.occupancy(s, l, signature) != 0)
            empty = 0;
      if (empty)
        return signature;
    end
    return {$urandom, $urandom};
  endfunction

  int draw_edges = 0;

  // Draw that an enqueue driven in cycle event_cycle meets. The model takes an
  // event logged in cycle e as its input of cycle e - 1.
  function automatic logic [31:0] draw_at(int g, longint event_cycle);
    logic [31:0] draw = predictor.front().parts[g].draw;
    for (longint c = predictor.cycle_number; c < event_cycle - 1 + STAGE_P7; c++)
      draw = draw_step(draw);
    return draw;
  endfunction

  // an enqueue whose pmin is the draw it meets (a pass), or one above it (a mark)
  task automatic draw_edge(int g, int above);
    logic [31:0] draw;
    longint event_cycle;
    int verdicts_before;
    logic [63:0] signature = fresh_signature(g);
    stimulus_t stimulus[GROUPS];
    do begin
      event_cycle = cycle + 80;
      draw = draw_at(g, event_cycle);
      if (draw[15:0] >= 16'hFFF0)
        idle(1);
    end while (draw[15:0] >= 16'hFFF0);
    reg_write(part_address(g, REG_P_INCREMENT), {16'h0, draw[15:0] + 16'(above)});
    while (cycle + 1 < event_cycle)
      idle(1);
    verdicts_before = predictor.front().stats[g][above ? STAT_MARK : STAT_PASS];
    foreach (stimulus[k])
      stimulus[k] = '0;
    stimulus[g] = enqueue(signature, 1);
    drive(stimulus);
    idle(16);
    if (predictor.front().stats[g][above ? STAT_MARK : STAT_PASS] != verdicts_before + 1)
      fail($sformatf("group %0d: the enqueue at the draw edge (draw %04h) was not the %s planned", g, draw[15:0],
                     above ? "mark" : "pass"));
    draw_edges++;
  endtask

  int carried_edges = 0;

  function automatic bit carried_fits(logic [15:0] draw, int mode, output logic [15:0] increment);
    increment = (mode < 2) ? draw + 1 : draw;
    case (mode)
      0: return draw <= 16'hFFFD && increment[7:0] == 8'hFF;
      1: return draw <= 16'hFFFD && increment[15:8] == 8'hFF;
      2: return increment != 0 && increment[7:0] == 8'h00;
      default: return increment != 0 && increment[15:8] == 8'h00;
    endcase
  endfunction

  // Two enqueues in back-to-back cycles on the two bins of one word, the second
  // carrying the first's update. The first flow comes back with P_INCREMENT at
  // zero and meets a draw one below its p (modes 0 and 1, a mark) or equal to
  // it (modes 2 and 3, a pass). A carried bit of p stuck at 0 or 1 then changes
  // the verdict, since each mode fills or clears a byte of p. The flows share
  // words in the levels of the given parity only.
  task automatic carried_edge(int g, bit first_odd, int mode, int parity);
    sfb_partition part = predictor.front().parts[g];
    int set = part.active;
    logic [7:0] first_indexes[LEVELS];
    logic [7:0] second_indexes[LEVELS];
    logic [63:0] first;
    logic [63:0] second;
    logic [15:0] increment;
    logic [31:0] draw;
    longint event_cycle;
    int verdicts_before;
    bit found = 0;
    stimulus_t stimulus[GROUPS];

    for (int tries = 0; tries < 400 && !found; tries++) begin
      bit clear = 1;
      for (int l = 0; l < LEVELS; l++) begin
        logic [6:0] word = 7'($urandom);
        logic [6:0] other = (l % 2 == parity) ? word : 7'($urandom);
        first_indexes[l] = {word, first_odd};
        second_indexes[l] = {other, !first_odd};
        if (l % 2 != parity && other == word)
          clear = 0;
        for (int b = 0; b < 2; b++)
          if (part.read_bin(set, l, 2 * word + b, part.epoch[set]) != '0
              || part.read_bin(set, l, 2 * other + b, part.epoch[set]) != '0)
            clear = 0;
      end
      found = clear && signature_in(part, set, first_indexes, first) && signature_in(part, set, second_indexes, second);
    end
    if (!found)
      fail($sformatf("no pair of flows on empty words of group %0d", g));

    event_cycle = cycle + 80;
    draw = draw_at(g, event_cycle);
    while (!carried_fits(draw[15:0], mode, increment)) begin
      draw = draw_step(draw);
      event_cycle++;
    end

    reg_write(part_address(g, REG_P_INCREMENT), {16'h0, increment});
    foreach (stimulus[k])
      stimulus[k] = '0;
    stimulus[g] = enqueue(first, 1);
    drive(stimulus);
    stimulus[g] = enqueue(second, 1);
    drive(stimulus);
    idle(12);
    reg_write(part_address(g, REG_P_INCREMENT), 0);
    if (cycle + 1 >= event_cycle)
      fail($sformatf("the draw edge of group %0d came before P_INCREMENT was cleared", g));
    while (cycle + 1 < event_cycle)
      idle(1);
    verdicts_before = predictor.front().stats[g][(mode < 2) ? STAT_MARK : STAT_PASS];
    stimulus[g] = enqueue(first, 1);
    drive(stimulus);
    idle(16);
    if (predictor.front().stats[g][(mode < 2) ? STAT_MARK : STAT_PASS] != verdicts_before + 1)
      fail($sformatf("group %0d: the enqueue at the draw edge (mode %0d, draw %04h) was not the %s planned", g, mode,
                     draw[15:0], (mode < 2) ? "mark" : "pass"));
    carried_edges++;
  endtask

  task automatic run_limits();
    logic [63:0] signature;

    // q saturates at 2047 and comes back down
    reg_write(part_address(0, REG_THRESHOLD), 2047);
    signature = fresh_signature(0);
    enqueue_burst(0, signature, 2100, 0);
    reg_write(part_address(0, REG_THRESHOLD), 2045);
    reg_write(part_address(0, REG_FREEZE_TICKS), 0);
    reg_write(part_address(0, REG_P_INCREMENT), 16'h3000);
    enqueue_burst(0, signature, 3, 0);
    idle(16);
    if (predictor.front().parts[0].occupancy(predictor.front().parts[0].active, 0, signature).q != 2047)
      fail("model occupancy did not saturate");
    dequeue_burst(0, signature, 2060);
    enqueue_burst(0, signature, 3, 0);

    // p saturates into the penalty box, the bucket empties and refills
    part_in_clear(REG_BUCKET_INTERVAL, '{20, 21, 22, 23});
    for (int g = 1; g < GROUPS; g++) begin
      reg_write(part_address(g, REG_THRESHOLD), 0);
      reg_write(part_address(g, REG_FREEZE_TICKS), 0);
      reg_write(part_address(g, REG_P_INCREMENT), 16'h7000);
      reg_write(part_address(g, REG_BUCKET_DEPTH), 3 + g);
    end
    settle();
    for (int g = 1; g < GROUPS; g++) begin
      signature = fresh_signature(g);
      enqueue_burst(g, signature, 40, g % 2);
      idle(8);
      read_checked(part_address(g, REG_TOKENS));
      idle(200);
      read_checked(part_address(g, REG_TOKENS));
      reg_write(part_address(g, REG_BUCKET_DEPTH), 1);
      idle(10);
      read_checked(part_address(g, REG_TOKENS));
      enqueue_burst(g, signature, 10, 0);
    end

    // dequeues that find empty bins
    for (int g = 0; g < GROUPS; g++)
      dequeue_burst(g, fresh_signature(g), 5);
    idle(16);
    for (int g = 0; g < GROUPS; g++)
      void'(ahb_push(0, stat_address(g, STAT_UNDERFLOW), 0));
    settle();
    if (predictor.front().stats[1][STAT_UNDERFLOW] < 5)
      fail("dequeues of empty bins were not counted");

    // the freeze stamp wraps: a bin left alone for about 16 ticks
    part_in_clear(REG_TICK_CYCLES, '{3, 3, 3, 3});
    for (int g = 0; g < GROUPS; g++) begin
      reg_write(part_address(g, REG_FREEZE_TICKS), 5);
      reg_write(part_address(g, REG_THRESHOLD), 0);
      reg_write(part_address(g, REG_P_INCREMENT), 16'h1800);
      reg_write(part_address(g, REG_BUCKET_DEPTH), 0);
    end
    settle();
    for (int g = 0; g < GROUPS; g++) begin
      signature = fresh_signature(g);
      for (int gap = 56; gap < 76; gap += 2) begin
        enqueue_burst(g, signature, 1, 1);
        idle(gap);
      end
    end

    // draw at the edge of pmin, and draw seeds at their limits
    for (int n = 0; n < 12; n++) begin
      if (n % 4 == 0)
        part_in_clear(REG_DRAW_SEED, (n == 4) ? '{16'h0000, 16'hFFFF, 16'h0001, 16'h8000}
                                              : '{16'hFFFF, 16'h0000, 16'h7FFF, 16'hACE1});
      if (n % 4 == 0) begin
        for (int g = 0; g < GROUPS; g++) begin
          reg_write(part_address(g, REG_FREEZE_TICKS), 0);
          reg_write(part_address(g, REG_THRESHOLD), 0);
        end
        settle();
      end
      draw_edge(n % GROUPS, n % 2);
    end
    for (int g = 0; g < GROUPS; g++)
      reg_write(part_address(g, REG_P_INCREMENT), 16'h0001);
    settle();
    for (int g = 0; g < GROUPS; g++)
      enqueue_burst(g, fresh_signature(g), 30, 1);

    // a bin carried to the next operation on its word, at the draw's edge
    part_write_all(REG_THRESHOLD, 0);
    part_write_all(REG_FREEZE_TICKS, 0);
    settle();
    for (int g = 0; g < GROUPS; g++)
      for (int order = 0; order < 2; order++)
        for (int mode = 0; mode < 4; mode++)
          for (int parity = 0; parity < 2; parity++)
            carried_edge(g, order, mode, parity);
    finish($sformatf("q and p saturation, underflow, stamp wrap, %0d draw edges, %0d after a carried bin, bucket empty and full",
                     draw_edges, carried_edges));
  endtask

  // configuration changes and swaps under traffic
  int config_writes = 0;

  task automatic config_change();
    int g = $urandom % GROUPS;
    int number = $urandom % 9;
    logic [15:0] value = $urandom;
    sfb_partition part = predictor.front().parts[g];
    case (number)
      REG_THRESHOLD: value = 8 + $urandom % 24;
      REG_FREEZE_TICKS: value = $urandom % 4;
      REG_P_INCREMENT: value = 16'h0200 + $urandom % 16'h2000;
      REG_P_DECREMENT: value = $urandom % 16'h1000;
      // Raise the tick and bucket periods only: a period written below the
      // running count is outside what the document defines.
      REG_TICK_CYCLES: value = part.tick_cycles + 1 + $urandom % 8;
      REG_BUCKET_INTERVAL: value = part.bucket_interval + 1 + $urandom % 8;
      REG_BUCKET_DEPTH: value = 4 + $urandom % 20;
      default: ;
    endcase
    reg_write(part_address(g, number), {16'h0, value});
    config_writes++;
  endtask

  task automatic run_config();
    int stat_clears = 0;
    make_flows(400);
    part_in_clear(REG_TICK_CYCLES, '{11, 13, 9, 11});
    reg_write(16'h008, 1500);
    settle();
    reg_write(16'h004, 1);
    for (int i = 0; i < 7000; i++) begin
      stimulus_t stimulus[GROUPS];
      // Writes start after the first swap: until then the timer's phase is
      // open, and each write's landing cycles would multiply with it.
      bit settled = predictor.front().stats[0][STAT_SWAP] != 0 && predictor.candidates.size() < 8;
      for (int g = 0; g < GROUPS; g++)
        if ($urandom % 8 == 0)
          stimulus[g] = '0;
        else
          queue_manager_event(g, 120, 50, stimulus[g]);
      drive(stimulus);
      if (settled && i % 150 == 75 && ahb_queue.size() == 0)
        fork
          config_change();
        join_none
      if (settled && i % 700 == 350) begin
        void'(ahb_push(1, stat_address($urandom % GROUPS, $urandom % 7), 0));
        stat_clears++;
      end
      if (i % 400 == 200)
        void'(ahb_push(0, stat_address($urandom % GROUPS, $urandom % 7), 0));
    end
    idle(20);
    finish($sformatf("%0d configuration writes and %0d statistics clears under traffic, %0d swaps (%0d requests dropped while busy)",
                     config_writes, stat_clears, predictor.front().stats[0][STAT_SWAP],
                     predictor.front().parts[0].discarded_requests));
  endtask

  // bus behaviour
  task automatic run_ahb();
    logic [15:0] unmapped[$] = '{16'h010, 16'h0FC, 16'h180, 16'h0FFC, 16'h1024, 16'h103C, 16'h1048, 16'h13FC,
                                 16'h2000, 16'hFFFC};
    logic [2:0] sizes[$] = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd7};
    int ids[$];

    // single transfers to every register
    read_all_registers();
    for (int g = 0; g < GROUPS; g++)
      for (int r = 0; r <= 8; r++) begin
        if (r == REG_TICK_CYCLES || r == REG_BUCKET_INTERVAL || r == REG_DRAW_SEED)
          continue;
        reg_write(part_address(g, r), $urandom);
        void'(ahb_push(0, part_address(g, r), 0));
        settle();
      end
    for (int r = REG_TICK_CYCLES; r <= REG_DRAW_SEED; r++) begin
      logic [15:0] addresses[$];
      logic [31:0] values[$];
      for (int g = 0; g < GROUPS; g++) begin
        addresses.push_back(part_address(g, r));
        values.push_back($urandom);
      end
      configure_in_clear(addresses, values);
      read_all_registers();
    end
    reg_write(16'h008, 32'hA5C3_0F17);
    reg_write(16'h000, 32'hFFFF_FFFF);
    reg_write(16'h00C, 32'hFFFF_FFFF);
    read_all_registers();

    // unmapped addresses read zero and ignore writes
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      void'(ahb_push(0, unmapped[i], 0));
    end
    settle();
    read_all_registers();

    // other sizes get ERROR and do nothing
    foreach (sizes[i]) begin
      void'(ahb_push(1, part_address(i % GROUPS, REG_THRESHOLD), 32'h0000_0555, sizes[i]));
      void'(ahb_push(0, part_address(i % GROUPS, REG_THRESHOLD), 0, sizes[i]));
      void'(ahb_push(1, 16'h008, 32'h0000_0099, sizes[i]));
      void'(ahb_push(0, 16'h000, 0, sizes[i]));
    end
    settle();
    read_all_registers();

    // back-to-back transfers, reads after writes to one register
    for (int n = 0; n < 6; n++) begin
      int g = $urandom % GROUPS;
      void'(ahb_push(1, part_address(g, REG_P_DECREMENT), $urandom));
      void'(ahb_push(0, part_address(g, REG_P_DECREMENT), 0));
      void'(ahb_push(1, part_address(g, REG_P_DECREMENT), $urandom));
      void'(ahb_push(0, part_address(g, REG_P_DECREMENT), 0));
      void'(ahb_push(0, 16'h000, 0));
      void'(ahb_push(1, 16'h008, $urandom));
      void'(ahb_push(0, 16'h008, 0));
      void'(ahb_push(0, 16'h004, 0));
      void'(ahb_push(1, 16'h100, 0));
      void'(ahb_push(0, unmapped[n], 0));
      void'(ahb_push(1, part_address(g, REG_THRESHOLD), 0, 3'd1));
      void'(ahb_push(0, part_address(g, REG_THRESHOLD), 0));
      settle();
    end

    // statistics clear
    make_flows(100);
    for (int i = 0; i < 300; i++) begin
      stimulus_t stimulus[GROUPS];
      for (int g = 0; g < GROUPS; g++)
        queue_manager_event(g, 30, 30, stimulus[g]);
      drive(stimulus);
    end
    idle(20);
    read_all_registers();
    for (int g = 0; g < GROUPS; g++)
      for (int k = 0; k < 8; k++)
        void'(ahb_push(1, stat_address(g, k), $urandom));
    settle();
    read_all_registers();

    // accesses in the first cycles after each reset
    hresetn = 0;
    #(MIN_RESET_NS);
    void'(ahb_push(0, 16'h000, 0));
    void'(ahb_push(1, part_address(2, REG_THRESHOLD), 32'h0000_0077));
    void'(ahb_push(0, 16'h008, 0));
    void'(ahb_push(1, part_address(2, REG_P_INCREMENT), 32'h0000_1111));
    repeat (3) @(posedge hclk);
    fabric_release();
    settle();
    read_all_registers();
    if (transfers_ignored < 2)
      fail("no transfer met the first edges after hresetn");

    rst_n = 0;
    #(MIN_RESET_NS);
    core_release();
    void'(ahb_push(0, 16'h008, 0));
    void'(ahb_push(1, part_address(1, REG_THRESHOLD), 32'h0000_0066));
    for (int n = 0; n < 8; n++)
      void'(ahb_push(0, part_address(1, REG_THRESHOLD), 0));
    wait_ready();
    settle();
    read_all_registers();
    finish("registers, sizes, unmapped addresses, back-to-back transfers, statistics clear, first edges after resets");
  endtask

  // resets in the middle of traffic
  task automatic traffic(int cycles, int idle_percent);
    for (int i = 0; i < cycles; i++) begin
      stimulus_t stimulus[GROUPS];
      for (int g = 0; g < GROUPS; g++)
        if ($urandom % 100 < idle_percent)
          stimulus[g] = '0;
        else
          queue_manager_event(g, 60, 40, stimulus[g]);
      drive(stimulus);
    end
  endtask

  task automatic random_registers(int round);
    logic [15:0] addresses[$];
    logic [31:0] values[$];
    addresses.push_back(part_address(round % GROUPS, REG_DRAW_SEED));
    addresses.push_back(part_address((round + 1) % GROUPS, REG_DRAW_SEED));
    addresses.push_back(part_address((round + 2) % GROUPS, REG_TICK_CYCLES));
    addresses.push_back(part_address((round + 3) % GROUPS, REG_BUCKET_INTERVAL));
    values.push_back($urandom);
    values.push_back($urandom);
    values.push_back($urandom % 64);
    values.push_back($urandom % 64);
    configure_in_clear(addresses, values);
    for (int g = 0; g < GROUPS; g++) begin
      reg_write(part_address(g, REG_THRESHOLD), $urandom % 32);
      reg_write(part_address(g, REG_P_INCREMENT), $urandom);
      reg_write(part_address(g, REG_KEY_SEED), $urandom);
    end
    reg_write(16'h008, 300 + $urandom % 300);
    reg_write(16'h004, 1);
  endtask

  task automatic traffic_through(int kind);
    int delay = $urandom % 40;
    fork
      traffic(delay + 400, 5);
      begin
        repeat (delay + 40) @(negedge clk);
        #($urandom % 1000 / 1000.0);
        case (kind)
          0: core_reset_pulse(MIN_RESET_NS);
          1: fabric_reset_pulse(MIN_RESET_NS);
          2: begin
            rst_n = 0;
            #($urandom % 5);
            hresetn = 0;
            #(MIN_RESET_NS);
            fabric_release();
            #($urandom % 5);
            core_release();
          end
          default: begin
            hresetn = 0;
            #($urandom % 5);
            rst_n = 0;
            #(MIN_RESET_NS);
            core_release();
            fabric_release();
          end
        endcase
      end
      begin
        repeat (delay + 30) @(negedge clk);
        for (int n = 0; n < 6; n++)
          void'(ahb_push($urandom % 2, part_address($urandom % GROUPS, REG_P_DECREMENT), $urandom));
      end
    join
  endtask

  task automatic run_reset_traffic();
    int resets = 0;
    make_flows(300);
    for (int round = 0; round < 2; round++)
      for (int kind = 0; kind < 4; kind++) begin
        random_registers(4 * round + kind);
        traffic(300, 3);
        traffic_through(kind);
        resets++;
        settle();
        if (!vd_ready)
          wait_ready();
        read_all_registers();
      end
    finish($sformatf("%0d resets under traffic (core, fabric, both in either order)", resets));
  endtask

  // bins emptied by dequeues, long rehash periods, bucket and counter limits
  logic [63:0] watch_flow[GROUPS];
  int drain_checks = 0;
  int drain_plans = 0;
  int drain_reached = 0;

  function automatic logic [7:0] empty_index(sfb_partition part, int set, int level, int avoid);
    logic [7:0] index;
    for (int tries = 0; tries < 1000; tries++) begin
      bin_t bin;
      index = 8'($urandom);
      bin = part.read_bin(set, level, index, part.epoch[set]);
      if (int'(index) != avoid && bin.q == 0 && bin.p == 0)
        break;
    end
    return index;
  endfunction

  function automatic bit signature_in(sfb_partition part, int set, logic [7:0] indexes[LEVELS],
                                      output logic [63:0] signature);
    logic [70:0] keys[$];
    logic [7:0] targets[$];
    for (int l = 0; l < LEVELS; l++) begin
      keys.push_back(part.keys[set][l]);
      targets.push_back(indexes[l]);
    end
    return solve_signature(keys, targets, signature);
  endfunction

  // Two flows share their bins in every level but one. The second raises its
  // own bin there to 0xFFFF and drains it, so its next enqueue leaves the
  // penalty box only if the dequeue that emptied the bin lowered p.
  task automatic drain_level(int level);
    logic [63:0] drained[GROUPS];
    int set[GROUPS];
    bit generation[GROUPS];
    stimulus_t plan[GROUPS][$];
    for (int g = 0; g < GROUPS; g++) begin
      sfb_partition part = predictor.front().parts[g];
      logic [7:0] indexes[LEVELS];
      logic [63:0] shared;
      bit found = 0;
      int draws = 0;
      set[g] = part.active;
      generation[g] = part.generation;

      // A pair that does not solve is drawn again. Only a first draw that
      // solves counts as reached.
      for (int tries = 0; tries < 200 && !found; tries++) begin
        draws++;
        for (int l = 0; l < LEVELS; l++)
          indexes[l] = empty_index(part, set[g], l, -1);
        if (!signature_in(part, set[g], indexes, drained[g]))
          continue;
        indexes[level] = empty_index(part, set[g], level, indexes[level]);
        found = signature_in(part, set[g], indexes, shared);
      end
      if (!found)
        fail($sformatf("no pair of flows for the drain of group %0d level %0d", g, level));
      drain_plans++;
      if (draws == 1)
        drain_reached++;
      else
        $display("note: drain of group %0d level %0d solved on draw %0d", g, level, draws);
      plan[g] = '{enqueue(shared, 0), enqueue(shared, 0), enqueue(drained[g], 0), enqueue(drained[g], 0),
                  dequeue(drained[g], generation[g]), dequeue(drained[g], generation[g]), enqueue(drained[g], 0)};
    end
    for (int i = 0; i < 7; i++) begin
      stimulus_t stimulus[GROUPS];
      for (int g = 0; g < GROUPS; g++)
        stimulus[g] = plan[g][i];
      drive(stimulus);
    end
    idle(20);

    // the model holds the drained bin at p 0 and the shared bins saturated
    for (int g = 0; g < GROUPS; g++) begin
      sfb_partition part = predictor.front().parts[g];
      bit held = part.active == set[g] && part.generation == generation[g];
      for (int l = 0; l < LEVELS; l++) begin
        bin_t bin = part.occupancy(set[g], l, drained[g]);
        if (l == level ? (bin.q != 1 || bin.p != 0) : bin.p != 16'hFFFF)
          held = 0;
      end
      if (!held)
        fail($sformatf("drain of group %0d level %0d set %0d did not reach its bins", g, level, set[g]));
      drain_checks++;
    end
  endtask

  // Events on every group around each swap request, so that verdicts time it.
  // The wait ends once a single timer phase is left.
  task automatic wait_swaps(int count);
    int guard = 0;
    while (predictor.front().stats[0][STAT_SWAP] < count || predictor.candidates.size() != 1) begin
      sfb_model model = predictor.front();
      longint ahead = longint'(model.rehash_cycles) - 1 - longint'(model.timer_count);
      stimulus_t stimulus[GROUPS];
      for (int g = 0; g < GROUPS; g++)
        stimulus[g] = (ahead < 32 || model.timer_count < 32) ? enqueue(watch_flow[g], g % 2) : '0;
      drive_logged(stimulus);
      if (++guard > 20000)
        fail($sformatf("swap %0d did not come", count));
    end
    idle(1);
  endtask

  // model cycle of the last scrub operation of group g if no further event is
  // driven; the model's cycle m carries the events the bench logged in m + 1
  function automatic longint walk_end(int g);
    sfb_partition part = predictor.front().parts[g];
    longint processed = predictor.cycle_number - 1;
    int left = 128 - part.scrub_word;
    longint x = processed;
    if (!part.walking)
      return -1;
    while (left > 0) begin
      longint entered;
      bit busy;
      x++;
      entered = x - STAGE_P1;
      if (entered <= processed)
        busy = part.pipe[processed - entered].valid;
      else
        busy = driven_valid[g].exists(entered + 1) && driven_valid[g][entered + 1];
      if (!busy)
        left--;
    end
    return x;
  endfunction

  // model cycle in which an event driven at the next falling edge is in P1
  function automatic longint next_entry();
    return cycle + 1 + ENTRY;
  endfunction

  function automatic longint processed_cycle();
    return predictor.cycle_number - 1;
  endfunction

  // model cycle of the timer's next request
  function automatic longint next_request();
    sfb_model model = predictor.front();
    return processed_cycle() + longint'(model.rehash_cycles) - longint'(model.timer_count);
  endfunction

  function automatic bit near_request();
    sfb_model model = predictor.front();
    return longint'(model.rehash_cycles) - 1 - longint'(model.timer_count) < 32 || model.timer_count < 32;
  endfunction

  // queue-manager traffic, in every cycle on dense groups, around each request
  // on all, and one cycle in four otherwise
  task automatic rehash_step(bit dense[GROUPS]);
    stimulus_t stimulus[GROUPS];
    bit near = near_request();
    for (int g = 0; g < GROUPS; g++) begin
      stimulus[g] = '0;
      if (dense[g] || near || $urandom % 4 == 0)
        queue_manager_event(g, 60, 40, stimulus[g]);
    end
    drive_logged(stimulus);
  endtask

  // the packet of group g with this signature, taken out of the queue
  function automatic bit take_packet(int g, logic [63:0] signature, output bit generation);
    foreach (backlog[g][k])
      if (backlog[g][k].signature == signature) begin
        generation = backlog[g][k].generation;
        backlog[g].delete(k);
        return 1;
      end
    return 0;
  endfunction

  // Penalty-box events on every group while bucket registers are written:
  // the passes show the cycle in which each write lands.
  task automatic penalty_stream(logic [63:0] flows[GROUPS], int cycles, int numbers[$], logic [15:0] values[$]);
    fork
      begin
        repeat (20) @(negedge clk);
        foreach (numbers[i])
          part_write_all(numbers[i], values[i]);
      end
      for (int i = 0; i < cycles; i++) begin
        stimulus_t stimulus[GROUPS];
        for (int g = 0; g < GROUPS; g++)
          stimulus[g] = enqueue(flows[g], 0);
        drive(stimulus);
      end
    join
    idle(16);
  endtask

  task automatic run_rehash();
    logic [63:0] mark_flow;
    logic [63:0] boxed[GROUPS];
    longint target[GROUPS];
    longint walk_last[GROUPS];
    int swaps_before[GROUPS];
    int dropped_before[GROUPS];
    bit judged[GROUPS];
    int swaps;
    int guard;
    bit steering;

    for (int g = 0; g < GROUPS; g++)
      watch_flow[g] = {$urandom, $urandom};
    part_write_all(REG_THRESHOLD, 1);
    part_write_all(REG_FREEZE_TICKS, 0);
    part_write_all(REG_P_INCREMENT, 16'hFFFF);
    part_write_all(REG_P_DECREMENT, 16'hFFFF);

    // A depth lowered below the tokens caps them while penalty-box events take
    // one in every cycle. The bucket keeps its reset interval of 64 cycles, so
    // that the cycle in which the new depth first acts is almost surely one
    // that takes a token and adds none. The raise to 200 is written just after
    // a token was added, so that no add falls in its landing window.
    for (int g = 0; g < GROUPS; g++) begin
      while (predictor.front().parts[g].bucket_count != 2)
        idle(1);
      reg_write(part_address(g, REG_BUCKET_DEPTH), 200);
    end
    idle(200 * 64 + 64);
    for (int g = 0; g < GROUPS; g++)
      boxed[g] = fresh_signature(g);
    penalty_stream(boxed, 300, '{REG_BUCKET_DEPTH}, '{5});
    for (int g = 0; g < GROUPS; g++)
      if (predictor.front().parts[g].clamped_takes == 0)
        fail($sformatf("group %0d never took a token above the lowered depth", g));
    read_all_registers();

    // a swap every 4500 cycles, which needs bit 12 of the timer's count
    part_write_all(REG_BUCKET_DEPTH, 0);
    part_write_all(REG_BUCKET_INTERVAL, 0);
    settle();
    reg_write(16'h008, 4500);
    reg_write(16'h004, 1);

    // every level of set 0, then of set 1 after the first swap
    for (int l = 0; l < LEVELS; l++)
      drain_level(l);
    wait_swaps(1);
    for (int l = 0; l < LEVELS; l++)
      drain_level(l);
    wait_swaps(2);
    reg_write(16'h004, 0);

    // group 1 marks past the low half of its counter, while the buckets fill
    // past 32767 tokens
    for (int g = 0; g < GROUPS; g++)
      boxed[g] = fresh_signature(g);
    penalty_stream(boxed, 200, '{REG_BUCKET_INTERVAL, REG_BUCKET_DEPTH}, '{0, 16'hFFFF});
    reg_write(part_address(1, REG_THRESHOLD), 0);
    reg_write(part_address(1, REG_P_INCREMENT), 16'hFFFE);
    settle();
    mark_flow = fresh_signature(1);
    enqueue_burst(1, mark_flow, 1, 1);
    idle(20);
    reg_write(part_address(1, REG_THRESHOLD), 2047);
    settle();
    enqueue_burst(1, mark_flow, 65560, 1);
    idle(16);
    if (predictor.front().stats[1][STAT_MARK] < 32'h0001_0000)
      fail($sformatf("%0d marks in group 1, 65536 wanted", predictor.front().stats[1][STAT_MARK]));
    read_all_registers();

    // Steer each group's scrub to end next to a request. In groups 0 and 2 the
    // request falls in the last cycle of the walk and is dropped, in groups 1
    // and 3 it falls in the cycle after and swaps at once.
    reg_write(16'h008, 200);
    reg_write(16'h004, 1);
    swaps = predictor.front().stats[0][STAT_SWAP];
    guard = 0;
    while (predictor.front().stats[0][STAT_SWAP] == swaps || predictor.candidates.size() != 1) begin
      stimulus_t stimulus[GROUPS];
      for (int g = 0; g < GROUPS; g++)
        stimulus[g] = enqueue(watch_flow[g], g % 2);
      drive_logged(stimulus);
      if (++guard > 2000)
        fail("the swap after enabling the timer did not come");
    end
    begin
      sfb_model model = predictor.front();
      longint processed = predictor.cycle_number - 1;
      for (int g = 0; g < GROUPS; g++) begin
        longint request = processed + longint'(model.rehash_cycles) - longint'(model.timer_count);
        longint last = walk_end(g);
        while (request < last + 1 || request - model.rehash_cycles <= processed)
          request += model.rehash_cycles;
        target[g] = request;
        walk_last[g] = -1;
      end
    end
    do begin
      stimulus_t stimulus[GROUPS];
      steering = 0;
      for (int g = 0; g < GROUPS; g++) begin
        stimulus[g] = '0;
        if (walk_last[g] < 0) begin
          longint last = walk_end(g);
          if (last < 0)
            fail($sformatf("the walk of group %0d ended before it was steered", g));
          if (last + g % 2 < target[g]) begin
            stimulus[g] = enqueue(watch_flow[g], g % 2);
            steering = 1;
          end else begin
            walk_last[g] = last;
          end
        end
      end
      drive_logged(stimulus);
    end while (steering);
    for (int g = 0; g < GROUPS; g++) begin
      swaps_before[g] = predictor.front().stats[g][STAT_SWAP];
      dropped_before[g] = predictor.front().parts[g].requests_at_walk_end;
      judged[g] = 0;
    end

    // Events in every cycle from the end of each walk to just after its swap
    // time the swap, then sparse ones let the next walk end before the
    // request after it.
    for (int i = 0; i < 600; i++) begin
      stimulus_t stimulus[GROUPS];
      longint processed = predictor.cycle_number - 1;
      longint entry = next_entry();
      for (int g = 0; g < GROUPS; g++) begin
        bit close = entry > walk_last[g] && entry <= target[g] + 4;
        bit sparse = i % 8 == g && processed >= target[g] - 4;
        stimulus[g] = (close || sparse) ? enqueue(watch_flow[g], g % 2) : '0;
        if (!judged[g] && processed >= target[g] + 2) begin
          sfb_model model = predictor.front();
          int swapped = model.stats[g][STAT_SWAP] - swaps_before[g];
          int dropped = model.parts[g].requests_at_walk_end - dropped_before[g];
          if (swapped != g % 2 || dropped != 1 - g % 2)
            fail($sformatf("group %0d: %0d swaps and %0d requests dropped at the walk's end, %0d and %0d planned", g,
                           swapped, dropped, g % 2, 1 - g % 2));
          judged[g] = 1;
        end
      end
      drive_logged(stimulus);
    end
    idle(1);
    reg_write(16'h004, 0);
    for (int g = 0; g < GROUPS; g++)
      if (!judged[g])
        fail($sformatf("the request next to the walk's end of group %0d never came", g));
    idle(16);
    read_all_registers();
    finish($sformatf("drains reached %0d of %0d planned sequences, %0d drained bins, %0d swaps, %0d marks in group 1, requests dropped in a walk's last cycle %0d/%0d/%0d/%0d",
                     drain_reached, drain_plans, drain_checks, predictor.front().stats[0][STAT_SWAP],
                     predictor.front().stats[1][STAT_MARK],
                     predictor.front().parts[0].requests_at_walk_end, predictor.front().parts[1].requests_at_walk_end,
                     predictor.front().parts[2].requests_at_walk_end, predictor.front().parts[3].requests_at_walk_end));
  endtask

  // A bucket deeper than 256 fills, then a penalty-box flow takes a token in
  // every cycle, half of them cycles that add none. Both bucket registers are
  // written while the partitions clear, so that no token count hangs on the
  // cycle in which a write lands, and that leaves room for two groups a round.
  task automatic run_bucket_deep();
    localparam int DEPTH = 300;
    localparam int STREAM = 200;
    for (int round = 0; round < 2; round++) begin
      logic [15:0] addresses[$];
      logic [31:0] values[$];
      logic [63:0] boxed[GROUPS];
      for (int g = 2 * round; g < 2 * round + 2; g++) begin
        addresses.push_back(part_address(g, REG_BUCKET_INTERVAL));
        values.push_back(1);
        addresses.push_back(part_address(g, REG_BUCKET_DEPTH));
        values.push_back(DEPTH);
      end
      configure_in_clear(addresses, values);
      part_write_all(REG_THRESHOLD, 0);
      part_write_all(REG_FREEZE_TICKS, 0);
      part_write_all(REG_P_INCREMENT, 16'hFFFF);
      settle();
      idle(2 * DEPTH);
      for (int g = 2 * round; g < 2 * round + 2; g++) begin
        if (predictor.front().parts[g].tokens != DEPTH)
          fail($sformatf("group %0d: model bucket holds %0d tokens, %0d planned", g,
                         predictor.front().parts[g].tokens, DEPTH));
        void'(ahb_push(0, part_address(g, REG_TOKENS), 0));
        boxed[g] = fresh_signature(g);
      end
      settle();

      for (int i = 0; i < STREAM; i++) begin
        stimulus_t stimulus[GROUPS];
        foreach (stimulus[g])
          stimulus[g] = (g / 2 == round) ? enqueue(boxed[g], 0) : '0;
        drive(stimulus);
      end
      idle(16);
      for (int g = 2 * round; g < 2 * round + 2; g++)
        void'(ahb_push(0, part_address(g, REG_TOKENS), 0));
      settle();
      for (int g = 2 * round; g < 2 * round + 2; g++) begin
        sfb_model model = predictor.front();
        if (model.stats[g][STAT_PASS] != STREAM || model.stats[g][STAT_DROP_PENALTY] != 0)
          fail($sformatf("group %0d: %0d passes and %0d penalty drops in the penalty stream", g,
                         model.stats[g][STAT_PASS], model.stats[g][STAT_DROP_PENALTY]));
      end
    end
    finish($sformatf("buckets of depth %0d drawn down by %0d penalty-box passes", DEPTH, STREAM));
  endtask

  int edge_cases = 0;

  // Flows x and y share their bins in every level but one, and y's enqueue
  // leaves the shared bins one count ahead. Two enqueues of x saturate its
  // bins, and two dequeues empty only its own bin, whose p falls by the one
  // bit of P_DECREMENT. With THRESHOLD at 1 the next enqueue of x raises the
  // shared bins alone, so its pmin is short of saturation by that bit.
  task automatic penalty_edge_case(int level, int position);
    logic [63:0] x[GROUPS];
    int set[GROUPS];
    stimulus_t plan[GROUPS][$];
    logic [15:0] short_p = 16'hFFFF ^ (16'h1 << position);

    part_write_all(REG_P_DECREMENT, 16'h1 << position);
    settle();
    for (int g = 0; g < GROUPS; g++) begin
      sfb_partition part = predictor.front().parts[g];
      logic [7:0] indexes[LEVELS];
      logic [63:0] y;
      bit found = 0;
      set[g] = part.active;
      for (int tries = 0; tries < 200 && !found; tries++) begin
        for (int l = 0; l < LEVELS; l++)
          indexes[l] = empty_index(part, set[g], l, -1);
        if (!signature_in(part, set[g], indexes, x[g]))
          continue;
        indexes[level] = empty_index(part, set[g], level, indexes[level]);
        found = signature_in(part, set[g], indexes, y);
      end
      if (!found)
        fail($sformatf("no pair of flows for group %0d level %0d", g, level));
      plan[g] = '{enqueue(y, 0), enqueue(x[g], 0), enqueue(x[g], 0), dequeue(x[g], part.generation),
                  dequeue(x[g], part.generation), enqueue(x[g], 1)};
    end
    for (int i = 0; i < 6; i++) begin
      stimulus_t stimulus[GROUPS];
      for (int g = 0; g < GROUPS; g++)
        stimulus[g] = plan[g][i];
      drive(stimulus);
    end
    idle(16);

    for (int g = 0; g < GROUPS; g++) begin
      sfb_partition part = predictor.front().parts[g];
      for (int l = 0; l < LEVELS; l++)
        if (part.occupancy(set[g], l, x[g]).p != ((l == level) ? short_p : 16'hFFFF))
          fail($sformatf("group %0d level %0d: model p %04h, the case of level %0d bit %0d not reached", g, l,
                         part.occupancy(set[g], l, x[g]).p, level, position));
    end
    edge_cases++;
  endtask

  // With an empty bucket a saturated pmin drops, and any other gets the draw,
  // so a pmin one bit short of 0xFFFF must never drop.
  task automatic run_penalty_edge();
    localparam int SPLIT = (LEVELS + 1) / 2;
    part_in_clear(REG_BUCKET_DEPTH, '{0, 0, 0, 0});
    part_write_all(REG_THRESHOLD, 1);
    part_write_all(REG_FREEZE_TICKS, 0);
    part_write_all(REG_P_INCREMENT, 16'hFFFF);
    for (int position = 0; position < 16; position++) begin
      penalty_edge_case(position % SPLIT, position);
      penalty_edge_case(SPLIT + position % (LEVELS - SPLIT), position);
    end
    finish($sformatf("%0d enqueues with pmin one bit below saturation", edge_cases));
  endtask

  // An enqueue hashed in the cycle of a swap meets its own flow's update from
  // four cycles before, whose write the swap cancelled. Both saturate p
  // together, so with an empty bucket the second is a penalty drop.
  task automatic run_swap_forward();
    part_in_clear(REG_BUCKET_DEPTH, '{0, 0, 0, 0});
    part_write_all(REG_THRESHOLD, 0);
    part_write_all(REG_FREEZE_TICKS, 0);
    part_write_all(REG_P_INCREMENT, 16'h8000);
    for (int g = 0; g < GROUPS; g++)
      watch_flow[g] = {$urandom, $urandom};
    reg_write(16'h008, 300);
    reg_write(16'h004, 1);
    wait_swaps(2);
    idle(20);

    // the first pair is hashed with set 0 active, the second with set 1
    for (int n = 0; n < 2; n++) begin
      logic [63:0] flow[GROUPS];
      int drops[GROUPS];
      int set = predictor.front().parts[0].active;
      longint swap_cycle = next_request() + 1;
      for (int g = 0; g < GROUPS; g++) begin
        flow[g] = fresh_signature(g);
        drops[g] = predictor.front().stats[g][STAT_DROP_PENALTY];
      end
      if (next_entry() >= swap_cycle - 4)
        fail("the swap came before the pair could be placed");
      while (next_entry() <= swap_cycle) begin
        longint entry = next_entry();
        stimulus_t stimulus[GROUPS];
        for (int g = 0; g < GROUPS; g++)
          stimulus[g] = (entry == swap_cycle - 4 || entry == swap_cycle) ? enqueue(flow[g], 1) : '0;
        drive(stimulus);
      end
      idle(20);
      for (int g = 0; g < GROUPS; g++) begin
        sfb_model model = predictor.front();
        if (model.parts[g].active == set || model.stats[g][STAT_DROP_PENALTY] != drops[g] + 1)
          fail($sformatf("group %0d: active set %0d and %0d penalty drops after the pair at the swap of set %0d", g,
                         model.parts[g].active, model.stats[g][STAT_DROP_PENALTY] - drops[g], set));
      end
    end
    reg_write(16'h004, 0);
    idle(16);
    finish($sformatf("pairs four cycles apart across the swaps of both sets, %0d swaps",
                     predictor.front().stats[0][STAT_SWAP]));
  endtask

  // Bins raised before a core reset read as zero after it, in the active set
  // at once and in the other set after a swap. Signature zero hashes to bin 0
  // of every level, the word that the clear writes first.
  task automatic run_clear_residue();
    localparam int FLOWS = 4;
    logic [63:0] flows[GROUPS][FLOWS];
    int marks[GROUPS];

    // a reset first puts both epochs at zero, the tag that the clear writes
    core_reset_pulse(MIN_RESET_NS);
    wait_ready();
    part_write_all(REG_THRESHOLD, 0);
    part_write_all(REG_FREEZE_TICKS, 0);
    part_write_all(REG_P_INCREMENT, 16'hFFFE);
    settle();
    for (int g = 0; g < GROUPS; g++) begin
      flows[g][0] = 64'h0;
      for (int f = 1; f < FLOWS; f++)
        flows[g][f] = {$urandom, $urandom};
    end
    for (int f = 0; f < FLOWS; f++) begin
      stimulus_t stimulus[GROUPS];
      for (int g = 0; g < GROUPS; g++)
        stimulus[g] = enqueue(flows[g][f], 1);
      drive(stimulus);
    end
    idle(16);
    for (int g = 0; g < GROUPS; g++)
      for (int s = 0; s < 2; s++)
        for (int l = 0; l < LEVELS; l++)
          if (predictor.front().parts[g].occupancy(s, l, 64'h0).p < 16'hFFFE)
            fail($sformatf("group %0d set %0d level %0d: bin 0 not raised before the reset", g, s, l));

    core_reset_pulse(MIN_RESET_NS);
    wait_ready();
    for (int g = 0; g < GROUPS; g++)
      watch_flow[g] = {$urandom, $urandom};
    for (int n = 0; n < 2; n++) begin
      if (n == 1) begin
        reg_write(16'h008, 400);
        reg_write(16'h004, 1);
        wait_swaps(1);
        reg_write(16'h004, 0);
        idle(16);
      end
      for (int g = 0; g < GROUPS; g++) begin
        marks[g] = predictor.front().stats[g][STAT_MARK];
        if (predictor.front().parts[g].active != n)
          fail($sformatf("group %0d: set %0d active, set %0d planned", g, predictor.front().parts[g].active, n));
      end
      for (int f = 0; f < FLOWS; f++) begin
        stimulus_t stimulus[GROUPS];
        for (int g = 0; g < GROUPS; g++)
          stimulus[g] = enqueue(flows[g][f], 1);
        drive(stimulus);
      end
      idle(16);
      for (int g = 0; g < GROUPS; g++)
        if (predictor.front().stats[g][STAT_MARK] != marks[g])
          fail($sformatf("group %0d: model marks after the reset in set %0d", g, n));
    end
    idle(16);
    finish($sformatf("%0d flows per group raised before a core reset, clear in both sets after it", FLOWS));
  endtask

  // Groups 0 and 2 take an event in every cycle, so their scrubs stall across
  // three requests, which are dropped. They then go quiet with one late enqueue
  // just before the walk ends, and must not swap until the next request. The
  // late packet leaves after that swap with the old generation.
  task automatic run_rehash_stall();
    int period = 400;
    int stalled_requests = 3;
    bit stall[GROUPS] = '{1, 0, 1, 0};
    bit none[GROUPS] = '{0, 0, 0, 0};
    logic [63:0] late_flow[GROUPS];
    bit late_sent[GROUPS];
    bit late_held[GROUPS];
    bit late_generation[GROUPS];
    bit again_generation[GROUPS];
    longint walk_last[GROUPS];
    int swaps_before[GROUPS];
    int dropped_before[GROUPS];
    logic [10:0] held[GROUPS][2][LEVELS];
    longint request;
    longint resume;
    bit quiet_read = 0;
    bit quiet_judged = 0;
    int active[GROUPS];

    make_flows(300);
    for (int g = 0; g < GROUPS; g++)
      watch_flow[g] = {$urandom, $urandom};
    reg_write(16'h008, period);
    reg_write(16'h004, 1);
    wait_swaps(1);

    // every group idle at the request that starts the stalled walks
    request = next_request();
    while (processed_cycle() < request - 40)
      rehash_step(none);
    for (int g = 0; g < GROUPS; g++) begin
      if (predictor.front().parts[g].busy())
        fail($sformatf("group %0d still busy before the stall", g));
      swaps_before[g] = predictor.front().stats[g][STAT_SWAP];
      dropped_before[g] = predictor.front().parts[g].discarded_requests;
    end

    // stall, with a look at STATUS halfway
    while (processed_cycle() < request + stalled_requests * period + 40) begin
      if (processed_cycle() == request + period + 200) begin
        void'(ahb_push(0, 16'h00C, 0));
        void'(ahb_push(0, part_address(0, REG_STATUS), 0));
      end
      rehash_step(stall);
    end
    for (int g = 0; g < GROUPS; g++) begin
      sfb_partition part = predictor.front().parts[g];
      int swapped = predictor.front().stats[g][STAT_SWAP] - swaps_before[g];
      int dropped = part.discarded_requests - dropped_before[g];
      int planned = stall[g] ? 1 : stalled_requests + 1;
      if (swapped != planned || dropped != (stall[g] ? stalled_requests : 0))
        fail($sformatf("group %0d: %0d swaps and %0d requests dropped over the stall, %0d and %0d planned", g, swapped,
                       dropped, planned, stall[g] ? stalled_requests : 0));
      if (stall[g] && (!part.walking || part.pending))
        fail($sformatf("group %0d: walking %b, pending %b at the end of the stall", g, part.walking, part.pending));
    end

    // Quiet stalled groups, with the late enqueue 12 cycles before the last
    // scrub operation. Events in every cycle for 16 cycles after the walk show
    // that no swap follows it.
    resume = request + (stalled_requests + 1) * period;
    foreach (late_flow[g]) begin
      late_flow[g] = fresh_signature(g);
      late_sent[g] = 0;
      late_held[g] = 0;
      walk_last[g] = -1;
    end
    while (processed_cycle() < resume + 40) begin
      stimulus_t stimulus[GROUPS];
      longint processed = processed_cycle();
      longint entry = next_entry();
      bit near = near_request();
      for (int g = 0; g < GROUPS; g++) begin
        stimulus[g] = '0;
        if (!stall[g]) begin
          if (near || $urandom % 4 == 0)
            queue_manager_event(g, 60, 40, stimulus[g]);
          continue;
        end
        if (late_sent[g] && !late_held[g])
          late_held[g] = take_packet(g, late_flow[g], late_generation[g]);
        if (!late_sent[g]) begin
          longint last = walk_end(g);
          if (last < 0)
            fail($sformatf("the walk of group %0d ended before the late enqueue", g));
          if (last - entry <= 12) begin
            stimulus[g] = enqueue(late_flow[g], 0);
            late_sent[g] = 1;
          end
          continue;
        end
        if (walk_last[g] < 0) begin
          walk_last[g] = walk_end(g);
          if (walk_last[g] < 0)
            fail($sformatf("the walk of group %0d ended unseen", g));
        end
        if (entry > walk_last[g] && (entry <= walk_last[g] + 16 || near || $urandom % 8 == 0))
          queue_manager_event(g, 60, 40, stimulus[g]);
      end
      if (!quiet_read && walk_last[0] >= 0 && walk_last[2] >= 0 && processed >= walk_last[0] + 40
          && processed >= walk_last[2] + 40) begin
        void'(ahb_push(0, 16'h00C, 0));
        void'(ahb_push(0, part_address(0, REG_STATUS), 0));
        void'(ahb_push(0, part_address(2, REG_STATUS), 0));
        quiet_read = 1;
      end
      if (!quiet_judged && processed >= resume - 1) begin
        for (int g = 0; g < GROUPS; g++) begin
          sfb_partition part = predictor.front().parts[g];
          int swapped = predictor.front().stats[g][STAT_SWAP] - swaps_before[g];
          if (stall[g] && (part.busy() || swapped != 1))
            fail($sformatf("group %0d: busy %b with %0d swaps since the stall began, at the request after the walk", g,
                           part.busy(), swapped));
        end
        if (!quiet_read || processed < walk_last[0] + 80 || processed < walk_last[2] + 80)
          fail("the walks ended too close to the next request");
        quiet_judged = 1;
      end
      drive_logged(stimulus);
    end
    for (int g = 0; g < GROUPS; g++) begin
      int swapped = predictor.front().stats[g][STAT_SWAP] - swaps_before[g];
      if (swapped != (stall[g] ? 2 : stalled_requests + 2))
        fail($sformatf("group %0d: %0d swaps after the walk ended", g, swapped));
      if (stall[g] && !late_held[g])
        fail($sformatf("the late packet of group %0d got no verdict", g));
    end

    // A second packet of the flow, enqueued now, holds a count in both sets, so
    // that a dequeue reaching the standby set would show there.
    idle(4);
    for (int g = 0; g < GROUPS; g++) begin
      if (!stall[g])
        continue;
      enqueue_burst(g, late_flow[g], 1, 0);
    end
    idle(20);
    for (int g = 0; g < GROUPS; g++) begin
      sfb_partition part = predictor.front().parts[g];
      if (!stall[g])
        continue;
      if (!take_packet(g, late_flow[g], again_generation[g]))
        fail($sformatf("the second packet of group %0d got no verdict", g));
      if (late_generation[g] == part.generation || again_generation[g] != part.generation)
        fail($sformatf("group %0d: generations %0d and %0d of the packets, %0d now", g, late_generation[g],
                       again_generation[g], part.generation));
      active[g] = part.active;
      for (int set = 0; set < 2; set++)
        for (int l = 0; l < LEVELS; l++)
          held[g][set][l] = part.occupancy(set, l, late_flow[g]).q;
    end

    // the late packet leaves: the active set only
    begin
      stimulus_t stimulus[GROUPS];
      for (int g = 0; g < GROUPS; g++)
        stimulus[g] = stall[g] ? dequeue(late_flow[g], late_generation[g]) : '0;
      drive(stimulus);
    end
    idle(20);
    for (int g = 0; g < GROUPS; g++) begin
      sfb_partition part = predictor.front().parts[g];
      if (!stall[g])
        continue;
      for (int set = 0; set < 2; set++)
        for (int l = 0; l < LEVELS; l++) begin
          logic [10:0] q = part.occupancy(set, l, late_flow[g]).q;
          logic [10:0] expected = (set == active[g]) ? held[g][set][l] - 1 : held[g][set][l];
          if (held[g][set][l] == 0 || q != expected)
            fail($sformatf("group %0d set %0d level %0d: occupancy %0d after the late dequeue, %0d before", g, set, l,
                           q, held[g][set][l]));
        end
    end

    // the second packet leaves from both sets
    begin
      stimulus_t stimulus[GROUPS];
      for (int g = 0; g < GROUPS; g++)
        stimulus[g] = stall[g] ? dequeue(late_flow[g], again_generation[g]) : '0;
      drive(stimulus);
    end
    idle(20);
    for (int g = 0; g < GROUPS; g++) begin
      sfb_partition part = predictor.front().parts[g];
      if (!stall[g])
        continue;
      for (int set = 0; set < 2; set++)
        for (int l = 0; l < LEVELS; l++)
          if (part.occupancy(set, l, late_flow[g]).q != held[g][set][l] - 1 - (set == active[g]))
            fail($sformatf("group %0d set %0d level %0d: occupancy %0d after both dequeues, %0d before", g, set, l,
                           part.occupancy(set, l, late_flow[g]).q, held[g][set][l]));
    end

    // one more period, for the spacing of the swaps after the walk
    request = next_request();
    while (processed_cycle() < request + 40)
      rehash_step(none);
    reg_write(16'h004, 0);
    idle(16);
    read_all_registers();
    finish($sformatf("walks of groups 0 and 2 stalled across %0d requests, %0d and %0d requests dropped, swaps %0d/%0d/%0d/%0d, late packets dequeued from the active set only",
                     stalled_requests, predictor.front().parts[0].discarded_requests,
                     predictor.front().parts[2].discarded_requests, predictor.front().stats[0][STAT_SWAP],
                     predictor.front().stats[1][STAT_SWAP], predictor.front().stats[2][STAT_SWAP],
                     predictor.front().stats[3][STAT_SWAP]));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    start_up();
    while (next_test())
    case (test_name)
      "bucket_deep": run_bucket_deep();
      "penalty_edge": run_penalty_edge();
      "swap_forward": run_swap_forward();
      "clear_residue": run_clear_residue();
      "workload": run_workload();
      "same_word": run_same_word();
      "standing": run_standing();
      "deep_standing": run_deep_standing();
      "reset_sweep": run_reset_sweep();
      "limits": run_limits();
      "config": run_config();
      "ahb": run_ahb();
      "reset_traffic": run_reset_traffic();
      "rehash": run_rehash();
      "rehash_stall": run_rehash_stall();
      default: fail({"unknown test ", test_name});
    endcase
  end

endmodule
