`timescale 1ns/1ps

module ldm_top_tb;

  localparam int CHANNELS = 4;
  localparam int CORE_BEATS = 2025;
  localparam int CODEWORD_BEATS = 254;
  localparam int RING_CELLS = 16384;
  localparam int STAGING_WORDS = 34;
  localparam int CONFIG_STRIDE = 64;
  localparam int BLOCK_STRIDE = 16;
  localparam int PLAN_ENTRIES = 16;
  localparam int NONE = 255;
  localparam int DECODE_LATENCY = 64;
  localparam int RELEASE_EDGES = 3;
  localparam int PULSE_BEAT = 200;
  localparam int MAX_ERRORS = 20;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real HCLK_OFFSET_NS = 3.3;
  localparam logic [31:0] ID_VALUE = 32'h4C44_4D31;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h000;
  localparam logic [11:0] MODES = 12'h004;
  localparam logic [11:0] GAINS = 12'h008;
  localparam logic [11:0] ENH_POINT7 = 12'h03C;
  localparam logic [11:0] GROUP_ORDER3 = 12'h08C;
  localparam logic [11:0] ID = 12'h800;
  localparam logic [11:0] CORE_STATE = 12'h804;

  typedef struct {
    int block;
    int stray;
    int marks;
  } cell_item_t;

  typedef struct {
    int channel;
    int block;
    longint ready_cycle;
  } codeword_t;

  typedef struct {
    bit write;
    bit other;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] data;
    bit expect_error;
    bit check;
    logic [31:0] expected;
    logic [31:0] mask;
    bit error;
    logic [31:0] rdata;
  } ahb_transfer_t;

  // clocks and resets

  real core_period_ns;
  logic core_clk;
  logic hclk;
  logic core_rst_n;
  logic hresetn;
  logic test_mode;
  longint cycle;

  // a core reset as the bench sees it at a rising edge, which includes a pulse that fell between two edges
  bit reset_pulse;
  wire core_in_reset = !core_rst_n || reset_pulse;

  initial begin
    core_period_ns = 11.574;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_OFFSET_NS);
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  initial cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // dut

  logic [31:0] cell_data [CHANNELS];
  logic [CHANNELS-1:0] cell_valid;
  wire [CHANNELS-1:0] cell_ready;
  wire [47:0] core_llr_data;
  wire [1:0] core_llr_tag;
  wire core_llr_valid;
  logic core_llr_ready;
  wire [47:0] enh_llr_data;
  wire [1:0] enh_llr_tag;
  wire enh_llr_valid;
  logic enh_llr_ready;
  logic [63:0] dec_data;
  logic [1:0] dec_tag;
  logic dec_valid;
  wire dec_ready;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  wire hready;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;
  wire [9:0] scan_out;

  ldm_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cell0_data(cell_data[0]),
    .cell0_valid(cell_valid[0]),
    .cell0_ready(cell_ready[0]),
    .cell1_data(cell_data[1]),
    .cell1_valid(cell_valid[1]),
    .cell1_ready(cell_ready[1]),
    .cell2_data(cell_data[2]),
    .cell2_valid(cell_valid[2]),
    .cell2_ready(cell_ready[2]),
    .cell3_data(cell_data[3]),
    .cell3_valid(cell_valid[3]),
    .cell3_ready(cell_ready[3]),
    .core_llr_data(core_llr_data),
    .core_llr_tag(core_llr_tag),
    .core_llr_valid(core_llr_valid),
    .core_llr_ready(core_llr_ready),
    .enh_llr_data(enh_llr_data),
    .enh_llr_tag(enh_llr_tag),
    .enh_llr_valid(enh_llr_valid),
    .enh_llr_ready(enh_llr_ready),
    .dec_data(dec_data),
    .dec_tag(dec_tag),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(10'd0),
    .scan_out(scan_out)
  );

  // vectors

  logic [31:0] configs [0:1023];
  logic [31:0] blocks [0:511];
  logic [7:0] plans [0:1023];
  logic [31:0] cells [0:131071];
  logic [47:0] core_beats [0:65535];
  logic [47:0] enh_beats [0:131071];
  logic [63:0] decoded [0:8191];

  initial begin
    $readmemh("tests/cases/top/configs.hex", configs);
    $readmemh("tests/cases/top/blocks.hex", blocks);
    $readmemh("tests/cases/top/plans.hex", plans);
    $readmemh("tests/cases/top/cells.hex", cells);
    $readmemh("tests/cases/top/core.hex", core_beats);
    $readmemh("tests/cases/top/enh.hex", enh_beats);
    $readmemh("tests/cases/top/decoded.hex", decoded);
  end

  int test_number;
  string test_name;

  function automatic int block_config(int b);
    return int'(blocks[b * BLOCK_STRIDE + 0]);
  endfunction

  function automatic int block_cells(int b);
    return int'(blocks[b * BLOCK_STRIDE + 1]);
  endfunction

  function automatic int cell_offset(int b);
    return int'(blocks[b * BLOCK_STRIDE + 2]);
  endfunction

  function automatic int core_offset(int b);
    return int'(blocks[b * BLOCK_STRIDE + 3]);
  endfunction

  function automatic int enh_count(int b);
    return int'(blocks[b * BLOCK_STRIDE + 4]);
  endfunction

  function automatic int enh_offset(int b);
    return int'(blocks[b * BLOCK_STRIDE + 5]);
  endfunction

  function automatic int codeword_offset(int b);
    return int'(blocks[b * BLOCK_STRIDE + 6]);
  endfunction

  function automatic int core_bits(int b);
    return int'(blocks[b * BLOCK_STRIDE + 7]);
  endfunction

  function automatic int enh_bits(int b);
    return int'(blocks[b * BLOCK_STRIDE + 8]);
  endfunction

  function automatic bit block_zero(int b);
    return blocks[b * BLOCK_STRIDE + 9] != 0;
  endfunction

  function automatic int plan_block(int c, int k);
    return int'(plans[(test_number * CHANNELS + c) * PLAN_ENTRIES + k]);
  endfunction

  function automatic logic [31:0] staging_word(int config_index, int i);
    return configs[config_index * CONFIG_STRIDE + i];
  endfunction

  function automatic logic [11:0] staging_offset(int i);
    if (i == 0)
      return MODES;
    if (i == 1)
      return GAINS;
    if (i < 6)
      return 12'(32'h010 + 4 * (i - 2));
    if (i < 22)
      return 12'(32'h020 + 4 * (i - 6));
    return 12'(32'h080 + 4 * (i - 22));
  endfunction

  function automatic logic [31:0] staging_mask(int i);
    if (i == 0)
      return 32'h001F_1F07;
    if (i < 22)
      return 32'h00FF_FFFF;
    if (i == STAGING_WORDS - 1)
      return 32'h0000_003F;
    return 32'h3F3F_3F3F;
  endfunction

  function automatic logic [11:0] register(int c, logic [11:0] offset);
    return 12'(c * 32'h100) + offset;
  endfunction

  // failures

  int errors;
  initial errors = 0;

  task automatic report_and_finish();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  task automatic fail(string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL at cycle %0d: %s", cycle, text);
    if (errors == MAX_ERRORS)
      report_and_finish();
  endtask

  // scan chain ends in functional mode
  // scan_out must stay zero while scan_en is low, on the final netlist too, because the functional
  // constraints cut those paths and rely on scan_en gating every chain end
  always @(posedge core_clk) begin
    if (core_rst_n && scan_out !== 10'd0)
      fail($sformatf("scan_out %b while scan_en is low", scan_out));
  end

  longint cycle_limit;
  initial cycle_limit = 200000;

  always @(posedge core_clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle));
      report_and_finish();
    end
  end

  // shared bookkeeping

  cell_item_t cell_queue [CHANNELS][$];
  cell_item_t source_item [CHANNELS];
  bit source_active [CHANNELS];
  int source_index [CHANNELS];
  int pause_at [CHANNELS];
  int cell_spacing [CHANNELS];
  int spacing_left [CHANNELS];
  longint cells_taken [CHANNELS];
  int cell_refused [CHANNELS];
  longint last_cell_cycle [CHANNELS];

  int core_queue [CHANNELS][$];
  int core_position [CHANNELS];
  int core_done [CHANNELS];
  int enh_queue [CHANNELS][$];
  int enh_position [CHANNELS];
  int enh_done [CHANNELS];
  longint enh_done_cycle [CHANNELS][$];

  codeword_t return_queue [$];
  int return_pick;
  int return_beat;
  int codewords_returned;
  int strays_returned;
  bit dec_hold;
  bit dec_hold_channel [CHANNELS];
  int dec_gap;

  bit stall_enable;
  bit core_stalled;
  bit enh_stalled;
  int core_stall_left;
  int enh_stall_left;
  bit enh_hold;
  int hold_channel;
  int hold_block;
  int hold_position;
  bit hold_triggered;

  int applied_config [CHANNELS];

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      cell_data[c] = 32'd0;
      source_item[c] = '{block: -1, stray: 0, marks: 0};
      source_active[c] = 1'b0;
      source_index[c] = 0;
      pause_at[c] = -1;
      cell_spacing[c] = 0;
      spacing_left[c] = 0;
      cells_taken[c] = 0;
      cell_refused[c] = 0;
      last_cell_cycle[c] = 0;
      core_position[c] = 0;
      core_done[c] = 0;
      enh_position[c] = 0;
      enh_done[c] = 0;
      applied_config[c] = -1;
      dec_hold_channel[c] = 1'b0;
    end
    cell_valid = '0;
    core_llr_ready = 1'b0;
    enh_llr_ready = 1'b0;
    dec_data = 64'd0;
    dec_tag = 2'd0;
    dec_valid = 1'b0;
    return_pick = 0;
    return_beat = 0;
    codewords_returned = 0;
    strays_returned = 0;
    dec_hold = 1'b0;
    dec_gap = 0;
    stall_enable = 1'b0;
    core_stalled = 1'b0;
    enh_stalled = 1'b0;
    core_stall_left = 0;
    enh_stall_left = 0;
    enh_hold = 1'b0;
    hold_channel = -1;
    hold_block = -1;
    hold_position = -1;
    hold_triggered = 1'b0;
  end

  // cell sources

  function automatic int item_length(cell_item_t item);
    return item.block >= 0 ? block_cells(item.block) : item.stray;
  endfunction

  function automatic logic [31:0] item_word(int c);
    cell_item_t item;
    logic [31:0] word;
    int i;
    item = source_item[c];
    i = source_index[c];
    if (item.block < 0) begin
      word = $urandom;
      word[30] = 1'b0;
      word[31] = i[0];
      return word;
    end
    word = cells[cell_offset(item.block) + i];
    if (item.marks == 1 && i == block_cells(item.block) - 1)
      word[31] = 1'b0;
    if (item.marks == 2 && i == 1000)
      word[30] = 1'b1;
    if (item.marks == 2 && i == 2000)
      word[31] = 1'b1;
    return word;
  endfunction

  function automatic bit channel_idle(int c);
    return !source_active[c] && cell_queue[c].size() == 0 && !cell_valid[c];
  endfunction

  task automatic block_started(int c, int b);
    core_queue[c].push_back(b);
    enh_queue[c].push_back(b);
  endtask

  always @(posedge core_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (core_in_reset) begin
        cell_valid[c] <= 1'b0;
        source_active[c] = 1'b0;
        source_index[c] = 0;
        cell_queue[c].delete();
        cell_refused[c] = 0;
        spacing_left[c] = 0;
      end else if (cell_valid[c] && cell_ready[c]) begin
        cells_taken[c]++;
        cell_refused[c] = 0;
        spacing_left[c] = cell_spacing[c];
        if (source_index[c] == 0 && source_item[c].block >= 0)
          block_started(c, source_item[c].block);
        source_index[c]++;
        if (source_index[c] == item_length(source_item[c])) begin
          source_active[c] = 1'b0;
          if (source_item[c].block >= 0)
            last_cell_cycle[c] = cycle;
        end
        cell_valid[c] <= 1'b0;
      end else if (cell_valid[c]) begin
        cell_refused[c]++;
      end else if (spacing_left[c] > 0) begin
        spacing_left[c]--;
      end else begin
        if (!source_active[c] && cell_queue[c].size() != 0) begin
          source_item[c] = cell_queue[c].pop_front();
          source_active[c] = 1'b1;
          source_index[c] = 0;
        end
        if (source_active[c] && source_index[c] != pause_at[c]) begin
          cell_data[c] <= item_word(c);
          cell_valid[c] <= 1'b1;
        end
      end
    end
  end

  // a block presented at once, for an access in the first cycle after a core reset
  task automatic present_block_now(int c, int b);
    source_item[c] = '{block: b, stray: 0, marks: 0};
    source_active[c] = 1'b1;
    source_index[c] = 0;
    cell_data[c] <= item_word(c);
    cell_valid[c] <= 1'b1;
  endtask

  // llr checks

  // non-zero LLRs among those checked, per run and per block, so that a block of zeros matched against zeros
  // cannot pass for a check of the arithmetic
  int llrs_checked;
  int llrs_nonzero;
  int core_block_nonzero [CHANNELS];
  int enh_block_nonzero [CHANNELS];
  int core_nonzero [CHANNELS][$];
  int enh_nonzero [CHANNELS][$];
  initial begin
    llrs_checked = 0;
    llrs_nonzero = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      core_block_nonzero[c] = 0;
      enh_block_nonzero[c] = 0;
    end
  end

  function automatic logic [47:0] lane_mask(int lanes);
    return lanes >= 8 ? 48'hFFFF_FFFF_FFFF : (48'd1 << (6 * lanes)) - 48'd1;
  endfunction

  function automatic int nonzero_lanes(logic [47:0] data, int lanes);
    int count;
    count = 0;
    for (int l = 0; l < lanes; l++)
      if (data[6 * l +: 6] != 6'd0)
        count++;
    return count;
  endfunction

  task automatic check_core_beat(int c, logic [47:0] data);
    int b;
    logic [47:0] expected;
    if (core_queue[c].size() == 0) begin
      fail($sformatf("core beat %h on channel %0d with no block in flight", data, c));
      return;
    end
    b = core_queue[c][0];
    expected = block_zero(b) ? 48'd0 : core_beats[core_offset(b) + core_position[c]];
    if (data !== expected)
      fail($sformatf("core beat %0d of block %0d on channel %0d: got %h, expected %h",
                     core_position[c], b, c, data, expected));
    llrs_checked += 8;
    llrs_nonzero += nonzero_lanes(expected, 8);
    core_block_nonzero[c] += nonzero_lanes(expected, 8);
    core_position[c]++;
    if (core_position[c] == CORE_BEATS) begin
      void'(core_queue[c].pop_front());
      core_position[c] = 0;
      core_done[c]++;
      core_nonzero[c].push_back(core_block_nonzero[c]);
      core_block_nonzero[c] = 0;
      return_queue.push_back('{channel: c, block: b, ready_cycle: cycle + DECODE_LATENCY});
    end
  endtask

  task automatic check_enh_beat(int c, logic [47:0] data);
    int b;
    int bits;
    int per_beat;
    int used;
    logic [47:0] expected;
    if (enh_queue[c].size() == 0) begin
      fail($sformatf("enhanced beat %h on channel %0d with no block in flight", data, c));
      return;
    end
    b = enh_queue[c][0];
    bits = enh_bits(b);
    per_beat = bits == 6 ? 1 : 8 / bits;
    used = block_cells(b) - enh_position[c] * per_beat;
    used = (used > per_beat ? per_beat : used) * bits;
    if ((data & ~lane_mask(used)) != 48'd0)
      fail($sformatf("enhanced beat %0d of block %0d on channel %0d: unused lanes above lane %0d not zero (%h)",
                     enh_position[c], b, c, used, data));
    expected = block_zero(b) ? 48'd0 : enh_beats[enh_offset(b) + enh_position[c]];
    if (data !== expected)
      fail($sformatf("enhanced beat %0d of block %0d on channel %0d: got %h, expected %h",
                     enh_position[c], b, c, data, expected));
    llrs_checked += used;
    llrs_nonzero += nonzero_lanes(expected, used);
    enh_block_nonzero[c] += nonzero_lanes(expected, used);
    enh_position[c]++;
    if (hold_channel == c && hold_block == b && enh_position[c] == hold_position && !hold_triggered) begin
      enh_hold = 1'b1;
      hold_triggered = 1'b1;
    end
    if (enh_position[c] == enh_count(b)) begin
      void'(enh_queue[c].pop_front());
      enh_position[c] = 0;
      enh_done[c]++;
      enh_done_cycle[c].push_back(cycle);
      enh_nonzero[c].push_back(enh_block_nonzero[c]);
      enh_block_nonzero[c] = 0;
    end
  endtask

  always @(posedge core_clk) begin
    if (core_in_reset) begin
      for (int c = 0; c < CHANNELS; c++) begin
        core_queue[c].delete();
        enh_queue[c].delete();
        core_position[c] = 0;
        enh_position[c] = 0;
        core_block_nonzero[c] = 0;
        enh_block_nonzero[c] = 0;
      end
    end else begin
      if (core_llr_valid && core_llr_ready)
        check_core_beat(int'(core_llr_tag), core_llr_data);
      if (enh_llr_valid && enh_llr_ready)
        check_enh_beat(int'(enh_llr_tag), enh_llr_data);
    end
  end

  // decoder returns

  function automatic int stall_length();
    int pick;
    pick = $urandom_range(99);
    if (pick < 55)
      return $urandom_range(4, 1);
    if (pick < 90)
      return $urandom_range(300, 20);
    return $urandom_range(1500, 400);
  endfunction

  function automatic logic [63:0] codeword_beat(codeword_t item, int beat);
    logic [63:0] word;
    if (item.block < 0)
      return {$urandom, $urandom};
    word = decoded[codeword_offset(item.block) + beat];
    if (beat == CODEWORD_BEATS - 1)
      word[63:8] = {$urandom, 24'($urandom)};
    return word;
  endfunction

  always @(posedge core_clk) begin
    bit presenting;
    if (core_in_reset) begin
      dec_valid <= 1'b0;
      return_queue.delete();
      return_pick = 0;
      return_beat = 0;
      dec_gap = 0;
      for (int c = 0; c < CHANNELS; c++)
        dec_hold_channel[c] = 1'b0;
    end else begin
      presenting = dec_valid;
      if (dec_valid && dec_ready) begin
        presenting = 1'b0;
        return_beat++;
        if (return_beat == CODEWORD_BEATS) begin
          if (return_queue[return_pick].block < 0)
            strays_returned++;
          else
            codewords_returned++;
          return_queue.delete(return_pick);
          return_beat = 0;
        end
        if (stall_enable && $urandom_range(9) == 0)
          dec_gap = stall_length();
      end
      if (!presenting) begin
        if (return_beat == 0)
          return_pick = next_return();
        if (dec_gap > 0) begin
          dec_gap--;
          dec_valid <= 1'b0;
        end else if (return_pick >= 0 && !dec_hold && cycle >= return_queue[return_pick].ready_cycle) begin
          dec_valid <= 1'b1;
          dec_tag <= 2'(return_queue[return_pick].channel);
          dec_data <= codeword_beat(return_queue[return_pick], return_beat);
        end else begin
          dec_valid <= 1'b0;
        end
      end
    end
  end

  // the oldest codeword of a channel that is not withheld, which keeps each channel's order
  function automatic int next_return();
    foreach (return_queue[i])
      if (!dec_hold_channel[return_queue[i].channel])
        return i;
    return -1;
  endfunction

  // a stray codeword presented at once, for an access in the first cycle after a core reset
  task automatic present_stray_now(int c);
    return_queue.push_back('{channel: c, block: -1, ready_cycle: 0});
    return_pick = return_queue.size() - 1;
    return_beat = 0;
    dec_tag <= 2'(c);
    dec_data <= {$urandom, $urandom};
    dec_valid <= 1'b1;
  endtask

  task automatic queue_stray(int c);
    return_queue.push_back('{channel: c, block: -1, ready_cycle: cycle});
  endtask

  task automatic wait_strays(int count);
    longint limit;
    limit = cycle + 60000;
    while (strays_returned < count && cycle < limit)
      @(posedge core_clk);
    if (strays_returned < count)
      fail($sformatf("stray codeword %0d not taken within 60000 cycles", count));
  endtask

  // llr readies

  always @(posedge core_clk) begin
    if (core_in_reset) begin
      core_llr_ready <= 1'b0;
      enh_llr_ready <= 1'b0;
    end else begin
      if (stall_enable) begin
        if (core_stall_left == 0) begin
          core_stalled = !core_stalled;
          core_stall_left = core_stalled ? stall_length() : $urandom_range(400, 1);
        end else begin
          core_stall_left--;
        end
        if (enh_stall_left == 0) begin
          enh_stalled = !enh_stalled;
          enh_stall_left = enh_stalled ? stall_length() : $urandom_range(400, 1);
        end else begin
          enh_stall_left--;
        end
      end else begin
        core_stalled = 1'b0;
        enh_stalled = 1'b0;
      end
      core_llr_ready <= !core_stalled;
      enh_llr_ready <= !(enh_stalled || enh_hold);
    end
  end

  // core port protocol

  logic previous_core_valid;
  logic previous_core_ready;
  logic [49:0] previous_core;
  logic previous_enh_valid;
  logic previous_enh_ready;
  logic [49:0] previous_enh;
  initial begin
    previous_core_valid = 1'b0;
    previous_core_ready = 1'b0;
    previous_core = '0;
    previous_enh_valid = 1'b0;
    previous_enh_ready = 1'b0;
    previous_enh = '0;
  end

  always @(posedge core_clk) begin
    if (core_in_reset && cycle > 2) begin
      if (cell_ready != '0)
        fail($sformatf("cell_ready %b during core reset", cell_ready));
      if (core_llr_valid !== 1'b0 || enh_llr_valid !== 1'b0)
        fail("llr valid during core reset");
      if (dec_ready !== 1'b0)
        fail("dec_ready during core reset");
      previous_core_valid <= 1'b0;
      previous_enh_valid <= 1'b0;
    end else if (!core_in_reset) begin
      if (previous_core_valid && !previous_core_ready
          && (core_llr_valid !== 1'b1 || {core_llr_tag, core_llr_data} !== previous_core))
        fail("core llr beat changed or dropped before it was taken");
      if (previous_enh_valid && !previous_enh_ready
          && (enh_llr_valid !== 1'b1 || {enh_llr_tag, enh_llr_data} !== previous_enh))
        fail("enhanced llr beat changed or dropped before it was taken");
      if (core_llr_valid === 1'bx || enh_llr_valid === 1'bx || dec_ready === 1'bx || ^cell_ready === 1'bx)
        fail("unknown valid or ready on a core port");
      previous_core_valid <= core_llr_valid;
      previous_core_ready <= core_llr_ready;
      previous_core <= {core_llr_tag, core_llr_data};
      previous_enh_valid <= enh_llr_valid;
      previous_enh_ready <= enh_llr_ready;
      previous_enh <= {enh_llr_tag, enh_llr_data};
    end
  end

  // release of core_rst_n, checked edge by edge

  int release_edge;
  initial release_edge = RELEASE_EDGES + 2;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      release_edge = 0;
    end else if (release_edge <= RELEASE_EDGES) begin
      release_edge++;
      if (test_mode)
        release_edge = RELEASE_EDGES + 2;
      else if (release_edge <= RELEASE_EDGES && (cell_ready != '0 || core_llr_valid || enh_llr_valid || dec_ready))
        fail($sformatf("core port active after edge %0d following the rise of core_rst_n: cell_ready %b llr valid %b %b dec_ready %b",
                       release_edge - 1, cell_ready, core_llr_valid, enh_llr_valid, dec_ready));
      else if (release_edge > RELEASE_EDGES && dec_ready !== 1'b1)
        fail($sformatf("dec_ready did not rise at edge %0d after core_rst_n rose", RELEASE_EDGES));
    end
  end

  // cell_ready low until an apply
  // a request that is still open at a core reset is served after it, and a request counts as closed once
  // STATUS shows it done

  bit apply_open [CHANNELS];
  bit apply_seen [CHANNELS];
  bit monitor_phase;
  bit monitor_write;
  logic [11:0] monitor_address;
  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      apply_open[c] = 1'b0;
      apply_seen[c] = 1'b0;
    end
    monitor_phase = 1'b0;
    monitor_write = 1'b0;
    monitor_address = '0;
  end

  always @(posedge hclk or negedge hresetn) begin
    int c;
    if (!hresetn) begin
      monitor_phase = 1'b0;
      for (int n = 0; n < CHANNELS; n++)
        apply_open[n] = 1'b0;
    end else if (hready) begin
      c = int'(monitor_address[11:8]);
      if (monitor_phase && !hresp && monitor_address[7:0] == CTRL && c < CHANNELS) begin
        if (monitor_write && hwdata[0]) begin
          apply_open[c] = 1'b1;
          apply_seen[c] = 1'b1;
        end
        if (!monitor_write && !hrdata[0])
          apply_open[c] = 1'b0;
      end
      monitor_phase = hsel && htrans[1];
      monitor_write = hwrite;
      monitor_address = haddr;
    end
  end

  always @(negedge core_rst_n) begin
    for (int c = 0; c < CHANNELS; c++)
      apply_seen[c] = apply_open[c];
  end

  always @(posedge core_clk) begin
    if (!core_in_reset)
      for (int c = 0; c < CHANNELS; c++)
        if (cell_ready[c] && !apply_seen[c])
          fail($sformatf("cell_ready high on channel %0d, which has not been applied since the core reset", c));
  end

  // ahb bus with another slave

  logic our_data_phase;
  logic other_data_phase;
  int other_wait;
  int other_wait_left;
  initial other_wait = 0;

  assign hready = our_data_phase ? hreadyout : (other_data_phase ? other_wait_left == 0 : 1'b1);

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      our_data_phase <= 1'b0;
      other_data_phase <= 1'b0;
      other_wait_left <= 0;
    end else if (hready) begin
      our_data_phase <= hsel && htrans[1];
      other_data_phase <= !hsel && htrans[1];
      other_wait_left <= (!hsel && htrans[1]) ? other_wait : 0;
    end else if (other_data_phase && other_wait_left > 0) begin
      other_wait_left <= other_wait_left - 1;
    end
  end

  // ahb slave protocol
  // a read waits exactly one cycle and a write none, and an ERROR response takes its two cycles with no wait
  // ahead of it. a transfer taken within four cycles of hresetn may first wait up to six cycles for the
  // register file, and a read then still has its own wait state. hrdata holds between reads

  int since_reset;
  bit phase_read;
  bit phase_held;
  int phase_waits;
  string phase_kind;
  logic [31:0] last_read;
  logic previous_hresp;
  logic previous_hreadyout;
  initial begin
    last_read = 32'd0;
    since_reset = 0;
    phase_read = 1'b0;
    phase_held = 1'b0;
    phase_waits = 0;
    previous_hresp = 1'b0;
    previous_hreadyout = 1'b1;
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      last_read = 32'd0;
      since_reset = 0;
      phase_read = 1'b0;
      phase_held = 1'b0;
      phase_waits = 0;
      previous_hresp = 1'b0;
      previous_hreadyout = 1'b1;
    end else begin
      if (hreadyout === 1'bx || hresp === 1'bx)
        fail("unknown hreadyout or hresp");
      if (previous_hresp && !previous_hreadyout && !(hresp && hreadyout))
        fail("ERROR response not completed in its second cycle");
      if (hresp && hreadyout && !(previous_hresp && !previous_hreadyout))
        fail("ERROR response without its first cycle");
      if (hresp && !our_data_phase)
        fail("hresp high outside this slave's data phase");

      if (our_data_phase && !hreadyout && !hresp) begin
        phase_waits++;
        if (phase_held && phase_waits > (phase_read ? 7 : 6))
          fail($sformatf("%s held for %0d cycles after hresetn", phase_kind, phase_waits));
        else if (!phase_held && !phase_read)
          fail("wait state on a write");
        else if (!phase_held && phase_waits > 1)
          fail("read with more than one wait state");
      end
      if (our_data_phase && hresp && !hreadyout && phase_waits != 0 && !phase_held)
        fail($sformatf("%0d wait states ahead of an ERROR response to a %s", phase_waits, phase_kind));
      if (our_data_phase && hreadyout && !hresp && phase_read) begin
        if (phase_waits == 0)
          fail("read completed without its wait state");
        if ($isunknown(hrdata))
          fail($sformatf("unknown hrdata %h at the end of a read", hrdata));
      end
      if (!(our_data_phase && phase_read) && hrdata !== last_read)
        fail($sformatf("hrdata %h between reads, the last read returned %h", hrdata, last_read));
      if (our_data_phase && hreadyout && phase_read)
        last_read = hrdata;
      if (!our_data_phase && !hreadyout && since_reset > 4)
        fail("hreadyout low outside a data phase");

      if (hready) begin
        phase_waits = 0;
        if (hsel && htrans[1]) begin
          phase_read = !hwrite;
          phase_kind = hwrite ? "write" : "read";
          phase_held = since_reset < 4;
        end
      end
      previous_hresp = hresp;
      previous_hreadyout = hreadyout;
      if (since_reset < 1000)
        since_reset++;
    end
  end

  // ahb master

  semaphore ahb_lock = new(1);
  ahb_transfer_t ahb_list [$];

  initial begin
    hsel = 1'b0;
    haddr = 12'd0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'd0;
  end

  task automatic ahb_present(int i);
    hsel <= !ahb_list[i].other;
    haddr <= ahb_list[i].address;
    htrans <= 2'b10;
    hwrite <= ahb_list[i].write;
    hsize <= ahb_list[i].size;
  endtask

  task automatic ahb_idle();
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
  endtask

  // the transfers run in a clocked block, because a task resumed after a clock
  // edge can see the registers of that edge already updated
  bit ahb_start;
  bit ahb_busy;
  int ahb_next;
  int ahb_address_index;
  int ahb_data_index;
  initial begin
    ahb_start = 1'b0;
    ahb_busy = 1'b0;
    ahb_next = 0;
    ahb_address_index = -1;
    ahb_data_index = -1;
  end

  always @(posedge hclk) begin
    if (ahb_start) begin
      ahb_start = 1'b0;
      ahb_busy = 1'b1;
      ahb_present(0);
      ahb_address_index = 0;
      ahb_data_index = -1;
      ahb_next = 1;
    end else if (ahb_busy && hready) begin
      if (ahb_data_index >= 0) begin
        ahb_list[ahb_data_index].error = hresp;
        ahb_list[ahb_data_index].rdata = hrdata;
      end
      ahb_data_index = ahb_address_index;
      if (ahb_address_index >= 0)
        hwdata <= ahb_list[ahb_address_index].data;
      if (ahb_next < ahb_list.size()) begin
        ahb_present(ahb_next);
        ahb_address_index = ahb_next;
        ahb_next++;
      end else begin
        ahb_idle();
        ahb_address_index = -1;
      end
      if (ahb_address_index < 0 && ahb_data_index < 0)
        ahb_busy = 1'b0;
    end
  end

  // with immediate set, the first address phase is driven at once, between edges
  task automatic ahb_execute(bit immediate);
    if (ahb_list.size() == 0)
      return;
    if (immediate) begin
      ahb_present(0);
      ahb_address_index = 0;
      ahb_data_index = -1;
      ahb_next = 1;
      ahb_busy = 1'b1;
    end else begin
      ahb_start = 1'b1;
    end
    while (ahb_start || ahb_busy)
      @(posedge hclk);
    foreach (ahb_list[i]) begin
      if (ahb_list[i].other)
        continue;
      if (ahb_list[i].error != ahb_list[i].expect_error)
        fail($sformatf("%s %h size %0d: response %s, expected %s", ahb_list[i].write ? "write" : "read",
                       ahb_list[i].address, ahb_list[i].size, ahb_list[i].error ? "ERROR" : "OKAY",
                       ahb_list[i].expect_error ? "ERROR" : "OKAY"));
      else if (ahb_list[i].check && ((ahb_list[i].rdata ^ ahb_list[i].expected) & ahb_list[i].mask) != 0)
        fail($sformatf("read %h: got %h, expected %h", ahb_list[i].address,
                       ahb_list[i].rdata & ahb_list[i].mask, ahb_list[i].expected & ahb_list[i].mask));
    end
  endtask

  function automatic ahb_transfer_t transfer(bit write, logic [11:0] address, logic [31:0] data);
    ahb_transfer_t t;
    t.write = write;
    t.other = 1'b0;
    t.address = address;
    t.size = 3'd2;
    t.data = data;
    t.expect_error = 1'b0;
    t.check = 1'b0;
    t.expected = 32'd0;
    t.mask = 32'hFFFF_FFFF;
    t.error = 1'b0;
    t.rdata = 32'd0;
    return t;
  endfunction

  task automatic add_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    ahb_transfer_t t;
    t = transfer(1'b1, address, data);
    t.expect_error = expect_error;
    ahb_list.push_back(t);
  endtask

  task automatic add_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    ahb_transfer_t t;
    t = transfer(1'b0, address, 32'd0);
    t.check = 1'b1;
    t.expected = expected;
    t.mask = mask;
    ahb_list.push_back(t);
  endtask

  task automatic add_sized(bit write, logic [11:0] address, logic [2:0] size);
    ahb_transfer_t t;
    t = transfer(write, address, 32'hA5A5_5A5A);
    t.size = size;
    t.expect_error = 1'b1;
    ahb_list.push_back(t);
  endtask

  task automatic add_other(logic [11:0] address);
    ahb_transfer_t t;
    t = transfer(1'b1, address, 32'd0);
    t.other = 1'b1;
    ahb_list.push_back(t);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    ahb_lock.get(1);
    ahb_list.delete();
    add_write(address, data, expect_error);
    ahb_execute(1'b0);
    ahb_lock.put(1);
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    ahb_lock.get(1);
    ahb_list.delete();
    add_check(address, expected, mask);
    ahb_execute(1'b0);
    ahb_lock.put(1);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    ahb_lock.get(1);
    ahb_list.delete();
    ahb_list.push_back(transfer(1'b0, address, 32'd0));
    ahb_execute(1'b0);
    data = ahb_list[0].rdata;
    ahb_lock.put(1);
  endtask

  // apply

  task automatic stage_config(int c, int config_index);
    ahb_lock.get(1);
    ahb_list.delete();
    for (int i = 0; i < STAGING_WORDS; i++)
      add_write(register(c, staging_offset(i)), staging_word(config_index, i));
    ahb_execute(1'b0);
    ahb_lock.put(1);
  endtask

  task automatic apply_start(int c);
    reg_write(register(c, CTRL), 32'd1);
  endtask

  task automatic apply_wait(int c);
    logic [31:0] status;
    reg_read(register(c, STATUS), status);
    while (status[0]) begin
      repeat (8) @(posedge hclk);
      reg_read(register(c, STATUS), status);
    end
    if (status[1] !== 1'b1)
      fail($sformatf("channel %0d not applied after its apply finished (STATUS %h)", c, status));
  endtask

  task automatic apply_config(int c, int config_index);
    stage_config(c, config_index);
    apply_start(c);
    apply_wait(c);
    applied_config[c] = config_index;
  endtask

  task automatic check_staging(int c, int config_index);
    ahb_lock.get(1);
    ahb_list.delete();
    for (int i = 0; i < STAGING_WORDS; i++)
      add_check(register(c, staging_offset(i)), staging_word(config_index, i), staging_mask(i));
    ahb_execute(1'b0);
    ahb_lock.put(1);
  endtask

  task automatic reprogram(int c, int config_index);
    stage_config(c, config_index);
    check_staging(c, config_index);
    apply_start(c);
    apply_wait(c);
    applied_config[c] = config_index;
  endtask

  task automatic check_busy(int c, bit busy);
    reg_check(register(c, STATUS), {31'd0, busy}, 32'h1);
  endtask

  // blocks

  task automatic send_item(int c, int b, int stray = 0, int marks = 0);
    cell_queue[c].push_back('{block: b, stray: stray, marks: marks});
  endtask

  task automatic wait_started(int c);
    while (cell_queue[c].size() != 0 || (source_active[c] && source_index[c] == 0))
      @(posedge core_clk);
  endtask

  task automatic wait_sent(int c);
    while (!channel_idle(c))
      @(posedge core_clk);
  endtask

  task automatic wait_index(int c, int index);
    while (!(source_active[c] && source_index[c] >= index))
      @(posedge core_clk);
  endtask

  task automatic wait_paused(int c);
    while (!(source_active[c] && source_index[c] == pause_at[c] && !cell_valid[c]))
      @(posedge core_clk);
  endtask

  // plan positions first to last, with an apply before every block whose configuration differs
  task automatic run_blocks(int c, int first, int last);
    int b;
    for (int k = first; k <= last; k++) begin
      b = plan_block(c, k);
      if (b == NONE)
        break;
      wait_started(c);
      if (applied_config[c] != block_config(b))
        apply_config(c, block_config(b));
      send_item(c, b);
    end
    wait_sent(c);
  endtask

  task automatic run_all_channels(int first, int last);
    fork
      run_blocks(0, first, last);
      run_blocks(1, first, last);
      run_blocks(2, first, last);
      run_blocks(3, first, last);
    join
  endtask

  task automatic apply_at(int c, int position);
    if (plan_block(c, position) != NONE)
      apply_config(c, block_config(plan_block(c, position)));
  endtask

  task automatic apply_all_channels(int position);
    fork
      apply_at(0, position);
      apply_at(1, position);
      apply_at(2, position);
      apply_at(3, position);
    join
  endtask

  function automatic bit channel_drained(int c);
    return channel_idle(c) && core_queue[c].size() == 0 && enh_queue[c].size() == 0;
  endfunction

  function automatic bit all_drained();
    for (int c = 0; c < CHANNELS; c++)
      if (!channel_idle(c) || core_queue[c].size() != 0 || enh_queue[c].size() != 0)
        return 1'b0;
    return return_queue.size() == 0 && !dec_valid;
  endfunction

  task automatic wait_drained();
    while (!all_drained())
      @(posedge core_clk);
  endtask

  task automatic wait_core_done(int c, int count);
    while (core_done[c] < count)
      @(posedge core_clk);
  endtask

  // resets

  function automatic bit near_hclk_edge(real ahead = 0.0);
    real phase;
    phase = $realtime + ahead - HCLK_OFFSET_NS - HCLK_PERIOD_NS / 2.0;
    phase = phase - HCLK_PERIOD_NS * $floor(phase / HCLK_PERIOD_NS);
    return phase < 2.0 || phase > HCLK_PERIOD_NS - 2.0;
  endfunction

  task automatic core_reset_assert();
    @(posedge core_clk);
    #(core_period_ns * 0.4);
    core_rst_n = 1'b0;
  endtask

  // released on a falling core edge well away from a rising hclk edge
  task automatic core_reset_release();
    @(negedge core_clk);
    while (near_hclk_edge())
      @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // the caller holds ahb_lock
  task automatic fabric_reset_pulse(int cycles);
    @(posedge hclk);
    #2;
    hresetn = 1'b0;
    ahb_idle();
    repeat (cycles) @(posedge hclk);
    #2;
    hresetn = 1'b1;
  endtask

  // test_mode is raised for the pulse, because only test_mode passes a pulse that falls between two rising
  // edges straight to the core logic. it stays high until the synchronizer, which the pulse also cleared, has
  // filled again. the task returns at the falling edge after the first rising edge out of reset, away from a
  // rising hclk edge
  task automatic core_reset_pulse();
    test_mode = 1'b1;
    @(negedge core_clk);
    while (near_hclk_edge(core_period_ns))
      @(negedge core_clk);
    #(core_period_ns * 0.1);
    core_rst_n = 1'b0;
    reset_pulse = 1'b1;
    #(core_period_ns * 0.2);
    core_rst_n = 1'b1;
    after_core_reset();
    @(posedge core_clk);
    @(negedge core_clk);
    reset_pulse = 1'b0;
    fork
      begin
        repeat (4) @(negedge core_clk);
        test_mode = 1'b0;
      end
    join_none
  endtask

  task automatic after_core_reset();
    for (int c = 0; c < CHANNELS; c++)
      applied_config[c] = -1;
  endtask

  // tests

  // cell_cycles is the sustained engine time per cell of a channel with both layers
  // running. it counts the cycles from the enhanced completion of the first block to
  // that of the third, over the cells of the two blocks in between. the later blocks
  // keep cells waiting at the input over the whole window, so the core layer competes
  // for the engine throughout
  task automatic test_workload();
    real worst;
    real figure;
    bit closed;
    cycle_limit = 800000;
    apply_all_channels(0);
    fork
      run_all_channels(0, PLAN_ENTRIES - 1);
    join_none
    closed = 1'b0;
    while (!closed) begin
      @(posedge core_clk);
      closed = 1'b1;
      for (int c = 0; c < CHANNELS; c++)
        if (enh_done[c] < 3 && !channel_idle(c))
          closed = 1'b0;
    end

    worst = 0.0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (enh_done[c] < 3 || (channel_idle(c) && enh_done_cycle[c][2] >= last_cell_cycle[c])) begin
        fail($sformatf("channel %0d: its input ran dry before the third block completed", c));
        continue;
      end
      figure = real'(enh_done_cycle[c][2] - enh_done_cycle[c][0])
               / real'(block_cells(plan_block(c, 1)) + block_cells(plan_block(c, 2)));
      $display("channel %0d: %.3f cycles per cell over its second and third blocks", c, figure);
      if (figure > worst)
        worst = figure;
    end
    $display("FIGURE cell_cycles %.3f", worst);
  endtask

  task automatic test_modulations();
    cycle_limit = 400000;
    apply_all_channels(0);
    run_all_channels(0, PLAN_ENTRIES - 1);
    wait_drained();
  endtask

  // bank changes on channel 1
  task automatic test_apply();
    cycle_limit = 400000;
    apply_all_channels(0);
    fork
      run_blocks(0, 0, PLAN_ENTRIES - 1);
      run_blocks(2, 0, PLAN_ENTRIES - 1);
      run_blocks(3, 0, PLAN_ENTRIES - 1);
      apply_sequence();
    join
    wait_drained();
  endtask

  task automatic apply_sequence();
    int first;
    int second;
    int third;
    int fourth;
    first = plan_block(1, 0);
    second = plan_block(1, 1);
    third = plan_block(1, 2);
    fourth = plan_block(1, 3);

    // second apply behind a loaded bank
    pause_at[1] = block_cells(first) / 2;
    send_item(1, first);
    wait_paused(1);
    apply_config(1, block_config(second));
    stage_config(1, block_config(third));
    apply_start(1);
    repeat (40) @(posedge hclk);
    check_busy(1, 1'b1);
    pause_at[1] = -1;
    send_item(1, second);
    wait_started(1);
    apply_wait(1);
    applied_config[1] = block_config(third);
    send_item(1, third);

    // apply behind a stalled block
    hold_channel = 1;
    hold_block = second;
    hold_position = enh_count(second) - 16;
    while (!hold_triggered)
      @(posedge core_clk);
    wait_started(1);
    stage_config(1, block_config(fourth));
    apply_start(1);
    repeat (3000) @(posedge core_clk);
    check_busy(1, 1'b1);
    if (enh_queue[1].size() == 0 || enh_queue[1][0] != second)
      fail("the stalled block left while enh_llr_ready was low");
    enh_hold = 1'b0;
    wait_sent(1);
    apply_wait(1);
    applied_config[1] = block_config(fourth);
    send_item(1, fourth);
    wait_sent(1);
  endtask

  task automatic test_core_reset();
    int waiting;
    int pulsed;
    int staged_position [3] = '{3, 0, 2};
    cycle_limit = 300000;
    apply_all_channels(0);
    run_all_channels(0, 0);
    for (int c = 0; c < CHANNELS; c++)
      send_item(c, plan_block(c, 1));

    // waiting request on channel 2
    waiting = plan_block(2, 2);
    wait_index(2, 1500);
    apply_config(2, block_config(waiting));
    apply_start(2);
    repeat (20) @(posedge hclk);
    check_busy(2, 1'b1);

    // core reset in mid-traffic
    core_reset_assert();
    after_core_reset();
    repeat (15) @(posedge hclk);
    reg_check(CORE_STATE, 32'd1);
    repeat (20) @(posedge core_clk);

    // first-cycle accesses after the reset
    ahb_lock.get(1);
    ahb_list.delete();
    add_write(register(0, CTRL), 32'd1);
    add_check(register(1, MODES), staging_word(block_config(plan_block(1, 0)), 0));
    core_reset_release();
    present_block_now(2, waiting);
    present_stray_now(3);
    ahb_execute(1'b1);
    ahb_lock.put(1);

    repeat (30) @(posedge hclk);
    reg_check(CORE_STATE, 32'd0);
    reg_check(register(1, STATUS), 32'd0, 32'h3);
    apply_wait(0);
    apply_wait(2);
    applied_config[0] = block_config(plan_block(0, 0));
    applied_config[2] = block_config(waiting);
    for (int c = 1; c < CHANNELS; c += 2) begin
      apply_start(c);
      apply_wait(c);
      applied_config[c] = block_config(plan_block(c, 0));
    end
    wait_strays(1);
    for (int c = 0; c < CHANNELS; c++)
      if (c != 2)
        send_item(c, plan_block(c, 2));

    // core reset during a copy
    stage_config(3, block_config(plan_block(3, 3)));
    wait_index(0, 1200);
    apply_start(3);
    repeat (8) @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b0;
    after_core_reset();
    repeat (30) @(posedge core_clk);
    ahb_lock.get(1);
    ahb_list.delete();
    add_check(register(3, STATUS), 32'd1, 32'h1);
    core_reset_release();
    present_block_now(3, plan_block(3, 3));
    ahb_execute(1'b1);
    ahb_lock.put(1);

    // channels 1 and 2 apply what their staging registers kept, and channel 0 changes to a 64-nuc
    // enhanced configuration for the pulse below
    apply_wait(3);
    applied_config[3] = block_config(plan_block(3, 3));
    stage_config(0, block_config(plan_block(0, 3)));
    for (int c = 0; c < 3; c++) begin
      apply_start(c);
      apply_wait(c);
      applied_config[c] = block_config(plan_block(c, staged_position[c]));
      send_item(c, plan_block(c, 3));
    end

    // test_mode reset pulse during 64-nuc cells
    pulsed = plan_block(0, 3);
    while (!(enh_queue[0].size() != 0 && enh_queue[0][0] == pulsed && enh_position[0] >= PULSE_BEAT))
      @(posedge core_clk);
    core_reset_pulse();
    present_block_now(1, plan_block(1, 4));
    present_stray_now(2);
    repeat (20) @(posedge hclk);
    for (int c = 0; c < CHANNELS; c++)
      reg_check(register(c, STATUS), 32'd0, 32'h3);
    wait_strays(2);
    stage_config(0, block_config(plan_block(0, 4)));
    for (int c = 0; c < CHANNELS; c++) begin
      apply_start(c);
      apply_wait(c);
      applied_config[c] = block_config(plan_block(c, 4));
      if (c != 1)
        send_item(c, plan_block(c, 4));
    end
    wait_drained();
  endtask

  task automatic test_fabric_reset();
    int abandoned;
    cycle_limit = 300000;
    apply_all_channels(0);
    run_all_channels(0, 0);
    for (int c = 0; c < CHANNELS; c++)
      send_item(c, plan_block(c, 1));

    // long hresetn with a first-cycle write
    stage_config(0, block_config(plan_block(0, 2)));
    stage_config(2, block_config(plan_block(2, 2)));
    wait_index(0, 1000);
    apply_start(0);
    apply_start(2);
    ahb_lock.get(1);
    repeat (5) @(posedge hclk);
    fabric_reset_pulse(8);
    ahb_list.delete();
    add_write(register(0, MODES), 32'h0014_0A03);
    ahb_execute(1'b1);
    ahb_list.delete();
    add_check(register(0, MODES), 32'h0014_0A03);
    add_check(register(0, GAINS), 32'd0);
    add_check(register(2, GROUP_ORDER3), 32'd0);
    ahb_execute(1'b0);
    ahb_lock.put(1);
    repeat (20) @(posedge hclk);
    for (int c = 0; c < CHANNELS; c++)
      reg_check(register(c, STATUS), 32'd2, 32'h3);

    // full reprogramming of channels 0 and 2
    reprogram(0, block_config(plan_block(0, 3)));
    send_item(0, plan_block(0, 3));
    wait_sent(2);
    reprogram(2, block_config(plan_block(2, 3)));
    send_item(2, plan_block(2, 3));
    send_item(3, plan_block(3, 2));

    // one-cycle hresetn with a first-cycle apply
    abandoned = block_config(plan_block(1, 2));
    wait_sent(1);
    stage_config(1, abandoned);
    apply_start(1);
    ahb_lock.get(1);
    repeat (5) @(posedge hclk);
    fabric_reset_pulse(1);
    ahb_list.delete();
    add_write(register(1, CTRL), 32'd1);
    ahb_execute(1'b1);
    ahb_lock.put(1);
    apply_wait(1);
    applied_config[1] = block_config(plan_block(1, 3));
    send_item(1, plan_block(1, 3));

    // second reprogramming of channel 2
    wait_started(2);
    reprogram(2, block_config(plan_block(2, 4)));
    send_item(2, plan_block(2, 4));
    wait_drained();
    check_nonzero(0, 1);
    check_nonzero(2, 2);
  endtask

  // non-zero LLRs in the last blocks
  task automatic check_nonzero(int c, int blocks);
    for (int n = blocks; n >= 1; n--) begin
      int core;
      int enh;
      core = core_nonzero[c][core_nonzero[c].size() - n];
      enh = enh_nonzero[c][enh_nonzero[c].size() - n];
      $display("channel %0d, block %0d from the end: %0d core and %0d enhanced LLRs non-zero", c, n, core, enh);
      if (core == 0 || enh == 0)
        fail($sformatf("channel %0d: only zero LLRs checked in block %0d from the end", c, n));
    end
  endtask

  // first transfers after hresetn
  task automatic test_first_access();
    cycle_limit = 150000;
    apply_all_channels(0);
    send_item(0, plan_block(0, 0));
    wait_index(0, 200);

    ahb_lock.get(1);
    fabric_reset_pulse(3);
    ahb_list.delete();
    add_write(register(2, GAINS), 32'h0081_2345);
    ahb_execute(1'b1);
    ahb_list.delete();
    add_check(register(2, GAINS), 32'h0081_2345);
    ahb_execute(1'b0);

    other_wait = 2;
    fabric_reset_pulse(2);
    ahb_list.delete();
    add_other(12'h123);
    add_write(register(3, MODES), 32'h0015_0B03);
    ahb_execute(1'b1);
    other_wait = 0;
    ahb_list.delete();
    add_check(register(3, MODES), 32'h0015_0B03);
    ahb_execute(1'b0);

    other_wait = 2;
    fabric_reset_pulse(2);
    ahb_list.delete();
    add_other(12'h124);
    add_check(register(3, MODES), 32'd0);
    add_check(ID, ID_VALUE);
    ahb_execute(1'b1);
    other_wait = 0;

    fabric_reset_pulse(1);
    ahb_list.delete();
    add_check(ID, ID_VALUE);
    ahb_execute(1'b1);

    fabric_reset_pulse(4);
    ahb_list.delete();
    add_write(register(1, GAINS), 32'h00AB_CDEF);
    add_check(register(1, GAINS), 32'h00AB_CDEF);
    add_write(register(1, GAINS), 32'h0012_3456);
    add_check(register(1, GAINS), 32'h0012_3456);
    ahb_execute(1'b1);

    fabric_reset_pulse(2);
    ahb_list.delete();
    add_sized(1'b1, register(0, GAINS), 3'd1);
    add_check(register(0, STATUS), 32'd2, 32'h3);
    ahb_execute(1'b1);
    ahb_lock.put(1);
    wait_drained();
  endtask

  function automatic int core_beats_left(int c);
    return core_done[c] * CORE_BEATS + core_position[c];
  endfunction

  // the enhanced port is held from the first cell. the tuples of the first blocks of channels 0 and 1 then
  // fill cancel pipelines that the full packers have stalled, while the cells of their second blocks arrive.
  // core beats must keep leaving, because a stalled port never holds the engine for the other layer
  task automatic test_stall();
    longint limit;
    int beats [2];
    cycle_limit = 300000;
    apply_all_channels(0);
    enh_hold = 1'b1;
    dec_hold_channel[2] = 1'b1;
    dec_hold_channel[3] = 1'b1;
    fork
      run_all_channels(0, PLAN_ENTRIES - 1);
    join_none

    limit = cycle + 60000;
    while (cycle < limit && codewords_returned < 2)
      @(posedge core_clk);
    if (codewords_returned < 2)
      fail("codewords of channels 0 and 1 not taken while enh_llr_ready was low");
    repeat (500) @(posedge core_clk);
    for (int c = 0; c < 2; c++)
      beats[c] = core_beats_left(c);
    limit = cycle + 20000;
    while (cycle < limit && (core_beats_left(0) < beats[0] + 200 || core_beats_left(1) < beats[1] + 200))
      @(posedge core_clk);
    for (int c = 0; c < 2; c++)
      if (core_beats_left(c) < beats[c] + 200)
        fail($sformatf("channel %0d: %0d core beats left in 20000 cycles while its enhanced path was stalled",
                       c, core_beats_left(c) - beats[c]));

    // releases of 40 to 103 cycles let the tuple FIFOs run dry, so the pipelines stall again with gaps in them
    stall_enable = 1'b1;
    for (int k = 0; k < 64; k++) begin
      enh_hold = 1'b0;
      repeat (40 + k) @(posedge core_clk);
      enh_hold = 1'b1;
      repeat (60) @(posedge core_clk);
    end
    enh_hold = 1'b0;
    dec_hold_channel[2] = 1'b0;
    dec_hold_channel[3] = 1'b0;
    wait_drained();
    stall_enable = 1'b0;
  endtask

  // the decoder withholds codewords until every channel's cell buffer is full. channels 0 and 1 then
  // drain, which wraps their rings, while channels 2 and 3 stay full until a core reset ends the test
  task automatic test_fill();
    int count [CHANNELS];
    int whole;
    int total;
    bit full;
    cycle_limit = 300000;
    apply_all_channels(0);
    dec_hold = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      count[c] = 0;
      while (plan_block(c, count[c]) != NONE)
        count[c]++;
      for (int k = 0; k < count[c]; k++)
        send_item(c, plan_block(c, k));
    end

    // the last cells before the ring is full come with an idle cycle between them, so that the last
    // place is also offered in a cycle that follows no transfer
    full = 1'b0;
    while (!full) begin
      @(posedge core_clk);
      full = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        if (cells_taken[c] >= RING_CELLS - 32)
          cell_spacing[c] = 1;
        if (count[c] != 0 && cell_refused[c] < 1500)
          full = 1'b0;
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (count[c] == 0)
        continue;
      whole = 0;
      total = 0;
      while (total + block_cells(plan_block(c, whole)) <= RING_CELLS) begin
        total += block_cells(plan_block(c, whole));
        whole++;
      end
      $display("channel %0d: %0d cells taken with the decoder withheld at cycle %0d", c, cells_taken[c], cycle);
      if (cells_taken[c] != RING_CELLS)
        fail($sformatf("channel %0d took %0d cells before cell_ready stayed low, the ring holds %0d",
                       c, cells_taken[c], RING_CELLS));
      if (core_done[c] != whole)
        fail($sformatf("channel %0d sent the core LLRs of %0d blocks, expected %0d", c, core_done[c], whole));
      cell_spacing[c] = 0;
    end

    dec_hold_channel[2] = 1'b1;
    dec_hold_channel[3] = 1'b1;
    dec_hold = 1'b0;
    while (!channel_drained(0) || !channel_drained(1))
      @(posedge core_clk);
    repeat (100) @(posedge core_clk);
    for (int c = 0; c < 2; c++)
      if (!cell_ready[c])
        fail($sformatf("channel %0d: cell_ready low with its buffer empty", c));
    for (int c = 2; c < CHANNELS; c++)
      if (cells_taken[c] != RING_CELLS || cell_ready[c])
        fail($sformatf("channel %0d: %0d cells taken and cell_ready %b while its codewords are withheld",
                       c, cells_taken[c], cell_ready[c]));

    // core reset with two rings full
    core_reset_assert();
    after_core_reset();
    repeat (20) @(posedge core_clk);
    core_reset_release();
  endtask

  task automatic test_errors();
    logic [11:0] unmapped [$];
    int nn;
    cycle_limit = 300000;

    // register map
    reg_check(ID, ID_VALUE);
    reg_check(CORE_STATE, 32'd0);
    unmapped = '{12'h00C, 12'h060, 12'h07C, 12'h0B0, 12'h0FC, 12'h30C, 12'h400, 12'h7FC, 12'h808, 12'hFFC};
    ahb_lock.get(1);
    ahb_list.delete();
    foreach (unmapped[i])
      add_write(unmapped[i], 32'hFFFF_FFFF);
    foreach (unmapped[i])
      add_check(unmapped[i], 32'd0);
    for (int i = 0; i < STAGING_WORDS; i++)
      add_write(register(3, staging_offset(i)), 32'hFFFF_FFFF);
    for (int i = 0; i < STAGING_WORDS; i++)
      add_check(register(3, staging_offset(i)), staging_mask(i));
    add_check(register(2, MODES), 32'd0);
    add_check(register(3, STATUS), 32'd0);
    for (int i = 0; i < STAGING_WORDS; i++)
      add_write(register(3, staging_offset(i)), 32'(i * 32'h0101_0101) ^ 32'h5A5A_5A5A);
    for (int i = 0; i < STAGING_WORDS; i++)
      add_check(register(3, staging_offset(i)), (32'(i * 32'h0101_0101) ^ 32'h5A5A_5A5A) & staging_mask(i));
    add_sized(1'b1, register(0, MODES), 3'd0);
    add_sized(1'b0, register(0, MODES), 3'd1);
    add_sized(1'b0, ID, 3'd3);
    ahb_execute(1'b0);

    // idle transfers with hsel high
    @(posedge hclk);
    hsel <= 1'b1;
    haddr <= register(0, CTRL);
    hwrite <= 1'b1;
    htrans <= 2'b00;
    hwdata <= 32'd1;
    repeat (3) @(posedge hclk);
    ahb_idle();
    ahb_list.delete();
    add_check(register(0, STATUS), 32'd0);
    ahb_execute(1'b0);
    ahb_lock.put(1);

    // stray codeword before any block
    queue_stray(3);
    wait_strays(1);
    apply_all_channels(0);

    fork
      begin
        // writes to a busy channel
        nn = block_config(plan_block(0, 1));
        pause_at[0] = 2000;
        send_item(0, plan_block(0, 0));
        wait_paused(0);
        apply_config(0, nn);
        apply_start(0);
        repeat (20) @(posedge hclk);
        check_busy(0, 1'b1);
        reg_write(register(0, MODES), 32'h0000_0001, 1'b1);
        reg_write(register(0, CTRL), 32'd1, 1'b1);
        reg_write(register(0, GROUP_ORDER3), 32'h0102_0304, 1'b1);
        reg_write(register(0, ENH_POINT7), 32'h0012_3123, 1'b1);
        reg_check(register(0, MODES), staging_word(nn, 0));
        reg_check(register(0, GROUP_ORDER3), staging_word(nn, 25));
        reg_check(register(0, ENH_POINT7), staging_word(nn, 13));
        reg_write(register(1, MODES), staging_word(block_config(plan_block(1, 0)), 0));
        pause_at[0] = -1;
        run_blocks(0, 1, 2);
        apply_wait(0);
      end
      begin
        // stray cells before and between blocks
        send_item(1, -1, 5);
        send_item(1, plan_block(1, 0));
        send_item(1, -1, 3);
        send_item(1, plan_block(1, 1));
        wait_core_done(1, 2);
        repeat (40) @(posedge hclk);
        reg_check(register(1, STATUS), 32'd2, 32'h7);
      end
      begin
        // mark errors change nothing but STATUS bit 2
        reg_check(register(2, STATUS), 32'd2, 32'h7);
        send_item(2, plan_block(2, 0), 0, 1);
        wait_core_done(2, 1);
        repeat (40) @(posedge hclk);
        reg_check(register(2, STATUS), 32'd6, 32'h7);
        apply_start(2);
        apply_wait(2);
        reg_check(register(2, STATUS), 32'd2, 32'h7);
        send_item(2, plan_block(2, 1), 0, 2);
        wait_core_done(2, 2);
        repeat (40) @(posedge hclk);
        reg_check(register(2, STATUS), 32'd6, 32'h7);
      end
      begin
        // stray codeword with no block waiting
        send_item(3, plan_block(3, 0));
        while (enh_done[3] < 1)
          @(posedge core_clk);
        queue_stray(3);
        wait_strays(2);
        send_item(3, plan_block(3, 1));
      end
    join
    wait_drained();
  endtask

  // main

  initial begin
    // the resets fall just after time zero, so that registers on a gated clock see the edge of their
    // asynchronous reset
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    #1;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    test_mode = 1'b0;
    reset_pulse = 1'b0;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload": test_number = 0;
      "modulations": test_number = 1;
      "apply": test_number = 2;
      "core_reset": test_number = 3;
      "fabric_reset": test_number = 4;
      "first_access": test_number = 5;
      "stall": test_number = 6;
      "fill": test_number = 7;
      "errors": test_number = 8;
      default: begin
        test_number = -1;
        fail($sformatf("unknown test %s", test_name));
        report_and_finish();
      end
    endcase

    repeat (10) @(posedge core_clk);
    @(posedge hclk);
    #2;
    hresetn = 1'b1;
    core_reset_release();
    repeat (10) @(posedge core_clk);

    case (test_number)
      0: test_workload();
      1: test_modulations();
      2: test_apply();
      3: test_core_reset();
      4: test_fabric_reset();
      5: test_first_access();
      6: test_stall();
      7: test_fill();
      8: test_errors();
      default: ;
    endcase

    // anything that leaves now has no block to match
    repeat (500) @(posedge core_clk);
    if (test_number != 0 && !all_drained())
      fail("blocks still in flight at the end of the test");
    $display("test %s: %0d of %0d LLRs checked are non-zero", test_name, llrs_nonzero, llrs_checked);
    if (llrs_nonzero == 0)
      fail("no non-zero LLR was checked in this run");
    $display("test %s: %0d cycles, %0d codewords returned, %0d stray, cells taken %0d %0d %0d %0d", test_name, cycle,
             codewords_returned, strays_returned, cells_taken[0], cells_taken[1], cells_taken[2], cells_taken[3]);
    report_and_finish();
  end

endmodule
