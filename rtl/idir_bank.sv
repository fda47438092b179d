module idir_bank
  import idir_pkg::*;
#(
  parameter int REQUEST_QUEUE_DEPTH = 16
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

endmodule
