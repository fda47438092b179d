package idir_model_pkg;

  import idir_pkg::*;

  typedef struct {
    logic [1:0]  op;
    logic [2:0]  core;
    logic [1:0]  structure;
    logic [35:0] addr;
    logic [5:0]  id;
  } request_t;

  // one probe round as the partition sends it to the top
  typedef struct {
    int          bank;
    logic [1:0]  kind;
    logic [37:0] line;
    logic [23:0] holders;
    logic [5:0]  id;
  } round_t;

  typedef struct {
    int          set;
    int          way;
    bit          hit;
    logic [27:0] tag;
    logic [5:0]  id;
  } slot_t;

  function automatic logic [23:0] holder_bit(logic [2:0] core, logic [1:0] structure);
    int s;
    s = (structure == 2'd3) ? 2 : int'(structure);
    return 24'd1 << (3 * int'(core) + s);
  endfunction

  function automatic logic [31:0] tag_way(logic [27:0] tag, bit valid, bit used);
    logic [31:0] way;
    way = {2'b00, used, valid, tag};
    way[TAG_PARITY_LOW] = ^{tag[13:0], valid};
    way[TAG_PARITY_HIGH] = ^{tag[27:14], used};
    return way;
  endfunction

  function automatic bit tag_parity_good(logic [31:0] way);
    return ((^{way[13:0], way[TAG_VALID]}) == way[TAG_PARITY_LOW])
        && ((^{way[27:14], way[TAG_USE]}) == way[TAG_PARITY_HIGH]);
  endfunction

  // Directory state of one partition. Presence ways are kept as the holders last encoded and
  // the bits flipped since, because the probe-pending bit is advisory and not predicted.
  class idir_bank_model;

    int bank;
    logic [31:0] tags [SETS][WAYS];
    logic [23:0] holders [SETS][WAYS];
    logic [31:0] flips [SETS][WAYS];
    slot_t slots [$];
    request_t waiting [$];
    round_t rounds [$];

    logic [7:0] way_enable;
    bit ecc_enable;
    bit inject_armed;
    bit inject_presence;
    logic [63:0] inject_mask;

    // The bench sets forward_next when the lookup after the one that takes the injection issues in the
    // next slot. That lookup takes the written word without the flips, so they are held back here and land
    // only if it does not write the same word itself.
    bit forward_next;
    bit held;
    bit held_presence;
    int held_set;
    int held_pair;
    logic [63:0] held_mask;
    bit held_written;

    bit verbose;

    function new(int bank);
      this.bank = bank;
      way_enable = 8'hFF;
      ecc_enable = 1;
      clear();
    endfunction

    function void clear();
      foreach (tags[s, w]) begin
        tags[s][w] = '0;
        holders[s][w] = '0;
        flips[s][w] = '0;
      end
      slots.delete();
      waiting.delete();
      inject_armed = 0;
      forward_next = 0;
      held = 0;
    endfunction

    function void reset_registers();
      way_enable = 8'hFF;
      ecc_enable = 1;
    endfunction

    function void arm_injection(bit presence, bit double_flip, int first, int second);
      inject_armed = 1;
      inject_presence = presence;
      inject_mask = 64'd1 << first;
      if (double_flip)
        inject_mask = inject_mask | (64'd1 << second);
    endfunction

    // presence status: 0 clean, 1 corrected, 2 uncorrectable
    function int presence_status(int set, int way);
      int count;
      if (!ecc_enable)
        return 0;
      count = $countones(flips[set][way][30:0]);
      return (count == 0) ? 0 : (count == 1) ? 1 : 2;
    endfunction

    function logic [23:0] presence_read(int set, int way);
      if (!ecc_enable)
        return holders[set][way] ^ flips[set][way][23:0];
      if (presence_status(set, way) == 2)
        return '1;
      return holders[set][way];
    endfunction

    function int first_bad_way(int set);
      for (int w = 0; w < WAYS; w++)
        if (!tag_parity_good(tags[set][w]))
          return w;
      return -1;
    endfunction

    function bit way_good(int set, int way);
      return !ecc_enable || tag_parity_good(tags[set][way]);
    endfunction

    function void flip_tag_pair(int set, int pair, logic [63:0] mask);
      logic [63:0] word;
      word = {tags[set][2*pair+1], tags[set][2*pair]} ^ mask;
      tags[set][2*pair] = word[31:0];
      tags[set][2*pair+1] = word[63:32];
    endfunction

    function void flip_presence_pair(int set, int pair, logic [63:0] mask);
      logic [63:0] word;
      word = {flips[set][2*pair+1], flips[set][2*pair]} ^ mask;
      flips[set][2*pair] = word[31:0];
      flips[set][2*pair+1] = word[63:32];
    endfunction

    function bit hold_flips(int set, int pair);
      if (!forward_next)
        return 0;
      held = 1;
      held_presence = inject_presence;
      held_set = set;
      held_pair = pair;
      held_mask = inject_mask;
      held_written = 0;
      forward_next = 0;
      inject_armed = 0;
      return 1;
    endfunction

    function void land_flips();
      if (!held)
        return;
      if (verbose)
        $display("model bank %0d: held flips %h land in word %0d of set %h", bank, held_mask, held_pair, held_set);
      if (held_presence)
        flip_presence_pair(held_set, held_pair, held_mask);
      else
        flip_tag_pair(held_set, held_pair, held_mask);
      held = 0;
    endfunction

    function void mark_written(bit presence, int set, int pair);
      if (held && held_presence == presence && held_set == set && held_pair == pair)
        held_written = 1;
    endfunction

    function void write_tag_pair(int set, int pair);
      mark_written(0, set, pair);
      if (!(inject_armed && !inject_presence))
        return;
      if (hold_flips(set, pair))
        return;
      flip_tag_pair(set, pair, inject_mask);
      inject_armed = 0;
    endfunction

    function void write_presence(int set, int way, logic [23:0] value);
      int pair;
      pair = way / 2;
      holders[set][way] = value;
      flips[set][way] = '0;
      mark_written(1, set, pair);
      if (!(inject_armed && inject_presence))
        return;
      if (hold_flips(set, pair))
        return;
      if (verbose)
        $display("model bank %0d: presence word %0d of set %h written with flips %h", bank, pair, set, inject_mask);
      flip_presence_pair(set, pair, inject_mask);
      inject_armed = 0;
    endfunction

    function void set_use(int set, int way, bit used);
      if (tags[set][way][TAG_USE] != used) begin
        tags[set][way][TAG_USE] = used;
        tags[set][way][TAG_PARITY_HIGH] = !tags[set][way][TAG_PARITY_HIGH];
      end
    endfunction

    function logic [7:0] pending_ways(int set);
      logic [7:0] mask;
      mask = '0;
      foreach (slots[i])
        if (slots[i].hit && slots[i].set == set)
          mask[slots[i].way] = 1'b1;
      return mask;
    endfunction

    function bit pending_miss(int set, logic [27:0] tag);
      foreach (slots[i])
        if (!slots[i].hit && slots[i].set == set && slots[i].tag == tag)
          return 1;
      return 0;
    endfunction

    function bit own_in_progress(int set);
      foreach (slots[i])
        if (slots[i].set == set)
          return 1;
      return 0;
    endfunction

    function int find_hit(int set, logic [27:0] tag);
      for (int w = 0; w < WAYS; w++)
        if (tags[set][w][TAG_VALID] && tags[set][w][27:0] == tag && way_good(set, w))
          return w;
      return -1;
    endfunction

    function bit present(logic [35:0] addr);
      return find_hit(int'(addr[7:0]), addr[35:8]) >= 0;
    endfunction

    function void emit(logic [1:0] kind, logic [35:0] addr, logic [23:0] probe_holders, logic [5:0] id);
      round_t round;
      round.bank = bank;
      round.kind = kind;
      round.line = {addr, 2'(bank)};
      round.holders = probe_holders;
      round.id = id;
      rounds.push_back(round);
    endfunction

    function void recover(int set, int way);
      logic [23:0] found;
      found = presence_read(set, way);
      if (found != '0)
        emit(KIND_RECOVER_SET, {28'd0, 8'(set)}, found, '0);
      tags[set][way] = '0;
      write_tag_pair(set, way / 2);
      write_presence(set, way, '0);
    endfunction

    function int choose_victim(int set, logic [7:0] eligible);
      for (int w = 0; w < WAYS; w++)
        if (eligible[w] && !tags[set][w][TAG_VALID])
          return w;
      for (int w = 0; w < WAYS; w++)
        if (eligible[w] && !tags[set][w][TAG_USE])
          return w;
      for (int w = 0; w < WAYS; w++)
        if (eligible[w])
          return w;
      return -1;
    endfunction

    // flips held back from the last lookup are not seen by this one if it is on the same set, and are
    // gone if it writes the same word
    function bit lookup(request_t request);
      bit done;
      bit forwarded;
      forwarded = held && held_set == int'(request.addr[7:0]);
      if (!forwarded)
        land_flips();
      held_written = 0;
      done = serve(request);
      if (forwarded && held_written) begin
        if (verbose)
          $display("model bank %0d: held flips %h written over in set %h", bank, held_mask, held_set);
        held = 0;
      end else if (forwarded) begin
        land_flips();
      end
      return done;
    endfunction

    // One lookup of the head request. Returns 0 when the request has to wait at the head.
    function bit serve(request_t request);
      int set;
      int way;
      int victim;
      logic [27:0] tag;
      logic [23:0] found;
      logic [7:0] eligible;

      set = int'(request.addr[7:0]);
      tag = request.addr[35:8];
      if (verbose)
        $display("%0.3f ns model bank %0d: op %0d core %0d struct %0d addr %h id %0d", $realtime, bank, request.op,
                 request.core, request.structure, request.addr, request.id);

      // recovery of bad ways first, lowest way each time
      while (ecc_enable && first_bad_way(set) >= 0)
        recover(set, first_bad_way(set));

      way = find_hit(set, tag);
      case (request.op)
        OP_FILL: begin
          eligible = pending_ways(set);
          if (way >= 0 && eligible[way])
            return 0;
          if (way >= 0) begin
            if (presence_status(set, way) == 2) begin
              emit(KIND_BACK_INVALIDATE, request.addr, '1, '0);
              write_presence(set, way, holder_bit(request.core, request.structure));
            end else begin
              write_presence(set, way, presence_read(set, way) | holder_bit(request.core, request.structure));
            end
            set_use(set, way, 1);
            set_use(set, way ^ 1, 0);
            write_tag_pair(set, way / 2);
          end else begin
            if (pending_miss(set, tag))
              return 0;
            eligible = way_enable & ~pending_ways(set);
            for (int w = 0; w < WAYS; w++)
              if (!way_good(set, w))
                eligible[w] = 1'b0;
            victim = choose_victim(set, eligible);
            if (victim < 0)
              return 0;
            if (tags[set][victim][TAG_VALID]) begin
              found = presence_read(set, victim);
              if (found != '0)
                emit(KIND_BACK_INVALIDATE, {tags[set][victim][27:0], 8'(set)}, found, '0);
            end
            tags[set][victim] = tag_way(tag, 1, 1);
            set_use(set, victim ^ 1, 0);
            write_tag_pair(set, victim / 2);
            write_presence(set, victim, holder_bit(request.core, request.structure));
          end
        end
        OP_EVICT: begin
          if (way >= 0) begin
            if (presence_status(set, way) == 2) begin
              emit(KIND_BACK_INVALIDATE, request.addr, '1, '0);
              write_presence(set, way, '0);
            end else begin
              write_presence(set, way, presence_read(set, way) & ~holder_bit(request.core, request.structure));
            end
          end
        end
        OP_OWN: begin
          slot_t slot;
          slot.set = set;
          slot.tag = tag;
          slot.id = request.id;
          slot.hit = way >= 0;
          slot.way = way;
          if (way >= 0) begin
            emit(KIND_OWN, request.addr, presence_read(set, way), request.id);
            write_presence(set, way, '0);
          end else begin
            emit(KIND_OWN, request.addr, '0, request.id);
          end
          slots.push_back(slot);
        end
        default: ;
      endcase
      return 1;
    endfunction

    function void advance();
      while (waiting.size() > 0) begin
        if (!lookup(waiting[0]))
          return;
        void'(waiting.pop_front());
      end
    endfunction

    function void accept(request_t request);
      if (request.op == OP_CONFIG)
        return;
      waiting.push_back(request);
      advance();
    endfunction

    // the grant of an own request frees its slot
    function bit release_own(logic [5:0] id);
      foreach (slots[i])
        if (slots[i].id == id) begin
          slots.delete(i);
          advance();
          return 1;
        end
      return 0;
    endfunction

  endclass

endpackage
