module idir_bank_arbiter
  import idir_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  // partitions
  input  logic [BANKS-1:0]               probe_valid,
  output logic [BANKS-1:0]               probe_ready,
  input  logic [BANKS*2-1:0]             probe_kind,
  input  logic [BANKS*ADDR_BITS-1:0]     probe_addr,
  input  logic [BANKS*HOLDER_BITS-1:0]   probe_holders,
  input  logic [BANKS*REQ_ID_BITS-1:0]   probe_id,
  input  logic [BANKS*SLOT_BITS-1:0]     probe_slot,

  // ownership table
  input  logic                           entry_free,
  input  logic [ENTRY_BITS-1:0]          free_entry,
  output logic                           allocate,
  output logic                           allocate_own,
  output logic [BANK_BITS-1:0]           allocate_bank,
  output logic [SET_BITS-1:0]            allocate_set,
  output logic [REQ_ID_BITS-1:0]         allocate_id,
  output logic [SLOT_BITS-1:0]           allocate_slot,
  output logic [CORES-1:0]               allocate_mask,

  // probe queues
  output logic [CORES-1:0]               queue_write,
  output logic [CORES*PROBE_BITS-1:0]    queue_write_data
);

  logic [BANKS-1:0]             priority_mask;
  logic [BANKS-1:0]             masked;
  logic [BANKS-1:0]             candidates;
  logic [BANKS-1:0]             grant;
  logic                         seen;
  logic                         priority_clk;

  logic [BANKS*CORES-1:0]       bank_cores;
  logic [1:0]                   kind;
  logic [ADDR_BITS-1:0]         addr;
  logic [HOLDER_BITS-1:0]       holders;
  logic                         setwide;
  logic [STRUCTS-1:0]           structs;

  // round robin, the bank after the last winner first
  assign masked = probe_valid & priority_mask;
  assign candidates = masked != '0 ? masked : probe_valid;

  always_comb begin
    grant = '0;
    seen = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      grant[b] = candidates[b] && !seen && entry_free;
      seen = seen || candidates[b];
    end
  end

  assign probe_ready = grant;
  assign allocate = grant != '0;

  idir_clock_gate u_priority_gate (
    .clk         (clk),
    .enable      (reset || allocate),
    .test_enable (scan_en),
    .gated_clk   (priority_clk)
  );

  always_ff @(posedge priority_clk) begin
    if (reset) begin
      priority_mask <= '0;
    end else if (allocate) begin
      for (int b = 0; b < BANKS; b++) begin
        priority_mask[b] <= (grant & ((BANKS'(1) << b) - BANKS'(1))) != '0;
      end
    end
  end

  // cores probed by each partition, ahead of the select
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < CORES; c++) begin
        bank_cores[b*CORES + c] = probe_holders[b*HOLDER_BITS + c*STRUCTS +: STRUCTS] != '0;
      end
    end
  end

  // winner's message
  always_comb begin
    kind = '0;
    addr = '0;
    holders = '0;
    allocate_id = '0;
    allocate_slot = '0;
    allocate_bank = '0;
    allocate_mask = '0;
    for (int b = 0; b < BANKS; b++) begin
      kind = kind | (probe_kind[b*2 +: 2] & {2{grant[b]}});
      addr = addr | (probe_addr[b*ADDR_BITS +: ADDR_BITS] & {ADDR_BITS{grant[b]}});
      holders = holders | (probe_holders[b*HOLDER_BITS +: HOLDER_BITS] & {HOLDER_BITS{grant[b]}});
      allocate_id = allocate_id | (probe_id[b*REQ_ID_BITS +: REQ_ID_BITS] & {REQ_ID_BITS{grant[b]}});
      allocate_slot = allocate_slot | (probe_slot[b*SLOT_BITS +: SLOT_BITS] & {SLOT_BITS{grant[b]}});
      allocate_bank = allocate_bank | (BANK_BITS'(b) & {BANK_BITS{grant[b]}});
      allocate_mask = allocate_mask | (bank_cores[b*CORES +: CORES] & {CORES{grant[b]}});
    end
  end

  assign allocate_own = kind == KIND_OWN;
  assign allocate_set = addr[SET_BITS-1:0];
  assign setwide = kind == KIND_RECOVER_SET;

  // one probe for every core in the mask, set probes with no structure bits
  assign queue_write = allocate_mask;

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      structs = setwide ? '0 : holders[c*STRUCTS +: STRUCTS];
      queue_write_data[c*PROBE_BITS +: PROBE_BITS] = {structs, free_entry, addr, allocate_bank};
    end
  end

endmodule
