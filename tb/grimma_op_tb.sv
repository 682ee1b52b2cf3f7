// Self-checking top-level testbench of grimma_op
`timescale 1ns / 1ps

module grimma_op_tb;
  import grimma_ref_pkg::*;

  localparam int PORT_REQ = 0;
  localparam int PORT_REL = 1;
  localparam int PORT_RSP = 2;
  localparam int LINE_GAP = 10;
  localparam int ORDER_MARGIN = 10;
  // pin sampled high at edge r, logic out of reset at r+3, sweep writes at r+3 to r+130, ready set at r+131
  localparam int SWEEP_EDGES = 132;
  // events in this many fabric cycles after a fabric reset may go uncounted
  localparam int RESTART_WINDOW = 6;

  // clocks and resets
  logic core_clk;
  logic core_rst_n;
  logic fabric_clk;
  logic fabric_rst_n;
  logic tap_tck;
  logic tap_trst_n;

  // crossbar
  logic xbar_req_valid;
  logic xbar_req_ready;
  logic [95:0] xbar_req_data;
  logic xbar_rel_valid;
  logic xbar_rel_ready;
  logic [47:0] xbar_rel_data;
  logic xbar_birsp_valid;
  logic xbar_birsp_ready;
  logic [31:0] xbar_birsp_data;
  logic xbar_snoop_valid;
  logic xbar_snoop_ready;
  logic [47:0] xbar_snoop_data;

  // memory controller
  logic mc_grant_valid;
  logic mc_grant_ready;
  logic [127:0] mc_grant_data;

  // AHB-Lite
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  // TAP, scan and pass-through
  logic tap_tms;
  logic tap_tdi;
  logic tap_tdo;
  logic tap_tdo_enable;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [287:0] neighbor_wdata_in;
  logic [287:0] neighbor_wdata_out;

  grimma_op dut (.*);

  // single slave on the bus, so HREADY is our own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  typedef struct {
    bit [95:0] data;
    bit [40:0] line;
    longint not_before;
    bit shaped;
    longint presented;
  } port_item_t;

  typedef struct {
    bit [40:0] line;
    bit [2:0] host;
    int entry;
    longint cycle;
  } snoop_t;

  typedef struct {
    bit [2:0] host;
    longint cycle;
    bit acked;
  } snoop_log_t;

  typedef struct {
    bit [37:0] key;
    bit [2:0] host;
    longint cycle;
  } port_event_t;

  // run settings
  string test_name;
  int seed;
  real core_period;
  real fabric_period;
  real tck_period;
  real fabric_shift;
  bit [63:0] random_state;

  // results
  bit started;
  bit verbose;
  int error_count;
  int bist_runs;
  grimma_ref model;

  // core-side state of the bench
  longint core_cycle;
  // keyed by port, because fixed arrays of queues are not kept by every simulator
  port_item_t port_queue[int][$];
  bit presenting[3];
  bit [2:0] slice_id;
  bit judge;
  bit auto_release;
  bit auto_respond;
  bit shaping;
  int release_delay_min;
  int release_delay_max;
  int respond_delay_min;
  int respond_delay_max;
  int grant_ready_percent;
  int snoop_ready_percent;
  bit pass_through_toggle;
  event core_tick;

  // per-line bookkeeping
  longint touch[bit [39:0]];
  int holder_seen[bit [37:0]];
  snoop_log_t snoop_log[bit [37:0]][$];
  bit [37:0] entry_line[int];
  int unsigned last_granted_id[bit [37:0]];
  bit uncontended[int unsigned];
  bit free_path[int unsigned];
  longint presented_cycle[int unsigned];
  snoop_t snoops_seen[$];
  port_event_t grants_seen[$];
  port_event_t responses_seen[$];
  snoop_t open_snoops[$];
  int unsigned next_request_id;
  bit [15:0] next_txid;

  // event counts seen at the ports
  int count_requests;
  int count_grants;
  int count_releases;
  int count_responses;
  int count_snoops;
  int field_errors;
  int port_parity_errors;
  int injected_parity_errors;

  // grant checks
  int unsigned expected_sequence;
  longint last_grant_cycle_field;
  longint reset_rise_cycle;
  int max_latency;
  longint last_other_port;
  int max_wait_other_sets;
  bit measure_other_sets;
  longint grant_cycles[$];
  longint accept_cycles[$];

  // reset tracking
  longint reset_edge;
  bit in_core_reset;
  bit flush_now;
  bit fabric_fresh;
  bit after_core_reset;
  int sweep_cycles;
  longint all_low_start;
  bit all_low;
  bit reset_in_episode;
  longint bist_episode_cycles;
  longint ready_rise_cycle;

  // counter restart after a fabric reset
  real core_edge_time;
  bit restart_traffic_on;
  int restart_line;

  // samples taken just before each core edge
  bit sample_reset;
  bit [2:0] sample_valid;
  bit [2:0] sample_ready;
  bit [95:0] sample_data[3];
  bit sample_snoop_valid;
  bit sample_snoop_ready;
  bit [47:0] sample_snoop_data;
  bit sample_grant_valid;
  bit sample_grant_ready;
  bit [127:0] sample_grant_data;
  bit [287:0] sample_pass_out;
  bit [287:0] driven_pass_in;
  bit [287:0] previous_pass_in;
  bit previous_snoop_stall;
  bit [47:0] previous_snoop_data;
  bit previous_grant_stall;
  bit [127:0] previous_grant_data;
  bit outputs_unknown;

  // TAP state follower
  typedef enum int {
    TLR, RTI, SELDR, CAPDR, SHDR, EX1DR, PAUSEDR, EX2DR, UPDR,
    SELIR, CAPIR, SHIR, EX1IR, PAUSEIR, EX2IR, UPIR
  } tap_state_t;
  tap_state_t tap_state;

  // ---------------------------------------------------------------------------------------------
  // stimulus and field helpers

  function automatic int unsigned rnd();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int rnd_range(int low, int high);
    if (high <= low) return low;
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  function automatic bit [287:0] rnd_wide();
    bit [287:0] value;
    for (int i = 0; i < 9; i++) value[i*32 +: 32] = rnd();
    return value;
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) $display("[%0t] ERROR (cycle %0d): %s", $time, core_cycle, message);
  endfunction

  function automatic bit [40:0] make_line(bit [6:0] set, bit [30:0] tag);
    return {tag, set, slice_id};
  endfunction

  function automatic bit [95:0] request_word(bit [40:0] line, bit [2:0] host, bit [3:0] op, bit [15:0] txid,
                                             bit [7:0] sharers);
    bit [95:0] word = '0;
    word[40:0] = line;
    word[43:41] = host;
    word[47:44] = op;
    word[63:48] = txid;
    word[71:64] = sharers;
    word[95] = ^word[94:0];
    return word;
  endfunction

  function automatic bit [47:0] release_word(bit [40:0] line, bit [2:0] host);
    bit [47:0] word = '0;
    word[40:0] = line;
    word[43:41] = host;
    word[47] = ^word[46:0];
    return word;
  endfunction

  function automatic bit [31:0] response_word(int entry, bit [2:0] host, bit [40:0] line);
    bit [31:0] word = '0;
    word[5:0] = entry[5:0];
    word[8:6] = host;
    word[15:9] = line[9:3];
    word[30:16] = line[24:10];
    word[31] = ^word[30:0];
    return word;
  endfunction

  function automatic void push_item(int port, bit [95:0] data, bit [40:0] line, longint not_before, bit shaped);
    port_item_t item;
    item.data = data;
    item.line = line;
    item.not_before = not_before;
    item.shaped = shaped;
    item.presented = -1;
    port_queue[port].push_back(item);
  endfunction

  function automatic void issue_request(bit [40:0] line, bit [2:0] host, bit [3:0] op, bit [7:0] sharers,
                                        longint at = 0, bit shaped = 0);
    next_txid++;
    push_item(PORT_REQ, 96'(request_word(line, host, op, next_txid, sharers)), line, at, shaped);
  endfunction

  function automatic void issue_release(bit [40:0] line, bit [2:0] host, longint at = 0, bit shaped = 0);
    push_item(PORT_REL, 96'(release_word(line, host)), line, at, shaped);
  endfunction

  function automatic void issue_response(snoop_t snoop, longint at = 0, bit shaped = 0);
    push_item(PORT_RSP, 96'(response_word(snoop.entry, snoop.host, snoop.line)), snoop.line, at, shaped);
  endfunction

  // Answers the oldest open snoop of a host on a line
  function automatic bit answer_snoop(bit [40:0] line, bit [2:0] host, longint at = 0);
    foreach (open_snoops[i])
      if (open_snoops[i].line[40:3] == line[40:3] && open_snoops[i].host == host) begin
        issue_response(open_snoops[i], at);
        open_snoops.delete(i);
        return 1;
      end
    return 0;
  endfunction

  function automatic bit release_queued(bit [40:0] line, bit [2:0] host);
    for (int i = 0; i < port_queue[PORT_REL].size(); i++)
      if (port_queue[PORT_REL][i].data[47:0] == release_word(line, host)) return 1;
    return 0;
  endfunction

  function automatic void answer_all_snoops();
    foreach (open_snoops[i]) issue_response(open_snoops[i], core_cycle + 1 + i);
    open_snoops.delete();
  endfunction

  // Answers every open snoop of one line, one a cycle
  function automatic void answer_line_snoops(bit [40:0] line);
    int n = 0;
    for (int i = 0; i < open_snoops.size();)
      if (open_snoops[i].line[40:3] == line[40:3]) begin
        issue_response(open_snoops[i], core_cycle + 1 + n);
        open_snoops.delete(i);
        n++;
      end else begin
        i++;
      end
  endfunction

  // Cycle of the n-th event (from 0) for a line and host at or after a cycle, or -1
  function automatic longint event_cycle(port_event_t events[$], bit [40:0] line, bit [2:0] host, longint since,
                                         int n = 0);
    foreach (events[i])
      if (events[i].key == line[40:3] && events[i].host == host && events[i].cycle >= since) begin
        if (n == 0) return events[i].cycle;
        n--;
      end
    return -1;
  endfunction

  function automatic int snoop_count(bit [40:0] line, bit [2:0] host, longint since);
    int count = 0;
    foreach (snoops_seen[i])
      if (snoops_seen[i].line[40:3] == line[40:3] && snoops_seen[i].host == host && snoops_seen[i].cycle >= since)
        count++;
    return count;
  endfunction

  function automatic longint snoop_cycle(bit [40:0] line, bit [2:0] host, longint since, int n = 0);
    foreach (snoops_seen[i])
      if (snoops_seen[i].line[40:3] == line[40:3] && snoops_seen[i].host == host && snoops_seen[i].cycle >= since)
      begin
        if (n == 0) return snoops_seen[i].cycle;
        n--;
      end
    return -1;
  endfunction

  function automatic bit line_clear(int port, bit [40:0] line);
    bit [37:0] key = line[40:3];
    if (model.outstanding(line)) return 0;
    for (int other = 0; other < 3; other++) begin
      if (other == port) continue;
      if (touch.exists({2'(other), key}) && core_cycle - touch[{2'(other), key}] < LINE_GAP) return 0;
      if (presenting[other] && port_queue[other].size() != 0 && port_queue[other][0].line[40:3] == key) return 0;
    end
    return 1;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // clocks

  initial begin
    core_clk = 0;
    #0.001;
    wait (started);
    #(0.2 + 0.05 * (seed % 7));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    real half;
    fabric_clk = 0;
    #0.001;
    wait (started);
    #(0.537 + 0.083 * (seed % 5));
    forever begin
      half = fabric_period / 2.0 + fabric_shift;
      fabric_shift = 0.0;
      #(half) fabric_clk = ~fabric_clk;
    end
  end

  initial begin
    tap_tck = 0;
    #0.001;
    wait (started);
    #(3.71 + 1.3 * (seed % 3));
    forever #(tck_period / 2.0) tap_tck = ~tap_tck;
  end

  // ---------------------------------------------------------------------------------------------
  // core-domain engine: acts on each edge, drives at the falling edge and samples a quarter period before the next

  task automatic sample_core();
    sample_reset = core_rst_n;
    sample_valid = {xbar_birsp_valid, xbar_rel_valid, xbar_req_valid};
    sample_ready = {xbar_birsp_ready, xbar_rel_ready, xbar_req_ready};
    sample_data[PORT_REQ] = xbar_req_data;
    sample_data[PORT_REL] = 96'(xbar_rel_data);
    sample_data[PORT_RSP] = 96'(xbar_birsp_data);
    sample_snoop_valid = xbar_snoop_valid;
    sample_snoop_ready = xbar_snoop_ready;
    sample_snoop_data = xbar_snoop_data;
    sample_grant_valid = mc_grant_valid;
    sample_grant_ready = mc_grant_ready;
    sample_grant_data = mc_grant_data;
    sample_pass_out = neighbor_wdata_out;
    outputs_unknown = $isunknown({xbar_req_ready, xbar_rel_ready, xbar_birsp_ready, xbar_snoop_valid,
                                  mc_grant_valid, scan_out})
                      || (xbar_snoop_valid === 1'b1 && $isunknown(xbar_snoop_data))
                      || (mc_grant_valid === 1'b1 && $isunknown(mc_grant_data));
  endtask

  task automatic drive_core();
    for (int port = 0; port < 3; port++) begin
      if (!presenting[port] && port_queue[port].size() != 0 && port_queue[port][0].not_before <= core_cycle + 1
          && (!port_queue[port][0].shaped || line_clear(port, port_queue[port][0].line))) begin
        presenting[port] = 1;
        port_queue[port][0].presented = core_cycle + 1;
        touch[{2'(port), port_queue[port][0].line[40:3]}] = core_cycle;
      end
    end
    xbar_req_valid = presenting[PORT_REQ];
    xbar_req_data = presenting[PORT_REQ] ? port_queue[PORT_REQ][0].data : {rnd(), rnd(), rnd()};
    xbar_rel_valid = presenting[PORT_REL];
    xbar_rel_data = presenting[PORT_REL] ? port_queue[PORT_REL][0].data[47:0] : {rnd(), rnd()};
    xbar_birsp_valid = presenting[PORT_RSP];
    xbar_birsp_data = presenting[PORT_RSP] ? port_queue[PORT_RSP][0].data[31:0] : rnd();
    xbar_snoop_ready = chance(snoop_ready_percent);
    mc_grant_ready = chance(grant_ready_percent);
    previous_pass_in = driven_pass_in;
    if (pass_through_toggle) driven_pass_in = rnd_wide();
    neighbor_wdata_in = driven_pass_in;
  endtask

  initial begin : core_engine
    wait (model != null);
    forever begin
      @(posedge core_clk);
      core_edge_time = $realtime;
      core_cycle++;
      process_edge();
      ->core_tick;
      #(core_period / 2.0);
      drive_core();
      #(core_period / 4.0);
      sample_core();
    end
  end

  // ---------------------------------------------------------------------------------------------
  // transfers seen at an edge

  function automatic void on_request(bit [95:0] word);
    request_t request;
    bit [37:0] key = word[40:3];
    int state_holder;
    count_requests++;
    touch[{2'(PORT_REQ), key}] = core_cycle;
    if (^word != 1'b0) begin
      port_parity_errors++;
      return;
    end
    if (word[2:0] != slice_id || (word[47:44] != OP_WRITE && word[47:44] != OP_LOCK) || word[94:72] != 0) begin
      field_errors++;
      return;
    end
    request.id = next_request_id++;
    request.line = word[40:0];
    request.host = word[43:41];
    request.op = word[47:44];
    request.txid = word[63:48];
    request.sharers = word[71:64];
    request.accept_cycle = core_cycle;
    presented_cycle[request.id] = port_queue[PORT_REQ][0].presented;
    if (!model.lines.exists(key) && (request.sharers & ~(8'h01 << request.host)) == 0
        && !model.set_has_replay(request.line[9:3])
        && !(request.op == OP_LOCK && model.set_count[request.line[9:3]] >= 4)) begin
      free_path[request.id] = 1;
      if (!sample_valid[PORT_REL] && !sample_valid[PORT_RSP] && model.grants_outstanding == uncontended.size()
          && core_cycle - last_other_port > 8)
        uncontended[request.id] = 1;
    end
    model.request(request);
  endfunction

  function automatic void on_release(bit [47:0] word);
    bit [37:0] key = word[40:3];
    count_releases++;
    touch[{2'(PORT_REL), key}] = core_cycle;
    if (^word != 1'b0) begin
      port_parity_errors++;
      return;
    end
    if (word[2:0] != slice_id || word[46:44] != 0) begin
      field_errors++;
      return;
    end
    if (holder_seen.exists(key) && holder_seen[key] == int'(word[43:41])) holder_seen.delete(key);
    model.release_line(word[40:0], word[43:41]);
  endfunction

  function automatic void on_response(bit [31:0] word);
    int entry = word[5:0];
    bit [2:0] host = word[8:6];
    count_responses++;
    if (^word != 1'b0) begin
      port_parity_errors++;
      return;
    end
    if (entry_line.exists(entry)) begin
      bit [37:0] key = entry_line[entry];
      port_event_t seen;
      seen.key = key;
      seen.host = host;
      seen.cycle = core_cycle;
      responses_seen.push_back(seen);
      touch[{2'(PORT_RSP), key}] = core_cycle;
      if (key[6:0] == word[15:9] && key[21:7] == word[30:16] && snoop_log.exists(key))
        foreach (snoop_log[key][i])
          if (snoop_log[key][i].host == host && !snoop_log[key][i].acked) begin
            snoop_log[key][i].acked = 1;
            break;
          end
    end
    model.response(entry, host, word[15:9], word[30:16]);
  endfunction

  function automatic void on_snoop(bit [47:0] word);
    snoop_t snoop;
    snoop_log_t log_entry;
    string problem;
    count_snoops++;
    if (^word != 1'b0) fail($sformatf("snoop parity error, data %h", word));
    snoop.line = {word[37:0], slice_id};
    snoop.host = word[40:38];
    snoop.entry = word[46:41];
    snoop.cycle = core_cycle;
    problem = model.order_problem(word[37:0], snoop.host, ORDER_MARGIN);
    if (problem != "") fail(problem);
    problem = model.observe_snoop(word[37:0], snoop.host, snoop.entry);
    if (problem != "") fail(problem);
    log_entry.host = snoop.host;
    log_entry.cycle = core_cycle;
    log_entry.acked = 0;
    entry_line[snoop.entry] = word[37:0];
    if (problem == "") snoop_log[word[37:0]].push_back(log_entry);
    snoops_seen.push_back(snoop);
    // an unexpected snoop is still answered, unshaped, so that traffic goes on after the failure
    if (auto_respond)
      issue_response(snoop, core_cycle + rnd_range(respond_delay_min, respond_delay_max), shaping && problem == "");
    else
      open_snoops.push_back(snoop);
  endfunction

  function automatic void on_grant(bit [127:0] word);
    request_t matched;
    string problem;
    bit [40:0] line = word[40:0];
    bit [37:0] key = word[40:3];
    bit [2:0] host = word[43:41];
    bit [3:0] op = word[47:44];
    longint field;
    count_grants++;
    grant_cycles.push_back(core_cycle);
    if (^word != 1'b0) fail($sformatf("grant parity error, data %h", word));
    if (word[95:64] != expected_sequence)
      fail($sformatf("grant sequence number %0d, expected %0d", word[95:64], expected_sequence));
    expected_sequence = word[95:64] + 1;
    if (line[2:0] != slice_id) fail($sformatf("grant carries slice bits %0d, slice id is %0d", line[2:0], slice_id));
    problem = model.observe_grant(line, host, op, word[63:48], matched);
    if (problem != "") begin
      fail(problem);
      return;
    end

    // decision time against the bench's own count since the reset
    field = word[126:96];
    if (field <= last_grant_cycle_field)
      fail($sformatf("grant cycle field %0d not after the previous %0d", field, last_grant_cycle_field));
    if (field > core_cycle - reset_rise_cycle || field + 12 < matched.accept_cycle - reset_rise_cycle)
      fail($sformatf("grant cycle field %0d outside accept %0d to grant %0d", field,
                     matched.accept_cycle - reset_rise_cycle, core_cycle - reset_rise_cycle));
    last_grant_cycle_field = field;

    // ownership and order, independent of the model
    if (holder_seen.exists(key))
      fail($sformatf("line %h granted to host %0d while host %0d holds it", line, host, holder_seen[key]));
    if (snoop_log.exists(key))
      foreach (snoop_log[key][i])
        if (!snoop_log[key][i].acked && snoop_log[key][i].cycle < matched.accept_cycle)
          fail($sformatf("line %h granted while host %0d, snooped at cycle %0d, has not answered", line,
                         snoop_log[key][i].host, snoop_log[key][i].cycle));
    if (last_granted_id.exists(key) && last_granted_id[key] > matched.id)
      fail($sformatf("line %h: request %0d granted after the later request %0d", line, matched.id,
                     last_granted_id[key]));
    last_granted_id[key] = matched.id;
    if (op == OP_LOCK) holder_seen[key] = host;
    begin
      port_event_t seen;
      seen.key = key;
      seen.host = host;
      seen.cycle = core_cycle;
      grants_seen.push_back(seen);
    end

    // latency
    if (uncontended.exists(matched.id)) begin
      int latency = int'(core_cycle - matched.accept_cycle);
      if (verbose && latency > 7) $display("[%0d] latency %0d for request %0d accepted at %0d", core_cycle, latency,
                                            matched.id, matched.accept_cycle);
      if (latency > max_latency) max_latency = latency;
      uncontended.delete(matched.id);
    end
    if (measure_other_sets && presented_cycle.exists(matched.id) && free_path.exists(matched.id)) begin
      int waited = int'(core_cycle - presented_cycle[matched.id]);
      if (verbose && waited > 40) $display("[%0d] request %0d presented at %0d waited %0d", core_cycle, matched.id,
                                            presented_cycle[matched.id], waited);
      if (waited > max_wait_other_sets) max_wait_other_sets = waited;
    end
    presented_cycle.delete(matched.id);
    free_path.delete(matched.id);

    if (op == OP_LOCK && auto_release)
      issue_release(line, host, core_cycle + rnd_range(release_delay_min, release_delay_max), shaping);
  endfunction

  // Drops everything in flight, as the core reset does
  function automatic void flush_core_state();
    model.clear();
    holder_seen.delete();
    snoop_log.delete();
    entry_line.delete();
    last_granted_id.delete();
    uncontended.delete();
    free_path.delete();
    presented_cycle.delete();
    open_snoops.delete();
    port_queue[PORT_REL].delete();
    port_queue[PORT_RSP].delete();
    presenting[PORT_REL] = 0;
    presenting[PORT_RSP] = 0;
    expected_sequence = 0;
    last_grant_cycle_field = -1;
  endfunction

  task automatic process_edge();
    bit transfer;
    model.now = core_cycle;

    // pass-through, which has no reset
    if (core_cycle > 2 && sample_pass_out !== previous_pass_in)
      fail("neighbor_wdata_out is not neighbor_wdata_in delayed by one edge");

    // core reset as the synchronizer sees it
    if (!sample_reset) begin
      if (!in_core_reset) begin
        in_core_reset = 1;
        reset_edge = core_cycle;
        reset_in_episode = 1;
      end
      if (core_cycle == reset_edge + 3) flush_now = 1;
    end else if (in_core_reset) begin
      in_core_reset = 0;
      after_core_reset = 1;
      if (core_cycle < reset_edge + 4) flush_now = 1;
      reset_rise_cycle = core_cycle;
    end
    if (in_core_reset && core_cycle >= reset_edge + 4) judge = 1;

    if (judge) begin
      if (outputs_unknown) fail("core output unknown after reset");
      if (in_core_reset && core_cycle >= reset_edge + 2 && sample_ready != 0)
        fail($sformatf("ready %b while the core is in reset", sample_ready));
      if (in_core_reset && core_cycle >= reset_edge + 4 && (sample_snoop_valid || sample_grant_valid))
        fail("snoop or grant valid while the core is in reset");
      if (after_core_reset) begin
        if (sample_ready != 0) begin
          if (core_cycle - reset_rise_cycle < SWEEP_EDGES)
            fail($sformatf("ready %b only %0d edges after the reset, before the init sweep can end", sample_ready,
                           core_cycle - reset_rise_cycle));
          after_core_reset = 0;
          sweep_cycles = int'(core_cycle - reset_rise_cycle);
        end else if (core_cycle - reset_rise_cycle > 3000) begin
          fail("ready outputs still low 3000 edges after the core reset");
          after_core_reset = 0;
        end
      end
      if (previous_snoop_stall && (!sample_snoop_valid || sample_snoop_data != previous_snoop_data)
          && !in_core_reset)
        fail("snoop withdrawn or changed before its transfer");
      if (previous_grant_stall && (!sample_grant_valid || sample_grant_data != previous_grant_data)
          && !in_core_reset)
        fail("grant withdrawn or changed before its transfer");
    end
    previous_snoop_stall = judge && sample_snoop_valid && !sample_snoop_ready;
    previous_snoop_data = sample_snoop_data;
    previous_grant_stall = judge && sample_grant_valid && !sample_grant_ready;
    previous_grant_data = sample_grant_data;

    // BIST runs show as long stretches with every ready low outside a reset
    if (judge && sample_ready == 0 && !in_core_reset) begin
      if (!all_low) begin
        all_low = 1;
        all_low_start = core_cycle;
        reset_in_episode = 0;
      end
    end else if (all_low && sample_ready != 0) begin
      all_low = 0;
      ready_rise_cycle = core_cycle;
      if (!reset_in_episode && core_cycle - all_low_start > 400) begin
        bist_runs++;
        bist_episode_cycles = core_cycle - all_low_start;
      end
    end

    // outputs first, since they left before this edge's inputs were served
    if (verbose && sample_snoop_valid && sample_snoop_ready) $display("[%0d] snoop %h", core_cycle, sample_snoop_data);
    if (verbose && sample_grant_valid && sample_grant_ready) $display("[%0d] grant %h", core_cycle, sample_grant_data);
    if (judge && sample_snoop_valid && sample_snoop_ready) on_snoop(sample_snoop_data);
    if (judge && sample_grant_valid && sample_grant_ready) on_grant(sample_grant_data);

    if (sample_valid[PORT_REL] || sample_valid[PORT_RSP]) last_other_port = core_cycle;
    for (int port = 0; port < 3; port++) begin
      transfer = sample_valid[port] && sample_ready[port];
      if (!transfer) continue;
      if (!presenting[port]) begin
        fail($sformatf("transfer on port %0d that the bench did not present", port));
        continue;
      end
      if (verbose) $display("[%0d] port %0d accepts %h", core_cycle, port, sample_data[port]);
      case (port)
        PORT_REQ: on_request(sample_data[port]);
        PORT_REL: on_release(sample_data[port][47:0]);
        default: on_response(sample_data[port][31:0]);
      endcase
      void'(port_queue[port].pop_front());
      presenting[port] = 0;
      if (port == PORT_REQ) accept_cycles.push_back(core_cycle);
    end

    // the reset drops what was in flight once the outputs of this edge are checked
    if (flush_now) begin
      flush_core_state();
      flush_now = 0;
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // fabric domain: AHB-Lite master and reset checks

  always @(posedge fabric_clk) begin
    if (judge && !fabric_rst_n && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail("HREADYOUT must be 1 and HRESP 0 while the fabric is in reset");
    if (judge && $isunknown({ahb_hreadyout, ahb_hresp})) fail("AHB-Lite response unknown");
  end

  task automatic ahb_transfer(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                              input bit [2:0] size, input bit [1:0] trans, output bit [31:0] read_data,
                              output bit error);
    bit ready;
    bit response;
    bit response_before;
    int waits;
    @(negedge fabric_clk);
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_hsize = size;

    // address phase
    forever begin
      #(fabric_period / 4.0);
      ready = ahb_hreadyout;
      @(posedge fabric_clk);
      if (ready) break;
      #(fabric_period / 2.0);
    end

    // data phase
    #(fabric_period / 2.0);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'(rnd());
    ahb_hwdata = write_data;
    response_before = 0;
    waits = 0;
    forever begin
      #(fabric_period / 4.0);
      ready = ahb_hreadyout;
      response = ahb_hresp;
      read_data = ahb_hrdata;
      @(posedge fabric_clk);
      if (ready) break;
      response_before = response;
      waits++;
      if (waits > 64) begin
        fail($sformatf("AHB-Lite transfer to %h never completes", address));
        break;
      end
      #(fabric_period / 2.0);
    end
    error = response;
    if (response && !response_before) fail($sformatf("ERROR response to %h is not two cycles", address));
    if (response && waits != 1) fail($sformatf("ERROR response to %h took %0d wait cycles", address, waits));
    if (!response && trans[1] && waits != 0 && fabric_rst_n && !fabric_fresh)
      fail($sformatf("OKAY transfer to %h took %0d wait states", address, waits));
    fabric_fresh = 0;
    @(negedge fabric_clk);
    ahb_hwdata = rnd();
  endtask

  task automatic ahb_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bit error;
    ahb_transfer(1, address, data, 3'd2, 2'b10, unused, error);
    if (error) fail($sformatf("AHB-Lite write to %h got ERROR", address));
  endtask

  task automatic ahb_read(input bit [11:0] address, output bit [31:0] data);
    bit error;
    ahb_transfer(0, address, 0, 3'd2, 2'b10, data, error);
    if (error) fail($sformatf("AHB-Lite read of %h got ERROR", address));
  endtask

  task automatic ahb_expect(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask,
                            input string what);
    bit [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read %h from %h, expected %h under mask %h", what, data, address, expected, mask));
  endtask

  task automatic fabric_wait(int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  // ---------------------------------------------------------------------------------------------
  // TAP driver with its own state follower

  function automatic tap_state_t tap_next(tap_state_t state, bit tms);
    case (state)
      TLR: return tms ? TLR : RTI;
      RTI: return tms ? SELDR : RTI;
      SELDR: return tms ? SELIR : CAPDR;
      CAPDR: return tms ? EX1DR : SHDR;
      SHDR: return tms ? EX1DR : SHDR;
      EX1DR: return tms ? UPDR : PAUSEDR;
      PAUSEDR: return tms ? EX2DR : PAUSEDR;
      EX2DR: return tms ? UPDR : SHDR;
      UPDR: return tms ? SELDR : RTI;
      SELIR: return tms ? TLR : CAPIR;
      CAPIR: return tms ? EX1IR : SHIR;
      SHIR: return tms ? EX1IR : SHIR;
      EX1IR: return tms ? UPIR : PAUSEIR;
      PAUSEIR: return tms ? EX2IR : PAUSEIR;
      EX2IR: return tms ? UPIR : SHIR;
      default: return tms ? SELDR : RTI;
    endcase
  endfunction

  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    bit enable;
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    #(tck_period / 4.0);
    tdo = tap_tdo;
    enable = tap_tdo_enable;
    if (judge && tap_trst_n && enable !== (tap_state == SHDR || tap_state == SHIR))
      fail($sformatf("tap_tdo_enable %b in TAP state %s", enable, tap_state.name()));
    if (judge && tap_trst_n && enable === 1'b1 && $isunknown(tdo)) fail("tap_tdo unknown while shifting");
    @(posedge tap_tck);
    if (tap_trst_n) tap_state = tap_next(tap_state, tms);
  endtask

  task automatic tap_go_idle();
    bit tdo;
    repeat (5) tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
  endtask

  task automatic tap_instruction(input bit [3:0] code, output bit [3:0] captured);
    bit tdo;
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
  endtask

  task automatic tap_data(input int length, input bit [127:0] data_in, output bit [127:0] data_out);
    bit tdo;
    data_out = '0;
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    if (length == 0) begin
      tap_step(1, 0, tdo);
    end else begin
      tap_step(0, 0, tdo);
      for (int i = 0; i < length; i++) begin
        tap_step(i == length - 1, data_in[i], tdo);
        data_out[i] = tdo;
      end
    end
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
  endtask

  task automatic tap_select(input bit [3:0] code);
    bit [3:0] captured;
    tap_instruction(code, captured);
    if (captured !== 4'b0001) fail($sformatf("instruction register captured %b, expected 0001", captured));
  endtask

  task automatic tap_read_status(output bit [83:0] status);
    bit [127:0] data;
    tap_select(4'b0101);
    tap_data(84, '0, data);
    status = data[83:0];
  endtask

  task automatic tap_reset_pulse();
    @(negedge tap_tck);
    tap_tms = 1;
    #(tck_period / 8.0);
    tap_trst_n = 0;
    #(tck_period * 1.1);
    tap_trst_n = 1;
    tap_state = TLR;
  endtask

  // ---------------------------------------------------------------------------------------------
  // waiting and draining

  task automatic core_wait(int cycles);
    repeat (cycles) @(core_tick);
  endtask

  task automatic wait_core_ready(int limit = 3000);
    int waited = 0;
    while (!(sample_ready == 3'b111 && !in_core_reset)) begin
      @(core_tick);
      waited++;
      if (waited > limit) begin
        fail("ready outputs do not rise");
        return;
      end
    end
  endtask

  function automatic bit ports_empty();
    return port_queue[0].size() == 0 && port_queue[1].size() == 0 && port_queue[2].size() == 0;
  endfunction

  // Waits for every queued transfer and every expected grant and snoop
  task automatic settle(int limit = 3000);
    int waited = 0;
    while (!(ports_empty() && model.grants_outstanding == 0 && model.queued_snoops() == 0
             && model.replay_queue.size() == 0)) begin
      @(core_tick);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic does not settle: %s", model.describe()));
        return;
      end
    end
    core_wait(12);
  endtask

  // Releases every lock and answers every snoop until the slice is idle
  task automatic drain(int limit = 6000);
    int waited = 0;
    auto_release = 1;
    auto_respond = 1;
    answer_all_snoops();
    // a holder whose release already waits in the port gets no second one, which could free its next LOCK
    foreach (holder_seen[key])
      if (!release_queued({key, slice_id}, 3'(holder_seen[key])))
        issue_release({key, slice_id}, 3'(holder_seen[key]), core_cycle + 1);
    while (!(ports_empty() && model.idle() && model.queued_snoops() == 0)) begin
      @(core_tick);
      waited++;
      if (waited > limit) begin
        fail($sformatf("slice does not drain: %s", model.describe()));
        return;
      end
    end
    core_wait(16);
  endtask

  // ---------------------------------------------------------------------------------------------
  // registers and counters

  task automatic read_params();
    bit [31:0] data;
    ahb_read(12'h018, data);
    if (data[15:8] != 8'd64 || data[25:16] != 10'd512 || data[5:0] < 16 || data[5:0] > 48)
      fail($sformatf("PARAMS reads %h", data));
    else
      model.depth = data[5:0];
  endtask

  task automatic set_slice(input bit [2:0] id);
    ahb_write(12'h004, {29'b0, id});
    slice_id = id;
    fabric_wait(8);
  endtask

  task automatic clear_counters();
    for (int n = 0; n < 8; n++) ahb_write(12'h080 + 12'(4 * n), 32'hFFFF_FFFF);
    count_requests = 0;
    count_grants = 0;
    count_releases = 0;
    count_responses = 0;
    count_snoops = 0;
    field_errors = 0;
    port_parity_errors = 0;
    injected_parity_errors = 0;
    model.replays = 0;
    model.protocol_errors = 0;
  endtask

  task automatic check_counters(input string where, input bit parity_at_least = 0);
    bit [31:0] value[8];
    fabric_wait(24);
    for (int n = 0; n < 8; n++) ahb_read(12'h080 + 12'(4 * n), value[n]);
    if (value[0] != count_requests) fail($sformatf("%s: REQUESTS %0d, expected %0d", where, value[0], count_requests));
    if (value[1] != count_grants) fail($sformatf("%s: GRANTS %0d, expected %0d", where, value[1], count_grants));
    if (value[2] != count_releases) fail($sformatf("%s: RELEASES %0d, expected %0d", where, value[2], count_releases));
    if (value[3] != count_responses)
      fail($sformatf("%s: RESPONSES %0d, expected %0d", where, value[3], count_responses));
    if (value[4] != count_snoops) fail($sformatf("%s: SNOOPS %0d, expected %0d", where, value[4], count_snoops));
    if (model.replays == 0 && value[5] != 0) fail($sformatf("%s: REPLAYS %0d, expected none", where, value[5]));
    if (model.replays != 0 && value[5] < model.replays)
      fail($sformatf("%s: REPLAYS %0d, expected at least %0d", where, value[5], model.replays));
    if (value[6] != field_errors + model.protocol_errors)
      fail($sformatf("%s: PROTOCOL_ERRORS %0d, expected %0d", where, value[6], field_errors + model.protocol_errors));
    if (!parity_at_least && value[7] != port_parity_errors + injected_parity_errors)
      fail($sformatf("%s: PARITY_ERRORS %0d, expected %0d", where, value[7],
                     port_parity_errors + injected_parity_errors));
    if (parity_at_least && value[7] < port_parity_errors + injected_parity_errors)
      fail($sformatf("%s: PARITY_ERRORS %0d, expected at least %0d", where, value[7],
                     port_parity_errors + injected_parity_errors));
  endtask

  // ---------------------------------------------------------------------------------------------
  // resets

  task automatic core_reset(int cycles = 16);
    @(negedge core_clk);
    core_rst_n = 0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1;
  endtask

  task automatic fabric_reset(int cycles = 4);
    @(negedge fabric_clk);
    fabric_rst_n = 0;
    repeat (cycles) @(negedge fabric_clk);
    @(posedge fabric_clk);
    #(fabric_period / 4.0);
    fabric_rst_n = 1;
    fabric_fresh = 1;
    slice_id = 0;
    count_requests = 0;
    count_grants = 0;
    count_releases = 0;
    count_responses = 0;
    count_snoops = 0;
    field_errors = 0;
    port_parity_errors = 0;
    injected_parity_errors = 0;
    model.replays = 0;
    model.protocol_errors = 0;
  endtask

  task automatic power_up();
    fork
      begin
        core_rst_n = 0;
        repeat (20) @(negedge core_clk);
        core_rst_n = 1;
      end
      begin
        fabric_rst_n = 0;
        repeat (6) @(negedge fabric_clk);
        @(posedge fabric_clk);
        #(fabric_period / 4.0);
        fabric_rst_n = 1;
      end
      begin
        tap_trst_n = 0;
        tap_tms = 1;
        repeat (2) @(negedge tap_tck);
        tap_trst_n = 1;
        tap_state = TLR;
      end
    join
    judge = 1;
    wait_core_ready();
    fabric_wait(4);
    read_params();
    tap_go_idle();
  endtask

  // ---------------------------------------------------------------------------------------------
  // traffic generators

  // Lines of the random pool: at most three per set, so no set ever fills
  function automatic bit [40:0] pool_line(int index);
    int set = (index * 37 + 11) % 128;
    int way = index / 128;
    return make_line(7'(set), 31'(32'h0ACE_0000 + way * 32'h0101_0011 + set));
  endfunction

  function automatic bit [7:0] random_sharers(int percent);
    bit [7:0] sharers = 0;
    if (!chance(percent)) return 0;
    repeat (rnd_range(1, 3)) sharers[rnd() % 8] = 1;
    return sharers;
  endfunction

  // Random mixed traffic checked against the model
  task automatic random_traffic(int cycles, int pool, int request_percent, int lock_percent, int sharer_percent,
                                int error_percent);
    longint stop = core_cycle + cycles;
    auto_release = 1;
    auto_respond = 1;
    shaping = 1;
    while (core_cycle < stop) begin
      @(core_tick);
      if (in_core_reset || after_core_reset) continue;
      if (port_queue[PORT_REQ].size() < 3 && model.nodes_used < 100 && chance(request_percent)) begin
        bit [40:0] line = pool_line(rnd_range(0, pool - 1));
        bit [7:0] sharers = random_sharers(sharer_percent);
        bit [3:0] op = chance(lock_percent) ? OP_LOCK : OP_WRITE;
        bit [2:0] host = 3'(rnd());
        if (sharers != 0 && model.tracker_used >= model.depth - 4) sharers = 0;
        if (chance(error_percent)) begin
          bit [95:0] word = request_word(line, host, op, next_txid, sharers);
          case (rnd() % 4)
            0: word[95] = ~word[95];
            1: begin
              word[47:44] = chance(50) ? 4'h0 : 4'hB;
              word[95] = ^word[94:0];
            end
            2: begin
              word[72 + rnd() % 23] = 1'b1;
              word[95] = ^word[94:0];
            end
            default: begin
              word[2:0] = slice_id + 3'(rnd_range(1, 7));
              word[95] = ^word[94:0];
            end
          endcase
          push_item(PORT_REQ, word, line, 0, 1);
        end else begin
          issue_request(line, host, op, sharers, 0, 1);
        end
      end
    end
  endtask


  // ---------------------------------------------------------------------------------------------
  // directed cases of the protocol models

  // model_holder_reread.txt
  task automatic case_holder_reread();
    bit [40:0] line = make_line(7'd100, 31'h5100);
    longint since;
    longint answered;
    longint granted;
    snoop_t early;
    issue_request(line, 3'd1, OP_LOCK, 8'h00);
    settle();
    since = core_cycle;
    issue_request(line, 3'd0, OP_WRITE, 8'b0000_0010);
    core_wait(40);
    issue_release(line, 3'd1);
    settle();
    if (snoop_count(line, 3'd1, since) != 1)
      fail($sformatf("holder re-read: %0d snoops to host 1 after its release", snoop_count(line, 3'd1, since)));
    void'(answer_snoop(line, 3'd1));
    settle();
    answered = event_cycle(responses_seen, line, 3'd1, since);
    granted = event_cycle(grants_seen, line, 3'd0, since);
    if (granted < 0 || granted <= answered)
      fail($sformatf("holder re-read: host 0 granted at %0d, host 1 answered at %0d", granted, answered));

    // the held holder answering before its snoop left is dropped
    line = make_line(7'd101, 31'h5101);
    issue_request(line, 3'd1, OP_LOCK, 8'h00);
    settle();
    since = core_cycle;
    issue_request(line, 3'd0, OP_WRITE, 8'b0000_0110);
    settle();
    early = open_snoops[0];
    early.host = 3'd1;
    issue_response(early);
    void'(answer_snoop(line, 3'd2, core_cycle + 4));
    settle();
    core_wait(20);
    issue_release(line, 3'd1);
    settle();
    void'(answer_snoop(line, 3'd1));
    settle();
    if (snoop_count(line, 3'd1, since) != 1 || event_cycle(grants_seen, line, 3'd0, since) < 0)
      fail("held holder: snoop after the release or the grant is missing");
  endtask

  // model_landed_write_forward.txt
  task automatic case_landed_write_forward();
    for (int spacing = 1; spacing <= 4; spacing++)
      for (int same = 0; same < 2; same++) begin
        bit [40:0] locked = make_line(7'(104 + spacing), 31'h5200 + 31'(2 * spacing));
        bit [40:0] written = same ? locked : make_line(7'(104 + spacing), 31'h5201 + 31'(2 * spacing));
        longint start = core_cycle + 3;
        longint granted;
        issue_request(locked, 3'd1, OP_LOCK, 8'b0000_0101, start);
        issue_request(written, 3'd0, OP_WRITE, 8'h00, start + spacing);
        core_wait(30);
        granted = event_cycle(grants_seen, written, 3'd0, start);
        if (!same && (granted < 0 || granted > start + spacing + 12))
          fail($sformatf("landed write, spacing %0d: WRITE beside a new entry not granted at once", spacing));
        answer_all_snoops();
        settle();
        if (event_cycle(grants_seen, locked, 3'd1, start) < 0)
          fail($sformatf("landed write, spacing %0d: the LOCK entry was lost", spacing));
        issue_release(locked, 3'd1);
        settle();
      end
  endtask

  // model_node_next_forward.txt
  task automatic case_node_next_forward();
    for (int offset = 0; offset < 3; offset++) begin
      bit [40:0] line = make_line(7'(110 + offset), 31'h5300);
      longint since = core_cycle;
      longint start;
      issue_request(line, 3'd1, OP_LOCK, 8'b0000_0101);
      settle();
      start = core_cycle + 4;
      void'(answer_snoop(line, 3'd0, start));
      void'(answer_snoop(line, 3'd2, start + 1));
      issue_request(line, 3'd0, OP_WRITE, 8'h00, start + offset);
      settle();
      if (event_cycle(grants_seen, line, 3'd1, since) < 0 || event_cycle(grants_seen, line, 3'd0, since) >= 0)
        fail($sformatf("node forwarding, offset %0d: host 1 not granted first", offset));
      issue_release(line, 3'd1);
      settle();
      if (event_cycle(grants_seen, line, 3'd0, since) < 0)
        fail($sformatf("node forwarding, offset %0d: the appended WRITE was lost", offset));
    end
  endtask

  // model_repeat_snoop.txt, with the second request served while the first snoop waits at the port
  task automatic case_repeat_snoop();
    bit [40:0] line = make_line(7'd115, 31'h5400);
    longint since = core_cycle;
    snoop_ready_percent = 0;
    issue_request(line, 3'd2, OP_WRITE, 8'b0000_0010);
    core_wait(20);
    issue_request(line, 3'd0, OP_LOCK, 8'b0000_0110);
    core_wait(20);
    snoop_ready_percent = 100;
    settle();
    answer_all_snoops();
    settle();
    if (snoop_count(line, 3'd1, since) != 1)
      fail($sformatf("repeat snoop: host 1 snooped %0d times, its first snoop had not left",
                     snoop_count(line, 3'd1, since)));
    answer_all_snoops();
    settle();
    issue_release(line, 3'd0);
    settle();
  endtask

  // A snoop added to a line in each cycle around the one in which its entry sends its last snoop
  task automatic case_snoop_added_while_served();
    for (int offset = 0; offset < 16; offset++) begin
      bit [40:0] line = make_line(7'd117, 31'h5600 + 31'(offset));
      longint start = core_cycle + 3;
      // in the second half another line's entry is served just before, with one snoop each
      if (offset >= 8) issue_request(make_line(7'd118, 31'h5600 + 31'(offset)), 3'd6, OP_WRITE, 8'b0010_0000, start);
      issue_request(line, 3'd0, OP_WRITE, offset < 8 ? 8'b0000_0110 : 8'b0000_0010, start);
      issue_request(line, 3'd3, OP_WRITE, 8'b0001_0000, start + offset % 8 + offset / 8);
      settle();
      answer_all_snoops();
      settle();
    end
  endtask

  // The one-snoop half again, with the two entries high in the tracker behind 18 that wait for answers
  task automatic case_snoop_added_high_entries();
    fill_tracker(model.depth - 18);
    for (int offset = 0; offset < 8; offset++) begin
      bit [40:0] ahead = make_line(7'd118, 31'h5700 + 31'(offset));
      bit [40:0] line = make_line(7'd117, 31'h5700 + 31'(offset));
      longint start = core_cycle + 3;
      issue_request(ahead, 3'd6, OP_WRITE, 8'b0010_0000, start);
      issue_request(line, 3'd0, OP_WRITE, 8'b0000_0010, start);
      issue_request(line, 3'd3, OP_WRITE, 8'b0001_0000, start + 1 + offset);
      settle();
      answer_line_snoops(ahead);
      answer_line_snoops(line);
      settle();
    end
    empty_tracker(model.depth - 18);
  endtask

  // model_second_snoop.txt
  task automatic case_second_snoop();
    bit [40:0] line = make_line(7'd116, 31'h5500);
    longint since = core_cycle;
    longint start;
    longint first_answer;
    longint second_answer;
    issue_request(line, 3'd0, OP_WRITE, 8'b0000_0010);
    settle();
    start = core_cycle + 3;
    issue_request(line, 3'd2, OP_WRITE, 8'b0000_0010, start);
    void'(answer_snoop(line, 3'd1, start + 8));
    settle();
    first_answer = event_cycle(responses_seen, line, 3'd1, since);
    if (snoop_count(line, 3'd1, since) != 2 || snoop_cycle(line, 3'd1, since, 1) <= first_answer)
      fail("second snoop: host 1 did not get a second snoop after its first answer");
    void'(answer_snoop(line, 3'd1));
    settle();
    second_answer = event_cycle(responses_seen, line, 3'd1, since, 1);
    if (event_cycle(grants_seen, line, 3'd0, since) <= second_answer
        || event_cycle(grants_seen, line, 3'd2, since) <= event_cycle(grants_seen, line, 3'd0, since))
      fail("second snoop: hosts 0 and 2 not granted in order after the second answer");
  endtask

  // Every tracker entry but the given number in use, on sets 0 to 46
  task automatic fill_tracker(int spare);
    for (int i = 0; i < model.depth - spare; i++)
      issue_request(make_line(7'(i), 31'h6000 + 31'(i)), 3'd0, OP_WRITE, 8'(1 << (1 + i % 7)));
    settle();
  endtask

  task automatic empty_tracker(int spare);
    for (int i = 0; i < model.depth - spare; i++)
      void'(answer_snoop(make_line(7'(i), 31'h6000 + 31'(i)), 3'(1 + i % 7), core_cycle + 1));
    settle();
  endtask

  task automatic read_replays(output int value);
    bit [31:0] data;
    fabric_wait(24);
    ahb_read(12'h094, data);
    value = data;
  endtask

  // A second snoop through every tracker entry
  task automatic second_snoop_every_entry();
    for (int i = 0; i < model.depth; i++)
      issue_request(make_line(7'(i), 31'h6800 + 31'(i)), 3'd0, OP_WRITE, 8'b0000_0010);
    settle();
    for (int i = 0; i < model.depth; i++)
      issue_request(make_line(7'(i), 31'h6800 + 31'(i)), 3'd2, OP_WRITE, 8'b0000_0010);
    settle();
    for (int i = 0; i < model.depth; i++) void'(answer_snoop(make_line(7'(i), 31'h6800 + 31'(i)), 3'd1));
    settle();
    answer_all_snoops();
    settle();
  endtask

  // Responses for snoops still queued behind the stalled port are dropped. With the snoop port stalled no snoop
  // leaves, so every response below is an error whatever entry the slice gave each line; the bench names entry i
  // for the i-th line, which is where a lowest-free allocation puts it.
  task automatic queued_snoop_responses();
    snoop_t early;
    snoop_ready_percent = 0;
    for (int i = 0; i < model.depth; i++)
      issue_request(make_line(7'(i), 31'h6A00 + 31'(i)), 3'd0, OP_WRITE, 8'b0000_0110);
    core_wait(model.depth + 30);
    for (int i = 0; i < model.depth; i++) begin
      early.line = make_line(7'(i), 31'h6A00 + 31'(i));
      early.host = 3'd2;
      early.entry = i;
      issue_response(early);
    end
    core_wait(2 * model.depth + 30);
    check_counters("responses to queued snoops");
    snoop_ready_percent = 100;
    settle();
    answer_all_snoops();
    settle();
  endtask

  // A replay that waits for a way does not hold back the retry of a replay of another set
  task automatic replay_other_set();
    bit [40:0] blocked = make_line(7'd126, 31'h69F0);
    bit [40:0] line = make_line(7'd127, 31'h69F1);
    longint freed;
    for (int way = 0; way < 4; way++) issue_request(make_line(7'd126, 31'h6900 + 31'(way)), 3'(4 + way), OP_LOCK, 8'h00);
    fill_tracker(0);
    issue_request(blocked, 3'd0, OP_LOCK, 8'h00);
    core_wait(10);
    issue_request(line, 3'd1, OP_WRITE, 8'b0000_0100);
    core_wait(30);
    void'(answer_snoop(make_line(7'd0, 31'h6000), 3'd1));
    freed = core_cycle;
    core_wait(60);
    if (snoop_cycle(line, 3'd2, freed) < 0) fail("a replay waiting for a tracker entry was not retried after it was freed");
    void'(answer_snoop(line, 3'd2));
    issue_release(make_line(7'd126, 31'h6900), 3'd4);
    settle();
    for (int way = 1; way < 4; way++) issue_release(make_line(7'd126, 31'h6900 + 31'(way)), 3'(4 + way));
    issue_release(blocked, 3'd0);
    for (int i = 1; i < model.depth; i++)
      void'(answer_snoop(make_line(7'(i), 31'h6000 + 31'(i)), 3'(1 + i % 7), core_cycle + 1));
    settle();
  endtask

  // An armed replay goes ahead of an older replay of another set that has just missed again. With one grant
  // credit the two retries cannot follow each other back to back. Three replays that later find tracker
  // entries come first, so the way replay takes the last slot and the tracker replay the first.
  task automatic replay_after_missed_retry();
    bit [40:0] blocked = make_line(7'd126, 31'h6DF0);
    bit [40:0] line = make_line(7'd127, 31'h6DF1);
    longint freed;
    for (int way = 0; way < 4; way++) issue_request(make_line(7'd126, 31'h6D00 + 31'(way)), 3'(4 + way), OP_LOCK, 8'h00);
    fill_tracker(0);
    for (int i = 0; i < 3; i++) issue_request(make_line(7'(120 + i), 31'h6D80 + 31'(i)), 3'd0, OP_WRITE, 8'b0010_0000);
    core_wait(10);
    issue_request(blocked, 3'd0, OP_LOCK, 8'h00);
    core_wait(20);
    for (int i = 0; i < 3; i++) begin
      void'(answer_snoop(make_line(7'(i), 31'h6000 + 31'(i)), 3'(1 + i)));
      core_wait(12);
    end
    core_wait(20);
    issue_request(line, 3'd1, OP_WRITE, 8'b0000_0100);
    core_wait(20);

    // 63 grants held, and the response takes the last credit and keeps it for its own grant
    grant_ready_percent = 0;
    for (int i = 0; i < 63; i++) issue_request(make_line(7'(48 + i), 31'h6E00 + 31'(i)), 3'd3, OP_WRITE, 8'h00);
    core_wait(150);
    void'(answer_snoop(make_line(7'd3, 31'h6003), 3'd4));
    core_wait(30);

    // one grant leaves, and its credit serves both retries in turn
    grant_ready_percent = 100;
    core_wait(1);
    grant_ready_percent = 0;
    freed = core_cycle;
    core_wait(60);
    if (snoop_cycle(line, 3'd2, freed) < 0) fail("a replay armed by a response waited behind a replay of another set");
    grant_ready_percent = 100;
    void'(answer_snoop(line, 3'd2));
    for (int i = 0; i < 3; i++) void'(answer_snoop(make_line(7'(120 + i), 31'h6D80 + 31'(i)), 3'd5, core_cycle + 1 + i));
    issue_release(make_line(7'd126, 31'h6D00), 3'd4);
    settle();
    for (int way = 1; way < 4; way++) issue_release(make_line(7'd126, 31'h6D00 + 31'(way)), 3'(4 + way));
    issue_release(blocked, 3'd0);
    for (int i = 4; i < model.depth; i++)
      void'(answer_snoop(make_line(7'(i), 31'h6000 + 31'(i)), 3'(1 + i % 7), core_cycle + 1));
    settle();
  endtask

  // model_replay_port_hold.txt
  task automatic case_replay_port_hold();
    bit [40:0] first = make_line(7'd124, 31'h6301);
    bit [40:0] line = make_line(7'd124, 31'h6302);
    bit [40:0] other = make_line(7'd125, 31'h6310);
    longint since;
    int grants;
    int replays;
    for (int way = 0; way < 3; way++) issue_request(make_line(7'd124, 31'h6380 + 31'(way)), 3'(5 + way), OP_LOCK, 8'h00);
    issue_request(first, 3'd2, OP_WRITE, 8'b0000_1000);
    settle();
    clear_counters();
    since = core_cycle;
    issue_request(line, 3'd0, OP_WRITE, 8'b0000_0010);
    core_wait(12);
    issue_request(line, 3'd1, OP_WRITE, 8'h00);
    issue_request(other, 3'd4, OP_WRITE, 8'h00);
    grants = count_grants;
    core_wait(80);
    if (count_grants != grants) fail("port hold: a request behind the held one was granted while the replay waited");
    read_replays(replays);
    if (replays != 1) fail($sformatf("port hold: REPLAYS %0d, expected 1", replays));
    void'(answer_snoop(first, 3'd3));
    settle();
    void'(answer_snoop(line, 3'd1));
    settle();
    if (event_cycle(grants_seen, line, 3'd0, since) < 0
        || event_cycle(grants_seen, line, 3'd1, since) <= event_cycle(grants_seen, line, 3'd0, since))
      fail("port hold: host 0 not granted before host 1");
    for (int way = 0; way < 3; way++) issue_release(make_line(7'd124, 31'h6380 + 31'(way)), 3'(5 + way));
    settle();
  endtask

  // model_replay_younger_p1.txt
  task automatic case_replay_younger_p1();
    bit [40:0] first = make_line(7'd120, 31'h6101);
    bit [40:0] line = make_line(7'd120, 31'h6102);
    longint since;
    longint start;
    int replays;
    fill_tracker(1);
    clear_counters();
    since = core_cycle;
    start = core_cycle + 3;
    issue_request(first, 3'd1, OP_WRITE, 8'b0000_0101, start);
    issue_request(line, 3'd0, OP_WRITE, 8'b0000_0110, start);
    issue_request(line, 3'd1, OP_WRITE, 8'h00, start);
    core_wait(40);
    read_replays(replays);
    if (replays != 2) fail($sformatf("younger request in P1: REPLAYS %0d, expected 2", replays));
    void'(answer_snoop(first, 3'd0));
    void'(answer_snoop(first, 3'd2));
    settle();
    void'(answer_snoop(line, 3'd1));
    void'(answer_snoop(line, 3'd2));
    settle();
    if (event_cycle(grants_seen, line, 3'd0, since) < 0
        || event_cycle(grants_seen, line, 3'd1, since) <= event_cycle(grants_seen, line, 3'd0, since))
      fail("younger request in P1: host 0 not granted before host 1");
  endtask

  // model_tracker_allocation_bypass.txt, with the tracker left one short by the case before
  task automatic case_tracker_allocation_bypass();
    bit [40:0] first = make_line(7'd122, 31'h6201);
    bit [40:0] line = make_line(7'd122, 31'h6202);
    longint since;
    longint start;
    int replays;
    clear_counters();
    since = core_cycle;
    start = core_cycle + 3;
    issue_request(first, 3'd0, OP_WRITE, 8'b0000_0110, start);
    issue_request(line, 3'd0, OP_WRITE, 8'b0000_0110, start);
    core_wait(40);
    read_replays(replays);
    if (replays != 1) fail($sformatf("tracker bypass: REPLAYS %0d, expected 1", replays));
    if (snoop_count(line, 3'd1, since) != 0) fail("tracker bypass: the second line was snooped without an entry");
    void'(answer_snoop(first, 3'd1));
    void'(answer_snoop(first, 3'd2));
    settle();
    void'(answer_snoop(line, 3'd1));
    void'(answer_snoop(line, 3'd2));
    settle();
    if (event_cycle(grants_seen, line, 3'd0, since) <= event_cycle(grants_seen, first, 3'd0, since))
      fail("tracker bypass: the replayed request not granted after the first");
    empty_tracker(1);
  endtask

  // A response before its snoop is taken at the port is dropped
  task automatic case_unsent_response();
    bit [40:0] line = make_line(7'd32, 31'h3232);
    snoop_t early;
    snoop_ready_percent = 0;
    issue_request(line, 3'd0, OP_WRITE, 8'b0000_1000);
    core_wait(20);
    if (xbar_snoop_valid !== 1'b1) fail("no snoop waiting at the stalled port");
    early.line = line;
    early.host = 3'd3;
    early.entry = xbar_snoop_data[46:41];
    issue_response(early);
    core_wait(20);
    snoop_ready_percent = 100;
    settle();
    if (model.grants_outstanding != 0) fail("a response before its snoop released a waiter");
    answer_all_snoops();
    settle();
  endtask

  // ---------------------------------------------------------------------------------------------
  // tests

  task automatic test_basic();
    bit [40:0] line;
    set_slice(3'd5);
    ahb_expect(12'h004, 32'd5, 32'h7, "CONFIG");
    clear_counters();
    auto_release = 0;
    auto_respond = 0;
    shaping = 0;

    // uncontended WRITE and LOCK, then a release
    issue_request(make_line(7'd1, 31'h11), 3'd0, OP_WRITE, 8'h00);
    issue_request(make_line(7'd2, 31'h12), 3'd1, OP_LOCK, 8'h00);
    settle();
    issue_release(make_line(7'd2, 31'h12), 3'd1);
    settle();

    // a writer queued behind a LOCK
    line = make_line(7'd3, 31'h33);
    issue_request(line, 3'd2, OP_LOCK, 8'h00);
    issue_request(line, 3'd3, OP_WRITE, 8'h00);
    settle();
    issue_release(line, 3'd2);
    settle();

    // sharers and their back-invalidates
    line = make_line(7'd4, 31'h44);
    issue_request(line, 3'd4, OP_WRITE, 8'b0001_1010);
    settle();
    answer_all_snoops();
    settle();

    // a short burst of mixed traffic, then the counters
    random_traffic(600, 48, 60, 30, 20, 0);
    drain();
    check_counters("basic");
  endtask

  task automatic test_workload();
    int window_requests;
    int window_grants;
    longint window_start;
    int base = 0;
    set_slice(3'd2);
    clear_counters();
    pass_through_toggle = 1;

    // sustained mixed traffic
    release_delay_min = 10;
    release_delay_max = 40;
    respond_delay_min = 4;
    respond_delay_max = 24;
    auto_release = 1;
    auto_respond = 1;
    shaping = 1;
    for (int i = 0; i < 1500; i++) begin
      bit [40:0] line;
      bit [7:0] sharers;
      @(core_tick);
      if (port_queue[PORT_REQ].size() >= 2) continue;
      line = chance(25) ? pool_line(rnd_range(0, 63)) : make_line(7'(rnd()), 31'(32'h2000_0000 + base));
      base++;
      sharers = random_sharers(15);
      if (model.tracker_used >= model.depth - 4) sharers = 0;
      issue_request(line, 3'(rnd()), chance(30) ? OP_LOCK : OP_WRITE, sharers, 0, 1);
      issue_request(make_line(7'(rnd()), 31'(32'h2000_0000 + base)), 3'(rnd()), OP_WRITE, 8'h00, 0, 1);
      base++;
    end
    settle();
    drain();

    // measured window of uncontended WRITEs without sharers
    accept_cycles.delete();
    grant_cycles.delete();
    for (int i = 0; i < 1300; i++)
      issue_request(make_line(7'(i), 31'(32'h3000_0000 + i)), 3'(i), OP_WRITE, 8'h00);
    settle(4000);
    window_start = accept_cycles[100];
    window_requests = 0;
    window_grants = 0;
    foreach (accept_cycles[i])
      if (accept_cycles[i] >= window_start && accept_cycles[i] < window_start + 1000) window_requests++;
    foreach (grant_cycles[i])
      if (grant_cycles[i] >= window_start + 10 && grant_cycles[i] < window_start + 1010) window_grants++;
    $display("FIGURE ops_per_1000_cycles %0d", window_requests);
    $display("FIGURE grants_per_1000_cycles %0d", window_grants);
    $display("FIGURE uncontended_latency_cycles %0d", max_latency);
    if (window_requests < 1000) fail($sformatf("%0d operations accepted in 1000 cycles", window_requests));
    if (window_grants < 1000) fail($sformatf("%0d grants issued in 1000 cycles", window_grants));
    if (max_latency > 7 || max_latency <= 0) fail($sformatf("uncontended latency %0d cycles", max_latency));

    // tail of mixed traffic
    random_traffic(400, 64, 80, 30, 15, 0);
    drain();
    check_counters("workload");
  endtask

  task automatic test_random();
    set_slice(3'(seed + 1));
    clear_counters();
    pass_through_toggle = 1;
    release_delay_min = 2;
    release_delay_max = 60;
    respond_delay_min = 1;
    respond_delay_max = 40;
    grant_ready_percent = 85;
    snoop_ready_percent = 80;
    random_traffic(5000, 24 + 40 * (seed % 3), 70, 40, 35, 2);
    grant_ready_percent = 100;
    snoop_ready_percent = 100;
    drain();
    check_counters("random");
  endtask

  // Same-set and same-line operations at short spacing, wait lists and back-invalidates
  task automatic test_contention();
    bit [40:0] line;
    bit [40:0] other;
    longint start;
    set_slice(3'd1);
    clear_counters();
    auto_release = 0;
    auto_respond = 0;
    shaping = 0;

    // five hosts contend for one line
    line = make_line(7'd10, 31'h1000);
    issue_request(line, 3'd0, OP_LOCK, 8'h00);
    for (int host = 1; host < 5; host++) issue_request(line, 3'(host), host % 2 ? OP_WRITE : OP_LOCK, 8'h00);
    settle();
    issue_release(line, 3'd0);
    settle();
    issue_release(line, 3'd2);
    settle();
    issue_release(line, 3'd4);
    settle();

    // sharers, answered out of order
    line = make_line(7'd11, 31'h1100);
    issue_request(line, 3'd0, OP_WRITE, 8'b1111_0010);
    issue_request(line, 3'd1, OP_LOCK, 8'b0000_0100);
    settle();
    for (int host = 7; host >= 1; host--) void'(answer_snoop(line, 3'(host), core_cycle + 1 + (7 - host) * 3));
    settle();
    issue_release(line, 3'd1);
    settle();

    // a pending host whose snoop was sent is a sharer again
    line = make_line(7'd12, 31'h1200);
    issue_request(line, 3'd0, OP_WRITE, 8'b0010_0000);
    settle();
    issue_request(line, 3'd1, OP_WRITE, 8'b0010_0000);
    core_wait(20);
    void'(answer_snoop(line, 3'd5));
    settle();
    core_wait(20);
    void'(answer_snoop(line, 3'd5));
    settle();

    // the same sharer listed by back-to-back requests, then tracker reuse
    for (int round = 0; round < 6; round++) begin
      line = make_line(7'(20 + round), 31'h1300 + 31'(round));
      issue_request(line, 3'd0, OP_WRITE, 8'b0000_1000);
      issue_request(line, 3'd1, OP_WRITE, 8'b0000_1000);
      issue_request(line, 3'd2, OP_WRITE, 8'b0000_1100);
      settle();
      answer_all_snoops();
      settle();
      answer_all_snoops();
      settle();
    end

    // same-set operations at every spacing of 1 to 4 cycles
    for (int spacing = 1; spacing <= 4; spacing++) begin
      // a LOCK that allocates a way, then a second LOCK on the line
      line = make_line(7'(40 + spacing), 31'h2000 + 31'(spacing));
      start = core_cycle + 3;
      issue_request(line, 3'd0, OP_LOCK, 8'h00, start);
      issue_request(line, 3'd1, OP_LOCK, 8'h00, start + spacing);
      settle();
      issue_release(line, 3'd0);
      settle();
      issue_release(line, 3'd1);
      settle();

      // three ways held, then two new lines of the set
      for (int way = 0; way < 3; way++)
        issue_request(make_line(7'(50 + spacing), 31'h2100 + 31'(way)), 3'(way), OP_LOCK, 8'h00);
      settle();
      start = core_cycle + 3;
      line = make_line(7'(50 + spacing), 31'h2180);
      other = make_line(7'(50 + spacing), 31'h2190);
      issue_request(line, 3'd4, OP_LOCK, 8'h00, start);
      issue_request(other, 3'd5, OP_LOCK, 8'h00, start + spacing);
      core_wait(60);
      issue_release(make_line(7'(50 + spacing), 31'h2100), 3'd0);
      settle();
      drain();
      auto_release = 0;
      auto_respond = 0;

      // a WRITE with sharers allocates the entry, then a WRITE without
      line = make_line(7'(60 + spacing), 31'h2200 + 31'(spacing));
      start = core_cycle + 3;
      issue_request(line, 3'd0, OP_WRITE, 8'b1000_0000, start);
      issue_request(line, 3'd1, OP_WRITE, 8'h00, start + spacing);
      settle();
      answer_all_snoops();
      settle();

      // a WRITE granted at once, then a LOCK on a second line of the set
      start = core_cycle + 3;
      issue_request(make_line(7'(70 + spacing), 31'h2300), 3'd2, OP_WRITE, 8'h00, start);
      issue_request(make_line(7'(70 + spacing), 31'h2301), 3'd3, OP_LOCK, 8'h00, start + spacing);
      issue_request(make_line(7'(70 + spacing), 31'h2301), 3'd4, OP_WRITE, 8'h00, start + spacing + 1);
      settle();
      issue_release(make_line(7'(70 + spacing), 31'h2301), 3'd3);
      settle();
    end

    // append and pop on one line back to back, each order and every offset of 0 to 3
    for (int offset = 0; offset <= 3; offset++)
      for (int order = 0; order < 2; order++) begin
        line = make_line(7'(80 + offset), 31'h3000 + 31'(order));
        issue_request(line, 3'd0, OP_LOCK, 8'h00);
        issue_request(line, 3'd1, OP_WRITE, 8'h00);
        settle();
        start = core_cycle + 4;
        issue_release(line, 3'd0, order ? start : start + offset);
        issue_request(line, 3'd2, OP_WRITE, 8'h00, order ? start + offset : start);
        settle();

        // the pop comes from the last acknowledgement instead of a release
        line = make_line(7'(90 + offset), 31'h3100 + 31'(order));
        issue_request(line, 3'd0, OP_WRITE, 8'b0100_0000);
        settle();
        start = core_cycle + 4;
        void'(answer_snoop(line, 3'd6, order ? start : start + offset));
        issue_request(line, 3'd3, OP_LOCK, 8'h00, order ? start + offset : start);
        settle();
        issue_release(line, 3'd3);
        settle();
      end

    case_holder_reread();
    case_landed_write_forward();
    case_node_next_forward();
    case_second_snoop();
    case_snoop_added_while_served();
    case_snoop_added_high_entries();
    case_repeat_snoop();

    drain();
    random_traffic(800, 8, 80, 50, 40, 0);
    drain();
    check_counters("contention");
  endtask

  // Every table full, and what must still go on
  task automatic test_full();
    bit [40:0] line;
    set_slice(3'd0);
    clear_counters();
    auto_release = 0;
    auto_respond = 0;
    shaping = 0;

    // the four ways of a set, then a fifth line and the same line again at once
    for (int way = 0; way < 4; way++) issue_request(make_line(7'd5, 31'h500 + 31'(way)), 3'(way), OP_LOCK, 8'h00);
    settle();
    line = make_line(7'd5, 31'h5FF);
    issue_request(line, 3'd4, OP_LOCK, 8'h00);
    measure_other_sets = 1;
    max_wait_other_sets = 0;
    for (int i = 0; i < 20; i++) issue_request(make_line(7'(6 + i), 31'h600 + 31'(i)), 3'd6, OP_WRITE, 8'h00);
    issue_request(line, 3'd5, OP_WRITE, 8'h00);
    core_wait(80);
    if (model.grants_outstanding != 0) fail($sformatf("full set: %s", model.describe()));
    issue_release(make_line(7'd5, 31'h500), 3'd0);
    settle();
    issue_release(line, 3'd4);
    settle();
    drain();
    auto_release = 0;
    auto_respond = 0;

    // every tracker entry in use
    for (int i = 0; i < model.depth; i++)
      issue_request(make_line(7'(i), 31'h700 + 31'(i)), 3'd0, OP_WRITE, 8'(1 << (1 + i % 7)));
    settle();
    // three requests with sharers to three sets in consecutive cycles
    for (int i = 0; i < 3; i++) issue_request(make_line(7'(110 + i), 31'h7B0), 3'd3, OP_LOCK, 8'b0001_0000);
    // uncontended requests to other sets go on
    for (int i = 0; i < 20; i++) issue_request(make_line(7'(60 + i), 31'h7C0 + 31'(i)), 3'd4, OP_WRITE, 8'h00);
    // the same line at once behind a replayed request
    line = make_line(7'd100, 31'h7A0);
    issue_request(line, 3'd1, OP_WRITE, 8'b0000_0100);
    issue_request(line, 3'd2, OP_WRITE, 8'h00);
    core_wait(150);
    for (int i = 0; i < model.depth; i++) begin
      void'(answer_snoop(make_line(7'(i), 31'h700 + 31'(i)), 3'(1 + i % 7), core_cycle + 1));
      core_wait(8);
    end
    settle();
    drain();
    auto_release = 0;
    auto_respond = 0;
    measure_other_sets = 0;
    if (max_wait_other_sets > 40)
      fail($sformatf("a request to another set waited %0d cycles behind a replay", max_wait_other_sets));

    // all 512 wait-list nodes: a LOCK on one line of each set, four waiters each
    for (int set = 0; set < 128; set++) issue_request(make_line(7'(set), 31'h900), 3'd7, OP_LOCK, 8'h00);
    settle(2000);
    for (int round = 0; round < 4; round++)
      for (int set = 0; set < 128; set++) issue_request(make_line(7'(set), 31'h900), 3'(round), OP_WRITE, 8'h00);
    settle(2000);
    issue_request(make_line(7'd0, 31'h900), 3'd5, OP_WRITE, 8'h00);
    issue_request(make_line(7'd1, 31'h901), 3'd5, OP_WRITE, 8'h00);
    core_wait(60);
    if (model.replays == 0) fail("the bench did not fill the wait lists");
    issue_release(make_line(7'd3, 31'h900), 3'd7);
    settle(2000);
    drain(8000);
    auto_release = 0;
    auto_respond = 0;

    // the grant queue with mc_grant_ready low
    grant_ready_percent = 0;
    for (int i = 0; i < 100; i++) issue_request(make_line(7'(i), 31'hA00 + 31'(i)), 3'd1, OP_WRITE, 8'h00);
    core_wait(200);
    if (model.grants_outstanding < 64)
      fail($sformatf("only %0d grants held with mc_grant_ready low", model.grants_outstanding));
    if (sample_ready[PORT_REQ]) fail("request port still ready with the grant queue full");
    grant_ready_percent = 100;
    settle();

    // the snoop port stalled
    snoop_ready_percent = 0;
    for (int i = 0; i < model.depth + 4; i++)
      issue_request(make_line(7'(i), 31'hB00 + 31'(i)), 3'd2, OP_WRITE, 8'b0000_1000);
    for (int i = 0; i < 20; i++) issue_request(make_line(7'(i + 64), 31'hB80 + 31'(i)), 3'd3, OP_WRITE, 8'h00);
    core_wait(200);
    snoop_ready_percent = 100;
    auto_respond = 1;
    answer_all_snoops();
    settle();
    drain();
    check_counters("full");

    auto_release = 0;
    auto_respond = 0;
    case_replay_port_hold();
    case_replay_younger_p1();
    case_tracker_allocation_bypass();
    second_snoop_every_entry();
    queued_snoop_responses();
    replay_other_set();
    replay_after_missed_retry();
    drain();
    check_counters("full, replay cases");
  endtask

  // Protocol and parity errors on every port, memory parity and AHB-Lite errors
  task automatic test_errors();
    bit [40:0] line;
    bit [95:0] word;
    bit [31:0] data;
    bit error;
    bit [3:0] codes[4] = '{4'h0, 4'h3, 4'h8, 4'hF};
    bit [11:0] holes[6] = '{12'h01C, 12'h03C, 12'h068, 12'h07C, 12'h0A0, 12'hFFC};
    set_slice(3'd6);
    clear_counters();
    auto_release = 0;
    auto_respond = 0;
    shaping = 0;

    // requests: slice, opcodes, reserved bits, parity
    line = make_line(7'd7, 31'h77);
    word = request_word(line, 3'd1, OP_WRITE, 16'h1, 8'h0);
    word[2:0] = 3'd2;
    word[95] = ^word[94:0];
    push_item(PORT_REQ, word, line, 0, 0);
    for (int i = 0; i < 4; i++) begin
      word = request_word(line, 3'd1, codes[i], 16'h2, 8'h0);
      push_item(PORT_REQ, word, line, 0, 0);
    end
    for (int bit_index = 72; bit_index < 95; bit_index += 5) begin
      word = request_word(line, 3'd1, OP_LOCK, 16'h3, 8'h0);
      word[bit_index] = 1;
      word[95] = ^word[94:0];
      push_item(PORT_REQ, word, line, 0, 0);
    end
    for (int bit_index = 0; bit_index < 96; bit_index += 19) begin
      word = request_word(line, 3'd1, OP_LOCK, 16'h4, 8'h3);
      word[bit_index] = ~word[bit_index];
      push_item(PORT_REQ, word, line, 0, 0);
    end
    settle();
    if (model.lines.size() != 0) fail("a faulty request left state behind");

    // releases: no entry, not the holder, slice, reserved, parity
    issue_release(line, 3'd1);
    issue_request(line, 3'd2, OP_LOCK, 8'h00);
    settle();
    issue_release(line, 3'd3);
    word = 96'(release_word(line, 3'd2));
    word[1:0] = ~word[1:0];
    push_item(PORT_REL, word, line, 0, 0);
    word = 96'(release_word(line, 3'd2));
    word[45] = 1;
    word[47] = ^word[46:0];
    push_item(PORT_REL, word, line, 0, 0);
    word = 96'(release_word(line, 3'd2));
    word[20] = ~word[20];
    push_item(PORT_REL, word, line, 0, 0);
    settle();
    if (model.holder_of(line) != 2) fail("holder lost after faulty releases");
    issue_release(line, 3'd2);
    settle();

    // responses: free entry, wrong set, wrong tag, host not pending, parity
    begin
      snoop_t bogus;
      bogus.line = make_line(7'd8, 31'h88);
      bogus.host = 3'd3;
      bogus.entry = 5;
      issue_response(bogus);
      settle();
      line = make_line(7'd9, 31'h99);
      issue_request(line, 3'd0, OP_WRITE, 8'b0000_0110);
      settle();
      bogus = open_snoops[0];
      bogus.line[9:3] = bogus.line[9:3] + 7'd1;
      issue_response(bogus);
      bogus = open_snoops[0];
      bogus.line[24:10] = bogus.line[24:10] ^ 15'h0100;
      issue_response(bogus);
      bogus = open_snoops[0];
      bogus.host = 3'd7;
      issue_response(bogus);
      word = 96'(response_word(open_snoops[0].entry, open_snoops[0].host, open_snoops[0].line));
      word[3] = ~word[3];
      push_item(PORT_RSP, word, line, 0, 0);
      settle();
      if (model.grants_outstanding != 0) fail("faulty responses released a waiter");
      answer_all_snoops();
      settle();
    end
    case_unsent_response();
    check_counters("port errors");

    // ERR_INJECT on the lock table: clean traffic first, then one flipped entry
    random_traffic(300, 16, 60, 40, 20, 0);
    drain();
    check_counters("clean traffic");
    auto_release = 0;
    auto_respond = 0;
    ahb_write(12'h014, 32'h1);
    fabric_wait(20);
    line = make_line(7'd30, 31'h3030);
    issue_request(line, 3'd1, OP_LOCK, 8'h00);
    settle();
    issue_request(line, 3'd2, OP_WRITE, 8'h00);
    settle();
    issue_release(line, 3'd1);
    settle();
    injected_parity_errors = 1;
    check_counters("lock-table parity injected", 1);
    clear_counters();

    // ERR_INJECT on the wait list, on a node that no later append rewrites
    line = make_line(7'd31, 31'h3131);
    issue_request(line, 3'd1, OP_LOCK, 8'h00);
    settle();
    ahb_write(12'h014, 32'h2);
    fabric_wait(20);
    issue_request(line, 3'd2, OP_WRITE, 8'h00);
    settle();
    issue_release(line, 3'd1);
    settle();
    injected_parity_errors = 1;
    check_counters("wait-list parity injected", 1);
    clear_counters();

    // the injection acts once
    random_traffic(300, 16, 60, 40, 20, 0);
    drain();
    check_counters("clean after injection");

    // AHB-Lite ERROR responses change nothing
    ahb_transfer(1, 12'h004, 32'h1, 3'd1, 2'b10, data, error);
    if (!error) fail("halfword write got OKAY");
    ahb_transfer(1, 12'h004, 32'h1, 3'd0, 2'b10, data, error);
    if (!error) fail("byte write got OKAY");
    ahb_transfer(0, 12'h006, 32'h0, 3'd2, 2'b10, data, error);
    if (!error) fail("misaligned read got OKAY");
    ahb_transfer(1, 12'h005, 32'h1, 3'd2, 2'b10, data, error);
    if (!error) fail("misaligned write got OKAY");
    ahb_transfer(0, 12'h000, 32'h0, 3'd3, 2'b10, data, error);
    if (!error) fail("doubleword read got OKAY");
    for (int i = 0; i < 6; i++) begin
      ahb_transfer(0, holes[i], 32'h0, 3'd2, 2'b10, data, error);
      if (!error) fail($sformatf("read of unmapped %h got OKAY", holes[i]));
      ahb_transfer(1, holes[i], 32'h0, 3'd2, 2'b11, data, error);
      if (!error) fail($sformatf("SEQ write of unmapped %h got OKAY", holes[i]));
    end
    ahb_expect(12'h004, 32'd6, 32'h7, "CONFIG after ERROR writes");
    check_counters("after AHB-Lite errors");
  endtask

  task automatic test_regs();
    bit [31:0] data;
    bit error;
    ahb_expect(12'h000, 32'h4752_0001, 32'hFFFF_FFFF, "ID");
    ahb_expect(12'h004, 32'h0, 32'h7, "CONFIG after reset");
    ahb_expect(12'h008, 32'h0, 32'h1F, "STATUS after reset");
    ahb_expect(12'h010, 32'h0, 32'h3FF, "BIST_FAIL after reset");
    for (int n = 0; n < 8; n++) ahb_expect(12'h080 + 12'(4 * n), 32'h0, 32'hFFFF_FFFF, "counter after reset");
    for (int id = 7; id >= 0; id--) begin
      ahb_write(12'h004, 32'(id) | 32'hFFFF_FFF8);
      ahb_expect(12'h004, 32'(id), 32'h7, "CONFIG");
    end
    slice_id = 0;

    // BIST_CTRL fields without a start
    ahb_write(12'h00C, 32'h01AB_CD50 & ~32'h1);
    ahb_expect(12'h00C, 32'h01AB_CD50, 32'h01FF_FF11, "BIST_CTRL");
    ahb_write(12'h00C, 32'h0);
    ahb_expect(12'h00C, 32'h0, 32'h01FF_FF11, "BIST_CTRL cleared");

    // read-only registers keep their values
    ahb_transfer(1, 12'h000, 32'h0, 3'd2, 2'b10, data, error);
    ahb_expect(12'h000, 32'h4752_0001, 32'hFFFF_FFFF, "ID after a write");
    ahb_transfer(1, 12'h018, 32'h0, 3'd2, 2'b10, data, error);
    read_params();

    // IDLE and BUSY get a zero-wait OKAY
    ahb_transfer(1, 12'h004, 32'h7, 3'd2, 2'b00, data, error);
    if (error) fail("IDLE transfer got ERROR");
    ahb_transfer(1, 12'h004, 32'h7, 3'd2, 2'b01, data, error);
    if (error) fail("BUSY transfer got ERROR");
    ahb_expect(12'h004, 32'h0, 32'h7, "CONFIG after IDLE and BUSY");

    // the slice id filters requests and releases
    set_slice(3'd3);
    clear_counters();
    auto_release = 1;
    auto_respond = 1;
    issue_request(make_line(7'd1, 31'h1), 3'd0, OP_WRITE, 8'h00);
    push_item(PORT_REQ, request_word({31'h2, 7'd1, 3'd4}, 3'd0, OP_WRITE, 16'h55, 8'h00), {31'h2, 7'd1, 3'd4}, 0, 0);
    settle();
    set_slice(3'd4);
    issue_request(make_line(7'd1, 31'h2), 3'd0, OP_WRITE, 8'h00);
    settle();

    // counters count, clear on any write and read back
    random_traffic(500, 32, 70, 40, 30, 3);
    drain();
    check_counters("counters");
    for (int n = 0; n < 8; n++) begin
      ahb_write(12'h080 + 12'(4 * n), 32'h0);
      ahb_expect(12'h080 + 12'(4 * n), 32'h0, 32'hFFFF_FFFF, "counter cleared by a write");
    end
    clear_counters();
    random_traffic(300, 32, 70, 40, 30, 0);
    drain();
    check_counters("counters after clearing");
  endtask

  task automatic test_tap();
    bit [127:0] data;
    bit [3:0] captured;
    bit tdo;
    bit [83:0] status;
    bit path[5] = '{1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
    bit [3:0] bypass_codes[5] = '{4'b1111, 4'b0000, 4'b0010, 4'b0111, 4'b1010};
    bit [3:0] control_codes[4] = '{4'b0110, 4'b0100, 4'b0001, 4'b0101};

    // TRST released with TMS high, then at once to Shift-IR
    @(negedge tap_tck);
    tap_tms = 1;
    tap_trst_n = 0;
    @(negedge tap_tck);
    #(tck_period / 3.0);
    tap_trst_n = 1;
    tap_state = TLR;
    tap_step(1, 0, tdo);
    for (int i = 0; i < 5; i++) tap_step(path[i], 0, tdo);
    if (tap_state != SHIR) fail("bench TAP follower is not in Shift-IR");
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, 1'b1, tdo);
      captured[i] = tdo;
    end
    if (captured !== 4'b0001) fail($sformatf("IR captured %b after TRST", captured));
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);

    // IDCODE after a TAP reset, selected by Test-Logic-Reset
    tap_reset_pulse();
    tap_go_idle();
    tap_data(32, '0, data);
    if (data[31:0] !== 32'h1475_2001) fail($sformatf("IDCODE from reset reads %h", data[31:0]));
    tap_select(4'b0001);
    tap_data(40, 128'hA5, data);
    if (data[31:0] !== 32'h1475_2001 || data[39:32] !== 8'hA5) fail($sformatf("IDCODE scan reads %h", data[39:0]));

    // BYPASS, listed and unlisted codes
    for (int i = 0; i < 5; i++) begin
      tap_select(bypass_codes[i]);
      tap_data(17, 128'h1_6C35, data);
      if (data[16:0] !== {16'h6C35, 1'b0}) fail($sformatf("BYPASS with code %b shifts %h", bypass_codes[i], data[16:0]));
      tap_data(0, '0, data);
    end

    // SCAN_CTRL through seven bypassed TAPs: 39 shifts, the last 32 land
    tap_select(4'b0110);
    tap_data(32, '0, data);
    if (data[31:0] !== 32'h0) fail($sformatf("SCAN_CTRL after reset reads %h", data[31:0]));
    tap_data(39, {32'h5CA7_0000, 7'h55}, data);
    tap_data(32, {32'h5CA7_0000}, data);
    if (data[0] !== 1'b0 || (data[31:16] !== 16'h5CA7 && data[31:16] !== 16'h0))
      fail($sformatf("SCAN_CTRL reads %h after a 39-shift write", data[31:0]));
    tap_data(39, {32'h0001_0000, 7'h2A}, data);
    tap_data(32, 32'h0001_0000, data);
    if (data[31:0] !== 32'h0001_0000 && data[31:0] !== 32'h0)
      fail($sformatf("SCAN_CTRL reads %h after a write of 00010000", data[31:0]));

    // each control register selected through the adapter's sequence changes nothing
    tap_data(32, 32'h5CA7_0000, data);
    for (int i = 0; i < 4; i++) begin
      bit [127:0] captured_value;
      bit [127:0] rescanned_value;
      int length = control_codes[i] == 4'b0101 ? 84 : 32;
      tap_select(control_codes[i]);
      tap_data(length, '0, captured_value);
      tap_data(length, captured_value, data);
      tap_data(0, '0, data);
      tap_data(0, '0, data);
      tap_data(3, 128'h5, data);
      tap_data(16, 128'hFFFF, data);
      tap_data(0, '0, data);
      tap_data(31, 128'h7FFF_FFFF, data);
      tap_data(length, captured_value, rescanned_value);
      if (rescanned_value[83:0] !== captured_value[83:0])
        fail($sformatf("register %b changed by command scans: %h, then %h", control_codes[i], captured_value[83:0],
                       rescanned_value[83:0]));
    end

    // a BIST_CTRL value with start set, left selected through command scans, starts one run only
    wait_core_ready();
    tap_select(4'b0100);
    tap_data(32, 128'h1, data);
    core_wait(2500);
    if (bist_runs != 1) fail($sformatf("%0d BIST runs after one TAP start", bist_runs));
    tap_data(0, '0, data);
    tap_data(0, '0, data);
    tap_data(3, 128'h1, data);
    tap_data(16, 128'h1, data);
    core_wait(2500);
    if (bist_runs != 1) fail($sformatf("%0d BIST runs after command scans with start held", bist_runs));
    tap_read_status(status);
    if (status[11] !== 1'b1 || status[12] !== 1'b1 || status[10] !== 1'b0)
      fail($sformatf("BIST_STATUS after a clean run reads %h", status));

    // Pause-IR twice in an instruction scan, then IDCODE read through Pause-DR
    tap_select(4'b1111);
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 1'b1, captured[0]);
    tap_step(1, 1'b0, captured[1]);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 1'b0, captured[2]);
    tap_step(1, 1'b0, captured[3]);
    tap_step(0, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    if (captured !== 4'b0001) fail($sformatf("IR captured %b in a paused scan", captured));
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 15 || i == 31, 0, tdo);
      data[i] = tdo;
      if (i == 15) begin
        tap_step(0, 0, tdo);
        tap_step(0, 0, tdo);
        tap_step(1, 0, tdo);
        tap_step(0, 0, tdo);
      end
    end
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    if (tap_state != RTI || data[31:0] !== 32'h1475_2001)
      fail($sformatf("IDCODE read through Pause-DR reads %h", data[31:0]));

    // an instruction scan of no shifts updates the IR with the captured 0001
    tap_select(4'b1111);
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_data(32, '0, data);
    if (data[31:0] !== 32'h1475_2001) fail($sformatf("IDCODE after a zero-bit instruction scan reads %h", data[31:0]));

    // a TAP reset clears the control registers
    tap_reset_pulse();
    tap_go_idle();
    tap_select(4'b0100);
    tap_data(32, '0, data);
    if (data[31:0] !== 32'h0) fail($sformatf("BIST_CTRL after TAP reset reads %h", data[31:0]));
    tap_select(4'b0110);
    tap_data(32, '0, data);
    if (data[31:0] !== 32'h0) fail($sformatf("SCAN_CTRL after TAP reset reads %h", data[31:0]));

    // traffic goes on throughout
    fork
      random_traffic(1500, 32, 50, 40, 30, 0);
      begin
        tap_reset_pulse();
        tap_go_idle();
        tap_data(32, '0, data);
        if (data[31:0] !== 32'h1475_2001) fail("IDCODE after a TAP reset in traffic");
      end
    join
    drain();
  endtask

  // Starts BIST from AHB-Lite and waits for the outcome
  task automatic ahb_bist(input bit [31:0] control, input int limit = 4000);
    int runs = bist_runs;
    ahb_write(12'h00C, control | 32'h1);
    for (int i = 0; i < limit && bist_runs == runs; i++) @(core_tick);
    core_wait(20);
    fabric_wait(24);
  endtask

  task automatic check_bist_result(input int fail_macro, input int fail_address, input string where);
    bit [31:0] data;
    bit [83:0] status;
    ahb_read(12'h008, data);
    if (data[2] !== 1'b1 || data[1] !== 1'b0 || data[3] !== (fail_macro < 0))
      fail($sformatf("%s: STATUS reads %h", where, data));
    ahb_read(12'h010, data);
    if (data[9:0] !== (fail_macro < 0 ? 10'h0 : 10'(1 << fail_macro)))
      fail($sformatf("%s: BIST_FAIL reads %h", where, data));
    for (int n = 0; n < 10; n++) begin
      ahb_read(12'h040 + 12'(4 * n), data);
      if (data[6:0] !== (n == fail_macro ? 7'(fail_address) : 7'h0))
        fail($sformatf("%s: BIST_ADDR %0d reads %h", where, n, data));
    end
    tap_read_status(status);
    if (status[9:0] !== (fail_macro < 0 ? 10'h0 : 10'(1 << fail_macro)) || status[11] !== 1'b1
        || status[12] !== (fail_macro < 0))
      fail($sformatf("%s: BIST_STATUS reads %h", where, status));
    if (fail_macro >= 0 && status[14 + 7 * fail_macro +: 7] !== 7'(fail_address))
      fail($sformatf("%s: BIST_STATUS address of macro %0d reads %h", where, fail_macro,
                     status[14 + 7 * fail_macro +: 7]));
  endtask

  task automatic test_bist();
    bit [31:0] data;
    bit [127:0] scan;
    bit [83:0] status;
    int runs;
    int drop_delay;
    int macros[6] = '{2, 5, 9, 0, 6, 8};
    set_slice(3'd0);
    clear_counters();

    // a clean run from AHB-Lite
    ahb_bist(32'h0);
    if (bist_runs != 1) fail($sformatf("%0d BIST runs after one start", bist_runs));
    $display("BIST run took %0d core cycles with the ready outputs low", bist_episode_cycles);
    check_bist_result(-1, 0, "clean run");

    // busy in both status registers during a run, BIST_STATUS captured about 200 cycles in
    runs = bist_runs;
    tap_select(4'b0101);
    ahb_write(12'h00C, 32'h1);
    core_wait(150);
    ahb_read(12'h008, data);
    if (data[1] !== 1'b1) fail($sformatf("STATUS during a run reads %h", data));
    tap_data(84, '0, scan);
    if (scan[10] !== 1'b1 || scan[11] !== 1'b0) fail($sformatf("BIST_STATUS during a run reads %h", scan[83:0]));
    core_wait(2500);
    if (bist_runs != runs + 1) fail("the run for the busy check did not finish");

    // injected faults are found on the right macro at the right address
    for (int i = 0; i < 6; i++) begin
      int address = macros[i] >= 8 ? 37 : 101 - 13 * i;
      ahb_bist(32'h10 | (32'(macros[i]) << 8) | (32'(address) << 12) | (32'(7 + 11 * i) << 19));
      check_bist_result(macros[i], address, $sformatf("fault in macro %0d", macros[i]));
    end
    ahb_write(12'h00C, 32'h0);

    // traffic after BIST sees empty tables
    random_traffic(400, 32, 60, 40, 30, 0);
    drain();

    // a clean run from the TAP
    runs = bist_runs;
    tap_select(4'b0100);
    tap_data(32, 128'h1, scan);
    core_wait(2500);
    if (bist_runs != runs + 1) fail("TAP start did not run BIST");
    tap_read_status(status);
    if (status[11] !== 1'b1 || status[12] !== 1'b1 || status[13] !== 1'b0)
      fail($sformatf("BIST_STATUS after a TAP run reads %h", status));
    tap_select(4'b0100);
    tap_data(32, 128'h0, scan);

    // refused while busy, from the other source: the TAP scan ends about 15 TCK (240 core cycles) into the run
    runs = bist_runs;
    tap_select(4'b0100);
    fork
      tap_data(32, 128'h1, scan);
      begin
        #(tck_period * 20);
        ahb_write(12'h00C, 32'h1);
      end
    join
    core_wait(3000);
    if (bist_runs != runs + 1) fail($sformatf("%0d runs for one start and one while busy", bist_runs - runs));
    tap_read_status(status);
    if (status[13] !== 1'b1) fail($sformatf("TAP start while busy not refused, BIST_STATUS %h", status));
    ahb_read(12'h008, data);
    if (data[4] !== 1'b0) fail($sformatf("AHB-Lite start refused although it came first, STATUS %h", data));
    tap_select(4'b0100);
    tap_data(32, 128'h0, scan);

    // the same in the init sweep after the run, unless the start arrives once the readies are back
    runs = bist_runs;
    tap_select(4'b0100);
    begin
      longint written;
      longint updated;
      longint first_rise;
      ahb_write(12'h00C, 32'h1);
      written = core_cycle;
      while (core_cycle < written + bist_episode_cycles - 40 - 37 * longint'(tck_period / core_period))
        @(core_tick);
      tap_data(32, 128'h1, scan);
      updated = core_cycle;
      while (ready_rise_cycle <= written && core_cycle < written + 4000) @(core_tick);
      first_rise = ready_rise_cycle;
      core_wait(3000);
      tap_read_status(status);
      $display("TAP start %0d cycles before the readies rose after the run", first_rise - updated);
      if (updated + 4 < first_rise && (bist_runs != runs + 1 || status[13] !== 1'b1))
        fail($sformatf("TAP start %0d cycles before the sweep ended: %0d runs, BIST_STATUS %h",
                       first_rise - updated, bist_runs - runs, status));
      if (status[13] === (bist_runs == runs + 2))
        fail($sformatf("TAP start near the end of the sweep: %0d runs, BIST_STATUS %h", bist_runs - runs, status));
    end
    tap_select(4'b0100);
    tap_data(32, 128'h0, scan);

    // refused when the slice holds a LOCK, and traffic goes on
    auto_release = 0;
    issue_request(make_line(7'd9, 31'h909), 3'd1, OP_LOCK, 8'h00);
    settle();
    runs = bist_runs;
    ahb_write(12'h00C, 32'h1);
    core_wait(600);
    fabric_wait(24);
    ahb_read(12'h008, data);
    if (data[4] !== 1'b1 || bist_runs != runs) fail($sformatf("start with a LOCK held not refused, STATUS %h", data));
    tap_select(4'b0100);
    tap_data(32, 128'h1, scan);
    core_wait(600);
    tap_read_status(status);
    if (status[13] !== 1'b1 || bist_runs != runs)
      fail($sformatf("TAP start with a LOCK held not refused, BIST_STATUS %h", status));
    tap_select(4'b0100);
    tap_data(32, 128'h0, scan);
    issue_request(make_line(7'd9, 31'h909), 3'd2, OP_WRITE, 8'h00);
    issue_request(make_line(7'd10, 31'h90A), 3'd2, OP_WRITE, 8'h00);
    settle();
    drain();

    // a LOCK accepted just before the start reaches the core
    runs = bist_runs;
    begin
      longint written;
      longint drop = -1;
      ahb_write(12'h00C, 32'h1);
      written = core_cycle;
      while (drop < 0 && core_cycle < written + 200) begin
        @(core_tick);
        if (sample_ready == 0) drop = core_cycle;
      end
      drop_delay = int'(drop - written);
      core_wait(3000);
    end
    for (int margin = 3; margin >= 0; margin--) begin
      longint written;
      longint drop = -1;
      runs = bist_runs;
      auto_release = 0;
      fork
        ahb_write(12'h00C, 32'h1);
        begin
          written = core_cycle;
          issue_request(make_line(7'(20 + margin), 31'h920), 3'd3, OP_LOCK, 8'h00, written + drop_delay - margin);
        end
      join
      while (core_cycle < written + drop_delay + 40) begin
        @(core_tick);
        if (sample_ready == 0 && drop < 0) drop = core_cycle;
      end
      settle(4000);
      fabric_wait(24);
      ahb_read(12'h008, data);
      if (model.lines.size() != 0 && bist_runs != runs)
        fail($sformatf("BIST ran with a LOCK held, start %0d cycles after it", margin));
      if (model.lines.size() != 0 && data[4] !== 1'b1)
        fail($sformatf("start with a LOCK accepted before it not refused, STATUS %h", data));
      drain();
    end

    // both sources at once, at offsets that bring the two requests into the core in one cycle or a few apart
    for (int step = 0; step < 4; step++) begin
      runs = bist_runs;
      tap_select(4'b0100);
      fork
        tap_data(32, 128'h1, scan);
        begin
          #(tck_period * (36.0 + 0.25 * step));
          ahb_write(12'h00C, 32'h1);
        end
      join
      core_wait(2500);
      tap_read_status(status);
      ahb_read(12'h008, data);
      if (bist_runs - runs != 1 || !(status[13] ^ data[4]))
        fail($sformatf("starts from both sources, step %0d: %0d runs, TAP refused %b, AHB-Lite refused %b", step,
                       bist_runs - runs, status[13], data[4]));
    end
    tap_select(4'b0100);
    tap_data(32, 128'h0, scan);

    // a grant 2^16 cycles after the core reset carries the upper half of the cycle count
    while (core_cycle - reset_rise_cycle < 66000) @(core_tick);
    issue_request(make_line(7'd11, 31'h90B), 3'd2, OP_WRITE, 8'h00);
    settle();

    // a core reset during a run abandons it, and one after a run repeats nothing
    runs = bist_runs;
    ahb_write(12'h00C, 32'h1);
    core_wait(700);
    core_reset(16);
    wait_core_ready();
    core_wait(3000);
    if (bist_runs != runs) fail("a BIST run abandoned by a core reset was repeated");
    ahb_read(12'h008, data);
    if (data[2] !== 1'b0 || data[1] !== 1'b0) fail($sformatf("STATUS after an abandoned run reads %h", data));
    tap_select(4'b0100);
    tap_data(32, 128'h1, scan);
    core_wait(2600);
    if (bist_runs != runs + 1) fail("TAP start after an abandoned run did not run");
    core_reset(16);
    wait_core_ready();
    core_wait(3000);
    if (bist_runs != runs + 1) fail("a finished TAP start ran again after a core reset");
    tap_select(4'b0100);
    tap_data(32, 128'h0, scan);

    // a start during a core reset is answered after it
    runs = bist_runs;
    fork
      core_reset(60);
      begin
        core_wait(10);
        ahb_write(12'h00C, 32'h1);
      end
    join
    wait_core_ready();
    core_wait(3000);
    fabric_wait(24);
    ahb_read(12'h008, data);
    if (bist_runs != runs + 1 && data[4] !== 1'b1) fail("a start during a core reset was lost");
    if (bist_runs > runs + 1) fail("a start during a core reset ran twice");

    random_traffic(400, 32, 60, 40, 30, 0);
    drain();
  endtask

  task automatic test_resets();
    bit [31:0] data;
    bit error;
    set_slice(3'd0);
    clear_counters();
    release_delay_min = 4;
    release_delay_max = 30;
    respond_delay_min = 2;
    respond_delay_max = 20;

    // core reset alone in mid-traffic, then a request in the first ready cycle
    for (int round = 0; round < 3; round++) begin
      bit [40:0] first_line = make_line(7'd1, 31'h4000 + 31'(round));
      longint first_since;
      fork
        random_traffic(300, 32, 80, 40, 40, 0);
        begin
          core_wait(rnd_range(100, 250));
          fork
            core_reset(16 + round * 7);
            begin
              // the readies are low from edge k+1, so the waiting requests can be replaced safely
              while (!(in_core_reset && core_cycle >= reset_edge + 2)) @(core_tick);
              port_queue[PORT_REQ].delete();
              presenting[PORT_REQ] = 0;
              first_since = core_cycle;
              issue_request(first_line, 3'd2, OP_WRITE, 8'h00);
            end
          join
        end
      join
      wait_core_ready();
      core_wait(2);
      $display("core reset: ready rose %0d edges after the release", sweep_cycles);
      if (sweep_cycles != SWEEP_EDGES)
        fail($sformatf("ready rose %0d edges after the core reset released, expected %0d", sweep_cycles,
                       SWEEP_EDGES));
      begin
        longint first_accept = -1;
        foreach (accept_cycles[i])
          if (first_accept < 0 && accept_cycles[i] > reset_rise_cycle) first_accept = accept_cycles[i];
        if (first_accept != reset_rise_cycle + SWEEP_EDGES)
          fail($sformatf("first request after the core reset accepted %0d edges after the release, expected %0d",
                         first_accept - reset_rise_cycle, SWEEP_EDGES));
      end
      settle();
      if (event_cycle(grants_seen, first_line, 3'd2, first_since) < 0)
        fail("the request of the first ready cycle was not granted");
      drain();
      ahb_read(12'h004, data);
      if (data[2:0] !== slice_id) fail("CONFIG changed by a core reset");
    end

    // STATUS.core_reset while the core is in reset
    fork
      core_reset(60);
      begin
        fabric_wait(14);
        ahb_expect(12'h008, 32'h1, 32'h1, "STATUS.core_reset during a core reset");
      end
    join
    wait_core_ready();

    // fabric reset alone in mid-traffic, then an access in the first cycle after it
    clear_counters();
    fork
      random_traffic(400, 32, 70, 40, 30, 0);
      begin
        fabric_wait(40);
        ahb_write(12'h004, 32'h0);
        fabric_reset(4);
        ahb_expect(12'h000, 32'h4752_0001, 32'hFFFF_FFFF, "ID in the first cycle after a fabric reset");
        ahb_expect(12'h004, 32'h0, 32'h7, "CONFIG after a fabric reset");
      end
    join
    drain();
    fabric_wait(24);
    ahb_read(12'h080, data);
    if (data > count_requests || data + 40 < count_requests)
      fail($sformatf("REQUESTS %0d after a fabric reset, %0d accepted since", data, count_requests));
    clear_counters();

    // TAP reset alone in mid-traffic
    fork
      random_traffic(300, 32, 70, 40, 30, 0);
      begin
        bit [127:0] scan;
        tap_reset_pulse();
        tap_go_idle();
        tap_data(32, '0, scan);
        if (scan[31:0] !== 32'h1475_2001) fail("IDCODE after a TAP reset");
      end
    join
    drain();
    check_counters("TAP reset in traffic");

    // every reset at its minimum length, together and at random times
    for (int round = 0; round < 4; round++) begin
      fork
        random_traffic(250, 32, 70, 40, 30, 0);
        begin
          core_wait(rnd_range(20, 150));
          core_reset(16);
        end
        begin
          fabric_wait(rnd_range(10, 90));
          fabric_reset(4);
        end
        begin
          #(tck_period * rnd_range(1, 8));
          tap_reset_pulse();
        end
      join
      wait_core_ready();
      drain();
      tap_go_idle();
      ahb_expect(12'h000, 32'h4752_0001, 32'hFFFF_FFFF, "ID after resets together");
    end
    clear_counters();

    // a core reset in each cycle of the transfers between clocks
    for (int offset = 0; offset < 12; offset++) begin
      int runs = bist_runs;
      ahb_write(12'h00C, 32'h1);
      core_wait(offset);
      core_reset(16);
      wait_core_ready();
      core_wait(2400);
      fabric_wait(24);
      ahb_read(12'h008, data);
      if (bist_runs > runs + 1) fail($sformatf("BIST start with a reset after %0d cycles ran twice", offset));
      if (bist_runs == runs && data[4] !== 1'b1 && data[1] !== 1'b1 && offset < 2)
        fail($sformatf("BIST start with a reset after %0d cycles was lost", offset));
    end
    for (int offset = 0; offset < 8; offset++) begin
      int parity_count;
      bit [40:0] line = make_line(7'(offset), 31'h4400);
      clear_counters();
      ahb_write(12'h014, 32'h1);
      core_wait(offset);
      core_reset(16);
      wait_core_ready();
      auto_release = 0;
      issue_request(line, 3'd1, OP_LOCK, 8'h00);
      settle();
      issue_release(line, 3'd1);
      settle();
      fabric_wait(24);
      ahb_read(12'h09C, data);
      parity_count = data;
      issue_request(line, 3'd1, OP_LOCK, 8'h00);
      settle();
      issue_release(line, 3'd1);
      settle();
      fabric_wait(24);
      ahb_read(12'h09C, data);
      if (data != parity_count) fail($sformatf("ERR_INJECT with a reset after %0d cycles acted twice", offset));
    end
    for (int offset = 0; offset < 8; offset++) begin
      clear_counters();
      for (int i = 0; i < 6; i++) issue_request(make_line(7'(i), 31'h4500 + 31'(offset)), 3'd0, OP_WRITE, 8'h00);
      settle();
      core_wait(offset);
      core_reset(16);
      wait_core_ready();
      check_counters($sformatf("counters with a core reset %0d cycles after the events", offset));
    end
    for (int offset = 0; offset < 6; offset++) begin
      int runs = bist_runs;
      ahb_write(12'h00C, 32'h1);
      fabric_wait(offset);
      fabric_reset(4);
      core_wait(2400);
      if (bist_runs > runs + 1) fail($sformatf("BIST start with a fabric reset after %0d cycles ran twice", offset));
    end

    // stale responses delayed beyond the init sweep are dropped
    clear_counters();
    auto_respond = 0;
    auto_release = 0;
    for (int i = 0; i < 4; i++) issue_request(make_line(7'(i + 40), 31'h4600), 3'd0, OP_WRITE, 8'b0000_0110);
    settle();
    begin
      snoop_t stale[$] = open_snoops;
      core_reset(16);
      wait_core_ready();
      issue_request(make_line(7'd45, 31'h4601), 3'd1, OP_WRITE, 8'b0000_0100);
      issue_request(make_line(7'd46, 31'h4601), 3'd1, OP_WRITE, 8'b0000_1000);
      settle();
      foreach (stale[i]) issue_response(stale[i], core_cycle + 2 * i);
      settle();
      if (model.grants_outstanding != 0) fail("a stale response released a waiter");
    end
    drain();
    check_counters("stale responses");
  endtask

  // ---------------------------------------------------------------------------------------------
  // counter restart after a fabric reset alone

  // The bench's own count of the events behind each counter register
  function automatic longint bench_count(int n);
    case (n)
      0: return count_requests;
      1: return count_grants;
      2: return count_releases;
      3: return count_responses;
      4: return count_snoops;
      5: return model.replays;
      6: return field_errors + model.protocol_errors;
      default: return port_parity_errors + injected_parity_errors;
    endcase
  endfunction

  // How far a time lies after the last core edge before it
  function automatic real core_lag(real at);
    real offset = at - core_edge_time;
    return offset - core_period * $floor(offset / core_period);
  endfunction

  // Stretches one low phase of the fabric clock, so that the rising edge that comes edges_ahead after the next
  // one follows a core edge by the given fraction of a core period
  task automatic set_fabric_phase(real fraction, int edges_ahead);
    real edge_time;
    real shift;
    @(posedge fabric_clk);
    edge_time = $realtime;
    #(fabric_period / 4.0);
    shift = fraction * core_period - core_lag(edge_time + (1 + edges_ahead) * fabric_period);
    fabric_shift = shift - core_period * $floor(shift / core_period);
  endtask

  // Requests to fresh lines at full rate, every sixth a LOCK with back-invalidates
  task automatic restart_traffic();
    while (restart_traffic_on) begin
      bit [40:0] line;
      @(core_tick);
      if (port_queue[PORT_REQ].size() >= 2) continue;
      restart_line++;
      line = make_line(7'(restart_line), 31'(32'h5000_0000 + restart_line));
      if (restart_line % 6 == 0 && model.tracker_used < model.depth - 4)
        issue_request(line, 3'(rnd()), OP_LOCK, 8'h01 << rnd_range(0, 7), 0, 1);
      else
        issue_request(line, 3'(rnd()), OP_WRITE, 8'h00, 0, 1);
    end
  endtask

  // One fabric reset of the given length in traffic. Events before the reset must not be counted, events after the
  // window must be, and those in between may go either way.
  task automatic restart_round(real fraction, int length);
    longint at_reset[8];
    longint after_window[8];
    bit [31:0] value[8];
    real release_time;
    real lag;

    restart_traffic_on = 1;
    fork
      restart_traffic();
      begin
        fabric_wait(16);
        set_fabric_phase(fraction, length + 3);
        @(negedge fabric_clk);
        for (int n = 0; n < 8; n++) at_reset[n] = bench_count(n);
        fabric_rst_n = 0;
        repeat (length) @(negedge fabric_clk);
        @(posedge fabric_clk);
        #(fabric_period / 4.0);
        fabric_rst_n = 1;
        fabric_fresh = 1;
        release_time = $realtime;
        lag = core_lag(release_time + 2.75 * fabric_period) / core_period;
        // a core edge right on the end of the window counts as inside it
        #(RESTART_WINDOW * fabric_period + 0.001);
        for (int n = 0; n < 8; n++) after_window[n] = bench_count(n);
        core_wait(100);
        restart_traffic_on = 0;
      end
    join
    drain();
    fabric_wait(24);

    for (int n = 0; n < 8; n++) ahb_read(12'h080 + 12'(4 * n), value[n]);
    if (verbose)
      $display("restart: fabric %.3f ns, lag %.3f, reset %0d: REQUESTS %0d of %0d to %0d, GRANTS %0d of %0d to %0d",
               fabric_period, lag, length, value[0], bench_count(0) - after_window[0], bench_count(0) - at_reset[0],
               value[1], bench_count(1) - after_window[1], bench_count(1) - at_reset[1]);
    if (bench_count(0) == after_window[0] || at_reset[0] == after_window[0])
      fail("no requests during or after the fabric reset");
    for (int n = 0; n < 8; n++) begin
      longint least = bench_count(n) - after_window[n];
      longint most = bench_count(n) - at_reset[n];
      // the model counts replays only where it is sure of them
      if (n == 5 && most != 0) most = 64'h7FFF_FFFF;
      if (value[n] < least || value[n] > most)
        fail($sformatf("counter %0d reads %0d after a %0d-cycle fabric reset at %.3f ns, lag %.3f, expected %0d to %0d",
                       n, value[n], length, fabric_period, lag, least, most));
    end
  endtask

  // Fabric resets alone at several ratios of the fabric to the core period, with the lag of the register file's
  // first edge after the reset behind the last core edge swept over the core period
  task automatic test_counter_restart();
    real ratios[5] = '{2.0026, 3.13, 1.57, 1.13, 0.83};
    real nominal = fabric_period;
    real only_period = 0.0;
    real only_phase = -1.0;
    int phases = 8;
    int round = 0;
    void'($value$plusargs("fabric_ns=%f", only_period));
    void'($value$plusargs("phase=%f", only_phase));
    // slice 0, which is also what CONFIG returns to after each reset
    set_slice(3'd0);
    auto_release = 1;
    auto_respond = 1;
    shaping = 1;
    release_delay_min = 4;
    release_delay_max = 30;
    respond_delay_min = 2;
    respond_delay_max = 16;

    foreach (ratios[r]) begin
      if (only_period > 0.0 && r > 0) break;
      // whole picoseconds in each half period, so that the phase can be set exactly
      fabric_period = 0.002 * $rtoi((only_period > 0.0 ? only_period : ratios[r] * core_period) / 0.002 + 0.5);
      fabric_wait(4);
      for (int p = 0; p < phases; p++) begin
        if (only_phase >= 0.0 && p > 0) break;
        restart_round(only_phase >= 0.0 ? only_phase : (p + 0.5) / phases, 4 + 3 * (round % 3));
        round++;
      end
    end
    fabric_period = nominal;
    fabric_wait(4);
  endtask

  // ---------------------------------------------------------------------------------------------
  // main

  initial begin : main
    error_count = 0;
    bist_runs = 0;
    core_cycle = 0;
    judge = 0;
    slice_id = 0;
    in_core_reset = 0;
    flush_now = 0;
    fabric_fresh = 0;
    after_core_reset = 0;
    reset_edge = 0;
    reset_rise_cycle = 0;
    sweep_cycles = 0;
    all_low = 0;
    all_low_start = 0;
    reset_in_episode = 0;
    bist_episode_cycles = 0;
    ready_rise_cycle = 0;
    previous_snoop_stall = 0;
    previous_grant_stall = 0;
    previous_snoop_data = 0;
    previous_grant_data = 0;
    outputs_unknown = 0;
    sample_reset = 0;
    sample_valid = 0;
    sample_ready = 0;
    sample_snoop_valid = 0;
    sample_snoop_ready = 0;
    sample_grant_valid = 0;
    sample_grant_ready = 0;
    sample_pass_out = 0;
    presenting = '{0, 0, 0};
    for (int port = 0; port < 3; port++) port_queue[port] = {};
    next_request_id = 0;
    next_txid = 0;
    count_requests = 0;
    count_grants = 0;
    count_releases = 0;
    count_responses = 0;
    count_snoops = 0;
    field_errors = 0;
    port_parity_errors = 0;
    injected_parity_errors = 0;
    expected_sequence = 0;
    last_grant_cycle_field = -1;
    max_latency = 0;
    last_other_port = 0;
    max_wait_other_sets = 0;
    measure_other_sets = 0;
    auto_release = 1;
    auto_respond = 1;
    shaping = 1;
    release_delay_min = 5;
    release_delay_max = 40;
    respond_delay_min = 3;
    respond_delay_max = 30;
    grant_ready_percent = 100;
    snoop_ready_percent = 100;
    pass_through_toggle = 1;
    tap_state = TLR;
    fabric_shift = 0.0;
    core_edge_time = 0.0;
    restart_traffic_on = 0;
    restart_line = 0;

    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.25;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17);
    foreach (test_name[i]) random_state = (random_state ^ 64'(test_name[i])) * 64'h100_0000_01B3;
    void'(rnd());
    fabric_period = 2.5 * (1.0 + 0.0013 * (1 + (seed + test_name.len()) % 5));
    tck_period = 20.0 * (1.0 + 0.0021 * (1 + seed % 3));

    // inputs at rest
    core_rst_n = 0;
    fabric_rst_n = 0;
    tap_trst_n = 0;
    xbar_req_valid = 0;
    xbar_req_data = 0;
    xbar_rel_valid = 0;
    xbar_rel_data = 0;
    xbar_birsp_valid = 0;
    xbar_birsp_data = 0;
    xbar_snoop_ready = 1;
    mc_grant_ready = 1;
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 0;
    tap_tms = 1;
    tap_tdi = 0;
    scan_en = 0;
    scan_in = 0;
    driven_pass_in = rnd_wide();
    previous_pass_in = driven_pass_in;
    neighbor_wdata_in = driven_pass_in;
    model = new(32);

    started = 1;
    power_up();
    case (test_name)
      "basic": test_basic();
      "workload": test_workload();
      "random": test_random();
      "contention": test_contention();
      "full": test_full();
      "errors": test_errors();
      "regs": test_regs();
      "tap": test_tap();
      "bist": test_bist();
      "resets": test_resets();
      "counter_restart": test_counter_restart();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  function automatic void finish_run();
    $display("test %s: %0d core cycles, %0d grants, %0d snoops, %0d BIST runs, %0d errors", test_name, core_cycle,
             count_grants, count_snoops, bist_runs, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  // watchdog
  initial begin : watchdog
    int limit;
    #0.001;
    wait (started);
    limit = test_name == "bist" || test_name == "resets" ? 120000 : 60000;
    wait (core_cycle >= limit);
    fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, limit));
    finish_run();
  end

endmodule
