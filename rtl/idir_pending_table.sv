module idir_pending_table
  import idir_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,

  // search by the queue head at issue, result held for the compare stage
  input  logic                         search,
  input  logic [SET_BITS-1:0]          search_set,
  input  logic [TAG_BITS-1:0]          search_tag,
  output logic [WAYS-1:0]              pending_ways,
  output logic                         pending_line,
  output logic [SLOT_BITS-1:0]         pending_slot,
  output logic                         slot_free,

  // own lookup at edge 2, into the slot found at issue
  input  logic                         own_lookup,
  input  logic                         allocate,
  input  logic                         allocate_hit,
  input  logic [WAY_BITS-1:0]          allocate_way,

  input  logic                         release_valid,
  input  logic [SLOT_BITS-1:0]         release_slot
);

  logic [PENDING_SLOTS-1:0]  slot_valid;
  logic [SET_BITS-1:0]       slot_set [PENDING_SLOTS];
  logic [WAY_BITS-1:0]       slot_way [PENDING_SLOTS];
  logic                      slot_hit [PENDING_SLOTS];
  logic [TAG_BITS-1:0]       slot_tag [PENDING_SLOTS];
  logic [PENDING_SLOTS-1:0]  slot_clk;
  logic                      search_clk;
  logic                      valid_clk;

  logic [PENDING_SLOTS-1:0]  set_match;
  logic [PENDING_SLOTS-1:0]  line_match;
  logic [WAYS-1:0]           search_ways;
  logic                      search_line;
  logic [PENDING_SLOTS-1:0]  lower_free;
  logic [PENDING_SLOTS-1:0]  first_free;
  logic [SLOT_BITS-1:0]      free_slot;

  // search
  always_comb begin
    for (int i = 0; i < PENDING_SLOTS; i++) begin
      set_match[i] = slot_valid[i] && slot_set[i] == search_set;
      line_match[i] = set_match[i] && slot_tag[i] == search_tag;
    end
  end

  always_comb begin
    search_ways = '0;
    for (int i = 0; i < PENDING_SLOTS; i++)
      search_ways = search_ways | ({WAYS{set_match[i] && slot_hit[i]}} & (WAYS'(1) << slot_way[i]));
  end

  assign search_line = |line_match;

  // lowest free slot
  always_comb begin
    lower_free = '0;
    for (int i = 1; i < PENDING_SLOTS; i++)
      lower_free[i] = lower_free[i - 1] || !slot_valid[i - 1];
  end

  assign first_free = ~slot_valid & ~lower_free;

  always_comb begin
    free_slot = '0;
    for (int i = 0; i < PENDING_SLOTS; i++)
      free_slot = free_slot | (first_free[i] ? SLOT_BITS'(i) : '0);
  end

  assign slot_free = !(&slot_valid);

  // search result
  idir_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (search),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge search_clk) begin
    pending_ways <= search_ways;
    pending_line <= search_line;
    pending_slot <= free_slot;
  end

  // slots
  // own_lookup stands for allocate in the enable because it comes before the tag compare
  idir_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (!reset_n || own_lookup || release_valid),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!reset_n) begin
      slot_valid <= '0;
    end else begin
      for (int i = 0; i < PENDING_SLOTS; i++) begin
        if (allocate && pending_slot == SLOT_BITS'(i))
          slot_valid[i] <= 1'b1;
        else if (release_valid && release_slot == SLOT_BITS'(i))
          slot_valid[i] <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < PENDING_SLOTS; i++) begin : g_slot
    idir_clock_gate u_gate (
      .clk         (clk),
      .enable      (own_lookup && pending_slot == SLOT_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    logic [SET_BITS-1:0]  stored_set;
    logic [WAY_BITS-1:0]  stored_way;
    logic                 stored_hit;
    logic [TAG_BITS-1:0]  stored_tag;

    always_ff @(posedge slot_clk[i]) begin
      stored_set <= search_set;
      stored_way <= allocate_way;
      stored_hit <= allocate_hit;
      stored_tag <= search_tag;
    end

    assign slot_set[i] = stored_set;
    assign slot_way[i] = stored_way;
    assign slot_hit[i] = stored_hit;
    assign slot_tag[i] = stored_tag;
  end

endmodule
