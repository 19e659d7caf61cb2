// START-UP

localparam int ENTRIES = bnc_pkg::ENTRIES;
localparam int WARM_WALKS = (64 + ENTRIES - 1) / ENTRIES;   // planned walks per context to reach all 64 leaves

bit expect_ready_low = 1'b0;

always @(negedge clk) begin
  #0.1;
  if (expect_ready_low && bench_checks) begin
    for (int l = 0; l < 4; l++) begin
      if (req_ready[l]) begin
        fail($sformatf("req%0d_ready high while requests must be refused", l));
      end
    end
    if (m_axi_arvalid) begin
      fail("m_axi_arvalid high while reads must be held");
    end
  end
end

task automatic drive_idle_inputs();
  for (int l = 0; l < 4; l++) begin
    req_valid[l] = 1'b0;
    req_data[l] = '0;
    ret_ready[l] = 1'b0;
  end
  m_axi_arready = 1'b0;
  m_axi_rvalid = 1'b0;
  m_axi_rdata = '0;
  m_axi_rid = '0;
  m_axi_rresp = '0;
  m_axi_rlast = 1'b0;
  ahb_idle();
  ahb_hwdata = '0;
  tms = 1'b1;
  tdi = 1'b0;
  scan_en = 1'b0;
  scan_in = '0;
endtask

task automatic drive_random_inputs();
  ahb_hsel = 1'($urandom());
  ahb_haddr = 12'($urandom());
  ahb_htrans = 2'($urandom());
  ahb_hwrite = 1'($urandom());
  ahb_hsize = 3'($urandom());
  ahb_hwdata = $urandom();
  ahb_hready = 1'($urandom());
  tms = 1'($urandom());
  tdi = 1'($urandom());
  scan_en = 1'($urandom());
  scan_in = 11'($urandom());
endtask

// All three resets asserted together, each released after its own length.
task automatic reset_all_domains(input int clk_cycles, input int hclk_cycles, input real tck_ns);
  fork
    begin
      rst_n = 1'b0;
      repeat (clk_cycles) @(posedge clk);
      #(clk_period * 0.3);
      rst_n = 1'b1;
    end
    begin
      hresetn = 1'b0;
      repeat (hclk_cycles) @(posedge hclk);
      #0.6;
      hresetn = 1'b1;
    end
    begin
      trst_n = 1'b0;
      #(tck_ns);
      trst_n = 1'b1;
    end
  join
endtask

task automatic wait_ready(input int timeout = 3000);
  int waited;
  waited = 0;
  while (!(req_ready[0] && req_ready[1] && req_ready[2] && req_ready[3])) begin
    @(negedge clk);
    waited++;
    if (waited > timeout) begin
      fail("request ready did not rise after reset");
    end
  end
endtask

localparam int ROUND_SCENES_MAX = 64;
localparam int ROUND_NODES_MAX = 2048;

logic [107:0] round_scenes [ROUND_SCENES_MAX + 1];
logic [427:0] round_nodes [ROUND_NODES_MAX + 1];
int           round_scene_count;
int           round_node_count;

task automatic load_cases();
  $readmemh("tests/cases/rounding_scenes.hex", round_scenes);
  $readmemh("tests/cases/rounding_nodes.hex", round_nodes);
  round_scene_count = int'(round_scenes[0]);
  round_node_count = int'(round_nodes[0]);
  if (round_scene_count < 1 || round_scene_count > ROUND_SCENES_MAX || round_node_count < 1
      || round_node_count > ROUND_NODES_MAX) begin
    fail("tests/cases: rounding sweep not loaded");
  end
  for (int n = 1; n <= round_node_count; n++) begin
    l2_sweep[longint'(round_nodes[n][419:384])] = round_nodes[n][383:0];
  end
  $readmemh("tests/cases/l2_image.hex", l2_image);
  $readmemh("tests/cases/trees.hex", trees);
  $readmemh("tests/cases/scene.hex", scene_file);
  for (int b = 0; b < 4; b++) begin
    hot_root[b] = longint'(trees[b][35:0]);
    cold_root[b] = longint'(trees[b][71:36]);
    if (hot_root[b][1:0] != 2'(b) || cold_root[b][1:0] != 2'(b) || ^l2_image[hot_root[b]] === 1'bx) begin
      fail("tests/cases: tree roots or node image not loaded");
    end
  end
  if (^scene_file[0] === 1'bx) begin
    fail("tests/cases: scene box not loaded");
  end
endtask

task automatic start_up();
  drive_idle_inputs();
  scene_now = '0;
  scene_other = '0;

  // Every reset pin rises and falls again before the first clock edge. The simulator clears an
  // asynchronous flop only on a falling edge, not while the pin is low, and a pin that starts
  // from a random 0 gives none.
  rst_n = 1'b1;
  hresetn = 1'b1;
  trst_n = 1'b1;
  #0.1;
  rst_n = 1'b0;
  hresetn = 1'b0;
  trst_n = 1'b0;

  if (test_name == "reset_all") begin
    // Power-up: every reset is held while the inputs are random, as the specification starts every domain in reset.
    random_start = 1'b1;
    for (int i = 0; i < 40; i++) begin
      drive_random_inputs();
      #(clk_period * ($urandom_range(100, 30) / 100.0));
    end
    fork
      reset_all_domains(8, 8, 20.0);
      begin
        wait_cycles(3);
        random_start = 1'b0;
        drive_idle_inputs();
        bench_checks = 1'b1;
      end
    join
  end else begin
    // Return ports stay not ready until the core reset ends, so nothing is taken from the
    // crossbar before its registers are reset.
    for (int l = 0; l < 4; l++) begin
      ret_hold[l] = 1'b1;
    end
    fork
      reset_all_domains(16, 16, 45.0);
      begin
        wait_cycles(3);
        bench_checks = 1'b1;
      end
    join
    for (int l = 0; l < 4; l++) begin
      ret_hold[l] = 1'b0;
    end
  end
  tap_checks = 1'b1;
  tap_move(1'b0);
  wait_ready();
  apply_scene(scene_file[0]);
endtask

// FIRST WORDS AFTER POWER-UP
// Two writer lanes write entry 4 of banks 0 and 1 in one cycle and of banks 2 and 3 in the next,
// while each of the two other lanes has a request waiting for that entry in both banks of one
// pair. The banks of a pair then decode in step, so each waiting lane is offered its first two
// words by two banks in one cycle. The writers' own ports see single words, so half of the runs
// swap the roles to cover every port.
task automatic first_words_collide();
  int x;
  int writer [2];
  int waiter [2];

  if (test_name inside {"regs", "tap", "reset_core", "reset_other", "mbist"}) begin
    writer = '{0, 1};
    waiter = '{2, 3};
  end else begin
    writer = '{2, 3};
    waiter = '{0, 1};
  end

  for (int b = 0; b < 4; b++) begin
    send(writer[b % 2], hot_root[b], 4);
  end
  drain();
  x = next_id;
  for (int b = 0; b < 4; b++) begin
    send(writer[b % 2], hot_root[b], 4, 0, 1'b1, 1'b1);
  end
  while (next_id < x + 4) begin
    wait_cycles(1);
  end
  for (int b = 0; b < 4; b++) begin
    send(waiter[b / 2], hot_root[b], 5, 4, 1'b0, 1'b1);
  end
  drain();
  for (int k = 0; k < 2; k++) begin
    if (lane_returns[waiter[k]] != 2) begin
      fail($sformatf("port %0d gave %0d words for its first two requests", waiter[k], lane_returns[waiter[k]]));
    end
  end
endtask

// HIT LATENCY PROBE

task automatic probe_latency(input int entry = 0);
  for (int b = 0; b < 4; b++) begin
    send(b, hot_root[b], entry);
    drain();
    wait_cycles(40);
    send(b, hot_root[b], entry, 0, 1'b1, 1'b1);
    drain();
    wait_cycles(20);
  end
endtask

// WALKS

task automatic start_walks(input int planned);
  contexts_clear();
  walk_mode = WALK_HOT;
  for (int p = 0; p < 4; p++) begin
    for (int e = 0; e < ENTRIES; e++) begin
      context_add(p, p, e, planned);
    end
  end
endtask

task automatic wait_warm(input int timeout = 4000);
  int waited;
  waited = 0;
  while (contexts_planning()) begin
    @(negedge clk);
    waited++;
    if (waited > timeout) begin
      for (int c = 0; c < context_count; c++) begin
        if (ctx_plan[c] > 0) begin
          $display("context %0d lane %0d entry %0d: plan %0d walks %0d depth %0d node %h busy %0d", c, ctx_lane[c],
                   ctx_entry[c], ctx_plan[c], ctx_walks[c], ctx_depth[c], ctx_node[c], ctx_busy[c]);
          foreach (inflight[ctx_bank[c]][ctx_entry[c]][k]) begin
            $display("  in flight: request %0d accepted at %0d", inflight[ctx_bank[c]][ctx_entry[c]][k],
                     rq[inflight[ctx_bank[c]][ctx_entry[c]][k]].accept_edge);
          end
        end
      end
      $display("L2 reads open %0d", reads.size());
      fail("warm-up walks did not finish");
    end
  end
endtask

task automatic finish_walks();
  stop_contexts();
  drain();
  contexts_clear();
endtask

function automatic longint fresh_node(input int bank, input int set_index, input int way_tag);
  return node_in(bank, 64 * (16 + way_tag) + set_index);
endfunction

longint fresh_counter = 0;

function automatic longint next_fresh(input int bank);
  fresh_counter++;
  return node_in(bank, 4096 + int'(fresh_counter) * 7);
endfunction

// WORKLOAD, QUARTER AND IDLE

// Walk restarts that go to the cold tree or to a node never seen, so fills run beside hits.
task automatic load_mix();
  walk_mode = WALK_MIXED;
  cold_pct = 4;
  fresh_pct = 4;
endtask

task automatic test_workload();
  longint start_counts [4];
  longint window_start;
  longint window;
  longint rate;
  longint minimum;
  longint reads_before;

  start_walks(WARM_WALKS);
  wait_warm();
  expect_all_hits = 1'b1;
  wait_cycles(40);
  window_start = cycle;
  for (int b = 0; b < 4; b++) begin
    start_counts[b] = returns_per_bank[b];
  end
  wait_cycles(2400);
  window = cycle - window_start;
  minimum = -1;
  for (int b = 0; b < 4; b++) begin
    rate = (returns_per_bank[b] - start_counts[b]) * 1000 / window;
    $display("bank %0d: %0d lookups in %0d cycles", b, returns_per_bank[b] - start_counts[b], window);
    if (minimum < 0 || rate < minimum) begin
      minimum = rate;
    end
  end
  expect_all_hits = 1'b0;
  $display("FIGURE lookups_per_kcycle %0d", minimum);
  if (minimum * 14 < 1000 * ((ENTRIES < 14) ? ENTRIES : 14)) begin
    fail($sformatf("%0d lookups per 1000 cycles in some bank, below min(1, ENTRIES/14)", minimum));
  end
  $display("FIGURE entries %0d", ENTRIES);

  load_mix();
  wait_cycles(300);
  reads_before = ar_count;
  for (int b = 0; b < 4; b++) begin
    start_counts[b] = returns_per_bank[b];
  end
  $display("FIGURE full_load_start_ns %0.3f", $realtime);
  wait_cycles(2400);
  $display("FIGURE full_load_end_ns %0.3f", $realtime);
  for (int b = 0; b < 4; b++) begin
    $display("full load, bank %0d: %0d lookups in 2400 cycles", b, returns_per_bank[b] - start_counts[b]);
  end
  $display("full load: %0d L2 reads", ar_count - reads_before);
  if (ar_count - reads_before < 100) begin
    fail("full-load phase had too few fills");
  end
  finish_walks();
  cold_pct = 20;
  fresh_pct = 10;
endtask

task automatic test_quarter();
  longint reads_before;
  longint start_counts [4];
  start_walks(WARM_WALKS);
  wait_warm();
  load_mix();
  lane_period = 4;
  for (int l = 0; l < 4; l++) begin
    lane_last_offer[l] = cycle - 4 + l;
  end
  wait_cycles(300);
  reads_before = ar_count;
  for (int b = 0; b < 4; b++) begin
    start_counts[b] = returns_per_bank[b];
  end
  $display("FIGURE quarter_start_ns %0.3f", $realtime);
  wait_cycles(2400);
  $display("FIGURE quarter_end_ns %0.3f", $realtime);
  for (int b = 0; b < 4; b++) begin
    $display("quarter load, bank %0d: %0d lookups in 2400 cycles", b, returns_per_bank[b] - start_counts[b]);
  end
  $display("quarter load: %0d L2 reads", ar_count - reads_before);
  if (ar_count - reads_before < 20) begin
    fail("quarter-load phase had too few fills");
  end
  finish_walks();
  lane_period = 1;
  cold_pct = 20;
  fresh_pct = 10;
endtask

task automatic test_idle();
  start_walks(WARM_WALKS);
  wait_warm();
  finish_walks();
  $display("FIGURE idle_start_ns %0.3f", $realtime);
  wait_cycles(2400);
  $display("FIGURE idle_end_ns %0.3f", $realtime);
  for (int b = 0; b < 4; b++) begin
    send(b, hot_root[b], 3, 0, 1'b1, 1'b1);
  end
  drain();
  for (int b = 0; b < 4; b++) begin
    send(3 - b, hot_root[b], 4, 0, 1'b1, 1'b1);
    drain();
    wait_cycles(100);
  end
endtask

// MISS

longint race_nodes [$];

task automatic race_lane(input int lane);
  longint race;
  for (int d = 0; d < 12; d++) begin
    race = fresh_node(lane, 20 + d, 9 + lane);
    race_nodes.push_back(race);
    send(lane, race, 0);
    wait_cycles(20 + d * 2 + lane);
    send(lane, race, 1);
    wait_cycles(80);
    send(lane, race, 2, 0, 1'b1, 1'b1);
    wait_cycles(30);
  end
endtask

task automatic test_miss();
  longint node;
  longint reads_before;
  int     count;

  // several lanes and entries waiting for one line
  l2_latency_min = 60;
  l2_latency_spread = 20;
  for (int b = 0; b < 4; b++) begin
    node = next_fresh(b);
    reads_before = ar_count;
    for (int l = 0; l < 4; l++) begin
      send(l, node, 1 + l);
    end
    send(b, node, 6);
    send(b, node, 7);
    drain();
    if (ar_count - reads_before != 1) begin
      fail($sformatf("merge: %0d reads of one line", ar_count - reads_before));
    end
    for (int l = 0; l < 4; l++) begin
      send(l, node, 1 + l, 0, 1'b1, 1'b1);
    end
    drain();
  end

  // more than four lines of one set while a return port is held
  l2_latency_min = 20;
  l2_latency_spread = 30;
  ret_hold[1] = 1'b1;
  for (int j = 0; j < 6; j++) begin
    send(1, fresh_node(1, 5, j), j);
  end
  for (int l = 0; l < 4; l++) begin
    if (l != 1) begin
      for (int j = 0; j < 6; j++) begin
        send(l, fresh_node(l, 5, j), j);
      end
    end
  end
  count = 0;
  while (lane_open[0] + lane_open[2] + lane_open[3] > 0 || lane_q[0].size() + lane_q[2].size() + lane_q[3].size() > 0
         || lane_presenting[0] || lane_presenting[2] || lane_presenting[3]) begin
    wait_cycles(1);
    count++;
    if (count > 4000) begin
      fail("fills of other banks stopped while return port 1 was held");
    end
  end
  if (lane_open[1] + lane_q[1].size() + (lane_presenting[1] && !lane_committed[1]) != 6) begin
    fail("port 1 returned a result while held");
  end
  wait_cycles(200);
  ret_hold[1] = 1'b0;
  drain();

  // fill race: a second request at every offset around its line's fill
  l2_latency_min = 24;
  l2_latency_spread = 0;
  race_nodes.delete();
  fork
    race_lane(0);
    race_lane(1);
    race_lane(2);
    race_lane(3);
  join
  drain();
  l2_latency_spread = 12;
  foreach (race_nodes[k]) begin
    if (!fill_ok_edge.exists(race_nodes[k]) || reads_of_node[race_nodes[k]] != 1) begin
      fail($sformatf("fill race: node %h read %0d times", race_nodes[k], reads_of_node[race_nodes[k]]));
    end
  end

  // hits on a victim line while its set is refilled
  for (int j = 0; j < 4; j++) begin
    send(3, fresh_node(2, 9, j), 8 + j);
  end
  drain();
  count = 0;
  for (int j = 4; j < 10; j++) begin
    send(3, fresh_node(2, 9, j), ENTRIES - 1);
  end
  while (lane_q[3].size() > 0 || outstanding > 0 || count < 200) begin
    if (lane_q[2].size() < 2) begin
      send(2, fresh_node(2, 9, 0), count % 8);
    end
    wait_cycles(1);
    count++;
    if (count > 5000) begin
      fail("victim-line test did not finish");
    end
    if (count > 200 && lane_q[3].size() == 0) begin
      break;
    end
  end
  drain();

  // two lanes name one (bank, entry) while the first misses
  l2_latency_min = 40;
  for (int b = 0; b < 4; b++) begin
    send(b, next_fresh(b), 7);
    wait_cycles(3);
    send((b + 1) % 4, hot_root[b], 7);
    wait_cycles(2);
    send((b + 2) % 4, next_fresh(b), 7);
    drain();
  end

  // miss table full: four lines pending per bank, a fifth, then second misses
  l2_latency_min = 150;
  l2_latency_spread = 10;
  reads_before = ar_count;
  for (int b = 0; b < 4; b++) begin
    for (int j = 0; j < 4; j++) begin
      send(b, fresh_node(b, 40 + j, 12), j);
    end
    send(b, fresh_node(b, 50, 12), 4);
    for (int j = 0; j < 4; j++) begin
      send(b, fresh_node(b, 40 + j, 12), 5 + j);
    end
  end
  drain(4000);
  if (ar_count - reads_before != 20) begin
    fail($sformatf("table full: %0d reads, expected 20", ar_count - reads_before));
  end

  // one (bank, entry) from three lanes while two of the lanes wait behind other entries
  l2_latency_min = 40;
  l2_latency_spread = 12;
  for (int b = 0; b < 4; b++) begin
    send(b, next_fresh(b), 7);
    wait_cycles(3);
    send((b + 1) % 4, hot_root[b], 7);
    wait_cycles(2);
    send((b + 2) % 4, next_fresh(b), 7);
  end
  drain();
  l2_latency_min = 12;
  l2_latency_spread = 12;

  // stalled hits, every set, error race
  stalled_hits();
  set_sweep(0);
  error_race(16, 0);
endtask


// ROUNDING SWEEP

// Root nodes against scene boxes written for the sweep; each node is followed by a request that
// decodes against its entry, so the node's own box is checked as well.
task automatic rounding_sweep();
  int   count [4];
  int   bank;
  int   pair;

  drain();
  for (int scene = 0; scene < round_scene_count; scene++) begin
    apply_scene(round_scenes[scene + 1]);
    for (int b = 0; b < 4; b++) begin
      count[b] = 0;
    end
    for (int n = 1; n <= round_node_count; n++) begin
      if (int'(round_nodes[n][427:420]) == scene) begin
        bank = int'(round_nodes[n][385:384]);
        pair = count[bank] % (ENTRIES / 2);
        count[bank]++;
        send(bank, longint'(round_nodes[n][419:384]), 2 * pair);
        send(bank, hot_root[bank] + 4, 2 * pair + 1, 2 * pair, 1'b0);
      end
    end
    drain();
  end
  apply_scene(scene_file[0]);
endtask

// SET SWEEP

function automatic longint set_line(input int bank, input int set_index, input int line);
  return node_in(bank, 64 * (32 + line) + set_index);
endfunction

// Two victims in a row in one set, with no other allocation of the bank between them, then a burst
// of lookups of all six lines: the two new lines must hit and exactly two of the first four.
task automatic set_victims(input int bank, input int set_index);
  int first;
  int hits;

  for (int line = 4; line < 6; line++) begin
    send(bank, set_line(bank, set_index, line), line - 4);
    wait_lane_idle(bank);
  end
  first = next_id;
  send(bank, set_line(bank, set_index, 4), 0, 0, 1'b1, 1'b1);
  send(bank, set_line(bank, set_index, 5), 1, 0, 1'b1, 1'b1);
  for (int line = 0; line < 4; line++) begin
    send(bank, set_line(bank, set_index, line), 2 + line);
  end
  wait_lane_idle(bank);
  hits = 0;
  for (int id = first; id < next_id; id++) begin
    if (int'(rq[id].lane) == bank && rq[id].hit) begin
      hits++;
    end
  end
  if (hits != 4) begin
    fail($sformatf("bank %0d set %0d: %0d of six lines hit after two victims, expected four", bank, set_index, hits));
  end
endtask

task automatic wait_lane_idle(input int lane);
  int waited;
  waited = 0;
  while (lane_q[lane].size() != 0 || lane_presenting[lane] || lane_open[lane] != 0) begin
    wait_cycles(1);
    waited++;
    if (waited > 3000) begin
      fail($sformatf("lane %0d did not finish its requests", lane));
    end
  end
  wait_cycles(4);
endtask

// Every set of every bank filled with four lines after an invalidation, every line then checked to
// hit, and a quarter of the sets (chosen by part) given two victims.
task automatic set_sweep(input int part);
  drain();
  ahb_write(REG_CTRL, 32'h1);
  inval_edge = cycle;
  wait_config_applied();
  for (int pass = 0; pass < 2; pass++) begin
    for (int s = 0; s < 64; s++) begin
      for (int line = 0; line < 4; line++) begin
        for (int b = 0; b < 4; b++) begin
          send(b, set_line(b, s, line), (4 * s + line) % ENTRIES, 0, 1'b1, pass == 1);
        end
      end
    end
    drain(30000);
  end
  fork
    set_victims_lane(0, part);
    set_victims_lane(1, part);
    set_victims_lane(2, part);
    set_victims_lane(3, part);
  join
  drain();
endtask

task automatic set_victims_lane(input int bank, input int part);
  for (int s = part; s < 64; s += 4) begin
    error_victims(bank, s);
    set_victims(bank, s);
  end
endtask

// Four reads in a row into a set whose ways hold lines 0 to 3, each answering a good beat 0 and an
// error on beat 1. The victim reserved for each read has lost its line and may already hold the
// new beat 0, so exactly one of the four lines must miss, and it is read again into the same way.
// Over the four reads the round robin must pick every way once.
task automatic error_victims(input int bank, input int set_index);
  longint node;
  int     first;
  int     misses;
  bit     missed [4];

  for (int line = 0; line < 4; line++) begin
    missed[line] = 1'b0;
  end
  for (int k = 0; k < 4; k++) begin
    node = set_line(bank, set_index, 8 + k);
    error_second[node] = 1;
    send(bank, node, 0);
    wait_lane_idle(bank);
    wait_cycles(16);
    first = next_id;
    for (int line = 0; line < 4; line++) begin
      send(bank, set_line(bank, set_index, line), 1 + line);
    end
    wait_lane_idle(bank);
    misses = 0;
    for (int id = first; id < next_id; id++) begin
      if (int'(rq[id].lane) == bank && !rq[id].hit) begin
        misses++;
        missed[int'(rq[id].entry) - 1] = 1'b1;
      end
    end
    if (misses != 1) begin
      fail($sformatf("bank %0d set %0d: %0d of four lines missed after an erroring read, expected one", bank,
                     set_index, misses));
    end
  end
  if (!(missed[0] && missed[1] && missed[2] && missed[3])) begin
    fail($sformatf("bank %0d set %0d: four erroring reads did not take every way once", bank, set_index));
  end
endtask

// ERROR RACE

// Requests for a failing node from every lane on eleven entries, spread over the cycles around its
// last read beat, so that some meet the slot after it is filled with the error. Round r first
// holds r mod 16 table slots with slow reads of other banks, so the failing read takes table slot
// r mod 16, as the lowest free slot is taken.
task automatic error_race(input int rounds, input int first_bank);
  longint node;
  longint filler;
  longint fillers [$];
  int     bank;
  int     first;
  int     late;
  int     late_rounds;
  int     waited;

  l2_latency_min = 30;
  l2_latency_spread = 0;
  late = 0;
  late_rounds = 0;
  for (int r = 0; r < rounds; r++) begin
    bank = (r + first_bank) % 4;
    drain();
    fillers.delete();
    for (int j = 0; j < r % 16; j++) begin
      filler = next_fresh((bank + 1 + j % 3) % 4);
      slow_node[filler] = 160;
      fillers.push_back(filler);
      send(int'(filler[1:0]), filler, j / 3);
    end
    waited = 0;
    foreach (fillers[k]) begin
      while (!reads_of_node.exists(fillers[k])) begin
        wait_cycles(1);
        waited++;
        if (waited > 500) begin
          fail("error race: a slow read was never issued");
        end
      end
    end
    node = next_fresh(bank);
    error_next[node] = 1;
    first = next_id;
    send(bank, node, 0, 0, 1'b1, 1'b0, 1'b1);
    waited = 0;
    while (!reads_of_node.exists(node)) begin
      wait_cycles(1);
      waited++;
      if (waited > 500) begin
        fail("error race: the node was never read");
      end
    end
    wait_cycles(l2_latency_min - 14 + (r % 3));
    for (int k = 0; k < 11; k++) begin
      send((bank + k) % 4, node, 1 + (k % (ENTRIES - 1)), 0, 1'b1, 1'b0, 1'b1);
      wait_cycles(2);
    end
    drain();
    waited = late;
    for (int id = first; id < next_id; id++) begin
      if (rq[id].node == 34'(node) && rq[id].word[436] && rq[id].accept_edge > error_edge[node] - 7) begin
        late++;
      end
    end
    if (late > waited) begin
      late_rounds++;
    end
  end
  $display("error race: %0d requests accepted within 7 cycles of the failing last beat returned error", late);
  if (late_rounds != rounds) begin
    fail($sformatf("error race: only %0d of %0d rounds had a request at the failing last beat", late_rounds, rounds));
  end
  l2_latency_min = 12;
  l2_latency_spread = 12;
endtask

// STALLED HITS

// Every entry of a bank holds a hit while its return port is held or opens one cycle in period.
task automatic stalled_hits();
  for (int b = 0; b < 4; b++) begin
    send(b, hot_root[b], 0);
  end
  drain();
  for (int period = 0; period < 6; period++) begin
    for (int l = 0; l < 4; l++) begin
      if (period == 0) begin
        ret_hold[l] = 1'b1;
      end else begin
        ret_period[l] = period + 1;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        send(l, hot_root[l], e, 0, 1'b1, 1'b1);
      end
    end
    wait_cycles(120);
    for (int l = 0; l < 4; l++) begin
      ret_hold[l] = 1'b0;
    end
    drain();
    for (int l = 0; l < 4; l++) begin
      ret_period[l] = 0;
    end
  end
  stalled_replays();
endtask

// Replays into a bank whose node FIFO is full. Port b first takes words of another bank, so that
// eight hits fill the bank behind it; two error replays (entries 8 and 9) and two good ones then
// wait together, and must issue one at a time once the port takes words again.
task automatic stalled_replays();
  longint failing;
  longint good;
  int     filler;
  for (int b = 0; b < 4; b++) begin
    filler = (b + 1) % 4;
    ret_hold[b] = 1'b1;
    for (int e = 0; e < 4; e++) begin
      send(b, hot_root[filler], e, 0, 1'b1, 1'b1);
    end
    wait_cycles(30);
    failing = next_fresh(b);
    good = next_fresh(b);
    error_next[failing] = 1;
    slow_node[failing] = 80;
    slow_node[good] = 84;
    send(b, failing, 8);
    send(b, failing, 9);
    send(b, good, 10);
    send(b, good, 11);
    for (int e = 0; e < 8; e++) begin
      send(b, hot_root[b], e, 0, 1'b1, 1'b1);
    end
    wait_cycles(160);
    ret_hold[b] = 1'b0;
    drain();
  end
endtask

// PARENT HOLD ON EVERY LANE AND ENTRY

// A root request for the parent entry of a child that waits on a miss, from each lane and for each
// child entry: it must stay in its port until the child has returned.
task automatic parent_hold_sweep();
  int bank;
  int parent;
  int x;
  int y;

  l2_latency_min = 60;
  l2_latency_spread = 0;
  for (int l = 0; l < 4; l++) begin
    for (int child = 0; child < ENTRIES; child++) begin
      bank = (l + child) % 4;
      parent = (child + 1) % ENTRIES;
      send(bank, hot_root[bank], parent);
      drain();
      x = next_id;
      send(bank, next_fresh(bank), child, parent, 1'b0);
      while (next_id == x) begin
        wait_cycles(1);
      end
      wait_cycles(6);
      y = next_id;
      send(l, hot_root[bank] + 4, parent);
      drain();
      if (!(rq[y].return_edge > rq[x].return_edge)) begin
        fail($sformatf("lane %0d bank %0d: entry %0d rewritten (request %0d) before its child in entry %0d (request %0d) completed",
                       l, bank, parent, y, child, x));
      end
    end
  end
  l2_latency_min = 12;
  l2_latency_spread = 12;
endtask

// PARENT WAIT ON EVERY PAIR OF ENTRIES

// A root request that misses writes one entry of each bank while every other entry of the bank
// holds a child that names it as parent and would hit at once. Every child must wait for the new box.
task automatic parent_wait_sweep();
  int parent;

  l2_latency_min = 60;
  l2_latency_spread = 0;
  for (int b = 0; b < 4; b++) begin
    for (int e = 0; e < ENTRIES; e++) begin
      send(b, hot_root[b], e);
    end
  end
  drain();
  for (int p = 0; p < ENTRIES; p++) begin
    for (int b = 0; b < 4; b++) begin
      parent = (p + b) % ENTRIES;
      send(b, next_fresh(b), parent);
      for (int child = 0; child < ENTRIES; child++) begin
        if (child != parent) begin
          send(b, hot_root[b], child, parent, 1'b0, 1'b1);
        end
      end
    end
    drain();
  end
  l2_latency_min = 12;
  l2_latency_spread = 12;
endtask

// Lane m holds a request for (bank, entry) in its skid behind a blocked head, and lane l then
// takes a request for the same (bank, entry) into its head. Lane m's must go first.
task automatic acceptance_order_sweep();
  int blocked_bank;
  int shared_bank;
  int x;
  int y;

  l2_latency_min = 120;
  l2_latency_spread = 0;
  for (int m = 0; m < 4; m++) begin
    for (int l = 0; l < 4; l++) begin
      if (l != m) begin
        blocked_bank = (m + 1) % 4;
        shared_bank = (l + 2) % 4;
        x = next_id;
        send(l, next_fresh(blocked_bank), 1);
        while (next_id == x) begin
          wait_cycles(1);
        end
        wait_cycles(4);
        x = next_id + 1;
        send(m, hot_root[blocked_bank], 1);
        send(m, hot_root[shared_bank], 8);
        while (next_id <= x) begin
          wait_cycles(1);
        end
        wait_cycles(4);
        y = next_id;
        send(l, hot_root[shared_bank] + 4, 8);
        drain();
        if (!(rq[y].return_edge > rq[x].return_edge)) begin
          fail($sformatf("lanes %0d and %0d: (bank %0d, entry 8) returned out of acceptance order", m, l,
                         shared_bank));
        end
      end
    end
  end
  l2_latency_min = 12;
  l2_latency_spread = 12;
endtask

// ORDER

task automatic test_order();
  int x;
  int y;
  longint lane_counts [4];
  longint total;

  // all lanes into one bank, random return ready
  ret_random_pct = 30;
  contexts_clear();
  for (int l = 0; l < 4; l++) begin
    for (int e = 0; e < ENTRIES / 4; e++) begin
      context_add(l, 0, (ENTRIES / 4) * l + e, 0);
    end
  end
  wait_cycles(200);
  for (int l = 0; l < 4; l++) begin
    lane_counts[l] = lane_returns[l];
  end
  wait_cycles(1000);
  total = 0;
  for (int l = 0; l < 4; l++) begin
    lane_counts[l] = lane_returns[l] - lane_counts[l];
    total += lane_counts[l];
  end
  for (int l = 0; l < 4; l++) begin
    $display("one bank, lane %0d: %0d of %0d returns", l, lane_counts[l], total);
    if (lane_counts[l] * 100 < total * 15) begin
      fail($sformatf("lane %0d got %0d of %0d returns from one shared bank", l, lane_counts[l], total));
    end
  end
  finish_walks();

  // all lanes into all banks
  for (int l = 0; l < 4; l++) begin
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < ENTRIES / 4; e++) begin
        context_add(l, b, (ENTRIES / 4) * l + e, 0);
      end
    end
  end
  walk_mode = WALK_MIXED;
  wait_cycles(1500);
  finish_walks();
  walk_mode = WALK_HOT;
  ret_random_pct = 0;

  // parent box overwritten while a child waits on a miss
  l2_latency_min = 100;
  for (int b = 0; b < 4; b++) begin
    send(b, hot_root[b], 5);
    drain();
    x = next_id;
    send(b, next_fresh(b), 6, 5, 1'b0);
    while (next_id == x) begin
      wait_cycles(1);
    end
    wait_cycles(6);
    y = next_id;
    send((b + 1) % 4, hot_root[b] + 4, 5);
    drain();
    if (!(rq[y].return_edge > rq[x].return_edge)) begin
      fail($sformatf("bank %0d: entry 5 rewritten (request %0d) before its child %0d completed", b, y, x));
    end
  end

  // a child sent while its parent entry is still in flight
  for (int b = 0; b < 4; b++) begin
    send(b, next_fresh(b), 2);
    send(b, hot_root[b] + 4, 3, 2, 1'b0);
    wait_cycles(3);
    send((b + 2) % 4, hot_root[b] + 8, 4, 2, 1'b0);
  end
  drain();
  l2_latency_min = 12;

  // same with random return ready
  ret_random_pct = 50;
  for (int b = 0; b < 4; b++) begin
    send(b, next_fresh(b), 9);
    send(b, hot_root[b] + 4, 10, 9, 1'b0);
    send(b, hot_root[b] + 8, 9, 10, 1'b0);
    send(b, hot_root[b] + 12, 11, 9, 1'b0);
  end
  drain();
  ret_random_pct = 0;

  // one (bank, entry) from two lanes, the earlier request waiting behind another entry in its port
  l2_latency_min = 200;
  send(0, next_fresh(2), 0);
  wait_cycles(4);
  send(1, hot_root[2], 0);
  send(1, hot_root[3], 7);
  wait_cycles(4);
  send(2, hot_root[3] + 4, 7);
  drain();
  l2_latency_min = 12;

  // a child in every entry waiting for every parent entry
  parent_wait_sweep();

  // the same for every ordered pair of lanes
  acceptance_order_sweep();

  // parent hold on every lane and entry, rounding sweep and error race
  parent_hold_sweep();
  rounding_sweep();
  error_race(16, 1);

  // parent boxes in acceptance order
  test_parent_box();
endtask

// AXI

task automatic test_axi();
  longint errored [$];
  int     first;
  longint node;

  // random latency, stalls and interleaving
  l2_latency_min = 4;
  l2_latency_spread = 60;
  ar_stall_pct = 30;
  r_stall_pct = 30;
  error_pct = 8;
  start_walks(0);
  walk_mode = WALK_MIXED;
  fresh_pct = 40;
  cold_pct = 40;
  ret_random_pct = 10;
  wait_cycles(2000);
  finish_walks();
  error_pct = 0;
  fresh_pct = 10;
  cold_pct = 20;
  ret_random_pct = 0;

  // more than sixteen errors
  first = next_id;
  for (int k = 0; k < 20; k++) begin
    node = next_fresh(k % 4);
    error_next[node] = 1;
    errored.push_back(node);
    send(k % 4, node, k / 4);
  end
  drain();
  for (int id = first; id < next_id; id++) begin
    if (!rq[id].word[436]) begin
      fail($sformatf("request %0d to an erroring line returned without error", id));
    end
  end

  // four errors in one set, then good lines in that set
  first = next_id;
  for (int j = 0; j < 4; j++) begin
    node = fresh_node(1, 7, j);
    error_next[node] = 1;
    send(1, node, j);
  end
  drain();
  for (int id = first; id < next_id; id++) begin
    if (!rq[id].word[436]) begin
      fail($sformatf("request %0d to an erroring line returned without error", id));
    end
  end
  for (int j = 4; j < 8; j++) begin
    send(1, fresh_node(1, 7, j), j);
  end
  drain();
  for (int j = 4; j < 8; j++) begin
    send(1, fresh_node(1, 7, j), j, 0, 1'b1, 1'b1);
  end
  drain();

  // a late miss to an errored line
  l2_latency_min = 30;
  l2_latency_spread = 0;
  for (int d = 0; d < 16; d++) begin
    node = next_fresh(d % 4);
    error_next[node] = 1;
    send(d % 4, node, 0);
    wait_cycles(24 + d);
    send((d + 1) % 4, node, 1);
    wait_cycles(60);
  end
  drain();

  // slots and ways are free again
  l2_latency_min = 8;
  l2_latency_spread = 30;
  for (int k = 0; k < 40; k++) begin
    send(k % 4, next_fresh(k % 4), k / 4);
  end
  drain();
  foreach (errored[k]) begin
    send(k % 4, errored[k], ENTRIES - 1);
  end
  drain();
  for (int k = 0; k < errored.size(); k++) begin
    if (!fill_ok_edge.exists(errored[k])) begin
      fail("an errored line was not read again");
    end
  end
  l2_latency_min = 12;
  l2_latency_spread = 12;
  ar_stall_pct = 0;
  r_stall_pct = 0;

  // rounding sweep and error race
  rounding_sweep();
  error_race(16, 2);
endtask

// REGISTERS

localparam int COUNTERS = 7;

task automatic read_counters(output longint values [4][COUNTERS]);
  logic [31:0] data;
  for (int b = 0; b < 4; b++) begin
    for (int k = 0; k < COUNTERS; k++) begin
      ahb_read(count_address(b, k), data);
      values[b][k] = longint'(data);
    end
  end
endtask

task automatic test_regs();
  logic [31:0]  data;
  logic [107:0] box;
  longint       counts [4][COUNTERS];
  longint       hits0 [4];
  longint       misses0 [4];
  longint       reads0 [4];
  longint       errors0 [4];
  longint       errors_returned0 [4];
  longint       stall0;
  longint       stall_sum;
  longint       misses;
  longint       node;
  longint       cached [$];

  // identification and reset values
  ahb_expect(REG_ID, 32'h424E4301, "ID");
  ahb_expect(REG_CTRL, 32'h0, "CTRL");
  ahb_expect(REG_STATUS, 32'h1, "STATUS idle");
  ahb_expect(REG_SCENE_X, scene_now[31:0], "SCENE_X");
  ahb_expect(REG_SCENE_Y, scene_now[63:32], "SCENE_Y");
  ahb_expect(REG_SCENE_Z, scene_now[95:64], "SCENE_Z");
  ahb_expect(REG_SCENE_EXP, {20'd0, scene_now[107:96]}, "SCENE_EXP");
  for (int k = 0; k < 7; k++) begin
    logic [11:0] address;
    address = (k == 0) ? 12'h00C : (k == 1) ? 12'h020 : (k == 2) ? 12'h0FC : (k == 3) ? 12'h11C
              : (k == 4) ? 12'h180 : (k == 5) ? 12'h200 : 12'hFFC;
    ahb_write(address, 32'hFFFFFFFF);
    ahb_expect(address, 32'h0, "unmapped offset");
  end
  ahb_write(REG_ID, 32'h0);
  ahb_expect(REG_ID, 32'h424E4301, "ID after write");

  // pipelined transfers and address phases to be ignored
  for (int how = 0; how < 3; how++) begin
    ahb_ignored_write(REG_SCENE_Y, 32'h12345678, how);
    ahb_expect(REG_SCENE_Y, scene_now[63:32], "SCENE_Y after an ignored address phase");
  end
  ahb_write_then_read(REG_SCENE_Y, scene_now[63:32] ^ 32'h00010001, REG_SCENE_Y, data);
  if (data !== (scene_now[63:32] ^ 32'h00010001)) begin
    fail($sformatf("SCENE_Y read right after its write: %h", data));
  end
  ahb_write_then_read(REG_SCENE_Y, scene_now[63:32], REG_ID, data);
  if (data !== 32'h424E4301) begin
    fail($sformatf("ID read right after a write: %h", data));
  end
  wait_config_applied();

  // scene box by narrow writes
  box = scene_now;
  box[15:0] = box[15:0] + 16'd3;
  box[31:16] = box[31:16] - 16'd5;
  box[107:104] = box[107:104] - 4'd1;
  scene_other = box;
  scene_window = 1'b1;
  ahb_write(REG_SCENE_X, box[31:0], 3'd0);
  ahb_write(REG_SCENE_Y, box[63:32], 3'd1);
  ahb_write(REG_SCENE_Z, box[95:64], 3'd2);
  ahb_write(REG_SCENE_EXP, {20'd0, box[107:96]}, 3'd0);
  wait_config_applied();
  scene_now = box;
  scene_window = 1'b0;
  ahb_expect(REG_SCENE_X, box[31:0], "SCENE_X narrow write");
  ahb_expect(REG_SCENE_EXP, {20'd0, box[107:96]}, "SCENE_EXP narrow write");
  for (int b = 0; b < 4; b++) begin
    send(b, hot_root[b], 1);
    send(b, cold_root[b], 2);
  end
  drain();
  apply_scene(scene_file[0]);

  // counters against the bench's own counts
  ahb_write(REG_CTRL, 32'h2);
  wait_cycles(60);
  read_counters(counts);
  for (int b = 0; b < 4; b++) begin
    for (int k = 0; k < COUNTERS; k++) begin
      if (counts[b][k] != 0) begin
        fail($sformatf("counter %0d of bank %0d is %0d after CTRL.CLEAR", k, b, counts[b][k]));
      end
    end
    hits0[b] = hit_returns[b];
    misses0[b] = miss_returns[b] + error_returns[b];
    reads0[b] = reads_per_bank[b];
    errors0[b] = error_reads_per_bank[b];
    errors_returned0[b] = error_returns[b];
  end
  stall0 = port_stall_cycles[0] + port_stall_cycles[1] + port_stall_cycles[2] + port_stall_cycles[3];

  l2_latency_min = 60;
  for (int b = 0; b < 4; b++) begin
    for (int k = 0; k < 3; k++) begin
      node = next_fresh(b);
      cached.push_back(node);
      send(b, node, k);
      drain();
    end
    node = next_fresh(b);
    send(b, node, 4);
    send(b, node, 5);
    drain();
    for (int k = 0; k < 5; k++) begin
      send(b, cached[cached.size() - 1], 6 + k, 0, 1'b1, 1'b1);
    end
    drain();
    node = next_fresh(b);
    error_next[node] = 1;
    send(b, node, ENTRIES - 1);
    drain();
  end
  l2_latency_min = 12;

  // no stall cycles while every port took every word offered
  wait_cycles(60);
  if (port_stall_cycles[0] + port_stall_cycles[1] + port_stall_cycles[2] + port_stall_cycles[3] == stall0) begin
    for (int b = 0; b < 4; b++) begin
      ahb_read(count_address(b, 4), data);
      if (data != 0) begin
        fail($sformatf("bank %0d stall counter %0d with every port ready", b, data));
      end
    end
  end else begin
    fail("a return port was held in the window meant to have no stall");
  end

  // stall cycles: results held behind a port that does not take them
  for (int l = 0; l < 4; l++) begin
    ret_hold[l] = 1'b1;
    for (int k = 0; k < 8; k++) begin
      send(l, hot_root[l], k);
    end
  end
  wait_cycles(150);
  for (int l = 0; l < 4; l++) begin
    ret_hold[l] = 1'b0;
  end
  drain();
  wait_cycles(100);
  stall_sum = port_stall_cycles[0] + port_stall_cycles[1] + port_stall_cycles[2] + port_stall_cycles[3] - stall0;

  read_counters(counts);
  for (int b = 0; b < 4; b++) begin
    misses = miss_returns[b] + error_returns[b] - misses0[b];
    if (counts[b][0] != hit_returns[b] - hits0[b]) begin
      fail($sformatf("bank %0d hits counter %0d, bench counted %0d", b, counts[b][0], hit_returns[b] - hits0[b]));
    end
    if (counts[b][1] != misses) begin
      fail($sformatf("bank %0d misses counter %0d, bench counted %0d", b, counts[b][1], misses));
    end
    if (counts[b][2] != misses - (reads_per_bank[b] - reads0[b])) begin
      fail($sformatf("bank %0d merges counter %0d, bench counted %0d", b, counts[b][2],
                     misses - (reads_per_bank[b] - reads0[b])));
    end
    if (counts[b][3] != misses && counts[b][3] != misses - (error_returns[b] - errors_returned0[b])) begin
      fail($sformatf("bank %0d replays counter %0d, bench counted %0d misses, %0d of them errors", b,
                     counts[b][3], misses, error_returns[b] - errors_returned0[b]));
    end
    if (counts[b][4] == 0 || counts[b][4] > stall_sum) begin
      fail($sformatf("bank %0d stall counter %0d, port stall cycles %0d", b, counts[b][4], stall_sum));
    end
    if (counts[b][5] != error_reads_per_bank[b] - errors0[b]) begin
      fail($sformatf("bank %0d AXI error counter %0d, bench counted %0d", b, counts[b][5],
                     error_reads_per_bank[b] - errors0[b]));
    end
    if (counts[b][6] != 0) begin
      fail($sformatf("bank %0d parity counter %0d", b, counts[b][6]));
    end
  end
  ahb_write(REG_CTRL, 32'h2);
  wait_cycles(60);
  read_counters(counts);
  for (int b = 0; b < 4; b++) begin
    for (int k = 0; k < COUNTERS; k++) begin
      if (counts[b][k] != 0) begin
        fail($sformatf("counter %0d of bank %0d is %0d after the second CTRL.CLEAR", k, b, counts[b][k]));
      end
    end
  end

  // hits after the stalls, every port ready
  // Each batch must carry only the events since the one before, so stall cycles already counted
  // must not come back with the batches of these hits.
  stall0 = port_stall_cycles[0] + port_stall_cycles[1] + port_stall_cycles[2] + port_stall_cycles[3];
  for (int b = 0; b < 4; b++) begin
    hits0[b] = hit_returns[b];
    for (int k = 0; k < 4; k++) begin
      send(b, hot_root[b], k, 0, 1'b1, 1'b1);
    end
  end
  drain();
  wait_cycles(60);
  if (port_stall_cycles[0] + port_stall_cycles[1] + port_stall_cycles[2] + port_stall_cycles[3] != stall0) begin
    fail("a return port was held in the hits after the stalls");
  end
  read_counters(counts);
  for (int b = 0; b < 4; b++) begin
    for (int k = 0; k < COUNTERS; k++) begin
      if (counts[b][k] != ((k == 0) ? hit_returns[b] - hits0[b] : 0)) begin
        fail($sformatf("counter %0d of bank %0d is %0d after %0d hits that followed the stalls", k, b,
                       counts[b][k], hit_returns[b] - hits0[b]));
      end
    end
  end

  // STATUS while an invalidate waits for a miss in flight
  l2_latency_min = 400;
  l2_latency_spread = 0;
  node = next_fresh(0);
  send(0, node, 0);
  wait_cycles(20);
  box = scene_now;
  box[63:48] = box[63:48] - 16'd7;
  write_scene(box);
  ahb_write(REG_CTRL, 32'h1);
  inval_edge = cycle;
  wait_cycles(30);
  ahb_read(REG_STATUS, data);
  if (data[1] !== 1'b1 || data[0] !== 1'b0) begin
    fail($sformatf("STATUS %h while an invalidate waits: CFG_BUSY must be set and READY clear", data));
  end
  ahb_expect(REG_CTRL, 32'h0, "CTRL reads zero");
  drain();
  wait_config_applied();
  scene_now = box;
  scene_window = 1'b0;
  for (int b = 0; b < 4; b++) begin
    send(b, cold_root[b], 3);
  end
  drain();
  apply_scene(scene_file[0]);
  l2_latency_min = 12;
  l2_latency_spread = 12;

  // invalidate-all after a long idle time
  cached.delete();
  for (int b = 0; b < 4; b++) begin
    cached.push_back(hot_root[b]);
    cached.push_back(cold_root[b]);
    cached.push_back(next_fresh(b));
  end
  foreach (cached[k]) begin
    send(k % 4, cached[k], k / 4 + 1);
  end
  drain();
  foreach (cached[k]) begin
    send(k % 4, cached[k], k / 4 + 1, 0, 1'b1, 1'b1);
  end
  drain();
  wait_cycles(1500);
  ahb_write(REG_CTRL, 32'h1);
  inval_edge = cycle;
  wait_config_applied();
  ahb_expect(REG_STATUS, 32'h1, "STATUS after invalidate");
  first_after_invalidate(cached);

  // stalled hits and every set
  stalled_hits();
  set_sweep(1);

  // stall counter against the held cycles
  test_stall_count();
endtask

// Every listed node must miss once and then hit.
task automatic first_after_invalidate(input longint nodes [$]);
  int first;
  first = next_id;
  foreach (nodes[k]) begin
    send(k % 4, nodes[k], k / 4 + 1);
  end
  drain();
  for (int id = first; id < next_id; id++) begin
    if (rq[id].hit) begin
      fail($sformatf("request %0d hit after an invalidation", id));
    end
  end
  foreach (nodes[k]) begin
    send(k % 4, nodes[k], k / 4 + 1, 0, 1'b1, 1'b1);
  end
  drain();
endtask

// TAP

task automatic scan_cfg(input logic [1:0] value, output logic [1:0] previous);
  logic [63:0] captured;
  tap_ir(IR_SCAN_CFG);
  tap_shift_dr(2, {62'd0, value}, captured);
  previous = captured[1:0];
endtask

task automatic mbist_status(output logic [44:0] status);
  logic [63:0] captured;
  tap_ir(IR_MBIST_STATUS);
  tap_shift_dr(45, '0, captured);
  status = captured[44:0];
endtask

task automatic mbist_run(input logic value);
  logic [63:0] captured;
  tap_ir(IR_MBIST_CTRL);
  tap_shift_dr(1, {63'd0, value}, captured);
endtask

task automatic check_idcode(input string how);
  logic [63:0] captured;
  tap_shift_dr(32, 64'h0, captured);
  if (captured[31:0] !== IDCODE_VALUE) begin
    fail($sformatf("IDCODE after %s: %h", how, captured[31:0]));
  end
endtask

task automatic test_tap();
  logic [63:0] captured;
  logic [1:0]  previous;
  logic [44:0] status;
  int          first;

  // IDCODE after trst_n
  tap_move(1'b0);
  check_idcode("trst_n");

  // BYPASS for its own code and an unused one
  for (int k = 0; k < 2; k++) begin
    tap_ir(k == 0 ? IR_BYPASS : 4'b0110);
    tap_shift_dr(12, 64'hA5C, captured);
    if (captured[11:0] !== 12'h4B8) begin
      fail($sformatf("BYPASS shifted out %h", captured[11:0]));
    end
  end

  // IDCODE through Pause-DR
  tap_ir(IR_IDCODE);
  tap_shift_dr_paused(32, 64'h0, captured);
  if (captured[31:0] !== IDCODE_VALUE) begin
    fail($sformatf("IDCODE shifted through Pause-DR: %h", captured[31:0]));
  end

  // IDCODE and BYPASS selected through Pause-IR
  for (int k = 0; k < 2; k++) begin
    logic [3:0] code;
    logic [3:0] ir_captured;
    code = k == 0 ? IR_BYPASS : IR_IDCODE;
    tap_shift_ir_paused(code, ir_captured);
    if (ir_captured !== 4'b0001) begin
      fail($sformatf("TAP Capture-IR through Pause-IR gave %b, expected 0001", ir_captured));
    end
    tap_shift_dr(32, 64'h0, captured);
    if (k == 1 && captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE selected through Pause-IR: %h", captured[31:0]));
    end
    if (k == 0 && captured[31:0] !== 32'h0) begin
      fail($sformatf("BYPASS selected through Pause-IR shifted out %h", captured[31:0]));
    end
  end

  // reset by five TMS highs, then by trst_n
  tap_reset_by_tms();
  check_idcode("five TMS highs");
  tap_ir(IR_BYPASS);
  @(negedge tck);
  #3.0;
  trst_n = 1'b0;
  #20.0;
  trst_n = 1'b1;
  tap_move(1'b0);
  check_idcode("trst_n pulse");

  // SCAN_CFG write and read back
  scan_cfg(2'b10, previous);
  if (previous !== 2'b00) begin
    fail($sformatf("SCAN_CFG captured %b after reset", previous));
  end
  scan_cfg(2'b10, previous);
  if (previous !== 2'b10) begin
    fail($sformatf("SCAN_CFG captured %b, expected 10", previous));
  end

  // walks with CG_OVERRIDE alone, which must change nothing
  start_walks(0);
  wait_cycles(600);
  finish_walks();

  // TEST_MODE refuses requests
  scan_cfg(2'b01, previous);
  wait_cycles(20);
  expect_ready_low = 1'b1;
  first = next_id;
  for (int b = 0; b < 4; b++) begin
    send(b, hot_root[b], 6);
  end
  wait_cycles(300);
  if (next_id != first) begin
    fail("a request was accepted in TEST_MODE");
  end
  expect_ready_low = 1'b0;
  scan_cfg(2'b00, previous);
  if (previous !== 2'b01) begin
    fail($sformatf("SCAN_CFG captured %b, expected 01", previous));
  end
  drain();

  // TEST_MODE with CG_OVERRIDE loses the core state, so a core reset follows
  scan_cfg(2'b11, previous);
  wait_cycles(20);
  expect_ready_low = 1'b1;
  core_outputs_ignored = 1'b1;
  wait_cycles(100);
  expect_ready_low = 1'b0;
  scan_cfg(2'b00, previous);
  if (previous !== 2'b11) begin
    fail($sformatf("SCAN_CFG captured %b, expected 11", previous));
  end
  core_reset(8);
  core_outputs_ignored = 1'b0;
  wait_ready();
  scene_now = '0;
  scene_other = '0;
  scene_window = 1'b1;
  apply_scene(scene_file[0]);
  start_walks(0);
  wait_cycles(400);
  finish_walks();

  // MBIST_CTRL and MBIST_STATUS before any pass
  tap_ir(IR_MBIST_CTRL);
  tap_shift_dr(1, 64'h0, captured);
  if (captured[0] !== 1'b0) begin
    fail("MBIST_CTRL captured RUN set after reset");
  end
  mbist_status(status);
  if (status !== 45'd0) begin
    fail($sformatf("MBIST_STATUS %h before any pass", status));
  end
  tap_reset_by_tms();

  // every set
  set_sweep(2);
endtask

// MEMORY BIST

task automatic run_bist(input bit abort_by_trst);
  logic [44:0] status;
  logic [31:0] data;
  int          polls;

  mbist_run(1'b1);
  inval_edge = cycle;
  wait_cycles(40);
  expect_ready_low = 1'b1;
  ahb_read(REG_STATUS, data);
  if (data[2] !== 1'b1 || data[0] !== 1'b0) begin
    fail($sformatf("STATUS %h during BIST", data));
  end
  if (abort_by_trst) begin
    wait_cycles(700);
    expect_ready_low = 1'b0;
    @(negedge tck);
    #7.0;
    trst_n = 1'b0;
    #20.0;
    trst_n = 1'b1;
    tap_move(1'b0);
    tap_ir(IR_MBIST_CTRL);
    begin
      logic [63:0] captured;
      tap_shift_dr(1, 64'h0, captured);
      if (captured[0] !== 1'b0) begin
        fail("MBIST_CTRL.RUN survived trst_n");
      end
    end
  end else begin
    polls = 0;
    do begin
      mbist_status(status);
      polls++;
      if (polls > 20) begin
        fail("MBIST_STATUS.DONE never set");
      end
    end while (!status[0]);
    $display("MBIST_STATUS %h after %0d polls", status, polls);
    if (status[44:1] !== 44'd0) begin
      fail($sformatf("MBIST_STATUS %h: a macro failed", status));
    end
    expect_ready_low = 1'b0;
    mbist_run(1'b0);
  end
  expect_ready_low = 1'b0;
  wait_ready(6000);
endtask

task automatic cache_some(output longint nodes [$]);
  nodes.delete();
  for (int b = 0; b < 4; b++) begin
    nodes.push_back(hot_root[b]);
    nodes.push_back(cold_root[b]);
    nodes.push_back(next_fresh(b));
  end
  foreach (nodes[k]) begin
    send(k % 4, nodes[k], k / 4 + 1);
  end
  drain();
endtask

task automatic test_mbist();
  longint      nodes [$];
  logic [44:0] status;
  int          polls;

  cache_some(nodes);
  run_bist(1'b0);
  first_after_invalidate(nodes);

  // RUN set while walks are in flight: they finish, then BIST runs
  start_walks(0);
  wait_cycles(300);
  mbist_run(1'b1);
  stop_contexts();
  withdraw_requests = 1'b1;
  drain();
  withdraw_requests = 1'b0;
  inval_edge = cycle;
  expect_ready_low = 1'b1;
  polls = 0;
  do begin
    mbist_status(status);
    polls++;
    if (polls > 20) begin
      fail("MBIST_STATUS.DONE never set after a run requested under traffic");
    end
  end while (!status[0]);
  if (status[44:1] !== 44'd0) begin
    fail($sformatf("MBIST_STATUS %h: a macro failed", status));
  end
  expect_ready_low = 1'b0;
  mbist_run(1'b0);
  wait_ready(6000);
  contexts_clear();
  start_walks(0);
  wait_cycles(500);
  finish_walks();

  // every set
  set_sweep(3);
endtask

// RESETS

task automatic core_reset(input int length);
  #(clk_period * ($urandom_range(90, 10) / 100.0));
  rst_n = 1'b0;
  repeat (length) @(posedge clk);
  #(clk_period * ($urandom_range(90, 10) / 100.0));
  rst_n = 1'b1;
endtask

task automatic fabric_reset(input int length);
  #($urandom_range(200, 10) / 100.0);
  hresetn = 1'b0;
  repeat (length) @(posedge hclk);
  #($urandom_range(200, 10) / 100.0);
  hresetn = 1'b1;
  repeat (4) @(posedge hclk);
endtask

task automatic test_reset_core();
  longint open_nodes [$];
  longint nodes [$];
  int     waited;
  int     first;

  // mid-traffic with reads outstanding
  l2_latency_min = 40;
  l2_latency_spread = 20;
  start_walks(0);
  walk_mode = WALK_MIXED;
  fresh_pct = 30;
  wait_cycles(300);
  waited = 0;
  while (reads.size() < 3) begin
    wait_cycles(1);
    waited++;
    if (waited > 2000) begin
      fail("no L2 reads outstanding to cut");
    end
  end
  foreach (reads[k]) begin
    open_nodes.push_back(longint'(reads[k].node));
  end
  fork
    core_reset(8);
    begin
      @(posedge rst_n);
      for (int b = 0; b < 4; b++) begin
        send(b, hot_root[b], ENTRIES - 1);
      end
    end
  join
  first = next_id;
  wait_cycles(400);
  finish_walks();
  fresh_pct = 10;
  if (rq[first].accept_edge == 0 || rq[first].node != 34'(hot_root[rq[first].bank])) begin
    fail("request offered after the core reset was not the first accepted");
  end

  // the cut reads again, from L2
  foreach (open_nodes[k]) begin
    send(k % 4, open_nodes[k], k % ENTRIES);
  end
  drain();

  // idle core reset: scene kept, lines invalid, first request after reset
  cache_some(nodes);
  fork
    core_reset(8);
    begin
      @(posedge rst_n);
      for (int b = 0; b < 4; b++) begin
        send(3 - b, next_fresh(b), 9);
      end
    end
  join
  drain();
  for (int id = next_id - 4; id < next_id; id++) begin
    if (rq[id].hit) begin
      fail($sformatf("request %0d hit after a core reset", id));
    end
  end
  first_after_invalidate(nodes);
  probe_latency(ENTRIES - 1);

  // stalled hits
  stalled_hits();
endtask

task automatic test_reset_other();
  longint       counts [4][COUNTERS];
  longint       hits_before [4];
  longint       hits_after [4];
  longint       nodes [$];

  // fabric reset in mid-traffic
  start_walks(0);
  wait_cycles(200);
  for (int b = 0; b < 4; b++) begin
    hits_before[b] = hit_returns[b];
  end
  wait_cycles(100);
  scene_other = '0;
  scene_window = 1'b1;
  fabric_reset(8);
  wait_cycles(100);
  for (int b = 0; b < 4; b++) begin
    hits_after[b] = hit_returns[b];
  end
  wait_cycles(200);
  finish_walks();
  ahb_expect(REG_ID, 32'h424E4301, "ID after hresetn");
  ahb_expect(REG_SCENE_X, 32'h0, "SCENE_X after hresetn");
  ahb_expect(REG_SCENE_EXP, 32'h0, "SCENE_EXP after hresetn");
  wait_cycles(60);
  read_counters(counts);
  for (int b = 0; b < 4; b++) begin
    if (counts[b][0] < hit_returns[b] - hits_after[b] || counts[b][0] > hit_returns[b] - hits_before[b]) begin
      fail($sformatf("bank %0d hits counter %0d after hresetn, bench counted %0d from 100 cycles before and %0d from 100 cycles after",
                     b, counts[b][0], hit_returns[b] - hits_before[b], hit_returns[b] - hits_after[b]));
    end
    if (counts[b][5] != 0 || counts[b][6] != 0) begin
      fail($sformatf("bank %0d error counters %0d %0d after hresetn", b, counts[b][5], counts[b][6]));
    end
  end
  apply_scene(scene_file[0]);
  for (int b = 0; b < 4; b++) begin
    send(b, hot_root[b], 0);
  end
  drain();

  // TAP reset in mid-BIST
  cache_some(nodes);
  run_bist(1'b1);
  first_after_invalidate(nodes);
  start_walks(0);
  wait_cycles(400);
  finish_walks();

  // rounding sweep
  rounding_sweep();
endtask

task automatic test_reset_all();
  logic [107:0] box;
  logic [107:0] written;

  // a reset in each cycle of a configuration transfer
  for (int k = 0; k < 40; k++) begin
    for (int which = 0; which < 2; which++) begin
      box = scene_now;
      box[15:0] = 16'(box[15:0] + 16'(k + 1));
      written = box;
      scene_other = box;
      scene_window = 1'b1;
      ahb_write(REG_SCENE_X, box[31:0]);
      wait_cycles(k);
      if (which == 0) begin
        core_reset(8);
      end else begin
        fabric_reset(8);
        written = '0;
      end
      wait_ready(3000);
      if (which == 1) begin
        apply_scene(scene_file[0]);
        written = scene_file[0];
      end else begin
        wait_config_applied();
        scene_now = written;
        scene_other = written;
        scene_window = 1'b0;
      end
      for (int b = 0; b < 4; b++) begin
        send(b, hot_root[b], 1);
      end
      drain();
    end
  end
  apply_scene(scene_file[0]);

  // a reset in each cycle of an event handover
  for (int k = 0; k < 20; k++) begin
    for (int b = 0; b < 4; b++) begin
      send(b, hot_root[b], 2);
    end
    drain();
    wait_cycles(k);
    if (k % 2 == 0) begin
      fabric_reset(8);
      apply_scene(scene_file[0]);
    end else begin
      core_reset(8);
      wait_ready(3000);
      for (int b = 0; b < 4; b++) begin
        send(b, hot_root[b], 2);
      end
      drain();
    end
    ahb_write(REG_CTRL, 32'h2);
    wait_cycles(60);
    for (int b = 0; b < 4; b++) begin
      send(b, hot_root[b], 3, 0, 1'b1, 1'b1);
    end
    drain();
    wait_cycles(60);
    for (int b = 0; b < 4; b++) begin
      logic [31:0] count;
      ahb_read(count_address(b, 0), count);
      if (count !== 32'd1) begin
        fail($sformatf("reset %0d cycles into an event handover: bank %0d hits counter %0d, expected 1", k, b, count));
      end
    end
  end

  // normal traffic afterwards
  start_walks(0);
  walk_mode = WALK_MIXED;
  wait_cycles(800);
  finish_walks();
  probe_latency(ENTRIES - 2);

  // first transfers after hresetn
  test_ahb_first();
endtask

// PARENT BOX ORDER

localparam int ORDER_ENTRIES = ENTRIES - 4;   // the top four entries hold cached nodes

function automatic int accepted_id(input int lane, input int entry, input longint node, input int from);
  for (int id = from; id < next_id; id++) begin
    if (int'(rq[id].lane) == lane && int'(rq[id].entry) == entry && longint'(rq[id].node) == node) begin
      return id;
    end
  end
  return -1;
endfunction

task automatic wait_accepted(input int lane, input int entry, input longint node, input int from, output int id);
  int waited;
  waited = 0;
  id = accepted_id(lane, entry, node, from);
  while (id < 0) begin
    wait_cycles(1);
    waited++;
    if (waited > 500) begin
      fail($sformatf("lane %0d: request for node %h into entry %0d was not accepted", lane, node, entry));
    end
    id = accepted_id(lane, entry, node, from);
  end
endtask

// The child must return first, decoded against the box that its parent entry held before the writer.
task automatic expect_old_parent(input string what, input int child, input int writer, input logic [107:0] old_box);
  logic [435:0] expected;
  logic [435:0] newer;
  logic [107:0] own;
  decode_node(l2_node(longint'(rq[child].node)), old_box, expected, own);
  decode_node(l2_node(longint'(rq[child].node)), rq[writer].box, newer, own);
  if (newer === expected) begin
    fail($sformatf("%s: the old and new parent boxes give one decode", what));
  end
  if (!(rq[writer].return_edge > rq[child].return_edge)) begin
    fail($sformatf("%s: writer %0d returned at %0d, not after the child %0d at %0d", what, writer,
                   rq[writer].return_edge, child, rq[child].return_edge));
  end
  if (rq[child].word[436] || rq[child].word[435:0] !== expected) begin
    fail($sformatf("%s: child %0d returned %h (hit %0d, error %0d), expected the decode against the old parent box %h",
                   what, child, rq[child].word[435:0], rq[child].word[437], rq[child].word[436], old_box));
  end
endtask

task automatic cache_order_nodes(input int bank);
  for (int k = 0; k < 4; k++) begin
    send(bank, hot_root[bank] + 4 * k, ORDER_ENTRIES + k, 0, 1'b1);
  end
  drain();
endtask

// Lane a holds a child for entry q in its head register, behind a miss into q. Lane w then writes
// the child's parent entry p.
task automatic parent_order_head();
  int           bank;
  int           lane_a;
  int           lane_w;
  int           p;
  int           q;
  int           first;
  int           x;
  int           child;
  int           writer;
  longint       miss_node;
  logic [107:0] old_box;

  for (int d = 5; d <= 25; d++) begin
    bank = d % 4;
    lane_a = (d / 4) % 4;
    lane_w = (lane_a + 1 + d % 3) % 4;
    p = d % ORDER_ENTRIES;
    q = (d + 5) % ORDER_ENTRIES;
    l2_latency_min = 12;
    l2_latency_spread = 0;
    cache_order_nodes(bank);
    send(lane_a, hot_root[bank], p);
    send(lane_w, hot_root[bank] + 12, q);
    drain();
    if (box_of(last_writer[bank][p], old_box) <= 0) begin
      fail("parent order: entry p has no box");
    end

    l2_latency_min = 300;
    first = next_id;
    miss_node = next_fresh(bank);
    send(lane_a, miss_node, q);
    send(lane_a, hot_root[bank] + 8, q, p, 1'b0);
    wait_accepted(lane_a, q, miss_node, first, x);
    wait_cycles(d - 1);
    send(lane_w, hot_root[bank] + 4, p);
    drain();
    child = accepted_id(lane_a, q, hot_root[bank] + 8, first);
    writer = accepted_id(lane_w, p, hot_root[bank] + 4, first);
    if (rq[child].accept_edge != rq[x].accept_edge + 1 || rq[writer].accept_edge <= rq[child].accept_edge) begin
      fail($sformatf("parent order: accepted at %0d, %0d and %0d, not in the planned order", rq[x].accept_edge,
                     rq[child].accept_edge, rq[writer].accept_edge));
    end
    expect_old_parent($sformatf("head, bank %0d lanes %0d and %0d, writer %0d cycles after the miss", bank, lane_a,
                                lane_w, rq[writer].accept_edge - rq[x].accept_edge), child, writer, old_box);
  end
endtask

// A root request waits in lane a with its ignored parent field naming entry p. A later request
// for p on lane w conflicts with nothing and must leave at once.
task automatic parent_order_root_field();
  int     bank;
  int     lane_a;
  int     lane_w;
  int     p;
  int     q;
  int     first;
  int     x;
  int     waiting;
  int     writer;
  longint miss_node;
  longint latency;

  for (int k = 0; k < 12; k++) begin
    bank = k % 4;
    lane_a = k / 3;
    lane_w = (lane_a + 1 + k % 3) % 4;
    p = (2 + k) % ORDER_ENTRIES;
    q = (6 + k) % ORDER_ENTRIES;
    l2_latency_min = 12;
    l2_latency_spread = 0;
    cache_order_nodes(bank);
    send(lane_w, hot_root[bank] + 12, p);
    drain();

    l2_latency_min = 300;
    first = next_id;
    miss_node = next_fresh(bank);
    send(lane_a, miss_node, q);
    send(lane_a, hot_root[bank] + 8, q, p, 1'b1);
    wait_accepted(lane_a, q, miss_node, first, x);
    wait_cycles(4 + k);
    send(lane_w, hot_root[bank] + 4, p, p, k % 2 == 0);
    drain();
    waiting = accepted_id(lane_a, q, hot_root[bank] + 8, first);
    writer = accepted_id(lane_w, p, hot_root[bank] + 4, first);
    latency = rq[writer].return_edge - rq[writer].accept_edge;
    if (rq[writer].accept_edge <= rq[waiting].accept_edge || latency > 14) begin
      fail($sformatf("root parent field: bank %0d, request for entry %0d on lane %0d accepted %0d edges after a waiting root request whose parent field names it took %0d cycles",
                     bank, p, lane_w, rq[writer].accept_edge - rq[waiting].accept_edge, latency));
    end
  end
endtask

// The child waits in the skid entry of lane a, behind a head for another bank whose entry is in
// flight. A root or non-root request for the child's parent entry then arrives on lane w.
task automatic parent_order_skid();
  int           bank;
  int           other;
  int           lane_a;
  int           lane_w;
  int           p;
  int           q;
  int           e;
  int           s;
  bit           root;
  int           first;
  int           child;
  int           writer;
  longint       miss_node;
  logic [107:0] old_box;

  for (int k = 0; k < 8; k++) begin
    bank = k % 4;
    other = (bank + 1 + k / 4) % 4;
    lane_a = (k + 2) % 4;
    lane_w = (lane_a + 1 + k % 3) % 4;
    p = (3 + k) % ORDER_ENTRIES;
    q = (7 + k) % ORDER_ENTRIES;
    e = (11 + k) % ORDER_ENTRIES;
    s = (5 + k) % ORDER_ENTRIES;
    root = k % 2 == 0;
    l2_latency_min = 12;
    l2_latency_spread = 0;
    cache_order_nodes(bank);
    cache_order_nodes(other);
    send(lane_a, hot_root[bank], p);
    send(lane_w, hot_root[bank] + 4, s);
    drain();
    if (box_of(last_writer[bank][p], old_box) <= 0) begin
      fail("parent order: entry p has no box");
    end

    l2_latency_min = 300;
    first = next_id;
    miss_node = next_fresh(other);
    send(lane_a, miss_node, e);
    send(lane_a, hot_root[other], e);
    send(lane_a, hot_root[bank] + 8, q, p, 1'b0);
    wait_accepted(lane_a, q, hot_root[bank] + 8, first, child);
    wait_cycles(2);
    if (req_ready[lane_a] !== 1'b0) begin
      fail($sformatf("parent order: port %0d ready with its head and skid entry full", lane_a));
    end
    wait_cycles(1 + 5 * k);
    send(lane_w, hot_root[bank] + 12, p, s, root);
    drain();
    writer = accepted_id(lane_w, p, hot_root[bank] + 12, first);
    expect_old_parent($sformatf("skid, bank %0d lanes %0d and %0d, %s writer", bank, lane_a, lane_w,
                                root ? "root" : "non-root"), child, writer, old_box);
  end
endtask

// Two non-root requests each name the other's entry as parent, accepted on two lanes at offsets
// around one edge. Both must return, each against a box that acceptance order allows.
task automatic parent_order_crossed();
  int     offsets [14] = '{-7, -4, -1, 0, 0, 1, 4, 7, 0, 0, 0, 0, 0, 12};
  int     bank;
  int     lane_r;
  int     lane_w;
  int     p;
  int     q;
  int     first;
  int     r;
  int     w;
  int     d;
  longint node_r;
  longint node_w;
  bit     r_saw_w;
  bit     w_saw_r;
  int     one_edge [2];

  one_edge = '{0, 0};
  for (int k = 0; k < 14; k++) begin
    d = offsets[k];
    bank = k % 4;
    lane_r = k % 4;
    lane_w = (lane_r + 1 + k % 3) % 4;
    p = (2 + k) % ORDER_ENTRIES;
    q = (6 + k) % ORDER_ENTRIES;
    l2_latency_min = 12;
    l2_latency_spread = 0;
    cache_order_nodes(bank);
    send(lane_r, hot_root[bank], p);
    send(lane_w, hot_root[bank] + 12, q);
    drain();
    // One more grant to lane w turns the bank's round robin, so both orders occur at one edge.
    if (k % 2 == 1) begin
      send(lane_w, hot_root[bank], ORDER_ENTRIES);
      drain();
    end

    l2_latency_min = 60;
    node_r = k >= 12 ? next_fresh(bank) : hot_root[bank] + 4;
    node_w = hot_root[bank] + 8;
    first = next_id;
    if (d >= 0) begin
      send(lane_r, node_r, q, p, 1'b0);
      wait_cycles(d);
      send(lane_w, node_w, p, q, 1'b0);
    end else begin
      send(lane_w, node_w, p, q, 1'b0);
      wait_cycles(-d);
      send(lane_r, node_r, q, p, 1'b0);
    end
    drain(2000);
    r = accepted_id(lane_r, q, node_r, first);
    w = accepted_id(lane_w, p, node_w, first);
    if ((d == 0) != (rq[r].accept_edge == rq[w].accept_edge)) begin
      fail($sformatf("crossed parents: accepted at %0d and %0d with offset %0d", rq[r].accept_edge,
                     rq[w].accept_edge, d));
    end
    if (rq[r].accept_edge >= rq[w].return_edge || rq[w].accept_edge >= rq[r].return_edge) begin
      fail("crossed parents: one request returned before the other was accepted");
    end
    r_saw_w = rq[r].box_writer == w;
    w_saw_r = rq[w].box_writer == r;
    if (r_saw_w == w_saw_r) begin
      fail($sformatf("crossed parents, bank %0d offset %0d: requests %0d and %0d %s", bank, d, r, w,
                     r_saw_w ? "each decoded against the other's box" : "both decoded against the old boxes"));
    end
    if ((r_saw_w && rq[r].return_edge <= rq[w].return_edge) || (w_saw_r && rq[w].return_edge <= rq[r].return_edge)) begin
      fail($sformatf("crossed parents, bank %0d offset %0d: a request returned before the one whose box it used", bank, d));
    end
    if (d == 0) begin
      one_edge[w_saw_r]++;
    end
  end
  $display("crossed parents at one edge: the writer of p went first %0d times, the writer of q %0d times", one_edge[0],
           one_edge[1]);
  if (one_edge[0] == 0 || one_edge[1] == 0) begin
    fail("crossed parents: only one order occurred at one edge");
  end
endtask

task automatic test_parent_box();
  conflict_checks = 1'b1;
  parent_order_head();
  parent_order_skid();
  parent_order_crossed();
  parent_order_root_field();
  conflict_checks = 1'b0;
  l2_latency_min = 12;
  l2_latency_spread = 12;
endtask

// FIRST AHB TRANSFER AFTER HRESETN

localparam logic [31:0] SCENE_X_FIRST = 32'h88C8B69D;

// hresetn low for eight hclk cycles while the master drives IDLE, released offset ns after an edge.
task automatic fabric_reset_idle(input real offset);
  @(posedge hclk);
  #(offset);
  ahb_idle();
  hresetn = 1'b0;
  repeat (8) @(posedge hclk);
  #(offset);
  hresetn = 1'b1;
endtask

task automatic test_ahb_first();
  real          offsets [4] = '{0.3, 0.9, 1.5, 2.1};
  logic [11:0]  address [$];
  bit           write [$];
  logic [31:0]  data [$];
  logic [31:0]  read_data [$];
  logic [107:0] box;
  string        what;
  int           waits;
  int           id_at;
  int           scene_at;
  int           status_at;

  drain();
  for (int k = 0; k < 12; k++) begin
    if (k % 3 == 1) begin
      address = '{REG_ID, REG_SCENE_X, REG_SCENE_X, REG_STATUS};
      write = '{1'b0, 1'b1, 1'b0, 1'b0};
      data = '{32'h0, SCENE_X_FIRST, 32'h0, 32'h0};
      id_at = 0;
    end else begin
      address = '{REG_SCENE_X, REG_ID, REG_SCENE_X, REG_STATUS};
      write = '{1'b1, 1'b0, 1'b0, 1'b0};
      data = '{SCENE_X_FIRST, 32'h0, 32'h0, 32'h0};
      id_at = 1;
    end
    scene_at = 2;
    status_at = 3;
    what = $sformatf("hresetn released %.1f ns after an edge, %s first, its address phase ending at the %s edge",
                     offsets[k / 3], k % 3 == 1 ? string'("ID read") : string'("SCENE_X write"),
                     k % 3 == 2 ? string'("second") : string'("first"));

    fabric_reset_idle(offsets[k / 3]);
    if (k % 3 == 2) begin
      @(posedge hclk);
      @(negedge hclk);
    end else begin
      #0.05;
    end
    ahb_transfers(address, write, data, read_data, waits);
    $display("%s: %0d wait states", what, waits);
    if (read_data[id_at] !== 32'h424E4301 || read_data[scene_at] !== SCENE_X_FIRST || read_data[status_at][1] !== 1'b1) begin
      fail($sformatf("%s: ID read %h, SCENE_X %h, STATUS %h, expected 424e4301, %h and CFG_BUSY set", what,
                     read_data[id_at], read_data[scene_at], read_data[status_at], SCENE_X_FIRST));
    end

    // the written box reaches the core
    box = scene_file[0];
    box[31:0] = SCENE_X_FIRST;
    scene_other = box;
    scene_window = 1'b1;
    ahb_write(REG_SCENE_Y, box[63:32]);
    ahb_write(REG_SCENE_Z, box[95:64]);
    ahb_write(REG_SCENE_EXP, {20'd0, box[107:96]});
    wait_config_applied();
    scene_now = box;
    scene_window = 1'b0;
    for (int b = 0; b < 4; b++) begin
      send((b + k) % 4, hot_root[b], 1 + k % 8);
    end
    drain();
  end
  apply_scene(scene_file[0]);
endtask

// STALL COUNTER

longint stall_before [4];
longint stall_bench_before [4];

task automatic stall_window_start();
  drain();
  wait_cycles(60);
  read_stall_counters(stall_before);
  stall_bench_before = bank_stall_cycles;
endtask

// Counter 4 of every bank must grow by exactly the cycles in which a port held one of its words unready.
task automatic stall_window_check(input string what);
  longint after [4];
  longint grown [4];
  longint expected [4];
  drain();
  wait_cycles(100);
  read_stall_counters(after);
  for (int b = 0; b < 4; b++) begin
    grown[b] = (after[b] - stall_before[b]) & 64'hFFFF_FFFF;
    expected[b] = bank_stall_cycles[b] - stall_bench_before[b];
  end
  $display("%s: stall counters grew by %0d %0d %0d %0d, held cycles %0d %0d %0d %0d", what, grown[0], grown[1],
           grown[2], grown[3], expected[0], expected[1], expected[2], expected[3]);
  for (int b = 0; b < 4; b++) begin
    if (grown[b] != expected[b]) begin
      fail($sformatf("%s: bank %0d stall counter grew by %0d, expected %0d", what, b, grown[b], expected[b]));
    end
  end
endtask

task automatic test_stall_count();
  // roots cached
  for (int b = 0; b < 4; b++) begin
    send(b, hot_root[b], 0);
  end

  // one result held at port 0
  stall_window_start();
  ret_hold[0] = 1'b1;
  send(0, hot_root[0], 3, 0, 1'b1, 1'b1);
  wait_cycles(100);
  ret_hold[0] = 1'b0;
  if (bank_stall_cycles[0] - stall_bench_before[0] < 80) begin
    fail("stall count: the result was not held at port 0");
  end
  stall_window_check("one result at port 0");

  // three results, then six, of one bank at one port
  for (int count = 3; count <= 6; count += 3) begin
    stall_window_start();
    ret_hold[0] = 1'b1;
    for (int e = 0; e < count; e++) begin
      send(0, hot_root[0], 4 + e, 0, 1'b1, 1'b1);
    end
    wait_cycles(100);
    ret_hold[0] = 1'b0;
    stall_window_check($sformatf("%0d results at port 0", count));
  end

  // words of one bank held at two ports in overlapping windows
  stall_window_start();
  ret_hold[0] = 1'b1;
  send(0, hot_root[0], 3, 0, 1'b1, 1'b1);
  wait_cycles(30);
  ret_hold[1] = 1'b1;
  send(1, hot_root[0], 4, 0, 1'b1, 1'b1);
  wait_cycles(70);
  ret_hold[0] = 1'b0;
  wait_cycles(30);
  ret_hold[1] = 1'b0;
  stall_window_check("ports 0 and 1");

  // port registers full of bank 1, results of bank 0 in their own queue
  stall_window_start();
  ret_hold[2] = 1'b1;
  for (int e = 0; e < 4; e++) begin
    send(2, hot_root[1], e, 0, 1'b1, 1'b1);
  end
  wait_cycles(20);
  send(2, hot_root[0], 5, 0, 1'b1, 1'b1);
  send(2, hot_root[0], 6, 0, 1'b1, 1'b1);
  wait_cycles(80);
  ret_hold[2] = 1'b0;
  stall_window_check("port 2 full of bank 1");
endtask

// SEQUENCE

initial begin
  int seed;
  seed = 1;
  void'($value$plusargs("test=%s", test_name));
  if ($value$plusargs("seed=%d", seed)) begin
  end
  void'($urandom(seed));
  clear_bench_state();
  check_golden();
  load_cases();
  start_up();
  first_words_collide();
  probe_latency();
  case (test_name)
    "workload":    test_workload();
    "quarter":     test_quarter();
    "idle":        test_idle();
    "miss":        test_miss();
    "order":       test_order();
    "axi":         test_axi();
    "regs":        test_regs();
    "tap":         test_tap();
    "reset_core":  test_reset_core();
    "reset_other": test_reset_other();
    "reset_all":   test_reset_all();
    "mbist":       test_mbist();
    "parent_box":  test_parent_box();
    "ahb_first":   test_ahb_first();
    "stall_count": test_stall_count();
    default:       fail($sformatf("unknown test %s", test_name));
  endcase
  drain();
  if (isolated_hits == 0) begin
    fail("no hit without conflict was measured");
  end
  $display("FIGURE hit_latency %0d", max_hit_latency);
  $display("FIGURE cycles %0d", cycle);
  $display("requests %0d, isolated hits %0d, L2 reads %0d, cycles %0d", next_id, isolated_hits, ar_count, cycle);
  if (failures == 0) begin
    $display("BENCH PASS");
  end else begin
    $display("BENCH FAIL");
  end
  $finish;
end
