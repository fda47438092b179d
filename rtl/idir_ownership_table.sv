module idir_ownership_table
  import idir_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          directory_ready,

  // allocation by the bank arbiter
  output logic                          entry_free,
  output logic [ENTRY_BITS-1:0]         free_entry,
  input  logic                          allocate,
  input  logic                          allocate_own,
  input  logic [BANK_BITS-1:0]          allocate_bank,
  input  logic [SET_BITS-1:0]           allocate_set,
  input  logic [REQ_ID_BITS-1:0]        allocate_id,
  input  logic [SLOT_BITS-1:0]          allocate_slot,
  input  logic [CORES-1:0]              allocate_mask,

  // core acks
  input  logic [CORES-1:0]              ack_valid,
  input  logic [CORES*ENTRY_BITS-1:0]   ack_entry,

  // grants to the banks
  output logic [BANKS-1:0]              grant_valid,
  input  logic [BANKS-1:0]              grant_ready,
  output logic [BANKS*REQ_ID_BITS-1:0]  grant_id,

  // pending-slot releases to the partitions
  output logic [BANKS-1:0]              release_valid,
  output logic [BANKS*SLOT_BITS-1:0]    release_slot,

  output logic                          empty
);

  // entry state
  logic [ENTRIES-1:0]                   valid;
  logic [ENTRIES-1:0]                   own;
  logic [ENTRIES-1:0][BANK_BITS-1:0]    bank;
  logic [ENTRIES-1:0][SET_BITS-1:0]     entry_set;
  logic [ENTRIES-1:0][REQ_ID_BITS-1:0]  id;
  logic [ENTRIES-1:0][SLOT_BITS-1:0]    slot;
  logic [ENTRIES-1:0][CORES-1:0]        mask;
  logic [ENTRIES-1:0]                   has_predecessor;
  logic [ENTRIES-1:0]                   has_successor;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0]   successor;

  // allocation
  logic [ENTRIES-1:0]                   free;
  logic [ENTRIES-1:0]                   first_onehot;
  logic [ENTRIES-1:0]                   second_candidates;
  logic [ENTRIES-1:0]                   second_onehot;
  logic [ENTRY_BITS-1:0]                first_index;
  logic [ENTRY_BITS-1:0]                second_index;
  logic                                 take_second;
  logic [ENTRIES-1:0]                   allocate_onehot;
  logic                                 allocation_clk;

  // acks, registered at the port
  logic [CORES-1:0]                     ack_valid_port;
  logic [CORES-1:0][ENTRY_BITS-1:0]     ack_entry_port;
  logic                                 ack_clk;
  logic [ENTRIES*CORES-1:0]             ack_clear;

  // link of the previous cycle's allocation
  logic                                 link_valid;
  logic [ENTRY_BITS-1:0]                link_entry;
  logic [BANK_BITS-1:0]                 link_bank;
  logic [SET_BITS-1:0]                  link_set;
  logic [ENTRIES-1:0]                   link_onehot;
  logic [ENTRIES-1:0]                   link_match;
  logic                                 link_found;

  // release select, by class (each bank's own entries, then the other entries) and by entry
  localparam int CLASSES = BANKS + 1;
  logic [BANKS-1:0]                     grant_reserved;
  logic [ENTRIES-1:0]                   grant_busy;
  logic [ENTRIES-1:0]                   eligible;
  logic [ENTRIES-1:0]                   last_release;
  logic [BANKS-1:0][ENTRIES-1:0]        own_priority;
  logic [ENTRIES-1:0]                   other_priority;
  logic [ENTRIES-1:0]                   other_current;
  logic [ENTRIES-1:0]                   release_priority;
  logic [CLASSES-1:0][ENTRIES-1:0]      class_eligible;
  logic [CLASSES-1:0][ENTRIES-1:0]      class_masked;
  logic [CLASSES-1:0][ENTRIES-1:0]      class_candidates;
  logic [CLASSES-1:0][ENTRIES-1:0]      class_following;
  logic [CLASSES-1:0]                   class_ready;
  logic [CLASSES-1:0]                   class_priority;
  logic [CLASSES-1:0]                   class_choice;
  logic [CLASSES-1:0]                   class_passed;
  logic [CLASSES-1:0]                   class_chosen;
  logic [ENTRIES-1:0]                   release_onehot;
  logic [ENTRIES-1:0]                   release_following;
  logic                                 release_clk;

  // release, one cycle after the select
  logic                                 releasing;
  logic [ENTRIES-1:0]                   releasing_onehot;
  logic                                 released_own;
  logic [BANK_BITS-1:0]                 released_bank;
  logic [REQ_ID_BITS-1:0]               released_id;
  logic [SLOT_BITS-1:0]                 released_slot;
  logic                                 released_has_successor;
  logic [ENTRY_BITS-1:0]                released_successor;
  logic [ENTRIES-1:0]                   successor_clear;
  logic [BANKS-1:0]                     grant_load;

  // prefix or, bit i set when any bit at or below i is set, in log depth
  function automatic logic [ENTRIES-1:0] prefix_or(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] result;
    result = bits;
    for (int shift = 1; shift < ENTRIES; shift = shift * 2) begin
      result = result | (result << shift);
    end
    return result;
  endfunction

  // free entry for the next cycle
  // The two lowest free entries are searched a cycle ahead, and the second one is taken when the
  // first is allocated now. Entries released now are found a cycle later.
  assign free = ~valid;
  assign first_onehot = free & ~(prefix_or(free) << 1);
  assign second_candidates = free & ~first_onehot;
  assign second_onehot = second_candidates & ~(prefix_or(second_candidates) << 1);

  always_comb begin
    first_index = '0;
    second_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      first_index = first_index | (ENTRY_BITS'(i) & {ENTRY_BITS{first_onehot[i]}});
      second_index = second_index | (ENTRY_BITS'(i) & {ENTRY_BITS{second_onehot[i]}});
    end
  end

  assign take_second = allocate && free_entry == first_index;

  // allocation clock
  // The registered free entry is reloaded on an allocation and whenever it lags the valid bits.
  // The link registers share the clock, because they are read only in the cycle after an allocation.
  idir_clock_gate u_allocation_gate (
    .clk         (clk),
    .enable      (reset || allocate || link_valid || entry_free != (free != '0) || free_entry != first_index),
    .test_enable (scan_en),
    .gated_clk   (allocation_clk)
  );

  always_ff @(posedge allocation_clk) begin
    if (reset)
      entry_free <= 1'b0;
    else if (take_second)
      entry_free <= second_candidates != '0;
    else
      entry_free <= free != '0;
  end

  always_ff @(posedge allocation_clk) begin
    if (take_second)
      free_entry <= second_index;
    else
      free_entry <= first_index;
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      allocate_onehot[i] = allocate && free_entry == ENTRY_BITS'(i);
    end
  end

  // ack registers
  idir_clock_gate u_ack_gate (
    .clk         (clk),
    .enable      (reset || ack_valid != '0 || ack_valid_port != '0),
    .test_enable (scan_en),
    .gated_clk   (ack_clk)
  );

  always_ff @(posedge ack_clk) begin
    if (reset)
      ack_valid_port <= '0;
    else
      ack_valid_port <= ack_valid & {CORES{directory_ready}};
  end

  always_ff @(posedge ack_clk) begin
    ack_entry_port <= ack_entry;
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int c = 0; c < CORES; c++) begin
        ack_clear[i*CORES + c] = ack_valid_port[c] && ack_entry_port[c] == ENTRY_BITS'(i);
      end
    end
  end

  // chain link
  // Entries are chained by bank and set, not by line, so that one predecessor pointer also orders a set
  // probe behind every line of its set. An allocation is linked in the next cycle to keep the compare
  // off the arbiter path, and may not release in that cycle. An entry in its release cycle is no longer
  // a tail, because its successor pointer has already been read.
  always_ff @(posedge allocation_clk) begin
    if (reset)
      link_valid <= 1'b0;
    else
      link_valid <= allocate;
  end

  always_ff @(posedge allocation_clk) begin
    link_entry <= free_entry;
    link_bank <= allocate_bank;
    link_set <= allocate_set;
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      link_onehot[i] = link_valid && link_entry == ENTRY_BITS'(i);
      link_match[i] = link_valid && valid[i] && !has_successor[i] && !link_onehot[i] && !releasing_onehot[i] && bank[i] == link_bank && entry_set[i] == link_set;
    end
  end

  assign link_found = link_match != '0;

  // release select
  // An own entry waits while its bank's grant register is full or about to be loaded.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      grant_reserved[b] = grant_valid[b] || (releasing && released_own && released_bank == BANK_BITS'(b));
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      grant_busy[i] = own[i] && grant_reserved[bank[i]];
      eligible[i] = valid[i] && mask[i] == '0 && !has_predecessor[i] && !link_onehot[i] && !releasing_onehot[i] && !grant_busy[i];
    end
  end

  // round robin among the classes, then within the chosen class
  // The classes are each bank's own entries and the other entries. An own entry is a candidate only while
  // its bank's grant register is free, so the banks' candidacies come and go, and a choice among entries
  // alone lets banks that release in turns pass another bank's round on every cycle. Each class's pointer
  // over the entries follows its releases a cycle late from last_release. Own entries cannot release in
  // their bank's release cycle, but other entries can, so their pointer is bypassed in that cycle.
  assign other_current = releasing && !released_own ? last_release : other_priority;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      release_priority[i] = own[i] ? own_priority[bank[i]][i] : other_current[i];
      for (int c = 0; c < CLASSES; c++) begin
        class_eligible[c][i] = eligible[i] && (own[i] ? c == int'(bank[i]) : c == BANKS);
      end
    end
  end

  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    assign class_masked[c] = class_eligible[c] & release_priority;
    assign class_candidates[c] = class_masked[c] != '0 ? class_masked[c] : class_eligible[c];
    assign class_following[c] = prefix_or(class_candidates[c]) << 1;
    assign class_ready[c] = class_eligible[c] != '0;
  end

  assign class_choice = (class_ready & class_priority) != '0 ? class_ready & class_priority : class_ready;

  always_comb begin
    class_passed = '0;
    for (int c = 1; c < CLASSES; c++) begin
      class_passed[c] = class_passed[c-1] | class_choice[c-1];
    end
  end

  assign class_chosen = class_choice & ~class_passed;

  always_comb begin
    release_onehot = '0;
    release_following = '0;
    for (int c = 0; c < CLASSES; c++) begin
      release_onehot = release_onehot | (class_candidates[c] & ~class_following[c] & {ENTRIES{class_chosen[c]}});
      release_following = release_following | (class_following[c] & {ENTRIES{class_chosen[c]}});
    end
  end

  // release clock, shared with the valid bits
  idir_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (reset || allocate || releasing || eligible != '0),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk) begin
    if (reset) begin
      releasing <= 1'b0;
      releasing_onehot <= '0;
      last_release <= '0;
      class_priority <= '0;
    end else begin
      releasing <= eligible != '0;
      releasing_onehot <= release_onehot;
      if (eligible != '0) begin
        last_release <= release_following;
        class_priority <= class_passed;
      end
    end
  end

  // pointers, each clocked only when it moves
  for (genvar b = 0; b < BANKS; b++) begin : g_own_priority
    logic own_priority_clk;

    idir_clock_gate u_own_priority_gate (
      .clk         (clk),
      .enable      (reset || (releasing && released_own && released_bank == BANK_BITS'(b))),
      .test_enable (scan_en),
      .gated_clk   (own_priority_clk)
    );

    always_ff @(posedge own_priority_clk) begin
      if (reset)
        own_priority[b] <= '0;
      else
        own_priority[b] <= last_release;
    end
  end

  logic other_priority_clk;

  idir_clock_gate u_other_priority_gate (
    .clk         (clk),
    .enable      (reset || (releasing && !released_own)),
    .test_enable (scan_en),
    .gated_clk   (other_priority_clk)
  );

  always_ff @(posedge other_priority_clk) begin
    if (reset)
      other_priority <= '0;
    else
      other_priority <= last_release;
  end

  // released entry
  always_comb begin
    released_own = 1'b0;
    released_bank = '0;
    released_id = '0;
    released_slot = '0;
    released_has_successor = 1'b0;
    released_successor = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      released_own = released_own | (own[i] & releasing_onehot[i]);
      released_bank = released_bank | (bank[i] & {BANK_BITS{releasing_onehot[i]}});
      released_id = released_id | (id[i] & {REQ_ID_BITS{releasing_onehot[i]}});
      released_slot = released_slot | (slot[i] & {SLOT_BITS{releasing_onehot[i]}});
      released_has_successor = released_has_successor | (has_successor[i] & releasing_onehot[i]);
      released_successor = released_successor | (successor[i] & {ENTRY_BITS{releasing_onehot[i]}});
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      successor_clear[i] = released_has_successor && released_successor == ENTRY_BITS'(i);
    end
  end

  // entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                   entry_clk;
    logic                   state_clk;
    logic                   entry_own;
    logic [BANK_BITS-1:0]   entry_bank;
    logic [SET_BITS-1:0]    entry_index;
    logic [REQ_ID_BITS-1:0] entry_id;
    logic [SLOT_BITS-1:0]   entry_slot;
    logic [CORES-1:0]       entry_mask;
    logic                   entry_has_predecessor;
    logic                   entry_has_successor;
    logic [ENTRY_BITS-1:0]  entry_successor;

    idir_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (allocate_onehot[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_own <= allocate_own;
      entry_bank <= allocate_bank;
      entry_index <= allocate_set;
      entry_id <= allocate_id;
      entry_slot <= allocate_slot;
    end

    assign own[i] = entry_own;
    assign bank[i] = entry_bank;
    assign entry_set[i] = entry_index;
    assign id[i] = entry_id;
    assign slot[i] = entry_slot;

    always_ff @(posedge release_clk) begin
      if (reset)
        valid[i] <= 1'b0;
      else if (allocate_onehot[i])
        valid[i] <= 1'b1;
      else if (releasing_onehot[i])
        valid[i] <= 1'b0;
    end

    // mask, predecessor and successor mean nothing in a free entry, so they have no reset
    idir_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (allocate_onehot[i] || ack_clear[i*CORES +: CORES] != '0 || link_onehot[i] || link_match[i] || successor_clear[i]),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (allocate_onehot[i])
        entry_mask <= allocate_mask;
      else
        entry_mask <= entry_mask & ~ack_clear[i*CORES +: CORES];
    end

    always_ff @(posedge state_clk) begin
      if (allocate_onehot[i])
        entry_has_predecessor <= 1'b0;
      else if (link_onehot[i])
        entry_has_predecessor <= link_found;
      else if (successor_clear[i])
        entry_has_predecessor <= 1'b0;
    end

    always_ff @(posedge state_clk) begin
      if (allocate_onehot[i])
        entry_has_successor <= 1'b0;
      else if (link_match[i])
        entry_has_successor <= 1'b1;
    end

    always_ff @(posedge state_clk) begin
      if (link_match[i])
        entry_successor <= link_entry;
    end

    assign mask[i] = entry_mask;
    assign has_predecessor[i] = entry_has_predecessor;
    assign has_successor[i] = entry_has_successor;
    assign successor[i] = entry_successor;
  end

  // grant and release registers
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      grant_load[b] = releasing && released_own && released_bank == BANK_BITS'(b);
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_grant
    logic                   grant_clk;
    logic                   bank_grant_valid;
    logic                   bank_release_valid;
    logic [REQ_ID_BITS-1:0] bank_grant_id;
    logic [SLOT_BITS-1:0]   bank_release_slot;

    idir_clock_gate u_grant_gate (
      .clk         (clk),
      .enable      (reset || grant_load[b] || bank_grant_valid),
      .test_enable (scan_en),
      .gated_clk   (grant_clk)
    );

    always_ff @(posedge grant_clk) begin
      if (reset) begin
        bank_grant_valid <= 1'b0;
        bank_release_valid <= 1'b0;
      end else begin
        bank_grant_valid <= grant_load[b] || (bank_grant_valid && !grant_ready[b]);
        bank_release_valid <= grant_load[b];
      end
    end

    always_ff @(posedge grant_clk) begin
      if (grant_load[b]) begin
        bank_grant_id <= released_id;
        bank_release_slot <= released_slot;
      end
    end

    assign grant_valid[b] = bank_grant_valid;
    assign release_valid[b] = bank_release_valid;
    assign grant_id[b*REQ_ID_BITS +: REQ_ID_BITS] = bank_grant_id;
    assign release_slot[b*SLOT_BITS +: SLOT_BITS] = bank_release_slot;
  end

  assign empty = valid == '0 && grant_valid == '0;

endmodule
