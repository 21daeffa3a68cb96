module ldm_reorder
  import ldm_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      scan_en,

  input  logic [3:0]                order_write,
  input  logic [4*5-1:0]            order_index,
  input  logic [3:0]                order_bank,
  input  logic [4*GROUPS*6-1:0]     order_table,
  input  logic [3:0]                order_core_mod,

  input  logic [3:0]                core_beat_valid,
  input  logic [3:0]                core_beat_ready,
  input  logic [3:0]                core_beat_bank,

  input  logic [63:0]               dec_data,
  input  logic [1:0]                dec_tag,
  input  logic                      dec_valid,
  output logic                      dec_ready,

  output logic [15:0]               tuple_bits,
  output logic [3:0]                tuple_valid,
  input  logic [3:0]                tuple_credit
);

  localparam int TABLE_BITS = GROUPS * 6;
  localparam int ORDER_ENTRIES = 5;
  localparam int ORDER_BITS = ORDER_ENTRIES * 6;
  localparam int ORDER_WORDS = GROUPS / ORDER_ENTRIES;
  localparam int QUEUE_DEPTH = 4;
  localparam int WORDS_QPSK = 127;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_FETCH,
    READ_SEND
  } read_phase_t;

  function automatic logic [12:0] column_rows(input logic core_mod);
    return core_mod ? 13'(CELLS_NUC16) : 13'(CELLS_QPSK);
  endfunction

  function automatic logic [13:0] column_start(input logic core_mod, input logic [2:0] column);
    return core_mod ? 14'(int'(column) * CELLS_NUC16) : 14'(int'(column) * CELLS_QPSK);
  endfunction

  function automatic logic [7:0] column_word(input logic core_mod, input logic [1:0] column);
    return core_mod ? {column, 6'd0} : 8'(int'(column) * WORDS_QPSK);
  endfunction

  function automatic logic [1:0] place_column(input logic core_mod, input logic [5:0] place);
    logic [1:0] column;
    column = '0;
    for (int j = 1; j < 4; j++) begin
      if (int'(place) * GROUP_BITS >= j * int'(column_rows(core_mod))) begin
        column = 2'(j);
      end
    end
    return column;
  endfunction

  function automatic logic [63:0] rotate_left(input logic [63:0] value, input logic [5:0] amount);
    logic [63:0] result;
    result = value;
    for (int k = 0; k < 6; k++) begin
      if (amount[k]) begin
        result = (result << (1 << k)) | (result >> (64 - (1 << k)));
      end
    end
    return result;
  endfunction

  // write engine state
  logic        codeword_active;
  logic        codeword_drop;
  logic        codeword_slot;
  logic [1:0]  codeword_channel;
  logic        codeword_bank;
  logic        codeword_core_mod;
  logic [7:0]  engine_beats;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [5:0]  beat_offset;
  logic        group_valid;
  logic [5:0]  write_group;
  logic [8:0]  group_left;
  logic [12:0] column_left;
  logic [1:0]  write_column;
  logic [5:0]  word_offset;
  logic [7:0]  word_address;

  logic        beat_take;
  logic        drop_take;
  logic        piece_fire;
  logic [6:0]  beat_room;
  logic [6:0]  word_room;
  logic [6:0]  group_room;
  logic [6:0]  column_room;
  logic [6:0]  first_room;
  logic [6:0]  second_room;
  logic [6:0]  piece_length;
  logic [6:0]  piece_end;
  logic        beat_done;
  logic        word_done;
  logic        group_done;
  logic        column_done;
  logic        codeword_complete;
  logic        beat_release;
  logic [63:0] piece_data;
  logic [63:0] piece_mask;

  // group order tables
  // each table is a ring of nine words of five places. the bridge shifts it in word by word, and the
  // ring turns one word after every fifth place read, so the front word always holds the next places
  // and the 45 reads of a codeword leave the ring where it started
  logic [ORDER_BITS-1:0] table_front [4][2];
  logic                  bank_core_mod [4][2];
  logic                  table_turn;

  for (genvar c = 0; c < 4; c++) begin : gen_table_channel
    logic [ORDER_BITS-1:0] staged_word;

    always_comb begin
      staged_word = '0;
      for (int w = 0; w < ORDER_WORDS; w++) begin
        if (order_index[c*5 +: 5] == 5'(w)) begin
          staged_word = staged_word | order_table[c*TABLE_BITS + w*ORDER_BITS +: ORDER_BITS];
        end
      end
    end

    for (genvar b = 0; b < 2; b++) begin : gen_table_bank
      logic                  table_load;
      logic                  table_enable;
      logic                  table_clock;
      logic [ORDER_BITS-1:0] table_word [ORDER_WORDS];
      logic                  core_mod_value;

      assign table_load = order_write[c] && order_index[c*5 +: 5] < 5'(ORDER_WORDS) && order_bank[c] == 1'(b);
      assign table_enable = table_load || (table_turn && codeword_channel == 2'(c) && codeword_bank == 1'(b));

      ldm_clock_gate u_gate (
        .clock(core_clk),
        .enable(table_enable),
        .test_enable(scan_en),
        .gated_clock(table_clock)
      );

      always_ff @(posedge table_clock) begin
        for (int w = 0; w < ORDER_WORDS - 1; w++) begin
          table_word[w] <= table_word[w+1];
        end
        table_word[ORDER_WORDS-1] <= table_load ? staged_word : table_word[0];
        if (table_load) begin
          core_mod_value <= order_core_mod[c];
        end
      end

      assign table_front[c][b] = table_word[0];
      assign bank_core_mod[c][b] = core_mod_value;
    end
  end

  // bank queues per channel
  logic [3:0] queue_waiting;
  logic [3:0] queue_front;
  logic [3:0] queue_pop;

  for (genvar c = 0; c < 4; c++) begin : gen_queue
    logic [10:0]            beat_count;
    logic [QUEUE_DEPTH-1:0] entries;
    logic [1:0]             head;
    logic [2:0]             count;
    logic                   beat_taken;
    logic                   push;

    assign beat_taken = core_beat_valid[c] && core_beat_ready[c];
    assign push = beat_taken && beat_count == 11'(CORE_BEATS - 1);
    assign queue_waiting[c] = count != 3'd0;
    assign queue_front[c] = entries[head];

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        beat_count <= '0;
        entries <= '0;
        head <= '0;
        count <= '0;
      end else begin
        if (push) begin
          beat_count <= '0;
          entries[head + count[1:0]] <= core_beat_bank[c];
        end else if (beat_taken) begin
          beat_count <= beat_count + 11'd1;
        end
        if (queue_pop[c]) begin
          head <= head + 2'd1;
        end
        if (push && !queue_pop[c]) begin
          count <= count + 3'd1;
        end else if (queue_pop[c] && !push) begin
          count <= count - 3'd1;
        end
      end
    end
  end

  // decoder input register
  logic        input_valid;
  logic [63:0] input_data;
  logic [1:0]  input_tag;
  logic [7:0]  arrival_count;
  logic        input_take;
  logic        accept;
  logic        input_valid_next;
  logic [7:0]  arrival_next;
  logic        slot_left;

  logic [1:0]  slot_busy;
  logic [1:0]  slot_finish;
  logic [1:0]  slot_channel [2];

  logic        start_known;
  logic        start_write;
  logic        start_slot;
  logic        start_bank;
  logic        start_core_mod;
  logic [1:0]  start_channel;
  logic        allocate;

  assign accept = dec_valid && dec_ready;
  assign input_valid_next = accept || (input_valid && !input_take);
  assign arrival_next = !accept ? arrival_count : arrival_count == 8'(CODEWORD_BEATS - 1) ? 8'd0 : arrival_count + 8'd1;

  // the first beat of a codeword is taken only with a slot left for it
  assign slot_left = (!slot_busy[0] && !slot_busy[1]) || ((!slot_busy[0] || !slot_busy[1]) && !start_write);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      input_valid <= 1'b0;
      input_tag <= '0;
      arrival_count <= '0;
      dec_ready <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
      arrival_count <= arrival_next;
      dec_ready <= !input_valid_next && (arrival_next != 8'd0 || slot_left);
      if (accept) begin
        input_tag <= dec_tag;
      end
    end
  end

  logic input_clock;

  ldm_clock_gate u_input_gate (
    .clock(core_clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clock(input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_data <= dec_data;
  end

  // slot allocation
  assign allocate = !codeword_active && input_valid;
  assign start_channel = input_tag;
  assign start_known = queue_waiting[start_channel];
  assign start_bank = queue_front[start_channel];
  assign start_core_mod = bank_core_mod[start_channel][start_bank];
  assign start_slot = slot_busy[0];
  assign start_write = allocate && start_known;

  for (genvar c = 0; c < 4; c++) begin : gen_pop
    assign queue_pop[c] = start_write && start_channel == 2'(c);
  end

  // group setup pipeline
  logic [5:0]  setup_index;
  logic [2:0]  setup_entry;
  logic        setup_launch;
  logic        place_valid;
  logic [5:0]  place;
  logic        start_valid;
  logic [13:0] start_bit;
  logic [1:0]  start_column;
  logic        row_valid;
  logic [12:0] row;
  logic [12:0] row_column_left;
  logic [1:0]  row_column;
  logic        next_valid;
  logic [12:0] next_column_left;
  logic [1:0]  next_column;
  logic [5:0]  next_word_offset;
  logic [7:0]  next_word_address;
  logic        next_consume;
  logic [ORDER_BITS-1:0] selected_front;

  always_comb begin
    selected_front = '0;
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 2; b++) begin
        if (codeword_channel == 2'(c) && codeword_bank == 1'(b)) begin
          selected_front = selected_front | table_front[c][b];
        end
      end
    end
  end

  assign table_turn = setup_launch && setup_entry == 3'(ORDER_ENTRIES - 1);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      setup_index <= '0;
      setup_entry <= '0;
      setup_launch <= 1'b0;
      place_valid <= 1'b0;
      start_valid <= 1'b0;
      row_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (start_write) begin
        setup_index <= '0;
        setup_entry <= '0;
        setup_launch <= 1'b1;
      end else if (next_consume && setup_index != 6'(GROUPS - 1)) begin
        setup_index <= setup_index + 6'd1;
        setup_launch <= 1'b1;
      end else begin
        setup_launch <= 1'b0;
      end
      if (setup_launch) begin
        setup_entry <= table_turn ? '0 : setup_entry + 3'd1;
      end
      place_valid <= setup_launch;
      start_valid <= place_valid;
      row_valid <= start_valid;
      if (row_valid) begin
        next_valid <= 1'b1;
      end else if (next_consume) begin
        next_valid <= 1'b0;
      end
    end
  end

  // place to word address
  always_ff @(posedge core_clk) begin
    place <= selected_front[int'(setup_entry)*6 +: 6];
    start_bit <= 14'(int'(place) * GROUP_BITS);
    start_column <= place_column(codeword_core_mod, place);
    row <= 13'(start_bit - column_start(codeword_core_mod, {1'b0, start_column}));
    row_column_left <= 13'(column_start(codeword_core_mod, 3'(start_column) + 3'd1) - start_bit);
    row_column <= start_column;
    if (row_valid) begin
      next_word_address <= column_word(codeword_core_mod, row_column) + 8'(row[12:6]);
      next_word_offset <= row[5:0];
      next_column_left <= row_column_left;
      next_column <= row_column;
    end
  end

  // scatter pieces
  // a piece stays inside one beat, group, column and word, so it is one masked write
  assign piece_fire = codeword_active && !codeword_drop && beat_valid && group_valid;
  assign beat_room = 7'd64 - 7'(beat_offset);
  assign word_room = 7'd64 - 7'(word_offset);
  assign group_room = group_left > 9'd64 ? 7'd64 : 7'(group_left);
  assign column_room = column_left > 13'd64 ? 7'd64 : 7'(column_left);
  assign first_room = beat_room < word_room ? beat_room : word_room;
  assign second_room = group_room < column_room ? group_room : column_room;
  assign piece_length = first_room < second_room ? first_room : second_room;
  assign piece_end = 7'(word_offset) + piece_length;
  assign beat_done = piece_length == beat_room;
  assign word_done = piece_length == word_room;
  assign group_done = 9'(piece_length) == group_left;
  assign column_done = 13'(piece_length) == column_left;
  assign codeword_complete = piece_fire && group_done && write_group == 6'(GROUPS - 1);
  assign beat_release = beat_done || codeword_complete;
  assign piece_data = rotate_left(beat_data, word_offset - beat_offset);
  assign piece_mask = ({64{1'b1}} << word_offset) & ~({64{1'b1}} << piece_end);

  assign next_consume = next_valid && (!group_valid || (piece_fire && group_done));
  assign beat_take = codeword_active && !codeword_drop && input_valid && engine_beats != 8'(CODEWORD_BEATS)
                     && (!beat_valid || (piece_fire && beat_release));
  assign drop_take = codeword_active && codeword_drop && input_valid;
  assign input_take = allocate || beat_take || drop_take;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      codeword_active <= 1'b0;
      codeword_drop <= 1'b0;
      codeword_slot <= 1'b0;
      codeword_channel <= '0;
      codeword_bank <= 1'b0;
      codeword_core_mod <= 1'b0;
      engine_beats <= '0;
      beat_valid <= 1'b0;
      beat_offset <= '0;
    end else begin
      if (allocate) begin
        codeword_active <= 1'b1;
        codeword_drop <= !start_known;
        codeword_slot <= start_slot;
        codeword_channel <= start_channel;
        codeword_bank <= start_bank;
        codeword_core_mod <= start_core_mod;
        engine_beats <= 8'd1;
      end else begin
        if (beat_take || drop_take) begin
          engine_beats <= engine_beats + 8'd1;
        end
        if (codeword_complete || (drop_take && engine_beats == 8'(CODEWORD_BEATS - 1))) begin
          codeword_active <= 1'b0;
        end
      end

      if (start_write || beat_take) begin
        beat_valid <= 1'b1;
        beat_offset <= '0;
      end else if (piece_fire) begin
        beat_offset <= beat_offset + 6'(piece_length);
        if (beat_release) begin
          beat_valid <= 1'b0;
        end
      end
    end
  end

  logic beat_clock;

  ldm_clock_gate u_beat_gate (
    .clock(core_clk),
    .enable(start_write || beat_take),
    .test_enable(scan_en),
    .gated_clock(beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data <= input_data;
  end

  // group, column and word tracking
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      group_valid <= 1'b0;
      write_group <= '0;
      group_left <= '0;
      column_left <= '0;
      write_column <= '0;
      word_offset <= '0;
      word_address <= '0;
    end else if (next_consume) begin
      group_valid <= 1'b1;
      write_group <= setup_index;
      group_left <= 9'(GROUP_BITS);
      column_left <= next_column_left;
      write_column <= next_column;
      word_offset <= next_word_offset;
      word_address <= next_word_address;
    end else if (piece_fire) begin
      group_left <= group_left - 9'(piece_length);
      if (group_done) begin
        group_valid <= 1'b0;
      end else if (column_done) begin
        column_left <= column_rows(codeword_core_mod);
        write_column <= write_column + 2'd1;
        word_offset <= '0;
        word_address <= column_word(codeword_core_mod, write_column + 2'd1);
      end else begin
        column_left <= column_left - 13'(piece_length);
        word_offset <= word_offset + 6'(piece_length);
        if (word_done) begin
          word_address <= word_address + 8'd1;
        end
      end
    end
  end

  // slot memories
  logic [1:0]  sram_enable;
  logic [1:0]  sram_write;
  logic [1:0]  sram_read;
  logic [7:0]  sram_address [2];
  logic [63:0] sram_data;
  logic [63:0] sram_mask;
  logic [63:0] sram_read_data [2];
  logic [1:0]  read_issue;
  logic [7:0]  read_address [2];

  logic piece_clock;

  ldm_clock_gate u_piece_gate (
    .clock(core_clk),
    .enable(piece_fire),
    .test_enable(scan_en),
    .gated_clock(piece_clock)
  );

  always_ff @(posedge piece_clock) begin
    sram_data <= piece_data;
    sram_mask <= piece_mask;
  end

  for (genvar s = 0; s < 2; s++) begin : gen_slot_memory
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        sram_enable[s] <= 1'b0;
        sram_write[s] <= 1'b0;
        sram_read[s] <= 1'b0;
        sram_address[s] <= '0;
      end else if (piece_fire && codeword_slot == 1'(s)) begin
        sram_enable[s] <= 1'b1;
        sram_write[s] <= 1'b1;
        sram_read[s] <= 1'b0;
        sram_address[s] <= word_address;
      end else if (read_issue[s]) begin
        sram_enable[s] <= 1'b1;
        sram_write[s] <= 1'b0;
        sram_read[s] <= 1'b1;
        sram_address[s] <= read_address[s];
      end else begin
        sram_enable[s] <= 1'b0;
        sram_write[s] <= 1'b0;
        sram_read[s] <= 1'b0;
      end
    end

    ldm_sram_256x32 u_sram_low (
      .clock(core_clk),
      .enable(sram_enable[s]),
      .write_enable(sram_write[s]),
      .read_enable(sram_read[s]),
      .address(sram_address[s]),
      .write_data(sram_data[31:0]),
      .bit_mask(sram_mask[31:0]),
      .read_data(sram_read_data[s][31:0])
    );

    ldm_sram_256x32 u_sram_high (
      .clock(core_clk),
      .enable(sram_enable[s]),
      .write_enable(sram_write[s]),
      .read_enable(sram_read[s]),
      .address(sram_address[s]),
      .write_data(sram_data[63:32]),
      .bit_mask(sram_mask[63:32]),
      .read_data(sram_read_data[s][63:32])
    );
  end

  // column reads per slot
  logic [3:0] credit_available;
  logic [1:0] slot_send;
  logic [3:0] slot_tuple [2];

  for (genvar s = 0; s < 2; s++) begin : gen_slot
    read_phase_t phase;
    logic        busy;
    logic        written;
    logic        waits;
    logic        core_mod;
    logic [1:0]  channel;
    logic [6:0]  chunk;
    logic [5:0]  offset;
    logic [2:0]  fetch_step;
    logic [2:0]  columns;
    logic [12:0] cell_index;
    logic        last_cell;
    logic        allocate_here;
    logic        complete_here;
    logic [63:0] column_bits [4];

    assign allocate_here = start_write && start_slot == 1'(s);
    assign complete_here = codeword_complete && codeword_slot == 1'(s);
    assign columns = core_mod ? 3'd4 : 3'd2;
    assign cell_index = {chunk, offset};
    assign last_cell = cell_index == column_rows(core_mod) - 13'd1;
    assign read_issue[s] = phase == READ_FETCH && fetch_step < columns;
    assign read_address[s] = column_word(core_mod, fetch_step[1:0]) + 8'(chunk);
    assign slot_send[s] = phase == READ_SEND && credit_available[channel];
    assign slot_finish[s] = slot_send[s] && last_cell;
    assign slot_busy[s] = busy;
    assign slot_channel[s] = channel;
    assign slot_tuple[s] = core_mod ? {column_bits[3][offset], column_bits[2][offset], column_bits[1][offset], column_bits[0][offset]}
                                    : {2'b00, column_bits[1][offset], column_bits[0][offset]};

    // a codeword of the same channel in the other slot is older and goes first
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        phase <= READ_IDLE;
        busy <= 1'b0;
        written <= 1'b0;
        waits <= 1'b0;
        core_mod <= 1'b0;
        channel <= '0;
        chunk <= '0;
        offset <= '0;
        fetch_step <= '0;
      end else if (allocate_here) begin
        phase <= READ_IDLE;
        busy <= 1'b1;
        written <= 1'b0;
        waits <= slot_busy[1-s] && !slot_finish[1-s] && slot_channel[1-s] == start_channel;
        core_mod <= start_core_mod;
        channel <= start_channel;
        chunk <= '0;
        offset <= '0;
      end else begin
        if (complete_here) begin
          written <= 1'b1;
        end
        if (slot_finish[1-s]) begin
          waits <= 1'b0;
        end
        case (phase)
          READ_IDLE: begin
            if (written && !waits) begin
              phase <= READ_FETCH;
              fetch_step <= '0;
            end
          end

          READ_FETCH: begin
            fetch_step <= fetch_step + 3'd1;
            if (fetch_step == columns + 3'd1) begin
              phase <= READ_SEND;
              offset <= '0;
            end
          end

          READ_SEND: begin
            if (slot_send[s]) begin
              offset <= offset + 6'd1;
              if (last_cell) begin
                phase <= READ_IDLE;
                busy <= 1'b0;
                written <= 1'b0;
              end else if (offset == 6'd63) begin
                phase <= READ_FETCH;
                chunk <= chunk + 7'd1;
                fetch_step <= '0;
              end
            end
          end

          default: begin
            phase <= READ_IDLE;
          end
        endcase
      end
    end

    // a word read in fetch step n lands in the macro output two steps later
    for (genvar j = 0; j < 4; j++) begin : gen_column
      logic        column_enable;
      logic        column_clock;
      logic [63:0] column_value;

      assign column_enable = phase == READ_FETCH && fetch_step == 3'(j + 2);

      ldm_clock_gate u_gate (
        .clock(core_clk),
        .enable(column_enable),
        .test_enable(scan_en),
        .gated_clock(column_clock)
      );

      always_ff @(posedge column_clock) begin
        column_value <= sram_read_data[s];
      end

      assign column_bits[j] = column_value;
    end
  end

  // tuple registers and credits
  for (genvar c = 0; c < 4; c++) begin : gen_tuple
    logic       send_zero;
    logic       send_one;
    logic       credit_return;
    logic [2:0] credit_count;

    assign send_zero = slot_send[0] && slot_channel[0] == 2'(c);
    assign send_one = slot_send[1] && slot_channel[1] == 2'(c);
    assign credit_available[c] = credit_count != 3'd0;

    // the partition's credit pulse crosses up to 2.7 mm, so it is registered before use
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        tuple_valid[c] <= 1'b0;
        tuple_bits[c*4 +: 4] <= '0;
        credit_return <= 1'b0;
        credit_count <= 3'(TUPLE_CREDITS);
      end else begin
        tuple_valid[c] <= send_zero || send_one;
        if (send_zero || send_one) begin
          tuple_bits[c*4 +: 4] <= send_zero ? slot_tuple[0] : slot_tuple[1];
        end
        credit_return <= tuple_credit[c];
        if ((send_zero || send_one) && !credit_return) begin
          credit_count <= credit_count - 3'd1;
        end else if (credit_return && !(send_zero || send_one)) begin
          credit_count <= credit_count + 3'd1;
        end
      end
    end
  end

endmodule
