package idir_core_pkg;

  typedef struct {
    logic [37:0] line;
    logic [1:0]  structure;
    int          bank;
    logic [5:0]  id;
  } deferred_t;

  typedef struct {
    logic [4:0] entry;
    longint     ack_edge;
    int         round;
  } held_probe_t;

  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // One core's instruction side as the directory sees it: the lines it holds, the probes it still
  // has to acknowledge and the credits it still has to return.
  class core_model;
    int core;
    random_source random;

    logic [2:0] held [logic [37:0]];
    deferred_t deferred [$];
    held_probe_t probes [$];
    bit ack_taken [longint];
    longint credit_due [$];

    int credit_limit;
    int outstanding;
    int ack_delay_min;
    int ack_delay_max;
    int ack_delay_limit;
    int credit_lag_max;
    bit credits_held;
    bit paused;

    int received;
    int acked;
    int most_outstanding;
    string failure;

    function new(int core, longint unsigned seed);
      this.core = core;
      random = new(seed + 64'(core) * 7919);
      credit_limit = 32;
      outstanding = 0;
      ack_delay_min = 1;
      ack_delay_max = 16;
      ack_delay_limit = 16;
      credit_lag_max = 3;
      credits_held = 0;
      paused = 0;
      received = 0;
      acked = 0;
      most_outstanding = 0;
      failure = "";
    endfunction

    function bit holds(logic [37:0] line);
      if (!held.exists(line))
        return 0;
      return held[line] != 3'b000;
    endfunction

    function void take(logic [37:0] line, logic [1:0] structure);
      int s;
      s = (structure == 2'd3) ? 2 : int'(structure);
      if (held.exists(line))
        held[line] = held[line] | (3'b001 << s);
      else
        held[line] = 3'b001 << s;
    endfunction

    function void drop(logic [37:0] line, logic [1:0] structure);
      int s;
      s = (structure == 2'd3) ? 2 : int'(structure);
      if (held.exists(line)) begin
        held[line] = held[line] & ~(3'b001 << s);
        if (held[line] == 3'b000)
          held.delete(line);
      end

      // an eviction also gives up a fetch whose data the bank still holds back
      for (int i = deferred.size() - 1; i >= 0; i--)
        if (deferred[i].line == line && (deferred[i].structure == 2'd3 ? 2 : int'(deferred[i].structure)) == s)
          deferred.delete(i);
    endfunction

    function void defer(logic [37:0] line, logic [1:0] structure, int bank, logic [5:0] id);
      deferred_t item;
      item.line = line;
      item.structure = structure;
      item.bank = bank;
      item.id = id;
      deferred.push_back(item);
    endfunction

    // the bank returns the data of waiting fetches once the own request is granted
    function void granted(int bank, logic [5:0] id);
      for (int i = deferred.size() - 1; i >= 0; i--)
        if (deferred[i].bank == bank && deferred[i].id == id) begin
          take(deferred[i].line, deferred[i].structure);
          deferred.delete(i);
        end
    endfunction

    function void invalidate(logic [37:0] line, bit whole_set);
      logic [37:0] key;
      logic [37:0] doomed [$];
      if (whole_set) begin
        if (held.first(key))
          do
            if (key[9:0] == line[9:0])
              doomed.push_back(key);
          while (held.next(key));
        foreach (doomed[i])
          held.delete(doomed[i]);
      end else if (held.exists(line)) begin
        held.delete(line);
      end
      for (int i = deferred.size() - 1; i >= 0; i--)
        if (whole_set ? deferred[i].line[9:0] == line[9:0] : deferred[i].line == line)
          deferred.delete(i);
    endfunction

    // core_dir_ready fell
    function void lose_directory();
      held.delete();
      deferred.delete();
      probes.delete();
      ack_taken.delete();
      credit_due.delete();
      outstanding = 0;
    endfunction

    function longint choose_ack_edge(longint edge_number);
      longint wanted;
      wanted = edge_number + longint'(random.range(ack_delay_min, ack_delay_max));
      for (longint at = wanted; at <= edge_number + longint'(ack_delay_limit); at++)
        if (!ack_taken.exists(at))
          return at;
      for (longint at = wanted - 1; at > edge_number; at--)
        if (!ack_taken.exists(at))
          return at;
      return -1;
    endfunction

    // probe valid on the port in the cycle before this edge
    function void receive(logic [45:0] data, longint edge_number, int round);
      held_probe_t probe;
      outstanding++;
      received++;
      if (outstanding > most_outstanding)
        most_outstanding = outstanding;
      if (outstanding > credit_limit)
        failure = $sformatf("core %0d holds %0d probes with %0d credits", core, outstanding, credit_limit);
      invalidate(data[37:0], data[45:43] == 3'b000);
      probe.entry = data[42:38];
      probe.round = round;
      probe.ack_edge = choose_ack_edge(edge_number);
      if (probe.ack_edge < 0)
        failure = $sformatf("core %0d found no ack slot within %0d cycles", core, ack_delay_limit);
      ack_taken[probe.ack_edge] = 1;
      probes.push_back(probe);
    endfunction

    // inputs for one edge; the caller tells which probe was acknowledged
    function void drive(longint edge_number, output bit ack_valid, output logic [4:0] ack_entry, output int ack_round,
                        output bit credit);
      ack_valid = 0;
      ack_entry = '0;
      ack_round = -1;
      credit = 0;
      if (paused)
        return;
      foreach (probes[i])
        if (probes[i].ack_edge == edge_number) begin
          ack_valid = 1;
          ack_entry = probes[i].entry;
          ack_round = probes[i].round;
          credit_due.push_back(edge_number + longint'(random.range(0, credit_lag_max)));
          probes.delete(i);
          acked++;
          break;
        end
      if (ack_taken.exists(edge_number))
        ack_taken.delete(edge_number);
      if (!credits_held && credit_due.size() > 0 && credit_due[0] <= edge_number) begin
        void'(credit_due.pop_front());
        credit = 1;
        outstanding--;
      end
    endfunction

    function bit idle();
      return probes.size() == 0 && credit_due.size() == 0;
    endfunction

  endclass

endpackage
