module idir_tag_lookup
  import idir_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,

  input  logic [WAYS-1:0]              cfg_way_enable,
  input  logic                         cfg_ecc_enable,

  // queue head, held until it is popped
  input  logic                         issue,
  input  logic [1:0]                   head_op,
  input  logic [CORE_BITS-1:0]         head_core,
  input  logic [1:0]                   head_struct,
  input  logic [ADDR_BITS-1:0]         head_addr,
  input  logic [REQ_ID_BITS-1:0]       head_id,
  output logic                         pop,

  // pending table, searched at issue
  input  logic [WAYS-1:0]              pending_ways,
  input  logic                         pending_line,
  input  logic [SLOT_BITS-1:0]         pending_slot,
  output logic                         own_lookup,
  output logic                         allocate,
  output logic                         allocate_hit,
  output logic [WAY_BITS-1:0]          allocate_way,

  // tag macros
  input  logic [WAY_PAIRS*64-1:0]      tag_read_data,
  output logic                         tag_write,
  output logic [WAY_PAIRS-1:0]         tag_write_select,
  output logic [SET_BITS-1:0]          tag_write_set,
  output logic [63:0]                  tag_write_data,

  // presence macros
  output logic [WAY_PAIRS-1:0]         presence_read,

  // lookup result after edge 2
  output logic                         result_valid,
  output logic                         result_recover,
  output logic [1:0]                   result_op,
  output logic                         result_hit,
  output logic                         result_presence,
  output logic [WAY_BITS-1:0]          result_way,
  output logic [ADDR_BITS-1:0]         result_addr,
  output logic [CORE_BITS-1:0]         result_core,
  output logic [1:0]                   result_struct,
  output logic [REQ_ID_BITS-1:0]       result_id,
  output logic [SLOT_BITS-1:0]         result_slot,
  output logic                         result_pending,
  output logic                         result_victim_valid,
  output logic [TAG_BITS-1:0]          result_victim_tag,

  output logic                         busy
);

  logic                    valid_clk;
  logic                    issue_clk;
  logic                    compare_valid;
  logic [WAYS-1:0]         forward_ways;
  logic [WAYS-1:0]         enabled_ways;

  logic [31:0]             way_word [WAYS];
  logic [WAYS-1:0]         way_valid;
  logic [WAYS-1:0]         way_use;
  logic [WAYS-1:0]         way_bad;
  logic [WAYS-1:0]         way_match;

  logic                    is_fill;
  logic                    is_evict;
  logic                    is_own;

  logic [WAYS-1:0]         bad_first;
  logic [WAYS-1:0]         hit_first;
  logic [WAYS-1:0]         eligible;
  logic [WAYS-1:0]         invalid_first;
  logic [WAYS-1:0]         unused_first;
  logic [WAYS-1:0]         eligible_first;
  logic [WAYS-1:0]         victim;
  logic [WAYS-1:0]         touched;
  logic [WAY_PAIRS-1:0]    touched_pair;
  logic                    any_bad;
  logic                    hit;
  logic                    any_eligible;
  logic                    hit_pending;
  logic                    wait_replay;
  logic                    action;
  logic [WAY_BITS-1:0]     hit_way;
  logic [WAY_BITS-1:0]     touched_way;
  logic [63:0]             touched_word;

  logic                    result_clk;
  logic                    result_tag_write;
  logic [63:0]             result_word;

  logic                    write_enable;
  logic                    write_address_clk;
  logic                    write_even_clk;
  logic                    write_odd_clk;
  logic [1:0]              write_pair;
  logic [31:0]             write_even;
  logic [31:0]             write_odd;
  logic [31:0]             old_touched;
  logic [31:0]             old_partner;
  logic [31:0]             new_touched;
  logic [31:0]             new_partner;
  logic [TAG_BITS-1:0]     new_tag;
  logic [WAYS-1:0]         changed_ways;
  logic                    older_same_set;

  assign is_fill = head_op == OP_FILL;
  assign is_evict = head_op == OP_EVICT;
  assign is_own = head_op == OP_OWN;

  // stage valid bits, clocked while a lookup is in flight so that they can clear
  idir_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (!reset_n || issue || busy),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  // compare stage valid, forwarding select and way enables, set at issue
  always_ff @(posedge valid_clk) begin
    if (!reset_n)
      compare_valid <= 1'b0;
    else
      compare_valid <= issue;
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++)
      changed_ways[w] = (w / 2 == int'(result_way[2:1])) && (!result_recover || (w % 2 == int'(result_way[0])));
  end

  assign older_same_set = result_valid && result_tag_write && result_addr[SET_BITS-1:0] == head_addr[SET_BITS-1:0];

  idir_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    forward_ways <= changed_ways & {WAYS{older_same_set}};
    enabled_ways <= cfg_way_enable;
  end

  // way words, with the older lookup's changed ways taken from its write register
  // a bad way is left in the match, because any bad way turns the lookup into a recovery
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_word[w] = forward_ways[w] ? tag_write_data[32 * (w % 2) +: 32] : tag_read_data[32 * w +: 32];
      way_valid[w] = way_word[w][TAG_VALID];
      way_use[w] = way_word[w][TAG_USE];
      way_bad[w] = cfg_ecc_enable && ((^{way_word[w][13:0], way_word[w][TAG_VALID], way_word[w][TAG_PARITY_LOW]})
                                   || (^{way_word[w][27:14], way_word[w][TAG_USE], way_word[w][TAG_PARITY_HIGH]}));
      way_match[w] = way_valid[w] && way_word[w][TAG_BITS-1:0] == head_addr[ADDR_BITS-1:SET_BITS];
    end
  end

  // lowest bad way, lowest hit, victim
  assign eligible = enabled_ways & ~pending_ways;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      bad_first[w] = way_bad[w];
      hit_first[w] = way_match[w];
      invalid_first[w] = eligible[w] && !way_valid[w];
      unused_first[w] = eligible[w] && !way_use[w];
      eligible_first[w] = eligible[w];
      for (int lower = 0; lower < WAYS; lower++) begin
        if (lower < w) begin
          bad_first[w] = bad_first[w] && !way_bad[lower];
          hit_first[w] = hit_first[w] && !way_match[lower];
          invalid_first[w] = invalid_first[w] && !(eligible[lower] && !way_valid[lower]);
          unused_first[w] = unused_first[w] && !(eligible[lower] && !way_use[lower]);
          eligible_first[w] = eligible_first[w] && !eligible[lower];
        end
      end
    end
  end

  assign any_bad = |way_bad;
  assign hit = |way_match;
  assign any_eligible = |eligible;

  always_comb begin
    if (|invalid_first)
      victim = invalid_first;
    else if (|unused_first)
      victim = unused_first;
    else
      victim = eligible_first;
  end

  always_comb begin
    if (any_bad)
      touched = bad_first;
    else if (hit)
      touched = hit_first;
    else if (is_fill)
      touched = victim;
    else
      touched = '0;
  end

  always_comb begin
    for (int m = 0; m < WAY_PAIRS; m++)
      touched_pair[m] = touched[2 * m] || touched[2 * m + 1];
  end

  assign presence_read = touched_pair & {WAY_PAIRS{compare_valid}};

  always_comb begin
    hit_way = '0;
    touched_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_way = hit_way | ({WAY_BITS{hit_first[w]}} & WAY_BITS'(w));
      touched_way = touched_way | ({WAY_BITS{touched[w]}} & WAY_BITS'(w));
    end
  end

  always_comb begin
    touched_word = '0;
    for (int m = 0; m < WAY_PAIRS; m++) begin
      if (touched_pair[m])
        touched_word = {way_word[2 * m + 1], way_word[2 * m]};
    end
  end

  // replay and pop
  assign hit_pending = |(hit_first & pending_ways);
  assign wait_replay = !any_bad && is_fill && (pending_line || (hit ? hit_pending : !any_eligible));
  assign pop = compare_valid && !any_bad && !wait_replay;
  assign action = compare_valid && !wait_replay && (any_bad || is_fill || is_own || (is_evict && hit));

  assign own_lookup = compare_valid && is_own;
  assign allocate = own_lookup && !any_bad;
  assign allocate_hit = hit;
  assign allocate_way = hit_way;

  // result registers, edge 2
  idir_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (compare_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!reset_n)
      result_valid <= 1'b0;
    else
      result_valid <= action;
  end

  always_ff @(posedge result_clk) begin
    result_recover <= any_bad;
    result_op <= head_op;
    result_hit <= hit;
    result_presence <= any_bad || hit || is_fill;
    result_tag_write <= any_bad || is_fill;
    result_way <= touched_way;
    result_addr <= head_addr;
    result_core <= head_core;
    result_struct <= head_struct;
    result_id <= head_id;
    result_slot <= pending_slot;
    result_pending <= !any_bad && (|(touched & pending_ways) || (is_own && hit));
    result_word <= touched_word;
  end

  // tag write register, edge 3
  assign old_touched = result_way[0] ? result_word[63:32] : result_word[31:0];
  assign old_partner = result_way[0] ? result_word[31:0] : result_word[63:32];
  assign new_tag = result_addr[ADDR_BITS-1:SET_BITS];

  assign result_victim_valid = old_touched[TAG_VALID];
  assign result_victim_tag = old_touched[TAG_BITS-1:0];

  // use bits change with their parity bit, so an error elsewhere in the way stays visible
  always_comb begin
    if (result_recover) begin
      new_touched = '0;
      new_partner = old_partner;
    end else begin
      if (result_hit)
        new_touched = {old_touched[TAG_PARITY_HIGH] ^ !old_touched[TAG_USE], old_touched[TAG_PARITY_LOW], 1'b1,
                       old_touched[TAG_VALID:0]};
      else
        new_touched = {!(^new_tag[27:14]), !(^new_tag[13:0]), 1'b1, 1'b1, new_tag};
      new_partner = {old_partner[TAG_PARITY_HIGH] ^ old_partner[TAG_USE], old_partner[TAG_PARITY_LOW], 1'b0,
                     old_partner[TAG_VALID:0]};
    end
  end

  assign write_enable = result_valid && result_tag_write;

  always_ff @(posedge valid_clk) begin
    if (!reset_n)
      tag_write <= 1'b0;
    else
      tag_write <= write_enable;
  end

  // one gate for the address and one for each way's word, each placed with its own registers
  idir_clock_gate u_write_address_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_address_clk)
  );

  idir_clock_gate u_write_even_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_even_clk)
  );

  idir_clock_gate u_write_odd_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_odd_clk)
  );

  always_ff @(posedge write_address_clk) begin
    write_pair <= result_way[2:1];
    tag_write_set <= result_addr[SET_BITS-1:0];
  end

  always_ff @(posedge write_even_clk) begin
    write_even <= result_way[0] ? new_partner : new_touched;
  end

  always_ff @(posedge write_odd_clk) begin
    write_odd <= result_way[0] ? new_touched : new_partner;
  end

  assign tag_write_data = {write_odd, write_even};

  always_comb begin
    for (int m = 0; m < WAY_PAIRS; m++)
      tag_write_select[m] = write_pair == 2'(m);
  end

  assign busy = compare_valid || result_valid || tag_write;

endmodule
