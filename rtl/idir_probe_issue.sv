module idir_probe_issue
  import idir_pkg::*;
#(
  parameter int DEPTH = 3
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,

  // message from the presence stage
  input  logic                         push,
  input  logic [1:0]                   push_kind,
  input  logic [ADDR_BITS-1:0]         push_addr,
  input  logic [HOLDER_BITS-1:0]       push_holders,
  input  logic [REQ_ID_BITS-1:0]       push_id,
  input  logic [SLOT_BITS-1:0]         push_slot,

  // lookups past issue that may still push; a new one issues only with an entry left for it
  input  logic [1:0]                   reserved,
  output logic                         room,

  output logic                         probe_valid,
  input  logic                         probe_ready,
  output logic [1:0]                   probe_kind,
  output logic [ADDR_BITS-1:0]         probe_addr,
  output logic [HOLDER_BITS-1:0]       probe_holders,
  output logic [REQ_ID_BITS-1:0]       probe_id,
  output logic [SLOT_BITS-1:0]         probe_slot,

  output logic                         empty
);

  localparam int MESSAGE_BITS = 2 + ADDR_BITS + HOLDER_BITS + REQ_ID_BITS + SLOT_BITS;

  logic [MESSAGE_BITS-1:0]  message;
  logic [MESSAGE_BITS-1:0]  entry [DEPTH];
  logic [DEPTH-1:0]         entry_valid;
  logic [DEPTH-1:0]         entry_clk;
  logic [DEPTH-1:0]         entry_load;
  logic [DEPTH-1:0]         shifted_valid;
  logic                     pop;
  int                       occupied;

  assign message = {push_kind, push_addr, push_holders, push_id, push_slot};

  // entry 0 drives the port, later entries shift down on every pop
  assign probe_valid = entry_valid[0];
  assign {probe_kind, probe_addr, probe_holders, probe_id, probe_slot} = entry[0];
  assign pop = entry_valid[0] && probe_ready;
  assign shifted_valid = entry_valid >> 1;

  always_comb begin
    occupied = 0;
    for (int i = 0; i < DEPTH; i++)
      occupied = occupied + int'(entry_valid[i]);
  end

  assign room = occupied + int'(reserved) < DEPTH;
  assign empty = !entry_valid[0];

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      entry_load[i] = pop ? entry_valid[i] || (push && i == occupied - 1) : push && i == occupied;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (pop)
          entry_valid[i] <= shifted_valid[i] || (push && i == occupied - 1);
        else if (push && i == occupied)
          entry_valid[i] <= 1'b1;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    idir_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [MESSAGE_BITS-1:0] stored;

    if (i + 1 < DEPTH) begin : g_shift
      always_ff @(posedge entry_clk[i]) begin
        if (pop && entry_valid[i + 1])
          stored <= entry[i + 1];
        else
          stored <= message;
      end
    end else begin : g_last
      always_ff @(posedge entry_clk[i]) begin
        stored <= message;
      end
    end

    assign entry[i] = stored;
  end

endmodule
