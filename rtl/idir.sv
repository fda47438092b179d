module idir
  import idir_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // bank ports, south
  input  logic [BANKS-1:0]                bank_req_valid,
  output logic [BANKS-1:0]                bank_req_ready,
  input  logic [BANKS*2-1:0]              bank_req_op,
  input  logic [BANKS*CORE_BITS-1:0]      bank_req_core,
  input  logic [BANKS*2-1:0]              bank_req_struct,
  input  logic [BANKS*ADDR_BITS-1:0]      bank_req_addr,
  input  logic [BANKS*REQ_ID_BITS-1:0]    bank_req_id,
  output logic [BANKS-1:0]                bank_grant_valid,
  input  logic [BANKS-1:0]                bank_grant_ready,
  output logic [BANKS*REQ_ID_BITS-1:0]    bank_grant_id,
  output logic                            bank_dir_ready,

  // core ports, north
  output logic [CORES-1:0]                core_probe_valid,
  output logic [CORES*PROBE_BITS-1:0]     core_probe_data,
  input  logic [CORES-1:0]                core_credit,
  input  logic [CORES-1:0]                core_ack_valid,
  input  logic [CORES*ENTRY_BITS-1:0]     core_ack_entry,
  output logic                            core_dir_ready,

  // neighbor's fill bus, south to north
  input  logic                            fill_in_valid,
  input  logic [FILL_BITS-1:0]            fill_in_data,
  output logic                            fill_out_valid,
  output logic [FILL_BITS-1:0]            fill_out_data,

  // test, west
  input  logic                            tck,
  input  logic                            tms,
  input  logic                            tdi,
  output logic                            tdo,
  input  logic                            trst_n,
  input  logic                            scan_en,
  input  logic [CHAINS-1:0]               scan_in,
  output logic [CHAINS-1:0]               scan_out
);

  // reset
  logic                               rst_n_sync;
  logic                               reset;

  // partitions
  logic [BANKS-1:0]                   bank_ready;
  logic [BANKS-1:0]                   bank_request_valid;
  logic [BANKS-1:0]                   bank_probe_valid;
  logic [BANKS-1:0]                   bank_probe_ready;
  logic [BANKS*2-1:0]                 bank_probe_kind;
  logic [BANKS*ADDR_BITS-1:0]         bank_probe_addr;
  logic [BANKS*HOLDER_BITS-1:0]       bank_probe_holders;
  logic [BANKS*REQ_ID_BITS-1:0]       bank_probe_id;
  logic [BANKS*SLOT_BITS-1:0]         bank_probe_slot;
  logic [BANKS-1:0]                   bank_release_valid;
  logic [BANKS*SLOT_BITS-1:0]         bank_release_slot;
  logic [BANKS-1:0]                   bank_init_done;
  logic [BANKS-1:0]                   bank_empty;
  logic [BANKS-1:0]                   bank_bist_done;
  logic [BANKS*2*WAY_PAIRS-1:0]       bank_bist_fail;

  // request ports
  logic                               directory_ready;
  logic                               port_open;
  logic [BANKS-1:0]                   request_config;
  logic                               config_write;

  // configuration
  logic [WAYS-1:0]                    cfg_way_enable;
  logic                               cfg_ecc_enable;
  logic [BANKS-1:0]                   cfg_inject_valid;
  logic                               cfg_inject_presence;
  logic                               cfg_inject_double;
  logic [5:0]                         cfg_inject_first;
  logic [5:0]                         cfg_inject_second;
  logic [CORES*(ENTRY_BITS+1)-1:0]    credit_limit;

  // arbiter and ownership table
  logic                               entry_free;
  logic [ENTRY_BITS-1:0]              free_entry;
  logic                               allocate;
  logic                               allocate_own;
  logic [BANK_BITS-1:0]               allocate_bank;
  logic [SET_BITS-1:0]                allocate_set;
  logic [REQ_ID_BITS-1:0]             allocate_id;
  logic [SLOT_BITS-1:0]               allocate_slot;
  logic [CORES-1:0]                   allocate_mask;
  logic [CORES-1:0]                   queue_write;
  logic [CORES*PROBE_BITS-1:0]        queue_write_data;
  logic                               table_empty;

  // probe queues
  logic [CORES-1:0]                   queue_empty;

  // bist
  logic                               bist_start_level;
  logic                               bist_done_tck;
  logic [CHAINS-1:0]                  bist_fail_tck;
  logic                               close_ports;
  logic                               quiet;
  logic                               bank_bist_start;
  logic                               bist_busy;
  logic                               queue_bist_active;
  logic                               queue_bist_read_enable;
  logic [ENTRY_BITS-1:0]              queue_bist_read_address;
  logic                               queue_bist_write_enable;
  logic [ENTRY_BITS-1:0]              queue_bist_write_address;
  logic [PROBE_BITS-1:0]              queue_bist_write_data;
  logic [CORES*PROBE_BITS-1:0]        queue_bist_read_data;

  // reset synchronizer
  idir_sync u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign reset = ~rst_n_sync;

  // directory ready, shared by cores and banks
  always_ff @(posedge clk) begin
    if (reset)
      directory_ready <= 1'b0;
    else
      directory_ready <= &bank_init_done && !bist_busy;
  end

  assign core_dir_ready = directory_ready;
  assign bank_dir_ready = directory_ready;

  // request ports
  // Config packets go to the decoder on bank 0 and are dropped on banks 1 to 3. The ready does not
  // depend on the op, so bank 0 also waits for its partition before a config packet is taken.
  assign port_open = directory_ready && !close_ports;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      request_config[b] = bank_req_op[b*2 +: 2] == OP_CONFIG;
      bank_req_ready[b] = bank_ready[b] && port_open;
      bank_request_valid[b] = bank_req_valid[b] && !request_config[b] && port_open;
    end
  end

  assign config_write = bank_req_valid[0] && request_config[0] && bank_ready[0] && port_open;

  idir_config_decoder u_config_decoder (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .write_valid     (config_write),
    .write_index     (bank_req_addr[SET_BITS-1:0]),
    .write_data      (bank_req_addr[SET_BITS +: 16]),
    .way_enable      (cfg_way_enable),
    .ecc_enable      (cfg_ecc_enable),
    .inject_valid    (cfg_inject_valid),
    .inject_presence (cfg_inject_presence),
    .inject_double   (cfg_inject_double),
    .inject_first    (cfg_inject_first),
    .inject_second   (cfg_inject_second),
    .credit_limit    (credit_limit)
  );

  // partitions
  idir_bank u_bank0 (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .req_valid           (bank_request_valid[0]),
    .req_ready           (bank_ready[0]),
    .req_op              (bank_req_op[0*2 +: 2]),
    .req_core            (bank_req_core[0*CORE_BITS +: CORE_BITS]),
    .req_struct          (bank_req_struct[0*2 +: 2]),
    .req_addr            (bank_req_addr[0*ADDR_BITS +: ADDR_BITS]),
    .req_id              (bank_req_id[0*REQ_ID_BITS +: REQ_ID_BITS]),
    .probe_valid         (bank_probe_valid[0]),
    .probe_ready         (bank_probe_ready[0]),
    .probe_kind          (bank_probe_kind[0*2 +: 2]),
    .probe_addr          (bank_probe_addr[0*ADDR_BITS +: ADDR_BITS]),
    .probe_holders       (bank_probe_holders[0*HOLDER_BITS +: HOLDER_BITS]),
    .probe_id            (bank_probe_id[0*REQ_ID_BITS +: REQ_ID_BITS]),
    .probe_slot          (bank_probe_slot[0*SLOT_BITS +: SLOT_BITS]),
    .release_valid       (bank_release_valid[0]),
    .release_slot        (bank_release_slot[0*SLOT_BITS +: SLOT_BITS]),
    .cfg_way_enable      (cfg_way_enable),
    .cfg_ecc_enable      (cfg_ecc_enable),
    .cfg_inject_valid    (cfg_inject_valid[0]),
    .cfg_inject_presence (cfg_inject_presence),
    .cfg_inject_double   (cfg_inject_double),
    .cfg_inject_first    (cfg_inject_first),
    .cfg_inject_second   (cfg_inject_second),
    .init_done           (bank_init_done[0]),
    .empty               (bank_empty[0]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[0*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out            (scan_out[0*BANK_CHAINS +: BANK_CHAINS]),
    .bist_start          (bank_bist_start),
    .bist_done           (bank_bist_done[0]),
    .bist_fail           (bank_bist_fail[0*2*WAY_PAIRS +: 2*WAY_PAIRS])
  );

  idir_bank u_bank1 (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .req_valid           (bank_request_valid[1]),
    .req_ready           (bank_ready[1]),
    .req_op              (bank_req_op[1*2 +: 2]),
    .req_core            (bank_req_core[1*CORE_BITS +: CORE_BITS]),
    .req_struct          (bank_req_struct[1*2 +: 2]),
    .req_addr            (bank_req_addr[1*ADDR_BITS +: ADDR_BITS]),
    .req_id              (bank_req_id[1*REQ_ID_BITS +: REQ_ID_BITS]),
    .probe_valid         (bank_probe_valid[1]),
    .probe_ready         (bank_probe_ready[1]),
    .probe_kind          (bank_probe_kind[1*2 +: 2]),
    .probe_addr          (bank_probe_addr[1*ADDR_BITS +: ADDR_BITS]),
    .probe_holders       (bank_probe_holders[1*HOLDER_BITS +: HOLDER_BITS]),
    .probe_id            (bank_probe_id[1*REQ_ID_BITS +: REQ_ID_BITS]),
    .probe_slot          (bank_probe_slot[1*SLOT_BITS +: SLOT_BITS]),
    .release_valid       (bank_release_valid[1]),
    .release_slot        (bank_release_slot[1*SLOT_BITS +: SLOT_BITS]),
    .cfg_way_enable      (cfg_way_enable),
    .cfg_ecc_enable      (cfg_ecc_enable),
    .cfg_inject_valid    (cfg_inject_valid[1]),
    .cfg_inject_presence (cfg_inject_presence),
    .cfg_inject_double   (cfg_inject_double),
    .cfg_inject_first    (cfg_inject_first),
    .cfg_inject_second   (cfg_inject_second),
    .init_done           (bank_init_done[1]),
    .empty               (bank_empty[1]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[1*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out            (scan_out[1*BANK_CHAINS +: BANK_CHAINS]),
    .bist_start          (bank_bist_start),
    .bist_done           (bank_bist_done[1]),
    .bist_fail           (bank_bist_fail[1*2*WAY_PAIRS +: 2*WAY_PAIRS])
  );

  idir_bank u_bank2 (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .req_valid           (bank_request_valid[2]),
    .req_ready           (bank_ready[2]),
    .req_op              (bank_req_op[2*2 +: 2]),
    .req_core            (bank_req_core[2*CORE_BITS +: CORE_BITS]),
    .req_struct          (bank_req_struct[2*2 +: 2]),
    .req_addr            (bank_req_addr[2*ADDR_BITS +: ADDR_BITS]),
    .req_id              (bank_req_id[2*REQ_ID_BITS +: REQ_ID_BITS]),
    .probe_valid         (bank_probe_valid[2]),
    .probe_ready         (bank_probe_ready[2]),
    .probe_kind          (bank_probe_kind[2*2 +: 2]),
    .probe_addr          (bank_probe_addr[2*ADDR_BITS +: ADDR_BITS]),
    .probe_holders       (bank_probe_holders[2*HOLDER_BITS +: HOLDER_BITS]),
    .probe_id            (bank_probe_id[2*REQ_ID_BITS +: REQ_ID_BITS]),
    .probe_slot          (bank_probe_slot[2*SLOT_BITS +: SLOT_BITS]),
    .release_valid       (bank_release_valid[2]),
    .release_slot        (bank_release_slot[2*SLOT_BITS +: SLOT_BITS]),
    .cfg_way_enable      (cfg_way_enable),
    .cfg_ecc_enable      (cfg_ecc_enable),
    .cfg_inject_valid    (cfg_inject_valid[2]),
    .cfg_inject_presence (cfg_inject_presence),
    .cfg_inject_double   (cfg_inject_double),
    .cfg_inject_first    (cfg_inject_first),
    .cfg_inject_second   (cfg_inject_second),
    .init_done           (bank_init_done[2]),
    .empty               (bank_empty[2]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[2*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out            (scan_out[2*BANK_CHAINS +: BANK_CHAINS]),
    .bist_start          (bank_bist_start),
    .bist_done           (bank_bist_done[2]),
    .bist_fail           (bank_bist_fail[2*2*WAY_PAIRS +: 2*WAY_PAIRS])
  );

  idir_bank u_bank3 (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .req_valid           (bank_request_valid[3]),
    .req_ready           (bank_ready[3]),
    .req_op              (bank_req_op[3*2 +: 2]),
    .req_core            (bank_req_core[3*CORE_BITS +: CORE_BITS]),
    .req_struct          (bank_req_struct[3*2 +: 2]),
    .req_addr            (bank_req_addr[3*ADDR_BITS +: ADDR_BITS]),
    .req_id              (bank_req_id[3*REQ_ID_BITS +: REQ_ID_BITS]),
    .probe_valid         (bank_probe_valid[3]),
    .probe_ready         (bank_probe_ready[3]),
    .probe_kind          (bank_probe_kind[3*2 +: 2]),
    .probe_addr          (bank_probe_addr[3*ADDR_BITS +: ADDR_BITS]),
    .probe_holders       (bank_probe_holders[3*HOLDER_BITS +: HOLDER_BITS]),
    .probe_id            (bank_probe_id[3*REQ_ID_BITS +: REQ_ID_BITS]),
    .probe_slot          (bank_probe_slot[3*SLOT_BITS +: SLOT_BITS]),
    .release_valid       (bank_release_valid[3]),
    .release_slot        (bank_release_slot[3*SLOT_BITS +: SLOT_BITS]),
    .cfg_way_enable      (cfg_way_enable),
    .cfg_ecc_enable      (cfg_ecc_enable),
    .cfg_inject_valid    (cfg_inject_valid[3]),
    .cfg_inject_presence (cfg_inject_presence),
    .cfg_inject_double   (cfg_inject_double),
    .cfg_inject_first    (cfg_inject_first),
    .cfg_inject_second   (cfg_inject_second),
    .init_done           (bank_init_done[3]),
    .empty               (bank_empty[3]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out            (scan_out[3*BANK_CHAINS +: BANK_CHAINS]),
    .bist_start          (bank_bist_start),
    .bist_done           (bank_bist_done[3]),
    .bist_fail           (bank_bist_fail[3*2*WAY_PAIRS +: 2*WAY_PAIRS])
  );

  // top chains are stitched after placement
  assign scan_out[CHAINS-1:BANKS*BANK_CHAINS] = '0;

  // probe rounds
  idir_bank_arbiter u_bank_arbiter (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .probe_valid      (bank_probe_valid),
    .probe_ready      (bank_probe_ready),
    .probe_kind       (bank_probe_kind),
    .probe_addr       (bank_probe_addr),
    .probe_holders    (bank_probe_holders),
    .probe_id         (bank_probe_id),
    .probe_slot       (bank_probe_slot),
    .entry_free       (entry_free),
    .free_entry       (free_entry),
    .allocate         (allocate),
    .allocate_own     (allocate_own),
    .allocate_bank    (allocate_bank),
    .allocate_set     (allocate_set),
    .allocate_id      (allocate_id),
    .allocate_slot    (allocate_slot),
    .allocate_mask    (allocate_mask),
    .queue_write      (queue_write),
    .queue_write_data (queue_write_data)
  );

  idir_ownership_table u_ownership_table (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .directory_ready (directory_ready),
    .entry_free      (entry_free),
    .free_entry      (free_entry),
    .allocate        (allocate),
    .allocate_own    (allocate_own),
    .allocate_bank   (allocate_bank),
    .allocate_set    (allocate_set),
    .allocate_id     (allocate_id),
    .allocate_slot   (allocate_slot),
    .allocate_mask   (allocate_mask),
    .ack_valid       (core_ack_valid),
    .ack_entry       (core_ack_entry),
    .grant_valid     (bank_grant_valid),
    .grant_ready     (bank_grant_ready),
    .grant_id        (bank_grant_id),
    .release_valid   (bank_release_valid),
    .release_slot    (bank_release_slot),
    .empty           (table_empty)
  );

  // probe queues
  idir_probe_queue u_queue0 (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .directory_ready    (directory_ready),
    .credit_limit       (credit_limit[0*(ENTRY_BITS+1) +: ENTRY_BITS+1]),
    .write              (queue_write[0]),
    .write_data         (queue_write_data[0*PROBE_BITS +: PROBE_BITS]),
    .probe_valid        (core_probe_valid[0]),
    .probe_data         (core_probe_data[0*PROBE_BITS +: PROBE_BITS]),
    .credit             (core_credit[0]),
    .empty              (queue_empty[0]),
    .bist_active        (queue_bist_active),
    .bist_read_enable   (queue_bist_read_enable),
    .bist_read_address  (queue_bist_read_address),
    .bist_write_enable  (queue_bist_write_enable),
    .bist_write_address (queue_bist_write_address),
    .bist_write_data    (queue_bist_write_data),
    .bist_read_data     (queue_bist_read_data[0*PROBE_BITS +: PROBE_BITS])
  );

  idir_probe_queue u_queue1 (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .directory_ready    (directory_ready),
    .credit_limit       (credit_limit[1*(ENTRY_BITS+1) +: ENTRY_BITS+1]),
    .write              (queue_write[1]),
    .write_data         (queue_write_data[1*PROBE_BITS +: PROBE_BITS]),
    .probe_valid        (core_probe_valid[1]),
    .probe_data         (core_probe_data[1*PROBE_BITS +: PROBE_BITS]),
    .credit             (core_credit[1]),
    .empty              (queue_empty[1]),
    .bist_active        (queue_bist_active),
    .bist_read_enable   (queue_bist_read_enable),
    .bist_read_address  (queue_bist_read_address),
    .bist_write_enable  (queue_bist_write_enable),
    .bist_write_address (queue_bist_write_address),
    .bist_write_data    (queue_bist_write_data),
    .bist_read_data     (queue_bist_read_data[1*PROBE_BITS +: PROBE_BITS])
  );

  idir_probe_queue u_queue2 (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .directory_ready    (directory_ready),
    .credit_limit       (credit_limit[2*(ENTRY_BITS+1) +: ENTRY_BITS+1]),
    .write              (queue_write[2]),
    .write_data         (queue_write_data[2*PROBE_BITS +: PROBE_BITS]),
    .probe_valid        (core_probe_valid[2]),
    .probe_data         (core_probe_data[2*PROBE_BITS +: PROBE_BITS]),
    .credit             (core_credit[2]),
    .empty              (queue_empty[2]),
    .bist_active        (queue_bist_active),
    .bist_read_enable   (queue_bist_read_enable),
    .bist_read_address  (queue_bist_read_address),
    .bist_write_enable  (queue_bist_write_enable),
    .bist_write_address (queue_bist_write_address),
    .bist_write_data    (queue_bist_write_data),
    .bist_read_data     (queue_bist_read_data[2*PROBE_BITS +: PROBE_BITS])
  );

  idir_probe_queue u_queue3 (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .directory_ready    (directory_ready),
    .credit_limit       (credit_limit[3*(ENTRY_BITS+1) +: ENTRY_BITS+1]),
    .write              (queue_write[3]),
    .write_data         (queue_write_data[3*PROBE_BITS +: PROBE_BITS]),
    .probe_valid        (core_probe_valid[3]),
    .probe_data         (core_probe_data[3*PROBE_BITS +: PROBE_BITS]),
    .credit             (core_credit[3]),
    .empty              (queue_empty[3]),
    .bist_active        (queue_bist_active),
    .bist_read_enable   (queue_bist_read_enable),
    .bist_read_address  (queue_bist_read_address),
    .bist_write_enable  (queue_bist_write_enable),
    .bist_write_address (queue_bist_write_address),
    .bist_write_data    (queue_bist_write_data),
    .bist_read_data     (queue_bist_read_data[3*PROBE_BITS +: PROBE_BITS])
  );

  idir_probe_queue u_queue4 (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .directory_ready    (directory_ready),
    .credit_limit       (credit_limit[4*(ENTRY_BITS+1) +: ENTRY_BITS+1]),
    .write              (queue_write[4]),
    .write_data         (queue_write_data[4*PROBE_BITS +: PROBE_BITS]),
    .probe_valid        (core_probe_valid[4]),
    .probe_data         (core_probe_data[4*PROBE_BITS +: PROBE_BITS]),
    .credit             (core_credit[4]),
    .empty              (queue_empty[4]),
    .bist_active        (queue_bist_active),
    .bist_read_enable   (queue_bist_read_enable),
    .bist_read_address  (queue_bist_read_address),
    .bist_write_enable  (queue_bist_write_enable),
    .bist_write_address (queue_bist_write_address),
    .bist_write_data    (queue_bist_write_data),
    .bist_read_data     (queue_bist_read_data[4*PROBE_BITS +: PROBE_BITS])
  );

  idir_probe_queue u_queue5 (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .directory_ready    (directory_ready),
    .credit_limit       (credit_limit[5*(ENTRY_BITS+1) +: ENTRY_BITS+1]),
    .write              (queue_write[5]),
    .write_data         (queue_write_data[5*PROBE_BITS +: PROBE_BITS]),
    .probe_valid        (core_probe_valid[5]),
    .probe_data         (core_probe_data[5*PROBE_BITS +: PROBE_BITS]),
    .credit             (core_credit[5]),
    .empty              (queue_empty[5]),
    .bist_active        (queue_bist_active),
    .bist_read_enable   (queue_bist_read_enable),
    .bist_read_address  (queue_bist_read_address),
    .bist_write_enable  (queue_bist_write_enable),
    .bist_write_address (queue_bist_write_address),
    .bist_write_data    (queue_bist_write_data),
    .bist_read_data     (queue_bist_read_data[5*PROBE_BITS +: PROBE_BITS])
  );

  idir_probe_queue u_queue6 (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .directory_ready    (directory_ready),
    .credit_limit       (credit_limit[6*(ENTRY_BITS+1) +: ENTRY_BITS+1]),
    .write              (queue_write[6]),
    .write_data         (queue_write_data[6*PROBE_BITS +: PROBE_BITS]),
    .probe_valid        (core_probe_valid[6]),
    .probe_data         (core_probe_data[6*PROBE_BITS +: PROBE_BITS]),
    .credit             (core_credit[6]),
    .empty              (queue_empty[6]),
    .bist_active        (queue_bist_active),
    .bist_read_enable   (queue_bist_read_enable),
    .bist_read_address  (queue_bist_read_address),
    .bist_write_enable  (queue_bist_write_enable),
    .bist_write_address (queue_bist_write_address),
    .bist_write_data    (queue_bist_write_data),
    .bist_read_data     (queue_bist_read_data[6*PROBE_BITS +: PROBE_BITS])
  );

  idir_probe_queue u_queue7 (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .directory_ready    (directory_ready),
    .credit_limit       (credit_limit[7*(ENTRY_BITS+1) +: ENTRY_BITS+1]),
    .write              (queue_write[7]),
    .write_data         (queue_write_data[7*PROBE_BITS +: PROBE_BITS]),
    .probe_valid        (core_probe_valid[7]),
    .probe_data         (core_probe_data[7*PROBE_BITS +: PROBE_BITS]),
    .credit             (core_credit[7]),
    .empty              (queue_empty[7]),
    .bist_active        (queue_bist_active),
    .bist_read_enable   (queue_bist_read_enable),
    .bist_read_address  (queue_bist_read_address),
    .bist_write_enable  (queue_bist_write_enable),
    .bist_write_address (queue_bist_write_address),
    .bist_write_data    (queue_bist_write_data),
    .bist_read_data     (queue_bist_read_data[7*PROBE_BITS +: PROBE_BITS])
  );

  // fill bus
  idir_fill_stage u_fill_stage (
    .clk            (clk),
    .scan_en        (scan_en),
    .fill_in_valid  (fill_in_valid),
    .fill_in_data   (fill_in_data),
    .fill_out_valid (fill_out_valid),
    .fill_out_data  (fill_out_data)
  );

  // memory test
  assign quiet = &bank_empty && &queue_empty && table_empty;

  idir_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .scan_en          (scan_en),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .bist_start_level (bist_start_level),
    .bist_done        (bist_done_tck),
    .bist_fail        (bist_fail_tck)
  );

  idir_bist_control u_bist_control (
    .clk                      (clk),
    .reset                    (reset),
    .scan_en                  (scan_en),
    .tck                      (tck),
    .trst_n                   (trst_n),
    .bist_start_level         (bist_start_level),
    .bist_done_tck            (bist_done_tck),
    .bist_fail_tck            (bist_fail_tck),
    .close_ports              (close_ports),
    .quiet                    (quiet),
    .bank_bist_start          (bank_bist_start),
    .bank_bist_done           (bank_bist_done),
    .bank_bist_fail           (bank_bist_fail),
    .busy                     (bist_busy),
    .queue_bist_active        (queue_bist_active),
    .queue_bist_read_enable   (queue_bist_read_enable),
    .queue_bist_read_address  (queue_bist_read_address),
    .queue_bist_write_enable  (queue_bist_write_enable),
    .queue_bist_write_address (queue_bist_write_address),
    .queue_bist_write_data    (queue_bist_write_data),
    .queue_bist_read_data     (queue_bist_read_data)
  );

endmodule
