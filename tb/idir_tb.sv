module idir_tb;

  import idir_pkg::*;
  import idir_model_pkg::*;
  import idir_core_pkg::*;
  import idir_l2_pkg::*;
  import idir_scoreboard_pkg::*;

  localparam int FILL_NONE = 0;
  localparam int FILL_RANDOM = 1;
  localparam int FILL_HALF = 2;
  localparam int FILL_EIGHTH = 3;

  // The specification's 31 other own releases while a candidate, plus one round in the release stage or
  // grant register and one more in the two cycles from the ack at the port to the candidate.
  localparam int BURST_LINES = 1920;
  localparam int OWN_GRANT_BOUND = 33;

  localparam int LIGHT_BANK = 2;
  localparam int LIGHT_LINES = 600;
  // 4 cycles from an ack at the port to its grant, and at most four other classes release first
  localparam int LIGHT_GRANT_BOUND = 16;

  real period_ns;
  string test;
  longint unsigned seed;

  logic clk;
  logic rst_n;
  logic [BANKS-1:0] bank_req_valid;
  logic [BANKS-1:0] bank_req_ready;
  logic [BANKS*2-1:0] bank_req_op;
  logic [BANKS*CORE_BITS-1:0] bank_req_core;
  logic [BANKS*2-1:0] bank_req_struct;
  logic [BANKS*ADDR_BITS-1:0] bank_req_addr;
  logic [BANKS*REQ_ID_BITS-1:0] bank_req_id;
  logic [BANKS-1:0] bank_grant_valid;
  logic [BANKS-1:0] bank_grant_ready;
  logic [BANKS*REQ_ID_BITS-1:0] bank_grant_id;
  logic bank_dir_ready;
  logic [CORES-1:0] core_probe_valid;
  logic [CORES*PROBE_BITS-1:0] core_probe_data;
  logic [CORES-1:0] core_credit;
  logic [CORES-1:0] core_ack_valid;
  logic [CORES*ENTRY_BITS-1:0] core_ack_entry;
  logic core_dir_ready;
  logic fill_in_valid;
  logic [FILL_BITS-1:0] fill_in_data;
  logic fill_out_valid;
  logic [FILL_BITS-1:0] fill_out_data;
  logic tck;
  logic tms;
  logic tdi;
  logic tdo;
  logic trst_n;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  idir dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .bank_req_valid   (bank_req_valid),
    .bank_req_ready   (bank_req_ready),
    .bank_req_op      (bank_req_op),
    .bank_req_core    (bank_req_core),
    .bank_req_struct  (bank_req_struct),
    .bank_req_addr    (bank_req_addr),
    .bank_req_id      (bank_req_id),
    .bank_grant_valid (bank_grant_valid),
    .bank_grant_ready (bank_grant_ready),
    .bank_grant_id    (bank_grant_id),
    .bank_dir_ready   (bank_dir_ready),
    .core_probe_valid (core_probe_valid),
    .core_probe_data  (core_probe_data),
    .core_credit      (core_credit),
    .core_ack_valid   (core_ack_valid),
    .core_ack_entry   (core_ack_entry),
    .core_dir_ready   (core_dir_ready),
    .fill_in_valid    (fill_in_valid),
    .fill_in_data     (fill_in_data),
    .fill_out_valid   (fill_out_valid),
    .fill_out_data    (fill_out_data),
    .tck              (tck),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .trst_n           (trst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  scoreboard board;
  l2_bank_model l2 [BANKS];
  random_source random;

  longint edge_count;
  longint edge_limit;
  bit x_check;
  bit dir_ready_seen;
  longint dir_ready_rose;
  longint dir_ready_fell;
  bit grant_shown [BANKS];
  bit grant_waiting [BANKS];
  logic [5:0] grant_shown_id [BANKS];
  bit fill_checked;
  logic fill_last_valid;
  logic [FILL_BITS-1:0] fill_last_data;
  logic [FILL_BITS-1:0] fill_expected_data;
  bit fill_expected_known;
  int fill_mode;
  bit random_traffic;
  int random_percent;
  bit garbage_acks;
  int ack_rounds [CORES];

  bit window_open;
  longint window_start;
  longint window_end;
  real window_start_ns;
  real window_end_ns;
  longint window_first [BANKS];
  longint window_last [BANKS];
  int window_count [BANKS];

  logic [37:0] watch_line;
  longint watch_accept;
  longint watch_probe;
  bit order_recording;
  int order_banks [$];
  bit probe_logging;
  int logged_cores [$];
  logic [45:0] logged_probes [$];

  bit next_req_valid [BANKS];
  request_t next_request [BANKS];
  bit next_grant_ready [BANKS];
  bit next_ack_valid [CORES];
  logic [4:0] next_ack_entry [CORES];
  bit next_credit [CORES];
  bit next_fill_valid;
  logic [FILL_BITS-1:0] next_fill_data;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    tck = 1'b0;
    #3.7;
    forever #10 tck = ~tck;
  end

  function automatic logic [35:0] address(int tag, int set);
    return {28'(tag), 8'(set)};
  endfunction

  function automatic logic [37:0] line_of(int bank, logic [35:0] addr);
    return {addr, 2'(bank)};
  endfunction

  function automatic logic [FILL_BITS-1:0] random_beat();
    logic [FILL_BITS-1:0] beat;
    for (int i = 0; i < FILL_BITS / 64; i++)
      beat[64*i +: 64] = random.next();
    return beat;
  endfunction

  bit failed = 0;
  bit trace = 0;
  bit checks_on = 0;
  bit bist_running = 0;

  function automatic void bench_fail(string reason);
    if (!failed)
      $display("BENCH FAIL %s", reason);
    failed = 1;
    $finish;
  endfunction

  // per-cycle protocol of all banks and cores
  initial begin : cycle_process
    edge_count = 0;
    x_check = 0;
    dir_ready_seen = 0;
    dir_ready_rose = -1;
    dir_ready_fell = -1;
    fill_checked = 0;
    fill_last_valid = 0;
    fill_last_data = '0;
    fill_expected_data = '0;
    fill_expected_known = 0;
    window_open = 0;
    watch_line = '1;
    watch_accept = -1;
    watch_probe = -1;
    order_recording = 0;
    probe_logging = 0;
    foreach (grant_shown[b]) begin
      grant_shown[b] = 0;
      grant_waiting[b] = 0;
      grant_shown_id[b] = '0;
      window_count[b] = 0;
      window_first[b] = -1;
      window_last[b] = -1;
    end
    foreach (ack_rounds[c])
      ack_rounds[c] = -1;
    @(posedge clk);
    forever begin
      @(negedge clk);
      evaluate();
      @(posedge clk);
      #(period_ns * 0.2);
      apply_inputs();
    end
  end

  function automatic void idle_inputs();
    foreach (next_req_valid[b]) begin
      next_req_valid[b] = 0;
      next_grant_ready[b] = 1;
    end
    foreach (next_ack_valid[c]) begin
      next_ack_valid[c] = 0;
      next_credit[c] = 0;
    end
    next_fill_valid = 0;
    fill_last_valid = 0;
    fill_checked = 0;
  endfunction

  task automatic apply_inputs();
    for (int b = 0; b < BANKS; b++) begin
      bank_req_valid[b] = next_req_valid[b];
      bank_req_op[2*b +: 2] = next_request[b].op;
      bank_req_core[3*b +: 3] = next_request[b].core;
      bank_req_struct[2*b +: 2] = next_request[b].structure;
      bank_req_addr[36*b +: 36] = next_request[b].addr;
      bank_req_id[6*b +: 6] = next_request[b].id;
      bank_grant_ready[b] = next_grant_ready[b];
    end
    for (int c = 0; c < CORES; c++) begin
      core_ack_valid[c] = next_ack_valid[c];
      core_ack_entry[5*c +: 5] = next_ack_entry[c];
      core_credit[c] = next_credit[c];
    end
    fill_in_valid = next_fill_valid;
    fill_in_data = next_fill_data;
  endtask

  function automatic void take_request(int bank, longint edge_number);
    request_t request;
    logic [5:0] id;
    logic [37:0] line;
    request = l2[bank].current;
    l2[bank].accepted(edge_number);
    line = line_of(bank, request.addr);
    if (window_open && edge_number >= window_start && edge_number < window_end) begin
      if (window_first[bank] < 0)
        window_first[bank] = edge_number;
      window_last[bank] = edge_number;
      window_count[bank]++;
    end
    case (request.op)
      OP_CONFIG: begin
        if (bank == 0)
          board.configure(request.addr[7:0], request.addr[35:8]);
      end
      OP_FILL: begin
        board.accept(bank, request);
        if (l2[bank].own_waiting(request.addr, id))
          board.cores[request.core].defer(line, request.structure, bank, id);
        else
          board.cores[request.core].take(line, request.structure);
      end
      OP_EVICT: begin
        board.cores[request.core].drop(line, request.structure);
        board.accept(bank, request);
      end
      OP_OWN: begin
        if (line == watch_line && watch_accept < 0)
          watch_accept = edge_number;
        board.accept(bank, request);
      end
    endcase
  endfunction

  function automatic void evaluate();
    longint edge_number;
    logic [45:0] probe;
    int round;

    edge_count++;
    edge_number = edge_count;
    board.edge_now = edge_number;
    if (edge_number > edge_limit) begin
      $display("BENCH FAIL watchdog: test %s still running at edge %0d", test, edge_number);
      $finish;
    end

    // outputs mean nothing before the reset has reached the logic
    if (!checks_on) begin
      idle_inputs();
      return;
    end

    // unknown control outputs
    if (x_check && $isunknown({bank_req_ready, bank_grant_valid, bank_dir_ready, core_probe_valid, core_dir_ready,
                               fill_out_valid, tdo}))
      board.error("unknown value on a control output after reset");

    // directory readiness
    if (bank_dir_ready !== core_dir_ready)
      board.error($sformatf("bank_dir_ready %b and core_dir_ready %b differ", bank_dir_ready, core_dir_ready));
    if (dir_ready_seen && core_dir_ready !== 1'b1) begin
      dir_ready_fell = edge_number - 1;
      if (rst_n === 1'b1 && !board.settled_directory())
        board.error("directory went away for BIST with rounds or requests still in flight");
      if (rst_n === 1'b1 && !bist_running)
        board.error("core_dir_ready fell with no reset and no BIST start");
      if (rst_n !== 1'b1) begin
        foreach (board.banks[b])
          board.banks[b].reset_registers();
        foreach (board.cores[c])
          board.cores[c].credit_limit = 32;
      end
      board.forget();
      foreach (l2[b])
        l2[b].lose_directory();
    end
    if (!dir_ready_seen && core_dir_ready === 1'b1)
      dir_ready_rose = edge_number - 1;
    dir_ready_seen = core_dir_ready === 1'b1;
    if (core_dir_ready !== 1'b1) begin
      if (bank_req_ready !== '0)
        board.error($sformatf("bank_req_ready %b while bank_dir_ready is low", bank_req_ready));
      if (core_probe_valid !== '0)
        board.error($sformatf("core_probe_valid %b while core_dir_ready is low", core_probe_valid));
    end

    // grants issued at the last edge
    for (int b = 0; b < BANKS; b++) begin
      if (grant_waiting[b] && !(bank_grant_valid[b] === 1'b1 && bank_grant_id[6*b +: 6] == grant_shown_id[b])
          && dir_ready_seen)
        board.error($sformatf("bank %0d grant id %0d withdrawn before bank_grant_ready", b, grant_shown_id[b]));
      if (bank_grant_valid[b] === 1'b1 && !grant_shown[b]) begin
        grant_shown[b] = 1;
        grant_shown_id[b] = bank_grant_id[6*b +: 6];
        if (!dir_ready_seen)
          board.error($sformatf("bank %0d grant id %0d issued while bank_dir_ready is low", b, grant_shown_id[b]));
        else
          board.grant(b, grant_shown_id[b]);
        if (trace)
          $display("%0.3f ns bank %0d: grant id %0d issued", $realtime, b, grant_shown_id[b]);
      end
      if (bank_grant_valid[b] !== 1'b1)
        grant_shown[b] = 0;
    end

    // probes valid in the last cycle
    for (int c = 0; c < CORES; c++)
      if (core_probe_valid[c] === 1'b1) begin
        probe = core_probe_data[46*c +: 46];
        round = board.probe(c, probe);
        board.cores[c].receive(probe, edge_number, round);
        if (probe[37:0] == watch_line && watch_probe < 0 && watch_accept >= 0)
          watch_probe = edge_number - 1;
        if (c == 0 && order_recording)
          order_banks.push_back(int'(probe[1:0]));
        if (probe_logging) begin
          logged_cores.push_back(c);
          logged_probes.push_back(probe);
        end
      end

    // acks and credits at this edge
    for (int c = 0; c < CORES; c++)
      if (core_ack_valid[c] && dir_ready_seen)
        board.ack(c, ack_rounds[c]);

    // requests at this edge
    for (int b = 0; b < BANKS; b++)
      if (bank_req_valid[b] && bank_req_ready[b] === 1'b1)
        take_request(b, edge_number);

    // grants taken at this edge
    for (int b = 0; b < BANKS; b++) begin
      grant_waiting[b] = 0;
      if (bank_grant_valid[b] === 1'b1 && bank_grant_ready[b]) begin
        if (trace)
          $display("%0.3f ns bank %0d: grant id %0d taken", $realtime, b, bank_grant_id[6*b +: 6]);
        l2[b].grant_taken(bank_grant_id[6*b +: 6]);
        foreach (board.cores[c])
          board.cores[c].granted(b, bank_grant_id[6*b +: 6]);
        grant_shown[b] = 0;
      end else if (bank_grant_valid[b] === 1'b1) begin
        grant_waiting[b] = 1;
      end
    end

    // fill bus, one register stage
    if (fill_checked) begin
      if (fill_out_valid !== fill_last_valid)
        board.error($sformatf("fill_out_valid %b, expected %b", fill_out_valid, fill_last_valid));
      if (fill_last_valid) begin
        fill_expected_data = fill_last_data;
        fill_expected_known = 1;
      end
      if (fill_expected_known && fill_out_data !== fill_expected_data)
        board.error("fill_out_data differs from the last beat in");
    end
    fill_checked = 1;
    fill_last_valid = fill_in_valid;
    fill_last_data = fill_in_data;

    foreach (board.cores[c])
      if (board.cores[c].failure != "") begin
        board.error(board.cores[c].failure);
        board.cores[c].failure = "";
      end
    if (board.errors >= 20) begin
      board.report_fairness("own burst");
      bench_fail($sformatf("%0d errors, first: %s", board.errors, board.first_error));
    end

    // inputs for the next edge
    for (int b = 0; b < BANKS; b++) begin
      if (random_traffic && !l2[b].presenting && l2[b].queue.size() == 0 && random.chance(random_percent))
        random_request(b);
      l2[b].present(edge_number + 1, dir_ready_seen);
      next_req_valid[b] = l2[b].presenting;
      next_request[b] = l2[b].current;
      next_grant_ready[b] = l2[b].grant_ready();
    end
    for (int c = 0; c < CORES; c++) begin
      next_ack_valid[c] = 0;
      next_ack_entry[c] = '0;
      next_credit[c] = 0;
      ack_rounds[c] = -1;
      if (dir_ready_seen) begin
        board.cores[c].drive(edge_number + 1, next_ack_valid[c], next_ack_entry[c], ack_rounds[c], next_credit[c]);
      end else if (garbage_acks) begin
        next_ack_valid[c] = random.chance(50);
        next_ack_entry[c] = 5'(random.below(32));
        next_credit[c] = random.chance(50);
      end
    end
    case (fill_mode)
      FILL_RANDOM: next_fill_valid = random.chance(50);
      FILL_HALF: next_fill_valid = (edge_number % 2) == 0;
      FILL_EIGHTH: next_fill_valid = (edge_number % 8) == 0;
      default: next_fill_valid = 0;
    endcase
    next_fill_data = next_fill_valid ? random_beat() : fill_in_data;
  endfunction

  // random legal traffic on a small set of lines, so that sets overflow and rounds meet
  function automatic void random_request(int bank);
    int pick;
    int core;
    logic [1:0] structure;
    logic [35:0] addr;
    logic [7:0] sets [6] = '{8'h00, 8'h01, 8'h80, 8'hFF, 8'h10, 8'h11};
    logic [37:0] key;
    logic [37:0] candidates [$];

    pick = random.below(100);
    core = random.below(CORES);
    structure = 2'(random.below(4));
    addr = address(1 + random.below(12), int'(sets[random.below(6)]));
    if (pick < 20) begin
      l2[bank].push(OP_OWN, 3'(core), structure, addr, 0);
    end else if (pick < 70) begin
      // a fill that misses beside an own round in progress would make the victim depend on release timing
      if (board.banks[bank].waiting.size() > 0)
        return;
      if (!board.banks[bank].present(addr) && l2[bank].own_in_set(addr[7:0]))
        return;
      l2[bank].push(OP_FILL, 3'(core), structure, addr, 0);
    end else begin
      if (board.cores[core].held.first(key))
        do
          if (int'(key[1:0]) == bank)
            candidates.push_back(key);
        while (board.cores[core].held.next(key));
      if (candidates.size() > 0 && random.chance(80))
        addr = candidates[random.below(candidates.size())][37:2];
      l2[bank].push(OP_EVICT, 3'(core), structure, addr, 0);
    end
  endfunction

  // test steps

  // test steps act at the rising edge, so that what they queue is presented at a known edge
  task automatic edges(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic push(int bank, logic [1:0] op, int core, int structure, logic [35:0] addr, int delay = 0);
    l2[bank].push(op, 3'(core), 2'(structure), addr, delay);
  endtask

  task automatic configure(logic [7:0] index, logic [27:0] data);
    push(0, OP_CONFIG, 0, 0, {data, index});
    drain_bank(0, 2000);
    edges(4);
  endtask

  function automatic bit quiet();
    foreach (l2[b])
      if (!l2[b].idle())
        return 0;
    return board.settled();
  endfunction

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (!quiet()) begin
      edges(1);
      waited++;
      if (waited > limit) begin
        foreach (l2[b])
          if (!l2[b].idle())
            $display("bank %0d: presenting %0d queued %0d owns %0d reissue %0d", b, l2[b].presenting,
                     l2[b].queue.size(), l2[b].owns.size(), l2[b].reissue.size());
        foreach (board.banks[b]) begin
          $display("model bank %0d: waiting %0d unfinished rounds %0d owns %0d", b, board.banks[b].waiting.size(),
                   board.unfinished[b].size(), board.owns[b].size());
          foreach (board.unfinished[b][i])
            $display("  %s: delivered %b acked %b of %b, entry %0d", board.describe(board.unfinished[b][i]),
                     board.unfinished[b][i].delivered, board.unfinished[b][i].acked, board.unfinished[b][i].expected,
                     board.unfinished[b][i].entry);
        end
        foreach (board.cores[c])
          if (!board.cores[c].idle())
            $display("core %0d: %0d probes to ack, %0d credits to return, outstanding %0d", c,
                     board.cores[c].probes.size(), board.cores[c].credit_due.size(), board.cores[c].outstanding);
        bench_fail($sformatf("traffic did not drain within %0d cycles in test %s", limit, test));
      end
    end
  endtask

  task automatic drain_bank(int bank, int limit);
    int waited;
    waited = 0;
    while (!(l2[bank].idle() && board.bank_settled(bank))) begin
      edges(1);
      waited++;
      if (waited > limit)
        bench_fail($sformatf("bank %0d did not drain within %0d cycles in test %s", bank, limit, test));
    end
  endtask

  task automatic reset_directory(int cycles);
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b0;
    edges(cycles);
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
  endtask

  task automatic wait_dir_ready(int limit);
    int waited;
    waited = 0;
    while (!dir_ready_seen) begin
      edges(1);
      waited++;
      if (waited > limit)
        bench_fail($sformatf("core_dir_ready not high %0d cycles after reset", limit));
    end
  endtask

  // Scan shift with both resets high, as a production test leaves the part. scan_en opens every clock gate,
  // so each register takes whatever reaches it until the resets that follow.
  task automatic scan_shift(int cycles);
    rst_n = 1'b1;
    trst_n = 1'b1;
    scan_en = 1'b1;
    repeat (cycles) begin
      scan_in = CHAINS'(random.next());
      @(posedge clk);
      #(period_ns * 0.2);
    end
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    trst_n = 1'b0;
  endtask

  task automatic start_up(bit scan_first);
    int low_cycles;
    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    foreach (next_req_valid[b]) begin
      next_req_valid[b] = 0;
      next_request[b] = '{op: 2'd0, core: 3'd0, structure: 2'd0, addr: 36'd0, id: 6'd0};
      next_grant_ready[b] = 1;
    end
    foreach (next_ack_valid[c]) begin
      next_ack_valid[c] = 0;
      next_ack_entry[c] = '0;
      next_credit[c] = 0;
    end
    next_fill_valid = 0;
    next_fill_data = '0;
    apply_inputs();
    if (scan_first)
      scan_shift(80);
    edges(12);
    checks_on = 1;
    edges(38);
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    low_cycles = 0;
    edges(4);
    low_cycles = 4;
    x_check = 1;
    while (!dir_ready_seen) begin
      edges(1);
      low_cycles++;
      if (low_cycles > 2000)
        bench_fail("core_dir_ready did not rise after reset");
    end
    if (low_cycles < 256)
      board.error($sformatf("core_dir_ready rose %0d cycles after reset, before a 256-set sweep", low_cycles));
    @(negedge tck);
    trst_n = 1'b1;
    tap_reset();
  endtask

  task automatic finish_test();
    board.final_check();
    foreach (l2[b])
      $display("bank %0d: %0d requests, %0d grants", b, l2[b].accepted_count, l2[b].granted_count);
    $display("rounds: %0d own, %0d back-invalidation, %0d set probe; %0d probes, %0d grants, %0d rounds unfinished at most",
             board.rounds_made[0], board.rounds_made[1], board.rounds_made[2], board.probes_seen, board.grants_seen,
             board.max_rounds_open);
    if (board.errors > 0)
      bench_fail($sformatf("%0d errors, first: %s", board.errors, board.first_error));
    else if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  // JTAG

  task automatic tap_step(bit mode, bit data, output bit out);
    @(negedge tck);
    #1;
    tms = mode;
    tdi = data;
    #8;
    out = tdo;
  endtask

  task automatic tap_reset();
    bit out;
    repeat (5)
      tap_step(1, 0, out);
    tap_step(0, 0, out);
  endtask

  task automatic tap_ir(logic [3:0] code);
    bit out;
    logic [3:0] captured;
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], out);
      captured[i] = out;
    end
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    if (captured !== 4'b0001)
      board.error($sformatf("instruction register captured %b, expected 0001", captured));
  endtask

  task automatic tap_dr(int width, logic [63:0] data, output logic [63:0] result);
    bit out;
    result = '0;
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < width; i++) begin
      tap_step(i == width - 1, data[i], out);
      result[i] = out;
    end
    tap_step(1, 0, out);
    tap_step(0, 0, out);
  endtask

  task automatic check_idcode(string when);
    logic [63:0] result;
    tap_dr(32, '0, result);
    if (result[31:0] !== 32'h1D1C_0A5B)
      board.error($sformatf("IDCODE %h %s, expected 1d1c0a5b", result[31:0], when));
  endtask

  task automatic bist_start_level(bit level);
    logic [63:0] result;
    tap_ir(4'b1000);
    tap_dr(1, 64'(level), result);
  endtask

  task automatic bist_status(output logic [40:0] status);
    logic [63:0] result;
    tap_ir(4'b1001);
    tap_dr(41, '0, result);
    status = result[40:0];
  endtask

  // workload: lines that all cores hold are preloaded, then owned one by one between fill and evict hits

  task automatic preload_full(int bank, logic [35:0] addr);
    for (int c = 0; c < CORES; c++)
      push(bank, OP_FILL, c, c % 3, addr);
  endtask

  function automatic logic [35:0] owned_line(int index);
    return address(16'h1000 + index, index % 200);
  endfunction

  function automatic logic [35:0] pool_line(int index);
    return address(16'h2000 + index, 200 + index % 16);
  endfunction

  task automatic load_mix(int owns, int delay);
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < owns; i++) begin
        int step;
        push(b, OP_OWN, 0, 0, owned_line(i), delay);
        step = i + 3 * b;
        push(b, (step % 2 == 0) ? OP_EVICT : OP_FILL, (step / 32) % CORES, (step / 256) % 3,
             pool_line((step / 2) % 16), delay);
      end
  endtask

  task automatic measure_window(int length);
    window_start = edge_count + 40;
    window_end = window_start + length;
    window_open = 1;
    while (edge_count < window_start)
      edges(1);
    window_start_ns = $realtime;
    while (edge_count < window_end)
      edges(1);
    window_end_ns = $realtime;
    window_open = 0;
  endtask

  task automatic run_load(int delay, int length, int fill);
    int owns;
    owns = length / (2 * (delay > 2 ? delay : 2)) + 40;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < owns; i++)
        preload_full(b, owned_line(i));
      for (int i = 0; i < 16; i++)
        for (int c = 0; c < CORES; c++)
          push(b, OP_FILL, c, (i / 2) % 3, pool_line(i));
    end
    drain(20000);
    fill_mode = fill;
    load_mix(owns, delay);
    measure_window(length);
    foreach (l2[b])
      if (l2[b].queue.size() == 0)
        board.error($sformatf("bank %0d ran out of requests inside the window", b));
    drain(20000);
    fill_mode = FILL_NONE;
    $display("FIGURE window_start_ns %0.3f", window_start_ns);
    $display("FIGURE window_end_ns %0.3f", window_end_ns);
  endtask

  task automatic test_workload();
    real worst;
    run_load(0, 800, FILL_HALF);
    worst = 0.0;
    foreach (l2[b]) begin
      real mean;
      mean = (window_count[b] > 1) ? real'(window_last[b] - window_first[b]) / real'(window_count[b] - 1) : 1.0e9;
      $display("bank %0d: %0d requests in the window, mean interval %0.3f cycles", b, window_count[b], mean);
      if (mean > worst)
        worst = mean;
    end
    $display("FIGURE request_interval_cycles %0.3f", worst);
  endtask

  task automatic test_quarter();
    run_load(8, 800, FILL_EIGHTH);
    foreach (l2[b])
      $display("bank %0d: %0d requests in the window", b, window_count[b]);
  endtask

  task automatic test_idle();
    int probes;
    int grants;
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < 4; i++)
        preload_full(b, owned_line(i));
    drain(2000);
    probes = board.probes_seen;
    grants = board.grants_seen;
    measure_window(500);
    if (board.probes_seen != probes || board.grants_seen != grants)
      board.error("probes or grants in the idle window");
    $display("FIGURE window_start_ns %0.3f", window_start_ns);
    $display("FIGURE window_end_ns %0.3f", window_end_ns);
  endtask

  // lookup latency, own request with empty queues, accepted on either edge parity
  task automatic test_latency();
    int worst;
    worst = 0;
    for (int b = 0; b < BANKS; b++)
      for (int trial = 0; trial < 4; trial++) begin
        logic [35:0] addr;
        longint at;
        addr = address(16'h3000 + trial, 16 * b + trial);
        push(b, OP_FILL, (b + trial) % CORES, trial % 3, addr);
        drain(500);
        edges(8);
        watch_line = line_of(b, addr);
        watch_accept = -1;
        watch_probe = -1;
        at = edge_count + 4;
        at += (at + trial) % 2;
        push_at(b, OP_OWN, 0, 0, addr, at);
        drain(500);
        if (watch_accept < 0 || watch_probe < 0) begin
          board.error($sformatf("no probe seen for own request on bank %0d", b));
        end else begin
          $display("bank %0d: own accepted at edge %0d, probe valid after edge %0d, %0d cycles", b, watch_accept,
                   watch_probe, watch_probe - watch_accept);
          if (watch_probe - watch_accept > worst)
            worst = int'(watch_probe - watch_accept);
        end
      end
    watch_line = '1;
    $display("FIGURE lookup_cycles %0d", worst);
    latency_after_recovery();
  endtask

  // own request behind a recovery of an odd way
  // the replay must take the cleared way from the tag write register, else it recovers again two cycles later
  task automatic latency_after_recovery();
    for (int b = 0; b < BANKS; b++)
      for (int trial = 0; trial < 2; trial++) begin
        logic [35:0] even;
        logic [35:0] odd;
        int set;
        longint at;
        set = 8'h80 + 4 * b + trial;
        even = address(16'h3100, set);
        odd = address(16'h3101, set);
        push(b, OP_FILL, 2, 0, even);
        push(b, OP_FILL, 5, 1, odd);
        drain(500);
        inject(b, 0, 32 + 5 + trial * 20);
        push(b, OP_FILL, 2, 1, even);
        drain(500);
        edges(12);
        watch_line = line_of(b, even);
        watch_accept = -1;
        watch_probe = -1;
        at = edge_count + 4;
        at += (at + trial) % 2;
        push_at(b, OP_OWN, 0, 0, even, at);
        drain(500);
        if (watch_accept < 0 || watch_probe < 0)
          board.error($sformatf("no probe seen for own request after a recovery on bank %0d", b));
        else if (watch_probe - watch_accept > 8)
          board.error($sformatf("own request after a recovery on bank %0d took %0d cycles, expected at most 8", b,
                                watch_probe - watch_accept));
        else
          $display("bank %0d: own request after a recovery, %0d cycles", b, watch_probe - watch_accept);
      end
    watch_line = '1;
  endtask

  task automatic test_random();
    random_traffic = 1;
    fill_mode = FILL_RANDOM;
    for (int phase = 0; phase < 12; phase++) begin
      random_percent = 30 + random.below(70);
      foreach (l2[b]) begin
        l2[b].grant_ready_percent = 50 + random.below(51);
        l2[b].grant_hold = random.chance(20);
      end
      ack_delay(1 + random.below(8), 8 + random.below(9));
      edges(1500);
    end
    foreach (l2[b])
      l2[b].grant_hold = 0;
    random_traffic = 0;
    drain(5000);
    fill_mode = FILL_NONE;
  endtask

  // directed helpers

  task automatic push_at(int bank, logic [1:0] op, int core, int structure, logic [35:0] addr, longint at);
    l2[bank].push(op, 3'(core), 2'(structure), addr, 0, at);
  endtask

  // fills make no probe, so a drain can end with up to a queue of them still to be looked up
  task automatic settle_queues();
    edges(64);
  endtask

  task automatic ack_delay(int low, int high);
    foreach (board.cores[c]) begin
      board.cores[c].ack_delay_min = low;
      board.cores[c].ack_delay_max = high;
    end
  endtask

  // line that the next fill miss into this set evicts, from the model's state
  function automatic bit next_victim(int bank, int set, output logic [35:0] addr);
    idir_bank_model model;
    logic [7:0] eligible;
    int victim;
    model = board.banks[bank];
    eligible = model.way_enable & ~model.pending_ways(set);
    for (int w = 0; w < WAYS; w++)
      if (!model.way_good(set, w))
        eligible[w] = 1'b0;
    victim = model.choose_victim(set, eligible);
    addr = '0;
    if (victim < 0 || !model.tags[set][victim][TAG_VALID])
      return 0;
    addr = {model.tags[set][victim][27:0], 8'(set)};
    return 1;
  endfunction

  function automatic int way_of(int bank, logic [35:0] addr);
    return board.banks[bank].find_hit(int'(addr[7:0]), addr[35:8]);
  endfunction

  task automatic inject(int bank, bit presence, int first, int second = -1);
    logic [27:0] data;
    data = '0;
    data[1:0] = 2'(bank);
    data[2] = presence;
    data[3] = second >= 0;
    data[9:4] = 6'(first);
    data[15:10] = 6'(second >= 0 ? second : 0);
    // writes of requests still in the pipeline would take the flips
    edges(12);
    configure(REG_INJECT, data);
  endtask

  function automatic int rounds_of(logic [1:0] kind, int bank = -1);
    return bank < 0 ? board.rounds_made[kind] : board.bank_rounds[bank][kind];
  endfunction

  // same set: gaps, forwarding, releases against lookups, pending victims

  task automatic same_set_gaps(int bank, int gap, int set);
    logic [35:0] lines [10];
    int first;
    int met;
    first = l2[bank].accepts.size();
    for (int i = 0; i < 10; i++)
      lines[i] = address(16'h4000 + 16 * gap + i, set);
    for (int i = 0; i < 8; i++)
      push(bank, OP_FILL, i, i % 3, lines[i], gap);
    for (int i = 0; i < 6; i++)
      push(bank, OP_FILL, (i + 3) % CORES, (i + 1) % 3, lines[i % 2], gap);
    push(bank, OP_EVICT, 0, 0, lines[0], gap);
    push(bank, OP_EVICT, 1, 1, lines[1], gap);
    push(bank, OP_FILL, 6, 2, lines[8], gap);
    push(bank, OP_FILL, 7, 0, lines[9], gap);
    push(bank, OP_OWN, 0, 0, lines[2], gap);
    push(bank, OP_FILL, 5, 1, lines[2], gap);
    for (int i = 0; i < 10; i++)
      push(bank, OP_OWN, 0, 0, lines[i], gap);
    for (int i = 0; i < 4; i++) begin
      push(bank, OP_FILL, i, 0, lines[2 * i], gap);
      push(bank, OP_FILL, i + 4, 1, lines[2 * i + 1], gap);
    end
    for (int i = 0; i < 8; i++)
      push(bank, OP_OWN, 0, 0, lines[i], gap);
    drain_bank(bank, 3000);
    met = 0;
    for (int i = first + 1; i < l2[bank].accepts.size(); i++)
      if (l2[bank].accepts[i] - l2[bank].accepts[i - 1] == gap)
        met++;
    $display("bank %0d: %0d of %0d same-set requests accepted %0d cycles after the one before", bank, met,
             l2[bank].accepts.size() - first - 1, gap);
    if (met < (l2[bank].accepts.size() - first) / 2)
      board.error($sformatf("bank %0d kept the gap of %0d cycles for only %0d requests", bank, gap, met));
  endtask

  task automatic same_set_release(int bank, int set);
    logic [35:0] first;
    logic [35:0] second;
    first = address(16'h5000, set);
    second = address(16'h5001, set);
    push(bank, OP_FILL, 1, 0, first);
    push(bank, OP_FILL, 1, 1, second);
    drain_bank(bank, 500);
    ack_delay(4, 4);
    for (int offset = 2; offset <= 18; offset++) begin
      push(bank, OP_FILL, 2, 0, first);
      drain_bank(bank, 500);
      push(bank, OP_OWN, 0, 0, first);
      push(bank, OP_FILL, offset % CORES, 2, second, offset);
      push(bank, OP_FILL, 5, 1, first, 1 + offset % 2);
      push(bank, OP_FILL, 6, 0, first, offset);
      drain_bank(bank, 500);
      push(bank, OP_OWN, 0, 0, first);
      push(bank, OP_OWN, 0, 0, second, 2);
      push(bank, OP_FILL, 3, 0, second);
      drain_bank(bank, 500);
    end
    ack_delay(1, 16);
  endtask

  task automatic wait_grant_held(int bank);
    int waited;
    waited = 0;
    while (!grant_waiting[bank]) begin
      edges(1);
      waited++;
      if (waited > 200)
        bench_fail($sformatf("bank %0d got no grant to hold", bank));
    end
  endtask

  task automatic same_set_pending_victim(int bank, int set);
    logic [35:0] lines [10];
    logic [35:0] victim;
    int backs;
    for (int i = 0; i < 10; i++)
      lines[i] = address(16'h6000 + i, set);
    for (int i = 0; i < 8; i++)
      push(bank, OP_FILL, i, 0, lines[i]);
    drain_bank(bank, 500);
    void'(next_victim(bank, set, victim));
    if (victim != lines[0])
      board.error($sformatf("model picks %h as the first victim, expected way 0", victim));

    // the not-recently-used way is pending: the grant of a dummy own holds the grant register
    l2[bank].grant_hold = 1;
    push(bank, OP_FILL, 3, 0, address(16'h6100, set + 1));
    push(bank, OP_OWN, 0, 0, address(16'h6100, set + 1));
    wait_grant_held(bank);
    push(bank, OP_OWN, 0, 0, lines[0]);
    edges(60);
    backs = rounds_of(KIND_BACK_INVALIDATE, bank);
    push(bank, OP_FILL, 4, 1, lines[8]);
    edges(60);
    if (way_of(bank, lines[0]) != 0 || way_of(bank, lines[8]) == 0)
      board.error("fill miss took the pending way");
    if (rounds_of(KIND_BACK_INVALIDATE, bank) != backs + 1) begin
      board.error("fill miss beside a pending way made no back-invalidation");
      for (int w = 0; w < WAYS; w++)
        $display("way %0d: tag %h holders %h pending %b", w, board.banks[bank].tags[set][w],
                 board.banks[bank].holders[set][w], board.banks[bank].pending_ways(set));
    end
    l2[bank].grant_hold = 0;
    drain_bank(bank, 500);

    // every way pending: the fill waits until exactly one grant goes
    for (int i = 0; i < 8; i++)
      if (way_of(bank, lines[i]) < 0)
        push(bank, OP_FILL, 2, 2, lines[i]);
    drain_bank(bank, 500);
    l2[bank].grant_hold = 1;
    push(bank, OP_OWN, 0, 0, address(16'h6100, set + 1));
    wait_grant_held(bank);
    for (int w = 0; w < WAYS; w++)
      push(bank, OP_OWN, 0, 0, {board.banks[bank].tags[set][w][27:0], 8'(set)});
    edges(80);
    push(bank, OP_FILL, 7, 0, lines[9]);
    edges(60);
    if (board.banks[bank].waiting.size() != 1)
      board.error("fill miss into a set with every way pending did not wait");
    if (way_of(bank, lines[9]) >= 0)
      board.error("fill miss into a set with every way pending took a way");
    l2[bank].grant_pulses = 1;
    edges(60);
    if (board.banks[bank].waiting.size() != 0 || way_of(bank, lines[9]) < 0)
      board.error("fill miss did not take the one way released");
    l2[bank].grant_hold = 0;
    drain_bank(bank, 500);
  endtask

  // case 3: same-word forwarding by way, with a corrected error in the partner
  task automatic same_set_forwarding(int bank, int set);
    logic [35:0] low;
    logic [35:0] high;
    int singles;
    low = address(16'h7000, set);
    high = address(16'h7001, set);
    for (int order = 0; order < 2; order++) begin
      push(bank, OP_FILL, 0, 0, low);
      push(bank, OP_FILL, 1, 0, high);
      drain_bank(bank, 500);
      if (way_of(bank, low) / 2 != way_of(bank, high) / 2)
        board.error("forwarding lines are not in one way pair");
      inject(bank, 1, 32 * (way_of(bank, order ? low : high) % 2) + 18);
      push(bank, OP_FILL, 2, 0, order ? high : low);
      drain_bank(bank, 500);
      edges(12);
      push(bank, OP_FILL, 3, 1, order ? low : high);
      push(bank, OP_FILL, 4, 2, order ? high : low, 2);
      push(bank, OP_FILL, 5, 0, order ? low : high, 2);
      push(bank, OP_OWN, 0, 0, low, 2);
      push(bank, OP_OWN, 0, 0, high, 2);
      drain_bank(bank, 500);
    end
  endtask

  task automatic test_same_set();
    fork
      same_set_gaps(0, 2, 8'h40);
      same_set_gaps(1, 3, 8'h41);
      same_set_gaps(2, 4, 8'h42);
      same_set_release(3, 8'h43);
    join
    drain(2000);
    fork
      same_set_pending_victim(0, 8'h60);
      same_set_gaps(1, 4, 8'h71);
      same_set_gaps(2, 2, 8'h72);
      same_set_gaps(3, 3, 8'h73);
    join
    drain(2000);
    same_set_forwarding(1, 8'h70);
    same_set_forwarding(2, 8'h74);
    same_set_fallback(0, 8'hB0);
    same_set_fallback(3, 8'hC0);
    for (int pair = 0; pair < WAY_PAIRS; pair++)
      same_set_partner_after_recovery(pair, 8'h98 + pair);
  endtask

  // Both ways of a pair go bad, and the recovery of the even way writes it back valid (tag 0) through an
  // injection. The odd way's recovery in the next slot forwards only the odd way, so the fill behind it
  // reads the even way from the macro and must take the odd way, which a fill with only that way enabled
  // then back-invalidates.
  task automatic same_set_partner_after_recovery(int pair, int set);
    logic [35:0] even_line;
    logic [35:0] fill_line;
    int backs [BANKS];
    even_line = address(16'h7800 + 16 * pair + 2 * pair, set);
    fill_line = address(16'h7880 + pair, set);
    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < WAYS; w++)
        push(b, OP_FILL, (w + b) % CORES, w % 3, address(16'h7800 + 16 * pair + w, set));
    drain(1000);

    // parity of both ways, then the injection that the even way's recovery will take
    for (int b = 0; b < BANKS; b++) begin
      if (way_of(b, even_line) != 2 * pair)
        board.error($sformatf("bank %0d set %h is not filled in way order", b, set));
      inject(b, 0, TAG_PARITY_LOW, 32 + TAG_PARITY_LOW);
    end
    for (int b = 0; b < BANKS; b++)
      push(b, OP_FILL, (b + 5) % CORES, 1, even_line);
    drain(1000);
    for (int b = 0; b < BANKS; b++)
      inject(b, 0, TAG_VALID, TAG_PARITY_LOW);

    // two recoveries, then the fill
    for (int b = 0; b < BANKS; b++)
      push(b, OP_FILL, (b + 3) % CORES, 2, fill_line);
    drain(1000);
    for (int b = 0; b < BANKS; b++)
      if (way_of(b, fill_line) != 2 * pair + 1 || way_of(b, address(0, set)) != 2 * pair)
        board.error($sformatf("bank %0d: model put the fill in way %0d and line 0 in way %0d, expected %0d and %0d", b,
                              way_of(b, fill_line), way_of(b, address(0, set)), 2 * pair + 1, 2 * pair));

    configure(REG_WAY_ENABLE, 28'(1 << (2 * pair + 1)));
    for (int b = 0; b < BANKS; b++) begin
      backs[b] = rounds_of(KIND_BACK_INVALIDATE, b);
      push(b, OP_FILL, (b + 6) % CORES, 0, address(16'h7890 + pair, set));
    end
    drain(1000);
    for (int b = 0; b < BANKS; b++)
      if (rounds_of(KIND_BACK_INVALIDATE, b) != backs[b] + 1)
        board.error($sformatf("bank %0d: model made no back-invalidation of the fill in the odd way", b));
    configure(REG_WAY_ENABLE, 28'hFF);
  endtask

  // victim fallback to the lowest eligible way
  // only way w is enabled and its use bit is set
  task automatic same_set_fallback(int bank, int base);
    for (int w = 0; w < WAYS; w++) begin
      for (int i = 0; i < WAYS; i++)
        push(bank, OP_FILL, i, i % 3, address(16'h6800 + 16 * w + i, base + w));
      if (w % 2 == 0)
        push(bank, OP_FILL, (w + 3) % CORES, 2, address(16'h6800 + 16 * w + w, base + w));
    end
    drain(2000);
    settle_queues();
    for (int w = 0; w < WAYS; w++) begin
      logic [35:0] victim;
      int backs;
      configure(REG_WAY_ENABLE, 28'(1 << w));
      if (!next_victim(bank, base + w, victim) || way_of(bank, victim) != w)
        board.error($sformatf("model does not fall back to way %0d", w));
      backs = rounds_of(KIND_BACK_INVALIDATE, bank);
      push(bank, OP_FILL, 6, 0, address(16'h6900 + w, base + w));
      drain(1000);
      if (rounds_of(KIND_BACK_INVALIDATE, bank) != backs + 1)
        board.error($sformatf("fill miss with only way %0d eligible made no back-invalidation", w));
    end
    configure(REG_WAY_ENABLE, 28'hFF);
  endtask

  // back-invalidation: evictions of lines with holders, an own request for the evicted line at once,
  // and a fill of it by another core
  task automatic test_back_invalidation();
    int bank;
    int set;
    int backs;
    logic [35:0] victim;
    logic [35:0] line;
    for (int round = 0; round < 48; round++) begin
      bank = round % BANKS;
      set = 8'h30 + (round / 16);
      if (round % 16 < BANKS)
        for (int i = 0; i < 8; i++) begin
          line = address(16'h8000 + i, set);
          push(bank, OP_FILL, (i + round) % CORES, i % 3, line);
          push(bank, OP_FILL, (i + round + 3) % CORES, (i + 1) % 3, line);
        end
      drain(1000);
      ack_delay(12 + round % 5, 16);
      backs = rounds_of(KIND_BACK_INVALIDATE, bank);
      line = address(16'h8100 + round, set);
      if (!next_victim(bank, set, victim))
        board.error("no valid victim in a full set");
      push(bank, OP_FILL, round % CORES, 0, line);
      push(bank, OP_FILL, (round + 1) % CORES, 1, line, 2);
      push(bank, OP_OWN, 0, 0, victim, 2 + round % 3);
      push(bank, OP_FILL, (round + 5) % CORES, 2, victim, 2);
      push(bank, OP_OWN, 0, 0, line, 2);
      push(bank, OP_FILL, (round + 2) % CORES, 0, line, 2);
      drain(1000);
      if (rounds_of(KIND_BACK_INVALIDATE, bank) < backs + 1)
        board.error($sformatf("fill into a full set %h of bank %0d made no back-invalidation", set, bank));
    end
    ack_delay(1, 16);
  endtask

  // configuration registers, way enables, credits and error injection
  task automatic config_way_enable();
    logic [35:0] line;
    configure(REG_WAY_ENABLE, 28'h0F);
    for (int i = 0; i < 6; i++)
      for (int b = 0; b < BANKS; b++)
        push(b, OP_FILL, i, 0, address(16'h9000 + i, 8'h90));
    drain(1000);
    for (int b = 0; b < BANKS; b++)
      for (int w = 4; w < WAYS; w++)
        if (board.banks[b].tags[8'h90][w][TAG_VALID])
          board.error($sformatf("bank %0d took a line into disabled way %0d", b, w));
    configure(REG_WAY_ENABLE, 28'hF0);
    for (int i = 6; i < 12; i++)
      for (int b = 0; b < BANKS; b++)
        push(b, OP_FILL, i % CORES, 1, address(16'h9000 + i, 8'h90));
    drain(1000);

    // a config packet on another bank is dropped
    push(1, OP_CONFIG, 0, 0, {28'h01, REG_WAY_ENABLE});
    drain(200);
    for (int i = 12; i < 16; i++)
      for (int b = 0; b < BANKS; b++)
        push(b, OP_FILL, i % CORES, 2, address(16'h9000 + i, 8'h90));
    drain(1000);
    configure(REG_WAY_ENABLE, 28'hFF);

    // disabled ways still hit
    configure(REG_WAY_ENABLE, 28'h03);
    for (int i = 6; i < 16; i++)
      for (int b = 0; b < BANKS; b++)
        push(b, OP_OWN, 0, 0, address(16'h9000 + i, 8'h90));
    drain(1000);
    configure(REG_WAY_ENABLE, 28'hFF);
  endtask

  task automatic config_credits();
    for (int c = 0; c < CORES; c++) begin
      configure(REG_CREDITS + c, 28'(1 + c % 4));
      board.cores[c].most_outstanding = 0;
      board.cores[c].credit_lag_max = 10;
    end
    ack_delay(8, 16);
    for (int i = 0; i < 32; i++) begin
      for (int c = 0; c < CORES; c++)
        push(i % BANKS, OP_FILL, c, c % 3, address(16'hA200 + i, 8'hA6));
      push(i % BANKS, OP_OWN, 0, 0, address(16'hA200 + i, 8'hA6));
    end
    drain(4000);
    for (int c = 0; c < CORES; c++) begin
      if (board.cores[c].most_outstanding != 1 + c % 4)
        board.error($sformatf("core %0d held at most %0d probes with %0d credits", c, board.cores[c].most_outstanding,
                              1 + c % 4));
      configure(REG_CREDITS + c, 28'd32);
      board.cores[c].credit_lag_max = 3;
    end
    ack_delay(1, 16);

    // an index that names no register changes nothing
    configure(8'h05, 28'h0);
    configure(8'h18, 28'h1);
    for (int limit = 1; limit <= 3; limit++) begin
      configure(REG_CREDITS + 3, 28'(limit));
      board.cores[3].most_outstanding = 0;
      board.cores[3].credit_lag_max = 12;
      for (int i = 0; i < 24; i++) begin
        push(i % BANKS, OP_FILL, 3, i % 3, address(16'hA000 + i, 8'hA0 + limit));
        push(i % BANKS, OP_OWN, 0, 0, address(16'hA000 + i, 8'hA0 + limit));
      end
      drain(3000);
      if (board.cores[3].most_outstanding != limit)
        board.error($sformatf("core 3 held at most %0d probes with %0d credits", board.cores[3].most_outstanding,
                              limit));
    end
    configure(REG_CREDITS + 3, 28'd32);
    board.cores[3].credit_lag_max = 3;
    board.cores[3].most_outstanding = 0;
    ack_delay(16, 16);
    for (int i = 0; i < 48; i++) begin
      push(i % BANKS, OP_FILL, 3, 0, address(16'hA100 + i, 8'hA8));
      push(i % BANKS, OP_OWN, 0, 0, address(16'hA100 + i, 8'hA8));
    end
    drain(3000);
    ack_delay(1, 16);
    if (board.cores[3].most_outstanding < 4)
      board.error($sformatf("core 3 held at most %0d probes with 32 credits", board.cores[3].most_outstanding));
  endtask

  // an injected error, then the request that shows it
  task automatic config_error(int bank, int set, bit presence, int bit_a, int bit_b, logic [1:0] probe_op,
                              bit partner);
    logic [35:0] line;
    logic [35:0] other;
    int way;
    line = address(16'hB000 + set, set);
    other = address(16'hB100 + set, set);
    push(bank, OP_FILL, 1, 0, line);
    push(bank, OP_FILL, 2, 1, line);
    push(bank, OP_FILL, 6, 2, other);
    drain(500);
    way = way_of(bank, line);
    if (way / 2 != way_of(bank, other) / 2)
      board.error("error lines are not in one way pair");
    inject(bank, presence, 32 * (way % 2) + bit_a, bit_b < 0 ? -1 : 32 * (way % 2) + bit_b);
    push(bank, OP_FILL, 4, 0, partner ? other : line);
    drain(500);

    // a lookup right behind the corrupting write takes the forwarded word, not the macro's
    edges(12);
    push(bank, probe_op, 5, 1, line);
    push(bank, OP_OWN, 0, 0, line, 2);
    push(bank, OP_OWN, 0, 0, other, 2);
    drain(1000);
  endtask

  task automatic test_config();
    int sets;
    config_way_enable();
    config_credits();

    // presence: single corrected, double to every core, in the line's own way and in its partner
    config_error(0, 8'hC0, 1, 3, -1, OP_OWN, 0);
    config_error(1, 8'hC1, 1, 3, 20, OP_OWN, 0);
    config_error(2, 8'hC2, 1, 26, 24, OP_OWN, 1);
    config_error(3, 8'hC3, 1, 7, 31, OP_FILL, 0);
    config_error(0, 8'hC4, 1, 0, 9, OP_FILL, 1);
    config_error(1, 8'hC5, 1, 12, 13, OP_EVICT, 0);
    config_error(2, 8'hC6, 1, 30, 1, OP_FILL, 0);

    // tag: a flipped valid bit, a flipped tag bit, two flips in different halves
    sets = rounds_of(KIND_RECOVER_SET);
    config_error(3, 8'hD0, 0, 28, -1, OP_OWN, 0);
    config_error(0, 8'hD1, 0, 5, -1, OP_OWN, 1);
    config_error(1, 8'hD2, 0, 2, 20, OP_OWN, 0);
    config_error(2, 8'hD3, 0, 29, -1, OP_FILL, 0);
    config_error(3, 8'hD4, 0, 31, -1, OP_EVICT, 1);
    if (rounds_of(KIND_RECOVER_SET) < sets + 5)
      board.error($sformatf("%0d set probes for 5 bad tag ways", rounds_of(KIND_RECOVER_SET) - sets));

    // a fill miss whose victim has an uncorrectable presence word
    for (int i = 0; i < 8; i++)
      push(2, OP_FILL, i, 0, address(16'hB200 + i, 8'hE0));
    drain(500);
    begin
      logic [35:0] victim;
      void'(next_victim(2, 8'hE0, victim));
      inject(2, 1, 32 * (way_of(2, victim) % 2) + 4, 32 * (way_of(2, victim) % 2) + 16);
      push(2, OP_FILL, 0, 0, address(16'hB200 + (way_of(2, victim) ^ 1), 8'hE0));
      drain(500);
      edges(12);
      push(2, OP_FILL, 3, 0, address(16'hB2FF, 8'hE0));
      push(2, OP_OWN, 0, 0, victim, 2);
      drain(1000);
    end

    // second bit below 16 and first above, in both kinds of way
    config_error(0, 8'hC8, 1, 5, 15, OP_OWN, 0);
    config_error(1, 8'hC9, 1, 20, 3, OP_OWN, 0);
    config_error(2, 8'hCA, 1, 14, 8, OP_OWN, 1);
    config_error(3, 8'hCB, 1, 1, 12, OP_OWN, 0);

    // checking off: a flip is used as read, so only a holder bit set by mistake is tried
    configure(REG_ECC_ENABLE, 28'd0);
    config_error(3, 8'hE8, 1, 21, -1, OP_OWN, 0);
    config_error(0, 8'hE9, 0, 29, -1, OP_OWN, 0);
    config_error(0, 8'hEA, 1, 26, 28, OP_OWN, 0);
    config_error(0, 8'hEB, 1, 2, 14, OP_OWN, 0);
    config_error(1, 8'hEC, 1, 25, 30, OP_FILL, 0);
    configure(REG_ECC_ENABLE, 28'd1);
    drain(1000);

    config_presence_positions(0, 8'hF0);
    config_double_hit(0);
    config_bad_pairs(0);
    for (int b = 0; b < BANKS; b++)
      for (int way = 0; way < 2; way++) begin
        config_next_slot(b, 8'h70 + 4 * b + 2 * way, 1, way);
        config_next_slot(b, 8'h71 + 4 * b + 2 * way, 0, way);
      end
  endtask

  function automatic void start_probe_log();
    logged_cores.delete();
    logged_probes.delete();
    probe_logging = 1;
  endfunction

  // probes seen at the core ports since the log started, against one probe of the line to every core whose
  // triple in holders is not zero, with that triple as its struct bits
  function automatic void check_probe_log(string what, logic [37:0] line, logic [23:0] holders);
    logic [7:0] seen;
    probe_logging = 0;
    seen = '0;
    foreach (logged_probes[i]) begin
      int c;
      c = logged_cores[i];
      if (logged_probes[i][37:0] != line || logged_probes[i][45:43] != holders[3*c +: 3] || seen[c])
        board.error($sformatf("%s: core %0d got line %h structs %b, expected line %h with holders %h", what, c,
                              logged_probes[i][37:0], logged_probes[i][45:43], line, holders));
      seen[c] = 1'b1;
    end
    for (int c = 0; c < CORES; c++)
      if (holders[3*c +: 3] != 3'b000 && !seen[c])
        board.error($sformatf("%s: no probe to core %0d, expected line %h with holders %h", what, c, line, holders));
  endfunction

  // An injection taken by a fill miss, and a lookup of the line in the next issue slot that writes the same
  // word. The second lookup must act on the word as written before the flips, and its write must remove them,
  // so a lookup more than 12 cycles later finds the word clean.
  task automatic config_next_slot(int bank, int set, bit presence, int way);
    logic [35:0] line;
    logic [37:0] probe_line;
    logic [23:0] holders;
    int first;
    string what;
    line = address(16'hB600 + set, set);
    probe_line = line_of(bank, line);
    what = $sformatf("bank %0d %s flips in way %0d", bank, presence ? "presence" : "tag", way);
    if (way == 1) begin
      push(bank, OP_FILL, 6, 2, address(16'hB6FF, set));
      drain(500);
    end
    if (presence)
      inject(bank, 1, 32 * way + 3, 32 * way + 20);
    else
      inject(bank, 0, 32 * way + 5);

    // fill miss takes the flips
    // with the queue empty, a request accepted up to 2 cycles after it issues in the next slot
    board.banks[bank].forward_next = 1;
    first = l2[bank].accepts.size();
    start_probe_log();
    push(bank, OP_FILL, 1, 0, line);
    if (presence)
      push(bank, OP_OWN, 0, 0, line, 2 * way);
    else
      push(bank, OP_FILL, 2, 1, line, 2 * way);
    edges(40);
    if (board.banks[bank].forward_next || board.banks[bank].held)
      board.error($sformatf("%s: model did not take the injection on the fill miss", what));
    if (l2[bank].accepts.size() != first + 2 || l2[bank].accepts[$] - l2[bank].accepts[first] > 2)
      board.error($sformatf("%s: %0d requests accepted, the second %0d cycles after the fill", what,
                            l2[bank].accepts.size() - first, l2[bank].accepts[$] - l2[bank].accepts[first]));
    if (way_of(bank, line) != way)
      board.error($sformatf("%s: the fill went to way %0d", what, way_of(bank, line)));
    holders = presence ? holder_bit(3'd1, 2'd0) : 24'd0;
    check_probe_log({what, ", lookup in the next slot"}, probe_line, holders);
    drain(500);

    // the word in the macro is clean again
    edges(12);
    start_probe_log();
    push(bank, OP_OWN, 0, 0, line);
    edges(40);
    holders = presence ? 24'd0 : holder_bit(3'd1, 2'd0) | holder_bit(3'd2, 2'd1);
    check_probe_log({what, ", own request 12 cycles later"}, probe_line, holders);
    drain(500);
  endtask

  // a single flip at every code position of a presence way is corrected
  task automatic config_presence_positions(int bank, int set);
    logic [35:0] line;
    int way;
    line = address(16'hB400, set);
    push(bank, OP_FILL, 1, 0, address(16'hB401, set));
    drain(500);
    for (int position = 0; position < 31; position++) begin
      push(bank, OP_FILL, 2, 1, line);
      push(bank, OP_FILL, 5, 2, line);
      drain(500);
      way = way_of(bank, line);
      inject(bank, 1, 32 * (way % 2) + position);
      push(bank, OP_FILL, position % CORES, position % 3, line);
      drain(500);
      edges(12);
      push(bank, OP_OWN, 0, 0, line);
      drain(1000);
    end
  endtask

  // double hit on every pair of ways
  // two flips in one parity half give way low the tag of way high and leave its parity good
  task automatic config_double_hit(int bank);
    int index;
    index = 0;
    for (int high = 1; high < WAYS; high++)
      for (int low = 0; low < high; low++) begin
        int set;
        logic [27:0] tag;
        set = 8'h20 + index;
        tag = 28'hB800 + 28'(16 * index);
        for (int w = 0; w <= high; w++)
          push(bank, OP_FILL, w, w % 3, {w == low ? tag ^ 28'd3 : w == high ? tag : tag + 28'(8 + w), 8'(set)});
        index++;
      end
    drain(2000);
    settle_queues();
    index = 0;
    for (int high = 1; high < WAYS; high++)
      for (int low = 0; low < high; low++) begin
        int set;
        logic [27:0] tag;
        set = 8'h20 + index;
        tag = 28'hB800 + 28'(16 * index);
        if (way_of(bank, {tag ^ 28'd3, 8'(set)}) != low || way_of(bank, {tag, 8'(set)}) != high)
          board.error($sformatf("double hit lines of set %h are not in ways %0d and %0d", set, low, high));

        // the core of way high gives the line up first, because the own round will probe way low only
        push(bank, OP_EVICT, high, high % 3, {tag, 8'(set)});
        drain(500);
        inject(bank, 0, 32 * (low % 2), 32 * (low % 2) + 1);
        push(bank, OP_FILL, (low + 1) % CORES, 1, {tag ^ 28'd3, 8'(set)});
        drain(500);
        edges(12);
        push(bank, OP_OWN, 0, 0, {tag, 8'(set)});
        drain(1000);
        index++;
      end
  endtask

  // two bad ways in one set, every pair
  // parity bits are flipped with checking off, so no lookup recovers a way before both are bad
  task automatic config_bad_pairs(int bank);
    int index;
    int first;
    logic [35:0] lines [WAYS];
    index = 0;
    for (int high = 1; high < WAYS; high++)
      for (int low = 0; low < high; low++) begin
        for (int w = 0; w < WAYS; w++)
          push(bank, OP_FILL, (w + index) % CORES, w % 3, address(16'hBC00 + 16 * index + w, 8'h50 + index));
        index++;
      end
    drain(3000);
    settle_queues();
    configure(REG_ECC_ENABLE, 28'd0);
    index = 0;
    for (int high = 1; high < WAYS; high++)
      for (int low = 0; low < high; low++) begin
        inject(bank, 0, 32 * (low % 2) + TAG_PARITY_LOW);
        push(bank, OP_FILL, (low + index) % CORES, low % 3, address(16'hBC00 + 16 * index + low, 8'h50 + index));
        drain(500);
        inject(bank, 0, 32 * (high % 2) + TAG_PARITY_HIGH);
        push(bank, OP_FILL, (high + index) % CORES, high % 3, address(16'hBC00 + 16 * index + high, 8'h50 + index));
        drain(500);
        index++;
      end
    edges(12);
    configure(REG_ECC_ENABLE, 28'd1);
    first = board.records.size();
    index = 0;
    for (int high = 1; high < WAYS; high++)
      for (int low = 0; low < high; low++) begin
        for (int w = 0; w < WAYS; w++)
          push(bank, OP_OWN, 0, 0, address(16'hBC00 + 16 * index + w, 8'h50 + index), 2);
        drain(1000);
        index++;
      end

    // the lower way's set probe goes out first
    for (int i = first; i < board.records.size(); i++)
      for (int j = i + 1; j < board.records.size(); j++)
        if (board.records[i].round.kind == KIND_RECOVER_SET && board.records[j].round.kind == KIND_RECOVER_SET
            && board.records[i].round.line == board.records[j].round.line
            && board.records[i].first_probe > board.records[j].first_probe)
          board.error($sformatf("set probes of line %h went out in the wrong order", board.records[i].round.line));
  endtask

  // BIST through the TAP
  task automatic wait_dir_ready_level(bit level, int limit, string what);
    int waited;
    waited = 0;
    while (dir_ready_seen != level) begin
      edges(1);
      waited++;
      if (waited > limit)
        bench_fail($sformatf("core_dir_ready not %0d within %0d cycles %s", level, limit, what));
    end
  endtask

  task automatic check_bist_done(string when);
    logic [40:0] status;
    bist_status(status);
    if (status[40] !== 1'b1)
      board.error($sformatf("BIST done is %b %s", status[40], when));
    if (status[39:0] !== '0)
      board.error($sformatf("BIST fail bits %h %s", status[39:0], when));
  endtask

  task automatic test_bist();
    logic [40:0] status;
    longint fell;
    check_idcode("after reset");
    bist_status(status);
    if (status[40] !== 1'b0)
      board.error($sformatf("BIST done is %b after reset, before any run", status[40]));

    // start under traffic, trst_n alone during the March
    random_traffic = 1;
    random_percent = 50;
    fill_mode = FILL_RANDOM;
    edges(300);
    bist_running = 1;
    bist_start_level(1);
    wait_dir_ready_level(0, 5000, "after BIST start");
    fell = edge_count;
    random_traffic = 0;
    edges(400);
    @(negedge tck);
    trst_n = 1'b0;
    repeat (3) @(negedge tck);
    trst_n = 1'b1;
    repeat (3) tap_step_quiet(1);
    tap_step_quiet(0);
    check_idcode("after trst_n during BIST");
    wait_dir_ready_level(1, 8000, "after the March");
    $display("BIST with trst_n: directory away for %0d cycles", edge_count - fell);
    if (edge_count - fell < 2560 + 256)
      board.error($sformatf("directory back %0d cycles after BIST began, before March and sweep", edge_count - fell));
    check_bist_done("after trst_n during the March");
    bist_running = 0;
    drain(3000);

    // the directory is empty: owns of lines held before see no holders
    random_traffic = 1;
    edges(600);
    random_traffic = 0;
    drain(3000);

    // rst_n alone during the March: no restart from the level still set
    bist_start_level(0);
    bist_running = 1;
    bist_start_level(1);
    wait_dir_ready_level(0, 5000, "after the second BIST start");
    edges(600);
    reset_directory(6);
    bist_running = 0;
    wait_dir_ready_level(1, 2000, "after rst_n during the March");
    edges(3500);
    if (dir_ready_seen != 1 || dir_ready_fell > dir_ready_rose)
      board.error("BIST started again after rst_n");
    bist_status(status);
    if (status[40] !== 1'b0)
      board.error("BIST done still set after rst_n stopped the run");

    // a clean run to the end, with an own request taken in the cycle that closes the ports
    bist_start_level(0);
    bist_running = 1;
    bist_start_aimed(2);
    wait_dir_ready_level(0, 5000, "after the third BIST start");
    wait_dir_ready_level(1, 8000, "after the third March");
    bist_running = 0;
    check_bist_done("after a clean run");
    random_traffic = 1;
    edges(400);
    random_traffic = 0;
    fill_mode = FILL_NONE;
    drain(3000);

    bist_status_steps(3, 0);
    bist_credit_restart(1, 5);
  endtask

  // Status through the TAP in each step of a run. A grant held on one bank keeps an own round in the
  // ownership table, so the run waits in its drain with the ports closed until the hold ends.
  task automatic bist_status_steps(int bank, int other);
    logic [40:0] status;
    logic [63:0] result;
    longint fell;
    int accepted;

    l2[bank].grant_hold = 1;
    push(bank, OP_OWN, 0, 0, address(16'hBA00, 8'hBA));
    push(bank, OP_OWN, 0, 0, address(16'hBA01, 8'hBB));
    wait_grant_held(bank);
    edges(20);
    if (board.settled_directory())
      board.error("no own round waits behind the held grant");

    // drain held by the grant
    bist_start_level(0);
    bist_running = 1;
    bist_start_level(1);
    edges(8);
    accepted = l2[other].accepted_count;
    push(other, OP_FILL, 2, 0, address(16'hBA02, 8'hBC));
    edges(60);
    if (!dir_ready_seen)
      board.error("core_dir_ready fell before the drain ended");
    if (bank_req_ready !== '0)
      board.error($sformatf("bank_req_ready %b after BIST start, while the drain waits", bank_req_ready));
    bist_status(status);
    if (status[40] !== 1'b0)
      board.error($sformatf("BIST done is %b after a start, while the drain waits", status[40]));
    tap_ir(4'b1000);
    tap_dr(1, 64'd1, result);
    if (result[0] !== 1'b1)
      board.error($sformatf("BIST_START captured %b while a run waits, expected 1", result[0]));
    if (l2[other].accepted_count != accepted || !l2[other].presenting)
      board.error($sformatf("bank %0d took a request while BIST held the ports closed", other));
    if (!dir_ready_seen)
      board.error("core_dir_ready fell before the drain ended");

    // tms reset during the March
    l2[bank].grant_hold = 0;
    wait_dir_ready_level(0, 2000, "after the held grant was taken");
    fell = edge_count;
    edges(200);
    bist_status(status);
    if (status[40] !== 1'b0)
      board.error($sformatf("BIST done is %b during the March", status[40]));
    tap_reset();
    tap_ir(4'b1000);
    tap_dr(1, 64'd0, result);
    if (result[0] !== 1'b0)
      board.error($sformatf("BIST_START captured %b after a tms reset, expected 0", result[0]));
    if (dir_ready_seen)
      board.error("core_dir_ready rose during the March");
    wait_dir_ready_level(1, 8000, "after a tms reset during the March");
    if (edge_count - fell < 2560 + 256)
      board.error($sformatf("directory back %0d cycles after BIST began, before March and sweep", edge_count - fell));
    bist_running = 0;
    check_bist_done("after a tms reset during the March");
    drain(3000);
    if (l2[other].accepted_count != accepted + 1)
      board.error($sformatf("bank %0d request held by BIST was not taken after it", other));
  endtask

  // A core on one credit keeps it back until core_dir_ready falls for a BIST run, and then drops it. The
  // count must restart at 0, or the core's next probe never goes out.
  task automatic bist_credit_restart(int bank, int core);
    logic [35:0] addr;
    int received;
    int waited;
    addr = address(16'hB900, 8'hB9);
    configure(REG_CREDITS + core, 28'd1);
    push(bank, OP_FILL, core, 1, addr);
    drain(500);

    // own round ends with the credit still owed
    board.cores[core].credits_held = 1;
    push(bank, OP_OWN, 0, 0, addr);
    waited = 0;
    while (!(l2[bank].idle() && board.settled_directory())) begin
      edges(1);
      waited++;
      if (waited > 500)
        bench_fail("own round with a held credit did not end");
    end
    if (board.cores[core].credit_due.size() != 1)
      board.error($sformatf("core %0d owes %0d credits before BIST, expected 1", core,
                            board.cores[core].credit_due.size()));

    bist_start_level(0);
    bist_running = 1;
    bist_start_level(1);
    wait_dir_ready_level(0, 5000, "with a credit owed");
    board.cores[core].credits_held = 0;
    wait_dir_ready_level(1, 8000, "after the March with a credit owed");
    bist_running = 0;
    check_bist_done("after a run with a credit owed");

    // next probe to the core with no credit returned
    push(bank, OP_FILL, core, 1, addr);
    drain(500);
    received = board.cores[core].received;
    push(bank, OP_OWN, 0, 0, addr);
    edges(40);
    if (board.cores[core].received != received + 1)
      board.error($sformatf("core %0d got %0d probes after BIST dropped its owed credit, expected 1", core,
                            board.cores[core].received - received));
    drain(500);
    configure(REG_CREDITS + core, 28'd32);
  endtask

  // The start level reaches clk through two flops, and the ports close at the third clk edge after the
  // tck edge that leaves Update-DR. The TAP waits in Pause-DR until that edge falls on the bank's late
  // issue phase, so the request is still at the head of an idle queue when the ports are first seen quiet.
  task automatic bist_start_aimed(int bank);
    logic [35:0] line;
    longint edge_ref;
    longint time_ref;
    longint clk_ps;
    longint update_ps;
    longint offset;
    longint close_edge;
    int late_parity;
    real now_ns;
    bit out;

    // issue phase, from the lookup latency of an own request with one holder
    line = address(16'hE100, 8'h21);
    push(bank, OP_FILL, 4, 0, line);
    drain(500);
    edges(8);
    watch_line = line_of(bank, line);
    watch_accept = -1;
    watch_probe = -1;
    push(bank, OP_OWN, 0, 0, line);
    drain(500);
    if (watch_accept < 0 || watch_probe < 0 || watch_probe - watch_accept < 5 || watch_probe - watch_accept > 6)
      bench_fail("no own latency of 5 or 6 cycles to find the issue phase");
    late_parity = int'((watch_accept + (watch_probe - watch_accept == 6 ? 0 : 1)) % 2);
    push(bank, OP_FILL, 4, 0, line);
    drain(500);

    @(posedge clk);
    edge_ref = edge_count;
    now_ns = $realtime;
    time_ref = $rtoi(now_ns * 1000.0 + 0.5);
    @(posedge clk);
    now_ns = $realtime;
    clk_ps = $rtoi(now_ns * 1000.0 + 0.5) - time_ref;

    // shift a 1 into BIST_START and hold in Pause-DR
    tap_ir(4'b1000);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    tap_step(1, 1, out);
    tap_step(0, 0, out);
    close_edge = -1;
    for (int wait_cycles = 0; wait_cycles < 200 && close_edge < 0; wait_cycles++) begin
      @(negedge tck);
      #1;
      now_ns = $realtime;
      update_ps = $rtoi(now_ns * 1000.0 + 0.5) + 49000;
      offset = (update_ps - time_ref) % clk_ps;
      if (offset > 100 && offset < clk_ps - 100) begin
        close_edge = edge_ref + (update_ps - time_ref) / clk_ps + 3;
        if (close_edge % 2 != late_parity)
          close_edge = -1;
      end
      tms = close_edge >= 0;
    end
    if (close_edge < 0)
      bench_fail("no tck edge in 200 cycles closes the ports on the late issue phase");
    watch_line = line_of(bank, line);
    watch_accept = -1;
    watch_probe = -1;
    push_at(bank, OP_OWN, 0, 0, line, close_edge);
    tap_step(1, 0, out);
    tap_step(0, 0, out);

    // the request must have been the last one taken, and issued one cycle late
    while (watch_probe < 0 && edge_count < close_edge + 40)
      edges(1);
    if (watch_accept != close_edge || watch_probe - watch_accept != 6)
      board.error($sformatf("own request at the closing edge %0d was accepted at %0d with its probe after %0d", close_edge,
                            watch_accept, watch_probe));
    foreach (l2[b])
      if (l2[b].accepts.size() > 0 && l2[b].accepts[$] > close_edge)
        board.error($sformatf("bank %0d took a request at edge %0d, after the ports closed", b, l2[b].accepts[$]));
    watch_line = '1;
  endtask

  task automatic tap_step_quiet(bit mode);
    bit out;
    tap_step(mode, 0, out);
  endtask

  // scans that pause and go on shifting, and scans that leave Capture at once
  task automatic tap_pauses();
    bit out;
    logic [3:0] captured;
    logic [31:0] shifted;

    // IDCODE loaded with a pause after two bits
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 1 || i == 3, i == 0, out);
      captured[i] = out;
      if (i == 1) begin
        tap_step(0, 0, out);
        tap_step(0, 0, out);
        tap_step(1, 0, out);
        tap_step(0, 0, out);
      end
    end
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    if (captured !== 4'b0001)
      board.error($sformatf("instruction register captured %b across Pause-IR, expected 0001", captured));

    // IDCODE read with a pause after 16 bits
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 15 || i == 31, 0, out);
      shifted[i] = out;
      if (i == 15) begin
        tap_step(0, 0, out);
        tap_step(0, 0, out);
        tap_step(1, 0, out);
        tap_step(0, 0, out);
      end
    end
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    if (shifted !== 32'h1D1C_0A5B)
      board.error($sformatf("IDCODE %h across Pause-DR, expected 1d1c0a5b", shifted));

    // empty DR and IR scans keep IDCODE selected
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    check_idcode("after empty scans");
  endtask

  // rst_n alone in mid-traffic
  task automatic test_reset_clk();
    longint low_at;
    longint first_accept [BANKS];
    longint fell;
    random_traffic = 1;
    random_percent = 70;
    fill_mode = FILL_RANDOM;
    foreach (l2[b])
      l2[b].grant_ready_percent = 70;
    for (int pass = 0; pass < 2; pass++) begin
      edges(1200);
      garbage_acks = 1;
      low_at = edge_count;
      reset_directory(6 + pass * 10);
      garbage_acks = 0;
      if (dir_ready_fell < low_at || dir_ready_fell > low_at + 6)
        board.error($sformatf("core_dir_ready fell at edge %0d for rst_n low at %0d", dir_ready_fell, low_at));
      fell = dir_ready_fell;
      ack_delay(1, 1);
      random_traffic = 0;
      foreach (l2[b])
        if (!l2[b].presenting)
          push(b, OP_OWN, 0, 0, address(16'hC000 + pass, 8'h11));
      wait_dir_ready_level(1, 2000, "after rst_n");
      if (dir_ready_rose - fell < 256)
        board.error($sformatf("core_dir_ready rose %0d cycles after it fell", dir_ready_rose - fell));
      foreach (first_accept[b])
        first_accept[b] = l2[b].accepts.size() > 0 ? l2[b].accepts[$] : -1;
      edges(2);
      foreach (l2[b])
        if (l2[b].accepts.size() == 0 || l2[b].accepts[$] < dir_ready_rose + 1
            || first_accept[b] > dir_ready_rose + 1 && first_accept[b] != l2[b].accepts[$])
          board.error($sformatf("bank %0d had no request accepted in the first cycle after the sweep", b));
      foreach (l2[b])
        if (l2[b].accepts.size() > 0 && l2[b].accepts[$] > dir_ready_rose + 1 && first_accept[b] <= dir_ready_rose)
          board.error($sformatf("bank %0d first request after the sweep at edge %0d", b, l2[b].accepts[$]));
      edges(40);
      ack_delay(1, 16);
      random_traffic = 1;
    end
    edges(800);
    random_traffic = 0;
    drain(5000);
    fill_mode = FILL_NONE;
    foreach (l2[b]) begin
      $display("bank %0d reissued %0d own requests", b, l2[b].reissued_count);
      if (l2[b].reissued_count == 0)
        board.error($sformatf("bank %0d had no own request in flight at the resets", b));
    end
  endtask

  // trst_n alone in mid-traffic
  task automatic test_reset_tap();
    logic [63:0] result;
    longint rose_before;
    random_traffic = 1;
    random_percent = 60;
    fill_mode = FILL_RANDOM;
    check_idcode("after reset");
    tap_ir(4'b1111);
    tap_dr(16, 64'hA5C3, result);
    if (result[15:0] !== 16'h4B86)
      board.error($sformatf("BYPASS shifted out %h for a5c3", result[15:0]));
    rose_before = dir_ready_rose;

    // reset in the middle of a DR shift
    begin
      bit out;
      tap_ir(4'b1001);
      tap_step(1, 0, out);
      tap_step(0, 0, out);
      tap_step(0, 0, out);
      repeat (7) tap_step(0, 1, out);
    end
    #3.1;
    trst_n = 1'b0;
    repeat (3) @(negedge tck);

    // the controller must ignore tms low at the first two edges after the release
    trst_n = 1'b1;
    tms = 1'b0;
    begin
      bit out;
      tap_step(0, 0, out);
      tap_step(1, 0, out);
      tap_step(0, 0, out);
    end
    check_idcode("after trst_n with tms low at its release");

    // test-logic reset by tms, then a BIST_START load of 0 has no effect
    tap_ir(4'b0001);
    tap_reset();
    check_idcode("after a tms reset");
    tap_pauses();
    bist_start_level(0);
    edges(200);
    random_traffic = 0;
    drain(3000);
    fill_mode = FILL_NONE;
    if (dir_ready_rose != rose_before || !dir_ready_seen)
      board.error("the directory was reset or ran BIST after trst_n");
  endtask

  // ordering: a full ownership table under grant back-pressure, own misses behind back-invalidations,
  // and acks in the cycle of an allocation
  task automatic test_ordering();
    int most;
    int busy;
    int granted;
    logic [35:0] victim;
    logic [35:0] line;

    // table full with grants held by bank 1, while bank 0 waits for entries
    for (int i = 0; i < 44; i++)
      push(1, OP_FILL, i % CORES, i % 3, address(16'hD000 + i, i));
    for (int i = 0; i < 8; i++)
      push(0, OP_FILL, i, 0, address(16'hD100 + i, i));
    drain(2000);
    l2[1].grant_hold = 1;
    for (int i = 0; i < 44; i++)
      push(1, OP_OWN, 0, 0, address(16'hD000 + i, i));
    edges(150);
    granted = l2[0].granted_count;
    for (int i = 0; i < 8; i++)
      push(0, OP_OWN, 0, 0, address(16'hD100 + i, i));
    most = 0;
    for (int wait_cycles = 0; wait_cycles < 150; wait_cycles++) begin
      edges(1);
      busy = 0;
      foreach (board.records[i])
        if (board.records[i].entry >= 0 && !board.records[i].ended())
          busy++;
      if (busy > most)
        most = busy;
    end
    if (most != ENTRIES)
      board.error($sformatf("%0d ownership entries in use at most under grant back-pressure", most));
    if (l2[0].granted_count != granted)
      board.error($sformatf("bank 0 got %0d grants while bank 1 held every entry", l2[0].granted_count - granted));
    l2[1].grant_hold = 0;
    drain(3000);

    // case 1: an own miss behind a back-invalidation of the line, then a fill of the line by another core
    for (int round = 0; round < 8; round++) begin
      int bank;
      int set;
      bank = round % BANKS;
      set = 8'hE0 + round;
      for (int i = 0; i < 8; i++)
        push(bank, OP_FILL, (i + round) % CORES, i % 3, address(16'hD200 + i, set));
      drain(1000);
      ack_delay(14, 16);
      if (!next_victim(bank, set, victim))
        board.error("no victim in a full set");
      line = address(16'hD300 + round, set);
      push(bank, OP_FILL, 7, 0, line);
      push(bank, OP_OWN, 0, 0, victim, 2 + round % 2);
      push(bank, OP_FILL, (round + 6) % CORES, 1, victim, 2);
      push(bank, OP_EVICT, (round + 6) % CORES, 1, victim, 2 + round % 3);
      push(bank, OP_FILL, (round + 3) % CORES, 2, victim, 2);
      push(bank, OP_OWN, 0, 0, victim, 2);
      drain(1000);
      ack_delay(1, 16);
    end

    // acks meeting allocations of the same line
    for (int delay = 1; delay <= 8; delay++) begin
      ack_delay(delay, delay);
      for (int b = 0; b < BANKS; b++) begin
        line = address(16'hD400 + delay, 8'hF0 + b);
        push(b, OP_FILL, 2, 0, line);
        push(b, OP_FILL, 3, 1, line);
        push(b, OP_OWN, 0, 0, line, 2);
        push(b, OP_OWN, 0, 0, line, 2);
        push(b, OP_FILL, 2, 2, line, 2);
        push(b, OP_OWN, 0, 0, line, 2 + b % 2);
        push(b, OP_FILL, 4, 0, line, 2);
        push(b, OP_OWN, 0, 0, line, 1);
      end
      drain(1000);
    end
    ack_delay(1, 16);
    ordering_round_robin();
    ordering_pending_slots(0, 22);
    ordering_pending_slots(1, 31);
    ordering_pending_slots(2, 12);
    ordering_pending_slots(2, -1);
  endtask

  // pending slots 0 to 31 in use at once
  // a held grant keeps every ownership entry, so the own misses of one bank keep their slots
  task automatic ordering_pending_slots(int bank, int slot);
    logic [35:0] lines [ENTRIES];
    foreach (lines[i])
      lines[i] = address(16'hDA00 + i, i);
    l2[bank].grant_hold = 1;
    push(bank, OP_OWN, 0, 0, address(16'hD9FF, 8'h3F));
    wait_grant_held(bank);
    foreach (lines[i])
      push(bank, OP_OWN, 0, 0, lines[i]);
    edges(120);

    push(bank, OP_FILL, 4, 0, address(16'hDB00, 8'h40));
    for (int i = 0; i < 30; i++)
      push(bank, OP_EVICT, i % CORES, 0, address(16'hDC00 + i, 8'h41));
    edges(120);
    if (l2[bank].queue.size() != 0 || l2[bank].presenting)
      board.error($sformatf("bank %0d stopped behind a fill to a line with no own round, %0d requests left", bank,
                            l2[bank].queue.size()));

    // with no slot named, three more own messages wait for an entry and fill the probe buffer
    if (slot >= 0) begin
      push(bank, OP_FILL, 5, 1, lines[slot]);
      for (int i = 0; i < 30; i++)
        push(bank, OP_EVICT, i % CORES, 0, address(16'hDC00 + i, 8'h41));
      edges(120);
      if (l2[bank].queue.size() == 0)
        board.error($sformatf("bank %0d took every request behind a fill to the line of pending slot %0d", bank,
                              slot));
    end else begin
      for (int i = 0; i < 4; i++)
        push(bank, OP_OWN, 0, 0, address(16'hDD00 + i, 8'h42 + i));
      edges(60);
    end
    l2[bank].grant_hold = 0;
    drain(3000);
  endtask

  // round-robin order of four messages in one cycle
  // only core 0 holds the first lines, and its probes keep the allocation order
  task automatic ordering_round_robin();
    for (int last = 0; last < BANKS; last++) begin
      longint at;
      for (int b = 0; b < BANKS; b++) begin
        push(b, OP_FILL, 0, 0, address(16'hD600 + 4 * last + b, 8'hD6));
        push(b, OP_FILL, 1 + b, 0, address(16'hD680 + 4 * last + b, 8'hD6));
      end
      push(last, OP_FILL, 1, 0, address(16'hD700 + last, 8'hD7));
      drain(1000);
      push(last, OP_OWN, 0, 0, address(16'hD700 + last, 8'hD7));
      drain(1000);
      order_banks.delete();
      order_recording = 1;
      at = edge_count + 4;
      for (int b = 0; b < BANKS; b++) begin
        push_at(b, OP_OWN, 0, 0, address(16'hD600 + 4 * last + b, 8'hD6), at);
        push(b, OP_OWN, 0, 0, address(16'hD680 + 4 * last + b, 8'hD6));
      end
      drain(1000);
      order_recording = 0;
      if (order_banks.size() != BANKS)
        board.error($sformatf("core 0 got %0d probes for %0d own requests", order_banks.size(), BANKS));
      else
        for (int i = 0; i < BANKS; i++)
          if (order_banks[i] != (last + 1 + i) % BANKS)
            board.error($sformatf("probe %0d to core 0 from bank %0d after bank %0d won, expected bank %0d", i,
                                  order_banks[i], last, (last + 1 + i) % BANKS));
    end
  endtask

  // own burst
  // Each bank owns 1,920 lines, each held by one core, as fast as its port takes them. Four banks offer more
  // rounds than one release a cycle ends, so the ownership table stays full.
  function automatic logic [35:0] burst_line(int index);
    return address(32'h10000 + index, (index / 8) % 256);
  endfunction

  // empty directory, then the fills, line i of bank b held by core (i + b) mod 8
  task automatic fill_from_empty(string what, bit light, output longint start);
    drain(5000);
    reset_directory(6);
    wait_dir_ready_level(1, 2000, what);
    start = edge_count;
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < (light ? light_lines(b) : BURST_LINES); i++)
        push(b, OP_FILL, (i + b) % CORES, 0, light ? light_line(i) : burst_line(i));
    drain(20000);
    settle_queues();
  endtask

  task automatic own_burst(int percent, longint unsigned burst_seed);
    longint start;
    longint first_own [BANKS];
    $display("own burst at %0d%% grant ready, seed %0d", percent, burst_seed);
    edge_limit = edge_count + 80000;
    fill_from_empty("before the own burst", 0, start);

    // owns, acked 1 to 16 cycles after the probe with the credit
    // the phase draws from its own seed, so that it repeats alone with +grant_percent and +seed
    foreach (l2[b])
      l2[b].random = new(burst_seed * 16 + 64'(b));
    foreach (board.cores[c])
      board.cores[c].random = new(burst_seed * 16 + 64'(BANKS + c));
    ack_delay(1, 16);
    foreach (board.cores[c])
      board.cores[c].credit_lag_max = 0;
    foreach (l2[b]) begin
      l2[b].grant_ready_percent = percent;
      first_own[b] = l2[b].accepts.size();
    end
    board.start_fairness(OWN_GRANT_BOUND);
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < BURST_LINES; i++)
        push(b, OP_OWN, 0, 0, burst_line(i));
    drain(40000);

    board.report_fairness("own burst");
    board.grant_bound = -1;
    foreach (l2[b]) begin
      real mean;
      mean = real'(l2[b].accepts[$] - l2[b].accepts[first_own[b]]) / real'(l2[b].accepts.size() - first_own[b] - 1);
      $display("own burst: bank %0d took its own requests every %0.2f cycles", b, mean);
      if (mean <= 2.0)
        board.error($sformatf("bank %0d was never throttled in the own burst", b));
      l2[b].grant_ready_percent = 100;
    end
    foreach (board.cores[c])
      board.cores[c].credit_lag_max = 3;
    $display("own burst at %0d%% grant ready: %0d cycles", percent, edge_count - start);
  endtask

  task automatic test_own_burst();
    int percent;
    if ($value$plusargs("grant_percent=%d", percent)) begin
      own_burst(percent, seed);
    end else begin
      own_burst(70, 180);
      own_burst(80, 91);
      own_burst(90, 291);
    end
  endtask

  // light bank
  // Banks 0, 1 and 3 own 1,920 lines each as fast as their ports take them, which keeps the release stage
  // busy in every cycle. Bank 2 owns 600 lines with at most one round in the table, so its rounds must not
  // wait for the other banks' traffic to stop. Every line is held by one core.
  function automatic logic [35:0] light_line(int index);
    return address(32'h20000 + index, index % 256);
  endfunction

  function automatic int light_lines(int bank);
    return bank == LIGHT_BANK ? LIGHT_LINES : BURST_LINES;
  endfunction

  task automatic test_light_bank();
    longint start;
    $display("light bank: bank %0d owns one line at a time beside three busy banks", LIGHT_BANK);
    edge_limit = edge_count + 60000;
    fill_from_empty("before the light bank run", 1, start);

    // owns, acked 1 to 12 cycles after the probe, credits up to 4 cycles after the ack
    // The busy banks take one grant every third cycle at most, so their rounds queue behind their own bank's
    // grants. They are held to OWN_GRANT_BOUND other grants of their bank, and their waits are only reported.
    foreach (board.cores[c]) begin
      board.cores[c].random = new(seed * 16 + 64'(BANKS + c));
      board.cores[c].ack_delay_limit = 12;
      board.cores[c].credit_lag_max = 4;
    end
    ack_delay(1, 12);
    l2[LIGHT_BANK].own_limit = 1;
    board.start_fairness(OWN_GRANT_BOUND);
    board.start_waits();
    board.wait_bound[LIGHT_BANK] = LIGHT_GRANT_BOUND;
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < light_lines(b); i++)
        push(b, OP_OWN, 0, 0, light_line(i));
    drain(40000);

    board.report_fairness("light bank");
    board.report_waits("light bank");
    foreach (l2[b])
      if (board.waits_timed[b] != light_lines(b))
        board.error($sformatf("bank %0d: %0d own grants timed, expected %0d", b, board.waits_timed[b], light_lines(b)));
    if (board.waits_contended[LIGHT_BANK] == 0)
      board.error($sformatf("bank %0d got no grant while the other banks had own rounds waiting", LIGHT_BANK));
    board.grant_bound = -1;
    board.timing_waits = 0;
    l2[LIGHT_BANK].own_limit = 64;
    foreach (board.cores[c]) begin
      board.cores[c].ack_delay_limit = 16;
      board.cores[c].credit_lag_max = 3;
    end
    ack_delay(1, 16);
    $display("light bank: %0d cycles", edge_count - start);
  endtask

  // rst_n after a failed BIST run
  // The macro model sticks one cell of each instance that +stuck_macro lists, so March C- fails on those
  // macros. The run lists one macro in every bank, because a partition that drops its fail bits is seen only
  // when one of its own macros fails.
  function automatic bit stuck_fail_bits(string names, output logic [39:0] mask);
    string name;
    int first;
    int bank;
    int macro;
    mask = '0;
    first = 0;
    for (int last = 0; last <= names.len(); last++)
      if (last == names.len() || names[last] == ",") begin
        name = names.substr(first, last - 1);
        first = last + 1;
        if ($sscanf(name, "u_bank%d.u_tag%d", bank, macro) == 2 && bank < BANKS && macro < WAY_PAIRS)
          mask[8 * bank + macro] = 1'b1;
        else if ($sscanf(name, "u_bank%d.u_presence%d", bank, macro) == 2 && bank < BANKS && macro < WAY_PAIRS)
          mask[8 * bank + 4 + macro] = 1'b1;
        else
          return 0;
      end
    return 1;
  endfunction

  // BIST_STATUS captured at the given rising edge of tck after the reset reaches the clk logic.
  // The TAP waits in Run-Test/Idle with BIST_STATUS loaded. rst_n falls just after a falling edge of tck, so
  // the clk logic resets at least 5 ns before the next rising edge, which is edge 1.
  task automatic capture_after_reset(int edge_index, output logic [40:0] status);
    bit out;
    for (int step = -3; step < edge_index; step++) begin
      @(negedge tck);
      if (step == 0)
        fork
          reset_directory(6);
        join_none
      #1;
      tms = step == edge_index - 3;
      tdi = 1'b0;
      #8;
    end
    for (int i = 0; i < 41; i++) begin
      tap_step(i == 40, 0, out);
      status[i] = out;
    end
    tap_step(1, 0, out);
    tap_step(0, 0, out);
  endtask

  task automatic test_bist_reset();
    string names;
    logic [39:0] expected;
    logic [40:0] run_status;
    logic [40:0] status;
    if (!$value$plusargs("stuck_macro=%s", names) || !stuck_fail_bits(names, expected)) begin
      board.error("BIST status after rst_n needs +stuck_macro, a list of u_bank<b>.u_tag<m> or u_bank<b>.u_presence<m>");
      return;
    end

    for (int edge_index = 1; edge_index <= 4; edge_index++) begin
      bist_start_level(0);
      bist_running = 1;
      bist_start_level(1);
      wait_dir_ready_level(0, 5000, "after a BIST start");
      wait_dir_ready_level(1, 8000, "after the March");
      bist_running = 0;
      bist_status(run_status);
      if (run_status[40] !== 1'b1 || run_status[39:0] !== expected)
        board.error($sformatf("BIST with %s stuck read done %b fail %h, expected done 1 fail %h", names, run_status[40],
                              run_status[39:0], expected));

      capture_after_reset(edge_index, status);
      $display("rst_n after a failed BIST run: capture at tck edge %0d reads done %b fail %h", edge_index, status[40],
               status[39:0]);
      if (status[40] === 1'b1 && status[39:0] !== run_status[39:0])
        board.error($sformatf("BIST_STATUS at tck edge %0d after rst_n reads done 1 with fail %h, the run set %h",
                              edge_index, status[39:0], run_status[39:0]));
      wait_dir_ready_level(1, 2000, "after rst_n");
    end
  endtask

  initial begin : main
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random = new(seed * 31 + 5);
    board = new(seed);
    foreach (l2[b])
      l2[b] = new(b, seed);
    trace = $test$plusargs("trace");
    foreach (board.banks[b])
      board.banks[b].verbose = trace;
    edge_limit = 120000;
    fill_mode = FILL_NONE;
    random_traffic = 0;
    random_percent = 0;
    garbage_acks = 0;
    $display("test %s seed %0d period %0.3f ns", test, seed, period_ns);
    // the TAP reset run starts from a scan shift
    start_up(test == "reset_tap");
    case (test)
      "workload": test_workload();
      "quarter": test_quarter();
      "idle": test_idle();
      "latency": test_latency();
      "random": test_random();
      "same_set": test_same_set();
      "back_invalidation": test_back_invalidation();
      "config": test_config();
      "bist": test_bist();
      "reset_clk": begin
        test_reset_clk();
        test_bist_reset();
      end
      "bist_reset": test_bist_reset();
      "reset_tap": test_reset_tap();
      "ordering": begin
        test_ordering();
        test_own_burst();
        test_light_bank();
      end
      "own_burst": test_own_burst();
      "light_bank": test_light_bank();
      default: bench_fail($sformatf("unknown test %s", test));
    endcase
    drain(5000);
    finish_test();
  end

endmodule
