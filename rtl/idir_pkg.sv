package idir_pkg;

  // sizes
  localparam int BANKS = 4;
  localparam int CORES = 8;
  localparam int STRUCTS = 3;
  localparam int WAYS = 8;
  localparam int SETS = 256;
  localparam int WAY_PAIRS = WAYS / 2;

  localparam int TAG_BITS = 28;
  localparam int SET_BITS = 8;
  localparam int ADDR_BITS = TAG_BITS + SET_BITS;
  localparam int BANK_BITS = 2;
  localparam int LINE_BITS = ADDR_BITS + BANK_BITS;
  localparam int CORE_BITS = 3;
  localparam int WAY_BITS = 3;
  localparam int HOLDER_BITS = CORES * STRUCTS;
  localparam int REQ_ID_BITS = 6;

  // ownership table at the top
  localparam int ENTRIES = 32;
  localparam int ENTRY_BITS = 5;

  // pending table in each partition
  localparam int PENDING_SLOTS = 40;
  localparam int SLOT_BITS = 6;

  // probe message on a core port and in a probe queue
  localparam int PROBE_BITS = 3 + ENTRY_BITS + LINE_BITS;

  // fill bus of the neighbor
  localparam int FILL_BITS = 576;

  // scan
  localparam int BANK_CHAINS = 8;
  localparam int TOP_CHAINS = 8;
  localparam int CHAINS = BANKS * BANK_CHAINS + TOP_CHAINS;

  // request op
  localparam logic [1:0] OP_FILL = 2'd0;
  localparam logic [1:0] OP_EVICT = 2'd1;
  localparam logic [1:0] OP_OWN = 2'd2;
  localparam logic [1:0] OP_CONFIG = 2'd3;

  // holder structure
  localparam logic [1:0] STRUCT_ICACHE = 2'd0;
  localparam logic [1:0] STRUCT_UOP = 2'd1;
  localparam logic [1:0] STRUCT_FETCH = 2'd2;

  // probe kind, partition to top
  localparam logic [1:0] KIND_OWN = 2'd0;
  localparam logic [1:0] KIND_BACK_INVALIDATE = 2'd1;
  localparam logic [1:0] KIND_RECOVER_SET = 2'd2;

  // configuration registers, index in the set field of a config packet
  localparam logic [7:0] REG_WAY_ENABLE = 8'h00;
  localparam logic [7:0] REG_ECC_ENABLE = 8'h01;
  localparam logic [7:0] REG_INJECT = 8'h02;
  localparam logic [7:0] REG_CREDITS = 8'h10;

  // tag way layout, 32 bits
  localparam int TAG_VALID = 28;
  localparam int TAG_USE = 29;
  localparam int TAG_PARITY_LOW = 30;
  localparam int TAG_PARITY_HIGH = 31;

  // presence way layout, 32 bits
  localparam int PRESENCE_PENDING = 24;
  localparam int PRESENCE_CHECK = 25;
  localparam int PRESENCE_SPARE = 31;

  // TAP
  localparam logic [31:0] IDCODE = 32'h1D1C_0A5B;

endpackage
