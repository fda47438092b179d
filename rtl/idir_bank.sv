module idir_bank
  import idir_pkg::*;
#(
  parameter int REQUEST_QUEUE_DEPTH = 24
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // requests
  input  logic                            req_valid,
  output logic                            req_ready,
  input  logic [1:0]                      req_op,
  input  logic [CORE_BITS-1:0]            req_core,
  input  logic [1:0]                      req_struct,
  input  logic [ADDR_BITS-1:0]            req_addr,
  input  logic [REQ_ID_BITS-1:0]          req_id,

  // probe rounds
  output logic                            probe_valid,
  input  logic                            probe_ready,
  output logic [1:0]                      probe_kind,
  output logic [ADDR_BITS-1:0]            probe_addr,
  output logic [HOLDER_BITS-1:0]          probe_holders,
  output logic [REQ_ID_BITS-1:0]          probe_id,
  output logic [SLOT_BITS-1:0]            probe_slot,

  // pending-table release
  input  logic                            release_valid,
  input  logic [SLOT_BITS-1:0]            release_slot,

  // configuration
  input  logic [WAYS-1:0]                 cfg_way_enable,
  input  logic                            cfg_ecc_enable,
  input  logic                            cfg_inject_valid,
  input  logic                            cfg_inject_presence,
  input  logic                            cfg_inject_double,
  input  logic [5:0]                      cfg_inject_first,
  input  logic [5:0]                      cfg_inject_second,

  // status
  output logic                            init_done,
  output logic                            empty,

  // test
  input  logic                            scan_en,
  input  logic [BANK_CHAINS-1:0]          scan_in,
  output logic [BANK_CHAINS-1:0]          scan_out,
  input  logic                            bist_start,
  output logic                            bist_done,
  output logic [2*WAY_PAIRS-1:0]          bist_fail
);

  logic                         reset_n;
  logic                         ecc_enable;
  logic                         config_load;
  logic                         config_clk;

  logic                         bist_active;
  logic [2*WAY_PAIRS-1:0]       bist_enable;
  logic                         bist_write;
  logic [SET_BITS-1:0]          bist_address;
  logic [63:0]                  bist_write_data;
  logic [2*WAY_PAIRS*64-1:0]    read_data;

  logic                         issue_enable;
  logic                         issue;
  logic [1:0]                   head_op;
  logic [CORE_BITS-1:0]         head_core;
  logic [1:0]                   head_struct;
  logic [ADDR_BITS-1:0]         head_addr;
  logic [REQ_ID_BITS-1:0]       head_id;
  logic                         pop;
  logic                         queue_empty;

  logic [WAYS-1:0]              pending_ways;
  logic                         pending_line;
  logic [SLOT_BITS-1:0]         pending_slot;
  logic                         slot_free;
  logic                         own_lookup;
  logic                         allocate;
  logic                         allocate_hit;
  logic [WAY_BITS-1:0]          allocate_way;

  logic                         tag_write;
  logic [WAY_PAIRS-1:0]         tag_write_select;
  logic [SET_BITS-1:0]          tag_write_set;
  logic [63:0]                  tag_write_data;
  logic [WAY_PAIRS-1:0]         presence_read;
  logic                         presence_write;
  logic [WAY_PAIRS-1:0]         presence_write_select;
  logic [SET_BITS-1:0]          presence_write_set;
  logic [63:0]                  presence_write_data;

  logic                         result_valid;
  logic                         result_recover;
  logic [1:0]                   result_op;
  logic                         result_hit;
  logic                         result_presence;
  logic [WAY_BITS-1:0]          result_way;
  logic [ADDR_BITS-1:0]         result_addr;
  logic [CORE_BITS-1:0]         result_core;
  logic [1:0]                   result_struct;
  logic [REQ_ID_BITS-1:0]       result_id;
  logic [SLOT_BITS-1:0]         result_slot;
  logic                         result_pending;
  logic                         result_victim_valid;
  logic [TAG_BITS-1:0]          result_victim_tag;
  logic                         lookup_busy;

  logic                         message_push;
  logic [1:0]                   message_kind;
  logic [ADDR_BITS-1:0]         message_addr;
  logic [HOLDER_BITS-1:0]       message_holders;
  logic [REQ_ID_BITS-1:0]       message_id;
  logic [SLOT_BITS-1:0]         message_slot;
  logic                         message_pending;
  logic                         presence_busy;
  logic                         probe_room;
  logic                         probe_empty;

  logic                         inject_armed;
  logic                         inject_presence;
  logic                         inject_double;
  logic [5:0]                   inject_first;
  logic [5:0]                   inject_second;
  logic [63:0]                  inject_mask;
  logic                         tag_inject;
  logic                         presence_inject;

  logic [2*WAY_PAIRS-1:0]       ram_enable;
  logic [2*WAY_PAIRS-1:0]       ram_write;
  logic [SET_BITS-1:0]          ram_address [2*WAY_PAIRS];
  logic [63:0]                  ram_write_data [2*WAY_PAIRS];

  // reset, synchronized at the top and registered once here
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // configuration and error injection
  // no load strobe comes with cfg_ecc_enable, so its own change opens the gate
  assign config_load = !reset_n || cfg_inject_valid || tag_inject || presence_inject
                       || cfg_ecc_enable != ecc_enable;

  idir_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // the configuration is static between packets and is registered to keep the port off the compare path
  always_ff @(posedge config_clk) begin
    ecc_enable <= cfg_ecc_enable;
  end

  // request queue
  assign issue_enable = init_done && probe_room && (head_op != OP_OWN || slot_free);

  idir_request_queue #(
    .DEPTH (REQUEST_QUEUE_DEPTH)
  ) u_request_queue (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .accept_enable (rst_n && init_done),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_op        (req_op),
    .req_core      (req_core),
    .req_struct    (req_struct),
    .req_addr      (req_addr),
    .req_id        (req_id),
    .issue_enable  (issue_enable),
    .issue         (issue),
    .head_op       (head_op),
    .head_core     (head_core),
    .head_struct   (head_struct),
    .head_addr     (head_addr),
    .head_id       (head_id),
    .pop           (pop),
    .empty         (queue_empty)
  );

  // pending table
  idir_pending_table u_pending_table (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .search        (issue),
    .search_set    (head_addr[SET_BITS-1:0]),
    .search_tag    (head_addr[ADDR_BITS-1:SET_BITS]),
    .pending_ways  (pending_ways),
    .pending_line  (pending_line),
    .pending_slot  (pending_slot),
    .slot_free     (slot_free),
    .own_lookup    (own_lookup),
    .allocate      (allocate),
    .allocate_hit  (allocate_hit),
    .allocate_way  (allocate_way),
    .release_valid (release_valid),
    .release_slot  (release_slot)
  );

  // tag compare and victim select
  idir_tag_lookup u_tag_lookup (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .cfg_way_enable      (cfg_way_enable),
    .cfg_ecc_enable      (ecc_enable),
    .issue               (issue),
    .head_op             (head_op),
    .head_core           (head_core),
    .head_struct         (head_struct),
    .head_addr           (head_addr),
    .head_id             (head_id),
    .pop                 (pop),
    .pending_ways        (pending_ways),
    .pending_line        (pending_line),
    .pending_slot        (pending_slot),
    .own_lookup          (own_lookup),
    .allocate            (allocate),
    .allocate_hit        (allocate_hit),
    .allocate_way        (allocate_way),
    .tag_read_data       (read_data[0 +: WAY_PAIRS*64]),
    .tag_write           (tag_write),
    .tag_write_select    (tag_write_select),
    .tag_write_set       (tag_write_set),
    .tag_write_data      (tag_write_data),
    .presence_read       (presence_read),
    .result_valid        (result_valid),
    .result_recover      (result_recover),
    .result_op           (result_op),
    .result_hit          (result_hit),
    .result_presence     (result_presence),
    .result_way          (result_way),
    .result_addr         (result_addr),
    .result_core         (result_core),
    .result_struct       (result_struct),
    .result_id           (result_id),
    .result_slot         (result_slot),
    .result_pending      (result_pending),
    .result_victim_valid (result_victim_valid),
    .result_victim_tag   (result_victim_tag),
    .busy                (lookup_busy)
  );

  // presence read-modify-write
  idir_presence_rmw u_presence_rmw (
    .clk                   (clk),
    .reset_n               (reset_n),
    .scan_en               (scan_en),
    .cfg_ecc_enable        (ecc_enable),
    .result_valid          (result_valid),
    .result_recover        (result_recover),
    .result_op             (result_op),
    .result_hit            (result_hit),
    .result_presence       (result_presence),
    .result_way            (result_way),
    .result_addr           (result_addr),
    .result_core           (result_core),
    .result_struct         (result_struct),
    .result_id             (result_id),
    .result_slot           (result_slot),
    .result_pending        (result_pending),
    .result_victim_valid   (result_victim_valid),
    .result_victim_tag     (result_victim_tag),
    .presence_read_data    (read_data[WAY_PAIRS*64 +: WAY_PAIRS*64]),
    .presence_write        (presence_write),
    .presence_write_select (presence_write_select),
    .presence_write_set    (presence_write_set),
    .presence_write_data   (presence_write_data),
    .probe_push            (message_push),
    .probe_kind            (message_kind),
    .probe_addr            (message_addr),
    .probe_holders         (message_holders),
    .probe_id              (message_id),
    .probe_slot            (message_slot),
    .probe_pending         (message_pending),
    .busy                  (presence_busy)
  );

  // probe issue
  idir_probe_issue u_probe_issue (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .push          (message_push),
    .push_kind     (message_kind),
    .push_addr     (message_addr),
    .push_holders  (message_holders),
    .push_id       (message_id),
    .push_slot     (message_slot),
    .reserved      (2'(result_valid) + 2'(message_pending)),
    .room          (probe_room),
    .probe_valid   (probe_valid),
    .probe_ready   (probe_ready),
    .probe_kind    (probe_kind),
    .probe_addr    (probe_addr),
    .probe_holders (probe_holders),
    .probe_id      (probe_id),
    .probe_slot    (probe_slot),
    .empty         (probe_empty)
  );

  assign empty = queue_empty && !lookup_busy && !presence_busy && probe_empty;

  // error injection, one-shot on the next write of the chosen kind
  assign inject_mask = (64'd1 << inject_first) | (inject_double ? 64'd1 << inject_second : 64'd0);
  assign tag_inject = inject_armed && !inject_presence && tag_write;
  assign presence_inject = inject_armed && inject_presence && presence_write;

  always_ff @(posedge config_clk) begin
    if (!reset_n)
      inject_armed <= 1'b0;
    else if (cfg_inject_valid)
      inject_armed <= 1'b1;
    else if (tag_inject || presence_inject)
      inject_armed <= 1'b0;
  end

  always_ff @(posedge config_clk) begin
    if (cfg_inject_valid) begin
      inject_presence <= cfg_inject_presence;
      inject_double <= cfg_inject_double;
      inject_first <= cfg_inject_first;
      inject_second <= cfg_inject_second;
    end
  end

  // macro ports, owned by the BIST unit while it is active
  always_comb begin
    for (int m = 0; m < WAY_PAIRS; m++) begin
      if (bist_active) begin
        ram_enable[m] = bist_enable[m];
        ram_write[m] = bist_write;
        ram_address[m] = bist_address;
        ram_write_data[m] = bist_write_data;
        ram_enable[WAY_PAIRS + m] = bist_enable[WAY_PAIRS + m];
        ram_write[WAY_PAIRS + m] = bist_write;
        ram_address[WAY_PAIRS + m] = bist_address;
        ram_write_data[WAY_PAIRS + m] = bist_write_data;
      end else begin
        ram_enable[m] = issue || (tag_write && tag_write_select[m]);
        ram_write[m] = tag_write;
        ram_address[m] = tag_write ? tag_write_set : head_addr[SET_BITS-1:0];
        ram_write_data[m] = tag_inject ? tag_write_data ^ inject_mask : tag_write_data;
        ram_enable[WAY_PAIRS + m] = presence_read[m] || (presence_write && presence_write_select[m]);
        ram_write[WAY_PAIRS + m] = presence_write;
        ram_address[WAY_PAIRS + m] = presence_write ? presence_write_set : head_addr[SET_BITS-1:0];
        ram_write_data[WAY_PAIRS + m] = presence_inject ? presence_write_data ^ inject_mask : presence_write_data;
      end
    end
  end

  idir_sram_256x64 u_tag0 (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (ram_write_data[0]),
    .read_data  (read_data[0 +: 64])
  );

  idir_sram_256x64 u_tag1 (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (ram_write_data[1]),
    .read_data  (read_data[64 +: 64])
  );

  idir_sram_256x64 u_tag2 (
    .clk        (clk),
    .enable     (ram_enable[2]),
    .write      (ram_write[2]),
    .address    (ram_address[2]),
    .write_data (ram_write_data[2]),
    .read_data  (read_data[128 +: 64])
  );

  idir_sram_256x64 u_tag3 (
    .clk        (clk),
    .enable     (ram_enable[3]),
    .write      (ram_write[3]),
    .address    (ram_address[3]),
    .write_data (ram_write_data[3]),
    .read_data  (read_data[192 +: 64])
  );

  idir_sram_256x64 u_presence0 (
    .clk        (clk),
    .enable     (ram_enable[4]),
    .write      (ram_write[4]),
    .address    (ram_address[4]),
    .write_data (ram_write_data[4]),
    .read_data  (read_data[256 +: 64])
  );

  idir_sram_256x64 u_presence1 (
    .clk        (clk),
    .enable     (ram_enable[5]),
    .write      (ram_write[5]),
    .address    (ram_address[5]),
    .write_data (ram_write_data[5]),
    .read_data  (read_data[320 +: 64])
  );

  idir_sram_256x64 u_presence2 (
    .clk        (clk),
    .enable     (ram_enable[6]),
    .write      (ram_write[6]),
    .address    (ram_address[6]),
    .write_data (ram_write_data[6]),
    .read_data  (read_data[384 +: 64])
  );

  idir_sram_256x64 u_presence3 (
    .clk        (clk),
    .enable     (ram_enable[7]),
    .write      (ram_write[7]),
    .address    (ram_address[7]),
    .write_data (ram_write_data[7]),
    .read_data  (read_data[448 +: 64])
  );

  // memory BIST and the initialization sweep
  idir_bank_bist u_bist (
    .clk            (clk),
    .reset          (!reset_n),
    .scan_en        (scan_en),
    .start          (bist_start),
    .active         (bist_active),
    .init_done      (init_done),
    .done           (bist_done),
    .fail           (bist_fail),
    .ram_enable     (bist_enable),
    .ram_write      (bist_write),
    .ram_address    (bist_address),
    .ram_write_data (bist_write_data),
    .ram_read_data  (read_data)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
