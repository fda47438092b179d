package idir_l2_pkg;

  import idir_pkg::*;
  import idir_model_pkg::*;
  import idir_core_pkg::*;

  typedef struct {
    request_t request;
    int       delay;
    longint   at;
  } queued_t;

  typedef struct {
    request_t request;
    longint   accepted;
  } own_t;

  // One L2 bank: presents requests under valid/ready, takes grants and reissues its own requests
  // after the directory loses them.
  class l2_bank_model;
    int bank;
    random_source random;

    queued_t queue [$];
    bit presenting;
    request_t current;
    longint ready_at;
    longint last_accept;

    own_t owns [logic [5:0]];
    logic [5:0] reissue [$];
    int next_id;

    int grant_ready_percent;
    int own_limit;
    bit grant_hold;
    int grant_pulses;

    longint accepts [$];
    int accepted_count;
    int granted_count;
    int reissued_count;

    function new(int bank, longint unsigned seed);
      this.bank = bank;
      random = new(seed + 64'(bank) * 104729 + 17);
      presenting = 0;
      ready_at = 0;
      last_accept = 0;
      next_id = 0;
      grant_ready_percent = 100;
      own_limit = 64;
      grant_hold = 0;
      grant_pulses = 0;
      accepted_count = 0;
      granted_count = 0;
      reissued_count = 0;
    endfunction

    function void push(logic [1:0] op, logic [2:0] core, logic [1:0] structure, logic [35:0] addr, int delay,
                       longint at = 0);
      queued_t item;
      item.request.op = op;
      item.request.core = core;
      item.request.structure = structure;
      item.request.addr = addr;
      item.request.id = '0;
      item.delay = delay;
      item.at = at;
      queue.push_back(item);
    endfunction

    function bit free_id(output logic [5:0] id);
      for (int i = 0; i < 64; i++) begin
        id = 6'((next_id + i) % 64);
        if (!owns.exists(id)) begin
          next_id = (int'(id) + 1) % 64;
          return 1;
        end
      end
      return 0;
    endfunction

    function bit own_waiting(logic [35:0] addr, output logic [5:0] id);
      longint latest;
      bit found;
      found = 0;
      latest = -2;
      id = '0;
      foreach (owns[key])
        if (owns[key].request.addr == addr && owns[key].accepted > latest) begin
          id = key;
          latest = owns[key].accepted;
          found = 1;
        end
      return found;
    endfunction

    function bit own_in_set(logic [7:0] set);
      foreach (owns[key])
        if (owns[key].request.addr[7:0] == set)
          return 1;
      return presenting && current.op == OP_OWN && current.addr[7:0] == set;
    endfunction

    // choose what to present in the next cycle
    function void present(longint edge_number, bit dir_ready);
      logic [5:0] id;
      if (presenting)
        return;
      if (dir_ready && reissue.size() > 0) begin
        current = owns[reissue[0]].request;
        void'(reissue.pop_front());
        presenting = 1;
        return;
      end
      if (queue.size() == 0)
        return;
      if (edge_number < last_accept + longint'(queue[0].delay) || edge_number < queue[0].at)
        return;

      // own requests not yet granted
      if (queue[0].request.op == OP_OWN && owns.size() >= own_limit)
        return;

      current = queue[0].request;
      if (current.op == OP_OWN) begin
        if (!free_id(id))
          return;
        current.id = id;
        owns[id].request = current;
        owns[id].accepted = -1;
      end
      void'(queue.pop_front());
      presenting = 1;
    endfunction

    function void accepted(longint edge_number);
      presenting = 0;
      last_accept = edge_number;
      accepts.push_back(edge_number);
      accepted_count++;
      if (current.op == OP_OWN)
        owns[current.id].accepted = edge_number;
    endfunction

    function bit grant_ready();
      if (grant_pulses > 0)
        return 1;
      if (grant_hold)
        return 0;
      return random.chance(grant_ready_percent);
    endfunction

    function void grant_taken(logic [5:0] id);
      owns.delete(id);
      granted_count++;
      if (grant_pulses > 0)
        grant_pulses--;
    endfunction

    // bank_dir_ready fell: every own request not yet granted goes again later, in order
    function void lose_directory();
      logic [5:0] ids [$];
      reissue.delete();
      foreach (owns[key])
        if (owns[key].accepted >= 0 && !(presenting && current.op == OP_OWN && current.id == key))
          ids.push_back(key);
      ids.sort() with (owns[item].accepted);
      foreach (ids[i]) begin
        owns[ids[i]].accepted = -1;
        reissue.push_back(ids[i]);
        reissued_count++;
      end
    endfunction

    function bit idle();
      return !presenting && queue.size() == 0 && owns.size() == 0 && reissue.size() == 0;
    endfunction

  endclass

endpackage
