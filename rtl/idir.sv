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

endmodule
