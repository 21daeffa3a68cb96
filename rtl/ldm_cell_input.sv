module ldm_cell_input
  import ldm_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [31:0] cell_data,
  input  logic        cell_valid,
  output logic        cell_ready,
  output logic        mark_error,

  input  logic        applied,
  input  logic        input_bank,
  input  logic [1:0]  core_mod,
  output logic        block_start,

  input  logic [14:0] ring_count,
  output logic        store_valid,
  output logic [31:0] store_cell,

  output logic        core_cell_valid,
  input  logic        core_cell_ready,
  output logic [11:0] core_cell_i,
  output logic [11:0] core_cell_q,
  output logic [5:0]  core_cell_csi,
  output logic        core_cell_bank,
  output logic        core_cell_last
);

  localparam int QUEUE_DEPTH = 4;

  logic [31:0] port_cell;
  logic        port_loaded;
  logic        first_mark;
  logic        last_mark;
  logic        in_block;
  logic        block_bank;
  logic        block_faulted;
  logic [12:0] cell_index;
  logic [12:0] final_index;
  logic        block_end;
  logic        cell_bank;
  logic        fault;
  logic        first_fault;

  logic [31:0] queue_cell [QUEUE_DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        queue_pop;
  logic [14:0] ring_load;
  logic [2:0]  queue_load;

  // pin register
  always_ff @(posedge core_clk) begin
    port_cell <= cell_data;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      port_loaded <= 1'b0;
    end else begin
      port_loaded <= cell_valid && cell_ready;
    end
  end

  // block marks and length
  assign first_mark = port_cell[30];
  assign last_mark = port_cell[31];
  assign block_start = port_loaded && !in_block && first_mark;
  assign store_valid = port_loaded && (in_block || first_mark);
  assign cell_bank = in_block ? block_bank : input_bank;
  assign final_index = core_mod[block_bank] ? 13'(CELLS_NUC16 - 1) : 13'(CELLS_QPSK - 1);
  assign block_end = port_loaded && in_block && cell_index == final_index;

  always_comb begin
    if (block_start) begin
      fault = last_mark;
    end else if (block_end) begin
      fault = !last_mark;
    end else begin
      fault = first_mark || last_mark;
    end
  end

  assign first_fault = store_valid && fault && !(in_block && block_faulted);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_block <= 1'b0;
      block_bank <= 1'b0;
      block_faulted <= 1'b0;
      cell_index <= '0;
      mark_error <= 1'b0;
    end else begin
      mark_error <= first_fault;
      if (block_start) begin
        in_block <= 1'b1;
        block_bank <= input_bank;
        block_faulted <= fault;
        cell_index <= 13'd1;
      end else if (store_valid) begin
        block_faulted <= block_faulted || fault;
        cell_index <= cell_index + 13'd1;
        if (block_end) begin
          in_block <= 1'b0;
        end
      end
    end
  end

  // stored cell and core queue entry
  assign store_cell = {block_end, cell_bank, port_cell[29:0]};

  always_ff @(posedge core_clk) begin
    if (store_valid) begin
      queue_cell[queue_write] <= store_cell;
    end
  end

  assign queue_pop = core_cell_valid && core_cell_ready;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (store_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(store_valid) - 3'(queue_pop);
    end
  end

  assign core_cell_valid = queue_count != 3'd0;
  assign core_cell_i = queue_cell[queue_read][11:0];
  assign core_cell_q = queue_cell[queue_read][23:12];
  assign core_cell_csi = queue_cell[queue_read][29:24];
  assign core_cell_bank = queue_cell[queue_read][30];
  assign core_cell_last = queue_cell[queue_read][31];

  // ready one cycle ahead
  // the sums also count the cell in the pin register and a transfer that may come at the next edge,
  // because the fill levels see a cell only once it leaves the pin register
  assign ring_load = ring_count + 15'(store_valid) + 15'(cell_ready);
  assign queue_load = queue_count + 3'(store_valid) + 3'(cell_ready);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cell_ready <= 1'b0;
    end else begin
      cell_ready <= applied && ring_load < 15'(RING_CELLS) && queue_load < 3'(QUEUE_DEPTH);
    end
  end

endmodule
