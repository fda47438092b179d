module idir_presence_rmw
  import idir_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,

  input  logic                         cfg_ecc_enable,

  // lookup result after edge 2
  input  logic                         result_valid,
  input  logic                         result_recover,
  input  logic [1:0]                   result_op,
  input  logic                         result_hit,
  input  logic                         result_presence,
  input  logic [WAY_BITS-1:0]          result_way,
  input  logic [ADDR_BITS-1:0]         result_addr,
  input  logic [CORE_BITS-1:0]         result_core,
  input  logic [1:0]                   result_struct,
  input  logic [REQ_ID_BITS-1:0]       result_id,
  input  logic [SLOT_BITS-1:0]         result_slot,
  input  logic                         result_pending,
  input  logic                         result_victim_valid,
  input  logic [TAG_BITS-1:0]          result_victim_tag,

  // presence macros
  input  logic [WAY_PAIRS*64-1:0]      presence_read_data,
  output logic                         presence_write,
  output logic [WAY_PAIRS-1:0]         presence_write_select,
  output logic [SET_BITS-1:0]          presence_write_set,
  output logic [63:0]                  presence_write_data,

  // probe message, edge 4
  output logic                         probe_push,
  output logic [1:0]                   probe_kind,
  output logic [ADDR_BITS-1:0]         probe_addr,
  output logic [HOLDER_BITS-1:0]       probe_holders,
  output logic [REQ_ID_BITS-1:0]       probe_id,
  output logic [SLOT_BITS-1:0]         probe_slot,
  output logic                         probe_pending,

  output logic                         busy
);

  logic [63:0]             pair_word;
  logic [30:0]             read_touched;
  logic [31:0]             read_partner;
  logic [HOLDER_BITS-1:0]  decoded_holders;
  logic                    unused_pending;
  logic                    decoded_uncorrectable;
  logic                    same_word;
  logic                    forward_touched;
  logic                    forward_partner;
  logic [31:0]             write_touched;

  logic                    valid_clk;
  logic                    check_address_clk;
  logic                    check_request_clk;
  logic                    check_message_clk;
  logic                    check_word_clk;
  logic                    check_valid;
  logic                    check_recover;
  logic [1:0]              check_op;
  logic                    check_hit;
  logic                    check_presence;
  logic [WAY_BITS-1:0]     check_way;
  logic [ADDR_BITS-1:0]    check_addr;
  logic [CORE_BITS-1:0]    check_core;
  logic [1:0]              check_struct;
  logic [REQ_ID_BITS-1:0]  check_id;
  logic [SLOT_BITS-1:0]    check_slot;
  logic                    check_pending;
  logic                    check_victim_valid;
  logic [TAG_BITS-1:0]     check_victim_tag;
  logic [HOLDER_BITS-1:0]  check_holders;
  logic                    check_uncorrectable;
  logic                    check_forward;
  logic [31:0]             check_partner;

  logic [HOLDER_BITS-1:0]  base;
  logic [HOLDER_BITS-1:0]  requester;
  logic [HOLDER_BITS-1:0]  holders;
  logic [HOLDER_BITS-1:0]  new_holders;
  logic [24:0]             new_data;
  logic [4:0]              new_check;
  logic                    new_overall;
  logic                    is_fill;
  logic                    is_evict;
  logic                    is_own;
  logic                    holders_nonzero;

  logic                    write_enable;
  logic                    write_address_clk;
  logic                    write_even_clk;
  logic                    write_odd_clk;
  logic [WAY_BITS-1:0]     write_way;
  logic [31:0]             write_even;
  logic [31:0]             write_odd;

  // check and correct at edge 3, partner way kept as last written
  assign pair_word = presence_read_data[64 * result_way[2:1] +: 64];
  assign read_touched = result_way[0] ? pair_word[62:32] : pair_word[30:0];
  assign read_partner = result_way[0] ? pair_word[31:0] : pair_word[63:32];

  idir_secded_decode u_decode (
    .word          (read_touched),
    .data          ({unused_pending, decoded_holders}),
    .uncorrectable (decoded_uncorrectable)
  );

  // the older lookup writes its word one edge after this read, so its way comes from the write register
  assign same_word = presence_write && presence_write_set == result_addr[SET_BITS-1:0]
                     && write_way[2:1] == result_way[2:1];
  assign forward_touched = same_word && write_way[0] == result_way[0];
  assign forward_partner = same_word && write_way[0] != result_way[0];
  assign write_touched = write_way[0] ? presence_write_data[63:32] : presence_write_data[31:0];

  // stage valid bits, clocked while a lookup is in flight so that they can clear
  idir_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (!reset_n || result_valid || busy),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!reset_n)
      check_valid <= 1'b0;
    else
      check_valid <= result_valid;
  end

  // check registers, one gate for each group that is placed together
  idir_clock_gate u_check_address_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (check_address_clk)
  );

  idir_clock_gate u_check_request_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (check_request_clk)
  );

  idir_clock_gate u_check_message_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (check_message_clk)
  );

  idir_clock_gate u_check_word_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (check_word_clk)
  );

  // line address and victim tag
  always_ff @(posedge check_address_clk) begin
    check_addr <= result_addr;
    check_victim_tag <= result_victim_tag;
    check_presence <= result_presence;
  end

  // request fields
  always_ff @(posedge check_request_clk) begin
    check_recover <= result_recover;
    check_op <= result_op;
    check_hit <= result_hit;
    check_way <= result_way;
    check_core <= result_core;
    check_struct <= result_struct;
    check_victim_valid <= result_victim_valid;
  end

  // probe message fields
  always_ff @(posedge check_message_clk) begin
    check_id <= result_id;
    check_slot <= result_slot;
  end

  // corrected word
  always_ff @(posedge check_word_clk) begin
    check_pending <= result_pending;
    check_holders <= cfg_ecc_enable ? decoded_holders : read_touched[HOLDER_BITS-1:0];
    check_uncorrectable <= cfg_ecc_enable && decoded_uncorrectable && !forward_touched;
    check_forward <= forward_touched;
    check_partner <= forward_partner ? write_touched : read_partner;
  end

  // holder update at edge 4, the same-word loop
  assign base = check_forward ? write_touched[HOLDER_BITS-1:0] : check_holders;

  assign is_fill = check_op == OP_FILL;
  assign is_evict = check_op == OP_EVICT;
  assign is_own = check_op == OP_OWN;

  // struct 3 is reserved and counts as fetch
  always_comb begin
    requester = '0;
    requester[STRUCTS * check_core + (check_struct == 2'd3 ? 2 : int'(check_struct))] = 1'b1;
  end

  assign holders = check_uncorrectable ? {HOLDER_BITS{1'b1}} : base;

  always_comb begin
    if (is_fill)
      new_holders = (check_hit && !check_uncorrectable ? base : '0) | requester;
    else if (is_evict)
      new_holders = check_uncorrectable ? '0 : base & ~requester;
    else
      new_holders = '0;
  end

  assign new_data = check_recover ? '0 : {check_pending, new_holders};

  idir_secded_encode u_encode (
    .data    (new_data),
    .check   (new_check),
    .overall (new_overall)
  );

  assign write_enable = check_valid && check_presence;

  always_ff @(posedge valid_clk) begin
    if (!reset_n)
      presence_write <= 1'b0;
    else
      presence_write <= write_enable;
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
    write_way <= check_way;
    presence_write_set <= check_addr[SET_BITS-1:0];
  end

  always_ff @(posedge write_even_clk) begin
    write_even <= check_way[0] ? check_partner : {1'b0, new_overall, new_check, new_data};
  end

  always_ff @(posedge write_odd_clk) begin
    write_odd <= check_way[0] ? {1'b0, new_overall, new_check, new_data} : check_partner;
  end

  assign presence_write_data = {write_odd, write_even};

  always_comb begin
    for (int m = 0; m < WAY_PAIRS; m++)
      presence_write_select[m] = write_way[2:1] == 2'(m);
  end

  // probe message
  assign holders_nonzero = |holders;

  always_comb begin
    probe_push = 1'b0;
    probe_kind = KIND_BACK_INVALIDATE;
    probe_addr = check_addr;
    probe_holders = holders;
    if (check_recover) begin
      probe_push = check_valid && holders_nonzero;
      probe_kind = KIND_RECOVER_SET;
      probe_addr = {{TAG_BITS{1'b0}}, check_addr[SET_BITS-1:0]};
    end else if (is_own) begin
      probe_push = check_valid;
      probe_kind = KIND_OWN;
      if (!check_hit)
        probe_holders = '0;
    end else if (is_fill && !check_hit) begin
      probe_push = check_valid && check_victim_valid && holders_nonzero;
      probe_addr = {check_victim_tag, check_addr[SET_BITS-1:0]};
    end else begin
      probe_push = check_valid && check_uncorrectable;
    end
  end

  assign probe_id = check_id;
  assign probe_slot = check_slot;
  assign probe_pending = check_valid;

  assign busy = check_valid || presence_write;

endmodule
