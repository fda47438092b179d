module idir_march #(
  parameter int MACROS = 8,
  parameter int WIDTH = 64,
  parameter int ADDRESS_BITS = 8,
  parameter bit SWEEP = 1'b1
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    start,
  input  logic                    sweep,
  output logic                    enable,
  output logic                    write,
  output logic [ADDRESS_BITS-1:0] address,
  output logic                    value,
  input  logic [MACROS*WIDTH-1:0] read_data,
  output logic                    done,
  output logic [MACROS-1:0]       fail
);

  // march c- elements, then the zero sweep
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 down r0, 6 up w0
  // the written value is element[0] and the expected read value its inverse
  localparam logic [2:0] ELEMENT_LAST = 3'd5;
  localparam logic [2:0] ELEMENT_SWEEP = 3'd6;

  function automatic logic has_read(input logic [2:0] element_index);
    return element_index >= 3'd1 && element_index <= ELEMENT_LAST;
  endfunction

  function automatic logic has_write(input logic [2:0] element_index);
    return element_index != ELEMENT_LAST;
  endfunction

  function automatic logic is_down(input logic [2:0] element_index);
    return element_index >= 3'd3 && element_index <= ELEMENT_LAST;
  endfunction

  logic [2:0] element;
  logic [2:0] element_next;
  logic       address_last;
  logic       step;
  logic       finish;
  logic       check;
  logic       check_value;
  logic       check_final;

  assign element_next = element + 3'd1;
  assign address_last = address == (is_down(element) ? '0 : '1);
  assign step = write | ~has_write(element);
  assign finish = element == ELEMENT_SWEEP || (element == ELEMENT_LAST && !SWEEP);
  assign value = element[0];

  // operation sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      write <= 1'b0;
      element <= ELEMENT_SWEEP;
      address <= '0;
    end else if (start) begin
      enable <= 1'b1;
      write <= 1'b1;
      element <= '0;
      address <= '0;
    end else if (sweep) begin
      enable <= 1'b1;
      write <= 1'b1;
      element <= ELEMENT_SWEEP;
      address <= '0;
    end else if (enable) begin
      if (!step) begin
        write <= 1'b1;
      end else if (!address_last) begin
        write <= ~has_read(element);
        address <= is_down(element) ? address - 1'b1 : address + 1'b1;
      end else if (finish) begin
        enable <= 1'b0;
        write <= 1'b0;
      end else begin
        element <= element_next;
        write <= ~has_read(element_next);
        address <= is_down(element_next) ? '1 : '0;
      end
    end
  end

  // read check, one cycle behind the read
  always_ff @(posedge clk) begin
    if (reset) begin
      check <= 1'b0;
      check_final <= 1'b0;
    end else begin
      check <= enable & ~write;
      check_final <= enable & ~write & address_last & element == ELEMENT_LAST;
    end
  end

  always_ff @(posedge clk) begin
    check_value <= ~element[0];
  end

  // sticky fail bits
  always_ff @(posedge clk) begin
    if (reset || start) begin
      fail <= '0;
      done <= 1'b0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        if (check && read_data[m*WIDTH +: WIDTH] != {WIDTH{check_value}})
          fail[m] <= 1'b1;
      end
      if (check_final)
        done <= 1'b1;
    end
  end

endmodule
