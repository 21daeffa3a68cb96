module ldm_tuple_input
  import ldm_pkg::*;
(
  input  logic       core_clk,
  input  logic       core_rst_n,

  input  logic [3:0] tuple_bits,
  input  logic       tuple_valid,
  output logic       tuple_credit,

  output logic       head_valid,
  output logic [3:0] head_bits,
  input  logic       head_take
);

  localparam int POINTER_BITS = $clog2(TUPLE_CREDITS);

  logic [3:0]              port_bits;
  logic                    port_loaded;
  logic [3:0]              fifo_bits [TUPLE_CREDITS];
  logic [POINTER_BITS-1:0] fifo_write;
  logic [POINTER_BITS-1:0] fifo_read;
  logic [POINTER_BITS:0]   fifo_count;

  // pin register
  always_ff @(posedge core_clk) begin
    port_bits <= tuple_bits;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      port_loaded <= 1'b0;
    end else begin
      port_loaded <= tuple_valid;
    end
  end

  // tuple fifo
  // the top holds a credit for every free entry, and a loaded pin register always finds room
  always_ff @(posedge core_clk) begin
    if (port_loaded) begin
      fifo_bits[fifo_write] <= port_bits;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      tuple_credit <= 1'b0;
    end else begin
      if (port_loaded) begin
        fifo_write <= fifo_write + 1'b1;
      end
      if (head_take) begin
        fifo_read <= fifo_read + 1'b1;
      end
      fifo_count <= fifo_count + (POINTER_BITS + 1)'(port_loaded) - (POINTER_BITS + 1)'(head_take);
      tuple_credit <= head_take;
    end
  end

  assign head_valid = fifo_count != '0;
  assign head_bits = fifo_bits[fifo_read];

endmodule
