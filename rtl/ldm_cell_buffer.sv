module ldm_cell_buffer
  import ldm_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        store_valid,
  input  logic [31:0] store_cell,
  output logic [14:0] ring_count,

  output logic        stored_valid,
  output logic [31:0] stored_cell,
  input  logic        stored_take
);

  localparam int MACROS = 4;

  logic [14:0] write_cell;
  logic [63:0] write_data;
  logic        write_now;
  logic [1:0]  write_macro;

  logic [13:0] fetch_word;
  logic [1:0]  fetch_macro;
  logic        write_conflict;
  logic        fetch_go;

  logic [13:0] next_cell;
  logic [1:0]  next_macro;
  logic        next_loaded;
  logic        head_load;
  logic        word_done;

  logic [MACROS-1:0] macro_write;
  logic [MACROS-1:0] macro_read;
  logic [10:0]       macro_address [MACROS];
  logic [63:0]       macro_data [MACROS];
  logic [63:0]       read_data [MACROS];
  logic [MACROS-1:0] read_arriving;
  logic [MACROS-1:0] read_loaded;
  logic [MACROS-1:0] read_busy;

  // write pairing
  assign write_now = store_valid && write_cell[0];
  assign write_macro = write_cell[2:1];

  always_ff @(posedge core_clk) begin
    if (store_valid && !write_cell[0]) begin
      write_data[31:0] <= store_cell;
    end
    if (write_now) begin
      write_data[63:32] <= store_cell;
    end
  end

  // prefetch in word order
  // word w sits in macro w mod 4, and the four read registers hold the next four words
  assign fetch_macro = fetch_word[1:0];
  assign write_conflict = write_now && write_macro == fetch_macro;
  assign fetch_go = fetch_word != write_cell[14:1] && !read_busy[fetch_macro] && !write_conflict;

  // prefetch register for the cancel unit
  // a word's macro is released once its second cell has moved here, not when that cell is taken
  assign next_macro = next_cell[2:1];
  assign next_loaded = read_loaded[next_macro];
  assign head_load = next_loaded && (!stored_valid || stored_take);
  assign word_done = head_load && next_cell[0];

  always_ff @(posedge core_clk) begin
    if (head_load) begin
      stored_cell <= next_cell[0] ? read_data[next_macro][63:32] : read_data[next_macro][31:0];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_cell <= '0;
      fetch_word <= '0;
      next_cell <= '0;
      stored_valid <= 1'b0;
      ring_count <= '0;
    end else begin
      write_cell <= write_cell + 15'(store_valid);
      fetch_word <= fetch_word + 14'(fetch_go);
      next_cell <= next_cell + 14'(head_load);
      if (!stored_valid || stored_take) begin
        stored_valid <= next_loaded;
      end
      ring_count <= ring_count + 15'(store_valid) - 15'(stored_take);
    end
  end

  // macros and read registers
  for (genvar m = 0; m < MACROS; m++) begin : gen_macro
    logic write_here;
    logic read_here;

    assign write_here = write_now && write_macro == 2'(m);
    assign read_here = fetch_go && fetch_macro == 2'(m);

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        macro_write[m] <= 1'b0;
        macro_read[m] <= 1'b0;
        read_arriving[m] <= 1'b0;
        read_loaded[m] <= 1'b0;
        read_busy[m] <= 1'b0;
      end else begin
        macro_write[m] <= write_here;
        macro_read[m] <= read_here;
        read_arriving[m] <= macro_read[m];
        if (word_done && next_macro == 2'(m)) begin
          read_loaded[m] <= 1'b0;
          read_busy[m] <= 1'b0;
        end else begin
          if (read_arriving[m]) begin
            read_loaded[m] <= 1'b1;
          end
          if (read_here) begin
            read_busy[m] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (write_here) begin
        macro_address[m] <= write_cell[13:3];
      end else if (read_here) begin
        macro_address[m] <= fetch_word[12:2];
      end
    end

    ldm_sram_2048x64 u_sram (
      .clock(core_clk),
      .enable(macro_write[m] || macro_read[m]),
      .write_enable(macro_write[m]),
      .read_enable(macro_read[m]),
      .address(macro_address[m]),
      .write_data(write_data),
      .read_data(macro_data[m])
    );

    // no load enable, to keep A_DOUT straight into the flop. the macro holds its output between reads
    always_ff @(posedge core_clk) begin
      read_data[m] <= macro_data[m];
    end
  end

endmodule
