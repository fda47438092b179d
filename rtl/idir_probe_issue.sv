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
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [MESSAGE_BITS-1:0]  message;
  logic [MESSAGE_BITS-1:0]  entry [DEPTH];
  logic [DEPTH-1:0]         entry_valid;
  logic [DEPTH-1:0]         entry_clk;
  logic [DEPTH-1:0]         entry_load;
  logic                     valid_clk;

  // Messages pushed and popped are counted apart, so that probe_ready reaches only
  // clock gate enables. Entry 0's valid bit is kept as a register, because it drives
  // probe_valid.
  logic [COUNT_BITS-1:0]    push_count;
  logic [COUNT_BITS-1:0]    pop_count;
  logic                     head_valid;
  logic [COUNT_BITS-1:0]    occupied;
  logic                     pop;
  logic                     pop_clk;

  assign message = {push_kind, push_addr, push_holders, push_id, push_slot};

  // entry 0 drives the port, later entries shift down on every pop
  assign probe_valid = head_valid;
  assign {probe_kind, probe_addr, probe_holders, probe_id, probe_slot} = entry[0];
  assign pop = head_valid && probe_ready;

  assign occupied = push_count - pop_count;

  always_comb begin
    entry_valid[0] = head_valid;
    for (int i = 1; i < DEPTH; i++)
      entry_valid[i] = occupied > COUNT_BITS'(i);
  end

  assign room = int'(occupied) + int'(reserved) < DEPTH;
  assign empty = !head_valid;

  // pushes and entry 0's valid bit
  // a push always finds an entry free, because a lookup issues only with one reserved for it
  idir_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (pop || push || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!reset_n) begin
      push_count <= '0;
      head_valid <= 1'b0;
    end else begin
      push_count <= push_count + COUNT_BITS'(push);
      head_valid <= entry_valid[1] || push;
    end
  end

  // pops
  idir_clock_gate u_pop_gate (
    .clk         (clk),
    .enable      (pop || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (pop_clk)
  );

  always_ff @(posedge pop_clk) begin
    if (!reset_n)
      pop_count <= '0;
    else
      pop_count <= pop_count + 1'b1;
  end

  // entry loads
  // an entry above 0 holds a message only while entry 0 does, so probe_ready alone stands for a pop there
  always_comb begin
    entry_load[0] = pop || push && !head_valid;
    for (int i = 1; i < DEPTH; i++)
      entry_load[i] = probe_ready ? entry_valid[i] : push && occupied == COUNT_BITS'(i);
  end

  // an entry loads while the next one is valid only on a pop, so the shift select needs no probe_ready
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
        if (entry_valid[i + 1])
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
