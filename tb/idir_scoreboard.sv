package idir_scoreboard_pkg;

  import idir_pkg::*;
  import idir_model_pkg::*;
  import idir_core_pkg::*;

  class round_record;
    round_t round;
    int index;
    logic [7:0] expected;
    logic [7:0] delivered;
    logic [7:0] acked;
    int entry;
    bit granted;
    longint first_probe;
    longint last_ack;
    longint accepted;
    longint granted_at;
    longint ready;
    int passed;
    round_record previous;

    function bit acks_in();
      return acked == expected;
    endfunction

    function bit ended();
      return acks_in() && (round.kind != KIND_OWN || granted);
    endfunction

    // edge at which the last ack was taken, or the request for a round without probes
    function longint acks_edge();
      return expected == '0 ? accepted : last_ack + 1;
    endfunction

    // cycle of the last ack at the core port, or of acceptance for a round without probes
    function longint acks_cycle();
      return expected == '0 ? accepted : last_ack;
    endfunction

    function longint grant_wait();
      return granted_at - acks_cycle();
    endfunction

    function longint end_edge();
      if (!ended())
        return -1;
      return round.kind == KIND_OWN ? granted_at : acks_edge();
    endfunction

    // a set probe stands for every line of its bank and set
    function bit same_line(round_record other);
      if (round.kind == KIND_RECOVER_SET || other.round.kind == KIND_RECOVER_SET)
        return round.line[9:0] == other.round.line[9:0];
      return round.line == other.round.line;
    endfunction
  endclass

  // Matches what the directory does at its ports against the reference model and the core models.
  class scoreboard;
    idir_bank_model banks [BANKS];
    core_model cores [CORES];

    round_record records [$];
    round_record unfinished [BANKS][$];
    round_record waiting_cores [BANKS][CORES][$];
    round_record owns [BANKS][logic [5:0]];
    round_record owner [ENTRIES];

    int errors;
    string first_error;
    longint edge_now;
    int probes_seen;
    int grants_seen;
    int rounds_made [3];
    int bank_rounds [BANKS][3];
    int max_rounds_open;

    // own grant fairness
    int grant_bound;
    round_record set_last [BANKS][int];
    round_record contenders [BANKS][$];
    int fair_checked;
    int fair_over;
    round_record most_passed;
    round_record longest_wait;

    // own grant waits in cycles, bounded per bank, or only reported with a bound of -1
    bit timing_waits;
    int wait_bound [BANKS];
    int waits_timed [BANKS];
    int waits_over [BANKS];
    int waits_contended [BANKS];
    round_record worst_wait [BANKS];

    function new(longint unsigned seed);
      for (int b = 0; b < BANKS; b++)
        banks[b] = new(b);
      for (int c = 0; c < CORES; c++)
        cores[c] = new(c, seed);
      errors = 0;
      first_error = "";
      probes_seen = 0;
      grants_seen = 0;
      max_rounds_open = 0;
      grant_bound = -1;
      timing_waits = 0;
    endfunction

    function void error(string text);
      $display("ERROR at %0.3f ns, edge %0d: %s", $realtime, edge_now, text);
      if (errors == 0)
        first_error = text;
      errors++;
    endfunction

    function string describe(round_record record);
      string kinds [3] = '{"own", "back-invalidation", "set probe"};
      return $sformatf("%s round of bank %0d line %h holders %h", kinds[record.round.kind], record.round.bank,
                       record.round.line, record.round.holders);
    endfunction

    // rounds the model made since the last call
    function void collect();
      int opened;
      for (int b = 0; b < BANKS; b++)
        while (banks[b].rounds.size() > 0) begin
          round_record record;
          record = new();
          record.round = banks[b].rounds.pop_front();
          record.index = records.size();
          record.expected = '0;
          for (int c = 0; c < CORES; c++)
            record.expected[c] = record.round.holders[3*c +: 3] != 3'b000;
          record.delivered = '0;
          record.acked = '0;
          record.entry = -1;
          record.granted = 0;
          record.first_probe = -1;
          record.last_ack = -1;
          record.accepted = edge_now;
          record.granted_at = -1;
          record.ready = -1;
          record.passed = 0;
          record.previous = set_last[b].exists(int'(record.round.line[9:2])) ? set_last[b][int'(record.round.line[9:2])] : null;
          set_last[b][int'(record.round.line[9:2])] = record;
          records.push_back(record);
          unfinished[b].push_back(record);
          for (int c = 0; c < CORES; c++)
            if (record.expected[c])
              waiting_cores[b][c].push_back(record);
          if (record.round.kind == KIND_OWN) begin
            if (owns[b].exists(record.round.id))
              error($sformatf("bench reused id %0d of bank %0d", record.round.id, b));
            owns[b][record.round.id] = record;
            if (grant_bound >= 0)
              contenders[b].push_back(record);
          end
          rounds_made[record.round.kind]++;
          bank_rounds[b][record.round.kind]++;
        end
      opened = 0;
      for (int b = 0; b < BANKS; b++) begin
        while (unfinished[b].size() > 0 && unfinished[b][0].ended())
          void'(unfinished[b].pop_front());
        opened += unfinished[b].size();
      end
      if (opened > max_rounds_open)
        max_rounds_open = opened;
    endfunction

    function void accept(int bank, request_t request);
      banks[bank].accept(request);
      collect();
    endfunction

    function void configure(logic [7:0] index, logic [27:0] data);
      case (index)
        REG_WAY_ENABLE:
          foreach (banks[b])
            banks[b].way_enable = data[7:0];
        REG_ECC_ENABLE:
          foreach (banks[b])
            banks[b].ecc_enable = data[0];
        REG_INJECT:
          banks[data[1:0]].arm_injection(data[2], data[3], int'(data[9:4]), int'(data[15:10]));
        default:
          if (index >= REG_CREDITS && index < REG_CREDITS + 8)
            cores[index - REG_CREDITS].credit_limit = int'(data[5:0]);
      endcase
    endfunction

    // a probe valid on core port c, taken by the core at this edge; returns the round it belongs to
    function int probe(int core, logic [45:0] data);
      round_record record;
      int bank;
      logic [2:0] structs;
      bank = int'(data[1:0]);
      probes_seen++;
      if (waiting_cores[bank][core].size() == 0) begin
        error($sformatf("core %0d got probe %h (line %h structs %b entry %0d) that no round explains", core, data,
                        data[37:0], data[45:43], data[42:38]));
        return -1;
      end
      record = waiting_cores[bank][core].pop_front();
      structs = (record.round.kind == KIND_RECOVER_SET) ? 3'b000 : record.round.holders[3*core +: 3];
      if (data[37:0] != record.round.line || data[45:43] != structs)
        error($sformatf("core %0d got line %h structs %b, expected %s, so line %h structs %b", core, data[37:0],
                        data[45:43], describe(record), record.round.line, structs));
      if (record.entry < 0) begin
        record.entry = int'(data[42:38]);
        record.first_probe = edge_now;
        if (owner[record.entry] != null && !owner[record.entry].acks_in())
          error($sformatf("entry %0d given to %s while %s still waits for acks", record.entry, describe(record),
                          describe(owner[record.entry])));
        owner[record.entry] = record;
      end else if (record.entry != int'(data[42:38])) begin
        error($sformatf("core %0d got entry %0d for %s, other cores got %0d", core, data[42:38], describe(record),
                        record.entry));
      end
      record.delivered[core] = 1'b1;
      return record.index;
    endfunction

    function void ack(int core, int index);
      if (index < 0 || index >= records.size())
        return;
      records[index].acked[core] = 1'b1;
      records[index].last_ack = edge_now;
    endfunction

    // a grant that the directory issued at the last edge
    function void grant(int bank, logic [5:0] id);
      round_record record;
      grants_seen++;
      if (!owns[bank].exists(id)) begin
        error($sformatf("bank %0d got grant id %0d with no own request waiting for it", bank, id));
        return;
      end
      record = owns[bank][id];
      if (!record.acks_in())
        error($sformatf("grant id %0d before every ack of %s (acked %b of %b)", id, describe(record), record.acked,
                        record.expected));
      foreach (unfinished[bank][i]) begin
        if (unfinished[bank][i] == record)
          break;
        if (unfinished[bank][i].same_line(record)) begin
          if (!unfinished[bank][i].acks_in())
            error($sformatf("grant id %0d of %s while earlier %s waits for acks %b of %b", id, describe(record),
                            describe(unfinished[bank][i]), unfinished[bank][i].acked, unfinished[bank][i].expected));
          if (unfinished[bank][i].round.kind == KIND_OWN && !unfinished[bank][i].granted)
            error($sformatf("grant id %0d of %s ahead of earlier own id %0d on the line", id, describe(record),
                            unfinished[bank][i].round.id));
        end
      end
      foreach (cores[c])
        if (cores[c].holds(record.round.line))
          error($sformatf("grant id %0d of %s while core %0d holds the line", id, describe(record), c));
      record.granted_at = edge_now;
      if (grant_bound >= 0)
        count_grant(bank, record);
      if (timing_waits)
        time_grant(bank, record);
      record.granted = 1;
      owns[bank].delete(id);
      if (!banks[bank].release_own(id))
        error($sformatf("model has no own round for grant id %0d of bank %0d", id, bank));
      collect();
    endfunction

    // A round is ready once its last ack is taken and the previous round of its bank and set has ended.
    // Every own grant of the bank after that, until its own, counts against it.
    function void update_ready(int bank);
      foreach (contenders[bank][i]) begin
        round_record record;
        record = contenders[bank][i];
        if (record.ready < 0 && record.acks_in() && (record.previous == null || record.previous.ended())) begin
          record.ready = record.acks_edge();
          if (record.previous != null && record.previous.end_edge() > record.ready)
            record.ready = record.previous.end_edge();
        end
      end
    endfunction

    function void count_grant(int bank, round_record record);
      longint wait_cycles;
      update_ready(bank);
      for (int i = contenders[bank].size() - 1; i >= 0; i--) begin
        if (contenders[bank][i] == record)
          contenders[bank].delete(i);
        else if (contenders[bank][i].ready >= 0 && contenders[bank][i].ready < edge_now)
          contenders[bank][i].passed++;
      end
      if (record.ready < 0)
        return;
      fair_checked++;
      wait_cycles = edge_now - record.ready;
      if (most_passed == null || record.passed > most_passed.passed)
        most_passed = record;
      if (longest_wait == null || record.granted_at - record.ready > longest_wait.granted_at - longest_wait.ready)
        longest_wait = record;
      if (record.passed > grant_bound) begin
        fair_over++;
        error($sformatf("grant id %0d of %s (entry %0d) came %0d cycles after it was ready, behind %0d other own grants of its bank (at most %0d)",
                        record.round.id, describe(record), record.entry, wait_cycles, record.passed, grant_bound));
      end
    endfunction

    function void start_fairness(int bound);
      grant_bound = bound;
      fair_checked = 0;
      fair_over = 0;
      most_passed = null;
      longest_wait = null;
      foreach (contenders[b])
        contenders[b].delete();
    endfunction

    function void report_fairness(string what);
      if (grant_bound < 0)
        return;
      $display("%s: %0d own rounds checked, %0d behind more than %0d other own grants of their bank", what, fair_checked,
               fair_over, grant_bound);
      if (most_passed != null)
        $display("%s: most other grants %0d, id %0d of %s (entry %0d), ready at edge %0d, granted %0d cycles later", what,
                 most_passed.passed, most_passed.round.id, describe(most_passed), most_passed.entry, most_passed.ready,
                 most_passed.granted_at - most_passed.ready);
      if (longest_wait != null)
        $display("%s: longest wait %0d cycles after ready, id %0d of %s (entry %0d), behind %0d other own grants", what,
                 longest_wait.granted_at - longest_wait.ready, longest_wait.round.id, describe(longest_wait),
                 longest_wait.entry, longest_wait.passed);
    endfunction

    function void start_waits();
      timing_waits = 1;
      foreach (wait_bound[b]) begin
        wait_bound[b] = -1;
        waits_timed[b] = 0;
        waits_over[b] = 0;
        waits_contended[b] = 0;
        worst_wait[b] = null;
      end
    endfunction

    // A grant counts as contended while another bank still has own rounds waiting for their grants.
    function void time_grant(int bank, round_record record);
      string from;
      waits_timed[bank]++;
      foreach (owns[b])
        if (b != bank && owns[b].size() > 0) begin
          waits_contended[bank]++;
          break;
        end
      if (worst_wait[bank] == null || record.grant_wait() > worst_wait[bank].grant_wait())
        worst_wait[bank] = record;
      if (wait_bound[bank] >= 0 && record.grant_wait() > wait_bound[bank]) begin
        from = record.expected == '0 ? "acceptance" : "last ack";
        waits_over[bank]++;
        error($sformatf("grant id %0d of %s (entry %0d) came %0d cycles after its %s at edge %0d (at most %0d)",
                        record.round.id, describe(record), record.entry, record.grant_wait(), from,
                        record.acks_cycle(), wait_bound[bank]));
      end
    endfunction

    function void report_waits(string what);
      if (!timing_waits)
        return;
      foreach (worst_wait[b]) begin
        string bound;
        bound = wait_bound[b] < 0 ? "not bounded" : $sformatf("%0d over %0d cycles", waits_over[b], wait_bound[b]);
        $display("%s: bank %0d, %0d own rounds (%0d contended), %s", what, b, waits_timed[b], waits_contended[b], bound);
        if (worst_wait[b] != null)
          $display("%s: bank %0d worst wait %0d cycles, id %0d line %h (entry %0d), last ack at edge %0d, grant at edge %0d",
                   what, b, worst_wait[b].grant_wait(), worst_wait[b].round.id, worst_wait[b].round.line,
                   worst_wait[b].entry, worst_wait[b].acks_cycle(), worst_wait[b].granted_at);
      end
    endfunction

    // the directory was reset or ran BIST and forgot everything
    function void forget();
      records.delete();
      foreach (unfinished[b])
        unfinished[b].delete();
      foreach (waiting_cores[b, c])
        waiting_cores[b][c].delete();
      foreach (owns[b])
        owns[b].delete();
      foreach (set_last[b])
        set_last[b].delete();
      foreach (contenders[b])
        contenders[b].delete();
      foreach (owner[e])
        owner[e] = null;
      foreach (banks[b]) begin
        banks[b].clear();
        banks[b].rounds.delete();
      end
      foreach (cores[c])
        cores[c].lose_directory();
    endfunction

    function void prune();
      foreach (unfinished[b])
        while (unfinished[b].size() > 0 && unfinished[b][0].ended())
          void'(unfinished[b].pop_front());
    endfunction

    function bit bank_settled(int bank);
      prune();
      return banks[bank].waiting.size() == 0 && unfinished[bank].size() == 0 && owns[bank].size() == 0;
    endfunction

    // every round ended and every request looked up; the cores may still owe credits
    function bit settled_directory();
      prune();
      foreach (banks[b])
        if (banks[b].waiting.size() > 0 || unfinished[b].size() > 0 || owns[b].size() > 0)
          return 0;
      return 1;
    endfunction

    function bit settled();
      prune();
      foreach (banks[b])
        if (banks[b].waiting.size() > 0 || unfinished[b].size() > 0 || owns[b].size() > 0)
          return 0;
      foreach (cores[c])
        if (!cores[c].idle())
          return 0;
      return 1;
    endfunction

    function void final_check();
      collect();
      foreach (banks[b]) begin
        if (banks[b].waiting.size() > 0)
          error($sformatf("bank %0d still has %0d requests the model could not look up", b, banks[b].waiting.size()));
        foreach (unfinished[b][i])
          if (!unfinished[b][i].ended())
            error($sformatf("%s never ended (delivered %b acked %b of %b, granted %0d)", describe(unfinished[b][i]),
                            unfinished[b][i].delivered, unfinished[b][i].acked, unfinished[b][i].expected, unfinished[b][i].granted));
      end
      foreach (cores[c])
        if (cores[c].failure != "")
          error(cores[c].failure);
    endfunction

  endclass

endpackage
